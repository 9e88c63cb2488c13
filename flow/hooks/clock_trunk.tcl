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
# Every register sits two cells below its column: a tap, then a clock gate or
# a leaf buffer that drives it directly. The gates of the netlist are copied
# into groups of at most gate_share registers within gate_span, using the
# four-drive gate. Ungated registers and SRAM clock pins take leaf buffers of
# leaf_share within sink_span. The gates and leaves are then grouped by place
# into taps of tap_share within tap_span, apart for the central band and for
# the outer bands and gaps, so that no tap net reaches across a macro row.
# With taps of 24 within 600 um, the longest tap nets read 0.7 to 0.9 ns at
# ss on placement parasitics (run R15). The trunk stages are built as
# buffers here and become inverters after the tree builder, which splits
# clock inverters to one load each.
set ::gate_share 8
set ::gate_span [expr {60 * $dbu}]
set ::leaf_share 16
set ::tap_share 16
set ::sink_span [expr {120 * $dbu}]
set ::tap_span [expr {300 * $dbu}]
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

# Central band, or the outer band or gap on the north or south side.
proc band_side {y} {
  if {$y < $::band_bottom} { return south }
  if {$y > $::band_top} { return north }
  return central
}

# Leaf buffers for the loads of a root net that are not gates, and taps for
# the gate and leaf drivers, clustered apart for each side. The taps are left
# for the caller to drive. Returns {side tap} pairs.
proc build_leaves_and_taps {tree root_net gate_pins} {
  set others {}
  foreach iterm [clock_loads $root_net] {
    if {![string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} { lappend others $iterm }
  }
  set drivers $gate_pins
  set index 0
  set leaf_groups [clusters [located $others] $::leaf_share $::sink_span]
  foreach group $leaf_groups {
    set leaf [add_clock_driver $::leaf_master ${tree}_leaf_$index A X $group]
    [$leaf findITerm A] connect $root_net
    lappend drivers [$leaf findITerm A]
    incr index
  }
  set sides [dict create central {} north {} south {}]
  foreach item [located $drivers] {
    dict lappend sides [band_side [lindex $item 2]] $item
  }
  set taps {}
  set index 0
  dict for {side items} $sides {
    if {![llength $items]} continue
    foreach group [clusters $items $::tap_share $::tap_span] {
      lappend taps $side [add_clock_driver $::tap_master ${tree}_tap_$index A X $group]
      incr index
    }
  }
  puts "clock tree $tree: $index taps, [llength $gate_pins] gates, [llength $leaf_groups] leaf buffers"
  return $taps
}

proc median_x {insts} {
  set xs [lsort -integer [lmap inst $insts { lindex [$inst getLocation] 0 }]]
  return [lindex $xs [expr {[llength $xs] / 2}]]
}

# SCAN CLOCK PORT
# In mode func scan_clk is only data to the root muxes, so the flow gave the
# port an input buffer and its repair made that a delay cell (clkdlybuf4s15_1)
# with 4.5 ns of slew at ss, which put 3.5 ns ahead of every tree in mode
# shift. The port now drives the core and bus muxes beside it straight, as
# their own clock ports do. The sample clock's mux stands beside
# sample_capture, 1.25 mm away, and takes scan_clk from a clkbuf_16 beside the
# port: one buffer for all three muxes took 0.58 ns and gave the two near
# muxes 0.57 ns of slew (run R16). Both nets are kept from later repair.
set scan_net [[$block findBTerm scan_clk] getNet]
set removed 0
while {1} {
  set buffer ""
  foreach iterm [$scan_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master getType] eq "CORE" && ![string match *mux2* [$master getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} break
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $scan_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr removed
}
set port_box [[$block findBTerm scan_clk] getBBox]
set scan_buffer [odb::dbInst_create $block $::trunk_master scan_clock_port_buffer]
$scan_buffer setLocation [expr {[$port_box xMax] + 15 * $dbu}] [$port_box yMin]
$scan_buffer setPlacementStatus PLACED
set scan_tree [odb::dbNet_create $block scan_clock_sample]
set smp_mux [$block findInst u_smp_clock_mux.u_mux]
foreach iterm [$scan_net getITerms] {
  if {[$iterm getInst] eq $smp_mux} {
    $iterm disconnect
    $iterm connect $scan_tree
  }
}
[$scan_buffer findITerm A] connect $scan_net
[$scan_buffer findITerm X] connect $scan_tree
foreach net [list $scan_net $scan_tree] {
  $net setSigType CLOCK
  $net setDoNotTouch 1
}
puts "scan clock port: $removed buffers removed, [llength [$scan_net getITerms]] pins on the port, [llength [$scan_tree getITerms]] on its buffer"

set trunk_nets {}

# CORE TRUNK
# A root buffer beside the mux drives the trunk up the west side, and a corner
# buffer there drives it east along the middle of the central band to two
# spine buffers at its centre, and each spine half drives its columns. The
# central taps are taken in order of x and split into 14 columns of equal
# count, each column
# buffer on the spine at the median x of its taps, so that a column net stays
# inside the central band. R15 found the tail of the earlier tree on the two
# columns that also reached the outer bands (up to 2.6 mm of column net, 0.7
# to 0.8 ns at ss), so the taps of the outer bands and gaps take branches of
# their own.
set core_mux [$block findInst u_core_clock_mux.u_mux]
set core_root_net [[$core_mux findITerm X] getNet]
lassign [$core_mux getLocation] mux_x mux_y

set west_x [expr {[$core xMin] + 15 * $dbu}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set ::band_bottom $band_bottom
set ::band_top $band_top
set core_gates [split_gates $core_root_net]
set core_taps [build_leaves_and_taps core_clock $core_root_net $core_gates]

set root [add_trunk_buffer core_clock_root [expr {$mux_x + 15 * $dbu}] $mux_y $core_root_net]
set corner [add_trunk_buffer core_clock_corner $west_x $spine_y $root]
lappend trunk_nets $root $corner

# Each side of the spine has a near and a far driver at the centre, so that
# neither carries more than about six column inputs. One driver for seven
# columns and four outer columns took 0.73 ns at ss.
proc spine_for {x} {
  set side [expr {$x < $::centre_x ? "west" : "east"}]
  set reach [expr {abs($x - $::centre_x) < $::near_reach ? "near" : "far"}]
  return [dict get $::spines $side $reach]
}
set ::centre_x $centre_x

set central {}
set outer [dict create north {} south {}]
foreach {side tap} $core_taps {
  if {$side eq "central"} {
    lappend central $tap
  } else {
    dict lappend outer $side $tap
  }
}

set columns 14
set ordered [lsort -integer -index 1 [lmap tap $central { list $tap [lindex [$tap getLocation] 0] }]]
set count [llength $ordered]
set column_xs {}
for {set column 0} {$column < $columns} {incr column} {
  set group [lrange $ordered [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
  lappend column_xs [lindex $group [expr {[llength $group] / 2}] 1]
}
set distances [lsort -integer [lmap x $column_xs { expr {abs($x - $centre_x)} }]]
set ::near_reach [lindex $distances [expr {[llength $distances] / 2}]]

# The far west driver stands on the corner net at the median x of its own
# columns, which the corner net passes on its way to the centre. At the
# centre its net ran 0.7 mm back west to the westmost column, whose taps
# were the latest of the tree (run R16). The other three stand at the centre.
set far_west {}
foreach x $column_xs {
  if {$x < $centre_x && $centre_x - $x >= $::near_reach} { lappend far_west $x }
}
set spines {}
foreach {side offset} {west -10 east 10} {
  foreach reach {near far} {
    set x [expr {$centre_x + ($reach eq "near" ? 1 : 3) * $offset * $dbu}]
    if {$side eq "west" && $reach eq "far" && [llength $far_west]} {
      set x [expr {[lindex [lsort -integer $far_west] [expr {[llength $far_west] / 2}]] - 10 * $dbu}]
    }
    set net [add_trunk_buffer core_clock_spine_${side}_$reach $x $spine_y $corner]
    dict set spines $side $reach $net
    lappend trunk_nets $net
  }
}
set ::spines $spines
for {set column 0} {$column < $columns} {incr column} {
  set group [lrange $ordered [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
  if {![llength $group]} continue
  set x [lindex $group [expr {[llength $group] / 2}] 1]
  set spine [spine_for $x]
  set net [add_trunk_buffer core_clock_column_$column $x $spine_y $spine]
  foreach entry $group {
    [[lindex $entry 0] findITerm A] connect $net
  }
  lappend trunk_nets $net
}

# The outer taps of each side are grouped by place into outer columns, whose
# buffers stand on the spine at the group's x like the others.
set index 0
dict for {side taps} $outer {
  if {![llength $taps]} continue
  set items [lmap tap $taps { list $tap {*}[$tap getLocation] }]
  foreach group [clusters $items 8 [expr {700 * $dbu}]] {
    set members [lmap item $group { lindex $item 0 }]
    set x [median_x $members]
    set net [add_trunk_buffer core_clock_outer_$index $x $spine_y [spine_for $x]]
    foreach tap $members {
      [$tap findITerm A] connect $net
    }
    lappend trunk_nets $net
    incr index
  }
}
puts "core trunk: $columns columns of [llength $central] central taps, $index outer columns"

# BUS TRUNK
# hclk runs along the south band to below its logic, which sits against the
# east edge, and up to a buffer at the middle of its taps. At the east edge
# of the south band that buffer's net spanned 1.8 mm of taps (0.56 ns at ss).
set bus_mux [$block findInst u_bus_clock_mux.u_mux]
set bus_root_net [[$bus_mux findITerm X] getNet]
lassign [$bus_mux getLocation] mux_x mux_y
set south_y [expr {([$core yMin] + [lindex [lsort -integer [lmap box $macros { lindex $box 1 }]] 0]) / 2}]

set bus_gates [split_gates $bus_root_net]
set bus_taps [lmap {side tap} [build_leaves_and_taps bus_clock $bus_root_net $bus_gates] { set tap }]
set bus_x [median_x $bus_taps]
set bus_ys [lsort -integer [lmap tap $bus_taps { lindex [$tap getLocation] 1 }]]
set bus_y [lindex $bus_ys [expr {[llength $bus_ys] / 2}]]
set net [add_trunk_buffer bus_clock_root [expr {$mux_x + 15 * $dbu}] $mux_y $bus_root_net]
lappend trunk_nets $net
set net [add_trunk_buffer bus_clock_south [expr {$centre_x}] $south_y $net]
lappend trunk_nets $net
set net [add_trunk_buffer bus_clock_east $bus_x $bus_y $net]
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
puts "clock trunk: [llength $trunk_nets] trunk nets, [expr {[llength $core_taps] / 2}] core taps, [llength $bus_taps] bus taps"
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load -clk_nets [$smp_net getName]]
