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
least every third step, unless the register file holds an access whose
request to a neighbour is low. Each task name below is one of the proof's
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
       apart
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
