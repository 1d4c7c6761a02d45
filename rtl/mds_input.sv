// West-edge input register with sector tracking, checks and counters.
module mds_input (
  input  logic        clk,
  input  logic        rst,

  // West edge
  input  logic [5:0]  smp_data0,
  input  logic [5:0]  smp_data1,
  input  logic [7:0]  smp_zone,
  input  logic        smp_gate,

  // Profile state from the loader
  input  logic        profile_valid,
  input  logic        load_busy,
  input  logic [7:0]  profile_tag,

  // Pipeline cycle 0
  output logic [5:0]  in_y0,
  output logic [5:0]  in_y1,
  output logic        in_gate,
  output logic [7:0]  in_zone,
  output logic        in_valid,
  output logic        in_first,
  output logic [15:0] in_pos,

  // Sector state
  output logic        sector_recorded,
  output logic [7:0]  sector_zone,
  output logic        sector_active,
  output logic        drained,
  output logic        drain_end,

  // Counters and events
  output logic [15:0] processed_count,
  output logic [15:0] dropped_count,
  output logic [17:0] sector_samples,
  output logic        event_short_gap,
  output logic        event_late_zone,
  output logic        event_no_profile
);

  localparam int GAP_CYCLES = 72;
  localparam int DRAIN_CYCLES = 40;
  localparam int ZONE_AGE = 32;

  logic       sector_open;        // any sector, processed or not
  logic [6:0] since_fall;         // saturates at 127
  logic       gap_met;
  logic [5:0] zone_age;
  logic       zone_known;
  logic       draining;
  logic [5:0] drain_count;
  logic [15:0] position_plus_one;   // in_pos + 1
  logic [15:0] processed_plus_one;  // processed_count + 1

  logic       rise;
  logic       fall;
  logic       accept;
  logic       processed_fall;
  logic       zone_same;
  logic [6:0] since_fall_next;
  logic       sector_open_next;
  logic       late;
  logic       no_profile;
  logic       short_gap_seen;     // a rise with the gap unmet, a cycle before its event
  logic       count_step;         // a processed sector's rise, two cycles before its count

  // EDGE DETECTION
  // in_gate resets high so that a gate already high after reset is not a sector
  assign rise = smp_gate && !in_gate;
  assign fall = !smp_gate && sector_open;
  assign accept = rise && gap_met;
  assign processed_fall = !smp_gate && in_valid;
  assign zone_same = zone_known && (smp_zone == in_zone);

  assign sector_open_next = smp_gate && (sector_open || rise);

  always_comb begin
    since_fall_next = since_fall;
    if (fall) begin
      since_fall_next = '0;
    end else if (since_fall != '1) begin
      since_fall_next = since_fall + 7'd1;
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    in_y0 <= smp_data0;
    in_y1 <= smp_data1;
    in_zone <= smp_zone;
  end

  // The gate arrives late, so the position takes its next value from a register set a cycle
  // ahead, and the gate only selects it. A plain increment folds the gate into the carry chain.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_gate <= 1'b1;
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_pos <= '0;
      position_plus_one <= 16'd1;
      sector_zone <= '0;
    end else begin
      in_gate <= smp_gate;
      in_valid <= smp_gate && (in_valid || accept);
      in_first <= accept;
      if (accept) begin
        in_pos <= '0;
        position_plus_one <= 16'd1;
        sector_zone <= smp_zone;
      end else if (smp_gate && in_valid) begin
        in_pos <= position_plus_one;
        position_plus_one <= in_pos + 16'd2;
      end
    end
  end

  // GAP AND DRAIN
  // The gap counts as met after reset, and drained holds until the first sector. Both compare the
  // count before its update, so the late gate only masks the result instead of passing through
  // the reset of the count and the comparator.
  always_ff @(posedge clk) begin
    if (rst) begin
      sector_open <= 1'b0;
      since_fall <= '1;
      gap_met <= 1'b1;
      drained <= 1'b1;
    end else begin
      sector_open <= sector_open_next;
      since_fall <= since_fall_next;
      gap_met <= !fall && (since_fall >= 7'(GAP_CYCLES - 2));
      drained <= !sector_open && (since_fall >= 7'(DRAIN_CYCLES - 1)) && (in_gate || !smp_gate);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
      drain_count <= '0;
      drain_end <= 1'b0;
    end else begin
      drain_end <= draining && (drain_count == 6'(DRAIN_CYCLES - 1));
      if (processed_fall) begin
        draining <= 1'b1;
        drain_count <= '0;
      end else if (draining) begin
        drain_count <= drain_count + 6'd1;
        if (drain_count == 6'(DRAIN_CYCLES - 1)) begin
          draining <= 1'b0;
        end
      end
    end
  end

  assign sector_active = in_valid || draining;

  // ZONE AGE
  // The zone counts as changed in the first cycle after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      zone_known <= 1'b0;
      zone_age <= '0;
    end else begin
      zone_known <= 1'b1;
      if (!zone_same) begin
        zone_age <= '0;
      end else if (zone_age != 6'(ZONE_AGE)) begin
        zone_age <= zone_age + 6'd1;
      end
    end
  end

  // SECTOR OUTCOME
  // Judged one cycle after the rise, so that the profile state seen is that of the rise cycle.
  // A short gap, known at the rise, waits a cycle, so that every outcome of a sector and both
  // counters in SECTORS change in one cycle, two after the rise cycle.
  assign late = zone_age != 6'(ZONE_AGE);
  assign no_profile = !profile_valid || load_busy || (profile_tag != in_zone);

  always_ff @(posedge clk) begin
    if (rst) begin
      sector_recorded <= 1'b0;
      short_gap_seen <= 1'b0;
      count_step <= 1'b0;
      event_short_gap <= 1'b0;
      event_late_zone <= 1'b0;
      event_no_profile <= 1'b0;
    end else begin
      short_gap_seen <= rise && !gap_met;
      count_step <= in_first;
      event_short_gap <= short_gap_seen;
      event_late_zone <= in_first && late;
      event_no_profile <= in_first && no_profile;
      if (in_first) begin
        sector_recorded <= !late && !no_profile;
      end
    end
  end

  // COUNTERS
  // Both counters step in the cycle in which the sector's outcome is set. The processed count
  // steps to a value prepared ahead, as the position does.
  always_ff @(posedge clk) begin
    if (rst) begin
      processed_count <= '0;
      processed_plus_one <= 16'd1;
      dropped_count <= '0;
      sector_samples <= '0;
    end else begin
      if (count_step) begin
        processed_count <= processed_plus_one;
        processed_plus_one <= processed_count + 16'd2;
      end
      if ((event_short_gap || event_late_zone || event_no_profile) && (dropped_count != '1)) begin
        dropped_count <= dropped_count + 16'd1;
      end
      if (processed_fall) begin
        sector_samples <= {1'b0, in_pos, 1'b0} + 18'd2;
      end
    end
  end

endmodule
