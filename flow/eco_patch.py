#!/usr/bin/env python3
"""Functional patch between a routed start and the synthesized netlist of new RTL.

Compares the logic in front of every register of the changed modules in
the start's routed netlist (written from its database) and in the new
synthesized netlist. Where it differs, the new logic is written out as a
patch for the ECO stage, down to nets of the routed start that compute
the same. Layout renames and rewires nets freely, so a net is matched by
what it computes in the routed netlist, never by its synthesized name.

Two nets are first paired when they agree on 8,192 random patterns of
the ports, register outputs and constants, drawn at densities from one
in 32 to 31 in 32 so that wide compares also fire. Every pairing that the
patch uses, and every endpoint that it leaves alone, is then proved by
the equivalence checker over the same leaves, in batches. The patched
netlist is proved equal to the new RTL after the ECO as well.

The patch is a Tcl file of calls to the ECO stage's procedures.
"""

import argparse
import gzip
import os
import subprocess
import tempfile
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
TIE = re.compile(r"^TIE(HI|LO)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-F]+|\[\d+(?::\d+)?\]|[().,;{}]|\S")


def fail(message):
    print(f"eco patch: FAIL {message}")
    sys.exit(1)


def cell_kind(master):
    """Function class of a kit cell: the name without drive and flavour."""
    base = master.split("_ASAP7")[0]
    return re.sub(r"x(p\d+|\d+)f?$", "", base)


def base_name(name):
    """A register's name without the suffix that its inferred type adds."""
    return SUFFIX.sub("", name)


