#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's gate-level netlist."""
import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Clock of each chain, by scan port bit
LEVEL_CHAINS = {
    "ntr_partition": ["clk"] * 4,
    "ntr_top": ["clk"] * 20 + ["ring_clk"],
}
PARTITION = "ntr_partition"
PARTITION_CHAINS = 4
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
LIBERTY_VTS = ("RVT", "LVT", "SLVT")


class CheckError(Exception):
    pass


# Structural Verilog reader

TOKEN = re.compile(r"""
    (\\\S+)
  | ([A-Za-z_][A-Za-z0-9_$]*)
  | (\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (\d+)
  | ([()\[\]{}:;,.\#=])
  | (\S)
""", re.X)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
ESCAPED, NAME, BASED, DECIMAL, PUNCTUATION, OTHER = range(1, 7)


def tokenize(path):
    text = COMMENT.sub(" ", Path(path).read_text())
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastindex
        if kind == OTHER:
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path}:{line}: cannot read '{match.group()}'")
        value = match.group(kind)
        if kind == ESCAPED:
            value = value[1:]
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit == "?" else digit) * step
            else:
                bits += bin(int(digit, 16))[2:].zfill(step)
    bits = bits[-width:].rjust(width, "0")
    return [("'", bit) for bit in bits]


def bit_name(bit):
    name, index = bit
    if name == "'":
        return f"1'b{index}"
    return name if index is None else f"{name}[{index}]"


class Instance:
    __slots__ = ("type", "name", "pins")

    def __init__(self, type_name, name):
        self.type = type_name
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}

    def bits_of(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def canonical(self, bit):
        parent = self.aliases.get(bit)
        if parent is None:
            return bit
        root = self.canonical(parent)
        self.aliases[bit] = root
        return root

    def join(self, source, target):
        source, target = self.canonical(source), self.canonical(target)
        if source == target:
            return
        if target[0] == "'":
            source, target = target, source
        self.aliases[target] = source

    # Loads and ports of every net, after the assignments are merged
    def index(self):
        self.loads = {}
        for position, instance in enumerate(self.instances):
            for pin, bits in instance.pins.items():
                bits = [self.canonical(bit) for bit in bits]
                instance.pins[pin] = bits
                for offset, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((position, pin, offset))
        self.port_bits = {}
        self.port_of = {}
        for port in self.ports:
            bits = [self.canonical(bit) for bit in self.bits_of(port)]
            self.port_bits[port] = bits
            for offset, bit in enumerate(bits):
                self.port_of.setdefault(bit, []).append((port, offset))


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0

    def fail(self, message):
        near = " ".join(value for _, value in self.tokens[self.position:self.position + 8])
        raise CheckError(f"{self.path}: {message} near '{near}'")

    def peek(self, ahead=0):
        if self.position + ahead >= len(self.tokens):
            return (0, "")
        return self.tokens[self.position + ahead]

    def take(self, expected=None):
        kind, value = self.peek()
        if not kind:
            self.fail("unexpected end of file")
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}'")
        self.position += 1
        return value

    def identifier(self):
        kind, value = self.peek()
        if kind not in (ESCAPED, NAME):
            self.fail("expected a name")
        self.position += 1
        return value

    def number(self):
        kind, value = self.peek()
        if kind != DECIMAL:
            self.fail("expected a number")
        self.position += 1
        return int(value)

    def modules(self):
        found = {}
        while self.peek()[0]:
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier(), self.path)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire", "reg", "tri"):
                self.declaration(module)
            elif keyword == "assign":
                self.assignment(module)
            else:
                self.instance(module)

    def declaration(self, module):
        direction = self.take()
        if self.peek()[1] in ("wire", "reg"):
            self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.identifier()
            if bounds:
                module.ranges[name] = bounds
            if direction in ("input", "output", "inout"):
                module.directions[name] = direction
            if self.take() == ";":
                return

    def assignment(self, module):
        self.take("assign")
        while True:
            target = self.expression(module)
            self.take("=")
            source = self.expression(module)
            if len(target) != len(source):
                self.fail(f"assignment of {len(source)} bits to {len(target)}")
            for target_bit, source_bit in zip(target, source):
                module.join(source_bit, target_bit)
            if self.take() == ";":
                return

    def instance(self, module):
        instance = Instance(self.identifier(), None)
        if self.peek()[1] == "#":
            self.fail("parameters are not expected in a netlist")
        instance.name = self.identifier()
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail("only named connections are read")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == DECIMAL and self.peek(1)[1] == "{":
                count = self.number()
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == BASED:
            self.position += 1
            return constant_bits(value)
        if kind == DECIMAL:
            self.position += 1
            return constant_bits("32'd" + value)

        name = self.identifier()
        if self.peek()[1] != "[":
            return module.bits_of(name)
        self.take("[")
        msb = self.number()
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.number()
        self.take("]")
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


