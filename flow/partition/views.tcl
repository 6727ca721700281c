source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The view constraints are the partition's without set_driving_cell, which
# the timing model would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# CORNERS names one corner, so each view is written in a session of its own.
# With several loaded, every view takes the slow corner's clock to output,
# which hides hold misses at the top.
set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name cru_partition_$corner \
  $::env(VIEW_DIR)/cru_partition_$corner.lib
# The abstract leaves the fill out. Fill would close TopMetal2, which the
# top's straps cross on bands that the partition keeps free.
if {$corner eq "slow"} {
  foreach fill [[ord::get_db_block] getFills] { odb::dbFill_destroy $fill }
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/cru_partition.lef
}

# RESERVED TRACKS IN THE ABSTRACT
# The abstract closes all of Metal4, which would hide the reserved tracks
# from the chip's router. Its Metal4 obstruction is redrawn with each
# reserved track open outside the memories, as wide as a wire there needs
# with its spacing.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set metal4 [[ord::get_db_tech] findLayer Metal4]
  set pitch [$metal4 getPitch]
  set open [expr {[$metal4 getWidth] / 2 + [$metal4 getSpacing]}]
  set die [$block getDieArea]
  set memories [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getBBox
  }]
  set rects {}
  set left [$die xMin]
  for {set x [expr {$::env(RESERVED_TRACK_PHASE) * $pitch}]} {$x < [$die xMax]} {incr x [expr {4 * $pitch}]} {
    lappend rects [list $left [$die yMin] [expr {$x - $open}] [$die yMax]]
    foreach box $memories {
      if {$x + $open > [$box xMin] && $x - $open < [$box xMax]} {
        lappend rects [list [expr {$x - $open}] [$box yMin] [expr {$x + $open}] [$box yMax]]
      }
    }
    set left [expr {$x + $open}]
  }
  lappend rects [list $left [$die yMin] [$die xMax] [$die yMax]]
  set lines [lmap rect $rects {
    format "     RECT  %s ;" [join [lmap value $rect { ord::dbu_to_microns $value }] " "]
  }]

  set file $::env(VIEW_DIR)/cru_partition.lef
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
  puts "views: [llength $rects] Metal4 obstructions in the abstract"
}
