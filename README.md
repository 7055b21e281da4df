# Morwell-DET

Morwell-DET is the multiuser packet-arrival detector and time-scale estimator of an acoustic-network
gateway SoC, in IHP SG13G2 at 128 MHz. Eight hydrophones feed four hardened correlator partitions
(`corr_partition`, 8 lanes each) that correlate a 512-sample window with a preamble at eight Doppler time
scales. The top (`morwell_det`) sums the metrics, tracks the noise, selects the scale, has the partitions
cancel detected users from their history and reports each arrival through a 256-deep queue. The
Morwell-DET Specification, Interface, Integration Notes and Power and IR Report are in `doc/`.

![Top level, routed (run r13)](doc/figures/morwell_det_final.png)

This is **release 3.0**, a revision of every layer that lowers the power at idle and in search-only
traffic through a core gate, unit gates and load gates at the top, and lets every transfer end from any
power-up state. The ID reads 0x4D440300. The outline, the pins and the partition's layout are those of
release 2.0. The specification's section Release 3.0 and run record r13 give the causes and figures.

Run r13 took a clean checkout of commit 2634935 with an empty `build/` through
`make signoff SIGNOFF_FLAGS=--record` and gave **SIGNOFF PASS** at `corr_partition` (29 checks) and
`morwell_det` (31 checks), with every check of the project's own passing, and `signoff run --release` on
the same build passed at both levels. A release is signed off only where one such run gives SIGNOFF PASS
at every level and the project's own checks pass.

## Targets

Limits marked (release) are the release's own design targets. The sign-off configurations keep the
specification's limits.

| Target | Limit | Release 3.0 (run r13) | Measured by |
|---|---|---|---|
| Setup, every mode, slow corner | at least +0.150 ns (release) | partition +0.261, top +0.530, flat +0.207 ns | sign-off, `make check-flat` |
| Hold, every mode, fast corner | at least +0.040 ns (release) | partition +0.091, top +0.122, flat +0.122 ns | sign-off, `make check-flat` |
| Setup / hold with the fill's capacitance | setup at least +0.100 ns (release) | partition +0.136 / +0.125, top +0.436 / +0.127, flat +0.136 / +0.127 ns | `make check-fill-timing` |
| Clock insertion / skew, flat | at most 5.1 / 0.7 ns | 3.159 / 0.378 ns | `make check-flat` |
| Flip-flops behind a clock gate | at least 92% | 99.52% (98.29% counting spare flip-flops as ungated) | `make check-power` |
| Idle standard-cell power over full load | at most 15% | 1.24% | `make check-power` |
| Search-only total power over full load | at most 35% | 18.16% | `make check-power` |
| Static IR drop at 1.25 x full load, levels added | at most 2% per rail | VDD 0.629%, VSS 0.602%; 0.881%, 0.842% with the memories' accessed power (estimate) | `make check-flat`, `make power-ir-accessed` |
| Idle standard-cell power against release 2.0 | at most 50% (release) | 17.8% (0.688 of 3.862 mW) | `make check-power`, 2.0 on r12's netlists |
| Search-only standard-cell power against release 2.0 | at most 90% (release) | 79.0% (11.528 of 14.598 mW) | as above |
| Full-load total power against release 2.0 | at most 1% above (release) | 2.55% below (101.408 against 104.062 mW) | as above |
| Throughput at full load | at most 8,000 cycles | 5,296 | bench `+test=workload` |
| Utilization with spares, partition / top | 63% / 62% | 64.68% / 63.58% | `make check-power` |

## Releases

Each release is rebuilt and signed off by `make signoff` at its commit, which at 1.2 and 1.3 builds 1.1
and makes the changes in metal.

| Release | ID | What it is | Commit (record) | Run |
|---|---|---|---|---|
| 1.0 | 0x4D440100 | every layer | 2668b52 (f81c211) | r08 |
| 1.1 | 0x4D440100 | every layer, with spare cells and fill | 8298995 (4b8f17b) | r09 |
| 1.2 | 0x4D440101 | metal alone, on the 1.1 top | 2f325e2 (cdd2504) | r10 |
| 1.3 | 0x4D440102 | metal alone, on the 1.2 top | 584a3e1 (9a6c802) | r11 |
| 2.0 | 0x4D440200 | every layer | fc111fa (357808d) | r12 |
| 3.0 | 0x4D440300 | every layer, power at idle and search-only | 2634935 (d730972) | r13 |

## Open items

Nothing stands in `signoff/pending`. Open or not measured in release 3.0:

- The proofs assume each reset held from power-up for its minimum length and neighbours that answer within five `clk` cycles; the wait limit runs on the RTL alone (`make test-stray`).
- Memory power takes the kit's typical-corner clock-pin energies without the data, address and enable pins (at most 0.9 mW at full load); the IR drop with it is a scaling (estimate).
- A report held at the port keeps the core tree running (review case G8).
- `rst_n` falling in a BIST request's handshake drops the request, and software runs the BIST again (case D11).
- A transfer within three `hclk` edges of the release of `hresetn` alone may end with ERROR.
- Surviving mutants (top 3 and 3 in control, partition 3 and 3) are argued in the specification to change no output; the top's two new ones are seen by `make prove` and `make check-gate-activity`.
- OpenSTA counts the flip-flops' clock-pin power about twice, so the ratios are judged in the layout tool's timer; its 3,160 spare-cell pins without activity change no figure.
- The fill is timed as grounded metal, an upper bound; the sign-off command extracts without fill.
- Utilization lies above the outline's 63% and 62%, within the project's two points, on release 1.1's kept outline.
- The release runs leave out the kit's extra DRC rules at this size; the record run passed them.
- Dynamic IR drop, glitch power and on-chip variation in the Liberty views are not analysed.
- The change in metal alone was run on a trial 3.0 top in a scratch copy, not on run r13's layout.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs (`.ci/run`) |
| `make signoff` | builds both levels to GDS and hand-off views, then runs the sign-off command on the partition and the top, and the project's own checks |
| `make signoff SIGNOFF_FLAGS=--record` | the same, and writes the figures to `runs/signoff.csv` (`--release`, the release bars, goes in a separate run) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC in `build/handoff` |

`make ci` runs the testbench with coverage and mutants, the layout flow through detailed routing with its
checks, the early sign-off, the proofs of the bridge, the TAP and the gates, the forced-state RTL runs, the
memory-power script's bad inputs and the equivalence of both final netlists. It took 22 minutes on the
build machine (a clean checkout of commit c937d25, with an empty home folder). The specification's section
Verification lists the project's own checks, and the power checks' README the power commands.
`make review` takes about 10 minutes, and `make check-antenna-strict`, outside `make signoff`, about 15.

The sign-off command `signoff`, installed on the build machine, is the project's sign-off and is needed
for `make ci` and `make signoff`. The tools that run synthesis, layout, simulation and equivalence, their
versions and the step each runs are listed in `tools/README.rst`. `build/` may be a link to a folder
outside the checkout. The run records are in `runs/`.
