# Slice pin regions

# Each port takes the region of the first plan entry with a pattern that
# matches it. A port that no entry matches stops the flow.
source $::env(SLICE_PLAN)
set block [ord::get_db_block]

set regions {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set region ""
  foreach entry $plan_pins {
    foreach pattern [lindex $entry 3] {
      if {$region eq "" && [string match $pattern $name]} {
        set region [lrange $entry 0 2]
      }
    }
  }
  if {$region eq ""} {
    error "Pin regions: no region for port $name"
  }
  dict lappend regions $region $name
}

# Constrain each region
dict for {region names} $regions {
  lassign $region edge from to
  puts "Pin region $edge $from-$to: [llength $names] ports"
  set_io_pin_constraint -region $edge:$from-$to -pin_names $names
}
