Release 1.0 sign-off runs
=========================

Each run is ``make signoff THREADS=8`` and then ``make handoff THREADS=8`` from a clean clone of one commit with an empty build folder, left on that commit to the end. The first, of commit 9059c2c, failed sign-off on clock slew and on the record. The second, of commit 6dd0c0f, made with ``SIGNOFF_ARGS=--record``, failed on hold by 7.5 ps at one endpoint. The third, of commit 79842ed, with the clock leaf split moved into the tree stage, failed clock slew by 1.6 ps on 8 pins. The fourth, of commit b3097e9, with tighter leaf bounds, passed sign-off; of our own checks only the rule report failed, on the clock trunk (24 shapes off M6 and M7). The fifth, of commit 5776233, whose trunk stage routes straying nets again in a fresh session, passed sign-off and every one of our own checks: it is the signed-off run of release 1.0.

What changed since the third routed run
---------------------------------------

- The APB access into the statistics and profile SRAMs is registered beside them (below, "APB access path").
- A core reset is shown to the APB side 8 cycles longer. A 4-cycle reset (4.4 ns) could fall between two ``apb_pclk`` edges and leave a cancelled read waiting for ever: the bench's new short-reset test in ``core_reset`` waited 72 ``apb_pclk`` edges against a bound of 20 on the old RTL.
- The bench checks the wait of an APB map read while the east port drains, a core reset that cuts ``PROFILE_COMMIT``, ``HOLD`` cleared in mid-sector, the access in the first cycle after each reset, and a statistics write whose read and write a merge start falls between.
- The core clock trunk is routed before every other net (below, "Clock trunk").
- The flow ends after one ECO round. The third routed run's second round repaired only the APB access path and buffered two scan outputs, which the first round now does.
- Reserved tracks are counted over the die and not over the routing grid, and the abstract LEF leaves every reserved track open.

APB access path
---------------

We read the 20 worst setup paths at SS and the 20 worst hold paths at FF on the third routed run's database before any ECO (``13_final`` with its extracted parasitics and the project SDC). Every setup path below +10 ps started at ``u_csr.addr[13]`` and ended at a statistics SRAM's ``wd_in`` (-31.9 ps the worst, 10 endpoints failing) or at ``u_csr.ack_rdata`` (+14.1 ps). The next, ``u_input.sector_recorded`` into ``u_stats1``, had +10.1 ps. Hold needed no ECO: the worst of the 20 was +2.1 ps (``u_datapath.write_address[2]`` into the delay line).

The access address and data were decoded in the CSR by the south edge and merged with the row read back from the north-west in the same cycle. The request (chip enables, write enable, address, the 32-bit word and its byte enables) is now registered beside the SRAMs, and so are the read word and the merged row of a statistics write. A statistics access takes 5 core cycles instead of 3 and a profile read 6 instead of 4 (interface note, "Where requests meet"). At placement the worst path into a statistics ``wd_in`` went from +41.1 ps to +125.9 ps, and into ``u_csr.ack_rdata`` from +87.0 ps to +313.0 ps. In both release runs the worst setup path at SS ran from ``u_csr.addr[0]`` into the staged profile beside the profile SRAMs (``u_csr.stage_data[175]``) with +23.1 ps, the same as on the routed database before the ECO round (+23.0 ps), so setup needed no ECO repair. Hold needed the ECO round: the routed database had -1.5 ps at FF.

Clock trunk
-----------

The rule: core clock trunk nets route on M6 and M7, with no wire below M6 beyond the via stacks and their pads within 1 um of a pin. On the third routed run's database ``scripts/rule_report.py`` found 507 shapes (65.3 um of wire) off M6 and M7. ``scripts/trunk_detours.py`` groups them into 81 detours and names what lay on M6 or M7 within 0.1 um of each:

.. list-table::
   :header-rows: 1

   * - Found at the detour
     - Detours
   * - the net's own pin within 2 um, under no free M6 or M7 track
     - 35
   * - a reserved-track blockage and nothing else
     - 31
   * - a supply via stack (M5 to M8)
     - 12
   * - another trunk net at double spacing
     - 3

