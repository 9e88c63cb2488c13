set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/clock_trees.tcl

set name HOLD
set modes {func shift}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set trees {clk_core clk_smp hclk}
set buffer_budget 0.08
# Hold uncertainty of the constraints, at flops and ports and at SRAM pins
set hold_margin {flops 0.05 sram 0.20}
set timeout [expr { [info exists ::env(TIMEOUT)] ? $::env(TIMEOUT) : 3600 }]

proc fail { message } {
  puts "$::name: FAIL $message"
  exit 1
}

proc setting { variable {default ""} } {
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    return $::env($variable)
  }
  if { $default eq "" } {
    fail "$variable is not set"
  }
  return $default
}

set odb [setting ODB]
set sram_views [setting SRAM_VIEWS]
set constraints [setting CONSTRAINTS $root/constraints]
set output [setting OUTPUT $root/build/own/hold]
set spef_folder [setting SPEF_DIR none]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Hold buffers are the cells that repair_timing -hold inserts, which it names hold<N>.
proc is_hold_buffer { inst } {
  return [string match hold* [$inst getName]]
}

# Physical-only cells (taps, fill, decap) are not counted as standard-cell area.
proc is_physical { master } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      return 0
    }
  }
  return 1
}

proc area_of { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

proc ns { seconds } {
  return [format %.3f [expr { $seconds * 1e9 }]]
}

# Each step of a session writes a line with its time to the session's log.
proc progress { step } {
  puts "hold: $step at [clock format [clock seconds] -format %T]"
}

if { [info exists ::env(HOLD_MODE)] } {

  # ONE MODE AT ONE CORNER
  set mode $::env(HOLD_MODE)
  set corner $::env(HOLD_CORNER)
  read_liberty $kit/sky130_fd_sc_hd__$corner.lib
  foreach view [glob $sram_views/*.lib] {
    read_liberty $view
  }
  read_db $odb

  # The tree is judged as built when no root mux drives the registers directly.
  set block [ord::get_db_block]
  set tree_built 1
  set root_muxes 0
  foreach inst [$block getInsts] {
    if { [string match *clock_mux* [$inst getName]] } {
      incr root_muxes
      set net [[$inst findITerm X] getNet]
      if { [llength [$net getITerms]] > 64 } {
        set tree_built 0
      }
    }
  }
  if { $root_muxes != 3 } {
    fail "found $root_muxes root clock muxes, not 3"
  }
  set ::clock_tree_built $tree_built
  read_sdc $constraints/$mode.sdc
  if { $tree_built } {
    set_propagated_clock [all_clocks]
  }

  set spef $spef_folder/$corner.spef
  if { [file exists $spef] } {
    read_spef $spef
    set parasitics spef
  } else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics placement
  }
  progress "parasitics read"

  # ENDPOINT GROUPS
  set tree_pins [trace_clock_trees $trees]
  progress "clock trees traced"
  set input_groups {
    samples {smp_i[*] smp_q[*] smp_ch[*] smp_valid}
    ahb {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
    hresetn hresetn
    mac_ready mac_ready
    scan_in {scan_in[*]}
    resets {rst_core_n rst_smp_n}
  }
  set output_groups {
    ahb_out {hrdata[*] hreadyout hresp}
    mac_out {mac_data[*] mac_channel[*] mac_sof mac_eof mac_valid mac_irq}
    scan_out {scan_out[*]}
  }
  # A macro's pins form a group of their own in their tree (clk_core/sram),
  # which launches from its clock pin and captures at its inputs.
  set group_of {}
  foreach tree $trees {
    foreach pin [concat [dict get $tree_pins $tree clock_pins] [dict get $tree_pins $tree data_pins]] {
      set group $tree
      if { [string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]] } {
        set group $tree/sram
      }
      dict set group_of [get_full_name $pin] $group
    }
  }
  foreach {group ports} [concat $input_groups $output_groups] {
    foreach port [get_ports $ports] {
      dict set group_of [get_full_name $port] $group
    }
  }

  # The launch is the first register clock pin or input port on the path.
  proc launch_of { path } {
    foreach pin [lreverse [$path pins]] {
      if { [dict exists $::group_of [get_full_name $pin]] } {
        return [dict get $::group_of [get_full_name $pin]]
      }
    }
    return logic
  }

  # WORST HOLD PATH AT EVERY ENDPOINT
  # Each endpoint's worst hold path counts under its launch and capture. A
  # pair whose paths are beaten at every one of its endpoints by a worse
  # pair does not get a row of its own.
  set worst {}
  set launch_at {}
  set endpoint_slack {}
  proc note { launch capture slack endpoint } {
    set key [list $launch $capture]
    if { ![dict exists $::worst $key] || $slack < [lindex [dict get $::worst $key] 0] } {
      dict set ::worst $key [list $slack $endpoint]
    }
    dict set ::launch_at $endpoint $launch
    dict set ::endpoint_slack $endpoint $slack
  }

  sta::worst_slack_cmd min
  foreach tree $trees {
    foreach pin [dict get $tree_pins $tree data_pins] {
      set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] min]
      if { $path in {"" NULL} || [$path slack] > 1e-6 } {
        continue
      }
      note [launch_of $path] [dict get $group_of [get_full_name $pin]] [$path slack] [get_full_name $pin]
    }
  }
  progress "worst path at every register and macro data pin"
  foreach path_end [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 10000 -endpoint_path_count 1] {
    set port [get_full_name [$path_end pin]]
    set capture [expr { [dict exists $group_of $port] ? [dict get $group_of $port] : $port }]
    note [launch_of [$path_end path]] $capture [$path_end slack] $port
  }
  progress "worst path at every output"

  # Input ports are few, so each group also gets its exact worst path to each
  # tree, which a worse path at the same endpoint cannot hide.
  foreach {group ports} $input_groups {
    foreach tree $trees {
      set ends [find_timing_paths -path_delay min -from [get_ports $ports] \
                  -to [dict get $tree_pins $tree data_pins] -group_path_count 1]
      foreach path_end $ends {
        set pin [get_full_name [$path_end pin]]
        note $group [dict get $group_of $pin] [$path_end slack] $pin
      }
      progress "input group $group to $tree"
    }
  }

  # A crossing between trees is beaten at every endpoint by the paths within
  # the capturing tree, so each pair of trees also gets its exact worst path,
  # from the register clock pins of one tree to the data pins of the other.
  # In mode shift that search does not end: on R11's clock-tree database each
  # shift session was still in its first pair after ten minutes, where the
  # func sessions take a second a pair. There all three trees carry scan_clk,
  # and a scan hop between trees ends at the scan input of the next flop of
  # its chain, whose only launch is the chain's flop or lockup latch before
  # it, so the hops come exact from the worst path at every data pin above.
  # Another shift pair between trees gets a row where it is some endpoint's
  # worst path.
  if { $mode eq "shift" } {
    set pair_trees {}
    progress "tree pairs taken from the worst path at every data pin"
  } else {
    set pair_trees $trees
  }
  foreach launch $pair_trees {
    set launch_pins {}
    foreach pin [dict get $tree_pins $launch clock_pins] {
      if { [dict get $group_of [get_full_name $pin]] eq $launch } {
        lappend launch_pins $pin
      }
    }
    foreach capture $trees {
      set ends [find_timing_paths -path_delay min -from $launch_pins \
                  -to [dict get $tree_pins $capture data_pins] -group_path_count 1]
      foreach path_end $ends {
        set pin [get_full_name [$path_end pin]]
        note $launch [dict get $group_of $pin] [$path_end slack] $pin
      }
      progress "tree pair $launch to $capture"
    }
  }

  set rows [open $output/$mode.$corner.rows w]
  foreach key [lsort [dict keys $worst]] {
    lassign $key launch capture
    lassign [dict get $worst $key] slack endpoint
    set margin [dict get $hold_margin [expr { [string match */sram $capture] ? {sram} : {flops} }]]
    puts $rows "pair,$mode,$corner,$launch,$capture,[ns $slack],$endpoint,$margin"
  }
  puts $rows "all,$mode,$corner,all,all,[ns [sta::worst_slack_cmd min]],,"

  # HOLD BUFFERS BY PAIR
  # A buffer counts under the pair of the endpoint with the least hold slack
  # in its fan-out, which is the path that it was inserted for.
  foreach inst [$block getInsts] {
    if { ![is_hold_buffer $inst] } {
      continue
    }
    set queue [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set seen {}
    set chosen ""
    while { [llength $queue] && [dict size $seen] < 64 } {
      set net [get_nets -quiet -of_objects [lindex $queue 0]]
      set queue [lrange $queue 1 end]
      if { $net in {"" NULL} || [dict exists $seen [get_full_name $net]] } {
        continue
      }
      dict set seen [get_full_name $net] 1
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      foreach load [concat $loads [get_ports -quiet -of_objects $net]] {
        set name [get_full_name $load]
        if { [dict exists $endpoint_slack $name] } {
          if { $chosen eq "" || [dict get $endpoint_slack $name] < [dict get $endpoint_slack $chosen] } {
            set chosen $name
          }
        }
      }
      foreach load $loads {
        if { ![dict exists $group_of [get_full_name $load]] } {
          lappend queue {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
        }
      }
    }
    set launch unknown
    set capture unknown
    if { $chosen ne "" } {
      set launch [dict get $launch_at $chosen]
      set capture [dict get $group_of $chosen]
    }
    puts $rows "buffer,$mode,$corner,$launch,$capture,[format %.2f [area_of $inst]],[$inst getName]"
  }
  progress "hold buffers traced"
  puts $rows "context,$mode,$corner,$parasitics,[expr { $tree_built ? {propagated} : {ideal} }]"
  close $rows
  puts "done $mode $corner"
  exit 0
}

# CHECKS BEFORE ANALYSIS
if { ![file exists $odb] } {
  fail "missing database $odb"
}
if { [llength [glob -nocomplain $sram_views/*.lib]] != 3 } {
  fail "expected three SRAM Liberty views in $sram_views"
}
foreach mode $modes {
  if { ![file exists $constraints/$mode.sdc] } {
    fail "missing $constraints/$mode.sdc"
  }
}
foreach corner $corners {
  if { ![file exists $kit/sky130_fd_sc_hd__$corner.lib] } {
    fail "missing Liberty for $corner"
  }
  if { $spef_folder ne "none" && ![file exists $spef_folder/$corner.spef] } {
    fail "missing $spef_folder/$corner.spef"
  }
}
if { ![info exists ::env(FLOW_HOME)] } {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
file mkdir $output
foreach stale [glob -nocomplain $output/*.rows $output/*.log] {
  file delete $stale
}

# ANALYSIS SESSIONS
# One session per mode and corner, as sign-off times them. The three corners
# of a mode run side by side on one thread each.
foreach mode $modes {
  set running {}
  foreach corner $corners {
    set ::env(HOLD_MODE) $mode
    set ::env(HOLD_CORNER) $corner
    set log $output/$mode.$corner.log
    set command [list timeout $timeout openroad -exit -no_splash -threads 1 [info script] >& $log]
    set channel [open "|$command" w]
    lappend running $channel $corner
  }
  foreach {channel corner} $running {
    if { [catch { close $channel } message] } {
      fail "the $mode session at $corner stopped or timed out (see $output/$mode.$corner.log)"
    }
    if { ![file exists $output/$mode.$corner.rows] } {
      fail "the $mode session at $corner wrote no results (see $output/$mode.$corner.log)"
    }
  }
}
unset ::env(HOLD_MODE)

# STANDARD-CELL AREA
read_db $odb
set cell_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [is_physical $master] } {
    continue
  }
  set cell_area [expr { $cell_area + [area_of $inst] }]
  incr hold_count [is_hold_buffer $inst]
}

# MERGE
set table [open $output/hold_report.csv w]
puts $table "mode,corner,launch,capture,worst_hold_ns,endpoint,margin_ns"
set tt_worst ""
set totals 0
set buffer_area {}
set context {}
foreach mode $modes {
  foreach corner $corners {
    set file [open $output/$mode.$corner.rows]
    foreach line [split [read $file] \n] {
      set fields [split $line ,]
      switch -- [lindex $fields 0] {
        pair - all {
          puts $table [join [lrange $fields 1 end] ,]
          incr totals [expr { [lindex $fields 0] eq "all" }]
          if { [lindex $fields 0] eq "all" && $corner eq "tt_025C_1v80" } {
            set slack [lindex $fields 5]
            if { $tt_worst eq "" || $slack < $tt_worst } {
              set tt_worst $slack
            }
          }
        }
        buffer {
          lassign $fields - - - launch capture area
          set key [list "$mode $corner" "$launch $capture"]
          if { ![dict exists $buffer_area {*}$key] } {
            dict set buffer_area {*}$key {0.0 0}
          }
          lassign [dict get $buffer_area {*}$key] sum count
          dict set buffer_area {*}$key [list [expr { $sum + $area }] [incr count]]
        }
        context {
          dict set context [lindex $fields 3] 1
          dict set context [lindex $fields 4] 1
        }
        "" {}
        default {
          fail "unparsed line in $mode.$corner.rows: $line"
        }
      }
    }
    close $file
  }
}
close $table

set buffers [open $output/hold_buffers.csv w]
puts $buffers "mode,corner,launch,capture,count,area_um2,share_of_cell_area"
set buffer_total 0.0
dict for {key pairs} $buffer_area {
  lassign $key mode corner
  set sum 0.0
  dict for {pair figures} $pairs {
    lassign $pair launch capture
    lassign $figures area count
    puts $buffers "$mode,$corner,$launch,$capture,$count,[format %.1f $area],[format %.4f [expr { $area / $cell_area }]]"
    set sum [expr { $sum + $area }]
  }
  set buffer_total [expr { max($buffer_total, $sum) }]
}
close $buffers

# REPORT
set report [open $output/hold_report.csv]
puts [read $report]
close $report
if { $tt_worst eq "" || $totals != [llength $modes] * [llength $corners] } {
  fail "only $totals of [expr { [llength $modes] * [llength $corners] }] sessions gave a worst hold figure"
}
set share [expr { $buffer_total / $cell_area }]
set summary [open $output/hold_summary.csv w]
puts $summary "cell_area_um2,hold_buffers,hold_buffer_area_um2,share,budget"
puts $summary "[format %.1f $cell_area],$hold_count,[format %.1f $buffer_total],[format %.4f $share],$buffer_budget"
close $summary
set figures "tt hold $tt_worst ns, $hold_count hold buffers [format %.0f $buffer_total] um2 = [format %.2f [expr { 100 * $share }]]% of [format %.0f $cell_area] um2, [join [dict keys $context] {, }] (table $output/hold_report.csv)"
if { $tt_worst < 0 } {
  fail "negative hold at tt_025C_1v80, $figures"
}
if { $share > $buffer_budget } {
  fail "hold buffers over 8% of cell area, $figures"
}
puts "$name: PASS $figures"
exit 0
