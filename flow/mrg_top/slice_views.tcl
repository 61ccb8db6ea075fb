# Slice abstract and timing view for one corner

# VIEW_CORNER (slow, fast or typical) names the corner, SLICE_DB the placed slice,
# SLICE_SDC its constraints and VIEW_DIR the folder for the views. Each
# corner runs in a session of its own, since with both corners loaded the
# fast view takes the slow clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set process [dict get {slow SS fast FF typical TT} $corner]
file mkdir $view_dir

# Libraries of the corner
foreach vt {RVT LVT SLVT} {
  foreach pattern [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                     OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                     SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$pattern
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_db $::env(SLICE_DB)

# Read the constraints without their driving cells. A driving cell on the
# clock port would add its delay (25 ps) to every arc of the model, and the
# top drives these pins itself.
rename ::set_driving_cell ::project_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(SLICE_SDC)
rename ::set_driving_cell ""
rename ::project_set_driving_cell ::set_driving_cell
source $platform/setRC.tcl

# Parasitics and clocks of the stage that the database has reached, by the
# flow's stage number in its name
if {![regexp {^([0-9])_} [file tail $::env(SLICE_DB)] -> stage]} {
  error "Slice views: no stage number in [file tail $::env(SLICE_DB)]"
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
} else {
  # Before the slice has its tree, the clk port drives every register, and
  # the model would give the pin the load of all of them. Put one buffer at
  # the port, as the tree builder will, so that the top sees the load of a
  # tree's root.
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  set clock_net [$port getNet]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clock_view_root]
  set box [$port getBBox]
  $root setLocation [$box xMin] [$box yMin]
  $root setPlacementStatus PLACED
  set root_net [odb::dbNet_create $block clock_view_root]
  foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $clock_net
  [$root findITerm Y] connect $root_net
}

set spef [file rootname $::env(SLICE_DB)].spef
if {$stage >= 6 && [file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The model counts the clock latency inside the slice, not the source's
set_clock_latency -source 0 [all_clocks]
write_timing_model $view_dir/mrg_slice_$corner.lib
puts "Slice views: wrote $view_dir/mrg_slice_$corner.lib"

# The abstract is the same at every corner: the slow session writes it
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/mrg_slice.lef
  puts "Slice views: wrote $view_dir/mrg_slice.lef"
}
