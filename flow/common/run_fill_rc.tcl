source flow/common/setup.tcl
source flow/common/parasitics.tcl

read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# The fill of the level's GDS joins the database as the wires of one special net, tied to ground.
# Grounded fill is the upper bound of its capacitance: floating fill couples less. This database is
# not saved.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set fill_net [odb::dbNet_create $block fill_metal]
$fill_net setSpecial
$fill_net setSigType GROUND
set fill_wire [odb::dbSWire_create $fill_net ROUTED]
set shapes [open $build_dir/fill_shapes.txt]
# Activ fill lies below the wiring, which the extraction rules take over the substrate, so it is counted
# and left out.
set count 0
set layers {}
set active 0
while {[gets $shapes line] >= 0} {
  if {[llength $line] != 5} {
    error "fill: unreadable line '$line' in $build_dir/fill_shapes.txt"
  }
  lassign $line layer_name x0 y0 x1 y1
  if {$layer_name eq "Activ"} {
    incr active
    continue
  }
  if {![dict exists $layers $layer_name]} {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "fill: no layer $layer_name in the technology"
    }
    dict set layers $layer_name $layer
  }
  odb::dbSBox_create $fill_wire [dict get $layers $layer_name] $x0 $y0 $x1 $y1 FILLWIRE
  incr count
}
close $shapes
puts "fill: $count fill shapes on [lsort [dict keys $layers]] added for extraction, $active Activ fill shapes left out"
if {$count == 0} {
  error "fill: no fill shapes in $build_dir/fill_shapes.txt"
}

# the same extraction and corner scaling as the routed stages, with fill
read_routed_parasitics fill
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
