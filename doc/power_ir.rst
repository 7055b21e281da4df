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
``tck``. Inside each partition the clock is gated for every lane, the pass
engine, the cancel unit and the macros' read registers. Every macro's enable
is low when it is not accessed. The limits are those of the Morwell-DET
Specification, sections Budgets and Power and clock, and its section Clock
gates of the top lists the gates.

Every figure below is of run r13 (release 3.0, commit 2634935) and names the
command that made it. The partition's RTL is that of release 2.0, and the
sign-off command's figures of the partition equal those of run r12. Power is
given at the typical corner (1.2 V, 25 C) with the routed parasitics at
nominal resistance and capacitance. The memories are counted from their accesses, because the timer
undercounts them. A figure marked *estimate* rests on a partition's abstract,
on the macros' power as a timer counts it, or on a scaling. The power
checks' README gives the method, the second power engine's reading and the
top's power by unit and clock-tree stage, and run record r13 the comparison
with release 2.0.


Workloads
=========

The activity comes from one gate-level run of the testbench's sustained
workload (``+test=workload``) on the final netlists of both levels, with the
kit's cell and memory models and no cell delays. Its ``FIGURE`` lines give
three windows of 624.96 us each, about ten sample periods.

.. table:: Windows of the gate-level run, run r13 (``make check-power-ratios``)

   ============ ============================================================== ======================
   Workload     Activity                                                       Window (ns)
   ============ ============================================================== ======================
   Full load    a search and four cancellations a period, every pass detecting 329,610 to 954,570
   Search-only  one set a period and no arrival, so one search pass a period   954,570 to 1,579,530
   Idle         the sample stream stopped, passes and report queue drained     1,579,534 to 2,204,494
   ============ ============================================================== ======================

In every window the layout tool's timer annotates all 495,044 pins with
activity. The share of net time spent unknown, which the timer counts as
neither level, is 1.77% at full load and 1.49% in the other two windows.


Power by workload
=================

The block is analysed flat, with the partitions' netlists inside the top's
and each level's parasitics. The clock group holds the clock tree and the
clock gates.

.. table:: Power of the whole block (mW), run r13 (``make check-power-ratios``)

   ============ ========== ============= ====== ======== ============== ============= =======
   Workload     Sequential Combinational Clock  Of which Standard cells Memories from Total
                                                leakage                 accesses
   ============ ========== ============= ====== ======== ============== ============= =======
   Full load    16.868     24.931        13.696 0.027    55.495         45.914        101.408
   Search-only  3.410      4.912         3.207  0.027    11.528         6.886         18.414
   Idle         0.108      0.016         0.564  0.027    0.688          0.005         0.693
   ============ ========== ============= ====== ======== ============== ============= =======

At full load the history macros draw 22.902 mW and the replica macros
22.579 mW of the memories' 45.914 mW. With the memories as the timer counts
them (14.804, 0.292 and 0.005 mW, an estimate) the totals are 70.299, 11.820
and 0.693 mW.

At idle the combinational cells draw only leakage. The clock group is the
clock trunks from the ports down to the core gate, the sample input's gates
and the bus and TAP gates. The sequential group is almost all the clock-pin
power of the 61 flip-flops of the top that stay on the running clocks.


Power by level
==============

The sign-off command analyses each level on its own over the full-load
window, in OpenSTA. The top's analysis counts each partition as a macro of
the partition's own figure, so the top's figures with the partitions are
estimates.

.. table:: Power at full load by level (mW), run r13 (``signoff run``, check power; memories from accesses by ``make check-power-ratios``)

   ============================================== ====== ========== ============= =========== ====== =============
   Level                                          Clock  Sequential Combinational Macros as   Total  Memories from
                                                                                  OpenSTA            accesses
                                                                                  counts them
   ============================================== ====== ========== ============= =========== ====== =============
   ``corr_partition``, one copy                   2.820  5.471      6.182         3.698       18.171 11.370
   ``morwell_det``, own cells and macros          2.257  3.181      0.022         0.015       5.475  0.432
   ``morwell_det`` with partitions (estimate)                                     72.700      78.160 45.914
   ============================================== ====== ========== ============= =========== ====== =============

