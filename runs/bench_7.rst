Bench 7: the bench of release 1.4
=================================

The bench takes the tests of the eight receive repairs into its twelve runs, so that each
fails on commit 1e718db and passes on the repaired RTL. The repairs' run records give each
test with its failing lines (Repair: USB rate matching on bonded lanes, Repair: clock drift
within the window, Lane configuration and idle repair, Core reset repairs, and the skew and
code-error repairs). This record gives the bench as a whole after the merge, with coverage
and mutants from the whole sign-off runs of commit 69094cc.

What was run
------------

- ``signoff run signoff/rxfab.toml --only design,bench`` (Verilator) after each merge, and
  the simulator's twelve runs (``make -f tools/sim.mk``), which read the kit's SIMPLE cell
  models as well since the revision ties live there.
- The whole sign-off of both levels with ``--record`` on commit 69094cc, which ran bench,
  gatesim, coverage and mutants.
- ``signoff run signoff/rxlane.toml --only design,bench,coverage,mutants -j 8`` after the
  core reset check below was added.
- The new late-SKIP add sequence, the bonding run and the resets run in the simulator on a
  copy of the RTL of commit 1e718db with the bench of this record.

Merge
-----

Two sequences that passed on their own failed once all repairs were in:

- The late-SKIP add sequence of ``skp_add`` saw three adds where it waits for four. The
  bonding hold now aborts at 19 entries, so its lanes, six blocks apart, took three overflow
  aborts before tracking, and at 2,000 ppm an add is needed only every 263 blocks. The lanes
  now run 4,000 ppm slow, so that every request comes at the three-marker limit. On the RTL
  of 1e718db the sequence still fails, with slots out of step
  (``slot 1 holds block 569 word 1 but slot 0 holds block 569 word 0``).
- The skew sequence of ``bonding`` followed the mixed-target sequence and found port 0 at
  FLIP 1 with TARGET 12 on lane 2. Port 0 now returns to FLIP 0 with TARGET 8 before it.

The twelve runs then took 195 us of simulated time against 154 us on 1e718db, and 25.1 s of
wall time together in the top's whole run (the sign-off bench allows 40 s).

Coverage and mutants
--------------------

================================  =====================  ==============================
Figure                            1.3 (release record)   1.4 (commit 69094cc)
================================  =====================  ==============================
coverage, lane (lines/branches)   99.72% / 98.51%        99.74% / 97.77%
coverage, top (lines/branches)    99.67% / 98.75%        99.69% / 98.33%
mutants, lane (all/control)       28 of 30 / 19 of 20    28 of 30 / 16 of 20 (17 after)
mutants, top (all/control)        29 of 30 / 17 of 20    29 of 30 / 17 of 20
================================  =====================  ==============================

Survivors of the earlier record keep their numbers' logic under new numbers: lane 14, 28 and
99 are 1.3's lane 13, 29 and 97, and top 20, 100, 103 and 108 are 1.3's top 20, 99, 102 and
107, with the reasons of Bench 3. Top 108 lets lane 4's ``clear_done`` rise while the lane is
enabled; the recovered gate's enable ``rx_run`` now also waits for the first configuration
copy, and until then the recovered side holds its reset state, so the early opening only
clocks it.

Three survivors of the lane's control draw are new, in repaired logic:

- Lane 95 sets ``held_restart`` on every configuration copy, so the reload after a core reset
  restarts every lane from SEARCH. The resets run now reads every lane that was locked
  before a core reset as soon as the registers answer again, and requires LOCK 1 there. On a
  copy of the RTL with the change in every lane the run fails
  (``lane 0 unlocked after a core reset`` for each lane), and the lane's mutation run after
  the change catches mutant 95 (28 of 30 and 17 of 20).
- Lane 93 lets ``config_valid`` rise without a capture after ``rx_rst_n``. The recovered side
  then runs on its reset values until the copy arrives a few recovered cycles later, in
  SEARCH, and that copy differs from the values in use, so it restarts the lane. The reset
  values cannot lock in that time, so we found nothing that differs at the ports.
- Lane 97 clears a pending flush in the cycle after it is raised, so a flush that meets a
  running flush handshake is lost. Every such flush in the design follows a flush that is
  still running: a lock loss after a recovered reset, or the port's flush after a lane has
  flushed for its own restart. The running one leaves the FIFO empty, and writing starts
  again only at a marker after LOCKED, which is what the lost flush would give.

The reasons for 93 and 97 rest on reading the RTL, not on a run that tried every case.

Not run
-------

The top's mutants were not run again after the core reset check, which only adds reads in
the resets run. The gate-level runs of the bench have not run with that check outside the
release run.
