Edenton-MDS specification
=========================

Edenton-MDS is the media defect scanner of a hard-drive read channel. It runs a data-dependent noise-predictive Viterbi detector on the equalizer's output, keeps per-head/zone noise statistics against its final decisions, and reports windows whose noise energy is far above the adapted variance. It is one flat block on ASAP7, timed at 1 GHz at the slow corner in release 2.0 (900 MHz in release 1.x), with ten SRAMs. What is seen at the ports and registers is in the interface note. This note gives the arithmetic, the pipeline, the memories and the physical plan.

The method follows the thesis "PRML Detection and Optimum Targets for Perpendicular Recording" (Section 5.3, Proposed Detector), in which the Viterbi branch metric is conditioned on the local data pattern, and the noise-predictive structure of "Perpendicular and Longitudinal Recording: A Signal-Processing and Coding Perspective" (Sections II and III).

Detection method
----------------

We use a primary target of memory one, ``s_k = G0*a_k + G1*a_{k-1}``, with bipolar data ``a = 2x - 1`` for bits ``x``, and a two-tap predictor whose taps depend on the data pattern, the ``PATTERN_BITS`` newest bits. With ``PATTERN_BITS`` = 2 (see "Sizing") there are 4 patterns, ``p_k = 2*x_k + x_{k-1}``. The whitened error of sample ``k`` is

    e_k = r_k - P1(p_k)*r_{k-1} - P2(p_k)*r_{k-2},   r_k = y_k - s_k

It depends on ``x_k`` to ``x_{k-3}``, which is one trellis branch ``b = 8*x_k + 4*x_{k-1} + 2*x_{k-2} + x_{k-3}`` with ``p = b >> 2``. The trellis state after sample ``k`` is ``4*x_k + 2*x_{k-1} + x_{k-2}``, so there are 8 states and 16 branches a sample. The branch metric is

    lambda_k = ((e_k**2 * IV(p_k)) >> 6) + LV(p_k)

so each pattern's error is weighted by its inverse variance and charged its log variance.

The error splits into a sample part ``W(p)`` and a branch constant ``M(b)``, both in units of 1/32:

    W32(p) = 32*y_k - P1(p)*y_{k-1} - P2(p)*y_{k-2}
    M32(b) = 32*s_k - P1(p)*s_{k-1} - P2(p)*s_{k-2}
    e_k    = sat31((W32(p) - M32(b) + 16) >>> 5)

where ``sat31`` clamps to -31 to 31 and ``>>>`` is an arithmetic shift. A sample needs one value of ``W`` per pattern (two products each) and the 16 constants ``M``, which the profile loader computes once per load. With 4 patterns the array has 16 whitening products a cycle, and with 8 it would have 32.

Word widths
-----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
     - Bits
   * - sample ``y``
     - -32 to 31
     - 6, signed
   * - ``G0``, ``G1``
     - -32 to 31
     - 6, signed
   * - ideal sample ``s``
     - -64 to 64
     - 8, signed
   * - ``P1``, ``P2`` (value / 32)
     - -32 to 31
     - 6, signed
   * - ``IV`` (value / 64), ``LV``
     - 0 to 63
     - 6, unsigned
   * - ``W32``
     - -3,072 to 3,072
     - 13, signed
   * - ``M32``
     - -6,144 to 6,144
     - 14, signed
   * - ``W32 - M32``
     - -9,216 to 9,216
     - 15, signed
   * - ``e``
     - -31 to 31
     - 6, signed
   * - ``e**2 * IV``
     - 0 to 60,543
     - 16
   * - ``lambda``
     - 0 to 1,008
     - 10
   * - radix-4 branch metric
     - 0 to 2,016
     - 11
   * - path metric
     - modulo 16,384
     - 14

The path metrics wrap, and two of them are compared by the sign of their 14-bit difference. This is exact while any two metrics being compared lie less than 8,192 apart. Any state reaches any other in two radix-4 steps, so the 8 metrics after an update lie within 2 x 2,016 = 4,032 of each other, and two candidates for one state differ by at most 3 radix-4 branches, 6,048. Both are below 8,192 for any sample values, including a defect burst at full scale. The reference model asserts the bound on every update.

Radix-4 trellis
---------------

