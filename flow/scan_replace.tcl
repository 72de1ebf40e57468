# Scan replacement: every flop but the reset synchronizers becomes a scan flop

source $::env(NTR_FLOW)/ntr_util.tcl

set block [ord::get_db_block]
set db [ord::get_db]

set netlist $::env(RESULTS_DIR)/1_2_yosys.v
set plain [ntr_synchronizer_flops $block $netlist $::env(DESIGN_NAME)]
puts "Scan: [llength $plain] synchronizer flops stay plain"

set scan_enable [[$block findBTerm scan_en] getNet]

# ASAP7 scan flops have QN only, like the flops that synthesis maps to, so
# each swap keeps its polarity. A chain built from them inverts at every stage.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![ntr_is_flop $master] || [ntr_is_scan_flop $master] || $inst in $plain} {
        continue
    }
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} {
        error "Scan: no scan twin for [$inst getName] ([$master getName])"
    }
    if {$edge eq "L"} {
        error "Scan: falling-edge flop [$inst getName] would need a lockup latch in its chain"
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan: $swapped flops replaced"

# Anything left that is neither a scan flop nor a synchronizer stage
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[ntr_is_flop $master] && ![ntr_is_scan_flop $master] && $inst ni $plain} {
        error "Scan: [$inst getName] ([$master getName]) is not scan-replaced"
    }
    if {[regexp {^(DHL|DLL)} [$master getName]]} {
        error "Scan: latch [$inst getName] has no place in a chain"
    }
}
