# Morwell-DET

Morwell-DET is the multiuser packet-arrival detector and time-scale estimator of an acoustic-network
gateway SoC, in IHP SG13G2 at 128 MHz. Eight hydrophones feed four hardened correlator partitions
(`corr_partition`, 8 lanes each) that correlate a 512-sample window with a preamble at eight Doppler time
scales. The top (`morwell_det`) sums the metrics, tracks the noise, selects the scale, has the partitions
cancel detected users from their history and reports each arrival through a 256-deep queue. The
specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and
`doc/integration.rst` has the notes for chip integration.

![Top level, routed (run r09; release 1.2 changes only Metal1 to Metal3)](doc/figures/morwell_det_final.png)

This is **release 1.2**, a change in metal alone on the spare cells of release 1.1's top. Run r10 took a
clean checkout of commit 2f325e2 with an empty `build/` through `make signoff SIGNOFF_FLAGS=--record`: it
rebuilt both levels of release 1.1, made the change on the routed 1.1 top, and gave **SIGNOFF PASS** at
`corr_partition` (29 checks) and at the changed top `morwell_det_mr1` (31 checks, with the frozen
check, the levels and the kit's density rules on the top's GDS with its partitions). Every check of the
project's own passed on the changed top. `signoff run --release` on the same build (commit cdd2504, which
adds the record to `runs/signoff.csv`) gave SIGNOFF PASS at both levels too. The figures and the
picture of the change are in `runs/r10_release_1_2.rst`.

The change and its reason. In run r09 the four-state run `random_hresetn` with seed 1 ended the first
bus read after the release of `hresetn` with OKAY 00000000: a power-up state without a core reset had
left a register-file access open, and its completion ended the read. In release 1.2 the bridge starts a
register access only while the register file is idle, drops a stale access that the register file does
not hold, and clears its acknowledge while `hresetn` is asserted, so a transfer ends with its own result
(the specification, sections Clocks, resets and modes and Change of release 1.2). The ID register's low
byte is now a metal revision: 0x4D440100 in release 1.1, 0x4D440101 in release 1.2.

- The RTL change is `eco/rtl.patch` and the test changes are `eco/tests.patch` and
  `eco/stray_tests.patch`, which make applies to a copy. The RTL frozen at commit d23be80 and the flow
  scripts are unchanged, so the flow rebuilds the 1.1 layouts first (run r10 reproduced run r09's top
  GDS byte for byte).
- `eco/metal_eco.tcl` finds the nets and the nearest free spares by query and wires seven spare cells
  (five in cluster 05, two in cluster 08). No cell is added, removed, moved or resized. 28 nets were
  routed again on Metal1 to Metal3, 22 whose pins changed and 6 neighbours. Metal1, Via1, Metal2, Via2
  and Metal3 change, with their fill; every other mask and its fill stay as in release 1.1, which the
  sign-off command's frozen check confirms.
- `make gatesim-eco` is the change's own test: `random_hresetn` with seed 1 fails on the 1.1 netlists as
  in run r09 and passes on the changed netlist, as do seeds 1 to 16. `make test-eco-stray` forces a stray
  and a stale register access in the RTL bench; both runs fail on the 1.1 RTL and pass on the patched RTL.
  The sign-off command proves the changed netlist equal to the resynthesized patched RTL.
- The review of the change (`doc/design_review.rst`, release 1.2 change) added the clearing of the
  acknowledge (case C3) and proves the bridge and the register file from any power-up state
  (`make prove-bridge`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, cycles from a set to its last report at full load | at most 8,000 | 5,296 | r10, bench `+test=workload` on the patched RTL |
| Partition cells (synthesis) | about 25,000 | 24,480 | r10, sign-off of the partition |
| Top cells of its own (synthesis) | about 18,000 | 14,779 (the patched RTL) | r10, sign-off of the changed top |
| Change in metal alone | no cell added, removed, moved or resized; base layers kept | 0, 0, 0, 0; 28 nets rerouted on Metal1 to Metal3; Via3 to TopMetal2 and every base layer unchanged | r10, sign-off check frozen |
| Setup and hold, every mode, slow and fast corners | no negative slack | partition +0.013 / +0.041 ns; top +0.721 / +0.074 ns; flat +0.046 / +0.074 ns | r10 sign-off; `make check-flat` |
| The same with the fill's capacitance | no negative slack | partition +0.029 / +0.079 ns; top +0.644 / +0.082 ns; flat +0.029 / +0.082 ns (the layout tool's timer) | r10, `make check-fill-timing` |
| Clock insertion delay, flat | at most 5.1 ns | 2.634 ns | r10, `make check-flat` |
| Clock skew, flat | at most 0.7 ns | 0.377 ns | r10, `make check-flat` |
| Flip-flops behind a clock gate | at least 92% | 93.96% with the spare flip-flops left out, 92.80% with them counted as not gated | r10, `make check-power` |
| Idle standard-cell power, share of full load | at most 15% | 6.76% | r10, `make check-power` |
| Search-only total power, share of full load | at most 35% | 20.38% | r10, `make check-power` |
| Static IR drop at 1.25 times full load, both levels added | at most 2% per rail | VDD 0.663%, VSS 0.658% | r10, `make check-flat` |
| Partition utilization, spares included | 63% | 64.37% | r10, `make check-power` |
| Top utilization, spares included | 62% | 63.69% | r10, `make check-power` |
| Die | 1.5:1, within 7 mm2; goals 6,750,000 um2 (top) and 1,370,000 um2 (partition) | 3,180.48 x 2,120.58 um, 6,744,462 um2; partition 1,558.08 x 876.96 um, 1,366,374 um2 | r10 |
| Spare cells | 1% to 3% of cell area, every register within 150 um of a cluster with unused cells | partition 2.30%, 132.4 um at most; top 2.22%, 7 in use, every cluster keeps unused cells, 128.0 um at most | r10, `make check-spares-LEVEL` |
| Density with fill, top with partitions | the kit's density rules | pass; global Metal1 to Metal5 37.1% to 45.0%, TopMetal1 41.8%, Activ 37.3% | r10 sign-off of the changed top |
| Power at full load | | 80.96 mW at the top with its partitions, 17.88 mW a partition | r10 sign-off |
| Coverage, lines and branches | 90% | partition 100%; top 99.83% and 99.84% (the stale drop is reached only from a power-up state) | r10 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 86.7% and 70%; top 90% and 90% | r10 |
| DRC, LVS, antennas | clean | no violation at either level | r10 |

