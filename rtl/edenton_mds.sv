// Media defect scanner top level with memories, clock gates and clock-domain crossing.
module edenton_mds #(
  parameter int PATTERN_BITS = 2
) (
  // West edge
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [5:0]  smp_data0,
  input  logic [5:0]  smp_data1,
  input  logic [7:0]  smp_zone,
  input  logic        smp_gate,

  // East edge
  output logic [63:0] rec_data,
  output logic        rec_valid,
  input  logic        rec_ready,

  // South edge
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] apb_paddr,      // bits [1:0] ignored
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,      // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,        // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  logic         rst;
  logic         apb_rst;

  // Input stage
  logic [5:0]   in_y0;
  logic [5:0]   in_y1;
  logic         in_gate;
  logic [7:0]   in_zone;
  logic         in_valid;
  logic         in_first;
  logic [15:0]  in_pos;
  logic         sector_recorded;
  logic [7:0]   sector_zone;
  logic         sector_active;
  logic         drained;
  logic         drain_end;
  logic [15:0]  processed_count;
  logic [15:0]  dropped_count;
  logic [17:0]  sector_samples;
  logic         event_short_gap;
  logic         event_late_zone;
  logic         event_no_profile;

  // Datapath
  logic         prof_ce;
  logic [7:0]   prof_addr;
  logic [191:0] prof_rdata;
  logic         load_busy;
  logic         profile_valid;
  logic [7:0]   profile_tag;
  logic         stats_ce;
  logic         stats_we;
  logic [7:0]   stats_addr;
  logic [383:0] stats_wdata;
  logic [383:0] stats_rdata;
  logic         stats_busy;
  logic         dec_valid;
  logic [1:0]   dec_bits;
  logic [15:0]  dec_pos;
  logic [5:0]   dec_y0;
  logic [5:0]   dec_y1;
  logic         trigger;
  logic         rec_write;
  logic [38:0]  rec_word;
  logic         sector_busy;

  // Registers
  logic [5:0]   g0;
  logic [5:0]   g1;
  logic         profile_clear;
  logic [7:0]   defect_k;
  logic [1:0]   defect_win;
  logic         defect_en;
  logic         stats_en;
  logic [3:0]   merge_shift;
  logic [7:0]   capture_post;
  logic         capture_hold;
  logic         capture_arm;
  logic         csr_irq;
  logic         csr_busy;
  logic         apb_prof_busy;
  logic         apb_prof_req;
  logic         apb_stats_req;
  logic         apb_stats_write;
  logic         mem_prof_ce;
  logic         mem_prof_we;
  logic [7:0]   mem_prof_addr;
  logic [191:0] mem_prof_wdata;
  logic [2:0]   mem_stats_ce;
  logic [1:0]   mem_cap_ce;
  logic         mem_we;
  logic [10:0]  mem_addr;
  logic [1:0]   mem_select;
  logic         mem_prof;
  logic [1:0]   mem_word;
  logic [31:0]  mem_wdata;
  logic [3:0]   mem_strb;
  logic         mem_fetch;
  logic [31:0]  mem_rdata;
  logic         map_read;
  logic         map_grant;

  // APB access at the profile and statistics memories
  logic [2:0]   access_stats_ce;
  logic         access_stats_we;
  logic [7:0]   access_stats_addr;
  logic         access_prof_ce;
  logic         access_prof_we;
  logic [7:0]   access_prof_addr;
  logic         access_prof;       // access is to a profile window
  logic [1:0]   access_select;
  logic [1:0]   access_word;
  logic [31:0]  access_wdata;
  logic [3:0]   access_strb;
  logic [127:0] access_read_row;
  logic [127:0] access_row;        // row as read, with the written bytes merged

  // Crossing
  logic         req;
  logic         req_sync;
  logic         req_write;
  logic [13:0]  req_addr;
  logic [31:0]  req_wdata;
  logic [3:0]   req_strb;
  logic         ack;
  logic         core_idle;
  logic [31:0]  ack_rdata;
  logic         ack_err;

  // Defect map
  logic         map_ce;
  logic         map_we;
  logic [10:0]  map_addr;
  logic [38:0]  map_wdata;
  logic [38:0]  map_rdata;
  logic [11:0]  map_waiting;
  logic [10:0]  map_write_addr;
  logic [15:0]  map_drops;
  logic         event_overflow;
  logic         event_record;
  logic         map_busy;

  // Capture
  logic         armed;
  logic         frozen;
  logic [7:0]   capture_ptr;
  logic         capture_held;
  logic         event_capture_done;
  logic         capture_busy;
  logic         ring_ce0;
  logic         ring_ce1;
  logic [7:0]   ring_addr;
  logic [63:0]  ring_word;
  logic [127:0] cap_rdata;

  // Gated clocks
  logic         map_clk;
  logic         capture_clk;
  logic         csr_clk;
  logic         map_clk_en;
  logic         capture_clk_en;
  logic         csr_clk_en;
  logic         rst_notice;     // core reset as the APB side sees it
  logic [2:0]   rst_notice_hold;

  // RESETS
  mds_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_out  (rst)
  );

  // A 4-cycle core reset lasts 4.4 ns, less than one apb_pclk period, so the APB side could miss
  // it and wait for an access that the reset cancelled. Its notice is held 7 cycles longer, which
  // spans two apb_pclk edges.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      rst_notice_hold <= '1;
      rst_notice <= 1'b1;
    end else begin
      if (rst_notice_hold != '0) begin
        rst_notice_hold <= rst_notice_hold - 3'd1;
      end
      rst_notice <= rst_notice_hold != '0;
    end
  end

  mds_reset_sync u_apb_reset_sync (
    .clk      (apb_pclk),
    .rst_n_in (apb_presetn),
    .rst_out  (apb_rst)
  );

  // CLOCK GATES
  assign map_clk_en = rst || sector_busy || map_busy;
  assign capture_clk_en = rst || capture_busy || capture_arm;
  assign csr_clk_en = rst || req_sync || csr_busy || event_short_gap || event_late_zone ||
                      event_no_profile || event_overflow || event_record || event_capture_done;

  mds_clock_gate u_cg_map (
    .clk     (core_clk),
    .en      (map_clk_en),
    .test_en (scan_en),
    .gclk    (map_clk)
  );

  mds_clock_gate u_cg_capture (
    .clk     (core_clk),
    .en      (capture_clk_en),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  mds_clock_gate u_cg_csr (
    .clk     (core_clk),
    .en      (csr_clk_en),
    .test_en (scan_en),
    .gclk    (csr_clk)
  );

  // INPUT STAGE
  mds_input u_input (
    .clk              (core_clk),
    .rst              (rst),
    .smp_data0        (smp_data0),
    .smp_data1        (smp_data1),
    .smp_zone         (smp_zone),
    .smp_gate         (smp_gate),
    .profile_valid    (profile_valid),
    .load_busy        (load_busy),
    .profile_tag      (profile_tag),
    .in_y0            (in_y0),
    .in_y1            (in_y1),
    .in_gate          (in_gate),
    .in_zone          (in_zone),
    .in_valid         (in_valid),
    .in_first         (in_first),
    .in_pos           (in_pos),
    .sector_recorded  (sector_recorded),
    .sector_zone      (sector_zone),
    .sector_active    (sector_active),
    .drained          (drained),
    .drain_end        (drain_end),
    .processed_count  (processed_count),
    .dropped_count    (dropped_count),
    .sector_samples   (sector_samples),
    .event_short_gap  (event_short_gap),
    .event_late_zone  (event_late_zone),
    .event_no_profile (event_no_profile)
  );

  // DATAPATH
  assign apb_stats_write = access_stats_we && (access_stats_ce != '0);

  mds_datapath #(
    .PATTERN_BITS (PATTERN_BITS)
  ) u_datapath (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .in_y0           (in_y0),
    .in_y1           (in_y1),
    .in_gate         (in_gate),
    .in_zone         (in_zone),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_pos          (in_pos),
    .sector_recorded (sector_recorded),
    .sector_zone     (sector_zone),
    .drained         (drained),
    .drain_end       (drain_end),
    .g0              (g0),
    .g1              (g1),
    .profile_clear   (profile_clear),
    .defect_k        (defect_k),
    .defect_win      (defect_win),
    .defect_en       (defect_en),
    .stats_en        (stats_en),
    .merge_shift     (merge_shift),
    .apb_prof_busy   (apb_prof_busy || access_prof_ce),
    .apb_prof_req    (apb_prof_req),
    .apb_stats_req   (apb_stats_req),
    .apb_stats_write (apb_stats_write),
    .prof_ce         (prof_ce),
    .prof_addr       (prof_addr),
    .prof_rdata      (prof_rdata),
    .load_busy       (load_busy),
    .profile_valid   (profile_valid),
    .profile_tag     (profile_tag),
    .stats_ce        (stats_ce),
    .stats_we        (stats_we),
    .stats_addr      (stats_addr),
    .stats_wdata     (stats_wdata),
    .stats_rdata     (stats_rdata),
    .stats_busy      (stats_busy),
    .dec_valid       (dec_valid),
    .dec_bits        (dec_bits),
    .dec_pos         (dec_pos),
    .dec_y0          (dec_y0),
    .dec_y1          (dec_y1),
    .trigger         (trigger),
    .rec_write       (rec_write),
    .rec_word        (rec_word),
    .sector_busy     (sector_busy)
  );

  // APB ACCESS REGISTERS
  // The access engine's profile and statistics requests are registered here, so every pin of
  // these memories is driven from a flop. The engine allows for the cycle they add.
  always_ff @(posedge csr_clk) begin
    if (rst) begin
      access_stats_ce <= '0;
      access_prof_ce <= 1'b0;
    end else begin
      access_stats_ce <= mem_stats_ce;
      access_prof_ce <= mem_prof_ce;
    end
  end

  always_ff @(posedge csr_clk) begin
    if (mem_stats_ce != '0) begin
      access_stats_we <= mem_we;
      access_stats_addr <= mem_addr[7:0];
    end
    if (mem_prof_ce) begin
      access_prof_we <= mem_prof_we;
      access_prof_addr <= mem_prof_addr;
    end
  end

  // The window, word and bytes of an access come from the register block's flops and hold from
  // its decode to its acknowledge, so they are copied in every cycle. Under the chip enables
  // they missed a 1.000 ns cycle.
  always_ff @(posedge csr_clk) begin
    access_prof <= mem_prof;
    access_select <= mem_select;
    access_word <= mem_word;
    access_wdata <= mem_wdata;
    access_strb <= mem_strb;
  end

  // Row of the last read, its word for the engine and, for a statistics write, the row to write
  always_comb begin
    access_read_row = '0;
    for (int i = 0; i < 3; i++) begin
      if (access_select == 2'(i)) begin
        access_read_row = access_prof ? {64'd0, prof_rdata[64 * i +: 64]} : stats_rdata[128 * i +: 128];
      end
    end
  end

  always_ff @(posedge csr_clk) begin
    if (mem_fetch) begin
      mem_rdata <= access_read_row[32 * access_word +: 32];
      for (int w = 0; w < 4; w++) begin
        for (int b = 0; b < 4; b++) begin
          access_row[32 * w + 8 * b +: 8] <= (access_word == 2'(w)) && access_strb[b] ?
                                             access_wdata[8 * b +: 8] : access_read_row[32 * w + 8 * b +: 8];
        end
      end
    end
  end

  // PROFILE MEMORIES
  // The loader reads all three rows at once and always wins over the access engine, which
  // writes all three at once from its staged profile.
  mds_sram_256x64 u_profile0 (
    .clk   (core_clk),
    .ce    (prof_ce || access_prof_ce),
    .we    (!prof_ce && access_prof_we),
    .addr  (prof_ce ? prof_addr : access_prof_addr),
    .wdata (mem_prof_wdata[63:0]),
    .rdata (prof_rdata[63:0])
  );

  mds_sram_256x64 u_profile1 (
    .clk   (core_clk),
    .ce    (prof_ce || access_prof_ce),
    .we    (!prof_ce && access_prof_we),
    .addr  (prof_ce ? prof_addr : access_prof_addr),
    .wdata (mem_prof_wdata[127:64]),
    .rdata (prof_rdata[127:64])
  );

  mds_sram_256x64 u_profile2 (
    .clk   (core_clk),
    .ce    (prof_ce || access_prof_ce),
    .we    (!prof_ce && access_prof_we),
    .addr  (prof_ce ? prof_addr : access_prof_addr),
    .wdata (mem_prof_wdata[191:128]),
    .rdata (prof_rdata[191:128])
  );

  // STATISTICS MEMORIES
  // The merge reads and writes all three rows at once and always wins over the access engine.
  // The write row is selected by the merge's registered write enable, not by stats_ce, which is
  // too late for the 384 row bits at 1.000 ns. The two selects differ only in merge and variance
  // read cycles that do not write.
  mds_sram_256x128 u_stats0 (
    .clk   (core_clk),
    .ce    (stats_ce || access_stats_ce[0]),
    .we    (stats_ce ? stats_we : access_stats_we),
    .addr  (stats_ce ? stats_addr : access_stats_addr),
    .wdata (stats_we ? stats_wdata[127:0] : access_row),
    .rdata (stats_rdata[127:0])
  );

  mds_sram_256x128 u_stats1 (
    .clk   (core_clk),
    .ce    (stats_ce || access_stats_ce[1]),
    .we    (stats_ce ? stats_we : access_stats_we),
    .addr  (stats_ce ? stats_addr : access_stats_addr),
    .wdata (stats_we ? stats_wdata[255:128] : access_row),
    .rdata (stats_rdata[255:128])
  );

  mds_sram_256x128 u_stats2 (
    .clk   (core_clk),
    .ce    (stats_ce || access_stats_ce[2]),
    .we    (stats_ce ? stats_we : access_stats_we),
    .addr  (stats_ce ? stats_addr : access_stats_addr),
    .wdata (stats_we ? stats_wdata[383:256] : access_row),
    .rdata (stats_rdata[383:256])
  );

  // DEFECT MAP AND EAST PORT
  mds_defect_map u_map_ctrl (
    .clk            (map_clk),
    .rst            (rst),
    .rec_write      (rec_write),
    .rec_word       (rec_word),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (rec_ready),
    .apb_read       (map_read),
    .apb_addr       (mem_addr),
    .apb_grant      (map_grant),
    .map_ce         (map_ce),
    .map_we         (map_we),
    .map_addr       (map_addr),
    .map_wdata      (map_wdata),
    .map_rdata      (map_rdata),
    .waiting        (map_waiting),
    .write_addr     (map_write_addr),
    .drops          (map_drops),
    .event_overflow (event_overflow),
    .event_record   (event_record),
    .busy           (map_busy)
  );

  mds_sram_2048x39 u_defect_map (
    .clk   (core_clk),
    .ce    (map_ce),
    .we    (map_we),
    .addr  (map_addr),
    .wdata (map_wdata),
    .rdata (map_rdata)
  );

  // CAPTURE
  mds_capture u_capture_ring (
    .clk        (capture_clk),
    .rst        (rst),
    .in_valid   (in_valid),
    .in_pos     (in_pos),
    .in_y0      (in_y0),
    .in_y1      (in_y1),
    .dec_valid  (dec_valid),
    .dec_bits   (dec_bits),
    .dec_pos    (dec_pos),
    .dec_y0     (dec_y0),
    .dec_y1     (dec_y1),
    .trigger    (trigger),
    .arm        (capture_arm),
    .post       (capture_post),
    .hold       (capture_hold),
    .armed      (armed),
    .frozen     (frozen),
    .held_ptr   (capture_ptr),
    .held_ring  (capture_held),
    .event_done (event_capture_done),
    .busy       (capture_busy),
    .ring_ce0   (ring_ce0),
    .ring_ce1   (ring_ce1),
    .ring_addr  (ring_addr),
    .ring_word  (ring_word)
  );

  // The recording ring is written and APB reads only the held ring, so they never meet.
  mds_sram_256x64 u_capture0 (
    .clk   (core_clk),
    .ce    (ring_ce0 || mem_cap_ce[0]),
    .we    (ring_ce0),
    .addr  (ring_ce0 ? ring_addr : mem_addr[7:0]),
    .wdata (ring_word),
    .rdata (cap_rdata[63:0])
  );

  mds_sram_256x64 u_capture1 (
    .clk   (core_clk),
    .ce    (ring_ce1 || mem_cap_ce[1]),
    .we    (ring_ce1),
    .addr  (ring_ce1 ? ring_addr : mem_addr[7:0]),
    .wdata (ring_word),
    .rdata (cap_rdata[127:64])
  );

  // APB AND REGISTERS
  mds_apb_slave u_apb (
    .pclk      (apb_pclk),
    .rst       (apb_rst),
    .psel      (apb_psel),
    .penable   (apb_penable),
    .pwrite    (apb_pwrite),
    .paddr     (apb_paddr[15:2]),
    .pwdata    (apb_pwdata),
    .pstrb     (apb_pstrb),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr),
    .irq       (apb_irq),
    .req       (req),
    .req_write (req_write),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .req_strb  (req_strb),
    .ack       (ack),
    .core_idle (core_idle),
    .ack_rdata (ack_rdata),
    .ack_err   (ack_err),
    .core_rst  (rst_notice),
    .core_irq  (csr_irq)
  );

  // The request synchronizer is not reset, so the core can tell a request cut off by its own reset.
  mds_sync u_sync_req (
    .clk (core_clk),
    .rst (1'b0),
    .d   (req),
    .q   (req_sync)
  );

  mds_csr u_csr (
    .clk                (csr_clk),
    .rst                (rst),
    .req                (req_sync),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .req_strb           (req_strb),
    .ack                (ack),
    .ack_rdata          (ack_rdata),
    .ack_err            (ack_err),
    .idle               (core_idle),
    .busy               (csr_busy),
    .g0                 (g0),
    .g1                 (g1),
    .profile_clear      (profile_clear),
    .defect_k           (defect_k),
    .defect_win         (defect_win),
    .defect_en          (defect_en),
    .stats_en           (stats_en),
    .merge_shift        (merge_shift),
    .capture_post       (capture_post),
    .capture_hold       (capture_hold),
    .capture_arm        (capture_arm),
    .irq                (csr_irq),
    .profile_valid      (profile_valid),
    .load_busy          (load_busy),
    .profile_tag        (profile_tag),
    .sector_active      (sector_active),
    .stats_busy         (stats_busy),
    .armed              (armed),
    .frozen             (frozen),
    .processed_count    (processed_count),
    .dropped_count      (dropped_count),
    .sector_samples     (sector_samples),
    .map_waiting        (map_waiting),
    .map_write_addr     (map_write_addr),
    .map_drops          (map_drops),
    .capture_ptr        (capture_ptr),
    .capture_held       (capture_held),
    .event_short_gap    (event_short_gap),
    .event_late_zone    (event_late_zone),
    .event_no_profile   (event_no_profile),
    .event_overflow     (event_overflow),
    .event_record       (event_record),
    .event_capture_done (event_capture_done),
    .prof_ce            (prof_ce),
    .apb_prof_busy      (apb_prof_busy),
    .apb_prof_req       (apb_prof_req),
    .apb_stats_req      (apb_stats_req),
    .stats_ce           (stats_ce),
    .mem_prof_ce        (mem_prof_ce),
    .mem_prof_we        (mem_prof_we),
    .mem_prof_addr      (mem_prof_addr),
    .mem_prof_wdata     (mem_prof_wdata),
    .mem_stats_ce       (mem_stats_ce),
    .mem_cap_ce         (mem_cap_ce),
    .map_read           (map_read),
    .map_grant          (map_grant),
    .mem_we             (mem_we),
    .mem_addr           (mem_addr),
    .mem_select         (mem_select),
    .mem_prof           (mem_prof),
    .mem_word           (mem_word),
    .mem_wdata          (mem_wdata),
    .mem_strb           (mem_strb),
    .mem_fetch          (mem_fetch),
    .mem_rdata          (mem_rdata),
    .prof_rdata         (prof_rdata),
    .map_rdata          (map_rdata),
    .cap_rdata          (cap_rdata)
  );

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
