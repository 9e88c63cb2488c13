set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set project [file dirname [file dirname [file normalize [info script]]]]

# SESSION
set liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_libs [glob $::env(SRAM_VIEWS)/*.lib]
define_corners slow fast
foreach {corner file} [list slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib] {
  read_liberty -corner $corner $liberty/$file
  foreach lib $sram_libs { read_liberty -corner $corner $lib }
}
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $project/constraints/flow.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

# PARASITICS
# Sign-off's extraction is used where it is newer than the routed database,
# and the flow's own extraction otherwise.
set signoff_corners {slow ss_100C_1v60 fast ff_n40C_1v95}
set database_time [file mtime $results/6_final.odb]
dict for {corner name} $signoff_corners {
  set spef $::env(SIGNOFF_PARASITICS)/$name.spef
  if {[file exists $spef] && [file mtime $spef] > $database_time} {
    puts "eco: $corner parasitics from $spef"
    read_spef -corner $corner $spef
  } else {
    puts "eco: $corner parasitics from 6_final.spef"
    read_spef -corner $corner $results/6_final.spef
  }
}

proc report_slack {label} {
  puts "eco $label:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout
}
report_slack before

# ROUNDS
# A round repairs, routes the changed nets again and extracts the result. A
# second round starts from that extraction when hold, slew or capacitance
# still fail, since the first repair works on the parasitics of the routed
# database before its own changes.
set rounds 2
set retuned {}
define_process_corner -ext_model_index 0 X
for {set round 1} {$round <= $rounds} {incr round} {
  # Cells that exist before the ECO are locked around detailed placement, so
  # that only new and resized cells move.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }

  # Global routing follows every edit from here on, so that the nets they touch
  # get new guides.
  set_global_routing_layer_adjustment met1 0.30
  set_global_routing_layer_adjustment met2 0.20
  set_global_routing_layer_adjustment met3 0.10
  set_global_routing_layer_adjustment met4 0.10
  set_routing_layers -signal met1-met4 -clock met3-met4

  remove_fillers
  global_route -start_incremental -allow_congestion


  # ROOT CHAINS
  # The chains at the roots of clk_smp and hclk were set on placement
  # parasitics. In the first round each gains or loses whole clkbuf_4 stages
  # until its mean insertion at the slow corner is within half a stage of
  # clk_core's.
  if {$round == 1} {
    source [file dirname [info script]]/hooks/clock_figures.tcl
    set stage_ns 0.23
    set retuned {}

    proc slow_mean_ns {clock} {
      lassign [::clock_arrival::measure $clock] name pins means
      return [expr {[dict get $means slow] * 1e9}]
    }

    set core_mean [slow_mean_ns clk_core]
    foreach {clock mux} {clk_smp u_smp_clock_mux.u_mux hclk u_bus_clock_mux.u_mux} {
      set mux_inst [$block findInst $mux]
      set root_net [[$mux_inst findITerm X] getNet]
      set stages [expr {round(($core_mean - [slow_mean_ns $clock]) / $stage_ns)}]
      lassign [$mux_inst getLocation] x y
      for {set stage 1} {$stage <= $stages} {incr stage} {
        insert_buffer -net [[[$mux_inst findITerm X] getNet] getName] -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
          -location [list [expr {($x + 12000) / double($dbu)}] [expr {($y + 2720 * $stage) / double($dbu)}]] \
          -buffer_name ${clock}_root_eco_$stage -net_name ${clock}_root_eco_net_$stage
      }
      for {set stage -1} {$stage >= $stages} {incr stage -1} {
        set first ""
        foreach iterm [$root_net getITerms] {
          if {[$iterm isInputSignal]} { set first [$iterm getInst] }
        }
        if {$first eq "" || ![string match ${clock}_root_* [$first getName]]} break
        set chained [[$first findITerm X] getNet]
        foreach iterm [$chained getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $root_net
          }
        }
        odb::dbInst_destroy $first
        odb::dbNet_destroy $chained
      }
      if {$stages != 0} { dict set retuned [$root_net getName] $root_net }
      puts [format "eco: %s root chain changed by %d stages" $clock $stages]
    }
    report_clock_figures

  } else {
    set retuned {}
  }

  # TRUNK WIRES
  # The router left the double-width trunk wires of R07 in pieces (eight opens,
  # with minimum-area faults at the breaks) while reporting them clean, so the
  # trunk nets lose their non-default rule and are routed again.
  if {$round == 1} {
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] eq "NULL"} continue
      $net setNonDefaultRule NULL
      dict set retuned [$net getName] $net
    }
    puts "eco: [dict size $retuned] nets to route again without a non-default rule or with a new root chain"
  }

  # CLOCK LEAVES
  # Leaf nets whose flops stretch along an SRAM face carry more than 0.15 ns of
  # slew to their clock pins at tt (0.31 ns in R07). At ss the same pins see
  # 1.26 to 1.65 times as much, and every pin over 0.15 ns at tt was over
  # 0.22 ns at ss in R07. A clkbuf_8 at the centre of the far half of such a
  # net's register pins takes that half over.
  set leaf_limit_ns 0.22
  set long_leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && ![regexp {clkbuf|clkinv|sdlclkp|__buf_|dlygate} [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] < 2} continue
    if {![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} continue
    set worst 0.0
    foreach iterm $sinks {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $leaf_limit_ns} { lappend long_leaves [list $net $driver $sinks] }
  }
  set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  set leaf_index 0
  foreach entry $long_leaves {
    lassign $entry net driver sinks
    lassign [[$driver getInst] getLocation] dx dy
    set by_distance [lsort -integer -index 1 [lmap iterm $sinks {
      set box [$iterm getBBox]
      list $iterm [expr {abs([$box xMin] - $dx) + abs([$box yMin] - $dy)}] [$box xMin] [$box yMin]
    }]]
    set far [lrange $by_distance [expr {[llength $by_distance] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach entry_far $far {
      set sum_x [expr {$sum_x + [lindex $entry_far 2]}]
      set sum_y [expr {$sum_y + [lindex $entry_far 3]}]
    }
    incr leaf_index
    set buffer [odb::dbInst_create $block $leaf_master clock_leaf_eco_${leaf_index}_buffer]
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set branch [odb::dbNet_create $block clock_leaf_eco_$leaf_index]
    $branch setSigType CLOCK
    [$buffer findITerm X] connect $branch
    foreach entry_far $far {
      set iterm [lindex $entry_far 0]
      $iterm disconnect
      $iterm connect $branch
    }
    dict set retuned [$net getName] $net
  }
  puts "eco: [llength $long_leaves] clock leaves over $leaf_limit_ns ns of slew at the slow corner split"

  # REPAIR
  repair_design
  repair_timing -setup -setup_margin 0.05
  repair_timing -hold -hold_margin 0.05

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
      lappend changed $inst
    } elseif {[$inst isPlaced] && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
  }

  # Wires of every net whose pins moved or changed are rebuilt.
  set touched $retuned
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getLocation] eq [lindex [dict get $before $name] 1]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  puts "eco: [llength $changed] new or resized cells, [dict size $touched] nets to route again"

  # ROUTING
  # Nothing is routed again when the repair changed nothing and no antenna rule
  # is broken, which leaves the routed database as it was. Antenna repair runs
  # here also for nets that the flow's own loop left, mostly long met4 nets into
  # SRAM inputs, whose LEF gate area is small.
  set antenna_nets [check_antennas]
  puts "eco: $antenna_nets nets break an antenna rule"
  if {[dict size $touched] || $antenna_nets} {
    dict for {name net} $touched {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -allow_congestion
    foreach fill [$block getFills] { odb::dbFill_destroy $fill }
    if {[dict size $touched]} {
      detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
    }
    for {set pass 1} {$pass <= 3 && [check_antennas]} {incr pass} {
      repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
      detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
    }
    density_fill -rules $platform/fill.json
  } else {
    global_route -end_incremental -allow_congestion
  }
  filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
  global_connect
  check_antennas -report_file $reports/7_eco_antennas.log


  # EXTRACTION
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/7_eco.spef
  read_spef $results/7_eco.spef
  report_slack "after round $round"
  set hold_ns [expr {[sta::worst_slack_cmd min] * 1e9}]
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses [sta::max_capacitance_violation_count]
  puts [format "eco: round %d ends with hold %.3f ns, %d slew and %d capacitance misses" $round $hold_ns $slew_misses $cap_misses]
  if {$hold_ns >= 0 && $slew_misses == 0 && $cap_misses == 0} break
}

# OUTPUTS
# The netlist leaves out the cells without logic: taps, fill, decap and diodes.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(tapvpwrvgnd|fill|decap|diode)_} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_db $results/7_eco.odb
write_def $results/7_eco.def
write_verilog -remove_cells $physical $results/7_eco.v

# The last round's extraction stands for the timing after the ECO.
report_slack after
