Design review
=============

The plan of the receive fabric was reviewed before design work in three independent passes,
each looking across the whole design for one kind of failure: ordinary operation; limits,
errors and mode changes; budgets. A second reading of the plan and the requirements added
cases S1 to S5. Each finding below held for the plan. The fix is in the specification, and a
finding stays open until the test or run that covers it exists and passes. The status gives
the bench runs of commit 7286ef3 and later, as run by the sign-off bench check.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Per-lane phase trackers undo the bonding deskew. Lane 0 two blocks ahead of lane 3
       skips nothing while lane 3 skips, so the drift window overflows after about 7 us.
     - high
     - One read-slot counter per port drives ``rd_slot`` to every lane; each lane's target
       includes its offset captured at release, and a skip is taken for the whole port.
     - bench run with lanes skewed by 0 to 3 blocks for over 20 us, no realignment
     - closed: bench run ``bonding`` passes
   * - R2
     - Reads continue from an empty FIFO in USB modes and in electrical idle, so the macros
       run at 7 to 14% duty in idle and stale blocks leave with valid set.
     - high
     - ``rd_en`` requires FIFO not empty and lane up in every mode; electrical idle runs the
       clear sequence and closes the root gates.
     - idle run (``idle_sram_duty_pct``); lane assertion that no empty FIFO is read
     - closed: run ``idle`` gives 0.000; the assertion holds in every run
   * - R3
     - A 32-bit SKP unit does not fit a FIFO entry that always holds one block.
     - high
     - Each entry carries a word count; a drop writes a three-word entry and an add an extra
       one-word entry.
     - USB runs with recovered clock offsets each way, checked word by word
     - closed: runs ``skp_add`` and ``skp_drop`` pass
   * - R4
     - A depth picked by cell count can fall below what one block of drift needs.
     - high
     - ``DRIFT_DEPTH`` is at least 6 and chosen between 6 and 12; a level off its estimate
       gets a corrected estimate, not logic.
     - drift run: a one-block slip and back without realignment, then a slip past the window
       that realigns and counts
     - closed: run ``drift`` passes
   * - R5
     - The bonding hold overflows held FIFOs, and a lane without markers holds its port
       forever.
     - high
     - Alignment starts when every active lane is up; a held lane at 28 entries or a marker
       time-out flushes, counts and retries.
     - reset run (one lane reset in mid-traffic); run with the markers removed on one lane
     - closed: runs ``markers`` and ``resets`` pass
   * - R6
     - A toggle-synchronised configuration depends on history after one side's reset, and
       writes during a core reset were accepted.
     - high
     - Four-phase request and acknowledge; either reset's release reloads everything;
       PSLVERR for core-backed registers during a core reset.
     - reset run after odd and even write counts, with an access in the first cycle after
       each reset
     - closed: run ``resets`` passes
   * - R7
     - Flops behind closed root gates never reset, "lane off, lane on" keeps old state, and
       BIST cannot clock the collars after ``presetn``.
     - high
     - A root gate opens for at least 4 cycles after its domain's reset; lane off acts as a
       reset; ``mbist_mode`` opens the lane core gate.
     - four-state run from unknown state with every lane off; protocol change run; BIST run
       after ``presetn``
     - closed: four-state check, runs ``protocol`` and ``bist`` pass
   * - R8
     - Hold repair on the macro read enable eats the bonding loop's margin.
     - high
     - The loop ends at the ``rd_en`` register and read pointer, which drive the macro pins;
       no hold buffer sits on the loop.
     - flat timing report of the loop at SS setup and FF hold for every lane pair
     - closed: ``make flat-timing`` reports each leg for all 32 lane pairs; no hold buffer on
       the loop, worst +264.0 ps at SS and +90.5 ps of hold at FF (runs/rxfab_route_4.rst)
   * - R9
     - Eight lanes with 10 um channels do not fit a 500 um die.
     - medium
     - 4 um channels within a port group and 10 um between the groups, on a die of about
       510 um.
     - floorplan check in CI
     - closed: the floorplan check passes
   * - R10
     - The 4-cycle latency is ambiguous for the later words of a block.
     - medium
     - The latency counts to the first word: 3 cycles from ``rd_en`` to the lane output.
     - lane assertion on every block
     - closed: the assertion holds in every run
   * - R11
     - A throughput of 7 core cycles a block is impossible at the input rate, which gives
       7.0125.
     - medium
     - The figure is the worst lane's mean over the workload's steady state, bounded at 7.05.
     - workload run (``core_cycles_per_block``) with its delivery checks
     - closed: run ``workload`` gives 7.0103
   * - S1
     - Legacy DisplayPort lanes that lock one word apart pack different symbols into an
       entry, so a bonded port stays four symbols out of step, which no word-level shift
       repairs.
     - high
     - In 8b/10b mode every entry starts at a marker, and the marker period is a multiple of
       12 symbols; a marker anywhere else drops lock.
     - 8b/10b run with the lanes of a port locking in different word phases
     - closed: run ``legacy`` (lanes start at different code-group offsets and block skews) passes
   * - S2
     - Bonded USB4 lanes act on one add request at different SKIP ordered sets when the
       request arrives between them, and the words in between pair wrongly.
     - high
     - Each lane numbers the markers it writes and reads since the last flush, counting a
       marker in the cycle that reads it as the bonding controller does; a request names the
       second marker after the last one read, and a lane whose previous handshake is still
       running queues it, so every lane changes the same SKIP block.
     - USB run with skewed lanes and forced adds and drops
     - closed: runs ``skp_add`` and ``skp_drop`` skew the two USB4 lanes by four blocks, with
       a SKIP block every third entry, and by six blocks with the SKIP block late in the
       period and requests at the three-marker limit; they check that every adjustment pairs
       across the lanes and that adjustments are at least three markers apart
   * - S3
     - Top-level clock gates block the synchronous reset, so ``adP_valid`` can stay at 1
       after ``core_rst_n`` and the BIST sequencer starts from an unknown state.
     - high
     - Every top gate opens for at least 4 cycles after ``core_rst_n`` asserts; a port gate
       closes only with its windows empty and its valid register at 0.
     - reset run checking that valid drops; four-state run from unknown state
     - closed: run ``resets`` asserts core_rst_n just after the first word of a block and
       checks that both ports' valid falls within 4 cycles; the four-state check passes
   * - S4
     - A lane in TRACK enters electrical idle and its recovered clock stops before two edges
       have sampled the idle. The recovered side stays LOCKED, LOCK reads 1 through the idle,
       and a clock that returns after the idle has fallen resumes on the old alignment, with
       errors and a lock loss counted.
     - medium
     - Lane off and electrical idle start a configuration handshake, which restarts the
       recovered side from SEARCH when its clock returns, and the core side shows no lock
       until the handshake has ended.
     - idle run with the recovered clocks stopped at once, back before and after the idle
       falls, and the word boundary moved
     - closed: run ``idle`` reads LOCK 0 through the idle and no count or lock-loss interrupt
       after the wake
   * - S5
     - Lanes of a port skewed by the marker period less 28 entries or more can restart on
       different markers after a flush and bond one period apart, so every word leaves
       misordered and nothing counts it.
     - high
     - The hold aborts at 19 entries, so lanes on different markers abort and the retry
       restarts them on the same marker. The skew limit of 14 entries and the TARGET range
       that goes with it are stated.
     - bonding run with one lane 14 blocks behind the other three at a period of 40 and
       TARGET 11, and six FLIP changes that sweep the flush over the period
     - closed: run ``bonding`` passes

