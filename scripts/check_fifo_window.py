#!/usr/bin/env python3
"""Lane FIFO read window on the routed layouts"""

import argparse
import os
import re
import shutil
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
LAG_CYCLES = 5.5
DRIFT_PPM = 3920
DUTY_ERROR = 0.03
STAGES = ("rise", "fall")
BITS = 4
NUMBERS = ("core_min", "core_max", "data_rise_min", "data_rise_max", "data_fall_min", "data_fall_max",
           "clock_min", "clock_max", "setup_rise", "setup_fall", "hold_rise", "hold_fall")

misses = []


def report(name, value, passed, limit):
    print(f"  {'PASS' if passed else 'MISS'}  {name:<34} {value:<26} {limit}")
    if not passed:
        misses.append(name)


def fail(message):
    print(f"  MISS  {message}")
    misses.append(message)


def finish():
    if misses:
        print(f"FAIL: {len(misses)} misses")
        for miss in misses:
            print(f"  {miss}")
        sys.exit(1)
    print("PASS")
    sys.exit(0)


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


def layout_inputs(args):
    top_netlist = os.path.join(args.top, "6_final.v")
    lane_netlist = os.path.join(args.lane, "6_final.v")
    top_spef = args.top_spef or os.path.join(args.top, "6_final.spef")
    lane_spef = args.lane_spef or os.path.join(args.lane, "6_final.spef")
    for path in (top_netlist, lane_netlist, top_spef, lane_spef):
        if not os.path.exists(path):
            fail(f"input {path} is missing")
    if misses:
        finish()
    with open(top_netlist) as handle:
        copies = re.findall(r"^\s*scpa_lane\s+\\?(\S+)\s*\(", handle.read(), re.M)
    if len(copies) != 8:
        fail(f"top netlist {top_netlist} holds {len(copies)} lane copies, expected 8")
        finish()
    return [top_netlist, lane_netlist], [("", top_spef)] + [(copy, lane_spef) for copy in copies]


def run_session(corner, netlists, spefs, args):
    environment = dict(os.environ, CHECK_LEVEL="scpa_top", CHECK_MODE="func", CHECK_CORNER=corner,
                       CHECK_NETLISTS=tcl_list(netlists),
                       CHECK_SPEFS=tcl_list(item for pair in spefs for item in pair),
                       CHECK_EXTRA_SDC=os.path.join(PROJECT, "scripts/flat_crossings.tcl"))
    log_path = os.path.join(args.logs, f"fifo_window_{corner}.log")
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
               os.path.join(PROJECT, "scripts/check_fifo_window.tcl")]
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=PROJECT, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if re.match(r"^(session|constraints):", line):
                print(f"  {line.rstrip()}")
        process.wait()
    print(f"  log {log_path}")
    if process.returncode != 0 or "window dump complete" not in lines:
        fail(f"{corner}: sta stopped (exit {process.returncode}); see the log")
    return lines


def parse(corner, lines):
    session = {"period": None, "lanes": None, "unannotated": None, "groups": {}, "paths": {}}
    for line in lines:
        if re.match(r"^(Error|\[ERROR)", line):
            fail(f"{corner}: tool error: {line}")
        match = re.match(r"^Warning:? ?198\b.*module (\S+) not found", line)
        if match and not re.search(r"_ASAP7_75t_", match.group(1)):
            fail(f"{corner}: netlist module {match.group(1)} is missing and was linked as a black box")
        match = re.match(r"^annotation unannotated (\d+) idle (\d+) partial (\d+)$", line)
        if match:
            session["unannotated"] = int(match.group(1))
        match = re.match(r"^period (\S+)$", line)
        if match:
            session["period"] = float(match.group(1))
        match = re.match(r"^lanes (\d+)$", line)
        if match:
            session["lanes"] = int(match.group(1))
        match = re.match(r"^group (\d+) (rise|fall) (\d+)$", line)
        if match:
            session["groups"][(int(match.group(1)), match.group(2))] = int(match.group(3))
        if line.startswith("path "):
            fields = line.split()
            if len(fields) < 6 or len(fields) % 2:
                fail(f"{corner}: can't parse: {line}")
                continue
            slot, bit, stage = int(fields[1]), int(fields[2]), fields[3]
            values = dict(zip(fields[4::2], fields[5::2]))
            path = {"writers": int(values.get("writers", "0")), "writer": values.get("writer"),
                    "active": values.get("active"), "clocks": values.get("segment_clocks", "")}
            for key in NUMBERS:
                try:
                    path[key] = float(values[key])
                except (KeyError, ValueError):
                    path[key] = None
            session["paths"][(slot, bit, stage)] = path
    return session


