Browallia-TIC design review
===========================

The architecture plan was reviewed before design work by reviewers who had only
the requirements and the plan, and a second review of the plan brought three
more cases (S1 to S3). Each finding below was worked as a concrete case. The
table gives the fix that the specification carries and the test or run that
covers it. Rows P1 to P5 are faults that we found ourselves while writing the
specification, in the same way. Rows E1 to E4 come from the review of ECO 1
(release 1.2), which had the requirements, the plan with its ECO section and
the released specification and interface note.

.. list-table::
   :header-rows: 1
   :widths: 4 18 8 30 25 15

   * - #
     - finding
     - severity
     - failing case
     - fix, or reason for none
     - test or run that covers it
   * - R1
     - Coefficient common mode drifts
     - serious
     - Eight signs from the eight-lane mean need not add to zero, so the mean
       coefficient random-walks and, with a quiet input, all lanes step alike
       to the rail.
     - Three-valued sign with a dead zone, and re-centring of each set after
       every round to the nominal mean within one LSB.
     - Model study over 10^5 blocks (matched, noisy and zero input); bench run
       ``cal`` checks the mean after every round.
   * - R2
     - Estimate sums wrap
     - serious
     - A full-scale tone near Nyquist fills a 32-bit sum of squares within tens
       of cycles.
     - Squares are summed at full width (42 and 46 bits) in a split
       accumulator, and the block mean is reported.
     - Bench run ``nyquist`` (K = 16, full scale, held estimates against the
       model).
   * - R3
     - Mode select sat in the register port's reset domain
     - serious
     - ``cfg_rst_n`` alone switched the muxes under traffic, and ``rst_n``
       alone left the select unknown.
     - Register file and mode live in the core domain under ``rst_n``;
       ``cfg_rst_n`` resets only the port; a core reset requests ``clk_a``
       through the muxes' own switch.
     - Bench run ``resets``; four-state simulation after ``rst_n``.
   * - R4
     - Switch sequence could not run
     - serious
     - Lanes stopped their clocks while the top still sent valid words, and a
       lane restarting first was sampled out of phase.
     - Sequencer: hold inputs, drain, switch, wait for the slowest mux, load,
       hold for software's confirmation.
     - Bench run ``switch``; mode-switch netlist simulation of the nine mux
       outputs.
   * - R5
     - Top paired ``clk_a`` launches with ``clk_b`` captures in the lanes
     - serious
     - With both clocks on the lane views, spine paths were checked across a
       250 ps window.
     - Case analysis 0 on the lane pins of each mode's unused clocks; no clock
       groups.
     - Top timing in ``func_a`` and ``func_b``, paths through
       ``u_lane0/smp_data[0]``; flat timing.
   * - R6
     - Shift mode left registers unclocked
     - moderate
     - With only ``scan_clk`` defined the mux flops had no clock, and the lane
       views had no ``scan_clk`` arcs.
     - ``clk_a`` and ``clk_b`` are defined in every mode; the lane views carry
       ``scan_clk`` arcs.
     - ``shift`` timing at both levels; scan shift simulation.
   * - R7
     - Lane outline too small for 52%
     - serious
     - 24,000 cells with a fifth scan flops need about 4,420 um2 after scan, 68%
       of the first outline.
     - Lane core sized as cell area after scan x 1.08 / 0.52.
     - Floorplan check in CI (lane utilization).
   * - S1
     - A reset during a clock switch opens both gates
     - serious
     - Select to B at 0.5 ns, ``rst_n`` at 3.5 ns: side A sees side B's second
       flop still low and turns on while side B's first flop is already set,
       and a 75 ps low pulse follows.
     - Each side of the mux is blocked by both flops of the other side, so a
       side that has begun to turn on always finishes first; 100 ns of reset
       covers two switches.
     - Mux unit test of this case; bench run ``resets`` in mode B; mode-switch
       netlist simulation.
   * - S2
     - Cutting squares to 16 bits blinds the skew estimate
     - serious
     - A -12 dBFS 160 MHz tone gives squares below 2^16, so every lane reads 0.
     - Full-width sums in a split accumulator (the fix of R2); the block mean
       keeps every bit above 2^-K.
     - Small-signal case with expected estimates in bench run ``cases``.
   * - S3
     - A core reset in mode B marks wrongly clocked words valid
     - serious
     - After ``rst_n`` the block runs ``clk_a`` while the converter still sends
       at 800 MHz, and words leave as valid.
     - After every reset and switch the block holds in ``HOLD`` until software
       confirms the converter's rate.
     - Bench runs ``resets`` and ``switch``.
   * - P1
     - A window that shifts only on valid words has no fixed latency
     - serious
     - With a gap in ``adc_valid`` a word's output waits for two later words.
     - The pipeline runs every cycle and an invalid word enters as zeros.
     - Bench latency figure in every streaming run.
   * - P2
     - The zeroed output register cannot feed lane 0's neighbour
     - moderate
     - Lane 0 would see zeros after an invalid word where the model takes lane
       7's sample.
     - A separate register of lane 7's output, loaded every cycle.
     - Cases with gaps and expected estimates.
   * - P3
     - A change of ``BLOCK`` mid-block scales one block wrongly
     - minor
     - The marker leaves with the old K while the lanes divide with the new.
     - The top passes K to the lanes 24 cycles after each marker.
     - Bench run ``regs``.
   * - P4
     - Coefficient stores power up random
     - serious
     - The first switch loads random coefficients into every lane.
     - ``INIT`` writes nominal entries into both stores after every reset.
     - Bench runs ``regs`` and ``switch``.
   * - P5
     - A short core reset can repeat a register write
     - moderate
     - The port misses a short reset and the core takes the same request again.
     - ``rst_n`` lasts at least 100 ns, five ``cfg_clk`` cycles, so the port
       always sees it and refuses the access.
     - Bench run ``resets`` at the minimum length.

