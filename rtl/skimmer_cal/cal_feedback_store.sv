// Feedback sample store

module cal_feedback_store
  import skimmer_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        capture_enable,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_sample_valid,
  input  logic [31:0] word_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  output logic        first_written,
  output logic        window_done,
  output logic        window_gap
);

  logic        write_word;
  logic [9:0]  word_count;
  logic [8:0]  write_address;
  logic        gap_seen;
  logic [8:0]  macro_address;
  logic [1:0]  macro_enable;
  logic        read_select;
  logic [31:0] macro_data [2];

  // Word 0 restarts the window wherever the count stands; words past the
  // 512th are dropped until the next word 0.
  assign write_word = word_valid && capture_enable && (word_first || word_count < 10'(FB_WINDOW));
  assign write_address = word_first ? 9'd0 : word_count[8:0];

  always_ff @(posedge core_clk) begin
    if (core_rst || !capture_enable) begin
      word_count <= 10'(FB_WINDOW);
      gap_seen <= 1'b0;
      first_written <= 1'b0;
      window_done <= 1'b0;
      window_gap <= 1'b0;
    end else begin
      first_written <= write_word && word_first;
      window_done <= write_word && write_address == 9'(FB_WINDOW - 1);
      window_gap <= write_word && (gap_seen || !word_sample_valid);
      if (write_word) begin
        word_count <= 10'(write_address) + 10'd1;
        gap_seen <= (gap_seen && !word_first) || !word_sample_valid;
      end
    end
  end

  // write word j to macro j / 256
  assign macro_address = write_word ? write_address : read_address;
  assign macro_enable[0] = (write_word || read_enable) && !macro_address[8];
  assign macro_enable[1] = (write_word || read_enable) && macro_address[8];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_select <= 1'b0;
    end else if (read_enable && !write_word) begin
      read_select <= read_address[8];
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    feedback_ram u_ram (
      .clock        (core_clk),
      .chip_enable  (macro_enable[m]),
      .write_enable (write_word),
      .address      (macro_address[7:0]),
      .write_data   (word_data),
      .read_data    (macro_data[m])
    );
  end

  assign read_data = read_select ? macro_data[1] : macro_data[0];

`ifndef SYNTHESIS
  // Arm the checks at the first reset, since the state before it is arbitrary
  bit checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_rst === 1'b1)
      checks_armed <= 1'b1;
  end

  // check that captures and passes never overlap
  always_ff @(posedge core_clk) begin
    if (checks_armed && core_rst === 1'b0) begin
      assert (!(write_word && read_enable));
    end
  end
`endif

endmodule
