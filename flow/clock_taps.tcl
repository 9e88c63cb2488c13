# TAP BALANCE ON EXTRACTED PARASITICS
# The clock stage balances the taps of the trunk trees with chains of
# clkbuf_2 stages at each tap driver's input, on placement parasitics. Routed,
# the trunk and column stages, which drive long wires, come out 0.05 to
# 0.15 ns faster than their estimates, and the short chains do not. The taps
# with the longest chains are then the latest and the taps without one the
# earliest: clk_core's skew opened from 0.39 ns at the clock stage to 0.70 ns
# on the ECO's extraction (run R18). The ECO therefore balances the taps once
# more on its own extraction, before any other change: each tap gains or loses
# whole stages at its chain's tap end, so that its mean at the slow corner
# lands nearest a target a margin below the latest tap that has no chain,
# which cannot be made earlier. The routed chains' clkbuf_2 stages take 0.18
# to 0.22 ns each at ss_100C_1v60 (R18, the ECO's extraction), so a tap is
# counted at 0.19 ns a stage, and one round lands each tap within about
# 0.1 ns of the target. Sourced by flow/eco.tcl after clock_figures.tcl.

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

# Balances the taps of one tree (core or bus). SLOW maps each register clock
# pin of the tree's clock to its insertion at the slow corner in ns. Returns
# the expected shift of each register moved, and the nets that changed their
# pins without a new cell on them, which must be routed again.
proc rebalance_taps {tree slow step_ns margin_ns} {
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
    dict set taps $name [list [mean_of $values] $driver [llength [eco_tap_chain $driver $name]] $pins]
  }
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
    set stages [expr {round(($target - $mean) / $step_ns)}]
    if {$stages < -$length} { set stages [expr {-$length}] }
    lappend means [expr {$mean + $stages * $step_ns}]
    if {$stages == 0} continue
    if {$stages < 0} {
      for {set stage 0} {$stage < -$stages} {incr stage} { set input [eco_remove_stage $driver $name] }
      dict set rerouted [$input getName] $input
      incr removed [expr {-$stages}]
    } else {
      for {set stage 1} {$stage <= $stages} {incr stage} { eco_add_stage $driver $name [expr {$length + $stage}] }
      incr added $stages
    }
    foreach pin $pins { dict set shifts $pin [expr {$stages * $step_ns}] }
    puts [format "eco: tap %s mean %.3f ns, chain %d, %+d stages" $name $mean $length $stages]
  }
  puts [format "eco: tap balance of %s: %d taps, target %.3f ns, %d stages added, %d taken out, expected tap means %.3f to %.3f ns" \
    $tree [dict size $taps] $target $added $removed [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  return [list $shifts $rerouted]
}
