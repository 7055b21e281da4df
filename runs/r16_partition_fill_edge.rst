========================================================================
R16 Release 4.0 with the partition's fill clear of the top's pin strip
========================================================================

Run r16 takes a clean checkout of commit bf1a70c through ``make signoff SIGNOFF_FLAGS=--record`` with an
empty ``build/`` (99 minutes, beside a run of the kit's extra deck on the whole top, below), on release
4.0's RTL, constraints and layout settings. Against run r15's commit 81f7881 only the fill stage differs
(``flow/common/fill.py``, and ``flow/flow.mk``, which makes every stage run again), and a comment in the
top's floorplan script.

What was found
--------------

The top routes to each partition's pins inside the partition's outline: its floorplan blocks its own
wires on Metal1 to Metal5 only 3.0 um (``partition_inset``) inside each partition. The partition's fill,
drawn before the top is routed, came to 1.0 um of its outline on Metal1, Metal4 and Metal5 and 0.6 um
on Metal2 and Metal3, so the top's wires in that strip lay 0.05 to 0.4 um from it, against the kit's
0.42 um (rules M1Fil.c to M5Fil.c, filler space to the layer's other shapes).

Release 4.0's top GDS was rebuilt from commit 5daba81 on the build machine, and strips of 16 um along
every edge of every partition instance were cut out of it, flattened, and run through the kit's main
deck with its metal filler tables (``checks/fill/edges.py``, below). It gave 628 markers, 625 of them away
from the strips' cut edges, along the partitions' edges that face the band between the rows (y 887.04
and 1243.62 um), a few of them at those edges' ends in the channel between the columns: M1Fil.c 16,
M2Fil.c 166, M3Fil.c 326, M4Fil.c 20, M5Fil.c 100 (all 628). At the places probed, the filler shape lies
in the partition's cell and the wire in the top's. The sign-off command's drc check
had passed this GDS in runs r14 and r15.

What changed
------------

The partition's fill on Metal1 to Metal5 keeps 3.0 um (``partition_inset``, read from the top's floorplan
script) plus the layer's space inside its outline; Activ, which the top does not route, keeps its bound.
The fill stage depends on the top's floorplan script. The fill summary of the partition:

.. list-table:: Partition fill, run r16 against release 4.0's GDS rebuilt from commit 5daba81
   :header-rows: 1

   * - Layer
     - Boxes 5daba81
     - Boxes r16
     - Least 800 um window 5daba81 (%)
     - Least 800 um window r16 (%)
   * - Metal1
     - 15,572
     - 15,020
     - 36.03
     - 35.77
   * - Metal2
     - 32,869
     - 32,486
     - 31.11
     - 30.86
   * - Metal3
     - 25,023
     - 24,638
     - 34.08
     - 33.92
   * - Metal4
     - 20,918
     - 20,635
     - 33.66
     - 33.43
   * - Metal5
     - 27,582
     - 27,299
     - 37.27
     - 37.15

The top's own fill is box for box that of release 4.0's GDS rebuilt from commit 5daba81, and so are
the partition cell's shapes other than its fill. The kit's global densities, with fill, of run r16 (the
top's from the sign-off command's density run, the partition's from ``run_drc.py --density_only`` on its
hand-off GDS) are in the Morwell-DET Integration Notes, section Fill; the least margin is the
partition's Metal1, 36.03% against 35%.

Every layer but the partition's fill is unchanged: run r16's GDS of both levels, from the clean checkout,
equals byte for byte the GDS built from the same commit in the working copy, and every figure that the
sign-off command recorded (slacks, areas, wire length, power, bench cycles) equals run r14's, so
``runs/signoff.csv`` did not change. ``make check-fill-timing`` reads the same worst slacks as run r14:
partition +0.054 ns, top +0.168 ns and flat +0.054 ns of setup with fill at the slow corner, and flat hold
+0.123 ns at the fast corner.

The check that stands in
------------------------

``make check-fill-edges`` runs ``checks/fill/edges.py`` on the top's GDS: 16 strips of 16 um (8 um on both
sides of each edge of each of the four partition instances), the kit's main deck with the tables
metalnfiller, topmetal1filler and topmetal2filler. A marker more than 1 um from a strip's cut edge fails
it, as do a deck run that does not finish and a report it can't read. ``make check-fill-edges-fault``
plants a Metal1 filler box 0.2 um from a top-level Metal1 shape in the first strip and must see the check
fail with M1Fil.c. Results on run r16's build (commit 2c04eb8, 54 s for both)::

    fill edges: 16 strips of 16 um along the edges of corr_partition in build/morwell_det/final.gds, tables metalnfiller, topmetal1filler, topmetal2filler: PASS
    fill edges: strip 0_west: planted Metal1 filler box (1617.12,1388.52;1618.12,1389.52) um
    FAIL: strip 0_west (1604.32, 1235.62; 1620.32, 2128.58) um: 6 markers, 0 at the cut edges
      M1Fil.c at (1617.020, 1389.061) um
    check-fill-edges-fault: the check fails on the planted filler box as it must

