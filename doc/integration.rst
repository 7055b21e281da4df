=============================
Morwell-DET Integration Notes
=============================

Morwell-DET is delivered to the gateway SoC as one hard block with its own
power grid and clock tree. The block is the top level ``morwell_det`` with
four placed copies of the hardened partition ``corr_partition`` inside it.
Its outline, pin sides and supply taps follow the floorplan of the
Morwell-DET Specification, section Floorplan. The ports and registers are
specified in the Morwell-DET Interface, and power and IR drop are reported in
the Morwell-DET Power and IR Report.

This is release 4.0, a revision of every layer at both levels that runs the
core clock at 144 MHz, with a 128 MHz grade timed on the same layout (the
Morwell-DET Specification, section Release 4.0). It keeps the outline, the
pins and the places of the partitions of releases 1.1 to 3.0 by design
(section Release 4.0 for the comparison of the LEFs). The sizes and pins
below are read from the hand-off views of run r14.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Level
     - Size (um), run r14
     - Pins in the LEF, run r14
   * - ``morwell_det``
     - 3,180.48 x 2,120.58
     - 241 signal pins, 175 on the west edge and 66 (the report port) on the
       east edge, on Metal3 and Metal5. Six supply taps per rail on
       TopMetal1.
   * - ``corr_partition``
     - 1,558.08 x 876.96
     - 284 signal pins on the south edge as drawn (R0), on Metal2 and
       Metal4. 21 TopMetal1 supply stripes per rail.


Release 4.0
===========

Release 4.0 is one layout for two grades of the core clock. The chip supplies
the clocks below for the grade that it runs. ``hclk``, ``tck`` and the shift
clock are those of release 3.0, and so is every port budget given in ns
(section Port timing).

.. list-table:: Clocks that the chip supplies, by grade
   :header-rows: 1
   :widths: 28 36 36

   * - Clock
     - 144 MHz grade
     - 128 MHz grade
   * - ``clk``
     - 144 MHz (6.9444 ns)
     - 128 MHz (7.8125 ns)
   * - ``hclk``
     - 50 MHz (20 ns)
     - 50 MHz (20 ns)
   * - ``tck``
     - 20 MHz (50 ns)
     - 20 MHz (50 ns)
   * - Every clock in scan shift
     - 25 MHz (40 ns)
     - 25 MHz (40 ns)
   * - Setup uncertainty of ``clk``
     - 0.234375 ns
     - 0.234375 ns
   * - Constraints
     - The project's constraints as they stand, and the SDC views of the
       hand-off
     - The project's constraints with ``CLK_GRADE=128``. The hand-off holds
       no SDC view of this grade.
   * - Worst setup slack at the slow corner, ``func`` and ``bist``, run r14
     - Partition +0.192 ns, top +0.188 ns (sign-off command) and flat
       +0.151 ns (``make check-flat``)
     - Partition +1.015 ns, top +1.062 ns and flat +1.019 ns (``make
       check-grade-128``)
   * - The same with the fill's capacitance, run r16 (as run r14)
     - Partition +0.054 ns, top +0.168 ns and flat +0.054 ns (``make
       check-fill-timing``)
     - Partition +0.922 ns, top +1.036 ns and flat +0.922 ns (``make
       check-grade-128-fill``)
   * - Worst hold slack at the fast corner, run r14
     - Partition +0.149 ns, top +0.145 ns (sign-off command) and flat
       +0.120 ns (``make check-flat``)
     - Partition +0.150 ns, top +0.154 ns and flat +0.120 ns (``make
       check-grade-128``)

The setup uncertainty of ``clk`` is 3% of the 128 MHz period at both grades,
because 3% of 6.9444 ns would fall below the least uncertainty that the
specification allows. The Liberty views are written with the 144 MHz
constraints. Their minimum period of ``clk`` at the slow corner is 6.750 ns
for ``morwell_det`` and 6.810 ns for ``corr_partition`` in run r14 (7.261 and
7.607 ns in run r13), within the periods of both grades.

The chip sees these differences from release 3.0:

- Every mask is new at both levels. The partition's RTL changed for 144 MHz
  (the Morwell-DET Specification, section Release 4.0, gives each path and its
  change). Each partition macro now takes its clock from higher in the
  partition's tree and leads its read registers by 0.845 to 0.871 ns, where
  release 3.0's led by 0.406 to 0.668 ns (``reports/final_macros.rpt`` of runs
  r14 and r13). The partition's GDS, LEF and every other hand-off view are
  therefore new, and so is its layout inside the top's GDS. The top is placed
  and routed anew, with read gates in its context and queue wrappers and
  enable registers beside the core gate and the root gates. The fill of both
  levels is drawn anew.
- The ID register reads 0x4D440400 (major release 4, metal revision 0), where
  release 3.0 read 0x4D440300, so that software can tell the releases apart.
  Software sees no other difference (the Morwell-DET Interface). Every wait
  that the interface gives in ``clk`` cycles takes 8/9 of its 128 MHz time in
  the 144 MHz grade, so the wait limit of 16,383 cycles takes 113.8 us at 144
  MHz against 128.0 us at 128 MHz. The TAP's IDCODE stays 0x04D44001, as the
  gate-level BIST runs of r13 and r14 read it.
