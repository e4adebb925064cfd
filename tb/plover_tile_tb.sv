`timescale 1ns/1ps

module plover_tile_tb;

  import plover_tb_pkg::*;

  logic         clk;
  logic         rst_n;
  logic [127:0] in_axis_tdata;
  logic         in_axis_tvalid;
  logic         in_axis_tready;
  logic         in_axis_tlast;
  logic [0:0]   in_axis_tdest;
  logic [127:0] out_axis_tdata;
  logic         out_axis_tvalid;
  logic         out_axis_tready;
  logic         out_axis_tlast;
  logic [8:0]   out_axis_tuser;
  logic [35:0]  nbr_data;
  logic         nbr_valid;
  logic         nbr_ready;
  logic         ring_clk;
  logic         ring_rst_n;
  logic [15:0]  ring_in_data;
  logic         ring_in_valid;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic         scan_clk;
  logic         test_mode;
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  plover_tile dut (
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

  // outputs may lag a reset pin by its synchronizer and one register
  localparam int CORE_RESET_LATENCY = 5;
  localparam int RING_RESET_LATENCY = 4;
  localparam int QUIET_CYCLES_AFTER_RESET = 8;
  localparam real RESET_MIN_NS = 17.0;
  localparam real RING_PERIOD_NS = 4.0;
  localparam real SCAN_PERIOD_NS = 10.0;

  string test_name;
  int    seed;
  real   clk_period_ns;
  real   clk_high_ns;
  real   clk_low_ns;
  real   ring_phase_ns;
  int    errors;
  int    handshake_limit;

  // case data
  logic [127:0] feature_mem [FEATURE_BEATS];
  logic [127:0] weight_mem [WEIGHT_BEATS];
  logic [35:0]  neighbor_mem [NEIGHBOR_WORDS];
  logic [139:0] expected_mem [1024];
  logic [15:0]  settings_mem [64];
  string        case_loaded;
  int           layer_count;
  int           layer_first_beat [16];

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors == 200) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    scan_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.943;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // the ring phase is an odd fraction of a core period, moved by the seed
    ring_phase_ns = 0.611 + 0.2381 * (seed % 13);

    // split the period in whole picoseconds so that it is exact
    clk_high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;

    // test mode holds the functional clocks low
    fork
      forever begin
        #(clk_low_ns);
        clk = !test_mode;
        #(clk_high_ns);
        clk = 1'b0;
      end
      begin
        #(ring_phase_ns);
        forever begin
          ring_clk = !test_mode;
          #(RING_PERIOD_NS / 2.0);
          ring_clk = 1'b0;
          #(RING_PERIOD_NS / 2.0);
        end
      end
      forever begin
        #(SCAN_PERIOD_NS / 2.0);
        scan_clk = ~scan_clk;
      end
    join_none
  end

  // the clocks that the core and the ring run from
  logic core_clock;
  logic ring_clock;

  assign core_clock = test_mode ? scan_clk : clk;
  assign ring_clock = test_mode ? scan_clk : ring_clk;

  // in test mode the outputs move only at rising edges of scan_clk
  realtime scan_rise_time;
  bit      scan_edge_watch;

  initial
    scan_edge_watch = 1'b0;

  always @(posedge scan_clk)
    scan_rise_time = $realtime;

  always @(in_axis_tready or nbr_ready or out_axis_tvalid or ring_out_valid)
    if (scan_edge_watch && (scan_clk !== 1'b1 || $realtime != scan_rise_time))
      fail($sformatf("in test mode an output moved %0.3f ns after the last rising edge of scan_clk",
                     $realtime - scan_rise_time));

  // scan inputs take fresh random bits every cycle from a generator of their own, so that the
  // bench's other draws keep their order
  logic [63:0] scan_state;

  initial begin
    @(negedge core_clock);
    scan_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    forever begin
      scan_state ^= scan_state << 13;
      scan_state ^= scan_state >> 7;
      scan_state ^= scan_state << 17;
      scan_in = scan_state[39:0];
      @(negedge core_clock);
    end
  end

  // the false paths from scan_in and to scan_out in func and mbist rest on scan_en held low
  always @(posedge core_clock)
    assert (scan_en === 1'b0)
      else fail("scan_en is high in a run that holds it low");

  // core side monitor
  longint clk_cycle;
  int     core_low_edges;
  int     core_high_edges;
  realtime core_release_time;
  longint in_accepted;
  longint nbr_accepted;
  int     in_accept_high_edges;
  int     nbr_accept_high_edges;
  longint layer_quiet_until;
  bit     ready_watch;
  realtime ready_high_times [$];
  bit     ready_required;

  // result collection
  bit      collect_active;
  int      expected_first;
  int      expected_next;
  int      expected_end;
  int      window_end_tuser;
  longint  last_beat_cycle;
  realtime last_beat_time;
  realtime window_end_time;
  bit      out_pending;
  logic [127:0] out_pending_data;
  logic [8:0]   out_pending_user;
  logic         out_pending_last;
  int      ready_percent;

  initial begin
    clk_cycle = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    in_accepted = 0;
    nbr_accepted = 0;
    layer_quiet_until = 0;
    ready_watch = 1'b0;
    ready_required = 1'b0;
    collect_active = 1'b0;
    out_pending = 1'b0;
    ready_percent = 0;
  end

  function automatic void check_result_beat();
    logic [139:0] expected;
    bit           expected_last;
    if (!collect_active || expected_next >= expected_end) begin
      fail($sformatf("unexpected result beat, tuser %0d data %h", out_axis_tuser, out_axis_tdata));
      return;
    end
    expected = expected_mem[expected_next];
    expected_last = ((expected_next - expected_first) % 4) == 3;
    if (out_axis_tdata !== expected[127:0] || out_axis_tuser !== expected[136:128]
        || out_axis_tlast !== expected_last)
      fail($sformatf("result beat %0d: tuser %0d last %b data %h, expected tuser %0d last %b data %h",
                     expected_next - expected_first, out_axis_tuser, out_axis_tlast, out_axis_tdata,
                     expected[136:128], expected_last, expected[127:0]));
    if (((expected_next - expected_first) % 4) == 0 && out_axis_tuser == 9'(window_end_tuser)
        && window_end_time == 0.0)
      window_end_time = $realtime;
    expected_next++;
    last_beat_cycle = clk_cycle;
    last_beat_time = $realtime;
  endfunction

  always @(posedge core_clock) begin
    clk_cycle <= clk_cycle + 1;

    if (rst_n !== 1'b1) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
    end else begin
      core_high_edges = core_high_edges + 1;
      core_low_edges = 0;
    end

    // no port takes a transfer in core reset or for 8 cycles after it
    if (core_low_edges > CORE_RESET_LATENCY
        || (core_low_edges == 0 && core_high_edges <= QUIET_CYCLES_AFTER_RESET)) begin
      if (in_axis_tready !== 1'b0)
        fail($sformatf("in_axis_tready high %0d cycles into reset or %0d after it", core_low_edges, core_high_edges));
      if (nbr_ready !== 1'b0)
        fail($sformatf("nbr_ready high %0d cycles into reset or %0d after it", core_low_edges, core_high_edges));
      if (out_axis_tvalid !== 1'b0)
        fail($sformatf("out_axis_tvalid high %0d cycles into reset or %0d after it", core_low_edges, core_high_edges));
    end

    if (clk_cycle < layer_quiet_until && in_axis_tready !== 1'b0)
      fail("in_axis_tready high while a layer runs");
    if (clk_cycle < layer_quiet_until && nbr_ready !== 1'b0)
      fail("nbr_ready high while a layer runs");
    if (ready_required && (in_axis_tready !== 1'b1 || nbr_ready !== 1'b1))
      fail($sformatf("in_axis_tready %b, nbr_ready %b with no layer, BIST or other bank port traffic",
                     in_axis_tready, nbr_ready));
    if (ready_watch && (in_axis_tready === 1'b1 || nbr_ready === 1'b1))
      ready_high_times.push_back($realtime);

    if (in_axis_tvalid === 1'b1 && in_axis_tready === 1'b1) begin
      in_accepted++;
      in_accept_high_edges = core_high_edges;
    end
    if (nbr_valid === 1'b1 && nbr_ready === 1'b1) begin
      nbr_accepted++;
      nbr_accept_high_edges = core_high_edges;
    end

    // output stream: hold while stalled, compare when taken
    if (core_low_edges == 0 && core_high_edges > QUIET_CYCLES_AFTER_RESET) begin
      if (out_pending && (out_axis_tvalid !== 1'b1 || out_axis_tdata !== out_pending_data
                          || out_axis_tuser !== out_pending_user || out_axis_tlast !== out_pending_last))
        fail("out_axis beat changed or withdrawn before it was taken");
      if (out_axis_tvalid === 1'b1 && out_axis_tready === 1'b1)
        check_result_beat();
      out_pending = out_axis_tvalid === 1'b1 && out_axis_tready !== 1'b1;
      out_pending_data = out_axis_tdata;
      out_pending_user = out_axis_tuser;
      out_pending_last = out_axis_tlast;
    end else begin
      out_pending = 1'b0;
    end

    out_axis_tready <= ready_percent > 0 && $urandom_range(99) < ready_percent;
  end

  // ring side monitor
  longint      ring_cycle;
  int          ring_low_edges;
  logic [15:0] ring_seen [longint];
  longint      ring_run_start;
  bit          ring_in_valid_previous;
  bit          ring_trace;

  initial begin
    ring_cycle = 0;
    ring_low_edges = 0;
    ring_trace = $test$plusargs("ring_trace");
  end

  always @(posedge ring_clock) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_rst_n !== 1'b1)
      ring_low_edges = ring_low_edges + 1;
    else
      ring_low_edges = 0;
    if (ring_low_edges > RING_RESET_LATENCY && ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid high %0d cycles into ring reset", ring_low_edges));
    if (ring_low_edges == 0 && ring_out_valid === 1'b1)
      ring_seen[ring_cycle] = ring_out_data;
    if (ring_in_valid === 1'b1 && !ring_in_valid_previous)
      ring_run_start = ring_cycle;
    ring_in_valid_previous = ring_in_valid === 1'b1;
    if (ring_trace && (ring_in_valid || ring_out_valid === 1'b1))
      $display("ring %0d: in %b %h out %b %h", ring_cycle, ring_in_valid, ring_in_data, ring_out_valid,
               ring_out_data);
  end

  // ring master: one process drives the ring, so every call site stays small
  localparam int RING_JOB_ACCESS  = 0;
  localparam int RING_JOB_SEND    = 1;
  localparam int RING_JOB_REPLY   = 2;
  localparam int RING_JOB_FORWARD = 3;
  localparam int RING_JOB_NOTHING = 4;
  localparam int RING_JOB_QUIET   = 5;
  localparam int ANY_STATUS = -2;

  bit          ring_busy;
  int          ring_job;
  int          ring_length;
  logic [15:0] ring_word0;
  logic [15:0] ring_word1;
  longint      ring_stamp;
  int          ring_expected;
  bit          ring_cut_allowed;
  string       ring_context;
  int          ring_status;
  logic [15:0] ring_rdata;
  longint      ring_last_clk_cycle;

  task automatic ring_call(input int job, input int length, input logic [15:0] word0, input logic [15:0] word1,
                           input longint stamp, input int expected, input bit cut_allowed,
                           input string context_text);
    wait (!ring_busy);
    ring_job = job;
    ring_length = length;
    ring_word0 = word0;
    ring_word1 = word1;
    ring_stamp = stamp;
    ring_expected = expected;
    ring_cut_allowed = cut_allowed;
    ring_context = context_text;
    ring_busy = 1'b1;
    wait (!ring_busy);
  endtask

  // until the rising edge numbered cycle has been sampled
  task automatic ring_wait_until(input longint cycle);
    while (ring_cycle <= cycle)
      @(negedge ring_clock);
  endtask

  // inputs change on falling edges, and only the monitors sample on rising ones
  task automatic ring_server_drive();
    @(negedge ring_clock);
    for (int index = 0; index < ring_length; index++) begin
      ring_in_valid = 1'b1;
      ring_in_data = index == 0 ? ring_word0 : index == 1 ? ring_word1 : ring_word1 ^ 16'(index);
      ring_last_clk_cycle = clk_cycle;
      @(negedge ring_clock);
    end
    ring_stamp = ring_run_start;
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
  endtask

  // the packet that left in the slot of the one whose first word was sampled at ring_stamp
  task automatic ring_server_collect(output logic [15:0] word0, output logic [15:0] word1, output bit present);
    longint first;
    first = ring_stamp + NODE_DELAY;
    ring_wait_until(first + 2);
    present = ring_seen.exists(first) && ring_seen.exists(first + 1);
    word0 = ring_seen.exists(first) ? ring_seen[first] : 16'h0000;
    word1 = ring_seen.exists(first + 1) ? ring_seen[first + 1] : 16'h0000;
    if (ring_cut_allowed) begin
      for (longint cycle = first - 1; cycle <= first + 2; cycle++)
        ring_seen.delete(cycle);
      return;
    end
    if (ring_seen.exists(first) != ring_seen.exists(first + 1))
      fail($sformatf("%s: ring output in its slot is one word long", ring_context));
    if (ring_seen.exists(first - 1) || ring_seen.exists(first + 2))
      fail($sformatf("%s: ring output next to its slot, the delay is not %0d", ring_context, NODE_DELAY));
    ring_seen.delete(first);
    ring_seen.delete(first + 1);
  endtask

  // response to the request in ring_word0 and ring_word1; status -1 when none came back
  task automatic ring_server_reply();
    logic [15:0] word0;
    logic [15:0] word1;
    bit          present;
    int          op;
    ring_server_collect(word0, word1, present);
    op = int'(ring_word0[11:10]);
    ring_status = -1;
    ring_rdata = 16'h0000;
    if (!present) begin
      if (!ring_cut_allowed)
        fail($sformatf("%s: no response", ring_context));
      return;
    end
    ring_status = int'(word0[14:12]);
    ring_rdata = word1;
    if (word0[15] !== 1'b1 || word0[11:0] !== {ring_word0[11:10], 2'b00, ring_word0[7:0]})
      fail($sformatf("%s: response word 0 %h to request %h", ring_context, word0, ring_word0));
    if (ring_status != RING_OK && word1 !== 16'h0000)
      fail($sformatf("%s: response data %h with status %s", ring_context, word1, status_name(ring_status)));
    if (ring_status == RING_OK && op == OP_WRITE && word1 !== ring_word1)
      fail($sformatf("%s: write response data %h, written %h", ring_context, word1, ring_word1));
    if (ring_expected != ANY_STATUS && ring_status != ring_expected)
      fail($sformatf("%s: %s, expected %s", ring_context, status_name(ring_status), status_name(ring_expected)));
  endtask

  initial begin
    ring_busy = 1'b0;
    forever begin
      logic [15:0] word0;
      logic [15:0] word1;
      bit          present;
      wait (ring_busy);
      case (ring_job)
        RING_JOB_ACCESS: begin
          ring_server_drive();
          ring_server_reply();
        end
        RING_JOB_SEND:
          ring_server_drive();
        RING_JOB_REPLY:
          ring_server_reply();
        RING_JOB_FORWARD: begin
          ring_server_collect(word0, word1, present);
          if (!present)
            fail($sformatf("%s: packet %h %h not passed on", ring_context, ring_word0, ring_word1));
          else if (word0 !== ring_word0 || word1 !== ring_word1)
            fail($sformatf("%s: passed on as %h %h, expected %h %h", ring_context, word0, word1,
                           ring_word0, ring_word1));
        end
        RING_JOB_NOTHING: begin
          ring_server_collect(word0, word1, present);
          if (present)
            fail($sformatf("%s: the ring sent %h %h", ring_context, word0, word1));
        end
        default: begin
          ring_wait_until(ring_cycle + 2);
          foreach (ring_seen[cycle])
            fail($sformatf("%s: stray ring word %h at ring cycle %0d", ring_context, ring_seen[cycle], cycle));
          ring_seen.delete();
        end
      endcase
      ring_busy = 1'b0;
    end
  end

  task automatic ring_drive(input int length, input logic [15:0] word0, input logic [15:0] word1,
                            output longint stamp, output longint last_clk_cycle);
    ring_call(RING_JOB_SEND, length, word0, word1, 0, ANY_STATUS, 1'b0, "");
    stamp = ring_stamp;
    last_clk_cycle = ring_last_clk_cycle;
  endtask

  task automatic ring_send(input logic [15:0] word0, input logic [15:0] word1, output longint stamp);
    ring_call(RING_JOB_SEND, 2, word0, word1, 0, ANY_STATUS, 1'b0, "");
    stamp = ring_stamp;
  endtask

  task automatic ring_response(input longint stamp, input int op, input logic [7:0] addr,
                               input logic [15:0] data, output int status, output logic [15:0] rdata,
                               input bit cut_allowed = 1'b0);
    ring_call(RING_JOB_REPLY, 2, request_word(0, op, addr), data, stamp, ANY_STATUS, cut_allowed,
              $sformatf("op %0d at %h", op, addr));
    status = ring_status;
    rdata = ring_rdata;
  endtask

  task automatic ring_expect_forward(input longint stamp, input logic [15:0] word0, input logic [15:0] word1);
    ring_call(RING_JOB_FORWARD, 2, word0, word1, stamp, ANY_STATUS, 1'b0, "forwarding");
  endtask

  task automatic ring_expect_nothing(input longint stamp, input string context_text);
    ring_call(RING_JOB_NOTHING, 2, 16'h0000, 16'h0000, stamp, ANY_STATUS, 1'b0, context_text);
  endtask

  task automatic check_ring_quiet(input string context_text);
    ring_call(RING_JOB_QUIET, 0, 16'h0000, 16'h0000, 0, ANY_STATUS, 1'b0, context_text);
  endtask

  task automatic reg_access(input int op, input logic [7:0] addr, input logic [15:0] data,
                            output int status, output logic [15:0] rdata);
    ring_call(RING_JOB_ACCESS, 2, request_word(0, op, addr), data, 0, ANY_STATUS, 1'b0,
              $sformatf("op %0d at %h", op, addr));
    status = ring_status;
    rdata = ring_rdata;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [15:0] data, input int expected = RING_OK);
    ring_call(RING_JOB_ACCESS, 2, request_word(0, OP_WRITE, addr), data, 0, expected, 1'b0,
              $sformatf("write %h to %h", data, addr));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [15:0] data, input int expected = RING_OK);
    ring_call(RING_JOB_ACCESS, 2, request_word(0, OP_READ, addr), 16'h0000, 0, expected, 1'b0,
              $sformatf("read of %h", addr));
    data = ring_rdata;
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [15:0] expected, input string context_text);
    logic [15:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", context_text, addr, value, expected));
  endtask

  task automatic expect_status(input logic [15:0] mask, input logic [15:0] expected, input string context_text);
    logic [15:0] value;
    reg_read(REG_STATUS, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", context_text, value, expected & mask, mask));
  endtask

  task automatic clear_errors();
    reg_write(REG_CONTROL, CONTROL_CLEAR_ERRORS);
    expect_status(STATUS_ERRORS, 16'h0000, "after CLEAR_ERRORS");
  endtask

  // a refused command leaves the response OK and sets REFUSED
  task automatic expect_refused(input logic [7:0] addr, input logic [15:0] data, input string context_text);
    reg_write(addr, data);
    expect_status(STATUS_REFUSED, STATUS_REFUSED, {context_text, " is not refused"});
    clear_errors();
  endtask

  task automatic expect_accepted(input logic [7:0] addr, input logic [15:0] data, input string context_text);
    reg_write(addr, data);
    expect_status(STATUS_REFUSED, 16'h0000, {context_text, " is refused"});
  endtask

  // poll until the core answers after a core reset
  task automatic wait_core_ready();
    int          status;
    logic [15:0] value;
    for (int attempt = 0; attempt < 20; attempt++) begin
      reg_access(OP_READ, REG_ID, 16'h0000, status, value);
      if (status == RING_OK) begin
        if (value !== TILE_ID)
          fail($sformatf("ID reads %h", value));
        return;
      end
      if (status != RING_CORE_RESET || rst_n === 1'b1 && $realtime - core_release_time > 200.0) begin
        fail($sformatf("ID read answers %s %0.1f ns after the core reset", status_name(status),
                       $realtime - core_release_time));
        return;
      end
    end
    fail("the core never answered after reset");
  endtask

  task automatic expect_cleared(input string context_text);
    for (int addr = REG_CONTROL; addr <= REG_LAST; addr++)
      expect_reg(8'(addr), 16'h0000, context_text);
  endtask

  // resets
  task automatic core_reset_pulse(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic ring_reset_pulse(input real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(input real length_ns, input real ring_offset_ns);
    fork
      begin
        if (ring_offset_ns < 0.0)
          #(-ring_offset_ns);
        core_reset_pulse(length_ns);
      end
      begin
        if (ring_offset_ns > 0.0)
          #(ring_offset_ns);
        ring_reset_pulse(length_ns);
      end
    join
  endtask

  // streams
  bit in_abort;
  bit nbr_abort;

  // stream senders: one process each, like the ring master
  bit in_busy;
  bit in_dest;
  int in_first;
  int in_count;
  int in_last_beat;
  int in_gap_percent;
  bit nbr_busy;
  int nbr_first;
  int nbr_count;
  int nbr_gap_percent;

  initial begin
    in_busy = 1'b0;
    forever begin
      int     waited;
      longint taken;
      wait (in_busy);
      in_abort = 1'b0;
      @(negedge core_clock);
      for (int beat = in_first; beat < in_first + in_count; beat++) begin
        while (in_gap_percent > 0 && $urandom_range(99) < in_gap_percent) begin
          in_axis_tvalid = 1'b0;
          @(negedge core_clock);
        end
        in_axis_tvalid = 1'b1;
        in_axis_tdest = in_dest;
        in_axis_tdata = in_dest ? weight_mem[beat % WEIGHT_BEATS] : feature_mem[beat % FEATURE_BEATS];
        in_axis_tlast = beat == in_last_beat;
        taken = in_accepted;
        waited = 0;
        do begin
          @(negedge core_clock);
          waited++;
        end while (in_accepted == taken && waited <= handshake_limit);
        if (waited > handshake_limit)
          fail($sformatf("in_axis beat %0d not taken", beat));
        if (in_abort || waited > handshake_limit)
          break;
      end
      in_axis_tvalid = 1'b0;
      in_axis_tlast = 1'b0;
      in_busy = 1'b0;
    end
  end

  initial begin
    nbr_busy = 1'b0;
    forever begin
      int     waited;
      longint taken;
      wait (nbr_busy);
      nbr_abort = 1'b0;
      @(negedge core_clock);
      for (int word = nbr_first; word < nbr_first + nbr_count; word++) begin
        while (nbr_gap_percent > 0 && $urandom_range(99) < nbr_gap_percent) begin
          nbr_valid = 1'b0;
          @(negedge core_clock);
        end
        nbr_valid = 1'b1;
        nbr_data = neighbor_mem[word % NEIGHBOR_WORDS];
        taken = nbr_accepted;
        waited = 0;
        do begin
          @(negedge core_clock);
          waited++;
        end while (nbr_accepted == taken && waited <= handshake_limit);
        if (waited > handshake_limit)
          fail($sformatf("neighbor word %0d not taken", word));
        if (nbr_abort || waited > handshake_limit)
          break;
      end
      nbr_valid = 1'b0;
      nbr_busy = 1'b0;
    end
  end

  task automatic send_beats(input bit dest, input int first, input int count, input int last_beat,
                            input int gap_percent);
    wait (!in_busy);
    in_dest = dest;
    in_first = first;
    in_count = count;
    in_last_beat = last_beat;
    in_gap_percent = gap_percent;
    in_busy = 1'b1;
    wait (!in_busy);
  endtask

  task automatic send_neighbors(input int first, input int count, input int gap_percent);
    wait (!nbr_busy);
    nbr_first = first;
    nbr_count = count;
    nbr_gap_percent = gap_percent;
    nbr_busy = 1'b1;
    wait (!nbr_busy);
  endtask

  task automatic need_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(handle);
  endtask

  // settings.hex holds the layer count, then M, S, points and half for each layer;
  // expected.hex holds {tuser, tdata} for every result beat of every layer in stream order
  task automatic read_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (settings_mem[index])
      settings_mem[index] = 16'hFFFF;
    foreach (expected_mem[index])
      expected_mem[index] = '1;
    need_file({folder, "features.hex"});
    need_file({folder, "weights.hex"});
    need_file({folder, "neighbors.hex"});
    need_file({folder, "expected.hex"});
    need_file({folder, "settings.hex"});
    $readmemh({folder, "features.hex"}, feature_mem);
    $readmemh({folder, "weights.hex"}, weight_mem);
    $readmemh({folder, "neighbors.hex"}, neighbor_mem);
    $readmemh({folder, "expected.hex"}, expected_mem);
    $readmemh({folder, "settings.hex"}, settings_mem);
    layer_count = int'(settings_mem[0]);
    if (layer_count < 1 || layer_count > 15) begin
      fail($sformatf("case %s: unreadable settings", name));
      $display("BENCH FAIL");
      $finish;
    end
    layer_first_beat[0] = 0;
    for (int layer = 0; layer < layer_count; layer++)
      layer_first_beat[layer + 1] = layer_first_beat[layer] + 4 * CLUSTERS * int'(layer_points(layer));
    if (expected_mem[layer_first_beat[layer_count] - 1][139:137] != 3'b000
        || layer_first_beat[layer_count] > $size(expected_mem)) begin
      fail($sformatf("case %s: expected.hex is short", name));
      $display("BENCH FAIL");
      $finish;
    end
    case_loaded = name;
  endtask

  function automatic logic [15:0] layer_mult(input int layer);
    return settings_mem[1 + 4 * layer];
  endfunction

  function automatic logic [15:0] layer_shift(input int layer);
    return settings_mem[2 + 4 * layer];
  endfunction

  function automatic logic [15:0] layer_points(input int layer);
    return settings_mem[3 + 4 * layer];
  endfunction

  function automatic int layer_half(input int layer);
    return int'(settings_mem[4 + 4 * layer]);
  endfunction

  task automatic load_features(input int half, input int gap_percent = 0);
    logic [15:0] status;
    logic [15:0] mask;
    reg_write(REG_CONTROL, CONTROL_LOAD_FEATURES | (half != 0 ? CONTROL_FEATURE_HALF : 16'h0000));
    mask = STATUS_ARMED | half_complete(half) | STATUS_REFUSED;
    reg_read(REG_STATUS, status);
    if ((status & mask) !== STATUS_FEATURES_ARMED)
      fail($sformatf("after LOAD_FEATURES: STATUS %h, expected %h under mask %h", status,
                     STATUS_FEATURES_ARMED, mask));

    // with no results left to send, only the load uses the bank ports, so neither link waits
    ready_required = (status & STATUS_STREAMING) == 16'h0000;
    send_beats(1'b0, 0, FEATURE_BEATS, FEATURE_BEATS - 1, gap_percent);
    ready_required = 1'b0;
    expect_reg(REG_FEATURE_COUNT, 16'(FEATURE_BEATS), "after the feature load");
    expect_status(STATUS_ARMED | half_complete(half) | STATUS_LOAD_ERROR, half_complete(half),
                  "after the feature load");
  endtask

  task automatic load_weights(input int gap_percent = 0);
    reg_write(REG_CONTROL, CONTROL_LOAD_WEIGHTS);
    expect_status(STATUS_ARMED | STATUS_WEIGHTS_COMPLETE | STATUS_REFUSED, STATUS_WEIGHTS_ARMED,
                  "after LOAD_WEIGHTS");
    ready_required = 1'b1;
    send_beats(1'b1, 0, WEIGHT_BEATS, WEIGHT_BEATS - 1, gap_percent);
    ready_required = 1'b0;
    expect_reg(REG_WEIGHT_COUNT, 16'(WEIGHT_BEATS), "after the weight load");
    expect_status(STATUS_ARMED | STATUS_WEIGHTS_COMPLETE | STATUS_LOAD_ERROR, STATUS_WEIGHTS_COMPLETE,
                  "after the weight load");
  endtask

  task automatic load_neighbors(input int gap_percent = 0);
    reg_write(REG_CONTROL, CONTROL_LOAD_NEIGHBORS);
    expect_status(STATUS_ARMED | STATUS_NEIGHBORS_COMPLETE | STATUS_REFUSED, STATUS_NEIGHBORS_ARMED,
                  "after LOAD_NEIGHBORS");
    ready_required = 1'b1;
    send_neighbors(0, NEIGHBOR_WORDS, gap_percent);
    ready_required = 1'b0;
    expect_reg(REG_NEIGHBOR_COUNT, 16'(NEIGHBOR_WORDS), "after the neighbor load");
    expect_status(STATUS_ARMED | STATUS_NEIGHBORS_COMPLETE | STATUS_LOAD_ERROR, STATUS_NEIGHBORS_COMPLETE,
                  "after the neighbor load");
  endtask

  task automatic load_all(input int gap_percent = 0);
    load_features(layer_half(0), gap_percent);
    load_weights(gap_percent);
    load_neighbors(gap_percent);
  endtask

  task automatic write_settings(input int layer);
    reg_write(REG_MULT, layer_mult(layer));
    reg_write(REG_SHIFT, layer_shift(layer));
    reg_write(REG_POINTS, layer_points(layer));
    reg_write(REG_HALF, 16'(layer_half(layer)));
    expect_reg(REG_MULT, layer_mult(layer), "MULT readback");
    expect_reg(REG_SHIFT, layer_shift(layer), "SHIFT readback");
    expect_reg(REG_POINTS, layer_points(layer), "POINTS readback");
    expect_reg(REG_HALF, 16'(layer_half(layer)), "HALF readback");
  endtask

  // layer
  longint start_clk_cycle;
  realtime start_time;

  task automatic start_layer(input int layer);
    longint      stamp;
    int          status;
    logic [15:0] rdata;
    expected_first = layer_first_beat[layer];
    expected_next = expected_first;
    expected_end = layer_first_beat[layer + 1];
    window_end_tuser = int'(layer_points(layer)) - 1;
    collect_active = 1'b1;
    ring_drive(2, request_word(0, OP_WRITE, REG_CONTROL), CONTROL_START, stamp, start_clk_cycle);
    ring_response(stamp, OP_WRITE, REG_CONTROL, CONTROL_START, status, rdata);
    if (status != RING_OK)
      fail($sformatf("START answered %s", status_name(status)));
    start_time = $realtime;
    window_end_time = 0.0;

    // the lanes need 2,176 cycles a point, so the layer cannot end sooner
    layer_quiet_until = start_clk_cycle + longint'(CYCLES_A_POINT) * longint'(layer_points(layer)) - 16;
    reg_read(REG_STATUS, rdata);
    if (rdata[0] !== 1'b1) begin
      fail($sformatf("layer %0d does not start, STATUS %h", layer, rdata));
      layer_quiet_until = 0;
      collect_active = 1'b0;
      expected_end = expected_next;
    end
  endtask

  task automatic wait_results(input int layer);
    longint limit;
    limit = clk_cycle + 4 * CYCLES_A_POINT * (int'(layer_points(layer)) + 2) + 20000;
    while (expected_next < expected_end && clk_cycle < limit)
      @(posedge core_clock);
    if (expected_next < expected_end)
      fail($sformatf("layer %0d: %0d of %0d result beats arrived", layer, expected_next - expected_first,
                     expected_end - expected_first));
    collect_active = 1'b0;
    layer_quiet_until = 0;
  endtask

  task automatic finish_layer(input int layer);
    int output_half;
    wait_results(layer);
    output_half = 1 - layer_half(layer);
    expect_status(STATUS_RUNNING | STATUS_STREAMING | half_complete(output_half), half_complete(output_half),
                  $sformatf("after layer %0d", layer));
    expect_reg(REG_POINTS_DONE, layer_points(layer), $sformatf("POINTS_DONE after layer %0d", layer));
  endtask

  task automatic run_layer(input int layer, input int percent = 100);
    ready_percent = percent;
    write_settings(layer);
    start_layer(layer);
    finish_layer(layer);
    note($sformatf("layer %0d of %s passed through %0d beats", layer, case_loaded,
                   layer_first_beat[layer + 1] - layer_first_beat[layer]));
  endtask

  // runs
  task automatic run_workload();
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] latency;
    longint      bench_cycles;
    longint      layer_cycles;
    longint      crossing_cycles;

    read_case("workload");
    load_all();
    ready_percent = 100;
    write_settings(0);
    start_layer(0);
    wait_results(0);
    bench_cycles = last_beat_cycle - start_clk_cycle;
    expect_status(STATUS_RUNNING | STATUS_STREAMING | STATUS_HALF1_COMPLETE, STATUS_HALF1_COMPLETE,
                  "after the workload");
    expect_reg(REG_POINTS_DONE, layer_points(0), "POINTS_DONE after the workload");

    reg_read(REG_LAYER_CYCLES_LO, low);
    reg_read(REG_LAYER_CYCLES_HI, high);
    layer_cycles = longint'({high, low});
    reg_read(REG_GATHER_LATENCY, latency);

    $display("FIGURE workload_cycles %0d", bench_cycles);
    $display("FIGURE gather_latency_cycles %0d", latency);
    $display("FIGURE power_from_ns %0.1f", start_time + 1000.0);
    $display("FIGURE power_to_ns %0.1f", window_end_time);
    note($sformatf("LAYER_CYCLES %0d", layer_cycles));

    // START crosses into the core within the crossing's 7 ring cycles
    crossing_cycles = longint'($ceil(8.0 * RING_PERIOD_NS / clk_period_ns));
    if (bench_cycles - layer_cycles < -2 || bench_cycles - layer_cycles > crossing_cycles + 2)
      fail($sformatf("LAYER_CYCLES %0d against %0d counted from the START request", layer_cycles, bench_cycles));
    if (latency == 16'h0000 || latency > 16'd63)
      fail($sformatf("GATHER_LATENCY reads %0d", latency));
    if (window_end_time <= start_time + 1000.0)
      fail("no steady window for power");
  endtask

  task automatic run_two_layer();
    read_case("two_layer");
    load_all();
    run_layer(0);
    expect_status(STATUS_COMPLETE, STATUS_HALF0_COMPLETE | STATUS_HALF1_COMPLETE | STATUS_WEIGHTS_COMPLETE
                  | STATUS_NEIGHBORS_COMPLETE, "after the first layer");
    run_layer(1, 60);
  endtask

  task automatic run_stalls();
    read_case("stalls");
    load_all(20);
    run_layer(0, 30);
  endtask

  task automatic run_requant();
    read_case("requant");
    load_all();
    for (int layer = 0; layer < layer_count; layer++)
      run_layer(layer);
  endtask

  function automatic void check_drain_cycle(input string what, input int high_edges);
    if (high_edges != QUIET_CYCLES_AFTER_RESET + 1)
      fail($sformatf("held %s taken at clk edge %0d after the core reset, not %0d", what, high_edges,
                     QUIET_CYCLES_AFTER_RESET + 1));
  endfunction

  // core reset while a sender holds a pending beat; it must drain in the first ready cycle
  task automatic core_reset_mid_features(input int at_beat, input real length_ns);
    longint accepted_before;
    reg_write(REG_CONTROL, CONTROL_LOAD_FEATURES);
    accepted_before = in_accepted;
    fork
      send_beats(1'b0, 0, FEATURE_BEATS, FEATURE_BEATS - 1, 0);
      begin
        wait (in_accepted >= accepted_before + at_beat);
        #(0.1 + 0.5 * clk_period_ns * ($urandom_range(99) / 100.0));
        core_reset_pulse(length_ns);
        in_abort = 1'b1;
      end
    join
    check_drain_cycle("feature beat", in_accept_high_edges);
    wait_core_ready();
    expect_status(16'hFFFF, 16'h0000, "after a core reset mid-load");
    expect_reg(REG_FEATURE_COUNT, 16'h0000, "FEATURE_COUNT after a core reset");
  endtask

  task automatic core_reset_mid_neighbors(input int at_word, input real length_ns);
    longint accepted_before;
    reg_write(REG_CONTROL, CONTROL_LOAD_NEIGHBORS);
    accepted_before = nbr_accepted;
    fork
      send_neighbors(0, NEIGHBOR_WORDS, 0);
      begin
        wait (nbr_accepted >= accepted_before + at_word);
        #(0.1 + 0.5 * clk_period_ns * ($urandom_range(99) / 100.0));
        core_reset_pulse(length_ns);
        nbr_abort = 1'b1;
      end
    join
    check_drain_cycle("neighbor word", nbr_accept_high_edges);
    wait_core_ready();
    expect_status(16'hFFFF, 16'h0000, "after a core reset mid-load");
    expect_reg(REG_NEIGHBOR_COUNT, 16'h0000, "NEIGHBOR_COUNT after a core reset");
  endtask

  // an ID read with rst_n falling offset_ns after the ring edge that samples its first word
  real core_rise_time;

  always @(posedge core_clock)
    core_rise_time = $realtime;

  task automatic reset_during_read(input real offset_ns, input real length_ns);
    int          status;
    logic [15:0] value;
    fork
      reg_access(OP_READ, REG_ID, 16'h0000, status, value);
      begin
        wait (ring_in_valid === 1'b1);
        @(posedge ring_clock);
        #(offset_ns);
        core_reset_pulse(length_ns);
      end
    join
    if (!(status == RING_CORE_RESET && value === 16'h0000) && !(status == RING_OK && value === TILE_ID))
      fail($sformatf("ID read with rst_n falling %0.1f ns after its first word: %s with data %h", offset_ns,
                     status_name(status), value));
    wait_core_ready();
  endtask

  // three phases of ring_clk against clk at the sampling edge, 0 to 36 ns in 0.5 ns steps
  task automatic reset_read_sweep();
    real phase_ns;
    for (int bucket = 0; bucket < 3; bucket++) begin
      for (int step = 0; step <= 72; step++) begin
        // the access's first word is sampled one ring period after the edge at which it is handed over
        do begin
          @(posedge ring_clock);
          phase_ns = $realtime + RING_PERIOD_NS - core_rise_time;
          phase_ns = phase_ns - clk_period_ns * $floor(phase_ns / clk_period_ns);
        end while (int'($floor(3.0 * phase_ns / clk_period_ns)) != bucket);
        reset_during_read(0.5 * step, RESET_MIN_NS + 0.5 * (step % 27));
      end
    end
  endtask

  task automatic run_core_reset();
    logic [15:0] value;
    int          status;
    longint      stamp;

    read_case("short");

    // core resets across the ring's answer to a read
    reset_read_sweep();

    // mid-load of features, a ring write in reset, then a refused start
    reg_write(REG_MULT, 16'h1234);
    core_reset_mid_features(700, 200.0);
    expect_reg(REG_MULT, 16'h0000, "MULT after a core reset");

    fork
      core_reset_pulse(300.0);
      begin
        #40.0;
        reg_write(REG_MULT, 16'h5A5A, RING_CORE_RESET);
        reg_read(REG_ID, value, RING_CORE_RESET);
        ring_send(request_word(2, OP_WRITE, REG_MULT), 16'h0042, stamp);
        ring_expect_forward(stamp, request_word(1, OP_WRITE, REG_MULT), 16'h0042);
      end
    join
    wait_core_ready();
    reg_read(REG_MULT, value);
    if (value == 16'h5A5A)
      fail("a write in core reset took effect");
    expect_refused(REG_CONTROL, CONTROL_START, "START with nothing loaded");

    // mid-load of neighbors: the k-NN engine holds word 700 through the reset
    load_features(0);
    load_weights();
    core_reset_mid_neighbors(700, 150.0);
    expect_refused(REG_CONTROL, CONTROL_START, "START after a core reset in mid-load");

    // mid-layer
    load_all();
    ready_percent = 100;
    write_settings(0);
    start_layer(0);
    repeat (CYCLES_A_POINT + 500) @(posedge core_clock);
    layer_quiet_until = 0;
    collect_active = 1'b0;
    core_reset_pulse(100.0);
    wait_core_ready();
    expect_cleared("after a core reset mid-layer");

    // full reload, then a correct layer
    load_all();
    run_layer(0);
  endtask

  // a packet whose first word arrives in the first ring cycle after the reset ends
  task automatic ring_reset_then_read(input real length_ns);
    logic [15:0] value;
    @(posedge ring_clock);
    #(0.3 + 1.2 * ($urandom_range(99) / 100.0));
    ring_reset_pulse(length_ns);
    reg_read(REG_ID, value);
    if (value !== TILE_ID)
      fail($sformatf("ID read right after a ring reset gives %h", value));
  endtask

  task automatic run_ring_reset();
    logic [15:0] value;
    longint      stamp;
    int          status;

    read_case("short");

    // mid-load: the load goes on, an access in flight is lost
    reg_write(REG_CONTROL, CONTROL_LOAD_FEATURES);
    fork
      send_beats(1'b0, 0, FEATURE_BEATS, FEATURE_BEATS - 1, 0);
      begin
        repeat (900) @(posedge core_clock);
        ring_send(request_word(0, OP_READ, REG_STATUS), 16'h0000, stamp);
        #(3.0 * RING_PERIOD_NS);
        ring_reset_pulse(60.0);
        ring_expect_nothing(stamp, "response across a ring reset");
        ring_reset_then_read(40.0);
      end
    join
    expect_reg(REG_FEATURE_COUNT, 16'(FEATURE_BEATS), "FEATURE_COUNT after a ring reset mid-load");
    expect_status(STATUS_HALF0_COMPLETE | STATUS_ARMED, STATUS_HALF0_COMPLETE, "after a ring reset mid-load");
    load_weights();
    load_neighbors();

    // mid-layer: the layer completes, a write cut off mid-packet has no effect
    reg_write(REG_BIST_SELECT, 16'h0001);
    ready_percent = 100;
    write_settings(0);
    start_layer(0);
    repeat (CYCLES_A_POINT) @(posedge core_clock);
    @(negedge ring_clock);
    ring_in_valid = 1'b1;
    ring_in_data = request_word(0, OP_WRITE, REG_BIST_SELECT);
    @(posedge ring_clock);
    fork
      begin
        #1.1;
        ring_reset_pulse(30.0);
      end
      begin
        @(negedge ring_clock);
        ring_in_data = 16'h0006;
        @(negedge ring_clock);
        ring_in_valid = 1'b0;
        ring_in_data = 16'h0000;
      end
    join
    check_ring_quiet("after a ring reset mid-packet");
    ring_reset_then_read(RESET_MIN_NS);
    expect_reg(REG_BIST_SELECT, 16'h0001, "BIST_SELECT after a write cut by a ring reset");
    expect_status(STATUS_RUNNING, STATUS_RUNNING, "layer after a ring reset");
    finish_layer(0);
  endtask

  // minimum-length resets
  logic [15:0] mult_reset_value;
  logic [15:0] mult_now;

  task automatic check_alive(input string context_text);
    logic [15:0] value;
    logic [15:0] probe;
    wait_core_ready();
    probe = 16'($urandom);
    reg_write(REG_MULT, probe);
    reg_read(REG_MULT, value);
    if (value !== probe)
      fail($sformatf("%s: MULT reads %h after writing %h", context_text, value, probe));
    mult_now = probe;
    check_ring_quiet(context_text);
  endtask

  task automatic sweep_one(input int position, input int kind);
    longint      stamp;
    int          status;
    logic [15:0] rdata;
    logic [15:0] value;
    logic [15:0] written;
    logic [15:0] previous;
    real         offset_ns;
    string       name;

    name = kind == 0 ? "core" : kind == 1 ? "ring" : "both";
    previous = mult_now;
    written = 16'($urandom) | 16'h0001;
    offset_ns = position * clk_period_ns + 0.05 + 0.3 * ($urandom_range(99) / 100.0);
    fork
      ring_send(request_word(0, OP_WRITE, REG_MULT), written, stamp);
      begin
        @(posedge ring_clock);
        #(RING_PERIOD_NS + offset_ns);
        case (kind)
          0: core_reset_pulse(RESET_MIN_NS);
          1: ring_reset_pulse(RESET_MIN_NS);
          default: both_reset_pulse(RESET_MIN_NS, 0.0);
        endcase
      end
    join
    ring_response(stamp, OP_WRITE, REG_MULT, written, status, rdata, kind != 0);
    if (status == RING_BUSY || status == RING_BAD_REQUEST || kind == 1 && status == RING_CORE_RESET)
      fail($sformatf("%s reset %0.2f ns into a write: %s", name, offset_ns, status_name(status)));
    if (kind != 0) begin
      #(2.0 * RING_PERIOD_NS);
      ring_seen.delete();
    end
    wait_core_ready();
    reg_read(REG_MULT, value);
    if (kind == 1) begin
      if (status == RING_OK && value !== written || value !== written && value !== previous)
        fail($sformatf("ring reset %0.2f ns into a write: MULT %h, written %h, previous %h (%s)",
                       offset_ns, value, written, previous, status_name(status)));
    end else begin
      if (status == RING_CORE_RESET && value !== mult_reset_value
          || value !== written && value !== mult_reset_value)
        fail($sformatf("%s reset %0.2f ns into a write: MULT %h, written %h, reset value %h (%s)",
                       name, offset_ns, value, written, mult_reset_value, status_name(status)));
    end
    check_alive($sformatf("%s reset %0.2f ns into a write", name, offset_ns));
  endtask

  task automatic run_reset_min();
    logic [15:0] value;
    int          beat;

    // the initial reset was both at minimum length from a random state
    read_case("short");
    wait_core_ready();
    expect_cleared("after minimum resets from power-up");
    mult_reset_value = 16'h0000;
    check_alive("power-up");

    // core alone, mid-load
    beat = $urandom_range(1900, 100);
    core_reset_mid_features(beat, RESET_MIN_NS);
    check_alive("minimum core reset mid-load");

    // ring alone, then an access in its first cycle
    ring_reset_then_read(RESET_MIN_NS);
    check_alive("minimum ring reset");

    // both together and staggered, mid neighbor load
    for (int round = 0; round < 3; round++) begin
      reg_write(REG_CONTROL, CONTROL_LOAD_NEIGHBORS);
      fork
        send_neighbors(0, NEIGHBOR_WORDS, 10);
        begin
          repeat ($urandom_range(1500, 50)) @(posedge core_clock);
          #(0.37 * round);
          both_reset_pulse(RESET_MIN_NS, round == 0 ? 0.0 : round == 1 ? 6.1 : -7.7);
          nbr_abort = 1'b1;
        end
      join
      wait_core_ready();
      expect_status(16'hFFFF, 16'h0000, "after both resets");
      check_alive($sformatf("both resets, round %0d", round));
    end

    // sweep the reset across one ring-to-core write
    for (int position = -3; position < 37; position++)
      sweep_one(position, (position + 3) % 3);

    load_all();
    run_layer(0);
  endtask

  task automatic run_refusal();
    logic [15:0] value;
    int          status;
    logic [15:0] rdata;
    longint      stamp;

    read_case("short");

    // bad requests have no effect
    reg_access(OP_READ, 8'h11, 16'h0000, status, rdata);
    if (status != RING_BAD_REQUEST)
      fail($sformatf("read of 0x11 answers %s", status_name(status)));
    reg_access(OP_WRITE, 8'hFF, 16'hFFFF, status, rdata);
    if (status != RING_BAD_REQUEST)
      fail($sformatf("write of 0xFF answers %s", status_name(status)));
    for (int op = 2; op < 4; op++) begin
      reg_access(op, REG_MULT, 16'h7777, status, rdata);
      if (status != RING_BAD_REQUEST)
        fail($sformatf("operation %0d answers %s", op, status_name(status)));
    end
    expect_reg(REG_CONTROL, 16'h0000, "CONTROL reads as zero");
    expect_status(16'hFFFF, 16'h0000, "after bad requests");

    // commands refused while idle
    expect_refused(REG_CONTROL, CONTROL_START, "START with nothing loaded");
    expect_refused(REG_CONTROL, CONTROL_LOAD_WEIGHTS | CONTROL_LOAD_NEIGHBORS, "two commands in one write");
    expect_status(STATUS_ARMED, 16'h0000, "after two commands in one write");
    reg_write(REG_BIST_SELECT, 16'h0000);
    expect_refused(REG_CONTROL, CONTROL_BIST_START, "BIST_START with BIST_SELECT 0");

    // a misplaced tlast cuts the load, and the sender's rest is discarded
    reg_write(REG_CONTROL, CONTROL_LOAD_FEATURES);
    send_beats(1'b0, 0, 101, 100, 0);
    expect_status(STATUS_FEATURES_ARMED | STATUS_HALF0_COMPLETE | STATUS_LOAD_ERROR, STATUS_LOAD_ERROR,
                  "after a misplaced tlast");
    expect_reg(REG_FEATURE_COUNT, 16'd100, "FEATURE_COUNT after a misplaced tlast");
    send_beats(1'b0, 101, FEATURE_BEATS - 101, FEATURE_BEATS - 1, 0);
    expect_reg(REG_FEATURE_COUNT, 16'd100, "FEATURE_COUNT after beats for a disarmed loader");
    reg_write(REG_CONTROL, CONTROL_CLEAR_ERRORS);
    expect_status(STATUS_ERRORS, 16'h0000, "after CLEAR_ERRORS");

    // the 2,049th neighbor word is an error
    load_features(0);
    load_weights();
    load_neighbors();
    send_neighbors(0, 1, 0);
    expect_status(STATUS_LOAD_ERROR, STATUS_LOAD_ERROR, "after a 2,049th neighbor word");
    expect_reg(REG_NEIGHBOR_COUNT, 16'(NEIGHBOR_WORDS), "NEIGHBOR_COUNT after a 2,049th word");
    clear_errors();

    // a core reset in mid-load clears every count; 2,048 list words are needed again
    core_reset_mid_neighbors(1000, 80.0);
    load_features(0);
    load_weights();
    write_settings(0);
    expect_refused(REG_CONTROL, CONTROL_START, "START without a neighbor list");
    reg_write(REG_CONTROL, CONTROL_LOAD_NEIGHBORS);
    send_neighbors(0, NEIGHBOR_WORDS - 1, 0);
    expect_reg(REG_NEIGHBOR_COUNT, 16'(NEIGHBOR_WORDS - 1), "NEIGHBOR_COUNT one short");
    expect_status(STATUS_NEIGHBORS_ARMED | STATUS_NEIGHBORS_COMPLETE, STATUS_NEIGHBORS_ARMED,
                  "one word short");
    expect_refused(REG_CONTROL, CONTROL_START, "START with 2,047 list words");
    expect_refused(REG_CONTROL, CONTROL_LOAD_WEIGHTS, "LOAD_WEIGHTS while a loader is armed");
    send_neighbors(NEIGHBOR_WORDS - 1, 1, 0);
    expect_status(STATUS_ARMED | STATUS_COMPLETE, STATUS_HALF0_COMPLETE | STATUS_WEIGHTS_COMPLETE
                  | STATUS_NEIGHBORS_COMPLETE, "after the last list word");

    // settings that make a start illegal
    reg_write(REG_SHIFT, 16'h0000);
    expect_refused(REG_CONTROL, CONTROL_START, "START with SHIFT 0");
    reg_write(REG_SHIFT, layer_shift(0));
    reg_write(REG_POINTS, 16'h0000);
    expect_refused(REG_CONTROL, CONTROL_START, "START with POINTS 0");
    reg_write(REG_POINTS, 16'd129);
    expect_refused(REG_CONTROL, CONTROL_START, "START with POINTS 129");
    write_settings(0);

    // mid-layer: every command and setting is refused, offered beats wait
    ready_percent = 100;
    reg_write(REG_BIST_SELECT, 16'h0007);
    start_layer(0);
    expect_status(STATUS_RUNNING | STATUS_REFUSED, STATUS_RUNNING, "layer running");
    fork
      send_beats(1'b1, 0, 1, 0, 0);
      send_neighbors(0, 1, 0);
      begin
        expect_refused(REG_CONTROL, CONTROL_START, "START mid-layer");
        expect_refused(REG_CONTROL, CONTROL_BIST_START, "BIST_START mid-layer");
        expect_refused(REG_CONTROL, CONTROL_LOAD_FEATURES, "LOAD_FEATURES mid-layer");
        expect_refused(REG_CONTROL, CONTROL_LOAD_FEATURES | CONTROL_FEATURE_HALF, "LOAD_FEATURES half 1 mid-layer");
        expect_refused(REG_CONTROL, CONTROL_LOAD_WEIGHTS, "LOAD_WEIGHTS mid-layer");
        expect_refused(REG_CONTROL, CONTROL_LOAD_NEIGHBORS, "LOAD_NEIGHBORS mid-layer");
        expect_refused(REG_MULT, 16'h0001, "MULT mid-layer");
        expect_refused(REG_SHIFT, 16'h0001, "SHIFT mid-layer");
        expect_refused(REG_HALF, 16'h0001, "HALF mid-layer");
        expect_refused(REG_POINTS, 16'h0001, "POINTS mid-layer");
        expect_reg(REG_MULT, layer_mult(0), "MULT after a refused write");
        expect_reg(REG_SHIFT, layer_shift(0), "SHIFT after a refused write");
        expect_reg(REG_HALF, 16'(layer_half(0)), "HALF after a refused write");
        expect_reg(REG_POINTS, layer_points(0), "POINTS after a refused write");
        expect_accepted(REG_BIST_SELECT, 16'h0002, "BIST_SELECT mid-layer");
        expect_reg(REG_BIST_SELECT, 16'h0002, "BIST_SELECT written mid-layer");
        expect_status(STATUS_RUNNING | STATUS_ARMED, STATUS_RUNNING, "after refused loads");
        finish_layer(0);
      end
    join
    expect_reg(REG_WEIGHT_COUNT, 16'(WEIGHT_BEATS), "WEIGHT_COUNT after a beat offered mid-layer");
    expect_reg(REG_NEIGHBOR_COUNT, 16'(NEIGHBOR_WORDS), "NEIGHBOR_COUNT after a word offered mid-layer");

    // unsent results guard their half
    ready_percent = 0;
    write_settings(0);
    start_layer(0);
    wait_not_running(4 * CYCLES_A_POINT * (int'(layer_points(0)) + 2));
    expect_status(STATUS_RUNNING | STATUS_STREAMING, STATUS_STREAMING, "results held back");
    expect_refused(REG_CONTROL, CONTROL_LOAD_FEATURES | CONTROL_FEATURE_HALF, "LOAD_FEATURES into unsent results");
    expect_refused(REG_CONTROL, CONTROL_BIST_START, "BIST_START with unsent results");
    expect_refused(REG_CONTROL, CONTROL_START, "START onto unsent results");
    load_features(0);
    ready_percent = 100;
    finish_layer(0);

    // BIST erases the weights, so a start waits for a reload
    reg_write(REG_BIST_SELECT, 16'h0002);
    expect_accepted(REG_CONTROL, CONTROL_BIST_START, "BIST_START on the weights");
    expect_refused(REG_CONTROL, CONTROL_LOAD_WEIGHTS, "LOAD_WEIGHTS during BIST");
    expect_refused(REG_BIST_SELECT, 16'h0004, "BIST_SELECT during BIST");
    wait_bist(200000);
    expect_status(STATUS_COMPLETE | STATUS_BIST_FAIL, STATUS_HALF0_COMPLETE | STATUS_HALF1_COMPLETE
                  | STATUS_NEIGHBORS_COMPLETE, "after weight BIST");
    expect_reg(REG_WEIGHT_COUNT, 16'h0000, "WEIGHT_COUNT after weight BIST");
    expect_refused(REG_CONTROL, CONTROL_START, "START after BIST erased the weights");
    load_weights();
    run_layer(0);
  endtask

  task automatic wait_not_running(input int limit_cycles);
    logic [15:0] value;
    longint      limit;
    limit = clk_cycle + limit_cycles;
    do begin
      repeat (200) @(posedge core_clock);
      reg_read(REG_STATUS, value);
    end while (value[0] !== 1'b0 && clk_cycle < limit);
    if (value[0] !== 1'b0)
      fail("the layer does not end");
  endtask

  task automatic wait_bist(input int limit_cycles);
    logic [15:0] value;
    longint      limit;
    limit = clk_cycle + limit_cycles;
    do begin
      repeat (500) @(posedge core_clock);
      reg_read(REG_STATUS, value);
    end while (value[10] !== 1'b1 && clk_cycle < limit);
    if (value[10] !== 1'b1)
      fail("BIST did not finish");
    if (value[9] !== 1'b0)
      fail("BIST_RUNNING with BIST_DONE");
  endtask

  task automatic run_bist_and_check(input logic [15:0] select, input logic [15:0] banks,
                                    input logic [15:0] spine);
    logic [15:0] value;
    realtime     start_response;
    realtime     running_seen;
    reg_write(REG_BIST_SELECT, select);
    ready_high_times.delete();
    ready_watch = 1'b1;
    expect_accepted(REG_CONTROL, CONTROL_BIST_START, "BIST_START");
    start_response = $realtime;
    running_seen = start_response;
    fork
      send_beats(1'b1, 0, 1, 0, 0);
      send_neighbors(0, 1, 0);
      begin
        for (int poll = 0; poll < 200; poll++) begin
          realtime asked;
          asked = $realtime;
          reg_read(REG_STATUS, value);
          if (value[9] !== 1'b1)
            break;
          running_seen = asked;
          if (poll == 0 && value[10] !== 1'b0)
            fail("BIST_DONE while BIST runs");
          if (poll == 0) begin
            expect_refused(REG_CONTROL, CONTROL_START, "START during BIST");
            expect_refused(REG_CONTROL, CONTROL_BIST_START, "BIST_START during BIST");
          end
          repeat (1000) @(posedge core_clock);
        end
      end
    join
    ready_watch = 1'b0;
    foreach (ready_high_times[index])
      if (ready_high_times[index] > start_response && ready_high_times[index] < running_seen)
        fail($sformatf("a stream ready at %0.1f ns while BIST runs", ready_high_times[index]));
    if (running_seen == start_response)
      fail("BIST_RUNNING never seen");
    wait_bist(400000);
    expect_status(STATUS_BIST_FAIL, (banks | spine) != 0 ? STATUS_BIST_FAIL : 16'h0000, "BIST_FAIL");
    expect_reg(REG_BIST_FAIL_BANKS, banks, "BIST_FAIL_BANKS");
    expect_reg(REG_BIST_FAIL_SPINE, spine, "BIST_FAIL_SPINE");
  endtask

  task automatic run_bist();
    read_case("short");
    load_all();
    run_bist_and_check(16'h0007, 16'h0000, 16'h0000);
    expect_status(16'hFFFF & ~STATUS_BIST_DONE, 16'h0000, "after BIST of every SRAM");
    expect_reg(REG_FEATURE_COUNT, 16'h0000, "FEATURE_COUNT after BIST");
    expect_reg(REG_WEIGHT_COUNT, 16'h0000, "WEIGHT_COUNT after BIST");
    expect_reg(REG_NEIGHBOR_COUNT, 16'h0000, "NEIGHBOR_COUNT after BIST");
    expect_refused(REG_CONTROL, CONTROL_START, "START after BIST");
    load_all();
    run_layer(0);
  endtask

  task automatic run_bist_stuck();
    int banks;
    int spine;
    string path;
    if (!$value$plusargs("sram_stuck=%s", path) || !$value$plusargs("fail_banks=%h", banks)
        || !$value$plusargs("fail_spine=%h", spine)) begin
      fail("bist_stuck needs +sram_stuck, +fail_banks and +fail_spine");
      return;
    end
    run_bist_and_check(16'h0007, 16'(banks), 16'(spine));

    // the fail bits belong to the last BIST only
    run_bist_and_check(16'h0002, 16'h0000, 16'(spine & 3));
  endtask

  // ring node
  task automatic run_ring();
    logic [15:0] value;
    logic [15:0] word0;
    logic [15:0] word1;
    longint      stamps [8];
    longint      stamp;
    longint      last_clk_cycle;
    int          status;
    logic [15:0] rdata;
    logic [15:0] first_words [8];
    logic [15:0] second_words [8];

    expect_reg(REG_ID, TILE_ID, "ID");

    // back-to-back accesses: the crossing serves the first, the second finds it busy
    ring_send(request_word(0, OP_WRITE, REG_MULT), 16'h1111, stamps[0]);
    ring_send(request_word(0, OP_WRITE, REG_MULT), 16'h2222, stamps[1]);
    ring_send(request_word(0, OP_WRITE, REG_MULT), 16'h3333, stamps[2]);
    ring_response(stamps[0], OP_WRITE, REG_MULT, 16'h1111, status, rdata);
    if (status != RING_OK)
      fail($sformatf("first of three back-to-back writes: %s", status_name(status)));
    ring_response(stamps[1], OP_WRITE, REG_MULT, 16'h2222, status, rdata);
    if (status != RING_BUSY)
      fail($sformatf("write 3 cycles after another: %s, expected BUSY", status_name(status)));

    // 6 cycles on, the first access may have been acknowledged
    ring_response(stamps[2], OP_WRITE, REG_MULT, 16'h3333, status, rdata);
    if (status != RING_BUSY && status != RING_OK)
      fail($sformatf("write 6 cycles after another: %s", status_name(status)));
    expect_reg(REG_MULT, status == RING_OK ? 16'h3333 : 16'h1111, "MULT after back-to-back writes");
    reg_write(REG_MULT, 16'h1111);

    // a read, a packet for another tile and a read, back to back
    ring_send(request_word(0, OP_READ, REG_ID), 16'h0000, stamps[0]);
    ring_send(request_word(3, OP_WRITE, REG_MULT), 16'hC0DE, stamps[1]);
    ring_send(request_word(0, OP_READ, REG_MULT), 16'h0000, stamps[2]);
    ring_response(stamps[0], OP_READ, REG_ID, 16'h0000, status, rdata);
    if (status != RING_OK || rdata !== TILE_ID)
      fail($sformatf("ID read ahead of another tile's packet: %s %h", status_name(status), rdata));
    ring_expect_forward(stamps[1], request_word(2, OP_WRITE, REG_MULT), 16'hC0DE);
    ring_response(stamps[2], OP_READ, REG_MULT, 16'h0000, status, rdata);
    if (status == RING_OK && rdata !== 16'h1111 || status != RING_OK && status != RING_BUSY)
      fail($sformatf("read 6 cycles after another: %s %h", status_name(status), rdata));

    // other tiles' requests and every response pass unchanged but for the hop count
    for (int index = 0; index < 8; index++) begin
      first_words[index] = index == 0 ? {1'b1, 3'($urandom), 2'($urandom), 2'b00, 8'($urandom)}
                                      : request_word(index, $urandom_range(3), 8'($urandom));
      second_words[index] = 16'($urandom);
      ring_send(first_words[index], second_words[index], stamps[index]);
    end
    for (int index = 0; index < 8; index++) begin
      word0 = first_words[index];
      if (index != 0)
        word0[14:12] = 3'(index - 1);
      ring_expect_forward(stamps[index], word0, second_words[index]);
    end
    expect_reg(REG_MULT, 16'h1111, "MULT after writes for other tiles");

    // runs of valid that are not two words long are dropped
    for (int length = 1; length < 6; length++) begin
      if (length == 2)
        continue;
      ring_drive(length, request_word(0, OP_WRITE, REG_MULT), 16'hDEAD, stamp, last_clk_cycle);
      ring_expect_nothing(stamp, $sformatf("a run of %0d words", length));
      ring_drive(length, request_word(4, OP_WRITE, REG_MULT), 16'hDEAD, stamp, last_clk_cycle);
      ring_expect_nothing(stamp, $sformatf("a run of %0d words for another tile", length));
    end
    check_ring_quiet("after runs of the wrong length");
    expect_reg(REG_MULT, 16'h1111, "MULT after runs of the wrong length");

    // ring reset mid-packet: valid still high when the reset ends is not a packet
    @(negedge ring_clock);
    ring_in_valid = 1'b1;
    ring_in_data = request_word(0, OP_WRITE, REG_MULT);
    @(posedge ring_clock);
    #1.3;
    ring_rst_n = 1'b0;
    #(RESET_MIN_NS + 3.0 * RING_PERIOD_NS);
    ring_rst_n = 1'b1;
    @(negedge ring_clock);
    ring_in_data = request_word(0, OP_WRITE, REG_MULT);
    @(negedge ring_clock);
    ring_in_data = 16'hBAD0;
    @(negedge ring_clock);
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
    repeat (NODE_DELAY + 4) @(posedge ring_clock);
    check_ring_quiet("after valid held across a ring reset");
    expect_reg(REG_MULT, 16'h1111, "MULT after a packet cut by a ring reset");

    // core reset: accesses answer CORE_RESET, other traffic passes
    fork
      core_reset_pulse(250.0);
      begin
        #30.0;
        ring_send(request_word(0, OP_WRITE, REG_MULT), 16'h4444, stamps[0]);
        ring_send(request_word(5, OP_READ, REG_STATUS), 16'h0000, stamps[1]);
        ring_send(16'hA5C3, 16'h3C5A, stamps[2]);
        ring_response(stamps[0], OP_WRITE, REG_MULT, 16'h4444, status, rdata);
        if (status != RING_CORE_RESET)
          fail($sformatf("write in core reset: %s", status_name(status)));
        ring_expect_forward(stamps[1], request_word(4, OP_READ, REG_STATUS), 16'h0000);
        ring_expect_forward(stamps[2], 16'hA5C3, 16'h3C5A);
        reg_read(REG_STATUS, value, RING_CORE_RESET);
      end
    join
    wait_core_ready();
    reg_read(REG_MULT, value);
    if (value === 16'h4444)
      fail("a write in core reset took effect");

    // random traffic; accesses to this tile wait for their responses
    for (int round = 0; round < 40; round++) begin
      int kind;
      kind = $urandom_range(2);
      if (kind == 0) begin
        logic [7:0] addr;
        addr = 8'($urandom_range(REG_LAST + 2));
        reg_access(OP_READ, addr, 16'h0000, status, rdata);
        if (status != (addr > REG_LAST ? RING_BAD_REQUEST : RING_OK))
          fail($sformatf("read of %h: %s", addr, status_name(status)));
      end else begin
        word0 = kind == 1 ? request_word($urandom_range(7, 1), $urandom_range(3), 8'($urandom))
                          : {1'b1, 15'($urandom)};
        word1 = 16'($urandom);
        ring_send(word0, word1, stamp);
        if (kind == 1)
          word0[14:12] = word0[14:12] - 3'd1;
        ring_expect_forward(stamp, word0, word1);
      end
    end
    check_ring_quiet("end of the ring run");
  endtask

  // capture mode, with scan_clk on both domains
  // the run makes no register access, because the crossing's round trip fits the node's
  // 10-cycle slot only while clk is faster than the ring clock
  task automatic run_scan_clock();
    logic [15:0] word0;
    logic [15:0] word1;
    longint      stamp;
    longint      accepted_before;

    read_case("short");
    scan_edge_watch = 1'b1;
    while (core_high_edges <= QUIET_CYCLES_AFTER_RESET + 1)
      @(negedge core_clock);
    if (in_axis_tready !== 1'b1 || nbr_ready !== 1'b1)
      fail("stream inputs not ready after the reset in test mode");

    // beats and words for loaders that are not armed are taken one a cycle and dropped
    ready_required = 1'b1;
    fork
      send_beats(1'b0, 0, 64, 63, 0);
      send_beats(1'b1, 0, 16, 15, 0);
      send_neighbors(0, 64, 0);
    join
    ready_required = 1'b0;
    if (in_accepted != 80 || nbr_accepted != 64)
      fail($sformatf("%0d beats and %0d neighbor words taken in test mode, not 80 and 64", in_accepted,
                     nbr_accepted));

    // packets for other tiles and responses pass in their slots
    for (int index = 0; index < 6; index++) begin
      word0 = index == 0 ? {1'b1, 15'($urandom)} : request_word(index, $urandom_range(3), 8'($urandom));
      word1 = 16'($urandom);
      ring_send(word0, word1, stamp);
      if (index != 0)
        word0[14:12] = 3'(index - 1);
      ring_expect_forward(stamp, word0, word1);
    end

    // a beat held through a core reset of 10 scan_clk periods is taken in the first ready cycle
    accepted_before = in_accepted;
    fork
      send_beats(1'b0, 0, FEATURE_BEATS, FEATURE_BEATS - 1, 0);
      begin
        wait (in_accepted >= accepted_before + 100);
        #(0.1 + 0.3 * SCAN_PERIOD_NS);
        core_reset_pulse(10.0 * SCAN_PERIOD_NS);
        in_abort = 1'b1;
      end
    join
    check_drain_cycle("feature beat", in_accept_high_edges);
    send_neighbors(0, 8, 0);
    scan_edge_watch = 1'b0;
  endtask

  bit run_go;

  initial begin
    int  watchdog_us;
    real reset_ns;

    errors = 0;
    run_go = 1'b0;
    handshake_limit = 200000;
    case_loaded = "";
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    in_axis_tdata = '0;
    in_axis_tvalid = 1'b0;
    in_axis_tlast = 1'b0;
    in_axis_tdest = 1'b0;
    out_axis_tready = 1'b0;
    nbr_data = '0;
    nbr_valid = 1'b0;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_abort = 1'b0;
    nbr_abort = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    test_mode = test_name == "scan_clock";
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 400;

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %0d us", watchdog_us));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // reset_min starts from both resets at their minimum length, and test mode needs 8 scan_clk periods
    reset_ns = test_name == "reset_min" ? RESET_MIN_NS : test_mode ? 10.0 * SCAN_PERIOD_NS : 50.0;
    #(reset_ns);
    ring_rst_n = 1'b1;
    #(test_name == "reset_min" ? 0.0 : 7.3);
    rst_n = 1'b1;
    core_release_time = $realtime;
    note($sformatf("run %s, seed %0d, clk %0.3f ns", test_name, seed, clk_period_ns));
    if (!test_mode)
      wait_core_ready();
    run_go = 1'b1;
  end

  task automatic finish_run();
    repeat (20) @(posedge core_clock);
    check_ring_quiet("end of run");
    if (collect_active || expected_next != expected_end)
      fail("result collection left open");
    $display("%0d errors, %0.1f us simulated", errors, $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // each run has its own process, which keeps the simulator's code per process small
  initial begin
    wait (run_go);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "two_layer") begin
      run_two_layer();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "stalls") begin
      run_stalls();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "core_reset") begin
      run_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "ring_reset") begin
      run_ring_reset();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_min") begin
      run_reset_min();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "refusal") begin
      run_refusal();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "requant") begin
      run_requant();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "ring") begin
      run_ring();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "bist") begin
      run_bist();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "bist_stuck") begin
      run_bist_stuck();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "scan_clock") begin
      run_scan_clock();
      finish_run();
    end
  end

  initial begin
    wait (run_go);
    case (test_name)
      "workload", "two_layer", "stalls", "core_reset", "ring_reset", "reset_min", "refusal", "requant",
      "ring", "bist", "bist_stuck", "scan_clock": ;
      default: begin
        fail($sformatf("unknown run %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
