# extracted parasitics as the sign-off extracts them: the calibre rules at
# their maximum for ss and minimum for ff, and the sign-off's cut
# resistances; one SPEF for each corner, NAME_ss.spef and NAME_ff.spef
proc extract_corners {name} {
  global flow_build
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  foreach {corner rc} {ss max ff min} {
    extract_parasitics -ext_model_file $rules.$rc.calibre
    write_spef $flow_build/${name}_$corner.spef
  }
  foreach corner {ss ff} {
    read_spef -corner $corner $flow_build/${name}_$corner.spef
  }
}
