=====================================================
R12 Release 2.0: every layer from one RTL
=====================================================

Run r12 takes a clean checkout of commit fc111fa through ``make signoff SIGNOFF_FLAGS=--record`` with an
empty ``build/``. The flow builds both levels from the RTL of release 2.0 (releases 1.2 and 1.3 folded in,
the ``hclk`` copy of the core's busy state inverted too, ID 0x4D440200, the partition's macro read
registers behind a clock gate), with the outline and the pins of release 1.1, the macros of the partition
clocked from their read gates' net, spare cells and fill. The sign-off command runs on the partition and
then on the top, the project's own checks beside it and the flat analysis after it. The release runs
(``signoff run --release``, each level with its own output folder) followed on the same build, on commit
357808d, which adds the record to ``runs/signoff.csv``.

A first build of the run (r12 trial, a clean checkout of commit 53f4c31 with the sign-off and own checks
on commit 85c11e2, whose bench adds the history model) gave SIGNOFF PASS at both levels (29 and 31
checks) but partition hold of +0.031 ns, under the release's target of +0.040 ns. Its cause and fix are
below; commit fc111fa adds only that fix.

Setup margin at its cause
-------------------------

Between release 1.0 (run r08) and release 1.1 (run r09, the partition of runs r10 and r11) the partition's
worst setup slack at sign-off fell from +0.121 ns to +0.013 ns, at the slow corner in ``func`` and
``bist``. In run r08 the worst path ran through the cancel unit (``cancel_scale[1]`` to
``u_cancel.cancel_i[23]``), and the macro reads came next at +0.148 ns. In run r11 the worst paths were the
reads of the second history macro and of the replica::

    r11  u_history.u_macro_b.u_macro  A_CLK 1.4155  A_DOUT[6] 6.9113 (4.1 fF)  and2 0.1346  a21o 0.1094
         -> u_history.u_macro_b.rd_data[6] (sdfrbpq_2)  clock 1.2936  setup 0.3181  slack +0.0135
    r08  u_replica.u_macro  A_CLK 1.1610  A_DOUT[3] 6.7746 (6.7 fF)  buf 0.1273  nor2b 0.1623  a21o 0.1196
         -> u_replica.rdata[3] (sdfrbpq_1)  clock 1.2058  setup 0.3201  slack +0.1479

The data side of these paths did not get slower: the macro's access follows its own load, which stayed
at 4 to 7 fF, and the enable multiplexer in front of the read register took 0.24 to 0.41 ns in both
releases. What moved was the macro's clock against its read registers'. The tree builder balances a
macro's clock pins as ordinary sinks within its skew target of 0.25 ns, and the layout tool's timer on
the final wires of each release gives:

.. list-table:: Each macro's clock against its earliest read register, slow corner, final wires (ns)
   :header-rows: 1

   * - Macro
     - r08: lead, read slack
     - r11: lead, read slack
     - r12: lead, read slack
   * - ``u_history.u_macro_a``
     - +0.016, +0.173
     - +0.100, +0.266
     - +0.448, +0.702
   * - ``u_history.u_macro_b``
     - +0.021, +0.193
     - -0.104, +0.046
     - +0.427, +0.699
   * - ``u_replica``
     - +0.033, +0.140
     - -0.126, +0.092
     - +0.624, +0.834

