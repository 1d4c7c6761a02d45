Edenton-MDS interface
=====================

Edenton-MDS takes two equalized samples per ``core_clk`` cycle on its west edge, sends defect records east to the media manager, and is controlled over APB4 on its south edge. This note gives what can be seen at the ports and through the registers, to the level a testbench needs. The detection arithmetic is in the specification (sections "Detection method" and "Statistics merge"). All figures here are normative.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Use
   * - west
     - ``core_clk``
     - in
     - 1
     -
     - core clock, 1 GHz in release 2.0 (900 MHz in release 1.x), the sample clock divided by two
   * - west
     - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous, at least 4 ``core_clk`` cycles
   * - west
     - ``smp_data0``, ``smp_data1``
     - in
     - 6 each
     - ``core_clk``
     - earlier and later sample of the pair, two's complement
   * - west
     - ``smp_zone``
     - in
     - 8
     - ``core_clk``
     - head/zone index
   * - west
     - ``smp_gate``
     - in
     - 1
     - ``core_clk``
     - sector gate, high for the pairs of a sector
   * - east
     - ``rec_data``
     - out
     - 64
     - ``core_clk``
     - defect record
   * - east
     - ``rec_valid``
     - out
     - 1
     - ``core_clk``
     - record valid
   * - east
     - ``rec_ready``
     - in
     - 1
     - ``core_clk``
     - media manager ready
   * - south
     - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to ``core_clk``, with a period of 1 to 5.5 ``core_clk`` periods
   * - south
     - ``apb_presetn``
     - in
     - 1
     -
     - APB reset, active low, asynchronous, at least 4 ``apb_pclk`` cycles
   * - south
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_pclk``
     - APB4 control
   * - south
     - ``apb_paddr``
     - in
     - 16
     - ``apb_pclk``
     - byte address, bits [1:0] ignored
   * - south
     - ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - in
     - 32, 4, 3
     - ``apb_pclk``
     - write data, byte strobes, protection (``apb_pprot`` is ignored)
   * - south
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``apb_pclk``
     - APB4 response
   * - south
     - ``apb_irq``
     - out
     - 1
     - ``apb_pclk``
     - interrupt, level, from an ``apb_pclk`` register
   * - south
     - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - south
     - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - both
     - scan chains, bits 7 to 0 on ``core_clk``, bit 8 on ``apb_pclk``

The sample input
----------------

Samples arrive every cycle with no handshake and are registered at the west edge. A sector is the run of cycles in which ``smp_gate`` is high. Cycle numbers below count ``core_clk`` edges at which the input register takes the ports, so the rise cycle is the first cycle that samples ``smp_gate`` high and the fall cycle is the first that samples it low again.

The contract with the equalizer is:

- ``smp_zone`` holds its value in the 32 cycles before the rise cycle and in the rise cycle,
- the rise cycle comes at least 72 cycles after the previous fall cycle (the gap),
- a sector is at most 65,535 pairs long.

The block checks the first two items at every rise, and the outcome is one of three:

.. list-table::
   :header-rows: 1

   * - Case at the rise cycle
     - Outcome
   * - gap below 72 cycles
     - The sector is ignored. No decisions, statistics, records or capture words come from it, and the previous sector drains and merges undisturbed. ``SHORT_GAP`` is set and the dropped count rises.
   * - zone changed within the 32 cycles before the rise, or no valid profile for the zone
     - The sector is processed (decisions and capture words), but its statistics are not merged and its windows write no record. ``LATE_ZONE`` or ``NO_PROFILE`` is set and the dropped count rises.
   * - otherwise
     - The sector is processed, merged and recorded.

A short gap takes precedence, so an ignored sector sets only ``SHORT_GAP``. A processed sector can set both ``LATE_ZONE`` and ``NO_PROFILE``, and counts once as dropped.

The zone of a sector is ``smp_zone`` in its rise cycle. It is kept for the whole sector, its merge and its records, so ``smp_zone`` may change in any cycle after the rise cycle. Position 0 is the rise cycle's pair, and positions count pairs.

A processed sector drains for 40 cycles after its fall. Decisions for its last pairs leave the detector in that time, and its statistics merge starts at the end of the drain.

Profiles
--------

A profile is the 192-bit set of coefficients for one head/zone (see "Memory windows"). The profile in use is loaded into coefficient registers, together with the target taps ``G0`` and ``G1``. It carries a valid bit and the zone it was loaded for (the tag).

