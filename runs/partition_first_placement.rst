First placement of the partition
================================

Two placements of the partition were run on the first-cut floorplan of 120 x 100 um: one at 64 slots from commit
63ab1c3 (``build/flow/ntr_partition``) and one at 96 slots from commit 4138c5f (``make partition-place
FLOW_BUILD=/var/cache/ntr/flow96``). Timing is at SS with 5% derates, 35 ps uncertainty and an ideal clock, after
the flow's setup repair, with scan flops and clock gates in place.

=====================================  =================  =================
Figure                                 64 slots           96 slots
=====================================  =================  =================
Setup WNS / TNS (ps)                   +49.1 / 0          +70.7 / 0
Hold WNS (ps, before the clock tree)   -14.9              -14.8
Standard cells placed, taps in         27,545             30,060
Standard-cell area (um2, spares in)    3,804              4,180
Macro area (um2)                       3,663              4,084
Utilisation (cells over core less      45.9%              53.1%
macros)
=====================================  =================  =================

The worst path at 64 slots ran from ``recirc_ready`` (450 ps budget outside) through the read arbiter into the slot
queues' link table::

    731.6 ^ u_arbiter/_098_/Y (AOI211x1_ASAP7_75t_SL)
    875.6 ^ u_queues/_7712_/Y (AND2x2_ASAP7_75t_SL)
   1041.7 v u_queues/link[75][3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
     76.0   slack (MET)

The same path is worst at 96 slots. Register-to-register paths keep about 300 ps and the SRAM read paths about
420 ps, so the partition meets its clock with margin before the tree.

At 64 slots the first cut was 46% utilised, well under the 54% at which the outline is fixed. At 96 slots it is 53%,
so the first-cut outline stays. A rerun at 96 slots with the update-register fix of commit bba03fb gave WNS +68.6 ps,
and the project's floorplan check measured 52.2% on it (4,110 um2 of cells over the core less macros; the flow's
figure above counts its cells slightly differently). Hold misses before the tree sit at the descriptor macro's write data and are left to
the repair after clock tree synthesis.

The placement picture is ``partition_placement.png``: the descriptor macro in the north-east corner, the context row
in mirrored pairs with shared pin channels, flops in red, other cells in blue and spare clusters in green.
