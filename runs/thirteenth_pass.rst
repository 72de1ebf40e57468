Thirteenth pass: the top's detailed route and post-route ECO, the partition's port budgets measured, hand-off views of both partitions
======================================================================================================================================

This pass ran on the twelfth pass's machine (15 cores at 2.0 GHz, 47 GB), whose build folder survived, so the top
started again from its global route after both repair passes (``5_1_grt.odb`` of the twelfth pass). Every step was
started one target at a time by a driver script that is not committed, with ``-o`` on the stages before it.

Hand-off views of both partitions
---------------------------------

``make handoff-A-ntr_partition handoff-B-ntr_partition HANDOFF_THREADS=2`` (15:19 to 15:27 UTC, beside the top's
detailed route) wrote each revision's partition folder and passed ``scripts/check_handoff.tcl`` on both
(``HANDOFF PASS A_ntr_partition: 11 files of ntr_partition`` and the same for B): GDS, LEF, final netlist, the SDC of
each mode, and Liberty and SPEF at SS, TT and FF.

The partition's port budgets on the top
---------------------------------------

The partition's port budgets are to be derived again from the routed top.
``scripts/port_budgets.tcl`` (``make check-budgets``, new) measures them: it times the top with the partition's
views and, for each partition pin, sets the delay that the top leaves against the budget of the partition's sign-off
SDC, counted from the reference register that that SDC names (``spare_c10_flop_0_0`` at SS). The register's latency
inside the partition comes from a first step on the partition alone: 342.0 ps late and 300.5 ps early at SS after the
clock port. The specification's Timing budgets section gives the definitions.

A first version took the clock pins' worst arrival over both edges, so the falling edge (half a period later) stood
as the reference: every input came out 638.2 ps early and every output as much late. The clock's figures now come
from its rising edge alone. On the top's global route with wires estimated from placement at the platform's RC,
without the top's scaling (``tests/cases/flat_inputs.tcl`` on ``5_1_grt.odb``, a development run whose figures are
optimistic: the same estimate gives the grant path into ``u_admission/credits[28]`` +121.9 ps, where the preview's
scaled estimate gives -14.9):

=================  ======  ==============  ========  ===================================
Port group         Side    Used (ps)       Budget    Worst pin
=================  ======  ==============  ========  ===================================
``recirc_more``    out     887.9           750       ``u_partition3/recirc_more``
``recirc_valid``   out     845.7           750       ``u_partition3/recirc_valid``
``done_valid``     out     770.3           600       ``u_partition3/done_valid``
``cfg_rdata``      out     768.5           600       ``u_partition3/cfg_rdata[10]``
``exit_data``      in      602.0           600       ``u_partition3/exit_data[502]``
``exit_valid``     in      545.5           600       ``u_partition3/exit_valid``
``recirc_data``    out     464.2           750       ``u_partition3/recirc_data[19]``
``sb_valid``       out     601.8           750       ``u_partition0/sb_valid``
``done_ready``     in      332.8           400       ``u_partition3/done_ready``
=================  ======  ==============  ========  ===================================

Hand-checked on one pin: ``exit_data[502]`` of partition 3 arrives at 1,187.0 ps, the partition's clock pin at 243.0
ps, so 1,187.0 - 243.0 - 342.0 = 602.0 ps. Case ``budgets_ready_cut`` gives the check ``done_ready``'s budget cut
from 400 to 100 ps on the top after its tree (``4_cts``) and fails on ``done_ready input max 332.8 ps against
100.0``; on the same inputs with the real budget that group keeps 67.2 ps. The case needs the partition's sign-off
outputs and the top's tree, so CI reports it as SKIP, as it does ``flat_period_halved``.

Revision B's sketch tried again with an AND2 on each partition's request
------------------------------------------------------------------------

The twelfth pass's preview put B's shortfall on partition 3's request, which passes an inverter and an AOI22 of the
change (the sketch of the specification). A copy of the spare check with the tenth pass's first sketch (each
partition's request through one AO21 as AND2, with one NAND2 of ``parser_request`` and starved for all four), run by
``eco/top_slack_preview.tcl`` on the same ``5_1_grt.odb`` outside the repository, costs 168.7 ps (A -14.9, B -183.6
ps), against 124.1 ps for the committed sketch. Its worst path is the parser head's: from the exit buffer's overflow
entry through the parser judge and the NAND2 into the credits. That path in A carries a hold buffer of 112.4 ps
(``u_exit/u_buffer/hold39105``, HB4xp67) right after the overflow register. The committed sketch stays; the
shortfall is A's to mend, as the twelfth pass found.

The top's detailed route
------------------------

