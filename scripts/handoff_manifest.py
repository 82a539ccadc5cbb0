#!/usr/bin/env python3
"""Manifest of the hand-off views"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
LEVELS = ["scpa_lane", "scpa_top"]
CORNERS = {"slow": ("SS", 0.63, 100.0), "typical": ("TT", 0.70, 25.0), "fast": ("FF", 0.77, 0.0)}
MODES = ["func", "shift"]

misses = []


def miss(message):
    misses.append(message)
    print(f"  MISS  {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def head(path, size=4096):
    with open(path, "rb") as handle:
        return handle.read(size).decode("latin-1")


def tail(path, size=4096):
    with open(path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(path) - size))
        return handle.read().decode("latin-1")


def git(*args):
    result = subprocess.run(["git", *args], cwd=PROJECT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff manifest: git {' '.join(args)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


# Views of a level and what each must hold

def views(level):
    expected = [(f"{level}.gds", "gds", None), (f"{level}.lef", "lef", None), (f"{level}.v", "netlist", None)]
    for corner in CORNERS:
        expected.append((f"{level}_{corner}.lib", "liberty", corner))
        expected.append((f"{level}_{corner}.spef", "spef", corner))
    for mode in MODES:
        expected.append((f"{level}_{mode}.sdc", "sdc", mode))
    if level == "scpa_top":
        expected.append((f"{level}_pins.csv", "pins", None))
    return expected


def source_of(level, kind, variant, results):
    if kind in ("gds", "netlist", "spef"):
        return os.path.join(results, "6_final." + {"gds": "gds", "netlist": "v", "spef": "spef"}[kind])
    if kind in ("lef", "liberty"):
        return f"flow/scripts/abstract.tcl on 6_final.odb, {variant or 'any'} corner"
    if kind == "sdc":
        return f"flow/scripts/handoff_sdc.tcl on 6_final.odb from constraints/{level}_{variant}.sdc"
    return "scripts/pin_orders.py on 6_final.odb"


def clock_to_output(path):
    """Mean of the first clock-to-output entry over every rising-edge arc of a Liberty view."""
    values = []
    edge = False
    rise = False
    with open(path) as handle:
        for line in handle:
            if "timing_type" in line:
                edge = "rising_edge" in line
            elif "cell_rise" in line:
                rise = edge
            elif rise and "values(" in line:
                values.append(float(re.search(r'values\("\s*([-\d.]+)', line).group(1)))
                rise = False
    return sum(values) / len(values) if values else None


def check_view(level, path, kind, variant):
    text = head(path)
    end = tail(path)
    if kind == "gds":
        if not text.startswith("\x00\x06\x00\x02"):
            miss(f"{path}: no GDSII header")
    elif kind == "lef":
        body = open(path).read()
        if not re.search(rf"^MACRO {level}$", body, re.M) or not re.search(rf"^END {level}$", body, re.M):
            miss(f"{path}: no whole MACRO {level}")
    elif kind == "netlist":
        if not re.search(rf"\bmodule {level}\b", open(path).read()) or "endmodule" not in end:
            miss(f"{path}: no whole module {level}")
    elif kind == "liberty":
        _, voltage, temperature = CORNERS[variant]
        if f"library ({level}_{variant})" not in text:
            miss(f"{path}: the library is not {level}_{variant}")
        found_voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        found_temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
        if not found_voltage or abs(float(found_voltage.group(1)) - voltage) > 1e-6 or \
                not found_temperature or abs(float(found_temperature.group(1)) - temperature) > 1e-6:
            miss(f"{path}: not at the {variant} corner ({voltage} V, {temperature} C)")
        if not end.rstrip().endswith("}"):
            miss(f"{path}: ends before its closing brace")
    elif kind == "spef":
        if f'*DESIGN "{level}"' not in text:
            miss(f"{path}: not the parasitics of {level}")
        if "*D_NET" not in end and "*END" not in end:
            miss(f"{path}: no nets at its end")
    elif kind == "sdc":
        body = open(path).read()
        if "create_clock" not in body or f"current_design {level}" not in body:
            miss(f"{path}: no clocks of {level}")
    elif kind == "pins":
        lines = open(path).read().splitlines()
        if len(lines) < 2 or not lines[0].startswith("pin,"):
            miss(f"{path}: no pin rows")


def check_corners(level, folder):
    """The fast view must be faster than the typical and the typical than the slow, which a
    session with several corners loaded would not give."""
    means = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"{level}_{corner}.lib")
        if os.path.isfile(path) and os.path.getsize(path):
            means[corner] = clock_to_output(path)
    if len(means) < len(CORNERS) or None in means.values():
        miss(f"{level}: clock-to-output can't be read from every Liberty view")
        return {}
    if not means["fast"] < means["typical"] < means["slow"]:
        miss(f"{level}: mean clock-to-output is not fast < typical < slow "
             f"({means['fast']:.1f}, {means['typical']:.1f}, {means['slow']:.1f} ps)")
    else:
        print(f"  PASS  {level}: mean clock-to-output {means['fast']:.1f}, {means['typical']:.1f}, "
              f"{means['slow']:.1f} ps at fast, typical, slow")
    return {corner: round(value, 3) for corner, value in means.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default=os.path.join(PROJECT, "build/handoff"))
    parser.add_argument("--source", action="append", default=[],
                        help="LEVEL=FOLDER of the final results that the views came from")
    parser.add_argument("--lane-run", default="", help="name of the lane's run in the table of runs")
    parser.add_argument("--top-run", default="", help="name of the top's run in the table of runs")
    args = parser.parse_args()
    sources = dict(entry.split("=", 1) for entry in args.source)
    runs = {"scpa_lane": args.lane_run, "scpa_top": args.top_run}

    checkout = {"commit": git("rev-parse", "HEAD"), "describe": git("describe", "--always", "--dirty"),
                "changed_files": git("status", "--porcelain", "--untracked-files=no").splitlines()}
    manifest = {"checkout": checkout, "levels": {}, "files": []}
    print(f"handoff manifest: checkout {checkout['describe']}")

    for level in LEVELS:
        folder = os.path.join(args.handoff, level)
        results = sources.get(level, f"build/flow/{level}/results/asap7/{level}/base")
        work = os.path.normpath(os.path.join(results, "../../../.."))
        print(f"handoff manifest: {level}")
        for name, kind, variant in views(level):
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                miss(f"{path}: missing")
                continue
            size = os.path.getsize(path)
            if size == 0:
                miss(f"{path}: empty")
                continue
            before = len(misses)
            check_view(level, path, kind, variant)
            if len(misses) == before:
                print(f"  PASS  {name} ({size:,} bytes)")
            manifest["files"].append({
                "level": level, "file": os.path.relpath(path, args.handoff), "kind": kind,
                "corner": CORNERS[variant][0] if variant in CORNERS else "", "mode": variant if variant in MODES else "",
                "bytes": size, "sha256": sha256(path), "source": source_of(level, kind, variant, results)})
        corners = check_corners(level, folder)

        # Record the run: the final database, the flow's stage keys and the sign-off that judged it
        database = os.path.join(args.handoff, "work", level, "final", "6_final.odb")
        stamps = os.path.join(work, "stamps")
        keys = {}
        if os.path.isdir(stamps):
            for stage in sorted(os.listdir(stamps)):
                with open(os.path.join(stamps, stage)) as handle:
                    keys[stage] = handle.read().strip()
        signoff = {}
        report = os.path.join(PROJECT, "build/signoff", level, "report.json")
        if os.path.isfile(report) and os.path.isfile(database):
            with open(report) as handle:
                judged = json.load(handle)
            recorded = judged.get("inputs", {}).get(os.path.join(results, "6_final.odb"))
            signoff = {"report": os.path.relpath(report, PROJECT), "verdict": judged.get("verdict"),
                       "not_run": judged.get("not_run", []), "same_database": recorded == sha256(database)}
            state = "the same database" if signoff["same_database"] else "another database"
            print(f"  note  sign-off {signoff['verdict']} in {signoff['report']}, on {state}")
        else:
            print(f"  note  no sign-off report for {level}")
        manifest["levels"][level] = {
            "run": runs[level] or "unnamed", "results": results,
            "database_sha256": sha256(database) if os.path.isfile(database) else "",
            "stage_keys": keys, "clock_to_output_ps": corners, "signoff": signoff}

    # Lane views that the top was built on
    lane_results = sources.get("scpa_lane", "build/flow/scpa_lane/results/asap7/scpa_lane/base")
    for name in ["scpa_lane.lef"] + [f"scpa_lane_{corner}.lib" for corner in CORNERS]:
        built = os.path.join(lane_results, name)
        handed = os.path.join(args.handoff, "scpa_lane", name)
        if os.path.isfile(built) and os.path.isfile(handed) and sha256(built) != sha256(handed):
            miss(f"{handed}: differs from {built}, which the top was built on")

    path = os.path.join(args.handoff, "manifest.json")
    if misses:
        if os.path.exists(path):
            os.remove(path)
        print(f"handoff manifest: FAIL, {len(misses)} misses; no manifest written")
        return 1
    with open(path, "w") as handle:
        json.dump(manifest, handle, indent=1)
        handle.write("\n")
    print(f"handoff manifest: wrote {path} with {len(manifest['files'])} files")
    print("handoff manifest: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
