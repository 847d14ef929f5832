// Oldest-first pick among the pending slots of one stream. The pending flags
// are rotated by the base into a register, so position 0 is the base, and a
// two-level 8 x 8 priority search finds the first candidate in the next cycle.
// Slots already requested in this window are masked before the rotation, and
// the picks of the last two cycles, which that mask does not show yet, are
// masked in rotated positions.
module uplink_picker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        open,
  input  logic [63:0] pending,
  input  logic [15:0] base,
  input  logic        take,
  output logic        any,
  output logic        req_valid,
  output logic [5:0]  req_slot,
  output logic [12:0] req_seq
);

  logic [63:0] sent_q;
  logic [63:0] rotated_q;
  logic [15:0] rotated_base_q;
  logic [15:0] rotated_base_next_q;
  logic [63:0] skip_near_q;
  logic [63:0] skip_far_q;
  logic        pick_valid_q;
  logic [5:0]  pick_position_q;
  logic [12:0] pick_base_q;

  // rotate stage
  logic [63:0]  unsent;
  logic [127:0] doubled;

  assign unsent = pending & ~sent_q;
  assign doubled = {unsent, unsent} >> base[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_q <= 64'd0;
      rotated_base_q <= 16'd0;
      rotated_base_next_q <= 16'd1;
    end else begin
      rotated_q <= doubled[63:0];
      rotated_base_q <= base;
      rotated_base_next_q <= base + 16'd1;
    end
  end

  // search stage
  logic [63:0] candidate;
  logic [7:0]  group_any;
  logic [7:0]  group_first;
  logic [2:0]  group_index;
  logic [7:0]  lane_first [8];
  logic [2:0]  lane_index [8];
  logic [2:0]  pick_lane;
  logic [63:0] first;

  assign candidate = rotated_q & ~skip_near_q & ~skip_far_q;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_any[group] = |candidate[group * 8 +: 8];
      lane_first[group] = 8'd0;
      lane_index[group] = 3'd0;
      for (int lane = 7; lane >= 0; lane--) begin
        if (candidate[group * 8 + lane]) begin
          lane_first[group] = 8'd1 << lane;
          lane_index[group] = 3'(lane);
        end
      end
    end

    group_first = 8'd0;
    group_index = 3'd0;
    for (int group = 7; group >= 0; group--) begin
      if (group_any[group]) begin
        group_first = 8'd1 << group;
        group_index = 3'(group);
      end
    end

    pick_lane = 3'd0;
    for (int group = 0; group < 8; group++) begin
      pick_lane = pick_lane | (lane_index[group] & {3{group_first[group]}});
      first[group * 8 +: 8] = lane_first[group] & {8{group_first[group]}};
    end
  end

  assign any = |group_any;

  // Picks of the last two cycles in the positions of the next rotation. The
  // base moves one container at a time; any other jump blocks two cycles.
  logic        base_same;
  logic        base_step;
  logic [63:0] taken;

  assign base_same = base == rotated_base_q;
  assign base_step = base == rotated_base_next_q;
  assign taken = take ? first : 64'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_near_q <= 64'd0;
      skip_far_q <= 64'd0;
    end else if (!open) begin
      skip_near_q <= 64'd0;
      skip_far_q <= 64'd0;
    end else if (base_same) begin
      skip_near_q <= taken;
      skip_far_q <= skip_near_q;
    end else if (base_step) begin
      skip_near_q <= {taken[0], taken[63:1]};
      skip_far_q <= {skip_near_q[0], skip_near_q[63:1]};
    end else begin
      skip_near_q <= '1;
      skip_far_q <= '1;
    end
  end

  // pick register, request and sent mask
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      pick_position_q <= 6'd0;
      pick_base_q <= 13'd0;
    end else begin
      pick_valid_q <= take;
      if (take) begin
        pick_position_q <= {group_index, pick_lane};
        pick_base_q <= rotated_base_q[12:0];
      end
    end
  end

  assign req_valid = pick_valid_q;
  assign req_slot = pick_base_q[5:0] + pick_position_q;
  assign req_seq = pick_base_q + {7'd0, pick_position_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_q <= 64'd0;
    end else if (clear) begin
      sent_q <= 64'd0;
    end else if (pick_valid_q) begin
      sent_q[req_slot] <= 1'b1;
    end
  end

endmodule
