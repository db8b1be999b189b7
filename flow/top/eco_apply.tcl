# Elbaite-TQ top setup ECO, applied without extraction

source $::env(TOP_ROOT)/flow/top/settings.tcl

set source $::env(TOP_ECO_SOURCE)
set target $::env(TOP_ECO_TARGET)
source $::env(TOP_ROOT)/flow/top/slvt.tcl
read_views {SS}
read_db $build/$source.odb
# The SLVT cells that the swaps may name: replace_cell wants their Liberty
# too, and without it only warns (STA-0119) and leaves the cell
read_slvt {SS}

# Apply the swaps that the timed session chose
set stream [open $build/reports/$target.swaps.tcl]
set lines [llength [split [string trim [read $stream]] \n]]
close $stream
source $build/reports/$target.swaps.tcl
# Every swap must have taken: the last one named for each instance is its master now
set block [ord::get_db_block]
set stream [open $build/reports/$target.swaps.tcl]
set wanted {}
foreach line [split [string trim [read $stream]] \n] {
    lassign $line command inst_name cell
    if {$command ne "replace_cell"} { error "unexpected line in $target.swaps.tcl: $line" }
    dict set wanted $inst_name $cell
}
close $stream
dict for {inst_name cell} $wanted {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} { error "swap of $inst_name to $cell did not take" }
}
puts "top: applied $lines lines of $target.swaps.tcl, [dict size $wanted] cells checked"
write_db $build/$target.odb
