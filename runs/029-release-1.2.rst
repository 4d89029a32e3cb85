Run 029: release 1.2, the frozen design and its ECO revision in one build
=========================================================================

A clean clone of commit 4a12df6 beside the project's other checkouts, with
an empty build folder, ran ``make release-eco THREADS=8``
(``flow/eco/release.sh``). It built the frozen design (release 1.1's design
of the specification), applied the ECO to both of its levels and signed off
all four levels under ``--release``, where the lock check compared the
limits with the locked copies (``lock`` passed at every level). This run
replaces run 028, which the end of a session stopped.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - started
     - result
   * - frozen engine, synthesis to GDS and views
     - 23:56
     - built (345 s)
   * - frozen top and ECO engine, side by side
     - 00:01
     - built (169 s and 249 s)
   * - ECO top
     - 00:06
     - FAIL at once: the ECO top's make and the ECO engine's sign-off make
       both wrote the patched sources' stamp (``rm: cannot remove
       'build/eco1/source.stamp.new'``). The stamp's content was unchanged,
       so nothing was rebuilt. The step was run again alone with the stamp
       held (``make -o build/eco1/source.stamp``) and built the ECO top in
       four minutes.
   * - frozen engine and ECO engine, sign-off side by side
     - 00:06
     - both SIGNOFF PASS (9,176 s and 10,668 s, gate-level simulation the
       longest check at both)
   * - frozen top and ECO top, sign-off side by side
     - 02:39 and 03:04
     - both SIGNOFF PASS (6,389 s and 6,217 s, DRC the longest check at both)
   * - the top revision's ``power_mw`` row (``make
       record-top-eco-power``)
     - 03:04
     - passed (306 s): ``power_mw`` 697.7 written to ``runs/signoff.csv``
   * - own checks of the revision (``print-eco-checks``) and of the frozen
       design (``print-own-checks``)
     - 03:09 and 04:26
     - 11 of 11 and 19 of 19 passed (361 s and 343 s)
   * - ``make eco-goals eco-goals-broken``
     - 04:48
     - passed: every slack within 5 ps of the frozen design's, and the
       case with a 6 ps loss failed as it must

The script stops after a phase in which a step failed, so it ended after
the engines' sign-offs because of the ECO top's failure. Its remaining
steps, as committed, were run from a script beside the checkout, with two
changes: each top sign-off took six jobs in place of four, and the frozen
top's sign-off started as soon as the frozen engine's had passed. The
committed script now holds the stamp in every make after the ECO engine
(commit f86c881), which changes none of the sign-off inputs.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ps)
     - record
     - notes
   * - ``doa_engine`` (frozen)
     - SIGNOFF PASS, release
     - +25.069 / +11.768
     - 16 of 16 items within 2%
     - equal to run 024's figures
   * - ``doa_engine-eco1``
     - SIGNOFF PASS, release
     - +25.009 / +11.739
     - 16 of 16 items within 2%
     - ``[frozen]``: ports, pins, pin order, outline and placement
       unchanged; 606 cells added, 155 removed, 0 moved, 0 resized, 1,351
       nets rerouted; mutants 30 of 30 (control 19 of 20), lines 98.3%
   * - ``doa_top`` (frozen)
     - SIGNOFF PASS, release
     - +36.687 / +6.035
     - 17 of 17 items within 2%
     - equal to run 024's figures
   * - ``doa_top-eco1``
     - SIGNOFF PASS, release
     - +36.561 / +5.202
     - 17 of 17 items within 2%
     - ``[frozen]``: ports, pins, pin order, outline and placement
       unchanged; 45 cells added, 4 removed, 0 moved, 0 resized, 95 nets
       rerouted; levels read the ECO engine's run; mutants 28 of 30
       (control 18 of 20), lines 98.75%

The ECO layouts of this run equal run 027's byte for byte (the final DEF of
both levels and the list of ECO cells), so the pictures of the ECO's cells
in ``doc/pictures/eco1`` show this run's layouts.

