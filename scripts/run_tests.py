#!/usr/bin/env python3
"""Model tests and testbench runs"""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BUILD = os.path.join(ROOT, "build", "tests")
RUN_SECONDS = 120


# Take the core and seg_clk periods of the speed grades from their constraint files, base grade first
def grade_periods():
    periods = []
    for grade in ("base", "1g2"):
        with open(os.path.join(ROOT, "constraints", "grade_%s.sdc" % grade)) as handle:
            found = re.findall(r"^set core_period ([0-9.]+)$", handle.read(), re.M)
        if len(found) != 1:
            sys.exit("constraints/grade_%s.sdc sets core_period %d times, expected once" % (grade, len(found)))
        periods.append("%.6g" % (float(found[0]) / 1000))
    return periods


# Every bench run is made at each grade's period
PERIODS = grade_periods()

TOP_RUNS = [
    "+test=workload",
    "+test=drift +seed=1",
    "+test=reset_alone +seed=2",
    "+test=reset_all +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
    "+test=reset_transfer +seed=4",
    "+test=ring_restart +seed=5",
    "+test=loads,table_done +seed=6",
    "+test=toggle,ctrl_order +seed=7",
    "+test=ramp +seed=8",
    "+test=masks +seed=9",
    "+test=two_lanes +seed=10",
    "+test=clip +seed=11",
]

LANE_RUNS = ["+seed=1"]

# Exit criteria that a run reports on a line of its own, which must end in PASS
CRITERIA = {"+test=drift": "latency bound over 16 random seg_clk phases:"}

# Lane benches at the lane's own ports: name, top module, file
LANE_BENCHES = [
    ("lane", "scpa_lane_step4_tb", "scpa_lane_step4_tb.sv"),
    ("lane_ports", "scpa_lane_tb", "scpa_lane_tb.sv"),
]

# Verilator inlines the bench's tasks into the process that calls them, so the top bench has one process of 44 MB
# of C++, which g++ takes 25 minutes or more to optimise and under 2 minutes to compile without optimisation.
# A process longer than this many characters goes to a file of its own, compiled as Verilator's slow code.
LONG_PROCESS = 4000000
FUNCTION = re.compile(r"^(\w[^\n]*\)) \{\n.*?^\}\n", re.M | re.S)

# Runs that fail on the current design; each stays in and is reported until it passes
MISSES_FILE = os.path.join(ROOT, "tests", "listed_misses.txt")
MISS_LINE = re.compile(r'^(\S+)\s+"([^"]+)"\s+(\S.*)$')


def period_label(period):
    return "period_ns=" + period


def listed_misses():
    misses = {}
    with open(MISSES_FILE) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = MISS_LINE.match(line)
            if not match:
                raise SystemExit("%s line %d: expected a run label, a quoted mismatch pattern and a reason"
                                 % (os.path.relpath(MISSES_FILE, ROOT), number))
            label, pattern, reason = match.groups()
            try:
                misses[label] = (re.compile(pattern), reason)
            except re.error as error:
                raise SystemExit("%s line %d: %s" % (os.path.relpath(MISSES_FILE, ROOT), number, error))
    return misses


# An entry names a run at one period, or at every period when its label has none
def listed_entry(misses, label, period):
    for name in ("%s,%s" % (label, period_label(period)), label):
        if name in misses:
            return name
    return None


# A listed run counts as its listed miss only when it ran to its end and every mismatch it printed is of
# the listed kind, so that a crash, a time-out or a new kind of mismatch is not hidden behind the entry
def listed_failure(outcome, pattern):
    mismatches = [line.split("MISMATCH ", 1)[1] for line in outcome["lines"] if "MISMATCH " in line]
    if outcome["code"] != 0 or not outcome["lines"] or outcome["lines"][-1] != "BENCH FAIL":
        return False, "did not end in BENCH FAIL"
    if not mismatches:
        return False, "printed no mismatch"
    others = [line for line in mismatches if not pattern.search(line)]
    if others:
        return False, "%d other mismatches, first: %s" % (len(others), others[0])
    return True, "%d mismatches of the listed kind printed" % len(mismatches)


