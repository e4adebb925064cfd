module plover_stream_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ports_open,
  input  logic         inputs_blocked,

  input  logic [127:0] in_axis_tdata,
  input  logic         in_axis_tvalid,
  output logic         in_axis_tready,
  input  logic         in_axis_tlast,
  input  logic         in_axis_tdest,

  input  logic         feature_arm,
  input  logic         feature_clear,
  input  logic         feature_half,
  input  logic         weight_arm,
  input  logic         weight_clear,
  output logic         feature_armed,
  output logic         weight_armed,
  output logic         feature_done,
  output logic         weight_done,
  output logic         load_error,
  output logic [11:0]  feature_count,
  output logic [9:0]   weight_count,

  output logic         write_valid,
  output logic [1:0]   write_bank,
  output logic [9:0]   write_addr,
  output logic [127:0] write_data,
  input  logic         write_grant,

  output logic         weight_write,
  output logic         weight_select,
  output logic [7:0]   weight_addr,
  output logic [127:0] weight_data
);

  localparam logic [11:0] FEATURE_BEATS = 12'd2048;
  localparam logic [9:0]  WEIGHT_BEATS = 10'd512;

  logic [127:0] buffer_data [2];
  logic         buffer_last [2];
  logic         buffer_dest [2];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   buffer_count;
  logic [1:0]   buffer_count_next;
  logic         push;
  logic         pop;

  logic [127:0] head_data;
  logic         head_last;
  logic         head_dest;
  logic         head_valid;

  logic         feature_final;
  logic         weight_final;
  logic         head_armed;
  logic         head_final;
  logic         head_complete;
  logic         head_error;
  logic         head_store;
  logic         write_free;

  // beat buffer
  assign push = in_axis_tvalid && in_axis_tready;
  assign head_valid = buffer_count != 2'd0;
  assign head_data = buffer_data[read_pointer];
  assign head_last = buffer_last[read_pointer];
  assign head_dest = buffer_dest[read_pointer];
  assign buffer_count_next = buffer_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_data[write_pointer] <= in_axis_tdata;
      buffer_last[write_pointer] <= in_axis_tlast;
      buffer_dest[write_pointer] <= in_axis_tdest;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      buffer_count <= '0;
      in_axis_tready <= 1'b0;
    end else begin
      if (push)
        write_pointer <= !write_pointer;
      if (pop)
        read_pointer <= !read_pointer;
      buffer_count <= buffer_count_next;
      in_axis_tready <= ports_open && !inputs_blocked && (buffer_count_next < 2'd2);
    end
  end

  // beat checks
  // a misplaced or missing tlast ends the load with its count incomplete,
  // and a beat after a complete load counts as an extra
  assign feature_final = feature_count == FEATURE_BEATS - 12'd1;
  assign weight_final = weight_count == WEIGHT_BEATS - 10'd1;
  assign head_armed = head_dest ? weight_armed : feature_armed;
  assign head_final = head_dest ? weight_final : feature_final;
  assign head_complete = head_dest ? (weight_count == WEIGHT_BEATS) : (feature_count == FEATURE_BEATS);
  assign head_error = head_armed ? (head_last != head_final) : head_complete;
  assign head_store = head_armed && !head_error;
  assign write_free = !write_valid || write_grant;
  assign pop = head_valid && (!head_store || head_dest || write_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feature_armed <= 1'b0;
      weight_armed <= 1'b0;
      feature_count <= '0;
      weight_count <= '0;
      feature_done <= 1'b0;
      weight_done <= 1'b0;
      load_error <= 1'b0;
    end else begin
      feature_done <= 1'b0;
      weight_done <= 1'b0;
      load_error <= pop && head_error;

      if (feature_clear)
        feature_count <= '0;
      else if (pop && head_store && !head_dest)
        feature_count <= feature_count + 12'd1;

      if (weight_clear)
        weight_count <= '0;
      else if (pop && head_store && head_dest)
        weight_count <= weight_count + 10'd1;

      if (feature_arm)
        feature_armed <= 1'b1;
      else if (pop && !head_dest && feature_armed && (head_error || head_final)) begin
        feature_armed <= 1'b0;
        feature_done <= !head_error;
      end

      if (weight_arm)
        weight_armed <= 1'b1;
      else if (pop && head_dest && weight_armed && (head_error || head_final)) begin
        weight_armed <= 1'b0;
        weight_done <= !head_error;
      end
    end
  end

  // feature write through the bank port
  // beat b is word b[1:0] of global point b[10:2], so it goes to cluster
  // b[10:9], sram 2h + b[1], address {b[8:2], b[0]}
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (pop && head_store && !head_dest) begin
      write_valid <= 1'b1;
    end else if (write_grant) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && head_store && !head_dest) begin
      write_bank <= feature_count[10:9];
      write_addr <= {feature_half, feature_count[1], feature_count[8:2], feature_count[0]};
      write_data <= head_data;
    end
  end

  // weight write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_write <= 1'b0;
    end else begin
      weight_write <= pop && head_store && head_dest;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && head_store && head_dest) begin
      weight_select <= weight_count[8];
      weight_addr <= weight_count[7:0];
      weight_data <= head_data;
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
    if (checks_on && rst_n === 1'b0)
      assert (!in_axis_tready) else $error("in_axis_tready high in reset");
    else if (checks_on && rst_n === 1'b1) begin
      if (push)
        assert (buffer_count < 2'd2) else $error("beat accepted into a full buffer");
      if (write_grant)
        assert (write_valid) else $error("bank write granted without a request");
    end
  end
`endif

endmodule
