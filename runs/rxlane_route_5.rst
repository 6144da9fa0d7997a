Lane route 5: spare islands of release 1.2
==========================================

Release 1.2 gives the lane two islands of spare cells for metal-only changes. The figures
are from the layout that make builds at commit 78056ac with ``NUM_CORES=8``, against
release 1.0's lane as rebuilt by the release run of commit 2ed0f7f. The release runs of
runs/release_1_2.rst rebuilt the same final DEF and netlist. The lane's RTL is that of 1.0.

.. image:: rxlane_spares.png
   :alt: routed lane with its spare cells marked in red

The picture (``make runs/rxlane_spares.png``) marks each spare and its tie cell in red. The
rx island sits at the middle of the aligner and gearbox, the core island over the east end
of the macro row.

Spares
------

The place stage makes the islands after the scan stitch and the last global placement, and
the legalizer then fits them into free sites. Each spare has a TIELO of its own for its
inputs (29 of the 31 spares of an island have inputs). The stage's table
(``reports/3_place_spares.tsv``) and the floorplan check count them against the plan.

=========  ===  ===  =====  ====  ====  ===  =====  =====  ====  ===  ===  ===  ===  ===  =====  =====
Island     inv  buf  nand2  nor2  and2  or2  aoi22  oai22  xor2  sdf  hb1  hb2  hb3  hb4  tiehi  tielo
=========  ===  ===  =====  ====  ====  ===  =====  =====  ====  ===  ===  ===  ===  ===  =====  =====
rx         3    2    1      1     5     5    1      1      1     1    4    1    2    1    1      1
core       3    2    1      1     5     5    1      1      1     1    4    1    2    1    1      1
=========  ===  ===  =====  ====  ====  ===  =====  =====  ====  ===  ===  ===  ===  ===  =====  =====

The floorplan counts the 8.2 um2 of spares and ties in the core that it sizes at 48%::

    floorplan: cells 1013.0 um2, scan growth 108.5 um2 (1200 flops), spares 8.2 um2, macros 306.4 um2
    floorplan: die 40.500 x 81.000 um, core 3022.7 um2, utilization 47.5%

The die stays 40.50 x 81.00 um (3,280.5 um2, within the specification's 3,408.4 um2).

Core island and the clock tree
------------------------------

The first build put the core island over the middle of the macro row, in the band that
holds the bonding registers. The legalizer pushed those registers aside, and the tree
builder made 40 core clock buffers in 6 levels where 1.0 had 31 in 5. The lane's core
registers came 49 ps later after the tree (236.5 against 187.2 ps), and the top, which
balances its registers with the lanes' view, followed them: its core mean after the tree
rose from 366 to 453 ps, and its routed hold cells on core_clk paths numbered 949, against
380 over the lane with the island finally chosen (the same top netlist in both builds).
The band is empty over the east end of the row (no cell between x = 35 and 40 um above the
macros), so the island moved there. The tree then came out with 34 buffers in 5 levels.

====================================  =============  ===============  =============
Figure                                Release 1.0    Middle island    East island
====================================  =============  ===============  =============
core clock buffers, levels            31, 5          40, 6            34, 5
core mean latency after the tree      187.2 ps       236.5 ps         209.1 ps
core mean latency, routed             180.5 ps       226.1 ps         199.5 ps
core skew, routed                     16.2 ps        8.9 ps           16.4 ps
setup at SS after the ECO stage       +10.1 ps       +13.5 ps         +4.7 ps
hold at FF after the ECO stage        +8.2 ps        +8.4 ps          +9.5 ps
hold cells                            215            200              201
====================================  =============  ===============  =============

The core registers still arrive 19 ps later than in 1.0, so the lane's view carries an
insertion delay of 162.9 ps against 159.2 ps. Setup at the ECO stage is 5.4 ps below 1.0's.
Sign-off's timing of this layout (``signoff run signoff/rxlane.toml --only`` with the layout,
logic and timing checks, 19 passed) read::

    figures: ... cell_area_um2=1221.8 ... setup_slack_ns=0.020409 hold_slack_ns=0.009477

against +27.7 and +7.9 ps for 1.0. The whole sign-off of this layout is in runs/release_1_2.rst.

Hold cells by cause
-------------------

=============================  ===========  ===========
Sinks of the hold cell         Release 1.0  Release 1.2
=============================  ===========  ===========
rx_clk registers               178          156
core_clk registers             26           35
lane pins (block)              8            8
lane pins and core_clk         3            2
total                          215          201
=============================  ===========  ===========

Not checked
-----------

- Only two places of the core island were built: the middle and the east end of the band.
- The spare flops are not on a scan chain and have no clock. A change that uses one must
  give it both, as the integration notes say.
