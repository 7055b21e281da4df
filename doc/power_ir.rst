===============================
Morwell-DET Power and IR Report
===============================

Morwell-DET runs from one supply, ``VDD`` and ``VSS``, with ``clk`` at
144 MHz (6.9444 ns) in release 4.0. Its power comes from four copies of the
correlator partition ``corr_partition`` and from the top level
``morwell_det``, which hold three and six SRAM macros. The top's core gate
sits above the root gates for each partition and for the top's datapath, and
above a gate for each unit of the top whose state holds while it waits. The
enables of the core, root and datapath gates come from registers placed
beside the gates. The sample input's gates hang from the running ``clk``, and
the bridge's and the TAP's data registers have load gates on ``hclk`` and
``tck``. Inside each partition the clock is gated for every lane, the pass
engine, the cancel unit and the macros' read registers. Every macro's enable
is low when it is not accessed. The limits are those of the Morwell-DET
Specification, sections Budgets and Power and clock, and its section Clock
gates of the top lists the gates.

Every figure below is of run r14 (release 4.0, commit 7813b96) unless it is
marked as release 3.0's, at 128 MHz in run r13, and each names the command
that made it. Power is given at the typical corner (1.2 V, 25 C) with the
routed parasitics at nominal resistance and capacitance. Two power engines
read the same activity: the layout tool's timer, in which the ratios are
judged, and OpenSTA, the sign-off command's engine. OpenSTA reads the
flip-flops' clock-pin power up to about twice as high as the kit's Liberty
defines it. Both engines undercount the memories, so the memories are counted
from their accesses. A figure marked *estimate* rests on a partition's
abstract, on the macros' power as an engine counts it, or on a scaling. The
power checks' README gives the method and the engines' difference, and run
record r14 the rest of the comparison with release 3.0.


Workloads
=========

The activity comes from one gate-level run of the testbench's sustained
workload (``+test=workload``) on the final netlists of both levels at the
144 MHz period, with the kit's cell and memory models and no cell delays. Its
``FIGURE`` lines give three windows of 555.52 us each, ten sample periods of
8,000 cycles. The longest full-load period, from a set's last word to the
last report of its passes, takes 5,296 cycles.

.. table:: Windows of the gate-level run, run r14 (``make check-power-ratios``)

   ============ ============================================================== ======================
   Workload     Activity                                                       Window (ns)
   ============ ============================================================== ======================
   Full load    a search and four cancellations a period, every pass detecting 306,777 to 862,297
   Search-only  one set a period and no arrival, so one search pass a period   862,297 to 1,417,817
   Idle         the sample stream stopped, passes and report queue drained     1,417,821 to 1,973,341
   ============ ============================================================== ======================

In every window both engines annotate all 483,176 pins that the activity
names. OpenSTA also counts 3,320 output pins of the spare cells, which have
no net and draw leakage alone. The share of net time spent unknown, which the
timer counts as neither level, is 1.80% at full load and 1.44% in the other
two windows.


Power by workload
=================

The block is analysed flat, with the partitions' netlists inside the top's
and each level's parasitics. The clock group holds the clock tree and the
clock gates. The standard cells' leakage is 0.027 mW in every window.

.. table:: Power of the whole block (mW), run r14 (``make check-power-ratios``, ``make power-sta``)

   ============ =================== ========== ============= ====== ============== ============= =======
   Workload     Engine              Sequential Combinational Clock  Standard cells Memories from Total
                                                                                   accesses
   ============ =================== ========== ============= ====== ============== ============= =======
   Full load    layout tool's timer 19.172     27.785        17.655 64.612         51.652        116.265
   Full load    OpenSTA             27.907     27.859        17.656 73.418         51.652        125.070
   Search-only  layout tool's timer 3.883      5.454         4.114  13.450         7.746         21.196
   Search-only  OpenSTA             6.039      5.481         4.114  15.633         7.746         23.379
   Idle         layout tool's timer 0.140      0.016         0.710  0.866          0.005         0.871
   Idle         OpenSTA             0.272      0.016         0.710  0.998          0.005         1.002
   ============ =================== ========== ============= ====== ============== ============= =======

The engines differ in the sequential group, by the flip-flops' clock-pin
power, and agree on the clock group and within 0.5% on the combinational
group. At full load the history macros draw 25.765 mW and the replica macros
25.401 mW of the memories' 51.652 mW. The macros see the same accesses in
each period as in release 3.0, in a period that is one ninth shorter, so
their power is 1.125 times run r13's. With the memories as each engine counts
them (estimate) the totals are 81.265, 13.777 and 0.871 mW in the timer and
90.027, 15.951 and 1.002 mW in OpenSTA.

