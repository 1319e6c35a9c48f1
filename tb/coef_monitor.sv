// Coefficient port monitor

`timescale 1ns / 1ps

module coef_monitor (
  input logic core_clk,
  input logic core_rst_n,
  input logic [63:0] coef_data,
  input logic coef_valid,
  input logic coef_ready
);

  localparam int MAX_STREAMS = 64;
  localparam int WORDS = 512;
  localparam int RESET_GRACE = 16;

  // stream store, read by the test sequences
  logic [63:0] stream_words [MAX_STREAMS][WORDS];
  longint stream_first_cycle [MAX_STREAMS];
  longint stream_last_cycle [MAX_STREAMS];
  int stream_count = 0;

  // set by the test sequences: coef_valid must stay low
  bit quiet = 1'b1;
  string quiet_reason = "before any capture with passes";

  longint cycle = 0;
  longint reset_cycle = -1000;
  int word_index = 0;
  int cut_streams = 0;
  int errors = 0;
  bit in_reset = 1'b0;
  bit held = 1'b0;
  logic [63:0] held_data = '0;
  longint presented_cycle = 0;
  bit presented = 1'b0;

  task automatic report(string text);
    errors++;
    $display("BENCH ERROR %0t (core cycle %0d): coefficient port: %s", $realtime, cycle, text);
    $error("coefficient port check failed");
  endtask

  always @(posedge core_clk) begin
    cycle++;

    // restart framing on every core reset
    if (!core_rst_n) begin
      if (!in_reset) begin
        reset_cycle = cycle;
        if (word_index != 0)
          cut_streams++;
      end
      in_reset = 1'b1;
      word_index = 0;
      held = 1'b0;
      presented = 1'b0;
    end
    else begin
      in_reset = 1'b0;
    end

    if (cycle - reset_cycle > RESET_GRACE) begin

      // valid must stay low while no publish can have completed
      if (coef_valid === 1'b1 && quiet)
        report($sformatf("coef_valid high %s (data %h)", quiet_reason, coef_data));
      if (coef_valid !== 1'b0 && coef_valid !== 1'b1)
        report("coef_valid unknown");

      // a presented word holds until taken
      if (held && !in_reset) begin
        if (coef_valid !== 1'b1)
          report("coef_valid fell before the word was taken");
        else if (coef_data !== held_data)
          report($sformatf("coef_data changed while stalled: %h then %h", held_data, coef_data));
      end

      if (coef_valid === 1'b1 && !quiet && !in_reset) begin
        if (word_index == 0 && !presented) begin
          presented_cycle = cycle;
          presented = 1'b1;
        end
        if (coef_ready === 1'b1) begin
          check_word(coef_data);
          stream_words[stream_count % MAX_STREAMS][word_index] = coef_data;
          if (word_index == 0)
            stream_first_cycle[stream_count % MAX_STREAMS] = presented_cycle;
          if (word_index == WORDS - 1) begin
            stream_last_cycle[stream_count % MAX_STREAMS] = cycle;
            stream_count++;
            word_index = 0;
            presented = 1'b0;
          end
          else begin
            word_index++;
          end
          held = 1'b0;
        end
        else begin
          held = 1'b1;
          held_data = coef_data;
        end
      end
      else begin
        held = 1'b0;
      end
    end
  end

  // word format and stream order
  task automatic check_word(logic [63:0] word);
    int chain;
    int tap;
    chain = word_index / 8;
    tap = word_index % 8;
    if (word[62:57] !== 6'd0)
      report($sformatf("word %0d: bits 62:57 are %b, not zero", word_index, word[62:57]));
    if (word[56:51] !== chain[5:0] || word[50:48] !== tap[2:0])
      report($sformatf("word %0d: chain %0d tap %0d, expected chain %0d tap %0d (data %h)",
                       word_index, word[56:51], word[50:48], chain, tap, word));
    if (word[63] !== (word_index == 0)) begin
      report($sformatf("word %0d: first-word flag is %b", word_index, word[63]));
      if (word[63] === 1'b1) begin
        word_index = 0;
        presented_cycle = cycle;
      end
    end
  endtask

endmodule
