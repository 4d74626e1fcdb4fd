#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.#=]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = ("R", "L", "SL")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []


def tokens_of(text):
    return TOKEN.findall(COMMENT.sub(" ", text))


def plain(name):
    return name[1:] if name.startswith("\\") else name


def bits_of_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def constant_bits(token):
    size, _, rest = token.partition("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    if base == "s":
        base, digits = digits[0].lower(), digits[1:]
    width = int(size) if size else 32
    if base == "b" and set(digits) <= set("01"):
        value = int(digits, 2)
    elif base == "h" and all(c in "0123456789abcdefABCDEF" for c in digits):
        value = int(digits, 16)
    elif base == "d":
        value = int(digits)
    else:
        return [("const", "x")] * width
    return [("const", str((value >> bit) & 1)) for bit in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.index]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} at token {self.index}")
        self.index += 1
        return token

    def number(self):
        return int(self.take())

    def range_(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(plain(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(plain(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                raise ValueError(f"assign in {module.name}: not handled by the tracer")
            else:
                self.instance(module, plain(token))

    def declaration(self, module, kind):
        span = None
        if self.peek() == "[":
            span = self.range_()
        while True:
            name = plain(self.take())
            if span is not None:
                module.ranges[name] = span
            if kind != "wire":
                module.direction[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = plain(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = plain(self.take())
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        name = plain(token)
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                return [(name, bit) for bit in bits_of_range(msb, lsb)]
            self.take("]")
            return [(name, msb)]
        if name in module.ranges:
            return [(name, bit) for bit in bits_of_range(*module.ranges[name])]
        return [(name, None)]


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(tokens_of(handle.read())).modules())
    return modules


def cell_outputs(kit_files):
    outputs = {}
    for path in kit_files:
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            names = re.findall(r"\boutput\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", match.group(3))
            pins = {pin.strip() for group in names for pin in group.split(",") if pin.strip()}
            base = CELL_SUFFIX.sub("", match.group(1))
            outputs[base] = pins
    return outputs


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# each chain is walked back from its scan output through the cells that a chain may hold
class Tracer:
    def __init__(self, module, modules, outputs, inner=None):
        self.module = module
        self.modules = modules
        self.inner = inner or {}
        self.driver = {}
        self.pins_of = {}
        for cell, name, pins in module.instances:
            self.pins_of[name] = (cell, pins)
            for pin, bits in pins.items():
                if self.is_output(cell, pin, outputs):
                    for offset, bit in enumerate(bits):
                        if bit in self.driver:
                            raise ValueError(f"{bit_name(bit)} has two drivers")
                        self.driver[bit] = (name, pin, offset)

    def is_output(self, cell, pin, outputs):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin) == "output"
        base = CELL_SUFFIX.sub("", cell)
        if base not in outputs:
            raise ValueError(f"no model for cell {cell}")
        return pin in outputs[base]

    def pin_bit(self, instance, pin, offset):
        return self.pins_of[instance][1][pin][offset]

    def port_offset(self, cell, pin, index):
        span = self.modules[cell].ranges.get(pin)
        return 0 if span is None else bits_of_range(*span).index(index)

    def trace(self, out_index):
        bit = ("scan_out", out_index)
        elements = []
        inverters = 0
        seen = set()
        while True:
            if bit in seen:
                raise ValueError(f"loop at {bit_name(bit)}")
            seen.add(bit)
            if bit[0] == "scan_in" and self.module.direction.get("scan_in") == "input":
                break
            if bit[0] == "const":
                raise ValueError(f"reaches the constant {bit[1]}")
            if bit not in self.driver:
                if self.module.direction.get(bit[0]) == "input":
                    raise ValueError(f"reaches the input {bit_name(bit)}")
                raise ValueError(f"{bit_name(bit)} has no driver")
            instance, pin, offset = self.driver[bit]
            cell, pins = self.pins_of[instance]
            base = CELL_SUFFIX.sub("", cell)
            if cell in self.inner:
                index = bits_of_range(*self.modules[cell].ranges[pin])[offset]
                chain = self.inner[cell][index]
                elements.append(("chain", f"{instance}/{index}", chain))
                inverters += chain["inverted"]
                bit = self.pin_bit(instance, "scan_in", self.port_offset(cell, "scan_in", chain["in"]))
            elif base.startswith("SDFH") and pin == "QN":
                elements.append(("flop", instance, cell))
                inverters += 1
                bit = pins["SI"][0]
            elif base.startswith("DLL") and pin == "Q":
                elements.append(("latch", instance, cell))
                bit = pins["D"][0]
            elif base.startswith("INV") and pin == "Y":
                elements.append(("inverter", instance, cell))
                inverters += 1
                bit = pins["A"][0]
            elif (base.startswith("BUF") or base.startswith("HB")) and pin == "Y":
                elements.append(("buffer", instance, cell))
                bit = pins["A"][0]
            else:
                raise ValueError(f"{bit_name(bit)} comes from {cell} {instance} pin {pin}, "
                                 "which a chain may not pass")
        elements.reverse()
        flops = sum(1 for kind, *_ in elements if kind == "flop")
        length = flops + sum(e[2]["length"] for e in elements if e[0] == "chain")
        return {
            "in": bit[1], "out": out_index, "length": length, "inverted": inverters % 2,
            "flops": flops, "elements": elements,
            "latches": sum(1 for kind, *_ in elements if kind == "latch")
                       + sum(e[2]["latches"] for e in elements if e[0] == "chain"),
            "inverters": sum(1 for kind, *_ in elements if kind == "inverter")
                         + sum(e[2]["inverters"] for e in elements if e[0] == "chain"),
        }


def read_chain_file(path):
    # a lockup latch shares the position of the flop after it and is listed first
    chains = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ValueError(f"{path}:{number}: unparsed line")
            chains[int(fields[0])].append((int(fields[1]), number, fields[2].replace("\\", "")))
    return {chain: [name for *_, name in sorted(entries)] for chain, entries in chains.items()}


def compare_with_file(chain, listed):
    traced = [name for kind, name, _ in chain["elements"] if kind in ("flop", "latch")]
    if traced == listed:
        return None
    for position, (ours, theirs) in enumerate(zip(traced, listed)):
        if ours != theirs:
            return f"position {position}: netlist {ours}, list {theirs}"
    return f"netlist holds {len(traced)} elements, list {len(listed)}"


SCAN_DATA_GATE = "not (delayed_D__bar, delayed_D);"


def scan_data_x(text):
    # every scan flop model reads X in place of its data input; returns the text and the number of
    # scan flop models changed, each of which must hold the data input's gate once
    changed = 0
    pieces = re.split(r"(?m)^(?=module )", text)
    for index, piece in enumerate(pieces):
        if re.match(r"module SDF", piece):
            if piece.count(SCAN_DATA_GATE) != 1:
                raise ValueError(f"scan flop model {piece.split()[1]} does not read its data input as expected")
            pieces[index] = piece.replace(SCAN_DATA_GATE, "assign delayed_D__bar = 1'bx;")
            changed += 1
    return "".join(pieces), changed


def kit_library(kit_files, clock_to_q, data_x=False):
    # every threshold voltage takes the RVT model's behaviour, and with a delay the sequential
    # outputs move after the clock tree has settled
    pieces = []
    changed = 0
    for path in kit_files:
        with open(path) as handle:
            text = handle.read()
        if data_x:
            text, count = scan_data_x(text)
            changed += count
        if clock_to_q > 0:
            text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                          rf"\1buf #({clock_to_q / 1000:g}) (\2, \3);", text, flags=re.M)
        for vt in VT_NAMES:
            pieces.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
    if data_x and not changed:
        raise ValueError("no scan flop model found in the kit files")
    return "\n".join(pieces), changed


def port_width(module, name):
    span = module.ranges.get(name)
    return 1 if span is None else abs(span[0] - span[1]) + 1


def dut_instance(module, clocks, high):
    lines = [f"  {module.name} dut ("]
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        width = port_width(module, port)
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "output":
            value = ""
        elif any(fnmatch.fnmatchcase(port, pattern) for pattern in clocks):
            value = "shift_clock" if width == 1 else f"{{{width}{{shift_clock}}}}"
        elif any(fnmatch.fnmatchcase(port, pattern) for pattern in high):
            value = "1'b1" if width == 1 else f"{{{width}{{1'b1}}}}"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    return "\n".join(lines)


def escaped(name):
    # a hierarchical reference takes each name that is not a plain identifier escaped
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def forced_flops(modules, top, pattern, scan_too=False):
    # every plain flop (no scan input, or any flop with scan_too) whose instance name matches, at each level of the hierarchy,
    # as (reference path, output pin)
    found = []

    def walk(module, path):
        for cell, name, pins in module.instances:
            if cell in modules:
                walk(modules[cell], path + [name])
                continue
            base = CELL_SUFFIX.sub("", cell)
            kinds = ("DFF", "SDF") if scan_too else ("DFF",)
            if not base.startswith(kinds) or not fnmatch.fnmatchcase(name, pattern):
                continue
            outputs = [pin for pin in ("Q", "QN") if pin in pins]
            if len(outputs) != 1:
                raise ValueError(f"flop {'/'.join(path + [name])} ({cell}) has no single output pin")
            found.append((path + [name], outputs[0]))

    walk(top, [])
    return found


def scan_data_pins(modules, top, pattern):
    # the data input of every scan flop whose instance name matches, as (reference path, pin)
    found = []

    def walk(module, path):
        for cell, name, pins in module.instances:
            if cell in modules:
                walk(modules[cell], path + [name])
            elif CELL_SUFFIX.sub("", cell).startswith("SDF") and fnmatch.fnmatchcase(name, pattern):
                if "D" not in pins:
                    raise ValueError(f"scan flop {'/'.join(path + [name])} ({cell}) has no D pin")
                found.append((path + [name], "D"))

    walk(top, [])
    return found


def summary_line(name, chain):
    return (f"{name}: scan_in[{chain['in']}] -> scan_out[{chain['out']}] length {chain['length']} "
            f"{'inverted' if chain['inverted'] else 'true'} latches {chain['latches']} "
            f"inverters {chain['inverters']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", nargs="+", required=True,
                        help="netlists the chains are traced in")
    parser.add_argument("--netlist", nargs="+", help="netlists simulated, the reference by default")
    parser.add_argument("--chain-file", required=True)
    parser.add_argument("--inner-chain-file", help="chain list of the instanced partition")
    parser.add_argument("--kit", nargs="+", required=True)
    parser.add_argument("--macro-model", nargs="*", default=[])
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--high", nargs="*", default=[])
    parser.add_argument("--clock-to-q", type=float, default=10.0, help="ps")
    parser.add_argument("--period", type=float, default=5.0, help="ns")
    parser.add_argument("--margin", type=int, default=32)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--force-x", metavar="PATTERN",
                        help="plain flops whose instance name matches are held at X throughout shift")
    parser.add_argument("--force-scan-flops-too", action="store_true",
                        help="a bad case: --force-x takes scan flops too")
    parser.add_argument("--scan-data-x", action="store_true",
                        help="every scan flop model reads X in place of its data input throughout")
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    modules = read_modules(options.reference)
    outputs = cell_outputs(options.kit + options.macro_model)
    top = modules[options.top]
    problems = []

    # chains of every instanced block first
    inner = {}
    inner_lists = read_chain_file(options.inner_chain_file) if options.inner_chain_file else {}
    for name, module in modules.items():
        if name == options.top:
            continue
        tracer = Tracer(module, modules, outputs)
        inner[name] = {}
        for index in sorted(bits_of_range(*module.ranges["scan_out"])):
            try:
                chain = tracer.trace(index)
            except ValueError as error:
                problems.append(f"{name} chain {index}: {error}")
                continue
            inner[name][index] = chain
            print(summary_line(f"{name} chain {index}", chain))
            difference = compare_with_file(chain, inner_lists.get(index, []))
            if difference:
                problems.append(f"{name} chain {index} differs from the chain list, {difference}")

    tracer = Tracer(top, modules, outputs, inner)
    listed = read_chain_file(options.chain_file)
    chains = []
    for index in sorted(bits_of_range(*top.ranges["scan_out"])):
        try:
            chain = tracer.trace(index)
        except ValueError as error:
            problems.append(f"{options.top} scan_out[{index}]: {error}")
            continue
        chains.append(chain)
        through = [name for kind, name, _ in chain["elements"] if kind == "chain"]
        label = f"{options.top} chain {index}" + (f" through {', '.join(through)}" if through else "")
        print(summary_line(label, chain))
        own = [e for e in chain["elements"] if e[0] in ("flop", "latch")]
        if index in listed or (own and not through):
            difference = compare_with_file(chain, listed.get(index, []))
            if difference:
                problems.append(f"{options.top} chain {index} differs from the chain list, {difference}")
    extra = set(listed) - set(bits_of_range(*top.ranges["scan_out"]))
    if extra:
        problems.append(f"chain list names chains {sorted(extra)} that no scan output ends")
    inputs = [chain["in"] for chain in chains]
    if len(set(inputs)) != len(inputs):
        problems.append("two chains start at one scan input")
    if len(chains) != port_width(top, "scan_in"):
        problems.append(f"{len(chains)} chains traced for {port_width(top, 'scan_in')} scan inputs")

    for problem in problems:
        print(f"TRACE FAIL {problem}")
    if problems:
        return 1

    # bench inputs
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + options.margin
    with open(os.path.join(options.out, "scan_shift_setup.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int SCAN_WIDTH = {port_width(top, 'scan_in')};\n")
        handle.write(f"localparam int CYCLES = {cycles};\n")
        handle.write(f"localparam realtime PERIOD = {options.period}ns;\n")
        for field in ("in", "out", "length", "inverted"):
            values = ", ".join(str(chain[field]) for chain in chains)
            handle.write(f"localparam int CHAIN_{field.upper()}[CHAINS] = '{{{values}}};\n")
    with open(os.path.join(options.out, "scan_shift_dut.svh"), "w") as handle:
        handle.write(dut_instance(top, options.clock, options.high) + "\n")
    forced = forced_flops(modules, top, options.force_x, options.force_scan_flops_too) if options.force_x else []
    if options.force_x and not forced:
        print(f"TRACE FAIL no flop matches {options.force_x}")
        return 1
    forced_data = scan_data_pins(modules, top, "*") if options.scan_data_x else []
    if options.scan_data_x and not forced_data:
        print("TRACE FAIL no scan flop found")
        return 1
    with open(os.path.join(options.out, "scan_shift_force.svh"), "w") as handle:
        handle.write(f"localparam int FORCED = {len(forced)};\n")
        handle.write(f"localparam int FORCED_DATA = {len(forced_data)};\n")
        handle.write("initial begin\n")
        for path, pin in forced:
            reference = ".".join(["dut"] + [escaped(name) for name in path])
            handle.write(f"  force {reference}.{pin} = 1'bx;\n")
        handle.write("end\n")
    if options.force_x:
        print(f"{len(forced)} flops matching {options.force_x} held at X throughout shift")
    if options.scan_data_x:
        print(f"data inputs of {len(forced_data)} scan flops held at X throughout shift")
    with open(os.path.join(options.out, "cells.v"), "w") as handle:
        library, changed = kit_library(options.kit, options.clock_to_q, options.scan_data_x)
        handle.write(library)
    if options.scan_data_x:
        print(f"{changed} scan flop models, each also taken for the other threshold voltages, "
              "read X in place of their data input")

    netlists = options.netlist or options.reference
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    with open(os.path.join(options.out, "files.f"), "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(options.out)}\n")
        handle.write(f"-v {os.path.abspath(os.path.join(options.out, 'cells.v'))}\n")
        for model in options.macro_model:
            names = re.findall(r"^\s*module\s+(\w+)", open(model).read(), re.M)
            if used.intersection(names):
                handle.write(f"{os.path.abspath(model)}\n")
        for netlist in netlists:
            handle.write(f"{os.path.abspath(netlist)}\n")
        handle.write(f"{os.path.abspath(options.bench)}\n")
    print(f"{len(chains)} chains, longest {longest}, {cycles} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