A load starts in any cycle in which all of these hold: ``smp_gate`` is low, at least 40 cycles have passed since the last fall cycle (or no sector has begun since reset), no load is running, and the profile is not valid or its tag differs from ``smp_zone`` in that cycle. The load takes the zone of its start cycle. Valid is low from the cycle after a load starts. It ends 24 cycles after it starts, and from then the profile is valid with that tag. A load whose start conditions hold while an APB access is using the memories starts when that access ends, at most 4 cycles later, so a rise before then finds no load to abandon.

A running load is abandoned, and the profile left not valid, when ``smp_gate`` rises, when ``PROFILE_COMMIT`` or ``TARGET`` is written, or on core reset. Valid is also cleared, without a load running, by a write of ``PROFILE_COMMIT`` or ``TARGET``. Writes to the profile windows never start a load, so firmware rewrites a profile and then writes ``PROFILE_COMMIT`` once.

Profile writes do not reach the profile memories one word at a time. They collect in a staged copy of one zone's profile, and the memories only ever take a whole staged profile, all three rows in one cycle. The first write to a zone's words fetches that zone's row from the three memories into the stage, and further writes to the same zone change only the stage. The staged profile is written to its row:

- when ``PROFILE_COMMIT`` is written, which also empties the stage and clears valid,
- when a profile word of another zone is written, before that zone's row is fetched. Valid is left as it is.

A load therefore reads either the whole old or the whole new profile of its zone, even when the zone changes, ``TARGET`` is written or a reset comes in the middle of a rewrite. Core reset empties the stage, so a rewrite cut short by it is lost and the memories keep the old profile.

A sector has a valid profile when, in its rise cycle, the profile is valid, no load is running and the tag equals the sector's zone. A sector without a valid profile runs on the coefficients of the last load that ended, all zero after a core reset. With the contract kept, a load for the new zone has ended before the rise, because the zone is stable from 32 cycles before the rise and the drain ends 32 cycles before it at the latest.

Defect records
--------------

Every processed sector is cut into windows of ``2**(WIN+1)`` pairs from position 0. The last window of a sector may be shorter. A window is flagged when ``8*E > K*V``, where ``E`` is the sum of the squared residuals of its samples and ``V`` the sum of the stored variances of their decided patterns (see the specification, section "Defect detector"). Each flagged window of a sector that is recorded writes one 39-bit record into the defect map, if ``CTRL.DEFECT_EN`` is set.

The variances are those of the zone's row in the error variance window, as read once for each processed sector, recorded or not. The read is served in the first cycle from the rise cycle on in which no merge is pending or running and no APB write is at the statistics memories, and before any APB access that is still waiting. With the contract kept this is the rise cycle or the one after it. The sector uses the row as read for all its windows. Therefore:

- every merge of earlier sectors is seen,
- an APB write to the row whose transfer completed before the rise cycle is seen,
- a write still in progress at the rise may be seen or not, and a later one counts from the next sector.

The statistics memories hold no defined contents after power-up, so firmware writes the variance row of every zone that it scans before the zone's first recorded sector.

.. list-table::
   :header-rows: 1

   * - Record bits
     - Field
   * - [38:31]
     - zone of the sector
   * - [30:15]
     - position of the window's first pair
   * - [14:0]
     - window energy ``E``, saturated at 0x7FFF

The map is a ring of 2,048 records. Records are written in window order and drained east in the same order. A record that finds 2,048 records still waiting is dropped and counted in ``MAP_DROPS``, and ``MAP_OVERFLOW`` is set.

The east port sends each waiting record once, as a valid/ready transfer. ``rec_valid`` and ``rec_data`` come from registers, and ``rec_data`` holds while ``rec_valid`` is high and ``rec_ready`` is low. A record leaves the map when its transfer completes.

.. list-table::
   :header-rows: 1

   * - ``rec_data`` bits
     - Field
   * - [63:50]
     - sequence number, the count of records sent since core reset, modulo 2**14
   * - [49:39]
     - map address of the record
   * - [38:0]
     - the record

Capture
-------

The two capture memories (``u_capture0`` and ``u_capture1``) are two rings of 256 words of 64 bits. One ring records and the other holds the latest completed event for APB. Writing 1 to ``CAPTURE_CTRL.ARM`` clears the write pointer, ``FROZEN`` and any event waiting under ``HOLD``, stops a post-trigger count that is running, and sets ``ARMED``. While armed, the recording ring takes one word in every active cycle, at the write pointer, which then advances modulo 256. A cycle is active when the input register holds a pair of a processed sector or the decision register holds a valid decision.

