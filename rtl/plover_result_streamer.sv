module plover_result_streamer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ports_open,

  input  logic         start,
  input  logic [7:0]   points,
  input  logic         output_half,
  input  logic [3:0]   point_written,

  output logic         read_valid,
  output logic [1:0]   read_bank,
  output logic [9:0]   read_addr,
  input  logic         read_grant,
  input  logic         rvalid,
  input  logic [127:0] rdata,

  output logic [127:0] out_axis_tdata,
  output logic         out_axis_tvalid,
  input  logic         out_axis_tready,
  output logic         out_axis_tlast,
  output logic [8:0]   out_axis_tuser,

  output logic [1:0]   unsent,
  output logic [7:0]   points_done,
  output logic         newest_sent
);

  localparam logic [1:0] SLOTS = 2'd3;

  logic [3:0][7:0] pending;
  logic [3:0]      pending_any;
  logic            point_ready;

  logic            current_valid;
  logic            current_half;
  logic [7:0]      current_points;
  logic            next_valid;
  logic            next_half;
  logic [7:0]      next_points;
  logic [7:0]      current_ready;

  logic [6:0]      issue_point;
  logic [1:0]      issue_cluster;
  logic [1:0]      issue_word;
  logic            issue_done;
  logic            issue;
  logic [1:0]      occupancy;

  logic [6:0]      return_point;
  logic [1:0]      return_cluster;
  logic [1:0]      return_word;
  logic [8:0]      return_user;
  logic            return_last;

  logic [127:0]    buffer_data [2];
  logic [8:0]      buffer_user [2];
  logic            buffer_last [2];
  logic            buffer_head;
  logic            buffer_tail;
  logic [1:0]      buffer_count;
  logic            take;
  logic            out_free;
  logic            bypass;
  logic            push;
  logic            pop;
  logic            layer_sent;

  // point readiness
  for (genvar cluster = 0; cluster < 4; cluster++) begin : g_pending
    assign pending_any[cluster] = pending[cluster] != 8'd0;

    always_ff @(posedge clk) begin
      if (!rst_n || start)
        pending[cluster] <= '0;
      else
        pending[cluster] <= pending[cluster] + {7'd0, point_written[cluster]} - {7'd0, point_ready};
    end
  end

  assign point_ready = &pending_any;

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      points_done <= '0;
    else if (point_ready)
      points_done <= points_done + 8'd1;
  end

  // layers queued for sending
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      unsent <= '0;
    end else begin
      if (layer_sent)
        unsent[current_half] <= 1'b0;
      if (start)
        unsent[output_half] <= 1'b1;

      if (start && current_valid && !layer_sent) begin
        next_valid <= 1'b1;
        next_half <= output_half;
        next_points <= points;
      end else if (start) begin
        current_valid <= 1'b1;
        current_half <= output_half;
        current_points <= points;
      end else if (layer_sent) begin
        current_valid <= next_valid;
        current_half <= next_half;
        current_points <= next_points;
        next_valid <= 1'b0;
      end
    end
  end

  // a layer with a newer one behind it has all its points written
  assign current_ready = next_valid ? current_points : points_done;
  assign newest_sent = layer_sent && !next_valid;

  // bank reads in point, cluster and word order
  assign issue = current_valid && !issue_done && (occupancy != SLOTS)
              && (!read_valid || read_grant) && ({1'b0, issue_point} < current_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || layer_sent) begin
      issue_point <= '0;
      issue_cluster <= '0;
      issue_word <= '0;
      issue_done <= 1'b0;
    end else if (issue) begin
      issue_word <= issue_word + 2'd1;
      if (issue_word == 2'd3) begin
        issue_cluster <= issue_cluster + 2'd1;
        if (issue_cluster == 2'd3) begin
          issue_point <= issue_point + 7'd1;
          if ({1'b0, issue_point} == current_points - 8'd1)
            issue_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else if (issue)
      read_valid <= 1'b1;
    else if (read_grant)
      read_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_bank <= issue_cluster;
      read_addr <= {current_half, issue_word[1], issue_point, issue_word[0]};
    end
  end

  // beats committed to the output
  always_ff @(posedge clk) begin
    if (!rst_n)
      occupancy <= '0;
    else
      occupancy <= occupancy + {1'b0, issue} - {1'b0, take};
  end

  // returns arrive in request order
  assign return_user = {return_cluster, return_point};
  assign return_last = return_word == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n || layer_sent) begin
      return_point <= '0;
      return_cluster <= '0;
      return_word <= '0;
    end else if (rvalid) begin
      return_word <= return_word + 2'd1;
      if (return_word == 2'd3) begin
        return_cluster <= return_cluster + 2'd1;
        if (return_cluster == 2'd3)
          return_point <= return_point + 7'd1;
      end
    end
  end

  // output buffer and port register
  assign take = out_axis_tvalid && out_axis_tready;
  assign out_free = !out_axis_tvalid || take;
  assign bypass = rvalid && out_free && (buffer_count == 2'd0);
  assign push = rvalid && !bypass;
  assign pop = out_free && (buffer_count != 2'd0);
  assign layer_sent = take && out_axis_tlast && (out_axis_tuser == {2'd3, current_points[6:0] - 7'd1});

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_data[buffer_tail] <= rdata;
      buffer_user[buffer_tail] <= return_user;
      buffer_last[buffer_tail] <= return_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
      buffer_count <= '0;
    end else begin
      if (push)
        buffer_tail <= !buffer_tail;
      if (pop)
        buffer_head <= !buffer_head;
      buffer_count <= buffer_count + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !ports_open) begin
      out_axis_tvalid <= 1'b0;
    end else if (out_free) begin
      out_axis_tvalid <= pop || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (pop)
      out_axis_tdata <= buffer_data[buffer_head];
    else if (bypass)
      out_axis_tdata <= rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_axis_tuser <= '0;
      out_axis_tlast <= 1'b0;
    end else if (pop) begin
      out_axis_tuser <= buffer_user[buffer_head];
      out_axis_tlast <= buffer_last[buffer_head];
    end else if (bypass) begin
      out_axis_tuser <= return_user;
      out_axis_tlast <= return_last;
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

  logic         held_valid;
  logic [127:0] held_data;
  logic [8:0]   held_user;

  always @(posedge clk) begin
    held_valid <= out_axis_tvalid && !out_axis_tready && (rst_n === 1'b1);
    held_data <= out_axis_tdata;
    held_user <= out_axis_tuser;
    if (checks_on && rst_n === 1'b0) begin
      assert (!out_axis_tvalid) else $error("out_axis_tvalid high in reset");
    end else if (checks_on && rst_n === 1'b1) begin
      if (held_valid)
        assert (out_axis_tvalid && out_axis_tdata == held_data && out_axis_tuser == held_user)
          else $error("result beat changed before it was taken");
      if (push)
        assert (buffer_count != 2'd2) else $error("result buffer overflow");
      if (start)
        assert (!(current_valid && next_valid)) else $error("third layer queued in the streamer");
    end
  end
`endif

endmodule
