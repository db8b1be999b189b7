# Elbaite-TQ top global placement

source $::env(TOP_ROOT)/flow/top/settings.tcl
source $::env(TOP_ROOT)/flow/top/macros.tcl

read_views SS
read_db $build/4_pins.odb
read_sdc $root/constraints/elbaite_tq.func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]

# Global placement
# Each SRAM stands inside its tile's outline, so the placer would count its
# area twice and find no free space to spread into. The SRAMs leave for
# global placement and come back with their connections.
set saved [lmap inst [macros_of $sram_master] { take_out $inst }]
global_placement -density $place_density -pad_left 1 -pad_right 1
foreach record $saved { put_back $record }

# Buffering and sizing
# Case analysis holds the scan enable and the four shift clocks at 0 in
# functional mode, and the resizer leaves a constant net unbuffered,
# although each of them switches on the tester. On the t8 top, built with
# the shift clocks held, each shift clock port drove its 395 um net to the
# eight tiles unbuffered, and sign-off read 1.15 ns of slew at SS at its
# far loads (limit 0.32 ns).
unset_case_analysis [get_ports {scan_en scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
estimate_parasitics -placement
repair_design
write_db $build/5_1_global.odb

status "global placement: [llength [$block getInsts]] instances"
