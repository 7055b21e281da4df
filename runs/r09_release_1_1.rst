=====================================================
R09 Release 1.1: spare cells and fill at both levels
=====================================================

Run r09 takes a clean checkout of commit 8298995 through ``make signoff SIGNOFF_FLAGS=--record`` with
an empty ``build/``, on the RTL frozen at commit d23be80. Against release 1.0 (run r08) the layout flow
inserts spare-cell clusters after global placement, holds data slews under 0.5 ns in every repair,
keeps the port buffers, keeps 0.2 ns of setup margin in the ECO, and adds fill to each level's GDS.
The top's sign-off configuration judges density. The release runs (``signoff run --release``, each
level with its own output folder) followed on the same build, on commit 4b8f17b, which adds the
record to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - corr_partition, r08
     - corr_partition, r09
     - morwell_det, r08
     - morwell_det, r09
   * - Sign-off verdict, record run
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 30 checks
     - PASS, 30 checks, density included
   * - Sign-off verdict, release run
     - PASS, 30 checks
     - PASS, 30 checks (record within tolerance)
     - PASS, 31 checks
     - PASS, 31 checks (levels, density and record included)
   * - Setup / hold, worst of every mode and corner (ns)
     - +0.121 / +0.086
     - +0.013 / +0.041
     - +0.509 / +0.072
     - +0.721 / +0.074
   * - Setup / hold with the fill, layout tool's timer (ns)
     - no fill
     - +0.029 / +0.079
     - no fill
     - +0.644 / +0.082
   * - Cell area (um2)
     - 395,599
     - 417,267
     - 371,798
     - 404,537
   * - Utilization (own check)
     - 62.76%
     - 64.37%
     - 61.08%
     - 63.69%
   * - Spare clusters, share of cell area
     - none
     - 32, 2.30%
     - none
     - 30, 2.22%
   * - Power on the full-load window (mW)
     - 17.87
     - 17.88
     - 81.01, with the four partitions
     - 80.96
   * - Static IR drop, worst rail
     - 0.065%
     - 0.054%
     - 0.478%
     - 0.481%
   * - Wire length (um)
     - 1,367,960
     - 1,412,550
     - 2,083,770
     - 2,136,540
   * - Mutants, all and control
     - 86.7% and 70.0%
     - 86.7% and 70.0%
     - 90.0% and 90.0%
     - 90.0% and 90.0%
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0

Cause and fix
-------------

The spare clusters alone (flow of commit 3e8254b) took the partition's routed slack before the ECO from
+0.036 to -0.146 ns, with the cancel unit's path from ``cancel_scale[1]`` to ``u_cancel.cancel_i[23]``
worst, and an ECO margin of 0.06 ns left +0.038 ns. An ECO margin of 0.2 ns gave +0.124 ns; 0.3 ns
gave +0.105 ns, because the repair stopped where it priced area above slack.

The fill was then measured by extraction. On that layout it cost the partition 0.065 ns and the top
0.206 ns of setup at the slow corner. The top's worst path with fill ran from
``u_context.metric_now[4]``, an ``sg13g2_sdfrbpq_1`` driving 168 fF with a 1.06 ns slew, through an
``sg13g2_inv_1`` driving 183 fF at 1.14 ns, into a context macro. Such weak drivers on long nets
gain the most delay from the fill's capacitance. The flow now sets a maximum transition of 0.5 ns in
the placement, routing and ECO sessions (not in the sign-off constraints), and the ECO runs
``repair_design`` as well. With the limit the fill cost 0.010 ns at the top and nothing at the
partition on that layout. Repair at placement then folded 20 of the top's AHB port buffers into
inverters, which the sign-off command's ``port_buffers`` check failed, so the port buffers are now
``dont_touch`` from the moment they are inserted.

The first fill kept 1.0 um from every other shape. The top's worst Metal2 window was 23.8% (limit 25%),
in the band west of the centre, where the drawn Metal2 is 11% in short pieces, so Metal2 and Metal3
keep 0.6 um now. The kit's extra rules found filler shapes narrower than 1 um and filler spacings under
0.42 um on Metal2 to Metal5, where boxes of neighbouring free pieces touched. The fill stage now drops
the second box of every pair closer than the fill gap.

The cluster at the top's south-west entry had its clock gate placed 893 um away, since the entry's
60 um of rows were full. The entry keeps 80 um of rows, and the spare check fails a cluster with a cell
more than 80 um from its centre.

Results
-------