class Netlist:
    """A flat structural netlist: ports, instances and their pin nets."""

    def __init__(self, path, directions, blocks):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.masters = {}
        self.drivers = {}
        self.loads = {}
        self.directions = directions
        self.blocks = blocks
        self._read(path)

    def _read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "wire", "inout"):
                self._declare(head, tokens[1:])
            elif head == "assign":
                fail(f"{path}: assign statements are not handled")
            else:
                self._instance(tokens)

    def _declare(self, kind, tokens):
        width = None
        names = []
        for token in tokens:
            if token.startswith("["):
                width = token
            elif token not in (",",):
                names.append(token.lstrip("\\"))
        if kind == "wire":
            return
        bits = []
        for name in names:
            if width:
                msb, lsb = (int(v) for v in width[1:-1].split(":"))
                step = -1 if msb >= lsb else 1
                bits += [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            else:
                bits.append(name)
        if kind == "input":
            self.inputs += bits
        elif kind == "output":
            self.outputs += bits
        else:
            fail(f"{self.path}: inout port {names}")

    def _instance(self, tokens):
        master = tokens[0]
        name = tokens[1].lstrip("\\")
        if tokens[2] != "(":
            fail(f"{self.path}: cannot read the statement of {name}")
        pins = {}
        i = 3
        while i < len(tokens) and tokens[i] != ")":
            if tokens[i] == ",":
                i += 1
                continue
            if tokens[i] != "." or tokens[i + 2] != "(":
                fail(f"{self.path}: cannot read a pin of {name}")
            pin = tokens[i + 1]
            i += 3
            net_tokens = []
            while tokens[i] != ")":
                net_tokens.append(tokens[i])
                i += 1
            i += 1
            if not net_tokens:
                continue
            # A macro's bus pin takes a concatenation of single bits, most significant first
            if net_tokens[0] == "{" and net_tokens[-1] == "}":
                bits = []
                for token in net_tokens[1:-1]:
                    if token == ",":
                        continue
                    if token.startswith("["):
                        if not bits:
                            fail(f"{self.path}: {name}/{pin} has an expression the patch does not handle")
                        bits[-1] += token
                    else:
                        bits.append(token.lstrip("\\"))
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
                continue
            net = net_tokens[0].lstrip("\\")
            if len(net_tokens) == 2 and net_tokens[1].startswith("["):
                net += net_tokens[1]
            elif len(net_tokens) != 1:
                fail(f"{self.path}: {name}/{pin} has an expression the patch does not handle: {' '.join(net_tokens)}")
            pins[pin] = net
        if master not in self.directions:
            fail(f"{self.path}: no pin directions for {master}")
        self.instances[name] = pins
        self.masters[name] = master
        for pin, net in pins.items():
            direction = self.directions[master].get(pin)
            if direction is None:
                fail(f"{self.path}: {master} has no pin {pin}")
            if direction == "OUTPUT":
                if net in self.drivers:
                    fail(f"{self.path}: net {net} has two drivers")
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def is_sequential(self, name):
        master = self.masters[name]
        return bool(SEQUENTIAL.match(master)) or master in self.blocks

    def endpoints(self):
        """Every input pin of a register, clock gate or macro, and every output port, with its net."""
        points = {}
        for name, pins in self.instances.items():
            if not self.is_sequential(name):
                continue
            key = base_name(name) if not self.masters[name] in self.blocks else name
            scan = self.masters[name].startswith("SDF")
            for pin, net in pins.items():
                if scan and pin in ("SE", "SI"):
                    continue
                if self.directions[self.masters[name]][pin] != "OUTPUT":
                    points[("pin", key, pin)] = net
        for port in self.outputs:
            points[("port", port)] = port
        return points


PATTERNS = 8192
MAX_CANDIDATES = 4
DENSITIES = ((1, False), (2, False), (2, True), (3, False), (3, True), (5, False), (5, True), (1, True))


def read_functions(paths):
    """Output functions of the kit's cells, from Liberty, as Python expressions on bit vectors."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lines:
            for line in lines:
                found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    text = found.group(1)
                    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    functions[(cell, pin)] = compile(text.strip(), f"{cell}/{pin}", "eval")
    return functions


class Simulation:
    """Value of every net on the random patterns, common leaves alike in both netlists."""

    def __init__(self, netlist, functions, leaves):
        self.netlist = netlist
        self.functions = functions
        self.leaves = leaves
        self.memo = {}
        self.inputs = set(netlist.inputs)
        self.mask = (1 << PATTERNS) - 1

    def leaf(self, net):
        netlist = self.netlist
        if net in self.inputs:
            return ("port", net)
        if net in ("1'b0", "1'b1"):
            return ("const", net[-1])
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        master = netlist.masters[name]
        if netlist.is_sequential(name):
            key = name if master in netlist.blocks else base_name(name)
            return ("seq", key, pin)
        if TIE.match(master):
            return ("const", "1" if master.startswith("TIEHI") else "0")
        return None

    def leaf_value(self, leaf):
        if leaf[0] == "const":
            return self.mask if leaf[1] == "1" else 0
        if leaf[0] == "undriven":
            return 0
        if leaf not in self.leaves:
            self.leaves[leaf] = random_pattern()
        return self.leaves[leaf]

    def of(self, net):
        """Value of a net, computed without recursion."""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        netlist = self.netlist
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, out_pin = netlist.drivers[current]
            master = netlist.masters[name]
            pins = netlist.instances[name]
            inputs = {pin: n for pin, n in pins.items() if netlist.directions[master][pin] != "OUTPUT"}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack += missing
                continue
            function = self.functions.get((master, out_pin))
            if function is None:
                fail(f"{netlist.path}: no function for {master}/{out_pin}")
            values = {pin: self.memo[n] for pin, n in inputs.items()}
            self.memo[current] = eval(function, {}, values) & self.mask
            stack.pop()
        return self.memo[net]


class Batch:
    """Proves pairs of nets equal, a start net against a new one, with the equivalence checker.

    Each pair becomes one output of two combinational modules over the
    common leaves. Outputs that the checker finds different are dropped
    and the rest checked again, until it finds the rest equivalent. An
    output that it only suspects is dropped as well, which can cost the
    patch a few cells but never its correctness.
    """

    def __init__(self, start_sim, new_sim, command, work):
        self.sims = {"start": start_sim, "new": new_sim}
        self.command = command
        self.work = work
        self.runs = 0
        self.leaf_names = {}

    def _cone(self, side, nets):
        sim = self.sims[side]
        netlist = sim.netlist
        cells = set()
        leaves = set()
        seen = set()
        stack = list(nets)
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = sim.leaf(current)
            if leaf is not None:
                if leaf[0] not in ("const", "undriven"):
                    leaves.add(leaf)
                continue
            name, _ = netlist.drivers[current]
            cells.add(name)
            master = netlist.masters[name]
            stack += [n for pin, n in netlist.instances[name].items() if netlist.directions[master][pin] != "OUTPUT"]
        return cells, leaves

    def _write(self, side, nets, leaves, path):
        sim = self.sims[side]
        netlist = sim.netlist
        cells, _ = self._cone(side, nets)

        def name_of(net):
            return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", net)

        def signal(net):
            leaf = sim.leaf(net)
            if leaf is None:
                return name_of(net)
            if leaf[0] == "const":
                return "1'b1" if leaf[1] == "1" else "1'b0"
            if leaf[0] == "undriven":
                return "1'b0"
            return self.leaf_names[leaf]

        inputs = [self.leaf_names[leaf] for leaf in sorted(leaves)]
        outputs = [f"o{index}" for index in range(len(nets))]
        lines = [f"module cones({', '.join(inputs + outputs)});"]
        lines += [f"  input {name};" for name in inputs]
        lines += [f"  output {name};" for name in outputs]
        body = []
        wires = set()
        for cell in sorted(cells):
            master = netlist.masters[cell]
            pins = []
            for pin, net in sorted(netlist.instances[cell].items()):
                if netlist.directions[master][pin] == "OUTPUT":
                    wires.add(name_of(net))
                    pins.append(f".{pin}({name_of(net)})")
                else:
                    pins.append(f".{pin}({signal(net)})")
            body.append(f"  {master} {name_of(cell)} ({', '.join(pins)});")
        lines += [f"  wire {wire};" for wire in sorted(wires)]
        lines += body
        lines += [f"  assign o{index} = {signal(net)};" for index, net in enumerate(nets)]
        lines.append("endmodule")
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")

    def equal_pairs(self, pairs):
        """The pairs (start net, new net) proved equal."""
        pending = list(pairs)
        while pending:
            start_nets = [pair[0] for pair in pending]
            new_nets = [pair[1] for pair in pending]
            _, start_leaves = self._cone("start", start_nets)
            _, new_leaves = self._cone("new", new_nets)
            leaves = start_leaves | new_leaves
            for leaf in sorted(leaves):
                self.leaf_names.setdefault(leaf, f"leaf{len(self.leaf_names)}")
            run = os.path.join(self.work, f"run{self.runs}")
            os.makedirs(run, exist_ok=True)
            self._write("new", new_nets, leaves, os.path.join(run, "golden.v"))
            self._write("start", start_nets, leaves, os.path.join(run, "candidate.v"))
            self.runs += 1
            result = subprocess.run([self.command, os.path.join(run, "golden.v"), os.path.join(run, "candidate.v"), "cones", run],
                                    capture_output=True, text=True)
            lines = result.stdout.split()
            if result.returncode != 0 or not lines or lines[0] not in ("EQUIVALENT", "DIFFERENT"):
                fail(f"the equivalence check in {run} gave no answer: {result.stdout[-300:]} {result.stderr[-300:]}")
            if lines[0] == "EQUIVALENT":
                return pending
            different = set()
            for word in lines[1:]:
                if not re.fullmatch(r"o\d+", word) or int(word[1:]) >= len(pending):
                    fail(f"the equivalence check in {run} named an unknown output {word}")
                different.add(int(word[1:]))
            pending = [pair for index, pair in enumerate(pending) if index not in different]
        return []


def random_pattern():
    """Patterns at densities of one half, a quarter, an eighth and a thirty-second, and their complements."""
    size = PATTERNS // len(DENSITIES)
    value = 0
    for chunk, (words, inverted) in enumerate(DENSITIES):
        bits = (1 << size) - 1
        for _ in range(words):
            bits &= RANDOM.getrandbits(size)
        if inverted:
            bits ^= (1 << size) - 1
        value |= bits << (chunk * size)
    return value


RANDOM = random.Random(1)


def read_lef_directions(paths):
    directions = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "CLASS" and macro and len(words) > 1 and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";").strip()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions, blocks


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--database", required=True, help="netlist written from the start's routed database")
    parser.add_argument("--lef", action="append", required=True, help="LEF files for pin directions")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files for cell functions")
    parser.add_argument("--equivalence", required=True,
                        help="command that checks two combinational modules output by output")
    parser.add_argument("--work", required=True, help="folder for the equivalence runs")
    parser.add_argument("--scope", action="append", required=True,
                        help="name prefix of the registers whose RTL changed (repeat for each module)")
    parser.add_argument("--ignore-port", action="append", default=[],
                        help="name prefix of output ports that layout adds logic to, such as scan outputs")
    parser.add_argument("--out", required=True, help="Tcl patch to write")
    args = parser.parse_args()

    directions, blocks = read_lef_directions(args.lef)
    start = Netlist(args.database, directions, blocks)
    new = Netlist(args.new, directions, blocks)
    if sorted(start.inputs) != sorted(new.inputs) or sorted(start.outputs) != sorted(new.outputs):
        fail("the two netlists have different ports")

    functions = read_functions(args.lib)
    leaves = {}
    start_sigs = Simulation(start, functions, leaves)
    new_sigs = Simulation(new, functions, leaves)
    start_points = start.endpoints()
    new_points = new.endpoints()

    # Sequential cells on each side, by the name that both share
    start_seq = {base_name(n) if start.masters[n] not in blocks else n: n for n in start.instances if start.is_sequential(n)}
    new_seq = {base_name(n) if new.masters[n] not in blocks else n: n for n in new.instances if new.is_sequential(n)}
    removed = sorted(set(start_seq) - set(new_seq))
    added = sorted(set(new_seq) - set(start_seq))
    for key in set(start_seq) & set(new_seq):
        if start.masters[start_seq[key]] != new.masters[new_seq[key]] and (start.masters[start_seq[key]] in blocks or new.masters[new_seq[key]] in blocks):
            fail(f"macro {key} changed its master")

    # Endpoints whose logic differs
    # Registers and ports outside the changed modules
    # Their RTL is the start's and they read no logic of the changed modules
    # but registers, which keep their names, so their logic is the start's
    # whatever synthesis made of it this time. The equivalence proof of the
    # patched netlist checks that.
    def in_scope(name):
        return any(name.startswith(prefix) for prefix in args.scope)

    for key in removed + added:
        if not in_scope(key):
            fail(f"register {key} appears or disappears outside the changed modules")

    # An endpoint changes when the patterns tell the two apart, or the equivalence check does.
    # A new register takes its clock from the place it is given, so only its data pins count here.
    os.makedirs(args.work, exist_ok=True)
    batch = Batch(start_sigs, new_sigs, args.equivalence, tempfile.mkdtemp(prefix="patch_", dir=args.work))
    changed = []
    alike = []
    for key, net in sorted(new_points.items()):
        if key[0] == "pin" and not in_scope(key[1]):
            continue
        if key[0] == "port" and any(key[1].startswith(prefix) for prefix in args.ignore_port):
            continue
        if key[0] == "pin" and key[1] in added and key[2] == "CLK":
            continue
        if key not in start_points or start_sigs.of(start_points[key]) != new_sigs.of(net):
            changed.append(key)
        else:
            alike.append(key)
    proved = set(batch.equal_pairs([(start_points[key], new_points[key]) for key in alike]))
    for key in alike:
        if (start_points[key], new_points[key]) not in proved:
            changed.append(key)
            print(f"eco patch: {key[1]}/{key[2]} agrees on the random patterns but not in the equivalence check")
    changed.sort()
    for key in changed:
        if key[0] == "port":
            fail(f"output port {key[1]} changes its logic; the patch handles register, clock gate and macro pins only")
        if key[1] in new_seq and new.masters[new_seq[key[1]]] in blocks:
            fail(f"macro pin {key[1]}/{key[2]} changes its logic")
        if key[2] == "CLK" or SEQUENTIAL.match(new.masters[new_seq[key[1]]]).group(1) == "ICG":
            fail(f"clock or clock gate pin {key[1]}/{key[2]} changes; the patch handles data pins only")

    # Nets of the routed start, by their values on the patterns
    by_value = {}
    for net in sorted(set(start.drivers) | set(start.inputs)):
        by_value.setdefault(start_sigs.of(net), []).append(net)

    # Nets of the changed logic that a start net may compute, proved in one batch
    # A net that the patterns leave constant, or that many start nets match, says too little to be worth a proof.
    cone_cells, _ = batch._cone("new", [new_points[key] for key in changed])
    candidates = []
    for cell in sorted(cone_cells):
        for pin, net in new.instances[cell].items():
            if directions[new.masters[cell]][pin] == "OUTPUT":
                value = new_sigs.of(net)
                if value in (0, new_sigs.mask) or len(by_value.get(value, [])) > MAX_CANDIDATES:
                    continue
                candidates += [(start_net, net) for start_net in by_value.get(value, [])]
    equal_nets = {}
    for start_net, new_net in batch.equal_pairs(candidates):
        equal_nets.setdefault(new_net, start_net)

    # Collect the new logic behind each changed endpoint, down to nets of the start
    cells = []
    net_refs = {}
    visited = set()

    # Copies of a start net through buffers, the net itself first
    # The stage joins each new input to the copy nearest the new cell, so that a new load
    # lands on a leaf of a buffer tree and not on its root. Hold buffers are left out.
    def copies(net):
        if net in start.inputs:
            net = port_net(net)
        found = [net]
        for current in found:
            for name, pin in start.loads.get(current, []):
                master = start.masters[name]
                if cell_kind(master) in ("BUF", "HB1", "HB2", "HB3", "HB4") and not name.startswith("hold"):
                    output = start.instances[name].get("Y")
                    if output and output not in found and output not in start.outputs:
                        found.append(output)
        return tuple(found)

    # A port reaches logic through its port buffer
    def port_net(port):
        loads = start.loads.get(port, [])
        if len(loads) == 1 and cell_kind(start.masters[loads[0][0]]) == "BUF":
            return start.instances[loads[0][0]]["Y"]
        fail(f"port {port} has no single port buffer in the start")

    def reference(net):
        """How the patch reaches a net of the new netlist."""
        if net in net_refs:
            return net_refs[net]
        leaf = new_sigs.leaf(net)
        signature = new_sigs.of(net)
        ref = None
        if leaf is not None and leaf[0] == "seq" and leaf[1] in added:
            ref = ("register", new_seq[leaf[1]], leaf[2])
        elif leaf is not None and leaf[0] == "const":
            ref = ("const", leaf[1])
        elif leaf is not None and leaf[0] == "seq":
            ref = ("nets",) + copies(start.instances[start_seq[leaf[1]]][leaf[2]])
        elif leaf is not None and leaf[0] == "port":
            ref = ("nets",) + copies(port_net(leaf[1]))
        elif leaf is not None:
            fail(f"net {net} of the new netlist has no counterpart ({leaf})")
        elif net in equal_nets:
            ref = ("nets",) + copies(equal_nets[net])
        else:
            ref = ("new", net)
        net_refs[net] = ref
        return ref

    stack = [new_points[key] for key in changed]
    while stack:
        net = stack.pop()
        ref = reference(net)
        if ref[0] != "new" or net in visited:
            continue
        visited.add(net)
        name, _ = new.drivers[net]
        cells.append(name)
        master = new.masters[name]
        for pin, n in new.instances[name].items():
            if directions[master][pin] != "OUTPUT":
                stack.append(n)

    # Write the patch
    lines = [
        "# Functional patch of the ECO stage, written by flow/eco_patch.py. Generated: do not edit.",
        f"# start {args.database}, new {args.new}",
        f"# {len(changed)} endpoints change, {len(cells)} cells to add, {len(removed)} registers removed, {len(added)} added",
    ]
    for key in removed:
        lines.append(f"eco_remove_register {tcl_word(start_seq[key])}")
    for key in added:
        name = new_seq[key]
        clock = new_sigs.leaf(new.instances[name]["CLK"])
        if clock is None or clock[0] != "port":
            fail(f"new register {name} is not clocked from a port")
        lines.append(f"eco_add_register {tcl_word(name)} {new.masters[name]} {clock[1]}")
    for name in sorted(cells):
        master = new.masters[name]
        pins = []
        for pin, net in sorted(new.instances[name].items()):
            if directions[master][pin] == "OUTPUT":
                pins.append(f"{pin} {{new {tcl_word(net)}}}")
            else:
                ref = reference(net)
                pins.append(f"{pin} {{{ref[0]} {' '.join(tcl_word(part) for part in ref[1:])}}}")
        lines.append(f"eco_add_cell {tcl_word(name)} {master} {{{' '.join(pins)}}}")
    for key in changed:
        register = new_seq[key[1]]
        owner = register if key[1] in added else start_seq[key[1]]
        ref = reference(new_points[key])
        lines.append(f"eco_connect {tcl_word(owner)} {key[2]} {{{ref[0]} {' '.join(tcl_word(part) for part in ref[1:])}}}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    print(f"eco patch: {len(changed)} endpoints change, {len(cells)} cells to add, {len(removed)} registers removed, {len(added)} added; "
          f"{len(proved)} endpoints and {len(equal_nets)} nets proved alike in {batch.runs} equivalence runs")
    for key in changed:
        print(f"eco patch: endpoint {key[1]}/{key[2]}")
    for key in removed:
        print(f"eco patch: register removed {start_seq[key]}")
    for key in added:
        print(f"eco patch: register added {new_seq[key]}")


if __name__ == "__main__":
    main()
