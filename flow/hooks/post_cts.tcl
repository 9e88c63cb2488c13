source $::env(CLOCK_FIGURES_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TRUNK INVERTERS
# At ss_100C_1v60 a chain of clkinv_16 crosses a millimetre of met3 in
# 0.34 ns, against 0.57 ns for clkbuf_16, whose first stage is small. The
# trunk stages that drive the long wires become inverters here, after the
# tree, because the flow splits every clock inverter to one load each before
# it builds the tree. Each path from a root to a tap passes four of them on
# clk_core and two on hclk.
set inverter_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set inverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(core_clock_(root|corner|spine_(west|east)_(near|far)|column_[0-9]+|outer_[0-9]+)|bus_clock_(south|east))_buffer$} $name -> stage]} {
    set master $inverter_master
    set new_name ${stage}_inverter
  } else {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set inverter [odb::dbInst_create $block $master $new_name]
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $input
  [$inverter findITerm Y] connect $output
  incr inverted
}
puts "trunk inverters: $inverted"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TAP BALANCE
# Clock buffers (clkbuf_2) at the input of the early taps of each tree bring
# the mean of every tap up to 0.08 ns below the latest tap that needs no
# buffer. The registers below one tap spread up to 0.1 ns, and a count can
# land 0.06 ns past its aim. A buffer takes 0.16 to 0.21 ns off the
# registers at ss, the first less than its own delay since the tap then sees
# a sharp edge in place of the column net's slow one, and buffers taken off
# a column net speed up the taps left on it. So the first pass counts at the
# largest step and stops short, and two more top up from the arrivals after
# it. Steps of 0.2 ns rounded to the nearest left taps 0.15 ns past the
# latest, and the bus taps had no balance (run R16).
proc tap_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} continue
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
    }
    if {[string match *clkbuf* [$master getName]] || [string match *sdlclkp* [$master getName]]} {
      if {$output ne ""} { lappend pins {*}[tap_registers $output] }
    } else {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# Slow-corner mean of the registers below each tap of one tree (core or bus).
proc tap_means {tree} {
  set means {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![regexp "^${tree}_clock_tap_\[0-9\]+_clock\$" $name]} continue
    set pins [tap_registers $net]
    if {![llength $pins]} continue
    dict set means $name [mean_of [lmap pin $pins { dict get [pin_latency $pin] slow }]]
  }
  return $means
}

