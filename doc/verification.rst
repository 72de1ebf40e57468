Verification
============

Both benches are self-checking and written from the interface document. They share the reference model
(``model/ntr_ref_pkg.sv``), which resolves an exit record exactly as the interface's Resolution section states. The
top bench models the array as a 12-cycle pipeline that returns key valid, the key and the pass record unchanged and
rewrites every other context bit on every pass, so the unit is never allowed to depend on context that the array may
change. Descriptors are programmed over the ring at 100 MHz, asynchronous to the core clock.

Top bench runs
--------------

================  ===================================================================================================
Run               What it checks beyond the common checks
================  ===================================================================================================
workload          Sustained traffic with the array and deparser always ready. Prints ``FIGURE issue_rate_pct``
                  (goal 99.5) and the window used for power.
latency           Uncontended recirculation and release, exactly 9 edges each. Prints ``FIGURE
                  recirc_latency_cycles``.
backpressure      Random ``issue_ready`` and ``deparser_ready``: every packet leaves exactly once.
samekey           Same-key bursts, the hold from the exit transfer, and configuration reads that hold the broadcast
                  inside the window; exact issue edges for a same-key packet from 10 edges before to 6 after its
                  key's final exit, and with the key held only in the exit buffer's overflow entry (review G2).
config            Descriptor rewrites during traffic (whole old or whole new), back-to-back ring writes with busy
                  answers, reads during staging.
core_reset        Core reset alone in mid-traffic, the clear, dropped exits counted, a parser packet in the first
                  cycle after the clear, writes cut off by the reset.
ring_reset        Ring reset alone in mid-access, the first frames after release, traffic unharmed.
errors            Next table 63 and 48 to 62 at exit and as resolved pointers in every partition, the sticky bit.
onegroup          One port group recirculating at one packet per cycle (goal 99.5%). Then the chain loads, which
                  ``+test=chains`` also runs alone. Each port group in turn, with the others idle, takes a new packet
                  in every cycle from the end of a clear (key valid 0, pass count 0). Tables 1 to 24 form one chain
                  with every gateway disabled and every table enabled, and a packet of an n-pass load enters at
                  table 25 - n, for 3, 4, 6, 12, 16 and 20 passes with the array returning each packet 12 cycles
                  after its issue. Then 3 passes, and a mix of 2 to 4 passes at random (entry at table 21, 22 or
                  23), with the array taking 50, 60 and 70 cycles, below the latency of about 85 cycles at which a
                  group's 96 credits limit the packets in flight. Issue transfers are counted over 6,000 cycles
                  after the first 3,000. Prints ``FIGURE chainN_issue_rate_pct`` for each length N,
                  ``chainN_latencyL_issue_rate_pct`` and ``chain2to4_latencyL_issue_rate_pct`` for the longer
                  latencies (the slowest group each) and ``chain_worst_issue_rate_pct`` (goal 99.5 each). Sign-off
                  allows a bench twelve runs, so the chain loads share this run.
backtoback        Back-to-back new packets with same-key and last-credit cases (review O1).
laststall         One credit left with the deparser stalled, and the unit cap of 255 (review L4); exact issue edges
                  when a return meets the charge at the last credit and at the cap (review G3, G4).
arbitration       The round-robin order with all five requesters busy, then with partition 1 idle so that the search
                  after partition 0 passes over an empty requester. Done packets sent in pairs into a saturated
                  group must leave within the read port's bound (24 edges after the exit, or 16 after the group's
                  previous done packet), which the second of each pair meets exactly.
================  ===================================================================================================

Common checks in every run: each issued packet and each deparser packet against the model, per-group order, new
packets in parser order, every packet exactly once, the observable hazard rule, credits and the unit cap, offers
stable while not taken, quiet ports during reset and the clear, and the ring's answers and service time.

Partition bench runs
--------------------

