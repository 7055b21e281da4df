===============================
Morwell-DET Power and IR Report
===============================

Morwell-DET runs from one supply, ``VDD`` and ``VSS``, at 128 MHz. Its power
comes from four copies of the correlator partition ``corr_partition`` and
from the top level ``morwell_det``, which hold three and six SRAM macros. The
top's core gate sits above the root gates for each partition and for the
top's datapath, and above a gate for each unit of the top whose state holds
while it waits. The sample input's gates hang from the running ``clk``, and
the bridge's and the TAP's data registers have load gates on ``hclk`` and
``tck``. Inside each partition the
clock is gated for every lane, the pass engine, the cancel unit and the
macros' read registers. Every macro's enable is low when it is not accessed.
The power limits and the IR-drop limit are those of the Morwell-DET
Specification, sections Budgets and Power and clock, and its section Clock
gates of the top lists the gates.

Every figure below is of run r13 (release 3.0), read from its outputs in
``build/``, and names the command that made it. Run r13 built a clean
checkout of commit 2634935 from an empty ``build/`` with ``make signoff
SIGNOFF_FLAGS=--record``. ``make power-sta``, ``make power-split`` and ``make
power-split-sta`` ran on the same build afterwards. Release 3.0 is an
all-layer revision that lowers the power at idle and in search-only traffic.
The partition's RTL is that of release 2.0, and the sign-off command's
figures of the partition equal those of run r12.

Release 2.0's figures are the baseline of the release targets. They come from
run r12's netlists, parasitics and activity, analysed by the same scripts, and
OpenSTA's from a second build of commit fc111fa, equal to run r12's layout.
Power is given at the typical corner (1.2 V, 25 C) with the routed parasitics
at nominal resistance and capacitance. A figure marked *estimate* rests on a
partition's abstract, on the macros' power as a timer counts it, or on a
scaling (see Not analysed).


Workloads
=========

The activity comes from one gate-level run of the testbench's sustained
workload (``+test=workload``) on the final netlists of both levels, with the
kit's cell and memory models and no cell delays. Its ``FIGURE`` lines give
three windows of 624.96 us each, about ten sample periods.

.. list-table:: Windows of the gate-level run, run r13 (``make check-power-ratios``)
   :header-rows: 1
   :widths: 16 54 30

   * - Workload
     - Activity
     - Window (ns)
   * - Full load
     - A search and four cancellations in every sample period, every pass
       detecting
     - 329,610 to 954,570
   * - Search-only
     - One set per sample period and no arrival, so one search pass a period
     - 954,570 to 1,579,530
   * - Idle
     - The sample stream stopped, after the passes and the report queue have
       drained
     - 1,579,534 to 2,204,494

In every window the layout tool's timer annotates all 495,044 pins with
activity. The share of net time spent unknown, which the timer counts as
neither level, is 1.77% at full load and 1.49% in the other two windows.


Power of the block
==================

The block's power is analysed flat, with the partitions' netlists inside the
top's and each level's parasitics. Standard cells are the sequential,
combinational and clock groups of the timer's report, and the clock group
holds the clock tree and the clock gates. The memories are counted from their
accesses (section Memory power). The timer's own memory figure is given
beside them, because it undercounts the accesses.

.. list-table:: Power of the whole block (mW), run r13 (``make check-power-ratios``)
   :header-rows: 1
   :widths: 20 18 20 18 24

   * - Workload
     - Standard cells
     - Memories from accesses
     - Total
     - Memories as the timer counts them (estimate)
   * - Full load
     - 55.495
     - 45.914
     - 101.408
     - 14.804
   * - Search-only
     - 11.528
     - 6.886
     - 18.414
     - 0.292
   * - Idle
     - 0.688
     - 0.005
     - 0.693
     - 0.005

With the timer's memory figure the totals are 70.299, 11.820 and 0.693 mW.

.. list-table:: Standard cells of the whole block by group (mW), run r13 (``make check-power-ratios``, the timer's full report)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Workload
     - Sequential
     - Combinational
     - Clock
     - Leakage of the three
   * - Full load
     - 16.868
     - 24.931
     - 13.696
     - 0.027
   * - Search-only
     - 3.410
     - 4.912
     - 3.207
     - 0.027
   * - Idle
     - 0.108
     - 0.016
     - 0.564
     - 0.027

At idle the combinational cells draw only leakage. The clock group, 0.564 mW,
is the clock trunks from the ports down to the core gate, the sample input's
gates and the bus and TAP gates. The sequential group is almost all the clock-pin
power of the 61 flip-flops of the top that stay on the running clocks
(section Power of the top by unit and clock-tree stage).

``make power-sta`` runs the same script in OpenSTA on the same build and
activity.

.. list-table:: Power of the whole block in OpenSTA (mW), run r13 (``make power-sta``)
   :header-rows: 1
   :widths: 20 18 20 18 24

   * - Workload
     - Standard cells
     - Memories from accesses
     - Total
     - Memories as OpenSTA counts them (estimate)
   * - Full load
     - 63.339
     - 45.914
     - 109.253
     - 14.759
   * - Search-only
     - 13.478
     - 6.886
     - 20.364
     - 0.283
   * - Idle
     - 0.788
     - 0.005
     - 0.793
     - 0.005

With OpenSTA's own memory figure the totals are 78.098, 13.760 and 0.793 mW.
OpenSTA's sequential group is 24.657 mW at full load against the layout
tool's 16.868 mW. Its clock group equals the layout tool's within 0.01%
(13.696 mW) and its combinational group lies within 0.3% (24.990 mW), so the
difference lies in the flip-flops' clock-pin power (section Clock-pin internal
power of the flip-flops). Both engines annotate the same 495,044 pins from
the activity file. OpenSTA leaves a further 3,160 pins without activity
(section Pins without activity in OpenSTA) and gives the macros no switching
power, which the layout tool's timer puts at 0.045 mW at full load.


