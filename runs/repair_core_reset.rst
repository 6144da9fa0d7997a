Core reset repairs: PSLVERR at the assertion, short resets, header errors after a long one
==========================================================================================

Three faults of ``core_rst_n`` found on commit 1e718db, and their repair. The
new sequences sit in the ``resets`` run, and one check of the ``bist`` run is tightened. The
figures come from ``signoff run signoff/rxfab.toml --only design,bench -j 2`` (Verilator) on
the repaired tree and on a copy of 1e718db with the new tests, and from the simulator's twelve
runs.

PSLVERR at the assertion
------------------------

The register file refused core-backed accesses with ``core_down``, which the crossing set only
at the ``pclk`` edge after the synchronised reset went low, and that edge also registered the
response. An access whose setup phase was taken within one ``pclk`` cycle after the assertion
was served, and a ``CTRL`` write so served left its toggle to the first transfer after the
reset, which only records toggles. ``core_down`` is now the registered flag or the
synchronised reset itself, which asserts asynchronously, so the response registered at that
edge is PSLVERR (Receive fabric specification, Register file).

The test drives a ``CTRL`` write and reads of ``PORTn_STATUS`` and ``LANEi_STATUS`` with
``core_rst_n`` asserted 0.1, 2.5 and 4.9 ns after the rising edge before the one that takes
the setup phase, nine accesses in all, before the lines start.

Short core resets
-----------------

After a reset of one to three core cycles the core side restarted its status transfer at
once, while the ``pclk`` side's synchroniser still held the request from before the reset and
captured it at the next edge, with ``status_first`` taken from ``core_down`` as it was before
that edge. The word then captured could be the one just taken again after the reset, so
``REALIGNS`` 0 was compared with the 1 before it. Either reset now holds the ``pclk`` side's
acknowledge up until the request is seen low after the reset, and the core side starts its
first transfer after a reset only once it has seen that acknowledge up and then low. The held
status word's exceptions keep their values, and their reasons now say why the word is never
taken again while a capture is due. An assertion in the crossing checks that the held word has
not changed in the ``pclk`` cycle before any capture.

The test uses the interrupt of a realignment of port 0 (a 20 ns ``rx_rst_n_2``) to find the
edge of a status capture, clears ``IRQ_STATUS`` once the port tracks with ``REALIGNS`` 1, and
places the reset on the edge before a later capture, the status handshake repeating every six
``pclk`` cycles. Five resets are applied: 1, 2 and 3 core cycles at 0.3 ns, 2 at 0.9 ns and 1
at 1.5 ns after the edge. Each must leave ``IRQ_STATUS`` at 0 and both ports tracking with
``REALIGNS`` 0.

Header errors after a long core reset
-------------------------------------

The FIFO kept its flush request low through the core reset and raised it only after the core
side had settled, so the recovered side filled the FIFO, and its writes into the full FIFO
between the release and the flush counted as header errors. The request now resets to 1, so
the recovered side stops writing within two of its cycles and stays stopped through the reset
(Receive fabric specification, Flush). The read pointer is still cleared only once the
acknowledge synchroniser shows the recovered side's acknowledge again.

The test holds ``core_rst_n`` for 500 ns with port 0 on DisplayPort UHBR (lanes 0 to 3) and
port 1 on USB4 (lanes 7 and 6), and reads every active lane once both ports track again. The
``bist`` run's core reset of full FIFOs now expects ``HDR_ERRORS`` 0 where it accepted 2.

Results
-------

Lines of the runs on 1e718db with the new tests (Verilator and the simulator give the same
lines), and after the repair:

========  ==================================================================  ==========
Run       1e718db                                                             Repaired
========  ==================================================================  ==========
resets    ``BENCH FAIL: 28 errors``: all nine accesses served, e.g. ``write   BENCH PASS
          to 004 with core_rst_n asserted 0.1 ns after the edge before its
          setup was served``; six lanes counted, e.g. ``lane 1 after a core
          reset of 500 ns: LOCK 1 UP 1 HDR_ERRORS 2``; all five short resets
          set bit 0, e.g. ``IRQ_STATUS 00000001 after a core reset of 1 core
          cycles, 0.3 ns after a pclk edge``
bist      ``BENCH FAIL: 7 errors``, e.g. ``lane 1 70.0 ns after core reset:   BENCH PASS
          HDR_ERRORS 2``
others    BENCH PASS                                                          BENCH PASS
========  ==================================================================  ==========

With the assertion added to the RTL of 1e718db, the simulator reports it failed at each of the
five short resets. After the repair it holds in all twelve runs of the simulator.

The ``resets`` run goes from 18 to 25 us of simulated time. Its wall time in the sign-off runs
went from 2.37 s to 3.02 s, and run back to back on the same machine from 2.06 s to 3.19 to
3.28 s. The twelve runs together took 17.0 s at 1e718db and 17.7 s after the repair, on a
machine shared with other runs. ``--only coverage`` on the repaired tree passes with 99.67%
of lines and 98.58% of branches, and no uncovered point is in the changed code. The
four-state reset check on the RTL (``make four-state``) passes.

Not run
-------

No synthesis, layout or timing was run, so the crossing, structure, equivalence and timing
checks have not seen the repair, nor has the added input of the status start on the enable
of the held word's falling-edge gate been timed. Mutants were not run. The simulator's runs
were made with the kit's SIMPLE cell library added to the make include's cell list, because
the revision tie cells are not found without it.
