// Coefficient streamer

module cal_coef_streamer
  import skimmer_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst,

  // bank grant from the sequencer
  input  logic                     stream_go,
  input  logic                     stream_bank,
  output logic                     stream_ready,
  output logic                     stream_release,

  // snapshot reads from the registers
  input  logic                     apb_read_request,
  input  logic [2:0]               apb_read_group,
  input  logic [CMD_ADDR_BITS-1:0] apb_read_addr,
  input  logic                     apb_read_bank,
  output logic                     apb_read_grant,
  output logic                     apb_read_valid,
  output logic [2*COEF_BITS-1:0]   apb_read_data,

  // partition readback pins
  output logic [GROUPS-1:0]        readback_req,
  output logic [GROUPS-1:0]        readback_bank,
  output logic [CMD_ADDR_BITS-1:0] readback_addr [GROUPS],
  input  logic [GROUPS-1:0]        readback_valid,
  input  logic [2*COEF_BITS-1:0]   readback_data [GROUPS],

  // coefficient port
  output logic [63:0]              coef_data,
  output logic                     coef_valid,
  input  logic                     coef_ready
);

  localparam int STREAM_WORDS = GROUPS * CHAINS * TAPS;
  localparam int INDEX_BITS = 9;
  // head register to merged response: pin stage, partition, input register, merge
  localparam int TAG_STAGES = READBACK_CYCLES + 3;
  localparam int FIFO_BITS = 3;
  localparam int FIFO_DEPTH = 1 << FIFO_BITS;
  localparam int TAG_BITS = INDEX_BITS + 2;

  logic                        busy;
  logic                        bank;
  logic [INDEX_BITS:0]         issue_index;
  logic [FIFO_BITS:0]          reserved;
  logic                        issue_stream;
  logic                        issue_apb;
  logic                        head_valid;
  logic                        head_stream;
  logic [INDEX_BITS-1:0]       head_index;
  logic [GROUPS-1:0]           head_select;
  logic [2:0]                  request_group;
  logic [CMD_ADDR_BITS-1:0]    head_addr;
  logic                        head_bank;
  logic [TAG_BITS-1:0]         tag [TAG_STAGES];
  logic                        tag_valid;
  logic                        tag_stream;
  logic [INDEX_BITS-1:0]       tag_index;
  logic [GROUPS-1:0]           input_valid;
  logic [2*COEF_BITS-1:0]      input_data [GROUPS];
  logic                        merged_valid;
  logic [2*COEF_BITS-1:0]      merged_data;
  logic [2*COEF_BITS-1:0]      merged_next;
  logic                        push;
  logic [63:0]                 push_word;
  logic [63:0]                 fifo [FIFO_DEPTH];
  logic [FIFO_BITS:0]          write_pointer;
  logic [FIFO_BITS:0]          read_pointer;
  logic                        fifo_empty;
  logic [63:0]                 fifo_head;
  logic                        pop;
  logic                        skid_valid;
  logic [63:0]                 skid_data;
  logic [63:0]                 next_data;
  logic                        take;

  // Issue a stream word only when the FIFO has room for it on return, so
  // that the fixed-latency readback never has to stall. A word leaving the
  // FIFO in this cycle frees its entry at once, which keeps eight entries
  // enough for one word a cycle over the eight-cycle credit loop.
  assign issue_stream = busy && !issue_index[INDEX_BITS] && (reserved != (FIFO_BITS + 1)'(FIFO_DEPTH) || pop);
  assign issue_apb = apb_read_request && !issue_stream;
  assign apb_read_grant = issue_apb;
  assign stream_ready = !busy;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      busy <= 1'b0;
      bank <= 1'b0;
      issue_index <= '0;
    end else if (stream_go) begin
      busy <= 1'b1;
      bank <= stream_bank;
      issue_index <= '0;
    end else begin
      if (issue_stream) begin
        issue_index <= issue_index + 1'b1;
      end
      if (stream_release) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (FIFO_BITS + 1)'(issue_stream) - (FIFO_BITS + 1)'(pop);
    end
  end

  assign request_group = issue_stream ? issue_index[INDEX_BITS-1:INDEX_BITS-3] : apb_read_group;

  // register the request at the spine centre, decoded by partition
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      head_valid <= 1'b0;
      head_stream <= 1'b0;
      head_index <= '0;
      head_select <= '0;
      head_addr <= '0;
      head_bank <= 1'b0;
    end else begin
      head_valid <= issue_stream || issue_apb;
      head_stream <= issue_stream;
      head_index <= issue_index[INDEX_BITS-1:0];
      head_select <= (issue_stream || issue_apb) ? GROUPS'(1) << request_group : '0;
      if (issue_stream) begin
        head_addr <= issue_index[CMD_ADDR_BITS-1:0];
        head_bank <= bank;
      end else begin
        head_addr <= apb_read_addr;
        head_bank <= apb_read_bank;
      end
    end
  end

  // repeat it at each partition's pins
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      readback_req <= '0;
      readback_bank <= '0;
      for (int p = 0; p < GROUPS; p++) begin
        readback_addr[p] <= '0;
      end
    end else begin
      for (int p = 0; p < GROUPS; p++) begin
        readback_req[p] <= head_select[p];
        readback_bank[p] <= head_bank;
        readback_addr[p] <= head_addr;
      end
    end
  end

  // carry owner and index along the fixed latency
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int i = 0; i < TAG_STAGES; i++) begin
        tag[i] <= '0;
      end
    end else begin
      tag[0] <= {head_valid, head_stream, head_index};
      for (int i = 1; i < TAG_STAGES; i++) begin
        tag[i] <= tag[i-1];
      end
    end
  end

  assign tag_valid = tag[TAG_STAGES-1][TAG_BITS-1];
  assign tag_stream = tag[TAG_STAGES-1][TAG_BITS-2];
  assign tag_index = tag[TAG_STAGES-1][INDEX_BITS-1:0];

  // register the eight ports, then merge them
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      input_valid <= '0;
      for (int p = 0; p < GROUPS; p++) begin
        input_data[p] <= '0;
      end
    end else begin
      input_valid <= readback_valid;
      for (int p = 0; p < GROUPS; p++) begin
        input_data[p] <= readback_data[p];
      end
    end
  end

  always_comb begin
    merged_next = '0;
    for (int p = 0; p < GROUPS; p++) begin
      merged_next = merged_next | (input_data[p] & {(2 * COEF_BITS){input_valid[p]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      merged_valid <= 1'b0;
      merged_data <= '0;
    end else begin
      merged_valid <= |input_valid;
      merged_data <= merged_next;
    end
  end

  // route each response to its owner
  assign push = merged_valid && tag_valid && tag_stream;
  assign push_word = {tag_index == '0, 6'b0, tag_index, merged_data};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stream_release <= 1'b0;
      apb_read_valid <= 1'b0;
      apb_read_data <= '0;
    end else begin
      stream_release <= push && tag_index == INDEX_BITS'(STREAM_WORDS - 1);
      apb_read_valid <= merged_valid && tag_valid && !tag_stream;
      apb_read_data <= merged_data;
    end
  end

  // queue stream words
  assign fifo_empty = write_pointer == read_pointer;
  assign fifo_head = fifo[read_pointer[FIFO_BITS-1:0]];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_pointer <= '0;
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        fifo[i] <= '0;
      end
    end else if (push) begin
      write_pointer <= write_pointer + 1'b1;
      fifo[write_pointer[FIFO_BITS-1:0]] <= push_word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // Skid buffer at the port. Only the output register's load enable waits
  // for coef_ready, the FIFO side sees the registered skid state.
  assign pop = !fifo_empty && !skid_valid;
  assign take = !coef_valid || coef_ready;
  assign next_data = skid_valid ? skid_data : fifo_head;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else begin
      if (!skid_valid) begin
        skid_data <= fifo_head;
      end
      if (skid_valid) begin
        skid_valid <= !take;
      end else begin
        skid_valid <= pop && !take;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      coef_valid <= 1'b0;
      coef_data <= '0;
    end else if (take) begin
      coef_valid <= skid_valid || pop;
      coef_data <= next_data;
    end
  end

`ifndef SYNTHESIS
  // Arm the checks at the first reset, since the state before it is arbitrary
  bit checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_rst === 1'b1)
      checks_armed <= 1'b1;
  end

  // check one response a cycle, in issue order
  always_ff @(posedge core_clk) begin
    if (checks_armed && core_rst === 1'b0) begin
      assert (merged_valid == tag_valid);
      assert ((input_valid & (input_valid - 1'b1)) == '0);
      assert (!(push && write_pointer == {~read_pointer[FIFO_BITS], read_pointer[FIFO_BITS-1:0]}));
    end
  end
`endif

endmodule
