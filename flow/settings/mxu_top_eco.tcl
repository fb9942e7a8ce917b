# Top level ECO settings

source flow/settings/mxu_top.tcl
