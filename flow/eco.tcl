# Post-route ECO on the routed database, as a stage of its own
#
# Run through the flow's 'run' target in a variant of its own (FLOW_VARIANT),
# with NTR_ECO_FROM naming the results folder of the routed variant. It reads
# that variant's 6_final.odb and .sdc with the parasitics extracted from it,
# repairs what NTR_ECO_REPAIR lists (design: slew and capacitance; setup;
# hold), moves only new and resized cells, reroutes only the nets whose pins
# changed or moved, fills, and writes 6_1_fill.odb and .sdc for the variant's
# 'do-6_report do-gds'.
#
# Clock repair first (flow/eco_clock.tcl): NTR_ECO_CLOCK_SLEW (ps at the
# slow corner) splits clock leaves whose registers see more slew.
#
# Parasitics: NTR_ECO_SPEF_SLOW and NTR_ECO_SPEF_FAST if given (for example
# sign-off's per-corner extraction), else the routed variant's 6_final.spef at
# both corners. Margins: NTR_ECO_SLEW_MARGIN (percent), NTR_ECO_HOLD_MARGIN and
# NTR_ECO_SETUP_MARGIN (ps). NTR_ECO_SPARE_SHARE (percent) tops the spares
# up after the repairs.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(NTR_FLOW)/eco_route.tcl

set from $::env(NTR_ECO_FROM)
set repairs $::env(NTR_ECO_REPAIR)
foreach repair $repairs {
    if {$repair ni {design setup hold}} {
        error "ECO: unknown repair '$repair' in NTR_ECO_REPAIR (design, setup or hold)"
    }
}
if {![llength $repairs]} {
    error "ECO: NTR_ECO_REPAIR names no repair"
}

