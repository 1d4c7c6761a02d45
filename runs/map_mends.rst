Release 2.2, the defect map mends
=================================

Release 2.2 is release 2.1 with two faults of the defect map control mended in ``rtl/mds_defect_map.sv``. Both were found on release 2.1's RTL (9236681), in both pattern builds. The interface's sentences that they broke ("Defect map": a record that finds 2,048 records still waiting is dropped and counted in ``MAP_DROPS``, and a record leaves the map when its transfer completes; "Where requests meet", defect map: an APB read is served in its fourth cycle at the latest) are unchanged. The block was laid out anew from an empty build folder in the same outline, pins and supply straps, with the flow of release 2.1.

The faults and their mends
--------------------------

- A dropped record was written into the map. ``map_we`` came from the detector's ``rec_write``, not from the accepted write, so a record that found the ring full was counted as dropped and still written at ``write_addr``, which with the ring full is the row of the oldest waiting record. If that record was already on the east port or in the spare register, only a map read of its row showed the fault: the read returned the last dropped record while the record kept there waited. If the ring was full with no record held past it, the dropped record overwrote a waiting record that was not yet fetched and left the east port in its place. ``map_we`` is now ``accept_write``. A dropped record still takes its cycle at the map for the arbitration, and its SRAM cycle is a read that nothing uses.
- An APB map read could wait five cycles. ``apb_turn`` was set only when the read lost a cycle to a fetch. A read that arrived in a record write's cycle then lost the next free cycle to a fetch, waited for the last two-pair window's write and the short last window's write of a sector's end, and was granted in its fifth cycle, where ``apb_read_served`` fires. ``apb_turn`` is now set by any cycle that the read waits, so after its arrival cycle only record writes go ahead of it. Record writes fall in two cycles in a row only at a sector's end, so ahead of a read come at most a fetch in its arrival cycle and those two writes, and it is granted in its fourth cycle at the latest. The comment above the assertion states this count.

The tests
---------

The model places APB accesses and east transfers only within its spreads (the cases' README), so a generated case can show the first fault through a map read while the east port is stopped, but not the forms that need a map read and ``rec_ready`` at exact cycles. Those are cases of a unit bench.

- ``tb/mds_defect_map_tb.sv``, run by ``make bench-map`` in CI and among our own checks, drives ``mds_defect_map`` with the map SRAM's model. Its scoreboard checks in every cycle that a record finding 2,048 waiting is dropped, counted and writes no row, that kept records leave east once each in order as sequence, row and record, with ``rec_data`` held under backpressure, that a map read returns the record kept in its row and is granted in its fourth cycle at the latest, and that the waiting count, write address and drop count agree. At the end of each case every kept record must have left and every row that a record was kept in must hold it. Its cases: ``overflow_row`` (``rec_ready`` low through 2,200 records, then reads of the oldest waiting record's row and of the last kept row), ``dropped_east`` (a full ring, ``rec_ready`` high in single cycles around a sector's end in 8 patterns, and a map read arriving at 8 offsets or not at all), ``read_wait`` (a map read arriving at each of 14 cycles around a sector's end while the east port drains) and ``random`` (400 sectors of random length, window length, flag rate and ``rec_ready`` pattern, with overflows and map reads of the oldest, newest, next and random rows).
- ``overflow_row`` in ``tests/cases`` (generated, RUN 17 of ``model/gen_cases.py``) runs in the locked testbench: ``rec_ready`` is low from before the rise of a sector of 4,400 pairs whose 2,200 two-pair windows all flag, so 2,048 records are kept and 152 dropped, with the write address back at row 0. ``MAP_STATUS`` must read 0x00000800 and ``MAP_DROPS`` 152, rows 0, 1 and 2,047 are read while the first record waits on the east port, and row 0 again after the drain. It joins the extra bench of both sign-off function configurations and ``make bench-extra``.

Runs on the RTL
---------------

All on the tree of 924479e, with 4 threads for the bench runs. The copies with faults are release 2.1's ``rtl/mds_defect_map.sv`` (both faults), and the mended file with either mend taken back.

