Release 1.1 ECO on release 1.0's routed top
===========================================

Release 1.1 adds the lane lock-loss interrupt (``IRQ_STATUS[3]``, ``IRQ_ENABLE[3:0]``, ID
0x4C43_5802). The RTL change is ``eco/rxfab_1_1_rtl.patch``, applied by ``make
eco-source`` to a copy of the sources. The ECO puts it into release 1.0's routed top
(``build/rxfab/final.odb``, rebuilt by make from the committed files) without moving any of
its cells. The figures below are from the layout that make builds at commit 10cd608,
with ``NUM_CORES=8``.

.. image:: rxfab_eco_routed.png
   :alt: release 1.1 top, added logic in red and repair cells in yellow

The picture is written by ``scripts/eco_picture`` (``make runs/rxfab_eco_routed.png``). The
added logic is marked in red and the repair's buffers and delay cells in yellow, each as a
2 um square. The red row along the lanes' top edge is the lock-loss OR, one gate at each
lane. The cluster near the middle is the register file's new logic.

The added logic
---------------

``eco/rxfab_1_1_logic.sv`` is the logic that 1.1 adds, written on the signals of 1.0's
netlist. Its inputs are taps on 1.0 nets (the QN of registers such as ``commit_q`` and
``address_q``, the D pins of ``access_q``, ``write_q`` and ``address_q`` for the APB
inputs, the lanes' ``st_lock_loss`` pins, and the clock leaves of the neighbouring
registers). Its four outputs take over the D pins of ``prdata[0]``, ``prdata[1]``,
``prdata[3]`` and ``irq``, whose old nets become inputs. Three choices kept it small and off
1.0's critical paths:

- The event flag sits in the status source, beside ``status_request_q``. A first version had
  it beside ``bist_gate_enable_q``, 46 um from the status word's gate, and tapped the core
  reset at its root. That loaded the gate enable's path (``u_core_reset`` to
  ``u_status_held_gate``), the top's worst at FF, and took setup at SS from 72.1 to 58.0 ps
  at the router. The resets are now tapped at the buffer of their tree nearest to a new
  register.
- The eight lanes' losses are ORed along the lane row, from each end towards the middle,
  one two-input gate at each lane (kept whole by synthesis). A single OR tree in the middle
  had needed 17 slew and wire-length buffers on the lanes' pins and its own inputs.
- ``IRQ_ENABLE[3]`` takes ``lane_target[0]``'s next value, which is already ``wdata_q[3]``
  out of reset, so it needs no gate of its own.

Synthesis of the logic alone (``make eco-logic``) gives 45 cells: 5 registers, 7 OR gates
of the lane row, 14 inverters for the QN taps and 19 other gates. The goal on
``cells_added`` is twice that, 90.

Stages
------

========================  ==========================================================
``eco_1_1.tcl``           taps, new cells with the patched synthesis's register names,
                          scan, legalization with every start cell locked, incremental
                          route of the touched nets (``5_insert.odb``)