Release 1.1
-----------

The lane lock-loss interrupt of release 1.1 was reviewed against the requirements and the
released specification before it was built. Its findings E1 to E6 follow the same rule: a
finding stays open until its test or run exists and passes. The status gives the runs named
in the record of the release 1.1 ECO: the whole sign-off of ``signoff/rxfab_eco.toml`` on the
sources and layout of commit 10cd608 (``SIGNOFF PASS``, 31 passed), and the project's own
checks on the ECO top.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - A rule on changed ``LOCK_LOSSES`` counts fires on ``CLEAR``, because the transfer
       that shows a count zeroed arrives after the handler's clear, and it stays blind once a
       count saturates at 255.
     - high
     - Lock losses are events: a flag in the status source, set by any lane's loss and
       cleared by the transfer that takes it, travels as bit 313 of the status word.
     - bench: ``CLEAR`` between losses, and a lane past 255 losses
     - closed: run ``bist`` takes lanes 3 and 4 to 255, sets bit 3 with one more loss of
       lane 4, and finds it clear after ``CLEAR`` zeroes the counts
   * - E2
     - With every new register on the status copy's gate, ``IRQ_STATUS[3]`` and
       ``IRQ_ENABLE[3]`` stay unreset while ``presetn`` keeps that gate closed (``irq``
       unknown), and writes outside a transfer's one cycle are lost.
     - high
     - ``IRQ_STATUS[3]`` is a ``pclk`` register like bits 0 to 2, ``IRQ_ENABLE[3]`` sits on
       the enable register's gate, which opens in reset.
     - four-state check on the ECO's netlist; sign-off's equivalence and RTL checks of the
       ECO's netlist
     - closed: ``make four-state-netlist`` on the ECO's netlist passes (no control output
       unknown after reset, every readable register read); ``equiv`` and ``rtl`` pass
   * - E3
     - Resizing a start cell for its new loads can force detailed placement to move it,
       which sign-off's frozen check counts even when the stage's own report does not.
     - high
     - Start cells are kept from resizing and removal in the ECO, locked through every
       legalization, and the insertion stage stops if one has moved.
     - sign-off's frozen placement item and ``cells_moved``
     - closed: ``frozen`` passes with ``cells_moved`` 0 and ``cells_resized`` 0
   * - E4
     - Goals on figures that sign-off does not measure (the patch's own cell count, the
       gating share, the scan shift) fail the goals check for ever.
     - medium
     - The ECO configuration's goals use measured figures only: ``cells_moved``,
       ``cells_added`` against a typed-in bound, slack and throughput. The gating share, scan
       shift, four-state check and drop are the project's own checks on the ECO top.
     - goals check of the ECO configuration's whole run
     - closed: ``goals`` passes, 7 of 7
   * - E5
     - The bench is at the sign-off maximum of 12 runs, so a 13th run fails the design check
       at both releases.
     - medium
     - The lock-loss sequence goes into an existing run.
     - design check of both top configurations
     - closed: ``design`` passes for ``rxfab.toml`` and ``rxfab_eco.toml``, 12 runs each
   * - E6
     - Each domain's reset alone, in mid-traffic and with an APB access in the first cycle
       after it, has not been run with bit 3 armed.
     - medium
     - None needed in the design; the reset run arms bit 3 before each reset.
     - bench run ``resets`` with bit 3 set and enabled before each reset
     - closed: run ``resets`` passes on the patched RTL and on the ECO's netlist