Both levels passed the sign-off command in the record run, the top with the kit's density deck on its
GDS, partitions included, and with the kit's extra DRC rules at both levels. The own checks passed on
the final layouts, but for one four-state run (below): flat timing (setup +0.046 ns in ``func`` and ``bist`` at the slow corner, hold
+0.074 ns at the fast corner), flat clock insertion 2.634 ns and skew 0.377 ns over 12,474
flip-flops, the IR drops of both levels added at 1.25 times full load (VDD 0.663%, VSS 0.658%), the
TopMetal2 spacing rule, the power ratios (idle 6.76%, search-only 20.38%), gating (93.96% with the
spare flip-flops left out, 92.80% with them counted as not gated), utilization, the timing with fill,
the hand-off views, the replica model and the spare cells. A few lines of the reports:

::

    SIGNOFF PASS corr_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS morwell_det: 30 passed; not applicable: frozen, rebuilt, faults, record
    Metal2     Density % = 40.55%  [Min = 35.00%,  Max = 60.00%]   (the top's density deck)
    pass: 3320 registers, 0 beyond 150 um of a cluster, farthest 128.0 um
    corr_partition  func   slow        0.046      0.029   -0.017    0.250      0.279   +0.028
    morwell_det     func   slow        0.694      0.644   -0.050    0.306      0.317   +0.011
    skew 0.377 ns over 12474 flip-flops (limit 0.7)

In the record run two own checks failed on the spare cells, not on the design: the scan flush check
stopped on the partition's 32 spare flip-flops, which are off the chains by design
(``scan: corr_partition has 32 scan flops and 0 plain flops on no chain``), and the four-state check
on the tied clock of the spare cells (``xprop: clock net spare_00_low_4 is driven by sg13g2_tielo``).
Their scripts now count the spare flip-flops apart and leave out cells whose clock is a tie cell
(commits 0a6311b and a887805), and ``make gatesim`` ran again on the same build. The scan flushes, the
BIST and 28 of the 29 four-state runs passed. Run ``random_hresetn`` with seed 1 failed:

::

    BENCH FAIL random_hresetn: first read after the release gave OKAY 00000000 (at 7469.0 ns)

It starts the whole design random and pulses only ``hresetn``, so the core is never reset. A dump of the
run shows the bridge's random ``rf_start`` opening a register-file access to a partition in the first
clk cycle. The bus read of the ID started its access at 260 ns while that one was open, and the
register file's completion at 7,376 ns ended the bus read with the partition's data. A core reset starts
the bridge and the register file idle together, so the pairing cannot arise after one. The
specification (section Verification) asks only that a transfer end where the core is never reset; the
run's first-read check asks for ERROR or the ID. The check is kept and the run stands as a miss in
``signoff/pending``. In run r08 all 29 passed; the spare cells changed the netlist and so the random
start. The layout and every other result are those of the clean run.

What moved against run r08: the partition's setup margin fell from +0.121 to +0.013 ns, while the
top's rose from +0.509 to +0.721 ns. The partition's worst paths are now the history and replica macro
reads, 6.8 to 6.9 ns from the macro's clock, into read registers whose clock arrives about 0.09 ns
before the macro's (the layout tool's report of the final layout). Cell area grew by 5.5% in the
partition and 8.8% at the top, of which the spares are 2.3% and 2.2%, and the rest the buffering and
sizing for the slew limit and the kept port buffers. Utilization rose accordingly, and wire length by
3.3% and 2.5%. Power and IR drop moved by less than 0.1 mW and 0.02 points. Skew rose from 0.260 to
0.377 ns and flat hold fell from +0.082 to +0.074 ns.

Not run or not judged:

- The release runs leave out the kit's extra DRC rules at this size; the record run ran them.
- The fill's timing is measured by the layout tool's extraction with the fill as grounded metal, not
  by the sign-off command, which extracts without fill. The partition's extraction leaves out the top's
  TopMetal1 fill above it, and Activ fill is left out of every extraction.
- The kit's memories are black boxes inside DRC and LVS, and the top's DRC takes the partition's from
  its own run.
- The stricter copy of the kit's antenna deck and ``make power-sta`` were not run again.
- Dynamic IR drop and glitch power are not analysed.

The spare clusters of both levels are drawn in ``doc/figures/morwell_det_spares.png`` and
``doc/figures/corr_partition_spares.png``, and the final layouts in ``doc/figures/morwell_det_final.png``
and ``doc/figures/corr_partition_final.png``, all from this run's layouts.
