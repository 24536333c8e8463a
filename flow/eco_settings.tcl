# Settings of the functional ECO on the released layout, by stage (um, ps)

# Cones
# New cells and nets carry the ECO's name, and the fillers laid for it too.
set eco_name $::env(ECO_NAME)

# Placement
# Fillers within reach of a new cell's first place give way to it, over the next reach wherever a cell
# found no site. Every other site keeps what the release put there.
set eco_filler_reach {0.5 1.0 2.0 4.0}
set eco_max_displacement 10

# Repair
# The margins are the release's own. Only nets that the ECO touched may change, so the release's
# paths keep their slack.
set eco_setup_margin $setup_margin
set eco_hold_margin $hold_margin