proc add_balance_stages {tap first count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver [$block findInst [string range $tap 0 end-6]]
  lassign [$driver getLocation] x y
  for {set stage $first} {$stage < $first + $count} {incr stage} {
    set input [[$driver findITerm A] getNet]
    insert_buffer -net [$input getName] -load_pins [list [$driver getName]/A] -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
      -location [list [expr {($x - 6000 * $stage) / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${tap}_delay_$stage -net_name ${tap}_$stage
  }
}

set tap_step_ns 0.17
set tap_long_step_ns 0.21
set tap_margin_ns 0.08
foreach tree {core bus} {
  set means [tap_means $tree]
  if {![dict size $means]} continue
  set counts {}
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set target [expr {$latest - $tap_margin_ns}]
  set current $means
  for {set pass 1} {$pass <= 3} {incr pass} {
    dict for {tap mean} $current {
      set step [expr {$pass == 1 ? $tap_long_step_ns : $tap_step_ns}]
      set round [expr {$pass == 1 ? 0.0 : 0.3}]
      set stages [expr {$mean >= $target ? 0 : int(($target - $mean) / $step + $round)}]
      if {$stages < 1} continue
      set done [expr {[dict exists $counts $tap] ? [dict get $counts $tap] : 0}]
      add_balance_stages $tap [expr {$done + 1}] $stages
      dict set counts $tap [expr {$done + $stages}]
    }
    estimate_parasitics -placement
    set current [tap_means $tree]
    set free {}
    dict for {tap mean} $current {
      if {![dict exists $counts $tap]} { lappend free $mean }
    }
    if {[llength $free]} { set target [expr {[tcl::mathfunc::max {*}$free] - $tap_margin_ns}] }
  }
  set low [tcl::mathfunc::min {*}[dict values $current]]
  set high [tcl::mathfunc::max {*}[dict values $current]]
  puts [format "tap balance of %s: %d taps, latest %.3f ns, %d took buffers, balanced %.3f to %.3f ns against %.3f ns" \
    $tree [dict size $means] [tcl::mathfunc::max {*}[dict values $means]] [dict size $counts] $low $high $target]
  dict for {tap mean} $means {
    puts [format "tap %s: %.3f ns, %d buffers, balanced %.3f ns" $tap $mean \
      [expr {[dict exists $counts $tap] ? [dict get $counts $tap] : 0}] [dict get $current $tap]]
  }
}

# SAMPLE CLOCK LEAVES
# The tree builder grows clk_smp below its mux and does not balance gated
# against free branches: the five free registers of the sample clock (the
# reset synchroniser and the sample toggle) sat 0.15 ns before the twenty
# behind its clock gates, and scan_clk, which reaches every flop, took that
# as the start of its skew (run R17). Clock buffers at the input of
# each early group of registers that share a net bring it to the latest
# group, as the tap balance does for the trunk trees.
set block_sinks [::clock_arrival::latencies [::clock_arrival::macros]]
set groups {}
dict for {pin corners} [dict get $block_sinks clk_smp] {
  # The database escapes the brackets in register names; the timing names do not.
  set name [get_full_name $pin]
  set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
  if {$inst eq "NULL"} { error "sample clock leaves: no instance for $name" }
  set iterm [$inst findITerm [file tail $name]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "sample clock leaves: no net at $name" }
  dict lappend groups [[$iterm getNet] getName] [list $name [expr {[dict get $corners slow] * 1e9}] $inst]
}
set group_means {}
dict for {net members} $groups {
  dict set group_means $net [mean_of [lmap member $members { lindex $member 1 }]]
}
set latest_group [tcl::mathfunc::max {*}[dict values $group_means]]
dict for {net mean} $group_means {
  set stages [expr {int(($latest_group - $mean) / $tap_step_ns + 0.3)}]
  if {$stages < 1} continue
  set pins [lmap member [dict get $groups $net] { lindex $member 0 }]
  lassign [[lindex [dict get $groups $net] 0 2] getLocation] x y
  set input $net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    insert_buffer -net $input -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
      -location [list [expr {($x - 6000 * $stage) / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clk_smp_leaf_delay_${stage}_[llength $pins]_[string map {/ _ . _ \[ _ \] _} $net] \
      -net_name clk_smp_leaf_${stage}_[string map {/ _ . _ \[ _ \] _} $net]
    set input clk_smp_leaf_${stage}_[string map {/ _ . _ \[ _ \] _} $net]
  }
  puts [format "sample clock leaves on %s: %d registers, %.3f ns against %.3f ns, %d buffers" $net [llength $pins] $mean $latest_group $stages]
}
estimate_parasitics -placement

# ROOT CHAINS
# The three functional trees start at their muxes in the southwest corner, but
# clk_smp reaches only two dozen flops and hclk one strip of the east edge.
# Clock buffers in front of the shorter trees bring the latest register of
# each to the nearest step of the mean of the longest tree at the slow
# corner, and its mean to within 0.30 ns of that tree's mean. Chains that
# matched the means put hclk's latest register 0.28 ns past clk_core's mean
# (run R16), and chains that stopped a step short left clk_smp 0.3 ns early,
# the start of scan_clk's skew (run R17). They are clock buffers, not delay
# cells, so the trees track across corners.
set root_muxes {clk_core u_core_clock_mux.u_mux clk_smp u_smp_clock_mux.u_mux hclk u_bus_clock_mux.u_mux}
set root_step_ns 0.20
set root_spread_ns 0.30

# Slow-corner mean and latest register of each functional tree.
proc slow_tree_figures {} {
  set figures {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set values {}
    dict for {pin corners} $pins { lappend values [expr {[dict get $corners slow] * 1e9}] }
    dict set figures $clock [list [mean_of $values] [tcl::mathfunc::max {*}$values]]
  }
  return $figures
}

# The chain shifts every sink of a tree alike, so it is measured at the first
# load of the mux, which keeps the loop clear of a full latency sweep.
proc first_load {mux_inst} {
  foreach iterm [[[$mux_inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { return [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  }
}

set figures [slow_tree_figures]
set target [lindex [dict get $figures clk_core] 0]
puts "root chains: slow-corner mean and latest $figures, target [format %.3f $target] ns"

# One stage is measured first, and the rest of the chain is added at once.
proc add_root_stages {mux_inst clock first count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$mux_inst getLocation] x y
  for {set stage $first} {$stage < $first + $count} {incr stage} {
    set net [[$mux_inst findITerm X] getNet]
    insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
      -location [list [expr {($x + 12000 + 4000 * $stage) / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${clock}_root_delay_$stage -net_name ${clock}_root_$stage
  }
  estimate_parasitics -placement
}

dict for {clock mux} $root_muxes {
  if {$clock eq "clk_core"} continue
  lassign [dict get $figures $clock] mean latest
  set gap [expr {$target - $latest}]
  set least [expr {$target - $root_spread_ns - $mean}]
  if {$least > $gap} { set gap $least }
  if {$gap < $root_step_ns / 2} {
    puts [format "root chain of %s: none, %.3f ns to add" $clock $gap]
    continue
  }
  set mux_inst [$block findInst $mux]
  set probe [first_load $mux_inst]
  set start [dict get [pin_latency $probe] slow]
  set stages 0
  set added 0.0
  set step $root_step_ns
  for {set pass 1} {$pass <= 3} {incr pass} {
    set more [expr {$pass == 1 ? max(1, int(0.7 * $gap / $step)) : round(($gap - $added) / $step)}]
    if {$more < 1} break
    add_root_stages $mux_inst $clock [expr {$stages + 1}] $more
    incr stages $more
    set added [expr {[dict get [pin_latency $probe] slow] - $start}]
    set step [expr {$added / $stages}]
  }
  if {$added < $least} {
    set more [expr {int(ceil(($least - $added) / $step))}]
    add_root_stages $mux_inst $clock [expr {$stages + 1}] $more
    incr stages $more
    set added [expr {[dict get [pin_latency $probe] slow] - $start}]
  }
  puts [format "root chain of %s: %d stages, %.3f ns added against %.3f ns to the target and at least %.3f ns for the spread" \
    $clock $stages $added [expr {$target - $latest}] $least]
}

# SRAM CLOCK PINS
# Each SRAM clock pin is hung on its tree 0.4 ns ahead of the flops that drive
# its port at the slow corner, which leaves about 0.15 ns at the fast corner.
# The lead covers the 0.15 ns of extra hold margin at the macro inputs without
# hold buffers, and gives the half-cycle read paths the same.
set lead_ns 0.40
set lead_tolerance_ns 0.08
# A moved pin's own buffer, at the end of the earlier net's wire, adds about
# this much at the slow corner.
set own_step_ns 0.40
set own_inverter_step_ns 0.30

# Clock nets from the pin's own net up to the root mux, each with the slow
# arrival at its driver's output, the number of inversions between it and
# the pin's own net, and its driver's master.
proc clock_path_nets {iterm} {
  set path {}
  set parity 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq "NULL"} break
    set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    set master [[[$driver getInst] getMaster] getName]
    lappend path [list $net [dict get [pin_latency $driver_name] slow] $parity $master]
    if {[string match *clkinv* $master] || [string match *__inv_* $master]} {
      set parity [expr {1 - $parity}]
    } elseif {![string match *clkbuf* $master] && ![string match *__buf_* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $path
}

# A tree buffer left without loads is taken out, up to the first that still
# drives something.
proc remove_empty_branch {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![string match *clkbuf* [[$inst getMaster] getName]] && ![string match *clkinv* [[$inst getMaster] getName]]} break
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# The root chains leave the timer's parasitics behind the netlist. The
# section is run under catch only to print where a failure came from.
estimate_parasitics -placement
if {[catch {
  set sram_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach port {0 1} {
      set flops [sram_port_launchers $inst $port]
      if {[llength $flops]} { lappend sram_pins [list $inst $port $flops] }
    }
  }

  # Late pins move up the tree to the lowest net that leaves room for one
  # buffer of their own, own_step_ns.
  set leads {}
  set moves {}
  foreach entry $sram_pins {
    lassign $entry inst port flops
    set name [$inst getName]/clk$port
    set iterm [$inst findITerm clk$port]
    set flop_mean [mean_of [lmap flop $flops { dict get [pin_latency $flop] slow }]]
    set target [expr {$flop_mean - $lead_ns}]
    dict set leads $name [list $iterm $target $flop_mean]
    set arrival [dict get [pin_latency $name] slow]
    if {$arrival <= $target + $lead_tolerance_ns} continue

    # Nets behind the weak balance and lead buffers are passed over: a long
    # branch to a moved pin made a balance buffer the slowest stage of its
    # tap's 100 registers (run R15). A net of odd parity takes an inverter.
    set path [clock_path_nets $iterm]
    set leaf [lindex $path 0 0]
    set chosen ""
    foreach step [lrange $path 1 end] {
      lassign $step net time parity master
      if {[regexp {clkbuf_[124]$} $master]} continue
      set step_ns [expr {$parity ? $own_inverter_step_ns : $own_step_ns}]
      if {$time + $step_ns <= $target + $lead_tolerance_ns} { set chosen [list $net $parity]; break }
    }
    if {$chosen eq ""} {
      puts [format "%s: %.3f ns, no net early enough for %.3f ns" $name $arrival $target]
      continue
    }
    lappend moves [list $iterm $chosen $leaf]
  }

  # The moves are made once every pin has been timed, since the timer's
  # parasitics go stale as soon as the netlist changes (EST-0104).
  # The buffer's name differs from its net's, since a netlist cannot hold a
  # cell and a wire of one name (R10's netlist stopped sign-off's Yosys).
  # Each moved pin gets a buffer of its own beside it: hung straight on the
  # earlier net, an SRAM clock pin sat at the end of up to 550 um of that
  # net's wire, and read 0.25 to 0.45 ns of slew at tt.
  foreach move $moves {
    lassign $move iterm chosen leaf
    lassign $chosen chosen parity
    set label [string map {. _ / _} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set box [$iterm getBBox]
    set own_master [expr {$parity ? "sky130_fd_sc_hd__clkinv_4" : "sky130_fd_sc_hd__clkbuf_4"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $own_master] ${label}_own_buffer]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${label}_own]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $chosen
    [$buffer findITerm [expr {$parity ? "Y" : "X"}]] connect $branch
    $iterm disconnect
    $iterm connect $branch
    remove_empty_branch $leaf
  }
  estimate_parasitics -placement

  # Small buffers in series, one per round, until every pin sits inside its
  # window. A buffer that makes a pin late is taken out again, and that pin is
  # left as it was.
  set settled {}
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set changed 0
    dict for {name entry} $leads {
      if {[dict exists $settled $name]} continue
      lassign $entry iterm target flop_mean
      set arrival [dict get [pin_latency $name] slow]
      set net [$iterm getNet]
      set label [string map {. _ / _} $name]
      if {$arrival > $target + $lead_tolerance_ns} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver ne "" && [string match ${label}_lead_* [$driver getName]]} {
          set upstream [[$driver findITerm A] getNet]
          $iterm disconnect
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $net
          $iterm connect $upstream
          set changed 1
        }
        dict set settled $name 1
        continue
      }
      if {$arrival >= $target - $lead_tolerance_ns} continue
      set box [$iterm getBBox]
      # The buffer is made in the database, because the resizer's
      # insert_buffer -load_pins stopped here on EST-0104.
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1] ${label}_lead_$round]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block ${label}_$round]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $iterm disconnect
      $iterm connect $branch
      set changed 1
    }
    if {!$changed} break
  }
  estimate_parasitics -placement
  dict for {name entry} $leads {
    lassign $entry iterm target flop_mean
    set arrival [dict get [pin_latency $name] slow]
    puts [format "%s: %.3f ns against flops at %.3f ns, lead %.3f ns" $name $arrival $flop_mean [expr {$flop_mean - $arrival}]]
  }

} message]} {
  puts $::errorInfo
  error $message
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean arrival at the registers, which is known
# only now.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_figures

# SETUP AND HOLD REPAIR
repair_timing_helper

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUMMARY
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 5
  report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_clock_figures
