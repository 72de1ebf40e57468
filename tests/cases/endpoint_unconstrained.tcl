# The placed partition with its clock alone leaves endpoints unconstrained

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(NTR_FLOW)/ntr_util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CASE_DB)
create_clock -name clk -period 1176 [get_ports clk]
ntr_require_constrained
