=========================================================
R06 Context channels at 45 um, and sign-off on that outline
=========================================================

Run r05 signed off an outline whose band was sized for context channels of 78 um: one track on Metal3
or Metal5 for every net of a channel at the capacity that global routing leaves. The top's utilization
was then 51.5% against 62%. A third outline takes the plan's floor of 45 um for those channels. The die
becomes 3,199.68 x 2,131.92 um (6.821 mm2, from 6.989), the partition 1,567.68 x 865.62 um, the band
390.60 um, and the channels come out at 52.9 um once the macros are snapped to rows.

.. list-table::
   :header-rows: 1

   * - Band (um)
     - Channels (um)
     - Global route
     - Detailed route
     - Top setup / hold (ns)
     - Top utilization
   * - 439.7 (r05)
     - 79.4
     - no overflow
     - clean
     - +0.471 / +0.073
     - 51.5%
   * - 341.5 (r04)
     - 30.2
     - overflow, 30 wires on 19 tracks
     - not reached
     - not reached
     - 62.1% placed
   * - 390.6 (this run)
     - 52.9
     - no overflow
     - clean
     - +0.105 / +0.075 (flow, sign-off RC corners)
     - 58.3%

The first sign-off of the top on this outline failed one check, crossings: chain 18 ended on
``u_clock_reset.u_core_busy_hclk.stage1``, which then fed ``scan_out[18]`` besides its second stage.
Its D comes from ``core_busy`` through a buffer, which the stitcher's test for a first stage did not
look through. The stitcher now places the second stage of every synchronizer right behind its first
stage; the twelve first stages of the top each feed only their second stage. The partition, with one
clock, kept its chains and its layout (its GDS is the same file).

The partition's sign-off on this outline (flow of commit 0959520) ends OPEN with 27 checks passed and
only the listed mutant score open: setup +0.065 ns, hold +0.085 ns at the fast corner, 17.96 mW on the
full-load window, IR drop 0.089% (limit 0.64%), utilization 63.5%, no DRC or LVS error. The top's
sign-off (flow of commit a8166da with the new stitching) ends OPEN with 29 checks passed and only
``levels`` open, because the partition's own run is OPEN: setup +0.178 ns, hold +0.076 ns, clock
latency 2.72 ns and skew 0.22 ns at the level, 81.28 mW on the full-load window with the partitions,
IR drop 0.495% (limit 0.96%), no DRC or LVS error, mutants 90.0% and 85.0%. The IR drops of both
levels added at 1.25 times full-load power are 0.556% on VDD and 0.671% on VSS (make check-ir-sum).

The project's own checks on the final layouts: flat timing has no negative slack in any mode or corner
(setup +0.042 ns, hold +0.066 ns), flat clock insertion 2.781 ns and skew 0.383 ns, 93.96% of the
flip-flops gated, idle standard-cell power 6.93% and search-only total power 20.51% of full load, the
TopMetal2 spacing rule holds, and the scan, four-state and BIST simulations pass. The top's utilization
of 58.3% is still under 62%.

Partition, verdicts of the command:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        12 of 12 items passed
   PASS  lvs          11 of 11 items passed
   PASS  electrical   28 of 28 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      15 of 15 items passed
   PASS  slack        63 of 63 items passed
   PASS  macros       11 of 11 items passed
   PASS  coverage     5 of 5 items passed
   PASS  power        3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       15 of 15 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          29 of 29 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      18 of 18 items passed
   OPEN  mutants      1 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN corr_partition (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt, level

Top, verdicts of the command:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  corners      15 of 15 items passed
   PASS  slack        72 of 72 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        14 of 14 items passed
   PASS  clocks       33 of 33 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          31 of 31 items passed
   PASS  lvs          12 of 12 items passed
   PASS  rtl          6 of 6 items passed
   PASS  coverage     9 of 9 items passed
   PASS  power        5 of 5 items passed
   PASS  macros       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  levels       0 of 1 items passed
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN morwell_det (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, r
