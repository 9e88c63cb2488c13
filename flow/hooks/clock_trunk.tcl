# TIE CELL SPACING
# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

# BANDS
# The central band lies between the two macro rows. Sinks outside it are SRAM
# side pins and the few cells in the gaps and outer bands.
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south_top [$core yMin]
set north_bottom [$core yMax]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box yMin] < $core_middle} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set band_bottom $south_top
set band_top $north_bottom
set spine_y [expr {($band_bottom + $band_top) / 2}]

# TRUNK BUFFERS
# A clock buffer placed at (x, y) in database units, driven by the given net,
# that drives a new net of the given name. The buffer takes the name with
# _buffer added, because a SPEF reader takes a node of a net that shares its
# name with an instance for a pin of that instance.
proc add_trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master ${name}_buffer]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc sink_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLUSTERS
# Items are {payload x y}. The list is halved along the longer side of its
# extent at the median until every part holds at most size items and spans at
# most span database units, which gives compact groups.
proc clusters {items size span} {
  if {[llength $items] <= 1} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && max($width, $height) <= $span} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 $half-1] $size $span] [clusters [lrange $sorted $half end] $size $span]]
}

proc centroid {items} {
  set count [llength $items]
  return [list [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / $count}]]
}

# A new cell of the given master at (x, y) whose output drives the pins of
# the group on a new clock net. Its input is left for the caller.
proc add_clock_driver {master name input_pin output_pin group} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  lassign [centroid $group] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm $output_pin] connect $net
  foreach item $group {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  return $inst
}

proc located {iterms} {
  return [lmap iterm $iterms { list $iterm {*}[sink_xy $iterm] }]
}

# CLOCK TREE BELOW THE COLUMNS
# Every register sits two cells below its column or bus trunk net: a tap that
# serves a region, then either a clock gate or a leaf buffer that drives its
# registers directly. The gates of the netlist are copied into local groups
# so that none drives more than gate_share registers within gate_span, and
# the copies use the four-drive gate. With 12 registers within 120 um, 1,608
# register clock pins behind gates read 150 to 200 ps of slew at tt on the
# routed database (R09), and with 8 within 80 um 43 still read over 150 ps on
# placement parasitics, at gates that spanned 73 to 80 um. Ungated registers and SRAM clock pins
# take leaf buffers of leaf_share. The gate and leaf drivers are then grouped
# by place into taps of tap_share within tap_span. Groups that reach across
# an SRAM or between two macros made the slowest branches (a leaf over two
# SRAM clock pins took 0.87 ns at ss), so a group is split by its span too.
set ::gate_share 8
set ::gate_span [expr {60 * $dbu}]
set ::leaf_share 16
set ::tap_share 24
set ::sink_span [expr {120 * $dbu}]
set ::tap_span [expr {600 * $dbu}]
set ::gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set ::leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set ::tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

# The gates of one root net, each split into copies by place. Returns the
# CLK pins of the gates and copies.
proc split_gates {root_net} {
  set block [ord::get_db_block]
  set gate_pins {}
  foreach iterm [clock_loads $root_net] {
    set inst [$iterm getInst]
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set groups [clusters [located [clock_loads $gated]] $::gate_share $::gate_span]
    $inst swapMaster $::gate_master
    lassign [centroid [lindex $groups 0]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    lappend gate_pins [$inst findITerm CLK]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set copy [add_clock_driver $::gate_master [$inst getName]_copy_$index CLK GCLK $group]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      lappend gate_pins [$copy findITerm CLK]
    }
  }
  puts "clock gates of [$root_net getName]: [llength $gate_pins] after copies"
  return $gate_pins
}

