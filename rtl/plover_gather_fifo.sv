module plover_gather_fifo (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic [2:0]   consumed_count,
  output logic [2:0]   write_count,
  output logic [127:0] head,
  output logic         credit
);

  logic [127:0] entry [4];
  logic [2:0]   freed_count;
  logic         credit_reg;

  // storage
  for (genvar index = 0; index < 4; index++) begin : g_entry
    plover_gated_register #(.WIDTH(128)) u_entry (
      .clk     (clk),
      .enable  (write_valid && write_count[1:0] == 2'(index)),
      .scan_en (scan_en),
      .d       (write_data),
      .q       (entry[index])
    );
  end

  assign head = entry[consumed_count[1:0]];

  // pointers and credit return
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_count <= '0;
      freed_count <= '0;
      credit_reg <= 1'b0;
    end else begin
      if (write_valid)
        write_count <= write_count + 3'd1;
      credit_reg <= freed_count != consumed_count;
      if (freed_count != consumed_count)
        freed_count <= freed_count + 3'd1;
    end
  end

  assign credit = credit_reg;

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
    if (checks_on && reset_n && write_valid)
      assert (3'(write_count - freed_count) < 3'd4)
        else $error("gather word arrived without a credit");
    if (checks_on && reset_n)
      assert (3'(consumed_count - freed_count) <= 3'd1 && 3'(write_count - consumed_count) <= 3'd4)
        else $error("gather fifo pointers out of range");
  end
`endif

endmodule
