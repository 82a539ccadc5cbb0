#!/usr/bin/env python3
"""Reset X check of the top RTL"""

import argparse
import glob
import os
import shutil
import subprocess
import sys
import threading
import time
import traceback
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH = os.path.join(ROOT, "tb", "reset_x", "reset_x_tb.sv")
BUILD_SECONDS = 120
RUN_SECONDS = 120

print_lock = threading.Lock()


class Failure(Exception):
    pass


def say(text):
    with print_lock:
        print(text, flush=True)


def source_files(folder):
    files = []
    for subfolder in ("rtl/common", "rtl/lane", "rtl/top", "tb/models"):
        found = sorted(glob.glob(os.path.join(folder, subfolder, "*.sv")))
        if not found:
            raise Failure("no SystemVerilog files in %s" % os.path.join(folder, subfolder))
        files += found
    return files


def build(files, work):
    log = os.path.join(work, "build.log")
    image = os.path.join(work, "reset_x.vvp")
    if os.path.exists(image):
        os.remove(image)
    command = ["iverilog", "-g2012", "-o", image, "-s", "reset_x_tb"] + files + [BENCH]
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        raise Failure("iverilog ran past %d s, see %s" % (BUILD_SECONDS, log))
    if result.returncode != 0 or not os.path.exists(image):
        with open(log) as handle:
            errors = [line.strip() for line in handle if "error" in line.lower()]
        for line in errors[:5]:
            say("  %s" % line)
        raise Failure("iverilog could not build the bench, see %s" % log)
    say("  built in %.0f s" % (time.time() - start))
    return image


def run(image, seed, work):
    log = os.path.join(work, "seed_%d.log" % seed)
    start = time.time()
    lines = []
    with open(log, "w") as handle:
        process = subprocess.Popen(["vvp", "-n", image, "+seed=%d" % seed], cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(RUN_SECONDS, process.kill)
        timer.start()
        try:
            for line in process.stdout:
                handle.write(line)
                line = line.rstrip()
                lines.append(line)
                if line.startswith(("checked", "error", "resets released")):
                    say("  seed %d: %s" % (seed, line))
            process.wait()
        finally:
            timer.cancel()
            if process.poll() is None:
                process.kill()
    seconds = time.time() - start
    if seconds >= RUN_SECONDS:
        return seed, False, seconds, ["ran past %d s" % RUN_SECONDS], log
    passed = process.returncode == 0 and "RESET X PASS" in lines and not any("RESET X FAIL" in line for line in lines)
    summary = [line for line in lines if "unknown bit samples" in line or line.startswith("RESET X")]
    if not summary:
        summary = [lines[-1] if lines else "no output"]
    return seed, passed, seconds, summary, log


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of the top is unknown after reset")
    parser.add_argument("--rtl", default=ROOT, help="folder that holds rtl/ and tb/models/ (default: this checkout)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "reset_x"), help="build folder")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3], help="seeds of the clock phases")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()
    start = time.time()
    try:
        passed = check(arguments)
    except Failure as failure:
        say("error: %s" % failure)
        passed = False
    except Exception:
        traceback.print_exc(file=sys.stdout)
        passed = False
    print("reset X check took %.0f s" % (time.time() - start))
    print("RESET X CHECK %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


def check(arguments):
    # Check the tools and sources
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Failure("%s is not installed" % tool)
    if not os.path.isfile(BENCH):
        raise Failure("%s does not exist" % BENCH)
    files = source_files(os.path.abspath(arguments.rtl))
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # Build the bench with Icarus
    say("build %d files from %s with Icarus" % (len(files), os.path.abspath(arguments.rtl)))
    image = build(files, work)

    # Run one simulation per seed
    say("run seeds %s" % " ".join(str(seed) for seed in arguments.seeds))
    with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        results = list(pool.map(lambda seed: run(image, seed, work), arguments.seeds))

    failed = 0
    for seed, passed, seconds, summary, log in results:
        say("seed %d: %s in %.0f s, see %s" % (seed, "PASS" if passed else "FAIL", seconds, os.path.relpath(log, ROOT)))
        if not passed:
            failed += 1
            for line in summary:
                say("  %s" % line)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return failed == 0


if __name__ == "__main__":
    sys.exit(main())
