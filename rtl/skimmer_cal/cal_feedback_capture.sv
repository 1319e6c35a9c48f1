// Feedback capture

module cal_feedback_capture
  import skimmer_pkg::*;
(
  input  logic        fb_clk,
  input  logic        fb_rst,
  input  logic        core_rst_in_fb,
  input  logic [31:0] fb_data,
  input  logic        fb_valid,
  input  logic        capture_level,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  output logic        word_valid,
  output logic        word_first,
  output logic        word_sample_valid,
  output logic [31:0] word_data,
  output logic [15:0] fb_position,
  output logic        feedback_idle
);

  localparam int WORD_BITS = 34;

  logic [31:0]          data_in;
  logic                 valid_in;
  logic                 level_sync;
  logic                 level_prev;
  logic                 window_active;
  logic [8:0]           window_index;
  logic [15:0]          sample_count;
  logic [15:0]          window_position;
  logic                 fifo_valid;
  logic [WORD_BITS-1:0] fifo_data;
  logic [WORD_BITS-1:0] fifo_word;
  logic                 word_loaded;
  logic                 window_active_in_core;

  // register the port at the pins
  always_ff @(posedge fb_clk) begin
    if (fb_rst) begin
      data_in <= '0;
      valid_in <= 1'b0;
    end else begin
      data_in <= fb_data;
      valid_in <= fb_valid;
    end
  end

  // count fb_clk cycles since reset
  always_ff @(posedge fb_clk) begin
    if (fb_rst) begin
      sample_count <= '0;
    end else begin
      sample_count <= sample_count + 16'd1;
    end
  end

  sync_2ff #(
    .WIDTH        (1),
    .RESET_ENABLE (1'b1)
  ) u_level_sync (
    .clock    (fb_clk),
    .reset    (fb_rst),
    .data_in  (capture_level),
    .data_out (level_sync)
  );

  // Open the window on a rising edge of the capture level. The previous level
  // resets high, so a level that is already high when the reset ends opens
  // no window halfway through a capture.
  always_ff @(posedge fb_clk) begin
    if (fb_rst || core_rst_in_fb) begin
      level_prev <= 1'b1;
      window_active <= 1'b0;
      window_index <= '0;
      window_position <= '0;
    end else begin
      level_prev <= level_sync;
      if (!window_active) begin
        if (level_sync && !level_prev) begin
          window_active <= 1'b1;
          window_index <= '0;
        end
      end else begin
        window_index <= window_index + 9'd1;
        if (window_index == 9'(FB_WINDOW - 1)) begin
          window_active <= 1'b0;
        end
        if (window_index == '0) begin
          window_position <= sample_count;
        end
      end
    end
  end

  // Push every window cycle, valid or not. The core side drains up to one
  // word a core cycle, 2.75 words per fb_clk cycle, so the FIFO never fills.
  async_fifo #(
    .WIDTH      (WORD_BITS),
    .DEPTH_BITS (3)
  ) u_fifo (
    .test_enable    (scan_en),
    .write_clock    (fb_clk),
    .write_reset    (fb_rst),
    .write_valid    (window_active),
    .write_data     ({window_index == '0, valid_in, data_in}),
    .read_clock     (core_clk),
    .read_reset     (core_rst),
    .read_valid     (fifo_valid),
    .read_ready     (1'b1),
    .read_data      (fifo_data)
  );

  // register each word on the core side
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      word_loaded <= 1'b0;
      fifo_word <= '0;
    end else begin
      word_loaded <= fifo_valid;
      if (fifo_valid) begin
        fifo_word <= fifo_data;
      end
    end
  end

  assign word_valid = word_loaded;
  assign word_first = fifo_word[33];
  assign word_sample_valid = fifo_word[32];
  assign word_data = fifo_word[31:0];

  // Take the window position when its first word leaves the FIFO. It was
  // written on the same fb_clk edge as that word, so the FIFO pointers
  // qualify it and it holds until the next window.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fb_position <= '0;
    end else if (word_loaded && fifo_word[33]) begin
      fb_position <= window_position;
    end
  end

  sync_2ff #(
    .WIDTH        (1),
    .RESET_ENABLE (1'b1)
  ) u_window_sync (
    .clock    (core_clk),
    .reset    (core_rst),
    .data_in  (window_active),
    .data_out (window_active_in_core)
  );

  assign feedback_idle = !window_active_in_core && !fifo_valid && !word_loaded;

endmodule
