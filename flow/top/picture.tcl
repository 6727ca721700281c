set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PARTITION_VIEWS)/cru_partition.lef
read_def $::env(PICTURE_DEF)

# The picture is drawn without a GUI, where the display can't be set, so the
# supply wires and routing obstructions, which would cover the cells, are
# taken out of this throwaway copy of the layout.
set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
save_image -resolution 4.0 $::env(PICTURE_FILE)
