Release 2.0, the 1 GHz speed grade
===================================

Release 2.0 runs ``core_clk`` at 1.000 ns in release 1.1's slot. We merged release 1.1's bench and RTL patches into the sources, regenerated the cases (they equal the locked ones), removed the CSR's statistics write resend that release 1.1 had made unreachable, and set the clock, the synthesis target and the bench period for the grade. The outline, the pins and the supply straps are release 1.1's.

Timing plan
-----------

The list of paths to fix is in the specification's timing section, by unit and cause, with the budget each group needs. It was made with ``scripts/endpoints.tcl`` from two reports:

- release 1.1's routed database from the seventh release run (f42951f built from a clean clone of 2d6dae3), extracted parasitics at SS, 1.111 ns: 875 endpoints under +150 ps, 620 of them under +111 ps, so failing at 1.000 ns with the same arrivals (``excerpts/speed_release11_endpoints_ss.txt``),
- a first placed run at 1.000 ns of release 1.1's RTL (the two patches merged), with scan flops, clock gates, OCV and uncertainty, ideal clocks: setup WNS -64.5 ps, TNS -5,910 ps, 237 endpoints below zero and 1,659 under +150 ps (``excerpts/speed_first_placed_endpoints_ss.txt``).

Most of release 1.1's list starts at ``u_csr.addr[0]``. The register block decoded the held APB address in about 15 cells (``addr[0]`` at 364 ps, the decode out at 884 ps on the staged-profile path), and every memory request, the staged profile's merge and the clock-gate enables of the loader and the register block hung behind it:

