module plover_mac_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        st_stall,

  input  logic        weight_busy,
  input  logic [7:0]  weight,
  input  logic [8:0]  element,

  input  logic        accumulate,
  input  logic        clear,
  input  logic        save_centroid,
  input  logic        update_maximum,
  input  logic        load_maximum,
  input  logic        shift,

  input  logic [31:0] centroid_in,
  input  logic [31:0] maximum_in,
  output logic [31:0] centroid,
  output logic [31:0] maximum
);

  logic               product_clk;
  logic               accumulator_clk;
  logic               centroid_clk;
  logic               maximum_clk;

  logic [7:0]         weight_early;
  logic [7:0]         weight_aligned;
  logic signed [16:0] product;
  logic signed [31:0] accumulator;
  logic signed [31:0] accumulator_base;
  logic               maximum_take;

  // stall gates
  plover_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (!st_stall && weight_busy),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  plover_clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (!st_stall && accumulate),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  plover_clock_gate u_centroid_gate (
    .clk       (clk),
    .enable    (!st_stall && (save_centroid || shift)),
    .scan_en   (scan_en),
    .gated_clk (centroid_clk)
  );

  plover_clock_gate u_maximum_gate (
    .clk       (clk),
    .enable    (!st_stall && (update_maximum || shift)),
    .scan_en   (scan_en),
    .gated_clk (maximum_clk)
  );

  // weight alignment and multiply
  // the weight waits two stages while the edge former reads the gather word
  always_ff @(posedge product_clk) begin
    weight_early <= weight;
    weight_aligned <= weight_early;
    product <= $signed(weight_aligned) * $signed(element);
  end

  // accumulate
  assign accumulator_base = clear ? 32'sd0 : accumulator;

  always_ff @(posedge accumulator_clk) begin
    accumulator <= accumulator_base + 32'(product);
  end

  // centroid term and neighbor maximum
  assign maximum_take = load_maximum || accumulator > $signed(maximum);

  always_ff @(posedge centroid_clk) begin
    centroid <= shift ? centroid_in : accumulator;
  end

  always_ff @(posedge maximum_clk) begin
    if (shift)
      maximum <= maximum_in;
    else if (maximum_take)
      maximum <= accumulator;
  end

endmodule
