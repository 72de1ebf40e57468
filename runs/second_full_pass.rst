Second full pass
================

Both levels were built again from an empty build folder, with the partition on its routed outline of 121.5 x
106.48 um and the top on a 605 um wide die with 10 um channels. Every run used 8 threads (``FLOW_CORES``). Timing in
this record is at SS with 5% derates and 35 ps uncertainty, and hold at FF, as the flow reports it, unless a line
names sign-off.

Partition edge pins
-------------------

The first full pass left 78 router violations, 15 shorts, 20 DRC markers and one LVS short, all at edge pins. The pin
script kept pins off the supply wires on their own layer but not off via pads. On the west edge the M2 to M5 stacks
of the first strap pair stand 0.24 um inside the die at every rail, and the M4 pins there ran straight into their M4
pads. The script now blocks every supply shape on the pin layer, via pads included, within a micron of the edge, and
keeps 0.08 um from strap wires. The west pins moved between the rails, for example::

    cfg_rdata[31]  M4  y 1.488 to 1.512   rails' pads at 1.327 to 1.373 and 1.597 to 1.643

=================================  ==========================  ==========================
Figure (partition, sign-off)       first full pass, 120 um     this pass, 121.5 um
=================================  ==========================  ==========================
Router violations after 6 rounds   78                          0
DRC markers (judged)               20                          0
LVS                                one short                   clean
=================================  ==========================  ==========================

Partition, first run of this pass
---------------------------------

Commit 21e9ddd. The partition routed with no violation in 45 minutes from synthesis, and its sign-off run passed
structure, routing, DRC and LVS for the first time. It left these:

- Supply pins: 1,256 pins of spare cells and scan-out buffers on no net. The chain script called global_connect, which
  skips cells marked dont_touch (ODB-0383). The script now joins those pins itself.
- Hold: -1.3 ps at FF on two endpoints, from a hold margin of 10 ps. The partition's margin is now 13 ps. At 20 ps,
  8,914 endpoints missed after the tree and hold repair stopped at the buffer limit (RSZ-0060).
- Slew: 23 pins over the FF limit of 320 ps, the worst 334 ps in the done buffer. Repair now leaves a 20% margin.
- The shift mode's input budget had a minimum of 0, below the SDC's 30 ps. Both now say 30 ps in both modes, since
  every partition input comes from one of the top's registers.

=================================  ==========================
Figure (partition, 21e9ddd)        sign-off
=================================  ==========================
Setup WNS, SS / TT / FF (ps)       +17.1 / +191.0 / +266.7
Hold WNS, SS / TT / FF (ps)        +5.7 / +5.8 / -1.3
Cell area (um2), utilisation       4,723.5, 53.6%
Spares, SLVT share                 2.68%, 20.2%
Clock latency, skew, slew          308 ps, 61.3 ps, 34.1 ps
Port-register skew                 25.5 ps
Global route                       no overflow (M2 40%, M3 54%, M4 26%, M5 41%, M6 9%)
Detailed route                     10,750, 1,462, 1,012, 36, 2, 2, 0 violations by round
=================================  ==========================

Partition, later runs
---------------------

A hold margin of 20 ps took hold repair after the tree to its buffer limit (RSZ-0060, 6,367 buffers, 8,914
endpoints); 13 ps served. That run signed off with setup +37.3 ps at SS and hold +8.9 ps at FF, and with grid and
structure clean, but the router stopped after its seventh round with 4 violations, which left one M3 short in
sign-off, and 21 pins were over FF's 320 ps slew limit. Repair reads each corner's limit at that corner, where those
nets' SS slews stood inside SS's own limit. The last run resumed from that run's placed database with a 280 ps slew
limit in the SDC (read again after the tree) and up to twelve router rounds. It routed clean in nine.

=================================  ==================  ==================  ==================
Figure (partition, sign-off)       21e9ddd             a5a39f0             c6d8d96
=================================  ==================  ==================  ==================
Hold margin, router rounds         10 ps, 7            13 ps, 7            13 ps, 12
Setup WNS, SS / TT / FF (ps)       +17.1 / +191.0 /    +37.3 / -- / --     +33.7 / +209.6 /
                                   +266.7                                  +276.5
Hold WNS, SS / TT / FF (ps)        +5.7 / +5.8 / -1.3  -- / -- / +8.9      +24.9 / +18.4 /
                                                                           +10.4
Router violations, last round      0                   4 (one short)       0
Slew over the limit                23 pins at FF       21 pins at FF       3 pins at SS (SDC
                                                                           280 ps, worst 303.5)
Spare supply pins on no net        1,256               0                   0
Cell area (um2), utilisation       4,723.5, 53.6%      4,833, 54.9%        4,844, 55.0%
Spares, SLVT share                 2.68%, 20.2%        2.62%, 19.6%        2.61%, 19.5%
Clock insertion at SS, skew        308 ps, 61.3 ps     --                  320 ps, 73.8 ps
=================================  ==================  ==================  ==================

