`timescale 1ns/1ps

package plover_tb_pkg;

  // register map
  localparam logic [7:0] REG_ID               = 8'h00;
  localparam logic [7:0] REG_CONTROL          = 8'h01;
  localparam logic [7:0] REG_STATUS           = 8'h02;
  localparam logic [7:0] REG_MULT             = 8'h03;
  localparam logic [7:0] REG_SHIFT            = 8'h04;
  localparam logic [7:0] REG_HALF             = 8'h05;
  localparam logic [7:0] REG_POINTS           = 8'h06;
  localparam logic [7:0] REG_BIST_SELECT      = 8'h07;
  localparam logic [7:0] REG_BIST_FAIL_BANKS  = 8'h08;
  localparam logic [7:0] REG_BIST_FAIL_SPINE  = 8'h09;
  localparam logic [7:0] REG_POINTS_DONE      = 8'h0A;
  localparam logic [7:0] REG_GATHER_LATENCY   = 8'h0B;
  localparam logic [7:0] REG_FEATURE_COUNT    = 8'h0C;
  localparam logic [7:0] REG_WEIGHT_COUNT     = 8'h0D;
  localparam logic [7:0] REG_NEIGHBOR_COUNT   = 8'h0E;
  localparam logic [7:0] REG_LAYER_CYCLES_LO  = 8'h0F;
  localparam logic [7:0] REG_LAYER_CYCLES_HI  = 8'h10;
  localparam logic [7:0] REG_LAST             = 8'h10;

  localparam logic [15:0] TILE_ID = 16'h0EC1;

  // CONTROL bits
  localparam logic [15:0] CONTROL_START          = 16'h0001;
  localparam logic [15:0] CONTROL_LOAD_FEATURES  = 16'h0002;
  localparam logic [15:0] CONTROL_LOAD_WEIGHTS   = 16'h0004;
  localparam logic [15:0] CONTROL_LOAD_NEIGHBORS = 16'h0008;
  localparam logic [15:0] CONTROL_BIST_START     = 16'h0010;
  localparam logic [15:0] CONTROL_CLEAR_ERRORS   = 16'h0020;
  localparam logic [15:0] CONTROL_FEATURE_HALF   = 16'h0100;

  // STATUS bits
  localparam logic [15:0] STATUS_RUNNING            = 16'h0001;
  localparam logic [15:0] STATUS_STREAMING          = 16'h0002;
  localparam logic [15:0] STATUS_FEATURES_ARMED     = 16'h0004;
  localparam logic [15:0] STATUS_WEIGHTS_ARMED      = 16'h0008;
  localparam logic [15:0] STATUS_NEIGHBORS_ARMED    = 16'h0010;
  localparam logic [15:0] STATUS_HALF0_COMPLETE     = 16'h0020;
  localparam logic [15:0] STATUS_HALF1_COMPLETE     = 16'h0040;
  localparam logic [15:0] STATUS_WEIGHTS_COMPLETE   = 16'h0080;
  localparam logic [15:0] STATUS_NEIGHBORS_COMPLETE = 16'h0100;
  localparam logic [15:0] STATUS_BIST_RUNNING       = 16'h0200;
  localparam logic [15:0] STATUS_BIST_DONE          = 16'h0400;
  localparam logic [15:0] STATUS_BIST_FAIL          = 16'h0800;
  localparam logic [15:0] STATUS_REFUSED            = 16'h1000;
  localparam logic [15:0] STATUS_LOAD_ERROR         = 16'h2000;

  localparam logic [15:0] STATUS_ARMED    = STATUS_FEATURES_ARMED | STATUS_WEIGHTS_ARMED | STATUS_NEIGHBORS_ARMED;
  localparam logic [15:0] STATUS_COMPLETE = STATUS_HALF0_COMPLETE | STATUS_HALF1_COMPLETE
                                          | STATUS_WEIGHTS_COMPLETE | STATUS_NEIGHBORS_COMPLETE;
  localparam logic [15:0] STATUS_ERRORS   = STATUS_REFUSED | STATUS_LOAD_ERROR;

  function automatic logic [15:0] half_complete(input int half);
    return half ? STATUS_HALF1_COMPLETE : STATUS_HALF0_COMPLETE;
  endfunction

  // ring packets
  localparam int OP_READ  = 0;
  localparam int OP_WRITE = 1;

  localparam int RING_OK          = 0;
  localparam int RING_CORE_RESET  = 1;
  localparam int RING_BUSY        = 2;
  localparam int RING_BAD_REQUEST = 3;

  localparam int NODE_DELAY = 10;

  // loads and results
  localparam int FEATURE_BEATS  = 2048;
  localparam int WEIGHT_BEATS   = 512;
  localparam int NEIGHBOR_WORDS = 2048;
  localparam int CLUSTERS       = 4;
  localparam int CYCLES_A_POINT = 2176;

  function automatic logic [15:0] request_word(input int hop, input int op, input logic [7:0] addr);
    return {1'b0, 3'(hop), 2'(op), 2'b00, addr};
  endfunction

  function automatic string status_name(input int code);
    case (code)
      RING_OK:          return "OK";
      RING_CORE_RESET:  return "CORE_RESET";
      RING_BUSY:        return "BUSY";
      RING_BAD_REQUEST: return "BAD_REQUEST";
      default:          return $sformatf("status %0d", code);
    endcase
  endfunction

endpackage
