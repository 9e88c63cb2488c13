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

# SCAN CLOCK NETS
# The clock stage keeps the scan_clk port net and the sample mux's feed out of
# its repair. From here on the only repair they need is antenna diodes, which
# the database refuses on a dont_touch net (ODB-0373 stopped global routing),
# and their slew (0.55 ns at ss) is far under the 1.5 ns limit.
foreach name {scan_clk scan_clock_sample} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "scan clock net $name not found" }
  $net setDoNotTouch 0
}