# Cell models

def port_directions(path):
    text = COMMENT.sub(" ", Path(path).read_text())
    found = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
        ports = re.findall(r"\b(input|output|inout)\b(?:\s+(?:wire|reg))?(?:\s*\[[^\]]*\])?\s*(\w+)",
                           match.group(2))
        found[match.group(1)] = {name: direction for direction, name in ports}
    return found


def liberty_files(liberty_dir):
    files = []
    for group in LIBERTY_GROUPS:
        for vt in LIBERTY_VTS:
            matches = sorted(Path(liberty_dir).glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if not matches:
                raise CheckError(f"no {group} {vt} TT Liberty in {liberty_dir}")
            files.append(matches[0])
    return files


def classify(name, ports, cells):
    inputs = [pin for pin, port in ports.items() if port["direction"] == "input"]
    outputs = [pin for pin, port in ports.items() if port["direction"] == "output"]
    info = {"directions": {pin: port["direction"] for pin, port in ports.items()}, "kind": "logic"}
    if name.startswith("SDFH"):
        info["kind"] = "scan_flop"
    elif name.startswith("ICG"):
        info["kind"] = "clock_gate"
    elif len(inputs) == 1 and len(outputs) == 1:
        source, target = ports[inputs[0]]["bits"], ports[outputs[0]]["bits"]
        inverter = [cell for cell in cells.values()
                    if cell["type"] == "$_NOT_" and cell["connections"]["A"] == source
                    and cell["connections"]["Y"] == target]
        if source == target:
            info.update(kind="buffer", input=inputs[0], output=outputs[0])
        elif len(cells) == 1 and inverter:
            info.update(kind="inverter", input=inputs[0], output=outputs[0])
    return info


def write_cell_models(used, out, liberty_dir):
    script = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files(liberty_dir)]
    script += [f"select {' '.join(sorted(used)) or '-none'}",
               f"write_verilog -noattr -selected {out / 'cells.v'}",
               f"write_json -selected {out / 'cells.json'}"]
    (out / "cells.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", str(out / "cells.ys")], out / "cells.log")
    modules = json.loads((out / "cells.json").read_text())["modules"]
    return {name: classify(name, module["ports"], module["cells"]) for name, module in modules.items()}


# Hierarchy walks

