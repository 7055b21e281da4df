# Morwell-DET

Morwell-DET is the multiuser packet-arrival detector and time-scale estimator of an acoustic-network
gateway SoC, in IHP SG13G2 at 128 MHz. Eight hydrophones feed four hardened correlator partitions
(`corr_partition`, 8 lanes each) that correlate a 512-sample window with a preamble at eight Doppler time
scales. The top (`morwell_det`) sums the metrics, tracks the noise, selects the scale, has the partitions
cancel detected users from their history and reports each arrival through a 256-deep queue. The
specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and
`doc/integration.rst` has the notes for chip integration.

![Top level, routed (run r09; releases 1.2 and 1.3 change only Metal1 to Metal3)](doc/figures/morwell_det_final.png)

This is **release 1.3**, the second change in metal alone, made on the routed top of release 1.2. Run
r11 took a clean checkout of commit 584a3e1 with an empty `build/` through
`make signoff SIGNOFF_FLAGS=--record`: it rebuilt both levels of release 1.1, made release 1.2's change and
then release 1.3's, and gave **SIGNOFF PASS** at `corr_partition` (29 checks) and at the 1.3 top
`morwell_det_mr2` (31 checks, with the frozen check against the 1.2 top, the levels and the kit's
density rules on the top's GDS with its partitions). Every check of the project's own passed on the 1.3
top, the proofs of the bridge and the TAP included. `signoff run --release` on the same build (commit
9a6c802, which adds the record to `runs/signoff.csv`) gave SIGNOFF PASS at both levels too (30 and 32
checks). The figures and the picture of the change are in `runs/r11_release_1_3.rst`.

The change and its reason. In releases 1.1 and 1.2 the synchronizers that carry the core's state into
`hclk` and `tck` came out of their own reset reading the core as up. With `rst_n` and `hresetn` released
together, the bridge took a transfer into a core still in reset, and the late acknowledge could end the
next transfer with ERROR or with the previous result (design review, case C4 of release 1.2). Release 1.2
asked for the releases to be seven `hclk` cycles apart, which a power-on reset does not meet. In release
1.3 the copies of `core_down` carry it inverted, so they read the core as down from their own reset, the
bridge takes a transfer only while its copy reads the core as up, and the TAP drops an open BIST request
once the core's reset reaches `tck`. The resets may be released in any order or together (the
specification, sections Clocks, resets and modes and Change of release 1.3). The ID reads 0x4D440102.

- The RTL change is `eco/mr2_rtl.patch` and the test changes `eco/mr2_tests.patch`, applied after
  release 1.2's patches to a copy. The frozen RTL, release 1.2's patches and the flow scripts are
  unchanged, so make rebuilds release 1.1, then 1.2, then 1.3 (`make signoff-1v2` and `make signoff-1v1`
  sign off the earlier releases).
- `eco/metal_eco_mr2.tcl` finds the nets and the nearest free spares by query and wires four spare cells
  (`spare_05_inv_1_0`, `spare_01_and2_1_0`, `spare_22_inv_1_0`, `spare_22_and2_1_0`) and moves release
  1.2's `spare_08_or2_1_0` to ID bit 1. The changed nets are routed in a scratch design where every other
  net is held as a special net. No cell is added, removed, moved or resized; 16 nets gain or lose pins
  and are routed again on Metal1 to Metal3, two that only lose a pin are cut back, and no other net
  moves. Metal1, Via1, Metal2, Via2 and Metal3 change against release 1.2 (with
  new fill on Metal2 and Metal3), the same five masks against 1.1, and the sign-off command's frozen
  check confirms every other mask.
- `make prove-bridge` and `make prove-tap` prove the bridge, the register file, the reset control and the
  TAP from any power-up state with resets alone, apart, together and in mid-transfer, and the bounded
  wait of every transfer. Every task decides in under two minutes: `together`, `ends_together` and the
  TAP's `core_alone` fail on release 1.2, and all pass on release 1.3.
- `make gatesim-mr2` sweeps the release of `rst_n` and `hresetn` against a transfer at gate level (it
  fails on the 1.2 netlist at 63 points and passes on the 1.3 netlist), the TAP's request against the
  resets, 16 seeds each of `random_hresetn` and `random_all`, and the ID.
- The review (`doc/design_review.rst`, release 1.3 change, `make review-mr2`) worked 14 cases. It found
  that the first form of the TAP change reported a started BIST as refused (case D11), which was changed,
  and that the specification gave the BIST's closing reset as 16 cycles where the design has 32 (D8).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, cycles from a set to its last report at full load | at most 8,000 | 5,296 | r11, bench `+test=workload` on the patched RTL |
