Release 1.3 metal-only change on release 1.2's routed top
==========================================================

Release 1.3 splits the lane lock-loss interrupt by port (``IRQ_STATUS[3]`` from lanes 0 to 3,
``IRQ_STATUS[4]`` from lanes 4 to 7, ``IRQ_ENABLE[4:0]``) and reads ``ID`` 0x4C43_5804. The
RTL change is ``eco/rxfab_1_3_rtl.patch``, applied by ``make eco-source`` to a copy of the
sources. The change is made on release 1.2's routed top (``build/rxfab/final.odb``) with its
spare cells alone: no cell is added, removed, moved or resized, and only the metal and via
layers up to M6 change. The figures below are from the change's stages as make builds them
in the working folder over release 1.2's top of the same folder, with ``NUM_CORES=8``, and
from sign-off's checks named under Sign-off. The whole sign-off of this layout is given in
the release record (Release 1.3).

.. image:: rxfab_eco_3.png
   :alt: release 1.3 top, spares in use in red, free spares in dark red, changed wiring in yellow

The picture is written by ``scripts/eco_picture`` (``make runs/rxfab_eco_3.png``) from the
DEF of release 1.2 and that of the change. The spares in use are red squares of 2 um, the
free ones dark red squares of 1 um, and the wiring of every net that the change connected or
cut is yellow. Most of the change sits over the register file and status copies
(``regs_west`` and ``regs_east``). The row along the lanes' north edge is the two lock-loss
OR chains, one gate at each lane, and the cluster over lane 3 holds ``IRQ_STATUS[4]`` with
its hold delay cells.

The added logic
---------------

``eco/rxfab_1_3_logic.sv`` holds the new logic on the signals of 1.2's netlist. The eight
lanes' ``st_lock_loss`` pins feed two OR chains along the lane row, one per port. Port 0's
result takes over the input of ``status_event_q``'s next-state gate that read the OR of all
eight lanes (``_23973_/B2``), so bit 313 now carries lanes 0 to 3. Port 1's result sets a new
event flag, which travels as bit 314 of the status word (held word and ``pclk`` copy) into
``IRQ_STATUS[4]``. ``IRQ_ENABLE[4]``, the read of bit 4 of both registers and the interrupt
are ORed into 1.2's ``prdata[4]`` and ``irq`` next values.

Synthesis of the logic alone (``make eco-logic``), mapped to the spare kinds without NOR2,
gives 66 cells: 5 registers, 23 OR2, 22 AND2, 12 INV, 2 NAND2 and 2 OAI22. NOR2 is left out
because the two islands beside the registers hold one each. An earlier mapping that allowed
NOR2 and BUF gave 57 cells, 6 of them NOR2 and 2 BUF.

The stage's taps, from its log::

    eco: tap on _09828_, 3 levels from _05328_, 274.4 ps of slack, 3.3 um from u_cfg_cdc.status_event_q$_SDFF_PP0_
    eco: port0_lock_loss takes over _23973_/B2 from _05685_
    eco: tap on net3196, 4 levels from _05459_, 167.8 ps of slack, 36.8 um from u_regs.irq_status_q\[3\]$_SDFF_PP0_
    eco: enable_next from u_regs.lane_target\[16\]$_SDFF_PP0_, 15.3 um away
    eco: prdata_4_next takes over hold2407/A from _11916_
    eco: irq_next takes over hold6671/A from _14314_

Each reset is tapped on the net of its tree nearest the root that keeps at least 150 ps of
setup slack in every mode of 1.2. ``status_start`` is taken at the event flag's own
next-state input. ``IRQ_ENABLE[4]`` takes the next value of bit 4 of a lane configuration
word, which is ``wdata_q[4]`` out of reset like the bit that it needs. The nearest such bit
whose net keeps off M7 is ``lane_target[16]``. The read data and interrupt take over the
inputs of 1.2's hold cells in front of ``prdata[4]`` and ``irq``, so those hold cells stay.
No tap needed a buffer for timing. Two tapped nets got a slew buffer in the hold stage
(see Slew).

Binding
-------

Each cell takes the nearest free spare of its kind, then a refinement moves gates to free
spares or swaps them where that shortens the change's nets, counting the core clock's nets
and those behind the late taps four times. Here the refinement made 65 moves, and the
estimated length of the change's nets is 2,489.9 um. The final binding is the ``final`` rows
of ``5_insert_spares.tsv``.

Revision byte
-------------

The revision byte changes from 0x03 to 0x04. Each bit that changes moves its read input to
the revision tie of another bit that already holds the new value, the nearest one
(``5_insert_revision.tsv``):

