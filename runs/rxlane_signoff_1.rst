Lane sign-off on the routed lane
================================

The routed and streamed lane (rxlane_route_1.rst) went through ``signoff run
signoff/rxlane.toml`` twice, each time on a lane that the flow had rebuilt from the
netlist of the moment. The first run failed on the fill and the IR drop besides the
bench items; the flow's fill was fixed between the runs.

Results
-------

========================  ========================  ========================
check                     first run                 second run
========================  ========================  ========================
placement, grid, macros   pass                      pass
routing, lvs              pass                      pass
equiv, rtl, structure     pass                      pass
slack (63 items)          pass                      pass
electrical, clocks, sdc   pass                      pass
constrained, exceptions   pass                      pass
crossings (17 items)      pass                      pass
power                     pass (15.08 mW)           pass
ir                        2.03 % VDD, 1.96 % VSS    2.31 % VDD, 2.24 % VSS
drc                       FIN.W.2, WELL.W.1         pass (rules)
bench                     test=markers              test=resets, protocol
gatesim                   every test                every test
mutants                   RTL not read              22 of 30 caught (73 %)
coverage                  bench run fails           bench run fails
verdict                   FAIL                      FAIL (bench, drc), OPEN
========================  ========================  ========================

The second run was made with ``--record`` (runs/signoff.csv). Its verdict was FAIL on
bench, whose failing tests had changed under the pending row, and on drc only because
the pending row for the fill was no longer needed. Both rows are corrected, and the
rest stood open on the pending list. Setup and hold held in every mode at SS, TT and
FF, with 5.9 ps of setup and 0.9 ps of hold to spare. The exceptions written for the
write clock mux and the scan links passed the exceptions and constrained checks as
they stand. Mutants need 85 % caught.

* ir: the cells see at most 2.5 mV (0.36 %), and the drop is all at the register file
  macros, where the stand-in Liberty draws 4.3 mW a macro against the specification's
  0.6 mW at full access (12.9 of the lane's 15.1 mW). Each macro's M4 supply stripes
  are crossed by only one or two M5 straps at the 5.4 um pitch. The second run had
  0.6 mW a macro added through the power settings, which signoff adds to the
  Liberty's figure rather than replacing it, so that setting was taken out again. The
  fix in view is M5 straps at a finer pitch over the macro row, in the macro grid.
* drc: one-site LVT fillers at x = 12.47 um, between the partial blockages of the two
  macro pin channels, which had kept the fill out of the channel rows. The final stage
  now removes those blockages before fill.
* bench, gatesim, coverage and mutants fail on the RTL and the testbench, which are
  being debugged: the synthesized and routed netlists stop at the same assertion
  (rxfab_bond.sv:399), and the bench runs fail on RTL as well.
