Top route 6: release 1.2, spares, recovered-clock inputs and lane balance
=========================================================================

Release 1.2 rebuilds the top from its RTL with release 1.1's interrupt and the revision
ties, adds twelve spare islands, times the inputs on the recovered clocks as sign-off does,
and balances the lanes' core clocks in finer steps. The figures are from the layout that
``make signoff`` built from a clean clone of commit 2b62890 with ``NUM_CORES=8``, over the
lane of runs/rxlane_route_5.rst, in the first release run of runs/release_1_2.rst. The flow of
that commit is the flow of commit 78056ac. Release 1.0's figures are from the release run of
commit 2ed0f7f. The earlier builds named below were incremental builds in the working
folder.

.. image:: rxfab_spares.png
   :alt: routed top with its spare cells in red and the revision ties in cyan

The picture (``make runs/rxfab_spares.png``) marks the spares and their ties in red and the
eight revision ties in cyan.

Spares and revision ties
------------------------

=================  =====  ===================================================
Island             Cells  Place
=================  =====  ===================================================
lane_0 .. lane_7   20     over each lane's north edge, at its middle
regs_west          40     middle of the west half of u_regs and u_cfg_cdc
regs_east          40     middle of the east half of u_regs and u_cfg_cdc
bond_0, bond_1     19     middle of each port's bonding controller
revision           8      one beside each revision tie
=================  =====  ===================================================

Each island cell has a TIELO of its own for its inputs, so the top holds 540 cells named
``spare_*``. The place stage's table (``reports/3_place_spares.tsv``) matches the plan in
every island and kind. The floorplan counts 38.7 um2 of spares and ties in the band, whose
height stays 17.39 um, so the die stays 370.44 x 109.62 um. Each revision tie is moved to the
middle of the read logic that it feeds, which the synthesis keeps as one named net a bit
(``u_regs.revision[B]``), with its spare of the other value next to it.

Inputs on the recovered clocks
------------------------------

At the top a recovered clock reaches no edge-triggered register, only the scan lockup
latches. In the router's session the SDC helper then fell back to the ideal edge, about 400
ps ahead of the lanes at SS, so releases 1.0 and 1.1 marked the 320 PHY data inputs, the 8
electrical-idle inputs and the scan inputs of chains 0 to 5 and 8 to 13 do-not-touch at the
tree stage, where repair would have padded every one. Sign-off's session takes the latch
nearest the clock's mean arrival as the reference. The top's constraints now make the same
choice where the helper finds no register, so no stage marks those inputs.

``make input-timing`` times every input with an input delay on a recovered clock (320 PHY
data and 12 scan inputs; the electrical-idle inputs are asynchronous and bounded by
``set_max_delay`` alone) once in the router's timer and once in OpenSTA, where the helper
takes its sign-off branch, both on the final netlist and extraction::

    session    inputs   flow worst ps   sign-off worst ps   largest difference ps   at
    func_SS    332      630.375         630.330             0.258                   phy_rxdata_0[39]
    func_FF    332      35.044          35.145              0.339                   phy_rxdata_7[39]
    shift_SS   332      4630.375        4630.331            0.257                   phy_rxdata_0[39]
    shift_FF   332      35.044          35.145              0.339                   phy_rxdata_7[39]
    INPUT TIMING PASS: limit 1.0 ps between the sessions

The same check on release 1.0's final files gave a largest difference of 0.674 ps with the
new constraints, and with the router's session reading them as before the tree
(``make test-input-timing``) the flow's worst hold was -140.9 ps against sign-off's +40.3 ps,
which the check fails.

The first build of this layout repaired those inputs at the tree stage, and its 320 delay
cells went into the band, 80 um north of the lanes, since no rows lie beside or over the
lanes and the PHY strip is fenced. Each PHY net then ran over its lane on M7 and back, and
detailed routing ended with 5 markers (shorts on M7, more nets than tracks at x = 72 and 118
um). Repair cells between a PHY input buffer and its lane pin now join the strip's fence (274
at the tree stage of this layout), and routing ends with no marker.

Lane clock balance
------------------

