# The spare flops are kept from the end of global placement on. Kept any
# earlier, they would stop port buffering on the nets of their scan enable,
# first scan input and reset.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop [$inst getName]]} { $inst setDoNotTouch 1 }
}
