# Top level ECO settings

source flow/settings/mxu_top.tcl

# Node number straps
# Each strap takes the free M5 track just east of the ring input bit that it
# is compared with, so that no released pin moves and its wire to the
# compare stays short.
set eco_pin_slots {
  ring_node_id[0] ring_in_data[36]
  ring_node_id[1] ring_in_data[37]
  ring_node_id[2] ring_in_data[38]
  ring_node_id[3] ring_in_data[39]
}
set eco_pin_layer M5

# Placement of the new cells
# Fill is taken out only this far around the place that each new cell's
# pins ask for, so the rest of the rows keep their released fill.
set eco_fill_window 1.5

# Timing ECO after the edit
# The released top met hold at FF by 8.6 ps in the router's timer, under
# the 10 ps margin of its own ECO, and signed off. This ECO repairs only
# what it makes worse: hold below the released worst less the 1.5 ps that
# rerouting moves a path, and setup below the released margin. The new
# cells' own paths keep the full margins, which the ECO script checks.
set eco_release_hold_margin $eco_hold_margin
set eco_hold_margin 7.0
