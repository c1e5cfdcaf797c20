#!/usr/bin/env python3
import argparse
import glob
import json
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF([HL])x")
SPARE_NAME = re.compile(r"^spare_\d+_\d+$")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_\w+$")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;:.=#])
""", re.S | re.X)


class CheckError(Exception):
    pass


# netlists as the router writes them: flat modules of cell instances and assigns

def tokens(text, path):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}: cannot read '{text[position:position + 40]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "ident"
        result.append((kind, value))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, items, path):
        self.items = items
        self.index = 0
        self.path = path

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise CheckError(f"{self.path}: ends early")
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise CheckError(f"{self.path}: expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            width, _, digits = value.partition("'")
            if not digits:
                raise CheckError(f"{self.path}: unsized constant {value}")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower()]
            body = digits[1:].replace("_", "")
            if base != 2:
                body = format(int(body, base), "b")
            body = body.zfill(int(width))[-int(width):]
            return [f"1'b{bit}" for bit in body]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.take()
                span = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()
                    if value != "wire":
                        module.directions[name] = value
                    if span:
                        module.ranges[name] = span
                    if self.take() == ";":
                        break
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            elif kind == "ident":
                cell = self.take()
                if self.peek()[1] == "#":
                    raise CheckError(f"{self.path}: parameters on {cell} are not read")
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances[name] = (cell, pins)
            else:
                raise CheckError(f"{self.path}: cannot parse '{value}' in module {module.name}")


def read_netlist(path):
    with open(path) as stream:
        items = tokens(stream.read(), path)
    parser = Parser(items, path)
    modules = {}
    while parser.peek()[1] is not None:
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


# port directions of the cell models

def model_blocks(paths):
    blocks = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*(module|primitive)\s+(\w+)(.*?)^\s*end(?:module|primitive)\b",
                                 text, re.S | re.M):
            blocks.setdefault((match.group(1), match.group(2)), match.group(0))
    return blocks


def model_outputs(text):
    outputs = set()
    for match in re.finditer(r"\b(input|output|inout)\b([^;]*?)(?=;|\binput\b|\boutput\b|\binout\b|\)\s*;)", text, re.S):
        if match.group(1) != "output":
            continue
        body = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic|signed)\b", " ", match.group(2))
        outputs.update(re.findall(r"[A-Za-z_]\w*", body))
    return outputs


# chains

class Design:
    def __init__(self, module, outputs, blocks):
        self.module = module
        self.outputs = outputs
        self.blocks = blocks
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    pin_bit = self.pin_bit(cell, pin, len(bits), offset)
                    if not self.is_output(cell, pin):
                        self.loads.setdefault(self.root(bit), []).append((name, pin_bit))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def root(self, net):
        return self.find(net)

    def is_output(self, cell, pin):
        if cell in self.blocks:
            return self.blocks[cell].directions.get(pin) == "output"
        if cell not in self.outputs:
            raise CheckError(f"no model for cell {cell}")
        return pin in self.outputs[cell]

    def pin_bit(self, cell, pin, width, offset):
        if cell in self.blocks:
            bits = self.blocks[cell].bits(pin)
            if len(bits) != width:
                raise CheckError(f"{cell} pin {pin} has {len(bits)} bits, connected to {width}")
            return bits[offset]
        return pin if width == 1 else f"{pin}[{width - 1 - offset}]"

    def net_of(self, instance, pin_bit):
        cell, pins = self.module.instances[instance]
        base = pin_bit.split("[")[0]
        bits = pins.get(base)
        if not bits:
            raise CheckError(f"{instance} has no connection on {pin_bit}")
        if base == pin_bit:
            return self.root(bits[0])
        width = len(bits)
        names = self.blocks[cell].bits(base) if cell in self.blocks else \
            [f"{base}[{width - 1 - offset}]" for offset in range(width)]
        return self.root(bits[names.index(pin_bit)])

    def next_elements(self, net, chain_count):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for index in range(chain_count):
                if self.root(f"scan_out[{index}]") == net:
                    found.append(("port", index, inversions))
            for instance, pin in self.loads.get(net, []):
                cell = self.module.instances[instance][0]
                if PASS_THROUGH.match(cell) and pin == "A":
                    stack.append((self.net_of(instance, "Y"), inversions + cell.startswith("INV")))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("register", instance, inversions))
                elif cell in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", (instance, int(pin[8:-1])), inversions))
        return found

    def chains(self, block_chains):
        count = len(self.module.bits("scan_in")) if "scan_in" in self.module.ranges else 0
        if count == 0 or count != len(self.module.bits("scan_out")):
            raise CheckError(f"{self.module.name}: scan_in and scan_out ports do not give one count of chains")
        result = []
        self.members = set()
        for chain in range(count):
            net = self.root(f"scan_in[{chain}]")
            registers = inversions = 0
            visited = set()
            path = []
            while True:
                found = self.next_elements(net, count)
                if not found:
                    raise CheckError(f"chain {chain} stops at net {net} after {registers} registers")
                if len(found) > 1:
                    raise CheckError(f"chain {chain} forks at net {net} into {len(found)} elements")
                kind, element, passed = found[0]
                inversions += passed
                if kind == "port":
                    if element != chain:
                        raise CheckError(f"chain {chain} ends on scan_out[{element}]")
                    break
                if kind == "register":
                    if element in visited:
                        raise CheckError(f"chain {chain} loops at {element}")
                    if SPARE_NAME.match(element):
                        raise CheckError(f"chain {chain} runs through spare flip-flop {element}")
                    visited.add(element)
                    self.members.add(element)
                    cell = self.module.instances[element][0]
                    if SCAN_FLOP.match(cell).group(1) != "H":
                        raise CheckError(f"chain {chain} holds {element} ({cell}), which shifts on the falling edge")
                    registers += 1
                    inversions += 1
                    net = self.net_of(element, "QN")
                    continue
                instance, inner = element
                if inner != chain:
                    raise CheckError(f"chain {chain} enters {instance} on scan_in[{inner}]")
                cell = self.module.instances[instance][0]
                length, parity = block_chains[cell][inner]
                registers += length
                inversions += parity
                path.append(instance)
                net = self.net_of(instance, f"scan_out[{inner}]")
            if registers == 0:
                raise CheckError(f"chain {chain} holds no register")
            result.append({"chain": chain, "registers": registers, "parity": inversions % 2, "blocks": path})
        return result

    # scan flip-flops of this module itself, in the chains or not, and the spares apart
    def census(self):
        flops = {name for name, (cell, _) in self.module.instances.items() if SCAN_FLOP.match(cell)}
        spares = {name for name in flops if SPARE_NAME.match(name)}
        return len(self.members), sorted(flops - spares - self.members), len(spares)


# models, harness and run

def write_models(path, used_cells, kit_paths, extra_paths):
    kit = model_blocks(kit_paths)
    extra = model_blocks(extra_paths)
    extra_modules = {name for kind, name in extra if kind == "module"}
    lines = ["// cell models for this run, made from the kit's models with each flavour renamed\n"]
    lines += [text + "\n" for (kind, name), text in sorted(kit.items()) if kind == "primitive"]
    outputs = {}
    for cell, connected in sorted(used_cells.items()):
        if cell in extra_modules:
            outputs[cell] = model_outputs(extra[("module", cell)])
            continue
        match = KIT_CELL.match(cell)
        source = ("module", f"{match.group(1)}_ASAP7_75t_R") if match else None
        if source in kit:
            text = re.sub(r"^(\s*module\s+)\w+", lambda head: head.group(1) + cell, kit[source], count=1)
            lines.append(text + "\n")
            outputs[cell] = model_outputs(text)
        elif not connected:
            lines.append(f"module {cell};\nendmodule\n")
            outputs[cell] = set()
        else:
            raise CheckError(f"no model for cell {cell}")
    Path(path).write_text("\n".join(lines))
    return outputs


# ones, then zeros, each for the chain's length and a margin, then the
# pattern, and zeros until the pattern has left the longest chain
def stimulus(chains, margin, pattern_bits):
    streams = []
    for chain in chains:
        length = chain["registers"] + margin
        draw = random.Random(1000 + chain["chain"])
        pattern = [draw.randint(0, 1) for _ in range(pattern_bits)]
        pattern[:2] = [0, 1]
        streams.append([1] * length + [0] * length + pattern)
    cycles = max(len(stream) + chain["registers"] - 1 for stream, chain in zip(streams, chains))
    for stream in streams:
        stream += [0] * (cycles - len(stream))
    return streams, cycles


def write_harness(path, top, clocks, enable, half_period):
    inputs = [name for name in top.ports if top.directions.get(name) == "input"]
    outputs = [name for name in top.ports if top.directions.get(name) == "output"]
    for name in clocks + [enable, "scan_in"]:
        if name not in inputs:
            raise CheckError(f"{top.name} has no input {name}")
    declare = lambda name: f"[{top.ranges[name][0]}:{top.ranges[name][1]}] " if name in top.ranges else ""
    width = len(top.bits("scan_in"))
    text = ["`timescale 1ns/1ps\n// written by scan_shift.py for one run\nmodule scan_shift_harness;\n"]
    text.append(f"  reg [{width - 1}:0] stimulus [0:`CYCLES-1];\n  integer cycle;\n")
    for name in inputs:
        text.append(f"  reg {declare(name)}{name} = 0;\n")
    for name in outputs:
        text.append(f"  wire {declare(name)}{name};\n")
    ports = ",\n".join(f"    .{name}({name})" for name in top.ports)
    text.append(f"\n  {top.name} dut (\n{ports}\n  );\n\n")
    rise = " ".join(f"{name} = 1;" for name in clocks)
    fall = " ".join(f"{name} = 0;" for name in clocks)
    text.append(f"""  initial begin
    $readmemb("stimulus.mem", stimulus);
    {enable} = 1;
    for (cycle = 0; cycle < `CYCLES; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #{half_period} {rise}
      #{half_period - 1} $display("SO %b", scan_out);
      #1 {fall}
    end
    $display("SCAN SHIFT END");
    $finish;
  end

endmodule
""")
    Path(path).write_text("".join(text))


def judge(chains, streams, lines, cycles):
    samples = [line[3:].strip() for line in lines if line.startswith("SO ")]
    if not any(line.strip() == "SCAN SHIFT END" for line in lines) or len(samples) != cycles:
        raise CheckError(f"the simulation gave {len(samples)} of {cycles} cycles")
    width = len(streams)
    results = []
    for chain, stream in zip(chains, streams):
        index = width - 1 - chain["chain"]
        lag = chain["registers"] - 1
        outputs = [sample[index] if len(sample) == width else "?" for sample in samples]
        first_known = next((cycle for cycle, value in enumerate(outputs) if value in "01"), None)
        unknown = wrong = 0
        first_fault = None
        for cycle in range(lag, cycles):
            expected = str(stream[cycle - lag] ^ chain["parity"])
            value = outputs[cycle]
            if value not in "01":
                unknown += 1
            elif value != expected:
                wrong += 1
            else:
                continue
            if first_fault is None:
                first_fault = f"cycle {cycle}: {value}, expected {expected}"
        results.append(chain | {"compared": cycles - lag, "unknown": unknown, "wrong": wrong,
                                "first_known": first_known, "first_fault": first_fault,
                                "passed": unknown == 0 and wrong == 0 and cycles > lag})
    return results


def main():
    parser = argparse.ArgumentParser(description="shift ones, zeros and a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True, help="the level's flat netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="FILE",
                        help="netlist of a hardened block that the level instantiates")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="model of a macro or cell, taken before the kit's")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--period-ns", type=int, default=10)
    parser.add_argument("--margin", type=int, default=16, help="cycles added to each flush")
    parser.add_argument("--pattern", type=int, default=64, help="bits of the pattern between the flushes")
    parser.add_argument("--simulator", default=os.environ.get("CHECKS_SIMULATOR"),
                        help="command, with {top} and {files} in it; default $CHECKS_SIMULATOR")
    parser.add_argument("--build", required=True, help="folder for the harness, models and log")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--trace-only", action="store_true", help="count the chains without simulating them")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    try:
        if not args.trace_only and not args.simulator:
            raise CheckError("no simulator command: give --simulator or set CHECKS_SIMULATOR")
        modules = {}
        for path in [args.netlist] + args.block:
            modules |= read_netlist(path)
        if args.top not in modules:
            raise CheckError(f"{args.netlist} has no module {args.top}")
        blocks = {name: module for name, module in modules.items() if name != args.top}

        used = {}
        for module in modules.values():
            for cell, pins in module.instances.values():
                if cell not in modules:
                    used[cell] = used.get(cell, False) or any(pins.values())
        kit_paths = sorted(glob.glob(os.path.join(args.kit_models, "*_RVT_*.v")))
        if not kit_paths:
            raise CheckError(f"no RVT models in {args.kit_models}")
        outputs = write_models(build / "cells.v", used, kit_paths, args.model)

        block_chains = {}
        designs = []
        for name, module in blocks.items():
            design = Design(module, outputs, blocks)
            found = design.chains({})
            designs.append(design)
            block_chains[name] = {chain["chain"]: (chain["registers"], chain["parity"]) for chain in found}
            for chain in found:
                print(f"scan_shift: {name} chain {chain['chain']}: {chain['registers']} registers")
        design = Design(modules[args.top], outputs, blocks)
        chains = design.chains(block_chains)
        designs.append(design)
        for chain in chains:
            through = f", through {len(chain['blocks'])} blocks" if chain["blocks"] else ""
            print(f"scan_shift: {args.top} chain {chain['chain']}: {chain['registers']} registers{through}")

        # a scan flip-flop left out of every chain fails, a spare one must stay out
        for design in designs:
            members, outside, spares = design.census()
            print(f"scan_shift: {design.module.name}: {members} scan flip-flops of its own in the chains, "
                  f"{spares} spare flip-flops outside them")
            if outside:
                raise CheckError(f"{design.module.name}: {len(outside)} scan flip-flops in no chain, such as {outside[0]}")
        if args.trace_only:
            print("scan_shift: chains traced, not simulated")
            return 0

        streams, cycles = stimulus(chains, args.margin, args.pattern)
        with open(build / "stimulus.mem", "w") as stream:
            for cycle in range(cycles):
                stream.write("".join(str(streams[index][cycle]) for index in reversed(range(len(streams)))) + "\n")
        write_harness(build / "harness.v", modules[args.top], args.clock, args.enable, args.period_ns // 2)
        files = [str(build / "cells.v")] + [str(Path(path).resolve()) for path in args.model] + \
                [str(Path(path).resolve()) for path in [args.netlist] + args.block] + [str(build / "harness.v")]
        (build / "files.f").write_text(f"+define+CYCLES={cycles}\n" + "\n".join(files) + "\n")
        command = shlex.split(args.simulator.format(top="scan_shift_harness", files="-f files.f"))
        start = time.time()
        try:
            run = subprocess.run(command, cwd=build, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation did not end within {args.timeout} s")
        seconds = time.time() - start
        (build / "simulation.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0:
            raise CheckError(f"the simulator ended with {run.returncode}; see {build / 'simulation.log'}")
        results = judge(chains, streams, run.stdout.splitlines(), cycles)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"scan_shift: FAIL: {error}")
        return 1

    failed = 0
    for result in results:
        verdict = "pass" if result["passed"] else "FAIL"
        failed += not result["passed"]
        fault = f", first fault at {result['first_fault']}" if result["first_fault"] else ""
        print(f"scan_shift: chain {result['chain']}: {result['registers']} registers, first known output "
              f"after edge {result['first_known']}, {result['compared']} cycles compared, "
              f"{result['unknown']} unknown, {result['wrong']} wrong{fault}: {verdict}")
    summary = {"top": args.top, "cycles": cycles, "seconds": round(seconds, 1), "chains": results}
    (build / "result.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"scan_shift: {args.top}: {len(results)} chains, {cycles} cycles in {seconds:.0f} s, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
