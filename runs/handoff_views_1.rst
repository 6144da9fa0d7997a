Hand-off views, first build
===========================

We built the hand-off views of both levels with ``make views LAYOUT_BUILD=build/views_dev
NUM_CORES=2`` and read them back with ``make check-views``, with the view rules and stage
scripts of commit b94d34b and the checks of commit 2e393cb. The layouts are copies of the default build taken on
21 December (lane final stage 20 December 23:00, top final stage 21 December 00:50), whose
stage stamps matched the flow files of commit 93811f0. A stamp hashes its inputs' paths as
well, and these name the build folder, so we wrote the copied stamps again from the same
content and kept their times. The layouts predate the ECO stage, so the build was run with
make's ``-o`` on every stage stamp and on ``5_eco.odb``. No layout stage ran.

Results
-------

``make views`` took 12 min 55 s from an empty hand-off folder, with both GDS merges and the
lane's three views remade, on a machine shared with other runs (load about 7):

=====================================  =============  ==============================
Session                                Time           Tool
=====================================  =============  ==============================
lane GDS merge                         about 6 s      KLayout
lane views, SS, TT and FF              about 12 s     router, one session a corner
lane SDC, func, shift and mbist        30 to 45 s     openroad, one session a mode
top GDS merge                          about 40 s     KLayout
top views, SS, TT and FF               about 37 s     router, one session a corner
top SDC, func, shift and mbist         2.5 to 3 min   openroad, one session a mode
=====================================  =============  ==============================

.. list-table::
   :header-rows: 1

   * - View
     - rxlane
     - rxfab
   * - GDS
     - 13,233,930 B
     - 49,957,952 B
   * - netlist, with supplies
     - 1,626,561 B, 2,182,551 B
     - 5,019,671 B, 6,816,599 B
   * - SPEF (one RC corner)
     - 6,682,895 B
     - 20,282,600 B
   * - LEF
     - 31,227 B
     - 126,969 B
   * - Liberty SS, TT, FF
     - 474,784 B, 477,214 B, 469,259 B
     - 2,020,275 B, 1,966,672 B, 1,982,620 B
   * - SDC func, shift, mbist
     - 123,210 B, 127,529 B, 144,034 B
     - 438,951 B, 436,052 B, 438,951 B

``make check-views`` of commit b94d34b ended with ``check_views: 88 passed, 0 failed`` in
5 min 4 s, with the same lines as a first check of the same views before the rules were
committed. Commit 2e393cb adds the comparison of each resolved SDC at SS with the committed
SDC's report, and ended with ``check_views: 94 passed, 0 failed`` in 4 min 28 s. Every
path group's worst slack (5 at the lane, 21 at the top, setup and hold) was the same to
0.00 ps in all three modes.
The worst slacks that the check printed, from the hand-off SDC in sta on the netlist and
SPEF, are a read-back figure and not a sign-off:

=====================  ==================  ==================
Level, corner, mode    rxlane setup/hold   rxfab setup/hold
=====================  ==================  ==================
SS func                +21.83 / +12.88 ps  +33.62 / +21.25 ps
SS shift               +251.82 / +58.18    +79.33 / +26.05
SS mbist               +19.78 / +12.88     +33.62 / +21.25
TT func                +54.22 / +4.85      +217.79 / +16.28
FF func                +71.89 / +0.70      +278.11 / +8.63
=====================  ==================  ==================

Some lines of the check::

    PASS gds_block_instances/rxfab: 8 instances of rxlane (expected 8), 8 inside the die, 0 overlapping
    PASS power_netlist/rxfab: supply ports {'VDD': 'inout', 'VSS': 'inout'}, 66711 instances, 0 without VDD and VSS
    PASS spef/rxfab/SS/func: 0 loaded drivers without parasitics, 8 open outputs
    PASS pins_lef/rxfab: 746 pins in rxfab_ports.txt and rxfab_lef_pins.txt
    PASS resolved/rxfab/SS/shift: 21 path groups against the committed SDC, largest difference 0.00 ps

``make test-check-views`` of commit b94d34b ran the check on a copy of the folder with
``rxfab_fast.lib`` and ``rxlane.spef`` cut in half, ``rxlane.gds`` cut to 4 KB and
``rxfab_mbist.sdc`` removed. It ended with ``check_views: 72 passed, 12 failed`` in 4 min
11 s, each bad view among the failures, and the case passed. In commit 2e393cb the case cuts
``rxfab.spef`` instead and strips the reference pins from ``rxlane_func.sdc``; it ended
with ``check_views: 74 passed, 16 failed`` in 4 min 20 s, with the stripped SDC 226.13 ps
off the committed one and the lane's untouched shift SDC passing::

    FAIL resolved/rxlane/SS/func: 5 path groups against the committed SDC, largest difference 226.13 ps
    FAIL files/rxfab: missing or empty: rxfab_mbist.sdc
    check_views: 74 passed, 16 failed
    check_views case: failed as it must

Hold at the PHY pins
--------------------

The first hand-off SDC was written by the router. In it the input delays of
``phy_rxdata_i`` had no reference pin, and the read-back showed them 256 to 270 ps short of
hold at every lane in every mode. The router's copy of the port-budget helper counts only
edge-triggered registers, and at the top a recovered clock reaches only lockup latches
besides the lanes, so the budget counted from the clock pin while the lane's view holds the
data about 300 ps after it. Read in openroad, as sign-off reads it, the helper takes a
lockup latch's clock pin (``scan_lockup_0_3/CLK`` for ``rx_clk_0``) as reference. The SDC
is now written from openroad, and shift hold at SS went from -270.32 to +26.05 ps. The
layout flow's own final hold report still shows the -270 ps, which sign-off does not.

Lost vias in a copied folder
----------------------------

The KLayout layer file of a level names the LEF files by paths relative to its own folder.
The copied file pointed one level too high, so the first top GDS of this folder had no
technology LEF: 265,897 ``Invalid via name`` warnings and 40,916,256 B against 49,957,952 B.
We removed both layer files so that make wrote them again. The GDS check now requires via
cells on every cut layer up to the level's top metal.

Other findings
--------------

- A simulation of the BIST sequencer alone, outside the bench and not committed, counted 649
  core cycles from ``RUNNING`` to ``DONE`` and 640 operations, as the RTL gives. The bench
  run ``bist`` (seed 1, commit 93811f0) logs 630.0 ns between the status reads that first
  see ``RUNNING`` and ``DONE``.
- The lane's typical view in the default build dated from 20 December 20:02, before its
  final stage at 23:00. Rebuilt from the final database it has the same pins and arc types
  but 7,376 different lines. The slow and fast views and the LEF rebuilt byte for byte.
- The top LEF and the lane LEF have no recipe of their own, so make did not see the new top
  LEF after a slow view session. The top LEF now has an empty recipe, and each hand-off LEF
  copy follows the slow view as well.

Not run
-------

- No sign-off run on the hand-off views, no LVS of the merged GDS (the flow's ``make lvs``
  fails as installed) and no DRC of it.
- The Liberty views were not compared against flat timing of the top with its lanes.
- The SDC reference pins were picked at SS only.
- The default build's hand-off folder was not rebuilt, since that folder is being rebuilt
  with the ECO stage. Its content dates from 20 December 20:05.
