// Tile reset check in four states

`timescale 1ns/1ps

module tile_xcheck_tb;

  localparam real CORE_HIGH = 0.555;
  localparam real CORE_LOW = 0.556;
  localparam int  OUTPUTS = 10;

  reg          clk = 1'b0;
  reg          rst_n = 1'bx;
  reg          ins_valid = 1'bx;
  wire         ins_ready;
  reg  [31:0]  ins_entry = 'x;
  wire         rel_valid;
  reg          rel_ready = 1'bx;
  wire [32:0]  rel_entry;
  reg  [19:0]  now = 'x;
  wire         mem_ce;
  wire         mem_we;
  wire [5:0]   mem_addr;
  wire [255:0] mem_wdata;
  reg  [255:0] mem_rdata = 'x;
  reg  [5:0]   high_water = 'x;
  reg  [5:0]   low_water = 'x;
  wire [9:0]   occupancy;
  wire         ev_insert;
  wire         ev_release;
  wire         ev_spill;
  wire         ev_refill;
  wire         ev_late;
  wire [19:0]  scan_out;

  tq_shard dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ins_valid  (ins_valid),
    .ins_ready  (ins_ready),
    .ins_entry  (ins_entry),
    .rel_valid  (rel_valid),
    .rel_ready  (rel_ready),
    .rel_entry  (rel_entry),
    .now        (now),
    .mem_ce     (mem_ce),
    .mem_we     (mem_we),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata),
    .mem_rdata  (mem_rdata),
    .high_water (high_water),
    .low_water  (low_water),
    .occupancy  (occupancy),
    .ev_insert  (ev_insert),
    .ev_release (ev_release),
    .ev_spill   (ev_spill),
    .ev_refill  (ev_refill),
    .ev_late    (ev_late),
    .scan_clk0  (1'b0),
    .scan_clk1  (1'b0),
    .scan_clk2  (1'b0),
    .scan_clk3  (1'b0),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (20'b0),
    .scan_out   (scan_out)
  );

  integer cycle = 0;
  integer reset_cycles;
  integer idle_cycles;
  integer released = -1;
  integer first_x [0:OUTPUTS-1];
  string  names [0:OUTPUTS-1];

  always begin
    #(CORE_LOW) clk = 1'b1;
    cycle = cycle + 1;
    #(CORE_HIGH) clk = 1'b0;
  end

  // Note the first cycle after the release in which a control output holds X or Z
  task automatic watch(input integer index, input string name, input logic [63:0] value, input integer width);
    logic [63:0] mask;
    mask = (64'd1 << width) - 1;
    names[index] = name;
    if (released >= 0 && first_x[index] < 0 && ^(value & mask) === 1'bx) begin
      first_x[index] = cycle - released;
      $display("xcheck: %s is unknown in cycle %0d after the release (%0.3f ns)", name, first_x[index], $realtime);
    end
  endtask

  always @(negedge clk) begin
    watch(0, "ins_ready", ins_ready, 1);
    watch(1, "rel_valid", rel_valid, 1);
    watch(2, "mem_ce", mem_ce, 1);
    watch(3, "mem_we", mem_we, 1);
    watch(4, "ev_insert", ev_insert, 1);
    watch(5, "ev_release", ev_release, 1);
    watch(6, "ev_spill", ev_spill, 1);
    watch(7, "ev_refill", ev_refill, 1);
    watch(8, "ev_late", ev_late, 1);
    watch(9, "occupancy", occupancy, 10);
  end

  function automatic integer unknown_bits(input logic [255:0] value);
    unknown_bits = 0;
    for (int index = 0; index < 256; index++) if (value[index] !== 1'b0 && value[index] !== 1'b1) unknown_bits++;
  endfunction

  integer failed;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 20;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 400;
    for (int index = 0; index < OUTPUTS; index++) first_x[index] = -1;
    $display("xcheck: tq_shard, reset for %0d core cycles, then %0d idle cycles", reset_cycles, idle_cycles);

    // Leave the inputs unknown for the cycles in which the top's own
    // registers are still unknown, then assert the reset
    repeat (2) @(posedge clk);
    #0.2 rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #0.2;
    ins_valid = 1'b0;
    rel_ready = 1'b1;
    now = '0;
    high_water = 6'd32;
    low_water = 6'd8;

    // Hold the reset, then release it between clock edges
    repeat (reset_cycles - 2) @(posedge clk);
    #0.3 rst_n = 1'b1;
    released = cycle;
    $display("xcheck: reset released at %0.3f ns, cycle %0d", $realtime, cycle);
    $fflush;

    // Idle, with the time base running
    repeat (idle_cycles) begin
      @(posedge clk);
      #0.2 now = now + 1'b1;
    end

    // Judge the outputs
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (first_x[index] >= 0) failed++;
      if (first_x[index] < 0) $display("xcheck: %-12s known", names[index]);
      else $display("xcheck: %-12s X from cycle %0d", names[index], first_x[index]);
    end
    $display("xcheck: data outputs at the end, X bits: rel_entry %0d, mem_addr %0d, mem_wdata %0d, scan_out %0d",
             unknown_bits(rel_entry), unknown_bits(mem_addr), unknown_bits(mem_wdata), unknown_bits(scan_out));
    if (failed == 0) $display("XCHECK PASS: tq_shard, %0d control outputs known for %0d cycles after the reset", OUTPUTS, idle_cycles);
    else $display("XCHECK FAIL: tq_shard, %0d control outputs unknown after the reset", failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #10000;
    $display("XCHECK FAIL: tq_shard, watchdog");
    $finish;
  end

endmodule
