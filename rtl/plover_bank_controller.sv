module plover_bank_controller (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         port_request,
  input  logic         port_write,
  input  logic [9:0]   port_address,
  input  logic [127:0] port_write_data,
  output logic [127:0] port_read_data,
  output logic         port_read_valid,

  input  logic         input_half,
  input  logic [7:0]   point_count,
  input  logic         result_toggle,
  input  logic [127:0] result_data,
  input  logic [1:0]   result_word,
  input  logic [6:0]   result_point,
  output logic         point_done,
  output logic         layer_done,

  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_address,
  input  logic [127:0] bist_write_data,
  output logic [511:0] bist_read_data
);

  logic         result_seen;
  logic         result_capture;
  logic         result_pending;
  logic [127:0] result_buffer;
  logic [1:0]   result_sram;
  logic [7:0]   result_address;
  logic         result_last_word;
  logic [6:0]   result_buffer_point;
  logic         result_go;

  logic [1:0]   port_sram;
  logic [3:0]   sram_ce;
  logic [3:0]   sram_we;
  logic [7:0]   sram_address [4];
  logic [127:0] sram_write_data [4];
  logic [127:0] sram_read_data [4];

  logic         read_issued;
  logic [1:0]   read_sram;
  logic         read_valid_reg;
  logic         point_done_reg;
  logic         layer_done_reg;

  // result write buffer
  assign result_capture = result_toggle != result_seen;

  plover_gated_register #(.WIDTH(128)) u_result_buffer (
    .clk     (clk),
    .enable  (result_capture),
    .scan_en (scan_en),
    .d       (result_data),
    .q       (result_buffer)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_seen <= 1'b0;
      result_pending <= 1'b0;
    end else begin
      result_seen <= result_toggle;
      if (result_capture)
        result_pending <= 1'b1;
      else if (result_go)
        result_pending <= 1'b0;
    end

    if (result_capture) begin
      result_sram <= {!input_half, result_word[1]};
      result_address <= {result_point, result_word[0]};
      result_last_word <= result_word == 2'd3;
      result_buffer_point <= result_point;
    end
  end

  // bank port wins a conflict on one sram
  assign port_sram = port_address[9:8];
  assign result_go = result_pending && !(port_request && port_sram == result_sram);

  // sram inputs
  for (genvar sram = 0; sram < 4; sram++) begin : g_sram
    logic port_hit;
    logic result_hit;

    assign port_hit = port_request && port_sram == 2'(sram);
    assign result_hit = result_go && result_sram == 2'(sram);

    assign sram_ce[sram] = bist_active ? bist_ce : (port_hit || result_hit);
    assign sram_we[sram] = bist_active ? bist_we : (port_hit ? port_write : 1'b1);
    assign sram_address[sram] = bist_active ? bist_address : (port_hit ? port_address[7:0] : result_address);
    assign sram_write_data[sram] = bist_active ? bist_write_data : (port_hit ? port_write_data : result_buffer);

    plover_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (sram_ce[sram]),
      .we    (sram_we[sram]),
      .addr  (sram_address[sram]),
      .wdata (sram_write_data[sram]),
      .rdata (sram_read_data[sram])
    );

    assign bist_read_data[128*sram +: 128] = sram_read_data[sram];
  end

  // port read data, three cycles after the pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_issued <= 1'b0;
      read_valid_reg <= 1'b0;
    end else begin
      read_issued <= port_request && !port_write && !bist_active;
      read_valid_reg <= read_issued;
    end
    read_sram <= port_sram;
  end

  plover_gated_register #(.WIDTH(128)) u_read_data (
    .clk     (clk),
    .enable  (read_issued),
    .scan_en (scan_en),
    .d       (sram_read_data[read_sram]),
    .q       (port_read_data)
  );

  assign port_read_valid = read_valid_reg;

  // point and layer events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      point_done_reg <= 1'b0;
      layer_done_reg <= 1'b0;
    end else begin
      point_done_reg <= result_go && result_last_word;
      layer_done_reg <= result_go && result_last_word && {1'b0, result_buffer_point} == point_count - 8'd1;
    end
  end

  assign point_done = point_done_reg;
  assign layer_done = layer_done_reg;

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
    if (checks_on && reset_n && result_capture)
      assert (!result_pending || result_go)
        else $error("result word arrived before the previous one was written");
    if (checks_on && reset_n && !bist_active && port_request)
      assert ((^{port_write, port_address}) !== 1'bx)
        else $error("bank port request with unknown write enable or address");
  end
`endif

endmodule