- The mean clock arrivals in the arrival views change, because the clock trees
  of both levels are built anew on new placements. At the slow corner the
  top's ``clk`` arrives at 3.047 ns against 3.087 ns, ``hclk`` at 1.069 ns
  against 0.961 ns and ``tck`` at 1.025 ns against 1.027 ns (runs r14 and
  r13). The partition's registers arrive at 1.360 ns against 1.273 ns. Its
  macros' clock feeds now leave its tree higher up, which loads the nets above
  the gates and delays the registers below them (the Morwell-DET
  Specification, section Clock gates of the top). The port budgets count from
  these arrivals (section Port timing). The flat insertion delay of ``clk`` is
  at most 3.131 ns against 3.159 ns, and its skew over every flip-flop 0.453
  ns against 0.378 ns, within the limits of 5.1 and 0.7 ns (``make
  check-flat``). The skew grows because the partitions' earliest flip-flops
  now arrive at 2.678 ns against 2.781 ns, while the latest, at the top,
  arrive at 3.131 ns against 3.159 ns.
- The Liberty, SPEF, netlist, SDC and arrival views of both levels are new,
  since both layouts are new. The port declarations of both netlists are those
  of release 3.0. The SDC views give ``clk`` 6.9444 ns in ``func`` and
  ``bist``, so the shares of its period scale with it: the test budget of 25%
  of the period is 1.736 ns (1.953 ns in release 3.0), the crossings between
  ``clk`` and the other clocks and the release of ``rst_n`` are bounded to
  6.9444 ns, and the partition's boundary budget of 35% of the period is 2.431
  ns (2.734 ns in release 3.0). The partition's 130 metric outputs also carry
  a minimum output delay of -0.2 ns in ``func`` and ``bist``, so that the
  top's sum registers need no hold buffers (the Morwell-DET Specification,
  section Release 4.0). The ``shift`` views differ from release 3.0's only in
  the register whose clock pin each port budget names (``-reference_pin``).
- The top's LEF keeps the size (3,180.48 x 2,120.58 um), the 243 pins in their
  order, their directions and uses and every rectangle of their ports, the six
  supply taps per rail included. Of its 240 pins with antenna figures, 239
  have new ones, and its obstructions differ (3,051 rectangles against 3,306),
  because both follow the wiring inside the top, which is new. The partition's
  LEF keeps its size (1,558.08 x 876.96 um), its 286 pins in their order,
  their directions and uses and every rectangle of their ports, its 21 supply
  stripes per rail included. Of its 283 pins with antenna figures, 242 have
  new ones, and its obstructions differ (4,041 rectangles against 4,330), for
  the same reason. The comparison is of the hand-off views of run r14 against
  those of run r13, by a script that compares the LEFs pin by pin and is not
  kept in the project.
- The top carries 34 spare clusters where release 3.0 had 30, and each
  partition 33 where it had 32, because the clusters follow the placement of
  each level's registers, which is new at both levels (section Spare cells).
  No spare cell is in use. The top's spare check has two open misses, which
  section Spare cells gives.
- The partition's four scan chains hold 591 flip-flops each, where release
  3.0's held 582 and 583, because the partition's RTL now registers the
  one-hot operand selects of its magnitude units, the cancel unit's one-hot
  scale select and a first-tap flag in each lane (2,364 flip-flops against
  2,330). The top's two ``clk`` chains hold 1,591 and 1,592 flip-flops, where
  release 3.0's held 1,588 each, because of the enable registers of the core
  gate, the datapath's root gate and the four partitions' root gates and the
  core gate's reset register ``gate_rst_n`` (section Scan and BIST).
- The block draws more power at 144 MHz, since the core's clock edges come 9/8
  as often (table below, release 4.0 at 144 MHz against release 3.0 at 128
  MHz, in the same method and windows of the sustained run). The memories'
  accesses per cycle are unchanged, so their power rises by 12.5%. With the
  memories from their accesses, full-load power is 14.7% and search-only power
  15.1% above release 3.0's. Standard-cell power at idle is 25.9% above
  release 3.0's, beyond the release's design target of 18%. The enable and
  reset registers beside the core gate and the root gates run on the ungated
  clock, so 25 buffers of the ``clk`` trunk serve ungated registers alone,
  against 8 in release 3.0, and at idle they draw 0.334 mW against 0.128 mW
  (``make power-split``, ``build/power/idle_split.txt`` of runs r14 and r13).
  Power at the 128 MHz grade on this layout was not measured.

.. list-table:: Power of the block (mW), typical corner, activity of the sustained run (``make check-power-ratios``)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Window
     - Standard cells, release 3.0 (run r13, 128 MHz)
     - Standard cells, release 4.0 (run r14, 144 MHz)
     - Memories from their accesses, release 3.0
     - Memories from their accesses, release 4.0
     - Total, release 3.0
     - Total, release 4.0
   * - Full load
     - 55.495
     - 64.612
     - 45.914
     - 51.652
     - 101.408
     - 116.265
   * - Search-only
     - 11.528
     - 13.450
     - 6.886
     - 7.746
     - 18.414
     - 21.196
   * - Idle
     - 0.688
     - 0.866
     - 0.005
     - 0.005
     - 0.693
     - 0.871

Idle standard-cell power is 1.34% of full load and search-only total power
18.23%, against the limits of 15% and 35%. The memories as the timer counts
them draw 16.652, 0.326 and 0.005 mW in run r14 (14.804, 0.292 and 0.005 mW in
run r13). At 1.25 times full load with the memories' accessed power, the
static IR drop of both levels together is estimated at 0.995% on ``VDD`` and
0.991% on ``VSS``, against 0.881% and 0.842% in run r13 and the limit of 2%
(``make power-ir-accessed``). The sign-off command's own drops, scaled by
1.25, sum to 0.715% and 0.712% (``make check-flat``).

