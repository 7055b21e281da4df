# laypnr -exit tools/layout_netlist.tcl, with DATABASE and NETLIST in the environment
read_db $::env(DATABASE)

# fill, decap, tap and antenna cells have no function, so they stay out of the netlist
set bare_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set bare_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[lsearch -exact $bare_types [$master getType]] >= 0} {
      lappend bare_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $bare_cells $::env(NETLIST)