Most detours are short M6 track changes made on M5, next to a pin or where M7 was blocked. The detailed router takes no layer range for a single net and had no reason to prefer M7. The trunk is therefore routed first, alone, with every other net held out of the router and M2 to M5 blocked outside windows around the trunk pins, and the full route then runs around its wires. Each idea was tried on the third routed run's global-routed database with a detailed route of the trunk nets alone:

.. list-table::
   :header-rows: 1

   * - Trial
     - Trunk shapes off M6 and M7
     - Note
   * - third routed run, full route
     - 507 (65.3 um)
     -
   * - trunk first, 0.9 um windows
     - 114 (20.2 um)
     - 0 markers. The full route afterwards kept every trunk wire and finished with 0 markers in 30 minutes.
   * - same, the 23 straying nets routed again with only their own windows open
     - 68 in 20 nets
     - the router moved neighbouring trunks into the reopened windows
   * - trunk first, 0.3 um windows
     - 12 to 20 in 3 nets
     - each a 0.28 um M5 jog 1.3 to 5.6 um from the net's own pin, inside another trunk pin's window
   * - same, second round
     - 9 in 2 nets
     -

Up to the fourth release run the flow kept 0.3 um windows and one second round in the same session. In the first two release runs the routed database (``13_final``) had 24 shapes and 2.07 um of trunk wire off M6 and M7, in 4 nets, all within 2 um of the net's own pin (``trunk_detours.py``), and 223 um of trunk wire on M1 to M5 inside the pin windows. The rule stood open in ``signoff/pending`` until the fifth release run.

The second round does not do what it was written for. The router does not take up blockages made after its first call in a session (the trials below), so it routes the straying nets again as if inside the first round's blockages, with every trunk window open. OpenROAD's router keeps the design that it read at its first call and only updates it at later calls; which changes such an update carries was not read in its source. In the third and fourth release runs it cleared one net of four or five (``capture_clk``) and left the others exactly as they were. Two trials on the third release run's trunk database showed it:

- the first stray routed alone, once more and then a third time in the same session, with the second-round blockage over its M2 wire (checked in the database before each call): the same wire came back each time, with 0 markers;
- the three straying nets routed in a fresh session, with only their own windows open and the other trunk nets' shapes below M6 (0.05 um wider all round) as the only other openings: the router routed every trunk net again, inside the closed windows, and had 5,842 markers at 60% of its first pass, so the trial was stopped.

A round that works needs a fresh session in which the other trunk nets are frozen. The trunk stage now runs each further round so (up to three rounds in all): a fresh session routes the straying nets with only their own windows open, while the other trunk nets are held like every other net, their wires detached and their shapes from M2 up given to the router as blockages, with the first round's pin access kept (``-no_pin_access``). Trial on the fourth release run's trunk database (``11_trunk``, 24 shapes in 4 nets): the second round routed the 4 nets with 0 markers, left the other 122 trunk nets unchanged, and the rule report then found 0 trunk shapes off M6 and M7 (2,504.0 um on M6, 2,953.0 um on M7, 224.1 um on M1 to M5 inside the pin windows). Two earlier forms of the round crashed the router while it wrote its pin access back, and one in which the frozen nets stayed attached lost their wires, since the router clears the wires of held nets. The fifth release run is the first to use it (below).

First run, commit 9059c2c
-------------------------

Started 15:17 UTC, GDS at 16:33, sign-off done at 17:05. Sign-off passed 26 checks and failed two:

- clocks: 28 of 4,927 register clock pins over 60 ps of slew at TT, worst 84.9 ps at ``u_csr.stage_data[5]/CLK``. The pin is on a 13-flop ``csr_clk`` leaf 52 um long beside the profile SRAMs, where the staged profile now sits, with 88 ps at SS on its extracted wires. The tree stage judges leaf slew on estimates only. The ECO round now splits every leaf net over 70 ps at SS on the extracted wires and gives the farther half of its sinks a BUFx12 of their own. On this database that took two nets, one of ``csr_clk`` and one of ``map_clk``.
- record: cell area 8,224.5 um2 against 8,047.2 recorded, and 21,610 timed endpoints against 20,698, from the 230 or so flops of the APB access registers. The next run is therefore made with ``SIGNOFF_ARGS=--record``, which renews ``runs/signoff.csv``.

