// Shard tile late event testbench

`timescale 1ns/1ps

module tq_shard_late_tb;

  localparam int SLOTS = 32;
  localparam int TREE_LATENCY = 3;
  localparam int REFILL_EVENT_DELAY = 5;
  localparam int NEVER = 32'h7FFF_FFFF;
  localparam int RESET_CYCLES = 16;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam logic [19:0] EVENT_LATENESS = 20'h3_FFFE;
  localparam logic [19:0] SAFE_LATENESS = 20'h3_F446;

  typedef struct packed {
    logic [11:0] handle;
    logic [19:0] deadline;
  } entry_t;

  // Ports
  logic clk = 1'b0;
  logic rst_n;
  logic ins_valid;
  logic ins_ready;
  logic [31:0] ins_entry;
  logic rel_valid;
  logic rel_ready;
  logic [32:0] rel_entry;
  logic [19:0] now;
  logic mem_ce;
  logic mem_we;
  logic [5:0] mem_addr;
  logic [255:0] mem_wdata;
  logic [255:0] mem_rdata;
  logic [5:0] high_water;
  logic [5:0] low_water;
  logic [9:0] occupancy;
  logic ev_insert;
  logic ev_release;
  logic ev_spill;
  logic ev_refill;
  logic ev_late;
  logic store_rst_n;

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
    .scan_in    ('0),
    .scan_out   ()
  );

  // The spill store as the top builds it, whose reset follows the tile's port by one register
  always @(posedge clk)
    store_rst_n <= rst_n;

  tq_spill_ram u_store (
    .clk       (clk),
    .rst_n     (store_rst_n),
    .mem_ce    (mem_ce),
    .mem_we    (mem_we),
    .mem_addr  (mem_addr),
    .mem_wdata (mem_wdata),
    .mem_rdata (mem_rdata)
  );

  // Run state
  string test_name;
  int seed;
  real period;
  int errors;
  int max_errors;
  logic [31:0] random_state;
  int cycle;
  entry_t held [$];
  logic [11:0] next_handle;
  int events;
  int block_first;

  // Model of the late event, cleared by each reset
  logic armed;
  int reset_run;
  int n;
  logic [19:0] now_hist [8];
  int stored_from [SLOTS];
  int stored_until [SLOTS];
  logic [19:0] first_deadline [SLOTS];
  logic event_seen;
  logic late_before;
  logic [19:0] recent_release [4];
  int recent_fill;
  logic read_before;
  logic refill_open;
  int first_read;

  function automatic logic earlier(logic [19:0] a, logic [19:0] b);
    logic [19:0] diff;
    diff = a - b;
    return diff[19];
  endfunction

  function automatic logic late_at(logic [19:0] base, logic [19:0] deadline);
    logic [19:0] lateness;
    lateness = base - deadline;
    return !lateness[19] && lateness >= EVENT_LATENESS;
  endfunction

  function automatic int next_random(int range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(range));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= max_errors)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == max_errors) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  function automatic void phase(string name);
    $display("[cycle %0d, %0t] %s", cycle, $time, name);
  endfunction

  // Keep the earliest deadline of the lanes of one written word
  function automatic logic [19:0] word_first(logic [255:0] word, logic [19:0] first, logic have);
    for (int lane = 0; lane < 8; lane++) begin
      if (!have || earlier(word[32*lane +: 20], first)) begin
        first = word[32*lane +: 20];
        have = 1'b1;
      end
    end
    return first;
  endfunction

  // Tell whether the tile holds an entry late enough for the event, counting the last four releases for an
  // entry that left the head just before its event
  function automatic logic late_entry_held(logic [19:0] base);
    foreach (held[i])
      if (late_at(base, held[i].deadline))
        return 1'b1;
    for (int i = 0; i < 4 && i < recent_fill; i++)
      if (late_at(base, recent_release[i]))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void take_release(logic [32:0] word);
    int index;
    index = -1;
    foreach (held[i]) begin
      if (held[i] == word[31:0]) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      fail($sformatf("released handle %03h deadline %05h, which the tile does not hold", word[31:20], word[19:0]));
      return;
    end
    held.delete(index);
    recent_release[recent_fill % 4] = word[19:0];
    recent_fill++;

    // Check that it was due by the time base when it could last leave, and that its late bit was possible then
    if (earlier(now_hist[(n - 2) % 8], word[19:0]))
      fail($sformatf("handle %03h deadline %05h released before due (time base %05h)", word[31:20], word[19:0],
                     now_hist[(n - 2) % 8]));
    if (word[32] && !earlier(word[19:0], now_hist[(n - 2) % 8]))
      fail($sformatf("handle %03h deadline %05h released with late set at time base %05h", word[31:20], word[19:0],
                     now_hist[(n - 2) % 8]));
  endfunction

  // Sample the ports at each edge, where every output still shows the cycle that the edge ends. A spill's
  // first write comes two cycles after its copy, so the slot is stored from the cycle before that write. A
  // pick shows one cycle later as its first read, and the refill's first entry enters the sorter five cycles
  // after that read, in cycle 6 of the refill, which ev_refill shows one cycle later. The tree shows a slot
  // three cycles after its state, the tile's time base is the now port registered once, and ev_late follows
  // its condition by two registers.
  always @(posedge clk) begin
    logic block_valid;
    logic [19:0] block_deadline;
    logic [19:0] base;
    logic block_late;
    int c;

    cycle++;
    if (!rst_n) begin
      reset_run++;
      held.delete();
      recent_fill = 0;
      read_before = 1'b0;
      refill_open = 1'b0;
      if (reset_run >= 3) begin
        armed = 1'b1;
        n = 0;
        event_seen = 1'b0;
        late_before = 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
          stored_from[s] = NEVER;
          stored_until[s] = NEVER;
        end
      end
    end else if (armed) begin
      reset_run = 0;
      n++;
      now_hist[n % 8] = now;

      // Track the entries that the tile holds
      if (ins_valid && ins_ready)
        held.push_back(ins_entry);
      if (rel_valid && rel_ready)
        take_release(rel_entry);

      // Record the blocks as they are written
      if (mem_ce && mem_we) begin
        if (!mem_addr[0]) begin
          stored_from[mem_addr[5:1]] = n - 1;
          stored_until[mem_addr[5:1]] = NEVER;
          first_deadline[mem_addr[5:1]] = word_first(mem_wdata, '0, 1'b0);
        end else begin
          first_deadline[mem_addr[5:1]] = word_first(mem_wdata, first_deadline[mem_addr[5:1]], 1'b1);
        end
      end

      // End a block's stored state at its pick. A partial refill can stop and leave the rest of its block in the
      // slot, so a slot may be read again with no write between, and the first deadline of that rest is not
      // judged.
      if (mem_ce && !mem_we && !read_before) begin
        if (stored_from[mem_addr[5:1]] == NEVER)
          fail($sformatf("refill of slot %0d, which holds no stored block", mem_addr[5:1]));
        else if (stored_until[mem_addr[5:1]] == NEVER)
          stored_until[mem_addr[5:1]] = n - 1;
        if (refill_open)
          fail("refill read before the previous refill's first entry");
        refill_open = 1'b1;
        first_read = n;
      end
      read_before = mem_ce && !mem_we;

      // Check the refill latency at the ports
      if (ev_refill) begin
        if (!refill_open)
          fail("refill event without a refill read");
        else if (n - first_read != REFILL_EVENT_DELAY)
          fail($sformatf("refill event %0d cycles after the first read, expected %0d", n - first_read, REFILL_EVENT_DELAY));
        refill_open = 1'b0;
      end

      // Judge the event against the condition two cycles back
      c = n - 2;
      if (c > TREE_LATENCY + 1) begin
        block_valid = 1'b0;
        block_deadline = '0;
        for (int s = 0; s < SLOTS; s++) begin
          if (stored_from[s] <= c - TREE_LATENCY && c - TREE_LATENCY <= stored_until[s]) begin
            if (!block_valid || earlier(first_deadline[s], block_deadline)) begin
              block_deadline = first_deadline[s];
              block_valid = 1'b1;
            end
          end
        end
        base = now_hist[(c - 1) % 8];
        block_late = block_valid && late_at(base, block_deadline);

        if (ev_late) begin
          events++;
          if (late_before)
            fail("late event high for two cycles");
          if (!block_late && !late_entry_held(base))
            fail($sformatf("late event with no entry or block %05h ticks late at time base %05h", EVENT_LATENESS, base));
          if (block_late && !event_seen)
            block_first++;
        end

        // Report a missing event once, and then take it as raised
        if (block_late && !event_seen && !ev_late) begin
          fail($sformatf("block first deadline %05h late at time base %05h, and no late event two cycles later",
                         block_deadline, base));
          event_seen = 1'b1;
        end
        event_seen = event_seen || ev_late;
        late_before = ev_late;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Stimulus

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_tile();
    rst_n = 1'b0;
    ins_valid = 1'b0;
    rel_ready = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    wait_cycles(4);
  endtask

  task automatic insert(logic [19:0] deadline);
    ins_entry = {next_handle, deadline};
    next_handle = next_handle + 12'd1;
    ins_valid = 1'b1;
    do
      @(posedge clk);
    while (!ins_ready);
    @(negedge clk);
    ins_valid = 1'b0;
  endtask

  task automatic drain(int limit);
    int count;
    rel_ready = 1'b1;
    count = 0;
    while (held.size() > 0 && count < limit) begin
      wait_cycles(1);
      count++;
    end
    if (held.size() > 0)
      fail($sformatf("%0d entries still held after %0d cycles", held.size(), limit));
  endtask

  // Build a block behind two sorter entries of the same deadline and two later entries behind them, all one
  // tick short of the event's lateness, with the port stalled and time stopped. The port then opens, and the
  // time base takes its tick a set number of cycles later. Where the two earlier entries have just left, the
  // head is later than the block and not late, and the block crosses the limit before its refill, so the
  // event must come from the block.
  task automatic block_ahead(int delay);
    logic [19:0] deadline;
    int events_start;

    reset_tile();
    high_water = 6'd17;
    low_water = 6'd1;
    now = 20'h1_0000 + 20'(delay * 20'h100);
    deadline = now - EVENT_LATENESS + 20'd1;
    events_start = events;

    for (int i = 0; i < 20; i++) begin
      insert(deadline);
      wait_cycles(2);
    end
    wait_cycles(100);
    for (int i = 0; i < 2; i++)
      insert(deadline + 20'd8);
    wait_cycles(100);
    if (events != events_start)
      fail("late event one tick short of the limit");

    rel_ready = 1'b1;
    wait_cycles(delay);
    now = now + 20'd1;
    wait_cycles(200);
    drain(200);
    if (events == events_start)
      fail($sformatf("no late event with the tick %0d cycles after the port opened", delay));
    phase($sformatf("block ahead: tick %0d cycles after the port opened, %0d late events", delay, events - events_start));
  endtask

  task automatic test_sweep();
    int hits;
    hits = block_first;
    for (int delay = 0; delay < 16; delay++)
      block_ahead(delay);
    hits = block_first - hits;
    phase($sformatf("sweep: %0d ticks found the block late ahead of the head", hits));
    if (hits == 0)
      fail("no tick found the block late ahead of the head, so the block term went untested");
  endtask

  // Insert entries from 3,000 to 1,000 ticks short of the limit with the port stalling and time stepping at
  // random, so that they cross it wherever they happen to stand. Each round starts from a reset, so that its
  // first event is judged exactly.
  task automatic test_random();
    logic [19:0] deadline;
    for (int round = 0; round < 24; round++) begin
      reset_tile();
      high_water = 6'(17 + next_random(30));
      low_water = 6'(1 + next_random(int'(high_water) - 16));
      now = 20'(next_random(1 << 20));
      for (int step = 0; step < 300; step++) begin
        rel_ready = next_random(100) < 30;
        if (next_random(100) < 60) begin
          deadline = now - SAFE_LATENESS - 20'(next_random(2000));
          insert(deadline);
        end else begin
          wait_cycles(1);
        end
        if (next_random(100) < 8)
          now = now + 20'd1 + 20'(next_random(60));
      end
      now = now + 20'd1200;
      drain(2000);
      if (round % 6 == 5)
        phase($sformatf("random: %0d rounds, %0d late events, %0d from a block first", round + 1, events, block_first));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sweep";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.111;
    max_errors = 20;
    errors = 0;
    random_state = 32'h2545_F491 ^ 32'(seed);
    cycle = 0;
    armed = 1'b0;
    reset_run = 0;
    n = 0;
    next_handle = '0;
    events = 0;
    block_first = 0;
    recent_fill = 0;
    read_before = 1'b0;
    refill_open = 1'b0;
    first_read = 0;
    rst_n = 1'b0;
    ins_valid = 1'b0;
    ins_entry = '0;
    rel_ready = 1'b0;
    now = '0;
    high_water = 6'd32;
    low_water = 6'd8;
    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period);

    fork
      forever #(period / 2.0) clk = ~clk;
      begin
        wait (cycle >= WATCHDOG_CYCLES);
        $display("ERROR cycle %0d: watchdog, test %s did not finish", cycle, test_name);
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    join_none

    case (test_name)
      "sweep": test_sweep();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    phase($sformatf("done: %0d late events, %0d from a block ahead of the head", events, block_first));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
