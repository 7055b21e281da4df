==========================================
R01 First synthesis and the lane count
==========================================

Both levels were synthesized at the full size of the specification from the
first RTL, at the slow corner (1.08 V, 125 C) with the clock at 7.8125 ns.
The partition was synthesized alone and the top with the partition as a black
box. Cell counts leave the macros out. Areas include them.

.. list-table::
   :header-rows: 1

   * - Level, RTL
     - LANES
     - Cells
     - Registers
     - Area (um2)
     - Estimated slack (ns)
   * - partition, first RTL
     - 8
     - 34,406
     - 3,228
     - 905,906
     - -0.33
   * - partition, first RTL
     - 5
     - 29,563
     -
     - 851,798
     - -0.89
   * - partition, first RTL
     - 3
     - 27,059
     - 2,746
     - 818,006
     - -0.79
   * - top, first RTL
     - 8
     - 24,884
     - 4,470
     - 796,551
     - +0.10

Per unit at 8 lanes the partition held eight lanes of about 1,740 cells each,
a metric unit of 8,749 cells and a cancel unit of 7,811 cells. The metric and
cancel units, which do not scale with the lane count, were half of the
partition. At the utilization of the specification (63%, macros counted) the
first RTL gave a partition of about 1.57 mm2 at 8 lanes and a die of about
7.5 mm2, over the 7 mm2 allocation. Even 3 lanes left the die near 7 mm2,
so the fixed part had to shrink before the lane count could be chosen.

Fix
---

The cancel unit now forms the four gain products with one multiplier, since
hydrophone B's gain is needed only in the second half of the pass. The
metric unit forms each magnitude with one squarer over two cycles, within the
loop budget. Registers that held copies of values kept elsewhere were
removed. Behaviour at the ports is unchanged and the partition's smoke test
stayed bit-exact at 3, 4, 5 and 8 lanes.

.. list-table::
   :header-rows: 1

   * - Partition RTL
     - LANES
     - Cells
     - Registers
     - Area (um2)
   * - reduced
     - 8
     - 24,545
     - 2,329
     - 781,856
   * - reduced
     - 4
     - 18,610
     - 2,202
     - 719,747
   * - reduced
     - 3
     - 17,740
     - 2,191
     - 710,058

Decision
--------

With the reduced RTL, 8 lanes come nearest the specification's 25,000 cells
for a partition, and they keep a search and four cancellations in every
sample period. ``LANES`` stays at 8.
