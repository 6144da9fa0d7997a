Integration notes
=================

The receive fabric is one hard block, ``rxfab`` (374.76 x 110.70 um), with the eight lane
partitions ``rxlane`` (41.04 x 82.08 um, instances ``u_lane_0`` to ``u_lane_7``) placed
inside it. It sits along the PHY edge of the die, with the PHY's receive lanes under it and
the protocol adapters and the APB fabric above it. This note lists the views we hand over
and the rules that chip integration must keep. Ports and registers are described in the
interface note (Receive fabric interface), behaviour in the specification (Receive fabric
specification).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Notes
   * - ``core_clk``
     - core PLL
     - 1.0625 GHz
     - balanced into the lanes by the top's tree, with the skew between the lanes' core
       trees under 30 ps
   * - ``rx_clk_0`` to ``rx_clk_7``
     - PHY recovered clock of each lane
     - 40.5 to 500 MHz
     - asynchronous to every other clock; enters at the south pin under its lane
   * - ``pclk``
     - APB fabric
     - 200 MHz
     - asynchronous to every other clock

In scan shift every clock port is driven at 100 MHz.

The port budgets of the SDC count from the mean arrival of the clock at the registers
behind the port, not from the clock pin. The PHY data of a lane is therefore timed against
its recovered clock as it arrives at the lane's registers, well after the pin. In the top's
Liberty views of the first hand-off build (commit b94d34b), ``phy_rxdata_i`` must be stable
from 12 ps after the rising edge of ``rx_clk_i`` at the pins until 110 to 266 ps after it at
SS (79 to 159 ps at FF), depending on the slews. The PHY interface must be timed with these
views, or with the netlist, SPEF and SDC, so that this shift is seen.

Resets
------

``core_rst_n``, ``presetn`` and ``rx_rst_n_0`` to ``rx_rst_n_7`` are independent and active
low. Each may assert at any time, asynchronously, and is released through a synchroniser in
every domain that uses it. No order of release is required. What each reset does alone is
given in the specification (section Resets).

A reset acts only while its clock runs, because every flop but the reset synchronisers has
a synchronous reset. The root clock gates stay open for at least 4 cycles after a reset
asserts. The specification gives no minimum reset width. The bench holds ``core_rst_n``
low for as little as one core cycle (resets of one, two and three core cycles at several
phases against ``pclk``) and ``presetn`` for as little as 100 ns (20 ``pclk`` cycles), and no
run has tried a shorter ``presetn``.

Modes
-----

``mbist_mode`` and ``scan_mode`` may change only while ``core_rst_n`` is asserted, and the
configuration registers may be written at any time. ``scan_en`` and ``scan_mode`` are static
in functional operation and must be tied to 0 there.

- Functional modes and idle are selected by registers (``PORTn_CFG``, ``LANEi_CFG``). After a
  configuration write, poll ``CTRL.CFG_BUSY`` until it reads 0 before relying on the change.
- Electrical idle: ``rx_clk_i`` may stop at any time while ``phy_rxelecidle_i`` is 1, and may
  return before or after it falls. ``LANEi_STATUS.LOCK`` reads 0 through the idle, and the
  lane searches afresh once both the clock and the line are back.
- Scan: ``scan_mode`` at 1 throughout, ``scan_en`` at 1 to shift and 0 to capture, and every
  clock at 100 MHz in shift. There are 16 chains from ``scan_in[i]`` to ``scan_out[i]``.
  ``scan_mode`` passes the raw resets around the reset synchronisers, so that the tester
  drives them, and ``scan_en`` holds every clock gate open through its test enable. A chain
  may come out inverted, because the kit's scan flops have only an inverted output.
- Memory BIST: see below.

Memory BIST
~~~~~~~~~~~

The sequencer at the top tests the 24 register file macros (three in each lane) in
parallel with March C- over 32 addresses, first with a solid background and then with a
checkerboard. It runs on ``core_clk``, and in ``mbist`` the write clock of every macro is
``core_clk`` too.

Entry and run:

1. Assert ``core_rst_n`` and set ``mbist_mode`` to 1.
2. Release ``core_rst_n`` with ``core_clk`` running. Until the first status transfer after
   the release, a write to ``CTRL`` ends with PSLVERR, so repeat the write below until it is
   accepted.
3. Write ``CTRL.BIST_START`` (``CTRL`` = 0x2). Optionally set ``IRQ_ENABLE`` bit 2 first to
   get ``apb_irq`` at the end.
4. Poll ``BIST_STATUS`` until ``DONE`` is 1 and ``RUNNING`` is 0, or wait for ``apb_irq``
   and clear ``IRQ_STATUS`` bit 2.

