Bench runs for power windows, review cases S2 and S3, coverage and lane mutants
================================================================================

This round changed the testbench, the lane model and the scoreboard, and left the RTL as
it was. The "after" figures come from the sign-off checks on commit bd751ad (RTL of
b8bff15), each run with ``-j 4`` and its own output folder below ``build/bench2``. The
"before" figures were taken on commit fc82741, or come from the record "First bench runs
on the whole RTL" where we did not run them again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
     - Output folders
   * - bench, top
     - 24 of 24 items, 27.0 s of simulation
     - 24 of 24 items, 26.2 s
     - ``bench_rxfab_before``, ``bench_rxfab``
   * - bench, lane
     - not run
     - 16 of 16 items, 28.7 s
     - ``bench_rxlane``
   * - coverage, top (lines / branches)
     - 98.38 % / 96.71 %
     - 99.11 % / 97.40 %
     - ``cov_rxfab_before``, ``cov_rxfab``
   * - coverage, lane (lines / branches)
     - 98.32 % / 97.31 %
     - 98.74 % / 97.91 %
     - ``cov_rxlane_before``, ``cov_rxlane``
   * - coverage with the proposed exclusions, top / lane
     - none proposed
     - 99.41 % / 99.63 % and 99.00 % / 99.38 %
     - ``cov_rxfab_excl2``, ``cov_rxlane_excl``
   * - mutants, lane (all / control)
     - 22 of 30 / 15 of 20 (first bench runs)
     - 27 of 30 / 18 of 20
     - ``mut_rxlane``
   * - mutants, top (all / control)
     - 29 of 30 / 15 of 20 (first bench runs)
     - 29 of 30 / 15 of 20, one more proved equivalent
     - ``mut_rxfab``

The simulation times are the sum over the twelve runs that the bench check reports. The
machine carried other jobs, and runs of the bench on commit 7286ef3 took 31.0 s at the top
and 33.2 s at the lane.

Power windows
-------------

The runs ``workload``, ``idle`` and ``partial`` print ``FIGURE power_from_ns`` and
``FIGURE power_to_ns``, which the power check of both levels takes as its window. The
workload keeps ``workload_from_ns`` and ``workload_to_ns``, with the same values.

.. list-table::
   :header-rows: 1

   * - Run
     - Window (ns)
     - State inside the window
   * - workload
     - 2190 to 6690
     - all eight lanes at UHBR20, 1 us after both ports reached TRACK
   * - idle
     - 3150 to 7150
     - every lane in electrical idle with its recovered clock running
   * - partial
     - 2505 to 6505
     - one USB 3.2 lane per port in TRACK, six lanes off with their clocks running

The bench cannot see a root gate. The idle window therefore starts 100 ns after every lane
has read back IDLE set with LOCK and UP clear, 1 us after the links entered idle, which is
far longer than the clear sequence. The SRAM enable duty inside it stays at 0.000 %.

Review case S3
--------------

Each of the four core resets of ``resets`` that meets traffic now waits for the first word
of a block on one port and asserts ``core_rst_n`` half a cycle later, when valid would stay
high for three more cycles. Both ports' valid must be low within four core cycles, the time
for which the specification (Top-level clock gates) keeps every top gate open, and the
ports must stay quiet while the reset is held. All eight measurements gave one cycle. The
run then runs BIST between two core resets, with the lanes enabled and their lines
running, and ``BIST_STATUS`` and ``BIST_FAILMAP`` must read zero after the second reset,
which lowers ``mbist_mode``.

We saw both checks fail on copies of the top whose port gate or BIST gate closes while the
synchronised reset is low, in a Verilator build of the bench made with the sign-off's
options (``build/bench2/check_s3``)::

    BENCH ERROR at 5123.9 ns: port 0 valid still high 4 cycles after core_rst_n asserted
    BENCH ERROR at 15780.0 ns: BIST_STATUS 00000003 after core reset

Review case S2
--------------

In ``skp_add`` and ``skp_drop`` the two USB4 lanes of port 0 are skewed by 0 and 4 blocks
and carry a SKIP block every third entry. The skew is larger than the spacing, so whenever
a request arrives one lane has written a SKIP block that the other has not. The scoreboard
checks in every valid cycle that all slots hold the same block and word, and at the end
that every lane added or dropped at the same list of SKIP blocks, while each lane checker
keeps the delivery in order. The runs made 4 paired adds and 8 paired drops.

``+inject=skp_offset`` moves the SKIP blocks of the second lane by one entry, which the
checks catch. The lines below are the first error of the add run and the end-of-run check,
which shows only when the scoreboard's limit of 20 printed errors is raised (same kind of
build, in ``build/bench2/inject``)::

    BENCH ERROR port 0 at core cycle 2686 (2534.7 ns): slot 1 holds block 322 word 0 but slot 0 holds block 321 word 4
    BENCH ERROR port 0 at core cycle 9695 (9125.0 ns): SKP adjustment 0 after block 322 on slot 1 but block 321 on slot 0