Power of each level
===================

The sign-off command analyses each level on its own over the full-load
window, in OpenSTA. The top's analysis counts each partition as a load of the
partition's own figure, so the top's figures with the partitions are
estimates.

.. list-table:: Power at full load by level (mW), run r13 (``signoff run``, check power; memories from accesses by ``make check-power-ratios``)
   :header-rows: 1
   :widths: 26 10 12 14 12 10 16

   * - Level
     - Clock
     - Sequential
     - Combinational
     - Memories as OpenSTA counts them (estimate)
     - Total
     - Memories from accesses
   * - ``corr_partition``, one copy
     - 2.820
     - 5.471
     - 6.182
     - 3.698
     - 18.171
     - 11.370
   * - ``morwell_det``, own cells and macros
     - 2.257
     - 3.181
     - 0.022
     - 0.015
     - 5.475
     - 0.432
   * - ``morwell_det`` with four partitions (estimate)
     -
     -
     -
     - 72.700
     - 78.160
     - 45.914

The top's own memory power and total are the command's figures less the four
partitions (4 x 18.171 mW). The memories from accesses are those of
``u_part0`` and of the top's six macros in the flat count. With them in place
of the command's memory figures, a partition draws 25.844 mW and the block
109.267 mW (``make power-ir-accessed``).

The flat analysis of ``make check-power-ratios`` also splits each window by
level, from the power of every leaf cell and macro below each partition
instance and outside them, with the memories as the timer counts them. The
table gives the top's own share and that of ``u_part0``. The other three
partitions lie within 0.07 mW of it at full and search-only load.

.. list-table:: Power by level and window, flat analysis (mW), run r13 (``make check-power-ratios``), and release 2.0's top for comparison
   :header-rows: 1
   :widths: 34 22 22 22

   * - Share
     - Full load
     - Search-only
     - Idle
   * - ``morwell_det``, own cells and macros
     - 4.091
     - 1.389
     - 0.667
   * - The same in release 2.0 (run r12)
     - 6.743
     - 4.458
     - 3.841
   * - ``corr_partition`` (``u_part0``)
     - 16.550
     - 2.643
     - 0.0065
   * - Whole block, the timer's memories
     - 70.299
     - 11.820
     - 0.693

The idle partitions draw only leakage, because the top's gates stop their
clock. In OpenSTA (``make power-sta``) the top's own share is 5.595, 1.807
and 0.767 mW, and that of ``u_part0`` 18.132, 3.024 and 0.0065 mW.

At full load the flat analysis gives 7.9 mW less than the sign-off command's
levels added (78.160 mW). The difference lies in the sequential group, 16.868
mW flat against 25.065 mW for the levels' sequential groups added, while the
flat clock and combinational groups lie 0.16 and 0.18 mW above the levels'.
The two power engines differ there, not the activity. The flat analysis runs
in the layout tool's timer, and the sign-off command in OpenSTA. In run r08
both annotated a flip-flop's clock pin with the same activity (for
``u_part0/cancel_start``, 104,080 transitions in the window), but OpenSTA gave
that flip-flop 3.59 uW of internal power and the layout tool's timer 1.78 uW.
The kit's clock-pin tables for ``sg13g2_sdfrbpq_1`` hold about 11 fJ for each
rising or falling transition, which the lower figure matches. OpenSTA's flat
figures lie within 2.2% of the sign-off command's for the top's own share
(5.595 against 5.475 mW) and within 0.3% for the partition (18.132 against
18.171 mW).


Pins without activity in OpenSTA
================================

