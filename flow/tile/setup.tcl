# Tile session setup

source flow/tile/settings.tcl
set tile_build $::env(TILE_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $::env(NUM_CORES)

# Libraries in the three flavours, at the slow corner alone until the clock
# tree, and at the slow and fast corners from the tree on, where hold is repaired
source $platform/liberty_suppressions.tcl
if {![info exists tile_corners]} { set tile_corners {slow} }
set tile_corner_tags {slow SS fast FF typical TT}
# The platform holds a second, later SIMPLE library for RVT at FF. Its own
# corner lists name the first, so the later one is left out.
proc tile_libraries {tag} {
  global platform
  lsearch -all -inline -not [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_${tag}_nldm_*]] *_250407.*
}
if {[llength $tile_corners] == 1} {
  foreach lib [tile_libraries [dict get $tile_corner_tags $tile_corners]] { read_liberty $lib }
} else {
  define_corners {*}$tile_corners
  foreach corner $tile_corners {
    foreach lib [tile_libraries [dict get $tile_corner_tags $corner]] { read_liberty -corner $corner $lib }
  }
}

# Keep repair off the cells that synthesis avoids. Scan flops stay free for sizing.
set tile_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}

# Open a stage's database with parasitics estimates and repair limits
proc tile_open {odb} {
  global platform tile_dont_use tile_signal_layers
  read_db $odb
  source $platform/setRC.tcl
  set_dont_use $tile_dont_use
  set_routing_layers -signal $tile_signal_layers -clock M4-M6
}

# Write a stage's database and report where it went
proc tile_save {name} {
  global tile_build
  write_db $tile_build/$name.odb
  puts "tile: wrote $tile_build/$name.odb"
}
