#!/usr/bin/env python3
# Scan chain trace and shift judgement

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CHAINS = 5
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^DFF\w*_ASAP7_75t_(R|L|SL)$")
SPARE_PREFIX = "spare_"


class TraceError(Exception):
    pass


class Connectivity:
    """Pins on each net bit of one module, with assigns joined."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.parent[self.find(left)] = self.find(right)
        self.pins = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                for name, bit in zip(names, bits):
                    self.pins.setdefault(self.find(bit), []).append((instance, name))
        self.port_bits = {}
        for port, direction in module.ports.items():
            for bit in module.bits_of(port):
                self.port_bits.setdefault(self.find(bit), []).append((direction, bit))

    def find(self, bit):
        while bit in self.parent and self.parent[bit] != bit:
            bit = self.parent[bit]
        return bit

    def pin_bit(self, instance, pin):
        bits = instance.pins.get(pin.split("[")[0])
        if bits is None:
            raise TraceError(f"{instance.name} ({instance.cell}) has no pin {pin}")
        if "[" in pin:
            index = int(pin.split("[")[1].rstrip("]"))
            if index >= len(bits):
                raise TraceError(f"{instance.name} pin {pin} is not connected")
            return self.find(bits[len(bits) - 1 - index])
        if len(bits) != 1:
            raise TraceError(f"{instance.name} pin {pin} has {len(bits)} bits")
        return self.find(bits[0])

    def next_stops(self, bit, block_cell, visited=None):
        """Scan inputs and output ports reached from a net through buffers and inverters."""
        visited = visited if visited is not None else set()
        bit = self.find(bit)
        if bit in visited:
            return []
        visited.add(bit)
        stops = []
        for direction, name in self.port_bits.get(bit, []):
            if direction == "output" and name.startswith("scan_out["):
                stops.append(("port", name, 0))
        for instance, pin in self.pins.get(bit, []):
            if SCAN_FLOP.match(instance.cell) and pin == "SI":
                stops.append(("flop", instance, 0))
            elif instance.cell == block_cell and pin.startswith("scan_in["):
                stops.append(("block", (instance, pin), 0))
            elif (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)) and pin == "A":
                inverted = 1 if INVERTER.match(instance.cell) else 0
                for kind, item, inversions in self.next_stops(self.pin_bit(instance, "Y"), block_cell, visited):
                    stops.append((kind, item, inversions + inverted))
        return stops


def trace_module(module, block_cell, blocks):
    """Follow each chain of a module from scan_in[k] to scan_out[k]."""
    wiring = Connectivity(module)

    # Count the spare cells apart, and stop on a spare that is a scan flop
    spares = [instance for instance in module.instances if instance.name.startswith(SPARE_PREFIX)]
    for instance in spares:
        if SCAN_FLOP.match(instance.cell):
            raise TraceError(f"{module.name}: spare cell {instance.name} is the scan flop {instance.cell}")
    spare_flops = sum(1 for instance in spares if PLAIN_FLOP.match(instance.cell))
    print(f"scan trace: {module.name}: {len(spares)} spare cells left out, {spare_flops} of them flops")
    flops = [instance for instance in module.instances if SCAN_FLOP.match(instance.cell)]
    seen = set()
    chains = []
    for chain in range(CHAINS):
        bit = wiring.find(f"scan_in[{chain}]")
        own = 0
        inversions = 0
        segments = []
        members = []
        while True:
            stops = wiring.next_stops(bit, block_cell)
            if len(stops) != 1:
                names = ", ".join(stop[1] if stop[0] == "port" else (stop[1].name if stop[0] == "flop" else f"{stop[1][0].name}.{stop[1][1]}") for stop in stops)
                raise TraceError(f"{module.name} chain {chain}: net {bit} reaches {len(stops)} scan inputs ({names or 'none'}) after {own} flops")
            kind, item, path_inversions = stops[0]
            inversions += path_inversions
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    raise TraceError(f"{module.name} chain {chain} ends at {item}")
                break
            if kind == "flop":
                if item.name in seen:
                    raise TraceError(f"{module.name} chain {chain} passes {item.name} twice")
                seen.add(item.name)
                members.append(item.name)
                own += 1
                inversions += 1
                bit = wiring.pin_bit(item, "QN")
                continue
            instance, pin = item
            if pin != f"scan_in[{chain}]":
                raise TraceError(f"{module.name} chain {chain} enters {instance.name} at {pin}")
            if any(name == instance.name for name, _ in segments):
                raise TraceError(f"{module.name} chain {chain} passes {instance.name} twice")
            block = blocks[chain]
            segments.append((instance.name, block["length"]))
            inversions += block["inversions"]
            bit = wiring.pin_bit(instance, f"scan_out[{chain}]")
        chains.append({"chain": chain, "own": own, "blocks": segments, "inversions": inversions, "flops": members})
    missing = [instance.name for instance in flops if instance.name not in seen]
    if missing:
        raise TraceError(f"{module.name}: {len(missing)} scan flops on no chain, first {missing[0]}")
    for chain in chains:
        chain["length"] = chain["own"] + sum(length for _, length in chain["blocks"])
    return chains


def trace(args):
    print(f"scan trace: reading {args.engine}")
    engine_modules = netlist.read(args.engine)
    if args.block not in engine_modules:
        raise TraceError(f"{args.engine} has no module {args.block}")
    print(f"scan trace: reading {args.top}")
    top_modules = netlist.read(args.top)
    if args.top_module not in top_modules:
        raise TraceError(f"{args.top} has no module {args.top_module}")

    # Each engine chain alone
    engine_chains = trace_module(engine_modules[args.block], None, None)
    for chain in engine_chains:
        print(f"scan trace: {args.block} chain {chain['chain']}: {chain['length']} flops, {chain['inversions']} inversions")

    # Top chains through the engines
    top = top_modules[args.top_module]
    count = sum(1 for instance in top.instances if instance.cell == args.block)
    if count != args.blocks:
        raise TraceError(f"{args.top_module} has {count} instances of {args.block}, expected {args.blocks}")
    top_chains = trace_module(top, args.block, engine_chains)
    for chain in top_chains:
        if len(chain["blocks"]) != args.blocks:
            raise TraceError(f"top chain {chain['chain']} passes {len(chain['blocks'])} of the {args.blocks} engines")
        chain["parity"] = chain["inversions"] % 2
        print(f"scan trace: top chain {chain['chain']}: {chain['own']} own flops + "
              + " + ".join(f"{name} {length}" for name, length in chain["blocks"])
              + f" = {chain['length']} flops, {chain['inversions']} inversions, so scan_out gives scan_in "
              + ("inverted" if chain["parity"] else "unchanged") + f" after {chain['length']} cycles")
    result = {"top": args.top, "engine": args.engine, "engine_chains": engine_chains, "chains": top_chains}
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    with open(args.plusargs, "w") as handle:
        handle.write(f"+shift_cycles={max(chain['length'] for chain in top_chains) + args.margin}\n")
    print(f"scan trace: wrote {args.out} and {args.plusargs}")


def read_log(path):
    """Records of the shift testbench: phase, cycle, scan_in bits, scan_out bits (bit 4 first)."""
    phases = {}
    done = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] != ["SCAN"]:
                continue
            if len(fields) > 1 and fields[1] in ("start:", "capture"):
                continue
            if len(fields) > 1 and fields[1] == "DONE":
                done = True
                continue
            if len(fields) != 5 or fields[1] not in ("load", "unload") or not re.fullmatch(r"[01]{5}", fields[3]) \
                    or not re.fullmatch(r"[01xz]{5}", fields[4]):
                raise TraceError(f"{path}: cannot read '{line.strip()}'")
            records = phases.setdefault(fields[1], [])
            if int(fields[2]) != len(records):
                raise TraceError(f"{path}: record {fields[2]} of {fields[1]} out of order")
            records.append((fields[3][::-1], fields[4][::-1]))
    return phases, done


def judge(args):
    with open(args.chains) as handle:
        chains = json.load(handle)["chains"]
    phases, done = read_log(args.log)
    if not done:
        raise TraceError(f"{args.log}: the shift run did not finish")
    for phase in ("load", "unload"):
        if phase not in phases:
            raise TraceError(f"{args.log}: no records of the {phase} shift")
    misses = 0
    for chain in chains:
        index = chain["chain"]
        length = chain["length"]
        parity = chain["parity"]

        # Shift in from an unknown state: scan_out stays x for exactly the chain length
        load = phases["load"]
        if len(load) < length + 16:
            raise TraceError(f"chain {index}: {len(load)} shift cycles recorded, the chain needs {length + 16}")
        known = next((cycle for cycle, (_, out) in enumerate(load) if out[index] in "01"), None)
        wrong = [cycle for cycle in range(length, len(load))
                 if load[cycle][1][index] != str(int(load[cycle - length][0][index]) ^ parity)]
        print(f"scan shift: chain {index} load: first known scan_out after {known} cycles (traced length {length}), "
              f"{len(load) - length - len(wrong)} of {len(load) - length} shifted bits as predicted")
        if known != length or wrong:
            misses += 1
            if wrong:
                print(f"scan shift: FAIL chain {index} load: first mismatch at cycle {wrong[0]}, "
                      f"scan_out {load[wrong[0]][1][index]}")
            else:
                print(f"scan shift: FAIL chain {index} load: scan_out known after {known} cycles, not {length}")

        # Shift out the capture while shifting in a second pattern
        unload = phases["unload"]
        if len(unload) < length + 16:
            raise TraceError(f"chain {index}: {len(unload)} unload cycles recorded, the chain needs {length + 16}")
        captured = [unload[cycle][1][index] for cycle in range(length)]
        unknown = sum(1 for bit in captured if bit not in "01")
        wrong = [cycle for cycle in range(length, len(unload))
                 if unload[cycle][1][index] != str(int(unload[cycle - length][0][index]) ^ parity)]
        print(f"scan shift: chain {index} unload: {length} captured bits out ({unknown} unknown), "
              f"{len(unload) - length - len(wrong)} of {len(unload) - length} shifted bits as predicted")
        if wrong:
            misses += 1
            print(f"scan shift: FAIL chain {index} unload: first mismatch at cycle {wrong[0]}, "
                  f"scan_out {unload[wrong[0]][1][index]}")
    if misses:
        print(f"scan shift: FAIL {misses} misses")
        sys.exit(1)
    print(f"scan shift: PASS all {len(chains)} chains, lengths "
          + ", ".join(str(chain["length"]) for chain in chains))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("--top", required=True)
    trace_parser.add_argument("--engine", required=True)
    trace_parser.add_argument("--top-module", default="tmu")
    trace_parser.add_argument("--block", default="tmu_engine")
    trace_parser.add_argument("--blocks", type=int, default=4)
    trace_parser.add_argument("--margin", type=int, default=1024)
    trace_parser.add_argument("--out", required=True)
    trace_parser.add_argument("--plusargs", required=True)
    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("--chains", required=True)
    judge_parser.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        trace(args) if args.command == "trace" else judge(args)
    except (TraceError, netlist.NetlistError, OSError, ValueError, KeyError) as error:
        print(f"scan {args.command}: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
