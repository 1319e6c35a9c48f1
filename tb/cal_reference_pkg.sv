// Calibration reference arithmetic

`timescale 1ns / 1ps

package cal_reference_pkg;

  localparam int GROUPS = 8;
  localparam int CHAINS = 64;
  localparam int TAPS = 8;
  localparam int SAMPLES = 256;
  localparam int BLOCK_SAMPLES = 16;
  localparam int WINDOW = 512;
  localparam int WORDS = CHAINS * TAPS;

  class cal_reference;

    // working coefficients, chain 8p + c
    longint h_i [CHAINS][TAPS];
    longint h_q [CHAINS][TAPS];

    // decorrelation matrix of each partition
    longint d_i [GROUPS][8][8];
    longint d_q [GROUPS][8][8];

    // stored capture
    longint x_i [CHAINS][SAMPLES];
    longint x_q [CHAINS][SAMPLES];
    longint y_i [WINDOW];
    longint y_q [WINDOW];

    // trace of the latest pass
    longint psum_i [GROUPS][SAMPLES];
    longint psum_q [GROUPS][SAMPLES];
    longint e_i [SAMPLES];
    longint e_q [SAMPLES];

    int range_faults;

    function new();
      range_faults = 0;
      clear_coefficients();
      foreach (d_i[p, c, d]) begin
        d_i[p][c][d] = 0;
        d_q[p][c][d] = 0;
      end
    endfunction

    static function longint saturate(longint value, int bits);
      longint high;
      longint low;
      high = (longint'(1) <<< (bits - 1)) - 1;
      low = -(longint'(1) <<< (bits - 1));
      if (value > high)
        return high;
      if (value < low)
        return low;
      return value;
    endfunction

    static function longint round_shift(longint value, int shift);
      return (value + (longint'(1) <<< (shift - 1))) >>> shift;
    endfunction

    static function longint sign_extend(longint value, int bits);
      longint mask;
      mask = (longint'(1) <<< bits) - 1;
      value = value & mask;
      if (value[bits - 1])
        value = value - (longint'(1) <<< bits);
      return value;
    endfunction

    function void clear_coefficients();
      foreach (h_i[m, k]) begin
        h_i[m][k] = 0;
        h_q[m][k] = 0;
      end
    endfunction

    // coefficient word {Q[23:0], I[23:0]} of stream word 8m + k
    function logic [47:0] coefficient_word(int index);
      logic [47:0] word;
      word[23:0] = h_i[index / TAPS][index % TAPS][23:0];
      word[47:24] = h_q[index / TAPS][index % TAPS][23:0];
      return word;
    endfunction

    function void set_coefficient_word(int index, logic [47:0] word);
      h_i[index / TAPS][index % TAPS] = sign_extend(longint'(word[23:0]), 24);
      h_q[index / TAPS][index % TAPS] = sign_extend(longint'(word[47:24]), 24);
    endfunction

    // squared distance to another coefficient set, in LSB^2 at 2^22
    function longint distance_square(logic [47:0] other [WORDS]);
      longint sum;
      longint delta_i;
      longint delta_q;
      sum = 0;
      for (int index = 0; index < WORDS; index++) begin
        delta_i = h_i[index / TAPS][index % TAPS] - sign_extend(longint'(other[index][23:0]), 24);
        delta_q = h_q[index / TAPS][index % TAPS] - sign_extend(longint'(other[index][47:24]), 24);
        sum += delta_i * delta_i + delta_q * delta_q;
      end
      return sum;
    endfunction

    function void check_range(string name, longint value, int bits);
      if (value != saturate(value, bits))
        range_faults++;
    endfunction

    // one pass of 16 blocks over the stored capture
    function void run_pass(int mu_shift, int offset);
      longint g_i [CHAINS][TAPS];
      longint g_q [CHAINS][TAPS];
      longint a_i;
      longint a_q;
      longint s_i;
      longint s_q;
      longint t_i;
      longint t_q;
      longint sum_i;
      longint sum_q;
      longint xi;
      longint xq;
      int chain;
      int shift;

      shift = 9 + mu_shift;
      for (int block = 0; block < SAMPLES / BLOCK_SAMPLES; block++) begin
        foreach (g_i[m, k]) begin
          g_i[m][k] = 0;
          g_q[m][k] = 0;
        end

        for (int n = block * BLOCK_SAMPLES; n < (block + 1) * BLOCK_SAMPLES; n++) begin

          // filter every partition
          sum_i = 0;
          sum_q = 0;
          for (int p = 0; p < GROUPS; p++) begin
            a_i = 0;
            a_q = 0;
            for (int c = 0; c < 8; c++) begin
              chain = 8 * p + c;
              for (int k = 0; k < TAPS; k++) begin
                if (n - k >= 0) begin
                  xi = x_i[chain][n - k];
                  xq = x_q[chain][n - k];
                  a_i += h_i[chain][k] * xi - h_q[chain][k] * xq;
                  a_q += h_i[chain][k] * xq + h_q[chain][k] * xi;
                end
              end
            end
            psum_i[p][n] = saturate(round_shift(a_i, 22), 24);
            psum_q[p][n] = saturate(round_shift(a_q, 22), 24);
            sum_i += psum_i[p][n];
            sum_q += psum_q[p][n];
          end

          // error against the feedback window
          if (n < TAPS - 1) begin
            e_i[n] = 0;
            e_q[n] = 0;
          end
          else begin
            e_i[n] = saturate(y_i[n + offset] - sum_i, 18);
            e_q[n] = saturate(y_q[n + offset] - sum_q, 18);
          end

          // accumulate gradients
          for (int m = 0; m < CHAINS; m++) begin
            for (int k = 0; k < TAPS; k++) begin
              if (n - k >= 0) begin
                xi = x_i[m][n - k];
                xq = x_q[m][n - k];
              end
              else begin
                xi = 0;
                xq = 0;
              end
              t_i = e_i[n] * xi + e_q[n] * xq;
              t_q = e_q[n] * xi - e_i[n] * xq;
              g_i[m][k] += round_shift(t_i, 15);
              g_q[m][k] += round_shift(t_q, 15);
            end
          end
        end

        // decorrelate and update
        for (int p = 0; p < GROUPS; p++) begin
          for (int c = 0; c < 8; c++) begin
            for (int k = 0; k < TAPS; k++) begin
              s_i = 0;
              s_q = 0;
              for (int d = 0; d < 8; d++) begin
                check_range("g", g_i[8 * p + d][k], 24);
                check_range("g", g_q[8 * p + d][k], 24);
                s_i += d_i[p][c][d] * g_i[8 * p + d][k] - d_q[p][c][d] * g_q[8 * p + d][k];
                s_q += d_i[p][c][d] * g_q[8 * p + d][k] + d_q[p][c][d] * g_i[8 * p + d][k];
              end
              h_i[8 * p + c][k] = saturate(h_i[8 * p + c][k] + round_shift(s_i, shift), 24);
              h_q[8 * p + c][k] = saturate(h_q[8 * p + c][k] + round_shift(s_q, shift), 24);
            end
          end
        end
      end
    endfunction

  endclass

endpackage
