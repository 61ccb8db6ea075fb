# Slice outline

# Take die and core from the plan that the floorplan generator wrote.
source $::env(SLICE_PLAN)
set ::env(DIE_AREA) $plan_die
set ::env(CORE_AREA) $plan_core
puts "Slice outline: die $plan_die, core $plan_core"

# The floorplan step repairs timing before the flow bars any cell, so bar
# the excluded cells here, or that repair brings them in.
set_dont_use $::env(DONT_USE_CELLS)
