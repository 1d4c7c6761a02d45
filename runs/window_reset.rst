Bench case: minimum core reset against a defect window
======================================================

The case ``window_reset`` cuts 15 sectors, each with a core reset of the specification's 4-cycle minimum (Clocks, resets and test), falling 3 to 17 cycles before the trigger of a flagged window. The cases' README describes it. It runs in the extra bench: ``make bench-extra`` at 0.999 and 1.111 ns, and sign-off's ``[[extra_bench]]`` in both function configurations, which counts for coverage and mutants.

The fault it is made for
------------------------

In ``rtl/mds_defect_detector.sv`` the synchronous reset clears ``valid_pipe``, the valid bits of the four pipeline stages between the residuals and the window test. With that line replaced by an empty statement, the reset holds the bits instead. We read the RTL for how this can reach the ports. ``window_index`` and ``window_closed`` move only with a valid pair, so through the reset ``closing`` keeps the value that it had for the next pair and shifts into ``closing_pipe``. The detector's clock gate closes when the reset ends, since the reset clears the input's valid and the tail counter that make up ``sector_busy``. When the next sector starts the clock, the held pairs are judged as window ends if that value was set and their margin is positive, and records go to the map. By this reading, a reset that meets a sector where the next pair would not end a window leaves ``closing`` low, and the held pairs change nothing at the ports. Of the other cases, only ``core_reset`` resets the core in mid-sector, once, for 300 cycles. Every other core reset in the generator falls with the gate low.

Runs
----

All on the tree of the commit that adds the case, with 4 threads for ``make bench-extra`` and 7 for the sign-off runs.

- ``python3 model/gen_cases.py``: the 15 earlier cases came out byte for byte as committed, and ``window_reset`` has 11,294 cycles, 25 APB commands and 20 records. Its scenario check raised an error on two bad inputs, each tried once: with the cut window moved to the one ending at pair 191, which does not flag ("is not flagged in a recorded sector"), and with a reset falling 40 cycles after the trigger ("does not cut the window").
- ``make bench-extra``: all eight runs passed.
- ``make bench-extra`` with ``SOURCES`` naming a copy of the RTL in which line 113 of ``rtl/mds_defect_detector.sv``, ``valid_pipe <= '0;``, is replaced by ``;``: the three other cases passed at both periods, and ``window_reset`` failed at both with 19 errors. 23 records came out against 20. Records 5 to 7 were extra, all three of the window cut in the trial with a lead of 7 cycles (zone 0x3D, start pair 192, energies 19,469, 21,454 and 23,439). They left the east port at core cycles 4587 to 4590, and the next trial's sector rose at 4579. The lines are in ``excerpts/window_reset_bench.txt``.
- ``signoff run signoff/edenton_mds_1ghz.toml --only lock,design,bench,coverage,mutants`` (0.999 ns): lock and design passed; bench passed 15 of 16 runs, and bench, coverage and mutants are open on the locked ``stats_follow`` as in ``signoff/pending``.
- ``make bench-slow`` (1.111 ns): design passed, bench 16 of 16, coverage 99.6% of lines and 98.25% of branches, mutants 28 of 30 and 19 of 20, with survivors 15, 28 and 106. These are the figures of the release run of 98f942d. None of the drawn mutants lies on the line of this fault (``mutants/mutants.csv``), and the new case changed no mutant's verdict.
- CI replica: a clean clone of ad742c2 run with an empty ``HOME`` through ``.ci/run``, 8 threads, printed ``ci: 8 passed, 0 failed`` after 11 min 25 s, with ``window_reset`` passing at both periods in ``make bench-extra``.

Not run or open
---------------

- The case shows this fault in one trial of 15, the one with a lead of 7 cycles. No other trial shows it.
- The power-up form of the fault is not tested: after the first reset the held bits are whatever the flops powered up with. We ran ``workload``, ``defect_burst`` and ``window_reset`` on the faulty copy with its flops started at all ones and at random (``+verilator+rand+reset+1`` and ``+2``, seed 7, at 1.111 ns). The first two passed and ``window_reset`` failed as before, so neither start showed the fault by itself. The four-state check (``scripts/xcheck``) runs no sector.
- The gate simulation and the release bench check do not run the extra bench, so no netlist run includes this case.