===  ============  ====================  ======
Bit  1.2 tie       1.3 read from         Inputs
===  ============  ====================  ======
0    bit 0, TIEHI  tie of bit 2 (TIELO)  1
1    bit 1, TIEHI  tie of bit 2 (TIELO)  1
2    bit 2, TIELO  tie of bit 1 (TIEHI)  1
===  ============  ====================  ======

The tie of bit 0 is left with no load. The tie named for bit 2 now drives the read of bits 0
and 1, and the one named for bit 1 drives bit 2, so the instance names of the ties no longer
give the revision. No revision spare is used, and all eight stay unconnected.

The earlier build connected the spare ties beside the revision ties (``spare_revision_0`` to
``spare_revision_2``). The whole sign-off of that build counted three cells added, because it
takes a cell without connections in 1.2's layout for one that is absent there, and so failed
the ``cells_added`` goal (see Sign-off). The ties of the other bits hold the same constants
and were connected in 1.2, so moving inputs to them adds no cell in that reading.

Spares in use
-------------

Spares in use by island and kind, from the picture's run (``make runs/rxfab_eco_3.png``),
which counts the spares in the final binding and those whose connections changed (66 bound
logic cells, 4 delay cells and 4 slew buffers):

==========  ==================================================  ======  ======
Island      In use                                              Used    Size
==========  ==================================================  ======  ======
lane_1      1 OR2                                               1       20
lane_2      2 OR2, 1 AND2, 1 INV                                4       20
lane_3      2 OR2, 2 AND2, 2 INV, NAND2, OAI22, scan flop,      14      20
            BUF, 2 HB1, HB3, HB4
lane_4      2 OR2, 2 AND2, 1 INV, scan flop, BUF                7       20
lane_5      1 OR2                                               1       20
lane_6      1 OR2                                               1       20
regs_west   8 OR2, 8 AND2, 4 INV, NAND2, OAI22, 2 scan flops,   26      40
            2 BUF
regs_east   4 OR2, 7 AND2, 4 INV, scan flop                     16      40
bond_0      2 OR2, 2 AND2                                       4       19
==========  ==================================================  ======  ======

Lanes 0 and 7, ``bond_1`` and the revision spares are untouched. By kind, over the twelve
islands and the revision spares:

==============  ====  ====  ======
Kind            Used  Left  Total
==============  ====  ====  ======
OR2             23    13    36
AND2            22    14    36
INV             12    16    28
NAND2           2     12    14
OAI22           2     10    12
scan flop       5     9     14
BUF             4     10    14
HB1             2     26    28
HB3             1     13    14
HB4             1     11    12
HB2             0     all   10
NOR2, AOI22     0     all   12, 12
XOR2            0     all   12
TIEHI, TIELO    0     all   12, 12
revision TIEHI  0     all   6
revision TIELO  0     all   2
==============  ====  ====  ======

``regs_west`` has no OR2, AND2, INV or BUF left, ``regs_east`` keeps 4 OR2 and 1 AND2 and
no INV, and ``lane_3`` has none of the three common kinds. Note that sign-off reads a
revision spare's first connection as a cell added, so a later change of the revision byte
should move read inputs between the revision ties as this one does.

Nets cut and joined
-------------------

The change connects or cuts 208 nets (``final_nets.txt``, the 192 of ``5_insert_nets.txt``
and the 21 of ``5_hold_nets.txt``, of which 5 are in both), counted here from the two DEFs:

