Runs
====

Each row is a run that decided something. A run is named by its number, and
its record, where it has one, is the file of that number in this folder. The
figures come from the commit given. Setup and hold are the worst slack at the
slow corner (SS, 0.63 V, 100 C) and, for hold at placement, the same corner,
with 5% OCV, 28 ps setup and 8 ps hold uncertainty. Clocks are ideal before
the clock tree. Every figure that rests on the SRAMs' typical-only timing view
is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 6 10 14 9 9 9 9 8 6 10 22

   * - run
     - level
     - stage
     - commit
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - note
   * - 001
     - engine
     - synthesis
     - 83a8252
     - +2 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 9,971 (Liberty)
     - 44,729 cells, 1.72 times the plan
   * - 002
     - engine
     - detailed placement
     - 83a8252
     - -37.6
     - -276.9
     - n/a
     - n/a
     - n/a
     - 18,683 core
     - before the port and die fixes
   * - 003
     - engine
     - detailed placement
     - f04fb3b
     - +7.2
     - 0
     - +8.5
     - n/a
     - n/a
     - 18,683 core, 58.3%
     - scan stitched, 5,931 flops
   * - 004
     - top
     - grid, early IR
     - 5c3ee61
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 531 x 280 die
     - placeholder engine abstract
   * - 005
     - top
     - synthesis
     - f04fb3b
     - -16 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,275 cells
   * - 005
     - engine
     - routed, extracted
     - f04fb3b
     - +21.9
     - 0
     - +11.3 (FF)
     - 0
     - 6
     - 18,683 core
     - 2,672 hold buffers
   * - 006
     - engine
     - routed
     - e441cf4
     - n/a
     - n/a
     - n/a
     - 0
     - 2
     - 18,683 core
     - macros a row apart
   * - 007
     - engine
     - routed
     - 175f0d2
     - n/a
     - n/a
     - n/a
     - 0
     - 3
     - 18,683 core
     - middle pair apart
   * - 008
     - engine
     - sign-off, whole
     - 175f0d2
     - +26.9
     - 0
     - +12.9 (FF)
     - 0
     - 2 (1 short)
     - 18,984 die
     - SIGNOFF FAIL, 24 checks passed
   * - 009
     - top
     - routed, extracted
     - 62893c5
     - +0.1
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 704 x 282 die
     - engine views of run 005
   * - 011
     - top
     - routed, extracted
     - b2673ed
     - +14.8
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - 704 x 282 die
     - scan at the chains' tail; flat timing passes
   * - 012
     - both
     - sign-off, whole
     - ca4e31a
     - top +12.4 (own)
     - 0
     - top -3.5 (FF)
     - 0
     - 0
     - 704 x 282 die
     - top: slack, electrical open; engine: see record
   * - 013
     - engine
     - sign-off, whole
     - 42848be
     - +25.1
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - 18,984 die
     - every check passed but the record's stale pending row
   * - 013
     - top
     - sign-off, timing groups
     - 1f85323
     - +18.9
     - 0
     - +7.7 (FF)
     - 0
     - n/a
     - 704 x 282 die
     - LVT tree, SLVT hold buffers; flat timing passes
   * - 014
     - engine
     - sign-off, whole
     - 61e4e66
     - +25.1
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - 18,984 die
     - SIGNOFF PASS, record compared
   * - 014
     - top
     - sign-off, whole
     - b94c57d
     - +18.9
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 704 x 282 die
     - SIGNOFF PASS, record written
   * - 015
     - both
     - mutant checks
     - afbd963
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``pacing`` run catches engine mutant 16; six argued equivalent
   * - 016
     - both
     - mutant checks
     - c5b7d8a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``cutoff`` run catches top 91; top 24 and 90 proved equal; three
       power mutants caught by the probes of ``make bench`` only
   * - 017
     - engine
     - unit equivalence
     - 0856a56
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - magnitude and complex multiplier of every lane proved register by
       register; 170 of sign-off's random points left
   * - 018
     - both
     - release sign-off, whole, from a clean checkout
     - 6ddc584
     - +25.1 engine, +18.9 top
     - 0
     - +11.8 engine, +7.7 top (FF)
     - 0
     - 0
     - 18,984 and 198,930 die
     - SIGNOFF PASS at both levels under ``--release``, records compared,
       own checks pass; layouts equal run 014's
   * - 019
     - both
     - hand-off views
     - d74e781
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every view of both levels from run 018's databases, read back;
       timing within 0.034 ps of sign-off
   * - 020
     - top
     - ingress hold repair, sign-off's slack groups
     - d33263f
     - +27.8
     - 0
     - +10.6 (FF)
     - n/a
     - n/a
     - 198,930 die
     - the ingress inputs' hold repaired to a 4 ps margin of their own,
       trunk buffers kept from setup repair; was +18.9 and +7.7
   * - 021
     - both
     - hand-off checks
     - 4ee5b53
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - UPF names resolved in the hand-off netlists, layout stamps checked
       against the checkout, shift budget views; each fails on a bad input
   * - 022
     - both, compact
     - outline candidates to routing and flat timing
     - 4ee5b53
     - +18.6 flat (2,500 sites)
     - 0
     - +10.3 flat (FF)
     - 0
     - 0
     - 15,799 and 168,124 die
     - 2,608, 2,500 and 2,400 sites tried; 2,400 fails flat hold by 2.8 ps
       and the 70% placed rule; 2,500 taken
   * - 023
     - both, compact
     - record sign-off of the derivative
     - 13720a6, fac2161
     - +28.5, +27.5
     - 0
     - +12.0, +8.3 (FF)
     - 0
     - 0
     - 15,799 and 168,123 die
     - engine SIGNOFF PASS with its rows recorded; the top's run failed only
       on the port buffer of ``pwr_good``, kept from then on (792bf5b)
   * - 024
     - both, both products
     - release 1.1 sign-off from a clean checkout
     - 5f70534, daec3b2
     - +25.1, +36.7; +28.5, +19.6
     - 0
     - +11.8, +6.0; +12.0, +11.1 (FF)
     - 0
     - 0
     - 18,984 and 198,930; 15,799 and 168,123 die
     - SIGNOFF PASS at both levels of both products under the release bars;
       own checks again at daec3b2 after the segment tracer was mended
   * - 025
     - both, both products
     - hand-off views of release 1.1
     - daec3b2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every view of both products from run 024, read back; stamps checked
   * - 026
     - top, both products
     - slack rows recorded again
     - daec3b2
     - +36.7, +19.6
     - 0
     - +6.0, +11.1 (FF)
     - n/a
     - n/a
     - n/a
     - ``--only slack --record`` on run 024's layouts, so that the record
       holds the release's figures
   * - 027
     - both
     - dynamic-range ECO on run 024's layouts
     - a7e1b82, eccef25
     - flow +17.0, +38.7
     - 0
     - flow +12.3, +1.8 (FF)
     - 0
     - 0
     - 18,984 and 198,930 die
     - the plan, the ECO stages and the first sign-off of the engine
       revision, whose four failures (parasitics, equivalence, one hold
       end, a port buffer) were mended before the release run
   * - 028
     - both, four levels
     - release 1.2 run from a clean checkout
     - c72185d to fd5724d
     - +25.1, +36.7 frozen
     - 0
     - +11.8, +6.0 frozen (FF)
     - 0
     - 0
     - 18,984 and 198,930 die
     - both frozen levels SIGNOFF PASS, equal to run 024; ended by the
       session's stop while the revision's engine was signing off
   * - 029
     - both, four levels
     - release 1.2 run from a clean checkout
     - 4a12df6
     - +25.0, +36.6 revision; +25.1, +36.7 frozen
     - 0
     - +11.7, +5.2 revision; +11.8, +6.0 frozen (FF)
     - 0
     - 0
     - 18,984 and 198,930 die
     - all four levels SIGNOFF PASS under the release bars; ``eco-goals``
       passes; own checks of both designs pass
   * - 030
     - both, revision ``eco1``
     - hand-off of release 1.2
     - 1584b12
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every view of the revision from run 029, read back; stamps checked
   * - 031
     - engine, revision ``eco3``
     - metal-only route with held nets
     - c28f5fd
     - -136.3 (SS)
     - -9,963.9
     - +12.2 (FF)
     - n/a
     - 0
     - 18,984 die
     - no net outside the 37 touched ones changed, against 3 when routed
       in the main session; the patch's own timing misses
   * - 032
     - engine, revision ``eco2``
     - spare cells, sign-off's layout, logic and timing groups
     - 14a2232
     - +24.6
     - 0
     - +11.7
     - n/a
     - 0
     - 18,984 die
     - 483 spares in 23 groups, 46 spare flops on ungated leaves; passes
       every check that ran
   * - 032
     - top, revision ``eco2``
     - spare cells, sign-off's layout, logic and timing groups
     - 14a2232
     - +32.9
     - 0
     - +6.0
     - n/a
     - 0
     - 198,930 die
     - 378 spares in 18 groups; setup 3.7 ps below ``eco1``'s against the
       2 ps goal
   * - 032
     - engine, revision ``eco3``
     - metal-only change, sign-off's layout, logic and timing groups
     - 14a2232
     - +24.6
     - 0
     - +11.7
     - n/a
     - 0
     - 18,984 die
     - 7 spares and 3 freed start cells used, 36 nets rerouted (4c0da56),
       base layers and layers above M6 held; passes every check that ran
   * - 032
     - top, revision ``eco3``
     - metal-only change, sign-off's layout, logic and timing groups
     - 4c0da56
     - -615.0
     - -6,429
     - +6.4
     - n/a
     - 0
     - 198,930 die
     - 27 spares, 9 freed start cells and 2 spare flops used, 89 nets
       rerouted; the change's logic misses setup
   * - 033
     - top, design of the specification
     - new run from ``rtl/`` with the 64-cycle wake, sign-off's timing
       group
     - 9c6eb25
     - +12.3
     - 0
     - -1.9
     - n/a
     - n/a
     - 198,930 die
     - hold at FF from ``s_axis_tvalid`` into ``u_ingress.space``; not kept,
       the wake moved to a patch
   * - 033
     - engine, revision ``eco1``
     - whole sign-off
     - 6839014
     - +25.0
     - 0
     - +11.7
     - n/a
     - 0
     - 18,984 die
     - SIGNOFF OPEN on the size (44,199 cells against 39,000); equal to run
       029
   * - 033
     - top, revision ``eco1`` with the 64-cycle wake
     - ECO and whole sign-off
     - 6839014
     - +37.2
     - 0
     - +6.0
     - n/a
     - 0
     - 198,930 die
     - SIGNOFF OPEN through its engine; 93 cells added, 26 removed, 211
       nets rerouted; flat +15.7 / +1.9 ps
   * - 033
     - engine, derivative
     - whole sign-off
     - 6839014
     - +28.5
     - 0
     - +12.0
     - n/a
     - 0
     - 15,799 die
     - SIGNOFF OPEN on the size (44,659 cells against 39,000); equal to run
       024
   * - 033
     - top, derivative with the 64-cycle wake
     - new run and whole sign-off
     - 6839014
     - +45.5
     - 0
     - +7.1
     - n/a
     - 0
     - 168,123 die
     - SIGNOFF OPEN through its engine; flat +21.4 / +4.6 ps
   * - 034
     - both levels, revision ``eco1``
     - hand-off views of release 1.2.1
     - 4c63f47
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every read-back passes, within 1 ps of run 033's sign-off; the
       stamp check reads the stamp commands as make now writes them
   * - 035
     - both levels, derivative
     - top laid out again with the clamp enables kept as nets; whole
       sign-off of both levels and own checks
     - f896854
     - +26.3
     - 0
     - +3.7
     - n/a
     - 0
     - 168,123 die
     - engine SIGNOFF OPEN on the size, equal to run 033; top SIGNOFF OPEN
       through its engine; its own UPF passes the UPF check on the routed
       top; flat +15.1 / +0.5 ps; own checks 27 of 27
   * - 036
     - both levels, derivative
     - hand-off views of release 1.2.1
     - d5485d4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every read-back passes, within 1 ps of run 035's sign-off; the UPF
       is the derivative's own; R 450.9, 346.9, 287.5 ps
