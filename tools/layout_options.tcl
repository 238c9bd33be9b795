# options of laypnr's own, which the layout scripts pass on where OpenROAD's command takes none

# hold repair: laypnr also pads ends that meet the margin narrowly, and this keeps it to the ends that miss
set hold_repair_missed_only {-hold_missed_only}
