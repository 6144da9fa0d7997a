Top route 6: release 1.2, spares, recovered-clock inputs and lane balance
=========================================================================

Release 1.2 rebuilds the top from its RTL with release 1.1's interrupt and the revision
ties, adds twelve spare islands, times the inputs on the recovered clocks as sign-off does,
and balances the lanes' core clocks in finer steps. The figures are from the layout that
make builds at commit 78056ac with ``NUM_CORES=8``, over the lane of runs/rxlane_route_5.rst.
Release 1.0's figures are from the release run of commit 2ed0f7f.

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

    session  inputs  flow worst ps  sign-off worst ps  largest difference ps  at
    func_SS  332     616.398        615.963            0.537                  phy_rxdata_2[1]
    func_FF  332     35.597         35.667             0.695                  phy_rxdata_1[5]
    shift_SS 332     4616.397       4615.963           0.537                  phy_rxdata_2[22]
    shift_FF 332     35.597         35.667             0.695                  phy_rxdata_1[5]
    INPUT TIMING PASS: limit 1.0 ps between the sessions

The same check on release 1.0's final files gave a largest difference of 0.674 ps with the
new constraints, and with the router's session reading them as before the tree
(``make test-input-timing``) the flow's worst hold was -140.9 ps against sign-off's +40.3 ps,
which the check fails.

The first build of this layout repaired those inputs at the tree stage, and its 320 delay
cells went into the band, 80 um north of the lanes, since no rows lie beside or over the
lanes and the PHY strip is fenced. Each PHY net then ran over its lane on M7 and back, and
detailed routing ended with 5 markers (shorts on M7, more nets than tracks at x = 72 and 118
um). Repair cells between a PHY input buffer and its lane pin now join the strip's fence,
291 of them in this layout, and routing ends with no marker.

Lane clock balance
------------------

The tree builder leaves each lane's registers (the pin's arrival plus the view's 162.9 ps of
insertion delay) up to 15 ps ahead of the top registers' mean. One buffer in front of the pin
adds 28 to 43 ps with its size, and a tap one level up takes 46 to 57 ps off. Each lane off
by more than 5 ps now gets the best chain of none, one or two buffers (BUFx6f, BUFx3, BUFx2)
fed from its own net or the one above::

    clock tree: lane 3 core registers -10.4 ps from the top's mean of 357.8 ps, -0.6 ps after balance
    clock tree: lane 4 core registers -12.1 ps from the top's mean of 357.8 ps, -0.8 ps after balance
    clock tree: lane 5 core registers -13.5 ps from the top's mean of 357.8 ps, -0.7 ps after balance

Two earlier versions of the stage did not reach 10 ps. A greedy choice of whole cells and
sizes left lanes at +14.0 ps, and a first chain search built its two-buffer chains with the
first buffer cut off, which left lanes 4 and 5 at -12.1 and -13.1 ps.

The routed figures, from the final stage's report at SS (lane registers against the top
registers' mean):

=============================  ==========================  ==========================
Figure                         Release 1.0                 Release 1.2
=============================  ==========================  ==========================
top registers' mean            336.2 ps                    337.9 ps
lanes' registers               321.8 to 353.4 ps           332.9 to 345.5 ps
against the mean               -14.4 to +17.2 ps           -5.0 to +7.6 ps
skew between the lanes         31.6 ps                     12.6 ps
balance cells                  2 buffers                   8 buffers, 5 taps moved up
=============================  ==========================  ==========================

Hold cells
----------

``make hold-between`` counts the hold cells between the levels on the final databases:

==========================  ===========  ===========
Hold cells                  Release 1.0  Release 1.2
==========================  ===========  ===========
top to lane                 0            0
lane to top                 10           29
input port to lane          4            291
elsewhere                   1,669        1,990
total                       1,683        2,310
==========================  ===========  ===========

By the registers that they reach, from the final stage's report:

=================  ===========  ===========
Sinks              Release 1.0  Release 1.2
=================  ===========  ===========
core_clk           484          380
pclk               916          1,206
output ports       223          390
pclk and ports     14           14
lane pins          4            291
rx_clk             4            5
none               38           24
=================  ===========  ===========

The 291 cells on the PHY inputs are what repair put on them once they are timed from the
latches, as sign-off times them. 1.0's flow never repaired them after the tree. Paths out of
the lanes took 19 more cells and core_clk paths 104 fewer. The pclk and output port paths
gained 290 and 167 cells. Their cause was not traced in this run. The top's RTL
and its synthesis changed with 1.1's interrupt, and these counts also move between layouts
of the same RTL (see runs/rxlane_route_5.rst).

Timing
------

===================================  =============  =============
Figure                               Release 1.0    Release 1.2
===================================  =============  =============
flow, final stage, setup and hold    +72.1, +9.1    +59.0, +11.3
sign-off, worst setup and hold       +76.1, +10.0   +62.3, +9.3
===================================  =============  =============

The sign-off figures are from ``signoff run signoff/rxfab.toml --only`` with the layout,
logic and timing checks on this layout (every item passed). The whole sign-off is in
runs/release_1_2.rst.

Not checked
-----------

- The input-timing comparison uses OpenSTA with the same constraints, in which the helper
  takes sign-off's branch, and not sign-off's own session.
- The cause of the added pclk and output port hold cells was not traced.
