Release 1.1: the STATS_BUSY ECO
===============================

Release 1.1 changes ``STATUS.STATS_BUSY`` so that it is high from every recorded sector's fall to the end of its drain, and on to the end of its merge when there is one (the bench and RTL patches are in ``runs/eco_bench.rst``). The change comes as an ECO on release 1.0's final database: ``rtl/``, ``tb/`` and the flow stages stay as they are, so ``make`` still builds release 1.0's database, and ``eco/`` holds the patches, the ECO stages and their make rules. ``signoff/edenton_mds_eco.toml`` is the ECO's sign-off configuration, with the release limits, a ``[frozen]`` table against release 1.0's final database and goals of its own.

ECO stages
----------

- ``make eco-src`` writes the patched copy of the sources to ``build/eco/src``, and the patched RTL is synthesized by the release flow's synthesis rule into ``build/eco/synth.v``.
- ``eco/cones.py`` finds the changed logic and writes the edits (``build/eco/cones.tcl``).
- ``eco/route.tcl`` (``build/eco/1_eco.odb``) makes the edits on release 1.0's final database, removes the cells left without loads, adds the setup repeater, places the new cells with every release cell locked, sizes and buffers the new cells on placement estimates, destroys the wires of every net whose pins changed, and routes incrementally.
- ``eco/repair.tcl`` (``build/eco/2_eco.odb``) is the release flow's ECO round on the extracted parasitics of that database: slew, setup and hold repair, legalization of what it adds, incremental routing. It splits no clock leaf, so the clock tree keeps its cells and sinks.
- ``build/eco/final.odb`` links to ``2_eco.odb``, and the GDS and views are made from it by the release flow's rules.

Finding the changed logic
-------------------------

No tool computes a functional patch, and the new netlist cannot be compared gate by gate with the old: ABC maps the whole flat design at once, so names and structure differ far from the change. Two first tries failed on that:

- Hashing each cone's structure from the registers found 4,283 register inputs changed out of 10,976.
- Comparing random-simulation signatures, with biased blocks of patterns, missed some bits of ``access_wdata`` whose load enable differed in only a few patterns, and, once every net after a new function was taken as changed, took 100 register inputs and 2,397 cells, most of them far from the change.

``eco/cones.py`` now puts both netlists into one and-inverter graph with a shared input for each register output, port and memory output (registers pair by name), and ABC's SAT sweeping (``fraig``) merges every pair of nodes that it proves equal. A register input whose old and new nets end on different literals is changed, and a new net that ends on the literal of an old net is taken from the database at that net's driver pin. The copy of the new cones stops at those nets. The check is exact where ABC decides, and a pair that it leaves undecided only makes the copy larger. Sign-off's equivalence check then proves the ECO database against the patched RTL's netlist.

On release 1.0's database the sweep found 57 register inputs changed: ``u_datapath.u_statistics.busy_hold``, ``u_csr.state[1]`` and ``u_csr.state[2]``, ``u_csr.ack_rdata[3]`` (``STATUS`` bit 3 on the read path) and 53 bits of the registered statistics access (``access_wdata``, ``access_strb``, ``access_select``, ``access_stats_addr``, ``access_stats_ce``, ``access_word``). No output port and no clock or clock-gate pin changed, and no register was added or removed. The copy is 164 cells (``build/eco/reports/cones.txt``), and 133 cells that then drove nothing were removed (``build/eco/reports/eco_removed.txt``). ``eco/frozen_except.py`` writes that list into the ``except`` of the ``[frozen]`` table.

Placement of the new cells
--------------------------

Placed first at the middle of the release cells each one connects to, the copied chain into ``u_csr.state[1]`` jumped between the statistics block and the CSR: ten new cells in a row each drove 20 to 25 fF of wire, and the path read -930 ps at SS on placement estimates. The repair round then got setup back to +1.9 ps, but only by resizing 52 cells, some of them release cells, which then overlapped their neighbours under the lock (``DPL-0033``). Marking every release cell ``dont_touch`` stopped the resizer with ``ODB-0370`` as soon as it rebuffered a net with such a load.

The stage now pulls each new cell, 40 times over, to the drivers of its inputs and the loads of its output, with the other new cells where they stand, so a chain spreads along its path. The new cells are then sized and buffered on placement estimates, with the release nets' extracted parasitics read over the estimates, and a release cell that the resizer takes to another width gets its master back. Then the worst setup path was +10.2 ps on those parasitics, with 3 new cells resized and no release cell changed.

Setup margin
------------

Release 1.0's worst setup path at SS (+4.9 ps) runs from ``u_csr.addr[0]`` into ``u_csr.stage_data[175]``. It crosses the block once, on a 145 um net from ``place3997`` (BUFx5, by the address decode at x = 71 um, y = 47 um) to the NAND2 ``_106639_`` (x = 26 um, y = 146 um) by the staged profile. That net alone took 54.3 ps of wire delay, and the NAND2's input slew was 170 ps. The NAND2 itself drives only a BUFx6f a few microns away, so the loss lies in the net, not in the gate's drive. The ECO stage puts a BUFx6f repeater at the middle of the net (``eco_repeater*``).

The path, with sign-off's SS parasitics of each release (``runs/excerpts/eco_stage_data_path.txt``):

