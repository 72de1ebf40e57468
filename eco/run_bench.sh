#!/usr/bin/env bash
# Builds a level's bench from a patched copy of the sources and runs each of its runs
set -u
root=$1
level=$2
out=$3
design=$root/designs/$level.json
shift 3
models=("$@")

field() {
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(eval(sys.argv[2]))' "$design" "$1"
}

[ -f "$design" ] || { echo "REVB BENCH FAILED $level: $design is missing"; exit 1; }
top=$(field 'd["bench"]["top"]')
files=$(field '" ".join(d["files"] + d["bench"]["files"])')
timescale=$(field 'd["bench"].get("timescale", "1ns/1ps")')
period=$(field 'd["clocks"][0]["period_ns"]')
mkdir -p "$out"

# warnings stop nothing, as in the sign-off bench build
cd "$root"
if ! verilator --binary --timing -j 4 -Wno-fatal --timescale "$timescale" --top-module "$top" \
    --Mdir "$out/obj" -o bench $files "${models[@]}" > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "REVB BENCH FAILED $level: the bench did not build, see $out/build.log"
    exit 1
fi

failed=0
while read -r run; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log=$out/$name.log
    timeout 300 "$out/obj/bench" $run +period_ns="$period" > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        echo "PASS $name $(grep '^FIGURE' "$log" | tr '\n' ' ')"
    else
        echo "FAIL $name (exit $status): $(grep -m1 -E 'BENCH FAIL|%Error|Assertion failed' "$log")"
        failed=1
    fi
done < <(field '"\n".join(d["bench"]["plusargs"])')

if [ $failed -ne 0 ]; then
    echo "REVB BENCH FAILED $level: see $out"
    exit 1
fi
echo "REVB BENCH PASS $level"
