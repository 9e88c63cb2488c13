# CLOCK TREE REPAIR ON EXTRACTED PARASITICS
# Two steps of the ECO's first round: the tap balance, and the clock pin slew.

# TAP BALANCE
# The clock stage balances the taps of the trunk trees with chains of
# clkbuf_2 stages at each tap driver's input, on placement parasitics. Routed,
# the trunk and column stages, which drive long wires, come out 0.05 to
# 0.15 ns faster than their estimates, and the short chains do not. The taps
# with the longest chains are then the latest and the taps without one the
# earliest: clk_core's skew opened from 0.39 ns at the clock stage to 0.70 ns
# on the ECO's extraction (run R18). The ECO therefore balances the taps again
# on its own extraction, in its first two rounds, before any other change of
# the round: each tap gains or loses whole stages at its chain's tap end, so
# that its mean at the slow corner lands nearest a target a margin below the
# latest tap that has no chain, which cannot be made earlier.
#
# A stage's worth depends on where it stands. On R21's ECO extraction, one
# stage taken out of a chain that kept at least one moved its tap by -0.14 to
# -0.19 ns on average for chains of two to five (-0.10 ns behind column 13,
# whose net reaches the first stage with a 0.58 ns edge); a chain of one taken
# out moved its tap by -0.23 ns on average (-0.13 to -0.42 ns), since the tap
# driver then takes the column's slow edge in place of the first stage's
# 0.40 ns; a stage put in front of a chain moved it by +0.17 ns (+0.16 to
# +0.19 ns), and a first stage in front of a tap without one by +0.26 ns
# (+0.19 to +0.38 ns). A count of 0.19 ns for every stage left column 13's
# taps 0.09 ns past their target, and its latest register set clk_core's
# insertion (3.466 ns, R21). The balance therefore counts each stage at the
# figure of its place (tap_stage_ns) and takes the count that lands nearest
# the target, and each later balance round starts from what the round before
# it gave. A tap driver that loses its whole chain loads its column net
# itself: when a second round took the last stage from 17 of column 13's 19
# taps, the column's wire delay grew from about 0.20 to 0.25 ns, every tap on
# it came out 0.05 to 0.11 ns later, and the two taps that kept their stage
# became the latest (3.43 ns mean, R21's first round resumed). A third balance
# round takes those up. Sourced by flow/eco.tcl after clock_figures.tcl.
set ::tap_stage_ns {remove 0.17 remove_last 0.22 add 0.17 add_first 0.26}
# A tap moves only where that brings it at least this much nearer its target,
# so that a later round leaves alone a tap that stands about midway between
# two counts, rather than moving it and its column's other taps by a stage's
# error.
set ::tap_gain_ns 0.03

# Expected shift of a tap's mean, in ns, when STAGES stages are added (or
# taken out, if negative) at a chain of LENGTH stages.
proc tap_stage_shift {length stages} {
  set shift 0.0
  if {$stages < 0} {
    for {set left [expr {$length - 1}]} {$left >= $length + $stages} {incr left -1} {
      set shift [expr {$shift - [dict get $::tap_stage_ns [expr {$left == 0 ? "remove_last" : "remove"}]]}]
    }
  } else {
    for {set have $length} {$have < $length + $stages} {incr have} {
      set shift [expr {$shift + [dict get $::tap_stage_ns [expr {$have == 0 ? "add_first" : "add"}]]}]
    }
  }
  return $shift
}

# Register clock pins below one tap net, by their timing names (the database
# escapes brackets, timing names do not). Clock gates, leaf buffers and the
# inverters of odd-parity nets are followed; SRAM clock pins are left out,
# since each takes its own lead on its drivers, and so are antenna diodes.
proc eco_tap_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "BLOCK" || [string match *__diode_* $master]} continue
    if {[regexp {__(clkbuf|clkinv|sdlclkp)_} $master]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend pins {*}[eco_tap_registers [$other getNet]]
        }
      }
    } else {
      lappend pins [string map {\\[ [ \\] ]} [$inst getName]]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# The chain in front of a tap driver, nearest the driver first. Its stages are
# named after the tap net: NET_delay_N at the clock stage, NET_delay_eco_N
# here, each with a number appended by insert_buffer.
proc eco_tap_chain {driver tap_net} {
  set chain {}
  set net [[$driver findITerm A] getNet]
  while {$net ne "NULL"} {
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$source eq "NULL" || ![string match ${tap_net}_delay_* [$source getName]]} break
    lappend chain $source
    set net [[$source findITerm A] getNet]
  }
  return $chain
}

# Takes out the stage nearest the tap driver and returns the net that the
# driver then reads.
proc eco_remove_stage {driver tap_net} {
  set input_pin [$driver findITerm A]
  set stage_net [$input_pin getNet]
  set stage [lindex [eco_tap_chain $driver $tap_net] 0]
  if {$stage eq ""} { error "tap balance: no stage left in front of [$driver getName]" }
  set input [[$stage findITerm A] getNet]
  $input_pin disconnect
  $input_pin connect $input
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $stage_net
  return $input
}

