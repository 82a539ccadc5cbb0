#!/usr/bin/env python3
"""Netlist patch for a functional ECO"""

import argparse
import collections
import glob
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|scpa_lane)")
CLOCK_PINS = {"CLK"}
SCAN_PINS = {"SE", "SI"}
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
ANONYMOUS = re.compile(r"^_\d+_$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
CONSTANT = re.compile(r"^1'[bh]([01])$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
TIE_CELLS = {"0": ("TIELOx1_ASAP7_75t_L", "L"), "1": ("TIEHIx1_ASAP7_75t_L", "H")}
TAP_CELL = "BUFx2_ASAP7_75t_R"

messages = []


def fail(message):
    print(f"eco_netlist: FAIL: {message}")
    sys.exit(1)


def database_name(token):
    """Name that OpenDB gives an instance or net written as this Verilog token"""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def read_directions(lef_files):
    directions = collections.defaultdict(dict)
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def bus_bits(master, pin, net, directions, where):
    """Pairs of pin bit and net for one connection, a bus pin taken MSB first"""
    pins = directions[master]
    if pin in pins:
        if net.startswith("{"):
            fail(f"{where}: concatenation on the single-bit pin {pin}")
        return [(pin, net)]
    width = len([name for name in pins if name.startswith(pin + "[")])
    if not width:
        fail(f"{where}: {master} has no pin {pin}")
    if net.startswith("{"):
        elements = re.findall(r"\\\S+\s|[^,\s{}]+", net)
        if len(elements) != width:
            fail(f"{where}: {len(elements)} nets on the {width}-bit pin {pin}")
    else:
        elements = [f"{net}[{index}]" for index in range(width - 1, -1, -1)]
    return [(f"{pin}[{width - 1 - index}]", element) for index, element in enumerate(elements)]


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");") + 2:]
        self.cells = {}
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        # Join the two sides of every assign into one net
        for left, right in ASSIGN.findall(body):
            left, right = database_name(left), database_name(right)
            constant = CONSTANT.match(right)
            right = constant.group(1) if constant else right
            root_left, root_right = find(left), find(right)
            if root_left != root_right:
                keep, drop = (root_right, root_left) if root_right in ("0", "1") else (root_left, root_right)
                parent[drop] = keep
        for master, name, connections in INSTANCE.findall(body):
            if master in KEYWORDS:
                continue
            if master not in directions:
                fail(f"{path}: no LEF pin directions for {master} ({name})")
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                net = net.strip()
                if not net:
                    continue
                for bit, element in bus_bits(master, pin, net, directions, f"{path}: {name}"):
                    constant = CONSTANT.match(element)
                    pins[bit] = constant.group(1) if constant else find(database_name(element))
            self.cells[database_name(name)] = (master, pins)
        self.find = find

        # Index drivers and loads by net
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{path}: {master} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.directions = directions

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def registers(self):
        return [name for name in self.cells if self.sequential(name)]

    def inputs(self, name, data_only=False):
        master, pins = self.cells[name]
        skip = CLOCK_PINS | SCAN_PINS if data_only else set()
        return {pin: net for pin, net in pins.items()
                if self.directions[master][pin] != "output" and pin not in skip}

    def outputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if self.directions[master][pin] == "output"}

    def cone(self, nets):
        """Combinational cells behind the nets, and the nets where the cone stops"""
        cells = set()
        edge = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or self.sequential(driver[0]):
                edge.add(net)
                continue
            cells.add(driver[0])
            stack.extend(self.inputs(driver[0]).values())
        return cells, edge

    def fanout_registers(self, name):
        """Registers whose data inputs a register reaches through combinational cells"""
        found = set()
        stack = list(self.outputs(name).values())
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                if self.sequential(load):
                    if pin not in CLOCK_PINS | SCAN_PINS:
                        found.add(load)
                else:
                    stack.extend(self.outputs(load).values())
        return found

    def fanin_registers(self, name):
        cells, edge = self.cone(self.inputs(name, data_only=True).values())
        sources = set()
        for net in edge:
            driver = self.driver.get(net)
            sources.add(driver[0] if driver else net)
        return sources


def base_name(name):
    return SUFFIX.sub("", name)


def signature(netlist, name):
    """Named registers and ports around an anonymous register"""
    named = lambda names: frozenset(base_name(item) for item in names if not ANONYMOUS.match(base_name(item)))
    return named(netlist.fanin_registers(name)), named(netlist.fanout_registers(name))


