Lane ECO after routing
======================

The routed lane passed sign-off with +0.9 ps of hold at FF (Lane sign-off: PASS, "Still
estimated or unchecked"), on the scan link from ``u_track.lvl_high`` to
``u_unpack.lo_data[32]``. Flat timing of a block inside its top can read hold 4 to 6 ps worse
than the block alone, so that margin is too thin. The route stage repairs at SS only and
before extraction, so it cannot see this.

We added an ECO stage between routing and the final stage (``make eco-rxlane``, database
``5_eco.odb``). ``route-rxlane``, ``gds-rxlane``, ``views-rxlane`` and ``make signoff`` now
run through it, and the final outputs keep their names.

What the stage does
-------------------

- It reads ``5_route.odb`` and extracts the routed wires with the kit's rules.
- It times func, shift and mbist at SS and FF, six scenes in one session. Each mode reads
  its own SDC, and each scene reads the extracted SPEF on its own.
- It repairs slew, capacitance, fanout, setup and hold by resizing and buffering only. The
  lane repairs hold to 10 ps. Any endpoint that hold repair gives up on (RSZ-0064) gets a
  delay cell, if its setup slack leaves 60 ps.
- The unchanged cells are locked through legalization. The nets whose pins changed or
  moved lose their wires, then get an incremental global route and a detailed route.
- Its reports are ``5_eco.tsv``, ``5_eco.rpt`` and the worst paths (``5_eco_setup.rpt`` and
  ``5_eco_hold.rpt``). When nothing is below its targets, it changes nothing and its report
  says so.

Result
------

The stage was run with ``NUM_CORES=4`` on a copy of the lane routed at 22:26 (``make
eco-rxlane gds-rxlane views-rxlane`` with ``LAYOUT_BUILD=build/eco_dev``). The make ran
from an export of the committed tree, so that no file in edit reached the content stamps::

    Cells added: 178 (0 delay cells after hold repair), cells resized: 25, unchanged cells moved: 0.
    Nets rerouted: 387 (0 marked do-not-touch, 0 on the bonding loop), router markers after the incremental route: 0.

Repair added 178 hold buffers and left 25 cells at a new size, which took 14.0 um2 (1,508.8
to 1,522.8 um2 of cells). No delay cell was needed. The detailed router found 4 violations
in its first pass and none after the second. The stage took 1.1 to 1.3 minutes when it ran
alone. The final stage, the GDS and the three timing views took about a minute more.

The stage's own timing, in ps, from the router's extraction:

===========  ======  ==========  ==========  ==============================================
Mode:corner  Check   Before      After       Worst endpoint after
===========  ======  ==========  ==========  ==============================================
func:SS      setup   -1.3 (1)    -1.4 (1)    ``mk_flag``
func:SS      hold    12.9        30.6        ``u_track.skip_op_drop$_SDFFE_PP0P_/D``
func:FF      setup   59.9        59.8        ``mk_flag``
func:FF      hold    0.7         12.4        ``u_rx.u_framer.wr_entry[122]$_DFFE_PP_/SI``
shift:SS     setup   193.9       193.4       ``u_ram.u_cg_write.u_icg/ENA``
shift:SS     hold    12.9        30.6        ``u_track.skip_op_drop$_SDFFE_PP0P_/D``
shift:FF     setup   317.3       316.9       ``u_ram.u_cg_write.u_icg/ENA``
shift:FF     hold    0.7         12.4        ``u_rx.u_framer.wr_entry[122]$_DFFE_PP_/SI``
mbist:SS     setup   -1.3 (1)    -1.4 (1)    ``mk_flag``
mbist:SS     hold    12.9        30.6        ``u_track.skip_op_drop$_SDFFE_PP0P_/D``
mbist:FF     setup   59.9        59.8        ``mk_flag``
mbist:FF     hold    0.7         12.4        ``u_rx.u_framer.wr_entry[122]$_DFFE_PP_/SI``
===========  ======  ==========  ==========  ==============================================

A count in brackets is the number of failing endpoints. There was no slew, capacitance or
fanout violation before or after.

Sign-off's ``slack`` check (``signoff run --only slack,electrical -j 3``, with a copy of
``signoff/rxlane.toml`` whose ``[files]`` named each layout) passed on both layouts. Its
worst slack in ps:

===========  ============  ===========  ============  ===========
Mode:corner  Setup before  Setup after  Hold before   Hold after
===========  ============  ===========  ============  ===========
func:SS      23.3          23.3         13.2          30.9
func:TT      54.4          54.4         5.0           21.3
func:FF      71.3          71.3         0.9           12.4
shift:SS     199.3         198.8        13.2          30.9
shift:TT     279.9         279.5        5.0           21.3
shift:FF     320.6         320.2        0.9           12.4
mbist:SS     21.6          20.9         13.2          29.6
mbist:TT     52.3          52.0         5.0           21.3
mbist:FF     70.3          70.3         0.9           12.4
===========  ============  ===========  ============  ===========

The "before" layout is the same ``5_route.odb`` taken through the final stage alone. Hold
at FF now leaves 12.4 ps in every mode, more than the 4 to 6 ps that flat timing can take
off.

Open points
-----------

- The stage reads the one setup miss of the lane, -1.4 ps at ``mk_flag`` at SS, in func
  and mbist. The path is the flag register (SDFHx4), an INVx5 and the port's BUFx6f, all
  LVT, and sizing did not mend it. The flow's SDC counts the port's budget from the clock
  pin that its helper picks near the mean arrival. Sign-off reads no setup slack under
  +20.9 ps in the lane, ``mk_flag`` included. The two readings were not traced further.
- The DRT-1231 retry (more nets lose their wires, and the route runs again) and the delay
  cells for RSZ-0064 were not needed here. Neither has been seen to run.
- Only the slack and electrical checks were run. DRC, LVS, the other sign-off checks and
  flat timing of both levels were not run on this layout.
- The routed lane of 22:26 predates a change to the route stage that acts only at the
  top, so it was used as it was and was not routed again.

Later change
------------

``make flat-timing`` on the layouts of 05:13 and 06:30 read hold inside the lanes within
0.3 ps of the lane alone (flat minus alone -0.27 to +0.28 ps over 18,712 ends at FF), not
the 4 to 6 ps assumed above. The lane's ECO margin is now 3 ps, for sign-off's own
extraction, and the lane's tree and route stages repair SS and FF together
(runs/rxfab_hold_1.rst).
