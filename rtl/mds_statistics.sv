// Per-pattern residual moments and their merge into the statistics rows.
module mds_statistics #(
  parameter int PATTERN_BITS = 2
) (
  input  logic                      clk,
  input  logic                      rst,

  // CYCLE 32
  input  logic                      in_valid,
  input  logic                      in_first,
  input  logic [7:0]                res0,
  input  logic [7:0]                res1,
  input  logic [7:0]                hist0,
  input  logic [7:0]                hist1,
  input  logic [PATTERN_BITS-1:0]   pattern0,
  input  logic [PATTERN_BITS-1:0]   pattern1,

  // SECTOR AND CONFIGURATION
  input  logic                      pair_valid,    // input register
  input  logic                      pair_first,
  input  logic                      sector_recorded,
  input  logic [7:0]                sector_zone,
  input  logic                      drain_end,
  input  logic                      stats_en,
  input  logic [3:0]                merge_shift,
  input  logic                      apb_write,     // APB write in its data cycle

  output logic                      stats_ce,
  output logic                      stats_we,
  output logic [7:0]                stats_addr,
  output logic [383:0]              stats_wdata,
  input  logic [383:0]              stats_rdata,
  output logic                      stats_busy,
  output logic                      pending,
  output logic                      variance_load  // variance row on stats_rdata[127:0]
);

  localparam int NP = 1 << PATTERN_BITS;
  localparam int FIELDS = 8;
  localparam int SUMS = 3 * NP;
  localparam int WRITE_STEP = SUMS + 6;


  logic [2:0][14:0]          product0;        // variance, lag 1, lag 2 of the earlier sample
  logic [2:0][14:0]          product1;
  logic [PATTERN_BITS-1:0]   product_pattern0;
  logic [PATTERN_BITS-1:0]   product_pattern1;
  logic                      product_valid;
  logic                      product_first;
  logic [2:0][14:0]          term0;
  logic [2:0][14:0]          term1;
  logic [2:0][15:0]          term_both;
  logic [PATTERN_BITS-1:0]   term_pattern0;
  logic [PATTERN_BITS-1:0]   term_pattern1;
  logic                      term_same;
  logic [NP-1:0]             term_hit0;
  logic [NP-1:0]             term_hit1;
  logic [2:0][23:0]          lane0;
  logic [2:0][23:0]          lane1;
  logic [2:0][23:0]          row_sum;
  logic [2:0][127:0]         row_word;
  logic                      term_valid;
  logic                      term_first;
  logic [2:0][NP-1:0][23:0]  total;
  logic [NP-1:0][15:0]       count;

  logic                      valid_last;
  logic                      fall;
  logic                      busy_hold;
  logic                      merge_start;
  logic                      merging;
  logic [5:0]                step;
  logic [7:0]                merge_zone;
  logic [3:0]                merge_shift_held;
  logic [PATTERN_BITS-1:0]   issue_pattern;
  logic [1:0]                issue_row;
  logic                      issue;
  logic                      variance_wait;
  logic                      variance_read;

  logic                      sel_valid;
  logic [PATTERN_BITS-1:0]   sel_pattern;
  logic [1:0]                sel_row;
  logic [24:0]               sel_sum;
  logic [15:0]               sel_count;
  logic                      scale_valid;
  logic [PATTERN_BITS-1:0]   scale_pattern;
  logic [1:0]                scale_row;
  logic [24:0]               scale_sum;
  logic [3:0]                scale_shift;
  logic [12:0]               scale_reciprocal;
  logic                      part_valid;
  logic [PATTERN_BITS-1:0]   part_pattern;
  logic [1:0]                part_row;
  logic [3:0]                part_shift;
  logic [31:0]               part_low;
  logic [30:0]               part_high;
  logic                      mult_valid;
  logic [PATTERN_BITS-1:0]   mult_pattern;
  logic [1:0]                mult_row;
  logic [3:0]                mult_shift;
  logic [37:0]               mult_product;
  logic                      moment_valid;
  logic [PATTERN_BITS-1:0]   moment_pattern;
  logic [1:0]                moment_row;
  logic [14:0]               moment;
  logic [16:0]               stored;
  logic                      step_valid;
  logic [PATTERN_BITS-1:0]   step_pattern;
  logic [1:0]                step_row;
  logic [16:0]               step_stored;
  logic [17:0]               step_move;

  // Reciprocals floor(65536 / (16 + m)).
  function automatic logic [12:0] reciprocal(input logic [3:0] fraction);
    case (fraction)
      4'd0: return 13'd4096;
      4'd1: return 13'd3855;
      4'd2: return 13'd3640;
      4'd3: return 13'd3449;
      4'd4: return 13'd3276;
      4'd5: return 13'd3120;
      4'd6: return 13'd2978;
      4'd7: return 13'd2849;
      4'd8: return 13'd2730;
      4'd9: return 13'd2621;
      4'd10: return 13'd2520;
      4'd11: return 13'd2427;
      4'd12: return 13'd2340;
      4'd13: return 13'd2259;
      4'd14: return 13'd2184;
      default: return 13'd2114;
    endcase
  endfunction

  // Residuals lie in -96 to 95, so their magnitude fits seven bits.
  function automatic logic [6:0] magnitude(input logic [7:0] value);
    return value[7] ? 7'(-value) : value[6:0];
  endfunction

  // PRODUCTS
  always_ff @(posedge clk) begin
    product0[0] <= 15'(magnitude(res0) * magnitude(res0));
    product0[1] <= 15'($signed(res0) * $signed(hist1));
    product0[2] <= 15'($signed(res0) * $signed(hist0));
    product1[0] <= 15'(magnitude(res1) * magnitude(res1));
    product1[1] <= 15'($signed(res1) * $signed(res0));
    product1[2] <= 15'($signed(res1) * $signed(hist1));
    product_pattern0 <= pattern0;
    product_pattern1 <= pattern1;
  end

  // PRE-ADD
  // Both samples of a pair are summed first, so each accumulator takes one term per cycle.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      term0[k] <= product0[k];
      term1[k] <= product1[k];
      term_both[k] <= 16'($signed(product0[k])) + 16'($signed(product1[k]));
    end
    term_pattern0 <= product_pattern0;
    term_pattern1 <= product_pattern1;
    term_same <= product_pattern0 == product_pattern1;
    for (int p = 0; p < NP; p++) begin
      term_hit0[p] <= product_pattern0 == PATTERN_BITS'(p);
      term_hit1[p] <= product_pattern1 == PATTERN_BITS'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      term_valid <= 1'b0;
      term_first <= 1'b0;
    end else begin
      product_valid <= in_valid;
      product_first <= in_first;
      term_valid <= product_valid;
      term_first <= product_first;
    end
  end

  // ACCUMULATORS
  // A pair updates at most two patterns, so two adders a sum serve all of them. Lane 0 takes the
  // earlier sample, or the pre-added pair when both samples share a pattern, and lane 1 the later.
  function automatic logic [23:0] saturate(input int row, input logic [24:0] sum);
    if (row == 0) begin
      return sum[24] ? 24'hFFFFFF : sum[23:0];
    end
    if (sum[24:23] == 2'b01) begin
      return 24'h7FFFFF;
    end
    if (sum[24:23] == 2'b10) begin
      return 24'h800000;
    end
    return sum[23:0];
  endfunction

  for (genvar k = 0; k < 3; k++) begin : g_row
    logic [23:0] base0;
    logic [23:0] base1;
    logic [15:0] increment0;

    assign base0 = term_first ? 24'd0 : total[k][term_pattern0];
    assign base1 = term_first ? 24'd0 : total[k][term_pattern1];
    assign increment0 = term_same ? term_both[k] : 16'($signed(term0[k]));

    if (k == 0) begin : g_variance
      assign lane0[k] = saturate(k, {1'b0, base0} + 25'(increment0));
      assign lane1[k] = saturate(k, {1'b0, base1} + 25'(term1[k]));
    end else begin : g_covariance
      assign lane0[k] = saturate(k, 25'($signed(base0)) + 25'($signed(increment0)));
      assign lane1[k] = saturate(k, 25'($signed(base1)) + 25'($signed(term1[k])));
    end

    // Merged values land in the low half of their own accumulator.
    for (genvar p = 0; p < NP; p++) begin : g_pattern
      always_ff @(posedge clk) begin
        if (term_valid) begin
          if (term_hit0[p]) begin
            total[k][p] <= lane0[k];
          end else if (term_hit1[p]) begin
            total[k][p] <= lane1[k];
          end else if (term_first) begin
            total[k][p] <= '0;
          end
        end else if (step_valid && step_row == 2'(k) && step_pattern == PATTERN_BITS'(p)) begin
          total[k][p][15:0] <= 16'(step_stored + step_move);
        end
      end
    end

    assign row_sum[k] = total[k][issue_pattern];
  end

  always_ff @(posedge clk) begin
    logic [16:0] hits;
    if (term_valid) begin
      for (int p = 0; p < NP; p++) begin
        hits = {1'b0, term_first ? 16'd0 : count[p]} + 17'(term_hit0[p]) + 17'(term_hit1[p]);
        count[p] <= hits[16] ? 16'hFFFF : hits[15:0];
      end
    end
  end

  // MERGE CONTROL
  always_comb begin
    fall = valid_last && !pair_valid;
    merge_start = drain_end && sector_recorded && stats_en;
    issue = merging && step < 6'(SUMS);
    stats_busy = (fall && sector_recorded) || busy_hold || merge_start || merging;
    pending = busy_hold || merge_start || merging;
    // A sector's variance read waits for a merge and for an APB write already in its data
    // cycle, and goes ahead of any later APB access.
    variance_read = (pair_first || variance_wait) && !pending && !apb_write;
    // The rows are read again in every cycle of the merge, because the SRAM's
    // output is only defined in the cycle after a read.
    stats_ce = merge_start || merging || variance_read;
    stats_addr = merging ? merge_zone : sector_zone;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      variance_wait <= 1'b0;
      variance_load <= 1'b0;
    end else begin
      variance_wait <= (pair_first || variance_wait) && !variance_read;
      variance_load <= variance_read;
    end
  end

  // The write enable is registered, high while step is at WRITE_STEP, so it can also select the
  // row written at the SRAM pins.
  always_ff @(posedge clk) begin
    if (rst) begin
      stats_we <= 1'b0;
    end else begin
      stats_we <= merging && !merge_start && (step == 6'(WRITE_STEP - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_last <= 1'b0;
      busy_hold <= 1'b0;
      merging <= 1'b0;
      step <= '0;
      issue_pattern <= '0;
      issue_row <= '0;
    end else begin
      valid_last <= pair_valid;
      if (fall && sector_recorded) begin
        busy_hold <= 1'b1;
      end else if (drain_end) begin
        busy_hold <= 1'b0;
      end
      if (merge_start) begin
        merging <= 1'b1;
        step <= '0;
        issue_pattern <= '0;
        issue_row <= '0;
      end else if (merging) begin
        step <= step + 6'd1;
        if (step == 6'(WRITE_STEP)) begin
          merging <= 1'b0;
        end
        if (issue_row == 2'd2) begin
          issue_row <= '0;
          issue_pattern <= issue_pattern + 1'b1;
        end else begin
          issue_row <= issue_row + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_start) begin
      merge_zone <= sector_zone;
      merge_shift_held <= merge_shift;
    end
  end

  // MERGE PIPELINE
  // Select one sum and its count.
  always_ff @(posedge clk) begin
    sel_pattern <= issue_pattern;
    sel_row <= issue_row;
    if (issue_row == 2'd0) begin
      sel_sum <= {1'b0, row_sum[0]};
    end else begin
      sel_sum <= 25'($signed(row_sum[issue_row]));
    end
    sel_count <= count[issue_pattern];
  end

  // Leading one of the count and the reciprocal of its top five bits.
  always_ff @(posedge clk) begin
    logic [3:0]  lead;
    lead = '0;
    for (int b = 0; b < 16; b++) begin
      if (sel_count[b]) begin
        lead = 4'(b);
      end
    end
    scale_pattern <= sel_pattern;
    scale_row <= sel_row;
    scale_sum <= sel_sum;
    scale_shift <= lead;
    scale_reciprocal <= reciprocal(4'({sel_count, 4'b0000} >> lead));
  end

  // Signed sum times unsigned reciprocal bits as a sum of shifted copies, which synthesis maps to a
  // smaller and faster tree than its Booth multiplier.
  function automatic logic [31:0] scale(input logic [24:0] sum, input logic [6:0] factor);
    logic [31:0] accumulated;
    accumulated = '0;
    for (int i = 0; i < 7; i++) begin
      accumulated = accumulated + ((factor[i] ? 32'($signed(sum)) : 32'd0) << i);
    end
    return accumulated;
  endfunction

  // Shared multiplier, split over two cycles at bit 7 of the reciprocal.
  always_ff @(posedge clk) begin
    part_pattern <= scale_pattern;
    part_row <= scale_row;
    part_shift <= scale_shift;
    part_low <= scale(scale_sum, scale_reciprocal[6:0]);
    part_high <= 31'(scale(scale_sum, {1'b0, scale_reciprocal[12:7]}));
  end

  always_ff @(posedge clk) begin
    mult_pattern <= part_pattern;
    mult_row <= part_row;
    mult_shift <= part_shift;
    mult_product <= 38'($signed(part_low)) + (38'($signed(part_high)) << 7);
  end

  // Moment and the stored value it moves.
  always_ff @(posedge clk) begin
    logic [15:0] old_value;
    logic [25:0] scaled;
    moment_pattern <= mult_pattern;
    moment_row <= mult_row;
    scaled = 26'($signed(mult_product) >>> 12);
    moment <= 15'($signed(scaled) >>> mult_shift);
    old_value = stats_rdata[128 * mult_row + 16 * (32'(mult_pattern) % FIELDS) +: 16];
    if (mult_row == 2'd0) begin
      stored <= {1'b0, old_value};
    end else begin
      stored <= {old_value[15], old_value};
    end
  end

  always_ff @(posedge clk) begin
    step_pattern <= moment_pattern;
    step_row <= moment_row;
    step_stored <= stored;
    step_move <= 18'($signed(18'($signed(moment)) - 18'($signed(stored))) >>> merge_shift_held);
  end

  // A pattern without hits keeps its stored values.
  always_ff @(posedge clk) begin
    if (rst) begin
      sel_valid <= 1'b0;
      scale_valid <= 1'b0;
      part_valid <= 1'b0;
      mult_valid <= 1'b0;
      moment_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      sel_valid <= issue && count[issue_pattern] != 16'd0;
      scale_valid <= sel_valid;
      part_valid <= scale_valid;
      mult_valid <= part_valid;
      moment_valid <= mult_valid;
      step_valid <= moment_valid;
    end
  end

  // WRITE BACK
  for (genvar k = 0; k < 3; k++) begin : g_write
    logic [NP-1:0][15:0] merged;
    logic [127:0]        word;

    for (genvar p = 0; p < NP; p++) begin : g_pattern
      assign merged[p] = total[k][p][15:0];
    end

    always_comb begin
      word = stats_rdata[128 * k +: 128];
      for (int p = 0; p < NP; p++) begin
        if (count[p] != 16'd0) begin
          word[16 * (p % FIELDS) +: 16] = merged[p];
        end
      end
    end

    assign row_word[k] = word;
  end

  assign stats_wdata = row_word;

endmodule
