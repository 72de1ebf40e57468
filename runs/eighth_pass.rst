Eighth pass: the grant region's crowded corner, the top's ECO and revision B's top change
=========================================================================================

This pass started from the routed top of commit bfce99f (variant ``pads0``, the seventh pass) and the sixth pass's
signed-off partition, both still on this machine. Timing figures are at SS on sign-off's extraction of that routed
top unless a line says otherwise.

Where the router's leftovers stand
----------------------------------

Every one of the 447 violations that detailed routing left lies inside x 174.5 to 181.3 um, y 186.0 to 192.3 um,
between cells of ``u_parser/u_judge`` (216 end-of-line keep-outs, 92 shorts, 103 spacing, 33 cut spacing). The grant
region as a whole (170 166 220 196) holds 2,138 cells and 281.6 um2 of them, 16% of its area, so it looked roomy.
A map of cell area in 4 um bins shows why it is not:

================  ===  ===  ===  ===  ===  ===  ===  ===
y (um), x (um)    168  172  176  180  184  188  192  196
================  ===  ===  ===  ===  ===  ===  ===  ===
192               0    54   98   96   86   97   91   11
188               26   56   92   101  99   102  83   30
184               3    2    22   91   97   102  31   0
180               5    0    0    20   41   75   3    0
176               2    0    0    0    2    68   0    0
================  ===  ===  ===  ===  ===  ===  ===  ===

The loop's cells fill about 20 x 12 um of the region's north-west corner to 90-100% and leave the rest of the box
empty. ``flow/top_regions.tcl`` draws them into the box by scaling their global-placement coordinates linearly, so a
tight cluster with a few far members stays a tight cluster. The scoreboard compare (XOR2x2, AND4x1, OR4x1) then puts
more pins there than M2 to M4 can reach. The fix at placement is in ``runs/grant_spread.rst`` (commit 079a8aa): the
members are spread by rank, and the densest 10 x 8 um window drops from 99.0% to 40.4%. It is off by default, since
the routed top of record was placed without it.

The top's post-route ECO
------------------------

The ECO stage (``flow/eco.tcl``) was changed to work on the routed database without the full reroute: it reads
sign-off's SS and FF extraction of the routed top, repairs slew, setup by sizing and pin swaps only, and hold, spreads
the crowded corner over the region's empty part (``NTR_ECO_SPREAD``, first box mapped linearly into the second,
clock-tree cells left in place), reroutes the nets that the router's report names, and reroutes only the nets of new,
moved and resized cells. The repairs, on the flow's estimates for the edited nets:

=========================  ==============================  =============================================
Repair                     before                          after
=========================  ==============================  =============================================
slew and capacitance       220 and 4 pins                  79 cells resized, 72 buffers
setup (sizing only)        -49.5 ps, 7 endpoints           12 cells resized, RSZ-0062 (not repaired)
hold                       -69.8 ps at FF, 2,032           +5.0 ps, +0.2% area
                           endpoints
=========================  ==============================  =============================================

