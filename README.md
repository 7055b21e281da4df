# Morwell-DET

Morwell-DET is the multiuser packet-arrival detector and time-scale estimator of an acoustic-network
gateway SoC, in IHP SG13G2 at 144 MHz, with a 128 MHz grade timed on the same layout. Eight hydrophones
feed four hardened correlator partitions (`corr_partition`, 8 lanes each) that correlate a 512-sample
window with a preamble at eight Doppler time scales. The top (`morwell_det`) sums the metrics, tracks the
noise, selects the scale, has the partitions cancel detected users from their history and reports each
arrival through a 256-deep queue. At 144 MHz a sample period of 8,000 cycles serves 18 kS/s hydrophones,
or gives a 16 kS/s stream 9,000 cycles. The Morwell-DET Specification, Interface, Integration Notes and
Power and IR Report are in `doc/`.

![Top level, routed (run r14)](doc/figures/morwell_det_final.png)

This is **release 4.0**, a revision of every layer that closes the block at 144 MHz (6.9444 ns) on
release 3.0's outline, pins and partition places, with the function and every cycle count at the ports
unchanged. The ID reads 0x4D440400. Timed at 6.9444 ns, release 3.0's layout failed by 0.661 ns in the
partition and 0.317 ns at the top. The partition's metric and cancel unit were restructured without a new
stage in the cancellation loop, the macros are clocked about 0.85 ns ahead of their read registers in the
partition, the top's context and queue wrappers take a read gate, and the early gates' enables come from
registers beside them. The specification's section Release 4.0 and run record r14 give each path class,
its change and its figure.

Run r14 took a clean checkout of commit 7813b96 with an empty `build/` through
`make signoff SIGNOFF_FLAGS=--record` and gave **SIGNOFF PASS** at `corr_partition` (29 checks) and
`morwell_det` (31 checks). Every check of the project's own passed except the top's spare check, whose two
misses now stand in `signoff/pending` and print as open. `signoff run --release` on the same build
passed at both levels (30 and 32 checks). Run r15 rebuilt the same layouts from a clean checkout of
commit 81f7881, whose ECO stage now enters its repair whenever routed hold is below the 0.12 ns that it
keeps, and gave SIGNOFF PASS at both levels again with every recorded figure equal to run r14's (release runs: 30 and 32 checks).
Run r16, from a clean checkout of commit bf1a70c, built the hand-off GDS with the partition's Metal1 to
Metal5 fill kept 3 um further inside its outline, clear of the strip in which the top routes to the
partition's pins; every other layer and every recorded figure is as before. It gave SIGNOFF PASS at both
levels (29 and 31 checks); its own checks ended as run r14's, but for `gatesim-release`, which a race
between two checks under make's `-j2` cut short and which passed when run again alone (Open items). The
release runs on its build passed (30 and 32 checks). A release is signed off only where one such run gives SIGNOFF
PASS at every level and the project's own checks pass, so release 4.0 is signed off by the sign-off
command but not by that rule: its spare check failed in run r14, and its idle power misses the release's
own target (Open items).

## Targets

Limits marked (release) are release 4.0's own design targets. The sign-off configurations keep the
specification's limits.

| Target | Limit | Release 4.0 (run r14) | Measured by |
|---|---|---|---|
| Setup at 144 MHz, `func` and `bist`, slow corner | at least +0.050 ns (release) | partition +0.192, top +0.188, flat +0.151 ns | sign-off, `make check-flat` |
| Setup at 144 MHz with the fill's capacitance | not negative (release) | partition +0.054, top +0.168, flat +0.054 ns | `make check-fill-timing` |
| Hold, both corners | at least +0.040 ns (release) | partition +0.149, top +0.145, flat +0.120 ns | sign-off, `make check-flat` |
| Scan shift | closed | setup +7.025 ns, hold +0.120 ns flat | `make check-flat` |
| Setup at 128 MHz on the same layout | at least +0.150 ns, +0.100 ns with fill (release) | partition +1.015, top +1.062, flat +1.019 ns; with fill +0.922, +1.036, +0.922 ns | `make check-grade-128`, `check-grade-128-fill` |
| Full-load total power against release 3.0 at 128 MHz | at most 18% above (release) | 14.7% above (116.265 against 101.408 mW) | `make check-power` |
| Search-only standard-cell power against release 3.0 | at most 18% above (release) | 16.7% above (13.450 against 11.528 mW) | `make check-power` |
| Idle standard-cell power against release 3.0 | at most 18% above (release) | **missed**: 25.9% above (0.866 against 0.688 mW); OpenSTA 26.6% above | `make check-power`, `make power-sta` |
| Clock insertion / skew, flat | at most 5.1 / 0.7 ns | 3.131 / 0.453 ns | `make check-flat` |
| Flip-flops behind a clock gate | at least 92% | 99.47% (98.20% counting spare flip-flops as ungated) | `make check-power` |
| Idle standard-cell power over full load | at most 15% | 1.34% | `make check-power` |
| Search-only total power over full load | at most 35% | 18.23% | `make check-power` |
| Static IR drop at 1.25 x full load, levels added | at most 2% per rail | VDD 0.715%, VSS 0.712%; 0.995%, 0.991% with the memories' accessed power (estimate) | `make check-flat`, `make power-ir-accessed` |
| Cancellation loop | at most 20 cycles | 17 in the loop table (16 edges counted on the RTL) | `make check-loop-cycles` |
| Throughput at full load | at most 8,000 cycles | 5,296 | bench `+test=workload` |
| Utilization with spares, partition / top | 63% / 62%, within 2 points | 64.27% / 63.67% | `make check-utilization` |
| Spare cells within reach, top | every register within 150 um, clusters within 80 um | **missed**: one cluster spread over 187.4 um, one register 300.7 um away (open) | `make check-spares-morwell_det` |