def rtl_files(source, levels):
    files = []
    for folder in ["rtl/common"] + ["rtl/%s" % level for level in levels] + ["tb/models"]:
        files += sorted(glob.glob(os.path.join(source, folder, "*.sv")))
    return files


def set_aside(objects, prefix):
    aside = []
    for path in sorted(glob.glob(os.path.join(objects, prefix + "_*.cpp"))):
        if path.endswith("__Slow.cpp"):
            continue
        with open(path, errors="surrogateescape") as handle:
            text = handle.read()
        processes = [match for match in FUNCTION.finditer(text)
                     if match[1].startswith("VlCoroutine ") and len(match[0]) > LONG_PROCESS]
        if not processes:
            continue

        # Declarations of the file's functions head each new file
        declarations = FUNCTION.sub(r"\1;\n", text)
        kept = []
        start = 0
        for match in processes:
            stem = "%s_long%d" % (os.path.basename(path)[:-4], len(aside))
            with open(os.path.join(objects, stem + ".cpp"), "w", errors="surrogateescape") as handle:
                handle.write(declarations + match[0])
            kept += [text[start:match.start()], match[1] + ";\n"]
            start = match.end()
            aside.append(stem)
        with open(path, "w", errors="surrogateescape") as handle:
            handle.write("".join(kept) + text[start:])

    # Slow code, each file compiled by itself
    if aside:
        with open(os.path.join(objects, prefix + "_classes.mk"), "a") as handle:
            handle.write("\nVM_PARALLEL_BUILDS = 1\nVM_CLASSES_SLOW += %s\n" % " ".join(aside))
    return len(aside)


