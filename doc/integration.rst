Avellanedo-NTR integration notes
================================

The chip sees Avellanedo-NTR as one hard block, ``ntr_top``, placed once in each of the eight switch pipes between the
ingress parser, the twelve-stage match-action array and the deparser. Inside it stand four copies of the hardened
partition ``ntr_partition``, which the chip never connects to directly but whose views are handed over for
hierarchical timing, LVS and the revision B XOR. These notes give what the chip team needs to place, clock, power,
test and program the block. Port behaviour is specified in the Avellanedo-NTR interface document and is not repeated
here.

Revision A of the top is not routed in this revision of the repository. The partition is signed off (SIGNOFF PASS,
commit 1426e69, record "Fourteenth pass", section "The partition rebuilt"). The top's figures below come from
the last top that was routed and signed off in part, the top after its post-route ECO (commit d2ad2ec, record "Top
post-route ECO"). That top was 605 um wide on partitions of 121.5 um and had the stock clock tree, so its figures
describe an earlier layout than the one that will be handed off. Where a figure of the current top does not exist
yet, the tables say so.

Every slack figure of both levels rests on the kit's SRAM views, which exist at the typical corner only and are used
at every corner with a 10% derate. Power and IR drop take the memories' power from the requirements' figures (1.8 mW
per 128x64 macro, 2.5 mW per 64x256 macro) rather than from a model. These figures are estimates and are marked so
below. Clock insertion and skew pass through no memory.

Outline and pins
----------------

The top is an L-shaped block of 611 x 202 um whose south-west corner (x 0 to 70 um, y 0 to 60 um) is the notch
where the ingress parser meets the stage array. The notch lies outside the block: it holds no cell, no supply shape
and no pin. The width holds the four partitions of 123.0 x 106.48 um, frozen with the RTL, in one row from x = 80 um
with 10 um channels.

Inside the block's own flow the die is the 611 x 202 um rectangle with the notch as a full placement and routing
blockage. The routing obstructions stand back from the notch's two inner edges by each layer's spacing to a wide
shape (0.072 um on M4 to M7), the spacing that the router keeps from them, so that a wire can end on the edge and
none lies in the notch. The hand-off views carry the L. The LEF's ``SIZE`` is the bounding box, and its footprint is the two
rectangles of the L on an ``OVERLAP`` layer, written last in ``OBS``, with no obstruction or pin in the notch. The
chip's technology LEF must define a layer of ``TYPE OVERLAP``. Without one, OpenROAD warns (ODB-0176), drops the
footprint and sees the rectangle. The GDS outline on the die-area layer (235/0) is the L polygon.

The hand-off LEF is the reference for the outline and for every pin position.

==============================  ======  ===============================================================================
Edge                            Layer   Pins
==============================  ======  ===============================================================================
North, centre                   M5      ``exit_data`` and ``issue_data`` bit by bit side by side, with ``exit_valid``,
                                        ``exit_ready``, ``clk``, ``rst_n``, ``issue_valid`` and ``issue_ready`` in the
                                        middle of the row
South, centre                   M5      ``deparser_data``, with ``deparser_valid`` and ``deparser_ready`` in the middle
Notch top edge (y = 60 um)      M5      ``parser_valid``, ``parser_ready``, ``parser_data[431:0]``
Notch east edge (x = 70 um)     M4      ``parser_data[575:432]``
West, above the notch           M4      ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``, ``scan_en``,
                                        ``test_mode``, ``scan_in[20:0]``, ``scan_out[20:0]``
==============================  ======  ===============================================================================

The top routes signals and supplies up to M7, so the chip's own routing over the block must stay on M8 and above.
Inputs are driven into the block by a BUFx4_ASAP7_75t_R and outputs see 5 fF in every timing run, so a chip
connection should stay near that drive and load.

The partition is 123.0 x 106.48 um. Its packet input, recirculation output and scoreboard update pins stand on its
north edge (M5), its done pins on the south edge (M5), and configuration, clock, reset and scan on the west edge
(M4). It routes to M6.

Clocks
------

==========  ============  =======================  ===============================================================
Clock       Port          Period                   Domain
==========  ============  =======================  ===============================================================
clk         ``clk``       1.176 ns (850 MHz)       everything except the ring node
ring_clk    ``ring_clk``  10 ns (100 MHz)          ring node, asynchronous to ``clk``
==========  ============  =======================  ===============================================================

In the scan shift mode both clocks run at 10 ns. The block builds its own trees. The chip delivers each clock to its
port and must balance its launching and capturing registers against the block's mean insertion delay to its port
registers, because every port budget counts from that mean (see Port budgets). ``ring_clk`` may stop while both
resets are high, because packet traffic does not depend on it.

==============================  ========================  ==========  ============  ================================
Clock port, level               Insertion at SS           Skew        Port          Run
                                                                      registers
==============================  ========================  ==========  ============  ================================
``clk``, partition              336.4 ps                  79.2 ps     56.5 ps       clock report on the sign-off of
                                                                                    commit 1426e69 (record
                                                                                    "Fourteenth pass")
``clk``, top after its ECO      808.2 ps mean             273.7 ps    136.1 ps      sign-off and clock report of
(605 um top, stock tree)                                              from their    commit d2ad2ec (record "Top
                                                                      mean          post-route ECO")
``clk``, current top            about 715 ps planned;     not routed  not routed    tree stage of commit 9ddc9ae,
(own tree)                      branch means 695 to 720                             flow estimate (record "Fourth
                                ps at SS and 384 to 431                             pass", section "Top builds")
                                ps at FF after the tree
``ring_clk``, third-pass top    152.5 ps                  26.6 ps     25.8 ps       clock report on the rebuilt top
                                                                                    (record "Third full pass",
                                                                                    section "Own checks")
``ring_clk``, current top       not routed                not routed  not routed    none
==============================  ========================  ==========  ============  ================================

Sign-off holds the port registers within 5% of the period (58.8 ps) of their mean. The top after its ECO missed it at
every corner (136.1 ps at SS, 111.9 at TT, 98.3 at FF), so a chip path into or out of the top could see up to that
much more or less clock at the far register than the budget assumes. The current top builds its tree from the data
flow to close this, and its figure will be known only once it is routed.

The Liberty views carry the insertion delay of each level as its clock tree path, with the source latency set to 0,
so the chip's timing adds its own latency up to the ``clk`` pin.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain, both active low. Each passes through a plain
two-flop synchroniser in its own domain, without an asynchronous clear, so both assertion and release take effect on
clock edges. The chip must keep both clocks running while a reset is low: every packet is discarded and every core
port goes quiet within three ``clk`` edges of ``rst_n`` falling. A pulse on ``rst_n`` must last longer than two ``clk``
cycles and one on ``ring_rst_n`` longer than one ``ring_clk`` cycle. The reset pins are timed as asynchronous inputs,
bounded to one core period from the pin to the first synchroniser stage, with no hold check.

A core reset alone starts a clear of the scoreboard that lasts 128 ``clk`` cycles after release. During the clear
``parser_ready``, ``issue_valid`` and ``deparser_valid`` are low and ``exit_ready`` is high, and every exit record
offered is taken, dropped and counted in top register 0x001. The stage array must be reset together with the unit,
or drain within those 128 cycles, because a packet that exits after the clear would hold a slot for which no credit
was charged. A ring reset alone does not touch packet traffic.

No port accepts a transfer while the logic behind it is in reset. In ``test_mode`` the synchronisers are bypassed and
the reset pins drive the logic directly.

Port budgets
------------

The requirements set the time outside the block on each interface in the functional mode. Every budget counts from
the mean clock arrival at the block's own port registers, which the SDC takes from the routed tree at each corner
(``at_mean_arrival`` of the sign-off command's SDC helper), and every minimum delay is 0.

=========================================================  ==========  =========================================
Ports                                                      Budget      Inside the block
=========================================================  ==========  =========================================
``exit_valid``, ``exit_data``, ``exit_ready``              470 ps      ``exit_data`` into the exit buffer's head
                                                                       through a 2:1 select
``issue_valid``, ``issue_data``, ``issue_ready``           470 ps      ``issue_ready`` pops the issue buffer in
                                                                       the same cycle (about 670 ps left)
``parser_valid``, ``parser_data``, ``parser_ready``        420 ps      straight into and out of flops
``deparser_valid``, ``deparser_data``, ``deparser_ready``  530 ps      ``deparser_ready`` pops the deparser
                                                                       buffer in the same cycle (about 610 ps
                                                                       left)
``ring_in_*``, ``ring_out_*``                              5 ns        against ``ring_clk``
every port in the shift mode                               5 ns        against the 10 ns shift clock
=========================================================  ==========  =========================================

For example, a register of the stage array that launches ``exit_data`` on the same clock edge as the block's mean
port register leaves its data 470 ps to reach the ``exit_data`` pin at SS, including its own clock-to-output.

The budgets were measured by sign-off's timing check on each level's extracted layout: propagated clocks, the SDC of
each mode, 5% OCV, 35 ps setup and 8 ps hold uncertainty, setup and hold at SS, TT and FF. The partition passes with
every port (commit 1426e69). The top after its ECO (commit d2ad2ec) reported setup at -210.3 ps and hold at -69.0 ps
at SS (estimates), with its worst paths inside the block, and its port registers outside the 58.8 ps limit as above.
The run records give no slack for the top's port paths alone. The current top has no such figure.

The partition's budgets are set by the top's wires and are met in its sign-off run: ``exit_*`` 600 ps in,
``recirc_ready`` 450 ps, ``done_ready`` and ``cfg_*`` 400 ps in, ``recirc_*`` and ``sb_*`` 750 ps out, ``done_*`` and
``cfg_r*`` 600 ps out. The specification's Timing budgets section derives them.

Power
-----

The supplies are ``VDD`` and ``VSS``. The top's supply pins are its M7 straps, which alternate between the two nets
over the whole outline outside the notch. The chip's grid joins them from M8 with V7 at each crossing (M7 runs
vertically and M8 horizontally in ASAP7), and every strap must be fed, because sign-off's IR check feeds each net
over all of its pins on their highest layer. Inside, the top's M1 and M2 rails climb to M7 through stacked vias, and
the partitions' M6 strap pins join the top's M7 through V6. The strips carry no M6 straps, so the buses keep those
tracks.

The static IR-drop limit of 3% per rail is shared between the levels, whose drops add: 1% to the partition and 2% to
the top. The chip's own drop down to the top's M7 pins is not in either share.

=====================================  =================  ===========================  ===============================
Figure                                 Partition          Top                          Run
=====================================  =================  ===========================  ===============================
IR drop, worst rail (estimate)         0.80% (limit 1%)   1.25% (limit 2%)             sign-off of commits 1426e69 and
                                                                                       d2ad2ec
Power on the workload (estimate)       75.9 mW at TT      49.9 mW, the partitions not  same runs
                                                          counted
Current top                            --                 not routed, no figure        none
=====================================  =================  ===========================  ===============================

From these, one unit draws about 350 mW on the workload (49.9 mW plus four partitions of 75.9 mW, an estimate).

Configuration ring
------------------

The ring carries one 64-bit frame per ``ring_clk`` cycle in which ``ring_in_valid`` is high: kind in bits 63:62 (0
write, 1 read, 2 answer, 3 reserved), hop in 61:59, error in 58, reserved 57:48, address 47:32 and data 31:0. The node
takes a write or read whose hop is 0, decrements the hop of any other, and passes answers unchanged. A frame sampled
at one ``ring_clk`` edge leaves at the next, two edges after the upstream node launched it. The node serves one access
at a time. A frame for it while it is busy, or while the core is in reset or clearing, goes back in its own slot as an
answer with the error bit set, and the master repeats it. An answer takes 4 ``ring_clk`` cycles for a top register and
4 or 5 for a partition, from the slot that the access leaves empty, when empty slots are available. The interface
document's Ring interface section gives the extra cycle that an access taken right after the previous answer can
wait, and when it does.

A read, and a write of descriptor words 0 to 6, can be repeated safely. A word-7 write can be repeated while no other
staging write of that partition has come between, and a repeated status clear also clears a bit that was set between
the two writes.

Address bits 15:12 select the target: 0 to 3 partition 0 to 3, 4 the top, 5 to 15 none (answered with the error bit).

==========  ============  =====  ===================================================================================
Target      Address       Kind   Meaning
==========  ============  =====  ===================================================================================
Partition   0x000-0x1FF   RW     Descriptor words: table ``address[8:3]``, word ``address[2:0]``. Words 0 to 6 go to
                                 the partition's one staging register, and a write of word 7 commits them with the
                                 new word in one cycle. The eight words of a descriptor are written in order, word 7
                                 last, by one master that waits for each answer.
Partition   0x200         RW     Status: bit 0 sticky error (out-of-range next table), bit 1 reserved in A and the
                                 sticky drop in B, both cleared by writing 1.
Partition   0x201         RO     Free slots, bits 7:0.
Top         0x000         RO     ``SLOTS`` (96), the credits of each partition after reset.
Top         0x001         RO     Exit records dropped during the clear since the last core reset, bits 31:0,
                                 saturating.
Top         0x002         RO     Packets in the unit, bits 8:0.
Top         0x003         RO     Credits of partitions 0 to 3, a byte each, partition 0 in bits 7:0.
==========  ============  =====  ===================================================================================

Other addresses read 0 and ignore writes. No reset clears the descriptor memory, so software programs every
descriptor it uses after power-up. A core reset keeps the descriptors and clears the status registers, the credits
and the counts.

Scan and test
-------------

Every flop is a scan flop except the synchroniser stages. There are 21 chains: chain ``4p+c`` is chain ``c`` of
partition ``p`` (0 to 15), 16 to 19 are the top's core chains and 20 is the ring chain, which is clocked by
``ring_clk``. No chain mixes clocks or ends on a synchroniser's first stage, so the tester must pulse both clocks in
shift.

==================  ======================  ===============================================================
Mode                ``scan_en, test_mode``  Use
==================  ======================  ===============================================================
Functional          0, 0                    Both pins held at 0. They are timed with eight core cycles to
                                            settle, so they may change only with the clocks stopped or at
                                            the 10 ns shift period.
Shift               1, 1                    Both clocks at 10 ns, 5 ns budget on every port.
==================  ======================  ===============================================================

In ``test_mode`` the reset synchronisers are bypassed and every clock gate is held open. Only the functional and
shift modes are timed. A capture with ``test_mode`` high is not timed as a mode of its own.

=====================================  ==================================  ========================================
Chains                                 Lengths                             Run
=====================================  ==================================  ========================================
Partition                              4 chains of 1,561 flops             ``make check-scan`` on the final
                                                                           netlists, commit d2ad2ec
Top after its ECO, partitions          21 chains of 195 to 2,191 flops,    same run
included                               33,933 flops
Current top                            chains walked again along the       not routed, not measured
                                       tree, lengths not measured
=====================================  ==================================  ========================================

Revision B
----------

Revision B is a metal-only respin of A. It reuses A's masks below M1, and no instance is added, moved, resized or
swapped, so the outline, the pins and the supply pins stay as in A. The netlists, the Liberty and SPEF views and the
GDS from M1 up change. Two behaviours change at the ports, as the interface document's Revision B section specifies:

- The issue merge gives recirculating packets strict priority over new ones. A new packet that is eligible and has
  lost eight times takes the next slot.
- A packet that would start a seventeenth pass is released to the deparser with its drop bit (pass record bit 61)
  set, and sets bit 1 of its partition's status register.

Software that reads the status register must accept bit 1 in B, and the deparser must act on the drop bit.

Each change is made on A's routed database from spare cells, and the RTL, reference model and bench patches of both
levels are in ``eco/``. The specification's Revision B section gives both changes at gate level. The partition's
change uses 17 spare gates and one spare flop and reroutes 44 nets. Its sticky drop bit is a spare flop that A
already has on a clock leaf and in a scan chain, and the change keeps the flop's chain connections, so the partition
keeps A's four chains of 1,561 flops. The scan shift simulation has not been run on B's netlist.

B's partition, built by its change script on A's partition, passes sign-off with its figures recorded. Against A's
partition:

=====================================  =================  =================  =====================================
Partition figure                       A                  B                  Run
=====================================  =================  =================  =====================================
Setup WNS at SS (func)                 +17.0 ps           +17.2 ps           sign-off of commit 1426e69 (record
                                                                             "Fourteenth pass", section "The
                                                                             partition rebuilt")
Hold WNS at FF                         +10.4 ps           +10.4 ps           same runs
Pins over the slew limit               0                  0                  same runs
IR drop, worst rail (estimate)         0.80%              0.80%              same runs
Power on the workload (estimate)       75.9 mW            76.5 mW            same runs
Cell area                              4,868 um2          4,868 um2          same runs
Wire length                            263,076 um         263,577 um         same runs
=====================================  =================  =================  =====================================

B's top has a gate-level sketch, checked against B's grant RTL with Yosys, and a spare check that finds a spare for
each of its 22 gates and four flops on a globally routed top (commit 38f6e26). No run of the top's change is
recorded, so B's top has no database, views, sign-off or XOR yet.

The XOR of B's GDS against A's (``make check-xor``, ``scripts/xor_below_m1.py``) compares every drawn layer below M1,
and clean is zero differences on each. For the partition it is clean on all 13 layers drawn (record "Revision B
partition", section "XOR below M1"). Dummy, SRAMVT and P_SUB have no drawn shape in either file.

==========  ========  ============  ============  =====
Layer       GDS       A shapes      B shapes      XOR
==========  ========  ============  ============  =====
well        1/0       67,678        67,678        0
fin         2/0       677,630       677,630       0
Gate        7/0       528,157       528,157       0
GCut        10/0      263,409       263,409       0
Active      11/0      158,891       158,891       0
Nselect     12/0      67,763        67,763        0
Pselect     13/0      67,763        67,763        0
LIG         16/0      354,879       354,879       0
LISD        17/0      646,158       646,158       0
V0          18/0      1,519,572     1,519,572     0
SDT         88/0      666,515       666,515       0
SLVT        97/0      12,546        12,546        0
LVT         98/0      27,984        27,984        0
==========  ========  ============  ============  =====

The check is seen to fail on a partition with one scan flop moved (case ``xor_moved_cell`` of ``make check-cases``).
The top's XOR waits for B's top.

Hand-off views
--------------

``make handoff`` writes the views of both levels in both revisions into ``build/handoff/<revision>_<level>/``, for
example ``build/handoff/A_ntr_top/``. Revision A is read from each level's ECO variant (``eco``). Revision B's
partition is read from ``build/revb/flow/ntr_partition``, where ``make revb-partition`` builds it and its sign-off
reads it, and B's top from ``build/revb/flow/ntr_top``. ``HANDOFF_VARIANT_A`` names another variant of A,
``HANDOFF_SOURCE_<revision>_<level>`` another folder and ``HANDOFF_DB_<revision>_<level>`` another database. A level
whose database, GDS or flow SDC is missing fails with ``HANDOFF FAILED``, and its folder is never filled from anything
else. The top's views are written on the partition's views of the same revision, so the partition of a revision is
built first. ``make check-handoff`` checks every folder again.

=========================  ================================================================================
File                       Content
=========================  ================================================================================
``LEVEL.gds``              The final GDS of the source folder, the one sign-off reads. The top's holds the
                           partition's, its die outline (235/0) is redrawn as the L and the notch's
                           blockage box is left out. The SRAMs are the kit's models and have no layout.
``LEVEL.lef``              Abstract, every occupied layer blocked over the outline. The top's notch is
                           left free, and its footprint is the L on ``OVERLAP``.
``LEVEL_slow.lib``,        Timing view of each corner (SS, TT, FF), written in a session with that corner
``_typical.lib``,          alone, from the level's extracted wires. SRAM paths are estimates.
``_fast.lib``
``LEVEL.v``                Final netlist without physical-only cells.
``LEVEL_slow.spef``,       Parasitics of each corner from OpenROAD's extraction of the final database. ASAP7
``_typical.spef``,         gives one set of extraction rules, so the three files carry the same values. The
``_fast.spef``             top's covers its own nets; the partitions' go under ``u_partition0`` to 3.
``LEVEL.func.sdc``,        The level's constraints of each mode, as in ``constraints/``.
``LEVEL.shift.sdc``
=========================  ================================================================================

In this revision ``make handoff`` has built revision A's partition from the partition rebuilt from the committed flow,
and its Liberty views and LEF came out identical to those of the flow's own abstract step. Revision B's partition
views were written from its final build (``make handoff-B-ntr_partition``) and pass the check with all 11 files
(record "Revision B partition"). Both tops stop with ``HANDOFF FAILED``, because their databases do not exist yet.

The SDC files source the sign-off command's SDC helper (``/opt/signoff/sdc.tcl``) for the mean clock arrival at the
port registers, so a chip flow that reads them needs that file or must set the reference itself. The views are
checked by ``scripts/check_handoff.tcl``: every file present, non-empty and naming its level (case
``handoff_incomplete`` of ``make check-cases``), and for the top an ``OVERLAP`` footprint and a GDS outline that
together with the notch make up the ``SIZE`` box, with no footprint, obstruction, pin or boundary in the notch (cases
``handoff_rectangular``, which fails, and ``handoff_l_shaped``).
