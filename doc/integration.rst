Integration notes
=================

Edenton-MDS is delivered as one hardened block, ``edenton_mds``, with its GDS, LEF abstract, Liberty views at the slow and fast corners, netlist, parasitics and the SDC of each mode. ``make handoff`` collects them from the final database into one folder, which is described below. These notes give what the chip level must provide and what it can rely on. The interface note gives the function at the ports. The figures below are release 1.x's where they name a 1.x release run, and the section on release 2.0 at the end gives what the 1 GHz speed grade changes.

Pins
----

The die is 152.604 x 243.000 um, portrait, with the core 1.080 um inside every edge. Every signal pin is 0.024 um wide and reaches 0.300 um in from the die edge, on M4 along the west and east edges and on M5 along the south edge. The north edge has no pins. Positions are pin centres from the die origin. Buses start with their highest bit at the north end of the west and east edges and at the west end of the south edge. The pitch is 1.008 um on the west and east edges and 0.624 um on the south edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Centres (um)
     - Budget outside the block in ``func``, max / min
   * - west
     - M4
     - ``core_clk``
     - y 80.364
     - clock
   * - west
     - M4
     - ``core_rst_n``
     - y 79.356
     - 500 / 50 ps input, bounded to one core period (1,000 ps in release 2.0, 1,111 ps in release 1.x)
   * - west
     - M4
     - ``smp_gate``, ``smp_zone[7:0]``, ``smp_data1[5:0]``, ``smp_data0[5:0]``
     - y 78.348 down to 58.188
     - 500 / 50 ps input
   * - east
     - M4
     - ``rec_valid``, ``rec_ready``
     - y 72.300, 71.292
     - 560 / 0 ps output, 560 / 50 ps input
   * - east
     - M4
     - ``rec_data[63:0]``
     - y 70.284 down to 6.780
     - 560 / 0 ps output
   * - south
     - M5
     - ``apb_pclk``
     - x 5.052
     - clock
   * - south
     - M5
     - ``apb_presetn``
     - x 5.676
     - 2.2 ns / 50 ps input, bounded to 5,000 ps
   * - south
     - M5
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[15:0]``, ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``
     - x 6.300 to 41.868
     - 2.2 ns / 50 ps input
   * - south
     - M5
     - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``
     - x 42.492 to 63.708
     - 2.2 ns / 0 ps output
   * - south
     - M5
     - ``scan_en``, ``scan_in[8:0]``
     - x 64.332 to 69.948
     - 500 / 50 ps input
   * - south
     - M5
     - ``scan_out[8:0]``
     - x 70.572 to 75.564
     - 560 / 0 ps output

In the ``shift`` mode every port has 2.0 ns of input and output delay (min 50 ps for inputs and 0 for outputs). The two resets are asynchronous at the pin, so they are bounded to one period of their clock instead of being timed to an edge. Signals use M1 to M7 inside the block, and M8 and M9 carry the supply mesh.

Clocks
------

``core_clk`` is the sample clock divided by two. The divider lies outside the block, so the chip delivers the divided clock at the ``core_clk`` pin, and the equalizer's samples must be launched from that clock or its phase at the boundary.

``apb_pclk`` is asynchronous to ``core_clk``, and with both resets at their least pulse of 4 cycles the block works while the ``apb_pclk`` period lies between one and 5.5 ``core_clk`` periods (1.0 to 5.5 ns at 1 GHz, 1.11 to 6.11 ns at 900 MHz), which holds the rated 5 ns at both rates. The core shows a 4-cycle reset to the APB side for 11 ``core_clk`` cycles, which must span two ``apb_pclk`` edges, and the core can still take a request that a 4-cycle APB reset has cut, dropping its idle flag within 3 ``core_clk`` cycles of the request's rise, which must happen before the APB side samples that flag again 5 ``apb_pclk`` cycles after the rise. The range keeps a margin on both conditions. It counts cycles at the block's clock pins and takes every crossing path to arrive within one period of its destination clock. The delivered SDC bounds the paths into ``apb_pclk`` at 5 ns, so an ``apb_pclk`` faster than 200 MHz needs them timed again at its own period.

