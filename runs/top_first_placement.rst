First placements of the top
===========================

The top was synthesised with the four partitions as hard macros, from their placed abstracts (LEF and one Liberty
view a corner), and placed on the L-shaped floorplan: the notch blocked, the partitions in one row with 10 um
channels, the scoreboard macros upright at the west end of the north strip.

Three attempts stopped before the first complete placement. The first stopped at the flow's own endpoint check after
global placement: ``rst_n`` and ``ring_rst_n`` had no input delay, so the synchronisers' first stages were
unconstrained; the SDC now gives both a delay and the 1.176 ns bound. In the second, setup repair sat at -264 ps on
the fanout of ``scan_en`` across the die without improving; the flow's branch of the SDC now gives ``scan_en`` and
``test_mode`` eight cycles (sign-off holds them at 0). In the third, routability-driven global placement diverged
(overflow stuck near 0.3, then 0.93); the top now places without the routability mode at a density of 0.35, and its
congestion is judged at global route instead.

First run. From commit 0bdde38's RTL with the partition at 64 slots (``build/flow/ntr_top``). Synthesis gave about
30,900 cells with 8,707 flops, against the requirements' estimate of 16,000: the plan puts fourteen 576-bit packet
registers in the top. Global placement inflated the cell area for routability by 180%::

    [INFO GPL-1012] Total routability artificial inflation: 9815.72 (+180.25%)
    [INFO GPL-1014] Final placement area: 11981.61 (+120.02%)

and its congestion estimate showed 35 to 44% of the tiles overflowing. The issue merge (partition ``recirc_data`` to
the issue buffer) was about 300 ps short before repair. The RTL merged all five sources in one AND-OR per bit at the
issue buffer, so nothing tied a partition's 576 bits to a merge point near that partition. Counting buses, a cut west
of the centre then carries the parser data, two partitions' outputs and the broadcast, about 2,000 wires with the
control wires, against about 1,970 tracks on M4 and M6 after derating.

Fix. The issue and deparser merges became one chain per side of the row (commit a4ee72d): a merge link beside each
partition ORs its packet into the chain, and the parser queue heads the west chain. A cut now carries one merged bus
per side plus the broadcast, as the plan intended. In the same interval the flow's own SDC branch gave ``scan_en`` and
``test_mode`` eight cycles, because setup repair had been buffering their fanout at the core period.

Second run. From commit e79bc2e with the partition at 96 slots (``make top-place FLOW_BUILD=/var/cache/ntr/flow96``).

=========================================  =====================  =====================
Figure                                     First run              Second run
=========================================  =====================  =====================
Routability inflation in global placement  +180%                  +8.3%
Setup WNS after placement (SS, ideal)      -300 ps (merge, est.)  +70.9 ps, TNS 0
Hold WNS before the tree (FF)                                     -2.3 ps
Standard cells placed, taps in                                    51,612
Standard-cell area (um2)                                          6,477
=========================================  =====================  =====================

The worst path is now the one-cycle grant: the exit-key history compared with the parser entry, its eligibility, the
grant and the credit it charges::

     60.6 ^ u_exit/held_key[61]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    313.6 ^ u_parser/_11510_/Y (AND5x1_ASAP7_75t_R)
    657.9 v u_parser/_11860_/Y (NOR2x1_ASAP7_75t_SL)
    814.1 v _09_/Y (AND2x2_ASAP7_75t_SL)
   1042.0 ^ u_admission/credits[20]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
     70.9   slack (MET)

A global route of the second placement (``make congestion-top``, M2 to M7, the platform's 0.25 derate on every
layer, no clock nets yet) needed ten extra iterations and then ended with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4             1760120        622937           35.39%             0 /  0 /  0
    M6             1217658        343026           28.17%             0 /  0 /  0
    Total          9576868       2413401           25.20%             0 /  0 /  0

So the north strip carries the chained buses at 72 um, as the plan's track count expected.

Third run. The partition's Liberty view written before its clock tree had carried the unbuffered clock-gate delay as
clock path, so its outputs arrived about 1.4 ns early at the top and its inputs were timed against a late clock.
From commit 727243a the pre-tree view sets that path to zero, and the top's functional scan ports get a nominal 100 ps.
Placed again on those views, the top has WNS +31.7 ps (TNS 0, hold -2.8 ps before the tree, 51,579 cells with taps,
6,476 um2). The worst path is the same grant, now starting at a parser entry's snooping count, whose scan flop drives a
fanout of seven at a 299 ps slew::

    175.5 ^ u_parser/count[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    701.5 ^ u_parser/_11860_/Y (NOR2x1_ASAP7_75t_SL)
    886.2 ^ u_admission/place15487/Y (BUFx6f_ASAP7_75t_L)
   1081.1 ^ u_admission/credits[23]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
     31.7   slack (MET)

The floorplan check passes every sub-check on this placement, chains included (four core chains and the ring chain
of the top, and the sixteen partition chains passed through). Its global route again ends with no overflow (M4 35.5%,
M6 27.6%, total 25.2%).

Revision B adds its loss counter and strict priority to this path, so the 70 ps matter. The spec's fallback, matching
the older history stages into registers a cycle early, is kept in reserve.

The floorplan check on the second run passed utilisation, SLVT (26.8%), macros (upright, fixed), keep-outs, channels,
pin sides (2,490 ports), layers (M7) and spares (92 clusters, 2.85%, farthest flop 22.3 um). Its chain check then
stopped inside the partition macros, a fault of the check that was mended before the third run.

The picture is ``top_placement.png``, made by ``scripts/layout_boxes.tcl`` and ``scripts/layout_picture.py``.
