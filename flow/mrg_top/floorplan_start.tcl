# Top floorplan start

# The floorplan step repairs timing before the flow bars any cell, so bar
# the excluded cells here. Without it that repair brought in over 4,000 of
# the smallest cells, such as INVxp33, that the rest of the flow bars.
set_dont_use $::env(DONT_USE_CELLS)

# Apply the router's own settings, which its database keeps for the later
# stages
if {[info exists ::env(ROUTER_SETTINGS)] && $::env(ROUTER_SETTINGS) ne ""} {
  source $::env(ROUTER_SETTINGS)
}
