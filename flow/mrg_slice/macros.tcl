# Slice macro stacks

source $::env(SLICE_PLAN)
set block [ord::get_db_block]

# Place each stack bottom up, members in name order
foreach stack $plan_macros {
  lassign $stack side pattern orientation master slots
  set members {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend members [$inst getName]
    }
  }
  set members [lsort -dictionary $members]
  if {[llength $members] != [llength $slots]} {
    error "Macro stack $side: [llength $slots] slots for $pattern, found [llength $members] instances of $master"
  }
  foreach name $members slot $slots {
    puts "Macro $name: $side stack, $orientation at $slot"
    place_macro -macro_name $name -location $slot -orientation $orientation -exact
  }
}