read_db $from/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
# The top's notch rule of today's floorplan (ntr_notch_obstructions), where
# NTR_ECO_NOTCH gives its right and top in um, so that the route keeps it
if {[env_var_exists_and_non_empty NTR_ECO_NOTCH]} {
    lassign $::env(NTR_ECO_NOTCH) notch_right notch_top
    ntr_notch_obstructions [ord::get_db_block] [ntr_dbu [ord::get_db_block] $notch_right] \
        [ntr_dbu [ord::get_db_block] $notch_top]
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

proc ntr_eco_read_parasitics {} {
    set from $::env(NTR_ECO_FROM)
    foreach corner $::env(CORNERS) {
        set variable NTR_ECO_SPEF_[string toupper $corner]
        if {[env_var_exists_and_non_empty $variable]} {
            set spef $::env($variable)
        } else {
            set spef $from/6_final.spef
        }
        if {![file exists $spef]} {
            error "ECO: no parasitics for corner $corner ($spef)"
        }
        puts "ECO: corner $corner reads $spef"
        read_spef -corner $corner $spef
    }
}
ntr_eco_read_parasitics

# Constraints: the routed variant's copy, or with NTR_ECO_SDC_SOURCE = 1 the
# level's own SDC (SDC_FILE), read against the routed tree and its extracted
# wires, so that port budgets follow the tree as sign-off's do and the
# exceptions are today's rather than those the variant was routed with.
set ::ntr_eco_sdc_source [expr {[env_var_exists_and_non_empty NTR_ECO_SDC_SOURCE] && $::env(NTR_ECO_SDC_SOURCE)}]
proc ntr_eco_read_sdc {} {
    if {$::ntr_eco_sdc_source} {
        if {![env_var_exists_and_non_empty SDC_FILE] || ![file exists $::env(SDC_FILE)]} {
            error "ECO: no SDC_FILE to read"
        }
        set ::clock_tree_built 1
        read_sdc $::env(SDC_FILE)
    } else {
        read_sdc $::env(NTR_ECO_FROM)/6_final.sdc
    }
    set_propagated_clock [all_clocks]
}
ntr_eco_read_sdc

proc ntr_eco_report {label} {
    puts "ECO $label:"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -violators
}
ntr_eco_report "before"

set block [ord::get_db_block]

# Cells as they stand before the repair: master and location
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# NTR_ECO_ROUTE = held routes the touched nets in a scratch session of their
# own (below), so no incremental global route follows the edits, and setup
# repair may buffer.
set route_mode [expr {[env_var_exists_and_non_empty NTR_ECO_ROUTE] ? $::env(NTR_ECO_ROUTE) : ""}]
set held_route [expr {$route_mode eq "held"}]
remove_fillers
if {!$held_route} {
    global_route -start_incremental
}
# The repairs plan buffered nets from placement estimates. With only the
# SPEF read they have no source for them: on the top, setup repair failed on
# every long net (RSZ-0075) and inserted no buffer. Nets that no repair
# touches keep their extracted parasitics; the edited ones are estimated
# from placement when the repairs start.
est::set_parasitics_src placement

# Cells spread apart (NTR_ECO_SPREAD = x0 y0 x1 y1 and a second box, in um):
# every cell whose centre lies in the first box is mapped linearly into the
# second and legalized again below, and its nets are rerouted as a moved
# cell's are. On the top, every one of the 447 violations that detailed
# routing left stood in the grant region's north-west corner, where its cells
# filled 4 um bins to 90-100% over about 20 x 12 um while the rest of the
# 50 x 30 um region stood empty: more pins than M2 to M4 could reach.
# Placement padding on those cells crashed the detailed placer in its region
# pass (checkPadding, signal 11). The spread comes ahead of the repairs, which
# then see the moved cells' nets estimated anew: made after them, it left
# setup at -45.8 ps and the issue link's select nets at 465 ps of slew.
set spread {}
set spread_names [dict create]
if {[env_var_exists_and_non_empty NTR_ECO_SPREAD]} {
    set boxes $::env(NTR_ECO_SPREAD)
    if {[llength $boxes] != 8} {
        error "ECO: NTR_ECO_SPREAD is two boxes x0 y0 x1 y1, not '$boxes'"
    }
    foreach value $boxes {
        if {![string is double -strict $value]} {
            error "ECO: NTR_ECO_SPREAD is two boxes x0 y0 x1 y1, not '$boxes'"
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap value $boxes {expr {$value * $dbu}}] x0 y0 x1 y1 to_x0 to_y0 to_x1 to_y1
    set scale_x [expr {($to_x1 - $to_x0) / ($x1 - $x0)}]
    set scale_y [expr {($to_y1 - $to_y0) / ($y1 - $y0)}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$inst getPlacementStatus] ne "PLACED"
            || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1} {
            continue
        }
        # clock tree cells stay, so that no leaf moves
        set drives_clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set drives_clock 1
            }
        }
        if {!$drives_clock} {
            lappend spread $inst [expr {round($to_x0 + ($cx - $x0) * $scale_x - [$box getDX] / 2.0)}] \
                [expr {round($to_y0 + ($cy - $y0) * $scale_y - [$box getDY] / 2.0)}]
            dict set spread_names [$inst getName] 1
        }
    }
    if {![llength $spread]} {
        error "ECO: no cell in NTR_ECO_SPREAD's first box"
    }
    # The moved cells leave the grant region's group, whose cells the
    # placer could not legalize among the held ones (DPL-0017, though the
    # region is 16% full). The region only guided placement.
    foreach {inst x y} $spread {
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            $group removeInst $inst
        }
        $inst setLocation $x $y
    }
    puts "ECO: [dict size $spread_names] cells spread from [lrange $boxes 0 3] into [lrange $boxes 4 7] um"
}

# Cells moved by hand (NTR_ECO_MOVE = name dx dy ..., offsets in um), then
# legalized with the spread ones. On the top rebuilt on the partition of
# commit c9a9db2, three routes in a row (the flow's, the ECO's, its second
# round's) ended with a marker at the scan enable pin of
# u_parser/u_buffer/g_entry[0].entry[7], whose access the router took under
# the via stack of the VSS stripe at x = 6.26 to 6.54 um: the via's M3 end
# stood 0.014 um from the stack's M3 pad, against 0.018.
if {[env_var_exists_and_non_empty NTR_ECO_MOVE]} {
    set moves $::env(NTR_ECO_MOVE)
    if {[llength $moves] % 3} {
        error "ECO: NTR_ECO_MOVE is cell name, dx and dy in um, not '$moves'"
    }
    foreach {name dx dy} $moves {
        set inst [ntr_eco_find_inst $block $name]
        if {$inst eq "NULL"} {
            error "ECO: NTR_ECO_MOVE names $name, which is not in the database"
        }
        if {![string is double -strict $dx] || ![string is double -strict $dy]} {
            error "ECO: NTR_ECO_MOVE gives $name the offset '$dx $dy', not two numbers in um"
        }
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [ntr_dbu $block $dx]}] [expr {$y + [ntr_dbu $block $dy]}]
        dict set spread_names $name 1
        puts "ECO: $name moved by ($dx, $dy) um"
    }
}

