module plover_mac_array #(
  parameter int LANES = 32
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               st_stall,

  input  logic               schedule_valid,
  input  logic [LANES*8-1:0] weight,

  input  logic [8:0]         element,
  input  logic               element_valid,
  input  logic               element_first,
  input  logic               element_last,
  input  logic               element_term,
  input  logic               element_neighbor_first,
  input  logic               element_neighbor_last,
  input  logic               element_pass,
  input  logic [6:0]         element_point,

  input  logic               shift,
  output logic               pass_end,
  output logic               pass,
  output logic [6:0]         point,
  output logic [31:0]        head_centroid,
  output logic [31:0]        head_maximum
);

  logic        advance;
  logic        control_clk;

  logic        early_valid;
  logic        weight_busy;

  logic        accumulate_valid;
  logic        accumulate_first;
  logic        accumulate_last;
  logic        accumulate_term;
  logic        accumulate_neighbor_first;
  logic        accumulate_neighbor_last;
  logic        accumulate_pass;
  logic [6:0]  accumulate_point;

  logic        term_end;
  logic        reduce_term;
  logic        reduce_neighbor_first;
  logic        reduce_neighbor_last;
  logic        reduce_pass;
  logic [6:0]  reduce_point;

  logic        save_centroid;
  logic        update_maximum;

  logic [31:0] centroid_chain [LANES+1];
  logic [31:0] maximum_chain [LANES+1];

  // control pipeline
  assign advance = !st_stall || !reset_n;

  plover_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      early_valid <= 1'b0;
      accumulate_valid <= 1'b0;
      term_end <= 1'b0;
    end else begin
      early_valid <= schedule_valid;
      accumulate_valid <= element_valid;
      term_end <= accumulate_valid && accumulate_last;
    end
    accumulate_first <= element_first;
    accumulate_last <= element_last;
    accumulate_term <= element_term;
    accumulate_neighbor_first <= element_neighbor_first;
    accumulate_neighbor_last <= element_neighbor_last;
    accumulate_pass <= element_pass;
    accumulate_point <= element_point;
    reduce_term <= accumulate_term;
    reduce_neighbor_first <= accumulate_neighbor_first;
    reduce_neighbor_last <= accumulate_neighbor_last;
    reduce_pass <= accumulate_pass;
    reduce_point <= accumulate_point;
  end

  assign weight_busy = schedule_valid || early_valid || element_valid;
  assign save_centroid = term_end && !reduce_term;
  assign update_maximum = term_end && reduce_term;

  assign pass_end = update_maximum && reduce_neighbor_last;
  assign pass = reduce_pass;
  assign point = reduce_point;

  // lanes
  assign centroid_chain[LANES] = '0;
  assign maximum_chain[LANES] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    plover_mac_lane u_lane (
      .clk            (clk),
      .scan_en        (scan_en),
      .st_stall       (st_stall),
      .weight_busy    (weight_busy),
      .weight         (weight[8*lane +: 8]),
      .element        (element),
      .accumulate     (accumulate_valid),
      .clear          (accumulate_first),
      .save_centroid  (save_centroid),
      .update_maximum (update_maximum),
      .load_maximum   (reduce_neighbor_first),
      .shift          (shift),
      .centroid_in    (centroid_chain[lane+1]),
      .maximum_in     (maximum_chain[lane+1]),
      .centroid       (centroid_chain[lane]),
      .maximum        (maximum_chain[lane])
    );
  end

  assign head_centroid = centroid_chain[0];
  assign head_maximum = maximum_chain[0];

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
    if (checks_on && reset_n && !st_stall)
      assert (!(shift && (save_centroid || update_maximum)))
        else $error("lane results overwritten before the requantizer read them");
  end
`endif

endmodule
