=======================================================================
R13 Release 3.0: power at idle and search-only, memories from accesses
=======================================================================

Run r13 takes a clean checkout of commit 2634935 through ``make signoff SIGNOFF_FLAGS=--record`` with an
empty ``build/`` (71 minutes). The flow builds both levels from the RTL of release 3.0 (the core gate, five
unit gates and six load gates of the top, the register file's decoded requests and wait limit, ID
0x4D440300) with the outline and the pins of release 1.1, spare cells and fill. The sign-off command runs on
the partition and then on the top, the project's own checks beside it, and the flat analysis and the IR drop
restated with the memories' accessed power after it. The partition's RTL is unchanged and its layout, GDS
and LEF come out byte-identical to run r12's. ``make power-sta``, ``make power-split power-split-sta`` and
``make check-antenna-strict`` followed on the same build.

.. list-table:: Verdicts of run r13
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/corr_partition.toml --record``
     - PASS, 29 checks
   * - ``signoff run signoff/morwell_det.toml --record``
     - PASS, 31 checks (levels, density and the five fault entries included)
   * - Own checks of ``make signoff``
     - every one passed, ``review`` with 321 judged runs as they must be
   * - ``check-flat``, ``power-ir-accessed``
     - PASS
   * - ``signoff run --release`` on the same build with the record added, each level with its own output
       folder
     - PASS at ``corr_partition`` (30 checks) and ``morwell_det`` (32 checks)
   * - ``make check-antenna-strict`` on the same build
     - PASS, 31 rules, 0 violations
   * - ``.ci/run`` on a clean clone of commit 1c74bf2 with an empty home folder
     - PASS in 26 minutes

Measure first
-------------

Release 2.0's power was measured again in the method of this release, on run r12's netlists and activity
(commit fc111fa; a rerun reproduced r12's windows and reports). Its OpenSTA figures come from ``make
power-sta`` on a second build of commit fc111fa, equal to run r12's layout. Its memories, counted from
their accesses, draw 45.914 mW at full load, 6.886 mW in search-only and 0.005 mW at idle, where the
timer gave 14.804, 0.292 and 0.005 mW. The history macros take 22.90 mW at full load and the replicas
22.58 mW. The top's own power split by clock-tree stage (``make power-split``, the layout tool's timer)
showed where the idle power went::

    release 2.0, idle, top 3.841 mW
    trunk clk        117 buffers   1.871 mW   (102 of them, 1.406 mW, serve ungated sinks alone)
    trunk hclk, tck   41 buffers   0.175 mW
    ungated clk sinks 597 registers, 2 memories   1.632 mW clock pins
    ungated hclk, tck 166 registers               0.129 mW
    35 gates and their subtrees                   0.029 mW
    outside the clock tree                        0.005 mW

So the top's idle power was nearly all clock: the ungated registers of the scheduler, register file,
report queue, bridge, BIST controller and TAP, and the trunk buffers that existed only to reach them. In
search-only the datapath gate's subtree added 0.570 mW. The levers of the specification's section Clock
gates of the top follow from this: a gate for every unit whose state holds while it waits, the core gate
above the partition and datapath gates so that the trunk ends near the clock's entry into the band, and
load gates in ``hclk`` and ``tck`` where the registers load on a known condition.

The design
----------

The gates' causes cover each unit's state, pulses, acknowledges and pending comparisons, with a
three-cycle tail, as the plan's review asked (cases R17 and R18). Each unit gate is open in BIST and in
reset. Registers that take a port event at its own edge stay on the running clock or are gated from the
port's own decode. A reviewer who had no part in the change found one fault: a power-up state could leave
``bist_start`` high with the BIST controller's gate closed, so the pulse never fell (case G6).
``bist_start`` joined the controller's cause, and the queue's cause holds while its BIST engine runs.
``make prove-gates`` proves that no register behind a unit or load gate changes at an edge that its gate
stops.

The plan's reading of release 2.0 also asked for every transfer to end. ``random_hresetn`` with seeds 116
and 195 hung on release 2.0 because the register file powered up in an access state with its request
flip-flop low. Its requests are now decoded from its state. Directed runs then found three power-up states
of its neighbours that still held a transfer (the context engine in its scan, the scheduler in a search and
a partition with a pass active, each with nothing in flight), so the register file ends an unanswered
access with ERROR after 16,383 ``clk`` cycles, 2.6 times the longest wait after a reset.
``random_hresetn`` and ``random_all`` pass seeds 1 to 200 on a netlist of this RTL, and ``neighbour_stuck``
(``make test-stray``) forces each held state.

