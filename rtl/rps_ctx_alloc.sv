module rps_ctx_alloc
  import rps_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       allocate_transfer,
  input  logic [9:0]                 transfer_index,
  input  logic                       allocate_reserve,
  input  logic [9:0]                 reserve_index,
  input  logic                       allocate_move,
  input  logic [9:0]                 move_index,

  input  logic                       release_head,
  input  logic [9:0]                 head_index,
  input  logic                       release_next,
  input  logic [9:0]                 next_index,

  output logic [CTX_MACROS-1:0]      has_one,
  output logic [CTX_MACROS-1:0]      has_two,
  output logic [CTX_MACROS-1:0][9:0] lowest,
  output logic [CTX_MACROS-1:0][9:0] highest,
  output logic [CTX_MACROS-1:0]      has_high,
  output logic [CTX_MACROS-1:0]      has_free,
  output logic [CTX_MACROS-1:0]      has_pair,
  output logic                       move_room
);

  logic [CONTEXTS-1:0] free;

  logic [CTX_MACROS-1:0]      found_low;
  logic [CTX_MACROS-1:0][7:0] index_low;
  logic [CTX_MACROS-1:0][7:0] index_high;
  logic [CTX_MACROS-1:0]      any_q;
  logic [CTX_MACROS-1:0]      two_q;
  logic [CTX_MACROS-1:0]      low_taken_q;
  logic [CTX_MACROS-1:0]      high_taken_q;
  logic [CTX_MACROS-1:0]      high_usable;
  logic [CTX_MACROS-1:0]      two_usable;
  logic                       upper_free;

  logic [CONTEXTS-1:0]        transfer_hot;
  logic [CONTEXTS-1:0]        reserve_hot;
  logic [CONTEXTS-1:0]        move_hot;
  logic [CONTEXTS-1:0]        head_hot;
  logic [CONTEXTS-1:0]        next_hot;

  // one-hot context select, predecoded in two halves of five bits
  function automatic logic [CONTEXTS-1:0] decode(input logic [9:0] index);
    logic [31:0] high;
    logic [31:0] low;
    for (int i = 0; i < 32; i++) begin
      high[i] = index[9:5] == 5'(i);
      low[i] = index[4:0] == 5'(i);
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      decode[c] = high[c / 32] && low[c % 32];
    end
  endfunction

  assign transfer_hot = decode(transfer_index);
  assign reserve_hot = decode(reserve_index);
  assign move_hot = decode(move_index);
  assign head_hot = decode(head_index);
  assign next_hot = decode(next_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
    end else begin
      free <= (free & ~({CONTEXTS{allocate_transfer}} & transfer_hot) & ~({CONTEXTS{allocate_reserve}} & reserve_hot)
               & ~({CONTEXTS{allocate_move}} & move_hot))
              | ({CONTEXTS{release_head}} & head_hot) | ({CONTEXTS{release_next}} & next_hot);
    end
  end

  // lowest and highest free context of each macro, one cycle behind the bitmap
  for (genvar m = 0; m < CTX_MACROS; m++) begin : g_macro
    logic [255:0] free_reversed;
    logic         found_high;
    logic [7:0]   reversed_index;

    always_comb begin
      for (int i = 0; i < 256; i++) begin
        free_reversed[i] = free[256*m + 255 - i];
      end
    end

    rps_first_one u_low (
      .bits  (free[256*m +: 256]),
      .found (found_low[m]),
      .index (index_low[m])
    );

    rps_first_one u_high (
      .bits  (free_reversed),
      .found (found_high),
      .index (reversed_index)
    );

    assign index_high[m] = ~reversed_index;

    always_ff @(posedge clk) begin
      lowest[m] <= {2'(m), index_low[m]};
      highest[m] <= {2'(m), index_high[m]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        any_q[m] <= 1'b0;
        two_q[m] <= 1'b0;
      end else begin
        any_q[m] <= found_low[m];
        two_q[m] <= found_high && index_low[m] != index_high[m];
      end
    end

    // a candidate that is allocated in this cycle is still in the registers in the next
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low_taken_q[m] <= 1'b0;
        high_taken_q[m] <= 1'b0;
      end else begin
        low_taken_q[m] <= (allocate_transfer && transfer_index == {2'(m), index_low[m]})
                          || (allocate_reserve && reserve_index == {2'(m), index_low[m]})
                          || (allocate_move && move_index == {2'(m), index_low[m]});
        high_taken_q[m] <= (allocate_transfer && transfer_index == {2'(m), index_high[m]})
                           || (allocate_reserve && reserve_index == {2'(m), index_high[m]})
                           || (allocate_move && move_index == {2'(m), index_high[m]});
      end
    end
  end

  // the top free context of the lowest macro is kept for moves while that macro has two
  // free contexts and a higher macro has one, and descriptors do not take it meanwhile
  always_comb begin
    upper_free = 1'b0;
    for (int m = 1; m < CTX_MACROS; m++) begin
      upper_free = upper_free || any_q[m];
    end
  end

  assign move_room = upper_free && two_q[0] && !high_taken_q[0];

  always_comb begin
    for (int m = 0; m < CTX_MACROS; m++) begin
      high_usable[m] = any_q[m] && !high_taken_q[m];
      two_usable[m] = two_q[m] && !low_taken_q[m] && !high_taken_q[m];
    end
    high_usable[0] = high_usable[0] && !move_room;
    two_usable[0] = two_usable[0] && !move_room;
  end

  assign has_free = any_q;
  assign has_pair = two_q;
  assign has_one = any_q & ~low_taken_q;
  assign has_high = high_usable;
  assign has_two = two_usable;

  allocation_of_free_context: assert property (@(posedge clk) disable iff (!rst_n)
    (!allocate_transfer || (free & transfer_hot) != '0) && (!allocate_reserve || (free & reserve_hot) != '0)
    && (!allocate_move || (free & move_hot) != '0));

  distinct_allocations: assert property (@(posedge clk) disable iff (!rst_n)
    !(allocate_move && ((allocate_transfer && move_index == transfer_index) || (allocate_reserve && move_index == reserve_index))));

  release_of_used_context: assert property (@(posedge clk) disable iff (!rst_n)
    (!release_head || (free & head_hot) == '0) && (!release_next || (free & next_hot) == '0));

endmodule
