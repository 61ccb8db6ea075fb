# Top rows and taps

source $::env(TOP_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cut the rows round the slices
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Remove the row pieces in the keep-outs, which are too short for taps
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $plan_keepouts {
    lassign [lmap value $keepout {expr {round($value * $dbu)}}] x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
puts "top rows: removed $removed row pieces in the keep-outs"

# Taps and end caps
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
