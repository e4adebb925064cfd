module plover_gated_register #(
  parameter int WIDTH = 32,
  parameter int GROUP = 32
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LOW = group * GROUP;
    localparam int HIGH = (LOW + GROUP < WIDTH) ? LOW + GROUP - 1 : WIDTH - 1;

    logic              gated_clk;
    logic [HIGH-LOW:0] slice;

    plover_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slice <= d[HIGH:LOW];
    end

    assign q[HIGH:LOW] = slice;
  end

endmodule
