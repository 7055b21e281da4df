# Morwell-DET

Morwell-DET is the multiuser packet-arrival detector and time-scale estimator of an acoustic-network
gateway SoC, in IHP SG13G2 at 128 MHz. Eight hydrophones feed four hardened correlator partitions
(`corr_partition`, 8 lanes each) that correlate a 512-sample window with a preamble at eight Doppler time
scales; the top (`morwell_det`) sums the metrics, tracks the noise, selects the scale, cancels detected
users from the history and reports each arrival through a 256-deep queue. The specification is
`doc/specification.rst`, the ports and registers are in `doc/interface.rst`.

![Top level after placement](doc/figures/morwell_det_placed.png)

The design is **not signed off**. RTL is not frozen and the layout has reached placement only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, cycles from a set to its last report at full load | at most 8,000 | 5,296 | bench `+test=workload`, commit 18124dd |
| Partition cells (synthesis) | about 25,000 | 24,474 | synthesis of commit 18124dd |
| Top cells of its own (synthesis) | about 18,000 | 14,583 | synthesis of commit 18124dd |
| Partition utilization | 63% | 62.8% (placement, earlier RTL) | runs/r02 |
| Placed worst setup slack, slow corner | no worse than -0.39 ns | partition +0.06 ns, top +0.76 ns (earlier RTL) | runs/r02 |
| Setup and hold in all modes, clock insertion and skew, power ratios, IR drop, gated flops | see specification | not measured | |

## Use

`make synth` synthesizes both levels, `make place` runs the layout flow through placement, `make ci` is the
test command that CI runs (`.ci/run`): the testbench at both levels through the sign-off command, both
syntheses, the early constraint checks, and the equivalence of both synthesized netlists with the RTL. The sign-off command `signoff` (installed on the build machine)
is the project's sign-off and is needed for `make ci`. The tools that run synthesis, layout, simulation
and equivalence, their versions and which step each runs are listed in `tools/README.rst`.

## Status

Closed: reference model and generated cases (`model/`, `tests/`), RTL of both levels, self-checking
testbench (nine runs, all pass on the RTL), constraints by mode, early sign-off at both levels (PARTIAL,
no failing check), equivalence of both synthesized netlists with the RTL. Open: placement on the current RTL, clock trees, routing, GDS, full sign-off, mutants
and coverage in CI, the layout flow in CI, power and IR figures. See `runs/` for the run records.
