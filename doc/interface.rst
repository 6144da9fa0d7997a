Receive fabric interface
========================

This note gives what is seen at the ports and registers of ``rxfab`` releases 1.3 and 1.4,
which have the same register interface, and at the pins of the lane
partition ``rxlane``. Behaviour behind them is in the Receive fabric specification. Releases
1.0, 1.1 and 1.2 differ only in the registers listed at the end.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     - 
     - core clock, 1.0625 GHz
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - rx_clk_i (i = 0 to 7)
     - in
     - 1
     - 
     - recovered clock of lane i, up to 500 MHz
   * - rx_rst_n_i
     - in
     - 1
     - async
     - lane i recovered-side reset, active low
   * - phy_rxdata_i
     - in
     - 40
     - rx_clk_i
     - PIPE receive data, bit 0 first on the line
   * - phy_rxelecidle_i
     - in
     - 1
     - async
     - lane i in electrical idle
   * - ad0_valid, ad1_valid
     - out
     - 1
     - core_clk
     - port output valid
   * - ad0_data, ad1_data
     - out
     - 136
     - core_clk
     - four 34-bit words, logical slot k in bits 34k+33:34k
   * - pclk
     - in
     - 1
     - 
     - APB clock, 200 MHz
   * - presetn
     - in
     - 1
     - async
     - APB reset, active low
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - pclk
     - APB4 control
   * - apb_paddr
     - in
     - 12
     - pclk
     - byte address; bits 1:0 are ignored
   * - apb_pwdata
     - in
     - 32
     - pclk
     - write data
   * - apb_pstrb
     - in
     - 4
     - pclk
     - byte strobes; a byte whose strobe is 0 is not written
   * - apb_pprot
     - in
     - 3
     - pclk
     - ignored
   * - apb_prdata
     - out
     - 32
     - pclk
     - read data, zero on errors and writes
   * - apb_pready
     - out
     - 1
     - pclk
     - always 1 (no wait states)
   * - apb_pslverr
     - out
     - 1
     - pclk
     - error response in the access phase
   * - apb_irq
     - out
     - 1
     - pclk
     - ``IRQ_STATUS and IRQ_ENABLE`` not zero
   * - scan_en, scan_mode
     - in
     - 1
     - static
     - scan shift enable and scan mode
   * - scan_in, scan_out
     - in, out
     - 16
     - shift
     - scan chains (outputs are 0 until the chains are stitched)
   * - mbist_mode
     - in
     - 1
     - static
     - memory BIST mode

Word format on ``adP_data`` and ``lo_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - data word (8b/10b: three 9-bit symbols {K, byte} in 26:0, first symbol in 8:0)
   * - 32
     - first word of an entry
   * - 33
     - control: a control block (128b/132b) or a word with a K symbol (8b/10b)

Registers
---------

