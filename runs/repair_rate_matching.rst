Repair: USB rate matching on bonded lanes
=========================================

Cause
-----

Two faults of the lane tracker on 1e718db let the lanes of a bonded USB port act on one add
or drop differently, or a marker period early.

- The lane counted a marker read on ``entry_valid``, two cycles after the read, while the
  bonding controller counts it at the read. A request sent at the three-marker limit took the
  marker number M + 1 in the controller's count, so an adjustment could follow the previous
  one by two marker periods.
- A lane ignored a request while its previous one was still in its handshake, which ends only
  after the recovered side writes the SKP block that follows the previous marker M + 2. With
  the SKIP block late after the marker, or with skewed lanes, one lane of the port had
  finished and the other had not, so only one lane applied the request. The slots then
  carried different blocks up to the next marker, where the drift window dropped words.

Fix
---

The lane counts a marker on ``rd_en`` with ``head_marker``, in the cycle in which the
controller counts it, so a request names exactly M + 2. Every request is written into a
queue of one entry (four flops a lane) with the marker number of its own cycle, and starts
once no handshake runs. Every lane of the port takes the same number in the same cycle, so
every lane applies the request at the same SKP block, whenever its own handshake ends.
Since requests always pass the queue, ``sk_add`` and ``sk_drop`` reach an OR, an AND and the
queue's enables inside the lane, the same logic as before the repair. The bonding controller
is unchanged, because it no longer needs to know when the lanes finish. The operation and
marker number that cross to the recovered side still change only between handshakes, so
their crossing entry and constraints stand as written. The specification's Read control now
states the count at the read and the queue.

Test
----

The lane checker now rejects two SKP adjustments on a lane less than three markers apart
(it allowed two). ``skp_add`` and ``skp_drop`` end with a directed sequence on port 0: USB4,
the second lane six blocks behind the first, marker period 40, one SKIP block a period eight
entries after its marker, TARGET 6, and recovered clocks 2000 ppm slow (adds) or 8000 ppm
fast (drops). When the port reads the third marker after a request, the lane ahead has
written the SKIP block that applies it and the lane behind has not, and the port asks again
at once. The sequence waits for four adjustments and checks that both lanes made them at the
same SKIP blocks, that ``DRIFT_FIXES`` does not move, that the lanes count no errors and that
the port does not realign. The port checker sees out-of-step slots.

The values were chosen by a sweep of an earlier form of the sequence, which took the skew,
the SKIP position and the clock offset from the command line. On 1e718db it failed for adds
at 2000 ppm at SKIP positions 6 to 10 (skew 4) and 6 to 12 (skew 6), with slots out of step,
and at 4000 ppm with adjustments two markers apart. On the first form of the repair, which
started a request at once when no handshake ran, it passed at skews of 4 and 6 blocks, SKIP
positions 2 to 34 and offsets of 2000 to 10000 ppm (adds) and 4000 to 8000 ppm (drops),
except that 4000 ppm gave only three drops within the wait. On the final
form the same sweep at skews of 2, 4 and 6 blocks, SKIP positions 2 to 34, 2000, 4000 and
10000 ppm slow (adds) and 6000 and 8000 ppm fast (drops) passed in all 120 runs. A skew of 8
blocks never reached TRACK at TARGET 6, on 1e718db as on the repair, which is a limit of the
alignment and not of rate matching.

Results
-------

Verilator, seed 1, sign-off bench check. On 1e718db the rows are the repaired bench with the
RTL of 1e718db.

=========  =============================================================  ===================================================
Run        1e718db                                                        Repaired
=========  =============================================================  ===================================================
skp_add    BENCH FAIL: 137 errors. ``slot 1 holds block 609 word 0 but    BENCH PASS. ``4 adjustments paired, slot 0 after
           slot 0 holds block 608 word 4``, ``fewer than four SKP         blocks 368 488 608 728``
           adjustments made by both lanes together``, ``DRIFT_FIXES
           moved from 0 to 1``, ``REALIGNS 2, expected 1``
skp_drop   BENCH FAIL: 12 errors. ``slot 0 lane 3: SKP units adjusted     BENCH PASS. ``4 adjustments paired, slot 0 after
           less than three markers apart`` at 4629.8 ns (existing         blocks 448 568 688 808``
           sequence) and 19335.1 ns (new one), ``slot 1 lane 2: expected
           06ea55a88, got 34d4ba55a``, ``DRIFT_FIXES moved from 0 to 1``
others     BENCH PASS                                                     BENCH PASS
=========  =============================================================  ===================================================

In the new sequence every adjustment is three marker periods after the one before. A
temporary print in the tracker, removed again, showed that the lane behind queued three of
the four adds behind a running handshake while the lane ahead did not, and one of the four
drops; no request found the queue full in any run. The sign-off coverage check gives 99.675%
of lines (1227 of 1231) and 98.765% of branches (560 of 567), with every line and branch of
the queue covered. All 12 runs also pass in the simulator. Its make include does not list
the kit's file with the tie cells, so that file was added to the cell list on the command
line.

Wall times of the sign-off bench, on a shared machine:

==========  ==============  ==============
Run         1e718db bench   Repaired bench
==========  ==============  ==============
skp_add     0.778 s, 9 us   0.995 s, 15 us
skp_drop    1.007 s, 16 us  1.378 s, 21 us
12 runs     16.7 s          18.5 s
==========  ==============  ==============

The two runs gain 0.59 s and 11 us of simulated time together. The other runs moved by load
alone (bonding from 3.571 to 3.660 s, bist from 2.051 to 2.364 s).

Not run
-------

Mutants, gate-level simulation, synthesis, equivalence and layout were not run, nor the
lane's rtl, structure and crossings checks, which need the lane's layout. The directed
sequence in the bench is one phase, skew and SKIP position. Lines that break the
specification (no SKP block in a period, a period below 40 entries) may fill the queue, and
a request that finds it full is ignored by that lane.
