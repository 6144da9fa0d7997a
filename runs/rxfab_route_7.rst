Top route 7: release 1.4 on the main line
=========================================

The top of release 1.4 is release 1.3's function (1.3's RTL on the main line) built in full
layers. Against release 1.2's flow, synthesis maps to regular Vt alone, the route and ECO
stages repair setup to a margin, the spare ties drive nets of their own, a balance stage
after routing retunes the lanes' clock chains from flat timing, and a swap stage after the
ECO stage returns low-Vt data-path cells to regular Vt. The lane is the 1.4 lane of
runs/rxlane_route_6.rst. We compare with the baseline of release 1.3 (Power recovery 1).

Two builds are recorded. Build A is commit 9331d09, whose whole sign-off shows what the
swap and balance stages give and what was still missing. Build B adds the hold-repair
changes of commit 229b0dc, which the record of build A led to.

What was run
------------

- Build A: ``make gds-rxfab views NUM_CORES=4`` on commit 9331d09 in a working folder, then
  ``signoff run signoff/rxfab.toml -j 6``, a whole run. ``scripts/vt_mix`` and
  ``scripts/leakage_split`` on its final DEF and its power run.
- Build B: ``make gds-rxfab views NUM_CORES=12`` on commit 8bc7f05 in a second working
  folder, with the lane of build A. Then ``signoff run signoff/rxfab.toml --only
  slack,clocks,electrical -j 6``, ``make hold-between``, ``make flat-timing`` and ``make
  spare-tie-trial`` on it, and ``signoff run signoff/rxfab.toml --only power,goals -j 4``.
- Not run on build A: flat timing of the final top, the hold-cell table, the spare-tie trial.
  Not run on build B: sign-off's drc, lvs, bench and the other checks of a whole run. Not run on either build: the own
  leakage run at SS 100 C on the workload (``make power-leakage``) and the project's other
  own checks. The SS figures below are the swap stage's own sum of the cells'
  Liberty leakage.

Build A: swap and balance
-------------------------

The swap stage's report::

    Low-Vt cells: 1929 before, 207 after; swapped: 201 flops, 0 hold cells, 1521 other cells.
    Kept low-Vt: clock 63, port_budget 0, spare 0, tie 0, dont_touch 0, no_twin 0; 144 more by timing.
    Setup guard 70.0 ps at SS, hold floor 8.0 ps (+3.0 ps in the stage); narrow implant runs 0 before, 0 after.
    Standard-cell leakage at SS: 66.587 uW before, 46.157 uW after.

The balance stage read the lanes 10 to 29 ps late in flat timing of the routed top, took two
rounds (6 cells resized, 6 removed, 1 added, 13 nets routed again, 20 other nets rewired by
the router, no marker) and predicted every lane within 2.1 ps of the top registers' mean
(spread 3.8 ps). Flat timing of the final top was not run on this build.

Sign-off of build A::

    FAIL  levels       0 of 1 items passed, 0 s
            fail rxlane: .../so_lane/report.json says FAIL
    FAIL  goals        3 of 5 items passed, 0 s
            fail setup_slack_ns: 0.055256 (at least 0.065)
            fail power_mw: 37.858 (at most 37.791)
    FAIL  record       20 of 21 items passed, 0 s
            fail excepted_endpoints: 11906, recorded as 11888 (within 0.02)
    SIGNOFF FAIL rxfab (not signed off): 26 passed; failed: levels, goals, record

The levels check fails because the lane's own run failed its power goal. The worst setup
(+55.3 ps in func and mbist) runs from the core reset synchronisers to the enable of the held
status word's clock gate, a half-cycle path whose launch leaf sits late in a tree that is
about 57 ps later than 1.2's, while the gate's own clock stays early ahead of its 315
registers. Hold is +10.0 ps at FF in every mode. The top has 3,104 hold cells, against 1,956
in 1.3: the router padded ends that already held.