class Design:
    def __init__(self, modules, top, cells):
        self.modules = modules
        self.top = modules[top]
        self.cells = cells
        self.clock_cache = {}

    def module_at(self, context):
        module = self.top
        for position in context:
            module = self.modules[module.instances[position].type]
        return module

    def name(self, context, position=None):
        names = []
        module = self.top
        for step in context:
            names.append(module.instances[step].name)
            module = self.modules[module.instances[step].type]
        if position is not None:
            names.append(module.instances[position].name)
        return "/".join(names)

    def net_name(self, context, bit):
        return "/".join(filter(None, [self.name(context), bit_name(bit)]))

    def direction(self, instance, pin):
        if instance.type in self.modules:
            return self.modules[instance.type].directions.get(pin)
        return self.cells[instance.type]["directions"].get(pin)

    def parent_bit(self, context, port, offset):
        parent = self.module_at(context[:-1])
        pins = parent.instances[context[-1]].pins.get(port, [])
        return pins[offset] if offset < len(pins) else None

    # Scan inputs and scan_out bits that a net reaches through buffers,
    # inverters and the ports of the hierarchy
    def next_links(self, context, bit):
        found = []
        pending = [(context, bit, 0)]
        seen = set()
        while pending:
            context, bit, parity = pending.pop()
            if (context, bit) in seen:
                continue
            seen.add((context, bit))
            module = self.module_at(context)

            for position, pin, offset in module.loads.get(bit, []):
                instance = module.instances[position]
                if instance.type in self.modules:
                    child = self.modules[instance.type]
                    if child.directions.get(pin) == "input":
                        pending.append((context + (position,), child.port_bits[pin][offset], parity))
                    continue
                info = self.cells[instance.type]
                if info["kind"] in ("buffer", "inverter") and pin == info["input"]:
                    output = instance.pins.get(info["output"])
                    if output:
                        pending.append((context, output[0], parity ^ (info["kind"] == "inverter")))
                elif pin == "SI":
                    if info["kind"] != "scan_flop":
                        raise CheckError(f"{self.name(context, position)}: {instance.type} is not a known scan flop")
                    found.append(("flop", context, position, parity))

            for port, offset in module.port_of.get(bit, []):
                if module.directions[port] != "output":
                    continue
                if not context:
                    if port == "scan_out":
                        found.append(("port", port, offset, parity))
                    continue
                outer = self.parent_bit(context, port, offset)
                if outer is not None:
                    pending.append((context[:-1], outer, parity))
        return found

    # Input port that clocks a net, and whether it arrives inverted
    def clock_root(self, context, bit):
        key = (context, bit)
        if key in self.clock_cache:
            return self.clock_cache[key]
        root = None
        module = self.module_at(context)
        inputs = [(port, offset) for port, offset in module.port_of.get(bit, [])
                  if module.directions[port] == "input"]
        if inputs and not context:
            port, offset = inputs[0]
            root = (bit_name(module.bits_of(port)[offset]), 0)
        elif inputs:
            outer = self.parent_bit(context, *inputs[0])
            if outer is not None:
                root = self.clock_root(context[:-1], outer)
        else:
            for position, pin, offset in module.loads.get(bit, []):
                instance = module.instances[position]
                if self.direction(instance, pin) != "output":
                    continue
                if instance.type in self.modules:
                    child = self.modules[instance.type]
                    root = self.clock_root(context + (position,), child.port_bits[pin][offset])
                    break
                info = self.cells[instance.type]
                source = None
                if info["kind"] in ("buffer", "inverter"):
                    source = instance.pins.get(info["input"])
                elif info["kind"] == "clock_gate":
                    source = instance.pins.get("CLK")
                if source:
                    upstream = self.clock_root(context, source[0])
                    if upstream:
                        root = (upstream[0], upstream[1] ^ (info["kind"] == "inverter"))
                break
        self.clock_cache[key] = root
        return root

    def scan_flops(self, module=None, context=()):
        module = module or self.top
        for position, instance in enumerate(module.instances):
            if instance.type in self.modules:
                yield from self.scan_flops(self.modules[instance.type], context + (position,))
            elif self.cells[instance.type]["kind"] == "scan_flop":
                yield (context, position)


