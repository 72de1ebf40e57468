Revision B partition: the change routed on its own
==================================================

Revision B's partition is now built by ``make revb-partition-synth`` and ``make revb-partition-eco`` (together
``make revb-partition``) from revision A's routed partition after its ECO
(``build/flow/ntr_partition/results/asap7/ntr_partition/eco``) into ``build/revb/flow/ntr_partition``: B's
synthesis, the change wired from spare cells, its route, the flow's final report with its SPEF, the merged GDS, and
then a check that every cell and every untouched net is still A's. The machine was shared with the top's detailed
route (29 GB, 8 to 10 threads) and other people's runs, so the times below are on a loaded machine. Every run of ours
used 4 threads at most.

Routing only what changed
-------------------------

The first version of the change script destroyed the touched nets' wires in A's database and ran the detailed router
there. The router rips up every regular net it is given, so its first round swept the whole partition:

::

    [INFO DRT-0199]   Number of violations = 362.
    [INFO DRT-0267] cpu time = 01:26:09, elapsed time = 00:29:16, memory = 9499.67 (MB), peak = 10540.54 (MB)

We now route the touched nets in a scratch session (``eco/partition_route.tcl``). It reads the edited partition as a
DEF, turns every untouched net into a special net whose wires are copied shape by shape into special wires, and so
the router sees them as fixed metal. Cells and special wires more than 4 um from the touched nets' global-route guides
are deleted from the scratch design, and routing obstructions on M2 to M6 close that area, so no new wire can go
where A's wires were dropped. The new wires are then copied code by code into the edited database
(``eco/partition_splice.tcl``), and the flow's own ``do-6_report do-gds`` writes ``6_final`` and the GDS as it did
for A.

To check the copy of the held wires once, both DEFs (the edited partition with its regular wires, and the scratch
design with the same nets held as special wires) were read into KLayout with the kit's LEFs and XORed on M1 to M6 and
V1 to V5: no difference on any layer (for example 135,217 M2 shapes and 882,513 V1 shapes on each side). That check
was run by hand and is not part of the make target.

=====================================  ==================================  ==================================
Route of the change                    Reroute in A's database             Held nets in a scratch session
=====================================  ==================================  ==================================
Nets routed                            43, and the whole partition swept   44 (final change)
Pin access                             15 minutes                          1.6 minutes
First round                            29.3 minutes, 362 violations        5.0 minutes, 208 violations
Detailed route to the end              stopped in round 2                  16.1 minutes, 0 violations
Peak memory                            10.5 GB                             5.0 GB
Untouched nets                         rerouted                            A's wiring, code for code
=====================================  ==================================  ==================================

The rounds of the final run took 5.0, 5.7, 0.3, 0.1, 0.1 and 3.2 minutes (208, 15, 10, 7, 7 and 0 violations).
Global routing gave the 44 nets 1,029 um, and the detailed route 918 um with 1,513 vias. The two rounds that rip up
every tile and the last, which widens its tiles, are most of the time, even with two thirds of the cells deleted.

Finding the nets
----------------

The script no longer names any gate or net that synthesis made up. Each is found from the RTL's net names, the
registers' pins and the ``rst_n`` port: the inverse of ``resolve_recirculate`` is the input of the inverter that drives
it, each moved load is the one pin on the old net in the logic in front of a named register's ``D``,
``answer_status`` is the inverter output on that register's ``QN``, the status decode is the input beside
``request_address[0]`` ``QN`` in the AND group of ``answer_status``'s next-state gate, and the reset is the ``rst_n``
buffer-tree net that reaches ``sticky_error``'s next-state gate. On A's partition these are exactly the nets and pins
that the specification's table names (``_0594_``, ``_0422_``, ``_0376_``, ``_0158_``, ``net5325``, ``_3161_`` A2,
``_1271_`` B, ``_3173_`` D, ``_1276_`` A2, ``_1275_`` B), and the first run touched the same 43 nets as the name-based
script. Each lookup stops the script when it does not find exactly one match.

Timing of the change
--------------------

Wired as the specification sketches it (15 gates and a flop on the spares that ``eco/spare_reach.tcl`` picks by
distance to registers), B passed every sign-off group but slack, electrical and record:

::

    FAIL  electrical   11 of 13 items passed, 402 s
            fail slew/func/SS: 10 pins over; worst u_pipeline/_3161_/A2 0.3318 ns (at most 0.28), ...
    FAIL  slack        35 of 36 items passed, 403 s
            fail setup/func/SS: -0.25526 ns (at least 0), u_pipeline/p2_lane[13]$_DFF_P_/QN to
            u_pipeline/sb_key[0]$_DFFE_PP_/D; 12 of 13321 endpoints miss, by 2.995 ns in all

The spares had been chosen near the registers, while the gates they feed stand elsewhere. The recirculate NOR2x1
stood at (74, 96) um, 35 um from the resolution logic at (81, 68) that drives and reads it, and drove five pins on
19.3 fF (331 ps of slew). The update valid then went through it and an inverter at (51, 97) and back, 376 ps on the
path to ``sb_key`` and ``sb_valid``. The pass-limit net, whose inverter sits beside ``resolved_record[58]`` at
(112, 47), gained two loads about 80 um away (306 ps).

The change script now chooses each spare by the cells on the gate's nets: the drivers of what it reads, the loads it
takes over and its neighbours in the change, least sum of distances first. The recirculate NOR2 comes in two copies
(one for the update logic and record bit 62, one for the resolved recirculate and increment registers to the west),
and the three gates that read the pass limit get it from an inverter of their own on the register's ``QN``. That is
17 gates and one flop, against the limit of 30. A first try with the two copies but the old pass-limit net still had
6 pins over (worst 291.7 ps) at +23.9 ps of setup.

