Release 2.1, the port mends at 1 GHz
====================================

Release 2.1 is release 2.0 with three port faults mended in the RTL, a shift SDC that times every chain link, a tree stage that keeps port registers on their leaf, and a route stage that holds the core clock trunk. It was laid out once more from an empty build folder, in the same outline, pins and supply straps, at edc8462 and again at 98f942d.

The mends
---------

Each mend has a generated case in the extra bench (``make bench-extra``, and sign-off's ``[[extra_bench]]``). On release 2.0's RTL (3ccb4c9) all three cases failed at 0.999 and 1.111 ns, and on the mended RTL they pass at both.

- Profile access behind back-to-back loads. The register block held off a load only in ``S_CLAIM`` and ``S_ISSUE``, and in ``S_WAIT`` it waited for ``load_busy``, which contains the loader's combinational start. The next load therefore started in the cycle after a load ended, and with the zone changing in every cycle the access waited for every load that followed. ``S_WAIT`` now holds off the start as well, so the access is served when the running load ends, and a pending load waits at most 4 cycles (assertion ``load_wait_bound``). Before: ``apb command 97 (READ 0x2288): 131 wait cycles, at most 11 allowed``.
- ``SECTORS`` halves apart. The processed count stepped at the rise cycle and the dropped count two cycles later (one for a short gap). Both now step on one registered stage two cycles after the rise cycle, and ``SHORT_GAP`` waits a cycle so that all three drop events are set in that cycle. Before: ``expected 0x00040005 or 0x00030004 under mask 0xffffffff, seen 0x00030005``.
- Refused access answered OKAY. ``u_csr.ack_err`` was cleared by the core reset while ``ack_rdata`` was kept, so an acknowledge that had crossed before the reset notice completed without ``apb_pslverr``. ``ack_err`` now has no reset. Before: ``apb command 63 (WRITE 0x0018): pslverr expected 1, seen 0``.

The twelve locked cases pass as before on the mended RTL: eleven at 0.999 ns (``stats_follow`` overruns its schedule, as listed in ``signoff/pending``) and all twelve at 1.111 ns.

The shift SDC held the ``scan_en`` port at 1, and OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so the hand-off's shift views and SDC left every register behind a clock gate untimed. It now holds the SE pins of the scan flops and leaves the clock gates' test enables free. Sign-off's exception coverage shows the change: the APB-to-core bound covers 86 endpoints in ``shift`` against 78 in ``func``, and the excepted endpoints rose from 468 to 484. ``scripts/handoff_sta.tcl`` now also fails a mode that leaves any endpoint unconstrained.

First run: port skew
--------------------

``make final gds views THREADS=8`` from an empty build folder at 281b8f4 (76 minutes), then ``make signoff THREADS=8`` at cde64ae, whose later commits changed no input of a layout stage, gave:

::

    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.052275 ns (at most 0.05), u_input.in_y1[1]/CLK
            at 0.3206, mean 0.2683; 5 of 238 port registers over
    FAIL  record       19 of 21 items passed
            fail excepted_endpoints: 484, recorded as 468 (within 0.02)
            fail setup_slack_ns: 0.010136, recorded as 0.034826 (within 0.02)
    SIGNOFF FAIL edenton_mds_1ghz (not signed off): 23 passed; failed: clocks, record; open:
      bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

Four registers of ``u_input.in_y1`` and ``u_input.in_y0[0]`` sat on two leaf nets that the tree stage had split (``clkleaf_cts_net_18322`` and ``clkleaf_cts_net_08321``), about 30 ps behind the other input registers. The split took the far half of a leaf's sinks without regard to port registers, whose arrival sign-off holds to 50 ps of their mean. At TT and FF the same registers read 40.4 and 34.8 ps, inside the limit. Release 2.0's third run, with the same tree stage, had passed at 36.2 ps. The split now takes its far half only from registers that are on no path from or to a functional port (edc8462). The record failed on figures that the mends moved (the excepted endpoints above, and setup slack of +10.1 ps at SS against +34.8), and the release run renewed it. Every one of our own checks passed on this database.

Release run of edc8462
----------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of edc8462 with an empty build folder took 113 minutes. The tree stage split 2 leaf nets (2 of 3 and 1 of 1 of their non-port sinks), and neither ECO round split a clock net or a load. Sign-off gave:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN edenton_mds_1ghz (not signed off): 23 passed; open: bench, coverage, mutants,
      gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The open checks are the rows of ``signoff/pending``, all from the locked case ``stats_follow`` at 0.999 ns. ``final.odb`` has sha256 49b22fb4..., and ``runs/signoff.csv`` holds the record. The function checks at 1.111 ns passed (bench 16 of 16, coverage 99.6% of lines and 98.25% of branches with the extra bench, mutants 28 of 30 and 19 of 20, gate simulation of both netlists 24 of 24). Our own checks passed but one: 24 SLVT cells, the four-state check on the RTL and the netlist, idle-to-full-load power 8.4% at SS (1.643 of 19.54 mW) and 4.0% at TT, 9 of 9 scan chains shifting, and in the rule report 0 shapes on the reserved tracks and 0 padding sides short. The rule report failed on the core clock trunk:

::

    rule_report: core clock trunk, shapes off M6 and M7 farther than 1.0 um from a pin: 15 (limit 0), 8.53 um of wire
    rule_report:   off-layer trunk net clknet_3_0_0_u_datapath.clk_loader
    rule_report:   off-layer trunk net clknet_3_5_0_csr_clk
    rule_report: FAIL, clock trunk

The trunk stage ended clean (round 3, 0 nets with shapes outside their pin windows, and the rule report gives 0 shapes on ``11_trunk.odb``). Detailed routing then rerouted parts of two trunk nets near their pins, with 8 shapes (3.91 um) and 7 shapes (4.62 um) on M2 to M5 outside their 1 um pin windows, and ``12_route.odb`` already shows all 15. The detailed router is given the trunk nets with their wires, and nothing keeps it from rerouting them. This miss stands in release 2.1, since a fix needs the router to keep the trunk wires and a new route from the trunk stage, which was not run. ``make signoff`` therefore ended with exit status 2 ("signoff: failed own checks").

Held route
----------

The route stage then moved into ``flow/drt.py``. The detailed router runs in a scratch session read from a DEF of ``11_trunk.odb``, with the 131 trunk nets made special and their wires turned into fixed special wires. Each routed signal wire is then copied back into the trunk database by name, and the stage fails if a trunk net differs from a fresh read of ``11_trunk.odb``, a copied wire decodes differently from the router's, or a plain net with two pins has no wire. ``scripts/route_check.py`` makes the same check on saved databases. Short excerpts of both runs below are in ``excerpts/held_route.txt``.

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of 4eb4499 with an empty build folder, on a replaced machine, routed with the trunk held and 0 violations in 16.6 minutes. The rule report gave 0 trunk shapes off M6 and M7 on ``12_route.odb``. The first ECO round's router, which sees the trunk as routed nets, then started from 319 violations and rerouted trunk nets to clear them: ``14_eco.odb`` and ``15_eco.odb`` have 139 trunk shapes (67.70 um) off M6 and M7, nine times release 2.1's miss. One ``detailed_route`` iteration on ``13_final.odb``, the held route before any ECO change, found 78 markers, each between a trunk net and a signal net. 26 were metal spacing on M6 and M7, from the rule ``clock_trunk``'s 0.064 um. 52 were end-of-line keep-out, end-of-line spacing and metal spacing on M2 to M5. The router applies a net's non-default spacing and the end-of-line rules only to its own routed shapes, so against the fixed trunk it had kept the plain spacing. The run was stopped at sign-off, and no sign-off verdict came from it.

98f942d gives each held trunk shape an obstruction on its layer in the scratch session, grown by what the rules ask beyond the plain spacing: 0.032 um on every side on M6 and M7, 0.024 um on M4 and M5, and 0.013 um at the line ends on M2 and M3. The router keeps the plain spacing from an obstruction. On the same ``11_trunk.odb`` the stage routed with 0 violations in 15.0 minutes, and one ``detailed_route`` iteration on its ``12_route.odb`` found 0 markers. The rule report now also measures the trunk's double spacing (72bb787). It counts 84 shape pairs closer than 0.064 um on 4eb4499's held route, and 0 on that run's ECO databases, whose router had moved the trunk instead.

Release run of 98f942d
----------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of 98f942d with an empty build folder took 87 minutes. Synthesis and the stages up to the trunk gave the netlist and ``11_trunk.odb`` of 4eb4499's run, byte for byte (sha256 08541d7e... and 08157a2c...), so the route stage held the same 10,812 trunk shapes. It added 15,877 keep-out obstructions and ended with 0 violations in 14.5 minutes, with the ``12_route.odb`` of the trial above byte for byte (sha256 57736e2f...), on which one router iteration had found 0 markers. The first ECO round changed 35 nets and its router started from 144 violations, and the second changed 6 nets. Both ended with 0 violations. The rule report of 72bb787, run by hand on ``14_eco.odb`` and ``15_eco.odb``, gave 0 trunk shapes off M6 and M7, 0 shapes closer than double spacing, and the trunk's 2636.3 um on M6 and 2975.1 um on M7, the trunk stage's lengths. ``scripts/route_check.py`` fails on ``15_eco.odb`` against ``11_trunk.odb`` (all 131 trunk nets), because the ECO rounds' router writes every wire again in its own encoding. A comparison by hand of the distinct rectangles per layer found all 131 trunk nets equal to ``11_trunk.odb``'s. That comparison is not a committed check.

Sign-off gave the verdict of edc8462's run:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN edenton_mds_1ghz (not signed off): 23 passed; open: bench, coverage, mutants,
      gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The open checks are again the rows of ``signoff/pending``, from the locked case ``stats_follow`` at 0.999 ns. ``final.odb`` has sha256 8b6f82ce..., and ``runs/signoff.csv`` holds this run's record. The worst setup path at SS runs from ``u_acs.metric[33]`` to ``u_survivor.survivor[310]`` (+12.3 ps). The function checks at 1.111 ns passed (bench 16 of 16, coverage 99.6% of lines and 98.25% of branches, mutants 28 of 30 and 19 of 20 with the same three survivors, gate simulation of both netlists 24 of 24). Every one of our own checks passed: 22 SLVT cells, the four-state check on the RTL and the netlist, idle-to-full-load power 8.4% at SS (1.642 of 19.54 mW) and 4.0% at TT, 9 of 9 scan chains shifting, and the rule report with 0 shapes on the reserved tracks, 0 trunk shapes off M6 and M7 and 0 padding sides short. ``make signoff`` ended with exit status 0. The clone was then moved to 72bb787, which changes only the rule report and its test inputs, and ``make handoff`` built the folder. Its rule report also gives 0 shapes closer than double spacing to the trunk, its abstract passed ``scripts/check_lef.py``, and its plain OpenSTA check gave the sign-off slack in both modes with no unconstrained endpoint. ``make check-handoff-case`` on that folder failed both bad SDCs, as it should.

Before and after
----------------

Release 2.0's figures are from its third release run (62650cc), release 2.1's from the release runs of edc8462 and 98f942d.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1, edc8462
     - Release 2.1, 98f942d
   * - Setup slack, ``func``, SS / TT / FF
     - +34.8 / +147.2 / +202.0 ps
     - +14.7 / +155.2 / +202.2 ps
     - +12.3 / +153.0 / +199.8 ps
   * - Hold slack, ``func``, SS / TT / FF
     - +16.4 / +17.1 / +10.1 ps
     - +15.2 / +17.0 / +10.1 ps
     - +18.0 / +17.0 / +10.0 ps
   * - Registers on port paths, furthest from the mean at SS (limit 50 ps)
     - 36.2 ps
     - 28.2 ps (``u_capture_ring.post_count[2]``)
     - 28.3 ps
   * - Clock insertion and skew at SS, clock-pin slew at TT
     - 266 ps, 88 ps, 50.1 ps
     - 268 ps, 73 ps, 54.6 ps
     - 269 ps, 72 ps, 56.0 ps
   * - Static IR drop per rail, 4.5 mW per SRAM
     - 2.52% (17.7 mV)
     - 2.52% (17.7 mV)
     - 2.52% (17.7 mV)
   * - Power, workload at TT
     - 85.6 mW
     - 85.5 mW
     - 85.5 mW
   * - Cells, synthesized and placed
     - 67,324 and 69,954
     - 65,990 and 68,647
     - 65,990 and 68,642
   * - Utilization, placed
     - 55.1%
     - 54.8%
     - 54.8%
   * - SLVT cells
     - 13
     - 24
     - 22
   * - Idle-to-full-load power at SS
     - 8.2%
     - 8.4%
     - 8.4%
   * - Core clock trunk shapes off M6 and M7
     - 0
     - 15 (8.53 um), a miss
     - 0
   * - Router and DRC markers
     - 0 and 0
     - 0 and 0
     - 0 and 0

Synthesis gives 1,334 fewer cells than for release 2.0. The RTL differs in three small places, and ABC mapped the netlist differently throughout (for example 3,819 AND2x2 against 4,058). Release 2.0's RTL synthesized on the same machine gives 67,334 cells in Yosys's statistics, as before, so the tools did not change. In the release run of edc8462 the worst setup path at SS was the add-compare-select loop from ``u_acs.metric[50]`` to ``u_acs.metric[11]`` (+14.7 ps), and in that of 98f942d it runs from the same metrics into the survivor memory (+12.3 ps). Neither got a placement group or a restructured compare.

The pictures of the final databases are ``mends_route.jpg`` (edc8462) and ``held_route.jpg`` (98f942d), with the trunk of the latter in ``held_trunk.jpg``.

Not run or open
---------------

- The locked bench at 0.999 ns: ``stats_follow`` overruns its schedule, so bench, coverage, mutants and gate simulation stay in ``signoff/pending``, and SIGNOFF PASS is out of reach with this lock. Sign-off's bench check does not run the extra bench, and gate simulation does not run it either.
- The ECO rounds still route on the database itself. In the release run of 98f942d they left every trunk shape in place, but nothing holds the trunk there, and only the rule report would show a move. ``scripts/route_check.py`` compares wires by their encoding, so it cannot judge an ECO round's database, whose router writes every wire again.
- The trunk's double spacing is measured from 72bb787 on. Earlier runs and releases were not measured again.
- The keep-out obstructions of the route stage are sized from the technology LEF's rules by hand, and nothing but the router's check of its own route, run once by hand on the ``12_route.odb`` that 98f942d's release run rebuilt, shows that they cover every rule. That check is not part of the flow.
- The mutant survivors at 1.111 ns (15, 28 and 106) got no better test, since the bench is locked and the extra bench holds only the cases of the mends.
