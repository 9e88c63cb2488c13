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
# SESSIONS
# Each round runs in a session of its own, started by flow/eco.sh with
# ECO_ROUND=1, 2 and so on. The detailed router keeps the design of its last
# run in its session, and in one session a second round's tap balance, which
# destroys stage cells and nets, stopped it with a segmentation fault in pin
# access (FlexGCWorker initPA0) on R21's routed database. Round 1 starts from
# the routed database and extracts it; a later round starts from the database
# of the round before and reads the parasitics that round extracted from it.
# A round writes 7_eco_round_N.status: "next" when another round follows, or
# "done" when the ECO ends with it, and then it also places the fillers and
# writes the outputs.
set round 1
if {[info exists ::env(ECO_ROUND)]} { set round $::env(ECO_ROUND) }
if {![string is integer -strict $round] || $round < 1} { error "eco: ECO_ROUND must be a round number, not '$round'" }
set start_db [expr {$round == 1 ? "$results/6_final.odb" : "$results/7_eco_round_[expr {$round - 1}].odb"}]
if {![file exists $start_db]} { error "eco: no $start_db to start round $round from" }
file delete -force $results/7_eco_round_$round.status
puts "eco: round $round from $start_db"
read_db $start_db
set ::clock_tree_built 1
read_sdc $project/constraints/flow.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

# PARASITICS
# Each corner is extracted with the kit's rules for it, max RC at the slow
# corner and min RC at the fast one, as sign-off does. The extraction runs in
# sessions of their own, the two corners side by side, on the database as
# written: in this session OpenRCX would reorder the wires, and 17 nets of the
# routed database came out of it with diagonal jumps that stopped the ECO's
# detailed route on DRT-1010.
set extraction_corners {slow ss_100C_1v60 fast ff_n40C_1v95}
proc extract_and_read {label odb} {
  extract_only $label $odb
  read_extraction $label
}
proc extract_only {label odb} {
  set script $::project/flow/extract_session.tcl
  set jobs {}
  dict for {corner name} $::extraction_corners {
    set spef $::env(RESULTS_DIR)/7_eco_${label}_$name.spef
    set log $::env(RESULTS_DIR)/7_eco_${label}_$name.extract.log
    file delete -force $spef
    lappend jobs "EXTRACT_ODB='$odb' EXTRACT_CORNER=$name EXTRACT_SPEF='$spef' openroad -exit -no_splash -threads 1 '$script' > '$log' 2>&1"
  }
  # Both sessions must end without error, and each SPEF must exist.
  exec sh -c "[lindex $jobs 0] & first=\$!; [lindex $jobs 1]; second=\$?; wait \$first && test \$second -eq 0"
}
proc read_extraction {label} {
  dict for {corner name} $::extraction_corners {
    if {![file exists $::env(RESULTS_DIR)/7_eco_${label}_$name.spef]} { error "eco: no parasitics 7_eco_${label}_$name.spef" }
    read_spef -corner $corner $::env(RESULTS_DIR)/7_eco_${label}_$name.spef
  }
  # A net that the repair makes or changes has no extracted parasitics. With
  # no estimate source set, the resizer gives such a net no wire at all and
  # sizes its driver on pin loads alone: R10's first round put in repeater
  # wire11773, which drove 0.20 pF against its 0.08 pF limit once routed. On a
  # small placed design read with SPEF, repair_design left 135 of 185 new or
  # changed nets with no wire capacitance, and none once the source was set.
  # With it set, those nets are estimated from placement with the kit's layer
  # values (setRC.tcl), and every other net keeps its extraction.
  est::set_parasitics_src placement
}
if {$round == 1} {
  extract_and_read routed $start_db
} else {
  read_extraction round_[expr {$round - 1}]
}

# Nets whose wire has a piece that is neither horizontal nor vertical.
proc diagonal_nets {} {
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set previous {}
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
        if {$previous ne {} && [lindex $point 0] != [lindex $previous 0] && [lindex $point 1] != [lindex $previous 1]} {
          lappend found $net
          break
        }
        set previous $point
      } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set previous {}
      }
    }
  }
  return $found
}

