Ninth pass: where the top's wire goes, repair at global routing, and the spread top's detailed route
====================================================================================================

This pass started from the sixth pass's signed-off partition, the routed top of commit bfce99f (variant ``pads0``)
and the grant-spread top placed and routed globally on four threads (``runs/grant_spread.rst``, variant ``spread``),
all still on this machine. Timing figures are the flow's, at SS for setup and FF for hold, unless a line says
otherwise.

Where the top's wire goes
-------------------------

The top's detailed route took 4 hours 36 minutes on 10 threads in the seventh pass, and its first round alone 56.6
minutes and 7 hours 49 minutes of CPU time. Its routed database (``pads0``, ``6_final.def``) holds 1,595,504 um of
signal wire in 53,400 nets, summed from the DEF's segments by a short script that is not committed. Grouped by the
top-level modules that each net joins:

=========================================  ===========  =====  =====
Nets joining                               Wire (um)    Share  Nets
=========================================  ===========  =====  =====
``u_issue`` alone                          389,447      24.4%  8,079
a partition and a placement buffer         292,990      18.4%  1,121
``u_deparser`` alone                       249,699      15.7%  8,571
a partition and ``u_deparser``             87,661       5.5%   2,309
a partition and ``u_issue``                51,714       3.2%   2,312
``u_parser`` alone                         46,176       2.9%   4,585
``u_sequencer`` alone                      44,016       2.8%   1,037
the rest                                   433,801      27.2%  25,386
=========================================  ===========  =====  =====

By length, 61% of the wire is in the 10,199 nets of 50 to 200 um, and 19% in the 1,017 nets longer than 200 um:
the issue merge's chains along the north strip, the broadcast to the four partitions in a row (the partition feeds
average 261 um), and the deparser merge along the south strip. The partition's own route spent 30 CPU seconds per
millimetre of wire in its first round (254 mm, 2 hours 6 minutes); the top spent 17.6. So the top's router does not
work more slowly for each unit of wire than the partition's, and the route is long because the wire is: six times
the partition's. Its time follows the floorplan: four partitions in a row with buses along both strips. This pass does not
change that floorplan; a shorter route needs shorter buses, not router settings.

Repair at global routing
------------------------

The flow's repair after global routing is skipped at the top: each of its edits is followed by incremental global
routing, which stops on, or runs for hours through, the overflow that the top's global route is allowed. In the
spread top's route all of that overflow (479 wires) lies in x 320 to 360 um, y 120 to 160 um: the mouth of the
channel between partitions 1 and 2, on the gcells that partition 2's north edge cuts.

``flow/top_grt_repair.tcl`` (commit 68fbe8c) repairs without incremental routing. It reads a copy of the global
route, takes the parasitics of its guides, repairs slew and capacitance, setup and hold (HB delay cells freed), runs
the detailed placer, and routes every net again globally from scratch, as the flow's own global route does. Nets
that the repairs change are estimated from placement meanwhile. ``make top-grt`` runs it twice (commit b2aef85).
On the spread top (variant ``spread``, each pass run by the flow's ``run`` target on four threads):

=========================  ============  ===========  =========  ========  ==========================================
Point                      Setup (ps)    TNS (ps)     Hold (ps)  Overflow  Repairs
=========================  ============  ===========  =========  ========  ==========================================
global route               -99.7         -263.9       -39.6      479
first pass, estimates      +7.8          0            +10.0                721 slew and 8 capacitance pins: 253
                                                                           resized, 301 buffers; setup 2 endpoints;
                                                                           hold 1,221 endpoints, 10 resized, 1 buffer
first pass, routed again   -47.0         -176.8       -22.4      416       pin access 345 s, global route 1,264 s
second pass, estimates     0.0           0            +10.0                370 slew pins: 99 resized, 85 buffers;
                                                                           setup 6 endpoints; hold 1,101 endpoints,
                                                                           205 buffers
second pass, routed        -47.2         -120.6       -3.6       502       pin access 444 s, global route 1,354 s
=========================  ============  ===========  =========  ========  ==========================================

Routing every net again moves the results: the first pass read hold +10.0 ps on its estimates and -22.4 ps once
routed, the second -3.6 ps. Four setup endpoints stay after both passes, all the enables of the exit buffer's copied
clock gates (``u_exit_u_buffer_u_head_gate_u_icg_copy2`` and ``copy3``, ``u_overflow_gate`` the same), worst
-47.2 ps. Their path starts at the ``exit_valid`` port, 470 ps after the reference register's clock, and ends at a
gate whose clock comes 244 ps before that register's, through the gate's leaf tree; 137 ps of the path's 400 ps is
wire to the copies near partitions 2 and 3, and each repair pass met it on placement estimates only.

A trial in STA on the second pass's routed database, with ``repair_timing -setup`` allowed to buffer, took those four
endpoints to +5.2 ps (2 buffers, 3 cells resized, 2 pin swaps); the repair passes above read them on estimates that
miss 137 ps of wire. Slew after the second pass's new route: about 45 pins over the limit on its guides, such as a
61 um ``west_chain`` net of ``u_issue/u_link_partition1`` whose wire reads 32 fF against an estimate of half that.
Both remain for the post-route ECO. A structural fix, a later clock at those gates (a shallower leaf tree, or the
trunk's pads after the gate's tap), is not yet tried.

The post-route ECO in held mode
-------------------------------

``flow/eco.tcl`` gained a held mode (``NTR_ECO_ROUTE=held``, commit 85c0915): it skips the incremental global
route, so its setup repair may buffer, and leaves the touched nets to be routed with every other net held, as
revision B's change is (``make top-eco``). Tried on ``pads0`` with sign-off's SS and FF extraction (variant
``pads0_t9``, by a short script that is not committed): setup stayed at -47.8 ps (the resizer's RSZ-0062 on
``u_partition3/recirc_ready``), hold went from -69.8 to +5.0 ps with 1,350 HB4 delay cells added (the repair's
summary line counts 18), 1,580 cells were touched and 33 moved, and 3,254 nets were left to route. That is too many
nets for the held route, whose first round with 5,074 nets left 39,171 violations (``eighth_pass.rst``); the
spread top's hold after repair at global routing (-3.6 ps) should leave far fewer. The held route itself was not run
in this pass.

The spread top's detailed route
-------------------------------

The spread top after both repair passes (setup -47.2 ps, hold -3.6 ps, 502 wires of overflow) went to detailed
routing on 11 threads with ``DETAILED_ROUTE_END_ITERATION`` 12. From the router's log:

=============================  =================  ==========================
Figure                         ``pads0`` (7th)    ``spread`` (this pass)
=============================  =================  ==========================
Threads                        10                 11
First round                    56.6 min           40.7 min
Violations after first round   30,548             28,975
Peak memory, first round       29.8 GB            28.9 GB
Wire after first round (um)    about 1.60 m       1,592,943
=============================  =================  ==========================

The machine that held this pass's databases was shut down during the second round, so the route's later rounds,
where the grant region's tail stood in ``pads0``, are not known, and every database of this pass is gone with it.
The first round is 28% shorter, with 5% fewer violations, on one more thread; whether the spread grant region
removes the tail of 447 leftovers is the open question for the next route.
