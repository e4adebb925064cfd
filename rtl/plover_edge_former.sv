module plover_edge_former (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         st_stall,
  output logic         st_req,

  input  logic         schedule_valid,
  input  logic [5:0]   schedule_channel,
  input  logic         schedule_term,
  input  logic [3:0]   schedule_neighbor,
  input  logic         schedule_pass,
  input  logic [6:0]   schedule_point,

  input  logic [2:0]   fifo_write_count,
  input  logic         fifo_arrival,
  input  logic [127:0] fifo_head,
  output logic [2:0]   consumed_count,

  output logic [8:0]   element,
  output logic         element_valid,
  output logic         element_first,
  output logic         element_last,
  output logic         element_term,
  output logic         element_neighbor_first,
  output logic         element_neighbor_last,
  output logic         element_pass,
  output logic [6:0]   element_point
);

  logic         advance;
  logic         control_clk;
  logic         element_clk;

  logic         former_valid;
  logic [5:0]   former_channel;
  logic         former_term;
  logic [3:0]   former_neighbor;
  logic         former_pass;
  logic [6:0]   former_point;

  logic [127:0] centroid [4];
  logic [7:0]   neighbor_byte;
  logic [7:0]   centroid_byte;
  logic [8:0]   element_next;
  logic         word_done;

  logic [2:0]   available;
  logic         hold_absent;
  logic         advance_absent;
  logic         st_req_reg;

  // stall gates
  assign advance = !st_stall || !reset_n;

  plover_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  plover_clock_gate u_element_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (element_clk)
  );

  // former stage
  assign word_done = former_valid && former_channel[3:0] == 4'hf;

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      former_valid <= 1'b0;
      consumed_count <= '0;
    end else begin
      former_valid <= schedule_valid;
      if (word_done)
        consumed_count <= consumed_count + 3'd1;
    end
    former_channel <= schedule_channel;
    former_term <= schedule_term;
    former_neighbor <= schedule_neighbor;
    former_pass <= schedule_pass;
    former_point <= schedule_point;
  end

  // centroid words
  // loaded from the fifo head on every cycle of a word's first channel, so the
  // load that counts is the one at the edge that leaves it, when the word is there
  for (genvar word = 0; word < 4; word++) begin : g_centroid
    plover_gated_register #(.WIDTH(128)) u_centroid (
      .clk     (clk),
      .enable  (former_valid && !former_term && former_channel == 6'(16 * word)),
      .scan_en (scan_en),
      .d       (fifo_head),
      .q       (centroid[word])
    );
  end

  // element
  assign neighbor_byte = fifo_head[8 * former_channel[3:0] +: 8];
  assign centroid_byte = centroid[former_channel[5:4]][8 * former_channel[3:0] +: 8];
  assign element_next = former_term ? {neighbor_byte[7], neighbor_byte} - {centroid_byte[7], centroid_byte}
                                    : {neighbor_byte[7], neighbor_byte};

  always_ff @(posedge element_clk) begin
    if (!reset_n)
      element_valid <= 1'b0;
    else
      element_valid <= former_valid;
    element <= element_next;
    element_first <= former_channel == 6'd0;
    element_last <= former_channel == 6'd63;
    element_term <= former_term;
    element_neighbor_first <= former_neighbor == 4'd0;
    element_neighbor_last <= former_neighbor == 4'd15;
    element_pass <= former_pass;
    element_point <= former_point;
  end

  // stall request
  // st_stall picks the item that will sit in the former stage next cycle: the
  // same one if this edge stalls, the entry stage's one if it advances
  assign available = fifo_write_count + {2'b0, fifo_arrival} - consumed_count;
  assign hold_absent = former_valid && available == 3'd0;
  assign advance_absent = schedule_valid && (available == 3'd0 || (available == 3'd1 && word_done));

  always_ff @(posedge clk) begin
    if (!reset_n)
      st_req_reg <= 1'b0;
    else
      st_req_reg <= st_stall ? hold_absent : advance_absent;
  end

  assign st_req = st_req_reg;

`ifndef SYNTHESIS
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_on = 1'b0;

  // checks start after 7 cycles in reset, longer than the random power-up state
  // of the reset synchronizer and pipeline can fake one
  always @(posedge clk) begin
    if (reset_n !== 1'b0)
      reset_cycles <= 3'd0;
    else if (reset_cycles != 3'd7)
      reset_cycles <= reset_cycles + 3'd1;
    if (reset_n === 1'b0 && reset_cycles >= 3'd6)
      checks_on <= 1'b1;
  end
  always @(posedge clk) begin
    if (checks_on && reset_n) begin
      assert (st_req_reg == (former_valid && fifo_write_count == consumed_count))
        else $error("st_req does not match the missing gather word");
      if (!st_stall && former_valid)
        assert (fifo_write_count != consumed_count)
          else $error("edge former advanced without its gather word");
    end
  end
`endif

endmodule
