# Options of the router's own that OpenROAD's commands lack. The layout scripts take them through these
# variables, so that another tool can run the flow without them.

# CLOCK TREE
# The tree builder spends skew on timing unless it is bounded, and aims its leaves at a slew of its own.
set tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew]

# PLACEMENT
# Registers are priced by their clock pins and placed in lines by clock. The setting stays in the database
# for the repairs of later stages.
set placement_settings {set_opt_config -area_per_power 1}

# HOLD REPAIR
# Hold repair pads only the ends that miss the margin, and aims them at it, not past it. By default it also
# padded ends that met the margin and aimed the others beyond it, which left most hold cells of release 1.2
# more than their own delay above the margin on the routed block.
set hold_options {-hold_missed_only -hold_beyond 0}
