# Morwell-DET

Morwell-DET is the multiuser packet-arrival detector and time-scale estimator of an acoustic-network
gateway SoC, in IHP SG13G2 at 128 MHz. Eight hydrophones feed four hardened correlator partitions
(`corr_partition`, 8 lanes each) that correlate a 512-sample window with a preamble at eight Doppler time
scales. The top (`morwell_det`) sums the metrics, tracks the noise, selects the scale, has the partitions
cancel detected users from their history and reports each arrival through a 256-deep queue. The
specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and
`doc/integration.rst` has the notes for chip integration.

![Top level, routed (run r13)](doc/figures/morwell_det_final.png)

This is **release 3.0**, a revision of every layer that lowers the block's power at idle and in
search-only traffic, the gateway's common states, and changes nothing that the ports show apart from the ID.
Run r13 took a clean checkout of commit 2634935 with an empty `build/` through
`make signoff SIGNOFF_FLAGS=--record`: it built both levels from the 3.0 RTL with spare cells and fill and
gave **SIGNOFF PASS** at `corr_partition` (29 checks) and at `morwell_det` (31 checks, with the levels, the
kit's density rules on the top's GDS with its partitions and the five fault entries). Every check of the
project's own passed. `signoff run --release` on the same build with the record added gave SIGNOFF PASS at
both levels too. The figures, the paths and the comparison with release 2.0 are in
`runs/r13_release_3_0.rst`; the figures below come from commit 2634935.

What changed, and why:

- Power was measured first. Counted from their accesses, the memories draw 45.9 mW at full load and 6.9 mW
  in search-only, three and twenty times what the layout tool's timer gave, and the power ratios and the
  IR restatement now use that count (`make check-power`, `make power-ir-accessed`). Split by unit and by
  clock-tree stage (`make power-split`), release 2.0's top drew 3.84 mW at idle, nearly all of it the clock
  pins of 763 ungated registers and the trunk buffers that reached them.
