// Elbaite-TQ top-level testbench

`timescale 1ns/1ps

module elbaite_tq_tb;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_WATER = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_TIME = 12'h010;
  localparam logic [11:0] REG_WINDOW_COUNT = 12'h014;
  localparam logic [11:0] REG_INSERTS = 12'h100;
  localparam logic [11:0] REG_RELEASES = 12'h104;
  localparam logic [11:0] REG_SPILLS = 12'h108;
  localparam logic [11:0] REG_REFILLS = 12'h10C;
  localparam logic [11:0] REG_OCCUPANCY = 12'h110;
  localparam logic [11:0] REG_LATE_COUNT = 12'h114;

  // Design figures
  localparam int SHARDS = 8;
  localparam int SLOTS = 32;
  localparam int BLOCK = 16;
  localparam int QUEUE_DEPTH = 8;
  localparam int STEER_BUFFER = 2;
  localparam int HIGH_RESET = 32;
  localparam int LOW_RESET = 8;
  localparam logic [23:0] ID_BASE = 24'h45_5451;
  localparam logic [19:0] LEAD_LIMIT = 20'h3_FFFF;
  localparam logic [19:0] LATE_LIMIT = 20'h4_0000;
  localparam int RESET_CORE_CYCLES = 16;
  localparam int RESET_HCLK_CYCLES = 8;
  localparam real HCLK_PERIOD = 2.0;

  // Bench bounds
  localparam int HISTORY = 4096;
  localparam int INSERT_BUFFER = 2;
  localparam int AHB_WAIT_LIMIT = 64;
  localparam int CORE_WAIT_LIMIT = 40;

  // Stimulus modes
  localparam int TICK_OFF = 0;
  localparam int TICK_ALWAYS = 1;
  localparam int TICK_RANDOM = 2;
  localparam int TICK_BUDGET = 3;
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  typedef struct packed {
    logic [31:0] cycle;
    logic [11:0] handle;
    logic [19:0] deadline;
  } entry_t;

  typedef struct packed {
    logic relative;
    logic [2:0] shard;
    logic [19:0] value;
  } request_t;

  // Ports, with the clocks low from the start so that no edge precedes the bench set-up
  logic core_clk = 1'b0;
  logic core_rst_n;
  logic hclk = 1'b0;
  logic hresetn;
  logic insert_valid;
  logic insert_ready;
  logic [34:0] insert_data;
  logic [7:0] release_valid;
  logic [7:0] release_ready;
  logic [263:0] release_data;
  logic time_tick;
  logic [19:0] time_now;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;

  // Single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

  // Scan capture: with scan_mode high and scan_en low every register takes its shift-phase clock and
  // captures its functional input, so driving the four shift clocks in phase with core_clk must not change
  // what the ports show. The fabric registers then run on scan_clk2 too.
  logic capture = 1'b0;
  logic [3:0] scan_clk;
  assign scan_clk = {4{capture && core_clk}};

  elbaite_tq dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .insert_valid(insert_valid),
    .insert_ready(insert_ready),
    .insert_data(insert_data),
    .release_valid(release_valid),
    .release_ready(release_ready),
    .release_data(release_data),
    .time_tick(time_tick),
    .time_now(time_now),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_clk0(scan_clk[0]),
    .scan_clk1(scan_clk[1]),
    .scan_clk2(scan_clk[2]),
    .scan_clk3(scan_clk[3]),
    .scan_mode(capture),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out()
  );

  // Run options
  logic bench_ready = 1'b0;
  string test_name;
  int seed;
  real core_period;
  real hclk_period;
  real hclk_phase;
  int errors;
  int max_errors;
  logic trace;
  int depth;
  int capacity;

  // Cycles that an insert may spend in the steering before it counts as in its shard,
  // and idle ready cycles that a due earliest entry may wait for a spill and a refill
  int insert_slack;
  int live_bound;

  // Random sources, one per thread
  logic [31:0] core_state;
  logic [31:0] test_state;

  // Core side state
  int cycle;
  logic started;
  logic live;
  logic core_quiet;
  int live_start;
  int core_fall;
  int core_rise;
  int core_reset_left;
  int resets_seen;
  logic [19:0] tn_model;
  logic [19:0] tn_hist [HISTORY];

  // Reference queues
  entry_t pending [SHARDS][$];
  logic min_valid [SHARDS];
  logic [19:0] min_deadline [SHARDS];
  logic [31:0] min_cycle [SHARDS];
  logic [11:0] min_handle [SHARDS];
  int last_leave [SHARDS];
  int stall [SHARDS];
  logic offer_open [SHARDS];
  logic [32:0] offer_data [SHARDS];
  logic order_free [SHARDS];
  logic [11:0] next_handle [SHARDS];
  int ready_since [SHARDS];
  int release_hist [SHARDS][HISTORY];
  logic latency_check;
  int latency_worst;

  // Expected counters since the last core reset
  int exp_inserts [SHARDS];
  int exp_releases [SHARDS];
  int exp_late [SHARDS];
  int exp_window;
  logic exp_window_error;

  // Totals for progress and throughput
  int accepted_total;
  int released_total;
  int ready_low_run;

  // Release cycles kept while a directed test watches a shard's spacing, and the outputs expected in the
  // last cycle before a core reset reaches them
  logic spacing_watch;
  int offer_cycles [SHARDS][$];
  logic edge_check;
  logic [7:0] edge_valid;

  // Stimulus controls
  int tick_mode;
  int tick_pct;
  int tick_budget;
  int ready_mode [SHARDS];
  int ready_pct;
  logic gen_on;
  logic [7:0] gen_mask;
  int gen_lead_lo;
  int gen_lead_hi;
  int gen_pct;
  int gen_far_pct;
  logic [19:0] gen_quantum;
  request_t requests [$];
  logic insert_held;

  // Fabric side state
  int hcycle;
  int fabric_fall;
  int fabric_rise;
  int fabric_reset_left;
  logic fabric_started;

  // AHB request from the test thread to the fabric process
  localparam int AHB_IDLE = 0;
  localparam int AHB_ADDRESS = 1;
  localparam int AHB_DATA = 2;
  int ahb_state;
  logic ahb_req;
  logic [11:0] ahb_req_addr;
  logic ahb_req_write;
  logic [31:0] ahb_req_wdata;
  logic [2:0] ahb_req_size;
  logic ahb_done;
  logic ahb_launched;
  logic [31:0] ahb_rsp_data;
  logic ahb_rsp_error;
  logic ahb_rsp_aborted;
  int ahb_waits;
  logic ahb_error_first;
  int ahb_launch_cycle;
  int ahb_launch_hcycle;
  int ahb_done_cycle;

  // Fabric register mirror
  int water_high;
  int water_low;

  // ---------------------------------------------------------------------
  // Utility functions

  function automatic logic earlier(logic [19:0] a, logic [19:0] b);
    logic [19:0] diff;
    diff = a - b;
    return diff[19];
  endfunction

  function automatic logic [31:0] next_random(logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int core_rand(int n);
    core_state = next_random(core_state);
    return int'(core_state % 32'(n));
  endfunction

  function automatic int test_rand(int n);
    test_state = next_random(test_state);
    return int'(test_state % 32'(n));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= max_errors)
      $display("ERROR cycle %0d: %s", cycle, message);
    // Stop early to save time, except in the workload, whose figure is still wanted
    if (errors == max_errors && test_name != "workload") begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  function automatic void phase(string name);
    $display("[cycle %0d, %0t] %s", cycle, $time, name);
  endfunction

  function automatic logic [19:0] tn_at(int x);
    if (x < live_start)
      return '0;
    return tn_hist[x % HISTORY];
  endfunction

  function automatic string entry_text(int s, entry_t e);
    return $sformatf("shard %0d handle %03h deadline %05h (inserted at cycle %0d)", s, e.handle, e.deadline, e.cycle);
  endfunction

  function automatic int pending_total();
    int total;
    total = 0;
    for (int s = 0; s < SHARDS; s++)
      total += pending[s].size();
    return total;
  endfunction

  function automatic logic all_empty();
    logic empty;
    empty = (requests.size() == 0) && !insert_held && (pending_total() == 0);
    for (int s = 0; s < SHARDS; s++)
      if (offer_open[s])
        empty = 1'b0;
    return empty;
  endfunction

  function automatic void clamp_marks(int high, int low, output int clamped_high, output int clamped_low);
    clamped_low = low;
    if (clamped_low < 1)
      clamped_low = 1;
    if (clamped_low > depth - 18)
      clamped_low = depth - 18;
    clamped_high = high;
    if (clamped_high < clamped_low + 16)
      clamped_high = clamped_low + 16;
    if (clamped_high > depth - 2)
      clamped_high = depth - 2;
  endfunction

  // ---------------------------------------------------------------------
  // Reference model

  function automatic void clear_model();
    for (int s = 0; s < SHARDS; s++) begin
      pending[s].delete();
      min_valid[s] = 1'b0;
      last_leave[s] = 0;
      stall[s] = 0;
      offer_open[s] = 1'b0;
      order_free[s] = 1'b0;
      exp_inserts[s] = 0;
      exp_releases[s] = 0;
      exp_late[s] = 0;
      ready_since[s] = cycle + 3;
    end
    exp_window = 0;
    exp_window_error = 1'b0;
    resets_seen++;
  endfunction

  function automatic void take_insert(logic [34:0] word, logic [19:0] reference);
    int s;
    entry_t e;
    logic [19:0] deadline;
    logic [19:0] lead;

    s = int'(word[22:20]);
    deadline = word[19:0];
    lead = deadline - reference;

    // Apply the window clamp
    if (lead[19:18] == 2'b01) begin
      deadline = reference + LEAD_LIMIT;
      exp_window++;
      exp_window_error = 1'b1;
    end else if (lead[19:18] == 2'b10) begin
      deadline = reference - LATE_LIMIT;
      exp_window++;
      exp_window_error = 1'b1;
    end

    e.cycle = 32'(cycle);
    e.handle = word[34:23];
    e.deadline = deadline;
    pending[s].push_back(e);
    if (trace)
      $display("insert %s at time %05h", entry_text(s, e), reference);
    exp_inserts[s]++;
    accepted_total++;
    if (!min_valid[s] || earlier(deadline, min_deadline[s])) begin
      min_valid[s] = 1'b1;
      min_deadline[s] = deadline;
      min_cycle[s] = 32'(cycle);
      min_handle[s] = e.handle;
      stall[s] = 0;
    end
  endfunction

  // An entry offered at cycle p left its shard in some cycle j <= p - 1, when the
  // shard's time base tn(j - 2) had reached it. The lower bound on j comes from its
  // insert, from the previous release of the shard and from the time base.
  function automatic void check_release(int s, logic [32:0] word);
    int index;
    int lower;
    int leave;
    int due;
    int wait_cycles;
    int p;
    entry_t x;
    entry_t y;
    logic late;
    logic [11:0] handle;
    logic [19:0] deadline;
    logic [19:0] base_latest;
    logic order_reported;

    late = word[32];
    handle = word[31:20];
    deadline = word[19:0];
    p = cycle;

    // Find the entry
    index = -1;
    for (int i = 0; i < pending[s].size(); i++) begin
      if (pending[s][i].handle == handle && pending[s][i].deadline == deadline) begin
        index = i;
        break;
      end
    end
    if (index < 0) begin
      fail($sformatf("shard %0d released handle %03h deadline %05h, which is not pending in that shard (lost, duplicated or corrupted)",
                     s, handle, deadline));
      return;
    end
    x = pending[s][index];
    pending[s].delete(index);
    if (trace)
      $display("release %s at time %05h, late %0d", entry_text(s, x), tn_model, late);
    exp_releases[s]++;
    released_total++;

    // Check that it was due and bound its leave cycle
    lower = int'(x.cycle) + 2;
    if (last_leave[s] + 1 > lower)
      lower = last_leave[s] + 1;
    if (live_start + 2 > lower)
      lower = live_start + 2;
    base_latest = tn_at(p - 3);
    leave = p - 1;
    if (earlier(base_latest, deadline)) begin
      fail($sformatf("%s offered before due: time base at most %05h", entry_text(s, x), base_latest));
    end else begin
      while (leave - 1 >= lower && leave > p - HISTORY / 2 && !earlier(tn_at(leave - 3), deadline))
        leave--;
    end
    last_leave[s] = leave;

    // Check the late bit where the time base decides it
    if (!late && earlier(deadline, tn_at(leave - 2)))
      fail($sformatf("%s left late (time base at least %05h) with late clear", entry_text(s, x), tn_at(leave - 2)));
    if (late && deadline == base_latest)
      fail($sformatf("%s left on time (time base at most %05h) with late set", entry_text(s, x), base_latest));

    // Check the wait after the entry was due, allowing a cycle for each release ahead of it
    due = p - 1;
    while (due - 1 >= int'(x.cycle) + insert_slack && due - 1 >= ready_since[s] && due > p - HISTORY / 2
           && !earlier(tn_at(due - 3), deadline))
      due--;
    if (due >= int'(x.cycle) + insert_slack && due >= ready_since[s]) begin
      wait_cycles = p - due - (exp_releases[s] - 1 - release_hist[s][due % HISTORY]);
      if (wait_cycles > latency_worst)
        latency_worst = wait_cycles;
      if (latency_check && wait_cycles > live_bound)
        fail($sformatf("%s offered %0d cycles after it was due with its port ready, beyond the releases ahead of it",
                       entry_text(s, x), wait_cycles));
    end

    // Check order against the entries still pending, and find the new earliest
    order_reported = 1'b0;
    if (min_valid[s] && x.deadline == min_deadline[s])
      stall[s] = 0;
    min_valid[s] = 1'b0;
    for (int i = 0; i < pending[s].size(); i++) begin
      y = pending[s][i];
      // Order entries taken before this one always, and later ones only under the peak workload, where a
      // queued insert reaches its shard within the slack
      if (!order_free[s] && !order_reported && earlier(y.deadline, deadline)
          && (y.cycle < x.cycle || (latency_check && int'(y.cycle) + insert_slack < leave))) begin
        fail($sformatf("order: %s left ahead of the earlier %s", entry_text(s, x), entry_text(s, y)));
        order_reported = 1'b1;
      end
      if (!min_valid[s] || earlier(y.deadline, min_deadline[s])) begin
        min_valid[s] = 1'b1;
        min_deadline[s] = y.deadline;
        min_cycle[s] = y.cycle;
        min_handle[s] = y.handle;
      end
    end
  endfunction

  // ---------------------------------------------------------------------
  // Core clock process: checks the outputs of the cycle, then drives its inputs

  function automatic logic [34:0] make_insert(int s, logic [19:0] deadline);
    logic [11:0] handle;
    handle = next_handle[s];
    next_handle[s] = next_handle[s] + 12'd1;
    return {handle, 3'(s), deadline};
  endfunction

  function automatic int pick_shard(logic [7:0] mask);
    int choices [$];
    for (int s = 0; s < SHARDS; s++)
      if (mask[s])
        choices.push_back(s);
    if (choices.size() == 0)
      return 0;
    return choices[core_rand(choices.size())];
  endfunction

  task automatic core_step();
    logic ready_now;
    logic [7:0] valid_now;
    logic [263:0] data_now;
    logic [19:0] time_out;
    logic quiet;
    logic tick;
    logic [32:0] word;
    request_t request;
    int s;
    int lead;
    logic [19:0] deadline;

    ready_now = insert_ready;
    valid_now = release_valid;
    data_now = release_data;
    time_out = time_now;

    // Drive the reset pin
    if (core_reset_left > 0) begin
      if (core_rst_n) begin
        core_rst_n = 1'b0;
        core_fall = cycle;
      end
      core_reset_left--;
    end else if (!core_rst_n) begin
      core_rst_n = 1'b1;
      core_rise = cycle;
    end

    // Classify the cycle
    quiet = core_rst_n ? (cycle - core_rise <= 4) : (cycle - core_fall >= 4);
    if (quiet && !core_quiet) begin
      clear_model();
      started = 1'b1;
    end
    if (!quiet && core_quiet) begin
      live_start = cycle;
      tn_model = '0;
    end
    core_quiet = quiet;
    live = started && !quiet;

    // Check that the outputs still stand after the third edge after the fall
    if (edge_check && !core_rst_n && cycle == core_fall + 3) begin
      if (!ready_now || valid_now != edge_valid)
        fail($sformatf("insert_ready %b and release_valid %b after the third edge of a core reset, expected 1 and %b",
                       ready_now, valid_now, edge_valid));
    end

    // Check the outputs held in reset
    if (quiet) begin
      if (ready_now)
        fail("insert_ready high during core reset");
      if (valid_now != '0)
        fail($sformatf("release_valid %b during core reset", valid_now));
    end

    // Check the time base and the release streams
    if (live) begin
      if (time_out != tn_model) begin
        fail($sformatf("time_now %05h, expected %05h", time_out, tn_model));
        tn_model = time_out;
      end
      tn_hist[cycle % HISTORY] = tn_model;
      for (int k = 0; k < SHARDS; k++) begin
        word = data_now[33*k +: 33];
        if (valid_now[k]) begin
          if (!offer_open[k]) begin
            check_release(k, word);
            if (spacing_watch)
              offer_cycles[k].push_back(cycle);
          end
          else if (word != offer_data[k])
            fail($sformatf("release_data of shard %0d changed from %09h to %09h while valid and not ready", k, offer_data[k], word));
          offer_data[k] = word;
        end else if (offer_open[k]) begin
          fail($sformatf("release_valid[%0d] fell before its transfer", k));
        end
      end
    end

    // Drive the time tick
    tick = 1'b0;
    if (live) begin
      case (tick_mode)
        TICK_ALWAYS: tick = 1'b1;
        TICK_RANDOM: tick = (core_rand(100) < tick_pct);
        TICK_BUDGET: begin
          if (tick_budget > 0) begin
            tick = 1'b1;
            tick_budget--;
          end
        end
        default: tick = 1'b0;
      endcase
    end
    time_tick = tick;

    // Drive the release ready
    for (int k = 0; k < SHARDS; k++) begin
      case (ready_mode[k])
        READY_HIGH: release_ready[k] = 1'b1;
        READY_RANDOM: release_ready[k] = (core_rand(100) < ready_pct);
        default: release_ready[k] = 1'b0;
      endcase
    end

    // Drive the insert stream, holding an offered insert until it is taken
    if (!insert_held) begin
      insert_valid = 1'b0;
      if (started && requests.size() > 0) begin
        request = requests.pop_front();
        deadline = request.relative ? tn_model + request.value : request.value;
        insert_data = make_insert(int'(request.shard), deadline);
        insert_valid = 1'b1;
      end else if (live && gen_on && core_rand(100) < gen_pct) begin
        s = pick_shard(gen_mask);
        lead = gen_lead_lo + core_rand(gen_lead_hi - gen_lead_lo + 1);
        if (gen_far_pct > 0 && core_rand(100) < gen_far_pct)
          lead = int'(LEAD_LIMIT) - core_rand(64);
        deadline = (tn_model + 20'(lead)) & ~gen_quantum;
        insert_data = make_insert(s, deadline);
        insert_valid = 1'b1;
      end
    end

    // Record the transfers at the coming edge
    if (live && insert_valid && ready_now) begin
      take_insert(insert_data, tn_model + 20'(tick));
      insert_held = 1'b0;
    end else begin
      insert_held = insert_valid;
    end
    if (live && cycle == live_start && !ready_now)
      fail("insert_ready low after the fifth edge after the core reset ended");
    if (live && !ready_now)
      ready_low_run++;
    else
      ready_low_run = 0;
    if (live) begin
      for (int k = 0; k < SHARDS; k++) begin
        offer_open[k] = valid_now[k] && !release_ready[k];
        release_hist[k][cycle % HISTORY] = exp_releases[k];
        if (!release_ready[k])
          ready_since[k] = cycle + 1;
      end
    end

    // Count the idle ready cycles in which the earliest pending entry is due and not offered
    for (int k = 0; k < SHARDS; k++) begin
      if (!live || order_free[k] || !min_valid[k]) begin
        stall[k] = 0;
      end else if (release_ready[k] && !valid_now[k] && !earlier(tn_at(cycle - 2), min_deadline[k])
                   && cycle - int'(min_cycle[k]) > insert_slack) begin
        stall[k]++;
        if (stall[k] > live_bound) begin
          fail($sformatf("shard %0d: handle %03h deadline %05h due at time %05h, not offered in %0d idle ready cycles",
                         k, min_handle[k], min_deadline[k], tn_model, live_bound));
          stall[k] = 0;
        end
      end
    end

    // Advance the model time base
    if (live)
      tn_model = tn_model + 20'(tick);
    cycle++;
  endtask

  always @(negedge core_clk)
    if (bench_ready)
      core_step();

  // ---------------------------------------------------------------------
  // Fabric clock process: owns hresetn and the AHB inputs

  task automatic fabric_step();
    logic ready_now;
    logic resp_now;
    logic [31:0] data_now;
    logic checking;

    ready_now = hreadyout;
    resp_now = hresp;
    data_now = hrdata;

    // Drive the reset pin
    if (fabric_reset_left > 0) begin
      if (hresetn) begin
        hresetn = 1'b0;
        fabric_fall = hcycle;
      end
      fabric_reset_left--;
    end else if (!hresetn) begin
      hresetn = 1'b1;
      fabric_rise = hcycle;
    end
    if (!hresetn && hcycle - fabric_fall >= 3)
      fabric_started = 1'b1;
    checking = fabric_started && (hresetn || hcycle - fabric_fall >= 3);

    // Follow the transfer in progress
    if (ahb_state == AHB_ADDRESS) begin
      ahb_state = AHB_DATA;
      hwdata = ahb_req_write ? ahb_req_wdata : 32'h0;
      ahb_waits = 0;
      ahb_error_first = 1'b0;
    end
    if (ahb_state == AHB_DATA) begin
      if (!hresetn) begin
        ahb_rsp_aborted = 1'b1;
        ahb_rsp_error = 1'b0;
        ahb_rsp_data = '0;
        ahb_state = AHB_IDLE;
        ahb_done = 1'b1;
      end else if (ready_now) begin
        if (resp_now && !ahb_error_first)
          fail($sformatf("AHB %03h: one-cycle ERROR response", ahb_req_addr));
        if (!resp_now && ahb_error_first)
          fail($sformatf("AHB %03h: ERROR response ended with OKAY", ahb_req_addr));
        ahb_rsp_data = data_now;
        ahb_rsp_error = resp_now;
        ahb_rsp_aborted = 1'b0;
        ahb_state = AHB_IDLE;
        ahb_done_cycle = cycle;
        ahb_done = 1'b1;
      end else begin
        if (resp_now)
          ahb_error_first = 1'b1;
        else if (ahb_error_first)
          fail($sformatf("AHB %03h: ERROR response dropped", ahb_req_addr));
        ahb_waits++;
        if (ahb_waits > AHB_WAIT_LIMIT) begin
          fail($sformatf("AHB %03h: hreadyout low for %0d cycles", ahb_req_addr, ahb_waits));
          ahb_rsp_aborted = 1'b1;
          ahb_state = AHB_IDLE;
          ahb_done = 1'b1;
        end
      end
    end else if (checking) begin
      if (!ready_now)
        fail("hreadyout low while the bus is idle");
      if (resp_now && hresetn)
        fail("hresp high while the bus is idle");
    end

    // Drive the next address phase
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    if (ahb_state == AHB_IDLE && ahb_req && fabric_started && hresetn && hcycle - fabric_rise >= 2) begin
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = ahb_req_addr;
      hwrite = ahb_req_write;
      hsize = ahb_req_size;
      ahb_req = 1'b0;
      ahb_launch_cycle = cycle;
      ahb_launch_hcycle = hcycle;
      ahb_launched = 1'b1;
      ahb_state = AHB_ADDRESS;
    end
    hcycle++;
  endtask

  always @(negedge hclk)
    if (bench_ready)
      fabric_step();

  // ---------------------------------------------------------------------
  // Test thread tasks

  task automatic wait_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic wait_hclk(int n);
    repeat (n) @(negedge hclk);
  endtask

  function automatic logic core_register(logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (word == REG_ERROR || word == REG_TIME || word == REG_WINDOW_COUNT)
      return 1'b1;
    if (word >= 12'h100 && word < 12'h200 && word[4:0] <= 5'h14)
      return 1'b1;
    return 1'b0;
  endfunction

  task automatic ahb_access(input logic [11:0] addr, input logic write, input logic [31:0] wdata, input logic [2:0] size,
                            output logic [31:0] rdata, output logic error, output int waits, output logic aborted);
    ahb_req_addr = addr;
    ahb_req_write = write;
    ahb_req_wdata = wdata;
    ahb_req_size = size;
    ahb_done = 1'b0;
    ahb_launched = 1'b0;
    ahb_req = 1'b1;
    wait (ahb_done);
    rdata = ahb_rsp_data;
    error = ahb_rsp_error;
    waits = ahb_waits;
    aborted = ahb_rsp_aborted;
  endtask

  // Read a register that must answer OKAY, with no wait state in the fabric domain
  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    logic aborted;
    int waits;
    ahb_access(addr, 1'b0, 32'h0, 3'b010, data, error, waits, aborted);
    if (aborted)
      fail($sformatf("AHB read of %03h did not complete", addr));
    else if (error)
      fail($sformatf("AHB read of %03h: ERROR response", addr));
    else if (core_register(addr) && (waits < 1 || waits > CORE_WAIT_LIMIT))
      fail($sformatf("AHB read of core register %03h: %0d wait states", addr, waits));
    else if ((addr[11:2] == REG_ID[11:2] || addr[11:2] == REG_WATER[11:2] || addr[11:2] == REG_STATUS[11:2]) && waits != 0)
      fail($sformatf("AHB read of fabric register %03h: %0d wait states", addr, waits));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    logic aborted;
    int waits;
    ahb_access(addr, 1'b1, data, 3'b010, rdata, error, waits, aborted);
    if (aborted || error)
      fail($sformatf("AHB write of %03h failed", addr));
    else if (addr[11:2] == REG_WATER[11:2] && waits != 0)
      fail($sformatf("AHB write of WATER: %0d wait states", waits));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s (%03h) reads %08h, expected %08h", name, addr, data & mask, expected & mask));
  endtask

  task automatic read_id();
    logic [31:0] data;
    reg_read(REG_ID, data);
    if (data[31:8] != ID_BASE)
      fail($sformatf("ID reads %08h", data));
    depth = int'(data[7:0]);
    if (depth < 32 || depth > 64) begin
      fail($sformatf("ID gives a sorter depth of %0d", depth));
      depth = 48;
    end
    capacity = depth + SLOTS * BLOCK - BLOCK;
    insert_slack = depth + 60;
    live_bound = depth + 60;
  endtask

  // Wait until the marks written last have reached the core
  task automatic wait_marks_sent();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, data);
      polls++;
    end while (data[1] && polls < 100);
    if (data[1])
      fail("STATUS shows the water marks in flight for 100 reads");
    wait_cycles(10);
  endtask

  task automatic set_marks(int high, int low);
    int clamped_high;
    int clamped_low;
    clamp_marks(high, low, clamped_high, clamped_low);
    reg_write(REG_WATER, {18'h0, 6'(low), 2'b00, 6'(high)});
    water_high = clamped_high;
    water_low = clamped_low;
    reg_expect(REG_STATUS, 32'h2, 32'h2, "STATUS right after a WATER write");
    reg_expect(REG_WATER, {18'h0, 6'(clamped_low), 2'b00, 6'(clamped_high)}, 32'h3F3F,
               $sformatf("WATER after writing high %0d low %0d", high, low));
    wait_marks_sent();
  endtask

  task automatic insert_at(int s, logic [19:0] deadline);
    request_t request;
    request.relative = 1'b0;
    request.shard = 3'(s);
    request.value = deadline;
    requests.push_back(request);
  endtask

  task automatic insert_ahead(int s, logic [19:0] lead);
    request_t request;
    request.relative = 1'b1;
    request.shard = 3'(s);
    request.value = lead;
    requests.push_back(request);
  endtask

  task automatic wait_inserts(int limit);
    int n;
    n = 0;
    while ((requests.size() > 0 || insert_held) && n < limit) begin
      wait_cycles(1);
      n++;
    end
    if (requests.size() > 0 || insert_held)
      fail($sformatf("%0d inserts not taken in %0d cycles", requests.size() + 32'(insert_held), limit));
  endtask

  task automatic tick_by(int n);
    tick_budget = n;
    tick_mode = TICK_BUDGET;
    while (tick_budget > 0)
      wait_cycles(1);
    wait_cycles(4);
  endtask

  task automatic tick_to(logic [19:0] target);
    logic [19:0] distance;
    distance = target - tn_model;
    if (distance[19])
      fail($sformatf("tick_to %05h is behind the time base %05h", target, tn_model));
    else
      tick_by(int'(distance));
  endtask

  task automatic all_ready(int mode);
    for (int s = 0; s < SHARDS; s++)
      ready_mode[s] = mode;
  endtask

  task automatic stop_traffic();
    gen_on = 1'b0;
    wait_inserts(20000);
  endtask

  function automatic int furthest_lead();
    logic [19:0] lead;
    int furthest;
    furthest = 0;
    for (int s = 0; s < SHARDS; s++)
      foreach (pending[s][i]) begin
        lead = pending[s][i].deadline - tn_model;
        if (!lead[19] && int'(lead) > furthest)
          furthest = int'(lead);
      end
    return furthest;
  endfunction

  // Release everything that is pending, with time running. The limit grows by the furthest lead, because an
  // insert held across a core reset keeps a deadline set against the old time base.
  task automatic drain(int limit, logic keep_ready);
    int n;
    stop_traffic();
    limit += furthest_lead();
    if (!keep_ready)
      all_ready(READY_HIGH);
    tick_mode = TICK_ALWAYS;
    n = 0;
    while (!all_empty() && n < limit) begin
      wait_cycles(1);
      n++;
    end
    if (!all_empty())
      fail($sformatf("drain: %0d entries still pending after %0d cycles", pending_total(), limit));
    all_ready(READY_HIGH);
    tick_mode = TICK_OFF;
    wait_cycles(40);
  endtask

  // Bound a settled shard's refills by its spills. A block leaves its slot after one refill or more, and a slot in
  // use keeps at least one pending entry. Every refill merges one entry or more, and the entries that the
  // sorter, the insert buffer and the steering can't hold are still in the store.
  function automatic void check_refill_count(int s, int spills, int refills);
    int in_use;
    int stored;

    in_use = (pending[s].size() < SLOTS) ? pending[s].size() : SLOTS;
    stored = pending[s].size() - depth - INSERT_BUFFER - QUEUE_DEPTH - STEER_BUFFER;
    if (stored < 0)
      stored = 0;
    if (refills < spills - in_use)
      fail($sformatf("shard %0d holds %0d entries after %0d spills and only %0d refills", s, pending[s].size(), spills,
                     refills));
    if (refills > BLOCK * spills - stored)
      fail($sformatf("shard %0d: %0d refills, more than the %0d entries that have left its %0d blocks", s, refills,
                     BLOCK * spills - stored, spills));
  endfunction

  // Compare the core registers with the model, with time stopped and nothing in flight
  task automatic check_registers(logic settled);
    logic [31:0] spills;
    logic [31:0] refills;
    logic [8:0] error_bits;
    logic [11:0] base;

    for (int s = 0; s < SHARDS; s++) begin
      base = 12'(32 * s);
      if (settled && ready_mode[s] == READY_HIGH) begin
        reg_expect(REG_INSERTS + base, 32'(exp_inserts[s]), 32'hFFFF_FFFF, $sformatf("INSERTS[%0d]", s));
        reg_expect(REG_RELEASES + base, 32'(exp_releases[s]), 32'hFFFF_FFFF, $sformatf("RELEASES[%0d]", s));
        reg_expect(REG_OCCUPANCY + base, 32'(pending[s].size()), 32'h3FF, $sformatf("OCCUPANCY[%0d]", s));
        reg_read(REG_SPILLS + base, spills);
        reg_read(REG_REFILLS + base, refills);
        check_refill_count(s, int'(spills), int'(refills));
      end
      reg_expect(REG_LATE_COUNT + base, 32'(exp_late[s]), 32'hFFFF_FFFF, $sformatf("LATE_COUNT[%0d]", s));
    end
    for (int s = 0; s < SHARDS; s++)
      error_bits[s] = (exp_late[s] > 0);
    error_bits[8] = exp_window_error;
    reg_expect(REG_ERROR, 32'(error_bits), 32'h1FF, "ERROR");
    reg_expect(REG_WINDOW_COUNT, 32'(exp_window), 32'hFFFF_FFFF, "WINDOW_COUNT");
    if (settled && tick_mode == TICK_OFF)
      reg_expect(REG_TIME, 32'(tn_model), 32'hF_FFFF, "TIME");
  endtask

  task automatic read_counter(logic [11:0] addr, int s, output logic [31:0] data);
    reg_read(addr + 12'(32 * s), data);
  endtask

  // Insert high entries into an empty shard with time stopped: none spills, and one more does
  task automatic probe_high_mark(int s, int high, output logic [19:0] base);
    logic [31:0] count_start;
    logic [31:0] count_end;
    base = tn_model + 20'd100;
    read_counter(REG_SPILLS, s, count_start);
    for (int i = 0; i < high; i++)
      insert_at(s, base + 20'(i));
    wait_inserts(2000);
    wait_cycles(depth + 40);
    read_counter(REG_SPILLS, s, count_end);
    if (count_end != count_start)
      fail($sformatf("shard %0d spilled with %0d entries at high mark %0d", s, high, high));
    // Insert the extra entry ahead of the others: the copy takes the last 16 residents, and an entry still
    // travelling stays behind in the sorter however late it is
    insert_at(s, base - 20'd1);
    wait_inserts(2000);
    wait_cycles(depth + 40);
    read_counter(REG_SPILLS, s, count_end);
    if (count_end != count_start + 1)
      fail($sformatf("shard %0d: %0d spills with %0d entries at high mark %0d, expected one", s, count_end - count_start, high + 1, high));
    reg_expect(REG_OCCUPANCY + 12'(32 * s), 32'(high + 1), 32'h3FF, $sformatf("OCCUPANCY[%0d]", s));
  endtask

  // Release entries one tick at a time after probe_high_mark: no refill at the low mark, one below it
  task automatic probe_low_mark(int s, int high, int low, logic [19:0] base);
    logic [31:0] count_start;
    logic [31:0] count_end;
    read_counter(REG_REFILLS, s, count_start);
    tick_to(base - 20'd2);
    tick_by(high + 1 - BLOCK - low);
    wait_cycles(40);
    read_counter(REG_REFILLS, s, count_end);
    if (count_end != count_start)
      fail($sformatf("shard %0d refilled with %0d entries at low mark %0d", s, low, low));
    tick_by(1);
    wait_cycles(40);
    read_counter(REG_REFILLS, s, count_end);
    if (count_end != count_start + 1)
      fail($sformatf("shard %0d: %0d refills with %0d entries at low mark %0d, expected one", s, count_end - count_start, low - 1, low));
  endtask

  task automatic core_reset(int cycles);
    core_reset_left = cycles;
    wait_cycles(cycles + 4);
  endtask

  task automatic fabric_reset(int cycles);
    fabric_reset_left = cycles;
    wait_hclk(cycles + 3);
  endtask

  // Each reset lasts 16 core cycles and 8 hclk cycles, whichever is longer
  function automatic int reset_core_min();
    int n;
    n = RESET_CORE_CYCLES;
    while (n * core_period < RESET_HCLK_CYCLES * hclk_period)
      n++;
    return n;
  endfunction

  function automatic int reset_hclk_min();
    int n;
    n = RESET_HCLK_CYCLES;
    while (n * hclk_period < RESET_CORE_CYCLES * core_period)
      n++;
    return n;
  endfunction

  task automatic wait_core_live();
    int n;
    n = 0;
    while (!live && n < 200) begin
      wait_cycles(1);
      n++;
    end
    if (!live)
      fail("core does not leave reset");
  endtask

  task automatic random_traffic(int cycles, int lead_lo, int lead_hi, int pct);
    gen_mask = 8'hFF;
    gen_lead_lo = lead_lo;
    gen_lead_hi = lead_hi;
    gen_pct = pct;
    gen_quantum = '0;
    gen_on = 1'b1;
    wait_cycles(cycles);
  endtask

  // ---------------------------------------------------------------------
  // Tests

  // Count the inserts taken over a window of running traffic, and each shard's spills and refills in it
  task automatic measure_inserts(int length, string window, string figure_name, string description);
    int taken_start;
    int cycle_start;
    int figure;
    logic [31:0] spills_start [SHARDS];
    logic [31:0] refills_start [SHARDS];
    logic [31:0] spills;
    logic [31:0] refills;

    for (int s = 0; s < SHARDS; s++) begin
      read_counter(REG_SPILLS, s, spills_start[s]);
      read_counter(REG_REFILLS, s, refills_start[s]);
    end
    taken_start = accepted_total;
    cycle_start = cycle;
    $display("FIGURE %s_start_ns %0d", window, $time);
    wait_cycles(length);
    figure = (accepted_total - taken_start) * 1000 / (cycle - cycle_start);
    $display("FIGURE %s_end_ns %0d", window, $time);
    for (int s = 0; s < SHARDS; s++) begin
      read_counter(REG_SPILLS, s, spills);
      read_counter(REG_REFILLS, s, refills);
      $display("shard %0d: %0d spills and %0d refills in %s", s, spills - spills_start[s], refills - refills_start[s], description);
      if (spills == spills_start[s] || refills == refills_start[s])
        fail($sformatf("shard %0d did not spill and refill in %s", s, description));
    end
    $display("FIGURE %s %0d", figure_name, figure);
  endtask

  // Print each shard's OCCUPANCY register beside the entries that the bench counts as taken and not released
  task automatic show_occupancy(string label);
    logic [31:0] data;
    string registers;
    string queues;
    int total;

    registers = "";
    queues = "";
    total = 0;
    for (int s = 0; s < SHARDS; s++) begin
      read_counter(REG_OCCUPANCY, s, data);
      registers = {registers, $sformatf(" %0d", data[9:0])};
      queues = {queues, $sformatf(" %0d", pending[s].size())};
      total += int'(data[9:0]);
    end
    $display("occupancy %s: OCCUPANCY%s (mean %0d), bench%s", label, registers, total / SHARDS, queues);
  endtask

  task automatic test_workload();
    phase("workload: warm-up, inserts every cycle, deadlines up to 1023 ahead");
    latency_check = 1'b1;
    tick_mode = TICK_ALWAYS;
    all_ready(READY_HIGH);
    random_traffic(6000, 0, 1023, 100);

    phase("workload: measurement window");
    measure_inserts(16000, "window", "inserts_per_kcycle", "the window");

    // Widen the spread with the traffic running, with the wait bound of the peak workload still on. The warm-up
    // outlasts the spread.
    phase($sformatf("workload: longest wait after due %0d cycles, warm-up at deadlines up to 4095 ahead", latency_worst));
    show_occupancy("at the change of spread");
    latency_worst = 0;
    gen_lead_hi = 4095;
    wait_cycles(6000);
    show_occupancy("after the warm-up");

    phase("workload: measurement window at deadlines up to 4095 ahead");
    measure_inserts(16000, "window4096", "inserts_per_kcycle_spread4096", "the spread 4096 window");
    show_occupancy("after the window");
    latency_check = 1'b0;

    phase($sformatf("workload: longest wait after due %0d cycles at deadlines up to 4095 ahead, drain", latency_worst));
    drain(8000, 1'b0);
    check_registers(1'b1);
  endtask

  task automatic test_full();
    int taken;
    int n;
    logic [31:0] spills_start [SHARDS];

    phase("full: fill shard 5 with time stopped");
    tick_mode = TICK_OFF;
    all_ready(READY_HIGH);
    gen_mask = 8'h20;
    gen_lead_lo = 1000;
    gen_lead_hi = 3000;
    gen_quantum = '0;
    gen_pct = 100;
    gen_on = 1'b1;
    n = 0;
    while (ready_low_run < 400 && n < 4000) begin
      wait_cycles(1);
      n++;
    end
    if (ready_low_run < 400)
      fail("insert_ready did not stay low with shard 5 full");
    taken = exp_inserts[5];
    $display("shard 5 full: %0d inserts taken at the port, capacity %0d", taken, capacity);
    if (taken < capacity + INSERT_BUFFER + QUEUE_DEPTH || taken > capacity + INSERT_BUFFER + QUEUE_DEPTH + 4)
      fail($sformatf("insert_ready fell after %0d inserts to one shard, expected %0d to %0d",
                     taken, capacity + INSERT_BUFFER + QUEUE_DEPTH, capacity + INSERT_BUFFER + QUEUE_DEPTH + 4));
    reg_expect(REG_OCCUPANCY + 12'(32 * 5), 32'(capacity + INSERT_BUFFER), 32'h3FF, "OCCUPANCY[5] when full");
    reg_expect(REG_INSERTS + 12'(32 * 5), 32'(capacity + INSERT_BUFFER), 32'hFFFF_FFFF, "INSERTS[5] when full");
    reg_expect(REG_SPILLS + 12'(32 * 5), 32'(SLOTS), 32'hFFFF_FFFF, "SPILLS[5] when full");
    reg_expect(REG_REFILLS + 12'(32 * 5), 32'h0, 32'hFFFF_FFFF, "REFILLS[5] when full");
    wait_cycles(100);
    if (ready_low_run < 500)
      fail("insert_ready rose with shard 5 full and time stopped");

    phase("full: release in order with random stalls, inserts resume");
    ready_pct = 50;
    all_ready(READY_RANDOM);
    tick_mode = TICK_ALWAYS;
    gen_mask = 8'hFF;
    gen_lead_lo = 0;
    gen_lead_hi = 2000;
    wait_cycles(3000);
    if (exp_inserts[5] == taken)
      fail("inserts did not resume as shard 5 released");
    drain(12000, 1'b1);
    check_registers(1'b1);

    phase("full: back-pressure on every port");
    ready_pct = 20;
    all_ready(READY_RANDOM);
    tick_mode = TICK_ALWAYS;
    random_traffic(3000, 0, 600, 100);
    drain(12000, 1'b1);
    check_registers(1'b1);

    // Every slot of every shard holds a block, so each slot and each node of each tracker tree takes part
    phase("full: every shard to capacity with time stopped");
    tick_mode = TICK_OFF;
    all_ready(READY_HIGH);
    for (int s = 0; s < SHARDS; s++)
      read_counter(REG_SPILLS, s, spills_start[s]);
    for (int i = 0; i < capacity + INSERT_BUFFER; i++)
      for (int s = 0; s < SHARDS; s++)
        insert_ahead(s, 20'(1000 + test_rand(2000)));
    wait_inserts(40000);
    wait_cycles(depth + 100);
    for (int s = 0; s < SHARDS; s++) begin
      reg_expect(REG_OCCUPANCY + 12'(32 * s), 32'(capacity + INSERT_BUFFER), 32'h3FF, $sformatf("OCCUPANCY[%0d] when full", s));
      reg_expect(REG_SPILLS + 12'(32 * s), spills_start[s] + SLOTS, 32'hFFFF_FFFF, $sformatf("SPILLS[%0d] when full", s));
    end

    // Give the new inserts leads beyond the stored deadlines, because an insert that waits in the queue of a
    // full shard is not in the shard yet and may fall due there
    phase("full: every shard releases with random stalls, inserts resume");
    ready_pct = 60;
    all_ready(READY_RANDOM);
    tick_mode = TICK_ALWAYS;
    random_traffic(3000, 2000, 4000, 100);
    drain(12000, 1'b1);
    check_registers(1'b1);

    for (int pass = 0; pass < 4; pass++)
      earliest_block(pass % 2 == 0 ? 8 : SLOTS - 1, pass < 2 ? 17 : 31);
    whole_refill();
    room_after_last_slot();
    compaction();
  endtask

  // Store a block in every slot of shards 0 to 3 and two blocks in shards 4 to 7, each behind six early entries
  // and an anchor entry that stay in the sorter. When the early entries leave, every shard refills its earliest
  // block, whole in shards 0 to 3 and partial in the others. A refill takes six cycles from its pick whether it is
  // whole or partial, so the first entry must follow the last early entry by the same number of cycles in every
  // shard, and a whole refill merges the block in one.
  task automatic whole_refill();
    logic [19:0] base;
    logic [19:0] later;
    logic [19:0] line;
    logic [31:0] spills_start [SHARDS];
    logic [31:0] refills_start [SHARDS];
    int blocks;
    int gap [SHARDS];
    string kind;

    phase("full: every slot in use in shards 0 to 3, two blocks in shards 4 to 7");
    set_marks(17, 1);
    tick_mode = TICK_OFF;
    all_ready(READY_HIGH);
    base = tn_model;
    later = base + 20'd2000;
    for (int s = 0; s < SHARDS; s++) begin
      read_counter(REG_SPILLS, s, spills_start[s]);
      read_counter(REG_REFILLS, s, refills_start[s]);
    end

    // Spill the earliest block behind the early entries and the anchor
    for (int j = 0; j < BLOCK; j++)
      for (int s = 0; s < SHARDS; s++)
        insert_at(s, base + 20'd101 + 20'(j));
    wait_inserts(400);
    wait_cycles(depth + 20);
    for (int i = 0; i < 6; i++)
      for (int s = 0; s < SHARDS; s++)
        insert_at(s, base + 20'd100);
    wait_inserts(400);
    wait_cycles(depth + 40);
    for (int s = 0; s < SHARDS; s++)
      insert_at(s, base + 20'd1000);

    // Spill the later blocks
    for (int k = 1; k < SLOTS; k++)
      for (int j = 0; j < BLOCK; j++)
        for (int s = 0; s < SHARDS; s++)
          if (s < 4 || k == 1)
            insert_at(s, later + 20'(64 * k) + 20'(4 * j));
    wait_inserts(40000);
    wait_cycles(depth + 100);
    for (int s = 0; s < SHARDS; s++) begin
      blocks = (s < 4) ? SLOTS : 2;
      reg_expect(REG_SPILLS + 12'(32 * s), spills_start[s] + 32'(blocks), 32'hFFFF_FFFF, $sformatf("SPILLS[%0d] with %0d blocks stored", s, blocks));
      reg_expect(REG_OCCUPANCY + 12'(32 * s), 32'(7 + BLOCK * blocks), 32'h3FF, $sformatf("OCCUPANCY[%0d] with %0d blocks stored", s, blocks));
    end

    // Let the early entries and the earliest block fall due, and time each shard's refill from its last early entry
    phase("full: the earliest block refilled whole with no slot free and partial with slots free");
    tick_to(base + 20'd99);
    for (int s = 0; s < SHARDS; s++)
      offer_cycles[s].delete();
    spacing_watch = 1'b1;
    tick_by(40);
    wait_cycles(40);
    spacing_watch = 1'b0;
    for (int s = 0; s < SHARDS; s++) begin
      gap[s] = (offer_cycles[s].size() > 6) ? offer_cycles[s][6] - offer_cycles[s][5] : -1;
      if (gap[s] < 0)
        fail($sformatf("shard %0d offered %0d entries, expected the six early ones and its block", s, offer_cycles[s].size()));
      else if (gap[s] != gap[0])
        fail($sformatf("shard %0d offered its block's first entry %0d cycles after its last early entry, shard 0 after %0d",
                       s, gap[s], gap[0]));
    end
    $display("first block entry after the last early entry: %0d %0d %0d %0d cycles (whole), %0d %0d %0d %0d cycles (partial)",
             gap[0], gap[1], gap[2], gap[3], gap[4], gap[5], gap[6], gap[7]);
    show_counts("after the earliest block", spills_start, refills_start);
    for (int s = 0; s < 4; s++)
      reg_expect(REG_REFILLS + 12'(32 * s), refills_start[s] + 1, 32'hFFFF_FFFF, $sformatf("REFILLS[%0d] after a whole refill", s));

    // Fill the freed slot of shards 0 to 3 again. Then every shard takes 31 entries around its next block, whose
    // eighth entry is the last ahead of the keep line at cell 15 once the anchor leaves. A partial refill must
    // stop there, and a whole one merges all 16, which takes the sorter over the mark and spills.
    phase("full: a refill among sorter entries with no slot free and with slots free");
    line = later + 20'd64;
    for (int j = 0; j < BLOCK; j++)
      for (int s = 0; s < 4; s++)
        insert_at(s, later + 20'(64 * SLOTS) + 20'(4 * j));
    for (int s = 0; s < 4; s++)
      insert_at(s, line + 20'd1);
    wait_inserts(400);
    wait_cycles(depth + 40);
    set_marks(depth - 2, 1);
    for (int s = 0; s < SHARDS; s++) begin
      read_counter(REG_SPILLS, s, spills_start[s]);
      read_counter(REG_REFILLS, s, refills_start[s]);
      if (s >= 4)
        insert_at(s, line + 20'd1);
    end
    for (int i = 1; i < 15; i++)
      for (int s = 0; s < SHARDS; s++)
        insert_at(s, line + 20'd1 + 20'(i + i / 3));
    for (int s = 0; s < SHARDS; s++)
      insert_at(s, line + 20'd29);
    for (int i = 0; i < 15; i++)
      for (int s = 0; s < SHARDS; s++)
        insert_at(s, line + 20'd100 + 20'(i));
    wait_inserts(400);
    wait_cycles(depth + 40);
    tick_to(base + 20'd1000);
    wait_cycles(depth + 100);
    show_counts("after the refill", spills_start, refills_start);
    for (int s = 0; s < SHARDS; s++) begin
      kind = "partial";
      if (s < 4)
        kind = "whole";
      reg_expect(REG_SPILLS + 12'(32 * s), spills_start[s] + 32'(s < 4), 32'hFFFF_FFFF,
                 $sformatf("SPILLS[%0d] after a %s refill", s, kind));
      reg_expect(REG_REFILLS + 12'(32 * s), refills_start[s] + 1, 32'hFFFF_FFFF,
                 $sformatf("REFILLS[%0d] after a %s refill", s, kind));
      reg_expect(REG_OCCUPANCY + 12'(32 * s), 32'(pending[s].size()), 32'h3FF, $sformatf("OCCUPANCY[%0d] after the refill", s));
    end
    drain(8000, 1'b0);
    set_marks(HIGH_RESET, LOW_RESET);
    check_registers(1'b1);
  endtask

  // Store a block at lane 14 and 30 later blocks, so that one slot is free, and fill the sorter to 43 entries
  // between them. Once the early entries leave, the block is refilled partially, and its third entry takes the
  // sorter over the high mark of 45. The copy takes the last free slot, and the merge, whose entries all lie
  // ahead of the keep line, must then stop when the sorter reaches D - 16 with 11 entries left in the slot. With
  // no slot free the shard then refuses inserts, and the rest is refilled whole when the merged entries leave.
  task automatic room_after_last_slot();
    logic [19:0] base;
    logic [31:0] spills_start [SHARDS];
    logic [31:0] refills_start [SHARDS];
    logic [31:0] held_start [SHARDS];

    phase("full: a spill takes the last free slot during a partial refill");
    set_marks(29, 1);
    tick_mode = TICK_OFF;
    all_ready(READY_HIGH);
    base = tn_model;
    for (int s = 0; s < SHARDS; s++) begin
      read_counter(REG_SPILLS, s, spills_start[s]);
      read_counter(REG_REFILLS, s, refills_start[s]);
    end

    // Spill the block behind 14 early entries, so that its first entry stands in lane 14
    for (int i = 0; i < 14; i++)
      for (int s = 0; s < SHARDS; s++)
        insert_at(s, base + 20'd10 + 20'(i));
    for (int j = 0; j < BLOCK; j++)
      for (int s = 0; s < SHARDS; s++)
        insert_at(s, base + 20'd100 + 20'(j));
    wait_inserts(400);
    wait_cycles(depth + 40);
    tick_to(base + 20'd21);
    wait_cycles(40);

    // Spill the later blocks one at a time
    set_marks(17, 1);
    for (int k = 1; k < SLOTS - 1; k++) begin
      for (int i = 0; i < BLOCK; i++)
        for (int s = 0; s < SHARDS; s++)
          insert_at(s, base + 20'd3000 + 20'(BLOCK * k) + 20'(i));
      wait_inserts(400);
      wait_cycles(depth + 40);
    end

    // Fill the sorter between the blocks
    set_marks(45, 1);
    for (int i = 0; i < depth - 5; i++)
      for (int s = 0; s < SHARDS; s++)
        insert_at(s, base + 20'd200 + 20'(i));
    wait_inserts(800);
    wait_cycles(depth + 40);
    show_counts("with one slot free", spills_start, refills_start);
    for (int s = 0; s < SHARDS; s++)
      reg_expect(REG_SPILLS + 12'(32 * s), spills_start[s] + 32'(SLOTS - 1), 32'hFFFF_FFFF, $sformatf("SPILLS[%0d] with one slot free", s));

    // Release the last early entries
    tick_to(base + 20'd23);
    wait_cycles(depth + 100);
    show_counts("after the partial refill", spills_start, refills_start);
    for (int s = 0; s < SHARDS; s++) begin
      reg_expect(REG_SPILLS + 12'(32 * s), spills_start[s] + 32'(SLOTS), 32'hFFFF_FFFF, $sformatf("SPILLS[%0d] after the partial refill", s));
      reg_expect(REG_REFILLS + 12'(32 * s), refills_start[s] + 1, 32'hFFFF_FFFF, $sformatf("REFILLS[%0d] after the partial refill", s));
      reg_expect(REG_OCCUPANCY + 12'(32 * s), 32'(pending[s].size()), 32'h3FF, $sformatf("OCCUPANCY[%0d] after the partial refill", s));
      read_counter(REG_OCCUPANCY, s, held_start[s]);
    end

    // Offer more inserts, which only the insert buffer may take
    for (int i = 0; i < 8; i++)
      for (int s = 0; s < SHARDS; s++)
        insert_at(s, base + 20'd2500 + 20'(i));
    wait_inserts(400);
    wait_cycles(100);
    show_counts("after eight more inserts", spills_start, refills_start);
    for (int s = 0; s < SHARDS; s++)
      reg_expect(REG_OCCUPANCY + 12'(32 * s), held_start[s] + 32'(INSERT_BUFFER), 32'h3FF,
                 $sformatf("OCCUPANCY[%0d] with the sorter at D - 16 and no slot free", s));

    // Release the merged entries, so that the rest of the block is refilled
    tick_to(base + 20'd150);
    wait_cycles(depth + 100);
    show_counts("after the rest of the block", spills_start, refills_start);
    for (int s = 0; s < SHARDS; s++)
      reg_expect(REG_REFILLS + 12'(32 * s), refills_start[s] + 2, 32'hFFFF_FFFF, $sformatf("REFILLS[%0d] after the rest of the block", s));
    drain(12000, 1'b0);
    set_marks(HIGH_RESET, LOW_RESET);
    check_registers(1'b1);
  endtask

  // Send shard 3 inserts with a few deadlines near the largest lead mixed in. Its partial refills stop ahead of
  // those entries and leave a few of them in each slot, until the slots run short. Then fill it with time
  // stopped, so that only a compaction can refill a block. The shard must go on taking inserts while it compacts
  // its small blocks, and hold at least 320 entries before it refuses one. A core reset then clears it.
  task automatic compaction();
    logic [31:0] spills_start [SHARDS];
    logic [31:0] refills_start [SHARDS];
    logic [31:0] refills;
    logic [31:0] held;
    int n;

    phase("full: shard 3 takes inserts with deadlines near the largest lead mixed in");
    set_marks(HIGH_RESET, 1);
    tick_mode = TICK_ALWAYS;
    all_ready(READY_HIGH);
    for (int s = 0; s < SHARDS; s++) begin
      read_counter(REG_SPILLS, s, spills_start[s]);
      read_counter(REG_REFILLS, s, refills_start[s]);
    end
    gen_mask = 8'h08;
    gen_lead_lo = 0;
    gen_lead_hi = 400;
    gen_far_pct = 10;
    gen_quantum = '0;
    gen_pct = 100;
    gen_on = 1'b1;
    wait_cycles(3000);
    stop_traffic();
    gen_far_pct = 0;
    show_counts("after the traffic", spills_start, refills_start);

    phase("full: fill shard 3 with time stopped");
    tick_mode = TICK_OFF;
    wait_cycles(100);
    read_counter(REG_REFILLS, 3, refills_start[3]);
    gen_lead_lo = 1000;
    gen_lead_hi = 3000;
    gen_on = 1'b1;
    n = 0;
    while (ready_low_run < 400 && n < 8000) begin
      wait_cycles(1);
      n++;
    end
    gen_on = 1'b0;
    show_counts("when full", spills_start, refills_start);
    read_counter(REG_REFILLS, 3, refills);
    read_counter(REG_OCCUPANCY, 3, held);
    if (ready_low_run < 400)
      fail("insert_ready did not stay low with shard 3 full");
    if (held[9:0] < 10'(depth - BLOCK + SLOTS * 9 + INSERT_BUFFER) || held[9:0] > 10'(capacity + INSERT_BUFFER))
      fail($sformatf("shard 3 refuses inserts holding %0d entries, expected %0d to %0d", held[9:0],
                     depth - BLOCK + SLOTS * 9 + INSERT_BUFFER, capacity + INSERT_BUFFER));
    if (refills == refills_start[3])
      fail("shard 3 compacted no block while it filled");
    $display("shard 3 full with %0d entries after %0d compactions", held[9:0], refills - refills_start[3]);
    core_reset(reset_core_min());
    wait_core_live();
    wait_marks_sent();
    gen_mask = 8'hFF;
    check_registers(1'b1);
  endtask

  // Fill every slot a block at a time, the given slot with the earliest block, and the sorter with high - 15
  // early entries and as many later ones as it takes with no slot free (31 in all), all between that block
  // and the others. The early entries then leave one tick at a time, each but the last making room for one
  // more later insert. Once they have gone, the earliest block must be refilled and leave before the later
  // entries. At high mark 17 its refill starts with a spill due and no slot free, so the spill must wait for
  // the refill to end. At 31 the sorter keeps more than 16 entries while the early ones leave.
  task automatic earliest_block(int slot, int high);
    logic [19:0] base;
    logic [19:0] first;
    logic [31:0] spills_start [SHARDS];
    int early;
    int later;

    phase($sformatf("full: every slot in use, the earliest block in slot %0d, high mark %0d", slot, high));
    set_marks(high, 1);
    tick_mode = TICK_OFF;
    all_ready(READY_HIGH);
    for (int s = 0; s < SHARDS; s++)
      read_counter(REG_SPILLS, s, spills_start[s]);
    base = tn_model;
    early = high + 1 - BLOCK;
    later = depth - BLOCK - 1 - early;

    // Place the early entries
    for (int i = 0; i < early; i++)
      for (int s = 0; s < SHARDS; s++)
        insert_at(s, base + 20'd100 + 20'(i));
    wait_inserts(400);
    wait_cycles(depth + 20);

    // Spill one block at a time, so that each takes the lowest free slot
    for (int k = 0; k < SLOTS; k++) begin
      first = (k == slot) ? base + 20'd1000 : base + 20'd3000 + 20'(BLOCK * k);
      for (int i = 0; i < BLOCK; i++)
        for (int s = 0; s < SHARDS; s++)
          insert_at(s, first + 20'(i));
      wait_inserts(400);
      wait_cycles(depth + 40);
    end

    // Fill the sorter
    for (int i = 0; i < later; i++)
      for (int s = 0; s < SHARDS; s++)
        insert_at(s, base + 20'd2000 + 20'(i));
    wait_inserts(400);
    wait_cycles(depth + 40);
    for (int s = 0; s < SHARDS; s++) begin
      reg_expect(REG_OCCUPANCY + 12'(32 * s), 32'(depth - BLOCK - 1 + SLOTS * BLOCK), 32'h3FF, $sformatf("OCCUPANCY[%0d] with every slot in use", s));
      reg_expect(REG_SPILLS + 12'(32 * s), spills_start[s] + SLOTS, 32'hFFFF_FFFF, $sformatf("SPILLS[%0d] with every slot in use", s));
    end

    // Release the early entries
    tick_to(base + 20'd99);
    for (int i = 0; i < early; i++) begin
      tick_by(1);
      if (i < early - 1)
        for (int s = 0; s < SHARDS; s++)
          insert_at(s, base + 20'd2000 + 20'(later + i));
      wait_inserts(400);
      wait_cycles(depth + 40);
    end
    drain(12000, 1'b0);
    set_marks(HIGH_RESET, LOW_RESET);
    check_registers(1'b1);
  endtask

  task automatic test_equal();
    logic [19:0] base;

    phase("equal: many entries with one deadline, time stopped");
    tick_mode = TICK_OFF;
    all_ready(READY_HIGH);
    base = tn_model + 20'd200;
    for (int i = 0; i < 40; i++)
      insert_at(1, base);
    for (int i = 0; i < 60; i++)
      insert_at(2, base - 20'd1 + 20'(test_rand(3)));
    for (int i = 0; i < 43; i++)
      insert_at(3, base);
    for (int i = 0; i < 90; i++)
      insert_at(4, base + 20'(test_rand(2)));
    for (int i = 0; i < 40; i++)
      insert_at(6, base + 20'((i % 2) * 5));
    wait_inserts(2000);
    wait_cycles(200);
    reg_expect(REG_SPILLS + 12'(32 * 3), 32'h1, 32'hFFFF_FFFF, "SPILLS[3] after 43 equal inserts");

    phase("equal: time stops at the common deadline, heads equal to blocks");
    tick_to(base - 20'd2);
    wait_cycles(20);
    if (pending[1].size() != 40 || pending[3].size() != 43)
      fail("entries left before their deadline");
    tick_by(2);
    wait_cycles(300);
    if (pending[1].size() != 0 || pending[3].size() != 0)
      fail($sformatf("equal deadlines stalled: %0d and %0d entries left in shards 1 and 3", pending[1].size(), pending[3].size()));
    tick_by(1);
    wait_cycles(300);
    if (pending[2].size() != 0 || pending[4].size() != 0)
      fail("equal deadlines stalled in shards 2 and 4");
    drain(2000, 1'b0);
    check_registers(1'b1);

    phase("equal: traffic with deadlines on a coarse grid");
    tick_mode = TICK_ALWAYS;
    gen_mask = 8'hFF;
    gen_lead_lo = 64;
    gen_lead_hi = 1200;
    gen_pct = 100;
    gen_quantum = 20'h3F;
    gen_on = 1'b1;
    wait_cycles(3000);
    gen_quantum = '0;
    drain(4000, 1'b0);
    check_registers(1'b1);
  endtask

  task automatic test_window();
    logic [19:0] start;
    logic [19:0] head;
    logic [19:0] other;

    // Several entries share each stalled deadline, so the head left in the sorter has it
    // however many entries the release buffers take.
    phase("window: inserts at the window edges, time stopped");
    tick_mode = TICK_OFF;
    all_ready(READY_HIGH);
    ready_mode[2] = READY_LOW;
    ready_mode[4] = READY_LOW;
    start = tn_model;
    head = start - LATE_LIMIT + 20'd100;
    other = start - LATE_LIMIT + 20'd110;
    for (int i = 0; i < 8; i++)
      insert_at(2, head);
    for (int i = 1; i <= 10; i++)
      insert_at(2, head + 20'(i));
    for (int i = 0; i < 8; i++)
      insert_at(4, other);
    for (int i = 1; i <= 6; i++)
      insert_at(4, other + 20'(i));
    insert_ahead(3, LEAD_LIMIT);
    insert_ahead(3, LEAD_LIMIT + 20'd1);
    insert_ahead(3, 20'h7_FFFF);
    insert_ahead(0, 20'd0 - (LATE_LIMIT - 20'd2));
    insert_ahead(1, 20'd0 - (LATE_LIMIT - 20'd3));
    insert_ahead(5, 20'd0 - LATE_LIMIT);
    insert_ahead(6, 20'd0 - (LATE_LIMIT + 20'd1));
    insert_ahead(7, 20'h8_0000);
    wait_inserts(200);
    wait_cycles(60);
    exp_late[0] = 1;
    exp_late[5] = 1;
    exp_late[6] = 1;
    exp_late[7] = 1;
    for (int s = 0; s < SHARDS; s++)
      if (s != 2 && s != 3 && s != 4 && pending[s].size() != 0)
        fail($sformatf("shard %0d kept a due entry", s));
    if (exp_window != 4)
      fail($sformatf("model counts %0d clamps, expected 4", exp_window));
    check_registers(1'b1);

    phase("window: stalled heads approach the lateness limit");
    tick_by(97);
    wait_cycles(8);
    check_registers(1'b0);
    tick_by(1);
    wait_cycles(8);
    exp_late[2] = 1;
    check_registers(1'b0);
    tick_by(2);
    wait_cycles(8);
    check_registers(1'b0);

    phase("window: insert at the largest lead against a head at the lateness limit");
    insert_ahead(2, LEAD_LIMIT);
    insert_ahead(2, LEAD_LIMIT + 20'd1);
    insert_ahead(2, 20'd3);
    wait_inserts(100);
    wait_cycles(30);
    ready_mode[2] = READY_HIGH;
    wait_cycles(60);
    if (pending[2].size() != 3)
      fail($sformatf("shard 2 holds %0d entries after releasing its late ones, expected 3", pending[2].size()));

    phase("window: stall past the lateness limit");
    tick_by(8);
    exp_late[4] = 1;
    wait_cycles(8);
    check_registers(1'b0);
    order_free[4] = 1'b1;
    tick_by(12);
    insert_ahead(4, 20'd0 - 20'd2);
    insert_ahead(4, 20'd0);
    wait_inserts(100);
    wait_cycles(20);
    ready_mode[4] = READY_HIGH;
    wait_cycles(80);
    if (pending[4].size() != 0)
      fail("shard 4 kept entries after its stall");
    order_free[4] = 1'b0;
    check_registers(1'b1);

    phase("window: run the time base until the largest leads are due");
    tick_mode = TICK_ALWAYS;
    gen_mask = 8'hFF;
    gen_lead_lo = 0;
    gen_lead_hi = 2000;
    gen_quantum = '0;
    gen_pct = 1;
    gen_on = 1'b1;
    while (pending[2].size() + pending[3].size() > 0 && cycle < 300000)
      wait_cycles(1000);
    drain(4000, 1'b0);
    check_registers(1'b1);

    // The drain after such a stall is the late test's. A core reset clears these shards instead.
    phase("window: every port stalled past the late event with blocks stored");
    late_stall(60, 200, 2);
    core_reset(reset_core_min());
    wait_core_live();
    wait_marks_sent();
    check_registers(1'b1);
  endtask

  task automatic test_marks();
    int cases [12][2];
    int high;
    int low;
    int clamped_high;
    int clamped_low;
    int s;
    logic [19:0] base;
    logic [31:0] spills_start [SHARDS];
    logic [31:0] refills_start [SHARDS];
    logic [31:0] spills;
    logic [31:0] refills;

    phase("marks: writes outside the range are clamped");
    cases = '{'{0, 0}, '{63, 63}, '{5, 10}, '{60, 5}, '{40, 30}, '{17, 1}, '{46, 30}, '{45, 30},
              '{20, 5}, '{63, 0}, '{0, 31}, '{32, 8}};
    for (int i = 0; i < 12; i++) begin
      high = cases[i][0];
      low = cases[i][1];
      clamp_marks(high, low, clamped_high, clamped_low);
      reg_write(REG_WATER, {16'hFFFF, 2'b11, 6'(low), 2'b11, 6'(high)});
      reg_expect(REG_WATER, {18'h0, 6'(clamped_low), 2'b00, 6'(clamped_high)}, 32'h3F3F,
                 $sformatf("WATER after writing high %0d low %0d", high, low));
      water_high = clamped_high;
      water_low = clamped_low;
    end
    wait_marks_sent();

    s = 0;
    for (int m = 0; m < 3; m++) begin
      if (m == 0) begin
        high = 17;
        low = 1;
      end else if (m == 1) begin
        high = depth - 2;
        low = depth - 18;
      end else begin
        high = depth - 2;
        low = 1;
      end
      phase($sformatf("marks: high %0d low %0d on shard %0d", high, low, s));
      set_marks(high, low);
      tick_mode = TICK_OFF;
      probe_high_mark(s, high, base);
      probe_low_mark(s, high, low, base);
      drain(2000, 1'b0);
      s++;

      phase($sformatf("marks: traffic at high %0d low %0d", high, low));
      for (int k = 0; k < SHARDS; k++) begin
        read_counter(REG_SPILLS, k, spills_start[k]);
        read_counter(REG_REFILLS, k, refills_start[k]);
      end
      tick_mode = TICK_ALWAYS;
      ready_pct = 90;
      all_ready(READY_RANDOM);
      random_traffic(2500, 0, 1500, 100);
      drain(4000, 1'b1);
      for (int k = 0; k < SHARDS; k++) begin
        read_counter(REG_SPILLS, k, spills);
        read_counter(REG_REFILLS, k, refills);
        if (spills == spills_start[k] || refills == refills_start[k])
          fail($sformatf("shard %0d did not spill and refill at high %0d low %0d", k, high, low));
      end
      check_registers(1'b1);
    end

    phase("marks: a write while traffic runs");
    tick_mode = TICK_ALWAYS;
    gen_on = 1'b1;
    set_marks(24, 6);
    wait_cycles(500);
    set_marks(HIGH_RESET, LOW_RESET);
    wait_cycles(500);
    drain(4000, 1'b0);
    check_registers(1'b1);
  endtask

  task automatic test_resets();
    logic [19:0] base;
    logic [31:0] data;
    logic error;
    logic aborted;
    int waits;

    phase("resets: traffic before a core reset");
    set_marks(20, 3);
    tick_mode = TICK_ALWAYS;
    ready_pct = 80;
    all_ready(READY_RANDOM);
    random_traffic(2500, 0, 2000, 100);

    phase("resets: core reset alone in mid-traffic, insert in the first cycle after");
    core_reset_left = 24;
    wait (!core_rst_n);
    wait (core_rst_n);
    ahb_access(REG_TIME, 1'b0, 32'h0, 3'b010, data, error, waits, aborted);
    $display("TIME read right after the core reset: %s, %05h", error ? "ERROR" : "OKAY", data[19:0]);
    wait_cycles(10);
    if (resets_seen < 2)
      fail("core reset not seen");
    if (exp_inserts.sum() == 0)
      fail("no insert taken after the core reset");
    wait_cycles(1500);
    drain(6000, 1'b0);
    check_registers(1'b1);
    reg_expect(REG_WATER, {18'h0, 6'd3, 2'b00, 6'd20}, 32'h3F3F, "WATER after a core reset");
    tick_mode = TICK_OFF;
    probe_high_mark(1, 20, base);
    drain(2000, 1'b0);

    phase("resets: fabric reset alone in mid-traffic, AHB read in the first cycle after");
    tick_mode = TICK_ALWAYS;
    all_ready(READY_RANDOM);
    random_traffic(1500, 0, 2000, 100);
    fork
      fabric_reset(reset_hclk_min() + 2);
      begin
        wait_hclk(2);
        ahb_access(REG_WATER, 1'b0, 32'h0, 3'b010, data, error, waits, aborted);
      end
    join
    if (aborted || error || waits != 0 || data[13:0] != {6'(LOW_RESET), 2'b00, 6'(HIGH_RESET)})
      fail($sformatf("WATER in the first cycle after a fabric reset: %s, %0d waits, %08h",
                     error ? "ERROR" : "OKAY", waits, data));
    water_high = HIGH_RESET;
    water_low = LOW_RESET;
    wait_cycles(1500);
    wait_marks_sent();
    drain(6000, 1'b0);
    check_registers(1'b1);
    tick_mode = TICK_OFF;
    probe_high_mark(2, HIGH_RESET, base);
    probe_low_mark(2, HIGH_RESET, LOW_RESET, base);
    drain(2000, 1'b0);

    phase("resets: both resets together in mid-traffic");
    set_marks(30, 10);
    tick_mode = TICK_ALWAYS;
    all_ready(READY_RANDOM);
    random_traffic(1500, 0, 2000, 100);
    fork
      core_reset(20);
      fabric_reset(10);
    join
    reg_expect(REG_WATER, {18'h0, 6'(LOW_RESET), 2'b00, 6'(HIGH_RESET)}, 32'h3F3F, "WATER after both resets");
    water_high = HIGH_RESET;
    water_low = LOW_RESET;
    wait_cycles(1500);
    drain(6000, 1'b0);
    check_registers(1'b1);
    tick_mode = TICK_OFF;
    probe_high_mark(3, HIGH_RESET, base);
    drain(2000, 1'b0);

    phase("resets: outputs at both edges of a core reset, every port holding an offer");
    tick_mode = TICK_OFF;
    all_ready(READY_LOW);
    for (int s = 0; s < SHARDS; s++)
      insert_at(s, tn_model - 20'd1);
    wait_inserts(100);
    wait_cycles(40);
    edge_valid = 8'hFF;
    edge_check = 1'b1;
    core_reset(reset_core_min());
    edge_check = 1'b0;
    wait_core_live();
    all_ready(READY_HIGH);
    wait_cycles(20);
    check_registers(1'b1);
  endtask

  task automatic test_minreset();
    int core_cycles;
    int hclk_cycles;
    logic [19:0] base;
    logic [31:0] data;
    logic [31:0] value;
    logic error;
    logic aborted;
    int waits;
    int s;

    core_cycles = reset_core_min();
    hclk_cycles = reset_hclk_min();
    phase($sformatf("minreset: resets of %0d core and %0d hclk cycles from a random start", core_cycles, hclk_cycles));
    reg_expect(REG_STATUS, 32'h0, 32'h3, "STATUS after the first reset");
    tick_mode = TICK_ALWAYS;
    ready_pct = 80;
    all_ready(READY_RANDOM);
    random_traffic(800, 0, 1000, 100);
    core_reset(core_cycles);
    wait_cycles(600);
    fabric_reset(hclk_cycles);
    wait_cycles(600);
    for (int i = 0; i < 4; i++) begin
      fork
        core_reset(core_cycles);
        begin
          wait_cycles(i * 3);
          fabric_reset(hclk_cycles);
        end
      join
      wait_cycles(300);
    end
    drain(4000, 1'b0);
    check_registers(1'b1);
    reg_expect(REG_WATER, {18'h0, 6'(LOW_RESET), 2'b00, 6'(HIGH_RESET)}, 32'h3F3F, "WATER after the resets");

    phase("minreset: core reset in each cycle of a water-mark handshake");
    tick_mode = TICK_OFF;
    for (int i = 0; i < 18; i++) begin
      s = i % SHARDS;
      reg_write(REG_WATER, {18'h0, 6'd1, 2'b00, 6'd17});
      wait_cycles(i);
      core_reset(core_cycles);
      wait_core_live();
      wait_marks_sent();
      reg_expect(REG_WATER, {18'h0, 6'd1, 2'b00, 6'd17}, 32'h3F3F, "WATER after a core reset in its handshake");
      probe_high_mark(s, 17, base);
      drain(400, 1'b0);
      reg_write(REG_WATER, {18'h0, 6'(LOW_RESET), 2'b00, 6'(HIGH_RESET)});
      wait_marks_sent();
    end

    phase("minreset: fabric reset in each cycle of a water-mark handshake");
    for (int i = 0; i < 10; i++) begin
      s = i % SHARDS;
      reg_write(REG_WATER, {18'h0, 6'd1, 2'b00, 6'd17});
      wait_hclk(i);
      fabric_reset(hclk_cycles);
      wait_hclk(4);
      reg_expect(REG_WATER, {18'h0, 6'(LOW_RESET), 2'b00, 6'(HIGH_RESET)}, 32'h3F3F, "WATER after a fabric reset in its handshake");
      wait_marks_sent();
      probe_high_mark(s, HIGH_RESET, base);
      drain(400, 1'b0);
    end

    phase("minreset: core reset in each cycle of a counter snapshot");
    for (int i = 0; i < 12; i++) begin
      s = i % SHARDS;
      for (int k = 0; k <= i; k++)
        insert_ahead(s, 20'd500);
      wait_inserts(100);
      wait_cycles(20);
      value = 32'(exp_inserts[s]);
      fork
        ahb_access(REG_INSERTS + 12'(32 * s), 1'b0, 32'h0, 3'b010, data, error, waits, aborted);
        begin
          wait (ahb_launched);
          wait_hclk(i);
          core_reset_left = core_cycles;
        end
      join
      if (aborted || (!error && data != value))
        fail($sformatf("INSERTS[%0d] read with a core reset %0d hclk into it: %s %08h, expected ERROR or %08h",
                       s, i, aborted ? "no end" : "OKAY", data, value));
      wait_cycles(core_cycles + 4);
      wait_core_live();
      wait_hclk(6);
      reg_expect(REG_INSERTS + 12'(32 * s), 32'(exp_inserts[s]), 32'hFFFF_FFFF, "INSERTS after a core reset");
    end

    phase("minreset: fabric reset in each cycle of a counter snapshot");
    for (int i = 0; i < 12; i++) begin
      s = i % SHARDS;
      insert_ahead(s, 20'd500);
      wait_inserts(100);
      wait_cycles(20);
      fork
        ahb_access(REG_INSERTS + 12'(32 * s), 1'b0, 32'h0, 3'b010, data, error, waits, aborted);
        begin
          wait (ahb_launched);
          wait_hclk(i);
          fabric_reset_left = hclk_cycles;
        end
      join
      wait_hclk(hclk_cycles + 4);
      for (int k = 0; k < SHARDS; k++)
        reg_expect(REG_INSERTS + 12'(32 * k), 32'(exp_inserts[k]), 32'hFFFF_FFFF,
                   $sformatf("INSERTS[%0d] after a fabric reset in a snapshot", k));
    end
    wait_marks_sent();
    drain(2000, 1'b0);
    check_registers(1'b1);
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    logic error;
    logic aborted;
    int waits;
    logic [19:0] base;
    logic [11:0] unmapped [6];
    logic [11:0] core_regs [9];
    int rise_hcycle;

    phase("ahb: identity, unmapped addresses, read-only writes, low address bits, sizes");
    unmapped = '{12'h018, 12'h0FC, 12'h118, 12'h11C, 12'h200, 12'hFFC};
    for (int i = 0; i < 6; i++)
      reg_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, $sformatf("unmapped %03h", unmapped[i]));
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_expect(REG_ID, {ID_BASE, 8'(depth)}, 32'hFFFF_FFFF, "ID after a write");
    reg_write(REG_INSERTS, 32'h1234_5678);
    reg_write(REG_TIME, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(12'h018, 32'hFFFF_FFFF);
    reg_expect(12'h018, 32'h0, 32'hFFFF_FFFF, "unmapped 018 after a write");
    reg_expect(REG_ID | 12'h3, {ID_BASE, 8'(depth)}, 32'hFFFF_FFFF, "ID with low address bits set");
    for (int size = 0; size < 3; size++) begin
      ahb_access(REG_ID, 1'b0, 32'h0, 3'(size), data, error, waits, aborted);
      if (error || aborted || data != {ID_BASE, 8'(depth)})
        fail($sformatf("ID read with hsize %0d: %08h", size, data));
    end
    ahb_access(REG_WATER | 12'h2, 1'b1, {18'h0, 6'd5, 2'b00, 6'd25}, 3'b000, data, error, waits, aborted);
    reg_expect(REG_WATER, {18'h0, 6'd5, 2'b00, 6'd25}, 32'h3F3F, "WATER after a byte-sized write");
    wait_marks_sent();
    set_marks(HIGH_RESET, LOW_RESET);
    check_registers(1'b1);

    phase("ahb: accesses during a core reset");
    tick_mode = TICK_ALWAYS;
    all_ready(READY_HIGH);
    random_traffic(500, 0, 300, 50);
    core_regs = '{REG_ERROR, REG_TIME, REG_WINDOW_COUNT, REG_INSERTS, REG_RELEASES + 12'h20, REG_SPILLS + 12'h40,
                  REG_REFILLS + 12'h60, REG_OCCUPANCY + 12'hC0, REG_LATE_COUNT + 12'hE0};
    core_reset_left = 200;
    wait_hclk(12);
    reg_expect(REG_STATUS, 32'h1, 32'h1, "STATUS during a core reset");
    for (int i = 0; i < 9; i++) begin
      ahb_access(core_regs[i], 1'b0, 32'h0, 3'b010, data, error, waits, aborted);
      if (aborted || !error || waits != 1)
        fail($sformatf("read of core register %03h during a core reset: %s after %0d waits, expected a two-cycle ERROR",
                       core_regs[i], error ? "ERROR" : "OKAY", waits));
    end
    reg_expect(REG_ID, {ID_BASE, 8'(depth)}, 32'hFFFF_FFFF, "ID during a core reset");
    reg_expect(12'h118, 32'h0, 32'hFFFF_FFFF, "unmapped 118 during a core reset");
    set_marks_during_reset(25, 4);
    reg_expect(REG_STATUS, 32'h1, 32'h1, "STATUS at the end of a core reset");
    wait (core_rst_n);
    wait_core_live();
    wait_marks_sent();
    reg_expect(REG_STATUS, 32'h0, 32'h3, "STATUS after a core reset");
    drain(2000, 1'b0);
    check_registers(1'b1);
    probe_high_mark(6, 25, base);
    drain(2000, 1'b0);

    phase("ahb: counter reads while traffic runs");
    tick_mode = TICK_ALWAYS;
    ready_pct = 70;
    all_ready(READY_RANDOM);
    random_traffic(10, 0, 1500, 100);
    for (int i = 0; i < 40; i++) begin
      reg_read(core_regs[test_rand(9)], data);
      reg_read(REG_WATER, data);
      if (data[13:0] != {6'd4, 2'b00, 6'd25})
        fail($sformatf("WATER reads %08h while traffic runs", data));
    end
    drain(4000, 1'b1);
    check_registers(1'b1);

    phase("ahb: a core reset that starts during a counter read");
    ahb_access(REG_RELEASES, 1'b0, 32'h0, 3'b010, data, error, waits, aborted);
    fork
      ahb_access(REG_RELEASES, 1'b0, 32'h0, 3'b010, data, error, waits, aborted);
      begin
        wait (ahb_launched);
        core_reset_left = 40;
      end
    join
    if (aborted || !error)
      fail($sformatf("counter read as a core reset starts: %s %08h, expected ERROR", aborted ? "no end" : "OKAY", data));
    wait_core_live();
    wait_hclk(8);
    check_registers(1'b1);

    // Read TIME a few hclk cycles after a core reset that cut a counter read short, one delay per pass, so that
    // one read lands in the first cycle in which the fabric sees the core again. An OKAY answer gives the time
    // base at some cycle of the read, never the counter of the aborted one.
    phase("ahb: TIME read just after a core reset that cut a counter read short");
    tick_mode = TICK_ALWAYS;
    all_ready(READY_HIGH);
    for (int i = 0; i < 28; i++) begin
      fork
        ahb_access(REG_RELEASES + 12'(32 * (i % SHARDS)), 1'b0, 32'h0, 3'b010, data, error, waits, aborted);
        begin
          wait (ahb_launched);
          core_reset_left = reset_core_min() + i / 7;
        end
      join
      if (aborted || !error)
        fail($sformatf("counter read as a core reset starts: %s %08h, expected ERROR", aborted ? "no end" : "OKAY", data));
      wait (core_rst_n);
      rise_hcycle = hcycle;
      wait_hclk(i % 7);
      ahb_access(REG_TIME, 1'b0, 32'h0, 3'b010, data, error, waits, aborted);
      if (aborted)
        fail("TIME read after a core reset did not complete");
      else if (!error && (data[19:0] < tn_at(ahb_launch_cycle - 1) || data[19:0] > tn_at(ahb_done_cycle - 1)))
        fail($sformatf("TIME read after a core reset gives %05h, outside the time base %05h to %05h of its transfer",
                       data[19:0], tn_at(ahb_launch_cycle - 1), tn_at(ahb_done_cycle - 1)));
      wait_cycles(10);
    end
    tick_mode = TICK_OFF;
    wait_cycles(20);
    check_registers(1'b1);
  endtask

  // Write WATER while the core is in reset: stored at once, sent when the reset ends
  task automatic set_marks_during_reset(int high, int low);
    int clamped_high;
    int clamped_low;
    clamp_marks(high, low, clamped_high, clamped_low);
    reg_write(REG_WATER, {18'h0, 6'(low), 2'b00, 6'(high)});
    water_high = clamped_high;
    water_low = clamped_low;
    reg_expect(REG_WATER, {18'h0, 6'(clamped_low), 2'b00, 6'(clamped_high)}, 32'h3F3F, "WATER written during a core reset");
  endtask

  task automatic test_review();
    int n;
    int fill;
    int run;
    logic [19:0] base;
    logic [31:0] spills_before;
    logic [31:0] refills_before;

    phase("review: releases while an earlier entry travels");
    tick_mode = TICK_OFF;
    all_ready(READY_HIGH);
    for (int offset = 0; offset < 8; offset++) begin
      base = tn_model + 20'd30;
      insert_at(1, base);
      insert_at(1, base + 20'd20);
      insert_at(1, base + 20'd30);
      for (int i = 0; i < 30; i++)
        insert_at(1, base + 20'd40 + 20'(i));
      wait_inserts(200);
      wait_cycles(60);
      tick_to(base - 20'd1);
      insert_at(1, base + 20'd10);
      wait_cycles(offset);
      tick_by(1);
      tick_to(base + 20'd80);
      wait_cycles(60);
      if (pending[1].size() != 0)
        fail("shard 1 kept entries after its deadlines");
    end
    for (int i = 0; i < 40; i++)
      insert_at(2, tn_model + 20'd60 + 20'(i));
    wait_inserts(200);
    wait_cycles(80);
    tick_mode = TICK_ALWAYS;
    gen_mask = 8'h04;
    gen_lead_lo = 0;
    gen_lead_hi = 6;
    gen_quantum = '0;
    gen_pct = 50;
    gen_on = 1'b1;
    wait_cycles(400);
    drain(2000, 1'b0);

    phase("review: back-to-back refills");
    for (int m = 0; m < 2; m++) begin
      if (m == 1)
        set_marks(depth - 2, depth - 18);
      tick_mode = TICK_OFF;
      base = tn_model + 20'd20;
      for (int i = 0; i < 400; i++)
        insert_at(3 + m, base + 20'(test_rand(420)));
      wait_inserts(3000);
      wait_cycles(100);
      drain(3000, 1'b0);
    end
    set_marks(HIGH_RESET, LOW_RESET);
    check_registers(1'b1);

    phase("review: spills with entries travelling in the tail");
    tick_mode = TICK_OFF;
    base = tn_model + 20'd20;
    for (int i = 0; i < 300; i++)
      insert_at(5, base + 20'(2 * i + test_rand(5)));
    wait_inserts(3000);
    for (int i = 0; i < 200; i++)
      insert_at(5, base + 20'(600 - 3 * i + test_rand(7)));
    wait_inserts(3000);
    wait_cycles(100);
    drain(3000, 1'b0);
    check_registers(1'b1);

    phase("review: highest high mark with the head blocked by a stored block");
    set_marks(depth - 2, 1);
    tick_mode = TICK_OFF;
    base = tn_model + 20'd10;
    read_counter(REG_SPILLS, 6, spills_before);
    read_counter(REG_REFILLS, 6, refills_before);
    for (int i = 0; i <= depth - 2; i++)
      insert_at(6, base + 20'd100 + 20'(i));
    wait_inserts(200);
    wait_cycles(depth + 60);
    for (int i = 0; i < depth - 2 - (depth - 2 + 1 - BLOCK); i++)
      insert_at(6, base + 20'd300 + 20'(i));
    wait_inserts(200);
    wait_cycles(depth + 60);
    reg_expect(REG_SPILLS + 12'(32 * 6), spills_before + 1, 32'hFFFF_FFFF, "SPILLS[6] with the sorter at the high mark");
    tick_to(base + 20'd99);
    for (int i = 0; i < depth - 1 - BLOCK; i++) begin
      tick_by(1);
      wait_cycles(8);
      insert_at(6, base + 20'd300 + 20'(BLOCK - 1) + 20'(i));
      wait_inserts(100);
      wait_cycles(depth + 10);
    end
    wait_cycles(100);
    reg_expect(REG_SPILLS + 12'(32 * 6), spills_before + 2, 32'hFFFF_FFFF, "SPILLS[6] after a spill before a refill");
    reg_expect(REG_REFILLS + 12'(32 * 6), refills_before + 1, 32'hFFFF_FFFF, "REFILLS[6] after a spill before a refill");
    drain(2000, 1'b0);
    check_registers(1'b1);

    // Spill two blocks back to back by lowering the high mark under a full sorter, then insert an entry later
    // than the second block and open the port, at a delay that the sweep moves across the second copy
    phase("review: an insert later than a block that the tree does not show yet");
    for (int delay = 0; delay < 40; delay++) begin
      set_marks(depth - 2, 1);
      tick_mode = TICK_OFF;
      ready_mode[1] = READY_LOW;
      base = tn_model - 20'd300;
      for (int i = 0; i < 4; i++)
        insert_at(1, base);
      for (int i = 0; i < 2; i++)
        insert_at(1, base + 20'd100);
      for (int i = 0; i < BLOCK; i++)
        insert_at(1, base + 20'd110);
      for (int i = 0; i < BLOCK; i++)
        insert_at(1, base + 20'd120);
      wait_inserts(400);
      wait_cycles(depth + 20);
      reg_write(REG_WATER, {18'h0, 6'd1, 2'b00, 6'd17});
      water_high = 17;
      water_low = 1;
      wait_cycles(delay);
      insert_at(1, base + 20'd115);
      ready_mode[1] = READY_HIGH;
      wait_inserts(400);
      wait_cycles(200);
      if (pending[1].size() != 0)
        fail($sformatf("shard 1 kept %0d entries with every entry due", pending[1].size()));
    end
    set_marks(HIGH_RESET, LOW_RESET);
    check_registers(1'b1);

    // Send every insert to one shard with a wide spread, so that refills keep finding the sorter above the
    // room for 16 entries while inserts travel through its tail zone
    phase("review: spills first with entries travelling in the tail zone");
    tick_mode = TICK_ALWAYS;
    all_ready(READY_HIGH);
    gen_mask = 8'h04;
    gen_lead_lo = 0;
    gen_lead_hi = 4095;
    gen_quantum = '0;
    gen_pct = 100;
    gen_on = 1'b1;
    wait_cycles(3000);
    drain(9000, 1'b0);
    gen_mask = 8'hFF;
    check_registers(1'b1);

    phase("review: lowest marks with a single entry left after a spill");
    set_marks(17, 1);
    tick_mode = TICK_OFF;
    for (int offset = 0; offset < 8; offset++) begin
      ready_mode[7] = READY_LOW;
      base = tn_model - 20'd80;
      for (int i = 0; i < 22; i++)
        insert_at(7, base + 20'(i));
      wait_inserts(200);
      wait_cycles(depth + 20);
      insert_at(7, base + 20'd40);
      wait_cycles(offset);
      ready_mode[7] = READY_HIGH;
      wait_cycles(120);
      if (pending[7].size() != 0)
        fail($sformatf("shard 7 kept %0d entries with every entry due", pending[7].size()));
    end
    for (int offset = 0; offset < 8; offset++) begin
      ready_mode[7] = READY_LOW;
      base = tn_model - 20'd80;
      for (int i = 0; i < 22; i++)
        insert_at(7, base + 20'(i));
      ready_mode[7] = READY_HIGH;
      wait_cycles(offset + 4);
      insert_at(7, base + 20'd40);
      wait_cycles(120);
      if (pending[7].size() != 0)
        fail($sformatf("shard 7 kept %0d entries with every entry due", pending[7].size()));
    end
    set_marks(HIGH_RESET, LOW_RESET);
    drain(2000, 1'b0);
    check_registers(1'b1);

    // Refill one block into each empty sorter. Its entries enter T[0] one a cycle and each leaves as it reaches
    // the head, so the block leaves at one entry every two cycles with nothing to wait for in the tracker.
    phase("review: a block refilled into an empty sorter leaves at one entry every two cycles");
    set_marks(17, 1);
    tick_mode = TICK_OFF;
    all_ready(READY_LOW);
    base = tn_model - 20'd100;
    for (int i = 0; i < 22; i++)
      for (int s = 0; s < SHARDS; s++)
        insert_at(s, base + 20'(2 * i));
    wait_inserts(400);
    wait_cycles(depth + 40);
    for (int s = 0; s < SHARDS; s++)
      offer_cycles[s].delete();
    spacing_watch = 1'b1;
    all_ready(READY_HIGH);
    wait_cycles(200);
    spacing_watch = 1'b0;
    for (int s = 0; s < SHARDS; s++) begin
      n = offer_cycles[s].size();
      if (pending[s].size() != 0 || n < BLOCK) begin
        fail($sformatf("shard %0d kept %0d of its 22 entries", s, pending[s].size()));
      end else begin
        for (int i = n - BLOCK + 1; i < n; i++)
          if (offer_cycles[s][i] - offer_cycles[s][i-1] > 2)
            fail($sformatf("shard %0d: %0d cycles between releases %0d and %0d of a refilled block", s,
                           offer_cycles[s][i] - offer_cycles[s][i-1], i - (n - BLOCK), i - (n - BLOCK) + 1));
      end
    end

    // Leave 17 residents behind a stalled port, add an insert later than all of them, which spills the last 16,
    // and open the port near the copy. The insert reaches the head while the tree does not show the block yet,
    // and must wait for the block's refill.
    phase("review: an insert reaches the head before the tree shows the block spilled ahead of it");
    for (int offset = 0; offset < 16; offset++) begin
      tick_mode = TICK_OFF;
      all_ready(READY_LOW);
      base = tn_model - 20'd80;
      for (int i = 0; i < 21; i++)
        for (int s = 0; s < SHARDS; s++)
          insert_at(s, base + 20'(i));
      wait_inserts(400);
      wait_cycles(depth + 20);
      for (int s = 0; s < SHARDS; s++)
        insert_at(s, base + 20'd40);
      for (int t = 0; t < SHARDS + 16; t++) begin
        for (int s = 0; s < SHARDS; s++)
          if (t == s + offset)
            ready_mode[s] = READY_HIGH;
        wait_cycles(1);
      end
      wait_cycles(120);
      for (int s = 0; s < SHARDS; s++)
        if (pending[s].size() != 0)
          fail($sformatf("shard %0d kept %0d entries with every entry due", s, pending[s].size()));
    end
    set_marks(HIGH_RESET, LOW_RESET);
    check_registers(1'b1);

    // Store one block below a full sorter whose head is earlier than the block, then let the head leave while a
    // run of inserts travels through the outer cells of the tail zone. The spill-first moves each of them 16
    // cells back, and none may also pass on to the next cell. Each pass sets the sorter's fill, the length
    // of the run and the delay to the release, which together place the run on different outer cells.
    phase("review: a spill-first moves entries travelling in the outer cells");
    set_marks(depth - 2, 1);
    all_ready(READY_HIGH);
    for (int pass = 0; pass < 40; pass++) begin
      fill = (pass < 10) ? depth - 12 : (pass < 20) ? depth - 6 : (pass < 30) ? depth - 3 : depth - 2;
      run = depth - 1 - fill;
      tick_mode = TICK_OFF;
      base = tn_model;
      for (int i = 0; i < depth - 1; i++)
        for (int s = 0; s < SHARDS; s++)
          insert_at(s, base + 20'd100 + 20'(i));
      wait_inserts(1000);
      wait_cycles(depth + 40);
      tick_to(base + 20'd100 + 20'(depth - 1 - BLOCK - 2));
      wait_cycles(40);
      for (int i = 0; i < fill; i++)
        for (int s = 0; s < SHARDS; s++)
          insert_at(s, base + 20'd200 + 20'(i));
      wait_inserts(1000);
      wait_cycles(depth + 40);
      for (int s = 0; s < SHARDS; s++)
        for (int i = 0; i < run; i++)
          insert_at(s, base + 20'd300 + 20'(i));
      wait_cycles(fill - 9 + pass % 10);
      tick_by(1);
      wait_cycles(100);
      tick_to(base + 20'd360);
      wait_cycles(100);
      for (int s = 0; s < SHARDS; s++)
        if (pending[s].size() != 0)
          fail($sformatf("shard %0d kept %0d entries with every entry due", s, pending[s].size()));
    end
    set_marks(HIGH_RESET, LOW_RESET);
    check_registers(1'b1);

    keep_line_stop();
    first_entry_priority();
  endtask

  // Print each shard's spill and refill counts since the given start, with its OCCUPANCY register
  task automatic show_counts(string label, logic [31:0] spills_start [SHARDS], logic [31:0] refills_start [SHARDS]);
    logic [31:0] spills;
    logic [31:0] refills;
    logic [31:0] held;
    string text;

    text = "";
    for (int s = 0; s < SHARDS; s++) begin
      read_counter(REG_SPILLS, s, spills);
      read_counter(REG_REFILLS, s, refills);
      read_counter(REG_OCCUPANCY, s, held);
      text = {text, $sformatf(" %0d/%0d/%0d", spills - spills_start[s], refills - refills_start[s], held[9:0])};
    end
    $display("%s: SPILLS/REFILLS/OCCUPANCY%s", label, text);
  endtask

  // Place a stored block against the keep line, the first resident that the next copy would take. The block
  // spills at high mark 17 behind a few early entries, and with the mark at 45 the sorter then takes 39 entries,
  // 23 of them among the block's first six entries and the 24th just after them. Once the early entries leave,
  // the block is earlier than the head and its refill must stop after six entries, because no change reaches
  // cell 23 before the seventh is judged. A seventh entry would raise the sorter over the mark and spill. The
  // entries then fall due behind stalled ports. When the ports open, the later entries must wait for the
  // stopped block, whose second refill merges the rest.
  //
  // The last two passes lower the mark to 44, so that the sixth entry makes a spill due and its copy falls in
  // the cycle in which the seventh meets the keep line. The stop must wait a cycle for the copy, because both
  // write the slot table. A stop written over by the copy leaves the slot naming the copied block's first
  // entry, rotation and size, and its second refill then merges the wrong lanes.
  task automatic keep_line_stop();
    logic [19:0] base;
    logic [31:0] spills_start [SHARDS];
    logic [31:0] refills_start [SHARDS];
    int early;
    int high;
    int spills;

    all_ready(READY_HIGH);
    for (int pass = 0; pass < 5; pass++) begin
      early = (pass < 3) ? 2 + 2 * pass : 2 * pass - 4;
      high = (pass < 3) ? depth - 3 : depth - 4;
      spills = (pass < 3) ? 1 : 2;
      if (pass < 3)
        phase($sformatf("review: a refill stops at the keep line, %0d entries ahead of the block", early));
      else
        phase($sformatf("review: a keep-line stop in a copy cycle at high mark %0d, %0d entries ahead of the block",
                        high, early));
      set_marks(17, 1);
      tick_mode = TICK_OFF;
      base = tn_model;
      for (int s = 0; s < SHARDS; s++) begin
        read_counter(REG_SPILLS, s, spills_start[s]);
        read_counter(REG_REFILLS, s, refills_start[s]);
      end

      // Spill the block behind the early entries
      for (int j = 0; j < BLOCK; j++)
        for (int s = 0; s < SHARDS; s++)
          insert_at(s, base + 20'd200 + 20'(10 * j));
      wait_inserts(400);
      wait_cycles(depth + 20);
      for (int i = 0; i < early; i++)
        for (int s = 0; s < SHARDS; s++)
          insert_at(s, base + 20'd10 + 20'(i));
      wait_inserts(400);
      wait_cycles(depth + 40);

      // Place the keep line between the block's sixth and seventh entries
      set_marks(high, 1);
      for (int i = 0; i < 23; i++)
        for (int s = 0; s < SHARDS; s++)
          insert_at(s, base + 20'd201 + 20'(2 * i));
      for (int s = 0; s < SHARDS; s++)
        insert_at(s, base + 20'd255);
      for (int i = 0; i < 15; i++)
        for (int s = 0; s < SHARDS; s++)
          insert_at(s, base + 20'd400 + 20'(i));
      wait_inserts(400);
      wait_cycles(depth + 40);

      // Release the early entries
      tick_to(base + 20'd10 + 20'(early - 1));
      wait_cycles(depth + 40);
      show_counts("after the stop", spills_start, refills_start);
      for (int s = 0; s < SHARDS; s++) begin
        reg_expect(REG_SPILLS + 12'(32 * s), spills_start[s] + 32'(spills), 32'hFFFF_FFFF, $sformatf("SPILLS[%0d] after a stop at the keep line", s));
        reg_expect(REG_REFILLS + 12'(32 * s), refills_start[s] + 1, 32'hFFFF_FFFF, $sformatf("REFILLS[%0d] after a stop at the keep line", s));
        reg_expect(REG_OCCUPANCY + 12'(32 * s), 32'(pending[s].size()), 32'h3FF, $sformatf("OCCUPANCY[%0d] after a stop at the keep line", s));
      end

      // Let everything fall due behind stalled ports, then open them
      all_ready(READY_LOW);
      tick_to(base + 20'd500);
      wait_cycles(20);
      all_ready(READY_HIGH);
      wait_cycles(300);
      show_counts("after the second refill", spills_start, refills_start);
      for (int s = 0; s < SHARDS; s++) begin
        if (pending[s].size() != 0)
          fail($sformatf("shard %0d kept %0d entries with every entry due", s, pending[s].size()));
        reg_expect(REG_SPILLS + 12'(32 * s), spills_start[s] + 32'(spills), 32'hFFFF_FFFF, $sformatf("SPILLS[%0d] after the stopped block's refill", s));
        reg_expect(REG_REFILLS + 12'(32 * s), refills_start[s] + 32'(spills + 1), 32'hFFFF_FFFF, $sformatf("REFILLS[%0d] after the stopped block's refill", s));
      end
    end

    // Repeat near the time base with time running, so that entries fall due and leave around the refill and its
    // stop. An insert just behind the keep line moves the line when it settles, and each pass sends it at another
    // delay. Each shard stands a tick later than the one before.
    for (int pass = 0; pass < 8; pass++) begin
      phase($sformatf("review: a refill near the keep line with releases around it, insert in cycle %0d, time from cycle 40",
                      6 * pass));
      set_marks(17, 1);
      tick_mode = TICK_OFF;
      base = tn_model;
      for (int s = 0; s < SHARDS; s++) begin
        read_counter(REG_SPILLS, s, spills_start[s]);
        read_counter(REG_REFILLS, s, refills_start[s]);
      end
      for (int j = 0; j < BLOCK; j++)
        for (int s = 0; s < SHARDS; s++)
          insert_at(s, base + 20'd20 + 20'(s) + 20'(4 * j));
      wait_inserts(400);
      wait_cycles(depth + 20);
      for (int i = 0; i < 2; i++)
        for (int s = 0; s < SHARDS; s++)
          insert_at(s, base + 20'd10 + 20'(i));
      wait_inserts(400);
      wait_cycles(depth + 40);
      set_marks(depth - 2, 1);
      for (int i = 0; i < 23; i++)
        for (int s = 0; s < SHARDS; s++)
          insert_at(s, base + 20'd21 + 20'(s) + 20'(i));
      for (int s = 0; s < SHARDS; s++)
        insert_at(s, base + 20'd47 + 20'(s));
      for (int i = 0; i < 15; i++)
        for (int s = 0; s < SHARDS; s++)
          insert_at(s, base + 20'd200 + 20'(s) + 20'(i));
      wait_inserts(400);
      wait_cycles(depth + 40);
      for (int t = 0; t < 48; t++) begin
        if (t == 6 * pass)
          for (int s = 0; s < SHARDS; s++)
            insert_at(s, base + 20'd50 + 20'(s));
        if (t == 40)
          tick_mode = TICK_ALWAYS;
        wait_cycles(1);
      end
      wait_cycles(260);
      tick_mode = TICK_OFF;
      wait_cycles(40);
      show_counts("after the releases", spills_start, refills_start);
      for (int s = 0; s < SHARDS; s++)
        if (pending[s].size() != 0)
          fail($sformatf("shard %0d kept %0d entries with every entry due", s, pending[s].size()));
    end
    set_marks(HIGH_RESET, LOW_RESET);
    check_registers(1'b1);
    stop_hold();
  endtask

  // Leave 16 residents after two early entries, so that the keep line is the head itself, and store a block whose
  // second entry falls between the first two residents. With time running, the early entries leave, the refill
  // merges the block's first entry and stops at its second, and the block's first entry and the old head leave
  // next. The second resident then heads the sorter in the last cycle before the tree shows the stopped block,
  // and only the held first entry of that block keeps it back. Each pass moves the block's later entries.
  task automatic stop_hold();
    logic [19:0] base;
    logic [31:0] spills_start [SHARDS];
    logic [31:0] refills_start [SHARDS];

    for (int pass = 0; pass < 2; pass++) begin
      phase($sformatf("review: the held first entry of a stopped block against a due head, pass %0d", pass));
      set_marks(17, 1);
      tick_mode = TICK_OFF;
      all_ready(READY_HIGH);
      base = tn_model + 20'd100;
      for (int s = 0; s < SHARDS; s++) begin
        read_counter(REG_SPILLS, s, spills_start[s]);
        read_counter(REG_REFILLS, s, refills_start[s]);
      end

      // Spill the block behind the early entries
      for (int s = 0; s < SHARDS; s++) begin
        insert_at(s, base + 20'd1);
        insert_at(s, base + 20'd3);
      end
      for (int j = 2; j < BLOCK; j++)
        for (int s = 0; s < SHARDS; s++)
          insert_at(s, base + 20'd100 + 20'(pass) + 20'(j));
      wait_inserts(400);
      wait_cycles(depth + 20);
      for (int s = 0; s < SHARDS; s++) begin
        insert_at(s, base - 20'd1);
        insert_at(s, base);
      end
      wait_inserts(400);
      wait_cycles(depth + 40);

      // Place the 16 residents
      set_marks(depth - 2, 1);
      for (int s = 0; s < SHARDS; s++) begin
        insert_at(s, base + 20'd2);
        insert_at(s, base + 20'd4);
      end
      for (int i = 2; i < BLOCK; i++)
        for (int s = 0; s < SHARDS; s++)
          insert_at(s, base + 20'd200 + 20'(i));
      wait_inserts(400);
      wait_cycles(depth + 40);

      // Let time run through the early entries and the first entries of the block
      tick_to(base - 20'd2);
      tick_mode = TICK_ALWAYS;
      wait_cycles(60);
      tick_mode = TICK_OFF;
      tick_to(base + 20'd300);
      wait_cycles(60);
      show_counts("after the block", spills_start, refills_start);
      for (int s = 0; s < SHARDS; s++)
        if (pending[s].size() != 0)
          fail($sformatf("shard %0d kept %0d entries with every entry due", s, pending[s].size()));
    end
    set_marks(HIGH_RESET, LOW_RESET);
    check_registers(1'b1);
  endtask

  // Leave 30 entries of one deadline in each sorter above a stored block of later ones, at marks 30 and 14, and let
  // them fall due together. They leave one a cycle, and the low mark starts a partial refill while a few of them
  // are still due. The cycle in which the refill's first entry is ready belongs to that entry, so exactly one
  // release cycle must be lost among the 30. A head that takes it delays the first entry past its sixth cycle.
  task automatic first_entry_priority();
    logic [19:0] base;
    logic [31:0] spills_start [SHARDS];
    logic [31:0] refills_start [SHARDS];
    int lost;
    int after;

    phase("review: a refill's first entry against heads that fall due together");
    set_marks(17, 1);
    tick_mode = TICK_OFF;
    all_ready(READY_HIGH);
    base = tn_model + 20'd100;
    for (int s = 0; s < SHARDS; s++) begin
      read_counter(REG_SPILLS, s, spills_start[s]);
      read_counter(REG_REFILLS, s, refills_start[s]);
    end

    // Spill the block behind two entries of the common deadline
    for (int i = 0; i < 2; i++)
      for (int s = 0; s < SHARDS; s++)
        insert_at(s, base);
    for (int j = 0; j < BLOCK; j++)
      for (int s = 0; s < SHARDS; s++)
        insert_at(s, base + 20'd1 + 20'(j));
    wait_inserts(400);
    wait_cycles(depth + 40);

    // Bring each sorter to 30 entries, raising the marks on the way
    for (int i = 0; i < 15; i++)
      for (int s = 0; s < SHARDS; s++)
        insert_at(s, base);
    wait_inserts(400);
    wait_cycles(depth + 40);
    set_marks(30, 14);
    for (int i = 0; i < 13; i++)
      for (int s = 0; s < SHARDS; s++)
        insert_at(s, base);
    wait_inserts(400);
    wait_cycles(depth + 40);
    show_counts("before the releases", spills_start, refills_start);

    // Release the 30 and time them
    tick_to(base - 20'd1);
    for (int s = 0; s < SHARDS; s++)
      offer_cycles[s].delete();
    spacing_watch = 1'b1;
    tick_by(1);
    wait_cycles(100);
    spacing_watch = 1'b0;
    for (int s = 0; s < SHARDS; s++) begin
      if (offer_cycles[s].size() != 30) begin
        fail($sformatf("shard %0d offered %0d entries at the common deadline, expected 30", s, offer_cycles[s].size()));
        continue;
      end
      lost = 0;
      after = 0;
      for (int i = 1; i < 30; i++) begin
        lost += offer_cycles[s][i] - offer_cycles[s][i-1] - 1;
        if (offer_cycles[s][i] - offer_cycles[s][i-1] > 1)
          after = i;
      end
      if (s == 0)
        $display("shard 0: %0d release cycle lost among the 30 entries, ahead of release %0d", lost, after + 1);
      if (lost != 1)
        fail($sformatf("shard %0d: the 30 entries at the common deadline lost %0d release cycles, expected 1 for the refill's first entry",
                       s, lost));
    end
    show_counts("after the refill", spills_start, refills_start);
    for (int s = 0; s < SHARDS; s++) begin
      reg_expect(REG_SPILLS + 12'(32 * s), spills_start[s] + 1, 32'hFFFF_FFFF, $sformatf("SPILLS[%0d] after the refill", s));
      reg_expect(REG_REFILLS + 12'(32 * s), refills_start[s] + 1, 32'hFFFF_FFFF, $sformatf("REFILLS[%0d] after the refill", s));
    end

    // Release the block
    tick_to(base + 20'd40);
    wait_cycles(100);
    for (int s = 0; s < SHARDS; s++)
      if (pending[s].size() != 0)
        fail($sformatf("shard %0d kept %0d entries with every entry due", s, pending[s].size()));
    set_marks(HIGH_RESET, LOW_RESET);
    check_registers(1'b1);
  endtask

  task automatic test_mixed();
    int high;
    int low;
    int clamped_high;
    int clamped_low;
    logic [31:0] data;
    int choice;

    for (int round = 0; round < 8; round++) begin
      phase($sformatf("mixed: round %0d", round));
      tick_pct = 50 + test_rand(51);
      tick_mode = TICK_RANDOM;
      ready_pct = 40 + test_rand(60);
      for (int s = 0; s < SHARDS; s++)
        ready_mode[s] = test_rand(3) == 0 ? READY_HIGH : READY_RANDOM;
      choice = test_rand(4);
      gen_mask = (test_rand(3) == 0) ? 8'(1 << test_rand(SHARDS)) : 8'hFF;
      gen_quantum = (test_rand(4) == 0) ? 20'h1F : 20'h0;
      gen_lead_lo = (choice == 0) ? -200 : 0;
      gen_lead_hi = (choice == 1) ? 40 : 2500;
      gen_pct = 30 + test_rand(71);
      gen_on = 1'b1;
      wait_cycles(800);
      high = test_rand(64);
      low = test_rand(64);
      reg_write(REG_WATER, {18'h0, 6'(low), 2'b00, 6'(high)});
      clamp_marks(high, low, clamped_high, clamped_low);
      water_high = clamped_high;
      water_low = clamped_low;
      for (int i = 0; i < 6; i++) begin
        reg_read(REG_OCCUPANCY + 12'(32 * test_rand(SHARDS)), data);
        reg_expect(REG_WATER, {18'h0, 6'(water_low), 2'b00, 6'(water_high)}, 32'h3F3F, "WATER while traffic runs");
      end
      wait_cycles(800);
      if (round == 3)
        core_reset(20 + test_rand(10));
      if (round == 5) begin
        fabric_reset(10 + test_rand(6));
        water_high = HIGH_RESET;
        water_low = LOW_RESET;
      end
      wait_cycles(600);
    end
    drain(8000, 1'b1);
    wait_marks_sent();
    check_registers(1'b1);
  endtask


  // Stall every port with its shard's entries just short of the lateness limit, some of them spilled into
  // blocks, and let the time base carry them one tick at a time past the late event's threshold. The blocks'
  // first deadlines stay within two ticks of the heads. Each shard counts exactly one late event, and none
  // while the time base runs a further number of ticks past the lateness limit.
  task automatic late_stall(int count, int approach, int past);
    logic [19:0] oldest;

    tick_mode = TICK_OFF;
    all_ready(READY_LOW);
    oldest = tn_model - LATE_LIMIT + 20'(approach);
    for (int i = 0; i < count; i++)
      for (int s = 0; s < SHARDS; s++)
        insert_at(s, oldest + 20'(test_rand(3)));
    wait_inserts(20 * count);
    wait_cycles(depth + 60);
    check_registers(1'b0);

    phase($sformatf("%s: ports stalled, %0d ticks to the late event", test_name, approach - 2));
    tick_by(approach - 3);
    wait_cycles(8);
    check_registers(1'b0);
    tick_by(1);
    wait_cycles(8);
    for (int s = 0; s < SHARDS; s++)
      exp_late[s]++;
    check_registers(1'b0);
    tick_by(2 + past);
    wait_cycles(200);
    check_registers(1'b0);
  endtask

  // Let every stalled shard drain with time stopped, its refills merging and its head emptying and filling
  // again. The stall is still one late event.
  task automatic late_drain(int count, int past);
    phase("late: ports open with time stopped, every shard drains through its refills");
    for (int s = 0; s < SHARDS; s++)
      order_free[s] = (past > 0);
    all_ready(READY_HIGH);
    wait_cycles(20 * count);
    if (pending_total() != 0)
      fail($sformatf("late: %0d entries still pending after the drain", pending_total()));
    for (int s = 0; s < SHARDS; s++)
      order_free[s] = 1'b0;
    check_registers(1'b1);
  endtask

  task automatic test_late();
    phase("late: default marks, entries up to the lateness limit");
    late_stall(100, 200, 0);
    late_drain(100, 0);
    drain(2000, 1'b0);

    phase("late: lowest marks, so that each sorter empties before its refills, entries past the limit");
    set_marks(17, 1);
    late_stall(100, 200, 4);
    late_drain(100, 4);
    drain(2000, 1'b0);
    set_marks(HIGH_RESET, LOW_RESET);
    check_registers(1'b1);
  endtask

  // ---------------------------------------------------------------------
  // Clocks, start-up and the test sequence

  initial begin
    // Read the run options
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 20;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    capture = $test$plusargs("capture");
    hclk_period = HCLK_PERIOD;
    hclk_phase = 0.137 + 0.173 * (seed % 9);
    if (capture) begin
      hclk_period = core_period;
      hclk_phase = 0.0;
    end

    // Set every bench variable, since gate-level runs start from random state
    errors = 0;
    depth = 48;
    capacity = depth + SLOTS * BLOCK - BLOCK;
    insert_slack = depth + 60;
    live_bound = depth + 60;
    core_state = 32'h9E37_79B9 ^ 32'(seed);
    test_state = 32'h85EB_CA6B ^ (32'(seed) << 7);
    cycle = 0;
    started = 1'b0;
    live = 1'b0;
    core_quiet = 1'b0;
    live_start = 0;
    core_fall = -1;
    core_rise = -1000;
    resets_seen = 0;
    tn_model = '0;
    for (int i = 0; i < HISTORY; i++)
      tn_hist[i] = '0;
    for (int s = 0; s < SHARDS; s++) begin
      pending[s].delete();
      min_valid[s] = 1'b0;
      min_deadline[s] = '0;
      min_cycle[s] = '0;
      min_handle[s] = '0;
      last_leave[s] = 0;
      stall[s] = 0;
      offer_open[s] = 1'b0;
      offer_data[s] = '0;
      order_free[s] = 1'b0;
      next_handle[s] = 12'(s * 500);
      exp_inserts[s] = 0;
      exp_releases[s] = 0;
      exp_late[s] = 0;
      ready_mode[s] = READY_HIGH;
      ready_since[s] = 0;
      for (int i = 0; i < HISTORY; i++)
        release_hist[s][i] = 0;
    end
    latency_check = 1'b0;
    latency_worst = 0;
    exp_window = 0;
    exp_window_error = 1'b0;
    accepted_total = 0;
    released_total = 0;
    ready_low_run = 0;
    spacing_watch = 1'b0;
    edge_check = 1'b0;
    edge_valid = '0;
    tick_mode = TICK_OFF;
    tick_pct = 100;
    tick_budget = 0;
    ready_pct = 100;
    gen_on = 1'b0;
    gen_mask = 8'hFF;
    gen_lead_lo = 0;
    gen_lead_hi = 4095;
    gen_pct = 100;
    gen_far_pct = 0;
    gen_quantum = '0;
    requests.delete();
    insert_held = 1'b0;
    hcycle = 0;
    fabric_fall = -1;
    fabric_rise = -1000;
    fabric_started = 1'b0;
    ahb_state = AHB_IDLE;
    ahb_req = 1'b0;
    ahb_req_addr = '0;
    ahb_req_write = 1'b0;
    ahb_req_wdata = '0;
    ahb_req_size = 3'b010;
    ahb_done = 1'b0;
    ahb_launched = 1'b0;
    ahb_rsp_data = '0;
    ahb_rsp_error = 1'b0;
    ahb_rsp_aborted = 1'b0;
    ahb_waits = 0;
    ahb_error_first = 1'b0;
    ahb_launch_cycle = 0;
    ahb_launch_hcycle = 0;
    ahb_done_cycle = 0;
    water_high = HIGH_RESET;
    water_low = LOW_RESET;

    // Drive the inputs and hold both resets from time zero
    core_clk = 1'b0;
    hclk = 1'b0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    core_reset_left = reset_core_min() - 1;
    fabric_reset_left = reset_hclk_min() - 1;
    insert_valid = 1'b0;
    insert_data = '0;
    release_ready = '0;
    time_tick = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;

    bench_ready = 1'b1;
    $display("test %s, seed %0d, core period %0.3f ns, hclk period %0.3f ns at phase %0.3f ns%s",
             test_name, seed, core_period, hclk_period, hclk_phase, capture ? ", scan capture on the shift clocks" : "");
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(hclk_phase);
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
      watchdog();
    join_none

    // Wait for both domains to leave reset
    wait_core_live();
    wait (fabric_started && hresetn);
    wait_hclk(4);
    wait_cycles(4);
    read_id();
    reg_expect(REG_WATER, {18'h0, 6'(LOW_RESET), 2'b00, 6'(HIGH_RESET)}, 32'h3F3F, "WATER after reset");
    phase($sformatf("out of reset, sorter depth %0d, shard capacity %0d", depth, capacity));

    case (test_name)
      "workload": test_workload();
      "full": test_full();
      "equal": test_equal();
      "window": test_window();
      "marks": test_marks();
      "resets": test_resets();
      "minreset": test_minreset();
      "ahb": test_ahb();
      "review": test_review();
      "mixed": test_mixed();
      "late": test_late();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Report
    phase($sformatf("done: %0d inserts taken, %0d released, %0d core resets, longest wait after due %0d cycles",
                    accepted_total, released_total, resets_seen, latency_worst));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Stop a run that hangs
  task automatic watchdog();
    int limit;
    limit = (test_name == "window") ? 320000 : (test_name == "review") ? 200000 : (test_name == "full") ? 150000 : 60000;
    while (cycle < limit)
      #(core_period * 1000);
    $display("ERROR cycle %0d: watchdog, test %s did not finish", cycle, test_name);
    $display("BENCH FAIL (watchdog)");
    $finish;
  endtask

endmodule
