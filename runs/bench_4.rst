Bench: lock-loss counts, and the lock-loss interrupt of release 1.1
===================================================================

This round changed the top's bench twice and left the RTL as it was. The first change is in
tb/ and holds for both releases. It answers top mutant 11, the one survivor of the 1.0 draw
that had no reason. The second is release 1.1's bench, kept as ``eco/rxfab_1_1_bench.patch``
on top of the first and applied with the RTL patch by ``make eco-source``. The bench keeps its
twelve runs, the sign-off maximum, so both changes went into the ``bist`` and ``resets``
runs.

Lock-loss counts
----------------

Mutant 11 holds bit 3 of lane 3's ``LOCK_LOSSES`` count at 0 in the held status word. No run
took any lane's count to 8, where that bit first shows. A lane on a DisplayPort line locks
again only after up to two marker periods, about 0.6 us at the bench's rates, and release 1.1
needs 255 losses on one lane.

The bench can now drive a lane from a raw 8b/10b line instead of its transmitter. One loss
takes ten words. K28.5 at the start of two entries three words apart locks the lane, the next
word carries four invalid code groups, which count as four code errors at once, and five
words of D21.5 follow so that the lane is back in SEARCH before the next comma. Three such
words are the least that works in this design. With two, the counts fell short (lane 7 read
1 instead of 15) in a copy of the bench that took the number from a plusarg.

At the end of ``bist`` every lane goes over to 8b/10b on a raw line, lane i loses lock 8 + i
times, and each count is checked exactly. From ``rxfab_1_0/bench/run.test=bist.log``::

    lane 3: LOCK_LOSSES 11 after 11 lock losses on its raw line
    lane 7: LOCK_LOSSES 15 after 15 lock losses on its raw line

Lock-loss interrupt of release 1.1
----------------------------------

The patch continues ``bist`` on the same raw lines, with both ports off:

- Quiet lines set nothing. One loss on each lane sets ``IRQ_STATUS`` bit 3 alone, seen after
  the lane's count has moved, and ``apb_irq`` stays low while ``IRQ_ENABLE[3]`` is 0.
- ``apb_irq`` follows ``IRQ_ENABLE[3]``, and a read in the access right after a write of all
  ones to ``IRQ_ENABLE`` returns 0xF from the pending commit.
- Writes of 1 to bits 2:0, or to bit 3 without the strobe of byte 0, leave bit 3 set.
- Lanes 3 and 4 lose lock 255 more times, so both counts saturate. One more loss of lane 4
  at 255 must still set bit 3, and a ``CLEAR`` that zeroes both counts must set nothing.
- ``presetn`` falls amid losses on every lane, and ``IRQ_STATUS`` is read in the first cycle
  after it.

The race of a clear with a new event runs while lanes 3 and 4 lose lock every ten words, more
often than status transfers come, so every transfer sets bit 3 again. A clear committed between
two transfers shows as a dip of ``apb_irq`` until the next one, and a clear committed in the
cycle in which a transfer sets the bit must leave ``apb_irq`` high. The transfer's phase cannot
be seen at the ports, so the run makes twelve clears 13 ``pclk`` cycles apart, which step
through every phase of any transfer period up to 12 cycles, and requires at least one clear
with a dip and one without. The transfers repeat every 6 cycles in this design, measured with
a probe on a copy of the bench, and ``rxfab_1_1`` logged::

    2 of 12 clears of bit 3 met a lock loss in the same cycle

A lane can lose lock while ``presetn`` is low only in its first few nanoseconds, because the
core side's copy of the configuration takes its reset values while ``presetn`` is held, which
turns every lane off about 3.5 ns after the status transfers stop. We therefore stagger the eight raw lines by one word
each, so that some lane always loses lock between the last transfer before ``presetn`` and the
lanes going off. The probe showed that the first transfer after the release carried the loss.
At the ports the run checks that ``IRQ_STATUS`` stays 0 and that every count rose.

In ``resets`` bit 3 is armed (set and enabled) before the first core reset alone and before the
first ``presetn`` alone, each in mid-traffic with an APB access in the first cycle after it.
Lane 0's loss arms it for the core reset and a loss of lane 1 for ``presetn``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Bit 3
     - ``IRQ_ENABLE[3]``
     - ``apb_irq``
   * - first core reset, armed
     - 1
     - 1
     - 1, also just after the reset asserts
   * - second core reset, bit 3 clear and enabled
     - 0
     - 1
     - 0
   * - first ``presetn``, armed
     - 0
     - 0
     - 0

``ID`` reads 0x4C43_5802 in both runs. While lanes 3 and 4 saturate, the recovered clocks of
the other six lanes stop, which only saves simulation time.

Runs
----

Each run was ``signoff run ... --only bench,coverage,mutants -j 4`` with its own output folder,
on a machine that carried layout runs (load average 4 to 10):

- ``base_1_0``: ``signoff/rxfab.toml`` on the tb/ of commit 25e41d6, before this round;
- ``rxfab_1_0``: ``signoff/rxfab.toml`` with the tb/ of commit 0f9aaaa, this round's change;
- ``rxfab_1_1``: ``signoff/rxfab_eco.toml -D eco_source=...`` on a copy made by
  ``make eco-source ECO_SOURCE=...`` with this round's final patch.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - Simulation time
     - Coverage (lines, branches)
     - Mutants (all, control)
   * - ``base_1_0``
     - 24 of 24
     - 24.15 s
     - 99.67 %, 98.75 %
     - 28 of 30, 17 of 20
   * - ``rxfab_1_0``
     - 24 of 24
     - 23.07 s
     - 99.67 %, 98.75 %
     - 29 of 30, 17 of 20
   * - ``rxfab_1_1``
     - 24 of 24
     - 26.65 s
     - 99.67 %, 98.75 %
     - 29 of 30, 17 of 20

