# Block views

# Read the constraints without port drivers
set ::env(SDC_MODE) views
source flow/platform.tcl
open_stage $view_source.odb
file mkdir $results/views

# Write the timing view of this corner, in a session of its own
write_timing_model -library_name ${design}_$corner $results/views/${design}_$corner.lib

# Write the abstract once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
}