::

    Startpoint: u_csr.addr[0] (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: access_word[0] (rising edge-triggered flip-flop clocked by core_clk)
         3   86.5  364.1 v u_csr.addr[0]/QN (SDFHx3_ASAP7_75t_L)
         5   41.2  884.2 ^ _095238_/Y (AND2x2_ASAP7_75t_L)
        29   67.7 1002.7 v _095267_/Y (NOR2x2_ASAP7_75t_L)
                         1296.5   data arrival time
                           25.1   slack (MET)      (at 1.111 ns)

The port groups were the other part: ``smp_gate`` went through 13 cells into ``u_input.processed_count`` and ``rec_ready`` through 15 to 17 cells into ``u_map_ctrl.sent_count`` and ``waiting``, where the counters had folded the live port into their adders.

The same RTL with only the write resend removed, run on through the clock tree and global routing at 1.000 ns, showed what timing repair gives on the rest. Before repair at the clock tree stage, with propagated clocks, WNS was -110.2 ps on 37 endpoints, all of them port and register-block paths. Repair closed it with 38 cells swapped to SLVT and 11 upsized (+1.05 ps), and global routing ended at -0.02 ps after 44 more swaps. Routed and extracted, that database had +10.3 ps of setup at SS before its ECO round. The add-compare-select loop, the residual arithmetic, the whitening and the branch metrics needed no RTL change at 1.000 ns.

RTL changes
-----------

Each change keeps the behaviour at the ports in every cycle. The locked bench passes eleven runs at 0.999 ns and all twelve at 1.111 ns on the new RTL (``stats_follow`` and 0.999 ns are discussed below).

- Register block: the request is decoded as it is captured from the APB side, so every flag behind the decode comes from a flop, and the staged profile's merge select, byte mask and enables start at flops.
- Access window: ``access_select``, ``access_word``, ``access_wdata``, ``access_strb`` and ``access_prof`` are copied beside the SRAMs in every cycle, from registers that hold for the whole access, instead of under the memory chip enables.
- Statistics write row: the statistics SRAMs take the merge's row under the registered write enable instead of the live ``stats_ce``, which selected 384 row bits. The two differ only in cycles that do not write.
- Input register: the processed count and the sector position step to successors registered beside them, and ``gap_met`` and ``drained`` compare the gap count before its update, so ``smp_gate`` only selects and masks.
- Map control: the sent count steps to a registered successor, and ``waiting`` is formed from the write address and that successor, so ``rec_ready`` selects between two values.

Besides the bench, the register-block changes were checked with a monitor on every SRAM wrapper (chip enable, write enable, address, and write data when writing), whose traces were equal to the base RTL's in all twelve runs at 0.999 and 1.111 ns, and the port changes with a random comparison of the old and new modules side by side over several hundred million cycles per seed. Neither check is committed.

Placed at 1.000 ns with all changes, setup at SS was +24.1 ps at worst (``u_defect_detector.weight1``), with the loop at +30.8 ps (``u_survivor.survivor``) and +39.4 ps (``u_acs.metric``) and no register-block endpoint under +150 ps (``excerpts/speed_placed_endpoints_ss.txt``). At the clock tree stage setup was +1.87 ps before any repair, and global routing ended at +0.09 ps after 29 cells were resized (24 to SLVT), with no overflow.

Release runs
------------

Each release run is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone, the first two with an empty build folder.

- The first, from 7b27104, ran the integrated RTL to sign-off. Its database was byte for byte the integrated trial's up to the trunk stage. Our four-state check could not build the RTL in Icarus, which cannot index a packed struct member with a loop variable, and CI failed there too. The CSR's one-hot word select now passes through plain vectors (ee4d8fe). That rewrite changed the synthesized netlist (67,334 cells against 66,142), so the run's database no longer stood for the sources, and its figures stand only in the run table.
- The second, from ee4d8fe, gave ``SIGNOFF FAIL edenton_mds_1ghz (not signed off): 22 passed; failed: electrical; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``. Setup slack at SS was +34.9 ps and every timing, clock, IR, DRC, LVS and crossing check passed. The electrical check found two pins over the 320 ps slew limit at SS:

::

    fail slew/func/SS: 2 pins over; worst hold9696/A 0.4155 ns (at most 0.32),
      scan_out_buf_410959/A 0.3676 ns (at most 0.32)

The first ECO round had buffered each scan output that a chain's last flop drove together with functional logic, with one buffer at the port that took the whole net. At 1.000 ns a chain ended at a flop of the staged profile about 200 um from its south-edge port, so the flop drove a long wire to the buffer and the buffer drove the flop's own loads back over the same distance. The first run showed the same pattern, and also 13 loads of one BUFx16f over the limit at FF (337 ps), behind a buffer that the first ECO round had inserted and whose wires it could not yet see. The ECO round now puts the port's buffer beside the flop, for the port alone, splits loads that read over the limit at any corner behind a buffer at their centre, and the second ECO round, which reads the first round's parasitics, gives the final database (62650cc). In trials on a copy of the first run's routed database, the new first round left no pin over the limit at SS, and the second round split the 13 loads at FF, after which the flow's extraction showed no pin over the limit at SS or FF.

- The third, at 62650cc, started from a clean clone of that commit with a copy of the second run's build folder up to its routed database (``13_final``), since 62650cc changes only the ECO rounds, the final stage, the idle-power check's clock and records after ee4d8fe. ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` then rebuilt the stages whose inputs had changed (extraction, both ECO rounds, GDS and views) and gave:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN edenton_mds_1ghz (not signed off): 23 passed; open: bench, coverage,
      mutants, gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The first ECO round buffered 5 scan outputs beside their flops and split no load, and the second changed 6 nets and split no load. Its ``final.odb`` has sha256 7c9f71eb..., and ``runs/signoff.csv`` holds its record. The Vt mix (13 SLVT cells) and the four-state check on the RTL and the netlist passed. The rule report found 0 shapes on the 1,545 reserved tracks, 0 trunk shapes off M6 and M7 and 0 padding sides short. The function checks at 1.111 ns passed (bench 16 of 16, coverage, mutants, and gate simulation of both netlists in all twelve cases). The idle-power check, with the workload at 0.999 ns, gave 8.2% at SS (1.611 of 19.73 mW) and 3.8% at TT, and all 9 scan chains shifted (612 or 613 flops on ``core_clk``, 99 on ``apb_pclk``). ``make signoff`` ended with exit status 0. ``make handoff`` then built the release 2.0 folder (35 files) in the same clone: ``check_lef`` passed and the plain OpenSTA check of the folder gave the sign-off slack (``handoff_sta: PASS, func``, +34.826 ps setup and +16.422 ps hold at SS). Its README states the OPEN verdict. This run is not a release run of one commit from an empty build folder, and such a run of 62650cc or later is still to be made.

Before and after
----------------

Release 1.1's figures are from its seventh release run, release 2.0's from the third release run above (sign-off's report and our own checks on the final database).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, 900 MHz
     - Release 2.0, 1 GHz
   * - Setup slack, ``func``, SS / TT / FF
     - +15.3 / +175.5 / +248.9 ps
     - +34.8 / +147.2 / +202.0 ps
   * - Hold slack, ``func``, SS / TT / FF
     - +10.1 / +16.8 / +10.1 ps
     - +16.4 / +17.1 / +10.1 ps
   * - Registers on port paths, furthest from the mean clock arrival
     - 47.1 ps (limit 55.6 ps)
     - 36.2 ps (limit 50.0 ps)
   * - Clock insertion and skew at SS, clock-pin slew at TT
     - 268 ps, 101 ps, 54.6 ps
     - 266 ps, 88 ps, 50.1 ps
   * - SLVT cells
     - 19
     - 13 (0.0%)
   * - Idle-to-full-load power at SS
     - 8.6%
     - 8.2%, workload at 0.999 ns
   * - Static IR drop per rail
     - 2.26% (15.8 mV), 4 mW per SRAM
     - 2.52% (17.7 mV), 4.5 mW per SRAM
   * - Power, workload at TT
     - 76.4 mW (65.5 mW SRAM estimate)
     - 85.6 mW (73.2 mW SRAM estimate)
   * - Cells, synthesized and placed
     - 65,559 and 67,931
     - 67,324 and 69,954
   * - Utilization, placed
     - 54.5%
     - 55.1%
   * - Router and DRC markers
     - 0 and 0
     - 0 and 0

The picture of the final database is ``speed_route.jpg``.

Worst path of each group at SS
------------------------------

``scripts/endpoints.tcl`` on the third release run's final database with the extracted parasitics of its views, SS, every endpoint under +300 ps. The review's port endpoints read ``u_input.processed_count[0]`` +71.8 ps, ``u_map_ctrl.waiting[0]`` +75.3 ps and ``u_map_ctrl.sent_count[11]`` +103.6 ps from the ports, and ``access_word`` and ``access_select`` are above +300 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - Worst endpoint
     - Startpoint
     - Slack at SS (ps)
     - Cells, cell and wire delay (ps)
   * - register block staged profile
     - ``u_csr.stage_data[51]/D``
     - ``u_input.in_zone[6]/QN``
     - +55.9
     - 14, 581.2 and 159.1
   * - access request
     - every endpoint above +300 ps
     -
     -
     -
   * - clock-gate enables, loader and register block
     - ``u_cg_csr.u_icg/ENA``
     - ``u_input.in_valid/QN``
     - +66.3
     - 11, 490.9 and 43.4
   * - profile SRAM pins and loader copy
     - ``u_profile0.u_ram/we_in``
     - ``u_input.in_zone[6]/QN``
     - +116.7
     - 12, 589.8 and 72.9
   * - smp_gate into the input register (S1)
     - ``u_input.since_fall[5]/D``
     - ``smp_gate``
     - +51.0
     - 9, 317.6 and 47.2
   * - rec_ready into sent_count and waiting (S1)
     - ``u_map_ctrl.waiting[0]/D``
     - ``rec_ready``
     - +75.3
     - 8, 251.8 and 26.4
   * - rec_ready into the records
     - ``u_map_ctrl.spare_record[18]/D``
     - ``rec_ready``
     - +49.2
     - 7, 261.8 and 38.6
   * - add-compare-select loop
     - ``u_datapath.u_acs.metric[56]/D``
     - ``u_datapath.u_acs.metric[52]/QN``
     - +34.8
     - 22, 736.7 and 60.7
   * - statistics SRAM pins
     - ``u_stats0.u_ram/addr_in[3]``
     - ``u_input.sector_recorded/QN``
     - +137.1
     - 13, 584.3 and 82.2
   * - residual squares and products
     - ``u_datapath.u_statistics.product0[13]/D``
     - ``u_datapath.u_residual.res0[1]/QN``
     - +40.0
     - 23, 729.9 and 28.0
   * - whitening and branch metrics
     - ``u_datapath.u_whitening.pred1[50]/D``
     - ``u_input.in_y0[1]/QN``
     - +62.5
     - 23, 753.6 and 12.6


Open and not checked
--------------------

- Release 2.0 is not signed off. The locked bench's ``stats_follow`` case was generated for a 1.111 ns clock, and at 0.999 ns its APB command 130 (a CTRL write after an 8-cycle APB reset, given 20 core cycles) overruns the schedule, so sign-off's bench, coverage, mutants and gate simulation stay open in ``signoff/pending``. The same RTL passes every case at 1.111 ns, where ``signoff/edenton_mds_1ghz_bench1111.toml`` measures coverage, mutants and gate simulation instead. The best verdict that the grade can reach with this bench is SIGNOFF OPEN.
- The ECO rounds' new buffers are judged on estimated wires until the next extraction, so the second round can still leave a slew miss of its own, which only sign-off would find.
- The add-compare-select loop got no placement group and no restructured compare, because at every stage after placement its paths met the clock with timing repair alone (+28.1 ps extracted before the ECO rounds in the integrated trial). Its wire share is small (18 to 38 ps of about 790 ps), so a group would buy little.
- The worst endpoint in the integrated trial before the ECO rounds was ``u_datapath.u_survivor.survivor`` (+28.1 ps), then ``u_acs.metric`` (+37.2 ps) and ``u_csr.stage_data`` (+38.5 ps, from the core reset synchronizer through a 77-load net).
- The idle-power check of the second release run ran the workload at the bench's default 1.111 ns, since ``scripts/idle_power`` takes the design's period only from add49b2 on. The third run's check uses 0.999 ns.
- The three survivors of the mutant draw at 1.111 ns (28 of 30 and 19 of 20 caught) are a clock gate's test enable, a constant in the map's APB turn and the CSR's settle counter, kinds that release 1.0 already listed. The bench is locked, so they get no better test.

