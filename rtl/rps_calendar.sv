module rps_calendar
  import rps_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            even,

  input  logic [15:0]     insert_group,
  input  logic [15:0]     insert_offset,

  input  logic            update_valid,
  input  logic [7:0]      update_slot,
  input  logic            update_occupied,

  output logic            found,
  output logic [7:0]      first_slot,

  input  logic            time_hold,

  output logic [11:0]     virtual_time,
  output logic            quarter_crossed
);

  logic [255:0] occupied;
  logic [255:0] candidates;

  // search masks, registered from the virtual time
  logic [15:0] group_above;
  logic [15:0] group_at;
  logic [15:0] offset_from;

  logic [15:0] group_any;
  logic [15:0][3:0] group_offset;
  logic [15:0] at_bits;
  logic [15:0] at_masked;
  logic [15:0] above_any;
  logic [15:0] chosen_group;
  logic [3:0]  chosen_offset;
  logic        wrapped;

  logic [11:0] time_next;

  // occupancy with this cycle's insertion bypassed in
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      for (int i = 0; i < 16; i++) begin
        candidates[16*g + i] = occupied[16*g + i] | (insert_group[g] & insert_offset[i]);
      end
    end
  end

  // rotating find-first in two levels of 16
  always_comb begin
    at_bits = '0;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |candidates[16*g +: 16];
      group_offset[g] = encode16(lowest_one16(candidates[16*g +: 16]));
      at_bits = at_bits | (candidates[16*g +: 16] & {16{group_at[g]}});
    end
    at_masked = at_bits & offset_from;
    above_any = group_any & group_above;
    chosen_group = (|above_any) ? lowest_one16(above_any) : lowest_one16(group_any);

    chosen_offset = '0;
    for (int g = 0; g < 16; g++) begin
      chosen_offset = chosen_offset | (group_offset[g] & {4{chosen_group[g]}});
    end

    found = |group_any;
    wrapped = !(|at_masked) && !(|above_any);
    if (|at_masked) begin
      first_slot = {virtual_time[7:4], encode16(lowest_one16(at_masked))};
    end else if (found) begin
      first_slot = {encode16(chosen_group), chosen_offset};
    end else begin
      first_slot = virtual_time[7:0];
    end
  end

  // occupancy, set by P6 links and updated by P1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      for (int g = 0; g < 16; g++) begin
        for (int i = 0; i < 16; i++) begin
          if (insert_group[g] && insert_offset[i]) begin
            occupied[16*g + i] <= 1'b1;
          end else if (update_valid && update_slot[7:4] == 4'(g) && update_slot[3:0] == 4'(i)) begin
            occupied[16*g + i] <= update_occupied;
          end
        end
      end
    end
  end

  // V moves to the slot that the search finds, on the next lap when the search wrapped.
  // Picks in flight do not hold it, because P5 raises their links to V.
  assign time_next = {virtual_time[11:8] + 4'(wrapped), first_slot};
  assign quarter_crossed = even && found && !time_hold && wrapped && virtual_time[9:8] == 2'b11;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      virtual_time <= '0;
    end else if (even && found && !time_hold) begin
      virtual_time <= time_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_above <= 16'hfffe;
      group_at <= 16'h0001;
      offset_from <= 16'hffff;
    end else begin
      for (int g = 0; g < 16; g++) begin
        group_above[g] <= 4'(g) > virtual_time[7:4];
        group_at[g] <= 4'(g) == virtual_time[7:4];
        offset_from[g] <= 4'(g) >= virtual_time[3:0];
      end
    end
  end

endmodule
