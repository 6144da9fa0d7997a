Top clock tree and routing over the routed lane
===============================================

The top (18,356 cells and 4,942 registers after synthesis, the lane as a black box) was
placed again over the routed lane's views: its abstract LEF and the Liberty model
written at SS from the extracted lane, each corner in a session of its own and from
the SDC without driving cells. ``make route-rxfab`` then built the trees, routed on M2
to M7 and filled, and ``make gds-rxfab`` merged the eight lane GDS cells into the top.

Scan links across clocks
------------------------

At placement every failing setup end of the top was a scan input behind a lockup latch,
timed between unrelated clocks at functional periods::

    g_port[1].u_drift.g_window[0].entry_q[7][33]$_DFFE_PP_/SI (SDFHx2_ASAP7_75t_L) 15010.93 15064.94  -54.00 (VIOLATED)
    u_regs.access_q$_DFF_P_/SI (SDFHx1_ASAP7_75t_R) 424823.78 425016.19 -192.41 (VIOLATED)

A chain changes clock only at a lockup latch on the source's clock, and such a link
shifts only in scan shift, where the tester runs every clock at 100 MHz. Outside the
shift mode the constraints now find each latch, the clock of its pin and the clocks of
the chain elements behind it, and bound each cross-clock link by half the shift period
with no hold relation. In the shift mode the links are timed in full.

Clock tree
----------

The core tree takes each lane's core_clk pin as a sink with the insertion delay of the
lane's slow view (207.6 ps), so the top's registers are balanced with the lanes'. The
lane latencies in the table are the top's arrival at the lane pin plus that insertion
delay.

Three faults showed up in the first tree and are fixed in the flow:

* The scan ports were set with -add_delay, so the second reading of the SDC after the
  tree left both the ideal and the tree-based delay on them. scan_out[0] failed by
  271 ps and hold repair padded scan_in against the ideal edge. The first clock of each
  scan port now replaces the earlier delays.
* The detailed router found no access to any of the 688 lane pins, because the lanes
  sat half an M3 track off the grid (at x = 6.210 um). Lane origins and channels now
  snap to 0.108 um, whole sites and M3 tracks, which makes the channel between the
  ports 9.936 um.
* The recovered clocks reach no edge-triggered register of the top's own, only the
  lockup latches, and the router's copy of the arrival helper leaves the PHY inputs at
  the ideal edge, about 330 ps ahead of the lanes' registers. Hold repair then padded
  all 336 PHY inputs. Sign-off counts the latches, which the tree balances with the
  lanes, so the flow keeps the PHY input nets from hold repair. The flow's own report
  therefore shows rx_clk hold at -276 ps, which is not the sign-off figure.

Results
-------

Figures at SS with extracted parasitics after routing, from the flow's reports. The
top's core_clk latency spread includes the lockup latches on the lanes' core pins; the
top's own flip-flops lie within about 40 ps of the mean. The second routed run is the
same flow on the next top netlist (18,364 cells), with the HB delay cells open to hold
repair.

===============================  ==========  ==========  ==========
                                 placed      routed      routed,
                                                         HB cells
===============================  ==========  ==========  ==========
core_clk WNS (ps)                115.9       55.6        110.2
pclk WNS (ps)                    1009.1      568.9       870.3
rx_clk_0 .. 7 WNS (ps)           529.8       724.4       723.4
core_clk hold (ps)               39.0        30.7        22.9
pclk hold (ps)                   -97.8       18.0        19.4
bonding loop slack (ps)          327.1       193.2       219.2
lane core latency (ps)           ideal       360.5 ..    375.8 ..
                                             371.1       380.8
skew between lane core trees     ideal       10.6 ps     5.0 ps
pclk latency (ps)                ideal       171.4 ..    169.4 ..
                                             175.1       173.9
hold buffers (tree, route)       n/a         4682, 1211  2506, 1515
global route overflow            0           0           0
router markers                   n/a         0           0
===============================  ==========  ==========  ==========

At placement the bonding loop's legs were 61.8, 352.0 and 172.3 ps against budgets of
120, 420 and 220 ps (the lane legs through the lane's views). After the tree the
flow's split of the slack into legs counts the clock trees into the first and third
leg and is not used; the loop's slack is the figure.

In the first routed run hold repair took 4,682 buffers after the tree, hit its cap of
20% there, and added 1,211 after global routing. Nearly all of them sit on pclk paths
of the register file and the configuration transfer (u_cfg_cdc.cfg_held_q,
status_words, u_regs), which the specification's hold uncertainty of 150 ps on pclk
asks for. With the HB delay cells, which the platform's pattern bars, open to hold
repair at the top, the count fell to 4,021 and the cap was not reached. The global
route wire length is 224,675 um.

The floorplan check passed every rule on both placed levels, with the channels at
4.00 um in a port and 9.94 um between the ports. On the lane's final DEF its chain
rules passed after the reorder. On the top's final DEF the check could not run,
because it names the lanes by the rx_clk port on their pin, which the tree now
buffers.

Not checked here: flat timing across the levels, the hold of the PHY inputs as
sign-off sees it (see rxfab_signoff_1 in runs.csv once run), and drc of the top GDS.
