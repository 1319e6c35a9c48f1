// Scan shift testbench

`timescale 1ns / 10ps

module scan_shift_tb;

  import scan_shift_level_pkg::*;

  localparam realtime PERIOD = 10.0;
  localparam int MAX_CYCLES = 8192;

  logic clock = 1'b0;
  logic scan_enable = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  logic [SCAN_PORTS-1:0] scan_out;
  logic [SCAN_PORTS-1:0] pattern [MAX_CYCLES];

  string pattern_file;
  string response_file;
  int cycles;
  int response;

  scan_shift_dut u_dut (
    .clock       (clock),
    .scan_enable (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan shift: +pattern=FILE, +response=FILE and +cycles=N are needed");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift: %0d cycles asked for, at most %0d", cycles, MAX_CYCLES);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "scan shift: cannot write %s", response_file);
    end

    // Shift the whole pattern with the scan enable held high
    // Each bit is set up while the clock is low and scan_out is read half a period after the edge.
    scan_enable = 1'b1;
    $display("scan shift: %0d cycles into %0d chains", cycles, SCAN_PORTS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      @(posedge clock);
      @(negedge clock);
      $fdisplay(response, "%b", scan_out);
      if (cycle % 256 == 255) begin
        $display("scan shift: %0d cycles done", cycle + 1);
      end
    end

    $fclose(response);
    $display("scan shift: response written to %s", response_file);
    $finish;
  end

endmodule