Lane mutants
------------

Five of the eight survivors of the lane's draw and three of the five in control logic are
now caught. Before the sign-off check we ran every survivor in all twelve runs, on an
earlier state of this bench, against the mutated lane of the previous mutation check, and
the sign-off check gave the same verdicts.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Now
     - Test
   * - Gray code of the read pointer, bit 1 stuck at 0
     - caught by ``partial``
     - port 0 runs at TARGET 30, so the write side sees 30 or 31 entries at every write;
       the mutant reads a pointer ending in binary 11 as one lower, drops a write and
       realigns
   * - BIST collar clear stuck at 1
     - survives
     - the fail bits can only be seen with a failing macro, which the macro model cannot
       give
   * - framer first-block flag inverted
     - caught by ``bist``
     - a marker period of 45 blocks puts every other marker three recovered cycles after
       the block before it; the mutant misses those in VERIFY and locks a period late
   * - ``mbist_mode`` stuck at 0 at the write clock mux
     - caught by ``resets``
     - BIST with the lanes' lines running; the fail map reads ``00fc0fff``
   * - clear-done synchroniser stuck at 0
     - survives
     - it only keeps the recovered root gate open, which changes nothing at the ports
   * - bit 5 of the high limit stuck at 0
     - caught by ``partial``
     - with a target of 30 the limit is 32; the mutant raises ``lvl_high`` and the port
       drops SKP units, which ``partial`` forbids
   * - lock-loss event guard stuck at 1
     - caught by ``resets``
     - lane 0 loses its lock once before a core reset and must read ``LOCK_LOSSES`` 0 after it
   * - ``rd_en`` stuck at 0 in the read-ahead term
     - survives
     - the top never gives a slot in two cycles running (cadence at least 7, early slot
       floor(N / 4)), so the term cannot act
   * - error window, bit 3 stuck at 0 (control)
     - caught by ``protocol``
     - seven header errors 12 blocks apart put four into one window of 64 and drop the lock
   * - flush-pending condition stuck at 1 (control)
     - caught by ``bist``
     - a core reset must flush full FIFOs of lanes whose port is off
   * - entry slice 2 load stuck at 1 (control)
     - survives
     - the slice reloads only after the macro has taken it
   * - skip marker count reset to 1 (control)
     - survives
     - every lane applies the request one marker earlier, so the words stay paired and in
       order
   * - error window, bit 5 stuck at 1 (control)
     - caught by ``protocol``
     - two groups of three header errors in different windows must not drop the lock

The top's draw still passes. Its survivors are those of the first bench runs: the lane 7
BIST gate enable, the top gates' reset opening, the lane 4 gearbox enable, the lane 6 USB
test and two in the lane's clear control.

Coverage
--------

New stimulus reaches the lane code error counter (three code errors on lane 0 and seven on
lane 1 in ``legacy``), ALIGN left for a lane that is not up (lane 2 loses its lock in
``markers``), the unlisted lane offset 0xC, and a flush while a skip request waits for its
SKP block (``skp_drop``, port 1). The last one hangs on a delay of 1150 ns after a delivered
drop, which we found by trial for that line rate. The coverage report shows whether it
still lands.

We propose exclusions for the points that no input can reach: the implicit else of every
register whose clock gate is enabled by the register's own condition (``rxlane_ctrl``,
``rxlane_fifo``, ``rxlane_unpack``, ``rxfab_cfg_cdc``, ``rxfab_regs``, ``rxfab_mux``), and the
default state of ``rxlane_skip`` and ``rxfab_bond``. Where the text of an excluded line also
appears on a covered line of the same module, that line's points are left out too.

Two points are reachable and not reached, and are not excluded:

- ``rxlane_skip``, a request that meets a flush or a lane in a DisplayPort protocol. The
  first needs a flush within a few recovered cycles of the request, the second a USB port
  over lanes whose PROTO does not suit it, which the specification rules out (Lane mux).
- ``rxlane_skip``, the late request. The FIFO must then hold more than two marker
  periods, which needs a period of 15 entries or less, against the specification's 40.

Changed expectations
--------------------

In ``protocol``, lane 5 had to count exactly its three injected header errors to the end
of the run, which held by timing alone. Its FIFO can overflow while port 1 waits for lane 6
to relock, and those dropped writes count as header errors (specification, FIFO entry). The
longer run made it so, and lane 5 must now keep its lock and count at least the three.

The new lock losses make the other lanes of their port overflow while the port waits. Port
0 of ``markers`` therefore expects one overflow abort, and port 0 of ``protocol`` compares
its overflow count at the end with the count before the change to USB 3.2.

Not checked
-----------

- The three lane survivors and two control survivors above, and the six of the top.
- The two reachable points of ``rxlane_skip`` listed under Coverage.
- The new tests were not run in the four-state simulator. At gate level they run in the
  sign-off's gate simulation of both levels, which passes on commit a17a13c.
- The idle window relies on the clear sequence being over after 1 us. No run observes the
  root gates.
