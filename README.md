# Morwell-DET

Morwell-DET is the multiuser packet-arrival detector and time-scale estimator of an acoustic-network
gateway SoC, in IHP SG13G2 at 128 MHz. Eight hydrophones feed four hardened correlator partitions
(`corr_partition`, 8 lanes each) that correlate a 512-sample window with a preamble at eight Doppler time
scales. The top (`morwell_det`) sums the metrics, tracks the noise, selects the scale, has the partitions
cancel detected users from their history and reports each arrival through a 256-deep queue. The
specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and
`doc/integration.rst` has the notes for chip integration.

![Top level, routed (run r08)](doc/figures/morwell_det_final.png)

This is **release 1.0**. Both levels end with **SIGNOFF PASS** in the sign-off command, in every mode,
and the project's own checks pass (run r08): `make signoff SIGNOFF_FLAGS=--record` on a clean checkout
of commit 2668b52 with an empty `build/`, then `signoff run --release` on the partition and on the top
of the same build. The figures below come from that run, on the RTL frozen at commit d23be80, the flow
of commit 9e4ee7e and the testbench of commit 2668b52; `runs/signoff.csv` holds the sign-off command's
record of them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, cycles from a set to its last report at full load | at most 8,000 | 5,296 | r08, bench `+test=workload` |
| Partition cells (synthesis) | about 25,000 | 24,480 | r08, sign-off of the partition |
| Top cells of its own (synthesis) | about 18,000 | 14,763 | r08, sign-off of the top |
| Setup and hold, every mode, slow and fast corners | no negative slack | partition +0.121 / +0.086 ns; top +0.509 / +0.072 ns; flat +0.080 / +0.082 ns | r08 sign-off; `make check-flat` |
| Clock insertion delay, flat | at most 5.1 ns | 2.559 ns | r08, `make check-flat` |
| Clock skew, flat | at most 0.7 ns | 0.260 ns | r08, `make check-flat` |
| Flip-flops behind a clock gate | at least 92% | 93.96% | r08, `make check-power` |
| Idle standard-cell power, share of full load | at most 15% | 6.83% | r08, `make check-power` |
| Search-only total power, share of full load | at most 35% | 20.45% | r08, `make check-power` |
| Static IR drop at 1.25 times full load, both levels added | at most 2% per rail | VDD 0.659%, VSS 0.669% | r08, `make check-flat` |
| Partition utilization | 63% | 62.76% | r08, `make check-power` |
| Top utilization | 62% | 61.08% | r08, `make check-power` |
| Die | 1.5:1, within 7 mm2; goals 6,750,000 um2 (top) and 1,370,000 um2 (partition) | 3,180.48 x 2,120.58 um, 6,744,462 um2; partition 1,558.08 x 876.96 um, 1,366,374 um2 | r08 |
| Power at full load | | 81.01 mW at the top with its partitions, 17.87 mW a partition | r08 sign-off |
| Coverage, lines and branches | 90% | 100% at both levels | r08 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 86.7% and 70%; top 90% and 90% | r08 |
| DRC, LVS, antennas | clean | no violation at either level | r08 |

Closed in this release: the outline derived for 62% top utilization within the die-area goals (the
band arrangement of run r07, with a cell-free corridor west of the context stack), the partition's
mutant score (a BIST over faulty replica macros in the testbench), the review cases without a run, the
four-state check of each reset alone, the hand-off views, and the power and IR report
(`doc/power_ir.rst`). `signoff/pending` is empty.

Still open, or not measured:

- The top's utilization measures 61.08% against the 62% for which the outline was derived. The
  project's check allows two points either way, and the sign-off command's die-area goal passes.
- The release runs of the sign-off command leave out the kit's extra DRC rules at this size. The record
  run of r08 ran all 862 rules of the deck at both levels without a violation. Neither run checks
  density. The block holds no fill, and the kit's density deck fails at the top on Activ and Metal1 to
  TopMetal1 (Metal5 at 13.9% against 35%). The chip's fill step must cover the block
  (`doc/integration.rst`).
- The full-load power of both levels added (81.01 mW) exceeds the flat analysis (71.77 mW) by 9.2 mW,
  all of it in the flip-flops' clock-pin internal power, which the sign-off command's engine (OpenSTA)
  counts twice as high as the layout tool's timer at the same activity. `make power-sta` gives 81.36 mW
  flat, and both power ratios stay within their limits with either engine (`doc/power_ir.rst`). Which
  reading of the kit's tables is right has not been settled.
- Dynamic IR drop and glitch power are not analysed, and the Liberty views carry no on-chip variation.

The run records are in `runs/`.

## Use

| Command | What it does |
|---|---|
| `make synth` | synthesizes both levels |
| `make flow-gds` | takes both levels from synthesis to GDS, the partition first |
| `make handoff` | builds the hand-off views in `build/handoff` |
| `make ci` | the test command that CI runs (`.ci/run`) |
| `make signoff` | rebuilds everything, runs the sign-off command on both levels and the project's own checks |
| `make signoff SIGNOFF_FLAGS=--record` | the same, and writes the run's figures to `runs/signoff.csv` (`--release` applies the release bars; the two go in separate runs) |
| `make gatesim`, `make check-power`, `make check-flat`, `make check-views`, `make check-sram-model` | the project's own checks of what the sign-off command does not measure, which `make signoff` runs |
| `make power-sta` | the flat power analysis again in OpenSTA, the sign-off command's power engine, for comparison |
| `make prove` | the formal proof of `DROP_COUNT` saturation (about a minute, not part of CI) |

`make ci` runs the testbench with coverage and mutants at both levels through the sign-off command, the
layout flow through detailed routing at both levels with its layout and route checks, the early sign-off
on the placed layouts, and the equivalence of both final netlists with the RTL. It takes about 27 minutes.

The sign-off command `signoff` (installed on the build machine) is the project's sign-off and is needed
for `make ci` and `make signoff`. The tools that run synthesis, layout, simulation and equivalence, their
versions and which step each runs are listed in `tools/README.rst`. `build/` may be a link to a folder
outside the checkout.