def grade_period(grade):
    path = os.path.join(PROJECT, "constraints", f"grade_{grade}.sdc")
    if not os.path.exists(path):
        fail(f"speed grade file {path} is missing")
        finish()
    with open(path) as handle:
        found = re.findall(r"^set core_period ([0-9.]+)$", handle.read(), re.M)
    if len(found) != 1:
        fail(f"{path} sets core_period {len(found)} times, expected once")
        finish()
    return float(found[0])


def judge(corner, session, args):
    drift = LAG_CYCLES * args.drift
    lower_limit = args.lower + drift + args.jitter
    upper_limit = args.upper - drift - args.jitter - args.duty_error
    print(f"  window {args.lower:.1f} to {args.upper:.1f} ps, less {drift:.2f} ps of drift and "
          f"{args.jitter:.1f} ps of jitter at each edge and {args.duty_error:.1f} ps of duty error at the upper: "
          f"{lower_limit:.2f} to {upper_limit:.2f} ps")

    if session["unannotated"] is None:
        fail(f"{corner}: no parasitic annotation report")
    elif session["unannotated"]:
        fail(f"{corner}: {session['unannotated']} loaded nets without parasitics")
    if session["period"] is None or abs(session["period"] - args.period) > 0.01:
        fail(f"{corner}: core_clk period {session['period']}, expected {args.period}")
    if session["lanes"] != 8:
        fail(f"{corner}: {session['lanes']} lanes in the session, expected 8")

    for slot in range(8):
        print(f"  lane {slot}")
        figures = {}
        whole = True
        for stage in STAGES:
            found = session["groups"].get((slot, stage))
            if found != BITS:
                fail(f"{corner} lane {slot}: {found} first stages on the {stage} edge, expected {BITS}")
                whole = False
                continue
            for bit in range(BITS):
                path = session["paths"].get((slot, bit, stage))
                label = f"{corner} lane {slot} bit {bit} {stage} stage"
                if path is None:
                    fail(f"{label}: no path")
                    whole = False
                    continue
                if path["writers"] != 1 or "/write_side." not in (path["writer"] or ""):
                    fail(f"{label}: fed by {path['writers']} core_clk registers ({path['writer']}), "
                         f"expected one of the write side")
                    whole = False
                    continue
                if path["active"] != stage:
                    fail(f"{label}: samples on the {path['active']} edge")
                    whole = False
                if path["clocks"] != f"seg_clk_{slot}":
                    fail(f"{label}: clocked by '{path['clocks']}', expected seg_clk_{slot}")
                    whole = False
                if any(path[key] is None for key in NUMBERS):
                    missing = [key for key in NUMBERS if path[key] is None]
                    fail(f"{label}: no figure for {', '.join(missing)}")
                    whole = False
                    continue
                figures[(bit, stage)] = path
        if not whole:
            continue

        # Skew D of each path, and D moved by the first stage's setup and hold
        rows = {stage: {"core": [], "wire": [], "bound": {}, "clock": [], "d": [], "low": {}, "high": {},
                        "setup": [], "hold": []} for stage in STAGES}
        for (bit, stage), path in figures.items():
            arrival_max = max(path["data_rise_max"], path["data_fall_max"])
            arrival_min = min(path["data_rise_min"], path["data_fall_min"])
            row = rows[stage]
            row["core"] += [path["core_min"], path["core_max"]]
            row["wire"] += [arrival_min - path["core_min"], arrival_max - path["core_max"]]
            row["bound"][bit] = max(path["data_rise_max"] + path["setup_rise"],
                                    path["data_fall_max"] + path["setup_fall"]) - path["core_max"]
            row["clock"] += [path["clock_min"], path["clock_max"]]
            row["d"] += [arrival_min - path["clock_max"], arrival_max - path["clock_min"]]
            row["low"][bit] = min(path["data_rise_min"] - path["hold_rise"],
                                  path["data_fall_min"] - path["hold_fall"]) - path["clock_max"]
            row["high"][bit] = max(path["data_rise_max"] + path["setup_rise"],
                                   path["data_fall_max"] + path["setup_fall"]) - path["clock_min"]
            row["setup"] += [path["setup_rise"], path["setup_fall"]]
            row["hold"] += [path["hold_rise"], path["hold_fall"]]

        def span(values):
            return f"{min(values):.1f} to {max(values):.1f} ps"

        for stage in STAGES:
            row = rows[stage]
            print(f"        {stage:<4} core_clk at the writers {span(row['core'])}, clock to output and wire "
                  f"{span(row['wire'])}, seg_clk_{slot} at the stages {span(row['clock'])}")
            print(f"             D {span(row['d'])}, setup up to {max(row['setup']):.1f} ps, "
                  f"hold up to {max(row['hold']):.1f} ps")
            for bit, delay in sorted(row["bound"].items()):
                if delay > args.bound:
                    report(f"{corner} lane {slot} bit {bit} {stage} bound", f"{delay:.1f} ps", False,
                           f"clock to output, wire and setup at most {args.bound:.0f} ps")

        # The rising stage places the stall threshold and the falling stage the drop threshold
        low_bit, low = min(rows["rise"]["low"].items(), key=lambda item: item[1])
        high_bit, high = max(rows["fall"]["high"].items(), key=lambda item: item[1])
        report(f"{corner} lane {slot} lower edge", f"margin {low - lower_limit:.1f} ps", low >= lower_limit,
               f"rising D - hold {low:.1f} ps (bit {low_bit}), at least {lower_limit:.1f} ps")
        report(f"{corner} lane {slot} upper edge", f"margin {upper_limit - high:.1f} ps", high <= upper_limit,
               f"falling D + setup {high:.1f} ps (bit {high_bit}), at most {upper_limit:.1f} ps")


