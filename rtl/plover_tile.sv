module plover_tile (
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
  // scan_in[39:32] reach the top's own chains once they are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  localparam logic [2:0] OPEN_DELAY = 3'd4;

  logic              core_clk;
  logic              ring_clock;
  logic              core_reset_sync;
  logic              core_rst_n;
  logic              cluster_rst_n;
  logic [2:0]        open_count;
  logic              ports_open;
  logic              port_enable;
  logic              ring_reset_sync;
  logic              ring_rst_n_reg;

  logic              cross_req;
  logic              cross_write;
  logic [7:0]        cross_addr;
  logic [15:0]       cross_wdata;
  logic              cross_ack;
  logic [15:0]       cross_rdata;
  logic              cross_bad;

  logic              start;
  logic              inputs_blocked;
  logic [15:0]       cfg_mult;
  logic [4:0]        cfg_shift;
  logic              cfg_half;
  logic [7:0]        cfg_points;
  logic [6:0]        last_point;

  logic              feature_arm;
  logic              feature_clear;
  logic              feature_half;
  logic              weight_arm;
  logic              weight_clear;
  logic              neighbor_arm;
  logic              neighbor_clear;
  logic              feature_armed;
  logic              weight_armed;
  logic              neighbor_armed;
  logic              feature_done;
  logic              weight_done;
  logic              neighbor_done;
  logic              stream_load_error;
  logic              neighbor_load_error;
  logic [11:0]       feature_count;
  logic [9:0]        weight_count;
  logic [11:0]       neighbor_count;

  logic              write_valid;
  logic [1:0]        write_bank;
  logic [9:0]        write_addr;
  logic [127:0]      write_data;
  logic              write_grant;
  logic              weight_write;
  logic              weight_select;
  logic [7:0]        weight_addr;
  logic [127:0]      weight_data;

  logic              lockstep_active;
  logic              weight_read_ce;
  logic [7:0]        weight_read_addr;
  logic [255:0]      weight_rdata;
  logic [255:0]      wt_data_west;
  logic [255:0]      wt_data_east;
  logic [19:0]       wt_ctrl;
  logic [3:0]        st_req;
  logic              st_stall;

  logic [3:0]        list_req;
  logic [3:0][10:0]  list_addr;
  logic [3:0]        list_grant;
  logic [3:0]        list_valid;
  logic [35:0]       list_data;
  logic [3:0]        gather_valid;
  logic [3:0][1:0]   gather_bank;
  logic [3:0][9:0]   gather_addr;
  logic [3:0]        gather_grant;

  logic              stream_valid;
  logic [1:0]        stream_bank;
  logic [9:0]        stream_addr;
  logic              stream_grant;
  logic              stream_rvalid;
  logic [127:0]      stream_rdata;
  logic [1:0]        unsent;
  logic [7:0]        points_done;
  logic              newest_sent;

  logic [3:0]        bk_req;
  logic [3:0]        bk_we;
  logic [3:0][9:0]   bk_addr;
  logic [3:0][127:0] bk_wdata;
  logic [3:0][127:0] bk_rdata;
  logic [3:0]        bk_rvalid;
  logic [3:0]        gd_valid;
  logic [3:0][127:0] gd_data;
  logic [3:0]        gd_credit;

  logic [3:0]        ev_point;
  logic [3:0]        ev_layer;
  logic [3:0]        mb_done;
  logic [3:0][3:0]   mb_fail;
  logic [3:0]        point_written;
  logic [3:0]        layer_written;
  logic [3:0]        cluster_bist_done;
  logic [15:0]       cluster_bist_fail;
  logic              cluster_bist_start;
  logic              weight_bist_start;
  logic              weight_bist_done;
  logic [1:0]        weight_bist_fail;
  logic              neighbor_bist_start;
  logic              neighbor_bist_done;
  logic              neighbor_bist_fail;

  // clock roots
  plover_clock_mux u_core_clock_mux (
    .func_clk  (clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  plover_clock_mux u_ring_clock_mux (
    .func_clk  (ring_clk),
    .test_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ring_clock)
  );

  // core reset
  plover_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk (core_clk),
    .d   (rst_n),
    .q   (core_reset_sync)
  );

  always_ff @(posedge core_clk) begin
    core_rst_n <= core_reset_sync;
    cluster_rst_n <= core_rst_n;
  end

  // ports stay closed for a few cycles after the reset, until the clusters'
  // own reset pipeline has let go
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      open_count <= '0;
      ports_open <= 1'b0;
    end else if (!ports_open) begin
      open_count <= open_count + 3'd1;
      ports_open <= open_count == OPEN_DELAY - 3'd1;
    end
  end

  // port handshakes drop at the edge where the reset register falls, so no
  // transfer is taken in the first cycle of a reset
  assign port_enable = ports_open && core_reset_sync;

  // ring reset
  plover_sync #(.WIDTH(1)) u_ring_reset_sync (
    .clk (ring_clock),
    .d   (ring_rst_n),
    .q   (ring_reset_sync)
  );

  always_ff @(posedge ring_clock) begin
    ring_rst_n_reg <= ring_reset_sync;
  end

  // register ring
  plover_ring_node u_ring_node (
    .clk            (ring_clock),
    .rst_n          (ring_rst_n_reg),
    .out_enable     (ring_reset_sync),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .core_ready     (ports_open),
    .cross_req      (cross_req),
    .cross_write    (cross_write),
    .cross_addr     (cross_addr),
    .cross_wdata    (cross_wdata),
    .cross_ack      (cross_ack),
    .cross_rdata    (cross_rdata),
    .cross_bad      (cross_bad)
  );

  plover_core_registers u_core_registers (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .core_ready          (ports_open),
    .ring_ready          (ring_rst_n_reg),
    .cross_req           (cross_req),
    .cross_write         (cross_write),
    .cross_addr          (cross_addr),
    .cross_wdata         (cross_wdata),
    .cross_ack           (cross_ack),
    .cross_rdata         (cross_rdata),
    .cross_bad           (cross_bad),
    .start               (start),
    .inputs_blocked      (inputs_blocked),
    .cfg_mult            (cfg_mult),
    .cfg_shift           (cfg_shift),
    .cfg_half            (cfg_half),
    .cfg_points          (cfg_points),
    .last_point          (last_point),
    .feature_arm         (feature_arm),
    .feature_clear       (feature_clear),
    .feature_half        (feature_half),
    .weight_arm          (weight_arm),
    .weight_clear        (weight_clear),
    .neighbor_arm        (neighbor_arm),
    .neighbor_clear      (neighbor_clear),
    .feature_armed       (feature_armed),
    .weight_armed        (weight_armed),
    .neighbor_armed      (neighbor_armed),
    .feature_done        (feature_done),
    .weight_done         (weight_done),
    .neighbor_done       (neighbor_done),
    .load_error          (stream_load_error || neighbor_load_error),
    .feature_count       (feature_count),
    .weight_count        (weight_count),
    .neighbor_count      (neighbor_count),
    .unsent              (unsent),
    .points_done         (points_done),
    .newest_sent         (newest_sent),
    .layer_written       (layer_written),
    .gather_request      (gather_valid[0]),
    .gather_return       (gd_valid[0]),
    .cluster_bist_start  (cluster_bist_start),
    .weight_bist_start   (weight_bist_start),
    .neighbor_bist_start (neighbor_bist_start),
    .cluster_bist_done   (cluster_bist_done),
    .cluster_bist_fail   (cluster_bist_fail),
    .weight_bist_done    (weight_bist_done),
    .weight_bist_fail    (weight_bist_fail),
    .neighbor_bist_done  (neighbor_bist_done),
    .neighbor_bist_fail  (neighbor_bist_fail)
  );

  // input stream and neighbor link
  plover_stream_input u_stream_input (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .ports_open     (port_enable),
    .inputs_blocked (inputs_blocked),
    .in_axis_tdata  (in_axis_tdata),
    .in_axis_tvalid (in_axis_tvalid),
    .in_axis_tready (in_axis_tready),
    .in_axis_tlast  (in_axis_tlast),
    .in_axis_tdest  (in_axis_tdest[0]),
    .feature_arm    (feature_arm),
    .feature_clear  (feature_clear),
    .feature_half   (feature_half),
    .weight_arm     (weight_arm),
    .weight_clear   (weight_clear),
    .feature_armed  (feature_armed),
    .weight_armed   (weight_armed),
    .feature_done   (feature_done),
    .weight_done    (weight_done),
    .load_error     (stream_load_error),
    .feature_count  (feature_count),
    .weight_count   (weight_count),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .write_grant    (write_grant),
    .weight_write   (weight_write),
    .weight_select  (weight_select),
    .weight_addr    (weight_addr),
    .weight_data    (weight_data)
  );

  plover_neighbor_loader u_neighbor_loader (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .ports_open     (port_enable),
    .inputs_blocked (inputs_blocked),
    .nbr_data       (nbr_data),
    .nbr_valid      (nbr_valid),
    .nbr_ready      (nbr_ready),
    .arm            (neighbor_arm),
    .clear          (neighbor_clear),
    .armed          (neighbor_armed),
    .done           (neighbor_done),
    .load_error     (neighbor_load_error),
    .count          (neighbor_count),
    .read_req       (list_req),
    .read_addr      (list_addr),
    .read_grant     (list_grant),
    .read_valid     (list_valid),
    .read_data      (list_data),
    .bist_start     (neighbor_bist_start),
    .bist_done      (neighbor_bist_done),
    .bist_fail      (neighbor_bist_fail)
  );

  // lockstep stall
  // a single or of the registered requests, buffered out to every stall
  // clock gate in the clusters and the spine in the same cycle
  assign st_stall = |st_req;

  // weight store and schedule
  plover_weight_store u_weight_store (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .st_stall        (st_stall),
    .lockstep_active (lockstep_active),
    .read_ce         (weight_read_ce),
    .read_addr       (weight_read_addr),
    .read_data       (weight_rdata),
    .weight_write    (weight_write),
    .weight_select   (weight_select),
    .weight_addr     (weight_addr),
    .weight_data     (weight_data),
    .bist_start      (weight_bist_start),
    .bist_done       (weight_bist_done),
    .bist_fail       (weight_bist_fail)
  );

  plover_sequencer u_sequencer (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .st_stall        (st_stall),
    .start           (start),
    .last_point      (last_point),
    .lockstep_active (lockstep_active),
    .read_ce         (weight_read_ce),
    .read_addr       (weight_read_addr),
    .weight_rdata    (weight_rdata),
    .wt_data_west    (wt_data_west),
    .wt_data_east    (wt_data_east),
    .wt_ctrl         (wt_ctrl)
  );

  // gather
  plover_gather_dispatcher #(.CLUSTER(0)) u_dispatch_0 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .start      (start),
    .last_point (last_point),
    .half       (cfg_half),
    .list_req   (list_req[0]),
    .list_addr  (list_addr[0]),
    .list_grant (list_grant[0]),
    .list_valid (list_valid[0]),
    .list_data  (list_data),
    .req_valid  (gather_valid[0]),
    .req_bank   (gather_bank[0]),
    .req_addr   (gather_addr[0]),
    .req_grant  (gather_grant[0]),
    .gd_credit  (gd_credit[0])
  );

  plover_gather_dispatcher #(.CLUSTER(1)) u_dispatch_1 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .start      (start),
    .last_point (last_point),
    .half       (cfg_half),
    .list_req   (list_req[1]),
    .list_addr  (list_addr[1]),
    .list_grant (list_grant[1]),
    .list_valid (list_valid[1]),
    .list_data  (list_data),
    .req_valid  (gather_valid[1]),
    .req_bank   (gather_bank[1]),
    .req_addr   (gather_addr[1]),
    .req_grant  (gather_grant[1]),
    .gd_credit  (gd_credit[1])
  );

  plover_gather_dispatcher #(.CLUSTER(2)) u_dispatch_2 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .start      (start),
    .last_point (last_point),
    .half       (cfg_half),
    .list_req   (list_req[2]),
    .list_addr  (list_addr[2]),
    .list_grant (list_grant[2]),
    .list_valid (list_valid[2]),
    .list_data  (list_data),
    .req_valid  (gather_valid[2]),
    .req_bank   (gather_bank[2]),
    .req_addr   (gather_addr[2]),
    .req_grant  (gather_grant[2]),
    .gd_credit  (gd_credit[2])
  );

  plover_gather_dispatcher #(.CLUSTER(3)) u_dispatch_3 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .start      (start),
    .last_point (last_point),
    .half       (cfg_half),
    .list_req   (list_req[3]),
    .list_addr  (list_addr[3]),
    .list_grant (list_grant[3]),
    .list_valid (list_valid[3]),
    .list_data  (list_data),
    .req_valid  (gather_valid[3]),
    .req_bank   (gather_bank[3]),
    .req_addr   (gather_addr[3]),
    .req_grant  (gather_grant[3]),
    .gd_credit  (gd_credit[3])
  );

  plover_gather_crossbar u_crossbar (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .gather_valid  (gather_valid),
    .gather_bank   (gather_bank),
    .gather_addr   (gather_addr),
    .gather_grant  (gather_grant),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_grant   (write_grant),
    .stream_valid  (stream_valid),
    .stream_bank   (stream_bank),
    .stream_addr   (stream_addr),
    .stream_grant  (stream_grant),
    .stream_rvalid (stream_rvalid),
    .stream_rdata  (stream_rdata),
    .bk_req        (bk_req),
    .bk_we         (bk_we),
    .bk_addr       (bk_addr),
    .bk_wdata      (bk_wdata),
    .bk_rdata      (bk_rdata),
    .bk_rvalid     (bk_rvalid),
    .gd_valid      (gd_valid),
    .gd_data       (gd_data)
  );

  // results
  plover_result_streamer u_result_streamer (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .ports_open      (port_enable),
    .start           (start),
    .points          (cfg_points),
    .output_half     (!cfg_half),
    .point_written   (point_written),
    .read_valid      (stream_valid),
    .read_bank       (stream_bank),
    .read_addr       (stream_addr),
    .read_grant      (stream_grant),
    .rvalid          (stream_rvalid),
    .rdata           (stream_rdata),
    .out_axis_tdata  (out_axis_tdata),
    .out_axis_tvalid (out_axis_tvalid),
    .out_axis_tready (out_axis_tready),
    .out_axis_tlast  (out_axis_tlast),
    .out_axis_tuser  (out_axis_tuser),
    .unsent          (unsent),
    .points_done     (points_done),
    .newest_sent     (newest_sent)
  );

  // cluster event and bist entry registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      point_written <= '0;
      layer_written <= '0;
      cluster_bist_done <= '0;
      cluster_bist_fail <= '0;
    end else begin
      point_written <= ev_point;
      layer_written <= ev_layer;
      cluster_bist_done <= mb_done;
      cluster_bist_fail <= mb_fail;
    end
  end

  // clusters
  plover_cluster u_cluster_0 (
    .clk        (core_clk),
    .rst_n      (cluster_rst_n),
    .wt_data    (wt_data_west),
    .wt_ctrl    (wt_ctrl),
    .gd_data    (gd_data[0]),
    .gd_valid   (gd_valid[0]),
    .gd_credit  (gd_credit[0]),
    .bk_req     (bk_req[0]),
    .bk_we      (bk_we[0]),
    .bk_addr    (bk_addr[0]),
    .bk_wdata   (bk_wdata[0]),
    .bk_rdata   (bk_rdata[0]),
    .bk_rvalid  (bk_rvalid[0]),
    .st_req     (st_req[0]),
    .st_stall   (st_stall),
    .cfg_mult   (cfg_mult),
    .cfg_shift  (cfg_shift),
    .cfg_half   (cfg_half),
    .cfg_points (cfg_points),
    .ev_point   (ev_point[0]),
    .ev_layer   (ev_layer[0]),
    .mb_start   (cluster_bist_start),
    .mb_done    (mb_done[0]),
    .mb_fail    (mb_fail[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0])
  );

  plover_cluster u_cluster_1 (
    .clk        (core_clk),
    .rst_n      (cluster_rst_n),
    .wt_data    (wt_data_east),
    .wt_ctrl    (wt_ctrl),
    .gd_data    (gd_data[1]),
    .gd_valid   (gd_valid[1]),
    .gd_credit  (gd_credit[1]),
    .bk_req     (bk_req[1]),
    .bk_we      (bk_we[1]),
    .bk_addr    (bk_addr[1]),
    .bk_wdata   (bk_wdata[1]),
    .bk_rdata   (bk_rdata[1]),
    .bk_rvalid  (bk_rvalid[1]),
    .st_req     (st_req[1]),
    .st_stall   (st_stall),
    .cfg_mult   (cfg_mult),
    .cfg_shift  (cfg_shift),
    .cfg_half   (cfg_half),
    .cfg_points (cfg_points),
    .ev_point   (ev_point[1]),
    .ev_layer   (ev_layer[1]),
    .mb_start   (cluster_bist_start),
    .mb_done    (mb_done[1]),
    .mb_fail    (mb_fail[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  plover_cluster u_cluster_2 (
    .clk        (core_clk),
    .rst_n      (cluster_rst_n),
    .wt_data    (wt_data_west),
    .wt_ctrl    (wt_ctrl),
    .gd_data    (gd_data[2]),
    .gd_valid   (gd_valid[2]),
    .gd_credit  (gd_credit[2]),
    .bk_req     (bk_req[2]),
    .bk_we      (bk_we[2]),
    .bk_addr    (bk_addr[2]),
    .bk_wdata   (bk_wdata[2]),
    .bk_rdata   (bk_rdata[2]),
    .bk_rvalid  (bk_rvalid[2]),
    .st_req     (st_req[2]),
    .st_stall   (st_stall),
    .cfg_mult   (cfg_mult),
    .cfg_shift  (cfg_shift),
    .cfg_half   (cfg_half),
    .cfg_points (cfg_points),
    .ev_point   (ev_point[2]),
    .ev_layer   (ev_layer[2]),
    .mb_start   (cluster_bist_start),
    .mb_done    (mb_done[2]),
    .mb_fail    (mb_fail[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  plover_cluster u_cluster_3 (
    .clk        (core_clk),
    .rst_n      (cluster_rst_n),
    .wt_data    (wt_data_east),
    .wt_ctrl    (wt_ctrl),
    .gd_data    (gd_data[3]),
    .gd_valid   (gd_valid[3]),
    .gd_credit  (gd_credit[3]),
    .bk_req     (bk_req[3]),
    .bk_we      (bk_we[3]),
    .bk_addr    (bk_addr[3]),
    .bk_wdata   (bk_wdata[3]),
    .bk_rdata   (bk_rdata[3]),
    .bk_rvalid  (bk_rvalid[3]),
    .st_req     (st_req[3]),
    .st_stall   (st_stall),
    .cfg_mult   (cfg_mult),
    .cfg_shift  (cfg_shift),
    .cfg_half   (cfg_half),
    .cfg_points (cfg_points),
    .ev_point   (ev_point[3]),
    .ev_layer   (ev_layer[3]),
    .mb_start   (cluster_bist_start),
    .mb_done    (mb_done[3]),
    .mb_fail    (mb_fail[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  // the top's own chains are stitched after placement
  assign scan_out[39:32] = '0;

endmodule