Power, before and after
-----------------------

Both engines read the same activity. Memories are counted from their accesses in both columns, since their
accesses do not change (45.914, 6.886 and 0.005 mW).

.. list-table:: Power of the block (mW), release 2.0 (run r12's netlists) against release 3.0 (run r13)
   :header-rows: 1

   * - Figure
     - 2.0, layout tool's timer
     - 3.0, layout tool's timer
     - 2.0, OpenSTA
     - 3.0, OpenSTA
     - Release 3.0's target
   * - Standard cells, idle
     - 3.862
     - 0.688 (17.82%)
     - 5.648
     - 0.788 (13.96%)
     - at most 50% of 2.0's
   * - Standard cells, search-only
     - 14.598
     - 11.528 (78.97%)
     - 18.152
     - 13.478 (74.25%)
     - at most 90% of 2.0's
   * - Total, full load
     - 104.062
     - 101.408 (-2.55%)
     - 113.247
     - 109.253 (-3.53%)
     - at most 1% above 2.0's
   * - Standard cells, full load
     - 58.148
     - 55.495
     - 67.333
     - 63.339
     -
   * - Idle cells over full-load cells
     - 6.64%
     - 1.24%
     - 8.39%
     - 1.24%
     - at most 15% (specification)
   * - Search-only total over full-load total
     - 20.65%
     - 18.16%
     - 22.11%
     - 18.64%
     - at most 35% (specification)

The top's own power fell from 3.841 to 0.667 mW at idle and from 4.458 to 1.389 mW in search-only::

    release 3.0, idle, top 0.667 mW
    trunk clk         26 buffers   0.435 mW   (8 of them, 0.128 mW, serve ungated sinks alone)
    trunk hclk, tck   21 buffers   0.105 mW
    ungated clk sinks  28 registers   0.077 mW   (sample input 15, clock and reset control 8, BIST 3, bridge 2)
    ungated hclk, tck  33 registers   0.022 mW
    gates                             0.023 mW   (core gate 0.002, every gate below it 0)
    outside the clock tree            0.005 mW

What still runs at idle is the clock's path from the south-west corner to the core gate and to the port
registers, which the specification keeps on the running clock. 99.52% of the block's flip-flops are behind
a gate (98.29% with the spare flip-flops counted as ungated), against 93.96% in run r12. ``make
check-gate-activity`` read from the same activity: at idle no gate of the core, bus or TAP passes an edge;
in search-only the core gate is open 14.00% of the window, one pass a period; at full load 66.28%.

At full load the sign-off command gives 78.160 mW for the top with its partitions (82.131 mW in r12) and
18.171 mW for a partition (unchanged). In the flat analysis (the layout tool's timer, the timer's
memories) the top's own cells and macros draw 4.091, 1.389 and 0.667 mW at full load, search-only and
idle, against 6.743, 4.458 and 3.841 mW in release 2.0. In search-only most of the power lies in the
partitions, which this release leaves as they were: they draw 10.43 mW of the window's 11.82 mW (``make
power-split``, the timer's memories included).

The memories' accesses, and with them their power, are those of release 2.0 in every window. Only the
queue macros' clock changed. It now stops with the report queue's gate, so that each port of the two
macros together sees at most 800 edges in a window where it saw 160,000, and none of the edges that fell
away carried an access.

Timing and clock
----------------

.. list-table:: Worst slack (ns), run r12 against run r13
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - Setup, partition, ``func`` and ``bist``, slow
     - +0.261
     - +0.261
   * - Setup, top, ``func`` and ``bist``, slow
     - +0.518
     - +0.530
   * - Setup, flat, slow
     - +0.207
     - +0.207
   * - Hold, partition, fast
     - +0.091
     - +0.091
   * - Hold, top, fast
     - +0.073
     - +0.122
   * - Hold, flat, fast
     - +0.073
     - +0.122
   * - Setup with fill, partition / top / flat
     - +0.136 / +0.426 / +0.136
     - +0.136 / +0.436 / +0.136
   * - Flat insertion / skew of ``clk``
     - 2.605 / 0.320
     - 3.159 / 0.378

The partition's worst setup path is unchanged (``u_cancel.step[1]`` to ``u_metric.rounded[2][12]``). The
top's is now the core reset into the core gate's test enable
(``u_clock_reset.u_port_reset.stage2`` to ``u_core_gate.u_icg/SCE``, +0.530 ns), since that gate's clock
arrives early, and its worst hold is the queue's BIST address into a queue macro (+0.122 ns). The extra gate
levels add about 0.55 ns of insertion, within the 5.1 ns limit. The top's macros lead their read registers
by 0.133 to 0.438 ns on the final wires, and the partition's by 0.427 to 0.624 ns as in r12.

The first layout of this release (a trial from the RTL before the review's fixes, not recorded in
``runs/signoff.csv``) had a flat hold of +0.045 ns, on ``rpt_ready`` to ``rpt_valid``. The top alone read
that path at +0.106 ns: the port budgets count from the clock of a register at the mean arrival, which the
flat analysis picks in a partition (1.095 ns) and the top in its band (1.155 ns), and ``rpt_valid`` now sits
below two gates. The top's ECO keeps 0.12 ns of hold as the partition's does, and the flat hold rose to
+0.122 ns.

Cells, area and the rest
------------------------

.. list-table:: Other figures, run r12 against run r13
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - Top cells of its own (synthesis)
     - 14,843
     - 14,725
   * - Top cell area (um2)
     - 396,969
     - 403,160
   * - Utilization, partition / top
     - 64.68% / 63.09%
     - 64.68% / 63.58%
   * - Spare clusters at the top, share, farthest register
     - 32, 2.41%, 130.7 um
     - 30, 2.23%, 132.2 um
   * - Static IR drop at 1.25 times full load, sum of levels, sign-off power
     - VDD 0.668%, VSS 0.644%
     - VDD 0.629%, VSS 0.602%
   * - The same with the memories' accessed power (estimate)
     - VDD 0.924%, VSS 0.890%
     - VDD 0.881%, VSS 0.842%
   * - Static IR drop of the top alone at full load, sign-off power
     - VDD 0.479%, VSS 0.474%
     - VDD 0.448%, VSS 0.440%
   * - The top alone at 1.25 times full load, the memories' accessed power (estimate)
     - VDD 0.826%, VSS 0.816%
     - VDD 0.7829%, VSS 0.7689%
   * - Mutants caught, top (all / control)
     - 90% / 90%
     - 90% / 85%
   * - Coverage, top (lines / branches)
     - 99.83% / 99.84%
     - 99.58% / 99.51%
   * - Partition cells (synthesis), mutants caught (all / control), coverage
     - 24,268, 90% / 85%, 100%
     - 24,268, 90% / 85%, 100%

``make check-tm2-spacing`` found the TopMetal2 stripes 5 um apart on this run's layout (70 TopMetal2
shapes, all wider than 5 um). The density with fill of the top with its partitions passes the kit's rules
(global Metal1 to Metal5 37.0% to 44.3%, TopMetal1 41.7%, Activ 37.3%). The proofs pass (bridge 8, TAP 3,
gates 3 and the drop counter 2 tasks, covers reached), and the five fault entries and the gate faults
fail them as they must.

