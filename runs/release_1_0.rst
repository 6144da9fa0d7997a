Release 1.0
===========

The release run rebuilt both levels from a fresh clone of commit 7e59aee, with build/ an
empty folder, and ran the release sign-off of both levels and every own check::

    git clone <repository> src && cd src && ln -s <empty folder> build
    make signoff NUM_CORES=8

``make signoff`` takes each level through synthesis, layout, the ECO stage, GDS and the
hand-off views, checks the views, runs ``signoff run signoff/rxlane.toml --release`` and
then ``signoff/rxfab.toml``, the sign-off power runs and ``make project-checks``. Its
``record`` check compares the main figures with runs/signoff.csv, which the runs of
runs/signoff_3.rst wrote on the same layouts (commit 9bdd668, whose flow inputs equal those
of commit 7e59aee).

The run started at 08:25:53 and ended at 10:24:27 (118 min 34 s of wall time, ``-j 8``).

Verdicts
--------

::

    rxlane-layout            PASS   220s
    rxfab-layout             PASS  1104s
    views-check              PASS   255s
    rxlane-signoff           PASS   991s
    rxfab-signoff            PASS  2329s
    power-runs               PASS  1074s
    project-checks           PASS  1140s
    7 passed, 0 failed

    SIGNOFF PASS rxlane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxfab: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both ``record`` checks passed (21 of 21 items each). The view check read back 94 views and
checks with none failing. The ECO stage had nothing to mend at either level.

Own checks
----------

::

    FIGURE clock_gated_flops_pct 96.76
    FIGURE slvt_cells_pct 0.00
    FIGURE idle_power_ratio_pct 7.92                (sign-off's power runs)
    FIGURE partial_power_bound_pct 30.05
    FIGURE idle_power_ratio_pct 7.97                (routed netlists)
    FIGURE partial_power_ratio_pct 21.57
    FIGURE partial_power_bound_pct 30.33
    FIGURE lane_ir_power_mw 4.0327
    FOUR-STATE PASS at 3465.0 ns
    total: 24 chains, 24 pass, 0 fail
    VDD both levels at 1.25 times the workload's power: 7.612 mV (1.087%), limit 3.0%: PASS
    VSS both levels at 1.25 times the workload's power: 8.680 mV (1.240%), limit 3.0%: PASS
    SS func  loop  worst setup slack 280.57 ps (lanes 4->4); 0 hold buffers on the loop: none
    FF func  hold  worst ps by class: lane 8.22 (0 failing), top 9.10 (0 failing), edge 23.80 (0 failing)

Every figure equals that of the record runs on commit 9bdd668 (runs/signoff_3.rst), and the
layouts equal those of that commit to the cell (1,683 hold cells at the top, 8,898 placed
cells in the lane).

What went before
----------------

The first ``make signoff`` on a fresh clone of commit 9bdd668 built both levels and their
views, and its sign-off steps then stopped: a release refuses ``--record``. That run's
layouts served the record runs of runs/signoff_3.rst. ``make signoff`` now runs the release
sign-off without it, and ``make signoff-record`` writes the record in a run of its own.
The CI test command ran on a fresh clone of commit c681025 in 15 min 51 s, 8 passed.

Not run in this release
-----------------------

- The bad-input cases of the own checks (``make test-project-checks``) ran during the work
  on each check, not in this run.
- Sign-off's drc deck ran on a sample of windows (36 of 45 at the lane, 84 of 418 at the
  top), as the command draws them.