def main():
    parser = argparse.ArgumentParser(description="Skew of each lane's FIFO write pointer into its read window, "
                                                 "flat in sta at SS and FF")
    flow = os.path.join(PROJECT, "build/flow")
    parser.add_argument("--top", default=os.path.join(flow, "scpa_top/results/asap7/scpa_top/base"),
                        help="folder with the top's 6_final.v and 6_final.spef")
    parser.add_argument("--lane", default=os.path.join(flow, "scpa_lane/results/asap7/scpa_lane/base"),
                        help="folder with the lane's 6_final.v and 6_final.spef")
    parser.add_argument("--top-spef", help="the top's parasitics, instead of 6_final.spef")
    parser.add_argument("--lane-spef", help="the lane's parasitics, instead of 6_final.spef")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    parser.add_argument("--grade", default=os.environ.get("SPEED_GRADE", "base"),
                        help="speed grade, whose file in constraints/ gives the core period")
    parser.add_argument("--lower", type=float, default=0.0, help="lower edge of the window, in ps")
    parser.add_argument("--upper", type=float, help="upper edge of the window, in ps; half the core period")
    parser.add_argument("--drift", type=float, help=f"drift in ps per core cycle; {DRIFT_PPM} ppm of the period")
    parser.add_argument("--jitter", type=float, default=10.0, help="jitter of seg_clk against core_clk, in ps")
    parser.add_argument("--duty-error", type=float,
                        help=f"shortfall of the high phase at the lane pin, in ps; {DUTY_ERROR * 100:.0f}%% of the period")
    parser.add_argument("--bound", type=float, default=130.0,
                        help="bound on clock to output, wire and setup that the lane's constraints hold, in ps")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--logs", default=os.path.join(PROJECT, "build/checks/fifo_window"))
    args = parser.parse_args()

    # Derive the window from the grade's period
    args.period = grade_period(args.grade)
    os.environ["SPEED_GRADE"] = args.grade
    if args.upper is None:
        args.upper = args.period / 2
    if args.drift is None:
        args.drift = DRIFT_PPM * 1e-6 * args.period
    if args.duty_error is None:
        args.duty_error = DUTY_ERROR * args.period
    print(f"speed grade {args.grade}: core period {args.period:.3f} ps")

    if not shutil.which("sta"):
        fail("sta is not installed")
        finish()
    os.makedirs(args.logs, exist_ok=True)

    netlists, spefs = layout_inputs(args)
    for corner in args.corners:
        print(f"scpa_top flat with its lanes, {corner} corner")
        lines = run_session(corner, netlists, spefs, args)
        session = parse(corner, lines)
        judge(corner, session, args)
    finish()


main()
