#!/usr/bin/env python3
"""Print a level's RTL files, from its design JSON.

Modules named after --hard are hardened blocks: the files that only they
reach are left out, so that synthesis sees them as the black boxes that
their Liberty views stand for.
"""
import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("root")
parser.add_argument("name")
parser.add_argument("--hard", nargs="*", default=[])
args = parser.parse_args()

design = os.path.join(args.root, "designs", args.name + ".json")
if not os.path.exists(design):
    sys.exit(f"no file list for {args.name}: {design} is missing")
with open(design) as handle:
    files = json.load(handle)["files"]
files = [os.path.join(args.root, f) for f in files if f and not f.startswith("+")]

if args.hard:
    defined = {}
    packages = []
    uses = {}
    keywords = {"module", "if", "else", "for", "begin", "end", "assign", "always", "always_ff",
                "always_comb", "logic", "wire", "reg", "input", "output", "import", "return"}
    for path in files:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
            text = re.sub(r"//.*", "", text)
        if re.search(r"^\s*package\s", text, re.M):
            packages.append(path)
        for module in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            defined[module] = path
            body = text.split(f"module {module}", 1)[1].split("endmodule", 1)[0]
            found = re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", body, re.M)
            uses[module] = {name for name in found if name not in keywords}
    keep = set(packages)
    pending = [args.name]
    seen = set()
    while pending:
        module = pending.pop()
        if module in seen or module in args.hard or module not in defined:
            continue
        seen.add(module)
        keep.add(defined[module])
        pending.extend(uses[module])
    files = [f for f in files if f in keep]

print(" ".join(files))
