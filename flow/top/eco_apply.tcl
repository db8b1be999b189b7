# Elbaite-TQ top setup ECO, applied without extraction

source $::env(TOP_ROOT)/flow/top/settings.tcl

set source $::env(TOP_ECO_SOURCE)
set target $::env(TOP_ECO_TARGET)
read_views {SS}
read_db $build/$source.odb

# Apply the swaps that the timed session chose
set stream [open $build/reports/$target.swaps.tcl]
set lines [llength [split [string trim [read $stream]] \n]]
close $stream
source $build/reports/$target.swaps.tcl
puts "top: applied $lines lines of $target.swaps.tcl"
write_db $build/$target.odb
