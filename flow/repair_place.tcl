# setup repair on placed wires, ahead of the tree; hold waits for the
# tree, since ideal clocks would mislead it
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns 100
detailed_placement
estimate_parasitics -placement
