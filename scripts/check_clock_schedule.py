#!/usr/bin/env python3
"""Clock latency against the skew schedule"""

import argparse
import csv
import os
import re
import shutil
import statistics
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
COLUMNS = ["level", "clock", "group", "sinks", "offset_ps", "target_ps", "limit_ps"]
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'
LANE_PATH = re.compile(r"^(lane_slot\[(\d+)\]\.lane)/")
TREES = ["core_clk", "seg_clk", "ring_clk"]

misses = []
listed = {}


def pending_keys():
    """Keys of the project's own rows in signoff/pending, which have no colon"""
    path = os.path.join(PROJECT, "signoff", "pending")
    keys = set()
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#") and ":" not in words[0]:
                    keys.add(words[0])
    return keys


def report(name, value, passed, limit, key=None):
    """Print one item; a miss under a key that signoff/pending lists is counted apart"""
    if key and key in pending_keys():
        listed.setdefault(key, [])
        if not passed:
            print(f"  MISS  {name:<52} {value:<24} {limit}, listed in signoff/pending as {key}")
            listed[key].append(name)
            return
    print(f"  {'PASS' if passed else 'MISS'}  {name:<52} {value:<24} {limit}")
    if not passed:
        misses.append(name)


def fail(message):
    print(f"  MISS  {message}")
    misses.append(message)


def finish():
    # A listed key under which nothing failed is out of date
    for key, names in listed.items():
        if not names:
            misses.append(f"signoff/pending lists {key}, but every item under it passes: take the row off")
    if misses:
        print(f"FAIL: {len(misses)} misses")
        for miss in misses:
            print(f"  {miss}")
        sys.exit(1)
    if any(listed.values()):
        count = sum(len(names) for names in listed.values())
        print(f"OPEN: {count} misses, each listed in signoff/pending ({', '.join(sorted(listed))})")
        sys.exit(0)
    print("PASS")
    sys.exit(0)


def glob_pattern(pattern):
    """Glob with * and ? as wildcards. Brackets stand for themselves, as in bus indices."""
    text = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.compile(text + r"\Z")


def read_schedule(path, level):
    if not os.path.exists(path):
        fail(f"schedule {path} is missing")
        finish()
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            fail(f"schedule columns are {reader.fieldnames}, expected {COLUMNS}")
            finish()
        rows = []
        levels = set()
        for number, row in enumerate(reader, start=2):
            levels.add(row["level"])
            if row["level"] != level:
                continue
            try:
                for key in ("offset_ps", "target_ps", "limit_ps"):
                    row[key] = float(row[key])
            except (TypeError, ValueError):
                fail(f"schedule line {number} has a field that is not a number: {row}")
                continue
            row["patterns"] = row["sinks"].split()
            if not row["clock"] or not row["group"] or not row["patterns"]:
                fail(f"schedule line {number} lacks a clock, group or sink pattern")
                continue
            row["clock_match"] = glob_pattern(row["clock"])
            row["matchers"] = [(pattern, glob_pattern(pattern)) for pattern in row["patterns"] if pattern != "*"]
            row["line"] = number
            rows.append(row)
    if not rows:
        fail(f"schedule has no rows for {level} (levels in the file: {', '.join(sorted(levels)) or 'none'})")
        finish()
    return rows


def layout_inputs(level, args):
    """Netlists and slow-corner parasitics, with the instance path of each block copy."""
    def files(name):
        if args.orfs:
            folder = os.path.join(args.flow, name, "results/asap7", name, "base")
            return os.path.join(folder, "6_final.v"), os.path.join(folder, "6_final.spef")
        folder = args.out.get(name, os.path.join(PROJECT, "build/signoff", name))
        return os.path.join(folder, "layout/final.v"), os.path.join(folder, "parasitics/SS.spef")

    netlist, spef = files(level)
    netlists = [netlist]
    spefs = [("", spef)]
    if level == "scpa_top":
        lane_netlist, lane_spef = files("scpa_lane")
        netlists.append(lane_netlist)
        copies = []
        if os.path.exists(netlist):
            with open(netlist) as handle:
                copies = re.findall(r"^\s*scpa_lane\s+\\?(\S+)\s*\(", handle.read(), re.M)
        if len(copies) != 8:
            fail(f"top netlist {netlist} holds {len(copies)} lane copies, expected 8")
        spefs += [(copy, lane_spef) for copy in copies]
    for path in netlists + [spef for _, spef in spefs]:
        if not os.path.exists(path):
            fail(f"input {os.path.relpath(path, PROJECT)} is missing")
    return netlists, spefs


