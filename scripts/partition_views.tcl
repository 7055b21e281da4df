# A timing view of the synthesized partition, for the top's early check before the partition is laid out.
# The environment gives NETLIST, CORNER (as the kit's Liberty files end) and LIBERTY, the file to write.
set netlist $::env(NETLIST)
set corner $::env(CORNER)
set liberty $::env(LIBERTY)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memory_corner [string map {m40C m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach memory {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_corner.lib
}

read_verilog $netlist
link_design corr_partition

# functional constraints without port drivers, which the top supplies itself
set SDC_MODE func
set SDC_PORT_DRIVERS 0
read_sdc constraints/corr_partition.sdc

write_timing_model -library_name corr_partition_$corner -cell_name corr_partition $liberty