Still open, or not measured:

- `signoff/pending` lists two results of `make prove-bridge`, which is not part of `make signoff`. Task
  `together_clean` fails on releases 1.1 and 1.2: released together, `rst_n` and `hresetn` can let one
  transfer end with the previous transfer's result (review case C4, open since release 1.0). The
  specification and the integration notes now ask for the two releases to be seven `hclk` cycles apart,
  where the proof passes; the design was not changed for it. The tasks that bound every transfer's wait
  ended undecided at 1,500 s, so the wait after a stale access is run in simulation but not proven.
- The RTL runs that force a stray access reach inside the design, which the sign-off command's bench may
  not, so they run outside it (`make test-eco-stray`, in CI and in `make signoff`).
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
  run of r10 ran them at both levels, fill included, without a violation.
- The full-load power of both levels added (80.96 mW) exceeds the flat analysis (71.76 mW) by 9.2 mW,
  all of it in the flip-flops' clock-pin internal power, which the sign-off command's engine (OpenSTA)
  counts twice as high as the layout tool's timer at the same activity. `make power-sta` gave 81.36 mW
  flat in run r08 and was not run again. Which reading of the kit's tables is right has not been settled.
- Dynamic IR drop and glitch power are not analysed, and the Liberty views carry no on-chip variation.
  The stricter antenna deck of run r08 was not run again.

The run records are in `runs/`.

## Use

| Command | What it does |
|---|---|
| `make synth` | synthesizes both levels |
| `make flow-gds` | takes both levels from synthesis to GDS, the partition first |
| `make handoff` | builds the hand-off views of release 1.1 in `build/handoff` |
| `make eco-layout` | makes release 1.2's change on the routed 1.1 top (`build/morwell_det_mr1`) and synthesizes the patched RTL |
| `make handoff-mr1` | builds the hand-off views of release 1.2 in `build/handoff_mr1` |
| `make ci` | the test command that CI runs (`.ci/run`) |
| `make signoff` | rebuilds everything, makes the change, runs the sign-off command on the partition and on the changed top and the project's own checks on the changed top (`make eco-checks`) |
| `make signoff-1v1` | the same for release 1.1's top |
| `make signoff SIGNOFF_FLAGS=--record` | the same, and writes the run's figures to `runs/signoff.csv` (`--release` applies the release bars; the two go in separate runs) |
| `make gatesim`, `make check-power`, `make check-flat`, `make check-fill-timing`, `make check-views`, `make check-sram-model`, `make check-spares-LEVEL` | the project's own checks of what the sign-off command does not measure, which `make signoff` runs |
| `make check-spares-negative-LEVEL` | the spare check on a copy of the layout with one cluster deleted, which must fail |
| `make build/LEVEL/spares.png` | a picture of the level's spare clusters, their reach and its registers |
| `make power-sta` | the flat power analysis again in OpenSTA, the sign-off command's power engine, for comparison |
| `make gatesim-eco`, `make test-eco-stray` | the change's own tests, which fail on release 1.1 and pass on release 1.2 |
| `make bench-mr1` | the bench with coverage and mutants on the patched RTL |
| `make build/morwell_det_mr1/change.png` | the report and picture of the change's wires and spare cells |
| `make prove` | the formal proof of `DROP_COUNT` saturation (about a minute, not part of CI) |
| `make prove-bridge` | the formal proofs of the bridge and the register file from any power-up state (not part of CI; see `signoff/pending`) |

`make ci` runs the testbench with coverage and mutants at both levels through the sign-off command, the
layout flow through detailed routing at both levels with its layout and route checks, the early sign-off
on the placed layouts, release 1.2's change with its spare check, the RTL runs that force a stray access
and the bench on the patched RTL, and the equivalence of both final netlists and of the changed top's
netlist with their RTL. It took 26 minutes on the build machine.

The sign-off command `signoff` (installed on the build machine) is the project's sign-off and is needed
for `make ci` and `make signoff`. The tools that run synthesis, layout, simulation and equivalence, their
versions and which step each runs are listed in `tools/README.rst`. `build/` may be a link to a folder
outside the checkout.