def build(name, top, bench, threads, files):
    folder = os.path.join(BUILD, name)
    objects = os.path.join(folder, "obj")
    os.makedirs(folder, exist_ok=True)

    # Start from an empty object folder, because stale precompiled headers break the C++ build
    shutil.rmtree(objects, ignore_errors=True)
    log = os.path.join(folder, "build.log")

    # Verilator's --binary without --build, so that long processes are set aside before the C++ compile
    verilate = ["verilator", "--cc", "--exe", "--main", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "--timescale", "1ns/1ps", "-O2", "-j", str(threads), "--top-module", top,
                "-Mdir", objects, "-o", top] + files + [bench]
    make = ["make", "-C", objects, "-f", "V%s.mk" % top, "-j", str(threads)]
    print("build %s" % name, flush=True)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(verilate, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode == 0:
            aside = set_aside(objects, "V" + top)
            print("  verilated in %.0f s, long processes set aside: %d" % (time.time() - start, aside), flush=True)
            result = subprocess.run(make, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    binary = os.path.join(objects, top)
    if result.returncode != 0 or not os.path.exists(binary):
        print("  build failed, see %s" % os.path.relpath(log, ROOT), flush=True)
        return None
    print("  built in %.0f s" % (time.time() - start), flush=True)
    return binary


def run(name, binary, plusargs, period):
    label = plusargs.replace("+", "").replace(" ", ",")
    log = os.path.join(BUILD, name, "%s_%s.log" % (label.replace("=", "_").replace(",", "_"),
                                                  period_label(period).replace("=", "_")))
    if binary is None:
        return label, False, 0.0, "not built", {"code": None, "lines": []}
    command = [binary] + plusargs.split() + ["+" + period_label(period)]
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = -1
    seconds = time.time() - start
    # Leave out the simulator's own report after $finish
    with open(log) as handle:
        lines = [line.rstrip() for line in handle if line.strip() and not line.startswith("- ")]
    passed = code == 0 and lines and lines[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
    figures = [line for line in lines if line.startswith("FIGURE ")]
    detail = lines[-1] if lines else "no output"
    for test, criterion in CRITERIA.items():
        if test in plusargs.split():
            reported = [line for line in lines if line.startswith(criterion)]
            figures += reported
            if passed and (len(reported) != 1 or not reported[0].endswith(", PASS")):
                passed = False
                detail = "no line '%s ... PASS'" % criterion
    if passed:
        detail = "; ".join(figures)
    return label, passed, seconds, detail, {"code": code, "lines": lines}


def main():
    global BUILD
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", help="run only top runs whose plusargs contain this text")
    parser.add_argument("--rtl", default=ROOT, help="folder that holds rtl/ and tb/models/ (default: this checkout)")
    parser.add_argument("--build", default=BUILD, help="folder for the benches and logs (default: build/tests)")
    parser.add_argument("--periods", nargs="+", default=PERIODS, metavar="NS",
                        help="core and seg_clk periods in ns to run every bench at (default: %s)" % " ".join(PERIODS))
    arguments = parser.parse_args()
    BUILD = os.path.abspath(arguments.build)
    passed = 0
    failed = 0
    missed = 0
    stale = 0
    misses = listed_misses()

    # Run the model tests
    print("model tests", flush=True)
    result = subprocess.run([sys.executable, "-m", "pytest", "-q", "tests/test_model.py"], cwd=ROOT,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    summary = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "no output"
    print("  %s" % summary, flush=True)
    if result.returncode == 0:
        passed += 1
    else:
        failed += 1

    # Build both benches
    source = os.path.abspath(arguments.rtl)
    top_binary = build("top", "scpa_top_tb", os.path.join(ROOT, "tb", "scpa_top_tb.sv"), arguments.threads,
                       rtl_files(source, ("lane", "top")))
    lane_binaries = []
    for name, top, bench in LANE_BENCHES:
        lane_binaries.append((name, build(name, top, os.path.join(ROOT, "tb", bench), arguments.threads,
                                          rtl_files(source, ("lane",)))))

    # Run the benches at every period, the period a plusarg of the same binary
    jobs = [("top", top_binary, plusargs, period) for plusargs in TOP_RUNS for period in arguments.periods
            if not arguments.only or arguments.only in plusargs]
    jobs += [(name, binary, plusargs, period) for name, binary in lane_binaries for plusargs in LANE_RUNS
             for period in arguments.periods if not arguments.only]
    total = 0.0
    ran = set()
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        for (name, _, _, period), outcome in zip(jobs, pool.map(lambda job: run(*job), jobs)):
            label, ok, seconds, detail, result = outcome
            total += seconds if name == "top" else 0.0
            entry = listed_entry(misses, label, period) if name == "top" else None
            listed = entry is not None
            if name == "top":
                ran.add(label)
                ran.add("%s,%s" % (label, period_label(period)))

            # A listed run that passes counts against the run until its entry is taken off
            if ok and listed:
                verdict = "PASS, but listed as a miss: take it off %s" % os.path.relpath(MISSES_FILE, ROOT)
                stale += 1
            elif listed:
                pattern, reason = misses[entry]
                expected, why = listed_failure(result, pattern)
                if expected:
                    verdict = "FAIL, listed miss: %s" % reason
                    detail = why
                    missed += 1
                else:
                    verdict = "FAIL, and not as listed (%s)" % why
                    failed += 1
            else:
                verdict = "PASS" if ok else "FAIL"
                if ok:
                    passed += 1
                else:
                    failed += 1
            print("%-10s %-28s %-11s %6.1f s  %s  %s" % (name, label, period + " ns", seconds, verdict, detail),
                  flush=True)

    # An entry that names no run hides nothing, but it is out of date. One at a period left out of this call is
    # not judged.
    for label in sorted(misses):
        named = label.rsplit(",", 1)[-1]
        left_out = any(named == period_label(period) for period in PERIODS if period not in arguments.periods)
        if label not in ran and not arguments.only and not left_out:
            print("listed miss %s matches no run: take it off %s" % (label, os.path.relpath(MISSES_FILE, ROOT)),
                  flush=True)
            stale += 1
    print("top-level runs took %.1f s together" % total, flush=True)
    # Listed misses still fail and are counted apart, so this line is not a plain pass count
    print("%d passed, %d listed misses still failing, %d listed misses out of date, %d other failures"
          % (passed, missed, stale, failed))
    return 1 if failed or stale else 0


if __name__ == "__main__":
    sys.exit(main())
