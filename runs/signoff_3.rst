Whole sign-off of both levels after the hold and ECO work
==========================================================

Both levels were built from empty in a fresh clone of commit 9bdd668 (``make signoff``, whose
layout, view and view-check steps passed in 238 s, 1,110 s and 261 s). Its sign-off steps
stopped at once, because a release run refuses ``--record`` ("CI and releases compare
figures with the record; write it in a run of your own"). The Makefile was mended in commit
8dce0cd, and the two whole runs below were made on that build with ``--record`` (now ``make
signoff-record``), which wrote runs/signoff.csv (commit 7e59aee). The release run of
runs/release_1_0.rst then compares its figures with that record.

Verdicts
--------

::

    SIGNOFF PASS rxlane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxfab: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lane took 18 minutes and the top 39, one after the other with ``-j 8``.

Figures
-------

=====================================  ===========================  ===========================
Figure                                 Lane                         Top
=====================================  ===========================  ===========================
Setup, worst (every mode, SS)          +27.7 ps (output, mbist)     +76.1 ps (scan link, func)
Hold, worst (every mode, FF)           +7.9 ps (scan link)          +10.0 ps (scan link)
Static drop, VDD / VSS                 0.396% / 0.431% (of 0.6%)    1.379% / 1.486% (of 1.8%)
Coverage, lines / branches             99.72% / 98.51%              99.67% / 98.75%
Mutants, all / control                 28 of 30 / 19 of 20          28 of 30 / 17 of 20
Placed cells                           8,898                        21,803
Die area                               3,280.5 um2 (goal 3,408.4)   40,607.6 um2
Router and DRC violations              0 / 0                        0 / 0
=====================================  ===========================  ===========================

Lines from the reports::

    rxlane slack hold/func/FF pass 0.007925 ns (at least 0), u_fifo.u_sync_read_pointer.sync_out[2]$_SDFF_PP0_/QN to u_rx.u_framer.wr_entry[122]$_DFFE_PP_/SI
    rxfab  slack setup/func/SS pass 0.076062 ns (at least 0), scan_lockup_6_27/Q to u_lane_0/scan_in[6]
    rxfab  slack hold/func/FF pass 0.009951 ns (at least 0), u_cfg_cdc.u_status_acknowledge_sync.sync_out$_DFF_P_/QN to u_cfg_cdc.cfg_armed_q$_SDFFE_PP0P_/SI
    rxfab  ir drop/VSS pass 1.4861 % (at most 1.8), 10.4 mV at clkbuf_leaf_0__04843_ (81.162, 96.12)
    rxfab  gatesim final/test=bist pass passes from seed1, seed2, seed3, ones

BIST on the final netlist
-------------------------

The top's gate simulation of the routed netlist, with all 24 register files, runs the bench's
``bist`` test from three random start states and from all ones, and passes each. That test
makes five BIST passes, two of them with a stuck read data bit in one macro. From
``gatesim/final/run.test=bist.seed1.log``::

    BIST run 2: BIST_STATUS 00000003
    BIST run 2: RUNNING to DONE seen 630.0 ns apart, 640 operations take 602.4 ns
    BIST run 2: BIST_FAILMAP 00000000
    read data bit 17 of lane 0 macro 1 stuck at 0
    BIST run 3: BIST_STATUS 00000001
    BIST run 3: BIST_FAILMAP 00000002
    read data bit 40 of lane 5 macro 2 stuck at 1
    BIST run 4: BIST_STATUS 00000001
    BIST run 4: BIST_FAILMAP 00020000
    BIST run 5: BIST_STATUS 00000003
    BIST run 5: BIST_FAILMAP 00000000
    BENCH PASS

The stuck bits are set in the register file model by the bench (runs/bench_3.rst), not by a
force into the netlist.

Against the previous runs
-------------------------

The top places 21,803 cells (32,629 in runs/rxfab_signoff_1.rst), mostly from the hold cells
of runs/rxfab_hold_1.rst, and its worst setup rose from +41.6 to +76.1 ps. The lane's worst
hold rose from +0.9 to +7.9 ps, since the lane now repairs SS and FF together. The top's
mutant draw changed with the register file's RTL: 28 of 30 and 17 of 20 are caught (29 and
15 on the old draw).
