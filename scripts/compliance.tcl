source [file join [file dirname [info script]] layout_rules.tcl]
set started [clock milliseconds]

# DESIGN
set layout $::env(COMPLIANCE_DEF)
set report_file $::env(COMPLIANCE_REPORT)
file delete -force $report_file

# A trunk's Metal4 shapes: wires, via pads and the level's own pins.
proc ::trunk_metal4 {net} {
  set shapes {}
  foreach shape [::net_shapes $net] {
    lassign $shape layer x1 y1 x2 y2
    if {$layer eq "Metal4"} { lappend shapes [list [$net getName] $x1 $y1 $x2 $y2] }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "Metal4"} continue
        lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# At the top, the partition's own Metal4 trunk shapes are taken from its
# layout before the top is read, because the top's dummy metal must keep its
# distance from them across the partition outline.
set partition_trunks {}
if {[info exists ::env(PARTITION_DEF)] && $::env(PARTITION_DEF) ne ""} {
  ::read_layout $::env(PARTITION_DEF)
  set block [ord::get_db_block]
  set ports [lmap port {clk_core clk_link} { if {[$block findBTerm $port] eq "NULL"} continue; set port }]
  if {![llength $ports]} { error "no clock port (clk_core, clk_link) in $::env(PARTITION_DEF)" }
  foreach net [lindex [::clock_network $block $ports] 1] { lappend partition_trunks {*}[::trunk_metal4 $net] }
  if {![llength $partition_trunks]} { error "no Metal4 trunk shape in $::env(PARTITION_DEF)" }
  ord::clear
}
::read_layout $layout

set block [ord::get_db_block]
if {$block eq "NULL"} { error "no design in $layout" }
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} { error "$layout has no core area" }

proc ::um {value {digits 3}} {
  format %.${digits}f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}
proc ::um2 {value} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  format %.0f [expr {double($value) / $dbu / $dbu}]
}
proc ::at {x y} { return "([::um $x], [::um $y])" }

# Report lines, section by section, and one summary row a rule.
set sections {}
set summary {}
proc ::line {{text ""}} {
  upvar #0 sections sections
  lappend sections $text
}
proc ::heading {title} {
  ::line
  ::line $title
  ::line [string repeat - [string length $title]]
  ::line
}
proc ::table {rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if {$column >= [llength $widths]} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
      incr column
    }
  }
  foreach row $rows {
    set text ""
    set column 0
    foreach cell $row {
      append text [format "%-*s   " [lindex $widths $column] $cell]
      incr column
    }
    ::line "  [string trimright $text]"
  }
  ::line
}
proc ::rule {name ok measured limit {label Result}} {
  upvar #0 summary summary
  set result [expr {$ok ? "pass" : "FAIL"}]
  lappend summary [list $name $measured $limit $result]
  ::line "$label: $result"
}

# KIT RULES
# Every rule value comes from the LEFs just read.
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
if {$metal4 eq "NULL" || $metal5 eq "NULL"} { error "the technology LEF has no Metal4 or Metal5" }
if {![llength [$block getRows]]} { error "$layout has no rows" }
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
if {$site_width <= 0} { error "site [$site getName] has no width" }
set spacing4 [$metal4 getSpacing]
set spacing5 [$metal5 getSpacing]
set pitch [$metal4 getPitch]
if {$spacing4 <= 0 || $spacing5 <= 0 || $pitch <= 0 || [$metal4 getWidth] <= 0} {
  error "Metal4 or Metal5 lacks a width, spacing or pitch"
}

# Fill's space to other metal (MFil.c) is not in the LEF, so it is read from
# the kit's DRC rule values, as the fill script reads it.
set fill_rules [expr {[info exists ::env(FILL_RULES)] ? $::env(FILL_RULES) : ""}]
if {![file readable $fill_rules]} { error "cannot read the kit's fill rules '$fill_rules'" }
set channel [open $fill_rules]
set rule_text [read $channel]
close $channel
if {![regexp {"MFil_c"\s*:\s*([0-9.]+)} $rule_text -> fill_space_um] || $fill_space_um <= 0} {
  error "no fill-to-metal space (MFil_c) in $fill_rules"
}
set fill_space [ord::microns_to_dbu $fill_space_um]

lassign [::layout_instances $block] macros cells
if {![llength $cells]} { error "$layout has no placed standard cells" }