The top's cells grew by the gates and the hold buffers of the 0.12 ns margin (860 against 285). The top's
coverage misses the wait limit's branch and the bridge's stale-access branch, which only power-up states
reach, and the unit gate's branch that holds a tail of zero, which the gate itself never clocks. The two
new mutant survivors of the top's draw (3 and 93) sit in the report queue's gate and are argued in the
specification's section Mutants that no output shows. The sign-off command's bars are 90% of lines and
branches covered and 85% of 30 mutants caught, 70% of 20 in control. The top's LEF keeps release 2.0's
size, 243 pins, their order, directions and port shapes; its antenna figures and obstructions differ. The
partition's GDS density, run with the kit's deck on this release's partition GDS, is that of run r09
within 0.11 points.

What failed or was not checked
------------------------------

- The trial layout's flat hold of +0.045 ns (above), fixed before this run.
- The memory power counts the energy of each clock edge by the state of its port, from the kit's scalar
  Liberty energies at the typical corner. The data, address and enable pins' energy (at most 0.9 mW at
  full load) is left out, and the IR restatement scales each level's drop by its power.
- The wait limit is exercised only on the RTL, with held states that the run forces.
- No dynamic IR, glitch power or on-chip variation in the views, as in run r12.
- The release runs of the sign-off command leave out the kit's extra DRC rules at this size. The record
  run ran them at both levels without a violation.
- The machinery of a change in metal alone was run on a trial layout of the top that preceded the wait
  limit, in a scratch copy, not on run r13's layout (ID 0x4D440301 through two spare cells, signed off for
  slack, electrical and routing, the ID read and equivalence). Its scripts were mended where they had
  assumed release 2.0's netlist.
