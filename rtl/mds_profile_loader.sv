// Profile loader with the coefficient registers and the branch-constant unit.
module mds_profile_loader #(
  parameter int PATTERN_BITS = 2
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                in_gate,
  input  logic [7:0]                          in_zone,
  input  logic                                drained,
  input  logic                                profile_clear,
  input  logic                                apb_prof_busy,
  input  logic [5:0]                          g0,
  input  logic [5:0]                          g1,
  output logic                                prof_ce,
  output logic [7:0]                          prof_addr,
  input  logic [191:0]                        prof_rdata,
  output logic                                pending,
  output logic                                load_busy,
  output logic                                profile_valid,
  output logic [7:0]                          profile_tag,
  output logic [(1<<PATTERN_BITS)-1:0][5:0]   p1,
  output logic [(1<<PATTERN_BITS)-1:0][5:0]   p2,
  output logic [(1<<PATTERN_BITS)-1:0][5:0]   iv,
  output logic [(1<<PATTERN_BITS)-1:0][5:0]   lv,
  output logic [15:0][13:0]                   m32,
  output logic [3:0][7:0]                     ideal     // s for {x_k, x_k-1}
);

  localparam int NP = 1 << PATTERN_BITS;
  localparam int FIELDS = (NP > 8) ? 8 : NP;
  localparam int DROP = 4 - PATTERN_BITS;

  logic                     start;
  logic                     running;
  logic [4:0]               step;
  logic [5:0]               gain0;
  logic [5:0]               gain1;
  logic [7:0]               zone;
  logic [3:0][7:0]          ideal_work;
  logic [3:0]               branch;
  logic [5:0]               tap1;
  logic [5:0]               tap2;
  logic [7:0]               ideal_km1;
  logic [7:0]               ideal_km2;
  logic [7:0]               ideal_k;
  logic signed [12:0]       product1;
  logic signed [12:0]       product2;
  logic [7:0]               ideal_now;
  logic [15:0][13:0]        m32_work;
  logic [13:0]              m32_next;
  logic [FIELDS-1:0][5:0]   field_p1;
  logic [FIELDS-1:0][5:0]   field_p2;
  logic [FIELDS-1:0][5:0]   field_iv;
  logic [FIELDS-1:0][5:0]   field_lv;

  function automatic int field(input int branch_index);
    return (branch_index >> DROP) % FIELDS;
  endfunction

  // START AND ABANDON
  always_comb begin
    pending = !running && !in_gate && drained && (!profile_valid || profile_tag != in_zone);
    start = pending && !apb_prof_busy && !profile_clear && !rst;
    load_busy = running || start;
    // The row is read again in every cycle of the load, because the SRAM's
    // output is only defined in the cycle after a read.
    prof_ce = start || running;
    prof_addr = running ? zone : in_zone;
  end

  // An APB profile access holds off a pending load for at most 4 cycles: its wait, two claims
  // (a flush, then a read) and the read.
  logic [2:0] held_cycles;

  always_ff @(posedge clk) begin
    if (rst || !(pending && apb_prof_busy)) begin
      held_cycles <= '0;
    end else begin
      held_cycles <= held_cycles + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst && pending && apb_prof_busy) begin
      load_wait_bound: assert (held_cycles < 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      step <= '0;
    end else if (start) begin
      running <= 1'b1;
      step <= '0;
    end else if (running && (in_gate || profile_clear || step == 5'd22)) begin
      running <= 1'b0;
    end else if (running) begin
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      gain0 <= g0;
      gain1 <= g1;
      zone <= in_zone;
    end
  end

  // BRANCH CONSTANTS
  // Step 0 forms the four ideal samples. Branch b takes its operands in step b+1, its products in
  // step b+2 and its sum in step b+3.
  always_ff @(posedge clk) begin
    if (running && step == 5'd0) begin
      ideal_work[0] <= -8'($signed(gain0)) - 8'($signed(gain1));
      ideal_work[1] <= -8'($signed(gain0)) + 8'($signed(gain1));
      ideal_work[2] <= 8'($signed(gain0)) - 8'($signed(gain1));
      ideal_work[3] <= 8'($signed(gain0)) + 8'($signed(gain1));
    end
  end

  assign branch = 4'(step - 5'd1);

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      if (branch == 4'(b)) begin
        tap1 <= prof_rdata[24 * field(b) +: 6];
        tap2 <= prof_rdata[24 * field(b) + 6 +: 6];
      end
    end
    ideal_k <= ideal_work[branch[3:2]];
    ideal_km1 <= ideal_work[branch[2:1]];
    ideal_km2 <= ideal_work[branch[1:0]];
  end

  always_ff @(posedge clk) begin
    product1 <= 13'($signed(tap1) * $signed(ideal_km1));
    product2 <= 13'($signed(tap2) * $signed(ideal_km2));
    ideal_now <= ideal_k;
  end

  assign m32_next = 14'($signed({ideal_now, 5'b00000})) - 14'(product1) - 14'(product2);

  always_ff @(posedge clk) begin
    if (running && step >= 5'd3 && step <= 5'd18) begin
      m32_work <= {m32_next, m32_work[15:1]};
    end
  end

  // COEFFICIENT REGISTERS
  // Everything the detector reads changes at once when a load ends, so a sector that starts after
  // an abandoned load runs on the last complete profile.
  always_ff @(posedge clk) begin
    if (rst) begin
      profile_valid <= 1'b0;
      profile_tag <= '0;
      field_p1 <= '0;
      field_p2 <= '0;
      field_iv <= '0;
      field_lv <= '0;
      m32 <= '0;
      ideal <= '0;
    end else if (start || profile_clear) begin
      profile_valid <= 1'b0;
    end else if (running && !in_gate && step == 5'd22) begin
      profile_valid <= 1'b1;
      profile_tag <= zone;
      for (int f = 0; f < FIELDS; f++) begin
        field_p1[f] <= prof_rdata[24 * f +: 6];
        field_p2[f] <= prof_rdata[24 * f + 6 +: 6];
        field_iv[f] <= prof_rdata[24 * f + 12 +: 6];
        field_lv[f] <= prof_rdata[24 * f + 18 +: 6];
      end
      m32 <= m32_work;
      ideal <= ideal_work;
    end
  end

  always_comb begin
    for (int p = 0; p < NP; p++) begin
      p1[p] = field_p1[p % FIELDS];
      p2[p] = field_p2[p % FIELDS];
      iv[p] = field_iv[p % FIELDS];
      lv[p] = field_lv[p % FIELDS];
    end
  end

endmodule
