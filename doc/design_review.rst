=========================
Morwell-DET Design Review
=========================

The plan of Morwell-DET was reviewed against the requirements before any
design work. The review worked concrete cases through the plan in three
independent readings: ordinary operation, limits with errors and mode
changes, and a recomputation of the budgets. A second reading of the plan
found six more cases (S1 to S6). Every case below is a fault shown by a
failing case, and every one was fixed in the plan as stated. The fixes are
part of the Morwell-DET Specification and the Morwell-DET Interface.

The last column names the testbench run or the layout run that covers each
case. Every testbench run named there passes on the RTL of commit d23be80.
Layout figures come from runs r04 to r08.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 35 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A noise estimate that is updated only from passes without a
       detection, that starts at zero, or that meets a noise rise larger than
       the threshold multiple makes every pass detect. The estimate then
       stops moving, and every period runs four cancellations on noise.
     - high
     - The estimate is updated once per period from the search pass, with
       each metric clipped at twice the estimate. It starts from a programmed
       value, and detection waits for a full window after reset.
     - ``+test=noisestep`` and ``+test=fromreset``
   * - R2
     - With ``rst_n`` low and ``hresetn`` high, an AHB read is accepted and
       never acknowledged, so ``hreadyout`` stays low for the whole reset. A
       BIST start from the TAP hangs the same way.
     - high
     - The core's reset state is synchronized into ``hclk`` and ``tck``. The
       bridge answers ERROR and the TAP refuses a BIST while the core is in
       reset, and either reset clears both halves of each handshake.
     - ``+test=resets``, each reset alone in mid-traffic and an access right
       after it
   * - R3
     - Lanes that multiply by the replica, and a cancel unit that subtracts
       the gain times the replica, leave p - conj(p) of a user p. The next
       pass finds the same user again at full strength.
     - high
     - The replica macro holds the preamble. The lanes multiply by its
       conjugate, and the cancel unit subtracts the gain times the replica.
     - ``+test=detect``, whose later reports rest on the residual of each
       cancelled user and are compared with the model's. The residual itself
       is not visible at the ports.
   * - R4
     - Squaring 32 correlations of 30 bits within three cycles needs 16
       squarers of about 2,000 cells each, more than a whole partition.
     - high
     - Correlations are rounded to 16 bits by a shift set per pass, A's
       magnitudes are formed during B's half of the pass, one magnitude unit
       serves two lanes, and four scales a cycle go to the top. The loop
       stays at 17 cycles.
     - Cell counts in run r01, and routed timing of the loop's paths at
       both levels in runs r04 to r08 (no negative slack)
   * - R5
     - Three power runs paced at one set per sample period need 4.1 million
       cycles each to fill the window, and the testbench cannot preload the
       history, so the testbench cannot finish within its time limit.
     - high
     - Every window is filled back to back. Full load, search-only and idle
       are phases of one sustained run, and at most six runs fill a window.
     - The bench check of the sign-off command, which runs all nine runs
       within the limit (31.8 s in all at the top level)
   * - R6
     - A back-to-back run on noise does one search per set, so the
       throughput figure is met without a single cancellation.
     - medium
     - ``period_cycles`` is measured in the full-load phase, where every
       pass detects, from a set's last word to the last report of its
       passes.
     - ``+test=workload``, its ``FIGURE period_cycles`` line (5,296) and the
       goal on it
   * - R7
     - An idle run that feeds one set per period still starts a search
       every period, about 19% of full-load cell power against a limit of
       15%.
     - medium
     - In the idle phase the sample stream stops, and power is measured
       after the passes and the queue have drained.
     - Idle power ratio from the idle window of ``+test=workload``, by the
       project's power script
   * - R8
     - At 3 lanes the selected scale's correlations were formed in an
       earlier group and are overwritten before the decision, so nothing is
       left to cancel with.
     - medium
     - Each group's finished correlations are kept until the decision and
       counted in the size at the chosen lane count.
     - ``+test=detect`` at the chosen lane count (8), and the model compared
       at 3 lanes in ``tests/test_model.py``. No RTL run at 3 lanes.
   * - R9
     - A replica or reciprocal-energy write between a search and its
       cancellation subtracts a replica that was not correlated, and leaves a
       false user in the history until it leaves the window.
     - medium
     - These writes take effect only between periods, and the interface
       states the outcome.
     - ``+test=midwrite``
   * - R10
     - With ``tdo`` launched on the falling edge of a 40 ns ``tck``, an
       output delay of 20 ns leaves no time in scan shift.
     - medium
     - In ``shift`` every port carries the test budget. The TAP budget holds
       in ``func`` and ``bist``.
     - Sign-off timing in mode ``shift`` at both levels, runs r05, r06 and r08
   * - R11
     - At the slow corner an SRAM read leaves about 0.5 ns of the cycle
       before derate and uncertainty.
     - medium
     - Read data is registered beside the macro's pins, and the macro is
       clocked no later than those registers.
     - Sign-off timing of every macro read path at both levels, runs r05, r06 and r08
   * - S1
     - An estimate that reaches zero after a silent input, or that starts at
       zero, stays there, because a metric clipped at twice zero is zero.
     - high
     - ``NOISE_FLOOR`` bounds the estimate from below, and the estimate is
       not updated, just as detection is held off, until the hold-off after
       reset ends.
     - ``+test=fromreset``, a silent input, and a zero start value at a LOAD
       release, after which the estimate rises from the floor
   * - S2
     - Contexts are never released, and the 65th allocation has no defined
       outcome.
     - high
     - The least recently matched context is reused and the detection is
       still reported. Valid flags clear at core reset.
     - ``+test=contexts``
   * - S3
     - Metrics formed with different correlation shifts would be compared
       with one estimate, and a shift change would cause false detections or
       misses.
     - medium
     - One shift serves every pass and partition. It is taken from
       ``CORR_SHIFT`` only at reset and at LOAD release, when the estimate
       restarts.
     - ``+test=noisestep``, a shift from 10 to 8 taken at a LOAD release:
       metrics and estimates against the model, and no detection from noise
   * - S4
     - After a core reset in the middle of a set, a set could mix samples of
       two instants.
     - medium
     - A set is completed only from eight hydrophones with one sequence
       number, and an incomplete set is discarded when the number changes.
     - ``+test=fromreset`` for sequence changes, ``+test=resets`` for a core
       reset in mid-set
   * - S5
     - A replica load spans several periods, so passes run with a partly new
       replica and old energies.
     - medium
     - ``CTRL.LOAD``, applied between periods, stops the passes until it is
       released, and the release restarts the estimate.
     - ``+test=workload`` loads the replica under LOAD. ``+test=noisestep``
       sets LOAD while a full-load period runs, which keeps all its passes,
       and changes the replica over three periods under LOAD with no pass
   * - S6
     - Memory BIST overwrites the history, replica, contexts and queue while
       they hold live data.
     - medium
     - BIST stops sample acceptance, completes the offered report and offers
       no more, answers ERROR on AHB, and resets the core at its end.
     - ``+test=contexts`` ends with BIST after held reports, and
       ``+test=tap`` starts BIST through the TAP

The review also recomputed these figures and found them consistent with the
plan: the macro sizes against their LEF views, the band height against the
stacked context macros, the partition's port section against its pin count,
the sample period at 8 and at 3 lanes, the order of history reads and
writes, the replica byte order against the macro's pin order, and rough
estimates of clock insertion delay and static IR drop at both levels.


Plan of release 2.0
===================

The plan of release 2.0 was read once against the requirements and the project at release 1.3, for
items that would fail or do harm as written. Each case was checked against the project's files, and
the plan was changed before the work began.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 35 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - A goal of +0.150 ns of setup in the sign-off configurations fails its check where the slack is
       positive and every limit is met. Listed as open, it makes the verdict OPEN, the release run then
       fails, and the top's levels check fails with the partition. Flat timing is not a figure of the
       sign-off command at all.
     - high
     - The margin is the release's design target, stated in the README's table and the run record and
       measured by the sign-off figures of each level and the project's flat and fill timing. The
       configurations keep the locked limits.
     - run record r12 and the README's targets table
   * - R13
     - Forcing the port copies of the core's state down asynchronously with the core's reset:
       ``core_down_hclk`` feeds the bridge's ``legal`` term, which ``hstate``, ``req``, ``hreadyout`` and
       ``hresp`` read at one edge. A reset that falls in their setup window lets them disagree, so the
       master sees ERROR while a request goes to the core. No simulation or proof of the project models
       that.
     - high
     - The copies change only on their own clock's edge, as in release 1.3.
     - the review's reset cases (section Release 2.0), ``make prove-bridge`` and ``make prove-tap``
   * - R14
     - With ``rtl/`` holding release 2.0, release 1.2's patches no longer apply, so the proofs and sweeps
       that failed on releases 1.1 and 1.2 have nothing left to fail on, and a probe that no longer
       elaborates would look like a failure.
     - high
     - Deliberate fault patches in a copy of the 2.0 RTL restore each old behaviour, and every such
       check must fail on its patch with a counterexample or a failing comparison.
     - the ``[[fault]]`` entries of the top's configuration, ``make gatesim-release-fault`` and
       ``make test-stray``
   * - R15
     - Catching surviving mutants by assertions inside the design or by the project's own proofs: the
       sign-off bench does not reach inside the design, and proving that a mutant changes no output is
       the sign-off command's own work, so a survivor that changes only state that no output sees can
       never be caught.
     - medium
     - A survivor that an output can show gets a better test through the ports. The others keep a
       written argument naming what they change.
     - the mutants check of run r12 and the specification's section on mutants that no output shows
   * - R16
     - A register stage after the macro reads gains nothing: the worst paths already end at the read
       registers beside the macro pins, where the macro's access takes 6.6 to 6.9 ns, and another stage
       leaves them as they are while costing about 8,000 um2 that the outline does not have.
     - medium
     - The levers are the macro's clock against its read registers' (case R11), the load on the macro's
       outputs, the enable multiplexer in front of each read register, and the registers' place at the
       pins.
     - the partition's timing at the clock stage and at sign-off, run r12

