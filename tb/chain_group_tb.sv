// Chain group partition testbench

`timescale 1ns / 1ps

module chain_group_tb;

  import skimmer_pkg::*;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int SMP_RESET_CYCLES = 16;
  localparam int PASS_CYCLES = 20480;
  localparam int BLOCK_CYCLES = 1280;
  localparam int MU = 9;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // The abort test of a pass times its commands from the start of the pass. This point lies
  // in the filter and gradient slots of block 7, where the error queue holds words.
  localparam int MID_PASS_PUBLISH = 7 * BLOCK_CYCLES + 590;
  localparam int MID_PASS_ABORT = MID_PASS_PUBLISH + 10;

  // ports
  logic core_clk;
  logic smp_clk;
  logic core_rst;
  logic smp_rst;
  logic [TAP_BITS-1:0] tap_data;
  logic tap_capture;
  logic cmd_valid;
  logic [2:0] cmd_op;
  logic [CMD_ADDR_BITS-1:0] cmd_addr;
  logic [CMD_DATA_BITS-1:0] cmd_data;
  wire psum_valid;
  wire [2*PSUM_BITS-1:0] psum_data;
  logic err_valid;
  logic [2*ERR_BITS-1:0] err_data;
  logic readback_req;
  logic readback_bank;
  logic [5:0] readback_addr;
  wire readback_valid;
  wire [2*COEF_BITS-1:0] readback_data;
  wire status_capture_first;
  wire status_capture_done;
  wire status_pass_done;
  wire status_publish_done;
  wire status_busy;
  wire status_fault;
  logic scan_en;
  logic [GROUP_SCAN_CHAINS-1:0] scan_in;
  wire [GROUP_SCAN_CHAINS-1:0] scan_out;

  chain_group dut (
    .core_clk(core_clk),
    .smp_clk(smp_clk),
    .core_rst(core_rst),
    .smp_rst(smp_rst),
    .tap_data(tap_data),
    .tap_capture(tap_capture),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_addr(cmd_addr),
    .cmd_data(cmd_data),
    .psum_valid(psum_valid),
    .psum_data(psum_data),
    .err_valid(err_valid),
    .err_data(err_data),
    .readback_req(readback_req),
    .readback_bank(readback_bank),
    .readback_addr(readback_addr),
    .readback_valid(readback_valid),
    .readback_data(readback_data),
    .status_capture_first(status_capture_first),
    .status_capture_done(status_capture_done),
    .status_pass_done(status_pass_done),
    .status_publish_done(status_publish_done),
    .status_busy(status_busy),
    .status_fault(status_fault),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "guards";
  int seed = 1;
  real core_period = 0.7407;
  real smp_period = 2.0345;

  // Tap sets and captures are kept in these stores and passed by index, because Verilator
  // inlines every task call and array arguments multiply the generated code.
  localparam int START = 0;
  localparam int BASELINE = 1;
  localparam int MIDDLE = 2;
  localparam int RESULT = 3;
  localparam int REFERENCE = 4;
  localparam int OTHER = 5;
  localparam int SWEEP_TAPS = 8;
  localparam int SWEEP_RESULTS = 24;
  localparam int TAP_SETS = 40;

  localparam int CAPTURE_A = 0;
  localparam int CAPTURE_B = 1;
  localparam int CAPTURE_WORK = 2;

  logic [47:0] tap_sets [TAP_SETS][64];
  logic [47:0] matrix [64];
  logic [255:0] captures [3][256];
  logic [15:0] pattern_i [256];
  logic [15:0] pattern_q [256];

  int failures = 0;
  longint core_cycle = 0;
  longint observed_cycle = 0;
  bit checks_on = 1'b0;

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

  always @(posedge core_clk)
    core_cycle++;

  // ------------------------------------------------------------------
  // reporting

  task automatic fail(string text);
    failures++;
    $display("BENCH ERROR %0t: %s", $realtime, text);
    $error("%s", text);
  endtask

  task automatic note(string text);
    $display("[%0t] %s", $realtime, text);
  endtask

  // ------------------------------------------------------------------
  // capture stimulus in smp_clk

  int capture_remaining = 0;
  int capture_position = 0;
  int capture_source = CAPTURE_A;

  always @(negedge smp_clk) begin
    if (capture_remaining > 0) begin
      tap_capture = 1'b1;
      tap_data = captures[capture_source][capture_position];
      capture_position++;
      capture_remaining--;
    end
    else begin
      tap_capture = 1'b0;
      tap_data = {8{$urandom}};
    end
  end

  // ------------------------------------------------------------------
  // core_clk side: the monitors read the outputs of the last rising edge, then the
  // command, error and readback ports are driven for the next one

  // command queue, each entry with the cycle of the edge that must take it (0: next free)
  typedef struct {
    longint at;
    logic [2:0] op;
    logic [5:0] addr;
    logic [47:0] data;
  } command_t;

  command_t command_queue [$];
  logic [2:0] idle_op = CMD_NOP;
  longint commands_posted = 0;
  longint commands_sent = 0;
  longint last_command_edge = 0;
  longint last_pass_edge = 0;
  longint last_abort_edge = -100;

  // error loop
  typedef struct {
    bit valid;
    logic [35:0] data;
  } error_word_t;

  error_word_t error_pipe [4];
  int psum_index = 0;
  longint psum_total = 0;
  longint last_psum_cycle = -1;
  longint psum_quiet_from = NEVER;
  logic [47:0] psum_trace [256];
  logic [47:0] baseline_trace [256];
  bit errors_withheld = 1'b0;
  int extra_errors = 0;
  bit extra_fixed = 1'b0;
  logic [35:0] extra_word;
  longint extra_last_edge = -1;

  // readback
  logic [6:0] readback_queue [$];
  bit readback_history_valid [3];
  logic [5:0] readback_history_addr [3];
  logic [47:0] readback_words [64];
  int readbacks_done = 0;

  // status
  int capture_first_count = 0;
  int capture_done_count = 0;
  int pass_done_count = 0;
  int publish_done_count = 0;
  longint capture_first_cycle = 0;
  longint capture_done_cycle = 0;
  longint pass_done_cycle = 0;
  longint publish_done_cycle = 0;
  longint busy_from = 0;
  longint busy_until = -1;
  bit fault_allowed = 1'b0;
  bit fault_seen = 1'b0;
  bit fault_latched = 1'b0;
  bit fault_fell = 1'b0;

  function automatic logic [17:0] saturate18(longint value);
    if (value > 131071)
      return 18'h1FFFF;
    if (value < -131072)
      return 18'h20000;
    return value[17:0];
  endfunction

  always @(negedge core_clk) begin
    error_word_t incoming;
    command_t command;

    // outputs known once the reset has run
    if (checks_on) begin
      if ($isunknown({psum_valid, readback_valid, status_capture_first, status_capture_done, status_pass_done,
                      status_publish_done, status_busy, status_fault}))
        fail("unknown bit on a status, psum_valid or readback_valid output");
      if (status_fault === 1'b1 && !fault_allowed && !fault_seen) begin
        fail("status_fault set in normal operation");
        fault_seen = 1'b1;
      end
      if (status_fault === 1'b1)
        fault_latched = 1'b1;
      else if (fault_latched && !fault_fell) begin
        fail("status_fault fell without core_rst");
        fault_fell = 1'b1;
      end
      if (core_cycle >= busy_from && core_cycle <= busy_until && status_busy !== 1'b1)
        fail($sformatf("status_busy low in cycle %0d, expected high from %0d to %0d", core_cycle, busy_from, busy_until));
      if (status_capture_first === 1'b1) begin
        capture_first_count++;
        capture_first_cycle = core_cycle;
      end
      if (status_capture_done === 1'b1) begin
        capture_done_count++;
        capture_done_cycle = core_cycle;
      end
      if (status_pass_done === 1'b1) begin
        pass_done_count++;
        pass_done_cycle = core_cycle;
      end
      if (status_publish_done === 1'b1) begin
        publish_done_count++;
        publish_done_cycle = core_cycle;
      end
    end

    // partial sums, and the error that the top makes of each
    incoming.valid = 1'b0;
    incoming.data = 'x;
    if (checks_on && psum_valid === 1'b1) begin
      longint error_i;
      longint error_q;
      if (core_cycle >= psum_quiet_from)
        fail($sformatf("psum_valid in cycle %0d, none expected from cycle %0d", core_cycle, psum_quiet_from));
      psum_trace[psum_index] = psum_data;
      error_i = longint'(signed'(pattern_i[psum_index])) - longint'(signed'(psum_data[23:0]));
      error_q = longint'(signed'(pattern_q[psum_index])) - longint'(signed'(psum_data[47:24]));
      incoming.valid = !errors_withheld;
      incoming.data = psum_index < 7 ? 36'd0 : {saturate18(error_q), saturate18(error_i)};
      psum_index = (psum_index + 1) % 256;
      psum_total++;
      last_psum_cycle = core_cycle;
    end
    if (core_cycle == last_abort_edge + 1)
      psum_index = 0;

    // 4 negative edges here and the input register make the 5 cycles of the loop
    err_valid = error_pipe[3].valid;
    err_data = error_pipe[3].data;
    if (!err_valid && extra_errors > 0) begin
      err_valid = 1'b1;
      err_data = extra_fixed ? extra_word : 36'({$urandom, $urandom});
      extra_errors--;
      extra_last_edge = core_cycle + 1;
    end
    for (int stage = 3; stage > 0; stage--)
      error_pipe[stage] = error_pipe[stage-1];
    error_pipe[0] = incoming;
    if (core_rst !== 1'b0) begin
      foreach (error_pipe[stage])
        error_pipe[stage].valid = 1'b0;
      psum_index = 0;
    end

    // snapshot words 3 cycles after their request
    if (checks_on) begin
      if (readback_valid !== readback_history_valid[2])
        fail($sformatf("readback_valid %b in cycle %0d, expected %b", readback_valid, core_cycle, readback_history_valid[2]));
      else if (readback_valid === 1'b1) begin
        readback_words[readback_history_addr[2]] = readback_data;
        readbacks_done++;
      end
    end
    readback_history_valid[2] = readback_history_valid[1];
    readback_history_addr[2] = readback_history_addr[1];
    readback_history_valid[1] = readback_history_valid[0];
    readback_history_addr[1] = readback_history_addr[0];
    if (readback_queue.size() > 0) begin
      {readback_bank, readback_addr} = readback_queue.pop_front();
      readback_req = 1'b1;
    end
    else begin
      readback_req = 1'b0;
      readback_bank = $urandom;
      readback_addr = $urandom;
    end
    readback_history_valid[0] = readback_req;
    readback_history_addr[0] = readback_addr;

    // commands
    if (command_queue.size() > 0 && command_queue[0].at <= core_cycle + 1) begin
      command = command_queue.pop_front();
      if (command.at != 0 && command.at != core_cycle + 1)
        fail($sformatf("command %0d meant for cycle %0d leaves for cycle %0d", command.op, command.at, core_cycle + 1));
      cmd_valid = 1'b1;
      cmd_op = command.op;
      cmd_addr = command.addr;
      cmd_data = command.data;
      last_command_edge = core_cycle + 1;
      if (command.op == CMD_PASS)
        last_pass_edge = core_cycle + 1;
      if (command.op == CMD_ABORT)
        last_abort_edge = core_cycle + 1;
      commands_sent++;
    end
    else begin
      cmd_valid = 1'b0;
      cmd_op = idle_op;
      cmd_addr = $urandom;
      cmd_data = {$urandom, $urandom};
    end

    observed_cycle = core_cycle;
  end

  // ------------------------------------------------------------------
  // basic steps

  task automatic wait_until(longint cycle);
    wait (observed_cycle >= cycle);
  endtask

  task automatic wait_cycles(int count);
    wait_until(observed_cycle + count);
  endtask

  task automatic post(logic [2:0] op, logic [5:0] addr, logic [47:0] data, longint at = 0);
    command_t command;
    command.at = at;
    command.op = op;
    command.addr = addr;
    command.data = data;
    command_queue.push_back(command);
    commands_posted++;
  endtask

  // Wait until every posted command has left, and return the edge that took the last one.
  task automatic flush(output longint taken);
    wait (commands_sent == commands_posted);
    taken = last_command_edge;
    wait_until(taken);
  endtask

  task automatic send(logic [2:0] op, logic [5:0] addr, logic [47:0] data);
    longint taken;
    post(op, addr, data);
    flush(taken);
  endtask

  function automatic logic [47:0] pass_word(int passes);
    return 48'(MU << 8 | passes);
  endfunction

  task automatic serve_reset_partition();
    checks_on = 1'b0;
    core_rst = 1'b1;
    smp_rst = 1'b1;
    fork
      repeat (CORE_RESET_CYCLES) @(negedge core_clk);
      repeat (SMP_RESET_CYCLES) @(negedge smp_clk);
    join
    @(negedge smp_clk);
    smp_rst = 1'b0;
    @(negedge core_clk);
    core_rst = 1'b0;
    wait_cycles(2);
    fault_seen = 1'b0;
    fault_latched = 1'b0;
    fault_fell = 1'b0;
    checks_on = 1'b1;
    if (status_fault !== 1'b0 || status_busy !== 1'b0)
      fail($sformatf("after the reset status_fault %b status_busy %b, expected 0", status_fault, status_busy));
  endtask

  task automatic serve_load_taps(int set);
    longint taken;
    for (int index = 0; index < 64; index++)
      post(CMD_WRITE_H, 6'(index), tap_sets[set][index]);
    flush(taken);
  endtask

  task automatic serve_load_matrix();
    longint taken;
    for (int index = 0; index < 64; index++)
      post(CMD_WRITE_D, 6'(index), matrix[index]);
    flush(taken);
  endtask

  task automatic serve_read_bank(bit bank, int set);
    int target;
    foreach (readback_words[index])
      readback_words[index] = 'x;
    target = readbacks_done + 64;
    for (int index = 0; index < 64; index++)
      readback_queue.push_back({bank, 6'(index)});
    wait (readbacks_done == target);
    tap_sets[set] = readback_words;
  endtask

  task automatic wait_publish(int count_before);
    longint limit;
    limit = observed_cycle + 400;
    wait (publish_done_count > count_before || observed_cycle > limit);
    if (publish_done_count != count_before + 1)
      fail($sformatf("%0d publishes completed, expected 1", publish_done_count - count_before));
  endtask

  task automatic serve_publish(bit bank);
    int count_before;
    count_before = publish_done_count;
    send(CMD_PUBLISH, 6'd0, 48'(bank));
    wait_publish(count_before);
  endtask

  task automatic capture(int source);
    capture_source = source;
    capture_position = 0;
    capture_remaining = 256;
  endtask

  task automatic wait_capture_sent();
    wait (capture_remaining == 0);
    wait_cycles(16);
  endtask

  task automatic serve_armed_capture(int source);
    int firsts;
    int dones;
    firsts = capture_first_count;
    dones = capture_done_count;
    send(CMD_ARM, 6'd0, 48'd0);
    wait_cycles(2);
    if (status_busy !== 1'b1)
      fail("status_busy low while armed");
    capture(source);
    wait_capture_sent();
    if (capture_first_count != firsts + 1 || capture_done_count != dones + 1)
      fail($sformatf("capture gave %0d first and %0d done pulses, expected 1 each",
                     capture_first_count - firsts, capture_done_count - dones));
    if (status_busy !== 1'b0)
      fail("status_busy high after the capture");
  endtask

  function automatic int count_differences(int left, int right);
    int count = 0;
    for (int index = 0; index < 64; index++)
      if (tap_sets[left][index] !== tap_sets[right][index])
        count++;
    return count;
  endfunction

  task automatic serve_expect_equal(int got, int expected, string what);
    int shown = 0;
    int count;
    count = count_differences(got, expected);
    if (count == 0) begin
      note($sformatf("%s: 64 words equal", what));
      return;
    end
    fail($sformatf("%s: %0d of 64 words differ", what, count));
    for (int index = 0; index < 64 && shown < 4; index++)
      if (tap_sets[got][index] !== tap_sets[expected][index]) begin
        $display("    word %0d: %h, expected %h", index, tap_sets[got][index], tap_sets[expected][index]);
        shown++;
      end
  endtask

  task automatic serve_expect_different(int left, int right, string what);
    int count;
    count = count_differences(left, right);
    if (count == 0)
      fail($sformatf("%s: all 64 words equal, expected a difference", what));
    else
      note($sformatf("%s: %0d of 64 words differ, as expected", what, count));
  endtask

  task automatic serve_expect_trace();
    for (int sample = 0; sample < 256; sample++)
      if (psum_trace[sample] !== baseline_trace[sample]) begin
        fail($sformatf("partial sum %0d is %h, expected %h", sample, psum_trace[sample], baseline_trace[sample]));
        return;
      end
    note("256 partial sums equal those of the baseline pass");
  endtask

  // ------------------------------------------------------------------
  // passes

  int pass_length = 0;

  task automatic check_pass_length(longint start, longint done);
    if (pass_length == 0) begin
      pass_length = int'(done - start);
      note($sformatf("pass length %0d cycles from the PASS command to status_pass_done", pass_length));
      if (pass_length < PASS_CYCLES || pass_length > PASS_CYCLES + 24)
        fail($sformatf("pass length %0d cycles, expected %0d and a few cycles of pipeline", pass_length, PASS_CYCLES));
    end
    else if (done - start != pass_length)
      fail($sformatf("pass from cycle %0d ended after %0d cycles, the first one after %0d", start, done - start, pass_length));
  endtask

  // Wait for the end of the pass that started at the given edge, check its length and its
  // 256 partial sums, and publish the result to bank 0 as the top does.
  task automatic serve_finish_pass(longint start, int dones, longint psums, int set);
    longint limit;
    int publishes;
    limit = start + PASS_CYCLES + 200;
    wait (pass_done_count > dones || observed_cycle > limit);
    busy_until = -1;
    if (pass_done_count != dones + 1) begin
      fail($sformatf("pass from cycle %0d: %0d pass ends in %0d cycles, expected 1", start, pass_done_count - dones, limit - start));
      return;
    end
    check_pass_length(start, pass_done_cycle);
    if (psum_total - psums != 256 || psum_index != 0)
      fail($sformatf("pass from cycle %0d gave %0d partial sums, expected 256", start, psum_total - psums));
    publishes = publish_done_count;
    post(CMD_PUBLISH, 6'd0, 48'd0);
    wait_publish(publishes);
    wait_cycles(2);
    if (status_busy !== 1'b0)
      fail("status_busy high after the publish of the last pass");
    serve_read_bank(1'b0, set);
  endtask

  task automatic serve_full_pass(int set);
    longint start;
    longint psums;
    int dones;
    dones = pass_done_count;
    psums = psum_total;
    post(CMD_PASS, 6'd0, pass_word(1));
    flush(start);
    busy_from = start + 2;
    busy_until = start + PASS_CYCLES;
    serve_finish_pass(start, dones, psums, set);
  endtask

  // Check that nothing runs: no partial sum, no pass end and status_busy low.
  task automatic serve_expect_idle(int cycles, string what);
    longint psums;
    int dones;
    psums = psum_total;
    dones = pass_done_count;
    wait_cycles(cycles);
    if (psum_total != psums || pass_done_count != dones)
      fail($sformatf("%s: %0d partial sums and %0d pass ends in %0d cycles, expected none", what,
                     psum_total - psums, pass_done_count - dones, cycles));
    if (status_busy !== 1'b0)
      fail($sformatf("%s: status_busy high", what));
  endtask

  // ------------------------------------------------------------------
  // The longer steps run in one process of their own, and a call posts its arguments there.
  // Every task call is inlined by Verilator, and without this the generated code of the
  // tests grows too large to compile in reasonable time.

  typedef enum {
    JOB_RESET,
    JOB_LOAD_TAPS,
    JOB_LOAD_MATRIX,
    JOB_READ_BANK,
    JOB_PUBLISH,
    JOB_ARMED_CAPTURE,
    JOB_FULL_PASS,
    JOB_FINISH_PASS,
    JOB_EXPECT_IDLE,
    JOB_EXPECT_EQUAL,
    JOB_EXPECT_DIFFERENT,
    JOB_EXPECT_TRACE
  } job_t;

  job_t job_kind;
  int job_first;
  int job_second;
  longint job_third;
  longint job_fourth;
  string job_text;
  int job_calls = 0;
  int job_returns = 0;

  task automatic run_job(job_t kind, int first = 0, int second = 0, longint third = 0, longint fourth = 0, string text = "");
    job_kind = kind;
    job_first = first;
    job_second = second;
    job_third = third;
    job_fourth = fourth;
    job_text = text;
    job_calls++;
    wait (job_returns == job_calls);
  endtask

  initial begin
    forever begin
      wait (job_calls > job_returns);
      case (job_kind)
        JOB_RESET: serve_reset_partition();
        JOB_LOAD_TAPS: serve_load_taps(job_first);
        JOB_LOAD_MATRIX: serve_load_matrix();
        JOB_READ_BANK: serve_read_bank(job_first[0], job_second);
        JOB_PUBLISH: serve_publish(job_first[0]);
        JOB_ARMED_CAPTURE: serve_armed_capture(job_first);
        JOB_FULL_PASS: serve_full_pass(job_first);
        JOB_FINISH_PASS: serve_finish_pass(job_third, job_first, job_fourth, job_second);
        JOB_EXPECT_IDLE: serve_expect_idle(job_first, job_text);
        JOB_EXPECT_EQUAL: serve_expect_equal(job_first, job_second, job_text);
        JOB_EXPECT_DIFFERENT: serve_expect_different(job_first, job_second, job_text);
        JOB_EXPECT_TRACE: serve_expect_trace();
        default: fail("unknown job");
      endcase
      job_returns++;
    end
  end

  task automatic reset_partition();
    run_job(JOB_RESET);
  endtask

  task automatic load_taps(int set);
    run_job(JOB_LOAD_TAPS, set);
  endtask

  task automatic load_matrix();
    run_job(JOB_LOAD_MATRIX);
  endtask

  task automatic read_bank(bit bank, int set);
    run_job(JOB_READ_BANK, bank, set);
  endtask

  task automatic publish(bit bank);
    run_job(JOB_PUBLISH, bank);
  endtask

  task automatic armed_capture(int source);
    run_job(JOB_ARMED_CAPTURE, source);
  endtask

  task automatic full_pass(int set);
    run_job(JOB_FULL_PASS, set);
  endtask

  task automatic finish_pass(longint start, int dones, longint psums, int set);
    run_job(JOB_FINISH_PASS, dones, set, start, psums);
  endtask

  task automatic expect_idle(int cycles, string what);
    run_job(JOB_EXPECT_IDLE, cycles, 0, 0, 0, what);
  endtask

  task automatic expect_equal(int got, int expected, string what);
    run_job(JOB_EXPECT_EQUAL, got, expected, 0, 0, what);
  endtask

  task automatic expect_different(int left, int right, string what);
    run_job(JOB_EXPECT_DIFFERENT, left, right, 0, 0, what);
  endtask

  task automatic expect_trace();
    run_job(JOB_EXPECT_TRACE);
  endtask

  // ------------------------------------------------------------------
  // start state

  task automatic make_state();
    foreach (tap_sets[START][index])
      tap_sets[START][index] = {24'(signed'($urandom_range(0, 1 << 20)) - (1 << 19)),
                                24'(signed'($urandom_range(0, 1 << 20)) - (1 << 19))};
    foreach (tap_sets[OTHER][index])
      tap_sets[OTHER][index] = {$urandom, $urandom};
    foreach (matrix[index]) begin
      bit diagonal;
      diagonal = index / 8 == index % 8;
      matrix[index] = {6'd0, 18'(signed'($urandom_range(0, 1 << 13)) - (1 << 12)),
                       6'd0, 18'(diagonal ? 1 << 15 : int'($urandom_range(0, 1 << 13)) - (1 << 12))};
    end
    for (int index = 0; index < 256; index++) begin
      captures[CAPTURE_A][index] = {8{$urandom}};
      captures[CAPTURE_B][index] = {8{$urandom}};
    end
    foreach (pattern_i[index]) begin
      pattern_i[index] = $urandom;
      pattern_q[index] = $urandom;
    end
  endtask

  task automatic setup(bit capture_now = 1'b1);
    reset_partition();
    load_matrix();
    load_taps(START);
    if (capture_now)
      armed_capture(CAPTURE_A);
  endtask

  function automatic logic [47:0] random_tap();
    return {$urandom, $urandom};
  endfunction

  // ------------------------------------------------------------------
  // the partition's own guards

  task automatic inject_guarded(longint at);
    post(CMD_WRITE_H, 6'($urandom_range(0, 63)), random_tap(), at);
    post(CMD_WRITE_D, 6'($urandom_range(0, 63)), random_tap(), at + 1);
    post(3'd7, 6'($urandom), random_tap(), at + 2);
    post(CMD_ARM, 6'd0, 48'd0, at + 3);
    post(CMD_PASS, 6'd0, pass_word(3), at + 4);
    post(CMD_WRITE_H, 6'd63, random_tap(), at + 5);
  endtask

  task automatic test_guards();
    longint start;
    longint taken;
    longint first_word;
    longint psums;
    int firsts;
    int dones;
    int rearm_words;

    setup(1'b0);
    note("PUBLISH while idle copies the working taps");
    publish(1'b1);
    read_bank(1'b1, RESULT);
    expect_equal(RESULT, START, "bank 1 after WRITE_H and PUBLISH");

    note("words that arrive while the partition is not armed are dropped");
    firsts = capture_first_count;
    dones = capture_done_count;
    capture(CAPTURE_B);
    wait_capture_sent();
    if (capture_first_count != firsts || capture_done_count != dones)
      fail("capture status pulses while not armed");
    if (status_busy !== 1'b0)
      fail("status_busy high after words that were not armed");

    note("baseline: capture and one pass");
    armed_capture(CAPTURE_A);
    full_pass(BASELINE);
    baseline_trace = psum_trace;
    expect_different(BASELINE, START, "baseline pass against its start taps");

    note("op 7 and NOP while idle");
    load_taps(START);
    for (int index = 0; index < 4; index++) begin
      post(3'd7, 6'($urandom), random_tap());
      post(CMD_NOP, 6'($urandom), random_tap());
    end
    flush(taken);
    expect_idle(40, "op 7 and NOP while idle");
    publish(1'b1);
    read_bank(1'b1, RESULT);
    expect_equal(RESULT, START, "working taps after op 7 and NOP");

    note("WRITE_H, WRITE_D, op 7, ARM and PASS sent during a pass");
    dones = pass_done_count;
    psums = psum_total;
    post(CMD_PASS, 6'd0, pass_word(1));
    flush(start);
    inject_guarded(start + 2);
    inject_guarded(start + 300);
    inject_guarded(start + 8 * BLOCK_CYCLES + 1100);
    inject_guarded(start + pass_length - 40);
    busy_from = start + 2;
    busy_until = start + PASS_CYCLES;
    finish_pass(start, dones, psums, RESULT);
    expect_idle(300, "after the pass with ARM and PASS sent during it");
    expect_trace();
    expect_equal(RESULT, BASELINE, "pass with WRITE_H, WRITE_D, op 7, ARM and PASS during it");

    note("capture words sent unarmed, then PASS while armed, PASS during the capture, PASS with 0 passes");
    load_taps(START);
    firsts = capture_first_count;
    dones = capture_done_count;
    capture(CAPTURE_B);
    wait_capture_sent();
    if (capture_first_count != firsts || capture_done_count != dones)
      fail("capture status pulses while not armed");
    psum_quiet_from = observed_cycle;
    send(CMD_ARM, 6'd0, 48'd0);
    send(CMD_PASS, 6'd0, pass_word(1));
    wait_cycles(200);
    capture(CAPTURE_A);
    wait (capture_first_count > firsts);
    send(CMD_PASS, 6'd0, pass_word(1));
    wait_capture_sent();
    if (capture_first_count != firsts + 1 || capture_done_count != dones + 1)
      fail($sformatf("capture with PASS sent during it gave %0d first and %0d done pulses, expected 1 each",
                     capture_first_count - firsts, capture_done_count - dones));
    expect_idle(200, "after PASS while armed");
    send(CMD_PASS, 6'd0, pass_word(0));
    expect_idle(200, "PASS with 0 passes");
    psum_quiet_from = NEVER;
    full_pass(RESULT);
    expect_trace();
    expect_equal(RESULT, BASELINE, "pass after unarmed words and PASS while armed");

    note("ARM while armed restarts at address 0");
    load_taps(START);
    firsts = capture_first_count;
    dones = capture_done_count;
    send(CMD_ARM, 6'd0, 48'd0);
    capture(CAPTURE_B);
    wait (capture_first_count == firsts + 1);
    first_word = capture_first_cycle;
    wait_cycles(150);
    send(CMD_ARM, 6'd0, 48'd0);
    wait (capture_first_count == firsts + 2 || capture_remaining == 0);
    if (capture_first_count != firsts + 2) begin
      fail("no word 0 written after the second ARM");
      return;
    end
    rearm_words = int'($floor(real'(capture_first_cycle - first_word) * core_period / smp_period + 0.5));
    note($sformatf("second ARM took effect at word %0d of the capture", rearm_words));
    wait_capture_sent();
    if (capture_done_count != dones)
      fail("capture done before 256 words after the second ARM");
    if (status_busy !== 1'b1)
      fail("status_busy low while the partition waits for its last words");
    capture(CAPTURE_A);
    wait_capture_sent();
    if (capture_done_count != dones + 1)
      fail($sformatf("%0d capture done pulses after the second ARM, expected 1", capture_done_count - dones));
    full_pass(RESULT);
    expect_different(RESULT, BASELINE, "pass after the second ARM against the baseline");
    for (int index = 0; index < 256; index++)
      captures[CAPTURE_WORK][index] = index < 256 - rearm_words ? captures[CAPTURE_B][index + rearm_words]
                                                                : captures[CAPTURE_A][index - 256 + rearm_words];
    load_taps(START);
    armed_capture(CAPTURE_WORK);
    full_pass(REFERENCE);
    expect_equal(RESULT, REFERENCE, "second ARM against one capture of the same 256 words");

    note("PUBLISH while a publish runs is ignored");
    load_taps(START);
    publish(1'b1);
    load_taps(OTHER);
    dones = publish_done_count;
    post(CMD_PUBLISH, 6'd0, 48'd0);
    post(CMD_PUBLISH, 6'd0, 48'd1);
    flush(taken);
    post(CMD_PUBLISH, 6'd0, 48'd1, taken + 30);
    flush(taken);
    wait_cycles(300);
    if (publish_done_count != dones + 1)
      fail($sformatf("%0d publishes completed, expected 1", publish_done_count - dones));
    read_bank(1'b0, RESULT);
    expect_equal(RESULT, OTHER, "bank 0 of the first PUBLISH");
    read_bank(1'b1, RESULT);
    expect_equal(RESULT, START, "bank 1 after PUBLISH during a publish");
  endtask

  // ------------------------------------------------------------------
  // ABORT

  task automatic test_abort();
    longint start;
    longint taken;
    longint abort_edge;
    longint psums;
    int firsts;
    int dones;
    int publishes;

    setup(1'b0);
    note("capture and pass under cmd_op = ABORT with cmd_valid low");
    idle_op = CMD_ABORT;
    armed_capture(CAPTURE_A);
    dones = pass_done_count;
    psums = psum_total;
    publishes = publish_done_count;
    post(CMD_PASS, 6'd0, pass_word(1));
    flush(start);
    post(CMD_PUBLISH, 6'd0, 48'd1, start + MID_PASS_PUBLISH);
    busy_from = start + 2;
    busy_until = start + PASS_CYCLES;
    flush(taken);
    wait_publish(publishes);
    read_bank(1'b1, MIDDLE);
    finish_pass(start, dones, psums, BASELINE);
    expect_different(MIDDLE, START, "taps published in block 7 against the start taps");
    expect_different(BASELINE, MIDDLE, "taps after the pass against those in block 7");
    idle_op = CMD_NOP;

    note("ABORT during a capture");
    // Words 0 to 127 repeat the baseline capture, so the buffer holds the baseline capture
    // again if nothing is written after the abort.
    for (int index = 0; index < 256; index++)
      captures[CAPTURE_WORK][index] = captures[index < 128 ? CAPTURE_A : CAPTURE_B][index];
    firsts = capture_first_count;
    dones = capture_done_count;
    send(CMD_ARM, 6'd0, 48'd0);
    capture(CAPTURE_WORK);
    wait (capture_first_count > firsts);
    post(CMD_ABORT, 6'd0, 48'd0, capture_first_cycle + 250);
    flush(abort_edge);
    wait_cycles(3);
    if (status_busy !== 1'b0)
      fail("status_busy high 3 cycles after ABORT during a capture");
    wait_capture_sent();
    if (capture_first_count != firsts + 1 || capture_done_count != dones)
      fail($sformatf("after ABORT: %0d first and %0d done pulses, expected 1 and 0",
                     capture_first_count - firsts, capture_done_count - dones));
    expect_idle(20, "after ABORT during a capture");

    note("ABORT during a pass, with a publish running and errors queued");
    load_taps(START);
    publishes = publish_done_count;
    dones = pass_done_count;
    post(CMD_PASS, 6'd0, pass_word(1));
    flush(start);
    post(CMD_PUBLISH, 6'd0, 48'd1, start + MID_PASS_PUBLISH);
    post(CMD_ABORT, 6'd0, 48'd0, start + MID_PASS_ABORT);
    psum_quiet_from = start + MID_PASS_ABORT + 1;
    // A publish writes 64 words to a single-port memory, so it is still running 40 cycles
    // after the abort and keeps status_busy high.
    busy_from = start + 2;
    busy_until = start + MID_PASS_ABORT + 40;
    flush(abort_edge);
    wait (publish_done_count > publishes || observed_cycle > abort_edge + 300);
    busy_until = -1;
    if (publish_done_count != publishes + 1)
      fail("publish running at ABORT did not complete");
    else
      note($sformatf("publish completed %0d cycles after ABORT", publish_done_cycle - abort_edge));
    wait_cycles(1);
    if (status_busy !== 1'b0)
      fail("status_busy high after the publish that ran at ABORT");
    read_bank(1'b1, RESULT);
    expect_equal(RESULT, MIDDLE, "publish that ran at ABORT against the same point of the baseline");
    send(CMD_ABORT, 6'd0, 48'd0);
    expect_idle(2000, "after ABORT during a pass");
    if (pass_done_count != dones)
      fail("status_pass_done of a pass cut by ABORT");
    psum_quiet_from = NEVER;
    publish(1'b0);
    read_bank(1'b0, RESULT);
    expect_equal(RESULT, MIDDLE, "working taps 2000 cycles after ABORT");

    note("pass after ABORT: empty error queue, buffer as before the cut capture");
    load_taps(START);
    full_pass(RESULT);
    expect_equal(RESULT, BASELINE, "pass after ABORT against the pass under the ABORT opcode");
  endtask

  // ------------------------------------------------------------------
  // ABORT in the last cycles of a pass, then PASS at once

  localparam int SWEEP = 12;

  task automatic test_abort_end();
    int reference_of [SWEEP];
    longint start;
    longint abort_edge;
    longint new_start;
    longint psums;
    int dones;
    int publishes;
    int references = 0;

    setup();
    note("baseline pass");
    full_pass(BASELINE);

    for (int ahead = 1; ahead <= SWEEP; ahead++) begin
      load_taps(START);
      post(CMD_PASS, 6'd0, pass_word(1));
      flush(start);
      abort_edge = start + pass_length - ahead;
      new_start = abort_edge + 1;
      post(CMD_ABORT, 6'd0, 48'd0, abort_edge);
      post(CMD_PASS, 6'd0, pass_word(1), new_start);
      post(CMD_PUBLISH, 6'd0, 48'd1, new_start + 1);
      wait_until(new_start);
      dones = pass_done_count;
      publishes = publish_done_count;
      psums = psum_total;
      busy_from = new_start + 2;
      busy_until = new_start + pass_length;
      wait_until(new_start + 300);
      if (publish_done_count != publishes + 1)
        fail("PUBLISH at the start of the new pass did not complete");
      wait (pass_done_count > dones || observed_cycle > new_start + pass_length + 200);
      busy_until = -1;
      if (pass_done_count != dones + 1) begin
        fail($sformatf("ABORT %0d cycles before status_pass_done: the new pass gave %0d pass ends",
                       ahead, pass_done_count - dones));
        return;
      end
      if (pass_done_cycle - new_start != pass_length)
        fail($sformatf("ABORT %0d cycles before status_pass_done: the new pass ended after %0d cycles, expected %0d",
                       ahead, pass_done_cycle - new_start, pass_length));
      if (psum_total - psums != 256)
        fail($sformatf("ABORT %0d cycles before status_pass_done: the new pass gave %0d partial sums, expected 256",
                       ahead, psum_total - psums));
      publish(1'b0);
      read_bank(1'b0, SWEEP_RESULTS + ahead - 1);
      read_bank(1'b1, SWEEP_TAPS + ahead - 1);
      note($sformatf("ABORT %0d cycles before status_pass_done, PASS in the next cycle: pass of %0d cycles",
                     ahead, pass_done_cycle - new_start));
    end

    // one reference pass for every distinct state at the abort
    foreach (reference_of[index])
      reference_of[index] = -1;
    for (int ahead = 0; ahead < SWEEP; ahead++) begin
      if (reference_of[ahead] >= 0)
        continue;
      references++;
      load_taps(SWEEP_TAPS + ahead);
      full_pass(REFERENCE);
      for (int other = ahead; other < SWEEP; other++)
        if (count_differences(SWEEP_TAPS + other, SWEEP_TAPS + ahead) == 0) begin
          reference_of[other] = ahead;
          expect_equal(SWEEP_RESULTS + other, REFERENCE,
                       $sformatf("pass after ABORT %0d cycles before its end", other + 1));
        end
    end
    note($sformatf("%0d distinct tap states at the abort", references));
  endtask

  // ------------------------------------------------------------------
  // errors while no pass runs

  task automatic test_idle_errors();
    setup();
    note("baseline pass");
    full_pass(BASELINE);
    note("two error words while idle, then the same pass");
    load_taps(START);
    extra_errors = 2;
    wait_cycles(20);
    full_pass(RESULT);
    expect_equal(RESULT, BASELINE, "pass after errors sent while idle");
  endtask

  // ------------------------------------------------------------------
  // errors just after an ABORT, while no pass runs

  // One error word in each of the first 9 cycles after an ABORT, then the first three blocks
  // of a pass: a word taken into the queue would take the place of e[0] at the first G slot,
  // and the partial sums of the second block would differ from the baseline's. Later words
  // are the subject of the run idle_errors.
  task automatic test_abort_errors();
    longint abort_edge;
    longint start;
    longint psums;

    setup();
    note("baseline pass");
    full_pass(BASELINE);
    baseline_trace = psum_trace;

    for (int delay = 0; delay <= 8; delay++) begin
      bit same;
      load_taps(START);
      send(CMD_ABORT, 6'd0, 48'd0);
      abort_edge = last_abort_edge;
      wait_until(abort_edge + delay);
      extra_errors = 1;
      wait_cycles(30);
      if (extra_errors != 0)
        fail("the error word after ABORT was not sent");
      psums = psum_total;
      post(CMD_PASS, 6'd0, pass_word(1));
      flush(start);
      wait (psum_total >= psums + 48);
      send(CMD_ABORT, 6'd0, 48'd0);
      expect_idle(40, "after the ABORT of a partial pass");
      same = 1'b1;
      for (int sample = 0; sample < 48 && same; sample++)
        if (psum_trace[sample] !== baseline_trace[sample]) begin
          fail($sformatf("error word %0d cycles after ABORT: partial sum %0d is %h, expected %h", delay, sample,
                         psum_trace[sample], baseline_trace[sample]));
          same = 1'b0;
        end
      if (same)
        note($sformatf("error word %0d cycles after ABORT ignored: 48 partial sums as in the baseline", delay));
    end
  endtask

  // ------------------------------------------------------------------
  // errors just after an ABORT, with a new pass started at once

  // Words with err_valid high at the edge that takes ABORT and at the next 10 edges are
  // dropped, also once a PASS in that time has started a pass.
  localparam int DRAIN_EDGES = 10;
  localparam int WINDOW_PSUMS = 32;
  localparam int WINDOW_CASES = 16;

  typedef enum {
    WORDS_DROPPED,
    WORDS_TAKEN,
    WORDS_REFERENCE
  } window_outcome_t;

  logic [47:0] reference_trace [256];

  // Count the partial sums in [first, last] that differ from the baseline or the reference.
  function automatic int trace_differences(int first, int last, bit against_reference);
    int count = 0;
    for (int sample = first; sample <= last; sample++)
      if (psum_trace[sample] !== (against_reference ? reference_trace[sample] : baseline_trace[sample]))
        count++;
    return count;
  endfunction

  // Each case cuts a pass after its fourth partial sum, while the error queue holds words,
  // sends PASS a few edges after the ABORT edge and error words at given edges after it, and
  // keeps the first two blocks of the new pass. A word taken into the queue would be used at
  // the first G slot in place of the pass's own e[0], so the partial sums of the second block
  // would change. The reference sends the same word at edge 30, after the window and ahead of
  // the pass's own errors, so a word taken at edge 11 must give exactly the reference.
  task automatic test_abort_pass_errors();
    int pass_offset [WINDOW_CASES];
    int word_edge [WINDOW_CASES];
    int word_count [WINDOW_CASES];
    window_outcome_t outcome [WINDOW_CASES];
    longint start;
    longint abort_edge;
    longint taken;
    longint psums;

    // cases: PASS edge, first word edge and word count, all after the ABORT edge
    pass_offset[0] = 1;
    word_edge[0] = 30;
    word_count[0] = 1;
    outcome[0] = WORDS_REFERENCE;
    for (int edge_index = 0; edge_index <= DRAIN_EDGES; edge_index++) begin
      pass_offset[edge_index + 1] = 1;
      word_edge[edge_index + 1] = edge_index;
      word_count[edge_index + 1] = 1;
      outcome[edge_index + 1] = WORDS_DROPPED;
    end
    pass_offset[12] = 1;
    word_edge[12] = 0;
    word_count[12] = DRAIN_EDGES + 1;
    outcome[12] = WORDS_DROPPED;
    pass_offset[13] = DRAIN_EDGES;
    word_edge[13] = DRAIN_EDGES;
    word_count[13] = 1;
    outcome[13] = WORDS_DROPPED;
    pass_offset[14] = 1;
    word_edge[14] = DRAIN_EDGES + 1;
    word_count[14] = 1;
    outcome[14] = WORDS_TAKEN;
    pass_offset[15] = DRAIN_EDGES;
    word_edge[15] = DRAIN_EDGES + 1;
    word_count[15] = 1;
    outcome[15] = WORDS_TAKEN;

    setup();
    extra_fixed = 1'b1;
    extra_word = {18'(signed'($urandom_range(0, 1 << 16)) - (1 << 15)), 18'(signed'($urandom_range(0, 1 << 16)) - (1 << 15))};

    note($sformatf("baseline: the first %0d partial sums of a pass started while idle", WINDOW_PSUMS));
    psums = psum_total;
    post(CMD_PASS, 6'd0, pass_word(1));
    flush(start);
    wait (psum_total >= psums + WINDOW_PSUMS);
    send(CMD_ABORT, 6'd0, 48'd0);
    expect_idle(40, "after the ABORT of the baseline");
    baseline_trace = psum_trace;

    for (int index = 0; index < WINDOW_CASES; index++) begin
      string what;
      int block_0_changes;
      int block_1_changes;
      int reference_changes;

      if (word_count[index] == 1)
        what = $sformatf("PASS at edge %0d, error word at edge %0d", pass_offset[index], word_edge[index]);
      else
        what = $sformatf("PASS at edge %0d, error words at edges %0d to %0d", pass_offset[index], word_edge[index],
                         word_edge[index] + word_count[index] - 1);

      // cut a pass with words in the queue
      load_taps(START);
      psums = psum_total;
      post(CMD_PASS, 6'd0, pass_word(1));
      flush(start);
      wait (psum_total >= psums + 4);
      abort_edge = last_psum_cycle + 24;
      post(CMD_ABORT, 6'd0, 48'd0, abort_edge);
      post(CMD_PASS, 6'd0, pass_word(1), abort_edge + pass_offset[index]);
      psums = psum_total;

      // an error word reaches the pin two negative edges after it is requested
      wait_until(abort_edge + word_edge[index] - 2);
      extra_errors = word_count[index];
      flush(taken);
      wait (psum_total >= psums + WINDOW_PSUMS || observed_cycle > abort_edge + 3 * BLOCK_CYCLES);
      if (psum_total - psums < WINDOW_PSUMS) begin
        fail($sformatf("%s: %0d partial sums, expected %0d", what, psum_total - psums, WINDOW_PSUMS));
        return;
      end
      send(CMD_ABORT, 6'd0, 48'd0);
      if (extra_errors != 0 || extra_last_edge != abort_edge + word_edge[index] + word_count[index] - 1)
        fail($sformatf("%s: bench error, the last word went at edge %0d after the ABORT edge", what,
                       extra_last_edge - abort_edge));

      // compare the two blocks of the new pass
      block_0_changes = trace_differences(0, 15, 1'b0);
      block_1_changes = trace_differences(16, WINDOW_PSUMS - 1, 1'b0);
      case (outcome[index])
        WORDS_REFERENCE: begin
          reference_trace = psum_trace;
          if (block_0_changes != 0 || block_1_changes == 0)
            fail($sformatf("%s: %0d and %0d partial sums of blocks 0 and 1 differ from the baseline, expected 0 and some",
                           what, block_0_changes, block_1_changes));
          else
            note($sformatf("%s: reference, %0d partial sums of block 1 differ from the baseline", what, block_1_changes));
        end
        WORDS_DROPPED: begin
          if (block_0_changes + block_1_changes != 0)
            fail($sformatf("%s: %0d of %0d partial sums differ from the baseline, expected the words dropped", what,
                           block_0_changes + block_1_changes, WINDOW_PSUMS));
          else
            note($sformatf("%s: dropped, %0d partial sums as in the baseline", what, WINDOW_PSUMS));
        end
        WORDS_TAKEN: begin
          reference_changes = trace_differences(0, WINDOW_PSUMS - 1, 1'b1);
          if (block_1_changes == 0 || reference_changes != 0)
            fail($sformatf("%s: %0d partial sums differ from the baseline and %0d from the reference, expected the word taken",
                           what, block_1_changes, reference_changes));
          else
            note($sformatf("%s: taken, %0d partial sums as with the word at edge 30", what, WINDOW_PSUMS));
        end
      endcase
    end
    extra_fixed = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // status_fault

  // These faults are forced by breaking the error loop or the publish timing on purpose, and
  // the design's own assertions report them. The assertions are off around each forced fault
  // only. Verilator ignores the scope of $assertoff and switches every assertion.
  task automatic forced_fault_end();
    send(CMD_ABORT, 6'd0, 48'd0);
    errors_withheld = 1'b0;
    extra_errors = 0;
    wait_cycles(20);
    $asserton(0, dut);
  endtask

  task automatic expect_fault_rise(longint earliest, longint latest, string what);
    wait (status_fault === 1'b1 || observed_cycle > latest);
    if (status_fault !== 1'b1)
      fail($sformatf("%s: status_fault still 0 %0d cycles after the pass start", what, latest - last_pass_edge));
    else if (observed_cycle < earliest)
      fail($sformatf("%s: status_fault set in cycle %0d, before %0d", what, observed_cycle, earliest));
    else
      note($sformatf("%s: status_fault set %0d cycles after the pass start", what, observed_cycle - last_pass_edge));
  endtask

  task automatic clear_fault();
    reset_partition();
    fault_allowed = 1'b0;
    note("status_fault 0 after core_rst");
  endtask

  task automatic forced_fault_start();
    load_matrix();
    load_taps(START);
    armed_capture(CAPTURE_A);
    $assertoff(0, dut);
    fault_allowed = 1'b1;
  endtask

  task automatic test_fault();
    longint start;

    reset_partition();
    note("errors withheld: empty error queue at the first G slot");
    forced_fault_start();
    errors_withheld = 1'b1;
    post(CMD_PASS, 6'd0, pass_word(1));
    flush(start);
    expect_fault_rise(start + 3 * 32, start + 400, "errors withheld");
    forced_fault_end();

    note("status_fault sticky through ABORT, a pass, smp_rst and a capture");
    post(CMD_PASS, 6'd0, pass_word(1));
    flush(start);
    wait_until(start + 3000);
    send(CMD_ABORT, 6'd0, 48'd0);
    smp_rst = 1'b1;
    repeat (SMP_RESET_CYCLES) @(negedge smp_clk);
    smp_rst = 1'b0;
    wait_cycles(20);
    armed_capture(CAPTURE_A);
    publish(1'b1);
    if (status_fault !== 1'b1)
      fail("status_fault cleared without core_rst");
    clear_fault();

    note("error queue overflow");
    forced_fault_start();
    post(CMD_PASS, 6'd0, pass_word(1));
    flush(start);
    wait_until(start + 300);
    extra_errors = 6;
    expect_fault_rise(start + 300, start + 320, "six error words in a row");
    forced_fault_end();
    clear_fault();

    note("publish still running at the first update of a pass");
    forced_fault_start();
    post(CMD_PASS, 6'd0, pass_word(1));
    flush(start);
    post(CMD_PUBLISH, 6'd0, 48'd0, start + BLOCK_CYCLES - 280);
    expect_fault_rise(start + BLOCK_CYCLES - 280, start + BLOCK_CYCLES, "publish across the first update");
    forced_fault_end();
    clear_fault();

    // The first G slots and the first updates of a pass lie in its first two blocks.
    note("two blocks of a normal pass after the reset");
    load_matrix();
    load_taps(START);
    armed_capture(CAPTURE_A);
    post(CMD_PASS, 6'd0, pass_word(1));
    flush(start);
    wait_until(start + 2 * BLOCK_CYCLES + 100);
    send(CMD_ABORT, 6'd0, 48'd0);
    wait_cycles(20);
    if (status_fault !== 1'b0)
      fail("status_fault set in a normal pass after the reset");
  endtask

  // ------------------------------------------------------------------
  // run selection

  task automatic run_test(string name);
    case (name)
      "guards": test_guards();
      "abort": test_abort();
      "abort_end": test_abort_end();
      "idle_errors": test_idle_errors();
      "abort_errors": test_abort_errors();
      "abort_pass_errors": test_abort_pass_errors();
      "fault": test_fault();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 12);

    scan_en = 1'b0;
    scan_in = '0;
    core_rst = 1'b1;
    smp_rst = 1'b1;
    tap_capture = 1'b0;
    tap_data = '0;
    cmd_valid = 1'b0;
    cmd_op = CMD_NOP;
    cmd_addr = '0;
    cmd_data = '0;
    err_valid = 1'b0;
    err_data = '0;
    readback_req = 1'b0;
    readback_bank = 1'b0;
    readback_addr = '0;
    foreach (error_pipe[stage])
      error_pipe[stage].valid = 1'b0;
    foreach (readback_history_valid[stage])
      readback_history_valid[stage] = 1'b0;

    make_state();
    note($sformatf("test %s seed %0d, core_clk %0.4f ns, smp_clk %0.4f ns", test_name, seed, core_period, smp_period));
    run_test(test_name);
    finish_run();
  end

  // watchdog
  initial begin
    int limit_us;
    limit_us = 1000;
    void'($value$plusargs("timeout_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
    finish_run();
  end

  task automatic finish_run();
    note($sformatf("%0d core cycles, %0d partial sums, %0d errors", core_cycle, psum_total, failures));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