| Partition cells (synthesis) | about 25,000 | 24,480 | r11, sign-off of the partition |
| Top cells of its own (synthesis) | about 18,000 | 14,762 (the RTL of release 1.3) | r11, sign-off of the 1.3 top |
| Change in metal alone | no cell added, removed, moved or resized; base layers kept | 0, 0, 0, 0; 16 nets rerouted on Metal1 to Metal3 and 2 cut back; Via3 to TopMetal2 and every base layer unchanged against the 1.2 top | r11, sign-off check frozen |
| Setup and hold, every mode, slow and fast corners | no negative slack | partition +0.013 / +0.041 ns; top +0.722 / +0.074 ns; flat +0.046 / +0.074 ns | r11 sign-off; `make check-flat` |
| The same with the fill's capacitance | no negative slack | partition +0.029 / +0.079 ns; top +0.644 / +0.082 ns; flat +0.029 / +0.082 ns (the layout tool's timer) | r11, `make check-fill-timing` |
| Clock insertion delay, flat | at most 5.1 ns | 2.634 ns | r11, `make check-flat` |
| Clock skew, flat | at most 0.7 ns | 0.377 ns | r11, `make check-flat` |
| Flip-flops behind a clock gate | at least 92% | 93.96% with the spare flip-flops left out, 92.80% with them counted as not gated | r11, `make check-power` |
| Idle standard-cell power, share of full load | at most 15% | 6.76% | r11, `make check-power` |
| Search-only total power, share of full load | at most 35% | 20.38% | r11, `make check-power` |
| Static IR drop at 1.25 times full load, both levels added | at most 2% per rail | VDD 0.663%, VSS 0.658% | r11, `make check-flat` |
| Partition utilization, spares included | 63% | 64.37% | r11, `make check-power` |
| Top utilization, spares included | 62% | 63.69% | r11, `make check-power` |
| Die | 1.5:1, within 7 mm2; goals 6,750,000 um2 (top) and 1,370,000 um2 (partition) | 3,180.48 x 2,120.58 um, 6,744,462 um2; partition 1,558.08 x 876.96 um, 1,366,374 um2 | r11 |
| Spare cells | 1% to 3% of cell area, every register within 150 um of a cluster with unused cells | partition 2.30%, 132.4 um at most; top 2.22%, 11 in use, every cluster keeps unused cells, 128.0 um at most | r11, `make check-spares-LEVEL` |
| Density with fill, top with partitions | the kit's density rules | pass; global Metal1 to Metal5 37.1% to 45.0%, TopMetal1 41.8%, Activ 37.3% | r11 sign-off of the 1.3 top |
| Power at full load | | 80.96 mW at the top with its partitions, 17.88 mW a partition | r11 sign-off |
| Coverage, lines and branches | 90% | partition 100%; top 99.83% of lines and 99.84% of branches | r11 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 86.7% and 70%; top 90% and 90%, and all 8 in the changed modules | r11 |
| Proofs of the bridge, the register file and the TAP | every task decided | 11 of 11 pass (2 covers reached) in about 2 minutes | r11, `make prove-bridge`, `make prove-tap` |
| DRC, LVS, antennas | clean | no violation at either level | r11 |

Still open, or not measured:

- Nothing stands in `signoff/pending`. Every task of `make prove-bridge` and `make prove-tap` decides and
  passes on release 1.3. The proofs assume that each reset is asserted at power-up and held for its minimum
  length, and the bounded waits assume that the register file's neighbours answer within five `clk`
  cycles (a replica access waiting for the end of a period adds its wait).
- Where `rst_n` falls while a BIST request is in its handshake, the TAP can't tell whether the request had
  started the BIST, so release 1.3 drops it with refused clear and software runs the BIST again (review
  case D11). A transfer within three `hclk` edges of the release of `hresetn` alone may now end with ERROR.
- The assertion of a core reset still reaches `hclk` through the synchronizers, so a transfer taken in
  those two `hclk` edges ends with ERROR before the core is released; forcing the copies down at once
  would need a reset crossing of its own (specification, Change of release 1.3).
- The RTL runs that force a stray access reach inside the design, which the sign-off command's bench may
  not, so they run outside it (`make test-eco-stray`, `make test-eco-stray-mr2`). Without them the
  sign-off bench covers 99.83% of the lines and 99.84% of the branches of the 1.3 RTL.
- The sign-off bench leaves mutants alive: 4 of the partition's 30 and 6 of its 20 in control, and 3 and 2
  of the top's (in the scheduler, the memory BIST, the metric unit, the pass engine, the cancel unit and
  the history). They are the same draw as in run r10 and lie outside the changes. The rates pass, and no
  better test has been written for them yet.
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
  run of r11 ran them at both levels, fill included, without a violation.
