# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set block [ord::get_db_block]

# top-metal pairs in the lanes that the partitions' own pairs leave free, half a pitch away
set strap_width 4.0
set strap_spacing 4.0
set strap_pitch 75.6
set lanes {}
foreach inst [cells_of corr_partition] {
  set centres {}
  foreach net_name {VDD VSS} {
    foreach shape [[[$block findInst $inst] findITerm $net_name] getGeometries] {
      lassign $shape layer box
      lappend centres [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
    }
  }
  set centres [lsort -real $centres]
  set pair [expr {([lindex $centres 0] + [lindex $centres 1]) / 2.0}]
  lappend lanes [format %.2f [expr {fmod($pair + $strap_pitch / 2.0, $strap_pitch)}]]
}
if {[llength [lsort -unique $lanes]] != 1} {
  error "partitions leave no common lane for the top straps: $lanes"
}
lassign [core_box] core_x0
set lane [lindex $lanes 0]
set strap_offset [expr {fmod($lane - $core_x0 - ($strap_width + $strap_spacing) / 2.0 + $strap_pitch, $strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 5.0 -pitch 60.0 -offset 20.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM supply pins run upright on Metal4: cross them on Metal5
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -starts_with POWER -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# partitions: TopMetal2 onto their TopMetal1 pins
define_pdn_grid -name partition -macro -cells {corr_partition} -grid_over_pg_pins
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen -dont_add_pins

# supply taps from the ring: the top straps nearest a sixth, half and five sixths of the width,
# at the north and south edges
lassign [ord::get_die_area] die_x0 die_y0 die_width die_height
set tap_x [list [expr {$die_width / 6}] [expr {$die_width / 2}] [expr {5 * $die_width / 6}]]
set tap_length 10.0
set layer [[ord::get_db_tech] findLayer TopMetal1]
foreach net_name {VDD VSS} kind {POWER GROUND} {
  set net [$block findNet $net_name]
  set port [$block findBTerm $net_name]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create $net $net_name]
  }
  $port setSigType $kind
  $port setIoType INOUT
  $port setSpecial
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      if {[$box yMin] == 0 && [ord::dbu_to_microns [$box yMax]] == $die_height} {
        lappend straps $box
      }
    }
  }
  foreach x $tap_x {
    set nearest ""
    foreach box $straps {
      set distance [expr {abs([ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2.0 - $x)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $box
        set best $distance
      }
    }
    if {$nearest eq "" || $best > $strap_pitch} {
      error "no $net_name strap reaches both edges near x = $x"
    }
    set top [ord::microns_to_dbu $die_height]
    set length [ord::microns_to_dbu $tap_length]
    foreach {y0 y1} [list 0 $length [expr {$top - $length}] $top] {
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin $layer [$nearest xMin] $y0 [$nearest xMax] $y1
      $pin setPlacementStatus FIRM
    }
  }
}
