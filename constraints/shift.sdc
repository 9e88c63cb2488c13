# MODE
# The root muxes hand all three functional trees to scan_clk and every scan
# flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# CLOCKS
create_clock -name scan_clk -period 40.0 -waveform {0 20} [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# SRAM HOLD MARGIN
# The macros have only a typical model, so every check at a macro pin gets
# 0.15 ns more hold uncertainty than the flops. Pin uncertainty replaces the
# clock's own, so setup is restated here.
set sram_cells [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
set sram_clock_pins [get_pins -of_objects $sram_cells -filter "name =~ clk*"]
set_clock_uncertainty -setup 1.2 $sram_clock_pins
set_clock_uncertainty -hold 0.20 $sram_clock_pins

# As in func, the registers that take the SRAM read data, directly or through
# logic, share the macro pins' hold margin.
set sram_outputs [get_pins -of_objects $sram_cells -filter "direction == output"]
set sram_capture_clock_pins {}
set visited {}
set frontier $sram_outputs
for {set level 0} {$level < 8 && [llength $frontier]} {incr level} {
  set next {}
  foreach pin $frontier {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      if {[dict exists $visited $name]} continue
      dict set visited $name 1
      set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
      if {$clock_pin ne ""} {
        lappend sram_capture_clock_pins {*}$clock_pin
      } elseif {![string match *sky130_sram* [get_property $cell ref_name]]} {
        lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
      }
    }
  }
  set frontier $next
}
set_clock_uncertainty -setup 1.2 $sram_capture_clock_pins
set_clock_uncertainty -hold 0.20 $sram_capture_clock_pins

# ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core clk_smp hclk scan_clk}]
set_load 0.020 [all_outputs]

# The design limit is the kit's own 1.5 ns. It also stands for the SRAM address
# and mask pins, whose Liberty limit of 0.04 ns no cell meets at the slow corner.
# OpenSTA takes no limit on a single pin, so the flow holds those pins to 0.1 ns
# through its copy of the macro Liberty, with a buf_8 beside each pin.
set_max_transition 1.5 [current_design]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# PORTS
# Every port is timed against scan_clk, counted from its mean arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 10.0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 1.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
