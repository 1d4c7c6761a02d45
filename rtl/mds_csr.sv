// Core-side registers and the APB access engine for registers and memory windows.
module mds_csr (
  input  logic         clk,
  input  logic         rst,

  // Request from the APB side, synchronized req and held fields
  input  logic         req,
  input  logic         req_write,
  input  logic [13:0]  req_addr,
  input  logic [31:0]  req_wdata,
  input  logic [3:0]   req_strb,
  output logic         ack,
  output logic [31:0]  ack_rdata,
  output logic         ack_err,
  output logic         idle,
  output logic         busy,

  // Configuration
  output logic [5:0]   g0,
  output logic [5:0]   g1,
  output logic         profile_clear,
  output logic [7:0]   defect_k,
  output logic [1:0]   defect_win,
  output logic         defect_en,
  output logic         stats_en,
  output logic [3:0]   merge_shift,
  output logic [7:0]   capture_post,
  output logic         capture_hold,
  output logic         capture_arm,
  output logic         irq,

  // Status
  input  logic         profile_valid,
  input  logic         load_busy,
  input  logic [7:0]   profile_tag,
  input  logic         sector_active,
  input  logic         stats_busy,
  input  logic         armed,
  input  logic         frozen,
  input  logic [15:0]  processed_count,
  input  logic [15:0]  dropped_count,
  input  logic [17:0]  sector_samples,
  input  logic [11:0]  map_waiting,
  input  logic [10:0]  map_write_addr,
  input  logic [15:0]  map_drops,
  input  logic [7:0]   capture_ptr,
  input  logic         capture_held,

  // Events
  input  logic         event_short_gap,
  input  logic         event_late_zone,
  input  logic         event_no_profile,
  input  logic         event_overflow,
  input  logic         event_record,
  input  logic         event_capture_done,

  // Memory access
  input  logic         prof_ce,
  output logic         apb_prof_busy,
  output logic         apb_prof_req,
  output logic         apb_stats_req,
  input  logic         stats_ce,
  output logic         mem_prof_ce,
  output logic         mem_prof_we,
  output logic [7:0]   mem_prof_addr,
  output logic [191:0] mem_prof_wdata,
  output logic [2:0]   mem_stats_ce,
  output logic [1:0]   mem_cap_ce,
  output logic         map_read,
  input  logic         map_grant,
  output logic         mem_we,
  output logic [10:0]  mem_addr,
  output logic [1:0]   mem_select,
  output logic         mem_prof,      // access is to a profile window
  output logic [1:0]   mem_word,
  output logic [31:0]  mem_wdata,
  output logic [3:0]   mem_strb,
  output logic         mem_fetch,     // registered read at the memories' outputs
  input  logic [31:0]  mem_rdata,     // word of the last fetch
  input  logic [191:0] prof_rdata,
  input  logic [38:0]  map_rdata,
  input  logic [127:0] cap_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4D44_5301;

  // Register word addresses
  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CTRL = 4'd1;
  localparam logic [3:0] REG_TARGET = 4'd2;
  localparam logic [3:0] REG_DEFECT_CFG = 4'd3;
  localparam logic [3:0] REG_MERGE_CFG = 4'd4;
  localparam logic [3:0] REG_PROFILE_COMMIT = 4'd5;
  localparam logic [3:0] REG_STATUS = 4'd6;
  localparam logic [3:0] REG_EVENTS = 4'd7;
  localparam logic [3:0] REG_IRQ_ENABLE = 4'd8;
  localparam logic [3:0] REG_SECTORS = 4'd9;
  localparam logic [3:0] REG_SECTOR_SAMPLES = 4'd10;
  localparam logic [3:0] REG_MAP_STATUS = 4'd11;
  localparam logic [3:0] REG_MAP_DROPS = 4'd12;
  localparam logic [3:0] REG_CAPTURE_CTRL = 4'd13;
  localparam logic [3:0] REG_CAPTURE_PTR = 4'd14;

  typedef struct packed {
    logic        is_reg;
    logic        is_prof;
    logic        is_stats;
    logic        is_map;
    logic        is_cap;
    logic        reg_writable;
    logic        reg_error;
    logic        mem_error;         // without the frozen check of the capture window
    logic        is_commit;
    logic        uses_prof;
    logic        prof_request;
    logic        prof_write;
    logic        clears_profile;
    logic        arms_capture;
    logic        clears_events;
    logic        sets_irq_enable;
    logic [1:0]  select;
    logic [1:0]  word;
    logic [10:0] address;
    logic [5:0]  stage_word;        // word of the staged profile, one-hot
  } decode_t;

  typedef enum logic [3:0] {
    S_IDLE,
    S_DECODE,
    S_WAIT,
    S_CLAIM,
    S_ISSUE,
    S_FETCH,
    S_WRITE,
    S_DATA,
    S_ACK
  } state_t;

  state_t       state;
  state_t       state_next;
  logic         stale;
  logic         stale_next;
  logic [3:0]   settle;
  logic         write;
  logic [3:0]   reg_index;
  logic [31:0]  wdata;
  logic [3:0]   strb;
  logic [5:0]   events;
  logic [5:0]   irq_enable;
  decode_t      request;
  decode_t      decode;
  logic [5:0]   stage_word;

  logic         is_reg;
  logic         is_prof;
  logic         is_stats;
  logic         is_map;
  logic         is_cap;
  logic [1:0]   word;
  logic         mem_error;
  logic         engine_active;
  logic         issue_read;
  logic         issue_write;
  logic         stats_lost;
  logic [31:0]  byte_mask;
  logic [31:0]  reg_rdata;
  logic [63:0]  row;
  logic [31:0]  row_word;
  logic [5:0]   events_set;
  logic [5:0]   events_clear;
  logic [5:0]   events_next;
  logic [5:0]   irq_enable_next;
  logic         reg_write;
  logic         cap_ring;       // ring of the capture read in flight

  // Profile staging
  logic         stage_valid;
  logic [7:0]   stage_zone;
  logic [191:0] stage_data;
  logic [191:0] stage_base;
  logic [191:0] stage_merged;
  logic         stage_hit;
  logic         stage_merge;
  logic         stage_fill;
  logic         is_commit;
  logic         uses_prof;
  logic         prof_free;
  logic         flush;
  logic         prof_read;

  // DECODE
  // The captured address is paddr[15:2]. The request is decoded as it is taken, so every flag
  // below comes from a flop. The address decode was 15 cells deep and could not feed the staged
  // profile, the memory requests or the engine within a 1.000 ns cycle.
  always_comb begin
    logic [3:0] index;
    logic       mapped;
    logic       read_only;
    logic [5:0] word_of_stage;

    index = req_addr[3:0];
    request.is_reg = req_addr[13:4] == '0;
    request.is_prof = (req_addr[13:11] == 3'b001) && (req_addr[10:9] != 2'b11);
    request.is_stats = (req_addr[13:12] == 2'b01) && (req_addr[11:10] != 2'b11);
    request.is_map = req_addr[13:12] == 2'b10;
    request.is_cap = req_addr[13:9] == 5'b11000;
    request.select = request.is_prof ? req_addr[10:9] : req_addr[11:10];

    request.word = {1'b0, req_addr[0]};
    request.address = {3'b000, req_addr[9:2]};
    if (request.is_prof || request.is_cap) begin
      request.address = {3'b000, req_addr[8:1]};
    end else if (request.is_stats) begin
      request.word = req_addr[1:0];
    end else if (request.is_map) begin
      request.address = req_addr[11:1];
    end

    mapped = index != 4'd15;
    read_only = (index == REG_ID) || (index == REG_STATUS) || (index == REG_SECTORS) ||
                (index == REG_SECTOR_SAMPLES) || (index == REG_MAP_STATUS) || (index == REG_MAP_DROPS) ||
                (index == REG_CAPTURE_PTR);
    request.reg_writable = req_write && request.is_reg && mapped && !read_only;
    request.reg_error = !mapped || (req_write && read_only);
    request.mem_error = !(request.is_prof || request.is_stats || request.is_map || request.is_cap) ||
                        (req_write && (request.is_map || request.is_cap));

    request.is_commit = request.is_reg && req_write && (index == REG_PROFILE_COMMIT);
    request.uses_prof = request.is_prof || request.is_commit;
    request.prof_request = request.is_prof ||
                           (request.is_reg && ((index == REG_TARGET) || (index == REG_PROFILE_COMMIT)));
    request.prof_write = request.is_prof && req_write;
    request.clears_profile = request.reg_writable && ((index == REG_TARGET) || (index == REG_PROFILE_COMMIT));
    request.arms_capture = request.reg_writable && (index == REG_CAPTURE_CTRL) && req_strb[2] && req_wdata[16];
    request.clears_events = request.reg_writable && (index == REG_EVENTS) && req_strb[0];
    request.sets_irq_enable = request.reg_writable && (index == REG_IRQ_ENABLE) && req_strb[0];

    for (int w = 0; w < 6; w++) begin
      word_of_stage[w] = {req_addr[10:9], req_addr[0]} == 3'(w);
    end
    request.stage_word = word_of_stage;
  end

  assign is_reg = decode.is_reg;
  assign is_prof = decode.is_prof;
  assign is_stats = decode.is_stats;
  assign is_map = decode.is_map;
  assign is_cap = decode.is_cap;
  assign mem_select = decode.select;
  assign mem_prof = decode.is_prof;
  assign word = decode.word;
  assign mem_addr = decode.address;
  assign mem_error = decode.mem_error || (is_cap && !frozen);

  // REGISTER READ
  always_comb begin
    reg_rdata = '0;
    case (reg_index)
      REG_ID: reg_rdata = ID_VALUE;
      REG_CTRL: reg_rdata[1:0] = {stats_en, defect_en};
      REG_TARGET: reg_rdata[13:0] = {g1[5:0], 2'b00, g0[5:0]};
      REG_DEFECT_CFG: reg_rdata[9:0] = {defect_win, defect_k};
      REG_MERGE_CFG: reg_rdata[3:0] = merge_shift;
      REG_STATUS: reg_rdata[15:0] = {profile_tag, 2'b00, frozen, armed, stats_busy, sector_active,
                                     load_busy, profile_valid};
      REG_EVENTS: reg_rdata[5:0] = events;
      REG_IRQ_ENABLE: reg_rdata[5:0] = irq_enable;
      REG_SECTORS: reg_rdata = {dropped_count, processed_count};
      REG_SECTOR_SAMPLES: reg_rdata[17:0] = sector_samples;
      REG_MAP_STATUS: reg_rdata[26:0] = {map_write_addr, 4'b0000, map_waiting};
      REG_MAP_DROPS: reg_rdata[15:0] = map_drops;
      REG_CAPTURE_CTRL: reg_rdata[17:0] = {capture_hold, armed, 8'h00, capture_post};
      REG_CAPTURE_PTR: reg_rdata[7:0] = capture_ptr;
      default: reg_rdata = '0;
    endcase
  end

  // REGISTER WRITE
  assign reg_write = (state == S_DECODE) && decode.reg_writable;
  assign byte_mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};

  assign profile_clear = (state == S_DECODE) && decode.clears_profile;
  assign capture_arm = (state == S_DECODE) && decode.arms_capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      defect_en <= 1'b1;
      stats_en <= 1'b1;
      g0 <= 6'd12;
      g1 <= 6'd12;
      defect_k <= 8'h20;
      defect_win <= 2'd3;
      merge_shift <= 4'd2;
      capture_post <= '0;
      capture_hold <= 1'b0;
    end else if (reg_write) begin
      case (reg_index)
        REG_CTRL: begin
          if (strb[0]) begin
            defect_en <= wdata[0];
            stats_en <= wdata[1];
          end
        end
        REG_TARGET: begin
          if (strb[0]) begin
            g0 <= wdata[5:0];
          end
          if (strb[1]) begin
            g1 <= wdata[13:8];
          end
        end
        REG_DEFECT_CFG: begin
          if (strb[0]) begin
            defect_k <= wdata[7:0];
          end
          if (strb[1]) begin
            defect_win <= wdata[9:8];
          end
        end
        REG_MERGE_CFG: begin
          if (strb[0]) begin
            merge_shift <= wdata[3:0];
          end
        end
        REG_CAPTURE_CTRL: begin
          if (strb[0]) begin
            capture_post <= wdata[7:0];
          end
          if (strb[2]) begin
            capture_hold <= wdata[17];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // EVENTS AND INTERRUPT
  // An event in the cycle of a clearing write leaves its bit set.
  assign events_set = {event_capture_done, event_record, event_overflow, event_no_profile,
                       event_late_zone, event_short_gap};
  assign events_clear = ((state == S_DECODE) && decode.clears_events) ? wdata[5:0] : '0;
  assign events_next = (events & ~events_clear) | events_set;
  assign irq_enable_next = ((state == S_DECODE) && decode.sets_irq_enable) ? wdata[5:0] : irq_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      events <= events_next;
      irq_enable <= irq_enable_next;
      irq <= |(events_next & irq_enable_next);
    end
  end

  // MEMORY ACCESS
  // Profile and statistics requests are registered beside the memories and reach them in the
  // next cycle (S_ISSUE or S_WRITE), and their read word is registered there too (S_FETCH).
  // A profile access holds off the start of a load from the cycle it waits for the memories,
  // so it is served when the load running then ends. It claims the memories for one cycle
  // before reading, and backs off if a load started in its decode cycle.
  assign engine_active = (state != S_IDLE) && (state != S_ACK);
  assign is_commit = decode.is_commit;
  assign uses_prof = decode.uses_prof;
  assign apb_prof_busy = ((state == S_WAIT) || (state == S_CLAIM) || (state == S_ISSUE)) && uses_prof;
  assign apb_prof_req = engine_active && decode.prof_request;
  assign apb_stats_req = engine_active && is_stats;
  assign map_read = (state == S_WAIT) && is_map;

  // The merge and the variance read decide at the memories, so a statistics read that meets
  // them there is lost and issued again. A write cannot meet either in its write cycle: it was
  // issued only while STATS_BUSY was low, so no merge can start within the drain that follows,
  // and the variance read waits for an APB write in its data cycle.
  assign stats_lost = (state == S_ISSUE) && is_stats && stats_ce;

  always @(posedge clk) begin
    if (!rst && (state == S_WRITE) && is_stats) begin
      stats_write_alone: assert (!stats_ce);
    end
  end

  always_comb begin
    issue_read = 1'b0;
    if ((state == S_WAIT) || stats_lost) begin
      issue_read = (is_stats && !stats_busy) || ((state == S_WAIT) && is_cap);
    end
  end

  assign issue_write = (state == S_FETCH) && write && is_stats;
  assign mem_we = issue_write;
  assign mem_fetch = state == S_FETCH;
  assign mem_word = word;
  assign mem_wdata = wdata;
  assign mem_strb = write ? strb : 4'b0000;

  always_comb begin
    mem_stats_ce = '0;
    mem_cap_ce = '0;
    if (issue_read || issue_write) begin
      if (is_stats) begin
        mem_stats_ce[mem_select] = 1'b1;
      end
      if (is_cap) begin
        mem_cap_ce[capture_held] = 1'b1;
      end
    end
  end

  // The held ring can swap between a read and its data.
  always_ff @(posedge clk) begin
    if (issue_read && is_cap) begin
      cap_ring <= capture_held;
    end
  end

  // PROFILE STAGING
  // Profile writes collect in one staged row, and the profile memories only ever take a whole
  // staged profile, all three in one cycle. A load, which reads all three at once, then sees a
  // whole old or a whole new profile. Reads of the windows return the memories.
  assign prof_free = (state == S_CLAIM) && !load_busy && !prof_ce;
  assign stage_hit = stage_valid && (stage_zone == mem_addr[7:0]);
  assign flush = prof_free && stage_valid && (is_commit || (decode.prof_write && !stage_hit));
  assign prof_read = prof_free && !flush && is_prof && !(write && stage_hit);
  assign stage_merge = prof_free && decode.prof_write && stage_hit;
  assign stage_fill = (state == S_FETCH) && decode.prof_write;

  assign mem_prof_ce = flush || prof_read;
  assign mem_prof_we = flush;
  assign mem_prof_addr = flush ? stage_zone : mem_addr[7:0];
  assign mem_prof_wdata = stage_data;

  assign stage_base = stage_fill ? prof_rdata : stage_data;

  assign stage_word = decode.stage_word;

  always_comb begin
    for (int w = 0; w < 6; w++) begin
      if (stage_word[w]) begin
        stage_merged[32 * w +: 32] = (stage_base[32 * w +: 32] & ~byte_mask) | (wdata & byte_mask);
      end else begin
        stage_merged[32 * w +: 32] = stage_base[32 * w +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      stage_valid <= 1'b0;
    end else if (stage_fill) begin
      stage_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_fill) begin
      stage_zone <= mem_addr[7:0];
    end
    if (stage_fill || stage_merge) begin
      stage_data <= stage_merged;
    end
  end

  // READ WORD
  always_comb begin
    row = '0;
    if (is_map) begin
      row[38:0] = map_rdata;
    end
    for (int i = 0; i < 2; i++) begin
      if (is_cap && (cap_ring == 1'(i))) begin
        row = row | cap_rdata[64 * i +: 64];
      end
    end
  end

  assign row_word = (is_prof || is_stats) ? mem_rdata : (word[0] ? row[63:32] : row[31:0]);

  // ENGINE
  always_comb begin
    state_next = state;
    case (state)
      S_IDLE: begin
        if (req && !stale) begin
          state_next = S_DECODE;
        end
      end
      S_DECODE: begin
        if (is_commit && stage_valid) begin
          state_next = S_CLAIM;
        end else if (is_reg || mem_error) begin
          state_next = S_ACK;
        end else begin
          state_next = S_WAIT;
        end
      end
      S_WAIT: begin
        if (uses_prof) begin
          if (!load_busy && !prof_ce) begin
            state_next = S_CLAIM;
          end
        end else if (issue_read && is_stats) begin
          state_next = S_ISSUE;
        end else if (issue_read || (map_read && map_grant)) begin
          state_next = S_DATA;
        end
      end
      S_CLAIM: begin
        if (!prof_free) begin
          state_next = S_WAIT;
        end else if (flush && is_commit) begin
          state_next = S_ACK;
        end else if (flush) begin
          state_next = S_CLAIM;
        end else if (prof_read) begin
          state_next = S_ISSUE;
        end else begin
          state_next = S_ACK;
        end
      end
      S_ISSUE: begin
        if (stats_lost && issue_read) begin
          state_next = S_ISSUE;
        end else if (stats_lost) begin
          state_next = S_WAIT;
        end else begin
          state_next = S_FETCH;
        end
      end
      S_FETCH: begin
        if (issue_write) begin
          state_next = S_WRITE;
        end else if (write) begin
          state_next = S_ACK;
        end else begin
          state_next = S_DATA;
        end
      end
      S_WRITE: begin
        state_next = S_ACK;
      end
      S_DATA: begin
        state_next = S_ACK;
      end
      default: begin
        if (!req) begin
          state_next = S_IDLE;
        end
      end
    endcase
  end

  // A request seen within 16 cycles of the end of a reset, or still high after
  // them, may have been answered with an error by the APB side, which learns of
  // the reset only through its synchronizer. It is ignored until req is low.
  assign stale_next = stale && (req || (settle != '1));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      stale <= 1'b1;
      settle <= '0;
      idle <= 1'b0;
      ack <= 1'b0;
    end else begin
      state <= state_next;
      stale <= stale_next;
      if (settle != '1) begin
        settle <= settle + 4'd1;
      end
      idle <= (state_next == S_IDLE) && !stale_next;
      ack <= state_next == S_ACK;
    end
  end

  // The core takes the held request once, so an APB-side reset can't alter it.
  always_ff @(posedge clk) begin
    if ((state == S_IDLE) && req) begin
      write <= req_write;
      reg_index <= req_addr[3:0];
      wdata <= req_wdata;
      strb <= req_strb;
      decode <= request;
    end
  end

  // The answer has no reset: a core reset can end the acknowledge after the APB side has seen
  // it and before it sees the reset notice, and the answer must then still be the one given.
  always_ff @(posedge clk) begin
    if (state == S_DECODE) begin
      ack_rdata <= (write || !is_reg) ? '0 : reg_rdata;
      ack_err <= is_reg ? decode.reg_error : mem_error;
    end else if (state == S_DATA) begin
      ack_rdata <= row_word;
      ack_err <= 1'b0;
    end
  end

  assign busy = (state != S_IDLE) || stale;

endmodule