- ``make bench-map`` on the mended RTL: ``MAP BENCH PASS``. The cases kept 2,048, 2,222, 294 and 34,295 records and dropped 152, 1,534, 0 and 3,389, with 2, 64, 12 and 7,073 map reads, the longest granted in its fourth cycle.
- ``make bench-map MAP_RTL=<release 2.1's file> MAP_ASSERT=--no-assert``: ``MAP BENCH FAIL: 6824 errors``. ``overflow_row``: a read of row 0 returned 0x7c044c5e8d, the last dropped record, against the kept 0x1280008010, and row 0 held it at the end. ``dropped_east``: 4 east transfers carried a dropped record, 36 map reads returned one, and 8 reads were not granted in their fourth cycle. ``read_wait``: 1 such read. ``random``: 20 data errors and 3 late reads. Every case with an overflow also failed the bench's check that a dropped record writes no row. With the assertions compiled in, ``apb_read_served`` stopped the run in ``dropped_east``.
- With only the write enable mended: 12 errors, all reads not granted in their fourth cycle (8 in ``dropped_east``, 1 in ``read_wait``, 3 in ``random``). With only the arbitration mended: 5,187 errors, among them 5 east transfers carrying a dropped record in ``dropped_east`` and the row 0 read in ``overflow_row``.
- Each kind of the unit bench's checks was seen failing once. The faulty copies above fail the row write, east transfer, map read data, map read wait and row contents checks. Four more copies of the mended file, each with one change made for this probe and run once with ``make bench-map MAP_RTL=...``, failed the rest: the drop count stepping by 2 (waiting, write address or drop count, 141,473 errors), the record event raised by a dropped record (record or overflow event, 5,075), the output register loaded while ``rec_ready`` is low (east hold and east transfer, 85,942), and fetches held off above 2,000 waiting records (drain, 2 in each of three cases).
- ``python3 model/gen_cases.py``: the 16 earlier cases came out byte for byte as committed, and ``overflow_row`` has 14,324 cycles, 36 APB commands and 2,048 records. Its scenario check raised its error on a bad input, the first row read moved from row 0 to row 5 ("the map row reads do not give the kept records"). With a sector of 4,000 pairs, and with ``rec_ready`` high through the sector, the generator's expectation on ``MAP_STATUS`` failed first (0x07d007d0 and 0x00980000 against 0x00000800).
- ``make bench-extra``: on the mended RTL the four earlier cases passed at both periods, and ``overflow_row`` passed at both in the built bench (all 10 runs together in the CI replica below). With ``SOURCES`` naming a copy of the RTL with release 2.1's map control, ``overflow_row`` failed at 0.999 and 1.111 ns with 2 errors each: both reads of 0x8000 returned 0x0897001C, the record of the sector's last window (position 4,398), against 0x00000026. ``window_reset`` passed on that copy.
- CI replica: a clean clone of 924479e with an empty ``HOME`` through ``.ci/run``, 8 threads, printed ``ci: 9 passed, 0 failed`` after 12 min 56 s. In it ``make bench-slow`` (1.111 ns) gave bench 16 of 16, coverage 99.6% of lines and 98.25% of branches, and mutants 28 of 30 and 19 of 20, with survivors 15, 28 and 106 as in release 2.1. Survivor 28 is the constant of ``apb_turn <= 1'b0;`` after a grant (line 75), as before the mend (line 74).