The top's own memory power and total are the command's figures less the four
partitions (4 x 18.171 mW). With the memories from their accesses in place of the
command's memory figures, a partition draws 25.844 mW and the block
109.267 mW (``make power-ir-accessed``).

The flat analysis also splits each window by level, with the memories as the
timer counts them. The other three partitions lie within 0.07 mW of
``u_part0`` at full and search-only load. At idle the partitions draw only
leakage, because the top's gates stop their clock.

.. table:: Power by level and window, flat analysis (mW), run r13 (``make check-power-ratios``)

   ======================================= ========= =========== ======
   Share                                   Full load Search-only Idle
   ======================================= ========= =========== ======
   ``morwell_det``, own cells and macros   4.091     1.389       0.667
   ``corr_partition`` (``u_part0``)        16.550    2.643       0.0065
   Whole block, the timer's memories       70.299    11.820      0.693
   ======================================= ========= =========== ======

At full load the flat analysis gives 7.9 mW less than the sign-off command's
levels added (78.160 mW). The difference lies in the sequential group, where
the two power engines read the flip-flops' clock pins differently (the power
checks' README, section Clock-pin internal power of the flip-flops).


Power ratios
============

.. table:: Targets of the specification, run r13 (``make check-power-ratios``, ``make check-gating``, ``make power-sta``)

   ========================================== ============================ ============================ ============
   Target                                     Layout tool's timer          OpenSTA                      Limit
   ========================================== ============================ ============================ ============
   Idle standard cells over full-load ones    1.24% (0.688 / 55.495 mW)    1.24% (0.788 / 63.339 mW)    at most 15%
   Search-only total over full-load total     18.16% (18.414 / 101.408 mW) 18.64% (20.364 / 109.253 mW) at most 35%
   The same with each engine's memory figure  16.81% (11.820 / 70.299 mW)  17.62% (13.760 / 78.098 mW)  not judged
   Flip-flops behind a clock gate             99.52% (98.29% with the                                   at least 92%
                                              spares counted as ungated)
   ========================================== ============================ ============================ ============

The ratios are judged in the layout tool's timer, which reads the
flip-flops' clock-pin tables as the Liberty defines them. Both readings meet
both limits. Release 3.0's own targets against release 2.0 are met in both
readings (run record r13).


Clock gating
============