The partition bench plays the top and the array. Its runs are workload, backtoback (review O2), onegroup_rate and
done_rate (one group at one packet per cycle on either output), recirc_more, done_backpressure, descriptor_update,
errors, reset and mask_sweep (every resolved table's predication mask). In every cycle it predicts the shared context
read port and the output buffers from the interface's rules, and checks ``sb_key`` and ``sb_increment`` holding
between updates.

Mutants
-------

Sign-off's mutant check passes at both levels (``make ci``): the partition catches 29 of 30 and 19 of 20 in control
logic, the top 29 of 30 and 18 of 20. The survivors and why no functional test shows them:

==========================================  ===========================================================================
Survivor                                    Reason
==========================================  ===========================================================================
Clock-gate test enable stuck at 0 or        Visible only with ``scan_en`` or ``test_mode`` high, where the interface
inverted (partition 21, top 24)             defines no port behaviour. The inverted one loads ``p1`` every cycle, and
                                            ``p2`` only takes ``p1`` when it holds a packet. The scan shift simulation
                                            of the netlist is the test for the test pins.
Descriptor memory enable stuck at 1         Extra reads whose data no stage uses: descriptor data is used only in the
(partition 104)                             cycle after its own read.
Sequencer answer loaded while waiting       The answer register reloads until the ring node captures it, so the
(top 102)                                   answer is stable in simulation at every sampling point the interface
                                            gives. On silicon it would break the crossing's rule that the answer is
                                            stable while sampled, which sign-off's crossings check and a review of the
                                            sequencer cover, not the bench.
Unit count's floor on a release stuck       The count would wrap on a done transfer with no packet in the unit. Every
open (top 95)                               done transfer belongs to a packet charged at its grant, unless the array
                                            returns a packet that the unit never issued, which the interface rules out,
                                            so no legal traffic reaches the floor. The admission's assertion stops a
                                            simulation that does.
==========================================  ===========================================================================

Own checks of the netlists and layouts
--------------------------------------

These cover what the sign-off command does not measure. Each exits non-zero on a miss, a missing input, an unparsed
line or a tool error, and each has a case in ``tests/cases/`` that makes it fail with its own message
(``make check-cases``).

=====================  ===============================================================================================
Check                  What it does
=====================  ===============================================================================================
``check-reset``        Icarus, four-state, both levels from the RTL (``scripts/reset_sim.py``, ``tb/ntr_reset_tb.sv``).
                       Every register starts unknown, the resets are held with the inputs idle and the data inputs
                       unknown, and every control output (valids, readies, ``sb_valid``, ``cfg_rvalid``,
                       ``ring_out_valid``) must be known at every sampled edge once the synchronized reset has reached
                       it: clk edge 1 in the partition, edge 3 at the top (two synchronizer stages), ring edge 3. Data
                       outputs must be known whenever their valid is high. Needs Icarus 13 or later.
``check-scan``         Traces every chain of a gate-level netlist from ``scan_in`` to ``scan_out`` and flushes zeros,
                       ones and a random pattern through all chains at once in Verilator, against the traced length and
                       inversion (``scripts/scan_shift.py``). At the top the partitions are simulated as their own
                       netlist, so chains 0 to 15 pass through them. It also fails on a missing chain, a chain on the
                       wrong clock or mixing clocks, and any scan flop left out of a chain.
``check-flat``         Flat timing in OpenSTA on both levels' final netlists and extracted parasitics, the partition
                       read four times under its instance paths, at SS and FF in both modes
                       (``scripts/flat_timing.tcl``). Reports paths that cross a partition's pins apart.
``check-clocks``       Insertion delay and skew per level and corner, at all registers and at the port registers, the
                       SRAM clock pins against the registers they talk to, and at the top the partitions' clock pins
                       plus their views' insertion delay (``scripts/clock_report.tcl``). The requirements set no figure
                       for skew or insertion, so it fails only when there is no tree or no annotated parasitics.
``check-floorplan``    Utilisation, SLVT share, spares, keep-outs, pin sides, macro orientation, channels, layers and
                       scan chains of a placed or final database (``scripts/check_floorplan.tcl``).
=====================  ===============================================================================================

The two-cycle exception on the top's configuration paths (the specification's Timing budgets section) rests on an
assertion in the configuration sequencer: at every edge where a partition samples the bus, the command registers
were not loaded at either of the two edges before. The top bench runs it in every run that programs descriptors. Its
case, ``sequencer_early_valid`` in ``tests/cases/run_cases.sh``, builds the top bench with a sequencer that skips its
``HOLD`` state and raises ``cfg_valid`` one edge early, and expects the configuration run to stop on the assertion
(seen to fail so, in 71 s, before it joined the cases). The assertion checks the sequencer's own timing only: that
each partition samples the bus only while ``cfg_valid`` is high is the partition's RTL, read for this exception, not
a check.