The tree builder leaves each lane's registers (the pin's arrival plus the view's 162.9 ps of
insertion delay) up to 16 ps ahead of the top registers' mean. One buffer in front of the pin
adds 28 to 43 ps with its size, and a tap one level up takes 46 to 57 ps off. Each lane off
by more than 5 ps now gets the best chain of none, one or two buffers (BUFx6f, BUFx3, BUFx2)
fed from its own net or the one above::

    clock tree: lane 3 core registers -12.3 ps from the top's mean of 372.9 ps, +1.8 ps after balance
    clock tree: lane 4 core registers -12.2 ps from the top's mean of 372.9 ps, -0.4 ps after balance
    clock tree: lane 7 core registers -15.8 ps from the top's mean of 372.9 ps, +1.0 ps after balance

Two earlier versions of the stage, in incremental builds, did not reach 10 ps. A greedy
choice of whole cells and sizes left lanes at +14.0 ps, and a first chain search built its
two-buffer chains with the first buffer cut off, which left lanes 4 and 5 at -12.1 and
-13.1 ps.

The routed figures, from the final stage's report at SS (lane registers against the top
registers' mean):

=============================  ==========================  ==========================
Figure                         Release 1.0                 Release 1.2
=============================  ==========================  ==========================
top registers' mean            336.2 ps                    359.4 ps
lanes' registers               321.8 to 353.4 ps           355.7 to 368.1 ps
against the mean               -14.4 to +17.2 ps           -3.7 to +8.7 ps
skew between the lanes         31.6 ps                     12.4 ps
balance cells                  2 buffers                   13 buffers, 7 taps moved up
=============================  ==========================  ==========================

Flat timing (``make flat-timing``, SS func, on the same layout) reads the lanes later than
the stage's aim::

    SS func  core_clk arrival 345.4 to 407.9 ps (mean 366.7); lane means 368.1 to 384.7, spread 16.62 ps against 30

The top's own registers average 359.8 ps there, so the lanes sit 8.3 to 24.9 ps late, against
-0.4 to +24.5 ps in 1.0 (runs/release_1_1.rst), with a spread of 16.6 ps against 24.9 ps.
The stage aims with the pin's arrival, estimated at placement, plus the view's insertion
delay (the midpoint of its clock-tree paths). In flat timing the routed lanes' registers lie
11 to 20 ps later than that figure, by a different amount in each lane, while the top's mean
agrees within 0.4 ps. The 10 ps aim is therefore met by the stage's own measure and not in
flat timing. A target calibrated on the flat offset was not built.

Hold cells
----------

``make hold-between`` counts the hold cells between the levels on the final databases:

==========================  ===========  ===========
Hold cells                  Release 1.0  Release 1.2
==========================  ===========  ===========
top to lane                 0            0
lane to top                 10           11
input port to lane          4            291
elsewhere                   1,669        1,654
total                       1,683        1,956
==========================  ===========  ===========

By the registers that they reach, from the final stage's report:

=================  ===========  ===========
Sinks              Release 1.0  Release 1.2
=================  ===========  ===========
core_clk           484          214
pclk               916          1,117
output ports       223          284
pclk and ports     14           3
lane pins          4            291
rx_clk             4            5
none               38           42
=================  ===========  ===========

The 291 cells on the PHY inputs are what repair put on them once they are timed from the
latches, as sign-off times them. 1.0's flow never repaired them after the tree. Between the
top's registers and the lanes the count stays as it was (0 and 11 against 0 and 10), and the
rest of the top needs 15 fewer. Core paths took 270 fewer cells, and pclk and output port
paths 201 and 61 more. That shift was not traced to a cause; the top's RTL and synthesis
changed with 1.1's interrupt.

An incremental build in the working folder had synthesized the top over an earlier lane
view, from the lane's first build with the core island in the middle of the band. That top
(13,858 cells against 14,164) ended with 2,310 hold cells, 390 of them on output ports and
1,206 on pclk paths, and its record run passed sign-off with +62.3 ps of setup and +9.3 ps of
hold. The release run's record check then failed on the cell count, and the synthesis now
follows the lane's view (commit de16e16).

Timing
------

===================================  =============  =============
Figure                               Release 1.0    Release 1.2
===================================  =============  =============
flow, final stage, setup and hold    +72.1, +9.1    +66.8, +8.8
sign-off, worst setup and hold       +76.1, +10.0   +71.6, +8.8
===================================  =============  =============

The sign-off figures are from the release runs of runs/release_1_2.rst.

Not checked
-----------

- The input-timing comparison uses OpenSTA with the same constraints, in which the helper
  takes sign-off's branch, and not sign-off's own session.
- The cause of the shift of hold cells from core paths to pclk and output port paths was not
  traced.
- The lanes' balance against flat timing, which reads them 8.3 to 24.9 ps late.
