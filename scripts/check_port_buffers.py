#!/usr/bin/env python3
"""Port buffers at the top's lane pins"""

import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
import time
import traceback

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
TOP_DATABASE = os.path.join(ROOT, "build", "flow", "scpa_top", "results", "asap7", "scpa_top", "base", "6_final.odb")
LANE_NETLIST = os.path.join(ROOT, "build", "flow", "scpa_lane", "results", "asap7", "scpa_lane", "base", "6_final.v")
LANE_MASTER = "scpa_lane"
LANE_COUNT = 8
CELL_WORD_WIDTH = 768
DUMP_SECONDS = 300

TOP_PORT = re.compile(r"^(?:cell_word_(\d+)\[(\d+)\]|seg_clk\[(\d+)\])$")
LANE_INSTANCE = re.compile(r"^lane_slot\[(\d+)\]\.lane$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_\w+$")
TIE = re.compile(r"^TIE(LO|HI)\w*_ASAP7_75t_\w+$")


class Failure(Exception):
    pass


def shown(path):
    relative = os.path.relpath(path, ROOT)
    return path if relative.startswith("..") or relative == "." else relative


# Top ports, written from inside OpenROAD

def dump_top(database, output):
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None or db.getChip() is None:
        raise SystemExit("cannot read %s" % database)
    block = db.getChip().getBlock()

    def box_of(box):
        return [box.xMin(), box.yMin(), box.xMax(), box.yMax()]

    ports = []
    for bterm in block.getBTerms():
        if not TOP_PORT.match(bterm.getName()):
            continue
        pins = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pins.append({"box": box_of(box), "layer": box.getTechLayer().getName()})
        net = bterm.getNet()
        record = {"name": bterm.getName(), "io": bterm.getIoType(), "pins": pins, "net": None}
        if net is not None:
            iterms = []
            for iterm in net.getITerms():
                layers = sorted({box.getTechLayer().getName() for mpin in iterm.getMTerm().getMPins()
                                 for box in mpin.getGeometry()})
                iterms.append({"inst": iterm.getInst().getName().replace("\\", ""),
                               "master": iterm.getInst().getMaster().getName(),
                               "pin": iterm.getMTerm().getName(), "io": iterm.getIoType(),
                               "box": box_of(iterm.getBBox()), "layers": layers})
            record["net"] = net.getName()
            record["bterms"] = [other.getName() for other in net.getBTerms()]
            record["iterms"] = iterms
        ports.append(record)
    lanes = sorted(inst.getName().replace("\\", "") for inst in block.getInsts()
                   if inst.getMaster().getName() == LANE_MASTER)
    with open(output, "w") as handle:
        json.dump({"block": block.getName(), "ports": ports, "lanes": lanes}, handle)


def read_top(database, work):
    if shutil.which("openroad") is None:
        raise Failure("openroad is not installed")
    output = os.path.join(work, "top_ports.json")
    log = os.path.join(work, "top_ports.log")
    if os.path.exists(output):
        os.remove(output)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "-python", os.path.abspath(__file__),
               "--dump-top", database, output]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=DUMP_SECONDS)
    except subprocess.TimeoutExpired:
        raise Failure("openroad ran past %d s on %s, see %s" % (DUMP_SECONDS, database, log))
    if result.returncode != 0 or not os.path.isfile(output):
        raise Failure("openroad could not read %s, see %s" % (database, log))
    with open(output) as handle:
        return json.load(handle)


# Lane port nets from the final netlist

def read_lane(netlist):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from scan_shift import read_netlist

    modules = read_netlist(netlist)
    if LANE_MASTER not in modules:
        raise Failure("%s holds no module %s" % (netlist, LANE_MASTER))
    module = modules[LANE_MASTER]

    # Join assigned nets, then list every cell pin on each net
    parent = {}

    def find(bit):
        while parent.get(bit, bit) != bit:
            bit = parent[bit]
        return bit

    for left, right in module.aliases:
        left, right = find(left), find(right)
        if left != right:
            parent[left] = right
    pins = collections.defaultdict(list)
    for master, name, connections in module.instances:
        for pin, bits in connections.items():
            if len(bits) != 1:
                raise Failure("%s: pin %s of %s (%s) is a bus, which a flat netlist should not hold"
                              % (netlist, pin, name, master))
            pins[find(bits[0])].append((master, name.lstrip("\\"), pin))
    return module, pins, find