Each cycle takes one pair, the earlier sample ``y0`` (time ``k+1``) and the later ``y1`` (time ``k+2``). From state ``S = 4*x_k + 2*x_{k-1} + x_{k-2}`` the input pair ``(u0, u1) = (x_{k+1}, x_{k+2})`` leads to ``S' = 4*u1 + 2*u0 + x_k``. The four predecessors of ``S'`` are ``4*(S' & 1) + j`` for ``j`` = 0 to 3, so there are 32 radix-4 branches. The branch of the earlier sample is ``b0 = 8*u0 + S`` and that of the later is ``b1 = 8*u1 + 4*u0 + 2*x_k + x_{k-1}``. The whitening uses the previous pair's samples as history, and at a sector's first pair the history samples are zero.

The add-compare-select of one cycle is

    PM'(S') = min over j of  PM(4*(S' & 1) + j) + lambda0(b0) + lambda1(b1)

where the least metric wins and, among equal metrics, the lowest ``j``. The path metrics are zero before a sector's first pair.

Each state keeps a 48-bit survivor, the decided bits along its path with the newest pair lowest. The update is ``surv'(S') = {surv(pred)[45:0], u0, u1}``, and all survivors are zero before the first pair. After the update for pair ``n``, the best state is the one with the least path metric (lowest index among equals), and bits [47:46] of its survivor are the decision for pair ``n - 23``: bit 47 for the earlier sample and bit 46 for the later.

After a sector's last pair the detector drains for 23 more steps, in which the path metrics hold and every survivor shifts up by two with zeros entering. The best state then stays the same, and the steps give the decisions for the last 23 pairs. A sector of ``N`` pairs gives exactly ``N`` decisions, for pairs 0 to ``N - 1``, and decisions whose pair number would be negative are not valid.

Residuals
---------

The residual unit recomputes ``r`` along the decided path, with the samples read from the delay line and the bits from the decision register, and gives each residual its decided pattern ``p_k``. Bits and residuals before a sector's first pair are zero, so ``x_{-1} = x_{-2} = x_{-3} = 0`` and ``r_{-1} = r_{-2} = 0``. Residuals are not clamped: ``r`` lies in -96 to 95. The whitened error ``e`` is needed only in the branch metrics, so it is not formed again along the decided path.

Statistics
----------

For each decided sample of a processed sector the statistics unit adds, for the decided pattern ``p``:

- ``S0[p] += r_k**2`` (24 bits, unsigned, saturating),
- ``S1[p] += r_k*r_{k-1}`` and ``S2[p] += r_k*r_{k-2}`` (24 bits, signed, saturating),
- ``C[p] += 1`` (16 bits, saturating).

Both samples of a pair are added in one update. Where both have the same pattern, their terms are added first, so each accumulator loop is one adder deep. Saturation applies to the sum of the update, and the accumulators are cleared at a sector's first decision.

Statistics merge
----------------

At the end of a recorded sector's drain, if ``CTRL.STATS_EN`` is set, the three rows of the sector's zone are read, updated and written back. For each pattern ``p`` with ``C[p] > 0`` and each of the three sums:

- ``L`` is the index of the most significant 1 of ``C``, and ``m`` is the four bits below it, zeros filling below bit 0, so ``m = ((C << 4) >> L) & 15``,
- ``R = floor(65536 / (16 + m))`` from a 16-entry table,
- the moment is ``(sum * R) >>> (L + 12)``, which is the per-sample mean with a relative error below 1/16,
- the stored 16-bit value ``v`` becomes ``v + ((moment - v) >>> SHIFT)``, with ``v`` unsigned for the variance row and signed for the covariance rows.

A pattern with ``C[p] = 0`` keeps its stored values, so data that never forms a pattern (alternating data leaves patterns 0 and 3 without hits) does not pull that pattern's variance toward zero. The moment lies within -9,792 to 9,792, and the new value lies between ``v`` and the moment, so it always fits. One multiplier serves the 12 sums (3 for each pattern) in turn, and the merge ends with its write-back, 19 cycles after its start with 4 patterns and 31 with 8, inside the 72-cycle gap.

Defect detector
---------------

The detector compares the residual energy of a window with the variance that the merges have adapted. In each processed sector's rise cycle, the statistics unit is asked for the variance row (``u_stats0``) of the sector's zone, and the detector keeps that row's values ``v[p]`` (16 bits, unsigned) in registers for the whole sector. Each decided sample then adds

    E += r_k**2,   V += v[p_k]

and at the last pair of a window, or of the sector, the window is flagged when

    8*E > K*V

``K`` comes from ``DEFECT_CFG`` and counts eighths of the expected energy, which is ``V``. Because ``V`` sums the variances of the samples actually decided, a short last window is judged on its own samples. The record's energy field holds ``E`` saturated to 15 bits (0x7FFF), while the compare uses the whole sum.

A full window has at most 32 samples, so ``E`` needs 19 bits (32 x 9,216 = 294,912). The detector accumulates the margin ``8*E - K*V`` instead of both sides. A pair adds at most 8 x 18,432 = 147,456 and takes off at most 255 x 2 x 65,535 = 33,422,850, so a pair's margin fits 26 signed bits and a window's, within 16 x 33,422,850 = 534,765,600 of zero, fits 30. A window is flagged when its margin is above zero.

The variance read is served ahead of any APB access to the statistics memories and after a merge that is pending or running, and it waits one cycle for an APB write that is at the memories. A merge starts 40 cycles after its sector's fall and writes back 19 cycles later (31 with 8 patterns), before the 72-cycle gap is over, so with the contract kept the read is served in the rise cycle or the next one, and the row is in the detector's registers from cycle 3 at the latest. The first decided sample needs it at cycle 32. The row therefore holds every merge of the zone and every APB write whose memory write came before the read.

A flagged window is a trigger. A flagged window of a recorded sector writes its record while ``CTRL.DEFECT_EN`` is set.

Pipeline
--------

Cycle 0 is the input register. The table gives the cycle in which each result is registered.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - input register: samples, zone, gate, position
   * - 1
     - whitening products ``P1*y``, ``P2*y``, two per pattern and sample
   * - 2
     - ``W32`` for every pattern and both samples, and the 32 errors ``e(b)``
   * - 3
     - 32 squares
   * - 4
     - 32 products with ``IV``
   * - 5
     - ``+ LV``, radix-4 sums, 32 branch-metric registers
   * - 6
     - add-compare-select: path metrics and survivors
   * - 7 to 29
     - 23 further updates, which the survivors' depth stands for
   * - 30
     - best state and its oldest pair
   * - 31
     - decision register, with the delay line's samples and position
   * - 32
     - residuals ``r`` and their decided patterns
   * - 33 to 36
     - statistics update, and in the detector squares and ``v[p]`` (33), ``K*v`` products (34), pair sums (35) and the pair margin (36)
   * - 37
     - window sums and the trigger

The decision for pair ``n`` is registered 31 cycles after pair ``n`` was in the input register, two cycles inside the limit of 33. The survivor depth of 48 bits (24 pairs, sixteen times the trellis memory) is set by this budget. The delay line, a 64 x 64 register file, is written with each cycle's samples and position and read 30 cycles later, so they meet their decision.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
     - Sharing
   * - ``u_profile0..2``
     - fakeram_256x64
     - one 192-bit profile per head/zone
     - load first, APB waits, all three written at once
   * - ``u_stats0..2``
     - fakeram_256x128
     - variance, lag-1 and lag-2 rows per head/zone
     - merge first, then the sector's variance read, APB waits
   * - ``u_defect_map``
     - fakeram7_2048x39
     - ring of defect records
     - detector write, east read, APB read
   * - ``u_delay_line``
     - fakeregfile_64x64
     - samples aligned with decisions
     - one write and one read every cycle
   * - ``u_capture0..1``
     - fakeram_256x64
     - two 256-word capture rings, one recording and one held
     - ring write to the recording ring, APB read of the held ring

The fakerams are single-port with no write mask, so an APB write of statistics is a read-modify-write that the function's priority holds off as a whole.

The register block sits on the south edge, far from the statistics SRAMs on the north edge and the profile SRAMs in the north-west, so its requests to them are registered next to those SRAMs. Chip enable, write enable and address come from flops there, and so does the statistics write row, which is the row as read with the written bytes merged in. The read word is registered there as well before it goes south. A request reaches the SRAMs a cycle after the register block issues it, so a statistics access or a profile read takes two cycles more than with unregistered requests, and a profile write that fetches its zone one more. The merge and the variance read still win at the SRAM pins, so a statistics read that meets one of them in its SRAM cycle is issued again. A write cannot meet either in its write cycle. It is issued only while ``STATS_BUSY`` is low, and ``STATS_BUSY`` rises at a recorded sector's fall and stays high through the drain to the merge, which starts only at the drain's end, many cycles after the fall, so no merge starts in the three cycles of a write. The variance read waits for an APB write in its data cycle. Release 1.0 had a branch that started a write over with its read after a merge took its write cycle; since release 1.1 raised ``STATS_BUSY`` at every recorded fall, no input reaches it, so release 2.0 removes it, and the assertion ``stats_write_alone`` in the register block fails any bench run in which a merge or variance read meets a write cycle. The loader is held off from the cycle the register block claims the profile SRAMs until its registered request has been served. Profile words are merged into a 192-bit staged profile in the register block and written to the three profile SRAMs in one cycle, so a load never sees part of a rewrite. The stage is 201 flops: the profile, its zone and a valid bit. The register file has separate read and write ports and a bit mask. Every macro is behind an ``mds_sram_*`` wrapper, and each has a typical-only Liberty view, so figures that rest on it are estimates.

The register block decodes a request in the cycle it takes the request from the APB side, and keeps the result in flops beside the held request: the window flags, the register checks, the memory address, word and select, the one-hot word of the staged profile, and the register writes that clear the profile, arm the capture or change ``EVENTS`` and ``IRQ_ENABLE``. The staged profile's merge select and byte mask, the engine's branches and the requests to the loader all start from these flops. Decoded from the held address, the chain was about 15 cells deep, and in release 1.1's routed layout timed at SS with a 1.000 ns period the staged profile missed by 96 ps. The flags change only when a request is taken, so every cycle is as before.

The window, word, byte strobes and write data of an access are copied into their registers next to the SRAMs in every cycle of the register block's clock instead of with the chip enables. They come from flops of the register block that hold from the decode to the acknowledge, so every fetch sees the values of its own access. Loaded with the chip enables, whose logic runs through the engine, they missed by up to 86 ps in the same timing.

The statistics write row at the SRAM pins is selected by the merge's write enable ``stats_we``, which is now a flop in the statistics unit, instead of by ``stats_ce``. ``stats_ce`` reached the 384 row bits through a fan-out of 60 and wires of 120 um, and missed by 59 ps in the same timing. The two selects differ only in merge and variance read cycles that do not write, so the written rows are the same. Chip enable, write enable and address still follow ``stats_ce``.

Clocks, resets and test
-----------------------

``core_clk`` enters as a port, since the divider lies outside the block. ``apb_pclk`` is asynchronous to it. An APB access crosses as a four-phase request and acknowledge, each through a two-flop synchronizer, and the address and data stay stable while the request is high. All control and status registers and every memory port are in the core domain. ``apb_irq`` leaves through a synchronizer in the ``apb_pclk`` domain, and a synchronizer carries the core's reset state to the APB side.

Each reset enters its own two-flop synchronizer of plain flops, which passes both edges. A reset that asserted at once could reach the synchronous resets and the ICG enables close to a clock edge, where the address and the write enable of one SRAM access might clear on different edges, or an idle unit's enable might change as its latch closes and pass a short pulse. Through the flops the reset changes only just after a rising edge, and every path from it is timed like any other register path. The core is reset from the third ``core_clk`` edge after ``core_rst_n`` falls until the second after it rises, so the 4-cycle minimum pulse resets it at 4 edges. The APB side follows the same rule on ``apb_pclk``. Every other register has a synchronous reset or none, because the ASAP7 scan flops have no asynchronous reset.

Clock gating is in the RTL, one ICG per unit, each one level below the root and near the unit it feeds:

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable, OR'ed with core reset and with an APB request for the unit
   * - profile loader and coefficients
     - load pending or running
   * - whitening and branch metrics
     - sector pairs in the first six stages
   * - add-compare-select, survivors, residual
     - sector active, including the drain
   * - statistics
     - sector active or merge running
   * - defect path
     - sector active, records in the map or ``rec_valid`` high
   * - capture
     - armed and an active cycle, a trigger, or an event waiting for ``HOLD`` to clear
   * - registers
     - an APB request

With the gate low, no work pending and APB quiet, only the input stage, the synchronizers and the enable logic keep a clock. Every ICG has its test enable on ``scan_en``.

Scan is full, with flops swapped to SDFH after synthesis and stitched by placement: 8 chains on ``core_clk`` and one on ``apb_pclk``, so no chain crosses domains. Chains invert, since SDFH has only QN. The synchronizers, the reset synchronizers included, are scanned like any other flop, and each first stage is stitched straight into its second stage, so no chain ends on a first stage. In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` held at 1.

Sizing
------

``PATTERN_BITS`` sets the number of conditioning patterns, ``2**PATTERN_BITS``. It changes the whitening array, the coefficient registers and the statistics accumulators, while the trellis keeps 8 states and the throughput stays at two samples a cycle. The profile and statistics formats fit exactly 8 patterns, so ``PATTERN_BITS`` = 2 leaves half of each row unused, and 4 would need 384-bit profiles and 768 bits of statistics per zone, which the required macros hold only for 128 zones. The usable range is therefore 2 to 3.

The trial synthesis (Yosys with the project's script, LVT and SLVT at the slow corner, before scan and repair) counted:

.. list-table::
   :header-rows: 1

   * - ``PATTERN_BITS``
     - Patterns
     - Cells
     - Flops
     - Cell area (um2)
   * - 2
     - 4
     - 68,247
     - 4,274
     - 7,713
   * - 3
     - 8
     - 79,470
     - 4,846
     - 8,940
   * - 4 (count only)
     - 16
     - 90,145
     - 5,576
     - 10,080

We take ``PATTERN_BITS`` = 2, the value in the usable range nearest the planned 50,000 cells. The count is still well above the plan, because the 32 squares, the 32 products with ``IV`` and the radix-4 adders of the branch-metric array, and the 48-bit register-exchange survivors, are larger in ASAP7 cells than the plan's estimate. The planned size is therefore corrected to about 68,000 cells before scan and repair. Nothing was padded or cut. With 4 patterns, a profile uses 96 of its 192 bits and a statistics row 64 of its 128 bits, and the unused fields are ordinary memory that the function neither reads nor changes.

Floorplan
---------

The macros take 11,346 um2:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - fakeram_256x64
     - 5
     - 16.72 x 42.00
     - 3,511
   * - fakeram_256x128
     - 3
     - 16.72 x 84.00
     - 4,213
   * - fakeram7_2048x39
     - 1
     - 20.33 x 166.60
     - 3,387
   * - fakeregfile_64x64
     - 1
     - 8.36 x 28.00
     - 234

With the standard-cell area from synthesis, the core is (macros + cells) / 0.52 at the start, with height = 1.6 x width and the long side running north to south. The defect map is 166.6 um tall and cannot be turned, since its pins lie on M4 along one edge, so a portrait outline lets it stand upright against the east edge.

At RTL freeze the synthesized cells take 7,479 um2, so the core is (7,479 + 11,346) / 0.52 = 36,202 um2, rounded to whole sites and rows as 150.444 x 240.840 um (36,233 um2, 52.0%). Four rows of margin (1.080 um) on each side hold the pins, so the die is 152.604 x 243.000 um, 37,083 um2. The outline is fixed from here on. The RTL changes of the second review (R9 to R12), the map arbitration, the registered memory requests and the core reset notice took synthesis to 65,409 cells and 7,377 um2 in the release run, so the same core now starts at 51.7%.

The macros are placed from the data flow:

- the defect map in the north-east corner, flush with the east edge, pins facing west, with the defect detector and the east drain to its west and south,
- the ``rec_*`` pins and the record registers on the east edge south of the map,
- the three statistics SRAMs along the north edge west of the map, side by side with 10 um channels, pins facing south-west toward the statistics unit,
- the three profile SRAMs stacked on the west edge in the north half (126 um), pins facing east toward the loader,
- the ``smp_*`` pins and ``core_clk`` on the west edge below the profile stack, with the delay line just inside,
- the two capture SRAMs on the south edge, east half, and the APB and scan pins with the registers on the west half,
- the whitening filter, the branch-metric array and the add-compare-select in the centre, which is the densest logic.

Release 2.0 takes the place of release 1.1 in the chip, so it keeps the outline, the position, layer and order of every pin, and the supply straps of release 1.1. The floorplan check compares every signal pin of the placed database, within 1 nm, with a table (``scripts/pins_release_1_1.txt``) that ``scripts/lef_pins.py`` generates from the abstract LEF of release 1.1.

Power grid
----------

Power runs on M1 and M2 rails, M5 straps, and an M8 and M9 mesh with the block's supply pins on the M9 straps. M6 and M7 carry no straps, only via stacks placed off the reserved tracks. The SRAM supply pins on M4 join the M5 straps, and M5 is the only sideways path under M8, so at least two M8 straps of each net cross every SRAM, no more than 14 um apart. With one strap, the delay line alone at 4 mW drops about 20 mV through M5, against 21 mV (3% of 0.7 V). The static drop is judged at 4.5 mW per SRAM at 1 GHz (4 mW at 900 MHz in release 1.x), which is an estimate. The straps stand at 2.56 um on M5, 5.12 um on M8 and 10.24 um on M9 (each net at that pitch), because each M5 strap reaches M8 only through single-cut stacks. At twice these pitches the delay line dropped 6.3% of VDD in the first routed sign-off run.

Product rules
-------------

The product line's yield rules tighten the kit's rules, and our own scripts apply them:

- every fourth M6 and M7 track, counted from the die origin, is reserved for the chip's feedthroughs, so it is removed from the track grid and blocked, and no block shape lies on it,
- every cell with five or more signal pins (every SDFH, full adders, AOI22 and the like) has one placement site of padding on each side,
- core clock nets from the root down to the last buffer level (the trunk) route on M6 and M7 only. Below M6 a trunk net may have only its via stacks and their landing pads within 1 um of one of its pins, and only the leaf nets to the flops use lower layers.

The trunk keeps double spacing to its neighbours at the layers' own width. The rule asks for the layers only, and a double width was our plan's choice, which the technology does not offer: the width table of M6 and M7 goes from 0.032 um to 0.160 um, and a 0.064 um wire was marked at every via (rect-only) in the first routed run. The trunks are routed before every other net, alone, with M2 to M5 blocked outside windows of 0.3 um around their pins, and the rest then routes around them. A net that still strays into another trunk net's window, such as that of the next buffer's output pin, is routed again with only its own windows open. The detailed route of every other net then holds the trunk wires as they are, with an obstruction around each trunk shape for the spacing that the trunk's rule and the end-of-line rules ask beyond the plain spacing, since the router applies those only to its own routed shapes.

The rule report measures all three, and the trunk's double spacing on M6 and M7 as well.

Timing budget
-------------

Release 2.0 is the 1 GHz speed grade, so the core clock period is 1,000 ps (release 1.x ran at 1,111 ps). At SS, 0.63 V and 100 C the period loses 30 ps to uncertainty, about 70 ps to the 5% derate on clock and data, and about 100 ps to the LVT scan flop (SDFHx1 clock-to-QN plus setup), which leaves about 800 ps of logic a stage. Flops and clock buffers are LVT, and SLVT is used only where timing repair needs it, within 32% of the cells. The fakerams have typical views only and are derated by 10%. Their 218 ps clock-to-output becomes 240 ps, so every read is registered before further logic. There are no multicycle paths. Crossings are bounded by ``set_max_delay -ignore_clock_latency`` at one destination period, with hold cut.

The port budgets stay in nanoseconds at the new period, so inputs are registered right at the west edge and the ``rec_*`` outputs leave from registers at the east edge.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside (ps)
     - Left inside at 1,000 ps (ps)
   * - west ``smp_*``, input
     - 500
     - 470
   * - east ``rec_*``, output and ``rec_ready`` input
     - 560
     - 410
   * - south ``apb_*``, input and output
     - 2,200
     - 2,770

At 1.000 ns the west inputs leave about 470 ps inside the block and ``rec_ready`` about 410 ps, less the difference in clock insertion, which is too little for an adder or a comparator behind a port. Only a shallow function of ``smp_gate`` and ``rec_ready`` therefore stands before the first register, and the rest is computed from registered state. In the input register the gate is combined with ``in_gate``, ``gap_met`` and ``in_valid`` and then selects between values that do not depend on the ports. The position and the processed count step to copies of their next values that are registered beside them, and ``gap_met`` and ``drained`` compare the gap count before its update, with the gate masking the result. In the map control the sent count steps to a registered copy of its next value as well. After a send, ``waiting`` is the fill of the ring from the next sequence number to the write address, which is never 2,048, so both of its next values are formed without ``rec_ready``. The copies are kept in step with their counters from reset, so the ports see the same values in every cycle. In the output and spare records ``rec_ready`` enters the load condition of every bit, and most of that path is the buffering for its 78 loads.

Paths at 1 GHz
~~~~~~~~~~~~~~

The period fell by 111 ps, and the clock tree and routing cost another 30 to 60 ps, so every endpoint with less than about +150 ps at SS in release 1.1 was listed. The list comes from two reports, both made with ``scripts/endpoints.tcl``, which gives every endpoint under a bound with its path's cell and wire delay and its largest fan-out:

- release 1.1's routed database with its extracted parasitics at SS and 1,111 ps, 875 endpoints under +150 ps, of which 620 would fail at 1,000 ps with the same arrivals,
- a placed run of release 1.1's RTL, with its two patches merged, synthesized and placed at 1,000 ps, with scan flops, clock gates, OCV and uncertainty, ideal clocks, 1,659 endpoints under +150 ps and 237 below zero.

The groups, by unit and cause, with the worst slack that each report gives at 1,000 ps (release 1.1's slack less 111 ps, and the placed slack):

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints under +150 ps (release 1.1, placed)
     - Release 1.1 less 111 ps
     - Placed at 1,000 ps
     - Cause
     - Budget needed
   * - register block staged profile, ``u_csr.stage_data``
     - 190, 192
     - -95.7
     - -31.4
     - logic depth: a 15-cell decode of the held address, then a 145 um net and the 62-load buffer ``place3984``
     - 100 ps
   * - access request, ``access_word``, ``access_select``, ``access_strb``, ``access_wdata``
     - 40, 40
     - -85.9
     - -38.3
     - logic depth: the same decode under the access enables, loaded across the die
     - 90 ps
   * - clock-gate enables of the loader and the register block
     - 2, 0
     - -52.9
     - above +150
     - logic depth: the same decode
     - 60 ps
   * - profile SRAM pins and the loader's copy (``m32``, ``field_*``) from the register block
     - 15, 348
     - -21.4
     - +34.8
     - logic depth and wire from the same decode
     - 60 ps
   * - ``smp_gate`` into ``u_input.processed_count``, ``drain_count``, ``sector_samples``
     - 6, 38
     - -75.0
     - -64.5
     - port budget: 13 cells behind the port
     - 110 ps
   * - ``rec_ready`` into ``u_map_ctrl.sent_count`` and ``waiting``
     - 17, 23
     - -72.6
     - -29.5
     - port budget: 15 to 17 cells behind the port
     - 110 ps
   * - ``rec_ready`` into ``u_map_ctrl.spare_record`` and ``out_record``
     - 37, 63
     - +15.6
     - +89.6
     - port budget: 6 to 7 cells, fan-out 30
     - 40 ps
   * - add-compare-select loop, ``u_acs.metric`` and ``u_survivor.survivor``
     - 455, 476
     - -63.1
     - +30.4
     - logic depth in a loop: the 4-term compare and the select, with metric fan-out 14 and pick fan-out 18
     - 70 ps
   * - statistics SRAM pins from the merge (``u_stats0`` to ``u_stats2``)
     - 77, 126
     - -59.3
     - +106.4
     - fan-out and wire: the live ``stats_ce`` selects more than 400 pin muxes over 120 um
     - 70 ps
   * - residual squares and products (``square0``, ``product0``, ``weight0``, ``total``)
     - 33, 176
     - -1.8
     - +78.1
     - logic depth
     - 40 ps
   * - whitening and branch metrics (``pred0``, ``pred1``, ``err0``, ``err1``, ``bm``)
     - 0, 120
     - +41.2
     - +66.2
     - logic depth, and wire from the whitening outputs
     - 40 ps

The register block, the access request and the two port groups are fixed in RTL, without a change in any cycle at the ports, and each change is listed in the README with its report. The loop and the arithmetic keep their structure, and timing repair gives them SLVT cells and larger drives where the routed report asks for it. A run of the same RTL with only the write resend removed, through the clock tree and global routing, already met setup at the clock tree stage after repair (38 cells swapped to SLVT, 11 upsized) and came to -0.02 ps at global routing (44 more swapped), with the port and register-block groups as the only violators before repair.