.. list-table::
   :header-rows: 1

   * - Capture word bits
     - Field
   * - [63:48]
     - position of the pair in the input register
   * - [47:42]
     - its later sample
   * - [41:36]
     - its earlier sample
   * - [35:20]
     - position of the pair in the decision register
   * - [19]
     - decision valid
   * - [18]
     - decided bit of the later sample
   * - [17]
     - decided bit of the earlier sample
   * - [16]
     - input register holds a pair of a processed sector
   * - [15:10]
     - later sample of the decided pair
   * - [9:4]
     - earlier sample of the decided pair
   * - [3:0]
     - zero

The decision register holds the decision for the pair that was in the input register 31 cycles earlier, so in a word with both halves valid the first position is 31 above the second. Position fields hold their last value outside a processed sector, and are free before the first pair and the first decision after a reset. The sample and decision fields of a half whose bit 16 or 19 is clear are free.

A flagged window (recorded or not) is a trigger. The trigger of a window reaches the capture unit 6 cycles after the decision register held the window's last pair. At a trigger the recording ring, if armed, loads its post-trigger count from ``CAPTURE_CTRL.POST``, and each later write that is not in a trigger cycle decrements it. The write that brings the count to zero is the last, and the event is then complete. With ``POST`` at zero the event completes in the trigger cycle, after that cycle's write. Each trigger restarts the count.

When an event completes and ``HOLD`` is 0, the rings swap in the same cycle. The recording ring becomes the held ring, ``FROZEN`` and ``CAPTURE_DONE`` are set, and ``CAPTURE_PTR`` takes the write pointer, which is then the held ring's oldest word. The other ring records from the next active cycle on, with the write pointer carried on, so ``ARMED`` stays set and a later event is recorded. Each completed event thus replaces the held one. A word that the recording ring has not yet rewritten since it last swapped still holds an older event, which its position fields show.

Firmware sets ``HOLD`` while it reads the held ring, so that no swap changes the ring under its reads. An event that completes while ``HOLD`` is 1 does not swap. The recording ring stops with the event, ``ARMED`` reads 0, and later triggers are ignored. When ``HOLD`` is written to 0, the waiting event swaps in as above, with ``CAPTURE_DONE``, and recording resumes. Without a waiting event, clearing ``HOLD`` changes nothing. A read is thus done as:

1. write ``CAPTURE_CTRL`` with ``HOLD`` set and ``ARM`` clear,
2. read ``CAPTURE_PTR`` and the words needed,
3. write ``CAPTURE_CTRL`` with ``HOLD`` clear.

Registers
---------

Registers are 32 bits wide at word addresses. Unlisted bits read 0. A write to a read-only register or memory window, any access to an unmapped address, and any access to a capture word while ``FROZEN`` is 0, completes with ``apb_pslverr`` and changes nothing. ``apb_pstrb`` applies to every writable register and memory window.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - [31:0] 0x4D445301
     - 0x4D445301
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``DEFECT_EN``, [1] ``STATS_EN``
     - 0x3
   * - 0x008
     - ``TARGET``
     - RW
     - [5:0] ``G0``, [13:8] ``G1``, signed. A write clears the profile's valid bit whatever its strobes
     - 0x0C0C
   * - 0x00C
     - ``DEFECT_CFG``
     - RW
     - [7:0] ``K``, [9:8] ``WIN``
     - 0x320
   * - 0x010
     - ``MERGE_CFG``
     - RW
     - [3:0] ``SHIFT``
     - 0x2
   * - 0x014
     - ``PROFILE_COMMIT``
     - WO
     - a write clears the profile's valid bit whatever its strobes, reads 0
     - 0
   * - 0x018
     - ``STATUS``
     - RO
     - [0] ``PROFILE_VALID``, [1] ``LOAD_BUSY``, [2] ``SECTOR_ACTIVE``, [3] ``STATS_BUSY``, [4] ``ARMED``, [5] ``FROZEN``, [15:8] ``PROFILE_TAG``
     - 0
   * - 0x01C
     - ``EVENTS``
     - W1C
     - [0] ``SHORT_GAP``, [1] ``LATE_ZONE``, [2] ``NO_PROFILE``, [3] ``MAP_OVERFLOW``, [4] ``RECORD``, [5] ``CAPTURE_DONE``
     - 0
   * - 0x020
     - ``IRQ_ENABLE``
     - RW
     - [5:0], one per ``EVENTS`` bit
     - 0
   * - 0x024
     - ``SECTORS``
     - RO
     - [15:0] processed sectors (wraps), [31:16] dropped sectors (saturates)
     - 0
   * - 0x028
     - ``SECTOR_SAMPLES``
     - RO
     - [17:0] samples in the last processed sector, two per pair, set at its fall cycle
     - 0
   * - 0x02C
     - ``MAP_STATUS``
     - RO
     - [11:0] records waiting, [26:16] write address
     - 0
   * - 0x030
     - ``MAP_DROPS``
     - RO
     - [15:0] dropped records, saturating
     - 0
   * - 0x034
     - ``CAPTURE_CTRL``
     - RW
     - [7:0] ``POST``, [16] ``ARM`` (write 1 to arm, reads ``ARMED``), [17] ``HOLD``
     - 0
   * - 0x038
     - ``CAPTURE_PTR``
     - RO
     - [7:0] oldest word of the held ring, the write pointer when its event completed
     - 0