def judge_lane_port(port, direction, pins, find):
    """Return (kind, text): kind is buffered, tied or a failure"""
    net = find(port)
    if net.startswith("const:"):
        return "failure", "assigned the constant %s" % net[6:]
    on_net = pins.get(net, [])
    listing = ", ".join("%s %s/%s" % (master, name, pin) for master, name, pin in on_net) or "nothing"
    if len(on_net) != 1:
        return "failure", "net holds %d cell pins (%s), not one" % (len(on_net), listing)
    master, name, pin = on_net[0]
    if direction == "output" and BUFFER.match(master) and pin == "Y":
        return "buffered", "%s %s" % (master, name)
    if direction == "output" and TIE.match(master) and pin in ("L", "H"):
        return "tied", "%s %s" % (master, name)
    if direction == "input" and BUFFER.match(master) and pin == "A":
        return "buffered", "%s %s" % (master, name)
    if direction == "clock" and name in CLOCK_ROOTS:
        return "buffered", "%s %s" % (master, name)
    if direction == "output":
        return "failure", "driven by %s, not by a buffer's Y" % listing
    if direction == "clock":
        return "failure", "feeds %s, not the root of a buffered clock tree" % listing
    return "failure", "feeds %s, not a buffer's A" % listing


def clock_roots(module, pins, find):
    """Cells whose output drives only buffers and clock pins, the roots of the clock trees"""
    roots = set()
    for master, name, connections in module.instances:
        for pin in ("Y", "GCLK"):
            if pin not in connections:
                continue
            loads = pins.get(find(connections[pin][0]), [])
            loads = [load for load in loads if load[1] != name.lstrip("\\")]
            if loads and all((BUFFER.match(load[0]) and load[2] == "A") or load[2] == "CLK" for load in loads):
                roots.add(name.lstrip("\\"))
    return roots


CLOCK_ROOTS = set()


# Checks