OpenSTA's 3,160 pins without activity (``make power-sta``, the ``.annotation``
output of each window) are the output pins of the spare cells, which the
netlist leaves without a net. The top has 30 spare clusters and each
partition 32, each cluster of 24 cells with 20 such pins (the outputs of its
16 gates and buffers, ``Q`` and ``Q_N`` of its flip-flop, ``GCLK`` of its
clock gate and ``L_HI`` of its tie-high cell): 600 pins at the top and 640 in
each partition. A query of run r13's flat design in OpenSTA found the list
equal to the list of signal pins without a net. The activity file names only
nets, so such a pin has nothing to take. OpenSTA counts every pin of a leaf
cell that is not a supply pin, connected or not, while the layout tool's
timer leaves unconnected pins out. Both engines give the 3,792 spare cells
leakage alone, 0.569 uW, about seven millionths of OpenSTA's full-load total,
so the count changes no figure. In run r12 the top had 32 clusters, and the
count was 3,200.


Power of the top by unit and clock-tree stage
=============================================

``make power-split`` reads the same flat design and activity as the power
analysis and splits the top's own power, the cells outside the partition
instances, two ways, with the memories as the timer counts them. By unit,
registers, gates and memories go with the unit whose name they start with,
and other logic with the registers that it feeds. Buffers of the clock tree
and the other cells that the layout adds have rows of their own. By
clock-tree stage, the trunk is the tree's buffers with no gate above them,
each gate counts itself, the tree below it down to the next gate and its
sinks' clock-pin power, and the ungated sinks count their clock-pin power.
Both splits add up to the top's total. Release 2.0's figures come from the
same command on run r12's netlists and activity.

.. list-table:: The top's own power by unit, idle and search-only (mW), release 2.0 (run r12) and release 3.0 (run r13) (``make power-split``)
   :header-rows: 1
   :widths: 30 10 10 12 12 13 13

   * - Unit
     - Ungated flip-flops, r12
     - Ungated flip-flops, r13
     - Idle, r12
     - Idle, r13
     - Search-only, r12
     - Search-only, r13
   * - Clock and reset control
     - 16
     - 16
     - 0.0386
     - 0.0312
     - 0.0424
     - 0.0370
   * - AHB bridge, ``clk`` half
     - 87
     - 2
     - 0.2372
     - 0.0055
     - 0.2381
     - 0.0064
   * - AHB bridge, ``hclk`` half
     - 86
     - 7
     - 0.0916
     - 0.0098
     - 0.0921
     - 0.0100
   * - Register file
     - 151
     - 0
     - 0.4123
     - 0.0002
     - 0.4123
     - 0.0009
   * - TAP
     - 72
     - 18
     - 0.0309
     - 0.0087
     - 0.0309
     - 0.0087
   * - BIST controller
     - 34
     - 3
     - 0.0927
     - 0.0082
     - 0.0927
     - 0.0085
   * - Sample input
     - 15
     - 15
     - 0.0588
     - 0.0587
     - 0.0594
     - 0.0593
   * - Scheduler
     - 154
     - 0
     - 0.4217
     - 0.0002
     - 0.4220
     - 0.0573
   * - Report queue
     - 148
     - 0
     - 0.4071
     - 0.0005
     - 0.4071
     - 0.0008
   * - Metric sum
     - 0
     - 0
     - 0.0008
     - 0.0008
     - 0.0042
     - 0.0042
   * - Threshold and select
     - 0
     - 0
     - 0.0008
     - 0.0008
     - 0.0648
     - 0.0648
   * - Interpolation
     - 0
     - 0
     - 0.0002
     - 0.0002
     - 0.0414
     - 0.0414
   * - Context engine
     - 0
     - 0
     - 0.0008
     - 0.0008
     - 0.1791
     - 0.1786
   * - Clock tree buffers
     -
     -
     - 2.0467
     - 0.5398
     - 2.3513
     - 0.8895
   * - Other cells that the layout adds, and logic shared by units
     -
     -
     - 0.0010
     - 0.0012
     - 0.0202
     - 0.0212
   * - Top total
     - 763
     - 61
     - 3.8412
     - 0.6668
     - 4.4578
     - 1.3885

.. list-table:: The top's own power by clock-tree stage, idle and search-only (mW), release 2.0 (run r12) and release 3.0 (run r13) (``make power-split``)
   :header-rows: 1
   :widths: 30 10 10 12 12 13 13

   * - Stage
     - Cells, r12
     - Cells, r13
     - Idle, r12
     - Idle, r13
     - Search-only, r12
     - Search-only, r13
   * - Trunk of ``clk``
     - 117 buffers
     - 26 buffers
     - 1.8714
     - 0.4345
     - 1.8714
     - 0.4345
   * - of which to ungated sinks alone
     - 102 buffers
     - 8 buffers
     - 1.4062
     - 0.1284
     - 1.4062
     - 0.1284
   * - Trunk of ``hclk``
     - 17 buffers
     - 11 buffers
     - 0.1020
     - 0.0722
     - 0.1020
     - 0.0722
   * - Trunk of ``tck``
     - 24 buffers
     - 10 buffers
     - 0.0730
     - 0.0328
     - 0.0730
     - 0.0328
   * - Gates with the trees and sinks below them
     - 35 gates
     - 47 gates
     - 0.0288
     - 0.0226
     - 0.6155
     - 0.7147
   * - Ungated sinks of ``clk``
     - 597 flip-flops, 2 macros
     - 28 flip-flops
     - 1.6317
     - 0.0774
     - 1.6327
     - 0.0774
   * - Ungated sinks of ``hclk``
     - 91 flip-flops
     - 12 flip-flops
     - 0.0970
     - 0.0130
     - 0.0974
     - 0.0130
   * - Ungated sinks of ``tck``
     - 75 flip-flops
     - 21 flip-flops
     - 0.0322
     - 0.0090
     - 0.0322
     - 0.0090
   * - Clock tree
     -
     -
     - 3.8360
     - 0.6616
     - 4.4241
     - 1.3536
   * - Outside the clock tree
     -
     -
     - 0.0052
     - 0.0053
     - 0.0337
     - 0.0349
   * - Top total
     -
     -
     - 3.8412
     - 0.6668
     - 4.4578
     - 1.3885

