=================================================
R07 Band arrangements at the 62% outline
=================================================

The outline was derived again with the growth that the final layouts of run r06 measured (1.21 in the
partition, 1.40 at the top), with the partition's height rounded to the nearest row and without
growing the die for the context stack. The die becomes 3,180.48 x 2,120.58 um (6,744,462 um2, 1.500:1),
the partition 1,558.08 x 876.96 um (1,366,374 um2) and the band 356.58 um, against 390.60 um in r06.
Both die areas are within the limits of the specification (6,750,000 and 1,370,000 um2). The stack of
four context macros (4 x 64.36 um) leaves 99.14 um of the band's height for its channels and gaps.

In run r04, at a 341.5 um band with 30.2 um channels, global routing overflowed at the stack's west
end, where the west ports' wires (AHB, TAP, samples, scan) meet the channels' own nets. The
arrangements below were each taken through placement, the clock tree and global routing of the
top, with the partition of this outline, and judged on the global router's report of gcell edges over
their adjusted capacity, the overflow that remained after repair, and the setup slack after repair at
global route. All runs used the flow of commit 463cef7 or the change stated, at eight threads.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 15 15

   * - Arrangement
     - Channels (um)
     - Global route after repair
     - Setup / hold (ns)
     - Detailed route
   * - B0: the r06 stack at the band's west end (x 40), no corridor
     - 48.06
     - overflow: 16 gcell edges with more wires than free tracks, all in the west margin beside the
       north-west partition, near (28.8, 1,252.8); 1,277 edges over the adjusted capacity
     - +0.036 / +0.093
     - not run
   * - A1: stack east of a 150 um corridor, cells allowed in it, macros snapped to rows
     - 41.5, 41.4
     - no overflow; 2,013 edges over the adjusted capacity by 3,328 tracks, most inside the channels'
       west halves
     - +0.944 / +0.098
     - not run
   * - A2: as A1 with a 100 um corridor kept free of cells
     - 41.5, 41.4
     - overflow: 267 nets across 76 tracks in the west margin beside the north-west partition
       (GRT-1285), where the ports' logic went
     - not reached
     - not reached
   * - A3: as A2 with the west margin also kept free of cells, except the clock entry
     - 41.5, 41.4
     - no overflow; 1,511 edges over the adjusted capacity by 2,158 tracks
     - +0.338 / +0.099
     - clean, +0.108 / +0.075 after the ECO
   * - A48: as A3, with a micron between the pairs and from the partitions
     - 48.06
     - no overflow; 1,229 edges over the adjusted capacity by 1,647 tracks
     - +0.695 / +0.100
     - clean, +0.414 / +0.079
   * - A: as A3, with the r06 gaps of 5.04 um to the partitions and 11.24 um between the pairs (taken)
     - 38.90
     - no overflow; 1,253 edges over the adjusted capacity by 1,716 tracks
     - +0.677 / +0.099
     - clean, +0.454 / +0.082
   * - B1: stack at x 40, west ports on Metal5 over the context macros between the macro grid's straps,
       logic east of the stack, west margin free of cells
     - 48.06
     - no overflow; 1,862 edges over the adjusted capacity by 2,851 tracks, most at the centre of the
       band (x 1,700 to 1,800) and at the channels' east ends
     - +0.440 / +0.095
     - not run

The arrangements differ in where the west ports' wires turn east. Without a corridor (B0) they
spread over the band's height in the 30 um west margin, which overflowed. A corridor with cells in it
(A1) drew 1,762 cells of the port logic and 193 of the context engine into it, so that the context
nets ran west and the channels were loaded from both ends. A corridor kept free of cells (A2) moved
that logic into the west margin beside the partitions instead, where 267 nets had to run north and
south over 76 tracks. With both kept free (A3, A48, A), the port logic stands east of the stack and
only wires cross it, in the channels and on Metal5 over the macros. Gaps of a micron gave channels of
48.06 um, but failed the sign-off DRC (below), so A keeps the gaps of run r06. B1 keeps the channels to the macros' own
nets by bringing the west ports in on Metal5 straight over the macros, but its port logic then stands
in the centre of the band with the metric sum, and it routes with more edges over capacity and
0.26 ns less setup slack than A. A was taken.

.. figure:: figures/r07_congestion_b0_r06_stack.png

   B0: gcell edges over their adjusted capacity in the band (yellow up to two tracks, orange up to
   five, red above), macros and partitions in blue. Drawn by ``flow/common/congestion_map.py``.

.. figure:: figures/r07_congestion_a_corridor.png

   A48, the corridor arrangement with 48.06 um channels; A differs only in its gaps.

.. figure:: figures/r07_congestion_b_metal5_ports.png

   B1, west ports on Metal5 over the stack.

.. figure:: figures/r07_band_a_corridor.png

   A48, placed band: the corridor and the west margin without cells, the context stack, the centre
   logic and the queue macros at the east end. Drawn by ``flow/common/picture.tcl``.

The partition on this outline met setup by only +0.001 ns after the ECO with the earlier margins.
Its detailed routing at the sign-off RC corner read 0.24 ns worse than global routing, so the setup
margin at global route rose from 0.1 to 0.25 ns and the ECO's from 0.03 to 0.06 ns: the partition
then ended at +0.080 / +0.093 ns. One run of the top with these margins left one Metal4 spacing
violation at a pin of ``u_part2``. The ECO now also removes and reroutes the wires of the nets that
the router reports with a violation, and that run ended clean.

A trial sign-off of A48 (flow of commit 463cef7, from a clean clone) ended with the partition OPEN on
its mutant score and FAIL on ``record`` only (the figures moved from r06: wire length 2.5% shorter),
setup +0.121 ns and hold +0.086 ns. The top failed ``drc``: the kit's rule NW.b1, PWell under 1.8 um
between NWells of different nets, at 1,292 places in five rows along the back edges of the four
context macros, where they stood a micron from each other and from the partitions:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1507 s
           fail rule/NW.b1: 260 of '5.1.NW.b1 : Min. PWell width between NWell regions (different
           net) is 1.8 um' at (884.18, 1065.32) in morwell_det, ... and 257 more

Its other checks passed (setup +0.468 ns, hold +0.078 ns, 80.78 mW, both die-area goals), apart from
``levels`` and ``record``. The r06 layout, with 5.04 um to the partitions and 11.24 um between the
pairs, had passed that rule, so A takes those gaps back and its channels become 38.90 um. Its flat
timing on A48 was +0.080 / +0.069 ns, insertion 2.553 ns and skew 0.314 ns (``make check-flat``).
