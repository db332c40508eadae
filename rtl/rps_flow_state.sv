module rps_flow_state
  import rps_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  input  logic [7:0] lookup_flow,
  output logic       lookup_busy,
  output logic [9:0] lookup_reserve,

  input  logic [7:0] early_flow,
  output logic [9:0] early_reserve,

  input  logic [7:0] pick_flow,
  output logic       pick_stale,

  input  logic       commit,
  input  logic       commit_idle,
  input  logic [7:0] commit_flow,
  input  logic [9:0] commit_reserve,

  input  logic       release_valid,
  input  logic [7:0] release_flow,

  input  logic       age_clear,
  input  logic [7:0] age_clear_flow,
  input  logic       age_tick
);

  logic [FLOWS-1:0]      busy;
  logic [FLOWS-1:0][9:0] reserve;
  logic [FLOWS-1:0]      age_high;
  logic [FLOWS-1:0]      age_low;
  logic [FLOWS-1:0]      commit_hot;
  logic [FLOWS-1:0]      release_hot;
  logic [FLOWS-1:0]      clear_hot;

  // one-hot flow select, predecoded in two halves of four bits
  function automatic logic [FLOWS-1:0] decode(input logic [7:0] flow);
    logic [15:0] high;
    logic [15:0] low;
    for (int i = 0; i < 16; i++) begin
      high[i] = flow[7:4] == 4'(i);
      low[i] = flow[3:0] == 4'(i);
    end
    for (int f = 0; f < FLOWS; f++) begin
      decode[f] = high[f / 16] && low[f % 16];
    end
  endfunction

  assign commit_hot = decode(commit_flow);
  assign release_hot = decode(release_flow);
  assign clear_hot = decode(age_clear_flow);

  assign lookup_busy = busy[lookup_flow];
  assign lookup_reserve = reserve[lookup_flow];
  assign early_reserve = reserve[early_flow];

  // two or more crossings make the finish time read as behind
  assign pick_stale = age_high[pick_flow];

  // a flow turns busy when a descriptor joins and idle at its final get
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= (busy | ({FLOWS{commit && commit_idle}} & commit_hot)) & ~({FLOWS{release_valid}} & release_hot);
    end
  end

  // reserve context of each flow, read only while the flow is busy
  for (genvar f = 0; f < FLOWS; f++) begin : g_reserve
    logic reserve_clk;

    rps_clock_gate u_gate (
      .clk       (clk),
      .enable    (commit && commit_hot[f]),
      .test_mode (test_mode),
      .gated_clk (reserve_clk)
    );

    always_ff @(posedge reserve_clk) begin
      reserve[f] <= commit_reserve;
    end
  end

  // quarter-range crossings since the finish time was written, counting to 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_high <= '0;
      age_low <= '0;
    end else begin
      age_high <= (age_tick ? age_high | age_low : age_high) & ~({FLOWS{age_clear}} & clear_hot);
      age_low <= (age_tick ? age_high | ~age_low : age_low) & ~({FLOWS{age_clear}} & clear_hot);
    end
  end

  commit_apart_from_release: assert property (@(posedge clk) disable iff (!rst_n)
    !(commit && release_valid && commit_flow == release_flow));

endmodule
