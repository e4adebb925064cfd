module plover_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // test_mode is static in every mode, so a plain AND-OR select serves
  INVx2_ASAP7_75t_L u_select_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1 (func_clk),
    .A2 (test_mode_n),
    .B1 (test_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
