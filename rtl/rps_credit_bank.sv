module rps_credit_bank
  import rps_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             sweep,
  input  logic [7:0]       sweep_word,

  input  logic [3:0]       request,
  input  logic [3:0][7:0]  request_word,
  input  logic [3:0][12:0] request_length,
  output logic [3:0]       grant,
  input  logic [3:0]       squash,
  output logic [3:0]       debit_ok,
  output logic [3:0]       debit_fail,

  input  logic             access_valid,
  input  logic [7:0]       access_word,
  input  logic             access_urgent,
  output logic             access_done,
  output logic [7:0]       access_select,

  input  logic             stage_valid,
  input  logic             stage_changes,
  input  logic [7:0]       stage_select,
  input  logic [21:0]      stage_credit,
  input  logic             update_valid,
  input  logic             update_config,
  input  logic             update_write,
  input  logic [7:0]       update_select,
  input  logic [31:0]      update_value,
  output logic [31:0]      update_balance
);

  localparam int LINES = CACHE_LINES;

  logic [LINES-1:0]        line_valid;
  logic [LINES-1:0]        line_dirty;
  logic [LINES-1:0][7:0]   line_word;
  logic [LINES-1:0][31:0]  line_balance;

  logic [1:0]              pointer;
  logic [1:0]              winner;
  logic [3:0]              winner_onehot;
  logic                    request_any;
  logic [7:0]              word;
  logic [12:0]             length;
  logic [3:0][LINES-1:0]   request_match;
  logic [3:0]              request_hit;
  logic [LINES-1:0]        match;
  logic                    hit;
  logic [LINES-1:0]        access_match;
  logic                    access_hit;
  logic                    access_miss;
  logic                    access_first;
  logic                    access_allocate;
  logic                    access_claim;
  logic [3:0]              hit_held;

  logic [LINES-1:0]        busy;
  logic [LINES-1:0]        eligible;
  logic [LINES-1:0]        victim;
  logic                    victim_any;
  logic                    allocation_open;
  logic                    debit_may_allocate;
  logic                    debit_allocate;
  logic                    granted;
  logic                    allocate;
  logic [7:0]              allocate_word;

  logic [LINES-1:0]        clean;
  logic [LINES-1:0]        clean_next;
  logic [LINES-1:0]        dirty_above;
  logic [LINES-1:0]        clean_after;
  logic                    clean_ready;
  logic                    clean_valid;
  logic [7:0]              clean_word;
  logic [LINES-1:0]        account_select;

  logic                    ram_enable;
  logic [7:0]              ram_addr;
  logic [31:0]             ram_rdata;

  logic [LINES-1:0]        fill_select;

  logic                    debit_active;
  logic [3:0]              debit_slice;
  logic [LINES-1:0]        debit_select;
  logic [12:0]             debit_length;
  logic                    debit_fill;
  logic                    debit_combined;
  logic                    debit_short;
  logic [22:0]             debit_need;
  logic [22:0]             need;
  logic                    debit_live;
  logic                    combined;

  logic                    update_changes;
  logic [31:0]             line_read;
  logic [31:0]             account;
  logic [31:0]             balance;
  logic                    balance_ok;
  logic [31:0]             balance_rest;
  logic                    sum_carry;
  logic [31:0]             sum;
  logic [31:0]             access_new;
  logic                    combined_ok;
  logic [31:0]             combined_rest;
  logic                    ok;
  logic [31:0]             debit_new;
  logic                    reference_same;
  logic [31:0]             reference_base;
  logic                    reference_ok;
  logic [31:0]             reference_new;

  // one debit per cycle, round robin over the slices whose next debit maps
  // here, with every slice's peer compared at once so that the winner only
  // selects
  assign request_any = |request;
  assign winner = round_robin4(request, pointer);

  always_comb begin
    winner_onehot = '0;
    winner_onehot[winner] = 1'b1;
    word = '0;
    length = '0;
    match = '0;
    for (int s = 0; s < 4; s++) begin
      for (int l = 0; l < LINES; l++) begin
        request_match[s][l] = line_valid[l] && line_word[l] == request_word[s];
      end
      request_hit[s] = |request_match[s];
      word = word | (request_word[s] & {8{winner_onehot[s]}});
      length = length | (request_length[s] & {13{winner_onehot[s]}});
      match = match | (request_match[s] & {LINES{winner_onehot[s]}});
    end
    for (int l = 0; l < LINES; l++) begin
      access_match[l] = line_valid[l] && line_word[l] == access_word;
    end
    hit = |match;
    access_hit = |access_match;
  end

  // a debit that waits for a victim keeps its turn, so that the victim cleaned
  // for it is not taken by the next slice in line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (granted) begin
      pointer <= winner + 2'd1;
    end
  end

  // victim, a clean line that no access or debit is using
  always_comb begin
    busy = (stage_valid ? stage_select : '0) | (update_valid ? update_select : '0)
           | (debit_active ? debit_select : '0);
    eligible = ~line_dirty & ~busy;
    victim_any = |eligible;
    if (|(eligible & ~line_valid)) begin
      victim = lowest_one8(eligible & ~line_valid);
    end else begin
      victim = lowest_one8(eligible);
    end
  end

  // one fill per cycle, for the debit unless the access is urgent, and never of
  // a victim that the other request hits. An urgent miss holds back a hit on
  // its victim, and every hit while no line is clean, because hits that follow
  // the write-back round the lines can keep it from a victim for as long as
  // the slices stream.
  always_comb begin
    allocation_open = victim_any && !sweep;
    debit_may_allocate = allocation_open && !(access_valid && (access_urgent || |(access_match & victim)));
    debit_allocate = request_any && !hit && debit_may_allocate;
    access_miss = access_valid && !access_hit;
    access_claim = access_miss && access_urgent;
    for (int s = 0; s < 4; s++) begin
      hit_held[s] = access_claim && (!victim_any || |(request_match[s] & victim));
    end
    access_first = access_miss && (access_urgent || !(request_any && !hit));
    access_allocate = access_first && allocation_open && (access_urgent || !(request_any && |(match & victim)));
    allocate = access_allocate || debit_allocate;
    allocate_word = access_allocate ? access_word : word;
    grant = winner_onehot & request & ((request_hit & ~hit_held) | {4{debit_may_allocate}});
    granted = |grant;
    access_done = access_valid && (access_hit || access_allocate);
    access_select = access_hit ? access_match : victim;
  end

  // write-back of a dirty line through the access read port when it is free,
  // chosen a cycle ahead and moving round the dirty lines once this one is
  // written, so that lines a debit keeps dirty cannot hold back the others
  always_comb begin
    clean_ready = |(line_dirty & clean) && !update_valid;
    clean_valid = clean_ready && !allocate && !sweep;
    dirty_above = line_dirty & ~((clean << 1) - LINES'(1));
    clean_after = |dirty_above ? lowest_one8(dirty_above) : lowest_one8(line_dirty & ~clean);
    clean_next = clean_valid || !(|(line_dirty & clean)) ? clean_after : clean;
    clean_word = '0;
    for (int l = 0; l < LINES; l++) begin
      clean_word = clean_word | (line_word[l] & {8{clean[l]}});
    end
  end

  // bank, with the fill's late choice as the last select
  assign ram_enable = sweep || allocate || clean_ready;
  assign ram_addr = allocate ? allocate_word : (sweep ? sweep_word : clean_word);

  rps_word_ram u_ram (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (ram_enable),
    .write     (!allocate),
    .addr      (ram_addr),
    .wdata     (sweep ? '0 : account),
    .rdata     (ram_rdata)
  );

  // tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      fill_select <= '0;
      clean <= '0;
      account_select <= '0;
    end else begin
      clean <= clean_next;
      account_select <= stage_valid ? stage_select : clean_next;
      if (allocate) begin
        line_valid <= line_valid | victim;
      end
      fill_select <= allocate ? victim : '0;
    end
  end

  for (genvar l = 0; l < LINES; l++) begin : g_tag
    logic       tag_clk;
    logic [7:0] tag;

    rps_clock_gate u_gate (
      .clk       (clk),
      .enable    (allocate && victim[l]),
      .test_mode (test_mode),
      .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= allocate_word;
    end

    assign line_word[l] = tag;
  end

  // the granted debit updates its line in the next cycle, and an access that
  // updates the same line then is known now from the access stage, so the
  // combination is registered here instead of found late in the update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debit_active <= 1'b0;
    end else begin
      debit_active <= granted;
    end
  end

  // what the balance must hold for the debit after a completion on its line,
  // whose credit is at most 22 bits
  assign need = {10'd0, length} - {1'b0, stage_credit};

  always_ff @(posedge clk) begin
    debit_slice <= winner_onehot;
    debit_select <= hit ? match : victim;
    debit_length <= length;
    debit_fill <= !hit;
    debit_combined <= hit && stage_valid && stage_changes && |(match & stage_select);
    debit_short <= !need[22] && need != '0;
    debit_need <= need;
  end

  // a debit can follow its slice's previous debit by one cycle, and is
  // dropped here and retried when that one has just failed
  assign debit_live = debit_active && !(|(squash & debit_slice));
  assign update_changes = update_valid && !(update_config && !update_write);
  assign combined = debit_live && debit_combined;

  // one-hot line selects, so that each read is an AND-OR of the eight lines
  always_comb begin
    line_read = '0;
    account = '0;
    for (int l = 0; l < LINES; l++) begin
      line_read = line_read | (line_balance[l] & {32{debit_select[l]}});
      account = account | (line_balance[l] & {32{account_select[l]}});
    end
  end

  // every outcome is computed at once and selected at the end, with a
  // completion on the debit's line added before the debit and a configuration
  // write on it landing after the debit
  assign balance = debit_fill ? ram_rdata : line_read;
  assign balance_ok = |balance[31:13] || balance[12:0] >= debit_length;
  assign balance_rest = balance - 32'(debit_length);

  assign {sum_carry, sum} = {1'b0, account} + {11'd0, update_value[21:0]};
  assign access_new = update_config ? update_value : (sum_carry ? '1 : sum);
  assign combined_ok = !debit_short || |account[31:13] || account[12:0] >= debit_need[12:0];
  assign combined_rest = sum_carry ? ~{19'd0, debit_length} : account - {{9{debit_need[22]}}, debit_need};

  always_comb begin
    if (combined && !update_config) begin
      ok = combined_ok;
      debit_new = combined_ok ? combined_rest : access_new;
    end else if (combined) begin
      ok = balance_ok;
      debit_new = update_value;
    end else begin
      ok = balance_ok;
      debit_new = balance_ok ? balance_rest : balance;
    end
  end

  // the same outcome as a plain sequence, for the assertion below
  assign reference_same = update_changes && |(update_select & debit_select);
  assign reference_base = reference_same && !update_config ? access_new : balance;
  assign reference_ok = reference_base >= 32'(debit_length);
  assign reference_new = reference_same && update_config ? update_value
                         : (reference_ok ? reference_base - 32'(debit_length) : reference_base);

  assign debit_ok = debit_slice & {4{debit_live && ok}};
  assign debit_fail = debit_slice & {4{debit_live && !ok}};
  assign update_balance = account;

  // lines
  for (genvar l = 0; l < LINES; l++) begin : g_line
    logic        debit_here;
    logic        access_here;
    logic        line_clk;
    logic [31:0] line_data;

    assign debit_here = debit_live && debit_select[l];
    assign access_here = update_changes && update_select[l] && !debit_here;

    rps_clock_gate u_gate (
      .clk       (clk),
      .enable    (fill_select[l] || debit_here || access_here),
      .test_mode (test_mode),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      if (debit_here) begin
        line_data <= debit_new;
      end else if (access_here) begin
        line_data <= access_new;
      end else begin
        line_data <= ram_rdata;
      end
    end

    assign line_balance[l] = line_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_dirty <= '0;
    end else begin
      line_dirty <= (line_dirty & ~(clean_valid ? clean : '0))
                    | (update_changes ? update_select : '0)
                    | ((debit_live && ok) ? debit_select : '0);
    end
  end

  a_one_access: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({sweep, allocate, clean_valid}));
  a_victim_clean: assert property (@(posedge clk) disable iff (!rst_n)
    allocate |-> (victim & (line_dirty | busy)) == '0);
  a_tags_unique: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(match) && $onehot0(access_match));
  a_fill_alone: assert property (@(posedge clk) disable iff (!rst_n)
    !(update_valid && |(fill_select & update_select)));
  a_account_select: assert property (@(posedge clk) disable iff (!rst_n)
    account_select == (update_valid ? update_select : clean));
  a_completion_width: assert property (@(posedge clk) disable iff (!rst_n)
    update_valid && !update_config |-> update_value[31:22] == '0);
  a_fill_own: assert property (@(posedge clk) disable iff (!rst_n)
    debit_active |-> debit_fill == |(fill_select & debit_select));
  a_combined_found: assert property (@(posedge clk) disable iff (!rst_n)
    debit_live |-> debit_combined == (update_changes && |(update_select & debit_select)));
  a_debit_outcome: assert property (@(posedge clk) disable iff (!rst_n)
    debit_live |-> ok == reference_ok && debit_new == reference_new);
  a_debit_one_line: assert property (@(posedge clk) disable iff (!rst_n)
    debit_live |-> $onehot(debit_select) && (debit_select & ~line_valid) == '0);
  a_claim_fills: assert property (@(posedge clk) disable iff (!rst_n)
    access_claim && allocation_open |-> access_allocate && !(granted && (!hit || |(match & victim))));
  a_claim_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    !(access_claim && !access_done && $past(access_claim && !access_done) && $past(access_claim && !access_done, 2)));

endmodule
