Lane placement and the floorplan check
======================================

The lane was placed with the new macro row (rxlane_place_1.rst), and
``scripts/check_floorplan`` was run on the placed DEF. Two rules failed::

    FAIL bonding_registers: 8 registers, the deepest 21.7 um from the north edge (at most 20.0)
    FAIL chain_ends: chains ending on a synchroniser's first stage: {u_ram.macro_write_data\[97\]$_DFFE_PP_}

and the placed timing showed every scan output late by up to 171 ps at rx_clk::

    scan_out[5] (output)                  940.00 1110.75 -170.75 (VIOLATED)

Causes
------

* The read pointer registers were pulled south by the macros' raddr_in pins, which sit
  7 um above the macro's south edge in MX.
* The chain end rule called any flop a synchroniser's first stage when a register of
  another clock was within three gates of its D pin. The macro write data registers take
  BIST data from core_clk through the write mux, so every one of them qualified, and the
  flow and the check also disagreed once repair had added buffers.
* The write-launch registers take the inverted write clock (rising-edge cells behind an
  inverter). The chain order read the edge from the cell name only, so segments ended on
  these registers. The scan ports' budgets of half a period assume a rising-edge launch.

Fixes
-----

* The flag registers, rd_en and the read pointer (found behind mk_flag, lvl_low and the
  macros' ren_in and raddr_in) are moved after the first placement to the first row
  over the macro row when deeper than 16 um, and held there during timing-driven
  placement.
* A synchroniser's first stage is the flop that the synchroniser wrapper names
  (``*sync_meta*``), or one fed by another clock's register through buffers alone.
* The edge of a flop is the cell's edge combined with the inversions on its clock path.
  Each segment now runs rising-edge flops, then falling-edge flops, then one rising-edge
  flop, so both ends are rising-edge flops.
* The chain trace in the check follows CKINV cells too, which repair had put into two
  chains.

========================================  =========  =========
                                          before     after
========================================  =========  =========
deepest bonding register from north (um)  21.7       9.0
chains ending on a first stage            1          0
rx_clk WNS (ps)                           -171.4     -169.9
rx_clk TNS (ps)                           -1311.7    -315.0
core_clk WNS (ps)                         45.4       19.0
leg 1, flag register to pin (ps)          74.6       101.0
leg 3, command pin to register (ps)       141.4      141.0
========================================  =========  =========

Holding the flag registers in the band cost 26 ps on leg 1, which stays inside its
120 ps budget, and 26 ps of core_clk slack. Leg 3 stays inside 220 ps.

The two rx_clk endpoints that still fail are u_ram.u_cg_write.u_icg/ENA and
u_ram.macro_write/D, reached from u_bist.write on core_clk. They are BIST paths into
the write clock gate, timed against rx_clk in the flow mode; they need an exception or a
case value in the constraints, and are not a placement matter. Hold (-10.0 ps at
core_clk) is with ideal clocks and is left to the clock tree stage. The chain order by
falling clock latency, which the boundary scan reference asks for, also needs the
clock tree and is not done here.

The rerun on the next synthesis of the lane (7,683 cells), with signal routing from M2
up as on the top, gave core_clk +17.1 ps, rx_clk -168.7 ps (the same two BIST
endpoints, TNS -313.0 ps), hold -10.0 ps, leg 1 102.9 ps, leg 3 137.1 ps, the deepest
bonding register 15.8 um from the north edge and no global route overflow (tightest
spot 107% of what detailed routing can fill, over 0.1% of the die). The floorplan
check passed all 23 rules, and the early sign-off run on the placed DEF passed its
lock, placement (taps), exceptions, constrained and sdc checks.