Release 1.2 is a full-layer revision of both levels with spare cells, a revision byte on tie
cells, 1.1's change in the RTL, the flow's timing of the recovered-clock inputs equal to
sign-off's, and a finer balance of the lanes' core clocks. Its plan was reviewed against the
requirements and the released design before it was built. Its findings G1 to G5 follow the
same rule.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - A spare mix sized on the 23 repair cells of 1.1's new paths leaves out the 19 that it
       put on 1.0 paths and its one resize, so 1.1 could not be replayed in metal.
     - high
     - The mix counts all 87 cells of 1.1 in two-input kinds, the larger of the two counts
       of delay cells and buffers, and one larger delay cell for the resize (specification,
       Floorplan and power grid).
     - the floorplan check's count of spares by island and kind against the plan
     - closed: the floorplan check finds every island at plan in every kind at both levels (26 and 20 checks, none failed), and fails on a lane copy without its rx island
   * - G2
     - Spare flops made before the stitch stop it (their clock traces to no domain), and a
       spare flop under do-not-touch stops the clock tree builder.
     - high
     - Spares are made after the stitch and the last global placement, and the flops are
       left free of do-not-touch.
     - ``make signoff`` of release 1.2 from a clean clone
     - closed: the release run of commit 1c1e4bb built both levels with their spares and ended in ``SIGNOFF PASS`` at both
   * - G3
     - Checks that skip spares by their prefix would also skip a spare that a metal-only
       change has put to use, since the change keeps its name.
     - medium
     - The checks leave out only spares whose outputs drive nothing but other unused
       spares, and print how many.
     - the gating share, scan shift, floorplan and four-state checks on a copy of the layout
       in which one spare flop drives a load (``make test-spares``)
     - closed: with ``spare_bond_0_sdf_0`` driving a buffer, the left-out count falls from 1,500 to 1,498 (the flop and its tie) and each check judges the flop as a cell: the gating share counts it, the floorplan and scan checks fail it as a scan flop on no chain, and the four-state run fails on its unknown output
   * - G4
     - The tree stage sets aside the scan inputs of the chains that start on a lane's rx
       segment (chains 0 to 5 and 8 to 13) as well as the PHY pins, for the same cause.
     - medium
     - The top's constraints take the lockup latch nearest each recovered clock's mean as
       the reference of every input on that clock, and no stage marks those inputs.
     - ``make input-timing`` over every input on a recovered clock
     - closed: 332 inputs compared (320 PHY data, 12 scan inputs), no do-not-touch mark on them in any stage
   * - G5
     - An agreement of 5 ps would exceed the ECO stage's 3 ps hold margin, so an input left
       at +3 ps in the flow could read -2 ps at sign-off.
     - medium
     - The flow's and OpenSTA's slack on each such input must agree within 1 ps.
     - ``make input-timing`` and the release run's ``slack`` check
     - closed: largest difference 0.34 ps (hold at FF, worst +35.04 ps in the flow and +35.15 ps in OpenSTA); sign-off's hold +8.8 ps at the top

