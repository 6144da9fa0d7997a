Lane sign-off: PASS
===================

The lane was signed off on commit 7286ef3 with ``signoff run signoff/rxlane.toml -j 8
--record`` (about 19 minutes on 8 cores). The verdict is ``SIGNOFF PASS rxlane: 27 passed``,
with frozen, antenna, rebuilt, levels, goals, faults and record having nothing to judge.

Between the first record (runs/rxlane_signoff_1.rst) and this run:

- The lane's grid got M5 straps at 1.08 um over each register file, six pairs where the
  core pitch gave one or two. That took the drop at the macros under the limit although
  sign-off still counts the stand-in view's 4.3 to 4.9 mW a macro.
- The bonding inputs got a minimum input delay of 40 ps, from flat timing of both levels,
  which removed the two hold buffers that sat on the bonding loop inside each lane.
- The bench gained checks for the lane's surviving mutants (code errors, lock loss, the FIFO
  at its high level, a lane reset during a pending request).

A run on the same layout a few minutes earlier (bench of the moment, before its last
tests) failed only on its own pending rows, which nothing failed under any more, and on the
sdc check, which wanted the 40 ps minimum in the bonding inputs' port budget too.

=======================  ===============================  ===============================
Check                    first record                     this run
=======================  ===============================  ===============================
slack (63 items)         +5.9 ps setup, +0.9 ps hold      +21.6 ps setup, +0.9 ps hold
ir, VDD / VSS            2.31% / 2.24% (limit 0.6%)       0.40% / 0.43%
mutants                  22 of 30, 15 of 20               27 of 30, 18 of 20
coverage                 not judged (bench failed)        98.7% lines, 97.9% branches
bench, gatesim           failing runs                     16 of 16, 24 of 24
drc                      fill fault                       pass (rules)
verdict                  FAIL, OPEN                       PASS
=======================  ===============================  ===============================

Lines from the report::

    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 0.39643 % (at most 0.6), 2.77 mV at u_ram.u_macro_0 (4.12, 62.28)
            drop/VSS 0.43129 % (at most 0.6), 3.02 mV at u_ram.u_macro_0 (4.12, 63.048)
    PASS  mutants      2 of 2 items passed
            all 90 % (at least 85), 27 of 30 caught
            control 90 % (at least 70), 18 of 20 caught
    PASS  coverage     3 of 3 items passed
            lines 98.741 % (at least 90), 706 of 715 covered
            branches 97.91 % (at least 90), 328 of 335 covered
    SIGNOFF PASS rxlane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Still estimated or unchecked:

- Paths and power at the register files rest on the kit's typical-only view (10% derate).
- The drc check ran the deck on 36 of the die's 45 windows, and 9,994 markers in 13 rules
  that stock blocks break too were not judged.
- The worst hold slack is +0.9 ps at FF, on a scan link (``u_track.lvl_high`` to the scan
  input of ``u_unpack.lo_data[32]``). Flat timing reads hold inside the lanes within 0.25 ps
  of the lane alone, so the margin holds at the top, but it is thin.
