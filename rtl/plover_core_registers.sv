module plover_core_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  input  logic        ring_ready,
  input  logic        cross_req,
  input  logic        cross_write,
  input  logic [7:0]  cross_addr,
  input  logic [15:0] cross_wdata,
  output logic        cross_ack,
  output logic [15:0] cross_rdata,
  output logic        cross_bad,

  output logic        start,
  output logic        inputs_blocked,
  output logic [15:0] cfg_mult,
  output logic [4:0]  cfg_shift,
  output logic        cfg_half,
  output logic [7:0]  cfg_points,
  output logic [6:0]  last_point,

  output logic        feature_arm,
  output logic        feature_clear,
  output logic        feature_half,
  output logic        weight_arm,
  output logic        weight_clear,
  output logic        neighbor_arm,
  output logic        neighbor_clear,
  input  logic        feature_armed,
  input  logic        weight_armed,
  input  logic        neighbor_armed,
  input  logic        feature_done,
  input  logic        weight_done,
  input  logic        neighbor_done,
  input  logic        load_error,
  input  logic [11:0] feature_count,
  input  logic [9:0]  weight_count,
  input  logic [11:0] neighbor_count,

  input  logic [1:0]  unsent,
  input  logic [7:0]  points_done,
  input  logic        newest_sent,
  input  logic [3:0]  layer_written,

  input  logic        gather_request,
  input  logic        gather_return,

  output logic        cluster_bist_start,
  output logic        weight_bist_start,
  output logic        neighbor_bist_start,
  input  logic [3:0]  cluster_bist_done,
  input  logic [15:0] cluster_bist_fail,
  input  logic        weight_bist_done,
  input  logic [1:0]  weight_bist_fail,
  input  logic        neighbor_bist_done,
  input  logic        neighbor_bist_fail
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_MULT = 8'h03;
  localparam logic [7:0] ADDR_SHIFT = 8'h04;
  localparam logic [7:0] ADDR_HALF = 8'h05;
  localparam logic [7:0] ADDR_POINTS = 8'h06;
  localparam logic [7:0] ADDR_BIST_SELECT = 8'h07;
  localparam logic [7:0] ADDR_BIST_FAIL_BANKS = 8'h08;
  localparam logic [7:0] ADDR_BIST_FAIL_SPINE = 8'h09;
  localparam logic [7:0] ADDR_POINTS_DONE = 8'h0A;
  localparam logic [7:0] ADDR_GATHER_LATENCY = 8'h0B;
  localparam logic [7:0] ADDR_FEATURE_COUNT = 8'h0C;
  localparam logic [7:0] ADDR_WEIGHT_COUNT = 8'h0D;
  localparam logic [7:0] ADDR_NEIGHBOR_COUNT = 8'h0E;
  localparam logic [7:0] ADDR_LAYER_CYCLES_LO = 8'h0F;
  localparam logic [7:0] ADDR_LAYER_CYCLES_HI = 8'h10;
  localparam logic [15:0] TILE_ID = 16'h0EC1;

  logic        req_sync;
  logic        ring_ready_sync;
  logic        request_cleared;
  logic        take;
  logic        captured;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [15:0] request_wdata;
  logic        access;
  logic        write;
  logic        unmapped;
  logic [15:0] read_data;

  logic        running;
  logic [2:0]  bist_select;
  logic [1:0]  half_complete;
  logic        weights_complete;
  logic        neighbors_complete;
  logic        bist_running;
  logic        bist_done;
  logic        refused;
  logic        load_error_sticky;
  logic [15:0] fail_banks;
  logic [2:0]  fail_spine;
  logic [3:0]  layer_seen;
  logic [31:0] layer_cycles;
  logic        layer_counting;
  logic [15:0] gather_latency;
  logic        latency_armed;
  logic        latency_counting;
  logic        loading_half;

  logic [5:0]  engine_waiting;
  logic [5:0]  engine_low;
  logic [5:0]  engine_done;
  logic [5:0]  engine_finish;
  logic        bist_end;

  logic        control_write;
  logic [4:0]  commands;
  logic        single_command;
  logic        any_armed;
  logic        settings_write;
  logic        start_refused;
  logic        load_features_refused;
  logic        load_other_refused;
  logic        bist_refused;
  logic        start_accept;
  logic        feature_accept;
  logic        weight_accept;
  logic        neighbor_accept;
  logic        bist_accept;
  logic        refuse;
  logic        clear_errors;
  logic        layer_end;
  logic [3:0]  layer_seen_next;

  // crossing, core side
  plover_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (cross_req),
    .q   (req_sync)
  );

  plover_sync #(.WIDTH(1)) u_ring_ready_sync (
    .clk (clk),
    .d   (ring_ready),
    .q   (ring_ready_sync)
  );

  // a request level left over from before a core reset is ignored until the
  // ring side has been seen to drop it
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_cleared <= 1'b0;
    else if (!req_sync)
      request_cleared <= 1'b1;
  end

  assign take = req_sync && !cross_ack && !captured && request_cleared && ring_ready_sync && core_ready;
  assign access = captured && ring_ready_sync && core_ready;
  assign write = access && request_write;

  // the ring's address, operation and data are held stable by the handshake
  // and are registered here before any decode
  always_ff @(posedge clk) begin
    if (!rst_n || !ring_ready_sync)
      captured <= 1'b0;
    else if (take)
      captured <= 1'b1;
    else
      captured <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      request_write <= cross_write;
      request_addr <= cross_addr;
      request_wdata <= cross_wdata;
    end
  end
  assign unmapped = request_addr > ADDR_LAYER_CYCLES_HI;

  always_ff @(posedge clk) begin
    if (!rst_n || !ring_ready_sync) begin
      cross_ack <= 1'b0;
    end else if (access) begin
      cross_ack <= 1'b1;
    end else if (!req_sync) begin
      cross_ack <= 1'b0;
    end
  end

  // the answer takes no reset, since the ring may still be loading it when a
  // core reset clears the acknowledge
  always_ff @(posedge clk) begin
    if (access) begin
      cross_rdata <= request_write ? '0 : read_data;
      cross_bad <= unmapped;
    end
  end

  // read mux
  always_comb begin
    read_data = '0;
    case (request_addr)
      ADDR_ID:              read_data = TILE_ID;
      ADDR_STATUS: begin
        read_data[0] = running;
        read_data[1] = |unsent;
        read_data[2] = feature_armed;
        read_data[3] = weight_armed;
        read_data[4] = neighbor_armed;
        read_data[5] = half_complete[0];
        read_data[6] = half_complete[1];
        read_data[7] = weights_complete;
        read_data[8] = neighbors_complete;
        read_data[9] = bist_running;
        read_data[10] = bist_done;
        read_data[11] = (|fail_banks) || (|fail_spine);
        read_data[12] = refused;
        read_data[13] = load_error_sticky;
      end
      ADDR_MULT:            read_data = cfg_mult;
      ADDR_SHIFT:           read_data[4:0] = cfg_shift;
      ADDR_HALF:            read_data[0] = cfg_half;
      ADDR_POINTS:          read_data[7:0] = cfg_points;
      ADDR_BIST_SELECT:     read_data[2:0] = bist_select;
      ADDR_BIST_FAIL_BANKS: read_data = fail_banks;
      ADDR_BIST_FAIL_SPINE: read_data[2:0] = fail_spine;
      ADDR_POINTS_DONE:     read_data[7:0] = points_done;
      ADDR_GATHER_LATENCY:  read_data = gather_latency;
      ADDR_FEATURE_COUNT:   read_data[11:0] = feature_count;
      ADDR_WEIGHT_COUNT:    read_data[9:0] = weight_count;
      ADDR_NEIGHBOR_COUNT:  read_data[11:0] = neighbor_count;
      ADDR_LAYER_CYCLES_LO: read_data = layer_cycles[15:0];
      ADDR_LAYER_CYCLES_HI: read_data = layer_cycles[31:16];
      default:              read_data = '0;
    endcase
  end

  // command decode and refusal
  assign control_write = write && (request_addr == ADDR_CONTROL);
  assign commands = control_write ? request_wdata[4:0] : 5'd0;
  assign single_command = (commands & (commands - 5'd1)) == 5'd0;
  assign clear_errors = control_write && request_wdata[5];
  assign any_armed = feature_armed || weight_armed || neighbor_armed;

  assign settings_write = write && (request_addr >= ADDR_MULT) && (request_addr <= ADDR_POINTS);

  assign start_refused = running || any_armed || bist_running || unsent[!cfg_half]
                      || !half_complete[cfg_half] || !weights_complete || !neighbors_complete
                      || (cfg_shift == 5'd0) || (cfg_points == 8'd0) || (cfg_points > 8'd128);
  assign load_features_refused = running || any_armed || bist_running || unsent[request_wdata[8]];
  assign load_other_refused = running || any_armed || bist_running;
  assign bist_refused = running || any_armed || bist_running || (|unsent) || (bist_select == 3'd0);

  assign start_accept = single_command && commands[0] && !start_refused;
  assign feature_accept = single_command && commands[1] && !load_features_refused;
  assign weight_accept = single_command && commands[2] && !load_other_refused;
  assign neighbor_accept = single_command && commands[3] && !load_other_refused;
  assign bist_accept = single_command && commands[4] && !bist_refused;

  assign refuse = (!single_command)
               || (commands[0] && start_refused)
               || (commands[1] && load_features_refused)
               || (commands[2] && load_other_refused)
               || (commands[3] && load_other_refused)
               || (commands[4] && bist_refused)
               || (settings_write && running)
               || (write && (request_addr == ADDR_BIST_SELECT) && bist_running);

  // layer settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_mult <= '0;
      cfg_shift <= '0;
      cfg_half <= 1'b0;
      cfg_points <= '0;
      last_point <= 7'd127;
      bist_select <= '0;
    end else if (write && !refuse) begin
      case (request_addr)
        ADDR_MULT:        cfg_mult <= request_wdata;
        ADDR_SHIFT:       cfg_shift <= request_wdata[4:0];
        ADDR_HALF:        cfg_half <= request_wdata[0];
        ADDR_POINTS: begin
          cfg_points <= request_wdata[7:0];
          last_point <= request_wdata[6:0] - 7'd1;
        end
        ADDR_BIST_SELECT: bist_select <= request_wdata[2:0];
        default:          ;
      endcase
    end
  end

  // sticky errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused <= 1'b0;
      load_error_sticky <= 1'b0;
    end else begin
      if (access && refuse)
        refused <= 1'b1;
      else if (clear_errors)
        refused <= 1'b0;

      if (load_error)
        load_error_sticky <= 1'b1;
      else if (clear_errors)
        load_error_sticky <= 1'b0;
    end
  end

  // layer run
  assign layer_seen_next = layer_seen | layer_written;
  assign layer_end = running && (layer_seen_next == 4'hF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      start <= 1'b0;
      layer_seen <= '0;
    end else begin
      start <= start_accept;
      if (start_accept) begin
        running <= 1'b1;
        layer_seen <= '0;
      end else if (layer_end) begin
        running <= 1'b0;
      end else if (running) begin
        layer_seen <= layer_seen_next;
      end
    end
  end

  // loaders
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feature_arm <= 1'b0;
      feature_clear <= 1'b0;
      weight_arm <= 1'b0;
      weight_clear <= 1'b0;
      neighbor_arm <= 1'b0;
      neighbor_clear <= 1'b0;
      loading_half <= 1'b0;
    end else begin
      feature_arm <= feature_accept;
      weight_arm <= weight_accept;
      neighbor_arm <= neighbor_accept;
      feature_clear <= feature_accept || (bist_accept && bist_select[0]);
      weight_clear <= weight_accept || (bist_accept && bist_select[1]);
      neighbor_clear <= neighbor_accept || (bist_accept && bist_select[2]);
      if (feature_accept)
        loading_half <= request_wdata[8];
    end
  end

  assign feature_half = loading_half;

  // complete flags
  // a start clears its output half, which the layer then overwrites
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_complete <= '0;
      weights_complete <= 1'b0;
      neighbors_complete <= 1'b0;
    end else begin
      if (feature_accept)
        half_complete[request_wdata[8]] <= 1'b0;
      else if (bist_accept && bist_select[0])
        half_complete <= '0;
      else if (start_accept)
        half_complete[!cfg_half] <= 1'b0;
      else if (feature_done)
        half_complete[loading_half] <= 1'b1;
      else if (layer_end)
        half_complete[!cfg_half] <= 1'b1;

      if (weight_accept || (bist_accept && bist_select[1]))
        weights_complete <= 1'b0;
      else if (weight_done)
        weights_complete <= 1'b1;

      if (neighbor_accept || (bist_accept && bist_select[2]))
        neighbors_complete <= 1'b0;
      else if (neighbor_done)
        neighbors_complete <= 1'b1;
    end
  end

  // bist engines
  // an engine has finished once its done flag was seen low after the start
  // and is high again, since the old flag stays up until the start arrives
  assign engine_done = {neighbor_bist_done, weight_bist_done, cluster_bist_done};
  assign engine_finish = engine_waiting & engine_low & engine_done;
  assign bist_end = bist_running && ((engine_waiting & ~engine_finish) == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_running <= 1'b0;
      bist_done <= 1'b0;
      engine_waiting <= '0;
      engine_low <= '0;
      cluster_bist_start <= 1'b0;
      weight_bist_start <= 1'b0;
      neighbor_bist_start <= 1'b0;
    end else begin
      cluster_bist_start <= bist_accept && bist_select[0];
      weight_bist_start <= bist_accept && bist_select[1];
      neighbor_bist_start <= bist_accept && bist_select[2];
      if (bist_accept) begin
        bist_running <= 1'b1;
        bist_done <= 1'b0;
        engine_waiting <= {bist_select[2], bist_select[1], {4{bist_select[0]}}};
        engine_low <= '0;
      end else begin
        engine_waiting <= engine_waiting & ~engine_finish;
        engine_low <= engine_low | (engine_waiting & ~engine_done);
        if (bist_end) begin
          bist_running <= 1'b0;
          bist_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_accept) begin
      fail_banks <= '0;
      fail_spine <= '0;
    end else begin
      for (int cluster = 0; cluster < 4; cluster++) begin
        if (engine_finish[cluster])
          fail_banks[4*cluster +: 4] <= cluster_bist_fail[4*cluster +: 4];
      end
      if (engine_finish[4])
        fail_spine[1:0] <= weight_bist_fail;
      if (engine_finish[5])
        fail_spine[2] <= neighbor_bist_fail;
    end
  end

  // input ports close at the edge that accepts a start or a bist start
  assign inputs_blocked = (running && !layer_end) || start_accept || (bist_running && !bist_end) || bist_accept;

  // layer cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_cycles <= '0;
      layer_counting <= 1'b0;
    end else if (start_accept) begin
      layer_cycles <= '0;
      layer_counting <= 1'b1;
    end else if (layer_counting) begin
      layer_cycles <= layer_cycles + 32'd1;
      if (newest_sent)
        layer_counting <= 1'b0;
    end
  end

  // gather latency of cluster 0's first request
  // the count stops at the edge at which gd_valid leaves the spine register,
  // which is the edge at which the cluster's entry stage puts the word in
  // its gather fifo, so that fixed stage is counted as one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_latency <= '0;
      latency_armed <= 1'b0;
      latency_counting <= 1'b0;
    end else if (start_accept) begin
      gather_latency <= '0;
      latency_armed <= 1'b1;
      latency_counting <= 1'b0;
    end else if (latency_armed && gather_request) begin
      gather_latency <= 16'd1;
      latency_armed <= 1'b0;
      latency_counting <= 1'b1;
    end else if (latency_counting) begin
      if (gather_latency != 16'hFFFF)
        gather_latency <= gather_latency + 16'd1;
      if (gather_return)
        latency_counting <= 1'b0;
    end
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
    if (checks_on && rst_n === 1'b1) begin
      if (access)
        assert (ring_ready_sync && core_ready) else $error("register access while a domain is in reset");
      assert (!(start_accept && (bist_running || any_armed))) else $error("start accepted while busy");
      assert (!(feature_armed && weight_armed) && !(feature_armed && neighbor_armed) && !(weight_armed && neighbor_armed)) else $error("two loaders armed");
    end
  end
`endif

endmodule