Registers are 32 bits at word addresses. An access to an address not listed ends with
PSLVERR, changes nothing and reads 0. A write to a read-only register is ignored without an
error. "core" in the Backing column marks a register backed by the core clock side, which
answers PSLVERR while core clock logic is in reset (see Races below).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Backing
     - Fields (reset value)
   * - 0x000
     - ID
     - RO
     - pclk
     - 31:8 0x4C43_58, 7:0 REVISION (0x04)
   * - 0x004
     - CTRL
     - RW
     - core
     - 0 CLEAR (write 1: clear every counter; reads 0), 1 BIST_START (write 1: start BIST;
       reads 0), 31 CFG_BUSY (RO: a configuration transfer is pending, also the transfer
       after the release of either reset)
   * - 0x008
     - IRQ_STATUS
     - W1C
     - pclk
     - 0 port 0 realigned, 1 port 1 realigned, 2 BIST done, 3 lock lost on lane 0 to 3,
       4 lock lost on lane 4 to 7 (each 0)
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - pclk
     - 4:0 enable of the ``IRQ_STATUS`` bit of the same number (0)
   * - 0x010, 0x014
     - PORT0_CFG, PORT1_CFG
     - RW
     - pclk
     - 1:0 MODE (3: 0 DisplayPort, 1 USB4, 2 USB 3.2, 3 off), 2 FLIP (0), 15:8 CADENCE (7),
       23:16 TIMEOUT (255)
   * - 0x020, 0x024
     - PORT0_STATUS, PORT1_STATUS
     - RO
     - core
     - 2:0 STATE (0 OFF, 1 FLUSH, 2 WAIT, 3 ALIGN, 4 TRACK), 7:4 LANES_UP (physical lanes of the
       port), 15:8 REALIGNS, 23:16 TIMEOUTS, 31:24 OVERFLOWS
   * - 0x028, 0x02C
     - PORT0_DRIFT, PORT1_DRIFT
     - RO
     - core
     - 7:0 DRIFT_FIXES
   * - 0x030
     - BIST_STATUS
     - RO
     - core
     - 0 DONE, 1 PASS, 2 RUNNING
   * - 0x034
     - BIST_FAILMAP
     - RO
     - core
     - 23:0 fail map, bit 3i + m for macro m of lane i
   * - 0x100 + 0x10 i
     - LANEi_CFG
     - RW
     - pclk
     - 0 ENABLE (0), 2:1 PROTO (0), 7:3 TARGET (8)
   * - 0x104 + 0x10 i
     - LANEi_MARKER
     - RW
     - pclk
     - 31:0 marker word (0x4D4B_A55A)
   * - 0x108 + 0x10 i
     - LANEi_STATUS
     - RO
     - core
     - 0 LOCK (undefined until ``rx_clk_i`` has run in reset), 1 IDLE, 2 UP, 15:8 HDR_ERRORS,
       23:16 CODE_ERRORS, 31:24 LOCK_LOSSES

Status fields show the core side's values as of the last status transfer, a few ``pclk``
cycles old. Configuration takes effect in the core side when the transfer completes
(``CFG_BUSY`` back to 0). A new ``PROTO`` or ``MARKER`` reaches the lane's recovered side a
few recovered clock cycles later, in whatever order the fields are written, and an enabled
lane then searches again. The core side acts on no command in the first transfer after
either reset, so a reset never issues a stray ``CLEAR`` or ``BIST_START``.

Interrupts
~~~~~~~~~~

The ``IRQ_STATUS`` bits are set by status transfers:

- bit 0 or 1 when the transfer shows a changed ``REALIGNS`` count of port 0 or 1 (a
  ``CLEAR`` that zeroes a count sets it too);
- bit 2 when the transfer shows ``DONE`` rising;
- bit 3 when one of lanes 0 to 3, the physical lanes of port 0, lost lock after the previous
  transfer took its status;
- bit 4 in the same way for lanes 4 to 7, the physical lanes of port 1.

Bits 3 and 4 follow lock-loss events, not the ``LOCK_LOSSES`` counts. They belong to the
physical lanes whatever the port's mode and flip, so a loss on a lane that its port does not
use sets the bit too. The transfer that sets a bit is the one whose status first shows the
loss in the lane's count, and it is set in the same way when that count is held at 255 or
has been zeroed by ``CLEAR``. Losses on lanes of both ports that one transfer carries set
both bits at once. A ``CLEAR`` alone never sets either bit.

The first transfer after either reset sets no bit, so a lock loss that it carries is not
reported. A bit stays set until a write of 1 to it clears it.

Lane partition pins
-------------------

Every pin other than the PHY group is on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Description
   * - rx_clk, rx_rst_n, phy_rxdata, phy_rxelecidle
     - in
     - 1, 1, 40, 1
     - PHY group (south edge)
   * - core_clk, core_rst_n
     - in
     - 1
     - core clock and raw reset
   * - cfg_lane_en, cfg_proto, cfg_target, cfg_marker, cfg_drift
     - in
     - 1, 2, 5, 32, 2
     - configuration from the top's held words
   * - rd_slot, bond_hold, bond_flush, sk_add, sk_drop
     - in
     - 1
     - bonding commands
   * - mk_flag, lvl_low, lvl_high, ofl_warn, rd_short, rd_err
     - out
     - 1
     - registered lane flags
   * - lo_valid, lo_data, lo_mark
     - out
     - 1, 34, 1
     - lane output register
   * - st_up, st_lock, st_idle
     - out
     - 1
     - lane state
   * - st_hdr_err, st_code_err, st_lock_loss
     - out
     - 1
     - one-cycle event pulses, counted in the top
   * - mbist_mode, bist_wen, bist_ren, bist_addr, bist_data, bist_checker, bist_clear
     - in
     - 1, 1, 1, 5, 1, 1, 1
     - BIST commands
   * - bist_fail
     - out
     - 3
     - sticky fail bit per macro
   * - scan_en, scan_mode, scan_in, scan_out
     - in, in, in, out
     - 1, 1, 8, 8
     - scan

