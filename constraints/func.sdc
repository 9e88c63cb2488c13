# MODE
# The root muxes pass the functional clocks and every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# CLOCKS
# clk_smp and hclk are divided from clk_core outside the block and edge-aligned
# with it at the source, so all three rise at time zero.
create_clock -name clk_core -period 12.5 -waveform {0 6.25} [get_ports clk_core]
create_clock -name clk_smp -period 62.5 -waveform {0 31.25} [get_ports clk_smp]
create_clock -name hclk -period 25.0 -waveform {0 12.5} [get_ports hclk]

set_clock_uncertainty -setup 0.375 [get_clocks clk_core]
set_clock_uncertainty -setup 1.875 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.75 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_smp hclk}]

# SRAM HOLD MARGIN
# The macros have only a typical model, so every check at a macro pin gets
# 0.15 ns more hold uncertainty than the flops. Pin uncertainty replaces the
# clock's own, so setup is restated at the largest clock uncertainty of the
# mode (clk_smp), which the one-buffer paths into the macros can spare.
set sram_cells [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
set sram_clock_pins [get_pins -of_objects $sram_cells -filter "name =~ clk*"]
set_clock_uncertainty -setup 1.875 $sram_clock_pins
set_clock_uncertainty -hold 0.20 $sram_clock_pins

# The registers that take the SRAM read data, directly or through logic, get
# the same hold margin, because their hold checks rest on the macros' typical
# clock-to-output. The read data leaves on the falling edge, so the margin
# costs no buffers. Setup is restated at the mode's largest, as on the macro
# clock pins.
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
set_clock_uncertainty -setup 1.875 $sram_capture_clock_pins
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

# PORT BUDGETS
# Budgets count from the mean clock arrival at our own registers.
source /opt/signoff/sdc.tcl

# SAMPLE BUS
set outside [at_mean_arrival clk_smp]
set sample_ports [get_ports {smp_i[*] smp_q[*] smp_ch[*] smp_valid}]
set_input_delay {*}$outside -max 28.0 $sample_ports
set_input_delay {*}$outside -min 3.0 $sample_ports

# AHB-LITE
# hresetn is released synchronously by the fabric, so its recovery and removal
# are timed like any other AHB input.
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set_input_delay {*}$outside -max 11.0 $ahb_inputs
set_input_delay {*}$outside -min 1.0 $ahb_inputs

set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$outside -max 10.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# MAC BYTE STREAM
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 12.0 [get_ports mac_ready]
set_input_delay {*}$outside -min 0.0 [get_ports mac_ready]

set mac_outputs [get_ports {mac_data[*] mac_channel[*] mac_sof mac_eof mac_valid mac_irq}]
set_output_delay {*}$outside -max 12.0 $mac_outputs
set_output_delay {*}$outside -min 0.0 $mac_outputs

# SCAN PORTS
# The scan ports carry nothing in func, but the scan flops' SCD checks hold in
# every mode, so the ports stay timed. Against clk_core they take shift's least
# delays and the same quarter of the period as their largest, which makes the
# flow repair their hold as shift needs it.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3.125 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 1.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3.125 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# RESETS
# rst_core_n and rst_smp_n are asserted asynchronously and reach only the first
# stage of a two-flop synchroniser in their own domain. Their paths are bounded
# to one core period of wire and buffering, and their hold check is removed
# because the synchroniser takes any arrival time.
set async_resets [get_ports {rst_core_n rst_smp_n}]
set_max_delay 12.5 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets
