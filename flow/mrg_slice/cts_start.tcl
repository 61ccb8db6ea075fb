# Slice clock tree, before the build

# The tree builder puts SRAMs on a macro tree of their own, clocked far from
# the flops. Take the SRAM clock pins off the clock net here, and hang them
# on the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

# Price clock wires as M5, where the tree is routed, not at the platform's
# mean of all layers.
set_wire_rc -clock -layer M5