The outline and the pins are frozen at their places of release 1.1, and the
partitions stand where they stood, so the block fits the same place in the
chip. Every other behaviour at the ports is that of release 3.0.


Earlier releases
================

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Release
     - ID
     - Change
   * - 1.0
     - 0x4D440100
     - First release
   * - 1.1
     - 0x4D440100
     - Every layer, on the RTL of release 1.0, with spare cells and fill at
       both levels
   * - 1.2
     - 0x4D440101
     - In metal alone, on seven spare cells of release 1.1. A transfer that
       follows a release of ``hresetn`` alone ends with its own result
       whatever state the core holds. Metal1, Via1, Metal2, Via2 and Metal3
       changed, with their fill.
   * - 1.3
     - 0x4D440102
     - In metal alone, on four more spare cells. The resets may be released
       in any order or together, a transfer within three ``hclk`` edges
       after the release of ``hresetn`` alone may end with ERROR, and a BIST
       request that ``rst_n`` meets in its handshake is dropped with refused
       clear. The same five masks changed against release 1.2, with new fill on
       Metal2 and Metal3.
   * - 2.0
     - 0x4D440200
     - Every layer, from one RTL that holds the changes of releases 1.2 and
       1.3, with a new read path in the partition (section Release 2.0)
   * - 3.0
     - 0x4D440300
     - Every layer of the top, with the core gate, unit gates and load gates
       that lower the power at idle and in search-only traffic (section
       Release 3.0)

Releases 1.2 and 1.3 kept the LEF of release 1.1 byte for byte (runs r09 to
r11).

Release 3.0
-----------

The chip sees these differences from release 2.0:

- Every mask is new, because the top is placed and routed anew. Release 3.0
  adds a core gate above the root gates of the partitions and the datapath,
  five unit gates below it and three load gates each in ``hclk`` and ``tck``
  (the Morwell-DET Specification, section Clock gates of the top), so that at
  idle the core's tree stops at the core gate. The partition's RTL does not
  change, so its GDS, its LEF and each of its other hand-off views are those
  of release 2.0 byte for byte.
- The ID register reads 0x4D440300 (major release 3, metal revision 0),
  where release 2.0 read 0x4D440200, so that software can tell the releases
  apart.
- A core that has not been reset since power-up ends a context, replica or
  ``RECIP`` access that no unit inside answers with ERROR after 16,383
  ``clk`` cycles (about 128 us), where release 2.0 could hold the transfer
  until ``rst_n``. The register file now decodes its requests from its
  access state and bounds its wait, so that no power-up state can hold the
  bus. After a core reset the limit is never reached, and software sees no
  other difference (the Morwell-DET Interface, section Transfers).
- The mean clock arrival at the top's registers is later, because most of
  them now sit below one or two more gates. At the slow corner ``clk``
  arrives at 3.087 ns against 2.530 ns, ``hclk`` at 0.961 ns against 0.850
  ns and ``tck`` at 1.027 ns against 0.945 ns. The port budgets count from
  these arrivals, which the arrival views carry (section Port timing). The
  flat insertion delay of ``clk`` rises from 2.605 to 3.159 ns and its skew
  from 0.320 to 0.378 ns, within the limits of 5.1 and 0.7 ns.
- The Liberty, SPEF and netlist views of the top are new, since its layout is
  new. The ports, the port budgets and the project's constraints are those of
  release 2.0. The SDC views differ from release 2.0's only in the register
  whose clock pin each port budget names (``-reference_pin``, section
  Hand-off views).
- The top's LEF keeps the size, the 243 pins in their order, their directions
  and every rectangle of their ports. Its antenna figures and its
  obstructions differ, because they follow the wiring inside the top. The
  comparison is of the hand-off views of run r13 against those of run r12.
- The standard cells draw less power at idle and in search-only traffic,
  which is the aim of the release. Memory power is now counted from the
  macros' accesses in the sustained run, because the timer takes each
  macro's enable as independent of its clock and undercounts it. At 1.25
  times full load with this memory power, the static IR drop of both levels
  together is estimated at 0.88% on ``VDD`` and 0.84% on ``VSS``, against the
  limit of 2% (the Morwell-DET Specification, section Verification, gives
  the method).
- The top carries 30 spare clusters, where release 2.0 had 32, because the
  clusters follow the placement of the top's registers, which is new (section
  Spare cells). No spare cell is in use.
- The top's two ``clk`` scan chains hold 1,588 flip-flops each, where release
  2.0's held 1,577, because the register file's wait counter and the enables
  of the new gates add flip-flops in ``clk`` (section Scan and BIST).

.. list-table:: Power of the block (mW), typical corner, activity of the sustained run (``make check-power-ratios``)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Window
     - Standard cells, release 2.0 (run r12)
     - Standard cells, release 3.0 (run r13)
     - Memories as the timer counts them, both releases
     - Memories from their accesses, both releases
   * - Full load
     - 58.148
     - 55.495
     - 14.804
     - 45.914
   * - Search-only
     - 14.598
     - 11.528
     - 0.292
     - 6.886
   * - Idle
     - 3.862
     - 0.688
     - 0.005
     - 0.005

The memories' accesses are the same in both releases, and counting them on
run r12's netlists and activity gives release 2.0 the same memory power.
With the memories from their accesses the block draws 101.408 mW at full
load, 18.414 mW in search-only traffic and 0.693 mW at idle, against
104.062, 21.484 and 3.867 mW in release 2.0.

