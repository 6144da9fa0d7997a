Top hold cells by cause
=======================

The top routed in runs/rxfab_route_4.rst met hold in every mode and corner with 9,796 hold
cells, 30% of its 32,629 placed cells. The final stage now counts them by the clocks of the
registers that each cell's output reaches (``hold_cells:*`` in ``6_final.tsv``). We read the
paths behind each group, named the cause and removed it where the design allows.

Causes
------

Scan links under pclk's uncertainty (about 4,000 cells)
   The flow's SDC leaves scan_en free, so that shift paths get repair, and so it timed
   every pclk flop's scan input at pclk's functional hold uncertainty of 150 ps. The
   held configuration word alone took 2,669 cells, the status words 1,526 and the lane
   markers 359, nearly all on scan links. Outside shift a pclk flop's scan input has no
   hold relation with pclk: the equivalence checks hold scan_en at 0 and prove that no
   function reads a scan input. The constraints now say so for pclk flops outside shift,
   and the tree and route stages repair the shift mode on its own constraints, where
   every clock carries 8 ps (``REPAIR_MODES``).

Enable loops in gated banks (about 1,000 cells)
   The APB register bank was clocked by one gate and kept each register's value through
   its own write-enable mux, and the configuration and status crossings had the same
   redundant mux inside their gated banks. Each flop's Q looped to its D in a few tens of
   ps. Every configuration register, or byte under pstrb, now has its own gate with the
   write enable (49 gates), D is the next value alone, and the reset choice is made once
   per write data bit ahead of its fanout (commit fdda005).

Same-edge copies into the held words
   With the muxes gone, the held configuration word (358 bits from pclk registers) and the
   held status word (289 bits from core registers) became bare wires from their sources,
   which took 579 cells at the status word on the layout of 05:23. Both are now taken on
   the falling edge inside their start cycle, which holds the same value and gives half a
   cycle of hold (fdda005, 1513822). The 24 status bits that come straight from the lanes
   are taken on the rising edge, because a lane's status output leaves it 441 ps after the
   clock pin, which missed setup by 10.1 ps into the falling edge (5c6b447).

Lanes clocked ahead of the top (2,828 cells at core_clk)
   The lanes' registers ran 42 ps ahead of the top's at SS. Two causes: the lane's timing
   view spans the register files' read clocks, 60 ps behind the registers, so the top's
   tree balanced each lane pin on a midpoint 17 ps too late; and the tree builder itself
   left the lanes 10 to 40 ps early. The views now carry the registers' own least and
   greatest latency, and after the tree each lane's core_clk pin takes the balance buffer
   that brings its registers nearest the top's mean. One buffer moves a lane by about
   33 ps, so a lane ends within 15 ps, and late rather than early: far fewer paths run
   from the top into a lane than out of it.

APB inputs
   The APB inputs keep their locked minimum delay of 0 under pclk's 150 ps. Each input's
   delay is now one chain of delay cells behind its port buffer, ahead of its fanout,
   sized at FF (189 cells on 49 inputs), not a pad at each register it reaches.

Hold margin
   ``HOLD_MARGIN`` was 20 ps at SS from the time when only SS was repaired. The tree and
   route stages now repair SS and FF together at both levels with no margin, and the ECO
   stage, which times extracted wires, keeps 3 ps for sign-off's own extraction. Flat
   timing reads hold inside the lanes within 0.3 ps of the lane alone, so the lane needs
   no margin of its own for the top.

Results
-------

Hold cells by the clocks that they reach, from the final stage's report. The last column is
the layout of commit 9bdd668, which the release build repeats to the cell:

=========================  ===================  ==================  ==================
Reached                    route 4 (00:50)      layout of 06:30     commit 9bdd668
=========================  ===================  ==================  ==================
pclk only                  5,349                1,061               916
core_clk only              2,828                532                 484
pclk and core_clk          1,023                0                   0
ports (with pclk)          497                  337                 237
lane pins                  94                   1                   4
recovered clocks           4                    5                   4
none                       1                    35                  38
total                      9,796                1,971               1,683
=========================  ===================  ==================  ==================

On commit 9bdd668, the pclk cells are mostly the APB input chains (183 cells, most of them
on the 32 write data inputs ahead of their one register each), 140 on the shared write
data nets ahead of the lane marker registers, 124 at the read data register (paths from
the configuration registers through the read mux) and 81 at the interrupt's last-status
copy. At core_clk, 90 pad the reset select of the configuration copy and 82 the drift
windows. These are true same-edge paths, and they stay.

Flat timing (``make flat-timing``) on that layout, against route 4:

=========================================  ===================  ==================
Figure                                     route 4              commit 9bdd668
=========================================  ===================  ==================
core_clk mean at SS, top's registers       411.4 ps             336.6 ps
core_clk mean at SS, lanes' registers      369.7 ps             336.1 to 361.0 ps
Hold buffers on the bonding loop           0                    0
Loop, worst setup at SS / hold at FF       +310.4 / +83.7 ps    +280.6 / +70.1 ps
Hold at FF: lane / top / across the edge   +0.7 / +10.4 /       +8.2 / +9.1 /
                                           +14.8 ps             +23.8 ps
=========================================  ===================  ==================

Between 06:30 and commit 9bdd668 the placer's timing-driven repair was found to have put a
delay cell on a lane's ``bond_hold`` (flat timing named it), and the loop's nets are now
kept from that repair too. The ECO stage found nothing to mend on commit 9bdd668: setup
+72.1 ps at SS and hold +9.1 ps at FF in every mode.

Not done
--------

- The remaining same-edge paths above were not restructured.
- A lane's balance cannot be finer than one buffer, about 33 ps.
