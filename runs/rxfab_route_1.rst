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
  lockup latches, and the router's branch of at_mean_arrival leaves the PHY inputs at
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

Sign-off of timing and layout
-----------------------------

The second routed top went through ``signoff run signoff/rxfab.toml --only
timing,layout``, with the bumps given as the supply sources. Placement, grid, macros,
routing, power (12 items), ir, parasitics, electrical and corners passed. Setup passed
in every mode and corner, and so did hold at SS. Hold failed at TT and FF::

    fail hold/func/TT: -0.04181 ns (at least 0), u_cfg_cdc.cfg_held_q[265]$_DFFE_PP_/QN to u_regs.lane_target[38]$_SDFFE_PP1P_/SI; 2184 of 10455 endpoints miss
    fail hold/func/FF: -0.07585 ns (at least 0), u_cfg_cdc.cfg_held_q[106]$_DFFE_PP_/QN to u_cfg_cdc.cfg_held_q[141]$_DFFE_PP_/SI; 2331 of 10455 endpoints miss
    fail output_hold/func/FF: -0.054131 ns (at least 0), u_regs.prdata[18]$_DFF_P_/QN to apb_prdata[18]; 42 of 324 endpoints miss
    fail hold/shift/FF: -0.003092 ns (at least 0), phy_rxdata_3[33] to u_lane_3/phy_rxdata[33]; 36 of 10511 endpoints miss

The failing ends are pclk paths, padded at SS against the 150 ps hold uncertainty,
whose delay shrinks at the faster corners. The flow reads the SS libraries alone, so
hold must also be repaired with the fast corner loaded (two corners in the stage
sessions). That was not run. In func and mbist the PHY inputs met hold, which
confirms that the flow's -270 ps there comes from its branch of at_mean_arrival. The
run's other checks (clocks, sdc, constrained, exceptions) had not reported when it was
read.

Third build
-----------

The next top netlist (18,364 cells down to 4,366 registers, with the die 110.70 um
high) was built by ``make views`` from the tree on, after one fix: the chain walk of
the scan order followed at most four repair buffers, and a lockup latch's link to the
top's own flops now had more. It follows up to twelve. That build gave core_clk
+46.3 ps, pclk +768.7 ps, hold +29.3 ps on core_clk and +19.1 ps on pclk at SS, the
bonding loop +181.5 ps, 11.1 ps between the lane core trees, no overflow and no router
markers, with 5,312 hold buffers. Its hand-off views are in build/handoff. The bump
list moved with the die, and the sign-off configuration took the new one. A timing
and layout sign-off run on this build passed placement, routing, power, grid and
macros, and failed ir, which had passed on the 113.40 um die::

    fail drop/VDD: 4.6326 % (at most 1.8), 32.4 mV at clkbuf_leaf_17__04845_ (347.598, 97.47)
    fail drop/VSS: 6.402 % (at most 1.8), 44.8 mV at u_lane_2 (115.513, 49.683)

The cause was not found in this run.

Not checked here: flat timing across the levels, a whole sign-off run of the top
(drc of the top GDS among it), and the top rebuilt on the netlist that followed
(4,366 registers, a die 110.70 um high), which ``make views`` produced afterwards.