# Leaf buffers for the loads of a root net that are not gates, and taps for
# the gate and leaf drivers. The taps are left for the caller to drive.
proc build_leaves_and_taps {tree root_net gate_pins} {
  set others {}
  foreach iterm [clock_loads $root_net] {
    if {![string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} { lappend others $iterm }
  }
  set drivers $gate_pins
  set index 0
  foreach group [clusters [located $others] $::leaf_share $::sink_span] {
    set leaf [add_clock_driver $::leaf_master ${tree}_leaf_$index A X $group]
    [$leaf findITerm A] connect $root_net
    lappend drivers [$leaf findITerm A]
    incr index
  }
  set taps {}
  set index 0
  foreach group [clusters [located $drivers] $::tap_share $::tap_span] {
    lappend taps [add_clock_driver $::tap_master ${tree}_tap_$index A X $group]
    incr index
  }
  puts "clock tree $tree: $index taps, [llength $gate_pins] gates, [llength [clusters [located $others] $::leaf_share $::sink_span]] leaf buffers"
  return $taps
}

set trunk_nets {}

# CORE TRUNK
# A root buffer beside the mux drives the trunk up the west side, and a corner
# buffer there drives it east along the middle of the central band to two
# spine buffers at its centre. The taps are taken in order of x and split
# into columns of equal count, since most of them crowd the middle of the
# band, and each column buffer stands on the spine at the median x of its
# taps. Equal columns took the median register insertion from 3.62 to 3.36 ns
# at ss on placement parasitics, against columns of equal width.
set core_mux [$block findInst u_core_clock_mux.u_mux]
set core_root_net [[$core_mux findITerm X] getNet]
lassign [$core_mux getLocation] mux_x mux_y

set west_x [expr {[$core xMin] + 15 * $dbu}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_gates [split_gates $core_root_net]
set core_taps [build_leaves_and_taps core_clock $core_root_net $core_gates]

set root [add_trunk_buffer core_clock_root [expr {$mux_x + 15 * $dbu}] $mux_y $core_root_net]
set corner [add_trunk_buffer core_clock_corner $west_x $spine_y $root]
set spine_west [add_trunk_buffer core_clock_spine_west [expr {$centre_x - 10 * $dbu}] $spine_y $corner]
set spine_east [add_trunk_buffer core_clock_spine_east [expr {$centre_x + 10 * $dbu}] $spine_y $corner]
lappend trunk_nets $root $corner $spine_west $spine_east

set columns 14
set ordered [lsort -integer -index 1 [lmap tap $core_taps { list $tap [lindex [$tap getLocation] 0] }]]
set count [llength $ordered]
for {set column 0} {$column < $columns} {incr column} {
  set group [lrange $ordered [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
  if {![llength $group]} continue
  set x [lindex $group [expr {[llength $group] / 2}] 1]
  set spine [expr {$x < $centre_x ? $spine_west : $spine_east}]
  set net [add_trunk_buffer core_clock_column_$column $x $spine_y $spine]
  foreach entry $group {
    [[lindex $entry 0] findITerm A] connect $net
  }
  lappend trunk_nets $net
}

# BUS TRUNK
# hclk runs along the south band to the east end and up to its logic, which
# sits against the east edge.
set bus_mux [$block findInst u_bus_clock_mux.u_mux]
set bus_root_net [[$bus_mux findITerm X] getNet]
lassign [$bus_mux getLocation] mux_x mux_y
set south_y [expr {([$core yMin] + [lindex [lsort -integer [lmap box $macros { lindex $box 1 }]] 0]) / 2}]
set east_x [expr {[$core xMax] - 15 * $dbu}]

set bus_gates [split_gates $bus_root_net]
set bus_taps [build_leaves_and_taps bus_clock $bus_root_net $bus_gates]
set net [add_trunk_buffer bus_clock_root [expr {$mux_x + 15 * $dbu}] $mux_y $bus_root_net]
lappend trunk_nets $net
set net [add_trunk_buffer bus_clock_south [expr {$centre_x}] $south_y $net]
lappend trunk_nets $net
set net [add_trunk_buffer bus_clock_east $east_x $south_y $net]
lappend trunk_nets $net
foreach tap $bus_taps {
  [$tap findITerm A] connect $net
}

# TREE BUILDER
# The tree builder runs only on the sample clock, which keeps a tree of its
# own from its mux. Trunk nets take the default wire rule: with the plan's
# double width and spacing the detailed router left eight of them in pieces.
set smp_net [[[$block findInst u_smp_clock_mux.u_mux] findITerm X] getNet]
# The sample clock's gates are copied by place like the others: the tree
# builder builds no tree below a gate whose net is not listed, and the six
# gates of the netlist each drove their registers directly.
set smp_gates [split_gates $smp_net]
puts "clock trunk: [llength $trunk_nets] trunk nets, [llength $core_taps] core taps, [llength $bus_taps] bus taps"
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load -clk_nets [$smp_net getName]]