The last run's sign-off verdict is FAIL on electrical alone (3 pins), with power and IR open because the locked
limits give macro power for fakeregfile_64x64, which this partition does not contain. Its scan shift simulation and
both levels' reset simulation pass. Its views give 338.9 ps of insertion delay at SS, against 319.7 ps for the first
run's, on which the top's tree was balanced.

Top clock tree
--------------

The tree builder balances the top's registers against the partitions' insertion delay from their views, with a
chain of delay buffers at the root of the register tree, and puts the clock gates' subtrees together coarsely. On
the first tree of this pass (partition views from the partition's tree, 348.6 ps inside) the project's clock report
read::

    clk: 8754 registers, insertion delay min 684.8 mean 768.5 max 832.0 ps, skew 147.2 ps
    partition u_partition0: 382.8 ps at the pin + 348.6 ps inside = 731.4 ps, top registers 768.5 ps mean, offset -37.0 ps
    partition u_partition1: 414.6 ps at the pin + 348.6 ps inside = 763.2 ps, top registers 768.5 ps mean, offset -5.2 ps

A new step after the tree (``flow/port_skew.tcl``) finds the registers on port paths with scan held off, groups them
by clock and by leaf, and puts delay cells (HB1 to HB4, BUFx2) in front of each early leaf's driver until the leaf
reaches 10 ps under its clock's 95th percentile. Its first version mixed the ring clock with the core clock, delayed
the ring node's registers by about 600 ps and left hold at -283 ps after repair; it now works per clock.

=========================================  ===================  ===================  ===================
Top tree (port registers of clk, SS)       before the step      after, 95th pct.     after, latest
=========================================  ===================  ===================  ===================
Partition views from their tree            743 to 827 ps        778 to 827 ps        --
Routed partition views, first placement    696 to 780 ps        --                   750 to 780 ps
Routed partition views, final placement    673 to 790 ps        721 to 799 ps        759 to 876 ps
Delay cells                                --                   170 (final)          350 (first), 630
                                                                                     (final)
=========================================  ===================  ===================  ===================

The first tree ran the step before its commit, aimed at the 95th percentile, and the second as committed in b18b557,
aimed at the latest register. Aimed at the latest register, it brought the first placement's port registers within 30 ps, but on
the final placement it chased one late leaf, so the step aims at the 95th percentile again.

Hold repair after the top's tree stopped with 66.6 ps left at scan inputs of the configuration sequencer (RSZ-0064),
whose chain neighbours sit on a leaf 130 ps earlier, although those paths had 971 ps of setup slack. A patch step
(``flow/hold_patch.tcl``) now puts a delay cell sized by the miss in front of each endpoint that repair leaves,
where setup allows. On the final placement the tree took 6,830 hold buffers and ended at setup +3.0 ps and hold +4.8
ps with placement parasitics.

Top global route
----------------

Global routing of the top kept three to eleven wires of overflow in four gcells at partition 2's north-west corner,
whose edges cut those gcells, from the 15th extra iteration to the 30th::

    violation type: Vertical congestion
        srcs: net:broadcast_data\[418\] ... net:recirc_data\[1164\] ...
        comment: capacity:5 usage:16 overflow:11
        bbox = (342.5700, 135.6600) - (343.1400, 136.2300)

A run meant to lower the layer derate from 25% to 20% did not take effect, since the platform sets it at the
floorplan. The top's global route is now allowed that overflow (37 wires, M5 23, total usage 27%) and the detailed
router is left to clear it. Repair after global routing went through the top's nets at about 1,000 a minute in
repair_design alone, so the top skips it, and the flow's incremental calls, which stop on the overflow or leave no
routes for parasitics (EST-0005), are skipped there too.

The placement picture (``runs/top_placement.png``) shows why the corners of the partitions fill up: at a density of
0.35 and with timing-driven placement, the north strip's logic lies in a band about 25 um deep against the
partitions' north edges, where each has about 1,170 pins, rather than over the strip's 65 um, and the channels
between partitions take cells too.

Not done in this pass
---------------------

The top's detailed route cleared the global route's overflow and ended with no violation after eight rounds
(24,694, 3,554, 2,049, 62, 19, 19, 3 and 0). It took 95 minutes on 8 threads, with a CI run beside it for part of
that time, and 36 GB at its peak. The pass ended before the top's sign-off run, so the top has no sign-off figures and no flat timing, scan shift
or clock report on a final netlist. ``make signoff`` was not
run from a clean checkout to the end: the partition's last run resumed from its placed database after the slew
limit was added, and the top was driven stage by stage on copies of the first routed partition's views.
