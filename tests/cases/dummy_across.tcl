# DESIGN
source $::env(PROJECT_DIR)/scripts/layout_rules.tcl
::read_layout $::env(COMPLIANCE_DEF)
set block [ord::get_db_block]
set scale [expr {[[ord::get_db_tech] getDbUnitsPerMicron] / 1000}]
set channel [open $::env(DUMMY_FILE)]
set dummies [split [string trim [read $channel]] "\n"]
close $channel

# FAULT
# The top's first dummy moves beside a partition's clock pin, 0.50 um outside
# the outline and 0.30 um to the side of the pin: clear of the fill space
# from the outline, inside twice the fill space from the partition's trunk
# that leaves the pin.
set inst [lindex [lsort [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]] 0]
set inst [$block findInst $inst]
set pin [[$inst findITerm clk_core] getBBox]
set outline [$inst getBBox]
set x1 [expr {([$pin xMax] + [ord::microns_to_dbu 0.30]) / $scale}]
if {[$pin yMin] == [$outline yMin]} {
  set y2 [expr {([$outline yMin] - [ord::microns_to_dbu 0.50]) / $scale}]
  set y1 [expr {$y2 - 2000}]
} elseif {[$pin yMax] == [$outline yMax]} {
  set y1 [expr {([$outline yMax] + [ord::microns_to_dbu 0.50]) / $scale}]
  set y2 [expr {$y1 + 2000}]
} else {
  error "the clock pin of [$inst getName] is not on its lower or upper edge"
}
lset dummies 0 "Metal4 $x1 $y1 [expr {$x1 + 200}] $y2"
set channel [open $::env(FAULT_DUMMY) w]
puts $channel [join $dummies "\n"]
close $channel
puts "fault: dummy beside the clock pin of [$inst getName], 0.5 um outside its outline"
