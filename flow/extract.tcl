# extract_corner CORNER SPEF: extract the loaded database with the kit's rules
# for ss_100C_1v60 (max), tt_025C_1v80 (nom) or ff_n40C_1v95 (min) into SPEF.
proc extract_corner {corner spef} {
  set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]

  # CUT RESISTANCES
  # OpenRCX takes a cut's resistance from the database's technology, which
  # carries the platform's values. Its via3 and via4 are 9 and 65 times below
  # the kit's, so each cut layer gets the RESISTANCE of its LAYER entry in the
  # kit's nominal technology LEF, in ohms per cut.
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }

  if {![info exists ::extract_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::extract_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $spef
}
