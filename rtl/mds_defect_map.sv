// Defect map ring control and east record port.
module mds_defect_map (
  input  logic        clk,
  input  logic        rst,

  // Detector records
  input  logic        rec_write,
  input  logic [38:0] rec_word,

  // East port
  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,

  // APB read of the map
  input  logic        apb_read,
  input  logic [10:0] apb_addr,
  output logic        apb_grant,

  // Map memory
  output logic        map_ce,
  output logic        map_we,
  output logic [10:0] map_addr,
  output logic [38:0] map_wdata,
  input  logic [38:0] map_rdata,

  // Status and events
  output logic [11:0] waiting,
  output logic [10:0] write_addr,
  output logic [15:0] drops,
  output logic        event_overflow,
  output logic        event_record,
  output logic        busy
);

  localparam logic [11:0] MAP_DEPTH = 12'd2048;

  logic [10:0] read_addr;          // next record to fetch
  logic        fetch_pending;      // read issued last cycle
  logic [13:0] sent_count;
  logic [13:0] sent_plus_one;      // sent_count + 1
  logic [11:0] waiting_if_kept;
  logic [11:0] waiting_if_sent;
  logic        spare_valid;        // skid register behind the output register
  logic [38:0] spare_record;
  logic [38:0] out_record;

  logic        full;
  logic        accept_write;
  logic        fetch_wanted;
  logic        fetch;
  logic        apb_turn;           // the APB read has waited a cycle
  logic        sent;
  logic [1:0]  held;
  logic        unfetched;
  logic        out_free;

  // ARBITRATION
  // At most two records are held past the map, so a fetch never finds both registers full.
  // A fetch and an APB read take turns, because with two-pair windows the detector's writes
  // and the east drain could otherwise hold an APB read off for a whole sector. A read that has
  // waited a cycle, behind a record write or a fetch, takes the next cycle without a record write.
  assign full = waiting == MAP_DEPTH;
  assign accept_write = rec_write && !full;
  assign held = 2'(rec_valid) + 2'(spare_valid) + 2'(fetch_pending);
  assign unfetched = (waiting[11:2] != '0) || (waiting[1:0] > held);
  assign fetch_wanted = !rec_write && unfetched && (held < 2'd2);
  assign fetch = fetch_wanted && !(apb_read && apb_turn);
  assign apb_grant = apb_read && !rec_write && !fetch;

  always_ff @(posedge clk) begin
    if (rst) begin
      apb_turn <= 1'b0;
    end else if (apb_grant) begin
      apb_turn <= 1'b0;
    end else if (apb_read) begin
      apb_turn <= 1'b1;
    end
  end

  // A record that finds the ring full is dropped and writes no row.
  always_comb begin
    map_ce = rec_write || fetch || apb_read;
    map_we = accept_write;
    map_wdata = rec_word;
    if (rec_write) begin
      map_addr = write_addr;
    end else if (fetch) begin
      map_addr = read_addr;
    end else begin
      map_addr = apb_addr;
    end
  end

  assign event_overflow = rec_write && full;
  assign event_record = accept_write;
  assign busy = waiting != '0;

  // RING POINTERS
  assign sent = rec_valid && rec_ready;

  // rec_ready arrives late, so the counts it moves only select between values prepared from
  // registers. A plain increment folds it into the carry chain. After a send, waiting is the fill
  // of the ring from the next sequence number to the write address, which is never 2048.
  assign waiting_if_kept = waiting + 12'(accept_write);
  assign waiting_if_sent = {1'b0, write_addr + 11'(accept_write) - sent_plus_one[10:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_addr <= '0;
      read_addr <= '0;
      waiting <= '0;
      drops <= '0;
      sent_count <= '0;
      sent_plus_one <= 14'd1;
    end else begin
      if (accept_write) begin
        write_addr <= write_addr + 11'd1;
      end
      if (fetch) begin
        read_addr <= read_addr + 11'd1;
      end
      if (sent) begin
        sent_count <= sent_plus_one;
        sent_plus_one <= sent_count + 14'd2;
      end
      waiting <= sent ? waiting_if_sent : waiting_if_kept;
      if (event_overflow && (drops != '1)) begin
        drops <= drops + 16'd1;
      end
    end
  end

  // EAST OUTPUT
  // Records leave in ring order from address 0 after reset, so the record on the port
  // sits at the map address given by the low bits of its sequence number.
  assign out_free = !rec_valid || rec_ready;
  assign rec_data = {sent_count, sent_count[10:0], out_record};

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_pending <= 1'b0;
      rec_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      fetch_pending <= fetch;
      if (out_free) begin
        rec_valid <= spare_valid || fetch_pending;
        spare_valid <= spare_valid && fetch_pending;
      end else if (fetch_pending) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (spare_valid) begin
        out_record <= spare_record;
      end else if (fetch_pending) begin
        out_record <= map_rdata;
      end
    end
    if (fetch_pending && (spare_valid || !out_free)) begin
      spare_record <= map_rdata;
    end
  end

  // CHECKS
  // An APB read waits in its arrival cycle for a record write or a fetch, and after that only for
  // record writes. Writes fall in two cycles in a row only at a sector's end, for its last two-pair
  // window and its short last window, and never in three. So at most three cycles go ahead of a
  // read, a fetch in its arrival cycle and then those two writes, and it is granted in its fourth
  // cycle at the latest.
  logic [2:0] apb_wait;

  always_ff @(posedge clk) begin
    if (rst || apb_grant || !apb_read) begin
      apb_wait <= '0;
    end else begin
      apb_wait <= apb_wait + 3'd1;
    end
  end

  // An APB read goes ahead of a wanted fetch only after it has waited a cycle.
  always @(posedge clk) begin
    if (!rst && apb_read) begin
      apb_read_served: assert (apb_wait <= 3'd3);
      apb_read_turn: assert (!(apb_grant && fetch_wanted) || apb_wait != 3'd0);
    end
  end

endmodule
