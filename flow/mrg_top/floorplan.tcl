# Top floorplan: slices, keep-outs and pins

source $::env(TOP_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check the slice outline against the plan
set slice_master [[ord::get_db] findMaster $plan_slice_master]
if {$slice_master eq "NULL"} {
  error "top floorplan: no master $plan_slice_master in the libraries"
}
set width [expr {double([$slice_master getWidth]) / $dbu}]
set height [expr {double([$slice_master getHeight]) / $dbu}]
lassign $plan_slice_size plan_width plan_height
if {abs($width - $plan_width) > 0.001 || abs($height - $plan_height) > 0.001} {
  error "top floorplan: $plan_slice_master is $width x $height um, the plan has $plan_width x $plan_height; rerun the floorplan generator"
}
puts "top floorplan: $plan_slice_master is $width x $height um"

# Place the slices
set slices {}
foreach entry $plan_slices {
  lassign $entry name x y orientation
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $plan_slice_master} {
    error "top floorplan: no instance $name of $plan_slice_master"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  if {abs([$box xMin] - $x * $dbu) > 1 || abs([$box yMin] - $y * $dbu) > 1} {
    error "top floorplan: $name went to ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}]), not ($x, $y), to stay on the track grid"
  }
  $inst setPlacementStatus FIRM
  lappend slices $inst
}
set blocks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr blocks
  }
}
if {$blocks != [llength $slices]} {
  error "top floorplan: $blocks blocks in the netlist, [llength $slices] in the plan"
}
puts "top floorplan: placed [llength $slices] slices"

# Keep standard cells out of the channels and the east band
foreach box $plan_keepouts {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}
puts "top floorplan: [llength $plan_keepouts] placement blockages"

# Put each channel and hazard port straight over the slice pin that it
# drives or reads, on the slice pin's layer, at the die edge that the
# slice's outer side faces.
lassign $plan_die die_x0 die_y0 die_x1 die_y1
set placed_ports 0
foreach inst $slices {
  set index [string range [$inst getName] end end]
  set edge_y [expr {$index < 4 ? $die_y1 : $die_y0}]
  foreach pattern [list "ch${index}_*" "hz${index}_*"] {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set bterm [$block findBTerm $name]
      set pins {}
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm getInst] eq $inst} {
          lappend pins $iterm
        }
      }
      if {[llength $pins] != 1} {
        error "top floorplan: port $name reaches [llength $pins] pins of [$inst getName]"
      }
      set iterm [lindex $pins 0]
      set mpin [lindex [[$iterm getMTerm] getMPins] 0]
      set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set pin_width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
      place_pin -pin_name $name -layer [$layer getName] -location [list $x $edge_y] \
        -pin_size [list $pin_width 0.3] -force_to_die_boundary
      incr placed_ports
    }
  }
}
puts "top floorplan: $placed_ports channel and hazard ports over their slice pins"

# Spread each west-edge group over its stretch of the edge, in order, each
# pin on an M4 track. M4 runs east, so the pins reach into the die.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
foreach group $plan_west_pins {
  lassign $group group_name start end patterns
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $matched]} {
      error "top floorplan: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  set step [expr {[llength $names] > 1 ? ($end - $start) / ([llength $names] - 1) : 0}]
  set y $start
  set last_track -1
  foreach name $names {
    set track [expr {round(($y * $dbu - $m4_origin) / $m4_pitch)}]
    if {$track <= $last_track} {
      error "top floorplan: group $group_name has more ports than M4 tracks"
    }
    set last_track $track
    set track_y [expr {($m4_origin + $track * $m4_pitch) / double($dbu)}]
    place_pin -pin_name $name -layer M4 -location [list $die_x0 $track_y] -pin_size {0.3 0.024} -force_to_die_boundary
    set y [expr {$y + $step}]
  }
  puts "top floorplan: [llength $names] ports of group $group_name on the west edge"
}

# Check that every port has a place
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose]} {
  error "top floorplan: [llength $loose] ports without a place, such as [lindex $loose 0]"
}

# Swap the top's own core flops for scan flops
source $::env(PROJECT_DIR)/flow/scan_swap.tcl

# Hold the spine-stage registers of the distributor in their regions, once the
# swap has made the flops anew. Other cells may share the boxes. The regions
# guide global placement only and go once it is done.
foreach entry $plan_regions {
  lassign $entry region_name box patterns
  set region [odb::dbRegion_create $block $region_name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "top floorplan: no instance for region $region_name ($patterns)"
  }
  puts "top floorplan: $members instances in region $region_name"
}
