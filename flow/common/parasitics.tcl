# Routed parasitics at sign-off's RC corners: the kit's rules are nominal only, and sign-off takes
# their capacitance times 1.12 at the slow corner and 0.88 at the fast one.
set rc_scale {slow 1.12 typ 1.0 fast 0.88}

proc read_routed_parasitics {name} {
  global build_dir platform_dir corners rc_scale
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  dict for {view_corner scale} $rc_scale {
    exec python3 flow/scale_spef.py $build_dir/$name.spef $build_dir/${name}_$view_corner.spef $scale
  }
  foreach view_corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $view_corner $build_dir/${name}_$view_corner.spef
    } else {
      read_spef $build_dir/${name}_$view_corner.spef
    }
  }
}
