022 Outline of the derivative compact
=====================================

The derivative ``compact`` narrows the engine and leaves its height, macro
columns and pins as they are. Three outlines were taken from synthesis to
the routed engine and the routed top, and flat timing was run on each, at
commit 4ee5b53 (``make route-engine final-top ir-top flat-timing
VARIANT=compact`` with ``BUILD`` and ``ENGINE_OUTLINE`` set for each
candidate, at 4 threads). The first candidate is the plan's example of 2,608
sites, and the other two go narrower by about 4% each. Each engine took 10
minutes and each top 5.

.. list-table:: Candidates, with release 1.0 for reference
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - figure
     - 2,608 sites
     - 2,500 sites
     - 2,400 sites
     - 1.0, 3,008 sites
   * - engine die (um), area (um²)
     - 141.912 x 116.1, 16,476
     - 136.080 x 116.1, 15,799
     - 130.680 x 116.1, 15,172
     - 163.512 x 116.1, 18,984
   * - top die (um), area (um²)
     - 617.976 x 282.42, 174,529
     - 595.296 x 282.42, 168,124
     - 573.048 x 282.42, 161,840
     - 704.376 x 282.42, 198,930
   * - channels between engines
     - 10.152 um
     - 10.368 um
     - 10.152 um
     - 10.152 um
   * - start utilization, cells and macros
     - 62.3%
     - 65.0%
     - 67.7%
     - 54.0%
   * - placed utilization (floorplan rules, 70% at most)
     - 66.3%
     - 69.2%
     - 72.1%, fails
     - 58.3% (run 003)
   * - placed setup at SS, ideal clocks
     - -7.5 ps
     - -11.9 ps
     - -26.6 ps
     - -18.6 ps
   * - global route overflow
     - none
     - none
     - none
     - none
   * - die area above the router's capacity at global route
     - 0.9%, worst gcell 117%
     - 1.8%, worst gcell 120%
     - 1.9%, worst gcell 119%
     - 0.3%, worst gcell 116%
   * - global route usage, M2 to M6
     - 24, 39, 37, 26, 27%
     - 25, 40, 39, 30, 29%
     - 24, 41, 41, 31, 30%
     - 20, 34, 35, 24, 25%
   * - routed engine, flow's setup at SS and hold at FF
     - +21.8, +12.9 ps
     - +21.4, +12.0 ps
     - +17.5, +9.1 ps
     - +17.1, +12.3 ps
   * - router markers, engine
     - 0
     - 0
     - 0
     - 0
   * - routed top, flow's setup at SS and hold at FF
     - +26.6, +6.2 ps
     - +22.8, +10.3 ps
     - +20.4, +6.0 ps
     - +26.1, +9.3 ps
   * - flat timing, setup at SS
     - +16.1 ps
     - +18.6 ps
     - +6.6 ps
     - +17.1 ps
   * - flat timing, hold at FF
     - +8.2 ps
     - +10.3 ps
     - -2.8 ps, fails
     - +9.3 ps
   * - VDD_AE drop at placement, the project's own solver
     - 0.64%
     - 0.63%
     - 0.71%
     - 0.69%

Every candidate routes globally without overflow, and the tightest gcells
lie in the lane gaps beside the middle macro columns, as the plan expected.
At 2,400 sites the flat check fails hold at FF by 2.8 ps, in functional and
shift modes, and the placed utilization breaks the floorplan rule's 70%.
Setup at placement there is 27 ps short and the routed engine keeps only
+17.5 ps. At 2,500 sites the flat slacks equal those of release 1.0 within
1.5 ps, so 2,500 is the narrowest outline that the runs support, and the
derivative takes it (``flow/engine/outline-compact.tcl``). A count between
2,400 and 2,500 was not tried.

The bump map keeps 12 columns of 5 bumps at every candidate, with 3 VDD_AE
bumps over each engine. At 2,500 sites the array starts at x = 22.6 um and
keeps its centres 16.3 um from every channel.

The derivative was then built in ``build/compact`` at 8 threads. Its
engine and top DEFs equal those of the 2,500-site candidate byte for byte
apart from date lines, so the flow does not depend on the thread count.

The floorplan rules first reported a cut scan chain on the 2,500-site
engine. The chain was whole: placement repair had put the next scan input
five levels deep in the buffer tree of a high-fanout register of
``u_stage_control``, and the rule looked four levels deep. It now looks
eight levels deep (commit after 4ee5b53).

Not covered here: sign-off, IR drop in sign-off's solver, DRC, and the
scan and four-state simulations of the derivative. They are in its record
run.
