`timescale 1ns/1ps

// Unit bench of the defect map control, mds_defect_map, with the map SRAM's behavioural model.
//
// A scoreboard holds the rules of the interface's "Defect map" section and of the defect map row
// of its "Where requests meet" table, and checks them in every cycle:
// - a record that finds 2,048 records still waiting is dropped, counted in the drop count, and
//   writes no row; every other record is written to the row of its sequence number,
// - the east port sends each kept record once, in write order, as {sequence, row, record}, and
//   holds rec_data while rec_valid is high and rec_ready low,
// - an APB read of a row returns the record last kept in that row, and is granted in its fourth
//   cycle at the latest,
// - the waiting count equals the records kept less the records sent, and at the end of each case
//   every kept record has left and every row that a record was kept in holds it.
// The stimulus keeps to what the detector and the register block give the map: record writes
// every other cycle or further apart, two in a row only for a sector's last window and its short
// last window, and an APB read held from its arrival until its grant.
//
// Cases, each after a reset of the map control (the memory keeps its rows):
//   overflow_row    rec_ready low through 2,200 records, then a read of the oldest waiting
//                   record's row, whose record waits on the east port
//   dropped_east    a full ring with rec_ready in single cycles around a sector's end and a map
//                   read arriving beside them, at several offsets, so that the ring is full with
//                   no record held past it when the short last window's record is dropped
//   read_wait       the east port draining while two-pair windows all write, and a map read
//                   arriving at each cycle around a sector's end
//   random          random sectors, window lengths, rec_ready patterns, overflows and map reads
// The bench prints MAP BENCH PASS or MAP BENCH FAIL as its last line.
module mds_defect_map_tb;

  localparam int DEPTH = 2048;
  localparam int READ_LIMIT = 4;        // an APB read is granted in its fourth cycle at the latest
  localparam int SHOWN = 3;             // messages shown of each kind in each case
  localparam int DRAIN_LIMIT = 3 * DEPTH + 100;
  localparam int RANDOM_SECTORS = 400;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        rec_write = 1'b0;
  logic [38:0] rec_word = '0;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_ready = 1'b0;
  logic        apb_read = 1'b0;
  logic [10:0] apb_addr = '0;
  logic        apb_grant;
  logic        map_ce;
  logic        map_we;
  logic [10:0] map_addr;
  logic [38:0] map_wdata;
  logic [38:0] map_rdata;
  logic [11:0] waiting;
  logic [10:0] write_addr;
  logic [15:0] drops;
  logic        event_overflow;
  logic        event_record;
  logic        busy;

  mds_defect_map dut (.*);

  mds_sram_2048x39 u_map (
    .clk   (clk),
    .ce    (map_ce),
    .we    (map_we),
    .addr  (map_addr),
    .wdata (map_wdata),
    .rdata (map_rdata)
  );

  always #0.5 clk = ~clk;

  // SCOREBOARD
  int unsigned errors = 0;
  int unsigned cycle = 0;
  string case_name = "reset";
  int unsigned kept = 0;               // records kept since the reset
  int unsigned sent = 0;               // records sent since the reset
  int unsigned dropped = 0;            // records dropped since the reset
  int unsigned reads = 0;
  int unsigned read_wait_max = 0;
  logic [38:0] queue [$];              // kept records not yet sent, oldest first
  logic [38:0] rows [DEPTH];           // the record last kept in each row
  bit          row_known [DEPTH];
  bit          last_valid = 1'b0;
  bit          last_ready = 1'b0;
  logic [63:0] last_data = '0;
  int unsigned read_age = 0;           // cycles of the current APB read, 1 in its arrival cycle
  bit          read_granted = 1'b0;    // set by the monitor, cleared by the driver
  bit          data_due = 1'b0;
  int unsigned data_row = 0;
  logic [38:0] data_expect = '0;
  bit          data_known = 1'b0;

  // Errors are counted by kind in each case, and the first few of each kind are shown.
  typedef enum int {COUNTS, ROW_WRITE, EVENT, EAST, HOLD, READ_DATA, READ_WAIT, DRAIN, ROWS, KINDS} kind_t;
  int unsigned case_errors [KINDS];

  function automatic string kind_name(kind_t kind);
    case (kind)
      COUNTS: return "waiting, write address or drop count";
      ROW_WRITE: return "row write";
      EVENT: return "record or overflow event";
      EAST: return "east transfer";
      HOLD: return "east hold";
      READ_DATA: return "map read data";
      READ_WAIT: return "map read wait";
      DRAIN: return "drain";
      default: return "row contents";
    endcase
  endfunction

  function automatic void fail(kind_t kind, string text);
    errors++;
    case_errors[kind]++;
    if (case_errors[kind] <= SHOWN) begin
      $display("MAP BENCH ERROR %s: %s (cycle %0d)", case_name, text, cycle);
    end
  endfunction

  // Every check reads the values of the cycle that ends at this edge.
  int unsigned fill;                   // records waiting at the start of the cycle
  always @(posedge clk) begin
    cycle++;
    fill = kept - sent;
    if (rst) begin
      kept = 0;
      sent = 0;
      dropped = 0;
      queue.delete();
      last_valid = 1'b0;
      read_age = 0;
      data_due = 1'b0;
    end else begin
      // Counts at the start of the cycle
      if (waiting != 12'(kept - sent)) begin
        fail(COUNTS, $sformatf("waiting is %0d, %0d records were kept and %0d sent", waiting, kept, sent));
      end
      if (drops != 16'((dropped > 16'hFFFF) ? 16'hFFFF : dropped)) begin
        fail(COUNTS, $sformatf("drop count is %0d, %0d records were dropped", drops, dropped));
      end
      if (write_addr != 11'(kept)) begin
        fail(COUNTS, $sformatf("write address is %0d after %0d kept records", write_addr, kept));
      end

      // The read word of the cycle after a grant
      if (data_due) begin
        if (data_known && map_rdata !== data_expect) begin
          fail(READ_DATA, $sformatf("map read of row %0d returns %010x, the record kept there is %010x", data_row,
                         map_rdata, data_expect));
        end
        data_due = 1'b0;
      end

      // APB read: granted in its fourth cycle at the latest, and served from the row as it stands
      if (apb_read && !read_granted) begin
        read_age++;
        if (apb_grant) begin
          reads++;
          if (read_age > read_wait_max) begin
            read_wait_max = read_age;
          end
          data_due = 1'b1;
          data_row = int'(apb_addr);
          data_expect = rows[apb_addr];
          data_known = row_known[apb_addr];
          read_granted = 1'b1;
          read_age = 0;
        end else if (read_age == READ_LIMIT) begin
          fail(READ_WAIT, $sformatf("map read of row %0d not granted in its fourth cycle", apb_addr));
        end
      end

      // East port: hold, then a transfer carries the oldest waiting record
      if (last_valid && !last_ready && (!rec_valid || rec_data !== last_data)) begin
        fail(HOLD, "rec_data or rec_valid changed while rec_ready was low");
      end
      if (rec_valid && rec_ready) begin
        if (queue.size() == 0) begin
          fail(EAST, $sformatf("east transfer %016x with no record waiting", rec_data));
        end else begin
          if (rec_data !== {14'(sent), 11'(sent), queue[0]}) begin
            fail(EAST, $sformatf("east transfer %016x, expected sequence %0d, row %0d, record %010x", rec_data,
                           14'(sent), 11'(sent), queue[0]));
          end
          void'(queue.pop_front());
          sent++;
        end
      end
      last_valid = rec_valid;
      last_ready = rec_ready;
      last_data = rec_data;

      // Record write: kept into the row of its sequence number, or dropped with no row written
      if (rec_write) begin
        if (fill >= DEPTH) begin
          dropped++;
          if (!event_overflow || event_record) begin
            fail(EVENT, "a dropped record gives no overflow event");
          end
          if (map_ce && map_we) begin
            fail(ROW_WRITE, $sformatf("dropped record %010x written to row %0d", rec_word, map_addr));
          end
        end else begin
          if (!(map_ce && map_we && map_addr == 11'(kept) && map_wdata === rec_word)) begin
            fail(ROW_WRITE, $sformatf("record %010x not written to row %0d", rec_word, 11'(kept)));
          end
          if (!event_record || event_overflow) begin
            fail(EVENT, "a kept record gives no record event");
          end
          rows[11'(kept)] = rec_word;
          row_known[11'(kept)] = 1'b1;
          queue.push_back(rec_word);
          kept++;
        end
      end else if (map_ce && map_we) begin
        fail(ROW_WRITE, $sformatf("row %0d written with no record", map_addr));
      end
    end
  end

  // DRIVER
  int unsigned serial = 0;
  bit          read_go = 1'b0;
  int unsigned read_go_row = 0;

  function automatic logic [38:0] next_record();
    serial++;
    return {8'(serial * 37), 16'(serial), 15'(serial * 11 + 5)};
  endfunction

  // One cycle: the inputs change at the falling edge and the checks run at the rising edge.
  task automatic step(bit write, bit ready);
    @(negedge clk);
    if (read_granted) begin
      apb_read = 1'b0;
      read_granted = 1'b0;
    end
    if (read_go && !apb_read) begin
      apb_read = 1'b1;
      apb_addr = 11'(read_go_row);
      read_go = 1'b0;
    end
    rec_write = write;
    rec_word = write ? next_record() : '0;
    rec_ready = ready;
    @(posedge clk);
  endtask

  // An APB read that arrives in the cycle of the next step and is held until its grant.
  task automatic read_row(int unsigned row);
    read_go = 1'b1;
    read_go_row = row;
  endtask

  task automatic idle(int unsigned cycles, bit ready);
    repeat (cycles) step(1'b0, ready);
  endtask

  task automatic start(string name);
    idle(4, 1'b0);
    case_name = name;
    @(negedge clk);
    rst = 1'b1;
    rec_write = 1'b0;
    rec_ready = 1'b0;
    @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    reads = 0;
    read_wait_max = 0;
    foreach (case_errors[kind]) begin
      case_errors[kind] = 0;
    end
  endtask

  // The east port drains until every kept record has left; then every kept row holds its record.
  task automatic finish_case();
    int unsigned cycles = 0;
    while ((queue.size() != 0 || apb_read || read_go) && cycles < DRAIN_LIMIT) begin
      step(1'b0, 1'b1);
      cycles++;
    end
    idle(4, 1'b1);
    if (queue.size() != 0) begin
      fail(DRAIN, $sformatf("%0d kept records never left", queue.size()));
    end
    if (waiting != 0 || busy) begin
      fail(DRAIN, $sformatf("waiting is %0d after the drain", waiting));
    end
    for (int row = 0; row < DEPTH; row++) begin
      if (row_known[row] && u_map.u_ram.mem[row] !== rows[row]) begin
        fail(ROWS, $sformatf("row %0d holds %010x, the record kept there is %010x", row, u_map.u_ram.mem[row], rows[row]));
      end
    end
    $display("map bench %s: %0d kept, %0d dropped, %0d sent, %0d map reads, longest read %0d cycles", case_name,
             kept, dropped, sent, reads, read_wait_max);
    for (int kind = 0; kind < KINDS; kind++) begin
      if (case_errors[kind] != 0) begin
        $display("map bench %s: %0d errors of %s", case_name, case_errors[kind], kind_name(kind_t'(kind)));
      end
    end
  endtask

  // Two-pair windows that all write, one record every other cycle, for a sector of the given pairs.
  // The short last window of an odd sector writes in the cycle after the last two-pair window.
  // ready gives rec_ready in each cycle of the sector.
  task automatic sector(int unsigned pairs, bit ready);
    for (int unsigned pair = 0; pair < pairs; pair++) begin
      step((pair % 2 == 1) || (pair == pairs - 1), ready);
    end
  endtask

  // CASES
  task automatic case_overflow_row();
    int unsigned oldest;
    start("overflow_row");
    sector(4400, 1'b0);
    idle(8, 1'b0);
    if (dropped == 0 || !rec_valid) begin
      fail(DRAIN, "the ring did not overflow with a record on the east port");
    end
    oldest = sent % DEPTH;
    read_row(oldest);
    idle(8, 1'b0);
    read_row((kept - 1) % DEPTH);
    idle(8, 1'b0);
    finish_case();
  endtask

  // The ring is kept full with rec_ready low, then a sector of 41 pairs ends with rec_ready high in
  // the cycles that pulses marks, counted from the cycle five before its last two-pair window, and
  // a map read of the oldest waiting row arrives at read_at, counted the same way (or none).
  task automatic dropped_trial(bit [7:0] pulses, int read_at);
    sector(4, 1'b0);
    idle(3, 1'b0);
    for (int unsigned pair = 0; pair < 41; pair++) begin
      int offset = int'(pair) - 34;
      if (offset == read_at) begin
        read_row(sent % DEPTH);
      end
      step((pair % 2 == 1) || (pair == 40), (offset >= 0) && (offset < 8) && pulses[offset[2:0]]);
    end
    idle(6, 1'b0);
  endtask

  task automatic case_dropped_east();
    bit [7:0] patterns [8] = '{8'b0001_0101, 8'b0000_0101, 8'b0001_0100, 8'b0000_0011, 8'b0000_0111,
                               8'b0000_1001, 8'b0010_1010, 8'b0101_0101};
    start("dropped_east");
    sector(4200, 1'b0);
    foreach (patterns[p]) begin
      for (int read_at = -2; read_at <= 5; read_at++) begin
        dropped_trial(patterns[p], read_at);
      end
      dropped_trial(patterns[p], 100);
    end
    finish_case();
  endtask

  // A sector of 41 pairs with rec_ready high, and a map read of the oldest waiting row arriving at
  // read_at, counted from the cycle of the last two-pair window.
  task automatic case_read_wait();
    start("read_wait");
    for (int read_at = -10; read_at <= 3; read_at++) begin
      for (int unsigned pair = 0; pair < 41; pair++) begin
        if (int'(pair) - 39 == read_at) begin
          read_row(sent % DEPTH);
        end
        step((pair % 2 == 1) || (pair == 40), 1'b1);
      end
      idle(30, 1'b1);
    end
    finish_case();
  endtask

  task automatic case_random();
    start("random");
    for (int s = 0; s < RANDOM_SECTORS; s++) begin
      int unsigned pairs = $urandom_range(3, 400);
      int unsigned window = (s % 3 == 0) ? 2 : $urandom_range(2, 9);
      int unsigned flag_rate = $urandom_range(20, 100);
      int unsigned mode = $urandom_range(0, 5);
      int unsigned ready_rate = $urandom_range(5, 95);
      int unsigned read_rate = $urandom_range(0, 30);
      int unsigned since_grant = 0;
      if (s % 40 == 17) begin
        // an overflow: rec_ready low long enough for the ring to fill
        sector(4300, 1'b0);
      end
      for (int unsigned pair = 0; pair < pairs; pair++) begin
        bit ends = ((pair + 1) % window == 0) || (pair == pairs - 1);
        bit write = ends && ($urandom_range(1, 100) <= flag_rate);
        bit ready;
        case (mode)
          0: ready = 1'b1;
          1: ready = 1'b0;
          2: ready = (pair % 2 == 0);
          3: ready = (pair % 3 == 0);
          default: ready = ($urandom_range(1, 100) <= ready_rate);
        endcase
        if (!apb_read && !read_go && since_grant >= 2 && $urandom_range(1, 100) <= read_rate) begin
          case ($urandom_range(0, 3))
            0: read_row(sent % DEPTH);
            1: read_row((kept + DEPTH - 1) % DEPTH);
            2: read_row(kept % DEPTH);
            default: read_row($urandom_range(0, DEPTH - 1));
          endcase
        end
        since_grant = (apb_read || read_go) ? 0 : since_grant + 1;
        step(write, ready);
      end
      idle($urandom_range(3, 60), ($urandom_range(0, 1) == 1));
    end
    finish_case();
  endtask

  initial begin
    for (int row = 0; row < DEPTH; row++) begin
      row_known[row] = 1'b0;
    end
    case_overflow_row();
    case_dropped_east();
    case_read_wait();
    case_random();
    if (errors == 0) begin
      $display("MAP BENCH PASS");
    end else begin
      $display("MAP BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
