# Slice abstract and timing view for one corner

# Each corner runs in a session of its own, since with several corners
# loaded the fast view takes the slow clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Libraries of the corner
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                  OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                  SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(SLICE_DB)

# The constraints come without driving cells. A driving cell on the clock
# port would add its delay (25 ps) to every arc of the model, and the top
# drives these pins itself.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLICE_SPEF)

# The model counts the clock latency inside the slice, not the source's
set_clock_latency -source 0 [all_clocks]

# Keep the registers' mean clock latency, which the top's tree matches with
# its own registers
set ::clock_tree_built 1
set latency [mean_clock_arrival clk]
set file [open $view_dir/mrg_slice_${corner}_clock.tcl w]
puts $file "set slice_clock_latency($corner) [format %.1f $latency]"
close $file
puts "Slice views: mean register clock latency [format %.1f $latency] ps at the $corner corner"
write_timing_model $view_dir/mrg_slice_$corner.lib
puts "Slice views: wrote $view_dir/mrg_slice_$corner.lib from [file tail $::env(SLICE_DB)]"

# The abstract is the same at every corner: the slow session writes it
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/mrg_slice.lef
  puts "Slice views: wrote $view_dir/mrg_slice.lef"
}
