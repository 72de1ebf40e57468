Seventeenth pass: the top's post-route ECO on the partition of commit c9a9db2, its routing repairs and second round
=================================================================================================================

This pass ran on the machine of the sixteenth, in the same build folder. Every step was started one target at a
time by a driver script that is not committed, with ``-o`` on the stages before it.

The first ECO round
-------------------

The sixteenth pass's top (the partition of commit c9a9db2) was given its post-route ECO after the last landing of
that pass: ``make top-eco -o top-final TOP_ECO_VT_SWAP=`` (every net routed again). The repair touched 129 cells
(setup +29.9 ps, hold +5.0 ps on its own estimates), and the route of all 54,231 nets on 11 threads took 63.9
minutes at 32.6 GB and ended after twelve rounds with 3 violations (34,665, 9,067, 7,214, 377, 39, 12, 10, 10, 4,
4, 4, 3):

::

    violation type: Metal Spacing   srcs: net:VSS net:net34773   (330.3000, 15.8990) - (330.3180, 15.9130) on M3
    violation type: Metal Spacing   srcs: net:VSS net:net34841   (6.3000, 121.1990) - (6.3180, 121.2130) on M3
    violation type: Metal Spacing   srcs: obstruction ... net:parser_data[484]
                                    (70.0000, 50.4000) - (70.0370, 50.4240) on M4

``flow/eco.tcl`` wrote its database and stopped before the final report. Read from that database (odb scripts, not
committed):

- ``parser_data[484]``: an M4 wire of the net ended 0.037 um east of the notch's routing obstruction, which was
  flush with the notch's east edge at x = 70 um. The router keeps the wide-metal spacing of M4's table (0.072 um)
  from an obstruction of the notch's size, so no wire could end nearer the edge than that, while the parser's pins
  start on it. The same net broke the same rule on the flow's own route at y = 52.08 um.
- ``net34841`` and ``net34773``: scan enable nets (56 and 54 scan flops). The router's last via to the pin stood
  with its M3 end 0.014 um from the M3 pad of the VSS stripe's via stack (M2 to M7 at each rail), against 0.018.
  ``net34841``'s marker, at the scan flop ``u_parser/u_buffer/g_entry[0].entry[7]`` beside the VSS stripe at x =
  6.26 to 6.54 um, is the one that the flow's route left too.

Sign-off's timing groups on that database (``signoff run ... -D final=<that database> --only timing``, not
recorded): setup +19.2 ps at SS; hold -9.4 ps at TT (2 endpoints) and -16.4 ps at FF (9 endpoints), every one from
``parser_valid`` into the parser buffer; 8 pins over slew at SS and 6 at TT and FF (worst ``wire34535/A`` 549.9 ps,
``place33582/A`` 412.5 ps, against 320). So the first round met setup and the hold of partition 2's ``done_data``
(-32.7 ps before it), and left the same input-path hold misses as the fifteenth pass's ECO.

Why the ECO leaves the input paths
----------------------------------

The top's SDC sets each port's budget from a reference register near the tree's mean arrival
(``at_mean_arrival``). The ECO's session loads the slow and the fast corner together. An OpenSTA session on
sign-off's database and extraction, with both corners loaded, reads the external delay of ``parser_valid`` at FF
from its reference register's clock arrival at SS (482.3 ps), where one with the fast corner alone reads 296.3 ps,
sign-off's figure; the hold slack at ``u_parser/u_buffer/write_pointer`` is then +8.4 ps against -16.4 ps. The
ECO's hold repair therefore had nothing to do there. A second ECO round (``make top-eco-round``) repairs slew and
hold with the fast corner alone (``CORNERS=fast``), slew with a 10% margin for SS, where the long nets read 1 to 3%
more than at FF; setup, at +19.2 ps, is left. Its hold repair started at -16.442 ps on ``write_pointer``, sign-off's
figure to the picosecond, and ended at +5.0 ps; with the slew repair's 6 buffers on 7 nets, 31 cells were new or resized.

Routing repair from the saved database
--------------------------------------

The notch's routing obstructions now stand back from its two inner edges by each layer's spacing to a wide shape
(0.072 um on M4 to M7, 0.018 on M2 and M3), so a wire can end on the edge and none can lie in the notch
(``ntr_notch_obstructions`` in ``flow/ntr_util.tcl``, used by the floorplan, by the ECO with ``NTR_ECO_NOTCH`` and
by the repair stage).

``make top-eco-drc`` (``flow/eco_drc.tcl``) routes again, in a session of its own from the ECO's saved database,
the nets at each marker and those of the cells within ``TOP_DRC_REACH`` um, every other wire held. On the first
round's database:

==========================================  =====================================================================
Try                                         Outcome
==========================================  =====================================================================
145 nets (2 um around each marker)          stopped in the first round of detailed routing (8 min) on DRT-1231,
                                            ``u_exit/u_buffer/head_data[325]/SE`` with no access point, on a net
                                            (60 scan flops, 140 um away) that was not rerouted; the retry in the
                                            same session then routed every net again (24,313 violations at 70%
                                            of its first round), as the router had taken every wire out of the
                                            database when it stopped; stopped by hand
42 nets (1 um, nets of up to 8 pins)        the same stop at the same pin
the same, with ``-no_pin_access``           the same stop at the same pin
==========================================  =====================================================================

So the in-session retry after such a stop is now left to the ECO's route of every net, where there are no wires
to lose, and the repair stage instead stops, writes the pin to a list and runs again from the saved database with
that pin's cell's nets rerouted too, three times at most.