- The full-load power of both levels added (80.96 mW) exceeds the flat analysis (71.76 mW) by 9.2 mW,
  all of it in the flip-flops' clock-pin internal power, which the sign-off command's engine (OpenSTA)
  counts twice as high as the layout tool's timer at the same activity. `make power-sta-mr2` on run r11 gave 81.36 mW flat, with a sequential group 9.6 mW above the layout tool's and the other groups within 0.1%. Which reading of the
  kit's tables is right has not been settled.
- Dynamic IR drop and glitch power are not analysed, and the Liberty views carry no on-chip variation.
  The stricter antenna deck (`make check-antenna-strict`, outside `make signoff`) found no violation on
  run r11's top with its partitions (31 rules).

The run records are in `runs/`.

## Use

| Command | What it does |
|---|---|
| `make synth` | synthesizes both levels |
| `make flow-gds` | takes both levels from synthesis to GDS, the partition first |
| `make eco-layout`, `make eco-layout-mr2` | make release 1.2's change on the routed 1.1 top (`build/morwell_det_mr1`) and release 1.3's on the 1.2 top (`build/morwell_det_mr2`), and synthesize the patched RTL |
| `make handoff`, `make handoff-mr1`, `make handoff-mr2` | build the hand-off views of releases 1.1, 1.2 and 1.3 in `build/handoff`, `build/handoff_mr1` and `build/handoff_mr2` |
| `make ci` | the test command that CI runs (`.ci/run`) |
| `make signoff` | rebuilds everything, makes both changes, runs the sign-off command on the partition and on the 1.3 top, and the project's own checks on the 1.3 top (`make mr2-checks`, beside the sign-off command, and `make check-flat` after it) |
| `make signoff-1v2`, `make signoff-1v1` | the same for the tops of releases 1.2 and 1.1 with the checks of those releases |
| `make signoff SIGNOFF_FLAGS=--record` | the same, and writes the run's figures to `runs/signoff.csv` (`--release` applies the release bars; the two go in separate runs) |
| `make gatesim`, `make check-power`, `make check-flat`, `make check-fill-timing`, `make check-views`, `make check-sram-model`, `make check-spares-LEVEL` | the project's own checks of what the sign-off command does not measure, which `make signoff` runs |
| `make check-spares-negative-LEVEL` | the spare check on a copy of the layout with one cluster deleted, which must fail |
| `make build/LEVEL/spares.png` | a picture of the level's spare clusters, their reach and its registers |
| `make power-sta`, `make power-sta-mr2` | the flat power analysis again in OpenSTA, the sign-off command's power engine, for comparison (the second on the 1.3 top) |
| `make check-antenna-strict` | the stricter antenna deck on the 1.3 top's GDS with its partitions (about 15 minutes, outside `make signoff`) |
| `make prove-bridge`, `make prove-tap` | the formal proofs of the bridge, the register file, the reset control and the TAP from any power-up state (about 2 minutes, in CI and `make signoff`) |
| `make gatesim-mr2` | release 1.3's gate-level tests, with the release sweeps that fail on the 1.2 netlist |
| `make gatesim-eco`, `make test-eco-stray` | release 1.2's own tests, which fail on release 1.1 and pass on release 1.2 (`make test-eco-stray-mr2` runs the second on release 1.3) |
| `make review-mr2` | the review's simulations of release 1.3's change on the RTL of releases 1.3 and 1.2 (about 9 minutes) |
| `make bench-mr1`, `make bench-mr2` | the bench with coverage and mutants on the patched RTL of releases 1.2 and 1.3 |
| `make build/morwell_det_mrN/change.png` | the report and picture of a change's wires and spare cells |
| `make prove` | the formal proof of `DROP_COUNT` saturation (about a minute, not part of CI) |

`make ci` runs the testbench with coverage and mutants at both levels through the sign-off command, the
layout flow through detailed routing at both levels with its layout and route checks, the early sign-off
on the placed layouts, both changes with their spare checks, the RTL runs that force a stray access and
the bench on the patched RTL of releases 1.2 and 1.3, the proofs of the bridge and the TAP, and the
equivalence of both final netlists and of the changed tops' netlists with their RTL. It took 29 minutes on the build
machine (32 beside a sign-off run).

The sign-off command `signoff` (installed on the build machine) is the project's sign-off and is needed
for `make ci` and `make signoff`. The tools that run synthesis, layout, simulation and equivalence, their
versions and which step each runs are listed in `tools/README.rst`. `build/` may be a link to a folder
outside the checkout.