``eco.tcl`` (1.0's)       repair in func, shift and mbist at SS and FF, 3 ps hold
                          margin, no moves (``5_eco.odb``)
``eco_1_1_hold.tcl``      the new paths' endpoints held to 13 ps (``5_hold.odb``)
``final.tcl`` (1.0's)     fill, outputs, extraction, GDS
========================  ==========================================================

Fill gives way to the new cells and is placed again by the final stage. Every start cell is
marked do-not-touch, so that repair neither resizes nor removes one, and each legalization
locks them. The insertion stage stops if a start cell has moved or changed master.

Scan: each new register is a scan flop on the clock leaf of its neighbour and goes into the
neighbour's chain just ahead of it. The link into it is the neighbour's old link, and the
link out of it joins two flops on one leaf net and edge. ``status_event_q`` went into chain
5, ``status_held_q[313]`` into chain 10, ``status_words[313]`` into chain 9 and both
``pclk`` registers into chain 6. The ECO writes its own scan table with those chains one
flop longer.

Results
-------

================================  =========  ==================================
Stage                             Cells      Other
================================  =========  ==================================
insertion                         45 added   largest move in legalization
                                             5.31 um, 103 nets touched, router
                                             markers 0, 0.1 min
repair (1.0's ECO stage)          42 added   1 new cell resized, 77 nets
                                             rerouted, markers 0
new-path hold                     0 added    1 delay cell grown (HB3 to HB4), 2
                                             nets rerouted; worst new endpoint
                                             11.5 to 15.3 ps at the router
================================  =========  ==================================

Of the 42 repair cells, 16 delay cells pad new paths, which ``pclk``'s 150 ps of hold
uncertainty needs, and 7 buffers drive new nets. 16 delay cells, 2 buffers and one wire
buffer sit on 1.0 paths: their hold had been between 3 and 4 ps, the ECO stage's margin,
and the new sinks on their clock leaves and the new wires beside them took it under 3 ps.

Sign-off's ``frozen`` check against ``build/rxfab/final.def`` (ports, pins, pin order,
outline, placement kept):

=================  ======
cells_added        87
cells_removed      0
cells_resized      0
cells_moved        0
nets_rerouted      253
=================  ======

Sign-off's slack by mode and corner, release 1.0's top (rebuilt at the same commit) against
the ECO's, in ps:

==========  =============  =============  ============  ============
Mode        Setup SS       Setup FF       Hold SS       Hold FF
==========  =============  =============  ============  ============
func        76.1 / 76.3    263.9 / 258.5  31.2 / 31.1   10.0 / 9.9
shift       132.3 / 104.4  468.0 / 464.8  31.2 / 31.1   10.0 / 9.9
mbist       76.1 / 76.3    263.9 / 258.5  31.2 / 31.1   10.0 / 9.9
==========  =============  =============  ============  ============

The worst hold is 1.0's own path into ``cfg_armed_q``'s scan input at both, 9.951 ps and
then 9.891 ps. Nothing of that path changed, but its clock leaf gained a sink and wires
were laid beside it. Before the hold stage, sign-off read 9.6 ps on a new path
(``wdata_q[3]`` to ``IRQ_STATUS[3]``), where the router read 13 ps. The ECO's hold goal is
therefore 1.0's figure less half a picosecond. Shift setup at SS fell from 132.3 to 104.4 ps
on the new read path of ``prdata[3]`` from ``presetn``.

Sign-off and the project's checks
---------------------------------

The whole sign-off of ``signoff/rxfab_eco.toml`` on the sources and layout of commit
10cd608 (``signoff run signoff/rxfab_eco.toml -j 8``, after a whole run of the lane) ended
in ``SIGNOFF PASS rxfab_eco: 31 passed``, antenna, rebuilt and faults not applicable. It
is not the release run: that is ``make signoff`` from a clean clone, with ``--release``,
made later on commit 2ed0f7f (runs/release_1_1.rst). Its record check compared with the row that two record runs
(``--record --only``, layout and timing checks, then bench, power and the rest) wrote into
runs/signoff.csv on the same layout.

::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    figures: ... setup_slack_ns=0.076279 hold_slack_ns=0.009891 ... power_mw=37.695
    SIGNOFF PASS rxfab_eco: 31 passed; not applicable: antenna, rebuilt, faults

==================================  ===========================  ==========
Goal                                Bound                        Measured
==================================  ===========================  ==========
``cells_moved``                     at most 0                    0
``cells_added``                     at most 90 (2 x 45)          87
``setup_slack_ns``                  at least 0.076062 (1.0)      0.076279
``hold_slack_ns``                   at least 0.0095              0.009891
``bench_core_cycles_per_block``     at most 7.0103 (1.0)         7.0103
==================================  ===========================  ==========

The bench (12 runs, 24 of 24 with the design check) and gate simulation of every run on
the ECO's routed netlist pass, coverage is 99.67% of lines and 98.75% of branches, and 29 of
30 mutants and 17 of 20 in control logic are caught (runs/bench_4.rst). The drop in the
ECO's own power run is 1.38% on VDD and 1.49% on VSS against 1.8%.

The project's checks on the ECO top (``make power-runs-eco project-checks-eco``), all
passing:

==============================  ====================================  =================
Check                           ECO top                               1.0 top
==============================  ====================================  =================
flops behind clock gates        96.75% of 14,011                      96.76%
SLVT share                      0.00%                                 0.00%
scan shift                      24 of 24 chains (chains 5, 6, 9 and   24 of 24
                                10 one flop longer)
four-state, patched RTL         pass                                  pass (RTL)
four-state, routed netlist      pass (``apb_irq`` known)              pass
idle power ratio (routed)       7.98%                                 7.97%
partial power (routed)          21.57%, bound 30.33%                  21.57%, 30.33%
lane power typed at the top     4.03 mW, -0.07% from the derived      4.03 mW
drop of both levels at 1.25x    1.09% VDD, 1.24% VSS (measured duty)  1.09%, 1.24%
flat timing                     setup across the lane edge +71.9 ps,  the same
                                hold +8.2 ps in the lanes, +10.0 ps
                                at the top; loop +280.5 ps at SS,
                                +70.1 ps hold at FF
==============================  ====================================  =================

The 1.0 figures are those of runs/release_1_0.rst, except the four-state check on the
routed netlist, which is new and was run on the 1.0 top of this build.

Not checked
-----------

- The release run of 1.1 was not part of this record; it was made later on commit 2ed0f7f
  and ended in ``SIGNOFF PASS`` for all three configurations (runs/release_1_1.rst).
- The ECO's hold stage pads only the endpoints of new paths. The router read them about
  4 ps more optimistically than sign-off (13.3 against 9.6 ps on ``wdata_q[3]`` to
  ``IRQ_STATUS[3]``), which the stage's 13 ps target covers; no other margin was studied.
- The added logic was not proved against the patched RTL on its own: the proof is sign-off's
  ``equiv`` (against the patched RTL's synthesis) and ``rtl`` checks of the whole ECO
  netlist.
- The register files rest on the kit's typical-only view, as in 1.0.
