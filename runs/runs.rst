Runs
====

One row for each run that decided something. Slack is at SS with 5% derates, 30 ps setup and 8 ps hold uncertainty, in ``func`` unless noted. Hold before the clock tree is with ideal clocks at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - trial synthesis, ``PATTERN_BITS`` 2, 3, 4
     - a4704b5
     - synthesis
     -
     -
     -
     -
     -
     - 68,247 / 79,470 / 90,145
     - ``trial_synthesis.rst``
   * - first placement, ``PATTERN_BITS`` 3
     - c49ff1c
     - global placement
     - -2,200 (timing-driven estimate, unrepaired)
     -
     -
     -
     -
     - 79,364 synthesized
     - ``placement.rst``
   * - placement, ``PATTERN_BITS`` 2
     - bcf168e
     - detailed placement
     - +29.3
     - 0
     - -14.3
     -
     -
     - 73,098 placed (68,507 synthesized)
     - ``placement.rst``
   * - floorplan check on the placed database
     - 1cacd44
     - detailed placement
     -
     -
     -
     -
     -
     -
     - ``placement.rst``
   * - clock tree, first run from a clean checkout
     - dd9e4db
     - clock tree (crashed)
     -
     -
     -
     -
     -
     -
     - ``clock_tree.rst``
   * - clock tree and global route, clean checkout
     - 1cacd44
     - global route
     - +0.7 (global-route parasitics)
     - 0
     - +10.0
     - 0
     -
     - 1,992 hold buffers added
     - ``clock_tree.rst``
   * - detailed route, 00:42 placement
     - 6316417
     - first detailed-route pass
     -
     -
     -
     - 0
     - 2 router markers
     -
     - ``routing.rst``
   * - detailed route, clean checkout
     - 1cacd44
     - first detailed-route pass
     -
     -
     -
     - 0
     - 2 router markers
     -
     - ``routing.rst``
   * - first routed sign-off run, clean checkout
     - 6e71d8d (ECO script of 957c659)
     - ECO, GDS, views, ``signoff run``
     - +2.0 (extracted)
     - 0
     - +10.0 (FF)
     - 0
     - 2 router markers, 311 DRC markers
     - 70,240 placed
     - ``signoff_first.rst``
   * - second routed sign-off run, clean checkout
     - c886139
     - ECO, GDS, views, ``signoff run``
     - +4.9 (extracted)
     - 0
     - +2.1 (FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 66,499 placed
     - ``signoff_second.rst``
   * - third routed sign-off run, clean checkout
     - 6a456f4, then 8dcd67a from the first ECO round
     - second ECO round, GDS, views, ``signoff run``: SIGNOFF PASS
     - +5.8 (extracted)
     - 0
     - +10.1 (FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 66,513 placed
     - ``signoff_third.rst``
   * - trunk-only routes on the third run's global-routed database
     - 9059c2c (scripts), third run's database
     - detailed route of the clock trunk nets alone
     -
     -
     -
     -
     - 0 markers; trunk shapes off M6 and M7: 114 with 0.9 um windows, 12 to 20 with 0.3 um
     -
     - ``signoff_release.rst``
   * - first release run, clean checkout
     - 9059c2c
     - one ECO round, GDS, views, ``signoff run``, own checks, hand-off: SIGNOFF FAIL (clocks, record)
     - +23.1 (extracted)
     - 0
     - +8.5 (SS)
     - 0
     - 0 router markers, 0 DRC markers
     - 67,832 placed
     - ``signoff_release.rst``
   * - second release run, clean checkout, ``SIGNOFF_ARGS=--record``
     - 6dd0c0f
     - one ECO round, GDS, views, ``signoff run --record``, own checks, hand-off: SIGNOFF FAIL (hold, -7.5 ps at FF)
     - +23.3 (extracted)
     - 0
     - -7.5 (FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 67,841 placed
     - ``signoff_release.rst``
   * - third release run, clean checkout, ``SIGNOFF_ARGS=--record``
     - 79842ed
     - one ECO round, GDS, views, ``signoff run --record``, own checks, hand-off: SIGNOFF FAIL (clocks, 61.6 ps against 60 ps on 8 pins)
     - +30.7 (extracted)
     - 0
     - +10.0 (FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 67,881 placed
     - ``signoff_release.rst``
   * - fourth release run, clean checkout, ``SIGNOFF_ARGS=--record``
     - b3097e9
     - one ECO round, GDS, views, ``signoff run --record``, own checks, hand-off: SIGNOFF PASS; rule report FAIL (trunk, 24 shapes)
     - +8.0 (extracted)
     - 0
     - +10.1 (FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 67,896 placed
     - ``signoff_release.rst``
   * - fifth release run, clean checkout, ``SIGNOFF_ARGS=--record``
     - 5776233
     - trunk rounds in fresh sessions, one ECO round, GDS, views, ``signoff run --record``, own checks, hand-off: SIGNOFF PASS; own checks all pass (trunk 0 shapes)
     - +4.9 (extracted)
     - 0
     - +10.1 (FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 67,896 placed
     - ``signoff_release.rst``
   * - ECO trials on a copy of the fifth release run's database, working copy
     - 8496366 to f42951f
     - ECO stages, GDS, views, ``signoff run`` of the ECO configuration, own checks, ``make handoff-eco``: all passed but the record (no row yet)
     - +15.3 (extracted)
     - 0
     - +10.1 (FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 67,931 placed
     - ``eco_release.rst``
   * - sixth release run, clean checkout, ``SIGNOFF_ARGS=--record``, release 1.0 and the ECO of release 1.1
     - f42951f
     - release 1.0 as in the fifth run, then the ECO stages: SIGNOFF PASS in both configurations, own checks on both databases
     - +4.9 (1.0), +15.3 (1.1)
     - 0
     - +10.1 (FF, both)
     - 0
     - 0 router markers, 0 DRC markers
     - 67,896 (1.0), 67,931 (1.1) placed
     - ``eco_release.rst``
   * - seventh release run, clean checkout on a replaced machine, ``SIGNOFF_ARGS=--record``, release 1.0 and the ECO of release 1.1
     - 2d6dae3
     - as in the sixth run: SIGNOFF PASS in both configurations, own checks on both databases, both hand-off folders; both ``final.odb`` hashes and the figures of ``signoff.csv`` equal the sixth run's
     - +4.9 (1.0), +15.3 (1.1)
     - 0
     - +10.1 (FF, both)
     - 0
     - 0 router markers, 0 DRC markers
     - 67,896 (1.0), 67,931 (1.1) placed
     - ``eco_release.rst``
   * - first placed run at 1.000 ns, release 1.1's RTL with its patches merged
     - c534d57 (the RTL before the write resend's removal)
     - detailed placement
     - -64.5 (ideal clocks)
     - -5,910
     -
     -
     -
     -
     - ``speed_grade.rst``
   * - the same run on, the write resend removed, 6 threads from the tree stage
     - c534d57
     - detailed route, first ECO round's report
     - +1.05 (tree, after repair), -0.02 (global route), +10.3 (extracted, before the ECO round)
     - 0 at global route
     - +2.4 (before the ECO round)
     - 0
     - 0 after detailed route
     - 73,682 cells, 106,938 fill and decap cells
     - ``speed_grade.rst``
   * - integrated RTL at 1.000 ns (register block, access window, write row, port paths)
     - 708f59c, with the grid note of 452d514
     - detailed route, extracted before the ECO round
     - +24.1 (placed), +1.87 (tree, before repair), +0.09 (global route), +28.1 (extracted)
     - 0
     - +10.2 (global route)
     - 0
     - 0 after detailed route
     - 73,622 cells, 107,067 fill and decap cells
     - ``speed_grade.rst``
   * - first release run of release 2.0, clean checkout
     - 7b27104
     - sign-off; our four-state check could not build in Icarus
     - +28.1 (extracted)
     - 0
     - +5.9 (SS)
     - 0
     - 0 router markers, 0 DRC markers; 2 pins over the slew limit at SS, 12 at FF
     - 68,088 placed
     - ``speed_grade.rst``
   * - second release run of release 2.0, clean checkout, ``SIGNOFF_ARGS=--record``
     - ee4d8fe
     - SIGNOFF FAIL on electrical (2 pins over the slew limit at SS behind a scan output buffer); bench, coverage, mutants and gate simulation open
     - +34.9 (SS), +147.2 (TT), +201.6 (FF)
     - 0
     - +10.1 (FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 67,324 synthesized, 69,951 placed
     - ``speed_grade.rst``
   * - third release run of release 2.0, clean clone with the second run's build folder up to the routed database, ``SIGNOFF_ARGS=--record``
     - 62650cc
     - both ECO rounds, GDS, views: SIGNOFF OPEN, bench, coverage, mutants and gate simulation open on the locked ``stats_follow`` case, every other check passed
     - +34.8 (SS), +147.2 (TT), +202.0 (FF)
     - 0
     - +10.1 (FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 67,324 synthesized, 69,954 placed
     - ``speed_grade.rst``
   * - first layout of release 2.1's mends, empty build folder at 281b8f4, sign-off at cde64ae (no layout input changed between them)
     - 281b8f4, cde64ae
     - sign-off: SIGNOFF FAIL on port skew at SS (52.3 ps, 5 of 238 port registers over 50 ps) and on the record, every own check passed
     - +10.1 (SS), +157.1 (TT), +204.6 (FF)
     - 0
     - +10.0 (FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 65,990 synthesized, 68,645 placed
     - ``port_mends.rst``
   * - release run of release 2.1, clean clone, empty build folder, ``SIGNOFF_ARGS=--record``
     - edc8462
     - sign-off and our own checks: SIGNOFF OPEN on the locked ``stats_follow`` case, every other check passed; rule report FAIL on 15 trunk shapes off M6 and M7
     - +14.7 (SS), +155.2 (TT), +202.2 (FF)
     - 0
     - +10.1 (FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 65,990 synthesized, 68,647 placed
     - ``port_mends.rst``
   * - release run of 4eb4499 (route stage holds the trunk), clean clone, empty build folder; stopped at sign-off
     - 4eb4499
     - both ECO rounds, GDS, views; rule report (by hand) FAIL: the first ECO round's router rerouted the trunk, 139 shapes (67.70 um) off M6 and M7
     -
     -
     -
     - 0
     - 0 router markers after the route stage and after each ECO round; 78 trunk-to-signal markers in one router iteration on the held route
     - 65,990 synthesized
     - ``port_mends.rst``
   * - release run of 98f942d (held trunk with keep-out), clean clone, empty build folder, ``SIGNOFF_ARGS=--record``
     - 98f942d
     - sign-off and our own checks: SIGNOFF OPEN on the locked ``stats_follow`` case, every other check passed; every own check passed, with 0 trunk shapes off M6 and M7 and (rule report of 72bb787, by hand) 0 closer than double spacing
     - +12.3 (SS), +153.0 (TT), +199.8 (FF)
     - 0
     - +10.0 (FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 65,990 synthesized, 68,642 placed
     - ``port_mends.rst``
   * - release run of release 2.2 (map mends), clean clone, empty build folder, ``SIGNOFF_ARGS=--record``
     - 924479e
     - sign-off: SIGNOFF FAIL on hold (one scan path, -15.2 ps at FF, -9.7 ps at TT) and port skew (91.2 ps at SS, the end of chain 2), both behind clock-leaf splits that moved leaf buffers; rule report FAIL on 60 trunk shapes off M6 and M7
     - +10.5 (SS), +140.9 (TT), +191.1 (FF)
     - 0
     - -15.2 (FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 66,100 synthesized, 69,163 placed
     - ``map_mends.rst``
   * - release run of release 2.2 (register-only leaf split, third ECO round), clean clone, empty build folder, ``SIGNOFF_ARGS=--record``
     - f8fa068
     - sign-off and our own checks: SIGNOFF OPEN on the locked ``stats_follow`` case, every other check passed; every own check passed, the map control's unit bench among them, with 0 trunk shapes off M6 and M7
     - +19.0 (SS), +141.5 (TT), +173.2 (FF)
     - 0
     - +10.0 (FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 66,100 synthesized, 69,209 placed
     - ``map_mends.rst``
