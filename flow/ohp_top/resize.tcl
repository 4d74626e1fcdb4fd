source $::env(COMMON_FLOW_DIR)/scan_enable_tree.tcl

# port buffers
# Sign-off asks for a buffer or pad at every port. The flow's own port buffering stays off,
# because the output registers already drive their pins through inverters, and a buffer goes in
# only where a port meets anything else: a lane register, a clock pin's test mux, the ring's node
# compare or a partition pin.
set block [ord::get_db_block]
set port_buffers 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set io [$term getIoType]
  set unbuffered 0
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {($io eq "INPUT" && [$pin isInputSignal]) || ($io eq "OUTPUT" && [$pin isOutputSignal])} {
      if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
        set unbuffered 1
      }
    }
  }
  if {$unbuffered} {
    set cell [expr {[$net getSigType] eq "CLOCK" ? "BUFx12f_ASAP7_75t_R" : "BUFx4f_ASAP7_75t_R"}]
    set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer -net_name port_net]
    # later repair takes a buffer on a static input out again as redundant
    set_dont_touch $buffer
    incr port_buffers
  }
}
puts "port buffers: $port_buffers"

# long nets on the upper layers
# Nets that cross the east region or run beside the partitions are priced and routed on M5 to
# M7, whose resistance is a third of the layers below, so that repair buffers them far less.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set long_span [expr {$::env(LONG_NET_SPAN) * $dbu}]
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span >= $long_span} {
    lappend long_nets [$net getName]
  }
}
if {[llength $long_nets]} {
  set_net_routing -layers $::env(LONG_NET_LAYERS) [get_nets $long_nets]
}
puts "long nets on $::env(LONG_NET_LAYERS): [llength $long_nets] of at least $::env(LONG_NET_SPAN) um"
