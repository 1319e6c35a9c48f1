// Skimmer-CAL top-level testbench

`timescale 1ns / 1ps

module skimmer_cal_tb;

  import cal_reference_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_CONFIG = 12'h008;
  localparam logic [11:0] REG_FB_OFFSET = 12'h00C;
  localparam logic [11:0] REG_STAMP_THRESH = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] REG_STAMP_LAST = 12'h020;
  localparam logic [11:0] REG_STAMP_RANGE = 12'h024;
  localparam logic [11:0] REG_COUNTS = 12'h028;
  localparam logic [11:0] REG_PASS_COUNT = 12'h02C;
  localparam logic [11:0] REG_TX_POSITION = 12'h030;
  localparam logic [11:0] REG_FB_POSITION = 12'h034;
  localparam logic [11:0] REG_MATRIX_ADDR = 12'h040;
  localparam logic [11:0] REG_MATRIX_I = 12'h044;
  localparam logic [11:0] REG_MATRIX_Q = 12'h048;
  localparam logic [11:0] REG_COEF_ADDR = 12'h050;
  localparam logic [11:0] REG_COEF_I = 12'h054;
  localparam logic [11:0] REG_COEF_Q = 12'h058;
  localparam logic [11:0] REG_SNAP_CTRL = 12'h060;
  localparam logic [11:0] REG_SNAP_ADDR = 12'h064;
  localparam logic [11:0] REG_SNAP_I = 12'h068;
  localparam logic [11:0] REG_SNAP_Q = 12'h06C;

  localparam logic [31:0] ID_VALUE = 32'h5343_0001;

  // interrupt bits
  localparam int IRQ_ACCEPTED = 0;
  localparam int IRQ_DISCARDED = 1;
  localparam int IRQ_PASS = 2;
  localparam int IRQ_PUBLISH = 3;
  localparam int IRQ_SKIPPED = 4;
  localparam int IRQ_ALL_PASSES = 5;

  // minimum reset lengths in cycles of each clock
  localparam int CORE_RESET_MIN = 64;
  localparam int SMP_RESET_MIN = 16;
  localparam int FB_RESET_MIN = 16;
  localparam int APB_RESET_MIN = 5;

  // The block numbers samples from the end of its synchronized reset, which comes this many
  // clock edges after the first edge that sees the reset port high.
  localparam int SMP_COUNT_ORIGIN = 3;
  localparam int FB_COUNT_ORIGIN = 3;

  localparam int PERIOD = 4096;
  localparam int FB_LAG = 4;
  localparam int MAX_SNAPSHOTS = 64;
  localparam int APB_TIMEOUT = 200;

  // ports
  logic [2047:0] pt_in;
  wire [2047:0] pt_out;
  logic smp_clk;
  logic smp_rst_n;
  logic fb_clk;
  logic fb_rst_n;
  logic [31:0] fb_data;
  logic fb_valid;
  logic core_clk;
  logic core_rst_n;
  wire [63:0] coef_data;
  wire coef_valid;
  logic coef_ready;
  logic pclk;
  logic presetn;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [207:0] scan_in;
  wire [207:0] scan_out;

  skimmer_cal dut (
    .pt_in(pt_in),
    .pt_out(pt_out),
    .smp_clk(smp_clk),
    .smp_rst_n(smp_rst_n),
    .fb_clk(fb_clk),
    .fb_rst_n(fb_rst_n),
    .fb_data(fb_data),
    .fb_valid(fb_valid),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .coef_data(coef_data),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  pass_through_checker u_pass_through (
    .smp_clk(smp_clk),
    .pt_in(pt_in),
    .pt_out(pt_out)
  );

  coef_monitor u_coef (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .coef_data(coef_data),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready)
  );

  // run options
  string test_name = "workload";
  int seed = 1;
  real core_period = 0.7407;
  real smp_period = 2.0345;
  real pclk_period = 10.0;
  real load_pclk_period = 10.0;
  real fb_phase = 0.6;
  real fb_shift = 0.0;

  // case files
  logic [2047:0] traffic [PERIOD];
  logic [31:0] feedback [PERIOD];
  logic [47:0] h_true [512];
  logic [47:0] h_start [512];
  logic [35:0] matrix [512];
  logic [63:0] params [8];
  logic [47:0] expect_single [512];

  // bookkeeping
  int failures = 0;
  longint core_cycle = 0;
  longint pclk_cycle = 0;
  int smp_count = 0;
  int smp_line = 0;
  int smp_line_of_count [65536];
  int fb_count = 0;
  int fb_line = 0;
  int fb_line_of_count [65536];
  logic [31:0] fb_data_of_count [65536];
  logic fb_valid_of_count [65536];
  realtime fb_time_of_count [65536];
  int fb_gap_start = -1;
  int fb_gap_length = 0;
  bit fb_gap_armed = 1'b0;
  int ready_percent = 100;

  cal_reference reference;
  logic [47:0] snapshots [MAX_SNAPSHOTS][512];
  int snapshot_count = 0;
  int snapshot_base = 0;
  int last_streamed = -1;
  int streams_checked = 0;
  bit strict_streams = 1'b1;
  bit coefficients_known = 1'b0;
  bit matrix_known = 1'b0;
  logic [31:0] staged_coef_i = 'x;
  logic [31:0] staged_matrix_i = 'x;
  bit staged_known = 1'b0;

  int config_passes = 0;
  int config_mu = 5;
  int fb_offset = 0;
  int stamp_thresh = 32767;
  int found_offset = 0;
  int found_threshold = 32767;
  int stamp_min = 32767;
  int stamp_max = -32768;
  int pass_total = 0;
  int skip_total = 0;
  int discard_total = 0;
  bit expect_aligned = 1'b0;
  int start_fb_count = 0;
  bit start_issued = 1'b0;
  int window_latency = -1;
  int window_latency_min = 0;
  int window_latency_max = 0;

  // latest capture
  int last_tx_position;
  int last_fb_position;
  int last_offset;
  int last_stamp;
  bit last_plus_one;

  // ------------------------------------------------------------------
  // clocks

  initial begin
    core_clk = 1'b0;
    #0.25;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    smp_clk = 1'b0;
    #1.0;
    forever begin
      smp_clk = 1'b1;
      #(smp_period / 2.0);
      smp_clk = 1'b0;
      #(smp_period / 2.0);
    end
  end

  // Derive fb_clk from the same half periods so that its phase to smp_clk stays fixed.
  // A phase step posted in fb_shift is taken at the next falling edge.
  initial begin
    real step;
    fb_clk = 1'b0;
    #1.0;
    #(fb_phase);
    forever begin
      fb_clk = 1'b1;
      #(smp_period / 2.0);
      fb_clk = 1'b0;
      step = fb_shift;
      fb_shift = 0.0;
      #(smp_period / 2.0 + step);
    end
  end

  initial begin
    pclk = 1'b0;
    #0.5;
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  always @(posedge core_clk)
    core_cycle++;

  always @(posedge pclk)
    pclk_cycle++;

  // ------------------------------------------------------------------
  // Stimulus changes on the falling edge of its clock. Separate launch times would add
  // simulator time steps, and each one evaluates every gated clock of the design.

  // transmit traffic, line t in the cycle whose sample count is t after reset
  always @(posedge smp_clk) begin
    if (smp_rst_n === 1'b1) begin
      if (smp_count >= 0)
        smp_line_of_count[smp_count % 65536] = smp_line;
      smp_count++;
    end
    else begin
      smp_count = -SMP_COUNT_ORIGIN;
    end
    smp_line = (smp_line + 1) % PERIOD;
  end

  always @(negedge smp_clk)
    pt_in = traffic[smp_line];

  // ------------------------------------------------------------------
  // feedback samples

  always @(posedge fb_clk) begin
    if (fb_rst_n === 1'b1) begin
      if (fb_count >= 0) begin
        fb_line_of_count[fb_count % 65536] = fb_line;
        fb_data_of_count[fb_count % 65536] = fb_data;
        fb_valid_of_count[fb_count % 65536] = fb_valid;
        fb_time_of_count[fb_count % 65536] = $realtime;
      end
      fb_count++;
    end
    else begin
      fb_count = -FB_COUNT_ORIGIN;
    end
    fb_line = (fb_line + 1) % PERIOD;
  end

  always @(negedge fb_clk) begin
    fb_data = feedback[fb_line];
    fb_valid = !(fb_gap_armed && fb_count >= fb_gap_start && fb_count < fb_gap_start + fb_gap_length);
  end

  // ------------------------------------------------------------------
  // coefficient port back-pressure

  always @(negedge core_clk) begin
    if (ready_percent >= 100)
      coef_ready = 1'b1;
    else if (ready_percent <= 0)
      coef_ready = 1'b0;
    else
      coef_ready = ($urandom_range(99) < ready_percent);
  end

  // ------------------------------------------------------------------
  // APB outputs while presetn is low

  int apb_reset_edges = 0;
  longint apb_release_cycle = -100;
  int last_wait_states = 0;

  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      apb_reset_edges++;
      if (apb_reset_edges > 4) begin
        if (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'd0 || irq !== 1'b0)
          fail($sformatf("APB outputs not quiet %0d pclk cycles into presetn: pready %b pslverr %b prdata %h irq %b",
                         apb_reset_edges, pready, pslverr, prdata, irq));
      end
    end
    else begin
      if (apb_reset_edges != 0)
        apb_release_cycle = pclk_cycle;
      apb_reset_edges = 0;
    end
  end

  // ------------------------------------------------------------------
  // failure reporting

  task automatic fail(string text);
    failures++;
    $display("BENCH ERROR %0t: %s", $realtime, text);
    $error("%s", text);
  endtask

  task automatic note(string text);
    $display("[%0t] %s", $realtime, text);
  endtask

  function automatic int signed16(logic [31:0] value);
    return int'(signed'(value[15:0]));
  endfunction

  // ------------------------------------------------------------------
  // APB master

  // One process drives the bus; callers post a request and wait for its result.
  // This keeps the protocol code in one place instead of in every caller.
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_result_data;
  bit apb_result_error;
  bit apb_result_aborted;
  int apb_requests = 0;
  int apb_completions = 0;

  // launch and end of the latest access
  int apb_launches = 0;
  realtime apb_launch_time = 0.0;
  longint apb_launch_cycle = 0;
  longint apb_done_cycle = 0;

  // The bridge answers without waiting for the core while it sees the core in reset, and for
  // up to 4 pclk cycles after core_rst_n rises, so the lower bound of wait states skips those.
  localparam real CORE_RESET_GRACE = 50.0;
  realtime core_reset_time = -1.0e9;

  always @(core_rst_n)
    core_reset_time = $realtime;

  always @(posedge pclk)
    if (core_rst_n !== 1'b1)
      core_reset_time = $realtime;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data_in,
                            output logic [31:0] data_out, output bit error, output bit aborted);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data_in;
    apb_requests++;
    wait (apb_completions == apb_requests);
    data_out = apb_result_data;
    error = apb_result_error;
    aborted = apb_result_aborted;
  endtask

  // An access that starts while the presetn synchronizer still holds the bridge in reset
  // may wait those cycles in addition.
  initial begin
    int waited;
    longint access_start_cycle;
    realtime access_start_time;
    int allowed;
    forever begin
      if (apb_requests == apb_completions) begin
        wait (apb_requests > apb_completions);
        @(negedge pclk);
      end
      waited = 0;
      apb_result_aborted = 1'b0;
      apb_result_error = 1'b0;
      apb_result_data = '0;

      // setup and access phases, back to back when a request waits
      access_start_cycle = pclk_cycle;
      access_start_time = $realtime;
      psel = 1'b1;
      penable = 1'b0;
      pwrite = apb_request_write;
      paddr = apb_request_address;
      pwdata = apb_request_data;
      @(posedge pclk);
      apb_launch_time = $realtime;
      apb_launch_cycle = core_cycle;
      apb_launches++;
      @(negedge pclk);
      penable = 1'b1;

      // wait states
      forever begin
        @(posedge pclk);
        if (presetn !== 1'b1) begin
          apb_result_aborted = 1'b1;
          break;
        end
        if (pready === 1'b1)
          break;
        if (pready !== 1'b0)
          fail($sformatf("pready unknown in an access to %h", apb_request_address));
        waited++;
        if (waited > APB_TIMEOUT) begin
          fail($sformatf("APB access to %h hangs: pready low for %0d pclk cycles", apb_request_address, waited));
          apb_result_aborted = 1'b1;
          break;
        end
      end

      // result and its checks
      apb_done_cycle = core_cycle;
      apb_result_data = prdata;
      apb_result_error = pslverr;
      last_wait_states = waited;
      if (!apb_result_aborted) begin
        if (pslverr !== 1'b0 && pslverr !== 1'b1)
          fail($sformatf("pslverr unknown at the end of an access to %h", apb_request_address));
        allowed = 4;
        if (access_start_cycle - apb_release_cycle <= 3)
          allowed += 3;
        // a snapshot read also waits for the streamer, whose pace follows coef_ready
        if (pclk_period >= 9.9 && apb_request_address != REG_SNAP_I && waited > allowed)
          fail($sformatf("access to %h took %0d wait states", apb_request_address, waited));
        if (waited < 2 && core_reset_time < access_start_time - CORE_RESET_GRACE)
          fail($sformatf("access to %h took %0d wait states, fewer than 2", apb_request_address, waited));
        if (pslverr === 1'b1 && !apb_request_write && prdata !== 32'd0)
          fail($sformatf("read of %h with pslverr returned %h, expected 0", apb_request_address, prdata));
      end
      apb_completions++;
      @(negedge pclk);
      if (apb_requests == apb_completions) begin
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
      end
    end
  end

  // Tasks below with a serve_ twin run in one process each, and a call posts its
  // arguments there. Verilator inlines every task call, and without this the C++ of
  // the nested register and capture sequences grows too large to compile.
  // write reg process
  logic [11:0] write_reg_arg_address;
  logic [31:0] write_reg_arg_data;
  int write_reg_calls = 0;
  int write_reg_returns = 0;

  task automatic write_reg(logic [11:0] address, logic [31:0] data);
    write_reg_arg_address = address;
    write_reg_arg_data = data;
    write_reg_calls++;
    wait (write_reg_returns == write_reg_calls);
  endtask

  initial begin
    forever begin
      wait (write_reg_calls > write_reg_returns);
      serve_write_reg(write_reg_arg_address, write_reg_arg_data);
      write_reg_returns++;
    end
  end

  task automatic serve_write_reg(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_access(1'b1, address, data, unused, error, aborted);
    if (aborted)
      fail($sformatf("write of %h to %h aborted", data, address));
    else if (error)
      fail($sformatf("write of %h to %h gave pslverr", data, address));
  endtask

  // read reg process
  logic [11:0] read_reg_arg_address;
  logic [31:0] read_reg_arg_data;
  int read_reg_calls = 0;
  int read_reg_returns = 0;

  task automatic read_reg(logic [11:0] address, output logic [31:0] data);
    read_reg_arg_address = address;
    read_reg_calls++;
    wait (read_reg_returns == read_reg_calls);
    data = read_reg_arg_data;
  endtask

  initial begin
    forever begin
      wait (read_reg_calls > read_reg_returns);
      serve_read_reg(read_reg_arg_address, read_reg_arg_data);
      read_reg_returns++;
    end
  end

  task automatic serve_read_reg(logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_access(1'b0, address, '0, data, error, aborted);
    if (aborted)
      fail($sformatf("read of %h aborted", address));
    else if (error)
      fail($sformatf("read of %h gave pslverr", address));
    if ($isunknown(data))
      fail($sformatf("read of %h returned unknown bits %h", address, data));
  endtask

  // expect reg process
  logic [11:0] expect_reg_arg_address;
  logic [31:0] expect_reg_arg_expected;
  string expect_reg_arg_what;
  int expect_reg_calls = 0;
  int expect_reg_returns = 0;

  task automatic expect_reg(logic [11:0] address, logic [31:0] expected, string what);
    expect_reg_arg_address = address;
    expect_reg_arg_expected = expected;
    expect_reg_arg_what = what;
    expect_reg_calls++;
    wait (expect_reg_returns == expect_reg_calls);
  endtask

  initial begin
    forever begin
      wait (expect_reg_calls > expect_reg_returns);
      serve_expect_reg(expect_reg_arg_address, expect_reg_arg_expected, expect_reg_arg_what);
      expect_reg_returns++;
    end
  end

  task automatic serve_expect_reg(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic pulse_core_reset(int cycles);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_smp_reset(int cycles);
    @(posedge smp_clk);
    #0.1;
    smp_rst_n = 1'b0;
    repeat (cycles) @(posedge smp_clk);
    #0.1;
    smp_rst_n = 1'b1;
  endtask

  task automatic pulse_fb_reset(int cycles);
    @(posedge fb_clk);
    #0.1;
    fb_rst_n = 1'b0;
    repeat (cycles) @(posedge fb_clk);
    #0.1;
    fb_rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(int cycles);
    @(posedge pclk);
    #0.2;
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #0.2;
    presetn = 1'b1;
  endtask

  // Registers return to reset values, the working taps to zero and streams restart.
  // The matrix survives a core reset.
  task automatic core_state_lost();
    u_coef.quiet = 1'b1;
    u_coef.quiet_reason = "after a core reset with no publish since";
    snapshot_base = snapshot_count;
    last_streamed = snapshot_count - 1;
    reference.clear_coefficients();
    coefficients_known = 1'b1;
    staged_known = 1'b0;
    config_passes = 0;
    config_mu = 0;
    fb_offset = 0;
    stamp_thresh = 32767;
    stamp_min = 32767;
    stamp_max = -32768;
    pass_total = 0;
    skip_total = 0;
    discard_total = 0;
  endtask

  // all four resets, clocks running
  // reset all process
  int reset_all_arg_core_cycles;
  int reset_all_arg_smp_cycles;
  int reset_all_arg_fb_cycles;
  int reset_all_arg_apb_cycles;
  int reset_all_calls = 0;
  int reset_all_returns = 0;

  task automatic reset_all(int core_cycles, int smp_cycles, int fb_cycles, int apb_cycles);
    reset_all_arg_core_cycles = core_cycles;
    reset_all_arg_smp_cycles = smp_cycles;
    reset_all_arg_fb_cycles = fb_cycles;
    reset_all_arg_apb_cycles = apb_cycles;
    reset_all_calls++;
    wait (reset_all_returns == reset_all_calls);
  endtask

  initial begin
    forever begin
      wait (reset_all_calls > reset_all_returns);
      serve_reset_all(reset_all_arg_core_cycles, reset_all_arg_smp_cycles, reset_all_arg_fb_cycles, reset_all_arg_apb_cycles);
      reset_all_returns++;
    end
  end

  task automatic serve_reset_all(int core_cycles, int smp_cycles, int fb_cycles, int apb_cycles);
    fork
      pulse_core_reset(core_cycles);
      pulse_smp_reset(smp_cycles);
      pulse_fb_reset(fb_cycles);
      pulse_apb_reset(apb_cycles);
    join
    core_state_lost();
    repeat (8) @(posedge pclk);
  endtask

  // ------------------------------------------------------------------
  // setup through the registers

  // load matrix process
  int load_matrix_calls = 0;
  int load_matrix_returns = 0;

  task automatic load_matrix();
    load_matrix_calls++;
    wait (load_matrix_returns == load_matrix_calls);
  endtask

  initial begin
    forever begin
      wait (load_matrix_calls > load_matrix_returns);
      serve_load_matrix();
      load_matrix_returns++;
    end
  end

  task automatic serve_load_matrix();
    real saved_period;
    logic [17:0] value_i;
    int partition;
    int index;
    note($sformatf("loading the decorrelation matrix, pclk %0.1f ns", load_pclk_period));
    saved_period = pclk_period;
    pclk_period = load_pclk_period;
    for (int pass = 0; pass < 2; pass++) begin
      for (int line = 0; line < 512; line++) begin
        value_i = matrix[line][17:0];
        if ((pass == 0) != (value_i == 18'd0))
          continue;
        partition = line / 64;
        index = line % 64;
        if (!staged_known || staged_matrix_i !== {{14{value_i[17]}}, value_i}) begin
          write_reg(REG_MATRIX_I, {{14{value_i[17]}}, value_i});
          staged_matrix_i = {{14{value_i[17]}}, value_i};
        end
        write_reg(REG_MATRIX_ADDR, {21'd0, 3'(partition), 2'd0, 6'(index)});
        write_reg(REG_MATRIX_Q, {{14{matrix[line][35]}}, matrix[line][35:18]});
        reference.d_i[partition][index / 8][index % 8] = cal_reference::sign_extend(longint'(value_i), 18);
        reference.d_q[partition][index / 8][index % 8] = cal_reference::sign_extend(longint'(matrix[line][35:18]), 18);
      end
    end
    matrix_known = 1'b1;
    pclk_period = saved_period;
  endtask

  // load coefficients process
  logic [47:0] load_coefficients_arg_words [512];
  int load_coefficients_calls = 0;
  int load_coefficients_returns = 0;

  task automatic load_coefficients(logic [47:0] words [512]);
    load_coefficients_arg_words = words;
    load_coefficients_calls++;
    wait (load_coefficients_returns == load_coefficients_calls);
  endtask

  initial begin
    forever begin
      wait (load_coefficients_calls > load_coefficients_returns);
      serve_load_coefficients(load_coefficients_arg_words);
      load_coefficients_returns++;
    end
  end

  task automatic serve_load_coefficients(logic [47:0] words [512]);
    logic [23:0] value_i;
    note("loading the working coefficients");
    for (int pass = 0; pass < 2; pass++) begin
      for (int line = 0; line < 512; line++) begin
        value_i = words[line][23:0];
        if ((pass == 0) != (value_i == 24'd0))
          continue;
        if (!staged_known || staged_coef_i !== {{8{value_i[23]}}, value_i}) begin
          write_reg(REG_COEF_I, {{8{value_i[23]}}, value_i});
          staged_coef_i = {{8{value_i[23]}}, value_i};
        end
        write_reg(REG_COEF_ADDR, {21'd0, 3'(line / 64), 2'd0, 6'(line % 64)});
        write_reg(REG_COEF_Q, {{8{words[line][47]}}, words[line][47:24]});
        reference.set_coefficient_word(line, words[line]);
      end
    end
    coefficients_known = 1'b1;
  endtask

  // The start coefficients are all zero, which a core reset leaves in the working taps.
  // setup after reset process
  int setup_after_reset_calls = 0;
  int setup_after_reset_returns = 0;

  task automatic setup_after_reset();
    setup_after_reset_calls++;
    wait (setup_after_reset_returns == setup_after_reset_calls);
  endtask

  initial begin
    forever begin
      wait (setup_after_reset_calls > setup_after_reset_returns);
      serve_setup_after_reset();
      setup_after_reset_returns++;
    end
  end

  task automatic serve_setup_after_reset();
    staged_known = 1'b0;
    load_matrix();
    staged_known = 1'b1;
    for (int line = 0; line < 512; line++) begin
      if (h_start[line] !== 48'd0) begin
        load_coefficients(h_start);
        break;
      end
    end
    write_reg(REG_IRQ_ENABLE, 32'h3F);
  endtask

  // Write back the offset and threshold found before a core reset.
  // restore offset process
  int restore_offset_calls = 0;
  int restore_offset_returns = 0;

  task automatic restore_offset();
    restore_offset_calls++;
    wait (restore_offset_returns == restore_offset_calls);
  endtask

  initial begin
    forever begin
      wait (restore_offset_calls > restore_offset_returns);
      serve_restore_offset();
      restore_offset_returns++;
    end
  end

  task automatic serve_restore_offset();
    repeat (5) @(posedge pclk);
    write_reg(REG_IRQ_ENABLE, 32'h3F);
    set_offset(found_offset);
    set_threshold(found_threshold);
  endtask

  // set config process
  int set_config_arg_passes;
  int set_config_arg_mu_shift;
  int set_config_calls = 0;
  int set_config_returns = 0;

  task automatic set_config(int passes, int mu_shift);
    set_config_arg_passes = passes;
    set_config_arg_mu_shift = mu_shift;
    set_config_calls++;
    wait (set_config_returns == set_config_calls);
  endtask

  initial begin
    forever begin
      wait (set_config_calls > set_config_returns);
      serve_set_config(set_config_arg_passes, set_config_arg_mu_shift);
      set_config_returns++;
    end
  end

  task automatic serve_set_config(int passes, int mu_shift);
    if (passes != config_passes || mu_shift != config_mu) begin
      write_reg(REG_CONFIG, {20'd0, 4'(mu_shift), 8'(passes)});
      config_passes = passes;
      config_mu = mu_shift;
    end
  endtask

  // set offset process
  int set_offset_arg_offset;
  int set_offset_calls = 0;
  int set_offset_returns = 0;

  task automatic set_offset(int offset);
    set_offset_arg_offset = offset;
    set_offset_calls++;
    wait (set_offset_returns == set_offset_calls);
  endtask

  initial begin
    forever begin
      wait (set_offset_calls > set_offset_returns);
      serve_set_offset(set_offset_arg_offset);
      set_offset_returns++;
    end
  end

  task automatic serve_set_offset(int offset);
    write_reg(REG_FB_OFFSET, {24'd0, 8'(offset)});
    fb_offset = offset;
  endtask

  // set threshold process
  int set_threshold_arg_threshold;
  int set_threshold_calls = 0;
  int set_threshold_returns = 0;

  task automatic set_threshold(int threshold);
    set_threshold_arg_threshold = threshold;
    set_threshold_calls++;
    wait (set_threshold_returns == set_threshold_calls);
  endtask

  initial begin
    forever begin
      wait (set_threshold_calls > set_threshold_returns);
      serve_set_threshold(set_threshold_arg_threshold);
      set_threshold_returns++;
    end
  end

  task automatic serve_set_threshold(int threshold);
    write_reg(REG_STAMP_THRESH, {16'd0, 16'(threshold)});
    stamp_thresh = threshold;
  endtask

  // ------------------------------------------------------------------
  // expected snapshots and stream checks

  task automatic push_snapshot();
    for (int index = 0; index < 512; index++)
      snapshots[snapshot_count % MAX_SNAPSHOTS][index] = reference.coefficient_word(index);
    snapshot_count++;
  endtask

  function automatic bit stream_matches(int stream, int snapshot);
    for (int index = 0; index < 512; index++) begin
      if (u_coef.stream_words[stream % 64][index][47:0] !== snapshots[snapshot % MAX_SNAPSHOTS][index])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic describe_mismatch(int stream, int snapshot);
    int shown;
    int count;
    logic [47:0] got;
    logic [47:0] wanted;
    shown = 0;
    count = 0;
    for (int index = 0; index < 512; index++) begin
      got = u_coef.stream_words[stream % 64][index][47:0];
      wanted = snapshots[snapshot % MAX_SNAPSHOTS][index];
      if (got !== wanted) begin
        count++;
        if (shown < 4) begin
          $display("    word %0d (chain %0d tap %0d): got I %0d Q %0d, expected I %0d Q %0d", index, index / 8, index % 8,
                   signed'(got[23:0]), signed'(got[47:24]), signed'(wanted[23:0]), signed'(wanted[47:24]));
          shown++;
        end
      end
    end
    $display("    %0d of 512 words differ from expected snapshot %0d", count, snapshot);
  endtask

  task automatic check_stream(int stream);
    int found;
    int limit;
    found = -1;
    limit = strict_streams ? last_streamed + 1 : snapshot_count - 1;
    for (int snapshot = last_streamed + 1; snapshot <= limit && snapshot < snapshot_count; snapshot++) begin
      if (snapshot >= snapshot_base && stream_matches(stream, snapshot)) begin
        found = snapshot;
        break;
      end
    end
    if (found < 0) begin
      if (snapshot_count > 0)
        describe_mismatch(stream, (last_streamed + 1 < snapshot_count) ? last_streamed + 1 : snapshot_count - 1);
      fail($sformatf("stream %0d (first word at core cycle %0d) equals no expected snapshot after %0d (have %0d)",
                     stream, u_coef.stream_first_cycle[stream % 64], last_streamed, snapshot_count));
    end
    else begin
      note($sformatf("stream %0d matches snapshot %0d bit for bit (core cycles %0d to %0d)", stream, found,
                     u_coef.stream_first_cycle[stream % 64], u_coef.stream_last_cycle[stream % 64]));
      last_streamed = found;
    end
  endtask

  initial begin
    forever begin
      @(posedge core_clk);
      if (u_coef.stream_count > streams_checked) begin
        check_stream(streams_checked);
        streams_checked++;
      end
    end
  end

  // ------------------------------------------------------------------
  // interrupt status

  // wait irq process
  int wait_irq_arg_bit_index;
  int wait_irq_arg_limit_cycles;
  bit wait_irq_arg_seen;
  int wait_irq_calls = 0;
  int wait_irq_returns = 0;

  task automatic wait_irq(int bit_index, int limit_cycles, output bit seen);
    wait_irq_arg_bit_index = bit_index;
    wait_irq_arg_limit_cycles = limit_cycles;
    wait_irq_calls++;
    wait (wait_irq_returns == wait_irq_calls);
    seen = wait_irq_arg_seen;
  endtask

  initial begin
    forever begin
      wait (wait_irq_calls > wait_irq_returns);
      serve_wait_irq(wait_irq_arg_bit_index, wait_irq_arg_limit_cycles, wait_irq_arg_seen);
      wait_irq_returns++;
    end
  end

  task automatic serve_wait_irq(int bit_index, int limit_cycles, output bit seen);
    logic [31:0] status;
    longint start;
    start = core_cycle;
    seen = 1'b0;
    while (core_cycle - start < limit_cycles) begin
      read_reg(REG_IRQ_STATUS, status);
      if (status[bit_index]) begin
        seen = 1'b1;
        break;
      end
      repeat (4) @(posedge pclk);
    end
  endtask

  // clear irq process
  logic [31:0] clear_irq_arg_bits;
  int clear_irq_calls = 0;
  int clear_irq_returns = 0;

  task automatic clear_irq(logic [31:0] bits);
    clear_irq_arg_bits = bits;
    clear_irq_calls++;
    wait (clear_irq_returns == clear_irq_calls);
  endtask

  initial begin
    forever begin
      wait (clear_irq_calls > clear_irq_returns);
      serve_clear_irq(clear_irq_arg_bits);
      clear_irq_returns++;
    end
  end

  task automatic serve_clear_irq(logic [31:0] bits);
    write_reg(REG_IRQ_STATUS, bits);
  endtask

  // wait idle process
  int wait_idle_arg_limit_cycles;
  int wait_idle_calls = 0;
  int wait_idle_returns = 0;

  task automatic wait_idle(int limit_cycles);
    wait_idle_arg_limit_cycles = limit_cycles;
    wait_idle_calls++;
    wait (wait_idle_returns == wait_idle_calls);
  endtask

  initial begin
    forever begin
      wait (wait_idle_calls > wait_idle_returns);
      serve_wait_idle(wait_idle_arg_limit_cycles);
      wait_idle_returns++;
    end
  end

  task automatic serve_wait_idle(int limit_cycles);
    logic [31:0] status;
    longint start;
    start = core_cycle;
    forever begin
      read_reg(REG_STATUS, status);
      if (!status[0])
        break;
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("still busy after %0d core cycles, STATUS %h", limit_cycles, status));
        break;
      end
      repeat (8) @(posedge pclk);
    end
  endtask

  // ------------------------------------------------------------------
  // captures

  typedef enum int {CAPTURE_ACCEPTED, CAPTURE_DISCARDED, CAPTURE_STUCK} capture_outcome_t;

  // start capture process
  int start_capture_arg_passes;
  int start_capture_arg_mu_shift;
  int start_capture_calls = 0;
  int start_capture_returns = 0;

  task automatic start_capture(int passes, int mu_shift);
    start_capture_arg_passes = passes;
    start_capture_arg_mu_shift = mu_shift;
    start_capture_calls++;
    wait (start_capture_returns == start_capture_calls);
  endtask

  initial begin
    forever begin
      wait (start_capture_calls > start_capture_returns);
      serve_start_capture(start_capture_arg_passes, start_capture_arg_mu_shift);
      start_capture_returns++;
    end
  end

  task automatic serve_start_capture(int passes, int mu_shift);
    set_config(passes, mu_shift);
    clear_irq(32'h3F);
    if (passes > 0)
      u_coef.quiet = 1'b0;
    start_fb_count = fb_count;
    start_issued = 1'b1;
    write_reg(REG_CTRL, 32'h1);
  endtask

  // await capture process
  capture_outcome_t await_capture_arg_outcome;
  int await_capture_arg_limit_cycles;
  int await_capture_calls = 0;
  int await_capture_returns = 0;

  task automatic await_capture(output capture_outcome_t outcome, input int limit_cycles = 12000);
    await_capture_arg_limit_cycles = limit_cycles;
    await_capture_calls++;
    wait (await_capture_returns == await_capture_calls);
    outcome = await_capture_arg_outcome;
  endtask

  initial begin
    forever begin
      wait (await_capture_calls > await_capture_returns);
      serve_await_capture(await_capture_arg_outcome, await_capture_arg_limit_cycles);
      await_capture_returns++;
    end
  end

  task automatic serve_await_capture(output capture_outcome_t outcome, input int limit_cycles = 12000);
    logic [31:0] status;
    longint start;
    start = core_cycle;
    outcome = CAPTURE_STUCK;
    while (core_cycle - start < limit_cycles) begin
      read_reg(REG_IRQ_STATUS, status);
      if (status[IRQ_ACCEPTED] && status[IRQ_DISCARDED])
        fail($sformatf("one capture is both accepted and discarded, IRQ_STATUS %h", status));
      if (status[IRQ_ACCEPTED]) begin
        outcome = CAPTURE_ACCEPTED;
        break;
      end
      if (status[IRQ_DISCARDED]) begin
        outcome = CAPTURE_DISCARDED;
        break;
      end
      repeat (2) @(posedge pclk);
    end
  endtask

  // Read the positions and offset of an accepted capture, then predict every pass.
  // record capture process
  int record_capture_arg_passes;
  int record_capture_arg_mu_shift;
  int record_capture_calls = 0;
  int record_capture_returns = 0;

  task automatic record_capture(int passes, int mu_shift);
    record_capture_arg_passes = passes;
    record_capture_arg_mu_shift = mu_shift;
    record_capture_calls++;
    wait (record_capture_returns == record_capture_calls);
  endtask

  initial begin
    forever begin
      wait (record_capture_calls > record_capture_returns);
      serve_record_capture(record_capture_arg_passes, record_capture_arg_mu_shift);
      record_capture_returns++;
    end
  end

  task automatic serve_record_capture(int passes, int mu_shift);
    logic [31:0] tx_reg;
    logic [31:0] fb_reg;
    logic [31:0] status;
    logic [31:0] stamp_reg;
    logic [31:0] range_reg;
    int tx_line;
    int fb_line_first;
    int aligned;
    logic [2047:0] word;
    int count;

    read_reg(REG_TX_POSITION, tx_reg);
    read_reg(REG_FB_POSITION, fb_reg);
    read_reg(REG_STATUS, status);
    read_reg(REG_STAMP_LAST, stamp_reg);
    read_reg(REG_STAMP_RANGE, range_reg);
    last_tx_position = tx_reg[15:0];
    last_fb_position = fb_reg[15:0];
    last_stamp = signed16(stamp_reg);
    last_plus_one = status[10];
    last_offset = fb_offset + (status[10] ? 1 : 0);

    if (tx_reg[31:16] !== 16'd0 || fb_reg[31:16] !== 16'd0 || stamp_reg[31:16] !== 16'd0)
      fail($sformatf("position or stamp registers have upper bits set: %h %h %h", tx_reg, fb_reg, stamp_reg));
    if (status[9])
      fail("STATUS reports the accepted capture as discarded");

    // offset rule
    if (status[10] !== (last_stamp > stamp_thresh))
      fail($sformatf("STATUS[10] = %b but STAMP_LAST %0d against STAMP_THRESH %0d", status[10], last_stamp, stamp_thresh));
    if (last_stamp < stamp_min)
      stamp_min = last_stamp;
    if (last_stamp > stamp_max)
      stamp_max = last_stamp;
    if (signed16(range_reg) !== stamp_min || signed16(range_reg >> 16) !== stamp_max)
      fail($sformatf("STAMP_RANGE %h, expected min %0d max %0d", range_reg, stamp_min, stamp_max));

    // capture window in driven lines
    if ((smp_count - last_tx_position) % 65536 < 256 || (smp_count - last_tx_position) % 65536 > 60000)
      fail($sformatf("TX_POSITION %0d does not lie behind the sample count %0d", last_tx_position, smp_count % 65536));
    if ((fb_count - last_fb_position) % 65536 < 512 || (fb_count - last_fb_position) % 65536 > 60000)
      fail($sformatf("FB_POSITION %0d does not lie behind the fb sample count %0d", last_fb_position, fb_count % 65536));
    tx_line = smp_line_of_count[last_tx_position];
    fb_line_first = fb_line_of_count[last_fb_position];
    aligned = (tx_line - fb_line_first + FB_LAG + PERIOD) % PERIOD;
    window_latency = (last_fb_position - start_fb_count % 65536 + 65536) % 65536;
    if (window_latency >= 32768)
      window_latency -= 65536;
    note($sformatf("capture accepted: TX_POSITION %0d (line %0d), FB_POSITION %0d (line %0d), stamp %0d, d' %0d, aligned d' %0d",
                   last_tx_position, tx_line, last_fb_position, fb_line_first, last_stamp, last_offset, aligned));
    if (expect_aligned && last_offset != aligned)
      fail($sformatf("chosen offset d' = %0d (FB_OFFSET.D %0d, STATUS[10] %b, stamp %0d, threshold %0d) but the window is aligned at d' = %0d",
                     last_offset, fb_offset, status[10], last_stamp, stamp_thresh, aligned));

    for (int n = 0; n < 256; n++) begin
      word = traffic[smp_line_of_count[(last_tx_position + n) % 65536]];
      for (int m = 0; m < 64; m++) begin
        reference.x_i[m][n] = cal_reference::sign_extend(longint'(word[32 * m +: 16]), 16);
        reference.x_q[m][n] = cal_reference::sign_extend(longint'(word[32 * m + 16 +: 16]), 16);
      end
    end
    for (int j = 0; j < 512; j++) begin
      count = (last_fb_position + j) % 65536;
      if (fb_valid_of_count[count] !== 1'b1)
        fail($sformatf("capture accepted although fb_valid was low at window word %0d", j));
      reference.y_i[j] = cal_reference::sign_extend(longint'(fb_data_of_count[count][15:0]), 16);
      reference.y_q[j] = cal_reference::sign_extend(longint'(fb_data_of_count[count][31:16]), 16);
    end

    if (passes > 0 && (!coefficients_known || !matrix_known))
      fail("bench error: passes started with unknown working coefficients or matrix");
    for (int pass = 0; pass < passes; pass++) begin
      reference.run_pass(mu_shift, last_offset);
      push_snapshot();
    end
    if (reference.range_faults != 0)
      fail("reference gradient left 24 bits");
  endtask

  // Wait for all passes, the last publish and the streams of an accepted capture.
  // finish passes process
  int finish_passes_arg_passes;
  int finish_passes_arg_streams_expected;
  int finish_passes_calls = 0;
  int finish_passes_returns = 0;

  task automatic finish_passes(int passes, int streams_expected);
    finish_passes_arg_passes = passes;
    finish_passes_arg_streams_expected = streams_expected;
    finish_passes_calls++;
    wait (finish_passes_returns == finish_passes_calls);
  endtask

  initial begin
    forever begin
      wait (finish_passes_calls > finish_passes_returns);
      serve_finish_passes(finish_passes_arg_passes, finish_passes_arg_streams_expected);
      finish_passes_returns++;
    end
  end

  task automatic serve_finish_passes(int passes, int streams_expected);
    bit seen;
    logic [31:0] value;
    if (passes == 0)
      return;
    wait_irq(IRQ_ALL_PASSES, passes * 22000 + 4000, seen);
    if (!seen)
      fail($sformatf("IRQ_STATUS[5] not set after %0d passes", passes));
    wait_idle(4000);
    pass_total += passes;
    read_reg(REG_PASS_COUNT, value);
    if (value !== pass_total)
      fail($sformatf("PASS_COUNT reads %0d, expected %0d", value, pass_total));
    read_reg(REG_IRQ_STATUS, value);
    if (!value[IRQ_PASS] || !value[IRQ_PUBLISH])
      fail($sformatf("pass done or publish done not flagged, IRQ_STATUS %h", value));
    clear_irq(32'h3C);
    wait_streams(streams_expected);
  endtask

  // wait streams process
  int wait_streams_arg_total;
  int wait_streams_calls = 0;
  int wait_streams_returns = 0;

  task automatic wait_streams(int total);
    wait_streams_arg_total = total;
    wait_streams_calls++;
    wait (wait_streams_returns == wait_streams_calls);
  endtask

  initial begin
    forever begin
      wait (wait_streams_calls > wait_streams_returns);
      serve_wait_streams(wait_streams_arg_total);
      wait_streams_returns++;
    end
  end

  task automatic serve_wait_streams(int total);
    longint start;
    start = core_cycle;
    while (streams_checked < total && core_cycle - start < 30000)
      @(posedge core_clk);
    if (streams_checked < total)
      fail($sformatf("%0d streams seen, expected %0d", streams_checked, total));
  endtask

  // Capture, run passes and check every stream against the prediction.
  // checked capture process
  int checked_capture_arg_passes;
  int checked_capture_arg_mu_shift;
  int checked_capture_calls = 0;
  int checked_capture_returns = 0;

  task automatic checked_capture(int passes, int mu_shift);
    checked_capture_arg_passes = passes;
    checked_capture_arg_mu_shift = mu_shift;
    checked_capture_calls++;
    wait (checked_capture_returns == checked_capture_calls);
  endtask

  initial begin
    forever begin
      wait (checked_capture_calls > checked_capture_returns);
      serve_checked_capture(checked_capture_arg_passes, checked_capture_arg_mu_shift);
      checked_capture_returns++;
    end
  end

  task automatic serve_checked_capture(int passes, int mu_shift);
    capture_outcome_t outcome;
    int streams_before;
    streams_before = streams_checked;
    start_capture(passes, mu_shift);
    await_capture(outcome);
    if (outcome != CAPTURE_ACCEPTED) begin
      fail($sformatf("capture not accepted (outcome %s)", outcome.name()));
      return;
    end
    clear_irq(32'h1 << IRQ_ACCEPTED);
    record_capture(passes, mu_shift);
    finish_passes(passes, streams_before + passes);
  endtask

  // Learn the aligned offset at this phase from a capture without passes.
  // align offset process
  int align_offset_calls = 0;
  int align_offset_returns = 0;

  task automatic align_offset();
    align_offset_calls++;
    wait (align_offset_returns == align_offset_calls);
  endtask

  initial begin
    forever begin
      wait (align_offset_calls > align_offset_returns);
      serve_align_offset();
      align_offset_returns++;
    end
  end

  task automatic serve_align_offset();
    capture_outcome_t outcome;
    int tx_line;
    int fb_line_first;
    int aligned;
    bit keep;
    keep = expect_aligned;
    expect_aligned = 1'b0;
    start_capture(0, config_mu);
    await_capture(outcome);
    if (outcome != CAPTURE_ACCEPTED) begin
      fail($sformatf("alignment capture not accepted (outcome %s)", outcome.name()));
      expect_aligned = keep;
      return;
    end
    clear_irq(32'h1 << IRQ_ACCEPTED);
    record_capture(0, config_mu);
    tx_line = smp_line_of_count[last_tx_position];
    fb_line_first = fb_line_of_count[last_fb_position];
    aligned = (tx_line - fb_line_first + FB_LAG + PERIOD) % PERIOD;
    if (aligned > 255)
      fail($sformatf("aligned offset %0d is out of the register's range", aligned));
    set_offset(aligned - (last_plus_one ? 1 : 0));
    found_offset = fb_offset;
    found_threshold = stamp_thresh;
    expect_aligned = keep;
  endtask

  // ------------------------------------------------------------------
  // reference self-check against the model's single-capture case

  task automatic check_reference();
    logic [2047:0] word;
    int differ;
    cal_reference single;
    single = new();
    for (int line = 0; line < 512; line++) begin
      single.d_i[line / 64][(line % 64) / 8][line % 8] = cal_reference::sign_extend(longint'(matrix[line][17:0]), 18);
      single.d_q[line / 64][(line % 64) / 8][line % 8] = cal_reference::sign_extend(longint'(matrix[line][35:18]), 18);
      single.set_coefficient_word(line, h_start[line]);
    end
    for (int n = 0; n < 256; n++) begin
      word = traffic[n];
      for (int m = 0; m < 64; m++) begin
        single.x_i[m][n] = cal_reference::sign_extend(longint'(word[32 * m +: 16]), 16);
        single.x_q[m][n] = cal_reference::sign_extend(longint'(word[32 * m + 16 +: 16]), 16);
      end
    end
    for (int j = 0; j < 512; j++) begin
      single.y_i[j] = cal_reference::sign_extend(longint'(feedback[j][15:0]), 16);
      single.y_q[j] = cal_reference::sign_extend(longint'(feedback[j][31:16]), 16);
    end
    single.run_pass(int'(params[1]), FB_LAG);
    differ = 0;
    for (int index = 0; index < 512; index++) begin
      if (single.coefficient_word(index) !== expect_single[index])
        differ++;
    end
    if (differ != 0)
      fail($sformatf("bench reference differs from expect_single_p1 in %0d words", differ));
    else
      note("bench reference matches the model's single-capture case");
  endtask

  // ------------------------------------------------------------------
  // common start

  task automatic power_up();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    coef_ready = 1'b1;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    fb_rst_n = 1'b0;
    presetn = 1'b0;
    pt_in = traffic[0];
    fb_data = feedback[0];
    fb_valid = 1'b1;
  endtask

  // release resets process
  int release_resets_arg_core_cycles;
  int release_resets_arg_smp_cycles;
  int release_resets_arg_fb_cycles;
  int release_resets_arg_apb_cycles;
  int release_resets_calls = 0;
  int release_resets_returns = 0;

  task automatic release_resets(int core_cycles, int smp_cycles, int fb_cycles, int apb_cycles);
    release_resets_arg_core_cycles = core_cycles;
    release_resets_arg_smp_cycles = smp_cycles;
    release_resets_arg_fb_cycles = fb_cycles;
    release_resets_arg_apb_cycles = apb_cycles;
    release_resets_calls++;
    wait (release_resets_returns == release_resets_calls);
  endtask

  initial begin
    forever begin
      wait (release_resets_calls > release_resets_returns);
      serve_release_resets(release_resets_arg_core_cycles, release_resets_arg_smp_cycles, release_resets_arg_fb_cycles, release_resets_arg_apb_cycles);
      release_resets_returns++;
    end
  end

  task automatic serve_release_resets(int core_cycles, int smp_cycles, int fb_cycles, int apb_cycles);
    fork
      begin
        repeat (core_cycles) @(posedge core_clk);
        #0.1;
        core_rst_n = 1'b1;
      end
      begin
        repeat (smp_cycles) @(posedge smp_clk);
        #0.1;
        smp_rst_n = 1'b1;
      end
      begin
        repeat (fb_cycles) @(posedge fb_clk);
        #0.1;
        fb_rst_n = 1'b1;
      end
      begin
        repeat (apb_cycles) @(posedge pclk);
        #0.2;
        presetn = 1'b1;
      end
    join
    core_state_lost();
    repeat (8) @(posedge pclk);
  endtask

  // ------------------------------------------------------------------
  // tests

  // sustained workload

  task automatic test_workload();
    int captures;
    int passes;
    int mu_shift;
    int first_stream;
    longint interval;
    longint interval_min;
    longint interval_max;
    longint distance;
    longint previous_distance;
    real error_db;

    captures = 2;
    passes = int'(params[2]);
    mu_shift = int'(params[1]);
    interval_min = 1 << 30;
    interval_max = 0;

    release_resets(100, 20, 20, 8);
    check_reference();
    setup_after_reset();
    expect_aligned = 1'b1;
    align_offset();

    previous_distance = longint'(params[5]);
    for (int capture_index = 0; capture_index < captures; capture_index++) begin
      note($sformatf("workload capture %0d of %0d, %0d passes at MU_SHIFT %0d", capture_index + 1, captures, passes, mu_shift));
      first_stream = streams_checked;
      checked_capture(passes, mu_shift);

      // pass interval from the stream starts of consecutive passes
      for (int pass = 1; pass < passes; pass++) begin
        interval = u_coef.stream_first_cycle[(first_stream + pass) % 64] - u_coef.stream_first_cycle[(first_stream + pass - 1) % 64];
        note($sformatf("pass interval %0d core cycles", interval));
        if (interval < interval_min)
          interval_min = interval;
        if (interval > interval_max)
          interval_max = interval;
      end

      // distance to the responses that made the feedback
      distance = reference.distance_square(h_true);
      error_db = 10.0 * $log10(real'(distance) / real'(params[5]));
      note($sformatf("after capture %0d: squared error %0d, %0.2f dB against h_true", capture_index + 1, distance, error_db));
      if (distance >= previous_distance)
        fail($sformatf("no convergence: squared error %0d after capture %0d, %0d before", distance, capture_index + 1, previous_distance));
      previous_distance = distance;
    end

    if (captures >= int'(params[3]) && previous_distance > longint'(params[4]))
      fail($sformatf("squared error %0d above the bound %0d", previous_distance, params[4]));

    check_snapshot_reads(snapshot_count - 1, 16);

    if (interval_max != interval_min)
      fail($sformatf("pass interval varies from %0d to %0d core cycles", interval_min, interval_max));
    if (skimmer_pkg::LANES * interval_max > 40964)
      fail($sformatf("%0d lanes take %0d cycles a pass, over 40964 lane cycles", skimmer_pkg::LANES, interval_max));
    $display("FIGURE pass_cycles %0d", interval_max);
    $display("FIGURE lanes %0d", skimmer_pkg::LANES);
  endtask

  // Hold the newest bank over APB and compare some words with an expected snapshot.
  // check snapshot reads process
  int check_snapshot_reads_arg_snapshot;
  int check_snapshot_reads_arg_words;
  int check_snapshot_reads_calls = 0;
  int check_snapshot_reads_returns = 0;

  task automatic check_snapshot_reads(int snapshot, int words);
    check_snapshot_reads_arg_snapshot = snapshot;
    check_snapshot_reads_arg_words = words;
    check_snapshot_reads_calls++;
    wait (check_snapshot_reads_returns == check_snapshot_reads_calls);
  endtask

  initial begin
    forever begin
      wait (check_snapshot_reads_calls > check_snapshot_reads_returns);
      serve_check_snapshot_reads(check_snapshot_reads_arg_snapshot, check_snapshot_reads_arg_words);
      check_snapshot_reads_returns++;
    end
  end

  task automatic serve_check_snapshot_reads(int snapshot, int words);
    logic [31:0] value;
    logic [31:0] value_q;
    int index;
    write_reg(REG_SNAP_CTRL, 32'h1);
    read_reg(REG_SNAP_CTRL, value);
    if (!value[0]) begin
      fail($sformatf("APB hold failed with a complete bank, SNAP_CTRL %h", value));
      return;
    end
    for (int word = 0; word < words; word++) begin
      index = (word * 37 + 5) % 512;
      write_reg(REG_SNAP_ADDR, {21'd0, 3'(index / 64), 2'd0, 6'(index % 64)});
      read_reg(REG_SNAP_I, value);
      read_reg(REG_SNAP_Q, value_q);
      if (value !== {{8{snapshots[snapshot % MAX_SNAPSHOTS][index][23]}}, snapshots[snapshot % MAX_SNAPSHOTS][index][23:0]} ||
          value_q !== {{8{snapshots[snapshot % MAX_SNAPSHOTS][index][47]}}, snapshots[snapshot % MAX_SNAPSHOTS][index][47:24]})
        fail($sformatf("SNAP_I/SNAP_Q of word %0d read %h %h, expected snapshot %0d word %h", index, value, value_q,
                       snapshot, snapshots[snapshot % MAX_SNAPSHOTS][index]));
    end
    write_reg(REG_SNAP_CTRL, 32'h0);
    read_reg(REG_SNAP_CTRL, value);
    if (value[0])
      fail("APB hold still active after release");
    note($sformatf("%0d snapshot words read over APB match snapshot %0d", words, snapshot));
  endtask

  // ------------------------------------------------------------------
  // register map

  // apb expect error process
  bit apb_expect_error_arg_write;
  logic [11:0] apb_expect_error_arg_address;
  logic [31:0] apb_expect_error_arg_data;
  string apb_expect_error_arg_what;
  int apb_expect_error_calls = 0;
  int apb_expect_error_returns = 0;

  task automatic apb_expect_error(bit write, logic [11:0] address, logic [31:0] data, string what);
    apb_expect_error_arg_write = write;
    apb_expect_error_arg_address = address;
    apb_expect_error_arg_data = data;
    apb_expect_error_arg_what = what;
    apb_expect_error_calls++;
    wait (apb_expect_error_returns == apb_expect_error_calls);
  endtask

  initial begin
    forever begin
      wait (apb_expect_error_calls > apb_expect_error_returns);
      serve_apb_expect_error(apb_expect_error_arg_write, apb_expect_error_arg_address, apb_expect_error_arg_data, apb_expect_error_arg_what);
      apb_expect_error_returns++;
    end
  end

  task automatic serve_apb_expect_error(bit write, logic [11:0] address, logic [31:0] data, string what);
    logic [31:0] value;
    bit error;
    bit aborted;
    apb_access(write, address, data, value, error, aborted);
    if (aborted || !error)
      fail($sformatf("%s: access to %h completed without pslverr", what, address));
    if (!write && value !== 32'd0 && address == REG_SNAP_I)
      fail($sformatf("%s: SNAP_I read %h with pslverr, expected 0", what, value));
  endtask

  // check reset values process
  string check_reset_values_arg_when;
  int check_reset_values_calls = 0;
  int check_reset_values_returns = 0;

  task automatic check_reset_values(string when);
    check_reset_values_arg_when = when;
    check_reset_values_calls++;
    wait (check_reset_values_returns == check_reset_values_calls);
  endtask

  initial begin
    forever begin
      wait (check_reset_values_calls > check_reset_values_returns);
      serve_check_reset_values(check_reset_values_arg_when);
      check_reset_values_returns++;
    end
  end

  task automatic serve_check_reset_values(string when);
    expect_reg(REG_ID, ID_VALUE, when);
    expect_reg(REG_CTRL, 32'h0, when);
    expect_reg(REG_CONFIG, 32'h0, when);
    expect_reg(REG_FB_OFFSET, 32'h0, when);
    expect_reg(REG_STAMP_THRESH, 32'h0000_7FFF, when);
    expect_reg(REG_STATUS, 32'h0, when);
    expect_reg(REG_IRQ_STATUS, 32'h0, when);
    expect_reg(REG_IRQ_ENABLE, 32'h0, when);
    expect_reg(REG_STAMP_LAST, 32'h0, when);
    expect_reg(REG_STAMP_RANGE, 32'h8000_7FFF, when);
    expect_reg(REG_COUNTS, 32'h0, when);
    expect_reg(REG_PASS_COUNT, 32'h0, when);
    expect_reg(REG_TX_POSITION, 32'h0, when);
    expect_reg(REG_FB_POSITION, 32'h0, when);
    expect_reg(REG_MATRIX_ADDR, 32'h0, when);
    expect_reg(REG_MATRIX_I, 32'h0, when);
    expect_reg(REG_COEF_ADDR, 32'h0, when);
    expect_reg(REG_COEF_I, 32'h0, when);
    expect_reg(REG_SNAP_CTRL, 32'h0, when);
    expect_reg(REG_SNAP_ADDR, 32'h0, when);
    expect_reg(REG_SNAP_Q, 32'h0, when);
    expect_reg(REG_MATRIX_Q, 32'h0, when);
    expect_reg(REG_COEF_Q, 32'h0, when);
  endtask

  task automatic test_registers();
    logic [11:0] unused_addresses [8] = '{12'h038, 12'h03C, 12'h04C, 12'h05C, 12'h070, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] read_only [9] = '{REG_ID, REG_STATUS, REG_STAMP_LAST, REG_STAMP_RANGE, REG_COUNTS, REG_PASS_COUNT,
                                   REG_TX_POSITION, REG_FB_POSITION, REG_CTRL};
    logic [11:0] rw_addresses [9] = '{REG_CONFIG, REG_FB_OFFSET, REG_STAMP_THRESH, REG_IRQ_ENABLE, REG_MATRIX_ADDR,
                                      REG_MATRIX_I, REG_COEF_ADDR, REG_COEF_I, REG_SNAP_ADDR};
    logic [31:0] rw_masks [9] = '{32'h0000_0FFF, 32'h0000_00FF, 32'h0000_FFFF, 32'h0000_003F, 32'h0000_073F,
                                  32'h0003_FFFF, 32'h0000_073F, 32'h00FF_FFFF, 32'h0000_073F};
    logic [31:0] value;
    logic [31:0] saved;
    capture_outcome_t outcome;
    int streams_before;
    bit seen;

    release_resets(100, 20, 20, 8);

    // reset values
    note("register reset values");
    check_reset_values("after reset");

    // unused addresses and read-only registers
    note("unused addresses and read-only registers");
    foreach (unused_addresses[i]) begin
      write_reg(unused_addresses[i], 32'hFFFF_FFFF);
      expect_reg(unused_addresses[i], 32'h0, "unused address");
    end
    foreach (read_only[i]) begin
      read_reg(read_only[i], saved);
      write_reg(read_only[i], 32'hFFFF_FFF0);
      expect_reg(read_only[i], saved, "read-only register after a write");
    end

    // read and write with field masks
    note("read/write registers");
    foreach (rw_addresses[i]) begin
      write_reg(rw_addresses[i], 32'hFFFF_FFFF);
      expect_reg(rw_addresses[i], rw_masks[i], "all ones written");
      write_reg(rw_addresses[i], 32'hA5A5_5A5A);
      expect_reg(rw_addresses[i], 32'hA5A5_5A5A & rw_masks[i], "pattern written");
      write_reg(rw_addresses[i], 32'h0);
      expect_reg(rw_addresses[i], 32'h0, "zero written");
    end
    expect_reg(REG_STAMP_THRESH, 32'h0, "threshold cleared");
    set_threshold(32767);

    // snapshot access without a hold, and a hold with no complete bank
    note("snapshot access without a hold");
    apb_expect_error(1'b0, REG_SNAP_I, 32'h0, "SNAP_I without a hold");
    write_reg(REG_SNAP_CTRL, 32'h1);
    read_reg(REG_SNAP_CTRL, value);
    if (value[0])
      fail($sformatf("APB hold granted with no complete bank, SNAP_CTRL %h", value));
    apb_expect_error(1'b0, REG_SNAP_I, 32'h0, "SNAP_I after a failed hold");
    write_reg(REG_SNAP_CTRL, 32'h0);

    // capture discarded for a missing fb_valid, then counted and cleared
    note("discarded capture, COUNTS and CLEAR_COUNTS");
    write_reg(REG_IRQ_ENABLE, 32'h3F);
    fb_gap_start = fb_count;
    fb_gap_length = 1 << 30;
    fb_gap_armed = 1'b1;
    start_capture(1, 5);
    await_capture(outcome);
    fb_gap_armed = 1'b0;
    if (outcome != CAPTURE_DISCARDED)
      fail($sformatf("capture with fb_valid low throughout not discarded (outcome %s)", outcome.name()));
    read_reg(REG_STATUS, value);
    if (!value[9])
      fail($sformatf("STATUS[9] not set after a discarded capture, STATUS %h", value));
    expect_reg(REG_COUNTS, 32'h0000_0001, "one discarded capture");
    expect_reg(REG_PASS_COUNT, 32'h0, "no pass after a discarded capture");
    wait_idle(2000);
    read_reg(REG_IRQ_STATUS, value);
    if (value[IRQ_ACCEPTED] || value[IRQ_PASS] || value[IRQ_PUBLISH] || value[IRQ_ALL_PASSES])
      fail($sformatf("IRQ_STATUS %h after a discarded capture", value));

    // irq pin follows IRQ_STATUS and IRQ_ENABLE within 3 pclk cycles
    note("irq pin and write-one-to-clear");
    repeat (4) @(posedge pclk);
    if (irq !== 1'b1)
      fail("irq low with IRQ_STATUS[1] set and enabled");
    write_reg(REG_IRQ_ENABLE, 32'h3D);
    repeat (4) @(posedge pclk);
    if (irq !== 1'b0)
      fail("irq high 3 pclk cycles after the pending bit was disabled");
    write_reg(REG_IRQ_ENABLE, 32'h3F);
    repeat (4) @(posedge pclk);
    if (irq !== 1'b1)
      fail("irq low 3 pclk cycles after the pending bit was enabled");
    write_reg(REG_IRQ_STATUS, 32'h3D);
    expect_reg(REG_IRQ_STATUS, 32'h2, "W1C of other bits");
    write_reg(REG_IRQ_STATUS, 32'h2);
    repeat (4) @(posedge pclk);
    if (irq !== 1'b0)
      fail("irq high 3 pclk cycles after IRQ_STATUS cleared");
    expect_reg(REG_IRQ_STATUS, 32'h0, "W1C of the pending bit");
    write_reg(REG_CTRL, 32'h8);
    expect_reg(REG_COUNTS, 32'h0, "after CLEAR_COUNTS");
    expect_reg(REG_CTRL, 32'h0, "CTRL reads zero");

    // abort of a capture: not accepted, not counted, no interrupt
    note("abort during a capture");
    start_capture(1, 5);
    write_reg(REG_CTRL, 32'h2);
    wait_idle(3000);
    repeat (3000) @(posedge core_clk);
    read_reg(REG_IRQ_STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("aborted capture raised IRQ_STATUS %h", value));
    expect_reg(REG_COUNTS, 32'h0, "aborted capture not counted");
    expect_reg(REG_PASS_COUNT, 32'h0, "no pass after an aborted capture");

    // START and ABORT in one write: abort wins, START is ignored
    write_reg(REG_CTRL, 32'h3);
    repeat (4) @(posedge pclk);
    read_reg(REG_STATUS, value);
    if (value[0])
      fail($sformatf("STATUS %h after START with ABORT", value));
    write_reg(REG_CTRL, 32'h2);
    read_reg(REG_STATUS, value);
    if (value[0])
      fail($sformatf("STATUS %h after ABORT while idle", value));

    // setup for passes, then writes while busy
    setup_after_reset();
    align_offset();
    write_reg(REG_COEF_I, 32'hFFAB_CDEF);
    expect_reg(REG_COEF_I, 32'h00AB_CDEF, "COEF_I holds the staged value");
    staged_known = 1'b0;

    note("matrix and coefficient writes while busy");
    streams_before = streams_checked;
    start_capture(1, 5);
    apb_expect_error(1'b1, REG_COEF_Q, 32'h0012_3456, "COEF_Q during a capture");
    apb_expect_error(1'b1, REG_MATRIX_Q, 32'h0001_2345, "MATRIX_Q during a capture");
    await_capture(outcome);
    if (outcome != CAPTURE_ACCEPTED) begin
      fail($sformatf("capture not accepted (outcome %s)", outcome.name()));
      return;
    end
    record_capture(1, 5);
    write_reg(REG_COEF_ADDR, 32'h0000_0709);
    write_reg(REG_COEF_I, 32'h0007_0000);
    write_reg(REG_MATRIX_ADDR, 32'h0000_0312);
    write_reg(REG_MATRIX_I, 32'h0000_4000);
    apb_expect_error(1'b1, REG_COEF_Q, 32'h0065_4321, "COEF_Q during a pass");
    apb_expect_error(1'b1, REG_MATRIX_Q, 32'h0000_1111, "MATRIX_Q during a pass");
    apb_expect_error(1'b0, REG_SNAP_I, 32'h0, "SNAP_I during a pass without a hold");
    read_reg(REG_STATUS, value);
    if (!value[0] || value[2:1] != 2'd2)
      fail($sformatf("STATUS %h during a pass, expected busy in phase 2", value));
    staged_known = 1'b0;
    finish_passes(1, streams_before + 1);
    read_reg(REG_STATUS, value);
    if (value[0] || value[2:1] != 2'd0 || !(value[3] || value[4]) || value[11])
      fail($sformatf("STATUS %h after the pass", value));
    read_reg(REG_IRQ_STATUS, value);

    // stamps cleared
    note("CLEAR_STAMPS");
    write_reg(REG_CTRL, 32'h4);
    expect_reg(REG_STAMP_RANGE, 32'h8000_7FFF, "after CLEAR_STAMPS");
    stamp_min = 32767;
    stamp_max = -32768;

    // abort during a pass, then the core must go idle without a publish
    note("abort during a pass");
    streams_before = streams_checked;
    start_capture(2, 5);
    await_capture(outcome);
    if (outcome != CAPTURE_ACCEPTED)
      fail($sformatf("capture not accepted (outcome %s)", outcome.name()));
    clear_irq(32'h1);
    repeat (4000) @(posedge core_clk);
    write_reg(REG_CTRL, 32'h2);
    wait_idle(500);
    read_reg(REG_PASS_COUNT, value);
    if (value !== pass_total)
      fail($sformatf("PASS_COUNT %0d after an abort in the first pass, expected %0d", value, pass_total));
    repeat (12000) @(posedge core_clk);
    if (streams_checked != streams_before || u_coef.word_index != 0)
      fail("coefficient stream after an aborted pass");
    read_reg(REG_IRQ_STATUS, value);
    if (value[IRQ_PASS] || value[IRQ_PUBLISH] || value[IRQ_ALL_PASSES])
      fail($sformatf("IRQ_STATUS %h after an aborted pass", value));
    coefficients_known = 1'b0;

    // ABORT of a capture whose window fb_rst_n closed, then START while the samples still run:
    // the new capture waits for the old one and takes its own aligned window
    note("START after ABORT of a capture cut by fb_rst_n");
    write_reg(REG_CTRL, 32'h4);
    stamp_min = 32767;
    stamp_max = -32768;
    set_config(0, 5);
    clear_irq(32'h3F);
    write_reg(REG_CTRL, 32'h1);
    fork
      pulse_fb_reset(110);
      begin
        write_reg(REG_CTRL, 32'h2);
        start_fb_count = fb_count;
        write_reg(REG_CTRL, 32'h1);
        read_reg(REG_STATUS, value);
        if (!value[0])
          fail($sformatf("STATUS %h while a START waits for the aborted capture, expected busy", value));
      end
    join
    await_capture(outcome);
    if (outcome != CAPTURE_ACCEPTED) begin
      fail($sformatf("capture after the aborted one not accepted (outcome %s)", outcome.name()));
    end
    else begin
      clear_irq(32'h1);
      expect_aligned = 1'b1;
      record_capture(0, 5);
      expect_aligned = 1'b0;
    end
    wait_idle(2000);

    // core_rst_n alone during a pass: every partition stops and the block reads as after reset
    note("core_rst_n during a pass");
    start_capture(1, 5);
    await_capture(outcome);
    if (outcome != CAPTURE_ACCEPTED)
      fail($sformatf("capture not accepted (outcome %s)", outcome.name()));
    clear_irq(32'h1);
    repeat (3000) @(posedge core_clk);
    pulse_core_reset(CORE_RESET_MIN);
    core_state_lost();
    repeat (5) @(posedge pclk);
    check_reset_values("after a core reset during a pass");
    repeat (2000) @(posedge core_clk);
    read_reg(REG_STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("STATUS %h 2000 core cycles after a core reset during a pass, expected idle", value));
    restore_offset();

    // every access while the core is in reset
    note("accesses while the core is in reset");
    write_reg(REG_CONFIG, 32'h0000_0301);
    fork
      pulse_core_reset(400);
      begin
        repeat (8) @(posedge pclk);
        apb_expect_error(1'b1, REG_CONFIG, 32'h0000_0502, "write during core reset");
        apb_expect_error(1'b0, REG_ID, 32'h0, "read during core reset");
        apb_expect_error(1'b1, REG_CTRL, 32'h0000_0001, "START during core reset");
      end
    join
    core_state_lost();
    repeat (8) @(posedge pclk);
    check_reset_values("after a core reset");
  endtask
  // ------------------------------------------------------------------
  // single resets in mid-traffic

  // Wait for an interrupted capture to end, which the capture timeout guarantees.
  // settle capture process
  int settle_capture_arg_passes;
  capture_outcome_t settle_capture_arg_outcome;
  int settle_capture_calls = 0;
  int settle_capture_returns = 0;

  task automatic settle_capture(int passes, output capture_outcome_t outcome);
    settle_capture_arg_passes = passes;
    settle_capture_calls++;
    wait (settle_capture_returns == settle_capture_calls);
    outcome = settle_capture_arg_outcome;
  endtask

  initial begin
    forever begin
      wait (settle_capture_calls > settle_capture_returns);
      serve_settle_capture(settle_capture_arg_passes, settle_capture_arg_outcome);
      settle_capture_returns++;
    end
  end

  task automatic serve_settle_capture(int passes, output capture_outcome_t outcome);
    logic [31:0] value;
    await_capture(outcome, 6000);
    if (outcome == CAPTURE_STUCK) begin
      read_reg(REG_STATUS, value);
      fail($sformatf("capture neither accepted nor discarded 6000 core cycles after START (STATUS %h)", value));
      write_reg(REG_CTRL, 32'h2);
    end
    else if (outcome == CAPTURE_DISCARDED) begin
      discard_total++;
      expect_reg(REG_COUNTS, {skip_total[15:0], discard_total[15:0]}, "discard count");
    end
    else begin
      clear_irq(32'h1);
      record_capture(passes, config_mu);
    end
    wait_idle(passes * 22000 + 4000);
    clear_irq(32'h3F);
  endtask

  // write tap process
  int write_tap_arg_index;
  logic [47:0] write_tap_arg_word;
  int write_tap_calls = 0;
  int write_tap_returns = 0;

  task automatic write_tap(int index, logic [47:0] word);
    write_tap_arg_index = index;
    write_tap_arg_word = word;
    write_tap_calls++;
    wait (write_tap_returns == write_tap_calls);
  endtask

  initial begin
    forever begin
      wait (write_tap_calls > write_tap_returns);
      serve_write_tap(write_tap_arg_index, write_tap_arg_word);
      write_tap_returns++;
    end
  end

  task automatic serve_write_tap(int index, logic [47:0] word);
    write_reg(REG_COEF_I, {{8{word[23]}}, word[23:0]});
    write_reg(REG_COEF_ADDR, {21'd0, 3'(index / 64), 2'd0, 6'(index % 64)});
    write_reg(REG_COEF_Q, {{8{word[47]}}, word[47:24]});
    reference.set_coefficient_word(index, word);
    staged_known = 1'b0;
  endtask

  // one matrix entry of partition index / 64 through MATRIX_I, MATRIX_ADDR and MATRIX_Q
  // write matrix entry process
  int write_matrix_entry_arg_index;
  logic [35:0] write_matrix_entry_arg_word;
  int write_matrix_entry_calls = 0;
  int write_matrix_entry_returns = 0;

  task automatic write_matrix_entry(int index, logic [35:0] word);
    write_matrix_entry_arg_index = index;
    write_matrix_entry_arg_word = word;
    write_matrix_entry_calls++;
    wait (write_matrix_entry_returns == write_matrix_entry_calls);
  endtask

  initial begin
    forever begin
      wait (write_matrix_entry_calls > write_matrix_entry_returns);
      serve_write_matrix_entry(write_matrix_entry_arg_index, write_matrix_entry_arg_word);
      write_matrix_entry_returns++;
    end
  end

  task automatic serve_write_matrix_entry(int index, logic [35:0] word);
    write_reg(REG_MATRIX_I, {{14{word[17]}}, word[17:0]});
    write_reg(REG_MATRIX_ADDR, {21'd0, 3'(index / 64), 2'd0, 6'(index % 64)});
    write_reg(REG_MATRIX_Q, {{14{word[35]}}, word[35:18]});
    reference.d_i[index / 64][(index % 64) / 8][index % 8] = cal_reference::sign_extend(longint'(word[17:0]), 18);
    reference.d_q[index / 64][(index % 64) / 8][index % 8] = cal_reference::sign_extend(longint'(word[35:18]), 18);
    staged_known = 1'b0;
  endtask

  // APB write whose outcome is checked against pslverr
  // probe write process
  logic [11:0] probe_write_arg_address;
  logic [31:0] probe_write_arg_data;
  logic [31:0] probe_write_arg_other;
  string probe_write_arg_what;
  int probe_write_calls = 0;
  int probe_write_returns = 0;

  task automatic probe_write(logic [11:0] address, logic [31:0] data, logic [31:0] other, string what);
    probe_write_arg_address = address;
    probe_write_arg_data = data;
    probe_write_arg_other = other;
    probe_write_arg_what = what;
    probe_write_calls++;
    wait (probe_write_returns == probe_write_calls);
  endtask

  initial begin
    forever begin
      wait (probe_write_calls > probe_write_returns);
      serve_probe_write(probe_write_arg_address, probe_write_arg_data, probe_write_arg_other, probe_write_arg_what);
      probe_write_returns++;
    end
  end

  task automatic serve_probe_write(logic [11:0] address, logic [31:0] data, logic [31:0] other, string what);
    logic [31:0] value;
    logic [31:0] readback;
    bit error;
    bit aborted;
    bit read_error;
    apb_access(1'b1, address, data, value, error, aborted);
    if (aborted) begin
      fail($sformatf("%s: write aborted", what));
      return;
    end
    for (int attempt = 0; attempt < 20; attempt++) begin
      apb_access(1'b0, address, '0, readback, read_error, aborted);
      if (!read_error)
        break;
      repeat (4) @(posedge pclk);
    end
    if (read_error)
      fail($sformatf("%s: reads still give pslverr", what));
    else if (error && readback !== other)
      fail($sformatf("%s: write gave pslverr but took effect (%h reads %h)", what, address, readback));
    else if (!error && readback !== data && readback !== other)
      fail($sformatf("%s: %h reads %h, expected %h or %h", what, address, readback, data, other));
    else
      note($sformatf("%s: pslverr %b, register reads %h", what, error, readback));
  endtask

  task automatic test_resets();
    logic [31:0] value;
    bit error;
    bit aborted;
    capture_outcome_t outcome;
    int streams_before;

    release_resets(100, 20, 20, 8);
    setup_after_reset();
    expect_aligned = 1'b1;
    align_offset();

    // presetn in the middle of an APB access while a pass runs
    note("presetn during an APB access in a pass");
    streams_before = streams_checked;
    start_capture(2, 5);
    await_capture(outcome);
    if (outcome != CAPTURE_ACCEPTED)
      fail($sformatf("capture not accepted (outcome %s)", outcome.name()));
    clear_irq(32'h1);
    record_capture(2, 5);
    repeat (3000) @(posedge core_clk);
    fork
      apb_access(1'b1, REG_IRQ_ENABLE, 32'h0000_002A, value, error, aborted);
      begin
        repeat (2) @(posedge pclk);
        pulse_apb_reset(6);
      end
    join
    if (!aborted)
      fail("access cut by presetn completed");
    read_reg(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads %h in the first access after presetn", value));
    read_reg(REG_IRQ_ENABLE, value);
    if (value !== 32'h3F && value !== 32'h2A)
      fail($sformatf("IRQ_ENABLE reads %h after an access cut by presetn", value));
    write_reg(REG_IRQ_ENABLE, 32'h3F);
    expect_reg(REG_FB_OFFSET, fb_offset, "register kept over presetn");
    finish_passes(2, streams_before + 2);

    // smp_rst_n during a capture: discarded and counted
    note("smp_rst_n during a capture");
    start_capture(1, 5);
    repeat (60) @(posedge smp_clk);
    pulse_smp_reset(24);
    settle_capture(1, outcome);
    if (outcome != CAPTURE_DISCARDED)
      fail($sformatf("capture cut by smp_rst_n ended as %s, expected discarded", outcome.name()));
    read_reg(REG_STATUS, value);
    if (!value[9])
      fail($sformatf("STATUS[9] clear after the cut capture, STATUS %h", value));

    // START in the first pclk cycle after smp_rst_n
    note("START in the first pclk cycle after smp_rst_n");
    pulse_smp_reset(SMP_RESET_MIN);
    align_offset();
    checked_capture(1, 5);

    // fb_rst_n during the feedback window: discarded at the timeout
    note("fb_rst_n during the feedback window");
    start_capture(1, 5);
    repeat (120) @(posedge fb_clk);
    pulse_fb_reset(40);
    settle_capture(1, outcome);
    if (outcome != CAPTURE_DISCARDED)
      fail($sformatf("capture with fb_rst_n in its window ended as %s, expected discarded", outcome.name()));

    // START in the first pclk cycle after fb_rst_n
    note("START in the first pclk cycle after fb_rst_n");
    pulse_fb_reset(FB_RESET_MIN);
    align_offset();
    checked_capture(1, 5);

    // core_rst_n during a stream in a pass
    note("core_rst_n during a stream");
    ready_percent = 50;
    streams_before = streams_checked;
    start_capture(2, 5);
    await_capture(outcome);
    if (outcome != CAPTURE_ACCEPTED)
      fail($sformatf("capture not accepted (outcome %s)", outcome.name()));
    clear_irq(32'h1);
    record_capture(2, 5);
    wait (u_coef.word_index >= 150);
    fork
      pulse_core_reset(300);
      begin
        repeat (10) @(posedge pclk);
        apb_expect_error(1'b1, REG_FB_OFFSET, 32'h0000_0033, "write during core reset");
        apb_expect_error(1'b0, REG_STATUS, 32'h0, "read during core reset");
      end
    join
    core_state_lost();
    ready_percent = 100;

    // access in the first pclk cycle after core_rst_n
    probe_write(REG_CONFIG, 32'h0000_0105, 32'h0, "first access after core_rst_n");
    write_reg(REG_CONFIG, 32'h0);
    expect_reg(REG_FB_OFFSET, 32'h0, "offset after core reset");
    expect_reg(REG_PASS_COUNT, 32'h0, "pass count after core reset");
    read_reg(REG_STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("STATUS %h after core reset, expected idle with no complete bank", value));
    repeat (2000) @(posedge core_clk);
    if (u_coef.cut_streams != 1)
      fail($sformatf("%0d streams cut by the reset, expected 1", u_coef.cut_streams));

    // counters kept running, so the offset found before still aligns
    restore_offset();
    checked_capture(1, 5);
  endtask

  // ------------------------------------------------------------------
  // minimum reset lengths

  task automatic test_min_resets();
    capture_outcome_t outcome;
    int streams_before;

    note("all resets together at minimum length from the start state");
    release_resets(CORE_RESET_MIN, SMP_RESET_MIN, FB_RESET_MIN, APB_RESET_MIN);
    setup_after_reset();
    expect_aligned = 1'b1;
    align_offset();
    checked_capture(1, 5);

    // smp, fb and APB resets alone at minimum length during passes
    note("smp_rst_n, fb_rst_n and presetn alone at minimum length during passes");
    streams_before = streams_checked;
    start_capture(3, 5);
    await_capture(outcome);
    if (outcome != CAPTURE_ACCEPTED)
      fail($sformatf("capture not accepted (outcome %s)", outcome.name()));
    clear_irq(32'h1);
    record_capture(3, 5);
    repeat ($urandom_range(9000, 2000)) @(posedge core_clk);
    pulse_smp_reset(SMP_RESET_MIN);
    repeat ($urandom_range(6000, 2000)) @(posedge core_clk);
    pulse_fb_reset(FB_RESET_MIN);
    repeat ($urandom_range(6000, 2000)) @(posedge core_clk);
    pulse_apb_reset(APB_RESET_MIN);
    finish_passes(3, streams_before + 3);

    note("capture after the smp and fb resets");
    align_offset();
    checked_capture(1, 5);

    note("core_rst_n alone at minimum length during a pass");
    start_capture(1, 5);
    await_capture(outcome);
    repeat ($urandom_range(8000, 1000)) @(posedge core_clk);
    pulse_core_reset(CORE_RESET_MIN);
    core_state_lost();
    repeat (5) @(posedge pclk);
    check_reset_values("after a minimum core reset");
    restore_offset();
    checked_capture(1, 5);

    note("all resets together at minimum length during a pass");
    start_capture(1, 5);
    await_capture(outcome);
    repeat ($urandom_range(8000, 1000)) @(posedge core_clk);
    reset_all(CORE_RESET_MIN, SMP_RESET_MIN, FB_RESET_MIN, APB_RESET_MIN);
    write_reg(REG_IRQ_ENABLE, 32'h3F);
    align_offset();
    checked_capture(1, 5);
  endtask

  // ------------------------------------------------------------------
  // resets swept across transfers between clocks

  task automatic test_reset_sweep();
    logic [31:0] value;
    bit error;
    bit aborted;
    capture_outcome_t outcome;
    longint start;
    int access_cycles;
    int span;

    release_resets(100, 20, 20, 8);
    setup_after_reset();
    expect_aligned = 1'b1;
    align_offset();

    // length of one register write in core cycles
    start = core_cycle;
    write_reg(REG_CONFIG, 32'h0);
    config_passes = 0;
    config_mu = 0;
    access_cycles = int'(core_cycle - start);
    note($sformatf("one register write takes %0d core cycles", access_cycles));

    // core_rst_n asserted in each core cycle of an APB write
    note("core_rst_n swept across an APB write");
    for (int offset = 0; offset <= access_cycles + 4; offset++) begin
      fork
        apb_access(1'b1, REG_STAMP_THRESH, 32'h0000_1234, value, error, aborted);
        begin
          @(posedge pclk);
          repeat (offset) @(posedge core_clk);
          pulse_core_reset(CORE_RESET_MIN);
        end
      join
      if (aborted)
        fail($sformatf("write aborted with core_rst_n at cycle %0d", offset));
      core_state_lost();
      probe_write(REG_FB_OFFSET, 32'h0000_0021, 32'h0, $sformatf("first access after core_rst_n at cycle %0d", offset));
      read_reg(REG_STAMP_THRESH, value);
      if (value !== 32'h7FFF)
        fail($sformatf("STAMP_THRESH reads %h after core_rst_n at cycle %0d of its write (pslverr %b)", value, offset, error));
      expect_reg(REG_ID, ID_VALUE, "ID after the sweep step");
    end

    // presetn asserted in each pclk cycle of an APB write
    note("presetn swept across an APB write");
    write_reg(REG_FB_OFFSET, 32'h0000_0011);
    for (int offset = 0; offset < 8; offset++) begin
      fork
        apb_access(1'b1, REG_FB_OFFSET, 32'h0000_0022, value, error, aborted);
        begin
          repeat (offset) @(posedge pclk);
          pulse_apb_reset(APB_RESET_MIN);
        end
      join
      read_reg(REG_ID, value);
      if (value !== ID_VALUE)
        fail($sformatf("ID reads %h after presetn at cycle %0d", value, offset));
      read_reg(REG_FB_OFFSET, value);
      if (value !== 32'h11 && value !== 32'h22)
        fail($sformatf("FB_OFFSET reads %h after presetn at cycle %0d of its write", value, offset));
      write_reg(REG_FB_OFFSET, 32'h0000_0011);
      expect_reg(REG_FB_OFFSET, 32'h0000_0011, "write after presetn");
    end
    restore_offset();

    // smp_rst_n asserted in each smp cycle of the capture start crossing
    note("smp_rst_n swept across the capture start");
    expect_aligned = 1'b0;
    for (int offset = 0; offset < 10; offset++) begin
      set_config(0, 5);
      clear_irq(32'h3F);
      fork
        write_reg(REG_CTRL, 32'h1);
        begin
          repeat (2) @(posedge pclk);
          repeat (offset) @(posedge smp_clk);
          pulse_smp_reset(SMP_RESET_MIN);
        end
      join
      settle_capture(0, outcome);
      note($sformatf("smp_rst_n at smp cycle %0d of the start: capture %s", offset, outcome.name()));
      if (offset % 3 == 2) begin
        align_offset();
        checked_capture(1, 5);
      end
    end

    // fb_rst_n asserted in each fb cycle around the window start
    note("fb_rst_n swept across the window start");
    align_offset();
    span = window_latency;
    for (int offset = span - 4; offset < span + 4; offset++) begin
      set_config(0, 5);
      clear_irq(32'h3F);
      start_issued = 1'b0;
      fork
        start_capture(0, 5);
        begin
          wait (start_issued && fb_count >= start_fb_count + offset);
          pulse_fb_reset(FB_RESET_MIN);
        end
      join
      settle_capture(0, outcome);
      note($sformatf("fb_rst_n at fb cycle %0d after the start: capture %s", offset, outcome.name()));
    end
    expect_aligned = 1'b1;
    align_offset();
    checked_capture(1, 5);

    // core_rst_n asserted in each core cycle of the capture start
    note("core_rst_n swept across the capture start");
    for (int offset = 0; offset < 24; offset += 2) begin
      set_config(1, 5);
      clear_irq(32'h3F);
      fork
        apb_access(1'b1, REG_CTRL, 32'h1, value, error, aborted);
        begin
          repeat (2) @(posedge pclk);
          repeat (offset) @(posedge core_clk);
          pulse_core_reset(CORE_RESET_MIN);
        end
      join
      core_state_lost();
      repeat (4) @(posedge pclk);
      for (int attempt = 0; attempt < 10; attempt++) begin
        apb_access(1'b0, REG_STATUS, '0, value, error, aborted);
        if (!error)
          break;
      end
      if (error || value !== 32'h0)
        fail($sformatf("STATUS %h (pslverr %b) after core_rst_n at core cycle %0d of a start", value, error, offset));
    end
    restore_offset();
    checked_capture(1, 5);
  endtask

  // ------------------------------------------------------------------
  // feedback phase and offset choice

  // Capture without passes at the current phase; returns stamp, position difference and aligned offset.
  // probe phase process
  int probe_phase_arg_stamp;
  int probe_phase_arg_distance;
  int probe_phase_arg_aligned;
  int probe_phase_calls = 0;
  int probe_phase_returns = 0;

  task automatic probe_phase(output int stamp, output int distance, output int aligned);
    probe_phase_calls++;
    wait (probe_phase_returns == probe_phase_calls);
    stamp = probe_phase_arg_stamp;
    distance = probe_phase_arg_distance;
    aligned = probe_phase_arg_aligned;
  endtask

  initial begin
    forever begin
      wait (probe_phase_calls > probe_phase_returns);
      serve_probe_phase(probe_phase_arg_stamp, probe_phase_arg_distance, probe_phase_arg_aligned);
      probe_phase_returns++;
    end
  end

  task automatic serve_probe_phase(output int stamp, output int distance, output int aligned);
    capture_outcome_t outcome;
    bit keep;
    keep = expect_aligned;
    expect_aligned = 1'b0;
    start_capture(0, config_mu);
    await_capture(outcome);
    if (outcome != CAPTURE_ACCEPTED)
      fail($sformatf("probe capture not accepted (outcome %s)", outcome.name()));
    clear_irq(32'h1);
    record_capture(0, config_mu);
    stamp = last_stamp;
    distance = (last_fb_position - last_tx_position + 65536) % 65536;
    aligned = (smp_line_of_count[last_tx_position] - fb_line_of_count[last_fb_position] + FB_LAG + PERIOD) % PERIOD;
    expect_aligned = keep;
  endtask

  // fb_rst_n cuts a capture while its level is high, and a START follows as soon as the
  // discard is seen. The reset may open a late window, which the next capture waits for, so
  // only the outcome and the alignment are checked.
  task automatic fb_reset_then_start(int aligned_offset);
    capture_outcome_t outcome;
    int reset_at;
    note("fb_rst_n while the capture level is high, then START at once");
    set_offset(aligned_offset);
    start_capture(0, config_mu);
    reset_at = start_fb_count + window_latency_min + 40;
    wait (fb_count >= reset_at);
    pulse_fb_reset(FB_RESET_MIN);
    await_capture(outcome);
    note($sformatf("cut capture ended as %s", outcome.name()));
    if (outcome != CAPTURE_DISCARDED)
      fail($sformatf("capture cut by fb_rst_n ended as %s, expected discarded", outcome.name()));
    clear_irq(32'h3F);
    expect_aligned = 1'b1;
    start_capture(0, config_mu);
    await_capture(outcome);
    if (outcome != CAPTURE_ACCEPTED) begin
      fail($sformatf("START after the discarded capture ended as %s, expected accepted", outcome.name()));
    end
    else begin
      clear_irq(32'h1);
      record_capture(0, config_mu);
      note($sformatf("window opened %0d fb cycles after START, ordinary captures %0d to %0d", window_latency,
                     window_latency_min, window_latency_max));
    end
    expect_aligned = 1'b0;
  endtask

  // Large working taps in partition 0 drive the error past both saturation limits, and the
  // tap writes after the matrix must leave the matrix of every partition as loaded.
  task automatic check_error_limits();
    real saved_period;
    int negative;
    int positive;
    note("large working taps: the error saturates at both limits");
    saved_period = pclk_period;
    pclk_period = load_pclk_period;
    for (int index = 0; index < 64; index++)
      write_tap(index, {24'd0, 24'h7F_FFFF});
    pclk_period = saved_period;
    checked_capture(1, 5);
    negative = 0;
    positive = 0;
    for (int n = 0; n < 256; n++) begin
      if (reference.e_i[n] == -131072)
        negative++;
      if (reference.e_i[n] == 131071)
        positive++;
    end
    note($sformatf("error I at the negative limit in %0d samples, at the positive limit in %0d", negative, positive));
    if (negative == 0 || positive == 0)
      fail("bench error: the large taps did not saturate the error at both limits");
  endtask

  task automatic test_phase();
    int stamp;
    int distance;
    int aligned;
    int first_distance;
    int late_distance;
    int late_aligned;
    int late_stamp_max;
    int stamps [12];
    int distances [12];
    int offsets [12];
    logic [31:0] value;
    realtime edge_time;

    release_resets(100, 20, 20, 8);
    setup_after_reset();
    set_config(0, 5);
    write_reg(REG_CTRL, 32'h4);

    if (!$test$plusargs("jitter")) begin
      // fixed phase: P constant, threshold left at 0x7FFF
      note($sformatf("fb_clk %0.3f ns after smp_clk", fb_phase));
      for (int probe = 0; probe < 4; probe++) begin
        probe_phase(stamps[probe], distances[probe], offsets[probe]);
        if (distances[probe] != distances[0])
          fail($sformatf("position difference moves at a fixed phase: %0d then %0d", distances[0], distances[probe]));
        window_latency_min = (probe == 0 || window_latency < window_latency_min) ? window_latency : window_latency_min;
        window_latency_max = (probe == 0 || window_latency > window_latency_max) ? window_latency : window_latency_max;
      end
      note($sformatf("feedback window opens %0d to %0d fb cycles after START is issued", window_latency_min, window_latency_max));
      read_reg(REG_STAMP_RANGE, value);
      note($sformatf("position difference %0d, STAMP_RANGE min %0d max %0d", distances[0], signed16(value), signed16(value >> 16)));
      if (signed16(value >> 16) - signed16(value) > 1)
        fail($sformatf("stamps spread over more than two adjacent values at a fixed phase, STAMP_RANGE %h", value));
      // fb_rst_n while the capture level is high, then START as soon as the block is idle
      fb_reset_then_start(offsets[0]);

      // An entry written last, then core_rst_n alone: the pass below must use the matrix
      // as written, because a core reset keeps it.
      note("matrix entry written, then core_rst_n alone, then a pass");
      write_matrix_entry(3 * 64 + 8 * 2 + 5, {18'h3_FF80, 18'h0_0140});
      pulse_core_reset(CORE_RESET_MIN);
      core_state_lost();
      restore_offset();

      set_offset(offsets[0]);
      expect_aligned = 1'b1;
      checked_capture(1, 5);
      check_error_limits();
      return;
    end

    // Step the phase across the smp_clk edge, so that the window opens one sample apart.
    note("fb_clk phase stepped across the smp_clk edge between captures");
    for (int probe = 0; probe < 8; probe++) begin
      fb_shift = (probe % 2 == 0) ? -0.004 : 0.004;
      repeat (4) @(posedge fb_clk);
      edge_time = $realtime;
      @(posedge smp_clk);
      edge_time = $realtime - edge_time;
      probe_phase(stamps[probe], distances[probe], offsets[probe]);
      note($sformatf("fb_clk edge %0.3f ns before an smp_clk edge: stamp %0d, position difference %0d, aligned d' %0d",
                     edge_time, stamps[probe], distances[probe], offsets[probe]));
    end

    // late window: P0 + 1; offset from the late captures, threshold at their largest stamp
    first_distance = distances[0];
    late_distance = distances[0];
    for (int probe = 0; probe < 8; probe++) begin
      first_distance = (distances[probe] < first_distance) ? distances[probe] : first_distance;
      late_distance = (distances[probe] > late_distance) ? distances[probe] : late_distance;
    end
    if (late_distance == first_distance) begin
      fail("the phase step did not move the window start, so the aperture was not reached");
      return;
    end
    late_stamp_max = -32768;
    late_aligned = -1;
    for (int probe = 0; probe < 8; probe++) begin
      if (distances[probe] == late_distance) begin
        late_stamp_max = (stamps[probe] > late_stamp_max) ? stamps[probe] : late_stamp_max;
        late_aligned = offsets[probe];
      end
      else if (distances[probe] != late_distance - 1) begin
        fail($sformatf("position difference %0d is neither %0d nor %0d", distances[probe], late_distance - 1, late_distance));
      end
    end
    for (int probe = 0; probe < 8; probe++) begin
      if (distances[probe] == late_distance - 1) begin
        if (stamps[probe] <= late_stamp_max)
          fail($sformatf("early-window stamp %0d does not lie above the late-window stamps (largest %0d)", stamps[probe], late_stamp_max));
        if (offsets[probe] != late_aligned + 1)
          fail($sformatf("early window aligned at %0d, late at %0d", offsets[probe], late_aligned));
      end
    end
    note($sformatf("late window: D = %0d, STAMP_THRESH = %0d", late_aligned, late_stamp_max));
    set_offset(late_aligned);
    set_threshold(late_stamp_max);

    // passes at both window positions, each with the offset that the stamps choose
    expect_aligned = 1'b1;
    for (int capture_index = 0; capture_index < 2; capture_index++) begin
      fb_shift = (capture_index % 2 == 0) ? -0.004 : 0.004;
      repeat (4) @(posedge fb_clk);
      checked_capture(1, 5);
      note($sformatf("capture %0d: d' %0d (STATUS.PLUS_ONE %b)", capture_index, last_offset, last_plus_one));
    end
  endtask

  // ------------------------------------------------------------------
  // gaps in fb_valid

  // gap capture process
  int gap_capture_arg_gap_offset;
  int gap_capture_arg_gap_length;
  capture_outcome_t gap_capture_arg_outcome;
  bit gap_capture_arg_first_hit;
  int gap_capture_calls = 0;
  int gap_capture_returns = 0;

  task automatic gap_capture(int gap_offset, int gap_length, output capture_outcome_t outcome, output bit first_hit);
    gap_capture_arg_gap_offset = gap_offset;
    gap_capture_arg_gap_length = gap_length;
    gap_capture_calls++;
    wait (gap_capture_returns == gap_capture_calls);
    outcome = gap_capture_arg_outcome;
    first_hit = gap_capture_arg_first_hit;
  endtask

  initial begin
    forever begin
      wait (gap_capture_calls > gap_capture_returns);
      serve_gap_capture(gap_capture_arg_gap_offset, gap_capture_arg_gap_length, gap_capture_arg_outcome, gap_capture_arg_first_hit);
      gap_capture_returns++;
    end
  end

  task automatic serve_gap_capture(int gap_offset, int gap_length, output capture_outcome_t outcome, output bit first_hit);
    logic [31:0] value;
    logic [31:0] positions_before [3];
    logic [31:0] positions_after [3];
    read_reg(REG_TX_POSITION, positions_before[0]);
    read_reg(REG_FB_POSITION, positions_before[1]);
    read_reg(REG_STAMP_LAST, positions_before[2]);
    set_config(1, 5);
    clear_irq(32'h3F);
    u_coef.quiet = 1'b0;
    start_fb_count = fb_count;
    fb_gap_start = start_fb_count + gap_offset;
    fb_gap_length = gap_length;
    fb_gap_armed = 1'b1;
    write_reg(REG_CTRL, 32'h1);
    await_capture(outcome);
    wait (fb_count > fb_gap_start + gap_length + 2);
    fb_gap_armed = 1'b0;
    first_hit = 1'b0;
    if (outcome == CAPTURE_DISCARDED) begin
      discard_total++;
      read_reg(REG_STATUS, value);
      if (!value[9])
        fail($sformatf("STATUS[9] clear after a discarded capture, STATUS %h", value));
      expect_reg(REG_COUNTS, {skip_total[15:0], discard_total[15:0]}, "discard count");

      // positions and stamps change only when a capture is accepted
      read_reg(REG_TX_POSITION, positions_after[0]);
      read_reg(REG_FB_POSITION, positions_after[1]);
      read_reg(REG_STAMP_LAST, positions_after[2]);
      if (positions_after != positions_before)
        fail($sformatf("discarded capture changed TX_POSITION, FB_POSITION or STAMP_LAST: %h %h %h, before %h %h %h",
                       positions_after[0], positions_after[1], positions_after[2],
                       positions_before[0], positions_before[1], positions_before[2]));

      // the window never opens before the earliest start seen in accepted captures
      first_hit = (gap_offset + gap_length - 1 >= window_latency_min && gap_offset <= window_latency_min);
      note($sformatf("gap at fb counts %0d..%0d after START: discarded%s", gap_offset, gap_offset + gap_length - 1,
                     first_hit ? ", first window cycle included" : ""));
      wait_idle(4000);
      read_reg(REG_PASS_COUNT, value);
      if (value !== pass_total)
        fail("a pass ran on a discarded capture");
      clear_irq(32'h3F);
    end
    else if (outcome == CAPTURE_ACCEPTED) begin
      clear_irq(32'h1);
      record_capture(1, 5);
      note($sformatf("gap at fb counts %0d..%0d after START: accepted with the window from %0d", gap_offset,
                     gap_offset + gap_length - 1, window_latency));
      finish_passes(1, streams_checked + 1);
    end
    else begin
      fail("capture with a gap in fb_valid neither accepted nor discarded");
      write_reg(REG_CTRL, 32'h2);
      wait_idle(4000);
    end
  endtask

  task automatic test_fb_gap();
    capture_outcome_t outcome;
    bit first_hit;
    bit covered;
    int stamp;
    int distance;
    int aligned;
    logic [31:0] value;

    release_resets(100, 20, 20, 8);
    setup_after_reset();
    expect_aligned = 1'b1;
    align_offset();

    // window start after START in accepted captures
    window_latency_min = window_latency;
    window_latency_max = window_latency;
    for (int probe = 0; probe < 3; probe++) begin
      probe_phase(stamp, distance, aligned);
      window_latency_min = (window_latency < window_latency_min) ? window_latency : window_latency_min;
      window_latency_max = (window_latency > window_latency_max) ? window_latency : window_latency_max;
    end
    note($sformatf("feedback window opens %0d to %0d fb cycles after START is issued", window_latency_min, window_latency_max));

    // one invalid sample in the middle of the window
    note("fb_valid low for one cycle mid-window");
    gap_capture(window_latency_max + 200, 1, outcome, first_hit);
    if (outcome != CAPTURE_DISCARDED)
      fail($sformatf("mid-window gap: capture %s, expected discarded", outcome.name()));

    // fb_valid low before and at the window's first cycle, rising after it
    note("fb_valid low up to the first window cycle");
    gap_capture(window_latency_min - 4, window_latency_max - window_latency_min + 5, outcome, first_hit);
    if (outcome != CAPTURE_DISCARDED)
      fail($sformatf("gap over the first window cycle: capture %s, expected discarded", outcome.name()));

    // fb_valid low in exactly the earliest first cycle
    note("fb_valid low for one cycle at the window start");
    covered = 1'b0;
    for (int attempt = 0; attempt < 3 && !covered; attempt++) begin
      gap_capture(window_latency_min, 1, outcome, first_hit);
      covered = first_hit;
    end
    if (!covered)
      fail("no capture had fb_valid low in only its first window cycle");

    // normal capture afterwards
    note("capture after the discarded ones");
    checked_capture(1, 5);
    read_reg(REG_STATUS, value);
    if (value[9])
      fail("STATUS[9] still set after an accepted capture");
    expect_reg(REG_COUNTS, {skip_total[15:0], discard_total[15:0]}, "discard count kept");
    write_reg(REG_CTRL, 32'h8);
    expect_reg(REG_COUNTS, 32'h0, "after CLEAR_COUNTS");
  endtask

  // ------------------------------------------------------------------
  // core reset in the middle of a stream

  task automatic test_coef_reset();
    capture_outcome_t outcome;
    int first_stream;

    release_resets(100, 20, 20, 8);
    setup_after_reset();
    expect_aligned = 1'b1;
    align_offset();

    // a few non-zero taps, so that the reset's clearing of them shows
    for (int index = 0; index < 512; index += 73)
      write_tap(index, {24'(index * 3001 - 70000), 24'(index * 5003 + 10000)});
    checked_capture(1, 5);

    note("core_rst_n after 200 words of a stream");
    ready_percent = 60;
    start_capture(1, 5);
    await_capture(outcome);
    if (outcome != CAPTURE_ACCEPTED)
      fail($sformatf("capture not accepted (outcome %s)", outcome.name()));
    clear_irq(32'h1);
    record_capture(1, 5);
    wait (u_coef.word_index >= 200);
    pulse_core_reset(CORE_RESET_MIN * 2);
    core_state_lost();
    ready_percent = 100;
    if (u_coef.cut_streams != 1)
      fail($sformatf("%0d streams cut, expected 1", u_coef.cut_streams));

    // next stream starts at word 0 and carries taps that started from zero
    restore_offset();
    first_stream = streams_checked;
    note("next stream after the reset");
    checked_capture(1, 5);
    if (streams_checked != first_stream + 1)
      fail("no stream after the reset");
    else if (u_coef.stream_words[first_stream % 64][0][63] !== 1'b1)
      fail("first stream after the reset has no first-word flag");
  endtask

  // ------------------------------------------------------------------
  // snapshot banks under held readers

  // Read words of the held bank and find the one expected snapshot they all belong to.
  // read held words process
  int read_held_words_arg_first;
  int read_held_words_arg_words;
  bit read_held_words_arg_candidates [MAX_SNAPSHOTS];
  int read_held_words_calls = 0;
  int read_held_words_returns = 0;

  task automatic read_held_words(int first, int words, inout bit candidates [MAX_SNAPSHOTS]);
    read_held_words_arg_first = first;
    read_held_words_arg_words = words;
    read_held_words_arg_candidates = candidates;
    read_held_words_calls++;
    wait (read_held_words_returns == read_held_words_calls);
    candidates = read_held_words_arg_candidates;
  endtask

  initial begin
    forever begin
      wait (read_held_words_calls > read_held_words_returns);
      serve_read_held_words(read_held_words_arg_first, read_held_words_arg_words, read_held_words_arg_candidates);
      read_held_words_returns++;
    end
  end

  task automatic serve_read_held_words(int first, int words, inout bit candidates [MAX_SNAPSHOTS]);
    logic [31:0] value_i;
    logic [31:0] value_q;
    logic [47:0] word;
    int index;
    for (int count = 0; count < words; count++) begin
      index = ((first + count) * 67 + 3) % 512;
      write_reg(REG_SNAP_ADDR, {21'd0, 3'(index / 64), 2'd0, 6'(index % 64)});
      read_reg(REG_SNAP_I, value_i);
      read_reg(REG_SNAP_Q, value_q);
      if (value_i[31:24] !== {8{value_i[23]}} || value_q[31:24] !== {8{value_q[23]}})
        fail($sformatf("SNAP_I %h or SNAP_Q %h not sign-extended", value_i, value_q));
      word = {value_q[23:0], value_i[23:0]};
      for (int snapshot = snapshot_base; snapshot < snapshot_count; snapshot++) begin
        if (snapshots[snapshot % MAX_SNAPSHOTS][index] !== word)
          candidates[snapshot % MAX_SNAPSHOTS] = 1'b0;
      end
    end
  endtask

  function automatic int held_snapshot(bit candidates [MAX_SNAPSHOTS]);
    for (int snapshot = snapshot_count - 1; snapshot >= snapshot_base; snapshot--) begin
      if (candidates[snapshot % MAX_SNAPSHOTS])
        return snapshot;
    end
    return -1;
  endfunction

  task automatic test_snapshots();
    capture_outcome_t outcome;
    bit candidates [MAX_SNAPSHOTS];
    logic [31:0] value;
    longint presented;
    longint target;
    longint pass_cycles;
    longint ended;
    longint waited;
    int first_snapshot;
    int held;
    int streams_before;
    int hold_bank;
    int stream_index;
    int early_cycles;
    bit covered;

    release_resets(100, 20, 20, 8);
    setup_after_reset();
    expect_aligned = 1'b1;
    align_offset();

    // pass interval from two streams
    streams_before = streams_checked;
    checked_capture(2, 5);
    pass_cycles = u_coef.stream_first_cycle[(streams_before + 1) % 64] - u_coef.stream_first_cycle[streams_before % 64];
    note($sformatf("pass interval %0d core cycles", pass_cycles));

    // coef_ready low from before the first publish
    note("coef_ready low over several publishes");
    strict_streams = 1'b0;
    ready_percent = 0;
    streams_before = streams_checked;
    start_capture(6, 5);
    await_capture(outcome);
    if (outcome != CAPTURE_ACCEPTED) begin
      fail($sformatf("capture not accepted (outcome %s)", outcome.name()));
      return;
    end
    clear_irq(32'h1);
    first_snapshot = snapshot_count;
    record_capture(6, 5);

    // the stream of pass 1 presents its first word and waits
    wait (u_coef.presented == 1'b1);
    presented = u_coef.presented_cycle;
    note($sformatf("stream of pass 1 presented at core cycle %0d and held", presented));

    // APB hold after publish 2, kept across publish 3, which finds both banks held
    note("APB hold across a publish with both banks held");
    while (core_cycle < presented + pass_cycles + 300)
      @(posedge core_clk);
    write_reg(REG_SNAP_CTRL, 32'h1);
    read_reg(REG_SNAP_CTRL, value);
    if (!value[0])
      fail($sformatf("APB hold refused with a complete bank, SNAP_CTRL %h", value));
    hold_bank = value[1];
    read_reg(REG_STATUS, value);
    if (!value[7] || value[8] !== hold_bank[0] || !value[6])
      fail($sformatf("STATUS %h does not show the stream and the APB hold on bank %0d", value, hold_bank));
    foreach (candidates[i])
      candidates[i] = 1'b1;
    read_held_words(0, 6, candidates);
    while (core_cycle < presented + 2 * pass_cycles + 300)
      @(posedge core_clk);
    read_held_words(6, 6, candidates);
    read_reg(REG_SNAP_CTRL, value);
    if (!value[0] || value[1] !== hold_bank[0])
      fail($sformatf("APB hold changed to SNAP_CTRL %h across a publish", value));
    held = held_snapshot(candidates);
    if (held != first_snapshot + 1)
      fail($sformatf("APB hold across publish 3 read snapshot %0d, expected %0d (pass 2)", held, first_snapshot + 1));
    else
      note("APB hold read the snapshot of pass 2, unchanged across publish 3");
    skip_total++;
    read_reg(REG_COUNTS, value);
    if (value[31:16] !== skip_total[15:0])
      fail($sformatf("COUNTS %h: publish 3 with both banks held not counted as skipped", value));
    read_reg(REG_IRQ_STATUS, value);
    if (!value[IRQ_SKIPPED])
      fail($sformatf("IRQ_STATUS %h: skipped publish not flagged", value));
    write_reg(REG_SNAP_CTRL, 32'h0);

    // Release the held stream so that it ends while publish 5 overwrites the newest bank;
    // the streamer must then wait for that publish instead of reading the bank it writes.
    covered = 1'b0;
    early_cycles = 40;
    for (int attempt = 0; attempt < 2 && !covered; attempt++) begin
      stream_index = streams_checked;
      target = presented + (4 + attempt) * pass_cycles - early_cycles - 511;
      while (core_cycle < target)
        @(posedge core_clk);
      ready_percent = 100;
      wait (u_coef.stream_count > stream_index);
      ended = u_coef.stream_last_cycle[stream_index % 64];
      wait (u_coef.presented == 1'b1);
      ready_percent = 0;
      waited = u_coef.presented_cycle - ended;
      wait (streams_checked > stream_index);
      note($sformatf("stream %0d ended %0d cycles before the expected end of publish %0d; next stream presented %0d cycles later",
                     stream_index, presented + (4 + attempt) * pass_cycles - ended, 5 + attempt, waited));
      if (waited > 12) begin
        covered = 1'b1;
      end
      else begin
        early_cycles = early_cycles + 30;
      end
    end
    if (!covered)
      fail("no stream ended while a publish overwrote the newest bank");
    ready_percent = 100;

    // APB hold aimed into the last publish
    note("APB hold during a publish");
    target = presented + 5 * pass_cycles - 40;
    while (core_cycle < target - 16)
      @(posedge core_clk);
    write_reg(REG_SNAP_CTRL, 32'h1);
    read_reg(REG_SNAP_CTRL, value);
    if (!value[0])
      fail($sformatf("APB hold refused during a publish, SNAP_CTRL %h", value));
    foreach (candidates[i])
      candidates[i] = 1'b1;
    read_held_words(20, 12, candidates);
    held = held_snapshot(candidates);
    if (held < 0)
      fail("APB hold during a publish read words of more than one snapshot");
    else
      note($sformatf("APB hold during publish 6 read the complete snapshot of pass %0d", held - first_snapshot + 1));
    write_reg(REG_SNAP_CTRL, 32'h0);

    finish_passes(6, streams_checked);
    repeat (2000) @(posedge core_clk);
    if (last_streamed != snapshot_count - 1)
      fail($sformatf("the last stream carried snapshot %0d, not the newest %0d", last_streamed, snapshot_count - 1));
    strict_streams = 1'b1;
    check_snapshot_reads(snapshot_count - 1, 8);
  endtask

  // ------------------------------------------------------------------
  // core_rst_n while the samples of a capture flow

  task automatic test_core_reset_capture();
    capture_outcome_t outcome;
    logic [31:0] value;
    int reset_at;

    release_resets(100, 20, 20, 8);
    write_reg(REG_IRQ_ENABLE, 32'h3F);
    expect_aligned = 1'b0;
    align_offset();

    // The capture ends in every domain, and nothing of it is reported
    for (int delay = 0; delay < 3; delay++) begin
      note($sformatf("core_rst_n %0d fb cycles into the samples of a capture", 20 + 60 * delay));
      start_capture(0, config_mu);
      reset_at = start_fb_count + window_latency + 20 + 60 * delay;
      wait (fb_count >= reset_at);
      pulse_core_reset(CORE_RESET_MIN);
      core_state_lost();
      probe_write(REG_STAMP_THRESH, 32'h0000_0123, 32'h0000_7FFF, "first access after core_rst_n");
      repeat (2000) @(posedge core_clk);
      read_reg(REG_IRQ_STATUS, value);
      if (value !== 32'h0)
        fail($sformatf("IRQ_STATUS %h after a capture cut by core_rst_n", value));
      read_reg(REG_STATUS, value);
      if (value !== 32'h0)
        fail($sformatf("STATUS %h after a capture cut by core_rst_n, expected idle", value));
      expect_reg(REG_COUNTS, 32'h0, "capture cut by core_rst_n not counted");
      restore_offset();
      expect_aligned = 1'b1;
      start_capture(0, config_mu);
      await_capture(outcome);
      if (outcome != CAPTURE_ACCEPTED)
        fail($sformatf("capture after core_rst_n ended as %s, expected accepted", outcome.name()));
      else
        record_capture(0, config_mu);
      expect_aligned = 1'b0;
      clear_irq(32'h3F);
    end
  endtask

  // ------------------------------------------------------------------
  // STATUS.FAULT

  // No port of the top can raise a partition fault, so this test expects the fault to be
  // forced from outside. It passes only under the wrapper skimmer_cal_fault_tb, which holds
  // one partition's err_valid low during the pass below.
  task automatic test_fault();
    logic [31:0] value;
    capture_outcome_t outcome;
    bit seen;

    release_resets(100, 20, 20, 8);
    setup_after_reset();
    expect_aligned = 1'b1;
    align_offset();
    read_reg(REG_STATUS, value);
    if (value[11])
      fail($sformatf("STATUS.FAULT set before the forced fault, STATUS %h", value));

    // The snapshot of the faulted pass is not predicted, so its stream is held back.
    note("capture with one pass, a partition fault forced during it");
    ready_percent = 0;
    start_capture(1, 5);
    await_capture(outcome);
    if (outcome != CAPTURE_ACCEPTED)
      fail($sformatf("capture not accepted (outcome %s)", outcome.name()));
    clear_irq(32'h1 << IRQ_ACCEPTED);
    wait_irq(IRQ_ALL_PASSES, 26000, seen);
    if (!seen)
      fail("IRQ_STATUS[5] not set after the pass");
    wait_idle(4000);
    read_reg(REG_STATUS, value);
    if (!value[11])
      fail($sformatf("STATUS.FAULT clear after the forced fault, STATUS %h", value));
    else
      note("STATUS.FAULT set after the pass");

    note("STATUS.FAULT through a capture without passes, smp_rst_n and presetn");
    start_capture(0, 5);
    await_capture(outcome);
    if (outcome != CAPTURE_ACCEPTED)
      fail($sformatf("capture without passes not accepted (outcome %s)", outcome.name()));
    pulse_smp_reset(SMP_RESET_MIN);
    pulse_apb_reset(APB_RESET_MIN);
    repeat (8) @(posedge pclk);
    read_reg(REG_STATUS, value);
    if (!value[11])
      fail($sformatf("STATUS.FAULT cleared without core_rst_n, STATUS %h", value));

    note("core_rst_n clears STATUS.FAULT");
    pulse_core_reset(CORE_RESET_MIN);
    core_state_lost();
    ready_percent = 100;
    repeat (5) @(posedge pclk);
    read_reg(REG_STATUS, value);
    if (value[11])
      fail($sformatf("STATUS.FAULT still set after core_rst_n, STATUS %h", value));

    note("checked capture after the reset");
    write_reg(REG_IRQ_ENABLE, 32'h3F);
    align_offset();
    checked_capture(1, 5);
    read_reg(REG_STATUS, value);
    if (value[11])
      fail($sformatf("STATUS.FAULT set by a normal pass, STATUS %h", value));
  endtask

  // ------------------------------------------------------------------
  // requests that meet a running engine, a held bank or a counted event

  // A pclk faster than core_clk places a request within one core cycle, and irq then shows
  // an IRQ_STATUS bit that stays set for a single core cycle.
  localparam real AIM_PCLK = 0.6;

  // latest pclk edge, and first rise of irq since the flag was cleared
  realtime pclk_edge_time = 0.0;
  bit irq_seen = 1'b0;
  realtime irq_rise_time = 0.0;

  always @(posedge pclk) begin
    pclk_edge_time = $realtime;
    if (irq === 1'b1 && !irq_seen) begin
      irq_seen = 1'b1;
      irq_rise_time = $realtime;
    end
  end

  // transfer cycle of every word of the last four streams
  longint word_cycles [4][512];
  int timed_streams = 0;
  int timed_word = 0;
  longint timed_cycle = 0;

  always @(posedge core_clk) begin
    timed_cycle++;
    if (core_rst_n !== 1'b1) begin
      timed_word = 0;
    end
    else if (coef_valid === 1'b1 && coef_ready === 1'b1) begin
      if (coef_data[63] === 1'b1)
        timed_word = 0;
      word_cycles[timed_streams % 4][timed_word] = timed_cycle;
      if (timed_word == 511) begin
        timed_streams++;
        timed_word = 0;
      end
      else begin
        timed_word++;
      end
    end
  end

  // wait for the pclk edge that launches the next access at the target or just after
  task automatic launch_at(realtime target);
    while ($realtime < target - pclk_period)
      @(posedge pclk);
  endtask

  // time of the first pclk edge at or after a time, with pclk_period unchanged until then
  function automatic realtime pclk_edge_after(realtime moment);
    return pclk_edge_time + $ceil((moment - pclk_edge_time) / pclk_period) * pclk_period;
  endfunction

  function automatic logic [31:0] word_address(int index);
    return {21'd0, 3'(index / 64), 2'd0, 6'(index % 64)};
  endfunction

  // offset d' at which the window of the last capture is aligned
  function automatic int window_offset();
    return (smp_line_of_count[last_tx_position] - fb_line_of_count[last_fb_position] + FB_LAG + PERIOD) % PERIOD;
  endfunction

  // matrix entry {Q, I} of line 64p + 8c + c' in the reference
  function automatic void set_reference_entry(int line, logic [35:0] value);
    reference.d_i[line / 64][(line % 64) / 8][line % 8] = cal_reference::sign_extend(longint'(value[17:0]), 18);
    reference.d_q[line / 64][(line % 64) / 8][line % 8] = cal_reference::sign_extend(longint'(value[35:18]), 18);
  endfunction

  function automatic bit snapshot_word_is(int snapshot, int index, logic [31:0] value_i, logic [31:0] value_q);
    logic [47:0] word;
    word = snapshots[snapshot % MAX_SNAPSHOTS][index];
    return value_i === {{8{word[23]}}, word[23:0]} && value_q === {{8{word[47]}}, word[47:24]};
  endfunction

  // Cut a MATRIX_Q write with core_rst_n, asserted this many core cycles after its launch.
  // cut matrix write process
  int cut_matrix_write_arg_line;
  logic [35:0] cut_matrix_write_arg_value;
  int cut_matrix_write_arg_offset;
  bit cut_matrix_write_arg_error;
  int cut_matrix_write_calls = 0;
  int cut_matrix_write_returns = 0;

  task automatic cut_matrix_write(int line, logic [35:0] value, int offset, output bit error);
    cut_matrix_write_arg_line = line;
    cut_matrix_write_arg_value = value;
    cut_matrix_write_arg_offset = offset;
    cut_matrix_write_calls++;
    wait (cut_matrix_write_returns == cut_matrix_write_calls);
    error = cut_matrix_write_arg_error;
  endtask

  initial begin
    forever begin
      wait (cut_matrix_write_calls > cut_matrix_write_returns);
      serve_cut_matrix_write(cut_matrix_write_arg_line, cut_matrix_write_arg_value, cut_matrix_write_arg_offset,
                             cut_matrix_write_arg_error);
      cut_matrix_write_returns++;
    end
  end

  task automatic serve_cut_matrix_write(int line, logic [35:0] value, int offset, output bit error);
    logic [31:0] data;
    bit aborted;
    int launches;
    write_reg(REG_MATRIX_I, {{14{value[17]}}, value[17:0]});
    write_reg(REG_MATRIX_ADDR, word_address(line));
    launches = apb_launches;
    fork
      apb_access(1'b1, REG_MATRIX_Q, {{14{value[35]}}, value[35:18]}, data, error, aborted);
      begin
        wait (apb_launches > launches);
        repeat (offset) @(posedge core_clk);
        pulse_core_reset(CORE_RESET_MIN);
      end
    join
    if (aborted)
      fail($sformatf("MATRIX_Q write cut by core_rst_n %0d core cycles after its launch aborted", offset));
    core_state_lost();
    staged_known = 1'b0;
    repeat (8) @(posedge pclk);
  endtask

  // writes while busy, the phase in a capture and MATRIX_Q writes cut by core_rst_n
  task automatic test_busy_writes();
    logic [31:0] value;
    logic [35:0] cut_values [16];
    bit cut_errors [16];
    longint saved_i [64][8];
    longint saved_q [64][8];
    capture_outcome_t outcome;
    realtime saved_period;
    longint accepted_cycle;
    int cut_offset;
    int line;
    int aligned;
    int latency;
    int written_last;
    int first_candidate;
    int matched;
    int streams_before;
    logic [31:0] publish_status;
    bit in_last_publish;

    in_last_publish = $test$plusargs("start_in_last_publish");
    release_resets(100, 20, 20, 8);
    setup_after_reset();
    expect_aligned = 1'b1;
    align_offset();
    aligned = window_offset();
    latency = window_latency;
    if (aligned < 1)
      fail("bench error: the aligned offset leaves no room for FB_OFFSET.D = d - 1");

    // Sweep the cut from late to early in the write, each write with a value of its own. The
    // entry then holds the value of the last cut in that order that reached the matrix.
    note("MATRIX_Q writes cut by core_rst_n");
    line = 64 * 3 + 8 * 2 + 5;
    written_last = -1;
    for (int cut = 0; cut < 16; cut++) begin
      cut_offset = 30 - 2 * cut;
      cut_values[cut] = {18'(-(1024 + 128 * cut)), 18'(2048 + 256 * cut)};
      cut_matrix_write(line, cut_values[cut], cut_offset, cut_errors[cut]);
      if (!cut_errors[cut])
        written_last = cut;
      note($sformatf("core_rst_n %0d core cycles after the launch of MATRIX_Q: pslverr %b", cut_offset, cut_errors[cut]));
    end
    restore_offset();

    // write START, CONFIG, FB_OFFSET and STAMP_THRESH while a capture runs
    note("START, CONFIG, FB_OFFSET and STAMP_THRESH written during a capture");
    set_config(0, 3);
    clear_irq(32'h3F);
    streams_before = streams_checked;
    u_coef.quiet = 1'b0;
    start_fb_count = fb_count;
    start_issued = 1'b1;
    write_reg(REG_CTRL, 32'h1);
    read_reg(REG_STATUS, value);
    if (!value[0] || value[2:1] != 2'd1)
      fail($sformatf("STATUS %h during a capture, expected busy in phase 1", value));
    write_reg(REG_CTRL, 32'h1);
    write_reg(REG_CONFIG, {20'd0, 4'd5, 8'd1});
    config_passes = 1;
    config_mu = 5;
    set_offset(aligned - 1);
    set_threshold(-32768);
    read_reg(REG_IRQ_STATUS, value);
    if (value[IRQ_ACCEPTED] || value[IRQ_DISCARDED])
      fail($sformatf("bench error: the capture ended before the writes, IRQ_STATUS %h", value));
    read_reg(REG_STATUS, value);
    if (!value[0] || value[2:1] != 2'd1)
      fail($sformatf("STATUS %h after the writes during a capture, expected busy in phase 1", value));
    await_capture(outcome);
    if (outcome != CAPTURE_ACCEPTED) begin
      fail($sformatf("capture not accepted (outcome %s)", outcome.name()));
      return;
    end
    accepted_cycle = core_cycle;
    clear_irq(32'h1 << IRQ_ACCEPTED);
    record_capture(0, 5);
    if (window_latency < latency - 1 || window_latency > latency + 1)
      fail($sformatf("window opened %0d fb cycles after the first START, %0d in the capture before", window_latency, latency));
    read_reg(REG_STATUS, value);
    if (!value[0] || value[2:1] != 2'd2 || !value[10])
      fail($sformatf("STATUS %h after the capture, expected a pass from CONFIG.PASSES = 1 and PLUS_ONE from STAMP_THRESH", value));

    // predict one snapshot for each value that the matrix entry can hold
    saved_i = reference.h_i;
    saved_q = reference.h_q;
    first_candidate = snapshot_count;
    for (int candidate = -1; candidate < 16; candidate++) begin
      if (candidate < 0)
        set_reference_entry(line, 36'd0);
      else
        set_reference_entry(line, cut_values[candidate]);
      reference.run_pass(5, last_offset);
      push_snapshot();
      reference.h_i = saved_i;
      reference.h_q = saved_q;
    end
    strict_streams = 1'b0;

    // write START and new values while the pass runs
    note("START, CONFIG, FB_OFFSET and STAMP_THRESH written during the pass");
    repeat (2000) @(posedge core_clk);
    write_reg(REG_CTRL, 32'h1);
    write_reg(REG_CONFIG, {20'd0, 4'd6, 8'd2});
    config_passes = 2;
    config_mu = 6;
    set_offset(aligned);
    set_threshold(32767);
    read_reg(REG_STATUS, value);
    if (!value[0] || value[2:1] != 2'd2 || !value[10])
      fail($sformatf("STATUS %h after the writes during the pass, expected phase 2 with PLUS_ONE kept", value));

    // Watch irq for the pass end, so that START lands in the publish that follows the last pass.
    if (in_last_publish) begin
      note("START while the last publish is written");
      while (core_cycle < accepted_cycle + 19000)
        @(posedge core_clk);
      write_reg(REG_IRQ_ENABLE, 32'h1 << IRQ_PASS);
      saved_period = pclk_period;
      pclk_period = AIM_PCLK;
      while (irq !== 1'b1 && core_cycle < accepted_cycle + 24000)
        @(posedge pclk);
      read_reg(REG_STATUS, publish_status);
      write_reg(REG_CTRL, 32'h1);
      read_reg(REG_IRQ_STATUS, value);
      if (!publish_status[0] || !value[IRQ_PASS] || value[IRQ_PUBLISH])
        fail($sformatf("bench error: START did not land between the pass end and the publish end, STATUS %h, IRQ_STATUS %h",
                       publish_status, value));
      pclk_period = saved_period;
      write_reg(REG_IRQ_ENABLE, 32'h3F);

      // A capture started by that START would be accepted within 2,500 core cycles.
      repeat (2500) @(posedge core_clk);
      read_reg(REG_IRQ_STATUS, value);
      if (value[IRQ_ACCEPTED] || value[IRQ_DISCARDED]) begin
        fail($sformatf("START written in the publish after the last pass started a capture, IRQ_STATUS %h", value));
        write_reg(REG_CTRL, 32'h2);
        wait_idle(4000);
        read_reg(REG_STAMP_RANGE, value);
        stamp_min = signed16(value);
        stamp_max = signed16(value >> 16);
        read_reg(REG_TX_POSITION, value);
        last_tx_position = value[15:0];
        clear_irq(32'h3);
      end
      if (publish_status[2:1] != 2'd2)
        fail($sformatf("STATUS %h in the publish after the last pass, expected phase 2", publish_status));
    end

    finish_passes(1, streams_before + 1);
    strict_streams = 1'b1;
    matched = last_streamed - first_candidate - 1;
    if (last_streamed >= first_candidate) begin
      if (matched < written_last)
        fail($sformatf("matrix entry holds %s, but the write cut %0d core cycles after its launch completed without pslverr",
                       (matched < 0) ? "its value before the cuts" : $sformatf("the value of the cut at %0d", 30 - 2 * matched),
                       30 - 2 * written_last));
      else if (matched < 0)
        note("no cut MATRIX_Q write reached the matrix");
      else
        note($sformatf("the MATRIX_Q write cut %0d core cycles after its launch reached the matrix (pslverr %b), none cut earlier did",
                       30 - 2 * matched, cut_errors[matched]));
      if (matched < 0)
        set_reference_entry(line, 36'd0);
      else
        set_reference_entry(line, cut_values[matched]);
      reference.run_pass(5, last_offset);
    end

    // check that no capture follows a START written while busy
    repeat (3200) @(posedge core_clk);
    read_reg(REG_IRQ_STATUS, value);
    if (value[IRQ_ACCEPTED] || value[IRQ_DISCARDED])
      fail($sformatf("a capture followed a START written while busy, IRQ_STATUS %h", value));
    read_reg(REG_STATUS, value);
    if (value[0] || value[2:1] != 2'd0) begin
      fail($sformatf("STATUS %h 3200 core cycles after the passes, expected idle", value));
      write_reg(REG_CTRL, 32'h2);
      wait_idle(50000);
    end
    expect_reg(REG_TX_POSITION, last_tx_position, "no capture after a START written while busy");

    // take FB_OFFSET and STAMP_THRESH at the next acceptance and CONFIG when its passes start
    note("next capture with the values written during the pass");
    clear_irq(32'h3F);
    start_fb_count = fb_count;
    write_reg(REG_CTRL, 32'h1);
    await_capture(outcome);
    if (outcome != CAPTURE_ACCEPTED) begin
      fail($sformatf("capture not accepted (outcome %s)", outcome.name()));
      return;
    end
    clear_irq(32'h1 << IRQ_ACCEPTED);
    record_capture(0, 6);
    read_reg(REG_STATUS, value);
    if (!value[0] || value[2:1] != 2'd2 || value[10])
      fail($sformatf("STATUS %h after the next capture, expected a pass from CONFIG.PASSES = 2 and PLUS_ONE clear", value));
    write_reg(REG_CTRL, 32'h2);
    wait_idle(2000);
    expect_reg(REG_PASS_COUNT, pass_total, "pass count after ABORT");
    coefficients_known = 1'b0;
    u_coef.quiet = 1'b1;
    u_coef.quiet_reason = "after a pass cut by ABORT";
  endtask

  // address registers, a tap written while idle, HOLD while held, ABORT in a publish and
  // the streamer against SNAP_I
  task automatic test_held_banks();
    logic [31:0] value;
    logic [31:0] value_q;
    logic [47:0] tap_word;
    capture_outcome_t outcome;
    realtime saved_period;
    longint accepted_cycle;
    longint rise_cycle;
    longint read_launch;
    longint read_done;
    int read_waits;
    int tap;
    int line;
    int probe;
    int first;
    int second;
    int first_slot;
    int second_slot;
    int held_bank;
    int streams_before;
    int moved;
    bit rehold;
    bit seen;

    rehold = $test$plusargs("hold_twice");
    release_resets(100, 20, 20, 8);
    setup_after_reset();

    note("first pass, its stream at full rate");
    first_slot = timed_streams;
    checked_capture(1, 5);
    first = snapshot_count - 1;
    if (timed_streams != first_slot + 1)
      fail("bench error: the first stream was not timed");

    // Write each twice at one address, so that an increment would move the second write.
    note("working tap and matrix entry written twice at one address while idle");
    tap = 64 * 2 + 8 * 3 + 4;
    tap_word = {24'hF0_0F0F, 24'h12_3456};
    write_reg(REG_COEF_ADDR, word_address(tap));
    write_reg(REG_COEF_I, 32'h0000_1111);
    write_reg(REG_COEF_Q, 32'h0000_2222);
    write_reg(REG_COEF_I, {{8{tap_word[23]}}, tap_word[23:0]});
    write_reg(REG_COEF_Q, {{8{tap_word[47]}}, tap_word[47:24]});
    expect_reg(REG_COEF_ADDR, word_address(tap), "COEF_ADDR after two tap writes");
    reference.set_coefficient_word(tap, tap_word);
    line = 64 * 5 + 8 * 1 + 6;
    write_reg(REG_MATRIX_ADDR, word_address(line));
    write_reg(REG_MATRIX_I, 32'h0000_0100);
    write_reg(REG_MATRIX_Q, 32'h0000_0200);
    write_reg(REG_MATRIX_I, 32'h0000_0C00);
    write_reg(REG_MATRIX_Q, 32'hFFFF_F800);
    expect_reg(REG_MATRIX_ADDR, word_address(line), "MATRIX_ADDR after two matrix writes");
    set_reference_entry(line, {18'h3_F800, 18'h0_0C00});
    staged_known = 1'b0;

    // read the tap from the held snapshot before the next publish
    note("snapshot of the written tap before the next publish");
    write_reg(REG_SNAP_CTRL, 32'h1);
    read_reg(REG_SNAP_CTRL, value);
    if (!value[0]) begin
      fail($sformatf("APB hold failed with a complete bank, SNAP_CTRL %h", value));
      return;
    end
    held_bank = value[1];
    if (snapshots[first % MAX_SNAPSHOTS][tap] === tap_word)
      fail("bench error: the written tap equals its snapshot word");
    if (snapshots[first % MAX_SNAPSHOTS][tap + 1] === snapshots[first % MAX_SNAPSHOTS][tap])
      fail("bench error: the snapshot words of the tap and the next one are equal");
    write_reg(REG_SNAP_ADDR, word_address(tap));
    for (int read_index = 0; read_index < 2; read_index++) begin
      read_reg(REG_SNAP_I, value);
      read_reg(REG_SNAP_Q, value_q);
      if (value[23:0] === tap_word[23:0] && value_q[23:0] === tap_word[47:24])
        fail($sformatf("the tap written while idle reads back from the snapshot before a publish (read %0d)", read_index + 1));
      else if (!snapshot_word_is(first, tap, value, value_q))
        fail($sformatf("SNAP_I/SNAP_Q read %0d of word %0d: %h %h, expected snapshot %0d word %h", read_index + 1, tap,
                       value, value_q, first, snapshots[first % MAX_SNAPSHOTS][tap]));
    end
    expect_reg(REG_SNAP_ADDR, word_address(tap), "SNAP_ADDR after two snapshot reads");

    // run two passes and ABORT while the first one publishes
    note("two passes, ABORT while the first one publishes");
    probe = 64 * 1 + 8 * 2 + 1;
    write_reg(REG_SNAP_ADDR, word_address(probe));
    streams_before = streams_checked;
    second_slot = timed_streams;
    start_capture(2, 5);
    await_capture(outcome);
    if (outcome != CAPTURE_ACCEPTED) begin
      fail($sformatf("capture not accepted (outcome %s)", outcome.name()));
      return;
    end
    accepted_cycle = core_cycle;
    clear_irq(32'h1 << IRQ_ACCEPTED);
    record_capture(1, 5);
    second = snapshot_count - 1;
    write_reg(REG_IRQ_ENABLE, 32'h1 << IRQ_PASS);
    while (core_cycle < accepted_cycle + 19000)
      @(posedge core_clk);
    saved_period = pclk_period;
    pclk_period = AIM_PCLK;
    while (irq !== 1'b1 && core_cycle < accepted_cycle + 24000)
      @(posedge pclk);
    rise_cycle = core_cycle;
    write_reg(REG_CTRL, 32'h2);
    read_reg(REG_IRQ_STATUS, value);
    note($sformatf("ABORT launched %0d core cycles after irq showed the pass end, IRQ_STATUS %h after it",
                   apb_launch_cycle - rise_cycle, value));
    // The first pass is counted and its publish-done flag is still clear after the ABORT was
    // answered, which shows that the ABORT met the publish.
    if (!value[IRQ_PASS] || value[IRQ_PUBLISH])
      fail($sformatf("bench error: ABORT did not land between the pass end and the publish end, IRQ_STATUS %h", value));
    pclk_period = saved_period;

    // read SNAP_I of partition 1 while the stream reads that partition
    while (!(timed_streams == second_slot && timed_word >= 64) && core_cycle < rise_cycle + 6000)
      @(posedge core_clk);
    read_reg(REG_SNAP_I, value);
    read_launch = apb_launch_cycle;
    read_done = apb_done_cycle;
    read_waits = last_wait_states;
    read_reg(REG_SNAP_Q, value_q);
    if (!snapshot_word_is(first, probe, value, value_q))
      fail($sformatf("SNAP_I/SNAP_Q during the stream read %h %h, expected snapshot %0d word %h", value, value_q, first,
                     snapshots[first % MAX_SNAPSHOTS][probe]));
    wait_streams(streams_before + 1);
    if (timed_streams != second_slot + 1) begin
      fail("bench error: the second stream was not timed");
    end
    else begin
      moved = 0;
      for (int word = 1; word < 512; word++) begin
        if (word_cycles[second_slot % 4][word] - word_cycles[second_slot % 4][0] !=
            word_cycles[first_slot % 4][word] - word_cycles[first_slot % 4][0])
          moved++;
      end
      note($sformatf("SNAP_I launched at core cycle %0d, stream words 64 to 127 at %0d to %0d, read done at %0d after %0d wait states",
                     read_launch, word_cycles[second_slot % 4][64], word_cycles[second_slot % 4][127], read_done, read_waits));
      if (read_launch >= word_cycles[second_slot % 4][127])
        fail("bench error: the SNAP_I read was launched after the stream had left partition 1");
      if (moved != 0)
        fail($sformatf("the stream met by a SNAP_I read moved %0d of its words against the stream without one", moved));
    end

    // check the publish done, one pass counted and no stream after it
    wait_irq(IRQ_PUBLISH, 4000, seen);
    wait_idle(4000);
    pass_total++;
    expect_reg(REG_PASS_COUNT, pass_total, "pass count after ABORT in a publish");
    read_reg(REG_STATUS, value);
    if (value[0] || value[4:3] != 2'b11)
      fail($sformatf("STATUS %h after ABORT in a publish, expected idle with both banks complete", value));
    repeat (3000) @(posedge core_clk);
    if (streams_checked != streams_before + 1 || u_coef.word_index != 0)
      fail("coefficient stream after the pass cut by ABORT");
    coefficients_known = 1'b0;
    u_coef.quiet = 1'b1;
    u_coef.quiet_reason = "after a pass cut by ABORT";
    write_reg(REG_IRQ_ENABLE, 32'h3F);
    clear_irq(32'h3F);

    // write HOLD again while the hold has the older bank
    if (rehold) begin
      note("HOLD = 1 while a hold is active");
      if (snapshots[first % MAX_SNAPSHOTS][tap] === snapshots[second % MAX_SNAPSHOTS][tap])
        fail("bench error: the two snapshots hold the same word");
      write_reg(REG_SNAP_CTRL, 32'h1);
      read_reg(REG_SNAP_CTRL, value);
      if (value !== {30'd0, 1'(held_bank), 1'b1})
        fail($sformatf("SNAP_CTRL %h after HOLD = 1 with bank %0d held, expected no change", value, held_bank));
      read_reg(REG_STATUS, value);
      if (!value[7] || value[8] !== 1'(held_bank))
        fail($sformatf("STATUS %h after HOLD = 1 with bank %0d held", value, held_bank));
      write_reg(REG_SNAP_ADDR, word_address(tap));
      read_reg(REG_SNAP_I, value);
      read_reg(REG_SNAP_Q, value_q);
      if (!snapshot_word_is(first, tap, value, value_q))
        fail($sformatf("SNAP_I/SNAP_Q after HOLD = 1 while held: %h %h, expected snapshot %0d word %h", value, value_q,
                       first, snapshots[first % MAX_SNAPSHOTS][tap]));
    end

    // release, then hold the newest bank, which has the pass from the written tap
    note("release, then hold the newest bank");
    write_reg(REG_SNAP_CTRL, 32'h0);
    expect_reg(REG_SNAP_CTRL, 32'h0, "SNAP_CTRL after release");
    write_reg(REG_SNAP_CTRL, 32'h1);
    read_reg(REG_SNAP_CTRL, value);
    if (value !== {30'd0, 1'(!held_bank), 1'b1})
      fail($sformatf("SNAP_CTRL %h after a new hold, expected bank %0d", value, !held_bank));
    write_reg(REG_SNAP_ADDR, word_address(tap));
    read_reg(REG_SNAP_I, value);
    read_reg(REG_SNAP_Q, value_q);
    if (!snapshot_word_is(second, tap, value, value_q))
      fail($sformatf("SNAP_I/SNAP_Q of word %0d after the publish: %h %h, expected snapshot %0d word %h", tap, value, value_q,
                     second, snapshots[second % MAX_SNAPSHOTS][tap]));
    write_reg(REG_SNAP_CTRL, 32'h0);
  endtask

  // CLEAR_STAMPS launched at an offset from the last sample of a capture's window.
  // Outcome 0: the range holds only the new stamp. Outcome 1: the range reads cleared.
  // stamp race process
  real stamp_race_arg_target;
  real stamp_race_arg_actual;
  int stamp_race_arg_outcome;
  int stamp_race_calls = 0;
  int stamp_race_returns = 0;
  real stamp_lead = 0.0;
  real stamp_irq_lag = 0.0;

  task automatic stamp_race(real target, output real actual, output int outcome);
    stamp_race_arg_target = target;
    stamp_race_calls++;
    wait (stamp_race_returns == stamp_race_calls);
    actual = stamp_race_arg_actual;
    outcome = stamp_race_arg_outcome;
  endtask

  initial begin
    forever begin
      wait (stamp_race_calls > stamp_race_returns);
      serve_stamp_race(stamp_race_arg_target, stamp_race_arg_actual, stamp_race_arg_outcome);
      stamp_race_returns++;
    end
  end

  task automatic serve_stamp_race(real target, output real actual, output int outcome);
    logic [31:0] range_before;
    logic [31:0] range;
    logic [31:0] last;
    logic [31:0] position;
    capture_outcome_t result;
    realtime start_time;
    realtime clear_time;
    realtime last_word_time;
    read_reg(REG_STAMP_RANGE, range_before);
    clear_irq(32'h3F);
    repeat (8) @(posedge pclk);
    irq_seen = 1'b0;
    write_reg(REG_CTRL, 32'h1);
    start_time = apb_launch_time;
    launch_at(start_time + stamp_lead + target);
    write_reg(REG_CTRL, 32'h4);
    clear_time = apb_launch_time;
    await_capture(result);
    outcome = 1;
    actual = 0.0;
    if (result != CAPTURE_ACCEPTED) begin
      fail($sformatf("capture not accepted (outcome %s)", result.name()));
      return;
    end
    read_reg(REG_STAMP_LAST, last);
    read_reg(REG_STAMP_RANGE, range);
    read_reg(REG_FB_POSITION, position);
    last_word_time = fb_time_of_count[(position[15:0] + 511) % 65536];
    stamp_lead = last_word_time - start_time;
    if (irq_seen)
      stamp_irq_lag = irq_rise_time - last_word_time;
    actual = clear_time - last_word_time;
    if (range === {last[15:0], last[15:0]}) begin
      outcome = 0;
      note($sformatf("CLEAR_STAMPS %0.2f ns after the last window sample: STAMP_RANGE %h before, only the new stamp after",
                     actual, range_before));
    end
    else if (range === 32'h8000_7FFF) begin
      note($sformatf("CLEAR_STAMPS %0.2f ns after the last window sample: STAMP_RANGE %h before, cleared after", actual, range_before));
    end
    else begin
      fail($sformatf("CLEAR_STAMPS %0.2f ns after the last window sample left STAMP_RANGE %h, neither only the new stamp %0d nor cleared (before %h)",
                     actual, range, signed16(last), range_before));
    end
  endtask

  // A discard caused by smp_rst_n, which the bench times to the cycle, met by nothing (kind 0),
  // CTRL.CLEAR_COUNTS (kind 1) or a W1C of IRQ_STATUS bit 1 (kind 2) launched at an offset
  // from the reset. fb_rst_n keeps the window shut, so that the next START need not wait for it.
  // Outcome 0: the event counted, or its bit kept. Outcome 1: the event cleared.
  // discard race process
  int discard_race_arg_kind;
  real discard_race_arg_target;
  real discard_race_arg_actual;
  int discard_race_arg_outcome;
  int discard_race_calls = 0;
  int discard_race_returns = 0;
  real discard_irq_lag = 0.0;

  task automatic discard_race(int kind, real target, output real actual, output int outcome);
    discard_race_arg_kind = kind;
    discard_race_arg_target = target;
    discard_race_calls++;
    wait (discard_race_returns == discard_race_calls);
    actual = discard_race_arg_actual;
    outcome = discard_race_arg_outcome;
  endtask

  initial begin
    forever begin
      wait (discard_race_calls > discard_race_returns);
      serve_discard_race(discard_race_arg_kind, discard_race_arg_target, discard_race_arg_actual, discard_race_arg_outcome);
      discard_race_returns++;
    end
  end

  task automatic serve_discard_race(int kind, real target, output real actual, output int outcome);
    logic [31:0] counts_before;
    logic [31:0] counts;
    logic [31:0] status;
    logic [31:0] flags;
    realtime reset_time;
    realtime write_time;
    real slip;
    real least_slip;
    int lead;
    string what;
    read_reg(REG_COUNTS, counts_before);
    clear_irq(32'h3F);
    repeat (8) @(posedge pclk);
    irq_seen = 1'b0;
    write_reg(REG_CTRL, 32'h1);
    @(posedge fb_clk);
    #0.1;
    fb_rst_n = 1'b0;
    repeat (60) @(posedge core_clk);

    // Choose the smp_clk edge for the reset whose offset to the pclk grid brings a launch
    // nearest the target, which refines the aim below one pclk cycle.
    @(posedge smp_clk);
    lead = 10;
    least_slip = 1.0e9;
    for (int edge_index = 10; edge_index < 16; edge_index++) begin
      reset_time = $realtime + edge_index * smp_period + 0.1;
      slip = pclk_edge_after(reset_time + target) - (reset_time + target);
      if (slip < least_slip) begin
        least_slip = slip;
        lead = edge_index;
      end
    end
    reset_time = $realtime + lead * smp_period + 0.1;
    write_time = reset_time;
    fork
      begin
        repeat (lead) @(posedge smp_clk);
        #0.1;
        smp_rst_n = 1'b0;
        repeat (SMP_RESET_MIN) @(posedge smp_clk);
        #0.1;
        smp_rst_n = 1'b1;
      end
      begin
        if (kind != 0) begin
          launch_at(reset_time + target);
          write_reg((kind == 1) ? REG_CTRL : REG_IRQ_STATUS, (kind == 1) ? 32'h8 : 32'h1 << IRQ_DISCARDED);
          write_time = apb_launch_time;
        end
      end
    join
    repeat (20) @(posedge core_clk);
    @(posedge fb_clk);
    #0.1;
    fb_rst_n = 1'b1;
    repeat (4) @(posedge fb_clk);
    read_reg(REG_COUNTS, counts);
    read_reg(REG_STATUS, status);
    read_reg(REG_IRQ_STATUS, flags);
    actual = write_time - reset_time;
    outcome = 0;
    if (irq_seen)
      discard_irq_lag = irq_rise_time - reset_time;
    if (!status[9] || status[0])
      fail($sformatf("STATUS %h after smp_rst_n cut a capture, expected idle and discarded", status));
    case (kind)
      0: begin
        if (counts !== counts_before + 1 || !flags[IRQ_DISCARDED])
          fail($sformatf("discard by smp_rst_n: COUNTS %h (before %h), IRQ_STATUS %h", counts, counts_before, flags));
      end
      1: begin
        what = $sformatf("CLEAR_COUNTS %0.2f ns after smp_rst_n", actual);
        if (!flags[IRQ_DISCARDED])
          fail($sformatf("%s: IRQ_STATUS %h without the discard", what, flags));
        if (counts === 32'd1) begin
          note($sformatf("%s: discard counted after the clear (COUNTS %h before)", what, counts_before));
        end
        else if (counts === 32'd0) begin
          outcome = 1;
          note($sformatf("%s: discard cleared", what));
        end
        else begin
          fail($sformatf("%s: COUNTS %h, expected 1 or 0 (before %h)", what, counts, counts_before));
        end
      end
      default: begin
        what = $sformatf("W1C of IRQ_STATUS[1] %0.2f ns after smp_rst_n", actual);
        if (counts !== counts_before + 1)
          fail($sformatf("%s: COUNTS %h, before %h", what, counts, counts_before));
        if (flags[IRQ_DISCARDED]) begin
          note($sformatf("%s: bit kept", what));
        end
        else if (irq_seen) begin
          outcome = 1;
          note($sformatf("%s: bit cleared after irq showed it %0.2f ns after smp_rst_n", what, irq_rise_time - reset_time));
        end
        else begin
          outcome = 1;
          fail($sformatf("%s: bit clear and irq never rose, so the write in the cycle of the event cleared it", what));
        end
      end
    endcase
  endtask

  // Each sweep keeps the interval of offsets in which its outcome turns from 0 to 1.
  real sweep_low [3];
  real sweep_high [3];
  int sweep_seen [3][2];

  function automatic void narrow(int sweep, real actual, int outcome);
    real middle;
    sweep_seen[sweep][outcome]++;
    if (outcome == 0 && actual > sweep_low[sweep])
      sweep_low[sweep] = actual;
    if (outcome == 1 && actual < sweep_high[sweep])
      sweep_high[sweep] = actual;
    if (sweep_low[sweep] >= sweep_high[sweep]) begin
      middle = (sweep_low[sweep] + sweep_high[sweep]) / 2.0;
      sweep_low[sweep] = middle - AIM_PCLK;
      sweep_high[sweep] = middle + AIM_PCLK;
    end
  endfunction

  function automatic real sweep_target(int sweep);
    return (sweep_low[sweep] + sweep_high[sweep]) / 2.0;
  endfunction

  // fb_valid low outside the windows, and CLEAR_STAMPS, CLEAR_COUNTS and W1C aimed at their event
  task automatic test_event_races();
    capture_outcome_t outcome;
    realtime saved_period;
    real actual;
    int result;
    int stamp;
    int distance;
    int aligned;
    int latency_min;
    int latency_max;
    int gap_end;
    int gap_discards;
    bit gap_open;
    bit before_seen;
    bit after_seen;

    release_resets(100, 20, 20, 8);
    write_reg(REG_IRQ_ENABLE, 32'h3F);
    expect_aligned = 1'b1;
    align_offset();
    latency_min = window_latency;
    latency_max = window_latency;
    for (int capture_index = 0; capture_index < 2; capture_index++) begin
      probe_phase(stamp, distance, aligned);
      latency_min = (window_latency < latency_min) ? window_latency : latency_min;
      latency_max = (window_latency > latency_max) ? window_latency : latency_max;
    end
    note($sformatf("feedback window opens %0d to %0d fb cycles after START is issued", latency_min, latency_max));

    // Keep fb_valid low from the end of one window up to the cycle before the next, over
    // idle time and START. A gap reaches its window exactly when the window opens at the
    // earliest or latest time seen, so repeat until both ends have met one.
    note("fb_valid low outside the feedback windows");
    gap_open = 1'b0;
    gap_discards = 0;
    before_seen = 1'b0;
    after_seen = 1'b0;
    for (int capture_index = 0; capture_index < 8 && !(before_seen && after_seen); capture_index++) begin
      clear_irq(32'h3F);
      start_fb_count = fb_count;
      start_issued = 1'b1;
      gap_end = start_fb_count + latency_min - 1;
      if (gap_open)
        fb_gap_length = gap_end + 1 - fb_gap_start;
      write_reg(REG_CTRL, 32'h1);
      wait (fb_count > gap_end);
      fb_gap_start = start_fb_count + latency_max + 512;
      fb_gap_length = 1 << 30;
      fb_gap_armed = 1'b1;
      await_capture(outcome);
      gap_open = 1'b1;
      if (outcome == CAPTURE_DISCARDED) begin
        note("capture discarded: its window opened outside the times seen before, so the gaps move a cycle away");
        latency_min--;
        latency_max++;
        gap_discards++;
        wait_idle(4000);
        continue;
      end
      if (outcome != CAPTURE_ACCEPTED) begin
        fail($sformatf("capture with fb_valid low outside its window not accepted (outcome %s)", outcome.name()));
        break;
      end
      clear_irq(32'h1 << IRQ_ACCEPTED);
      record_capture(0, 5);
      note($sformatf("window at fb count %0d: fb_valid low %s and from %0d cycles after its end", last_fb_position,
                     (capture_index == 0) ? "not before it" :
                     $sformatf("up to %0d cycles before it", ((last_fb_position - gap_end - 1) % 65536 + 65536) % 65536),
                     latency_max - window_latency));
      if (capture_index > 0 && last_fb_position == (gap_end + 1) % 65536)
        before_seen = 1'b1;
      if (window_latency == latency_max)
        after_seen = 1'b1;
    end
    fb_gap_armed = 1'b0;
    if (!before_seen || !after_seen)
      fail($sformatf("no accepted capture had fb_valid low right up to its window (%b) or right after it (%b), %0d captures discarded",
                     before_seen, after_seen, gap_discards));

    // The sweeps run at a fast pclk. Each halves the interval in which the outcome turns, so
    // that its last launches fall around the cycle of the event.
    saved_period = pclk_period;
    pclk_period = AIM_PCLK;
    expect_aligned = 1'b0;
    foreach (sweep_seen[i, j])
      sweep_seen[i][j] = 0;

    note("CLEAR_STAMPS aimed at the acceptance of a capture");
    write_reg(REG_IRQ_ENABLE, 32'h1 << IRQ_ACCEPTED);
    stamp_lead = (latency_max + 511) * smp_period;
    stamp_race(200.0, actual, result);
    sweep_low[0] = stamp_irq_lag - 10.0;
    sweep_high[0] = stamp_irq_lag + 1.0;
    for (int turn = 0; turn < 7; turn++) begin
      stamp_race(sweep_target(0), actual, result);
      narrow(0, actual, result);
    end

    // Each W1C launch adds a discard, so every CLEAR_COUNTS launch starts from a count of 1 or more.
    note("CLEAR_COUNTS and W1C of IRQ_STATUS[1] aimed at a discard");
    write_reg(REG_IRQ_ENABLE, 32'h1 << IRQ_DISCARDED);
    discard_race(0, 0.0, actual, result);
    for (int kind = 1; kind < 3; kind++) begin
      sweep_low[kind] = discard_irq_lag - 10.0;
      sweep_high[kind] = discard_irq_lag + 1.0;
    end
    for (int turn = 0; turn < 12; turn++) begin
      discard_race(1 + turn % 2, sweep_target(1 + turn % 2), actual, result);
      narrow(1 + turn % 2, actual, result);
    end
    pclk_period = saved_period;

    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("%s: outcome turns between %0.2f and %0.2f ns, %0d launches before and %0d after",
                     (kind == 0) ? "CLEAR_STAMPS" : (kind == 1) ? "CLEAR_COUNTS" : "W1C", sweep_low[kind], sweep_high[kind],
                     sweep_seen[kind][0], sweep_seen[kind][1]));
      if (sweep_seen[kind][0] == 0 || sweep_seen[kind][1] == 0)
        fail("bench error: a sweep did not reach both sides of its event");
    end
  endtask

  // ------------------------------------------------------------------
  // run selection

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "registers": test_registers();
      "resets": test_resets();
      "min_resets": test_min_resets();
      "reset_sweep": test_reset_sweep();
      "phase": test_phase();
      "fb_gap": test_fb_gap();
      "coef_reset": test_coef_reset();
      "snapshots": test_snapshots();
      "core_reset_capture": test_core_reset_capture();
      "fault": test_fault();
      "busy_writes": test_busy_writes();
      "held_banks": test_held_banks();
      "event_races": test_event_races();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // ------------------------------------------------------------------
  // main

  initial begin
    int phase_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    void'($value$plusargs("load_pclk_ns=%f", load_pclk_period));
    if ($value$plusargs("fb_phase_ps=%d", phase_ps))
      fb_phase = phase_ps / 1000.0;
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 12);

    $readmemh("tests/cases/traffic.hex", traffic);
    $readmemh("tests/cases/feedback.hex", feedback);
    $readmemh("tests/cases/h_true.hex", h_true);
    $readmemh("tests/cases/h0.hex", h_start);
    $readmemh("tests/cases/d_matrix.hex", matrix);
    $readmemh("tests/cases/params.hex", params);
    $readmemh("tests/cases/expect_single_p1.hex", expect_single);
    if (params[0] != FB_LAG || params[6] != PERIOD)
      fail($sformatf("case parameters FB_LAG %0d PERIOD %0d do not match the bench", params[0], params[6]));

    reference = new();
    power_up();
    note($sformatf("test %s seed %0d, core_clk %0.4f ns, smp_clk and fb_clk %0.4f ns, fb phase %0.3f ns, pclk %0.1f ns",
                   test_name, seed, core_period, smp_period, fb_phase, pclk_period));

    run_test(test_name);
    finish_run();
  end

  // watchdog
  initial begin
    int limit_us;
    limit_us = 400;
    void'($value$plusargs("timeout_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
    finish_run();
  end

  task automatic finish_run();
    if (u_pass_through.mismatches != 0)
      fail($sformatf("%0d pass-through mismatches in %0d smp_clk cycles", u_pass_through.mismatches, u_pass_through.checks));
    else
      note($sformatf("pass-through held its 2-cycle latency over %0d smp_clk cycles", u_pass_through.checks));
    if (u_coef.errors != 0)
      fail($sformatf("%0d coefficient port errors", u_coef.errors));
    note($sformatf("%0d streams checked, %0d core cycles, %0d errors", streams_checked, core_cycle, failures));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