# Antenna violations as a dict of net name to violated pins (inst/pin), read
# from check_antennas' report.
proc antenna_violations {} {
  set file $::env(REPORTS_DIR)/7_eco_antenna_scan.log
  file delete -force $file
  check_antennas -report_file $file
  set found {}
  if {![file exists $file]} { return $found }
  set source [open $file]
  set net ""
  set pin ""
  foreach line [split [read $source] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line] && $net ne "" && $pin ne ""} {
      if {![dict exists $found $net] || $pin ni [dict get $found $net]} { dict lappend found $net $pin }
    }
  }
  close $source
  return $found
}

# SRAM INPUT BUFFERS
# The SRAM views give an input pin 0.06 um2 of gate area, so a long met4 run
# into it can break the side-area rule by more than any diode covers (R09:
# u_di1.u_sram/din0[6] at 17,784 against 8,694, left after three passes). A
# buffer beside each such pin leaves only a short wire on the pin, and the
# long one ends at the buffer's gate.

# The violated SRAM input pins among the violations, as {net iterm pin}.
proc macro_pin_violations {violations} {
  set block [ord::get_db_block]
  set found {}
  dict for {name pins} $violations {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 $slash-1]]
      if {$inst eq "NULL" || [[$inst getMaster] getType] ne "BLOCK"} continue
      set iterm [$inst findITerm [string range $pin $slash+1 end]]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
      lappend found [list $net $iterm $pin]
    }
  }
  return $found
}

# A buffer at each pin. Returns the nets whose pins changed, and leaves the
# new cells in ::antenna_buffers.
proc buffer_macro_pins {pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  set touched {}
  set ::antenna_buffers {}
  foreach entry $pins {
    lassign $entry net iterm pin
    set label [string map {. _ / _ [ _ ] _} $pin]
    set box [$iterm getBBox]
    set buffer [odb::dbInst_create $block $master ${label}_antenna_buffer]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${label}_antenna]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $iterm connect $branch
    lappend ::antenna_buffers $buffer
    dict set touched [$net getName] $net
    dict set touched [$branch getName] $branch
    puts "eco: buffer at $pin for its antenna rule"
  }
  return $touched
}

# SRAM data and address inputs that read over slew_ns at the slow corner, as
# {inst iterm net slew}, in the database's order.
proc sram_inputs_over {slew_ns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "" || $pin eq "NULL" || [set slew [get_property $pin slew_max]] <= $slew_ns} continue
      lappend found [list $inst $iterm $net $slew]
    }
  }
  return $found
}

# A buf_8 named <net>_<suffix>_buffer at (x, y) in database units, driven by
# net, takes the given loads on a new net <net>_<suffix>.
proc buffer_loads {net suffix x y loads} {
  set block [ord::get_db_block]
  set label [string map {. _ / _ [ _ ] _ \\ _} [$net getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] ${label}_${suffix}_buffer]
  if {$buffer eq "NULL"} { error "eco: an instance named ${label}_${suffix}_buffer exists already" }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${label}_$suffix]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach load $loads {
    $load disconnect
    $load connect $branch
  }
}

# SRAM INPUT LOADS
# A register at an SRAM face that also feeds logic on the far side of the
# macro drives both on one net, so the SRAM pin beside it sees the slew of
# the whole net (R09: u_di0.u_sram/din0[29] at 2.27 ns at ss, on a net that
# runs around the macro to a buffer and eleven diodes 430 um away). Where an
# SRAM data input reads over slew_ns, a buffer beside the driver takes every
# load but the SRAM pins. Returns the number of nets split; the new cells
# count as changed, so their nets are routed again.
proc split_sram_input_nets {slew_ns} {
  set block [ord::get_db_block]
  set split {}
  foreach entry [sram_inputs_over $slew_ns] {
    lassign $entry inst iterm net slew
    if {[dict exists $split [$net getName]]} continue
    # A net is split once. One that drives a far buffer already keeps it,
    # and repair_design takes what slew is left: in R11 the second round
    # found the first round's split nets again, with the far buffer as
    # their one other load, and stopped on the name of a second one.
    set split_before 0
    foreach other [$net getITerms] {
      if {[string match *_far_buffer [[$other getInst] getName]]} { set split_before 1 }
    }
    if {$split_before} continue
    set driver ""
    set others {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } elseif {[[[$other getInst] getMaster] getType] ne "BLOCK"} {
        lappend others $other
      }
    }
    if {$driver eq "" || ![llength $others]} continue
    lassign [[$driver getInst] getLocation] x y
    buffer_loads $net far $x $y $others
    dict set split [$net getName] 1
    puts [format "eco: %s split at its driver, %.2f ns at %s/%s, %d loads moved" \
      [$net getName] $slew [$inst getName] [[$iterm getMTerm] getName] [llength $others]]
  }
  return [dict size $split]
}

