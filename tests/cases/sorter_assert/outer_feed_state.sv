// Forced outer feed state in shard 5

module tq_outer_feed_state;

  localparam int DEPTH = tq_pkg::SORTER_DEPTH;
  localparam int START_CYCLES = 200;

  // Wait until the shard has run for a while out of reset
  initial begin
    @(posedge elbaite_tq_tb.dut.g_shard[5].u_shard.u_sorter.rst_n);
    repeat (START_CYCLES)
      @(posedge elbaite_tq_tb.dut.g_shard[5].u_shard.u_sorter.clk_phase[3]);

    // Hold a copy with residents in cells 45 and 46 and a traveller in cell 46 across one edge
    @(negedge elbaite_tq_tb.dut.g_shard[5].u_shard.u_sorter.clk_phase[3]);
    $display("outer_feed_state: forcing the excluded state in shard 5 at %0t", $realtime);
    force elbaite_tq_tb.dut.g_shard[5].u_shard.u_sorter.copy = 1'b1;
    force elbaite_tq_tb.dut.g_shard[5].u_shard.u_sorter.g_cell[DEPTH-3].u_cell.resident_valid = 1'b1;
    force elbaite_tq_tb.dut.g_shard[5].u_shard.u_sorter.g_cell[DEPTH-2].u_cell.resident_valid = 1'b1;
    force elbaite_tq_tb.dut.g_shard[5].u_shard.u_sorter.g_cell[DEPTH-2].u_cell.travel_valid = 1'b1;

    @(negedge elbaite_tq_tb.dut.g_shard[5].u_shard.u_sorter.clk_phase[3]);
    release elbaite_tq_tb.dut.g_shard[5].u_shard.u_sorter.copy;
    release elbaite_tq_tb.dut.g_shard[5].u_shard.u_sorter.g_cell[DEPTH-3].u_cell.resident_valid;
    release elbaite_tq_tb.dut.g_shard[5].u_shard.u_sorter.g_cell[DEPTH-2].u_cell.resident_valid;
    release elbaite_tq_tb.dut.g_shard[5].u_shard.u_sorter.g_cell[DEPTH-2].u_cell.travel_valid;
  end

endmodule

bind elbaite_tq_tb tq_outer_feed_state u_outer_feed_state ();
