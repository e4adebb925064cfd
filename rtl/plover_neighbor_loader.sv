module plover_neighbor_loader (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ports_open,
  input  logic             inputs_blocked,

  input  logic [35:0]      nbr_data,
  input  logic             nbr_valid,
  output logic             nbr_ready,

  input  logic             arm,
  input  logic             clear,
  output logic             armed,
  output logic             done,
  output logic             load_error,
  output logic [11:0]      count,

  input  logic [3:0]       read_req,
  input  logic [3:0][10:0] read_addr,
  output logic [3:0]       read_grant,
  output logic [3:0]       read_valid,
  output logic [35:0]      read_data,

  input  logic             bist_start,
  output logic             bist_done,
  output logic             bist_fail
);

  localparam logic [11:0] NEIGHBOR_WORDS = 12'd2048;

  logic        word_valid;
  logic [35:0] word_data;
  logic        word_store;
  logic        word_error;

  logic [1:0]  pick;
  logic        any_read;

  logic        port_ce;
  logic        port_we;
  logic [10:0] port_addr;
  logic [35:0] port_wdata;
  logic        tag_valid [2];
  logic [1:0]  tag_dest [2];

  logic        bist_active;
  logic        bist_ce;
  logic        bist_we;
  logic [10:0] bist_addr;
  logic [38:0] bist_wdata;
  logic        ram_ce;
  logic        ram_we;
  logic [10:0] ram_addr;
  logic [38:0] ram_wdata;
  logic [38:0] ram_rdata;

  // link input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nbr_ready <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      nbr_ready <= ports_open && !inputs_blocked;
      word_valid <= nbr_valid && nbr_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (nbr_valid && nbr_ready)
      word_data <= nbr_data;
  end

  // count and arming
  // the word after a complete list is an extra and sets the load error
  assign word_store = word_valid && armed;
  assign word_error = word_valid && !armed && (count == NEIGHBOR_WORDS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      count <= '0;
      done <= 1'b0;
      load_error <= 1'b0;
    end else begin
      done <= word_store && (count == NEIGHBOR_WORDS - 12'd1);
      load_error <= word_error;
      if (clear)
        count <= '0;
      else if (word_store)
        count <= count + 12'd1;
      if (arm)
        armed <= 1'b1;
      else if (word_store && (count == NEIGHBOR_WORDS - 12'd1))
        armed <= 1'b0;
    end
  end

  // dispatcher arbitration
  // loader writes never meet dispatcher reads because loads are refused
  // while a layer runs, but the write still goes first
  plover_round_robin u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (read_req),
    .allow       (!word_store),
    .grant       (read_grant),
    .grant_index (pick)
  );

  assign any_read = read_grant != 4'd0;

  // sram port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ce <= 1'b0;
      port_we <= 1'b0;
      tag_valid[0] <= 1'b0;
      tag_valid[1] <= 1'b0;
    end else begin
      port_ce <= word_store || any_read;
      port_we <= word_store;
      tag_valid[0] <= any_read;
      tag_valid[1] <= tag_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (word_store) begin
      port_addr <= count[10:0];
      port_wdata <= word_data;
    end else if (any_read) begin
      port_addr <= read_addr[pick];
    end
    tag_dest[0] <= pick;
    tag_dest[1] <= tag_dest[0];
  end

  // read return
  always_comb begin
    read_valid = '0;
    if (tag_valid[1])
      read_valid[tag_dest[1]] = 1'b1;
  end

  assign read_data = ram_rdata[35:0];

  // memory bist
  plover_mbist #(
    .SRAMS     (1),
    .WIDTH     (39),
    .ADDR_BITS (11)
  ) u_neighbor_bist (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .active    (bist_active),
    .done      (bist_done),
    .fail      (bist_fail),
    .ram_ce    (bist_ce),
    .ram_we    (bist_we),
    .ram_addr  (bist_addr),
    .ram_wdata (bist_wdata),
    .ram_rdata (ram_rdata)
  );

  assign ram_ce = bist_active ? bist_ce : port_ce;
  assign ram_we = bist_active ? bist_we : port_we;
  assign ram_addr = bist_active ? bist_addr : port_addr;
  assign ram_wdata = bist_active ? bist_wdata : {3'b000, port_wdata};

  plover_sram_2048x39 u_neighbor_sram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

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
      assert (!nbr_ready) else $error("nbr_ready high in reset");
    else if (word_store)
      assert (read_grant == 4'd0) else $error("neighbor-list read granted with a loader write");
  end
`endif

endmodule