# SRAM INPUT REPEATERS
# A net into an SRAM input can still read over the slew limit once split and
# repaired, when its driver stands far from the pin: in R11's second round
# u_di1.u_sram/din0[29] read 1.66 ns at ss, driven by buf_4 place9301 567 um
# away, and repair_design found such nets and changed none of them. A buf_8
# midway between the driver and the pin drives the net's SRAM pins, so that
# each half of the wire has its own driver. A net gets one repeater. Returns
# the number of repeaters.
proc repeat_sram_input_nets {slew_ns far_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set done {}
  foreach entry [sram_inputs_over $slew_ns] {
    lassign $entry inst iterm net slew
    if {[dict exists $done [$net getName]]} continue
    set driver ""
    set srams {}
    set repeated 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      } elseif {[[[$other getInst] getMaster] getType] eq "BLOCK"} {
        lappend srams $other
      }
      if {[string match *_mid_buffer [[$other getInst] getName]]} { set repeated 1 }
    }
    if {$driver eq "" || $repeated} continue
    lassign [[$driver getInst] getLocation] dx dy
    set box [$iterm getBBox]
    set distance [expr {(abs([$box xMin] - $dx) + abs([$box yMin] - $dy)) / double($dbu)}]
    if {$distance < $far_um} continue
    buffer_loads $net mid [expr {($dx + [$box xMin]) / 2}] [expr {($dy + [$box yMin]) / 2}] $srams
    dict set done [$net getName] 1
    puts [format "eco: %s repeated midway, %.2f ns at %s/%s, driver %.0f um away" \
      [$net getName] $slew [$inst getName] [[$iterm getMTerm] getName] $distance]
  }
  return [dict size $done]
}

# DRIVER SIZES
# The slew limit of both modes' constraints (set_max_transition).
set slew_limit_ns 1.5
# repair_design leaves a net whose driver reads inside the slew limit while
# its far loads, on the extracted wire, read over it. In R11 three buf_2
# placement buffers each drove a register 500 to 600 um away with nine to
# eleven antenna diodes beside it: 1.47 to 1.50 ns at the driver and 1.50 to
# 1.55 ns at the loads at ss; repair_design counted them in its third and
# fourth rounds and changed nothing. nor3_2 _116265_ drove 55.5 fF against
# its 54.9 fF limit and was left the same way. repair_design estimates the
# nets that it looks at again from placement, and on that estimate they
# pass. On R11's extraction, buf_4 in place of the first buf_2 gave 0.94 ns
# at its loads. So before any other edit of a round, while every net still
# has its extraction, each driver of a pin that the slew or capacitance
# report names takes the next stronger cell of its kind (the same name with
# a larger drive suffix), up to six steps, until the report no longer names
# its net. Nets into SRAM inputs are left to the split and the repeater
# below; clock cells, SRAM outputs and cells without a stronger kind are
# printed and left. Returns the number of cells resized; they count as
# changed, so they are legalised and their nets are routed again.
proc limit_violations {} {
  # Slew is read against the limit less 0.25 ns, since the round's later
  # edits load the nets further: its antenna passes put diodes on long nets.
  # A first round on R11's routed database, read against the limit less
  # 0.03 ns, upsized 20 drivers and still ended with 13 pins over the limit
  # (worst ANTENNA_6512/DIODE at 1.62 ns) and place8220/X at 0.21 pF against
  # 0.20 pF, all on nets whose loads had read under 1.47 ns at its start.
  # The constraint's own limit is set again after the report.
  set_max_transition [expr {$::slew_limit_ns - 0.25}] [current_design]
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set_max_transition $::slew_limit_ns [current_design]
  # The list of violators left out R11's one capacitance miss at the slow
  # corner (_116265_/Y), which the report of the worst pin marks VIOLATED, so
  # the worst pin is read as well.
  with_output_to_variable worst { report_check_types -max_capacitance }
  append text \n [join [lsearch -all -inline [split $worst \n] {*(VIOLATED)}] \n]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*$|^max (slew|capacitance)$|^Pin\s+Limit\s|^-+$} $line]} continue
    # The repair judges nothing: sign-off reads the limits again. A line that
    # this reader does not know is printed and the ECO goes on.
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> pin]} {
      puts "eco: warning, unread line in the limit report: $line"
      continue
    }
    if {$pin ni $found} { lappend found $pin }
  }
  return $found
}

