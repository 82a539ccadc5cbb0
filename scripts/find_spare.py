#!/usr/bin/env python3
"""Nearest unused spare cell"""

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
SPARE = re.compile(r"^spare_(r\d+c\d+)_(\w+)$")


class Failure(Exception):
    pass


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def used(inst):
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


def find_instance(block, name):
    for candidate in (name, re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)):
        inst = block.findInst(candidate)
        if inst is not None:
            return inst
    raise Failure(f"no instance {name} in {block.getName()}")


def spare_master(db, spares, name):
    """The master's full name, from a full or short name (NAND2x1 for NAND2x1_ASAP7_75t_R)."""
    masters = sorted({inst.getMaster().getName() for inst in spares})
    if name in masters:
        return name
    short = [master for master in masters if master.startswith(name + "_ASAP7_75t_")]
    if len(short) == 1:
        return short[0]
    known = [full for full in [name] + [f"{name}_ASAP7_75t_{vt}" for vt in ("R", "L", "SL")] if db.findMaster(full)]
    if not known:
        raise Failure(f"no master {name} in the libraries; spare masters: {', '.join(masters) or 'none'}")
    raise Failure(f"no spare of master {name}; spare masters: {', '.join(masters) or 'none'}")


def main():
    parser = argparse.ArgumentParser(description="Print the unused spare of a master nearest to a point or instance")
    parser.add_argument("master", help="master, in full or without the _ASAP7_75t_ suffix")
    place = parser.add_mutually_exclusive_group(required=True)
    place.add_argument("--at", nargs=2, type=float, metavar=("X", "Y"), help="point in um")
    place.add_argument("--near", metavar="INSTANCE", help="instance whose centre is the point")
    parser.add_argument("--level", default="scpa_lane", choices=["scpa_lane", "scpa_top"])
    parser.add_argument("--db", help="database to read (default the level's 6_final.odb)")
    parser.add_argument("--count", type=int, default=1, help="list this many, nearest first")
    args = parser.parse_args()

    path = args.db or os.path.join(PROJECT, "build/flow", args.level, "results/asap7", args.level, "base",
                                   "6_final.odb")
    try:
        if not os.path.isfile(path):
            raise Failure(f"no database {path}")
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        block = db.getChip().getBlock() if db.getChip() else None
        if block is None:
            raise Failure(f"{path} holds no block")
        print(f"{block.getName()}: {path}")

        # Find the point
        dbu = block.getDbUnitsPerMicron()
        if args.near:
            inst = find_instance(block, args.near)
            x, y = centre(inst)
            print(f"  point: centre of {inst.getName()} ({inst.getMaster().getName()}) at "
                  f"{microns(block, x):.3f} {microns(block, y):.3f} um")
        else:
            x, y = args.at[0] * dbu, args.at[1] * dbu
            die = block.getDieArea()
            if not (die.xMin() <= x <= die.xMax() and die.yMin() <= y <= die.yMax()):
                raise Failure(f"point {args.at[0]} {args.at[1]} um lies outside the die "
                              f"({microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um)")
            print(f"  point: {args.at[0]:.3f} {args.at[1]:.3f} um")

        # Rank the unused spares of the master by distance
        spares = [inst for inst in block.getInsts() if SPARE.match(inst.getName())]
        if not spares:
            raise Failure(f"{block.getName()} holds no spare cells")
        master = spare_master(db, spares, args.master)
        candidates = [inst for inst in spares if inst.getMaster().getName() == master]
        free = [inst for inst in candidates if not used(inst)]
        print(f"  {master}: {len(candidates)} spares, {len(free)} unused")
        if not free:
            raise Failure(f"all {len(candidates)} spares of {master} are in use")
        ranked = sorted(free, key=lambda inst: abs(centre(inst)[0] - x) + abs(centre(inst)[1] - y))
        for inst in ranked[:args.count]:
            spare_x, spare_y = centre(inst)
            distance = microns(block, abs(spare_x - x) + abs(spare_y - y))
            inputs = sorted({iterm.getNet().getName() for iterm in inst.getITerms()
                             if iterm.isInputSignal() and iterm.getNet() is not None})
            print(f"  {inst.getName()} {master} at {microns(block, spare_x):.3f} {microns(block, spare_y):.3f} um, "
                  f"{distance:.2f} um away (Manhattan), inputs on {', '.join(inputs) or 'no net'}"
                  f"{', do-not-touch' if inst.isDoNotTouch() else ''}")
    except Failure as failure:
        print(f"error: {failure}")
        sys.exit(1)


main()
