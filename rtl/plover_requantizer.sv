module plover_requantizer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         st_stall,

  input  logic [15:0]  multiplier,
  input  logic [4:0]   shift_amount,

  input  logic         pass_end,
  input  logic         pass,
  input  logic [6:0]   point,
  input  logic [31:0]  head_centroid,
  input  logic [31:0]  head_maximum,
  output logic         shift,

  output logic         result_toggle,
  output logic [127:0] result_data,
  output logic [1:0]   result_word,
  output logic [6:0]   result_point
);

  logic               advance;
  logic               control_clk;

  logic               busy;
  logic [4:0]         lane_index;
  logic               job_pass;
  logic [6:0]         job_point;
  logic               sum_valid;
  logic               partial_valid;
  logic               half_sum_valid;
  logic               product_valid;
  logic               quotient_valid;
  logic               byte_valid;
  logic [4:0]         byte_index;
  logic               toggle_reg;
  logic [1:0]         word_reg;
  logic [6:0]         point_reg;

  logic [31:0]        sum_full;
  logic signed [23:0] sum;
  logic [19:0]        partial_low_low;
  logic [19:0]        partial_low_high;
  logic signed [20:0] partial_high_low;
  logic signed [20:0] partial_high_high;
  logic [27:0]        sum_low;
  logic signed [28:0] sum_high;
  logic signed [39:0] product;
  logic signed [39:0] quotient_next;
  logic               quotient_negative;
  logic               quotient_large;
  logic [7:0]         quotient_low;
  logic [6:0]         rounded;
  logic [6:0]         result_byte_next;
  logic [6:0]         result_byte;
  logic [127:0]       word;

  // control
  assign advance = !st_stall || !reset_n;

  plover_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      lane_index <= '0;
      sum_valid <= 1'b0;
      partial_valid <= 1'b0;
      half_sum_valid <= 1'b0;
      product_valid <= 1'b0;
      quotient_valid <= 1'b0;
      byte_valid <= 1'b0;
      byte_index <= '0;
      toggle_reg <= 1'b0;
    end else begin
      if (pass_end) begin
        busy <= 1'b1;
        lane_index <= '0;
      end else if (busy) begin
        busy <= lane_index != 5'd31;
        lane_index <= lane_index + 5'd1;
      end
      sum_valid <= busy;
      partial_valid <= sum_valid;
      half_sum_valid <= partial_valid;
      product_valid <= half_sum_valid;
      quotient_valid <= product_valid;
      byte_valid <= quotient_valid;
      if (byte_valid) begin
        byte_index <= byte_index + 5'd1;
        if (byte_index[3:0] == 4'hf)
          toggle_reg <= !toggle_reg;
      end
    end

    if (pass_end) begin
      job_pass <= pass;
      job_point <= point;
    end

    if (byte_valid && byte_index[3:0] == 4'hf) begin
      word_reg <= {job_pass, byte_index[4]};
      point_reg <= job_point;
    end
  end

  assign shift = busy;

  // v = C + max D
  // v fits 23 bits signed, so the multiply takes its low 24 bits
  assign sum_full = head_centroid + head_maximum;

  plover_gated_register #(.WIDTH(24)) u_sum (
    .clk     (clk),
    .enable  (!st_stall && busy),
    .scan_en (scan_en),
    .d       (sum_full[23:0]),
    .q       (sum)
  );

  // v * M from four 12 x 8 products, M zero-extended
  plover_gated_register #(.WIDTH(82)) u_partial (
    .clk     (clk),
    .enable  (!st_stall && sum_valid),
    .scan_en (scan_en),
    .d       ({21'($signed(sum[23:12]) * $signed({1'b0, multiplier[15:8]})),
               21'($signed(sum[23:12]) * $signed({1'b0, multiplier[7:0]})),
               20'(sum[11:0] * multiplier[15:8]),
               20'(sum[11:0] * multiplier[7:0])}),
    .q       ({partial_high_high, partial_high_low, partial_low_high, partial_low_low})
  );

  plover_gated_register #(.WIDTH(57)) u_half_sum (
    .clk     (clk),
    .enable  (!st_stall && partial_valid),
    .scan_en (scan_en),
    .d       ({29'(partial_high_low) + (29'(partial_high_high) <<< 8),
               28'(partial_low_low) + (28'(partial_low_high) << 8)}),
    .q       ({sum_high, sum_low})
  );

  plover_gated_register #(.WIDTH(40)) u_product (
    .clk     (clk),
    .enable  (!st_stall && half_sum_valid),
    .scan_en (scan_en),
    .d       ({12'd0, sum_low} + (40'(sum_high) <<< 12)),
    .q       (product)
  );

  // round, shift and clamp
  // (x + 2^(S-1)) >>> S equals ((x >>> (S-1)) + 1) >>> 1, which replaces the
  // 40-bit rounding add with a 7-bit one after the clamp test
  assign quotient_next = product >>> (shift_amount - 5'd1);

  plover_gated_register #(.WIDTH(10)) u_quotient (
    .clk     (clk),
    .enable  (!st_stall && product_valid),
    .scan_en (scan_en),
    .d       ({quotient_next[39], quotient_next[38:8] != '0, quotient_next[7:0]}),
    .q       ({quotient_negative, quotient_large, quotient_low})
  );

  assign rounded = quotient_low[7:1] + {6'd0, quotient_low[0]};
  assign result_byte_next = quotient_negative ? 7'd0
                          : (quotient_large || quotient_low[7:1] == 7'h7f) ? 7'd127
                          : rounded;

  plover_gated_register #(.WIDTH(7)) u_byte (
    .clk     (clk),
    .enable  (!st_stall && quotient_valid),
    .scan_en (scan_en),
    .d       (result_byte_next),
    .q       (result_byte)
  );

  // result words, byte 0 first
  plover_gated_register #(.WIDTH(128)) u_word (
    .clk     (clk),
    .enable  (!st_stall && byte_valid),
    .scan_en (scan_en),
    .d       ({1'b0, result_byte, word[127:8]}),
    .q       (word)
  );

  assign result_toggle = toggle_reg;
  assign result_data = word;
  assign result_word = word_reg;
  assign result_point = point_reg;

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
    if (checks_on && reset_n && !st_stall && pass_end)
      assert (!busy && !sum_valid && !partial_valid && !half_sum_valid && !product_valid && !quotient_valid && !byte_valid)
        else $error("requantizer still busy at the end of the next pass");
    if (checks_on && reset_n && !st_stall && busy)
      assert (sum_full[31:23] == '0 || sum_full[31:23] == '1)
        else $error("lane result outside 24 bits");
  end
`endif

endmodule
