Power ratios of the routed levels
==================================

Until now the ratios came from sign-off's own power runs (``make power-ratios``). Sign-off
times a lane at its 2 ns recovered period and refuses the partial run, so the partial ratio
was only a bound, with both active lanes at their full-load power. ``make power-routed`` now
measures every run on its own activity. The specification allows 15% of full-load
standard-cell power in idle and 30% in the partial run.

What was run
------------

- Layouts: the routed lane (DEF ``ed3b34117fc0``, built 2026-12-20 23:00) and the routed top
  (DEF ``f0220daac263``, built 2026-12-21 00:50), with the ``final.v`` and ``final.spef`` of
  the same builds. Sign-off's power runs of ``make power-runs`` read the same two DEFs.
- Bench: commit 93811f0, run by the simulator on the routed top and lane netlists with the
  kit's cell models, zero delay. Each run was simulated once to read its power window and
  once more to record SAIF over that window alone.
- Scripts: commit 223b8d8. scripts/power_saif writes each net's SAIF figures onto the cell
  pins of the net, and scripts/power_routed.tcl reads them with ``read_saif -scope`` in sta,
  with the level's SPEF, at TT.
- Clocks: each at the period that the run drove on its port, read from the activity. The
  core clock is 0.9412 ns in every run, the recovered clocks 2 ns in the workload and idle
  runs and 4 ns on all eight lanes in the partial run. Ports are driven by BUFx2 and loaded
  with 4 fF, as sign-off's port defaults give.

Each lane instance was measured at its own scope (``rxfab_tb/dut/u_lane_0`` to ``_7``), and
the top at ``rxfab_tb/dut`` with the lanes as black boxes. In every lane 39,520 of 39,522
pins were annotated. The two left are unconnected ``SN`` outputs of full adders. All 106,826
pins of the top were annotated.

Results
-------

==========  ========  ==========  ============  =================  ===========  =====
Run         Top       8 lanes     Fabric,       Register files,    Register     Duty
            cells     cells       cells         stand-in view      files at
                                                (estimate)         0.6 mW
==========  ========  ==========  ============  =================  ===========  =====
workload    5.134     18.275      23.409 mW     104.15 mW          3.209 mW     0.223
idle        1.184     0.570       1.754 mW      3.09 mW            0 mW         0
partial     2.025     2.935       4.960 mW      24.30 mW           0.676 mW     0.047
==========  ========  ==========  ============  =================  ===========  =====

In the partial run lanes 0 and 7 carry traffic and draw 1.303 and 1.305 mW at their 4 ns
recovered clock. The other six draw 0.055 mW each. The register files count in no ratio.
Their stand-in view draws its clock pins' energy on every edge, so its figures overstate
them, and the specification's 0.6 mW at full access times the measured enable duty is given
beside it.

==================================  ==============  ===============  =====
Standard-cell ratio                 Sign-off runs   This run         Limit
==================================  ==============  ===============  =====
idle                                7.42%           7.49%            15%
partial, measured                   not measured    21.19%           30%
partial, bound                      29.68%          29.98%
==================================  ==============  ===============  =====

The bound counts each lane that carries traffic in the partial run at its full-load figure
and every other lane at its idle figure, as sign-off's own runs allow. The check judges the
measured figure, which is 8.8 points under the limit. The bound is 0.02 points under it.

Lines from the run::

    partial: window 2505.0 to 6505.0 ns, core_clk 0.9412 ns, recovered clocks 4 ns, active lanes 0 7
    standard cells of the fabric: full 23.409 mW, idle 1.754 mW, partial 4.960 mW measured, 7.018 mW bound
    FIGURE idle_power_ratio_pct 7.49
    FIGURE partial_power_ratio_pct 21.19
    FIGURE partial_power_bound_pct 29.98
    PASS

Against sign-off's own power runs on the same layouts:

==========================  ================  ==========
Standard cells              Sign-off          This run
==========================  ================  ==========
lane 0, workload            2.264 mW          2.287 mW
lane 0, idle                0.071 mW          0.071 mW
top, workload               5.482 mW          5.134 mW
top, idle                   1.186 mW          1.184 mW
top, partial                2.050 mW          2.025 mW
==========================  ================  ==========

Run times on 2 threads: ``make power-routed`` took 598 s from an empty folder, of which the
simulations and the conversion took 124 s and the six sessions the rest (about 200 s for the
eight lanes of a run and 70 s for the top). With the activity kept, the sessions alone took
478 s. ``make test-power-routed`` took 100 s.

Checks of the check
-------------------

``make test-power-routed`` feeds the workload's activity written for the top's netlist alone,
which carries the lanes' ports but none of their cells. The run fails as it must::

    FAIL: rxfab_tb/dut/u_lane_0 of workload has 0.44% of its pins annotated, under 95%

Open
----

- The top's workload figure is 6.3% under sign-off's, while the idle and partial figures are
  within 1.2% of it. Sign-off reads its own extraction and this run the flow's SPEF. That
  difference was not traced.
- The simulation has no delays, so glitch power is not counted at either level.
- The register file figures rest on the kit's typical-only stand-in view and are estimates.
- The layouts were rebuilt during this work (lane DEF ``ed11842c6f21``, top DEF
  ``a15afa6438d3``). The figures here are of the earlier builds.

Release layouts
---------------

``make power-runs``, ``make power-ratios`` and ``make power-routed`` were run again on the
layouts of commit 9bdd668, built from empty in a fresh clone. Every pin of both levels was
annotated (78,887 at the top, 39,744 in each lane).

==========  ========  ==========  ============  ==================  ===========
Run         Top       8 lanes     Fabric        Register files,     Register
            cells     cells       cells         stand-in view       files at
                                                (estimate)          0.6 mW
==========  ========  ==========  ============  ==================  ===========
workload    5.230     18.032      23.262 mW     104.15 mW           3.209 mW
idle        1.347     0.506       1.853 mW      3.09 mW             0 mW
partial     2.169     2.848       5.017 mW      24.30 mW            0.676 mW
==========  ========  ==========  ============  ==================  ===========

====================  ==============  ===============  =====
Standard-cell ratio   Sign-off runs   Routed runs      Limit
====================  ==============  ===============  =====
idle                  7.92%           7.97%            15%
partial, measured     not measured    21.57%           30%
partial, bound        30.05%          30.33%
====================  ==============  ===============  =====

The bound now lies above 30%, so ``make power-ratios`` judges only the idle run and prints
the bound, and the partial run is judged by the measured figure of ``make power-routed``
(commit 61fab09).
