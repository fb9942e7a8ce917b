# Slice settings at 60% utilization

source flow/settings/mxu_slice.tcl
set core_utilization 0.60
