#!/usr/bin/env python3
"""Four-state reset simulation of each level in Icarus Verilog."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
LEVELS = ["ntr_partition", "ntr_top"]
MACRO_MODELS = ["tb/macros/fakeregfile_64x64.v", "tb/macros/fakeregfile_128x64.v", "tb/macros/fakeram7_64x256.v"]
CELL_MODELS = ["tb/cells/ICGx1_ASAP7_75t_R.v"]
BENCH = "tb/ntr_reset_tb.sv"
LARGEST = 12
ERROR_LIMIT = 8

# Icarus messages that are known and harmless: the RTL's immediate assertions, and
# always_comb blocks that index packed arrays with constants, which Icarus makes sensitive
# to the whole array (slower, never wrong).
KNOWN_COMPILER_MESSAGES = {
    "assertion in always_ff": re.compile(r": warning: System task \(\$error\) cannot be synthesized in an always_ff process\.$"),
    "always_comb sensitive to a whole packed array":
        re.compile(r": sorry: constant selects in always_\* processes are not fully supported"),
}

parser = argparse.ArgumentParser()
parser.add_argument("--level", action="append", choices=LEVELS)
parser.add_argument("--swap", help="test-only module compiled in place of the design file that defines it")
parser.add_argument("--out", default=os.path.join(ROOT, "build", "reset"))
parser.add_argument("--run-cycles", type=int, help="clk cycles after release (bench default otherwise)")
args = parser.parse_args()
levels = args.level or LEVELS


def stop(message):
    print(f"RESET FAILED: {message}")
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//.*", "", text)


def module_bodies(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    return re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S)


def block_after(text, start):
    """Text of the begin ... end block that opens at or after start."""
    opening = re.compile(r"\bbegin\b|\bend\b")
    depth = 0
    body_start = None
    for match in opening.finditer(text, start):
        if match.group() == "begin":
            depth += 1
            if body_start is None:
                body_start = match.end()
        else:
            depth -= 1
            if depth == 0:
                return text[body_start:match.start()]
    return ""


ASSIGNED = re.compile(r"^\s*(\w+)\s*(?:\[[^\]]*\]\s*)*<=", re.M)
RESET_BRANCH = re.compile(r"\bif\s*\(\s*!\s*\w*(?:rst|reset)\w*\s*\)\s*begin")
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(\s*\.", re.M)


def design_map(paths):
    """Registers of every module (name: has a reset) and the module type of every instance."""
    registers = {}
    instances = {}
    for path in paths:
        for module, body in module_bodies(path):
            registers[module] = {}
            instances[module] = {name: kind for kind, name in INSTANCE.findall(body)}
            for found in re.finditer(r"\balways_ff\b", body):
                block = block_after(body, found.end())
                reset = RESET_BRANCH.search(block)
                reset_names = set(ASSIGNED.findall(block_after(block, reset.start()))) if reset else set()
                for name in ASSIGNED.findall(block):
                    registers[module][name] = registers[module].get(name, False) or name in reset_names
    return registers, instances


def unknown_bits(value, width):
    if len(value) > 1 and value[0] == "b":
        bits = value[1:]
    else:
        bits = value
    count = sum(1 for bit in bits if bit in "xXzZ")
    if bits and bits[0] in "xXzZ":
        count += width - len(bits)
    return count


def read_state(vcd_path, level, registers, instances):
    """Every register in the final dump: (path, module, width, unknown bits, has reset)."""
    variables = []
    values = {}
    stack = []
    with open(vcd_path) as handle:
        in_header = True
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if in_header:
                if fields[0] == "$scope":
                    kind, name = fields[1], fields[2]
                    if not stack:
                        module = "ntr_reset_tb"
                    elif kind == "module":
                        parent = stack[-1][1]
                        module = level if name == "dut" and parent == "ntr_reset_tb" else instances.get(parent, {}).get(name)
                    elif kind == "begin":
                        module = stack[-1][1]
                    else:
                        module = None
                    stack.append((name, module))
                elif fields[0] == "$upscope":
                    stack.pop()
                elif fields[0] == "$var" and fields[1] == "reg":
                    width, code, name = int(fields[2]), fields[3], fields[4]
                    module = stack[-1][1]
                    if module in registers and name in registers[module]:
                        path = ".".join(scope for scope, _ in stack[2:]) + ("." if len(stack) > 2 else "") + name
                        variables.append((path, module, name, width, code))
                elif fields[0] == "$enddefinitions":
                    in_header = False
            elif fields[0][0] == "b" and len(fields) == 2:
                values[fields[1]] = fields[0]
            elif fields[0][0] in "01xXzZ" and len(fields) == 1:
                values[fields[0][1:]] = fields[0][0]
    if not variables:
        stop(f"{level}: no registers found in {vcd_path}")
    state = []
    for path, module, name, width, code in variables:
        if code not in values:
            stop(f"{level}: no final value for {path} in {vcd_path}")
        state.append((path, module, width, unknown_bits(values[code], width), registers[module][name]))
    return state


def unpacked_registers(paths, registers):
    """Registers declared as unpacked arrays, which the dump leaves out."""
    found = []
    for path in paths:
        for module, body in module_bodies(path):
            for name in registers.get(module, {}):
                if re.search(rf"^\s*logic\b[^;=]*\b{name}\s*\[[^\]]+\]\s*;", body, re.M):
                    found.append(f"{module}.{name}")
    return found


def level_files(level):
    listing = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "rtl_files.py"), ROOT, level],
                             capture_output=True, text=True)
    if listing.returncode != 0 or not listing.stdout.split():
        stop(f"{level}: no file list ({listing.stderr.strip()})")
    files = listing.stdout.split()
    if args.swap:
        swap = os.path.abspath(args.swap)
        swapped = [module for module, _ in module_bodies(swap)]
        if len(swapped) != 1:
            stop(f"{args.swap} must define exactly one module")
        matching = [path for path in files if swapped[0] in [module for module, _ in module_bodies(path)]]
        if not matching:
            stop(f"{level}: no design file defines {swapped[0]}")
        files = [swap if path in matching else path for path in files]
        print(f"{level}: {os.path.relpath(matching[0], ROOT)} replaced by {args.swap}")
    return files


def compile_level(level, folder, files):
    with open(os.path.join(ROOT, "designs", level + ".json")) as handle:
        timescale = json.load(handle)["bench"]["timescale"]
    command_file = os.path.join(folder, "files.f")
    with open(command_file, "w") as handle:
        handle.write(f"+timescale+{timescale}\n")
        for path in files + [os.path.join(ROOT, model) for model in MACRO_MODELS + CELL_MODELS]:
            handle.write(path + "\n")
        handle.write(os.path.join(ROOT, BENCH) + "\n")

    command = [icarus, "-g2012", "-s", "ntr_reset_tb", "-o", os.path.join(folder, "sim.vvp"), "-c", command_file]
    if level == "ntr_top":
        command.insert(1, "-DNTR_RESET_TOP")
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(folder, "compile.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)

    known = {label: 0 for label in KNOWN_COMPILER_MESSAGES}
    unexpected = []
    for line in (result.stdout + result.stderr).splitlines():
        label = next((label for label, pattern in KNOWN_COMPILER_MESSAGES.items() if pattern.search(line)), None)
        if label:
            known[label] += 1
        elif line.strip():
            unexpected.append(line)
    for line in unexpected[:20]:
        print(f"  {line}")
    if result.returncode != 0:
        stop(f"{level}: Icarus could not compile the level, see {folder}/compile.log")
    if unexpected:
        stop(f"{level}: {len(unexpected)} unexpected compiler messages, see {folder}/compile.log")
    return known


def simulate_level(level, folder):
    command = [vvp, "-n", os.path.join(folder, "sim.vvp")]
    if args.run_cycles:
        command.append(f"+run_cycles={args.run_cycles}")
    vcd_path = os.path.join(folder, "state.vcd")
    if os.path.exists(vcd_path):
        os.remove(vcd_path)
    started = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True, cwd=folder)
    seconds = time.monotonic() - started
    with open(os.path.join(folder, "sim.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result, seconds


def read_log(level, folder, result):
    """Bench lines, and the RTL assertions that failed before and after every register was reset."""
    bench = []
    early = []
    late = []
    unparsed = []
    assertion = None
    settled = False
    for line in (result.stdout + result.stderr).splitlines():
        if line.startswith("reset: "):
            bench.append(line[len("reset: "):])
            if line.startswith("reset: every register has had its reset"):
                settled = True
        elif line.startswith("ERROR: "):
            assertion = line[len("ERROR: "):].strip()
        elif assertion and line.strip().startswith("Time:"):
            (late if settled else early).append(f"{assertion} {line.strip()}")
            assertion = None
        elif line.startswith("VCD info: dumpfile") or re.search(r"\$finish called at \d+", line):
            continue
        elif line.strip():
            unparsed.append(line)
    for line in unparsed[:20]:
        print(f"  unparsed: {line}")
    if unparsed:
        stop(f"{level}: {len(unparsed)} unparsed lines in {folder}/sim.log")
    if result.returncode != 0:
        stop(f"{level}: vvp stopped with status {result.returncode}, see {folder}/sim.log")
    return bench, early, late


def run_level(level):
    folder = os.path.join(os.path.abspath(args.out), level)
    os.makedirs(folder, exist_ok=True)
    files = level_files(level)

    started = time.monotonic()
    known = compile_level(level, folder, files)
    compile_seconds = time.monotonic() - started
    result, sim_seconds = simulate_level(level, folder)
    bench, early, late = read_log(level, folder, result)

    print(f"{level}")
    for line in bench:
        if not line.startswith("FAIL ") and not line.startswith("PASS "):
            print(f"  {line}")
    for label, count in known.items():
        if count:
            print(f"  compiler: {count} x {label}")
    print(f"  run time: compile {compile_seconds:.1f} s, simulation {sim_seconds:.1f} s")
    if early:
        print(f"  RTL assertions failed before every register was reset (unknown state, not counted): {len(early)}")
        for line in early[:4]:
            print(f"    {line}")

    # unknown registers at the end
    registers, instances = design_map(files)
    state = read_state(os.path.join(folder, "state.vcd"), level, registers, instances)
    total_bits = sum(width for _, _, width, _, _ in state)
    unknown = sorted((entry for entry in state if entry[3]), key=lambda entry: (-entry[3], entry[0]))
    unknown_total = sum(entry[3] for entry in unknown)
    print(f"  state at the end: {unknown_total} of {total_bits} register bits unknown, in {len(unknown)} of "
          f"{len(state)} registers (every register in {folder}/state.txt)")
    with open(os.path.join(folder, "state.txt"), "w") as handle:
        handle.write("register unknown_bits width module reset_in_rtl\n")
        for path, module, width, bits, reset in sorted(state):
            handle.write(f"{path} {bits} {width} {module} {'yes' if reset else 'no'}\n")
    print(f"  largest unknown registers (bits, module, reset in RTL):")
    for path, module, width, bits, reset in unknown[:LARGEST]:
        print(f"    {path:<58} {bits:>5} of {width:<5} {module:<22} {'yes' if reset else 'no'}")
    for label, low, high in [("single-bit", 1, 1), ("narrow (2 to 32 bits)", 2, 32)]:
        names = sorted({f"{module}.{path.rsplit('.', 1)[-1]}" for path, module, width, _, reset in unknown
                        if low <= width <= high and not reset})
        print(f"  {label} registers unknown, no reset: {', '.join(names) if names else 'none'}")
    reset_unknown = [entry for entry in unknown if entry[4]]
    for path, module, width, bits, _ in reset_unknown:
        print(f"    has a reset but is unknown: {path} ({bits} of {width} bits)")
    arrays = unpacked_registers(files, registers)
    if arrays:
        print(f"  not in the dump (unpacked arrays, not counted): {', '.join(sorted(set(arrays)))}")

    # verdict of this level
    failures = [line[len("FAIL "):] for line in bench if line.startswith("FAIL ")]
    for line in failures:
        print(f"  FAIL {line}")
    for line in late[:ERROR_LIMIT]:
        print(f"  FAIL RTL assertion after reset: {line}")
    if len(late) > ERROR_LIMIT:
        print(f"  FAIL {len(late) - ERROR_LIMIT} more RTL assertions after reset, see {folder}/sim.log")
    if not any(line.startswith("PASS ") or line.startswith("FAIL ") for line in bench):
        stop(f"{level}: the bench stopped without a verdict, see {folder}/sim.log")
    passed = not failures and not late
    summary = next((line for line in bench if "failures" in line and "sampled" in line), "")
    return passed, f"{level} ({summary}, {unknown_total} unknown register bits)"


def find_icarus():
    """iverilog of version 13 or later, and the vvp installed beside it."""
    compiler = shutil.which("iverilog")
    if compiler is None:
        stop("iverilog is not installed")
    runner = os.path.join(os.path.dirname(compiler), "vvp")
    if not os.access(runner, os.X_OK):
        stop(f"no vvp beside {compiler}")
    banner = subprocess.run([compiler, "-V"], capture_output=True, text=True).stdout.splitlines()
    version = re.search(r"version (\d+)\.(\d+)", banner[0] if banner else "")
    if not version:
        stop(f"{compiler} -V gave no version")
    # Icarus 12 stops with a syntax error at labelled immediate assertions (name : assert), which
    # the partition RTL uses.
    if int(version.group(1)) < 13:
        stop(f"{compiler} is Icarus {version.group(1)}.{version.group(2)}; 13 or later is needed for the "
             "labelled immediate assertions of the partition RTL")
    print(f"Icarus {version.group(1)}.{version.group(2)} at {compiler}")
    return compiler, runner


# run each level
icarus, vvp = find_icarus()
results = [run_level(level) for level in levels]
failed = [text for passed, text in results if not passed]
if failed:
    print("RESET FAILED " + "; ".join(failed))
    sys.exit(1)
print("RESET PASS " + "; ".join(text for _, text in results))