Release 1.3 splits the lane lock-loss interrupt by port as a metal-only change of release
1.2's routed top that uses only its spare cells. Its findings H1 to H8 follow the same rule.
The status gives the run record of the change (Release 1.3 metal-only change on release
1.2's routed top) and the release run of 1.3 (Release 1.3), which signed off the final layout
and ran the project's own checks on it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H1
     - The top's constraints select the held status word by instance name
       (``*status_held_q*``), so the spare holding bit 314 would lose the held word's
       maximum delay and hold false path and be timed from ``core_clk`` to ``pclk`` at the
       nearest edges.
     - high
     - The 1.3 modes read 1.2's SDC and then the change's constraint file, which gives that
       spare the exceptions by instance name with the same reason. The change's stage fails
       when the file does not name the spare bound to bit 314. Every other selection by name
       was checked against the spares used (``*cfg_held_q*``, ``*sync_meta*/D``,
       ``scan_lockup_*``, ``*/cfg_*``, ``all_registers -clock pclk``).
     - the 1.3 top's sign-off timing in every mode; the record's list of the new registers'
       exceptions
     - closed: the record lists the exceptions, and the stage stopped in seven trials
       whose binding had moved bit 314 to a spare that the file did not name. In the release
       run the 1.3 top's slack (63 of 63), crossings and exceptions checks passed in every
       mode (runs/release_1_3.rst).
   * - H2
     - A 3 ps hold margin would leave a new ``pclk`` path about +5 ps at the router, and
       sign-off read 1.1's similar path 3.7 ps lower.
     - high
     - Each new endpoint is held to at least 13 ps at the router, and the final stage checks
       it again.
     - sign-off's hold and its goal
     - closed: at the router the least new endpoint holds +26.12 ps after four spare delay
       cells, and the release run's sign-off read +8.778 ps of hold at FF (a path inside
       ``g_port[1].u_drift``), against a goal of 7.782 ps, which its goals check passed.
   * - H3
     - A cut net that runs on M7 cannot be rewired with M7 and V6 held.
     - medium
     - Taps are chosen off M7 (``IRQ_ENABLE[4]``'s next value from the nearest lane
       configuration bit whose net keeps off M7, reset taps off M7), and the stage opens M7
       only if a net that must be cut runs there.
     - the frozen check's layers items; the record's list of masks
     - closed: no net to cut ran on M7, the changed nets of the final DEF have shapes on V1
       to V5 and M2 to M6 only, and sign-off's frozen check found M7, M8, M9, V6, V7 and V8
       unchanged on the final layout (12 of 12). Whether the M1 landing shapes of the new V1
       vias stay inside their pins was not compared.
   * - H4
     - A threaded spare's scan enable joining a full ``scan_en`` leaf is a 13th load, over
       the tree's 12.
     - medium
     - A spare takes its neighbour's ``scan_en`` leaf only below 12 loads, else the nearest
       leaf with room.
     - the floorplan check on the 1.3 top
     - closed: the final DEF has each of the five spares on its neighbour's leaf, the
       fullest three with 10 loads, and the floorplan check on the 1.3 top passed in the
       release run (runs/release_1_3.rst).
   * - H5
     - In 1.1 a tap at the root of the core reset tree cost 14 ps of setup, and a tap on a
       net with little setup slack would go through a spare buffer next to it.
     - medium
     - In a trial, ``status_start`` tapped at the held word's gate enable through a spare
       buffer 34 um away lost 63 ps of setup. The taps are chosen by timing instead: the
       resets from the net of their trees nearest the root with at least 150 ps of setup
       slack in every mode of 1.2, ``status_start`` from the event flag's own next-state
       input. No tap needed a buffer for timing.
     - the setup goal; the record's setup by mode before and after
     - closed: at the router func setup at SS is 66.15 ps against 1.2's 67.08 ps, and the
       release run's sign-off read +71.014 ps against a goal of 70.629 ps, which its goals
       check passed (1.2 in the same run: +71.629 ps).
   * - H6
     - Sign-off reads a cell that had no connection in 1.2's layout as absent there, so
       connecting the spare ties beside the revision ties counted three cells added and
       failed the ``cells_added`` goal in the whole sign-off of the earlier build.
     - high
     - Each changing revision bit moves its read input to the nearest revision tie of
       another bit that holds the new value, and no revision spare is used.
     - sign-off's frozen figures and the ``cells_added`` goal
     - closed: the release run's frozen check read 0 cells added, removed, moved or resized
       and 208 nets rerouted, and its goals check passed (at most 0 and 208).
   * - H7
     - New branches driven by single-drive spares can break the slew limit at SS. The whole
       sign-off of the earlier build found 7 pins over 320 ps, the worst at 397.5 ps.
     - high
     - The hold stage gives each changed net whose slew reaches 300 ps at SS a spare buffer
       halfway to the change's loads (4 buffers).
     - sign-off's electrical check
     - closed: the electrical check on the final layout passed (19 of 19), the worst slew
       285.6 ps at SS.
   * - H8
     - Sign-off's RTL comparison pairs registers by name, and the spare flops keep theirs, so
       in the earlier build it found 3 RTL registers without a partner and, through them,
       different next states of ``irq`` and ``prdata[4]``.
     - medium
     - The sign-off configuration lists the new registers as retimed, with the reason. The
       equivalence check, which compares the netlist with the patched RTL's synthesis,
       pairs every register.
     - sign-off's rtl and equiv checks
     - closed: in the release run the rtl check passed, with 4 of 14,354 compare points,
       ``u_regs.irq`` among them, resting on 64 random runs of 20,000 cycles rather than a
       proof, and the equivalence check passed with every register paired.