Weaknesses of these checks:

* The scan shift simulation is zero-delay and two-state (Verilator), so it shows no unknown values and no timing,
  and ``clk`` and ``ring_clk`` run in phase. Shift timing is sign-off's shift mode. The Icarus option is four-state
  but took 257 s on the partition alone.
* The reset simulation is RTL, where ``if`` on an unknown takes the else branch, so a gate-level run could still show
  an unknown control output that this one misses. It covers neither test mode nor a reset of one domain alone.
  ``sb_increment`` has no reset and holds with ``sb_key`` while ``sb_valid`` is low, so it is checked as data.
* The flat check's halved-period case needs a placed top, which CI does not build, so in CI it prints a SKIP line and
  only its wrong-parasitics case runs there.
* The clock report takes the late rising arrival with the SDC's derate, where sign-off takes the midpoint of early
  and late, so its figures differ from sign-off's by about 2.5%.

Known weaknesses
----------------

* The rebuilt top was built on the views of the routed partition before its ECO. The ECO changed three cells, so
  its views differ only on those paths; the top was not built again on them.
* The top's global route is allowed its last overflow (337 wires on the rebuilt top, at most 2 in a gcell) and skips
  repair after global routing, so slew and timing are mended only by its post-route ECO, on extracted wires.
* The top's ECO repairs timing on the routed variant's extraction, with the nets it edits estimated from placement,
  and then routes every net again, so sign-off's figures on its result differ from its own: setup -73.8 ps and hold
  met in the ECO's figures, -210.3 ps and -77.6 ps at sign-off (``runs/top_eco.rst``). Sign-off on the result is the
  judge; the ECO's own figures are not.
* The ECO's clock steps are flow steps, not checks, and have no failing case of their own; sign-off's clocks and
  slack checks judge them.
* The flat check reads the partition's final netlist and SPEF, but a net that the top drives with a 2.2 ns slew into
  a partition pin reaches the partition's registers with that slew in flat timing, while the hierarchical sign-off
  clips it at the view's pin. The two differ most there (-1,049.8 against -345.9 ps at SS on the rebuilt top).
* The port-register skew step and the hold patch are flow steps, not checks, and have no failing case of their own.
  Their results are judged by sign-off's clocks and slack checks and by the clock report.
* Started from random or all-ones state, the top's RTL assertions in the parser queue, its judgement and the
  admission fire at the first edge, before the reset has reached their registers. The partition's assertions (free
  list, slot queues, output buffer, the partition's own, and the descriptor store's port assertion, now in the
  partition) judge only once the partition's reset has been low, since the top's gate-level runs simulate the
  partition as RTL behind a reset register that reads high at power-up. The top's netlist carries no assertions, so
  its gate-level runs pass, and every RTL run passes from zero state.
* The model counterexamples document proposes two directed tests, a unit-cap test with 256 packets of one key and a
  full-group test of ``SLOTS`` packets making sixteen passes. They are not written as runs; ``laststall`` and
  ``onegroup`` cover the cap and a full group recirculating in part.
* The partition bench does not yet place a status clear exactly on the edge of a set, which the interface now
  specifies. It checks that a clear soon after an error exit loses and a later one wins.
* Metastability is not simulated; the ring crossing's behaviour across synchroniser uncertainty rests on the ring
  node's written reasoning and on clock-phase sweeps in simulation.
