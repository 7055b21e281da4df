==================================================================
R11 Release 1.3: resets released together, in metal on the 1.2 top
==================================================================

Run r11 takes a clean checkout of commit 584a3e1 through ``make signoff SIGNOFF_FLAGS=--record`` with an
empty ``build/``. The flow rebuilds both levels of release 1.1 from the frozen RTL and the unchanged flow
scripts, makes release 1.2's change on the routed 1.1 top (``eco/metal_eco.tcl``) and then release 1.3's
on the routed and filled 1.2 top (``eco/metal_eco_mr2.tcl``), extracts it, redoes the fill on Metal1 to
Metal3, and runs the sign-off command on the partition and on the 1.3 top
(``signoff/morwell_det_mr2.toml``, with its ``[frozen]`` table against the 1.2 top). The project's own
checks run on the 1.3 top with the 1.1 partition beside the sign-off command (``make mr2-checks``), and
the flat analysis after it. The release runs followed on the same build, on commit 9a6c802, which adds
the record to ``runs/signoff.csv``.

Why the change
--------------

In releases 1.1 and 1.2 the copies of the core's state in ``hclk`` and ``tck`` came out of their own reset
reading the core as up. With ``rst_n`` and ``hresetn`` released together the bridge took a transfer into a
core still in reset, the request was carried out after the core's release though the transfer had ended
with ERROR, and its acknowledge could end the next transfer (the Morwell-DET Design Review, case C4 of the
release 1.2 change). On the 1.2 netlist ``make gatesim-mr2`` finds this at 63 points of its sweep, for
example::

    both resets released 1.25 ns after an hclk edge at clk phase 0.312: a write of 0x300 to THRESH_MULT
    taken at the first edge ends ERROR, and the next read of THRESH_MULT ends OKAY 0x300, not 0x0A0

The proofs find it on the 1.2 RTL as task ``together`` (a start made from a request taken while the core
was in reset) and ``ends_together``. The patch (``eco/mr2_rtl.patch``) inverts the two copies of
``core_down``, has the bridge's ``legal`` term ask for the core up, and has the TAP drop an open BIST
request once the core's reset reaches ``tck``. The review of the first form of the patch (the design
review, release 1.3 change) found that it reported a BIST that ``rst_n`` had stopped as refused (case D11),
so the TAP now leaves refused clear, and that the specification gave the BIST's closing reset as 16 cycles
where the design has 32 (case D8).