At idle the combinational cells draw only leakage. The clock group is the
clock trunks from the ports down to the core gate, the sample input's gates
and the bus and TAP gates. The sequential group is almost all the clock-pin
power of the 68 flip-flops of the top that stay on the running clocks.


Power by level
==============

The sign-off command analyses each level on its own over the full-load
window, in OpenSTA. The top's analysis counts each partition as a macro of
the partition's own figure, so the top's figures with the partitions are
estimates.

.. table:: Power at full load by level (mW), run r14 (``signoff run``, check power; memories from accesses by ``make check-power-ratios``)

   ============================================== ====== ========== ============= =========== ====== =============
   Level                                          Clock  Sequential Combinational Macros as   Total  Memories from
                                                                                  OpenSTA            accesses
                                                                                  counts them
   ============================================== ====== ========== ============= =========== ====== =============
   ``corr_partition``, one copy                   3.711  6.343      6.882         4.160       21.095 12.792
   ``morwell_det``, own cells and macros          2.633  2.956      0.025         0.017       5.631  0.486
   ``morwell_det`` with partitions (estimate)                                     84.397      90.012 51.652
   ============================================== ====== ========== ============= =========== ====== =============

The top's own memory power and total are the command's figures less the four
partitions (4 x 21.095 mW). With the memories from their accesses in place
of the command's memory figures, a partition draws 29.727 mW and the block
125.008 mW (``make power-ir-accessed``).

The flat analysis also splits each window by level, with the memories as each
engine counts them. The other three partitions lie within 0.1 mW of
``u_part0`` in both engines. At idle the partitions draw only leakage,
because the top's gates stop their clock.

.. table:: Power by level and window, flat analysis (mW), run r14 (``make check-power-ratios``, ``make power-sta``)

   ======================================= ========= =========== ====== ========= =========== ======
   Share                                   Timer                        OpenSTA
   --------------------------------------- ---------------------------- ----------------------------
   \                                       Full load Search-only Idle   Full load Search-only Idle
   ======================================= ========= =========== ====== ========= =========== ======
   ``morwell_det``, own cells and macros   4.366     1.578       0.845  5.759     1.988       0.976
   ``corr_partition`` (``u_part0``)        19.218    3.100       0.0065 21.060    3.540       0.0065
   Whole block, the engine's memories      81.265    13.777      0.871  90.027    15.951      1.002
   ======================================= ========= =========== ====== ========= =========== ======

In OpenSTA the flat analysis lies within 0.02% of the sign-off command's
levels added (90.012 mW), and its share of the top within 2.3% of the
command's (5.631 mW). The layout tool's timer gives 8.7 mW less, all of it in
the sequential group (19.172 mW flat against 28.329 mW for the command's
levels added).


Power ratios
============

.. table:: Targets of the specification, run r14 (``make check-power-ratios``, ``make check-gating``, ``make power-sta``)

   ========================================== ============================ ============================ ============
   Target                                     Layout tool's timer          OpenSTA                      Limit
   ========================================== ============================ ============================ ============
   Idle standard cells over full-load ones    1.34% (0.866 / 64.612 mW)    1.36% (0.998 / 73.418 mW)    at most 15%
   Search-only total over full-load total     18.23% (21.196 / 116.265 mW) 18.69% (23.379 / 125.070 mW) at most 35%
   The same with each engine's memory figure  16.95% (13.777 / 81.265 mW)  17.72% (15.951 / 90.027 mW)  not judged
   Flip-flops behind a clock gate             99.47% (98.20% with the                                   at least 92%
                                              spares counted as ungated)
   ========================================== ============================ ============================ ============

The ratios are judged in the layout tool's timer, which reads the
flip-flops' clock-pin tables as the Liberty defines them. Both readings meet
both limits.


Targets of the release
======================

Release 4.0's targets compare its power at 144 MHz with release 3.0's at
128 MHz, with the memories from their accesses in both. The full-load total
and the search-only standard-cell power meet their targets in both engines.
The idle standard-cell power misses its target in both engines. It reads
0.866 mW in the timer, where the target allows 0.812 mW, and 0.998 mW in
OpenSTA, where it allows 0.930 mW.

.. table:: Power against release 3.0 (mW), run r13 at 128 MHz and run r14 at 144 MHz (``make check-power-ratios``, ``make power-sta``)

   ============================ ======= ====================== ======= ====================== =======================
   Figure                       Timer                          OpenSTA                        Target
   ---------------------------- ------------------------------ ------------------------------ -----------------------
   \                            r13     r14                    r13     r14
   ============================ ======= ====================== ======= ====================== =======================
   Total, full load             101.408 116.265 (+14.7%)       109.253 125.070 (+14.5%)       at most 18% above r13's
   Standard cells, search-only  11.528  13.450 (+16.7%)        13.478  15.633 (+16.0%)        at most 18% above r13's
   Standard cells, idle         0.688   0.866 (+25.9%), missed 0.788   0.998 (+26.6%), missed at most 18% above r13's
   ============================ ======= ====================== ======= ====================== =======================