Plan of release 3.0
===================

The plan of release 3.0 (power at idle and in search-only traffic, with the memories' power counted
from their accesses) was read once against the requirements and the project at release 2.0. Each case
was checked against the RTL and the kit's Liberty files, and the plan was changed before the work
began.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 35 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - A gate enabled from running flip-flops misses a port event that must be taken at its own edge.
       With the bridge's ``hclk`` registers gated, an AHB read of the ID at idle finds nothing enabled at
       the address edge, ``hreadyout`` stays high, and the master ends the data phase with OKAY and zero
       data, and a write is lost. A sample word accepted while the sample input's mask is gated never
       completes a set, and the TAP controller must follow ``tms`` at every ``tck`` edge.
     - high
     - Registers that take a port event at its edge stay on the running clock, or their gate is
       enabled from the port's own decode (the bridge's address phase, from ``hsel & hready &
       htrans[1]``).
     - review cases ``idle_bus``, ``idle_samples``, ``idle_tap`` and ``idle_resets`` (section Release
       3.0), which must fail on the fault copy ``gate_late``; the sign-off bench
   * - R18
     - A gate that closes as its unit goes idle holds the unit's pulses high. A scheduler gated on its
       state alone closes at the edge that sets ``noise_update``, so the threshold restarts its update
       every cycle, a LOAD write at idle is never applied and a BIST from the TAP waits in its hold state
       for ever. A register file gated on ``rf_start`` keeps ``rf_done`` high, so the next access ends at
       once with old data.
     - high
     - Each unit gate's cause covers the unit's state, its pulses, acknowledges and pending comparisons,
       and the gate stays open for three cycles after the cause, as the root gates do.
     - review cases ``idle_load`` and ``idle_bist``, which must fail on ``gate_late``; the drop counter's
       proof of the queue's gate (``make prove`` and ``make prove-queue-gate-fault``); ``make
       check-gate-activity``
   * - R19
     - The memory-power method named Liberty groups that the macros do not have. On the 512x64 macro,
       ``A_CLK`` holds one scalar energy per state of ``MEN``, ``WEN`` and ``REN`` (read 68.9 pJ, write
       80.0 pJ), while groups keyed on ``A_MEN`` alone sit on ``A_DIN`` and ``A_ADDR`` at about 0.23 pJ,
       so a script written from the plan would read about 300 times low or find nothing.
     - medium
     - The edges of each clock pin are counted in each ``MEN``/``WEN``/``REN`` state and multiplied by
       those energies. The static drop at 1.25 times full load is restated with this memory power.
     - ``make check-memory-power-cases``, whose cases include a missing group and a missing energy
       unit; the power and IR report of release 3.0

The same reading found these consistent with the project: the quoted power and flip-flop figures
against the power and IR report of run r12, the margins of run r12, the room for added gate levels
under the insertion and skew limits, port budgets counted from the mean clock arrival, the gated share,
``rst_n`` alone at idle reopening the gates, the BIST and its closing reset, scan shift with
``scan_en`` as the test enable, the ID scheme, and the search-only target, which binds before the idle
target once memory power is counted from accesses.


Plan of release 4.0
===================

