Run 031: the metal-only route with every other net held
=========================================================

The metal-only stage of ``eco3`` first routed the touched nets in the main
session, with ``global_route -end_incremental`` and ``detailed_route`` on
the routed database. The router then moved neighbours that the change did
not touch. On the release build's ``eco3`` engine (the stage at commit
24975fe, start ``eco2`` of the same build) the wiring compare lists three
of them::

  nets compared: 59944, touched: 37, changed: 40, changed outside the touched list: 3
    eco1_n266	NETS	rewired	NOT TOUCHED
    net213	NETS	rewired	NOT TOUCHED
    net4799	NETS	rewired	NOT TOUCHED

Fix
---

The stage now routes the touched nets in a separate session that reads the
patched design as DEF with every other net turned into special wiring, and
splices their wires back into the patched database, as the specification
describes under "Metal-only route" (commit c28f5fd). The same patch was
routed this way on copies of the release build's ``eco2`` databases, with
4 threads, and then extracted and timed by ``flow/engine/finish.tcl``.

.. list-table::
   :header-rows: 1

   * - engine, ``eco3`` patch
     - route in the main session
     - held route
     - held route with double spacing
   * - nets touched / rerouted / removed
     - 37 / 27 / 10
     - 37 / 27 / 10
     - 37 / 27 / 10
   * - other nets changed
     - 3
     - 0
     - 0
   * - router markers / rule markers after the splice
     - 0 / n/a
     - 0 / 0
     - 0 / 0
   * - setup WNS at SS after extraction (``eco2``: +16.9 ps)
     - -114.2 ps
     - -216.2 ps
     - -136.3 ps
   * - hold WNS at FF (``eco2``: +12.3 ps)
     - +12.3 ps
     - +12.1 ps
     - +12.2 ps
   * - wall time of the connect and route step (``eco.odb``)
     - 9 s
     - 49 s
     - 75 s (held route 31 s)

The held route alone lost 100 ps on the worst setup path. The path runs
through ``_018945_``, the OR5 output that the patch takes to ten spare
inputs: at the same length (125 um) its coupling was 11.9 fF against 3.6 fF
when neighbours could move. Double spacing on the touched nets won back
80 ps. The patch itself misses setup by over 100 ps in every variant, which
is a fault of the connection plan, not of the route, and is not fixed here.

The held route was also run on test changes: 8 swapped gate inputs on
``eco1``'s engine (16 nets), 8 spare buffers on ``eco2``'s engine (24 nets),
36 swapped gates in one 20 um square (66 nets), 6 swapped gates on
``eco1``'s top (12 nets), all before double spacing was added, and the top's
6 swaps again on ``eco2``'s top with it (12 nets, 31 s). Every one left no
other net changed and no marker, and the top's finishing step found 0
wiring faults, 0 rule markers and no signal over an engine, with setup and
hold unchanged (+40.1 ps at SS, +3.6 ps at FF). The cases are in
``tests/cases/metal_hold``.

Not run
-------

The top's own ``eco3`` patch was not written by the release build
(``metal.py`` found no spare function for an OR4), so the top was routed
only with the test change. No sign-off was run on any of these layouts.