def trace_chain(design, index):
    top = design.top
    chain = {"index": index, "flops": [], "inverting": 0, "clocks": set(), "error": None}
    scan_in = [bit for bit in top.bits_of("scan_in") if bit[1] == index]
    scan_out = [bit for bit in top.bits_of("scan_out") if bit[1] == index]
    if top.directions.get("scan_in") != "input" or not scan_in or not scan_out:
        chain["error"] = f"scan_in[{index}] or scan_out[{index}] is missing"
        return chain

    context, bit, parity = (), top.canonical(scan_in[0]), 0
    members = set()
    while True:
        links = design.next_links(context, bit)
        where = f"net {design.net_name(context, bit)} after {len(chain['flops'])} flops"
        if not links:
            chain["error"] = f"ends at {where}"
            break
        if len(links) > 1:
            names = [design.name(link[1], link[2]) if link[0] == "flop"
                     else bit_name(top.bits_of(link[1])[link[2]]) for link in links]
            chain["error"] = f"forks at {where}, to {', '.join(names[:4])}"
            break
        kind, context, position, inversions = links[0]
        parity ^= inversions
        if kind == "port":
            name = bit_name(top.bits_of("scan_out")[position])
            if name != f"scan_out[{index}]":
                chain["error"] = f"leaves on {name} after {len(chain['flops'])} flops"
            break
        if (context, position) in members:
            chain["error"] = f"loops back to {design.name(context, position)}"
            break

        # SDFH stores !SI while shifting and has QN only, so every stage inverts
        members.add((context, position))
        chain["flops"].append((context, position))
        parity ^= 1
        instance = design.module_at(context).instances[position]
        clock = instance.pins.get("CLK")
        root = design.clock_root(context, clock[0]) if clock else None
        chain["clocks"].add(root or ("untraced", 0))
        output = instance.pins.get("QN")
        if not output:
            chain["error"] = f"{design.name(context, position)} has no QN connection"
            break
        bit = output[0]
    chain["inverting"] = parity
    return chain


# Testbench and stimulus

def write_testbench(design, width, cycles, clocks, out):
    top = design.top
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        if port in ("scan_in", "scan_out") or port in clocks:
            connections.append(f".{port}({port})")
        elif direction != "input":
            connections.append(f".{port}()")
        elif port in ("scan_en", "test_mode") or port.endswith("rst_n"):
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}('0)")
    clock_declarations = "\n".join(f"  reg {name} = 1'b0;" for name in clocks)
    clock_toggles = "\n".join(f"  always #5 {name} = ~{name};" for name in clocks)
    port_list = ",\n    ".join(connections)
    text = f"""`timescale 1ns / 1ps

module scan_shift_tb;

  reg [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer response;
{clock_declarations}

  {top.name} dut (
    {port_list}
  );

  // both clocks rise at 5 ns in every 10 ns cycle
{clock_toggles}

  // scan_in applied at 1 ns, scan_out sampled at 4 ns
  initial begin
    $readmemb("{out / 'stimulus.txt'}", stimulus);
    response = $fopen("{out / 'response.txt'}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #1;
      scan_in = stimulus[cycle];
      #3;
      $fwrite(response, "%b\\n", scan_out);
      #6;
    end
    $fclose(response);
    $finish;
  end

endmodule
"""
    (out / "scan_shift_tb.sv").write_text(text)


def stimulus(longest, chains, width, seed):
    flush = longest + 8
    generator = random.Random(seed)
    plan = [("zero flush", flush, lambda: 0),
            ("one flush", flush, lambda: 1),
            ("random pattern", 2 * longest + 16, lambda: generator.getrandbits(1)),
            ("closing zero flush", flush, lambda: 0)]
    rows, phases = [], []
    for phase, cycles, draw in plan:
        for _ in range(cycles):
            rows.append([draw() if chain < chains else 0 for chain in range(width)])
            phases.append(phase)
    return rows, phases


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
        except OSError as error:
            raise CheckError(f"cannot run {command[0]}: {error}")
    if result.returncode:
        raise CheckError(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")


def simulate(simulator, threads, sources, out):
    if simulator == "verilator":
        # DFG optimization takes minutes on a flat gate netlist and -O0 halves
        # the C++ build, while the shift itself runs in seconds either way
        run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-fno-dfg", "-CFLAGS", "-O0",
             "--top-module", "scan_shift_tb", "--Mdir", str(out / "verilator"), "-o", "scan_shift_tb",
             "--build-jobs", str(threads), "--verilate-jobs", str(threads),
             *map(str, sources)], out / "build.log")
        command = [str(out / "verilator/scan_shift_tb")]
    else:
        run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(out / "scan_shift_tb.vvp"),
             *map(str, sources)], out / "build.log")
        command = ["vvp", "-n", str(out / "scan_shift_tb.vvp")]
    started = time.monotonic()
    run(command, out / "simulation.log", cwd=out)
    return time.monotonic() - started