proc violation_driver {pin} {
  set block [ord::get_db_block]
  set slash [string last / $pin]
  set name [string range $pin 0 $slash-1]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} {
    # A port of the block: its net's driver is found the same way.
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} { puts "eco: warning, no instance or port for $pin"; return NULL }
    set net [$bterm getNet]
  } else {
    set iterm [$inst findITerm [string range $pin $slash+1 end]]
    if {$iterm eq "NULL"} { puts "eco: warning, no pin $pin"; return NULL }
    if {[$iterm isOutputSignal]} { return $inst }
    set net [$iterm getNet]
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return NULL
}

proc drives_sram_input {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && [[[$other getInst] getMaster] getType] eq "BLOCK"} { return 1 }
    }
  }
  return 0
}

proc stronger_master {master} {
  if {![regexp {^(.+)_([0-9]+)$} [$master getName] -> kind size]} { return NULL }
  set best NULL
  set best_size 0
  foreach candidate [[$master getLib] getMasters] {
    if {![regexp "^[string map {. \\.} $kind]_(\[0-9\]+)\$" [$candidate getName] -> other]} continue
    if {$other > $size && ($best eq "NULL" || $other < $best_size)} {
      set best $candidate
      set best_size $other
    }
  }
  return $best
}

proc upsize_weak_drivers {} {
  set resized {}
  set left {}
  for {set step 1} {$step <= 6} {incr step} {
    set drivers {}
    foreach pin [limit_violations] {
      set inst [violation_driver $pin]
      if {$inst eq "NULL"} { dict set left $pin "no driver"; continue }
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK" || [regexp {clkbuf|clkinv|dlclkp|sdlclkp} [$master getName]]} {
        dict set left [$inst getName] [$master getName]
        continue
      }
      if {[drives_sram_input $inst]} continue
      dict set drivers [$inst getName] $inst
    }
    if {![dict size $drivers]} break
    set changed 0
    dict for {name inst} $drivers {
      set master [$inst getMaster]
      set stronger [stronger_master $master]
      if {$stronger eq "NULL"} { dict set left $name [$master getName]; continue }
      replace_cell $name [$stronger getName]
      puts "eco: $name [$master getName] -> [$stronger getName] for its slew or capacitance limit"
      dict set resized $name 1
      incr changed
    }
    if {!$changed} break
  }
  dict for {name why} $left {
    if {![dict exists $resized $name]} { puts "eco: $name ($why) left over a limit" }
  }
  return [dict size $resized]
}

# SRAM PINS
# An SRAM output pin over its capacitance limit (R21: u_sv1.u_sram/dout1[0],
# 0.04 pF against 0.03 pF on a 191 um net) takes a buf_4 beside the pin, so
# that the pin drives only a short wire and the buffer drives the net.
proc buffer_macro_outputs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  set buffered 0
  foreach pin [limit_violations] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 $slash-1]]
    if {$inst eq "NULL" || [[$inst getMaster] getType] ne "BLOCK"} continue
    set iterm [$inst findITerm [string range $pin $slash+1 end]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    set label [string map {. _ / _ [ _ ] _} $pin]
    set box [$iterm getBBox]
    set buffer [odb::dbInst_create $block $master ${label}_output_buffer]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${label}_output]
    $iterm disconnect
    $iterm connect $branch
    [$buffer findITerm A] connect $branch
    [$buffer findITerm X] connect $net
    incr buffered
    puts "eco: buffer at $pin for its capacitance limit"
  }
  return $buffered
}

