`timescale 1ns/1ps

module rps_tb;
  import rps_pkg::*;

  localparam int MAX_TRANSFERS = 16384;
  localparam int MAX_BEATS = 16;
  localparam int NO_TRANSFER = -1;
  localparam longint ADDR_MASK = 64'h00FF_FFFF_FFFF_FFFF;
  localparam longint CREDIT_MAX = 64'h0000_0000_FFFF_FFFF;
  localparam longint COMPLETION_MAX = 64'h3F_FFFF;
  localparam int SWEEP_LIMIT = 300;
  localparam int REPICK_LIMIT = 9;
  localparam int CPL_WAIT_LIMIT = 9;
  localparam int PACKET_WAIT_LIMIT = 16;
  localparam logic [23:0] ADDR_SCRAMBLE = 24'h9E_3779;
  localparam int CONTEXT_FILL_FLOWS = 8;
  localparam int DESC_WAIT_LIMIT = 480;
  localparam int BACKLOG_DEPTH = 30;
  localparam int BACKLOG_UPPER = 12;
  localparam int BACKLOG_TOP_UP = 12;
  localparam int BACKLOG_WINDOW = 200;
  localparam int HOLD_GAP_LIMIT = 20;
  localparam int RATE_SKIP = 16;

  // a flow at the one-in-three limit takes a third of the frames within this many gets
  localparam int CAPPED_SLACK = 2;
  localparam logic [31:0] ID_VALUE = 32'h5250_5301;

  localparam logic [13:0] REG_ID = 14'h0000;
  localparam logic [13:0] REG_STATUS = 14'h0004;
  localparam logic [13:0] REG_DROPPED = 14'h0010;
  localparam logic [13:0] REG_FLOW_WEIGHT = 14'h1000;
  localparam logic [13:0] REG_PEER_CREDIT = 14'h2000;

  localparam int ST_QUEUED = 1;
  localparam int ST_PENDING = 2;
  localparam int ST_ACTIVE = 3;
  localparam int ST_DONE = 4;
  localparam int ST_KILLED = 5;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  logic                pkt_clk;
  logic                pkt_rst_n;
  logic                fab_clk;
  logic                fab_rst_n;
  logic                desc_valid;
  logic                desc_ready;
  logic [127:0]        desc_data;
  logic                cpl_valid;
  logic                cpl_ready;
  logic [31:0]         cpl_data;
  logic                get_valid;
  logic                get_ready;
  logic [GET_BITS-1:0] get_data;
  logic                hsel;
  logic [13:0]         haddr;
  logic [1:0]          htrans;
  logic                hwrite;
  logic [2:0]          hsize;
  logic [31:0]         hwdata;
  logic                hready;
  logic                hreadyout;
  logic                hresp;
  logic [31:0]         hrdata;
  logic                test_mode;
  logic                scan_en;
  logic [19:0]         scan_in;
  logic [19:0]         scan_out;

  rps_top dut (
    .pkt_clk    (pkt_clk),
    .pkt_rst_n  (pkt_rst_n),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data),
    .get_valid  (get_valid),
    .get_ready  (get_ready),
    .get_data   (get_data),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int ahb_errors;
  int ahb_error_responses;

  rps_ahb_check u_ahb_check (
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .hsel            (hsel),
    .htrans          (htrans),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .errors          (ahb_errors),
    .error_responses (ahb_error_responses)
  );

  // run control
  string test_name;
  int unsigned seed;
  real pkt_period;
  longint cycle;
  int errors;
  bit checks_on;

  // clocks
  initial begin
    pkt_period = 1.111;
    void'($value$plusargs("period_ns=%f", pkt_period));
    pkt_clk = 1'b0;
    forever #(pkt_period / 2.0) pkt_clk = ~pkt_clk;
  end

  initial begin
    fab_clk = 1'b0;
    #0.37;
    forever #1.0 fab_clk = ~fab_clk;
  end

  always @(posedge pkt_clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string reason);
    errors++;
    $display("BENCH FAIL t=%0t cycle=%0d %s", $time, cycle, reason);
    if (errors >= 30) begin
      $display("BENCH FAIL too many failures, run stopped");
      $finish;
    end
  endfunction

  // random numbers
  longint unsigned rng;

  function automatic int unsigned rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic int rnd_below(input int n);
    if (n <= 0) begin
      return 0;
    end
    return int'(rnd() % n);
  endfunction

  // hashing
  function automatic int hash_slice(input int flow);
    logic [9:0] f;
    f = flow[9:0];
    return int'(f[1:0] ^ f[3:2] ^ f[5:4] ^ f[7:6] ^ f[9:8]);
  endfunction

  function automatic int flow_in(input int slice_index, input int local_index);
    logic [7:0] l;
    logic [1:0] low;
    l = local_index[7:0];
    low = slice_index[1:0] ^ l[1:0] ^ l[3:2] ^ l[5:4] ^ l[7:6];
    return int'({l, low});
  endfunction

  // each backlogged flow keeps within one slot plus one 4 KB get's advance of a common service
  function automatic longint share_tolerance(input int weight_a, input int weight_b);
    return 2 * 4096 + 4096 * longint'(weight_a + weight_b);
  endfunction

  // scoreboard state
  longint t_addr [MAX_TRANSFERS];
  longint t_len [MAX_TRANSFERS];
  longint t_done [MAX_TRANSFERS];
  int t_flow [MAX_TRANSFERS];
  int t_peer [MAX_TRANSFERS];
  int t_ctx [MAX_TRANSFERS];
  int t_state [MAX_TRANSFERS];
  int t_next [MAX_TRANSFERS];
  int t_gets [MAX_TRANSFERS];
  longint t_taken_cycle [MAX_TRANSFERS];
  longint t_first_cycle [MAX_TRANSFERS];
  longint t_last_addr [MAX_TRANSFERS];
  int t_last_len [MAX_TRANSFERS];
  int t_ref_at_take [MAX_TRANSFERS];
  int t_ref_at_first [MAX_TRANSFERS];
  int t_ref_at_done [MAX_TRANSFERS];
  int t_group [MAX_TRANSFERS];
  int t_count;
  int outstanding;

  int flow_head [1024];
  int flow_tail [1024];
  int flow_gets [1024];
  longint flow_bytes [1024];
  int ctx_owner [4][1024];
  int sb_expect [logic [57:0]];

  int dq [$];
  logic [31:0] cq [$];

  longint bal [1024];
  bit peer_used [1024];
  bit write_pending [1024];
  longint write_gets [1024];
  longint write_cpl [1024];
  longint owed [1024];
  bit owed_listed [1024];
  int owed_list [$];
  int ret_every;
  int ret_count;
  int ret_idle;

  int wmirror [1024];
  longint dropped_expect [4];
  longint gets_total;
  longint gets_slice [4];
  longint bytes_slice [4];

  // measurement windows, counted by the get monitor
  longint meas_from;
  longint meas_to;
  int meas_mask;
  longint meas_gets;
  longint meas_slice [4];
  int mark_slice;
  longint mark_cycles [$];
  int ref_flow;

  // watched flow: gaps and foreign gets of its slice between its gets
  int watch_flow;
  int watch_skip;
  int watch_gets;
  longint watch_prev;
  longint watch_max_gap;
  int watch_others;
  int watch_max_others;

  // slot order: while a slice holds transfers of the early group, no get of the late group leaves
  int group_next;
  bit group_order_on;
  int group_early_left [4];
  bit group_order_failed [4];

  // weighted-share window
  bit share_on;
  bit share_short;
  int share_n;
  int share_flow [16];
  int share_weight [16];
  bit share_protect [16];
  bit share_capped [16];
  int share_count [16];
  longint share_first_cycle [16];
  longint share_last_cycle;
  longint share_service [16];
  longint share_bytes [16];
  int share_index [1024];
  int share_warmup;
  int share_warm;
  int share_window;
  int share_gets;
  bit share_failed;

  // drivers
  int desc_rate;
  int cpl_rate;
  int get_rate;
  int get_stall;
  bit pkt_quiet;

  // packet reset tracking
  bit reset_phase;
  int pkt_resets;
  longint fall_cycle;
  longint rise_cycle;
  longint sweep_end_cycle;
  bit sweep_desc_seen;
  bit sweep_cpl_seen;
  bit sweep_reported;
  int cpl_low_run;
  int cpl_peer_watch;
  int get_peer_watch;
  bit get_streaming;
  bit fall_desc_offered;
  bit fall_cpl_offered;
  bit fall_get_offered;
  bit fab_ready_watch;
  int fab_reset_edges;
  int fab_reset_low_edges;
  longint get_take_cycle [$];
  longint cpl_take_cycle [$];
  logic [31:0] cpl_take_word [$];

  // get port hold check
  bit get_hold;
  logic [GET_BITS-1:0] get_held;

  // case files
  logic [11:0] hash_table [0:1023];
  logic [127:0] split_words [0:19];
  logic [127:0] share_words [0:47];
  logic [95:0] idle_words [0:7];
  logic [95:0] order_words [0:1];
  logic [127:0] random_words [0:1023];
  logic [31:0] random_expect [0:11];
  logic [31:0] model_rate [0:4];

  function automatic void sb_init();
    for (int i = 0; i < MAX_TRANSFERS; i++) begin
      t_addr[i] = 0;
      t_len[i] = 0;
      t_done[i] = 0;
      t_flow[i] = 0;
      t_peer[i] = 0;
      t_ctx[i] = -1;
      t_state[i] = 0;
      t_next[i] = NO_TRANSFER;
      t_gets[i] = 0;
      t_taken_cycle[i] = 0;
      t_first_cycle[i] = 0;
      t_last_addr[i] = 0;
      t_last_len[i] = 0;
      t_ref_at_take[i] = 0;
      t_ref_at_first[i] = 0;
      t_ref_at_done[i] = 0;
      t_group[i] = 0;
    end
    for (int f = 0; f < 1024; f++) begin
      flow_head[f] = NO_TRANSFER;
      flow_tail[f] = NO_TRANSFER;
      flow_gets[f] = 0;
      flow_bytes[f] = 0;
      bal[f] = 0;
      peer_used[f] = 1'b0;
      write_pending[f] = 1'b0;
      write_gets[f] = 0;
      write_cpl[f] = 0;
      owed[f] = 0;
      owed_listed[f] = 1'b0;
      wmirror[f] = 1;
      share_index[f] = -1;
    end
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 1024; c++) begin
        ctx_owner[s][c] = NO_TRANSFER;
      end
      dropped_expect[s] = 0;
      gets_slice[s] = 0;
      bytes_slice[s] = 0;
    end
    sb_expect.delete();
    dq.delete();
    cq.delete();
    owed_list.delete();
    mark_cycles.delete();
    get_take_cycle.delete();
    cpl_take_cycle.delete();
    cpl_take_word.delete();
    t_count = 0;
    outstanding = 0;
    ret_every = 0;
    ret_count = 0;
    ret_idle = 0;
    gets_total = 0;
    meas_from = -1;
    meas_to = -1;
    meas_mask = 0;
    meas_gets = 0;
    for (int i = 0; i < 4; i++) begin
      meas_slice[i] = 0;
    end
    mark_slice = -1;
    ref_flow = -1;
    watch_flow = -1;
    watch_skip = 0;
    watch_gets = 0;
    watch_prev = 0;
    watch_max_gap = 0;
    watch_others = 0;
    watch_max_others = 0;
    group_next = 0;
    group_order_on = 1'b0;
    for (int s = 0; s < 4; s++) begin
      group_early_left[s] = 0;
      group_order_failed[s] = 1'b0;
    end
    share_on = 1'b0;
    share_short = 1'b0;
    share_n = 0;
    share_warmup = 0;
    share_warm = 0;
    share_window = 0;
    share_gets = 0;
    share_failed = 1'b0;
    share_last_cycle = 0;
    for (int i = 0; i < 16; i++) begin
      share_flow[i] = 0;
      share_weight[i] = 1;
      share_protect[i] = 1'b0;
      share_capped[i] = 1'b0;
      share_count[i] = 0;
      share_first_cycle[i] = -1;
      share_service[i] = 0;
      share_bytes[i] = 0;
    end
    desc_rate = 100;
    cpl_rate = 100;
    get_rate = 100;
    get_stall = 0;
    pkt_quiet = 1'b0;
    reset_phase = 1'b1;
    pkt_resets = 0;
    fall_cycle = 0;
    rise_cycle = 0;
    sweep_end_cycle = 0;
    sweep_desc_seen = 1'b0;
    sweep_cpl_seen = 1'b0;
    sweep_reported = 1'b0;
    cpl_low_run = 0;
    cpl_peer_watch = -1;
    get_peer_watch = -1;
    get_streaming = 1'b0;
    fall_desc_offered = 1'b0;
    fall_cpl_offered = 1'b0;
    fall_get_offered = 1'b0;
    fab_ready_watch = 1'b0;
    fab_reset_edges = 0;
    fab_reset_low_edges = 0;
    get_hold = 1'b0;
    get_held = '0;
    errors = 0;
    checks_on = 1'b0;
    cycle = 0;
  endfunction

  // transfers
  function automatic int new_transfer(input int flow, input int peer, input longint addr, input longint len);
    int tid;
    if (t_count >= MAX_TRANSFERS) begin
      fail("bench transfer table full");
      return 0;
    end
    tid = t_count;
    t_count++;
    t_addr[tid] = addr & ADDR_MASK;
    t_len[tid] = len;
    t_done[tid] = 0;
    t_flow[tid] = flow;
    t_peer[tid] = peer;
    t_ctx[tid] = -1;
    t_state[tid] = ST_QUEUED;
    t_next[tid] = NO_TRANSFER;
    t_gets[tid] = 0;
    t_group[tid] = group_next;
    dq.push_back(tid);
    outstanding++;
    return tid;
  endfunction

  // address bits 55:32 carry the transfer number times an odd constant, which is unique
  // modulo 2^24 and toggles every upper bit within a few transfers
  function automatic int add_transfer(input int flow, input int peer, input longint len);
    longint addr;
    logic [23:0] tag;
    tag = 24'(t_count + 1) * ADDR_SCRAMBLE;
    addr = (longint'(tag) << 32) | longint'(rnd() & 32'h3FFF_F000);
    if (rnd_below(4) == 0) begin
      addr = addr | longint'(rnd() & 32'hFFF);
    end
    return new_transfer(flow, peer, addr, len);
  endfunction

  function automatic logic [127:0] descriptor_word(input int tid);
    logic [127:0] word;
    word = '0;
    word[55:0] = t_addr[tid][55:0];
    word[87:56] = t_len[tid][31:0];
    word[97:88] = t_peer[tid][9:0];
    word[107:98] = t_flow[tid][9:0];
    return word;
  endfunction

  function automatic void expect_add(input int tid);
    logic [57:0] key;
    logic [1:0] s;
    s = 2'(hash_slice(t_flow[tid]));
    key = {s, 56'((t_addr[tid] + t_done[tid]) & ADDR_MASK)};
    if (sb_expect.exists(key)) begin
      fail($sformatf("bench: transfers %0d and %0d expect the same get address", sb_expect[key], tid));
    end
    sb_expect[key] = tid;
  endfunction

  function automatic void sb_desc_taken(input int tid);
    int f;
    int s;
    f = t_flow[tid];
    s = hash_slice(f);
    t_taken_cycle[tid] = cycle;
    t_ref_at_take[tid] = (ref_flow >= 0) ? flow_gets[ref_flow] : 0;
    if (t_len[tid] == 0) begin
      t_state[tid] = ST_DONE;
      dropped_expect[s] = (dropped_expect[s] + 1) & CREDIT_MAX;
      outstanding--;
      return;
    end
    t_state[tid] = ST_PENDING;
    if (flow_head[f] == NO_TRANSFER) begin
      flow_head[f] = tid;
      flow_tail[f] = tid;
      expect_add(tid);
    end else begin
      t_next[flow_tail[f]] = tid;
      flow_tail[f] = tid;
    end
  endfunction

  function automatic void sb_pkt_reset();
    for (int tid = 0; tid < t_count; tid++) begin
      if (t_state[tid] == ST_PENDING || t_state[tid] == ST_ACTIVE) begin
        t_state[tid] = ST_KILLED;
        outstanding--;
      end
    end
    for (int f = 0; f < 1024; f++) begin
      flow_head[f] = NO_TRANSFER;
      flow_tail[f] = NO_TRANSFER;
      bal[f] = 0;
      write_pending[f] = 1'b0;
      owed[f] = 0;
      owed_listed[f] = 1'b0;
      wmirror[f] = 1;
    end
    owed_list.delete();
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 1024; c++) begin
        ctx_owner[s][c] = NO_TRANSFER;
      end
      dropped_expect[s] = 0;
    end
    sb_expect.delete();
    share_on = 1'b0;
  endfunction

  function automatic void diagnose_get(input logic [GET_BITS-1:0] data);
    logic [55:0] addr;
    int s;
    addr = data[55:0];
    s = int'(data[80:79]);
    for (int other = 0; other < 4; other++) begin
      if (other != s && sb_expect.exists({other[1:0], addr})) begin
        fail($sformatf("get addr %h carries slice %0d, transfer %0d is in slice %0d", addr, s, sb_expect[{other[1:0], addr}], other));
        return;
      end
    end
    for (int tid = 0; tid < t_count; tid++) begin
      if ((t_state[tid] == ST_PENDING || t_state[tid] == ST_ACTIVE) && hash_slice(t_flow[tid]) == s) begin
        if (56'((t_addr[tid] + t_done[tid]) & ADDR_MASK) == addr) begin
          fail($sformatf("get addr %h of transfer %0d (flow %0d) overtakes an earlier transfer %0d of its flow",
                         addr, tid, t_flow[tid], flow_head[t_flow[tid]]));
          return;
        end
      end
      if (t_state[tid] == ST_DONE || t_state[tid] == ST_ACTIVE) begin
        if (addr >= 56'(t_addr[tid]) && longint'(addr) < t_addr[tid] + t_done[tid]) begin
          fail($sformatf("get addr %h len %0d repeats bytes of transfer %0d (flow %0d)", addr, data[68:56], tid, t_flow[tid]));
          return;
        end
      end
    end
    fail($sformatf("unexpected get addr %h len %0d peer %0d slice %0d context %0d last %0d",
                   addr, data[68:56], data[78:69], s, data[90:81], data[91]));
  endfunction

  function automatic void return_oldest();
    int p;
    longint part;
    p = owed_list.pop_front();
    owed_listed[p] = 1'b0;
    while (owed[p] > 0) begin
      part = (owed[p] > COMPLETION_MAX) ? COMPLETION_MAX : owed[p];
      cq.push_back({part[21:0], p[9:0]});
      owed[p] -= part;
    end
  endfunction

  function automatic void return_credit(input int peer, input int len);
    if (ret_every <= 0) begin
      return;
    end
    owed[peer] += len;
    if (!owed_listed[peer]) begin
      owed_listed[peer] = 1'b1;
      owed_list.push_back(peer);
    end
    ret_idle = 0;
    ret_count++;
    if (ret_count >= ret_every && owed_list.size() > 0) begin
      ret_count = 0;
      return_oldest();
    end
  endfunction

  // a flow at the limit is picked once every three frames (6 cycles) while the slice picks every frame
  function automatic void share_limit_check();
    longint span;
    real frames_third;
    for (int i = 0; i < share_n; i++) begin
      if (!share_capped[i]) begin
        continue;
      end
      if (share_count[i] < 2) begin
        fail($sformatf("one-in-three limit: flow %0d had %0d gets in the window", share_flow[i], share_count[i]));
        continue;
      end
      span = share_last_cycle - share_first_cycle[i];
      frames_third = real'(span) / 6.0;
      $display("note: flow %0d at the limit: %0d gets after its first in %0d cycles, one frame in three gives %0.1f",
               share_flow[i], share_count[i] - 1, span, frames_third);
      if (real'(share_count[i] - 1) > frames_third + CAPPED_SLACK || real'(share_count[i] - 1) < frames_third - CAPPED_SLACK) begin
        fail($sformatf("one-in-three limit: flow %0d had %0d gets in %0d cycles, expected %0.1f +- %0d",
                       share_flow[i], share_count[i] - 1, span, frames_third, CAPPED_SLACK));
      end
    end
  endfunction

  function automatic void share_update(input int f, input int len);
    int i;
    if (!share_on || share_index[f] < 0) begin
      return;
    end
    if (share_warm < share_warmup) begin
      share_warm++;
      return;
    end
    i = share_index[f];
    share_service[i] += longint'(len) * share_weight[i];
    share_bytes[i] += len;
    share_gets++;
    share_count[i]++;
    if (share_first_cycle[i] < 0) begin
      share_first_cycle[i] = cycle;
    end
    share_last_cycle = cycle;

    // the finish-time bound holds among the flows below the limit
    for (int p = 0; p < share_n; p++) begin
      if (!share_protect[p] || share_capped[p]) begin
        continue;
      end
      for (int j = 0; j < share_n; j++) begin
        if (share_capped[j]) begin
          continue;
        end
        if (share_service[j] - share_service[p] > share_tolerance(share_weight[j], share_weight[p]) && !share_failed) begin
          share_failed = 1'b1;
          fail($sformatf("weighted share: flow %0d (weight %0d) leads flow %0d (weight %0d) by %0d units, limit %0d",
                         share_flow[j], share_weight[j], share_flow[p], share_weight[p],
                         share_service[j] - share_service[p], share_tolerance(share_weight[j], share_weight[p])));
        end
      end
    end
    if (flow_head[f] == NO_TRANSFER && share_protect[i]) begin
      share_on = 1'b0;
      share_short = share_gets < share_window;
    end
    if (share_gets >= share_window) begin
      share_on = 1'b0;
    end
    if (!share_on) begin
      share_limit_check();
    end
  endfunction

  function automatic void watch_update(input int f, input int s);
    if (watch_flow < 0 || hash_slice(watch_flow) != s) begin
      return;
    end
    if (f != watch_flow) begin
      watch_others++;
      return;
    end
    watch_gets++;
    if (watch_gets > watch_skip) begin
      if (cycle - watch_prev > watch_max_gap) begin
        watch_max_gap = cycle - watch_prev;
      end
    end
    if (watch_others > watch_max_others) begin
      watch_max_others = watch_others;
    end
    watch_others = 0;
    watch_prev = cycle;
  endfunction

  function automatic void sb_get(input logic [GET_BITS-1:0] data);
    logic [55:0] addr;
    logic [57:0] key;
    int len;
    int peer;
    int s;
    int ctx;
    bit last;
    int tid;
    int f;
    longint remaining;
    int expected_len;

    addr = data[55:0];
    len = int'(data[68:56]);
    peer = int'(data[78:69]);
    s = int'(data[80:79]);
    ctx = int'(data[90:81]);
    last = data[91];
    key = {data[80:79], addr};

    if (data[95:92] != 4'b0) begin
      fail($sformatf("get reserved bits %h not zero", data[95:92]));
    end
    if (len == 0 || len > 4096) begin
      fail($sformatf("get length %0d outside 1 to 4096", len));
    end
    if (!sb_expect.exists(key)) begin
      diagnose_get(data);
      return;
    end

    tid = sb_expect[key];
    f = t_flow[tid];
    remaining = t_len[tid] - t_done[tid];
    expected_len = (remaining > 4096) ? 4096 : int'(remaining);
    if (len != expected_len) begin
      fail($sformatf("transfer %0d get at %h: length %0d, expected %0d", tid, addr, len, expected_len));
    end
    if (peer != t_peer[tid]) begin
      fail($sformatf("transfer %0d get at %h: peer %0d, expected %0d", tid, addr, peer, t_peer[tid]));
    end
    if (last != (remaining == expected_len)) begin
      fail($sformatf("transfer %0d get at %h: last %0d, expected %0d", tid, addr, last, remaining == expected_len));
    end

    // context of the transfer
    if (ctx >= CONTEXTS) begin
      fail($sformatf("transfer %0d get: context %0d outside 0 to %0d", tid, ctx, CONTEXTS - 1));
    end else if (t_gets[tid] == 0) begin
      if (ctx_owner[s][ctx] != NO_TRANSFER) begin
        fail($sformatf("transfer %0d starts in context %0d of slice %0d while transfer %0d holds it",
                       tid, ctx, s, ctx_owner[s][ctx]));
      end
      ctx_owner[s][ctx] = tid;
      t_ctx[tid] = ctx;
      t_first_cycle[tid] = cycle;
      t_ref_at_first[tid] = (ref_flow >= 0) ? flow_gets[ref_flow] : 0;
    end else if (ctx != t_ctx[tid]) begin
      fail($sformatf("transfer %0d get: context %0d, earlier gets had %0d", tid, ctx, t_ctx[tid]));
    end

    if (group_order_on && t_group[tid] == 2 && group_early_left[s] > 0 && !group_order_failed[s]) begin
      group_order_failed[s] = 1'b1;
      fail($sformatf("slot order: transfer %0d (flow %0d) of a later slot left while slice %0d held %0d transfers of an earlier slot",
                     tid, f, s, group_early_left[s]));
    end

    // credit; while a write of the balance crosses, the order is free and the check waits for its answer
    peer_used[peer] = 1'b1;
    bal[peer] -= len;
    if (write_pending[peer]) begin
      write_gets[peer] += len;
    end else if (bal[peer] < 0) begin
      fail($sformatf("get without credit: transfer %0d peer %0d length %0d, balance at most %0d",
                     tid, peer, len, bal[peer] + len));
      bal[peer] = 0;
    end

    // counters
    gets_total++;
    gets_slice[s]++;
    bytes_slice[s] += len;
    flow_gets[f]++;
    flow_bytes[f] += len;
    if (meas_from >= 0 && cycle >= meas_from && cycle < meas_to && meas_mask[s]) begin
      meas_gets++;
      meas_slice[s]++;
    end
    if (mark_slice == s) begin
      mark_cycles.push_back(cycle);
    end
    if (get_peer_watch == peer) begin
      get_take_cycle.push_back(cycle);
    end

    // advance the transfer
    sb_expect.delete(key);
    t_done[tid] += expected_len;
    t_gets[tid]++;
    t_last_addr[tid] = longint'(addr);
    t_last_len[tid] = len;
    if (t_done[tid] >= t_len[tid]) begin
      t_state[tid] = ST_DONE;
      t_ref_at_done[tid] = (ref_flow >= 0) ? flow_gets[ref_flow] : 0;
      outstanding--;
      if (t_group[tid] == 1) begin
        group_early_left[s]--;
      end
      if (t_ctx[tid] >= 0 && t_ctx[tid] < 1024 && ctx_owner[s][t_ctx[tid]] == tid) begin
        ctx_owner[s][t_ctx[tid]] = NO_TRANSFER;
      end
      flow_head[f] = t_next[tid];
      if (flow_head[f] == NO_TRANSFER) begin
        flow_tail[f] = NO_TRANSFER;
      end else begin
        expect_add(flow_head[f]);
      end
    end else begin
      t_state[tid] = ST_ACTIVE;
      expect_add(tid);
    end

    share_update(f, len);
    watch_update(f, s);
    return_credit(peer, len);
  endfunction

  // descriptor driver
  always @(posedge pkt_clk) begin
    if (desc_valid && desc_ready && pkt_rst_n && !pkt_quiet && dq.size() > 0) begin
      sb_desc_taken(dq.pop_front());
    end
    if (pkt_quiet || dq.size() == 0) begin
      desc_valid <= 1'b0;
    end else if (desc_valid && !desc_ready) begin
      desc_valid <= 1'b1;
    end else if (rnd_below(100) < desc_rate) begin
      desc_valid <= 1'b1;
      desc_data <= descriptor_word(dq[0]);
    end else begin
      desc_valid <= 1'b0;
    end
  end

  // completion driver
  always @(posedge pkt_clk) begin
    logic [31:0] word;
    if (cpl_valid && cpl_ready && pkt_rst_n && !pkt_quiet && cq.size() > 0) begin
      word = cq.pop_front();
      peer_used[word[9:0]] = 1'b1;
      bal[word[9:0]] = bal[word[9:0]] + longint'(word[31:10]);
      if (bal[word[9:0]] > CREDIT_MAX) begin
        bal[word[9:0]] = CREDIT_MAX;
      end
      if (write_pending[word[9:0]]) begin
        write_cpl[word[9:0]] += longint'(word[31:10]);
      end
      if (cpl_peer_watch == int'(word[9:0])) begin
        cpl_take_cycle.push_back(cycle);
        cpl_take_word.push_back(word);
      end
    end
    if (pkt_quiet || cq.size() == 0) begin
      cpl_valid <= 1'b0;
    end else if (cpl_valid && !cpl_ready) begin
      cpl_valid <= 1'b1;
    end else if (rnd_below(100) < cpl_rate) begin
      cpl_valid <= 1'b1;
      cpl_data <= cq[0];
    end else begin
      cpl_valid <= 1'b0;
    end
  end

  // completions keep coming when gets stop, so owed credit is also returned after 16 quiet cycles
  always @(posedge pkt_clk) begin
    if (ret_every > 0 && owed_list.size() > 0) begin
      ret_idle++;
      if (ret_idle >= 16) begin
        ret_idle = 0;
        return_oldest();
      end
    end else begin
      ret_idle = 0;
    end
  end

  // get port
  always @(posedge pkt_clk) begin
    if (get_stall > 0) begin
      get_stall = get_stall - 1;
      get_ready <= 1'b0;
    end else begin
      get_ready <= rnd_below(100) < get_rate;
    end
  end

  always @(posedge pkt_clk) begin
    if (checks_on && pkt_rst_n && !reset_phase) begin
      if (get_hold) begin
        if (!get_valid) begin
          fail("get_valid fell while get_ready was low");
        end else if (get_data != get_held) begin
          fail("get_data changed while get_ready was low");
        end
      end
      if (get_valid && get_ready) begin
        sb_get(get_data);
      end
      get_hold <= get_valid && !get_ready;
      get_held <= get_data;
    end else begin
      get_hold <= 1'b0;
    end
  end

  // reset, sweep and completion-queue checks
  always @(posedge pkt_clk) begin
    if (checks_on && reset_phase) begin
      if (!pkt_rst_n) begin
        if (desc_valid && desc_ready) begin
          fail("descriptor taken at an edge with pkt_rst_n low");
        end
        if (cpl_valid && cpl_ready) begin
          fail("completion taken at an edge with pkt_rst_n low");
        end
        if (get_valid && get_ready) begin
          fail("get taken at an edge with pkt_rst_n low");
        end
        if (cycle == fall_cycle) begin
          fall_desc_offered = desc_valid;
          fall_cpl_offered = cpl_valid;
          fall_get_offered = get_streaming;
        end
        if (cycle >= fall_cycle + 3) begin
          if (desc_ready) begin
            fail("desc_ready high during packet reset");
          end
          if (cpl_ready) begin
            fail("cpl_ready high during packet reset");
          end
          if (get_valid) begin
            fail("get_valid high during packet reset");
          end
        end
      end else begin
        if (!sweep_desc_seen && get_valid) begin
          fail("get_valid high before the sweep ended");
        end
        if (desc_ready && !sweep_desc_seen) begin
          sweep_desc_seen = 1'b1;
          sweep_end_cycle = cycle;
        end
        if (cpl_ready) begin
          sweep_cpl_seen = 1'b1;
        end
        if (sweep_desc_seen && sweep_cpl_seen) begin
          reset_phase = 1'b0;
          $display("note: sweep ended %0d cycles after pkt_rst_n rose", sweep_end_cycle - rise_cycle);
        end else if (cycle - rise_cycle > SWEEP_LIMIT && !sweep_reported) begin
          sweep_reported = 1'b1;
          fail($sformatf("desc_ready %0d, cpl_ready %0d: sweep not ended %0d cycles after pkt_rst_n rose",
                         sweep_desc_seen, sweep_cpl_seen, SWEEP_LIMIT));
        end
      end
    end
    if (checks_on && !reset_phase && pkt_rst_n) begin
      if (!cpl_ready) begin
        cpl_low_run++;
        if (cpl_low_run == CPL_WAIT_LIMIT + 1) begin
          fail($sformatf("cpl_ready low for more than %0d cycles", CPL_WAIT_LIMIT));
        end
      end else begin
        cpl_low_run = 0;
      end
    end else begin
      cpl_low_run = 0;
    end
    get_streaming <= get_valid && get_ready;
  end

  // hreadyout at the fabric clock edges while fab_rst_n is low
  always @(posedge fab_clk) begin
    if (fab_ready_watch && !fab_rst_n) begin
      fab_reset_edges++;
      if (!hreadyout) begin
        fab_reset_low_edges++;
      end
    end
  end

  // phase of pkt_clk at the fabric clock edges
  realtime pkt_edge_time;

  always @(posedge pkt_clk) begin
    pkt_edge_time = $realtime;
  end

  // AHB-Lite master
  bit b_write [MAX_BEATS];
  bit b_sel [MAX_BEATS];
  logic [13:0] b_addr [MAX_BEATS];
  logic [2:0] b_size [MAX_BEATS];
  logic [1:0] b_trans [MAX_BEATS];
  logic [31:0] b_wdata [MAX_BEATS];
  int b_phantom [MAX_BEATS];
  bit b_resp [MAX_BEATS];
  logic [31:0] b_rdata [MAX_BEATS];
  int b_waits [MAX_BEATS];
  bit ahb_busy;
  logic phantom_data;
  int phantom_left;

  // with default_ready set, a default slave answers while no slave owns the data phase
  bit default_ready;
  logic bus_owned;

  always @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      bus_owned <= 1'b0;
    end else if (hready) begin
      bus_owned <= hsel && htrans[1];
    end
  end

  assign hready = phantom_data ? (phantom_left == 0) : (default_ready && !bus_owned) ? 1'b1 : hreadyout;

  function automatic void beat(input int i, input bit write, input logic [13:0] addr, input logic [31:0] wdata);
    b_write[i] = write;
    b_sel[i] = 1'b1;
    b_addr[i] = addr;
    b_size[i] = 3'd2;
    b_trans[i] = NONSEQ;
    b_wdata[i] = wdata;
    b_phantom[i] = -1;
  endfunction

  // the master drives between edges: a drive made by a task woken at an edge is
  // taken by the design's flops at that same edge in this simulator
  localparam real AHB_DRIVE_DELAY = 0.2;
  localparam int AHB_HANG_LIMIT = 2000;

  task automatic ahb_idle_bus();
    hsel = 1'b0;
    htrans = IDLE;
    haddr = '0;
    hwrite = 1'b0;
    hsize = 3'd2;
  endtask

  task automatic ahb_drive(input int i);
    hsel = (b_phantom[i] < 0) ? b_sel[i] : 1'b0;
    haddr = b_addr[i];
    htrans = b_trans[i];
    hwrite = b_write[i];
    hsize = b_size[i];
  endtask

  // beats are presented back to back; an immediate start drives the first address phase now, between edges
  task automatic ahb_run(input int n, input bit immediate);
    int issue;
    int addr_beat;
    int data_beat;
    int stalled;
    if (ahb_busy) begin
      fail("bench: AHB master entered twice");
    end
    ahb_busy = 1'b1;
    for (int i = 0; i < n; i++) begin
      b_resp[i] = 1'b0;
      b_rdata[i] = '0;
      b_waits[i] = 0;
    end
    if (!immediate) begin
      @(posedge fab_clk);
      #(AHB_DRIVE_DELAY);
    end
    ahb_drive(0);
    addr_beat = 0;
    data_beat = -1;
    issue = 1;
    stalled = 0;
    while (addr_beat >= 0 || data_beat >= 0) begin
      @(posedge fab_clk);
      if (!fab_rst_n) begin
        #(AHB_DRIVE_DELAY);
        ahb_idle_bus();
        phantom_data = 1'b0;
        phantom_left = 0;
        ahb_busy = 1'b0;
        return;
      end
      if (!hready) begin
        if (data_beat >= 0) begin
          b_waits[data_beat]++;
        end
        stalled++;
        if (stalled >= AHB_HANG_LIMIT) begin
          fail($sformatf("AHB-Lite: hready low for %0d fab_clk cycles, access to %h abandoned", stalled, haddr));
          #(AHB_DRIVE_DELAY);
          ahb_idle_bus();
          phantom_data = 1'b0;
          phantom_left = 0;
          ahb_busy = 1'b0;
          return;
        end
        #(AHB_DRIVE_DELAY);
        if (phantom_data && phantom_left > 0) begin
          phantom_left = phantom_left - 1;
        end
        continue;
      end
      stalled = 0;
      if (data_beat >= 0 && b_phantom[data_beat] < 0) begin
        b_resp[data_beat] = hresp;
        b_rdata[data_beat] = hrdata;
      end
      data_beat = addr_beat;
      #(AHB_DRIVE_DELAY);
      if (data_beat >= 0) begin
        hwdata = b_wdata[data_beat];
        phantom_data = b_phantom[data_beat] >= 0;
        phantom_left = (b_phantom[data_beat] > 0) ? b_phantom[data_beat] : 0;
      end else begin
        phantom_data = 1'b0;
        phantom_left = 0;
      end
      if (issue < n) begin
        ahb_drive(issue);
        addr_beat = issue;
        issue++;
      end else begin
        ahb_idle_bus();
        addr_beat = -1;
      end
    end
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_single(input bit write, input logic [13:0] addr, input logic [2:0] size, input logic [31:0] wdata,
                            output bit resp, output logic [31:0] rdata, output int waits);
    beat(0, write, addr, wdata);
    b_size[0] = size;
    ahb_run(1, 1'b0);
    resp = b_resp[0];
    rdata = b_rdata[0];
    waits = b_waits[0];
  endtask

  function automatic bit packet_register(input logic [13:0] addr);
    return addr >= REG_DROPPED;
  endfunction

  // a credit write lands somewhere between its address phase and its answer, so
  // gets and completions of the peer meanwhile are counted and replayed on the
  // written value; the bench writes balances only while no get can take the old one
  function automatic void credit_write_begin(input logic [13:0] addr);
    int p;
    if (addr >= REG_PEER_CREDIT && addr < 14'h3000 && addr[1:0] == 2'b00) begin
      p = int'((addr - REG_PEER_CREDIT) >> 2);
      write_pending[p] = 1'b1;
      write_gets[p] = 0;
      write_cpl[p] = 0;
    end
  endfunction

  function automatic void credit_write_end(input logic [13:0] addr);
    if (addr >= REG_PEER_CREDIT && addr < 14'h3000 && addr[1:0] == 2'b00) begin
      write_pending[int'((addr - REG_PEER_CREDIT) >> 2)] = 1'b0;
    end
  endfunction

  function automatic void apply_write(input logic [13:0] addr, input logic [31:0] data);
    int p;
    if (addr >= REG_FLOW_WEIGHT && addr < REG_PEER_CREDIT) begin
      wmirror[(addr - REG_FLOW_WEIGHT) >> 2] = (data[7:0] == 8'd0) ? 1 : int'(data[7:0]);
    end else if (addr >= REG_PEER_CREDIT && addr < 14'h3000) begin
      p = int'((addr - REG_PEER_CREDIT) >> 2);
      peer_used[p] = 1'b1;
      bal[p] = longint'(data) + write_cpl[p];
      if (bal[p] > CREDIT_MAX) begin
        bal[p] = CREDIT_MAX;
      end
      bal[p] -= write_gets[p];
      write_pending[p] = 1'b0;
      if (bal[p] < 0) begin
        fail($sformatf("get without credit: peer %0d took %0d bytes against a written balance of %0d",
                       p, write_gets[p], data));
        bal[p] = 0;
      end
    end
  endfunction

  function automatic void check_waits(input logic [13:0] addr, input int waits, input string what);
    if (!packet_register(addr) && waits != 0) begin
      fail($sformatf("%s: fabric-domain register %h answered with %0d wait states", what, addr, waits));
    end
    if (packet_register(addr) && waits == 0) begin
      fail($sformatf("%s: packet-domain register %h answered without wait states", what, addr));
    end
  endfunction

  task automatic reg_read(input logic [13:0] addr, output logic [31:0] data);
    bit resp;
    int waits;
    ahb_single(1'b0, addr, 3'd2, '0, resp, data, waits);
    if (resp) begin
      fail($sformatf("read of %h answered ERROR", addr));
    end
    check_waits(addr, waits, "read");
  endtask

  task automatic reg_write(input logic [13:0] addr, input logic [31:0] data);
    bit resp;
    int waits;
    logic [31:0] unused;
    credit_write_begin(addr);
    ahb_single(1'b1, addr, 3'd2, data, resp, unused, waits);
    if (resp) begin
      credit_write_end(addr);
      fail($sformatf("write of %h to %h answered ERROR", data, addr));
    end else begin
      apply_write(addr, data);
    end
    check_waits(addr, waits, "write");
  endtask

  task automatic reg_check(input logic [13:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s: read %h from %h, expected %h", what, data, addr, expected));
    end
  endtask

  task automatic reg_error(input bit write, input logic [13:0] addr, input logic [2:0] size, input string what);
    bit resp;
    int waits;
    logic [31:0] data;
    ahb_single(write, addr, size, 32'hA5A5_0001, resp, data, waits);
    if (!resp) begin
      fail($sformatf("%s: %s of %h size %0d answered OKAY, expected ERROR", what, write ? "write" : "read", addr, size));
    end
  endtask

  function automatic logic [13:0] weight_reg(input int flow);
    return REG_FLOW_WEIGHT + 14'(flow * 4);
  endfunction

  function automatic logic [13:0] credit_reg(input int peer);
    return REG_PEER_CREDIT + 14'(peer * 4);
  endfunction

  task automatic set_weight(input int flow, input int weight);
    reg_write(weight_reg(flow), weight);
  endtask

  // common tasks
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge pkt_clk);
  endtask

  // the clocks' periods stand almost exactly as 9 to 5, so the fab_clk edges take five
  // phases of pkt_clk, and every third or quarter of its period holds one of them
  task automatic fab_edge_at_phase(input int part, input int parts);
    real phase;
    for (int n = 0; n < 12; n++) begin
      @(posedge fab_clk);
      phase = ($realtime - pkt_edge_time) / pkt_period;
      if (int'($floor(phase * parts)) == part) begin
        return;
      end
    end
    fail($sformatf("bench: no fab_clk edge in part %0d of %0d of the pkt_clk period", part, parts));
  endtask

  function automatic void give_credit(input int peer, input longint bytes);
    longint part;
    while (bytes > 0) begin
      part = (bytes > COMPLETION_MAX) ? COMPLETION_MAX : bytes;
      cq.push_back({part[21:0], peer[9:0]});
      bytes -= part;
    end
  endfunction

  task automatic wait_completions(input int limit, input string what);
    longint start;
    start = cycle;
    while (cq.size() > 0 && cycle - start < limit) begin
      @(posedge pkt_clk);
    end
    if (cq.size() > 0) begin
      fail($sformatf("%s: %0d completions not taken after %0d cycles", what, cq.size(), limit));
    end
    wait_cycles(12);
  endtask

  task automatic wait_taken(input int limit, input string what);
    longint start;
    start = cycle;
    while (dq.size() > 0 && cycle - start < limit) begin
      @(posedge pkt_clk);
    end
    if (dq.size() > 0) begin
      fail($sformatf("%s: %0d descriptors not taken after %0d cycles", what, dq.size(), limit));
    end
  endtask

  task automatic wait_done(input int tid, input int limit, input string what);
    longint start;
    start = cycle;
    while (t_state[tid] != ST_DONE && t_state[tid] != ST_KILLED && cycle - start < limit) begin
      @(posedge pkt_clk);
    end
    if (t_state[tid] != ST_DONE) begin
      fail($sformatf("%s: transfer %0d (flow %0d) has %0d of %0d bytes after %0d cycles",
                     what, tid, t_flow[tid], t_done[tid], t_len[tid], limit));
    end
  endtask

  task automatic wait_gets(input int slice_mask, input longint count, input int limit, input string what);
    longint start;
    longint base;
    start = cycle;
    base = 0;
    for (int s = 0; s < 4; s++) begin
      if (slice_mask[s]) begin
        base += gets_slice[s];
      end
    end
    forever begin
      longint now;
      now = 0;
      for (int s = 0; s < 4; s++) begin
        if (slice_mask[s]) begin
          now += gets_slice[s];
        end
      end
      if (now - base >= count) begin
        break;
      end
      if (cycle - start >= limit) begin
        fail($sformatf("%s: %0d of %0d gets after %0d cycles", what, now - base, count, limit));
        break;
      end
      @(posedge pkt_clk);
    end
  endtask

  task automatic drain(input int limit, input string what);
    longint start;
    start = cycle;
    while ((outstanding > 0 || cq.size() > 0) && cycle - start < limit) begin
      @(posedge pkt_clk);
    end
    if (outstanding > 0) begin
      int shown;
      shown = 0;
      fail($sformatf("%s: %0d transfers incomplete after %0d cycles (%0d descriptors not taken)",
                     what, outstanding, limit, dq.size()));
      for (int tid = 0; tid < t_count && shown < 8; tid++) begin
        if (t_state[tid] == ST_PENDING || t_state[tid] == ST_ACTIVE || t_state[tid] == ST_QUEUED) begin
          $display("  transfer %0d flow %0d slice %0d peer %0d: %0d of %0d bytes, balance %0d, state %0d",
                   tid, t_flow[tid], hash_slice(t_flow[tid]), t_peer[tid], t_done[tid], t_len[tid],
                   bal[t_peer[tid]], t_state[tid]);
          shown++;
        end
      end
    end
    wait_cycles(8);
  endtask

  task automatic measure(input int slice_mask, input int cycles, output int per_kcycle);
    meas_gets = 0;
    for (int s = 0; s < 4; s++) begin
      meas_slice[s] = 0;
    end
    meas_mask = slice_mask;
    meas_from = cycle + 1;
    meas_to = cycle + 1 + cycles;
    wait_cycles(cycles + 2);
    per_kcycle = int'(meas_gets * 1000 / cycles);
    meas_from = -1;
    $display("note: %0d gets in %0d cycles, by slice %0d %0d %0d %0d", meas_gets, cycles,
             meas_slice[0], meas_slice[1], meas_slice[2], meas_slice[3]);
  endtask

  function automatic void watch_start(input int flow, input int skip);
    watch_flow = flow;
    watch_skip = skip;
    watch_gets = 0;
    watch_prev = 0;
    watch_max_gap = 0;
    watch_others = 0;
    watch_max_others = 0;
  endfunction

  function automatic void share_begin(input int n, input int warmup, input int window);
    for (int f = 0; f < 1024; f++) begin
      share_index[f] = -1;
    end
    for (int i = 0; i < n; i++) begin
      share_index[share_flow[i]] = i;
      share_service[i] = 0;
      share_bytes[i] = 0;
      share_count[i] = 0;
      share_first_cycle[i] = -1;
    end
    share_n = n;
    share_warmup = warmup;
    share_warm = 0;
    share_window = window;
    share_gets = 0;
    share_failed = 1'b0;
    share_short = 1'b0;
    share_on = 1'b1;
  endfunction

  task automatic wait_share(input int limit, input string what);
    longint start;
    start = cycle;
    while (share_on && cycle - start < limit) begin
      @(posedge pkt_clk);
    end
    if (share_on) begin
      fail($sformatf("%s: share window has %0d of %0d gets after %0d cycles", what, share_gets, share_window, limit));
      share_on = 1'b0;
    end else if (share_short) begin
      fail($sformatf("%s: a flow ran out after %0d of %0d window gets", what, share_gets, share_window));
    end
  endtask

  task automatic pkt_reset_pulse(input int cycles);
    @(posedge pkt_clk);
    #(pkt_period * 0.3);
    pkt_rst_n = 1'b0;
    pkt_quiet = 1'b1;
    reset_phase = 1'b1;
    sweep_desc_seen = 1'b0;
    sweep_cpl_seen = 1'b0;
    sweep_reported = 1'b0;
    fall_cycle = cycle;
    pkt_resets++;
    sb_pkt_reset();
    wait_cycles(3);
    pkt_quiet = 1'b0;
    wait_cycles(cycles - 3);
    #(pkt_period * 0.45);
    pkt_rst_n = 1'b1;
    rise_cycle = cycle;
  endtask

  task automatic wait_sweep(input string what);
    longint start;
    start = cycle;
    while (reset_phase && cycle - start < SWEEP_LIMIT + 50) begin
      @(posedge pkt_clk);
    end
    if (reset_phase) begin
      fail($sformatf("%s: packet domain not ready", what));
      reset_phase = 1'b0;
    end
  endtask

  task automatic start_up();
    // assertions stay off while the resets are first held, because from a
    // random start the slices' reset registers and the synchronizers read
    // high until the first clock edges
    $assertoff;
    pkt_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    desc_valid <= 1'b0;
    desc_data <= '0;
    cpl_valid <= 1'b0;
    cpl_data <= '0;
    get_ready <= 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    phantom_data = 1'b0;
    phantom_left = 0;
    ahb_busy = 1'b0;
    default_ready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    checks_on = 1'b1;
    fall_cycle = 0;
    wait_cycles(10);
    $asserton;
    #0.21;
    fab_rst_n = 1'b1;
    wait_cycles(3);
    #(pkt_period * 0.4);
    pkt_rst_n = 1'b1;
    rise_cycle = cycle;
    wait_sweep("start-up");
    reg_check(REG_ID, ID_VALUE, "ID");

    // STATUS crosses into fab_clk through a synchronizer
    wait_cycles(12);
    reg_check(REG_STATUS, 32'h1, "STATUS after the sweep");
  endtask

  function automatic void load_cases();
    $readmemh("tests/cases/hash.hex", hash_table);
    $readmemh("tests/cases/split.hex", split_words);
    $readmemh("tests/cases/shares.hex", share_words);
    $readmemh("tests/cases/idle.hex", idle_words);
    $readmemh("tests/cases/order.hex", order_words);
    $readmemh("tests/cases/random.hex", random_words);
    $readmemh("tests/cases/random_expect.hex", random_expect);
    $readmemh("tests/cases/rates.hex", model_rate);
    for (int f = 0; f < 1024; f++) begin
      if (int'(hash_table[f][9:8]) != hash_slice(f) || int'(hash_table[f][7:0]) != (f >> 2)
          || int'(slice_of(f[9:0])) != hash_slice(f) || flow_in(hash_slice(f), f >> 2) != f) begin
        fail($sformatf("bench hash disagrees with the model's table at flow %0d", f));
        break;
      end
    end
  endfunction

  // tests

  task automatic test_workload();
    int f;
    int tid;
    int rate;
    int flows [24];

    // lone transfer: repick interval
    give_credit(1, 64'h10_0000);
    wait_completions(200, "workload credit");
    f = flow_in(1, 10);
    watch_start(f, 2);
    tid = add_transfer(f, 1, 12 * 4096);
    wait_done(tid, 1000, "lone transfer");
    $display("FIGURE repick_cycles %0d", watch_max_gap);
    if (watch_max_gap > REPICK_LIMIT) begin
      fail($sformatf("lone transfer repicked after %0d cycles, limit %0d", watch_max_gap, REPICK_LIMIT));
    end
    watch_flow = -1;

    // one slice with eight backlogged flows
    for (int i = 0; i < 8; i++) begin
      give_credit(2 + i, 64'h40_0000);
    end
    wait_completions(200, "workload credit");
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 8; i++) begin
        void'(add_transfer(flow_in(2, 20 + i), 2 + i, 10 * 4096));
      end
    end
    wait_gets(4'b0100, 24, 1000, "one slice warm-up");
    measure(4'b0100, 400, rate);
    $display("FIGURE slice_gets_per_kcycle %0d", rate);
    $display("note: the model gives %0d for this traffic", model_rate[0]);
    if (rate < 500) begin
      fail($sformatf("one slice with eight flows: %0d gets per kcycle, expected 500", rate));
    end
    drain(2000, "one slice");

    // two slices, 256 random peers over all banks, credit returned in aggregate
    for (int p = 0; p < 256; p++) begin
      give_credit(4 * p + (p % 4), 96 * 1024);
    end
    wait_completions(2000, "initial credit");
    for (int i = 0; i < 12; i++) begin
      flows[i] = flow_in(0, 30 + i);
      flows[12 + i] = flow_in(3, 30 + i);
    end
    ret_every = 4;
    for (int k = 0; k < 24; k++) begin
      for (int i = 0; i < 24; i++) begin
        int p;
        p = rnd_below(256);
        void'(add_transfer(flows[i], 4 * p + (p % 4), 1 + rnd_below(16384)));
      end
    end
    wait_gets(4'b1001, 200, 2000, "two-slice warm-up");
    measure(4'b1001, 1000, rate);
    $display("FIGURE gets_per_kcycle %0d", rate);
    $display("note: the model gives %0d for this traffic", model_rate[1]);
    if (rate < 1000) begin
      fail($sformatf("two slices, random peers: %0d gets per kcycle, expected 1000", rate));
    end
    drain(8000, "two slices");
    ret_every = 0;
  endtask

  task automatic run_pair(input int peer_a, input int peer_b, input int transfers, input longint len, input string figure, input int expected);
    int rate;
    for (int k = 0; k < transfers; k++) begin
      for (int i = 0; i < 6; i++) begin
        void'(add_transfer(flow_in(0, 100 + i), peer_a, len));
        void'(add_transfer(flow_in(1, 100 + i), peer_b, len));
      end
    end
    wait_gets(4'b0011, 100, 2000, {figure, " warm-up"});
    measure(4'b0011, 500, rate);
    $display("FIGURE %s %0d", figure, rate);
    if (expected == 1000) begin
      $display("note: the model gives %0d for this traffic", model_rate[2]);
    end
    if (rate < expected) begin
      fail($sformatf("%s: %0d gets per kcycle, expected %0d", figure, rate, expected));
    end
    drain(6000, figure);
  endtask

  task automatic test_hotpeer();
    reg_write(credit_reg(77), 32'hF000_0000);
    ret_every = 4;
    run_pair(77, 77, 15, 16384, "hot_peer_gets_per_kcycle", 1000);
    ret_every = 0;
  endtask

  task automatic test_bankpeers();
    int rate;
    int peer;

    // two peers of one bank, each cached
    ret_every = 4;
    reg_write(credit_reg(8), 32'hF000_0000);
    reg_write(credit_reg(12), 32'hF000_0000);
    run_pair(8, 12, 15, 16384, "bank_pair_gets_per_kcycle", 1000);
    ret_every = 0;

    // two slices streaming 128 peers of one bank, every get a cache miss, for each bank in turn
    for (int bank = 0; bank < 4; bank++) begin
      for (int k = 1; k <= 128; k++) begin
        give_credit(4 * k + bank, 64'h10_0000);
      end
      wait_completions(2000, "bank credit");
      for (int k = 0; k < 40; k++) begin
        for (int i = 0; i < 6; i++) begin
          peer = 4 * (1 + (k * 6 + i) % 64) + bank;
          void'(add_transfer(flow_in(0, 110 + i), peer, 4096));
          void'(add_transfer(flow_in(1, 110 + i), peer + 256, 4096));
        end
      end
      wait_gets(4'b0011, 60, 2000, "bank miss warm-up");
      measure(4'b0011, 500, rate);
      if (bank == 0) begin
        $display("FIGURE bank_miss_gets_per_kcycle %0d", rate);
      end else begin
        $display("note: bank %0d, cache misses: %0d gets per kcycle", bank, rate);
      end
      if (rate < 500) begin
        fail($sformatf("two slices on bank %0d, cache misses: %0d gets per kcycle, expected 500", bank, rate));
      end

      // after the window, one completion per get to the same bank, so completions queue behind misses
      ret_every = 1;
      drain(6000, "bank miss");
      ret_every = 0;
    end
  endtask

  task automatic multi_transfer_rate(input longint len, input int peer_base, input int first, input int last, input string figure);
    int rate;

    // the peers have no credit yet, so the slice stops at a full skid buffer while descriptors arrive
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 16; i++) begin
        void'(add_transfer(flow_in(0, 40 + i), peer_base + i, len));
      end
    end
    wait_taken(4000, figure);
    mark_cycles.delete();
    mark_slice = 0;
    for (int i = 0; i < 16; i++) begin
      give_credit(peer_base + i, 64'h20_0000);
    end
    drain(6000, figure);
    mark_slice = -1;
    if (mark_cycles.size() > last) begin
      rate = int'(longint'(last - first) * 1000 / (mark_cycles[last] - mark_cycles[first]));
    end else begin
      rate = 0;
      fail($sformatf("%s: only %0d gets", figure, mark_cycles.size()));
    end
    $display("FIGURE %s %0d", figure, rate);
    $display("note: the model gives %0d for this traffic", model_rate[(len == 4096) ? 3 : 4]);
    if (rate < 500) begin
      fail($sformatf("%s: 16 flows with 8 transfers each ran at %0d gets per kcycle, expected 500", figure, rate));
    end
  endtask

  task automatic run_share_case(input int index, input int slice_index, input int local_base, input string what);
    int row;
    int n;
    int window;
    int warmup;
    real inverse_sum;
    longint expected [16];
    longint tolerance [16];
    row = 0;
    for (int k = 0; k < index; k++) begin
      row += 1 + int'(share_words[row][95:64]);
    end
    n = int'(share_words[row][95:64]);
    window = int'(share_words[row][63:32]);
    warmup = int'(share_words[row][31:0]);
    inverse_sum = 0.0;
    for (int i = 0; i < n; i++) begin
      share_flow[i] = flow_in(slice_index, local_base + i);
      share_weight[i] = int'(share_words[row + 1 + i][95:64]);
      share_protect[i] = 1'b1;
      share_capped[i] = share_words[row + 1 + i][96];
      expected[i] = longint'(share_words[row + 1 + i][63:32]);
      tolerance[i] = longint'(share_words[row + 1 + i][31:0]);
      inverse_sum += 1.0 / share_weight[i];
      set_weight(share_flow[i], share_weight[i]);
      give_credit(200 + local_base + i, 64'h3F_FFFF);
    end
    wait_completions(500, what);
    share_begin(n, warmup, window);
    for (int i = 0; i < n; i++) begin
      int gets;
      gets = int'((window + warmup) * 1.3 / (share_weight[i] * inverse_sum)) + 12;
      void'(add_transfer(share_flow[i], 200 + local_base + i, longint'(gets) * 4096));
    end
    wait_share(20 * (window + warmup), what);
    for (int i = 0; i < n; i++) begin
      longint diff;
      diff = share_bytes[i] - expected[i];
      if (diff < 0) begin
        diff = -diff;
      end
      $display("note: %s flow %0d weight %0d: %0d bytes, model %0d, tolerance %0d", what, share_flow[i], share_weight[i],
               share_bytes[i], expected[i], tolerance[i]);
      if (diff > tolerance[i]) begin
        fail($sformatf("%s: flow %0d weight %0d served %0d bytes in the window, model %0d +- %0d",
                       what, share_flow[i], share_weight[i], share_bytes[i], expected[i], tolerance[i]));
      end
    end
    drain(30000, what);
    for (int i = 0; i < n; i++) begin
      set_weight(share_flow[i], 1);
      share_capped[i] = 1'b0;
    end
  endtask

  task automatic test_slice_rate();
    multi_transfer_rate(4096, 100, 16, 112, "multi_transfer_gets_per_kcycle");
    multi_transfer_rate(6144, 120, 16, 224, "multi_transfer_split_gets_per_kcycle");
    run_share_case(2, 0, 60, "back-to-back picks, weights 1 and 3");
  endtask

  task automatic test_shares();
    int tid;
    int m;
    int tries;

    run_share_case(0, 0, 0, "weights 1, 2, 3 and 5");
    run_share_case(1, 1, 0, "weights 1 and 255");
    run_share_case(3, 2, 0, "four flows, weights 1, 2, 3 and 5");

    // a burst of one flow's descriptors against a long transfer
    give_credit(220, 64'h3F_FFFF);
    give_credit(221, 64'h3F_FFFF);
    wait_completions(200, "burst credit");
    share_flow[0] = flow_in(3, 90);
    share_weight[0] = 1;
    share_protect[0] = 1'b1;
    share_flow[1] = flow_in(3, 91);
    share_weight[1] = 1;
    share_protect[1] = 1'b0;
    share_begin(2, 0, 50);
    tid = add_transfer(share_flow[0], 220, 40 * 4096);
    for (int k = 0; k < 30; k++) begin
      void'(add_transfer(share_flow[1], 221, 4096));
    end
    wait_done(tid, 3000, "long transfer beside a burst");
    share_on = 1'b0;
    $display("note: burst: long flow %0d units, burst flow %0d units", share_service[0], share_service[1]);
    drain(3000, "burst");

    // the other flow restarts a transfer each time its last one ends
    share_flow[0] = flow_in(3, 92);
    share_flow[1] = flow_in(3, 93);
    share_begin(2, 0, 50);
    tid = add_transfer(share_flow[0], 220, 40 * 4096);
    m = add_transfer(share_flow[1], 221, 4096);
    tries = 0;
    while (t_state[tid] != ST_DONE && tries < 2000) begin
      if (t_state[m] == ST_DONE) begin
        m = add_transfer(share_flow[1], 221, 4096);
      end
      @(posedge pkt_clk);
      tries++;
    end
    share_on = 1'b0;
    $display("note: restart: long flow %0d units, restarting flow %0d units", share_service[0], share_service[1]);
    drain(3000, "restart");
  endtask

  task automatic test_weight_write();
    int flows [8];

    // weight written during the flow's traffic
    for (int i = 0; i < 8; i++) begin
      flows[i] = flow_in(2, 20 + i);
      set_weight(flows[i], 1);
      give_credit(260 + i, 64'h3F_FFFF);
    end
    wait_completions(500, "weight write credit");
    for (int i = 0; i < 8; i++) begin
      void'(add_transfer(flows[i], 260 + i, ((i < 4) ? 60 : 120) * 4096));
    end
    wait_gets(4'b0100, 60, 1000, "weight write warm-up");
    for (int i = 0; i < 4; i++) begin
      set_weight(flows[i], 3);
      reg_check(weight_reg(flows[i]), 32'd3, "weight written in traffic");
    end
    wait_gets(4'b0100, 40, 1000, "weight write settle");
    for (int i = 0; i < 8; i++) begin
      share_flow[i] = flows[i];
      share_weight[i] = (i < 4) ? 3 : 1;
      share_protect[i] = 1'b1;
    end
    share_begin(8, 0, 200);
    wait_share(3000, "weight written in traffic");
    for (int i = 0; i < 8; i++) begin
      $display("note: weight write: flow %0d (weight %0d) %0d bytes in the window", flows[i], share_weight[i], share_bytes[i]);
      reg_check(weight_reg(flows[i]), share_weight[i], "weight after a write in traffic");
    end
    drain(6000, "weight write");
    for (int i = 0; i < 4; i++) begin
      set_weight(flows[i], 1);
    end
  endtask

  task automatic test_merge();
    int base;
    for (int i = 0; i < 7; i++) begin
      give_credit(230 + i, 64'h3F_FFFF);
    end
    wait_completions(300, "merge credit");
    for (int round = 0; round < 2; round++) begin
      base = 60 + 80 * round;
      for (int i = 0; i < 3; i++) begin
        share_flow[i] = flow_in(2, base + i);
        share_weight[i] = 1;
        share_protect[i] = 1'b1;
      end
      share_begin(3, 6, 60);
      for (int i = 0; i < 3; i++) begin
        void'(add_transfer(share_flow[i], 230 + i, 24 * 4096));
        if (round == 1) begin
          wait_cycles(5 + 3 * i);
        end
      end

      // short transfers end within a slot, so the next one links into the slot being unlinked
      for (int k = 0; k < 12; k++) begin
        for (int i = 0; i < 3; i++) begin
          void'(add_transfer(flow_in(2, base + 3 + i), 233 + i, 100 + rnd_below(2900)));
        end
      end

      // new flows arriving at every phase of the pick pipeline
      for (int i = 0; i < 32; i++) begin
        wait_cycles(1 + (i % 13));
        void'(add_transfer(flow_in(2, base + 10 + i), 236, (i % 3 == 0) ? 8192 : 3000 + i));

        // zero-length descriptors are dropped and counted
        if (i % 8 == 5) begin
          void'(add_transfer(flow_in(2, base + 50 + i), 236, 0));
          void'(add_transfer(flow_in(i % 4, 250), 236, 0));
        end
      end
      drain(4000, $sformatf("merge round %0d", round));
      share_on = 1'b0;
    end
  endtask

  task automatic test_lone();
    int tid;
    int a;
    int far_gap;
    int bound;

    // lone transfer
    give_credit(240, 64'h3F_FFFF);
    for (int i = 0; i < 8; i++) begin
      give_credit(241 + i, 64'h3F_FFFF);
    end
    give_credit(249, 64'h3F_FFFF);
    give_credit(250, 64'h3F_FFFF);
    wait_completions(300, "lone credit");
    watch_start(flow_in(1, 30), 2);
    tid = add_transfer(flow_in(1, 30), 240, 16 * 4096);
    wait_done(tid, 1000, "lone transfer");
    $display("note: lone transfer repick %0d cycles", watch_max_gap);
    if (watch_max_gap > REPICK_LIMIT) begin
      fail($sformatf("lone transfer repicked after %0d cycles, limit %0d", watch_max_gap, REPICK_LIMIT));
    end

    // a new transfer in an early slot beside eight flows, frames without skid credit
    for (int i = 0; i < 8; i++) begin
      void'(add_transfer(flow_in(1, 31 + i), 241 + i, 48 * 4096));
    end
    wait_gets(4'b0010, 40, 1000, "eight flows warm-up");
    bound = 3 * 8 + SKID_DEPTH;
    for (int it = 0; it < 6; it++) begin
      a = flow_in(1, 120 + it);
      watch_start(a, 0);
      tid = add_transfer(a, 249, 5 * 4096);
      while (t_state[tid] == ST_QUEUED) begin
        @(posedge pkt_clk);
      end
      wait_cycles(1 + 2 * (it % 4));
      get_stall = 8 + 4 * (it % 3);
      wait_done(tid, 1500, "early transfer beside eight flows");
      $display("note: early transfer %0d: at most %0d other gets between its gets", it, watch_max_others);
      if (watch_max_others > bound) begin
        fail($sformatf("early transfer %0d waited %0d gets of other flows, limit %0d", tid, watch_max_others, bound));
      end
    end
    watch_flow = -1;
    drain(4000, "eight flows");

    // lone transfer beside flows whose finish slots lie far ahead; it is held to one frame in three
    far_gap = 2 * int'(order_words[1][95:64]);
    a = flow_in(1, 140);
    share_flow[0] = a;
    share_weight[0] = 1;
    share_protect[0] = 1'b1;
    share_capped[0] = 1'b1;
    for (int i = 0; i < int'(order_words[0][31:0]); i++) begin
      share_flow[1 + i] = flow_in(1, 141 + i);
      share_weight[1 + i] = int'(order_words[0][95:64]);
      share_protect[1 + i] = 1'b1;
      share_capped[1 + i] = 1'b0;
      set_weight(share_flow[1 + i], share_weight[1 + i]);
    end
    share_begin(1 + int'(order_words[0][31:0]), 0, 100000);
    for (int i = 0; i < int'(order_words[0][31:0]); i++) begin
      void'(add_transfer(share_flow[1 + i], 250, 24 * 4096));
    end
    watch_start(a, 2);
    tid = add_transfer(a, 240, longint'(order_words[0][63:32]) * 4096);
    wait_done(tid, 3000, "lone transfer beside far flows");
    if (share_on) begin
      share_on = 1'b0;
      share_limit_check();
    end
    share_capped[0] = 1'b0;
    $display("note: lone transfer beside far flows repick %0d cycles, model %0d; far flows had %0d gets, model %0d",
             watch_max_gap, far_gap, share_gets - share_count[0], int'(order_words[1][63:32]));
    if (watch_max_gap > REPICK_LIMIT) begin
      fail($sformatf("lone transfer beside far flows waited %0d cycles between gets, limit %0d", watch_max_gap, REPICK_LIMIT));
    end
    watch_flow = -1;
    drain(4000, "far flows");
    for (int i = 0; i < int'(order_words[0][31:0]); i++) begin
      set_weight(flow_in(1, 141 + i), 1);
    end
  endtask

  task automatic test_idle();
    int heavy;
    int tid;
    int x;
    int arrival;
    int model_wait;
    int waited;
    int heavy_tid;
    give_credit(250, 64'h3F_FFFF);
    give_credit(251, 64'h3F_FFFF);
    wait_completions(200, "idle credit");
    for (int i = 1; i <= 4; i++) begin
      void'(add_transfer(flow_in(3, i), 251, 4096));
    end
    drain(500, "idle flows first transfers");

    heavy = flow_in(3, 0);
    set_weight(heavy, int'(idle_words[0][63:32]));
    ref_flow = heavy;
    heavy_tid = add_transfer(heavy, 250, 28 * 4096);
    for (int i = 1; i <= 4; i++) begin
      arrival = int'(idle_words[i][95:64]);
      model_wait = int'(idle_words[i][63:32]);
      while (flow_gets[heavy] - t_ref_at_take[heavy_tid] < arrival && t_state[heavy_tid] != ST_DONE) begin
        @(posedge pkt_clk);
      end
      x = flow_in(3, i);
      tid = add_transfer(x, 251, longint'(idle_words[0][31:0]) * 4096);
      wait_done(tid, 1000, "idle flow restart");

      // the heavy flow may be picked while the descriptor travels to the calendar, and while the
      // restarted flow's first get is in flight, which the model counts
      waited = t_ref_at_done[tid] - t_ref_at_first[tid];
      $display("note: flow %0d idle for %0d slots: first get %0d cycles after its descriptor, heavy gets %0d before it and %0d during its transfer (model %0d)",
               x, int'(idle_words[i][31:0]), t_first_cycle[tid] - t_taken_cycle[tid],
               t_ref_at_first[tid] - t_ref_at_take[tid], waited, model_wait);
      if (t_first_cycle[tid] - t_taken_cycle[tid] > 40) begin
        fail($sformatf("flow %0d idle for %0d slots waited %0d cycles for its first get, limit 40",
                       x, int'(idle_words[i][31:0]), t_first_cycle[tid] - t_taken_cycle[tid]));
      end
      if (waited > model_wait) begin
        fail($sformatf("flow %0d idle for %0d slots: %0d gets of the heavy flow during its transfer, model %0d",
                       x, int'(idle_words[i][31:0]), waited, model_wait));
      end
    end
    ref_flow = -1;
    drain(4000, "heavy flow");
    set_weight(heavy, 1);
  endtask

  // rate over the takes after the first RATE_SKIP, which fill the port register and queues
  function automatic int take_rate(ref int tids [$]);
    longint span;
    span = t_taken_cycle[tids[tids.size() - 1]] - t_taken_cycle[tids[RATE_SKIP]];
    return (span > 0) ? int'(1000 * longint'(tids.size() - 1 - RATE_SKIP) / span) : 0;
  endfunction

  task automatic check_take_rate(ref int tids [$], input string what, input string figure, input int expected);
    int rate;
    wait_taken(1000, what);
    foreach (tids[k]) begin
      if (t_state[tids[k]] == ST_QUEUED) begin
        return;
      end
    end
    rate = take_rate(tids);
    $display("FIGURE %s %0d", figure, rate);
    if (rate < expected * 98 / 100 || rate > expected * 102 / 100) begin
      fail($sformatf("%s: %0d taken per kcycle, expected %0d", what, rate, expected));
    end
  endtask

  // one slice offered descriptors in every cycle: for idle flows, for busy flows, of length 0,
  // and for idle flows again while the busy flows end transfers and activate waiting ones
  task automatic test_descriptor_rates();
    int flows [4];
    int tids [$];

    give_credit(996, 64'h3F_FFFF);
    wait_completions(200, "descriptor rate credit");
    for (int k = 0; k < 64; k++) begin
      tids.push_back(add_transfer(flow_in(1, 100 + k), 996, 4096));
    end
    check_take_rate(tids, "descriptors for idle flows", "idle_descriptors_per_kcycle", 500);
    drain(1000, "idle flows");

    for (int i = 0; i < 4; i++) begin
      flows[i] = flow_in(1, 40 + i);
      void'(add_transfer(flows[i], 996, 48 * 4096));
    end
    wait_gets(4'b0010, 8, 500, "descriptor rate warm-up");

    tids.delete();
    for (int k = 0; k < 64; k++) begin
      tids.push_back(add_transfer(flows[k % 4], 996, 1));
    end
    check_take_rate(tids, "descriptors for busy flows", "busy_descriptors_per_kcycle", 1000);

    tids.delete();
    for (int k = 0; k < 64; k++) begin
      tids.push_back(add_transfer(flows[k % 4], 996, 0));
    end
    check_take_rate(tids, "descriptors of length 0", "empty_descriptors_per_kcycle", 1000);

    tids.delete();
    for (int k = 0; k < 64; k++) begin
      tids.push_back(add_transfer(flow_in(1, 164 + k), 996, 4096));
    end
    check_take_rate(tids, "descriptors for idle flows beside activations", "idle_beside_activations_per_kcycle", 500);
    drain(3000, "descriptor rates");
  endtask

  // local flows of a slice that the run has not served, from local flow 255 downwards
  task automatic fresh_flows(input int s, input int n, ref int flows [$]);
    flows.delete();
    for (int l = 255; l >= 0 && flows.size() < n; l--) begin
      if (flow_gets[flow_in(s, l)] == 0 && flow_head[flow_in(s, l)] == NO_TRANSFER) begin
        flows.push_back(flow_in(s, l));
      end
    end
    if (flows.size() < n) begin
      fail($sformatf("bench: slice %0d has %0d unserved flows, %0d needed", s, flows.size(), n));
    end
  endtask

  // Sixteen flows of slice 3 with chains of single-get transfers activate a waiting transfer
  // at every pick while 32 new flows arrive. The new flows have not been served, so no pick is
  // a placement, and the slice owes one get every 2 cycles.
  task automatic test_joins_beside_chains();
    int flows [$];
    int tids [$];
    int rate;

    give_credit(998, 64'h3F_FFFF);
    give_credit(998, 64'h3F_FFFF);
    wait_completions(200, "chain credit");
    fresh_flows(3, 16 + 32, flows);
    for (int k = 0; k < 16 * 8; k++) begin
      void'(add_transfer(flows[k % 16], 998, 4096));
    end
    wait_taken(400, "chains");
    wait_gets(4'b1000, 8, 200, "chain warm-up");
    for (int k = 0; k < 32; k++) begin
      tids.push_back(add_transfer(flows[16 + k], 998, 4096));
    end
    fork
      begin
        wait_cycles(12);
        measure(4'b1000, 100, rate);
      end
      begin
        wait_taken(1000, "new flows beside chains");
      end
    join
    $display("note: new flows beside chains: %0d gets per kcycle, %0d new flows taken per kcycle", rate, take_rate(tids));
    if (rate < 500) begin
      fail($sformatf("new flows beside chains of single-get transfers: %0d gets per kcycle, expected 500", rate));
    end
    drain(3000, "new flows beside chains");
  endtask

  // Eight flows of slice 3 pick in every frame from the lower context macro while descriptors
  // arrive in every cycle, two or three for those flows before each one for a new flow
  task automatic test_mixed_joins();
    int flows [$];
    int next;

    fresh_flows(3, 8 + 16, flows);
    for (int i = 0; i < 8; i++) begin
      void'(add_transfer(flows[i], 998, 16 * 4096));
    end
    wait_taken(200, "mixed case flows");
    wait_gets(4'b1000, 8, 200, "mixed case warm-up");
    next = 0;
    for (int g = 0; g < 16; g++) begin
      int n;
      n = 2 + rnd_below(2);
      for (int k = 0; k < n; k++) begin
        void'(add_transfer(flows[next % 8], 998, 4096));
        next++;
      end
      void'(add_transfer(flows[8 + g], 998, 4096));
    end
    drain(3000, "busy and new flows beside picks in every frame");
  endtask

  // Sixteen flows of slice 1 queue 30 single-get transfers each while get_ready is low. Their
  // waiting transfers fill the upper context macro and the later ones lie in the lower macro,
  // so once the drain reaches them a finished transfer and its successor both lie there. The
  // flows are topped up just before that point, so descriptors take reserves in the upper
  // macro while the chains pass into the lower one, and the new transfers bring them back up.
  task automatic test_backlog();
    int flows [16];
    int rate;
    longint start;
    longint took;

    give_credit(990, 64'h3F_FFFF);
    give_credit(990, 64'h3F_FFFF);
    wait_completions(200, "backlog credit");
    for (int i = 0; i < 16; i++) begin
      flows[i] = flow_in(1, 96 + i);
    end

    // held backlog
    get_stall = 1_000_000;
    for (int k = 0; k < BACKLOG_DEPTH; k++) begin
      for (int i = 0; i < 16; i++) begin
        void'(add_transfer(flows[i], 990, 4096));
      end
    end
    wait_taken(2000, "backlog taken while get_ready is low");
    start = cycle;
    get_stall = 0;

    // top-up while the chains pass into the lower macro
    wait_gets(4'b0010, 16 * BACKLOG_UPPER, 2000, "backlog drain from the upper macro");
    $display("note: backlog: %0d gets in %0d cycles before the top-up", 16 * BACKLOG_UPPER, cycle - start);
    for (int k = 0; k < BACKLOG_TOP_UP; k++) begin
      for (int i = 0; i < 16; i++) begin
        void'(add_transfer(flows[i], 990, 4096));
      end
    end
    start = cycle;
    fork
      measure(4'b0010, BACKLOG_WINDOW, rate);
      begin
        wait_taken(2000, "backlog top-up while the flows drain");
        took = cycle - start;
      end
    join
    $display("note: backlog: %0d top-up descriptors taken in %0d cycles, %0d gets per kcycle over the first %0d",
             16 * BACKLOG_TOP_UP, took, rate, BACKLOG_WINDOW);
    drain(4000, "backlog");
  endtask

  task automatic test_credit();
    int tid;
    int held;
    int blocked;
    int q_flow;
    longint gets_before;
    longint write_start;
    longint write_end;
    logic [31:0] data;
    longint diff;
    int cut;
    bit ok;

    // the debit needs the whole length
    give_credit(300, 4095);
    wait_completions(100, "threshold credit");
    tid = add_transfer(flow_in(0, 5), 300, 4096);
    wait_cycles(200);
    if (t_gets[tid] != 0) begin
      fail("get of 4096 bytes left with a balance of 4095");
    end
    give_credit(300, 1);
    wait_done(tid, 100, "get after the balance reached its length");
    tid = add_transfer(flow_in(0, 5), 300, 100);
    give_credit(300, 99);
    wait_cycles(100);
    if (t_gets[tid] != 0) begin
      fail("get of 100 bytes left with a balance of 99");
    end
    give_credit(300, 1);
    wait_done(tid, 100, "get of 100 bytes");

    // a head waiting for credit retries after a configuration write
    tid = add_transfer(flow_in(0, 5), 300, 4096);
    wait_cycles(100);
    reg_write(credit_reg(300), 4096);
    wait_done(tid, 200, "head retried after a credit write");

    // one slice held on a peer without credit, the others keep running
    for (int p = 302; p < 320; p++) begin
      give_credit(p, 64'h3F_FFFF);
    end
    wait_completions(300, "stall credit");
    held = add_transfer(flow_in(1, 5), 301, 8 * 4096);
    wait_cycles(40);
    gets_before = gets_slice[1];
    q_flow = flow_in(1, 6);
    void'(add_transfer(q_flow, 302, 20 * 4096));
    for (int k = 0; k < 5; k++) begin
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 3; i++) begin
          if (s == 1) begin
            void'(add_transfer(flow_in(1, 7 + i), 302, 4096));
          end else begin
            void'(add_transfer(flow_in(s, 7 + i), 303 + 4 * i + s, 8192));
          end
        end
      end
    end
    wait_cycles(600);
    if (dq.size() != 0) begin
      fail($sformatf("%0d descriptors not taken while slice 1 waited for credit", dq.size()));
    end
    blocked = 0;
    for (int t = 0; t < t_count; t++) begin
      if (t_state[t] != ST_DONE && t_state[t] != ST_KILLED && hash_slice(t_flow[t]) != 1) begin
        blocked++;
      end
    end
    if (blocked != 0) begin
      fail($sformatf("%0d transfers of other slices stalled behind slice 1", blocked));
    end
    if (gets_slice[1] != gets_before) begin
      fail($sformatf("slice 1 sent %0d gets past a head without credit", gets_slice[1] - gets_before));
    end
    mark_cycles.delete();
    mark_slice = 1;
    reg_write(credit_reg(301), 8 * 4096);
    wait_done(held, 1000, "held transfer after credit write");
    if (mark_cycles.size() == 0 || mark_cycles[0] != t_first_cycle[held]) begin
      fail("after the credit write, slice 1 did not send the waiting head first");
    end
    mark_slice = -1;
    drain(4000, "slice held on credit");

    // saturation
    reg_write(credit_reg(303 + 64), 32'hFFFF_F000);
    give_credit(303 + 64, COMPLETION_MAX);
    wait_completions(100, "saturation");
    reg_check(credit_reg(303 + 64), 32'hFFFF_FFFF, "balance saturates");
    give_credit(303 + 64, 5);
    wait_completions(100, "saturation");
    reg_check(credit_reg(303 + 64), 32'hFFFF_FFFF, "balance stays saturated");

    // completions and a credit write of one peer: each applied once, in either order
    reg_write(credit_reg(304), 1000);
    cpl_peer_watch = 304;
    cpl_take_cycle.delete();
    cpl_take_word.delete();
    write_start = 0;
    write_end = 0;
    fork
      begin
        for (int k = 0; k < 22; k++) begin
          cq.push_back({22'(1 << k), 10'd304});
          wait_cycles(3);
        end
      end
      begin
        wait_cycles(20);
        write_start = cycle;
        reg_write(credit_reg(304), 32'h0100_0000);
        write_end = cycle;
      end
    join
    wait_completions(200, "completions beside a write");
    reg_read(credit_reg(304), data);
    diff = longint'(data) - 64'h0100_0000;
    ok = 1'b0;
    cut = 0;
    for (int c = 0; c <= 22; c++) begin
      if (diff == (64'd1 << 22) - (64'd1 << c)) begin
        ok = 1'b1;
        cut = c;
      end
    end
    if (!ok) begin
      fail($sformatf("credit write among completions: balance %h is not the write plus a run of the later completions", data));
    end else begin
      for (int k = 0; k < cpl_take_word.size(); k++) begin
        int bit_index;
        bit_index = $clog2(int'(cpl_take_word[k][31:10]));
        // a completion taken shortly before the write may still be queued when the write lands
        if (cpl_take_cycle[k] < write_start - 16 && bit_index >= cut) begin
          fail($sformatf("completion %0d taken before the write began counts after it", bit_index));
        end
        if (cpl_take_cycle[k] > write_end && bit_index < cut) begin
          fail($sformatf("completion %0d taken after the write ended was lost", bit_index));
        end
      end
      $display("note: credit write landed after %0d of 22 completions", cut);
    end
    bal[304] = longint'(data);
    cpl_peer_watch = -1;

    // credit writes among debits of one peer streamed by two slices: the balance read
    // afterwards is the written value less the gets debited after the write landed
    for (int round = 0; round < 3; round++) begin
      longint written;
      int after_start;
      int after_end;
      int debited;
      reg_write(credit_reg(305), 32'h0100_0000);
      for (int i = 0; i < 3; i++) begin
        void'(add_transfer(flow_in(0, 12 + i), 305, 12 * 4096));
        void'(add_transfer(flow_in(2, 12 + i), 305, 12 * 4096));
      end
      get_peer_watch = 305;
      get_take_cycle.delete();
      wait_gets(4'b0101, 12 + 8 * round, 1000, "debits before a credit write");
      written = 64'h0200_0000 + 64'(round) * 64'h10_0000;
      write_start = cycle;
      reg_write(credit_reg(305), written[31:0]);
      write_end = cycle;
      drain(2000, "debits around a credit write");
      get_peer_watch = -1;
      reg_read(credit_reg(305), data);
      after_start = 0;
      after_end = 0;
      foreach (get_take_cycle[k]) begin
        after_start += (get_take_cycle[k] >= write_start) ? 1 : 0;
        after_end += (get_take_cycle[k] > write_end) ? 1 : 0;
      end
      diff = written - longint'(data);
      debited = int'(diff / 4096);
      $display("note: credit write among debits %0d: %0d gets debited after it, %0d taken after its start, %0d after its end",
               round, debited, after_start, after_end);

      // a get debited before the write can still be on its way to the get port
      if (diff < 0 || diff % 4096 != 0 || debited > after_start || debited < after_end - SKID_DEPTH - 2) begin
        fail($sformatf("credit write among debits: balance %h is not the write %h less a run of the later gets (%0d to %0d)",
                       data, written, after_end - SKID_DEPTH - 2, after_start));
      end
      bal[305] = longint'(data);
    end

    // final balances
    for (int p = 300; p < 306; p++) begin
      reg_check(credit_reg(p), bal[p][31:0], "balance after credit tests");
    end
  endtask

  // A get waits for credit while a write of its peer's balance lands. Each trial takes a
  // new peer at balance 0 and an idle flow of slice 3, and the write's address phase
  // comes a swept number of packet cycles after the descriptor, at four phases of the
  // clocks. The get must leave after the write, whichever of the two the bank saw first.
  task automatic test_write_meets_debit();
    localparam int WRITE_EDGES = 6;
    localparam int DELAYS = 13;
    localparam int LEAD_LOW = 0;
    localparam int LEAD_HIGH = 10;
    localparam int GET_LIMIT = 300;
    int trial;
    int tid;
    int peer;
    int lead;
    int missed;
    int lead_low;
    int lead_high;
    bit lead_seen [int];
    longint address_cycle;
    longint start;

    trial = 0;
    missed = 0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      for (int delay = 0; delay < DELAYS; delay++) begin
        peer = 800 + trial;
        tid = -1;
        address_cycle = -1;
        fab_edge_at_phase(quarter, 4);
        fork
          begin
            repeat (delay) @(posedge pkt_clk);
            #(pkt_period * 0.2);
            tid = add_transfer(flow_in(3, 64 + trial), peer, 4096);
          end
          begin
            repeat (WRITE_EDGES) @(posedge fab_clk);
            #(AHB_DRIVE_DELAY);
            fork
              begin
                @(posedge fab_clk);
                address_cycle = cycle;
              end
            join_none
            beat(0, 1'b1, credit_reg(peer), 32'h1_0000);
            credit_write_begin(credit_reg(peer));
            ahb_run(1, 1'b1);
            if (b_resp[0]) begin
              credit_write_end(credit_reg(peer));
              fail($sformatf("credit write of peer %0d answered ERROR", peer));
            end else begin
              apply_write(credit_reg(peer), 32'h1_0000);
            end
          end
        join

        start = cycle;
        while (t_state[tid] != ST_DONE && cycle - start < GET_LIMIT) begin
          @(posedge pkt_clk);
        end
        if (t_state[tid] == ST_QUEUED) begin
          fail($sformatf("descriptor of peer %0d not taken", peer));
        end
        lead = int'(address_cycle - t_taken_cycle[tid]);
        lead_seen[lead] = 1'b1;
        lead_low = (trial == 0 || lead < lead_low) ? lead : lead_low;
        lead_high = (trial == 0 || lead > lead_high) ? lead : lead_high;
        if (t_state[tid] != ST_DONE) begin
          missed++;
          fail($sformatf("get of peer %0d not offered %0d cycles after a credit write whose address phase came %0d packet cycles after the descriptor (quarter %0d)",
                         peer, GET_LIMIT, lead, quarter));

          // a second write lets the slice go on
          reg_write(credit_reg(peer), 32'h1_0000);
          wait_done(tid, GET_LIMIT, "get after a second credit write");
        end
        trial++;
      end
    end

    for (int lead_index = LEAD_LOW; lead_index <= LEAD_HIGH; lead_index++) begin
      if (!lead_seen.exists(lead_index)) begin
        fail($sformatf("credit write against a waiting get: no trial with the address phase %0d packet cycles after the descriptor", lead_index));
      end
    end
    $display("note: credit write against a waiting get: %0d trials, leads %0d to %0d packet cycles, %0d gets not offered",
             trial, lead_low, lead_high, missed);
  endtask

  // busy flows beside a flow that ends
  task automatic test_held_flows();
    int ended [4];

    for (int s = 0; s < 4; s++) begin
      give_credit(910 + s, 64'h3F_FFFF);
    end
    wait_completions(200, "held flows credit");
    for (int s = 0; s < 4; s++) begin
      void'(add_transfer(flow_in(s, 157), 910 + s, 24 * 4096));
      void'(add_transfer(flow_in(s, 221), 910 + s, 24 * 4096));
      ended[s] = add_transfer(flow_in(s, 189), 910 + s, 1);
    end
    for (int s = 0; s < 4; s++) begin
      wait_done(ended[s], 300, "single-byte transfer beside two held flows");
    end

    // local flow 189 has ended, and flows 157 and 221 must queue their next transfers
    // behind the long ones
    for (int s = 0; s < 4; s++) begin
      void'(add_transfer(flow_in(s, 157), 910 + s, 2 * 4096));
      void'(add_transfer(flow_in(s, 221), 910 + s, 2 * 4096));
    end
    drain(2000, "held flows");
  endtask

  // Contexts freed and taken again beside transfers that keep theirs. With the skid
  // credit used up no pick runs during the fill, so the transfers take the contexts in
  // the order of their descriptors. Those near the top of the fill end after one get,
  // and new flows then take the contexts that they freed. The fill leaves out the flows
  // that the run has just served, whose finish times are ahead.
  task automatic test_context_reuse();
    int first;

    give_credit(918, 64'h3F_FFFF);
    wait_completions(200, "context reuse credit");
    for (int i = 0; i < SKID_DEPTH; i++) begin
      void'(add_transfer(flow_in(0, i), 917, 1));
    end
    wait_taken(200, "skid fill");
    wait_cycles(100);
    first = t_count;
    for (int l = 0; l < 224; l++) begin
      void'(add_transfer(flow_in(0, 32 + l), 918, (l >= 208 && l != 219) ? 4096 : 3 * 4096));
    end
    wait_taken(1000, "context reuse fill");
    wait_cycles(64);
    give_credit(917, SKID_DEPTH);
    for (int l = 208; l < 224; l++) begin
      if (l != 219) begin
        wait_done(first + l, 2000, "short transfers at the top of the fill");
      end
    end

    // a get without credit stops the picks again, so the new flows take the lowest free contexts
    void'(add_transfer(flow_in(0, 31), 917, 1));
    wait_cycles(100);
    for (int l = 6; l < 31; l++) begin
      void'(add_transfer(flow_in(0, l), 918, 4096));
    end
    wait_taken(1000, "new flows beside the long transfers");
    wait_cycles(64);
    give_credit(917, 1);
    drain(4000, "contexts taken again");

    // Waiting transfers fill the upper macro first, and then the lower one. A new flow
    // after them needs two of the contexts left, and the transfers behind it must follow.
    for (int k = 0; k < 320; k++) begin
      void'(add_transfer(flow_in(0, 16 + k % 8), 915, 4096));
    end
    for (int k = 0; k < 4; k++) begin
      void'(add_transfer(flow_in(0, 24), 915, 4096));
    end
    for (int k = 0; k < 16; k++) begin
      void'(add_transfer(flow_in(0, 16 + k % 8), 915, 4096));
    end
    wait_taken(1500, "a new flow beside 328 waiting transfers");
    give_credit(915, 64'h3F_FFFF);
    drain(3000, "waiting transfers");
  endtask

  // Idle flows join in every group of 32 contexts of the upper macro. Eight flows pick in
  // every frame, so their link writes hold the lower macro and a join takes the lowest free
  // upper context, which its single get carries. Busy-flow descriptors then fill the rest of
  // that group, and the next join starts the group above. They are offered two cycles apart
  // because back-to-back allocations take the highest free context every other time.
  task automatic join_upper_groups(input int s, output int first);
    int flows [8];
    int joined;
    int context_index;
    int next_flow;
    int group_count;
    string contexts;

    give_credit(934, 64'h3F_FFFF);
    wait_completions(200, "group joins credit");
    first = t_count;
    for (int i = 0; i < 8; i++) begin
      flows[i] = flow_in(s, 40 + i);
      void'(add_transfer(flows[i], 934, 64 * 4096));
    end
    wait_gets(1 << s, 16, 500, "group joins warm-up");
    next_flow = 0;
    group_count = 0;
    contexts = "";
    while (group_count < 8 && next_flow < 24) begin
      joined = add_transfer(flow_in(s, 224 + next_flow), 934, 1);
      next_flow++;
      wait_done(joined, 300, "idle flow joining beside picks in every frame");
      context_index = t_ctx[joined];
      contexts = $sformatf("%s %0d", contexts, context_index);
      if (context_index < CONTEXTS / 2) begin
        continue;
      end
      group_count++;
      if (context_index >= CONTEXTS - 32) begin
        break;
      end
      for (int k = 0; k < 32 - context_index % 32; k++) begin
        void'(add_transfer(flows[k % 8], 934, 1));
        wait_cycles(2);
      end
      wait_taken(100, "descriptors filling an upper context group");
      wait_cycles(8);
    end
    $display("note: slice %0d, idle flows joined in contexts%s", s, contexts);
  endtask

  // flows that come and go, then every context of one slice at a time
  task automatic test_contexts();
    int fill_flows [CONTEXT_FILL_FLOWS];
    int taken_slice [4];
    int joins_first;
    int joins_last;
    int held;
    int first;
    int offered;
    int expected;
    int taken;
    int now;
    longint last_take;

    // a short transfer on 64 flows of each slice; each flow returns its reserve context
    for (int s = 0; s < 4; s++) begin
      give_credit(920 + s, 64'h3F_FFFF);
    end
    give_credit(916, 64'h3F_FFFF);
    wait_completions(200, "context credit");
    for (int k = 0; k < 64; k++) begin
      for (int s = 0; s < 4; s++) begin
        void'(add_transfer(flow_in(s, 4 * k), 920 + s, 1 + rnd_below(4096)));
      end
    end
    drain(3000, "short flows");

    // the peer has no credit, so the skid buffer fills and no transfer ends while the
    // slice takes descriptors; it holds CONTEXTS - F transfers, one of them taken before
    // the count starts, its queue three and the port register one before it stops, and
    // must stop before the offer runs out
    expected = CONTEXTS - CONTEXT_FILL_FLOWS - 1 + 4;
    offered = expected + 64;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < CONTEXT_FILL_FLOWS; i++) begin
        fill_flows[i] = flow_in(s, (i == 0) ? 52 : (i == 1) ? 72 : 100 + 7 * i);
      end
      wait_taken(3000, "descriptors left from the slice before");

      // While slice 0 drains, idle flows of slice 3 join in each of its upper context groups.
      // The capacity depends only on CONTEXTS and the flows that hold transfers, so slice 3
      // must still stop at the count of slice 0 once those transfers have ended.
      if (s == 1) begin
        join_upper_groups(3, joins_first);
        joins_last = t_count;
      end
      if (s == 3) begin
        for (int tid = joins_first; tid < joins_last; tid++) begin
          wait_done(tid, 3000, "transfers beside the joins in every upper group");
        end
      end

      // Local flow 72 starts a long transfer on a peer with credit, and local flow 104
      // ends a single-byte one beside it. Flow 72 still holds its transfer when the fill
      // starts and must take the fill's transfers behind it, so the slice stops at the
      // count of every other slice.
      give_credit(926 + s, 64'h3F_FFFF);
      wait_completions(200, "held flow credit");
      void'(add_transfer(fill_flows[1], 926 + s, 128 * 4096));
      held = add_transfer(flow_in(s, 104), 926 + s, 1);
      wait_done(held, 300, "single-byte transfer beside the held flow");
      wait_cycles(20);
      first = t_count;
      for (int k = 0; k < offered; k++) begin
        void'(add_transfer(fill_flows[k % CONTEXT_FILL_FLOWS], 930 + s, (k < CONTEXT_FILL_FLOWS) ? 3 * 4096 : 4096));
      end
      taken = 0;
      last_take = cycle;
      while (cycle - last_take < 64) begin
        @(posedge pkt_clk);
        now = 0;
        for (int tid = first; tid < first + offered; tid++) begin
          now += (t_state[tid] != ST_QUEUED) ? 1 : 0;
        end
        if (now != taken) begin
          taken = now;
          last_take = cycle;
        end
      end
      $display("note: slice %0d with %0d flows took %0d descriptors with every context in use", s, CONTEXT_FILL_FLOWS, taken);
      taken_slice[s] = taken;
      if (s == 3 && taken < taken_slice[0]) begin
        fail($sformatf("slice 3 with %0d flows took %0d descriptors and slice 0 took %0d, so %0d of its contexts stayed in use after the idle flows that joined in its upper groups had ended",
                       CONTEXT_FILL_FLOWS, taken, taken_slice[0], taken_slice[0] - taken));
      end else if (s > 0 && taken != taken_slice[0]) begin
        fail($sformatf("slice %0d with %0d flows took %0d descriptors and slice 0 took %0d", s, CONTEXT_FILL_FLOWS, taken, taken_slice[0]));
      end
      if (taken < expected) begin
        fail($sformatf("slice %0d with %0d flows stopped after %0d descriptors, expected at least %0d (CONTEXTS - %0d transfers, queue and port register)",
                       s, CONTEXT_FILL_FLOWS, taken, expected, CONTEXT_FILL_FLOWS));
      end
      if (taken == offered) begin
        fail($sformatf("slice %0d with %0d flows took all %0d descriptors offered, more than its contexts can hold",
                       s, CONTEXT_FILL_FLOWS, offered));
      end
      give_credit(930 + s, 64'h3F_FFFF);

      // Once the rest of the offer is in, the lower macro is still full of waiting
      // transfers and a new flow starts beside the chains. Its long transfer must keep
      // one context while the chains free the lower macro.
      if (s == 0) begin
        wait_taken(3000, "rest of the offer");
        void'(add_transfer(flow_in(s, 8), 916, 96 * 4096));
      end
    end
    drain(6000, "every context in use");
  endtask

  // Eight flows of slice 3 pick in every frame with their transfers in the lower context macro,
  // whose port the picks use in both phases. Their waiting transfers fill the upper macro, so
  // the later descriptors have their reserves in the lower one, and each is written only when
  // a pick start is held for it.
  task automatic test_descriptor_wait();
    int flows [8];
    longint start;

    give_credit(980, 64'h3F_FFFF);
    wait_completions(200, "descriptor wait credit");
    for (int i = 0; i < 8; i++) begin
      flows[i] = flow_in(3, 160 + i);
      void'(add_transfer(flows[i], 980, 64 * 4096));
    end
    wait_gets(4'b1000, 16, 500, "descriptor wait warm-up");
    for (int k = 0; k < 256; k++) begin
      void'(add_transfer(flows[k % 8], 980, 1));
    end
    wait_taken(1000, "waiting transfers beside picks in every frame");
    start = cycle;
    for (int k = 0; k < 24; k++) begin
      void'(add_transfer(flows[k % 8], 980, 1));
    end
    wait_taken(DESC_WAIT_LIMIT, "descriptors whose reserves lie in the macro that the picks use");
    $display("note: 24 descriptors with reserves in the lower macro taken in %0d cycles beside picks in every frame",
             cycle - start);
    drain(4000, "descriptor wait");
  endtask

  // Eight flows of slice 2 pick in every frame from the lower context macro, and their
  // reserves and 247 waiting transfers leave one context of the upper macro free. A new flow
  // that joins at a pick then finds the lower macro taken by the link write, so its transfer
  // takes the last upper context and its reserve must come from the lower macro. The flow's
  // second descriptor is written into that reserve while the first transfer still has gets
  // to send. With the upper macro full, new flows can join only in a frame held for them,
  // and their transfers are long so that their own picks also link into the lower macro.
  task automatic test_reserve_and_hold();
    int flows [8];
    int first;
    int second;
    int idle [$];
    longint start;
    longint gap;
    longint longest;

    give_credit(985, 64'h3F_FFFF);
    wait_completions(200, "reserve case credit");
    for (int i = 0; i < 8; i++) begin
      flows[i] = flow_in(2, 160 + i);
      void'(add_transfer(flows[i], 985, 64 * 4096));
    end
    wait_gets(4'b0100, 16, 500, "reserve case warm-up");
    for (int k = 0; k < 256 - 8 - 1; k++) begin
      void'(add_transfer(flows[k % 8], 985, 1));
    end
    wait_taken(1000, "waiting transfers that leave one upper context");

    // transfer and reserve
    first = add_transfer(flow_in(2, 180), 985, 32 * 4096);
    second = add_transfer(flow_in(2, 180), 985, 2 * 4096);
    wait_taken(DESC_WAIT_LIMIT, "a new flow beside one free upper context");
    if (t_state[first] == ST_DONE || t_state[second] == ST_QUEUED) begin
      fail("reserve case: the second descriptor was not taken while the first transfer had gets to send");
    end

    // new flows while the first transfer holds the last upper context
    start = cycle;
    for (int k = 0; k < 16; k++) begin
      idle.push_back(add_transfer(flow_in(2, 200 + k), 985, 16 * 4096));
    end
    wait_taken(16 * HOLD_GAP_LIMIT, "new flows beside a full upper macro");
    if (t_state[first] == ST_DONE) begin
      fail("held join: the first transfer ended before the last new flow was taken, so the upper macro had room");
    end
    wait_done(second, 2000, "second transfer of the flow that took the last upper context");
    $display("note: the new flow's transfers carried contexts %0d and %0d", t_ctx[first], t_ctx[second]);
    longest = 0;
    foreach (idle[k]) begin
      if (t_state[idle[k]] != ST_QUEUED) begin
        gap = t_taken_cycle[idle[k]] - ((k == 0) ? start : t_taken_cycle[idle[k - 1]]);
        longest = (gap > longest) ? gap : longest;
      end
    end
    $display("note: 16 new flows beside a full upper macro taken in %0d cycles, longest gap %0d",
             t_taken_cycle[idle[15]] - start, longest);
    if (longest > HOLD_GAP_LIMIT) begin
      fail($sformatf("new flows beside a full upper macro: %0d cycles between two descriptors taken, limit %0d",
                     longest, HOLD_GAP_LIMIT));
    end
    drain(4000, "reserve and hold");
  endtask

  // one slice's skid credit used up by single-byte gets of its first flows on a peer without
  // credit, then one transfer on each local flow and later transfers behind them; returns the
  // descriptors taken before the port stops
  task automatic fill_flows(input int s, input int peer, input int later, input int later_len, output int taken);
    int first;
    int offered;
    int now;
    longint last_take;

    for (int i = 0; i < SKID_DEPTH; i++) begin
      void'(add_transfer(flow_in(s, i), peer, 1));
    end
    wait_taken(200, "skid fill");
    wait_cycles(100);

    first = t_count;
    group_next = 1;
    for (int l = 0; l < 256; l++) begin
      void'(add_transfer(flow_in(s, l), peer, 4096));
    end
    group_next = 2;
    for (int l = 0; l < later; l++) begin
      void'(add_transfer(flow_in(s, l), peer, (l >= 64 && l < 96) ? later_len : 4096));
    end
    group_next = 0;
    offered = 256 + later;
    taken = 0;
    last_take = cycle;
    while (cycle - last_take < 64) begin
      @(posedge pkt_clk);
      now = 0;
      for (int tid = first; tid < first + offered; tid++) begin
        now += (t_state[tid] != ST_QUEUED) ? 1 : 0;
      end
      if (now != taken) begin
        taken = now;
        last_take = cycle;
      end
    end
  endtask

  // 256 flows with one transfer each use every context of a slice with their reserves
  task automatic test_flow_fill();
    int taken_first;
    int taken_again;
    int taken_slice [4];
    int start;
    int rate;

    for (int s = 0; s < 4; s++) begin
      group_early_left[s] = 256;
      group_order_failed[s] = 1'b0;
      fill_flows(s, 940 + s, 256, 4 * 4096, taken_first);
      taken_slice[s] = taken_first;
      $display("note: slice %0d took %0d descriptors with all 256 flows holding a transfer", s, taken_first);

      // the slices are identical and see the same sequence
      if (s > 0 && taken_first != taken_slice[0]) begin
        fail($sformatf("slice %0d took %0d descriptors in its full fill and slice 0 took %0d", s, taken_first, taken_slice[0]));
      end
      if (taken_first < 256 + 4) begin
        fail($sformatf("slice %0d stopped after %0d descriptors with 256 flows, expected at least 260 (one transfer per flow, queue and port register)",
                       s, taken_first));
      end

      // every transfer of the full slot leaves before the first of the next slot
      group_order_on = 1'b1;
      start = t_count - 256;
      give_credit(940 + s, 64'h3F_FFFF);
      give_credit(940 + s, 64'h3F_FFFF);

      // every flow keeps a transfer waiting behind the one on the calendar, so one get is due
      // every two cycles; the design sends fewer here, and the rate is printed, not checked
      wait_gets(1 << s, 20, 500, "full slot warm-up");
      measure(1 << s, 400, rate);
      $display("note: slice %0d, 256 flows with waiting transfers: %0d gets per kcycle, specified 500", s, rate);
      for (int l = 0; l < 256; l++) begin
        if (l < 64 || l >= 96) begin
          wait_done(start + l, 3000, "short transfers of the next slot");
        end
      end

      // the short flows have ended; a flow that kept its transfer must still queue a new one behind it
      for (int l = 64; l < 96; l++) begin
        if (t_state[start + l] == ST_DONE) begin
          fail($sformatf("slice %0d: flow %0d finished its long transfer before the short flows", s, l));
        end
        void'(add_transfer(flow_in(s, l), 940 + s, 4096));
      end
      drain(4000, "flows after a full slot");
      group_order_on = 1'b0;
      if (group_early_left[s] != 0) begin
        fail($sformatf("slice %0d: %0d transfers of the full slot unfinished", s, group_early_left[s]));
      end

      // the same fill again finds every context free
      fill_flows(s, 950 + s, 32, 4096, taken_again);
      group_early_left[s] = 0;
      $display("note: slice %0d took %0d descriptors in the second fill", s, taken_again);
      if (taken_again != taken_first) begin
        fail($sformatf("slice %0d took %0d descriptors in the second fill of 256 flows and %0d in the first",
                       s, taken_again, taken_first));
      end
      give_credit(950 + s, 64'h3F_FFFF);
      give_credit(950 + s, 64'h3F_FFFF);
      drain(4000, "second fill");
    end

    // From a packet reset every finish time is 0, so the 256 transfers of a fill of slice 0
    // share slot 0 and each pick moves one into slot 1. Credit for the six single-byte gets
    // and 250 more lets exactly 256 picks start, so slot 1 links all 256 flows before any
    // pick takes it.
    pkt_reset_pulse(40);
    wait_sweep("slot fill");
    for (int i = 0; i < SKID_DEPTH; i++) begin
      void'(add_transfer(flow_in(0, i), 960, 1));
    end
    wait_taken(200, "skid fill");
    wait_cycles(100);
    for (int l = 0; l < 256; l++) begin
      void'(add_transfer(flow_in(0, l), 960, 2 * 4096));
    end
    wait_taken(2000, "slot fill");
    wait_cycles(64);
    give_credit(960, SKID_DEPTH + 250 * 4096);
    wait_gets(1, SKID_DEPTH + 250, 1000, "gets of the first slot");
    wait_cycles(200);
    // credit beyond the transfers' own lets any extra get reach the port
    give_credit(960, (SKID_DEPTH + 256 + 64) * 4096);
    drain(2000, "all 256 flows in one slot");
    wait_cycles(300);

    // the emptied slot must not hold back a later transfer of the slice
    void'(add_transfer(flow_in(0, 7), 960, 3 * 4096));
    drain(1000, "a transfer after the full slot");
    test_last_context();
  endtask

  // After a packet reset the 256 local flows of slice 0 take the lower context macro in the
  // order of their descriptors, and their reserves the upper one. Credit for the six single-byte
  // gets and 50 more lets 56 picks start, which take the latest transfers first. Only the 56th,
  // in context 200, has a single get, so it frees context 200 and its reserve. Descriptors of
  // three flows that hold transfers then take the reserve, context 200 and nothing else, and a
  // later transfer of the third flow must wait until credit frees more contexts.
  task automatic test_last_context();
    int first;
    int lowest;
    int highest;

    pkt_reset_pulse(40);
    wait_sweep("last free context");
    for (int i = 0; i < SKID_DEPTH; i++) begin
      void'(add_transfer(flow_in(0, i), 962, 1));
    end
    wait_taken(200, "skid fill");
    wait_cycles(100);
    first = t_count;
    for (int l = 0; l < 256; l++) begin
      void'(add_transfer(flow_in(0, l), 962, (l > 200) ? 2 * 4096 : 4096));
    end
    wait_taken(2000, "fill of every context");
    wait_cycles(64);
    give_credit(962, SKID_DEPTH + 50 * 4096);
    wait_gets(1, SKID_DEPTH + 50, 1000, "gets of the latest transfers");
    wait_cycles(100);
    lowest = CONTEXTS;
    highest = -1;
    for (int tid = first; tid < first + 256; tid++) begin
      if (t_gets[tid] > 0) begin
        lowest = (t_ctx[tid] < lowest) ? t_ctx[tid] : lowest;
        highest = (t_ctx[tid] > highest) ? t_ctx[tid] : highest;
      end
    end
    $display("note: the first 50 gets of the fill came from contexts %0d to %0d", lowest, highest);
    for (int l = 0; l < 3; l++) begin
      void'(add_transfer(flow_in(0, l), 962, 4096));
    end
    void'(add_transfer(flow_in(0, 2), 962, 4096));
    wait_cycles(100);
    give_credit(962, (SKID_DEPTH + 2 * 256 + 64) * 4096);
    drain(3000, "transfers after the last free context");
    test_freed_context();
  endtask

  // After a packet reset, with the picks of slice 0 stopped, eight flows take the lower
  // context macro with long transfers, and their waiting transfers take all but one context
  // of the upper macro. Once the picks run, a new flow joins in that last upper context
  // (the P6 writes hold the lower macro), so its reserve and its second transfer lie in the
  // lower macro. Its first transfer ends, the second is activated in the lower macro and
  // the upper context is freed. The inverse weight of 16 parks the second transfer 16 slots
  // ahead, so the new flow holds its context without picking. Two descriptors of one of
  // the eight flows then arrive: the first takes the freed context as its reserve and the
  // second is written there. The eight backlogged flows must keep one get every two cycles
  // meanwhile.
  task automatic test_freed_context();
    int flows [8];
    int heavy;
    int first;
    int rate;

    pkt_reset_pulse(40);
    wait_sweep("freed context");
    heavy = flow_in(0, 120);
    set_weight(heavy, 16);
    give_credit(967, 64'h3F_FFFF);
    give_credit(967, 64'h3F_FFFF);
    wait_completions(200, "freed context credit");
    for (int i = 0; i < SKID_DEPTH; i++) begin
      void'(add_transfer(flow_in(0, i), 966, 1));
    end
    wait_taken(200, "skid fill");
    wait_cycles(100);

    // long transfers, then all but one upper context
    for (int i = 0; i < 8; i++) begin
      flows[i] = flow_in(0, 160 + i);
      void'(add_transfer(flows[i], 967, 64 * 4096));
    end
    for (int k = 0; k < 247; k++) begin
      void'(add_transfer(flows[k % 8], 967, 4096));
    end
    wait_taken(1000, "waiting transfers in the upper macro");
    wait_cycles(20);
    give_credit(966, SKID_DEPTH);
    wait_gets(1, SKID_DEPTH + 24, 500, "picks of the eight flows");

    first = add_transfer(heavy, 967, 2 * 4096);
    void'(add_transfer(heavy, 967, 4096));
    wait_done(first, 2000, "transfer in the last upper context");
    wait_cycles(20);
    fork
      begin
        measure(1, 400, rate);
      end
      begin
        wait_cycles(10);
        void'(add_transfer(flows[1], 967, 4096));
        void'(add_transfer(flows[1], 967, 4096));
      end
    join
    $display("note: eight flows beside descriptors written into a freed context: %0d gets per kcycle", rate);
    if (rate < 500) begin
      fail($sformatf("eight flows beside descriptors written into a freed context: %0d gets per kcycle, expected 500", rate));
    end
    drain(6000, "freed context");
  endtask

  task automatic test_ahb();
    int tid;
    int flows [10];
    longint gets;
    longint last_len;
    longint last_addr;

    // fabric-domain registers
    reg_check(REG_ID, ID_VALUE, "ID");
    reg_check(REG_STATUS, 32'h1, "STATUS");
    for (int i = 0; i < 4; i++) begin
      reg_check(REG_DROPPED + 14'(4 * i), 32'h0, "DROPPED after reset");
    end

    // weights
    reg_check(weight_reg(200), 32'h1, "weight after reset");
    set_weight(200, 0);
    reg_check(weight_reg(200), 32'h1, "weight 0 stores 1");
    set_weight(200, 32'hFFFF_FF07);
    reg_check(weight_reg(200), 32'h7, "weight bits 31:8 read 0");
    set_weight(1023, 255);
    reg_check(weight_reg(1023), 32'hFF, "weight 255");
    set_weight(200, 1);
    set_weight(1023, 1);

    // credits
    reg_write(credit_reg(0), 32'hDEAD_BEEF);
    reg_write(credit_reg(1023), 32'h0000_0001);
    reg_write(credit_reg(513), 32'h8000_0000);
    reg_check(credit_reg(0), 32'hDEAD_BEEF, "credit 0");
    reg_check(credit_reg(1023), 32'h1, "credit 1023");
    reg_check(credit_reg(513), 32'h8000_0000, "credit 513");
    reg_check(credit_reg(514), 32'h0, "credit 514");

    // error responses, none of which changes anything
    reg_error(1'b0, 14'h0008, 3'd2, "unmapped");
    reg_error(1'b1, 14'h000C, 3'd2, "unmapped");
    reg_error(1'b0, 14'h0020, 3'd2, "unmapped");
    reg_error(1'b0, 14'h0FFC, 3'd2, "unmapped");
    reg_error(1'b1, 14'h3000, 3'd2, "unmapped");
    reg_error(1'b0, 14'h3FFC, 3'd2, "unmapped");
    reg_error(1'b1, REG_ID, 3'd2, "read-only");
    reg_error(1'b1, REG_STATUS, 3'd2, "read-only");
    reg_error(1'b1, REG_DROPPED + 14'd8, 3'd2, "read-only");
    reg_error(1'b0, REG_ID, 3'd0, "byte size");
    reg_error(1'b0, weight_reg(3), 3'd1, "halfword size");
    reg_error(1'b1, credit_reg(5), 3'd3, "doubleword size");
    reg_error(1'b1, weight_reg(200), 3'd0, "byte write");
    reg_error(1'b0, weight_reg(3) + 14'd2, 3'd2, "misaligned");
    reg_error(1'b1, credit_reg(0) + 14'd1, 3'd2, "misaligned");
    reg_check(weight_reg(200), 32'h1, "weight after a failed write");
    reg_check(credit_reg(0), 32'hDEAD_BEEF, "credit after a failed write");
    reg_check(REG_ID, ID_VALUE, "ID after a failed write");

    // back-to-back burst of weight writes, then reads
    for (int i = 0; i < 4; i++) begin
      beat(i, 1'b1, weight_reg(100 + i), 10 + i);
      b_trans[i] = (i == 0) ? NONSEQ : SEQ;
    end
    ahb_run(4, 1'b0);
    for (int i = 0; i < 4; i++) begin
      if (b_resp[i]) begin
        fail($sformatf("burst write beat %0d answered ERROR", i));
      end else begin
        apply_write(weight_reg(100 + i), 10 + i);
      end
    end
    for (int i = 0; i < 4; i++) begin
      beat(i, 1'b0, weight_reg(100 + i), 0);
      b_trans[i] = (i == 0) ? NONSEQ : SEQ;
    end
    ahb_run(4, 1'b0);
    for (int i = 0; i < 4; i++) begin
      if (b_resp[i] || b_rdata[i] != 10 + i) begin
        fail($sformatf("burst read beat %0d: resp %0d data %h, expected %h", i, b_resp[i], b_rdata[i], 10 + i));
      end
    end

    // write then read of one address, an error between two good accesses
    beat(0, 1'b1, weight_reg(104), 33);
    beat(1, 1'b0, weight_reg(104), 0);
    beat(2, 1'b0, REG_ID, 0);
    beat(3, 1'b1, REG_ID, 5);
    beat(4, 1'b0, weight_reg(103), 0);
    beat(5, 1'b0, REG_STATUS, 0);
    ahb_run(6, 1'b0);
    apply_write(weight_reg(104), 33);
    if (b_resp[0] || b_resp[1] || b_rdata[1] != 33) begin
      fail($sformatf("write then read: resp %0d %0d data %h", b_resp[0], b_resp[1], b_rdata[1]));
    end
    if (b_resp[2] || b_rdata[2] != ID_VALUE || !b_resp[3] || b_resp[4] || b_rdata[4] != 13 || b_resp[5] || b_rdata[5] != 1) begin
      fail($sformatf("error between accesses: resp %0d %0d %0d %0d data %h %h %h",
                     b_resp[2], b_resp[3], b_resp[4], b_resp[5], b_rdata[2], b_rdata[4], b_rdata[5]));
    end

    // an access held in its address phase while another slave inserts wait states
    beat(0, 1'b1, 14'h0, 0);
    b_phantom[0] = 4;
    beat(1, 1'b1, weight_reg(105), 44);
    beat(2, 1'b0, weight_reg(105), 0);
    ahb_run(3, 1'b0);
    apply_write(weight_reg(105), 44);
    if (b_resp[1] || b_resp[2] || b_rdata[2] != 44) begin
      fail($sformatf("access behind another slave's wait states: resp %0d %0d data %h", b_resp[1], b_resp[2], b_rdata[2]));
    end

    // an unselected transfer does nothing
    beat(0, 1'b1, weight_reg(106), 99);
    b_sel[0] = 1'b0;
    ahb_run(1, 1'b0);
    reg_check(weight_reg(106), 32'h1, "write without hsel");

    // dropped descriptors and split gets
    for (int p = 600; p < 604; p++) begin
      give_credit(p, 64'h3F_FFFF);
    end
    wait_completions(200, "split credit");
    for (int i = 0; i < 3; i++) begin
      void'(add_transfer(flow_in(0, 50 + i), 600, 0));
    end
    void'(add_transfer(flow_in(1, 50), 601, 0));
    for (int i = 0; i < 5; i++) begin
      void'(add_transfer(flow_in(3, 50 + i), 603, 0));
      void'(add_transfer(flow_in(3, 60 + i), 603, 4096 + i));
    end
    for (int i = 0; i < 10; i++) begin
      flows[i] = new_transfer(flow_in(2, 70 + i), 602, longint'(split_words[2 * i][55:0]), longint'(split_words[2 * i][87:56]));
    end
    drain(3000, "split and drop");
    for (int i = 0; i < 10; i++) begin
      tid = flows[i];
      gets = longint'(split_words[2 * i + 1][127:96]);
      last_len = longint'(split_words[2 * i + 1][95:64]);
      last_addr = longint'(split_words[2 * i + 1][63:0]);
      if (t_gets[tid] != gets || t_last_len[tid] != last_len || t_last_addr[tid] != last_addr) begin
        fail($sformatf("split case %0d: %0d gets ending %h+%0d, model %0d gets ending %h+%0d",
                       i, t_gets[tid], t_last_addr[tid], t_last_len[tid], gets, last_addr, last_len));
      end
    end
    for (int i = 0; i < 4; i++) begin
      reg_check(REG_DROPPED + 14'(4 * i), dropped_expect[i][31:0], "DROPPED");
    end
    $display("note: AHB-Lite checker saw %0d ERROR responses", ahb_error_responses);
  endtask

  task automatic test_pkt_reset();
    int fw;
    int d;
    bit resp;
    int waits;
    logic [31:0] data;
    int late_peer;

    // state that the reset must clear
    fw = flow_in(2, 77);
    set_weight(fw, 7);
    void'(add_transfer(flow_in(0, 3), 500, 0));
    void'(add_transfer(flow_in(0, 4), 500, 0));
    void'(add_transfer(flow_in(3, 3), 500, 0));
    for (int p = 500; p < 508; p++) begin
      give_credit(p, 64'h4_0000);
    end
    wait_completions(300, "reset credit");
    reg_check(REG_DROPPED, 32'd2, "DROPPED before reset");
    for (int k = 0; k < 3; k++) begin
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 2; i++) begin
          void'(add_transfer(flow_in(s, 10 + i), 500 + 2 * s + i, 6 * 4096));
        end
      end
    end
    wait_gets(4'b1111, 60, 1000, "traffic before reset");

    // descriptors and completions offered in every cycle as the reset falls
    for (int k = 0; k < 40; k++) begin
      void'(add_transfer(flow_in(k % 4, 30), 520, 0));
      give_credit(520, 1);
    end

    d = -1;
    fork
      begin
        // a read crossing when the reset falls must still end
        ahb_single(1'b0, weight_reg(fw), 3'd2, '0, resp, data, waits);
        if (!resp && data != 7) begin
          fail($sformatf("weight read across the reset returned %h", data));
        end
        while (pkt_resets == 0 || cycle < fall_cycle + 8) begin
          @(posedge fab_clk);
        end
        reg_check(REG_ID, ID_VALUE, "ID during packet reset");
        reg_read(REG_STATUS, data);
        if (data != 32'h0 && reset_phase) begin
          fail($sformatf("STATUS reads %h before the sweep ended", data));
        end
        ahb_single(1'b0, weight_reg(fw), 3'd2, '0, resp, data, waits);
        if (!resp && reset_phase) begin
          fail("weight read during packet reset answered OKAY");
        end
        ahb_single(1'b1, credit_reg(500), 3'd2, 32'd1234, resp, data, waits);
        if (!resp && reset_phase) begin
          fail("credit write during packet reset answered OKAY");
        end
        ahb_single(1'b0, REG_DROPPED, 3'd2, '0, resp, data, waits);
        if (!resp && reset_phase) begin
          fail("DROPPED read during packet reset answered OKAY");
        end
        if (!reset_phase) begin
          $display("note: accesses meant for the packet reset ended after the sweep, so their ERROR was not checked");
        end
      end
      begin
        wait_cycles(2);
        fork
          pkt_reset_pulse(90);
          begin
            // the rest of the stream is withdrawn, so only the first edge of the reset sees it
            wait (!pkt_rst_n);
            for (int i = dq.size() - 1; i >= 0; i--) begin
              if (t_len[dq[i]] == 0) begin
                t_state[dq[i]] = ST_KILLED;
                outstanding--;
                dq.delete(i);
              end
            end
            cq.delete();
            wait_cycles(6);
            d = add_transfer(flow_in(1, 88), 510, 3 * 4096);
          end
        join
      end
    join
    if (!fall_desc_offered || !fall_cpl_offered || !fall_get_offered) begin
      fail($sformatf("packet reset edge not checked: descriptor %0d, completion %0d, get stream %0d offered at the first edge",
                     fall_desc_offered, fall_cpl_offered, fall_get_offered));
    end
    wait_sweep("packet reset");
    wait_cycles(2);
    if (t_state[d] == ST_QUEUED) begin
      fail("descriptor held through the reset was not taken");
    end else if (t_taken_cycle[d] != sweep_end_cycle) begin
      fail($sformatf("descriptor held through the reset taken at cycle %0d, desc_ready rose at %0d", t_taken_cycle[d], sweep_end_cycle));
    end
    $display("note: packet reset: sweep ended %0d cycles after the rise, descriptor taken at cycle %0d",
             sweep_end_cycle - rise_cycle, t_taken_cycle[d]);

    // every balance is zero, so the descriptor waits until software writes its peer's credit
    do begin
      reg_read(REG_STATUS, data);
    end while (data != 32'h1 && cycle < rise_cycle + 2 * SWEEP_LIMIT);
    reg_write(credit_reg(510), 3 * 4096);
    wait_done(d, 300, "transfer after credit written over AHB-Lite");

    // late completions add to the rewritten balance
    late_peer = 501;
    reg_write(credit_reg(late_peer), 5000);
    give_credit(late_peer, 3000);
    wait_completions(100, "late completion");
    reg_check(credit_reg(late_peer), 32'd8000, "late completion after the packet reset");
    reg_check(credit_reg(502), 32'h0, "balance swept to zero");
    reg_check(credit_reg(500), 32'h0, "balance after an ERROR write");
    reg_check(weight_reg(fw), 32'h1, "weight after the packet reset");
    for (int i = 0; i < 4; i++) begin
      reg_check(REG_DROPPED + 14'(4 * i), 32'h0, "DROPPED after the packet reset");
    end

    // traffic after the reset
    for (int p = 500; p < 508; p++) begin
      give_credit(p, 64'h4_0000);
    end
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 2; i++) begin
        void'(add_transfer(flow_in(s, 10 + i), 500 + 2 * s + i, 3 * 4096 + 77));
      end
    end
    void'(add_transfer(flow_in(2, 12), 500, 0));
    drain(3000, "traffic after reset");
    reg_check(REG_DROPPED + 14'd8, 32'd1, "DROPPED after reset");
  endtask

  task automatic pkt_reset_fall();
    pkt_rst_n = 1'b0;
    pkt_quiet = 1'b1;
    reset_phase = 1'b1;
    sweep_desc_seen = 1'b0;
    sweep_cpl_seen = 1'b0;
    sweep_reported = 1'b0;
    fall_cycle = cycle;
    pkt_resets++;
    sb_pkt_reset();
  endtask

  task automatic pkt_reset_rise();
    pkt_rst_n = 1'b1;
    pkt_quiet = 1'b0;
    rise_cycle = cycle;
  endtask

  task automatic wait_packet_ready(input string what);
    logic [31:0] data;
    wait_sweep(what);
    do begin
      reg_read(REG_STATUS, data);
    end while (data != 32'h1 && cycle < rise_cycle + 2 * SWEEP_LIMIT);
    if (data != 32'h1) begin
      fail($sformatf("%s: STATUS reads %h %0d cycles after pkt_rst_n rose", what, data, cycle - rise_cycle));
    end
  endtask

  // Accesses to the packet-domain registers while pkt_rst_n is low. One started in the
  // reset ends with ERROR after at most RESET_ERROR_WAITS wait states, and one in progress
  // as pkt_rst_n falls after at most RESET_CUT_WAITS, both before pkt_rst_n rises. A
  // register read after the sweep holds its reset value, unless a write to it ended with
  // OKAY after the sweep.
  localparam int RESET_ERROR_WAITS = 2;
  localparam int RESET_CUT_WAITS = 17;

  task automatic test_reset_access();
    localparam int LONG_HOLD = 100;
    localparam int SHORT_HOLD = 40;
    localparam int FALL_OFFSETS = 2;
    logic [13:0] regs [3];
    logic [31:0] reset_value [3];
    logic [31:0] write_value [3];
    logic [31:0] expected [3];
    string names [3];
    int r;
    bit write;
    bit resp;
    int waits;
    logic [31:0] data;
    bit fell;
    bit waiting_at_fall;
    bit ended_low;
    bit ended_after_sweep;
    int waited_at_fall;
    int max_waits;
    string access;

    max_waits = 0;
    regs[0] = weight_reg(flow_in(1, 90));
    regs[1] = credit_reg(530);
    regs[2] = REG_DROPPED + 14'd8;
    names = '{"FLOW_WEIGHT", "PEER_CREDIT", "DROPPED"};
    reset_value = '{32'h1, 32'h0, 32'h0};
    write_value = '{32'h37, 32'h1234_5678, 32'h9};

    // both resets, then fab_rst_n alone released
    @(posedge fab_clk);
    #0.5;
    fab_rst_n = 1'b0;
    pkt_reset_fall();
    repeat (3) @(posedge fab_clk);
    #0.7;
    fab_rst_n = 1'b1;
    for (int i = 0; i < 3; i++) begin
      expected[i] = reset_value[i];
    end
    repeat (8) @(posedge fab_clk);
    for (int k = 0; k < 6; k++) begin
      bit done;
      r = k / 2;
      write = k % 2;
      access = write ? "write" : "read";

      // an access that outlasted the hold has released the reset, so it is applied again
      if (pkt_rst_n) begin
        wait_packet_ready("access after a packet reset");
        @(posedge fab_clk);
        #0.5;
        pkt_reset_fall();
        repeat (8) @(posedge fab_clk);
      end
      done = 1'b0;
      fork
        begin
          ahb_single(write, regs[r], 3'd2, write_value[r], resp, data, waits);
          ended_low = !pkt_rst_n;
          done = 1'b1;
        end
        begin
          for (int n = 0; n < LONG_HOLD && !done; n++) begin
            @(posedge fab_clk);
          end
          if (!done) begin
            #0.3;
            pkt_reset_rise();
          end
        end
      join
      if (!ended_low || waits > RESET_ERROR_WAITS) begin
        fail($sformatf("%s of %s started with pkt_rst_n low: %0d wait states, ended with pkt_rst_n %0d",
                       access, names[r], waits, pkt_rst_n));
      end else if (!resp) begin
        fail($sformatf("%s of %s with pkt_rst_n low answered OKAY", access, names[r]));
      end
      max_waits = (waits > max_waits) ? waits : max_waits;
      if (write && !resp && !reset_phase) begin
        expected[r] = write_value[r];
      end
      repeat (3) @(posedge fab_clk);
    end
    if (!pkt_rst_n) begin
      #0.3;
      pkt_reset_rise();
    end
    wait_packet_ready("accesses in a packet reset");
    for (int i = 0; i < 3; i++) begin
      reg_check(regs[i], expected[i], $sformatf("%s after accesses in a packet reset", names[i]));
    end

    // an access already crossing when pkt_rst_n falls
    waited_at_fall = 0;
    for (int k = 0; k < 5; k++) begin
      for (int offset = 0; offset < FALL_OFFSETS; offset++) begin
        r = k / 2;
        write = (k % 2 == 0) && r != 2;
        access = write ? "write" : "read";

        // the register away from its reset value
        if (r == 0) begin
          reg_write(regs[0], 32'h5);
        end else if (r == 1) begin
          reg_write(regs[1], 32'h0BAD_0001);
        end else begin
          void'(add_transfer(flow_in(2, 90), 530, 0));
          wait_taken(100, "dropped descriptor before a packet reset");
        end
        expected[r] = reset_value[r];
        fell = 1'b0;
        waiting_at_fall = 1'b0;
        fork
          begin
            ahb_single(write, regs[r], 3'd2, write_value[r], resp, data, waits);
            ended_low = !pkt_rst_n;
            ended_after_sweep = fell && !reset_phase;
          end
          begin
            repeat (2 + 3 * offset) @(posedge fab_clk);
            #0.5;
            waiting_at_fall = ahb_busy;
            fell = 1'b1;
            pkt_reset_fall();
            repeat (SHORT_HOLD) @(posedge fab_clk);
            #0.3;
            pkt_reset_rise();
          end
        join
        if (waiting_at_fall) begin
          waited_at_fall++;
          max_waits = (waits > max_waits) ? waits : max_waits;
          if (!ended_low || waits > RESET_CUT_WAITS) begin
            fail($sformatf("%s of %s waiting as pkt_rst_n fell %0d fab_clk cycles after its address phase: %0d wait states, ended with pkt_rst_n %0d",
                           access, names[r], 3 * offset, waits, !ended_low));
          end
        end
        if (write && !resp && ended_after_sweep) begin
          expected[r] = write_value[r];
        end
        wait_packet_ready("access across a packet reset");
        reg_check(regs[r], expected[r], $sformatf("%s after a %s answered %0d across a packet reset, waiting at the fall %0d",
                  names[r], access, resp, waiting_at_fall));
      end
    end
    $display("note: %0d of %0d accesses were waiting when pkt_rst_n fell, at most %0d wait states in a packet reset",
             waited_at_fall, 5 * FALL_OFFSETS, max_waits);
    if (waited_at_fall < 4 * FALL_OFFSETS) begin
      fail($sformatf("only %0d of %0d accesses were waiting when pkt_rst_n fell", waited_at_fall, 5 * FALL_OFFSETS));
    end
  endtask

  task automatic test_fab_reset();
    int flow_a;
    int flow_b;
    int flow_c;
    int flow_d;
    int variant;
    int delay;
    bit resp;
    int waits;
    logic [31:0] data;
    realtime edge_time;
    int edges;
    string what;

    flow_a = flow_in(0, 200);
    flow_b = flow_in(1, 200);
    flow_c = flow_in(2, 200);
    flow_d = flow_in(3, 200);
    set_weight(flow_a, 5);
    set_weight(flow_b, 9);
    set_weight(flow_c, 3);
    for (int p = 700; p < 712; p++) begin
      give_credit(p, 64'h3F_FFFF);
    end
    wait_completions(300, "fabric reset credit");
    ret_every = 4;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 3; i++) begin
        void'(add_transfer(flow_in(s, 20 + i), 700 + 3 * s + i, 24 * 4096));
      end
    end
    wait_gets(4'b1111, 40, 1000, "traffic before fabric reset");

    fab_ready_watch = 1'b1;
    for (int it = 0; it < 12; it++) begin
      variant = it % 3;
      delay = 1 + it / 3;
      fork
        begin
          if (variant == 0) begin
            ahb_single(1'b0, weight_reg(flow_a), 3'd2, '0, resp, data, waits);
          end else if (variant == 1) begin
            ahb_single(1'b1, weight_reg(flow_c), 3'd2, 32'd11, resp, data, waits);
          end else begin
            ahb_single(1'b0, credit_reg(700), 3'd2, '0, resp, data, waits);
          end
        end
        begin
          repeat (delay + 1) @(posedge fab_clk);
          #0.5;
          fab_rst_n = 1'b0;
        end
      join
      repeat (3) @(posedge fab_clk);
      #0.7;
      fab_rst_n = 1'b1;

      // first access in the first cycle after the reset
      if (it % 4 == 3) begin
        beat(0, 1'b1, weight_reg(flow_d), it + 1);
        ahb_run(1, 1'b1);
        if (b_resp[0]) begin
          fail($sformatf("write in the first cycle after fabric reset %0d answered ERROR", it));
        end else begin
          apply_write(weight_reg(flow_d), it + 1);
        end
        reg_check(weight_reg(flow_d), it + 1, "write in the first cycle after fabric reset");
      end else begin
        beat(0, 1'b0, weight_reg(flow_b), 0);
        ahb_run(1, 1'b1);
        if (b_resp[0] || b_rdata[0] != 32'd9) begin
          fail($sformatf("read in the first cycle after fabric reset %0d: resp %0d data %h, expected 9",
                         it, b_resp[0], b_rdata[0]));
        end
      end
      if (variant == 1) begin
        reg_read(weight_reg(flow_c), data);
        if (data != 32'd3 && data != 32'd11) begin
          fail($sformatf("weight write cut by fabric reset %0d left %h", it, data));
        end
        set_weight(flow_c, 3);
      end
      $display("note: fabric reset %0d during %s after %0d cycles", it,
               (variant == 0) ? "weight read" : (variant == 1) ? "weight write" : "credit read", delay);
      repeat (5) @(posedge fab_clk);
    end
    reg_check(weight_reg(flow_a), 32'd5, "weight after fabric resets");

    // The fabric logic leaves reset two or three fab_clk cycles after fab_rst_n rises, also
    // after a pulse that falls and rises between two edges. An ID read driven at the rise, with
    // no access in flight, is sampled at the third edge at the earliest and cannot end before
    // the fourth.
    for (int pulse = 0; pulse < 2; pulse++) begin
      repeat (4) @(posedge fab_clk);
      edge_time = $realtime;
      #0.5;
      fab_rst_n = 1'b0;
      if (pulse == 0) begin
        repeat (3) @(posedge fab_clk);
        edge_time = $realtime;
        #0.7;
      end else begin
        #0.6;
      end
      fab_rst_n = 1'b1;
      beat(0, 1'b0, REG_ID, 0);
      ahb_run(1, 1'b1);
      edges = $rtoi(($realtime - edge_time - AHB_DRIVE_DELAY) / 2.0 + 0.5);
      what = (pulse == 0) ? "three-cycle reset" : "0.6 ns pulse";
      $display("note: ID read driven as fab_rst_n rose after a %s ended at fab_clk edge %0d", what, edges);
      if (edges < 4) begin
        fail($sformatf("ID read driven as fab_rst_n rose after a %s ended at fab_clk edge %0d, before the fabric logic left reset",
                       what, edges));
      end
      if (b_resp[0] || b_rdata[0] != ID_VALUE) begin
        fail($sformatf("ID read after fabric reset: resp %0d data %h", b_resp[0], b_rdata[0]));
      end
    end

    // an AHB-Lite slave keeps HREADYOUT high while HRESETn is low
    fab_ready_watch = 1'b0;
    $display("note: hreadyout low at %0d of %0d fab_clk edges with fab_rst_n low", fab_reset_low_edges, fab_reset_edges);
    if (fab_reset_edges < 12) begin
      fail($sformatf("fabric reset: only %0d fab_clk edges with fab_rst_n low were seen", fab_reset_edges));
    end else if (fab_reset_low_edges != 0) begin
      fail($sformatf("hreadyout low at %0d of %0d fab_clk edges with fab_rst_n low", fab_reset_low_edges, fab_reset_edges));
    end
    ret_every = 0;
    drain(8000, "traffic across fabric resets");
  endtask

  // Accesses at the release of a fabric reset on a bus whose hready comes from a default
  // slave while no slave owns the data phase, so the address phase of cycle 0 is taken by
  // the bus whatever hreadyout shows. fab_rst_n is low for 1 to 4 cycles and rises between
  // edges; a write of ~v read back, or a read of v, starts in cycle 0 to 3 after the rise,
  // at three phases of pkt_clk.
  task automatic test_release_access();
    logic [13:0] addr;
    logic [31:0] value;
    logic [31:0] data;
    int lost;
    int trials;
    string where;

    addr = credit_reg(720);
    value = 32'h1357_9BDF;
    reg_write(addr, value);
    default_ready = 1'b1;
    lost = 0;
    trials = 0;
    for (int third = 0; third < 3; third++) begin
      for (int low = 1; low <= 4; low++) begin
        for (int start = 0; start < 4; start++) begin
          for (int kind = 0; kind < 2; kind++) begin
            fab_edge_at_phase(third, 3);
            #0.5;
            fab_rst_n = 1'b0;
            repeat (low) @(posedge fab_clk);
            #0.7;
            fab_rst_n = 1'b1;
            if (start > 0) begin
              repeat (start) @(posedge fab_clk);
              #(AHB_DRIVE_DELAY);
            end
            where = $sformatf("in cycle %0d after a fabric reset of %0d cycles (phase %0d of 3)", start, low, third);
            trials++;
            if (kind == 0) begin
              beat(0, 1'b1, addr, ~value);
              beat(1, 1'b0, addr, 0);
              ahb_run(2, 1'b1);
              if (b_resp[0] || b_resp[1] || b_rdata[1] != ~value) begin
                lost++;
                fail($sformatf("write of %h %s: resp %0d, read back %h with resp %0d",
                               ~value, where, b_resp[0], b_rdata[1], b_resp[1]));
              end
            end else begin
              beat(0, 1'b0, addr, 0);
              ahb_run(1, 1'b1);
              if (b_resp[0] || b_rdata[0] != value) begin
                lost++;
                fail($sformatf("read %s: resp %0d data %h, expected %h", where, b_resp[0], b_rdata[0], value));
              end
            end

            // a read that the slave misses returns the last read data, so that is left
            // at another value; after a loss the register is followed as it reads
            repeat (2) @(posedge fab_clk);
            if (kind == 0 && !b_resp[0] && b_rdata[1] == ~value) begin
              value = ~value;
            end else begin
              reg_read(addr, value);
            end
            bal[720] = longint'(value);
            reg_check(REG_ID, ID_VALUE, "ID between fabric resets");
          end
        end
      end
    end
    default_ready = 1'b0;
    $display("note: %0d of %0d accesses at the release of a fabric reset lost", lost, trials);
  endtask

  // Four cached peers of credit bank 0 are debited in every cycle while a
  // completion and a PEER_CREDIT read reach an uncached peer of the same bank.
  // Then three slices stream and a get of slice 3 waits for peer 36, the same
  // way, until a completion releases it.
  task automatic test_cache_miss();
    localparam int STREAM_FLOWS = 8;
    localparam longint STREAM_LEN = 32 * 4096;
    localparam longint READ_STREAM_LEN = 40 * 4096;
    localparam int STREAM_WARMUP = 600;
    localparam int FILL_PEER = 400;
    localparam int FILL_PEERS = 8;
    localparam int READ_PEER = 32;
    localparam int READ_ROUNDS = 7;
    localparam int HELD_PEER = 36;
    localparam int READ_DELAY = 12;
    localparam int READ_LIMIT = 100;
    localparam int TAKE_LIMIT = 50;
    localparam int SHIFT_GAP = 20;
    localparam int RELEASE_LIMIT = 32;
    localparam int RELEASE_WAIT = 400;
    int shifts [READ_ROUNDS] = '{0, 0, 0, 0, 1, 1, 1};
    longint start;
    longint taken;
    int rate;
    int tid;
    int peer;
    int fab_cycles;
    bit answered;
    bit late;
    bit resp;
    logic [31:0] data;
    int waits;

    // Peers 400 to 428 are written first, so that the streamed peers take
    // lines 0 to 3 and no line of bank 0 stays empty. An empty line is always
    // the victim and would hide the hold below.
    for (int i = 0; i < FILL_PEERS; i++) begin
      reg_write(credit_reg(FILL_PEER + 4 * i), 32'h0000_1000);
    end

    // streams of cached peers 0, 4, 8 and 12
    for (int s = 0; s < 4; s++) begin
      reg_write(credit_reg(4 * s), 32'h4000_0000);
    end
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < STREAM_FLOWS; i++) begin
          void'(add_transfer(flow_in(s, 160 + i), 4 * s, READ_STREAM_LEN));
        end
      end
    end
    start = cycle;
    wait_taken(500, "streams of bank 0");
    wait_cycles(STREAM_WARMUP - 200 - int'(cycle - start));
    measure(4'b1111, 200, rate);
    if (rate < 1000) begin
      fail($sformatf("four slices streaming cached peers of bank 0: %0d gets per kcycle, expected 1000", rate));
    end

    // The miss is held only while the one clean streamed line is also the one
    // hit, which depends on the phase of the write-back pointer against the
    // round robin. Every completion moves that phase, and the shift counts of
    // the seven rounds reach every phase of a cycle of 2, 3 or 4 steps,
    // whatever step a round adds by itself.
    late = 1'b0;
    for (int r = 0; r < READ_ROUNDS && !late; r++) begin
      peer = READ_PEER + 8 * r;

      // phase shift
      for (int i = 0; i < shifts[r]; i++) begin
        give_credit(0, 1);
        wait_completions(TAKE_LIMIT, "completion for a streamed peer");
        wait_cycles(SHIFT_GAP);
      end

      // completion, then its read
      cpl_peer_watch = peer;
      cpl_take_cycle.delete();
      cpl_take_word.delete();
      give_credit(peer, 4096);
      start = cycle;
      while (cpl_take_cycle.size() == 0 && cycle - start < TAKE_LIMIT) begin
        @(posedge pkt_clk);
      end
      if (cpl_take_cycle.size() != 1) begin
        fail($sformatf("completion for peer %0d: %0d takes seen in %0d cycles", peer, cpl_take_cycle.size(), TAKE_LIMIT));
        taken = cycle;
      end else begin
        taken = cpl_take_cycle[0];
      end
      cpl_peer_watch = -1;
      while (cycle < taken + READ_DELAY) begin
        @(posedge pkt_clk);
      end

      // the read is left to finish once the streams end, so that the bus stays legal
      answered = 1'b0;
      fork
        begin
          ahb_single(1'b0, credit_reg(peer), 3'd2, '0, resp, data, waits);
          answered = 1'b1;
        end
        begin
          fab_cycles = 0;
          while (!answered && fab_cycles < READ_LIMIT) begin
            @(posedge fab_clk);
            fab_cycles++;
          end
          if (!answered) begin
            late = 1'b1;
            fail($sformatf("round %0d: read of PEER_CREDIT[%0d] made %0d cycles after a completion for it: not answered within %0d fab_clk cycles",
                           r, peer, READ_DELAY, READ_LIMIT));
          end
        end
      join
      $display("note: round %0d, %0d completions of peer 0 before it: read of PEER_CREDIT[%0d] %0d cycles after its completion: %0d wait states, resp %0d, data %0d",
               r, shifts[r], peer, READ_DELAY, waits, resp, data);
      if (resp || waits > PACKET_WAIT_LIMIT) begin
        fail($sformatf("round %0d: read of PEER_CREDIT[%0d] beside a completion for it: %0d wait states and resp %0d, expected at most %0d and OKAY",
                       r, peer, waits, resp, PACKET_WAIT_LIMIT));
      end
      if (longint'(data) != bal[peer] || bal[peer] != 4096) begin
        fail($sformatf("round %0d: read of PEER_CREDIT[%0d] %0d cycles after a completion of 4096 bytes: %0d, expected %0d (model %0d)",
                       r, peer, READ_DELAY, data, 4096, bal[peer]));
      end
    end
    if (late) begin
      $display("note: rounds after the first late read were not run, because the streams had ended");
    end
    drain(6000, "streams of bank 0");

    // a get of slice 3 held on peer 36 beside three streaming slices
    tid = add_transfer(flow_in(3, 170), HELD_PEER, 4096);
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < 3; s++) begin
        for (int i = 0; i < STREAM_FLOWS; i++) begin
          void'(add_transfer(flow_in(s, 160 + i), 4 * s, STREAM_LEN));
        end
      end
    end
    start = cycle;
    wait_taken(500, "streams beside a held get");
    wait_cycles(STREAM_WARMUP - 200 - int'(cycle - start));
    measure(4'b0111, 200, rate);
    if (rate < 1000) begin
      fail($sformatf("three slices streaming cached peers of bank 0: %0d gets per kcycle, expected 1000", rate));
    end
    if (t_state[tid] != ST_PENDING || t_gets[tid] != 0) begin
      fail($sformatf("get of peer %0d left before its peer had credit", HELD_PEER));
    end

    cpl_peer_watch = HELD_PEER;
    get_peer_watch = HELD_PEER;
    cpl_take_cycle.delete();
    get_take_cycle.delete();
    give_credit(HELD_PEER, 4096);
    start = cycle;
    while (get_take_cycle.size() == 0 && cycle - start < RELEASE_WAIT) begin
      @(posedge pkt_clk);
    end
    if (cpl_take_cycle.size() != 1 || get_take_cycle.size() != 1) begin
      fail($sformatf("get held on peer %0d: %0d completions and %0d gets taken in %0d cycles after the completion was offered",
                     HELD_PEER, cpl_take_cycle.size(), get_take_cycle.size(), RELEASE_WAIT));
    end else begin
      $display("note: get held on peer %0d taken %0d cycles after the completion that released it",
               HELD_PEER, get_take_cycle[0] - cpl_take_cycle[0]);
      if (get_take_cycle[0] - cpl_take_cycle[0] > RELEASE_LIMIT) begin
        fail($sformatf("get held on peer %0d taken %0d cycles after the completion that released it, expected at most %0d",
                       HELD_PEER, get_take_cycle[0] - cpl_take_cycle[0], RELEASE_LIMIT));
      end
    end
    cpl_peer_watch = -1;
    get_peer_watch = -1;
    drain(6000, "streams beside a held get");
  endtask

  task automatic test_random();
    int n;
    int flows [$];
    int peers [$];
    bit seen_flow [1024];
    bit seen_peer [1024];
    longint gets_base [4];
    longint bytes_base [4];
    logic [31:0] data;
    int f;
    int op;
    int unused_peer;

    n = int'(random_words[0][31:0]);
    for (int i = 0; i < 1024; i++) begin
      seen_flow[i] = 1'b0;
      seen_peer[i] = 1'b0;
    end
    for (int i = 1; i <= n; i++) begin
      f = int'(random_words[i][107:98]);
      if (!seen_flow[f]) begin
        seen_flow[f] = 1'b1;
        flows.push_back(f);
      end
      if (!seen_peer[random_words[i][97:88]]) begin
        seen_peer[random_words[i][97:88]] = 1'b1;
        peers.push_back(int'(random_words[i][97:88]));
      end
    end
    unused_peer = 1023;
    while (seen_peer[unused_peer]) begin
      unused_peer--;
    end
    foreach (flows[i]) begin
      set_weight(flows[i], 1 + rnd_below(6));
    end
    foreach (peers[i]) begin
      give_credit(peers[i], 8192);
    end
    wait_completions(2000, "random credit");
    for (int s = 0; s < 4; s++) begin
      gets_base[s] = gets_slice[s];
      bytes_base[s] = bytes_slice[s];
    end
    ret_every = 3;
    get_rate = 85;
    desc_rate = 70;
    cpl_rate = 80;
    for (int i = 1; i <= n; i++) begin
      void'(new_transfer(int'(random_words[i][107:98]), int'(random_words[i][97:88]),
                         longint'(random_words[i][55:0]), longint'(random_words[i][87:56])));
    end
    fork
      drain(12000, "random traffic");
      begin
        while (outstanding > 0) begin
          op = rnd_below(6);
          f = flows[rnd_below(flows.size())];
          case (op)
            0: reg_check(REG_ID, ID_VALUE, "ID in traffic");
            1: reg_check(REG_STATUS, 32'h1, "STATUS in traffic");
            2: reg_check(weight_reg(f), wmirror[f], "weight in traffic");
            3: set_weight(f, 1 + rnd_below(6));
            4: reg_check(credit_reg(unused_peer), 32'h0, "unused credit in traffic");
            default: begin
              int s;
              s = rnd_below(4);
              reg_read(REG_DROPPED + 14'(4 * s), data);
              if (data > random_expect[s]) begin
                fail($sformatf("DROPPED[%0d] reads %0d in traffic, above the final %0d", s, data, random_expect[s]));
              end
            end
          endcase
          repeat (rnd_below(20)) @(posedge fab_clk);
        end
      end
    join
    get_rate = 100;
    desc_rate = 100;
    cpl_rate = 100;
    ret_every = 0;
    for (int s = 0; s < 4; s++) begin
      if (gets_slice[s] - gets_base[s] != longint'(random_expect[4 + s])) begin
        fail($sformatf("random: slice %0d sent %0d gets, model %0d", s, gets_slice[s] - gets_base[s], random_expect[4 + s]));
      end
      if (bytes_slice[s] - bytes_base[s] != longint'(random_expect[8 + s])) begin
        fail($sformatf("random: slice %0d sent %0d bytes, model %0d", s, bytes_slice[s] - bytes_base[s], random_expect[8 + s]));
      end
      reg_check(REG_DROPPED + 14'(4 * s), random_expect[s], "random DROPPED against the model");
    end
  endtask

  // watchdog
  initial begin
    longint limit_ns;
    limit_ns = 25000;
    if ($test$plusargs("test=flows")) begin
      limit_ns = 35000;
    end
    if ($test$plusargs("test=credit") || $test$plusargs("test=pktreset") || $test$plusargs("test=fabreset")) begin
      limit_ns = 60000;
    end
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    $display("BENCH FAIL watchdog expired at %0t in test %s", $time, test_name);
    $finish;
  end

  // Each test of a run has an initial block of its own, and the blocks of one
  // run take turns through test_step. The main block starts them and ends the
  // run. One block that held every test grew too large for the C++ compiler.
  bit tests_started = 1'b0;
  bit tests_done = 1'b0;
  int test_step = 0;

  initial begin
    wait (tests_started);
    if (test_name == "workload") begin
      wait (test_step == 0);
      test_workload();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "hotpeer") begin
      wait (test_step == 0);
      test_hotpeer();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "bankpeers") begin
      wait (test_step == 0);
      test_bankpeers();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "multi") begin
      wait (test_step == 0);
      test_slice_rate();
      test_step = 1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "multi") begin
      wait (test_step == 1);
      test_backlog();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "shares") begin
      wait (test_step == 0);
      test_shares();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "directed") begin
      wait (test_step == 0);
      test_merge();
      test_step = 1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "directed") begin
      wait (test_step == 1);
      test_lone();
      test_step = 2;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "directed") begin
      wait (test_step == 2);
      test_idle();
      test_step = 3;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "directed") begin
      wait (test_step == 3);
      test_descriptor_rates();
      test_step = 4;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "directed") begin
      wait (test_step == 4);
      test_joins_beside_chains();
      test_step = 5;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "directed") begin
      wait (test_step == 5);
      test_mixed_joins();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "credit") begin
      wait (test_step == 0);
      test_credit();
      test_step = 1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "credit") begin
      wait (test_step == 1);
      test_write_meets_debit();
      test_step = 2;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "credit") begin
      wait (test_step == 2);
      test_held_flows();
      test_step = 3;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "credit") begin
      wait (test_step == 3);
      test_context_reuse();
      test_step = 4;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "credit") begin
      wait (test_step == 4);
      test_contexts();
      test_step = 5;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "credit") begin
      wait (test_step == 5);
      test_descriptor_wait();
      test_step = 6;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "credit") begin
      wait (test_step == 6);
      test_reserve_and_hold();
      test_step = 7;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "credit") begin
      wait (test_step == 7);
      test_cache_miss();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "ahb") begin
      wait (test_step == 0);
      test_ahb();
      test_step = 1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "ahb") begin
      wait (test_step == 1);
      test_weight_write();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "flows") begin
      wait (test_step == 0);
      test_flow_fill();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "backlog") begin
      wait (test_step == 0);
      test_backlog();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "pktreset") begin
      wait (test_step == 0);
      test_pkt_reset();
      test_step = 1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "pktreset") begin
      wait (test_step == 1);
      test_reset_access();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "fabreset") begin
      wait (test_step == 0);
      test_fab_reset();
      test_step = 1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "fabreset") begin
      wait (test_step == 1);
      test_release_access();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "cachemiss") begin
      wait (test_step == 0);
      test_cache_miss();
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_started);
    if (test_name == "random") begin
      wait (test_step == 0);
      test_random();
      tests_done = 1'b1;
    end
  end

  initial begin
    sb_init();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 17) ^ longint'(seed);
    void'(rnd());
    load_cases();
    start_up();

    if (!(test_name inside {"workload", "hotpeer", "bankpeers", "multi", "shares", "directed", "credit", "ahb", "flows", "backlog", "pktreset", "fabreset", "random", "cachemiss"})) begin
      fail($sformatf("unknown test %s", test_name));
    end else begin
      tests_started = 1'b1;
      wait (tests_done);
    end

    // end of run
    drain(3000, "end of run");
    wait_cycles(20);
    if (get_valid) begin
      fail("get_valid high with every transfer complete");
    end
    if (sb_expect.size() != 0) begin
      fail($sformatf("%0d gets still expected at the end", sb_expect.size()));
    end
    for (int i = 0; i < 4; i++) begin
      reg_check(REG_DROPPED + 14'(4 * i), dropped_expect[i][31:0], "DROPPED at the end");
    end

    // every balance that the run touched, after the credit banks have written back their caches;
    // the workload run is left out because its activity is the power workload
    for (int p = 0; p < 1024; p++) begin
      if (peer_used[p] && test_name != "workload") begin
        reg_check(credit_reg(p), bal[p][31:0], $sformatf("balance of peer %0d at the end", p));
      end
    end
    errors += ahb_errors;
    $display("FIGURE cycles %0d", cycle);
    $display("note: %0d transfers, %0d gets", t_count, gets_total);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", errors);
    end
    $finish;
  end

endmodule
