=========================================
R02 First placement at the plan's outline
=========================================

Both levels were placed at the plan's first-cut outline (partition 1,440 x 791 um, die 2,944 x 1,962 um)
with scan flip-flops swapped in after the floorplan, at the slow corner with ideal clocks, 5% derates and
the specification's uncertainty.

The partition reached 86.2% utilization (macros counted) against 63%, with a worst slack of -0.217 ns.
The top reached -1.519 ns and its global-route estimate showed 410% of capacity at the mouths of the
channels between the context macros. The worst paths at both levels ran from a macro's raw read output to a
BIST comparator far from the macro (-1.52 ns at the top, -0.22 ns in the partition).

Fixes that followed: the SRAM wrappers register BIST read data beside the macro and the March engine
compares two cycles after each read; the RTL area was reduced (r01); the outline is derived from the
synthesized area at the specification's utilization; the context macros' unused data bits are tied inside
the context engine, so fewer nets leave their pins. The placement after these changes (r03 in the table)
reached +0.058 ns in the partition at 62.8% and +0.763 ns at the top, on RTL that was still changing.
Routing, the clock tree and hold were not run.