In the ``shift`` mode both clocks run at 10 ns and the tester holds ``scan_en`` at 1. The shift SDC holds the SE pin of every scan flop at 1 instead and leaves the clock gates' test enables free, because OpenSTA passes no clock edge through an ICG whose test enable is held at 1. The hand-off's shift SDC, its shift timing views and the plain OpenSTA check therefore time every chain link, into and out of the registers behind clock gates as well.

The insertion delays below are from the fifth release run (commit 5776233), measured by our clock report on its final database as the latest rising arrival at each register clock pin at SS, with the SDC's derates.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Registers
     - Insertion at SS
     - Mean at SS
     - Latency to model at the ports
   * - ``core_clk``
     - 1,111 ps
     - 4,838
     - 228.9 to 335.2 ps
     - 286.0 ps
     - 286 ps
   * - ``core_clk``, ``smp_*`` input registers
     -
     - 104
     - 294.1 to 334.2 ps
     - 298.3 ps
     -
   * - ``core_clk``, ``rec_*`` output registers
     -
     - 54
     - 281.9 to 334.3 ps
     - 298.1 ps
     -
   * - ``apb_pclk``
     - 5,000 ps
     - 99
     - 89.2 to 96.4 ps
     - 92.5 ps
     - 93 ps

The port budgets are counted from the mean arrival at the block's registers, so the chip models each port as clocked that long after the edge at the block's clock pin. The registers next to the west ports are clocked 12.3 ps after the mean on average, and those next to the east ports 12.1 ps after it.

Resets
------

``core_rst_n`` and ``apb_presetn`` are active low and may change asynchronously. Each passes its own two-flop synchronizer, which carries both edges, so the registers of its domain are reset from the third edge of their clock after the fall until the second edge after the rise. A pulse must last at least 4 cycles of its clock. Either reset may be applied alone, in any order.

.. list-table::
   :header-rows: 1

   * - Reset applied alone
     - Its own domain
     - The other domain
   * - ``core_rst_n``
     - Every core register returns to its reset value. The defect map is empty, the capture is neither armed nor frozen and ``HOLD`` is 0, the profile is not valid and its stage is empty, ``rec_valid`` is low and samples are ignored. The contents of the SRAMs are kept. After the rise, a sector begins only once ``smp_gate`` has been seen low.
     - APB transfers complete at once with ``apb_pslverr``, including one that was waiting for the core. The core holds the notice of its reset 8 cycles past the reset's end, so even a 4-cycle reset is seen by the APB side, which then sees the end within 5 ``apb_pclk`` cycles. Later accesses complete normally.
   * - ``apb_presetn``
     - The APB side returns to idle, and ``apb_pready`` and ``apb_irq`` are low.
     - The core finishes any access that it has already seen, drops its acknowledge and carries on with the sector. A write cut short this way has either taken effect or not. After the rise, the first access may wait until the core has dropped its acknowledge.

The tester holds both resets inactive while the chains shift.

Port timing
-----------

The budgets in the pin table are counted from the mean clock arrival at the block's registers. Inputs are timed with a BUFx4_ASAP7_75t_L driver and outputs with a 4 fF load.

How the budgets count from the mean clock arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project SDC takes the reference of every port delay from the sign-off tool's SDC helper, ``at_mean_arrival``, once the clock tree is built. The helper works as follows:

- It takes the clock pin of every register on the clock. Clock gates and the SRAMs are left out.
- The latency of each pin is taken midway between its earliest and latest arrival, so the early and late derates average out, and the mean over all pins is the clock's mean arrival at that corner.
- The register whose rising-edge latency lies nearest that mean becomes the reference, and each delay is set with ``-clock`` and ``-reference_pin`` on its clock pin. A budget then counts from the clock edge at that register, at whatever corner is timed.
- Before the tree is built the helper gives only ``-clock``, with an ideal clock.

