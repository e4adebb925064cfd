module plover_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_n;
  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second_n;

  // first stage stays a plain flop: it is excluded from scan by its cell name
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    DFFHQNx1_ASAP7_75t_L u_first (
      .CLK (clk),
      .D   (d[bit_index]),
      .QN  (first_n[bit_index])
    );

    assign first[bit_index] = ~first_n[bit_index];

    DFFHQNx1_ASAP7_75t_L u_second (
      .CLK (clk),
      .D   (first[bit_index]),
      .QN  (second_n[bit_index])
    );

    assign q[bit_index] = ~second_n[bit_index];
  end

endmodule