# MACRO FOOTPRINTS
# In a partition the macros are the memories. At the top they are the
# partitions, and the memories inside them are read from the partition's own
# layout (PARTITION_DEF) and placed by each partition's transform.
set partition_master ""
set partitions $macros
set memory_boxes {}
set memory_outlines {}
if {[info exists ::env(PARTITION_DEF)] && $::env(PARTITION_DEF) ne ""} {
  set partition_def $::env(PARTITION_DEF)
  if {![file readable $partition_def]} { error "cannot read $partition_def" }
  set channel [open $partition_def]
  set def_units 0
  set memories {}
  set inside 0
  while {[gets $channel text] >= 0} {
    if {!$inside} {
      regexp {^\s*DESIGN\s+(\S+)\s*;} $text -> partition_master
      regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $text -> def_units
      if {[regexp {^\s*COMPONENTS\s} $text]} { set inside 1 }
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $text]} break
    if {![regexp {^\s*-\s+\S+\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
        $text -> master x y orient]} continue
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL" || ![$lib_master isBlock]} continue
    lappend memories [list $lib_master $x $y $orient]
  }
  close $channel
  if {$partition_master eq "" || $def_units <= 0} { error "$partition_def has no DESIGN or UNITS line" }
  if {![llength $memories]} { error "no memory macro placed in $partition_def" }
  set scale [expr {double($dbu) / $def_units}]
  set partitions [lmap inst $macros {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set inst
  }]
  if {![llength $partitions]} { error "no instance of $partition_master in $layout" }
  foreach inst $partitions {
    set transform [$inst getTransform]
    foreach memory $memories {
      lassign $memory master x y orient
      set width [$master getWidth]
      set height [$master getHeight]
      if {$orient in {E W FE FW}} { lassign [list $height $width] width height }
      set box [odb::Rect]
      $box init [expr {round($x * $scale)}] [expr {round($y * $scale)}] \
        [expr {round($x * $scale) + $width}] [expr {round($y * $scale) + $height}]
      $transform apply $box
      lappend memory_boxes $box
      lappend memory_outlines [$inst getBBox]
    }
  }
} else {
  set memory_boxes [lmap inst $macros { $inst getBBox }]
  set memory_outlines [lmap inst $macros { set die }]
}
set memory_list [lmap box $memory_boxes { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]

# UTILIZATION
set halo_um [expr {[info exists ::env(MACRO_HALO)] && $::env(MACRO_HALO) ne "" ? $::env(MACRO_HALO) : 0}]
set halo [ord::microns_to_dbu $halo_um]
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set keep_out_area [::keep_out_area $core $macros $halo]
set free_area [expr {$core_area - $keep_out_area}]
if {$free_area <= 0} { error "the macros cover the whole core" }
set utilization [expr {100.0 * $cell_area / $free_area}]

::heading Utilization
::line "Placed standard-cell area, without fill, decap and tap cells, over the core"
::line "area less the macros and their halos."
::line
::table [list \
  [list "Standard cells" [llength $cells] "[::um2 $cell_area] um2"] \
  [list "Core" "" "[::um2 $core_area] um2"] \
  [list "Macros with $halo_um um halos" [llength $macros] "[::um2 $keep_out_area] um2"] \
  [list "Free of macros and halos" "" "[::um2 $free_area] um2"] \
  [list "Utilization" "" [format "%.1f%%" $utilization]]]
if {[info exists ::env(UTILIZATION_TARGET)] && $::env(UTILIZATION_TARGET) ne ""} {
  set target $::env(UTILIZATION_TARGET)
  ::line "The target is $target% within 2 points."
  ::rule utilization [expr {abs($utilization - $target) <= 2.0}] [format "%.1f%%" $utilization] "$target% +- 2"
} else {
  ::line "This level has no utilization target."
  ::rule utilization 1 [format "%.1f%%" $utilization] "none"
}

# CHANNELS
if {[info exists ::env(CHANNEL_LIMIT)] && $::env(CHANNEL_LIMIT) ne ""} {
  set limit $::env(CHANNEL_LIMIT)
  set placed [lsort -integer -index 0 [lmap inst $partitions { list [[$inst getBBox] xMin] $inst }]]
  if {[llength $placed] < 2} { error "fewer than two partitions, so no channel to measure" }
  ::heading "Channels between partitions"
  set rows [list [list Gap "x from (um)" "x to (um)" "Width (um)"]]
  set widest 0
  set previous ""
  foreach item $placed {
    set inst [lindex $item 1]
    set box [$inst getBBox]
    if {$previous eq ""} {
      lappend rows [list "die edge to [$inst getName]" [::um [$die xMin] 2] [::um [$box xMin] 2] [::um [expr {[$box xMin] - [$die xMin]}] 2]]
    } else {
      set left [[$previous getBBox] xMax]
      set width [expr {[$box xMin] - $left}]
      set widest [expr {max($widest, $width)}]
      lappend rows [list "[$previous getName] to [$inst getName]" [::um $left 2] [::um [$box xMin] 2] [::um $width 2]]
    }
    set previous $inst
  }
  set right [[$previous getBBox] xMax]
  lappend rows [list "[$previous getName] to die edge" [::um $right 2] [::um [$die xMax] 2] [::um [expr {[$die xMax] - $right}] 2]]
  ::table $rows
  ::line "The limit is $limit um for a channel between two partitions. The margins at the die edges are not channels."
  ::rule channels [expr {$widest <= [ord::microns_to_dbu $limit]}] "widest [::um $widest 2] um" "$limit um"
}

# PADDING
set kit_cells 0
set kit_masters {scan {} mux4 {} adder {} pins {} any {}}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    incr kit_cells
    set classes [::padding_classes $master]
    foreach class $classes { dict lappend kit_masters $class [$master getName] }
    if {[llength $classes]} { dict lappend kit_masters any [$master getName] }
  }
}
set classes_of {}
set class_masters {scan {} mux4 {} adder {} pins {} any {}}
set class_cells {scan 0 mux4 0 adder 0 pins 0 any 0}
foreach inst $cells {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $classes_of $name]} {
    set classes [::padding_classes $master]
    dict set classes_of $name $classes
    foreach class $classes { dict lappend class_masters $class $name }
    if {[llength $classes]} { dict lappend class_masters any $name }
  }
  set classes [dict get $classes_of $name]
  foreach class $classes { dict incr class_cells $class }
  if {[llength $classes]} { dict incr class_cells any }
}

# Free space on each side of a padded cell, up to the next cell in its row.
# Fill cells may stand in it.
set row_cells {}
foreach inst $cells {
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set nearest {left "" right ""}
set tight {left 0 right 0}
set open_end {left 0 right 0}
dict for {y row} $row_cells {
  set row [lsort -integer -index 0 $row]
  set last [expr {[llength $row] - 1}]
  for {set i 0} {$i <= $last} {incr i} {
    lassign [lindex $row $i] x1 x2 inst
    if {![llength [dict get $classes_of [[$inst getMaster] getName]]]} continue
    set sides {}
    if {$i > 0} {
      lappend sides left [expr {$x1 - [lindex $row $i-1 1]}] [lindex $row $i-1 2]
    } else {
      dict incr open_end left
    }
    if {$i < $last} {
      lappend sides right [expr {[lindex $row $i+1 0] - $x2}] [lindex $row $i+1 2]
    } else {
      dict incr open_end right
    }
    foreach {side gap other} $sides {
      if {$gap < $site_width} { dict incr tight $side }
      set best [dict get $nearest $side]
      if {$best eq "" || $gap < [lindex $best 0]} {
        dict set nearest $side [list $gap $inst $other $x1 $y]
      }
    }
  }
}
if {[dict get $class_cells any] == 0} { error "no cell of the layout needs padding" }
foreach side {left right} {
  if {[dict get $nearest $side] eq ""} { error "no padded cell has a neighbour on its $side" }
}

::heading Padding
::line "One site is [::um $site_width] um (site [$site getName] of the kit's cell LEF). Scan flops,"
::line "4-input muxes, full adders and cells with five or more signal pins need one"
::line "free site on each side. Fill cells may stand there."
::line
set class_names {scan "Scan cells (scan enable pin)" mux4 "4-input muxes" adder "Full adders (carry in and out)" \
  pins "Five or more signal pins" any "Any of these"}
set rows [list [list Class "Kit masters" "Masters placed" Cells]]
dict for {class title} $class_names {
  lappend rows [list $title [llength [dict get $kit_masters $class]] [llength [dict get $class_masters $class]] \
    [dict get $class_cells $class]]
}
::table $rows
if {![llength [dict get $kit_masters adder]]} {
  ::line "The kit has no full adder: none of its $kit_cells core cells has carry pins (CI and CO)."
}
::line "The scan class holds every cell with a scan enable pin (SCE or SE), so it"
::line "takes in clock gates with a scan enable as well. A cell may be in more than"
::line "one class. The padded masters placed, by class, are:"
::line
foreach class {scan mux4 adder pins} {
  set names [lsort [dict get $class_masters $class]]
  ::line "- [dict get $class_names $class]: [expr {[llength $names] ? [join $names {, }] : "none"}]"
}
::line
set rows [list [list Side "Smallest free space" "Padded cell" "Beside" "Below one site"]]
foreach side {left right} {
  lassign [dict get $nearest $side] gap inst other x y
  lappend rows [list [string totitle $side] "[::um $gap] um" \
    "[$inst getName] ([[$inst getMaster] getName]) at [::at $x $y]" \
    "[$other getName] ([[$other getMaster] getName])" [dict get $tight $side]]
}
::table $rows
::line "[dict get $open_end left] padded cells have no cell to their left in their row and"
::line "[dict get $open_end right] none to their right."
set smallest [expr {min([lindex [dict get $nearest left] 0], [lindex [dict get $nearest right] 0])}]
::rule padding [expr {[dict get $tight left] + [dict get $tight right] == 0}] \
  "[::um $smallest] um smallest, [expr {[dict get $tight left] + [dict get $tight right]}] sides short" "[::um $site_width] um"

# CLOCK NETS
set ports {}
foreach port {clk_core clk_link} {
  if {[$block findBTerm $port] ne "NULL"} { lappend ports $port }
}
if {![llength $ports]} { error "no clock port (clk_core, clk_link) in $layout" }
lassign [::clock_network $block $ports $partition_master] clock_nets trunks
if {![llength $trunks]} { error "no clock net above the leaf level in $layout" }
set reach [ord::microns_to_dbu $::pin_reach_um]
set metal4_level [$metal4 getRoutingLevel]

# Wire on each layer, split into pin access and the rest, and every shape
# below Metal4 away from a pin.
set layer_names {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend layer_names [$layer getName] }
}
set wire_total {}
set wire_access {}
set low_access 0
set low_longest 0
set strays {}
set unruled {}
set trunk_shapes {}
set net_rows {}
foreach net $trunks {
  set rule [$net getNonDefaultRule]
  set rule_name "-"
  set doubled 0
  if {$rule ne "NULL"} {
    set rule_name [$rule getName]
    set doubled 1
    foreach layer [list $metal4 $metal5] {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL" || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} { set doubled 0 }
    }
  }
  if {!$doubled} { lappend unruled [$net getName] }
  set pins [::pin_boxes $net]
  set lengths {}
  set net_strays 0
  foreach shape [::net_shapes $net] {
    lassign $shape layer x1 y1 x2 y2 via
    set length [expr {max($x2 - $x1, $y2 - $y1)}]
    set access [::near_pin $x1 $y1 $x2 $y2 $pins $reach]
    if {!$via} {
      dict incr wire_total $layer $length
      dict incr lengths $layer $length
      if {$access} { dict incr wire_access $layer $length }
    }
    if {[[$tech findLayer $layer] getRoutingLevel] < $metal4_level} {
      if {$access} {
        incr low_access
        if {!$via} { set low_longest [expr {max($low_longest, $length)}] }
      } else {
        lappend strays [list [$net getName] {*}$shape]
        incr net_strays
      }
    } elseif {$layer in {Metal4 Metal5}} {
      lappend trunk_shapes [list [$net getName] $access {*}$shape]
    }
  }
  lappend net_rows [list [$net getName] $rule_name {*}[lmap layer $layer_names {
    expr {[dict exists $lengths $layer] ? [::um [dict get $lengths $layer] 1] : "0.0"}
  }] $net_strays]
}
set wire_layers [lmap layer $layer_names { if {![dict exists $wire_total $layer]} continue; set layer }]

