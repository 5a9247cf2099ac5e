#!/usr/bin/env python3
"""Boundary budgets of each htb_port copy from flat timing, checked against the partition's constraints."""

import argparse
import fnmatch
import math
import pathlib
import re
import sys

GROUPS = [
    ("rsp_head_slot", "rsp_head_slot*"),
    ("host_req", "host_req_*"),
    ("host_rsp", "host_rsp_*"),
    ("disp", "disp_*"),
    ("rsp", "rsp_*"),
    ("cfg", "cfg_*"),
    ("scan", "scan_*"),
    ("rst_n", "rst_n"),
    ("init_done", "init_done"),
]

# tied at the top, so no path starts there
TIED = ["port_id*"]
CLOCKS = ["clk"]


def group_of(port):
    for name, pattern in GROUPS:
        if fnmatch.fnmatchcase(port, pattern):
            return name
    return None


def constraints(path):
    """Period, uncertainties and the delay of every port pattern in a partition SDC."""
    text = pathlib.Path(path).read_text()
    period = float(re.search(r"^set (?:shift_)?period (\S+)", text, re.M).group(1))
    setup = float(re.search(r"^set_clock_uncertainty -setup (\S+)", text, re.M).group(1))
    hold = float(re.search(r"^set_clock_uncertainty -hold (\S+)", text, re.M).group(1))
    lists = {name: patterns.split() for name, patterns in re.findall(r"^set (\w+) \[get_ports \{(.*?)\}\]", text, re.M)}
    delays = []
    # a value may stand in the flow's margin call, which sign-off reads as the value itself
    pattern = (r"^set_(input|output)_delay \{\*\}\$outside -(max|min) "
               r"(?:\[boundary_(?:late|early) (-?[0-9.]+)\]|(-?[0-9.]+)) (?:\$(\w+)|\[get_ports \{(.*?)\}\])")
    for kind, bound, margined, value, name, patterns in re.findall(pattern, text, re.M):
        value = margined or value
        ports = lists[name] if name else patterns.split()
        delays.append((kind, bound, float(value), ports))
    written = len(re.findall(r"^set_(?:input|output)_delay ", text, re.M))
    if written != len(delays):
        raise SystemExit(f"partition_budgets: {path}: {written - len(delays)} of {written} port delays not read")
    return period, setup, hold, delays


def sdc_match(port, pattern):
    """get_ports matching, in which brackets are bus indices and only * is a wildcard."""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), port) is not None


def constraint(delays, kind, bound, port):
    found = None
    for delay_kind, delay_bound, value, patterns in delays:
        if delay_kind == kind and delay_bound == bound and any(sdc_match(port, p) for p in patterns):
            found = value
    return found


