module plover_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_enable,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  input  logic        core_ready,
  output logic        cross_req,
  output logic        cross_write,
  output logic [7:0]  cross_addr,
  output logic [15:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [15:0] cross_rdata,
  input  logic        cross_bad
);

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_CORE_RESET = 3'd1;
  localparam logic [2:0] STATUS_BUSY = 3'd2;
  localparam logic [2:0] STATUS_BAD_REQUEST = 3'd3;
  localparam int DELAY_STAGES = 6;

  logic        core_ready_sync;
  logic [2:0]  ready_history;
  logic        core_serving;
  logic        ack_sync;

  logic [15:0] stage1_data;
  logic        stage1_valid;
  logic [15:0] stage2_data;
  logic        stage2_valid;
  logic [15:0] stage3_data;
  logic        stage3_valid;
  logic        previous_valid;

  logic        packet_start;
  logic        is_response;
  logic        for_this_tile;
  logic        reserved_op;
  logic        cross_idle;
  logic        issue;
  logic [2:0]  start_status;
  logic [15:0] start_word;

  logic        second_keep;
  logic        second_own;

  logic [15:0] delay_data [DELAY_STAGES];
  logic        delay_keep [DELAY_STAGES];
  logic        delay_first [DELAY_STAGES];
  logic        delay_own [DELAY_STAGES];
  logic        delay_crossed [DELAY_STAGES];
  logic [2:0]  delay_status [DELAY_STAGES];

  logic        answer_captured;
  logic        answer_bad;
  logic [15:0] answer_rdata;
  logic [15:0] answer_word1;

  logic [15:0] out_head_data;
  logic        out_head_keep;
  logic        out_head_first;
  logic        out_head_own;
  logic        out_head_crossed;
  logic [2:0]  out_head_status;
  logic [2:0]  final_status;
  logic        final_write;

  // crossing inputs
  plover_sync #(.WIDTH(1)) u_core_ready_sync (
    .clk (clk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  plover_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (cross_ack),
    .q   (ack_sync)
  );

  // the ring treats the core as ready only after three more cycles, so that
  // every packet arriving within the core's post-reset window, whose decision
  // comes three cycles later, is still answered CORE_RESET
  always_ff @(posedge clk) begin
    ready_history <= {ready_history[1:0], core_ready_sync};
  end

  assign core_serving = core_ready_sync && (&ready_history);

  // input stages
  // these stages take no reset, so that a packet sent in the first cycle
  // after ring_rst_n rises reaches the framing logic as the synchronized
  // reset ends
  always_ff @(posedge clk) begin
    stage1_data <= ring_in_data;
    stage1_valid <= ring_in_valid;
    stage2_data <= stage1_data;
    stage2_valid <= stage1_valid;
    stage3_data <= stage2_data;
    stage3_valid <= stage2_valid;
    previous_valid <= stage3_valid;
  end

  // framing and decode
  assign packet_start = !previous_valid && stage3_valid && stage2_valid && !stage1_valid;
  assign is_response = stage3_data[15];
  assign for_this_tile = !is_response && (stage3_data[14:12] == 3'd0);
  assign reserved_op = stage3_data[11];
  assign cross_idle = !cross_req && !ack_sync;

  always_comb begin
    start_status = STATUS_OK;
    if (reserved_op)
      start_status = STATUS_BAD_REQUEST;
    else if (!core_serving)
      start_status = STATUS_CORE_RESET;
    else if (!cross_idle)
      start_status = STATUS_BUSY;
  end

  assign issue = packet_start && for_this_tile && (start_status == STATUS_OK);

  always_comb begin
    start_word = stage3_data;
    if (!is_response && !for_this_tile)
      start_word[14:12] = stage3_data[14:12] - 3'd1;
  end

  // register crossing, ring side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_req <= 1'b0;
      answer_captured <= 1'b0;
    end else if (issue) begin
      cross_req <= 1'b1;
      answer_captured <= 1'b0;
    end else if (cross_req && !core_serving) begin
      cross_req <= 1'b0;
    end else if (cross_req && ack_sync) begin
      cross_req <= 1'b0;
      answer_captured <= 1'b1;
    end
  end

  // address, operation and data load only while the crossing is idle, and
  // take no reset, since the core may still be loading them when a ring reset
  // clears the request
  always_ff @(posedge clk) begin
    if (issue) begin
      cross_write <= stage3_data[10];
      cross_addr <= stage3_data[7:0];
      cross_wdata <= stage2_data;
    end
  end

  always_ff @(posedge clk) begin
    if (cross_req && ack_sync) begin
      answer_rdata <= cross_rdata;
      answer_bad <= cross_bad;
    end
  end

  // pass-through delay line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_keep <= 1'b0;
      second_own <= 1'b0;
    end else begin
      second_keep <= packet_start;
      second_own <= packet_start && for_this_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_keep[0] <= 1'b0;
    end else begin
      delay_keep[0] <= packet_start || second_keep;
    end
    delay_first[0] <= packet_start;
    delay_own[0] <= packet_start ? for_this_tile : second_own;
    delay_crossed[0] <= issue;
    delay_status[0] <= start_status;
    delay_data[0] <= packet_start ? start_word : stage3_data;
  end

  for (genvar stage = 1; stage < DELAY_STAGES; stage++) begin : g_delay
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        delay_keep[stage] <= 1'b0;
      end else begin
        delay_keep[stage] <= delay_keep[stage-1];
      end
      delay_first[stage] <= delay_first[stage-1];
      delay_own[stage] <= delay_own[stage-1];
      delay_crossed[stage] <= delay_crossed[stage-1];
      delay_status[stage] <= delay_status[stage-1];
      delay_data[stage] <= delay_data[stage-1];
    end
  end

  // answer in the request's own slot
  assign out_head_data = delay_data[DELAY_STAGES-1];
  assign out_head_keep = delay_keep[DELAY_STAGES-1];
  assign out_head_first = delay_first[DELAY_STAGES-1];
  assign out_head_own = delay_own[DELAY_STAGES-1];
  assign out_head_crossed = delay_crossed[DELAY_STAGES-1];
  assign out_head_status = delay_status[DELAY_STAGES-1];
  assign final_write = out_head_data[10];

  // an access that was issued but never acknowledged can only have been cut
  // by a core reset, since the round trip is well inside the slot
  always_comb begin
    final_status = out_head_status;
    if (out_head_crossed) begin
      if (!answer_captured)
        final_status = STATUS_CORE_RESET;
      else if (answer_bad)
        final_status = STATUS_BAD_REQUEST;
      else
        final_status = STATUS_OK;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_word1 <= '0;
    end else if (out_head_keep && out_head_first && out_head_own) begin
      if (final_status != STATUS_OK)
        answer_word1 <= '0;
      else if (final_write)
        answer_word1 <= delay_data[DELAY_STAGES-2];
      else
        answer_word1 <= answer_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !out_enable) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= out_head_keep;
      if (!out_head_keep)
        ring_out_data <= '0;
      else if (!out_head_own)
        ring_out_data <= out_head_data;
      else if (out_head_first)
        ring_out_data <= {1'b1, final_status, out_head_data[11:10], 2'b00, out_head_data[7:0]};
      else
        ring_out_data <= answer_word1;
    end
  end

