# AREA COUNT
# Every flop becomes its scan twin right after the floorplan, so a flop counts with the
# twin's area and the starting utilisation is that of the netlist that is placed.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [$db findMaster [regsub {__(e?df)} [$master getName] {__s\1}]]
  if {[regexp {__e?df} [$master getName]] && $twin != "NULL"} {
    set master $twin
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] == "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# CORE SIZE
# The outline is that of release 1.2, fixed in flow/config.mk. The count gives the starting
# utilisation that the fixed core reaches, with taps taken as their share of the area
# beside the macros.
set tap_share $::env(TAP_AREA_SHARE)
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set core_area [expr {$core_width * $core_height}]
set utilisation [expr {100.0 * ($cell_area + $macro_area + $tap_share * ($core_area - $macro_area)) / $core_area}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" \
  [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]
unset ::env(CORE_UTILIZATION)

puts [format "Core sizing: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, %.1f%% with taps" \
  $cell_area $macro_area $core_width $core_height $utilisation]