Logic added by unit
-------------------

From ``flow/eco/units.py`` on this run's routed netlists and ECO cell lists.
A gate counts to the unit of the first register, macro or port that it
feeds.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - cells
     - flops
   * - engine
     - ``u_loop_control``
     - 454
     - 76
   * - engine
     - ``u_target_buffer``
     - 100
     - 0
   * - engine
     - ``g_lane`` (hold multiplexers beside the lanes' registers)
     - 28
     - 0
   * - engine
     - ``u_load``
     - 22
     - 8
   * - engine
     - ``u_peak_search``, ``u_stage_control``
     - 1 each
     - 0
   * - engine
     - total
     - 606
     - 84
   * - top
     - ``u_config``
     - 37
     - 8
   * - top
     - ``u_dispatch``
     - 8
     - 0
   * - top
     - total
     - 45
     - 8

Where the new cells went
------------------------

The new cells stand on free sites next to the frozen cells that they
connect to. In the engine most of them form a band along the left side of
the central SRAM column, in its upper half, with a smaller group in the
middle of the left half and a thin trail down the same column to the
bottom edge; the right half has a few dozen. In the top all 45 stand in one
cluster at the spine's west end. The
pictures mark them in red on the routed layouts (``flow/eco/mark_cells.py``).

.. image:: ../doc/pictures/eco1/engine_eco_cells.png
   :width: 480
   :alt: routed engine with the ECO's 606 new cells marked

.. image:: ../doc/pictures/eco1/top_eco_cells.png
   :width: 640
   :alt: routed top with the ECO's 45 new cells marked

Before and after
----------------

``make eco-before-after ECO_RUN=029`` wrote this table from the run's four
sign-off reports, flat timing reports and routed netlists. Sign-off slack
is the worst over the modes at each level's sign-off corners; flat slack is
the project's own flat timing of both levels' routed netlists.

.. include:: 029-before-after.inc

Flat timing of the frozen design in this run equals run 024's (+17.1 ps
setup in ``func`` at SS, +4.2 ps hold in ``standby`` at FF). The
revision's worst flat hold path is the frozen one, from ``s_axis_tvalid``
into ``u_ingress.write_pointer``, 0.8 ps tighter; its worst flat setup is
in an engine's magnitude squarer. ``eco-goals``:

.. code-block:: text

   eco_goals: pass doa_engine setup frozen   +25.1 ps, ECO   +25.0 ps, change   -0.1 ps
   eco_goals: pass doa_engine hold  frozen   +11.8 ps, ECO   +11.7 ps, change   -0.0 ps
   eco_goals: pass doa_top setup frozen   +36.7 ps, ECO   +36.6 ps, change   -0.1 ps
   eco_goals: pass doa_top hold  frozen    +6.0 ps, ECO    +5.2 ps, change   -0.8 ps
   eco_goals: pass flat   setup frozen   +17.1 ps, ECO   +16.9 ps, change   -0.2 ps
   eco_goals: pass flat   hold  frozen    +4.2 ps, ECO    +3.4 ps, change   -0.8 ps
   eco_goals: PASS, every slack within 5 ps of the frozen design

Where the engine's wire length grew
-----------------------------------

The revision's engine has 14,904 um (4.8%) more signal wire than the frozen
engine, for 606 cells added and 155 removed. ``make eco-wire-growth
ECO_RUN=029`` (``flow/eco/wire_growth.py``) wrote the tables below from the
frozen and revision DEFs of both levels. Each net falls into one class by its
name and pins: new, removed, a start net whose pins changed, a start net with
the same pins whose wires, vias or patches changed, or unchanged. A net's pin
box is the half perimeter of the box around its pins' cells, taken at each
cell's origin, so it is an estimate to within a cell's width.

.. include:: 029-wire-growth.inc

