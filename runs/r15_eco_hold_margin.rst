====================================================
R15 Release 4.0 again: the ECO keeps its hold margin
====================================================

Run r15 takes a clean checkout of commit 81f7881 through ``make signoff SIGNOFF_FLAGS=--record`` with an
empty ``build/`` (93 minutes), on release 4.0's RTL, constraints and flow settings. Against run r14's
commit 7813b96 the layout's scripts differ in the ECO stage and in the database units of the spare cells'
row width and the pictures, and the checks in the route check and the shared reader of
``signoff/pending`` (commit bb1c964).

What changed
------------

The flow's settings say that the ECO on the routed design keeps 0.12 ns of hold (``eco_hold_margin``).
The ECO stage entered its repair on ``$hold_slack < 0``, and compared setup with ``eco_setup_margin``.
Both slacks came from the timer in seconds, the margins are in ns, so the setup term (a slack of about
1e-10 against 0.2) was always true and every ECO up to run r14 ran its repair, hold repair to 0.12 ns
included, whatever the slacks. With the units right and the hold term left at zero, a routed layout with
hold between zero and 0.12 ns, setup above 0.2 ns and no router violation would have skipped the repair.
The stage now converts both slacks to ns, prints them with their margins, and enters on setup below
``eco_setup_margin``, hold below ``eco_hold_margin`` or a router violation. The route check
(``flow/check_route.py``) fails on routed hold below ``eco_hold_margin``, read from the flow's settings,
instead of below zero; setup is still judged against zero.

The guard entering
------------------

On run r15's routed partition (``route.odb``), in a scratch copy with ``eco_setup_margin`` set to -1.0 ns
for that run alone, so that setup cannot be the reason, the ECO enters on hold alone::

    worst slack max -0.237
    worst slack min 0.047
    eco: 0 nets with router violations:
    eco: routed setup -0.237 ns (margin -1.000), hold 0.047 ns (margin 0.120)
    [INFO RSZ-0046] Found 23 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 459 hold buffers.
    eco: wires of 49 nets removed for routing again

The same database with ``eco_hold_margin`` also set to 0 for that run, which is the earlier hold term
with the units right, skips it::

    eco: routed setup -0.237 ns (margin -1.000), hold 0.047 ns (margin 0.000)
    eco: routed setup and hold keep their margins at every corner and the router left no violation, nothing to repair

The route check on that skipped layout's final reports (``run_final.tcl`` on the scratch copy, margin
restored to 0.12) fails, and fails on hold alone with the setup figure of its report edited to +0.190 ns::

    route check: corr_partition: worst min slack 0.047 ns (limit 0.120 ns)
    route check: corr_partition: FAIL, not in signoff/pending: min slack 0.047 ns below 0.120 ns

With the hold figure edited to +0.125 ns it passes.

Run r15
-------

Both levels enter the ECO for setup, as they did in run r14, so the stage runs the same commands:

.. list-table:: ECO entry and final slack in the flow's session (ns)
   :header-rows: 1

   * - Level
     - Routed setup
     - Routed hold
     - Router violations
     - ECO
     - Final setup
     - Final hold
   * - ``corr_partition``
     - -0.237
     - +0.047
     - 0
     - entered (201 nets rerouted)
     - +0.151
     - +0.150
   * - ``morwell_det``
     - +0.067
     - +0.057
     - 0
     - entered (265 nets rerouted)
     - +0.194
     - +0.154

The final hold keeps the margin at both levels. The layouts are release 4.0's: every figure that the
sign-off command recorded in ``runs/signoff.csv`` (slacks, cell, core and die area, wire length, power,
bench cycles) equals run r14's to the last digit, so the record file did not change.

.. list-table:: Verdicts of run r15
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/corr_partition.toml --record``
     - PASS, 29 checks
   * - ``signoff run signoff/morwell_det.toml --record``
     - PASS, 31 checks (levels, density and the five fault entries included)
   * - Own checks of ``make signoff``
     - every one passed; the top's spare check with its two misses open, as listed in ``signoff/pending``;
       ``review``: 363 judged runs as they must be
   * - ``check-flat``, ``power-ir-accessed``
     - PASS
   * - ``make check-route-corr_partition``, ``check-route-morwell_det``
     - PASS: hold +0.150 and +0.154 ns against the 0.12 ns margin, setup +0.151 and +0.194 ns, no
       router or antenna violation (``flow/check_route.py`` on run r15's build)
   * - ``signoff run --release`` on the same build, each level with its own output folder
     - PASS at ``corr_partition`` (30 checks) and ``morwell_det`` (32 checks)

Not checked or not met
----------------------

- As in run r14: the top's spare check (two misses, listed in ``signoff/pending``), idle standard-cell
  power 25.9% above release 3.0's, partition mutant 0.
- With the units right, a routed layout that keeps both margins and has no router violation now skips the
  ECO, its ``repair_design`` on the routed wires included, which every earlier ECO ran. On the skipped
  partition above, the final electrical report listed the same 64 capacitance entries at the replica
  macro's outputs as run r15's and no slew entry; a later layout that skips it is judged by sign-off's
  electrical check alone.
- ``make power-sta`` and ``make check-antenna-strict`` were not run again; their figures are run r14's,
  on the same layouts.

CI (``.ci/run`` on a clean clone of commit 3baca0c, empty home folder) passed in 40 minutes, beside the
release runs above; its route check read the same figures as run r15's.
