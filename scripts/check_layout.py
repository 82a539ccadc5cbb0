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


def check_lane(block):
    die, core = outline(block)
    cells = logic_cells(block)
    area = sum(cell_area(block, inst) for inst in cells)
    utilization = area / rect_area(block, core)
    report("lane core utilization", f"{100 * utilization:.2f}% ({area:.1f} um2)",
           bool(cells) and utilization <= LIMITS["lane_utilization"],
           f"at most {100 * LIMITS['lane_utilization']:.0f}%")
    cell_mix(block, cells, "scpa_lane")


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


def main():
    parser = argparse.ArgumentParser(description="Utilization, channels, strip, hold buffers and SLVT share")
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
