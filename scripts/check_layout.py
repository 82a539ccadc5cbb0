#!/usr/bin/env python3
"""Layout targets of the final databases"""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module
    os.execvp("openroad", ["openroad", "-no_init", "-no_splash", "-exit", "-python", *sys.argv])

PROJECT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
LEVELS = ["scpa_lane", "scpa_top"]
LIMITS = {
    "lane_utilization": 0.54,
    "top_utilization": 0.52,
    "channel_um": 10.0,
    "strip_ratio": 5.0,
    "hold_share": 0.08,
    "slvt_share": 0.35,
}
PLANNED_STRIP_RATIO = 5.5

# Cells that repair_timing adds for hold; clock tree and clock_delay_* cells are named otherwise
HOLD_BUFFER = re.compile(r"^hold\d+$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Spare groups: the cells of one group by role, and each level's groups and regions (columns by rows)
SPARE = re.compile(r"^spare_(r\d+c\d+)_(\w+)$")
SPARE_GROUP = {
    "inv0": "INVx1_ASAP7_75t_R", "inv1": "INVx1_ASAP7_75t_R", "buf": "BUFx2_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R", "nor2": "NOR2x1_ASAP7_75t_R", "tie": "TIELOx1_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R", "oai21": "OAI21x1_ASAP7_75t_R", "aoi22": "AOI22x1_ASAP7_75t_R",
    "mux": "AO22x1_ASAP7_75t_R", "flop": "SDFHx1_ASAP7_75t_R",
}
SPARE_PLAN = {
    "scpa_lane": {"groups": 16, "regions": (2, 2), "names": ["south-west", "south-east", "north-west", "north-east"]},
    "scpa_top": {"groups": 28, "regions": (7, 1), "names": [f"band {k}" for k in range(7)]},
}

misses = []


def report(name, value, passed, limit):
    print(f"  {'PASS' if passed else 'MISS'}  {name:<40} {value:<24} {limit}")
    if not passed:
        misses.append(name)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def rect_area(block, rect):
    return microns(block, rect.dx()) * microns(block, rect.dy())


def footprint(inst):
    box = inst.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap_area(block, first, second):
    width = min(first.xMax(), second.xMax()) - max(first.xMin(), second.xMin())
    height = min(first.yMax(), second.yMax()) - max(first.yMin(), second.yMin())
    return microns(block, max(width, 0)) * microns(block, max(height, 0))


def logic_cells(block):
    """Placed standard cells, fill, decap and taps aside."""
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or not inst.isPlaced():
            continue
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or PHYSICAL_ONLY.match(master.getName()):
            continue
        cells.append(inst)
    return cells


def cell_area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def outline(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    die_area = rect_area(block, die)
    print(f"  die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, "
          f"core {microns(block, core.dx()):.3f} x {microns(block, core.dy()):.3f} um")
    print(f"  die_area_um2 {die_area:.1f}")
    return die, core


def cell_mix(block, cells, level):
    area = sum(cell_area(block, inst) for inst in cells)
    hold = [inst for inst in cells if HOLD_BUFFER.match(inst.getName())]
    hold_area = sum(cell_area(block, inst) for inst in hold)
    share = hold_area / area if area else 1.0
    report(f"{level} hold buffer area", f"{100 * share:.2f}% ({len(hold)} cells, {hold_area:.1f} um2)",
           bool(cells) and share <= LIMITS["hold_share"], f"at most {100 * LIMITS['hold_share']:.0f}% of {area:.1f} um2")
    slvt = [inst for inst in cells if inst.getMaster().getName().endswith("_SL")]
    share = len(slvt) / len(cells) if cells else 1.0
    report(f"{level} SLVT cells", f"{100 * share:.2f}% ({len(slvt)} of {len(cells)})",
           bool(cells) and share <= LIMITS["slvt_share"], f"at most {100 * LIMITS['slvt_share']:.0f}%")


def spare_used(inst):
    """An output drives a net, other than a tie net that only its own group reads."""
    group = inst.getName().rsplit("_", 1)[0] + "_"
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isOutputSignal() or net is None:
            continue
        if net.getName() != group + "low" or net.getBTerms():
            return True
        if any(not load.getInst().getName().startswith(group) for load in net.getITerms()):
            return True
    return False


def check_spares(block, level, cells):
    plan = SPARE_PLAN[level]
    columns, rows = plan["regions"]
    boxes = [row.getBBox() for row in block.getRows()]
    if not boxes:
        report(f"{level} spare groups", "no rows", False, f"{plan['groups']} groups")
        return
    xlo, ylo = min(box.xMin() for box in boxes), min(box.yMin() for box in boxes)
    xhi, yhi = max(box.xMax() for box in boxes), max(box.yMax() for box in boxes)

    # Gather the spares by group
    groups = {}
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = inst
    spares = [inst for group in groups.values() for inst in group.values()]
    area = sum(cell_area(block, inst) for inst in spares)
    total = sum(cell_area(block, inst) for inst in cells)
    print(f"  spares: {len(spares)} cells in {len(groups)} groups, {area:.1f} um2 "
          f"({100 * area / total if total else 0:.2f}% of the cell area)")

    # Place each group in a region by its centre
    counts = {}
    complete = [0] * (columns * rows)
    incomplete = []
    for name, group in sorted(groups.items()):
        x = sum((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in group.values()) / len(group)
        y = sum((inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 for inst in group.values()) / len(group)
        column = min(columns - 1, max(0, int((x - xlo) * columns / (xhi - xlo))))
        row = min(rows - 1, max(0, int((y - ylo) * rows / (yhi - ylo))))
        region = row * columns + column
        for inst in group.values():
            key = (inst.getMaster().getName(), region)
            counts[key] = counts.get(key, 0) + 1
        wrong = [role for role, master in SPARE_GROUP.items()
                 if role not in group or group[role].getMaster().getName() != master]
        if wrong:
            incomplete.append(f"{name} ({', '.join(wrong)})")
        else:
            complete[region] += 1

    # Count by master and region
    names = plan["names"]
    width = max(len(name) for name in names)
    print("  " + f"{'master':<22}" + "".join(f"{name:>{width + 1}}" for name in names) + f"{'total':>7}")
    for master in sorted(set(SPARE_GROUP.values()) | {key[0] for key in counts}):
        row_counts = [counts.get((master, region), 0) for region in range(len(names))]
        print("  " + f"{master:<22}" + "".join(f"{count:>{width + 1}}" for count in row_counts)
              + f"{sum(row_counts):>7}")
    print("  " + f"{'complete groups':<22}" + "".join(f"{count:>{width + 1}}" for count in complete)
          + f"{sum(complete):>7}")

    share = plan["groups"] // len(names)
    report(f"{level} spare groups", f"{sum(complete)} complete of {len(groups)}",
           sum(complete) >= plan["groups"] and not incomplete, f"{plan['groups']}, each of {len(SPARE_GROUP)} cells")
    for name in incomplete:
        print(f"    incomplete {name}")
    short = [f"{names[region]} {complete[region]}" for region in range(len(names)) if complete[region] < share]
    report(f"{level} spare groups by region", ", ".join(short) or f"{min(complete)} or more",
           not short, f"{share} in each of {len(names)}")

    # Keep the unused ones fixed and do-not-touch, and list those an ECO has used
    used = sorted(inst.getName() for inst in spares if spare_used(inst))
    unused = [inst for inst in spares if inst.getName() not in used]
    loose = [inst.getName() for inst in unused
             if not inst.isDoNotTouch() or inst.getPlacementStatus() not in ("FIRM", "LOCKED")]
    report(f"{level} spares fixed and do-not-touch", f"{len(unused) - len(loose)} of {len(unused)} unused",
           not loose, "every unused spare")
    for name in loose[:8]:
        print(f"    loose {name}")
    print(f"  spares in use: {len(used)}")
    for name in used:
        master = block.findInst(name).getMaster().getName()
        print(f"    used {name} {master}")


def check_lane(block):
    die, core = outline(block)
    cells = logic_cells(block)
    area = sum(cell_area(block, inst) for inst in cells)
    utilization = area / rect_area(block, core)
    report("lane core utilization", f"{100 * utilization:.2f}% ({area:.1f} um2)",
           bool(cells) and utilization <= LIMITS["lane_utilization"],
           f"at most {100 * LIMITS['lane_utilization']:.0f}%")
    cell_mix(block, cells, "scpa_lane")
    check_spares(block, "scpa_lane", cells)


def check_top(block):
    die, core = outline(block)
    length = microns(block, die.dx())
    height = microns(block, die.dy())
    ratio = length / height
    report("strip ratio", f"{ratio:.2f}", ratio >= LIMITS["strip_ratio"],
           f"at least {LIMITS['strip_ratio']:.1f} (planned {PLANNED_STRIP_RATIO})")

    # Lanes and SRAMs
    lanes = {}
    srams = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        match = re.match(r"^lane_slot\\?\[(\d+)\\?\]\.lane$", inst.getName())
        if name == "scpa_lane" and match:
            lanes[int(match.group(1))] = inst
        elif name.startswith("fakeram7_64x28"):
            srams.append(inst)
    report("lane copies", len(lanes), sorted(lanes) == list(range(8)), "lane_slot[0] to [7]")
    report("SRAMs", len(srams), len(srams) == 8, 8)
    if sorted(lanes) != list(range(8)):
        return

    # Channels between neighbouring lanes
    boxes = [footprint(lanes[k]) for k in range(8)]
    channels = [microns(block, right.xMin() - left.xMax()) for left, right in zip(boxes, boxes[1:])]
    print("  channels " + " ".join(f"{width:.3f}" for width in channels) + " um")
    report("widest channel", f"{max(channels):.3f} um", max(channels) <= LIMITS["channel_um"],
           f"at most {LIMITS['channel_um']:.0f} um")
    report("narrowest channel", f"{min(channels):.3f} um", min(channels) > 0, "lanes apart")

    # Top region: the core less the lanes' footprints
    cells = logic_cells(block)
    area = sum(cell_area(block, inst) for inst in cells)
    sram_area = sum(rect_area(block, footprint(inst)) for inst in srams)
    region = rect_area(block, core) - sum(overlap_area(block, box, core) for box in boxes)
    utilization = (area + sram_area) / region
    report("top region utilization", f"{100 * utilization:.2f}% ({area:.1f} + {sram_area:.1f} um2)",
           bool(cells) and utilization <= LIMITS["top_utilization"],
           f"at most {100 * LIMITS['top_utilization']:.0f}% of {region:.1f} um2")
    cell_mix(block, cells, "scpa_top")
    check_spares(block, "scpa_top", cells)


def main():
    parser = argparse.ArgumentParser(description="Utilization, channels, strip, hold buffers, SLVT share and spare cells")
    parser.add_argument("levels", nargs="*", help="scpa_lane, scpa_top or both (default)")
    parser.add_argument("--stage", default="6_final", help="database of the flow to read (default 6_final)")
    parser.add_argument("--db", action="append", default=[], metavar="LEVEL=PATH", help="read this database instead")
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=VALUE",
                        help="tighten a limit: " + ", ".join(LIMITS))
    args = parser.parse_args()
    for item in args.limit:
        name, _, value = item.partition("=")
        if name not in LIMITS:
            parser.error(f"unknown limit {name}")
        LIMITS[name] = float(value)
    databases = dict(item.split("=", 1) for item in args.db)
    for level in args.levels:
        if level not in LEVELS:
            parser.error(f"unknown level {level}")

    for level in args.levels or LEVELS:
        path = databases.get(level) or os.path.join(PROJECT, "build/flow", level, "results/asap7", level, "base",
                                                     f"{args.stage}.odb")
        print(f"{level}: {os.path.relpath(path, PROJECT)}")
        if not os.path.exists(path):
            report(f"{level} database", "missing", False, os.path.basename(path))
            continue
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        block = db.getChip().getBlock() if db.getChip() else None
        if block is None or block.getName() != level:
            report(f"{level} database", block.getName() if block else "no block", False, level)
            continue
        if level == "scpa_lane":
            check_lane(block)
        else:
            check_top(block)

    if misses:
        print(f"FAIL: {len(misses)} misses: {', '.join(misses)}")
        sys.exit(1)
    print("PASS")


main()
