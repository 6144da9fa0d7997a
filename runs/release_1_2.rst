Release 1.2
===========

The release run built both levels of release 1.2 from a fresh clone of commit 1c1e4bb, with
build/ an empty folder, ran the release sign-off of the lane and of the top, and every own
check::

    git clone <repository> src && cd src && ln -s <empty folder> build
    make signoff NUM_CORES=8

``make signoff`` takes each level through synthesis, layout with its spare islands, the ECO
stage, GDS and the hand-off views, checks the views, then runs ``signoff run --release`` on
signoff/rxlane.toml and signoff/rxfab.toml, the sign-off power runs and the project's own
checks. Each ``record`` check compares the main figures with runs/signoff.csv: the lane with
the rows of its whole run on the layout of commit 78056ac, the top with the rows of its whole
run on the clean build of commit 2b62890 (see First release run below).

The run started at 01:21:07 and ended at 02:21:46 on 2026-12-22 (60 min 39 s of wall time, ``-j 8``).

Verdicts
--------

::

    rxlane-layout            PASS    91s
    rxfab-layout             PASS   459s
    views-check              PASS   117s
    rxlane-signoff           PASS   537s
    rxfab-signoff            PASS  1125s
    power-runs               PASS   571s
    project-checks           PASS   738s
    7 passed, 0 failed

    SIGNOFF PASS rxlane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxfab: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both ``record`` checks passed, 21 of 21 items each. ``lock`` is not applicable in a clone
outside the project's working folder; ``signoff lock`` in the working folder ended in ``LOCK
PASS``. Sign-off's drc deck ran on 36 of the lane's 45 windows and 84 of the top's 418, as
the command draws them.

Sign-off figures
----------------

From the two report.json files of the release run, in ps:

==========  ================  ================  ================  ================
Mode        Lane setup SS     Lane hold FF      Top setup SS      Top hold FF
==========  ================  ================  ================  ================
func        +24.6             +9.5              +74.3             +8.8
shift       +188.0            +9.5              +71.6             +8.8
mbist       +20.4             +9.5              +74.3             +8.8
==========  ================  ================  ================  ================

===========================  ======================  ======================
Figure                       Lane                    Top
===========================  ======================  ======================
bench                        16 of 16                24 of 24
gatesim                      passes, 4 starts a run  passes, 4 starts a run
coverage, lines/branches     99.72% / 98.51%         99.67% / 98.75%
mutants, all and control     28 of 30, 19 of 20      29 of 30, 17 of 20
static IR drop, VDD/VSS      0.40% / 0.43%           1.36% / 1.43%
die                          3,280.5 um2             40,607.6 um2
synthesized cells            7,693                   14,164
throughput, cycles a block   7.0103                  7.0103
===========================  ======================  ======================

Own checks
----------

