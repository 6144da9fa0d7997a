Lane floorplan on the first netlist
===================================

The first synthesized lane (7,627 cells, 1,206 registers) was taken through
``make place-rxlane``. The floorplan stage sizes the die from the netlist at 48%
utilization, with the scan flop growth counted, and it came out at 40.50 x 81.00 um
where the plan's estimate of 2,900 um2 of cells had given about 58 x 116 um::

    floorplan: cells 1011.1 um2, scan growth 108.8 um2 (1202 flops), macros 306.4 um2
    floorplan: die 40.500 x 81.000 um, core 3022.7 um2, utilization 47.2%

The stage then stopped, because three macros of 6.08 um that each face west onto a
channel of their own need 42.2 um of core width, and the core is 38.3 um wide::

    floorplan: a macro channel of 6.70 um is narrower than 8.0 um

With the first stage's macro row (top edge 18 um under the north edge) the row would
also have reached below the northern third, which starts 27 um from the north edge on
this die.

Fix
---

* Where the core is too narrow for one channel a macro, the first two macros face each
  other across a shared channel (R180 and MX, so that read data still turns north) and
  the third faces west. Every channel gets its 8 um first and the rest of the free width
  goes by the number of pin edges facing it.
* The row's south edge is put on the line of the northern third, so the band above it
  holds the core side.

========================  ======================  ==========================
                          first stage             after the fix
========================  ======================  ==========================
macro orientations        MX, MX, MX              R180, MX, MX
channels                  3 x 6.70 um (stopped)   10.73 um shared, 9.37 um
macro row                 top 18 um from north    south edge at 54.00 um (2/3)
band over the macros      n/a                     10.2 um
========================  ======================  ==========================

The floorplan check then passed on orientation, channels and row (see
rxlane_place_2.rst). The shared channel carries 308 macro pins; its congestion was
judged only by the global route estimate at placement, not by detailed routing.
