set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# SCAN ENABLE NET
set enable_net [$block findNet scan_en]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $enable_net
}

# SWAP
# Scan data stays open until the chains are stitched. This runs before the
# power grid is built, since swapping cells on this kit has crashed the tool
# once the grid exists.
set swapped 0
foreach inst [$block getInsts] {
  set old_name [[$inst getMaster] getName]
  if {![dict exists $twins $old_name]} continue
  set twin [$db findMaster [dict get $twins $old_name]]
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan: $swapped flip-flops swapped to scan flip-flops"
