Integration notes
=================

Edenton-MDS is delivered as one hardened block, ``edenton_mds``, with its GDS, LEF abstract, Liberty views at the slow and fast corners, netlist, parasitics and the SDC of each mode. ``make handoff`` collects them from the final database into one folder, which is described below. These notes give what the chip level must provide and what it can rely on. The interface note gives the function at the ports.

Clocks and resets
-----------------

- ``core_clk`` is the sample clock divided by two, 900 MHz. The divider lies outside the block, so the chip must deliver the divided clock itself at the ``core_clk`` pin, and the equalizer's samples must be launched from that clock or its phase at the boundary.
- ``apb_pclk`` is 200 MHz and asynchronous to ``core_clk``. The block synchronizes everything that crosses, so the chip needs no relation between the two.
- ``core_rst_n`` and ``apb_presetn`` are active low and may change asynchronously. Each must stay low for at least 4 cycles of its clock, and both its edges pass its own two-flop synchronizer inside the block, so the block enters reset two cycles after the fall. Either reset may be applied alone, as the interface note describes.
- In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` held at 1. The tester holds both resets inactive while the chains shift.

Port timing
-----------

The budgets are counted from the mean clock arrival at the block's registers, as the block's SDC states through ``at_mean_arrival``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Budget outside the block
   * - west
     - ``smp_*``, ``core_rst_n``
     - 500 ps input delay (min 50 ps)
   * - east
     - ``rec_data``, ``rec_valid``, ``rec_ready``
     - 560 ps output and input delay (min 0 and 50 ps)
   * - south
     - ``apb_*``
     - 2.2 ns input and output delay
   * - south
     - ``scan_*``
     - 2.0 ns in ``shift``, and at rest in ``func``

Inputs are timed with a BUFx4_ASAP7_75t_L driver and outputs with a 4 fF load.

How the budgets count from the mean clock arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project SDC takes the reference of every port delay from the sign-off tool's SDC helper, ``at_mean_arrival``, once the clock tree is built. The helper works as follows:

- It takes the clock pin of every register on the clock. Clock gates and the SRAMs are left out.
- The latency of each pin is taken midway between its earliest and latest arrival, so the early and late derates average out, and the mean over all pins is the clock's mean arrival at that corner.
- The register whose rising-edge latency lies nearest that mean becomes the reference, and each delay is set with ``-clock`` and ``-reference_pin`` on its clock pin. A budget then counts from the clock edge at that register, at whatever corner is timed.
- Before the tree is built the helper gives only ``-clock``, with an ideal clock.

An input budget of 500 ps therefore means that the data must be stable at the pin at most 500 ps after the clock edge reaches the block's average register. An output budget of 560 ps leaves the chip 560 ps from the pin to its own register, counted against the next edge at the same reference.

Sign-off reads the SDC after the extracted parasitics, so the reference is chosen on extracted wires. The stand-alone SDC is written in the same order, one file for each mode and corner, because the chosen register depends on the corner, and in ``shift`` the registers behind clock gates take no clock edge. Each file names its registers and needs nothing from the sign-off installation. On the final database of the third routed run the helper chose:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - ``core_clk`` reference
     - ``apb_pclk`` reference
     - Mean arrival, ``core_clk`` / ``apb_pclk``
   * - ``func``, SS
     - ``u_datapath.u_branch_metric.energy0[35]/CLK``
     - ``u_apb.req_wdata[12]/CLK``
     - 267.3 / 85.5 ps
   * - ``func``, FF
     - ``u_datapath.u_branch_metric.energy0[33]/CLK``
     - ``u_apb.req_wdata[15]/CLK``
     - 158.0 / 50.9 ps
   * - ``shift``, SS
     - ``u_input.sector_samples[1]/CLK``
     - ``u_apb.req_wdata[12]/CLK``
     - 283.1 / 85.5 ps
   * - ``shift``, FF
     - ``u_input.sector_samples[12]/CLK``
     - ``u_apb.req_wdata[15]/CLK``
     - 167.8 / 50.9 ps

At SS the stand-alone SDC gives the same worst and total setup and hold slack as the project SDC, and the same slack at the 50 worst endpoints of each path group, which ``make handoff`` checks. It then times the folder once more in plain OpenSTA, from its netlist, parasitics and SDC with the kit's Liberty at SS, and the worst and total slack of each mode must again be the project's. In ``func`` both gave +5.780 ps of setup and +11.806 ps of hold slack on the third routed run, the figures that sign-off recorded.

Note that the views sessions read the SDC before the parasitics, so their reports and timing models count the port budgets from registers chosen on cell delays alone. Their ``func`` hold slack at SS is +9.151 ps, 2.7 ps below sign-off's, and the reports in the hand-off folder come from those sessions.

Physical
--------

- The outline is a portrait rectangle with height 1.6 times its width, the long side running north to south. The ``smp_*`` pins and ``core_clk`` are on the west edge, ``rec_*`` on the east edge, and ``apb_*`` and ``scan_*`` on the south edge, all on M4 and M5.
- Signals use M1 to M7 inside the block. M8 and M9 carry the block's supply mesh, and the VDD and VSS pins are the M9 straps.
- Every fourth M6 and M7 track, counted from the die origin, is left free of block shapes, so the chip can route its own feedthroughs across the block on those tracks. The chip must place the block so that its origin falls on the chip's track grid, or the reserved tracks will not line up.
- The block's own static IR drop is judged against the full 3% per rail. At the chip level the drop of the chip grid adds to the block's, so the limit is shared between the levels, and the chip must leave the block the share that its sign-off used.

Test
----

Scan is full, with 9 chains: ``scan_in[7:0]`` to ``scan_out[7:0]`` on ``core_clk`` and ``scan_in[8]`` to ``scan_out[8]`` on ``apb_pclk``. The chains invert at every flop, because the scan flops have only an inverted output, so a pattern comes out inverted when a chain has an odd length. The chain lengths are written by the stitching stage into ``build/flow/scan_chains.txt``.

Hand-off folder
---------------

``make handoff`` builds ``build/handoff/`` from ``build/flow/final.odb`` after the final database, the GDS and the views, and after ``signoff run`` on the same database. It stops if the sign-off report names another database. ``README.txt`` in the folder gives the database's hash and the hash of every file.

.. list-table::
   :header-rows: 1

   * - Path
     - Contents
   * - ``edenton_mds.gds``, ``edenton_mds.lef``
     - layout and abstract, the abstract open on every reserved M6 and M7 track
   * - ``edenton_mds.v``, ``edenton_mds_power.v``
     - netlist, and netlist with supply connections
   * - ``liberty/``
     - timing models at SS and FF, marked as estimates through the SRAMs
   * - ``spef/``
     - parasitics for each corner
   * - ``sdc/``
     - stand-alone SDC for each mode and corner
   * - ``timing/``
     - summary, setup and hold paths, skew and electrical checks for each mode and corner
   * - ``ir/``
     - static IR drop of each rail, an estimate at 4 mW per SRAM
   * - ``rule_report.txt``
     - reserved tracks, clock trunk, padding and idle power, each with the database it was measured on

The abstract obstructs M1 to M9 over the whole block except the reserved M6 and M7 tracks, each left open by its half width and spacing (0.048 um either side of the centre). ``scripts/check_lef.py`` fails on an abstract whose obstruction covers one.
