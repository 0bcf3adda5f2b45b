#!/usr/bin/env python3
# Functional patch from two synthesized netlists

import argparse
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

import numpy as np

WORDS = 256
CLOCK_PINS = {"CLK"}


def fail(message):
    print(f"patch: {message}")
    print("FAIL patch")
    sys.exit(1)


# Liberty functions and pin directions

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = block_text(text, match.end() - 1)
            cells[name] = parse_cell(name, body)
    missing = sorted(set(wanted) - set(cells))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing)}")
    return cells


def block_text(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    fail("unbalanced Liberty group")


def parse_cell(name, body):
    cell = {"inputs": [], "outputs": {}, "kind": "comb"}
    if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
        cell["kind"] = "seq"
    if re.search(r"\bbus\s*\(", body):
        cell["kind"] = "macro"
    for match in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
        pin_body = block_text(body, match.end() - 1)
        pin = match.group(1)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        if not direction:
            continue
        if direction.group(1) == "output":
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
            cell["outputs"][pin] = function.group(1) if function else None
        elif direction.group(1) == "input":
            cell["inputs"].append(pin)
    if cell["kind"] == "comb" and any(function is None for function in cell["outputs"].values()):
        fail(f"{name} has an output without a function")
    return cell


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[!'*&+|^()]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(~{primary()})"
        elif token == "(":
            value = disjunction()
            if take() != ")":
                fail(f"bad function {text}")
        elif token == "1":
            value = "ONES"
        elif token == "0":
            value = "ZEROS"
        else:
            value = f"pins['{token}']"
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    expression = disjunction()
    if position != len(tokens):
        fail(f"bad function {text}")
    return expression


# Gate-level netlists

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        parts = re.findall(r"\\\S+\s|[^,{}\s]+", text[1:-1] + " ")
        return [clean(part) for part in parts]
    return [clean(text)] if text else []


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        text = open(path).read()
        module = re.search(r"\bmodule\s+(\S+)", text)
        if not module:
            fail(f"no module in {path}")
        self.top = module.group(1)
        ranges = {}
        for kind, width, names in re.findall(r"^\s*(input|output|wire)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = clean(name)
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(high, low - 1, -1)] if high >= low else \
                           [f"{name}[{bit}]" for bit in range(high, low + 1)]
                    ranges[name] = bits
                if kind == "input":
                    self.inputs.extend(bits)
                elif kind == "output":
                    self.outputs.extend(bits)
        self.ranges = ranges
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
            self.assigns.append((clean(left), clean(right)))
        body = text[module.end():]
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for cell, name, pins in pattern.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", pins):
                connections[pin] = split_nets(nets)
            self.instances[clean(name)] = {"cell": cell, "pins": connections}
        if not self.instances:
            fail(f"no instances in {path}")

    def bus_bits(self, nets):
        bits = []
        for net in nets:
            bits.extend(self.ranges.get(net, [net]))
        return bits


# Random evaluation of every net from the registers, macros and ports

def source_values(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = np.random.default_rng(seed)
    quarter = WORDS // 4
    draws = generator.integers(0, 2**63, size=(4, WORDS), dtype=np.uint64) * np.uint64(2) \
        + generator.integers(0, 2, size=(4, WORDS), dtype=np.uint64)
    values = draws[0].copy()
    values[quarter:2 * quarter] = (draws[0] & draws[1] & draws[2])[quarter:2 * quarter]
    values[2 * quarter:3 * quarter] = (draws[0] | draws[1] | draws[2])[2 * quarter:3 * quarter]
    values[3 * quarter:] = (draws[0] & draws[1])[3 * quarter:]
    return values


class Evaluation:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.sources = {}
        self.loads = defaultdict(list)
        for name, instance in netlist.instances.items():
            cell = cells[instance["cell"]]
            for pin, nets in instance["pins"].items():
                bits = netlist.bus_bits(nets)
                if pin in cell["outputs"] or (cell["kind"] == "macro" and pin not in cell["inputs"]):
                    for index, net in enumerate(bits):
                        key = f"{name}/{pin}" if len(bits) == 1 else f"{name}/{pin}[{len(bits) - 1 - index}]"
                        self.driver[net] = (name, pin, key)
                else:
                    for net in bits:
                        self.loads[net].append((name, pin))
        for net in netlist.inputs:
            self.sources[net] = f"port/{net}"
        self.values = {}

    def is_source(self, net):
        if net in self.sources:
            return True
        if net not in self.driver:
            return True
        name, pin, key = self.driver[net]
        return self.cells[self.netlist.instances[name]["cell"]]["kind"] != "comb"

    def source_key(self, net):
        if net in self.sources:
            return self.sources[net]
        if net not in self.driver:
            return f"undriven/{net}"
        return self.driver[net][2]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = np.zeros(WORDS, dtype=np.uint64)
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = np.full(WORDS, np.uint64(2**64 - 1))
                stack.pop()
                continue
            if self.is_source(current):
                self.values[current] = source_values(self.source_key(current))
                stack.pop()
                continue
            name, pin, key = self.driver[current]
            instance = self.netlist.instances[name]
            pending = [nets[0] for input_pin, nets in instance["pins"].items()
                       if input_pin in self.cells[instance["cell"]]["inputs"] and nets and nets[0] not in self.values]
            if pending:
                stack.extend(pending)
                continue
            self.evaluate(name)
            stack.pop()
        return self.values[net]

    def evaluate(self, name):
        instance = self.netlist.instances[name]
        cell = self.cells[instance["cell"]]
        pins = {pin: self.values[nets[0]] for pin, nets in instance["pins"].items() if pin in cell["inputs"] and nets}
        for pin in cell["inputs"]:
            if pin not in pins:
                fail(f"{name} has no net on input {pin}")
        for pin, function in cell["outputs"].items():
            nets = instance["pins"].get(pin)
            if not nets:
                continue
            expression = cell.setdefault("compiled", {}).get(pin)
            if expression is None:
                expression = compile(compile_function(function), pin, "eval")
                cell["compiled"][pin] = expression
            self.values[nets[0]] = eval(expression, {"ONES": np.full(WORDS, np.uint64(2**64 - 1)),
                                                     "ZEROS": np.zeros(WORDS, dtype=np.uint64), "pins": pins})

    def signature(self, net):
        return hashlib.sha256(self.value(net).tobytes()).hexdigest()


# Sinks: data pins of registers, clock gates and macros, and output ports

def sinks(netlist, cells):
    found = {}
    for name, instance in netlist.instances.items():
        cell = cells[instance["cell"]]
        if cell["kind"] == "comb":
            continue
        for pin in cell["inputs"]:
            if pin in CLOCK_PINS or pin.lower() == "clk" or pin not in instance["pins"]:
                continue
            bits = netlist.bus_bits(instance["pins"][pin])
            for index, net in enumerate(bits):
                key = f"{name}/{pin}" if len(bits) == 1 else f"{name}/{pin}[{len(bits) - 1 - index}]"
                found[key] = net
    for net in netlist.outputs:
        found[f"port/{net}"] = net
    for left, right in netlist.assigns:
        if left in netlist.outputs:
            found[f"port/{left}"] = right
    return found


# Combinational proof of pairs of nets, the released netlist against the
# patched one, with registers, macros and ports as shared free inputs

def cone_instances(evaluation, nets):
    found = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or evaluation.is_source(net):
            continue
        seen.add(net)
        name = evaluation.driver[net][0]
        if name in found:
            continue
        found.add(name)
        instance = evaluation.netlist.instances[name]
        for pin, pin_nets in instance["pins"].items():
            if pin in evaluation.cells[instance["cell"]]["inputs"]:
                stack.extend(pin_nets[:1])
    return found


def write_module(path, module, evaluation, outputs, inputs, prefix):
    netlist = evaluation.netlist
    names = {}

    def wire(net):
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            return net
        if net not in names:
            names[net] = f"{prefix}w{len(names)}"
        return names[net]

    instances = cone_instances(evaluation, [net for _, net in outputs])
    lines = []
    for index, name in enumerate(sorted(instances)):
        instance = netlist.instances[name]
        cell = evaluation.cells[instance["cell"]]
        pins = ", ".join(f".{pin}({wire(nets[0])})" for pin, nets in sorted(instance["pins"].items())
                         if nets and (pin in cell["inputs"] or pin in cell["outputs"]))
        lines.append(f"  {instance['cell']} {prefix}c{index} ({pins});")
    assigns = []
    for net in list(names):
        if evaluation.is_source(net):
            assigns.append(f"  assign {names[net]} = {inputs[evaluation.source_key(net)]};")
    for port, net in outputs:
        if evaluation.is_source(net):
            assigns.append(f"  assign {port} = {inputs[evaluation.source_key(net)]};")
        else:
            assigns.append(f"  assign {port} = {wire(net)};")
    with open(path, "w") as handle:
        ports = [f"input {port}" for port in sorted(inputs.values())] + [f"output {port}" for port, _ in outputs]
        handle.write(f"module {module} ({', '.join(ports)});\n")
        for net in names.values():
            handle.write(f"  wire {net};\n")
        handle.write("\n".join(lines + assigns) + "\nendmodule\n")


def prove_pairs(pairs, old_eval, new_eval, liberty, folder):
    if not pairs:
        return set()
    os.makedirs(folder, exist_ok=True)
    keys = set()
    for old_net, new_net in pairs:
        for evaluation, net in ((old_eval, old_net), (new_eval, new_net)):
            for name in cone_instances(evaluation, [net]):
                instance = evaluation.netlist.instances[name]
                for pin, nets in instance["pins"].items():
                    if pin in evaluation.cells[instance["cell"]]["inputs"] and evaluation.is_source(nets[0]):
                        keys.add(evaluation.source_key(nets[0]))
            if evaluation.is_source(net):
                keys.add(evaluation.source_key(net))
    inputs = {key: f"i{index}" for index, key in enumerate(sorted(keys))}
    write_module(f"{folder}/released.v", "released", old_eval,
                 [(f"p{index}", pair[0]) for index, pair in enumerate(pairs)], inputs, "a")
    write_module(f"{folder}/patched.v", "patched", new_eval,
                 [(f"p{index}", pair[1]) for index, pair in enumerate(pairs)], inputs, "b")

    # Join the two into a miter whose outputs are the pairs' differences
    ports = sorted(inputs.values())
    with open(f"{folder}/miter.v", "w") as handle:
        handle.write(f"module miter ({', '.join(f'input {port}' for port in ports)}, output [{len(pairs) - 1}:0] differ);\n")
        handle.write(f"  wire [{len(pairs) - 1}:0] released_out, patched_out;\n")
        connections = ", ".join(f".{port}({port})" for port in ports)
        outputs = ", ".join(f".p{index}(released_out[{index}])" for index in range(len(pairs)))
        handle.write(f"  released released_copy ({connections}, {outputs});\n")
        outputs = ", ".join(f".p{index}(patched_out[{index}])" for index in range(len(pairs)))
        handle.write(f"  patched patched_copy ({connections}, {outputs});\n")
        handle.write("  assign differ = released_out ^ patched_out;\nendmodule\n")

    # Write the miter as an and-inverter graph, sweep it with SAT, and read
    # which differences are constant zero
    libraries = []
    for index, path in enumerate(liberty):
        if re.search(r"_(AO|OA|SIMPLE|INVBUF)_", os.path.basename(path)):
            copy = f"{folder}/cells{index}.lib"
            with open(copy, "w") as handle:
                handle.write(open_text(path).read())
            libraries.append(copy)
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
    script += (f"read_verilog {folder}/released.v {folder}/patched.v {folder}/miter.v; hierarchy -top miter; "
               f"flatten; techmap; opt_clean; aigmap; write_aiger -map {folder}/miter.map {folder}/miter.aig")
    print(f"patch: proving {len(pairs)} pairs of nets, logs in {folder}")
    with open(f"{folder}/miter.log", "w") as log:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not os.path.exists(f"{folder}/miter.aig"):
        fail(f"the miter was not written, see {folder}/miter.log")
    with open(f"{folder}/sweep.log", "w") as log:
        result = subprocess.run(["yosys-abc", "-c", f"read_aiger {folder}/miter.aig; strash; dc2; fraig; "
                                 f"print_stats; write_aiger {folder}/swept.aig"],
                                stdout=log, stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not os.path.exists(f"{folder}/swept.aig"):
        fail(f"the sweep did not run, see {folder}/sweep.log")

    # Map each output of the swept graph back to its pair
    order = {}
    for line in open(f"{folder}/miter.map"):
        words = line.split()
        if words and words[0] == "output":
            order[int(words[1])] = int(words[2])
    with open(f"{folder}/swept.aig", "rb") as handle:
        header = handle.readline().split()
        if header[0] != b"aig":
            fail(f"{folder}/swept.aig is not a binary graph")
        latches, outputs = int(header[3]), int(header[4])
        if latches != 0 or outputs != len(pairs) or len(order) != len(pairs):
            fail(f"{folder}/swept.aig has {outputs} outputs and {latches} latches for {len(pairs)} pairs")
        literals = [int(handle.readline()) for _ in range(outputs)]
    unproven = {order[index] for index, literal in enumerate(literals) if literal != 0}
    print(f"patch: {len(pairs) - len(unproven)} pairs proved equal, {len(unproven)} not")
    return unproven


def structure_hashes(evaluation):
    memo = {}
    netlist = evaluation.netlist

    def shash(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if evaluation.is_source(current):
                memo[current] = hashlib.sha1(evaluation.source_key(current).encode()).hexdigest()
                stack.pop()
                continue
            name, pin, key = evaluation.driver[current]
            instance = netlist.instances[name]
            inputs = [(input_pin, nets[0]) for input_pin, nets in instance["pins"].items()
                      if input_pin in evaluation.cells[instance["cell"]]["inputs"]]
            pending = [input_net for _, input_net in inputs if input_net not in memo]
            if pending:
                stack.extend(pending)
                continue
            text = instance["cell"] + "/" + pin + "|" + "|".join(f"{input_pin}={memo[input_net]}"
                                                                 for input_pin, input_net in sorted(inputs))
            memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return memo[net]

    return shash


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the released RTL")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the layout to patch")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="patch file for the layout session")
    parser.add_argument("--report", required=True)
    parser.add_argument("--proof", required=True, help="folder for the equivalence proof")
    parser.add_argument("--prefix", default="eco", help="name prefix of the new cells and nets, one for each ECO")
    arguments = parser.parse_args()

    print(f"patch: reading {arguments.old}, {arguments.new} and {arguments.layout}")
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    layout = Netlist(arguments.layout)
    wanted = {instance["cell"] for netlist in (old, new, layout) for instance in netlist.instances.values()}
    cells = read_liberty(arguments.liberty, wanted)
    layout_eval = Evaluation(layout, cells)
    old_eval = Evaluation(old, cells)
    new_eval = Evaluation(new, cells)

    # Compare every sink of the two netlists
    old_sinks = sinks(old, cells)
    new_sinks = sinks(new, cells)
    removed = sorted(set(old_sinks) - set(new_sinks))
    added = sorted(set(new_sinks) - set(old_sinks))
    changed = []
    alike = []
    for key in sorted(set(old_sinks) & set(new_sinks)):
        if old_eval.signature(old_sinks[key]) != new_eval.signature(new_sinks[key]):
            changed.append(key)
        else:
            alike.append(key)
    print(f"patch: {len(new_sinks)} sinks compared, {len(changed)} differ in simulation, {len(added)} added, "
          f"{len(removed)} removed")

    if removed:
        fail(f"the patched netlist lacks sinks of the released one, such as {removed[0]}")
    new_registers = sorted({key.rsplit("/", 1)[0] for key in added if not key.startswith("port/")})
    for name in new_registers:
        if name in old.instances:
            fail(f"{name} gains a pin")
        if cells[new.instances[name]["cell"]]["kind"] != "seq":
            fail(f"{name} is a new instance that is neither a register nor a clock gate")
    if any(key.startswith("port/") for key in added):
        fail("the patched netlist adds ports")

    # Prove the sinks that simulation found alike, unless their cones are built
    # alike, and take every unproven one as changed
    old_shape = structure_hashes(old_eval)
    new_shape = structure_hashes(new_eval)
    to_prove = [key for key in alike if old_shape(old_sinks[key]) != new_shape(new_sinks[key])]
    print(f"patch: {len(alike) - len(to_prove)} alike sinks have cones built alike")
    # The sinks that simulation found different go into the same run, and
    # each of them must stay unproven, or the run proves nothing
    differing = list(changed)
    unproven = prove_pairs([(old_sinks[key], new_sinks[key]) for key in to_prove + differing], old_eval, new_eval,
                           arguments.liberty, f"{arguments.proof}/sinks")
    for index, key in enumerate(differing):
        if len(to_prove) + index not in unproven:
            fail(f"the proof took {key} as unchanged, which simulation showed to differ")
    unproven_sinks = sorted(to_prove[index] for index in unproven if index < len(to_prove))
    changed = sorted(changed + unproven_sinks)
    print(f"patch: {len(changed)} sinks changed, {len(unproven_sinks)} of them unproven though alike in simulation")
    if any(key.startswith("port/") for key in changed):
        fail("the patched netlist changes an output port's logic")

    # Find nets of the layout that the patch's cones may take, by simulation
    # of the layout netlist itself, and keep those that are proved equal
    # Repair renames, splits and inverts nets of the synthesis netlist, so a
    # net is taken only as the layout has it.
    candidates = {}
    for net in sorted(layout_eval.driver):
        name, pin, key = layout_eval.driver[net]
        if cells[layout.instances[name]["cell"]]["kind"] == "comb":
            candidates.setdefault(layout_eval.signature(net), net)
    roots = [new_sinks[key] for key in changed]
    for name in new_registers:
        instance = new.instances[name]
        roots.extend(nets[0] for pin, nets in instance["pins"].items()
                     if pin in cells[instance["cell"]]["inputs"] and pin not in CLOCK_PINS)
    cone_nets = set()
    for name in cone_instances(new_eval, roots):
        instance = new.instances[name]
        cone_nets.update(nets[0] for pin, nets in instance["pins"].items()
                         if pin in cells[instance["cell"]]["outputs"] and nets)
    reuse_pairs = []
    known = {}
    for net in sorted(cone_nets):
        signature = new_eval.signature(net)
        if signature in candidates:
            reuse_pairs.append((candidates[signature], net))
    unproven = prove_pairs(reuse_pairs, layout_eval, new_eval, arguments.liberty, f"{arguments.proof}/nets")
    for index, (layout_net, new_net) in enumerate(reuse_pairs):
        if index not in unproven:
            known[new_net] = layout_net
    print(f"patch: {len(known)} nets of the layout proved equal to nets of the patch's cones, "
          f"{len(unproven)} candidates unproven")

    # Copy the cone of every changed or added sink, up to registers, ports,
    # macros and nets that the layout already has
    created = {}
    created_nets = set()
    reused = {}
    boundary = {}
    order = []

    def reference(net):
        if net in created_nets:
            return ["new", f"{arguments.prefix}_net_{net}"]
        if net in reused:
            return ["net", reused[net]]
        if net in boundary:
            return boundary[net]
        if new_eval.is_source(net):
            key = new_eval.source_key(net)
            if key.startswith("port/"):
                boundary[net] = ["port", key[5:]]
            elif key.startswith("undriven/"):
                fail(f"net {net} of the patched netlist has no driver")
            else:
                owner, pin = key.rsplit("/", 1)
                if owner not in layout.instances and owner not in new_registers:
                    fail(f"{owner} drives the patch but is not in the layout")
                boundary[net] = ["pin", owner, pin]
            return boundary[net]
        if net in known:
            reused[net] = known[net]
            return ["net", reused[net]]
        name, pin, key = new_eval.driver[net]
        if name not in created:
            created[name] = None
            instance = new.instances[name]
            connections = {}
            for input_pin, nets in instance["pins"].items():
                if input_pin in cells[instance["cell"]]["inputs"]:
                    connections[input_pin] = reference(nets[0])
            for output_pin in cells[instance["cell"]]["outputs"]:
                nets = instance["pins"].get(output_pin)
                if nets:
                    created_nets.add(nets[0])
                    connections[output_pin] = ["new", f"{arguments.prefix}_net_{nets[0]}"]
            created[name] = {"cell": instance["cell"], "pins": connections}
            order.append(name)
        return ["new", f"{arguments.prefix}_net_{net}"]

    sys.setrecursionlimit(100000)
    rewires = []
    for key in changed:
        owner, pin = key.rsplit("/", 1)
        rewires.append([owner, pin, reference(new_sinks[key])])
    registers = []
    for name in new_registers:
        instance = new.instances[name]
        connections = {}
        for pin, nets in instance["pins"].items():
            if pin in cells[instance["cell"]]["inputs"] and pin not in CLOCK_PINS:
                connections[pin] = reference(nets[0])
        clock_net = instance["pins"]["CLK"][0]
        siblings = sorted(load for load, load_pin in new_eval.loads[clock_net]
                          if load_pin == "CLK" and load in layout.instances and "QN" in layout.instances[load]["pins"])
        if not siblings:
            fail(f"no register of the layout shares the clock of {name}")
        outputs = {pin: nets[0] for pin, nets in instance["pins"].items() if pin in cells[instance["cell"]]["outputs"]}
        registers.append({"name": name, "cell": instance["cell"], "pins": connections,
                          "siblings": siblings, "outputs": {pin: f"{arguments.prefix}_net_{net}" for pin, net in outputs.items()}})
        for net in outputs.values():
            created_nets.add(net)

    # Name the new register outputs that the patch reads
    for net, item in list(boundary.items()):
        if item[0] == "pin" and item[1] in new_registers:
            boundary[net] = ["new", f"{arguments.prefix}_net_{net}"]
    for name in order:
        for pin, item in created[name]["pins"].items():
            if item[0] == "pin" and item[1] in new_registers:
                created[name]["pins"][pin] = ["new", f"{arguments.prefix}_net_{new.instances[item[1]]['pins'][item[2]][0]}"]
    for register in registers:
        for pin, item in register["pins"].items():
            if item[0] == "pin" and item[1] in new_registers:
                register["pins"][pin] = ["new", f"{arguments.prefix}_net_{new.instances[item[1]]['pins'][item[2]][0]}"]
    for rewire in rewires:
        item = rewire[2]
        if item[0] == "pin" and item[1] in new_registers:
            rewire[2] = ["new", f"{arguments.prefix}_net_{new.instances[item[1]]['pins'][item[2]][0]}"]

    # Write the patch for the layout session
    with open(arguments.out, "w") as handle:
        handle.write("# Functional patch, written by eco/func/patch_cones.py\n")
        for name in order:
            item = created[name]
            handle.write(f"lappend patch_cells [list {{{arguments.prefix}_{name}}} {item['cell']} {{{tcl_pins(item['pins'])}}}]\n")
        for register in registers:
            handle.write(f"lappend patch_registers [list {{{db_name(register['name'])}}} {register['cell']} "
                         f"{{{tcl_pins(register['pins'])}}} {{{tcl_pins({pin: ['new', net] for pin, net in register['outputs'].items()})}}} "
                         f"{{{' '.join('{' + db_name(sibling) + '}' for sibling in register['siblings'])}}}]\n")
        for owner, pin, item in rewires:
            handle.write(f"lappend patch_rewires [list {{{db_name(owner)}}} {pin} {{{' '.join('{' + part + '}' for part in db_reference(item))}}}]\n")

    summary = {
        "changed_sinks": changed,
        "new_registers": new_registers,
        "cells": len(order),
        "cells_by_master": dict(sorted(defaultdict(int, {}).items())),
        "reused_nets": len(reused),
    }
    by_master = defaultdict(int)
    for name in order:
        by_master[created[name]["cell"]] += 1
    summary["cells_by_master"] = dict(sorted(by_master.items()))
    with open(arguments.report, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"patch: {len(changed)} sinks rewired, {len(new_registers)} new registers, {len(order)} new logic cells, "
          f"{len(reused)} nets reused")
    for key in changed:
        print(f"patch: changed {key}")
    for name in new_registers:
        print(f"patch: new register {name}")
    print(f"patch: wrote {arguments.out}")


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def db_reference(item):
    if item[0] in ("pin", "net"):
        return [item[0], db_name(item[1])] + item[2:]
    return item


def tcl_pins(pins):
    parts = []
    for pin, item in sorted(pins.items()):
        parts.append("{" + pin + " {" + " ".join("{" + part + "}" for part in db_reference(item)) + "}}")
    return " ".join(parts)


if __name__ == "__main__":
    main()
