module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0] addr_in,
  input  wire        we_in,
  input  wire [127:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [127:0] mem [0:255];

  // optional stuck-at-one bit for the BIST fault run: +sram_stuck=<instance path text, one '*' allowed>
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

  function automatic integer text_length(input reg [8*200-1:0] text);
    integer index;
    begin
      text_length = 0;
      for (index = 0; index < 200; index = index + 1)
        if (text[8*index +: 8] != 8'd0)
          text_length = index + 1;
    end
  endfunction

  // position of the first match of pattern characters [first, last) at or after from, or -1
  function automatic integer find_text(input reg [8*200-1:0] path, input integer path_len,
                                       input reg [8*200-1:0] pattern, input integer pattern_len,
                                       input integer first, input integer last, input integer from);
    integer start;
    integer index;
    reg     match;
    begin
      find_text = -1;
      for (start = from; start + (last - first) <= path_len && find_text < 0; start = start + 1) begin
        match = 1'b1;
        for (index = 0; index < last - first; index = index + 1)
          if (path[8*(path_len - 1 - start - index) +: 8] != pattern[8*(pattern_len - 1 - first - index) +: 8])
            match = 1'b0;
        if (match)
          find_text = start;
      end
    end
  endfunction

  // a '*' in the pattern stands for any text, so that one pattern finds the instance in the RTL and in a
  // flattened netlist, whose instance names carry the hierarchy
  function automatic reg path_contains(input reg [8*200-1:0] path, input reg [8*200-1:0] pattern);
    integer path_len;
    integer pattern_len;
    integer star;
    integer index;
    integer head;
    begin
      path_len = text_length(path);
      pattern_len = text_length(pattern);
      star = pattern_len;
      for (index = pattern_len - 1; index >= 0; index = index - 1)
        if (pattern[8*(pattern_len - 1 - index) +: 8] == "*")
          star = index;
      head = find_text(path, path_len, pattern, pattern_len, 0, star, 0);
      if (pattern_len == 0 || head < 0)
        path_contains = 1'b0;
      else if (star == pattern_len)
        path_contains = 1'b1;
      else
        path_contains = find_text(path, path_len, pattern, pattern_len, star + 1, pattern_len, head + star) >= 0;
    end
  endfunction

  // the kit model ORs a write into the old word; this one replaces it
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= stuck ? (mem[addr_in] | ({{(128-1){1'b0}}, 1'b1} << stuck_bit)) : mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
