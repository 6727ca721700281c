# CLOCK TAPS OF CLK_LINK
# Each of clk_link's clock gates drives a tree of its own, which the tree
# builder does not balance against the tree of the other registers, so the
# gated registers came about a gate and a tree later. As in clk_core's
# strips, the gates and the other registers hang on two taps at the clock
# pin, and the balance after the tree delays the registers' tap.
set link_term [$block findBTerm clk_link]
set link_net [$link_term getNet]
set link_x [[[lindex [$link_term getBPins] 0] getBBox] xMin]
set link_sinks [dict create gates {} registers {}]
foreach iterm [$link_net getITerms] {
  set kind [expr {[[$iterm getInst] findITerm GCLK] ne "NULL" ? "gates" : "registers"}]
  dict lappend link_sinks $kind $iterm
}

set ::link_tree_nets {}
foreach kind {gates registers} {
  ::tap clk_link_$kind $trunk_master $link_x $row_height $link_net [dict get $link_sinks $kind]
  lappend ::link_tree_nets clk_link_${kind}_net
}
$link_net setSigType CLOCK
utl::info FLW 61 "clk_link taps: [join [lmap {kind list} $link_sinks {string cat "[llength $list] $kind"}] {, }]"
