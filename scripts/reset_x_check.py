#!/usr/bin/env python3
"""Reset X check of the top RTL"""

import argparse
import collections
import glob
import os
import re
import shutil
import subprocess
import sys
import textwrap
import threading
import time
import traceback
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH_FOLDER = os.path.join(ROOT, "tb", "reset_x")
BENCH = os.path.join(BENCH_FOLDER, "reset_x_tb.sv")
GATE_MODEL = os.path.join(BENCH_FOLDER, "ICGx1_ASAP7_75t_R.sv")
GATE_MODULE = "ICGx1_ASAP7_75t_R"
CONTROLS_FILE = "reset_x_controls.svh"
BUILD_SECONDS = 120
LIST_SECONDS = 60
RUN_SECONDS = 120

# Signals that are tested: at most WIDTH_LIMIT bits, and a word of the name from one of these groups
WIDTH_LIMIT = 16
CONTROL_WORDS = [
    ("valids", "valid live"),
    ("enables and strobes", "enable ena load drive accept read write skip"),
    ("pointers and counters", "pointer gray fill empty occupancy position index start count"),
    ("handshakes", "toggle req ack pending busy resend dirty done"),
    ("status", "flag dropped lost overrun overflow slip event current running started active loaded seen"),
    ("state", "residue"),
    ("resets", "rst reset"),
]
WORDS = {word for _, words in CONTROL_WORDS for word in words.split()}

# Signals that the specification defines only after an event; every other one is tested from the release
LANE_PATH = re.compile(r"^dut\.lane_slot\[(\d+)\]\.lane$")
FIRST_READ_SIGNAL = "read_side.started"
FIRST_READ_DELAY = 2
LATER_RULES = [
    {
        "name": "first read",
        "pattern": re.compile(r"\.lane\.((decoder|rotation)\.([\w\[\]]+\.)*)?(\w*count\w*|start|pointer_after_first)$"),
        "from": "%d core cycles after the first FIFO read of the lane" % FIRST_READ_DELAY,
        "reason": "the pool decoder loads an entry's counts only on a read, and the pool starts follow from them; "
                  "every cell of a lane stays off until its first entry has been read (specification, FIFO "
                  "crossing). The start of S1 lags the read by a seg_clk cycle, hence the %d cycles"
                  % FIRST_READ_DELAY,
    },
    {
        "name": "ring reads back",
        "pattern": re.compile(r"\.ring_node\.(frame_\w+|enable_candidate)$"),
        "from": "the core cycle after the two ring reads of the bench have come back",
        "reason": "a ring node loads them from each frame's header and address bytes and uses them only while "
                  "that frame passes (interface guide, Frames)",
    },
]

print_lock = threading.Lock()


class Failure(Exception):
    pass


def shown(path):
    relative = os.path.relpath(path, ROOT)
    return path if relative.startswith("..") or relative == "." else relative


def say(text):
    with print_lock:
        print(text, flush=True)


def source_files(folder):
    files = []
    for subfolder in ("rtl/common", "rtl/lane", "rtl/top"):
        found = sorted(glob.glob(os.path.join(folder, subfolder, "*.sv")))
        if not found:
            raise Failure("no SystemVerilog files in %s" % os.path.join(folder, subfolder))
        files += found

    # Take the bench's own clock gate model in place of the project's
    models = sorted(glob.glob(os.path.join(folder, "tb", "models", "*.sv")))
    if not models:
        raise Failure("no models in %s" % os.path.join(folder, "tb", "models"))
    for model in models:
        with open(model) as handle:
            if not re.search(r"^\s*module\s+%s\b" % GATE_MODULE, handle.read(), re.M):
                files.append(model)
    if not os.path.isfile(GATE_MODEL):
        raise Failure("%s does not exist" % GATE_MODEL)
    return files + [GATE_MODEL]


def build(files, work, image_name, defines):
    log = os.path.join(work, image_name.replace(".vvp", ".log"))
    image = os.path.join(work, image_name)
    if os.path.exists(image):
        os.remove(image)
    command = ["iverilog", "-g2012", "-o", image, "-s", "reset_x_tb", "-I", work]
    command += ["-D%s" % define for define in defines] + files + [BENCH]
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
    say("  built %s in %.0f s" % (image_name, time.time() - start))
    return image


