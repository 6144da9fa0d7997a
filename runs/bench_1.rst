First bench runs on the whole RTL
=================================

The twelve bench runs were first run on the RTL of commit 1787bf4. Five passed. In the
others the DisplayPort 128b/132b ports realigned with a clean input: REALIGNS counted up
(15 and 43 over the 20 us of the bonding run), the output paused, and it restarted at a
marker.

::

    port 0: no valid word from core cycle 3492 to 3737 (3517.3 ns)
    BENCH ERROR port 0 at core cycle 3737 (3517.3 ns): slot 0 lane 0: expected 19dfee504, got 34d4ba55a (block 438 word 0)

The cause was the drift flag. ``lvl_high`` fired at T + ``cfg_drift``, but blocks arrive 6 or
8 core cycles apart, so a slot can see two writes and a lane sits one entry over T by
arrival jitter alone. In DisplayPort mode that counts as drift past the window. The
specification now puts the flag one entry higher. The same round reset the core copy of the
configuration by ``presetn`` alone, so a core reset no longer turns the lanes off, and built
the reset synchroniser's scan bypass from library cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (1787bf4)
     - After (8bb7fa4 and later)
   * - workload
     - FAIL, 23 errors
     - PASS, core_cycles_per_block 7.0103
   * - bonding
     - FAIL, 189 errors
     - PASS
   * - drift
     - FAIL, 28 errors
     - PASS
   * - protocol
     - FAIL, 6 errors
     - PASS
   * - markers
     - FAIL
     - PASS once the run used the specification's minimum marker period of 40 entries

Mutants
-------

Once the bench passed, the mutation check (commit 9d5db3d, 885 s at 6 cores) caught 23 of
30 drawn mutants and 12 of 20 in control logic, against 26 and 14. The survivors pointed at
checks the bench lacked: counters at saturation, PSLVERR on every core-backed register,
lock time, the state right after a reset, BIST run twice, and lanes that never ran USB 3.2.
Commit a023636 adds those tests. Seven of the fifteen survivors now fail their runs when
repeated one by one. The other eight change nothing that the specification makes visible at
the ports (a clock gate enable stuck at 1, a register that only differs without a reset, and
APB address capture outside the setup phase, among others). The sign-off figure for the new
bench has not been measured yet.

With those tests (commit a023636, 756 s at 6 cores) the check caught 29 of 30 drawn mutants
and 15 of 20 in control logic, which passes both bars. Six survive: the lane 7 BIST clock
gate enable stuck at 1, the top gates' reset opening stuck at 0, the lane 4 gearbox position
enable stuck at 1, the lane 6 USB test stuck at 1, and two in the lane's clear control
(``lane_run_last`` and ``clear_done``). Each needs a better test or a reason it cannot show.

The lane's own mutation check, drawn over the lane RTL alone (same commit, 424 s at 6
cores), caught 22 of 30 drawn mutants, short of 26, and 15 of 20 in control logic, which
passes. The drawn survivors are the Gray code of the read pointer's bit 1, the BIST collar's
clear stuck at 1, the framer's first-block flag inverted, ``mbist_mode`` stuck at 0 at the
write clock mux, the clear-done synchroniser stuck at 0, bit 5 of the high limit stuck at 0,
the lock-loss event guard stuck at 1, and ``rd_en`` stuck at 0 in the read-ahead term. Several
point at missing tests: a BIST run with the recovered clocks stopped would catch the write
clock mux, and a FIFO run that wraps the read pointer past 2 with occupancy checked at the
flags would catch the Gray bit. These tests are not written yet.
