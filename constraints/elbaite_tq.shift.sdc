# Elbaite-TQ scan shift mode

source /opt/signoff/sdc.tcl

# Shift clocks, a quarter period apart
foreach phase {0 1 2 3} {
    set rise [expr {2500 * $phase}]
    create_clock -name scan_clk$phase -period 10000 -waveform [list $rise [expr {$rise + 5000}]] [get_ports scan_clk$phase]
    set_clock_uncertainty -setup 200 [get_clocks scan_clk$phase]
    set_clock_uncertainty -hold 8 [get_clocks scan_clk$phase]
}

# Mode
# Shift mode: every clock mux passes its shift phase, and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The core clock is stopped in shift mode. Holding it low keeps the tiles' clk pins, which the tile view clocks only in functional mode, out of this mode.
set_case_analysis 0 [get_ports core_clk]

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

set shift_outside [at_mean_arrival scan_clk0]

# Ports
# Shift takes 10 ns, so every data port is timed against the first phase with a tenth of the period outside.
set shift_in [get_ports {scan_in[*] insert_valid insert_data[*] release_ready[*] time_tick hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$shift_outside -max 1000 $shift_in
set_input_delay {*}$shift_outside -min 0 $shift_in
set_output_delay {*}$shift_outside -max 1000 [all_outputs]
set_output_delay {*}$shift_outside -min 0 [all_outputs]

# Resets
set resets [get_ports {core_rst_n hresetn}]
set_input_delay {*}$shift_outside 0 $resets

# Both resets are asynchronous and enter only their two-stage synchronizers, so each is bounded as in functional mode.
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from $resets