``EVENTS`` bits are set by the events named and cleared by writing 1. ``SHORT_GAP``, ``LATE_ZONE`` and ``NO_PROFILE`` are set two cycles after the sector's rise cycle, and ``RECORD`` is set by every record written. ``apb_irq`` is high while any ``EVENTS`` bit is set with its ``IRQ_ENABLE`` bit, within 3 ``apb_pclk`` cycles of the ``core_clk`` edge at which ``EVENTS`` or ``IRQ_ENABLE`` changes. ``ARMED`` is high while a ring records, and ``FROZEN`` while a completed event is held for APB. ``SECTOR_ACTIVE`` is high from a processed sector's rise cycle to the end of its drain. ``STATS_BUSY`` is high from a recorded sector's fall cycle to the end of its drain, and on to the end of its merge, the cycle after the merge's write-back, when there is one. It rises at the fall whether ``STATS_EN`` is set or not, since the merge takes ``STATS_EN`` only at the drain's end. Both counters in ``SECTORS``, processed and dropped, step with the sector's events, two cycles after its rise cycle.

Memory windows
--------------

Each memory row is seen as consecutive 32-bit words, least significant first. A statistics write is a read-modify-write of its row inside the block. A profile write goes to the staged profile (see "Profiles"), and reads of the profile windows return the memories, not the stage, so a rewritten word reads back only after its profile has been written to the memories.

.. list-table::
   :header-rows: 1

   * - Window
     - Memory
     - Access
     - Row address
   * - 0x2000 to 0x27FF
     - profile word 0 (``u_profile0``), 256 rows of 64 bits
     - RW
     - ``paddr[10:3]`` is the zone
   * - 0x2800 to 0x2FFF
     - profile word 1 (``u_profile1``)
     - RW
     - as above
   * - 0x3000 to 0x37FF
     - profile word 2 (``u_profile2``)
     - RW
     - as above
   * - 0x4000 to 0x4FFF
     - error variance (``u_stats0``), 256 rows of 128 bits
     - RW
     - ``paddr[11:4]`` is the zone
   * - 0x5000 to 0x5FFF
     - lag-1 covariance (``u_stats1``)
     - RW
     - as above
   * - 0x6000 to 0x6FFF
     - lag-2 covariance (``u_stats2``)
     - RW
     - as above
   * - 0x8000 to 0xBFFF
     - defect map, 2,048 rows of 39 bits
     - RO
     - ``paddr[13:3]``, bits [38:32] in the upper word
   * - 0xC000 to 0xC7FF
     - held capture ring, 256 words of 64 bits
     - RO, when frozen
     - ``paddr[10:3]``

A profile is the 192 bits ``{word 2, word 1, word 0}`` of one zone. Pattern ``p`` owns bits ``[24p+23 : 24p]``, which hold ``{LV, IV, P2, P1}`` with 6 bits each, ``P1`` lowest. With 4 conditioning patterns (``p = 2*x_k + x_{k-1}``), only patterns 0 to 3 are used, and bits [191:96] are ordinary memory. ``P1`` and ``P2`` are signed with 5 fraction bits, ``IV`` is unsigned with 6 fraction bits, and ``LV`` is an unsigned integer in metric units.