The top's own idle power, split by clock-tree stage in the layout tool's
timer, shows where the idle power rose. The split was not made in OpenSTA for
this run.

.. table:: The top's own power at idle by clock-tree stage (mW), run r13 and run r14 (``make build/power/idle_split.txt``)

   ========================================= ============= ====== ============= ======
   Stage                                     Cells, r13    r13    Cells, r14    r14
   ========================================= ============= ====== ============= ======
   Trunk of ``clk``                          26 buffers    0.435  41 buffers    0.594
   of which to ungated sinks alone           8 buffers     0.128  25 buffers    0.334
   Trunks of ``hclk`` and ``tck``            21 buffers    0.105  23 buffers    0.090
   Gates with the trees and sinks below them 47 gates      0.023  53 gates      0.025
   Ungated sinks of ``clk``                  28 flip-flops 0.077  35 flip-flops 0.109
   Ungated sinks of ``hclk`` and ``tck``     33 flip-flops 0.022  33 flip-flops 0.022
   Outside the clock tree                                  0.005                0.005
   Top total                                               0.667                0.845
   ========================================= ============= ====== ============= ======

The rise lies in the running ``clk``. Release 4.0 drives the enables of the
core, root and datapath gates from registers beside the gates
(``core_gate_en``, ``part_gate_en[0]`` to ``[3]``, ``dp_gate_en`` and
``gate_rst_n`` in ``u_clock_reset``), which are ordinary sinks of the running
``clk`` (the Morwell-DET Specification, section Clock gates of the top). They
stand beside their gates across the band, from x 0.90 to 2.11 mm, so the
trunk of ``clk`` now reaches them there. Its buffers that serve only ungated
sinks grow from 8 to 25 (0.128 to 0.334 mW), and the ungated sinks of
``clk`` grow by the seven registers, from 0.077 to 0.109 mW. No fix was made
in this release.


Clock gating
============

.. table:: Flip-flops behind a clock gate, run r14 (``make check-gating``)

   ================================================ ========== ==================================
   Level                                            Flip-flops Behind a gate
   ================================================ ========== ==================================
   ``corr_partition``, each of the four copies      2,364      2,364 (2,315 behind its own gates,
                                                               49 behind the top's root gate)
   ``morwell_det``, own                             3,349      3,281
   Whole block                                      12,805     12,737 (99.47%)
   Whole block, the 166 spare flip-flops as ungated 12,971     12,737 (98.20%)
   ================================================ ========== ==================================

The top's 68 ungated flip-flops lie in the clock and reset control (15 in
``clk``, 5 in ``hclk`` and 3 in ``tck``), the TAP (18, ``tck``), the sample
input (15, ``clk``), the AHB bridge (7 in ``hclk`` and 2 in ``clk``) and the
BIST controller (3, ``clk``). Release 3.0 had 61, and the seven added are the
gates' enable registers above. The spare flip-flops, whose clock is tied, are
counted apart (34 at the top and 33 in each partition).

``make check-gate-activity`` holds the edges that each gate of the top passes
in each window to its bound, and all 54 rows pass. At idle no gate passes an
edge. The core gate passes 66.31% of the edges of ``clk`` at full load and
14.01% in search-only. The partitions' root gates pass 65.08% and 13.08%,
which is one pass a period and its tails in search-only (about 1,046 of
8,000 cycles).


Static IR drop
==============

The sign-off command solves the static drop of each level at that level's
full-load power. The partition is fed with ideal supplies at its 21
TopMetal1 pins per rail, and the top at its six taps per rail, with each
partition as a load at its pins. A static drop is linear in the current, so
the drop at 1.25 times full-load power is the measured drop times 1.25. The
2% limit at 1.25 times full load is shared as 0.8% in a partition and 1.2% at
the top, which at full load itself are 0.64% and 0.96%.