A new ``BIST_START`` repeats the run and clears ``DONE``, ``PASS`` and the fail map. A start
while ``mbist_mode`` is 0 is ignored. To leave BIST, assert ``core_rst_n``, set ``mbist_mode``
to 0 and release the reset. ``BIST_STATUS`` and ``BIST_FAILMAP`` then read 0.

.. list-table::
   :header-rows: 1

   * - Register
     - Address
     - Bits
   * - ``BIST_STATUS``
     - 0x030
     - 0 ``DONE``, 1 ``PASS``, 2 ``RUNNING``
   * - ``BIST_FAILMAP``
     - 0x034
     - 23:0, bit 3i + m set when macro ``u_lane_i/u_ram/u_macro_m`` read a wrong word

``PASS`` is 1 when the fail map is zero. A set bit names one macro, whose sticky compare
bit in the lane's collar saw at least one mismatch. The map does not give the address or
the data bit.

By the RTL's count the sequencer holds ``RUNNING`` for 649 core cycles: one cycle that
clears the collars, 640 operations (10 per address and background, over 32 addresses and
two backgrounds) and 8 cycles that drain the last compares. That is 611 ns at 1.0625 GHz.
The bench run ``bist`` (seed 1, commit 93811f0) logs ``RUNNING to DONE seen 630.0 ns
apart`` for both of its runs, that is 669 core cycles as seen over APB, because the status
crosses into ``pclk`` and is polled.

Pins
----

All signal pins are on M3, on the north and south edges of both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
   * - ``rxfab``
     - south
     - ``rx_clk_i``, ``rx_rst_n_i``, ``phy_rxdata_i`` and ``phy_rxelecidle_i`` under lane i
       (lanes 0 to 3, port 0, on the west half and lanes 4 to 7, port 1, on the east)
   * - ``rxfab``
     - north
     - ``ad0_*`` over port 0's lanes (x 43 to 92 um), ``ad1_*`` over port 1's (x 277 to
       331 um), and the APB, ``core_clk``, ``core_rst_n``, ``pclk``, ``presetn``, scan and
       ``mbist_mode`` pins in the middle 60 um (x 155.2 to 215.2 um)
   * - ``rxlane``
     - south
     - ``rx_clk``, ``rx_rst_n``, ``phy_rxdata``, ``phy_rxelecidle``
   * - ``rxlane``
     - north
     - every other pin, with the bonding flags and commands in the middle 6 um

Routing layers
--------------

- At the top, signals route on M2 to M7. M7 straps join the lanes' M6 supply pins, and M8
  and M9 carry only the supply mesh, so both are blocked for chip wiring over the block.
- Inside a lane, rails are on M1 and M2, straps on M5 and M6, and signals on M2 to M6.
- The LEF of each level obstructs every layer it uses over its whole outline (M1 to M9 for
  the top, M1 to M6 for the lane).

Power and bumps
---------------

The block has one supply pair, ``VDD`` and ``VSS``. The M8 and M9 mesh (1.6 um straps at a
25 um pitch) is fed by bumps on a 50 um grid centred on the die, VDD and VSS alternating in
a checkerboard. Each bump's 16 um pad lands on the M9 strap of its own net, 1.8 um west of
the bump site for VDD and 1.8 um east for VSS. The power grid stage writes the landing
points (``bumps.tsv``), and sign-off feeds the drop analysis there. For release 1.4's
374.76 x 110.70 um die they are:

.. list-table::
   :header-rows: 1

   * - Row (y)
     - VDD landings (x)
     - VSS landings (x)
   * - 30.35 um
     - 35.58, 135.58, 235.58, 335.58 um
     - 89.18, 189.18, 289.18 um
   * - 80.35 um
     - 85.58, 185.58, 285.58 um
     - 39.18, 139.18, 239.18, 339.18 um

