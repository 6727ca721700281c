source $::env(PROJECT_DIR)/flow/common/padding.tcl
source $::env(PROJECT_DIR)/flow/common/free_spare_flops.tcl

# MEMORY CLOCK PINS
# The memories are clocked early from a branch of their own, so their clock
# pins leave the clock net before the tree is built and are joined again by
# sram_clock.tcl once the register tree stands.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
puts "sram clock: [llength $::sram_clock_pins] memory clock pins taken off clk_core for the tree"
