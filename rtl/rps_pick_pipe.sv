module rps_pick_pipe
  import rps_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  input  logic                          sweep_active,
  input  logic                          sweep_done,
  input  logic [7:0]                    sweep_index,
  input  logic                          cfg_hold,
  output logic                          pipe_empty,

  output logic                          even,
  input  logic                          cal_found,
  input  logic [7:0]                    cal_slot,
  input  logic [11:0]                   virtual_time,
  output logic                          occupancy_valid,
  output logic [7:0]                    occupancy_slot,
  output logic                          occupancy_value,
  output logic [15:0]                   insert_group,
  output logic [15:0]                   insert_offset,
  output logic                          time_hold,

  output logic [7:0]                    pick_flow,
  input  logic                          pick_stale,
  output logic                          release_flow_valid,
  output logic                          age_clear,
  output logic [7:0]                    age_clear_flow,

  output logic [9:0]                    next_lookup,
  output logic [7:0]                    early_flow,
  input  logic [9:0]                    early_reserve,
  output logic                          release_head,
  output logic [9:0]                    release_head_index,
  output logic                          release_next,
  input  logic                          move_room,
  input  logic [9:0]                    move_candidate,
  output logic                          move,
  output logic [9:0]                    move_index,

  input  logic                          desc_pseudo_ready,
  input  logic                          desc_hold,
  output logic [CTX_MACROS-1:0]         join_allowed,
  input  logic                          join_possible,
  input  logic [9:0]                    join_transfer,
  input  logic [9:0]                    join_reserve,
  output logic                          join_commit,
  input  logic                          desc_write_request,
  input  logic [9:0]                    desc_write_transfer,
  input  logic [9:0]                    desc_write_reserve,
  output logic                          desc_write_grant,
  input  slice_desc_t                   staged,

  output logic [CTX_MACROS-1:0]         ctx_enable,
  output logic [CTX_MACROS-1:0]         ctx_write,
  output logic [CTX_MACROS-1:0][7:0]    ctx_addr,
  output ctx_word_t [CTX_MACROS-1:0]    ctx_wdata,
  input  ctx_word_t [CTX_MACROS-1:0]    ctx_rdata,

  output logic                          slot_read,
  output logic [6:0]                    slot_read_addr,
  input  logic [63:0]                   slot_read_data,
  output logic                          slot_write,
  output logic [6:0]                    slot_write_addr,
  output logic [63:0]                   slot_write_data,
  output logic [63:0]                   slot_write_mask,

  output logic                          flow_read,
  output logic                          flow_write,
  output logic [7:0]                    flow_addr,
  output flow_word_t                    flow_wdata,
  input  flow_word_t                    flow_rdata,

  output logic                          get_valid,
  output slice_get_t                    get_data,
  input  logic                          get_credit
);

  // stage registers, named after the stage that uses them
  logic        p1_real;
  logic        p1_pseudo;
  logic [7:0]  p1_slot;

  logic        p2_real;
  logic        p2_pseudo;
  logic        p2_join;
  logic [7:0]  p2_slot;
  logic [3:0]  p2_lap;
  logic [9:0]  p2_head;
  logic [9:0]  p2_count;
  logic [9:0]  p2_transfer;
  logic [9:0]  p2_reserve;

  logic        p3_real;
  logic        p3_pseudo;
  logic        p3_merged;
  logic [7:0]  p3_slot;
  logic [3:0]  p3_lap;
  logic [9:0]  p3_head;
  logic [9:0]  p3_count;
  logic [9:0]  p3_successor;
  logic        p3_small;
  logic        p3_next_read;
  logic [9:0]  p3_reserve;
  logic        p3_next_asked;
  logic        p3_next_written;
  ctx_word_t   p3_word;

  logic        p4_valid;
  logic        p4_link;
  logic        p4_activate;
  logic        p4_relocate;
  logic        p4_shift;
  logic [9:0]  p4_shift_target;
  logic        p4_next_in_word;
  logic        p4_next_read;
  logic        p4_unlink;
  logic [9:0]  p4_head;
  logic [9:0]  p4_next;
  logic [7:0]  p4_flow;
  logic [23:0] p4_base;
  logic        p4_get;
  logic [16:0] p4_product_low;
  logic [16:0] p4_product_high;
  logic [7:0]  p4_weight;
  logic [7:0]  p4_slot;
  logic [9:0]  p4_unlink_head;
  logic [9:0]  p4_unlink_count;

  logic        p5_valid;
  logic        p5_link;
  logic        p5_read_late;
  logic        p5_read_pending;
  logic        p5_activate;
  logic [9:0]  p5_target;
  logic [9:0]  p5_next;
  logic [7:0]  p5_flow;
  logic [23:0] p5_finish;
  logic [21:0] p5_advances;
  logic [7:0]  p5_slot;
  logic [7:0]  reach;
  logic [7:0]  p5_weight;

  logic        p6_link;
  logic        p6_direct;
  logic        p6_activate;
  logic [9:0]  p6_target;
  logic [1:0]  p6_next_macro;
  logic [7:0]  p6_slot;
  logic [15:0] p6_group;
  logic [15:0] p6_offset;

  ctx_word_t   link_word;

  logic        last_link_valid;
  logic [7:0]  last_link_slot;
  logic [9:0]  last_link_head;
  logic [9:0]  last_link_count;

  logic [2:0]  credit;
  logic        credit_return;

  // P0 pick
  logic        real_start;
  logic        pseudo_start;
  logic        activation_hold;
  logic        start_blocked;
  logic [7:0]  start_slot;

  // P1 head
  logic        p1_valid;
  slot_entry_t entry1;
  logic [9:0]  head1;
  logic [9:0]  count1;
  logic        join1;
  logic        single1;
  logic [9:0]  count_after1;
  logic [3:0]  lap1;

  // P2 context
  ctx_word_t   data2;
  logic        small2;
  logic [9:0]  successor2;
  logic        merge2;

  // P3 flow
  logic        p3_write;
  logic        filled3;
  logic        next_filled3;
  logic        next_waiting3;
  logic [11:0] slot_distance3;
  logic        use_finish3;
  logic        keep_lag3;
  logic        ahead3;
  logic        get3;
  logic        placement3;
  logic        final3;
  logic        activate3;
  logic        fill_next3;
  logic        relocate3;
  logic        shift_ready3;
  logic        shift3;
  logic        move3;
  logic [9:0]  dest3;
  logic        idle3;
  logic [12:0] length3;
  logic [12:0] charge3;
  logic [23:0] base3;
  ctx_word_t   advanced3;

  // P4 multiply
  logic [23:0] finish4;
  logic [20:0] advance4;
  logic        load4;

  // P5 slot
  logic        behind5;
  logic [11:0] distance5;
  logic        far5;
  logic [7:0]  moved5;
  logic [7:0]  reach_left5;
  logic [7:0]  allowance5;
  logic [23:0] lag5;
  logic [23:0] excess5;
  logic        lag_over5;
  logic [7:0]  target_slot5;
  logic [23:0] finish5;

  // P6 link
  slot_entry_t entry6;
  logic [9:0]  count6;
  logic [9:0]  link6;
  ctx_word_t   word6;

  // context macro accesses
  logic [CTX_MACROS-1:0] read1;
  logic [CTX_MACROS-1:0] write1;
  logic [CTX_MACROS-1:0] want2;
  logic [CTX_MACROS-1:0] read2;
  logic [CTX_MACROS-1:0] read3;
  logic [CTX_MACROS-1:0] want3;
  logic [CTX_MACROS-1:0] read5;
  logic [CTX_MACROS-1:0] write2;
  logic [CTX_MACROS-1:0] want4;
  logic [CTX_MACROS-1:0] read4;
  logic [CTX_MACROS-1:0] write6;
  logic [CTX_MACROS-1:0] write_desc;
  logic [CTX_MACROS-1:0] taken;
  ctx_word_t             desc_word;

  logic p2_clk;
  logic p3_clk;
  logic word_clk;
  logic p4_clk;
  logic p5_clk;
  logic p6_clk;
  logic link_clk;
  logic last_link_clk;
  logic get_clk;

  // an increment whose carries look at all lower bits at once
  function automatic logic [9:0] increment(input logic [9:0] count);
    logic [9:0] sum;
    for (int i = 0; i < 10; i++) begin
      sum[i] = count[i] ^ ((count & 10'((1 << i) - 1)) == 10'((1 << i) - 1));
    end
    return sum;
  endfunction

  function automatic logic beyond_calendar(input logic [11:0] time_slot, input logic [11:0] reference);
    return 12'(time_slot - reference) > 12'd255;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even <= 1'b1;
    end else begin
      even <= !even;
    end
  end

  // P0 starts a pick, or lets a waiting descriptor take the frame alone. The calendar
  // search shows slot V when it finds nothing, so that only registered conditions
  // select between the search and V on the way to the slot-head read address.
  assign activation_hold = |want4 && !(|read4);
  assign start_blocked = (credit == 3'd0 && !credit_return) || cfg_hold || desc_hold || activation_hold;
  assign real_start = even && sweep_done && cal_found && !start_blocked;
  assign pseudo_start = even && sweep_done && !real_start && desc_pseudo_ready && !activation_hold;
  assign start_slot = (start_blocked && desc_pseudo_ready) ? virtual_time[7:0] : cal_slot;
  assign time_hold = pseudo_start;

  assign slot_read = even || p5_link;
  assign slot_read_addr = p5_link ? target_slot5[7:1] : start_slot[7:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_real <= 1'b0;
      p1_pseudo <= 1'b0;
    end else begin
      p1_real <= real_start;
      p1_pseudo <= pseudo_start;
    end
  end

  always_ff @(posedge clk) begin
    if (even) begin
      p1_slot <= start_slot;
    end
  end

  // P1 head and count of the slot, corrected by the writes that the read missed
  assign p1_valid = p1_real || p1_pseudo;
  assign entry1 = p1_slot[0] ? slot_read_data[51:32] : slot_read_data[19:0];
  assign p3_write = (p3_real || p3_pseudo) && !p3_merged;

  always_comb begin
    if (p3_write && p3_slot == p1_slot) begin
      head1 = p3_successor;
      count1 = p3_count;
      single1 = p3_count == 10'd1;
    end else if (last_link_valid && last_link_slot == p1_slot) begin
      head1 = last_link_head;
      count1 = last_link_count;
      single1 = last_link_count == 10'd1;
    end else begin
      head1 = entry1.head;
      count1 = entry1.count;
      single1 = entry1.count == 10'd1;
    end
  end

  // A joining transfer avoids the macro that P6 writes in the next cycle, and the macro of
  // an activation read that P2 could not make when the next context is filled or a
  // descriptor asks to fill it. A flow's next context holds a transfer exactly when it is
  // no longer the flow's reserve, which P2 reads, so that only registers meet at P3.
  assign filled3 = |(p3_word.flow_link ^ p3_reserve);
  assign next_filled3 = filled3 || p3_next_written;
  assign next_waiting3 = filled3 || p3_next_asked || (desc_write_request && desc_write_transfer == p3_word.flow_link);

  always_comb begin
    for (int m = 0; m < CTX_MACROS; m++) begin
      join_allowed[m] = p1_pseudo || !((p5_link && p5_target[9:8] == 2'(m))
                                      || (p3_real && p3_small && !p3_next_read && next_waiting3
                                          && p3_word.flow_link[9:8] == 2'(m)));
    end
  end

  assign join1 = p1_valid && join_possible;
  assign join_commit = join1;
  assign count_after1 = count1 - 10'(p1_real) + 10'(join1);
  assign lap1 = virtual_time[11:8];

  // a pick that takes the last transfer clears the slot, a descriptor taking a frame alone sets it
  assign occupancy_valid = p1_pseudo || (p1_real && !join1 && single1);
  assign occupancy_slot = p1_slot;
  assign occupancy_value = p1_pseudo;

  rps_clock_gate u_p2_gate (
    .clk       (clk),
    .enable    (p1_valid),
    .test_mode (test_mode),
    .gated_clk (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_slot <= p1_slot;
    p2_lap <= lap1;
    p2_head <= head1;
    p2_count <= count_after1;
    p2_transfer <= join_transfer;
    p2_reserve <= join_reserve;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_real <= 1'b0;
      p2_pseudo <= 1'b0;
      p2_join <= 1'b0;
    end else begin
      p2_real <= p1_real;
      p2_pseudo <= p1_pseudo;
      p2_join <= join1;
    end
  end

  // P2 context of the head, and the successor that the unlink leaves at the head
  assign data2 = ctx_rdata[p2_head[9:8]];
  assign successor2 = p2_join ? p2_transfer : (p2_real ? data2.link : p2_head);
  assign merge2 = p6_link && (p2_real || p2_pseudo) && p6_slot == p2_slot;
  assign small2 = data2.remaining <= 32'(MAX_GET_BYTES);

  // reserve of the picked transfer's flow, for the lookup of its next context at P3
  assign early_flow = data2.flow;

  rps_clock_gate u_p3_gate (
    .clk       (clk),
    .enable    (p2_real || p2_pseudo),
    .test_mode (test_mode),
    .gated_clk (p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    p3_slot <= p2_slot;
    p3_lap <= p2_lap;
    p3_head <= p2_head;
    p3_count <= p2_count;
    p3_successor <= successor2;
    p3_small <= small2;
    p3_reserve <= early_reserve;
    p3_next_asked <= desc_write_request && desc_write_transfer == data2.flow_link;
    p3_next_written <= desc_write_grant && desc_write_transfer == data2.flow_link;
  end

  // the context word waits here for P4. At the end of P3 a get advances it, or the next
  // transfer of the flow replaces it when that was read at P2 and is activated.
  rps_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (p2_real || get3),
    .test_mode (test_mode),
    .gated_clk (word_clk)
  );

  // only a get that is not the final one needs the advanced word, and it moves by exactly 4 KB
  always_comb begin
    advanced3 = p3_word;
    advanced3.addr[55:12] = p3_word.addr[55:12] + 44'd1;
    advanced3.remaining[31:12] = p3_word.remaining[31:12] - 20'd1;
  end

  // the selection looks only at registers: the get decision gates the clock instead, and
  // a final get that activates nothing leaves a word that no one reads
  always_ff @(posedge word_clk) begin
    if (p2_real) begin
      p3_word <= data2;
    end else if (p3_next_read && p3_small) begin
      p3_word <= ctx_rdata[p3_word.flow_link[9:8]];
    end else begin
      p3_word <= advanced3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_real <= 1'b0;
      p3_pseudo <= 1'b0;
      p3_merged <= 1'b0;
      p3_next_read <= 1'b0;
    end else begin
      p3_real <= p2_real;
      p3_pseudo <= p2_pseudo;
      p3_merged <= merge2;
      p3_next_read <= |read2;
    end
  end

  // P3 placement or get, against the time of the pick's own slot
  assign slot_distance3 = flow_rdata.finish[23:12] - {p3_lap, p3_slot};
  assign use_finish3 = !pick_stale && !slot_distance3[11];
  // A joined transfer keeps at most one slot of the lag that its flow had when it went
  // idle. A flow that stays backlogged counts every charge from its own finish time, and
  // its lag is bounded at P5 instead.
  assign keep_lag3 = !pick_stale && (!slot_distance3[11] || slot_distance3 == 12'hFFF || !p3_word.joined);
  assign ahead3 = use_finish3 && slot_distance3 != '0;
  assign get3 = p3_real && !ahead3;
  assign placement3 = p3_real && ahead3;
  assign final3 = get3 && p3_small;
  // a descriptor that fills the next context in this cycle is activated like a waiting one,
  // but its word is read again at P4 because the read at P2 came before the write
  assign fill_next3 = desc_write_grant && desc_write_transfer == p3_word.flow_link;
  assign activate3 = final3 && (next_filled3 || fill_next3);
  assign idle3 = final3 && !next_filled3 && !fill_next3;
  assign length3 = p3_small ? p3_word.remaining[12:0] : 13'(MAX_GET_BYTES);
  assign charge3 = length3;
  assign base3 = keep_lag3 ? flow_rdata.finish : {p3_lap, p3_slot, 12'd0};

  assign pick_flow = p3_word.flow;
  assign next_lookup = p3_word.flow_link;
  assign release_flow_valid = idle3;
  // An activated transfer moves into the lower macro of the two contexts and frees the
  // other. When both lie above the lowest macro, it takes the move candidate there and
  // frees both, so that single-get transfers do not keep their successors up there.
  assign relocate3 = p3_word.flow_link[9:8] >= p3_head[9:8];
  assign shift_ready3 = p3_small && p3_head[9:8] != 2'd0 && p3_word.flow_link[9:8] != 2'd0 && move_room;
  assign shift3 = activate3 && shift_ready3;
  assign release_head = idle3 || (activate3 && (!relocate3 || shift_ready3)) || move3;
  assign release_head_index = p3_head;
  assign release_next = idle3 || (activate3 && (relocate3 || shift_ready3));

  // a transfer that has not yet been picked moves from a higher macro into the top free
  // context of the lowest one, which holds the calendar transfers
  assign move3 = p3_real && p3_word.fresh && !p3_small && p3_head[9:8] != 2'd0 && move_room;
  assign dest3 = move3 ? move_candidate : p3_head;
  assign move = move3 || shift3;
  assign move_index = move_candidate;

  rps_clock_gate u_p4_gate (
    .clk       (clk),
    .enable    (p3_real || p3_pseudo),
    .test_mode (test_mode),
    .gated_clk (p4_clk)
  );

  always_ff @(posedge p4_clk) begin
    p4_head <= dest3;
    p4_shift_target <= move_candidate;
    p4_next <= p3_word.flow_link;
    p4_flow <= p3_word.flow;
    p4_base <= base3;
    p4_get <= get3;
    p4_product_low <= charge3 * flow_rdata.inverse_weight[3:0];
    p4_product_high <= charge3 * flow_rdata.inverse_weight[7:4];
    p4_weight <= flow_rdata.inverse_weight;
    p4_slot <= p3_slot;
    p4_unlink_head <= p3_successor;
    p4_unlink_count <= p3_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
      p4_link <= 1'b0;
      p4_activate <= 1'b0;
      p4_relocate <= 1'b0;
      p4_shift <= 1'b0;
      p4_next_in_word <= 1'b0;
      p4_next_read <= 1'b0;
      p4_unlink <= 1'b0;
    end else begin
      p4_valid <= p3_real;
      p4_link <= p3_real && (!final3 || activate3);
      p4_activate <= activate3;
      p4_relocate <= relocate3;
      p4_shift <= shift3;
      p4_next_in_word <= p3_next_read && activate3 && !fill_next3;
      p4_next_read <= |read3;
      p4_unlink <= p3_write;
    end
  end

  // get output register
  rps_clock_gate u_get_gate (
    .clk       (clk),
    .enable    (get3),
    .test_mode (test_mode),
    .gated_clk (get_clk)
  );

  always_ff @(posedge get_clk) begin
    get_data.last <= final3;
    get_data.context_index <= dest3;
    get_data.peer <= p3_word.peer;
    get_data.length <= length3;
    get_data.addr <= p3_word.addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      get_valid <= 1'b0;
    end else begin
      get_valid <= get3;
    end
  end

  // Skid credit, taken at P0 and returned by the top or by a pick without a get. A credit
  // still in the return register may start a pick, so that the credit loop is a cycle
  // shorter. Without that, six entries leave the slice that loses the merge one cycle of slack.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 3'(SKID_DEPTH);
      credit_return <= 1'b0;
    end else begin
      credit <= credit - 3'(real_start) + 3'(credit_return) + 3'(placement3);
      credit_return <= get_credit;
    end
  end

  // P4 new finish time. The product of charge and inverse weight is formed at P3 in two
  // halves, so that only the addition is left for this cycle.
  assign finish4 = p4_base + 24'({17{p4_get}} & p4_product_low) + 24'({21{p4_get}} & {p4_product_high, 4'd0});

  assign advance4 = 21'({17{p4_get}} & p4_product_low) + 21'({21{p4_get}} & {p4_product_high, 4'd0});

  assign load4 = p4_link && (!p4_activate || p4_next_in_word || p4_next_read);

  rps_clock_gate u_link_gate (
    .clk       (clk),
    .enable    (load4 || p5_read_late),
    .test_mode (test_mode),
    .gated_clk (link_clk)
  );

  always_ff @(posedge link_clk) begin
    if (p5_read_late) begin
      link_word <= ctx_rdata[p5_next[9:8]];
    end else if (p4_activate && p4_next_read) begin
      link_word <= ctx_rdata[p4_next[9:8]];
    end else begin
      link_word <= p3_word;
    end
  end

  rps_clock_gate u_p5_gate (
    .clk       (clk),
    .enable    (p4_valid),
    .test_mode (test_mode),
    .gated_clk (p5_clk)
  );

  always_ff @(posedge p5_clk) begin
    if (p4_shift) begin
      p5_target <= p4_shift_target;
    end else if (p4_activate && !p4_relocate) begin
      p5_target <= p4_next;
    end else begin
      p5_target <= p4_head;
    end
    p5_next <= p4_next;
    p5_flow <= p4_flow;
    p5_finish <= finish4;
    p5_advances <= {advance4, 1'b0};
    p5_slot <= p4_slot;
    p5_weight <= p4_weight;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p5_valid <= 1'b0;
      p5_link <= 1'b0;
      p5_read_late <= 1'b0;
      p5_read_pending <= 1'b0;
      p5_activate <= 1'b0;
    end else begin
      p5_valid <= p4_valid;
      p5_link <= p4_link;
      p5_read_late <= |read4;
      p5_read_pending <= activation_hold;
      p5_activate <= p4_activate;
    end
  end

  // P5 flow write-back and new slot, parked at V + 255 when further. V may have passed
  // the pick's own slot, so a finish time behind V is linked into slot V. A linked flow
  // keeps a lag of up to two of its advances and the allowance, the larger of the slots
  // that V moved while its transfer was away and the reach. A flow held at one frame in
  // three thus keeps no more lag than that to spend once it drops below the limit. A
  // flow that goes idle keeps at most one slot, raised to the start of slot V - 1.
  assign distance5 = p5_finish[23:12] - virtual_time;
  assign behind5 = distance5 > 12'd2047;
  assign far5 = behind5 && distance5 != 12'hFFF;
  assign moved5 = virtual_time[7:0] - p5_slot;
  assign allowance5 = moved5 > reach ? moved5 : reach;
  assign lag5 = {virtual_time, 12'd0} - p5_finish;

  // the lag beyond the two advances is compared with both terms of the allowance, so
  // that the larger need not be chosen ahead of the compare
  assign excess5 = lag5 - 24'(p5_advances);
  assign lag_over5 = behind5 && !excess5[23] && excess5 > {4'd0, moved5, 12'd0} && excess5 > {4'd0, reach, 12'd0};

  always_comb begin
    if (p5_link) begin
      finish5 = lag_over5 ? {virtual_time - 12'(allowance5), 12'd0} - 24'(p5_advances) : p5_finish;
    end else begin
      finish5 = far5 ? {virtual_time - 12'd1, 12'd0} : p5_finish;
    end
  end

  // Reach of V, the lag that the recent moves of V leave to the flows whose transfers were
  // away. Each pick sets it to the slots that V moved while its own transfer was away when
  // that is more than the reach less those slots. It thus stays up while V waits at a slot
  // that the moved flows still have to catch up to, and falls as V moves on. A move of 256
  // slots or more in one absence reads short, which only narrows the allowance.
  assign reach_left5 = reach > moved5 ? reach - moved5 : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reach <= '0;
    end else if (p5_valid) begin
      reach <= moved5 > reach_left5 ? moved5 : reach_left5;
    end
  end

  always_comb begin
    if (behind5) begin
      target_slot5 = virtual_time[7:0];
    end else if (beyond_calendar(p5_finish[23:12], virtual_time)) begin
      target_slot5 = virtual_time[7:0] - 8'd1;
    end else begin
      target_slot5 = p5_finish[19:12];
    end
  end

  assign age_clear = p5_valid;
  assign age_clear_flow = p5_flow;

  rps_clock_gate u_p6_gate (
    .clk       (clk),
    .enable    (p5_link),
    .test_mode (test_mode),
    .gated_clk (p6_clk)
  );

  always_ff @(posedge p6_clk) begin
    p6_target <= p5_target;
    p6_next_macro <= p5_next[9:8];
    p6_slot <= target_slot5;
  end

  // the one-hot group and offset of the new slot are zero without a link, so that the
  // calendar search takes them without a qualifier
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p6_link <= 1'b0;
      p6_direct <= 1'b0;
      p6_activate <= 1'b0;
      p6_group <= '0;
      p6_offset <= '0;
    end else begin
      p6_link <= p5_link;
      p6_direct <= p5_read_pending;
      p6_activate <= p5_activate;
      for (int i = 0; i < 16; i++) begin
        p6_group[i] <= p5_link && target_slot5[7:4] == 4'(i);
        p6_offset[i] <= p5_link && target_slot5[3:0] == 4'(i);
      end
    end
  end

  // P6 link at the head of the new slot. A younger pick that unlinks the same slot hands
  // over its successor.
  assign entry6 = p6_slot[0] ? slot_read_data[51:32] : slot_read_data[19:0];

  // the slot's new count is incremented on each source ahead of the selection
  always_comb begin
    if (merge2) begin
      link6 = successor2;
      count6 = increment(p2_count);
    end else if (p4_unlink && p4_slot == p6_slot) begin
      link6 = p4_unlink_head;
      count6 = increment(p4_unlink_count);
    end else begin
      link6 = entry6.head;
      count6 = increment(entry6.count);
    end

    word6 = p6_direct ? ctx_rdata[p6_next_macro] : link_word;
    word6.link = link6;
    word6.joined = 1'b0;
    word6.fresh = word6.fresh && p6_activate;
  end

  assign insert_group = p6_group;
  assign insert_offset = p6_offset;

  rps_clock_gate u_last_link_gate (
    .clk       (clk),
    .enable    (p6_link),
    .test_mode (test_mode),
    .gated_clk (last_link_clk)
  );

  always_ff @(posedge last_link_clk) begin
    last_link_slot <= p6_slot;
    last_link_head <= p6_target;
    last_link_count <= count6;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_link_valid <= 1'b0;
    end else begin
      last_link_valid <= p6_link;
    end
  end

  // slot-head write port
  always_comb begin
    slot_entry_t entry;
    logic [7:0] slot;

    entry = '0;
    slot = '0;
    if (p3_write) begin
      slot = p3_slot;
      entry.head = p3_successor;
      entry.count = p3_count;
    end else begin
      slot = p6_slot;
      entry.head = p6_target;
      entry.count = count6;
    end

    if (sweep_active) begin
      slot_write = !sweep_index[7];
      slot_write_addr = sweep_index[6:0];
      slot_write_data = '0;
      slot_write_mask = '1;
    end else begin
      slot_write = p3_write || p6_link;
      slot_write_addr = slot[7:1];
      slot_write_data = {12'd0, entry, 12'd0, entry};
      slot_write_mask = slot[0] ? {12'd0, 20'hfffff, 32'd0} : {32'd0, 12'd0, 20'hfffff};
    end
  end

  // flow macro port
  assign flow_read = p2_real;
  assign flow_write = p5_valid;
  assign flow_addr = p2_real ? data2.flow : p5_flow;
  assign flow_wdata = {p5_weight, finish5};

  // context macro ports, fixed accesses first
  always_comb begin
    for (int m = 0; m < CTX_MACROS; m++) begin
      read1[m] = p1_real && head1[9:8] == 2'(m);
      write1[m] = p1_pseudo && join_transfer[9:8] == 2'(m);
      read5[m] = p5_read_pending && p5_next[9:8] == 2'(m);
      write6[m] = p6_link && p6_target[9:8] == 2'(m);
      write2[m] = p2_real && p2_join && p2_transfer[9:8] == 2'(m);
      want4[m] = p4_activate && !p4_next_in_word && !p4_next_read && p4_next[9:8] == 2'(m);
      read4[m] = want4[m] && !write6[m] && !write2[m];
      taken[m] = read1[m] || write1[m] || read5[m] || write6[m] || write2[m] || read4[m];

      write_desc[m] = desc_write_request && desc_write_transfer[9:8] == 2'(m) && !taken[m];

      // speculative reads of a flow's next context take what is left
      want2[m] = p2_real && small2 && data2.flow_link[9:8] == 2'(m);
      read2[m] = want2[m] && !taken[m] && !write_desc[m];
      want3[m] = p3_real && p3_small && !p3_next_read && p3_word.flow_link[9:8] == 2'(m);
      read3[m] = want3[m] && !taken[m] && !write_desc[m];
    end
  end

  assign desc_write_grant = |write_desc;

  always_comb begin
    desc_word = '0;
    desc_word.fresh = 1'b1;
    desc_word.joined = |write1 || |write2;
    desc_word.flow = staged.flow;
    desc_word.peer = staged.peer;
    desc_word.remaining = staged.length;
    desc_word.addr = staged.addr;
    if (|write1) begin
      desc_word.link = head1;
      desc_word.flow_link = join_reserve;
    end else if (|write2) begin
      desc_word.link = data2.link;
      desc_word.flow_link = p2_reserve;
    end else begin
      desc_word.flow_link = desc_write_reserve;
    end
  end

  always_comb begin
    for (int m = 0; m < CTX_MACROS; m++) begin
      ctx_enable[m] = taken[m] || write_desc[m] || read2[m] || read3[m];
      ctx_write[m] = write1[m] || write6[m] || write2[m] || write_desc[m];
      ctx_wdata[m] = write6[m] ? word6 : desc_word;
      if (read1[m]) begin
        ctx_addr[m] = head1[7:0];
      end else if (write1[m]) begin
        ctx_addr[m] = join_transfer[7:0];
      end else if (read5[m]) begin
        ctx_addr[m] = p5_next[7:0];
      end else if (read3[m]) begin
        ctx_addr[m] = p3_word.flow_link[7:0];
      end else if (write6[m]) begin
        ctx_addr[m] = p6_target[7:0];
      end else if (write2[m]) begin
        ctx_addr[m] = p2_transfer[7:0];
      end else if (read2[m]) begin
        ctx_addr[m] = data2.flow_link[7:0];
      end else if (read4[m]) begin
        ctx_addr[m] = p4_next[7:0];
      end else begin
        ctx_addr[m] = desc_write_transfer[7:0];
      end
    end
  end

  assign pipe_empty = !(p1_real || p2_real || p3_real || p4_valid || p5_valid || p6_link);

  // one access per macro port and cycle, and no pick without a skid credit
  for (genvar m = 0; m < CTX_MACROS; m++) begin : g_check
    single_context_access: assert property (@(posedge clk) disable iff (!rst_n)
      $countones({read1[m], write1[m], read5[m], read3[m], write6[m], write2[m], read2[m], read4[m], write_desc[m]}) <= 1);
  end

  context_access_phase: assert property (@(posedge clk) disable iff (!rst_n)
    (even || !(|{write6, write2, read2, read4})) && (!even || !(|{read1, write1, read5, read3})));

  single_slot_read: assert property (@(posedge clk) disable iff (!rst_n)
    !(even && p5_link));

  single_slot_write: assert property (@(posedge clk) disable iff (!rst_n)
    !(p3_write && p6_link) && !(sweep_active && (p3_write || p6_link || real_start || pseudo_start)));

  start_with_credit: assert property (@(posedge clk) disable iff (!rst_n)
    !real_start || credit != 3'd0 || credit_return);

  credit_bound: assert property (@(posedge clk) disable iff (!rst_n)
    credit <= 3'(SKID_DEPTH));

  head_of_occupied_slot: assert property (@(posedge clk) disable iff (!rst_n)
    !p1_real || count1 != '0);

  pseudo_pick_joins: assert property (@(posedge clk) disable iff (!rst_n)
    !p1_pseudo || join1);

  // the next context's waiting state registered at P2 covers the lookup at P3
  next_waiting_known: assert property (@(posedge clk) disable iff (!rst_n)
    !(p3_real && p3_small && next_filled3) || next_waiting3);

  // V follows each pick, and no link lands behind the search that runs beside it
  pick_at_virtual_time: assert property (@(posedge clk) disable iff (!rst_n)
    !p1_valid || p1_slot == virtual_time[7:0]);

  link_ahead_of_search: assert property (@(posedge clk) disable iff (!rst_n)
    !p6_link || (cal_found && 8'(cal_slot - virtual_time[7:0]) <= 8'(p6_slot - virtual_time[7:0])));

endmodule
