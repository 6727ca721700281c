# The tree builder connects each sink's clock pin, which the database refuses
# on a dont_touch instance, so the spare flops are free while the tree is
# built.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop [$inst getName]]} { $inst setDoNotTouch 0 }
}
