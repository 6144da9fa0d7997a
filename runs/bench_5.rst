Bench 5: release 1.2
====================

Release 1.2 takes release 1.1's RTL and bench patches into rtl/ and tb/, and its ``ID``
reads 0x4C43_5803, with the revision byte ``ID[7:0]`` on eight tie cells behind the
``id_revision`` wrapper. Two open items of runs/bench_4.rst and runs/bench_3.rst were taken up
in existing runs. The figures are from ``signoff run signoff/rxfab.toml --only
lock,design,bench,coverage,mutants`` and the same for the lane at commit 0d61959.

The race of a clear and an event
--------------------------------

Release 1.1's test showed only that some write-one-to-clear of ``IRQ_STATUS[3]`` met a new
lock-loss event in its cycle. Sign-off's design check does not let the bench reach inside
the design, so the collision is now built at the ports. The bench counts ``pclk`` edges and
records ``apb_irq`` after each one. Three clears, each made just after bit 3 rises again,
find the edges of the status transfers (2520, 2526 and 2532, every 6 edges). A clear is then
placed on the next transfer's edge while bit 3 is set, and one more on a transfer's edge
after bit 3 was emptied two edges before::

    clear of bit 3 at pclk edge 2538 (12687.5 ns), the edge of a status transfer, with bit 3 set: bit 3 stayed set
    clear of bit 3 at pclk edge 2550 (12747.5 ns), the edge of a status transfer, with bit 3 clear: bit 3 set

The interface gives the event precedence over the clear, and both cases check it. A copy of
the RTL in which the clear wins (``(q | event) & ~clear``) failed the ``bist`` run with two
errors, both in this test. In the first case the event at edge 2538 is inferred from the
transfer schedule before and after it; only the second shows the event at the ports.

A skip sequence at the 40-entry marker period
---------------------------------------------

The ``partial`` run now holds lane 0 at the specification's marker period of 40 entries with a
target of 30, slows its recovered clock by 10,000 ppm, and requires at least two SKP
additions with no drop, no header error and no realignment. It added two. The sequences at
16, 11 and 10 entries stay as they were. The run's watchdog went from 24 to 30 us.

Results
-------

==========================  ======================  ======================
Figure                      Top                     Lane
==========================  ======================  ======================
bench                       24 of 24                16 of 16
coverage, lines/branches    99.67% / 98.75%         99.72% / 98.51%
mutants, all and control    29 of 30, 17 of 20      28 of 30, 19 of 20
surviving mutants           20, 99, 102, 107        13, 29, 97
bench time, 12 runs         16.8 s                  18.6 s
==========================  ======================  ======================

The survivors are those of releases 1.0 and 1.1, with the reasons of runs/bench_3.rst. The
lane's run first failed to build: its bench compiles the top's register file, whose new
wrapper instantiates tie cells, and sign-off writes models only for cells that the listed
files instantiate. The lane's bench file list now names ``rtl/id_revision.sv``.

Per run at the top (wall time, with simulated time): workload 1.52 s (7 us), idle 0.80 s
(9 us), partial 1.27 s (19 us, was 15), skp_add 0.65 s (9 us), skp_drop 1.02 s (16 us),
legacy 0.85 s (12 us), bonding 3.42 s (21 us), drift 1.38 s (9 us), markers 1.01 s (7 us),
resets 1.94 s (17 us), protocol 0.97 s (7 us), bist 2.02 s (19 us).

Not run here
------------

Gate-level simulation of the routed netlists was not part of these runs. It is part of the
whole sign-off of runs/release_1_2.rst.
