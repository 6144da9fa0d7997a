Top placement on the first netlists
===================================

The top netlist (17,929 cells with the eight lane instances, 4,942 registers) was
placed with ``make place-rxfab`` over the lane's placed views: its abstract LEF (M1 to
M6 closed, supply pins on M6) and a Liberty model written at SS from the placed lane
with ideal clocks. Paths through the lanes are therefore estimates.

The die follows from the lane outline: eight lanes of 40.50 x 81.00 um, channels of
4.00 um within a port and 9.99 um between the ports, 6 um side strips, the 10 um PHY
strip under the lanes and a band of 20.82 um that holds the top's own cells (2,606 um2
and 461 um2 of scan growth) at 40%::

    floorplan: die 370.44 x 113.40 um, band 20.82 um
    floorplan: 336 PHY input buffers

Two choices were in the flow from this first run on. The lane's bonding pins (mk_flag,
lvl_low, lvl_high, ofl_warn, rd_short, rd_err, rd_slot, bond_hold, bond_flush, sk_add,
sk_drop) sit in 6 um at the middle of its north edge, so the port's controller sees the
same wire to each lane. An exclusive region over the PHY strip keeps it for the input
buffers, so that no band cell is placed under the lanes and routed back over them on M7.

Results
-------

===============  ========  ========  =========  ==========  ==========
clock            WNS (ps)  TNS (ps)  hold (ps)  WNS w/o SI  TNS w/o SI
===============  ========  ========  =========  ==========  ==========
core_clk         -54.0     -643.5    5.4        54.5        0.0
pclk             -192.4    -1515.3   -122.9     1072.8      0.0
rx_clk_0 .. _7   611.0     0.0       39.2       611.0       0.0
===============  ========  ========  =========  ==========  ==========

Every failing setup endpoint is a scan input. In the flow mode scan_en is free, so the
shift paths are timed at functional periods, and where a chain passes from a lane's
rx_clk segment through its lockup latch into the top's core_clk or pclk flops the path
is timed between unrelated clocks::

    g_port[1].u_drift.g_window[0].entry_q[7][33]$_DFFE_PP_/SI (SDFHx2_ASAP7_75t_L) 15010.93 15064.94  -54.00 (VIOLATED)
    u_regs.access_q$_DFF_P_/SI (SDFHx1_ASAP7_75t_R) 424823.78 425016.19 -192.41 (VIOLATED)

These crossings are legal in shift, where every clock runs at 100 MHz, and they need a
constraint that times scan inputs against their own clock only. The pclk hold figure is
with ideal clocks against its 150 ps uncertainty and is for the clock tree stage.

The bonding loop meets with 328.5 ps over the lanes' views. Its worst path runs from
lane 4's lvl_low through the port 1 controller to lane 7's rd_slot:

====================================  ========  ========
leg                                   delay     budget
====================================  ========  ========
lane flag register to pin (view)      99.0      120
top, pin to pins                      344.9     420
pin to register with setup (view)     140.8     220
====================================  ========  ========

Global routing of the placed top finds no overflow; its tightest spot, at
(266.8, 91.2) um in the band over lane 4, is at 99% of what detailed routing can fill.

The 16 chains thread segment j of the four lanes of a port, nearest lane to the scan
pins first, then the top's own flops, for 909 to 915 flops a chain, with four or five
DLLx1 lockup latches each. The floorplan check passed all 16 of its rules on the top,
and the early sign-off run on the placed DEF, over the lane's slow, typical and fast
views, passed its lock, placement (taps), exceptions, constrained and sdc checks.

Not done here: the chain order by falling clock latency (after the clock tree), flat
timing across the levels, hold repair, and any route beyond the global estimate. The
picture (runs/rxfab_placed.png, at 0.27 um a pixel, the coarsest at which cells are
drawn) is 231 KB.
