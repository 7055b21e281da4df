set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner slow
source flow/$level/setup.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach name $kit_macros {
  set lef $platform_dir/lef/$name.lef
  if {![file exists $lef]} {
    set lef $sram_dir/lef/$name.lef
  }
  read_lef $lef
}
foreach lef $block_lefs {
  read_lef $lef
}
read_def build/$level/$stage.def

set die [[ord::get_db_block] getDieArea]
set cells_only {
  -display_option {Nets/Signal false} -display_option {Nets/Clock false}
  -display_option {Layers/Metal5 false} -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false}
}

if {[info exists ::env(SMALL)] && $::env(SMALL)} {
  # readme picture: the whole die, about 800 pixels wide, wires but no supply
  save_image -resolution [expr {[ord::dbu_to_microns [$die dx]] / 800.0}] -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Layers/TopMetal2 false} \
    [file normalize build/$level/layout_small.png]
} elseif {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
  # a part of the die, in microns, for a closer look
  lassign $::env(AREA) x0 y0 x1 y1
  set pixels [expr {[info exists ::env(PIXELS)] ? $::env(PIXELS) : 1600}]
  save_image -area [list $x0 $y0 $x1 $y1] -resolution [expr {max($x1 - $x0, $y1 - $y0) / double($pixels)}] \
    -display_option {Nets/Signal false} -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} \
    [file normalize build/$level/${stage}_area.png]
} else {
  set resolution [expr {[ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]] / 1600.0}]
  save_image -resolution $resolution {*}$cells_only -display_option {{Misc/Scale bar} true} \
    [file normalize build/$level/$stage.png]

  # routed layers too, at the final stage
  if {$stage eq "final"} {
    save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
      -display_option {Layers/TopMetal2 false} [file normalize build/$level/${stage}_routed.png]
  }

  # grid alone
  save_image -resolution $resolution \
    -display_option {Instances/* false} -display_option {Layers/* false} \
    -display_option {Layers/Metal5 true} -display_option {Layers/TopMetal1 true} -display_option {Layers/TopMetal2 true} \
    [file normalize build/$level/${stage}_grid.png]
}
