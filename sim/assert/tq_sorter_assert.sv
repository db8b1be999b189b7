// Sorter outer feed assertion

module tq_sorter_assert (
  input logic clk,
  input logic rst_n,
  input logic copy,
  input logic zone_above,
  input logic pass_into_last
);

  logic armed = 1'b0;

  // Arm on the first edge in reset, because the state is random until then
  always @(posedge clk) begin
    if (!rst_n)
      armed <= 1'b1;
  end

  // Catch a spill copy while the cell before the last one lies in the tail zone and passes an entry on. The
  // spill rules exclude this state, and the last cell's feed gate changes the next state only in it.
  always @(posedge clk) begin
    if (armed && rst_n && copy && zone_above && pass_into_last)
      $error("ASSERT FAIL: spill copy with an entry passing into the last cell from the tail zone");
  end

endmodule

bind tq_sorter tq_sorter_assert u_outer_feed_assert (
  .clk            (clk_phase[((DEPTH - 1) / BAND) % 4]),
  .rst_n          (rst_n),
  .copy           (copy),
  .zone_above     (zone[DEPTH-2]),
  .pass_into_last (pass_valid[DEPTH-1])
);
