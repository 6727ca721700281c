# Cells that belong to no strip group, such as ties, glue logic and port
# buffers, join the strip of most of the cells they connect to. The placer
# keeps cells of no group out of the strips, so a cell left out would be
# pushed into the channels.
set block [ord::get_db_block]

proc ::strip_of_neighbours {inst} {
  set votes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {$group ne "NULL"} { dict incr votes [$group getName] }
    }
  }
  set best ""
  set most 0
  dict for {name count} $votes {
    if {$count > $most} { set best $name; set most $count }
  }
  return $best
}

# Chains of such cells take a few passes.
set joined 0
for {set pass 0} {$pass < 4} {incr pass} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    set name [::strip_of_neighbours $inst]
    if {$name eq ""} continue
    [$block findGroup $name] addInst $inst
    incr changed
  }
  incr joined $changed
  if {$changed == 0} break
}
utl::info FLW 12 "$joined cells joined a strip group"
