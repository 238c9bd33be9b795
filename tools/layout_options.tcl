# options of laypnr's own, which the layout scripts pass on where OpenROAD's command takes none

# placement seed
set place_seed_options [list -random_seed $place_seed]

# clock tree: skew bound and slew limit of the tree builder
set clock_tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew]

# hold repair: laypnr also pads ends that meet the margin narrowly, and this keeps it to the ends that miss
set hold_repair_missed_only {-hold_missed_only}
