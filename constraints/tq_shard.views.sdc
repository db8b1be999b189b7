# Shard tile timing views, both modes

# Drop the input drivers, which the top's own buffers replace
set tile_views 1

# Core clock
set core_period 1111
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Shift clocks, a quarter period apart
set shift_period 10000
set phase_step [expr {$shift_period / 4}]
foreach phase {0 1 2 3} {
  set rise [expr {$phase * $phase_step}]
  create_clock -name scan_clk$phase -period $shift_period -waveform [list $rise [expr {$rise + $shift_period / 2}]] [get_ports scan_clk$phase]
}
set_clock_uncertainty -setup 200 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk*]

# scan_mode and scan_en are left free, so that every clock mux passes both
# its clocks and every scan flop keeps the checks of both its inputs. The
# model then holds the arcs of both modes, and the top's case analysis picks
# one. Every clock pin of the model stays a register clock pin in both
# modes, so the top must hold the stopped clocks low in each mode. The muxes
# never pass core_clk and a shift clock at the same time.
set_clock_groups -physically_exclusive -group core_clk -group {scan_clk0 scan_clk1 scan_clk2 scan_clk3}

source constraints/tq_shard.common.tcl
source /opt/signoff/sdc.tcl

# Data ports by interface
set data_inputs [get_ports {rst_n ins_valid ins_entry[*] rel_ready now[*]}]
lappend data_inputs {*}[get_ports {mem_rdata[*] high_water[*] low_water[*] scan_in[*]}]
set data_outputs [get_ports {ins_ready rel_valid rel_entry[*] mem_ce mem_we mem_addr[*] mem_wdata[*]}]
lappend data_outputs {*}[get_ports {occupancy[*] ev_insert ev_release ev_spill ev_refill ev_late scan_out[*]}]

# Port budgets of both modes, as in the tile's own constraints. The model
# leaves them out, and they serve only the slack that this session prints.
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max [expr {0.6 * $core_period}] $data_inputs
set_input_delay {*}$core_outside -min 0 $data_inputs
set_output_delay {*}$core_outside -max [expr {0.6 * $core_period}] $data_outputs
set_output_delay {*}$core_outside -min 0 $data_outputs

set shift_outside [at_mean_arrival scan_clk0]
set_input_delay {*}$shift_outside -max [expr {0.4 * $phase_step}] -add_delay $data_inputs
set_input_delay {*}$shift_outside -min 0 -add_delay $data_inputs
set_output_delay {*}$shift_outside -max [expr {0.4 * $phase_step}] -add_delay $data_outputs
set_output_delay {*}$shift_outside -min 0 -add_delay $data_outputs