The outline and the pins are frozen at their places of release 1.1, and the
partitions stand where they stood, so the block fits the same place in the
chip. Every other behaviour at the ports is that of release 2.0.

Release 2.0
-----------

The chip sees these differences between release 2.0 and release 1.3:

- Every mask is new. Release 2.0 is placed and routed anew from an RTL that
  holds the changes of releases 1.2 and 1.3, which those releases made in
  metal alone, and a new read path in the partition.
- The ID register reads 0x4D440200 (major release 2, metal revision 0),
  where release 1.3 read 0x4D440102, so that software can tell the releases
  apart.
- The Liberty, SPEF and netlist views are new, since the layout is new. The
  ports, the port budgets and the project's constraints are those of release
  1.3. The SDC and arrival views are written again from the new layout, so
  the register whose clock pin a port budget names (``-reference_pin``, section
  Hand-off views) and the mean clock arrivals can differ.
- No spare cell is in use (section Spare cells), since the changes that used
  eleven of them in release 1.3 are now in the RTL.
- The top's LEF keeps the size, every pin's layer and rectangles and the
  pin order of release 1.3. Its antenna figures (``ANTENNAPARTIALMETALAREA``,
  ``ANTENNAMAXAREACAR`` and the like) and its obstructions differ, because
  they follow the wiring inside the block. The same holds for the
  partition's LEF inside the hand-off. The comparison is of the hand-off
  views of run r12 against those of run r11.

Every other behaviour at the ports of release 2.0 is that of release 1.3.
The ``hclk`` copy of the core's busy state reads the core as busy after
``hresetn``, where release 1.3 read it as free, but in those ``hclk`` edges
the bridge already answered ERROR on the copy of the core's reset state, so
no transfer ends differently (the Morwell-DET Design Review, section Release
2.0, case E16). The read path of the partition's macros changes their timing
inside the block and nothing at its ports.


Ports and edges
===============

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Interface
     - Edge
     - Neighbour and notes
   * - ``clk``, ``rst_n``
     - west, at the south-west corner
     - SoC clock generator and core reset
   * - Samples
     - west
     - The decimator, which sits next to the block
   * - Reports
     - east
     - The demodulator, across the die. ``rpt_data`` leaves from the output
       register at the east edge.
   * - AHB-Lite slave
     - west
     - The SoC fabric
   * - TAP
     - west
     - The SoC's test access chain
   * - Test
     - west
     - Scan controller
   * - Supply
     - north and south
     - SoC ring, six taps per rail


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Clock
     - Source
     - Notes
   * - ``clk``
     - SoC clock generator
     - Runs at 144 MHz, or at 128 MHz in the 128 MHz grade (section Release
       4.0). Enters at the south-west corner and drives a tree with the core
       gate where it enters the band and the root gates below it near the
       die's centre. Neighbours are balanced against the insertion delay
       limit of the Morwell-DET Specification, section Power and clock.
   * - ``hclk``
     - Fabric clock
     - Serves only the AHB half of the bridge, with three load gates.
   * - ``tck``
     - SoC test clock
     - Serves only the TAP, with three load gates. ``tdo`` changes on the
       falling edge.

Below the core gate hang the root gates of the four partitions and the top's
datapath and the five unit gates of the top (scheduler, register file, report
queue, BIST controller and the ``clk`` half of the bridge). At idle every gate
is closed. Only the synchronizers, the registers that take a port event at its
own edge (the sample input, the bridge's transfer state and response and the
TAP controller) and the registers beside the core gate and the root gates that
drive their enables and the core gate's reset term run on the ungated clocks
(the Morwell-DET Specification, section Clock gates of the top). In run r14
the flat insertion delay of ``clk`` at the slow corner is at most 3.131 ns and
its skew 0.453 ns, against the limits of 5.1 and 0.7 ns.

The three clocks are asynchronous to each other, and the block synchronizes
every crossing itself. Their frequencies are given in the Morwell-DET
Specification, section Clocks, resets and modes. In scan shift the SoC
drives every clock at the shift rate given there.


Resets
======

``rst_n``, ``hresetn`` and ``trst_n`` are asynchronous and active low, and
they may be asserted and released in any order, or together, at any phase
of one clock against another, as in release 1.3. The bridge and the TAP read
the core as down from their own reset until its state has crossed, so no
transfer and no BIST request reaches the core while it is in reset (the
Morwell-DET Specification, section Clocks, resets and modes). Releases 1.0 to
1.2 needed ``rst_n`` and ``hresetn`` released at least seven ``hclk`` cycles
apart. Each must be held low for at least the minimum length given in the
Morwell-DET Specification, and all
three clocks must run while any of them is low. The block synchronizes the
release of ``rst_n`` itself. ``hresetn`` is expected to be released
synchronously to ``hclk``, as AHB requires.

Where ``tck`` is stopped while no tester is connected, ``trst_n`` must be
held low whenever ``rst_n`` is, because the TAP half of the BIST handshake
can only clear with ``tck`` running. Tying ``trst_n`` to the power-on reset
serves this. At power-up all three resets are asserted together and released
as above. Until ``rst_n`` has been asserted once after power-up, a context,
replica or ``RECIP`` access can end with ERROR after 16,383 ``clk`` cycles
(the Morwell-DET Interface, section Transfers). A core that has been reset
never reaches that limit.

