# Synthesis script (gatesyn)
#
# gatesyn tools/synth.tcl -top NAME -sdc FILE -out DIR [-dont_use PATTERNS]
#                         [-threads N] [-define NAME=VALUE] [-blackbox MODULE]
#                         [-lib LIBERTY] [-lef LEF] RTL_FILES..

# Arguments
set top ""
set sdc_file ""
set out_dir ""
set dont_use {}
set threads 8
set defines {}
set blackboxes {}
set block_libs {}
set block_lefs {}
set rtl_files {}
while {[llength $argv]} {
  set argv [lassign $argv word]
  switch -- $word {
    -top { set argv [lassign $argv top] }
    -sdc { set argv [lassign $argv sdc_file] }
    -out { set argv [lassign $argv out_dir] }
    -dont_use { set argv [lassign $argv dont_use] }
    -threads { set argv [lassign $argv threads] }
    -define { set argv [lassign $argv value]; lappend defines $value }
    -blackbox { set argv [lassign $argv value]; lappend blackboxes $value }
    -lib { set argv [lassign $argv value]; lappend block_libs $value }
    -lef { set argv [lassign $argv value]; lappend block_lefs $value }
    default { lappend rtl_files $word }
  }
}
if {$top eq "" || $sdc_file eq "" || $out_dir eq "" || ![llength $rtl_files]} {
  puts stderr "synth.tcl: -top, -sdc, -out and the RTL files are needed"
  exit 1
}
file mkdir $out_dir
set_thread_count $threads

# Libraries: SS corner, RVT first so that it sets the units, SRAM last
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib

# Views of hardened blocks, such as the slice at the top
foreach lib $block_libs {
  read_liberty $lib
}

# Physical views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
foreach lef $block_lefs {
  read_lef $lef
}
flow_source $platform/setRC.tcl

# Cells the flow must not meet
if {[llength $dont_use]} {
  set_dont_use $dont_use
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers stay as written, with the value of the source, so that the
# equivalence checker and the sign-off structure check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set read_options {}
foreach value $defines {
  lappend read_options -define $value
}
foreach value $blackboxes {
  lappend read_options -blackbox $value
}
read_rtl -top $top {*}$read_options {*}$rtl_files
link_design $top

# Keep every clock gate of the source, also one that is always enabled
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Build
synthesize -stages $out_dir/stages

# Results
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
