// Skimmer-CAL top level

module skimmer_cal
  import skimmer_pkg::*;
(
  // pass-through bus
  input  logic [BUS_BITS-1:0]   pt_in,
  output logic [BUS_BITS-1:0]   pt_out,
  input  logic                  smp_clk,
  input  logic                  smp_rst_n,

  // feedback samples
  input  logic                  fb_clk,
  input  logic                  fb_rst_n,
  input  logic [31:0]           fb_data,
  input  logic                  fb_valid,

  // core clock and coefficient port
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  output logic [63:0]           coef_data,
  output logic                  coef_valid,
  input  logic                  coef_ready,

  // APB
  input  logic                  pclk,
  input  logic                  presetn,
  input  logic [11:0]           paddr,
  input  logic                  psel,
  input  logic                  penable,
  input  logic                  pwrite,
  input  logic [31:0]           pwdata,
  output logic [31:0]           prdata,
  output logic                  pready,
  output logic                  pslverr,
  output logic                  irq,

  // test
  input  logic                  scan_clk,
  input  logic                  scan_en,
  input  logic                  test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_PORTS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_PORTS-1:0] scan_out
);

  // clocks and resets
  logic                     core_clock;
  logic                     smp_clock;
  logic                     fb_clock;
  logic                     apb_clock;
  logic                     core_rst;
  logic [GROUPS-1:0]        core_rst_group;
  logic                     smp_rst;
  logic [GROUPS-1:0]        smp_rst_group;
  logic                     fb_rst;
  logic                     apb_rst;
  logic                     core_rst_in_smp;
  logic                     core_rst_in_fb;
  logic                     core_rst_in_pclk;
  logic                     smp_rst_in_core;
  logic                     fb_rst_in_core;
  logic                     apb_rst_in_core;

  // sample side
  logic [BUS_BITS-1:0]      tap_bus;
  logic [GROUPS-1:0]        tap_capture;
  logic                     capture_level;
  logic                     start_toggle;
  logic                     done_toggle;
  logic [15:0]              tx_position;
  logic [15:0]              tx_position_core;

  // feedback
  logic                     word_valid;
  logic                     word_first;
  logic                     word_sample_valid;
  logic [31:0]              word_data;
  logic [15:0]              fb_position;
  logic                     feedback_idle;
  logic                     capture_enable;
  logic                     feedback_first;
  logic                     feedback_done;
  logic                     feedback_gap;
  logic                     feedback_read;
  logic [8:0]               feedback_address;
  logic [31:0]              feedback_data;
  logic [8:0]               feedback_offset;

  // error loop
  logic                     pass_start;
  logic                     pass_stop;
  logic [GROUPS-1:0]        psum_valid;
  logic [2*PSUM_BITS-1:0]   psum_data [GROUPS];
  logic [GROUPS-1:0]        err_valid;
  logic [2*ERR_BITS-1:0]    err_data [GROUPS];

  // commands
  logic [GROUPS-1:0]        cmd_valid;
  logic [2:0]               cmd_op [GROUPS];
  logic [CMD_ADDR_BITS-1:0] cmd_addr [GROUPS];
  logic [CMD_DATA_BITS-1:0] cmd_data [GROUPS];

  // readback
  logic [GROUPS-1:0]        readback_req;
  logic [GROUPS-1:0]        readback_bank;
  logic [CMD_ADDR_BITS-1:0] readback_addr [GROUPS];
  logic [GROUPS-1:0]        readback_valid;
  logic [2*COEF_BITS-1:0]   readback_data [GROUPS];

  // partition status
  logic [GROUPS-1:0]        status_capture_first;
  logic [GROUPS-1:0]        status_capture_done;
  logic [GROUPS-1:0]        status_pass_done;
  logic [GROUPS-1:0]        status_publish_done;
  logic [GROUPS-1:0]        status_busy;
  logic [GROUPS-1:0]        status_fault;

  // registers and sequencer
  logic                     request_toggle;
  logic [9:0]               request_word;
  logic                     request_write;
  logic [31:0]              request_data;
  logic                     ack_toggle;
  logic [31:0]              response_data;
  logic                     response_error;
  logic                     interrupt;
  logic                     start;
  logic                     abort;
  logic [7:0]               passes;
  logic [MU_BITS-1:0]       mu_shift;
  logic [7:0]               offset;
  logic [15:0]              stamp_threshold;
  logic                     apb_cmd_request;
  logic [2:0]               apb_cmd_op;
  logic [2:0]               apb_cmd_group;
  logic [CMD_ADDR_BITS-1:0] apb_cmd_addr;
  logic [CMD_DATA_BITS-1:0] apb_cmd_data;
  logic                     apb_cmd_grant;
  logic                     hold_request;
  logic                     hold_release;
  logic                     hold_done;
  logic                     hold_active;
  logic                     hold_bank;
  logic                     apb_read_request;
  logic [2:0]               apb_read_group;
  logic [CMD_ADDR_BITS-1:0] apb_read_addr;
  logic                     apb_read_bank;
  logic                     apb_read_grant;
  logic                     apb_read_valid;
  logic [2*COEF_BITS-1:0]   apb_read_data;
  logic                     stream_ready;
  logic                     stream_release;
  logic                     stream_go;
  logic                     stream_bank;
  logic                     stream_active;
  logic                     event_capture_accepted;
  logic                     event_capture_discarded;
  logic                     event_pass_done;
  logic                     event_publish_done;
  logic                     event_publish_skipped;
  logic                     event_passes_done;
  logic                     event_stamp;
  logic [15:0]              stamp_diff;
  logic [1:0]               phase;
  logic                     busy;
  logic [1:0]               bank_complete;
  logic                     bank_newest;
  logic                     last_discarded;
  logic                     last_increment;
  logic                     group_fault;
  logic                     stream_valid;

  cal_reset_control u_reset_control (
    .core_clk_in      (core_clk),
    .smp_clk_in       (smp_clk),
    .fb_clk_in        (fb_clk),
    .pclk_in          (pclk),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .core_rst_n       (core_rst_n),
    .smp_rst_n        (smp_rst_n),
    .fb_rst_n         (fb_rst_n),
    .presetn          (presetn),
    .core_clk         (core_clock),
    .smp_clk          (smp_clock),
    .fb_clk           (fb_clock),
    .pclk             (apb_clock),
    .core_rst         (core_rst),
    .core_rst_group   (core_rst_group),
    .smp_rst          (smp_rst),
    .smp_rst_group    (smp_rst_group),
    .fb_rst           (fb_rst),
    .apb_rst          (apb_rst),
    .core_rst_in_smp  (core_rst_in_smp),
    .core_rst_in_fb   (core_rst_in_fb),
    .core_rst_in_pclk (core_rst_in_pclk),
    .smp_rst_in_core  (smp_rst_in_core),
    .fb_rst_in_core   (fb_rst_in_core),
    .apb_rst_in_core  (apb_rst_in_core)
  );

  cal_pass_through u_pass_through (
    .smp_clk (smp_clock),
    .pt_in   (pt_in),
    .pt_out  (pt_out),
    .tap_bus (tap_bus)
  );

  cal_capture_control u_capture_control (
    .smp_clk         (smp_clock),
    .smp_rst         (smp_rst),
    .core_rst_in_smp (core_rst_in_smp),
    .start_toggle    (start_toggle),
    .tap_capture     (tap_capture),
    .capture_level   (capture_level),
    .done_toggle     (done_toggle),
    .tx_position     (tx_position)
  );

  cal_feedback_capture u_feedback_capture (
    .fb_clk            (fb_clock),
    .fb_rst            (fb_rst),
    .core_rst_in_fb    (core_rst_in_fb),
    .fb_data           (fb_data),
    .fb_valid          (fb_valid),
    .capture_level     (capture_level),
    .core_clk          (core_clock),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .word_valid        (word_valid),
    .word_first        (word_first),
    .word_sample_valid (word_sample_valid),
    .word_data         (word_data),
    .fb_position       (fb_position),
    .feedback_idle     (feedback_idle)
  );

  cal_feedback_store u_feedback_store (
    .core_clk          (core_clock),
    .core_rst          (core_rst),
    .capture_enable    (capture_enable),
    .word_valid        (word_valid),
    .word_first        (word_first),
    .word_sample_valid (word_sample_valid),
    .word_data         (word_data),
    .read_enable       (feedback_read),
    .read_address      (feedback_address),
    .read_data         (feedback_data),
    .first_written     (feedback_first),
    .window_done       (feedback_done),
    .window_gap        (feedback_gap)
  );

  cal_error_tree u_error_tree (
    .core_clk         (core_clock),
    .core_rst         (core_rst),
    .pass_start       (pass_start),
    .pass_stop        (pass_stop),
    .feedback_offset  (feedback_offset),
    .psum_valid       (psum_valid),
    .psum_data        (psum_data),
    .feedback_read    (feedback_read),
    .feedback_address (feedback_address),
    .feedback_data    (feedback_data),
    .err_valid        (err_valid),
    .err_data         (err_data)
  );

  cal_sequencer u_sequencer (
    .core_clk                (core_clock),
    .core_rst                (core_rst),
    .smp_rst_in_core         (smp_rst_in_core),
    .fb_rst_in_core          (fb_rst_in_core),
    .start                   (start),
    .abort                   (abort),
    .passes                  (passes),
    .mu_shift                (mu_shift),
    .offset                  (offset),
    .stamp_threshold         (stamp_threshold),
    .apb_cmd_request         (apb_cmd_request),
    .apb_cmd_op              (apb_cmd_op),
    .apb_cmd_group           (apb_cmd_group),
    .apb_cmd_addr            (apb_cmd_addr),
    .apb_cmd_data            (apb_cmd_data),
    .apb_cmd_grant           (apb_cmd_grant),
    .hold_request            (hold_request),
    .hold_release            (hold_release),
    .hold_done               (hold_done),
    .hold_active             (hold_active),
    .hold_bank               (hold_bank),
    .stream_ready            (stream_ready),
    .stream_release          (stream_release),
    .stream_go               (stream_go),
    .stream_bank             (stream_bank),
    .stream_active           (stream_active),
    .start_toggle            (start_toggle),
    .done_toggle             (done_toggle),
    .tx_position             (tx_position),
    .feedback_idle           (feedback_idle),
    .feedback_first          (feedback_first),
    .feedback_done           (feedback_done),
    .feedback_gap            (feedback_gap),
    .capture_enable          (capture_enable),
    .pass_start              (pass_start),
    .pass_stop               (pass_stop),
    .feedback_offset         (feedback_offset),
    .status_capture_first    (status_capture_first),
    .status_capture_done     (status_capture_done),
    .status_pass_done        (status_pass_done),
    .status_publish_done     (status_publish_done),
    .status_busy             (status_busy),
    .status_fault            (status_fault),
    .cmd_valid               (cmd_valid),
    .cmd_op                  (cmd_op),
    .cmd_addr                (cmd_addr),
    .cmd_data                (cmd_data),
    .event_capture_accepted  (event_capture_accepted),
    .event_capture_discarded (event_capture_discarded),
    .event_pass_done         (event_pass_done),
    .event_publish_done      (event_publish_done),
    .event_publish_skipped   (event_publish_skipped),
    .event_passes_done       (event_passes_done),
    .event_stamp             (event_stamp),
    .stamp_diff              (stamp_diff),
    .tx_position_core        (tx_position_core),
    .phase                   (phase),
    .busy                    (busy),
    .bank_complete           (bank_complete),
    .bank_newest             (bank_newest),
    .last_discarded          (last_discarded),
    .last_increment          (last_increment),
    .group_fault             (group_fault)
  );

  cal_coef_streamer u_coef_streamer (
    .core_clk         (core_clock),
    .core_rst         (core_rst),
    .stream_go        (stream_go),
    .stream_bank      (stream_bank),
    .stream_ready     (stream_ready),
    .stream_release   (stream_release),
    .apb_read_request (apb_read_request),
    .apb_read_group   (apb_read_group),
    .apb_read_addr    (apb_read_addr),
    .apb_read_bank    (apb_read_bank),
    .apb_read_grant   (apb_read_grant),
    .apb_read_valid   (apb_read_valid),
    .apb_read_data    (apb_read_data),
    .readback_req     (readback_req),
    .readback_bank    (readback_bank),
    .readback_addr    (readback_addr),
    .readback_valid   (readback_valid),
    .readback_data    (readback_data),
    .coef_data        (coef_data),
    .coef_valid       (stream_valid),
    .coef_ready       (coef_ready)
  );

  cal_registers u_registers (
    .core_clk                (core_clock),
    .core_rst                (core_rst),
    .apb_rst_in_core         (apb_rst_in_core),
    .request_toggle          (request_toggle),
    .request_word            (request_word),
    .request_write           (request_write),
    .request_data            (request_data),
    .ack_toggle              (ack_toggle),
    .response_data           (response_data),
    .response_error          (response_error),
    .interrupt               (interrupt),
    .start                   (start),
    .abort                   (abort),
    .passes                  (passes),
    .mu_shift                (mu_shift),
    .offset                  (offset),
    .stamp_threshold         (stamp_threshold),
    .cmd_request             (apb_cmd_request),
    .cmd_op                  (apb_cmd_op),
    .cmd_group               (apb_cmd_group),
    .cmd_addr                (apb_cmd_addr),
    .cmd_data                (apb_cmd_data),
    .cmd_grant               (apb_cmd_grant),
    .hold_request            (hold_request),
    .hold_release            (hold_release),
    .hold_done               (hold_done),
    .hold_active             (hold_active),
    .hold_bank               (hold_bank),
    .read_request            (apb_read_request),
    .read_group              (apb_read_group),
    .read_addr               (apb_read_addr),
    .read_bank               (apb_read_bank),
    .read_grant              (apb_read_grant),
    .read_valid              (apb_read_valid),
    .read_data               (apb_read_data),
    .phase                   (phase),
    .busy                    (busy),
    .bank_complete           (bank_complete),
    .bank_newest             (bank_newest),
    .streaming               (stream_active),
    .last_discarded          (last_discarded),
    .last_increment          (last_increment),
    .group_fault             (group_fault),
    .event_capture_accepted  (event_capture_accepted),
    .event_capture_discarded (event_capture_discarded),
    .event_pass_done         (event_pass_done),
    .event_publish_done      (event_publish_done),
    .event_publish_skipped   (event_publish_skipped),
    .event_passes_done       (event_passes_done),
    .event_stamp             (event_stamp),
    .stamp_diff              (stamp_diff),
    .tx_position             (tx_position_core),
    .fb_position             (fb_position)
  );

  cal_apb_bridge u_apb_bridge (
    .pclk             (apb_clock),
    .apb_rst          (apb_rst),
    .presetn          (presetn),
    .core_rst_in_pclk (core_rst_in_pclk),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .irq              (irq),
    .request_toggle   (request_toggle),
    .request_word     (request_word),
    .request_write    (request_write),
    .request_data     (request_data),
    .ack_toggle       (ack_toggle),
    .response_data    (response_data),
    .response_error   (response_error),
    .interrupt        (interrupt)
  );

  // partitions
  chain_group u_group0 (
    .core_clk             (core_clock),
    .smp_clk              (smp_clock),
    .core_rst             (core_rst_group[0]),
    .smp_rst              (smp_rst_group[0]),
    .tap_data             (tap_bus[0*TAP_BITS +: TAP_BITS]),
    .tap_capture          (tap_capture[0]),
    .cmd_valid            (cmd_valid[0]),
    .cmd_op               (cmd_op[0]),
    .cmd_addr             (cmd_addr[0]),
    .cmd_data             (cmd_data[0]),
    .psum_valid           (psum_valid[0]),
    .psum_data            (psum_data[0]),
    .err_valid            (err_valid[0]),
    .err_data             (err_data[0]),
    .readback_req         (readback_req[0]),
    .readback_bank        (readback_bank[0]),
    .readback_addr        (readback_addr[0]),
    .readback_valid       (readback_valid[0]),
    .readback_data        (readback_data[0]),
    .status_capture_first (status_capture_first[0]),
    .status_capture_done  (status_capture_done[0]),
    .status_pass_done     (status_pass_done[0]),
    .status_publish_done  (status_publish_done[0]),
    .status_busy          (status_busy[0]),
    .status_fault         (status_fault[0]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[0*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS]),
    .scan_out             (scan_out[0*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS])
  );

  chain_group u_group1 (
    .core_clk             (core_clock),
    .smp_clk              (smp_clock),
    .core_rst             (core_rst_group[1]),
    .smp_rst              (smp_rst_group[1]),
    .tap_data             (tap_bus[1*TAP_BITS +: TAP_BITS]),
    .tap_capture          (tap_capture[1]),
    .cmd_valid            (cmd_valid[1]),
    .cmd_op               (cmd_op[1]),
    .cmd_addr             (cmd_addr[1]),
    .cmd_data             (cmd_data[1]),
    .psum_valid           (psum_valid[1]),
    .psum_data            (psum_data[1]),
    .err_valid            (err_valid[1]),
    .err_data             (err_data[1]),
    .readback_req         (readback_req[1]),
    .readback_bank        (readback_bank[1]),
    .readback_addr        (readback_addr[1]),
    .readback_valid       (readback_valid[1]),
    .readback_data        (readback_data[1]),
    .status_capture_first (status_capture_first[1]),
    .status_capture_done  (status_capture_done[1]),
    .status_pass_done     (status_pass_done[1]),
    .status_publish_done  (status_publish_done[1]),
    .status_busy          (status_busy[1]),
    .status_fault         (status_fault[1]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[1*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS]),
    .scan_out             (scan_out[1*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS])
  );

  chain_group u_group2 (
    .core_clk             (core_clock),
    .smp_clk              (smp_clock),
    .core_rst             (core_rst_group[2]),
    .smp_rst              (smp_rst_group[2]),
    .tap_data             (tap_bus[2*TAP_BITS +: TAP_BITS]),
    .tap_capture          (tap_capture[2]),
    .cmd_valid            (cmd_valid[2]),
    .cmd_op               (cmd_op[2]),
    .cmd_addr             (cmd_addr[2]),
    .cmd_data             (cmd_data[2]),
    .psum_valid           (psum_valid[2]),
    .psum_data            (psum_data[2]),
    .err_valid            (err_valid[2]),
    .err_data             (err_data[2]),
    .readback_req         (readback_req[2]),
    .readback_bank        (readback_bank[2]),
    .readback_addr        (readback_addr[2]),
    .readback_valid       (readback_valid[2]),
    .readback_data        (readback_data[2]),
    .status_capture_first (status_capture_first[2]),
    .status_capture_done  (status_capture_done[2]),
    .status_pass_done     (status_pass_done[2]),
    .status_publish_done  (status_publish_done[2]),
    .status_busy          (status_busy[2]),
    .status_fault         (status_fault[2]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[2*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS]),
    .scan_out             (scan_out[2*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS])
  );

  chain_group u_group3 (
    .core_clk             (core_clock),
    .smp_clk              (smp_clock),
    .core_rst             (core_rst_group[3]),
    .smp_rst              (smp_rst_group[3]),
    .tap_data             (tap_bus[3*TAP_BITS +: TAP_BITS]),
    .tap_capture          (tap_capture[3]),
    .cmd_valid            (cmd_valid[3]),
    .cmd_op               (cmd_op[3]),
    .cmd_addr             (cmd_addr[3]),
    .cmd_data             (cmd_data[3]),
    .psum_valid           (psum_valid[3]),
    .psum_data            (psum_data[3]),
    .err_valid            (err_valid[3]),
    .err_data             (err_data[3]),
    .readback_req         (readback_req[3]),
    .readback_bank        (readback_bank[3]),
    .readback_addr        (readback_addr[3]),
    .readback_valid       (readback_valid[3]),
    .readback_data        (readback_data[3]),
    .status_capture_first (status_capture_first[3]),
    .status_capture_done  (status_capture_done[3]),
    .status_pass_done     (status_pass_done[3]),
    .status_publish_done  (status_publish_done[3]),
    .status_busy          (status_busy[3]),
    .status_fault         (status_fault[3]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[3*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS]),
    .scan_out             (scan_out[3*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS])
  );

  chain_group u_group4 (
    .core_clk             (core_clock),
    .smp_clk              (smp_clock),
    .core_rst             (core_rst_group[4]),
    .smp_rst              (smp_rst_group[4]),
    .tap_data             (tap_bus[4*TAP_BITS +: TAP_BITS]),
    .tap_capture          (tap_capture[4]),
    .cmd_valid            (cmd_valid[4]),
    .cmd_op               (cmd_op[4]),
    .cmd_addr             (cmd_addr[4]),
    .cmd_data             (cmd_data[4]),
    .psum_valid           (psum_valid[4]),
    .psum_data            (psum_data[4]),
    .err_valid            (err_valid[4]),
    .err_data             (err_data[4]),
    .readback_req         (readback_req[4]),
    .readback_bank        (readback_bank[4]),
    .readback_addr        (readback_addr[4]),
    .readback_valid       (readback_valid[4]),
    .readback_data        (readback_data[4]),
    .status_capture_first (status_capture_first[4]),
    .status_capture_done  (status_capture_done[4]),
    .status_pass_done     (status_pass_done[4]),
    .status_publish_done  (status_publish_done[4]),
    .status_busy          (status_busy[4]),
    .status_fault         (status_fault[4]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[4*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS]),
    .scan_out             (scan_out[4*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS])
  );

  chain_group u_group5 (
    .core_clk             (core_clock),
    .smp_clk              (smp_clock),
    .core_rst             (core_rst_group[5]),
    .smp_rst              (smp_rst_group[5]),
    .tap_data             (tap_bus[5*TAP_BITS +: TAP_BITS]),
    .tap_capture          (tap_capture[5]),
    .cmd_valid            (cmd_valid[5]),
    .cmd_op               (cmd_op[5]),
    .cmd_addr             (cmd_addr[5]),
    .cmd_data             (cmd_data[5]),
    .psum_valid           (psum_valid[5]),
    .psum_data            (psum_data[5]),
    .err_valid            (err_valid[5]),
    .err_data             (err_data[5]),
    .readback_req         (readback_req[5]),
    .readback_bank        (readback_bank[5]),
    .readback_addr        (readback_addr[5]),
    .readback_valid       (readback_valid[5]),
    .readback_data        (readback_data[5]),
    .status_capture_first (status_capture_first[5]),
    .status_capture_done  (status_capture_done[5]),
    .status_pass_done     (status_pass_done[5]),
    .status_publish_done  (status_publish_done[5]),
    .status_busy          (status_busy[5]),
    .status_fault         (status_fault[5]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[5*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS]),
    .scan_out             (scan_out[5*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS])
  );

  chain_group u_group6 (
    .core_clk             (core_clock),
    .smp_clk              (smp_clock),
    .core_rst             (core_rst_group[6]),
    .smp_rst              (smp_rst_group[6]),
    .tap_data             (tap_bus[6*TAP_BITS +: TAP_BITS]),
    .tap_capture          (tap_capture[6]),
    .cmd_valid            (cmd_valid[6]),
    .cmd_op               (cmd_op[6]),
    .cmd_addr             (cmd_addr[6]),
    .cmd_data             (cmd_data[6]),
    .psum_valid           (psum_valid[6]),
    .psum_data            (psum_data[6]),
    .err_valid            (err_valid[6]),
    .err_data             (err_data[6]),
    .readback_req         (readback_req[6]),
    .readback_bank        (readback_bank[6]),
    .readback_addr        (readback_addr[6]),
    .readback_valid       (readback_valid[6]),
    .readback_data        (readback_data[6]),
    .status_capture_first (status_capture_first[6]),
    .status_capture_done  (status_capture_done[6]),
    .status_pass_done     (status_pass_done[6]),
    .status_publish_done  (status_publish_done[6]),
    .status_busy          (status_busy[6]),
    .status_fault         (status_fault[6]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[6*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS]),
    .scan_out             (scan_out[6*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS])
  );

  chain_group u_group7 (
    .core_clk             (core_clock),
    .smp_clk              (smp_clock),
    .core_rst             (core_rst_group[7]),
    .smp_rst              (smp_rst_group[7]),
    .tap_data             (tap_bus[7*TAP_BITS +: TAP_BITS]),
    .tap_capture          (tap_capture[7]),
    .cmd_valid            (cmd_valid[7]),
    .cmd_op               (cmd_op[7]),
    .cmd_addr             (cmd_addr[7]),
    .cmd_data             (cmd_data[7]),
    .psum_valid           (psum_valid[7]),
    .psum_data            (psum_data[7]),
    .err_valid            (err_valid[7]),
    .err_data             (err_data[7]),
    .readback_req         (readback_req[7]),
    .readback_bank        (readback_bank[7]),
    .readback_addr        (readback_addr[7]),
    .readback_valid       (readback_valid[7]),
    .readback_data        (readback_data[7]),
    .status_capture_first (status_capture_first[7]),
    .status_capture_done  (status_capture_done[7]),
    .status_pass_done     (status_pass_done[7]),
    .status_publish_done  (status_publish_done[7]),
    .status_busy          (status_busy[7]),
    .status_fault         (status_fault[7]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS]),
    .scan_out             (scan_out[7*GROUP_SCAN_CHAINS +: GROUP_SCAN_CHAINS])
  );

  // Hold coef_valid low from the moment core_rst_n falls, ahead of the reset
  // synchronizer, so that no word is taken while the core is in reset.
  assign coef_valid = stream_valid && core_rst_n;

  // The top's own chains are stitched in the layout flow, so their inputs
  // are left unread here and their outputs tied low.
  assign scan_out[SCAN_PORTS-1:GROUPS*GROUP_SCAN_CHAINS] = '0;

endmodule