An input budget of 500 ps therefore means that the data must be stable at the pin at most 500 ps after the clock edge reaches the block's average register. An output budget of 560 ps leaves the chip 560 ps from the pin to its own register, counted against the next edge at the same reference.

Sign-off reads the SDC after the extracted parasitics, so the reference is chosen on extracted wires. The stand-alone SDC is written in the same order, one file for each mode and corner, because the chosen register depends on the corner. Each file names its registers and needs nothing from the sign-off installation. On the final database of the fifth release run (5776233) ``at_mean_arrival`` chose:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - ``core_clk`` reference
     - ``apb_pclk`` reference
     - Mean arrival, ``core_clk`` / ``apb_pclk``
   * - ``func``, SS
     - ``u_datapath.u_defect_detector.start_pipe[62]/CLK``
     - ``u_apb.req_wdata[5]/CLK``
     - 267.2 / 86.0 ps
   * - ``func``, FF
     - ``u_datapath.u_branch_metric.square0[58]/CLK``
     - ``u_apb.state[2]/CLK``
     - 158.6 / 51.0 ps
   * - ``shift``, SS
     - ``u_input.sector_zone[7]/CLK``
     - ``u_apb.req_wdata[5]/CLK``
     -
   * - ``shift``, FF
     - ``u_input.in_valid/CLK``
     - ``u_apb.state[2]/CLK``
     -

At SS the stand-alone SDC gives the same worst and total setup and hold slack as the project SDC, and the same slack at the 50 worst endpoints of each path group, which ``make handoff`` checks. It then times the folder once more in plain OpenSTA, from its netlist, parasitics and SDC with the kit's Liberty at SS, and the worst and total slack of each mode must again be the project's. In ``func`` both gave +4.926 ps of setup and +10.266 ps of hold slack on the fifth release run (5776233), the figures that sign-off recorded.

Note that the views sessions read the SDC before the parasitics, so their reports and timing models count the port budgets from registers chosen on cell delays alone. Their ``func`` hold slack at SS was +10.32 ps on the fifth release run (5776233), against sign-off's +10.27 ps, and the reports in the hand-off folder come from those sessions.

Supplies
--------

The block has one supply domain. VDD and VSS are its M9 straps, which run north to south over the whole core and are the block's only supply pins. The chip grid must connect to every strap.

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Straps
     - Width and pitch
     - Strap centres (um)
     - Voltage
   * - ``VDD``
     - M9
     - 14
     - 1.600 um, 10.240 um
     - x 8.760 to 141.880
     - 0.7 V nominal, 0.63 V at SS
   * - ``VSS``
     - M9
     - 15
     - 1.600 um, 10.240 um
     - x 3.640 to 147.000
     - 0 V

Each strap spans y 1.071 to 241.929 um. The block's own static IR drop is 2.26% of VDD (15.8 mV) per rail in every release run, with every SRAM drawing 4 mW. That power is an estimate (see "Memories"), so the drop is an estimate too. Sign-off judged it against the full 3% (21 mV). At the chip level the drop of the chip grid adds to the block's, so the 3% is shared between the levels. The block's share is 2.26%, and if the chip keeps 3% for both together, its own grid may drop at most 0.74% (5.2 mV) up to the M9 straps.

Reserved tracks
---------------

Every fourth M6 and M7 track, counted from the die origin, is left free of block shapes, so the chip can route its own feedthroughs across the block on those tracks. The block takes these tracks off its routing grid and covers each with an obstruction one wire wide (0.032 um) along the whole die. No wire, via or strap of the block comes within a wire width and its spacing of a reserved track. The M6 and M7 supply stacks are placed between them. The rule report found no block shape on any of the 1,545 reserved tracks in release 2.0's third run or in release 2.1's release runs of edc8462 and 98f942d.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Track pitch
     - Block tracks (um from the die origin)
     - Reserved track centres (um)
     - Reserved tracks
   * - M6
     - horizontal
     - 0.064 um
     - y 0.016 + 0.064 n
     - y 0.208 + 0.256 k (n = 3, 7, 11 and so on)
     - 949
   * - M7
     - vertical
     - 0.064 um
     - x 0.016 + 0.064 n
     - x 0.208 + 0.256 k (n = 3, 7, 11 and so on)
     - 596

