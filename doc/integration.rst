Integration notes
=================

The receive fabric is one hard block, ``rxfab``, with the eight lane partitions placed inside
it. It sits along the PHY edge of the die, with the PHY's receive lanes under it and the
protocol adapters and the APB fabric above it.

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
     - balanced into the lanes by the top's tree; skew between the lanes' core trees under
       30 ps
   * - ``rx_clk_0`` to ``rx_clk_7``
     - PHY recovered clock of each lane
     - 40.5 to 500 MHz
     - asynchronous to everything else; enters at the south pin under its lane
   * - ``pclk``
     - APB fabric
     - 200 MHz
     - asynchronous

Every clock must run while its reset is asserted for the reset to act, because all flops but
the reset synchronisers have synchronous resets. The recovered clocks must keep running in
electrical idle until the lane has closed its root gates. In scan shift every clock port is
driven at 100 MHz.

Resets
------

``core_rst_n``, ``presetn`` and ``rx_rst_n_0`` to ``rx_rst_n_7`` are independent and active
low. Each may assert at any time, asynchronously. Each must be held for at least 8 cycles of
its own clock, and the clock must run during that time. What each reset does alone is in the
specification (section Resets). No order of release is required.

Mode entry and exit
-------------------

- Functional modes and idle are selected by registers (``PORTn_CFG``, ``LANEi_CFG``). After a
  configuration write, poll ``CTRL.CFG_BUSY`` until it reads 0 before relying on the change.
- Memory BIST: assert ``core_rst_n``, set ``mbist_mode`` to 1, release ``core_rst_n``, write
  ``CTRL.BIST_START`` and poll ``BIST_STATUS.DONE``. A run takes about 700 core cycles. Leave
  BIST the same way, with ``core_rst_n`` asserted while ``mbist_mode`` falls.
- Scan: ``scan_mode`` and ``scan_en`` at 1, every clock at 100 MHz, 16 chains from
  ``scan_in`` to ``scan_out``. ``scan_mode`` bypasses the reset synchronisers and holds the
  clock gates open through their test enables. The chains invert, because the kit's scan
  flop has only an inverted output.

Pins and placement
------------------

- South edge: ``rx_clk_i``, ``rx_rst_n_i``, ``phy_rxdata_i`` and ``phy_rxelecidle_i``, under
  lane i. Lanes 0 to 3 (port 0) are on the west half and lanes 4 to 7 (port 1) on the east.
- North edge: ``ad0_*`` over port 0's lanes and ``ad1_*`` over port 1's, with APB, core clock
  and reset, and test pins in the centre.
- Signals route up to M7. M8 and M9 carry power and are reserved over the block.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, fed by bumps at a 50 um pitch, VDD and VSS
alternating, over the whole block. The IR drop allowance of 3% at 1.25 times peak power is
shared between the top (1.8%) and the lanes (0.6%), because their drops add.
