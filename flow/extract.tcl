# extract_corner CORNER SPEF: extracts the open database with the kit's rules for CORNER (ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95) and writes SPEF.
proc extract_corner { corner spef } {
  set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]

  # CUT RESISTANCES
  # OpenRCX takes the resistance of a cut from the database's technology,
  # which in the routed database holds the platform's setRC.tcl values (via3
  # and via4 are 9 and 65 times below the kit's). Sign-off takes the kit's, so
  # each cut layer gets the RESISTANCE of its LAYER in the kit's nominal
  # technology LEF, and its own value back afterwards. OpenRCX reads these
  # values once, at the first extraction of a session, so a session must make
  # every extraction through this proc.
  set tlef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
  set source [open $tlef]
  set kit_cuts {}
  set layer ""
  foreach line [split [read $source] \n] {
    if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
      set layer $name
    } elseif { [regexp {^\s*TYPE\s+CUT\s*;} $line] } {
      dict set kit_cuts $layer ""
    } elseif { [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && [dict exists $kit_cuts $layer] } {
      dict set kit_cuts $layer $ohms
    }
  }
  close $source

  set tech [ord::get_db_tech]
  set saved {}
  foreach layer {mcon via via2 via3 via4} {
    if { ![dict exists $kit_cuts $layer] || [dict get $kit_cuts $layer] eq "" } {
      error "extract_corner: no RESISTANCE for cut layer $layer in $tlef"
    }
    set tech_layer [$tech findLayer $layer]
    dict set saved $layer [$tech_layer getResistance]
    $tech_layer setResistance [dict get $kit_cuts $layer]
  }

  # The process corner is defined once in a session, since every definition
  # adds a corner to the extraction.
  if { ![info exists ::extract_corner_defined] } {
    define_process_corner -ext_model_index 0 X
    set ::extract_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $spef

  dict for {layer ohms} $saved {
    [$tech findLayer $layer] setResistance $ohms
  }
}
