`timescale 1ns/1ps

module bist_tb;

  import plover_tb_pkg::*;

  localparam real CLK_HIGH_NS = 0.472;
  localparam real CLK_LOW_NS = 0.471;
  localparam real RING_HALF_NS = 2.0;
  localparam real RING_PHASE_NS = 0.611;
  localparam int  RESET_CYCLES = 40;
  localparam int  BANK_SRAMS = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  always begin
    #(CLK_LOW_NS) clk = 1'b1;
    #(CLK_HIGH_NS) clk = 1'b0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    $display("BIST ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // expected failures as hex masks, bank srams at bit 4k + s and spine srams as in BIST_FAIL_SPINE
  int select;
  int expected_banks;
  int expected_spine;
  int limit_cycles;

  initial begin
    if (!$value$plusargs("select=%h", select))
      select = 7;
    if (!$value$plusargs("fail_banks=%h", expected_banks))
      expected_banks = 0;
    if (!$value$plusargs("fail_spine=%h", expected_spine))
      expected_spine = 0;
    if (!$value$plusargs("limit_cycles=%d", limit_cycles))
      limit_cycles = 30000;
  end

  function automatic string verdict(input bit tested, input bit failed, input bit expected);
    string text;
    if (!tested)
      return "not tested";
    text = failed ? "FAIL" : "pass";
    if (failed != expected)
      text = {text, ", unexpected"};
    return text;
  endfunction

  task automatic finish_run(input int cycles);
    $display("BIST: done within %0d clk cycles of the start, %0.1f us simulated", cycles, $realtime / 1000.0);
    if (errors == 0)
      $display("BIST PASS");
    else
      $display("BIST FAIL: %0d errors", errors);
    $finish;
  endtask

`ifdef BIST_TILE

  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  wire  [15:0]  ring_out_data;
  wire          ring_out_valid;
  wire          in_axis_tready;
  wire  [127:0] out_axis_tdata;
  wire          out_axis_tvalid;
  wire          out_axis_tlast;
  wire  [8:0]   out_axis_tuser;
  wire          nbr_ready;
  wire  [39:0]  scan_out;

  plover_tile dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_axis_tdata   (128'd0),
    .in_axis_tvalid  (1'b0),
    .in_axis_tready  (in_axis_tready),
    .in_axis_tlast   (1'b0),
    .in_axis_tdest   (1'b0),
    .out_axis_tdata  (out_axis_tdata),
    .out_axis_tvalid (out_axis_tvalid),
    .out_axis_tready (1'b1),
    .out_axis_tlast  (out_axis_tlast),
    .out_axis_tuser  (out_axis_tuser),
    .nbr_data        (36'd0),
    .nbr_valid       (1'b0),
    .nbr_ready       (nbr_ready),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .scan_clk        (1'b0),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (40'd0),
    .scan_out        (scan_out)
  );

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // ring master, which drives on falling edges and takes the response from the request's own slot
  task automatic ring_access(input int op, input logic [7:0] addr, input logic [15:0] data, output int status,
                             output logic [15:0] rdata);
    logic [15:0] request;
    logic [15:0] word0;
    int          waited;
    request = request_word(0, op, addr);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = request;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waited = 2;
    while (ring_out_valid !== 1'b1 && waited <= NODE_DELAY + 2) begin
      @(posedge ring_clk);
      waited++;
    end
    status = -1;
    rdata = 'x;
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("no response to %h %h", request, data));
      return;
    end
    if (waited != NODE_DELAY + 1)
      fail($sformatf("response to %h after %0d ring cycles, not %0d", request, waited - 1, NODE_DELAY));
    word0 = ring_out_data;
    @(posedge ring_clk);
    rdata = ring_out_data;
    status = int'(word0[14:12]);
    if (word0[15] !== 1'b1 || word0[11:0] !== {request[11:10], 2'b00, request[7:0]})
      fail($sformatf("response word 0 %h to request %h", word0, request));
    @(posedge ring_clk);
    if (ring_out_valid !== 1'b0)
      fail($sformatf("response to %h longer than two words", request));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [15:0] data);
    int status;
    ring_access(OP_READ, addr, 16'h0000, status, data);
    if (status != RING_OK)
      fail($sformatf("read of %h answered %s", addr, status_name(status)));
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [15:0] data);
    int          status;
    logic [15:0] echo;
    ring_access(OP_WRITE, addr, data, status, echo);
    if (status != RING_OK || echo !== data)
      fail($sformatf("write of %h to %h answered %s with %h", data, addr, status_name(status), echo));
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [15:0] expected, input string name);
    logic [15:0] value;
    reg_read(addr, value);
    $display("BIST ring: %s (%h) reads %h", name, addr, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  initial begin
    int          status;
    logic [15:0] value;
    logic [15:0] banks;
    logic [15:0] spine;
    int          started;
    int          done_cycles;
    int          attempts;

    // both resets, longer than the 17 ns minimum
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // the core answers once its reset has passed the crossing
    attempts = 0;
    do begin
      ring_access(OP_READ, REG_ID, 16'h0000, status, value);
      attempts++;
    end while (status == RING_CORE_RESET && attempts < 20);
    if (status != RING_OK || value !== TILE_ID)
      fail($sformatf("ID answered %s with %h", status_name(status), value));
    $display("BIST ring: ID reads %h after %0d accesses", value, attempts);

    // register access through the ring
    reg_write(REG_MULT, 16'hA5C3);
    expect_reg(REG_MULT, 16'hA5C3, "MULT");
    reg_write(REG_MULT, 16'h5A3C);
    expect_reg(REG_MULT, 16'h5A3C, "MULT");
    reg_write(REG_BIST_SELECT, 16'(select));
    expect_reg(REG_BIST_SELECT, 16'(select), "BIST_SELECT");

    // start, then poll STATUS until done
    reg_write(REG_CONTROL, CONTROL_BIST_START);
    started = cycle;
    reg_read(REG_STATUS, value);
    if (value[9] !== 1'b1 || value[12] !== 1'b0)
      fail($sformatf("STATUS %h after BIST_START, expected BIST_RUNNING and no REFUSED", value));
    if (in_axis_tready !== 1'b0 || nbr_ready !== 1'b0)
      fail($sformatf("in_axis_tready %b, nbr_ready %b while BIST runs", in_axis_tready, nbr_ready));
    do begin
      repeat (500) @(posedge clk);
      reg_read(REG_STATUS, value);
    end while (value[10] !== 1'b1 && cycle - started < limit_cycles);
    done_cycles = cycle - started;
    if (value[10] !== 1'b1 || value[9] !== 1'b0) begin
      fail($sformatf("STATUS %h after %0d cycles, BIST not done", value, done_cycles));
      finish_run(done_cycles);
    end
    $display("BIST ring: STATUS reads %h, done within %0d clk cycles", value, done_cycles);

    // results
    reg_read(REG_BIST_FAIL_BANKS, banks);
    reg_read(REG_BIST_FAIL_SPINE, spine);
    $display("BIST ring: BIST_FAIL_BANKS %h, BIST_FAIL_SPINE %h", banks, spine);
    for (int sram = 0; sram < BANK_SRAMS; sram++)
      $display("BIST cluster %0d bank SRAM %0d: %s", sram / 4, sram % 4,
               verdict(select[0], banks[sram], expected_banks[sram]));
    $display("BIST weight SRAM 0: %s", verdict(select[1], spine[0], expected_spine[0]));
    $display("BIST weight SRAM 1: %s", verdict(select[1], spine[1], expected_spine[1]));
    $display("BIST neighbor-list SRAM: %s", verdict(select[2], spine[2], expected_spine[2]));
    if (banks !== 16'(expected_banks))
      fail($sformatf("BIST_FAIL_BANKS %h, expected %h", banks, 16'(expected_banks)));
    if (spine !== 16'(expected_spine))
      fail($sformatf("BIST_FAIL_SPINE %h, expected %h", spine, 16'(expected_spine)));
    if (value[11] !== (banks != 0 || spine != 0))
      fail($sformatf("STATUS BIST_FAIL %b with fail bits %h %h", value[11], banks, spine));
    finish_run(done_cycles);
  end

`else

  logic       mb_start = 1'b0;
  wire        mb_done;
  wire  [3:0] mb_fail;
  wire        bk_rvalid;
  wire        ev_layer;
  wire        ev_point;
  wire        gd_credit;
  wire        st_req;
  wire [127:0] bk_rdata;
  wire  [7:0] scan_out;

  plover_cluster dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .wt_data    (256'd0),
    .wt_ctrl    (20'd0),
    .gd_data    (128'd0),
    .gd_valid   (1'b0),
    .gd_credit  (gd_credit),
    .bk_req     (1'b0),
    .bk_we      (1'b0),
    .bk_addr    (10'd0),
    .bk_wdata   (128'd0),
    .bk_rdata   (bk_rdata),
    .bk_rvalid  (bk_rvalid),
    .st_req     (st_req),
    .st_stall   (1'b0),
    .cfg_mult   (16'd0),
    .cfg_shift  (5'd0),
    .cfg_half   (1'b0),
    .cfg_points (8'd0),
    .ev_point   (ev_point),
    .ev_layer   (ev_layer),
    .mb_start   (mb_start),
    .mb_done    (mb_done),
    .mb_fail    (mb_fail),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // the spine's side of the mb_ ports
  initial begin
    int started;
    int done_cycles;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    if (mb_done !== 1'b0 || mb_fail !== 4'b0000)
      fail($sformatf("mb_done %b, mb_fail %b after reset", mb_done, mb_fail));
    @(negedge clk);
    mb_start = 1'b1;
    @(negedge clk);
    mb_start = 1'b0;
    started = cycle;
    repeat (4) @(posedge clk);
    if (mb_done !== 1'b0)
      fail("mb_done high while BIST runs");
    while (mb_done !== 1'b1 && cycle - started < limit_cycles)
      @(posedge clk);
    done_cycles = cycle - started;
    if (mb_done !== 1'b1) begin
      fail($sformatf("mb_done %b after %0d cycles", mb_done, done_cycles));
      finish_run(done_cycles);
    end
    repeat (4) @(posedge clk);
    $display("BIST cluster: mb_done after %0d clk cycles, mb_fail %b", done_cycles, mb_fail);
    for (int sram = 0; sram < 4; sram++)
      $display("BIST cluster bank SRAM %0d: %s", sram, verdict(1'b1, mb_fail[sram], expected_banks[sram]));
    if (mb_fail !== 4'(expected_banks))
      fail($sformatf("mb_fail %b, expected %b", mb_fail, 4'(expected_banks)));
    finish_run(done_cycles);
  end

`endif

endmodule