The plan of release 4.0 (a 144 MHz grade on release 3.0's outline and pins) was read once against the
requirements, the sign-off limits, the kit's Liberty files and the project at release 3.0. Each case was
checked against the project's files, and the plan was changed before the work began.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 35 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - The top's macro reads fail at 144 MHz with the small leads of release 3.0. The context read
       (``u_context.g_macro[3].u_sram.u_macro`` to ``rdata``) loses 0.868 ns and lands near -0.35 ns,
       and the context and queue wrappers still have an enable multiplexer before their read
       registers, which the macro clock script does not handle.
     - high
     - The context and queue wrappers take the partition's read gate, and the macro clock script leads
       each macro as far as its read path needs: about 1.0 ns in the partition, and at the top as far
       as the read keeps 0.25 ns (the Morwell-DET Specification, section Power and clock).
     - the macro clock reports of both levels (``reports/clock_macros.rpt`` and
       ``reports/final_macros.rpt``); top and flat timing at 6.9444 ns in run r14; review case H6
   * - R21
     - A setup uncertainty of 3% of 6.9444 ns (0.208 ns) fails the sign-off limits, which hold at least
       0.234375 ns for ``clk`` in ``func`` and ``bist``.
     - medium
     - Both SDCs set 0.234375 ns as a fixed value for ``clk`` at both grades.
     - the sign-off command's constraint check (``sdc``) at both levels in run r14
   * - R22
     - A stage in each of the planned splits (the cancel step into the metric's rounding, the four-way
       sum, the threshold and select, both hierarchy crossings) gives 21 to 22 loop cycles against 20.
     - medium
     - At most three stages in the loop, each stated in the loop table; the others close within their
       stages. Release 4.0 adds none: the rounding, the square and the gain were restructured.
     - ``make check-loop-cycles`` (16 edges in every partition) and its fault copy ``loop_stages``,
       which must fail; the specification's loop table; review case H10 (no multicycle path)
   * - R23
     - The kept outline leaves about 4,300 um2 in the partition and 5,300 um2 at the top, where one
       stage on the 130-bit metric crossing costs about 33,000 um2.
     - medium
     - Restructuring before new stages, and an area budget of each level, paid by area given back
       (the Morwell-DET Specification, section Release 4.0).
     - ``make check-utilization`` of both levels in run r14
   * - R24
     - An enable register clocked early on the core gate's branch would spread the flat skew to about
       2.3 ns, and its input from the reset tree would still end at the early clock. A test enable
       taken from a register alone follows chain data in ``shift``.
     - medium
     - Each enable register is an ordinary sink of the balanced tree placed beside its gate, the reset
       term comes from ``gate_rst_n`` beside the core gate, and ``scan_en`` stays a direct term of
       every test enable. The bridge's and the register file's enables also reach the core gate
       directly, since these units must take a state held from power-up at its first edge.
     - ``make check-flat-clock`` (skew over every flip-flop); the scan flushes through every chain
       (``make gatesim``); ``make prove-gates``; review cases H7 to H9

The same reading found these consistent with the project: the 0.868 ns loss of every path class, the
partition macros' access against a lead near 1.0 ns and the inputs' setup with it, hold at the fast
corner with the lead, the sign-off command's rule on registers at port paths, the room under the
5.1 ns insertion limit, the port budgets at 6.9444 ns, the limits' longest period, the testbench's
period argument and its cycle-paced sets, and the power and IR targets against the per-level IR limits.


Release 1.2 change
==================

Release 1.2 changes the bridge and the register file in metal so that the
``clk`` half of the bridge starts a register-file access only while the
register file is idle, drops a stale access that the register file does not
hold, and clears its acknowledge while ``hresetn`` is asserted. The last part
was added after case C3 below failed on the first form of the change. The
change was reviewed against the Morwell-DET Specification,
sections Clocks, resets and modes and Verification, and the Morwell-DET
Interface, section AHB-Lite slave, by working each case below through the
patched RTL.

Every case is covered by ``make prove-bridge``, which proves the bridge, the
register file and the reset control of the patched copy from any power-up
state, with ``hresetn`` asserted first and each reset held for at least four
edges of each clock. The scheduler and the context engine are replaced by
neighbours that answer only a request that they have seen. The proof checks
that a transfer that ends OKAY returns the data of an access taken for it
with its own address, direction and write data, that an ERROR has a cause,
that ``hrdata`` is zero outside a read that ends OKAY, that the request
fields stay unchanged while the register file serves an access, and that
both halves stay in step after a core reset. Its bounded-response tasks ask
every transfer to end within 250 solver steps, with each clock toggling at
least every third step. Up to release 2.0 they excepted a register file that
held an access whose request to a neighbour was low. From release 3.0 the
requests are decoded from the access state, and the proofs run without the
exception. Each task name below is one of the proof's
tasks (``BRIDGE_TASKS``). Tasks ending in ``_clean`` start only from states
whose acknowledge is high exactly in ``C_ACK`` (case C3).

.. list-table::
   :header-rows: 1
   :widths: 5 37 10 24 24

   * - Case
     - Case worked
     - Verdict
     - Covered by
     - On release 1.1
   * - C1
     - ``hresetn`` alone from a power-up state in which the register file
       holds a partition or context access that the bridge did not start.
       A read or write that arrives waits in ``C_IDLE``, starts its own
       access once the stray one has ended, and ends with its own result.
     - holds
     - ``alone_clean``, passes
     - fails: a read of a partition's replica ends OKAY with the stray
       access's data, the path of the four-state miss
   * - C2
     - A stale access held in ``C_ACCESS`` while the register file is idle.
       It is dropped, and the next transfer ends.
     - not decided
     - ``ends_alone_clean``, undecided within its 1,500 s limit, so it is
       no pass
     - fails: the transfer waits for good in ``C_ACCESS``
   * - C3
     - A power-up state with ``ack`` high outside ``C_ACK``, in ``C_IDLE``,
       in ``C_ACCESS`` or in the unused state, and no core reset.
       ``hresetn`` does not clear ``ack``, and no state but ``C_ACK``
       clears it. A transfer in the first ``hclk`` cycles after the release
       raises its request before the acknowledge arrives and ends at once
       with the held response, OKAY 00000000 in the counterexample,
       without any access. A later transfer never raises its request and
       waits until ``rst_n``.
     - holds since ``ack`` clears while ``hresetn`` is asserted; the first
       form of the change failed
     - ``alone``, passes on the change; on its first form it gave OKAY
       00000000 without an access of its own, and ``ends_alone`` found no
       end
     - fails the same way
   * - C4
     - ``rst_n`` released together with ``hresetn``, or ``hresetn``
       released while the core is in reset. The ``hclk`` synchronizers
       read the core as up after their own reset, so a transfer is taken.
       It then sees ``core_down_hclk`` and ends in ERROR, but its request
       has already reached the ``clk`` half, which has left reset and
       carries it out. That acknowledge ends the next transfer: ERROR with
       no cause, or OKAY with the previous transfer's result, where a write
       is not carried out.
     - fails, high, and is left open: it lies outside the change, and the
       specification now asks for the releases to be seven ``hclk`` cycles
       apart. Release 1.3 removes that rule and changes the synchronizers
       instead (section Release 1.3 change).
     - ``together_clean`` (OKAY with the previous transfer's result, or
       ERROR without a cause)
     - fails the same way
   * - C5
     - Each reset alone and both together in every cycle of the handshake
       (``req`` and ``ack`` in their synchronizers, every state of both
       halves), with the two releases at least seven ``hclk`` edges apart.
     - holds
     - ``apart_clean``, passes
     - fails on case C1 and on case C9
   * - C6
     - ``bist_hold`` at any time. A transfer ends in ERROR, after a stray
       access has ended where one is open.
     - holds for the response
     - every task, with ``bist_hold`` free
     - fails on case C1
   * - C7
     - A stray access whose acknowledge never comes. The transfer waits
       with ``hreadyout`` low until ``rst_n``, and then ends in ERROR.
     - holds for the response, the wait is as specified
     - ``alone_clean`` and ``apart_clean``
     - as release 1.2
   * - C8
     - Writes and reads during a stray access, back to back and with the
       next address phase in the last cycle of the previous transfer.
     - holds
     - ``alone_clean`` and ``apart_clean``
     - fails on case C1
   * - C9
     - ``rf_addr``, ``rf_write`` and ``rf_wdata`` taken from ``hclk`` while
       the register file is busy. After the first ``clk`` edge they stay
       unchanged during every access.
     - holds
     - ``alone_clean`` and ``apart_clean``
     - fails: the fields of a stray access change while it is open
   * - C10
     - After a core reset, ``C_IDLE`` always meets an idle register file.
     - holds
     - ``apart_clean``
     - not run

Known limits of these proofs: the scheduler and the context engine enter
only as neighbours that answer a request that they have seen. At power-up
either can hold an access of its own, and its state machine ends it within
a few cycles, well inside the 200 ns of ``hresetn``, which is argued from
their RTL and not proven. The register file's ``pacc_req`` or ``ctxrd_req``
can also start high while it is idle, which makes the scheduler or the
context engine serve the bridge's current fields repeatedly until a core
reset. No bus response depends on it.
Other limits: each reset is held for four edges of each clock in the proof,
not for the specified 200 ns. A transfer's access is told from another by
its address, direction and write data, so a stale access with identical
fields would count as the transfer's own. At the first ``clk`` edge from
power-up, a leftover ``rf_start`` and the bridge's capture of a transfer can
coincide, so that the fields of that stray access change once, inside the
``hresetn`` pulse.

The same cases are also run in simulation. ``make test-eco-stray`` forces the
register file's start in the RTL bench: ``stray_access`` opens a partition
access that the bridge did not start against ID reads and RECIP writes at
every ``clk`` step of the request's crossing (cases C1 and C8), and
``stale_access`` leaves the bridge in ``C_ACCESS`` with nothing in the
register file before ``hresetn`` (case C2). Both fail on the release 1.1 RTL
and pass on the patched RTL. ``make gatesim-eco`` runs the four-state case
``random_hresetn`` on the netlists: seed 1 fails on the release 1.1 netlists
as in run r09, and seeds 1 to 16 pass on the changed netlist (cases C1 and
C3 from random power-up states).


Release 1.3 change
==================

Release 1.3 changes the reset control, the bridge and the TAP of the top in
metal. The synchronizers that carry the core's reset state into ``hclk`` and
``tck`` (``u_core_down_hclk`` and ``u_core_down_tck``) now carry it inverted,
so their reset value reads the core as down until its true state has crossed.
The bridge takes a transfer only while the ``hclk`` copies read the core as
up and not busy, where it checked only busy before. The TAP drops an open
BIST request once its copy reads the core as down. This closes case C4 above, and the rule that ``rst_n`` and
``hresetn`` be released seven ``hclk`` cycles apart is withdrawn. The ID
register reads 0x4D440102. The change was reviewed against the Morwell-DET
Specification, section Clocks, resets and modes, and the Morwell-DET
Interface, sections AHB-Lite slave, Test access port, Memory BIST and
Concurrent requests, by simulating the patched RTL of releases 1.3 and 1.2
with the review testbench in ``tests/review``.

``make review-mr2`` runs each case below on both releases with seeds 1 to 3,
which draw the phases of the three clocks. Runs marked random also start
every register of the design in a random state. Every reset is held for
exactly 200 ns. The power-up releases ``rst_n`` seven ``hclk`` cycles before
the other two resets, an order that release 1.2 also serves, so that each
case alone decides its verdict on either release. Bus transfers run back to
back: a write and a read of ``THRESH_MULT`` and a read of ``ID``, and in the
runs marked long also a write and a read of ``RECIP[2]`` while samples
arrive, so that these accesses wait for the end of a period. The testbench
judges every transfer as follows:

- A read that ends OKAY returns the value that the register must hold. That
  is the last write that ended OKAY, the reset value after a core reset, or
  either value where ``hresetn`` abandoned a write. An ID read returns the
  ID.
- A write that ends ERROR has no effect.
- An ERROR has a cause. Its transfer overlaps ``rst_n`` low until 84 ns after
  the release, a BIST hold until 84 ns after it ends, or ``hresetn`` low
  until 60 ns after the release.

The testbench also looks inside the design. Outside their own resets, the
copies of the core's state in ``hclk`` and ``tck`` must never read the core
as up, or free, once it has been down, or busy, for three edges of their
clock. Each crossing must take no longer than the specification gives. Every
run ends with reads of both registers, which must end OKAY. The same target
runs the testbench's ``+test=registers``, ``+test=resets`` and ``+test=tap``
on both releases. Of its 60 runs, 51 passed on the first form of release 1.3,
and the 9 that failed belonged to cases D8 and D11. After the changes that
those cases asked for (the TAP leaves refused clear, and the specification
gives the BIST's closing reset as 32 cycles), all 60 pass on release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 37 14 20 24

   * - Case
     - Case worked
     - Verdict on release 1.3
     - Covered by
     - On release 1.2
   * - D1
     - ``rst_n`` and ``hresetn`` asserted together at any point of the
       traffic and released together, at 160 phases in each run. The bridge
       answers ERROR until the core's release has crossed into ``hclk``, at
       most 84 ns, and every later transfer ends with its own result. No
       transfer reaches the core while it is in reset.
     - holds. The latest ERROR had its address phase 30.0 ns after the
       release.
     - ``together``, ``together,long`` and ``together,random``, 9 runs
       without a violation
     - fails in all 9 runs. In seed 1, with both resets released at
       2,000.2 ns, the write of 0x104 to ``THRESH_MULT`` whose address phase
       fell on the next ``hclk`` edge ended ERROR, was carried out once the
       core left reset, and the next read returned 0x104 instead of the
       reset value 0x0A0.
   * - D2
     - ``rst_n`` and ``hresetn`` asserted together, and ``hresetn`` released
       from 250 ns before to 250 ns after ``rst_n`` in 122 steps. As D1,
       counted from the later release.
     - holds. The latest ERROR came 60.8 ns after the later release.
     - ``orders``, ``orders,long`` and ``orders,random``, 9 runs without a
       violation
     - fails. The ``hclk`` copies read the core as up after ``hresetn`` in
       all 9 runs, and in the 6 runs without long accesses a transfer ended
       as in D1 where ``hresetn`` was released from 35 ns before to 3 ns
       after ``rst_n``.
   * - D3
     - All three resets asserted together and released in each of the six
       orders, 0 to 151.3 ns apart, twice over. A BIST is requested as soon
       as the TAP can after ``trst_n`` (Update-DR about 850 ns later). The
       bus behaves as in D1, and the request is accepted, since the core's
       release has crossed into ``tck``, and ends with every macro passing.
     - holds. All 72 requests of each run were accepted and passed.
     - ``all_three``, 3 runs without a violation
     - fails on the bus as D1 in all 3 runs. Every BIST request was
       accepted, as on release 1.3.
   * - D4
     - ``rst_n`` alone, asserted 0 to 206 ns after a transfer's address
       phase in 72 steps of 2.9 ns, so in every ``clk`` cycle of both
       crossings of a register transfer and of the request's crossing of a
       long access. The transfer ends OKAY with its own result where its
       acknowledge came before the reset, and ERROR otherwise. ``hclk``
       sees the core go down within three edges (60 ns), before the core is
       released, and later transfers end with their own results.
     - holds. ``rst_n`` reached ``hclk`` in at most 40.0 ns.
     - ``core_mid`` and ``core_mid,long``, 6 runs without a violation
     - passes
   * - D5
     - ``hresetn`` alone, asserted in the same 72 steps. The transfer in
       flight is abandoned and a write in flight may or may not be carried
       out. The core and its registers carry on.
     - holds, with the ERROR of case D6 after every release, its address
       phase at most 29.8 ns after it
     - ``bus_mid`` and ``bus_mid,long``, 6 runs without a violation
     - passes, without an ERROR after the release
   * - D6
     - ``hresetn`` alone, released 0.5 to 9.5 ns after an ``hclk`` edge,
       and a read or a write whose address phase falls on the first,
       second, third or fourth ``hclk`` edge after the release. The bridge
       answers ERROR from ``hresetn`` until the core's state has crossed
       into ``hclk``, at most three ``hclk`` edges after the release, and
       serves later transfers normally (the interface, sections Transfers
       and Concurrent requests).
     - holds. In each run the 12 transfers on the first edge and the 12 on
       the second ended ERROR, and those on the third and fourth were
       served. The interface's row for ``hresetn`` alone says that a
       transfer within three edges ends in ERROR, and on the third edge it
       was served, so that row reads as "may end" (low). This case failed
       while the interface still served the first transfer after
       ``hresetn`` alone normally: every first transfer ended ERROR, and the
       testbench's ``+test=resets`` failed at its first ``hresetn`` alone,
       as did the sign-off command's bench check on release 1.3 (seen in
       its report). The interface and the testbench of release 1.3 were
       then changed to the form above.
     - ``bus_first``, 3 runs without a violation, and the testbench's
       ``+test=resets`` with release 1.3's testbench change, which passes
     - serves every transfer, from the first edge on
   * - D7
     - Six BISTs in each run against traffic, with ``hresetn`` pulsed
       during the hold of two and within 300 ns of the start of the closing
       core reset of two others. Transfers end ERROR from the BIST start
       until the core's release after the BIST has crossed into ``hclk``,
       and with their own results before and after. After ``hresetn``
       during a BIST the bridge takes no transfer.
     - holds. The latest ERROR came 36.6 ns after the hold ended.
     - ``bist_hold`` and ``bist_hold,long``, 6 runs without a violation
     - transfer outcomes hold, but after ``hresetn`` during a BIST the
       ``hclk`` copies read the core as up and free for two ``hclk`` edges.
       The ``clk`` half still ends those transfers with ERROR, since
       ``bist_hold`` is set.
   * - D8
     - The core reset that closes a BIST, which the specification gives as
       16 cycles.
     - failed against the specification, low, not part of the change. The
       reset lasts 32 ``clk`` edges (250.2 ns), as in releases 1.1 and 1.2
       (``RESET_CYCLES`` is 31 in ``top_bist_ctrl``). It meets the 200 ns
       minimum length of a reset, which 16 cycles (125 ns) would not, so the
       figure in the specification was the one to correct. The
       specification now gives 32 ``clk`` cycles (250 ns), and the case
       holds.
     - ``bist_reset_length``, 3 runs, failing against 16 cycles and passing
       against 32
     - the same
   * - D9
     - ``trst_n`` alone at 24 phases against bus traffic. The first shift
       after it reads IDCODE, a BIST requested as soon as the TAP can is
       accepted, since the core is up, and no transfer is disturbed.
     - holds. ``trst_n`` reached ``clk`` in at most 15.6 ns.
     - ``tap_alone``, 3 runs without a violation
     - passes
   * - D10
     - ``trst_n`` and ``rst_n`` asserted together, ``trst_n`` released after
       200 ns and a BIST requested as soon as the TAP can, and ``rst_n``
       released 500 to 1,193 ns after ``trst_n`` in 100 steps. The request
       is refused while the core is in reset, accepted once the core's
       release has crossed into ``tck`` (174 ns), and a refused request
       starts nothing.
     - holds. In each run 49 requests that had to be refused were refused,
       26 that had to be accepted ran to a passing end, and 25 fell within
       the 174 ns.
     - ``tap_release``, 3 runs without a violation
     - request outcomes as on release 1.3. The ``tck`` copy reads the core
       as up for two ``tck`` edges after ``trst_n`` while the core is in
       reset, but the earliest Update-DR comes about 17 ``tck`` edges after
       the release, so the TAP form of case C4 cannot be reached at the
       ports.
   * - D11
     - ``rst_n`` asserted from 200 ns before to 300 ns after the Update-DR of
       a BIST request in 122 steps, and from 40 to 60 ns after it in 80
       steps. The interface refuses a request that is in its handshake when
       ``rst_n`` falls, once the reset state reaches ``tck``, and a BIST that
       has started ends as for ``rst_n`` during BIST, with done and the fail
       flags clear (section Concurrent requests). A refused request changes
       nothing else (section Test access port).
     - failed on the first form of the change, medium, and now holds. That
       form dropped a request still in its handshake and set refused, and
       none ran its BIST after the reset (54 of 122 steps refused). Where
       ``rst_n`` fell after
       the controller had started the BIST but before its acknowledge
       reached ``tck``, 21.3 to 50 ns after the Update-DR, the request is
       also reported refused, where the status should be clear. In 1 to 4
       of the 80 fine steps of each run the March test had begun, 46.9 to
       49.2 ns after the Update-DR and just before the first ``tck`` edge
       that samples the acknowledge. The macros, the replica among them,
       which ``rst_n`` keeps, were then written while the status read
       refused. The TAP can't tell a request that started the BIST from
       one that did not, since ``rst_n`` clears the acknowledge before
       ``tck`` samples it. Release 1.3 therefore drops the request and
       leaves refused clear, so the status reads as after ``rst_n`` during
       BIST and software runs the BIST again, and the interface's row says
       so. The case's check of a dropped request was changed with the
       interface: a dropped request must leave the status clear and run no
       BIST after the reset. All 6 runs pass.
     - ``tap_core_fall`` and
       ``tap_core_fall,fall_from=40,fall_span=20,trials=80``, 3 runs each
     - fails the other way. Where ``rst_n`` fell from 97.5 ns before to
       45.9 ns after the Update-DR (36 of 122 steps), the request was taken
       in ``tck`` before the reset state arrived, or was still crossing into
       ``clk``. It stayed pending through the reset and ran its BIST after
       the core's release, with the refused flag clear.
   * - D12
     - The ID register reads 0x4D440102, and IDCODE stays 0x04D44001.
     - holds
     - every ID read of the runs above, and the testbench's
       ``+test=registers`` and ``+test=tap``, which pass
     - reads 0x4D440101
   * - D13
     - The crossing times of the specification: the core's reset state
       reaches ``hclk`` within 60 ns and ``tck`` within 150 ns, its release
       within 84 ns and 174 ns, a reset of ``hclk`` or ``tck`` reaches
       ``clk`` within 23.4 ns, and the core leaves reset on the second
       ``clk`` edge after ``rst_n`` rises.
     - holds. The longest were 40.0, 100.0, 63.3, 123.0, 15.6 and 15.6 ns,
       and every release of ``rst_n`` took two edges.
     - every run above
     - the same, where the copies are not held by their own reset
   * - D14
     - ``BIST_STATUS`` captured in the ``tck`` cycle after running clears.
     - low, not part of the change, no change asked. Done passes through
       one more register in ``tck`` than running, so that capture shows
       neither. The interface's procedure polls until done or refused and
       is not misled, but a test that stops polling when running clears
       reads zero, as the first form of this review's ``bist_hold`` did.
     - ``bist_hold``, which reads the status once more
     - the same

``make prove-bridge`` and ``make prove-tap`` were run by this review on the
patched RTL of both releases, with the proofs in ``tests/formal`` as
committed with release 1.3's change. On release 1.3 every task passes: the
bridge's ``alone``, ``apart``, ``together``, ``midway``, ``ends_alone``,
``ends_apart`` and ``ends_together``, and the TAP's ``together`` and
``core_alone``, and both ``reach`` covers are reached. On release 1.2 the
bridge's ``together`` fails (``no_start_from_reset``) and ``ends_together``
fails (``transfer_ends``), and the TAP's ``core_alone`` fails
(``no_accept_from_reset``). The bridge proofs count the ``hclk`` copies
themselves as a cause of ERROR, so they do not bound the ERROR window of
case D6. The TAP proof checks that no request raised while the core is in
reset is accepted, and does not judge the refused flag of case D11. The
proofs and all 60 runs were repeated on the final form of release 1.3, with
the same verdicts.

Not run or not covered here:

- No gate-level run by this review. The runs of release 1.3's own
  gate-level tests that it saw were made before the TAP's drop of a pending
  request, so none is cited here; ``make gatesim-mr2`` runs them in
  ``make signoff``. Scan shift, the four-state check and equivalence on the changed
  netlist were neither run nor seen.
- Metastability is not modelled. By the RTL, the ``hclk`` copies of the
  core's down state and busy state can resolve one edge apart. Both must read the
  core as up and free before the bridge takes a transfer, so a late copy
  delays a transfer and never admits one, and a late copy of the core's
  reset ends the waiting transfer one edge later, well before the core's
  release. This is argued, not simulated.
- The random start applies before a power-up that asserts all three resets.
  A power-up that leaves a reset out was not run here.
- Each sweep has its step and three seeds of clock phases, so a window
  narrower than a step can be missed. The coarse sweep of case D11 missed
  the 3 ns window that the fine one found.


Release 2.0
===========

The make targets that the sections on the changes of releases 1.2 and 1.3
name (``make test-eco-stray``, ``make gatesim-eco``, ``make gatesim-mr2``,
``make review-mr2``) exist at those releases' commits. On release 2.0 their
runs are ``make test-stray``, ``make gatesim-release`` with
``make gatesim-release-fault``, and ``make review``.

Release 2.0 builds every layer from one RTL. It takes the changes of
releases 1.2 and 1.3 into the RTL, inverts the ``hclk`` copy of
``core_busy`` as well, so that both ``hclk`` copies read the core as down and
busy from their own reset, and sets the ID to 0x4D440200. In each partition
the read registers of the history and replica macros take the macro's output
behind a clock gate (``u_read_gate``, enabled by ``rd_pending``, test enable
``scan_en``) in place of an enable multiplexer. The layout leaves the macros'
clock pins out of the clock tree and clocks each macro through a buffer of its
own (``clkbuf_macro_*``) from the net that clocks its read gate, so the macro
is clocked ahead of its read registers. The release was reviewed against the
Morwell-DET Specification, sections Memories, Clocks, resets and modes and
Scan, and the Morwell-DET Interface, sections AHB-Lite slave, Test access
port, Memory BIST and Concurrent requests, from the RTL's difference from
release 1.1 and the partition's layout.

``make review`` runs the review testbench in ``tests/review`` and the
testbench's ``+test=registers``, ``+test=resets`` and ``+test=tap`` on the RTL
of commit e5a9f49 and on three copies of it. Each case runs with seeds 1 to 3,
which draw the phases of the three clocks, and the runs marked random also
start every register of the design in a state drawn from the seed. The
testbench judges transfers, the copies of the core's state and the crossing
times as in the review of release 1.3, with two more rules:

- A transfer whose address phase comes more than 60 ns (three ``hclk``
  edges) after ``rst_n`` falls, while ``rst_n`` is still low, or more than
  60 ns after a BIST start, while the BIST holds the design, must not end
  OKAY.
- The read registers of every history and replica wrapper of the four
  partitions are compared in every ``clk`` cycle with the enable multiplexer
  of release 1.1. They must take the macro's output at each edge that follows
  a functional or BIST read and hold it at every other edge.

The copies are these. ``busy_free`` gives the ``hclk`` copy of ``core_busy``
the polarity of release 1.3, and every run must pass on it too.
``copies_up`` is the deliberate fault of ``tests/faults`` that restores release
1.2's copies of the core's state (both ``hclk`` copies and the ``tck`` copy
read the core as up after their own reset, the bridge does not ask for the
core up, and the TAP keeps an open request through a core reset). The runs of
the case kind of C4 must fail on it with violations of a named kind after
running to their summary, so an elaboration error or a crash is no catch.
``read_early`` (``tests/review/read_gate_early.patch``) opens the read gates
on the read's own enable, one cycle early, and the read case must fail on it
with read register violations. ``bridge_okay``
(``tests/review/bridge_okay.patch``) lets the bridge take every transfer,
serve it during a BIST and end it OKAY when the core's reset meets it, and
the cases ``core_bus`` and ``bist_bus`` must fail on it with violations of the
first rule above. In the run of this review, ``make review`` with four runs
at a time took 182 s for 243 runs, and all 213 judged runs were as they must
be: 78 on the RTL and 78 on ``busy_free`` passed, and 48 on ``copies_up``, 3
on ``read_early`` and 6 on ``bridge_okay`` failed as required. The other 30
runs on ``copies_up`` passed and judge nothing. ``make prove-bridge`` and ``make
prove-tap`` were run on the RTL and on ``copies_up`` (``FORMAL_BRIDGE_RTL``).

.. list-table::
   :header-rows: 1
   :widths: 5 37 16 20 22

   * - Case
     - Case worked
     - Verdict on release 2.0
     - Covered by
     - On the fault copies
   * - E1
     - Case D1 again: ``rst_n`` and ``hresetn`` asserted and released together
       at 160 phases of the traffic.
     - none found. The latest ERROR had its address phase 30.0 ns after the
       release.
     - ``together``, ``together_long`` and ``together_random``, 9 runs
     - ``copies_up`` fails all 9 with 8 to 33 outcome violations each. In
       seed 1 a read of ``THRESH_MULT`` returned 0x106 where the core reset
       had left 0x0A0.
   * - E2
     - Case D2 again: ``hresetn`` released from 250 ns before to 250 ns after
       ``rst_n`` in 122 steps.
     - none found. The latest ERROR came 59.3 ns after the later release.
     - ``orders``, ``orders_long`` and ``orders_random``, 9 runs
     - ``copies_up`` fails all 9, with 246 copy violations each and up to 6
       outcome violations
   * - E3
     - Case D3 again: all three resets released in the six orders, 0 to
       151.3 ns apart, and the earliest BIST request.
     - none found. All 72 requests of each run were accepted and passed.
     - ``all_three``, 3 runs
     - ``copies_up`` fails all 3, with 6 to 9 outcome violations each
   * - E4
     - Case D4 again: ``rst_n`` alone in 72 steps of 2.9 ns after a
       transfer's address phase.
     - none found. ``rst_n`` reached ``hclk`` in at most 40.0 ns.
     - ``core_mid`` and ``core_mid_long``, 6 runs
     - passes, as on release 1.2
   * - E5
     - Case D5 again: ``hresetn`` alone in the same 72 steps.
     - none found. The ERROR after each release had its address phase at
       most 29.8 ns after it.
     - ``bus_mid`` and ``bus_mid_long``, 6 runs
     - passes
   * - E6
     - Case D6 again: a transfer on the first to fourth ``hclk`` edge after
       ``hresetn`` alone.
     - none found. In each run the 12 transfers on the first edge and the 12
       on the second ended ERROR, and those on the third and fourth were
       served.
     - ``bus_first``, 3 runs
     - passes, serving every transfer as on release 1.2
   * - E7
     - Case D7 again: six BISTs against traffic with ``hresetn`` during the
       hold or the closing core reset. With the busy copy inverted, both
       ``hclk`` copies read the core as down and busy after such a pulse.
     - none found. The latest ERROR came 46.2 ns after the last release.
     - ``bist_hold`` and ``bist_hold_long``, 6 runs
     - ``copies_up`` fails all 6 on the copies. In seed 1 of ``bist_hold``
       the bus also fails: a write taken after ``hresetn`` in the closing
       reset was carried out once the core left it, and the next read
       returned 0x320 in place of the reset value.
   * - E8
     - Case D8 again: the core reset that closes a BIST.
     - none found. It lasts 32 ``clk`` edges (250.2 ns), as specified.
     - ``bist_reset_length``, 3 runs
     - passes
   * - E9
     - Case D9 again: ``trst_n`` alone at 24 phases against traffic.
     - none found. ``trst_n`` reached ``clk`` in at most 15.4 ns.
     - ``tap_alone``, 3 runs
     - passes
   * - E10
     - Case D10 again: ``trst_n`` and ``rst_n`` together, ``rst_n`` released
       500 to 1,193 ns after ``trst_n``, and the earliest BIST request.
     - none found. In each run 49 requests were refused as they had to be,
       26 were accepted and passed, and 25 fell within the 174 ns.
     - ``tap_release``, 3 runs
     - ``copies_up`` fails all 3 on the ``tck`` copy (200 copy violations
       each). Request outcomes hold, since the earliest Update-DR comes
       about 17 ``tck`` edges after ``trst_n``.
   * - E11
     - Case D11 again: ``rst_n`` asserted from 200 ns before to 300 ns after a
       BIST request's Update-DR in 122 steps, and from 40 to 60 ns after it
       in 80 steps.
     - none found. Of 122 steps, 68 stopped a started BIST, 25 were refused
       and 29 dropped with the status clear. No request ran its BIST after
       the reset.
     - ``tap_core_fall`` and ``tap_core_fall_fine``, 6 runs
     - ``copies_up`` fails all 6 with 36 and 40 outcome violations: the
       request stayed open through the reset and ran its BIST after it
   * - E12
     - Case D12 again: the ID register reads 0x4D440200 and IDCODE
       0x04D44001.
     - none found
     - every ID read of the runs above, ``bench_registers`` and
       ``bench_tap``
     - passes (the fault does not touch the ID)
   * - E13
     - Case D13 again: the crossing times of the specification.
     - none found. The longest were 40.0 ns (``rst_n`` into ``hclk``),
       100.0 ns (into ``tck``), 63.3 and 123.0 ns (the release into
       ``hclk`` and ``tck``), 15.6 ns (``hresetn`` into ``clk``) and
       15.4 ns (``trst_n`` into ``clk``).
     - every run above
     - the same where the copies are not held by their own reset
   * - E14
     - ``rst_n`` held with ``hresetn`` pulsed inside it, released 20 to
       580 ns before ``rst_n`` in 40 steps, against traffic. Every transfer
       after the pulse meets a core in reset. The inverted copies read the
       core as down from their own reset, so the bridge answers ERROR at
       once and no transfer reaches the core.
     - none found. No transfer ended OKAY with its address phase inside the
       reset, and the latest ERROR came 58.9 ns after ``rst_n`` rose.
     - ``core_bus``, ``core_bus_long`` and ``core_bus_random``, 9 runs
     - ``copies_up`` fails all 9 on the copies (158 to 160 copy violations
       each). The transfers still end ERROR, since the request waits in
       the ``clk`` half's reset and ``core_down_hclk`` ends it.
       ``bridge_okay`` fails ``core_bus`` in all 3 seeds with 143 to 148
       transfers that ended OKAY inside the reset.
   * - E15
     - The busy copy's new polarity at a BIST. 24 BISTs against traffic, with
       ``hresetn`` released from 22 ns before to 212 ns after the BIST start,
       and from 48.5 ns before to 183 ns after the end of the closing core
       reset, in 12 steps each.
     - none found. Every transfer after the start ended ERROR until the
       core's release had crossed, and every BIST passed.
     - ``bist_bus``, 3 runs
     - ``copies_up`` fails all 3 with 25 to 27 copy violations. In seeds 1
       and 2 a write taken after ``hresetn`` in the closing reset was carried
       out after it, and a read returned 0x3D2 in place of 0x0A0.
       ``bridge_okay`` fails all 3 with 6,055 to 6,060 transfers that ended
       OKAY during a BIST.
   * - E16
     - Whether the inverted busy copy changes anything that the ports show.
       After ``hresetn`` release 1.3's busy copy reads the core as free, but
       its down copy reads the core as down, and the bridge takes a transfer
       only while both read up and free.
     - none found, and no change. Every run passes on ``busy_free`` as on
       the RTL, so the two polarities are alike at the ports. The inversion
       keeps both copies in one form. Where the two copies resolve one edge
       apart after metastability, a late copy delays a transfer and never
       admits one. This last point is argued and not simulated.
     - all 78 runs on ``busy_free``
     - not a fault copy
   * - E17
     - A BIST request whose Update-DR falls from about 300 ns before the
       closing core reset of a running BIST to 450 ns after its end, in 40
       steps. The interface refuses a request while a BIST runs and lets one
       during the closing reset be refused or start a new BIST after it.
       Release 2.0's TAP drops an open request once its copy reads the core
       as down, which would leave a third outcome, a request neither refused
       nor started.
     - none found. ``running`` stays high in ``clk`` through the closing
       reset, so the TAP refuses every request until both ``running`` and
       the core's release have crossed into ``tck``, and no request is open
       when its copy reads the core as down. In seed 1, 26 requests were
       refused, up to 352.8 ns after the closing reset began, and 14 started
       a BIST from 359.6 ns on, which passed.
     - ``bist_end``, 3 runs
     - passes
   * - E18
     - The read registers behind ``u_read_gate``. ``rd_pending`` is registered
       at the edge where the macro takes a read, and the gate's latch passes
       it for the next edge, where the read registers take the macro's
       output, as the enable multiplexer did. Consecutive reads keep the gate
       open. BIST reads take the same path.
     - none found. The ``reads`` case checked 161,848 reads in the 12
       wrappers, 30,720 of them BIST reads, and 105,222 edges at which the
       registers held, without a mismatch. Every other run checked its BIST
       reads too, up to 2,211,840.
     - ``reads``, 3 runs, and the check in every run
     - ``read_early`` fails all 3 runs with 68,472 to 68,476 read register
       mismatches.
       Its BIST also fails, with the fail flags of all 12 partition macros
       set (status 0x007ff9).
   * - E19
     - The proofs of the bridge, the register file, the reset control and the
       TAP from any power-up state.
     - none found. All 8 bridge tasks and 3 TAP tasks pass on the RTL,
       in 73 s and 13 s.
     - ``make prove-bridge``, ``make prove-tap``
     - on ``copies_up`` the bridge's ``together`` fails
       (``no_start_from_reset``) and ``ends_together`` fails
       (``transfer_ends``), and the TAP's ``core_alone`` fails
       (``no_accept_from_reset``), each with a counterexample

The margin fixes were worked on the partition layout of release 2.0 that the
flow of commit 67d2eeb builds, in the sign-off command's timing run
(``signoff run signoff/corr_partition.toml --only timing``). Its slack items
give the worst path of each mode and corner, and so bound every path of the
cases below. The figures of each group of paths were read from the same run's
netlist and parasitics with the same constraints, at the slow corner for
setup and at the fast corner for hold. Clock arrivals are late arrivals.

.. list-table::
   :header-rows: 1
   :widths: 5 37 24 34

   * - Case
     - Case worked
     - Verdict on release 2.0
     - Covered by
   * - T1
     - The macro's clock against its read registers. The plan asks for the
       macro to be clocked no later than the registers, and the flow for a
       lead of at least 0.1 ns at the slow corner.
     - none found. At the slow corner the macros are clocked at 0.98, 1.04
       and 0.86 ns (history A, history B, replica) and their read registers
       from 1.47, 1.49 and 1.51 ns, a lead of 0.49, 0.45 and 0.65 ns. At the
       fast corner the leads are 0.21, 0.19 and 0.27 ns. The read registers
       lie at the tree's latency (mean 1.445 ns at the slow corner), and the
       macros ahead of it.
     - the flow's clock stage report (``reports/clock_macros.rpt``), which
       stops the flow below the target, and ``reports/final_macros.rpt``
   * - T2
     - Hold at the macros' inputs at the fast corner. The macros' own hold
       time is 0.327 ns, and the registers that drive their inputs sit on
       the tree or behind gates, most of them clocked after the macro.
     - none found. The worst is +0.088 ns, from ``u_bist.u_history_b.addr[4]``
       to ``A_BIST_ADDR[4]`` of history macro B, which the repair delayed by
       two buffers. It is the partition's worst hold in every mode, above
       the release's target of +0.040 ns. The history's read address from
       its head pointer holds by +0.165 ns and its write data from the
       sample port by +0.096 ns.
     - sign-off slack items ``hold/func/fast_1p32V_m40C``,
       ``hold/bist/fast_1p32V_m40C`` and ``hold/shift/fast_1p32V_m40C``
   * - T3
     - Setup at the macros' inputs at the slow corner, where the early macro
       clock costs the paths that end at the macro about 0.4 to 0.6 ns.
     - none found. The worst is +1.000 ns, from ``cfg_addr[0]`` to
       ``A_BM[63]`` of the replica macro. The residual write data holds
       +1.058 ns, the read addresses +3.01 ns or more and the BIST inputs
       +4.67 ns.
     - sign-off slack item ``setup/func/slow_1p08V_125C`` (+0.296 ns, a
       path outside the case)
   * - T4
     - The macro outputs into the read registers: setup at the slow corner,
       hold at the fast corner, where the macro launches earlier than the
       registers capture.
     - none found. Setup holds by +0.725 ns (history macro B's
       ``A_DOUT[0]``), against +0.013 ns in release 1.3 (run r11). Hold holds
       by +1.995 ns, since the macro's output changes late after its clock.
     - sign-off slack items ``setup/func/slow_1p08V_125C`` and
       ``hold/func/fast_1p32V_m40C``, and ``reports/final_macros.rpt``
   * - T5
     - The read registers' next stage: the lanes, the cancel unit, the BIST
       engines and the configuration read port. The pass engine takes no
       read data.
     - none found. Setup holds by +0.797 ns into the cancel unit
       (``u_replica.rdata[50]`` to ``cancel_i[19]``), +1.91 ns to
       ``cfg_rdata``, +5.23 ns into the BIST engines and +6.06 ns into the
       lanes. Hold holds by +0.140 ns into lane 1, +0.224 ns into the cancel
       unit and +0.300 ns into the BIST engines.
     - sign-off slack items ``setup/func/slow_1p08V_125C`` and
       ``hold/func/fast_1p32V_m40C``, the same in ``bist``
   * - T6
     - The read gate's enable. ``GATE`` is driven by ``rd_pending`` alone,
       with no logic between, and ``SCE`` by ``scan_en``. The gate's clock
       arrives 0.62 to 0.85 ns before ``rd_pending``'s own at the slow
       corner, so ``rd_pending`` changes while the gate's clock is high and
       its latch is closed, and the latch passes it in the low phase that
       follows.
     - none found. The enable's setup holds by +6.164 ns and its hold by
       +0.316 ns. The cell's latch keeps the gated clock free of glitches
       while these hold.
     - sign-off slack items ``setup/func/slow_1p08V_125C`` and
       ``hold/func/fast_1p32V_m40C``
   * - T7
     - Scan shift through the read registers at 25 MHz. The 128 read
       registers form 16 chain links with flip-flops of other clock
       branches: the BIST engines, the lanes, ``lane_sample``, the cancel
       unit, the history's head and ``u_replica.rd_pending`` on the tree
       without a gate. In ``shift`` every read gate passes the clock.
     - none found. Each read register's clock lies within 0.07 ns of its
       chain neighbour's at both corners. Shift hold holds by at least
       +0.134 ns (``u_replica.rd_pending`` into ``u_replica.rdata[32]``) and
       shift setup by at least +37.08 ns.
     - sign-off slack items ``hold/shift/fast_1p32V_m40C`` (+0.088 ns) and
       ``setup/shift/slow_1p08V_125C`` (+20.25 ns)

Not run or not covered here:

- No gate-level run by this review. The read registers of the final netlist
  rest on the equivalence of the final netlists and on the gate-level BIST
  run of ``make gatesim``, which this review neither ran nor read. No run with
  delays was made.
- Metastability is not modelled (case E16).
- The transition of ``scan_en`` is not timed in any mode, since every mode
  holds it constant, at the read gates' test enables as at every other
  scan flip-flop and clock gate. This is not a change of release 2.0.
- The timing figures come from one layout. A later layout of the partition
  was not read, and flat timing and the top were not read.
- The random start applies before a power-up that asserts all three
  resets, as in the review of release 1.3.
- Each sweep has its step and three seeds of clock phases, so a window
  narrower than a step can be missed.


Release 3.0
===========

Release 3.0 adds the core gate above the partitions' and the datapath's root
gates, a unit gate (``unit_clock_gate``: cause, three-cycle tail, open in BIST
and in reset) to the scheduler, the register file, the report queue, the BIST
controller and the bridge's ``clk`` half, and load gates to the bridge's
address, write-data and read-data registers in ``hclk`` and the TAP's shift
registers and fail flags in ``tck``. The register file decodes its requests
from its access state and ends an access that no neighbour answers within
16,383 cycles with ERROR. The ID reads 0x4D440300. The change was reviewed by
a reviewer who had no part in it, from the Morwell-DET Specification (sections
Clock gates of the top, Clocks, resets and modes and Release 3.0), the
Morwell-DET Interface and the RTL's difference from release 2.0, who worked
each case below through the gated design and simulated it on the RTL.

The review's cases are in ``tests/review/review_break3.svh`` and the plan's
cases R17 and R18 in ``tests/review/review_release3.svh``. The idle cases
first reach idle with every one of the top's 27 gates closed and every gated
clock still for 1,200 ns, and check again at the edge that takes the event
that only the gate that the port's own decode opens is open. Two fault copies
show that the cases can fail. ``gate_late`` (``tests/review/gate_late.patch``)
enables the bridge's address gate, a sample mask gate and the TAP's data gate
one cycle late, leaves the pulses and the tail out of the scheduler's cause and
keeps the unit gates closed in reset, and every idle case must fail on it.
``gate_cause`` (``tests/review/gate_cause.patch``) leaves five causes out
(the report held at the port, the LOAD change, the gates in reset, the TAP's
instruction gate in scan and the fail flags' load during a request), and the
cases ``gate_tails``, ``gate_scan``, ``gate_resets`` and ``queue_held`` must
fail on it. ``make prove-gates`` proves that no register behind a unit gate or
a load gate changes at an edge that its gate stops, from reset over every
reachable state and for one step from any state. Each of its assertions was
seen to fail on copies with a single fault of ``gate_cause``. In run r13
``make review`` judged 321 runs, all as they must be, these cases and the
release 2.0 review's among them.

.. list-table::
   :header-rows: 1
   :widths: 5 37 16 22 20

   * - Case
     - Case worked
     - Verdict on release 3.0
     - Covered by
     - On the fault copies
   * - G1
     - A sample word, and whole sets, arriving at closed gates, with random
       gaps against the scheduler's tail, under LOAD and without.
     - none found
     - ``idle_samples``, ``gate_tails``
     - fail on ``gate_late`` (the late mask gate loses a word) and
       ``gate_cause`` (the LOAD change deadlocks)
   * - G2
     - AHB reads and writes of every address class at idle (ID, CTRL,
       STATUS, THRESH_MULT, NOISE_EST, RECIP, CTX, REPLICA, REPLICA_ALL,
       unmapped, wrong size), single and pipelined.
     - none found
     - ``idle_bus``, ``gate_tails``, ``queue_held``
     - ``idle_bus`` fails on ``gate_late``: the late address capture takes
       the next transfer's address
   * - G3
     - TAP sequences at idle: IDCODE, BIST status, BYPASS, capture and
       update, reset by TMS, a BIST request.
     - none found
     - ``idle_tap``, ``prove-gates`` (``load_gate``)
     - fail on ``gate_late`` (the late data gate shifts one bit short)
   * - G4
     - Each reset alone and all combinations at closed gates, 0 to 7 cycles
       into the tails and around the end of the BIST's closing reset, with an
       access in the first cycle after each.
     - none found. The gates pass the clock while ``rst_n`` is held.
     - ``idle_resets``, ``gate_resets``, ``gate_resets_random``
     - fail on both copies (gates closed in reset)
   * - G5
     - ``test_mode`` and ``scan_en`` rising and falling with the gates
       closed, and every gate of the top passing the clock while
       ``scan_en`` is high.
     - none found. With ``scan_en`` high the TAP's shift registers and the
       bridge's address and data registers load at every edge, where release
       2.0 held them. They are loaded again before any use, and the scan
       flip-flops shift there anyway.
     - ``gate_scan``; ``make gatesim-scan`` on the final netlists
     - ``gate_scan`` fails on ``gate_cause`` (the instruction gate ignores
       ``scan_en``)
   * - G6
     - Random power-up of the gates' latches and tail counters, then the
       resets.
     - fault: a power-up state left ``bist_start`` high with the BIST
       controller idle and its gate closed, so the pulse never fell. The next
       context readback then started the context engine's BIST in the middle
       of the access. Fixed: ``bist_start`` is part of the controller's
       cause, and the queue's cause holds while its BIST engine runs.
     - ``pulse_power_up``; ``prove-gates`` (task ``any``)
     - ``pulse_power_up`` failed on the RTL before the fix
   * - G7
     - A LOAD write and a BIST start at idle (plan case R18).
     - none found
     - ``idle_load``, ``idle_bist``, ``gate_tails``
     - fail on both copies
   * - G8
     - A report held at the port with ``rpt_ready`` low for 100 us, 320
       reports pushed, 64 dropped and counted, 256 taken in order.
     - none found. While a report waits at the port the queue's gate and the
       core gate pass every edge, so that ``rpt_ready`` is taken at its own
       edge. A stalled consumer keeps the core tree running.
     - ``queue_held``, ``queue_held_random``
     - fails on ``gate_cause``
   * - G9
     - Every pulse must fall: ``rf_done``, ``pacc_ack``, ``set_take``,
       ``pass_start``, ``noise_update``, ``noise_reload`` and five more,
       watched in every case.
     - G6 alone
     - every case of the review
     - 
   * - G10
     - A register that would change at an edge its gate stops, which would be
       a change from release 2.0.
     - none found. The review also ran release 2.0's and 3.0's RTL side by
       side in a private lockstep bench, with about 19.9 million comparisons
       of about 200 signals and no mismatch after a reset.
     - ``make prove-gates``, ``make prove`` (``gate_closed_holds``)
     - ``prove-gates`` fails on ``gate_cause``; ``make
       prove-queue-gate-fault`` fails on ``tests/faults/queue_gate_early.patch``
   * - G11
     - The specification's statement that every gate of the core hangs below
       the core gate.
     - fault in the document: the sample input's nine gates take the port's
       words at their own edge and hang from the running clock. The text now
       says so.
     - 
     - 

Not run or not covered here:

- Scan shift through the gated flip-flops of a netlist was not simulated by
  this review. ``make gatesim-scan`` shifts every chain of the final
  netlists in ``make signoff``.
- The cell models have no delays, so the decode-enabled address gate's timing
  within the AHB budget and glitches on gated clocks are left to static
  timing.
- The lockstep comparison with release 2.0 is a private bench of the review
  and is not in the repository, because it needs release 2.0's RTL under
  other module names.


Release 4.0
===========

Release 4.0 closes the block at 144 MHz with the same function and cycle
counts at the ports. In the partition the metric registers its operand
selection a cycle ahead, in each magnitude unit on the partition clock, and
the cancel unit asks for A's Q correlation in the request's cycle. The
rounding takes its round bit and its saturation test from masks of the
shift, the square and the add of each component are split by a register, the
cancel unit holds the reciprocal energy and a one-hot byte select of its
scale from the request, and each lane registers the first-tap flag from the
pass engine's stage 3 on its input clock. At the top the context and queue
wrappers take a read gate in place of their enable multiplexer, and the core
gate, the root gates and the datapath gate take their enables and the core
gate's reset term from registers beside the gates (``core_gate_en``,
``part_gate_en``, ``dp_gate_en`` and ``gate_rst_n``), with the held sample
set, the synchronized BIST request and the bridge's and register file's
enables as direct terms of the core gate. The ID reads 0x4D440400.

The change was reviewed independently of its design, from the Morwell-DET
Specification (sections Cancellation loop, Memories, Power and clock and
Clock gates of the top) and the RTL's difference from release 3.0. Each case
was worked through the difference and simulated on the RTL. The cases are in
``tests/review/review_break4.svh``, with the partition's checks in
``tests/review/review_staged_check.sv``. They compare every retimed stage
with release 3.0's form in each cycle where a later edge takes its value:

- the metric's operands in the rounding phases and in the cancel unit's
  three selection cycles, against release 3.0's combinational selection
- each rounded component against release 3.0's rounding of that operand,
  each square against its rounded value, and each metric beat against the
  sum of the four squares of release 3.0's roundings
- the gain in the four steps of a cancellation against release 3.0's gain
  rounding, the reciprocal energy against that of the cancelled scale, and
  the replica byte in every subtracting cycle against the byte of that scale
- the first-tap flag of every accumulating lane against the pass engine's
  stage 4, which release 3.0 used
- the read registers of the four context and two queue wrappers against the
  enable multiplexer of release 3.0, as for the partition's wrappers since
  release 1.1
- in every ``clk`` cycle, the core gate, the four root gates and the
  datapath gate enabled wherever release 3.0's enable or test enable is high,
  and ``gate_rst_n`` high from the second edge after the core reset ends.

``staged_load`` runs full load (every pass detects, 132 cancellations in
each partition with seed 1) with the correlation shift loaded at a LOAD
release in each of its 16 values, some periods from closed gates and some
back to back.
``staged_gates`` asserts ``rst_n`` 0 to 5 cycles after a sample set, a
transfer or a LOAD change that opened the gates from idle, asserts it again
in the cycle where ``gate_rst_n`` has not yet followed or in the two cycles
after, sends a set and a transfer in the first cycles after the release, and
starts BIST at idle, after a set and straight after a core reset, while the
root gates' registers lag the BIST controller's gate. ``staged_scan`` leaves a
random value in ``gate_rst_n`` and each enable register after every ``clk``
edge while ``scan_en`` is high, as chain data shifting through them would, and
checks that every gate of the top passes every edge.

Eight fault copies show that the cases can fail, each a patch in
``tests/review/`` that ``make review`` applies to a copy of the RTL:
``select_ahead``, ``round_mask``, ``square_add``, ``replica_select`` and
``first_flag`` break one retimed stage of the partition each, and
``top_read_early`` opens the context and queue read gates in the cycle of the
read. ``staged_load`` must fail on each of these six. ``gate_lag`` takes the
scheduler's enable out of the root gates' registers and the held set out of
the core gate's direct terms, and ``staged_gates`` must fail on it.
``scan_registered`` takes the core gate's test enable from ``gate_rst_n``
alone, cleared by a registered ``scan_en``, and ``staged_scan`` must fail on
it. On the RTL of commit 75d85b4, ``make review`` with four runs at a time
ran 441 runs in 1,391 s and judged 363 of them, all as they must be, these
cases and those of the earlier reviews among them. The other 78 are runs of
``copies_up`` that are printed and judge nothing.

.. list-table::
   :header-rows: 1
   :widths: 5 33 18 8 16 20

   * - Case
     - Case worked
     - Verdict on release 4.0
     - Severity
     - Covered by
     - On the fault copies
   * - H1
     - The metric's operand selection registered a cycle ahead, and the
       cancel unit's request for A's Q moved into the request's cycle. A
       cancellation follows every search at full load, and the selection of
       the next cycle changes hands between the metric and the cancel unit.
     - none found. Every checked operand equals release 3.0's.
     -
     - ``staged_load``
     - fails on ``select_ahead`` (A's I taken twice)
   * - H2
     - The rounding masks at every shift from 0 to 15, with correlations
       saturated above and below and rounded up.
     - none found
     -
     - ``staged_load``
     - fails on ``round_mask`` (round bit one place high)
   * - H3
     - The square and the add split by a register, with A's metrics of
       scales 4 to 7 formed in ``waiting`` and B's added in phases 3 to 6.
     - none found. Every beat equals the sum of the four squares, and the
       beats leave in phases 6 and 7 as before, so the loop keeps its
       17 cycles.
     -
     - ``staged_load``
     - fails on ``square_add`` (a stale ``waiting`` in A's half)
   * - H4
     - The reciprocal energy and the one-hot replica byte select loaded once
       at the request, with the scale taken from the port, and read through
       the four gain steps and every subtracting tap.
     - none found. Neither register changes while it is read, because a
       request is taken only while the partition is idle.
     -
     - ``staged_load``
     - fails on ``replica_select`` (the previous cancellation's scale)
   * - H5
     - The lanes' first-tap flag registered in each lane from stage 3 on the
       lane's input clock, at the first tap after idle and at each half and
       pass boundary.
     - none found. The input clock passes every edge at which stage 3 holds
       a tap of the lane's group, so the flag reaches stage 4 with its tap.
     -
     - ``staged_load``
     - fails on ``first_flag`` (flag on the accumulator's clock)
   * - H6
     - The context and queue read gates, with context reads of every
       detection, report reads at the port and the BIST's reads.
     - none found
     -
     - ``staged_load``, ``staged_gates``
     - ``staged_load`` fails on ``top_read_early``, and reports taken at the
       port differ from those written
   * - H7
     - The registered enables of the core gate, the root gates and the
       datapath gate, which open one cycle after their cause and stay open one
       cycle longer, at events that meet the gates closed, at full load, in
       BIST and in reset.
     - none found. In ``staged_load`` (seed 1, 211,295 cycles) the core gate
       is open in 1,572 cycles beyond release 3.0's enable, each root gate in
       2,807 and the datapath gate in 24,045, mostly for register accesses
       and reports.
     -
     - ``staged_load``, ``staged_gates``, ``staged_scan``
     - fails on ``gate_lag`` (core gate closed at a held set)
   * - H8
     - ``rst_n`` asserted or released in the cycles that the enable registers
       add, asserted again while ``gate_rst_n`` is low, a set and a transfer
       in the first cycles after the release, and BIST starts while
       ``part_gate_en`` lags.
     - none found. The registers take their open state with the core reset,
       so the gates pass every edge of the reset and of its last cycle.
     -
     - ``staged_gates``
     - fails on ``gate_lag``
   * - H9
     - Scan shift with chain data in ``gate_rst_n`` and every enable register.
     - none found. ``scan_en`` is a direct term of every test enable.
     -
     - ``staged_scan``
     - fails on ``scan_registered`` (the core gate stops when the chain
       leaves ``gate_rst_n`` high)
   * - H10
     - A register of the retimed stages read in a cycle where it changes, as
       a multicycle path would allow.
     - none found. The SDC holds no multicycle path, and every register that
       the checks of H1 to H5 read was loaded at the edge before from the
       value that release 3.0 takes.
     -
     - H1 to H5
     -
   * - H11
     - The specification against the difference.
     - fault in the document: the partition's changes (the registered
       operand selection, the rounding masks, the square register, the
       cancel unit's held energy and byte select, and the lanes' first-tap
       register) are not stated in the specification, which describes the
       top's changes alone.
     - low
     - the specification's section Release 4.0 states each change of both
       levels with the path that called for it
     -

Not run or not covered here:

- The cases run on the RTL with cell models that have no delays. The timing
  of the early gates' enable registers and of the macros' leads is left to
  static timing and to the BIST on the final netlists.
- Scan shift through the netlists' real chains was not simulated by this
  review. ``make gatesim-scan`` shifts every chain of the final netlists.
- The partition's checks compare with release 3.0's forms written into the
  review's checker from the RTL's difference, not with release 3.0's RTL
  run side by side.
- Every case runs at 8 lanes. The lanes' first-tap flag at fewer lanes,
  where a lane has no scale in some groups, was worked by reasoning only.