A positive lead is a macro clocked before its read registers. In release 1.0 the tree happened to clock
every macro slightly ahead. Release 1.1 inserted the spare clusters after global placement (with their
32 flip-flops among the clock's sinks), held data slews under 0.5 ns in every repair and kept the port
buffers, so placement, the tree's clusters and their arrivals changed, and two macros landed 0.10 and
0.13 ns behind their read registers. That shift alone, about 0.15 ns on the second history macro, is the
loss. The fill is not among the causes: the sign-off command extracts without it, and the project's fill
timing took 0.017 ns off the partition's slack in run r11.

The fix
-------

Four changes act on these paths, each stated in the flow or the RTL and found by query.

- The read registers of the history and replica wrappers take the macro's output behind a clock gate
  (``u_read_gate``, enable ``rd_pending``) in place of the enable multiplexer, which took 0.24 to 0.41 ns
  of the read path. The registers and their gate stay fenced beside the macro's pins as before.
- ``flow/common/macro_clock.tcl`` leaves every macro with a read gate out of the tree and then clocks it
  through a buffer of its own (``clkbuf_macro_*``, in the gate's fence) from the net that clocks the read
  gate. The macro then leads its read registers by the gate and its branch, 0.43 to 0.62 ns at the slow
  corner. The clock stage reports each lead with the read paths' and the next stage's slack, and stops
  when a lead is under 0.1 ns (``macro_clock_lead`` in the partition's setup).
- The macro's output load is unchanged (one register pin a bit, 4 to 7 fF), since the gate took the
  multiplexer off the output.
- The partition's ECO keeps 0.12 ns of hold margin. In the trial build the sign-off command read hold on
  input ports at +0.031 ns (``pass_shift[3]`` to ``shift[3]``, ``smp_b[4]`` into history macro B) where the
  flow's timer read +0.103 ns, because the sign-off command times the fast corner alone and its port
  budgets count from another register's clock. The margin inserted 469 hold buffers.

A further register stage after the read registers was not a lever (the Morwell-DET Design Review, case
R16). The read registers' next stage keeps +0.685 ns or more (the replica's bytes into the lanes).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - corr_partition, r11
     - corr_partition, r12
     - top, r11 (1.3)
     - morwell_det, r12
   * - Sign-off verdict, record run
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 31 checks
     - PASS, 31 checks (levels, density and faults included)
   * - Sign-off verdict, release run
     - PASS, 30 checks
     - PASS, 30 checks (record within tolerance)
     - PASS, 32 checks
     - PASS, 32 checks (levels, density, faults and record included)
   * - Setup, slow corner, ``func`` and ``bist`` (ns)
     - +0.013
     - +0.261
     - +0.722
     - +0.518
   * - Setup, slow corner, ``shift`` (ns)
     - +20.517
     - +20.461
     - +7.570
     - +7.590
   * - Hold, fast corner, every mode (ns)
     - +0.041
     - +0.091
     - +0.074
     - +0.073
   * - Flat setup / hold (``make check-flat``, ns)
     - +0.046 / +0.074
     - +0.207 / +0.073
     - (flat)
     - (flat)
   * - With the fill's capacitance, setup / hold (ns)
     - +0.029 / +0.079
     - +0.136 / +0.125
     - +0.644 / +0.082
     - +0.426 / +0.084; flat +0.136 / +0.084
   * - Cells of synthesis
     - 24,480
     - 24,268
     - 14,762
     - 14,843
   * - Cell area (um2)
     - 417,267
     - 421,529
     - 404,537
     - 396,969
   * - Utilization (own check)
     - 64.37%
     - 64.68%
     - 63.69%
     - 63.09%
   * - Spare cells, share of cell area, farthest register
     - 2.30%, 132.4 um
     - 2.27%, 134.6 um
     - 2.22%, 128.0 um, 11 in use
     - 2.41%, 130.7 um, none in use
   * - Power on the full-load window (mW)
     - 17.88
     - 18.17
     - 80.96, with the four partitions
     - 82.13, with the four partitions
   * - Flat power, full / search-only / idle (mW, layout tool's timer)
     - (flat)
     - (flat)
     - 71.76 / 14.63 / 3.86
     - 72.95 / 14.89 / 3.87
   * - Power ratios, idle cells / search-only total
     - (flat)
     - (flat)
     - 6.76% / 20.38%
     - 6.64% / 20.41%
   * - Static IR drop at 1.25 times full load, both levels added
     - (flat)
     - (flat)
     - VDD 0.663%, VSS 0.658%
     - VDD 0.668%, VSS 0.644%
   * - Flat clock insertion, skew (ns)
     - (flat)
     - (flat)
     - 2.634, 0.377
     - 2.605, 0.320
   * - Flip-flops behind a clock gate
     - (flat)
     - (flat)
     - 93.96%, 92.80% with spares
     - 93.96%, 92.79% with spares
   * - Wire length (um)
     - 1,412,550
     - 1,419,200
     - 2,136,540
     - 2,032,100
   * - Mutants, all and control
     - 86.7% and 70.0%
     - 90.0% and 85.0%
     - 90.0% and 90.0%
     - 90.0% and 90.0%
   * - Coverage, lines and branches
     - 100%
     - 100%
     - 99.83%, 99.84%
     - 99.83%, 99.84%
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0

The worst paths of run r12:

::

    corr_partition  setup  u_cancel.step[1] -> u_metric.rounded[2][12]             +0.261 ns  func, bist, slow
    corr_partition  hold   bist_start -> u_bist.start                                +0.091 ns  fast
    morwell_det     setup  u_context.g_macro[3].u_sram.u_macro -> rdata[3]          +0.518 ns  func, bist, slow
    morwell_det     hold   u_report_queue.write_ptr[1] -> queue macro 1            +0.073 ns  fast
    flat            setup  +0.207 ns (func, bist, slow), hold +0.073 ns (fast)

No macro read is among the partition's ten worst setup paths; the layout tool's timer gives the reads
+0.699 ns and more on the final wires (``reports/final_macros.rpt``). The top's macros stay with the tree
builder, which clocked them 0.06 to 0.36 ns ahead of their read registers after the tree
(``reports/clock_macros.rpt``); the top's worst setup path is a context macro's read at +0.518 ns. In the flat
clock analysis the partitions' macros are clocked at 1.78 to 2.01 ns and their flip-flops at 2.29 to
2.47 ns.

The release's design targets are met: setup +0.261 ns at the partition, +0.518 ns at the top and
+0.207 ns flat against at least +0.150 ns, +0.136 ns with the fill's capacitance against +0.100 ns, and
hold +0.091, +0.073 and +0.073 ns against +0.040 ns.

Against release 1.3 the partition's synthesis has 212 cells fewer, with no enable multiplexers on its 128
read registers, and its ECO inserted 469 hold buffers, so its cell area grew by 1.0%. The top's cell area
fell by 1.9%, which was not analysed further. Power rose by 1.2 mW at full load, in the sign-off
command's figures and flat alike, all of it in the partitions (+0.29 mW each: clock +0.23 mW,
combinational +0.19 mW, sequential -0.13 mW); the ratios moved by less than 0.15 points. The top's LEF keeps the size, the pins
and their order of release 1.3 (a comparison of run r11's and this run's hand-off views), and its antenna
figures and obstructions differ.

Other results: the proofs of the bridge and the TAP (11 tasks) pass; ``make gatesim-release`` passes on
the final netlists (the bus sweep 1,024 cases, the TAP sweeps, ``random_hresetn`` and ``random_all`` seeds
1 to 16, the ID 0x4D440200) and ``make gatesim-release-fault`` fails as it must (the bus sweep at 63 points
in 8 of 8 phases and the TAP-reset sweep at 24 on the copy with release 1.2's copies, ``random_hresetn``
seed 31 on release 1.1's bridge); ``make test-stray`` passes on the RTL and fails on the fault copy; the
review's 213 judged runs come out as they must; the sign-off command's faults check passes its five
entries. ``make power-sta`` and the stricter antenna deck ran on a second build of commit fc111fa whose
GDS, DEF and netlists equal this run's byte for byte: OpenSTA gives 82.09 mW flat at full load (ratios
8.39% and 22.46%, against 6.64% and 20.41% in the layout tool's timer, the difference being OpenSTA's
reading of the flip-flops' clock pin, described in the power checks' README, section Clock-pin internal
power of the flip-flops), and the deck's 31 rules find no violation.

Not run or not judged:

- The release runs leave out the kit's extra DRC rules at this size; the record run ran them at both
  levels, fill included, without a violation.
- The fill is measured as grounded metal by the layout tool's extraction, not by the sign-off command.
- Dynamic IR drop and glitch power are not analysed.
- ``random_hresetn`` fails on release 2.0 for seeds 116 and 195 of 1 to 200 (a power-up state that holds
  a register-file access without a request, which the specification allows to hold a transfer until
  ``rst_n``); seeds 1 to 16 pass.
- The machinery of a change in metal alone (``eco/eco.mk``) was not run on the 2.0 top, which has no
  change yet.