Rows C1 to C3 come from the review of the signed-off layout (the closure
work after sign-off 03).

.. list-table::
   :header-rows: 1
   :widths: 4 18 8 30 25 15

   * - #
     - finding
     - severity
     - failing case
     - fix, or reason for none
     - test or run
   * - C1
     - The mode-switch pulse widths came from a zero-delay simulation
     - serious
     - The 450 ps bound is on real pulses, and the gate and join cells of
       the clock mux rise and fall at different speeds.
     - The check simulates the routed netlists of both levels from SDF at the
       slow and the fast corner. The narrowest pulse is the steady low phase
       of ``clk_a`` behind the join, 450.6 ps at the slow corner in sign-off
       05 (454.4 ps in sign-off 04), so the margin is 0.6 ps.
     - Mode-switch check, and its tests on a missing SDF cell and a late join
       edge.
   * - C2
     - Skew and insertion were measured in mode A only
     - moderate
     - Mode B reaches every flop through the other side of each mux.
     - Flat timing gives both modes at both corners. The worst insertion is at
       the mux flops themselves (479.6 ps in A, 518.2 ps in B, sign-off 05).
     - Flat-timing check and its tests.
   * - C3
     - Scan links between the port's and the core's trees need hold cells
     - moderate
     - Location-ordered chains step between the register port's tree
       (about 180 ps) and the core tree (about 450 ps), and each such link is
       a cfg_clk to core crossing in the functional modes that takes about 25
       hold cells (about 700 in all).
     - Fixed. Each chain's flops are grouped by clock source, so a chain
       crosses once. The scan enable, whose timing-driven tree then failed
       sign-off's slew limit on one net, gets a tree built by location. Hold
       cells went from 2,156 to 1,265 and logic cells from 19,744 to 18,780.
     - Run records top 07 and top 08.

Rows C4 and C5 come from the review of release 1.0, and rows F1 and F2 are
the plan review's findings on the revised floorplan.

