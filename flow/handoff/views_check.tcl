# Hand-off abstracts and timing views, read back

# CHECK_LEFS and CHECK_LIBS name the package's abstracts and Liberty files.
# Each must load after its header and define the block of its name.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef

set failures 0
foreach lef $::env(CHECK_LEFS) {
  set design [file rootname [file tail $lef]]
  read_lef $lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    puts "Views check: FAIL [file tail $lef] defines no $design"
    incr failures
    continue
  }
  puts "Views check: [file tail $lef] gives $design, [llength [$master getMTerms]] pins"
}

foreach lib $::env(CHECK_LIBS) {
  regexp {^(mrg_[a-z]+)_} [file tail $lib] -> design
  set before [llength [get_lib_cells -quiet */$design]]
  read_liberty $lib
  set cells [get_lib_cells -quiet */$design]
  if {[llength $cells] != $before + 1} {
    puts "Views check: FAIL [file tail $lib] adds no cell $design"
    incr failures
    continue
  }
  puts "Views check: [file tail $lib] gives $design, [llength [get_lib_pins -of_objects [lindex $cells end]]] pins"
}

if {$failures} {
  puts "Views check: FAIL $failures files"
  exit 1
}
puts "Views check: PASS [llength $::env(CHECK_LEFS)] abstracts and [llength $::env(CHECK_LIBS)] timing views"
