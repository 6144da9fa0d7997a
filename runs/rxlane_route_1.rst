Lane clock tree and routing
===========================

The lane (7,786 cells and 1,204 registers after synthesis) was taken from placement
through the clock tree, global and detailed routing, fill and extraction with
``make route-rxlane``, streamed with ``make gds-rxlane`` and characterized with
``make views-rxlane``. Signal routing uses M2 to M6.

Constraint fix at placement
---------------------------

The placed lane failed rx_clk by 168.7 ps at the write port of the macros::

    u_ram.u_cg_write.u_icg/ENA (ICGx1_ASAP7_75t_R)   192878.78 193047.52 -168.73 (VIOLATED)
    u_ram.macro_write$_DFF_N_/D (SDFLx1_ASAP7_75t_R) 192900.02 193044.27 -144.25 (VIOLATED)

Both paths start at u_bist.write on core_clk. With mbist_mode at 0 the write clock mux
passes rx_clk, so the flow timed the BIST commands as a core_clk to rx_clk crossing at
the closest edges, 54 ps apart. Outside memory test the BIST collar's clock gate is
closed and its commands are static. In memory test the mux passes core_clk and the
write port takes them on the falling edge, so they must arrive within half a core
period. The constraints now bound the BIST commands into the write port by 442 ps
(half a period less the setup uncertainty) with no hold relation, in the flow, func and
shift modes. In mbist, where the write port moves to core_clk, the functional write
commands keep the bound of their functional half rx period (940 ps) and the scan links
out of the write registers the same. The layout then repairs the real memory test
path, which the mbist constraints had shown 164.7 ps late at placement::

    u_ram.macro_write_data[131]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  400.05  564.75 -164.69 (VIOLATED)

Clock tree
----------

Both trees are built from their root gates with BUFx12 at the root, BUFx4 to BUFx12
in the tree, clock wires estimated on M5 and a skew bound of 25 ps. The macros' clock
pins are taken off before the build. The first run hung each of them on the leaf net
of the nearest register. A macro clock pin is 25 fF, and with its wire to the macro's
west edge that leaf came out 133 ps slow, so the 23 registers on it were 80 ps late::

    132.76  315.40 ^ clkbuf_leaf_4__01341_/Y (BUFx4_ASAP7_75t_R)
      2.10  317.50 ^ u_ctrl.settle[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)

Each macro clock pin now gets a BUFx4 of its own beside the pin, fed from the net that
feeds the nearest register's leaf buffer. After the tree the SDC is read again with the
tree counted, the scan chains are put in the order of falling clock latency (bins of
10 ps, the placement order within a bin, the edge groups kept and no chain ending on a
synchroniser's first stage), and setup and hold are repaired with a hold margin of
10 ps. Reading the SDC twice left the scan ports with both the ideal and the tree-based
delay, since they were set with -add_delay. The first clock of each scan port now
replaces the earlier reading's delays.

First sign-off
--------------

The first routed lane went through ``signoff run signoff/rxlane.toml --only
timing,layout``. Placement, grid, macros, routing, parasitics, corners, clocks, sdc,
constrained and exceptions passed. It failed on these::

    fail setup/mbist/SS: -0.19045 ns (at least 0), u_bist.write_pattern_checker$_SDFF_PP0_/QN to u_ram.macro_write_data[26]$_DFFE_PP_/D; 138 of 2579 endpoints miss
    fail hold/func/FF: -0.002171 ns (at least 0), u_fifo.read_bin[0]$_DFF_P_/QN to u_ram.u_macro_2/raddr_in[0]; 4 of 2584 endpoints miss
    fail slew/func/SS: 188 pins over; worst _12016_/B1 0.3904 ns (at most 0.32)
    fail port_buffers: 96 ports meet logic with no buffer or pad between

* The 442 ps bound ignores clock latency, and in memory test the collar's leaf lies
  about 100 ps after the core_clk branch of the write clock mux. The flow now repairs
  the mbist mode for setup in a pass of its own after the tree and after global
  routing, with that bound taken off. At the tree it found the mode 262.6 ps short on
  138 endpoints and closed it to +14.1 ps.
* The flow repairs hold at SS only. The hold margin goes from 10 to 20 ps, which covers
  the fast corner at the macro pins.
* The slew is on the two inverted copies of mbist_mode (65 and 123 loads), which
  repair leaves alone because the flow holds mbist_mode at 0. They now get buffer
  trees at placement, like scan_en.
* Inputs and outputs get a BUFx2 at placement (108 inputs, 51 outputs).

Results
-------

Latency and skew are taken by the flow's own report over the register clock pins
(macros and clock gates left out), at SS with extracted parasitics after routing.

==================================  ===========  ===========  ===========  ==========
                                    placed,      CTS, leaf    first        final
                                    first SDC    attach       routed       (route_2)
==================================  ===========  ===========  ===========  ==========
rx_clk WNS (ps)                     -168.7       329.3        264.4        308.9
core_clk WNS (ps)                   17.1         15.9         15.0         -1.2
core_clk hold (ps)                  -10.0        11.8         16.2         23.7
rx_clk hold (ps)                    10.0         11.8         20.1         26.9
core_clk latency min/max (ps)       ideal        199/294      198/223      202/216
core_clk skew (ps)                  ideal        95.0         24.9         14.2
rx_clk latency min/max (ps)         ideal        210/269      209/231      197/220
rx_clk skew (ps)                    ideal        59.5         22.2         23.1
global route overflow               0            0            0            0
router markers                      n/a          n/a          0            0
cell area without fill (um2)        n/a          n/a          1496.6       1511.6
==================================  ===========  ===========  ===========  ==========

The placed column is the run before the constraint fix (rxlane_place_2.rst). The final
column (rxlane_route_2 in runs.csv) is the same flow on the next synthesized lane (7,696
cells), which the top make rebuilt without a hand step. Its core_clk miss of 1.2 ps is
the router's own extracted estimate at SS; sign-off's slack check passed it in every
mode and corner (see below). In that run hold repair added 80 buffers after the tree,
12 in the memory test pass and 10 after global routing. No layer overflows in global
routing, and the detailed router left no markers.

Two faults were found in the first streamed lane and are fixed in the flow: the fill
cells must come in every threshold flavour (the placer found no filler for the LVT
rows), and the scan trees gave a buffer and its net one name, which the sign-off
command's netlist reader refused. Such nets are renamed before the netlist is written.

Hold repair put a BUFx2 on the bonding loop: hold828 between rd_slot and rd_en and
hold734 between bond_hold and rd_en (both paths meet setup in the lane, by 11.2 and
25.0 ps against the lane's 693.2 ps input delay). The lane's inputs are held to a
minimum delay of 0 from the mean clock arrival, and rd_en is clocked after the mean, so
hold repair pads them. The loop's plan allows no hold buffer there, so this is open:
either rd_en's clock is moved to the early side of the core tree, or those nets are kept
from hold repair with the hold margin taken from the top's driver. The lane legs of the
loop in the flow's own report after the tree are not used here (leg 3 reads 0 once the
input delays count from the tree).