Its other figures: setup +23.1 ps at SS, hold +8.5 ps at SS and +10.0 ps at FF, IR drop 2.26%, DRC and router 0 markers, 65,409 cells synthesized. Of our own checks every one passed but the rule report (the trunk, 24 shapes and 2.07 um). ``make handoff`` built the hand-off folder, and the LEF check and the stand-alone timing passed.

Second run, commit 6dd0c0f
--------------------------

Started 16:48 UTC, GDS at 18:12, sign-off done at 18:34. It is the first run with the ECO round's clock leaf split and the statistics write test of ``stats_follow``. The flow was identical to the first run's up to the ECO round: the same synthesis (65,409 cells), placement, tree, trunk (24 shapes) and routing.

Sign-off passed 26 checks and failed slack, on hold only: -7.5 ps at FF and -2.5 ps at TT, in ``func`` and ``shift``, one endpoint of 10,693, the scan path from ``u_csr.stage_data[120]`` to ``u_csr.stage_data[20]/SI``. The ECO round had split two clock leaf nets (13 ``csr_clk`` flops and 18 ``map_clk`` flops) after reading the extracted parasitics, so hold repair timed the new buffers without their wires and the flops behind one of them are clocked later than it saw. Clocks passed with 58.6 ps of slew at TT, and the record was renewed (N/A). Also from this run:

- setup +23.3 ps at SS, hold +4.9 ps at SS,
- the ECO's detailed route moved trunk wires around the two new clock buffers, and the rule report on the final database counts 129 shapes (60.75 um) off M6 and M7 in 8 detours, against 24 on the routed database,
- of our own checks, every one passed but the rule report, which failed on the trunk: Vt mix (19 SLVT cells), the four-state checks on the RTL and the synthesized netlist, the clock report (skew 93.6 ps over 4,838 registers at SS), idle power (8.6% at SS, 1.497 of 17.45 mW) and the scan shift of all nine chains.

The third release run's commit (79842ed) splits leaf nets over 60 ps on estimated wires in the tree stage, before the tree's hold repair. On this run's tree database that splits exactly the same two nets (83 and 68 ps), leaves every clock pin under 56 ps, and the ECO round keeps its 70 ps check on extracted wires as a fallback.

Third run, commit 79842ed
-------------------------

Started 18:19 UTC, GDS at 19:42, sign-off done at 20:04. The tree stage split the ``csr_clk`` and ``map_clk`` leaves (83 and 68 ps on estimates), and the ECO round found no leaf over 70 ps on extracted wires. The routed database had +30.7 ps of setup and +0.9 ps of hold at FF before the ECO round, and the trunk had 11 shapes (1.59 um) off M6 and M7.

