=============================
Morwell-DET Integration Notes
=============================

Morwell-DET is delivered to the gateway SoC as one hard block with its own
power grid and clock tree. Its outline, pin sides and supply taps follow the
floorplan of the Morwell-DET Specification, section Floorplan, which is a
first cut until RTL freeze. The ports and registers are specified in the
Morwell-DET Interface.


Ports and edges
===============

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Interface
     - Edge
     - Neighbour and notes
   * - ``clk``, ``rst_n``
     - west, at the south-west corner
     - SoC clock generator and core reset
   * - Samples
     - west
     - The decimator, which sits next to the block
   * - Reports
     - east
     - The demodulator, across the die. ``rpt_data`` leaves from the output
       register at the east edge.
   * - AHB-Lite slave
     - west
     - The SoC fabric
   * - TAP
     - west
     - The SoC's test access chain
   * - Test
     - west
     - Scan controller
   * - Supply
     - north and south
     - SoC ring, six taps per rail


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Clock
     - Source
     - Notes
   * - ``clk``
     - SoC clock generator
     - Enters at the south-west corner and drives a tree with root gates at
       the die's centre. Neighbours are balanced against the insertion delay
       limit of the Morwell-DET Specification, section Power and clock.
   * - ``hclk``
     - Fabric clock
     - Serves only the AHB half of the bridge.
   * - ``tck``
     - SoC test clock
     - Serves only the TAP. ``tdo`` changes on the falling edge.

The three clocks are asynchronous to each other, and the block synchronizes
every crossing itself. Their frequencies are given in the Morwell-DET
Specification, section Clocks, resets and modes. In scan shift the SoC
drives every clock at the shift rate given there.


Resets
======

``rst_n``, ``hresetn`` and ``trst_n`` are asynchronous and active low, and
they may be asserted and released in any order. Each must be held low for at
least the minimum length given in the Morwell-DET Specification, and all
three clocks must run while any of them is low. The block synchronizes the
release of ``rst_n`` itself. ``hresetn`` is expected to be released
synchronously to ``hclk``, as AHB requires.

Where ``tck`` is stopped while no tester is connected, ``trst_n`` must be
held low whenever ``rst_n`` is, because the TAP half of the BIST handshake
can only clear with ``tck`` running. Tying ``trst_n`` to the power-on reset
serves this. At power-up all three resets are asserted together.

After ``rst_n`` is released the block clears its history on its own and then
waits for software, which loads it as given in the Morwell-DET Interface,
section Start-up. The same load follows every memory BIST.


Supply
======

Supply enters at six taps per rail, three on
the north edge and three on the south edge, at the positions given in the
Morwell-DET Specification, section Power and clock. TopMetal2 is used for
power only, as horizontal stripes over the whole block, and the SoC routes no
signal over the block on TopMetal2. The static IR-drop limit of the block
covers its own grid from the taps inward. The SoC ring must add its own drop
within the SoC's budget.


Scan and BIST
=============

Scan is full, with the chains numbered as in the Morwell-DET
Specification, section Scan. ``test_mode`` is held at 1 through scan test and
at 0 otherwise, and ``scan_en`` is 1 only during shift. ``test_mode`` bypasses
the reset synchronizers, so in scan test the three reset ports drive the
flip-flops' resets directly. The chain lengths of the final netlist are given
in the Morwell-DET Specification, section Scan. The longest chain has 1,577
flip-flops.

Memory BIST is run through the TAP, which answers IDCODE and BYPASS and can
join the SoC's test access chain. The BIST runs at the core clock rate in
functional configuration, with ``test_mode`` and ``scan_en`` at 0 and all
three clocks running.


Port timing
===========

Port budgets count from the mean arrival of the port's clock at the block's
registers. Minimum delays are 0 ns. Inputs are driven by ``sg13g2_buf_4``,
and outputs drive 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 13 13 12

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
     - Modes
   * - Samples
     - ``smp_valid``, ``smp_data``, ``smp_ready``
     - ``clk``
     - 3.1 ns
     - 3.1 ns
     - ``func``, ``bist``
   * - Reports
     - ``rpt_ready``, ``rpt_valid``, ``rpt_data``
     - ``clk``
     - 3.9 ns
     - 3.9 ns
     - ``func``, ``bist``
   * - AHB
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``, ``hrdata``, ``hreadyout``, ``hresp``
     - ``hclk``
     - 9 ns
     - 10 ns
     - ``func``, ``bist``
   * - TAP
     - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 20 ns
     - 20 ns
     - ``func``, ``bist``
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - each domain's clock
     - 25% of the period
     - 25% of the period
     - ``func``, ``bist``
   * - Every port
     -
     - the shift clock
     - 25% of the period
     - 25% of the period
     - ``shift``

In ``shift`` the test budget replaces every other budget, so the TAP's 20 ns
budget does not apply there.


Hand-off views
==============

``make handoff`` builds these views from the final layouts into
``build/handoff`` with a list of checksums. The block is not signed off, and
the views carry the open items listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - ``final.gds``
     - The block's layout with both levels merged and the kit's cells and
       memories in place
   * - ``morwell_det.lef``
     - Abstract with the outline, pins, supply taps and obstructions
   * - ``morwell_det_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing model of the block, one file per corner, each written with that
       corner alone
   * - ``final.v``, ``partition/final.v``
     - Verilog of both levels after scan stitching, with the clock trees,
       repair buffers and antenna diodes. The top instantiates
       ``corr_partition`` four times
   * - ``final_slow.spef``, ``final_fast.spef`` and the same under
       ``partition/``
     - Parasitics of both levels at the slow (capacitance times 1.12) and fast
       (times 0.88) RC corners of the kit's nominal extraction rules
   * - ``morwell_det.sdc``, ``corr_partition.sdc``
     - Constraints of each level, one file for all modes, selected by
       ``SDC_MODE`` (``func``, ``shift``, ``bist``)
