IR map of both levels at the register files' measured duty
=============================================================

The static drop of the lane and the top was mapped with ``make ir-map`` (and ``make
ir-map-pictures`` for the pictures below) on the routed layouts that sign-off's power runs
had read: the lane DEF ``ed3b34117fc0`` (built 2026-12-20 23:00) and the top DEF
``f0220daac263`` (built 2026-12-21 00:50), with the top's bump list of the same build, the
lane LEF as written 2026-12-21 04:10, and scripts/ir_map of commit 531f344. Standard cells
draw the instance power of sign-off's power check of each level on the workload run at TT.
Every register file draws the specification's 0.6 mW at full access times its enable duty,
which the routed power run (runs/power_2.rst) measured in the workload run. The register
file figures rest on the kit's typical-only stand-in view and are estimates.

At duty 1.0 the map repeats the earlier map of these layouts to within 0.002 mV.

Duty of the register files
--------------------------

The duty was read from the simulator's SAIF of the workload run on the routed netlists,
over the run's power window (2,190 to 6,690 ns). For each of the 24 register files we took
the high time of ``wen_in`` and of ``ren_in`` over the window. Both enables are registered
on their port's clock, so the high time is the share of that port's clock edges with an
access. The duty is the mean of the two ports over all 24 macros:

============  ===========================  =========================
Port          enable high, mean (range)    clock
============  ===========================  =========================
write         30.31% (30.29 to 30.31%)     recovered, 2 ns
read          14.27% (14.26 to 14.27%)     core, 0.9412 ns
duty          0.2229                        
============  ===========================  =========================

The bench prints its own figure for the same run, 28.53%, which counts the enabled edges of
both ports against core cycles alone. Both give the same 682 writes and 682 reads a macro in
the window. At full access (duty 1.0) both enables are high on every edge of their clock.

Drop of each level
------------------

The worst point of each rail is the worst pin in the solver's voltage file. At duty 1.0 the
figures of the lane are unchanged to the microvolt, because its worst pins sit on the cell
rails beside the macro clock buffers, away from the straps that carry the macros' current.
The VDD pin of ``u_ram.u_macro_0`` drops 0.09 mV at the measured duty and 0.38 mV at 1.0.

========  =====  ==========  ================  =========================  =======  ========================
Level     Rail   Power       Worst drop        Where (um)                 Limit    At duty 1.0
========  =====  ==========  ================  =========================  =======  ========================
rxlane    VDD    2.666 mW    2.118 mV, 0.303%  macro_clock_buffer_3       0.6%     4.064 mW, 2.118 mV
                                               (19.521, 53.190)
rxlane    VSS    2.666 mW    2.014 mV, 0.288%  macro_clock_buffer_3       0.6%     4.064 mW, 2.014 mV
                                               (19.521, 52.920)
rxfab     VDD    26.805 mW   7.304 mV, 1.043%  clkbuf_leaf_4__04855_      1.8%     37.995 mW, 8.934 mV
                                               (323.460, 99.090)
rxfab     VSS    26.805 mW   7.983 mV, 1.140%  _19924_ (69.876, 107.460)  1.8%     37.995 mW, 9.606 mV
========  =====  ==========  ================  =========================  =======  ========================

The top counts each lane at 2.666 mW (2.264 mW of standard cells from the lane's run, and
three register files at 0.134 mW), or 4.064 mW at duty 1.0.

Both levels together
--------------------

A lane's cell sees the top's drop at the lane's supply pins plus the lane's own worst drop.
The table takes the worst lane for each rail and scales the sum to 1.25 times the
workload's power, since a static drop grows in proportion to the power.

=====  ========  ==============  ===========  ===========  =================  =====  =================
Rail   Duty      Worst lane      Top, to the  Lane, worst  Sum at 1.25 times  Limit  Sum at duty 1.0
                                 lane's pins  inside       the workload                 and 1.25 times
