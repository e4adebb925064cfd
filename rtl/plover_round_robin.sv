module plover_round_robin (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       allow,
  output logic [3:0] grant,
  output logic [1:0] grant_index
);

  logic [1:0] last_grant;
  logic [1:0] first;
  logic [3:0] rotated;
  logic [1:0] offset;
  logic       any;

  // the requester after the last one granted goes first
  assign first = last_grant + 2'd1;

  always_comb begin
    case (first)
      2'd0:    rotated = request;
      2'd1:    rotated = {request[0], request[3:1]};
      2'd2:    rotated = {request[1:0], request[3:2]};
      default: rotated = {request[2:0], request[3]};
    endcase
  end

  always_comb begin
    offset = 2'd0;
    if (rotated[0])
      offset = 2'd0;
    else if (rotated[1])
      offset = 2'd1;
    else if (rotated[2])
      offset = 2'd2;
    else if (rotated[3])
      offset = 2'd3;
  end

  assign any = allow && (request != 4'd0);
  assign grant_index = first + offset;

  always_comb begin
    grant = '0;
    if (any)
      grant[grant_index] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_grant <= 2'd3;
    else if (any)
      last_grant <= grant_index;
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

  logic [3:0][1:0] waited;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      waited <= '0;
    end else if (checks_on && rst_n === 1'b1) begin
      for (int requester = 0; requester < 4; requester++) begin
        if (!request[requester] || grant[requester])
          waited[requester] <= '0;
        else if (any)
          waited[requester] <= waited[requester] + 2'd1;
        assert (!(request[requester] && !grant[requester] && any && waited[requester] == 2'd3))
          else $error("round robin passed over requester %0d a fourth time", requester);
      end
    end
  end
`endif

endmodule
