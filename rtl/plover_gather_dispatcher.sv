module plover_gather_dispatcher #(
  parameter int CLUSTER = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [6:0]  last_point,
  input  logic        half,

  output logic        list_req,
  output logic [10:0] list_addr,
  input  logic        list_grant,
  input  logic        list_valid,
  input  logic [35:0] list_data,

  output logic        req_valid,
  output logic [1:0]  req_bank,
  output logic [9:0]  req_addr,
  input  logic        req_grant,

  input  logic        gd_credit
);

  localparam logic [1:0] OWN_BANK = CLUSTER[1:0];
  localparam logic [2:0] CREDITS = 3'd4;

  logic        credit_return;
  logic [2:0]  credits;

  logic        active;
  logic [6:0]  point;
  logic        pass;
  logic [4:0]  slot;
  logic [1:0]  word;
  logic [1:0]  neighbor_position;
  logic        group_end;
  logic        last_request;
  logic        load;
  logic        pop;
  logic [8:0]  neighbor_index;
  logic [1:0]  next_bank;
  logic [6:0]  next_point;

  logic        fetch_active;
  logic [6:0]  fetch_point;
  logic        fetch_pass;
  logic [1:0]  fetch_word;
  logic        fetch;
  logic [1:0]  reserved;

  logic [35:0] queue [2];
  logic        queue_head;
  logic        queue_tail;
  logic [1:0]  queue_count;
  logic [35:0] head_word;

  // credits for the cluster's gather fifo
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_return <= 1'b0;
    else
      credit_return <= gd_credit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= CREDITS;
    else
      credits <= credits - {2'b00, load} + {2'b00, credit_return};
  end

  // neighbor-list prefetch, two words ahead
  assign fetch = fetch_active && !list_req && (reserved != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_point <= '0;
      fetch_pass <= 1'b0;
      fetch_word <= '0;
      list_req <= 1'b0;
    end else if (start) begin
      fetch_active <= 1'b1;
      fetch_point <= '0;
      fetch_pass <= 1'b0;
      fetch_word <= '0;
    end else begin
      if (list_grant)
        list_req <= 1'b0;
      if (fetch) begin
        list_req <= 1'b1;
        fetch_word <= fetch_word + 2'd1;
        if (fetch_word == 2'd3) begin
          fetch_pass <= !fetch_pass;
          if (fetch_pass) begin
            fetch_point <= fetch_point + 7'd1;
            if (fetch_point == last_point)
              fetch_active <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch)
      list_addr <= {OWN_BANK, fetch_point, fetch_word};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      reserved <= '0;
    else
      reserved <= reserved + {1'b0, fetch} - {1'b0, pop};
  end

  // index queue
  always_ff @(posedge clk) begin
    if (list_valid)
      queue[queue_tail] <= list_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= '0;
    end else begin
      if (list_valid)
        queue_tail <= !queue_tail;
      if (pop)
        queue_head <= !queue_head;
      queue_count <= queue_count + {1'b0, list_valid} - {1'b0, pop};
    end
  end

  assign head_word = queue[queue_head];

  // gather requests, centroid words first
  assign neighbor_position = slot[1:0] - 2'd1;
  assign group_end = (slot != 5'd0) && (slot[1:0] == 2'd0) && (word == 2'd3);
  assign last_request = (slot == 5'd16) && (word == 2'd3) && pass && (point == last_point);
  assign load = active && (!req_valid || req_grant) && (credits != 3'd0)
             && ((slot == 5'd0) || (queue_count != 2'd0));
  assign pop = load && group_end;
  assign neighbor_index = head_word[9*neighbor_position +: 9];
  assign next_bank = (slot == 5'd0) ? OWN_BANK : neighbor_index[8:7];
  assign next_point = (slot == 5'd0) ? point : neighbor_index[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      point <= '0;
      pass <= 1'b0;
      slot <= '0;
      word <= '0;
    end else if (start) begin
      active <= 1'b1;
      point <= '0;
      pass <= 1'b0;
      slot <= '0;
      word <= '0;
    end else if (load) begin
      word <= word + 2'd1;
      if (word == 2'd3) begin
        slot <= (slot == 5'd16) ? 5'd0 : slot + 5'd1;
        if (slot == 5'd16) begin
          pass <= !pass;
          if (pass)
            point <= point + 7'd1;
        end
      end
      if (last_request)
        active <= 1'b0;
    end
  end

  // word w of a point is in sram 2h + w[1] at address {point, w[0]}
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (load) begin
      req_valid <= 1'b1;
    end else if (req_grant) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      req_bank <= next_bank;
      req_addr <= {half, word[1], next_point, word[0]};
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

  logic       held_valid;
  logic [1:0] held_bank;
  logic [9:0] held_addr;

  always @(posedge clk) begin
    held_valid <= req_valid && !req_grant && (rst_n === 1'b1);
    held_bank <= req_bank;
    held_addr <= req_addr;
    if (checks_on && rst_n === 1'b1) begin
      if (load)
        assert (credits != 3'd0) else $error("gather request issued without a credit");
      assert (credits <= CREDITS) else $error("more credits returned than issued");
      if (held_valid)
        assert (req_valid && req_bank == held_bank && req_addr == held_addr)
          else $error("gather request changed before its grant");
      if (req_grant)
        assert (req_valid) else $error("grant without a request");
      if (list_valid)
        assert (queue_count != 2'd2) else $error("index queue overflow");
      if (pop)
        assert (queue_count != 2'd0) else $error("index queue underflow");
    end
  end
`endif

endmodule
