======================================================
R10 Release 1.2: the bridge fix in metal on the 1.1 top
======================================================

Run r10 takes a clean checkout of commit 2f325e2 through ``make signoff SIGNOFF_FLAGS=--record`` with an
empty ``build/``. The flow rebuilds both levels of release 1.1 first, from the RTL frozen at commit
d23be80 and the unchanged flow scripts, and the partition and the 1.1 top came out as in run r09 (the
top's GDS byte for byte, the figures of the partition's sign-off identical). ``eco/metal_eco.tcl`` then
makes the change of the specification's section Change of release 1.2 on the routed 1.1 top, the final
stage extracts it, the fill is redone on Metal1 to Metal3 (``eco/refill.py``), and the sign-off command
runs on the partition and on the changed top (``signoff/morwell_det_mr1.toml``, with its ``[frozen]``
table). The project's own checks run on the changed top with the 1.1 partition (``make eco-checks``).
The release runs followed on the same build, on commit cdd2504, which adds the record to
``runs/signoff.csv``.

Why the change
--------------

Run r09's four-state run ``random_hresetn`` with seed 1 ended the first read after the release of
``hresetn`` with OKAY 00000000: a random ``rf_start`` had opened a register-file access that the
bridge had not started, and its completion ended the read. The patch (``eco/rtl.patch``) has the
bridge's ``clk`` half see its request only while the register file is idle, drops a stale access
that the register file does not hold, clears the acknowledge while ``hresetn`` is asserted, and makes
the ID's low byte the metal revision (0x01). The last of these was added after the review of the
first patch (the Morwell-DET Design Review, release 1.2 change, case C3) found that a power-up state
with the acknowledge high outside ``C_ACK`` let the first transfer end at once with a held response.

