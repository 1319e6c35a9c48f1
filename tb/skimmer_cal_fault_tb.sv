// Forced partition fault around the top-level testbench

`timescale 1ns / 1ps

// The top's ports cannot raise a partition fault, so this wrapper forces one from outside.
// During the first pass of skimmer_cal_tb's test "fault" it holds err_valid of u_group3 low,
// which leaves that partition's error queue empty at every G slot. The run belongs to the
// project's own regression only, because it forces a port inside the design.
module skimmer_cal_fault_tb;

  localparam int FAULTED = 3;

  skimmer_cal_tb bench ();

  // The design's error-loop assertions fire on the forced fault, so they are off for that
  // pass only.
  initial begin
    #1;
    if (bench.test_name == "fault")
      force_fault();
    else
      bench.note("the wrapper forces a fault in the test fault only");
  end

  task automatic force_fault();
    logic [7:0] faults;
    wait (bench.core_rst_n === 1'b1);
    @(posedge bench.dut.u_group3.psum_valid);
    bench.note($sformatf("forcing err_valid of u_group%0d low for the rest of the pass", FAULTED));
    $assertoff(0, bench.dut.u_group3);
    force bench.dut.u_group3.err_valid = 1'b0;
    @(posedge bench.dut.u_group3.status_pass_done);
    release bench.dut.u_group3.err_valid;
    repeat (20) @(posedge bench.core_clk);
    $asserton(0, bench.dut.u_group3);

    faults = collect_faults();
    if (faults !== 8'b1 << FAULTED)
      bench.fail($sformatf("status_fault of the partitions is %b after the forced fault, expected only u_group%0d",
                           faults, FAULTED));
    else
      bench.note($sformatf("status_fault set in u_group%0d only", FAULTED));

    // sticky until the core reset
    wait (bench.core_rst_n === 1'b0);
    faults = collect_faults();
    if (faults !== 8'b1 << FAULTED)
      bench.fail($sformatf("status_fault of the partitions is %b before core_rst_n, expected only u_group%0d",
                           faults, FAULTED));
    wait (bench.core_rst_n === 1'b1);
    repeat (20) @(posedge bench.core_clk);
    faults = collect_faults();
    if (faults !== 8'b0)
      bench.fail($sformatf("status_fault of the partitions is %b after core_rst_n", faults));
    else
      bench.note("status_fault clear in every partition after core_rst_n");
  endtask

  function automatic logic [7:0] collect_faults();
    return {bench.dut.u_group7.status_fault, bench.dut.u_group6.status_fault, bench.dut.u_group5.status_fault,
            bench.dut.u_group4.status_fault, bench.dut.u_group3.status_fault, bench.dut.u_group2.status_fault,
            bench.dut.u_group1.status_fault, bench.dut.u_group0.status_fault};
  endfunction

endmodule
