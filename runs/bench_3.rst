Bench runs for the surviving mutants, the skip elasticity branches and a BIST fault
===================================================================================

This round changed the testbench and the register file model, and left the RTL as it was.
The bench now finds a stuck read data bit with BIST, reaches the two branches of the skip
elasticity that no run reached, and catches four survivors of the previous record and one
that the top's new draw brought. The remaining survivors cannot be told apart from the
design at the ports, for the reasons given below.

The "after" figures come from the sign-off checks on commit 45fc045, each run with ``-j 3``
and its own output folder below ``build/bench3``, except the lane's mutation run, which was
made on commit ad194e2, before the last bench change. The top's RTL is that of commits
fdda005 (a clock gate per configuration register) and 1513822 (held status word taken on the
falling edge). The lane's "before" mutation figures come from a run on commit 93811f0, and
the top's from the first run of the new draw on commit ad194e2 (``mut_rxfab``). The other
"before" figures are those of the record "Bench runs for power windows, review cases S2 and
S3, coverage and lane mutants", on commit bd751ad, which predates the register file change.

The simulation time is the sum over the twelve runs. The first bench run of this round, on
commit ad194e2, took 30.1 s, and the final ones 35.3 s (top) and 34.6 s (lane) on a machine
that carried several layout runs, against the bench's limit of 40 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
     - Output folder
   * - bench, top
     - 24 of 24 items, 26.2 s of simulation
     - 24 of 24 items, 35.3 s
     - ``top``
   * - bench, lane
     - 16 of 16 items, 28.7 s
     - 16 of 16 items, 34.6 s
     - ``lane``
   * - coverage, top (lines / branches)
     - 99.11 % / 97.40 %
     - 99.67 % / 98.75 %
     - ``cov_rxfab``
   * - coverage, lane (lines / branches)
     - 98.74 % / 97.91 %
     - 99.72 % / 98.51 %
     - ``cov_rxlane``
   * - mutants, lane (all / control)
     - 27 of 30 / 18 of 20
     - 28 of 30 / 19 of 20
     - ``mut_rxlane_before``, ``mut_rxlane``
   * - mutants, top (all / control)
     - 29 of 30 / 16 of 20 on the new draw
     - 29 of 30 / 17 of 20
     - ``mut_rxfab``, ``mut_rxfab2``

Memory BIST fault
-----------------

The register file model can return a stuck bit on every read of one macro. The bench names
the macro by lane and macro number, and each model instance finds its own numbers in its
instance path (``u_lane_N`` and ``u_macro_M``). The same setting therefore works on the RTL,
on the routed netlists, where the macro is ``u_lane_N.\u_ram.u_macro_M``, and on the
flattened copies that the mutation check simulates, where the lane is flattened into the
top (``\u_lane_N.u_ram.u_macro_M``). A path picked by a define could not serve all three in
one bench, and sign-off's bench may not reach inside the design by hierarchy.

The ``bist`` run keeps its count of twelve runs and now makes five passes after presetn:
two clean, one with read data bit 17 of lane 0 macro 1 stuck at 0, one with bit 40 of
lane 5 macro 2 stuck at 1, and a clean one. Per the interface description, a faulty pass
must end with DONE set and PASS clear, and ``BIST_FAILMAP`` must hold bit 3i + m of that
macro alone. The last pass checks that a start clears the map. Lines from the sign-off
bench run in the RTL (``top/bench/run.test=bist.log``)::

    BIST run 2: BIST_STATUS 00000003
    BIST run 2: BIST_FAILMAP 00000000
    read data bit 17 of lane 0 macro 1 stuck at 0
    BIST run 3: BIST_STATUS 00000001
    BIST run 3: BIST_FAILMAP 00000002
    read data bit 40 of lane 5 macro 2 stuck at 1
    BIST run 4: BIST_STATUS 00000001
    BIST run 4: BIST_FAILMAP 00020000
    BIST run 5: BIST_STATUS 00000003
    BIST run 5: BIST_FAILMAP 00000000

The lane's gate-level simulation (``signoff run signoff/rxlane.toml --only gatesim``,
``gs_rxlane``) passed all twelve runs on the synthesized and on the routed lane netlist, from
three random starts and from all ones (24 of 24 items). In it every lane of the top is the
netlist, with the macro at ``\u_u_ram.u_macro_M`` after flattening. The routed netlist was
the one written from ``build/rxlane/final.def`` as it stood at 06:04, during other layout
work. The faulty passes read the same in all eight ``bist`` runs. From the routed netlist,
seed 1 (``gs_rxlane/gatesim/final/run.test=bist.seed1.log``)::

    BIST run 2: BIST_FAILMAP 00000000
    read data bit 17 of lane 0 macro 1 stuck at 0
    BIST run 3: BIST_STATUS 00000001
    BIST run 3: BIST_FAILMAP 00000002
    read data bit 40 of lane 5 macro 2 stuck at 1
    BIST run 4: BIST_STATUS 00000001
    BIST run 4: BIST_FAILMAP 00020000
    BIST run 5: BIST_STATUS 00000003
    BIST run 5: BIST_FAILMAP 00000000
    BENCH PASS

