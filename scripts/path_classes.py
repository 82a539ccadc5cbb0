#!/usr/bin/env python3
"""Setup paths by class, from a JSON timing report"""

import argparse
import collections
import json
import re
import sys


def unit(pin):
    instance = pin.rsplit("/", 1)[0] if "/" in pin else ""
    if not instance:
        return "port"
    first = re.sub(r"\[\d+\]", "", instance.split(".")[0])
    if first == "lane_slot":
        return "lane pin" if "/" in pin and "." in instance and instance.endswith("lane") else "lane"
    return first.split("$")[0]


def threshold_voltage(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return match.group(1) if match else "other"


def describe(check):
    points = check["source_path"]
    cells = collections.OrderedDict()
    cell_delay = 0.0
    wire_delay = 0.0
    for before, after in zip(points, points[1:]):
        step = after["arrival"] - before["arrival"]
        if before["instance"] and before["instance"] == after["instance"]:
            cell_delay += step
            cells[after["instance"]] = after["cell"]
        else:
            wire_delay += step
    source = check.get("source_clock_path") or []
    launch = source[-1]["arrival"] - source[0]["arrival"] if source else 0.0
    target = check.get("target_clock_path") or []
    capture = target[-1]["arrival"] - target[0]["arrival"] if target else 0.0
    logic = list(cells.values())[1:]
    mix = collections.Counter(threshold_voltage(cell) for cell in logic)
    return {
        "depth": len(logic),
        "mix": " ".join(f"{vt} {mix[vt]}" for vt in ("L", "R", "SL") if mix[vt]),
        "cell_ps": cell_delay * 1e12,
        "wire_ps": wire_delay * 1e12,
        "launch_ps": launch * 1e12,
        "capture_ps": capture * 1e12,
    }


def main():
    parser = argparse.ArgumentParser(description="Group the failing setup paths by start and end unit")
    parser.add_argument("report", help="report_checks -format json output")
    parser.add_argument("--slack", type=float, default=0.0, help="count paths under this slack, in ps")
    parser.add_argument("--groups", nargs="*", help="path groups to read (default every clock's)")
    args = parser.parse_args()

    # Read the report
    # The timer may print its warnings ahead of the report in the same file
    try:
        with open(args.report) as handle:
            text = handle.read()
        start = text.find('{"checks"')
        if start < 0:
            raise ValueError("no report in the file")
        checks = json.loads(text[start:])["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL: can't read {args.report}: {error}")
    skipped = text[:start].count("\n")
    print(f"read {len(checks)} paths from {args.report}" + (f", after {skipped} lines of tool messages" if skipped else ""))

    # Group the paths under the slack by class
    classes = collections.defaultdict(list)
    for check in checks:
        if args.groups and check["path_group"] not in args.groups:
            continue
        slack = check["slack"] * 1e12
        if slack >= args.slack:
            continue
        key = (check["path_group"], unit(check["startpoint"]), unit(check["endpoint"]))
        classes[key].append((slack, check))

    # Report each class with its worst path
    print(f"{'group':<12} {'start':<12} {'end':<12} {'paths':>5} {'worst':>7} {'depth':>5} {'cells':>7} "
          f"{'wires':>7} {'launch':>7} {'capture':>7}  vt of the logic, worst path")
    for key, paths in sorted(classes.items(), key=lambda item: min(p[0] for p in item[1])):
        slack, check = min(paths, key=lambda p: p[0])
        path = describe(check)
        print(f"{key[0]:<12} {key[1]:<12} {key[2]:<12} {len(paths):>5} {slack:>7.1f} {path['depth']:>5} "
              f"{path['cell_ps']:>7.1f} {path['wire_ps']:>7.1f} {path['launch_ps']:>7.1f} {path['capture_ps']:>7.1f}  "
              f"{path['mix']}  {check['startpoint']} -> {check['endpoint']}")
    print(f"{sum(len(p) for p in classes.values())} paths under {args.slack:.1f} ps in {len(classes)} classes")


main()
