import argparse
import os
import pathlib
import re
import subprocess
import sys


def fail(corner, failures):
    for key, message in failures:
        print(f"flat_timing: FAIL {corner} {message}")
    for key, message in failures:
        print(f"pending: flat_timing/{corner}/{key}   {message}")
    sys.exit(1)


def figure(pattern, log, corner, name):
    found = re.findall(pattern, log, re.M)
    if len(found) != 1:
        fail(corner, [("log", f"the sta log has {len(found)} lines of {name}, not one")])
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", choices=["slow", "fast"], required=True)
    parser.add_argument("--mode", choices=["func", "shift"], default="func")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--port-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--insertion-ps", type=float, default=600.0)
    parser.add_argument("--skew-ps", type=float, default=100.0)
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()
    # the shift mode's keys carry its name, the functional mode's keep the corner alone
    corner = options.corner if options.mode == "func" else f"shift_{options.corner}"

    inputs = {"top netlist": options.top_netlist, "partition netlist": options.port_netlist,
              "top SPEF": options.top_spef, "partition SPEF": options.port_spef, "SDC": options.sdc}
    inputs.update({f"Liberty {pathlib.Path(lib).name}": lib for lib in options.libs})
    missing = [f"{kind} {path}" for kind, path in inputs.items() if not pathlib.Path(path).is_file()]
    if missing:
        fail(corner, [("input", f"missing {', '.join(missing)}")])

    environment = dict(os.environ, FLAT_CORNER=options.corner, FLAT_LIBS=" ".join(options.libs),
                       FLAT_TOP_NETLIST=options.top_netlist, FLAT_PORT_NETLIST=options.port_netlist,
                       FLAT_TOP_SPEF=options.top_spef, FLAT_PORT_SPEF=options.port_spef, FLAT_SDC=options.sdc)
    script = pathlib.Path(__file__).with_name("flat_timing.tcl")
    try:
        result = subprocess.run(["sta", "-no_splash", "-threads", "4", "-exit", str(script)], env=environment,
                                capture_output=True, text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        fail(corner, [("run", f"sta ran past {options.timeout} s")])
    log = result.stdout + result.stderr
    pathlib.Path(options.log).write_text(log)
    errors = [line for line in log.splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors or "flat: done" not in log:
        fail(corner, [("run", f"sta stopped with status {result.returncode}: {(errors or log.splitlines() or [''])[-1][:300]}")])

    copies = int(figure(r"^flat: copies (\d+)", log, corner, "partition copies"))
    setup = float(figure(r"^worst slack max (\S+)", log, corner, "setup slack"))
    setup_total = float(figure(r"^tns max (\S+)", log, corner, "setup TNS"))
    hold = float(figure(r"^worst slack min (\S+)", log, corner, "hold slack"))
    hold_total = float(figure(r"^tns min (\S+)", log, corner, "hold TNS"))
    registers, insertion, skew = figure(r"^flat: \w+ clock registers (\d+) insertion (\S+) skew (\S+)", log, corner,
                                        "clock arrival")
    registers, insertion, skew = int(registers), float(insertion), float(skew)
    unclocked = int(figure(r"^flat: \w+ registers without a clock arrival (\d+)", log, corner, "unclocked registers"))

    # every driver annotated, except inputs that drive nothing
    idle = set(re.findall(r"^flat: idle (?:input|driver) (\S+)", log, re.M))
    listing = re.search(r"^Found (\d+) unannotated drivers\.\n((?: .*\n)*)", log, re.M)
    partial = int(figure(r"^Found (\d+) partially unannotated drivers", log, corner, "partial annotation"))
    if not listing:
        fail(corner, [("log", "the sta log has no parasitic annotation report")])
    unannotated = [name.strip() for name in listing.group(2).splitlines() if name.strip() not in idle]

    print(f"flat_timing: {corner} {copies} partition copies, {registers} clk registers")
    print(f"flat_timing: {corner} setup WNS {setup:.1f} ps TNS {setup_total:.1f} ps, hold WNS {hold:.1f} ps TNS {hold_total:.1f} ps")
    print(f"flat_timing: {corner} insertion delay {insertion:.1f} ps, skew {skew:.1f} ps over both levels")
    for line in re.findall(r"^flat: \w+ level (.*)$", log, re.M):
        print(f"flat_timing: {corner} {line}")
    print(f"flat_timing: {corner} {len(unannotated)} drivers without parasitics, {partial} partly")

    failures = []
    if copies != options.copies:
        failures.append(("copies", f"{copies} partition copies linked, not {options.copies}"))
    if unannotated or partial:
        failures.append(("parasitics", f"{len(unannotated)} drivers without parasitics and {partial} partly annotated, "
                        f"first {', '.join(unannotated[:3])}"))
    if options.corner == "slow" and setup < 0:
        failures.append(("setup", f"setup WNS {setup:.1f} ps, TNS {setup_total:.1f} ps"))
    if hold < 0:
        failures.append(("hold", f"hold WNS {hold:.1f} ps, TNS {hold_total:.1f} ps"))
    if (unclocked and options.mode == "func") or registers == 0:
        failures.append(("clock", f"{unclocked} registers of clk without a clock arrival, {registers} with one"))
    # the clock targets are the functional mode's
    if options.mode == "func" and insertion > options.insertion_ps:
        failures.append(("insertion", f"insertion delay {insertion:.1f} ps, limit {options.insertion_ps:.0f}"))
    if options.mode == "func" and skew > options.skew_ps:
        failures.append(("skew", f"skew {skew:.1f} ps over both levels, limit {options.skew_ps:.0f}"))
    if failures:
        fail(corner, failures)
    print(f"flat_timing: PASS {corner}")


if __name__ == "__main__":
    main()
