# Top abstract and timing view for one corner

# Each corner runs in a session of its own, since with several corners
# loaded the fast view takes the slow clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Libraries of the corner, the slice's view among them
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                  OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                  SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $::env(SLICE_VIEWS)/mrg_slice_$corner.lib
read_db $::env(TOP_DB)

# The constraints come without driving cells, as for the slice's views
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

# The model counts the clock latency inside the top, not the source's
set_clock_latency -source 0 [all_clocks]
write_timing_model $view_dir/mrg_top_$corner.lib
puts "Top views: wrote $view_dir/mrg_top_$corner.lib from [file tail $::env(TOP_DB)]"

# The abstract is the same at every corner: the slow session writes it
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/mrg_top.lef
  puts "Top views: wrote $view_dir/mrg_top.lef"
}