=========================================================  =====
Nets                                                       Count
=========================================================  =====
tie nets of spares cut (66 at insertion, 8 at hold)        74
revision nets whose read inputs moved                      3
taps joined (inputs of the new logic on 1.2 nets)          39
takeovers (``_05685_``, ``_11916_``, ``_14314_``)          3
scan links (the neighbour's old scan input)                5
scan enable leaves                                         5
clock leaves (four leaf nets and ``IRQ_ENABLE``'s gate)    5
new nets: 66 of the logic and register outputs, 4 of the   74
delay chain, 4 slew branches
total                                                      208
=========================================================  =====

The 74 tie nets and the net of bit 0's revision tie keep one pin each and no wire (75 nets,
as the picture's run counts them). The sign-off goal ``nets_rerouted`` is at most 208.

New registers
-------------

Each new register is a spare scan flop on its neighbour's clock net, and goes into the
neighbour's chain just ahead of it. Each took its neighbour's scan enable leaf. In the final
DEF the three fullest of those leaves have 10 loads with the spare, under the tree's 12, and
the other two have 7 and 6.

.. list-table::
   :header-rows: 1

   * - Register (RTL)
     - Spare
     - Clock net
     - Chain
     - Scan enable
     - Exceptions
   * - ``irq_enable_q[4]``
     - ``spare_regs_west_sdf_0``
     - ``_04907_`` (gate output)
     - 6
     - ``scan_en_tree_0_211_net``
     - none
   * - ``irq_status_q[4]``
     - ``spare_lane_3_sdf_0``
     - ``clknet_leaf_18_pclk``
     - 6
     - ``scan_en_tree_0_217_net``
     - none
   * - ``status_event_q[1]``
     - ``spare_lane_4_sdf_0``
     - ``clknet_leaf_18_core_clk``
     - 7
     - ``net3289``
     - none
   * - ``status_held_q[314]``
     - ``spare_regs_east_sdf_1``
     - ``clknet_leaf_2__04912_``
     - 3
     - ``scan_en_tree_0_243_net``
     - held word: maximum delay to ``pclk``, hold false path, qualified crossing
   * - ``status_words[314]``
     - ``spare_regs_west_sdf_1``
     - ``clknet_leaf_4__04906_``
     - 7
     - ``scan_en_tree_0_235_net``
     - none (its input is the held word's crossing)

The change's scan table has chain 3 one flop longer and chains 6 and 7 two longer (256, 307
and 303 own flops against 255, 305 and 301).

The top's constraints select the held status word by instance name (``*status_held_q*``),
which does not reach ``spare_regs_east_sdf_1``. ``eco/rxfab_1_3.sdc`` gives that spare the
held word's exceptions by name (a maximum delay of one ``pclk`` period to ``pclk`` without
clock latency, and a hold false path to ``pclk``), and the ECO configuration lists it as a
qualified crossing with the same reason. Every 1.3 mode reads 1.2's SDC and then this file.
The insertion stage stops if the file does not name the spare bound to bit 314. The other
four registers are timed like their neighbours.

Sign-off's RTL comparison pairs registers by name, and the spares keep theirs, so it cannot
pair the new registers with the flops that hold them. The ECO configuration lists them under
``[[retimed]]`` with that reason. The comparison then proves the other registers, and the
points fed by the new registers rest on its random runs. The equivalence check, which
compares the netlist with the synthesis of the patched RTL, pairs every register.

Routing
-------

The changed nets lose their wires and are routed in a scratch database in which every other
net is held as special wiring. Blockages stand for the held clock nets' non-default spacing
and, around the 341 nets on paths with little setup slack in 1.2, for a double spacing::

    eco route: 23171 nets held with 395095 shapes, 192 to route
    eco route: 5477 blockages keep held nets' non-default spacing and critical nets' double spacing

The routed nets are spliced into the change's DEF, and a rule check with every net routed
looks for violations that touch a changed net. The first round left three end-of-line
violations on M2 at (204.05, 101.36) um between the reset tap's net ``net3196`` and the held
net ``_09101_`` (``5_route_keepouts.tsv``). They became keep-outs, and the second round left
none. The hold stage's 21 nets were routed in one round with none::

    eco route: 23283 nets held with 401169 shapes, 21 to route
    eco drc: 0 violations touch changed nets

Masks
-----

Shapes of the 208 changed nets by layer, in release 1.2's DEF and in the change's, from the
picture's run (wires, patches and vias, a via counted on its cut layer):

=====  ======  ======
Layer  1.2     1.3
=====  ======  ======
V1     435     431
M2     482     971
V2     428     1,355
M3     325     1,168
V3     112     786
M4     96      691
V4     50      501
M5     45      577
V5     13      211
M6     7       107
=====  ======  ======

The masks that change are M2 to M6 and V1 to V5. No changed net has an M1 wire, so M1 can
change only by the M1 landing shapes of new V1 vias on cell pins (18 x 22 nm each). Whether
each of them lies inside its pin's M1 was not compared. No changed net runs on M7 or above or
uses V6, so M7, V6, V7, V8, M8 and M9 are held. The insertion stage found no net to cut on M7
(``nets_changed_on_m7`` 0).

Hold repair
-----------

The hold stage adds spare delay cells in front of a new endpoint until it holds 13 ps at the
router, and would treat an unchanged endpoint that the change took under 8 ps the same way
(none was). One endpoint needed them, ``IRQ_STATUS[4]``'s data input::

    eco hold: spare_lane_3_sdf_0/D -30.42 ps after spare_lane_3_hb4_0
    eco hold: spare_lane_3_sdf_0/D 1.73 ps after spare_lane_3_hb3_0
    eco hold: spare_lane_3_sdf_0/D 12.91 ps after spare_lane_3_hb1_1
    eco hold: spare_lane_3_sdf_0/D 24.86 ps after spare_lane_3_hb1_0

It started at -78.25 ps and ends at +26.12 ps after the final route, with 240.61 ps of setup
left (``6_final_endpoints.tsv``). That is the least hold of the 18 new endpoints at the final
stage. The data input of ``status_words[314]`` has no hold check, because the held word is a
false path for hold.

Slew
----

The whole sign-off of the earlier build found 7 pins over the Liberty slew limit of 320 ps
at SS in every mode, the worst ``spare_lane_2_and2_1/B`` at 397.5 ps and
``spare_regs_west_oai22_0/B2`` at 396 ps, both inputs of spares of the change. The hold
stage now times every net of the change that has one driver and is not a clock, and gives
each whose slew reaches 300 ps at SS a spare buffer halfway between the driver and the
change's loads. The buffer takes over all loads of a net of the change, and only the new
loads of a tapped 1.2 net (``5_hold_slew.tsv``, slews at the router at SS):

===============  ===============  =========================  ==============
Net              Before (ps)      Buffer                     After (ps)
===============  ===============  =========================  ==============
``eco_1_3_033``  326.0            ``spare_lane_3_buf_0``     203.1
``eco_1_3_062``  387.0            ``spare_lane_4_buf_0``     194.0
``net6907``      328.0            ``spare_regs_west_buf_0``  151.6
``net7093``      410.4            ``spare_regs_west_buf_1``  161.2
===============  ===============  =========================  ==============

Sign-off's electrical check on the final layout found no pin over the limit, the worst
``spare_regs_east_or2_3/A`` at 285.6 ps at SS.

Timing at the router
--------------------

Worst setup and hold by mode and corner at the router, from the final stage of the change
(``6_final.tsv``) and from a session on release 1.2's final DEF that times it in the same
way, in ps (1.2 / 1.3):

==========  =================  =================  =============  ============
Mode        Setup SS           Setup FF           Hold SS        Hold FF
==========  =================  =================  =============  ============
func        67.08 / 66.15      248.92 / 248.45    19.83 / 20.17  8.76 / 8.91
shift       64.61 / 64.32      431.13 / 429.51    19.83 / 20.17  8.76 / 8.91
mbist       67.08 / 66.15      248.92 / 248.45    19.83 / 20.17  8.76 / 8.91
==========  =================  =================  =============  ============

Setup at SS loses 0.93 ps in func and 0.29 ps in shift, and hold at FF gains 0.15 ps. The
final stage counts 208 nets connected or cut and no endpoint of the change under its hold
target.

Sign-off
--------

A whole sign-off with ``--record`` of the earlier build (spare revision ties, no slew step,
203 nets) failed three checks::

    FAIL  electrical   16 of 19 items passed
            fail slew/func/SS: 7 pins over; worst spare_lane_2_and2_1/B 0.3975 ns (at most 0.32), ...
    FAIL  rtl          5 of 6 items passed
            fail registers: 2 of 4381 registers' next states differ from the RTL: u_regs.irq, u_regs.prdata[4]
    FAIL  goals        9 of 10 items passed
            fail cells_added: 3 (at most 0)
    SIGNOFF FAIL rxfab_eco (not signed off): 27 passed; failed: rtl, electrical, goals

The three fixes are the revision moves, the slew step and the ``[[retimed]]`` list above.

Sign-off's ``frozen``, ``routing``, ``electrical``, ``slack`` and ``rtl`` checks were then run
alone on the final layout, built by the same stages into a folder of its own (its final DEF
is identical to this one), and all passed::

    PASS  frozen       12 of 12 items passed
    PASS  routing      6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        63 of 63 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 4 of 14354 compare points rest on 20000 random cycles (g_port[0].u_drift.drift_fixes[0], g_port[1].u_mux.ad_data[25], u_regs.irq and 1 more)
    figures: wire_length_um=1.5171e+05 period_ns=0.9412 setup_slack_ns=0.071014 hold_slack_ns=0.008778

The frozen check compares with ``build/rxfab/final.def``: ports, pins, pin order, outline,
placement and base layers without change, and M7, M8, M9, V6, V7 and V8 without change. Its
figures against the goals:

=================  ======  ================
Figure             Value   Goal
=================  ======  ================
cells_added        0       at most 0
cells_removed      0       at most 0
cells_moved        0       at most 0
cells_resized      0       at most 0
nets_rerouted      208     at most 208
=================  ======  ================

The routing check found no rule violation, short or open and no signal net above M7. The RTL
comparison proved 309 of 309 outputs and 4377 of 4381 registers' next states, and found no
difference in 64 random runs of 20,000 cycles. Its four points on random runs include
``u_regs.irq``, which the new registers feed.

Slack by mode and corner in that run, in ps (setup / hold):

==========  ===============  ===============  ===============
Mode        SS               TT               FF
==========  ===============  ===============  ===============
func        73.63 / 26.54    189.84 / 17.83   253.11 / 8.78
shift       71.01 / 26.54    307.86 / 17.83   433.57 / 8.78
mbist       73.63 / 26.54    189.84 / 17.83   253.11 / 8.78
==========  ===============  ===============  ===============

Against release 1.2's sign-off (+71.6 ps setup, +8.8 ps hold), setup is 0.62 ps lower and
hold 0.004 ps lower, within the goals of 70.629 and 7.782 ps. The setup margin to its goal
is 0.39 ps. The worst setup is the shift-mode path from ``presetn`` to ``prdata[14]``, and
the worst hold a scan path inside ``g_port[1].u_drift`` at FF. Wire length is 151,705 um
against 148,622 um.

A whole sign-off of the final layout with ``--record`` was running when this record was
written. Its verdict, the goals check and the checks not listed above (equivalence, gate
simulation, bench, coverage, mutants, drc, lvs, crossings, exceptions, power, IR and the
rest) are in the release record (Release 1.3).

Trial runs
----------

The flow's choices came from trial runs of the stages. Their figures are the stages' own, at
the router:

- Spares bound far from each other (59 cells, 182 nets): func setup at SS -45.88 ps, shift
  setup at SS -706.8 ps.
- ``status_start`` tapped at the held word's gate enable through a spare buffer 34 um away
  (59 cells, 182 nets): func setup at SS 3.89 ps against 1.2's 67.08 ps, shift setup at SS
  -708.57 ps, and hold -9.75 ps at SS and -0.75 ps at FF in shift. The taps are now chosen
  by timing, and none uses a buffer.
- A binding spread over the islands (57 cells, 177 nets): func setup at SS 64.67 ps, but the
  shift-mode reset path into ``prdata[4]`` at -505.17 ps.
- The next trial cut one net that ran on M7 (``nets_changed_on_m7`` 1) and ended at
  -300.35 ps of func setup at SS and -448.01 ps in shift. Taps now keep off M7.
- A refinement by swaps (68, 65 and 65 cells, 23 to 30 moves, 2,672 to 3,010 um of nets)
  left shift setup at SS at -49.71, -228.25 and -290.38 ps. In the second of these, hold at
  FF fell to 7.83 ps on an unchanged path after the final route, under 1.2's 8.76 ps, so the
  hold stage now repairs unchanged endpoints under 8 ps (three in the next trial).
- With the refinement as it stands, the core clock's nets and the late taps weighted four
  times (66 cells, 65 moves, 2,489.9 um), every mode passed: func setup at SS 63.31 ps,
  shift 59.31 ps, hold at FF 8.89 ps. This is the binding of the final layout.
- Seven insertion trials stopped because ``eco/rxfab_1_3.sdc`` did not name the spare that
  the binding had given bit 314 (``spare_regs_west_sdf_0`` once, ``spare_regs_east_sdf_1``
  six times). One more stopped because the stage had not been given the change's
  constraint file.
- The earlier build, with the spare revision ties (203 nets): func setup at SS 66.31 ps,
  hold at FF 8.80 ps. Its whole sign-off failed as given under Sign-off.
- The revision moves without the slew step (200 nets): func setup at SS 66.18 ps, shift
  64.30 ps, hold at FF 8.70 ps. Adding the slew step on the same binding gave the final
  layout.

The scratch routing keeps the held clock nets' non-default spacing by blockages. The trial
without them is not in the logs that were kept, so its effect on the clock trunk is not
given here.

Not checked
-----------

- The whole sign-off of the final layout, with its goals, equivalence, gate simulation,
  bench, coverage, mutants, drc, lvs, crossings, exceptions, power and IR checks. It was
  running when this record was written, and its result is in the release record.
- The project's own checks on the 1.3 top (``make project-checks-eco``, its bad-input run
  ``make test-project-checks-eco``) and the hand-off views with their check (``make
  views-eco``, ``make check-views-eco``). These were running too, and their results are in
  the release record.
- Whether the M1 landing shapes of the new V1 vias lie inside their pins' M1.
- Four points of sign-off's RTL comparison, among them ``u_regs.irq``, rest on random runs
  and not on a proof.