def write_hierarchy(image, work):
    vcd = os.path.join(work, "hierarchy.vcd")
    if os.path.exists(vcd):
        os.remove(vcd)
    try:
        result = subprocess.run(["vvp", "-n", image, "+list=%s" % vcd], cwd=work, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=LIST_SECONDS)
    except subprocess.TimeoutExpired:
        raise Failure("the hierarchy run took more than %d s" % LIST_SECONDS)
    if result.returncode != 0 or not os.path.isfile(vcd):
        raise Failure("the hierarchy run wrote no %s: %s" % (vcd, result.stdout.strip()[-300:]))
    return vcd


def read_hierarchy(vcd):
    """Return the nets under dut as {code: [(path, width), ...]} and the set of scope paths"""
    nets = collections.OrderedDict()
    scopes = set()
    stack = []
    definitions_ended = False
    with open(vcd) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                stack.append((fields[1], fields[2]))
                scopes.add(".".join(name for _, name in stack[1:]))
            elif fields[0] == "$upscope":
                stack.pop()
            elif fields[0] == "$var":
                kind, width, code, name = fields[1], fields[2], fields[3], fields[4]
                if kind not in ("reg", "wire", "logic", "bit"):
                    continue
                if any(scope_kind in ("function", "task") or scope_name.startswith("$")
                       for scope_kind, scope_name in stack):
                    continue
                if len(stack) < 2 or stack[1][1] != "dut":
                    continue
                path = ".".join(name for _, name in stack[1:]) + "." + name
                nets.setdefault(code, []).append((path, int(width)))
            elif fields[0] == "$enddefinitions":
                definitions_ended = True
                break
    if not definitions_ended or not nets:
        raise Failure("%s holds no hierarchy under dut" % vcd)
    return nets, scopes


def has_control_word(path):
    return any(word.lower() in WORDS for word in path.rsplit(".", 1)[-1].split("_"))


def select_controls(nets, scopes):
    lanes = {}
    for scope in scopes:
        match = LANE_PATH.match(scope)
        if match:
            lanes[int(match.group(1))] = scope
    if not lanes:
        raise Failure("no lane instance matches %s in the hierarchy" % LANE_PATH.pattern)
    known_paths = {path for aliases in nets.values() for path, _ in aliases}
    for lane, scope in sorted(lanes.items()):
        if "%s.%s" % (scope, FIRST_READ_SIGNAL) not in known_paths:
            raise Failure("%s.%s is not in the hierarchy" % (scope, FIRST_READ_SIGNAL))

    controls = []
    wide = 0
    unnamed = 0
    for aliases in nets.values():
        width = aliases[0][1]
        if width > WIDTH_LIMIT:
            wide += 1
            continue
        named = [path for path, _ in aliases if has_control_word(path)]
        if not named:
            unnamed += 1
            continue

        # Name the net by its deepest control name, and take the first rule that any of its names meets
        path = max(named, key=lambda name: (name.count("."), name))
        rule = None
        for candidate in LATER_RULES:
            if any(candidate["pattern"].search(alias) for alias, _ in aliases):
                rule = candidate
                break
        lane = None
        if rule is not None and rule["name"] == "first read":
            match = re.match(r"^dut\.lane_slot\[(\d+)\]\.", path)
            if not match or int(match.group(1)) not in lanes:
                raise Failure("%s meets the first read rule outside a lane" % path)
            lane = int(match.group(1))
        controls.append({"path": path, "width": width, "rule": rule, "lane": lane, "aliases": len(aliases)})
    controls.sort(key=lambda control: control["path"])
    return controls, sorted(lanes), wide, unnamed


def print_rule(nets, controls, wide, unnamed):
    say("rule: every net under dut of at most %d bits with a name that holds one of these words:" % WIDTH_LIMIT)
    for group, words in CONTROL_WORDS:
        say("  %-22s %s" % (group, words))
    say("%d nets: %d tested, %d wider than %d bits, %d without a control word"
        % (len(nets), len(controls), wide, WIDTH_LIMIT, unnamed))

    groups = [(None, "the end of the minimum reset", None)]
    groups += [(rule["name"], rule["from"], rule["reason"]) for rule in LATER_RULES]
    for name, start, reason in groups:
        members = [control for control in controls if (control["rule"] or {}).get("name") == name]
        leaves = sorted({control["path"].rsplit(".", 1)[-1] for control in members})
        say("tested from %s: %d nets" % (start, len(members)))
        if reason:
            for line in textwrap.wrap("because " + reason, 100):
                say("    %s" % line)
        for line in textwrap.wrap(" ".join(leaves), 100):
            say("    %s" % line)


