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
   * - r07 B0, r06 stack at the 62% outline
     - top
     - global route
     - +0.036
     - 0
     - +0.093
     - 16 edges over free tracks, west margin
     - not reached
     - die 6,744,462
   * - r07 A1, corridor with cells
     - top
     - global route
     - +0.944
     - 0
     - +0.098
     - 0 (2,013 edges over adjusted capacity)
     - not run
     - die 6,744,462
   * - r07 A2, corridor without cells
     - top
     - global route
     - not reached
     - not reached
     - not reached
     - 267 nets on 76 tracks, west margin (GRT-1285)
     - not reached
     - die 6,744,462
   * - r07 A3, corridor and margin without cells, 41.4 um channels
     - top
     - ECO and final extraction
     - +0.108
     - 0
     - +0.075
     - 0 (1,511 edges over adjusted capacity)
     - 0
     - die 6,744,462
   * - r07 B1, west ports on Metal5 over the stack
     - top
     - global route
     - +0.440
     - 0
     - +0.095
     - 0 (1,862 edges over adjusted capacity)
     - not run
     - die 6,744,462
   * - r07 A48 trial sign-off, flow of commit 463cef7
     - partition
     - sign-off, FAIL (record) and OPEN (mutants)
     - +0.121
     - 0
     - +0.086
     - 0
     - 0
     - die 1,366,374
   * - r07 A48 trial sign-off, flow of commit 463cef7
     - top
     - sign-off, FAIL (drc NW.b1, levels, record)
     - +0.468
     - 0
     - +0.078
     - 0
     - 1,292 (NW.b1)
     - die 6,744,462
   * - r07 A, flow of commit 9e4ee7e
     - top
     - ECO and final extraction
     - +0.454
     - 0
     - +0.082
     - 0 (1,253 edges over adjusted capacity)
     - 0 (router)
     - die 6,744,462
   * - r08 release 1.0, clean checkout of commit 2668b52
     - partition
     - sign-off, PASS (record run and release run)
     - +0.121
     - 0
     - +0.086
     - 0
     - 0
     - die 1,366,374
   * - r08 release 1.0, clean checkout of commit 2668b52
     - top
     - sign-off, PASS (record run and release run)
     - +0.509
     - 0
     - +0.072
     - 0
     - 0
     - die 6,744,462
   * - r09 fill and spare trial, flow of commit 1c45878
     - partition
     - fill and timing with fill
     - +0.138 (+0.140 with fill)
     - 0
     - +0.070
     - 0
     - 0 (router); kit's extra rules: 162 on fill shapes
     - cells 416,962
   * - r09 fill and spare trial, flow of commit 1c45878
     - top
     - sign-off stopped in DRC; port_buffers and Metal2 window 23.8% failed
     - +0.337 (+0.327 with fill)
     - 0
     - +0.072
     - 0
     - 0 (router)
     - cells 398,373
   * - r09 release 1.1, clean checkout of commit 8298995
     - partition
     - sign-off, PASS (record run and release run)
     - +0.013
     - 0
     - +0.041
     - 0
     - 0
     - die 1,366,374
   * - r09 release 1.1, clean checkout of commit 8298995
     - top
     - sign-off with density, PASS (record run and release run)
     - +0.721
     - 0
     - +0.074
     - 0
     - 0
     - die 6,744,462
   * - r10 trial, first form of the change (no clearing of ``ack``)
     - changed top
     - sign-off (bench on the unpatched bench), all layout checks PASS; review case C3 failed
     - +0.721
     - 0
     - +0.074
     - 0
     - 0
     - 25 nets rerouted, 6 spares
   * - r10 release 1.2, clean checkout of commit 2f325e2
     - partition
     - sign-off, PASS (record run and release run)
     - +0.013
     - 0
     - +0.041
     - 0
     - 0
     - die 1,366,374
   * - r10 release 1.2, clean checkout of commit 2f325e2
     - changed top
     - sign-off with frozen and density, PASS (record run and release run)
     - +0.721
     - 0
     - +0.074
     - 0
     - 0
     - 28 nets rerouted, 7 spares, no cell added or moved
   * - r11 trial, commit 0a8d83b
     - 1.3 top
     - sign-off with frozen and density, PASS; one own check failed (the stale-access test's first read
       after ``hresetn``)
     - +0.722
     - 0
     - +0.074
     - 0
     - 0
     - 19 nets changed, 11 spares
   * - r11 release 1.3, clean checkout of commit 584a3e1
     - partition
     - sign-off, PASS (record run and release run)
     - +0.013
     - 0
     - +0.041
     - 0
     - 0
     - die 1,366,374
   * - r11 release 1.3, clean checkout of commit 584a3e1
     - 1.3 top
     - sign-off with frozen and density, PASS (record run and release run)
     - +0.722
     - 0
     - +0.074
     - 0
     - 0
     - 19 nets changed (16 routed again, 2 cut back, 1 removed), 11 spares, no cell added or moved
   * - r12 trial, clean checkout of commit 53f4c31 (sign-off on 85c11e2)
     - partition
     - sign-off, PASS; hold under the release's target of +0.040 ns
     - +0.267
     - 0
     - +0.031
     - 0
     - 0
     - die 1,366,374
   * - r12 trial, clean checkout of commit 53f4c31 (sign-off on 85c11e2)
     - top
     - sign-off with density, PASS
     - +0.623
     - 0
     - +0.073
     - 0
     - 0
     - die 6,744,462
   * - r12 release 2.0, clean checkout of commit fc111fa
     - partition
     - sign-off, PASS (record run and release run)
     - +0.261
     - 0
     - +0.091
     - 0
     - 0
     - die 1,366,374, cells 421,529
   * - r12 release 2.0, clean checkout of commit fc111fa
     - top
     - sign-off with density, PASS (record run and release run)
     - +0.518
     - 0
     - +0.073
     - 0
     - 0
     - die 6,744,462, cells 396,969
   * - r13 trial, the RTL and flow of commit 4f8ab38
     - top
     - final layout, flow's timer and flat analysis only
     - +0.551
     - 0
     - +0.074 (flat +0.045)
     - not read
     - not read
     - die 6,744,462
   * - r13 release 3.0, clean checkout of commit 2634935
     - partition
     - sign-off, PASS (record run and release run)
     - +0.261
     - 0
     - +0.091
     - 0
     - 0
     - die 1,366,374, cells 421,529
   * - r13 release 3.0, clean checkout of commit 2634935
     - top
     - sign-off with density, PASS (record run and release run)
     - +0.530
     - 0
     - +0.122
     - 0
     - 0
     - die 6,744,462, cells 403,160
   * - r14a first 4.0 layout
     - partition
     - GDS
     - +0.199
     - 0
     - +0.156
     - 0
     - 0
     - cells 407,326
   * - r14a first 4.0 layout
     - top
     - GDS
     - +0.211
     - 0
     - +0.123
     - 0
     - 0
     - cells 429,205 (65.7%, over 64%)
   * - r14b top leads by read margin
     - top
     - GDS
     - +0.265
     - 0
     - +0.130
     - 0
     - 0
     - cells 419,250 (64.9%, over 64%)
   * - r14c top tree skew 0.1 ns
     - top
     - ECO (stopped)
     - +0.175
     - 0
     - +0.044
     - 0
     - n/a
     - not measured
   * - r14d metric hold budget
     - partition
     - GDS
     - +0.151
     - 0
     - +0.150
     - 0
     - 0
     - cells 415,971 (64.27%)
   * - r14d metric hold budget
     - top
     - GDS
     - +0.194
     - 0
     - +0.154
     - 0
     - 0
     - cells 404,259 (63.67%)
   * - r14e tdo held, no clusters from registers over blocks
     - top
     - GDS
     - +0.221
     - 0
     - +0.123
     - 0
     - 0
     - cells 407,518 (63.93%); spare check fails (spread 343.1 um), not kept
   * - r14 release 4.0
     - partition
     - sign-off
     - +0.192
     - 0
     - +0.149
     - 0
     - 0
     - cells 415,971 (64.27%)
   * - r14 release 4.0
     - top
     - sign-off
     - +0.188
     - 0
     - +0.145
     - 0
     - 0
     - cells 404,259 (63.67%)
   * - r15 release 4.0, ECO hold margin in ns
     - partition
     - sign-off
     - +0.192
     - 0
     - +0.149
     - 0
     - 0
     - cells 415,971 (64.27%), as r14
   * - r15 release 4.0, ECO hold margin in ns
     - top
     - sign-off
     - +0.188
     - 0
     - +0.145
     - 0
     - 0
     - cells 404,259 (63.67%), as r14
   * - r16 release 4.0, partition fill clear of the top's pin strip
     - partition
     - sign-off
     - +0.192
     - 0
     - +0.149
     - 0
     - 0
     - cells 415,971 (64.27%), as r14
   * - r16 release 4.0, partition fill clear of the top's pin strip
     - top
     - sign-off
     - +0.188
     - 0
     - +0.145
     - 0
     - 0
     - cells 404,259 (63.67%), as r14

The r03 rows come from a placement made on RTL that was still being changed; they have not been
repeated on commit 18124dd.