On the GDS rebuilt from commit 5daba81 the same script fails in 8 of the 16 strips (the 625 markers
above). During the work, the whole main deck and the kit's extra deck (``sg13g2_maximal.drc``) were also
run on eleven strips of that kind cut from the top GDS of commit bf1a70c (the four inner edges, the
channel between the columns, and the die's edges); the only markers away from the cut edges were
Metal1 pin shapes off the 5 nm grid inside the kit's 512x64 memory macro (cell RM_IHPSG13_1P_BLDRV),
which only show when the macro is flattened; the sign-off command takes the kit's macros as black boxes.

Verdicts
--------

.. list-table:: Verdicts of run r16
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/corr_partition.toml --record``
     - PASS, 29 checks
   * - ``signoff run signoff/morwell_det.toml --record``
     - PASS, 31 checks (drc 3 of 3 items in 1,660 s, levels, density and the five fault entries included)
   * - Own checks of ``make signoff``
     - every one passed but ``gatesim-release``, whose x-propagation part did not run: under the
       ``-j2`` of ``make signoff`` another own check rebuilt the partition's route stamp at the same
       moment (``mv: cannot stat 'build/corr_partition/route.stamp.new'``). ``make gatesim-release`` run
       again alone on the same build passed, its x-propagation part ``random_all-2`` included (11 of 11
       four-state runs). The top's spare check passed with its two misses open, as
       listed in ``signoff/pending``; ``review``: 363 judged runs as they must be
   * - ``check-flat``, ``power-ir-accessed``
     - PASS
   * - ``make check-fill-edges``, ``check-fill-edges-fault`` (commit 2c04eb8, same build)
     - PASS; the fault run fails as it must
   * - ``signoff run --release`` on the same build, each level with its own output folder
     - PASS at ``corr_partition`` (30 checks) and ``morwell_det`` (32 checks)

Not checked or not met
----------------------

- As in run r14: the top's spare check (two misses, listed in ``signoff/pending``), idle standard-cell
  power 25.9% above release 3.0's, partition mutant 0.
- The sign-off command's drc check passed the GDS with the faults above; ``signoff/pending`` lists it as a
  tool row (``drc.morwell_det.fill_edges``), and ``make check-fill-edges`` covers only the strips along
  the partition edges, with the filler tables alone.
- The kit's extra deck (``sg13g2_maximal.drc``, deep mode, 4 threads) was run alone on the whole top GDS
  of commit bf1a70c, beside run r16 (8,715 s). It gave 10 markers, all M2.c1 inside the kit's two-port
  memory's row decoder cells (RM_IHPSG13_2P_ROWDEC6 and ROWDEC7), which the sign-off command takes as
  black boxes, and none in the project's shapes. The kit's main deck was not run on the whole top outside
  the sign-off command.
- ``make power-sta`` and ``make check-antenna-strict`` were not run again; their figures are run r14's,
  on the same layouts but for the fill, which neither reads.

CI (``.ci/run`` on a clean clone of commit 2c04eb8, empty home folder) passed in 45 minutes, beside the
release runs above.
