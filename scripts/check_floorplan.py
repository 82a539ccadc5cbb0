#!/usr/bin/env python3
"""Floorplan and scan check"""

import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-python", *sys.argv])

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PROJECT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# Targets of the floorplan and scan plan
TARGETS = {
    "scpa_lane": {
        "utilization": 0.54,
        "growth": 1.12,
        "top_layer": "M6",
        "supply_layer": "M6",
        "chains": {0: "seg_clk", 1: "seg_clk", 2: "core_clk", 3: "ring_clk"},
    },
    "scpa_top": {
        "utilization": 0.52,
        "growth": 1.125,
        "top_layer": "M7",
        "chains": {0: "core_clk", 1: "core_clk", 2: "core_clk", 3: "ring_clk"},
        "strip_ratio": 5.5,
        "channel": 10.0,
        "island": 14.0,
    },
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SETTINGS = ["LANE_OFFSET", "LANE_RISE", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "SCAN_CHAINS", "LANE_UTILIZATION", "LANE_GROWTH",
            "TOP_UTILIZATION", "TOP_GROWTH", "TOP_CHANNEL", "SRAM_ISLAND", "MACRO_ROWS_HALO_X",
            "MACRO_ROWS_HALO_Y"]

misses = []


def report(name, value, passed, target):
    print(f"  {'pass' if passed else 'MISS'}  {name:<34} {value:<28} {target}")
    if not passed:
        misses.append(name)


def flow_settings(level, overrides):
    command = ["make", "--no-print-directory", "-f", f"{FLOW_HOME}/Makefile",
               f"DESIGN_CONFIG={PROJECT}/flow/{level.split('_')[1]}/config.mk",
               f"WORK_HOME={PROJECT}/build/flow/{level}", "FLOW_VARIANT=base", *overrides,
               *[f"print-{name}" for name in SETTINGS]]
    output = subprocess.run(command, capture_output=True, text=True, cwd=PROJECT).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition(": ")
        if name in SETTINGS:
            settings[name] = value.strip()
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def pin_boxes(bterm):
    boxes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            boxes.append(box)
    return boxes


def clock_ports(iterm, cache):
    """Ports that reach a clock pin backwards through the clock network, scan_clk aside."""
    found = set()
    pending = [iterm.getNet()]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        if net.getName() in cache:
            found |= cache[net.getName()]
            continue
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                found.add(bterm.getName())
        for driver in net.getITerms():
            if not driver.isOutputSignal():
                continue
            inst = driver.getInst()
            master = inst.getMaster()
            if master.getName().startswith("ICG"):
                pending.append(inst.findITerm("CLK").getNet())
            elif not master.isSequential() and master.getType() == "CORE":
                for term in inst.getITerms():
                    if term.isInputSignal():
                        pending.append(term.getNet())
    result = {port for port in found if re.match(r"^(core_clk|ring_clk|seg_clk(\[\d+\])?)$", port)}
    cache[iterm.getNet().getName()] = result
    return result


def chain_sinks(net):
    """Scan inputs and ports that a net reaches, through buffers and inverters."""
    sinks = []
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None:
            continue
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                sinks.append(bterm)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                sinks.append(iterm)
            elif re.match(r"^(BUF|INV|HB)", name):
                for term in inst.getITerms():
                    if term.isOutputSignal():
                        pending.append(term.getNet())
    return sinks


def check_chains(block, chains):
    # Unused spare flops, whose outputs are open, stay off the chains
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("SDFH", "SDFL"))
                  and not (inst.getName().startswith("spare_") and inst.findITerm("QN").getNet() is None)]
    cache = {}
    stitched = 0
    for bit, clock in sorted(chains.items()):
        port = block.findBTerm(f"scan_in[{bit}]")
        sinks = chain_sinks(port.getNet()) if port and port.getNet() else []
        flops = []
        ended = None
        wrong_domain = 0
        while True:
            scan_inputs = [sink for sink in sinks if isinstance(sink, odb.dbITerm)]
            ports = [sink for sink in sinks if isinstance(sink, odb.dbBTerm)]
            # The last flop may also drive functional outputs, so look for the chain's own port
            ends = [sink for sink in ports if sink.getName() == f"scan_out[{bit}]"]
            if ends and not scan_inputs:
                ended = ends[0]
                break
            if len(scan_inputs) != 1 or len(flops) > len(scan_flops):
                break
            inst = scan_inputs[0].getInst()
            flops.append(inst)
            domains = clock_ports(inst.findITerm("CLK"), cache)
            if {re.sub(r"\[\d+\]$", "", name) for name in domains} != {clock}:
                wrong_domain += 1
            sinks = chain_sinks(inst.findITerm("QN").getNet())
        stitched += len(flops)
        last = flops[-1].getName() if flops else "none"
        report(f"chain {bit} ({clock})", f"{len(flops)} flops", ended is not None and flops != [],
               f"scan_in[{bit}] to scan_out[{bit}]")
        report(f"chain {bit} clock domain", f"{wrong_domain} flops elsewhere", wrong_domain == 0,
               f"all on {clock}")
        report(f"chain {bit} end", last,
               not re.search(r"(^|\.)stage1(\$|$)", last), "no synchronizer first stage")
    report("scan flops on chains", f"{stitched} of {len(scan_flops)}", stitched == len(scan_flops),
           "every scan flop")
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getType() == "CORE" and inst.getMaster().isSequential()
             and not re.match(r"^(SDFH|SDFL|ICG)", inst.getMaster().getName())]
    report("registers without scan", len(plain), not plain, "none")


