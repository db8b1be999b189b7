// Top reset check in four states

`timescale 1ns/1ps

module top_xcheck_tb;

  localparam real CORE_HIGH = 0.555;
  localparam real CORE_LOW = 0.556;
  localparam real FABRIC_HALF = 1.0;
  localparam int  CORE_OUTPUTS = 3;
  localparam int  FABRIC_OUTPUTS = 2;
  localparam int  CHAINS = 188;
  localparam logic [31:0] ID = 32'h4554_5100 + 32'd48;

  reg            core_clk = 1'b0;
  reg            core_rst_n = 1'bx;
  reg            hclk = 1'b0;
  reg            hresetn = 1'bx;
  reg            insert_valid = 1'b0;
  wire           insert_ready;
  reg  [34:0]    insert_data = 'x;
  wire [7:0]     release_valid;
  reg  [7:0]     release_ready = 8'hff;
  wire [263:0]   release_data;
  reg            time_tick = 1'b1;
  wire [19:0]    time_now;
  reg            hsel = 1'b0;
  reg  [11:0]    haddr = 'x;
  reg  [1:0]     htrans = 2'b00;
  reg            hwrite = 1'bx;
  reg  [2:0]     hsize = 'x;
  reg  [31:0]    hwdata = 'x;
  reg            hready = 1'b1;
  wire           hreadyout;
  wire           hresp;
  wire [31:0]    hrdata;
  wire [CHAINS-1:0] scan_out;

  elbaite_tq dut (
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
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_clk0     (1'b0),
    .scan_clk1     (1'b0),
    .scan_clk2     (1'b0),
    .scan_clk3     (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ({CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  integer core_cycle = 0;
  integer fabric_cycle = 0;
  integer reset_cycles;
  integer idle_cycles;
  integer core_released = -1;
  integer fabric_released = -1;
  integer first_x [0:CORE_OUTPUTS+FABRIC_OUTPUTS-1];
  string  names [0:CORE_OUTPUTS+FABRIC_OUTPUTS-1];
  integer reset_errors = 0;

  always begin
    #(CORE_LOW) core_clk = 1'b1;
    core_cycle = core_cycle + 1;
    #(CORE_HIGH) core_clk = 1'b0;
  end

  // Start the fabric clock off the core's edges
  initial begin
    #0.37;
    forever begin
      #(FABRIC_HALF) hclk = 1'b1;
      fabric_cycle = fabric_cycle + 1;
      #(FABRIC_HALF) hclk = 1'b0;
    end
  end

  // Note the first cycle after the release in which a control output holds X or Z
  task automatic watch(input integer index, input string name, input logic [63:0] value, input integer width,
                       input integer released, input integer cycle);
    logic [63:0] mask;
    mask = (64'd1 << width) - 1;
    names[index] = name;
    if (released >= 0 && first_x[index] < 0 && ^(value & mask) === 1'bx) begin
      first_x[index] = cycle - released;
      $display("xcheck: %s is unknown in cycle %0d after the release (%0.3f ns)", name, first_x[index], $realtime);
    end
  endtask

  always @(negedge core_clk) begin
    watch(0, "insert_ready", insert_ready, 1, core_released, core_cycle);
    watch(1, "release_valid", release_valid, 8, core_released, core_cycle);
    watch(2, "time_now", time_now, 20, core_released, core_cycle);
  end

  always @(negedge hclk) begin
    watch(3, "hreadyout", hreadyout, 1, fabric_released, fabric_cycle);
    watch(4, "hresp", hresp, 1, fabric_released, fabric_cycle);
  end

  // Inside the reset, once it has passed the synchronizers and copy registers,
  // the ports take no transfer and the slave is ready
  integer core_asserted = -1;
  integer fabric_asserted = -1;
  always @(negedge core_clk) begin
    if (core_asserted >= 0 && core_released < 0 && core_cycle - core_asserted >= 8) begin
      if (insert_ready !== 1'b0 || release_valid !== 8'h00) begin
        reset_errors++;
        if (reset_errors <= 10)
          $display("xcheck: in reset, cycle %0d: insert_ready %b, release_valid %b", core_cycle - core_asserted, insert_ready, release_valid);
      end
    end
  end
  always @(negedge hclk) begin
    if (fabric_asserted >= 0 && fabric_released < 0 && fabric_cycle - fabric_asserted >= 4) begin
      if (hreadyout !== 1'b1) begin
        reset_errors++;
        if (reset_errors <= 10)
          $display("xcheck: in reset, fabric cycle %0d: hreadyout %b", fabric_cycle - fabric_asserted, hreadyout);
      end
    end
  end

  function automatic integer unknown_bits(input logic [263:0] value, input integer width);
    unknown_bits = 0;
    for (int index = 0; index < width; index++) if (value[index] !== 1'b0 && value[index] !== 1'b1) unknown_bits++;
  endfunction

  integer failed;
  logic [31:0] id_read;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 20;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 400;
    for (int index = 0; index < CORE_OUTPUTS + FABRIC_OUTPUTS; index++) first_x[index] = -1;
    $display("xcheck: elbaite_tq, both resets for %0d core cycles (%0.3f ns), then %0d idle cycles",
             reset_cycles, reset_cycles * (CORE_HIGH + CORE_LOW), idle_cycles);

    // Assert both resets off any clock edge
    #0.8;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    core_asserted = core_cycle;
    fabric_asserted = fabric_cycle;

    // Hold them, then release them between edges of both clocks
    #(reset_cycles * (CORE_HIGH + CORE_LOW));
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    core_released = core_cycle;
    fabric_released = fabric_cycle;
    $display("xcheck: resets released at %0.3f ns, core cycle %0d, fabric cycle %0d", $realtime, core_cycle, fabric_cycle);
    $fflush;

    // Idle, with the time base running
    repeat (idle_cycles) @(posedge core_clk);

    // Read ID, which the fabric domain answers without a wait state
    @(posedge hclk);
    #0.2;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 12'h000;
    hwrite = 1'b0;
    hsize = 3'b010;
    @(posedge hclk);
    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 'x;
    hwrite = 1'bx;
    hsize = 'x;
    @(negedge hclk);
    for (int wait_state = 0; wait_state < 32 && hreadyout !== 1'b1; wait_state++) @(negedge hclk);
    id_read = hreadyout === 1'b1 ? hrdata : 'x;
    $display("xcheck: ID reads %h", id_read);

    // Judge the outputs
    failed = 0;
    for (int index = 0; index < CORE_OUTPUTS + FABRIC_OUTPUTS; index++) begin
      if (first_x[index] >= 0) failed++;
      if (first_x[index] < 0) $display("xcheck: %-14s known", names[index]);
      else $display("xcheck: %-14s X from cycle %0d", names[index], first_x[index]);
    end
    $display("xcheck: time_now at the end: %0d", time_now);
    $display("xcheck: data outputs at the end, X bits: release_data %0d, hrdata %0d, scan_out %0d",
             unknown_bits(release_data, 264), unknown_bits(hrdata, 32), unknown_bits(scan_out, CHAINS));
    if (id_read !== ID) begin
      $display("xcheck: ID read %h, expected %h", id_read, ID);
      reset_errors++;
    end
    if (reset_errors) $display("xcheck: %0d errors in reset or in the ID read", reset_errors);
    if (failed == 0 && reset_errors == 0)
      $display("XCHECK PASS: elbaite_tq, %0d control outputs known for %0d cycles after the reset", CORE_OUTPUTS + FABRIC_OUTPUTS, idle_cycles);
    else
      $display("XCHECK FAIL: elbaite_tq, %0d control outputs unknown after the reset, %0d other errors", failed, reset_errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #10000;
    $display("XCHECK FAIL: elbaite_tq, watchdog");
    $finish;
  end

endmodule