def read_log(path):
    text = pathlib.Path(path).read_text()
    means = {level: float(mean) for level, mean in
             re.findall(r"^flat: \w+ level (\S+) registers \d+ insertion \S+ to \S+ mean (\S+)", text, re.M)}
    rows = re.findall(r"^budget: (\S+) (\S+) (input|output|none|\S+) (\S+)(?: (\S+))?$", text, re.M)
    if not rows or not means:
        sys.exit(f"partition_budgets: {path} has no budget or clock lines")
    unclocked = [level for level, mean in means.items() if not math.isfinite(mean)]
    if unclocked:
        sys.exit(f"partition_budgets: {path} has registers without a clock arrival on {', '.join(unclocked)}")
    return means, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func-log", required=True, help="flat timing log of func at SS")
    parser.add_argument("--shift-log", required=True, help="flat timing log of shift at SS")
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--out", required=True, help="folder for one budget SDC per copy")
    parser.add_argument("--table", required=True, help="reStructuredText table of the tightest budgets")
    options = parser.parse_args()

    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []
    budgets = {}
    for mode, log, sdc in (("func", options.func_log, options.func_sdc), ("shift", options.shift_log, options.shift_sdc)):
        period, setup, hold, delays = constraints(sdc)
        means, rows = read_log(log)
        for copy, port, direction, first, second in rows:
            group = group_of(port)
            base = re.sub(r"\[\d+\]$", "", port)
            if port in CLOCKS or any(fnmatch.fnmatchcase(port, p) for p in TIED):
                continue
            if group is None:
                failures.append(f"{copy}/{port} belongs to no group")
                continue
            if (group == "scan") != (mode == "shift"):
                continue
            if direction not in ("input", "output") or first in ("no-path", "no-net"):
                budgets.setdefault((copy, group, "none"), []).append(port)
                continue
            reference = means[copy]
            if direction == "input":
                late = float(first) - reference
                early = float(second) - reference
            else:
                late = period - setup + reference - float(first)
                early = reference + hold - float(second)
            budgets.setdefault((copy, group, direction), []).append(
                (port, late, early, constraint(delays, direction, "max", port), constraint(delays, direction, "min", port)))

    copies = sorted({copy for copy, _, _ in budgets})
    groups = sorted({(group, direction) for _, group, direction in budgets if direction != "none"})
    for copy in copies:
        for group, _ in GROUPS:
            paths = [d for d in ("input", "output") if (copy, group, d) in budgets]
            if not paths:
                failures.append(f"{copy} group {group} has no path")
    for (copy, group, direction), ports in budgets.items():
        if direction == "none":
            print(f"partition_budgets: {copy} {group} {len(ports)} pins without a path, first {ports[0]}")

    # one SDC per copy, in the partition's own terms
    for copy in copies:
        lines = ["source /opt/signoff/sdc.tcl", "set outside [at_mean_arrival clk]"]
        for (name, group, direction), entries in sorted(budgets.items()):
            if name != copy or direction == "none":
                continue
            command = "set_input_delay" if direction == "input" else "set_output_delay"
            for port, late, early, _, _ in entries:
                lines.append(f"{command} {{*}}$outside -max {late:.1f} [get_ports {{{port}}}]")
                lines.append(f"{command} {{*}}$outside -min {early:.1f} [get_ports {{{port}}}]")
        (out / f"{copy}_budget.sdc").write_text("\n".join(lines) + "\n")

    # tightest over the copies, against the partition's constraints
    table = ["..  written by scripts/partition_budgets.py from flat timing at SS", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - group", "     - direction", "     - max delay (ps)", "     - partition max", "     - min delay (ps)",
             "     - partition min", "     - tightest copy"]
    kinder = []
    for group, direction in groups:
        entries = [(copy, entry) for (copy, g, d), values in budgets.items() if g == group and d == direction
                   for entry in values]
        late_copy, late_entry = max(entries, key=lambda item: item[1][1])
        early_copy, early_entry = min(entries, key=lambda item: item[1][2])
        port, late, _, sdc_late, _ = late_entry
        _, _, early, _, sdc_early = early_entry
        if sdc_late is None or sdc_early is None:
            failures.append(f"{group} {direction}: {port} has no delay in the partition's constraints")
            continue
        # a later arrival or an earlier required time than the partition assumes is tighter than its constraint
        if late > sdc_late:
            kinder.append(f"{group} {direction} max: budget {late:.1f} ps on {late_copy}/{port}, partition {sdc_late:.0f} ps")
        if early < sdc_early:
            kinder.append(f"{group} {direction} min: budget {early:.1f} ps on {early_copy}, partition {sdc_early:.0f} ps")
        table += [f"   * - {group}", f"     - {direction}", f"     - {late:.1f}", f"     - {sdc_late:.0f}",
                  f"     - {early:.1f}", f"     - {sdc_early:.0f}", f"     - {late_copy}, {early_copy}"]
        print(f"partition_budgets: {group} {direction} max {late:.1f} ps ({late_copy}) against {sdc_late:.0f}, "
              f"min {early:.1f} ps ({early_copy}) against {sdc_early:.0f}")
    pathlib.Path(options.table).write_text("\n".join(table) + "\n")

    for line in kinder:
        print(f"partition_budgets: partition constraint kinder than the top: {line}")
    for line in failures:
        print(f"partition_budgets: FAIL {line}")
    if failures or kinder:
        sys.exit(1)
    print(f"partition_budgets: PASS, {len(copies)} copies, {len(groups)} groups")


if __name__ == "__main__":
    main()