def gate_liberty(folder):
    """Copies of the slow sequential Liberty whose clock gates pass the clock whatever SE holds."""
    source = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    os.makedirs(folder, exist_ok=True)
    for threshold in ("LVT", "RVT", "SLVT"):
        name = f"asap7sc7p5t_SEQ_{threshold}_SS_nldm_220123.lib"
        path = os.path.join(source, name)
        if not os.path.exists(path):
            fail(f"Liberty {path} is missing")
            finish()
        with open(path) as handle:
            lines = handle.readlines()

        # Take the condition off the clock-to-GCLK delay arcs alone
        kept = []
        group = kind = None
        taken = 0
        for line in lines:
            opened = re.match(r"^\s*(\w+)\s*\(", line)
            if opened:
                group, kind = opened.group(1), None
            typed = re.match(r"^\s*timing_type\s*:\s*(\w+)", line)
            if typed:
                kind = typed.group(1)
            if line.strip() == GATE_CONDITION and group == "timing" and (kind or "").startswith("combinational"):
                taken += 1
                continue
            kept.append(line)
        if taken == 0:
            fail(f"{name} holds no clock gate arc with the test-enable condition; check the gate's view")
            finish()
        with open(os.path.join(folder, name), "w") as handle:
            handle.writelines(kept)
        print(f"  liberty {name}: test-enable condition taken off {taken} clock gate arcs")


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


def run_latencies(level, mode, log_path, args):
    tool = "openroad" if args.db else "sta"
    if not shutil.which(tool):
        fail(f"{tool} is not installed")
        finish()
    environment = dict(os.environ, CHECK_LEVEL=level, CHECK_MODE=mode, CHECK_CORNER="slow")
    if mode == "shift":
        environment["CHECK_GATE_LIBERTY"] = os.path.join(os.path.dirname(log_path), "liberty")
        gate_liberty(environment["CHECK_GATE_LIBERTY"])
    if mode == "shift" and level == "scpa_top" and not args.db:
        environment["CHECK_EXTRA_SDC"] = os.path.join(PROJECT, "scripts/flat_shift.tcl")
    if args.db:
        if not os.path.exists(args.db):
            fail(f"database {args.db} is missing")
            finish()
        environment["CHECK_DB"] = os.path.abspath(args.db)
        print(f"{level}: {os.path.relpath(args.db, PROJECT)}, parasitics estimated from placement")
    else:
        known = len(misses)
        netlists, spefs = layout_inputs(level, args)
        if len(misses) > known:
            finish()
        environment["CHECK_NETLISTS"] = tcl_list(netlists)
        environment["CHECK_SPEFS"] = tcl_list(item for pair in spefs for item in pair)
        print(f"{level}: {', '.join(os.path.relpath(path, PROJECT) for path in netlists)}")

    # Time the layout and keep the tool's output in the log
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    command = [tool, "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
               os.path.join(PROJECT, "scripts/clock_latency.tcl")]
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=PROJECT, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if re.match(r"^(session|constraints|parasitics|liberty):", line):
                print(f"  {line.rstrip()}")
        process.wait()
    print(f"  log {os.path.relpath(log_path, PROJECT)}")
    if process.returncode != 0 or "latency dump complete" not in lines:
        fail(f"{tool} stopped in {mode} mode (exit {process.returncode}); see the log")
        finish()
    return lines


def parse_latencies(lines):
    clocks = {}
    sinks = []
    unreached = []
    spares = []
    annotation = None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if re.match(r"^(Error|\[ERROR)", line):
            fail(f"tool error: {line}")
        elif re.match(r"^Warning:? ?198\b.*module (\S+) not found", line):
            module = re.search(r"module (\S+) not found", line).group(1)
            if not re.search(r"_ASAP7_75t_", module):
                fail(f"netlist module {module} is missing and was linked as a black box")
        elif fields[0] == "clock":
            if len(fields) != 4:
                fail(f"can't parse: {line}")
                continue
            clocks[fields[1]] = {"period": float(fields[2]), "propagated": fields[3] == "propagated"}
        elif fields[0] == "sink":
            if len(fields) != 6:
                fail(f"can't parse: {line}")
                continue
            _, clock, kind, latency, edge, pin = fields
            path, _, pin_name = pin.replace("\\", "").rpartition("/")
            lane = LANE_PATH.match(path + "/")
            sinks.append({"clock": clock, "kind": kind, "latency": float(latency), "edge": edge,
                          "instance": path.replace("/", "."), "pin": pin_name,
                          "lane": int(lane.group(2)) if lane else None})
        elif fields[0] == "unreached":
            unreached.append(fields[-1])
        elif fields[0] == "spare":
            spares.append(fields[-1])
        elif fields[0] == "annotation":
            match = re.match(r"^annotation unannotated (\d+) idle (\d+) partial (\d+)$", line)
            if not match:
                fail(f"can't parse: {line}")
                continue
            annotation = [int(group) for group in match.groups()]
    if spares:
        print(f"  {len(spares)} unused spare flops with their clock pins tied low, not counted", flush=True)
    return clocks, sinks, unreached, annotation


