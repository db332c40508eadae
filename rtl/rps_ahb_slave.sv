module rps_ahb_slave
  import rps_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [13:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        cross_idle,
  output logic        cross_start,
  output logic        cross_write,
  output logic [1:0]  cross_kind,
  output logic [9:0]  cross_index,
  output logic [31:0] cross_wdata,
  input  logic        cross_done,
  input  logic        cross_error,
  input  logic [31:0] cross_rdata,
  input  logic        packet_ready
);

  localparam logic [31:0] ID_VALUE = 32'h5250_5301;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  typedef enum logic [2:0] {
    START,
    READY,
    ERROR_FIRST,
    REQUEST,
    WAIT
  } state_t;

  state_t      state;
  logic        sample;
  logic        capture;
  logic        active;
  logic        held;
  logic        held_bad;
  logic        held_local;
  logic        is_id;
  logic        is_status;
  logic        is_dropped;
  logic        is_flow;
  logic        is_peer;
  logic        size_ok;
  logic        bad;
  logic        local_read;
  logic [1:0]  kind;
  logic [9:0]  index;

  // address phase decode
  assign sample = hsel && hready && (htrans == NONSEQ || htrans == SEQ);
  assign is_id = haddr[13:2] == 12'h000;
  assign is_status = haddr[13:2] == 12'h001;
  assign is_dropped = haddr[13:4] == 10'h001;
  assign is_flow = haddr[13:12] == 2'b01;
  assign is_peer = haddr[13:12] == 2'b10;
  assign size_ok = hsize == 3'd2 && haddr[1:0] == 2'b00;
  assign bad = !size_ok || !(is_id || is_status || is_dropped || is_flow || is_peer)
               || (hwrite && (is_id || is_status || is_dropped));
  assign local_read = is_id || is_status;
  assign kind = is_dropped ? REG_DROPPED : (is_flow ? REG_FLOW_WEIGHT : REG_PEER_CREDIT);
  assign index = is_dropped ? {8'd0, haddr[3:2]} : haddr[11:2];

  // write data is taken in the first data-phase cycle
  assign cross_start = state == REQUEST && cross_idle && packet_ready;
  assign cross_wdata = hwdata;

  // an address phase seen while the synchronized reset is low, or in START on a
  // bus whose ready comes from another slave, is held with hreadyout low and
  // served when START ends. The pin's reset clears the hold, and so does the
  // first edge of a synchronized reset, for a pulse that no edge saw.
  assign capture = sample && !held && (state == START || !rst_n);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!hresetn) begin
      held <= 1'b0;
    end else if (!rst_n) begin
      held <= capture || (held && !active);
    end else begin
      held <= capture || (held && !cross_idle);
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      held_bad <= bad;
      held_local <= local_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= START;
      hreadyout <= 1'b0;
      hresp <= 1'b0;
    end else begin
      unique case (state)
        START: begin
          if (cross_idle && !capture) begin
            if (held && held_bad) begin
              state <= ERROR_FIRST;
              hresp <= 1'b1;
            end else if (held && !held_local) begin
              state <= REQUEST;
            end else begin
              state <= READY;
              hreadyout <= 1'b1;
            end
          end
        end
        READY: begin
          hresp <= 1'b0;
          if (sample && bad) begin
            state <= ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (sample && !local_read) begin
            state <= REQUEST;
            hreadyout <= 1'b0;
          end
        end
        ERROR_FIRST: begin
          state <= READY;
          hreadyout <= 1'b1;
        end
        // while the packet domain is not ready the access ends in ERROR. A
        // request already made is left to the crossing, which completes it
        // alone and is not idle until then.
        REQUEST: begin
          if (!packet_ready) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (cross_idle) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (cross_done && cross_error) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (cross_done) begin
            state <= READY;
            hreadyout <= 1'b1;
          end else if (!packet_ready) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end
        end
        default: begin
          state <= START;
          hreadyout <= 1'b0;
          hresp <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == READY && sample && !bad && !local_read) || capture) begin
      cross_write <= hwrite;
      cross_kind <= kind;
      cross_index <= index;
    end
  end

  always_ff @(posedge clk) begin
    if (local_read && ((state == READY && sample) || capture)) begin
      hrdata <= is_id ? ID_VALUE : {31'd0, packet_ready};
    end else if (state == WAIT && cross_done) begin
      hrdata <= cross_rdata;
    end
  end

  a_error_two_cycles: assert property (@(posedge clk) disable iff (!rst_n)
    hresp && !hreadyout |=> hresp && hreadyout);

endmodule