# Nearest shape of another net on the same layer, looked for within a reach
# of 1 um: other nets' wires and vias, supply wires and vias, and the pins of
# the block and of its macros.
set bin [ord::microns_to_dbu 10]
set others [::index_shapes $block {Metal4 Metal5} $bin]
foreach inst $macros {
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set owner [expr {[$iterm getNet] eq "NULL" ? "[$inst getName]/[[$iterm getMTerm] getName]" : [[$iterm getNet] getName]}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni {Metal4 Metal5}} continue
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        ::index_add others $bin $owner [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      }
    }
  }
}
set search [ord::microns_to_dbu 1.0]
set closest {0 "" 1 ""}
set close 0
foreach item $trunk_shapes {
  lassign $item owner access layer x1 y1 x2 y2
  set need [expr {2 * [[$tech findLayer $layer] getSpacing]}]
  for {set bx [expr {($x1 - $search) / $bin}]} {$bx <= ($x2 + $search) / $bin} {incr bx} {
    for {set by [expr {($y1 - $search) / $bin}]} {$by <= ($y2 + $search) / $bin} {incr by} {
      if {![dict exists $others "$layer,$bx,$by"]} continue
      foreach other [dict get $others "$layer,$bx,$by"] {
        lassign $other name u1 v1 u2 v2
        if {$name eq $owner} continue
        set dx [expr {max(0, max($u1 - $x2, $x1 - $u2))}]
        set dy [expr {max(0, max($v1 - $y2, $y1 - $v2))}]
        set gap [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
        if {$gap > $search} continue
        set best [dict get $closest $access]
        if {$best eq "" || $gap < [lindex $best 0]} {
          dict set closest $access [list $gap $owner $name $layer $x1 $y1 $need]
        }
        if {!$access && $gap < $need && ![info exists counted($item,$other)]} {
          set counted($item,$other) 1
          incr close
        }
      }
    }
  }
}

::heading "Clock layers"
set clock_count [dict size $clock_nets]
::line "The clock nets are traced from [join $ports { and }] through buffers, inverters and"
::line "clock gates. Of the $clock_count clock nets, [llength $trunks] are above the leaf level: they reach"
::line "no register or memory clock pin."
if {$partition_master ne ""} {
  ::line "A net into a partition's clock pin feeds that partition's tree, so it counts"
  ::line "as a trunk here."
}
::line "Wire within [format %.1f $::pin_reach_um] um of a pin of its own net is pin access, where a trunk"
::line "must come down to the cell's pin and the double spacing is not held."
::line
set rows [list [list Layer "Wire (um)" "Pin access (um)"]]
foreach layer $wire_layers {
  lappend rows [list $layer [::um [dict get $wire_total $layer] 1] \
    [expr {[dict exists $wire_access $layer] ? [::um [dict get $wire_access $layer] 1] : "0.0"}]]
}
::table $rows
::line "Shapes below Metal4 (wire segments and via pads): $low_access within pin access,"
::line "the longest wire [::um $low_longest] um, and [llength $strays] elsewhere."
foreach item [lrange $strays 0 9] {
  lassign $item owner layer x1 y1 x2 y2
  ::line "- $owner on $layer from [::at $x1 $y1] to [::at $x2 $y2]"
}
::line "[expr {[llength $trunks] - [llength $unruled]}] of the [llength $trunks] trunk nets carry a rule of at least twice the"
::line "Metal4 and Metal5 spacing."
foreach name [lrange $unruled 0 9] { ::line "- $name has no such rule" }
::line "Each trunk net's wire by layer is listed in clock_nets.txt beside this report."
::rule clock-layers [expr {![llength $strays] && ![llength $unruled]}] \
  "[llength $strays] shapes below Metal4 away from pins, [llength $unruled] nets without the rule" "0"

::heading "Clock spacing"
::line [format "Twice the minimum spacing is %s um on Metal4 and %s um on Metal5." \
  [::um [expr {2 * $spacing4}]] [::um [expr {2 * $spacing5}]]]
::line
set rows [list [list Where "Smallest spacing" Trunk Layer At "Other net"]]
foreach access {0 1} title {"Away from pins" "At pin access"} {
  set best [dict get $closest $access]
  if {$best eq ""} {
    lappend rows [list $title "none within 1 um" "" "" "" ""]
  } else {
    lassign $best gap owner name layer x y need
    lappend rows [list $title "[::um $gap] um" $owner $layer [::at $x $y] $name]
  }
}
::table $rows
::line "$close shape pairs away from pins are closer than twice the spacing."
set best [dict get $closest 0]
if {$best eq ""} { error "no trunk shape on Metal4 or Metal5 away from pins" }
::rule clock-spacing [expr {$close == 0}] "[::um [lindex $best 0]] um" \
  "[::um [expr {2 * min($spacing4, $spacing5)}]] um"

# RESERVED TRACKS
if {![info exists ::env(RESERVED_TRACK_PHASE)] || ![string is integer -strict $::env(RESERVED_TRACK_PHASE)]} {
  error "RESERVED_TRACK_PHASE is not set"
}
set phase $::env(RESERVED_TRACK_PHASE)
set step [expr {4 * $pitch}]
set offset [expr {$phase * $pitch}]
set keep_out [expr {[$metal4 getWidth] / 2 + $spacing4}]
set grid [$block findTrackGrid $metal4]
if {$grid eq "NULL"} { error "$layout has no Metal4 tracks" }
set grid_tracks [$grid getGridX]
set reserved [lmap x $grid_tracks { if {($x - $offset) % $step} continue; set x }]
if {![llength $reserved]} { error "no reserved track on the Metal4 tracks of $layout" }
set expected 0
for {set x [expr {[$die xMin] + $offset}]} {$x < [$die xMax]} {incr x $step} { incr expected }

# Length of each reserved track that crosses a memory, and the tracks that
# cross none.
set die_height [$die dy]
set crossed 0
set unbroken 0
foreach x $reserved {
  set spans {}
  foreach box $memory_list {
    lassign $box x1 y1 x2 y2
    if {$x + $keep_out > $x1 && $x - $keep_out < $x2} { lappend spans [list $y1 $y2] }
  }
  if {![llength $spans]} { incr unbroken }
  set top [$die yMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y1 y2
    set y1 [expr {max($y1, $top)}]
    if {$y2 > $y1} { incr crossed [expr {$y2 - $y1}] }
    set top [expr {max($top, $y2)}]
  }
}
set total_length [expr {double($die_height) * [llength $reserved]}]
set memory_area [::covered_area $memory_list]

# Every Metal4 shape of this level outside the memories: nets' wires and
# vias, supply wires and vias, pins, and any cell geometry on Metal4.
set shapes {}
foreach key [dict keys $others Metal4,*] {
  foreach other [dict get $others $key] {
    lassign $other owner x1 y1 x2 y2
    if {[info exists listed($owner,$x1,$y1,$x2,$y2)]} continue
    set listed($owner,$x1,$y1,$x2,$y2) 1
    lappend shapes $other
  }
}
set cell_masters {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[dict exists $cell_masters [$master getName]]} continue
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { if {[$box getTechLayer] eq $metal4} { lappend boxes $box } }
    }
  }
  foreach box [$master getObstructions] { if {[$box getTechLayer] eq $metal4} { lappend boxes $box } }
  dict set cell_masters [$master getName] $boxes
}
set metal4_cells 0
foreach inst $cells {
  set boxes [dict get $cell_masters [[$inst getMaster] getName]]
  if {![llength $boxes]} continue
  incr metal4_cells
  set transform [$inst getTransform]
  foreach box $boxes {
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $rect
    lappend shapes [list [$inst getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}

# Distance from a shape's edge to the nearest reserved centre line, zero
# where the shape spans one.
proc ::clearance {x1 x2 offset step} {
  set below [expr {$offset + int(floor(double($x1 - $offset) / $step)) * $step}]
  set above [expr {$below + $step}]
  if {$below == $x1 || $above <= $x2} { return 0 }
  return [expr {min($x1 - $below, $above - $x2)}]
}

set exempt 0
set blocked {}
set over_partitions 0
set nearest_shape ""
set partition_boxes [lmap inst $macros { $inst getBBox }]
foreach shape $shapes {
  lassign $shape owner x1 y1 x2 y2
  if {[::in_macro $x1 $y1 $x2 $y2 $memory_boxes]} {
    incr exempt
    continue
  }
  if {$partition_master ne "" && [::in_macro $x1 $y1 $x2 $y2 $partition_boxes]} { incr over_partitions }
  set gap [::clearance [expr {$x1 - [$die xMin]}] [expr {$x2 - [$die xMin]}] $offset $step]
  if {$nearest_shape eq "" || $gap < [lindex $nearest_shape 0]} { set nearest_shape [list $gap {*}$shape] }
  if {[::on_reserved [expr {$x1 - [$die xMin]}] [expr {$x2 - [$die xMin]}] $pitch $keep_out $phase]} {
    lappend blocked $shape
  }
}

::heading "Reserved tracks"
::line [format "Every fourth Metal4 track is reserved, from x = %s um at a pitch of %s um" [::um $offset] [::um $step]]
::line "(four times the kit's Metal4 pitch of [::um $pitch] um). A shape must keep [::um $keep_out] um from"
::line "a reserved track's centre line: half the Metal4 width of [::um [$metal4 getWidth]] um plus its"
::line "spacing of [::um $spacing4] um. Only the memories' footprints are exempt."
::line
set rows [list [list Item Value]]
lappend rows [list "Reserved tracks on the layout's Metal4 tracks" "[llength $reserved] of [llength $grid_tracks]"]
lappend rows [list "Reserved tracks across the die" $expected]
lappend rows [list "Memory footprints exempt" "[llength $memory_boxes], [::um2 $memory_area] um2"]
lappend rows [list "Reserved track length" [format "%.1f mm" [expr {$total_length / $dbu / 1000.0}]]]
lappend rows [list "Of which over the memories" [format "%.1f mm" [expr {double($crossed) / $dbu / 1000.0}]]]
lappend rows [list "Tracks that cross no memory" $unbroken]
lappend rows [list "Metal4 shapes checked" [llength $shapes]]
lappend rows [list "Of which inside a memory footprint" $exempt]
lappend rows [list "Cells with Metal4 geometry" $metal4_cells]
if {$partition_master ne ""} {
  lappend rows [list "Shapes of this level over the partitions" $over_partitions]
}
lappend rows [list "Shapes within the keep-out of a reserved track" [llength $blocked]]
::table $rows
if {$nearest_shape eq ""} { error "no Metal4 shape outside the memories" }
lassign $nearest_shape gap owner x1 y1 x2 y2
::line "The nearest shape to a reserved centre line is [::um $gap] um from it: $owner from"
::line "[::at $x1 $y1] to [::at $x2 $y2]."
::line
foreach shape [lrange $blocked 0 9] {
  lassign $shape owner x1 y1 x2 y2
  ::line "- $owner on Metal4 from [::at $x1 $y1] to [::at $x2 $y2]"
}

if {$partition_master ne ""} {
  # A partition keeps the phase when its own reserved tracks land on the top's.
  set aligned 0
  foreach inst $partitions {
    set transform [$inst getTransform]
    set fits 1
    foreach x [list $offset [expr {$offset + $step}]] {
      set point [odb::Rect]
      $point init $x 0 $x 0
      $transform apply $point
      if {([$point xMin] - [$die xMin] - $offset) % $step} { set fits 0 }
    }
    incr aligned $fits
  }
  ::line "The memories are placed as in the partition's layout. The partitions' own"
  ::line "shapes are in the partition's report. $aligned of the [llength $partitions] partitions have their reserved"
  ::line "tracks on the top's."
  ::line
}
set tracks_ok [expr {[llength $reserved] == $expected}]
set aligned_ok [expr {$partition_master eq "" || $aligned == [llength $partitions]}]
::rule reserved-tracks [expr {![llength $blocked] && $tracks_ok && $aligned_ok}] \
  "[llength $blocked] shapes in [llength $reserved] tracks" "0"

# FILL
set fills {}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  dict lappend fills [[$fill getTechLayer] getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
if {![dict size $fills]} { error "$layout has no fill" }
set fill_count {}
foreach layer $layer_names {
  dict set fill_count $layer [expr {[dict exists $fills $layer] ? [llength [dict get $fills $layer]] : 0}]
}

# Reserved tracks: the chip's line is as wide as the Metal4 width, and fill
# keeps the fill space from its edge.
set fill_keep_out [expr {[$metal4 getWidth] / 2 + $fill_space}]
set fill_exempt 0
set fill_blocked {}
set nearest_fill ""
foreach box [expr {[dict exists $fills Metal4] ? [dict get $fills Metal4] : {}}] {
  lassign $box x1 y1 x2 y2
  if {[::in_macro $x1 $y1 $x2 $y2 $memory_boxes]} {
    incr fill_exempt
    continue
  }
  set gap [::clearance [expr {$x1 - [$die xMin]}] [expr {$x2 - [$die xMin]}] $offset $step]
  if {$nearest_fill eq "" || $gap < [lindex $nearest_fill 0]} { set nearest_fill [list $gap {*}$box] }
  if {$gap < $fill_keep_out} { lappend fill_blocked $box }
}

::heading "Fill at reserved tracks"
::line "The chip's line on a reserved track is [::um [$metal4 getWidth]] um wide. Fill must keep the kit's"
::line "fill-to-metal space of [::um $fill_space] um (MFil.c) from its edge, so [::um $fill_keep_out] um from the centre"
::line "line. Only fill inside the memories' footprints is exempt."
::line
set rows [list [list Layer "Fill shapes"]]
dict for {layer count} $fill_count { lappend rows [list $layer $count] }
::table $rows
::line "Metal4 fill inside a memory footprint: $fill_exempt shapes."
if {$nearest_fill eq ""} {
  ::line "The layout has no Metal4 fill outside the memories, so none comes near a reserved track."
  set fill_measured "no Metal4 fill"
} else {
  lassign $nearest_fill gap x1 y1 x2 y2
  ::line "The nearest Metal4 fill to a reserved centre line is [::um $gap] um from it, from"
  ::line "[::at $x1 $y1] to [::at $x2 $y2]."
  set fill_measured "[::um $gap] um, [llength $fill_blocked] shapes closer"
}
foreach box [lrange $fill_blocked 0 9] {
  lassign $box x1 y1 x2 y2
  ::line "- fill from [::at $x1 $y1] to [::at $x2 $y2]"
}
::line
::rule reserved-fill [expr {![llength $fill_blocked]}] $fill_measured "[::um $fill_keep_out] um"

# Clock trunks: every trunk shape on Metal4 and Metal5, pin access included,
# against the fill of its layer within a reach of 2 um.
set fill_trunk [expr {2 * $fill_space}]
set fill_reach [ord::microns_to_dbu 2.0]
set fill_index {}
foreach layer {Metal4 Metal5} {
  if {![dict exists $fills $layer]} continue
  foreach box [dict get $fills $layer] { ::index_add fill_index $bin fill $layer {*}$box }
}
set fill_closest {}
set fill_close {Metal4 0 Metal5 0}
set fill_nets {}
foreach item $trunk_shapes {
  lassign $item owner access layer x1 y1 x2 y2
  for {set bx [expr {($x1 - $fill_reach) / $bin}]} {$bx <= ($x2 + $fill_reach) / $bin} {incr bx} {
    for {set by [expr {($y1 - $fill_reach) / $bin}]} {$by <= ($y2 + $fill_reach) / $bin} {incr by} {
      if {![dict exists $fill_index "$layer,$bx,$by"]} continue
      foreach other [dict get $fill_index "$layer,$bx,$by"] {
        lassign $other - u1 v1 u2 v2
        set dx [expr {max(0, max($u1 - $x2, $x1 - $u2))}]
        set dy [expr {max(0, max($v1 - $y2, $y1 - $v2))}]
        set gap [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
        if {$gap > $fill_reach} continue
        if {![dict exists $fill_closest $layer] || $gap < [lindex [dict get $fill_closest $layer] 0]} {
          dict set fill_closest $layer [list $gap $owner $u1 $v1 $u2 $v2]
        }
        if {$gap < $fill_trunk && ![info exists fill_counted($layer,$u1,$v1)]} {
          set fill_counted($layer,$u1,$v1) 1
          dict incr fill_close $layer
          dict incr fill_nets $owner
        }
      }
    }
  }
}

::heading "Fill at clock trunks"
::line "Fill on Metal4 and Metal5 must keep twice the kit's fill-to-metal space,"
::line "[::um $fill_trunk] um, from every shape of a trunk net on its layer, pin access included."
::line
set rows [list [list Layer "Trunk shapes" "Fill shapes" "Smallest spacing" "Closer" Trunk "Fill at"]]
set least ""
foreach layer {Metal4 Metal5} {
  set shapes_on [llength [lsearch -all -exact -index 2 $trunk_shapes $layer]]
  if {![dict exists $fill_closest $layer]} {
    lappend rows [list $layer $shapes_on [dict get $fill_count $layer] "none within [::um $fill_reach 1] um" 0 "" ""]
    continue
  }
  lassign [dict get $fill_closest $layer] gap owner u1 v1 u2 v2
  if {$least eq "" || $gap < $least} { set least $gap }
  lappend rows [list $layer $shapes_on [dict get $fill_count $layer] "[::um $gap] um" [dict get $fill_close $layer] \
    $owner "[::at $u1 $v1] to [::at $u2 $v2]"]
}
::table $rows
set fill_short [expr {[dict get $fill_close Metal4] + [dict get $fill_close Metal5]}]
if {$fill_short} {
  ::line "[dict size $fill_nets] trunk nets have fill closer than [::um $fill_trunk] um:"
  foreach {name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $fill_nets] 0 19] {
    ::line "- $name, $count fill shapes"
  }
  if {[dict size $fill_nets] > 10} { ::line "- and [expr {[dict size $fill_nets] - 10}] more" }
  ::line
}
set fill_measured [expr {$least eq "" ? "none within [::um $fill_reach 1] um" : "[::um $least] um, $fill_short shapes closer"}]
::rule clock-fill [expr {$fill_short == 0}] $fill_measured "[::um $fill_trunk] um"

# DUMMY METAL
# The fill stage draws floating Metal4 rectangles on the drawing layer into
# the GDS alone and lists them in DEF units of 1 nm, in the level's own
# coordinates. They are block metal, so they keep the drawn spacing from the
# reserved centre lines and the fill space from everything else.
proc ::read_dummy {file} {
  if {![file readable $file]} { error "cannot read the dummy metal list '$file'" }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {$dbu % 1000} { error "$dbu database units a micron is no multiple of the list's 1000" }
  set scale [expr {$dbu / 1000}]
  set channel [open $file]
  set boxes {}
  set number 0
  while {[gets $channel text] >= 0} {
    incr number
    if {![regexp {^Metal4\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*$} $text -> x1 y1 x2 y2]
        || [scan "$x1 $y1 $x2 $y2" "%d %d %d %d" x1 y1 x2 y2] != 4 || $x1 >= $x2 || $y1 >= $y2} {
      close $channel
      error "line $number of $file is no Metal4 rectangle: '$text'"
    }
    lappend boxes [list [expr {$x1 * $scale}] [expr {$y1 * $scale}] [expr {$x2 * $scale}] [expr {$y2 * $scale}]]
  }
  close $channel
  if {![llength $boxes]} { error "$file lists no dummy metal" }
  return $boxes
}

# Each rule value comes from the kit's DRC values read above.
foreach {name key} {dummy_width Mn_a dummy_area Mn_d dummy_space Mn_b dummy_wide_space Mn_e dummy_wide Mn_e_w} {
  if {![regexp "\"$key\"\\s*:\\s*(\[0-9.\]+)" $rule_text -> value] || $value <= 0} {
    error "no Metal4 rule $key in $fill_rules"
  }
  set ${name}_um $value
  set $name [ord::microns_to_dbu $value]
}
set dummy_area [expr {round($dummy_area_um * $dbu * $dbu)}]
set half_width [expr {[$metal4 getWidth] / 2}]
set dummy_track [expr {$half_width + $dummy_space}]
set dummy_wide_track [expr {$half_width + $dummy_wide_space}]
set dummy_trunk [expr {2 * $fill_space}]
set memory_halo_um [expr {[info exists ::env(MEMORY_HALO)] ? $::env(MEMORY_HALO) : ""}]
if {![string is double -strict $memory_halo_um]} { error "MEMORY_HALO is not set" }
set memory_halo [ord::microns_to_dbu $memory_halo_um]
if {![llength $memory_boxes]} { error "no memory footprint for the dummy metal to keep out of" }

# The level's own dummy, and at the top each partition's, placed by the
# partition instance's transform. Each entry is {owner x1 y1 x2 y2}.
if {![info exists ::env(DUMMY_FILE)] || $::env(DUMMY_FILE) eq ""} { error "DUMMY_FILE is not set" }
set level_name [$block getName]
set dummies [lmap box [::read_dummy $::env(DUMMY_FILE)] { list $level_name {*}$box }]
set level_count [llength $dummies]
if {$partition_master ne ""} {
  if {![info exists ::env(PARTITION_DUMMY_FILE)] || $::env(PARTITION_DUMMY_FILE) eq ""} {
    error "PARTITION_DUMMY_FILE is not set"
  }
  set partition_dummy [::read_dummy $::env(PARTITION_DUMMY_FILE)]
  foreach inst $partitions {
    set transform [$inst getTransform]
    foreach box $partition_dummy {
      set rect [odb::Rect]
      $rect init {*}$box
      $transform apply $rect
      lappend dummies [list [$inst getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
}

set dummy_bin [ord::microns_to_dbu 5]
set dummy_index {}
set id 0
foreach dummy $dummies {
  lassign $dummy - x1 y1 x2 y2
  for {set bx [expr {$x1 / $dummy_bin}]} {$bx <= $x2 / $dummy_bin} {incr bx} {
    for {set by [expr {$y1 / $dummy_bin}]} {$by <= $y2 / $dummy_bin} {incr by} {
      dict lappend dummy_index "$bx,$by" $id
    }
  }
  incr id
}

# Nearest dummy to each of a list of shapes {owner x1 y1 x2 y2}, looked for
# within a reach, and the dummies closer than the limit. The first argument
# lists the dummies that count: all, or the level's own.
proc ::dummy_distance {which shapes limit reach} {
  upvar #0 dummies dummies dummy_index index dummy_bin bin level_count level_count
  set nearest ""
  set closer {}
  foreach shape $shapes {
    lassign $shape owner x1 y1 x2 y2
    for {set bx [expr {($x1 - $reach) / $bin}]} {$bx <= ($x2 + $reach) / $bin} {incr bx} {
      for {set by [expr {($y1 - $reach) / $bin}]} {$by <= ($y2 + $reach) / $bin} {incr by} {
        if {![dict exists $index "$bx,$by"]} continue
        foreach id [dict get $index "$bx,$by"] {
          if {$which eq "level" && $id >= $level_count} continue
          lassign [lindex $dummies $id] - u1 v1 u2 v2
          set dx [expr {max(0, max($u1 - $x2, $x1 - $u2))}]
          set dy [expr {max(0, max($v1 - $y2, $y1 - $v2))}]
          set gap [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
          if {$gap > $reach} continue
          if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap $owner $id] }
          if {$gap < $limit} { dict incr closer $id }
        }
      }
    }
  }
  return [list $nearest [dict keys $closer]]
}
proc ::dummy_at {id} {
  upvar #0 dummies dummies
  lassign [lindex $dummies $id] owner x1 y1 x2 y2
  return "$owner dummy from [::at $x1 $y1] to [::at $x2 $y2]"
}
proc ::dummy_measured {nearest closer} {
  if {$nearest eq ""} { return "none within reach, 0 closer" }
  return "[::um [lindex $nearest 0]] um, [llength $closer] closer"
}

# Size, and the space between dummies: the wide space applies when either
# is wider than the kit's wide width.
set dummy_total 0.0
set dummy_level_area 0.0
set small {}
set id 0
foreach dummy $dummies {
  lassign $dummy - x1 y1 x2 y2
  set area [expr {double($x2 - $x1) * ($y2 - $y1)}]
  set dummy_total [expr {$dummy_total + $area}]
  if {$id < $level_count} { set dummy_level_area [expr {$dummy_level_area + $area}] }
  if {min($x2 - $x1, $y2 - $y1) < $dummy_width || $area < $dummy_area} { lappend small $id }
  incr id
}
set space_reach [ord::microns_to_dbu 1.0]
set nearest_pair ""
set crowded {}
set id 0
foreach dummy $dummies {
  lassign $dummy - x1 y1 x2 y2
  set wide [expr {min($x2 - $x1, $y2 - $y1) > $dummy_wide}]
  for {set bx [expr {($x1 - $space_reach) / $dummy_bin}]} {$bx <= ($x2 + $space_reach) / $dummy_bin} {incr bx} {
    for {set by [expr {($y1 - $space_reach) / $dummy_bin}]} {$by <= ($y2 + $space_reach) / $dummy_bin} {incr by} {
      if {![dict exists $dummy_index "$bx,$by"]} continue
      foreach other [dict get $dummy_index "$bx,$by"] {
        if {$other <= $id} continue
        lassign [lindex $dummies $other] - u1 v1 u2 v2
        set dx [expr {max(0, max($u1 - $x2, $x1 - $u2))}]
        set dy [expr {max(0, max($v1 - $y2, $y1 - $v2))}]
        set gap [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
        if {$gap > $space_reach} continue
        if {$nearest_pair eq "" || $gap < [lindex $nearest_pair 0]} { set nearest_pair [list $gap $id $other] }
        set need [expr {$wide || min($u2 - $u1, $v2 - $v1) > $dummy_wide ? $dummy_wide_space : $dummy_space}]
        if {$gap < $need} { dict set crowded $id,$other 1 }
      }
    }
  }
  incr id
}

# Reserved tracks, counted from the level's own x = 0 as the flow counts them.
set track_nearest {narrow "" wide ""}
set track_closer {narrow {} wide {}}
set id 0
foreach dummy $dummies {
  lassign $dummy - x1 y1 x2 y2
  set class [expr {min($x2 - $x1, $y2 - $y1) > $dummy_wide ? "wide" : "narrow"}]
  set gap [::clearance $x1 $x2 $offset $step]
  set best [dict get $track_nearest $class]
  if {$best eq "" || $gap < [lindex $best 0]} { dict set track_nearest $class [list $gap $id] }
  if {$gap < ($class eq "wide" ? $dummy_wide_track : $dummy_track)} { dict lappend track_closer $class $id }
  incr id
}
set track_closer_all [concat {*}[dict values $track_closer]]

# Clock trunks: the level's Metal4 trunk shapes, via pads, pin access and
# pins included, against every dummy, and at the top the partitions' trunks
# against the top's own dummy.
set dummy_reach [ord::microns_to_dbu 2.0]
set level_trunks {}
foreach net $trunks { lappend level_trunks {*}[::trunk_metal4 $net] }
lassign [::dummy_distance all $level_trunks $dummy_trunk $dummy_reach] trunk_nearest trunk_closer
set placed_trunks {}
foreach inst $partitions {
  if {$partition_master eq ""} break
  set transform [$inst getTransform]
  foreach shape $partition_trunks {
    lassign $shape owner x1 y1 x2 y2
    set rect [odb::Rect]
    $rect init $x1 $y1 $x2 $y2
    $transform apply $rect
    lappend placed_trunks [list "[$inst getName]/$owner" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}
lassign [::dummy_distance level $placed_trunks $dummy_trunk $dummy_reach] cross_nearest cross_closer

# Every other Metal4 shape of the level, and its Metal4 fill.
set metal4_fill [lmap box [expr {[dict exists $fills Metal4] ? [dict get $fills Metal4] : {}}] { list fill {*}$box }]
lassign [::dummy_distance all [list {*}$shapes {*}$metal4_fill] $fill_space $dummy_reach] metal_nearest metal_closer

# Memories: no dummy overlaps a footprint grown by the halo on each side.
# The halo is the keep-out of the level that holds the memory and ends at
# that level's outline, as its placement halo does, so a top dummy beyond a
# partition's outline is only counted.
set memory_nearest ""
set memory_closer {}
set across_nearest ""
set across_closer {}
set id 0
foreach dummy $dummies {
  lassign $dummy - x1 y1 x2 y2
  foreach box $memory_boxes outline $memory_outlines {
    set gap [expr {max(0, [$box xMin] - $x2, $x1 - [$box xMax], [$box yMin] - $y2, $y1 - [$box yMax])}]
    if {$x1 < [$outline xMax] && $x2 > [$outline xMin] && $y1 < [$outline yMax] && $y2 > [$outline yMin]} {
      if {$memory_nearest eq "" || $gap < [lindex $memory_nearest 0]} { set memory_nearest [list $gap $id] }
      if {$gap < $memory_halo} { dict set memory_closer $id 1 }
    } else {
      if {$across_nearest eq "" || $gap < [lindex $across_nearest 0]} { set across_nearest [list $gap $id] }
      if {$gap < $memory_halo} { dict set across_closer $id 1 }
    }
  }
  incr id
}
set memory_closer [dict keys $memory_closer]
set across_closer [dict keys $across_closer]
if {$memory_nearest eq ""} { error "no dummy inside an outline that holds a memory" }

# Outlines. A partition's dummy stays twice the fill space inside its
# outline, so that a top trunk along the outline keeps the trunk distance,
# and the top's dummy stays the fill space outside every partition.
set outline_nearest {inside "" outside ""}
set outline_closer {}
set id 0
foreach dummy $dummies {
  lassign $dummy owner x1 y1 x2 y2
  set box [expr {$id < $level_count ? $die : [[$block findInst $owner] getBBox]}]
  set inside [expr {min($x1 - [$box xMin], $y1 - [$box yMin], [$box xMax] - $x2, [$box yMax] - $y2)}]
  if {$partition_master eq "" || $id >= $level_count} {
    set side inside
    set gap $inside
    set need $dummy_trunk
  } else {
    set side outside
    set gap ""
    foreach inst $partitions {
      set box [$inst getBBox]
      set dx [expr {max(0, max([$box xMin] - $x2, $x1 - [$box xMax]))}]
      set dy [expr {max(0, max([$box yMin] - $y2, $y1 - [$box yMax]))}]
      set distance [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
      if {$gap eq "" || $distance < $gap} { set gap $distance }
    }
    set need $fill_space
  }
  set best [dict get $outline_nearest $side]
  if {$best eq "" || $gap < [lindex $best 0]} { dict set outline_nearest $side [list $gap $id] }
  if {$gap < $need || $inside < 0} { dict lappend outline_closer $side $id }
  incr id
}

::heading "Dummy metal"
::line "The fill stage draws floating Metal4 rectangles on the drawing layer into"
::line "the GDS alone. They are block metal, so each is [::um $dummy_width] um wide and"
::line "[format %.3f $dummy_area_um] um2 at least (M4.a, M4.d), and keeps [::um $dummy_space] um from another dummy,"
::line "[::um $dummy_wide_space] um when either is wider than [::um $dummy_wide] um (M4.b, M4.e). From a reserved"
::line "centre line a dummy keeps half the Metal4 width plus that space, [::um $dummy_track] um, or"
::line "[::um $dummy_wide_track] um when wider than [::um $dummy_wide] um. It keeps the fill space of [::um $fill_space] um"
::line "(MFil.c) from every other Metal4 shape and fill, twice that from every Metal4"
::line "shape of a clock trunk, and stays out of the memories and their [format %g $memory_halo_um] um halos."
if {$partition_master eq ""} {
  ::line "It stays [::um $dummy_trunk] um inside the outline on every side, so that a top trunk"
  ::line "along the outline keeps the trunk distance."
} else {
  ::line "The top's dummy stays [::um $fill_space] um outside every partition outline, and the"
  ::line "partitions' dummy [::um $dummy_trunk] um inside it. The top's trunks are measured against"
  ::line "the partitions' dummy, and the partitions' Metal4 trunks, from their layout,"
  ::line "against the top's dummy. The partitions' dummy against their own wiring is"
  ::line "in the partition's report. A memory's halo is the partition's keep-out and"
  ::line "ends at its outline, so the top's dummy near a partition's memory is only"
  ::line "counted, in the row of memories beyond an outline."
}
::line
set rows [list [list Dummy Rectangles "Area (um2)" "Dummy list"]]
lappend rows [list $level_name $level_count [::um2 $dummy_level_area] $::env(DUMMY_FILE)]
if {$partition_master ne ""} {
  lappend rows [list "$partition_master, [llength $partitions] placed" [expr {[llength $dummies] - $level_count}] \
    [::um2 [expr {$dummy_total - $dummy_level_area}]] $::env(PARTITION_DUMMY_FILE)]
}
::table $rows

set rows [list [list Check Nearest Limit Closer "Nearest at"]]
set pair_text [expr {$nearest_pair eq "" ? "none within [::um $space_reach 1] um" : "[::um [lindex $nearest_pair 0]] um"}]
lappend rows [list "Between dummies" $pair_text "[::um $dummy_space] / [::um $dummy_wide_space] um" [dict size $crowded] \
  [expr {$nearest_pair eq "" ? "" : [::dummy_at [lindex $nearest_pair 1]]}]]
foreach class {narrow wide} title {"Reserved line, narrow" "Reserved line, wide"} \
    limit [list $dummy_track $dummy_wide_track] {
  set best [dict get $track_nearest $class]
  if {$best eq ""} {
    lappend rows [list $title "no such dummy" "[::um $limit] um" 0 ""]
    continue
  }
  lappend rows [list $title "[::um [lindex $best 0]] um" "[::um $limit] um" [llength [dict get $track_closer $class]] \
    [::dummy_at [lindex $best 1]]]
}
foreach title {"Trunks of this level" "Partitions' trunks" "Other Metal4 and fill"} \
    nearest [list $trunk_nearest $cross_nearest $metal_nearest] closer [list $trunk_closer $cross_closer $metal_closer] \
    limit [list $dummy_trunk $dummy_trunk $fill_space] {
  if {$title eq "Partitions' trunks" && $partition_master eq ""} continue
  if {$nearest eq ""} {
    lappend rows [list $title "none within [::um $dummy_reach 1] um" "[::um $limit] um" 0 ""]
    continue
  }
  lassign $nearest gap owner id
  lappend rows [list $title "[::um $gap] um" "[::um $limit] um" [llength $closer] "$owner, [::dummy_at $id]"]
}
lappend rows [list "Memory footprints" "[::um [lindex $memory_nearest 0]] um" "[::um $memory_halo] um" \
  [llength $memory_closer] [::dummy_at [lindex $memory_nearest 1]]]
if {$across_nearest ne ""} {
  lappend rows [list "Memories beyond an outline" "[::um [lindex $across_nearest 0]] um" "none" \
    [llength $across_closer] [::dummy_at [lindex $across_nearest 1]]]
}
foreach side {inside outside} title {"Inside the outline" "Outside the partitions"} \
    limit [list $dummy_trunk $fill_space] {
  set best [dict get $outline_nearest $side]
  if {$best eq ""} continue
  set count [expr {[dict exists $outline_closer $side] ? [llength [dict get $outline_closer $side]] : 0}]
  lappend rows [list $title "[::um [lindex $best 0]] um" "[::um $limit] um" $count [::dummy_at [lindex $best 1]]]
}
::table $rows
set outline_closer_all [concat {*}[dict values $outline_closer]]
foreach id [lrange [lsort -integer -unique [list {*}$small {*}$track_closer_all {*}$trunk_closer {*}$cross_closer \
    {*}$metal_closer {*}$memory_closer {*}$outline_closer_all]] 0 9] {
  ::line "- [::dummy_at $id]"
}

::rule dummy-shapes [expr {![llength $small] && ![dict size $crowded]}] \
  "[llength $dummies] rectangles, [::um2 $dummy_total] um2, [llength $small] too small, [dict size $crowded] pairs too close" \
  "[::um $dummy_width] um, [format %.3f $dummy_area_um] um2, [::um $dummy_space] um" dummy-shapes
set least [lindex [lsort -real [lmap best [dict values $track_nearest] { if {$best eq ""} continue; lindex $best 0 }]] 0]
::rule dummy-tracks [expr {![llength $track_closer_all]}] "[::um $least] um, [llength $track_closer_all] closer" \
  "[::um $dummy_track] um, [::um $dummy_wide_track] um wide" dummy-tracks
set nearest [lindex [lsort -real -index 0 [lmap best [list $trunk_nearest $cross_nearest] { if {$best eq ""} continue; set best }]] 0]
::rule dummy-trunks [expr {![llength $trunk_closer] && ![llength $cross_closer]}] \
  [::dummy_measured $nearest [lsort -unique [list {*}$trunk_closer {*}$cross_closer]]] "[::um $dummy_trunk] um" dummy-trunks
::rule dummy-metal [expr {![llength $metal_closer]}] [::dummy_measured $metal_nearest $metal_closer] "[::um $fill_space] um" \
  dummy-metal
::rule dummy-memories [expr {![llength $memory_closer]}] \
  "[::um [lindex $memory_nearest 0]] um, [llength $memory_closer] closer" "[::um $memory_halo] um" dummy-memories
set measured [join [lmap side {inside outside} {
  set best [dict get $outline_nearest $side]
  if {$best eq ""} continue
  format "%s um %s" [::um [lindex $best 0]] $side
}] ", "]
::rule dummy-outline [expr {![llength $outline_closer_all]}] "$measured, [llength $outline_closer_all] closer" \
  [expr {$partition_master eq "" ? "[::um $dummy_trunk] um inside" : "[::um $fill_space] um outside, [::um $dummy_trunk] um inside"}] \
  dummy-outline

# REPORT
set failed [lmap row $summary { if {[lindex $row 3] eq "pass"} continue; lindex $row 0 }]
set verdict [expr {[llength $failed] ? "FAIL" : "PASS"}]
set title "Layout compliance of [$block getName]"
set text [list $title [string repeat = [string length $title]] ""]
lappend text "Layout: $layout"
lappend text [format "Die %s x %s um, core %s x %s um." [::um [$die dx] 2] [::um [$die dy] 2] [::um [$core dx] 2] [::um [$core dy] 2]]
lappend text ""
set sections_kept $sections
set sections {}
::table [list [list Rule Measured Limit Result] {*}$summary]
lappend text {*}$sections {*}[lrange $sections_kept 1 end]
lappend text "" "compliance: $verdict"
set channel [open $report_file.tmp w]
puts $channel [join $text "\n"]
close $channel
file rename -force $report_file.tmp $report_file

set channel [open [file join [file dirname $report_file] clock_nets.txt] w]
puts $channel [join [list Net Rule {*}$layer_names "Below Metal4 away from pins"] "\t"]
foreach row $net_rows { puts $channel [join $row "\t"] }
close $channel

foreach row $summary {
  puts [format "compliance: %-16s %-6s %s (limit %s)" [lindex $row 0] [lindex $row 3] [lindex $row 1] [lindex $row 2]]
}
puts [format "compliance: %s %s in %.1f s" $verdict [file tail $layout] [expr {([clock milliseconds] - $started) / 1000.0}]]
exit [expr {[llength $failed] ? 1 : 0}]
