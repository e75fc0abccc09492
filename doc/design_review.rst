Schedar-HJE design review
=========================

The plan was reviewed against the requirements by reviewers who had no part
in it, working concrete cases through it. Each row gives the failing case,
its severity, the fix now in the plan or the reason for none, and the test or
run that covers it. Test names are bench runs (``test=...``) unless a row
says otherwise.

Rows 44 to 48 are faults of revision 3's RTL, found at its ports and mended
in revision 4. Rows 49 and 50 are faults of the layout flow, found in
revision 4's layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - One tag bank grant per lane and cycle, with continuations taking the
       lane's grant, caps a lane at 0.67 probes a cycle at 50% load (cycle
       models gave 0.42 to 0.59), below the 0.6 required.
     - serious
     - Compare at the tag bank, continuation buffer at bank ``b + 1`` served
       first, one sub-queue per lane at each bank; queue depths and
       ``LANES`` set by the cycle model.
     - cycle model figures in the plan; ``test=workload``
       (``FIGURE probes_per_lane_cycle``, at least 0.6) and its all-miss
       figure
   * - 2
     - A beat whose probe walks two full buckets, followed by a TLAST beat
       whose four probes miss at home: the empty TLAST beat leaves in cycle
       7 and the earlier match in cycle 12, in the next packet.
     - serious
     - After a TLAST beat the ingress closes until every earlier probe has
       retired and the TLAST beat has left.
     - ``test=review`` (that exact table state), and the bench assertion on
       every packet that no match leaves after its TLAST
   * - 3
     - A home hit without a bank conflict took 11 to 13 cycles: a
       continuation took the lane's slot, duplicate matches of an older
       probe went first, and two port stages were reserved.
     - serious
     - One-cycle hash (7-cycle base), continuations off the lane slot, a
       probe's first key read ahead of older probes' later ones, at most
       one port stage.
     - the latency assertion on every probe free of conflicts, in
       ``test=latency`` and the random runs, with duplicate keys
   * - 4
     - With in-order issue and a one-entry write-back buffer, two inserts in
       a row to one bank cost a cycle, about 0.77 inserts a cycle.
     - serious
     - Four-entry write-back buffer per bank, issue from any unblocked bank,
       row index assigned at arrival.
     - ``test=build`` (``FIGURE build_inserts_per_cycle``, every insert
       checked by the scoreboard)
   * - 5
     - Two-flop reset synchronizers held the register file in reset for two
       edges after ``hresetn`` rose, so a master's first transfer completed
       with ``OKAY`` and was lost; ``s_axis_tready`` stayed high for three
       edges after ``core_rst_n`` fell.
     - serious
     - Resets released synchronously by the chip's reset controller and
       registered once at the pin, timed against the port budgets.
     - ``test=directed`` (AHB write and read in the first cycle after
       ``hresetn``, a beat in the first cycle after the post-reset clear),
       ``test=resets`` (each reset alone in mid-traffic)
   * - 6
     - With ``core_rst_n`` held low, STATUS could not say so, and a read
       would have waited for the core.
     - moderate
     - A synchronized core-in-reset level, and STATUS always answered from
       the ``hclk`` side.
     - ``test=resets`` (STATUS read with ``core_rst_n`` held low)
   * - 7
     - A core reset withdrew ``m_axis_tvalid`` in mid-transfer, which
       AXI4-Stream forbids, while the result writer was not reset.
     - moderate
     - ``core_rst_n`` is also the reset of the partitioner and the result
       writer (interface specification, section Resets).
     - ``test=resets``, which expects exactly that
   * - 8
     - The hold buffers of 1,144 macro inputs (2,300 to 5,700 instances)
       were not counted when ``LANES`` was chosen.
     - minor
     - The instance count used to set ``LANES`` carries that allowance.
     - the first clock tree run, which records the hold buffer count beside
       the instance count (``runs/``)
   * - 9
     - The kit's macro model ORs writes, so a clear that writes zero clears
       nothing in simulation.
     - minor
     - The simulations use the project's own macro models.
     - ``test=directed`` (clear a loaded table, then probe a key that was in
       it)
   * - 10
     - All four tag banks grant a probe whose bucket is full in one cycle.
       Their continuations fill the four one-place buffers, and each bank
       then waits for a place in the next one, so the engine hangs and a
       drain never ends.
     - serious
     - Continuation places reserved at issue: a continuation needs one free
       place in the next bank's buffer and a new request needs two, so the
       ring always keeps a place.
     - the cycle model's ring case (which hangs with one place for both);
       ``test=review`` (four probes with full home buckets in all four banks
       in one beat, then a control change that must complete, and each
       bank's continuation places filled with a continuation waiting behind
       them)
   * - 11
     - The master starts a transfer in the first cycle after ``hresetn``
       rises. The address-phase flip-flops are still held by the registered
       reset, so the transfer ends with ``OKAY`` and is lost.
     - serious
     - The AHB address-phase flip-flops follow the ``hresetn`` pin itself,
       and the rest of the register file its registered copy.
     - ``test=directed`` (write and read in that cycle)
   * - 12
     - The plan left open whether a build packet's TLAST sends an empty
       result packet. A result writer that pairs result packets with probe
       packets would then be off by one.
     - moderate
     - Build packets send nothing on ``m_axis``, and a build TLAST does not
       close the ingress (interface specification, section Build phase).
     - ``test=review`` (build packets with TLAST: no ``m_axis`` beat, and no
       wait)
   * - 13
     - Routing the pins of one turned tag bank left 615 violations, all on
       M4 at the pin edge: the turned edge runs along M4 inside the macro's
       obstruction and 24 nm from its supply stripes.
     - serious
     - The banks stand upright in four slices, tag bank west and its two key
       banks east of the slice, as the plan allowed when pin access failed.
     - run 002 (pin access of one bank, turned and upright); the routed
       layout's router check
   * - 14
     - Sign-off mutant 90 moves the round-robin pointer of tag bank 2's lane
       sub-queues in every cycle, and not only when a lane is granted.
     - none
     - None needed. The pointer only chooses between two lane heads that
       wait at the same tag bank, and both of those probes meet a conflict.
       The change only reorders their reads and matches. The interface
       specification leaves that order open and bounds the latency of
       probes without a conflict alone, and the workload figure stays at
       0.75.
     - ``test=workload`` (the rate), since the order is not visible as a
       fault at the ports
   * - 15
     - Sign-off mutant 107 holds the enable of tag bank 2 high, so the bank
       reads address 0 in every cycle without a read, a write-back or a
       clear.
     - minor
     - None in the RTL. A read never writes, and the compare uses the read
       word only in the cycle after a granted read, so the ports see no
       change and the mutant is equivalent there. The cost is the read
       power of one bank, which the testbench cannot observe because it
       never looks inside the design.
     - no test can see it at the ports
   * - 16
     - At the 52% outline the channels above and below the bank columns
       share 7.9 um, and with the probe stream's pins spread over all four
       slices their wires to the ingress crossed two bank walls on M6, the
       only layer across. Global route detoured 181 nets and setup after
       repair fell to -70.2 ps.
     - serious
     - The north channel takes 69% of the spare height, and the stream's
       pins stand over the middle half of the bank span, above the ingress
       (design plan, section Floorplan).
     - run 010 (trials at global route), run 012 (routed and signed off)
   * - 17
     - The layout sessions read the slow grade at both corners, so at FF
       they did not age the clock wires as sign-off's fast grade does, and
       read hold about 4 ps above sign-off (run 009: +3.6 ps against
       -2.4 ps).
     - moderate
     - The layout sessions that load the fast corner derate the late clock
       wires by 9.2%, as the fast grade does.
     - run 012 (flow +3.6 ps, sign-off +1.5 ps)
   * - 18
     - The 58 clock gates each clock 124 to 198 registers spread over up to
       250 um, so each gated subtree starts with a long trunk on M6 and M7.
       Gated registers arrive up to 50 ps after ungated ones, and the
       trunks' far ends see clock transitions up to 97 ps.
     - serious
     - The clock tree stage copies each gate for every group of its
       registers within 35 um along the strip (design plan, section
       Clocking and modes). The routed equivalence proof merges each copy
       into its gate after checking that it takes the gate's clock, enable
       and test enable through buffers and inverters alone. Skew fell to
       about 37 ps, the latest sink to about 284 ps and the worst clock
       transition to about 55 ps.
     - run 011 (trials that failed), run 014; the clock report and
       ``make gate-copies-bad``
   * - 19
     - Sign-off's electrical check holds clock pins to the 90 ps data
       limit, since its timer applies ``set_max_transition -clock_path``
       only to ideal clock pins, which it does not check.
     - moderate
     - The clock report checks every clock pin at SS and FF against 60 ps,
       and its bad case has a clock pin at 74.5 ps that it must fail.
     - ``make clock-report`` and ``make clock-report-bad``
   * - 20
     - The routers' clock layer range leaves out every clock net that
       reaches a clock pin, so the nets into clock gates, and short trunk
       nets whose guides were on M6 and M7, were routed on M2 to M5
       (790 um of trunk wire below M6 once the gates were copied).
     - moderate
     - The trunk nets are held to M6 and M7 net by net at the clock tree
       stage. What is left below M6 is pin access, under 1 um a net.
     - run 014; the clock report
   * - 21
     - A chip that times its sixteen engines flat may read hold inside a
       block worse than the block's own sign-off, which read +3.9 ps at FF
       in release 1.1. Blocks of this kit have read 4 to 6 ps worse.
     - serious
     - A flat harness of two routed engines under a small top, with the
       chip's clock reaching both clock ports through top buffers and a
       register on every port, is timed at SS and FF in both modes and
       compared with the block alone. It read the same hold inside the
       engines within 0.0001 ps, since the common clock credit takes out
       the top's spread.
     - run 019; ``make flat-harness`` in ``make signoff``
   * - 22
     - The block's Liberty models had never been compared with flat timing,
       so a wrong arc would be seen only at the chip.
     - moderate
     - The same harness is timed with the model in place of each engine,
       and every port group's setup and hold at SS and FF must lie within
       8 ps of the flat timing (6.4 ps at most in run 019). The path from
       ``hresetn`` into ``core_clk`` is compared for hold only, because its
       bound leaves out the clock latency that the model folds into the
       setup arc.
     - run 019; ``make model-check`` and ``make model-check-bad`` (one
       port's hold arc moved by 20 ps) in ``make signoff``
   * - 23
     - Sign-off read hold +3.9 ps at FF where the flow's last repair read
       +5.5 ps and the hand-off timing +6.1 ps, so the flow repaired to a
       figure that sign-off did not confirm.
     - serious
     - The layout tool's own extractor read 8% more wire capacitance than
       sign-off's with the same rules. The routed stages and the hand-off
       views extract with OpenROAD, as sign-off does, and the routed
       layout's hold repair works to 9 ps, so that sign-off reads at least
       6 ps at FF in both modes.
     - run 017; sign-off's slack check at FF
   * - 24
     - A fix after the base layers are made needs spare cells near the
       logic it touches, and the block had none.
     - moderate
     - 37 groups of 23 spare cells with their own tie cells, placed after
       global placement so that every placed cell lies within 25 um of a
       group, kept by every later stage and listed in the hand-off views.
     - run 020; ``make spares-list`` and ``make spares-list-bad``
   * - 25
     - Software and test cannot tell which revision of the engine they run
       on, and a number held in ordinary logic could not be moved by a
       change in the metal layers alone.
     - moderate
     - ``CONFIG`` bits 11:8 hold ``REVISION`` (2 in this release), each bit
       taken from one cell of its own pair of tie cells. Both cells are kept
       through synthesis and layout, and the placement's tie repair no
       longer gives the read data gates a tie cell of their own.
     - every bench run reads ``CONFIG`` (a copy of the RTL with
       ``REVISION`` 3 failed all ten runs); run 020 for the tie cells in
       the routed netlist
   * - 26
     - The hand-off views stood only in the build folder, so a rebuild that
       changed them would go unseen.
     - moderate
     - The abstract, pin list, spare list, Liberty at SS, TT and FF and the
       six standalone SDCs are committed in ``handoff/`` with a header that
       names their generator and run, and sign-off's rebuilt check compares
       a rebuild with them.
     - sign-off's rebuilt check in the release run
   * - 27
     - M8 carries no supply straps. Straps over rails cut those rails off
       (run 010), and straps between the rails carried no current and broke
       the deck's M8 spacing (run 016).
     - minor
     - A third form was tried: pieces of M8 over every fifth rail, tied to
       the M9 straps and dropping stacks of their own. They kept the M8
       spacing and cut the covered rails' drop by three quarters, but the
       deck's spacing leaves room on one rail in four at most, and the worst
       points stay on the others. None was taken, and the drop with M9
       alone is within the 3% limit.
     - runs 010, 016 and 018; sign-off's ir check
   * - 28
     - Revision 3 changes the RTL, the bench, the model and the
       specification, and a change made in place would leave make unable
       to rebuild and sign off release 1.2's database, from which the metal
       change starts.
     - serious
     - ``rtl/``, ``tb/``, ``model/``, ``doc/``, ``constraints/``, the layout
       scripts in ``flow/`` and ``signoff/schedar_hje.toml`` stay at
       release 1.2. The revision-3 changes are patches in ``eco/`` that
       ``make eco-src`` applies to a copy in ``build/eco/src``, with its own
       design list, synthesis and sign-off configuration
       (``signoff/schedar_hje_eco.toml``).
     - ``make signoff`` signs off both configurations (runs 023 and 024);
       the 1.2 database built from the working tree equals a build of
       ``2a29ff3`` byte for byte
   * - 29
     - The router moves any wire that it owns, neighbours and clock trunks
       too, so a plain incremental route would change M6 and above and
       wires that the change never touched.
     - serious
     - The changed nets are routed in a scratch session on M2 to M5, with
       every other net held as special wiring of the same shapes, and
       spliced into the patched layout; the splice refuses new wiring on
       V5 or above. Nets that only gained pins keep their wires and get a
       branch.
     - sign-off's frozen check (base layers, pins, outline, V5 to V9
       unchanged) and the layer XOR in runs 023 and 024; ``make
       eco-splice-bad``
   * - 30
     - ``hwdata[2]`` had no load in release 1.2. Tying new gates straight to
       the port leaves it without the buffer that sign-off wants at every
       switching port, and its load would not show in the timing model.
     - moderate
     - A spare ``BUFx4f`` is the port's only load; the timing models of
       revision 3 gain its setup and hold arcs.
     - sign-off's structure and electrical checks; ``make
       eco-handoff-check`` (the models must gain the arcs)
   * - 31
     - The new flip-flop joins chain 15, which grows from 129 to 130
       stages, and ASAP7's scan flip-flop has an inverted output only, so
       the chain's polarity flips. A tester program made for release 1.2
       would misread the chain.
     - moderate
     - The ECO writes its own chain report, the scan shift simulation reads
       length and polarity from the revision-3 netlist, and the integration
       notes give both.
     - ``make eco-scan-sim`` and its bad case (chain 15 given 129 stages)
   * - 32
     - ``REJECTED`` is set, cleared and reset in one register; a set and a
       clear in the same cycle would need a priority.
     - minor
     - A set needs a refused ``CTRL`` data phase and a clear an accepted
       ``ERROR`` data phase, so they can never meet; the RTL gives the set
       priority all the same, and the specification says that they never
       meet.
     - bench ``test=ahb`` and ``test=resets``; the planted faults of
       sign-off's faults check
   * - 33
     - The new set gates take terms straight from the address and size
       registers, whose outputs drive at strength 1; wired to the spare
       group nearest the register file they broke the 90 ps transition
       limit (10 pins, up to 106 ps).
     - moderate
     - Each spare gate is taken nearest the drivers of its inputs, the
       register terms in the group beside those registers, and
       ``error_second`` is taken from its existing buffer.
     - sign-off's electrical check in runs 023 and 024
   * - 34
     - Sign-off's DRC draws 76 of the block's 380 windows, so the few that
       hold the changed wires may go unchecked in a given run.
     - moderate
     - The router checked the changed nets against every held shape, and
       sign-off's DRC was run with eight further seeds, which drew 13 of
       the 23 windows with changed wiring and found no marker. The other
       10 stay unchecked by the kit's deck.
     - run 023 (the seeds and the windows that they covered)
   * - 35
     - The 1.1 GHz grade must drop into release 1.2's place in the chip, but
       the floorplan sizes the core from the synthesized area at 52% and
       spreads the stream pins over the bank span, so revision 3's extra
       cells or any duplication would move the die, the abstract and every
       north and south pin; pinning the die instead fails the floorplan
       check's 52% target.
     - serious
     - The grade's floorplan reads the die from release 1.2's abstract and
       every pin's edge, layer and position from its pin list; the grade's
       floorplan check holds the die to the abstract and the pins to the
       list, and reports the utilization instead of holding it.
     - sign-off's frozen check of the grade (ports, pins, pin order and
       outline against release 1.2's final DEF); ``make
       grade-1g1-check-floorplan`` and ``check-floorplan-outline-bad``;
       ``grade-views-check`` (abstract and pin list equal to release 1.2's
       but for the header) and its bad case
   * - 36
     - The grade's plan aimed at paths that may not limit: release 1.2's
       model gives a minimum period of 946.2 ps, set by the 32-bit counters
       of the register file, with the stream port cone next and the SRAM
       read cycles well inside.
     - serious
     - Revision 3's netlist is synthesized at 909 ps and placed first, and
       its setup paths are grouped (``make path-groups``); a group is fixed
       at its cause only where it fails. Synthesis at 909 ps built the
       counters' carry for the period: 2.1 ps short before placement's
       repair and +54.9 ps after the tree, so the counters keep their RTL.
     - run 025 (the path list by group at placement and after the tree);
       setup at SS in sign-off of the grade
   * - 37
     - An SRAM's clock edge ends its address cycle and starts its read
       cycle, so a skew given to help one side is taken from the other.
     - moderate
     - No SRAM is skewed on purpose. The clock report lists each SRAM's
       clock against the registers' mean arrival with the setup slack of
       both its sides, and fails an SRAM with either side negative.
     - the clock report's SRAM table and ``make clock-report-bad`` (an SRAM
       whose read side misses); setup at SS in sign-off
   * - 38
     - Putting ``m_axis_tready`` behind a register, or the egress further
       from its pins, would delay the key reads and fail the locked bench's
       7-or-8-cycle and second-match checks.
     - serious
     - ``m_axis_tready`` stays in front of the registers as in revision 3;
       placement's repair buffers its fan-out, and the egress settles at the
       south pins without a setting of its own (mean height 9.5 um in a
       94.5 um die, run 025).
     - the locked bench in sign-off of the grade; setup at SS on the port
       paths (the port group in run 025)
   * - 39
     - An RTL change for speed (one-hot selects, decode, duplicated
       registers) brings branches and mutant draws that the locked bench
       cannot be given tests for.
     - moderate
     - Synthesis at 909 ps and placement's own restructuring come first; an
       RTL change would be a patch in ``grades/1g1/`` after revision 3's,
       proved equivalent to revision 3. None was needed: the grade's RTL is
       revision 3's.
     - CI's grade function step, which compares the grade's RTL with
       revision 3's and runs design, bench, coverage and mutants where they
       differ; sign-off's coverage and mutant checks of the grade
   * - 40
     - The derivative's plan counted twelve macro columns of 16.72 um in four
       slices of 57 um. That leaves under 7 um of gap in a slice, below the
       14 um under which a gap is blocked, so every gap would be blocked
       whole and no slice logic or hold buffer could sit in the bank band.
     - serious
     - Eight columns, four tag banks and four stacks of two key banks
       (133.8 um in all), leave a 23.58 um channel in each 57.024 um slice,
       12.8 um of it at full density after both 5.4 um bands (design plan,
       section The 2:1 derivative).
     - ``make GRADE=2to1 check-floorplan`` (outline held at 2:1 within one
       site and one row, utilization, macro places); run 028's placement
       picture
   * - 41
     - The floorplan script widened any core narrower than four 84 um slices
       and the west column (366 um). The derivative's 2:1 core would have
       become about 366 um by 130 um at 37%, a die of about 48,800 um2
       against the 35,100 um2 limit, and the run would have gone on.
     - serious
     - The slice width, the north channel's height and the aspect ratio are
       settings of a configuration. With the ratio held, a core that cannot
       hold the four slices and the west column stops the floorplan with an
       error. The defaults leave the floorplans of the strip and the 1.1 GHz
       grade as they were.
     - ``make grade-2to1-check-floorplan-aspect-bad`` (a west column one
       slice wider must stop the floorplan instead of widening the core, and
       a die 12 sites wider must fail the check); the released layouts'
       hashes in the release run
   * - 42
     - Requirement 6 asks for a 4:1 strip, which a 2:1 outline cannot meet
       as written.
     - moderate
     - Requirement 6 holds for the strip and the 1.1 GHz grade in its
       outline, which are built and signed off from the same tree. The 2:1
       outline is the derivative's own product requirement, set by the
       design plan's section The 2:1 derivative and the derivative's locked
       limits.
     - the release run, which signs off the strip, the grade and the
       derivative; the design plan, section The 2:1 derivative
   * - 43
     - The plan ran the M9 straps east to west across the block and counted
       M6 among the layers that cross the bank columns. In the kit M9 runs
       north-south and M6 east-west.
     - moderate
     - The straps run north-south, about 130 um long, 27 a net at the 9.6 um
       pitch against 38 or 39 in the strip, and only M5 and M7 cross the
       columns. Sign-off feeds the M9 straps as ideal sources, so the drop
       along them falls to the chip's grid, and the integration notes give
       their count, length and pitch.
     - sign-off's grid and ir checks; the integration notes, section Power
   * - 44
     - A control change written during a core reset, or during the clear
       after it, let one beat in under the old phase at the clear's end: the
       four tuples of a probe beat were stored as build rows.
     - serious
     - A clear that ends with a change already taken goes to the drain, so
       the ingress stays shut until the change is applied (revision 4).
     - ``test=core_reset`` (case change); sign-off's faults check
       (``change_opens_ingress``)
   * - 45
     - With ``LANES = 2`` the second half of a beat entered the lanes only
       as a whole, so a probe of an idle tag bank waited for a beat-mate's
       full sub-queue and matched 11 to 19 cycles after acceptance, against
       requirement 3's 10.
     - serious
     - Each second-half tuple enters its own sub-queue when that sub-queue
       has a place; build tuples keep position order (revision 4).
     - ``test=stalls`` (case idle_bank); sign-off's faults check
       (``second_half_together``)
   * - 46
     - A core reset cleared the control acknowledge just after the core took
       a change. The ``hclk`` side then ended the change in some phases while
       the core took it again after the reset and entered the probe phase
       unasked.
     - serious
     - The acknowledge has no core reset and stays up until the request is
       seen low, so the handshake ends the same way on both sides
       (revision 4).
     - ``test=core_reset`` (case take, no wire delay); ``make crossing-sim``
       (0 to 400 ps on the crossing wires, 100 ``hclk`` phases each); both
       in sign-off's faults check (``ack_cleared_by_core_reset``)
   * - 47
     - Error events gathered for the next status snapshot were cleared by a
       core reset, so ``KEEP`` was lost for a malformed tuple accepted up to
       18 cycles before one.
     - minor
     - The gathered events survive a core reset alone; the start of a
       register reset and both resets together clear them (revision 4).
     - ``test=core_reset`` (case error); sign-off's faults check
       (``events_cleared_by_core_reset``)
   * - 48
     - With ``LANES = 2`` ``PROBE_COUNT`` counted tuples as they entered the
       lanes, so reads during a long stall came 1 or 2 short.
     - minor
     - Probe tuples are counted in the cycle after their beat is accepted
       (revision 4).
     - ``test=stalls`` (case count); sign-off's faults check
       (``probes_counted_at_lanes``)
   * - 49
     - The placer put each port's buffer near its loads and repair put
       buffers ahead of some, up to 49 um from the pin. Revision 4's strip
       then gave 112 of the 384 ``s_axis_tdata`` pins over 3 fF in its
       timing model, the harness drove them far past the model's tables, and
       the model read that group's setup 11.9 ps below flat timing, against
       the 8 ps of the integration notes.
     - moderate
     - Every port's buffer, the scan ports' included, is fixed in the free
       site nearest its pin before global placement and kept through every
       repair.
     - ``make model-check`` in all three configurations; the placement
       summary's count of fixed port buffers and their farthest distance
   * - 50
     - The routed layout's clock split put its new buffer at the middle of
       the far pins. On a trunk net with one far pin, the wire ahead of the
       buffer stayed whole, and the buffer's input read 67.6 ps at SS
       against the 60 ps limit.
     - moderate
     - The new buffer goes midway between the net's driver and the middle of
       the far pins.
     - the clock report's clock pin check at SS and FF (``make
       clock-report``) in all three configurations
   * - 51
     - The clock tree stage groups each gate's registers along the strip
       alone. On one placement of the 2:1 derivative, 17.1% of the gated
       registers lay more than 30 um across the strip from the middle of
       their group, in clumps of a few down the slice channels; the tree
       gave each clump its own leaf, 815 buffers in all against 469 to 485
       on other placements, and 66.8 um of trunk wire below M6 against
       46.2 um before.
     - moderate
     - The placement stage measures that share, and above 10% places again
       with each gate's output net weighted 16 times; a placement that
       still passes 10% stops the stage.
     - the trunk item of the clock report (``make clock-report``) in the
       derivative; the share in each placement summary

The review of the derivative's plan also noted, as a minor point, that the
key return does not get shorter at 2:1 unless the compare sits next to the
return mux. The key return group (cycle 5) kept +88.4 ps routed in run 028,
so the compare stayed in its slice.
