# Elbaite-TQ top: SLVT views for the setup ECO stage

# The SLVT cells' abstract, and their Liberty at each named corner, after
# the database. The top's other stages read RVT and LVT alone.
proc read_slvt {corners} {
    global platform corner_names
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner [dict get $corner_names $corner]] : {}}]
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_SLVT_${corner}_nldm_*.lib*] {
                if {[string match *_250407.* $lib]} continue
                read_liberty {*}$option $lib
            }
        }
    }
}