Skip elasticity
---------------

The partial run now goes on after its power window, whose figures it prints before the
new part starts. Two branches of ``rxlane_skip`` were unreached (the request ignored in a
DisplayPort protocol or met by a flush, and the late request):

- Port 0 restarts lane 0 with its recovered clock 10000 ppm slow, so that the port asks for
  an add about every 100 entries, at a marker period of 16 entries and a target of 30. A
  request carries marker M + 2, and for it to be late the FIFO would have to hold markers
  M to M + 2, which span 33 entries. Every request must be applied and no header error
  may be counted. The sign-off bench run added 3 SKP units.
- Lane 0 then restarts at a marker period of 11 entries and the same target. The FIFO then
  holds three unread markers when a request arrives, and the specification (Skip elasticity)
  drops such a request and counts a header error. The sign-off bench run counted 7
  header errors and added no SKP unit.
- Port 1 becomes a USB4 port over lanes 7 and 6 with ``PROTO`` set to DisplayPort UHBR, at
  a marker period of 10 entries, a target of 30 and 3000 ppm slow. The lanes must ignore
  every request: no adjustment, no header error, the two lanes' words paired.
- Port 1 then runs USB4 on lanes 4 and 5 at 2 ns, 10000 ppm slow, and both lanes must make
  at least two adds at the same SKP blocks. The run made 3.

The first three lie outside the specification. The marker period is below its 40 entries, a
bound set for lanes that bond after a flush, which a port of one lane does not do, and port
1 breaks the lane mux rule that a lane's ``PROTO`` must suit its port's mode. The
expectations come from the lane rules, which do not depend on either.

Coverage
--------

Both skip branches are now reached at both levels: the ignored request in lanes 6 and 7,
and the late request in lane 0. What stays unreached is the set for which the previous record
proposed exclusions, none of which are applied:

- the default state of ``rxlane_skip`` and ``rxfab_bond``;
- the implicit else of registers whose clock gate is enabled by the register's own
  condition (``rxlane_ctrl`` line 138, ``rxlane_fifo`` line 95, ``rxlane_unpack`` lines 42
  and 124, ``rxfab_mux`` line 56).

The top's other points of ``rxfab_cfg_cdc`` and ``rxfab_regs`` left the list with the
register file change, which removed those enable multiplexers, so part of the top's gain is
not the bench's.

Mutants
-------

The lane's draw kept five survivors from the previous record and the top's draw, which moved
with the register file change of commit fdda005, had six. A fresh run of each after the new
tests gives the verdicts below. Three survivors of the lane and four of the top remain, and
for none of them did we find a stimulus at the ports that tells it apart from the design.

.. list-table::
   :header-rows: 1

   * - Level and number
     - Mutant
     - Now
     - Test or reason
   * - lane 2
     - BIST collar clear stuck at 1
     - caught by ``bist``
     - the stuck read bit on lane 0 macro 1 must set bit 1 of the fail map, and the
       mutant clears the collar's fail bits in every cycle
   * - lane 100 (control)
     - skip marker count reset to 1
     - caught by ``partial``
     - at a marker period of 16 entries and a target of 30 the mutant finds requests late
       when the FIFO holds two unread markers, and counts header errors (6 in our run of
       a copy of the RTL with this change in the simulator); the design may count none
   * - top 103 (control)
     - ``usb_mode`` of lane 6 stuck at 1 for USB4
     - caught by ``partial``
     - lane 6 at DisplayPort UHBR in a USB4 port takes the requests, finds them late and
       counts header errors, where it must ignore them
   * - top 105 (control)
     - lane 2 ``lane_run_last`` held in reset
     - caught by ``bist``
     - with the lane off and on while its recovered clock is stopped, no flush starts and
       the lane shows UP; the design keeps it down until the clock runs
   * - top 108 (control)
     - lane 5 add never finishes
     - caught by ``partial``
     - the request stays pending in lane 5 after its first add, so lane 4 adds alone from
       the second request on and the two lanes' words come apart
   * - lane 13
     - clear-done synchroniser stuck at 0
     - survives
     - see below
   * - lane 29
     - ``rd_en`` stuck at 0 in the read-ahead term
     - survives
     - see below
   * - lane 97 (control)
     - entry slice 2 load stuck at 1
     - survives
     - see below
   * - top 20
     - lane 7 BIST collar gate enable stuck at 1
     - survives
     - see below
   * - top 99 (control)
     - top gates' reset opening stuck at 0
     - survives
     - see below
   * - top 102 (control)
     - lane 4 gearbox fill state stepping without enable
     - survives
     - see below
   * - top 107 (control)
     - lane 4 clear-done condition without ``lane_run``
     - survives
     - see below