The bump pattern moves with the die and must be kept as it is: the static drop limit of
3% per rail at 1.25 times peak power (2.4% at the workload's power) is split into 1.8% for
the top (bumps to the lanes' pins) and 0.6% for the lane, because the two drops add. The
top's LEF gives ``VDD`` and ``VSS`` only as the ends of the M7, M8 and M9 straps at the
block's edge, not as whole straps, so the landings above are the reference for bump
placement.

Spare cells and metal-only changes
----------------------------------

From release 1.2 both levels carry islands of spare cells, so that a later fix can be
made in the metal layers alone. The specification (section Floorplan and power grid) gives
the mix and where each island lies.

- Every spare is named ``spare_ISLAND_KIND_N`` (for example ``spare_lane_3_nand2_0`` at the
  top or ``spare_rx_sdf_0`` in the lane). Each has a tie cell of its own,
  ``spare_ISLAND_KIND_N_tie`` (TIELOx1), which holds all its inputs low, and its outputs
  are open. A spare flop (SDFHx1) has its clock, data, scan enable and scan input tied low.
- A spare tie cell (an island's TIEHI or TIELO, and each ``spare_revision_B``) drives a net
  of its own with no load, named after the cell with ``_net`` appended. Sign-off's frozen check takes a cell with no
  connection in the reference layout for one that is absent there, so connecting an
  unconnected tie would count as a cell added. The final stage stops when a spare tie has
  no net.
- In the database every spare but the flops is marked do-not-touch, with its tie and the
  tie's net, so that no repair or sweep removes or buffers it. The flops stay free, because
  the clock tree builder stops on a kept flop.
- A change takes a spare by cutting the tie's net at the pins it needs and routing the new
  nets to them. The spare keeps its name. A spare flop takes its clock from the nearest leaf
  net of its domain, and it is on no scan chain unless the change threads it into one, which
  then changes the scan table that the lane hands to the top.
- The project's own checks (clock gating share, scan shift, floorplan and four-state) leave
  out only spares whose outputs drive nothing but other unused spares, and print how many.
  A spare in use is judged like any other cell, so a used spare flop off the chains fails
  the scan checks until the change threads it.
- The revision byte of ``ID`` (bits 7:0) comes from the tie cells
  ``u_regs.u_revision.g_bit[B].g_tie.u_cell`` (TIEHIx1 for a 1, TIELOx1 for a 0), each
  placed beside the ID read logic that it feeds, with a spare tie of the other value,
  ``spare_revision_B``, beside it. A metal-only change sets bit B by moving the read logic's
  input from the one cell's output to the other's.

Hand-off views
--------------

``make views`` builds the views of both levels from the final stage's outputs into
``handoff/rxlane`` and ``handoff/rxfab`` of the layout build folder, and ``make
check-views`` reads each of them back. The views are never committed.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made by
   * - GDS
     - ``rxfab.gds``, ``rxlane.gds``
     - KLayout merge of the final DEF with the kit's cells; the top's holds the lane's
       layout as the cell ``rxlane``
   * - netlist
     - ``LEVEL.v``, and ``LEVEL_power.v`` with ``VDD`` and ``VSS``
     - final stage (``write_verilog``, with ``-include_pwr_gnd`` for the second)
   * - SPEF
     - ``LEVEL.spef``
     - final stage, extracted with the kit's ``rcx_patterns.rules``
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_mbist.sdc``, and
       ``reports/LEVEL_MODE.rpt`` with the worst endpoint of each path group
     - ``write_sdc`` after the mode's SDC is read in openroad on the final DEF and SPEF
       at SS; the report comes from the same session
   * - LEF
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in the SS view session
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib`` (SS, TT, FF)
     - ``write_timing_model``, one session a corner

Notes on the views:

- The kit's extraction rules hold one model (``DensityModel 0``), so there is one SPEF for
  each level, and it serves SS, TT and FF alike.
- The committed SDC sources ``common.sdc`` and the sign-off helper, which sets each port's
  budget against a reference pin picked from the layout's clock tree. The hand-off SDC is
  that result written out as plain commands, with the reference pins named, so it sources
  nothing. It is written from openroad, as sign-off reads it. The router's copy of the
  helper counts only edge-triggered registers, so at the top a recovered clock finds none
  there (its only top-level sinks are lockup latches). Since release 1.2 the top's
  constraints then take the latch nearest the clock's mean arrival themselves, as sign-off
  does, and ``make input-timing`` holds the router's slack on every such input within 1 ps
  of OpenSTA's. Releases 1.0 and 1.1 timed those inputs in the flow from the ideal edge.
- Each Liberty view comes from a session that loads only its own corner, with the lanes'
  view of the same corner, so the fast view holds no slow delay. The SDC is read without
  its driving cells (``SDC_NO_DRIVERS=1``), since a driving cell on a clock port would be
  counted into every arc. The views are written from the layout's own constraints (the
  functional mode with ``scan_en`` and ``scan_mode`` free), so they hold the functional
  clocking. The router warns that the model leaves out exceptions with ``-through`` or
  ``-to``, so it may be tighter than the block.
- The register file is the kit's stand-in, with a typical view only and no layout. Its
  typical view is used at every corner (with the lane SDC's derate on its cells), and its
  cell is empty in both GDS files.

Checks of the views
-------------------

``scripts/check_views`` reads every view back and fails when one is missing or unreadable.

.. list-table::
   :header-rows: 1

   * - View
     - Check
   * - all
     - each of the 11 files of a level is there and not empty
   * - netlist
     - the module parses and its ports are all declared; in the netlist with supplies
       ``VDD`` and ``VSS`` are inout ports, every instance connects both, and every instance
       of the plain netlist is there; the plain netlist links in sta with the kit's
       Liberty (and the lane's view at the top), with only fill, decap and tap cells unbound
   * - SPEF
     - read in sta on the linked netlist; every driver with loads is annotated
   * - SDC
     - each mode read in sta on the netlist and SPEF with no warning and at least one
       clock, and setup and hold paths found; func, shift and mbist at SS, func at TT and
       FF; at SS, the worst slack of every path group within 0.01 ps of the committed SDC's
       in the SDC session's report
   * - Liberty
     - each corner's view read in sta as the only cell of a wrapper with the level's ports,
       clocks from the SDC, and setup and hold paths found; its pins equal the netlist's
       ports
   * - LEF
     - read by openroad after the kit's LEFs; a block of positive size, every signal pin
       with a shape, ``VDD`` and ``VSS`` with shapes, and pins equal to the netlist's ports
   * - GDS
     - opened in KLayout; one top cell of the LEF's size, own shapes on every metal and via
       cells on every cut layer up to the level's top metal, no empty cell but the register
       file; at the top, the cell ``rxlane`` has the lane LEF's size and shapes on M1 to
       M6, and is placed eight times inside the die without overlap

``make test-check-views`` runs the check on a copy of a built folder with a Liberty file
and a SPEF cut in half, a GDS cut to 4 KB, an SDC missing and another without its
reference pins, and passes only when each of them is reported and the untouched SDC of
another mode still passes.

On the first hand-off build the check of commit 2e393cb gave 94 passed and 0 failed, and
the bad-input case failed 16 checks as it must. Sizes, times and the slacks that the check
printed are in the run record (Hand-off views, first build).

Release 1.4
-----------

Release 1.4 is a full-layer revision of both levels with 1.3's registers, ``ID`` and pins.
The repaired lane is 41.04 x 82.08 um (1.3: 40.50 x 81.00 um), so the top is 374.76 x
110.70 um (1.3: 370.44 x 109.62 um) and its bump landings lie 2.16 um further east. The
floorplan, bump and pin rules above hold as for 1.3. Its lanes and top have new cells and
placement, and every hand-off view is new (``make views``). For an integrator it
differs from 1.3 in the repairs that the specification lists under Releases. Two rules of
the Modes section come with them: a recovered clock may stop at any time during electrical
idle, and the configuration registers may be written at any time, ``PROTO`` and ``MARKER`` of
an enabled lane among them.

Release 1.3
-----------

Release 1.3 is a metal-only change of release 1.2's routed top. The cells, placement, ports,
pins, outline, power grid and lanes of 1.2 stay as they are, so the floorplan, bump and pin
rules above hold unchanged. The change only rewires spare cells and routes the nets that it
connects or cuts on M2 to M6 (vias V1 to V5). M7 to M9 and V6 to V8 are held. Its logic,
delay cells and slew buffers take 74 of the 278 spares in the top's islands and none of the
8 revision spares. The specification (section Releases) lists them by island and kind and
gives what remains for a later change. The lane is 1.2's and has all its spares.

For an integrator 1.3 differs from 1.2 only in its registers: ``ID`` reads 0x4C43_5804, and
the lock-loss interrupt is split by port into ``IRQ_STATUS`` bits 3 and 4 with their enables
(interface note, Earlier releases). Nothing changes at the pins. Software that handles 1.2's
bit 3 alone must enable and clear bit 4 as well. In the 1.3 netlist the read inputs of
revision bits 0 to 2 have moved between those bits' tie cells, so a tie's instance name no
longer gives the bit that it drives.

``make views-eco`` builds the views of the 1.3 top into ``handoff_eco/rxfab`` of the layout
build folder, and ``make check-views-eco`` reads them back with the checks above, taking the
LEF and the lane's views from 1.2's hand-off. Their results on the final layout are in the
release record (Release 1.3).

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.3
   * - GDS
     - ``rxfab.gds`` from the change's final DEF, with the lane's layout as the cell
       ``rxlane``
   * - netlist
     - ``rxfab.v`` and ``rxfab_power.v`` from the change's final stage
   * - SPEF
     - ``rxfab.spef``, extracted by the change's final stage
   * - SDC
     - ``rxfab_func.sdc``, ``rxfab_shift.sdc``, ``rxfab_mbist.sdc``: each mode's 1.2 SDC read
       with the change's constraint file ``eco/rxfab_1_3.sdc`` after it, written out resolved
   * - LEF, lane views
     - release 1.2's, since the outline, pins and lanes are unchanged

The change's constraint file gives the spare flop that holds bit 314 of the held status word
(``spare_regs_east_sdf_1``) the held word's maximum delay and hold false path, which 1.2's
SDC selects by instance name and so misses. The 1.3 netlist must therefore be timed with the
1.3 SDC. With 1.2's SDC alone that spare would be timed from ``core_clk`` to ``pclk`` at the
nearest edges. No Liberty view of the 1.3 top is made, and its port timing has not been
compared with 1.2's Liberty views.
