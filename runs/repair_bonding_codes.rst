Repair: lane skew at alignment, and code errors per word
========================================================

Two faults of commit 1e718db, mended on branch repair/bonding. Every figure below comes from
``signoff run signoff/rxfab.toml --only bench -j 2`` (Verilator, seed 1) unless named
otherwise, on the unmodified RTL of 1e718db with the new bench, and on the repaired RTL.

Lanes bonded one marker period apart
------------------------------------

After a flush every lane restarts writing at its own next marker, and ALIGN released the hold
as soon as every active lane showed ``mk_flag``, whichever marker each held. The only guard was
the overflow abort at 28 entries. With one lane 14 blocks behind the other three and a period
of 40, a flush that ends between the markers of the early lanes and of the late one leaves the
late lane on marker j and the others on j + 1, 26 entries later, so the hold never reached 28
and the lanes were bonded a period apart.

The abort now comes at 19 entries (``ofl_warn`` in rtl/rxlane_track.sv). A lane held that
long is on an earlier marker than the rest, because the period is at least 40 entries, and the
retry ends its flush before the next marker of any lane. The specification (Bonding
controller) now states the skew a port absorbs (14 entries), the TARGET range with it (1 to 24,
TARGET + skew at most 25), that a larger skew fails by counted overflow aborts, and that a skew
of more than the period less 19 entries looks like a small skew the other way. Review row S5
records the case.

The bonding run now slips lanes 0 to 2 into step and lane 3 to 14 blocks behind them, writes
TARGET 11, and after the realignment starts six alignments by FLIP changes timed 7 blocks apart
over the period. The port checker compares the blocks of all slots in every valid cycle, and
each alignment must reach TRACK, deliver 15 blocks in 200 ns, and take at most one overflow
abort.

On 1e718db the run fails in the second alignment::

    BENCH ERROR port 0 at core cycle 24500 (23060.3 ns): slot 1 holds block 3440 word 0 but slot 0 holds block 3400 word 0
    BENCH ERROR at 26070.0 ns: port 0 REALIGNS 3, expected 1
    BENCH ERROR at 26130.0 ns: lane 3 HDR_ERRORS moved from 0 to 20
    BENCH FAIL: 141 errors

With the repair it passes::

    port 0, lane 3 14 blocks late: alignment 2 took 1 overflow aborts
    port 0, lane 3 14 blocks late: alignment 3 took 1 overflow aborts
    BENCH PASS

==========================  ===========  ========
Figure                      1e718db      repaired
==========================  ===========  ========
bench errors                141          0
REALIGNS                    3            1
OVERFLOWS, 7 alignments     2            2
lane 3 header errors        20           0
==========================  ===========  ========

Two earlier forms of the sequence are not in the bench. They kept the lanes' own spacing of
about 3 blocks, since the lines start one register write apart. With lane 3 slipped by 11 it
sat 20 blocks behind lane 0, and the repaired port took an overflow abort about every period
and never tracked, the counted failure that the specification gives beyond the limit. With
lane 3 at 14 blocks behind lane 0 the repaired port tracked after every alignment, and a
temporary probe of the RTL showed 14 to 15 entries on the leading lane at each release against
the limit of 19; there 1e718db passed too, because the early lanes spanned 6 blocks, which is
why the lanes are now put into step first. The commit messages of the bench and the bonding
repair quote lines of that first failing form (blocks 3360 and 3320, 18 header errors).

CODE_ERRORS one per word
------------------------

The framer registered ``code_err`` as one bit per 40-bit word, and the lane control toggles
its event once per recovered cycle, so two code errors in one word counted as one. The framer
now adds each word's symbol errors to an 8-bit backlog (saturating at 255, as the counter does)
and raises ``code_err`` once per recovered cycle while the backlog is not empty. The lane
control is unchanged.

The legacy run now sends symbols 4 and 5 of one entry on lane 0 as D10 with an alternate 7 of
each disparity, two invalid groups that keep the running disparity, and requires CODE_ERRORS to
step by 2 with the lock kept.

On 1e718db::

    BENCH ERROR at 10265.0 ns: lane 0 after two code errors in one word: LOCK 1 CODE_ERRORS 4, expected 5
    BENCH FAIL: 1 errors

With the repair the run ends in ``BENCH PASS``, CODE_ERRORS stepping from 3 to 5.

Run times
---------

The 12 runs pass in Verilator through the sign-off bench and in the simulator through
``tools/sim.mk`` (its kit cell list given with the SIMPLE library added, which ``rtl/id_revision.sv``
needs). Wall times in seconds, from the run logs, on a shared machine:

==========  ========  ========
Run         1e718db   repaired
==========  ========  ========
workload    1.374     1.616
idle        0.989     1.029
partial     1.361     1.428
skp_add     0.730     0.905
skp_drop    1.262     1.489
legacy      1.020     0.924
bonding     3.526     4.548
drift       1.632     1.752
markers     1.038     1.101
resets      2.325     2.161
protocol    1.023     1.032
bist        2.197     2.242
total       18.48     20.23
==========  ========  ========

Runs that did not change moved by up to 0.3 s with the machine's load. Simulated time grew by
5 us in ``bonding`` (21 to 26 us) and under 1 us in ``legacy``.

``signoff run signoff/rxfab.toml --only coverage`` passes with 99.67% of lines and 98.41% of
branches. The backlog's saturation at 255 is among the branches not covered.

Not run: mutants, gate-level simulation, synthesis and layout. The skew limit was run at 14
blocks and 20 Gbps only, and the TARGET bound at TARGET 11 only.