At idle the top's own power falls from 3.841 to 0.667 mW, of which the clock
tree draws 3.836 and 0.662 mW. No gate of the top passes an edge, so what
runs is the ``clk`` trunk down to the core gate and the sample input's nine
gates (26 buffers, 0.435 mW, of which 8 buffers and 0.128 mW serve only
ungated flip-flops), the ``hclk`` and ``tck`` trunks, and the clock pins of
the 61 flip-flops that stay on the running clocks (0.099 mW). The sample
input's gates take the port's words at their own edge, so they hang from the
trunk and not from the core gate. Their gate cells draw 0.017 mW.

In search-only the top falls from 4.458 to 1.389 mW. The core gate passes
14.0% of the edges (section Clock gating). Below it the datapath gate's
subtree draws 0.527 mW and the scheduler's 0.097 mW, since both are open for
the pass, and the trunk 0.539 mW. The gates' row grows because the
scheduler's flip-flops, ungated sinks in release 2.0, now sit below a gate.

``make power-split-sta`` gives the same split in OpenSTA. The top's own power
falls from 5.627 to 0.767 mW at idle and from 6.481 to 1.807 mW in
search-only. OpenSTA's clock-tree buffers agree with the layout tool's, and
its registers' clock pins read about twice as high (section Clock-pin
internal power of the flip-flops).


Memory power
============

The layout tool's timer takes the probability that a macro's enables are
high as independent of its clock, so it undercounts accesses, most where they
are rare. Memory power is therefore counted from the macros' accesses. The
kit's Liberty gives each macro's clock pin (``A_CLK``, and ``B_CLK`` on the
two-port macros, with ``A_BIST_CLK`` and ``B_BIST_CLK`` for the BIST ports)
one ``internal_power`` group for each state of its port's ``MEN``, ``WEN``
and ``REN``, each with a scalar rise energy. Its unit is
``capacitive_load_unit`` times ``voltage_unit`` squared, 1 pF times 1 V
squared, or 1 pJ.

The sustained run is made once more with a counter bound to every clock pin
of every macro model. It counts the pin's rising edges in each state in each
window, taking the state that held just before the edge.
``checks/power/memory_power.py`` multiplies each count by the energy of its
state at the typical corner, divides by the window and adds the macros'
``cell_leakage_power``. ``make check-power-ratios`` writes the result to
``build/power/memory_power.txt``.

.. list-table:: Memory power by macro type (mW), run r13 (``make check-power-ratios``, ``build/power/memory_power.txt``)
   :header-rows: 1
   :widths: 30 8 18 14 14 14

   * - Macro
     - Count
     - Read and write energy (pJ)
     - Full load
     - Search-only
     - Idle
   * - History, ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 8
     - 36.010, 42.317
     - 22.902
     - 2.368
     - 0.003
   * - Replica, ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - 68.897, 80.016
     - 22.579
     - 4.517
     - 0.002
   * - Context, ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 4
     - 39.051, 50.498
     - 0.423
     - 0.000
     - 0.000
   * - Report queue, ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 2
     - 26.006, 33.450
     - 0.010
     - 0.000
     - 0.000
   * - All macros
     - 18
     -
     - 45.914
     - 6.886
     - 0.005
   * - All macros, as the timer counts them (estimate)
     - 18
     -
     - 14.804
     - 0.292
     - 0.005

The energies are those of an enabled edge with ``REN`` alone and with
``WEN`` alone. In the full-load window the history macros see 204,800 read
edges and 163,920 write edges, the replica macros 204,800 read edges, the
context macros 6,500 reads and 200 writes, and the queue macros 100 of each,
all instances together. Every other edge comes with ``MEN``, ``WEN`` and
``REN`` low, which the Liberty gives no energy, and at idle no macro sees an
access. A partition's three macros draw 11.370 mW at full load and 1.721 mW
in search-only, and the top's six 0.432 and 0.0005 mW.

