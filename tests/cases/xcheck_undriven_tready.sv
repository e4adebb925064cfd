module plover_tile_undriven_tready (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] in_axis_tdata,
  input  logic         in_axis_tvalid,
  output logic         in_axis_tready,
  input  logic         in_axis_tlast,
  input  logic [0:0]   in_axis_tdest,
  output logic [127:0] out_axis_tdata,
  output logic         out_axis_tvalid,
  input  logic         out_axis_tready,
  output logic         out_axis_tlast,
  output logic [8:0]   out_axis_tuser,
  input  logic [35:0]  nbr_data,
  input  logic         nbr_valid,
  output logic         nbr_ready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  logic tready_never_set;

  plover_tile u_tile (
    .in_axis_tready (),
    .*
  );

  assign in_axis_tready = tready_never_set;

endmodule