.. table:: Flip-flops behind a clock gate, run r13 (``make check-gating``)

   ================================================ ========== ==================================
   Level                                            Flip-flops Behind a gate
   ================================================ ========== ==================================
   ``corr_partition``, each of the four copies      2,330      2,330 (2,301 behind its own gates,
                                                               29 behind the top's root gate)
   ``morwell_det``, own                             3,342      3,281
   Whole block                                      12,662     12,601 (99.52%)
   Whole block, the 158 spare flip-flops as ungated 12,820     12,601 (98.29%)
   ================================================ ========== ==================================

The top's 61 ungated flip-flops lie in the TAP (18, ``tck``), the sample
input (15, ``clk``), the clock and reset control (8 in ``clk``, 5 in ``hclk``
and 3 in ``tck``), the AHB bridge (7 in ``hclk`` and 2 in ``clk``) and the
BIST controller (3, ``clk``). The spare flip-flops, whose clock is tied, are
counted apart (30 at the top and 32 in each partition).

``make check-gate-activity`` holds the edges that each gate of the top passes
in each window to its bound, and all 54 rows pass. At idle no gate passes an
edge. The core gate passes 66.28% of the edges of ``clk`` at full load and
14.00% in search-only, where the pass gates are open for one pass a period
and its tails (about 1,044 of 8,000 cycles). The power checks' README gives
the open share of every gate.


Static IR drop
==============

The sign-off command solves the static drop of each level at that level's
full-load power. The partition is fed with ideal supplies at its 21
TopMetal1 pins per rail, and the top at its six taps per rail, with each
partition as a load at its pins. A static drop is linear in the current, so
the drop at 1.25 times full-load power is the measured drop times 1.25. The
2% limit at 1.25 times full load is shared as 0.8% in a partition and 1.2% at
the top, which at full load itself are 0.64% and 0.96%.

.. table:: Static IR drop (% of 1.2 V), run r13 (``signoff run``, check ir, and ``make check-ir-sum``)

   ============================= ==== =============== ========= ======== ===========================================
   Level                         Rail Full load       1.25 x    Limit at Worst spot (um, in the level's own frame)
                                                      full load 1.25 x
   ============================= ==== =============== ========= ======== ===========================================
   ``corr_partition``            VDD  0.055 (0.66 mV) 0.069     0.8      ``clkbuf_0__00231_`` (946.32, 355.827)
   ``corr_partition``            VSS  0.041 (0.50 mV) 0.052     0.8      ``_25894_`` (769.55, 359.347)
   ``morwell_det`` (estimate)    VDD  0.448 (5.38 mV) 0.560     1.2      ``clkbuf_11_0_0_clk`` (894.22, 1089.13)
   ``morwell_det`` (estimate)    VSS  0.440 (5.28 mV) 0.550     1.2      ``clkbuf_leaf_2_clk`` (1209.56, 1047.36)
   Sum of the levels             VDD  0.503           0.629     2.0
   Sum of the levels             VSS  0.481           0.602     2.0
   ============================= ==== =============== ========= ======== ===========================================

The sum adds each level's worst spot, which need not lie on one path, so it
is an upper bound of the drop at any cell. The top's worst spots are
clock-tree buffers west of the die's centre line.

The sign-off command takes the memories' power as OpenSTA counts it.
``make power-ir-accessed`` restates each level's drop with the memories from
their accesses by scaling it with the ratio of the level's power, so the
restated drop is an estimate.

.. table:: Static IR drop with the memories from their accesses (% of 1.2 V, estimate), run r13 (``make power-ir-accessed``)

   ==================== ==== =========== ========== ========== =========== ========
   Level                Rail Power ratio Command's  Restated,  Restated at Limit at
                                         drop       full load  1.25 x      1.25 x
   ==================== ==== =========== ========== ========== =========== ========
   ``corr_partition``   VDD  1.4222      0.0552     0.0785     0.0981      0.8
   ``corr_partition``   VSS  1.4222      0.0413     0.0588     0.0735      0.8
   ``morwell_det``      VDD  1.3980      0.4480     0.6263     0.7829      1.2
   ``morwell_det``      VSS  1.3980      0.4400     0.6151     0.7689      1.2
   Sum of the levels    VDD                                    0.8809      2.0
   Sum of the levels    VSS                                    0.8424      2.0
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
TM2.bR asks, joined to the top's and the partitions' TopMetal1. The supply
taps are given in the Morwell-DET Integration Notes, section Supply.


Not analysed
============

- Dynamic IR drop. Only the static drop at the average power was solved.
- Glitch power, since the gate-level run has no cell delays.
- Power in ``shift`` and ``bist``, at the slow and fast corners, and leakage
  at 125 C.
- Current density and electromigration. The sign-off command writes each
  segment's current, which is not judged.
- The drop of the SoC ring up to the taps.
- The energy of the macros' data, address and enable pins (at most 0.9 mW at
  full load). The sign-off command's power and IR keep the memories as
  OpenSTA counts them, and the drop with the accessed memory power is a
  scaling of its solve, not a solve of its own.
- The partition's drop with the top's grid in series at one spot. The top
  sees each partition as a load at its pins, so the drops are only added.
- A map of the drop. The sign-off command writes the voltage at every cell's
  supply pin, but no map is drawn, and only each level's worst spot is given.
