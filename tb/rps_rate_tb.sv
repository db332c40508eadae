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

  always @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      if (desc_valid && desc_ready) begin
        void'(offered.pop_front());
        taken++;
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
  int     bad_gets = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && get_valid) begin
      automatic int peer = get_data[78:69];
      if (get_data[68:56] != GET_BYTES || peer > 255 || owed[peer] == 0) begin
        bad_gets++;
        $display("rate: unexpected get at cycle %0d: peer %0d, length %0d", cycle, peer, get_data[68:56]);
      end else begin
        owed[peer]--;
      end
      if (peer <= 255 && cycle >= window_start && cycle < window_end) window_flow[peer]++;
      if (cycle >= window_start && cycle < window_end) window_gets++;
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
    for (int flow = 0; flow < 256; flow++) begin
      window_flow[flow] = 0;
      owed[flow] = 0;
    end
    rst_n = 1'b1;
    after_edge();
    while (!desc_ready) after_edge();
    repeat (4) after_edge();
  endtask

  // peer equals local flow, so gets are counted by peer
  task automatic post(input int flow, input longint gets, input int number);
    logic [55:0] address;
    address = {24'(number), 32'h0};
    offered.push_back({8'(flow), 10'(flow), 32'(gets * GET_BYTES), address});
    posted++;
    owed[flow] += int'(gets);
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

  // frames in proportion to 1/w, at most one in three per flow, the rest shared again
  function automatic void water_fill(input int weights [4], output real share [4]);
    bit  limited [4];
    real left;
    real sum;
    bit  changed;
    limited = '{default: 1'b0};
    left = 1.0;
    do begin
      changed = 1'b0;
      sum = 0.0;
      for (int f = 0; f < 4; f++) if (!limited[f]) sum += 1.0 / weights[f];
      for (int f = 0; f < 4; f++) begin
        share[f] = limited[f] ? 1.0 / 3.0 : left * (1.0 / weights[f]) / sum;
        if (!limited[f] && share[f] > 1.0 / 3.0 + 1e-9) begin
          limited[f] = 1'b1;
          changed = 1'b1;
        end
      end
      left = 1.0;
      for (int f = 0; f < 4; f++) if (limited[f]) left -= 1.0 / 3.0;
    end while (changed);
  endfunction

  int failures = 0;

  task automatic verdict(input int number, input string name, input bit pass, input string figures);
    $display("RATE CASE %0d %s: %s: %s", number, pass ? "PASS" : "FAIL", name, figures);
    if (!pass) failures++;
  endtask

  // four flows backlogged with 4 KB gets, each with a second transfer waiting
  task automatic backlogged(input int number, input string name, input int weights [4]);
    real   share [4];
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
    water_fill(weights, share);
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
    real   rate;
    bit    pass;
    string figures;
    int    dry;

    reset_slice();
    credit_hold = 1'b1;
    for (int k = 0; k < HELD_TRANSFERS; k++) begin
      for (int f = 0; f < HELD_FLOWS; f++) post(f, 1, k * HELD_FLOWS + f);
    end
    while (taken < posted) @(posedge clk);
    credit_hold = 1'b0;
    repeat (HELD_WARMUP_CYCLES) @(posedge clk);
    measure(HELD_WINDOW_CYCLES);

    rate = per_kcycle(window_gets, HELD_WINDOW_CYCLES);
    dry = 0;
    for (int f = 0; f < HELD_FLOWS; f++) if (owed[f] < 2) dry++;
    pass = rate_ok(rate) && bad_gets == 0 && dry == 0;
    figures = $sformatf("%0.1f gets per 1,000 cycles (%0d in %0d cycles after %0d), limit %0.0f to %0.0f, %0d flows of %0d transfers",
                        rate, window_gets, HELD_WINDOW_CYCLES, HELD_WARMUP_CYCLES, RATE_GOAL * (1.0 - RATE_MARGIN),
                        RATE_GOAL * (1.0 + RATE_MARGIN), HELD_FLOWS, HELD_TRANSFERS);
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

    pass = 1'b1;
    worst = 1.0e9;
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

        rate = per_kcycle(window_gets, CHAIN_WINDOW_CYCLES);
        if (!rate_ok(rate) || bad_gets != 0) pass = 1'b0;
        if (rate < worst) begin
          worst = rate;
          worst_run = $sformatf("%0d chains, a new flow every %0d cycles", chains, interval);
        end
        if (figures != "") figures = {figures, "; "};
        figures = {figures, $sformatf("%0d chains, new flow every %0d cycles: %0.1f, %0d new flows, up to %0d descriptors waiting at the port",
                                      chains, interval, rate, new_flows, deepest)};
        if (bad_gets != 0) figures = {figures, $sformatf(", %0d unexpected gets", bad_gets)};
      end
    end
    verdict(number, name, pass, $sformatf("lowest %0.1f gets per 1,000 cycles (%s), limit %0.0f to %0.0f, chains of %0d, %0d cycles after %0d; %s",
                                          worst, worst_run, RATE_GOAL * (1.0 - RATE_MARGIN), RATE_GOAL * (1.0 + RATE_MARGIN),
                                          CHAIN_LENGTH, CHAIN_WINDOW_CYCLES, CHAIN_WARMUP_CYCLES, figures));
  endtask

  // watchdog
  initial begin
    #200us;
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

    if (failures != 0) begin
      $display("RATE BENCH FAIL: %0d of 6 cases failed", failures);
      $fatal(1, "rate bench failed");
    end
    $display("RATE BENCH PASS");
    $finish;
  end

endmodule
