# PADDED MASTERS
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set signal_pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        lappend signal_pins [$mterm getName]
      }
    }
    set name [$master getName]
    set scan_flop [expr {"SCE" in $signal_pins || "SE" in $signal_pins}]
    set mux4 [string match *mux4* $name]
    set full_adder [expr {"CI" in $signal_pins && "CO" in $signal_pins}]
    if {$scan_flop || $mux4 || $full_adder || [llength $signal_pins] >= 5} {
      lappend padded_masters $name
    }
  }
}

set_placement_padding -masters $padded_masters -left 1 -right 1
puts "padding: [llength $padded_masters] masters, one site each side: [lsort $padded_masters]"
