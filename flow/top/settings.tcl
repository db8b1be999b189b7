# Elbaite-TQ top settings

set root $::env(TOP_ROOT)
set build $::env(TOP_BUILD)
set platform $::env(PLATFORM_DIR)
set tile_lef $::env(TOP_TILE_LEF)

# Views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set sram_lef $platform/lef/fakeram7_64x256.lef
set sram_lib $platform/lib/NLDM/fakeram7_64x256.lib
set sram_master fakeram7_64x256
set tile_master tq_shard
set site asap7sc7p5t
# The tiles' taps are the LVT flavour, and the top's are the same master,
# so that a well check that takes as taps only the masters the top itself
# places finds the tiles' taps too
set tap_master TAPCELL_ASAP7_75t_L

# Floorplan
# Channels between tiles: where two notches meet, and where two tile bodies meet
set notch_channel 2.16
set body_channel 2.16

# Spine height, 120 rows
set spine_height 32.4

# Halo between the SRAM and the top's rows: wide on the pin edge, where the
# hold buffers stand, and narrow toward the band above the SRAM
set sram_pin_halo 1.08
set sram_top_halo 0.54

# The spine's row next to an SRAM would meet its grid's straps nowhere, so it goes
set sram_spine_halo 0.3
set tile_halo 0.27
set tap_distance 25

# Global router gcell, 15 average M2 pitches from the die's origin. Each
# notch-edge pin's gcell must reach this far into the notch.
set gcell_size 0.570
set gcell_margin 0.10

# Placement
set place_density 0.6

# Pins
set side_layers {M4 M6}
set edge_layers {M7}

# Power grid
set rail_width 0.018
set spine_straps {M5 0.12 5.4 M6 0.288 10.8}
set m7_width 0.544
set m7_pitch 10.8
set mesh_width 2.0
set mesh_spacing 1.0
set pad_size 16.0

# Chain counts from the RTL package
proc package_value {name} {
    global root
    set stream [open $root/rtl/tq_pkg.sv]
    set text [read $stream]
    close $stream
    if {![regexp "localparam int $name = (\\d+);" $text -> value]} { error "tq_pkg.sv gives no number for $name" }
    return $value
}
set shards [package_value SHARDS]
set tile_chains [package_value TILE_CHAINS]
set top_chains [package_value TOP_CHAINS]
set top_first_chain [expr {$shards * $tile_chains}]

# Tile timing views, one a corner, or none while the tile is a black box
set tile_lib [expr {[info exists ::env(TOP_TILE_LIB)] ? $::env(TOP_TILE_LIB) : ""}]
set corner_names {SS slow FF fast TT typical}

# Take the tiles' shift-mode views for this session. The functional views
# time the tiles' scan pins against no clock, so every session that repairs
# or reports shift-mode hold calls this before read_views. The flow names
# the views in TOP_TILE_SHIFT_LIB alone.
proc use_shift_views {} {
    global tile_lib
    if {![info exists ::env(TOP_TILE_SHIFT_LIB)] || $::env(TOP_TILE_SHIFT_LIB) eq ""} { error "no shift-mode tile views are named" }
    set tile_lib $::env(TOP_TILE_SHIFT_LIB)
    puts "top: tiles timed by their shift-mode views"
}

# Read the LEFs, then the Liberty of one corner, or of several as named corners
proc read_views {corners} {
    global tech_lef cell_lefs sram_lef sram_lib tile_lef tile_lib platform corner_names
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $sram_lef
    read_lef $tile_lef
    if {![llength $corners]} return
    source $platform/liberty_suppressions.tcl
    if {[llength $corners] > 1} { define_corners {*}[lmap corner $corners { dict get $corner_names $corner }] }
    foreach corner $corners {
        set name [dict get $corner_names $corner]
        set option [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
        foreach vt {R L} {
            foreach group {AO INVBUF OA SIMPLE SEQ} {
                foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] {
                    # The FF corner ships a second SIMPLE view that repeats every cell
                    if {[string match *_250407.* $lib]} continue
                    read_liberty {*}$option $lib
                }
            }
        }
        read_liberty {*}$option $sram_lib
        if {$tile_lib ne ""} {
            set view [string map [list CORNER $name] $tile_lib]
            if {![file exists $view]} { error "no tile view $view" }
            read_liberty {*}$option $view
        }
    }
    if {$tile_lib eq ""} { puts "top: no tile view, the tiles are timed as black boxes" }
}

# Give M8 and M9 the extraction rules' resistance, which the platform leaves
# out, so that reports on the mesh run
proc set_upper_rc {} {
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
}

# Legalize new cells with the macros out. The legalizer takes a tile's whole
# outline as taken, notch and all, and no row stands under a tile or an
# SRAM, so no cell can land on them.
proc legalize {} {
    global tile_master sram_master
    puts "top: [join_regions] new cells joined a region"
    set saved [lmap inst [concat [macros_of $tile_master] [macros_of $sram_master]] { take_out $inst }]
    detailed_placement
    foreach record $saved { put_back $record }
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

proc status {text} {
    global build
    set file [open $build/STATUS.txt a]
    puts $file "[clock format [clock seconds] -format %H:%M -gmt 1]  $text"
    close $file
    puts "STATUS: $text"
}

# Scan
set phase_limit 0.30
set chain_limit 320
set chains_per_phase [expr {$top_chains / 4}]
set sync_first_stages {*u_sync.stage1* *u_core_reset.stage1* *u_fabric_reset.stage1*}

# Cells that repair must not use, as in synthesis. Scan flops stay free for sizing.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}

# Clock tree
# Clock wires are estimated on M5, and the tree is built from LVT buffers,
# because three muxes stand in series between the port and a register.
set clock_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_diameter 20
# Leaves of at most 10 registers, and no leaf above 14 once the port
# registers have moved between leaves
set clock_cluster_size 10
set clock_leaf_limit 14

# The tiles' registers and the top's meet within this gap, at steps of one buffer
set tile_clock_tolerance 12e-12
set delay_buffer BUFx2_ASAP7_75t_R
set tile_clock_driver BUFx12f_ASAP7_75t_L

# Repair margins in ps, the libraries' time unit, which repair_timing reads
set setup_margin 10
set hold_margin 15

# Functional setup slack at SS that must be left at a pin once the hold
# cells in front of it are counted, in ps. Setup read 20 ps worse on the
# extracted route than on the global routes in the g1 run (-12.2 to -32.7 ps).
set hold_setup_guard 30
# The functional stage on global routes lists every pin under this slack,
# and a pin that it leaves out counts as having this much
set guard_reach 400

# Slew and capacitance margins of repair_design, in percent. Sign-off read
# up to 0.333 ns of slew at SS (limit 0.32 ns) on 64 to 68 um write-data
# nets to the SRAMs of the t8 top, which the global routes' estimate had
# kept under 0.256 ns, 20% below the limit; 30% leaves 0.224 ns.
set slew_margin 30
set cap_margin 20

# Delay cells that hold repair may use. The platform bars every *xp* cell,
# these among them, and with plain buffers alone hold repair needs about
# twice the cells, more than the notch strips hold.
set hold_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}

# Routing
# The global router runs up to M8, which gets no capacity. With M7 as its top
# layer, it blocks M7 over any block that obstructs M6, which the tile does.
set signal_layers M2-M7
set router_layers M2-M8
set clock_layers M4-M7
set top_signal_layer M7
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