def write_controls(controls, lanes, work):
    lines = [
        "// Generated by scripts/reset_x_check.py from the hierarchy of this build; do not edit",
        "",
        "localparam int CONTROL_COUNT = %d;" % len(controls),
        "localparam int LANE_COUNT = %d;" % (max(lanes) + 1),
        "",
        "string control_name [CONTROL_COUNT];",
        "string control_from [CONTROL_COUNT];",
        "int    first_read [LANE_COUNT];",
        "int    event_errors;",
        "",
        "task automatic name_controls();",
    ]
    for index, control in enumerate(controls):
        start = control["rule"]["from"] if control["rule"] else "release"
        lines.append('  control_name[%d] = "%s";' % (index, control["path"]))
        lines.append('  control_from[%d] = "%s";' % (index, start))
    lines += ["  for (int lane = 0; lane < LANE_COUNT; lane++) begin", "    first_read[lane] = -1;", "  end",
              "endtask", "", "task automatic note_events();"]
    for lane in lanes:
        lines.append("  if (first_read[%d] < 0 && dut.lane_slot[%d].lane.%s === 1'b1) first_read[%d] = cycle;"
                     % (lane, lane, FIRST_READ_SIGNAL, lane))
    lines += ["endtask", "", "task automatic report_events();",
              '  $display("first FIFO read of lanes %s at core cycles%s after release"%s);' % (
                  " to ".join(str(lane) for lane in (lanes[0], lanes[-1])), " %0d" * len(lanes),
                  "".join(", first_read[%d]" % lane for lane in lanes)),
              "  event_errors = 0;",
              "  for (int lane = 0; lane < LANE_COUNT; lane++) begin",
              "    if (first_read[lane] < 0) begin",
              "      event_errors++;",
              '      $display("error: lane %0d never read its FIFO, so its pool counts and starts went untested", lane);',
              "    end",
              "  end",
              "endtask", "", "task automatic check_controls();"]
    for index, control in enumerate(controls):
        test = "^(%s) === 1'bx" % control["path"]
        name = (control["rule"] or {}).get("name")
        if name == "first read":
            condition = "first_read[%d] >= 0 && cycle >= first_read[%d] + %d && %s" % (
                control["lane"], control["lane"], FIRST_READ_DELAY, test)
        elif name == "ring reads back":
            condition = "frames_back >= 0 && cycle > frames_back && %s" % test
        else:
            condition = test
        lines.append("  if (%s) note_control(%d);" % (condition, index))
    lines += ["endtask", ""]
    with open(os.path.join(work, CONTROLS_FILE), "w") as handle:
        handle.write("\n".join(lines))

    # Keep a plain list beside it
    with open(os.path.join(work, "controls.txt"), "w") as handle:
        for control in controls:
            start = control["rule"]["name"] if control["rule"] else "release"
            handle.write("%-90s %3d  %s\n" % (control["path"], control["width"], start))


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
                if line.startswith(("checked", "error", "resets released", "ring frames", "first FIFO read")) or \
                        "control signals known" in line:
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
    summary = [line for line in lines if "unknown bit samples" in line or line.startswith(("control", "RESET X"))
               or "control signals known" in line]
    if not summary:
        summary = [lines[-1] if lines else "no output"]
    return seed, passed, seconds, summary, log


def main():
    parser = argparse.ArgumentParser(description="Check that no control signal of the top is unknown after reset")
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
    stale = os.path.join(work, CONTROLS_FILE)
    if os.path.exists(stale):
        os.remove(stale)

    # List the hierarchy and choose the control signals
    say("build %d files from %s with Icarus" % (len(files), shown(os.path.abspath(arguments.rtl))))
    list_image = build(files, work, "reset_x_list.vvp", ["RESET_X_LIST"])
    nets, scopes = read_hierarchy(write_hierarchy(list_image, work))
    controls, lanes, wide, unnamed = select_controls(nets, scopes)
    print_rule(nets, controls, wide, unnamed)
    write_controls(controls, lanes, work)
    say("wrote %d control tests to %s" % (len(controls), shown(os.path.join(work, CONTROLS_FILE))))

    # Build the bench with the tests
    image = build(files, work, "reset_x.vvp", [])

    # Run one simulation per seed
    say("run seeds %s" % " ".join(str(seed) for seed in arguments.seeds))
    with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
        results = list(pool.map(lambda seed: run(image, seed, work), arguments.seeds))

    failed = 0
    for seed, passed, seconds, summary, log in results:
        say("seed %d: %s in %.0f s, see %s" % (seed, "PASS" if passed else "FAIL", seconds, shown(log)))
        if not passed:
            failed += 1
            for line in summary:
                say("  %s" % line)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return failed == 0


if __name__ == "__main__":
    sys.exit(main())
