package rps_pkg;

  // sizing
  parameter int CONTEXTS = 512;
  parameter int CTX_BITS = 10;
  parameter int CTX_MACROS = CONTEXTS / 256;
  parameter int FLOWS = 256;
  parameter int SLOTS = 256;
  parameter int SLICES = 4;
  parameter int PEERS = 1024;
  parameter int SKID_DEPTH = 6;

  // top descriptor, 128 bits
  parameter int DESC_ADDR_LSB = 0;
  parameter int DESC_LEN_LSB = 56;
  parameter int DESC_PEER_LSB = 88;
  parameter int DESC_FLOW_LSB = 98;

  // slice descriptor, 106 bits: address, length, peer, local flow
  parameter int SDESC_BITS = 106;

  // get, 96 bits at the top and 90 bits at the slice
  parameter int GET_BITS = 96;
  parameter int SGET_BITS = 90;
  parameter int GET_ADDR_LSB = 0;
  parameter int GET_LEN_LSB = 56;
  parameter int GET_PEER_LSB = 69;
  parameter int GET_SLICE_LSB = 79;
  parameter int GET_CTX_LSB = 81;
  parameter int GET_LAST_BIT = 91;
  parameter int SGET_CTX_LSB = 79;
  parameter int SGET_LAST_BIT = 89;

  // completion, 32 bits
  parameter int CPL_PEER_LSB = 0;
  parameter int CPL_CREDIT_LSB = 10;

  parameter int MAX_GET_BYTES = 4096;

  // slice configuration space, word addresses
  parameter int CFG_ADDR_BITS = 9;
  parameter logic [8:0] CFG_FLOW_BASE = 9'h000;
  parameter logic [8:0] CFG_DROPPED = 9'h100;
  parameter logic [8:0] CFG_STATUS = 9'h101;

  typedef struct packed {
    logic [7:0]  flow;
    logic [9:0]  peer;
    logic [31:0] length;
    logic [55:0] addr;
  } slice_desc_t;

  typedef struct packed {
    logic        last;
    logic [9:0]  context_index;
    logic [9:0]  peer;
    logic [12:0] length;
    logic [55:0] addr;
  } slice_get_t;

  // slot of a 24-bit finish time
  function automatic logic [7:0] slot_of(input logic [23:0] finish);
    return finish[19:12];
  endfunction

  function automatic logic [1:0] slice_of(input logic [9:0] flow);
    return flow[1:0] ^ flow[3:2] ^ flow[5:4] ^ flow[7:6] ^ flow[9:8];
  endfunction

  // transfer context word
  typedef struct packed {
    logic        joined;
    logic        fresh;
    logic [9:0]  flow_link;
    logic [9:0]  link;
    logic [7:0]  flow;
    logic [9:0]  peer;
    logic [31:0] remaining;
    logic [55:0] addr;
  } ctx_word_t;

  // one slot of a slot-head word, two slots per word in 32-bit halves
  typedef struct packed {
    logic [9:0]  count;
    logic [9:0]  head;
  } slot_entry_t;

  typedef struct packed {
    logic [7:0]  inverse_weight;
    logic [23:0] finish;
  } flow_word_t;

  // each bit looks at all lower bits at once, so that the depth is logarithmic
  function automatic logic [15:0] lowest_one16(input logic [15:0] bits);
    logic [15:0] first;
    for (int i = 0; i < 16; i++) begin
      first[i] = bits[i] && (bits & 16'((1 << i) - 1)) == '0;
    end
    return first;
  endfunction

  function automatic logic [3:0] encode16(input logic [15:0] one_hot);
    logic [3:0] index;
    for (int b = 0; b < 4; b++) begin
      index[b] = 1'b0;
      for (int i = 0; i < 16; i++) begin
        if (((i >> b) & 1) == 1) begin
          index[b] = index[b] | one_hot[i];
        end
      end
    end
    return index;
  endfunction

  // top credit store; peers are interleaved over the banks by their low bits
  parameter int CREDIT_BANKS = 4;
  parameter int CACHE_LINES = 8;
  parameter int CPL_QUEUE_DEPTH = 4;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] bank_of(input logic [9:0] peer);
    return peer[1:0];
  endfunction

  function automatic logic [7:0] bank_word_of(input logic [9:0] peer);
    return peer[9:2];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [7:0] lowest_one8(input logic [7:0] bits);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [2:0] encode8(input logic [7:0] one_hot);
    logic [2:0] index;
    for (int b = 0; b < 3; b++) begin
      index[b] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        if (((i >> b) & 1) == 1) begin
          index[b] = index[b] | one_hot[i];
        end
      end
    end
    return index;
  endfunction

  // first requester at or after start, in rotating order
  function automatic logic [1:0] round_robin4(input logic [3:0] request, input logic [1:0] start);
    logic [1:0] winner;
    logic       found;
    winner = start;
    found = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (!found && request[2'(start + 2'(k))]) begin
        winner = 2'(start + 2'(k));
        found = 1'b1;
      end
    end
    return winner;
  endfunction

  // packet-domain register groups behind the AHB-Lite slave
  parameter logic [1:0] REG_DROPPED = 2'd0;
  parameter logic [1:0] REG_FLOW_WEIGHT = 2'd1;
  parameter logic [1:0] REG_PEER_CREDIT = 2'd2;

endpackage
