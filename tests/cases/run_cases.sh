#!/usr/bin/env bash
# Each own check, run on its bad case, must fail with its own message.
# Needs the placed partition and the synthesized top under the given flow
# build folder. Groups of cases can be named after the folder, and all run
# without one.
set -u
build=$1
shift
groups=" $* "
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
partition=$build/ntr_partition/results/asap7/ntr_partition/base
mkdir -p "$build/cases"
failed=0

known=" constraints reset macros supply endpoints floorplan scan timing sequencer xor handoff "
for group in "$@"; do
    [[ $known == *" $group "* ]] || { echo "FAIL no group of cases named $group"; exit 1; }
done

wanted() {
    [ "$groups" = "  " ] || [[ $groups == *" $1 "* ]]
}

# The file list is given to the flow, which would work it out again at every
# call
partition_files=$(python3 "$root/flow/rtl_files.py" "$root" ntr_partition)
flow_run() {
    make --no-print-directory -C "$build/ntr_partition" -f "$FLOW_HOME/Makefile" \
        DESIGN_CONFIG="$root/flow/ntr_partition/config.mk" WORK_HOME="$build/ntr_partition" \
        VERILOG_FILES="$partition_files" NUM_CORES=1 run "$@"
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
if wanted constraints; then
    expect_failure sdc_unmatched "CONSTRAINTS FAILED" flow_run RUN_SCRIPT="$root/flow/check_constraints.tcl" \
        RUN_LOG_NAME_STEM=case_sdc_unmatched NTR_SDC="$cases/sdc_unmatched.sdc" SIGNOFF_MODE=func
    expect_failure sdc_unconstrained "CONSTRAINTS FAILED" flow_run RUN_SCRIPT="$root/flow/check_constraints.tcl" \
        RUN_LOG_NAME_STEM=case_sdc_unconstrained NTR_SDC="$cases/sdc_unconstrained.sdc" SIGNOFF_MODE=func
fi

# Reset simulation, with an output buffer whose valid bits have no reset
if wanted reset; then
    expect_failure reset_unreset_buffer "FAIL recirc_valid is x at clk edge" python3 "$root/scripts/reset_sim.py" \
        --level ntr_partition --swap "$cases/reset_unreset_buffer.sv" --out "$build/cases/reset"
fi

# Flow stops
if wanted macros; then
    expect_failure macro_overlap "Macros: .* overlaps" flow_run RUN_SCRIPT="$cases/macro_overlap.tcl" \
        RUN_LOG_NAME_STEM=case_macro_overlap CASE_DB="$partition/2_2_floorplan_macro.odb"
fi

if wanted supply; then
    expect_failure supply_open "Supply: " flow_run RUN_SCRIPT="$cases/supply_open.tcl" \
        RUN_LOG_NAME_STEM=case_supply_open CASE_DB="$partition/2_floorplan.odb"
fi

if wanted endpoints; then
    expect_failure endpoint_unconstrained "Constraints: check_setup" flow_run \
        RUN_SCRIPT="$cases/endpoint_unconstrained.tcl" RUN_LOG_NAME_STEM=case_endpoint_unconstrained \
        CASE_DB="$partition/3_place.odb"
fi

# Floorplan check, with a utilization target the placed partition misses
if wanted floorplan; then
    flow_run RUN_SCRIPT="$cases/floorplan_faults.tcl" RUN_LOG_NAME_STEM=case_floorplan_faults \
        CASE_DB="$partition/3_place.odb" CASE_OUT="$build/cases/floorplan_faults.odb" \
        > "$build/cases/floorplan_faults_make.log" 2>&1 \
        || { echo "FAIL floorplan_faults: could not build the case"; exit 1; }
    expect_failure floorplan_faults "FLOORPLAN CHECK FAILED" env CHECK_LEVEL=ntr_partition CHECK_UTILIZATION=70 CHECK_PENDING=/dev/null \
        CHECK_DB="$build/cases/floorplan_faults.odb" CHECK_NETLIST="$partition/1_2_yosys.v" \
        CHECK_CONFIG="$cases/floorplan_faults.mk" \
        openroad -exit -no_init "$root/scripts/check_floorplan.tcl"
    grep "^FAIL" "$build/cases/floorplan_faults.log" | sed 's/^/    /'
    # a pending row for an item that passes is stale
    expect_failure floorplan_stale_pending "but pending row ntr_partition_utilization still stands" env \
        CHECK_LEVEL=ntr_partition CHECK_TOLERANCE=100 CHECK_PENDING="$cases/pending_utilization" \
        CHECK_DB="$partition/3_place.odb" CHECK_NETLIST="$partition/1_2_yosys.v" \
        CHECK_CONFIG="$root/flow/ntr_partition/config.mk" \
        openroad -exit -no_init "$root/scripts/check_floorplan.tcl"
fi

# Scan shift, with two links of chain 1 swapped and one flop of chain 2 out of shift
if wanted scan; then
    if CASE_DB="$partition/3_place.odb" CASE_NETLIST="$build/cases/scan_faults.v" \
        openroad -exit -no_init -no_splash "$cases/scan_faults.tcl" > "$build/cases/scan_faults_netlist.log" 2>&1; then
        expect_failure scan_faults "SCAN SHIFT FAILED ntr_partition: chain 2 fails and 100 scan flops in no chain" \
            python3 "$root/scripts/scan_shift.py" ntr_partition "$build/cases/scan_faults.v" "$build/cases/scan_faults"
    else
        echo "FAIL scan_faults: could not build the case"
        failed=1
    fi
fi

# Flat timing, with netlists and estimated parasitics written from placed levels
if wanted timing; then
    top=$build/ntr_top/results/asap7/ntr_top/base
    flat_inputs() {
        CASE_DB=$1 CASE_OUT=$build/cases/$2 openroad -exit -no_init -no_splash -threads 1 "$cases/flat_inputs.tcl" \
            > "$build/cases/$2.log" 2>&1 || { echo "FAIL $2: could not write the case's inputs"; exit 1; }
    }
    flat_timing() {
        env "$@" sta -no_splash -threads 1 -exit "$root/scripts/flat_timing.tcl"
    }
    flat_inputs "$partition/3_place.odb" flat_partition

    # The partition's parasitics read as the top's; the top's synthesized netlist
    # serves, so the placed partition is enough.
    expect_failure flat_spef_wrong "SPEF names match nothing" flat_timing FLAT_TOP_NETLIST="$top/1_2_yosys.v" \
        FLAT_TOP_SPEF="$build/cases/flat_partition.spef" FLAT_PARTITION_NETLIST="$build/cases/flat_partition.v" \
        FLAT_PARTITION_SPEF="$build/cases/flat_partition.spef"

    # The core clock at twice its frequency, once the top is placed
    if [ -f "$top/3_place.odb" ]; then
        flat_inputs "$top/3_place.odb" flat_top
        expect_failure flat_period_halved "FAIL setup WNS" flat_timing FLAT_SDC="$cases/flat_period_halved.sdc" \
            FLAT_TOP_NETLIST="$build/cases/flat_top.v" FLAT_TOP_SPEF="$build/cases/flat_top.spef" \
            FLAT_PARTITION_NETLIST="$build/cases/flat_partition.v" \
            FLAT_PARTITION_SPEF="$build/cases/flat_partition.spef"
    else
        echo "SKIP flat_period_halved: no placed top under $build"
    fi

    # The partition's port budget of done_ready cut from 400 to 100 ps, on the
    # top's estimates after its tree (where that input keeps tens of ps) and
    # the partition's sign-off outputs, which CI does not make
    effective=$build/../signoff/ntr_partition/timing/func/SS/effective.sdc
    if [ -f "$top/4_cts.odb" ] && [ -f "$effective" ]; then
        flat_inputs "$top/4_cts.odb" budgets_top
        sed -e 's/^set_input_delay 0\.400000 \(.* -max .*{done_ready}\)/set_input_delay 0.100000 \1/' "$effective" \
            > "$build/cases/budgets_ready_cut.sdc"
        expect_failure budgets_ready_cut "done_ready input max .* against 100.0" env BUDGET_CORNER=slow \
            BUDGET_PARTITION_EFFECTIVE="$build/cases/budgets_ready_cut.sdc" \
            BUDGET_TOP_NETLIST="$build/cases/budgets_top.v" BUDGET_TOP_SPEF="$build/cases/budgets_top.spef" \
            sta -no_splash -threads 1 -exit "$root/scripts/port_budgets.tcl"
    else
        echo "SKIP budgets_ready_cut: no top after its tree or no sign-off of the partition under $build/.."
    fi

    # Clock report of the placed partition with parasitics for only its first 100 nets
    awk '/^\*D_NET/ {nets++} nets <= 100' "$build/cases/flat_partition.spef" > "$build/cases/clock_spef_partial.spef"
    expect_failure clock_spef_partial "loaded nets without parasitics" env CLOCK_LEVEL=ntr_partition \
        CLOCK_DB="$partition/3_place.odb" CLOCK_SPEF="$build/cases/clock_spef_partial.spef" \
        openroad -no_splash -no_init -threads 1 -exit "$root/scripts/clock_report.tcl"

    # Clock report on the partition before its tree is built
    expect_failure clock_no_tree "no clock tree" env CLOCK_LEVEL=ntr_partition CLOCK_DB="$partition/3_place.odb" \
        CLOCK_SPEF=estimate openroad -exit -no_init -no_splash -threads 1 "$root/scripts/clock_report.tcl"
fi

# The sequencer's assertion behind the configuration paths' two cycles, with
# the HOLD state skipped so that cfg_valid rises one edge after COMMAND: the
# top bench's configuration run must stop on it.
if wanted sequencer; then
    sequencer_case=$build/cases/sequencer_early_valid
    mkdir -p "$sequencer_case"
    python3 - "$root/rtl/top/ntr_config_sequencer.sv" "$sequencer_case/ntr_config_sequencer.sv" <<'PY'
import sys
text = open(sys.argv[1]).read()
old = "            state <= HOLD;\n            hold_broadcast <= 1'b1;\n"
new = "            state <= DISPATCH;\n            cfg_valid <= partition_select;\n"
if text.count(old) != 1:
    sys.exit("the sequencer's COMMAND branch is not as the case expects")
open(sys.argv[2], "w").write(text.replace(old, new))
PY
    if [ $? -ne 0 ]; then
        echo "FAIL sequencer_early_valid: could not build the case"
        failed=1
    else
        sequencer_files=$(python3 "$root/flow/rtl_files.py" "$root" ntr_top | tr ' ' '\n' \
            | sed "s|.*/ntr_config_sequencer.sv\$|$sequencer_case/ntr_config_sequencer.sv|")
        sequencer_bench() {
            verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
                --Mdir "$sequencer_case/obj" --top-module ntr_top_tb -o bench -I"$root/rtl/common" \
                $sequencer_files $root/tb/macros/*.v $root/tb/cells/*.v "$root/model/ntr_ref_pkg.sv" \
                "$root/tb/ntr_top_scoreboard_pkg.sv" "$root/tb/ntr_top_tb.sv" > "$sequencer_case/build.log" 2>&1 \
                || { echo "could not build the bench, see $sequencer_case/build.log"; return 1; }
            (cd "$root" && "$sequencer_case/obj/bench" +test=config +period_ns=1.176)
        }
        expect_failure sequencer_early_valid "Assertion failed in .*u_sequencer" sequencer_bench
    fi
fi

# XOR below M1 of the placed partition, streamed to GDS with the kit's cells,
# against a copy with one scan flop moved three sites, then against itself.
# The placed partition stands in for a routed GDS, which CI does not build.
if wanted xor; then
    xor_case=$build/cases/xor
    python=${PYTHON_EXE:-python3}
    mkdir -p "$xor_case"
    if CASE_DB="$partition/3_place.odb" CASE_OUT="$xor_case/ntr_partition.def" \
        openroad -exit -no_init -no_splash -threads 1 "$cases/xor_placed_def.tcl" > "$xor_case/def.log" 2>&1 \
        && "$python" "$cases/xor_moved_cell.py" "$xor_case/ntr_partition.def" ntr_partition "$xor_case" \
        > "$xor_case/gds.log" 2>&1; then
        expect_failure xor_moved_cell "XOR FAILED ntr_partition: [0-9]* differences on .*Gate" \
            "$python" "$root/scripts/xor_below_m1.py" "$xor_case/a.gds" "$xor_case/b.gds" ntr_partition \
            "$xor_case/moved.rpt"
        grep "^moved" "$xor_case/gds.log" | sed 's/^/    /'
        if "$python" "$root/scripts/xor_below_m1.py" "$xor_case/a.gds" "$xor_case/a.gds" ntr_partition \
            "$xor_case/same.rpt" > "$build/cases/xor_same.log" 2>&1; then
            echo "PASS xor_same: $(grep -m1 '^XOR CLEAN' "$build/cases/xor_same.log")"
        else
            echo "FAIL xor_same: the XOR of a GDS with itself failed, see $build/cases/xor_same.log"
            failed=1
        fi
    else
        echo "FAIL xor_moved_cell: could not build the case, see $xor_case"
        failed=1
    fi
fi

# Hand-off folder with a view missing, one empty and one of the other level,
# then the whole folder; the top with a rectangular abstract and outline, then
# with the L around its notch; and a hand-off whose database does not exist
if wanted handoff; then
    handoff_case=$build/cases/handoff
    mkdir -p "$handoff_case"
    if tclsh "$cases/handoff_incomplete.tcl" "$handoff_case/whole" "$handoff_case/broken"; then
        expect_failure handoff_incomplete "HANDOFF FAILED broken: ntr_partition.lef is missing" \
            tclsh "$root/scripts/check_handoff.tcl" "$handoff_case/broken" ntr_partition
        if tclsh "$root/scripts/check_handoff.tcl" "$handoff_case/whole" ntr_partition \
            > "$build/cases/handoff_whole.log" 2>&1; then
            echo "PASS handoff_whole: $(grep -m1 '^HANDOFF PASS' "$build/cases/handoff_whole.log")"
        else
            echo "FAIL handoff_whole: a whole hand-off folder failed, see $build/cases/handoff_whole.log"
            failed=1
        fi
    else
        echo "FAIL handoff_incomplete: could not build the case"
        failed=1
    fi
    if tclsh "$cases/handoff_footprint.tcl" "$handoff_case/top_l_shaped" "$handoff_case/top_rectangular"; then
        expect_failure handoff_rectangular \
            "HANDOFF FAILED top_rectangular: ntr_top.lef has no OVERLAP footprint, .*OBS.*pins.*outline.*boundaries" \
            tclsh "$root/scripts/check_handoff.tcl" "$handoff_case/top_rectangular" ntr_top
        if tclsh "$root/scripts/check_handoff.tcl" "$handoff_case/top_l_shaped" ntr_top \
            > "$build/cases/handoff_l_shaped.log" 2>&1; then
            echo "PASS handoff_l_shaped: $(grep -m1 '^HANDOFF PASS' "$build/cases/handoff_l_shaped.log")"
        else
            echo "FAIL handoff_l_shaped: the L-shaped top failed, see $build/cases/handoff_l_shaped.log"
            failed=1
        fi
    else
        echo "FAIL handoff_rectangular: could not build the case"
        failed=1
    fi
    expect_failure handoff_no_database "HANDOFF FAILED A_ntr_partition: no .*no_such.odb" \
        make --no-print-directory -C "$root" handoff-A-ntr_partition HANDOFF="$handoff_case/views" \
        HANDOFF_DB_A_ntr_partition="$handoff_case/no_such.odb"
fi

exit $failed
