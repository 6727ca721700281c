set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The display can't be set without a GUI, so the supply wires, which would
# cover the cells and the memories, are taken out of this throwaway copy.
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