`ifndef SYNTHESIS
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_on = 1'b0;

  // checks start after 4 cycles in reset, longer than the random power-up state
  // of the reset synchronizer and pipeline can fake one
  always @(posedge clk) begin
    if (rst_n !== 1'b0)
      reset_cycles <= 3'd0;
    else if (reset_cycles != 3'd7)
      reset_cycles <= reset_cycles + 3'd1;
    if (rst_n === 1'b0 && reset_cycles >= 3'd3)
      checks_on <= 1'b1;
  end

  logic [6:0]  expect_out;
  logic        held_req;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [15:0] held_wdata;
  logic        held_out_valid;

  always @(posedge clk) begin
    held_out_valid <= ring_out_valid;
    held_req <= cross_req && (rst_n === 1'b1);
    held_write <= cross_write;
    held_addr <= cross_addr;
    held_wdata <= cross_wdata;
    if (rst_n === 1'b0) begin
      expect_out <= '0;
    end else if (checks_on && rst_n === 1'b1) begin
      expect_out <= {expect_out[5:0], packet_start};
      if (held_req && cross_req)
        assert (held_write == cross_write && held_addr == cross_addr && held_wdata == cross_wdata)
          else $error("crossing registers changed while busy");
      if (issue)
        assert (cross_idle) else $error("access issued while the crossing is busy");
      if (expect_out[5] && out_head_own && out_head_crossed)
        assert (answer_captured || !core_serving) else $error("crossing answer late");
      assert (expect_out[6] == (ring_out_valid && !held_out_valid))
        else $error("packet left the node outside its 10-cycle slot");
    end
  end
`endif

endmodule
