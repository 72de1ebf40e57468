Trial synthesis of the partition: choosing SLOTS
================================================

The partition was synthesised at the slow corner with the flow's synthesis settings (``make partition-synth``,
LVT, RVT and SLVT cells, no stock adder map) at three values of ``SLOTS``, from the RTL of commit 0bdde38. Only
``SLOTS`` in ``ntr_pkg`` and, above 64 slots, the context macro's views differed between the runs. The counts are
taken from ``synth_stat.txt`` and the netlist ``1_2_yosys.v``.

=====  =========  ==========================  ======  ====================
SLOTS  All cells  Without buffers and ties    Flops   Area (um2, macros in)
=====  =========  ==========================  ======  ====================
64     22,500     21,059                      5,743   6,760
96     24,954     23,303                      6,074   7,448
128    26,943     25,071                      6,330   7,684
=====  =========  ==========================  ======  ====================

The requirements estimate 24,000 cells for a partition. 96 slots come nearest, 954 cells above, against 1,500 below
at 64 and 2,943 above at 128. ``SLOTS`` is therefore 96. The context store then uses ``fakeregfile_128x64``, of
which 96 words are used, and the macro power for the analysis is 1.8 mW each.

The slot queues and the free list grow with the slots, 3,018 cells at 64 against 5,228 at 96 for the queues. The
packet registers do not, so the partition stays within 10% of the estimate over the whole accepted range.

Both benches pass at 96 slots (``signoff run ... --only bench``, 13 and 16 items).
