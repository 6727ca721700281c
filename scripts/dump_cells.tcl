# CELLS
# One line a standard cell: name, master, area in um2 and kind.
read_db $::env(DUMP_DB)
set channel [open $::env(DUMP_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  puts $channel [format "%s %s %.4f %s" [$inst getName] [$master getName] \
    [expr {[$master getWidth] * [$master getHeight] / 1e6}] [$master getType]]
}
close $channel
