# TIE CELL SPACING
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# FIXED CELLS
# The pin buffers, clock muxes and SRAM face cells were FIRM through global
# placement. Its repair resizes some of them where they stand, so that a
# grown register overlaps its neighbour or a tap. They are released here and
# legalised with the rest, which moves them a few sites at most.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] getType] ne "CORE"} continue
  $inst setPlacementStatus PLACED
  incr released
}
puts "detail_place: $released FIRM cells released for legalisation"