After ``rst_n`` is released the block clears its history on its own and then
waits for software, which loads it as given in the Morwell-DET Interface,
section Start-up. The same load follows every memory BIST.


Supply
======

The block has one supply, ``VDD`` and ``VSS``. Supply enters at six taps per
rail, three on the north edge and three on the south edge. Each tap is the
end of one of the top's TopMetal1 straps, 10 um long, on the strap nearest a
sixth, a half and five sixths of the block's width, as the top's power grid
script places them. TopMetal2 is used for power only, as horizontal stripes
over the whole block, and the SoC routes no signal over the block on
TopMetal2 (the LEF obstructs that layer over the block).

.. list-table:: Supply taps, from the top's LEF of run r14 (um)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - West tap, x
     - Middle tap, x
     - East tap, x
   * - ``VDD``
     - 535.92 to 539.92
     - 1,594.32 to 1,598.32
     - 2,652.72 to 2,656.72
   * - ``VSS``
     - 543.92 to 547.92
     - 1,602.32 to 1,606.32
     - 2,660.72 to 2,664.72

Every tap lies at y 0 to 10 on the south edge and at y 2,110.58 to 2,120.58
on the north edge. The static IR-drop limit of the block covers its own grid
from the taps inward. The SoC ring must add its own drop within the SoC's
budget. The grid of both levels is described in the Morwell-DET Power and IR
Report, section Power grid.


Scan and BIST
=============

Scan is full, with 20 chains numbered as in the Morwell-DET Specification,
section Scan. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.
``test_mode`` is held at 1 through scan test and at 0 otherwise, and
``scan_en`` is 1 only during shift. ``test_mode`` bypasses the reset
synchronizers, so in scan test the three reset ports drive the flip-flops'
resets directly. Every clock shifts at the shift rate, and each chain stays
in one clock domain.

.. list-table:: Chains of the final netlists, run r14 (gate-level scan shift runs)
   :header-rows: 1
   :widths: 24 26 50

   * - Chains
     - Clock
     - Flip-flops
   * - 0 to 15
     - ``clk``
     - 591 each (partition p holds chains 4p to 4p + 3)
   * - 16, 17
     - ``clk``
     - 1,591 and 1,592
   * - 18
     - ``hclk``
     - 91
   * - 19
     - ``tck``
     - 75

The longest chain takes 1,592 shift cycles to load, 63.7 us at the shift rate.

Memory BIST is run through the TAP, which answers IDCODE and BYPASS and can
join the SoC's test access chain. The instructions and the test sequence are
given in the Morwell-DET Interface, sections Test access port and Memory
BIST. The BIST runs at the core clock rate in functional configuration, with
``test_mode`` and ``scan_en`` at 0 and all three clocks running, and ends
with a core reset.


Spare cells
===========

Both levels carry clusters of spare cells for changes made in metal alone.
The mix of a cluster, the reasons for it and the rules of their placement are
given in the Morwell-DET Specification, section Engineering changes.

.. list-table:: Spare cells of the final layouts, run r14
   :header-rows: 1
   :widths: 40 30 30

   * - Cell
     - ``corr_partition`` (each copy)
     - ``morwell_det`` (own)
   * - Clusters
     - 33
     - 34
   * - ``sg13g2_inv_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 66 each
     - 68 each
   * - ``sg13g2_inv_4``, ``sg13g2_buf_1``, ``sg13g2_buf_4``,
       ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``,
       ``sg13g2_mux2_1``
     - 33 each
     - 34 each
   * - ``sg13g2_sdfrbp_1`` (scan flip-flop with reset)
     - 33
     - 34
   * - ``sg13g2_slgcp_1`` (clock gate with test enable)
     - 33
     - 34
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 165, 33
     - 170, 34
   * - Spare cell area
     - 9,879 um2, 2.38% of the cell area
     - 10,179 um2, 2.52% of the cell area

Every spare cell is named ``spare_NN_KIND_I`` after its cluster ``NN``, its
cell without the library prefix and its index in the cluster (for example
``spare_07_nand2_1_0``), and its inputs are on the nets ``spare_NN_low_J``
of the cluster's tie-low cells. ``make check-spares-LEVEL`` writes the centre
of every cluster to ``build/LEVEL/reports/spare_clusters.csv`` (partition
coordinates as drawn, R0), and ``doc/spares/corr_partition.csv`` and
``doc/spares/morwell_det.csv`` keep the copies of run r14. In the partition
of run r14 every register lies within 150 um of a cluster's centre (130.7 um
at most), and every spare cell within 80 um of its cluster's centre (47.8 um
at most). The top has 34 clusters where release 3.0 had 30, and the
partition 33 where it had 32, because the layout places them from each
level's registers, whose placement is new at both levels.

The top does not meet these two limits. Its spare check has two open misses
in run r14, and both stand in ``signoff/pending``:

.. list-table:: Open misses of the top's spare check, run r14
   :header-rows: 1
   :widths: 52 16 16 16

   * - Miss
     - Figure
     - Limit
     - Place (um)
   * - Distance of the farthest cell of cluster ``spare_01`` from the
       cluster's centre
     - 187.4 um
     - 80 um
     - centre at (739.4, 968.8)
   * - Distance of the TAP's ``tdo`` register (``u_tap.tdo``) from the
       nearest cluster's centre
     - 300.7 um
     - 150 um
     - register at (430.1, 963.9)

