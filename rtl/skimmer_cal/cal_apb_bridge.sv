// APB bridge into core_clk

module cal_apb_bridge (
  input  logic        pclk,
  input  logic        apb_rst,
  input  logic        presetn,
  input  logic        core_rst_in_pclk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  output logic        request_toggle,
  output logic [9:0]  request_word,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        ack_toggle,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        interrupt
);

  logic        ack_sync;
  logic        waiting;
  logic        ready_q;
  logic        error_q;
  logic [31:0] read_q;
  logic        access;
  logic        interrupt_sync;

  sync_2ff u_ack_sync (
    .clock    (pclk),
    .reset    (1'b0),
    .data_in  (ack_toggle),
    .data_out (ack_sync)
  );

  sync_2ff #(
    .WIDTH        (1),
    .RESET_ENABLE (1'b1)
  ) u_interrupt_sync (
    .clock    (pclk),
    .reset    (apb_rst),
    .data_in  (interrupt),
    .data_out (interrupt_sync)
  );

  assign access = psel && penable && !ready_q;

  // One request toggle per access. Address and write data stay in their
  // registers until the core answers, so the toggle qualifies them. An
  // access meets a core in reset with an error and never reaches it.
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      waiting <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      read_q <= '0;
      request_toggle <= 1'b0;
      request_word <= '0;
      request_write <= 1'b0;
      request_data <= '0;
    end else begin
      ready_q <= 1'b0;
      if (waiting) begin
        if (ack_sync == request_toggle) begin
          waiting <= 1'b0;
          ready_q <= 1'b1;
          error_q <= response_error;
          read_q <= response_data;
        end else if (core_rst_in_pclk) begin
          waiting <= 1'b0;
          ready_q <= 1'b1;
          error_q <= 1'b1;
          read_q <= '0;
        end
      end else if (access) begin
        if (core_rst_in_pclk || ack_sync != request_toggle) begin
          ready_q <= 1'b1;
          error_q <= 1'b1;
          read_q <= '0;
        end else begin
          waiting <= 1'b1;
          request_toggle <= ~request_toggle;
          request_word <= paddr[11:2];
          request_write <= pwrite;
          request_data <= pwdata;
        end
      end
    end
  end

  // Force the outputs low while presetn is low, ahead of the reset
  // synchronizer, as the APB reset state requires.
  assign pready = ready_q && presetn;
  assign pslverr = error_q && presetn;
  assign prdata = read_q & {32{presetn}};
  assign irq = interrupt_sync && presetn;

endmodule
