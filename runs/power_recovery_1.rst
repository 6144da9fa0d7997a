Power recovery 1: release 1.3 baseline
======================================

Release 1.4 re-implements release 1.3 to recover the leakage and area that free use of low-Vt
cells and the top's hold cells cost. This record measures release 1.3's layouts before any
flow change, so that 1.4 can be judged against the same figures made the same way: the 1.2
lane and the 1.3 top, the metal-only change of 1.2's routed top.

What was run
------------

- Layouts: a clean build of commit c0ccb62 with ``make gds-rxlane views-rxlane gds-rxfab
  views eco-source eco-synth eco-gds views-eco NUM_CORES=8``. The lane's final DEF is
  ``de5792494149`` and the 1.3 top's ``c7f232d53184`` (first 12 digits of SHA-256). The build
  repeats the release run of runs/release_1_3.rst: the same power, slack, hold cell counts and
  flat timing figures came out.
- Sign-off: ``signoff run`` from a clone of commit c0ccb62 that reads that build, one run at a
  time with ``-j 4``, each with its own output folder: ``--only power`` and ``--only slack`` on
  signoff/rxlane.toml and on signoff/rxfab_eco.toml (the 1.3 top). No sign-off run wrote into
  the build.
- Own scripts, from this change on the main line, pointed at that build:
  ``make vt-mix``, ``make leakage-split`` (on the two sign-off power runs), ``make
  power-leakage`` (the routed netlists simulated on the workload with 1.3's patched bench,
  then one timing session per level at TT and at SS) and ``make hold-between``.
- Flat timing: ``make flat-timing`` in the clone of commit c0ccb62 with ``FLAT_TOP_DIR`` set to
  the 1.3 top and ``FLAT_SDC_EXTRA=eco/rxfab_1_3.sdc``, as the release's own checks of 1.3 ran
  it, four sessions at a time (3 min 59 s).

SLVT is absent at both levels, so the tables give regular (R) and low (L) Vt only.

Cells by flavour and class
--------------------------

``make vt-mix`` classes every cell of the routed DEF by its master's flavour suffix and by
what it does, with the netlist held to the same instances:

- clock network: every cell that drives a net the router marked as a clock net, the cells
  found walking back from each clock pin through buffers, inverters, clock gates and the
  clock muxes' clock inputs (the register files' and lanes' clock pins are named, since their
  LEFs do not mark them), and the scan lockup latches;
- hold cells: cells named ``hold*`` (repair), ``*_hold_delay*`` (the APB input chains) or
  ``eco_hold*``, and every other delay cell (HB*) outside the unused spares;
- spares: ``spare_*`` cells whose outputs drive nothing or only other unused spares. A spare
  in use is counted by what it is;
- flops and latches by master, logic the rest. Fill, decap and tap cells are apart.

The lane, in cells and um2:

=================  ========  ==========  ========  ========  ===========
Class              R cells   R area      L cells   L area    L share of
                                                             area
=================  ========  ==========  ========  ========  ===========
flops              1,173     429.98      31        12.87     2.9%
clock network      94        15.35       9         4.99      24.5%
hold cells         201       17.16       0         0         0
spares             120       8.16        0         0         0
logic              6,909     675.27      487       57.97     7.9%
standard cells     8,497     1,145.93    527       75.83     6.2%
fill and taps      11,721    1,358.32    320       33.34     2.4%
=================  ========  ==========  ========  ========  ===========

The 1.3 top, lanes left out:

=================  ========  ==========  ========  ========  ===========
Class              R cells   R area      L cells   L area    L share of
                                                             area
=================  ========  ==========  ========  ========  ===========
flops              4,328     1,592.27    56        21.37     1.3%
clock network      443       80.88       66        23.36     22.4%
hold cells         2,129     155.31      2         0.15      0.1%
spares             466       31.32       0         0         0
logic              13,966    1,212.95    1,215     131.39    9.8%
standard cells     21,332    3,072.72    1,339     176.27    5.4%
fill and taps      34,137    5,872.49    1,241     126.03    2.1%
=================  ========  ==========  ========  ========  ===========

