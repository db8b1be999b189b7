// Shard refill assertions

module tq_shard_assert
  import tq_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  slot_free,
  input logic                  free_any,
  input logic                  pick,
  input logic                  compact,
  input logic                  take,
  input logic                  stop,
  input logic                  first_pending,
  input logic [DEADLINE_W-1:0] min_deadline,
  input logic [DEADLINE_W-1:0] pick_first
);

  logic armed = 1'b0;
  logic counting = 1'b0;
  int   age = 0;

  // Arm on the first edge in reset, because the state is random until then
  always @(posedge clk) begin
    if (!rst_n)
      armed <= 1'b1;
  end

  // Check the registered free-slot flag against the tracker's own search
  always @(posedge clk) begin
    if (armed && rst_n && slot_free != free_any)
      $error("ASSERT FAIL: registered free-slot flag %0b, tracker %0b", slot_free, free_any);
  end

  // Check that a compaction's stand-in deadline is never later than the block's first entry
  always @(posedge clk) begin
    if (armed && rst_n && compact && earlier(pick_first, min_deadline))
      $error("ASSERT FAIL: compaction of a block earlier than the tree's minimum");
  end

  // Count the cycles from a pick to its first entry, which must enter in cycle 6
  always @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
    end else if (armed) begin
      if (pick) begin
        counting <= 1'b1;
        age <= 1;
      end else if (counting) begin
        age <= age + 1;
        if (take && first_pending) begin
          counting <= 1'b0;
          if (age != 5)
            $error("ASSERT FAIL: first refill entry %0d cycles after the pick", age + 1);
        end else if (stop && first_pending) begin
          counting <= 1'b0;
          $error("ASSERT FAIL: refill stopped before its first entry");
        end
      end
    end
  end

endmodule

bind tq_shard tq_shard_assert u_refill_assert (
  .clk           (clk_phase[1]),
  .rst_n         (reset_n),
  .slot_free     (slot_free),
  .free_any      (free_any),
  .pick          (pick),
  .compact       (compact),
  .take          (take),
  .stop          (stop),
  .first_pending (first_pending),
  .min_deadline  (min_deadline),
  .pick_first    (u_tracker.deadline[pick_slot])
);
