# Elbaite-TQ functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Mode
# Functional mode: the clock muxes pass core_clk and hclk, and every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan inputs reach only scan data pins, which scan_en at 0 deselects, so they are held rather than timed.
set_case_analysis 0 [get_ports scan_in*]

# The shift clocks are stopped in functional mode. Holding them low keeps the tiles' shift clock pins, which the tile view clocks only in shift mode, out of this mode.
set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so it takes 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# Slew limit
# The tile views carry no transition limit on their inputs, so the cells'
# 320 ps is set on the whole design. Flat timing of the g1 top read 874 ps at
# the first cell behind high_water[5] of shard 7, whose net feeds all eight
# tiles from one inverter.
set_max_transition 320 [current_design]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# Insert stream
set insert_in [get_ports {insert_valid insert_data[*]}]
set_input_delay {*}$core_outside -max 445 $insert_in
set_input_delay {*}$core_outside -min 0 $insert_in
set_output_delay {*}$core_outside -max 445 [get_ports insert_ready]
set_output_delay {*}$core_outside -min 0 [get_ports insert_ready]

# Release streams
set_input_delay {*}$core_outside -max 555 [get_ports release_ready*]
set_input_delay {*}$core_outside -min 0 [get_ports release_ready*]
set release_out [get_ports {release_valid[*] release_data[*]}]
set_output_delay {*}$core_outside -max 555 $release_out
set_output_delay {*}$core_outside -min 0 $release_out

# Time base
# The enqueue pipeline that drives time_tick and reads time_now is the one beside the insert port, so both take its budget.
set_input_delay {*}$core_outside -max 445 [get_ports time_tick]
set_input_delay {*}$core_outside -min 0 [get_ports time_tick]
set_output_delay {*}$core_outside -max 445 [get_ports time_now*]
set_output_delay {*}$core_outside -min 0 [get_ports time_now*]

# AHB-Lite slave
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric_outside -max 900 $ahb_in
set_input_delay {*}$fabric_outside -min 0 $ahb_in
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$fabric_outside -max 900 $ahb_out
set_output_delay {*}$fabric_outside -min 0 $ahb_out

# Scan outputs
set_output_delay {*}$core_outside -max 0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Scan outputs carry chain data only in shift mode, which the shift constraints time.
set_false_path -to [get_ports scan_out*]

# Resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside 0 [get_ports hresetn]

# Both resets are asynchronous and enter only their two-stage synchronizers, so each is bounded by one period of its own clock.
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# Crossings
# Water marks and the snapshot index are held while their request crosses a two-stage synchronizer, and the core takes them
# two core cycles after it first samples the request, so everything from the fabric must settle within 2000 ps.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Snapshots, acknowledges and the core reset state cross to the fabric the same way, so one fabric period bounds them.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
