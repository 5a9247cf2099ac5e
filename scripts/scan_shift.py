import argparse
import pathlib
import re
import subprocess
import sys

import gate_models

BENCH = "scan_shift_bench"


def fail(level, message):
    print(f"scan_shift: FAIL {message}")
    print(f"pending: scan_shift/{level}   {message}")
    sys.exit(1)


def write_bench(path, top, ports, clocks, cases, chains, cycles, trace):
    lines = [f"module {BENCH};", "", "  logic shift_clock = 1'b0;", f"  logic [{chains - 1}:0] scan_in;",
             f"  wire [{chains - 1}:0] scan_out;", "  integer trace;", "", f"  {top} dut ("]
    connections = []
    for direction, name, width in ports:
        if name == "scan_in" or name == "scan_out":
            connections.append(f"    .{name}({name})")
        elif name in clocks:
            connections.append(f"    .{name}(shift_clock)")
        elif name in cases:
            connections.append(f"    .{name}({width}'d{cases[name]})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "",
              "  initial begin",
              f"    trace = $fopen(\"{trace}\", \"w\");",
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              f"      for (int chain = 0; chain < {chains}; chain++) begin",
              "        scan_in[chain] = $urandom & 1;",
              "      end",
              "      #5 shift_clock = 1'b1;",
              "      #5 shift_clock = 1'b0;",
              "      $fdisplay(trace, \"%b %b\", scan_in, scan_out);",
              "    end",
              "    $fclose(trace);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    pathlib.Path(path).write_text("\n".join(lines))


def simulate(simulator, files, work, timeout):
    work = pathlib.Path(work)
    if simulator == "icarus":
        commands = [["iverilog", "-g2012", "-o", str(work / "bench.vvp"), "-s", BENCH, *files],
                    ["vvp", "-n", str(work / "bench.vvp")]]
    else:
        commands = [["verilator", "--binary", "-j", "2", "--top-module", BENCH, "--Mdir", str(work / "verilator"),
                     "-o", "bench", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", *files],
                    [str(work / "verilator" / "bench")]]
    for command in commands:
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"{command[0]} ran past {timeout} s"
        (work / f"{pathlib.Path(command[0]).name}.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            return f"{command[0]} stopped with status {result.returncode}: {(result.stdout + result.stderr).strip()[-300:]}"
    return None


# the bit shifted in at cycle c is at scan_out after the edge of cycle c + length - 1
def chain_length(inputs, outputs, longest):
    complement = inputs.translate(str.maketrans("01", "10"))
    for length in range(1, longest + 1):
        seen = outputs[length - 1:]
        if seen == inputs[:len(seen)]:
            return length, False
        if seen == complement[:len(seen)]:
            return length, True
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clock-gate", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--margin", type=int, default=256)
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()
    level = options.top
    work = pathlib.Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    for path in options.netlist + [options.sdc, options.clock_gate] + options.libs + options.macros:
        if not pathlib.Path(path).is_file():
            fail(level, f"missing input {path}")
    try:
        modules, models = gate_models.cell_models(options.libs, options.clock_gate, options.macros,
                                                  options.netlist, work, options.top)
    except gate_models.NetlistError as error:
        fail(level, str(error))

    # shift mode as its SDC states it
    clocks, cases = gate_models.sdc_mode(options.sdc)
    if cases.get("scan_en") != 1:
        fail(level, f"{options.sdc} does not hold scan_en at 1")
    ports = modules[options.top]["ports"]
    names = {name: width for direction, name, width in ports}
    if "scan_in" not in names or names.get("scan_out") != names["scan_in"]:
        fail(level, f"{options.top} has no matching scan_in and scan_out buses")
    missing = [port for port in list(clocks) + list(cases) if port not in names]
    if missing:
        fail(level, f"the shift SDC names ports that {options.top} lacks: {', '.join(missing)}")
    chains = names["scan_in"]
    flops = gate_models.flat_count(modules, options.top, r"SDF")
    if flops == 0:
        fail(level, "no scan flops in the netlist")

    # the longest chain allowed is twice an even share, which also bounds the run
    longest = 2 * -(-flops // chains)
    cycles = longest + options.margin
    trace = work / "trace.txt"
    trace.unlink(missing_ok=True)
    write_bench(work / "bench.sv", options.top, ports, clocks, cases, chains, cycles, trace)
    print(f"scan_shift: {options.top}, {chains} chains, {flops} scan flops, {cycles} shift cycles on {options.simulator}, "
          f"case analysis {' '.join(f'{port}={value}' for port, value in sorted(cases.items()))}")
    error = simulate(options.simulator, models + options.netlist + [str(work / "bench.sv")], work, options.timeout)
    if error:
        fail(level, error)

    rows = [line.split() for line in trace.read_text().splitlines() if line.strip()]
    if len(rows) != cycles or any(len(row) != 2 or len(row[0]) != chains or len(row[1]) != chains for row in rows):
        fail(level, f"the trace has {len(rows)} of {cycles} cycles or a line that can't be read")

    # bus bits are printed from the top bit down
    total = 0
    broken = []
    for chain in range(chains):
        inputs = "".join(row[0][chains - 1 - chain] for row in rows)
        outputs = "".join(row[1][chains - 1 - chain] for row in rows)
        length, inverted = chain_length(inputs, outputs, longest)
        if length is None:
            tail = outputs[longest:]
            unknown = sum(bit not in "01" for bit in tail)
            if len(set(outputs)) == 1:
                seen = f"held at {outputs[0]} from the first cycle, as by a tie"
            elif len(set(tail)) == 1:
                seen = f"held at {tail[0]} in the last {len(tail)} cycles"
            elif unknown:
                seen = f"with {unknown} unknown bits in the last {len(tail)} cycles"
            else:
                seen = f"toggling in the last {len(tail)} cycles"
            broken.append(chain)
            print(f"scan_shift: chain {chain} shows no pattern within {longest} flops, scan_out {seen}")
            continue
        total += length
        print(f"scan_shift: chain {chain} shifts through {length} flops, {'inverted' if inverted else 'not inverted'}")

    if broken:
        fail(level, f"{len(broken)} of {chains} chains show no pattern at scan_out: "
                    f"{', '.join(map(str, broken[:12]))}{' ...' if len(broken) > 12 else ''}")
    if total != flops:
        fail(level, f"the chains hold {total} flops of the {flops} scan flops in the netlist")
    print(f"scan_shift: PASS {options.top}, {chains} chains hold all {flops} scan flops")


if __name__ == "__main__":
    main()
