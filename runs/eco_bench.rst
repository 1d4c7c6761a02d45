ECO: STATS_BUSY through the drain
=================================

Release 1.0 raised ``STATUS.STATS_BUSY`` at a recorded sector's fall only when ``CTRL.STATS_EN`` was already set, while the merge samples ``STATS_EN`` at the drain's end. With ``STATS_EN`` clear at the fall and set in the drain, the merge therefore ran while ``STATS_BUSY`` had been low for the whole drain, and an APB statistics access in the drain went ahead of the merge. The interface note asks for ``STATS_BUSY`` from the fall to the end of the merge, with reads in that time returning the merged row and writes landing after the merge.

The fix drops ``stats_en`` from two terms in the merge control of ``mds_statistics``: the fall term of ``stats_busy`` and the set condition of ``busy_hold``. ``merge_start`` still takes ``stats_en`` at ``drain_end``. Where ``STATS_EN`` is clear at the drain's end there is no merge, and ``STATS_BUSY`` now stays high through the drain and falls at its end. The interface note gains that case:

- ``STATS_BUSY`` is high from a recorded sector's fall cycle to the end of its drain, and on to the end of its merge when there is one. It rises at the fall whether ``STATS_EN`` is set or not.
- With ``STATS_EN`` clear at the drain's end there is no merge, and a statistics access waits for the drain's end and then finds the row unchanged.

The frozen sources stay as they are. ``make eco-src`` copies them to ``build/eco/src``, applies ``eco/1_bench.patch`` (model, generator, model tests, testbench) and ``eco/2_rtl.patch`` (RTL and interface note), regenerates every case there in 15 to 20 seconds and writes ``build/eco/design.json``. The testbench reads the copy's cases through the define ``MDS_CASES``, which that file sets. ``signoff/edenton_mds_eco.toml`` is the sign-off configuration of the ECO, with the release limits.

Bench
-----

Sign-off allows twelve bench runs and the release has twelve, so the new checks extend ``stats_follow`` instead of making a run of their own. Five recorded sectors are added after its last part:

- ``STATS_EN`` clear at the fall and set 3 or 4 cycles after it, then a ``STATUS`` read in the drain, which must show ``STATS_BUSY``,
- the same, then a read of the variance row, which must return the merged row,
- the same, then a write of ``0x04000400`` to word 0 of the variance row, which must read back unchanged after the merge,
- ``STATS_EN`` clear throughout, with a ``STATUS`` read in the drain that must show ``STATS_BUSY``,
- ``STATS_EN`` set throughout, with a statistics read that reaches the core in the RTL's fall cycle, which must return the merged row. This one tests the fall term alone, since ``busy_hold`` is set a cycle later.

Each access must reach the core inside the 40-cycle drain, which is narrower than the model's spread of APB arrival (40 cycles early to 80 late). A ``WAIT`` in the generator can therefore fix the landing cycle, 9 core cycles after it as the bench shows, and the model places the access there in all five of its runs. The bench's clock phases are fixed, so every run repeats it. The model already kept ``STATS_BUSY`` from every recorded fall and gave the interface's outcome; five model tests now check it, and they fail on a copy of the model that raises ``STATS_BUSY`` only with ``STATS_EN`` set at the fall.

``make eco-bench-before`` runs ``stats_follow`` with the bench patch alone on the release RTL, through ``signoff/edenton_mds_eco_before.toml``. Sign-off's design check passed and the bench failed, with six errors in the new part, the first:

.. code-block:: text

   BENCH FAIL stats_follow: apb command 150 (READ 0x0018): expected 0x00000008 under mask 0x00000008, seen 0x00005c05 (core cycle 16121, 17911.334 ns)
   BENCH FAIL stats_follow: apb command 157 (READ 0x45c0): expected 0x00280012 under mask 0xffffffff, seen 0x00230011 (core cycle 16927, 18806.334 ns)
   BENCH FAIL stats_follow: apb command 165 (READ 0x45c0): expected 0x04000400 under mask 0xffffffff, seen 0x0219020a (core cycle 17741, 19711.334 ns)
   BENCH FAIL stats_follow: apb command 170 (READ 0x0018): expected 0x00000008 under mask 0x00000008, seen 0x00005c05 (core cycle 18439, 20486.334 ns)

The release RTL served the read and the write at cycle 31 of the drain, 10 cycles before the merge started, and the merge then moved the written fields (``0x0219020a``). The read at the fall (command 180) fails there only because the earlier write changed the row that its merge starts from.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 sources
     - Bench patch on the release RTL
     - Both patches
   * - design
     - pass, 14 of 14
     - pass, 14 of 14
     - pass, 14 of 14
   * - bench
     - pass, 16 of 16
     - ``stats_follow`` fails, 6 errors (only run)
     - pass, 16 of 16
   * - model tests
     - 49 passed
     - 54 passed
     - 54 passed
   * - coverage, lines
     - 99.58%, 945 of 949
     -
     - 99.37%, 943 of 949
   * - coverage, branches
     - 98.25%, 393 of 400
     -
     - 98.0%, 392 of 400
   * - mutants, all (bar 85%)
     - 27 of 30 (release record)
     -
     - 27 of 30
   * - mutants, control (bar 70%)
     - 19 of 20 (release record)
     -
     - 19 of 20, 2 more proved equivalent

The release column is ``signoff/edenton_mds.toml`` run again on the frozen sources. The survivors on the patched RTL are the four of the release record: 15 (the ACS clock gate's test enable), 26 (``state == S_WRITE`` stuck at 1 in ``stats_lost``), 29 (``apb_turn`` left clear) and the settle counter, numbered 107 here and 108 there. The only new miss in coverage is the ``S_WRITE`` branch taken when ``stats_lost`` is set (``mds_csr``, lines 475 and 476), which the release reached through the write that a merge start cut in ``stats_follow``.

Not checked
-----------

- Gate-level simulation, synthesis, layout and equivalence of the ECO are left to the back end, which takes ``build/eco/src`` and ``build/eco/design.json``.
- No mutant of the draw falls in the changed terms. By hand, ``stats_busy`` without its fall term passed every run until the read at the fall was added, and ``busy_hold`` never cleared failed all twelve.
- The read at the fall depends on the APB clock's phase there, which three idle cycles before the sector set. A change to the stimulus ahead of it can move it a cycle. A cycle earlier it fails, and later it passes without testing the fall term.
- A statistics access can no longer meet a merge start while it is in flight, because ``STATS_BUSY`` now covers every drain. The CSR paths for a write or read lost to a merge (``stats_lost`` in ``S_WRITE``, and in ``S_ISSUE`` without a new read) are not reached by any run, and the interface note still describes them. They stay, since the ECO changes no other logic.
