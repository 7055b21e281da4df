=====================================
R04 First route of both levels to GDS
=====================================

Both levels were taken from the synthesized netlists of commit d23be80 through floorplan, placement,
clock tree, global and detailed routing, extraction and the GDS merge, with the flow of commit 0df010e
at four threads. Every stage from placement on repairs at the slow and the fast corner together. The
partition runs first, and the top reads the partition's LEF and timing views written from its routed
layout and SPEF, one corner a session. The whole flow takes about 2.5 minutes.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Cells and macros (um2)
   * - partition
     - placement (ideal clock)
     - +0.146
     - not timed
     - 835,346
   * - partition
     - clock tree
     - +0.232
     - +0.047
     - 845,639
   * - partition
     - global route, repaired
     - +0.223
     - +0.078
     - 847,684
   * - partition
     - routed, extracted
     - +0.182
     - +0.022
     - 847,684
   * - top
     - placement (ideal clock)
     - +0.832
     - not timed
     - 6,165,532 with the partitions
   * - top
     - clock tree
     - +0.760
     - +0.037
     - 6,180,016
   * - top
     - global route, repaired
     - +0.655
     - +0.098
     - 6,184,414
   * - top
     - routed, extracted
     - +0.695
     - +0.076
     - 6,184,414

TNS is zero at every stage. Global routing ends without overflow at both levels (the stage stops on
overflow), and detailed routing ends with no violation and no antenna violation at either level. The
partition's utilization is 63.3% and the top's 49.4% of its own core.

Routing failures on the way
---------------------------

The first routes of the top each left one or two violations at the partitions' pins, and with them the
router's antenna repair did not run (264 nets over the antenna ratio). Each was traced in the router's
report and the DEF:

.. list-table::
   :header-rows: 1

   * - Violation
     - Cause
     - Fix
   * - Metal4 spacing at two pins of ``u_part0`` and ``u_part1``
     - The west margin of 30 um is 62.5 tracks, so the pins of the partitions came off the top's tracks
     - Margins of whole tracks: west 30.24 um, east and south 10.08 um
   * - Metal2 spacing at ``met_data[107]`` of ``u_part3``
     - Inside the partition the pin was joined by a Metal2 wire along the edge, 0.32 um from it, which
       the abstract gives as an obstruction beside the pin
     - Pins 2 um long and three tracks apart, so the partition joins them away from the edge
   * - Two Metal4 shorts over ``u_part0`` (net ``net8207``)
     - The abstract leaves gaps between its shapes on Metal1 to Metal5, and the top's router used them
     - Routing obstructions on Metal1 to Metal5 over each partition, 3 um inside its edge
   * - Two port nets over the antenna ratio (``hwdata[10]``, ``scan_in[19]``)
     - Long wires from the west edge to one gate
     - Diodes on global routes before the fill

The partition's sign-off also found 64 ports that met logic without a buffer, so every port now gets
one after global placement.

The top at 62%
--------------

The outline at the top's 62% gives a die of 6.65 mm2 with a band of 341 um, in which the context
channels are 30 um. Placed and routed so without the obstructions over the partitions, the top left two
shorts over ``u_part0`` and ``u_part2`` (its wires had crossed the partitions) and a setup WNS of
+0.276 ns. With the obstructions, global routing stopped with overflow (GRT-0116): up to 30 wires on 19
tracks at the band's west end beside the stack, where the context macros' nets and the west ports'
wires meet, and 29 on 20 at the stack's east end. The outline therefore keeps the band that the
context stack needs, 439.74 um, and the top's utilization stays open.
