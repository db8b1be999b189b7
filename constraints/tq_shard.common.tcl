# Shard tile drivers, loads and derates

# Drive every input from a top-level buffer beside the pin. The timing views
# are written without it, because the model would count it into every arc.
if {![info exists tile_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Load every output with the top's first buffer and a short wire
set_load 4.0 [all_outputs]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
