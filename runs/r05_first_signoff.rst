==================================================
R05 First sign-off of both levels in every mode
==================================================

The sign-off command ran on the partition and then on the top, each in all three modes (func, shift,
bist) at the slow, typical and fast corners, on the final layouts of the flow of commit 681b408 (RTL of
commit d23be80, bench of commit 3a623d5), with ``--record``. The partition's run took 38 minutes and
the top's 26 minutes, one after the other.

The partition ends OPEN: everything passes but the mutant score, which signoff/pending lists. The top
ends OPEN as well: all of its own checks pass, and only ``levels`` stays open, because the partition's
own run is OPEN rather than PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup WNS, worst mode and corner (ns)
     - +0.111
     - +0.471
   * - Hold WNS, worst mode and corner (ns)
     - +0.092 (fast)
     - +0.073
   * - Clock latency and skew at the level (ns)
     - 1.180 and 0.172
     - 2.682 and 0.154
   * - Power on the full-load window (mW)
     - 17.74
     - 80.54, partitions included
   * - Static IR drop at that power, worst rail
     - 0.046% (limit 0.64%)
     - 0.431% (limit 0.96%)
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0
   * - Utilization, as the command counts it
     - 63.3%
     - 89.1% of the core, partitions counted as used
   * - Mutants caught, all and control
     - 83.3% (open) and 70.0%
     - 90.0% and 85.0%

The project's own checks ran on the same layouts: flat timing over both levels has no negative slack in
any mode or corner (setup +0.069 ns, hold +0.063 ns), the flat clock reaches every flip-flop within
2.697 ns with 0.418 ns of skew, 93.96% of the flip-flops are behind a clock gate, the idle standard-cell
power is 7.31% and the search-only total power 20.71% of full load, the IR drops of both levels added at
1.25 times full-load power are 0.595% on VDD and 0.581% on VSS, the TopMetal2 spacing rule holds, and
the scan, four-state and BIST simulations of the final netlists pass. The top's utilization (51.5%
against 62%) is the other open item.

Fixes on the way to this run, each from an earlier run of the command: port buffers at every partition
port (electrical), hold at the fast corner into a history macro by the ECO stage at sign-off's RC
corners (slack, -7 ps), setup margin in the partition so that its view's minimum period on the clock
pin stays under 7.8125 ns (top slack, -2 ps), and diodes at the partitions' inputs (top antenna, three
nets up to a ratio of 381).

Partition, verdicts of the command:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  coverage     5 of 5 items passed
   PASS  bench        12 of 12 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  corners      15 of 15 items passed
   PASS  slack        63 of 63 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       15 of 15 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          29 of 29 items passed
   OPEN  mutants      1 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN corr_partition (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt, level

Top, verdicts of the command:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        14 of 14 items passed
   PASS  crossings    11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  corners      15 of 15 items passed
   PASS  slack        72 of 72 items passed
   PASS  lvs          12 of 12 items passed
   PASS  clocks       33 of 33 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          31 of 31 items passed
   PASS  rtl          6 of 6 items passed
   PASS  coverage     9 of 9 items passed
   PASS  macros       15 of 15 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   OPEN  levels       0 of 1 items passed
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN morwell_det (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, r
