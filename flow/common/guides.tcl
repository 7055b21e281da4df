# the macro pin that reaches a register's D through at most three gates, as a box
proc macro_pin_behind {inst macro} {
  set d [$inst findITerm D]
  if {$d eq "NULL" || [$d getNet] eq "NULL"} {
    return ""
  }
  set nets [list [$d getNet]]
  for {set level 0} {$level < 4} {incr level} {
    set inputs {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {$driver eq $macro} {
          return [lindex [lindex [$iterm getGeometries] 0] 1]
        }
        if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend inputs [$input getNet]
          }
        }
      }
    }
    set nets $inputs
  }
  return ""
}

# the cells kept beside a macro's pins: the registers of its wrapper
proc macro_group {macro} {
  set wrapper [regsub {\.u_macro$} [$macro getName] {}]
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ne $macro && [string first "$wrapper." [$inst getName]] == 0} {
      lappend members $inst
    }
  }
  return $members
}

# Rows of the fences before a macro's pins: its group along the macro's width at 30 % density, the
# rest left for the ties and buffers that repair adds there.
set fence_density 0.3
proc fence_rows {macro} {
  global fence_density
  set area 0
  foreach inst [macro_group $macro] {
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set width [[$macro getMaster] getWidth]
  return [expr {max(2, int(ceil($area / $fence_density / $width / $row_height)))}]
}

# Read data of a memory is registered beside the macro's pins. The registers of each SRAM wrapper are
# fenced in front of its pin edge, past the halo, in slices about 100 um wide, each under the pins
# that feed it. Returns the lower and upper edge of the fences by macro.
proc fence_read_registers {halo {masters RM_IHPSG13_*}} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_y0 [[$block getCoreArea] yMin]
  set gap [ord::microns_to_dbu $halo]
  set edges {}
  foreach macro [$block getInsts] {
    set master [$macro getMaster]
    if {![$master isBlock] || ![string match $masters [$master getName]]} {
      continue
    }
    set box [$macro getBBox]
    set slices [expr {max(1, round([ord::dbu_to_microns [$box getDX]] / 100.0))}]
    set slice_width [expr {[$box getDX] / $slices}]

    # Each register goes to the slice of the macro pin that drives it; the other cells of the group
    # fill the slices that have the most room left.
    set members {}
    set area {}
    for {set slice 0} {$slice < $slices} {incr slice} {
      dict set area $slice 0
    }
    set others {}
    foreach inst [macro_group $macro] {
      set pin [macro_pin_behind $inst $macro]
      if {$pin eq ""} {
        lappend others $inst
        continue
      }
      set slice [expr {min($slices - 1, ([$pin xCenter] - [$box xMin]) / $slice_width)}]
      dict lappend members $slice $inst
      dict incr area $slice [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    foreach inst $others {
      set slice [lindex [lsort -stride 2 -index 1 -integer $area] 0]
      dict lappend members $slice $inst
      dict incr area $slice [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    if {[dict size $members] == 0} {
      continue
    }

    # the kit's SRAMs have their pins on the bottom edge, which R0 and MY keep at the bottom
    set rows [fence_rows $macro]
    set depth [expr {$rows * $row_height}]
    if {[$macro getOrient] in {R0 MY}} {
      set y1 [expr {$core_y0 + ([$box yMin] - $gap - $core_y0) / $row_height * $row_height}]
      set y0 [expr {$y1 - $depth}]
    } else {
      set y0 [expr {$core_y0 + ([$box yMax] + $gap - $core_y0 + $row_height - 1) / $row_height * $row_height}]
      set y1 [expr {$y0 + $depth}]
    }
    dict for {slice insts} $members {
      set name read_[llength [$block getRegions]]
      set x0 [expr {[$box xMin] + $slice * $slice_width}]
      set region [odb::dbRegion_create $block $name]
      odb::dbBox_create $region $x0 $y0 [expr {$x0 + $slice_width}] $y1
      set group [odb::dbGroup_create $region $name]
      foreach inst $insts {
        $group addInst $inst
      }
    }
    dict set edges [$macro getName] [list $y0 $y1]
    puts "place: read registers of [$macro getName] in [dict size $members] slices of $rows rows beside its pins"
  }
  return $edges
}

# Cells that placement and repair add inside a fence serve its members: they join its group, so that
# legalization keeps them there.
proc join_fences {} {
  set block [ord::get_db_block]
  set regions {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend regions [list $box [lindex [$region getGroups] 0]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach item $regions {
      lassign $item box group
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "place: $joined added cells joined the fence they stand in"
}