# The SRAM address and mask pins are held to 0.1 ns, each driven by a buf_8
# beside it. Where one reads over slew_ns at the slow corner, its buffer takes
# the next stronger size and moves to the pin, and legalisation places it as
# near as the rows allow (R21: u_cb0.u_sram/wmask0[2] at 0.101 ns on sign-off's
# extraction, its buffer 31 um from the pin, 42 um of wire).
proc tighten_sram_pin_buffers {slew_ns} {
  set block [ord::get_db_block]
  set moved 0
  foreach entry [sram_inputs_over $slew_ns] {
    lassign $entry inst iterm net slew
    if {![regexp {^(addr|wmask)} [[$iterm getMTerm] getName]]} continue
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "NULL" || ![string match *__buf_* [[$driver getMaster] getName]]} continue
    set stronger [stronger_master [$driver getMaster]]
    if {$stronger eq "NULL"} continue
    set name [$driver getName]
    replace_cell $name [$stronger getName]
    set box [$iterm getBBox]
    lassign [$driver getLocation] x y
    $driver setLocation [$box xMin] $y
    puts [format "eco: %s -> %s beside %s/%s, %.3f ns" $name [$stronger getName] \
      [$inst getName] [[$iterm getMTerm] getName] $slew]
    incr moved
  }
  return $moved
}

# GUIDES
# Global routing with -allow_congestion marks the guides in an overflowed
# gcell as congested, and the detailed router then refuses to start
# (DRT-0352). R10's ECO stopped so after the antenna repair's own reroute of
# 34 diode nets. The guides are made again unmarked: the router works out
# the congestion itself, and its violation count is what is judged.
proc clear_congested_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} continue
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsJumper [$guide isJumper]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      incr count
    }
  }
  puts "eco: $count congested guides made again unmarked"
}

