Receive fabric specification
============================

The receive fabric (``rxfab``) takes the eight receive lanes of the two Type-C ports of the
Madrone-LCX dock controller from the PHY, aligns and decodes each lane on its recovered
clock, moves the blocks into the core clock domain through a two-clock FIFO per lane, bonds
the lanes of each port, and delivers per port a valid-qualified stream of four 34-bit words
to the protocol adapters. There is no backpressure. The kit is ASAP7 and the core clock runs
at 1.0625 GHz.

The design has two levels:

- ``rxlane``, the lane partition, hardened once and placed eight times. It holds the
  recovered-clock pipeline, the lane FIFO (three ``fakeregfile_32x46`` macros) and the
  core-side read, unpack and BIST collar.
- ``rxfab``, the top level. It holds the eight lane instances (``u_lane_0`` to ``u_lane_7``),
  one bonding controller, drift window, lane mux and output register set per port, the APB4
  register file and the memory BIST sequencer.

Ports and registers are listed in the Receive fabric interface. Clocks, pins and mode entry
are in the integration notes. This specification describes release 1.4, a full-layer
revision with the registers and pins of release 1.3 and repairs in the lanes, the bonding
controller and the register file's crossing. Release 1.2 has the lane lock-loss interrupt
natively, which release 1.1 added to release 1.0 as an ECO, and its ``ID`` revision comes
from tie cells. Release 1.3 is a metal-only change of 1.2 that splits that interrupt by port.
How the releases are made is given under Releases.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Uncertainty (hold / setup)
   * - ``core_clk``
     - core_clk
     - 0.9412 ns (1.0625 GHz)
     - 8 / 28 ps
   * - ``rx_clk_0`` to ``rx_clk_7``
     - rx_clk_0 to rx_clk_7 (``rx_clk`` at the lane)
     - 2.0 ns (500 MHz), down to 24.7 ns (40.5 MHz)
     - 8 / 60 ps
   * - ``pclk``
     - pclk
     - 5.0 ns
     - 150 / 150 ps

The requirement gives the recovered clock a setup uncertainty only. We use the core clock's
8 ps for its hold.

Every recovered clock is asynchronous to the core clock, to ``pclk`` and to the other
recovered clocks. The timing modes are:

- ``func``: every protocol and the idle state. They differ only in register settings and in
  recovered clock frequencies at or below 500 MHz.
- ``shift``: scan shift at 100 MHz on every clock port, with ``scan_en`` and ``scan_mode`` at 1.
- ``mbist``: ``func`` with ``mbist_mode`` at 1. The write port of every FIFO macro then runs
  on ``core_clk``.

``mbist_mode`` and ``scan_mode`` may change only while ``core_rst_n`` is asserted. The
configuration registers may be written at any time.

Line coding
-----------

The PHY delivers 40 bits per recovered clock cycle on ``phy_rxdata``. Bit 0 is the first bit
on the line. Every lane runs one of four protocols, set by its ``PROTO`` field.

.. list-table::
   :header-rows: 1

   * - PROTO
     - Protocol
     - Coding
     - Rate matching
   * - 0
     - DisplayPort UHBR
     - 128b/132b
     - slot skip
   * - 1
     - DisplayPort legacy rates
     - 8b/10b
     - slot skip
   * - 2
     - USB4 Gen 3
     - 128b/132b
     - SKIP units
   * - 3
     - USB 3.2 Gen 2
     - 128b/132b
     - SKP units

128b/132b blocks
~~~~~~~~~~~~~~~~

A block is 132 bits. Its bits 3:0 are the sync header, first on the line, and bits 131:4 are
the payload. Payload word k (k = 0 to 3) is block bits 4+32k+31 to 4+32k, so its bit 0 is the
first of the word on the line.