The change in metal
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - morwell_det_mr1, r10
     - morwell_det_mr2, r11
   * - Sign-off verdict, record run
     - PASS, 31 checks
     - PASS, 31 checks (frozen against the 1.2 top, levels and density included)
   * - Sign-off verdict, release run
     - PASS, 32 checks
     - PASS, 32 checks (record within tolerance)
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0 against the 1.1 top
     - 0, 0, 0, 0 against the 1.2 top (sign-off, check frozen)
   * - Spare cells in use
     - 7
     - 11: release 1.2's seven (``spare_08_or2_1_0`` moved from ID bit 0 to bit 1), and
       ``spare_05_inv_1_0``, ``spare_01_and2_1_0``, ``spare_22_inv_1_0``, ``spare_22_and2_1_0``
   * - Nets whose wiring changed
     - 28 against the 1.1 top: 22 whose pins change and 6 neighbours
     - 19 against the 1.2 top: 16 whose pins change (5 of them new) and routed again, 2 that only lose a pin
       and are cut back (``_12468_``, ``net14036``), and ``eco_id_data0``, whose two pins moved to
       ``eco_id_data1``; no neighbour
   * - Masks changed
     - Metal1, Via1, Metal2, Via2, Metal3 and their fill against 1.1
     - Metal1, Via1, Metal2, Via2, Metal3 and the fill on Metal2 and Metal3 against 1.2; the same five
       masks against 1.1
   * - Masks kept (sign-off, check frozen)
     - every base layer with its fill, Via3 to TopMetal2
     - every base layer with its fill, Via3 to TopMetal2, and the Metal1 fill
   * - Setup / hold, worst of every mode and corner (ns)
     - +0.721 / +0.074
     - +0.722 / +0.074
   * - Wire length (um), vias
     - 2,137,893, 190,075
     - 2,139,937, 190,175
   * - Top cells of its own (synthesis of the RTL)
     - 14,779
     - 14,762
   * - Power on the full-load window (mW)
     - 80.96
     - 80.96
   * - Static IR drop, worst rail
     - 0.481%
     - 0.481%
   * - Fill boxes on Metal2 / Metal3 (boxes removed and added)
     - 85 and 61 / 58 and 13 against the 1.1 top
     - 109 and 74 / 31 and 25 against the 1.2 top; every other layer's fill equal to release 1.2's
   * - Density at the top with its partitions (kit's deck)
     - Metal1 37.13%, Metal2 40.55%, Metal3 42.23%
     - Metal1 37.11%, Metal2 40.55%, Metal3 42.24%; every rule passes
   * - Smallest AHB port margin of the top's views (ns)
     - 0.076
     - 0.076; ``haddr[0]``'s setup margin 7.741 (8.304 in r10), through the new ``legal`` term

The long Metal3 wire is ``core_down``'s inverted ``Q`` (net ``_00024_``) on its way to the TAP's
synchronizer, about 1,070 um. The path is a crossing into ``tck``, bounded by the SDC's ``clk`` period, and
the top's electrical and timing checks pass with it.

.. figure:: ../doc/figures/morwell_det_mr2_change.png

   The changed wires (Metal1 green, Metal2 blue, Metal3 orange), the wires that they replace (thin grey)
   and the spare cells in use (red) over the top's cells, run r11
   (``make build/morwell_det_mr2/change.png``). The bar is 50 um. Cluster 01 is at the left, cluster 05
   and the core's state flops in the middle, and cluster 22 at the TAP on the right. The long Metal3 wire
   takes ``core_down``'s inverted ``Q`` to the TAP's synchronizer.

Cause and fix in the flow
-------------------------

With release 1.2's controls alone (``tools/eco_route.tcl``) the router moved wires above Metal3. The
first-stage pins that move to the core's state flops leave the rest of their old nets as stubs, and the
router's repair passes around them rerouted up to ten neighbours, some on Metal4 and Metal5, whatever their
layer range or order. Rerouting the nets that only lose a pin instead removed their Metal4 and Metal5
shapes, and keeping their wires with the router free to touch them still moved them. The change is
therefore routed in a scratch design written as DEF, where every net other than the changed ones is a
special net (``eco/hold_nets.py``), so that the router neither moves nor rips it, and the changed nets'
wiring is put back into the edited database (``eco/splice_wires.py``, ``eco/apply_wires.tcl``). A net that
only loses a pin keeps its wire, and only the stub that served the pin goes, up to its first Via2; where
that leaves a via stack's Metal3 pad alone, a patch keeps the pad at the minimum area. The router's final
check of the scratch design also lists faults among the held nets (off-grid points, narrow patches and
spacing at patches), which come from writing regular wires as special ones. Those wires are unchanged in
the real layout, and the sign-off DRC passes on it.

Results
-------

::

    SIGNOFF PASS corr_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS morwell_det_mr2: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS corr_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults      (release run)
    SIGNOFF PASS morwell_det_mr2: 32 passed; not applicable: rebuilt, faults                     (release run)
    PASS  frozen       15 of 15 items passed       (ports, pins, pin order, outline, placement,
                                                    base layers, clock tree, Via3 to TopMetal2)
    PASS: on every kept layer the new fill equals the starting top's fill
    gatesim-mr2: release 1.2 fails at 63 points in 8 of 8 phases
    gatesim: 17 of 17 four-state runs passed        (release 1.2's random_hresetn, seeds 1 to 16, and x_all)
    test-eco-stray: stale_access passes on the patched RTL      (release 1.3's RTL)
    bridge_together DONE (PASS), ends_together DONE (PASS), tap_core_alone DONE (PASS)
    spares: 11 cells in use, the level's changes name 11
    equivalence: morwell_det: PASS (build/morwell_det_mr2/final.v against the rtl)

``make signoff`` took 73 minutes, with the project's own checks beside the sign-off command. Every own
check passed on the 1.3 top with the 1.1 partition: the scan flushes, the BIST run and all 29 four-state
runs; release 1.3's gate-level tests (``make gatesim-mr2``: the bus release sweep passes at all 1,024
points and fails on the 1.2 netlist at 63, the TAP's request against ``trst_n`` and
against ``rst_n`` falling, ``random_hresetn`` and ``random_all`` with seeds 1 to 16, the ID read);
release 1.2's own gate-level test; the stray and stale access runs on the 1.3 RTL; every task of the
proofs of the bridge and the TAP; flat timing (setup +0.046 ns, hold +0.074 ns), flat clock insertion
2.634 ns and skew 0.377 ns over 12,474 flip-flops, the IR drops of both levels added at 1.25 times full
load (VDD 0.663%, VSS 0.658%), the TopMetal2 spacing, the power ratios (idle 6.76%, search-only 20.38%),
gating (93.96%, 92.80% with the spare flip-flops counted as not gated), utilization (64.37% and 63.69%),
the timing with fill (flat +0.029 ns setup, +0.082 ns hold), the hand-off views of ``build/handoff_mr2``,
the replica model and the spare cells. The LEF equals release 1.2's byte for byte.

The sign-off bench passed on the RTL of release 1.3 with 99.83% of lines and 99.84% of branches; the
stale drop of release 1.2 is still reached only from a power-up state. Eight of the top's drawn
mutants fell in the changed modules (the reset control, the bridge, the register file, the TAP and the
synchronizer), and all eight were caught. The draw is the same as in run r10, with 90% of all and 90% of
control caught.

Before this run, a trial run of the same layouts on commit 0a8d83b (``runs/runs.rst``) signed off both
levels and passed every own check but one: the stale-access test of release 1.2, run on the 1.3 RTL,
failed because its first read after ``hresetn`` answered ERROR inside the new three-edge window. The test
now tries that read again within the window (``eco/mr2_stray_tests.patch``, release 1.3 only), and run r11
was started afresh.

Run on the same build after the record run:

- ``make power-sta-mr2``, the flat power in OpenSTA: 81.358 mW at full load, 9.564 mW for the top's own
  cells and macros and 17.952 mW for ``u_part0``. Its sequential group is 28.327 mW against the layout
  tool's 18.688 mW, and its combinational and clock groups are within 0.1% of the layout tool's. Its
  ratios are 8.46% (idle standard cells) and 22.47% (search-only total), within their limits.
- ``make check-antenna-strict``, the stricter copy of the kit's antenna deck on the top's GDS with its
  partitions: 31 rules run, no violation, in 14 minutes. Its first run failed, because the deck saved its
  report relative to the GDS's folder and KLayout ended with 0; the target now gives absolute paths and
  fails on an error line of the log.

Not run or not judged:

- The review's simulations (``make review-mr2``, 60 runs on each release) are not part of ``make
  signoff``; they were run on the RTL of the final form of release 1.3 before this run and all passed.
- Metastability is not modelled in the simulations. The review's argument that a copy resolving an edge
  late only delays a transfer rests on the RTL (the design review, release 1.3 change).
- The release runs leave out the kit's extra DRC rules at this size; the record run ran them.
- The fill's timing is measured by the layout tool's extraction with the fill as grounded metal.
- Dynamic IR drop, glitch power and on-chip variation are not analysed.
