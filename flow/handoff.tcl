set results $::env(RESULTS_DIR)
set handoff $::env(HANDOFF)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set project [file dirname [file dirname [file normalize [info script]]]]

# SESSION
# One corner and one mode to a session. With several corners loaded, the
# timing model of the fast corner takes the slow clock-to-output.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [glob $::env(SRAM_VIEWS)/*.lib] { read_liberty $lib }
read_db $results/7_eco.odb
source $platform/setRC.tcl

# PARASITICS
# OpenRCX has one set of rules for the kit. The slow and fast views scale its
# result by the 10% that separates the kit's corner rules from nominal, so
# these files are estimates beside sign-off's own extraction. The func session
# of each corner writes the file, and the shift session reads it.
set spef $handoff/atyrau_demod_$corner.spef
if {$mode eq "func"} {
  set scale [dict get {ss_100C_1v60 1.10 tt_025C_1v80 1.00 ff_n40C_1v95 0.90} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
  write_spef $spef
}
read_spef $spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $project/constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $handoff/atyrau_demod_${mode}_$corner.sdc

# VIEWS
# The timing model counts the tree inside the block, so the source latency
# stays out of it.
if {$mode eq "func"} {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name atyrau_demod_$corner $handoff/atyrau_demod_$corner.lib
}
if {$corner eq "tt_025C_1v80" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $handoff/atyrau_demod.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {__(tapvpwrvgnd|fill|decap|diode)_} [$master getName]]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $handoff/atyrau_demod.v
}