Both misses have one cause. Global placement left the ``tdo`` register over
the partition ``u_part2``, a cluster was sited there, and legalization moved
both into the channel between context macros 0 and 1, which is kept for
wires and has no room for a compact cluster. Two attempts to keep clusters
and registers out of the context channels moved the fault to the channel
between context macros 2 and 3 (spread 343.1 um, run r14e) and were not
kept. A change in metal at the ``tdo`` register must therefore take a spare
cell about 110 um away or more, and a change that uses ``spare_01`` must wire
to cells up to 187.4 um from its centre. Every other cluster of the top keeps
its cells within 80 um of its centre (65.3 um at most), and every other
register of the top lies within 150 um of a cluster's centre. In run r14
the check failed on these two misses. The check as it stands prints a miss
that ``signoff/pending`` lists as open and still fails on any other.

No spare cell is in use in release 4.0 at either level, and ``make
check-spares-LEVEL`` fails if one is. Releases 1.2 and 1.3 used eleven of the
top's spare cells for their changes in metal, and
``doc/spares/morwell_det_mr2_used.csv`` keeps release 1.3's list as its
record. Their changes are in the RTL from release 2.0 on. The first change in
metal of release 4.0 will be metal revision 1 (ID 0x4D440401).

A change in metal cuts a spare input off its tie net and wires it to its new
signal, and takes the spare output to its loads. The spare flip-flop and
clock gate are clocked from the nearest leaf net of their clock's tree, and
the flip-flop's ``RESET_B`` goes to the level's reset net. Spare flip-flops
are not on the scan chains. The spare cells, their ties and their tie nets are
in the netlist view, the LEF and the SPEF, and their leakage is in the power
figures.


Fill
====

The GDS of each level holds its fill, on the kit's filler purpose, in the
level's own top cell. The partition fills Activ and Metal1 to Metal5 inside
its outline, and the top fills Activ and Metal1 to Metal5 outside the
partitions and TopMetal1 and TopMetal2 over the whole die, partitions
included. The chip's fill step must leave the block's area alone. Fill keeps
1.0 um from every other shape of its layer on Metal1, Metal4 and Metal5,
0.6 um on Metal2 and Metal3 and 4.9 um on TopMetal1 and TopMetal2, and the
same distances inside the block's edge, so shapes of the SoC placed outside
the outline keep the kit's spacing to the block's fill. Inside each
partition, fill on Metal1 to Metal5 keeps a further 3.0 um from the
partition's outline: the top routes to the partition's pins in that strip,
and its floorplan blocks its own wires on those layers only 3.0 um inside
a partition.

Release 4.0's fill is drawn anew at both levels, as every other layer is.
A change in metal alone redoes the fill on Metal1 to Metal3 near its wires
and keeps it box for box on every other layer.

The global densities of run r16 are given below. The partition's own GDS
leaves TopMetal1 and TopMetal2 to the top, so its density is judged at the
top, where the sign-off command runs the kit's density deck (``[decks]
density``).

.. list-table:: Global density (%), run r16
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Layer
     - ``morwell_det`` without fill
     - ``morwell_det``
     - ``corr_partition`` without fill
     - ``corr_partition``
     - Minimum
   * - Activ
     - 34.42
     - 37.34
     - 35.24
     - 36.47
     - 35
   * - GatPoly
     - 21.60
     - 21.60
     - 22.78
     - 22.78
     - 15
   * - Metal1
     - 29.15
     - 36.70
     - 29.25
     - 36.03
     - 35
   * - Metal2
     - 18.17
     - 40.37
     - 18.44
     - 40.38
     - 35
   * - Metal3
     - 22.72
     - 42.47
     - 22.24
     - 43.08
     - 35
   * - Metal4
     - 19.89
     - 39.92
     - 19.92
     - 40.43
     - 35
   * - Metal5
     - 14.59
     - 43.60
     - 13.38
     - 45.05
     - 35
   * - TopMetal1
     - 20.22
     - 41.59
     - 10.70
     - 10.70
     - 25
   * - TopMetal2
     - 33.01
     - 51.05
     - 0.00
     - 0.00
     - 25