The reserved tracks line up with the chip's only when the two track grids coincide. The chip must therefore place the block in R0, with its origin a whole multiple of 0.256 um (four track pitches) in x and in y from the chip's M6 and M7 track origin, and count its feedthrough tracks from that origin in the same way. A mirrored or rotated block does not work, because the die is not a whole number of track pitches (2,384.44 in x and 3,796.88 in y), so its reserved tracks would fall between the chip's tracks.

The abstract leaves every reserved track open (see "Hand-off folder"), and ``scripts/check_lef.py`` fails on one that covers a reserved track.

Scan
----

Scan is full, with nine chains. Every scan flop is an SDFHx1, and every flop of the design is on a chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Flops (release run)
     - ``scan_in`` to ``scan_out``
   * - 0, 2, 4, 6
     - ``core_clk``
     - ``scan_in[0]`` to ``scan_out[0]``, and so on
     - 604 each
     - not inverted
   * - 1, 3, 5, 7
     - ``core_clk``
     - ``scan_in[1]`` to ``scan_out[1]``, and so on
     - 603 each
     - inverted
   * - 8
     - ``apb_pclk``
     - ``scan_in[8]`` to ``scan_out[8]``
     - 99
     - inverted

The SDFHx1 has only an inverted output (QN), and the stitching stage links each flop's QN to the next flop's scan input. A bit is therefore inverted at every flop that it leaves. The flop at position n from ``scan_in`` holds the ``scan_in`` bit inverted n - 1 times, and ``scan_out`` gives the last flop's bit inverted once more, so a bit shifted through a chain of odd length comes out inverted and through one of even length does not.

The stitching stage writes each chain, from ``scan_in`` to ``scan_out`` with its flops by instance name, into ``scan_chains.txt`` in the build folder (``build/flow/scan_chains.txt``). Chain lengths and order change with every run, so pattern generation must read that file from the release run.

Memories
--------

The block contains ten SRAMs, placed as follows.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Words x bits
     - Place
   * - ``u_profile0..2``
     - fakeram_256x64
     - 256 x 64
     - stacked on the west edge, north half
   * - ``u_stats0..2``
     - fakeram_256x128
     - 256 x 128
     - north edge, west of the defect map
   * - ``u_defect_map``
     - fakeram7_2048x39
     - 2,048 x 39
     - north-east corner
   * - ``u_delay_line``
     - fakeregfile_64x64
     - 64 x 64
     - west edge, below the profile stack
   * - ``u_capture0..1``
     - fakeram_256x64
     - 256 x 64
     - south edge, east half

The SRAM views limit what the block's figures mean:

- The Liberty views are typical only. The block is timed with them at every corner, with a 10% cell derate instead of 5%, so a clock-to-output of 218 ps counts as 240 ps. Slack on paths into and out of the SRAMs at SS and FF rests on that derate.
- The SRAM power does not come from the views. Sign-off counts every SRAM at 4 mW, an estimate. In the fifth release run the block drew 76.4 mW on the workload at TT, of which 65.5 mW is the SRAM estimate, and the IR drop above uses the same 4 mW.
- The statistics memories hold no defined contents after power-up, and both resets keep every SRAM's contents.

Timing, power and IR drop must be checked again at the chip level once the SRAMs have views at every corner with their own power.

Hand-off folder
---------------