.. list-table::
   :header-rows: 1
   :widths: 4 18 8 30 25 15

   * - #
     - finding
     - severity
     - failing case
     - fix, or reason for none
     - test or run
   * - C4
     - Only the gaps between lanes were held to 12 um
     - serious
     - Every gap between two hard blocks is a channel. Release 1.0 had the
       lane column 34.56 um from the capture SRAMs, the stores 34.77 um
       apart, the capture stacks 26.16 um apart at the output pins, lane 0
       22.68 um from the stores and store B 42.41 um from cap0, with most of
       the spines empty, and the floorplan check measured the lanes alone.
     - One column of capture SRAMs 11.9 um from the lanes, outputs on M6
       over them, the stores 9.7 um above lane 0 and 10.6 um apart. Every
       channel is 2.4 to 11.9 um and the die went from 59,039 to 50,438 um2.
       The floorplan check measures each facing pair by name and requires
       the named pairs to face.
     - Floorplan check (fails on release 1.0's placement), its tests, run
       record top 09 and sign-off 06.
   * - C5
     - The mode switch had 0.6 ps of margin at SS
     - serious
     - The narrowest pulse was 450.6 ps, the low phase of ``clk_a`` at lane
       5. The tree builder had upsized each join to OR3x4 (+32.2 ps of
       distortion) and eight buffer levels to each lane added 11 to 13 ps.
     - The mux cells are held at the RTL's, and the feeds from the ports to
       the nine muxes are rebuilt from inverters. The narrowest phase by
       timing rose to 480.7 ps at SS and 491.7 ps at FF, and the timed
       mode-switch check's to 476.1 ps and 492.5 ps (sign-off 06).
     - ``make duty-cycle``, timed mode-switch check, run records top 10 and
       sign-off 06.
   * - F1
     - The north band was too small for the calibration engine and register
       file
     - serious
     - With the stores at the north edge and the top capture SRAM in the
       band's east end, about 1,500 um2 of rows remained for about 1,200 um2
       of cells, over 80% full beside the stores.
     - The stores stand above lane 0 and the band's height comes from the
       measured area of the two units with scan flops (1,474 um2) at 40%,
       plus the rows of the stores and cap0: 47.52 um.
     - Global route of the new floorplan (run record top 09: the demand fits
       the tracks, north band horizontal use 45.0% mean), calibration
       paths in sign-off slack.
   * - F2
     - A short clock feed breaks the top-to-lane skew, and the duty-cycle
       budget had no split
     - serious
     - A feed of a few sharp stages puts the lanes' flops far ahead of the
       top's, and the mux alone spends about 15 ps of distortion.
     - The feeds take the delay that the tree builder's balance against the
       core tree gives them and are built from inverters for duty cycle. The
       split at SS is about 19 ps in the mux (its join) and -3.9 to +0.4 ps
       in the feed (sign-off 06).
     - Duty-cycle table by stage at SS and FF (run record top 10), flat
       timing's skew and insertion in both modes, timed mode-switch check at
       both corners (sign-off 06).
   * - E1
     - The claimed benefit for the coefficient stores could not be seen, and
       a planned read-back test could not pass
     - serious
     - Test mode is entered only inside a reset and ``INIT`` writes both
       stores after every core reset, so stores read after a shift hold
       nominal entries on release 1.1 too. A capture taken in functional use
       is lost at the ``test_mode`` change before any shift.
     - The benefit is stated as a scan dump that restores its state and
       resumes exactly with every SRAM intact, and as SRAM power left out of
       shift. The test is that dump on the final netlist in test mode,
       against the same run without it.
     - Scan dump check (``make check-scan-dump``): the corrected samples, the
       1,024 capture words, the stores and the coefficients equal on the
       ECO's final netlist, and the stores and capture buffer differ on
       release 1.1's (``check-scan-dump-release11``); run record sign-off 07.
   * - E2
     - The first edge after a shift uses the shifted-in enables, even during
       a reset
     - serious
     - After a chain test or a pattern, ``scan_en`` falls with ``rst_n`` low.
       At the next ``scan_clk`` edge each chip enable is the pattern's bit
       AND NOT 0, while the synchronous resets clear the enable flops only
       at that same edge, so each SRAM can take one random write.
     - The interface note says that the contents survive a shift only if its
       last load has every enable low, as a restored dump does, and that
       ``INIT`` and a ``test_mode`` change still rewrite or lose the stores
       and the capture buffer.
     - Interface note, Test mode; the scan dump check loads the state that it
       shifted out.
   * - E3
     - The ECO stage as first planned could not meet its own frozen targets
     - serious
     - A routed, filled database has no free sites, and timing repair over
       the whole design resizes start cells whose legalization moves
       neighbours, in an 11.9 um channel already over its derated capacity.
     - Start cells are held and never resized. Fill is removed only under
       the new cells and the rows are filled again. Sizing is limited to the
       new cells, and none was needed: every enable path met timing with
       ``AND2x2`` and ``INVx1``.
     - Sign-off's frozen check (placement, clock tree, pins, pin order,
       outline): 12 cells added, none removed, resized or moved; the goal
       holds the cells added to 12 (run record sign-off 07).
   * - E4
     - Neither edge of ``scan_en`` at the six gates was timed
     - serious
     - ``scan_en`` is held at 0 in ``func_a`` and ``func_b`` and at 1 in
       ``shift``, so its settle time is measured nowhere. Falling at 0 ps
       after the last shift edge, it could reach a chip enable before that
       edge's hold time at the SRAM has passed.
     - The ECO's shift constraints hold the shift enable tree's leaf outputs
       at 1 and time ``scan_en`` as an input on ``scan_clk`` with the scan
       ports' budget of 0 to 2,000 ps, through the trunk to the six gates.
     - Sign-off slack in ``shift`` at SS and FF: setup +6,454 ps and hold
       +26.0 ps at the worst gate, both edges (run record sign-off 07).