def assign_groups(rows, clocks, sinks):
    """Give each sink the first row of its clock whose pattern matches, else the clock's '*' row."""
    groups = {}
    for row in rows:
        for clock in clocks:
            if row["clock_match"].match(clock):
                groups.setdefault((clock, row["group"]), {"row": row, "sinks": []})
    unscheduled = []
    for sink in sinks:
        subject = sink["instance"]
        pin_subject = f"{subject}/{sink['pin']}"
        chosen = None
        for row in rows:
            if not row["clock_match"].match(sink["clock"]):
                continue
            if any(matcher.match(pin_subject if "/" in pattern else subject) for pattern, matcher in row["matchers"]):
                chosen = row
                break
        if chosen is None and sink["kind"] == "register":
            chosen = next((row for row in rows if row["clock_match"].match(sink["clock"]) and "*" in row["patterns"]),
                          None)
        if chosen is None:
            unscheduled.append(sink)
            continue
        sink["group"] = chosen["group"]
        groups[(sink["clock"], chosen["group"])]["sinks"].append(sink)
    return groups, unscheduled


def check_groups(groups, args):
    print("groups at SS, latest rising edge at each sink (ps)")
    for (clock, name), group in groups.items():
        row = group["row"]
        label = f"{clock} {name}"
        latencies = [sink["latency"] for sink in group["sinks"]]
        if not latencies:
            fail(f"{label}: schedule line {row['line']} matches no sink")
            continue
        mean = statistics.fmean(latencies)
        print(f"  {label}: {len(latencies)} sinks, mean {mean:.1f}, least {min(latencies):.1f}, "
              f"most {max(latencies):.1f}, offset {row['offset_ps']:+.0f}")
        if row["target_ps"] == 0:
            fail(f"{label}: target_ps is 0, so the schedule gives no target yet (line {row['line']})")
        else:
            report(f"{label} mean against target", f"{mean:.1f} ps", abs(mean - row["target_ps"]) <= args.tolerance,
                   f"{row['target_ps']:.0f} +/- {args.tolerance:.0f} ps")
        if row["limit_ps"] == 0:
            fail(f"{label}: limit_ps is 0, so the schedule gives no insertion limit yet (line {row['line']})")
        else:
            report(f"{label} most latency", f"{max(latencies):.1f} ps", max(latencies) <= row["limit_ps"],
                   f"at most {row['limit_ps']:.0f} ps")


def check_domains(level, clocks, groups, args):
    print("domains")
    for clock in clocks:
        members = [group for (name, _), group in groups.items() if name == clock]
        sinks = [sink | {"target": group["row"]["target_ps"], "offset": group["row"]["offset_ps"]}
                 for group in members for sink in group["sinks"]]
        if not sinks:
            continue

        # Insertion, the lanes' FIFO write registers apart
        for sink in sinks:
            sink["fifo"] = clock == "core_clk" and (level == "scpa_lane" or sink["lane"] is not None)
        fifo = [sink for sink in sinks if sink["fifo"]]
        others = [sink for sink in sinks if not sink["fifo"]]
        if others:
            most = max(sink["latency"] for sink in others)
            report(f"{clock} insertion", f"{most:.1f} ps", most <= args.insertion, f"at most {args.insertion:.0f} ps")
        if fifo:
            most = max(sink["latency"] for sink in fifo)
            report(f"{clock} insertion, lane FIFO write registers", f"{most:.1f} ps", most <= args.fifo_insertion,
                   f"at most {args.fifo_insertion:.0f} ps")

        # Skew beyond the schedule
        # Differences between targets are what count, so the offsets stand in while any target is unset.
        key = "target" if all(sink["target"] != 0 for sink in sinks) else "offset"
        for sink in sinks:
            sink["beyond"] = sink["latency"] - sink[key]
        source = "targets" if key == "target" else "offsets, targets unset"
        lanes = sorted({sink["lane"] for sink in sinks} - {None})
        if clock == "core_clk" and len(lanes) > 1:
            own = [sink["beyond"] for sink in sinks if sink["lane"] is None]
            worst = 0.0
            for lane in lanes:
                values = own + [sink["beyond"] for sink in sinks if sink["lane"] == lane]
                worst = max(worst, max(values) - min(values))
            report(f"{clock} skew beyond schedule, top and each lane", f"{worst:.1f} ps ({source})",
                   worst <= args.skew, f"at most {args.skew:.0f} ps")
            values = [sink["beyond"] for sink in fifo]
            spread = max(values) - min(values)
            report(f"{clock} FIFO write registers across lanes", f"{spread:.1f} ps ({source})",
                   spread <= args.lane_spread, f"at most {args.lane_spread:.0f} ps")
        else:
            values = [sink["beyond"] for sink in sinks]
            spread = max(values) - min(values)
            report(f"{clock} skew beyond schedule", f"{spread:.1f} ps ({source})", spread <= args.skew,
                   f"at most {args.skew:.0f} ps")


