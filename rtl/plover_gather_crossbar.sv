module plover_gather_crossbar (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        gather_valid,
  input  logic [3:0][1:0]   gather_bank,
  input  logic [3:0][9:0]   gather_addr,
  output logic [3:0]        gather_grant,

  input  logic              write_valid,
  input  logic [1:0]        write_bank,
  input  logic [9:0]        write_addr,
  input  logic [127:0]      write_data,
  output logic              write_grant,

  input  logic              stream_valid,
  input  logic [1:0]        stream_bank,
  input  logic [9:0]        stream_addr,
  output logic              stream_grant,
  output logic              stream_rvalid,
  output logic [127:0]      stream_rdata,

  output logic [3:0]        bk_req,
  output logic [3:0]        bk_we,
  output logic [3:0][9:0]   bk_addr,
  output logic [3:0][127:0] bk_wdata,
  input  logic [3:0][127:0] bk_rdata,
  input  logic [3:0]        bk_rvalid,

  output logic [3:0]        gd_valid,
  output logic [3:0][127:0] gd_data
);

  // a read granted in cycle 0 is at the cluster pins in cycle 1, returns on
  // bk_rdata in cycle 4 and sits in the entry register in cycle 5
  localparam int TAG_STAGES = 5;
  localparam logic [2:0] STREAMER = 3'd4;

  logic [3:0][3:0]   bank_request;
  logic [3:0][3:0]   bank_grant;
  logic [3:0][1:0]   bank_pick;
  logic [3:0]        bank_gather;
  logic [3:0]        bank_write;
  logic [3:0]        bank_stream;

  logic [3:0][127:0] rdata_entry;
  logic [3:0]        rvalid_entry;
  logic [3:0]        tag_valid [TAG_STAGES];
  logic [3:0][2:0]   tag_dest [TAG_STAGES];
  logic [3:0][3:0]   return_hit;
  logic [3:0]        stream_hit;

  // bank arbitration, gathers by round robin ahead of the feature write and
  // the streamer's read
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar requester = 0; requester < 4; requester++) begin : g_request
      assign bank_request[bank][requester] = gather_valid[requester] && (gather_bank[requester] == bank);
    end

    plover_round_robin u_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .request     (bank_request[bank]),
      .allow       (1'b1),
      .grant       (bank_grant[bank]),
      .grant_index (bank_pick[bank])
    );

    assign bank_gather[bank] = bank_request[bank] != 4'd0;
    assign bank_write[bank] = !bank_gather[bank] && write_valid && (write_bank == bank);
    assign bank_stream[bank] = !bank_gather[bank] && !bank_write[bank] && stream_valid && (stream_bank == bank);

    // bank port drive
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bk_req[bank] <= 1'b0;
        bk_we[bank] <= 1'b0;
      end else begin
        bk_req[bank] <= bank_gather[bank] || bank_write[bank] || bank_stream[bank];
        bk_we[bank] <= bank_write[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (bank_gather[bank])
        bk_addr[bank] <= gather_addr[bank_pick[bank]];
      else if (bank_write[bank])
        bk_addr[bank] <= write_addr;
      else if (bank_stream[bank])
        bk_addr[bank] <= stream_addr;
    end

    always_ff @(posedge clk) begin
      if (bank_write[bank])
        bk_wdata[bank] <= write_data;
    end

    // read tags follow the access to its data
    always_ff @(posedge clk) begin
      if (!rst_n)
        tag_valid[0][bank] <= 1'b0;
      else
        tag_valid[0][bank] <= bank_gather[bank] || bank_stream[bank];
      tag_dest[0][bank] <= bank_gather[bank] ? {1'b0, bank_pick[bank]} : STREAMER;
    end

    for (genvar stage = 1; stage < TAG_STAGES; stage++) begin : g_tag
      always_ff @(posedge clk) begin
        if (!rst_n)
          tag_valid[stage][bank] <= 1'b0;
        else
          tag_valid[stage][bank] <= tag_valid[stage-1][bank];
        tag_dest[stage][bank] <= tag_dest[stage-1][bank];
      end
    end

    // bank port entry registers
    always_ff @(posedge clk) begin
      rdata_entry[bank] <= bk_rdata[bank];
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        rvalid_entry[bank] <= 1'b0;
      else
        rvalid_entry[bank] <= bk_rvalid[bank];
    end

    for (genvar requester = 0; requester < 4; requester++) begin : g_hit
      assign return_hit[requester][bank] = tag_valid[TAG_STAGES-1][bank]
                                        && (tag_dest[TAG_STAGES-1][bank] == requester);
    end

    assign stream_hit[bank] = tag_valid[TAG_STAGES-1][bank] && (tag_dest[TAG_STAGES-1][bank] == STREAMER);
  end

  always_comb begin
    gather_grant = '0;
    for (int bank = 0; bank < 4; bank++)
      gather_grant = gather_grant | bank_grant[bank];
  end

  assign write_grant = |bank_write;
  assign stream_grant = |bank_stream;

  // read data back to its requester
  for (genvar requester = 0; requester < 4; requester++) begin : g_return
    logic [127:0] selected;

    always_comb begin
      selected = '0;
      for (int bank = 0; bank < 4; bank++) begin
        if (return_hit[requester][bank])
          selected = selected | rdata_entry[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        gd_valid[requester] <= 1'b0;
      else
        gd_valid[requester] <= |return_hit[requester];
    end

    always_ff @(posedge clk) begin
      gd_data[requester] <= selected;
    end
  end

  always_comb begin
    stream_rdata = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (stream_hit[bank])
        stream_rdata = stream_rdata | rdata_entry[bank];
    end
  end

  assign stream_rvalid = |stream_hit;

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
      for (int bank = 0; bank < 4; bank++) begin
        assert (rvalid_entry[bank] == tag_valid[TAG_STAGES-1][bank])
          else $error("bank %0d read data outside its 3-cycle slot", bank);
        assert ((bank_grant[bank] & (bank_grant[bank] - 4'd1)) == 4'd0) else $error("two grants on bank %0d", bank);
      end
      for (int requester = 0; requester < 4; requester++)
        assert ((return_hit[requester] & (return_hit[requester] - 4'd1)) == 4'd0) else $error("two words for requester %0d", requester);
      assert ((stream_hit & (stream_hit - 4'd1)) == 4'd0) else $error("two words for the streamer");
    end
  end
`endif

endmodule