Neither level has a latch outside the scan lockups. The lane's clock network is 94 tree
buffers and inverters, 8 clock gates and the write clock mux, and the low-Vt part of it is
the gates and the mux. The top's is 369 tree and balance buffers and inverters, 70 clock
gates and 70 lockup latches, and its low-Vt part is 64 clock gates and 2 inverters. Of the
top's 540 spares, 74 are in use since 1.3 (66 by the change's logic, 4 buffers for slew and 4
delay cells for hold).

Power at TT
-----------

Sign-off's power check on the workload (``test=workload``, func, TT):

======================  ==============  ==============
Figure, mW              Lane            1.3 top
======================  ==============  ==============
power_mw                15.283          37.791
clock_power_mw          0.461           1.493
sequential_power_mw     0.848           2.257
combinational_power_mw  0.950           1.561
macro_power_mw          13.023          32.480
leakage_power_mw        0.388352        0.005544
======================  ==============  ==============

``make leakage-split`` splits each run's ``power/instances.tsv`` and checks that it adds up to
the report's totals. The top counts each lane as the 4.06 mW that its configuration types
(``macro_mw.rxlane``), which is in power_mw and has no leakage part, so the top's
leakage_power_mw is its own standard cells alone:

=====================================  ==============  ==============
Leakage at TT, mW                      Lane            1.3 top
=====================================  ==============  ==============
standard cells                         0.001652        0.005544
of which R                             0.000919        0.003055
of which L                             0.000733        0.002489
register files (3), stand-in view      0.386700
lanes                                                  not counted
=====================================  ==============  ==============

Low-Vt cells are 6% of the standard cells in count and area and give 44% (lane) and 45% (top)
of their leakage. By class, with vt_mix's table joined to sign-off's, in uW:

================  ===========  ===========  ===========  ===========
Class             Lane R       Lane L       Top R        Top L
================  ===========  ===========  ===========  ===========
logic             0.531        0.527        1.504        1.994
flops             0.334        0.146        1.301        0.182
clock network     0.023        0.061        0.127        0.310
hold cells        0.025        0            0.104        0.003
spares            0.006        0            0.019        0
================  ===========  ===========  ===========  ===========

An estimate, not a run: scaling each low-Vt cell outside the clock network by its regular-Vt
twin's mean leakage over its own in the kit's TT Liberty (a ratio of 9.6 to 9.7 here) would
take 36.4% off the lane's standard-cell leakage and 35.3% off the top's. Swapping alone, with
the clock network kept, therefore falls short of the 40% goal at TT at both levels, and the
rest has to come from fewer or smaller cells. The estimate was computed once for this record
and is not among the committed scripts.

Our own leakage at TT and SS
----------------------------

``make power-leakage`` runs scripts/power_routed on the workload's activity of the routed
netlists, at TT and at SS (the kit's slow Liberty, 0.63 V, 100 C), with the register files
apart. Each lane is measured at its own scope in the top's run, so the lane's figure is the
mean of the eight. 99.71% of the top's pins and 99.84% of each lane's took their activity from
the simulation. The register files have a typical view only, so their figure does not change
with the corner.

=====================================  ==============  ==============  ==============
Leakage, mW                            TT              SS              SS / TT
=====================================  ==============  ==============  ==============
lane standard cells (mean of 8)        0.00165         0.01982         12.0
lane standard cells, range             0.00164 to      0.01979 to
                                       0.00165         0.01986
lane register files (3)                0.38670         0.38670
top standard cells                     0.00559         0.06710         12.0
=====================================  ==============  ==============  ==============

At TT the own run agrees with sign-off's table within 1% at both levels (0.00165 against
0.001652 mW in the lane, 0.00559 against 0.005544 mW at the top). The same run gives the
top's standard cells 5.109 mW in all against sign-off's 5.311 mW, as runs/power_2.rst found
before. The own run gives leakage by level only: its SS figure is not split by flavour or
class.

