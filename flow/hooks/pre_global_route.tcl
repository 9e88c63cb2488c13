# FACE STRIPS
# The row of routing cells that straddles an SRAM's north or south face keeps
# almost no vertical capacity, because the macro's obstruction and pins take
# it. With the SRAM face cells standing in it, global routing ended with 11
# overflows at the data pins after 30 extra iterations (run R09), so every
# cell there moves outward by one routing cell and is legalised. The strip is
# better kept free at the floorplan.
set block [ord::get_db_block]
set gcell 6900
set row_height 2720
set shift [expr {int(ceil(double($gcell) / $row_height)) * $row_height}]
set moved 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} continue
  set box [$macro getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]} continue
    lassign [$inst getLocation] x y
    if {[$cell yMin] >= [$box yMax] && [$cell yMin] < [$box yMax] + $gcell} {
      $inst setLocation $x [expr {$y + $shift}]
      incr moved
    } elseif {[$cell yMax] <= [$box yMin] && [$cell yMax] > [$box yMin] - $gcell} {
      $inst setLocation $x [expr {$y - $shift}]
      incr moved
    }
  }
}
detailed_placement
puts "face strips: $moved cells moved outward"

# LAYER ADJUSTMENTS
# Set here rather than in the floorplan, because the placer reads them too and
# would inflate the cells of the whole block. At 0.45 and 0.35 on met1 and
# met2, the cells along the top face of the south row had no vertical
# capacity left for the read data pins, so the lower layers keep less back.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal met1-met4 -clock met3-met4

# TIE CELL SPACING
# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
