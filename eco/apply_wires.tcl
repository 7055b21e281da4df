# the changed nets' wires from the scratch design, in the changed top's database
source flow/common/setup.tcl

read_db $build_dir/eco_edit.odb
set tech [[ord::get_db] getTech]

# the wire type of a routed path, taken from the first routed net, as no command makes one
set decoder [odb::dbWireDecoder]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    $decoder begin [$net getWire]
    while {[$decoder next] != $odb::dbWireDecoder_PATH} {}
    set routed [$decoder getWireType]
    break
  }
}

proc set_wire {name steps} {
  global tech routed
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "eco: $name is missing or already routed"
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach step $steps {
    set values [lrange $step 1 end]
    switch -- [lindex $step 0] {
      path { $encoder newPath [$tech findLayer [lindex $values 0]] $routed }
      point { $encoder addPoint {*}$values }
      rect { $encoder addRect {*}$values }
      via { $encoder addTechVia [$tech findVia [lindex $values 0]] }
      default { error "eco: $name has a step [lindex $step 0]" }
    }
  }
  $encoder end
}

source $build_dir/eco_wires.tcl
check_antennas -report_file [report_file eco_antenna.rpt]
write_db $build_dir/eco.odb
