# PARTITION PIN DIODES
# The top's antenna check sees a partition only through its abstract, and
# the stricter antenna deck on the merged layout counts the gates inside it.
# Each partition input therefore gets a diode beside its pin, just outside
# the partition edge, and each gate that a partition output drives gets one
# beside it. Clock pins are left out, since each is driven by a buffer right
# under it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height [expr {round($::env(ROW_HEIGHT) * $dbu)}]
set gap [expr {round($::env(PARTITION_ROW_GAP) * $dbu)}]

proc ::pin_diode {master name net x y} {
  set diode [odb::dbInst_create [ord::get_db_block] $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set inputs 0
set driven 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "cru_partition"} continue
  set box [$partition getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    # A tied input needs no diode: the tie's own diffusion is on the net, and
    # the tie repair later gives the pin a tie of its own.
    set tied 0
    foreach other [$net getITerms] {
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$tied} continue
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      if {[$pin yMin] < $middle} {
        set y [expr {[$box yMin] - $gap - $row_height}]
      } else {
        set y [expr {[$box yMax] + $gap}]
      }
      ::pin_diode $diode_master pin_diode_$inputs $net [$pin xMin] $y
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        set gate [$sink getInst]
        if {![$sink isInputSignal] || [[$gate getMaster] isBlock]} continue
        lassign [$gate getLocation] x y
        ::pin_diode $diode_master gate_diode_$driven $net $x $y
        incr driven
      }
    }
  }
}
global_connect
detailed_placement
utl::info FLW 80 "pin diodes: $inputs at partition inputs, $driven at gates driven by partitions"
