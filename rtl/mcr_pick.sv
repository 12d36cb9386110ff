// Pick loop

module mcr_pick #(
  parameter int NUM_VF = 128
) (
  input  logic              clk,
  input  logic              rst,
  // The loop has no gated bank, because every enable here is decided in the loop cycle.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic              la_valid,
  input  logic [NUM_VF-1:0] la_bitmap,
  input  logic [3:0]        la_slot,
  input  logic [6:0]        la_src,
  input  logic              la_lb,
  output logic              la_pop,

  input  logic [NUM_VF-1:0] eligible,
  input  logic              cq_full,

  output logic              consume_credit,
  output logic              push_copy,
  output logic              count_drop,
  output logic [6:0]        pick_vf,
  output logic [NUM_VF-1:0] pick_onehot,

  output logic [3:0]        desc_slot,
  output logic [6:0]        desc_vf,
  output logic [6:0]        desc_src,
  output logic              desc_lb,
  output logic              desc_first,

  output logic              frame_done,
  output logic [3:0]        frame_done_slot
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = (NUM_VF + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam int WIDTH = GROUPS * GROUP_SIZE;

  // Current frame
  logic              frame_valid;
  logic [NUM_VF-1:0] mask;
  logic [3:0]        frame_slot;
  logic [6:0]        frame_src;
  logic              frame_lb;
  logic              frame_first;

  logic [WIDTH-1:0]  mask_wide;
  logic [WIDTH-1:0]  eligible_wide;
  logic [WIDTH-1:0]  prefix [5];
  logic [WIDTH-1:0]  below_in_group;
  logic [WIDTH-1:0]  first_in_group;
  logic [WIDTH-1:0]  below_any;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_below;
  logic [GROUPS-1:0] group_first;
  logic [GROUPS-1:0] group_multi;
  logic [GROUPS-1:0] group_hit;
  logic [3:0]        group_index [GROUPS];

  logic              mask_any;
  logic              mask_multi;
  logic              hit;
  logic              decide_ready;
  logic              decide;

  // Pad the mask to whole groups
  assign mask_wide = WIDTH'(mask);
  assign eligible_wide = WIDTH'(eligible);

  // Build the OR prefix inside each group of sixteen
  always_comb begin
    prefix[0] = mask_wide;
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if ((i % GROUP_SIZE) >= (1 << level)) begin
          prefix[level + 1][i] = prefix[level][i] | prefix[level][i - (1 << level)];
        end else begin
          prefix[level + 1][i] = prefix[level][i];
        end
      end
    end
  end

  // Mark bits with a set bit below them in their group
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      if ((i % GROUP_SIZE) == 0) begin
        below_in_group[i] = 1'b0;
      end else begin
        below_in_group[i] = prefix[4][i - 1];
      end
    end
  end

  assign first_in_group = mask_wide & ~below_in_group;

  // Summarize each group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = prefix[4][g * GROUP_SIZE + GROUP_SIZE - 1];
      group_multi[g] = |(mask_wide[g * GROUP_SIZE +: GROUP_SIZE] & below_in_group[g * GROUP_SIZE +: GROUP_SIZE]);
      group_hit[g] = |(first_in_group[g * GROUP_SIZE +: GROUP_SIZE] & eligible_wide[g * GROUP_SIZE +: GROUP_SIZE]);
    end
  end

  // Find the first group with a set bit
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_below[g] = 1'b0;
      for (int lower = 0; lower < g; lower++) begin
        group_below[g] = group_below[g] | group_any[lower];
      end
    end
  end

  assign group_first = group_any & ~group_below;

  // Combine both levels into the one-hot pick
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      below_any[i] = below_in_group[i] | group_below[i / GROUP_SIZE];
    end
  end

  assign pick_onehot = mask & ~below_any[NUM_VF-1:0];

  // Encode the pick
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_index[g] = '0;
      for (int i = 0; i < GROUP_SIZE; i++) begin
        group_index[g] = group_index[g] | ({4{first_in_group[g * GROUP_SIZE + i]}} & 4'(i));
      end
    end
  end

  always_comb begin
    pick_vf = '0;
    for (int g = 0; g < GROUPS; g++) begin
      pick_vf = pick_vf | ({7{group_first[g]}} & {3'(g), group_index[g]});
    end
  end

  // Test the mask in parallel with the pick
  assign mask_any = |group_any;
  assign mask_multi = (|group_multi) | (|(group_any & group_below));
  assign hit = |(group_first & group_hit);

  // Qualify the decision
  // Each qualifier has a gate of its own, kept whole by synthesis, so that the ECO can gate each one.
  // consume_credit leaves out the eligibility: each VF ands it with its own flag and the one-hot pick,
  // so the 96-way fan-out of the credit bank does not wait for the OR over the flags.
  assign decide_ready = frame_valid & ~cq_full;
  assign decide = decide_ready & mask_any;

  mcr_decision_gate u_consume_gate (
    .decide   (decide_ready),
    .outcome  (mask_any),
    .qualifier(consume_credit)
  );

  mcr_decision_gate u_push_gate (
    .decide   (decide),
    .outcome  (hit),
    .qualifier(push_copy)
  );

  mcr_decision_gate u_drop_gate (
    .decide   (decide),
    .outcome  (~hit),
    .qualifier(count_drop)
  );

  // Finish the frame and take the next
  assign frame_done = frame_valid & ~cq_full & ~mask_multi;
  assign frame_done_slot = frame_slot;
  assign la_pop = la_valid & (~frame_valid | frame_done);

  // Drive the descriptor
  assign desc_slot = frame_slot;
  assign desc_vf = pick_vf;
  assign desc_src = frame_src;
  assign desc_lb = frame_lb;
  assign desc_first = frame_first;

  // Hold the current frame
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= la_valid | (frame_valid & ~frame_done);
    end
  end

  // Clear the picked bit unless the loop stalls
  always_ff @(posedge clk) begin
    if (la_pop) begin
      mask <= la_bitmap;
    end else begin
      mask <= mask & (below_any[NUM_VF-1:0] | {NUM_VF{cq_full}});
    end
  end

  always_ff @(posedge clk) begin
    if (la_pop) begin
      frame_slot <= la_slot;
      frame_src <= la_src;
      frame_lb <= la_lb;
    end
  end

  always_ff @(posedge clk) begin
    if (la_pop) begin
      frame_first <= 1'b1;
    end else if (push_copy) begin
      frame_first <= 1'b0;
    end
  end

endmodule