=====  ========  ==============  ===========  ===========  =================  =====  =================
VDD    0.2229    u_lane_7        4.695 mV     2.118 mV     8.516 mV, 1.217%   3%     10.967 mV, 1.567%
VSS    0.2229    u_lane_2        5.487 mV     2.014 mV     9.376 mV, 1.339%   3%     12.499 mV, 1.786%
=====  ========  ==============  ===========  ===========  =================  =====  =================

Lines from the top's map at the measured duty::

    VDD bumps to lane cells: worst 6.813 mV (0.973%) through u_lane_7, 4.695 mV to its pins and 2.118 mV inside, limit 2.40%: PASS
    VDD both levels at 1.25 times the workload's power: 8.516 mV (1.217%), limit 3.0%: PASS
    VSS bumps to lane cells: worst 7.501 mV (1.072%) through u_lane_2, 5.487 mV to its pins and 2.014 mV inside, limit 2.40%: PASS
    VSS both levels at 1.25 times the workload's power: 9.376 mV (1.339%), limit 3.0%: PASS

Pictures
--------

Each picture is drawn by scripts/ir_map from the solver's voltage file of the measured duty's
map and copied here by ``make ir-map-pictures``. A bin shows the largest drop of its pins,
from dark blue at 0 to red at the rail's worst pin, which a white cross marks. The strip at
the bottom is the scale. Grey bins hold no pin: the register files at the lane, and the
lanes' insides at the top, where each lane shows as the single point of its supply pins.

================================  =========================  ====================
Picture                           Scale                      Generator
================================  =========================  ====================
runs/ir_rxlane_vdd.png            0 to 2.118 mV              scripts/ir_map
runs/ir_rxlane_vss.png            0 to 2.014 mV              scripts/ir_map
runs/ir_rxfab_vdd.png             0 to 7.304 mV              scripts/ir_map
runs/ir_rxfab_vss.png             0 to 7.983 mV              scripts/ir_map
================================  =========================  ====================

Run times on 2 threads: ``make ir-map`` took 198 s for both duties (about 20 s for each
lane analysis and 70 s for each top analysis), ``make test-ir-map`` 90 s.

Not covered
-----------

- The map is static and at TT, with the standard cells' power from sign-off's own power run
  of each level. The register files' 0.6 mW and the duty are estimates on the stand-in view.
- The top's configuration types each lane at 3.96 mW for sign-off's own drop check, where the
  lane's run gives 4.06 mW at duty 1.0 (see ``make lane-power``). The map derives its lane
  figure itself, so it is not affected.
- The layouts were rebuilt during this work (lane DEF ``ed11842c6f21``, top DEF
  ``a15afa6438d3``). The figures here are of the earlier builds and were not repeated on the
  new ones.
- The new summed-drop limit was seen to fail on a lane map claiming 16 mV inside the lane
  (``make test-ir-map``, 28.3 mV or 4.05% on VDD). It has not failed on a real layout.

Release layouts
---------------

``make ir-map`` and ``make ir-map-pictures`` were run again on the layouts of commit
9bdd668 (built from empty in a fresh clone, with the instance power of sign-off's record
runs of runs/signoff_3.rst and the duty of the routed power run on those layouts, 0.2229).
The four pictures in runs/ are now those of this run.

=====  ========================  ========================  ================  =================
Rail   Lane, worst               Top, worst                Both levels at    At duty 1.0 and
                                                           1.25 times        1.25 times
=====  ========================  ========================  ================  =================
VDD    1.468 mV, 0.210%          7.440 mV, 1.063%          7.612 mV, 1.087%  10.062 mV, 1.437%
VSS    1.487 mV, 0.212%          7.669 mV, 1.096%          8.680 mV, 1.240%  11.805 mV, 1.686%
=====  ========================  ========================  ================  =================

The lane counts 2.634 mW (4.033 mW at duty 1.0) and the top 26.52 mW (37.71 mW). The
worst lanes are u_lane_7 (VDD) and u_lane_2 (VSS), as before.
