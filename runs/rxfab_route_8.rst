Top route 8: the repaired top of release 1.4
============================================

The top's RTL carries the repairs of the register file's crossing (PSLVERR from the
assertion of ``core_rst_n``, no status capture of a request from before a reset) and the
port target (every lane of a port takes the largest ``TARGET`` of its active lanes), and
its eight lanes are the repaired lane of Lane route 7. The flow is the main line's. The top
synthesises to 14,035 cells against 13,930 for commit 1e718db (synthesis's own count), and
its band of own cells grew from 17.48 to 17.56 um, so the die is 370.44 x 110.16 um
(40,807.7 um2 against 40,607.6 um2).

What was run
------------

- Layout: ``make gds-rxfab views`` in the working folder, on the core reset and level repairs
  (build 1, ``NUM_CORES=4``), on the whole repair with the lane widened to 41.58 x 83.16 um
  (build 2, ``NUM_CORES=6``, again at 8 with the same figures), and on commit 69094cc with the
  lane at 1.3's outline (build 3, ``NUM_CORES=8``).
- Sign-off: a partial run of build 2 (structure, crossings, exceptions, rtl, equiv, sdc,
  constrained, clocks, slack, electrical, routing and placement), ``--only slack`` on build
  3, and the whole run of build 3 with ``--record -j 8``.
- The hold-cell table (``make hold-between``) on builds 1 and 3, the view check, the power
  runs and the own checks on build 3.
- Baseline: the same flow on commit 1e718db, built at the start of this work, router figures
  only.

Builds 1 and 2
--------------

Build 1 read +47.4 ps of setup in the final stage, on the half-cycle path from the core
reset synchroniser into the enable of the held status word's gate, whose term for the new
``status_armed_q`` flag sits on that path. Its launcher's clock arrived at 412 ps on a leaf
of the half-cycle launchers, with the ICG's setup at 82 ps. Build 2, with the lane and the
other repairs added, read +66.5 ps on the router, and no change was made for it. Build 1 also had 2,439 hold cells, 1,426 of them
on ``pclk`` paths, against 1,141 in build 3.

The partial run of build 2 passed every check that it ran, with setup +69.8 ps and hold
+7.6 ps, under the hold goal of 8 ps, on a scan link in port 1's drift window. Build 3 reads
+8.3 ps there.

Result
------

The whole run on build 3 (commit 69094cc)::

    PASS  goals        4 of 4 items passed
    figures: synth_cells=13991 die_area_um2=40808 core_area_um2=39774 cell_area_um2=3239.6
      power_mw=37.835 setup_slack_ns=0.070813 hold_slack_ns=0.0083
    SIGNOFF PASS rxfab: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst hold end is a scan link at FF in shift (``u_regs.lane_marker[189]`` to
``u_cfg_cdc.status_words[273]/SI``). The worst setup end is in shift at SS, from
``core_rst_n`` through the pclk copy of the core reset, which now refuses accesses from its
assertion, into ``u_regs.prdata[8]`` (+70.8 ps). In func and mbist it is the enable of the
held status word's gate (+78.8 ps).

======================================  ================  ================
Figure                                  1e718db           1.4 (build 3)
======================================  ================  ================
router, final stage, setup, hold        +64.3, +9.0 ps    +70.2, +9.0 ps
sign-off setup, hold                    n/a               +70.8, +8.3 ps
hold cells (flow's count)               1,501             1,905
low-Vt cells after the swap             157               171
lane tree skew, final stage             10.0 ps           9.6 ps
bond loop slack, final stage            218.6 ps          155.6 ps
power at the workload, sign-off         37.767 (build B)  37.835 mW
======================================  ================  ================

The 1e718db column's power is that of build B of Top route 7, whose RTL is the same. Power
is 0.044 mW over release 1.3's 37.791 mW. The goal that asked for no more than 1.3's was part
of the deferred power and area recovery and is no longer set.

Hold cells
----------

The table of ``make hold-between`` on build 3 holds 1,931 cells, the flow's 1,905 and the 26
delay cells of the ECO stage. By the start of their worst paths, 714 sit behind ``pclk``
registers of the register file (226 from the write data, 206 from the lane markers), 482
behind those of the crossing (439 from the pclk copy of the status word, 343 of these into
``u_regs.prdata``), 288 on the PHY inputs, 251 on the APB inputs, 99 behind core registers
and 71 behind lane outputs. The cause of the rise on ``pclk`` paths against 1e718db (1,141
against 776 in the flow's classes) was not traced. The hold-cell goal of 1,500 belongs to the
deferred recovery.

Not run
-------

The spare-tie trial and the own leakage run at SS 100 C were not made on this top.

Build 4: the top on lanes of 41.04 um
-------------------------------------

With the lanes at 41.04 x 82.08 um (Lane route 7, build 4) the top is 374.76 x 110.70 um, and
the IR sources moved 2.16 um east with the bumps. The router read +57.0 ps of setup in the
final stage, again on the half-cycle path into the held status word's gate, and 1,905 hold
cells. The whole run (commit 4bf98f9)::

    FAIL  levels       fail rxlane: no run of its own has judged this GDS
    FAIL  goals        fail setup_slack_ns: 0.046908 (at least 0.065)
                       fail hold_slack_ns: 0.007546 (at least 0.008)
    figures: die_area_um2=41486 power_mw=39.023 setup_slack_ns=0.046908 hold_slack_ns=0.007546
    SIGNOFF FAIL rxfab (not signed off): 27 passed; failed: levels, goals

The levels check fails because the lane's own run failed its goals. Flat timing of build 4
passes in every mode (lanes -2.9 to +8.4 ps from the top registers' mean at SS), with one hold
buffer of each lane on the bonding loop. The half-cycle path read +47.4, +66.5, +70.2 and
+57.0 ps at the router in builds 1 to 4, so its launcher's leaf, not the repairs' logic,
decides the top's margin; it was not mended.

Build 5: the half-cycle launchers ahead of the mean
---------------------------------------------------

Build 4's half-cycle path, read at sign-off, launched from ``u_core_reset.sync_out`` at
478 ps, on a leaf 0.9 ps before the register mean, and reached the gate's enable through the
reset bypass and an AND3x4 with 9.6 fF of wire. The gate's own clock pin sits at the root of
the held word's bank, 164 ps ahead of the mean, and the ICG's setup was 82.8 ps. Repair in
the route and ECO stages changed nothing on it, since every cell of the path was already at
its largest useful size. The scan links at FF read 7.5 ps at sign-off and 9.1 ps in the ECO
stage.

Three changes went into build 5 (commit 330551e), with the lanes of Lane route 7, build 5:

- The half-cycle launchers aim 25 ps before the register mean. The core reset's group
  (``u_core_reset.sync_out``, ``u_cfg_cdc.status_request_q``) took a BUFx2 leaf from
  ``clknet_6_6__f_core_clk`` at 457.3 ps, 21.4 ps ahead of the mean. Every trial for the APB
  reset's group took hold into ``u_cfg_cdc.status_request_q`` under the 15 ps floor, so that
  group kept its leaf.
- The ECO stage's hold margin is 10.5 ps.
- The lanes' drop figure is 4.14 mW, as ``make lane-power`` derives it from the new lane.

The whole run (commit 915ff56 holds its record; layout of commit 330551e)::

    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    figures: synth_cells=14016 die_area_um2=41486 cell_area_um2=3231.6 power_mw=38.551
      setup_slack_ns=0.066931 hold_slack_ns=0.009486
    SIGNOFF PASS rxfab: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ================  ================
Figure                                 build 4           build 5
=====================================  ================  ================
router, final stage, half-cycle path   +57.0 ps          +64.3 ps
sign-off setup                         +46.9 ps          +66.9 ps
sign-off hold                          +7.5 ps           +9.5 ps
hold cells                             1,905             1,687
power at the workload, sign-off        39.023 mW         38.551 mW
IR drop, VDD and VSS                   passed            1.40%, 1.47%
mutants, all and control               29/30, 17/20      29/30, 17/20
=====================================  ================  ================

The worst setup end is now the same gate's enable from the APB reset's synchroniser
(``u_apb_reset_core.sync_out``), whose group kept its leaf, at +66.9 ps against the goal of
+65 ps, so the margin rests on that leaf. The next ends read +73.0 ps. The worst hold end is
``u_cfg_cdc.cfg_core[28]`` to ``u_cfg_cdc.cfg_core[10]`` at FF.

The release run of commit 915ff56 rebuilt this layout from a clean clone, with the same final
DEF, and signed it off (Release 1.4).
