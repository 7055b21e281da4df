# The partitions' abstracts count the wire inside a partition up to its first gate, which the router's
# own antenna check leaves out, so nets into a partition can break the rule in the layout that
# sign-off reads. A diode beside each partition input protects that gate from the top's wires.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "corr_partition"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
puts "route: $diodes diodes at the partitions' inputs"
global_connect
detailed_placement
check_placement
