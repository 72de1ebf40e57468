# Routing procedures of the ECO stages (flow/eco.tcl, flow/eco_drc.tcl)
#
# ntr_eco_route_markers reads the router's report of a routed database,
# applies the top's notch rule of today's floorplan (ntr_notch_obstructions)
# where notch is given as right and top in um, and routes again the nets at
# each marker: the report's signal nets and those of every cell within reach
# um of a marker, which gives the router room that the held wires around it
# do not. A neighbour's net with more than ntr_eco_marker_pins pins stays,
# since its far pins would need access again among held wires: with every
# net of the cells within 2 um of the sixteenth pass's ECO markers rerouted,
# a scan enable's flop 140 um away had none (DRT-1231). Every other wire stays. It writes the new route's report to drc_out
# and returns its count of violations. Fillers are removed first; the caller
# fills again. A pin that the route leaves with no access point stops it, with
# the pin's name added to pins_file, whose pins' cells then have their nets
# rerouted from the start of the next attempt, in a session of its own.

source $::env(NTR_FLOW)/ntr_util.tcl

proc ntr_eco_signal_nets {inst {skip {POWER GROUND}}} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni $skip} {
            lappend nets $net
        }
    }
    return $nets
}

proc ntr_eco_unroute {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# A cell by its name as a log or a user writes it, or NULL. The database keeps
# the netlist's escapes (input_frame\[11\]), which the name may or may not
# carry.
proc ntr_eco_find_inst {block inst_name} {
    foreach name [list $inst_name [string map {\\ {}} $inst_name] \
                      [string map {\\ {} [ {\[} ] {\]}} $inst_name]] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    return NULL
}

# The cell of a pin as the router prints it
proc ntr_eco_pin_cell {block pin_name} {
    set split [string last / $pin_name]
    set inst [ntr_eco_find_inst $block [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "ECO: the router named $pin_name, whose cell is not found"
    }
    return $inst
}

# The net of a name in the router's report, which may or may not keep the
# netlist's escapes
proc ntr_eco_report_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "ECO: net $name of the routing report is not in the database"
    }
    return $net
}

# Pins that a route's log names as left with no access point (DRT-1231)
proc ntr_eco_pins_without_access {route_log} {
    set handle [open $route_log]
    set printed [read $handle]
    close $handle
    set pins {}
    foreach {line pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $printed] {
        lappend pins $pin_name
    }
    return $pins
}

# detailed_route with route_args, logged to OBJECTS_DIR/stem_N.log. A pin that
# is left with no access point (DRT-1231, which can name a pin on a net that
# was not touched) has its cell's signal nets rerouted too, and the route is
# tried again in the same session, three times at most. The router had taken
# every wire out of the database by then: after such a stop on the sixteenth
# pass's ECO'd top, the retry routed every net again. Where that is not wanted
# (retries 0), the route stops with the pins' names in pins_file.
proc ntr_eco_detailed_route {route_args stem {retries 2} {pins_file ""}} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        set route_log $::env(OBJECTS_DIR)/${stem}_$attempt.log
        if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
            break
        }
        set pins [ntr_eco_pins_without_access $route_log]
        if {$pins_file ne "" && [llength $pins]} {
            set handle [open $pins_file a]
            puts $handle [join $pins \n]
            close $handle
        }
        if {$attempt > $retries || ![llength $pins]} {
            error "ECO: detailed route stopped: $message"
        }
        set nets {}
        foreach pin_name $pins {
            lappend nets {*}[ntr_eco_signal_nets [ntr_eco_pin_cell $block $pin_name]]
            puts "ECO: $pin_name had no access point; the nets of its cell are rerouted"
        }
        global_route -start_incremental
        ntr_eco_unroute $nets
        global_route -end_incremental {*}[ntr_eco_incremental_args]
    }
}

