set_thread_count $::env(THREADS)
source checks/flat/libraries.tcl
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}

read_db $::env(DATABASE)

# estimated parasitics, in place of the routed extraction
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)

# fill, decap, tap and antenna cells have no function
set bare_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set bare_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in $bare_types} {
      lappend bare_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $bare_cells $::env(NETLIST)
