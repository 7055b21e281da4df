====
Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - r01 first synthesis
     - partition
     - synthesis
     - -0.33 (estimate)
     - n/a
     - not run
     - n/a
     - n/a
     - 905,906
   * - r01 first synthesis
     - top
     - synthesis
     - +0.10 (estimate)
     - n/a
     - not run
     - n/a
     - n/a
     - 796,551
   * - r02 first placement, plan outline
     - partition
     - placement
     - -0.217
     - -4.2
     - not run
     - 2% of the die over capacity (estimate)
     - not run
     - 1,139,040 core
   * - r02 first placement, plan outline
     - top
     - placement
     - -1.519
     - -27.6
     - not run
     - 410% at the context stack (estimate)
     - not run
     - 5,776,128 core
   * - r03 reduced RTL, derived outline
     - partition
     - placement
     - +0.058
     - 0
     - not run
     - not run
     - not run
     - 832,078 cells and macros
   * - r03 reduced RTL, derived outline
     - top
     - placement
     - +0.763
     - 0
     - not run
     - not run
     - not run
     - not recorded
   * - r04 first route, commit 0df010e
     - partition
     - routed, GDS
     - +0.182
     - 0
     - +0.022
     - 0
     - 0
     - 847,684 cells and macros
   * - r04 first route, commit 0df010e
     - top
     - routed, GDS
     - +0.695
     - 0
     - +0.076
     - 0
     - 0
     - 6,184,414 with the partitions
   * - r04 trial at 62%, band 341 um
     - top
     - detailed route
     - +0.276
     - 0
     - +0.041
     - 0
     - 2 shorts over partitions
     - die 6.65 mm2
   * - r04 trial at 62% with obstructions
     - top
     - global route
     - not reached
     - not reached
     - not reached
     - 30 on 19 tracks (GRT-0116)
     - not reached
     - die 6.65 mm2
   * - r05 first sign-off, flow of commit 681b408
     - partition
     - sign-off, OPEN
     - +0.111
     - 0
     - +0.092
     - 0
     - 0
     - 847,862 cells and macros
   * - r05 first sign-off, flow of commit 681b408
     - top
     - sign-off, OPEN
     - +0.471
     - 0
     - +0.073
     - 0
     - 0
     - die 6,989,007
   * - r06 45 um context channels, flow of commit a8166da
     - partition
     - sign-off, OPEN
     - +0.065
     - 0
     - +0.085
     - 0
     - 0
     - 850,775 cells and macros
   * - r06 45 um context channels, flow of commit a8166da
     - top
     - sign-off, OPEN
     - +0.178
     - 0
     - +0.076
     - 0
     - 0
     - die 6,821,462

The r03 rows come from a placement made on RTL that was still being changed; they have not been
repeated on commit 18124dd.
