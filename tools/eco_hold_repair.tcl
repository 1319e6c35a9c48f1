# Hold repair of the ECO stage

# Pad only the endpoints that miss the margin
# Without -hold_missed_only the repair also pads endpoints that already meet it. On the
# partition that took 600 buffers at a margin of 0 and 915 at 3 ps, where 66 were enough.
# The delay cells are free for this repair alone, as in the repair after the tree.
set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -verbose
set_dont_use $delay_cells
