`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TILE
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 8;
`endif
  localparam real SCAN_HALF_NS = 5.0;
  localparam int  LENGTH_LIMIT = 1000;
  localparam int  MARGIN = 16;
  localparam int  MAX_CYCLES = 3 * LENGTH_LIMIT + 2 * MARGIN;
  localparam int  REPORTED = 4;

  logic              scan_clock = 1'b0;
  logic              rst_n = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TILE
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;

  plover_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .scan_clk   (scan_clock),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  plover_cluster dut (
    .clk       (scan_clock),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  int     length [CHAINS];
  bit     inverted [CHAINS];
  bit     listed [CHAINS];
  bit     stream [CHAINS][MAX_CYCLES];
  int     checked [CHAINS];
  int     errors [CHAINS];
  int     longest;
  int     pattern_bits;
  int     cycles;
  int     failures;

  // chain list: one line of chain, flops and scan_out inversion each
  task automatic read_chains();
    string path;
    int    file;
    int    chain;
    int    flops;
    int    inversion;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains=<list>");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", chain, flops, inversion) == 3) begin
      if (chain < 0 || chain >= CHAINS || listed[chain]) begin
        $display("SCAN FAIL: chain %0d out of range or listed twice in %s", chain, path);
        failures++;
        continue;
      end
      listed[chain] = 1'b1;
      length[chain] = flops;
      inverted[chain] = inversion[0];
    end
    $fclose(file);
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (!listed[index]) begin
        $display("SCAN FAIL: chain %0d missing from %s", index, path);
        failures++;
      end else if (length[index] < 1 || length[index] > LENGTH_LIMIT) begin
        $display("SCAN FAIL: chain %0d has %0d flops", index, length[index]);
        failures++;
      end else if (length[index] > longest) begin
        longest = length[index];
      end
    end
  endtask

  // a pattern of 31-bit sequences with one seed a chain, then its inverse, then a flush that unloads the inverse
  task automatic build_stream();
    bit [30:0] state;
    pattern_bits = longest + MARGIN;
    cycles = 2 * pattern_bits + longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 31'h2545f491 ^ (31'(chain + 1) * 31'h0193_4a5d);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = {state[29:0], state[30] ^ state[27]};
        stream[chain][cycle] = state[0];
        if (cycle >= pattern_bits && cycle < 2 * pattern_bits) begin
          stream[chain][cycle] = ~stream[chain][cycle - pattern_bits];
        end
      end
    end
  endtask

  // after the rising edge of cycle c the last flop holds the bit shifted in at cycle c - length + 1
  task automatic check_outputs(input int cycle);
    int  source;
    bit  expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      source = cycle - length[chain] + 1;
      if (!listed[chain] || source < 0) continue;
      expected = stream[chain][source] ^ inverted[chain];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        errors[chain]++;
        if (errors[chain] <= REPORTED) begin
          $display("SCAN: chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of %s)", chain, cycle,
                   scan_out[chain], expected, source % pattern_bits, source < pattern_bits ? "pattern" :
                   source < 2 * pattern_bits ? "inverse" : "flush");
        end
      end
    end
  endtask

  initial begin
    realtime started;
    failures = 0;
    read_chains();
    if (failures != 0 || longest == 0) begin
      $display("SCAN FAIL: chain list unusable");
      $finish;
    end
    build_stream();

    // shift mode held, clock low
    #(4 * SCAN_HALF_NS);
    started = $realtime;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #(SCAN_HALF_NS) scan_clock = 1'b1;
      #(SCAN_HALF_NS) scan_clock = 1'b0;
      check_outputs(cycle);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] != cycles - length[chain] + 1) begin
        $display("SCAN: chain %0d checked %0d bits of %0d", chain, checked[chain], cycles - length[chain] + 1);
        errors[chain]++;
      end
      $display("SCAN chain %0d: %0d flops, scan_out %s, %0d bits checked, %0d errors", chain, length[chain],
               inverted[chain] ? "inverted" : "true", checked[chain], errors[chain]);
      if (errors[chain] != 0) failures++;
    end
    $display("SCAN: %0d chains, longest %0d flops, %0d cycles at %0.1f ns (%0.1f us)", CHAINS, longest, cycles,
             2 * SCAN_HALF_NS, ($realtime - started) / 1000.0);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chains with errors", failures);
    end
    $finish;
  end

endmodule
