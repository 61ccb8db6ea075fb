# Top floorplan start

# The floorplan step repairs timing before the flow bars any cell, so bar
# the excluded cells here. Without it that repair brought in over 4,000 of
# the smallest cells, such as INVxp33, that the rest of the flow bars.
set_dont_use $::env(DONT_USE_CELLS)
