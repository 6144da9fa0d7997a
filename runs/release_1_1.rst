Release 1.1
===========

The release run rebuilt release 1.0 at both levels and release 1.1's ECO from a fresh clone
of commit 2ed0f7f, with build/ an empty folder, and ran the release sign-off of the lane, of
release 1.0's top and of release 1.1's top, and every own check on both tops::

    git clone <repository> src && cd src && ln -s <empty folder> build
    make signoff NUM_CORES=8

``make signoff`` takes each level through synthesis, layout, the ECO stage, GDS and the
hand-off views, checks the views, then builds release 1.1: the patched copy of the sources
(``make eco-source``), the patched top's synthesis, and the ECO's stages on 1.0's routed
top through to its GDS (``make eco-synth eco-gds``). It then runs ``signoff run --release``
on signoff/rxlane.toml, signoff/rxfab.toml and signoff/rxfab_eco.toml, the sign-off power
runs and the project's own checks on 1.0's top, and the same on 1.1's top. Each ``record``
check compares the main figures with runs/signoff.csv: the lane and 1.0's top with the rows
of runs/signoff_3.rst, 1.1's top with the rows that the whole run of commit 10cd608 wrote
(runs/rxfab_eco_2.rst).

The run started at 19:54:49 and ended at 21:49:12 on 2026-12-21 (114 min 23 s of wall
time, ``-j 8``).

Verdicts
--------

::

    rxlane-layout            PASS   133s
    rxfab-layout             PASS   771s
    views-check              PASS   163s
    rxfab-eco-layout         PASS   379s
    rxlane-signoff           PASS   734s
    rxfab-signoff            PASS  1288s
    rxfab-eco-signoff        PASS  1089s
    power-runs               PASS   547s
    project-checks           PASS   643s
    eco-power-runs           PASS   536s
    eco-project-checks       PASS   579s
    11 passed, 0 failed

    SIGNOFF PASS rxlane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxfab: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS rxfab_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

All three ``record`` checks passed, 21 of 21 items each. ``lock`` is not applicable in a
clone outside the project's working folder; ``signoff lock`` in the working folder on the
same commit ended in ``LOCK PASS``. The view check read back 94 views and checks with none
failing.

Release 1.1's top (signoff/rxfab_eco.toml)
------------------------------------------

From report.json of the release run of signoff/rxfab_eco.toml::

    frozen    5 of 5 items passed (ports, pins, pin order, outline, placement against 1.0's final DEF)
    goals     7 of 7 items passed
    cells_added 87   cells_moved 0   cells_removed 0   cells_resized 0   nets_rerouted 253
    synth_cells 13858 (the patched top resynthesized whole, for equiv and rtl)
    placed_cells 21890   all_levels_cells 75303

    slack, ns   func SS    func FF    shift SS   shift FF   mbist SS   mbist FF
    setup       +0.0763    +0.2585    +0.1044    +0.4648    +0.0763    +0.2585
    hold        +0.0311    +0.0099    +0.0311    +0.0099    +0.0311    +0.0099

    core_cycles_per_block 7.0103   idle_sram_duty_pct 0
    coverage  lines 99.67%, branches 98.75%
    mutants   29 of 30, 17 of 20 in control logic
    bench 24 of 24, gatesim 24 of 24 on the ECO netlist, drc 0 violations, ir 1.49%

Release 1.0's top under the same run: setup +76.1 ps, hold +10.0 ps, mutants 29 of 30 and
17 of 20 (28 of 30 at release 1.0, before the bench change of runs/bench_4.rst), coverage
99.67% and 98.75%. The lane: setup +27.7 ps, hold +7.9 ps, mutants 28 of 30 and 19 of 20.

Own checks on release 1.1's top
-------------------------------

::

    FIGURE clock_gated_flops_pct 96.75
    FIGURE slvt_cells_pct 0.00
    FIGURE idle_power_ratio_pct 7.93                (sign-off's power runs)
    FIGURE partial_power_bound_pct 30.06
    FIGURE idle_power_ratio_pct 7.98                (routed netlists)
    FIGURE partial_power_ratio_pct 21.57
    FIGURE partial_power_bound_pct 30.33
    FIGURE lane_ir_power_mw 4.0327
    FOUR-STATE PASS at 4455.0 ns                    (patched RTL, and the ECO's netlist)
    total: 24 chains, 24 pass, 0 fail
    VDD both levels at 1.25 times the workload's power: 7.612 mV (1.087%), limit 3.0%: PASS
    VSS both levels at 1.25 times the workload's power: 8.681 mV (1.240%), limit 3.0%: PASS
    SS func  loop  worst setup slack 280.52 ps (lanes 4->4); 0 hold buffers on the loop: none
    FF func  hold  worst ps by class: lane 8.22 (0 failing), top 10.00 (0 failing), edge 23.87 (0 failing)
    SS func  core_clk arrival 313.3 to 385.2 ps (mean 340.6); lane means 336.2 to 361.1, spread 24.91 ps against 30

On release 1.0's top the same checks gave 96.76%, 0.00%, 7.92% and 30.05%, 7.97%, 21.57%
and 30.33%, 4.0327 mW, four-state pass, 24 of 24 chains, 1.087% and 1.240%, loop +280.57 ps
and FF hold 8.22, 9.10 and 23.80 ps by class: the figures of runs/release_1_0.rst.

Sameness with the earlier builds
--------------------------------

The final DEFs of the lane, of 1.0's top and of 1.1's top, and 1.1's final netlist, equal
those of the build on which the record runs and runs/rxfab_eco_2.rst were made, apart from
the DEFs' date lines. The three GDS files have the sizes of that build's (13,273,850,
42,924,020 and 43,058,848 bytes) and differ from them in 870, 1,236 and 1,236 bytes; which
records those bytes sit in was not read. The sign-off figures of all three configurations
equal the record rows.

Not run in this release
-----------------------

- The bad-input cases of the own checks were not part of ``make signoff``. After the run,
  ``make test-project-checks`` ran on the release build (1.0's top) in 101 s and ended with
  exit 0, every check rejecting its bad inputs. With the ECO top's settings the four-state
  check's own test failed without a verdict: its mutant copy could not hold the patched
  files, which lie outside rtl/. After that fix to the make rules (no flow input changed),
  ``make test-project-checks-eco`` ran on the same build in 103 s and ended with exit 0, the
  reset removal found in the patched RTL and both netlist cases.
- Sign-off's drc deck ran on a sample of windows, as the command draws them.

After the release run, ``.ci/run`` on a fresh clone of commit 2ed0f7f, with an empty HOME,
passed in 8 min 27 s (8 passed, 0 failed), with the bench, coverage and mutants of both
levels and of release 1.1's patched top.