``make handoff`` builds ``build/handoff/`` from ``build/flow/final.odb`` after the final database, the GDS and the views, and after ``signoff run`` on the same database. It stops if the sign-off report names another database. ``README.txt`` in the folder gives the database's hash and the hash of every file.

``make handoff-eco`` builds the same folder for release 1.1 in ``build/handoff_eco/``, from ``build/eco/final.odb``, its views, the sign-off run of ``signoff/edenton_mds_eco.toml`` and our checks on that database.

.. list-table::
   :header-rows: 1

   * - Path
     - Contents
   * - ``edenton_mds.gds``, ``edenton_mds.lef``
     - layout and abstract, the abstract open on every reserved M6 and M7 track and around every pin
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

The abstract obstructs M1 to M9 over the whole block except the reserved M6 and M7 tracks, each left open by its half width and spacing (0.048 um either side of the centre), and except the pins. The supply pins are open on M9, where the obstruction keeps 1.000 um clear of every VDD and VSS strap, and each signal pin is left open on its own layer (M4 or M5) with 0.072 um around it. Each clearance is the widest spacing of its layer in the technology LEF, because the kit sets ``USEMINSPACING OBS OFF`` and the obstruction then counts as wide metal. ``scripts/check_lef.py`` fails on an abstract whose obstruction covers a reserved track or comes within that clearance of a pin, and on one without the VDD and VSS pins.

Release 1.1
-----------

Release 1.1 is an ECO on release 1.0's final database, and the block's ports, pins, outline, clock tree and the place of every release 1.0 cell are unchanged. It changes one status bit and the wait of statistics accesses:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - ``STATUS.STATS_BUSY``
     - high from a recorded sector's fall to the end of its merge, but only when ``CTRL.STATS_EN`` was set at the fall
     - high from every recorded sector's fall to the end of its drain, and on to the end of its merge when there is one
   * - APB statistics access in a drain
     - served at once when ``STATS_EN`` was clear at the fall, even if a merge followed
     - waits while ``STATS_BUSY`` is high, so it returns the merged row or lands after the merge
   * - Ports, register map, reset values
     - as in the interface note
     - unchanged

The ECO replaces the input logic of 57 registers (``busy_hold`` of the statistics, two bits of the CSR state, bit 3 of the read data and the registered statistics access). In the sixth release run (f42951f) it added 168 cells (164 copied from the patched netlist, one setup repeater and 3 slew and hold buffers), removed 133 that drove only the old logic, and rerouted 588 nets. Sign-off's frozen comparison against release 1.0's final database found no release 1.0 cell moved or resized, and the same ports, pin shapes, pin order, outline and clock tree. Its equivalence check proved the ECO database against the patched RTL's netlist. Setup slack at SS went from +4.9 ps to +15.3 ps and hold slack at FF stayed at +10.1 ps. The scan chains are those of release 1.0, since the ECO added no register, so ``scan_chains.txt`` of release 1.0's build serves both releases.

Release 2.0
-----------

Release 2.0 is the 1 GHz speed grade and goes into the chip in release 1.1's place. The chip changes its clock and its timing views. Everything at the block's boundary that is physical stays as it was:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 2.0
   * - ``core_clk`` period
     - 1,111 ps (900 MHz)
     - 1,000 ps (1 GHz), the 2.0 GS/s sample clock divided by two
   * - Port budgets outside the block
     - west 500 ps, east 560 ps, APB 2,200 ps
     - unchanged, so 470 and 410 ps are left inside at the west and east edges
   * - Core reset and APB-to-core crossing bounds
     - 1,111 ps
     - 1,000 ps
   * - Timing views, SDC, SPEF
     - at 1,111 ps
     - new, at 1,000 ps, from the release 2.0 database
   * - SRAM power for the IR estimate
     - 4 mW each
     - 4.5 mW each (4 mW scaled to 1 GHz and rounded up), still an estimate
   * - Outline, pin positions, layers and order, M8 and M9 supply straps
     - as in "Pins" and "Supplies"
     - unchanged
   * - Cycle behaviour at the ports, register map, reset values
     - as in the interface note
     - unchanged, checked by release 1.1's bench
   * - Scan chains
     - 9 chains, 603 or 604 flops on ``core_clk`` and 99 on ``apb_pclk``
     - 9 chains, 612 or 613 flops on ``core_clk`` and 99 on ``apb_pclk``, so pattern generation must read the release 2.0 build's ``scan_chains.txt``

