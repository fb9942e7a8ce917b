# Synthesis of one level

set top $::env(DESIGN_TOP)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Read slow corner cell libraries
# RVT comes first and sets the time unit. LVT is offered beside it. SLVT is
# left out here, so repair is the only source of SLVT cells.
foreach vt {RVT LVT} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] name date
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}_SS_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read macro views last
foreach file $::env(MACRO_LIBS) {
  read_liberty $file
}

# Read technology for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach file $::env(MACRO_LEFS) {
  read_lef $file
}

# Bar cells
# The small xp cells crowd pin access, scan flops come in by swap after the
# floorplan, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Keep registers by name
# The RTL check pairs every register of the netlist with one of the source,
# so no register may be merged, dropped or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read design
# A hardened partition stays an instance of its own views.
set options {}
foreach module $::env(BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl -top $top {*}$options {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build at high effort, best of four draws
# At 1.000 ns the medium build grew the slice's cells by 1.8%, which put it
# at 55.1% of its fixed core against the 54% of its floorplan. The longer
# search kept the timing and took the area back to 1,911.5 um2.
synthesize -effort high -tries 4 -stages $results/1_synth_stages
report_results
report_cell_usage -flat > $results/1_synth_cells.rpt
report_checks -path_count 5 > $results/1_synth_paths.rpt
write_register_record $results/1_synth_registers.tsv
write_netlist $results/1_synth.v