The simulation time is sign-off's ``rtl_simulation_s``, the sum over the twelve runs, against
the limit of 40 s. Per run, in seconds of wall time with the simulated time in brackets:

.. list-table::
   :header-rows: 1

   * - Bench run
     - ``base_1_0``
     - ``rxfab_1_0``
     - ``rxfab_1_1``
   * - workload
     - 1.57 (7 us)
     - 1.27 (7 us)
     - 1.29 (7 us)
   * - idle
     - 1.19 (9 us)
     - 0.86 (9 us)
     - 1.57 (9 us)
   * - partial
     - 1.68 (15 us)
     - 1.17 (15 us)
     - 1.40 (15 us)
   * - skp_add
     - 1.14 (9 us)
     - 0.97 (9 us)
     - 1.22 (9 us)
   * - skp_drop
     - 1.90 (16 us)
     - 1.44 (16 us)
     - 1.64 (16 us)
   * - legacy
     - 1.15 (12 us)
     - 1.23 (12 us)
     - 1.54 (12 us)
   * - bonding
     - 4.88 (21 us)
     - 5.44 (21 us)
     - 5.32 (21 us)
   * - drift
     - 2.51 (9 us)
     - 2.40 (9 us)
     - 2.72 (9 us)
   * - markers
     - 1.47 (7 us)
     - 1.55 (7 us)
     - 1.87 (7 us)
   * - resets
     - 3.38 (16 us)
     - 3.37 (16 us)
     - 3.75 (17 us)
   * - protocol
     - 1.85 (7 us)
     - 1.09 (7 us)
     - 1.76 (7 us)
   * - bist
     - 1.45 (10 us)
     - 2.29 (11 us)
     - 2.58 (19 us)

The final patch also passed sign-off's design check and gate simulation of every run on the
ECO's routed netlist, 24 of 24 (``signoff run signoff/rxfab_eco.toml --only design,gatesim``,
commit 36c2071's layout). The whole sign-off of the ECO (runs/rxfab_eco_2.rst) ran on the
patch of commit 10cd608, before the clock stop.

Only ``bist`` and ``resets`` simulate longer. The other runs are unchanged, and their spread
(bonding from 4.88 to 5.44 s) is the machine's load. An earlier ``rxfab_1_1`` run, on the
patch before the clock stop, took 4.75 s for ``bist`` and 26.06 s in all.

Mutants
-------

Mutant 11 is caught by ``bist`` in ``rxfab_1_0`` and ``rxfab_1_1``. The survivors at both
releases are 20 in the full draw and 99, 102 and 107 in control logic, for the reasons given
in "Bench runs for the surviving mutants, the skip elasticity branches and a BIST fault",
section Mutants. The draw on the patched sources took no
mutant in the new logic, so we made eighteen changes of our own to it in a copy of the patched
RTL, each chosen by a plusarg, and ran ``bist`` and ``resets`` on each outside the sign-off.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - event flag not cleared by a transfer, or holding only the current cycle's loss
     - caught
   * - event flag stuck at 0, or bit 313 of the held word stuck at 0 or 1
     - caught
   * - lane 7 left out of the flag, or lane 3 alone in it
     - caught
   * - bit 3 set on the first transfer after a reset
     - caught (``presetn`` amid losses)
   * - bit 3 set by every transfer, without ``lane_lock_lost``
     - caught
   * - write of 1 to bit 3 ignored, or taken without the strobe of byte 0
     - caught
   * - clear winning over an event in the same cycle
     - caught (the race alone)
   * - ``IRQ_ENABLE[3]`` stuck at 1 or 0 in ``apb_irq``, or reset to 1
     - caught
   * - read bypass without ``IRQ_ENABLE`` bit 3
     - caught (the read after the write alone)
   * - bit 3 of ``IRQ_STATUS`` not reset by ``presetn``
     - caught
   * - event flag without its core reset
     - survives

The flag's reset cannot show at the ports. The first transfer after either reset makes no
event and clears the flag, so whatever the flag held before is dropped.

Not checked
-----------

- The race shows that some clear met an event in its cycle, by ``apb_irq`` staying high, and
  not which cycle it was.
- That the first transfer after ``presetn`` carried a loss was seen with the probe only. At
  the ports the run sees the counts rise and bit 3 stay clear.
- The lock-loss interrupt is checked with both ports off and 8b/10b raw lines at 500 MHz. With
  ports running, only the losses of lanes 0 and 1 in ``resets`` set it.
- Only lanes 3 and 4 reach 255. Every lane sets bit 3 alone once.
- No lane loses lock in the very cycle of a ``presetn`` or core reset edge.
- A second mutant draw (``--seed``) was not run. The four-state check was not part of this
  record; on the final patch it ran in the release run of commit 2ed0f7f, on the patched RTL
  and on the ECO's netlist, as did sign-off's bench, coverage, mutants and gate simulation
  (runs/release_1_1.rst). The hand-made changes ran in ``bist`` and ``resets`` only.