The change in metal
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - morwell_det, r09
     - morwell_det_mr1, r10
   * - Sign-off verdict, record run
     - PASS, 30 checks
     - PASS, 31 checks (frozen, levels and density included)
   * - Sign-off verdict, release run
     - PASS, 31 checks
     - PASS, 32 checks (record within tolerance)
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0 (sign-off, check frozen)
   * - Spare cells in use
     - none
     - 7: ``spare_05_nor2_1_0``, ``spare_05_and2_1_0``, ``spare_05_nand2_1_0``,
       ``spare_05_nor2_1_1``, ``spare_05_or2_1_0``, ``spare_08_and2_1_0``, ``spare_08_or2_1_0``
   * - Nets rerouted
     - 
     - 28: 22 whose pins change (7 of them new) and 6 neighbours that the router moved
   * - Masks changed
     - 
     - Metal1, Via1, Metal2, Via2, Metal3 and their fill
   * - Masks kept (sign-off, check frozen)
     - 
     - every base layer with its fill, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2,
       TopMetal2
   * - Setup / hold, worst of every mode and corner (ns)
     - +0.721 / +0.074
     - +0.721 / +0.074
   * - Wire length (um), vias
     - 2,136,543, 189,969
     - 2,137,893, 190,075
   * - Top cells of its own (synthesis of the RTL)
     - 14,763
     - 14,779 (the patched RTL)
   * - Power on the full-load window (mW)
     - 80.96
     - 80.96
   * - Static IR drop, worst rail
     - 0.481%
     - 0.481%
   * - Fill boxes on Metal1 / Metal2 / Metal3 (1.1 boxes removed, new boxes added)
     - 
     - 0 and 1 / 85 and 61 / 58 and 13; every other layer's fill equal to release 1.1's
   * - Density at the top with its partitions (kit's deck)
     - Metal1 37.13%, Metal2 40.55%, Metal3 42.23%
     - the same to two decimals; every rule passes

The nets whose pins change are those of the table in the specification: the request of the bridge
(``u_ahb_bridge.u_req_sync.q``), ``rstate[0]`` and ``rstate[1]``, ``stale``, ``rf_start``,
``rf_done``, ``hclk_up_clk``, ``ack``'s next state, the local data bit 0 and the word index 0 of the
register file, the five tie nets that lost inputs and the seven new nets. The router moved six
neighbours on Metal2 and Metal3 (``_01500_``, ``_03003_``, ``_04450_``, ``clknet_leaf_42_clk``,
``net2170`` and ``u_scheduler.part_cfg_wdata[12]``). The clock net keeps its cells, places and sinks,
which the sign-off command's frozen check judges; its wire moved by a few tracks.

.. figure:: ../doc/figures/morwell_det_mr1_change.png

   The changed wires (Metal1 green, Metal2 blue, Metal3 orange), the wires that they replace (thin
   grey) and the spare cells in use (red) over the top's cells, run r10
   (``make build/morwell_det_mr1/change.png``). The bar is 50 um. Cluster 05 is at the left, cluster
   08 at the right.

Cause and fix in the flow
-------------------------

On the first tries the router took the changed nets onto Metal4 and Metal5, even with guides on Metal1
to Metal3 alone, and moved neighbours onto Metal4. Lowering the router's top layer is no way out,
because the router then routes anew every net with wire above it (7,039 nets). The change now gives the
changed nets the layer range Metal2 to Metal3 and every other net whose wires stay below Metal4 the range
Metal1 to Metal3, and routes with the nets that reach Metal4 first, so that they give way last
(``tools/eco_route.tcl``). Metal4 and above then stayed exactly as they were. Giving the whole set of
nets below Metal4 the range Metal2 to Metal3 instead, without Metal1, had the router reroute 485 nets
that use Metal1 for more than pin access.

The script finds its nets and cells by query (the request's loads without the scan path, the
``a221oi`` of ``cstate[0]``'s next state, the ``a22oi`` of ``rf_rdata[0]``'s local term) and stops if
the structure differs or the nearest cluster's free cells are not those that its comments name. A
second run of the stage gave the same DEF.

Results
-------

::

    SIGNOFF PASS corr_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS morwell_det_mr1: 31 passed; not applicable: rebuilt, faults, record
    SIGNOFF PASS corr_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults      (release run)
    SIGNOFF PASS morwell_det_mr1: 32 passed; not applicable: rebuilt, faults                     (release run)
    PASS  frozen       15 of 15 items passed       (ports, pins, pin order, outline, placement,
                                                    base layers, clock tree, Via3 to TopMetal2)
    PASS  goals        6 of 6 items passed         (no cell added, removed, moved or resized)
    Metal2     Density % = 40.55%  [Min = 35.00%,  Max = 60.00%]
    PASS: on every kept layer the new fill equals the 1.1 fill
    gatesim-eco: random_hresetn seed 1 fails on the 1.1 netlists as in run r09
    gatesim: 17 of 17 four-state runs passed in 10 s        (random_hresetn, seeds 1 to 16, and x_all)
    gatesim: 29 of 29 four-state runs passed in 195 s
    test-eco-stray: stray_access fails on the 1.1 RTL: BENCH FAIL short stray read step 12: ID read gave OKAY 5ea10f0f
    spares: 7 cells in use: spare_05_nand2_1_0, spare_05_nor2_1_0, spare_05_nor2_1_1, spare_05_and2_1_0, spare_05_or2_1_0, spare_08_and2_1_0, spare_08_or2_1_0

Every own check passed on the changed top with the 1.1 partition (``make eco-checks``, 114 minutes
for the whole ``make signoff``): the scan flushes, the BIST run and all 29 four-state runs, so
``random_hresetn`` with seed 1 now passes and the miss of release 1.1 leaves ``signoff/pending``; the
change's own gate-level test and the RTL runs that force a stray access; flat timing (setup +0.046 ns,
hold +0.074 ns), flat clock insertion 2.634 ns and skew 0.377 ns over 12,474 flip-flops, the IR drops
of both levels added at 1.25 times full load (VDD 0.663%, VSS 0.658%), the TopMetal2 spacing, the
power ratios (idle 6.76%, search-only 20.38%), gating (93.96%, 92.80% with the spare flip-flops counted
as not gated), utilization (64.37% and 63.69%), the timing with fill (flat +0.029 ns setup, +0.082 ns
hold), the hand-off views of ``build/handoff_mr1``, the replica model and the spare cells. Every figure
equals run r09's to the digits shown: the change adds seven gates off every critical path, and the
worst paths of the top and of the flat design lie elsewhere.

After the run the spare check was made to ask that the cells in use be exactly those that the level's
changes name, since a cell with an input off its ties now counts as in use rather than as a fault. On
run r10's layouts it passed at all three levels with the seven cells named at the changed top, and
failed at the changed top with none named.

Not run or not judged:

- The bridge's bounded waits are not proven: tasks ``ends_alone`` and ``ends_apart_clean`` of
  ``make prove-bridge`` ended undecided at 1,500 s, and task ``together_clean`` fails (releases of
  ``rst_n`` and ``hresetn`` together, open since release 1.0). Both stand in ``signoff/pending``. The
  proofs are not part of ``make signoff``.
- The RTL runs that force a stray access (``make test-eco-stray``) reach inside the design, which the
  sign-off command's bench may not, so they run outside it. Without them the sign-off bench covers
  99.83% of the lines and 99.84% of the branches of the patched RTL: the stale drop in
  ``top_ahb_bridge.sv`` (line 195 of the patched copy) is reached only from a power-up state. Five of
  the 30 mutants of the top's sign-off fell in the bridge and the register file, and all five were
  caught (90% of all and of control, as in run r09).
- The release runs leave out the kit's extra DRC rules at this size; the record run ran them.
- The fill's timing is measured by the layout tool's extraction with the fill as grounded metal.