The figures are from release 2.0's third release run (62650cc), from sign-off's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (seventh release run)
     - Release 2.0 (third release run)
   * - Setup slack, ``func``, SS / TT / FF
     - +15.3 / +175.5 / +248.9 ps
     - +34.8 / +147.2 / +202.0 ps
   * - Hold slack, ``func``, SS / TT / FF
     - +10.1 / +16.8 / +10.1 ps
     - +16.4 / +17.1 / +10.1 ps
   * - Clock insertion and skew at SS
     - 268 ps, 101 ps
     - 266 ps, 88 ps
   * - Registers on port paths, furthest from the mean clock arrival (limit 5% of the period)
     - 47.1 ps
     - 36.2 ps
   * - Static IR drop per rail
     - 2.26% (15.8 mV) at 4 mW per SRAM
     - 2.52% (17.7 mV) at 4.5 mW per SRAM
   * - Power, workload at TT
     - 76.4 mW (65.5 mW SRAM estimate)
     - 85.6 mW (73.2 mW SRAM estimate)

The pin comparison of our floorplan check (``pins/release``, in CI on the placed database of 62650cc) found every one of the 203 signal pins as in release 1.1's abstract, by name, direction, layer and rectangle within 1 nm, in the same order along each edge, on the same die of 152.604 x 243.000 um. The supply pins of the third run's abstract (14 VDD and 15 VSS straps on M9) equal release 1.1's rectangle for rectangle, compared once on the two abstracts and not by a committed check. If the chip keeps 3% of IR drop for both levels, its own grid may now drop at most 0.48% (3.3 mV) up to the M9 straps.

``make handoff`` built the release 2.0 folder from the third run's database (``final.odb`` sha256 7c9f71eb...). Its abstract passed ``scripts/check_lef.py``, its plain OpenSTA check gave the sign-off slack, and its rule report gives an idle-to-full-load power of 8.2% at SS. Its README states sign-off's verdict, OPEN.

Release 2.1
-----------

Release 2.1 replaces release 2.0 in the same slot. It mends three behaviours at the ports, and the interface note gives the figures that moved: an APB profile access is served when the running load ends and a pending load waits for it at most 4 cycles, both halves of ``SECTORS`` and the drop events change two cycles after the rise cycle, and an access that a core reset meets while its answer crosses back completes with ``apb_pslverr``. The block was laid out anew in the same outline. The floorplan check's pin comparison (in CI, on the placed database) found all 203 signal pins as in release 1.1's abstract, and the new abstract has 14 VDD and 15 VSS straps on M9, the counts of release 2.0's abstract (their rectangles were not compared). The scan chains keep their lengths (612 or 613 flops on ``core_clk`` and 99 on ``apb_pclk``), but their order comes from the new placement, so pattern generation must read release 2.1's ``scan_chains.txt``. The stand-alone shift SDC now times every register, those behind clock gates included (see "Clocks").

The figures are from release 2.1's release run of 98f942d, from sign-off's report and the hand-off folder:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (third release run)
     - Release 2.1 (release run of 98f942d)
   * - Setup slack, ``func``, SS / TT / FF
     - +34.8 / +147.2 / +202.0 ps
     - +12.3 / +153.0 / +199.8 ps
   * - Hold slack, ``func``, SS / TT / FF
     - +16.4 / +17.1 / +10.1 ps
     - +18.0 / +17.0 / +10.0 ps
   * - Clock insertion and skew at SS
     - 266 ps, 88 ps
     - 269 ps, 72 ps
   * - Registers on port paths, furthest from the mean clock arrival (limit 5% of the period)
     - 36.2 ps
     - 28.3 ps
   * - Static IR drop per rail at 4.5 mW per SRAM
     - 2.52% (17.7 mV)
     - 2.52% (17.7 mV)
   * - Power, workload at TT
     - 85.6 mW
     - 85.5 mW
   * - Unconstrained endpoints in the stand-alone ``shift`` SDC at SS
     - not counted
     - 0