The power figures are the layout tool's timer at the typical corner with the memories counted from their
accesses; OpenSTA's reading is in the power and IR report.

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
| 4.0 | 0x4D440400 | every layer, 144 MHz grade (128 MHz grade on the same layout) | bf1a70c (6351378) | r16 |

## Open items

`signoff/pending` lists three items of the project's own checks and one of the sign-off command. Open or not measured in release 4.0:

- The sign-off command's drc check passed a top GDS in which the partitions' fill lay 0.05 to 0.4 um from the top's wires along the partition edges, which the kit's main deck flags (M1Fil.c to M5Fil.c) on strips cut out of it. It stands as a tool row in `signoff/pending`, and `make check-fill-edges`, the kit's metal filler tables on strips along every partition edge, stands in for it; it covers those strips and those tables alone (run record r16).
- Under the `-j2` of `make signoff`, two own checks can rebuild the same stage stamp at once: in run r16 `gatesim-release` lost its x-propagation part to it, and passed when run again alone.

- The top's spare check misses twice: cluster `spare_01` is strung over 187.4 um along the channel between context macros 0 and 1, and the TAP's `tdo` register stands 300.7 um from a cluster centre (about 110 um from the nearest spare cell). Both follow from global placement leaving that register over a partition; one further attempt moved the fault elsewhere and was not kept (run record r14).
- Idle standard-cell power is 25.9% above release 3.0's, against the release's 18%: the enable registers beside the root and datapath gates keep 17 more trunk buffers of `clk` running at idle (0.334 against 0.128 mW). Clocking them from the core gate's output was not tried in this release.
- Partition mutant 0 of the draw (a rounding condition stuck at 1) survives the locked testbench and may change the reports; the mutants check passes at 86.7%. The other survivors are argued in the specification to change no output.
- The core gate takes the bridge's and the register file's enables directly as well as through its enable register, so that these units take a state held from power-up at its first edge (design review, case R24).
- The proofs assume each reset held from power-up for its minimum length and neighbours that answer within five `clk` cycles; the wait limit runs on the RTL alone (`make test-stray`).
- Memory power takes the kit's typical-corner clock-pin energies without the data, address and enable pins (at most 0.9 mW at full load at 128 MHz); the IR drop with it is a scaling (estimate).
- A report held at the port keeps the core tree running (review case G8).
- `rst_n` falling in a BIST request's handshake drops the request, and software runs the BIST again (case D11).
- A transfer within three `hclk` edges of the release of `hresetn` alone may end with ERROR.
- OpenSTA counts the flip-flops' clock-pin power about twice, so the ratios are judged in the layout tool's timer.
- The fill is timed as grounded metal, an upper bound; the sign-off command extracts without fill.
- Utilization lies above the outline's 63% and 62%, within the project's two points, on release 1.1's kept outline.
- The release runs leave out the kit's extra DRC rules at this size; the record run passed them.
- The ECO skips a routed layout that keeps its setup and hold margins and has no router violation, and with it the repair of the routed wires' slews that every ECO up to run r14 ran; both levels of release 4.0 enter it (run record r15).
- Dynamic IR drop, glitch power and on-chip variation in the Liberty views are not analysed.
- The change in metal alone was run on release 4.0's own routed top in a scratch copy (ID 0x4D440401); its DRC run was stopped before it ended, and it is not released.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs (`.ci/run`) |
| `make signoff` | builds both levels to GDS and hand-off views, then runs the sign-off command on the partition and the top, and the project's own checks |
| `make signoff SIGNOFF_FLAGS=--record` | the same, and writes the figures to `runs/signoff.csv` (`--release`, the release bars, goes in a separate run) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC in `build/handoff` |

`make ci` runs the testbench with coverage and mutants, the layout flow through detailed routing with its
checks, the early sign-off, the proofs of the bridge, the TAP and the gates, the forced-state RTL runs, the
memory-power script's bad inputs, the loop check on the RTL with its fault copy and the equivalence of
both final netlists. It took 23 minutes on the build machine alone (a clean checkout of commit bb1c964, with an
empty home folder), and 40 to 45 beside sign-off runs (commits 3baca0c and 2c04eb8). The specification's section Verification lists the project's own checks, and the
power checks' README the power commands. `make review` takes about 25 minutes, `make signoff` 74 to 99, and
`make check-antenna-strict`, outside `make signoff`, about 15.

The sign-off command `signoff`, installed on the build machine, is the project's sign-off and is needed
for `make ci` and `make signoff`. The tools that run synthesis, layout, simulation and equivalence, their
versions and the step each runs are listed in `tools/README.rst`. `build/` may be a link to a folder
outside the checkout. The run records are in `runs/`.