The spread took four tries. Placement padding on the corner's cells crashed the detailed placer in its region pass
(``checkPadding``, signal 11). Moving them 1.4 times further from the corner's centre left the placer unable to place
a member of the grant region's group (DPL-0017 on ``u_parser/u_judge/_2085_``, inside the region). With the moved
cells taken out of the group, 1,822 cells from 172 182 198 196 were mapped into 170 172 210 196 and legalized, 3,382
cells were new, moved or resized, and with the neighbour rows' nets 11,426 nets were to be rerouted. The incremental
global route then ran for about two hours on one thread, in ``FastRouteCore::mazeRouteMSMD`` under
``updateDirtyRoutes`` (read with gdb), without ending, and was stopped. Without the neighbour rows (5,076 nets) and
with five congestion rounds and congestion allowed, it was still running after 80 minutes and was stopped. No ECO
database exists, so the top has no routed result after an ECO, no full sign-off and no flat timing in this
pass. The global route's overflow on M6 and M7 at the partitions' corners (352 wires at the top's own global route)
is the suspect for the slow incremental rounds; it was not confirmed.

A third try routed the ECO's nets the way revision B's change is routed (``NTR_ECO_ROUTE = held``): the ECO writes
the edited database and its 5,074 touched nets, ``eco/partition_route.tcl`` holds every other net as special wiring
and routes those in a scratch session, and ``partition_splice.tcl`` puts the wires back. The spread now comes ahead
of the repairs, so that they see the moved cells' nets estimated anew. Holding 49,760 nets took 48 s, and 8,426 of
the die's 26,602 bins of 2.16 um were kept, since the hold buffers sit at port registers all along the strip. Round
0 of detailed routing, on 12 threads, ended after about 15 minutes at 22.5 GB with 39,171 violations, 19,846 of them
shorts and 11,236 end-of-line keep-outs, most on M2 to M5, against 30,548 after the first round of the whole top's route.
The held wires leave the new ones too little room at this size. The run was stopped before it ended, so this method
has no result at the top either.

The ECO's own figures before routing, on estimated wires for the edited nets: setup -55.6 ps (TNS -117.9 ps), hold
+5.0 ps, and the select nets of ``u_issue/u_link_partition1`` still at 465 ps of slew after slew repair.

The setup miss is one weak driver. On sign-off's SS extraction, the path from ``u_exit/held_key[50]`` to
``u_issue/u_link_partition0/merge_select`` runs through ``u_exit/_283_`` (INVx2_ASAP7_75t_R), which drives 27.1 fF
with 219 ps of slew and takes 91.0 ps. Setup repair by sizing did not change it. Replaced by INVx5_ASAP7_75t_R in an
STA session on the same database and parasitics, that path reads -7.5 ps and the worst setup -23.3 ps (from -49.5).
It is not in the flow yet.

Revision B's top change
-----------------------

``eco/top_change.tcl`` wires revision B's counter from A's spares and unroutes the touched nets, and the partition's
held-wiring route and splice steps route them at the top (``make revb-top-eco``). It was run once on the routed top
of bfce99f, in a folder of its own, as a trial of the scripts on a top of this size:

=============================================  ===========================================================
Step                                           result
=============================================  ===========================================================
change                                         26 spares wired, 41 nets touched, 280,755 cells with A's
                                               master, place, orientation and status; 16 s
held nets                                      53,379 nets as special wires, 1,719,356 shapes, 71 s
scratch area                                   513 of 26,602 bins of 2.16 um kept
detailed route of the 41 nets                  1,691 s, 15 violations left, 9.4 GB
=============================================  ===========================================================

All 15 are shorts between B's nets (``parser_grant_next``, ``revb_recirc_pass1``, ``net34160``) and held wires of
``u_parser/u_judge`` at x 190 to 192 um, y 188 to 191 um, the east edge of the same crowded corner, so B's change
needs A's spread corner as much as A does. Run on that database again, the change stops at once (``SPARE REACH
FAILED: 0 loads of head_request in the round-robin``), which is the failing case that ``make revb-top-cases`` expects.
Revision B's partition views for B's top (LEF and Liberty at each corner, one corner a session) are now written by
``make revb-partition-views`` into B's partition folder (1 minute 51 seconds).

``make signoff`` now lists revision B after A: B's partition, its views and sign-off, B's top and its sign-off, the
XOR of each level against A below M1 and the hand-off views. None of these ran on a final top in this pass. The
partition's XOR through its new target (``make check-xor-ntr_partition``) reads B's partition against A's again:
``XOR CLEAN ntr_partition: no difference on 13 layers`` (20 s).

Not run
-------

No ECO result for the top, so no full sign-off of the top, no flat timing, no clock report, no scan shift on a final
top, no B top database, no B top sign-off, no top XOR and no top hand-off views. The B top wiring check
(``make revb-top-wiring``) and its failing case need B's final top and did not run. The release was not made.
