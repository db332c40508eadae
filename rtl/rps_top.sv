module rps_top
  import rps_pkg::*;
(
  input  logic                pkt_clk,
  input  logic                pkt_rst_n,
  input  logic                fab_clk,
  // the slave's held address phase is cleared by the pin synchronously, beside
  // the synchronizer that releases everything else
  /* verilator lint_off SYNCASYNCNET */
  input  logic                fab_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic                desc_valid,
  output logic                desc_ready,
  // bits 127:108 are reserved and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]        desc_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                cpl_valid,
  output logic                cpl_ready,
  input  logic [31:0]         cpl_data,

  output logic                get_valid,
  input  logic                get_ready,
  output logic [GET_BITS-1:0] get_data,

  input  logic                hsel,
  input  logic [13:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic [31:0]         hwdata,
  input  logic                hready,
  output logic                hreadyout,
  output logic                hresp,
  output logic [31:0]         hrdata,

  input  logic                test_mode,
  input  logic                scan_en,
  // the top's own chains are stitched in the physical flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]         scan_out
);

  logic                                pkt_reset_n;
  logic                                fab_reset_n;
  logic [SLICES-1:0]                   slice_running;
  logic [SLICES-1:0]                   slice_rst_n;

  logic                                desc_ready_q;
  logic                                cpl_ready_q;
  logic                                hreadyout_q;

  logic                                packet_ready;
  logic                                sweep_done;

  logic [SLICES-1:0]                   slice_desc_valid;
  logic [SLICES-1:0]                   slice_desc_ready;
  logic [SLICES-1:0][SDESC_BITS-1:0]   slice_desc_data;

  logic [SLICES-1:0]                   slice_get_valid;
  logic [SLICES-1:0][SGET_BITS-1:0]    slice_get_data;
  logic [SLICES-1:0]                   slice_get_credit;

  logic [SLICES-1:0]                   slice_cfg_req;
  logic [SLICES-1:0]                   slice_cfg_write;
  logic [SLICES-1:0][CFG_ADDR_BITS-1:0] slice_cfg_addr;
  logic [SLICES-1:0][31:0]             slice_cfg_wdata;
  logic [SLICES-1:0]                   slice_cfg_ack;
  logic [SLICES-1:0][31:0]             slice_cfg_rdata;

  logic [SLICES-1:0][9:0]              get_peer;
  logic [SLICES-1:0][12:0]             get_length;
  logic [SLICES-1:0]                   head_valid;
  logic [SLICES-1:0][SGET_BITS-1:0]    head_data;
  logic [SLICES-1:0]                   head_pop;

  logic                                completion_valid;
  logic [31:0]                         completion_data;
  logic                                completion_pop;

  logic                                credit_valid;
  logic                                credit_write;
  logic [9:0]                          credit_peer;
  logic [31:0]                         credit_wdata;
  logic                                credit_done;
  logic [31:0]                         credit_rdata;

  logic                                cross_idle;
  logic                                cross_start;
  logic                                cross_write;
  logic [1:0]                          cross_kind;
  logic [9:0]                          cross_index;
  logic [31:0]                         cross_wdata;
  logic                                cross_done;
  logic                                cross_error;
  logic [31:0]                         cross_rdata;
  logic                                fab_packet_ready;

  logic                                request;
  logic                                request_write;
  logic [1:0]                          request_kind;
  logic [9:0]                          request_index;
  logic [31:0]                         request_wdata;
  logic                                response;
  logic                                response_error;
  logic [31:0]                         response_rdata;

  // resets
  rps_reset_sync u_pkt_reset_sync (
    .clk       (pkt_clk),
    .rst_in_n  (pkt_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pkt_reset_n)
  );

  rps_reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fab_reset_n)
  );

  // one register per slice carries the packet reset to the slice's pin, and in
  // test mode the slices take the synchronizer's output like every other flop
  always_ff @(posedge pkt_clk) begin
    slice_running <= {SLICES{pkt_reset_n}};
  end

  assign slice_rst_n = test_mode ? {SLICES{pkt_reset_n}} : slice_running;

  // handshakes close as soon as a reset is asserted, because the registers
  // behind them reset only at the next clock edge; the merge does the same
  // for the get port
  assign desc_ready = desc_ready_q && pkt_reset_n;
  assign cpl_ready = cpl_ready_q && pkt_reset_n;

  // AHB-Lite requires HREADYOUT high while HRESETn is low, so the port forces it
  // high. From the port's release until the synchronizer lets go it stays low, so
  // that an access whose address phase the slave holds meanwhile waits for it.
  assign hreadyout = !fab_rst_n || (hreadyout_q && fab_reset_n);

  // descriptors
  rps_desc_port u_desc_port (
    .clk         (pkt_clk),
    .rst_n       (pkt_reset_n),
    .test_mode   (test_mode),
    .ready       (packet_ready),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready_q),
    .desc_data   (desc_data[107:0]),
    .slice_valid (slice_desc_valid),
    .slice_ready (slice_desc_ready),
    .slice_data  (slice_desc_data)
  );

  // slices
  rps_slice u_slice0 (
    .pkt_clk    (pkt_clk),
    .rst_n      (slice_rst_n[0]),
    .desc_valid (slice_desc_valid[0]),
    .desc_ready (slice_desc_ready[0]),
    .desc_data  (slice_desc_data[0]),
    .get_valid  (slice_get_valid[0]),
    .get_data   (slice_get_data[0]),
    .get_credit (slice_get_credit[0]),
    .cfg_req    (slice_cfg_req[0]),
    .cfg_write  (slice_cfg_write[0]),
    .cfg_addr   (slice_cfg_addr[0]),
    .cfg_wdata  (slice_cfg_wdata[0]),
    .cfg_ack    (slice_cfg_ack[0]),
    .cfg_rdata  (slice_cfg_rdata[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  rps_slice u_slice1 (
    .pkt_clk    (pkt_clk),
    .rst_n      (slice_rst_n[1]),
    .desc_valid (slice_desc_valid[1]),
    .desc_ready (slice_desc_ready[1]),
    .desc_data  (slice_desc_data[1]),
    .get_valid  (slice_get_valid[1]),
    .get_data   (slice_get_data[1]),
    .get_credit (slice_get_credit[1]),
    .cfg_req    (slice_cfg_req[1]),
    .cfg_write  (slice_cfg_write[1]),
    .cfg_addr   (slice_cfg_addr[1]),
    .cfg_wdata  (slice_cfg_wdata[1]),
    .cfg_ack    (slice_cfg_ack[1]),
    .cfg_rdata  (slice_cfg_rdata[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  rps_slice u_slice2 (
    .pkt_clk    (pkt_clk),
    .rst_n      (slice_rst_n[2]),
    .desc_valid (slice_desc_valid[2]),
    .desc_ready (slice_desc_ready[2]),
    .desc_data  (slice_desc_data[2]),
    .get_valid  (slice_get_valid[2]),
    .get_data   (slice_get_data[2]),
    .get_credit (slice_get_credit[2]),
    .cfg_req    (slice_cfg_req[2]),
    .cfg_write  (slice_cfg_write[2]),
    .cfg_addr   (slice_cfg_addr[2]),
    .cfg_wdata  (slice_cfg_wdata[2]),
    .cfg_ack    (slice_cfg_ack[2]),
    .cfg_rdata  (slice_cfg_rdata[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  rps_slice u_slice3 (
    .pkt_clk    (pkt_clk),
    .rst_n      (slice_rst_n[3]),
    .desc_valid (slice_desc_valid[3]),
    .desc_ready (slice_desc_ready[3]),
    .desc_data  (slice_desc_data[3]),
    .get_valid  (slice_get_valid[3]),
    .get_data   (slice_get_data[3]),
    .get_credit (slice_get_credit[3]),
    .cfg_req    (slice_cfg_req[3]),
    .cfg_write  (slice_cfg_write[3]),
    .cfg_addr   (slice_cfg_addr[3]),
    .cfg_wdata  (slice_cfg_wdata[3]),
    .cfg_ack    (slice_cfg_ack[3]),
    .cfg_rdata  (slice_cfg_rdata[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  assign scan_out[19:16] = '0;

  // skid buffers
  for (genvar s = 0; s < SLICES; s++) begin : g_skid
    rps_skid u_skid (
      .clk        (pkt_clk),
      .rst_n      (pkt_reset_n),
      .test_mode  (test_mode),
      .get_valid  (slice_get_valid[s]),
      .get_data   (slice_get_data[s]),
      .get_credit (slice_get_credit[s]),
      .head_data  (head_data[s]),
      .head_pop   (head_pop[s])
    );

    assign get_peer[s] = slice_get_data[s][GET_PEER_LSB +: 10];
    assign get_length[s] = slice_get_data[s][GET_LEN_LSB +: 13];
  end

  // completions
  rps_cpl_queue u_cpl_queue (
    .clk        (pkt_clk),
    .rst_n      (pkt_reset_n),
    .test_mode  (test_mode),
    .ready      (packet_ready),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready_q),
    .cpl_data   (cpl_data),
    .head_valid (completion_valid),
    .head_data  (completion_data),
    .head_pop   (completion_pop)
  );

  // peer credit
  rps_credit u_credit (
    .clk              (pkt_clk),
    .rst_n            (pkt_reset_n),
    .test_mode        (test_mode),
    .sweep_done       (sweep_done),
    .get_valid        (slice_get_valid),
    .get_peer         (get_peer),
    .get_length       (get_length),
    .head_valid       (head_valid),
    .head_pop         (head_pop),
    .completion_valid (completion_valid),
    .completion_data  (completion_data),
    .completion_pop   (completion_pop),
    .config_valid     (credit_valid),
    .config_write     (credit_write),
    .config_peer      (credit_peer),
    .config_wdata     (credit_wdata),
    .config_done      (credit_done),
    .config_rdata     (credit_rdata)
  );

  // get port
  rps_merge u_merge (
    .clk        (pkt_clk),
    .rst_n      (pkt_reset_n),
    .pkt_rst_n  (pkt_rst_n),
    .test_mode  (test_mode),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop),
    .get_valid  (get_valid),
    .get_ready  (get_ready),
    .get_data   (get_data)
  );

  // configuration
  rps_ahb_slave u_ahb_slave (
    .clk          (fab_clk),
    .rst_n        (fab_reset_n),
    .hresetn      (fab_rst_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout_q),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .cross_idle   (cross_idle),
    .cross_start  (cross_start),
    .cross_write  (cross_write),
    .cross_kind   (cross_kind),
    .cross_index  (cross_index),
    .cross_wdata  (cross_wdata),
    .cross_done   (cross_done),
    .cross_error  (cross_error),
    .cross_rdata  (cross_rdata),
    .packet_ready (fab_packet_ready)
  );

  rps_cfg_cross u_cfg_cross (
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_reset_n),
    .pkt_clk          (pkt_clk),
    .pkt_rst_n        (pkt_reset_n),
    .test_mode        (test_mode),
    .fab_idle         (cross_idle),
    .fab_start        (cross_start),
    .fab_write        (cross_write),
    .fab_kind         (cross_kind),
    .fab_index        (cross_index),
    .fab_wdata        (cross_wdata),
    .fab_done         (cross_done),
    .fab_error        (cross_error),
    .fab_rdata        (cross_rdata),
    .fab_packet_ready (fab_packet_ready),
    .pkt_request      (request),
    .pkt_write        (request_write),
    .pkt_kind         (request_kind),
    .pkt_index        (request_index),
    .pkt_wdata        (request_wdata),
    .pkt_response     (response),
    .pkt_error        (response_error),
    .pkt_rdata        (response_rdata),
    .pkt_ready        (packet_ready)
  );

  rps_cfg_regs u_cfg_regs (
    .clk            (pkt_clk),
    .rst_n          (pkt_reset_n),
    .test_mode      (test_mode),
    .sweep_done     (sweep_done),
    .slice_running  (slice_running),
    .packet_ready   (packet_ready),
    .request        (request),
    .request_write  (request_write),
    .request_kind   (request_kind),
    .request_index  (request_index),
    .request_wdata  (request_wdata),
    .response       (response),
    .response_error (response_error),
    .response_rdata (response_rdata),
    .cfg_req        (slice_cfg_req),
    .cfg_write      (slice_cfg_write),
    .cfg_addr       (slice_cfg_addr),
    .cfg_wdata      (slice_cfg_wdata),
    .cfg_ack        (slice_cfg_ack),
    .cfg_rdata      (slice_cfg_rdata),
    .credit_valid   (credit_valid),
    .credit_write   (credit_write),
    .credit_peer    (credit_peer),
    .credit_wdata   (credit_wdata),
    .credit_done    (credit_done),
    .credit_rdata   (credit_rdata)
  );

endmodule