The accesses, and with them the memory power, are those of release 2.0 in
every window. Only the queue macros' clock changed. It now stops with the
report queue's gate, so that each port of the two macros together sees at
most 800 edges in a window where it saw 160,000, and none of the edges that
fell away carried an access.


Power targets
=============

.. list-table:: Targets of the specification, run r13 (``make check-power-ratios`` and ``make check-gating``, and ``make power-sta`` for OpenSTA's reading)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Layout tool's timer
     - OpenSTA
     - Limit
   * - Idle standard-cell power over full-load standard-cell power
     - 1.24% (0.688 / 55.495 mW)
     - 1.24% (0.788 / 63.339 mW)
     - at most 15%
   * - Search-only total power over full-load total power, with the memories
       from their accesses
     - 18.16% (18.414 / 101.408 mW)
     - 18.64% (20.364 / 109.253 mW)
     - at most 35%
   * - The same with each engine's own memory figure, not judged
     - 16.81% (11.820 / 70.299 mW)
     - 17.62% (13.760 / 78.098 mW)
     -
   * - Flip-flops behind a clock gate
     - 99.52%, 98.29% with the spare flip-flops counted as not gated
     -
     - at least 92%

The ratios are judged in the layout tool's timer. It reads the flip-flops'
clock-pin tables as the Liberty defines them, while OpenSTA adds the group
without a condition to every transition of the pin (see Clock-pin internal
power of the flip-flops). Both readings meet both limits. Release 2.0 gave
6.64% and 20.65% in the layout tool's timer and 8.39% and 22.11% in OpenSTA,
with the memories from their accesses.

Release 3.0 has targets of its own against release 2.0, in the same method
and in both engines' readings (Morwell-DET Specification, section Release
3.0).

.. list-table:: Release 3.0's targets against release 2.0 (mW), run r13 and run r12's netlists and activity (``make check-power-ratios``, ``make power-sta``)
   :header-rows: 1
   :widths: 28 14 13 13 16 16

   * - Target
     - Reading
     - Release 2.0
     - Release 3.0
     - Measured
     - Limit
   * - Idle standard-cell power
     - Layout tool's timer
     - 3.862
     - 0.688
     - 17.82% of release 2.0's
     - at most 50%
   * - Idle standard-cell power
     - OpenSTA
     - 5.648
     - 0.788
     - 13.96% of release 2.0's
     - at most 50%
   * - Search-only standard-cell power
     - Layout tool's timer
     - 14.598
     - 11.528
     - 78.97% of release 2.0's
     - at most 90%
   * - Search-only standard-cell power
     - OpenSTA
     - 18.152
     - 13.478
     - 74.25% of release 2.0's
     - at most 90%
   * - Full-load total power, standard cells and memories from their
       accesses
     - Layout tool's timer
     - 104.062
     - 101.408
     - 2.55% below release 2.0's
     - at most 1% above
   * - Full-load total power, standard cells and memories from their
       accesses
     - OpenSTA
     - 113.246
     - 109.253
     - 3.53% below release 2.0's
     - at most 1% above

Release 2.0's OpenSTA figures come from ``make power-sta`` on a second build
of commit fc111fa, equal to run r12's layout. In search-only most of the
power lies in the partitions, which release 3.0 leaves as they were. They
draw 10.43 mW of the window's 11.82 mW in the flat analysis (``make
power-split``, the timer's memories included).


Clock gating
============

``make check-gating`` follows the clock pin of every flip-flop back through
buffers and inverters. A flip-flop is behind a gate when that path reaches an
integrated clock-gating cell. A partition's flip-flops that reach its ``clk``
port are behind a gate when the top drives that port of the instance from
one.

.. list-table:: Flip-flops behind a clock gate, run r13 (``make check-gating``)
   :header-rows: 1
   :widths: 40 20 40

   * - Level
     - Flip-flops
     - Behind a gate
   * - ``corr_partition``, each of the four copies
     - 2,330
     - 2,330, of which 2,301 behind the partition's own gates and 29 behind
       the top's root gate of that copy
   * - ``morwell_det``, own
     - 3,342
     - 3,281
   * - Whole block
     - 12,662
     - 12,601 (99.52%)
   * - Whole block, the 158 spare flip-flops counted as not gated
     - 12,820
     - 12,601 (98.29%)

The top's 61 ungated flip-flops lie in the TAP (18, ``tck``), the sample
input (15, ``clk``), the clock and reset control (8 in ``clk``, 5 in ``hclk``
and 3 in ``tck``), the AHB bridge (7 in ``hclk`` and 2 in ``clk``) and the
BIST controller (3, ``clk``). The Morwell-DET Specification, section Clock
gates of the top, lists the registers that stay on the running clocks. The
spare flip-flops, whose clock is tied, are counted apart (30 at the top and
32 in each partition). In release 2.0 (run r12) 763 of the top's 3,320
flip-flops had no gate, and the share was 93.96%.

``make check-gate-activity`` reads the edges that each gate of the top
passes in each window, from the output net's toggles in the window's
activity. The open share is those edges over the edges of the gate's root
clock in the window.

