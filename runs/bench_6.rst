Bench 6: release 1.3
====================

Release 1.3 splits the lock-loss interrupt by port: ``IRQ_STATUS[3]`` is set by a lane of port 0
(lanes 0 to 3), ``IRQ_STATUS[4]`` by a lane of port 1 (lanes 4 to 7), and ``IRQ_ENABLE[4:0]``
enables them. ``ID`` reads 0x4C43_5804. The RTL and bench changes are eco/rxfab_1_3_rtl.patch
and eco/rxfab_1_3_bench.patch, which make applies to a copy of the sources
(``make eco-source``). The figures are from ``signoff run signoff/rxfab_eco.toml --only
lock,design,bench,coverage,mutants`` on that copy, on two threads beside a layout run, so
the wall times are loaded ones.

What the runs check
-------------------

The bench keeps its twelve runs. The new checks sit in two of them:

- ``resets``: a loss on lane 0 sets bit 3 alone, a loss on lane 4 then sets bit 4; a core reset
  keeps both bits and both enables; after a second core reset, taken while both lanes' event
  toggles are set, neither bit is set; ``ID`` reads 0x4C43_5804.
- ``bist``: one loss on each lane sets only its port's bit; ``IRQ_ENABLE`` at 0x0F gives no
  ``irq`` with bit 4 set, 0x10 alone does, and the same for bit 3 with 0x17 and 0x08; a read
  in the access right after a write of all ones returns 0x1F; losses on lanes 3 and 4 in the
  same status words read 0x18 on the first read that sees a loss; bits 3 and 4 are each set
  by a lane whose loss count holds at 255; CLEAR and the first transfer after ``presetn`` set
  neither bit.

The race of bit 4 with a write-one-to-clear is built as bit 3's of runs/bench_5.rst, on the
transfers' edges 2628, 2634 and 2640::

    clear of bit 4 at pclk edge 2646 (13227.5 ns), the edge of a status transfer, with bit 4 set: bit 4 stayed set
    clear of bit 4 at pclk edge 2658 (13287.5 ns), the edge of a status transfer, with bit 4 clear: bit 4 set

Bad RTL
-------

Each case is one change in a copy of the patched RTL:

=====================================================  ==================================================
Change                                                 Result
=====================================================  ==================================================
bit 4 set by the first transfer after a reset          ``bist`` fails: ``IRQ_STATUS 00000010 after the first
                                                       transfer after presetn carried lock losses``
both flags from the OR of all eight lanes (as 1.2)     ``bist`` fails with 21 errors, ``resets`` with 1
                                                       (``IRQ_STATUS 00000019 after a lock loss of lane 0``)
the clear wins over the event on bit 4                 ``bist`` fails with 2 errors: ``bit 4 cleared by the
                                                       clear at pclk edge 2646`` and ``bit 4 not set at
                                                       pclk edge 2658``
=====================================================  ==================================================

Results
-------

==========================  =======================  =======================
Figure                      Release 1.3 (patched)    Release 1.2
==========================  =======================  =======================
bench                       24 of 24                 24 of 24
coverage, lines/branches    99.67% / 98.75%          99.67% / 98.75%
mutants, all and control    29 of 30, 17 of 20       29 of 30, 17 of 20
surviving mutants           20, 99, 102, 107         20, 99, 102, 107
bench time, 12 runs         21.7 s                   20.6 s
==========================  =======================  =======================

The draw placed no mutant in the new logic; the one lock-loss mutant drawn (101) was caught.
The survivors are those of 1.2, with the reasons of runs/bench_3.rst. The simulated time of
``bist`` rose from 19 to 20 us and of ``resets`` from 17 to 18 us.

The bench on the 1.3 top's routed netlist is sign-off's ``gatesim`` check of
signoff/rxfab_eco.toml (runs/release_1_3.rst).
