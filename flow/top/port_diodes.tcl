# PORT DIODES
# The chip's wire to an input pin is not known here and can be far longer
# than any margin the block could keep, so each input port's net gets a diode
# in the row next to its pin. The clock ports are included. Diodes of one edge
# are laid out in pin order without overlap, and legalization then moves the
# other cells aside.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]

set row_bottoms {}
foreach row [$block getRows] {
  lappend row_bottoms [[$row getBBox] yMin]
}
set edge_rows [dict create bottom [tcl::mathfunc::min {*}$row_bottoms] top [tcl::mathfunc::max {*}$row_bottoms]]

set pins [dict create bottom {} top {}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set edge [expr {[$box yMin] < $middle ? "bottom" : "top"}]
  dict lappend pins $edge [list [expr {([$box xMin] + [$box xMax]) / 2}] $net [$bterm getName]]
}

set placed 0
dict for {edge list} $pins {
  set next_free [$die xMin]
  foreach pin [lsort -integer -index 0 $list] {
    lassign $pin x net name
    set x [expr {max(($x - $diode_width / 2) / $site_width * $site_width, $next_free)}]
    set next_free [expr {$x + $diode_width}]

    # The port nets are held from repair since port buffering, so the hold is
    # lifted only while the diode is joined.
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set diode [odb::dbInst_create $block $diode_master port_diode_$placed]
    $diode setLocation $x [dict get $edge_rows $edge]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    incr placed
  }
}
global_connect
detailed_placement
utl::info FLW 81 "port diodes: $placed, [llength [dict get $pins top]] on the top edge, [llength [dict get $pins bottom]] on the bottom edge"
