Release 1.4
===========

The release run built both levels of release 1.4 from a fresh clone of commit 915ff56, with
build/ an empty folder inside the clone, and ran the release sign-off of the lane and the
top, the sign-off power runs and every own check::

    git clone <repository> src && cd src
    make signoff NUM_CORES=8

Each ``record`` check compares the main figures with runs/signoff.csv, which the whole runs of
build 5 in the working folder wrote (commit 915ff56, Lane route 7 and Top route 8). The final
DEFs of both levels equal those of that build, apart from their date lines.

The run started at 19:35 and ended at 20:49 on 2026-12-23 (74 min 7 s of wall time, ``-j 8``).
CI on fresh clones ran beside its last three steps.

Verdicts
--------

::

    rxlane-layout            PASS   116s
    rxfab-layout             PASS   571s
    views-check              PASS   118s
    rxlane-signoff           PASS   806s
    rxfab-signoff            PASS  1316s
    power-runs               PASS   835s
    project-checks           PASS   684s
    7 passed, 0 failed

    SIGNOFF PASS rxlane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxfab: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both ``record`` checks passed, 21 of 21 items each. ``lock`` is not applicable in a clone
outside the project's working folder.

Slack by mode and corner
------------------------

Setup and hold in ps, from the release runs' figures:

=======  ======  ================  ================  ================
Level    Mode    SS                TT                FF
=======  ======  ================  ================  ================
rxlane   func    +23.3 / +34.1     +59.9 / +21.0     +74.9 / +12.6
rxlane   shift   +206.9 / +34.1    +300.2 / +21.0    +336.8 / +12.6
rxlane   mbist   +23.3 / +34.1     +59.1 / +21.0     +74.4 / +12.6
rxfab    func    +66.9 / +33.0     +185.5 / +21.6    +250.3 / +9.5
rxfab    shift   +74.4 / +33.0     +300.6 / +21.6    +425.5 / +9.5
rxfab    mbist   +66.9 / +33.0     +185.5 / +21.6    +250.3 / +9.5
=======  ======  ================  ================  ================

The goals are met: lane setup +23.3 ps (goal +20.4), hold +12.6 ps (goal +9.0); top setup
+66.9 ps (goal +65.0), hold +9.5 ps (goal +8.0). Other figures: lane power 15.367 mW and
IR drop 0.42% and 0.46%, top power 38.551 mW with each lane at 4.14 mW and IR drop 1.40% and
1.47%; mutants lane 28 of 30 and 17 of 20, top 29 of 30 and 17 of 20; gate simulation passes
from every seed at both levels.

Own checks
----------

Every own check passed; the figures equal those of the same checks on build 5 in the working
folder:

======================================  ==============================================
Check                                   Result
======================================  ==============================================
view check                              102 passed, 0 failed
gating share                            96.10% of the flops, unused spares left out
SLVT share                              0.00%
idle and partial power, sign-off runs   8.72%; partial bound 30.59%
idle and partial power, routed          8.79%, 22.19% (bound 30.86%)
lane power at the top                   4.1439 mW against 4.14 mW typed (-0.09%)
four-state, RTL and routed netlists     pass, pass
scan shift                              24 of 24 chains
IR map, both levels at 1.25 x power     1.21% and 1.34%; 1.59% and 1.77% at full macro access
flat timing                             pass; lanes -1.8 to +1.0 ps of the top's mean at SS
bonding loop (flat)                     setup +193.8 ps, hold +77.4 ps, 8 hold buffers
input timing                            largest difference 0.51 ps over 332 inputs
floorplan check                         pass at both levels (lane 50.3% against 48 +- 3)
======================================  ==============================================

Flat timing finds one hold buffer of each lane (``u_lane_N/hold1184``) on the bonding loop,
against the target of none. It is a BUFx2 at the D input of ``u_fifo.rd_en``, behind the
AOI21 that ends the ``rd_slot`` path. The flat-timing check reports it and does not fail on
it, and which hold path into ``rd_en`` took it was not traced.

Not run
-------

The own leakage run at SS 100 C, ``make leakage-split`` and ``make hold-between`` were not
run on this build. ``make test-project-checks`` ran afterwards on build 5 in the working
folder. It first failed in ``test-leakage-split``, whose cases read the table of ``make
vt-mix``, which no step had written there. With ``vt-mix`` made a prerequisite of the test
(checks.mk), every case came out as it must, in 4 min 53 s. Sign-off's drc ran on the windows
that it drew (36 of 45 at the lane, 92 of 456 at the top).

CI
--

``.ci/run`` on a fresh clone of commit defd849 (documents only after 915ff56), with an empty
HOME, passed 9 of 9 steps in 646 s.
