// Control and status registers

module cal_registers
  import skimmer_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst,
  input  logic                     apb_rst_in_core,

  // access handshake from the bridge
  input  logic                     request_toggle,
  input  logic [9:0]               request_word,
  input  logic                     request_write,
  input  logic [31:0]              request_data,
  output logic                     ack_toggle,
  output logic [31:0]              response_data,
  output logic                     response_error,
  output logic                     interrupt,

  // control
  output logic                     start,
  output logic                     abort,
  output logic [7:0]               passes,
  output logic [MU_BITS-1:0]       mu_shift,
  output logic [7:0]               offset,
  output logic [15:0]              stamp_threshold,

  // tap and matrix writes
  output logic                     cmd_request,
  output logic [2:0]               cmd_op,
  output logic [2:0]               cmd_group,
  output logic [CMD_ADDR_BITS-1:0] cmd_addr,
  output logic [CMD_DATA_BITS-1:0] cmd_data,
  input  logic                     cmd_grant,

  // snapshot hold and reads
  output logic                     hold_request,
  output logic                     hold_release,
  input  logic                     hold_done,
  input  logic                     hold_active,
  input  logic                     hold_bank,
  output logic                     read_request,
  output logic [2:0]               read_group,
  output logic [CMD_ADDR_BITS-1:0] read_addr,
  output logic                     read_bank,
  input  logic                     read_grant,
  input  logic                     read_valid,
  input  logic [2*COEF_BITS-1:0]   read_data,

  // status and events
  input  logic [1:0]               phase,
  input  logic                     busy,
  input  logic [1:0]               bank_complete,
  input  logic                     bank_newest,
  input  logic                     streaming,
  input  logic                     last_discarded,
  input  logic                     last_increment,
  input  logic                     group_fault,
  input  logic                     event_capture_accepted,
  input  logic                     event_capture_discarded,
  input  logic                     event_pass_done,
  input  logic                     event_publish_done,
  input  logic                     event_publish_skipped,
  input  logic                     event_passes_done,
  input  logic                     event_stamp,
  input  logic [15:0]              stamp_diff,
  input  logic [15:0]              tx_position,
  input  logic [15:0]              fb_position
);

  // word addresses (byte address / 4)
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_CONFIG = 10'h002;
  localparam logic [9:0] ADDR_FB_OFFSET = 10'h003;
  localparam logic [9:0] ADDR_STAMP_THRESH = 10'h004;
  localparam logic [9:0] ADDR_STATUS = 10'h005;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h006;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h007;
  localparam logic [9:0] ADDR_STAMP_LAST = 10'h008;
  localparam logic [9:0] ADDR_STAMP_RANGE = 10'h009;
  localparam logic [9:0] ADDR_COUNTS = 10'h00A;
  localparam logic [9:0] ADDR_PASS_COUNT = 10'h00B;
  localparam logic [9:0] ADDR_TX_POSITION = 10'h00C;
  localparam logic [9:0] ADDR_FB_POSITION = 10'h00D;
  localparam logic [9:0] ADDR_MATRIX_ADDR = 10'h010;
  localparam logic [9:0] ADDR_MATRIX_I = 10'h011;
  localparam logic [9:0] ADDR_MATRIX_Q = 10'h012;
  localparam logic [9:0] ADDR_COEF_ADDR = 10'h014;
  localparam logic [9:0] ADDR_COEF_I = 10'h015;
  localparam logic [9:0] ADDR_COEF_Q = 10'h016;
  localparam logic [9:0] ADDR_SNAP_CTRL = 10'h018;
  localparam logic [9:0] ADDR_SNAP_ADDR = 10'h019;
  localparam logic [9:0] ADDR_SNAP_I = 10'h01A;
  localparam logic [9:0] ADDR_SNAP_Q = 10'h01B;

  localparam logic [31:0] ID_VALUE = 32'h5343_0001;
  localparam logic [15:0] THRESHOLD_RESET = 16'h7FFF;
  localparam logic [15:0] STAMP_MIN_RESET = 16'h7FFF;
  localparam logic [15:0] STAMP_MAX_RESET = 16'h8000;
  localparam int IRQ_BITS = 6;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    WAIT_CMD,
    WAIT_HOLD,
    WAIT_GRANT,
    WAIT_DATA
  } access_t;

  access_t               state;
  logic                  request_sync;
  logic                  request_seen;
  logic                  request_event;
  logic [9:0]            word;
  logic                  write;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]           data;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0]           read_value;
  logic [31:0]           status_value;
  logic [10:0]           matrix_addr;
  logic [17:0]           matrix_i;
  logic [10:0]           coef_addr;
  logic [23:0]           coef_i;
  logic [10:0]           snap_addr;
  logic [23:0]           snap_q;
  logic [IRQ_BITS-1:0]   irq_status;
  logic [IRQ_BITS-1:0]   irq_enable;
  logic [IRQ_BITS-1:0]   irq_events;
  logic [15:0]           stamp_last;
  logic [15:0]           stamp_min;
  logic [15:0]           stamp_max;
  logic [15:0]           discard_count;
  logic [15:0]           tx_position_accepted;
  logic [15:0]           fb_position_accepted;
  logic [15:0]           skip_count;
  logic [15:0]           pass_count;
  logic                  clear_stamps;
  logic                  clear_counts;
  logic                  irq_write;

  sync_2ff u_request_sync (
    .clock    (core_clk),
    .reset    (1'b0),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  assign request_event = request_sync != request_seen;

  // assemble the status word
  always_comb begin
    status_value = '0;
    status_value[0] = busy;
    status_value[2:1] = phase;
    status_value[4:3] = bank_complete;
    status_value[5] = bank_newest;
    status_value[6] = streaming;
    status_value[7] = hold_active;
    status_value[8] = hold_active && hold_bank;
    status_value[9] = last_discarded;
    status_value[10] = last_increment;
    status_value[11] = group_fault;
  end

  // select the read data
  always_comb begin
    read_value = '0;
    case (word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONFIG: read_value = 32'({mu_shift, passes});
      ADDR_FB_OFFSET: read_value = 32'(offset);
      ADDR_STAMP_THRESH: read_value = 32'(stamp_threshold);
      ADDR_STATUS: read_value = status_value;
      ADDR_IRQ_STATUS: read_value = 32'(irq_status);
      ADDR_IRQ_ENABLE: read_value = 32'(irq_enable);
      ADDR_STAMP_LAST: read_value = 32'(stamp_last);
      ADDR_STAMP_RANGE: read_value = {stamp_max, stamp_min};
      ADDR_COUNTS: read_value = {skip_count, discard_count};
      ADDR_PASS_COUNT: read_value = 32'(pass_count);
      ADDR_TX_POSITION: read_value = 32'(tx_position_accepted);
      ADDR_FB_POSITION: read_value = 32'(fb_position_accepted);
      ADDR_MATRIX_ADDR: read_value = 32'(matrix_addr);
      ADDR_MATRIX_I: read_value = 32'(matrix_i);
      ADDR_COEF_ADDR: read_value = 32'(coef_addr);
      ADDR_COEF_I: read_value = 32'(coef_i);
      ADDR_SNAP_CTRL: read_value = 32'({hold_active && hold_bank, hold_active});
      ADDR_SNAP_ADDR: read_value = 32'(snap_addr);
      ADDR_SNAP_Q: read_value = 32'($signed(snap_q));
      default: read_value = '0;
    endcase
  end

  // Access sequence. While the core or the APB side is in reset the request
  // toggle is followed straight into the acknowledge, with an error.
  always_ff @(posedge core_clk) begin
    if (core_rst || apb_rst_in_core) begin
      state <= IDLE;
      request_seen <= request_sync;
      ack_toggle <= request_sync;
      response_data <= '0;
      response_error <= 1'b1;
      word <= '0;
      write <= 1'b0;
      data <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request_event) begin
            state <= DECODE;
            request_seen <= request_sync;
            word <= request_word;
            write <= request_write;
            data <= request_data;
          end
        end
        DECODE: begin
          response_data <= '0;
          response_error <= 1'b0;
          state <= IDLE;
          ack_toggle <= request_seen;
          if (write) begin
            if (word == ADDR_MATRIX_Q || word == ADDR_COEF_Q) begin
              if (phase != 2'd0) begin
                response_error <= 1'b1;
              end else begin
                state <= WAIT_CMD;
                ack_toggle <= ack_toggle;
              end
            end else if (word == ADDR_SNAP_CTRL && data[0]) begin
              state <= WAIT_HOLD;
              ack_toggle <= ack_toggle;
            end
          end else if (word == ADDR_SNAP_I) begin
            if (!hold_active) begin
              response_error <= 1'b1;
            end else begin
              state <= WAIT_GRANT;
              ack_toggle <= ack_toggle;
            end
          end else begin
            response_data <= read_value;
          end
        end
        WAIT_CMD: begin
          if (cmd_grant) begin
            state <= IDLE;
            ack_toggle <= request_seen;
          end
        end
        WAIT_HOLD: begin
          if (hold_done) begin
            state <= IDLE;
            ack_toggle <= request_seen;
          end
        end
        WAIT_GRANT: begin
          if (read_grant) begin
            state <= WAIT_DATA;
          end
        end
        WAIT_DATA: begin
          if (read_valid) begin
            state <= IDLE;
            ack_toggle <= request_seen;
            response_data <= 32'($signed(read_data[COEF_BITS-1:0]));
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request commands, holds and snapshot reads
  assign cmd_request = state == WAIT_CMD;
  assign cmd_op = word == ADDR_COEF_Q ? CMD_WRITE_H : CMD_WRITE_D;
  assign cmd_group = word == ADDR_COEF_Q ? coef_addr[10:8] : matrix_addr[10:8];
  assign cmd_addr = word == ADDR_COEF_Q ? coef_addr[5:0] : matrix_addr[5:0];
  assign cmd_data = word == ADDR_COEF_Q ? {data[23:0], coef_i} : {6'b0, data[17:0], 6'b0, matrix_i};
  assign hold_request = state == WAIT_HOLD;
  assign read_request = state == WAIT_GRANT;
  assign read_group = snap_addr[10:8];
  assign read_addr = snap_addr[5:0];
  assign read_bank = hold_bank;

  // write the control registers
  assign irq_write = state == DECODE && write && word == ADDR_IRQ_STATUS;
  assign clear_stamps = state == DECODE && write && word == ADDR_CTRL && data[2];
  assign clear_counts = state == DECODE && write && word == ADDR_CTRL && data[3];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      start <= 1'b0;
      abort <= 1'b0;
      hold_release <= 1'b0;
      passes <= '0;
      mu_shift <= '0;
      offset <= '0;
      stamp_threshold <= THRESHOLD_RESET;
      irq_enable <= '0;
      matrix_addr <= '0;
      matrix_i <= '0;
      coef_addr <= '0;
      coef_i <= '0;
      snap_addr <= '0;
    end else begin
      start <= state == DECODE && write && word == ADDR_CTRL && data[0];
      abort <= state == DECODE && write && word == ADDR_CTRL && data[1];
      hold_release <= state == DECODE && write && word == ADDR_SNAP_CTRL && !data[0];
      if (state == DECODE && write) begin
        case (word)
          ADDR_CONFIG: begin
            passes <= data[7:0];
            mu_shift <= data[11:8];
          end
          ADDR_FB_OFFSET: offset <= data[7:0];
          ADDR_STAMP_THRESH: stamp_threshold <= data[15:0];
          ADDR_IRQ_ENABLE: irq_enable <= data[IRQ_BITS-1:0];
          ADDR_MATRIX_ADDR: matrix_addr <= {data[10:8], 2'b0, data[5:0]};
          ADDR_MATRIX_I: matrix_i <= data[17:0];
          ADDR_COEF_ADDR: coef_addr <= {data[10:8], 2'b0, data[5:0]};
          ADDR_COEF_I: coef_i <= data[23:0];
          ADDR_SNAP_ADDR: snap_addr <= {data[10:8], 2'b0, data[5:0]};
          default: begin
          end
        endcase
      end
    end
  end

  // latch Q of the last snapshot read
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      snap_q <= '0;
    end else if (state == WAIT_DATA && read_valid) begin
      snap_q <= read_data[2*COEF_BITS-1:COEF_BITS];
    end
  end

  // collect interrupts, events win over a clear in the same cycle
  assign irq_events[0] = event_capture_accepted;
  assign irq_events[1] = event_capture_discarded;
  assign irq_events[2] = event_pass_done;
  assign irq_events[3] = event_publish_done;
  assign irq_events[4] = event_publish_skipped;
  assign irq_events[5] = event_passes_done;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      irq_status <= '0;
      interrupt <= 1'b0;
    end else begin
      if (irq_write) begin
        irq_status <= (irq_status & ~data[IRQ_BITS-1:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end
      interrupt <= |(irq_status & irq_enable);
    end
  end

  // record stamp differences
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stamp_last <= '0;
      stamp_min <= STAMP_MIN_RESET;
      stamp_max <= STAMP_MAX_RESET;
    end else begin
      if (event_stamp) begin
        stamp_last <= stamp_diff;
      end
      if (clear_stamps) begin
        stamp_min <= event_stamp ? stamp_diff : STAMP_MIN_RESET;
        stamp_max <= event_stamp ? stamp_diff : STAMP_MAX_RESET;
      end else if (event_stamp) begin
        if ($signed(stamp_diff) < $signed(stamp_min)) begin
          stamp_min <= stamp_diff;
        end
        if ($signed(stamp_diff) > $signed(stamp_max)) begin
          stamp_max <= stamp_diff;
        end
      end
    end
  end

  // keep the positions of the last accepted capture
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tx_position_accepted <= '0;
      fb_position_accepted <= '0;
    end else if (event_capture_accepted) begin
      tx_position_accepted <= tx_position;
      fb_position_accepted <= fb_position;
    end
  end

  // count discards, skips and passes
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      discard_count <= '0;
      skip_count <= '0;
      pass_count <= '0;
    end else begin
      if (clear_counts) begin
        discard_count <= 16'(event_capture_discarded);
        skip_count <= 16'(event_publish_skipped);
      end else begin
        if (event_capture_discarded && discard_count != '1) begin
          discard_count <= discard_count + 16'd1;
        end
        if (event_publish_skipped && skip_count != '1) begin
          skip_count <= skip_count + 16'd1;
        end
      end
      if (event_pass_done) begin
        pass_count <= pass_count + 16'd1;
      end
    end
  end

endmodule
