#!/usr/bin/env python3
"""Pin orders of the routed top and lane"""

import argparse
import collections
import csv
import hashlib
import os
import re
import sys
import textwrap
import tomllib

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-python", *sys.argv])

PROJECT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
RESULTS = "build/flow/{0}/results/asap7/{0}/base/6_final.odb"
LANES = 8
CELLS = 128
POOLS = [("I", 0, 31), ("Q", 32, 63), ("shared", 64, 127)]

# Sentences of the specification that the cell-word table relies on
PLAN_FACTS = {
    "pool split": r"Cells 0 to 31 form the I pool, cells 32 to 63 the Q pool and cells 64 to 127 the shared pool",
    "cell-word bits": r"state of\s+cell c for sample s at bits 6c \+ 3s \+ 2 to 6c \+ 3s",
    "cell states": r"0 \(off\), 1 \(\+I\), 2 \(-I\), 3 \(\+Q\) or 4 \(-Q\)",
}
FIRST_SECTION = "North edge of the top"

Pin = collections.namedtuple("Pin", "name port bit layer box edge")
errors = []
units = {"per_um": None}


def fail(message):
    errors.append(message)


def um(value):
    return f"{value / units['per_um']:.3f}"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Interface guide tables

def section(text, title):
    lines = text.splitlines()
    for index, line in enumerate(lines[:-1]):
        if line.strip() == title and re.fullmatch(r"-{3,}", lines[index + 1].strip()):
            body = []
            for later, following in enumerate(lines[index + 2:], index + 2):
                if later + 1 < len(lines) and re.fullmatch(r"[-~=]{3,}", lines[later + 1].strip()) \
                        and following.strip():
                    break
                body.append(following)
            return body
    sys.exit(f"pin orders: the interface guide has no section '{title}'")