=========================================  ============================  ======================
Figure                                     1.3                           build A
=========================================  ============================  ======================
standard-cell leakage at TT, sign-off      5.544 uW                      3.723 uW (-32.8%)
low-Vt standard cells                      1,339                         207
hold cells                                 1,956                         3,104
power at the workload, sign-off            37.791 mW                     37.858 mW
clock power                                1.493 mW                      1.557 mW
sequential power                           2.257 mW                      2.235 mW
combinational power                        1.561 mW                      1.586 mW
setup at SS (func, shift, mbist)           +73.6, +71.0, +73.6 ps        +55.3, +84.6, +55.3 ps
hold at FF, every mode                     +8.8 ps                       +10.0 ps
lines, branches, mutants, control mutants  99.67%, 98.75%, 29/30, 17/20  the same
=========================================  ============================  ======================

Of build A's 3.723 uW of standard-cell leakage at TT, 0.316 uW is in the 70 low-Vt clock
gates, which the swap leaves alone, and 3.148 uW is regular Vt.

Build B: hold repair at its cause
---------------------------------

Build B adds three changes, each first measured on a build of its own:

- Hold repair in the tree and route stages aims 0.01 ps under zero. At zero the router also
  padded ends that already held: replays of 1.2's route stage from the same tree went from
  1,203 to 605 cells, and every cell on the adapter ports went. The ECO stage then brings
  every end to 9 ps on extracted wires, with one delay cell for each end under that.
- The constraints are read again once the tree's and the route's wires are estimated, so
  that the port budgets' reference register is chosen on them. Chosen before, it sat 30 ps
  after the mean at FF, and repair put 142 cells on the adapter ports.
- The registers that launch the held status word's gate enable for the opposite edge get a
  leaf of their own near the register mean. The regular-Vt top's tree is about 57 ps later
  than 1.2's (the root buffer 29 um off the pin, slower regular-Vt port gates, padded
  ungated leaves), and the launchers sat 11 to 17 ps over the mean on a padded leaf while the
  gate's clock stays early ahead of its 315 registers. The tree stage put three leaves in
  (two BUFx8, one BUFx2) at -2.2 to +1.7 ps from the mean.

The balance stage's prediction and the final flat timing (``make flat-timing``)::

    SS func  core_clk arrival 382.7 to 462.7 ps (mean 404.9); lane means 403.0 to 408.4, spread 5.41 ps against 30
    SS func  lanes against the top registers' mean of 404.6 ps: +1.7 +3.8 -1.6 -1.4 +2.7 +1.2 +0.6 -0.8; worst u_lane_1 +3.83 ps against 10
    TT func  lanes against the top registers' mean of 281.6 ps: +5.9 +3.9 -1.9 +2.6 +2.9 +1.3 +0.7 -0.7; worst u_lane_0 +5.86 ps against 10

In 1.3 the lanes sat +8.0 to +24.6 ps after the top's mean (Power recovery 1).

The swap stage's report::

    Low-Vt cells: 1932 before, 157 after; swapped: 156 flops, 0 hold cells, 1619 other cells.
    Kept low-Vt: clock 63, port_budget 0, spare 0, tie 0, dont_touch 0, no_twin 0; 94 more by timing.
    Setup guard 70.0 ps at SS, hold floor 8.0 ps (+3.0 ps in the stage); narrow implant runs 0 before, 0 after.
    Standard-cell leakage at SS: 66.712 uW before, 44.532 uW after.

Hold cells by startpoint and sink (``make hold-between``), 1,504 cells and 121.38 um2
against 1.3's 1,956 and 144.55 um2::

    startpoint            cells    um2     block core_clk core_clk+port none  pclk pclk+port port
    apb_inputs              265   24.86        0        0            0    0   265         0    0
    phy_inputs              280   20.25      280        0            0    0     0         0    0
    resets                   16    1.37        0        0            0    0    16         0    0
    scan_inputs              11    0.80       11        0            0    0     0         0    0
    pclk:u_cfg_cdc          161   14.27        0        0            0    2   159         0    0
    pclk:u_regs             544   46.17        0        0            0   29   337         7  171
    core_registers          223   13.41        0       84            1    0     0         0  138
    lane_outputs              4    0.23        0        4            0    0     0         0    0
    total                  1504  121.38      291       88            1   31   777         7  309
    phy_inputs 280, outside the PHY strip 0

