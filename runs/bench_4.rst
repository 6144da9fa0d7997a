Bench: lock-loss counts, and the lock-loss interrupt of release 1.1
===================================================================

Two changes to the top's bench. The first is in tb/ and holds for both releases: it answers
top mutant 11, the one survivor of the 1.0 draw that had no test. The second is release
1.1's bench, kept as ``eco/rxfab_1_1_bench.patch`` on top of the first. The bench keeps its
12 runs, the sign-off maximum, so both changes go into existing runs.

Lock-loss counts (release 1.0 and 1.1)
--------------------------------------

Mutant 11 holds bit 3 of lane 3's ``LOCK_LOSSES`` count at 0 in the held status word. No run
took a lane past 7 lock losses. The ``bist`` run now ends with every lane on a raw 8b/10b
line that makes lane i lose lock 8 + i times, so that every count has bit 3 set and no two
lanes read the same, and it checks each count exactly.

Release 1.1's lock-loss interrupt
---------------------------------

The patch adds to the ``bist`` run, after the counts:

- quiet lines set nothing; one loss on each lane sets ``IRQ_STATUS`` bit 3 alone, without
  ``apb_irq`` while ``IRQ_ENABLE[3]`` is 0, and a write of 1 clears it;
- ``IRQ_ENABLE[3]``, its read in the access right after a write (the bypass), and
  ``apb_irq`` following the enabled bits;
- the write-one-to-clear of bit 3 under the strobe of byte 0 only;
- a race: while lanes 3 and 4 lose lock every ten words, 12 clears 13 ``pclk`` cycles apart
  step through every phase of a transfer period of up to 12 cycles. A clear that meets a
  transfer's event in its cycle leaves ``apb_irq`` high; one that does not makes it dip.
  The run requires at least one of each. The race cannot be placed on one cycle from the
  ports, since the transfer's phase is not visible there, hence the sweep;
- lanes 3 and 4 lose lock until their counts saturate at 255, and one more loss of lane 4,
  at 255, still sets bit 3 (E1);
- ``CLEAR`` zeroes the counts and sets nothing (E1);
- ``presetn`` amid losses on every lane: the first transfer after the release carries a
  loss, which it must not report.

The ``resets`` run arms bit 3 (set and enabled) before the first core reset alone and before
the first ``presetn`` alone, each in mid-traffic with an APB access in the first cycle after
it (E6). A core reset keeps bit 3, its enable and ``apb_irq``, and ``presetn`` clears them.
ID reads 0x4C43_5802.

Runs
----

=====================================  ===========  =========  ===============  ==================
Configuration, sources                 Bench        RTL time   Coverage         Mutants (all,
                                                                (lines,          control)
                                                                branches)
=====================================  ===========  =========  ===============  ==================
``rxfab.toml``, 1.0 before             24 of 24     24.2 s     99.67%, 98.75%   28 of 30, 17 of 20
``rxfab.toml``, 1.0 with the counts    24 of 24     24.6 s     99.67%, 98.75%   29 of 30, 17 of 20
``rxfab_eco.toml``, patched sources    24 of 24     27.1 s     99.67%, 98.75%   29 of 30, 17 of 20
=====================================  ===========  =========  ===============  ==================

The first two rows are ``signoff run signoff/rxfab.toml --only bench,coverage,mutants -j 4``
with their own output folders, on the committed tb/ before and after the change. The third
is the ECO configuration's record run (``--record --only design,bench,coverage,mutants,
gatesim,size,power,ir,rebuilt,goals,faults``), which also passed gate simulation of all 12
runs on the ECO's routed netlist, 24 of 24. The RTL time is sign-off's
``rtl_simulation_s``, the twelve runs' simulation time together, against the 40 s limit.

Mutant 11 is caught at 1.0. The survivors at both releases are 20, and 99, 102 and 107 in
control logic, with the reasons of runs/bench_3.rst. The draw on the patched sources took no
mutant in the new logic.

Not checked
-----------

- The race proves that some clear met an event in its cycle, by ``apb_irq`` staying high,
  and not which cycle that was.
- No run loses lock on a lane in the very cycle of a ``presetn`` or core reset edge.
- The mutant draw is 30 and 20 over the whole design, so the new logic was tested by the
  bench's own checks above, not by mutants.
