# Morwell-DET

Morwell-DET is the multiuser packet-arrival detector and time-scale estimator of an acoustic-network
gateway SoC, in IHP SG13G2 at 128 MHz. Eight hydrophones feed four hardened correlator partitions
(`corr_partition`, 8 lanes each) that correlate a 512-sample window with a preamble at eight Doppler time
scales. The top (`morwell_det`) sums the metrics, tracks the noise, selects the scale, has the partitions
cancel detected users from their history and reports each arrival through a 256-deep queue. The
specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and
`doc/integration.rst` has the notes for chip integration.

![Top level, routed (run r09)](doc/figures/morwell_det_final.png)

This is **release 1.1**. Both levels end with **SIGNOFF PASS** in the sign-off command, in every mode,
with the kit's density rules judged on the top's GDS (run r09): `make signoff SIGNOFF_FLAGS=--record` on
a clean checkout of commit 8298995 with an empty `build/`, then `signoff run --release` on the partition
and on the top of the same build (commit 4b8f17b, which adds the record to `runs/signoff.csv`). The
project's own checks pass but one, so the release is not signed off in full: one of the 29 four-state
runs (`random_hresetn`, seed 1) fails its first-read check, which asks more than the specification where
the core is never reset, and stands in `signoff/pending` with its trace. In the same run the scan flush
and four-state scripts first stopped on the spare flip-flops, which they did not yet expect; they were
fixed (commits 0a6311b and a887805) and `make gatesim` was run again on the same build, where every
other run passed. The RTL is the one frozen at commit d23be80.

Release 1.1 adds to release 1.0 (run r08), without changing the function:

- Spare-cell clusters at both levels for later changes in metal alone (the specification's section
  Engineering changes; places in `doc/spares/`): 32 clusters in the partition and 30 at the top, each
  with inverters, buffers, NAND, NOR, AND, OR, AOI, OAI, XOR, XNOR, a mux, a scan flip-flop with reset,
  a clock gate and tie cells. Every register lies within 150 um of a cluster. `make check-spares-LEVEL`
  checks the routed layouts.
- Metal and Activ fill in each level's GDS (`flow/common/fill.py`), so the kit's density deck passes on
  the top with its partitions, and `make check-fill-timing`, which times both levels and the flat
  design with the fill's capacitance extracted.
- A data slew limit of 0.5 ns in every repair of the layout flow, port buffers kept through repair, and
  0.2 ns of setup margin in the ECO, which made the fill cost 0.05 ns or less at either level.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, cycles from a set to its last report at full load | at most 8,000 | 5,296 | r09, bench `+test=workload` |
| Partition cells (synthesis) | about 25,000 | 24,480 | r09, sign-off of the partition |
| Top cells of its own (synthesis) | about 18,000 | 14,763 | r09, sign-off of the top |
| Setup and hold, every mode, slow and fast corners | no negative slack | partition +0.013 / +0.041 ns; top +0.721 / +0.074 ns; flat +0.046 / +0.074 ns | r09 sign-off; `make check-flat` |
| The same with the fill's capacitance | no negative slack | partition +0.029 / +0.079 ns; top +0.644 / +0.082 ns; flat +0.029 / +0.082 ns (the layout tool's timer) | r09, `make check-fill-timing` |
| Clock insertion delay, flat | at most 5.1 ns | 2.634 ns | r09, `make check-flat` |
| Clock skew, flat | at most 0.7 ns | 0.377 ns | r09, `make check-flat` |
| Flip-flops behind a clock gate | at least 92% | 93.96% with the spare flip-flops left out, 92.80% with them counted as not gated | r09, `make check-power` |
| Idle standard-cell power, share of full load | at most 15% | 6.76% | r09, `make check-power` |
| Search-only total power, share of full load | at most 35% | 20.38% | r09, `make check-power` |
| Static IR drop at 1.25 times full load, both levels added | at most 2% per rail | VDD 0.663%, VSS 0.658% | r09, `make check-flat` |
| Partition utilization, spares included | 63% | 64.37% | r09, `make check-power` |
| Top utilization, spares included | 62% | 63.69% | r09, `make check-power` |
| Die | 1.5:1, within 7 mm2; goals 6,750,000 um2 (top) and 1,370,000 um2 (partition) | 3,180.48 x 2,120.58 um, 6,744,462 um2; partition 1,558.08 x 876.96 um, 1,366,374 um2 | r09 |
| Spare cells | 1% to 3% of cell area, every register within 150 um of a cluster | partition 2.30%, 132.4 um at most; top 2.22%, 128.0 um at most | r09, `make check-spares-LEVEL` |
| Density with fill, top with partitions | the kit's density rules | pass; global Metal1 to Metal5 37.1% to 45.0%, TopMetal1 41.8%, Activ 37.3% | r09 sign-off of the top |
| Power at full load | | 80.96 mW at the top with its partitions, 17.88 mW a partition | r09 sign-off |
| Coverage, lines and branches | 90% | 100% at both levels | r09 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 86.7% and 70%; top 90% and 90% | r09 |
| DRC, LVS, antennas | clean | no violation at either level | r09 |