Rows B1 to B8 come from the review of release 1.3, which rebuilds both
levels from the RTL with ECO 1 in it and adds spare cells. The review had
the requirements, the whole plan, the earlier findings and the released
project, and worked by reading. It found the frozen interface against a cut
of release 1.2's final DEF, the metal-only trial, the chains stitched before
the spares go in, and the group counts and areas sound. Sign-off 08 is the
release build that covers the rows below.

.. list-table::
   :header-rows: 1
   :widths: 4 18 8 30 25 15

   * - #
     - finding
     - severity
     - failing case
     - fix, or reason for none
     - test or run that covers it
   * - B1
     - ECO 1's timing of ``scan_en`` would vanish with sign-off still passing
     - serious
     - In a rebuild the tree builder gives every reader of ``scan_en`` a
       leaf buffer, so the RTL's gates (or the decode that synthesis merges
       them into) hang on leaves. With the constant 1 on the leaf outputs
       every chip enable is 0 in ``shift``, no path from ``scan_en`` reaches
       an SRAM, and the slack check has nothing to report.
     - The constant sits on the shift sinks (the ``SE`` pins of scan flops
       and clock gates, and the lanes' ``scan_en`` pins). A project check
       fails unless each of the six chip enables has a timed path from
       ``scan_en`` in ``shift`` at both corners.
     - ``make check-scan-en`` on the release build, and ``make
       check-scan-en-leaves``, in which the check must fail with the
       constant on the leaves; ``scan_en`` setup and hold figures in the run
       record of sign-off 08.
   * - B2
     - The top could not be built with ECO 1's shift constraints
     - serious
     - The placement stages and the early sign-off read every mode's
       constraints before the tree exists, so ``scan_en_leaf*/Y`` matches
       nothing. The flow's own guard stops the placement stage, and the
       early run's constraint check fails in CI.
     - The shift sinks are found as the pins on ``scan_en``'s fan-out that
       are an ``SE`` pin or a lane's ``scan_en``, a query that matches from
       synthesis on.
     - ``make`` through placement and the early sign-off in CI (``make
       ci``).
   * - B3
     - The SRAM models would not compile outside the bench
     - serious
     - ECO 1's models read a package that only the bench declares. The scan
       shift, scan dump, mode-switch and four-state checks and the checks'
       own tests compile the models without the bench and stop at an
       unknown package.
     - Each of those simulations compiles a one-package file of its own
       ahead of the models and drives its ``scan_en`` from its stimulus, so
       its shifts are also checked for SRAM accesses.
     - Every project check and CI on the release build (sign-off 08).
   * - B4
     - Tied spare flops would fail the project's own scan and flat-timing
       checks
     - serious
     - The scan check counts every scan flop and finds 6 in a lane and 24 in
       the top on no chain, with a tied scan enable. Flat timing finds 72
       flops with no clock in each mode.
     - Both checks read the spare lists, exclude and count exactly the
       listed spare flops, and still fail on any other flop that is off a
       chain or unclocked. The specification's scan section names the spares
       as the one exception to its rule.
     - Tests of the floorplan check's chain item and of flat timing with a
       spare flop missing from the list (``tests/test_checks.py``), which
       must fail; both checks on the release build (sign-off 08).
   * - B5
     - dont_touch does not hold a place
     - minor
     - Groups put into an unlegalized global placement are moved by every
       later legalization pass, and the spare check would fail them as
       moved.
     - The stage ``3_spares`` inserts the groups on free legal sites after
       the placement stage's legalization and places them firm. Movement is
       judged against the spare list that the stage writes.
     - ``make check-spares`` on the release build (sign-off 08).
   * - B6
     - A used spare flop would break the scan dump
     - minor
     - A used ``SDFHx1`` keeps its scan enable and scan input tied low. On a
       core clock leaf it runs on ``scan_clk`` in test mode and loads
       functional data at every shift edge, so a dump no longer resumes.
     - A fix takes the flop's scan enable from the nearest ``scan_en`` leaf
       and its scan input from its own state through a spare inverter. The
       spare check accepts a used spare only from the committed lists of
       used spares.
     - Integration notes, ECO resources; the spare check's lists of used
       spares.
   * - B7
     - The six drop-gate faults patched the ECO's copy
     - minor
     - The fault patches named files under the ECO's build copy, which a
       rebuild from the RTL does not make, so sign-off's fault check could
       not apply them.
     - The faults point at ``rtl/`` and stay in the top's sign-off.
     - Sign-off's fault check on ``tic_top`` (sign-off 08), in which
       ``shift_access`` must catch each drop-gate fault.
   * - B8
     - The top's outline would be sized again from the netlist
     - minor
     - The floorplan sized the north band from the synthesized area of the
       calibration engine and register port on a 2.16 um grid. About 32 um2
       less or 79 um2 more would move the band, the die and every pin, and
       ECO 1's RTL changes the calibration engine.
     - The floorplan takes release 1.2's die (132.30 x 381.24 um), core and
       north band (47.52 um) as fixed figures.
     - The ``[frozen]`` pins, pin order and outline in both levels' sign-off
       (sign-off 08), against release 1.2's final DEF (release 1.1's for the
       lane), committed compressed, since the command refused a cut without
       cells.