def check_layers(block, settings, target):
    top = target["top_layer"]
    report("MAX_ROUTING_LAYER", settings.get("MAX_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER") == top, top)
    report("MIN_ROUTING_LAYER", settings.get("MIN_ROUTING_LAYER"),
           settings.get("MIN_ROUTING_LAYER") in LAYERS[:2], "M1 or M2")
    high = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for box in pin_boxes(bterm):
            layer = box.getTechLayer().getName()
            if LAYERS.index(layer) > LAYERS.index(top):
                high.add(bterm.getName())
    report("signal pins above the top layer", len(high), not high, f"none above {top}")


def check_utilization(block, target, excluded_area=0.0, macro_area=0.0):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE" or re.match(r"^(TAPCELL|FILLER|DECAP)", master.getName()):
            continue
        cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = (cell_area + macro_area) / (core_area - excluded_area)
    report("utilization now", f"{100 * utilization:.1f}%", utilization <= target["utilization"],
           f"at most {100 * target['utilization']:.0f}%")
    report("utilization with growth", f"{100 * utilization * target['growth']:.1f}%",
           abs(utilization * target["growth"] - target["utilization"]) <= 0.08,
           f"{100 * target['utilization']:.0f}% within 8 points")


def edge_of(block, bterm):
    die = block.getDieArea()
    boxes = pin_boxes(bterm)
    if not boxes:
        return None, None, None
    box = boxes[0]
    if box.yMin() == die.yMin():
        edge = "south"
    elif box.yMax() == die.yMax():
        edge = "north"
    elif box.xMin() == die.xMin():
        edge = "west"
    elif box.xMax() == die.xMax():
        edge = "east"
    else:
        edge = "inside"
    return edge, box, box.getTechLayer().getName()


def check_lane(block, settings, target):
    die = block.getDieArea()
    core = block.getCoreArea()
    print(f"  die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, "
          f"core {microns(block, core.dx()):.3f} x {microns(block, core.dy()):.3f} um")
    report("LANE_UTILIZATION", settings.get("LANE_UTILIZATION"),
           settings.get("LANE_UTILIZATION") == str(target["utilization"]), target["utilization"])
    report("LANE_GROWTH", settings.get("LANE_GROWTH"), settings.get("LANE_GROWTH") == str(target["growth"]),
           target["growth"])
    check_utilization(block, target)

    # Pin sides and order
    sides = {}
    boxes = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge, box, layer = edge_of(block, bterm)
        sides[bterm.getName()] = (edge, layer)
        boxes[bterm.getName()] = box
    words = [f"cell_word[{bit}]" for bit in range(768)]
    south_wrong = [name for name in words + ["seg_clk"]
                   if sides.get(name, (None, None))[0] != "south" or sides[name][1] not in ("M3", "M5")]
    report("south pins on M3 and M5", f"{769 - len(south_wrong)} of 769", not south_wrong,
           "cell_word and seg_clk")
    xs = [boxes[name].xMin() for name in words if boxes.get(name)]
    ordered = len(xs) == 768 and all(a < b for a, b in zip(xs, xs[1:]))
    report("cell word order", "west to east" if ordered else "out of order", ordered, "bit 0 westmost")
    middle = boxes.get("seg_clk")
    centred = bool(middle and xs and xs[383] < middle.xMin() < xs[384])
    report("seg_clk position", "between cells 63 and 64" if centred else "elsewhere", centred, "centre")
    north_names = [name for name in sides if re.match(
        r"^(core_clk|core_rst_n|lane_valid|lane_data|ring_clk|ring_rst_n|seg_rst_n|scan_|test_mode)", name)]
    north_wrong = [name for name in north_names if sides[name][0] != "north"]
    report("north pins", f"{len(north_names) - len(north_wrong)} of {len(north_names)}", not north_wrong,
           "control, lane bus and scan")
    ring_wrong = []
    for name in [name for name in sides if name.startswith("ring_in_")]:
        partner = name.replace("ring_in_", "ring_out_")
        if sides[name][0] != "west" or sides.get(partner, (None,))[0] != "east" \
                or boxes[name].yMin() != boxes[partner].yMin():
            ring_wrong.append(name)
    report("ring pins west and east", f"{len(ring_wrong)} unmatched", not ring_wrong, "same heights")

    # Supply pins
    supply_layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply_layers |= {box.getTechLayer().getName() for box in pin_boxes(bterm)}
    report("supply pin layers", " ".join(sorted(supply_layers)), supply_layers == {target["supply_layer"]},
           target["supply_layer"])