def match_registers(start, patched):
    start_named = {}
    start_anonymous = []
    for name in start.registers():
        base = base_name(name)
        if ANONYMOUS.match(base):
            start_anonymous.append(name)
        elif base in start_named:
            fail(f"two start registers named {base}")
        else:
            start_named[base] = name

    matched = {}
    new = []
    anonymous = []
    for name in patched.registers():
        base = base_name(name)
        if ANONYMOUS.match(base):
            anonymous.append(name)
        elif base in start_named:
            matched[name] = start_named[base]
        else:
            new.append(name)

    # Match unnamed registers by the named registers around them
    start_signatures = collections.defaultdict(list)
    for name in start_anonymous:
        start_signatures[signature(start, name)].append(name)
    for name in anonymous:
        candidates = start_signatures.get(signature(patched, name), [])
        if len(candidates) == 1:
            matched[name] = candidates[0]
        elif not candidates:
            new.append(name)
        else:
            fail(f"unnamed register {name} matches {len(candidates)} start registers")
    used = collections.Counter(matched.values())
    for name, count in used.items():
        if count > 1:
            fail(f"start register {name} matched {count} times")
    removed = sorted(set(start.registers()) - set(matched.values()))
    return matched, sorted(new), removed


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        fail(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def eco_name(text):
    return "eco_" + re.sub(r"[^A-Za-z0-9]+", "_", text).strip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the routed start database")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="edit script to write")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # Read both netlists
    lef_files = [path for pattern in arguments.lef for path in sorted(glob.glob(pattern))]
    if not lef_files:
        fail("no LEF files")
    directions = read_directions(lef_files)
    print(f"eco_netlist: pin directions of {len(directions)} masters from {len(lef_files)} LEF files")
    start = Netlist(arguments.start, directions)
    patched = Netlist(arguments.patched, directions)
    print(f"eco_netlist: start {len(start.cells)} cells, patched {len(patched.cells)} cells")

    # Match registers by name, and unnamed ones by their neighbours
    matched, new, removed = match_registers(start, patched)
    print(f"eco_netlist: {len(matched)} registers matched, {len(new)} new, {len(removed)} start registers unmatched")
    if removed:
        fail("start registers with no patched register: " + " ".join(removed[:10]))
    if not new:
        fail("the patched netlist has no new register")
    new_set = set(new)

    # Find the inputs to patch: every data input of a new register, and those of a matched register
    # or macro whose cone now reaches a new register
    sinks = []
    changed = []
    for name in new:
        sinks += [(name, pin, net) for pin, net in patched.inputs(name, data_only=True).items()]
    for name in patched.registers():
        if name in new_set:
            continue
        inputs = patched.inputs(name, data_only=True)
        cells, edge = patched.cone(inputs.values())
        if any(patched.driver.get(net, (None,))[0] in new_set for net in edge):
            if not name in matched or SEQUENTIAL.match(patched.cells[name][0]).group(1) not in ("DFF", "SDF"):
                fail(f"{name} reaches a new register but is not a matched flip-flop")
            changed.append(name)
            sinks += [(name, pin, net) for pin, net in inputs.items()]
    print(f"eco_netlist: {len(changed)} matched registers change: {' '.join(changed)}")

    # Copy the patched cones
    cone_cells, edge = patched.cone(net for _, _, net in sinks)
    for name in new:
        edge |= patched.cone(patched.inputs(name, data_only=True).values())[1]
    print(f"eco_netlist: {len(cone_cells)} combinational cells in the patched cones")

    # Name the new nets and map the cone's edge onto the start database
    net_map = {}
    for name in list(cone_cells) + new:
        for pin, net in patched.outputs(name).items():
            net_map[net] = eco_name(net)
    ties = []
    for net in sorted(edge - set(net_map)):
        if net in ("0", "1"):
            continue
        driver = patched.driver.get(net)
        if driver is None:
            if net not in start.loads and net not in start.driver:
                fail(f"input {net} of the patched cone is not a net of the start database")
            net_map[net] = net
            continue
        register, pin = driver
        if register not in matched:
            fail(f"cone input {net} is driven by {register}, which the start does not hold")
        start_net = start.cells[matched[register]][1].get(pin)
        if start_net is None:
            fail(f"start register {matched[register]} has no pin {pin}")
        net_map[net] = start_net

    # Tap each start register's net through a buffer of its own beside the register, so that the
    # start's paths see one small load more and not the whole patched cone
    taps = []
    for net in sorted(net_map):
        driver = patched.driver.get(net)
        if driver and driver[0] in matched and not net_map[net].startswith("eco_"):
            tap = f"eco_tap_{len(taps)}"
            taps.append((tap, net_map[net], f"eco_tap_net_{len(taps)}"))
            net_map[net] = taps[-1][2]

    def mapped(net, owner, pin):
        if net in ("0", "1"):
            tie = eco_name(f"tie_{owner}_{pin}")
            ties.append((tie, TIE_CELLS[net], eco_name(f"tie_net_{owner}_{pin}")))
            return ties[-1][2]
        return net_map[net]

    # Find the start cells that the changed inputs leave without a load
    disconnect = []
    loads_left = {net: len(loads) for net, loads in start.loads.items()}
    dead = set()
    stack = []
    for name in changed:
        for pin, net in start.inputs(matched[name], data_only=True).items():
            disconnect.append((matched[name], pin))
            stack.append(net)
            loads_left[net] -= 1
    while stack:
        net = stack.pop()
        driver = start.driver.get(net)
        if loads_left.get(net, 0) > 0 or driver is None or start.sequential(driver[0]) or driver[0] in dead:
            continue
        if any(loads_left.get(out, 0) > 0 for out in start.outputs(driver[0]).values()):
            continue
        dead.add(driver[0])
        for pin, input_net in start.inputs(driver[0]).items():
            loads_left[input_net] -= 1
            stack.append(input_net)

    # Write the edit script
    lines = ["# Netlist patch written by flow/eco/eco_netlist.py", ""]
    lines.append("# Take the changed registers off their old cones")
    lines += [f"eco_disconnect {tcl_word(name)} {pin}" for name, pin in disconnect]
    lines += ["", "# Remove the old cone cells left without a load"]
    lines += [f"eco_remove {tcl_word(name)}" for name in sorted(dead)]
    lines += ["", "# Add the new nets"]
    cells = [(eco_name(name), patched.cells[name][0], name) for name in sorted(cone_cells)]
    cells += [(name, patched.cells[name][0], name) for name in new if not ANONYMOUS.match(base_name(name))]
    cells += [(eco_name(name), patched.cells[name][0], name) for name in new if ANONYMOUS.match(base_name(name))]
    connections = []
    for target, master, source in cells:
        for pin, net in patched.cells[source][1].items():
            if source in new_set and pin in CLOCK_PINS:
                continue
            connections.append((target, pin, mapped(net, target, pin)))
    for name in changed:
        for pin, net in patched.inputs(name, data_only=True).items():
            connections.append((matched[name], pin, mapped(net, matched[name], pin)))
    for tie, (master, pin), net in ties:
        connections.append((tie, pin, net))
    for tap, start_net, tap_net in taps:
        connections.append((tap, "A", start_net))
        connections.append((tap, "Y", tap_net))
    new_nets = sorted(set(net_map[net] for net in net_map if net_map[net].startswith("eco_")) |
                      set(net for _, _, net in ties))
    lines += [f"eco_net {tcl_word(net)}" for net in new_nets]
    lines += ["", "# Add the new cells"]
    lines += [f"eco_cell {tcl_word(target)} {master}" for target, master, _ in cells]
    lines += [f"eco_cell {tcl_word(tie)} {master}" for tie, (master, _), _ in ties]
    lines += [f"eco_cell {tcl_word(tap)} {TAP_CELL}" for tap, _, _ in taps]
    lines += ["", "# Connect them"]
    lines += [f"eco_connect {tcl_word(inst)} {pin} {tcl_word(net)}" for inst, pin, net in connections]
    # Name each new register's clock references: every start register on its clock net, those of
    # them that launch its data, and the new registers on that net that launch its data
    lines += ["", "# Clock the new registers from the leaf net of a register on the same clock"]
    target_of = {name: (name if not ANONYMOUS.match(base_name(name)) else eco_name(name)) for name in new}
    for name in new:
        for pin, net in patched.cells[name][1].items():
            if pin not in CLOCK_PINS:
                continue
            sharing = {load for load, load_pin in patched.loads.get(net, []) if load_pin in CLOCK_PINS}
            references = sorted(matched[load] for load in sharing if load in matched)
            if not references:
                fail(f"no start register shares the clock net {net} of {name}")
            sources = patched.fanin_registers(name) & sharing
            launching = sorted(matched[source] for source in sources if source in matched)
            following = sorted(target_of[source] for source in sources if source in new_set and source != name)
            words = lambda names: "{" + " ".join(tcl_word(item) for item in names) + "}"
            lines.append(f"eco_clock {tcl_word(target_of[name])} {pin} {words(references)} {words(launching)} "
                         f"{words(following)}")
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Report the patch
    with open(arguments.report, "w") as handle:
        handle.write(f"registers matched {len(matched)}\n")
        handle.write(f"registers new {len(new)}: {' '.join(new)}\n")
        handle.write(f"registers changed {len(changed)}: {' '.join(matched[name] for name in changed)}\n")
        handle.write(f"cells added {len(cells) + len(ties) + len(taps)} (combinational {len(cone_cells)}, "
                     f"registers {len(new)}, ties {len(ties)}, taps {len(taps)})\n")
        handle.write(f"cells removed {len(dead)}: {' '.join(sorted(dead))}\n")
        handle.write(f"nets added {len(new_nets)}\n")
        handle.write(f"connections {len(connections)}\n")
    print(f"eco_netlist: {len(cells) + len(ties) + len(taps)} cells to add, {len(dead)} to remove, "
          f"{len(new_nets)} nets to add, edits in {arguments.tcl}")


if __name__ == "__main__":
    main()
