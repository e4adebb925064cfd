module plover_weight_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         st_stall,
  input  logic         lockstep_active,

  input  logic         read_ce,
  input  logic [7:0]   read_addr,
  output logic [255:0] read_data,

  input  logic         weight_write,
  input  logic         weight_select,
  input  logic [7:0]   weight_addr,
  input  logic [127:0] weight_data,

  input  logic         bist_start,
  output logic         bist_done,
  output logic [1:0]   bist_fail
);

  logic         stall_enable;
  logic         sram_clk;
  logic         bist_active;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [127:0] bist_wdata;
  logic [1:0]   port_ce;
  logic [1:0]   port_we;
  logic [7:0]   port_addr;
  logic [1:0]   ram_ce;
  logic [1:0]   ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;

  // stall clock gate
  // the clock stops during a stall so that the srams hold their output,
  // because with ce low the macro model drives x on the next edge
  assign stall_enable = !(st_stall && lockstep_active);

  plover_clock_gate u_weight_stall_gate (
    .clk       (clk),
    .enable    (stall_enable),
    .scan_en   (scan_en),
    .gated_clk (sram_clk)
  );

  // bist, then load writes, then sequencer reads
  always_comb begin
    port_ce = {2{read_ce}};
    port_we = 2'b00;
    port_addr = read_addr;
    if (weight_write) begin
      port_ce = {weight_select, !weight_select};
      port_we = {weight_select, !weight_select};
      port_addr = weight_addr;
    end
  end

  plover_mbist #(
    .SRAMS     (2),
    .WIDTH     (128),
    .ADDR_BITS (8)
  ) u_weight_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .active    (bist_active),
    .done      (bist_done),
    .fail      (bist_fail),
    .ram_ce    (bist_ce),
    .ram_we    (bist_we),
    .ram_addr  (bist_addr),
    .ram_wdata (bist_wdata),
    .ram_rdata (read_data)
  );

  assign ram_ce = bist_active ? {2{bist_ce}} : port_ce;
  assign ram_we = bist_active ? {2{bist_we}} : port_we;
  assign ram_addr = bist_active ? bist_addr : port_addr;
  assign ram_wdata = bist_active ? bist_wdata : weight_data;

  plover_sram_256x128 u_weight_sram_0 (
    .clk   (sram_clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (read_data[127:0])
  );

  plover_sram_256x128 u_weight_sram_1 (
    .clk   (sram_clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (read_data[255:128])
  );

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
  always @(posedge clk) begin
    if (checks_on && rst_n === 1'b1) begin
      assert (!(weight_write && read_ce)) else $error("weight load met a sequencer read");
      assert (!(bist_active && (weight_write || read_ce))) else $error("weight sram used during bist");
    end
  end
`endif

endmodule
