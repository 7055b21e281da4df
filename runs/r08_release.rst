=========================================
R08 Release 1.0: sign-off of both levels
=========================================

Run r08 takes a clean checkout of commit 2668b52 through ``make signoff`` with an empty ``build/``:
synthesis, both layouts of arrangement A (run r07), the hand-off views, the sign-off command on the
partition and then on the top, and the project's own checks. The flow is that of commit 9e4ee7e, the
RTL that of commit d23be80, and the testbench adds the BISTs over faulty replica macros of commit
2668b52. A first call with ``--release --record`` together was refused by the sign-off command, which
compares a release with the record and so wants the record written in a run of its own. The record
run (``SIGNOFF_FLAGS=--record``) followed on the same build, and the release runs (``signoff run
--release``, each level with its own output folder) on commit f81c211, which adds only the record to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - corr_partition
     - morwell_det
   * - Sign-off verdict, record run
     - PASS, 29 checks
     - PASS, 30 checks
   * - Sign-off verdict, release run
     - PASS, 30 checks (record within tolerance)
     - PASS, 31 checks (levels and record included)
   * - Setup / hold, worst of every mode and corner (ns)
     - +0.121 / +0.086
     - +0.509 / +0.072
   * - Clock latency / skew at the level (ns)
     - 1.294 / 0.132
     - 2.526 / 0.173
   * - Power on the full-load window (mW)
     - 17.87
     - 81.01, with the four partitions
   * - Static IR drop, worst rail
     - 0.065%
     - 0.478%
   * - Die (um)
     - 1,558.08 x 876.96
     - 3,180.48 x 2,120.58
   * - Utilization (own check)
     - 62.76%
     - 61.08%
   * - Mutants, all and control
     - 86.7% and 70.0%
     - 90.0% and 90.0%
   * - Lines and branches
     - 100% and 100%
     - 100% and 100%
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

The own checks all passed on the final layouts. Flat timing has no negative slack in any mode or corner
(setup +0.080 ns at the slow corner in ``func`` and ``bist``, hold +0.082 ns at the fast corner), flat
clock insertion is 2.559 ns and skew 0.260 ns over 12,474 flip-flops, the IR drops of both levels added
at 1.25 times full load are 0.659% on VDD and 0.669% on VSS, and the TopMetal2 spacing rule holds. Of
the flip-flops 93.96% are gated, idle standard-cell power is 6.83% and search-only total power 20.45% of
full load. The 29 four-state runs, the scan and BIST simulations, the hand-off views check and the
replica model check pass. A few lines of the reports:

::

    SIGNOFF PASS corr_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS morwell_det: 30 passed; not applicable: frozen, rebuilt, faults, record
    insertion 2.559 ns at u_threshold.g_scale[3].bound[5]$_DFF_P_/CLK (limit 5.1)
    skew 0.260 ns over 12474 flip-flops (limit 0.7)
    idle_cells_over_full_cells_pct 6.83 (limit 15)
    search_total_over_full_total_pct 20.45 (limit 35)

Against run r06, the die shrinks from 6,821,462 to 6,744,462 um2, the top's utilization rises from 58.3%
to 61.1%, the flat setup margin grows from +0.042 to +0.080 ns, and the partition's mutant score from
83.3% to 86.7%. Mutant 33, the replica's March element that ends at the other end, now fails in
``+test=tap`` at the first BIST over faulty replicas, and at no other check. Mutants 13, 16 and 21 were
set aside by the sign-off command's own rule (a RAM's idle pins, unused reads, word order or scan mode)
and redrawn. The bench's nine runs took 36.0 s at the partition and 35.3 s at the top.

Not run or not judged:

- The release runs leave out the kit's extra DRC rules at this size. The record run ran all 862 rules
  of the deck without a violation.
- Neither run checks density. The kit's density deck (``run_drc.py --density_only``, run outside the
  flow on this run's GDS) fails at both levels on Metal1 to Metal5, TopMetal1 and the fill windows,
  since the block holds no fill (Metal5 at 13.9% at the top and 12.7% in the partition, against 35%).
- The kit's memories are black boxes inside DRC and LVS.
- A stricter copy of the kit's antenna deck, which does not count a driver that only a higher metal
  joins as a diode, was run outside the flow on the top's merged GDS of this run (partitions included)
  and found no violation. It is not part of ``make signoff``.
- The power of the levels added (81.01 mW) is 9.2 mW above the flat analysis (71.77 mW), almost all in
  sequential power. The same script in OpenSTA (``make power-sta``, run afterwards on this run's
  activity files) gives 81.36 mW, so the difference lies in the two engines' clock-pin internal power
  of the flip-flops, not in the activity.
- Dynamic IR drop and glitch power are not analysed.
