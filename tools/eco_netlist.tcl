# Netlist update of the functional ECO

# Take the aimed netlist into the routed layout. The router pairs registers,
# blocks and ports by name, proves the other nets equal where it can, and
# adds only the gates that it can't pair.
update_netlist $::env(ECO_TARGET)