Rows C1 to C7 below come from the review of ECO 2 for release 1.4, and are
numbered as in that review, so they are not the closure rows C1 to C5 above.
The review had the requirements, the whole plan with its section on release
1.4, and release 1.3's register file, calibration engine, capture unit and
top, and worked by reading. Sign-off 09 is the release build that covers
the rows below.

.. list-table::
   :header-rows: 1
   :widths: 4 18 8 30 25 15

   * - #
     - finding
     - severity
     - failing case
     - fix, or reason for none
     - test or run that covers it
   * - C1
     - Reading ``STATE[4]`` before a start does not keep coefficient writes
       out of a capture
     - serious
     - A start takes about six ``cfg_clk`` cycles to reach the capture unit,
       so a round granted in that gap is not held (``busy`` is still 0) and
       its lane writes land in the first captured words.
     - The capture procedure: start, wait until ``STATE[4]`` reads 0, start
       again. ``busy`` stays high across the restart. No ``LOAD`` or store,
       ``COEF`` or ``EST`` access between the starts.
     - Bench run ``cal_hold``, with the first start in each of 64 cycles
       after a block marker at K = 6 (one whole round period); sign-off 09's
       bench on the ECO's RTL and netlists.
   * - C2
     - The new bit on a free-running or wrongly gated clock, with a wrong
       strobe
     - serious
     - On a leaf of another gated clock a write of ``CTRL`` = 0x4 gives no
       edge. On a free-running leaf with the decode as strobe, a read of
       ``CTRL`` loads bit 2 of the read's write data.
     - The spare flop takes the ``CTRL`` flops' own clock net and their data
       input for bit 2 (reset, decode, ``cmd_wdata[2]``, own value).
     - Bench run ``cal_hold`` (reads of ``CTRL`` carry the opposite bit on
       ``cfg_wdata``); ``equiv`` and ``rtl`` of ``tic_top_eco2`` (sign-off
       09).
   * - C3
     - The new bit has no reset
     - serious
     - ``SDFHx1`` has no reset pin. After ``rst_n`` pulses ``cal_hold``
       would stay 1, and from power-up it would be random.
     - The reset gates the flop's data input (a NAND2 and an inverter, so
       that the flop stores the bit itself and its ``QN`` is inverted once
       to give ``cal_hold``). The plan's NAND2 alone would store the
       inverse, which the sign-off command's equivalence does not pair with
       the RTL's register.
     - Bench run ``cal_hold`` (a core reset in the middle of a capture);
       ``equiv`` (sign-off 09).
   * - C4
     - Tapping the capture busy flop could load the SRAM write path
     - serious
     - A band gate tied to ``busy`` 200 um away in the east channel would
       add about 40 fF to an x1 output.
     - ``busy`` is taken from its net where it already reaches the band's
       read mux. In release 1.3's placement the busy flop itself lies in
       the north band (61.7, 374.8 um), so the east group's ``BUFx4`` is not
       needed.
     - New paths' and capture paths' slack at SS and FF in the run record
       of sign-off 09; ``tic_top_eco2`` sign-off.
   * - C5
     - A round that is due does not show in ``STATE[4]``
     - minor
     - A round granted while the engine serves a ``LOAD`` or a store access
       is due, not under way, reads 0 and still starts inside the capture.
     - The interface note says so, and the procedure makes no such access
       between the starts.
     - Interface note, "Calibration held during a capture". The bench does
       not make such an access between the starts, so this case is not
       simulated.
   * - C6
     - Raw captures lose rounds too
     - minor
     - With ``cap_raw`` 1 a round cannot disturb the capture, but
       ``cal_hold`` drops it all the same.
     - The interface note says so.
     - Interface note; the second half of the ``cal_hold`` run's sweep uses
       raw captures.
   * - C7
     - The ``ID`` change may need a masking gate
     - minor
     - Synthesis shares the address terms of the read mux, so bit 0 of
       ``ID`` cannot be cut out.
     - The change is made at the read data register's inputs: bit 0 ANDed
       with NOT (an ``ID`` read) in an AO22, bit 1 ORed with it by an
       inverter and a NAND2, the select by a NAND2, four spares of one
       group, counted among the 14 used.
     - ``equiv`` of ``tic_top_eco2``; the bench's ``regs`` and ``cal_hold``
       runs read ``ID`` (sign-off 09).

