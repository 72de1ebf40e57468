# Top after the leaf trees: the trunk, chains by clock arrival, then the steps
# both levels share

source $::env(NTR_FLOW)/top_trunk.tcl
source $::env(NTR_FLOW)/top_chain_order.tcl
source $::env(NTR_FLOW)/cts_post.tcl
