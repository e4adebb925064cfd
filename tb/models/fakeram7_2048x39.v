module fakeram7_2048x39 (
  output reg  [38:0] rd_out,
  input  wire [10:0] addr_in,
  input  wire        we_in,
  input  wire [38:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [38:0] mem [0:2047];

  // optional stuck-at-one bit for the BIST fault run: +sram_stuck=<instance path substring>
  // selects instances whose path contains the text; +sram_stuck_bit=N picks the bit
  reg         stuck;
  integer     stuck_bit;
  reg [8*200-1:0] stuck_path;
  reg [8*200-1:0] own_path;

  initial begin
    stuck = 1'b0;
    stuck_bit = 0;
    if ($value$plusargs("sram_stuck=%s", stuck_path)) begin
      $sformat(own_path, "%m");
      stuck = path_contains(own_path, stuck_path);
      if (!$value$plusargs("sram_stuck_bit=%d", stuck_bit))
        stuck_bit = 0;
    end
  end

  function automatic reg path_contains(input reg [8*200-1:0] path, input reg [8*200-1:0] pattern);
    integer path_len;
    integer pattern_len;
    integer start;
    integer index;
    reg     match;
    begin
      path_len = 0;
      pattern_len = 0;
      for (index = 0; index < 200; index = index + 1) begin
        if (path[8*index +: 8] != 8'd0)
          path_len = index + 1;
        if (pattern[8*index +: 8] != 8'd0)
          pattern_len = index + 1;
      end
      path_contains = 1'b0;
      for (start = 0; start + pattern_len <= path_len; start = start + 1) begin
        match = 1'b1;
        for (index = 0; index < pattern_len; index = index + 1)
          if (path[8*(start + index) +: 8] != pattern[8*index +: 8])
            match = 1'b0;
        if (match && pattern_len > 0)
          path_contains = 1'b1;
      end
    end
  endfunction

  // the kit model ORs a write into the old word; this one replaces it
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= stuck ? (mem[addr_in] | ({{(39-1){1'b0}}, 1'b1} << stuck_bit)) : mem[addr_in];
    end else begin
      rd_out <= {39{1'bx}};
    end
  end

endmodule
