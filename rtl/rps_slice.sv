module rps_slice
  import rps_pkg::*;
(
  input  logic                     pkt_clk,
  input  logic                     rst_n,

  input  logic                     desc_valid,
  output logic                     desc_ready,
  input  logic [SDESC_BITS-1:0]    desc_data,

  output logic                     get_valid,
  output logic [SGET_BITS-1:0]     get_data,
  input  logic                     get_credit,

  input  logic                     cfg_req,
  input  logic                     cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic                     cfg_ack,
  output logic [31:0]              cfg_rdata,

  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out
);

  logic                       reset_n;
  logic                       sweep_active;
  logic                       sweep_done;
  logic [7:0]                 sweep_index;
  logic                       cfg_hold;
  logic                       pipe_empty;
  logic [31:0]                dropped;

  logic                       even;
  logic                       cal_found;
  logic [7:0]                 cal_slot;
  logic [11:0]                virtual_time;
  logic                       quarter_crossed;
  logic                       occupancy_valid;
  logic [7:0]                 occupancy_slot;
  logic                       occupancy_value;
  logic [15:0]                insert_group;
  logic [15:0]                insert_offset;
  logic                       time_hold;

  slice_desc_t                staged;
  logic [7:0]                 lookup_flow;
  logic                       lookup_busy;
  logic [9:0]                 lookup_reserve;
  logic [7:0]                 pick_flow;
  logic                       pick_stale;
  logic                       release_flow_valid;
  logic                       age_clear;
  logic [7:0]                 age_clear_flow;

  logic [CTX_MACROS-1:0]      has_one;
  logic [CTX_MACROS-1:0]      has_two;
  logic [CTX_MACROS-1:0]      has_high;
  logic [CTX_MACROS-1:0]      has_free;
  logic [CTX_MACROS-1:0]      has_pair;
  logic [CTX_MACROS-1:0][9:0] lowest;
  logic [CTX_MACROS-1:0][9:0] highest;
  logic [9:0]                 next_lookup;
  logic [7:0]                 early_flow;
  logic [9:0]                 early_reserve;
  logic                       release_head;
  logic [9:0]                 release_head_index;
  logic                       release_next;
  logic                       move;
  logic [9:0]                 move_index;
  logic                       move_room;

  logic                       desc_pseudo_ready;
  logic                       desc_hold;
  logic [CTX_MACROS-1:0]      join_allowed;
  logic                       join_possible;
  logic [9:0]                 join_transfer;
  logic [9:0]                 join_reserve;
  logic                       join_commit;
  logic                       desc_write_request;
  logic [9:0]                 desc_write_transfer;
  logic [9:0]                 desc_write_reserve;
  logic                       desc_write_grant;
  logic                       commit;
  logic                       commit_idle;
  logic [9:0]                 commit_transfer;
  logic [9:0]                 commit_reserve;

  logic [CTX_MACROS-1:0]      ctx_enable;
  logic [CTX_MACROS-1:0]      ctx_write;
  logic [CTX_MACROS-1:0][7:0] ctx_addr;
  ctx_word_t [CTX_MACROS-1:0] ctx_wdata;
  ctx_word_t [CTX_MACROS-1:0] ctx_rdata;

  logic                       slot_read;
  logic [6:0]                 slot_read_addr;
  logic [63:0]                slot_read_data;
  logic                       slot_write;
  logic [6:0]                 slot_write_addr;
  logic [63:0]                slot_write_data;
  logic [63:0]                slot_write_mask;

  logic                       pick_flow_read;
  logic                       pick_flow_write;
  logic [7:0]                 pick_flow_addr;
  flow_word_t                 pick_flow_wdata;
  logic                       flow_enable;
  logic                       flow_write;
  logic [7:0]                 flow_addr;
  flow_word_t                 flow_wdata;
  flow_word_t                 flow_rdata;

  slice_get_t                 get_word;

  // scan chains are stitched in the physical flow
  assign scan_out = '0;

  // the reset port is registered like every other port before it fans out
  always_ff @(posedge pkt_clk) begin
    reset_n <= rst_n;
  end

  assign get_data = get_word;

  rps_slice_cfg u_cfg (
    .clk          (pkt_clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .dropped      (dropped),
    .pipe_empty   (pipe_empty),
    .cfg_hold     (cfg_hold),
    .sweep_active (sweep_active),
    .sweep_done   (sweep_done),
    .sweep_index  (sweep_index),
    .pick_read    (pick_flow_read),
    .pick_write   (pick_flow_write),
    .pick_addr    (pick_flow_addr),
    .pick_wdata   (pick_flow_wdata),
    .flow_enable  (flow_enable),
    .flow_write   (flow_write),
    .flow_addr    (flow_addr),
    .flow_wdata   (flow_wdata),
    .flow_rdata   (flow_rdata)
  );

  rps_desc_in u_desc (
    .clk             (pkt_clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .sweep_done      (sweep_done),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .lookup_flow     (lookup_flow),
    .lookup_busy     (lookup_busy),
    .lookup_reserve  (lookup_reserve),
    .release_valid   (release_flow_valid),
    .release_flow    (pick_flow),
    .staged          (staged),
    .has_one         (has_one),
    .has_two         (has_two),
    .has_high        (has_high),
    .has_free        (has_free),
    .has_pair        (has_pair),
    .lowest          (lowest),
    .highest         (highest),
    .pseudo_ready    (desc_pseudo_ready),
    .hold            (desc_hold),
    .join_allowed    (join_allowed),
    .join_possible   (join_possible),
    .join_transfer   (join_transfer),
    .join_reserve    (join_reserve),
    .join_commit     (join_commit),
    .write_request   (desc_write_request),
    .write_transfer  (desc_write_transfer),
    .write_reserve   (desc_write_reserve),
    .write_grant     (desc_write_grant),
    .commit          (commit),
    .commit_idle     (commit_idle),
    .commit_transfer (commit_transfer),
    .commit_reserve  (commit_reserve),
    .dropped         (dropped)
  );

  rps_flow_state u_flow_state (
    .clk            (pkt_clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .lookup_flow    (lookup_flow),
    .lookup_busy    (lookup_busy),
    .lookup_reserve (lookup_reserve),
    .early_flow     (early_flow),
    .early_reserve  (early_reserve),
    .pick_flow      (pick_flow),
    .pick_stale     (pick_stale),
    .commit         (commit),
    .commit_idle    (commit_idle),
    .commit_flow    (staged.flow),
    .commit_reserve (commit_reserve),
    .release_valid  (release_flow_valid),
    .release_flow   (pick_flow),
    .age_clear      (age_clear),
    .age_clear_flow (age_clear_flow),
    .age_tick       (quarter_crossed)
  );

  rps_ctx_alloc u_ctx_alloc (
    .clk               (pkt_clk),
    .rst_n             (reset_n),
    .allocate_transfer (commit_idle),
    .transfer_index    (commit_transfer),
    .allocate_reserve  (commit),
    .reserve_index     (commit_reserve),
    .allocate_move     (move),
    .move_index        (move_index),
    .release_head      (release_head),
    .head_index        (release_head_index),
    .release_next      (release_next),
    .next_index        (next_lookup),
    .has_one           (has_one),
    .has_two           (has_two),
    .has_high          (has_high),
    .has_free          (has_free),
    .has_pair          (has_pair),
    .lowest            (lowest),
    .highest           (highest),
    .move_room         (move_room)
  );

  rps_calendar u_calendar (
    .clk             (pkt_clk),
    .rst_n           (reset_n),
    .even            (even),
    .insert_group    (insert_group),
    .insert_offset   (insert_offset),
    .update_valid    (occupancy_valid),
    .update_slot     (occupancy_slot),
    .update_occupied (occupancy_value),
    .found           (cal_found),
    .first_slot      (cal_slot),
    .time_hold       (time_hold),
    .virtual_time    (virtual_time),
    .quarter_crossed (quarter_crossed)
  );

  rps_pick_pipe u_pick (
    .clk                 (pkt_clk),
    .rst_n               (reset_n),
    .test_mode           (test_mode),
    .sweep_active        (sweep_active),
    .sweep_done          (sweep_done),
    .sweep_index         (sweep_index),
    .cfg_hold            (cfg_hold),
    .pipe_empty          (pipe_empty),
    .even                (even),
    .cal_found           (cal_found),
    .cal_slot            (cal_slot),
    .virtual_time        (virtual_time),
    .occupancy_valid     (occupancy_valid),
    .occupancy_slot      (occupancy_slot),
    .occupancy_value     (occupancy_value),
    .insert_group        (insert_group),
    .insert_offset       (insert_offset),
    .time_hold           (time_hold),
    .pick_flow           (pick_flow),
    .pick_stale          (pick_stale),
    .release_flow_valid  (release_flow_valid),
    .age_clear           (age_clear),
    .age_clear_flow      (age_clear_flow),
    .next_lookup         (next_lookup),
    .early_flow          (early_flow),
    .early_reserve       (early_reserve),
    .release_head        (release_head),
    .release_head_index  (release_head_index),
    .release_next        (release_next),
    .move_room           (move_room),
    .move_candidate      (highest[0]),
    .move                (move),
    .move_index          (move_index),
    .desc_pseudo_ready   (desc_pseudo_ready),
    .desc_hold           (desc_hold),
    .join_allowed        (join_allowed),
    .join_possible       (join_possible),
    .join_transfer       (join_transfer),
    .join_reserve        (join_reserve),
    .join_commit         (join_commit),
    .desc_write_request  (desc_write_request),
    .desc_write_transfer (desc_write_transfer),
    .desc_write_reserve  (desc_write_reserve),
    .desc_write_grant    (desc_write_grant),
    .staged              (staged),
    .ctx_enable          (ctx_enable),
    .ctx_write           (ctx_write),
    .ctx_addr            (ctx_addr),
    .ctx_wdata           (ctx_wdata),
    .ctx_rdata           (ctx_rdata),
    .slot_read           (slot_read),
    .slot_read_addr      (slot_read_addr),
    .slot_read_data      (slot_read_data),
    .slot_write          (slot_write),
    .slot_write_addr     (slot_write_addr),
    .slot_write_data     (slot_write_data),
    .slot_write_mask     (slot_write_mask),
    .flow_read           (pick_flow_read),
    .flow_write          (pick_flow_write),
    .flow_addr           (pick_flow_addr),
    .flow_wdata          (pick_flow_wdata),
    .flow_rdata          (flow_rdata),
    .get_valid           (get_valid),
    .get_data            (get_word),
    .get_credit          (get_credit)
  );

  // memories
  for (genvar m = 0; m < CTX_MACROS; m++) begin : g_ctx
    rps_ctx_ram u_ctx (
      .clk       (pkt_clk),
      .test_mode (test_mode),
      .enable    (ctx_enable[m]),
      .write     (ctx_write[m]),
      .addr      (ctx_addr[m]),
      .wdata     (ctx_wdata[m]),
      .rdata     (ctx_rdata[m])
    );
  end

  rps_slot_rf u_slot_rf (
    .clk        (pkt_clk),
    .test_mode  (test_mode),
    .read       (slot_read),
    .read_addr  (slot_read_addr),
    .read_data  (slot_read_data),
    .write      (slot_write),
    .write_addr (slot_write_addr),
    .write_data (slot_write_data),
    .write_mask (slot_write_mask)
  );

  rps_word_ram u_flow_ram (
    .clk       (pkt_clk),
    .test_mode (test_mode),
    .enable    (flow_enable),
    .write     (flow_write),
    .addr      (flow_addr),
    .wdata     (flow_wdata),
    .rdata     (flow_rdata)
  );

endmodule