.. list-table::
   :header-rows: 1

   * - Point on the path
     - Release 1.0 (ps)
     - Release 1.1 (ps)
   * - ``place3997/Y`` (BUFx5), load
     - 29.1 fF, arrival 963.3
     - 13.1 fF, arrival 967.0
   * - repeater (BUFx6f), wire and cell
     - none
     - 48.0
   * - ``_106639_/Y`` (NAND2x1), wire and cell
     - 105.6
     - 47.8
   * - ``place3984/Y``, the 62-load buffer after it
     - arrival 1196.9
     - arrival 1187.0
   * - data arrival at ``u_csr.stage_data[175]/D``
     - 1313.8
     - 1303.9
   * - slack
     - +4.9
     - +15.3

The repeater gained 10.4 ps at SS, and the endpoint is still the block's worst. The rest of the path is as in release 1.0, and the 62-load buffer ``place3984`` (88.6 ps with its wire) was left alone.

Release run
-----------

One ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean clone of commit f42951f with an empty build folder (the sixth release run), then ``make handoff`` and ``make handoff-eco``. Release 1.0's database was built first; its ``14_eco.def`` is byte for byte the fifth release run's. The ECO stages then ran on it while release 1.0 was judged.

- Release 1.0: ``SIGNOFF PASS edenton_mds: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``, and every one of our own checks passed.
- Release 1.1: ``SIGNOFF PASS edenton_mds_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record``, with equivalence against the patched RTL's netlist (compared with ``scan_en`` = 0, the scan outputs left out, as in release 1.0) and the frozen comparison both passing.
- Our own checks passed on both databases (``make -k checks`` and ``make eco-checks``), the rule report after the idle-power check in each (``runs/excerpts/eco_rules.txt``).
- ``make handoff`` and ``make handoff-eco`` built both folders (35 files each). ``scripts/check_lef.py`` passed both abstracts (0 reserved tracks covered, 0 pins crowded, both supply pins present), and plain OpenSTA on each folder gave sign-off's slack (+4.926 ps and +15.252 ps of setup in ``func`` at SS).
- ``runs/eco_cells.jpg`` was drawn afterwards by ``eco/image.tcl`` (added after f42951f) on the run's ECO database, and ``runs/eco_trunk.jpg`` is the run's own trunk picture.
- The run took 2 h 49 min to both verdicts and 9 min more for the two folders. Release 1.0's ``final.odb`` has the fifth release run's hash (``18067a7c...``), and release 1.1's (``75cddf0a...``) equals that of the ECO trials on a copy of the fifth run's database.

The seventh release run repeated the same commands from a clean clone of 2d6dae3 (f42951f with the records and the picture script after it) on a replaced machine with an empty ``/var/cache``. It gave the same two verdict lines, every own check passed on both databases, and both hand-off folders were built, with ``check_lef.py`` and plain OpenSTA passing on each. Both ``final.odb`` files have the sixth run's hashes (``18067a7c...`` and ``75cddf0a...``), and ``--record`` left ``runs/signoff.csv`` unchanged, so every figure recorded there (worst setup slack +4.926 and +15.252 ps among them) equals the sixth run's. It took 3 h 3 min to both verdicts and 14 min more for the two folders; the gate-level idle-power simulation of the ECO database alone took 50 min.

.. list-table::
   :header-rows: 1

   * - Figure (sixth release run)
     - Release 1.0
     - Release 1.1
   * - setup slack, func, SS / TT / FF (ps)
     - +4.9 / +175.1 / +249.1
     - +15.3 / +175.5 / +248.9
   * - hold slack, func, SS / TT / FF (ps)
     - +10.3 / +16.6 / +10.1
     - +10.1 / +16.8 / +10.1
   * - cells synthesized / placed
     - 65,409 / 67,896
     - 65,559 / 67,931
   * - router and DRC markers (stock classes)
     - 0, 0 (40,850)
     - 0, 0 (40,928)
   * - coverage, lines / branches
     - 99.6% / 98.2%
     - 99.4% / 98.0%
   * - mutants, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - cells added / removed / resized / moved (frozen)
     - not applicable
     - 168 / 133 / 0 / 0
   * - nets rerouted (frozen)
     - not applicable
     - 588
   * - core clock trunk shapes off M6 and M7 (rule report)
     - 0
     - 0

Goals of the ECO configuration, from the patch's own size: at most 206 cells added (the 164 copied cells and the repeater, with a quarter of the copy on top for the repairs), none moved, and at most 832 nets rerouted (the 416 nets whose pins the ECO stage changes, and as many again for neighbours that the router moves). The run added 168 cells: 164 copied, the repeater and 3 buffers of the repair round (2 for slew, 1 for hold). The ECO stage changed the pins of 416 nets and the repair round those of 5, and the frozen comparison counts 588 nets whose wires differ from release 1.0's. The repair round resized no released cell, and the incremental routing left the trunk on M6 and M7 with 0 shapes off them.

What was not checked, and weaknesses
------------------------------------

- The frozen comparison's ``except`` lists the 133 removed cells by name, written from one run's list by ``eco/frozen_except.py``. A flow change that renames release 1.0's cells needs the list written again.
- The ECO stage adds its repeater by instance name (``place3997`` into ``_106639_``), and stops if release 1.0's database lacks them.
- ABC's SAT sweeping is bounded (10,000 conflicts a pair). An undecided pair only enlarges the copy, and sign-off's equivalence check is what proves the result.
- The branch of the CSR that sends a statistics write again after a merge took its write cycle can no longer be reached, because ``STATS_BUSY`` now covers every drain. Its lines are newly uncovered and mutant 26 sits there (``runs/eco_bench.rst``). The interface sentence on such a write still stands.
- ``pending`` in the statistics follows ``busy_hold``, so a variance read at a rise also waits through a drain without a merge. Every bench run passes; no run measures that wait.
- The worst setup path at SS is still ``u_csr.stage_data[175]``, now with +15.3 ps.