.. list-table:: Open share of the top's gates (%), run r13 (``make check-gate-activity``)
   :header-rows: 1
   :widths: 40 18 14 14 14

   * - Gate
     - Clock above it
     - Full load
     - Search-only
     - Idle
   * - Core gate (``u_clock_reset.u_core_gate``)
     - ``clk``
     - 66.28
     - 14.00
     - 0
   * - Root gate of each partition (``u_clock_reset.g_part_gate[0]`` to ``[3]``)
     - core gate
     - 65.05
     - 13.05
     - 0
   * - Datapath (``u_clock_reset.u_dp_gate``)
     - core gate
     - 66.17
     - 13.96
     - 0
   * - Scheduler (``u_scheduler.u_unit_gate``)
     - core gate
     - 65.08
     - 13.08
     - 0
   * - Register file (``u_regfile.u_unit_gate``)
     - core gate
     - 0.019
     - 0.075
     - 0
   * - Report queue (``u_report_queue.u_unit_gate``)
     - core gate
     - 0.500
     - 0
     - 0
   * - BIST controller (``u_bist_ctrl.u_unit_gate``)
     - core gate
     - 0
     - 0
     - 0
   * - Bridge, ``clk`` half (``u_ahb_bridge.u_unit_gate``)
     - core gate
     - 0.053
     - 0.214
     - 0
   * - Bridge read data (``u_ahb_bridge.u_rdata_gate``)
     - ``hclk``
     - 0.045
     - 0.192
     - 0
   * - Bridge address phase (``u_ahb_bridge.u_addr_gate``)
     - ``hclk``
     - 0.010
     - 0.038
     - 0
   * - Bridge write data (``u_ahb_bridge.u_wdata_gate``)
     - ``hclk``
     - 0.010
     - 0.038
     - 0
   * - TAP instruction, data and fail flags (``u_tap.u_ir_gate``,
       ``u_dr_gate``, ``u_fail_gate``)
     - ``tck``
     - 0
     - 0
     - 0

The check holds each gate and window to the bound that
``checks/power/gate_expectations.txt`` gives with its reason, and all 54
rows pass. At idle no gate passes an edge, while the inputs of the core gate,
the bridge's read-data gate and the TAP's instruction gate see every edge of
their clocks. The pass gates are open for one pass a period and its tails in
search-only (about 1,044 of 8,000 cycles) and for five passes at full load.


Static IR drop
==============

The sign-off command solves the static drop of each level at that level's
full-load power. The partition is fed with ideal supplies at its 21
TopMetal1 pins per rail, and the top at its six taps per rail, with each
partition as a load at its pins. Because a static drop is linear in the
current, the drop at 1.25 times full-load power is the measured drop times
1.25. The 2% limit at 1.25 times full load is shared as 0.8% in a partition
and 1.2% at the top, which at full load itself are 0.64% and 0.96%.