Release 1.4 was planned to re-implement release 1.3 in full layers with the same function,
register map, ``ID``, outlines and pins, to recover the leakage of free low-Vt use and the
top's hold cells. Its plan was reviewed against the requirements, the locked limits and the
released design before it was built. Its findings I1 to I8 follow the same rule. Release 1.4
as built carries the receive repairs (rows S2, S4 and S5 above among them) with the same
flow, and the recovery's own goals of power, leakage and hold cells are deferred. The status
gives the 1.4 builds of the main line (Lane route 6, Top route 7), the layouts of the repaired
RTL (Lane route 7, Top route 8) and the baseline measured on release 1.3's layouts (Power
recovery 1), and the release run of 1.4 (Release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - I1
     - The register files' stand-in view leaks 128.9 uW each at TT, so a lane's three leak
       0.39 mW against about 0.002 mW of the lane's standard cells, and the top counts each
       lane as a fixed figure. A 40% goal on sign-off's ``leakage_power_mw`` measures the
       macros and can never be met.
     - high
     - The leakage goals count standard cells alone, at TT from sign-off's instance table
       (``make leakage-split``) and at SS 100 C from the own power run (``make
       power-leakage``), each against the same figures of 1.3. The lane's figure at the top
       is derived again by ``make lane-power``.
     - the leakage tables by level, corner, cells and macros of both records; ``make
       lane-power``
     - open: the tables exist for 1.3 (Power recovery 1) and for the 1.4 lane and both builds of the top
       (Release 1.4 route records). At TT sign-off reads the lane's standard cells 23.0% and
       the top's 35.3% (build B) below 1.3's, short of 40%. ``make lane-power`` derives 4.14 mW
       on release 1.4's lane, which the top counts; the own run at SS 100 C has not been run
       on 1.4.
   * - I2
     - A swap judged by setup alone takes clock gates, tree and balance buffers and lockup
       latches, whose slower delay takes hold on every path into their registers. The hold
       goals leave 0.8 ps at the top and 0.5 ps at the lane, and a guard judged in func alone
       can be eaten in shift or mbist.
     - high
     - The swap stage leaves every cell that drives a clock net in any mode, the clock gates,
       lockup latches and balance chains alone. It loads func, shift and mbist at SS and FF,
       and undoes each batch that breaks the setup guard or the hold floor in any of them. The
       lane's views are written after its swap, and the top is built on them.
     - sign-off hold at every mode and corner at both levels; flat timing on the post-swap
       views
     - closed: the release run of commit 915ff56 read hold +12.6 ps at the lane (goal +9.0)
       and +9.5 ps at the top (goal +8.0) over every mode and corner, and flat timing on the
       lanes' post-swap netlists read hold inside the lanes +12.66 ps flat and alone.
   * - I3
     - The router's and sign-off's setup differ by level and by sign (the top's router read
       1.2 at +67.1 ps against sign-off's +71.6 ps). Where the router reads higher, a guard
       smaller than the gap lets the swap take paths that sign-off reads under the goal.
     - medium
     - The baseline measured the gap at both levels: the router reads lower everywhere, by
       11 to 20 ps at the lane and about 7 ps at the top, but single top endpoints read up to
       4.8 ps higher. The swap's guard is the goal at the lane (20.4 ps) and the goal plus
       that 4.8 ps, rounded up, at the top (70.0 ps).
     - the margin goals in each level's sign-off configuration
     - closed: the release run of commit 915ff56 read setup +23.3 ps at the lane against
       +20.4 ps and +66.9 ps at the top against +65.0 ps. Builds before the launcher leaves
       of Lane route 7 and Top route 8 (build 5) read down to +12.2 ps and +46.9 ps.
   * - I4
     - A lane-balance calibration read from an earlier build does not fit 1.4's top, and one
       read from the current build is circular before the top is routed.
     - high
     - The balance is a stage after the top's routing: flat timing at SS with the lanes' own
       netlists and parasitics writes each lane's offset, the stage retunes the lanes' clock
       chains on the routed top and routes only their nets again, and flat timing reports
       the result.
     - ``make flat-timing`` on a build from a clean clone
     - closed: flat timing in the release run of commit 915ff56 read every lane within -1.8
       to +1.0 ps of the top registers' mean at SS (spread 2.8 ps).
   * - I5
     - The plan's first cause of the hold cells was fixed in 1.0 already. The lowest recorded
       count of each class sums to about 1,689, so only the 1.2 rise and the output ports'
       clock cause are left to recover.
     - high
     - Every hold cell is classed by startpoint and sink with its area; the 1.2 rise is traced;
       the output registers' leaves get a tree target late enough that their ports hold
       without cells. Goal at most 1,500 cells.
     - ``make hold-between`` against the baseline; the output ports' hold at FF in sign-off
     - open (deferred): build B had 1,504 hold cells against 1.3's 1,956 and the goal of
       1,500, and release 1.4 has 1,687; the table by startpoint and sink of build B is in Top
       route 7. The output-leaf target put no buffer in, since every adapter-port leaf
       already held.
   * - I6
     - The lane's +20.4 ps floor is 1.2's figure, reached with free low Vt, and a lane rebuilt
       in regular Vt may not hold it.
     - medium
     - The floor stays. A lane synthesised in regular Vt read +5.9 ps in the ECO stage against
       +4.7 ps for 1.2's lane, so the rebuild was kept; the route and ECO stages repair setup
       to a margin of 6 ps, and the swap's guard is the goal.
     - the lane's sign-off setup against its goal
     - closed: with the flag registers on leaves of their own and a setup margin of 22 ps,
       the repaired lane at its 41.04 um die read +23.3 ps in the release run of commit
       915ff56 (Lane route 7, build 5); build 4 read +12.2 ps at the ``mk_flag`` output.
   * - I7
     - Swapping single cells on a routed database leaves narrow implant islands, and sign-off's
       drc runs on a sample of windows.
     - medium
     - The fillers are placed after the swap by the final stage, each gap taking the flavour
       of the cell to its left. Every low-Vt master is at least two sites wide, the implant
       rule's minimum width (NSELECT.W.1, 108 nm, in the kit's design rule manual, section
       3.7). ``scripts/vt_runs`` counts the runs narrower than the rule in the final DEF.
     - sign-off's drc on both layouts; ``make vt-runs`` before and after the swap
     - closed: the swap stage counted 0 narrow runs before and after at both levels of build 5,
       and sign-off's drc passed on both layouts in the release run of commit 915ff56, on the
       windows that it drew.
   * - I8
     - The locked bench keeps ``ID`` 0x4C43_5804, so software cannot tell 1.3 silicon from
       1.4.
     - medium
     - Kept, with the rule stated in the interface note: the revision byte counts revisions
       of the register interface, and the die's mask revision is the chip's.
     - the bench's ``ID`` read on the RTL and the routed netlist; the interface note
     - closed: the interface note states the rule; the bench read the ``ID`` as 0x4C43_5804 on the
       main line's RTL (bench 24 of 24) and on build A's routed netlist (gatesim 24 of 24).