The growth is in the new nets. The 609 new nets hold 13,449 um, 90% of the
change, and their wire is only 5% longer than their pin boxes. They are long
because the new logic joins registers that lie far apart in the frozen
placement, not because they detour. The dynamic-range stop drives the same
register in all four lanes (``eco1_n133`` reaches every lane's
``response_enable`` across 127 um). ``flow/eco/plan.py`` places a new gate
beside the logic that it reads, so nine gates at the engine's top edge feed
``u_target_buffer.stage_entry[55]`` to ``[63]`` near its bottom edge, each
through a slew buffer that repair put beside the gate (``net9685`` to
``net9693``, 91 to 103 um each). The 102 new nets longer than 50 um hold
half of the new wire. Long nets are routed on the upper layers, so M5 and M6
take 59% of the growth.

The 382 start nets whose pins changed grew by 3,073 um, against 2,566 um of
pin box. About 500 um of that is detour around the wires already in place,
and the rest is the reach to the new pins. Thirty of them are clock nets,
leaves and gated clocks that took the 84 new flops, one to four each. Their
wire grew by 680 um, because the new flops stand away from the other sinks
of their nets. The 155 removed cells took 1,647 um of wire with them.

The router also moved neighbours. 205 start nets whose pins did not change
have different wires, vias or patches. Their length changed by only +30 um
(428 more vias), but they lie on every layer from M1 to M6, and 195 of them
have a pin's cell within 5 um of a new cell. The ECO's route log shows that
the incremental global route of the touched nets left overflow around the
new cells and then rerouted the nets there as well. Six of these nets are clock nets
(``clknet_5_7__f_clk``, ``clknet_leaf_156_clk`` and four gated clocks),
whose length changed by under 0.03 um each. The specification's section
"Release 1.2 ECO" asks that only nets whose pins changed be rerouted, and
this run did not hold to that. The top shows the same pattern at a smaller
scale. Its 45 new nets and 39 start nets with changed pins add 614 um, its 4
removed nets take 64 um away, and 7 moved neighbours (one of them the clock
net ``clknet_10_1__f_clk``) add 0.2 um.

Sign-off's figures agree with the tables exactly, at both levels and on every
layer (312,077.809 and 326,982.279 um in the engine, 231,768.786 and
232,319.657 um in the top). Both sum the centre lines of the routed segments
in the DEF's NETS section, without vias, patches or supply wiring. The
``nets_rerouted`` figure (1,351 in the engine, 95 in the top) counts every
net whose wires, vias or patches differ, new and removed nets included. It is
the touched nets that the ECO's timing report counts (1,146 and 88), which
are exactly the new, removed and changed-pin classes, plus the moved
neighbours (205 and 7).

For release 1.3's metal-only ECO this matters more than the length. A
neighbour that the router moves changes the masks of its layers, and a moved
clock net changes the arrival at sinks that were never part of the change.
With the same routing steps no layer could be held unchanged. The metal-only
stage must route only the nets whose pins change and hold every other net's
wires as they are, and its table from ``make eco-wire-growth`` must show no
net in the class "same pins, rerouted".

What failed or went unchecked
-----------------------------

* The ECO top's first step failed on the stamp race above; it was run again
  alone, and its database equals run 027's.
* The tops' sign-offs ran with six jobs each, not the script's four.
* Sign-off's DRC ran on its sample of windows (41 of the engine's 204 at
  each engine level); markers in the 11 rules that stock blocks break too
  are not judged (26,400 in the frozen engine, 26,561 in the revision).
* Every figure that touches an SRAM rests on the macros' typical-only
  timing view and the power that ``power.macro_mw`` states, and is an
  estimate.
* The ECO's route moved 205 engine nets and 7 top nets whose pins did not
  change, six and one of them clock nets, although the specification
  reroutes only nets whose pins changed. The ``nets_rerouted`` goal (at
  most 2,000 in the engine and 200 in the top) bounds only the total, which
  passed at 1,351 and 95.