The goal of at most 1,500 is missed by 4 cells. A further 198 delay cells are buffers that
repair shrank to delay cells (12.15 um2). The pclk cells are 777 against 1.3's 1,117 and
1.0's 916.

Sign-off's slack, clocks and electrical checks passed (63 of 63, and 19 of 19 electrical
items). Worst slack from its reports, in ps:

=========  ==================  ==================
Mode       setup SS            hold FF
=========  ==================  ==================
func       +68.9               +9.1
shift      +82.4               +9.1
mbist      +68.9               +9.1
=========  ==================  ==================

Both margin goals (+65.0 and +8.0 ps) hold. The router read +65.1 ps after the swap.

Spare-tie trial (``make spare-tie-trial``, on a copy of build B's routed top; no release).
Bit 0's read input moved from its revision tie (TIELO) to ``spare_revision_0`` (TIEHI), which
drives ``spare_revision_0_net`` of its own, so the revision byte would read 0x05 by the tie
that drives the read input (not simulated). Only that change was routed, and sign-off's frozen
check against build B's final DEF passed 12 of 12::

    metric: trial_from u_regs.u_revision.g_bit\[0\].g_tie.u_cell (TIELOx1_ASAP7_75t_R), net u_regs.revision\[0\]
    metric: trial_to spare_revision_0 (TIEHIx1_ASAP7_75t_R), net spare_revision_0_net
    metric: revision_before 0x04
    metric: revision_after 0x05
    PASS  frozen       12 of 12 items passed, 55 s
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2

The same trial on an earlier main-line top against a copy of its DEF with
``spare_revision_0_net`` deleted, as 1.2 and 1.3 had it, counted one cell added.

==========================================  ======================  ======================
Figure                                      1.3                     build B
==========================================  ======================  ======================
low-Vt standard cells                       1,339                   157
low-Vt share of standard-cell area          5.4%                    1.2%
hold cells, area                            1,956, 144.55 um2       1,504, 121.38 um2
setup at SS, sign-off (func, shift, mbist)  +73.6, +71.0, +73.6 ps  +68.9, +82.4, +68.9 ps
hold at FF, sign-off                        +8.8 ps                 +9.1 ps
lanes to the top registers' mean, flat, SS  +8.0 to +24.6 ps        -1.6 to +3.8 ps
==========================================  ======================  ======================

Sign-off's power run of build B read 37.767 mW at the workload (1.3: 37.791 mW; clock 1.559,
sequential 2.233, combinational 1.496 mW), so the power goal holds, and its instance table
(``scripts/leakage_split``) gives the standard cells 3.587 uW of leakage at TT, 35.3% below
1.3's 5.544 uW. Of that, 0.316 uW is the 63 low-Vt clock-network cells that the swap leaves
alone, and 3.112 uW is regular Vt. The goals check of that partial run failed only because
it measured no slack. At SS, the cells' default Liberty leakage summed over the final DEF in
a one-off session that is not in the repository reads build B 28.8% below 1.3's top.

The picture runs/rxfab_route_7.png shows build B's routed top, and runs/rxlane_route_6.png
the 1.4 lane.

Open
----

- Standard-cell leakage: the 40% goal is not met at either level or corner.
- Power at the workload: the lane reads 0.006 mW above 1.3's, in its clock network. Build B
  of the top reads 0.024 mW below 1.3's (build A was 0.067 mW above).
- Hold cells: 1,504 in build B against the goal of 1,500. The output-leaf tree target put no
  buffer in, since every adapter-port leaf already held by more than 15 ps once the budgets'
  reference was chosen on the wires.
- Build B has not had a whole sign-off (power, drc, lvs, bench, record).
- The release run from a clean clone has not been made.
