// Four-state reset check

`timescale 1ns / 1fs

module reset_xcheck_tb;

  import skimmer_pkg::*;

  // clock periods in ns
  localparam real CORE_PERIOD = 0.7407;
  localparam real SAMPLE_PERIOD = 2.0345;
  localparam real APB_PERIOD = 10.0;

  // minimum reset lengths in cycles of each clock
  localparam int CORE_RESET_CYCLES = 64;
  localparam int SAMPLE_RESET_CYCLES = 16;
  localparam int FEEDBACK_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 5;

  localparam int CHECK_CYCLES = 400;
  localparam int APB_TIMEOUT = 40;
  localparam int MAX_REPORTS = 30;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_CONFIG = 12'h008;
  localparam logic [11:0] REG_FB_OFFSET = 12'h00C;
  localparam logic [11:0] REG_STAMP_THRESH = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] REG_MATRIX_ADDR = 12'h040;
  localparam logic [11:0] REG_MATRIX_I = 12'h044;
  localparam logic [11:0] REG_MATRIX_Q = 12'h048;
  localparam logic [11:0] REG_COEF_ADDR = 12'h050;
  localparam logic [11:0] REG_COEF_I = 12'h054;
  localparam logic [11:0] REG_COEF_Q = 12'h058;
  localparam logic [11:0] REG_SNAP_CTRL = 12'h060;
  localparam logic [11:0] REG_SNAP_ADDR = 12'h064;
  localparam logic [11:0] REG_LAST = 12'h06C;
  localparam logic [31:0] ID_VALUE = 32'h5343_0001;

  // ports
  logic [BUS_BITS-1:0] pt_in;
  wire [BUS_BITS-1:0] pt_out;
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
  logic [SCAN_PORTS-1:0] scan_in;
  wire [SCAN_PORTS-1:0] scan_out;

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

  function automatic real fraction();
    return ($urandom_range(998) + 1) / 1000.0;
  endfunction

  // Draw the clock phases and reset times at elaboration, ahead of every process.
  real core_phase = CORE_PERIOD * fraction();
  real sample_phase = SAMPLE_PERIOD * fraction();
  real feedback_phase = SAMPLE_PERIOD * fraction();
  real apb_phase = APB_PERIOD * fraction();
  real core_assert = 20.0 * fraction();
  real sample_assert = 20.0 * fraction();
  real feedback_assert = 20.0 * fraction();
  real apb_assert = 20.0 * fraction();

  // reset progress
  bit core_released = 1'b0;
  bit sample_released = 1'b0;
  bit feedback_released = 1'b0;
  bit apb_asserted = 1'b0;
  bit apb_released = 1'b0;

  // Clocks, each with a check 1 ps ahead of every edge. Inputs change only on clock edges, so
  // the checks see settled values without racing the registers that the edge updates.
  localparam real SETTLE = 0.001;

  initial begin
    core_clk = 1'b0;
    #(core_phase);
    forever begin
      #(CORE_PERIOD / 2.0 - SETTLE);
      check_edge(core_clk ? "core_clk falling" : "core_clk rising");
      #(SETTLE);
      core_clk = ~core_clk;
    end
  end

  initial begin
    smp_clk = 1'b0;
    #(sample_phase);
    forever begin
      #(SAMPLE_PERIOD / 2.0 - SETTLE);
      check_edge(smp_clk ? "smp_clk falling" : "smp_clk rising");
      #(SETTLE);
      smp_clk = ~smp_clk;
    end
  end

  initial begin
    fb_clk = 1'b0;
    #(feedback_phase);
    forever begin
      #(SAMPLE_PERIOD / 2.0 - SETTLE);
      check_edge(fb_clk ? "fb_clk falling" : "fb_clk rising");
      #(SETTLE);
      fb_clk = ~fb_clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #(apb_phase);
    forever begin
      #(APB_PERIOD / 2.0 - SETTLE);
      check_edge(pclk ? "pclk falling" : "pclk rising");
      #(SETTLE);
      pclk = ~pclk;
    end
  end

  // static test pins
  initial begin
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 'x;
  end

  // ------------------------------------------------------------------
  // resets

  // Each port is unknown until its assertion time, then held low for its minimum length plus
  // less than a fifth of a cycle, so that it spans exactly the minimum number of rising edges
  // or one more.
  initial begin
    core_rst_n = 1'bx;
    smp_rst_n = 1'bx;
    fb_rst_n = 1'bx;
    presetn = 1'bx;
    $display("phases core %0.3f smp %0.3f fb %0.3f pclk %0.3f ns, resets asserted at core %0.3f smp %0.3f fb %0.3f apb %0.3f ns",
             core_phase, sample_phase, feedback_phase, apb_phase, core_assert, sample_assert, feedback_assert, apb_assert);
    fork
      begin
        #(core_assert);
        core_rst_n = 1'b0;
        #(CORE_RESET_CYCLES * CORE_PERIOD + 0.2 * CORE_PERIOD * fraction());
        core_rst_n = 1'b1;
        core_released = 1'b1;
        $display("[%0.3f ns] core_rst_n released", $realtime);
      end
      begin
        #(sample_assert);
        smp_rst_n = 1'b0;
        #(SAMPLE_RESET_CYCLES * SAMPLE_PERIOD + 0.2 * SAMPLE_PERIOD * fraction());
        smp_rst_n = 1'b1;
        sample_released = 1'b1;
        $display("[%0.3f ns] smp_rst_n released", $realtime);
      end
      begin
        #(feedback_assert);
        fb_rst_n = 1'b0;
        #(FEEDBACK_RESET_CYCLES * SAMPLE_PERIOD + 0.2 * SAMPLE_PERIOD * fraction());
        fb_rst_n = 1'b1;
        feedback_released = 1'b1;
        $display("[%0.3f ns] fb_rst_n released", $realtime);
      end
      begin
        #(apb_assert);
        presetn = 1'b0;
        apb_asserted = 1'b1;
        #(APB_RESET_CYCLES * APB_PERIOD + 0.2 * APB_PERIOD * fraction());
        presetn = 1'b1;
        apb_released = 1'b1;
        $display("[%0.3f ns] presetn released", $realtime);
      end
    join
  end

  // ------------------------------------------------------------------
  // data inputs

  // The pass-through bus carries unknown data until smp_rst_n is released, then random words.
  // pt_out may stay unknown until the first known word has passed both register stages.
  bit pt_in_known = 1'b0;
  int pipeline_fill = 0;

  initial
    pt_in = 'x;

  always @(negedge smp_clk)
    if (sample_released) begin
      for (int word = 0; word < BUS_BITS / 32; word++)
        pt_in[32 * word +: 32] = $urandom;
      pt_in_known = 1'b1;
    end

  always @(posedge smp_clk)
    if (pt_in_known && pipeline_fill < 2)
      pipeline_fill++;

  // No capture is started, so no feedback window opens and the feedback input stays unknown.
  initial begin
    fb_data = 'x;
    fb_valid = 1'bx;
  end

  always @(negedge core_clk)
    coef_ready = 1'($urandom);

  // ------------------------------------------------------------------
  // partition pins

  localparam int CORE_PINS = 12;
  localparam int SAMPLE_PINS = 2;

  logic [CORE_PINS-1:0] group_core_pins [GROUPS];
  logic [SAMPLE_PINS-1:0] group_sample_pins [GROUPS];
  logic [GROUPS-1:0] group_scan_known;
  logic [GROUPS-1:0] group_command_known;
  logic [GROUPS-1:0] group_error_known;
  logic [GROUPS-1:0] group_readback_request_known;
  logic [GROUPS-1:0] group_psum_known;
  logic [GROUPS-1:0] group_readback_known;
  logic [GROUPS-1:0] group_psum_data_known;
  logic [GROUPS-1:0] group_readback_data_known;

  // Bind one partition's pins by hierarchical reference. Operands of a pin count only while
  // its valid is high, and the data outputs are also recorded unconditionally for the summary.
  `define RESET_XCHECK_GROUP(p) \
    assign group_core_pins[p] = {dut.u_group``p``.core_rst, dut.u_group``p``.cmd_valid, \
      dut.u_group``p``.err_valid, dut.u_group``p``.readback_req, dut.u_group``p``.psum_valid, \
      dut.u_group``p``.readback_valid, dut.u_group``p``.status_capture_first, \
      dut.u_group``p``.status_capture_done, dut.u_group``p``.status_pass_done, \
      dut.u_group``p``.status_publish_done, dut.u_group``p``.status_busy, dut.u_group``p``.status_fault}; \
    assign group_sample_pins[p] = {dut.u_group``p``.smp_rst, dut.u_group``p``.tap_capture}; \
    assign group_scan_known[p] = !$isunknown(dut.u_group``p``.scan_out); \
    assign group_command_known[p] = dut.u_group``p``.cmd_valid !== 1'b1 || \
      !$isunknown({dut.u_group``p``.cmd_op, dut.u_group``p``.cmd_addr, dut.u_group``p``.cmd_data}); \
    assign group_error_known[p] = dut.u_group``p``.err_valid !== 1'b1 || !$isunknown(dut.u_group``p``.err_data); \
    assign group_readback_request_known[p] = dut.u_group``p``.readback_req !== 1'b1 || \
      !$isunknown({dut.u_group``p``.readback_bank, dut.u_group``p``.readback_addr}); \
    assign group_psum_known[p] = dut.u_group``p``.psum_valid !== 1'b1 || !$isunknown(dut.u_group``p``.psum_data); \
    assign group_readback_known[p] = dut.u_group``p``.readback_valid !== 1'b1 || \
      !$isunknown(dut.u_group``p``.readback_data); \
    assign group_psum_data_known[p] = !$isunknown(dut.u_group``p``.psum_data); \
    assign group_readback_data_known[p] = !$isunknown(dut.u_group``p``.readback_data);

  `RESET_XCHECK_GROUP(0)
  `RESET_XCHECK_GROUP(1)
  `RESET_XCHECK_GROUP(2)
  `RESET_XCHECK_GROUP(3)
  `RESET_XCHECK_GROUP(4)
  `RESET_XCHECK_GROUP(5)
  `RESET_XCHECK_GROUP(6)
  `RESET_XCHECK_GROUP(7)

  `undef RESET_XCHECK_GROUP

  // ------------------------------------------------------------------
  // checks on every clock edge

  int failures = 0;
  longint checks = 0;
  longint pt_out_checks = 0;
  longint prdata_checks = 0;
  bit coef_data_ever_unknown = 1'b0;
  bit pt_out_ever_unknown = 1'b0;

  task automatic fail(string text);
    failures++;
    if (failures <= MAX_REPORTS)
      $error("%0.3f ns: %s", $realtime, text);
    else if (failures == MAX_REPORTS + 1)
      $display("further failures are counted but not listed");
  endtask

  task automatic check_edge(string clock);
    checks++;

    // test outputs, tied low in the RTL
    if ($isunknown(scan_out))
      fail($sformatf("scan_out unknown at %s edge", clock));

    // APB, quiet while presetn is low
    if (apb_asserted) begin
      if ($isunknown(irq))
        fail($sformatf("irq unknown at %s edge", clock));
      if ($isunknown({pready, pslverr}))
        fail($sformatf("APB control unknown at %s edge: pready %b pslverr %b", clock, pready, pslverr));
      if (presetn === 1'b0 && {pready, pslverr, irq, prdata} !== '0)
        fail($sformatf("APB outputs not 0 under presetn at %s edge", clock));
      if (psel === 1'b1 && pready === 1'b1) begin
        prdata_checks++;
        if ($isunknown(prdata))
          fail($sformatf("prdata unknown with pready at %s edge: %h", clock, prdata));
      end
    end

    // coefficient port
    if (core_released) begin
      if ($isunknown(coef_valid))
        fail($sformatf("coef_valid unknown at %s edge", clock));
      if (coef_valid === 1'b1 && $isunknown(coef_data))
        fail($sformatf("coef_data unknown with coef_valid at %s edge", clock));
      if ($isunknown(coef_data))
        coef_data_ever_unknown = 1'b1;
    end

    // pass-through bus once filled
    if (pipeline_fill >= 2) begin
      pt_out_checks++;
      if ($isunknown(pt_out))
        fail($sformatf("pt_out unknown %0d smp_clk edges after known input, at %s edge", pipeline_fill, clock));
    end
    else if ($isunknown(pt_out)) begin
      pt_out_ever_unknown = 1'b1;
    end

    // partition pins
    for (int p = 0; p < GROUPS; p++) begin
      if (!group_scan_known[p])
        fail($sformatf("u_group%0d.scan_out unknown at %s edge", p, clock));
      if (core_released) begin
        if ($isunknown(group_core_pins[p]))
          fail($sformatf("u_group%0d core pins unknown at %s edge: {core_rst cmd_valid err_valid readback_req psum_valid readback_valid status_capture_first status_capture_done status_pass_done status_publish_done status_busy status_fault} = %b",
                         p, clock, group_core_pins[p]));
        if (!group_command_known[p])
          fail($sformatf("u_group%0d command operands unknown with cmd_valid at %s edge", p, clock));
        if (!group_error_known[p])
          fail($sformatf("u_group%0d err_data unknown with err_valid at %s edge", p, clock));
        if (!group_readback_request_known[p])
          fail($sformatf("u_group%0d readback address unknown with readback_req at %s edge", p, clock));
        if (!group_psum_known[p])
          fail($sformatf("u_group%0d psum_data unknown with psum_valid at %s edge", p, clock));
        if (!group_readback_known[p])
          fail($sformatf("u_group%0d readback_data unknown with readback_valid at %s edge", p, clock));
      end
      if (sample_released && $isunknown(group_sample_pins[p]))
        fail($sformatf("u_group%0d sample pins unknown at %s edge: {smp_rst tap_capture} = %b", p, clock, group_sample_pins[p]));
    end
  endtask

  // ------------------------------------------------------------------
  // APB master

  int accesses = 0;
  int error_responses = 0;

  // Address, direction and write data are unknown while psel is low, and write data also in
  // reads, as the protocol allows.
  task automatic apb_idle();
    psel = 1'b0;
    penable = 1'bx;
    paddr = 'x;
    pwrite = 1'bx;
    pwdata = 'x;
  endtask

  // Drive on the falling edge of pclk. pready as seen there is what the next rising edge samples.
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited;
    psel = 1'b1;
    penable = 1'b0;
    paddr = address;
    pwrite = write;
    pwdata = write ? data : 'x;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    while (pready !== 1'b1) begin
      @(negedge pclk);
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("access to %h hangs: pready low for %0d pclk cycles", address, waited));
        break;
      end
    end
    read_data = prdata;
    accesses++;
    if (pslverr === 1'b1)
      error_responses++;
    if (!write && address == REG_ID && pslverr === 1'b0 && prdata !== ID_VALUE)
      fail($sformatf("ID reads %h", prdata));
    @(negedge pclk);
    apb_idle();
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic read_all();
    logic [31:0] data;
    for (int address = 0; address <= REG_LAST; address += 4)
      apb_access(1'b0, 12'(address), '0, data);
  endtask

  initial
    apb_idle();

  // Start in the first pclk cycle after presetn rises, while the core may still be in reset,
  // then read every register, write each writable one and read them all again.
  bit apb_done = 1'b0;

  initial begin
    wait (apb_released);
    @(negedge pclk);
    read_all();
    write_reg(REG_IRQ_ENABLE, 32'h3F);
    write_reg(REG_CONFIG, $urandom);
    write_reg(REG_FB_OFFSET, $urandom);
    write_reg(REG_STAMP_THRESH, $urandom);
    write_reg(REG_CTRL, 32'hC);
    write_reg(REG_CTRL, 32'h2);
    write_reg(REG_MATRIX_ADDR, $urandom);
    write_reg(REG_MATRIX_I, $urandom);
    write_reg(REG_MATRIX_Q, $urandom);
    write_reg(REG_COEF_ADDR, $urandom);
    write_reg(REG_COEF_I, $urandom);
    write_reg(REG_COEF_Q, $urandom);
    write_reg(REG_SNAP_CTRL, 32'h1);
    write_reg(REG_SNAP_ADDR, $urandom);
    read_all();
    apb_done = 1'b1;
  end

  // ------------------------------------------------------------------
  // run

  initial begin
    // A register output must be unknown before any reset, or the run did not start from X.
    #0.01;
    if (!$isunknown(coef_valid) && !$isunknown(dut.u_group0.status_busy))
      fail("coef_valid and u_group0.status_busy are known before any reset: not a four-state start");

    wait (core_released && sample_released && feedback_released && apb_released);
    $display("[%0.3f ns] every reset released, checking for %0d core cycles after the APB sequence", $realtime, CHECK_CYCLES);
    wait (apb_done);
    repeat (CHECK_CYCLES) @(posedge core_clk);

    $display("edges checked %0d, pt_out checks %0d, prdata checks %0d, APB accesses %0d (%0d with pslverr)",
             checks, pt_out_checks, prdata_checks, accesses, error_responses);
    $display("data outputs unknown at some checked edge: pt_out before the pipeline filled %0s, coef_data with coef_valid low %0s",
             pt_out_ever_unknown ? "yes" : "no", coef_data_ever_unknown ? "yes" : "no");
    $display("partition data outputs unknown at the end: psum_data %b, readback_data %b (bit p for u_group<p>)",
             ~group_psum_data_known, ~group_readback_data_known);
    if (pt_out_checks == 0 || prdata_checks == 0)
      fail("no pt_out or prdata check was made");
    if (failures == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL: %0d failed checks", failures);
    $finish;
  end

endmodule