def check_top(block, settings, target):
    die = block.getDieArea()
    length = microns(block, die.dx())
    height = microns(block, die.dy())
    ratio = length / height
    print(f"  die {length:.3f} x {height:.3f} um")
    report("strip ratio", f"{ratio:.2f}", ratio >= target["strip_ratio"], f"at least {target['strip_ratio']}")
    report("TOP_UTILIZATION", settings.get("TOP_UTILIZATION"),
           settings.get("TOP_UTILIZATION") == str(target["utilization"]), target["utilization"])
    report("TOP_GROWTH", settings.get("TOP_GROWTH"), settings.get("TOP_GROWTH") == str(target["growth"]),
           target["growth"])
    channel_setting = float(settings.get("TOP_CHANNEL") or "nan")
    report("TOP_CHANNEL", settings.get("TOP_CHANNEL"), channel_setting <= target["channel"],
           f"at most {target['channel']} um")
    island_setting = float(settings.get("SRAM_ISLAND") or "nan")
    report("SRAM_ISLAND", settings.get("SRAM_ISLAND"), island_setting >= target["island"],
           f"at least {target['island']} um")

    lanes = {}
    srams = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        match = re.search(r"lane_slot\\?\[(\d+)", inst.getName())
        if name == "scpa_lane" and match:
            lanes[int(match.group(1))] = inst
        elif name.startswith("fakeram7_64x28"):
            srams.append(inst)

    # Lanes on the south edge at L/8 pitch, and the channels between them
    report("lanes", len(lanes), sorted(lanes) == list(range(8)), 8)
    if sorted(lanes) != list(range(8)):
        return
    boxes = [lanes[k].getBBox() for k in range(8)]
    offset = float(settings.get("LANE_OFFSET") or 0) * block.getDbUnitsPerMicron()
    rise = round(float(settings.get("LANE_RISE") or 0) * block.getDbUnitsPerMicron())
    misplaced = [k for k in range(8) if abs(boxes[k].xMin() - round(k * die.dx() / 8 + offset)) > 1
                 or boxes[k].yMin() != die.yMin() + rise or lanes[k].getOrient() != "R0"]
    report("lane placement", f"{8 - len(misplaced)} of 8", not misplaced,
           "west edge LANE_OFFSET east of k L/8, LANE_RISE above the south edge, R0")
    edges = [box.xMin() for box in boxes[1:]] + [die.xMax()]
    channels = [microns(block, edge - box.xMax()) for box, edge in zip(boxes, edges)]
    report("widest channel", f"{max(channels):.3f} um", 0 < min(channels) and max(channels) <= target["channel"],
           f"at most {target['channel']} um")
    lane_height = microns(block, boxes[0].yMax() - boxes[0].yMin())
    report("band height", f"{height - lane_height:.3f} um", height > lane_height, "above the lanes")

    # Keep-outs: no rows or cells in a channel or under a macro
    macros = [inst.getBBox() for inst in list(lanes.values()) + srams]
    channel_boxes = [odb.Rect(box.xMax(), box.yMin(), edge, box.yMax()) for box, edge in zip(boxes, edges)]
    halo_x = int(float(settings.get("MACRO_ROWS_HALO_X") or 0) * block.getDbUnitsPerMicron())
    halo_y = int(float(settings.get("MACRO_ROWS_HALO_Y") or 0) * block.getDbUnitsPerMicron())
    blocked = 0
    for row in block.getRows():
        box = row.getBBox()
        for keep_out in macros + channel_boxes:
            grown = odb.Rect(keep_out.xMin() - halo_x, keep_out.yMin() - halo_y,
                             keep_out.xMax() + halo_x, keep_out.yMax() + halo_y)
            if box.xMax() > grown.xMin() and box.xMin() < grown.xMax() \
                    and box.yMax() > grown.yMin() and box.yMin() < grown.yMax():
                blocked += 1
    report("rows inside macro halos or channels", blocked, blocked == 0, "none")
    strays = 0
    for inst in block.getInsts():
        if inst.getMaster().getType() != "CORE" or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for keep_out in channel_boxes:
            if box.xMax() > keep_out.xMin() and box.xMin() < keep_out.xMax() and box.yMin() < keep_out.yMax():
                strays += 1
    report("cells in channels", strays, strays == 0, "none")

    # SRAM pairs flush with the north edge, pins facing an island
    report("SRAMs", len(srams), len(srams) == 8, 8)
    srams.sort(key=lambda inst: inst.getBBox().xMin())
    pairs = [srams[i:i + 2] for i in range(0, len(srams), 2)]
    core = block.getCoreArea()
    north = [inst for inst in srams if not 0 <= core.yMax() - inst.getBBox().yMax() < 48]
    report("SRAMs flush with the north core edge", f"{len(srams) - len(north)} of {len(srams)}", not north,
           "within one M4 track")
    facing = [pair for pair in pairs if len(pair) == 2 and pair[0].getOrient() == "MY"
              and pair[1].getOrient() == "R0"]
    report("SRAM pairs facing inwards", f"{len(facing)} of {len(pairs)}", len(facing) == 4,
           "west MY, east R0")
    islands = [microns(block, pair[1].getBBox().xMin() - pair[0].getBBox().xMax()) for pair in pairs if len(pair) == 2]
    report("narrowest island", f"{min(islands):.3f} um" if islands else "none",
           bool(islands) and min(islands) >= target["island"], f"at least {target['island']} um")
    west_pairs = sum(1 for pair in pairs if pair[-1].getBBox().xMax() <= die.xMax() / 2)
    report("pairs west of the centre", west_pairs, west_pairs == 2, 2)
    check_utilization(block, target, sum(box_area(block, box) for box in boxes),
                      sum(box_area(block, inst.getBBox()) for inst in srams))

    # Pins: the sample path at the centre of the north edge, lane pins under their lane
    inner = (pairs[1][1].getBBox().xMax(), pairs[2][0].getBBox().xMin()) if len(pairs) == 4 else (0, 0)
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        edge, box, _ = edge_of(block, bterm)
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if re.match(r"^(s_axis_|ring_|core_clk|core_rst_n)", name):
            if edge != "north" or not inner[0] <= box.xMin() <= inner[1]:
                wrong.append(name)
        match = re.match(r"^(cell_word_(\d)\[|seg_clk\[(\d)\])", name)
        if match:
            k = int(match.group(2) or match.group(3))
            if edge != "south" or not boxes[k].xMin() <= box.xMin() <= boxes[k].xMax():
                wrong.append(name)
    report("pin sides", f"{len(wrong)} misplaced", not wrong, "samples centre north, lane pins under lane")

    # Scan inputs of the lanes pass straight through
    wrong = 0
    for k in range(8):
        for bit in range(4):
            port = block.findBTerm(f"scan_in[{4 * k + 4 + bit}]")
            iterm = lanes[k].findITerm(f"scan_in[{bit}]")
            if port is None or iterm is None or port.getNet() is None \
                    or iterm not in list(port.getNet().getITerms()):
                wrong += 1
    report("lane scan inputs", f"{32 - wrong} of 32", wrong == 0, "scan_in[4k+7:4k+4] to lane k")


def main():
    levels = [arg for arg in sys.argv[1:] if arg in TARGETS] or list(TARGETS)
    overrides = [arg for arg in sys.argv[1:] if "=" in arg]
    for level in levels:
        target = TARGETS[level]
        path = os.path.join(PROJECT, "build/flow", level, "results/asap7", level, "base/3_place.odb")
        print(f"{level}: {os.path.relpath(path, PROJECT)}")
        if not os.path.exists(path):
            report("placed database", "missing", False, "3_place.odb")
            continue
        settings = flow_settings(level, overrides)
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        block = db.getChip().getBlock()
        check_layers(block, settings, target)
        report("SCAN_CHAINS", settings.get("SCAN_CHAINS"),
               settings.get("SCAN_CHAINS") == " ".join(f"{bit}:{clock}" for bit, clock in target["chains"].items()),
               "as planned")
        if level == "scpa_lane":
            check_lane(block, settings, target)
        else:
            check_top(block, settings, target)
        check_chains(block, target["chains"])
    print(f"{len(misses)} misses" + (f": {', '.join(misses)}" if misses else ""))
    sys.exit(1 if misses else 0)


main()
