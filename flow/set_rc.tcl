# Wire parasitics for estimates: the platform's layers, with clock wires as M5
#
# The platform estimates clock wires at 51 ohm/um. The tree is routed on the
# upper layers, and M5 has 19, so its wires are estimated as M5.

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
