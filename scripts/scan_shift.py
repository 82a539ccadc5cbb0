#!/usr/bin/env python3
"""Scan shift simulation of a netlist"""

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time
import traceback

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
MODELS = os.path.join(ROOT, "tb", "models")
BENCH = os.path.join(ROOT, "tb", "scan", "scan_shift_tb.sv")
WRITE_NETLIST = os.path.join(ROOT, "tb", "scan", "write_netlist.tcl")
NETLISTS = os.path.join(ROOT, "build", "scan", "netlists")
BUILD_SECONDS = 1800
RUN_SECONDS = 1800

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[^\s]")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_\w+$")
REGISTER = re.compile(r"^(DFF|DHL|DLL|SDF)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
SPARE = re.compile(r"^\\?spare_r\d+c\d+_")
THRESHOLD = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class Failure(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.aliases = []


# Netlist reading

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_range(stream, position):
    if stream[position] != "[":
        return None, position
    msb = int(stream[position + 1])
    lsb = int(stream[position + 3])
    return (msb, lsb), position + 5


def bits_of(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def read_expression(stream, position, module):
    if stream[position] == "{":
        bits = []
        position += 1
        while stream[position] != "}":
            part, position = read_expression(stream, position, module)
            bits += part
            if stream[position] == ",":
                position += 1
        return bits, position + 1
    word = stream[position]
    position += 1
    if re.match(r"\d+'", word):
        return ["const:%s" % word], position
    if word.startswith("\\"):
        return [word], position
    if stream[position] == "[":
        index = stream[position + 1]
        if stream[position + 2] == ":":
            msb, lsb = int(index), int(stream[position + 3])
            return bits_of(word, (msb, lsb)), position + 5
        return ["%s[%s]" % (word, index)], position + 3
    return bits_of(word, module.width.get(word)), position


def read_netlist(path):
    with open(path) as handle:
        stream = tokens(handle.read())
    modules = {}
    position = 0
    while position < len(stream):
        if stream[position] != "module":
            position += 1
            continue
        module = Module(stream[position + 1])
        position += 2
        if stream[position] == "(":
            while stream[position] != ")":
                if stream[position] not in "(,":
                    module.ports.append(stream[position])
                position += 1
        position = stream.index(";", position) + 1
        while stream[position] != "endmodule":
            word = stream[position]
            if word in ("input", "output", "inout", "wire"):
                width, position = read_range(stream, position + 1)
                while stream[position] != ";":
                    if stream[position] != ",":
                        module.width[stream[position]] = width
                        if word != "wire":
                            module.direction[stream[position]] = word
                    position += 1
                position += 1
            elif word == "assign":
                left, position = read_expression(stream, position + 1, module)
                right, position = read_expression(stream, position + 1, module)
                module.aliases += list(zip(left, right))
                position += 1
            else:
                master = word
                position += 1
                if stream[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(stream[position], 0)
                        position += 1
                        if depth == 0:
                            break
                name = stream[position]
                position += 2
                pins = {}
                while stream[position] != ")":
                    if stream[position] == ".":
                        pin = stream[position + 1]
                        position += 3
                        if stream[position] == ")":
                            pins[pin] = []
                        else:
                            pins[pin], position = read_expression(stream, position, module)
                        position += 1
                    else:
                        position += 1
                module.instances.append((master, name, pins))
                position += 2
        modules[module.name] = module
        position += 1
    return modules


# Connectivity

class Connections:
    def __init__(self, module, modules, cell_ports):
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = {}
        self.outputs = {}
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                if master in modules:
                    pin_bits = bits_of(pin, modules[master].width.get(pin))
                    output = modules[master].direction.get(pin) == "output"
                else:
                    pin_bits = [pin] if len(bits) == 1 else ["%s[%d]" % (pin, index) for index in range(len(bits) - 1, -1, -1)]
                    output = cell_ports.get(master, {}).get(pin) == "output"
                for bit, pin_bit in zip(bits, pin_bits):
                    net = self.find(bit)
                    if output:
                        self.outputs[(name, pin_bit)] = net
                        self.outputs.setdefault((name, None), net)
                    else:
                        self.loads.setdefault(net, []).append((master, name, pin_bit))
        self.output_ports = {}
        for port in module.ports:
            if module.direction.get(port) == "output":
                for bit in bits_of(port, module.width.get(port)):
                    self.output_ports.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def out_net(self, name, pin=None):
        return self.outputs.get((name, pin))


# Chain tracing

def scan_sinks(connections, modules, net, inverted, seen):
    sinks = []
    for bit in connections.output_ports.get(net, []):
        if bit.startswith("scan_out"):
            sinks.append(("port", bit, None, inverted))
    for master, name, pin in connections.loads.get(net, []):
        if SCAN_FLOP.match(master) and pin == "SI":
            sinks.append(("flop", name, master, inverted))
        elif master in modules and pin.startswith("scan_in"):
            sinks.append(("block", name, (master, pin), inverted))
        elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and name not in seen:
            seen.add(name)
            output = connections.out_net(name)
            if output is not None:
                sinks += scan_sinks(connections, modules, output, inverted ^ bool(INVERTER.match(master)), seen)
    return sinks


def trace_chain(level, modules, port_bit, cache):
    """Follow one chain of a module from an input port bit to an output port bit."""
    key = (level, port_bit)
    if key in cache:
        return cache[key]
    connections = cache["connections"][level]
    module = modules[level]
    net = connections.find(port_bit)
    flops = []
    inversions = 0
    blocks = []
    while True:
        sinks = scan_sinks(connections, modules, net, False, set())
        if not sinks:
            raise Failure("%s %s: the chain stops at net %s after %d flops" % (level, port_bit, net, len(flops)))
        if len(sinks) > 1:
            names = ", ".join("%s %s" % (kind, name) for kind, name, _, _ in sinks[:4])
            raise Failure("%s %s: net %s feeds %d scan inputs (%s)" % (level, port_bit, net, len(sinks), names))
        kind, name, detail, inverted = sinks[0]
        inversions += inverted
        if kind == "port":
            break
        if kind == "flop":
            if name in cache["on_chain"][level]:
                raise Failure("%s %s: flop %s is already on %s" % (level, port_bit, name, cache["on_chain"][level][name]))
            cache["on_chain"][level][name] = port_bit
            flops.append(name)
            inversions += 1
            net = connections.out_net(name, "QN")
        else:
            master, pin = detail
            length, block_inversions, exit_bit, _ = trace_chain(master, modules, pin, cache)
            blocks.append((name, master, pin, length))
            inversions += block_inversions
            net = connections.out_net(name, exit_bit)
        if net is None:
            raise Failure("%s %s: %s has no scan output net" % (level, port_bit, name))
    length = len(flops) + sum(block[3] for block in blocks)
    cache[key] = (length, inversions, name, blocks)
    return cache[key]


def count_flops(level, modules):
    total = 0
    for master, _, _ in modules[level].instances:
        if master in modules:
            total += count_flops(master, modules)
        elif SCAN_FLOP.match(master):
            total += 1
    return total


# Netlists from databases

def write_netlist(database):
    if shutil.which("openroad") is None:
        raise Failure("openroad is not installed")
    design = os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(database))))
    stem = os.path.splitext(os.path.basename(database))[0]
    os.makedirs(NETLISTS, exist_ok=True)
    netlist = os.path.join(NETLISTS, "%s_%s.v" % (design, stem) if design else "%s.v" % stem)
    log = netlist[:-2] + ".log"
    if os.path.exists(netlist):
        os.remove(netlist)
    print("write %s from %s" % (os.path.relpath(netlist, ROOT), database), flush=True)
    environment = dict(os.environ, DATABASE=os.path.abspath(database), NETLIST=netlist)
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", WRITE_NETLIST], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise Failure("openroad could not write a netlist from %s, see %s" % (database, log))
    return netlist


# Cell models

def cell_models(masters, folder, flow_home):
    library = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    thresholds = sorted({master.rsplit("_", 1)[1] for master in masters if "_ASAP7_75t_" in master})
    files = []
    for threshold in thresholds:
        if threshold not in THRESHOLD:
            raise Failure("unknown threshold voltage suffix _%s" % threshold)
        found = sorted(glob.glob(os.path.join(library, "asap7sc7p5t_*_%s_TT_nldm_[0-9]*.lib*" % THRESHOLD[threshold])))
        if not found:
            raise Failure("no TT Liberty files for %s in %s" % (THRESHOLD[threshold], library))
        files += found
    output = os.path.join(folder, "cells.v")
    log = os.path.join(folder, "cells.log")
    if not files:
        open(output, "w").close()
        return output, {}
    reads = "; ".join("read_liberty -ignore_miss_func %s" % path for path in files)
    wanted = [master for master in masters if "_ASAP7_75t_" in master]
    script = "%s; select -none; select %s; write_verilog -noattr -selected %s" % (reads, " ".join(wanted), output)
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise Failure("yosys could not write the cell models, see %s" % log)
    return output, read_cell_ports(output)


def read_cell_ports(path):
    ports = {}
    module = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = ports.setdefault(match.group(1), {})
                continue
            match = re.match(r"\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", line)
            if match and module is not None:
                module[match.group(2)] = match.group(1)
    return ports


def own_models():
    models = {}
    for path in sorted(glob.glob(os.path.join(MODELS, "*.sv"))):
        with open(path) as handle:
            text = handle.read()
        for name in re.findall(r"^\s*module\s+(\w+)", text, flags=re.M):
            ports = dict((pin, direction) for direction, pin in
                         re.findall(r"\b(input|output)\s+(?:logic|wire)?\s*(?:\[[^\]]*\]\s*)?(\w+)", text))
            models[name] = (path, ports)
    return models


# Simulation files

def write_wrapper(path, level, module, chains):
    ports = []
    for port in module.ports:
        direction = module.direction.get(port)
        if port in ("scan_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
            ports.append("    .%s (%s)" % (port, port))
        elif direction == "input":
            ports.append("    .%s ('0)" % port)
        else:
            ports.append("    .%s ()" % port)
    with open(path, "w") as handle:
        handle.write("// Scan shift wrapper, written by scripts/scan_shift.py\n\n")
        handle.write("module scan_shift_dut (\n")
        handle.write("  input  logic scan_clk,\n  input  logic scan_en,\n  input  logic test_mode,\n")
        handle.write("  input  logic [%d:0] scan_in,\n  output logic [%d:0] scan_out\n);\n\n" % (chains - 1, chains - 1))
        handle.write("  %s netlist (\n%s\n  );\n\nendmodule\n" % (level, ",\n".join(ports)))


def write_stubs(path, masters):
    with open(path, "w") as handle:
        handle.write("// Clock gate variants and physical cells, written by scripts/scan_shift.py\n")
        for master in sorted(masters):
            if CLOCK_GATE.match(master):
                handle.write("\nmodule %s (output logic GCLK, input logic ENA, input logic SE, input logic CLK);\n"
                             "  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                             "endmodule\n" % master)
            else:
                handle.write("\nmodule %s ();\nendmodule\n" % master)


def pattern_bits(chains, cycles, seed):
    generator = random.Random(seed)
    half = cycles // 2
    rows = []
    for cycle in range(cycles):
        if cycle < half:
            row = [(cycle + chain) % 2 for chain in range(chains)]
        else:
            row = [generator.randint(0, 1) for _ in range(chains)]
        rows.append(row)
    return rows


def run_logged(command, log, cwd, seconds, progress=None):
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(seconds, process.kill)
        timer.start()
        try:
            for line in process.stdout:
                handle.write(line)
                if progress and line.startswith(progress):
                    print("  %s" % line.strip(), flush=True)
            process.wait()
        finally:
            timer.cancel()
            if process.poll() is None:
                process.kill()
    if time.time() - start >= seconds:
        raise Failure("%s ran past %d s, see %s" % (command[0], seconds, log))
    return process.returncode, time.time() - start


def check_trace(trace_path, rows, expected, chains):
    with open(trace_path) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    if len(samples) != len(rows) or any(len(sample) != chains for sample in samples):
        raise Failure("the trace holds %d cycles of scan_out, %d expected" % (len(samples), len(rows)))
    results = []
    for chain in range(chains):
        length, inverted = expected[chain]
        seen = [sample[chains - 1 - chain] for sample in samples]
        driven = [str(row[chain]) for row in rows]

        def wrong(delay, flip):
            flipped = {"0": "1", "1": "0"} if flip else {"0": "0", "1": "1"}
            return (cycle for cycle in range(delay, len(rows)) if seen[cycle] != flipped[driven[cycle - delay]])

        errors = sum(1 for _ in wrong(length, inverted))
        found = None
        if errors:
            # Look for the delay that the chain does show, to tell a short chain from a broken one
            found = next(((delay, flip) for delay in range(1, len(rows) // 2) for flip in (False, True)
                          if next(wrong(delay, flip), None) is None), None)
        results.append((chain, length, inverted, errors, found, len(rows) - length))
    return results


# Main flow

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlists", nargs="+",
                        help="top netlist or database first, then those of its hardened blocks")
    parser.add_argument("--work", help="build folder (default build/scan/<top module>_<netlist name>)")
    # Build serially by default. With three jobs, one build of the top stopped on a truncated
    # header of the lane's hierarchical block and passed when run again unchanged.
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--off-chain", type=int, default=0,
                        help="registers that are not scan flops, such as those that an ECO adds")
    arguments = parser.parse_args()
    start = time.time()
    try:
        passed = check(arguments)
    except Failure as failure:
        print("error: %s" % failure, flush=True)
        passed = False
    except Exception:
        traceback.print_exc(file=sys.stdout)
        passed = False
    print("scan shift took %.0f s" % (time.time() - start))
    print("SCAN SHIFT %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


def check(arguments):
    # Check the tools and inputs
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise Failure("%s is not installed" % tool)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    if not os.path.isdir(os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")):
        raise Failure("no ASAP7 Liberty folder under %s" % flow_home)
    for path in arguments.netlists + [BENCH, WRITE_NETLIST]:
        if not os.path.isfile(path):
            raise Failure("%s does not exist" % path)

    # Write a netlist from each database
    netlists = [write_netlist(path) if path.endswith(".odb") else path for path in arguments.netlists]

    # Read the netlists
    modules = {}
    for path in netlists:
        print("read %s" % path, flush=True)
        for name, module in read_netlist(path).items():
            if name in modules:
                raise Failure("module %s is defined twice" % name)
            modules[name] = module
            print("  module %s: %d instances" % (name, len(module.instances)), flush=True)
    used = {master for module in modules.values() for master, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Failure("expected one top module, found %s" % ", ".join(tops))
    level = tops[0]
    for port in ("scan_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
        if port not in modules[level].direction:
            raise Failure("%s has no port %s" % (level, port))
    scan_width = modules[level].width.get("scan_in")
    chains = 1 if scan_width is None else abs(scan_width[0] - scan_width[1]) + 1
    stem = os.path.splitext(os.path.basename(netlists[0]))[0]
    if not stem.startswith(level):
        stem = "%s_%s" % (level, stem)
    work = os.path.abspath(arguments.work or os.path.join(ROOT, "build", "scan", stem))
    os.makedirs(work, exist_ok=True)

    # Find a model for every master
    print("write cell models", flush=True)
    masters = used - set(modules)
    models = own_models()
    liberty = {master for master in masters if master not in models and not CLOCK_GATE.match(master)}
    cells, cell_ports = cell_models(liberty, work, flow_home)
    stubs = set()
    for master in sorted(masters):
        if master in models:
            cell_ports[master] = models[master][1]
        elif master in cell_ports:
            continue
        elif CLOCK_GATE.match(master):
            stubs.add(master)
            cell_ports[master] = {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"}
        elif PHYSICAL.match(master) and all(not pins for module in modules.values()
                                            for name_master, _, pins in module.instances if name_master == master):
            stubs.add(master)
        else:
            raise Failure("no simulation model for %s" % master)
    if any(CLOCK_GATE.match(master) for master in stubs) and "ICGx1_ASAP7_75t_R" not in models:
        raise Failure("no clock gate model in %s" % MODELS)
    own = len([master for master in masters if master in models])
    print("  %d masters: %d from Liberty, %d own models, %d written here" %
          (len(masters), len(masters) - own - len(stubs), own, len(stubs)), flush=True)

    # Set aside the spare flops that no ECO has connected, since they stay off the chains
    for name, module in modules.items():
        spares = [instance for master, instance, pins in module.instances
                  if SPARE.match(instance) and REGISTER.match(master)
                  and not any(pins.get(pin) for pin, direction in cell_ports.get(master, {}).items()
                              if direction == "output")]
        if spares:
            module.instances = [entry for entry in module.instances if entry[1] not in spares]
            print("  %s: %d unused spare flops set aside" % (name, len(spares)), flush=True)

    # Trace every chain through the netlist
    print("trace %d chains" % chains, flush=True)
    cache = {"connections": {}, "on_chain": {}}
    for name, module in modules.items():
        cache["connections"][name] = Connections(module, modules, cell_ports)
        cache["on_chain"][name] = {}
    expected = []
    for chain in range(chains):
        port_bit = "scan_in" if scan_width is None else "scan_in[%d]" % chain
        length, inversions, exit_bit, blocks = trace_chain(level, modules, port_bit, cache)
        want = "scan_out" if scan_width is None else "scan_out[%d]" % chain
        if exit_bit != want:
            raise Failure("%s leads to %s" % (port_bit, exit_bit))
        if length == 0:
            raise Failure("%s reaches %s through no flop" % (port_bit, exit_bit))
        expected.append((length, inversions % 2 == 1))
        through = ", through %s" % " ".join("%s.%s" % (block[0].lstrip("\\"), block[2]) for block in blocks) if blocks else ""
        print("  chain %2d: %4d flops, %s%s" % (chain, length, "inverting" if inversions % 2 else "direct", through),
              flush=True)
    for name, module in modules.items():
        flops = sum(1 for master, _, _ in module.instances if SCAN_FLOP.match(master))
        on_chain = len(cache["on_chain"][name])
        print("  %s: %d of %d scan flops on a chain" % (name, on_chain, flops), flush=True)
        if on_chain != flops:
            missing = [instance for master, instance, _ in module.instances
                       if SCAN_FLOP.match(master) and instance not in cache["on_chain"][name]]
            raise Failure("%s: %d scan flops are on no chain, first %s" % (name, len(missing), missing[0]))
    # Count the registers that are not scan flops, which no chain can reach
    plain = [(name, instance) for name, module in modules.items() for master, instance, _ in module.instances
             if REGISTER.match(master) and not SCAN_FLOP.match(master)]
    print("  %d registers are not scan flops and lie on no chain, %d expected" % (len(plain), arguments.off_chain),
          flush=True)
    for name, instance in plain[:20]:
        print("    %s %s" % (name, instance.lstrip("\\")), flush=True)
    if len(plain) != arguments.off_chain:
        raise Failure("%d registers are not scan flops, where %d are expected" % (len(plain), arguments.off_chain))
    total = count_flops(level, modules)
    if sum(length for length, _ in expected) != total:
        raise Failure("the chains hold %d flops, the design %d" % (sum(length for length, _ in expected), total))

    # Write the pattern, the wrapper and the stubs
    longest = max(length for length, _ in expected)
    cycles = 2 * (longest + 64)
    rows = pattern_bits(chains, cycles, arguments.seed)
    pattern = os.path.join(work, "pattern.txt")
    with open(pattern, "w") as handle:
        for row in rows:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    wrapper = os.path.join(work, "scan_shift_dut.sv")
    write_wrapper(wrapper, level, modules[level], chains)
    stub_file = os.path.join(work, "stubs.sv")
    write_stubs(stub_file, stubs)

    # Build the simulation
    print("build the simulation with Verilator", flush=True)
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    sources = [cells, stub_file] + [models[master][0] for master in sorted(masters) if master in models]
    if stubs and models.get("ICGx1_ASAP7_75t_R") and models["ICGx1_ASAP7_75t_R"][0] not in sources:
        sources.append(models["ICGx1_ASAP7_75t_R"][0])
    sources += [os.path.abspath(path) for path in netlists] + [wrapper, BENCH]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--timescale", "1ns/1ps", "-O1", "-j", str(arguments.threads), "--top-module", "scan_shift_tb",
               "-GCHAINS=%d" % chains, "-GCYCLES=%d" % cycles, "-Mdir", objects, "-o", "scan_shift"]

    # Build each hardened block once, which halves the build of the top
    blocks = sorted(name for name in modules if name != level)
    if blocks:
        configuration = os.path.join(work, "blocks.vlt")
        with open(configuration, "w") as handle:
            handle.write("`verilator_config\n")
            for block in blocks:
                handle.write('hier_block -module "%s"\n' % block)
        command += ["--hierarchical", configuration]
    command += sources
    code, seconds = run_logged(command, os.path.join(work, "build.log"), work, BUILD_SECONDS)
    binary = os.path.join(objects, "scan_shift")
    if code != 0 or not os.path.exists(binary):
        raise Failure("Verilator build failed, see %s" % os.path.join(work, "build.log"))
    print("  built in %.0f s" % seconds, flush=True)

    # Shift the pattern through
    print("shift %d cycles through %d chains" % (cycles, chains), flush=True)
    trace = os.path.join(work, "trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    code, seconds = run_logged([binary, "+pattern=%s" % pattern, "+trace=%s" % trace],
                               os.path.join(work, "run.log"), work, RUN_SECONDS, progress="shifted")
    if code != 0 or not os.path.exists(trace):
        raise Failure("the simulation stopped with status %d, see %s" % (code, os.path.join(work, "run.log")))
    print("  ran in %.0f s" % seconds, flush=True)

    # Compare each scan_out with the pattern
    failed = 0
    for chain, length, inverted, errors, found, compared in check_trace(trace, rows, expected, chains):
        if errors == 0:
            verdict = "pass"
        else:
            failed += 1
            shown = "no delay matches" if found is None else "shifts with %d cycles, %s" % (
                found[0], "inverted" if found[1] else "direct")
            verdict = "FAIL, %d of %d cycles wrong, %s" % (errors, compared, shown)
        print("  chain %2d: length %4d, %s, %s" % (chain, length, "inverted" if inverted else "direct", verdict),
              flush=True)
    print("%d chains, %d scan flops, longest chain %d" % (chains, total, longest))
    print("%d passed, %d failed" % (chains - failed, failed))
    return failed == 0


if __name__ == "__main__":
    sys.exit(main())
