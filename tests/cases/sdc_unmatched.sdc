# Functional constraints plus one that names a port the partition lacks
source $::env(NTR_ROOT)/constraints/ntr_partition.func.sdc
set_input_delay -clock clk -max 450 [get_ports recirc_grant]