Hold cells at the top
---------------------

``make hold-between`` on the 1.3 top counts the cells that the flow named for hold
(``hold*`` and ``*_hold_delay*``) between the levels::

    hold cells: 1956 in build/eco/rxfab/final.odb
    hold cells: top_to_lane 0
    hold cells: lane_to_top 11
    hold cells: port_to_lane 291
    hold cells: elsewhere 1654

By the registers that they reach, from the final stage's report of 1.2's top (the 1.3 change
named no new hold cell, and the count above is the same):

=================  =====
Sinks              Cells
=================  =====
pclk               1,117
output ports       284
lane pins          291
core_clk           214
none               42
rx_clk             5
pclk and ports     3
total              1,956
=================  =====

Their area is 144.55 um2. vt_mix counts 175 more delay cells (10.91 um2): 171 buffers now
sized as HB cells, which the flow's settings leave to hold repair alone (62 PHY input
buffers, 49 APB input buffers, 40 slew buffers and 20 repair buffers), and the four spare
delay cells that 1.3's change put in front of ``spare_lane_3_sdf_0/D``. That is 2,131 cells and 155.45 um2 in all.

The class by startpoint (APB inputs, PHY data, resets, scan inputs, pclk registers by source,
core registers) was not measured: ``make hold-between`` on this commit does not give it, and
it comes with the hold work of 1.4. Area by sink class was not measured either.

Worst setup at SS
-----------------

Sign-off's slack check, worst setup at SS of each mode, output ports included, in ps:

======  ===========  ===========================================================
Mode    Lane         Path
======  ===========  ===========================================================
func    +24.6        ``u_fifo.head_marker`` to the output ``mk_flag``
shift   +188.0       ``core_rst_n`` to ``u_unpack.lo_data[13]``
mbist   +20.4        ``u_fifo.head_marker`` to the output ``mk_flag``
======  ===========  ===========================================================

======  ===========  ===========================================================
Mode    1.3 top      Path
======  ===========  ===========================================================
func    +73.6        ``u_apb_reset_core.sync_out`` to the enable of
                     ``u_cfg_cdc.u_status_held_gate``
shift   +71.0        ``presetn`` to ``u_regs.prdata[14]``
mbist   +73.6        as func
======  ===========  ===========================================================

Worst hold at FF is +9.5 ps in every mode at the lane and +8.8 ps at the top, as in the
release run. The lane's worst register-to-register setup is +26.0 ps in func
(``cfg_target[0]`` to ``u_track.lvl_high``) and +41.8 ps in mbist (``sk_add`` to
``u_track.skip_op_drop``).

