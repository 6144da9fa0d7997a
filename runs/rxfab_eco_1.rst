Top ECO after routing
=====================

The top runs the same ECO stage as the lane (``make eco-rxfab``, database ``5_eco.odb``),
between its route and final stages. The stage is described in the record "Lane ECO after
routing". At the top, the stage keeps the bonding loop's nets from repair, as the route
stage does. It also keeps the PHY input nets that the clock tree stage marks do-not-touch,
together with their drivers, so that no pin or wire of theirs moves. The top repairs hold
to 5 ps, because every stage of the top already repairs at FF.

Endpoints on the do-not-touch nets are counted apart. These are the lanes' 320 PHY data
pins. The flow times them from the ideal clock edge and reads them 223 to 270 ps short of
hold at SS. Sign-off counts the lockup latches and passes them. Repair cannot reach them,
so they would otherwise stand as the top's worst hold in every report.

Result
------

We ran the stage twice with ``NUM_CORES=4``, each time on a copy of the layouts under
``build/eco_dev``. Both runs left the top unchanged, and the report says so::

    Nothing to mend: setup met, hold at least 5 ps and no slew, capacitance or fanout
    violation in any mode and corner. No cell was changed and no net rerouted.

The first run took the top routed at 00:49, with the lane views that it was built against.
It was started with the command line that make gives, but by hand, because make would have
rebuilt the top against the lane's new views.
The second was ``make views`` after the lane's ECO. The lane's new views changed the
top's floorplan inputs, so make rebuilt the top from its floorplan through route, ECO,
final and GDS, and then the hand-off views. That took 9.2 minutes.

Worst slack in ps over the free endpoints, from the stage's extraction:

===========  ======  =================  ==================
Mode:corner  Check   top of 00:49       rebuilt after the
                                        lane's ECO
===========  ======  =================  ==================
func:SS      setup   80.1               52.5
func:SS      hold    21.3               40.0
func:FF      setup   276.5              275.2
func:FF      hold    10.4               14.8
shift:SS     setup   79.0               20.4
shift:SS     hold    21.3               40.0
shift:FF     setup   449.8              421.9
shift:FF     hold    10.4               14.8
mbist:SS     setup   80.1               52.5
mbist:SS     hold    21.3               40.0
mbist:FF     setup   276.5              275.2
mbist:FF     hold    10.4               14.8
===========  ======  =================  ==================

No endpoint failed, and there was no slew, capacitance or fanout violation. Sign-off's
``slack`` and ``electrical`` checks (``--only slack,electrical -j 3``, with a copy of
``signoff/rxfab.toml`` whose paths named the rebuilt layouts) passed on the rebuilt top in
12.5 minutes. They read +27.9 ps of setup (shift at SS) and +15.3 ps of hold (FF, every
mode). The top of 00:49 was not taken through sign-off again.

Repair at the top
-----------------

Since neither run had anything to mend, we also ran the stage once on the rebuilt top with
a 20 ps hold margin, from a scratch script. This run exercised the top's repair path. It
was not taken to the final stage::

    Cells added: 1959 (0 delay cells after hold repair), cells resized: 6, unchanged cells moved: 0.
    Nets rerouted: 3892 (0 marked do-not-touch, 0 on the bonding loop), router markers after the incremental route: 0.

Hold at FF rose from 14.8 to 20.6 ps, and setup at SS fell from 52.5 to 35.4 ps (func).
The detailed router started from 244 violations and ended with none. The run took 5.9
minutes and peaked at 11 GB. The stage spends most of its time reading the three modes'
constraints, whose port delays search the clock arrival of every register in every scene.

The first version of the stage stopped on a PHY input pin (RSZ-3017). There it had given
a delay cell to an endpoint on a do-not-touch net. Such endpoints are now left out of
repair and counted apart.

Not run
-------

- The full sign-off of either level, DRC, LVS, drop and flat timing.
- The DRT-1231 retry and the delay cells for RSZ-0064. Neither was needed in these runs.
- The committed 5 ps hold margin with something to mend at the top. The only repair at the
  top was the 20 ps probe above.

Later change
------------

The top's ECO margin is now 3 ps, and the tree and route stages repair with none
(runs/rxfab_hold_1.rst). The layouts of 06:30 and after left the stage nothing to mend.
