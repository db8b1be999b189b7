# Elbaite-TQ top hold patch, functional setup guard

# The hold cells themselves go in by eco.tcl, one mode a session, and only
# the nets that they change are routed again (patch_route.tcl)
source $::env(TOP_ROOT)/flow/top/patch_common.tcl

if {$step eq "guard"} {
    read_database $build/$source.odb func
    foreach corner {slow fast} { read_spef -corner $corner $source_spef }
    read_sdc $root/constraints/elbaite_tq.func.sdc
    set_propagated_clock [all_clocks]
    patch_report "func mode on $source"
    set stream [open $build/reports/$target.setup_guard.txt w]
    puts $stream "# Functional endpoints under $patch_setup_guard ps of setup slack at SS, with their slack in ps, written by the patch stage's guard session"
    set count 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $patch_setup_guard] {
        puts $stream [format "%s %.1f" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
        incr count
    }
    close $stream
    puts "top: $count functional endpoints under $patch_setup_guard ps of setup slack written to $target.setup_guard.txt"
    exit
}

error "unknown patch step $step"