The router's figures are the ECO stage's table at the lane (``5_eco.rpt``, extracted wires,
each mode's constraints) and the final stage of the 1.3 change at the top (``6_final.tsv``).
Both end on the same endpoints as sign-off:

======  ===========  ===========  ======  ===========  ===========  ======
Mode    Lane router  Lane         Gap     Top router   Top          Gap
                     sign-off                          sign-off
======  ===========  ===========  ======  ===========  ===========  ======
func    +4.7         +24.6        -19.9   +66.15       +73.6        -7.5
shift   +176.7       +188.0       -11.3   +64.32       +71.0        -6.7
mbist   +4.7         +20.4        -15.7   +66.15       +73.6        -7.5
======  ===========  ===========  ======  ===========  ===========  ======

At both levels and in every mode the router reads setup lower than sign-off. The lane's
final stage reads +5.2 ps with its flow constraints. At the lane the gap is the output
budget's reference: the router times ``mk_flag`` against ``u_unpack.lo_data[27]``, whose
clock arrives at 1,124.6 ps with 14.3 ps of reconvergence credit, and sign-off against
``u_unpack.entry[118]`` at 1,155.2 ps without credit, while the data arrives within 3.5 ps.
At the top the path's delays agree within 10 ps on both sides, and sign-off's reconvergence
credit is 7.4 ps larger (30.9 against 23.5 ps), since its own extraction loads the shared
tree nets more.

Lane balance in flat timing
---------------------------

``make flat-timing``, SS, func, the core clock's mean arrival at the registers::

    SS func  core_clk arrival 345.7 to 408.0 ps (mean 367.0); lane means 368.2 to 384.9, spread 16.62 ps against 30

=========  ==============  ======================
Lane       Mean, ps        Against the top's
                           360.28 ps
=========  ==============  ======================
u_lane_0   380.46          +20.2
u_lane_1   368.83          +8.6
u_lane_2   383.87          +23.6
u_lane_3   370.90          +10.6
u_lane_4   371.12          +10.8
u_lane_5   377.45          +17.2
u_lane_6   384.86          +24.6
u_lane_7   368.24          +8.0
=========  ==============  ======================

Every lane is late. Two lanes (1 and 7) are within 10 ps of the top's mean, and the spread
between the lanes is 16.6 ps against the bound of 30 ps. The flat sessions read the same worst
slacks as the release run (setup at SS in func: lane 142.63, top 66.15, edge 99.72 ps; hold at
FF: 9.51, 8.91, 24.26 ps).

Checks of the scripts
---------------------

scripts/vt_mix and scripts/leakage_split stop with an error on a file they cannot read or a
line they cannot parse, and the tests feed each of them bad inputs. ``make test-vt-mix``
passed on the lane's DEF as it is and failed as it must on six copies or inputs::

    exit 1 as it must: unknown_master: error: .../unknown_master.def: master NOSUCHCELL of _07808_ is in no LEF given
    exit 1 as it must: lost_component: error: .../lost_component.def declares 21068 components and lists 21067
    exit 1 as it must: no_flavour: error: _07808_ (INVx1_PLAIN) has no threshold flavour in its name
    exit 1 as it must: no_def: error: cannot read .../none.def: [Errno 2] No such file or directory: ...
    exit 1 as it must: empty_lef: error: .../empty.lef holds no MACRO
    exit 1 as it must: other_netlist: error: .../eco/rxfab/final.v and .../rxlane/final.def differ: ...
    vt_mix cases: every case as expected

``make test-leakage-split`` passed on the lane's power run as it is and failed on eight::

    exit 1 as it must: short_row: error: .../short_row.tsv line 2: unparsed: FILLER_0_105	FILLERxp5_ASAP7_75t_R	0.0
    exit 1 as it must: bad_figure: error: .../bad_figure.tsv line 20078: no figure in u_ram.u_macro_0 ...
    exit 1 as it must: no_macros: error: .../no_macros.tsv adds up to 0.00165 mW of leakage_power_mw, the report gives 0.38835 mW
    exit 1 as it must: header: error: .../header.tsv does not start with the columns ...
    exit 1 as it must: lost_class: error: ... line 2: FILLER_0_105 has no class in .../lost_class.tsv
    exit 1 as it must: other_class: error: 1 cells of .../other_class.tsv are not in ..., such as no_such_cell
    exit 1 as it must: no_table: error: cannot read .../none.tsv: ...
    exit 1 as it must: no_leakage: error: .../no_leakage.json has no figure leakage_power_mw
    leakage_split cases: every case as expected

``make test-power-routed`` still refuses the lane's activity from the wrong scope after the
corner and leakage were added to scripts/power_routed.

Not measured
------------

- The hold cells' class by startpoint, and their area by class.
- Our own SS leakage by flavour and class. Only sign-off's TT table gives that split.
- The register files at SS: their stand-in view is typical only. The lanes' leakage at the
  top in sign-off, which counts each lane as a typed total.
- Power at SS beyond leakage. The own run reads one SPEF at both corners, so its SS dynamic
  figure is not a corner figure.
- Sign-off's worst setup at TT, and the router's hold against sign-off's.
- The cause of the lanes' late arrival in flat timing.