# Legalises the given new cells with every other cell locked.
proc place_new_cells {new} {
  set saved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced] && ![$inst isFixed] && $inst ni $new} {
      lappend saved $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $saved { $inst setPlacementStatus $status }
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
# further round starts from that extraction when hold, slew or capacitance
# still fail, since a round's new and changed nets are sized on placement
# estimates before they are routed. Rounds 1 to 3 balance the clock taps,
# round 4 trims them (flow/clock_taps.tcl), and the ECO ends with the first
# clean round from the fourth on, and always after the fifth.
set rounds 5
set balance_rounds 3
set trim_round 4
# The trim's bounds at ss in mode func. scan_clk reaches clk_core's flops
# 0.05 ns later than clk_core does (R21), so a latest register at 3.40 ns
# leaves scan_clk 0.05 ns under the 3.5 ns insertion target; the earliest at
# 2.90 ns leaves it 0.05 ns under the 0.6 ns skew target.
set trim_late_ns 3.40
set trim_early_ns 2.90
set retuned {}
set done 0
foreach round [list $round] {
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


  # TAP BALANCE AND ROOT CHAINS
  # Both are set on placement parasitics at the clock stage. In each of the
  # first three rounds the taps of the trunk trees are balanced again on the
  # round's extraction (flow/clock_taps.tcl), and then the chains at the roots
  # of clk_smp and hclk each gain or lose whole clkbuf_4 stages, so that the
  # middle of each tree's flops at the slow corner lies nearest the middle of
  # clk_core's flops, with its latest flop no later than clk_core's and its
  # mean within 0.30 ns of clk_core's. In mode shift scan_clk drives all
  # three trees, so the scan skew over every flop is then clk_core's own and
  # the root muxes' difference: scan_clk reaches clk_core's flops 0.05 ns
  # later than clk_core does and clk_smp's 0.05 ns earlier than clk_smp does.
  # With each tree's latest register put at the nearest stage of clk_core's
  # mean instead, three balance rounds on R21's routed database left clk_smp's
  # earliest flop (u_sample_capture.smp_in_reset) 0.18 ns before clk_core's
  # earliest in mode shift, and the scan skew at 0.590 ns against the 0.6 ns
  # allowed. On R21's sign-off extraction at ff, clk_core's paths into clk_smp
  # had 1.48 ns of hold slack and those into hclk 0.249 ns, hclk's input ports
  # 0.425 ns, so a stage on either tree (about 0.09 ns at ff, from the trees'
  # ratio of fast to slow insertion) needs no hold buffer; their paths into
  # clk_core and hclk's outputs gain hold, and lose setup they can spare
  # (1.70 ns at ss at least). Lockup latches count in the mean but not in the span,
  # since the ECO takes each pin at its active edge (a lockup's falling edge)
  # and the clock report at its rising edge. Matching the means added two
  # stages to hclk and put its latest register past the insertion target
  # (run R18). The chains are judged on the figures that the tap balance is
  # expected to leave, since the nets it changed have only placement estimates
  # until they are routed. Each later round balances on what the round before it gave once routed:
  # one round on expected figures left clk_core's latest register 0.05 ns and
  # its earliest 0.14 ns past what the balance expected (run R21).
  if {$round <= $balance_rounds || $round == $trim_round} {
    source [file dirname [info script]]/hooks/clock_figures.tcl
    source [file dirname [info script]]/clock_taps.tcl
    set stage_ns 0.23
    set spread_ns 0.30
    set tap_margin_ns 0.08
    set retuned {}

    # Insertion of every register at the slow corner, by clock and timing name.
    set slow {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
      dict for {pin corners} $pins {
        dict set slow $clock [get_full_name $pin] [expr {[dict get $corners slow] * 1e9}]
      }
    }
    set shifts {}
    foreach {tree clock} {core clk_core bus hclk} {
      if {$round == $trim_round} {
        lassign [trim_taps $tree [dict get $slow $clock] $trim_late_ns $trim_early_ns] moved rerouted
      } else {
        lassign [rebalance_taps $tree [dict get $slow $clock] $tap_margin_ns] moved rerouted
      }
      set shifts [dict merge $shifts $moved]
      set retuned [dict merge $retuned $rerouted]
    }
    set figures {}
    dict for {clock pins} $slow {
      set values {}
      set named {}
      dict for {name value} $pins {
        if {[dict exists $shifts $name]} { set value [expr {$value + [dict get $shifts $name]}] }
        lappend values $value
        lappend named [list $value $name]
      }
      set named [lsort -real -index 0 $named]
      set flops {}
      foreach item $named {
        if {[string match */CLK [lindex $item 1]]} { lappend flops [lindex $item 0] }
      }
      dict set figures $clock [list [mean_of $values] [tcl::mathfunc::max {*}$values] [lindex $flops 0] [lindex $flops end]]
      puts [format "eco: %s expected after the tap balance: mean %.3f ns, latest %.3f ns (%s), earliest %.3f ns (%s)" \
        $clock [mean_of $values] {*}[lindex $named end] {*}[lindex $named 0]]
    }
    lassign [dict get $figures clk_core] core_mean - core_first core_last
    foreach {clock mux} [expr {$round == $trim_round ? {} : {clk_smp u_smp_clock_mux.u_mux hclk u_bus_clock_mux.u_mux}}] {
      set mux_inst [$block findInst $mux]
      set root_net [[$mux_inst findITerm X] getNet]
      lassign [dict get $figures $clock] mean latest first last
      set stages [expr {round((($core_first + $core_last) - ($first + $last)) / 2.0 / $stage_ns)}]
      while {$stages > 0 && $last + $stages * $stage_ns > $core_last} { incr stages -1 }
      set least [expr {int(ceil(($core_mean - $spread_ns - $mean) / $stage_ns))}]
      if {$stages < $least} { set stages $least }
      puts [format "eco: %s flops %.3f to %.3f ns, mean %.3f ns; clk_core flops %.3f to %.3f ns, mean %.3f ns" \
        $clock $first $last $mean $core_first $core_last $core_mean]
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
    # Clock pins over the slew limit, from the extraction (flow/clock_taps.tcl).
    set retuned [dict merge $retuned [repair_clock_pin_slew 0.24]]
    report_clock_figures

  } else {
    set retuned {}
  }

  # REPAIR
  # The antenna scan reads the routed wires, so it runs before the split,
  # which leaves the split nets' old wires in place until they are routed
  # again.
  upsize_weak_drivers
  buffer_macro_outputs
  tighten_sram_pin_buffers 0.095
  buffer_macro_pins [macro_pin_violations [antenna_violations]]
  split_sram_input_nets 1.20
  repair_design
  repeat_sram_input_nets 1.40 200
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
  # A wire with a diagonal piece stops the detailed router (DRT-1010). None
  # should be left now that extraction runs apart; any that is found is
  # counted here and routed again.
  set diagonal [diagonal_nets]
  puts "eco: [llength $diagonal] nets with a diagonal wire piece"
  foreach net $diagonal { dict set touched [$net getName] $net }
  if {[dict size $touched] || $antenna_nets} {
    dict for {name net} $touched {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -allow_congestion
    foreach fill [$block getFills] { odb::dbFill_destroy $fill }
    if {[dict size $touched]} {
      clear_congested_guides
      detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
    }
    # On detailed routes the ratios are exact, so the repair takes one
    # iteration and a small margin: with five iterations and a margin of 30
    # it saw 144 nets where check_antennas saw 10 (R09), put in 353 diodes and
    # left the router 6,290 violations to clear.
    # A pass whose violations include SRAM input pins buffers those pins and
    # routes their nets again; the others take diodes. R12's first round
    # took three passes (40 and 14 diodes) and left net cb1_rd_en at a met4
    # side-area ratio of 6,695 against 4,869, so a round takes up to five.
    for {set pass 1} {$pass <= 5 && [check_antennas]} {incr pass} {
      set pins [macro_pin_violations [antenna_violations]]
      if {[llength $pins]} {
        global_route -start_incremental -allow_congestion
        set buffered [buffer_macro_pins $pins]
        place_new_cells $::antenna_buffers
        dict for {name net} $buffered {
          set wire [$net getWire]
          if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental -allow_congestion
      } else {
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 5
      }
      clear_congested_guides
      detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
    }
    density_fill -rules $platform/fill.json
  } else {
    global_route -end_incremental -allow_congestion
  }
  set antenna_left [check_antennas -report_file $reports/7_eco_antennas.log]


  # EXTRACTION
  write_db $results/7_eco_round_$round.odb
  extract_and_read round_$round $results/7_eco_round_$round.odb
  report_slack "after round $round"
  set hold_ns [expr {[sta::worst_slack_cmd min] * 1e9}]
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses [sta::max_capacitance_violation_count]
  # The count can leave out a pin that the worst-pin report marks VIOLATED
  # (R11: _116265_/Y at 55.5 fF against 54.9 fF, counted 0, failed sign-off).
  with_output_to_variable worst { report_check_types -max_capacitance }
  if {$cap_misses == 0 && [string match {*(VIOLATED)*} $worst]} { set cap_misses 1 }
  # A net left over an antenna rule also takes a further round, whose
  # antenna passes start again (R12's first round ended with one, and the
  # loop ended on slew, capacitance and hold alone).
  puts [format "eco: round %d ends with hold %.3f ns, %d slew and %d capacitance misses, %d antenna nets" \
    $round $hold_ns $slew_misses $cap_misses $antenna_left]
  set done [expr {($hold_ns >= 0 && $slew_misses == 0 && $cap_misses == 0 && $antenna_left == 0
                   && $round >= $trim_round) || $round >= $rounds}]
}
if {!$done} {
  set status [open $results/7_eco_round_$round.status w]
  puts $status next
  close $status
  puts "eco: round $round done, round [expr {$round + 1}] follows"
  exit 0
}

# FILL CELLS
# Filler cells go in once, after the last round. Once the detailed router has
# run in a session, each pin it loses costs a search of its net, and R10's
# second round spent over 20 minutes removing the first round's fillers
# before it was stopped.
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect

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
report_clock_figures
set status [open $results/7_eco_round_$round.status w]
puts $status done
close $status
puts "eco: ended after round $round"
