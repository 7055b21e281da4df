# Morwell-DET

Morwell-DET is the multiuser packet-arrival detector and time-scale estimator of an acoustic-network
gateway SoC, in IHP SG13G2 at 128 MHz. Eight hydrophones feed four hardened correlator partitions
(`corr_partition`, 8 lanes each) that correlate a 512-sample window with a preamble at eight Doppler time
scales. The top (`morwell_det`) sums the metrics, tracks the noise, selects the scale, has the partitions
cancel detected users from their history and reports each arrival through a 256-deep queue. The
specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and
`doc/integration.rst` has the notes for chip integration.

![Top level, routed (run r06)](doc/figures/morwell_det_final.png)

The design is **not signed off**. Both levels are routed to GDS and have been through the sign-off
command in every mode (run r06): both end OPEN. The partition misses only its mutant score, and the top
passes every check of its own and stays open because the partition does. RTL is frozen at commit
d23be80. Figures come from the layouts of the flow of commit a8166da and the bench of commit cf21b0c.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, cycles from a set to its last report at full load | at most 8,000 | 5,296 | bench `+test=workload` |
| Partition cells (synthesis) | about 25,000 | 24,480 | r06, sign-off of the partition |
| Top cells of its own (synthesis) | about 18,000 | 14,763 | r06, sign-off of the top |
| Setup and hold, every mode, slow and fast corners | no negative slack | partition +0.065 / +0.085 ns; top +0.178 / +0.076 ns; flat +0.042 / +0.066 ns | r06 sign-off; `make check-flat` |
| Clock insertion delay, flat | at most 5.1 ns | 2.781 ns | r06, `make check-flat` |
| Clock skew, flat | at most 0.7 ns | 0.383 ns | r06, `make check-flat` |
| Flip-flops behind a clock gate | at least 92% | 93.96% | r06, `make check-power` |
| Idle standard-cell power, share of full load | at most 15% | 6.93% | r06, `make check-power` |
| Search-only total power, share of full load | at most 35% | 20.51% | r06, `make check-power` |
| Static IR drop at 1.25 times full load, both levels added | at most 2% per rail | VDD 0.556%, VSS 0.671% | r06, `make check-flat` |
| Partition utilization | 63% | 63.48% | r06, `make check-power` |
| Top utilization | 62% | 58.34% (open) | r06, `make check-power` |
| Die | 1.5:1, within 7 mm2 | 3,199.68 x 2,131.92 um, 6.821 mm2 | r06 |
| Coverage, lines and branches | 90% | 100% at both levels | r06 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 83.3% (open) and 70%; top 90% and 85% | r06 |
| DRC, LVS, antennas | clean | no violation at either level | r06 |

Open items stand in `signoff/pending` with their figures and causes: the partition's mutant score, whose
survivors are equivalent or need a faulty memory, and the top's utilization, which the context macros'
stack sets. The run records are in `runs/`.

## Use

| Command | What it does |
|---|---|
| `make synth` | synthesizes both levels |
| `make flow-gds` | takes both levels from synthesis to GDS, the partition first |
| `make handoff` | builds the hand-off views in `build/handoff` |
| `make ci` | the test command that CI runs (`.ci/run`) |
| `make signoff` | rebuilds everything, runs the sign-off command on both levels and the project's own checks |

`make ci` runs the testbench with coverage and mutants at both levels through the sign-off command, the
layout flow through detailed routing at both levels with its layout and route checks, the early sign-off
on the placed layouts, and the equivalence of both final netlists with the RTL. It takes about 27 minutes.

The sign-off command `signoff` (installed on the build machine) is the project's sign-off and is needed
for `make ci` and `make signoff`. The tools that run synthesis, layout, simulation and equivalence, their
versions and which step each runs are listed in `tools/README.rst`. `build/` may be a link to a folder
outside the checkout.
