# Helpers of the project's own checks (clock_report.tcl, flat_timing.tcl):
# settings from the environment, failures gathered to one
# verdict line, and the reading of SPEF headers and annotation.
#
# A check sets ::check_title (for example "CLOCK REPORT"), ::check_context
# (what it ran on) and ::figures, and ends with finish, which prints
# "TITLE PASS context: figures" or "TITLE FAILED context: failures" and exits
# with 0 or 1.

set ::failures {}
set ::figures {}
set ::check_title CHECK
set ::check_context ""
set ::check_join {, }

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc finish {} {
    if {[llength $::failures]} {
        puts "$::check_title FAILED $::check_context: [join $::failures {; }]"
        exit 1
    }
    puts "$::check_title PASS $::check_context: [join $::figures $::check_join]"
    exit 0
}

# Hierarchy divider that a SPEF's header names ('/' when it names none)
proc ntr_spef_divider {spef} {
    set handle [open $spef]
    set divider /
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
        if {[string match "*NAME_MAP*" $line] || [string match "*D_NET*" $line]} {
            break
        }
    }
    close $handle
    return $divider
}

# Loaded nets that the parasitics read leave without any: the drivers that
# report_parasitic_annotation lists, less those whose nets have no load (a
# spare cell's unloaded output carries no parasitics).
proc ntr_bare_loaded_nets {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set bare 0
    foreach line [split [sta::redirect_string_end] \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            incr bare
            continue
        }
        set others [$pin connected_pin_iterator]
        while {[$others has_next]} {
            if {[[$others next] is_load]} {
                incr bare
                break
            }
        }
        $others finish
    }
    return $bare
}