proc eco_add_stage {driver tap_net index} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$driver getLocation] x y
  insert_buffer -net [[[$driver findITerm A] getNet] getName] -load_pins [list [$driver getName]/A] \
    -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
    -location [list [expr {($x - 6000 * $index) / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${tap_net}_delay_eco_$index -net_name ${tap_net}_eco_$index
}

# The taps of one tree (core or bus) that have registers below them: tap net
# name -> {mean insertion, driver, chain length, register pins, insertions}.
proc eco_tree_taps {tree slow} {
  set block [ord::get_db_block]
  set taps {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![regexp "^${tree}_clock_tap_\[0-9\]+_clock\$" $name]} continue
    set pins [eco_tap_registers $net]
    if {![llength $pins]} continue
    set values {}
    foreach pin $pins {
      if {![dict exists $slow $pin]} { error "tap balance: $pin below $name has no insertion at the slow corner" }
      lappend values [dict get $slow $pin]
    }
    set driver [$block findInst [string range $name 0 end-6]]
    if {$driver eq "NULL"} { error "tap balance: no driver for $name" }
    dict set taps $name [list [mean_of $values] $driver [llength [eco_tap_chain $driver $name]] $pins $values]
  }
  if {![dict size $taps]} { error "tap balance: no taps in tree $tree" }
  return $taps
}

# Balances the taps of one tree (core or bus). SLOW maps each register clock
# pin of the tree's clock to its insertion at the slow corner in ns. Returns
# the expected shift of each register moved, and the nets that changed their
# pins without a new cell on them, which must be routed again. A tap gains at
# most MOST_ADDED stages.
proc rebalance_taps {tree slow margin_ns {most_added 4}} {
  set taps [eco_tree_taps $tree $slow]
  if {![dict size $taps]} { error "tap balance: no taps in tree $tree" }
  set free {}
  dict for {name info} $taps {
    if {[lindex $info 2] == 0} { lappend free [lindex $info 0] }
  }
  if {![llength $free]} { error "tap balance: every tap of $tree has a chain" }
  set target [expr {[tcl::mathfunc::max {*}$free] - $margin_ns}]

  set shifts {}
  set rerouted {}
  set added 0
  set removed 0
  set means {}
  dict for {name info} $taps {
    lassign $info mean driver length pins
    set stages 0
    set best [expr {abs($mean - $target)}]
    for {set count -$length} {$count <= $most_added} {incr count} {
      set miss [expr {abs($mean + [tap_stage_shift $length $count] - $target)}]
      if {$miss < $best - $::tap_gain_ns} {
        set best $miss
        set stages $count
      }
    }
    set shift [tap_stage_shift $length $stages]
    lappend means [expr {$mean + $shift}]
    if {$stages == 0} continue
    if {$stages < 0} {
      for {set stage 0} {$stage < -$stages} {incr stage} { set input [eco_remove_stage $driver $name] }
      dict set rerouted [$input getName] $input
      incr removed [expr {-$stages}]
    } else {
      for {set stage 1} {$stage <= $stages} {incr stage} { eco_add_stage $driver $name [expr {$length + $stage}] }
      incr added $stages
    }
    foreach pin $pins { dict set shifts $pin $shift }
    puts [format "eco: tap %s mean %.3f ns, chain %d, %+d stages" $name $mean $length $stages]
  }
  puts [format "eco: tap balance of %s: %d taps, target %.3f ns, %d stages added, %d taken out, expected tap means %.3f to %.3f ns" \
    $tree [dict size $taps] $target $added $removed [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  return [list $shifts $rerouted]
}

# TRIM
# The balance aims each tap's mean at a target, so a tap's latest register can
# stand up to 0.1 ns past it, and a tap whose stages are worth far more than
# their count (core_clock_tap_264 to 267 on the outer_1 net, whose 1,679 um put
# a 0.92 ns edge on their first stage: -0.61 ns for two stages taken out and
# +0.65 ns for two put back, R22) can swing past it. After the last balance
# round the ECO therefore takes one stage from each tap whose latest register
# at the slow corner is later than LATE_NS, and puts one stage in front of each
# tap whose earliest is earlier than EARLY_NS. Returns what rebalance_taps does.
proc trim_taps {tree slow late_ns early_ns} {
  set taps [eco_tree_taps $tree $slow]
  set shifts {}
  set rerouted {}
  set late 0
  set early 0
  dict for {name info} $taps {
    lassign $info mean driver length pins values
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    if {$latest > $late_ns && $length > 0} {
      set stages -1
      set input [eco_remove_stage $driver $name]
      dict set rerouted [$input getName] $input
      incr late
    } elseif {$earliest < $early_ns} {
      set stages 1
      eco_add_stage $driver $name [expr {$length + 1}]
      incr early
    } else {
      continue
    }
    set shift [tap_stage_shift $length $stages]
    foreach pin $pins { dict set shifts $pin $shift }
    puts [format "eco: trim tap %s %.3f to %.3f ns, chain %d, %+d stage" $name $earliest $latest $length $stages]
  }
  puts [format "eco: trim of %s: %d taps over %.3f ns lost a stage, %d under %.3f ns gained one" \
    $tree $late $late_ns $early $early_ns]
  return [list $shifts $rerouted]
}

# CLOCK PIN SLEW
# Sign-off holds the slew at every register clock pin to 150 ps at
# tt_025C_1v80. R19 met it everywhere but at the seven registers of one clock
# gate copy (_134835__copy_5, sdlclkp_4, 150.61 ps), whose net spans 111 um.
# The ECO times ss and ff only; on R19's sign-off extraction the slew at those
# clock pins was 1.65 to 1.70 times as large at ss as at tt, so a pin over
# 0.24 ns at ss (150 ps times 1.70, less 6%) marks its driver. A clock buffer
# or inverter takes the next size, a smaller clock gate becomes sdlclkp_4, and
# an sdlclkp_4, the largest, gets a copy beside it that takes the half of its
# loads on the far side along the longer extent of their spread. Returns the
# nets that lost loads without a new cell on them, which must be routed again.
proc repair_clock_pin_slew {limit_ns} {
  set block [ord::get_db_block]
  set over {}
  foreach pin [get_pins [sta::all_registers -clock_pins]] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit_ns} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      if {![dict exists $over $name] || [dict get $over $name] < $slew} { dict set over $name $slew }
    }
  }
  set rerouted {}
  dict for {name slew} $over {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { error "clock pin slew: no instance $name" }
    set master [[$inst getMaster] getName]
    if {[regexp {^(sky130_fd_sc_hd__clk(buf|inv))_([0-9]+)$} $master -> base kind size] && $size < 16} {
      set stronger ${base}_[expr {$size * 2}]
      replace_cell [$inst getName] $stronger
      puts [format "eco: clock pin slew %.3f ns below %s: %s -> %s" $slew $name $master $stronger]
    } elseif {[regexp {^sky130_fd_sc_hd__sdlclkp_[12]$} $master]} {
      replace_cell [$inst getName] sky130_fd_sc_hd__sdlclkp_4
      puts [format "eco: clock pin slew %.3f ns below %s: %s -> sky130_fd_sc_hd__sdlclkp_4" $slew $name $master]
    } elseif {$master eq "sky130_fd_sc_hd__sdlclkp_4"} {
      set output [[$inst findITerm GCLK] getNet]
      set loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[$iterm getAvgXY]] }
      }
      if {[llength $loads] < 2} { puts "eco: clock pin slew [format %.3f $slew] ns below $name left, one load"; continue }
      set xs [lmap load $loads { lindex $load 2 }]
      set ys [lmap load $loads { lindex $load 3 }]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3}]
      lassign [$inst getLocation] gate_x gate_y
      set gate_at [expr {$axis == 2 ? $gate_x : $gate_y}]
      set sorted [lsort -integer -index $axis $loads]
      set half [expr {[llength $sorted] / 2}]
      # The far side is the one whose end lies farther from the gate.
      if {abs([lindex $sorted end $axis] - $gate_at) >= abs([lindex $sorted 0 $axis] - $gate_at)} {
        set moved [lrange $sorted end-[expr {$half - 1}] end]
      } else {
        set moved [lrange $sorted 0 [expr {$half - 1}]]
      }
      set copy_name [$inst getName]_split
      set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
      if {$copy eq "NULL"} { error "clock pin slew: an instance named $copy_name exists already" }
      # Each load is {iterm 1 x y}, as getAvgXY gives its flag before the point.
      set x [expr {round([tcl::mathop::+ {*}[lmap load $moved { lindex $load 2 }]] / double([llength $moved]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $moved { lindex $load 3 }]] / double([llength $moved]))}]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      foreach pin {CLK GATE SCE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} { error "clock pin slew: $name/$pin is not connected" }
        [$copy findITerm $pin] connect $net
      }
      set branch [odb::dbNet_create $block ${copy_name}_clock]
      [$copy findITerm GCLK] connect $branch
      foreach load $moved {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
      }
      dict set rerouted [$output getName] $output
      puts [format "eco: clock pin slew %.3f ns below %s: %d of %d loads moved to %s" $slew $name [llength $moved] [llength $loads] $copy_name]
    } else {
      puts [format "eco: clock pin slew %.3f ns below %s (%s) left, no stronger cell" $slew $name $master]
    }
  }
  puts "eco: clock pin slew over $limit_ns ns at the slow corner: [dict size $over] drivers"
  return $rerouted
}