The second round's route of every net (CORNERS=fast repairs, 31 cells, notch rule in place) ended after twelve
rounds with 1 violation, at ``net34841`` beside the VSS stripe, as before. The repair stage on it stopped twice on
DRT-1231, at a different untouched pin each time (``u_parser/g_entry[0].entry[363]/SE`` in its first round, then
``u_parser/g_entry[1].entry[187]/SI`` in its second attempt's third round, where it still read 517 violations),
and its third attempt was stopped by hand.

The second round kept
---------------------

Since three routes in a row left the marker at the same scan flop, the round was run again from the first round's
database with that flop moved 0.216 um (four sites) west, away from the stack (``NTR_ECO_MOVE``, ``make
top-eco-round TOP_ROUND_MOVE='u_parser/u_buffer/g_entry[0].entry[7]$$_DFF_P_ -0.216 0'``, with ``TOP_ROUND_FROM``
and ``TOP_ROUND_PARASITICS`` naming the first round's database and sign-off's extraction of it). 32 cells touched.
Its route of all 54,262 nets on 11 threads ended clean after twelve rounds (34,460, 9,263, 6,803, 485, 71, 22,
19, 19, 1, 1, 1 and 0) in 70.3 minutes at 32.3 GB. The flow's final report and GDS followed
(``make top-eco-round``'s own steps).

Sign-off in full, recorded (``signoff run signoff/ntr_top.toml -D partition=... -j 8 --record``, 35 minutes):

======================  ============================================================================================
Group                   Result
======================  ============================================================================================
slack                   setup +13.8 ps at SS, +172.7 at TT, +250.8 at FF; hold +14.7 ps at SS, +12.0 at TT and
                        -0.285 ps at FF on one endpoint (``u_issue/u_buffer/g_overflow[1].overflow[405]`` to
                        ``out_data[405]``); shift setup +277.0 ps at SS
electrical              6 pins over slew at SS, 5 at TT and FF (worst ``wire34533/A`` 590.2 ps against 320)
routing                 no router violation (fails only on the pending row that said otherwise, now removed)
DRC                     no judged marker on 261 of 1,302 windows; 263,741 markers in the 16 rules that stock blocks
                        break too (fails only on its stale pending row, now removed)
LVS, grid, IR, power    pass; IR drop 1.71%, 351.1 mW on the workload
clocks                  pass; port registers within 48.3 ps of their mean, clock slew 43.9 ps, skew 89.1 ps
function, equivalence,  pass (bench, coverage, mutants with 3 survivors listed, gate simulation, equivalence with
structure               scan held off, crossings, structure, size, levels, goals)
record                  34 figures written to ``runs/signoff.csv`` (fails only on its stale pending row)
======================  ============================================================================================

The verdict is SIGNOFF FAIL on the stale rows; with them removed, the open items are hold at FF and slew. Every one
of the six slew pins sits on a net of 209 to 292 um that crosses a partition, over which no buffer can stand:

=========================  ======================================================================================
Pin (slew at SS)           Net
=========================  ======================================================================================
``wire34533/A`` (590.2)    ``parser_data[573]`` from the notch to the parser buffer, across partition 0
``wire34537/A`` (474.0)    ``parser_data[569]``, the same
``wire34251/A`` (365.3)    ``u_sequencer/command_address[0]``'s fanout, across partition 0 to x = 205 um
``wire34582/A`` (364.4)    ``scan_out[7]`` from partition 1's side, across partition 0 to the west edge
``wire34535/A`` (360.7)    ``parser_data[570]``, as ``parser_data[573]``
``place29594/Y`` (325.1)   a buffered net from x = 335 to 479 um, across partition 2
=========================  ======================================================================================

Each round's slew repair put its buffer at the partition's edge, where the last one had stood (the parser data nets
now carry four BUFx16f in 20 um at the south edge of partition 0), so the wire over the partition stays as long.
Routing these nets through the channels between partitions, or on M6 and M7 over them, is the mend; it was not
tried. The hold miss is one register-to-register path in the issue buffer that the round's hold repair, which reads
placement estimates for its rerouted nets, left at 0.3 ps short.

The floorplan check passes on the final database (spares 2.92% in 135 clusters, farthest flop 24.2 um, SLVT 27.2%,
21 chains), and ``make check-scan`` shifts every chain of both final netlists (the partition's 4 chains of 6,247
flops, the top's 21 chains of 34,039). The layout picture is ``top_routed_c9a9db2_eco.png``.

``make handoff-A-ntr_top`` on this top, which rebuilds the partition's views first, gives HANDOFF PASS at both
levels (11 files of the top, its footprint and outline clear of the notch).

Not run in this pass: revision B's top on this top (its grant path still needs the 122.2 ps that A does not leave,
pending row ``revision_b_grant_slack``), the XOR of the top against B, and ``make signoff`` in one go.

The project's own checks on sign-off's extraction of this top (``make check-flat check-clocks check-budgets``):

- Flat timing across the hierarchy fails: setup -74.9 ps at SS on 93 endpoints, every one across partitions; hold
  -5.2 ps at SS (3 endpoints, none across) and -6.5 ps at FF (17, 16 across). Timed by the partition's views, as
  sign-off times it, the top passes setup by 13.8 ps: views and flat timing differ by 88.7 ps on paths that cross
  partitions. The paths were not read in this pass, so where the difference comes from is not known.
- The clock report passes: core clock insertion 568.8 ps mean at SS and 342.3 ps at FF, skew 88.7 and 83.3 ps,
  port registers within 63.9 and 72.1 ps; the partition's 324.1 ps, 97.0 ps and 59.8 ps at SS.
- The port budgets fail at both corners, worst ``recirc_more`` 855.6 ps against 750, ``cfg_rdata`` 851.9 ps
  against 600 and ``done_data``'s minimum -50.6 ps at FF, besides the scan ports' shift budgets.

Both stay pending rows (``flat_timing``, ``clock_skew_insertion``).