Rows G1 to G7 come from the review of the fast speed grade for release 1.5,
which signs off one layout at the standard grade and at the fast grade
(``clk_a`` 952 ps, ``clk_b`` 1,190 ps). The review had the requirements and
the whole plan with its section on release 1.5, read release 1.4's
constraints, checks, configurations and run records and the kit's Liberty
tables of the join cells where they settle a point, and worked by reading.
It found one serious and six minor faults. It found sound the port delays
kept in ps, the lane's timing views independent of the period, skew,
insertion and IR drop within their limits with room for the fast grade's
power, the 300 ps bound inside the mux under a 476 ps phase, and the 100 ns
reset covering two switches. Sign-off 10 is the release build that covers
the rows below.

.. list-table::
   :header-rows: 1
   :widths: 4 18 8 30 25 15

   * - #
     - finding
     - severity
     - failing case
     - fix, or reason for none
     - test or run that covers it
   * - G1
     - The fast grade's sign-off fails its power check, and the fast top
       may count the lanes at the standard grade's power
     - serious
     - The sign-off command runs every bench run, the power workload
       included, at the period of the design description's first clock.
       With one description for both grades the workload runs at 1,000 ps
       while ``func_a`` is signed off at 952 ps, so the power check fails at
       both fast levels and the IR drop is taken at about 5% too little
       power. The top takes each lane's power from the newest lane report
       on the same GDS, which may be the standard grade's.
     - Each grade has its own design descriptions with its periods, the
       fast ones generated from the standard ones. The fast top's
       ``tic_lane`` macro names the fast lane's sign-off report.
     - SIGNOFF PASS of ``tic_lane_1050`` and ``tic_top_1050`` in sign-off
       10, with the power and levels checks; the fast top's lane power
       figure in the run record.
   * - G2
     - Periods worked out from the frequencies fail the locked limits
     - minor
     - 1/1,050 MHz is 952.381 ps, over the 0.952 ns limit, and 1/840 MHz is
       1,190.476 ps, over 1.190 ns, so the period check fails in every mode
       at both fast levels.
     - The grade is given by its periods, 952 and 1,190 ps, in one table
       that every SDC reads, and the budgets use the 476.0 ps half period.
     - ``sdc`` check of ``tic_lane_1050`` and ``tic_top_1050`` (sign-off
       10).
   * - G3
     - Bounds written as one ``clk_a`` cycle stay at 1,000 ps
     - minor
     - The select into side B of each mux, the mux status into the
       sequencer, the resets and the register port's held words were
       bounded by 1,000 ps with reasons that say one cycle. At 952 ps that
       is 1.05 cycles, and the specification's 2.25 ns spread of the nine
       muxes' switch no longer holds. Nothing fails on the numbers, but the
       reasons are untrue.
     - Every such bound is the grade's ``clk_a`` period. The reasons and
       the spread (2.25 ns at the standard grade, 2.142 ns at the fast
       grade) are restated for both grades.
     - ``exceptions`` and ``constrained`` checks of all four configurations
       (sign-off 10); the specification's sections Clocks and Bounds of one
       clk_a cycle.
   * - G4
     - The join's saving was taken at the wrong load
     - minor
     - The LVT join's figure came from a heavier load and a sharper slew
       than the join sees in place. In place (2.5 to 2.7 fF, 10 to 20 ps of
       input slew, SS) its fall is slower than its rise by 19 to 20 ps
       (RVT), 13.3 to 13.6 ps (LVT) and 10.4 to 11.3 ps (SLVT), which
       leaves the LVT join little room under the fast grade's 460 ps goal.
       The RTL instantiates the RVT join and the flow holds it.
     - The in-place figures are used. The swap of the held join to another
       threshold voltage, LVT first and SLVT as the fallback, is a named
       step of the layout flow, stated in the specification's Clocks
       section.
     - Timed mode-switch check at SS and FF at both grades; duty-cycle
       report by stage at both grades (sign-off 10).
   * - G5
     - Upsizing would push the lane further past 52%
     - minor
     - The lane's outline is frozen, and its utilization after the tree and
       repair already passes the 52% that it is planned at, so any net
       upsizing for the fast grade raises it further.
     - Time is found first by threshold-voltage swaps, which keep the
       footprint, and by placement. Utilization is reported after repair as
       well as after placement.
     - Floorplan check; the utilization after placement and after repair in
       the run record of sign-off 10.
   * - G6
     - The clock-dependent checks and the hand-off keep fixed periods
     - minor
     - The mode-switch bench fixed 1.0 and 1.25 ns, the duty-cycle
       constraints 1,000 and 1,250 ps, and the constraints export wrote one
       set, so a fast-grade mode-switch run would measure the standard
       grade's phases.
     - The checks take the grade's periods from the table that the SDCs
       read, run at both grades, and fail when their periods differ from
       the SDC's. The hand-off carries both grades' SDCs.
     - Flat timing, the timed mode-switch check, the timing of ``scan_en``
       and the duty-cycle report at both grades (sign-off 10); their tests
       that fail on periods that differ from the SDC's; the hand-off
       manifest.
   * - G7
     - The lock must follow the plan
     - minor
     - The locked RTL and bench were release 1.3's (``ID`` 0x71C0_0001, no
       ``cal_hold``), so with ECO 2 folded in the lock check fails.
     - The lock holds release 1.4's RTL and bench and the fast grade's
       limits, and ECO 2's configuration's limits leave it.
     - ``lock`` check of ``tic_lane``, ``tic_top``, ``tic_lane_1050`` and
       ``tic_top_1050`` (sign-off 10).

