# VIEW_CORNER names one corner, so each view is written in a session of its
# own, as the partition's are.
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach library $::env(VIEW_LIBS_$corner) {
  read_liberty -corner $corner $library
}
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The view constraints are the top's without set_driving_cell, as for the
# partition's views.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name cru_$corner $::env(VIEW_DIR)/cru_$corner.lib

# ABSTRACT
# Written once, in the slow corner's session.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/cru.lef

  # RESERVED TRACKS IN THE ABSTRACT
  # The abstract closes all of Metal4. It is redrawn with each reserved track
  # open, as in the partition's abstract, except where the memories sit. These
  # lie inside the partitions, whose abstracts already close the tracks over
  # them, so a track stays closed wherever a partition's Metal4 obstruction
  # spans its centre line.
  set block [ord::get_db_block]
  set metal4 [[ord::get_db_tech] findLayer Metal4]
  set pitch [$metal4 getPitch]
  set open [expr {[$metal4 getWidth] / 2 + [$metal4 getSpacing]}]
  set die [$block getDieArea]
  set closed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$inst getOrient] ne "R0"} {
      utl::error FLW 31 "[$inst getName] is not placed R0, so its obstructions cannot be copied as they are"
    }
    lassign [$inst getLocation] x0 y0
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne $metal4} continue
      lappend closed [list [expr {$x0 + [$box xMin]}] [expr {$y0 + [$box yMin]}] \
        [expr {$x0 + [$box xMax]}] [expr {$y0 + [$box yMax]}]]
    }
  }

  set rects {}
  set left [$die xMin]
  set spans 0
  for {set x [expr {$::env(RESERVED_TRACK_PHASE) * $pitch}]} {$x < [$die xMax]} {incr x [expr {4 * $pitch}]} {
    lappend rects [list $left [$die yMin] [expr {$x - $open}] [$die yMax]]
    foreach box $closed {
      lassign $box x1 y1 x2 y2
      if {$x1 < $x && $x2 > $x} {
        lappend rects [list [expr {$x - $open}] $y1 [expr {$x + $open}] $y2]
        incr spans
      }
    }
    set left [expr {$x + $open}]
  }
  lappend rects [list $left [$die yMin] [$die xMax] [$die yMax]]
  if {$spans == 0} {
    utl::error FLW 32 "no reserved track is closed over a memory"
  }
  set lines [lmap rect $rects {
    format "     RECT  %s ;" [join [lmap value $rect { ord::dbu_to_microns $value }] " "]
  }]

  set file $::env(VIEW_DIR)/cru.lef
  set channel [open $file]
  set text [read $channel]
  close $channel
  set whole {(    LAYER Metal4 ;\n)     RECT  [^\n]* ;\n}
  if {[regsub $whole $text "\\1[string map {\\ \\\\ & \\&} [join $lines \n]]\n" text] != 1} {
    utl::error FLW 30 "the abstract has no single Metal4 obstruction to redraw"
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  puts "views: [llength $rects] Metal4 obstructions in the abstract, $spans over memories"
  source $::env(PROJECT_DIR)/flow/top/lef_antenna.tcl
}
