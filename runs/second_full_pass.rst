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

Commit b18b557. The partition routed with no violation in 45 minutes from synthesis, and its sign-off run passed
structure, routing, DRC and LVS for the first time. It left these:

- Supply pins: 1,256 pins of spare cells and scan-out buffers on no net. The chain script called global_connect, which
  skips cells marked dont_touch (ODB-0383). The script now joins those pins itself.
- Hold: -1.3 ps at FF on two endpoints, from a hold margin of 10 ps. The partition's margin is now 13 ps. At 20 ps,
  8,914 endpoints missed after the tree and hold repair stopped at the buffer limit (RSZ-0060).
- Slew: 23 pins over the FF limit of 320 ps, the worst 334 ps in the done buffer. Repair now leaves a 20% margin.
- The shift mode's input budget had a minimum of 0, below the SDC's 30 ps. Both now say 30 ps in both modes, since
  every partition input comes from one of the top's registers.

=================================  ==========================
Figure (partition, b18b557)        sign-off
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