# Bounds on the incremental global route's congestion rounds
# (NTR_ECO_GRT_ITERATIONS): on the top, which keeps overflow on the clock
# layers at the partitions' corners, its default 50 rounds ran for two hours
# on one thread without ending. The overflow left is the detailed router's to
# clear, as in the flow's own global route.
proc ntr_eco_incremental_args {} {
    if {[env_var_exists_and_non_empty NTR_ECO_GRT_ITERATIONS]} {
        return [list -congestion_iterations $::env(NTR_ECO_GRT_ITERATIONS) -allow_congestion]
    }
    return {}
}

set ::ntr_eco_marker_pins 8
proc ntr_eco_route_markers {report reach notch drc_out {pins_file ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {![file exists $report]} {
        error "ECO routing repair: no router report $report"
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set markers {}
    set named {}
    foreach line [split $text \n] {
        if {[regexp {^violation type:} $line]} {
            continue
        }
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
                lappend named $name
            }
        } elseif {[regexp {^\s*bbox = \(\s*(\S+),\s*(\S+)\)\s*-\s*\(\s*(\S+),\s*(\S+)\)\s+on Layer\s+(\S+)} $line -> x0 y0 x1 y1 layer]} {
            lappend markers [list $x0 $y0 $x1 $y1 $layer]
        } elseif {[string trim $line] ne ""} {
            error "ECO routing repair: unread line in $report: $line"
        }
    }
    if {![llength $markers]} {
        error "ECO routing repair: $report names no marker"
    }
    puts "ECO routing repair: [llength $markers] markers in $report"

    if {[llength $notch]} {
        lassign $notch right top
        ntr_notch_obstructions $block [ntr_dbu $block $right] [ntr_dbu $block $top]
        puts "ECO routing repair: notch obstructions set back from ($right, $top) um"
    }

    set rerouted [dict create]
    foreach name $named {
        set net [ntr_eco_report_net $block $name]
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set rerouted [$net getName] $net
        }
    }
    set windows {}
    foreach marker $markers {
        lassign $marker x0 y0 x1 y1
        lappend windows [list [expr {round(($x0 - $reach) * $dbu)}] [expr {round(($y0 - $reach) * $dbu)}] \
            [expr {round(($x1 + $reach) * $dbu)}] [expr {round(($y1 + $reach) * $dbu)}]]
    }
    set near_cells 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                incr near_cells
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}
                        && [llength [$net getITerms]] + [llength [$net getBTerms]] <= $::ntr_eco_marker_pins} {
                        dict set rerouted [$net getName] $net
                    }
                }
                break
            }
        }
    }
    # Pins that an earlier attempt's route left with no access point: their
    # cells' nets are rerouted from the start.
    set stopped 0
    if {$pins_file ne "" && [file exists $pins_file]} {
        set handle [open $pins_file]
        foreach pin_name [lsort -unique [split [string trim [read $handle]] \n]] {
            foreach net [ntr_eco_signal_nets [ntr_eco_pin_cell $block $pin_name]] {
                dict set rerouted [$net getName] $net
            }
            incr stopped
        }
        close $handle
    }
    puts "ECO routing repair: [dict size $rerouted] nets rerouted ([llength [lsort -unique $named]] named, $near_cells cells within $reach um, $stopped pins that stopped an earlier route)"

    remove_fillers
    global_route -start_incremental
    ntr_eco_unroute [dict values $rerouted]
    log_cmd global_route -end_incremental {*}[ntr_eco_incremental_args]

    # No cell has moved since the route that left the markers, so the router
    # keeps the access points that it stored then: computed again among the
    # held wires of the sixteenth pass's ECO'd top, one scan flop's SE pin,
    # on a net that was not rerouted, had none (DRT-1231), and the route that
    # followed the retry routed every net again.
    set route_args [list -output_drc $drc_out -verbose 1 -no_pin_access]
    if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
        lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    }
    ntr_eco_detailed_route $route_args eco_markers 0 $pins_file
    set violations [detailed_route_num_drvs]
    puts "ECO routing repair: detailed route ended with $violations violations"
    return $violations
}
