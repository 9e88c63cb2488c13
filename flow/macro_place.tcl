# ROW PLAN
# West to east in data-flow order. Port 1 read data faces the central band.
set south_row {u_cb1 u_di1 u_sv1 u_fifo}
set north_row {u_cb0 u_di0 u_sv0 u_pm}

# Face of a master's pins in R0, by majority
proc pin_face {master patterns faces} {
  set width [$master getWidth]
  set height [$master getHeight]
  set count [dict create]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit} {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set distance [dict create \
      W [$box xMin] E [expr {$width - [$box xMax]}] \
      S [$box yMin] N [expr {$height - [$box yMax]}]]
    set face [lindex [lsort -integer -stride 2 -index 1 [dict filter $distance key {*}$faces]] 0]
    dict incr count $face
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $count] 0]
}

# MACRO LOOKUP
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros [dict create]
foreach inst [$block getInsts] {
  if {[string match sky130_sram_* [[$inst getMaster] getName]] && [regexp {^([^./]+)[./]} [$inst getName] -> wrapper]} {
    dict set macros $wrapper $inst
  }
}
foreach wrapper [concat $south_row $north_row] {
  if {![dict exists $macros $wrapper]} {
    utl::error FLW 901 "No SRAM macro found under $wrapper"
  }
}

# CORE AND COLUMNS
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set column_widths {}
set column_sum 0.0
foreach south $south_row north $north_row {
  set width [expr {max([[[dict get $macros $south] getMaster] getWidth], \
    [[[dict get $macros $north] getMaster] getWidth]) / double($dbu)}]
  lappend column_widths $width
  set column_sum [expr {$column_sum + $width}]
}

set end_space $::env(MACRO_END_SPACE)
set columns [llength $column_widths]
set gap [expr {($core_x1 - $core_x0 - 2 * $end_space - $column_sum) / ($columns - 1)}]
if {$gap < $::env(MACRO_GAP_MIN)} {
  utl::error FLW 902 [format "Macro gap %.1f um is under %s um" $gap $::env(MACRO_GAP_MIN)]
}
if {$end_space > 0 && $end_space < 14} {
  utl::error FLW 903 "Rows $end_space um wide beside a macro get no taps: use 0 or at least 14 um"
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set column_x {}
set x [expr {$core_x0 + $end_space}]
foreach width $column_widths {
  lappend column_x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  set x [expr {$x + $width + $gap}]
}

# PLACEMENT
# The face with the data pins lies 1.74 um beyond a line of the global
# router's 6.9 um grid, so that its 1.06 um pins sit wholly in the first grid
# cell outside the macro. With the top face 0.8 um above a line, the south
# row's read data pins reached into the macro's own grid cells, which have no
# vertical capacity, and global routing overflowed above the survivor SRAM.
set pitch $::env(MACRO_FACE_PITCH)
set offset $::env(MACRO_FACE_OFFSET)
set band $::env(MACRO_BAND)
foreach row {south north} wrappers [list $south_row $north_row] {
  set column 0
  foreach wrapper $wrappers x $column_x {
    set inst [dict get $macros $wrapper]
    set master [$inst getMaster]
    set height [expr {double([$master getHeight]) / $dbu}]

    set data_face [pin_face $master {dout1*} {N S E W}]
    set side_face [pin_face $master {addr1* csb1 clk1} {E W}]
    set flip_y [expr {$row == "south" ? $data_face != "N" : $data_face != "S"}]
    set flip_x [expr {($side_face == "E") != ($column % 2 == 1)}]
    set orient [lindex {R0 MY MX R180} [expr {$flip_x + 2 * $flip_y}]]

    if {$row == "south"} {
      set top [expr {$core_y0 + $band + $height}]
      set top [expr {round(($top - $offset) / $pitch) * $pitch + $offset}]
      set y [expr {$top - $height}]
    } else {
      set y [expr {$core_y1 - $band - $height}]
      set y [expr {round(($y + $offset) / $pitch) * $pitch - $offset}]
    }

    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "Macro %-6s %-34s %-4s at %8.2f %8.2f" $wrapper [$master getName] $orient $x $y]
    incr column
  }
}
puts [format "Macro gap %.1f um, row ends %.1f um" $gap $end_space]