Why the remaining survivors look like the design at every port:

- Lane 13 keeps the recovered root gate open in lane off and idle. The recovered side is
  then clocked while it holds the state that the clear sequence left: with the lane off its
  units are in reset, and in idle the aligner, gearbox and framer run with ``run`` low. A
  flush asked for while the gate is closed reopens it in the design through ``clear_done``,
  so both answer it, a few cycles apart, while the lane is not up.
- Lane 29 removes the term that keeps two reads a cycle apart. The top never gives a lane
  slots in two cycles running: the cadence is at least 7 and a slot comes at most
  floor(N / 4) cycles early, so the gap is at least 6 cycles. The lane has no bench of its
  own that could drive ``rd_slot`` directly.
- Lane 97 reloads entry slice 2 in every cycle. The macros take the entry on the falling
  edge after the load, before the next reload, and the added one-word SKP entry, which is
  written a cycle after its SKP block without a load, delivers only word 0, from slice 0.
- Top 20 clocks lane 7's BIST collar outside BIST. Its command pins stay at 0 there,
  because a start with ``mbist_mode`` at 0 is ignored, so its registers keep their reset
  values and the fail bits, which only a read command can set, stay clear. Only power
  changes.
- Top 99 removes the four extra cycles for which the port and BIST gates stay open after
  the reset is released. Both gates are forced open while the synchronised reset is low,
  which lasts at least two core edges, so every flop behind them takes its reset anyway.
  In the cycles after the release the ports hold no lane up and the windows are empty, so
  nothing behind the gates changes.
- Top 102 lets lane 4's gearbox move its insert point while its enable is low (electrical
  idle, lane off with clocks running, or 8b/10b). A block still needs the real enable, and
  the framing restarts at the word where the aligner finds the pattern, which clears the
  insert point before VERIFY takes any block. In 8b/10b the gearbox output is not used.
- Top 107 lets lane 4's ``clear_done`` rise while the lane is enabled, with its lock lost
  and no flush running. ``clear_done`` only opens the root gates. The core gate stays open
  while ``lane_run`` is 1, and the recovered gate while ``rx_run`` is 1, which is the
  recovered side's copy of the same enable and idle levels, so the gates open and close in
  the same cycles.

For lane 100 and top 103, 105 and 108 we also saw the new test fail in the simulator on a
copy of the committed RTL with the same change made in every lane (in ``build/bench3/dev``,
outside the sign-off), before the sign-off runs confirmed the single-lane mutants.

Not run or not checked
----------------------

- Commit 5c6b447 (lane status bits of the held status word on the rising edge) changed the
  top's RTL at the end of this round. Only the bench checks ran on it: the lane's, which
  started a minute after it, and the top's again (``top_5c6b447``, 24 of 24 items, 36.2 s).
  Coverage, mutants and gate-level simulation were not run again on it.
- The top's gate-level simulation was not run for lack of time. The lane's, which puts
  the lane netlist in all eight places, passed.
- In the four-state simulator only ``partial`` and ``bist`` were run, on a copy of the RTL of
  commit fdda005, and both passed.
- The late-request and DisplayPort-lane tests use stimulus outside the specification (a
  marker period under 40 entries, a lane ``PROTO`` that does not suit its port). The lane
  rules give their expectations, but the specification does not say that they hold there.
  It also counts markers modulo 4, so a FIFO that held four unread markers would make a late
  request look early. A marker period of 11 entries or more rules that out for lane 0, and
  the DisplayPort lanes at 10 entries take no request at all.
- The late-request test expects at least one header error. The count (6 and 7 in two runs
  of different bench versions) follows from where the requests fall, which the
  specification does not fix.
- The stuck bit is made by the macro model, so the BIST was shown to find a read data bit
  stuck at 0 or 1 in two macros, and nothing about other fault kinds (address, coupling,
  write path) or the real macro.
- ``make test-scan-shift`` ran whole (17 s) with ``SCAN_SHIFT_DIR=build/bench3/scan_shift``
  on the final lane netlist of that moment: both cases of
  ``tests/cases/scan_shift/bad_inputs.tsv`` failed as expected.
