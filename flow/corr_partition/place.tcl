set scan_domains {clk 4}
set first_scan_chain 0

# read registers in slices under their pins: the replica's slices hold one byte, one scale, each
fence_read_registers $macro_halo

# lanes guided toward their own byte of the replica
# A fence per lane under its byte closes the area below the replica to the logic around the lanes,
# which costs both slack and routing room there. Heavier read nets draw each lane toward its slice.
set block [ord::get_db_block]
set replica [lindex [cells_of RM_IHPSG13_1P_512x64_c2_bm_bist] 0]
set wrapper [regsub {\.u_macro$} $replica {}]
set weighted 0
foreach inst [$block getInsts] {
  set q [$inst findITerm Q]
  if {[string first "$wrapper." [$inst getName]] == 0 && $q ne "NULL" && [$q getNet] ne "NULL"} {
    [$q getNet] setWeight 8
    incr weighted
  }
}
puts "place: $weighted read nets of $replica weighted"
