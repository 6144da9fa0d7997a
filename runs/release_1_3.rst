Release 1.3
===========

The release run built release 1.2 at both levels and release 1.3's metal-only change on 1.2's
routed top from a fresh clone of commit c0ccb62, with build/ an empty folder, and ran the
release sign-off of the lane, of 1.2's top and of 1.3's top, and every own check on both
tops::

    git clone <repository> src && cd src && ln -s <empty folder> build
    make signoff NUM_CORES=8

``make signoff`` takes each level through synthesis, layout with its spare islands, the ECO
stage, GDS and the hand-off views, and checks the views. It then applies the 1.3 patches to a
copy of the sources, synthesizes the patched top, makes the change on 1.2's routed top, writes
and reads back the 1.3 hand-off, runs ``signoff run --release`` on signoff/rxlane.toml,
signoff/rxfab.toml and signoff/rxfab_eco.toml, and the sign-off power runs and the project's
own checks on 1.2's top and on 1.3's. Each ``record`` check compares the main figures with
runs/signoff.csv: the lane and 1.2's top with the rows of release 1.2, 1.3's top with the rows
of its whole run on the change's layout in the working folder (commit c0ccb62).

The run started at 05:47:12 and ended at 07:52:39 on 2026-12-22 (125 min 32 s of wall time,
``-j 8``), beside other runs on the same machine for its first 11 minutes.

Verdicts
--------

::

    rxlane-layout            PASS   119s
    rxfab-layout             PASS   527s
    views-check              PASS   157s
    rxfab-eco-layout         PASS   492s
    rxfab-eco-views          PASS   270s
    rxlane-signoff           PASS   631s
    rxfab-signoff            PASS  1202s
    rxfab-eco-signoff        PASS  1273s
    power-runs               PASS   701s
    project-checks           PASS   814s
    eco-power-runs           PASS   595s
    eco-project-checks       PASS   750s
    12 passed, 0 failed

    SIGNOFF PASS rxlane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxfab: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS rxfab_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

All three ``record`` checks passed, 21 of 21 items each. ``lock`` is not applicable in a clone
outside the project's working folder; ``signoff lock`` in the working folder ended in ``LOCK
PASS``.

Release 1.3's change
--------------------

The change's stages on the clean build gave the same layout as in the working folder: the final
DEF of build/eco/rxfab equals the one that runs/rxfab_eco_3.rst describes, byte for byte. The
stage log of the run::

    metric: spares_used 66
    metric: nets_changed 192
    metric: nets_changed_on_m7 0
    eco drc: 3 violations touch changed nets
    eco route: round 1 left rule violations on changed nets, routing again with keep-outs
    eco drc: 0 violations touch changed nets
    metric: slew_buffers 4
    metric: delay_cells 4
    eco drc: 0 violations touch changed nets
    metric: nets_connected_or_cut 208

Sign-off of 1.3's top, against the goals of its configuration:

===========================  ======================  ==========================
Figure                       Goal                    Release run
===========================  ======================  ==========================
cells added                  0                       0
cells removed                0                       0
cells moved                  0                       0
cells resized                0                       0
nets rerouted                at most 208             208
layers M7, M8, M9, V6 to V8  unchanged               unchanged (frozen 12 of 12)
setup slack                  at least +70.629 ps     +71.014 ps
hold slack                   at least +7.782 ps      +8.778 ps
cycles a block               at most 7.0103          7.0103
===========================  ======================  ==========================

Sign-off figures
----------------

From the three report.json files of the release run, in ps:

==========  =============  =============  ============  ============  ============  ============
Mode        Lane setup SS  Lane hold FF   1.2 setup SS  1.2 hold FF   1.3 setup SS  1.3 hold FF
==========  =============  =============  ============  ============  ============  ============
func        +24.6          +9.5           +74.3         +8.8          +73.6         +8.8
shift       +188.0         +9.5           +71.6         +8.8          +71.0         +8.8
mbist       +20.4          +9.5           +74.3         +8.8          +73.6         +8.8
==========  =============  =============  ============  ============  ============  ============

The worst setup of both tops is the path from ``presetn`` to ``u_regs.prdata[14]``, which scan
shift bounds to 800 ps; the change added no cell to it and it lost 0.6 ps. The worst hold of
both tops is the same path inside ``g_port[1].u_drift``.

===========================  ======================  ======================  ======================
Figure                       Lane                    1.2 top                 1.3 top
===========================  ======================  ======================  ======================
bench                        16 of 16                24 of 24                24 of 24
gatesim                      passes, 4 starts a run  passes, 4 starts a run  passes, 4 starts a run
coverage, lines/branches     99.72% / 98.51%         99.67% / 98.75%         99.67% / 98.75%
mutants, all and control     28 of 30, 19 of 20      29 of 30, 17 of 20      29 of 30, 17 of 20
static IR drop, VDD/VSS      0.40% / 0.43%           1.36% / 1.43%           1.36% / 1.43%
die                          3,280.5 um2             40,607.6 um2            40,607.6 um2
synthesized cells            7,693                   14,164                  13,921 (patched RTL)
power, workload              15.28 mW                37.78 mW                37.79 mW
throughput, cycles a block   7.0103                  7.0103                  7.0103
===========================  ======================  ======================  ======================

