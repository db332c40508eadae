module rps_credit
  import rps_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  output logic             sweep_done,

  input  logic [3:0]       get_valid,
  input  logic [3:0][9:0]  get_peer,
  input  logic [3:0][12:0] get_length,
  output logic [3:0]       head_valid,
  input  logic [3:0]       head_pop,

  input  logic             completion_valid,
  input  logic [31:0]      completion_data,
  output logic             completion_pop,

  input  logic             config_valid,
  input  logic             config_write,
  input  logic [9:0]       config_peer,
  input  logic [31:0]      config_wdata,
  output logic             config_done,
  output logic [31:0]      config_rdata
);

  // a completion held back this long by debits takes the next allocation
  localparam int URGENT_WAIT = 4;
  localparam int DEPTH = SKID_DEPTH;

  typedef struct packed {
    logic [9:0]  peer;
    logic [12:0] length;
  } debit_t;

  // pointers are one-hot, so that every read is an AND-OR of the entries
  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] pointer);
    return {pointer[DEPTH-2:0], pointer[DEPTH-1]};
  endfunction

  logic                    sweep;
  logic [7:0]              sweep_word;

  logic                    access_valid;
  logic                    access_config;
  logic                    access_write;
  logic [9:0]              access_peer;
  logic [31:0]             access_value;
  logic [2:0]              access_wait;
  logic                    access_done;
  logic                    access_load;
  logic                    config_taken;
  logic                    take_config;
  logic [3:0]              access_bank;
  logic [3:0][7:0]         access_word;
  logic                    access_urgent;
  logic [9:0]              load_peer;

  logic [3:0]              stage_bank;
  logic                    stage_config;
  logic                    stage_write;
  logic [7:0]              stage_word;
  logic [7:0]              stage_select;
  logic [31:0]             stage_value;
  logic [3:0]              update_bank;
  logic                    update_config;
  logic                    update_write;
  logic [7:0]              update_word;
  logic [7:0]              update_select;
  logic [31:0]             update_value;

  logic [3:0]              request_valid;
  logic [3:0][3:0]         request_bank;
  logic [3:0][7:0]         request_word;
  logic [3:0][12:0]        request_length;
  logic [3:0]              grant;
  logic [3:0]              debit_ok;
  logic [3:0]              debit_fail;
  logic [3:0]              failed;
  logic [3:0]              wake;
  logic [7:0]              wake_word;

  logic [3:0]              bank_access_done;
  logic [3:0][7:0]         bank_access_select;
  logic [3:0][31:0]        bank_update_balance;
  logic [3:0][3:0]         bank_request;
  logic [3:0][3:0]         bank_grant;
  logic [3:0][3:0]         bank_debit_ok;
  logic [3:0][3:0]         bank_debit_fail;

  // sweep of every bank to zero after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= 1'b1;
      sweep_word <= '0;
      sweep_done <= 1'b0;
    end else if (sweep) begin
      sweep_word <= sweep_word + 8'd1;
      if (sweep_word == 8'hff) begin
        sweep <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

  // each slice's gets wait here beside the banks and are debited in pick
  // order, one grant per cycle with the result two cycles later, so the banks
  // drop the later grants of a slice whose debit failed, and issue restarts at
  // the failed get once its peer's balance has been written
  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    debit_t [DEPTH-1:0] entry;
    logic [DEPTH-1:0]   write_pointer;
    logic [DEPTH-1:0]   issue_pointer;
    logic [DEPTH-1:0]   done_pointer;
    logic [2:0]         unissued;
    logic [1:0]         flying;
    logic [2:0]         granted;
    logic               waiting;
    logic               held;
    debit_t             request;

    logic [2:0]         unissued_next;
    logic               waiting_next;
    logic               wake_hit;
    logic               wake_failed;
    debit_t             incoming;
    debit_t             after;
    debit_t             oldest;
    debit_t             next_if_grant;
    debit_t             next_if_not;

    // copies of the peer and length of each get in the slice's skid buffer
    assign incoming = '{peer: get_peer[s], length: get_length[s]};

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic   entry_clk;
      debit_t entry_data;

      rps_clock_gate u_gate (
        .clk       (clk),
        .enable    (get_valid[s] && write_pointer[i]),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= incoming;
      end

      assign entry[i] = entry_data;
    end

    assign request_valid[s] = held;
    assign request_bank[s] = 4'(1) << bank_of(request.peer);
    assign request_word[s] = bank_word_of(request.peer);
    assign request_length[s] = request.length;

    // a balance write is ordered after a debit of its line in the same cycle,
    // so its wake comes with that debit's failure and is matched against the
    // failed get, which is the oldest entry
    assign wake_hit = |(wake & request_bank[s]) && wake_word == request_word[s];
    assign wake_failed = wake[bank_of(oldest.peer)] && wake_word == bank_word_of(oldest.peer);
    assign waiting_next = debit_fail[s] ? !wake_failed : waiting && !wake_hit;
    assign unissued_next = debit_fail[s] ? unissued + 3'(flying) + 3'(get_valid[s])
                                         : unissued + 3'(get_valid[s]) - 3'(grant[s]);

    always_comb begin
      after = '0;
      oldest = '0;
      for (int i = 0; i < DEPTH; i++) begin
        after = after | (entry[i] & {$bits(debit_t){issue_pointer[(i + DEPTH - 1) % DEPTH]}});
        oldest = oldest | (entry[i] & {$bits(debit_t){done_pointer[i]}});
      end
    end

    // the grant comes late, so it only picks between two prepared requests
    always_comb begin
      if (unissued > 3'd1) begin
        next_if_grant = after;
      end else begin
        next_if_grant = incoming;
      end
      if (debit_fail[s]) begin
        next_if_not = oldest;
      end else if (unissued == 3'd0) begin
        next_if_not = incoming;
      end else begin
        next_if_not = request;
      end
    end

    always_ff @(posedge clk) begin
      request <= grant[s] && !debit_fail[s] ? next_if_grant : next_if_not;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= DEPTH'(1);
        issue_pointer <= DEPTH'(1);
        done_pointer <= DEPTH'(1);
        unissued <= '0;
        flying <= '0;
        granted <= '0;
        waiting <= 1'b0;
        held <= 1'b0;
      end else begin
        if (get_valid[s]) begin
          write_pointer <= rotate(write_pointer);
        end
        if (debit_fail[s]) begin
          issue_pointer <= done_pointer;
        end else if (grant[s]) begin
          issue_pointer <= rotate(issue_pointer);
        end
        if (debit_ok[s]) begin
          done_pointer <= rotate(done_pointer);
        end
        unissued <= unissued_next;
        flying <= debit_fail[s] ? 2'd0 : flying + 2'(grant[s]) - 2'(debit_ok[s]);
        granted <= granted + 3'(debit_ok[s]) - 3'(head_pop[s]);
        waiting <= waiting_next;
        held <= !waiting_next && unissued_next != 3'd0;
      end
    end

    // debited gets for the merge
    assign head_valid[s] = granted != 3'd0 || debit_ok[s];

    a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
      get_valid[s] |-> granted + unissued + 3'(flying) < 3'(DEPTH));
    a_grant_requested: assert property (@(posedge clk) disable iff (!rst_n)
      grant[s] |-> request_valid[s]);
    a_result_expected: assert property (@(posedge clk) disable iff (!rst_n)
      (debit_ok[s] || debit_fail[s]) |-> flying != 2'd0 && !(debit_ok[s] && debit_fail[s]));
    a_pop_debited: assert property (@(posedge clk) disable iff (!rst_n)
      head_pop[s] |-> head_valid[s]);
    a_request_in_order: assert property (@(posedge clk) disable iff (!rst_n)
      held |-> request == entry[$clog2(issue_pointer)]);
  end

  // access register beside the banks, for a completion or a configuration access
  assign access_done = |(bank_access_done & access_bank) && access_valid;
  // the register reloads only once empty, which keeps the banks' answer away
  // from the completion queue at the west edge
  assign access_load = !access_valid;
  assign take_config = config_valid && !config_taken;
  assign completion_pop = access_load && !take_config && completion_valid;

  // the bank and the urgency are registered, because every bank's choice of
  // fill waits on them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_wait <= '0;
      access_urgent <= 1'b0;
      config_taken <= 1'b0;
    end else begin
      if (access_load) begin
        access_valid <= take_config || completion_valid;
        access_wait <= '0;
        access_urgent <= take_config;
      end else begin
        if (access_done) begin
          access_valid <= 1'b0;
        end else if (access_wait != 3'(URGENT_WAIT)) begin
          access_wait <= access_wait + 3'd1;
        end
        access_urgent <= access_urgent || access_wait == 3'(URGENT_WAIT - 1);
      end
      if (access_load && take_config) begin
        config_taken <= 1'b1;
      end else if (config_done) begin
        config_taken <= 1'b0;
      end
    end
  end

  assign load_peer = take_config ? config_peer : completion_data[CPL_PEER_LSB +: 10];

  // each bank compares its own copy of the word, which keeps the fanout of
  // the access off the banks' fill choice
  for (genvar b = 0; b < CREDIT_BANKS; b++) begin : g_access_word
    always_ff @(posedge clk) begin
      if (access_load && bank_of(load_peer) == 2'(b)) begin
        access_word[b] <= bank_word_of(load_peer);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_load) begin
      access_peer <= load_peer;
      access_bank <= 4'(1) << bank_of(load_peer);
      if (take_config) begin
        access_config <= 1'b1;
        access_write <= config_write;
        access_value <= config_wdata;
      end else begin
        access_config <= 1'b0;
        access_write <= 1'b0;
        access_value <= {10'd0, completion_data[CPL_CREDIT_LSB +: 22]};
      end
    end
  end

  // crossbar
  always_comb begin
    for (int b = 0; b < CREDIT_BANKS; b++) begin
      for (int s = 0; s < SLICES; s++) begin
        bank_request[b][s] = request_valid[s] && request_bank[s][b];
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      grant[s] = bank_grant[0][s] || bank_grant[1][s] || bank_grant[2][s] || bank_grant[3][s];
    end
  end

  // access pipeline of lookup, fill and update, one access per cycle over all
  // banks, with each stage's bank one-hot so that no bank needs a compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_bank <= '0;
      update_bank <= '0;
    end else begin
      stage_bank <= access_done ? access_bank : '0;
      update_bank <= stage_bank;
    end
  end

  always_ff @(posedge clk) begin
    stage_config <= access_config;
    stage_write <= access_write;
    stage_word <= bank_word_of(access_peer);
    stage_select <= bank_access_select[bank_of(access_peer)];
    stage_value <= access_value;
    update_config <= stage_config;
    update_write <= stage_write;
    update_word <= stage_word;
    update_select <= stage_select;
    update_value <= stage_value;
  end

  // a failure drops its slice's grants of that cycle and the next from their
  // updates, because the slice sees the failure only then
  for (genvar b = 0; b < CREDIT_BANKS; b++) begin : g_bank
    rps_credit_bank u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .sweep          (sweep),
      .sweep_word     (sweep_word),
      .request        (bank_request[b]),
      .request_word   (request_word),
      .request_length (request_length),
      .grant          (bank_grant[b]),
      .squash         (debit_fail | failed),
      .debit_ok       (bank_debit_ok[b]),
      .debit_fail     (bank_debit_fail[b]),
      .access_valid   (access_valid && access_bank[b]),
      .access_word    (access_word[b]),
      .access_urgent  (access_urgent),
      .access_done    (bank_access_done[b]),
      .access_select  (bank_access_select[b]),
      .stage_valid    (stage_bank[b]),
      .stage_changes  (!(stage_config && !stage_write)),
      .stage_select   (stage_select),
      .stage_credit   (stage_value[21:0]),
      .update_valid   (update_bank[b]),
      .update_config  (update_config),
      .update_write   (update_write),
      .update_select  (update_select),
      .update_value   (update_value),
      .update_balance (bank_update_balance[b])
    );
  end

  // debit results, one cycle after the update, and a wake for every write of
  // a balance so that a slice waiting on that peer tries again
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debit_ok <= '0;
      debit_fail <= '0;
      failed <= '0;
      wake <= '0;
      config_done <= 1'b0;
    end else begin
      debit_ok <= bank_debit_ok[0] | bank_debit_ok[1] | bank_debit_ok[2] | bank_debit_ok[3];
      debit_fail <= bank_debit_fail[0] | bank_debit_fail[1] | bank_debit_fail[2] | bank_debit_fail[3];
      failed <= debit_fail;
      wake <= (update_config && !update_write) ? '0 : update_bank;
      config_done <= |update_bank && update_config;
    end
  end

  always_ff @(posedge clk) begin
    wake_word <= update_word;
    if (|update_bank && update_config) begin
      config_rdata <= bank_update_balance[0] & {32{update_bank[0]}}
                      | bank_update_balance[1] & {32{update_bank[1]}}
                      | bank_update_balance[2] & {32{update_bank[2]}}
                      | bank_update_balance[3] & {32{update_bank[3]}};
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_result
    logic [3:0] result_here;

    for (genvar b = 0; b < CREDIT_BANKS; b++) begin : g_bank_result
      assign result_here[b] = bank_debit_ok[b][s] || bank_debit_fail[b][s];
    end

    a_one_result: assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(result_here));
    a_one_grant_per_slice: assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({bank_grant[0][s], bank_grant[1][s], bank_grant[2][s], bank_grant[3][s]}));
  end

  for (genvar b = 0; b < CREDIT_BANKS; b++) begin : g_grant
    a_one_grant: assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(bank_grant[b]) && (bank_grant[b] & ~bank_request[b]) == '0);
  end

  a_urgent: assert property (@(posedge clk) disable iff (!rst_n)
    access_valid |-> access_urgent == (access_config || access_wait == 3'(URGENT_WAIT)));
  a_access_bank: assert property (@(posedge clk) disable iff (!rst_n)
    access_valid |-> access_bank == 4'(1) << bank_of(access_peer)
                     && access_word[bank_of(access_peer)] == bank_word_of(access_peer));
  a_one_stage: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(stage_bank) && $onehot0(update_bank));

endmodule