# Names of nets rerouted beyond those of new, resized and moved cells
set ::ntr_eco_nets {}

source $::env(NTR_FLOW)/eco_clock.tcl
if {[env_var_exists_and_non_empty NTR_ECO_CLOCK_SLEW]} {
    ntr_eco_split_leaves $::env(NTR_ECO_CLOCK_SLEW)
    # The port budgets count from the registers' mean clock arrival, which
    # the split has moved: the SDC is read again.
    if {$::ntr_eco_sdc_source} {
        ntr_eco_read_sdc
    }
}

set slew_margin [expr {[env_var_exists_and_non_empty NTR_ECO_SLEW_MARGIN] ? $::env(NTR_ECO_SLEW_MARGIN) : 0}]
set setup_margin [expr {[env_var_exists_and_non_empty NTR_ECO_SETUP_MARGIN] ? $::env(NTR_ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[env_var_exists_and_non_empty NTR_ECO_HOLD_MARGIN] ? $::env(NTR_ECO_HOLD_MARGIN) : 0}]
# repair_design plans with placement estimates, so a net whose routed wire
# detours can read over the limit at its far loads and be left. With
# NTR_ECO_SLEW_SPLIT = 1 (the top) those get a buffer on the way to them
# (slew_split.tcl), before repair_design as well as after it: on the
# seventeenth pass's top, repair_design took the six nets that crossed a
# partition first, on their short estimates, and its buffers stood at the
# partition's edge, so the split after it found nothing. Slew is repaired
# again after the timing repairs.
source $::env(NTR_FLOW)/slew_split.tcl
set slew_split [expr {[env_var_exists_and_non_empty NTR_ECO_SLEW_SPLIT] && $::env(NTR_ECO_SLEW_SPLIT)}]
if {"design" in $repairs} {
    if {$slew_split} {
        ntr_split_slow_nets eco_slew_split BUFx6f_ASAP7_75t_L
    }
    log_cmd repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
    if {$slew_split} {
        ntr_split_slow_nets eco_slew_split BUFx6f_ASAP7_75t_L
    }
}
if {"setup" in $repairs} {
    set setup_limit {}
    if {[env_var_exists_and_non_empty NTR_ECO_SETUP_ITERATIONS]} {
        set setup_limit [list -max_iterations $::env(NTR_ECO_SETUP_ITERATIONS)]
    }
    # NTR_ECO_SETUP_ARGS adds repair_timing flags: with incremental global
    # routing running, -skip_buffering -skip_gate_cloning keeps setup repair
    # to sizing and pin swaps, since a net that it buffers stopped the top's
    # incremental routing (GRT-0703).
    if {[env_var_exists_and_non_empty NTR_ECO_SETUP_ARGS]} {
        lappend setup_limit {*}$::env(NTR_ECO_SETUP_ARGS)
    }
    log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_limit -verbose
}
if {"hold" in $repairs} {
    # With NTR_ECO_HOLD_DELAY_CELLS = 1 the HB delay cells, which the
    # platform bars with every other xp cell, serve hold as in the tree's
    # stage (cts_post.tcl): with chains of BUFx2 alone, the top's ECO put
    # 4,614 buffers into hold paths, 4,387 of the database's hold buffers
    # then stood in one 300 x 20 um window of the north strip, and detailed
    # routing stalled there at 1,703 violations.
    set delay_cells [expr {[env_var_exists_and_non_empty NTR_ECO_HOLD_DELAY_CELLS] && $::env(NTR_ECO_HOLD_DELAY_CELLS)}]
    if {$delay_cells} {
        unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
    }
    # NTR_ECO_FREE_PORT_BUFFERS = 1 (the top): port buffers are free for
    # hold repair (ntr_util.tcl), which otherwise stops on a register that
    # drives one alone
    set port_buffers {}
    if {[env_var_exists_and_non_empty NTR_ECO_FREE_PORT_BUFFERS] && $::env(NTR_ECO_FREE_PORT_BUFFERS)} {
        set port_buffers [ntr_port_buffers_freed]
    }
    log_cmd repair_timing -hold -hold_margin $hold_margin -verbose
    ntr_port_buffers_held $port_buffers
    if {$delay_cells && [env_var_exists_and_non_empty DONT_USE_CELLS]} {
        set_dont_use $::env(DONT_USE_CELLS)
    }
}
if {$slew_split && "design" in $repairs && ("setup" in $repairs || "hold" in $repairs)} {
    log_cmd repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
    ntr_split_slow_nets eco_slew_split BUFx6f_ASAP7_75t_L
}

# Spare gates added to the clusters, one set at a time in turn, until the
# spares are NTR_ECO_SPARE_SHARE percent of the cell area again: the repairs
# add cells, and the requirements hold spares to 2.5% of each level's cell
# area. The gates are those of a cluster's set (ntr_spare_set), without its
# flops, which would need the clock tree and the chains; each input is on
# the cluster's tie-low net. Cell area counts as the floorplan check
# counts it: row cells but taps, fillers and decaps.
proc ntr_eco_spares {share} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set gates {}
    foreach {kind name} [ntr_spare_set] {
        if {$kind ne "flop"} {
            lappend gates $kind $name
        }
    }
    set cell_area 0.0
    set spare_area 0.0
    set ties [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
            || [regexp {^(FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set area [expr {[ntr_um $block [$master getWidth]] * [ntr_um $block [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^spare_c(\d+)_} [$inst getName] -> cluster]} {
            set spare_area [expr {$spare_area + $area}]
            if {[string match TIELO* [$master getName]]} {
                dict set ties $cluster $inst
            }
        }
    }
    if {![dict size $ties]} {
        error "ECO: no spare cluster has a tie cell"
    }
    set before [expr {100.0 * $spare_area / $cell_area}]
    set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
    set clusters [lsort -integer [dict keys $ties]]
    set added 0
    set turn 0
    while {100.0 * $spare_area / $cell_area < $share} {
        set cluster [lindex $clusters [expr {$turn % [llength $clusters]}]]
        set tie [dict get $ties $cluster]
        set tie_net [[$tie findITerm L] getNet]
        lassign [$tie getLocation] x y
        set index 0
        foreach {kind name} $gates {
            set master [$db findMaster $name]
            # names stay unique over successive ECO passes
            set inst_name spare_c${cluster}_${kind}_eco${turn}_$index
            for {set pass 2} {[$block findInst $inst_name] ne "NULL"} {incr pass} {
                set inst_name spare_c${cluster}_${kind}_eco${turn}_${index}_$pass
            }
            set inst [odb::dbInst_create $block $master $inst_name]
            foreach iterm [$inst getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {$type in {POWER GROUND}} {
                    $iterm connect [dict get $supplies $type]
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            $inst setDoNotTouch 1
            # a cluster inside the top's grant region stays in its group,
            # which the detailed placer keeps other cells out of
            if {[$tie getGroup] ne "NULL"} {
                [$tie getGroup] addInst $inst
            }
            set area [expr {[ntr_um $block [$master getWidth]] * [ntr_um $block [$master getHeight]]}]
            set spare_area [expr {$spare_area + $area}]
            set cell_area [expr {$cell_area + $area}]
            incr index
            incr added
        }
        incr turn
    }
    puts [format "ECO: spares %.2f%% of %.1f um2 of cells, %d gates added, now %.2f%%" \
        $before $cell_area $added [expr {100.0 * $spare_area / $cell_area}]]
}
if {[env_var_exists_and_non_empty NTR_ECO_SPARE_SHARE]} {
    ntr_eco_spares $::env(NTR_ECO_SPARE_SHARE)
}

proc inst_moved {inst location} {
    return [expr {[$inst getLocation] ne $location}]
}

# Only new, resized and spread cells move: the rest are held where they are
set held {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend touched $inst
        continue
    }
    lassign [dict get $before $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        lappend touched $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $spread_names $name]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [inst_moved $inst [lindex [dict get $before $name] 1]]} {
        lappend touched $inst
    }
}
# Wires of every signal net on a new, resized or moved cell are rerouted, and
# those of the cells beside them: a new cell's pins and wires can leave a
# neighbour's pin with no access point (DRT-1231).
set rerouted [dict create]
foreach name $::ntr_eco_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set rerouted $name $net
    }
}
foreach inst $touched {
    foreach net [ntr_eco_signal_nets $inst] {
        dict set rerouted [$net getName] $net
    }
}
# Nets that the routed variant's detailed routing left in a violation
# (NTR_ECO_DRC_REPORT, the router's report) are rerouted too.
if {[env_var_exists_and_non_empty NTR_ECO_DRC_REPORT]} {
    set handle [open $::env(NTR_ECO_DRC_REPORT)]
    set drc_text [read $handle]
    close $handle
    set drc_nets 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $drc_text] {
        set net [ntr_eco_report_net $block $name]
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set rerouted [$net getName] $net
            incr drc_nets
        }
    }
    puts "ECO: $drc_nets net names from $::env(NTR_ECO_DRC_REPORT) rerouted"
}
# Neighbours in their own row and the rows above and below, in buckets of 5 um
# along each row, unless NTR_ECO_NEIGHBOURS = 0: on the top, a pin in the row
# below a new cell lost its access point (DRT-1231) in the second round of
# detailed routing. The partition's ECO routes every net and needs none. On the top
# they doubled the rerouted nets (11,426 against 5,076), and the retry after
# detailed routing covers a lost access point.
set neighbours [expr {$route_mode ne "all" && (![info exists ::env(NTR_ECO_NEIGHBOURS)] || $::env(NTR_ECO_NEIGHBOURS))}]
if {$neighbours} {
    set bucket [ord::microns_to_dbu 5.0]
    set reach [ord::microns_to_dbu 1.0]
    set buckets [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        for {set column [expr {[$box xMin] / $bucket}]} {$column <= [$box xMax] / $bucket} {incr column} {
            dict lappend buckets "$column,[$box yMin]" $inst
        }
    }
    foreach inst $touched {
        set box [$inst getBBox]
        set left [expr {[$box xMin] - $reach}]
        set right [expr {[$box xMax] + $reach}]
        set height [expr {[$box yMax] - [$box yMin]}]
        foreach row [list [$box yMin] [expr {[$box yMin] - $height}] [expr {[$box yMin] + $height}]] {
            for {set column [expr {$left / $bucket}]} {$column <= $right / $bucket} {incr column} {
                if {![dict exists $buckets "$column,$row"]} {
                    continue
                }
                foreach other [dict get $buckets "$column,$row"] {
                    set other_box [$other getBBox]
                    if {[$other_box xMax] >= $left && [$other_box xMin] <= $right} {
                        foreach net [ntr_eco_signal_nets $other {POWER GROUND CLOCK}] {
                            dict set rerouted [$net getName] $net
                        }
                    }
                }
            }
        }
    }
}
# NTR_ECO_ROUTE = all routes every signal and clock net again on the edited
# placement, so the neighbours above are not sought. Only the nets whose pins
# changed get new global routes; the others keep their guides.
if {$route_mode eq "all"} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
            dict set rerouted [$net getName] $net
        }
    }
    puts "ECO: every signal and clock net is rerouted"
}
if {$held_route} {
    # NTR_ECO_ROUTE = held leaves the routing to revision B's held-wiring
    # steps (eco/partition_route.tcl and partition_splice.tcl, whose file
    # names this follows): the edited database and the rerouted nets' names
    # are written, and the touched nets are routed in a scratch session with
    # every other net held as special wiring.
    puts "ECO: [llength $touched] cells new, resized or moved; [dict size $rerouted] nets to route with the rest held"
    if {[env_var_exists_and_non_empty FILL_CELLS]} {
        filler_placement $::env(FILL_CELLS)
    }
    global_connect
    check_placement -verbose
    source $::env(NTR_ROOT)/eco/held_edit.tcl
    write_held_edit $::env(OBJECTS_DIR) $rerouted
    ntr_eco_report "after, before routing"
    puts "ECO: edited database written for the held-wiring route"
    exit
} else {
    ntr_eco_unroute [dict values $rerouted]
    puts "ECO: [llength $touched] cells new, resized or moved; [dict size $rerouted] nets rerouted"
    # congestion rounds bounded by NTR_ECO_GRT_ITERATIONS (eco_route.tcl)
    log_cmd global_route -end_incremental {*}[ntr_eco_incremental_args]
}

# The router's report is this run's alone: the routing repair stage
# (flow/eco_drc.tcl) reads it after a route that left violations.
file delete $::env(REPORTS_DIR)/5_route_drc.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# A pin that is still left with no access point has its cell's nets rerouted
# too, and the route is tried again, three times at most (eco_route.tcl).
ntr_eco_detailed_route $route_args eco_route
set violations [detailed_route_num_drvs]
puts "ECO: detailed route ended with $violations violations"
if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose

ntr_eco_report "after, with no parasitics on the rerouted nets (the final report extracts them)"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
if {$violations > 0} {
    error "ECO: $violations routing violations left"
}