.. table:: Static IR drop (% of 1.2 V), run r14 (``signoff run``, check ir, and ``make check-ir-sum``)

   ============================= ==== =============== ========= ======== ===========================================
   Level                         Rail Full load       1.25 x    Limit at Worst spot (um, in the level's own frame)
                                                      full load 1.25 x
   ============================= ==== =============== ========= ======== ===========================================
   ``corr_partition``            VDD  0.056 (0.67 mV) 0.070     0.8      ``clkbuf_0__00238_`` (920.88, 355.827)
   ``corr_partition``            VSS  0.047 (0.56 mV) 0.059     0.8      ``clkbuf_leaf_0__00233_`` (757.324, 382.157)
   ``morwell_det`` (estimate)    VDD  0.516 (6.19 mV) 0.645     1.2      ``_15077_`` (1404.48, 1057.98)
   ``morwell_det`` (estimate)    VSS  0.523 (6.28 mV) 0.654     1.2      ``_14394_`` (894.593, 1054.32)
   Sum of the levels             VDD  0.572           0.715     2.0
   Sum of the levels             VSS  0.570           0.712     2.0
   ============================= ==== =============== ========= ======== ===========================================

The sum adds each level's worst spot, which need not lie on one path, so it
is an upper bound of the drop at any cell. The partition's worst spots are
clock-tree buffers. The top's are logic cells in the middle of the band, west
of the die's centre line (x 1,590 um). Every cell of the top sees between
5.19 and 6.28 mV on either rail, so its drop is nearly even over the band.

.. figure:: figures/ir_corr_partition.png

   Static IR drop of the partition at full load in its own frame (R0), VDD
   above VSS, run r14 (``make ir-maps``). Blue is 0.00 mV and red 0.67 mV,
   the worst of either rail. The macros and other areas without cells are
   white.

.. figure:: figures/ir_morwell_det.png

   Static IR drop of the top's own cells at full load, VDD above VSS, run r14
   (``make ir-maps``). Blue is 5.19 mV and red 6.28 mV, the least and the
   worst of either rail. The partitions, which the top's analysis sees as
   loads at their pins, and the macros are white.

The two maps have scales of their own, so their colours do not compare.

The sign-off command takes the memories' power as OpenSTA counts it.
``make power-ir-accessed`` restates each level's drop with the memories from
their accesses by scaling it with the ratio of the level's power (29.727
against 21.095 mW for a partition, 125.008 against 90.012 mW for the top), so
the restated drop is an estimate.

.. table:: Static IR drop with the memories from their accesses (% of 1.2 V, estimate), run r14 (``make power-ir-accessed``)

   ==================== ==== =========== ========== ========== =========== ========
   Level                Rail Power ratio Command's  Restated,  Restated at Limit at
                                         drop       full load  1.25 x      1.25 x
   ==================== ==== =========== ========== ========== =========== ========
   ``corr_partition``   VDD  1.4092      0.0560     0.0789     0.0986      0.8
   ``corr_partition``   VSS  1.4092      0.0470     0.0662     0.0828      0.8
   ``morwell_det``      VDD  1.3888      0.5162     0.7169     0.8961      1.2
   ``morwell_det``      VSS  1.3888      0.5229     0.7262     0.9078      1.2
   Sum of the levels    VDD                                    0.9947      2.0
   Sum of the levels    VSS                                    0.9906      2.0
   ==================== ==== =========== ========== ========== =========== ========


Power grid
==========

Both levels have Metal1 rails 0.44 um wide on every row and, over each macro,
Metal5 stripes 2 um wide at a 15 um pitch across its Metal4 supply pins.
TopMetal1 carries upright VDD and VSS pairs of 4 um stripes at a 75.6 um
pitch at both levels. The partition's pairs are its supply pins, 21 per
rail, and the top's lie half a pitch from them, over the lanes that the
partitions leave free. TopMetal2 carries power only, in horizontal stripes
10 um wide at a 60 um pitch over the whole die, 5 um apart as the kit's rule
TM2.bR asks, joined to the top's and the partitions' TopMetal1. The grid is
that of release 3.0. The supply taps are given in the Morwell-DET Integration
Notes, section Supply.


Not analysed
============

- Dynamic IR drop. Only the static drop at the average power was solved.
- Glitch power, since the gate-level run has no cell delays.
- Power in ``shift`` and ``bist``, at the slow and fast corners, and leakage
  at 125 C.
- Power of the 128 MHz grade on release 4.0's layout. The gate-level run
  takes the 144 MHz period only, and the 128 MHz grade is timed alone.
- The top's power split in OpenSTA (``make power-split-sta``), and its split
  of the search-only and full-load windows, which run r14 did not make.
- Current density and electromigration. The sign-off command writes each
  segment's current, which is not judged.
- The drop of the SoC ring up to the taps.
- The energy of the macros' data, address and enable pins (at most 0.9 mW at
  full load at 128 MHz in run r13, and one eighth more at 144 MHz if it
  follows the accesses, an estimate). The sign-off command's power and IR
  keep the memories as OpenSTA counts them, and the drop with the accessed
  memory power is a scaling of its solve, not a solve of its own.
- The partition's drop with the top's grid in series at one spot. The top
  sees each partition as a load at its pins, so the drops are only added,
  and each map shows one level.
