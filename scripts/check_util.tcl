# Helpers of the project's own checks (clock_report.tcl, flat_timing.tcl,
# port_budgets.tcl): settings from the environment, failures gathered to one
# verdict line, the kit's Liberty at one corner, and the reading of SPEF
# headers and annotation.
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

# The kit's standard cells and the SRAM views at one corner (SS, TT or FF), in
# sta. An ICG held open by case analysis passes no rising edge in OpenSTA: the
# condition on its falling arc disables the default arc. The sequential views
# are read without that condition, or shift mode would leave every gated
# register untimed.
proc ntr_read_kit_liberty {kit_corner} {
    suppress_msg 1212
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {L R SL} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_$date.lib.gz
        }
        set handle [open $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib]
        set text [read $handle]
        close $handle
        set held [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
        if {!$held} {
            error "the ${vt}VT sequential view has no clock-gate condition to remove"
        }
        set handle [file tempfile copy .lib]
        puts $handle $text
        close $handle
        read_liberty $copy
        file delete $copy
    }
    foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256} {
        read_liberty $lib_dir/$macro.lib
    }
}

# Reads a SPEF whose header names another hierarchy divider (sign-off
# writes '|') into a design read from Verilog, in sta. There a flat name that
# holds '/' is stored escaped, so a copy of the SPEF is written into
# copy_dir with '/' as its divider and every '/' inside a name escaped.
proc ntr_read_spef_verilog {spef copy_dir args} {
    set divider [ntr_spef_divider $spef]
    if {$divider ne "/"} {
        set copy $copy_dir/[file tail [file dirname [file dirname $spef]]]_[file tail $spef]
        file mkdir [file dirname $copy]
        if {$divider ne "|"} {
            error "$spef: hierarchy divider '$divider' is not read here"
        }
        if {![file exists $copy] || [file mtime $copy] < [file mtime $spef]} {
            exec sed -e {s#/#\\/#g} -e {s#|#/#g} $spef > $copy.[pid]
            file rename -force $copy.[pid] $copy
        }
        set spef $copy
    }
    read_spef {*}$args $spef
}