- A data block has the header ``HDR_DATA`` (4'b1100, header bits 1:0 are 0).
- A control block has the header ``HDR_CTRL`` (4'b0011).
- Any other header is a header error. The block is still written, with its header.
- An alignment marker is a control block whose word 0 equals the lane's ``MARKER`` register.
  Words 1 to 3 are carried as received.
- A SKP block (USB 3.2) is a control block whose four words are all 32'hCCCC_CCCC. A SKIP
  block (USB4) is a control block whose four words are all 32'h5A5A_5A5A. Each word of such a
  block is one unit (four SKP or SKIP symbols). In DisplayPort modes these are ordinary
  control blocks.

The transmitter sends an alignment marker on every lane of a port at the same time. The
marker period must be at least 40 entries in every mode, and in USB modes at most 159 blocks,
or 72 blocks with spread-spectrum clocking, with at least one SKP block in every marker period;
at those periods rate matching follows a line 300 ppm slow against the core clock. The lower
bound sets the lane skew that a port absorbs (see Bonding controller).

The 300 ppm is the line's rate against the core clock, so it holds the line's own tolerance and
the core clock's error together. Spread-spectrum clocking can take the line up to 0.5%
(5,000 ppm) lower still, in a triangle at 30 to 33 kHz; rate matching then needs room below
the lane's target (see Rate matching budget).

8b/10b symbols
~~~~~~~~~~~~~~

In 8b/10b mode a 40-bit word holds four 10-bit code groups. Code group bit 0 (``a``) is first
on the line, in the order abcdeifghj. The decoder gives for each code group a 9-bit symbol
(bit 8 is the K flag, bits 7:0 the byte) and keeps the running disparity. The alignment
marker is the comma K28.5 (``K_BC``). The transmitter must send a marker every 12 x m symbols
(m at least 40) on every lane of the port at the same time.

A code group that is not in the code table, or whose disparity is wrong, is a code error. It
decodes to K30.7 (9'h1FE) and the running disparity is taken from the received code group.
Every code error counts in ``CODE_ERRORS``, also when one word holds several. The recovered
side passes them to the core side one per recovered cycle, so the count of a word with four
errors is complete three cycles later.

Lane partition
--------------

Recovered clock side
~~~~~~~~~~~~~~~~~~~~

The pipeline runs in this order: input register, aligner, 8b/10b decoder, gearbox with header
check, marker and phase tags, skip elasticity, FIFO write.

**Configuration.** ``PROTO`` and ``MARKER`` reach the recovered side from a copy held on the
core side, under a request and acknowledge. The core side loads the copy and raises the
request when either field changes, after lane off or electrical idle, after a core reset,
and while the recovered side has held no copy since its own reset. The copy does not change
again until the acknowledge has dropped, and the recovered side takes it on the first cycle
of the synchronised request. The recovered side runs only once it holds a copy. A copy that
differs from the one in use, or that follows lane off or electrical idle, resets the
recovered pipeline for one cycle, so the lane starts again from SEARCH. The core side then
shows the lane unlocked until the handshake has ended, and so flushes the FIFO. The unpack
uses the held ``PROTO``, so both sides change protocol with the same handshake, in whatever
order the fields are written. A core reset leaves the copy as it is, and the reload that
follows restarts nothing when the configuration is unchanged.

**Aligner.** The aligner keeps the last two words (80 bits) and looks for the sync pattern at
all 40 bit offsets. In 128b/132b modes the pattern is the first 36 bits of a marker block
(``HDR_CTRL`` and the marker word). In 8b/10b mode it is K28.5 in either disparity. It then
selects 40 aligned bits with a registered barrel shifter, so that the pattern starts at bit 0
of a word.

The lane has three alignment states:

.. list-table::
   :header-rows: 1

   * - State
     - Leaves on
     - Goes to
   * - SEARCH
     - sync pattern found at any offset; the offset is kept
     - VERIFY
   * - VERIFY (128b/132b)
     - the next marker found at a block boundary of the gearbox framing
     - LOCKED
   * - VERIFY (8b/10b)
     - the next K28.5 found at symbol 0 of a word that is a multiple of three words after the first
     - LOCKED
   * - VERIFY
     - four header or code errors, or a K28.5 at any other place
     - SEARCH
   * - LOCKED
     - four header errors (128b/132b) or four code errors (8b/10b) within one window of 64
       blocks or words counted from lock, or a K28.5 not at symbol 0 of an entry's first word
     - SEARCH
   * - any
     - electrical idle, ``rx_rst_n`` or lane off
     - SEARCH

A lock loss is an exit from LOCKED on errors or on a misplaced K28.5, and counts in the lane's
``LOCK_LOSSES``. Exits for electrical idle, ``rx_rst_n`` or lane off are not counted. Header
and code errors are counted (``HDR_ERRORS``, ``CODE_ERRORS``) in VERIFY and LOCKED. Entries
are written only in LOCKED. After
lock, and after every flush, writing starts with a marker: the marker that completed VERIFY,
or the next marker after the flush. A flush does not change the alignment state.

**Gearbox.** In 128b/132b modes a holding register takes one aligned word a cycle and gives
a block when 132 bits are present (33 words give 10 blocks). The fill before a word is added
is a multiple of 4 bits and at most 128, so 168 bits suffice. The block framing starts
at bit 0 of the word in which the aligner found the pattern.

**8b/10b packing.** In 8b/10b mode three words (twelve symbols) form one entry. Entries start
at the word that carries the marker in symbol 0, so every marker starts an entry. Symbol j of
the entry (j = 0 to 11) sits in payload bits 9j+8 to 9j, bits 127:108 are zero and the header
field is zero.

**Marker and phase tags.** Each entry carries a marker bit (the entry is an alignment marker)
and a 3-bit phase tag. The phase tag is the entry's block number since lock, modulo 8. An
entry added by skip elasticity repeats the phase of the SKP block before it.

**Skip elasticity** (USB modes only). The core side forwards an add or drop request to the
recovered clock side together with a marker number (see Read control). The recovered side
applies it at the first SKP block written after that marker:

- add: the SKP block is written as usual, then an extra entry of one word (the SKP word,
  header ``HDR_CTRL``, word count 1) is written;
- drop: the SKP block is written as an entry of three words (word count 3).

Only one request is pending at a time. A request that arrives after its marker has already
been written is dropped and counts as a header error. In DisplayPort modes requests are
ignored.

**FIFO entry.** One entry is 138 bits, stored over the three macros at one address (bits 45:0
in macro 0, 91:46 in macro 1, 137:92 in macro 2).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:0
     - payload (four 32-bit words, word 0 in 31:0)
   * - 131:128
     - sync header (zero in 8b/10b mode)
   * - 132
     - marker
   * - 134:133
     - word count minus one (3 for a full block)
   * - 137:135
     - phase

The write pointer is a 6-bit Gray count. It advances in the recovered cycle after the write.
The FIFO holds 32 entries. A write into a full FIFO is dropped and counts as a header error.

Core clock side
~~~~~~~~~~~~~~~

**Pointer crossing.** Each pointer crosses in Gray code through a two-stage synchroniser.
The marker bit of each entry is also kept in a 32-bit register on the recovered side and read
on the core side at the read pointer, qualified by the synchronised write pointer.

**Occupancy and level flags.** Occupancy is the number of entries between the synchronised
write pointer and the read pointer. The lane is bonded from the cycle in which its port
releases the hold (``bond_hold`` falls while the head carries a marker) until the next flush.
At the release it captures its target ``T = cfg_target + occupancy - 1`` (limited to 31). The
top drives ``cfg_target`` of every lane of a port with the largest ``TARGET`` of the port's
active lanes, from a register. The port reads all its lanes in the same slots, so they must
all fill by the same number of entries. The flags are registered:

- ``mk_flag``: the entry at the FIFO head is a marker;
- ``lvl_low``: bonded and occupancy below T;
- ``lvl_high``: bonded and occupancy above T + ``cfg_drift`` + 2. One extra entry covers the
  arrival jitter, because blocks arrive 6 or 8 core cycles apart and one slot can see two
  writes. The other covers the error of T, which is taken from one occupancy sample and can
  lie an entry off the lane's mean level, either way;
- ``ofl_warn``: occupancy at least 19.

**Read control.** The FIFO read enable is the register ``rd_en``. Its next value is
``rd_slot and not bond_hold and FIFO not empty and lane up``. ``rd_en`` and the read pointer
drive the macros' ``ren_in`` and ``raddr_in``. ``rd_err`` pulses for one cycle when a bonded
lane that is up gets a slot without hold while its FIFO is empty, and when the phase tag of an
entry read does not follow the previous entry (a one-word entry repeats the previous entry's
value, any other entry is one more modulo 8). ``rd_short`` pulses when the entry read holds
three words.

The lane counts the markers it has read since the last flush, modulo 4 (M), in the cycle of
``rd_en``, which is the cycle in which the bonding controller counts them. On ``sk_add`` or
``sk_drop`` it forwards the request with the marker number M + 2 to the recovered side. The
request waits in a queue of one entry, with the marker number of the cycle it came in, until
the previous request has finished its handshake, so every lane of the port applies it at the
same SKP block. Requests are ignored while the queue is full or while the lane is not bonded.

**Unpack and output.** The read data register takes the entry in the cycle after the macro
read. The unpack then puts its words, one per cycle, into the lane output register
(``lo_valid``, ``lo_data``, ``lo_mark``):

- ``lo_data[31:0]`` is the word. In 8b/10b mode word k holds symbols 3k to 3k+2 in bits 26:0
  (symbol 3k in bits 8:0) and bits 31:27 are zero.
- ``lo_data[32]`` is set on the first word of an entry.
- ``lo_data[33]`` is set on every word of a control block (128b/132b), and on a word that
  holds a K symbol (8b/10b).
- ``lo_mark`` is set on the first word of a marker entry.

If ``rd_en`` is set by clock edge E, the entry's first word is in the lane output register
from edge E+3, and its later words follow at E+4 to E+3+w-1. The specification's limit is
four cycles.

**Lane up.** ``st_up`` is set while the lane is enabled, out of electrical idle, locked (as
seen on the core side), not in reset and not flushing.

**Flush.** A flush clears both pointers. The core side raises a flush request, the recovered
side stops writing and clears its write pointer, then acknowledges. The core side clears its
read pointer while both sides see the flush, then drops the request, and the recovered side
resumes writing at the next marker. The marker counts of both sides restart at zero. Both pointers are cleared only while both sides see the
flush, so no multi-bit pointer change crosses. A flush is started by ``bond_flush`` (a pulse
of at least one cycle), by the core side seeing the recovered side's lock loss or reset, by
lane off and by ``core_rst_n``. A core reset raises the request at its first core clock edge
and holds it up, so the recovered side stops writing a few recovered cycles after the reset
asserts.

Clock gating
~~~~~~~~~~~~

The lane has a root clock gate on its recovered tree and on its core tree, and enable gates
on register banks. A root gate's enable register sits on the ungated clock. A root gate is
open:

- while the lane is enabled and out of electrical idle;
- for at least 4 cycles after its domain's reset asserts;
- on the core tree, while ``mbist_mode`` is 1;
- until the clear sequence has finished.

Before a root gate closes for lane off or electrical idle, the lane runs a clear sequence
with its clocks on: writes stop, alignment and the gearbox clear, and the FIFO is flushed.
On wake the aligner starts from SEARCH. ``phy_rxelecidle`` is synchronised into both lane
domains. The recovered clock may stop before its synchroniser has seen the idle. The
configuration handshake that the idle starts then restarts the recovered side when its clock
returns, before or after the idle has ended, and the lane shows no lock until then. The
macros' write clock passes a clock mux (``rx_clk``, or ``core_clk`` when ``mbist_mode`` is 1)
whose ``core_clk`` input is not behind the lane's core root gate.

BIST collar
~~~~~~~~~~~

With ``mbist_mode`` at 1 the collar drives both ports of all three macros on ``core_clk``
from the BIST command pins, and functional reads and writes are blocked. The command pins are
registered in the collar. A write command writes the pattern word to the same address of all
three macros. A read command reads all three; the read data is compared two cycles later
with the expected pattern, and a mismatch sets the macro's sticky bit in ``bist_fail``.
``bist_clear`` clears the three bits. Pattern bit j (j = 0 to 45) of address a is
``bist_data xor (bist_checker and (a[0] xor j[0]))``.

Top level
---------

Lane mux
~~~~~~~~

Each port has four physical lanes (port 0: lanes 0 to 3, port 1: lanes 4 to 7) and four
logical slots. Slot k takes physical lane ``k`` of the port, or ``3 - k`` when the port's
``FLIP`` bit is set. The port's ``MODE`` selects the active slots: DisplayPort all four,
USB4 slots 0 and 1, USB 3.2 slot 0, off none. A lane is active when its slot is active.
Inactive lanes get no slot, hold or flush, and are left out of every decision of the port.
The lanes of an active slot must be enabled, and their ``PROTO`` must suit the port's mode.

Bonding controller
~~~~~~~~~~~~~~~~~~

One controller per port on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - State
     - Action
     - Leaves on
   * - OFF
     - no slots
     - mode not off, to FLUSH
   * - FLUSH
     - ``bond_flush`` to the active lanes for 4 cycles, windows cleared
     - to WAIT
   * - WAIT
     - no slots
     - every active lane up, to ALIGN
   * - ALIGN
     - slots every N cycles; hold each active lane whose head carries a marker
     - every active lane shows ``mk_flag`` in one cycle, to TRACK (the hold is released and
       all lanes read their marker in that slot)
   * - ALIGN
     - abort on ``ofl_warn`` of an active lane (an overflow abort), when 16 x (TIMEOUT + 1)
       slots pass in ALIGN (a marker time-out), or when an active lane is not up
     - to FLUSH
   * - TRACK
     - slots, rate matching, output
     - to FLUSH on a realignment cause
   * - any but OFF
     - a change of ``MODE`` or ``FLIP``
     - to FLUSH, or to OFF when the new mode is off (not counted)

N is the port's ``CADENCE`` (values below 7 act as 7). The slot counter issues ``rd_slot`` to
every active lane of the port in the same cycle. Data read in ALIGN is discarded.

A port absorbs a lane-to-lane skew of up to 14 entries (blocks, or entries of 12 symbols in
8b/10b mode). After a flush every lane restarts writing at its own next marker, so a flush
that ends between the markers of the early and the late lanes starts them on different
markers. The lanes on the earlier marker then reach 19 entries in the hold (``ofl_warn``)
before the marker of the others arrives, because the period is at least 40 entries, and the
overflow abort retries. The retry ends its flush before the next marker of any lane, so every
lane restarts on the same marker, and an alignment takes at most one overflow abort.

Skew and target share the FIFO. After the release the leading lane holds S more entries than
the latest one, S being the skew in whole entries (rounded down), so its T is about TARGET + S. TARGET must be
between 1 and 24, and TARGET + S at most 25. TARGET 0 lets the FIFO run empty.

A larger skew may make every alignment abort, which ``OVERFLOWS`` counts. A skew of more than
the period less 19 entries looks like a skew below 19 entries the other way and bonds the
lanes one period apart, because no alignment on markers that are alike on every lane can tell
the two apart. The system must keep the skew within the limit.

In TRACK:

- DisplayPort: a slot is skipped for the whole port when any active lane shows ``lvl_low``.
- USB: until no active lane has shown ``lvl_low`` once, slots are skipped as in DisplayPort
  (the fill). After that, ``lvl_low`` of any active lane sends ``sk_add``, and ``lvl_high`` of
  any active lane sends ``sk_drop``, to all active lanes in the same cycle, at most one request
  per three markers read. When any active lane shows ``rd_short``, the next slot comes
  floor(N / 4) cycles early.
- The realignment causes are: an active lane not up, ``rd_err`` of an active lane,
  ``lvl_high`` of an active lane in DisplayPort mode (drift past ``cfg_drift`` blocks), and a
  drift window overflow. Each realignment counts in ``REALIGNS`` and in the interrupt.

The bonding loop therefore starts at the lanes' ``mk_flag`` and ``lvl_low`` registers, passes
the port's controller, and ends at the ``rd_en`` register and read pointer of every lane of the
port, within one core cycle.

Drift window
~~~~~~~~~~~~

Each port has one window per physical lane: a FIFO of ``DRIFT_DEPTH`` entries of 35 bits
(``lo_mark`` and ``lo_data``) in flops. A depth D follows floor((D - 2) / 4) blocks of drift,
and ``cfg_drift`` to the lanes is that number, so that the windows and the level flags follow
the same drift. Drift reaches a port in two ways:

- A lane whose line gains or loses blocks against the other lanes (a slip) delivers its
  markers early or late. The windows of the lanes ahead hold their words until the marks
  agree, four words a block, with one word written ahead and one registered read. The
  functional minimum is therefore 6.
- A lane whose recovered clock runs slow or fast for a while is read in the same slots as
  the other lanes, so its words stay paired and the windows take no part. Its drift shows in
  the FIFO levels instead. The port skips slots until its lowest lane is back at its target,
  so either the drifted lane or the others end up to ``cfg_drift`` entries above their
  targets, and ``lvl_high`` keeps its two further entries for the jitter and the error of T.

The depth is chosen between 6 and 12 to bring the top nearest its planned 14,000 cells. The
first synthesis gave 17,956 own cells at a depth of 8, and each step of depth costs about 280
flops and their muxes, so the depth is 6. It follows one block of drift, as 8 would.

In TRACK each active lane's ``lo_valid`` writes its window. When every active window holds a
word:

- if all heads carry ``lo_mark`` or none does, one word is taken from each, and the port
  output register is loaded with ``valid`` set;
- otherwise the heads without the mark are dropped, nothing is output in that cycle, and
  ``DRIFT_FIXES`` counts one.

A write into a full window is a drift overflow and realigns the port.

Output
~~~~~~

``adP_data[34k+33:34k]`` carries logical slot k of port P. An inactive slot is zero. Data is
valid in the cycles where ``adP_valid`` is 1. At 20 Gbps each lane delivers one block every
7.0125 core cycles on average (33 recovered cycles of 40 bits carry 10 blocks, which is 70.125
core cycles), and the port skips about one slot in 561.

Register file
~~~~~~~~~~~~~

The APB4 register file runs on ``pclk`` and holds the configuration. The core clock side holds
a copy in held words, loaded under a four-phase request and acknowledge. A transfer follows
every write to ``CTRL``, ``PORTn_CFG``, ``LANEi_CFG`` or ``LANEi_MARKER`` that ends without
PSLVERR, whatever its strobes, and no other write. One also follows the release of either
side's reset, so the core side always reloads the full configuration. The words are copied at
the start of a transfer and held until its end. A write during a transfer starts another one
after it.

Each configuration register, or byte of one under ``PSTRB``, has its own clock gate opened by
its write or by reset, so that no register keeps its value through a mux from its own output.
The held configuration word is taken on the falling edge of ``pclk`` inside the cycle that
starts a transfer, and the held status word on the falling edge of ``core_clk``, except its
24 lane status bits, which come out of the lanes too late for half a cycle and are taken on
the rising edge. The sources change on rising edges only, so both edges take the same word,
and each copy has half a cycle of hold against ``pclk``'s 150 ps of hold uncertainty.
``CTRL.CFG_BUSY`` reads 1 from a write until the core side has acknowledged the transfer
that carries it.

Status runs the other way under its own request and acknowledge, repeated without pause, so
the ``pclk`` side always reloads the full status. Either reset holds the ``pclk`` side's
acknowledge up until that side has seen the request low after the reset, and the core side
starts its first transfer after a reset only once it has seen the acknowledge up and then
low. No request from before a reset is then captured, however short the reset, and the
held word is never taken again while a capture is due. The held status word is 314 bits
wide (313 in release 1.0), and its top bit, 313, is the lock-loss flag described under
Interrupts.
Counters are 8 bits, saturate, and clear on ``core_rst_n`` and on the ``CTRL.CLEAR`` command.

Commands (``CTRL.CLEAR``, ``CTRL.BIST_START``) travel in the configuration words as toggle
bits. The core side acts on a toggle change, except on the first transfer after its own reset,
where it only records the toggles.

``ID[31:8]`` is a constant of the RTL. The revision byte ``ID[7:0]`` is read from eight tie
cells in the register file, one for each bit (``TIEHIx1`` for a 1, ``TIELOx1`` for a 0),
placed by the cell wrapper ``id_revision`` as ``u_regs.u_revision``. Synthesis keeps the cells
and leaves each cell's output as one unbuffered net to the read multiplexer, so a metal-only
change that connects a bit's read input to a tie cell of the other value sets any revision.
Release 1.3 takes the revision tie of another bit for that, since sign-off counts the spare
ties beside them, which have no net in 1.2, as cells added once they are connected. From
release 1.4 every spare tie drives a net of its own, so a change can take the spare tie
beside the bit that it sets.

While core clock logic is in reset, an APB access to a register that it backs (every status
register and ``CTRL``) ends with PSLVERR and changes nothing. That holds from the assertion of
``core_rst_n`` until the first status transfer after its release has completed.

Interrupts
~~~~~~~~~~

The interrupt logic is in the register file on ``pclk``. Bits 0 to 2 of ``IRQ_STATUS`` come
from comparing each status transfer with the one before it (each port's ``REALIGNS`` count
and ``DONE``). Bit 3 takes lane lock losses as events of their own. A rule on changed
``LOCK_LOSSES`` counts would fire on every ``CLEAR``, because the transfer that shows a count
zeroed by the handler's ``CLEAR`` arrives after the handler has cleared the bit, and it would
miss every loss of a lane whose count has saturated at 255.

The lock-loss events are collected on the core side and carried by the status transfer:

- A flag on ``core_clk`` in the status source of the crossing (``status_event_q``), reset by
  the synchronised core reset, is set by the ``st_lock_loss`` pulse of any lane.
- It is cleared in the cycle in which a status transfer takes the status word
  (``status_start``). A loss in that same cycle leaves it set for the next transfer.
- The flag is bit 313 of the held status word. It is taken on the falling edge of
  ``core_clk`` like the other top-level bits, crosses in the same four-phase handshake, and
  reaches the register file as ``lane_lock_lost``.

Each loaded status transfer makes an event on bit 3 when ``lane_lock_lost`` is set, except
the first transfer after either reset, which makes no event on any bit. ``presetn`` stops
the status transfers but does not reset the flag, so the losses gathered since the last
transfer before it arrive with that first transfer and are dropped.

The four ``IRQ_STATUS`` bits are ``pclk`` registers reset by ``presetn``. When an event and a
write-one-to-clear of the same bit fall in one cycle, the event wins, and a read of
``IRQ_STATUS`` returns the value after that cycle's edge. ``IRQ_ENABLE`` bits 3:0 sit behind
one clock gate, opened by a write to the register with the strobe of byte 0 and while the
register file is in reset. A write is committed in the cycle after its access phase, and a
read in the next access takes the written bits from the pending commit, all four of them for
``IRQ_ENABLE``. ``apb_irq`` is registered from the OR of the enabled status bits.

Memory BIST
~~~~~~~~~~~

The sequencer runs on ``core_clk`` when ``BIST_START`` is commanded with ``mbist_mode`` at 1,
and broadcasts to the eight lane collars, so all 24 macros are tested in parallel. It runs
March C- (⇕w0, ⇑r0w1, ⇑r1w0, ⇓r0w1, ⇓r1w0, ⇕r0) over the 32 addresses, first with the solid
background (``bist_checker`` at 0) and then with the checkerboard (1). Each read or write takes
one cycle. At the end it sets ``DONE``, and ``PASS`` when the 24-bit fail map (bit 3i + m for
macro m of lane i) is zero. A start clears ``DONE``, ``PASS`` and the fail map. A start with
``mbist_mode`` at 0 is ignored.

Top-level clock gates
~~~~~~~~~~~~~~~~~~~~~

Each port has a clock gate on its drift windows, lane mux and output registers. It is open
while the port is not OFF and any active lane is up, until the windows are empty and the
output valid register is 0 after that, and for at least 4 cycles after ``core_rst_n``
asserts. The BIST sequencer's gate is open while ``mbist_mode`` is 1 and for at least 4 cycles
after ``core_rst_n`` asserts.

Resets
------

Each domain has its own active-low reset port. Each partition synchronises each reset that it
uses (asynchronous assertion, synchronous release). The synchroniser output blocks every
transfer of its domain at once and drives synchronous resets in the logic.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect alone
   * - ``rx_rst_n_i``
     - Lane i stops writing, drops alignment and flushes its FIFO. If lane i is active, its
       port drops valid, realigns and starts tracking again once lane i is locked. The other
       port is unaffected.
   * - ``core_rst_n``
     - Every core-side register of the lanes and the top resets, the FIFOs are flushed,
       the outputs drop valid, and the recovered sides keep alignment. Registers on ``pclk``
       keep their contents and are reloaded into the core side after the release. The core
       side's copy of the configuration is reset by ``presetn`` alone (synchronised into
       ``core_clk``), so the lanes stay enabled through a core reset. The lanes' held copies
       of ``PROTO`` and ``MARKER`` keep their values through it as well.
   * - ``presetn``
     - The register file returns to its reset values (ports and lanes off), and the APB port
       accepts nothing while it is held. After the release the core side loads the reset
       configuration, so every lane runs its clear sequence and every port goes OFF.
   * - lane off
     - Acts as ``rx_rst_n`` and a core reset of that lane alone, after the clear sequence.
       The lane's counts are kept.

Latency and throughput
----------------------

- Lane FIFO: after the release the port skips TARGET slots, within two, and then holds
  every lane near its target T. A block of the port's latest lane then waits about TARGET
  block periods in the FIFO (7.0 core cycles each at 20 Gbps), and a block of an earlier lane
  longer by that lane's skew. TARGET is the largest of the port's active lanes.
- FIFO read enable to the lane output register: 3 core cycles for the first word of an
  entry (limit 4).
- Lane output register to ``adP_valid``: 2 core cycles when no correction is under way.
- Each lane takes one word per recovered cycle, and each port reads one entry per slot.

Rate matching budget
--------------------

In USB modes every slot reads one entry, so SKP adds must make up what the slots take beyond
the line. At 20 Gbps (USB4, ``rx_clk`` at 2.0 ns) a block arrives every 7.0125 core cycles,
and at 10 Gbps (USB 3.2, 4.0 ns) every 14.025. With ``CADENCE`` 7 and 14 the slots outrun the
nominal line by 7.0125 / 7 - 1 = 1,786 ppm of its blocks, and a line slower by the fraction x
needs 1.001786 / (1 - x) - 1 added entries per block. The port adds at most one entry per
three marker periods, which is 1 / (3P) per block at a period of P blocks (8,333 ppm at 40
blocks, 2,096 ppm at 159). The longest period at which the adds keep up is therefore
10^6 / (3 x ppm needed):

.. list-table::
   :header-rows: 1

   * - Line against the core clock
     - Adds needed
     - Longest period
   * - 300 ppm slow
     - 2,086 ppm
     - 159 blocks
   * - 300 ppm slow, spread-spectrum mean (2,500 ppm lower)
     - 4,600 ppm
     - 72 blocks
   * - 300 ppm slow, spread-spectrum low point (5,000 ppm lower)
     - 7,122 ppm
     - 46 blocks

With spread-spectrum clocking the adds must keep up with the mean, so the marker period must
be at most 72 blocks. Up to 46 blocks they follow even the low point. Between the two the
level sinks below T while the line is low and recovers while it is high. At 72 blocks the
adds fall short for half of each cycle, by up to 2,492 ppm, which takes 3.1 entries at
30 kHz (5,050 blocks a cycle at 20 Gbps, half as many at 10 Gbps). That comes on top of the
swing of the level loop itself, since an add is requested only once the level is below T and
lands up to four marker periods later, in which the level falls by about 1.3 entries more at
the add rate. T must hold both, and the 32-entry FIFO limits it to 31.

The slots stay ahead of any line less than 1,786 ppm fast, so a USB line needs no drop, and
the level stays within one entry above T. USB ports must therefore run at ``CADENCE`` 7
(20 Gbps) and 14 (10 Gbps). One step faster (13 at 10 Gbps) would need 7.9% in adds, and one
step slower (8 or 15) leaves the slots 12% or 6.5% behind the line, while a drop brings one
slot only floor(N / 4) cycles early (2 of 8, 3 of 15), at most once per three marker periods.

These bounds are derived, not simulated. The bench has no spread-spectrum line and no USB
marker period above 40 blocks.

Timing budgets
--------------

The bonding loop has one core cycle of 941.2 ps, less 28 ps of setup uncertainty. We split
it into three legs:

.. list-table::
   :header-rows: 1

   * - Leg
     - Budget
     - Where
   * - lane flag registers to the lane's north pins
     - 120 ps
     - ``mk_flag``, ``lvl_low`` and the other flags leave registers within 20 um of the edge
   * - north pins through the port's controller to the ``rd_slot`` and ``bond_hold`` pins of
       all four lanes
     - 420 ps
     - a few gate levels, then wires across four lanes of about 40 um each
   * - lane pins to ``rd_en`` and the read pointer, with setup
     - 220 ps
     - one AND level, registers within 20 um of the edge

The 150 ps left over cover OCV (about 40 ps on the data path and 25 ps on the clock paths
that the lanes do not share) and the skew between the lanes' core trees, which the top's
tree holds under 30 ps. No hold buffer may sit on the loop. Hold at the macro pins is fixed
on the ``rd_en`` and read pointer outputs, after the loop's registers.

The lane's port budgets are derived from the top's. They are the same in every mode, and
every minimum delay is 0 but that of the bonding inputs. These count 40 ps of the shortest
path outside the lane, a flag register's leg to its pin and the controller's logic (73 ps at
FF in flat timing of the routed levels), so that the lane puts no hold buffer on the loop.
At the top, repair leaves the loop's nets alone.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Delay outside the lane
     - Left to the lane
     - Reason
   * - ``phy_rxdata``
     - 850 ps in, on ``rx_clk``
     - 1,090 ps
     - the top's 800 ps, plus 50 ps for the input strip's buffer and up to 10 um of wire
   * - ``mk_flag``, ``lvl_low``, ``lvl_high``, ``ofl_warn``, ``rd_short``, ``rd_err``
     - 793.2 ps out
     - 120 ps
     - the loop's first leg (941.2 - 28 - 120)
   * - ``rd_slot``, ``bond_hold``, ``bond_flush``, ``sk_add``, ``sk_drop``
     - 693.2 ps in
     - 220 ps with setup
     - the loop's last leg
   * - ``lo_valid``, ``lo_data``, ``lo_mark``
     - 600 ps out
     - 313 ps
     - the wire to the top's band, the window's write select and setup
   * - ``cfg_*``, ``st_*``, ``bist_*``
     - 470 ps
     - 443 ps
     - about half a cycle each side, since the register file and BIST sequencer sit in the
       centre of the band, up to about 250 um from the outer lanes

At the top, the PHY data input delay is 800 ps of the 2 ns recovered period, the adapter
output delay 425 ps of the core period (so 488 ps from the output register's clock to the
pin), and the APB delays 2.5 ns in and out of 5 ns. Every crossing is bounded by a maximum
delay without a hold check: a synchronised bit within 800 ps, a held word within one period
of the receiving clock.

IR drop
-------

The requirement allows 3% of static drop per rail at 1.25 times peak power, which is 2.4% at
the workload's power. Because the drops of the levels add, we give the top 1.8% (bumps to the
lanes' pins) and the lane 0.6% (its pins to its cells). For IR, each macro counts 0.6 mW at
full access, scaled by its enable duty in the workload.

- At the top, a lane draws its standard cells' power from its own workload run plus its three
  macros at 0.6 mW each. Sign-off's drop check takes the duty as 1, which bounds the drop
  from above. The project's IR map also runs at the duty measured in the workload (0.223,
  runs/ir_map_2.rst) and gives both figures.
- Each bump has a 16 um pad on M9, which lands on the M9 strap of its own net. The drop
  analysis feeds the strap at points along the pad.
- The kit's stand-in view of the register file draws its clock pins' energy on every edge,
  about 4.3 to 4.9 mW a macro in the workload, whatever its enables do. Sign-off's drop check
  of the lane counts that view as it is, which overstates the macros' share. The project's
  IR map counts the macros at the figure above at both levels.

Floorplan and power grid
------------------------

The outlines were set from the first synthesis, which gave far fewer cells than planned. The
lane came to 7,683 cells and 1,014 um2 of cell area against the planned 20,000 cells and
2,900 um2, and the top to 17,956 own cells at a window depth of 8. We corrected the planned
sizes and added no logic to reach the old ones.

**Lane.** The core holds the cells (with room for the scan flops), the taps and the three
macros (3 x 102 um2) at 48% utilization, with the height twice the width, and its width
stops at 41.04 um, the widest step under the die-area goal. That gives a die of 41.04 x 82.08
um (40.50 x 81.00 um before the release 1.4 repairs), against the first estimate of 58 x 116
um.

- The PHY pins (``rx_clk``, ``rx_rst_n``, ``phy_rxdata``, ``phy_rxelecidle``) are on the
  south edge, every other pin on the north edge. The bonding pins sit in the middle 6 um of
  the north edge, so the port's controller sees the same wire to each lane.
- The three macros (6.08 x 16.80 um, pins on the west edge on M4) form one row whose south
  edge is at two thirds of the die height. The lane is too narrow for three 8 um channels,
  so the first two macros face each other across one channel of 10.73 um (orientations
  R180 and MX) and the third faces west onto a channel of 9.37 um. Each pin edge has a
  partial blockage 4 um deep at 50% density.
- The recovered-clock logic fills the southern two thirds. The flag registers, ``rd_en`` and
  the read pointer are held within 20 um of the north edge.
- Rails on M1 and M2, straps on M5 and M6 at a 5.4 um pitch, supply pins on M6. Signals
  route on M2 to M6. Over each macro the M5 straps run at 1.08 um, so that six pairs take
  the macro's current from its M4 stripes, where the core pitch gives one or two.

**Top.** The eight lanes sit in one row along the south edge, port 0 (lanes 0 to 3) west and
port 1 (lanes 4 to 7) east, with 4 um channels within a port group and 10 um between the
groups: 8 x 41.04 + 6 x 4 + 10 = 362.32 um of lanes, plus 6 um side strips, which gives a
die width of 374.76 um. A fenced strip of 10 um under the lanes holds the PHY input buffers and
the cells that repair adds between them and the lanes. The
band above the lanes holds each port's bonding controller, drift windows, lane mux and
output registers over its own lanes, and the register file and BIST sequencer in the centre.
It is sized for 40% utilization, which gives a die of 374.76 x 110.70 um.

- Adapter pins are on the north edge over their port's lanes, the APB, core and test pins
  in the middle 60 um of the north edge, and the PHY pins on the south edge under their lane.
- Signals route on M2 to M7. M7 straps (0.544 um at a 10.8 um pitch) join the lanes' M6
  pins, and an M8 and M9 mesh (1.6 um straps at a 25 um pitch) carries the supply from the
  bumps, VDD and VSS alternating at a 50 um pitch.
- The core tree takes each lane's ``core_clk`` pin as a sink with the insertion delay of the
  lane's view. After the tree, each lane's registers are aimed at within 10 ps of the top
  registers' mean latency at SS by a chain of none, one or two buffers in front of the pin,
  fed from the pin's own tree net or from the net one level up. The aim is taken from the
  pin's estimated arrival plus the view's insertion delay. One buffer adds 28 to 43 ps
  with its size and a level up takes 46 ps or more off, so the chain's choice gives steps of
  a few picoseconds. Releases 1.0 and 1.1 added whole buffers only, which left the lanes up
  to 24 ps late.

**Spare cells.** From release 1.2 both levels carry islands of spare cells for metal-only
changes. The mix is sized on release 1.1's change, the largest so far: 87 cells, of which
5 registers, 40 gates and 42 repair cells. Each gate is counted in the two-input kinds that
the islands hold: a gate of n inputs as n - 1 gates of its kind, and an AND-OR gate as the
AND2 gates of its products and the OR2 gates that join them. The 40 gates so need 14 INV,
2 NOR2, 28 AND2 and 30 OR2. The 42 repair cells are 36 delay cells (22 HB1, 1 HB2, 8 HB3
and 5 HB4) and 6 buffers in the routed netlist, against 32 delay cells and 10 buffers in
the run record's count by cause, so we take the larger of each. One HB4 is added for the
one cell that 1.1 resized (HB3 to HB4), and the registers need 5 scan flops. The top holds
at least that many of each kind, and each lane about a third. NAND2, AOI22, OAI22, XOR2,
TIEHI and TIELO, which 1.1 did not use, get one or two in every island.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - 1.1's change needs
     - Top (12 islands)
     - Lane (2 islands)
   * - INV
     - INVx1
     - 14
     - 28
     - 6
   * - BUF
     - BUFx2
     - 10
     - 14
     - 4
   * - NAND2
     - NAND2x1
     - 0
     - 14
     - 2
   * - NOR2
     - NOR2x1
     - 2
     - 12
     - 2
   * - AND2
     - AND2x2
     - 28
     - 36
     - 10
   * - OR2
     - OR2x2
     - 30
     - 36
     - 10
   * - AOI22, OAI22, XOR2
     - AOI22x1, OAI22x1, XOR2x2
     - 0
     - 12 each
     - 2 each
   * - scan flop
     - SDFHx1
     - 5
     - 14
     - 2
   * - HB1, HB2, HB3, HB4
     - HB1xp67 to HB4xp67
     - 22, 1, 8, 6
     - 28, 10, 14, 12
     - 8, 2, 4, 2
   * - TIEHI, TIELO
     - TIEHIx1, TIELOx1
     - 0
     - 12 each
     - 2 each

The islands follow the data flow. At the top there is one over the north edge of each lane
(``lane_0`` to ``lane_7``, 20 cells each), where the lanes' status pins leave and where 1.1
put its lock-loss gates, two over the register file and status copies (``regs_west`` and
``regs_east``, 40 cells each, split at the median x of those cells) and one at each bonding
controller (``bond_0`` and ``bond_1``, 19 cells each). Each lane has one island at the middle
of the aligner and gearbox (``rx``) and one between the macro row and the north edge
(``core``, 31 cells each), over the east end of the macro row, which the core logic leaves
empty. Every spare has a TIELO of its own for its inputs, and beside each of the eight tie
cells of the revision byte lies a spare tie of the other value. The floorplan counts the
spares and their ties in the area that it sizes the die by: 8.2 um2 in the lane and 38.7 um2
at the top.

Test
----

Every flop but the reset synchronisers is a scan flop. Each lane has eight segments, each in
one clock domain (six on ``rx_clk`` and two on ``core_clk``). Each of the 16 top chains
threads one segment of each of the four lanes of a port and then some of the top's own
flops, with a lockup latch (DLLx1) at every change of clock. After the clock tree is built,
each chain is ordered by falling clock latency, so that the flop with the latest clock is
nearest ``scan_in``, which is the hold-safe order given in "Boundary Scan Design and
Verification Flow Using Buffer Chain Method", section II (Methods, Problems and Solutions).
No chain ends on a synchroniser's first stage. ``scan_en`` and ``scan_mode`` are buffered as
trees with at most 12 loads a buffer and one branch per lane, following the buffering of long
test-control nets in the same section.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Content
     - ``ID``
   * - 1.0 (commit 7e59aee)
     - the design as signed off, with interrupt bits 2:0 and a 313-bit status word
     - 0x4C43_5801
   * - 1.1
     - adds the lane lock-loss interrupt (``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 3) and the
       status word's bit 313, as an ECO of 1.0's layout
     - 0x4C43_5802
   * - 1.2
     - the function of 1.1 in a full-layer revision, with the interrupt in the RTL and the
       revision byte ``ID[7:0]`` on tie cells
     - 0x4C43_5803
   * - 1.3
     - the lock-loss interrupt split by port (``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 4 for
       lanes 4 to 7), as a metal-only change of 1.2's layout with its spare cells
     - 0x4C43_5804
   * - 1.4
     - the registers and pins of 1.3 with repairs of USB rate matching on bonded lanes,
       bonding of skewed lanes, the drift window's high level, lanes of one port with
       different ``TARGET``, ``PROTO`` and ``MARKER`` changes on an enabled lane, electrical
       idle with a stopped recovered clock, the core reset's refusal, interrupt and header
       errors, and the count of code errors; a full-layer revision in regular-Vt synthesis,
       with a threshold-voltage swap after the ECO stage, hold repair only where ends miss
       and lane balance after the top's routing
     - 0x4C43_5804

Nothing else changes at the ports or in the other registers. Releases 1.0 to 1.3 do not have
1.4's repairs. In release 1.0
``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 3 read 0 and ignore writes, and the status word has no
bit 313. Release 1.1 behaves as 1.2 but for ``ID``, whose revision byte is a constant of its
RTL there.

Release 1.1 was made as a functional ECO of release 1.0's routed top. The lanes, the
floorplan, the pins and every placed cell of 1.0 stayed as they were. The new logic was
synthesized on its own, placed in free sites and routed incrementally. The change was kept
as a patch on 1.0's RTL. Release 1.2 takes that change into the RTL itself.

In 1.1 the five new registers (the event flag, bit 313 of the held word and of its ``pclk``
copy, ``IRQ_STATUS[3]`` and ``IRQ_ENABLE[3]``) are scan flops. Each joined the clock leaf of
the 1.0 register beside which the RTL puts it, and went into that register's chain just ahead
of it. The link into the new flop is the neighbour's old link, and the link out of it has no
skew, so the chains kept their order of clocks and edges. The ECO's run record gives its figures.

Release 1.3
~~~~~~~~~~~

Release 1.3 is made on release 1.2's routed top in the metal and via layers alone. Every
cell, pin, port and placement of 1.2 stays, and so do the lanes. Its logic takes only spare
cells, and ``ID`` reads 0x4C43_5804. The interface note gives the split interrupt. We make
it in these steps:

- The RTL change is kept as a patch on 1.2's RTL. Synthesis builds the patched RTL whole,
  for the equivalence check, and the added logic alone, written on the signals of 1.2's
  netlist and mapped to the spare kinds but NOR2 (66 cells: 5 registers, 23 OR2, 22 AND2,
  12 INV, 2 NAND2, 2 OAI22).
- Taps are found by query in 1.2's netlist. A reset is tapped on the net of its buffer tree
  nearest the root that keeps at least 150 ps of setup slack in every mode of 1.2, and no
  tap may be on a net that runs on M7. The outputs take over the pins of 1.2 nets (the
  eight-lane OR at the event flag, and the inputs of the hold cells in front of
  ``prdata[4]`` and ``irq``).
- Each cell is bound to the nearest free spare of its kind, and a refinement then moves or
  swaps gates where that shortens the change's nets, with the core clock's nets and the nets
  behind the late reset taps counted four times. Each new register is a spare scan flop on
  the clock net of the 1.2 register beside which the RTL puts it, goes into that register's
  chain just ahead of it, and takes its scan enable leaf (or the nearest leaf with fewer
  than 12 loads).
- Each revision bit that changes moves its read input to the nearest revision tie of
  another bit that holds the new value. The spare ties beside the revision ties stay
  unconnected, because sign-off reads a cell that had no connection in 1.2 as absent there
  and would count it as a cell added.
- Every net that the change connects or cuts is routed again with every other net held,
  with the clock's non-default spacing and a double spacing at nets on critical paths kept
  by blockages. A rule check with all nets routed turns each violation on a changed net into
  a keep-out for the next round. M7 and above stay as in 1.2.
- A changed net whose slew reaches 300 ps at SS at the router gets a spare buffer halfway
  between its driver and the change's loads on it, which then hang on the buffer. The 300 ps
  keep 20 ps below the Liberty limit of 320 ps.
- Spare delay cells are put in front of each new endpoint until it holds 13 ps at the
  router, and in front of an unchanged endpoint that the change took under 8 ps.
- Each 1.3 mode reads 1.2's constraints and then the change's own file, which gives the
  spare holding bit 314 of the held status word the held word's exceptions by name. The
  change's stage stops if that file does not name the spare bound to bit 314.
- Sign-off's RTL comparison pairs registers by name and cannot pair the new registers with
  the spare flops that hold them, so the sign-off configuration lists them as retimed, with
  that reason. The equivalence check, which compares the netlist with the patched RTL's
  synthesis, pairs every register.

The change uses 74 of the 278 spares in the twelve islands: the 66 cells of the logic, 4
delay cells and 4 slew buffers (23 OR2, 22 AND2, 12 INV, 2 NAND2, 2 OAI22, 5 scan flops,
4 BUF, 2 HB1, 1 HB3 and 1 HB4). By island it takes 26 cells of ``regs_west``, 16 of
``regs_east``, 14 of ``lane_3``, 7 of ``lane_4``, 4 each of ``lane_2`` and ``bond_0`` and one
each of ``lane_1``, ``lane_5`` and ``lane_6``. None of the 8 revision spares is used. What
remains for a later change is 13 OR2, 14 AND2, 16 INV, 12 NAND2, 10 OAI22, 9 scan flops,
10 BUF, 26 HB1, 13 HB3 and 11 HB4, every HB2, NOR2, AOI22, XOR2, TIEHI and TIELO, and the
revision spares. Near the register file little of the common kinds is left: ``regs_west``
has no OR2, AND2, INV or BUF, ``regs_east`` keeps 4 OR2 and 1 AND2 and no INV, and
``lane_3`` none of the three. A further change there must take them from the other lane
islands and ``bond_1``.

After the change the tie of revision bit 0 has no load, the tie of bit 2 drives the read of
bits 0 and 1, and the tie of bit 1 drives that of bit 2, so the ties' instance names no
longer match the bits they drive. A later change of the revision byte can move read inputs
between the ties in the same way, since both values remain. The run record of the change
(Release 1.3 metal-only change on release 1.2's routed top) gives the binding, the nets and
the timing.

For an integrator 1.3 differs from 1.2 in ``ID`` and the interrupt bits alone, and nothing
changes at the pins. Its hand-off holds the GDS with the lanes, both netlists, the SPEF and
the SDC of each mode, which includes the change's constraint file. The LEF and the lane's
views are 1.2's (integration notes, Release 1.3).
