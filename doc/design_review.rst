Design review
=============

The plan of Nizwa-DOA was reviewed twice before design work. Every row failed
on a worked case, the specification holds its fix, and no requirement was
eased. A row is planned until the test or run that covers it has passed.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - The peak register held only the magnitude, so a bin of -1000 + j0
       became -2000 and came back as every later target.
     - high
     - The running maximum captures the magnitude, the complex value and the
       bin in one cycle.
     - ``early`` run
     - passes (``early``)
   * - DR-2
     - A cell queued in a busy engine's free half waited for the cell ahead,
       so ``cell_cycles`` read about 49,500 though the engine met its budget.
     - high
     - Dispatch prefers an idle engine, the figure counts only cells that
       found an engine idle, and the sustained rate is printed as well.
     - ``workload`` run
     - passes (``workload``)
   * - DR-3
     - A threshold committed after a snapshot was queued for a busy engine
       was applied to that snapshot, so results depended on occupancy.
     - high
     - The distributor stamps the committed set into every snapshot header,
       and the engine keeps a shadow set for each ping-pong half.
     - ``config`` run
     - passes (``config``)
   * - DR-4
     - Targets sent as found interleaved two cells under one ``tlast``.
     - medium
     - Each engine releases a cell as one burst, and the merge holds its
       grant until ``tlast``.
     - ``workload`` and ``backpressure`` runs
     - passes (``workload``, ``backpressure``)
   * - DR-5
     - T(0,0) is only close to 1 (1.031 through a 12-bit calibration port),
       so the first target left a residue at about -30 dB, which was
       reported in place of a real second target at -40 dB.
     - medium
     - Each pass writes zero at the peak bin, and the calibration
       coefficient is 16 bits wide.
     - ``early`` run
     - passes (``early``)
   * - DR-6
     - The engine level had no ``standby`` mode, so it could not pass
       sign-off in all three modes.
     - high
     - The engine's ``standby`` mode times it with the rail up, the clock
       running, ``rst`` held and the outputs clamped.
     - engine sign-off in ``standby``
     - passes (engine sign-off in ``standby``, runs 008 and 014)
   * - DR-7
     - A beat offered one edge after the synchronized reset asserted was
       accepted while the skid buffer was being reset, and lost.
     - medium
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``pwr_ack`` are gated by the
       synchronized reset, which acts at the second rising edge.
     - ``reset`` run
     - passes (``reset``)
   * - DR-8
     - After the rail failed, a corrupted target left the output register
       before the clamps closed.
     - medium
     - A loss confirmed on two samples is a fault that closes the clamps,
       drops the cells in flight and sends a fault beat. The interface
       states which earlier beats are untrusted.
     - ``fault`` run
     - passes (``fault``)
   * - DR-9
     - ``pwr_req`` rising soon after ``pwr_ack`` fell found the synchronized
       ``pwr_good`` still high, and the clamps opened on a collapsing rail.
     - medium
     - After switching off, the sequencer takes ``pwr_good`` only once it
       has seen it low, and the rail-off must complete first.
     - ``standby`` run
     - passes (``standby``)
   * - DR-10
     - The macros must stand upright, and two lanes in one end column
       stacked 110.4 um of macros in a 100 um high engine.
     - high
     - One column for each lane's pair, the tallest 97.2 um, in an engine
       of about 120 x 115 um.
     - engine floorplan, floorplan rules script in CI
     - passes (floorplan rules, run 003)
   * - DR-11
     - Sixteen 32 x 32 multipliers for the subtraction took about 19,200
       cells, and the SRAM hold buffers about 5,000 more.
     - medium
     - Lane multipliers are at most 32 x 16 and serve both the matched
       filter and the subtraction. The budget counts the hold buffers.
     - cell count by unit after the first synthesis, placed engine's count
     - closed: the estimate left out the exact-magnitude squarers (11,071
       cells), so the engine is 44,729 cells at synthesis and 51,801 placed,
       with 3,014 hold buffers, and the top 10,033 placed. The
       specification's Size section states the corrected plan by unit
       (run 001, placed counts from run 018). ``LANES`` stays at 4.
   * - DR-12
     - At 1.25 times the load the SRAMs alone draw about 7.4 mW for each
       VDD_AE bump, which put the top's drop near 2.4% against its share of
       2.25%, before any logic power.
     - high
     - The share is 0.4% in the engine and 2.0% in the top. M8 and M9 carry
       no signals, M7 carries both rails over the engines, and each bump is
       fed over its pad.
     - early IR run at both levels on the first floorplan, then sign-off's
       IR check at both levels on the workload's power
     - passes (sign-off run 014: engine 0.30%, top 1.42% on VDD_AE, 0.40%
       on VDD and 1.13% on VSS, with each SRAM at 1.5 mW)
   * - R2-1
     - Raising ``pwr_req`` again near the end of a shutdown hung the
       wake-up or lost the channel table without notice.
     - high
     - The abandoned drain is removed. ``pwr_req`` is held low until
       ``pwr_ack`` has fallen and the rail-off is complete.
     - ``sequence`` run
     - passes (``sequence``)
   * - R2-2
     - A loss of ``pwr_good`` during a target burst left the burst open, so
       the merge kept its grant and the output locked.
     - high
     - Each station closes a cut burst with a generated kind 3, index 1 beat
       with ``tlast`` before the fault beat. The engines are reset before
       any restart.
     - ``fault`` run
     - passes (``fault``)
   * - R2-3
     - A chip reset with the rail on left the sequencer waiting for a fall
       of ``pwr_good``.
     - high
     - The reset presets the flag that records a low ``pwr_good``, and
       ``pwr_req`` is taken as a level.
     - ``reset`` and ``sequence`` runs
     - passes (``reset``, ``sequence``)
   * - R2-4
     - A one-stage magnitude of max + min/2 misranks bins. A = (1000, 0) and
       B = (700, 700) are 1000 and 990 but rank as 1000 and 1050.
     - high
     - The magnitude is the exact I*I + Q*Q in two stages, using the loop's
       ninth stage, and the threshold is in the same units.
     - ``early`` run
     - passes (``early``, exact-ranking cell)