def tree_of(clock):
    """The functional tree that a clock names; the top's seg_clk_k feed the lanes' seg_clk trees."""
    return re.sub(r"_\d+$", "", clock)


def check_scan_clock(level, functional_sinks, args):
    print("shift mode")
    lines = run_latencies(level, "shift", args.shift_log, args)
    clocks, sinks, unreached, annotation = parse_latencies(lines)

    # Session sanity
    print(f"clocks: {', '.join(sorted(clocks)) or 'none'}; {len(sinks)} sinks")
    report("shift clocks propagated", f"{sum(clock['propagated'] for clock in clocks.values())} of {len(clocks)}",
           bool(clocks) and all(clock["propagated"] for clock in clocks.values()), "every clock")
    if not args.db:
        if annotation is None:
            fail("shift: no parasitic annotation report")
        else:
            report("shift unannotated loaded nets", annotation[0], annotation[0] == 0, "none")
    report("shift register clock pins without a clock", len(unreached), not unreached, "none")
    for name in unreached[:5]:
        print(f"    {name}")
    if "scan_clk" not in clocks:
        fail("shift mode creates no scan_clk")
        return
    strangers = [sink for sink in sinks if sink["clock"] != "scan_clk"]
    report("shift sinks of a clock other than scan_clk", len(strangers), not strangers, "none")

    # Functional tree of each register clock pin, from the func session
    trees = {}
    for sink in functional_sinks:
        if sink["kind"] == "register":
            trees.setdefault((sink["instance"], sink["pin"]), set()).add(tree_of(sink["clock"]))
    registers = [sink for sink in sinks if sink["clock"] == "scan_clk" and sink["kind"] == "register"]
    reached = {(sink["instance"], sink["pin"]) for sink in registers}
    missed = sorted(key for key in trees if key not in reached)
    report("registers that scan_clk does not reach", len(missed), not missed, "none")
    for instance, pin in missed[:5]:
        print(f"    {instance}/{pin}")

    # Group the scan_clk sinks by the tree that they share with a functional clock
    by_tree = {}
    unplaced = []
    for sink in registers:
        names = trees.get((sink["instance"], sink["pin"]), set())
        if len(names) != 1:
            unplaced.append(sink)
            continue
        by_tree.setdefault(next(iter(names)), []).append(sink)
    report("scan_clk registers on no single functional tree", len(unplaced), not unplaced, "none")
    for sink in unplaced[:5]:
        print(f"    {sink['instance']}/{sink['pin']}")

    # Insertion of each tree
    # The specification's 600 ps allowance names core_clk alone, so scan_clk is held to 350 ps at
    # the lane FIFO write registers too.
    print("scan_clk at SS by functional tree, latest rising edge at each register (ps)")
    for tree in sorted(by_tree, key=lambda name: (TREES.index(name) if name in TREES else len(TREES), name)):
        members = by_tree[tree]
        latencies = [sink["latency"] for sink in members]
        print(f"  scan_clk {tree} tree: {len(latencies)} registers, mean {statistics.fmean(latencies):.1f}, "
              f"least {min(latencies):.1f}, most {max(latencies):.1f}")
        if level == "scpa_top":
            for part, chosen in (("top registers", [sink for sink in members if sink["lane"] is None]),
                                 ("lane registers", [sink for sink in members if sink["lane"] is not None])):
                if chosen:
                    values = [sink["latency"] for sink in chosen]
                    print(f"    {part}: {len(values)}, mean {statistics.fmean(values):.1f}, most {max(values):.1f}")
        report(f"scan_clk insertion, {tree} tree", f"{max(latencies):.1f} ps", max(latencies) <= args.insertion,
               f"at most {args.insertion:.0f} ps", key=f"scan_clk_insertion_{level.split('_')[-1]}")
    for tree in TREES:
        if tree not in by_tree:
            fail(f"scan_clk reaches no register of the {tree} tree")
    macros = [sink["latency"] for sink in sinks if sink["clock"] == "scan_clk" and sink["kind"] == "macro"]
    if macros:
        print(f"  note: {len(macros)} macro clock pins on scan_clk are left out (mean {statistics.fmean(macros):.1f}, "
              f"most {max(macros):.1f})")