.. list-table:: Static IR drop (% of 1.2 V), run r13 (``signoff run``, check ir, and ``make check-ir-sum``)
   :header-rows: 1
   :widths: 20 8 12 12 12 12 24

   * - Level
     - Rail
     - Full load
     - Limit
     - 1.25 x full load
     - Limit
     - Worst spot (um, in the level's own frame)
   * - ``corr_partition``
     - VDD
     - 0.055 (0.66 mV)
     - 0.64
     - 0.069
     - 0.8
     - ``clkbuf_0__00231_`` (946.32, 355.827)
   * - ``corr_partition``
     - VSS
     - 0.041 (0.50 mV)
     - 0.64
     - 0.052
     - 0.8
     - ``_25894_`` (769.55, 359.347)
   * - ``morwell_det`` (estimate)
     - VDD
     - 0.448 (5.38 mV)
     - 0.96
     - 0.560
     - 1.2
     - ``clkbuf_11_0_0_clk`` (894.22, 1089.13)
   * - ``morwell_det`` (estimate)
     - VSS
     - 0.440 (5.28 mV)
     - 0.96
     - 0.550
     - 1.2
     - ``clkbuf_leaf_2_clk`` (1209.56, 1047.36)
   * - Sum of the levels
     - VDD
     - 0.503
     - 1.6
     - 0.629
     - 2.0
     -
   * - Sum of the levels
     - VSS
     - 0.481
     - 1.6
     - 0.602
     - 2.0
     -

The sum adds each level's worst spot. The two need not lie on one path, so
the sum is an upper bound of the drop at any cell. The partition's figures
equal those of run r12. The top's worst spots are clock-tree buffers west of
the die's centre line, and its drop is lower than release 2.0's (0.479% and
0.474% in run r12), as is its power in the command (78.160 against
82.131 mW).

The sign-off command takes the memories' power as OpenSTA counts it, which
undercounts their accesses. ``make power-ir-accessed``
(``checks/power/ir_accessed.py``) restates each level's drop with the
memories from their accesses. It scales the command's drop by the ratio of
the level's power with those memories to the command's power for the level.
A partition's power takes the command's figure less its memories
(3.698 mW) plus the memories of ``u_part0`` from their accesses (11.370 mW,
the largest of the four copies), 25.844 mW against 18.171 mW. The top's takes
its own cells, its own memories from their accesses (0.432 mW in place of
0.015 mW) and each partition at that restated power, 109.267 mW against
78.160 mW. The scaling spreads the added current like the level's present
current, while the memories draw theirs at their own supply pins, so the
restated drop is an estimate.

.. list-table:: Static IR drop with the memories from their accesses (% of 1.2 V, estimate), run r13 (``make power-ir-accessed``)
   :header-rows: 1
   :widths: 20 8 14 12 16 14 16

   * - Level
     - Rail
     - Power ratio
     - Command's drop
     - Restated drop at full load
     - At 1.25 x full load
     - Limit at 1.25 x full load
   * - ``corr_partition``
     - VDD
     - 1.4222
     - 0.0552
     - 0.0785
     - 0.0981
     - 0.8
   * - ``corr_partition``
     - VSS
     - 1.4222
     - 0.0413
     - 0.0588
     - 0.0735
     - 0.8
   * - ``morwell_det``
     - VDD
     - 1.3980
     - 0.4480
     - 0.6263
     - 0.7829
     - 1.2
   * - ``morwell_det``
     - VSS
     - 1.3980
     - 0.4400
     - 0.6151
     - 0.7689
     - 1.2
   * - Sum of the levels
     - VDD
     -
     -
     -
     - 0.8809
     - 2.0
   * - Sum of the levels
     - VSS
     -
     -
     -
     - 0.8424
     - 2.0

The same restatement of release 2.0's drop (``make power-ir-accessed`` on run
r12's sign-off figures and activity) gave 0.826% and 0.816% at the top and
0.924% and 0.890% for the sum at 1.25 times full load.


Power grid
==========

.. list-table:: Grid of ``corr_partition`` (``flow/corr_partition/pdn.tcl``; um)
   :header-rows: 1
   :widths: 16 14 10 12 10 38

   * - Layer
     - Direction
     - Width
     - Spacing
     - Pitch
     - Placement and use
   * - Metal1
     - along rows
     - 0.44
     -
     - row
     - Cell rails on every row
   * - Metal5
     - across the macros' pins
     - 2.0
     - 2.0
     - 15.0
     - Over each macro from an offset of 5.0, crossing its Metal4 supply
       pins
   * - TopMetal1
     - upright
     - 4.0
     - 4.0
     - 75.6
     - A VDD and VSS pair per pitch, the first centred 25.8 from the west
       edge. The stripes are the partition's supply pins (21 per rail in runs
       r08 to r13).

.. list-table:: Grid of ``morwell_det`` (``flow/morwell_det/pdn.tcl``; um)
   :header-rows: 1
   :widths: 16 14 10 12 10 38

   * - Layer
     - Direction
     - Width
     - Spacing
     - Pitch
     - Placement and use
   * - Metal1
     - along rows
     - 0.44
     -
     - row
     - Cell rails on every row
   * - Metal5
     - across the macros' pins
     - 2.0
     - 2.0
     - 15.0
     - Over each of the six macros, as in the partition
   * - TopMetal1
     - upright
     - 4.0
     - 4.0
     - 75.6
     - Pairs from edge to edge, half a pitch from the partitions' own pairs,
       so that they pass over the partitions in the lanes those leave free
   * - TopMetal2
     - horizontal
     - 10.0
     - 5.0
     - 60.0
     - Over the whole die from an offset of 20.0, joined to the top's and
       the partitions' TopMetal1. Power only.

The vias join Metal1 to TopMetal1 and TopMetal1 to TopMetal2 at the top,
Metal1 to TopMetal1 in the partition, and Metal4 to Metal5 and Metal5 to
TopMetal1 over the macros at both levels. The TopMetal2 stripes keep the 5 um
that the kit's rule TM2.bR asks beside lines wider than 5 um, which
``make check-tm2-spacing`` confirmed on run r13's layout (70 TopMetal2
shapes, all wider than 5 um).

