# Spare cells

# One group of spare gates, each with the tie of every input. A gate's
# inputs on its AND side are tied high and those on its OR side low, so that
# an ECO can use a gate with only some inputs reconnected (a NAND2 with one
# input as an inverter, an AOI21 with A1 and A2 as a NAND2). The kit has no
# MUX2: the AO22 with one of the group's inverters on the select stands in.
set ::spare_group {
  inv   INVx2_ASAP7_75t_R   {A low}
  inv   INVx2_ASAP7_75t_R   {A low}
  buf   BUFx2_ASAP7_75t_R   {A low}
  nor2  NOR2x1_ASAP7_75t_R  {A low B low}
  ao22  AO22x1_ASAP7_75t_R  {A1 low A2 low B1 low B2 low}
  oai21 OAI21x1_ASAP7_75t_R {A1 low A2 low B high}
  aoi21 AOI21x1_ASAP7_75t_R {A1 high A2 high B low}
  nand2 NAND2x1_ASAP7_75t_R {A high B high}
}
set ::spare_ties {low TIELOx1_ASAP7_75t_R L high TIEHIx1_ASAP7_75t_R H}

# Spares may take at most this share of the level's standard-cell area as
# placed. The aim is about 1% of the routed cell area, which the repairs,
# the tree and hold buffers make up to 12% larger than the placed area.
set ::spare_max_area_pct 1.5

# Place one group at each point of a grid of the given pitch (um) over the
# core, in the row under the point, in the nearest gap between fixed cells
# within half a pitch. Points over macros and keep-outs have no row and get
# no group. Detailed placement legalises the groups later.
proc place_spare_cells {pitch_x pitch_y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # Look up the masters
  set masters {}
  foreach {class name pins} $::spare_group {
    dict set masters $name [$db findMaster $name]
  }
  foreach {level name pin} $::spare_ties {
    dict set masters $name [$db findMaster $name]
  }
  set group_width 0
  dict for {name master} $masters {
    if {$master eq "NULL"} {
      error "spare cells: no master $name"
    }
    incr group_width [$master getWidth]
  }

  # Collect what a group may not overlap in each row: fixed cells and
  # placement blockages
  set cell_area 0
  set obstacles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
    }
    if {[$inst isFixed]} {
      dict lappend obstacles [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
        dict lappend obstacles [$row_box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }

  # Find a place for a group at each grid point
  set step_x [expr {round($pitch_x * $dbu)}]
  set step_y [expr {round($pitch_y * $dbu)}]
  set places {}
  for {set y [expr {[$core yMin] + $step_y / 2}]} {$y < [$core yMax]} {incr y $step_y} {
    for {set x [expr {[$core xMin] + $step_x / 2}]} {$x < [$core xMax]} {incr x $step_x} {
      set place [spare_group_place $block $obstacles $x $y $group_width [expr {$step_x / 2}]]
      if {[llength $place]} {
        lappend places $place
      }
    }
  }

  # Create each group and tie its inputs
  set group_area [expr {$group_width * [[dict get $masters [lindex $::spare_group 1]] getHeight]}]
  set spare_area [expr {[llength $places] * $group_area}]
  set share [expr {100.0 * $spare_area / $cell_area}]
  if {$share > $::spare_max_area_pct} {
    error [format "spare cells: %d groups take %.2f%% of the standard-cell area, more than %.1f%%" \
      [llength $places] $share $::spare_max_area_pct]
  }
  set counts {}
  set names {}
  set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
  puts $report "Spare cells as placed before legalisation"
  puts $report [format "%5s %-18s %-22s %8s %8s  %s" group instance master x_um y_um inputs]
  set group 0
  foreach place $places {
    lassign $place x y orient
    set nets {}
    foreach {level master_name pin} $::spare_ties {
      set name [spare_name tie counts]
      set inst [spare_inst_create $block $masters $master_name $name $x $y $orient]
      set net [odb::dbNet_create $block spare_${level}_$group]
      [$inst findITerm $pin] connect $net
      dict set nets $level $net
      puts $report [format "%5d %-18s %-22s %8.3f %8.3f  %s" $group $name $master_name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] "drives [$net getName]"]
      lappend names $name
      incr x [[dict get $masters $master_name] getWidth]
    }
    foreach {class master_name ties} $::spare_group {
      set name [spare_name $class counts]
      set inst [spare_inst_create $block $masters $master_name $name $x $y $orient]
      foreach {pin level} $ties {
        [$inst findITerm $pin] connect [dict get $nets $level]
      }
      puts $report [format "%5d %-18s %-22s %8.3f %8.3f  %s" $group $name $master_name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $ties]
      lappend names $name
      incr x [[dict get $masters $master_name] getWidth]
    }
    incr group
  }
  close $report
  global_connect

  # Keep the spares and their tie nets through every repair
  if {[llength $names]} {
    set_dont_touch [get_cells $names]
    set_dont_touch [get_nets {spare_low_* spare_high_*}]
  }
  puts [format "spare cells: %d groups of %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
    [llength $places] [expr {[llength $::spare_group] / 3 + [llength $::spare_ties] / 3}] \
    [expr {double($spare_area) / $dbu / $dbu}] $share [expr {double($cell_area) / $dbu / $dbu}]]
  dict for {class count} $counts {
    puts "spare cells: $count $class"
  }
}

# Next name of a class, counted in the variable that counts_name names
proc spare_name {class counts_name} {
  upvar $counts_name counts
  if {![dict exists $counts $class]} {
    dict set counts $class 0
  }
  set name spare_${class}_[dict get $counts $class]
  dict incr counts $class
  return $name
}

proc spare_inst_create {block masters master_name name x y orient} {
  set inst [odb::dbInst_create $block [dict get $masters $master_name] $name]
  if {$inst eq "NULL"} {
    error "spare cells: cannot create $name"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The row under a point and the free stretch nearest to it, as {x y orient},
# or nothing
proc spare_group_place {block obstacles x y width reach} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set taken {}
    if {[dict exists $obstacles [$box yMin]]} {
      set taken [dict get $obstacles [$box yMin]]
    }
    set start [expr {[$box xMin] + ($x - $width / 2 - [$box xMin]) / $site * $site}]
    for {set offset 0} {$offset <= $reach} {incr offset $site} {
      foreach left [list [expr {$start + $offset}] [expr {$start - $offset}]] {
        set right [expr {$left + $width}]
        if {$left < [$box xMin] || $right > [$box xMax]} {
          continue
        }
        set free 1
        foreach span $taken {
          if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
            set free 0
            break
          }
        }
        if {$free} {
          return [list $left [$box yMin] [$row getOrient]]
        }
      }
    }
    return {}
  }
  return {}
}
