Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each worked concrete cases through it and reported only faults that they could show. The table keeps each finding, its fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Path metrics of 14 bits could not hold the branch metrics. A 10x6 product gave a metric up to 64,512, and one wrong branch of 25,088 read as -7,680 modulo 2**14, so the compare kept the wrong path on noise-free data.
     - high
     - ``IV`` is a 6-bit fraction and the product keeps bits [15:6], so a single-step metric is at most 1,008. Candidates then differ by at most 6,048, below 2**13. The model asserts the bound on every compare.
     - bench run ``defect_burst`` (full-scale burst, decisions through capture words), model test of the bound
   * - R2
     - A load after a zone change overwrote the coefficients while the last sector drained. With the gate falling at T and the zone changing at T+1, the last pairs got the new zone's coefficients and the merge wrote into the new zone's row.
     - high
     - The zone is latched at the rise and carried to the merge and the records. Loads start only after the 40-cycle drain. The gap contract is 72 cycles.
     - bench run ``zone_gap`` (zone change in the first gap cycle, and 32 cycles before a rise with a gap of exactly 72)
   * - R3
     - Loads were started by events only. After a late zone, the next sector of the same zone ran with stale constants and its statistics were kept. A profile rewritten during a sector was never loaded, and word writes in a gap could load a torn profile.
     - high
     - A valid bit and a zone tag. A load runs whenever the gate is low after the drain and the profile is not valid or its tag differs. Reset, an abandoned load, a ``TARGET`` write and ``PROFILE_COMMIT`` clear valid. A sector without a valid profile is dropped and counted.
     - bench runs ``late_zone`` and ``profile_commit``
   * - R4
     - The clock-gate enables left units unclocked. A reset after a long idle never reached the gated flops, records pending at a sector's end stopped with ``rec_valid`` high, and an APB read of a gated unit never got its acknowledge.
     - high
     - Each enable ORs the unit's pending work, an APB request to it and the synchronized reset. A reset lasts at least 4 cycles.
     - bench runs ``core_reset`` (reset after a long idle, access after reset) and ``backpressure`` (``rec_ready`` low across a sector's end), four-state Icarus run after reset
   * - R5
     - The statistics had no counts or scaling. A 4 KiB sector gave a sum of squares of about 72,000 per pattern, which wraps 16 bits, and with unequal pattern frequencies no fixed shift gave the variance.
     - high
     - Per-pattern hit counters. The merge divides each sum by its count through a reciprocal table and one shared multiplier, and moves the stored value toward that moment by a programmable fraction.
     - bench run ``long_sector`` (full-scale residual, unequal pattern frequencies)
   * - R6
     - IR drop at the SRAMs. With M5 as the only sideways layer and one M8 strap per net, the 4 mW delay line dropped 19 to 26 mV against a 21 mV limit.
     - medium
     - At least two M8 straps of each net cross every SRAM, at most 14 um apart.
     - sign-off ``ir`` at 4 mW per SRAM, an estimate
   * - R7
     - ``PATTERN_BITS`` = 4 does not fit the required macros: it needs 384-bit profiles and 768 bits of statistics per zone.
     - medium
     - The usable range is 2 to 3, and 4 is synthesized for a cell count only.
     - trial synthesis record in ``runs/``
   * - R8
     - The timing budget took 80 ps of flop overhead and 50 ps of derate. SDFHx1 LVT at SS takes about 100 ps and the 5% derate about 75 ps, which leaves about 900 ps of logic.
     - low
     - Budget corrected, flops and clock buffers LVT, the ACS kept at 14 bits.
     - placed timing at SS with scan flops, clock gates, derates and uncertainty, with the ACS loop's path in the run record
   * - R9
     - The reset synchronizers asserted asynchronously, so a reset that fell close to a ``core_clk`` edge reached the synchronous resets and the ICG enables with no setup. An APB write to profile row 37 could have its address cleared one edge before its write enable and land in row 0, and an idle unit's enable could change as its latch closed and pass a short pulse to an SRAM. RTL simulation resets everything on one edge and STA timed only the release, so neither showed it.
     - high
     - Both resets pass two plain flops on both edges, so the reset and every enable built from it change only just after a rising edge and are timed. The core is reset from the third edge after the fall. The synchronizer flops are scanned, each first stage stitched into its second.
     - bench run ``core_reset`` (twelve core resets cutting profile writes from before the request to after the acknowledge, every written row read back, a reset in a long idle), assertions that the synchronizer outputs and ICG enables change only while the clock is high
   * - R10
     - The merge adapted the stored variance of ``r`` in ``u_stats``, but nothing carried it to the detector, which weighed the whitened error by the profile's ``IV``. After merges raised a zone's variance, the same samples flagged the same window as before.
     - high
     - At each rise the zone's variance row is read from ``u_stats0`` into detector registers, after a running merge and ahead of later APB accesses. A window is flagged when ``8*E > K*V``, with ``E`` the sum of ``r**2`` and ``V`` the sum of the stored variances of the decided patterns. The whitened error left the residual unit.
     - bench run ``stats_follow`` (one window flagged before three merges raise its variance and not after), variance rows written in every run that records, model tests of the compare
   * - R11
     - A zone change in the middle of a profile rewrite loaded a torn profile and marked it valid. With three of zone 5's six words written, the zone changed to 5 in a gap, the load read three new and three old words, and the next sector was detected and recorded with the mix. Word writes never started a load, but a zone change, a reset or a ``TARGET`` write could.
     - high
     - Profile writes collect in a staged 192-bit profile of one zone. The three profile SRAMs are written together from it, at ``PROFILE_COMMIT`` or when a write moves to another zone, and never while a load runs. Core reset empties the stage.
     - bench run ``profile_commit`` (zone change after three of six words, core reset after three words of a rewrite), model tests of the stage
   * - R12
     - Once frozen, the capture ring missed every later event. With a post-trigger count of 256, event A froze the ring, and event B 4,000 cycles later, before firmware had read the ring, was never recorded, so firmware read A instead of the latest event.
     - medium
     - The two capture SRAMs are two rings of 256 words. When an event's count ends the recording ring becomes the held ring and the other records on. ``POST`` is 8 bits. Firmware sets ``HOLD`` while reading, and an event that completes under it waits in the stopped ring until ``HOLD`` clears.
     - bench run ``profile_commit`` (events about 1,000 and 5,000 cycles into a sector, an event under ``HOLD``, ``ARM`` with an event waiting), model test of the swap

A second review of the plan, after RTL freeze, gave R9 to R12. Two of its cases did not hold, and each has a bench run that shows it:

- After an APB-only reset, a new transfer could take the acknowledge of an access that the core was still finishing. The APB side's copy of the core's idle state resets to busy, so a new request waits until the core has finished the old access and dropped its acknowledge (bench run ``core_reset``, a statistics read that waits about 60 cycles for a merge, cut by an APB reset and followed at once by a write). The case's own setting, a map read stalled behind the east drain, showed a fault of its own: with two-pair windows that all flag, the detector's writes and the east fetches took every cycle of the map, and an APB read waited until the sector ended. The fetch and the APB read now take turns, and an assertion in the map control holds the APB read's wait to four cycles (bench run ``core_reset``, which fails the assertion with the old priority).
- A pattern with no hits in a sector could have its stored values moved toward zero by the merge. The merge leaves such a pattern's three values unchanged (bench run ``stats_follow``, four merges of alternating data in which two patterns never occur).

Speed grade at 1 GHz
--------------------

The plan's section on the 1 GHz speed grade (release 2.0) and its limits were reviewed in one round against the budgets at the new period. Four cases came out of it:

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Port paths with logic before their first register fail at 1 GHz. Placed at 900 MHz, ``rec_ready`` into ``u_map_ctrl.waiting[11]`` had +29.25 ps and ``smp_gate`` into ``u_input.processed_count[15]`` +39.63 ps. With the port budgets fixed at 560 and 500 ps the block has 410 and 470 ps at 1.000 ns against about 492 and 541 ps used, so -82 and -71 ps, and the 50 ps bar on the port registers caps what a late clock can give.
     - high
     - Only a shallow function of the live port stands before the register. The counters step to successors registered beside them, and the gap and wait conditions are formed from registered state a cycle ahead.
     - placed and routed timing at SS at 1.000 ns with these endpoints in the run record, and the locked bench
   * - S2
     - The statistics and profile access request crosses the die and was not on the first list. In release 1.1 at SS ``access_word[0]`` had +25.07 ps and ``access_select[0]`` +30.19 ps, so -86 and -81 ps at 1.000 ns, and SLVT gains little on a path that is mostly wire. The first list took release 1.0's worst 20 endpoints and then placed unit figures, so nothing between them was read.
     - high
     - The list comes from release 1.1's full routed endpoint report at SS and from a placed run at 1.000 ns (the specification's timing section). The request is decoded as it is captured, and the access window is copied into the registers beside the SRAMs in every cycle.
     - the endpoint list by cause in the specification and the run record, and routed timing at SS
   * - S3
     - An added pipeline stage on the detection path fails the locked bench, which checks a latency of exactly 31 cycles and every capture word with a full mask.
     - high
     - No stage is added from the input register through decisions, residual, detector and capture. Every RTL change of release 2.0 keeps the cycle behaviour at the ports.
     - the locked bench on the RTL (eleven runs at 0.999 ns, since ``stats_follow`` overruns its locked schedule there, and all twelve at 1.111 ns) and on both netlists (gate simulation at 1.111 ns)
   * - S4
     - At 1.000 ns every APB edge of the bench lands at one phase of the core clock. The bench starts ``apb_pclk`` 1.3337 ns late with a 5 ns period, so every APB edge falls 0.834 ns after a core edge, and the short core reset of ``core_reset`` meets only five delays to the next APB edge.
     - low
     - The bench runs the core clock at 0.999 ns (``+period_ns``, within 1% of the stated period), so the phase moves 5 ps every APB cycle.
     - the bench's ``clock/core_clk`` item at 0.999 ns, and ``core_reset`` passing