Rows W1 to W4 come from the review of the derivative with wide capture
memories for release 1.6, two products built from one checkout. The review
had the requirements and the whole plan with its section on release 1.6,
read release 1.5's capture unit, register file, bench, configurations,
constraints, floorplan check and run record and the kit's abstracts of the
three SRAMs, and worked by reading. It timed nothing but a constraint lookup
on the SRAM Liberty in a scratch session. It found two serious and two minor
faults. It found sound the wide SRAM's timing and clock power, equal to the
256x128's in the abstract, its 523 signal pins on the west edge, the address
split with every completed capture ending on a full pair, the locked bench
reading only completed captures, ``shift_access`` and the dropped-gate faults
still reaching both wide SRAMs, the scan dump restoring a held half from the
chains, both candidates' widths and areas under 52,000 um2, and the SRAM
power totals. Sign-off 11 is the release build that covers the rows below.

.. list-table::
   :header-rows: 1
   :widths: 4 18 8 30 25 15

   * - #
     - finding
     - severity
     - failing case
     - fix, or reason for none
     - test or run that covers it
   * - W1
     - One SDC cannot name both products' capture SRAM cells
     - serious
     - The SRAM derate named ``fakeram_256x128`` and ``fakeram7_128x64``.
       Each product loads only its own SRAM Liberty, so a list with
       ``fakeram7_256x256`` added matches nothing in one of the products,
       and sign-off fails on a constraint that matches nothing.
     - The derate takes every loaded SRAM cell by the pattern
       ``*/fakeram*``, and the same SDC text serves both products.
     - ``sdc``, ``constrained`` and ``exceptions`` checks of all six
       configurations in sign-off 11.
   * - W2
     - A register stage on the pair's way north writes the last pair after
       ``busy`` falls
     - serious
     - In the north-band floorplan lane 7's capture words travel 400 to
       470 um to the wide SRAMs, which needs a register stage at 952 ps.
       Words 1,022 and 1,023 are then written one cycle after ``busy``
       falls, and a ``CAP_DATA`` read in that cycle meets the write on the
       single-port SRAM.
     - The east column is the chosen floorplan and its pair needs no stage:
       the pair is written at the edge at which ``busy`` falls and ``done``
       rises. The interface note lists the meeting under Where requests
       meet.
     - The unit test of the derivative's capture unit with a read issued at
       the end of a capture; the locked bench's capture runs on
       ``tic_top_wide`` and ``tic_top_wide_1050`` (sign-off 11).
   * - W3
     - A reset or a restart with half a pair held loses a word that the base
       keeps
     - minor
     - A capture cut by ``rst_n`` or a start after an even word and before
       the odd one leaves that buffer word with the previous capture's
       contents, where the base holds the new word.
     - The SRAM has no write mask, so the half cannot be written alone. The
       derivative's part of the interface note states it as the one
       difference at the ports.
     - The unit test of the derivative's capture unit: reset and restart
       with half a pair held, and the buffer's contents after each.
   * - W4
     - East column: the coefficient stores break the 12 um rule where the
       plan first placed them, and the column's free area was miscounted
     - minor
     - Stores under the ``cfg_*`` pins face the upper wide SRAM across about
       117 um with no block between. The column above the wide SRAMs holds
       about 4,900 um2 before the stores, not 2,000 um2.
     - The stores stack on the upper wide SRAM, 2.16 um above it and each
       other, and face the lanes across the east channel. The register file
       and the calibration engine take the column above them.
     - The floorplan check of ``tic_top_wide`` in sign-off 11; both
       candidates' figures in the run record top 11.
