#!/usr/bin/env bash
# Each own check, run on its bad case, must fail with its own message.
# Needs the placed partition under the given flow build folder.
set -u
build=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
partition=$build/ntr_partition/results/asap7/ntr_partition/base
mkdir -p "$build/cases"
failed=0

flow_run() {
    make --no-print-directory -C "$build/ntr_partition" -f "$FLOW_HOME/Makefile" \
        DESIGN_CONFIG="$root/flow/ntr_partition/config.mk" WORK_HOME="$build/ntr_partition" \
        NUM_CORES=8 run "$@"
}

expect_failure() {
    local name=$1 pattern=$2
    shift 2
    local log=$build/cases/$name.log
    if "$@" > "$log" 2>&1; then
        echo "FAIL $name: the check passed"
        failed=1
    elif grep -q "$pattern" "$log"; then
        echo "PASS $name: $(grep -m1 "$pattern" "$log")"
    else
        echo "FAIL $name: stopped without '$pattern', see $log"
        failed=1
    fi
}

# Constraints
expect_failure sdc_unmatched "CONSTRAINTS FAILED" flow_run RUN_SCRIPT="$root/flow/check_constraints.tcl" \
    RUN_LOG_NAME_STEM=case_sdc_unmatched NTR_SDC="$cases/sdc_unmatched.sdc" SIGNOFF_MODE=func
expect_failure sdc_unconstrained "CONSTRAINTS FAILED" flow_run RUN_SCRIPT="$root/flow/check_constraints.tcl" \
    RUN_LOG_NAME_STEM=case_sdc_unconstrained NTR_SDC="$cases/sdc_unconstrained.sdc" SIGNOFF_MODE=func

# Flow stops
expect_failure macro_overlap "Macros: .* overlaps" flow_run RUN_SCRIPT="$cases/macro_overlap.tcl" \
    RUN_LOG_NAME_STEM=case_macro_overlap CASE_DB="$partition/2_2_floorplan_macro.odb"
expect_failure supply_open "Supply: " flow_run RUN_SCRIPT="$cases/supply_open.tcl" \
    RUN_LOG_NAME_STEM=case_supply_open CASE_DB="$partition/2_floorplan.odb"
expect_failure endpoint_unconstrained "Constraints: check_setup" flow_run \
    RUN_SCRIPT="$cases/endpoint_unconstrained.tcl" RUN_LOG_NAME_STEM=case_endpoint_unconstrained \
    CASE_DB="$partition/3_place.odb"

# Floorplan check, with a utilization target the placed partition misses
flow_run RUN_SCRIPT="$cases/floorplan_faults.tcl" RUN_LOG_NAME_STEM=case_floorplan_faults \
    CASE_DB="$partition/3_place.odb" CASE_OUT="$build/cases/floorplan_faults.odb" \
    > "$build/cases/floorplan_faults_make.log" 2>&1 || { echo "FAIL floorplan_faults: could not build the case"; exit 1; }
expect_failure floorplan_faults "FLOORPLAN CHECK FAILED" env CHECK_LEVEL=ntr_partition CHECK_UTILIZATION=70 \
    CHECK_DB="$build/cases/floorplan_faults.odb" CHECK_NETLIST="$partition/1_2_yosys.v" \
    CHECK_CONFIG="$cases/floorplan_faults.mk" \
    openroad -exit -no_init "$root/scripts/check_floorplan.tcl"
grep "^FAIL" "$build/cases/floorplan_faults.log" | sed 's/^/    /'

exit $failed
