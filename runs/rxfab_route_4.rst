Top hold at every corner, top IR drop and the bonding loop
==========================================================

The third top build met setup in every mode but missed hold at TT and FF on pclk paths, its
drop was 4.63% on VDD and 6.40% on VSS against 1.8%, and the lanes held 16 hold buffers on
the bonding loop. Each is fixed below. The layouts were rebuilt with ``make route-rxfab``,
which also rebuilds the lane and its views when their inputs change.

Hold at TT and FF
-----------------

pclk carries 150 ps of hold uncertainty. The flow repaired hold at SS with a 20 ps margin,
which at FF left the register file and configuration transfer paths short::

    before: -76.6 ps at FF on 2,296 ends, -42.2 ps at TT; output hold -41.6 ps on 42 ends

The top now loads SS and FF together (``HOLD_CORNERS``), with the lane's fast view beside its
slow one, and repairs hold at both. Timing reports read the clock latencies at SS. The
repair takes about 10,650 delay cells (HB1 to HB4) on the layout of 22:30, a third of the
top's placed logic. On the final layout 9,796 hold cells remain: 5,350 end only at pclk
registers, 1,023 at pclk and core_clk registers, 2,828 only at core_clk registers and the
rest at the lanes' pins and the ports. A falling-edge launch of the APB write data would
remove many of the pclk ones, and is not made.

Bonding loop
------------

Flat timing (``make flat-timing``) found 19 hold buffers on the loop: two in each lane, on the
``rd_slot`` and ``bond_hold`` paths to ``rd_en``, and three at the top on lane flag nets, put
there for the top's own flag registers. Two changes remove them:

- The lane's bonding inputs count 40 ps of minimum input delay. Flat timing at FF finds 73 ps
  outside the lane on the shortest loop path (a flag register's leg to its pin, 42 ps, and the
  bonding logic, 31 ps).
- The top keeps the loop's 56 nets from repair, so a hold miss at a register that the flags
  also feed is mended on that register's own branch.

IR drop
-------

The top counted each lane with the lane's own run, 16.9 mW, of which 14.7 mW is the register
files' stand-in view (its clock pins draw 1.345 pJ on every edge whatever the enables do). The
specification counts a register file at 0.6 mW at full access, so the top now gives each lane
its standard cells' 2.16 mW plus three times 0.6 mW (``power.macro_mw``). Each bump also feeds
its M9 strap along a 16 um pad, at five points 3 um apart, not at one point.

The lane's grid adds M5 straps at 1.08 um over each register file (six pairs where the core
pitch gave one or two) and ends the core straps at the macro's edge.

Results
-------

=======================================  ============================  ============================
Figure                                   before                        after
=======================================  ============================  ============================
Top hold, worst, every mode and corner   -76.6 ps (FF), 2,296 ends     +7.5 ps, sign-off ``slack``
Top setup, worst                         met                           +40.2 ps, sign-off ``slack``
Top drop, VDD / VSS                      4.63% / 6.40%                 1.50% / 1.54%, sign-off ``ir``
Hold buffers on the bonding loop         19                            0, ``make flat-timing``
Loop, worst setup at SS / hold at FF     +232.5 ps / +109.7 ps         +264.0 ps / +90.5 ps
Lane core_clk means, spread at SS        5.4 ps                        4.2 ps
=======================================  ============================  ============================

The sign-off figures come from ``signoff run signoff/rxfab.toml --only slack,clocks,electrical``
and ``--only power,ir`` on the top of 21:36, with the lanes of 21:33. The flat figures come
from the layouts of 21:55 (before) and 22:30 (after). Between those, the lane grid and the
loop constraints changed, and the whole sign-off of both levels was run again afterwards
(runs/rxfab_signoff_1.rst).

The flat report also shows what sign-off can't: the lanes' registers are clocked about 42 ps
ahead of the top's own at SS (mean 369.7 ps against 411.4 ps on the layout of 22:30), although
the top's tree balances each lane pin with the insertion delay of the lane's slow view.
Every path across the edge still meets setup at SS (+21.6 ps) and hold at FF (+14.8 ps).