def check_top_port(port, lanes):
    """Return (lane, lane pin, failure text or None) for one top port"""
    match = TOP_PORT.match(port["name"])
    if match.group(1) is not None:
        lane, pin, direction = int(match.group(1)), "cell_word[%s]" % match.group(2), "OUTPUT"
    else:
        lane, pin, direction = int(match.group(3)), "seg_clk", "INPUT"
    if port["io"] != direction:
        return lane, pin, "port is %s, not %s" % (port["io"], direction)
    if port["net"] is None:
        return lane, pin, "port has no net"
    if port["bterms"] != [port["name"]]:
        return lane, pin, "net %s holds ports %s" % (port["net"], " ".join(port["bterms"]))
    iterms = port["iterms"]
    if len(iterms) != 1:
        listing = ", ".join("%s/%s" % (iterm["inst"], iterm["pin"]) for iterm in iterms) or "none"
        return lane, pin, "net %s holds %d instance pins (%s), not one" % (port["net"], len(iterms), listing)
    iterm = iterms[0]
    if iterm["master"] != LANE_MASTER or iterm["inst"] != lanes.get(lane):
        return lane, pin, "meets %s/%s (%s), not lane %d" % (iterm["inst"], iterm["pin"], iterm["master"], lane)
    if iterm["pin"] != pin:
        return lane, pin, "meets lane pin %s, not %s" % (iterm["pin"], pin)
    if iterm["io"] != direction:
        return lane, pin, "lane pin is %s, not %s" % (iterm["io"], direction)
    # The port lies on the die edge directly under its lane pin, same layer and width, and a stub joins them
    shape = port["pins"][0] if len(port["pins"]) == 1 else None
    under = bool(shape) and shape["box"][0] == iterm["box"][0] and shape["box"][2] == iterm["box"][2] \
        and shape["box"][3] <= iterm["box"][1]
    if not under or [shape["layer"]] != iterm["layers"]:
        shapes = " ".join("%s %s" % (shape["layer"], shape["box"]) for shape in port["pins"])
        return lane, pin, "port shape %s is not under the lane pin's %s %s" % (shapes, " ".join(iterm["layers"]),
                                                                               iterm["box"])
    return lane, pin, None


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--dump-top":
        dump_top(sys.argv[2], sys.argv[3])
        return 0

    parser = argparse.ArgumentParser(description="Check that a lane port buffer serves each top port at a lane pin")
    parser.add_argument("--top", default=TOP_DATABASE, help="routed top database (6_final.odb)")
    parser.add_argument("--lane", default=LANE_NETLIST, help="final lane netlist (6_final.v)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "port_buffers"), help="work folder")
    arguments = parser.parse_args()
    start = time.time()
    try:
        passed = check(arguments)
    except Failure as failure:
        print("error: %s" % failure)
        passed = False
    except Exception:
        traceback.print_exc(file=sys.stdout)
        passed = False
    print("port buffer check took %.0f s" % (time.time() - start))
    print("PORT BUFFERS %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


def check(arguments):
    top = os.path.abspath(arguments.top)
    lane_netlist = os.path.abspath(arguments.lane)
    for path in (top, lane_netlist):
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            raise Failure("%s does not exist or cannot be read" % path)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # Read the top ports at the lane pins
    print("read %s with OpenROAD" % shown(top), flush=True)
    design = read_top(top, work)
    lanes = {}
    for name in design["lanes"]:
        match = LANE_INSTANCE.match(name)
        if not match:
            raise Failure("%s instance %s is not named lane_slot[k].lane" % (LANE_MASTER, name))
        lanes[int(match.group(1))] = name
    if sorted(lanes) != list(range(LANE_COUNT)):
        raise Failure("%s holds %s instances %s, not lanes 0 to %d" % (design["block"], LANE_MASTER,
                                                                   sorted(lanes), LANE_COUNT - 1))
    ports = design["ports"]
    expected = LANE_COUNT * (CELL_WORD_WIDTH + 1)
    print("  %d lane instances, %d ports named cell_word_k[i] or seg_clk[k]" % (len(lanes), len(ports)))
    if len(ports) != expected:
        raise Failure("%d such ports, not %d" % (len(ports), expected))

    # Read the lane's port nets
    print("read %s" % shown(lane_netlist), flush=True)
    module, pins, find = read_lane(lane_netlist)
    print("  %d instances, %d ports" % (len(module.instances), len(module.ports)))
    lane_ports = {}
    for bit in range(CELL_WORD_WIDTH):
        lane_ports["cell_word[%d]" % bit] = judge_lane_port("cell_word[%d]" % bit, "output", pins, find)
    # A clock port counts as buffered where it feeds one cell alone, the root of its buffered tree
    CLOCK_ROOTS.update(clock_roots(module, pins, find))
    lane_ports["seg_clk"] = judge_lane_port("seg_clk", "clock", pins, find)
    if module.direction.get("cell_word") != "output" or module.width.get("cell_word") != (CELL_WORD_WIDTH - 1, 0):
        raise Failure("the lane's cell_word is not output [%d:0]" % (CELL_WORD_WIDTH - 1))
    if module.direction.get("seg_clk") != "input" or module.width.get("seg_clk") is not None:
        raise Failure("the lane's seg_clk is not a one-bit input")
    for group, names in (("cell_word", ["cell_word[%d]" % bit for bit in range(CELL_WORD_WIDTH)]),
                         ("seg_clk", ["seg_clk"])):
        kinds = collections.Counter(lane_ports[name][0] for name in names)
        masters = collections.Counter(lane_ports[name][1].split()[0] for name in names
                                      if lane_ports[name][0] != "failure")
        print("  %s: %d buffered, %d tied, %d failed (%s)" % (
            group, kinds["buffered"], kinds["tied"], kinds["failure"],
            ", ".join("%d %s" % (count, master) for master, count in sorted(masters.items())) or "no buffer"))
        for name in names:
            if lane_ports[name][0] == "failure":
                print("    lane %s: %s" % (name, lane_ports[name][1]))

    # Judge every top port: one lane pin on its net, and a buffer behind that pin in the lane
    results = collections.Counter()
    failures = []
    for port in sorted(ports, key=lambda record: record["name"]):
        lane, pin, problem = check_top_port(port, lanes)
        if problem is not None:
            results["top"] += 1
            failures.append("%s: %s" % (port["name"], problem))
            continue
        kind, text = lane_ports[pin]
        results[kind] += 1
        if kind == "failure":
            failures.append("%s: lane %d pin %s %s" % (port["name"], lane, pin, text))
    print("%d top ports: %d meet exactly one lane pin of the same bit, layer and width above them, and of those %d are buffered in "
          "the lane, %d tied in the lane and %d have no lane buffer" % (
              len(ports), len(ports) - results["top"], results["buffered"], results["tied"], results["failure"]))
    for line in failures[:20]:
        print("  FAIL %s" % line)
    if len(failures) > 20:
        print("  and %d more failures" % (len(failures) - 20))
    return not failures


if __name__ == "__main__":
    sys.exit(main())