Release run of 924479e: the clock leaf split
--------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of 924479e with an empty build folder gave the netlist of the trial run begun on the same RTL in the working tree, byte for byte (``synth.v``, 66,110 cells in Yosys's statistics), and the same ``8_place.odb`` (sha256 36268981...). Global routing ended with no overflow, the trunk stage routed 124 trunk nets, and the route stage held them and ended with 0 violations in 16.7 minutes. Sign-off gave

::

    FAIL  slack        32 of 36 items passed
    FAIL  clocks       13 of 16 items passed
    SIGNOFF FAIL edenton_mds_1ghz (not signed off): 21 passed; failed: slack, clocks; open: bench,
      coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and our rule report failed on the core clock trunk. The lines are in ``excerpts/map_first_release.txt``.

- Hold: one endpoint, ``u_datapath.u_profile_loader.field_iv[15]`` to ``field_lv[9]/SI``, -15.2 ps at FF and -9.7 ps at TT, in both modes. The capture clock arrived 81 ps after the launch clock at FF.
- Port skew: ``u_datapath.u_profile_loader.field_lv[5]``, the last register of scan chain 2, 91.2 ps from the mean clock arrival of the port registers at SS (72.5 ps at TT, 61.1 ps at FF), against 50 ps. Sign-off times ``scan_out`` in ``func`` and counts that register among its 239 port registers.
- Rule report: 60 trunk shapes (124.95 um) off M6 and M7, on ``clknet_3_7_0_u_datapath.clk_loader`` and a net that the first ECO round made.

The cause, read from the databases and the logs: the tree had hung one register, ``u_datapath.u_profile_loader.field_lv[18]``, on ``clknet_3_7_0_u_datapath.clk_loader``, a net above the leaves whose other loads are leaf buffers. Such a net is not a trunk net by the flow's rule (every load a tree cell), so it was routed as a signal net, and its register's clock pin read 105 ps on extracted wires. The tree stage (``split_clock_leaves`` at 45 ps on estimated wires) and both ECO rounds (60 ps on extracted wires) each split that net and moved the far half of its loads, leaf buffers included, behind a new BUFx12. The first round split 2 of its 4 loads, the second 2 of 3, so whole leaves ended behind two new buffers in a row. The split kept the port registers on the leaf, but only those on paths from or to a functional port, so the end of chain 2 moved too. The second round timed its own buffer's wires on wire-load estimates, and its hold repair missed the path above by the amount that the extraction then showed. Once the loads of the net were all tree cells, the rule report counted it as a trunk net, which the ECO router had rerouted on M2 to M5.

The mend, f8fa068:

- ``flow/clock_leaves.tcl`` moves only register clock pins behind the split buffer. A register on a net above the leaves then gets a buffer of its own and leaves the net to the tree cells, so the trunk stage routes that net on M6 and M7. The port registers that stay on the leaf now include those on paths from ``scan_in`` and to ``scan_out``.
- ``flow/backend.mk`` adds a third ECO round, ``16_eco``, now the final stage, which reads the second round's extracted parasitics.

Before that commit, two trials on the failed run's databases in the working build (8 threads). In the first, the ECO rounds alone used a register-only split on ``13_final.odb``: the first round split the same net with 1 of 1 register loads and routed with 0 violations, and the second split nothing and repaired hold from +0.08 ps on extracted wires (2 hold buffers, to +10.0 ps on its own timing). In the second, a third round on the failed run's ``15_eco.odb`` found the one hold endpoint at -15.2 ps and repaired it with 3 hold buffers to +10.0 ps on its own timing. Both were stopped during a route, so neither gave a routed final database or a sign-off figure. Since the tree stage uses the same split, f8fa068 builds the layout anew from the clock tree on.

Release run of f8fa068
----------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of f8fa068 with an empty build folder took 88 minutes. Synthesis gave the netlist of 924479e's run byte for byte (sha256 642b487e...). The tree stage split three nets as before, now each with 1 of 1 register loads: ``clknet_3_7_0_u_datapath.clk_loader`` and ``clknet_3_6_0_u_datapath.clk_loader`` each gave its one register a buffer of its own and kept its leaf buffers. Global routing ended with no overflow, the trunk stage routed 124 trunk nets (one net again in its second round), and the route stage held them and ended with 0 violations in 12.9 minutes. The first ECO round buffered 2 scan inputs and 1 scan output, split no clock net, changed 42 nets and routed with 0 violations. The second and third rounds found no hold miss on extracted wires and changed no net. The views gave +19.04 ps of setup slack at SS and +10.02 ps of hold at FF. Sign-off gave

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN edenton_mds_1ghz (not signed off): 23 passed; open: bench, coverage, mutants,
      gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The open checks are the rows of ``signoff/pending``, from the locked case ``stats_follow`` at 0.999 ns, as in release 2.1. ``final.odb`` (``16_eco.odb``) has sha256 46c35146..., and ``runs/signoff.csv`` holds this run's record. The worst setup path at SS runs from ``u_acs.metric[102]`` to ``u_survivor.survivor[153]`` (+19.0 ps). The port registers lie at most 31.0 ps from their mean clock arrival at SS (``u_capture_ring.post_count[7]``), and the worst clock-pin slew at TT is 53.1 ps. The function checks at 1.111 ns passed (bench 16 of 16, coverage 99.6% of lines and 98.25% of branches with the extra bench and its new case, mutants 28 of 30 and 19 of 20 with survivors 15, 28 and 106, gate simulation of both netlists 24 of 24). Every one of our own checks passed: 26 SLVT cells, the four-state check on the RTL and the netlist, idle-to-full-load power 8.4% at SS (1.643 of 19.62 mW) and 4.0% at TT, 9 of 9 scan chains shifting, the map control's unit bench, and the rule report with 0 shapes on the reserved tracks, 0 trunk shapes off M6 and M7, 0 shapes closer than double spacing to the trunk and 0 padding sides short. ``make signoff`` ended with exit status 0. ``make handoff`` then built the folder in the same clone: its abstract passed ``scripts/check_lef.py`` (14 VDD and 15 VSS shapes on M9), its rule report gave PASS, and its plain OpenSTA check gave +19.040 ps setup and +21.562 ps hold in ``func`` at SS with no unconstrained endpoint in either mode. A CI replica of f8fa068 (clean clone, empty ``HOME``, ``.ci/run``, 8 threads) printed ``ci: 9 passed, 0 failed`` after 12 min 4 s. The lines are in ``excerpts/map_release_signoff.txt``, and the final database's picture is ``map_route.jpg``, with its trunk in ``map_trunk.jpg``.

Before and after
----------------

Release 2.1's figures are from the release run of 98f942d, release 2.2's from the release runs of 924479e and f8fa068.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1, 98f942d
     - Release 2.2, 924479e
     - Release 2.2, f8fa068
   * - Setup slack, ``func``, SS / TT / FF
     - +12.3 / +153.0 / +199.8 ps
     - +10.5 / +140.9 / +191.1 ps
     - +19.0 / +141.5 / +173.2 ps
   * - Hold slack, ``func``, SS / TT / FF
     - +18.0 / +17.0 / +10.0 ps
     - +3.8 / -9.7 / -15.2 ps, a miss
     - +21.6 / +16.2 / +10.0 ps
   * - Registers on port paths, furthest from the mean at SS (limit 50 ps)
     - 28.3 ps
     - 91.2 ps, a miss
     - 31.0 ps
   * - Clock insertion and skew at SS, clock-pin slew at TT
     - 269 ps, 72 ps, 56.0 ps
     - 271 ps, 156 ps, 53.3 ps
     - 270 ps, 89 ps, 53.1 ps
   * - Static IR drop per rail, 4.5 mW per SRAM
     - 2.52% (17.7 mV)
     - 2.52% (17.7 mV)
     - 2.52% (17.7 mV)
   * - Power, workload at TT
     - 85.5 mW
     - 85.6 mW
     - 85.6 mW
   * - Cells, synthesized and placed
     - 65,990 and 68,642
     - 66,100 and 69,163
     - 66,100 and 69,209
   * - Utilization, placed
     - 54.8%
     - 54.9%
     - 54.9%
   * - SLVT cells
     - 22
     - 26
     - 26
   * - Core clock trunk shapes off M6 and M7
     - 0
     - 60 (124.95 um), a miss
     - 0
   * - Router and DRC markers
     - 0 and 0
     - 0 and 0
     - 0 and 0

Synthesis gives 110 more cells than for release 2.1 in sign-off's count. The RTL changes two assignments of the map control, and ABC mapped the netlist differently elsewhere, as it did between releases 2.0 and 2.1.

Not run or open
---------------

- The locked bench at 0.999 ns: ``stats_follow`` overruns its schedule, so bench, coverage, mutants and gate simulation stay in ``signoff/pending``, and SIGNOFF PASS is out of reach with this lock. Sign-off's bench check and gate simulation do not run the extra bench, so no netlist run includes ``overflow_row``.
- Sign-off cannot run the unit bench, since its extra bench must drive the top. It runs in CI and among our own checks, on the RTL only, and its cases do not count for sign-off's coverage or mutants.
- Mutant survivor 28, ``apb_turn`` set instead of cleared after a grant, changes only which of a fetch and a map read goes first, by a cycle. No case of the model separates it at the ports. A copy with that change, run once in the unit bench, failed the assertion ``apb_read_turn`` in ``dropped_east`` with the assertions compiled in (as ``make bench-map`` builds it) and passed with ``--no-assert``, since the scoreboard checks rules, not cycles. Sign-off's mutants run without assertions and without the unit bench, so it stays a survivor as in release 2.1.
- The read bound rests on the detector never writing records in three cycles in a row, as stated in the comment above ``apb_read_served``. No assertion checks that pattern by itself; ``apb_read_served`` fails a bench run only when a read is waiting at the time.
- A record that reaches the east port in place of a dropped one is shown only by the unit bench. The model's cases cannot place a map read and ``rec_ready`` at the exact cycles that it needs.
- The ECO rounds still route on the database itself, and only the rule report would show a trunk net that an ECO's router moved. The third round reads the second round's parasitics, but its own buffers, where it adds any, are judged on wire-load estimates until the views' extraction.
