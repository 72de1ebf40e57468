# Top power grid: M1/M2 rails, M7 straps as pins, partitions joined on M6

source $::env(NTR_FLOW)/ntr_util.tcl

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The strips keep M4 to M6 for the buses, so the rails climb to the M7 straps
# through stacked vias where the two cross. A pitch of 5.4 um puts a strap of
# each net over every row segment of the 10 um channels between partitions.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.256 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}

# Partitions
# Their M6 straps are their supply pins. V6 cuts of a wide array stand 34 nm
# apart, under the deck's 45, so the arrays get a wider cut pitch.
# The macro grids' halos stop short of the rows' own 2 um halo: with both at
# 2 um, the first VSS rail above each partition lost its via stacks where they
# touched the halo's edge, and sign-off read 88% drop on that rail.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells ntr_partition \
    -halo {1.5 1.5 1.5 1.5}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# Scoreboard SRAMs
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo {1.5 1.5 1.5 1.5}
add_pdn_connect -grid sram -layers {M4 M7}