A statistics row holds one 16-bit value per pattern, pattern ``p`` at bits ``[16p+15 : 16p]``. The variance row is unsigned and the covariance rows are signed. A merge changes patterns 0 to 3 and writes bits [127:64] back unchanged.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - profile memories
     - load and APB access
     - A running load has priority, and an APB access that arrives during a load is served when that load ends, before the next load starts. A load whose start conditions hold while an APB access is using the memories starts when that access ends (see "Profiles"). ``PROFILE_COMMIT`` abandons a running load and writes the staged profile two cycles later, before a new load can start.
   * - statistics memories
     - merge, variance read at a rise, and APB access
     - The merge has priority, then the variance read. An APB access that arrives while ``STATS_BUSY`` is high waits for the merge to end, so a read in that time returns the merged row and a write lands after the merge. With ``STATS_EN`` clear at the drain's end there is no merge, and the access waits for the drain's end and then finds the row unchanged. An APB access waits one cycle for the variance read.
   * - defect map
     - detector write, east read, APB read
     - One access per cycle. The detector's write comes first, and the east fetch and an APB read take turns, so an APB read is served in its fourth cycle at the latest, even with two-pair windows that all flag while the east port drains.
   * - capture memories
     - ring write and APB read
     - The ring writes only the recording ring and APB reads only the held ring. A swap between two reads moves the next read to the new held ring, which ``HOLD`` prevents.
   * - a register
     - APB write and an event
     - A W1C write and an event in the same cycle leave the bit set.
   * - ``PROFILE_COMMIT`` or ``TARGET``
     - write during a load or a sector
     - The load is abandoned. A sector in progress keeps the coefficients it started with, and the profile is loaded again after its drain.
   * - ``DEFECT_CFG``
     - write during a sector
     - Takes effect at the first window that the detector opens after the write, which starts where the current window ends.
   * - ``MERGE_CFG``, ``CTRL``
     - write during a sector
     - Taken at the merge start and at each record or merge decision.

An APB access is handed to the core domain with a four-phase request and acknowledge. The APB side holds the address and data while the request is high, and the core captures them when it first sees the request. Transfers complete in order, one at a time, with wait states that depend on the core's load. The core's part of an access runs from the ``core_clk`` cycle after it takes the request to the edge that raises its acknowledge. Requests to the profile and statistics memories are registered beside them, and their read word is registered there too, so without contention the core takes:

.. list-table::
   :header-rows: 1

   * - Access
     - ``core_clk`` cycles
   * - register, ``PROFILE_COMMIT`` with nothing staged
     - 1
   * - ``PROFILE_COMMIT`` with a staged profile
     - 2
   * - profile write to the staged zone
     - 3
   * - statistics read or write
     - 5
   * - profile write to another zone
     - 5, or 6 when a staged profile is written first
   * - profile read
     - 6

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``core_rst_n`` falls
     - The reset passes its synchronizer at the next two ``core_clk`` edges, and the core registers are reset at the third. Until that edge the core runs on and its ports work as usual, so samples are taken and a record on the east port can still be taken, which then counts as sent. From the following cycle ``rec_valid`` is low.
   * - ``core_rst_n`` low
     - Every core register returns to its reset value, the map is empty, the capture is neither armed nor frozen and ``HOLD`` is 0, the profile is not valid, the profile stage is empty, ``rec_valid`` is low and samples are ignored. Memory contents are kept, and either capture ring may record first afterwards. APB transfers complete at once with ``apb_pslverr``, including one that was waiting for the core. A merge, or an APB write answered with ``apb_pslverr``, that the reset cuts has either taken effect or not.
   * - ``core_rst_n`` rises
     - The core registers are reset for the last time at the second ``core_clk`` edge after the rise, so a 4-cycle pulse resets them at exactly 4 edges. A sector begins only after ``smp_gate`` has been seen low. The gap rule counts as met, and the zone counts as changed in the first cycle after reset, so a sector that rises within 32 cycles of the reset's end is late. The core tells the APB side of its reset from the cycle after the reset starts until 8 cycles after it ends, so that even a 4-cycle reset is seen there at any ``apb_pclk`` period that the port table allows. The APB side therefore sees the end of the reset within 5 ``apb_pclk`` cycles, and an access started before that completes with ``apb_pslverr``. Later accesses complete normally.
   * - ``apb_presetn`` falls
     - The reset passes its synchronizer at the next two ``apb_pclk`` edges, and the APB registers are reset at the third. Until then the APB side runs on, so a transfer in its access phase can still complete.
   * - ``apb_presetn`` low
     - The APB side returns to idle, ``apb_pready`` and ``apb_irq`` are low. The core finishes any access that it has already seen and drops its acknowledge, and carries on with the sector. A write cut short this way has either taken effect or not.
   * - ``apb_presetn`` rises
     - The first access may wait until the core has dropped its acknowledge, and then completes normally.