The columns with fill are the deck's. The top's come from the sign-off
command's run. The partition's come from the same deck run alone, after the
run, on the partition's hand-off GDS of run r16 (the kit's ``run_drc.py``
with ``--density_only``), which flags TM1.c and TM2.c there because the top
fills those layers. The columns without fill come from the fill stage's summary
(``build/LEVEL/reports/fill.txt``). GatPoly gets no fill, and the
partition's TopMetal1 and TopMetal2 are filled by the top, so those figures
are the deck's in both columns. Every maximum holds (the highest 800 um
window is Metal3 at 55.42% at the top, against 75%). The least dense 800 um
windows with fill, which the deck wants at 25% or more, are these (%, from
the fill stage's summary, which places the windows as the deck does):

.. list-table:: Least dense 800 um window with fill (%), run r16
   :header-rows: 1
   :widths: 28 24 24

   * - Layer
     - ``morwell_det``
     - ``corr_partition``
   * - Activ
     - 34.33
     - 36.34
   * - Metal1
     - 35.91
     - 35.77
   * - Metal2
     - 29.79
     - 30.86
   * - Metal3
     - 31.19
     - 33.92
   * - Metal4
     - 30.50
     - 33.43
   * - Metal5
     - 29.19
     - 37.15
   * - TopMetal1
     - 37.17
     - left to the top
   * - TopMetal2
     - 50.53
     - left to the top

The fill adds capacitance that the SPEF views do not hold. Its effect on
timing is measured by ``make check-fill-timing`` (the Morwell-DET
Specification, section Fill): in run r16, as in run r14, every mode keeps positive setup and
hold slack at both levels and flat with it, at 144 MHz. The fill takes 0.097
ns of setup from the partition and 0.026 ns from the top in ``func`` at the
slow corner (0.107 ns from the top in ``shift``, with 6.9 ns left), and flat
setup falls from 0.151 to 0.054 ns. Hold changes by -0.001 to +0.006 ns at
each level (the top loses 0.001 ns at the fast corner), and flat by +0.003 ns
at the fast corner (0.123 ns left) and -0.029 ns at the slow corner (0.328 ns
left). At 128 MHz the same parasitics leave at least +0.922 ns of setup
(``make check-grade-128-fill``, section Release 4.0). The fill is taken as
grounded metal, the upper bound of its capacitance.


Port timing
===========

Port budgets count from the mean arrival of the port's clock at the block's
registers. Minimum delays are 0 ns. Inputs are driven by ``sg13g2_buf_4``,
and outputs drive 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 13 13 12

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
     - Modes
   * - Samples
     - ``smp_valid``, ``smp_data``, ``smp_ready``
     - ``clk``
     - 3.1 ns
     - 3.1 ns
     - ``func``, ``bist``
   * - Reports
     - ``rpt_ready``, ``rpt_valid``, ``rpt_data``
     - ``clk``
     - 3.9 ns
     - 3.9 ns
     - ``func``, ``bist``
   * - AHB
     - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``, ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - 9 ns
     - 10 ns
     - ``func``, ``bist``
   * - TAP
     - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 20 ns
     - 20 ns
     - ``func``, ``bist``
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - each chain's clock (``test_mode`` and ``scan_en`` with ``clk``)
     - 25% of the period
     - 25% of the period
     - ``func``, ``bist``
   * - Every port
     -
     - the shift clock
     - 25% of the period
     - 25% of the period
     - ``shift``

In ``shift`` the test budget replaces every other budget, so the TAP's 20 ns
budget does not apply there. ``rst_n`` and ``trst_n`` carry no port delay.
Each is bounded to one period of its clock from the port, ``rst_n`` because
its release passes a synchronizer and ``trst_n`` because IEEE 1149.1 releases
it with ``tms`` high.

A Liberty view alone cannot place the budgets' reference, a register inside
the block, so each SDC comes with the mean clock arrival from which its
budgets count. In ``func`` and ``bist`` these are:

.. list-table:: Mean clock arrival at the registers (ns), from the hand-off views of run r14
   :header-rows: 1
   :widths: 28 14 14 14

   * - Level and clock
     - Slow
     - Typical
     - Fast
   * - ``morwell_det``, ``clk``
     - 3.047
     - 1.890
     - 1.225
   * - ``morwell_det``, ``hclk``
     - 1.069
     - 0.668
     - 0.436
   * - ``morwell_det``, ``tck``
     - 1.025
     - 0.640
     - 0.422
   * - ``corr_partition``, ``clk``
     - 1.360
     - 0.854
     - 0.562

Every port of ``corr_partition`` is budgeted against a register of the top
in the band. The top keeps 35% of the clock period for its clock-to-output,
the wire to the partition's port section and its setup, and the partition
keeps 65%, so every partition port has an input and output delay of 2.431 ns
in ``func`` and ``bist`` at 144 MHz (2.734 ns at 128 MHz) and 14 ns in
``shift``. The partition's metric outputs (``met_data``, ``met_quad`` and
``met_valid``) also carry a minimum output delay of -0.2 ns in ``func`` and
``bist``, so the partition holds them 0.2 ns past its clock reference.


Hand-off views
==============

``make handoff`` builds the views of release 4.0 below into
``build/handoff``, both levels from their final layouts, one folder for each
level, and writes the checksum of every file into
``build/handoff/SHA256SUMS``. Each view is rebuilt only when the content of
its inputs changes, and ``make signoff`` builds them before it runs the
sign-off command. The views of an earlier release are built from a checkout
of its own commit.