Races
-----

Where two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - APB access to a core-backed register while ``core_rst_n`` is asserted, or before the
       first status transfer after its release
     - PSLVERR, nothing changes, read data 0
   * - APB write of configuration while a transfer is under way
     - the register takes the write at once; the running transfer carries the old words, and
       a second transfer follows with the new ones
   * - configuration transfer meets ``core_rst_n``
     - the transfer is abandoned; after the release a full transfer runs
   * - configuration transfer meets ``presetn``
     - the register file resets; after the release a full transfer of the reset values runs
   * - APB access in the first ``pclk`` cycle after ``presetn`` rises
     - served normally
   * - FIFO write and read of one entry
     - cannot meet: an entry is read only after the write pointer that covers it has crossed,
       two core cycles after the recovered cycle that follows the write
   * - BIST and functional access to a macro
     - ``mbist_mode`` blocks every functional read and write, so only BIST accesses occur
   * - slot skip and bond hold
     - skips happen only in TRACK and holds only in ALIGN, so they never meet
   * - SKP add or drop request and a SKP block in flight
     - the request applies at the first SKP block after marker M + 2, the same block on every
       lane of the port
   * - lane off or electrical idle during ALIGN or TRACK
     - the lane is no longer up, so its port goes to FLUSH (counted as a realignment in TRACK)
       and waits for every active lane
   * - ``rx_rst_n_i`` and ``core_rst_n`` together
     - each side resets; the FIFO flush completes after both releases
   * - ``BIST_START`` while a BIST run is under way
     - ignored
   * - write of 1 to an ``IRQ_STATUS`` bit in the cycle in which a status transfer sets that
       bit
     - the bit stays set
   * - lock loss of a lane in the core cycle in which a status transfer takes its status
     - the next transfer carries the loss and sets ``IRQ_STATUS`` bit 3 (lanes 0 to 3) or
       bit 4 (lanes 4 to 7)
   * - APB read of a register in the access right after a write to it
     - the read returns the written bytes of the writable fields (``IRQ_ENABLE`` bits 4:0
       among them)

Earlier releases
----------------

Releases 1.0, 1.1 and 1.2 have the same ports and lanes and differ only in the interrupt
registers and ``ID``. In 1.1 and 1.2 bit 3 is set by a lock loss of any of the eight lanes,
and there is no bit 4. Release 1.0 also lacks the lock-loss interrupt:

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - ID
     - 0x4C43_5801
     - 0x4C43_5802
     - 0x4C43_5803
   * - IRQ_STATUS
     - bits 2:0 only (bits 4:3 read 0 and ignore writes)
     - bits 3:0, bit 3 from any lane (bit 4 reads 0 and ignores writes)
     - bits 3:0, bit 3 from any lane (bit 4 reads 0 and ignores writes)
   * - IRQ_ENABLE
     - bits 2:0 only (bits 4:3 read 0 and ignore writes)
     - bits 3:0 (bit 4 reads 0 and ignores writes)
     - bits 3:0 (bit 4 reads 0 and ignores writes)

Software tells the register interfaces apart by ``ID``. ``ID[31:8]`` identifies the design
and ``ID[7:0]`` counts revisions of its register interface. From release 1.4 on, the revision
byte changes only with the register interface, so release 1.4, which keeps 1.3's registers
and bits, reads 0x4C43_5804 like 1.3. The die's mask revision is the chip's own (its JTAG
IDCODE) and lies outside this block. Release 1.2 moved the byte to 0x03 with no change of
the register interface, before this rule was set. The byte stays on its eight tie cells, so a
later metal-only change can still give it any value. A handler written for 1.2 that enables and
clears bit 3 alone will miss lock losses of lanes 4 to 7 on 1.3.
