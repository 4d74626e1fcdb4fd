# the mode's own constraints, as the top's own timing reads them
# The port budgets count from the register nearest each clock's mean arrival. Sign-off picks it
# among the registers that the top holds with the partitions as their timing views; read flat,
# the same procedures would pick it among the partitions' registers too, which in shift lie
# 25 to 45 ps earlier on the mean. The constraints are therefore written out by a session on the
# top with the partitions' views (scripts/flat_reference.tcl) and read here, so that the budgets
# count from the same registers as at sign-off and in the hand-off constraints.
source $flat_reference

# In the functional modes the partitions' own bounds are added; in shift one clock times every
# register at both levels, and only the synchronizers' first stages need an exception.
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

    # partition scan ports
    # In these modes scan_en is 0 and no scan input reaches state (the equivalence run of the
    # routed netlists with scan_en held at 0, make equivalence-final), so each level only bounds
    # its own stretch of a chain to one core period: the top from scan_in to the partition's pin,
    # the partition from its pin to the chain's first flop, and the same for the chain outputs.
    # Read flat the two stretches are one path, which is bounded here by their sum.
    set_max_delay 1250 -ignore_clock_latency -from [get_ports scan_in*] -through [get_pins u_port?/scan_in*]
    set_max_delay 1250 -ignore_clock_latency -through [get_pins u_port?/scan_out*] -to [get_ports scan_out*]
} else {
    # discarded captures in shift
    # In shift a partition's slice clock pins take the shift clock about 130 ps before its core
    # clock pin (both gates of a slice mux pass the shift clock, and the OR follows the lane
    # clock's test mux beside it), so functional paths from one clock pin's registers into those
    # of another miss hold when read flat; each level's own shift timing meets them. Their captures
    # are discarded in shift: a scan flop loads its scan input, and the first stages of the
    # synchronizers are not scanned. The scan shift run of the routed pair that holds the output
    # of every synchronizer first stage and the data input of every scan flop at X throughout
    # shift, at both levels, passes every chain (make scan-shift-x; its bad case, make
    # scan-shift-x-bad, holds chain flops at X and fails). Hold into those data pins is therefore
    # not judged in this mode; the scan inputs, the lockup latches and the chain ports are.
    set firsts [get_cells -hierarchical -quiet -filter "ref_name =~ DFF*" *sync_first*]
    set scanned [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*" *]
    if {![llength $firsts] || ![llength $scanned]} {
        error "[llength $firsts] synchronizer first stages and [llength $scanned] scan flops found"
    }
    set data {}
    foreach pin [get_pins -of_objects [concat $firsts $scanned]] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            lappend data $pin
        }
    }
    if {[llength $data] != [llength $firsts] + [llength $scanned]} {
        error "[llength $data] data pins found on [llength $firsts] synchronizer first stages and [llength $scanned] scan flops"
    }
    set_false_path -hold -to $data
    puts "flat_top: hold not judged into the data pins of [llength $firsts] synchronizer first stages and [llength $scanned] scan flops in shift"
}
