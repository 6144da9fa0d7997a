Top sign-off and own checks
===========================

The top's first whole run was on commit f9e356f, with ``signoff run signoff/rxfab.toml -j 8 --record``
(about 52 minutes on 8 cores, beside a CI dry run on 4), after the lane's PASS on the same
lane GDS (runs/rxlane_signoff_2.rst). The verdict was ``SIGNOFF FAIL rxfab: 28 passed;
failed: gatesim``.

Gate simulation
---------------

Every run failed on the synthesized and the final netlist from the three random starts, and
passed from all ones::

    [2.0 ns] %Error: rxlane_fifo.sv:236: Assertion failed in rxfab_tb.dut.u_u_lane_5.u_fifo.write_step

At the top, a lane runs as its RTL, assertions included. The bench dropped the resets at
time zero, which Verilator does not take as an edge, so the lanes' reset synchronisers held
their random start values until the first recovered clock edge, and the Gray step assertion
compared two random pointers on that edge. The lane's own gate simulation runs its netlist,
which has no assertions, so it passed. The bench now drops the resets 10 ps after time zero,
ahead of every clock edge (commit a17a13c). Rerun alone on that commit,
``signoff run signoff/rxfab.toml --only bench,gatesim`` passes 24 of 24 gate simulation items
and 24 of 24 bench items, and the lane's bench and gate simulation pass as well. The first
rerun still failed the BIST run, whose reset sequence is its own; it got the same delay.

Second whole run
----------------

On commit a17a13c the whole run (``signoff run signoff/rxfab.toml -j 12 --record``, 35 minutes
alone on the machine) ends in ``SIGNOFF PASS rxfab: 29 passed; not applicable: frozen,
antenna, rebuilt, faults, record``. The layout is the same, and every figure below is the same
in both runs but the IR drop on VSS (1.4927% in the first, 1.4924% in the second)::

    PASS  gatesim      24 of 24 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS rxfab: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the whole runs
-------------------------

=====================================  ==============================================
Check                                  Figure
=====================================  ==============================================
slack, 63 items                        +41.6 ps setup (scan_in[1] to a lane), +7.8 ps
                                       hold, every mode at SS, TT and FF
clocks                                 core_clk port skew 3.9 ps at SS (limit 47.1 ps),
                                       clock slew 33.1 ps at TT (limit 60 ps)
ir, VDD / VSS                          1.38% / 1.49% (limit 1.8%)
power, workload                        37.16 mW, of which 31.68 mW the lanes as blocks
coverage, lines / branches             99.1% / 97.4%
mutants                                29 of 30, 15 of 20 (bars 26 and 14)
goals                                  core_cycles_per_block 7.0103 (at most 7.05),
                                       idle SRAM duty 0% (under 1%)
drc                                    pass; 258 rules on 92 of 456 windows, 48,855
                                       markers in 15 rules that stock blocks break too
levels                                 the lane's own run says PASS
=====================================  ==============================================

Own checks on the same layouts
------------------------------

=====================================  ==============================================  =====
Check                                  Figure                                          State
=====================================  ==============================================  =====
``make flat-timing``                   setup at SS, worst by class: lane +125.5 ps,    pass
                                       top +79.8 ps, edge +33.6 ps; hold at FF: lane
                                       +0.7 ps, top +10.4 ps, edge +14.8 ps; no miss
                                       in any mode
bonding loop (32 lane pairs)           +310.4 ps setup at SS, +83.7 ps hold at FF, no  pass
                                       hold buffer on the loop
core_clk between the lanes             8.1 ps at SS, 6.2 ps at TT (limit 30 ps)        pass
``make ir-map``, lane                  0.303% VDD, 0.288% VSS (limit 0.6%)             pass
``make ir-map``, top                   1.276% VDD, 1.373% VSS (limit 1.8%); bumps to   pass
                                       lane cells 1.253% and 1.428% (limit 2.4%)
``make scan-shift``                    24 chains of 24 shift through, no X             pass
``make power-ratios``                  idle 7.42%, partial 29.68% at most (limits 15%  pass
                                       and 30%)
``make gating-share``                  96.76% of flops behind clock gates (90%)        pass
``make vt-share``                      0.00% SLVT (limit 25%)                          pass
``make four-state``                    no control output unknown after reset           pass
=====================================  ==============================================  =====

Flat timing also reads the lane alone at SS with the flow's own extraction, where one lane
output (``mk_flag``, against its 120 ps budget) misses by 0.95 ps; sign-off's extraction gives
the same path +23.4 ps. The partial power ratio counts the two active lanes at their full-load
power, because the lane's power check refuses the partial run, whose recovered clock is slower
than the signed-off one, so it is an upper bound.

Still estimated or unchecked:

- The register file has a typical view only, so its paths and power are estimates.
- The drc deck ran on 92 of the die's 456 windows.
- The top's power counts each lane at its standard cells' 2.16 mW plus three register files
  at 0.6 mW, by ``power.macro_mw``; the lane's own run counts the stand-in view's power.
