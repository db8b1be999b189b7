// Peak-workload throughput of the top

`timescale 1ns/1ps

module throughput_tb;
  import tq_pkg::*;

  localparam int STEP = 10000;

  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   hclk = 1'b0;
  logic                   hresetn = 1'b0;
  logic                   insert_valid = 1'b0;
  logic                   insert_ready;
  logic [34:0]            insert_data = '0;
  logic [SHARDS-1:0]      release_valid;
  logic [SHARDS-1:0]      release_ready = '1;
  logic [SHARDS*33-1:0]   release_data;
  logic                   time_tick = 1'b1;
  logic [19:0]            time_now;
  logic                   hreadyout;
  logic                   hresp;
  logic [31:0]            hrdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-1:0] scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  int spread;
  int seed;
  int cycles;
  int warmup;
  int cycle;
  int live;
  int taken;
  int taken_window;
  int taken_step;
  int released;
  int late;
  int longest_wait;
  int errors;
  logic [31:0] state;
  int held [logic [34:0]];

  elbaite_tq u_dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .insert_valid  (insert_valid),
    .insert_ready  (insert_ready),
    .insert_data   (insert_data),
    .release_valid (release_valid),
    .release_ready (release_ready),
    .release_data  (release_data),
    .time_tick     (time_tick),
    .time_now      (time_now),
    .hsel          (1'b0),
    .haddr         (12'h000),
    .htrans        (2'b00),
    .hwrite        (1'b0),
    .hsize         (3'b010),
    .hwdata        (32'h0),
    .hready        (1'b1),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_clk0     (1'b0),
    .scan_clk1     (1'b0),
    .scan_clk2     (1'b0),
    .scan_clk3     (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  function automatic logic earlier(logic [19:0] a, logic [19:0] b);
    logic [19:0] difference;
    difference = a - b;
    return difference[19];
  endfunction

  // Xorshift, so that a seed gives the same workload in any simulator
  function automatic logic [31:0] draw();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  always #(1.111 / 2.0) core_clk = ~core_clk;
  always #(2.0 / 2.0) hclk = ~hclk;

  // Count the transfers at each edge, then offer the next insert
  always @(posedge core_clk) begin
    logic [32:0] entry;
    logic [34:0] key;
    logic [19:0] wait_ticks;
    logic [31:0] handle;
    logic [31:0] lead;

    if (live == 0 && core_rst_n && insert_ready) begin
      live = 1;
      cycle = 0;
    end

    if (live != 0) begin
      if (insert_valid && insert_ready) begin
        held[insert_data]++;
        taken++;
        taken_step++;
        if (cycle >= warmup && cycle < cycles)
          taken_window++;
      end

      for (int k = 0; k < SHARDS; k++) begin
        if (release_valid[k] && release_ready[k]) begin
          entry = release_data[33 * k +: 33];
          released++;
          if (entry[32])
            late++;
          wait_ticks = time_now - entry[19:0];
          if (!wait_ticks[19] && int'(wait_ticks) > longest_wait)
            longest_wait = int'(wait_ticks);
          if (earlier(time_now, entry[19:0])) begin
            errors++;
            $display("ERROR cycle %0d: shard %0d released %05h before time %05h", cycle, k, entry[19:0], time_now);
          end
          key = {entry[31:20], 3'(k), entry[19:0]};
          if (!held.exists(key) || held[key] == 0) begin
            errors++;
            $display("ERROR cycle %0d: shard %0d released %09h, which was not inserted", cycle, k, key);
          end else if (held[key] == 1) begin
            held.delete(key);
          end else begin
            held[key]--;
          end
        end
      end

      // Keep an offered insert until it is taken
      if (!insert_valid || insert_ready) begin
        insert_valid <= 1'b1;
        handle = draw();
        lead = draw() % 32'(spread);
        insert_data <= {handle[14:0], time_now + lead[19:0]};
      end

      cycle++;
      if (cycle % STEP == 0) begin
        $display("cycle %0d: %0d inserts, %0d released, %0d late, %0.1f per 1,000 cycles in the last %0d",
                 cycle, taken, released, late, 1000.0 * taken_step / STEP, STEP);
        taken_step = 0;
      end
      if (cycle == cycles) begin
        $display("FIGURE inserts_per_kcycle %0.1f", 1000.0 * taken_window / (cycles - warmup));
        $display("  spread %0d, seed %0d, warm-up %0d, window %0d cycles, %0d late releases",
                 spread, seed, warmup, cycles - warmup, late);
        $display("  longest wait after the deadline %0d ticks", longest_wait);
        $display("THROUGHPUT %s", errors == 0 ? "PASS" : "FAIL");
        $finish;
      end
    end
  end

  initial begin
    if (!$value$plusargs("spread=%d", spread))
      spread = 1024;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 30000;
    if (!$value$plusargs("warmup=%d", warmup))
      warmup = cycles / 4;
    state = 32'h9E37_79B9 ^ 32'(seed);
    repeat (16) void'(draw());
    live = 0;
    cycle = 0;
    taken = 0;
    taken_window = 0;
    taken_step = 0;
    released = 0;
    late = 0;
    longest_wait = 0;
    errors = 0;
    $display("throughput: spread %0d ticks, seed %0d, %0d cycles, warm-up %0d", spread, seed, cycles, warmup);

    // Hold both resets past their minimum length
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
  end

endmodule