.. list-table:: Supply taps of ``morwell_det``, six per rail (from the top's LEF of runs r08 to r13; um)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Near a sixth of the width
     - Near the middle
     - Near five sixths
   * - VDD
     - x 535.92 to 539.92
     - x 1,594.32 to 1,598.32
     - x 2,652.72 to 2,656.72
   * - VSS
     - x 543.92 to 547.92
     - x 1,602.32 to 1,606.32
     - x 2,660.72 to 2,664.72

Each tap is a TopMetal1 rectangle 4 um wide and 10 um long at the south edge
(y 0 to 10) and again at the north edge (y 2,110.58 to 2,120.58), on the top
strap nearest its place.


Not analysed
============

- Dynamic IR drop. Only the static drop at the workload's average power was
  solved.
- Glitch power. The gate-level run has no cell delays.
- Power in the ``shift`` and ``bist`` modes, power at the slow and fast
  corners, and leakage at 125 C.
- Current density and electromigration. The sign-off command writes each
  segment's current, which is not judged.
- The drop of the SoC ring up to the taps.
- The energy of the macros' data, address and enable pins, which the count
  from accesses leaves out (at most 0.9 mW at full load). The sign-off
  command's power and IR figures keep the memories as OpenSTA counts them,
  and the drop with the memories from their accesses is a scaling of the
  command's solve, not a solve of its own.
- The partition's drop with the top's grid in series at one spot. The top
  sees each partition as a load at its pins, so the levels' drops are only
  added.


Clock-pin internal power of the flip-flops
==========================================

The kit's Liberty gives the clock pin ``CLK`` of ``sg13g2_sdfrbpq_1``, the
scan flip-flop that makes up most of the flip-flops at both levels, eight
``internal_power`` groups without a related pin. Seven have a ``when``
condition on the cell's state and one has none. Each table is looked up by
the pin's own slew and holds the energy of one rising or one falling
transition of the pin, in the library's unit of capacitance times voltage
squared (1 pF times 1 V squared, or 1 pJ). The pin rises and falls once in
every clock cycle, so a cycle costs the rise entry and the fall entry of the
group that the state selects. No condition covers the states in which ``D``
differs from ``Q``, in which the flip-flop takes a new value, and the group
without a condition serves them. Its rise table is that of the state with
``D`` and ``Q`` low and its fall table that of the state with both high, so
it stands for the same transitions and is not an energy of its own.

``checks/clock_pin_power.py`` reads these tables from the Liberty file that
it is given and prints the computation step by step.
``make check-clock-pin-power`` runs it and both power engines on a netlist of
one such flip-flop, with the typical library of the flat analysis (1.2 V, 25 C),
a 128 MHz clock with a slew of 0.1 ns, ``RESET_B`` high and ``SCE`` and
``SCD`` low. An engine's clock-pin figure is the rise in the flip-flop's
internal power when the clock runs twice as fast while ``D`` and ``Q`` keep
their transition density. The check fails unless one engine lies within 2% of
the hand figure in every case, and it names that engine. It fails, as it
must, when the hand computation reads an entry as the energy of a whole cycle
(``CLOCK_PIN_POWER_READING=per-cycle``) or scales the tables by 1.05
(``CLOCK_PIN_POWER_TABLE_SCALE=1.05``).

.. list-table:: Clock-pin internal power of one ``sg13g2_sdfrbpq_1`` at 128 MHz (uW), from the kit's typical Liberty, run r13 (``make check-clock-pin-power``)
   :header-rows: 1
   :widths: 36 14 18 14 18

   * - Activity of ``D`` and ``Q``
     - By hand
     - Layout tool's timer
     - OpenSTA
     - OpenSTA over the hand figure
   * - Held low
     - 2.664
     - 2.664
     - 5.374
     - 2.02
   * - 0.1 transitions a cycle, high half of the time
     - 2.704
     - 2.706
     - 4.061
     - 1.50

A thousand such flip-flops clocked in every cycle draw 2.664 mW and 2.704 mW
in the two cases. The layout tool's timer agrees with the hand figure within
0.1%. It weights each group with a condition by the probability of its state
and gives the group without a condition the probability that is left. OpenSTA
weights the groups with a condition in the same way and then adds the group
without a condition at full weight to every transition of the pin. Where
``D`` and ``Q`` rest at one level, the conditions cover every cycle and OpenSTA
counts the pin about twice. It takes ``D`` and ``Q`` as independent, so at a
duty of one half the conditions cover only half of the cycles and it counts
the pin about one and a half times. Reading an entry as the energy of a whole
cycle would give half the hand figure, which neither engine does. The
computation therefore supports the layout tool's reading, which is the
Liberty's own. An entry is the energy of one transition of the pin, and the
group without a condition is the default for the states that no condition
covers, not an addition.

OpenSTA adds the group without a condition on the flip-flop's data and scan
inputs too, at their lower activity. Input pins with a single group, such as
the clock pin of the clock gate, are read alike by both engines, and so the
combinational and clock groups of the two agree. To bring OpenSTA's figure
to the supported reading, the energy of the group without a condition
(10.59 fJ at 0.1 ns, the mean of its rise and fall) is taken off for every
transition of each such clock pin. The flat analysis in the layout tool's
timer therefore gives the block's standard-cell power, and the power ratios of
this report take it from there. The sign-off command's power, made in
OpenSTA, lies above it by that excess in the sequential group at every level.
In release 2.0 the ratios in OpenSTA's reading were higher, most of all at
idle (8.39% against 6.64%), where the clock pins of the top's 763 ungated
flip-flops drew much of the standard-cell power. In release 3.0 both readings
give 1.24% at idle.