Own checks
----------

The checks of 1.2's top gave the figures of runs/release_1_2.rst again, every one passing. On
1.3's top (``make project-checks-eco``, 12 of 12 passing)::

    FIGURE clock_gated_flops_pct 96.73               (1,426 of 1,500 spares left out, unused)
    FIGURE slvt_cells_pct 0.00
    FIGURE idle_power_ratio_pct 8.13                 (sign-off's power runs)
    FIGURE partial_power_bound_pct 29.80
    FIGURE idle_power_ratio_pct 8.18                 (routed netlists)
    FIGURE partial_power_ratio_pct 21.25
    FIGURE partial_power_bound_pct 30.06
    FIGURE lane_ir_power_mw 4.0596
    FOUR-STATE PASS at 4455.0 ns                     (patched RTL, and the routed netlists)
    total: 24 chains, 24 pass, 0 fail
    VDD both levels at 1.25 times the workload's power: 8.119 mV (1.160%), limit 3.0%: PASS
    VSS both levels at 1.25 times the workload's power: 9.014 mV (1.288%), limit 3.0%: PASS
    SS func  setup worst ps by class: lane 142.63 (0 failing), top 66.15 (0 failing), edge 99.72 (0 failing)
    FF func  hold  worst ps by class: lane 9.51 (0 failing), top 8.91 (0 failing), edge 24.26 (0 failing)
    SS shift setup worst ps by class: lane 204.82 (0 failing), top 64.32 (0 failing), edge 340.27 (0 failing)
    SS func  loop  worst setup slack 273.66 ps (lanes 3->0); 0 hold buffers on the loop: none
    SS func  core_clk arrival 345.7 to 408.0 ps (mean 367.0); lane means 368.2 to 384.9, spread 16.62 ps against 30
    func_SS  332  629.443  629.421  0.257  phy_rxdata_0[39]
    func_FF  332  35.055   35.156   0.341  phy_rxdata_7[39]
    INPUT TIMING PASS: limit 1.0 ps between the sessions
    PASS spare_use: 74 spares in the plan; in use but not in the plan: 0 ; in the plan but not in use: 0
    PASS spare_revision: 8 of 8 revision tie spares present, 0 used
    check_floorplan rxfab: 21 checks, 0 failed

The four-state runs require the five new registers known after reset, by their RTL names on
the patched RTL and by their spares on the routed netlist. The scan shift moved every chain
end to end, the five threaded spares among the 16 chains of the top. The flat timing and input
timing sessions read the change's constraint file after each mode's SDC. The floorplan check
compared the spares in use with the change's binding, slew and hold tables. ``make views-eco
check-views-eco`` wrote the 1.3 hand-off (GDS with the eight lanes, both netlists, SPEF and the
SDC of each mode with the change's file) and read it back, 36 of 36 checks passing.

After the run
-------------

- ``make test-project-checks-eco`` ran in the working folder on the same layout of 1.3 (its
  final DEF equal to the release build's) and ended with 15 passed, 0 failed: each own check
  rejected its bad inputs on the 1.3 top, the four-state run with the spare of the port 1 event
  flag cut reported it and the three registers behind it unknown, and the floorplan check
  failed on a copy of the spare plan with one row changed.
- ``.ci/run`` on a fresh clone of commit c0ccb62, with an empty HOME, passed in 11 min 16 s (9
  passed, 0 failed), beside the release run.

What went wrong on the way
--------------------------

- A first whole sign-off of the 1.3 top, on an earlier build, failed three checks. ``goals``
  counted 3 cells added: the spare ties beside the revision ties had no net in 1.2, which
  sign-off reads as cells absent. ``electrical`` found 7 pins over the 320 ps slew limit at SS
  on new branches driven by single-drive spares. ``rtl`` could not pair the spare flops with the
  RTL's register names and reported ``u_regs.irq`` and ``u_regs.prdata[4]`` as different. The
  change now moves the revision inputs to other revision ties, buffers branches over 300 ps
  with spares, and the configuration lists the five registers under ``[[retimed]]``
  (runs/rxfab_eco_3.rst, review rows H6 to H8).
- One own-check run in the working folder rebuilt the change's final outputs while the change
  itself was being rebuilt, through a make variable that dropped the overrides which held them
  old. The view targets now hold the change's outputs old in every case; the release run built
  everything once, in order.