Release 1.1
-----------

The derivative ``compact`` was reviewed by reading before its layout, and
release 1.0's hand-off and worst paths after its release run. The rows below
follow the same rule.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C-1
     - Replacing the outline on the main build set the start utilization to
       about 62%, against the specification's 54%, and the floorplan rule
       that holds the setting failed.
     - high
     - The narrower outline is a derivative built beside the default build,
       with its own outline file. The floorplan rules hold each product to
       its own file.
     - release run, both products' floorplan rules, CI
     - passes (run 024, both products' floorplan rules; CI)
   * - C-2
     - A narrower engine could lose 20 ps on the magnitude paths, pass the
       engine's own sign-off and fail flat timing, which is 8 ps tighter.
     - high
     - The outline is judged by flat timing, run on the first routed
       candidate.
     - flat timing at SS and FF of every candidate and of the release run
     - passes (runs 022 and 024, flat +14.8 ps setup, +11.9 ps hold)
   * - C-3
     - A width computed from 62% rounded up to 2,620 sites, a 16,551 um²
       engine and a 175,444 um² top, each just over its goal.
     - medium
     - The outline is a site count, and both goals stand in the
       derivative's own configuration.
     - sign-off's goals at both levels of the derivative
     - passes (run 024, goals at both levels)
   * - C-4
     - The top's committed bump feed points reached x = 697.5 um, outside a
       595 um die and off the rails that moved with the engines.
     - high
     - The derivative's bump map and feed points are made from its own die
       and committed beside those of the default build.
     - ``power-sources-check`` and sign-off's IR check of the derivative's
       top
     - passes (run 024, feed points and IR)
   * - C-5
     - ``runs/signoff.csv`` held only the default build's areas, 12 to 13%
       above the derivative's, so its record check failed at both levels.
     - medium
     - The derivative is signed off under its own names with its own rows,
       made by a whole run with ``--record`` before its release run.
     - the derivative's record check in the release run
     - passes (record run 023, compared in run 024)
   * - C-6
     - A hand-off over a build folder that held another commit's or
       product's layout wrote a manifest naming the checked-out commit, and
       every read-back passed. Release 1.0 was named by a local tag.
     - high
     - Each product builds in its own folder, the hand-off compares every
       stage's stamps with the checkout before it writes a manifest, and the
       README names each release by its commit.
     - ``make handoff-broken`` (changed stamp, changed built file)
     - passes (run 025, ``handoff-broken``)
   * - H-1
     - The UPF named each clamp's isolation signal by an RTL pin that the
       flat netlist does not hold, so no power-aware check of the hand-off
       netlist could resolve the strategies.
     - medium
     - The strategies name the clamp enable register's output, and the
       hand-off resolves every name of each level's UPF in its netlists.
     - ``make handoff`` and ``make handoff-broken`` (missing name, wrong
       engine's enable)
     - passes (run 025)
   * - H-2
     - The top's worst setup path ran through four hold buffers ahead of an
       ingress input's port buffer.
     - medium
     - The hold check is real and both entries need the same delay, so it
       stays on the trunk, but the ingress ends are repaired to a margin of
       their own and their buffers are kept from setup repair.
     - run 020, then both tops' sign-off in the release run
     - passes (runs 020 and 024)
   * - H-3
     - The top's Liberty budget views had no shift-mode budgets.
     - low
     - Shift budget views at the 10 ns clock beside the functional ones,
       read back at zero slack.
     - ``make handoff`` and ``make handoff-broken``
     - passes (run 025)

Release 1.2
-----------

The functional ECO (the dynamic-range stop) was reviewed by reading before
any of it was built, and release 1.1's hand-off and stamps after its
release. The rows below follow the same rule.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E-1
     - Evaluating the rule from the held peak's exponent put a 64-bit
       leading-one encoder, an adder and a compare on the one-cycle decide
       path, 150 to 250 ps at SS, with no spare cycle.
     - high
     - The first target's level exponent is held when the target buffer
       stages it, and a cycle later the bound mask and the armed flag are
       registered from ``k = e(M1) - 2D``. The decide cycle masks the held
       peak in parallel with the threshold compare.
     - ``make eco-range-proof`` (both forms equal for every M*, e(M1) and
       D, with a failing off-by-one bound), the range runs with D from 1 to
       15, the engine's sign-off slack against the 5 ps goal
     - passes: the proof and the range runs pass (CI; sign-off of both revision levels in run 029); the revision engine's setup is +25.009 ps against the frozen engine's +25.069 ps in the same run (029)
   * - E-2
     - A sign-off of the ECO levels alone would stand its ``[frozen]`` start
       and its 5 ps baseline on run 024.
     - high
     - One run builds the frozen design and the revision in one build folder
       and signs off all four levels (``make release-eco``). The derivative
       keeps run 024 where every input of its sign-off is unchanged.
     - the release run of 1.2, and the input comparison of the derivative
     - passes: run 029 signed off all four levels under the release bars from one clean clone; ``make recheck VARIANT=compact`` found every input of the derivative's run 024 unchanged (GDS dates aside)
   * - E-3
     - Nearest-chain stitching put the new engine flops into one or two of
       the four chains.
     - low
     - The new flops go to the shortest chain in turn, beside its nearest
       flop, and the scan checks read the revision's own chains.
     - the scan shift simulations and the chain lengths of the revision
     - passes (run 029: chains of 1,504, 1,504, 1,504 and 1,503 flops in the engine, 502, 501, 501 and 501 in the top; ``eco-scan-sim`` shifts through every chain of both levels' routed netlists)
   * - E-4
     - The rule's band was stated as 6D to 6D + 3 dB, and it missed the
       cases M* = 0 and e(M1) <= 2D.
     - low
     - The exponent inequality with e(0) = 0 is the rule. The band in
       powers of 4 is stated for M* >= 1, and the rule never fires where
       e(M1) <= 2D.
     - the range cases on both sides of 4^D and 2 x 4^D, at M* of 0 and 1
       and with e(M1) <= 2D
     - passes (range cases in the revision's bench and in CI)
   * - E-5
     - The rule's place in the loop was named by a step number of another
       list.
     - low
     - The specification places it in the loop controller's decide cycle,
       beside the threshold compare.
     - ``doc/specification.rst`` and ``doc/engine_boundary.rst``
     - done (read)
   * - E-6
     - An engine reroute taken above M6 meets the top's straps over the
       engines.
     - low
     - The ECO routes on M2 to M6 in the engine and up to M7 in the top,
       with M7 closed to signals over the engines as in the frozen routing.
     - sign-off's routing layer limit, and the top's keep-out check
     - passes (run 029: sign-off's routing and ``[frozen]`` at both levels; the ECO top's keep-out check finds no signal wire over an engine)
   * - E-7
     - Documents kept as patches would leave the committed interface
       without register 0x03 and header bits 11:8.
     - low
     - The documents are edited in place and mark the register as release
       1.2's. Only RTL, model and testbench changes are patches.
     - ``doc/interface.rst``, ``doc/engine_boundary.rst``
     - done (read)
   * - E-8
     - The flat slacks, tighter than either level's, had no goal.
     - low
     - Flat setup and hold are held within 5 ps of the frozen design's by
       ``make eco-goals``, with each level's sign-off slack.
     - ``eco-goals`` and ``eco-goals-broken`` in the release run
     - passes: ``eco-goals`` in run 029 finds flat setup +16.9 ps against +17.1 ps and flat hold +3.4 ps against +4.2 ps of the frozen design of the same run, each level within 0.8 ps; ``eco-goals-broken`` fails a 6 ps loss
   * - R-1
     - Each stage's stamp hashed the previous stage's DEF, so a flag that
       only the database holds redid no later stage.
     - medium
     - Each layout stage is stamped on the database that it reads.
       ``write_db`` writes the same database byte for byte.
     - ``make stamps-broken`` (a dont_touch flag set in the placed
       database changes the next stamp; the DEF stamp missed it)
     - passes (``stamps-broken``; fails with the DEF stamp)
   * - R-2
     - The clamps open on their enable or ``scan_en``, while the UPF's
       strategies named the enable register alone.
     - medium
     - Each strategy names the net on the clamp gates as built, and the
       hand-off's UPF check fails a strategy whose signal is not on every
       clamp gate of its engine.
     - ``make handoff`` and ``make handoff-broken`` (case register.upf);
       for the derivative, whose UPF names its kept clamp enables, also
       ``make handoff-upf-other VARIANT=compact``
     - passes on release 1.1's hand-off netlists and on the revision's (run 030: ``handoff-upf``; ``handoff-broken`` case register.upf), and on the derivative's of release 1.2.1 (run 035: ``handoff-upf``, ``handoff-upf-other``, ``handoff-broken``)

Release 1.3
-----------

The spare cells and the metal-only ECO were reviewed by reading before any
of them was built. The rows below follow the same rule. No layout of
``eco2`` or ``eco3`` has been signed off, so a row passes only where its
cover is a simulation or a check that ran in full. Release 1.3 is deferred,
and the covers below ran at commit 22516ae, where its patches apply.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S-1
     - The flat hold in ``standby`` is +3.4 ps, tighter than either level's
       own (+5.2 and +11.7 ps, run 029). A spare flop on the leaf of one end
       of that path adds a pin and a 10 to 20 um stub, about 1 to 2 ps at FF
       (estimate), and every new chain link is a shift hold path that no
       repair has seen. With no cell allowed beyond spares and ties, such a
       violation has no legal fix.
     - high
     - A spare flop hangs only on a leaf whose arrival it moves by under
       1 ps (at most 4 ps, listed) and whose sinks all have 15 ps of hold,
       never on a leaf of the flat worst hold path's registers or of a
       boundary register under 25 ps. It is spliced between two flops of
       its own leaf, the chains end within one flop of each other, and at
       most 8 named delay cells mend the spares' own links.
     - sign-off hold of ``doa_engine-eco2`` and ``doa_top-eco2`` in every
       mode, ``make eco2-flat-timing``, ``make eco2-scan-sim``
     - open: hold of both levels of ``eco2`` passes in sign-off's timing groups, flat hold +2.4 ps in standby and scan shift pass (run 032); whole sign-off not run
   * - S-2
     - ``eco2`` can cost engine setup 4.5 ps and ``eco3`` another 4.5 ps,
       each within 5 ps of its own start, so release 1.3 ends 9 ps below
       release 1.2. A clean build folder also holds no report of ``eco1``
       when only ``eco2`` and ``eco3`` are signed off, so the goals fail or
       read run 029's folder, the two-run baseline that E-2 removed.
     - high
     - Both revisions are held against ``eco1`` of the same run, ``eco2``
       within 2 ps and ``eco3`` within 5 ps, at each level and flat.
       ``eco1`` is timed in the run by sign-off's timing checks and the flat
       timing script. ``make recheck`` reads run 029's sign-off reports as a
       named input, and where they are gone ``eco1`` is signed off again.
     - ``make eco2-goals`` and ``eco3-goals`` in the release run of 1.3,
       with ``timing-engine-eco1``, ``timing-top-eco1`` and flat timing of
       ``eco1``, and ``make recheck RECHECK_REPORTS=...``
     - open: ``eco1`` times as in run 029 (run 032); ``eco2``'s top setup misses its 2 ps goal by 1.7 ps, and ``eco3``'s top misses setup
   * - S-3
     - ``eco3``'s RTL gains ``wake_count[5:4]``, while their flops in the
       netlist are spares with spare names. Equivalence leaves two registers
       unpaired on each side and fails, and a rename may read as two cells
       removed and two added under ``[frozen]``.
     - high
     - The stage renames each used spare flop to its register's name in the
       patched netlist, and ``doa_top-eco3`` lists each rename in
       ``except``, with the unchanged master and place as the reason.
     - equivalence and ``[frozen]`` of ``doa_top-eco3``
     - open: equivalence and ``[frozen]`` of ``doa_top-eco3`` pass in run 032 with the renames listed, but sign-off's figures count the renames as 2 cells added and 2 removed (``tool:`` rows in ``signoff/pending``); whole sign-off not run
   * - S-4
     - A loss of ``pwr_good`` in wake cycle 63 is confirmed about three
       edges later, after the clamps have opened, so it tests run and not
       wake.
     - low
     - The losses taken in wake fall in cycles 1, 17 and 60, and a loss in
       cycle 63 or in the first cycle of run is a case of its own, taken in
       run, as the interface states.
     - the patched testbench's wake cases (``tests/cases/wake``) of release
       1.3
     - passes at commit 22516ae (``make eco3-bench``,
       ``function-top-eco3``). In release 1.2.1 the four-state reset
       simulation loses ``pwr_good`` in wake cycle 60 and passes on both
       products' routed tops (one fault beat, ``pwr_ack`` low), and fails on
       the 16-cycle wake (``make eco-reset-sim-broken``, run 033)
   * - S-5
     - With the rail settling up to 50 ns (53 cycles) after power-good, a
       64-cycle wake gives about 13 reset edges on a settled rail, against
       the 16 that an engine needs.
     - low
     - The change request states the settling time as up to 40 ns (43
       cycles) and the need as at least 16 reset edges on a settled rail,
       which 64 cycles meet with at least 21.
     - the specification's derivation of the wake hold; in release 1.2.1
       the testbench's probes, which count each engine's reset edges that
       come 43 cycles or more after ``pwr_good`` rose (``make wake-bench``,
       ``eco-bench``, ``wake-bench-broken``), and the four-state reset and
       standby simulations of both products' routed tops
     - passes: at least 24 reset edges on a settled rail in every wake, and
       16 whole wakes of 64 edges in each four-state simulation (run 033)
   * - S-6
     - Sized as a share of cells, the top's 100 spares made seven or eight
       groups, one every 90 um of spine, while the wake fix alone needs two
       XOR-type gates, reset gating and a three-input terminal count, about
       eight to ten cells against about six in a group.
     - low
     - Groups of 21 cells are sized from the planned fix and release 1.2's
       cells by function, 23 in the engine from a 20 um reach and 18 along
       the spine at a pitch of at most 40 um.
     - the spare-cell derivation in the specification, and the spares that
       ``eco3`` uses (spare lists from ``make handoff REVISION=eco3``)
     - open: the derivation is written, and ``eco3`` uses 27 spare gates, 9 freed start cells and 2 spare flops in the top (run 032), whose timing misses
   * - S-7
     - ``eco2``'s RTL is ``eco1``'s, so its bench, mutants and coverage
       would run again, while CI already takes 1,600 s against its 1,200 s
       aim.
     - low
     - Mutants, coverage and the bench run once for each distinct RTL, and
       CI runs them for the released default build and the newest patch set
       only.
     - CI's time in the README
     - passes: the bench, mutants and coverage run once for the default build and once for ``eco1`` with the wake's patches; CI took 662 s at commit e3aeac5
   * - S-8
     - ``eco2`` changes the base layers after release 1.2, so "metal-only"
       holds only against a base that was never released, and release 1.3
       as a whole changes every mask.
     - low
     - The records give release 1.3's cost against release 1.2 as well as
       ``eco3``'s against ``eco2``.
     - the release 1.3 record
     - open: no release record of 1.3 yet