def list_table(lines):
    rows = []
    for line in lines:
        start = re.match(r"^\s*\*\s+-\s?(.*)$", line)
        cell = re.match(r"^\s+-\s?(.*)$", line)
        if start:
            rows.append([start.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
        elif rows and line.strip() and not line.startswith(" "):
            break
        elif rows and line.strip():
            rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
    if not rows:
        sys.exit("pin orders: no port table found in the interface guide")
    header = rows[0]
    return [dict(zip(header, row)) for row in rows[1:]]


def port_names(cell):
    names = re.findall(r"``([^`]+)``", cell)
    if re.search(r"``\s+to\s+``", cell):
        first, last = names
        prefix = re.match(r"^(.*?)(\d+)$", first).group(1)
        low = int(first[len(prefix):])
        high = int(last[len(prefix):])
        names = [f"{prefix}{number}" for number in range(low, high + 1)]
    return names


def documented_ports(text, title):
    ports = {}
    for row in list_table(section(text, title)):
        names = port_names(row["Port"])
        widths = [int(value) for value in re.findall(r"\d+", row["Width"])]
        if "each" in row["Width"] or len(widths) == 1:
            widths = widths[:1] * len(names)
        if len(widths) != len(names):
            sys.exit(f"pin orders: can't read the width '{row['Width']}' of {row['Port']}")
        edge = row["Edge"].split(",")[0].strip()
        under_lane = "under lane" in row["Edge"]
        for name, width in zip(names, widths):
            ports[name] = (width, edge, under_lane)
    return ports


# Layout pins

def read_block(path):
    if not os.path.exists(path):
        sys.exit(f"pin orders: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if units["per_um"] not in (None, block.getDbUnitsPerMicron()):
        sys.exit(f"pin orders: {path} has {block.getDbUnitsPerMicron()} database units a micron, the other "
                 f"database {units['per_um']}")
    units["per_um"] = block.getDbUnitsPerMicron()
    return block


def edge_of(die, box):
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def read_pins(block):
    die = block.getDieArea()
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            fail(f"{bterm.getName()} has {len(boxes)} pin shapes, one expected")
            continue
        box = boxes[0]
        port, bit = split_name(bterm.getName())
        rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        pins[bterm.getName()] = Pin(bterm.getName(), port, bit, box.getTechLayer().getName(), rect,
                                    edge_of(die, box))
    return pins


def centre(pin):
    return ((pin.box[0] + pin.box[2]) / 2, (pin.box[1] + pin.box[3]) / 2)


def along(pin):
    return pin.box[2] - pin.box[0] if pin.edge in ("north", "south") else pin.box[3] - pin.box[1]


def interface(pin):
    if pin.port.endswith("_clk"):
        return "clocks"
    if pin.port.endswith("_rst_n"):
        return "resets"
    if pin.port.startswith("s_axis"):
        return "samples"
    if pin.port.startswith("ring_"):
        return "ring"
    if pin.port.startswith("scan_") or pin.port == "test_mode":
        return "scan"
    if pin.port.startswith("cell_word"):
        return "cell words"
    return "other"


def cell_bit(bit):
    cell, rest = divmod(bit, 6)
    sample, state = divmod(rest, 3)
    pool = next(name for name, low, high in POOLS if low <= cell <= high)
    note = "held at 0" if pool == "I" and state == 2 else ""
    return pool, cell, sample, state, note


# Checks against the interface guide

def lane_of(name):
    match = re.fullmatch(r"cell_word_(\d+)(\[\d+\])?|seg_clk\[(\d+)\]", name)
    if not match:
        return None
    return int(match.group(1) if match.group(1) is not None else match.group(3))


def check_ports(level, pins, ports, lane_spans=None):
    seen = set()
    for port, (width, edge, under_lane) in ports.items():
        names = [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]
        for name in names:
            pin = pins.get(name)
            if pin is None:
                fail(f"{level}: {name} is not in the layout")
                continue
            seen.add(name)
            if pin.edge != edge:
                fail(f"{level}: {name} is on the {pin.edge} edge, the interface guide gives {edge}")
            if under_lane and lane_spans is not None:
                lane = lane_of(name)
                low, high = lane_spans[lane]
                if not (low <= pin.box[0] and pin.box[2] <= high):
                    fail(f"{level}: {name} is not under lane {lane}")
        bits = [pins[name] for name in names if name in pins]
        if width > 1 and bits:
            check_bus_order(level, port, bits)
    for name in sorted(set(pins) - seen):
        fail(f"{level}: {name} is in the layout but not in the interface guide")


def check_bus_order(level, port, bits):
    edge = bits[0].edge
    if edge in ("north", "south"):
        positions = [centre(pin)[0] for pin in bits]
        if positions != sorted(positions) or len(set(positions)) != len(positions):
            moved = next(pin.name for pin, after in zip(bits, bits[1:]) if centre(after)[0] <= centre(pin)[0])
            fail(f"{level}: {port} is not in bit order west to east (at {moved})")
    else:
        positions = [centre(pin)[1] for pin in bits]
        if positions not in (sorted(positions), sorted(positions, reverse=True)) or \
                len(set(positions)) != len(positions):
            fail(f"{level}: {port} is not in bit order along the {edge} edge")


def check_cells(level, edge_pins, port):
    order = {pin.name: index for index, pin in enumerate(edge_pins)}
    for cell in range(CELLS):
        names = [f"{port}[{6 * cell + bit}]" for bit in range(6)]
        places = [order.get(name) for name in names]
        if None in places:
            continue
        if sorted(places) != list(range(min(places), min(places) + 6)):
            fail(f"{level}: the six wires of cell {cell} of {port} are not adjacent")


def check_ring_heights(pins):
    for name, pin in pins.items():
        if not name.startswith("ring_in_"):
            continue
        partner = pins.get(name.replace("ring_in_", "ring_out_"))
        if partner and centre(partner)[1] != centre(pin)[1]:
            fail(f"scpa_lane: {partner.name} is not at the height of {name}")


def south_edge(pins, low=None, high=None):
    chosen = [pin for pin in pins.values() if pin.edge == "south"
              and (low is None or (low <= pin.box[0] and pin.box[2] <= high))]
    return sorted(chosen, key=lambda pin: centre(pin)[0])


def lane_instances(block):
    lanes = {}
    for inst in block.getInsts():
        match = re.match(r"lane_slot\\?\[(\d+)\\?\]", inst.getName())
        if match and inst.getMaster().getName() == "scpa_lane":
            lanes[int(match.group(1))] = inst
    if sorted(lanes) != list(range(LANES)):
        sys.exit(f"pin orders: the top holds lanes {sorted(lanes)}, not 0 to {LANES - 1}")
    return lanes


def master_pins(master):
    shapes = {}
    for mterm in master.getMTerms():
        boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        if boxes:
            box = boxes[0]
            shapes[mterm.getName()] = (box.getTechLayer().getName(),
                                       (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def check_lanes(top_pins, lane_pins, lanes):
    """Joins of each lane's south pins and the offset rule; returns the lane pitch in nm."""
    origins = {k: inst.getLocation() for k, inst in lanes.items()}
    pitch = origins[1][0] - origins[0][0]
    for k, inst in lanes.items():
        if inst.getOrient() != "R0":
            fail(f"scpa_top: lane {k} is placed {inst.getOrient()}, the offset rule assumes R0")
        if origins[k][0] != origins[0][0] + k * pitch or origins[k][1] != origins[0][1]:
            fail(f"scpa_top: lane {k} is not at lane 0's origin plus {k} pitches")

    # Compare the lane abstract in the top with the lane layout
    abstract = master_pins(lanes[0].getMaster())
    for name, pin in lane_pins.items():
        if abstract.get(name) != (pin.layer, pin.box):
            fail(f"scpa_lane: {name} differs between the lane layout and the abstract in the top")

    # Check that each top port lies on its lane pin and moves by whole pitches
    count = 0
    for name, pin in lane_pins.items():
        if pin.edge != "south":
            continue
        port, bit = split_name(name)
        first = None
        for k in range(LANES):
            top_name = f"seg_clk[{k}]" if port == "seg_clk" else f"cell_word_{k}[{bit}]"
            top = top_pins.get(top_name)
            if top is None:
                continue
            x, y = origins[k]
            lane_box = (pin.box[0] + x, pin.box[1] + y, pin.box[2] + x, pin.box[3] + y)
            # The port lies on the die edge directly under the lane pin, which a stub joins
            under = lane_box[0] == top.box[0] and lane_box[2] == top.box[2] and top.box[3] <= lane_box[1]
            if top.layer != pin.layer or not under:
                fail(f"scpa_top: {top_name} does not lie under lane {k}'s {name} pin")
            if first is None:
                first = top
            shifted = (first.box[0] + k * pitch, first.box[1], first.box[2] + k * pitch, first.box[3])
            if top.box != shifted or top.layer != first.layer:
                fail(f"scpa_top: {top_name} is not lane 0's pin moved by {k} lane pitches")
            count += 1
    return pitch, count


def check_plan(plan_text):
    flat = " ".join(plan_text.split())
    for fact, pattern in PLAN_FACTS.items():
        if not re.search(pattern, flat):
            fail(f"the specification no longer states the {fact} that the cell-word table uses")


def read_bumps(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        sys.exit(f"pin orders: no power sources in {path}")
    bumps = {}
    for rail, points in sources.items():
        # Gather the feed points of one pad, which span at most its 16 um
        groups = []
        for layer, x, y in sorted(points, key=lambda point: (point[2], point[1])):
            for group in groups:
                if group["layer"] == layer and abs(group["y"][0] - y) <= 16.0 and abs(group["x"][0] - x) <= 16.0:
                    group["x"].append(x)
                    group["y"].append(y)
                    break
            else:
                groups.append({"layer": layer, "x": [x], "y": [y]})
        bumps[rail] = [(group["layer"], sum(group["x"]) / len(group["x"]), sum(group["y"]) / len(group["y"]))
                       for group in groups]
    return bumps


# Document

def simple_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    return textwrap.wrap(text, 92, break_on_hyphens=False) + [""]


def document(args, top_block, top_pins, lane_pins, lanes, pitch, joined, bumps):
    die = top_block.getDieArea()
    north = sorted((pin for pin in top_pins.values() if pin.edge == "north"), key=lambda pin: centre(pin)[0])
    origins = {k: inst.getLocation() for k, inst in lanes.items()}
    lines = [".. Generated by scripts/pin_orders.py (make pin-orders) from the routed layouts; do not edit.", ""]
    lines += heading("Saltator-SCPA pin orders", "=")
    lines += paragraph(
        "This document is generated by ``make pin-orders`` from the routed top and lane, and "
        "``make handoff`` stops when the layouts' pins no longer match it. The generator also stops "
        "when the layouts disagree with the Saltator-SCPA interface guide: an edge, a width, a bus "
        "out of bit order west to east, or a cell whose six wires are not adjacent.")
    lines += paragraph(
        f"The pins are those of run ``{args.top_run}`` (top, database SHA-256 {args.top_hash[:12]}) "
        f"and run ``{args.lane_run}`` (lane, database SHA-256 {args.lane_hash[:12]}). Positions are "
        "pin centres in um from the top's south-west die corner, and a width is the pin's extent "
        f"along its edge. The top die is {um(die.xMax())} x {um(die.yMax())} um.")

    # North edge
    lines += heading(FIRST_SECTION, "-")
    lines += paragraph(
        f"The north edge holds {len(north)} pins, which face the TX DFE, the control hub and the "
        "test controller. They are listed from west to east.")
    rows = []
    for order, pin in enumerate(north, 1):
        x, y = centre(pin)
        rows.append([order, pin.port, "" if pin.bit is None else pin.bit, interface(pin), pin.layer,
                     um(x), um(y), um(along(pin))])
    lines += simple_table(["Order", "Port", "Bit", "Interface", "Layer", "x", "y", "Width"], rows)
    lines.append("")

    # South edge, every lane
    lines += heading("South edge of each lane", "-")
    lane_south = south_edge(lane_pins)
    seg_index = next(index for index, pin in enumerate(lane_south) if pin.port == "seg_clk")
    lines += paragraph(
        f"Lane k is placed at x = {um(origins[0][0])} + k x {um(pitch)} um, and each of its "
        f"{len(lane_south)} south pins is lane 0's pin moved east by k lane pitches, on the same "
        "layer, at the same height and with the same width. This was checked pin by pin for all "
        f"{joined:,} south pins of the top, and each top pin was found on its lane pin. "
        "``cell_word_k[b]`` is bit b of lane k, and cell c of the lane drives cell c of array "
        "segment k, counted from the west.")
    lines += paragraph(
        f"``seg_clk[k]`` lies between cells {lane_south[seg_index - 1].bit // 6} and "
        f"{lane_south[seg_index + 1].bit // 6}. Bit b carries bit b mod 3 (the state bit) of the "
        "3-bit state of cell b / 6 for sample (b mod 6) / 3, sample 0 being the earlier. Cells 0 "
        "to 31 form the I pool, 32 to 63 the Q pool and 64 to 127 the shared pool. An I-pool cell "
        "takes only the states off, +I and -I, so its state bit 2 is held at 0.")
    rows = []
    for k in range(LANES):
        first = top_pins[f"cell_word_{k}[0]"]
        last = top_pins[f"cell_word_{k}[{6 * CELLS - 1}]"]
        clock = top_pins[f"seg_clk[{k}]"]
        rows.append([k, um(origins[k][0]), um(k * pitch), um(centre(first)[0]), um(centre(clock)[0]),
                     um(centre(last)[0])])
    lines += simple_table(["Lane", "West edge", "Offset", "cell_word_k[0] x", "seg_clk[k] x",
                           "cell_word_k[767] x"], rows)
    lines.append("")

    # Lane 0 in full
    lines += heading("Lane 0", "~")
    first = lane_south[0]
    lines += paragraph(
        f"Every south pin reaches from y = {um(first.box[1])} to {um(first.box[3])} um. The table "
        "runs from west to east. For lane k, add the offset above to x.")
    rows = []
    for order, pin in enumerate(lane_south, 1):
        name = "seg_clk[0]" if pin.port == "seg_clk" else f"cell_word_0[{pin.bit}]"
        top = top_pins[name]
        if pin.port == "seg_clk":
            rows.append([order, name, "", "", "", "", top.layer, um(centre(top)[0]), um(along(top)),
                         "segment clock"])
            continue
        pool, cell, sample, state, note = cell_bit(pin.bit)
        rows.append([order, name, pool, cell, sample, state, top.layer, um(centre(top)[0]), um(along(top)),
                     note])
    lines += simple_table(["Order", "Pin", "Pool", "Cell", "Sample", "State bit", "Layer", "x", "Width",
                           "Note"], rows)
    lines.append("")

    # Bumps
    lines += heading("Supply bumps", "-")
    lines += paragraph(
        "The top's static drop is signed off with the bump feed points below, read from the "
        "sign-off's bump model. Each bump is fed at points on its rail's top straps under its pad, "
        "and the table gives the centre of those points in um.")
    rows = []
    for rail, points in sorted(bumps.items()):
        for height in sorted({round(y, 1) for _, _, y in points}):
            columns = sorted(x for _, x, y in points if round(y, 1) == height)
            steps = {round(after - before, 1) for before, after in zip(columns, columns[1:])}
            spacing = f"{steps.pop():.1f}" if len(steps) == 1 else "uneven"
            rows.append([rail, points[0][0], f"{height:.2f}", len(columns), f"{columns[0]:.2f}",
                         f"{columns[-1]:.2f}", spacing])
    lines += simple_table(["Rail", "Layer", "Row y", "Bumps", "First x", "Last x", "Spacing"], rows)
    lines.append("")
    return "\n".join(lines)


def write_csv(path, top_pins, lanes):
    origins = {k: inst.getLocation() for k, inst in lanes.items()}
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "port", "bit", "edge", "interface", "layer", "x_um", "y_um", "width_um",
                         "lane", "lane_x_um", "pool", "cell", "sample", "state_bit"])
        for pin in sorted(top_pins.values(), key=lambda pin: (pin.edge, centre(pin)[0], centre(pin)[1])):
            x, y = centre(pin)
            lane = lane_of(pin.name)
            extra = ["", "", "", "", ""]
            if lane is not None:
                extra[:2] = [lane, um(x - origins[lane][0])]
                if pin.port.startswith("cell_word"):
                    pool, cell, sample, state, _ = cell_bit(pin.bit)
                    extra[2:] = [pool, cell, sample, state]
            writer.writerow([pin.name, pin.port, "" if pin.bit is None else pin.bit, pin.edge, interface(pin),
                             pin.layer, um(x), um(y), um(along(pin)), *extra])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-db", default=os.path.join(PROJECT, RESULTS.format("scpa_top")))
    parser.add_argument("--lane-db", default=os.path.join(PROJECT, RESULTS.format("scpa_lane")))
    parser.add_argument("--interface", default=os.path.join(PROJECT, "doc/interface.rst"))
    parser.add_argument("--plan", default=os.path.join(PROJECT, "doc/plan.rst"))
    parser.add_argument("--bumps", default=os.path.join(PROJECT, "signoff/scpa_top_bumps.toml"))
    parser.add_argument("--top-run", default="", help="name of the top's run in the table of runs")
    parser.add_argument("--lane-run", default="", help="name of the lane's run in the table of runs")
    parser.add_argument("--out", help="write the pin-order document here")
    parser.add_argument("--check", help="fail unless this document gives the layouts' pin orders")
    parser.add_argument("--csv", help="write every top pin here")
    args = parser.parse_args()
    if args.out and not (args.top_run and args.lane_run):
        sys.exit("pin orders: name the runs of both layouts (make pin-orders LANE_RUN=... TOP_RUN=...)")

    with open(args.interface) as handle:
        guide = handle.read()
    with open(args.plan) as handle:
        plan = handle.read()
    top_ports = documented_ports(guide, "Top ports")
    lane_ports = documented_ports(guide, "Lane ports")
    check_plan(plan)
    bumps = read_bumps(args.bumps)

    print(f"pin orders: reading {os.path.relpath(args.lane_db, PROJECT)}")
    lane_block = read_block(args.lane_db)
    lane_pins = read_pins(lane_block)
    print(f"pin orders: reading {os.path.relpath(args.top_db, PROJECT)}")
    top_block = read_block(args.top_db)
    top_pins = read_pins(top_block)
    lanes = lane_instances(top_block)
    spans = {k: (inst.getBBox().xMin(), inst.getBBox().xMax()) for k, inst in lanes.items()}

    print(f"pin orders: checking {len(lane_pins)} lane pins and {len(top_pins)} top pins "
          "against the interface guide")
    check_ports("scpa_lane", lane_pins, lane_ports)
    check_ring_heights(lane_pins)
    check_cells("scpa_lane", south_edge(lane_pins), "cell_word")
    check_ports("scpa_top", top_pins, top_ports, spans)
    for k, (low, high) in spans.items():
        check_cells("scpa_top", south_edge(top_pins, low, high), f"cell_word_{k}")
    pitch, joined = check_lanes(top_pins, lane_pins, lanes)
    print(f"pin orders: lane pitch {um(pitch)} um, {joined} south pins checked against lane 0 and their lane pins")

    if errors:
        for message in errors[:40]:
            print(f"  MISS  {message}")
        if len(errors) > 40:
            print(f"  ... and {len(errors) - 40} more")
        print(f"pin orders: FAIL, {len(errors)} misses")
        return 1

    args.top_hash = sha256(args.top_db)
    args.lane_hash = sha256(args.lane_db)
    text = document(args, top_block, top_pins, lane_pins, lanes, pitch, joined, bumps)
    if args.check:
        with open(args.check) as handle:
            committed = handle.read()
        marker = f"\n{FIRST_SECTION}\n"
        if marker not in committed or committed.split(marker, 1)[1] != text.split(marker, 1)[1]:
            print(f"pin orders: FAIL, {os.path.relpath(args.check, PROJECT)} no longer gives these layouts' "
                  "pins; run make pin-orders and commit it")
            return 1
        print(f"pin orders: {os.path.relpath(args.check, PROJECT)} matches the layouts")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"pin orders: wrote {os.path.relpath(args.out, PROJECT)}")
    if args.csv:
        write_csv(args.csv, top_pins, lanes)
        print(f"pin orders: wrote {os.path.relpath(args.csv, PROJECT)}")
    print("pin orders: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
