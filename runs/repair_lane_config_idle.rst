Lane configuration and idle repair
==================================

Two faults of the lane at commit 1e718db are repaired by one mechanism in the lane's
control block: PROTO or MARKER written to an enabled lane never reached the recovered side,
and electrical idle whose recovered clock stopped at once left the recovered side locked.
The lane's ports are unchanged.

PROTO and MARKER on an enabled lane
-----------------------------------

Cause. The recovered side took ``PROTO`` and ``MARKER`` once, on the first recovered cycle that
saw the synchronised lane enable, while the unpack used ``cfg_proto`` at once. A later change,
or a MARKER written after ENABLE, stayed on the core side, and a write that fell into the
capture window was sampled while it changed.

Fix. The core side holds a copy of PROTO, MARKER and a restart bit, loaded when a field
changes and carried by a four-phase request and acknowledge. The copy does not change from
its load until the acknowledge has dropped, and the recovered side takes it on the first
cycle of the synchronised request. A copy that differs from the one in use resets the
recovered pipeline for one cycle. The core side masks the lock it sees while such a
handshake is under way, so it flushes, and the unpack takes the held PROTO. The lane's
timing exception from ``cfg_*`` to ``rx_clk`` is replaced by one from the held copy, and one
from ``cfg_lane_en`` alone, which keeps the bound that the enable synchroniser had. The
crossing tables and the top's reasons say what crosses now.

Tests. Run ``protocol`` ends with case A on port 1: MODE off, lines to 8b/10b at HBR3, every
LANEi_CFG written with PROTO 1 and ENABLE kept at 1, MODE back to DisplayPort. Run
``markers`` ends with case B on port 1: MODE off, lines to marker 0x1234ABCD, each enabled
lane takes LANEi_CFG and then, in a later transfer, its MARKER. Both must lock in time, track
and deliver.

Electrical idle with the recovered clock stopped
------------------------------------------------

Cause. The recovered side learnt of idle only through its own synchroniser. A clock that
stopped before two edges had sampled the idle left the framer LOCKED, so LOCK read 1 through
the idle, and a clock that returned after the idle had fallen resumed on the old alignment.

Fix. Lane off and electrical idle (``lane_run`` falling) load the copy with its restart bit
set. The request waits for the recovered clock, which restarts the pipeline from SEARCH as
soon as it runs again, whether the idle has fallen or not. The core side shows no lock until
the handshake has ended. Everything stays on synchronous resets and two-stage synchronisers.

Test. Run ``idle`` ends with each port's lanes entering idle together, eight entries after a
marker, with their clocks stopped before any edge samples it. Port 0's clocks return before
the idle falls, port 1's 80 ns after it, and every line resumes with its word boundary moved
by 3 + 4i bits. LOCK must read 0 in the idle, and the wake must count nothing and set no
lock-loss bit.

Results
-------

Before is the new bench on the RTL of 1e718db, after is the repair, both in Verilator
through the sign-off bench check (seed 1).

.. list-table::
   :header-rows: 1

   * - Run
     - 1e718db
     - Repair
   * - ``idle``
     - ``lane 0 idle with its clock stopped: LOCK 1 IDLE 1 UP 0`` (all six lanes),
       ``lane 4 HDR_ERRORS moved from 0 to 4``, ``LOCK_LOSSES moved from 0 to 1`` (lanes 4
       to 6), ``IRQ_STATUS 00000013 after waking``; 13 errors
     - BENCH PASS, lanes locked 540 to 595 ns after the wake (marker period 264 ns)
   * - ``markers``
     - ``lane 4 not locked 780.0 ns after its start`` (lanes 4 to 7), ``port 1 stays in
       state 2, not 4``; 7 errors
     - BENCH PASS
   * - ``protocol``
     - ``port 1 stays in state 2, not 4``, lanes 4 to 7 read LOCK 0; 3 errors
     - BENCH PASS

All 12 runs pass in Verilator and in the simulator, and the four-state check passes. The
sign-off coverage check gives 99.68% of lines and 98.60% of branches. Of the new code only
the implicit else branches of the two enable-gated register banks are not covered, since
their gated clocks tick only with the enable set. Wall
times of the sign-off bench runs on two cores of the shared machine:

.. list-table::
   :header-rows: 1

   * - Run
     - 1e718db (s)
     - Repair (s)
   * - workload
     - 1.105
     - 1.127
   * - idle
     - 0.768 (9 us)
     - 0.908 (11 us)
   * - partial
     - 1.154
     - 1.238
   * - skp_add
     - 0.611
     - 0.615
   * - skp_drop
     - 1.017
     - 1.050
   * - legacy
     - 0.810
     - 0.864
   * - bonding
     - 3.263
     - 3.466
   * - drift
     - 1.341
     - 1.369
   * - markers
     - 0.993 (7 us)
     - 1.324 (8 us)
   * - resets
     - 2.013
     - 2.154
   * - protocol
     - 1.017 (7 us)
     - 1.151 (9 us)
   * - bist
     - 2.101
     - 2.200
   * - total
     - 16.193
     - 17.466

The three extended runs add 0.605 s. The other runs moved by up to 0.2 s with the load of
the machine, with the same simulated time.

Synthesis of the lane gives 8,023 cells and 1,251 registers (7,774 and 1,204 at 1e718db), with
the same estimated miss of 20 ps on the path from ``u_fifo.head_marker`` to ``mk_flag``.

Not run: the crossings and exceptions checks, which need the lane's layout, and every
layout, timing and mutant check. The default cell list of the simulator's bench target lacks
the tie cells of ``id_revision`` (as at 1e718db), so the simulator runs were made with the
list extended by the kit's SIMPLE cell file.