``make handoff`` built the release 2.1 folder from the database of the release run of 98f942d (``final.odb`` sha256 8b6f82ce...), in its clone moved to 72bb787, whose rule report also measures the trunk's double spacing. Its abstract passed ``scripts/check_lef.py``, and its plain OpenSTA check gave the sign-off slack in both modes with no unconstrained endpoint (+12.263 ps setup and +18.031 ps hold in ``func`` at SS). Its README states sign-off's verdict, OPEN, and the rule report's, PASS. The rule report found no block shape on a reserved track, no trunk shape below M6 outside the 1 um pin windows, no shape of another net closer than 0.064 um to the trunk on M6 and M7, and no padding miss. The folder of the release run of edc8462, whose rule report failed on 15 trunk shapes on M2 to M5, is replaced by this one.


Release 2.2
-----------

Release 2.2 replaces release 2.1 in the same slot. It mends two behaviours of the defect map, so that the interface's sentences hold as they stand: a record that finds 2,048 records waiting is dropped and counted and changes no row of the map, so every waiting record reaches the east port and a map read returns the record kept in its row, and an APB map read is served in its fourth cycle at the latest. In release 2.1 a dropped record was written into the row of the oldest waiting record, and a map read could be served in its fifth cycle. Firmware that reads map rows after an overflow, or counts records east against ``MAP_DROPS``, now sees the same totals. The block was laid out anew in the same outline. The floorplan check's pin comparison (in CI, on the placed database) found all 203 signal pins as in release 1.1's abstract, and the new abstract has 14 VDD and 15 VSS straps on M9, the counts of release 2.1's abstract (their rectangles were not compared). The scan chains keep their lengths (612 or 613 flops on ``core_clk`` and 99 on ``apb_pclk``), but their order comes from the new placement, so pattern generation must read release 2.2's ``scan_chains.txt``.

The figures are from release 2.2's release run of f8fa068, from sign-off's report and the hand-off folder:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (release run of 98f942d)
     - Release 2.2 (release run of f8fa068)
   * - Setup slack, ``func``, SS / TT / FF
     - +12.3 / +153.0 / +199.8 ps
     - +19.0 / +141.5 / +173.2 ps
   * - Hold slack, ``func``, SS / TT / FF
     - +18.0 / +17.0 / +10.0 ps
     - +21.6 / +16.2 / +10.0 ps
   * - Clock insertion and skew at SS
     - 269 ps, 72 ps
     - 270 ps, 89 ps
   * - Registers on port paths, furthest from the mean clock arrival (limit 5% of the period)
     - 28.3 ps
     - 31.0 ps
   * - Static IR drop per rail at 4.5 mW per SRAM
     - 2.52% (17.7 mV)
     - 2.52% (17.7 mV)
   * - Power, workload at TT
     - 85.5 mW
     - 85.6 mW
   * - Unconstrained endpoints in the stand-alone ``shift`` SDC at SS
     - 0
     - 0

``make handoff`` built the release 2.2 folder from the database of the release run of f8fa068 (``final.odb``, a link to ``16_eco.odb``, sha256 46c35146...), in the same clone. Its abstract passed ``scripts/check_lef.py``, and its plain OpenSTA check gave the sign-off slack in both modes with no unconstrained endpoint (+19.040 ps setup and +21.562 ps hold in ``func`` at SS). Its README states sign-off's verdict, OPEN, and the rule report's, PASS. The folder of release 2.1 is replaced by this one.