Sign-off: SIGNOFF FAIL, 26 checks passed and clocks failed, with the record renewed (N/A). The clock check failed on 8 register clock pins of another ``map_clk`` leaf (``u_map_ctrl.out_record`` and ``spare_record``), 61.6 ps at TT against 60 ps. That leaf read 55.6 ps on estimates at SS in the tree stage, under the 60 ps bound, and 64.2 ps on extracted wires at SS, under the ECO round's 70 ps. Clock-pin slew at SS reads only about 4% above TT, not the quarter that the flow's bounds assumed, and extraction adds about 15% to the estimates. Commit 643d58e lowers the bounds to 45 ps on estimates in the tree stage (three leaves split on this run's tree database) and 60 ps extracted in the ECO round. No run has proven it.

Its other figures: setup +30.7 / +178.7 / +251.3 ps at SS / TT / FF (worst at SS ``u_csr.addr[0]`` into ``u_csr.stage_data[166]``), hold +10.3 / +16.6 / +10.0 ps, clock skew 100 ps and insertion 267 ps at SS, IR drop 2.26%, DRC and router 0 markers (40,502 in the stock classes), power 76.4 mW at TT, 65,409 cells synthesized and 67,881 placed (54.5%), coverage 99.6% of lines and 98.3% of branches, mutants 27 of 30 and 19 of 20 in control. Of our own checks every one passed but the rule report, which failed on the trunk (11 shapes, 1.59 um, in 3 nets): Vt mix (17 SLVT cells), the four-state checks on the RTL and the synthesized netlist, the clock report (skew 108.2 ps over 4,838 registers at SS), idle power (8.6% at SS, 1.496 of 17.46 mW) and the scan shift of all nine chains. ``make handoff`` then built the hand-off folder in 7 minutes. Its LEF check found 0 of 1,545 reserved tracks covered, and plain OpenSTA on the folder alone gave sign-off's +30.7 ps of setup and +10.3 ps of hold in ``func`` at SS.

Fourth run, commit b3097e9
--------------------------

Started 21:10 UTC, GDS at 22:36, sign-off done at 23:03, our own checks at 23:30 and the hand-off folder at 23:38. The tree stage split four leaf nets over 45 ps on estimated wires (a ``core_clk_regs`` leaf, a ``csr_clk`` leaf and the two ``map_clk`` leaves), and the ECO round found no leaf over 60 ps on extracted wires. The trunk stage's first round left 25 shapes in 5 nets and its second round 24 in 4. The routed database read +8.3 ps of setup and -2.4 ps of hold in its stage report before the ECO round, which buffered 5 scan inputs and 4 scan outputs and changed 72 nets, with 0 markers after its detailed route.

Sign-off's verdict line: ``SIGNOFF PASS edenton_mds: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``, with the record renewed. The lock comparison was not applicable in the clone's folder; ``signoff run --only lock`` on the working copy at b3097e9 passed (2 of 2 items).

Its figures: setup +8.0 / +175.2 / +249.7 ps at SS / TT / FF (worst at SS ``u_csr.stage_data[166]/D``, the endpoint that was also the worst in the third run, then at +30.7 ps), hold +12.3 / +17.1 / +10.1 ps, clock-pin slew 55.1 ps at TT, clock skew 101 ps and insertion 267 ps at SS, IR drop 2.26%, DRC and router 0 markers (40,508 in the stock classes), power 76.4 mW at TT, 65,409 cells synthesized and 67,896 placed (54.5%), coverage 99.6% of lines and 98.3% of branches, mutants 27 of 30 and 19 of 20 in control, with the same four survivors. Of our own checks every one passed but the rule report, which failed on the trunk (24 shapes, 2.07 um, in 4 nets; ``trunk_detours.py``: 3 detours within 2 um of the net's own pin and 1 beside a reserved-track blockage): Vt mix (16 SLVT cells), the four-state checks on the RTL and the synthesized netlist, the clock report (skew 105.9 ps over 4,838 registers at SS), idle power (8.6% at SS, 1.503 of 17.47 mW) and the scan shift of all nine chains. ``make handoff`` built the hand-off folder in 8 minutes; its LEF check found 0 of 1,545 reserved tracks covered, and plain OpenSTA on the folder alone gave sign-off's +8.0 ps of setup and +12.3 ps of hold in ``func`` at SS.

The setup margin at SS fell from +30.7 ps to +8.0 ps at the same endpoint. Read with ``report_checks -to u_csr.stage_data[166]/D`` on both final databases with their extracted SS parasitics, it is the same path through the same cells from ``u_csr.addr[0]``: the capture clock arrives within 0.5 ps of the third run's and the launch clock 1.5 ps later, while the data arrives 22.2 ps later, 12.9 ps of it at the NAND2 ``_106639_`` that drives a long net and 5.9 ps at the AND2 ``_094985_``. Cells and sizes are the same, so the difference lies in the routed wires and their loads, which were not compared net by net; no run since has tried to win the margin back.

Fifth run, commit 5776233
--------------------------

Started 00:00 UTC, GDS at 01:18, sign-off done at 01:41, our own checks at 02:07 and the hand-off folder at 02:15. Up to the trunk stage it matched the fourth run wherever the two were compared: the same synthesized cell count, the same four leaf splits in the tree stage and the same first-round trunk strays. The trunk stage's first round left 25 shapes in 5 nets, as in the fourth run; its second round, in a fresh session with the other 121 trunk nets frozen, routed the 5 nets with 0 markers and left 0 shapes outside the pin windows, and no third round was needed. The full route kept the trunk (0 shapes on ``13_final``), and the routed database read +5.0 ps of setup and -0.3 ps of hold in the ECO stage's report before the ECO round, which buffered 5 scan inputs and 4 scan outputs, split no clock leaf, changed 72 nets and ended with 0 markers. The trunk had 0 shapes on the final database too.

Sign-off's verdict line: ``SIGNOFF PASS edenton_mds: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``, with the record renewed. The lock comparison was not applicable in the clone's folder; ``signoff run --only lock`` on the working copy at 5776233 passed (2 of 2 items).

Its figures: setup +4.9 / +175.1 / +249.1 ps at SS / TT / FF (worst at SS ``u_csr.stage_data[175]/D``, in the staged profile of the CSR), hold +10.3 / +16.6 / +10.1 ps, clock-pin slew 54.6 ps at TT, clock skew 101 ps and insertion 267 ps at SS, IR drop 2.26%, DRC and router 0 markers (40,850 in the stock classes), power 76.4 mW at TT, 65,409 cells synthesized and 67,896 placed (54.5%), coverage 99.6% of lines and 98.3% of branches, mutants 27 of 30 and 19 of 20 in control, with the same four survivors. Every one of our own checks passed: the rule report (0 shapes on 1,545 reserved tracks, 0 trunk shapes off M6 and M7 with 2,505.4 um of trunk on M6 and 2,953.3 um on M7, 0 padding misses), Vt mix (16 SLVT cells), the four-state checks on the RTL and the synthesized netlist, the clock report (skew 106.3 ps over 4,838 registers at SS), idle power (8.6% at SS, 1.503 of 17.47 mW) and the scan shift of all nine chains. ``make handoff`` built the hand-off folder in 7 minutes (35 files); its LEF check found 0 of 1,545 reserved tracks covered, its rule report passed, and plain OpenSTA on the folder alone gave sign-off's +4.9 ps of setup and +10.3 ps of hold in ``func`` at SS.

Not run or not checked
----------------------

- Only the fifth run is a complete release run: the first failed clocks and record, the second hold, the third clocks by 1.6 ps, and the fourth passed sign-off but missed the trunk rule in our rule report.
- The clock trunk rule: 24 shapes on the routed database of the first two runs, 129 on the second run's final database, 11 on the third's, 24 on the fourth's and 0 on the fifth's. An ECO round that inserts clock buffers can still move trunk wires, as in the second run; no later run split a leaf in its ECO round.
- Mutant survivors in all five runs, all of them tried: 15 (the ACS clock gate's test enable, no effect at the RTL ports, all 12 runs pass with ``scan_en`` at 0 and at 1), 26 (``state == S_WRITE`` stuck at 1 in ``stats_lost``; it adds only an SRAM read whose data nothing uses, and the new ``stats_follow`` check of a write cut by a merge start fails on two broken retries but not on it), 29 (``apb_turn`` left clear after a grant, so APB map reads win more often and their waits only get shorter, while the bench bounds them at 6 ``apb_pclk`` edges) and 108 (the settle counter, which matters only if a request is still high 16 cycles after a core reset, and the APB side drops it before then).
- The hand-off folder's timing reports come from the views sessions, which read the SDC before the parasitics, so their reference registers can differ from sign-off's. Their ``func`` hold at SS read 2.7 ps below sign-off's on the third routed run, and within 0.1 ps of it on the second and third release runs. The stand-alone SDC is written in sign-off's order.
- The worst-path excerpts in ``excerpts/release_setup_ss.txt`` and ``excerpts/release_hold_ff.txt`` were made by ``scripts/worst_paths.tcl`` on the fifth run's final database, and so were the global-route table, the rule report excerpt, the congestion map (``congestion.jpg``), the trunk picture (``trunk.jpg``) and the routed picture (``route.jpg``). Sign-off's worst setup there is +4.9 ps at SS and its worst hold +10.1 ps at FF. The second run's worst paths showed the hold miss, -7.5 ps at ``u_csr.stage_data[20]/SI``, and +0.1 to +2.9 ps at three more scan inputs behind the two leaves that its ECO round split.
