Design review
=============

The plan was read against the requirements by readers who had no part in it, working concrete cases through it step
by step. A second reading of the plan added six cases (S1 to S6). Each row gives the failing case, its severity, the fix
now in the specification or the reason for none, and the test or run that covers it. Top bench runs are named
``top:NAME`` and partition bench runs ``partition:NAME``.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Back-to-back parser packets. Eligibility was only computed when an entry reached the second place, so the grant
       after a parser grant either reused the old head's checks or skipped a cycle (half rate).
     - high
     - Every queue entry is looked up as it is written and snoops each update. In the cycle after a parser grant the
       second entry is judged with its credit and unit place already charged.
     - ``top:backtoback`` (full-rate new packets with same-key and last-credit cases)
   * - O2
     - Exit A at edge 0 and B at edge 1 to one partition. A's output record loaded from ``p3`` at edge 6 held B's
       result, so A re-issued with B's next table.
     - high
     - ``p3``'s record and outcome are copied into ``p4`` at edge 5, and the output buffer loads from ``p4``.
     - ``partition:backtoback``
   * - O3
     - Two-entry issue and deparser buffers behind a registered grant load on two cycles of three (about 67%).
     - high
     - Three entries, granting while occupancy plus pending loads is at most two.
     - ``top:workload`` (``FIGURE issue_rate_pct``, goal 99.5), ``top:backpressure``
   * - O4
     - A same-key packet granted between an exit and its scoreboard update overtakes the recirculating packet.
     - medium
     - As L3.
     - ``top:samekey``, scoreboard-pipeline model
   * - O5
     - The descriptor fields added up to 252 bits, leaving four bits unassigned.
     - medium
     - Gateways 159:0, next pointers 189:160, enable mask 237:190, reserved 255:238, each given once in the interface
       document.
     - every bench run programs descriptors with every field non-zero; ``partition:mask_sweep``

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Core reset alone with packets in the array. A returning packet took a slot without a credit; its departure
       returned a credit never spent and wrapped the unit count and its key's count.
     - high
     - A core reset discards the unit's packets. For the 128-cycle clear after release every exit is taken, dropped
       without slot, credit or update, and counted. The array is reset with the unit or drains within the clear.
       Credits and the unit count saturate with assertions.
     - ``top:core_reset`` (mid-traffic, parser access in the first cycle after the clear)
   * - L2
     - Registering ``issue_ready`` and ``deparser_ready`` loses or duplicates packets when back-pressure starts or
       ends.
     - high
     - The receiver's ready pops the output buffer in the same cycle, with three-entry buffers.
     - ``top:backpressure`` (every packet leaves exactly once)
   * - L3
     - Same-key overtaking in two windows: between a recirculating decision and its visible update, and for an entry
       that reached the head without a lookup.
     - high
     - The exit-key history holds keys from the exit transfer until the update is snooped; every entry is looked up as
       written and is not eligible until its count has arrived.
     - scoreboard-pipeline model, ``top:samekey``
   * - L4
     - Credits charged at issue, two cycles after the grant, let 65 packets into a 64-slot partition with the deparser
       stalled.
     - medium
     - Charge on the edge that registers the grant.
     - ``top:laststall``, packet-loop model, the partition's free-slot assertion
   * - L5
     - The ring node took frames while its crossing was busy, so descriptor words were lost or mixed.
     - medium
     - A frame for a busy node returns as an error answer in the same slot and the master retries. The service time is
       stated in the interface document.
     - ``top:config`` (back-to-back ring writes, busy answers, final contents)

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A 120 x 84 um partition is 76% utilised once macro halos are counted.
     - high
     - A first cut of 120 x 100 um, checked against the first placed netlist; the outline is fixed at freeze.
     - floorplan check at the first placement (52.2% at 96 slots)
   * - B2
     - Nine context macros in one row with pin edges towards the logic need 148 um against 120.
     - high
     - Upright mirrored pairs with backs abutted sharing pin channels, a row of about 114 um; the descriptor macro
       outside the row.
     - partition floorplan check (orientation, channel width), ``check_placement``
   * - B3
     - A 56 um north strip is 93% full, and upright scoreboard macros in the buses' path leave 944 tracks.
     - high
     - A 72 um strip, about 72% full, with the scoreboard macros at the strip's west end.
     - the top's global route on the placed top: no overflow, M4 35% and M6 28% used (run record of the top's first placements)
   * - B4
     - The top's straps and pins were planned on M8, above the top's M7 limit.
     - medium
     - The top's grid ends on M7; its straps are its pins and join the partitions' M6 pins through V6.
     - sign-off's routing and IR checks at the top

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The exit-key history of the last five exits either held a key for ever once traffic stopped, or let it expire
       too early when a configuration access held the broadcast for a cycle.
     - high
     - A key is held while its record waits in the exit buffer and then for a fixed five cycles from its broadcast,
       whatever else exits.
     - ``top:samekey`` (with a held broadcast), scoreboard-pipeline model
   * - S2
     - Two-packet partition output buffers let one port group recirculate only two packets in three cycles.
     - high
     - Three places, reads in flight counted, a place freed in the cycle its ready is high.
     - ``partition:onegroup_rate``, ``partition:done_rate``, ``top:onegroup``
   * - S3
     - ``recirc_valid`` stays high for the packet just granted, so an isolated recirculation is granted twice; under
       revision B's strict priority that costs an issue slot.
     - medium
     - A registered ``recirc_more`` output, used as the request of the partition granted in the previous cycle.
     - ``partition:recirc_more``, ``top:onegroup``
   * - S4
     - An array that rewrites the hazard key or port group leaks scoreboard counts and credits.
     - medium
     - The interface requires the array to return key valid, key and pass record unchanged.
     - the top bench's array model rewrites every other context bit in every run
   * - S5
     - An asynchronously asserted reset reaches synchronous-reset flops inside their setup window.
     - high
     - Plain two-flop synchronisers on both edges of each reset.
     - the four-state reset simulation and sign-off's crossings check, both in the first full pass (not run yet)
   * - S6
     - Scoreboard macros rotated by 90 degrees cross the die's fin direction.
     - high
     - The macros stand upright; the floorplan check rejects any 90-degree rotation.
     - floorplan check (macros upright), and its failing case with an R90 macro
