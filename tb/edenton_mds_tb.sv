`timescale 1ns/100fs

module edenton_mds_tb;

  // SIZES AND TIMING
  localparam int STIM_DEPTH = 65536;
  localparam int APB_DEPTH = 8192;
  localparam int REC_DEPTH = 8192;
  localparam int WATCHDOG_MARGIN = 20000;       // core cycles
  localparam int WATCHDOG_PER_COMMAND = 100;    // core cycles
  localparam int PREADY_TIMEOUT = 2000;         // apb_pclk cycles
  localparam int END_TAIL = 64;                 // core cycles
  localparam int ERROR_LIMIT = 20;
  localparam realtime APB_HALF_PERIOD = 2.5;

  // The APB clock starts 1.3337 ns late, so its edges sit 0.7 ps past a whole
  // picosecond while core edges sit on whole or half picoseconds. The two
  // clocks then never share a time step.
  localparam realtime APB_PHASE = 1.3337;

  // APB command opcodes
  localparam logic [7:0] OP_WAIT = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_APB_RESET = 8'h04;
  localparam logic [7:0] OP_LATENCY = 8'h05;
  localparam logic [7:0] OP_SAMPLES = 8'h06;
  localparam logic [7:0] OP_IRQ = 8'h07;
  localparam logic [7:0] OP_MARK = 8'h08;
  localparam logic [7:0] OP_END = 8'h09;
  localparam logic [7:0] OP_GROUP = 8'h0A;

  localparam logic [15:0] SECTOR_SAMPLES = 16'h0028;

  // A copy of the project reads its own cases, named by MDS_CASES from the project's root.
`define MDS_QUOTE(text) `"text`"
`ifdef MDS_CASES
  localparam string CASES = `MDS_QUOTE(`MDS_CASES);
`else
  localparam string CASES = "tests/cases";
`endif

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [5:0] smp_data0 = '0;
  logic [5:0] smp_data1 = '0;
  logic [7:0] smp_zone = '0;
  logic smp_gate = 1'b0;
  logic [63:0] rec_data;
  logic rec_valid;
  logic rec_ready = 1'b0;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  edenton_mds dut (.*);

  // CASE DATA
  string run_name = "";
  logic [32:0] meta [4];
  logic [32:0] stim [STIM_DEPTH];
  logic [128:0] apb_list [APB_DEPTH];
  logic [64:0] rec_list [REC_DEPTH];
  int unsigned stim_count = 0;
  int unsigned apb_count = 0;
  int unsigned rec_expected = 0;
  int unsigned watchdog_limit = 0;
  real period_ns = 1.111;

  // RUN STATE
  int unsigned core_cycle = 0;                  // index of the stimulus word on the ports
  int unsigned rec_count = 0;
  int unsigned errors = 0;
  bit running = 1'b0;
  logic [2:0] reset_history = '0;               // core_rst_n low at the last three edges, newest in bit 0
  bit hold_pending = 1'b0;
  logic [63:0] held_data = '0;
  bit setup_at_once = 1'b0;                     // next access starts on the edge apb_presetn rises
  bit group_open = 1'b0;
  int group_side = -1;                          // side taken by the group's either reads, -1 for none yet

  // REPORTING
  // A process runs on after $finish until it waits, so the caller is parked
  // on an event that never fires.
  event never;
  bit finished = 1'b0;

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s: %0d errors", run_name, errors);
      $finish;
    end
    @(never);
  endtask

  task automatic fail(input string text);
    if (!finished) begin
      errors++;
      $display("BENCH FAIL %s: %s (core cycle %0d, %0.3f ns)", run_name, text, core_cycle, $realtime);
      if (errors >= ERROR_LIMIT) begin
        $display("BENCH FAIL %s: stopped at %0d errors", run_name, errors);
        finish_run();
      end
    end
  endtask

  task automatic fatal(input string text);
    fail(text);
    finish_run();
  endtask

  // CASE LOADING
  function automatic string case_path(input string file);
    return $sformatf("%s/%s/%s", CASES, run_name, file);
  endfunction

  task automatic check_length(input string file, input int unsigned words, input int unsigned expected,
                              input int unsigned depth);
    if (expected > depth)
      fatal($sformatf("%s: meta gives %0d words, the bench holds %0d", case_path(file), expected, depth));
    else if (words != expected)
      fatal($sformatf("%s is missing or holds %0d words, not %0d", case_path(file), words, expected));
  endtask

  // Each array word has one bit above the file's width. $readmemh clears it
  // in every word that it loads, so the first word still set gives the
  // length of the file, and a missing file gives zero.
  task automatic load_case();
    int unsigned words;

    if (!$value$plusargs("test=%s", run_name) || run_name == "")
      fatal("no +test=NAME given");
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0)
      fatal($sformatf("bad +period_ns=%f", period_ns));

    foreach (meta[i]) meta[i] = '1;
    foreach (stim[i]) stim[i] = '1;
    foreach (apb_list[i]) apb_list[i] = '1;
    foreach (rec_list[i]) rec_list[i] = '1;

    $readmemh(case_path("meta.hex"), meta);
    words = 0;
    while (words < 4 && !meta[words][32]) words++;
    check_length("meta.hex", words, 4, 4);
    stim_count = meta[0][31:0];
    apb_count = meta[1][31:0];
    rec_expected = meta[2][31:0];
    if (stim_count == 0)
      fatal("case has no stimulus");

    $readmemh(case_path("stim.hex"), stim);
    words = 0;
    while (words < STIM_DEPTH && !stim[words][32]) words++;
    check_length("stim.hex", words, stim_count, STIM_DEPTH);

    $readmemh(case_path("apb.hex"), apb_list);
    words = 0;
    while (words < APB_DEPTH && !apb_list[words][128]) words++;
    check_length("apb.hex", words, apb_count, APB_DEPTH);

    $readmemh(case_path("rec.hex"), rec_list);
    words = 0;
    while (words < REC_DEPTH && !rec_list[words][64]) words++;
    check_length("rec.hex", words, rec_expected, REC_DEPTH);

    // The netlist starts from random state, so the case must open with reset.
    if (stim[0][22])
      fatal("stimulus word 0 does not hold core_rst_n low");

    watchdog_limit = stim_count + WATCHDOG_MARGIN + WATCHDOG_PER_COMMAND * apb_count;
    $display("run %s: %0d stimulus cycles, %0d APB commands, %0d records, core_clk %0.4f ns",
             run_name, stim_count, apb_count, rec_expected, period_ns);
  endtask

  // CLOCKS
  task automatic run_core_clock();
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  endtask

  task automatic run_apb_clock();
    #(APB_PHASE);
    forever #(APB_HALF_PERIOD) apb_pclk = ~apb_pclk;
  endtask

  // STIMULUS DRIVER
  task automatic apply_word(input logic [31:0] word);
    smp_data0 = word[5:0];
    smp_data1 = word[11:6];
    smp_zone = word[19:12];
    smp_gate = word[20];
    rec_ready = word[21];
    core_rst_n = word[22];
  endtask

  always @(negedge core_clk) begin
    if (running) begin
      core_cycle++;
      apply_word(stim[core_cycle < stim_count ? core_cycle : stim_count - 1][31:0]);
    end
  end

  // EAST MONITOR
  always @(posedge core_clk) begin
    if (running) begin
      if (core_cycle >= watchdog_limit)
        fatal($sformatf("watchdog after %0d core cycles, %0d of %0d records seen",
                        core_cycle, rec_count, rec_expected));

      // The reset passes the two synchronizer flops at the first two edges after
      // core_rst_n falls and clears the registers at the third, so rec_valid must
      // be low from the edge after that. Until then a transfer is a real one.
      if (core_cycle > 2) begin
        if (reset_history[2]) begin
          if (rec_valid)
            fail("rec_valid high while the core is in reset");
        end else begin
          if (hold_pending && !rec_valid)
            fail($sformatf("rec_valid dropped without a transfer, record %0d data 0x%016h", rec_count, held_data));
          else if (hold_pending && rec_data != held_data)
            fail($sformatf("rec_data changed while stalled, record %0d: held 0x%016h, seen 0x%016h",
                           rec_count, held_data, rec_data));

          if (rec_valid && rec_ready) begin
            if (rec_count >= rec_expected)
              fail($sformatf("record %0d is beyond the %0d expected: seen 0x%016h", rec_count, rec_expected, rec_data));
            else if (rec_data != rec_list[rec_count][63:0])
              fail($sformatf("record %0d: expected 0x%016h, seen 0x%016h", rec_count, rec_list[rec_count][63:0], rec_data));
            rec_count++;
          end
        end
      end

      hold_pending = core_cycle > 0 && !reset_history[1] && rec_valid && !rec_ready;
      held_data = rec_data;
      reset_history = {reset_history[1:0], !core_rst_n};
    end
  end

  // APB MASTER
  // The APB side must be idle while apb_presetn is low. The reset passes the
  // two synchronizer flops at the first two edges and clears the APB registers
  // at the third, so the check starts at the fourth.
  task automatic hold_apb_reset(input int index, input int unsigned cycles);
    apb_presetn = 1'b0;
    for (int unsigned edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(posedge apb_pclk);
      if (edge_count >= 4 && (apb_pready || apb_irq))
        fail($sformatf("apb reset at command %0d: apb_pready %0b apb_irq %0b while apb_presetn is low",
                       index, apb_pready, apb_irq));
    end
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
  endtask

  task automatic apb_setup(input bit write, input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe);
    if (setup_at_once)
      setup_at_once = 1'b0;
    else
      @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : '0;
    apb_pstrb = write ? strobe : '0;
    @(posedge apb_pclk);
  endtask

  task automatic apb_transfer(input int index, input bit write, input logic [15:0] address,
                              input logic [31:0] data, input logic [3:0] strobe,
                              output logic [31:0] read_data, output logic error_response,
                              output int unsigned wait_cycles);
    apb_setup(write, address, data, strobe);
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge apb_pclk);
      wait_cycles++;
      if (wait_cycles > PREADY_TIMEOUT)
        fatal($sformatf("apb command %0d: no apb_pready within %0d cycles at 0x%04h", index, PREADY_TIMEOUT, address));
    end while (!apb_pready);
    read_data = apb_prdata;
    error_response = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // An aborted transfer stays in its access phase for the given number of
  // edges (or until apb_pready), then the APB side is reset for 4 cycles.
  task automatic apb_abort(input int index, input bit write, input logic [15:0] address,
                           input logic [31:0] data, input logic [3:0] strobe, input int unsigned cycles);
    bit active;
    apb_setup(write, address, data, strobe);
    active = 1'b1;
    if (cycles > 0) begin
      @(negedge apb_pclk);
      apb_penable = 1'b1;
    end
    for (int unsigned edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(posedge apb_pclk);
      if (active && apb_pready) begin
        active = 1'b0;
        if (edge_count < cycles) begin
          @(negedge apb_pclk);
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end
      end
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    hold_apb_reset(index, 4);
  endtask

  task automatic check_response(input int index, input string name, input logic [15:0] address,
                                input logic [3:0] flags, input logic error_response);
    if (!flags[3] && error_response != flags[0])
      fail($sformatf("apb command %0d (%s 0x%04h): pslverr expected %0b, seen %0b",
                     index, name, address, flags[0], error_response));
  endtask

  task automatic read_word(input int index, input logic [15:0] address, output logic [31:0] value);
    logic error_response;
    int unsigned wait_cycles;
    apb_transfer(index, 1'b0, address, '0, '0, value, error_response, wait_cycles);
    if (error_response)
      fail($sformatf("apb command %0d: read of 0x%04h returned pslverr", index, address));
  endtask

  task automatic run_command(input int index);
    logic [127:0] command;
    logic [7:0] opcode;
    logic [15:0] address;
    logic [3:0] strobe;
    logic [3:0] flags;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] param;
    logic [31:0] read_data;
    logic [31:0] high_word;
    logic error_response;
    logic [15:0] latency;
    int unsigned wait_cycles;
    bit match;
    bit first_side;
    bit second_side;

    command = apb_list[index][127:0];
    opcode = command[127:120];
    address = command[119:104];
    strobe = command[103:100];
    flags = command[99:96];
    data = command[95:64];
    mask = command[63:32];
    param = command[31:0];

    // Only an access can start on the edge apb_presetn rises
    if (opcode != OP_READ && opcode != OP_WRITE)
      setup_at_once = 1'b0;
    else if (setup_at_once && flags[2])
      fatal($sformatf("apb command %0d: an aborted access can't start as an APB reset ends", index));

    case (opcode)
      OP_WAIT: begin
        if (core_cycle > param)
          fail($sformatf("apb command %0d: apb schedule overrun, WAIT for core cycle %0d reached at %0d",
                         index, param, core_cycle));
        while (core_cycle < param)
          @(posedge core_clk);
      end

      OP_WRITE: begin
        if (flags[2]) begin
          apb_abort(index, 1'b1, address, data, strobe, param[15:0]);
          setup_at_once = param[31];
        end else begin
          apb_transfer(index, 1'b1, address, data, strobe, read_data, error_response, wait_cycles);
          check_response(index, "WRITE", address, flags, error_response);
        end
      end

      OP_READ: begin
        if (flags[2]) begin
          apb_abort(index, 1'b0, address, '0, '0, param[15:0]);
          setup_at_once = param[31];
        end else begin
          apb_transfer(index, 1'b0, address, '0, '0, read_data, error_response, wait_cycles);
          check_response(index, "READ", address, flags, error_response);

          // Without the either flag the parameter bounds the wait
          if (!flags[1] && param != 0 && wait_cycles > param)
            fail($sformatf("apb command %0d (READ 0x%04h): %0d wait cycles, at most %0d allowed",
                           index, address, wait_cycles, param));

          if (!(flags[3] && error_response)) begin
            first_side = (read_data & mask) == (data & mask);
            second_side = flags[1] && (read_data & mask) == (param & mask);
            match = first_side || second_side;

            // An either read in a group must take the side of the group's earlier reads
            if (group_open && flags[1] && first_side != second_side) begin
              if (group_side < 0)
                group_side = second_side;
              else if (group_side != int'(second_side))
                fail($sformatf("apb command %0d (READ 0x%04h): 0x%08h is value %0d of two, earlier reads of its group gave value %0d",
                               index, address, read_data, second_side + 1, group_side + 1));
            end
            if (!match) begin
              if (flags[1])
                fail($sformatf("apb command %0d (READ 0x%04h): expected 0x%08h or 0x%08h under mask 0x%08h, seen 0x%08h",
                               index, address, data & mask, param & mask, mask, read_data));
              else
                fail($sformatf("apb command %0d (READ 0x%04h): expected 0x%08h under mask 0x%08h, seen 0x%08h",
                               index, address, data & mask, mask, read_data));
            end
          end
        end
      end

      OP_APB_RESET: begin
        @(negedge apb_pclk);
        hold_apb_reset(index, param[15:0]);
        setup_at_once = param[31];
      end

      OP_LATENCY: begin
        read_word(index, address, read_data);
        read_word(index, address + 16'd4, high_word);
        latency = high_word[31:16] - {high_word[3:0], read_data[31:20]};
        $display("FIGURE latency_cycles %0d", latency);
        if (latency != data[15:0] || data[31:16] != 0)
          fail($sformatf("apb command %0d (LATENCY 0x%04h): expected %0d cycles, seen %0d (word 0x%08h%08h)",
                         index, address, data, latency, high_word, read_data));
      end

      OP_SAMPLES: begin
        read_word(index, SECTOR_SAMPLES, read_data);
        if (param == 0)
          fail($sformatf("apb command %0d (SAMPLES): gate cycle count is zero", index));
        else
          $display("FIGURE samples_per_cycle %0.2f", real'(read_data) / real'(param));
        if (read_data != data)
          fail($sformatf("apb command %0d (SAMPLES): expected %0d samples, seen %0d", index, data, read_data));
      end

      OP_IRQ: begin
        @(negedge apb_pclk);
        if (apb_irq != flags[0])
          fail($sformatf("apb command %0d (IRQ): apb_irq expected %0b, seen %0b", index, flags[0], apb_irq));
      end

      OP_MARK: begin
        case (param)
          1: $display("FIGURE idle_start_ns %0d", $time);
          2: $display("FIGURE idle_end_ns %0d", $time);
          3: $display("FIGURE load_start_ns %0d", $time);
          4: $display("FIGURE load_end_ns %0d", $time);
          default: fail($sformatf("apb command %0d: unknown MARK %0d", index, param));
        endcase
      end

      OP_GROUP: begin
        group_open = param[0];
        group_side = -1;
      end

      OP_END: begin
        while (core_cycle < stim_count || rec_count < rec_expected)
          @(posedge core_clk);
        repeat (END_TAIL) @(posedge core_clk);
        @(negedge core_clk);
        if (rec_count != rec_expected)
          fail($sformatf("%0d records seen, %0d expected", rec_count, rec_expected));
        if (index != apb_count - 1)
          fail($sformatf("apb command %0d: END is followed by %0d more commands", index, apb_count - 1 - index));
        finish_run();
      end

      default: fail($sformatf("apb command %0d: unknown opcode 0x%02h", index, opcode));
    endcase
  endtask

  task automatic run_apb();
    hold_apb_reset(0, 8);
    for (int index = 0; index < apb_count; index++)
      run_command(index);
    fatal("command list ends without END");
  endtask

  // MAIN
  initial begin
    load_case();
    apply_word(stim[0][31:0]);
    running = 1'b1;
    fork
      run_core_clock();
      run_apb_clock();
      run_apb();
    join_none
  end

endmodule
