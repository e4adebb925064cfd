module plover_cluster #(
  parameter int LANES = 32
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [LANES*8-1:0] wt_data,
  input  logic [19:0]        wt_ctrl,

  input  logic [127:0]       gd_data,
  input  logic               gd_valid,
  output logic               gd_credit,

  input  logic               bk_req,
  input  logic               bk_we,
  input  logic [9:0]         bk_addr,
  input  logic [127:0]       bk_wdata,
  output logic [127:0]       bk_rdata,
  output logic               bk_rvalid,

  output logic               st_req,
  input  logic               st_stall,

  input  logic [15:0]        cfg_mult,
  input  logic [4:0]         cfg_shift,
  input  logic               cfg_half,
  input  logic [7:0]         cfg_points,

  output logic               ev_point,
  output logic               ev_layer,

  input  logic               mb_start,
  output logic               mb_done,
  output logic [3:0]         mb_fail,

  input  logic               scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic               test_mode,
  input  logic [7:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]         scan_out
);

  logic [1:0]         reset_pipe;
  logic               reset_n;

  logic [LANES*8-1:0] weight;
  logic [19:0]        schedule;

  logic [127:0]       gather_data;
  logic               gather_valid;

  logic               bank_request;
  logic               bank_write;
  logic [9:0]         bank_address;
  logic [127:0]       bank_write_data;

  logic [15:0]        multiplier;
  logic [4:0]         shift_amount;
  logic               input_half;
  logic [7:0]         point_count;
  logic               bist_start;

  logic [2:0]         fifo_write_count;
  logic [127:0]       fifo_head;
  logic [2:0]         consumed_count;

  logic [8:0]         element;
  logic               element_valid;
  logic               element_first;
  logic               element_last;
  logic               element_term;
  logic               element_neighbor_first;
  logic               element_neighbor_last;
  logic               element_pass;
  logic [6:0]         element_point;

  logic               lane_shift;
  logic               pass_end;
  logic               pass;
  logic [6:0]         point;
  logic [31:0]        head_centroid;
  logic [31:0]        head_maximum;

  logic               result_toggle;
  logic [127:0]       result_data;
  logic [1:0]         result_word;
  logic [6:0]         result_point;

  logic               bist_active;
  logic               bist_ce;
  logic               bist_we;
  logic [7:0]         bist_address;
  logic [127:0]       bist_write_data;
  logic [511:0]       bist_read_data;

  // reset pipeline
  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[0], rst_n};
  end

  assign reset_n = reset_pipe[1];

  // weight entry registers, part of the lockstep pipeline
  plover_gated_register #(.WIDTH(LANES*8 + 20)) u_weight_entry (
    .clk     (clk),
    .enable  (!st_stall || !reset_n),
    .scan_en (scan_en),
    .d       ({wt_ctrl, wt_data}),
    .q       ({schedule, weight})
  );

  // entry registers
  always_ff @(posedge clk) begin
    gather_data <= gd_data;
    gather_valid <= gd_valid;
    bank_request <= bk_req;
    bank_write <= bk_we;
    bank_address <= bk_addr;
    bank_write_data <= bk_wdata;
    multiplier <= cfg_mult;
    shift_amount <= cfg_shift;
    input_half <= cfg_half;
    point_count <= cfg_points;
    bist_start <= mb_start;
  end

  // units
  plover_bank_controller u_bank (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .port_request    (bank_request),
    .port_write      (bank_write),
    .port_address    (bank_address),
    .port_write_data (bank_write_data),
    .port_read_data  (bk_rdata),
    .port_read_valid (bk_rvalid),
    .input_half      (input_half),
    .point_count     (point_count),
    .result_toggle   (result_toggle),
    .result_data     (result_data),
    .result_word     (result_word),
    .result_point    (result_point),
    .point_done      (ev_point),
    .layer_done      (ev_layer),
    .bist_active     (bist_active),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .bist_read_data  (bist_read_data)
  );

  plover_mbist #(
    .SRAMS     (4),
    .WIDTH     (128),
    .ADDR_BITS (8)
  ) u_bist (
    .clk       (clk),
    .rst_n     (reset_n),
    .start     (bist_start),
    .active    (bist_active),
    .done      (mb_done),
    .fail      (mb_fail),
    .ram_ce    (bist_ce),
    .ram_we    (bist_we),
    .ram_addr  (bist_address),
    .ram_wdata (bist_write_data),
    .ram_rdata (bist_read_data)
  );

  plover_gather_fifo u_fifo (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .write_valid    (gather_valid),
    .write_data     (gather_data),
    .consumed_count (consumed_count),
    .write_count    (fifo_write_count),
    .head           (fifo_head),
    .credit         (gd_credit)
  );

  plover_edge_former u_edge (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .st_stall               (st_stall),
    .st_req                 (st_req),
    .schedule_valid         (schedule[0]),
    .schedule_channel       (schedule[6:1]),
    .schedule_term          (schedule[7]),
    .schedule_neighbor      (schedule[11:8]),
    .schedule_pass          (schedule[12]),
    .schedule_point         (schedule[19:13]),
    .fifo_write_count       (fifo_write_count),
    .fifo_arrival           (gather_valid),
    .fifo_head              (fifo_head),
    .consumed_count         (consumed_count),
    .element                (element),
    .element_valid          (element_valid),
    .element_first          (element_first),
    .element_last           (element_last),
    .element_term           (element_term),
    .element_neighbor_first (element_neighbor_first),
    .element_neighbor_last  (element_neighbor_last),
    .element_pass           (element_pass),
    .element_point          (element_point)
  );

  plover_mac_array #(
    .LANES (LANES)
  ) u_array (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .st_stall               (st_stall),
    .schedule_valid         (schedule[0]),
    .weight                 (weight),
    .element                (element),
    .element_valid          (element_valid),
    .element_first          (element_first),
    .element_last           (element_last),
    .element_term           (element_term),
    .element_neighbor_first (element_neighbor_first),
    .element_neighbor_last  (element_neighbor_last),
    .element_pass           (element_pass),
    .element_point          (element_point),
    .shift                  (lane_shift),
    .pass_end               (pass_end),
    .pass                   (pass),
    .point                  (point),
    .head_centroid          (head_centroid),
    .head_maximum           (head_maximum)
  );

  plover_requantizer u_requant (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .st_stall      (st_stall),
    .multiplier    (multiplier),
    .shift_amount  (shift_amount),
    .pass_end      (pass_end),
    .pass          (pass),
    .point         (point),
    .head_centroid (head_centroid),
    .head_maximum  (head_maximum),
    .shift         (lane_shift),
    .result_toggle (result_toggle),
    .result_data   (result_data),
    .result_word   (result_word),
    .result_point  (result_point)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
