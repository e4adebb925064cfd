module plover_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         st_stall,
  input  logic         start,
  input  logic [6:0]   last_point,

  output logic         lockstep_active,
  output logic         read_ce,
  output logic [7:0]   read_addr,
  input  logic [255:0] weight_rdata,

  output logic [255:0] wt_data_west,
  output logic [255:0] wt_data_east,
  output logic [19:0]  wt_ctrl
);

  localparam int SLICES = 8;

  logic        advance_enable;
  logic        data_enable;
  logic        schedule_clk;
  logic        delay_clk;
  logic        control_clk;

  logic        valid;
  logic [6:0]  point;
  logic        pass;
  logic        term;
  logic [3:0]  neighbor;
  logic [5:0]  channel;
  logic        valid_next;
  logic [6:0]  point_next;
  logic        pass_next;
  logic        term_next;
  logic [3:0]  neighbor_next;
  logic [5:0]  channel_next;
  logic [19:0] schedule_ctrl;
  logic [19:0] delay_ctrl;

  // stall clock gates
  // st_stall reaches every enable through one gate, and each gate drives its
  // flops directly
  assign advance_enable = !(st_stall && lockstep_active);
  assign data_enable = !(st_stall || !delay_ctrl[0]);

  plover_clock_gate u_schedule_gate (
    .clk       (clk),
    .enable    (advance_enable),
    .scan_en   (scan_en),
    .gated_clk (schedule_clk)
  );

  plover_clock_gate u_delay_gate (
    .clk       (clk),
    .enable    (advance_enable),
    .scan_en   (scan_en),
    .gated_clk (delay_clk)
  );

  plover_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (advance_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // point, pass, term, neighbor and channel
  always_comb begin
    valid_next = valid;
    point_next = point;
    pass_next = pass;
    term_next = term;
    neighbor_next = neighbor;
    channel_next = channel + 6'd1;
    if (start) begin
      valid_next = 1'b1;
      point_next = '0;
      pass_next = 1'b0;
      term_next = 1'b0;
      neighbor_next = '0;
      channel_next = '0;
    end else if (!valid) begin
      channel_next = channel;
    end else if (channel == 6'd63) begin
      if (!term) begin
        term_next = 1'b1;
      end else if (neighbor != 4'd15) begin
        neighbor_next = neighbor + 4'd1;
      end else begin
        term_next = 1'b0;
        neighbor_next = '0;
        pass_next = !pass;
        if (pass) begin
          if (point == last_point)
            valid_next = 1'b0;
          else
            point_next = point + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge schedule_clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      point <= '0;
      pass <= 1'b0;
      term <= 1'b0;
      neighbor <= '0;
      channel <= '0;
    end else begin
      valid <= valid_next;
      point <= point_next;
      pass <= pass_next;
      term <= term_next;
      neighbor <= neighbor_next;
      channel <= channel_next;
    end
  end

  assign schedule_ctrl = {point, pass, neighbor, term, channel, valid};
  assign read_ce = valid;
  assign read_addr = {pass, term, channel};

  // weight pipeline
  always_ff @(posedge delay_clk) begin
    if (!rst_n)
      delay_ctrl <= '0;
    else
      delay_ctrl <= schedule_ctrl;
  end

  always_ff @(posedge control_clk) begin
    if (!rst_n)
      wt_ctrl <= '0;
    else
      wt_ctrl <= delay_ctrl;
  end

  // lane l takes byte l[3:0] of weight sram l[4]
  // Each side of the channel gets its own copy of the weight registers, clusters 0 and 2 the west one and clusters 1
  // and 3 the east one. With one register for all four clusters, every weight net crossed the weight srams twice.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_weight_slice
    logic        west_clk;
    logic        east_clk;
    logic [31:0] west_data;
    logic [31:0] east_data;

    plover_clock_gate u_west_gate (
      .clk       (clk),
      .enable    (data_enable),
      .scan_en   (scan_en),
      .gated_clk (west_clk)
    );

    plover_clock_gate u_east_gate (
      .clk       (clk),
      .enable    (data_enable),
      .scan_en   (scan_en),
      .gated_clk (east_clk)
    );

    always_ff @(posedge west_clk) begin
      west_data <= weight_rdata[32*slice +: 32];
    end

    always_ff @(posedge east_clk) begin
      east_data <= weight_rdata[32*slice +: 32];
    end

    assign wt_data_west[32*slice +: 32] = west_data;
    assign wt_data_east[32*slice +: 32] = east_data;
  end

  // lockstep run, from the start until the last weight has left
  always_ff @(posedge clk) begin
    if (!rst_n)
      lockstep_active <= 1'b0;
    else if (start)
      lockstep_active <= 1'b1;
    else if (!valid && !delay_ctrl[0] && !wt_ctrl[0])
      lockstep_active <= 1'b0;
  end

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
    if (checks_on && rst_n === 1'b1 && start)
      assert (!lockstep_active) else $error("start while the lockstep pipeline runs");
  end
`endif

endmodule
