// Pass-through latency checker

`timescale 1ns / 1ps

module pass_through_checker (
  input logic smp_clk,
  input logic [2047:0] pt_in,
  input logic [2047:0] pt_out
);

  logic [2047:0] delayed [2];
  int edges = 0;
  int checks = 0;
  int mismatches = 0;

  // compare with the word sampled two edges earlier
  always @(posedge smp_clk) begin
    if (edges >= 2) begin
      checks++;
      if (pt_out !== delayed[1]) begin
        mismatches++;
        if (mismatches <= 5) begin
          for (int bit_index = 0; bit_index < 2048; bit_index++) begin
            if (pt_out[bit_index] !== delayed[1][bit_index]) begin
              $display("BENCH ERROR %0t: pt_out differs from pt_in two smp_clk edges earlier at bit %0d (chain %0d): got %b expected %b",
                       $realtime, bit_index, bit_index / 32, pt_out[bit_index], delayed[1][bit_index]);
              break;
            end
          end
          $error("pass-through mismatch");
        end
      end
    end
    delayed[1] = delayed[0];
    delayed[0] = pt_in;
    edges++;
  end

endmodule