In the table, ``L`` stands for the level's folder and name, ``morwell_det``
or ``corr_partition`` (for example ``build/handoff/morwell_det/morwell_det.gds``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content and how it is made
   * - ``L/L.gds``
     - The layout. The routed DEF is merged with the kit's cell and memory
       layouts by KLayout (``flow/common/gds.py``), the level's fill is added
       in its top cell (``flow/common/fill.py``, section Fill), and the top's
       layout takes in the partition's, so ``morwell_det.gds`` is complete
       with the fill of both levels. Every pin carries its name as a text on
       its layer's label purpose.
   * - ``L/L.lef``
     - Abstract with the outline, the signal pins, the supply pins and the
       obstructions, written from the final database by
       ``write_abstract_lef``.
   * - ``L/L_slow.lib``, ``L_typ.lib``, ``L_fast.lib``
     - Timing model of the level at the slow (1.08 V, 125 C), typical (1.2
       V, 25 C) and fast (1.32 V, -40 C) corners, written by
       ``write_timing_model`` with the functional constraints and that
       corner's parasitics, one corner per session. With several corners
       loaded, every view would take the slow clock-to-output. The views are
       written without the SDC's port drivers, which the SoC's own cells
       replace. Their early and late clock-to-output times agree within a
       picosecond, so they carry no on-chip variation, and they leave out
       path exceptions with ``-through`` or ``-to``.
   * - ``L/L.v``
     - Verilog netlist of the final layout, after scan stitching, with the
       clock tree, repair buffers, antenna diodes and the spare cells with
       their tie cells, and without filler and tap cells. The top instantiates ``corr_partition`` four times.
   * - ``L/L_slow.spef``, ``L_typ.spef``, ``L_fast.spef``
     - Parasitics of the final layout, extracted with the kit's nominal
       rules and scaled in capacitance by 1.12 (slow), 1.0 (typical) and 0.88
       (fast), the RC corners of the sign-off command
       (``flow/scale_spef.py``).
   * - ``L/L_func.sdc``, ``L_shift.sdc``, ``L_bist.sdc``
     - Constraints of one mode each, in plain SDC. The project's constraints
       are read in a layout session on the final database with every corner's
       parasitics loaded and the mode set, and written out with ``write_sdc``.
       Writing them out resolves the mode switch and the helper that places
       each port budget at the register nearest the mean clock arrival, which
       a copy of the project's file would still need. The port delays
       therefore name that register's clock pin (``-reference_pin``), which
       only a timer with the netlist can resolve. Wildcards are expanded, the
       driving cell is written without a library name, and the comments that
       give each exception's reason are lost. Those reasons stand in the
       project's ``constraints/`` folder. The ``func`` and ``bist`` files are
       equal.
   * - ``L/L_func.arrival``, ``L_shift.arrival``, ``L_bist.arrival``
     - The mean clock arrival at the registers, in ns, one line per clock and
       corner, written in the same session as the SDC.

The views of release 4.0 were written from the final layouts of run r14 (a
clean checkout of commit 7813b96), at the 144 MHz grade. Those of release 3.0
came from run r13 (a clean checkout of commit 2634935), where the partition's
views were byte for byte those of release 2.0. Those of release 2.0 came from
run r12 (a clean checkout of commit fc111fa), those of release 1.3 from run
r11 (a clean checkout of commit 584a3e1), and those of release 1.2 from run
r10. The files are not committed.

View checks
===========

``make check-views`` compares the views in ``build/handoff`` with each other
and with the Morwell-DET Interface, as chip integration reads them.
``VIEWS_DIR`` names another hand-off folder. Every comparison runs, and the
target fails if a view file is missing, differs from its checksum or cannot
be read, or if any comparison finds a difference. An SDC command or option, a
LEF statement, a port declaration, an arrival line or a port table row that
the reader does not know fails it. Reports go to ``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Comparison
     - What is compared
     - What is not compared
   * - LEF against GDS (``checks/views/layout_pins.py``)
     - The top cell's name and outline against the LEF's macro and size.
       Every rectangle of every LEF pin is drawn on its layer's pin and
       drawing purposes, and every signal rectangle holds a text of the pin's
       name on the layer's label purpose. A supply pin needs its name in one
       of its rectangles. No pin label of the GDS is missing from the LEF.
     - Obstructions, antenna figures, vias and shapes below the top cell.
   * - Liberty against SDC (``checks/views/port_timing.py``)
     - For ``func`` and ``bist`` and each corner's view: every port with a
       port delay has a pin of its direction, every input has setup and hold
       arcs and every output late and early clock-to-output arcs from the
       source of the delay's clock, and no arc comes from another clock. Each
       budget is then timed. Data leaves or is captured at the mean clock
       arrival scaled by the SDC's early or late derate, plus the port
       delay, against the view's setup, hold or clock-to-output (the last
       derated) and the SDC's uncertainty. The driving cell's slew and
       delay and the output load come from the SDC, and each clock's
       minimum period in the view must lie within the SDC's period.
     - The ``shift`` mode, since the views hold functional timing.
       ``test_mode`` and ``scan_en`` (constant in these modes), ``htrans[0]``
       (listed as an unread input in the sign-off configuration), and
       ``rst_n`` and ``trst_n``, which have arcs but no port delay. Paths
       inside the block, the exceptions and the view's own tables.
   * - Netlist against the interface (``checks/views/netlist_ports.py``)
     - Every port of the port table of the Morwell-DET Interface (sections
       Top ports and Partition ports) is a port of the final netlist with
       that direction and width, and the netlist has no other port except
       those that the sign-off configuration lists as inserted by the
       layout (the scan ports).
     - Bit order within a vector, port order, supply pins, and whether the
       LEF's pins match the netlist's.

The check passes on the views of run r14, with these smallest margins at
144 MHz:

.. list-table:: Port budget margins (ns), ``make check-views`` on the views of run r14
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Setup, slow
     - Port
     - Hold, fast
     - Port
   * - ``morwell_det``
     - 0.452
     - ``smp_data[13]``
     - 0.173
     - ``scan_in[16]``
   * - ``corr_partition``
     - 0.450
     - ``cxl_scale[1]``
     - 0.159
     - ``bist_start``

The check takes no credit for clock reconvergence. For ``smp_valid`` at the
slow corner of run r06, a timer session on the top's netlist and SPEF with the
same SDC gave a setup slack of 1.139 ns against the check's 1.143 ns. This
comparison was not repeated on later runs. In run r14 the check gives
``smp_valid`` a setup margin of 0.609 ns at 144 MHz (0.860 ns in run r13 at
128 MHz). The check was seen to fail on a copy of the views of run r06 with
one partition pin moved by 10 um in the LEF, one setup arc of the top's slow
view related to ``hclk``, ``haddr`` one bit narrower in the top's netlist, an
SDC command that the reader does not know, one SPEF removed, and an input
delay raised until the budget could not be met.