- The top gains a core gate above the partitions' and datapath's root gates, a gate for each unit that
  waits (scheduler, register file, report queue, BIST controller, the bridge's `clk` half), each with its
  cause, a three-cycle tail, and open in BIST and in reset, and load gates for the bridge's and the TAP's
  data registers. Registers that take a port event at its own edge stay on the running clock or are gated
  from the port's own decode (the Morwell-DET Design Review, cases R17 and R18). 99.52% of the flip-flops
  are behind a gate. The specification's section Clock gates of the top gives each enable.
- Every transfer now ends from any power-up state. The register file decodes its requests from its state
  (release 2.0 hung `random_hresetn` with seeds 116 and 195) and ends an access that its neighbour never
  answers with ERROR after 16,383 cycles, which no core that has been reset reaches.
- The ID reads 0x4D440300. The outline, the pins and the partitions' placement stay; the top's LEF keeps
  release 2.0's size, pins, their order and shapes, and the partition's layout is byte-identical to 2.0's.
- The top's ECO keeps 0.12 ns of hold, since the flat analysis reads the top's ports 0.06 ns lower than the
  top alone; the machinery of a change in metal alone was run once on a 3.0 top and mended where it
  had assumed release 2.0's netlist.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Idle standard-cell power, share of release 2.0's (release 3.0's target: at most 50%) | | 17.8% (0.688 of 3.862 mW); 14.0% in OpenSTA's reading (0.788 of 5.648 mW) | r13 and r12's netlists, `make check-power`, `make power-sta` |
| Search-only standard-cell power, share of release 2.0's (release 3.0's target: at most 90%) | | 79.0% (11.528 of 14.598 mW); 74.3% in OpenSTA's reading (13.478 of 18.152 mW) | as above |
| Full-load total power, memories from accesses, against release 2.0's (release 3.0's target: at most 1% above) | | -2.55% (101.408 against 104.062 mW); -3.53% in OpenSTA's reading (109.253 against 113.247 mW) | as above |
| Throughput, cycles from a set to its last report at full load | at most 8,000 | 5,296 | r13, bench `+test=workload` |
| Partition cells (synthesis) | about 25,000 | 24,268 | r13, sign-off of the partition |
| Top cells of its own (synthesis) | about 18,000 | 14,725 | r13, sign-off of the top |
| Setup, every mode, slow corner (target kept from release 2.0: at least +0.150 ns) | no negative slack | partition +0.261 ns; top +0.530 ns; flat +0.207 ns | r13 sign-off; `make check-flat` |
| Hold, every mode, fast corner (target kept from release 2.0: at least +0.040 ns) | no negative slack | partition +0.091 ns; top +0.122 ns; flat +0.122 ns | r13 sign-off; `make check-flat` |
| Setup and hold with the fill's capacitance (target kept from release 2.0: setup at least +0.100 ns) | no negative slack | partition +0.136 / +0.125 ns; top +0.436 / +0.127 ns; flat +0.136 / +0.127 ns (the layout tool's timer) | r13, `make check-fill-timing` |
| Each partition macro's clock ahead of its read registers | no later (plan); flow's target 0.1 ns | 0.427 to 0.624 ns, read paths +0.699 ns or more (the layout tool's timer) | r13, `reports/final_macros.rpt` |
| Clock insertion delay, flat | at most 5.1 ns | 3.159 ns | r13, `make check-flat` |
| Clock skew, flat | at most 0.7 ns | 0.378 ns | r13, `make check-flat` |
| Flip-flops behind a clock gate | at least 92% | 99.52% with the spare flip-flops left out, 98.29% with them counted as not gated | r13, `make check-power` |
| Idle standard-cell power, share of full load | at most 15% | 1.24% (1.24% in OpenSTA's reading) | r13, `make check-power` (`make power-sta`) |
| Search-only total power, share of full load, memories from accesses | at most 35% | 18.16% (18.64% in OpenSTA's reading; 16.81% with the timer's memory power) | r13, `make check-power` (`make power-sta`) |
| Static IR drop at 1.25 times full load, both levels added | at most 2% per rail | VDD 0.629%, VSS 0.602% at the sign-off command's power; VDD 0.881%, VSS 0.842% with the memories' accessed power (estimate) | r13, `make check-flat`, `make power-ir-accessed` |
| Partition utilization, spares included | 63% | 64.68% | r13, `make check-power` |
| Top utilization, spares included | 62% | 63.58% | r13, `make check-power` |
| Die | 1.5:1, within 7 mm2; goals 6,750,000 um2 (top) and 1,370,000 um2 (partition) | 3,180.48 x 2,120.58 um, 6,744,462 um2; partition 1,558.08 x 876.96 um, 1,366,374 um2 (as release 2.0) | r13 |
| Channels between partitions | at most 25 um | 24 um | r13 |
| Spare cells | 1% to 3% of cell area, every register within 150 um of a cluster with unused cells | partition 2.27%, 134.6 um at most; top 2.23% (30 clusters), none in use, 132.2 um at most | r13, `make check-spares-LEVEL` |
| Density with fill, top with partitions | the kit's density rules | pass; global Metal1 to Metal5 37.0% to 44.3%, TopMetal1 41.7%, Activ 37.3% | r13 sign-off of the top |
| Power at full load | | 78.16 mW at the top with its partitions, 18.17 mW a partition (OpenSTA, the memories as the timer counts them); 70.30 mW flat (the layout tool's timer), 101.41 mW with the memories from accesses | r13 sign-off; `make check-power` |
| Coverage, lines and branches | 90% | partition 100%; top 99.58% of lines and 99.51% of branches | r13 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 90% and 85%; top 90% and 85% | r13 |
| Proofs of the bridge, the register file, the TAP and the gates | every task decided | bridge 8, TAP 3, gates 3 and the drop counter 2 pass (covers reached); the five fault entries and the gate faults fail them as they must | r13, `make prove-bridge`, `prove-tap`, `prove-gates`, `prove`, sign-off check faults |
| DRC, LVS, antennas | clean | no violation at either level; the stricter antenna deck's 31 rules find none | r13; `make check-antenna-strict` on r13's build |

The margins of +0.150 ns setup and +0.040 ns hold and the three power targets against release 2.0 are the
release's own design targets, measured by the runs named above; the sign-off configurations keep
the specification's limits.

| Release | ID | Made | Commit | Signed off by |
|---|---|---|---|---|
| 1.0 | 0x4D440100 | every layer | 2668b52 (record f81c211) | `make signoff` at that commit (run r08) |
| 1.1 | 0x4D440100 | every layer, with spare cells and fill | 8298995 (record 4b8f17b) | `make signoff` at that commit (run r09) |
| 1.2 | 0x4D440101 | metal alone, on the 1.1 top | 2f325e2 (record cdd2504) | `make signoff` at that commit, which builds 1.1 and makes the change (run r10) |
| 1.3 | 0x4D440102 | metal alone, on the 1.2 top | 584a3e1 (record 9a6c802) | `make signoff` at that commit, which builds 1.1 and makes both changes (run r11) |
| 2.0 | 0x4D440200 | every layer | fc111fa (record 357808d) | `make signoff` at that commit (run r12) |
| 3.0 | 0x4D440300 | every layer | 2634935 (record d730972) | `make signoff` (run r13) |

Still open, or not measured:

- Nothing stands in `signoff/pending`. The proofs assume that each reset is asserted at power-up and held
  for its minimum length, and their bounded waits that the register file's neighbours answer within five
  `clk` cycles; the wait limit beyond that is exercised on the RTL alone (`make test-stray`,
  `neighbour_stuck`, with held states that the run forces).
- The memory power counts each clock edge's energy by its port's state from the kit's scalar Liberty at
  the typical corner. The data, address and enable pins' energy (at most 0.9 mW at full load) is left
  out, and the IR drop with the accessed memory power scales each level's drop by its power (an estimate).
- While a report waits at the port, the queue's gate and the core gate pass every edge, so a stalled
  consumer keeps the core tree running (review case G8).
- Where `rst_n` falls while a BIST request is in its handshake, the TAP can't tell whether the request had
  started the BIST, so it drops the request with refused clear and software runs the BIST again (review
  case D11). A transfer within three `hclk` edges of the release of `hresetn` alone may end with ERROR.
- The sign-off bench leaves mutants alive (the top's 3 and 3 in control, the partition's 3 and 3), each
  argued in the specification (section Mutants that no output shows) to change no output at the ports; the
  two new ones sit in the report queue's gate and are seen by `make prove` and `make check-gate-activity`.
- The sign-off command's power (OpenSTA) counts the flip-flops' clock-pin internal power about twice
  (`make check-clock-pin-power`), so the ratios are taken from the layout tool's timer and OpenSTA's are
  given beside them. OpenSTA leaves the spare cells' 3,160 unconnected output pins without activity, which
  changes no figure.
- The fill's effect is measured with the fill as grounded metal, the upper bound of its capacitance; the
  sign-off command extracts without fill.
- The utilization of both levels lies above the outline's targets (64.68% against 63% and 63.58% against
  62%), within the project's two points. The outline is release 1.1's, kept so that the chip sees the same
  block.
- The release runs of the sign-off command leave out the kit's extra DRC rules at this size; the record run
  ran them at both levels without a violation.
- Dynamic IR drop and glitch power are not analysed, and the Liberty views carry no on-chip variation.
- The machinery of a change in metal alone was run on a trial layout of the 3.0 top in a scratch copy (ID
  0x4D440301 through two spare cells, signed off for slack, electrical and routing, the ID read and
  equivalence), not on run r13's layout.

The run records are in `runs/`.

## Use

| Command | What it does |
|---|---|
| `make synth` | synthesizes both levels |
| `make flow-gds` | takes both levels from synthesis to GDS, the partition first |
| `make handoff` | builds the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff` |
| `make ci` | the test command that CI runs (`.ci/run`) |
| `make signoff` | rebuilds everything, runs the sign-off command on the partition and then on the top, the project's own checks beside it, and `make check-flat` and `make power-ir-accessed` after it |
| `make signoff SIGNOFF_FLAGS=--record` | the same, and writes the run's figures to `runs/signoff.csv` (`--release` applies the release bars; the two go in separate runs) |
| `make gatesim`, `make check-power`, `make check-flat`, `make check-fill-timing`, `make check-views`, `make check-sram-model`, `make check-spares-LEVEL` | the project's own checks of what the sign-off command does not measure, which `make signoff` runs |
| `make check-gate-activity`, `make check-gate-activity-fault` | the edges that each gate of the top passes in each window of the sustained run, against the specification's bounds, and the same check on a copy with a gate left open, which must fail |
| `make memory-power`, `make check-memory-power-cases` | the memories' power counted from their accesses, and the script on bad inputs, which must fail |
| `make power-split`, `make power-split-sta` | the top's own power by unit and by clock-tree stage, in the layout tool's timer and in OpenSTA |
| `make power-ir-accessed` | each level's static drop restated with the memories' accessed power (an estimate) |
| `make check-spares-negative-LEVEL` | the spare check on a copy of the layout with every cluster within reach of one register deleted, which must fail |
| `make build/LEVEL/spares.png` | a picture of the level's spare clusters, their reach and its registers |
| `make prove-bridge`, `make prove-tap` | the formal proofs of the bridge, the register file, the reset control and the TAP from any power-up state (about 2 minutes, in CI and `make signoff`) |
| `make prove-gates` | the proof that no register behind a unit or load gate of the top changes at an edge that its gate stops (under a minute, in CI and `make signoff`) |
| `make gatesim-release` | the gate-level tests of the reset changes: the release of the resets swept against a bus transfer and a BIST request, `random_hresetn` and `random_all` with seeds 1 to 16, 116 and 195, and the ID |
| `make gatesim-release-fault` | the same sweeps on netlists synthesized from the fault patches of `tests/faults`, which must fail |
| `make test-stray` | the RTL runs that force a stray and a stale register-file access and a neighbour held as a power-up state can, on the RTL and on fault copies that must fail |
| `make review` | the review's simulations of releases 2.0 and 3.0 on the RTL and on copies with deliberate faults (about 10 minutes) |
| `make check-clock-pin-power` | the clock-pin power of one flip-flop by hand from the kit's Liberty, against both power engines |
| `make power-sta` | the flat power analysis again in OpenSTA, the sign-off command's power engine, for comparison |
| `make check-antenna-strict` | the stricter antenna deck on the top's GDS with its partitions (about 15 minutes, outside `make signoff`) |
| `make prove`, `make prove-queue-gate-fault` | the formal proof of `DROP_COUNT` saturation with the queue's gate, and the same on a copy whose gate closes early, which must fail (about a minute each, in `make signoff`, not part of CI) |

`make ci` runs the testbench with coverage and mutants at both levels through the sign-off command, the
layout flow through detailed routing at both levels with its layout, route and spare checks, the early
sign-off on the placed layouts, the proofs of the bridge, the TAP and the gates, the RTL runs that force
state inside the design, the memory-power script's bad inputs, and the equivalence of both final netlists
with the RTL. It took 22 minutes on the build machine (a clean checkout of commit c937d25, with an
empty home folder).

A change in metal alone on the 3.0 top is declared in `eco/eco.mk` (its edit script, patches and spare
cells) and made as releases 1.2 and 1.3 were: the edit on the routed top, the changed nets routed with
every other net held and their DRC judged, the fill redone, the views, the report and picture of the
change, the spare check and the equivalence with the patched RTL. Release 3.0 has no such change; the
steps were run once on a trial layout of the 3.0 top in a scratch copy.

The sign-off command `signoff` (installed on the build machine) is the project's sign-off and is needed
for `make ci` and `make signoff`. The tools that run synthesis, layout, simulation and equivalence, their
versions and which step each runs are listed in `tools/README.rst`. `build/` may be a link to a folder
outside the checkout.