# Output bit at cycle k is the input of cycle k - length, inverted or not
def compare(chain, rows, phases, responses, width):
    length, index = len(chain["flops"]), chain["index"]
    column = width - 1 - index
    mismatches, first = 0, None
    for cycle in range(length, len(rows)):
        expected = str(rows[cycle - length][index] ^ chain["inverting"])
        got = responses[cycle][column]
        if got != expected:
            mismatches += 1
            if first is None:
                first = (f"first at cycle {cycle} in the {phases[cycle - length]}, "
                         f"expected {expected}, got {got}")
    if mismatches:
        return f"{mismatches} of {len(rows) - length} bits wrong, {first}"
    return None


def flop_count(count):
    return f"{count} scan flop{'' if count == 1 else 's'}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVEL_CHAINS))
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--partition", type=Path, help="partition netlist, for the top")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--liberty", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/lib/NLDM")
    args = parser.parse_args()
    started = time.monotonic()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Netlists
    netlists = [args.netlist]
    if args.level == "ntr_top":
        if args.partition is None:
            raise CheckError("the top needs the partition netlist (--partition)")
        netlists.append(args.partition)
    modules = {}
    for path in netlists:
        if not path.is_file():
            raise CheckError(f"no netlist {path}")
        for name, module in Parser(path).modules().items():
            if name in modules:
                raise CheckError(f"module {name} is in both {modules[name].path} and {path}")
            modules[name] = module
    if args.level not in modules:
        raise CheckError(f"no module {args.level} in {args.netlist}")
    if args.level == "ntr_top" and PARTITION not in modules:
        raise CheckError(f"no module {PARTITION} in {args.partition}")
    for module in modules.values():
        module.index()
    for module in modules.values():
        for instance in module.instances:
            child = modules.get(instance.type)
            if child is None:
                continue
            for pin, bits in instance.pins.items():
                if pin not in child.port_bits or len(bits) not in (0, len(child.port_bits[pin])):
                    raise CheckError(f"{module.name}: {instance.name}.{pin} does not match {child.name}")

    # Cell models: the kit's Liberty, then the project's clock gate and SRAMs
    model_files = sorted((ROOT / "tb/cells").glob("*.v")) + sorted((ROOT / "tb/macros").glob("*.v"))
    project_models = {}
    for path in model_files:
        project_models.update(port_directions(path))
    used, unconnected = set(), set()
    pending = [args.level]
    while pending:
        for instance in modules[pending.pop()].instances:
            if instance.type in modules:
                pending.append(instance.type)
            elif instance.pins:
                used.add(instance.type)
            else:
                unconnected.add(instance.type)
    cells = write_cell_models((used | unconnected) - set(project_models), out, args.liberty)
    for name, directions in project_models.items():
        kind = "clock_gate" if name.startswith("ICG") else "logic"
        cells[name] = {"directions": directions, "kind": kind}
    missing = sorted(used - set(cells))
    if missing:
        raise CheckError(f"no model for {', '.join(missing[:8])}")

    # Taps and other cells without pins get empty modules
    with open(out / "cells.v", "a") as handle:
        for name in sorted(unconnected - set(cells)):
            handle.write(f"\nmodule {name};\nendmodule\n")
            cells[name] = {"directions": {}, "kind": "logic"}

    # Chains
    design = Design(modules, args.level, cells)
    expected_clocks = LEVEL_CHAINS[args.level]
    chains = [trace_chain(design, index) for index in range(len(expected_clocks))]
    for chain in chains:
        clocks = sorted(chain["clocks"])
        chain["clock"] = " ".join(("~" if inverted else "") + name for name, inverted in clocks)
        if chain["error"]:
            continue
        if not clocks:
            chain["error"] = "has no flops"
        elif len(clocks) > 1:
            chain["error"] = f"mixes clocks {chain['clock']}"
        elif clocks[0] != (expected_clocks[chain["index"]], 0):
            chain["error"] = f"is clocked by {chain['clock']}, not {expected_clocks[chain['index']]}"

    # Top chain 4p+c is chain c of u_partitionP and nothing else
    if args.level == "ntr_top":
        partition = Design(modules, PARTITION, cells)
        inner_chains = [trace_chain(partition, inner)["flops"] for inner in range(PARTITION_CHAINS)]
        for chain in chains[:4 * PARTITION_CHAINS]:
            instance, inner = divmod(chain["index"], PARTITION_CHAINS)
            expected = [f"u_partition{instance}/{partition.name(*flop)}" for flop in inner_chains[inner]]
            if not chain["error"] and [design.name(*flop) for flop in chain["flops"]] != expected:
                chain["error"] = f"is not exactly chain {inner} of u_partition{instance}"

    chained = {flop for chain in chains for flop in chain["flops"]}
    unchained = [flop for flop in design.scan_flops() if flop not in chained]
    with open(out / "chains.txt", "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain['index']}\n")
            for flop in chain["flops"]:
                handle.write(f"  {design.name(*flop)}\n")
        for flop in unchained:
            handle.write(f"unchained {design.name(*flop)}\n")
    traced = time.monotonic() - started

    # Shift every traced chain at once
    scan_bits = design.top.bits_of("scan_in")
    width = len(scan_bits)
    if [bit[1] for bit in scan_bits] != list(range(width - 1, -1, -1)):
        raise CheckError(f"{args.level} has no scan_in[N-1:0] port")
    simulated = {chain["index"] for chain in chains if chain["flops"] and chain["index"] < width}
    longest = max((len(chains[index]["flops"]) for index in simulated), default=0)
    rows, phases = stimulus(longest, len(expected_clocks), width, args.seed)
    with open(out / "stimulus.txt", "w") as handle:
        for row in rows:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    (out / "response.txt").unlink(missing_ok=True)
    clocks = [name for name in ("clk", "ring_clk") if design.top.directions.get(name) == "input"]
    write_testbench(design, width, len(rows), clocks, out)
    sources = [out / "cells.v", *model_files, *netlists, out / "scan_shift_tb.sv"]
    build_started = time.monotonic()
    simulation = simulate(args.simulator, args.threads, sources, out)
    built = time.monotonic() - build_started - simulation

    responses = (out / "response.txt").read_text().split()
    if len(responses) != len(rows) or any(len(line) != width for line in responses):
        raise CheckError(f"the simulation wrote {len(responses)} of {len(rows)} responses")

    # Report
    lines = []
    for chain in chains:
        if not chain["error"] and chain["index"] in simulated:
            chain["error"] = compare(chain, rows, phases, responses, width)
        sense = "inverting" if chain["inverting"] else "non-inverting"
        verdict = f"FAIL  {chain['error']}" if chain["error"] else "PASS"
        lines.append(f"chain {chain['index']:2}  {chain['clock'] or '-':8}  {len(chain['flops']):5} flops  "
                     f"{sense:13}  {verdict}")
    if unchained:
        shown = ", ".join(design.name(*flop) for flop in unchained[:4])
        lines.append(f"{flop_count(len(unchained))} in no chain, first {shown}")

    failed = [str(chain["index"]) for chain in chains if chain["error"]]
    lengths = [len(chain["flops"]) for chain in chains]
    figures = (f"{len(chains)} chains, {len(chained)} flops, lengths {min(lengths)} to {max(lengths)}, "
               f"{len(rows)} cycles; trace {traced:.0f} s, build {built:.0f} s, "
               f"simulation {simulation:.0f} s, total {time.monotonic() - started:.0f} s")
    reasons = []
    if len(failed) == 1:
        reasons.append(f"chain {failed[0]} fails")
    elif failed:
        reasons.append(f"chains {', '.join(failed)} fail")
    if unchained:
        reasons.append(f"{flop_count(len(unchained))} in no chain")
    if reasons:
        lines.append(f"SCAN SHIFT FAILED {args.level}: {' and '.join(reasons)}; {figures}")
    else:
        lines.append(f"SCAN SHIFT PASS {args.level}: {figures}")
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if reasons else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"SCAN SHIFT FAILED: {error}")
    except Exception:
        traceback.print_exc()
        print("SCAN SHIFT FAILED: the check stopped on an error")
    sys.exit(1)
