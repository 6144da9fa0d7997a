Lane route 6: release 1.4 in regular Vt with the swap stage
===========================================================

The lane of release 1.4 has release 1.2's RTL and is built again in full layers with three
changes to the flow: synthesis maps to regular-Vt cells alone, the route and ECO stages repair
setup to a margin of 6 ps, and a swap stage after the ECO stage returns each low-Vt data-path
cell to regular Vt where its paths keep the setup guard of 20.4 ps at SS in func, shift and
mbist and the hold floor of 9.0 ps at SS and FF. The spare ties now drive nets of their own.
We compare with the baseline of release 1.3 (Power recovery 1), which measured the 1.2 lane
that 1.3 keeps.

What was run
------------

- Layout: ``make gds-rxlane views-rxlane NUM_CORES=8`` on the main line at commit c88e24a, in
  a working folder. The lane's stages and settings are the same at commit 9331d09.
- Sign-off: ``signoff run signoff/rxlane.toml --record -j 6`` on that build, a whole run.
- Flavour mix: ``scripts/vt_mix`` and ``scripts/leakage_split`` on the final DEF and on the
  sign-off run's instance power, as ``make vt-mix leakage-split`` run them.
- Not run on this layout: the own leakage run at SS 100 C on the workload (``make
  power-leakage``), which needs the top's routed netlist too; the SS figure below is the swap
  stage's own sum of the cells' Liberty leakage, a different method from the baseline's.

Rebuild in regular Vt
---------------------

A lane synthesised in regular Vt alone and built through the ECO stage read +5.9 ps of setup
at SS in the ECO stage, against +4.7 ps for release 1.2's lane in the same stage, with 175
low-Vt cells against 847 (fill included). The rebuild was therefore kept, and 1.2's routed
lane was not needed (review row I6). The margin of 6 ps in the route and ECO stages then gave
+8.4 ps in the ECO stage and 389 low-Vt cells, since timing repair takes low Vt on the paths
that it mends.

Swap stage
----------

The stage report (build/rxlane/reports/5_swap.rpt)::

    Low-Vt cells: 389 before, 115 after; swapped: 0 flops, 0 hold cells, 274 other cells.
    Kept low-Vt: clock 10, port_budget 33, spare 0, tie 0, dont_touch 0, no_twin 0; 72 more by timing.
    Setup guard 20.4 ps at SS, hold floor 9.0 ps (+3.0 ps in the stage); narrow implant runs 0 before, 0 after.
    Standard-cell leakage at SS: 17.588 uW before, 15.240 uW after.

The 33 cells kept for the port budget are core_clk registers: sign-off picks its own
reference register for the output budgets, and a swapped register moves that reference, so
the stage keeps every register of a clock whose port paths lie within 2 ps of the guard. The
stage took 0.9 minutes.

Flavour mix
-----------

=================  =================  =================
Class              1.3 (R / L cells)  1.4 (R / L cells)
=================  =================  =================
flops              1,173 / 31         1,171 / 33
clock network      94 / 9             91 / 10
hold cells         201 / 0            190 / 0
spares             120 / 0            120 / 0
logic              6,909 / 487        7,432 / 72
standard cells     8,497 / 527        9,004 / 115
=================  =================  =================

Low-Vt area fell from 6.2% to 2.3% of the standard-cell area (28.65 of 1,222.56 um2).

Leakage and power
-----------------

==========================================  ==========  ==========  ==========
Figure                                      1.3         1.4         Change
==========================================  ==========  ==========  ==========
standard-cell leakage at TT, sign-off       1.652 uW    1.272 uW    -23.0%
register files' leakage at TT, sign-off     386.7 uW    386.7 uW    0
standard-cell leakage at SS, swap stage     n/a         15.24 uW    (17.59 before the swap)
power at the workload, sign-off             15.283 mW   15.289 mW   +0.006 mW
clock power                                 0.461 mW    0.467 mW
sequential power                            0.848 mW    0.848 mW
combinational power                         0.950 mW    0.951 mW
==========================================  ==========  ==========  ==========

The leakage goal of 40% is not met. Of the 1.272 uW left at TT, 0.959 uW is regular Vt, so
even with every low-Vt cell swapped, the clock network and the kept registers included, the
lane would reach about -40% at best. The power goal (no higher than 15.283 mW) is missed by
0.006 mW, from the clock tree of the new build (+5.6 uW of clock power), and sign-off's goals
check fails on it.

Timing
------

Sign-off's worst slack by mode and corner, in ps:

=========  =======================  =======================
Mode       1.3 setup SS / hold FF   1.4 setup SS / hold FF
=========  =======================  =======================
func       +24.6 / +9.5             +22.4 / +9.8
shift      +188.0 / +9.5            +192.6 / +9.8
mbist      +20.4 / +9.5             +25.8 / +9.8
=========  =======================  =======================

The worst setup is now a func path (``cfg_target[3]`` to ``u_track.lvl_low``, +22.4 ps) and
the worst output (``mk_flag``) reads +30.1 ps in mbist, against +20.4 ps in 1.3. Hold at FF is
+9.8 ps in every mode. The router read +8.4 ps at SS after the swap, 14 ps under sign-off.
The lane has 190 hold cells (201 in 1.3).

Sign-off
--------

The whole run passed 26 checks and failed ``goals`` on power alone::

    FAIL  goals        3 of 4 items passed, 0 s
            fail power_mw: 15.289 (at most 15.283)
    figures: synth_cells=7771 cell_area_um2=1222.6 wire_length_um=47068 power_mw=15.289
             setup_slack_ns=0.022431 hold_slack_ns=0.009835
    SIGNOFF FAIL rxlane (not signed off): 26 passed; failed: goals

Bench, coverage and mutants on the main line with the locked bench (``--only
design,bench,coverage,mutants``): lines 99.72%, branches 98.51%, mutants 28 of 30, control
mutants 19 of 20, the same as 1.3's.
