module plover_mbist #(
  parameter int SRAMS = 4,
  parameter int WIDTH = 128,
  parameter int ADDR_BITS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  output logic                   active,
  output logic                   done,
  output logic [SRAMS-1:0]       fail,
  output logic                   ram_ce,
  output logic                   ram_we,
  output logic [ADDR_BITS-1:0]   ram_addr,
  output logic [WIDTH-1:0]       ram_wdata,
  input  logic [SRAMS*WIDTH-1:0] ram_rdata
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] FINISH = 3'd6;

  logic                 active_reg;
  logic [2:0]           element;
  logic [ADDR_BITS-1:0] address;
  logic                 write_phase;
  logic                 check_pending;
  logic                 check_value;
  logic                 done_reg;
  logic [SRAMS-1:0]     fail_reg;

  logic                 descending;
  logic                 read_value;
  logic                 write_value;
  logic                 has_read;
  logic                 has_write;
  logic                 element_read;
  logic                 element_write;
  logic                 address_last;
  logic                 step_address;
  logic                 sequencing;
  logic                 finishing;
  logic [SRAMS-1:0]     mismatch;

  // march c- elements 0..5: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign has_read = (element != 3'd0);
  assign has_write = (element < LAST_ELEMENT);

  assign sequencing = active_reg && (element <= LAST_ELEMENT);
  assign finishing = active_reg && (element == FINISH);
  assign element_read = sequencing && has_read && !write_phase;
  assign element_write = sequencing && has_write && (write_phase || !has_read);
  assign address_last = descending ? (address == '0) : (address == '1);
  assign step_address = element_write || !has_write;

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_reg <= 1'b0;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
    end else if (start) begin
      active_reg <= 1'b1;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
    end else if (sequencing) begin
      if (has_read && has_write)
        write_phase <= !write_phase;

      if (step_address) begin
        if (address_last) begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
        end else if (descending) begin
          address <= address - 1'b1;
        end else begin
          address <= address + 1'b1;
        end
      end
    end else if (finishing) begin
      active_reg <= 1'b0;
    end
  end

  assign active = active_reg;
  assign ram_ce = sequencing;
  assign ram_we = element_write;
  assign ram_addr = address;
  assign ram_wdata = {WIDTH{write_value}};

  // read check
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      check_pending <= 1'b0;
      check_value <= 1'b0;
    end else begin
      check_pending <= element_read;
      check_value <= read_value;
    end
  end

  for (genvar sram = 0; sram < SRAMS; sram++) begin : g_compare
    assign mismatch[sram] = ram_rdata[sram*WIDTH +: WIDTH] != {WIDTH{check_value}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      done_reg <= 1'b0;
      fail_reg <= '0;
    end else begin
      if (check_pending)
        fail_reg <= fail_reg | mismatch;
      if (finishing)
        done_reg <= 1'b1;
    end
  end

  assign done = done_reg;
  assign fail = fail_reg;

endmodule
