#!/usr/bin/env python3
"""Flat timing of the top with every lane"""

import argparse
import os
import re
import shutil
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CHECKS = {"slow": ["setup", "hold"], "fast": ["hold"]}

misses = []


def report(name, value, passed, limit):
    print(f"  {'PASS' if passed else 'MISS'}  {name:<36} {value:<30} {limit}")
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


# Sign-off names its parasitics by process corner
SIGNOFF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def layout_inputs(corner, args):
    """Netlists and parasitics of the top and the lane, with the instance path of each lane."""
    def files(name):
        if args.orfs:
            folder = os.path.join(PROJECT, "build/flow", name, "results/asap7", name, "base")
            return os.path.join(folder, "6_final.v"), os.path.join(folder, "6_final.spef")
        if args.handoff:
            folder = os.path.join(os.path.abspath(args.handoff), name)
            return os.path.join(folder, f"{name}.v"), os.path.join(folder, f"{name}_{corner}.spef")
        folder = args.out.get(name, os.path.join(PROJECT, "build/signoff", name))
        return os.path.join(folder, "layout/final.v"), os.path.join(folder, f"parasitics/{SIGNOFF_CORNERS[corner]}.spef")

    top_netlist, top_spef = files("scpa_top")
    lane_netlist, lane_spef = files("scpa_lane")
    copies = []
    if os.path.exists(top_netlist):
        with open(top_netlist) as handle:
            copies = re.findall(r"^\s*scpa_lane\s+\\?(\S+)\s*\(", handle.read(), re.M)
    if len(copies) != 8:
        fail(f"top netlist {os.path.relpath(top_netlist, PROJECT)} holds {len(copies)} lane copies, expected 8")
    for path in (top_netlist, lane_netlist, top_spef, lane_spef):
        if not os.path.exists(path):
            fail(f"input {os.path.relpath(path, PROJECT)} is missing")
    return [top_netlist, lane_netlist], [("", top_spef)] + [(copy, lane_spef) for copy in copies]


def run_session(mode, corner, args):
    known = len(misses)
    netlists, spefs = layout_inputs(corner, args)
    if len(misses) > known:
        finish()
    environment = dict(os.environ, CHECK_LEVEL="scpa_top", CHECK_MODE=mode, CHECK_CORNER=corner,
                       CHECK_NETLISTS=tcl_list(netlists),
                       CHECK_SPEFS=tcl_list(item for pair in spefs for item in pair))
    if mode == "func":
        environment["CHECK_EXTRA_SDC"] = os.path.join(PROJECT, "scripts/flat_crossings.tcl")
    else:
        environment["CHECK_EXTRA_SDC"] = os.path.join(PROJECT, "scripts/flat_shift.tcl")
    log_path = os.path.join(args.logs, f"flat_{mode}_{corner}.log")
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
               os.path.join(PROJECT, "scripts/flat_timing.tcl")]
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=PROJECT, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if re.match(r"^(session|constraints|parasitics):", line):
                print(f"  {line.rstrip()}")
        process.wait()
    print(f"  log {os.path.relpath(log_path, PROJECT)}")
    if process.returncode != 0 or "flat timing complete" not in lines:
        fail(f"{mode} {corner}: sta stopped (exit {process.returncode}); see the log")
    return lines


def judge(mode, corner, lines, args):
    results = {}
    unannotated = idle = partial = registers = unclocked = spares = None
    for line in lines:
        if re.match(r"^(Error|\[ERROR)", line):
            fail(f"{mode} {corner}: tool error: {line}")
        match = re.match(r"^Warning:? ?198\b.*module (\S+) not found", line)
        if match and not re.search(r"_ASAP7_75t_", match.group(1)):
            fail(f"{mode} {corner}: netlist module {match.group(1)} is missing and was linked as a black box")
        match = re.match(r"^annotation unannotated (\d+) idle (\d+) partial (\d+)$", line)
        if match:
            unannotated, idle, partial = (int(group) for group in match.groups())
        match = re.match(r"^registers (\d+) unclocked (\d+) spares (\d+)$", line)
        if match:
            registers, unclocked, spares = (int(group) for group in match.groups())
        if line.startswith("result "):
            fields = line.split()
            if len(fields) == 3 and fields[2] == "none":
                results[fields[1]] = None
            elif len(fields) == 9:
                try:
                    results[fields[1]] = {"slack": float(fields[2]), "total": float(fields[3]),
                                          "count": int(fields[4]), "start": fields[5], "end": fields[6],
                                          "clocks": f"{fields[7]} to {fields[8]}"}
                except ValueError:
                    fail(f"can't parse: {line}")
            else:
                fail(f"can't parse: {line}")

    label = f"{mode} {corner}"
    if unannotated is None:
        fail(f"{label}: no parasitic annotation report")
    else:
        report(f"{label} unannotated loaded nets", unannotated, unannotated == 0, "none")
        print(f"        {idle} unannotated drivers without loads, {partial} drivers partly annotated")
    if registers is None:
        fail(f"{label}: no register count")
    else:
        report(f"{label} unclocked registers", f"{unclocked} of {registers}", registers > 0 and unclocked == 0, "none")
        print(f"        {spares} unused spare flops with their clock pins tied low, not counted")
    for check in CHECKS[corner]:
        if check not in results:
            fail(f"{label} {check}: no result in the log")
            continue
        result = results[check]
        if result is None:
            fail(f"{label} {check}: no constrained path")
            continue
        report(f"{label} {check} WNS", f"{result['slack']:.1f} ps", result["slack"] >= args.min_slack,
               f"at least {args.min_slack:.0f} ps")
        print(f"        TNS {result['total']:.1f} ps over {result['count']} endpoints; worst path {result['clocks']}")
        print(f"        from {result['start']}")
        print(f"        to   {result['end']}")


def main():
    parser = argparse.ArgumentParser(description="Setup and hold of the flat top in sta, one corner a session")
    parser.add_argument("--out", action="append", default=[], metavar="LEVEL=DIR",
                        help="sign-off output folder of a level (default build/signoff/LEVEL)")
    parser.add_argument("--orfs", action="store_true", help="read 6_final.v and 6_final.spef of the flow instead")
    parser.add_argument("--handoff", metavar="DIR", help="read the netlists and SPEF of a hand-off folder instead")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    parser.add_argument("--min-slack", type=float, default=0.0, help="least slack that passes, in ps")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--logs", default=os.path.join(PROJECT, "build/checks/scpa_top"))
    args = parser.parse_args()
    args.out = dict(item.split("=", 1) for item in args.out)
    if not shutil.which("sta"):
        fail("sta is not installed")
        finish()
    os.makedirs(args.logs, exist_ok=True)

    for mode in args.modes:
        for corner in args.corners:
            print(f"scpa_top flat, {mode} mode, {corner} corner")
            lines = run_session(mode, corner, args)
            judge(mode, corner, lines, args)
    finish()


main()
