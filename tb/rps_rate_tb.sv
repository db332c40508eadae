`timescale 1ns/1ps

module rps_rate_tb;

  localparam int GET_BYTES = 4096;
  localparam int FRAME_CYCLES = 2;
  localparam real RATE_GOAL = 500.0;
  localparam real RATE_MARGIN = 0.02;
  localparam int WARMUP_CYCLES = 4000;
  localparam int WINDOW_CYCLES = 6000;
  localparam int JOIN_WINDOW_CYCLES = 300;
  localparam int LONG_FLOWS [3] = '{10, 11, 12};
  localparam int LONG_GETS = 24;
  localparam int SHORT_HELD = 64;
  localparam int HELD_FLOWS = 16;
  localparam int HELD_TRANSFERS = 30;
  localparam int HELD_WARMUP_CYCLES = 60;
  localparam int HELD_WINDOW_CYCLES = 760;
  localparam int CHAIN_LENGTH = 24;
  localparam int CHAIN_COUNTS [3] = '{4, 6, 8};
  localparam int NEW_FLOW_INTERVALS [2] = '{8, 16};
  localparam int FIRST_NEW_FLOW = 16;
  localparam int CHAIN_WARMUP_CYCLES = 1000;
  localparam int CHAIN_WINDOW_CYCLES = 2000;
  localparam int SHARE_FLOWS = 41;
  localparam int SHARE_WARMUP_CYCLES = 600;
  localparam int SHARE_WINDOW_CYCLES = 12000;
  localparam int TOPUP_GETS = 32;
  localparam int SLOT_UNITS = 4096;
  localparam int SKID_CREDITS = 6;
  localparam int INTAKE_FLOWS = 6;
  localparam int INTAKE_HELD = 40;
  localparam int INTAKE_FILL_LIMIT = 2000;
  localparam int INTAKE_DELAY = 40;
  localparam int INTAKE_BATCH = 100;
  localparam int INTAKE_LIMIT = 110;
  localparam int INTAKE_WAIT = 1000;
  localparam int CASES = 24;

  logic clk = 1'b0;
  always #0.5555 clk = ~clk;

  logic         rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [105:0] desc_data = '0;
  logic         get_valid;
  logic [89:0]  get_data;
  logic         get_credit = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [8:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [3:0]   scan_out;

  rps_slice dut (
    .pkt_clk    (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .get_valid  (get_valid),
    .get_data   (get_data),
    .get_credit (get_credit),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'b0),
    .scan_out   (scan_out)
  );

  // descriptor source
  logic [105:0] offered [$];
  longint       posted = 0;
  longint       taken = 0;
  int           queued [256];

  // intake of one batch, from the edge of its first offer to the edge that
  // takes its last descriptor, with the gets that leave meanwhile
  bit     intake_on = 1'b0;
  longint intake_first = -1;
  longint intake_last = -1;
  int     intake_gets = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      if (intake_on && desc_valid && intake_first < 0) intake_first = cycle;
      if (intake_on && intake_first >= 0 && get_valid) intake_gets++;
      if (desc_valid && desc_ready) begin
        automatic logic [105:0] head = offered.pop_front();
        queued[head[105:98]] -= int'((longint'(head[87:56]) + GET_BYTES - 1) / GET_BYTES);
        taken++;
        if (intake_on) intake_last = cycle;
        if (intake_on && taken == posted) intake_on = 1'b0;
      end
      desc_valid <= offered.size() > 0;
      desc_data <= offered.size() > 0 ? offered[0] : '0;
    end
  end

  // the top frees a skid entry in the cycle after each get, so credit never runs
  // out; while credit_hold is set the entries stay taken, and are freed one per
  // cycle afterwards
  bit credit_hold = 1'b0;
  int withheld = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      get_credit <= 1'b0;
      withheld = 0;
    end else if (credit_hold) begin
      get_credit <= 1'b0;
      if (get_valid) withheld++;
    end else if (get_valid) begin
      get_credit <= 1'b1;
    end else begin
      get_credit <= withheld > 0;
      if (withheld > 0) withheld--;
    end
  end

  // get counters
  longint cycle = 0;
  longint window_start = -1;
  longint window_end = -1;
  int     window_gets = 0;
  int     window_flow [256];
  int     owed [256];
  int     get_bytes [256];
  int     inverse_weight [256];
  int     bad_gets = 0;
  longint first_get = -1;
  int     run_gets = 0;
  longint last_get [256];
  int     gets_through [256];
  int     least_held [SHARE_FLOWS];

  // finish-time units of the share flows in the window, and for each pair the
  // range of their difference, which bounds it over every interval
  longint units [SHARE_FLOWS];
  longint lowest [SHARE_FLOWS][SHARE_FLOWS];
  longint highest [SHARE_FLOWS][SHARE_FLOWS];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && get_valid) begin
      automatic int peer = get_data[78:69];
      automatic bit counted = cycle >= window_start && cycle < window_end;
      if (peer > 255 || get_data[68:56] != get_bytes[peer] || owed[peer] == 0) begin
        bad_gets++;
        $display("rate: unexpected get at cycle %0d: peer %0d, length %0d", cycle, peer, get_data[68:56]);
      end else begin
        owed[peer]--;
      end
      if (first_get < 0) first_get = cycle;
      run_gets++;
      if (peer <= 255) begin
        last_get[peer] = cycle;
        gets_through[peer] = run_gets;
      end
      if (peer <= 255 && counted) window_flow[peer]++;
      if (counted) window_gets++;

      if (peer < SHARE_FLOWS && counted) begin
        if (owed[peer] - queued[peer] < least_held[peer]) least_held[peer] = owed[peer] - queued[peer];
        units[peer] += longint'(get_bytes[peer]) * inverse_weight[peer];
        for (int other = 0; other < SHARE_FLOWS; other++) begin
          automatic int a = peer < other ? peer : other;
          automatic int b = peer < other ? other : peer;
          automatic longint difference = units[a] - units[b];
          if (difference < lowest[a][b]) lowest[a][b] = difference;
          if (difference > highest[a][b]) highest[a][b] = difference;
        end
      end
    end
  end

  // a task drives the slice 0.2 ns after the edge, because in Verilator with
  // --timing a value driven by a task woken at an edge is taken at that edge
  task automatic after_edge();
    @(posedge clk);
    #0.2;
  endtask

  task automatic reset_slice();
    after_edge();
    rst_n = 1'b0;
    offered.delete();
    credit_hold = 1'b0;
    repeat (4) after_edge();
    posted = 0;
    taken = 0;
    window_start = -1;
    window_end = -1;
    window_gets = 0;
    bad_gets = 0;
    first_get = -1;
    run_gets = 0;
    for (int flow = 0; flow < 256; flow++) begin
      window_flow[flow] = 0;
      owed[flow] = 0;
      queued[flow] = 0;
      get_bytes[flow] = GET_BYTES;
      inverse_weight[flow] = 1;
      last_get[flow] = -1;
      gets_through[flow] = 0;
    end
    rst_n = 1'b1;
    after_edge();
    while (!desc_ready) after_edge();
    repeat (4) after_edge();
  endtask

  // peer equals local flow, so gets are counted by peer
  task automatic post_bytes(input int flow, input longint bytes, input int number);
    logic [55:0] address;
    address = {24'(number), 32'h0};
    offered.push_back({8'(flow), 10'(flow), 32'(bytes), address});
    posted++;
    owed[flow] += int'((bytes + GET_BYTES - 1) / GET_BYTES);
    queued[flow] += int'((bytes + GET_BYTES - 1) / GET_BYTES);
  endtask

  task automatic post(input int flow, input longint gets, input int number);
    post_bytes(flow, gets * GET_BYTES, number);
  endtask

  task automatic set_weight(input int flow, input int weight);
    after_edge();
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 9'(flow);
    cfg_wdata = 32'(weight);
    after_edge();
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    while (!cfg_ack) after_edge();
    inverse_weight[flow] = weight;
  endtask

  task automatic check_weight(input int flow, input int weight, inout int errors);
    after_edge();
    cfg_req = 1'b1;
    cfg_addr = 9'(flow);
    after_edge();
    cfg_req = 1'b0;
    while (!cfg_ack) after_edge();
    if (cfg_rdata != 32'(weight)) begin
      $display("rate: flow %0d reads weight %0d, %0d written", flow, cfg_rdata, weight);
      errors++;
    end
  endtask

  task automatic measure(input int cycles);
    window_gets = 0;
    for (int flow = 0; flow < 256; flow++) window_flow[flow] = 0;
    for (int a = 0; a < SHARE_FLOWS; a++) begin
      units[a] = 0;
      for (int b = 0; b < SHARE_FLOWS; b++) begin
        lowest[a][b] = 0;
        highest[a][b] = 0;
      end
    end
    window_start = cycle + 4;
    window_end = window_start + cycles;
    while (cycle <= window_end) @(posedge clk);
  endtask

  function automatic real per_kcycle(input int gets, input int cycles);
    return 1000.0 * gets / cycles;
  endfunction

  function automatic bit rate_ok(input real rate);
    return rate >= RATE_GOAL * (1.0 - RATE_MARGIN) && rate <= RATE_GOAL * (1.0 + RATE_MARGIN);
  endfunction

  // frames in proportion to 1/(c w), at most one in three per flow, the rest shared again
  function automatic void water_fill(input int count, input real cost [SHARE_FLOWS],
                                     output real share [SHARE_FLOWS], output bit limited [SHARE_FLOWS]);
    real left;
    real sum;
    bit  changed;
    limited = '{default: 1'b0};
    share = '{default: 0.0};
    left = 1.0;
    do begin
      changed = 1'b0;
      sum = 0.0;
      for (int f = 0; f < count; f++) if (!limited[f]) sum += 1.0 / cost[f];
      for (int f = 0; f < count; f++) begin
        share[f] = limited[f] ? 1.0 / 3.0 : left * (1.0 / cost[f]) / sum;
        if (!limited[f] && share[f] > 1.0 / 3.0 + 1e-9) begin
          limited[f] = 1'b1;
          changed = 1'b1;
        end
      end
      left = 1.0;
      for (int f = 0; f < count; f++) if (limited[f]) left -= 1.0 / 3.0;
    end while (changed);
  endfunction

  int failures = 0;

  task automatic verdict(input int number, input string name, input bit pass, input string figures);
    $display("RATE CASE %0d %s: %s: %s", number, pass ? "PASS" : "FAIL", name, figures);
    if (!pass) failures++;
  endtask

  // four flows backlogged with 4 KB gets, each with a second transfer waiting
  task automatic backlogged(input int number, input string name, input int weights [4]);
    real   cost [SHARE_FLOWS];
    real   share [SHARE_FLOWS];
    bit    limited [SHARE_FLOWS];
    real   rate;
    real   expected;
    real   tolerance;
    bit    pass;
    string figures;
    int    errors;

    errors = 0;
    reset_slice();
    for (int f = 0; f < 4; f++) set_weight(f, weights[f]);
    for (int f = 0; f < 4; f++) check_weight(f, weights[f], errors);
    for (int f = 0; f < 4; f++) begin
      post(f, 4096, 2 * f);
      post(f, 4096, 2 * f + 1);
    end
    repeat (WARMUP_CYCLES) @(posedge clk);
    measure(WINDOW_CYCLES);

    rate = per_kcycle(window_gets, WINDOW_CYCLES);
    pass = rate_ok(rate) && bad_gets == 0 && errors == 0;
    figures = $sformatf("%0.1f gets per 1,000 cycles (%0d in %0d cycles after %0d), limit %0.0f to %0.0f, gets by flow (water-filling +- bound)",
                        rate, window_gets, WINDOW_CYCLES, WARMUP_CYCLES, RATE_GOAL * (1.0 - RATE_MARGIN),
                        RATE_GOAL * (1.0 + RATE_MARGIN));

    // each flow within one slot plus one get's advance of finish time of its share
    cost = '{default: 1.0};
    for (int f = 0; f < 4; f++) cost[f] = weights[f];
    water_fill(4, cost, share, limited);
    for (int f = 0; f < 4; f++) begin
      expected = share[f] * WINDOW_CYCLES / FRAME_CYCLES;
      tolerance = (4096.0 + GET_BYTES * weights[f]) / (GET_BYTES * weights[f]);
      if (window_flow[f] < expected - tolerance || window_flow[f] > expected + tolerance) pass = 1'b0;
      figures = {figures, $sformatf(" w%0d %0d (%0.1f +- %0.2f)", weights[f], window_flow[f], expected, tolerance)};
      if (owed[f] < 2) begin
        pass = 1'b0;
        figures = {figures, " ran dry"};
      end
    end
    if (bad_gets != 0) figures = {figures, $sformatf(", %0d unexpected gets", bad_gets)};
    if (errors != 0) figures = {figures, $sformatf(", %0d weights not written", errors)};
    verdict(number, name, pass, figures);
  endtask

  // single-get transfers queued on four flows while three long transfers run,
  // measured once the long ones have ended; every join offset is tried
  task automatic joins(input int number, input string name);
    bit    pass;
    real   rate;
    real   worst;
    int    worst_offset;
    string figures;
    longint joined;
    longint batch_end;
    int     held [4];
    longint ended;

    pass = 1'b1;
    worst = 1.0e9;
    worst_offset = -1;
    figures = "";
    for (int offset = 0; offset < 6; offset++) begin
      reset_slice();
      foreach (LONG_FLOWS[l]) post(LONG_FLOWS[l], LONG_GETS, l);
      repeat (60) @(posedge clk);
      joined = cycle;
      for (int f = 0; f < 4; f++) begin
        post(f, 1, 100 + 2 * f);
        post(f, 1, 101 + 2 * f);
        batch_end = posted;
        while (taken < batch_end) @(posedge clk);
        repeat (offset + f) @(posedge clk);
      end

      // the rest is taken while no pick starts, so each flow holds all its
      // transfers and no descriptor arrives in the window
      credit_hold = 1'b1;
      for (int k = 2; k < SHORT_HELD; k++) begin
        for (int f = 0; f < 4; f++) post(f, 1, 100 + 4 * k + f);
      end
      while (taken < posted) @(posedge clk);
      credit_hold = 1'b0;
      while (owed[LONG_FLOWS[0]] + owed[LONG_FLOWS[1]] + owed[LONG_FLOWS[2]] > 0) @(posedge clk);
      ended = cycle;
      for (int f = 0; f < 4; f++) held[f] = owed[f];
      measure(JOIN_WINDOW_CYCLES);

      rate = per_kcycle(window_gets, JOIN_WINDOW_CYCLES);
      if (offset != 0) figures = {figures, "; "};
      figures = {figures, $sformatf("offset %0d: %0.1f, gets %0d %0d %0d %0d of %0d %0d %0d %0d held, long transfers end %0d cycles after the first join",
                                    offset, rate, window_flow[0], window_flow[1],
                                    window_flow[2], window_flow[3], held[0], held[1], held[2], held[3],
                                    ended - joined)};
      for (int f = 0; f < 4; f++) begin
        if (owed[f] < 2) begin
          pass = 1'b0;
          figures = {figures, $sformatf(" flow %0d ran dry", f)};
        end
      end
      if (!rate_ok(rate) || bad_gets != 0) pass = 1'b0;
      if (bad_gets != 0) figures = {figures, $sformatf(" %0d unexpected gets", bad_gets)};
      if (rate < worst) begin
        worst = rate;
        worst_offset = offset;
      end
    end
    verdict(number, name, pass, $sformatf("lowest %0.1f gets per 1,000 cycles at offset %0d, limit %0.0f to %0.0f, %0d cycles from the long transfers' end; %s",
                                          worst, worst_offset, RATE_GOAL * (1.0 - RATE_MARGIN),
                                          RATE_GOAL * (1.0 + RATE_MARGIN), JOIN_WINDOW_CYCLES, figures));
  endtask

  // single-get transfers of many flows, all taken while no pick can start
  task automatic held_backlog(input int number, input string name);
    real    rate;
    real    whole;
    bit     pass;
    string  figures;
    int     dry;
    int     left;
    longint last;

    reset_slice();
    credit_hold = 1'b1;
    for (int k = 0; k < HELD_TRANSFERS; k++) begin
      for (int f = 0; f < HELD_FLOWS; f++) post(f, 1, k * HELD_FLOWS + f);
    end
    while (taken < posted) @(posedge clk);
    credit_hold = 1'b0;

    // six gets leave before the skid credit runs out, long before the release
    first_get = -1;
    run_gets = 0;
    repeat (HELD_WARMUP_CYCLES) @(posedge clk);
    measure(HELD_WINDOW_CYCLES);

    rate = per_kcycle(window_gets, HELD_WINDOW_CYCLES);
    dry = 0;
    for (int f = 0; f < HELD_FLOWS; f++) if (owed[f] < 2) dry++;
    pass = rate_ok(rate) && bad_gets == 0 && dry == 0;

    // the whole backlog, from the first get after the release to the frame after the last one
    do begin
      @(posedge clk);
      left = 0;
      for (int f = 0; f < HELD_FLOWS; f++) left += owed[f];
    end while (left > 0);
    last = 0;
    for (int f = 0; f < HELD_FLOWS; f++) if (last_get[f] > last) last = last_get[f];
    whole = per_kcycle(run_gets, int'(last - first_get + FRAME_CYCLES));

    figures = $sformatf("%0.1f gets per 1,000 cycles (%0d in %0d cycles after %0d), limit %0.0f to %0.0f; whole backlog %0.1f gets per 1,000 cycles (%0d in %0d cycles from the first get after the release to the frame after the last); %0d flows of %0d single-get 4 KB transfers, queued one of each flow in turn (flow 0 to %0d, %0d rounds) while no pick can start, no new flows",
                        rate, window_gets, HELD_WINDOW_CYCLES, HELD_WARMUP_CYCLES, RATE_GOAL * (1.0 - RATE_MARGIN),
                        RATE_GOAL * (1.0 + RATE_MARGIN), whole, run_gets, last - first_get + FRAME_CYCLES,
                        HELD_FLOWS, HELD_TRANSFERS, HELD_FLOWS - 1, HELD_TRANSFERS);
    if (dry != 0) figures = {figures, $sformatf(", %0d flows ran dry", dry)};
    if (bad_gets != 0) figures = {figures, $sformatf(", %0d unexpected gets", bad_gets)};
    verdict(number, name, pass, figures);
  endtask

  // chains of single-get transfers, topped up as their gets leave, while flows
  // with one single-get transfer arrive at a fixed interval
  task automatic chains_beside_new_flows(input int number, input string name);
    bit     pass;
    real    rate;
    real    worst;
    string  worst_run;
    string  figures;
    int     chains;
    int     interval;
    int     next_flow;
    int     new_flows;
    int     deepest;
    longint stop;
    real    whole;
    real    whole_worst;
    string  whole_worst_run;
    int     left;
    int     last_chain;

    pass = 1'b1;
    worst = 1.0e9;
    whole_worst = 1.0e9;
    figures = "";
    foreach (CHAIN_COUNTS[c]) begin
      foreach (NEW_FLOW_INTERVALS[i]) begin
        chains = CHAIN_COUNTS[c];
        interval = NEW_FLOW_INTERVALS[i];
        reset_slice();
        for (int k = 0; k < chains * CHAIN_LENGTH; k++) post(k % chains, 1, k);
        next_flow = FIRST_NEW_FLOW;
        new_flows = 0;
        deepest = 0;
        stop = cycle + CHAIN_WARMUP_CYCLES + CHAIN_WINDOW_CYCLES + 8;
        fork
          while (cycle < stop) begin
            for (int f = 0; f < chains; f++) begin
              while (owed[f] < CHAIN_LENGTH) post(f, 1, 0);
            end

            // the next local flow that holds no transfer
            if (cycle % interval == 0) begin
              for (int tries = 0; tries < 256 - FIRST_NEW_FLOW && owed[next_flow] != 0; tries++) begin
                next_flow = next_flow == 255 ? FIRST_NEW_FLOW : next_flow + 1;
              end
              if (owed[next_flow] == 0) begin
                post(next_flow, 1, 1);
                new_flows++;
              end
              next_flow = next_flow == 255 ? FIRST_NEW_FLOW : next_flow + 1;
            end

            if (cycle >= window_start && cycle < window_end && offered.size() > deepest) deepest = offered.size();
            @(posedge clk);
          end
          begin
            repeat (CHAIN_WARMUP_CYCLES) @(posedge clk);
            measure(CHAIN_WINDOW_CYCLES);
          end
        join

        // the chains run dry once the top-ups and new flows stop
        do begin
          @(posedge clk);
          left = 0;
          for (int f = 0; f < chains; f++) left += owed[f];
        end while (left > 0);
        last_chain = 0;
        for (int f = 1; f < chains; f++) if (last_get[f] > last_get[last_chain]) last_chain = f;
        whole = per_kcycle(gets_through[last_chain], int'(last_get[last_chain] - first_get + FRAME_CYCLES));
        if (whole < whole_worst) begin
          whole_worst = whole;
          whole_worst_run = $sformatf("%0d chains, a new flow every %0d cycles", chains, interval);
        end

        rate = per_kcycle(window_gets, CHAIN_WINDOW_CYCLES);
        if (!rate_ok(rate) || bad_gets != 0) pass = 1'b0;
        if (rate < worst) begin
          worst = rate;
          worst_run = $sformatf("%0d chains, a new flow every %0d cycles", chains, interval);
        end
        if (figures != "") figures = {figures, "; "};
        figures = {figures, $sformatf("%0d chains, new flow every %0d cycles: %0.1f, whole backlog %0.1f (%0d gets in %0d cycles), %0d new flows, up to %0d descriptors waiting at the port",
                                      chains, interval, rate, whole, gets_through[last_chain],
                                      last_get[last_chain] - first_get + FRAME_CYCLES, new_flows, deepest)};
        if (bad_gets != 0) figures = {figures, $sformatf(", %0d unexpected gets", bad_gets)};
      end
    end
    verdict(number, name, pass,
            {$sformatf("lowest %0.1f gets per 1,000 cycles (%s), limit %0.0f to %0.0f, %0d cycles after %0d; ",
                       worst, worst_run, RATE_GOAL * (1.0 - RATE_MARGIN), RATE_GOAL * (1.0 + RATE_MARGIN),
                       CHAIN_WINDOW_CYCLES, CHAIN_WARMUP_CYCLES),
             $sformatf("whole backlog lowest %0.1f gets per 1,000 cycles (%s), from the first get to the frame after the chains' last get; ",
                       whole_worst, whole_worst_run),
             $sformatf("chains of %0d single-get 4 KB transfers queued one of each chain in turn, then topped up at the tail of the port's queue as their gets leave, ",
                       CHAIN_LENGTH),
             "each new flow's single-get 4 KB transfer queued behind that cycle's top-ups, top-ups and new flows stopped at the end of the window; ",
             figures});
  endtask

  // the share chains are topped up by their own process, because a fork in the
  // share task fails the Verilator 5.046 build (the C++ loses the fork's sync variable)
  int chain_bytes [SHARE_FLOWS] = '{default: 0};
  int chain_depth [SHARE_FLOWS] = '{default: CHAIN_LENGTH};

  // next transfer once fewer than chain_depth are left
  always @(posedge clk) begin
    for (int f = 0; f < SHARE_FLOWS; f++) begin
      if (chain_bytes[f] != 0) begin
        automatic int gets = (chain_bytes[f] + GET_BYTES - 1) / GET_BYTES;
        while (owed[f] <= (chain_depth[f] - 1) * gets) post_bytes(f, chain_bytes[f], 0);
      end
    end
  end

  // flows backlogged with long transfers of 4 KB gets, or with chains of
  // single-get transfers topped up as their gets leave. The loading order sets
  // the flows' starting slots, and a wrong share can show in one order only,
  // so the first flow of the lists is loaded first in one run and last in the
  // other.
  task automatic shares(input int number, input string name, input int count,
                        input int weight_list [SHARE_FLOWS], input int byte_list [SHARE_FLOWS],
                        input int depth = CHAIN_LENGTH, input int window = SHARE_WINDOW_CYCLES);
    int     weights [SHARE_FLOWS];
    int     bytes [SHARE_FLOWS];
    real    cost [SHARE_FLOWS];
    real    share [SHARE_FLOWS];
    bit     limited [SHARE_FLOWS];
    real    rate;
    real    lowest_rate;
    real    expected;
    real    frames;
    longint bound;
    longint excess;
    longint worst;
    int     pairs;
    bit     pass;
    string  figures;
    int     errors;

    pass = 1'b1;
    lowest_rate = 1.0e9;
    figures = "";
    for (int turn = 0; turn < 2; turn++) begin
      weights = '{default: 1};
      bytes = '{default: GET_BYTES};
      for (int f = 0; f < count; f++) begin
        weights[f] = weight_list[turn == 0 ? f : (f + 1) % count];
        bytes[f] = byte_list[turn == 0 ? f : (f + 1) % count];
      end

      errors = 0;
      reset_slice();
      for (int f = 0; f < count; f++) set_weight(f, weights[f]);
      for (int f = 0; f < count; f++) check_weight(f, weights[f], errors);
      for (int f = 0; f < count; f++) begin
        get_bytes[f] = bytes[f];
        if (bytes[f] == GET_BYTES) begin
          post(f, 4096, 2 * f);
          post(f, 4096, 2 * f + 1);
        end
      end
      for (int k = 0; k < depth; k++) begin
        for (int f = 0; f < count; f++) if (bytes[f] < GET_BYTES) post_bytes(f, bytes[f], k);
      end
      while (taken < posted) @(posedge clk);
      for (int f = 0; f < count; f++) begin
        if (bytes[f] < GET_BYTES) begin
          chain_depth[f] = depth;
          chain_bytes[f] = bytes[f];
        end
      end
      repeat (SHARE_WARMUP_CYCLES) @(posedge clk);
      measure(window);
      chain_bytes = '{default: 0};
      chain_depth = '{default: CHAIN_LENGTH};

      rate = per_kcycle(window_gets, window);
      if (rate < lowest_rate) lowest_rate = rate;
      if (!rate_ok(rate) || bad_gets != 0 || errors != 0) pass = 1'b0;
      if (turn == 0) figures = {figures, "; loaded first: "};
      else figures = {figures, "; loaded last: "};
      figures = {figures, $sformatf("%0.1f (%0d gets)", rate, window_gets)};

      // a flow at the limit within two gets of one frame in three, and any two
      // below it within two slots plus three gets' advance of each
      cost = '{default: 1.0};
      for (int f = 0; f < count; f++) cost[f] = real'(bytes[f]) * weights[f];
      water_fill(count, cost, share, limited);
      frames = real'(window) / FRAME_CYCLES;
      for (int f = 0; f < count; f++) begin
        expected = share[f] * frames;
        figures = {figures, $sformatf(", flow %0d w%0d %0d B %0d (%0.1f", f, weights[f], bytes[f], window_flow[f], expected)};
        if (limited[f]) begin
          figures = {figures, " +- 2 at the limit)"};
          if (window_flow[f] < expected - 2.0 || window_flow[f] > expected + 2.0) pass = 1'b0;
        end else begin
          worst = 0;
          pairs = 0;
          for (int g = 0; g < count; g++) begin
            if (g != f && !limited[g]) begin
              bound = 2 * SLOT_UNITS + 3 * (longint'(bytes[f]) * weights[f] + longint'(bytes[g]) * weights[g]);
              excess = (f < g ? highest[f][g] - lowest[f][g] : highest[g][f] - lowest[g][f]) - bound;
              if (pairs == 0 || excess > worst) worst = excess;
              pairs++;
            end
          end
          if (pairs == 0) begin
            figures = {figures, ", no pair)"};
          end else begin
            figures = {figures, $sformatf(", %0d)", worst)};
            if (worst > 0) pass = 1'b0;
          end
        end
        if (owed[f] < 2) begin
          pass = 1'b0;
          figures = {figures, " ran dry"};
        end
      end
      if (bad_gets != 0) figures = {figures, $sformatf(", %0d unexpected gets", bad_gets)};
      if (errors != 0) figures = {figures, $sformatf(", %0d weights not written", errors)};
    end
    verdict(number, name, pass,
            {$sformatf("lowest %0.1f gets per 1,000 cycles, limit %0.0f to %0.0f, %0d cycles after %0d; ",
                       lowest_rate, RATE_GOAL * (1.0 - RATE_MARGIN), RATE_GOAL * (1.0 + RATE_MARGIN),
                       window, SHARE_WARMUP_CYCLES),
             "by flow its gets (water-filling share, largest excess over the pair bound in finish-time units); ",
             $sformatf("the first flow of the list loaded first, then last%s", figures)});
  endtask

  // flows started one group after another, each kept with two transfers of 32
  // gets of 4 KB queued; flows that were at the limit before the last start
  // must fall back to their share within the pair bound
  task automatic staggered_shares(input int number, input string name, input int count,
                                  input int weight_list [SHARE_FLOWS], input int first_flows,
                                  input int join_cycle, input int join_interval, input int window,
                                  input int delay = SHARE_WARMUP_CYCLES);
    int     weights [SHARE_FLOWS];
    int     start [SHARE_FLOWS];
    real    cost [SHARE_FLOWS];
    real    share [SHARE_FLOWS];
    bit     limited [SHARE_FLOWS];
    longint origin;
    longint opened;
    real    rate;
    real    expected;
    longint bound;
    longint spread;
    longint excess;
    longint worst;
    int     pairs;
    int     wide [2];
    longint wide_spread;
    longint wide_bound;
    longint wide_excess;
    int     held;
    bit     pass;
    string  figures;
    string  starts;
    int     errors;

    errors = 0;
    reset_slice();
    weights = '{default: 1};
    for (int f = 0; f < count; f++) begin
      weights[f] = weight_list[f];
      start[f] = f < first_flows ? 0 : join_cycle + (f - first_flows) * join_interval;
    end
    for (int f = 0; f < count; f++) set_weight(f, weights[f]);
    for (int f = 0; f < count; f++) check_weight(f, weights[f], errors);

    // starts, in cycles from the first group's
    origin = cycle;
    for (int f = 0; f < count; f++) begin
      while (cycle < origin + start[f]) @(posedge clk);
      chain_depth[f] = 2;
      chain_bytes[f] = TOPUP_GETS * GET_BYTES;
    end
    while (cycle < origin + start[count - 1] + delay - 4) @(posedge clk);
    least_held = '{default: 1 << 30};
    opened = cycle + 4 - origin;
    measure(window);
    chain_bytes = '{default: 0};
    chain_depth = '{default: CHAIN_LENGTH};

    rate = per_kcycle(window_gets, window);
    pass = rate_ok(rate) && bad_gets == 0 && errors == 0;
    starts = first_flows == 1 ? "flow 0" : $sformatf("flows 0 to %0d", first_flows - 1);
    if (join_interval == 0) begin
      starts = {starts, $sformatf(" started at cycle 0 and flows %0d to %0d at cycle %0d", first_flows, count - 1, join_cycle)};
    end else begin
      starts = {starts, $sformatf(" started at cycle 0 and flows %0d to %0d one every %0d cycles from cycle %0d",
                                  first_flows, count - 1, join_interval, join_cycle)};
    end
    figures = $sformatf("%0.1f gets per 1,000 cycles (%0d in %0d cycles from cycle %0d), limit %0.0f to %0.0f; %s, each kept with two transfers of %0d gets of 4 KB queued",
                        rate, window_gets, window, opened, RATE_GOAL * (1.0 - RATE_MARGIN),
                        RATE_GOAL * (1.0 + RATE_MARGIN), starts, TOPUP_GETS);

    // shares over the window, and each pair below the limit within two slots
    // plus three gets' advance of each
    cost = '{default: 1.0};
    for (int f = 0; f < count; f++) cost[f] = real'(GET_BYTES) * weights[f];
    water_fill(count, cost, share, limited);
    wide = '{-1, -1};
    wide_spread = 0;
    wide_bound = 0;
    wide_excess = 0;
    held = 1 << 30;
    figures = {figures, "; by flow its gets (water-filling share, largest excess over the pair bound in finish-time units)"};
    for (int f = 0; f < count; f++) begin
      expected = share[f] * window / FRAME_CYCLES;
      figures = {figures, $sformatf(", flow %0d w%0d %0d (%0.1f", f, weights[f], window_flow[f], expected)};
      if (limited[f]) begin
        figures = {figures, " +- 2 at the limit)"};
        if (window_flow[f] < expected - 2.0 || window_flow[f] > expected + 2.0) pass = 1'b0;
      end else begin
        worst = 0;
        pairs = 0;
        for (int g = 0; g < count; g++) begin
          if (g != f && !limited[g]) begin
            bound = 2 * SLOT_UNITS + 3 * (longint'(GET_BYTES) * weights[f] + longint'(GET_BYTES) * weights[g]);
            spread = f < g ? highest[f][g] - lowest[f][g] : highest[g][f] - lowest[g][f];
            excess = spread - bound;
            if (pairs == 0 || excess > worst) worst = excess;
            if (wide[0] < 0 || excess > wide_excess) begin
              wide = '{f < g ? f : g, f < g ? g : f};
              wide_spread = spread;
              wide_bound = bound;
              wide_excess = excess;
            end
            pairs++;
          end
        end
        if (pairs == 0) begin
          figures = {figures, ", no pair)"};
        end else begin
          figures = {figures, $sformatf(", %0d)", worst)};
          if (worst > 0) pass = 1'b0;
        end
      end
      if (least_held[f] < held) held = least_held[f];
      if (least_held[f] < 1) begin
        pass = 1'b0;
        figures = {figures, " ran dry"};
      end
    end
    if (wide[0] >= 0) begin
      figures = {figures, $sformatf("; widest pair flows %0d and %0d, %0d units apart against %0d",
                                    wide[0], wide[1], wide_spread, wide_bound)};
    end
    figures = {figures, $sformatf("; every flow held at least %0d gets in the slice after each of its gets", held)};
    if (bad_gets != 0) figures = {figures, $sformatf(", %0d unexpected gets", bad_gets)};
    if (errors != 0) figures = {figures, $sformatf(", %0d weights not written", errors)};
    verdict(number, name, pass, figures);
  endtask

  // Six flows of single-get transfers, so that every pick ends a transfer and
  // activates the flow's next one. Their first transfers are taken while the
  // skid credit is withheld, and a batch for the same flows is offered once
  // the picks run at one per frame.
  task automatic busy_intake(input int number, input string name);
    longint start;
    int     held_gets;
    int     cycles;
    real    rate;
    bit     pass;
    string  figures;

    reset_slice();
    credit_hold = 1'b1;
    for (int k = 0; k < INTAKE_HELD; k++) begin
      for (int f = 0; f < INTAKE_FLOWS; f++) post(f, 1, k * INTAKE_FLOWS + f);
    end
    start = cycle;
    while (taken < posted && cycle - start < INTAKE_FILL_LIMIT) after_edge();
    repeat (20) after_edge();
    held_gets = run_gets;
    pass = taken == posted && held_gets == SKID_CREDITS;
    figures = $sformatf("%0d of %0d descriptors taken and %0d gets sent while the skid credit was withheld",
                        taken, posted, held_gets);

    // the credit comes back one entry per cycle, and one per get after that
    credit_hold = 1'b0;
    repeat (INTAKE_DELAY) after_edge();
    intake_first = -1;
    intake_last = -1;
    intake_gets = 0;
    intake_on = 1'b1;
    for (int k = 0; k < INTAKE_BATCH; k++) post(k % INTAKE_FLOWS, 1, 1000 + k);
    start = cycle;
    while (intake_on && cycle - start < INTAKE_WAIT) after_edge();

    if (intake_on) begin
      intake_on = 1'b0;
      pass = 1'b0;
      cycles = 0;
      rate = 0.0;
      figures = {$sformatf("no descriptor rate: %0d of %0d descriptors taken in %0d cycles; ",
                           INTAKE_BATCH - (posted - taken), INTAKE_BATCH, INTAKE_WAIT), figures};
    end else begin
      cycles = int'(intake_last - intake_first + 1);
      rate = 1000.0 * INTAKE_BATCH / cycles;
      if (cycles > INTAKE_LIMIT) pass = 1'b0;
      figures = {$sformatf("%0.1f descriptors per 1,000 cycles (%0d in %0d cycles from the first offer, limit %0d cycles), %0d gets left meanwhile; ",
                           rate, INTAKE_BATCH, cycles, INTAKE_LIMIT, intake_gets), figures};
    end
    figures = {figures, $sformatf(", %0d flows of %0d single-get 4 KB transfers queued one of each flow in turn, batch of %0d for the same flows offered %0d cycles after the release",
                                  INTAKE_FLOWS, INTAKE_HELD, INTAKE_BATCH, INTAKE_DELAY)};
    for (int f = 0; f < INTAKE_FLOWS; f++) begin
      if (owed[f] < 2) begin
        pass = 1'b0;
        figures = {figures, $sformatf(", flow %0d ran dry", f)};
      end
    end
    if (bad_gets != 0) begin
      pass = 1'b0;
      figures = {figures, $sformatf(", %0d unexpected gets", bad_gets)};
    end
    verdict(number, name, pass, figures);
  endtask

  // watchdog
  initial begin
    #900us;
    $display("RATE BENCH FAIL: watchdog at %0d cycles", cycle);
    $fatal(1, "watchdog");
  end

  initial begin
    backlogged(1, "equal weights", '{1, 1, 1, 1});
    backlogged(2, "weights 1 2 4 8", '{1, 2, 4, 8});
    backlogged(3, "weights 1 1 16 16", '{1, 1, 16, 16});
    joins(4, "single-get joins after long transfers");
    held_backlog(5, "16 flows of 30 transfers taken while held");
    chains_beside_new_flows(6, "chains of single-get transfers beside new flows");
    shares(7, "inverse weight 1 beside seven flows at 3", 8, '{0: 1, default: 3}, '{default: GET_BYTES});
    shares(8, "inverse weight 1 beside five flows at 3", 6, '{0: 1, default: 3}, '{default: GET_BYTES});
    shares(9, "one chain of 64-byte gets beside five of 128 bytes", 6, '{default: 1}, '{0: 64, default: 128});
    shares(10, "inverse weight 4 beside eight flows at 13", 9, '{0: 4, default: 13}, '{default: GET_BYTES});
    shares(11, "inverse weight 4 beside six flows at 13", 7, '{0: 4, default: 13}, '{default: GET_BYTES});
    shares(12, "inverse weights 4 8 2 16 8 2", 6, '{0: 4, 1: 8, 2: 2, 3: 16, 4: 8, 5: 2, default: 0}, '{default: GET_BYTES});
    shares(13, "inverse weight 27 beside 2 151 120 86 120", 6, '{0: 27, 1: 2, 2: 151, 3: 120, 4: 86, 5: 120, default: 0}, '{default: GET_BYTES});
    shares(14, "inverse weight 8 beside six flows at 26", 7, '{0: 8, default: 26}, '{default: GET_BYTES});
    busy_intake(15, "busy flows' descriptors while every pick activates");
    shares(16, "inverse weight 1 beside twenty flows at 8", 21, '{0: 1, default: 8}, '{default: GET_BYTES});
    shares(17, "inverse weight 1 beside fifteen flows at 8", 16, '{0: 1, default: 8}, '{default: GET_BYTES});
    shares(18, "inverse weight 2 beside seventeen flows at 16", 18, '{0: 2, default: 16}, '{default: GET_BYTES});
    shares(19, "inverse weight 1 beside forty flows at 16", 41, '{0: 1, default: 16}, '{default: GET_BYTES});
    staggered_shares(20, "a flow at the limit until five more flows join", 8, '{0: 1, default: 3}, 3, 3000, 0, WINDOW_CYCLES);
    staggered_shares(21, "inverse weight 1 beside twenty flows at 8, started one by one", 21, '{0: 1, default: 8}, 1, 27, 27,
                     SHARE_WINDOW_CYCLES);
    staggered_shares(22, "inverse weight 1 beside forty flows at 16, started one by one", 41, '{0: 1, default: 16}, 1, 27, 27,
                     SHARE_WINDOW_CYCLES);
    shares(23, "four flows of 1-byte single-get transfers at inverse weights near 240", 4,
           '{0: 240, 1: 242, 2: 240, 3: 223, default: 0}, '{default: 1}, 12, 8000);

    // the window opens 104 cycles after the join, since the pair bound holds as
    // soon as the flow at the limit drops below it
    staggered_shares(24, "a flow at the limit beside flows at 4 and one at 255, until eighteen more join", 22,
                     '{0: 1, 3: 255, default: 4}, 4, 3000, 0, 3000, 104);

    if (failures != 0) begin
      $display("RATE BENCH FAIL: %0d of %0d cases failed", failures, CASES);
      $fatal(1, "rate bench failed");
    end
    $display("RATE BENCH PASS");
    $finish;
  end

endmodule