``make top-final`` on 11 threads ran from 15:15 to 18:10 UTC. Detailed routing took 157.3 minutes (2 h 41 min with
its start-up) with a peak of 31.4 GB, against 93.2 minutes on the eleventh pass's faster machine. Violations after
each round: 28,342, 4,862, 3,581, 161, 16, 9, 6, 6, 6 and 6, where the router stopped. The six markers are three
shorts, each reported twice: nets ``net30921`` (``cfg_wdata[16]`` to partitions 1 to 3), ``net30518`` and
``net30189`` (``exit_data[388]`` and ``exit_data[224]`` to partitions 2 and 3) run 2.3 to 2.5 um on M6 into
partition 2's north-west corner (x 346.03 to 348.52 um, y 133.38 to 133.79 um), across its M6 obstruction and its
VSS and VDD straps there. That corner is the mouth of the channel between partitions 1 and 2, where the top's global
route has kept its overflow in every pass. The eleventh and tenth passes' routes had ended with none. The flow's
final report on the routed top reads setup -15.1 ps (TNS -26.6 ps); its design area is 60,869 um2.

``top_routed_ef11e0b.png`` is that routed top before its ECO (``scripts/layout_boxes.tcl`` on the base variant's
``6_final.odb``, then ``scripts/layout_picture.py`` at 1,200 pixels): partitions and SRAMs yellow, flops red, spare
clusters green, filler blue. The six markers sit at the top-left corner of the third partition from the west.

Post-route ECO
--------------

Sign-off's extraction of the routed top (``signoff run --only parasitics``, 18:10 to 18:12 UTC) gave the ECO setup
-15.1 ps and hold -43.2 ps, with 41 pins over the slew limit (worst ``wire34852/A`` at 422.3 ps against 320). The ECO
(``flow/eco.tcl`` as ``make top-eco`` calls it) split 8 clock leaves over 55 ps, repaired slew (22 buffers on 83
nets, 7 resized), setup on its 2 endpoints (``u_partition3/recirc_ready`` first; one buffer, 5 cells resized) and
hold (486 buffers, 1,199 endpoints), and left the spares at 2.70% with none added. It ended at setup +0.4 ps and hold
+5.0 ps on its estimates, with 857 cells new, resized or moved and 1,696 nets to route with the rest held, the six
nets of the base route's markers among them.

The first held route (11 threads, 10 rounds, 37.9 minutes) left 110 violations (71 shorts, 29 metal spacing, 8 LEF
and 2 cut), 23 of them on ``clknet_0_clknet_tap_clk_6``, a clock net that the leaf split touched and that carries the
tree's non-default rule, and 9 on a parser clock-gate net. Its wire writer then stopped: the clock net's wire holds a
rule code (3), which the splice did not copy. The splice had never met one before, since the tenth pass's ECO left
the tree alone and the eleventh pass's stopped in its held route. The held retry that followed freed 4,243 held nets
round 74 markers, most of them between two touched nets, and its second route was stopped.

Two changes followed: the writer puts a ``rule`` line after a path or junction that has one,
naming the net's non-default rule and the layer (the code's data is the layer rule's id, matched among the net's own
rule's layers, as a check on the base route showed: ``CTS_NDR_20`` on M5), and the splice begins that path with the
rule, as odb's encoder writes it (path code 0x60, then rule code 0x83). The held retry frees neighbours only round a
marker against a supply net or a cell's obstruction that names no held net; round one of the base route's markers
2 um holds 71 held nets. ``make top-eco`` was then run again from the routed top.

The rerun repeated the first held route exactly (37.9 minutes over ten rounds, 4,047 violations after the first and
110 after the last), and the writer now passed the clock net's rule. The held retry found 8 markers against a
supply or an obstruction that name no held net and freed 1,293 held nets within 2 um of them, with 75 more named by
the report: 3,064 nets to route in the second held route, which started at 20:25 UTC.

That second held route did not converge and was stopped at 21:05 UTC, in its second round: 58,114 violations after
its first round (37 minutes), against 4,047 after the first held route's first round, and 56,687 at 20% of its
second. Freeing every held net within 2 um of the markers against fixed shapes took in 1,293 nets, mostly round the
split clock leaves' markers against VDD, and the route got much harder rather than easier; the cause was not
looked into further this session. The 2 um margin is too wide there. The next try should free fewer nets:
those named by the report, and round the markers against fixed shapes only within the markers' own tracks. It
should also look at why the split leaves' clock nets, routed with the tree's double-spacing rule among held wires,
leave 23 markers in the first route. The ECO'd top was therefore not written. The top's sign-off, revision B's top
and the top's own checks were not run on this pass's top, and every top row of the pending list keeps the tenth
pass's figures.

CI
--

Clean clones passed ``.ci/run`` with an empty home at commits db6d11e (857 s, niced beside the top's detailed route),
e456418 (727 s) and 1682d64 (864 s, beside the ECO's held route).
