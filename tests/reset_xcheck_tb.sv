`timescale 1ns/1ps

`ifndef XCHECK_DUT
`define XCHECK_DUT plover_tile
`endif

module reset_xcheck_tb;

  localparam real CLK_HIGH_NS = 0.472;
  localparam real CLK_LOW_NS = 0.471;
  localparam real RING_HALF_NS = 2.0;
  localparam real SCAN_HALF_NS = 5.0;
  localparam real RESET_LOW_NS = 17.0;
  localparam int  CORE_CYCLES = 500;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] in_axis_tdata = '0;
  logic         in_axis_tvalid = 1'b0;
  wire          in_axis_tready;
  logic         in_axis_tlast = 1'b0;
  logic [0:0]   in_axis_tdest = 1'b0;
  wire  [127:0] out_axis_tdata;
  wire          out_axis_tvalid;
  logic         out_axis_tready = 1'b1;
  wire          out_axis_tlast;
  wire  [8:0]   out_axis_tuser;
  logic [35:0]  nbr_data = '0;
  logic         nbr_valid = 1'b0;
  wire          nbr_ready;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  wire  [15:0]  ring_out_data;
  wire          ring_out_valid;
  logic         scan_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  wire  [39:0]  scan_out;

  `XCHECK_DUT dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_axis_tdata   (in_axis_tdata),
    .in_axis_tvalid  (in_axis_tvalid),
    .in_axis_tready  (in_axis_tready),
    .in_axis_tlast   (in_axis_tlast),
    .in_axis_tdest   (in_axis_tdest),
    .out_axis_tdata  (out_axis_tdata),
    .out_axis_tvalid (out_axis_tvalid),
    .out_axis_tready (out_axis_tready),
    .out_axis_tlast  (out_axis_tlast),
    .out_axis_tuser  (out_axis_tuser),
    .nbr_data        (nbr_data),
    .nbr_valid       (nbr_valid),
    .nbr_ready       (nbr_ready),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // clocks
  always begin
    #(CLK_LOW_NS) clk = 1'b1;
    #(CLK_HIGH_NS) clk = 1'b0;
  end

  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  always #(SCAN_HALF_NS) scan_clk = ~scan_clk;

  // checks
  bit      checking = 1'b0;
  int      core_checks = 0;
  int      ring_checks = 0;
  int      failures = 0;

  // scan_out is sampled and its unknowns counted, but they do not fail the check
  int      left_out_unknown = 0;

  function automatic bit unknown(input logic [127:0] value, input int width);
    for (int index = 0; index < width; index++)
      if (value[index] !== 1'b0 && value[index] !== 1'b1)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic expect_known(input string name, input logic [127:0] value, input int width);
    string bits;

    if (unknown(value, width)) begin
      failures++;
      if (failures <= 20) begin
        bits = "";
        for (int index = width - 1; index >= 0; index--)
          bits = {bits, $sformatf("%b", value[index])};
        $display("XCHECK: %s = %s has an unknown bit at %0.3f ns", name, bits, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      core_checks++;
      expect_known("in_axis_tready", in_axis_tready, 1);
      expect_known("out_axis_tvalid", out_axis_tvalid, 1);
      expect_known("out_axis_tlast", out_axis_tlast, 1);
      expect_known("out_axis_tuser", out_axis_tuser, 9);
      expect_known("nbr_ready", nbr_ready, 1);
      if (unknown(scan_out, 40))
        left_out_unknown++;
      if (out_axis_tvalid === 1'b1)
        expect_known("out_axis_tdata", out_axis_tdata, 128);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_checks++;
      expect_known("ring_out_valid", ring_out_valid, 1);
      if (ring_out_valid === 1'b1)
        expect_known("ring_out_data", ring_out_data, 16);
    end
  end

  // reset, then idle
  initial begin
    $display("XCHECK: left out: scan_out[39:0], %s%s", "a test output that shows the last flop of each scan chain and ",
             "carries no defined value outside shift mode (Plover-ECU specification, section Clocks and modes)");
    #(RESET_LOW_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    repeat (CORE_CYCLES) @(posedge clk);
    checking = 1'b0;

    $display("XCHECK: %0d core and %0d ring samples after reset, %0d unknown", core_checks, ring_checks, failures);
    $display("XCHECK: left out: scan_out unknown in %0d of %0d core samples, not counted", left_out_unknown, core_checks);
    if (failures != 0 || core_checks < CORE_CYCLES - 1 || ring_checks == 0)
      $fatal(1, "XCHECK FAIL");
    $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #(RESET_LOW_NS + 2.0 * CORE_CYCLES);
    $fatal(1, "XCHECK FAIL: watchdog");
  end

endmodule