`signoff/pending` lists the one failing four-state run below.

Still open, or not measured:

- Four-state run `random_hresetn` with seed 1 fails on the netlists of run r09 (it passed in run r08,
  whose random start differed). The whole design starts random and only `hresetn` is pulsed. A random
  request of the bus bridge opened a register-file access to a partition in the first cycle, and the
  bus read of the ID, started while it was open, ended with that access's data (OKAY, 00000000). A core
  reset starts both idle. The specification asks only that a transfer end where the core is never
  reset; the run's check asks for ERROR or the ID and is kept as a listed miss (`signoff/pending`).
- The partition's setup margin at sign-off is +0.013 ns (+0.121 ns in release 1.0). The worst paths
  are history and replica macro reads, 6.8 to 6.9 ns from the macro's clock, into read registers whose
  clock arrives about 0.09 ns before the macro's. With the fill's capacitance the layout tool's timer
  gives +0.029 ns on the same layout.
- The fill's effect is measured with the fill as grounded metal, the upper bound of its capacitance.
  The partition's own extraction leaves out the top's TopMetal1 fill above it, and the Activ fill is
  left out of every extraction. The sign-off command extracts without fill.
- The utilization of both levels lies above the outline's targets (64.37% against 63% and 63.69% against
  62%), within the project's two points, since the spare cells, the port buffers and the repair for the
  slew limit added area.
- The release runs of the sign-off command leave out the kit's extra DRC rules at this size. The record
  run of r09 ran them at both levels, fill included, without a violation.
- The full-load power of both levels added (80.96 mW) exceeds the flat analysis (71.76 mW) by 9.2 mW,
  all of it in the flip-flops' clock-pin internal power, which the sign-off command's engine (OpenSTA)
  counts twice as high as the layout tool's timer at the same activity. `make power-sta` gave 81.36 mW
  flat in run r08 and was not run again. Which reading of the kit's tables is right has not been settled.
- Dynamic IR drop and glitch power are not analysed, and the Liberty views carry no on-chip variation.
  The stricter antenna deck of run r08 was not run again on the layouts of run r09.
- The power and IR report (`doc/power_ir.rst`) still gives the figures of run r08; run r09's power and
  drops are within 0.1 mW and 0.02 points of them (`runs/r09_release_1_1.rst`).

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
| `make gatesim`, `make check-power`, `make check-flat`, `make check-fill-timing`, `make check-views`, `make check-sram-model`, `make check-spares-LEVEL` | the project's own checks of what the sign-off command does not measure, which `make signoff` runs |
| `make check-spares-negative-LEVEL` | the spare check on a copy of the layout with one cluster deleted, which must fail |
| `make build/LEVEL/spares.png` | a picture of the level's spare clusters, their reach and its registers |
| `make power-sta` | the flat power analysis again in OpenSTA, the sign-off command's power engine, for comparison |
| `make prove` | the formal proof of `DROP_COUNT` saturation (about a minute, not part of CI) |

`make ci` runs the testbench with coverage and mutants at both levels through the sign-off command, the
layout flow through detailed routing at both levels with its layout and route checks, the early sign-off
on the placed layouts, and the equivalence of both final netlists with the RTL. It takes about 27 minutes.

The sign-off command `signoff` (installed on the build machine) is the project's sign-off and is needed
for `make ci` and `make signoff`. The tools that run synthesis, layout, simulation and equivalence, their
versions and which step each runs are listed in `tools/README.rst`. `build/` may be a link to a folder
outside the checkout.
