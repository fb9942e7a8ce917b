# Router options of the functional ECO

# One ECO session: $(call route_eco,SCRIPT,LOG,CHECKS)
# The session times the released layout on its own parasitics before the
# edit, so the first new pin on such a net has its wire estimated
# (STA-3192). Nothing is timed on those estimates, because the layout is
# extracted again before the slack after the edit is read.
route_eco = $(subst --no-guess,--no-guess --allow STA-3192,$(call route_corners,$(1),$(2),$(3)))


# The router's own netlist update, sourced by the ECO stage
ECO_NETLIST_UPDATE := tools/eco_netlist.tcl
