# Kit views and stage helpers

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set design $::env(DESIGN_TOP)
source $::env(SETTINGS)

# Read Liberty of one corner, the slow one unless CORNER names another
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
foreach vt {R L} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] name date
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}VT_${corner}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach file $::env(MACRO_LIBS) {
  read_liberty $file
}

# Open the previous checkpoint, or the netlist at the first stage
proc open_stage {previous} {
  global platform results design
  if {[string match *.v $previous]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    foreach file $::env(MACRO_LEFS) {
      read_lef $file
    }
    read_verilog $results/$previous
    link_design $design
  } else {
    read_db $results/$previous
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
      -clock $::min_clock_layer-$::max_routing_layer
  }
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Write the checkpoint and its DEF
proc write_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}
