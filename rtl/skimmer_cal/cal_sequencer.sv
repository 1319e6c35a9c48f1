// Capture and pass sequencer

module cal_sequencer
  import skimmer_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst,
  input  logic                     smp_rst_in_core,
  input  logic                     fb_rst_in_core,

  // control from the registers
  input  logic                     start,
  input  logic                     abort,
  input  logic [7:0]               passes,
  input  logic [MU_BITS-1:0]       mu_shift,
  input  logic [7:0]               offset,
  input  logic [15:0]              stamp_threshold,

  // register writes of taps and matrix entries
  input  logic                     apb_cmd_request,
  input  logic [2:0]               apb_cmd_op,
  input  logic [2:0]               apb_cmd_group,
  input  logic [CMD_ADDR_BITS-1:0] apb_cmd_addr,
  input  logic [CMD_DATA_BITS-1:0] apb_cmd_data,
  output logic                     apb_cmd_grant,

  // snapshot bank readers
  input  logic                     hold_request,
  input  logic                     hold_release,
  output logic                     hold_done,
  output logic                     hold_active,
  output logic                     hold_bank,
  input  logic                     stream_ready,
  input  logic                     stream_release,
  output logic                     stream_go,
  output logic                     stream_bank,
  output logic                     stream_active,

  // sample side
  output logic                     start_toggle,
  input  logic                     done_toggle,
  input  logic [15:0]              tx_position,

  // feedback side
  input  logic                     feedback_idle,
  input  logic                     feedback_first,
  input  logic                     feedback_done,
  input  logic                     feedback_gap,
  output logic                     capture_enable,

  // error loop
  output logic                     pass_start,
  output logic                     pass_stop,
  output logic [8:0]               feedback_offset,

  // partition status pins
  input  logic [GROUPS-1:0]        status_capture_first,
  input  logic [GROUPS-1:0]        status_capture_done,
  input  logic [GROUPS-1:0]        status_pass_done,
  input  logic [GROUPS-1:0]        status_publish_done,
  input  logic [GROUPS-1:0]        status_busy,
  input  logic [GROUPS-1:0]        status_fault,

  // partition command pins
  output logic [GROUPS-1:0]        cmd_valid,
  output logic [2:0]               cmd_op [GROUPS],
  output logic [CMD_ADDR_BITS-1:0] cmd_addr [GROUPS],
  output logic [CMD_DATA_BITS-1:0] cmd_data [GROUPS],

  // events and status for the registers
  output logic                     event_capture_accepted,
  output logic                     event_capture_discarded,
  output logic                     event_pass_done,
  output logic                     event_publish_done,
  output logic                     event_publish_skipped,
  output logic                     event_passes_done,
  output logic                     event_stamp,
  output logic [15:0]              stamp_diff,
  output logic [15:0]              tx_position_core,
  output logic [1:0]               phase,
  output logic                     busy,
  output logic [1:0]               bank_complete,
  output logic                     bank_newest,
  output logic                     last_discarded,
  output logic                     last_increment,
  output logic                     group_fault
);

  typedef enum logic [1:0] {
    IDLE,
    START_WAIT,
    CAPTURE,
    PASSES
  } state_t;

  state_t                   state;
  logic [GROUPS-1:0]        first_in;
  logic [GROUPS-1:0]        done_in;
  logic [GROUPS-1:0]        pass_in;
  logic [GROUPS-1:0]        publish_in;
  logic [GROUPS-1:0]        busy_in;
  logic [GROUPS-1:0]        fault_in;
  logic [GROUPS-1:0]        capture_flags;
  logic [GROUPS-1:0]        publish_flags;
  logic                     done_sync;
  logic                     done_seen;
  logic                     done_event;
  logic                     sample_outstanding;
  logic [15:0]              cycle_count;
  logic [15:0]              tx_stamp;
  logic [15:0]              fb_stamp;
  logic                     tx_stamp_valid;
  logic                     fb_stamp_valid;
  logic [15:0]              diff;
  logic                     increment;
  logic                     window_seen;
  logic                     window_gap;
  logic                     feedback_lost;
  logic [11:0]              capture_timer;
  logic                     capture_timeout;
  logic                     capture_lost;
  logic                     capture_complete;
  logic                     capture_ready;
  logic                     capture_good;
  logic [7:0]               pass_target;
  logic [7:0]               pass_count;
  logic                     publish_pending;
  logic                     writing;
  logic                     writing_bank;
  logic                     apb_hold;
  logic                     apb_bank;
  logic                     stream_hold;
  logic                     stream_bank_held;
  logic                     fresh;
  logic                     newest;
  logic [1:0]               complete;
  logic                     reader_valid;
  logic                     reader_bank;
  logic [1:0]               held;
  logic                     preferred;
  logic                     issue_abort;
  logic                     issue_arm;
  logic                     issue_pass;
  logic                     publish_ready;
  logic                     publish_skip;
  logic                     issue_publish;
  logic                     publish_bank;
  logic                     issue_apb;
  logic                     grant_stream;
  logic                     grant_hold;
  logic                     publish_complete;
  logic                     last_pass_done;
  logic [GROUPS-1:0]        head_valid;
  logic [2:0]               head_op;
  logic [CMD_ADDR_BITS-1:0] head_addr;
  logic [CMD_DATA_BITS-1:0] head_data;

  // register the status pins at the spine centre
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      first_in <= '0;
      done_in <= '0;
      pass_in <= '0;
      publish_in <= '0;
      busy_in <= '0;
      fault_in <= '0;
    end else begin
      first_in <= status_capture_first;
      done_in <= status_capture_done;
      pass_in <= status_pass_done;
      publish_in <= status_publish_done;
      busy_in <= status_busy;
      fault_in <= status_fault;
    end
  end

  // take the end of the sample-side capture
  sync_2ff u_done_sync (
    .clock    (core_clk),
    .reset    (1'b0),
    .data_in  (done_toggle),
    .data_out (done_sync)
  );

  assign done_event = done_sync != done_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst || smp_rst_in_core) begin
      done_seen <= done_sync;
      tx_position_core <= '0;
    end else if (done_event) begin
      done_seen <= done_sync;
      tx_position_core <= tx_position;
    end
  end

  // time out a capture that never completes
  // A window that never opens (fb_clk stopped or held in reset) would keep the block busy, so a
  // capture still open 2,816 core cycles (1,024 samples) after its start is aborted and counted.
  always_ff @(posedge core_clk) begin
    if (core_rst || state != CAPTURE) begin
      capture_timer <= '0;
    end else if (!capture_timeout) begin
      capture_timer <= capture_timer + 12'd1;
    end
  end

  assign capture_timeout = capture_timer == 12'd2815;

  // count core cycles for the stamps
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // choose one command a cycle
  assign capture_ready = !sample_outstanding && feedback_idle && !smp_rst_in_core && !fb_rst_in_core;
  assign capture_complete = &capture_flags && (window_seen || feedback_lost);
  assign capture_lost = state == CAPTURE && !abort && (smp_rst_in_core || (capture_timeout && !capture_complete));
  assign issue_abort = abort || capture_lost;
  assign issue_arm = !issue_abort && state == START_WAIT && capture_ready;
  assign capture_good = capture_complete && !feedback_lost && !window_gap;
  assign issue_pass = !issue_abort && state == CAPTURE && capture_good && passes != '0;

  // choose the bank for a publish
  assign reader_valid = complete[newest] || complete[!newest];
  assign reader_bank = complete[newest] ? newest : !newest;
  assign held[0] = (stream_hold && !stream_bank_held) || (apb_hold && !apb_bank);
  assign held[1] = (stream_hold && stream_bank_held) || (apb_hold && apb_bank);
  assign preferred = reader_valid ? !reader_bank : 1'b0;
  assign publish_bank = held[preferred] ? !preferred : preferred;
  assign publish_ready = publish_pending && !writing;
  assign publish_skip = publish_ready && held == 2'b11;
  assign issue_publish = publish_ready && !publish_skip && !issue_abort && !issue_arm && !issue_pass;
  assign issue_apb = apb_cmd_request && !issue_abort && !issue_arm && !issue_pass && !issue_publish;

  // reader grants wait for a cycle with no publish choice
  assign grant_stream = stream_ready && !stream_hold && fresh && complete[newest] && !publish_ready;
  assign grant_hold = hold_request && !grant_stream && !publish_ready;
  assign publish_complete = writing && &(publish_flags | publish_in);
  assign last_pass_done = state == PASSES && !issue_abort && pass_in[0] && pass_count + 8'd1 == pass_target;

  // register the command at the spine centre
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      head_valid <= '0;
      head_op <= CMD_NOP;
      head_addr <= '0;
      head_data <= '0;
    end else begin
      head_valid <= '0;
      head_op <= CMD_NOP;
      head_addr <= '0;
      head_data <= '0;
      if (issue_abort) begin
        head_valid <= '1;
        head_op <= CMD_ABORT;
      end else if (issue_arm) begin
        head_valid <= '1;
        head_op <= CMD_ARM;
      end else if (issue_pass) begin
        head_valid <= '1;
        head_op <= CMD_PASS;
        head_data <= CMD_DATA_BITS'({mu_shift, passes});
      end else if (issue_publish) begin
        head_valid <= '1;
        head_op <= CMD_PUBLISH;
        head_data <= CMD_DATA_BITS'(publish_bank);
      end else if (issue_apb) begin
        head_valid <= GROUPS'(1) << apb_cmd_group;
        head_op <= apb_cmd_op;
        head_addr <= apb_cmd_addr;
        head_data <= apb_cmd_data;
      end
    end
  end

  assign apb_cmd_grant = issue_apb;

  // repeat it at each partition's pins
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cmd_valid <= '0;
      for (int p = 0; p < GROUPS; p++) begin
        cmd_op[p] <= CMD_NOP;
        cmd_addr[p] <= '0;
        cmd_data[p] <= '0;
      end
    end else begin
      cmd_valid <= head_valid;
      for (int p = 0; p < GROUPS; p++) begin
        cmd_op[p] <= head_op;
        cmd_addr[p] <= head_addr;
        cmd_data[p] <= head_data;
      end
    end
  end

  // step through capture and passes
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state <= IDLE;
      start_toggle <= 1'b0;
      sample_outstanding <= 1'b0;
      capture_flags <= '0;
      tx_stamp <= '0;
      fb_stamp <= '0;
      tx_stamp_valid <= 1'b0;
      fb_stamp_valid <= 1'b0;
      window_seen <= 1'b0;
      window_gap <= 1'b0;
      feedback_lost <= 1'b0;
      pass_target <= '0;
      pass_count <= '0;
      feedback_offset <= '0;
      last_discarded <= 1'b0;
      last_increment <= 1'b0;
    end else begin
      if (smp_rst_in_core) begin
        start_toggle <= 1'b0;
        sample_outstanding <= 1'b0;
      end else if (done_event) begin
        sample_outstanding <= 1'b0;
      end

      if (state == CAPTURE) begin
        capture_flags <= capture_flags | done_in;
        if (first_in[0] && !tx_stamp_valid) begin
          tx_stamp <= cycle_count;
          tx_stamp_valid <= 1'b1;
        end
        if (feedback_first) begin
          fb_stamp <= cycle_count;
          fb_stamp_valid <= 1'b1;
        end
        if (feedback_done) begin
          window_seen <= 1'b1;
          window_gap <= feedback_gap;
        end
        if (fb_rst_in_core) begin
          feedback_lost <= 1'b1;
        end
      end

      case (state)
        IDLE: begin
          if (start && !abort) begin
            state <= START_WAIT;
          end
        end
        START_WAIT: begin
          if (issue_abort) begin
            state <= IDLE;
          end else if (issue_arm) begin
            state <= CAPTURE;
            start_toggle <= ~start_toggle;
            sample_outstanding <= 1'b1;
            capture_flags <= '0;
            tx_stamp_valid <= 1'b0;
            fb_stamp_valid <= 1'b0;
            window_seen <= 1'b0;
            window_gap <= 1'b0;
            feedback_lost <= 1'b0;
          end
        end
        CAPTURE: begin
          if (issue_abort) begin
            last_discarded <= capture_lost;
            state <= IDLE;
          end else if (capture_complete) begin
            last_discarded <= feedback_lost || window_gap;
            if (feedback_lost || window_gap) begin
              state <= IDLE;
            end else begin
              last_increment <= increment;
              feedback_offset <= {1'b0, offset} + 9'(increment);
              pass_target <= passes;
              pass_count <= '0;
              state <= issue_pass ? PASSES : IDLE;
            end
          end
        end
        PASSES: begin
          if (issue_abort) begin
            state <= IDLE;
          end else if (pass_in[0]) begin
            pass_count <= pass_count + 8'd1;
            if (pass_count + 8'd1 == pass_target) begin
              state <= IDLE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // compare stamps, settled long before the capture completes
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      diff <= '0;
      increment <= 1'b0;
    end else begin
      diff <= tx_stamp - fb_stamp;
      increment <= $signed(diff) > $signed(stamp_threshold);
    end
  end

  // track the snapshot banks
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      publish_pending <= 1'b0;
      writing <= 1'b0;
      writing_bank <= 1'b0;
      publish_flags <= '0;
      complete <= '0;
      newest <= 1'b0;
      fresh <= 1'b0;
      stream_hold <= 1'b0;
      stream_bank_held <= 1'b0;
      apb_hold <= 1'b0;
      apb_bank <= 1'b0;
    end else begin
      if (state == PASSES && !issue_abort && pass_in[0]) begin
        publish_pending <= 1'b1;
      end else if (publish_skip || issue_publish) begin
        publish_pending <= 1'b0;
      end

      if (issue_publish) begin
        writing <= 1'b1;
        writing_bank <= publish_bank;
        publish_flags <= '0;
        complete[publish_bank] <= 1'b0;
      end else if (publish_complete) begin
        writing <= 1'b0;
        complete[writing_bank] <= 1'b1;
        newest <= writing_bank;
      end else if (writing) begin
        publish_flags <= publish_flags | publish_in;
      end

      if (stream_release) begin
        stream_hold <= 1'b0;
      end else if (grant_stream) begin
        stream_hold <= 1'b1;
        stream_bank_held <= newest;
      end

      if (publish_complete) begin
        fresh <= 1'b1;
      end else if (grant_stream) begin
        fresh <= 1'b0;
      end

      if (hold_release) begin
        apb_hold <= 1'b0;
      end else if (grant_hold) begin
        apb_hold <= reader_valid;
        apb_bank <= reader_bank;
      end
    end
  end

  // report events
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      event_capture_accepted <= 1'b0;
      event_capture_discarded <= 1'b0;
      event_pass_done <= 1'b0;
      event_publish_done <= 1'b0;
      event_publish_skipped <= 1'b0;
      event_passes_done <= 1'b0;
      event_stamp <= 1'b0;
      stamp_diff <= '0;
      stream_go <= 1'b0;
      pass_start <= 1'b0;
      pass_stop <= 1'b0;
      group_fault <= 1'b0;
    end else begin
      event_capture_accepted <= state == CAPTURE && !issue_abort && capture_good;
      event_capture_discarded <= capture_lost || (state == CAPTURE && !issue_abort && capture_complete && (feedback_lost || window_gap));
      event_pass_done <= state == PASSES && !issue_abort && pass_in[0];
      event_publish_done <= publish_complete;
      event_publish_skipped <= publish_skip;
      event_passes_done <= last_pass_done;
      event_stamp <= state == CAPTURE && !issue_abort && capture_good && tx_stamp_valid && fb_stamp_valid;
      stamp_diff <= diff;
      stream_go <= grant_stream;
      pass_start <= issue_pass;
      pass_stop <= issue_abort || last_pass_done;
      group_fault <= |fault_in;
    end
  end

  assign hold_done = grant_hold;
  assign stream_bank = stream_bank_held;
  assign stream_active = stream_hold;
  assign hold_active = apb_hold;
  assign hold_bank = apb_bank;
  assign capture_enable = state == CAPTURE;
  assign bank_complete = complete;
  assign bank_newest = newest;
  assign busy = state != IDLE || writing || publish_pending || |busy_in;

  always_comb begin
    case (state)
      IDLE: phase = 2'd0;
      PASSES: phase = 2'd2;
      default: phase = 2'd1;
    endcase
  end

`ifndef SYNTHESIS
  // Arm the checks at the first reset, since the state before it is arbitrary
  bit checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_rst === 1'b1)
      checks_armed <= 1'b1;
  end

  // check that the partitions report in lock step
  always_ff @(posedge core_clk) begin
    if (checks_armed && core_rst === 1'b0) begin
      assert (pass_in == '0 || pass_in == '1);
      assert (first_in == '0 || first_in == '1);
    end
  end
`endif

endmodule