::

    FIGURE clock_gated_flops_pct 96.75                (1,500 unused spares left out)
    FIGURE slvt_cells_pct 0.00
    FIGURE idle_power_ratio_pct 8.11                  (sign-off's power runs)
    FIGURE partial_power_bound_pct 29.78
    FIGURE idle_power_ratio_pct 8.15                  (routed netlists)
    FIGURE partial_power_ratio_pct 21.23
    FIGURE partial_power_bound_pct 30.04
    FIGURE lane_ir_power_mw 4.0596                    (typed 4.06, +0.01%)
    FOUR-STATE PASS at 4455.0 ns                      (RTL, and the routed netlists)
    total: 24 chains, 24 pass, 0 fail
    VDD both levels at 1.25 times the workload's power: 8.119 mV (1.160%), limit 3.0%: PASS
    VSS both levels at 1.25 times the workload's power: 9.012 mV (1.287%), limit 3.0%: PASS
    VDD both levels at 1.25 times the workload's power: 10.569 mV (1.510%), limit 3.0%: PASS   (full macro access)
    VSS both levels at 1.25 times the workload's power: 12.136 mV (1.734%), limit 3.0%: PASS
    SS func  setup worst ps by class: lane 142.63 (0 failing), top 67.08 (0 failing), edge 101.62 (0 failing)
    FF func  hold  worst ps by class: lane 9.51 (0 failing), top 8.76 (0 failing), edge 22.93 (0 failing)
    SS func  loop  worst setup slack 273.64 ps (lanes 3->0); 0 hold buffers on the loop: none
    FF func  loop  worst hold slack 82.73 ps (lanes 2->2); 0 hold buffers on the loop: none
    SS func  core_clk arrival 345.4 to 407.9 ps (mean 366.7); lane means 368.1 to 384.7, spread 16.62 ps against 30
    session  inputs  flow worst ps  sign-off worst ps  largest difference ps  at
    func_SS  332     630.375        630.330            0.258                  phy_rxdata_0[39]
    func_FF  332     35.044         35.145             0.339                  phy_rxdata_7[39]
    shift_SS 332     4630.375       4630.331           0.257                  phy_rxdata_0[39]
    shift_FF 332     35.044         35.145             0.339                  phy_rxdata_7[39]
    INPUT TIMING PASS: limit 1.0 ps between the sessions
    check_floorplan rxlane: 26 checks, 0 failed
    check_floorplan rxfab: 20 checks, 0 failed

Spares and hold cells
---------------------

The floorplan check found both lane islands and all twelve top islands at plan in every kind,
and the eight revision spares (``spare_revision: 8 of 8``). ``make hold-between`` on the
release build::

    hold cells: 1956 in build/rxfab/final.odb
    hold cells: top_to_lane 0
    hold cells: lane_to_top 11
    hold cells: port_to_lane 291
    hold cells: elsewhere 1654

Release 1.0's top gave 1,683: 0, 10, 4 and 1,669 (runs/rxfab_route_6.rst).

After the run
-------------

- The final DEFs and netlists of both levels, and the top's SPEF, equal those of the first
  release run's clean build (runs/rxfab_route_6.rst), apart from their date lines, and the
  GDS files have the same sizes (13,407,808 and 43,161,714 bytes).
- The bad-input cases of the own checks are not part of ``make signoff``. ``make
  test-project-checks`` ran on the release build in 214 s, with the make rules of commit
  5ce22d1 (which adds the spare tests to the target; no flow input changed), and ended with
  exit 0: every check rejected its bad inputs, the input-timing comparison failed on the
  ideal edge, the floorplan check failed on a lane without its rx island, and with
  ``spare_bond_0_sdf_0`` driving a buffer the gating share counted it as a flop, the
  floorplan and scan checks judged it a scan flop on no chain, and the four-state run failed
  on it (1,500 spares left out unchanged, 1,498 with the flop in use).
- ``.ci/run`` on a fresh clone of commit 1c1e4bb, with an empty HOME, passed in 8 min 8 s
  (9 passed, 0 failed).

First release run
-----------------

A first release run, on a fresh clone of commit 2b62890, ended with 5 of 7 steps passing. The
lane passed (``SIGNOFF PASS rxlane: 28 passed``). The top's sign-off failed only its record
check: ``synth_cells: 14164, recorded as 13858 (within 277)``. The record run had been made
in the working folder on a top synthesized over an earlier view of the lane, since the top's
synthesis did not follow the view. The clean build gave 14,164 cells, setup +71.6 ps and hold
+8.8 ps, against 13,858, +62.3 and +9.3 ps. The own checks then stopped at the four-state run
on the RTL, whose cell models lacked the tie cells (no verdict). After those steps:

- a whole ``--record`` run of the top on that clean build (``SIGNOFF PASS rxfab: 28 passed``)
  wrote the top's rows of runs/signoff.csv;
- the four-state run reads the kit's SIMPLE cell models (commit 28b1fc0), and passed on that
  build;
- flat timing failed its parasitics count there, because 295 drivers without parasitics were
  the spares' open outputs and a few unused adder outputs. It now counts only drivers whose
  net has a load, and passed, with all seven of its bad inputs still rejected;
- the top's synthesis follows the lane's view in an incremental build (commit de16e16).

Commit 1c1e4bb holds these changes; its flow and RTL are those of commit 2b62890.