===========================================  =======================  =======================
Sign-off at SS (func)                        Sketch as drawn          Final change
===========================================  =======================  =======================
Setup WNS                                    -255.3 ps (12 missed)    +23.3 ps
Pins over the slew limit (280 ps)            10 (worst 331.8 ps)      0
Hold WNS at FF                               +7.4 ps                  +7.4 ps
Spares used                                  16                       18
Nets touched                                 43                       44
===========================================  =======================  =======================

The specification's Revision B tables (the gates, and the spares that take them) still show the sketch as drawn.

XOR below M1
------------

``make check-xor XOR_A=build/flow/ntr_partition/results/asap7/ntr_partition/eco/6_final.gds
XOR_B=build/revb/flow/ntr_partition/6_final.gds XOR_TOP=ntr_partition XOR_REPORT=build/revb/xor/ntr_partition.txt``
took 27 s (0.5 GB):

==========  ==========  ============  ============  =====
Layer       GDS         A shapes      B shapes      XOR
==========  ==========  ============  ============  =====
well        1/0         67,678        67,678        0
fin         2/0         677,630       677,630       0
Gate        7/0         528,157       528,157       0
GCut        10/0        263,409       263,409       0
Active      11/0        158,891       158,891       0
Nselect     12/0        67,763        67,763        0
Pselect     13/0        67,763        67,763        0
LIG         16/0        354,879       354,879       0
LISD        17/0        646,158       646,158       0
V0          18/0        1,519,572     1,519,572     0
SDT         88/0        666,515       666,515       0
SLVT        97/0        12,546        12,546        0
LVT         98/0        27,984        27,984        0
==========  ==========  ============  ============  =====

::

    XOR CLEAN ntr_partition: no difference on 13 layers

On the first build, the metal of B differed from A's only around the touched nets: 110 M1 polygons (0.021 um2, the
pin landings of V1) and 35 to 564 polygons on each of M2 to M6.

Commands, times and memory
--------------------------

=============================================================  ==========  =============
Command (final build)                                          Time        Peak memory
=============================================================  ==========  =============
``make revb-partition-synth`` (B's ``1_2_yosys.v``)            2.1 min     0.75 GB
``make revb-partition-eco``                                    21.4 min    5.1 GB
Its change step (spares wired, 44 nets unrouted)               11 s        0.4 GB
Its route in the scratch session                               17.1 min    5.1 GB
Its splice                                                     5 s         0.2 GB
Its final report (SPEF) and GDS                                3.8 min     1.7 GB
Its ``revb-partition-wiring`` (34,042 nets, 67,688 cells)      15 s        0.4 GB
``make revb-partition-cases``                                  33 s        under 1 GB
``make handoff-B-ntr_partition HANDOFF=build/revb/handoff``    3.5 min     0.8 GB
``signoff run signoff/ntr_partition_revb.toml -j 4``           23.6 min    7.6 GB
=============================================================  ==========  =============

The hand-off views (LEF, netlist, Liberty and SPEF at SS, TT and FF) were written from the final build, on 1 thread,
and passed ``scripts/check_handoff.tcl`` (``HANDOFF PASS B_ntr_partition: 11 files of ntr_partition``). Both cases
of ``make revb-partition-cases`` fail as they must:

::

    REVB ECO FAILED: 0 loads of u_pipeline/resolve_recirculate feed u_pipeline/resolved_recirculate$_DFFE_PP_, where one was expected
    REVB WIRING FAILED: 1 untouched nets differ from A: descriptor_wdata\[1\]

Sign-off
--------

``signoff run signoff/ntr_partition_revb.toml -j 4 --out build/signoff_revb_partition``, the full run on the final
build, passed every check but ``record``:

::

    PASS  frozen       4 of 4 items passed, 141 s
    PASS  routing      6 of 6 items passed, 322 s
    PASS  electrical   13 of 13 items passed, 396 s
    PASS  slack        36 of 36 items passed, 397 s
    PASS  equiv        6 of 6 items passed, 979 s
    PASS  gatesim      22 of 22 items passed, 1195 s
    PASS  drc          3 of 3 items passed, 1374 s
    PASS  rtl          6 of 6 items passed, 1406 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ntr_partition-revb: run once with --record, and commit it
    figures: ... cell_area_um2=4826.1 wire_length_um=2.5363e+05 power_mw=76.439 period_ns=1.176
             setup_slack_ns=0.023327 hold_slack_ns=0.007423 timed_endpoints=29050 ...
    SIGNOFF FAIL ntr_partition-revb (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The frozen check counts no cell added, removed, moved or resized and 44 nets rerouted, the router's checker finds no
marker, and equivalence with B's synthesised RTL passes. IR drop is 0.80% (5.6 mV), the same as A's. The DRC deck ran
on 36 of the die's 143 windows, as it does by default. The mutants group passed with two survivors listed (a clock
gate's test enable stuck at 0, and ``config_access`` stuck at 1 in the descriptor store).

Not run or not met
------------------

- The ``record`` item fails in every run, because ``runs/signoff.csv`` has no row for ``ntr_partition-revb`` until a
  run with ``--record`` is committed. No such run was made.
- Revision B's top was not built, so ``make handoff`` for B's top and the top's XOR still wait.
- The route still spends about 14 of its 16 minutes in three of its six rounds, whatever the size of the change.
- The lookups rest on the gate structure of this synthesis (an inverter drives ``resolve_recirculate``, the status
  decode shares an AND group with ``request_address[0]`` ``QN``). Another synthesis of the same RTL may stop the
  script, with a message that names the lookup; sign-off's equivalence check is what proves the wiring.
