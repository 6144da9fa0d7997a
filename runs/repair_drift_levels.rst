Repair: clock drift within the window, and lanes of one port with different targets
===================================================================================

Both repairs are in the target and level logic of the lanes and the top. The runs below were
made in Verilator with ``signoff run signoff/rxfab.toml --only design,bench -j 2`` and in the
simulator, on two cores.

Drift within the window
-----------------------

A lane captures T from one occupancy sample at the release, so T lies up to an entry off the
lane's mean level, either way, depending on the arrival phase in that slot. ``lvl_high`` fired
above T + ``cfg_drift`` + 1, which left room for the arrival jitter only. When a lane's
recovered clock had drifted ``cfg_drift`` blocks, that lane, or the other lanes after the
slots its lag made the port skip, reached T + ``cfg_drift`` + 2 and a DisplayPort port
realigned.

The limit is now T + ``cfg_drift`` + 2 (rtl/rxlane_track.sv), one entry for the jitter and one
for the error of T. The drift window is unchanged. A lane whose clock drifts is read in the
same slots as the others, so its words stay paired and only the FIFO levels move, while the
window follows slips of whole blocks. The specification's Drift window section now derives
both from floor((D - 2) / 4) blocks, and Core clock side gives the new limit. The existing slip
steps of the drift run (one block followed, two blocks realign through the window overflow)
pass unchanged.

The drift run now ends with both ports on fresh 16 Gbps lines (CADENCE 8), lanes 2 and 5
started 4.5 ns late. Lane 2 runs 1% slow and lane 5 1% fast until each has moved one block,
then at the nominal rate for 800 ns, then one block to the other side and 800 ns again. Both
ports must stay in TRACK with REALIGNS 0 and DRIFT_FIXES 0, and the scoreboard checks every
word. The two directions meet an error of T of either sign.

==========================  ===============================================  ==================
Run ``drift``               1e718db RTL, new test (5d25918)                  repaired (57ba12c)
==========================  ===============================================  ==================
Verilator                   ``port 0 REALIGNS 1, expected 0`` at 11970 ns,   ``BENCH PASS``
                            ``port 0 REALIGNS 2, expected 0`` at 14465 ns,   (15 us)
                            ``BENCH FAIL: 10 errors``
the simulator               both ports realign in both directions,           ``BENCH PASS``
                            ``BENCH FAIL: 20 errors``
==========================  ===============================================  ==================

Port 1 does not realign on 1e718db in Verilator, so there the failure comes from port 0 alone.
The two simulators order some events differently, and the arrival phases differ with them.

Probes, made in the simulator on local copies that are not committed (a level monitor bound
into the lane, the pre-start delay of lanes 2 and 5 varied, a top with ``DRIFT_DEPTH`` 12):

=====================================  ================  ============================
Probe                                  old limit         new limit
=====================================  ================  ============================
depth 6, one block, 12 start delays    12 of 12 realign  none realigns, highest T + 3
depth 12, two blocks, 9 start delays   7 of 9 realign    none realigns, highest T + 4
=====================================  ================  ============================

The depth 12 runs left out the slip steps, which are set for a depth of 6. With the high limit
taken out, 28 more runs at depth 6 with one block of drift and other lane skews and start
delays saw no lane above T + 3.

Different TARGET values in one port
-----------------------------------

Each lane captured T from its own ``TARGET``. The port reads all its lanes in the same slots
and in DisplayPort skips every slot while any lane shows ``lvl_low``, so the lane with the
larger T kept the port filling while the others passed their high limit, and the port
realigned without end. In USB modes the same levels would send adds and drops against each
other.

Each port now registers the largest ``TARGET`` of its active lanes (rtl/rxfab.sv, inactive
lanes count as 0) and drives it to ``cfg_target`` of its four lanes. The specification's Core
clock side states the rule, and Latency and throughput states the fill of TARGET slots within
two and the FIFO delay of about TARGET block periods on the port's latest lane.

The bonding run now ends with both ports switched off and on again with FLIP changed, lane 2
at TARGET 12 and lane 6 at TARGET 4 beside 8 on the other lanes. Both ports must track for
1 us with REALIGNS 0, fills of 12 and 8 slots within two, DRIFT_FIXES 0 and no lane error
after the new alignment.

==========================  ===============================================  ==================
Run ``bonding``             1e718db RTL, new test (5d25918)                  repaired (57ba12c)
==========================  ===============================================  ==================
Verilator                   ``port 0 REALIGNS 5, expected 0``,               ``BENCH PASS``
                            ``port 1 REALIGNS 5, expected 0``,               (23 us)
                            ``port 0: no fill measured``,
                            ``BENCH FAIL: 30 errors``
the simulator               the same lines, ``BENCH FAIL: 30 errors``        ``BENCH PASS``
==========================  ===============================================  ==================

In 5d25918 the higher TARGET sat on lane 1. It was moved to lane 2 so that the comparison of
lanes 2 and 3 is covered, and the moved sequence fails on 1e718db with the same lines in the
simulator. Verilator was not run on 1e718db with the moved sequence.

Sign-off runs and wall times
----------------------------

At 57ba12c the bench passes 24 of 24 in Verilator, and all 12 runs pass in the simulator.
Coverage gives 99.673% of lines (1221 of 1225) and 98.772% of branches (563 of 570). The wall
times below come from the two bench builds run side by side on a shared machine, run by run.

==========  =========  =========
Run         1e718db    57ba12c
==========  =========  =========
workload    1.042 s    1.138 s
idle        0.804 s    0.795 s
partial     1.267 s    1.235 s
skp_add     0.655 s    0.665 s
skp_drop    1.105 s    1.189 s
legacy      0.880 s    0.884 s
bonding     3.471 s    3.644 s
drift       1.431 s    2.142 s
markers     1.006 s    1.097 s
resets      2.026 s    2.098 s
protocol    0.957 s    1.003 s
bist        2.055 s    2.149 s
total       16.70 s    18.04 s
==========  =========  =========

The drift run grows from 9 to 15 us of simulated time and the bonding run from 21 to 23 us.

Not run
-------

Mutants, synthesis, layout and timing were not run, nor coverage on 1e718db. No exception
changed: ``cfg_target`` stays on the core side of the lane, and its source is still a core
clock register. The other depths can only be reached by a local copy of the top, since the
bench sets no parameter. The simulator's bench target in the make include names no library
that holds the tie cells of ``id_revision``, so it was run with ``KIT_CELLS`` given on the
command line.
