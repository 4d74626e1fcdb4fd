# the mode's own constraints
source $flat_constraints/ohp_top_$flat_mode.sdc

# The shift mode needs nothing more, since one clock times every register at both levels.
if {$flat_mode ne "scan_shift"} {
    # module pins
    # With the partitions as Liberty cells, u_port?/reg_rounds* and u_port?/grp_l*_arm are cell
    # pins that end a path. Read flat they are module pins, which end none, so the bounds of the
    # mode's constraints on them match nothing. They are set here once more as bounds through
    # those pins.
    # FRAME_ROUNDS is written only while the ports are in reset
    set_max_delay 625 -ignore_clock_latency -through [get_pins u_port?/reg_rounds*]
    # static while the slices run
    set_false_path -hold -through [get_pins u_port?/reg_rounds*]
    # each arm level is synchronized in its slice clock inside the partition
    set_max_delay 625 -ignore_clock_latency -through [get_pins u_port?/grp_l*_arm]
    # synchronized inside the partition, no hold relation
    set_false_path -hold -through [get_pins u_port?/grp_l*_arm]

    # partition crossings
    # The partition's own constraints bound its crossings between the slice clocks and CORE,
    # which the top's constraints never see. Flat, the slice clocks are the top's receive clocks
    # in 400G mode and its lane clocks in 4x100G mode, so the same bounds are set on those.
    foreach port {0 1 2 3} {
        set slices [expr {$flat_mode eq "func_400g" ? "rxp_p$port" : [lmap lane {0 1 2 3} {string cat rxl_p${port}_l$lane}]}]
        foreach slice $slices {
            # FIFO pointers, status levels, event toggles and the group number
            set_max_delay 625 -ignore_clock_latency -from [get_clocks $slice] -to [get_clocks core]
            # synchronized crossing, no hold relation
            set_false_path -hold -from [get_clocks $slice] -to [get_clocks core]
            # group arm, the core reset into the FIFO write side and the read side's reset state
            set_max_delay 625 -ignore_clock_latency -from [get_clocks core] -to [get_clocks $slice]
            # synchronized crossing, no hold relation
            set_false_path -hold -from [get_clocks core] -to [get_clocks $slice]
        }
    }

    # partition scan links
    # The partitions' lockup latches hand a chain to the next tree and are read only in shift,
    # so they are bounded as in the partition's own constraints.
    set lockups [get_cells -quiet u_port?/scan_lockup_*]
    if {[llength $lockups]} {
        # shift-only link into another clock tree
        set_max_delay 625 -ignore_clock_latency -from $lockups
        # shift-only link, no hold relation between the trees here
        set_false_path -hold -from $lockups
    }
}