def main():
    parser = argparse.ArgumentParser(description="Clock latency of each schedule group at SS in func mode, and of "
                                                 "scan_clk down each tree in shift mode")
    parser.add_argument("level", choices=["scpa_lane", "scpa_top"])
    parser.add_argument("--schedule", help="schedule table (default constraints/LEVEL_skew.csv)")
    parser.add_argument("--out", action="append", default=[], metavar="LEVEL=DIR",
                        help="sign-off output folder of a level (default build/signoff/LEVEL)")
    parser.add_argument("--orfs", action="store_true", help="read 6_final.v and 6_final.spef of the flow instead")
    parser.add_argument("--flow", default=os.path.join(PROJECT, "build/flow"),
                        help="flow work folder that holds LEVEL/results, for --orfs (default build/flow)")
    parser.add_argument("--db", help="time this database with parasitics estimated from placement (lane only)")
    parser.add_argument("--tolerance", type=float, default=25.0)
    parser.add_argument("--skew", type=float, default=80.0)
    parser.add_argument("--lane-spread", type=float, default=100.0)
    parser.add_argument("--insertion", type=float, default=350.0)
    parser.add_argument("--fifo-insertion", type=float, default=600.0)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--log")
    args = parser.parse_args()
    args.out = dict(item.split("=", 1) for item in args.out)
    args.schedule = args.schedule or os.path.join(PROJECT, "constraints", f"{args.level}_skew.csv")
    args.log = args.log or os.path.join(PROJECT, "build/checks", args.level, "clock_latency.log")
    stem, extension = os.path.splitext(args.log)
    args.shift_log = f"{stem}_shift{extension}"
    if args.db and args.level == "scpa_top":
        parser.error("the top's database holds the lanes as abstracts; time the top from its netlists")

    rows = read_schedule(args.schedule, args.level)
    print(f"schedule: {len(rows)} rows for {args.level} in {os.path.relpath(args.schedule, PROJECT)}")
    lines = run_latencies(args.level, "func", args.log, args)
    clocks, sinks, unreached, annotation = parse_latencies(lines)

    # Session sanity
    print(f"clocks: {', '.join(sorted(clocks)) or 'none'}; {len(sinks)} sinks")
    report("clocks propagated", f"{sum(clock['propagated'] for clock in clocks.values())} of {len(clocks)}",
           bool(clocks) and all(clock["propagated"] for clock in clocks.values()), "every clock")
    if not args.db:
        if annotation is None:
            fail("no parasitic annotation report")
        else:
            report("unannotated loaded nets", annotation[0], annotation[0] == 0, "none")
    report("register clock pins without a clock", len(unreached), not unreached, "none")
    for name in unreached[:5]:
        print(f"    {name}")
    inverted = sum(1 for sink in sinks if sink["edge"] == "fall")
    if inverted:
        print(f"  note: {inverted} sinks take their rising edge from the clock's falling edge")

    # Groups and domains
    groups, unscheduled = assign_groups(rows, clocks, sinks)
    report("sinks in no schedule group", len(unscheduled), not unscheduled, "none")
    for sink in unscheduled[:5]:
        print(f"    {sink['clock']} {sink['instance']}/{sink['pin']}")
    for row in rows:
        if not any(row["clock_match"].match(clock) for clock in clocks):
            fail(f"schedule line {row['line']} names clock {row['clock']}, which the SDC does not create")
    check_groups(groups, args)
    check_domains(args.level, clocks, groups, args)

    # scan_clk down every tree
    check_scan_clock(args.level, sinks, args)
    finish()


main()
