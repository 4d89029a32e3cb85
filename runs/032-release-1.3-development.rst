Run 032: release 1.3's revisions in a development build
========================================================

The main checkout at commit 14a2232 built the frozen design, ``eco1``,
``eco2`` and ``eco3`` in one empty build folder with ``make eco eco2 eco3
THREADS=8``. The frozen design and ``eco1`` came out as in run 029: sign-off's
timing groups (``make timing-engine-eco1 timing-top-eco1``) gave engine
+25.009 / +11.739 ps and top +36.561 / +5.202 ps, run 029's figures to the
femtosecond. Neither revision had a whole sign-off. Each level was judged by
sign-off's layout, logic and timing checks (``signoff run ... --only
frozen,equiv,slack,clocks,electrical,routing,placement,structure``) and by
the revisions' own checks (``make print-eco2-checks``, ``print-eco3-checks``),
IR maps and goals aside.

Spare cells (``eco2``)
----------------------

The stage first failed at the top with "spare_g17_flop1 has no free leaf left
in a chain": the greedy pick of a leaf and a chain for each spare flop had
left the groups at the spine's east end nothing. The fixes, in commits
63282d5 to 14a2232, were these:

* A depth-first search gives every spare flop a splice so that each chain
  gets exactly its share, the spare with the fewest open splices first, with
  a matching of spares to chains as the bound. It settles both levels in 37
  to 57 steps.
* A spare hangs only on a net that drives register clock pins alone, and
  the arrival change is taken at the leaf's farthest sink. Measured at one
  sink, a leaf that the search expected to move by 2.53 ps moved by 7.65 ps.
  Every used leaf is measured again with all its spares.
* Equivalence left the next state of 12 engine and 3 top spares undecided
  (``error registers: 12 of 6061 registers' next states are undecided``):
  those sat behind clock gates, where a spare holds its state while the gate
  is off. Spares now take ungated leaves, and a gated one only where no
  ungated leaf is in reach.
* The two flops of a group may share a leaf and go one after the other
  before one chain flop. The top's registers near some groups are sparse or
  gated, and its limit is 6 ps of arrival change, which leaves every sink
  9 ps of hold. The eastmost group took an ungated leaf 83 um away before the
  last fix, which broke the clock slew limit (60.82 ps at
  ``spare_g17_flop1/CLK``), and now takes its gated leaf.

.. list-table::
   :header-rows: 1

   * - ``eco2``
     - engine
     - top
   * - groups, spare cells
     - 23, 483
     - 18, 378
   * - cells added, removed, moved, resized (``[frozen]``)
     - 437, 0, 0, 0
     - 342, 0, 0, 0
   * - nets rerouted
     - 184
     - 153
   * - chains
     - 1,515, 1,515, 1,515, 1,516
     - 12,630, 12,630, 12,630, 12,639
   * - spare flops over the 1 ps aim, leaves used, largest leaf change
     - 3 of 46, 26 leaves, 1.44 ps
     - 28 of 36, 20 leaves, 5.61 ps
   * - delay cells on the spares' links
     - 0 of 8
     - 0 of 8
   * - setup / hold (ps), against ``eco1``
     - +24.630 / +11.736 (-0.4 / -0.0)
     - +32.871 / +6.007 (-3.7 / +0.8)
   * - wire length (um)
     - 327,780
     - 234,848

The engine passes every check that ran. The top passes them all too, but its
setup is 3.7 ps below ``eco1``'s, against the 2 ps goal. The worst setup path
is the ingress input to ``u_ingress.entry_data[1][57]``, whose budget counts
from the register nearest the mean clock arrival. The spare flops are
registers, so they move the mean, and the reference moved from
``u_station2.load_out_data[63]`` to ``u_station3.load_out_data[117]``, which
the clock reaches later. Flat timing of ``eco2`` gives +16.9 ps of setup at SS
(``eco1`` +16.9) and +2.4 ps of hold at FF in standby (``eco1`` +3.4).

The own checks of ``eco2`` passed, and each failing case failed: scan shift
through every chain, flat timing, SLVT 12.9%, channels 10.152 um,
``cell_cycles`` 25,572 and the spare lists (483 and 378 spares).

Metal-only change (``eco3``)
----------------------------

The top's plan stopped first on functions that no spare has (OR4, AO32) and
then on its own equivalence check (``the patched start still differs``).
Two faults of ``flow/eco/metal.py`` caused the second: intermediate nets of a
three-cell decomposition reused names already given, and a new value that
several start nets took drove only the last of them. Both were fixed
(6e9c2a3), and the plan now matches the patched RTL's netlist on 32,768
vectors at both levels. The engine's first route missed setup by 114 ps,
because an OR5 drove ten new inputs across the engine. A start net that four
or more new cells read now takes a spare buffer beside its driver, and a
repair buffer that drove a net now driven anew keeps its loads and takes the
new value at its input. Every route holds all other nets (run 031).

.. list-table::
   :header-rows: 1

   * - ``eco3``
     - engine
     - top
   * - spares used, start cells freed
     - 10 gates, 10 freed
     - 42 gates and 2 flops, 17 freed
   * - nets whose pins changed, other nets rerouted
     - 38, 0
     - 95, 0
   * - ``[frozen]`` (base layers, held layers, ports, pins, outline)
     - passes, 11 of 11
     - passes, 10 of 10, with the two renamed flops kept in master and
       place, so that no ``except`` entry is needed
   * - equivalence
     - passes
     - passes, the two used flops renamed to ``u_power.wake_count[4]`` and
       ``[5]``
   * - setup / hold (ps), against ``eco1``
     - +24.619 / +11.736 (-0.4 / -0.0)
     - -1,068.3 at SS, 30 endpoints missing
   * - nets rerouted (``[frozen]``), wire length (um)
     - 38, 328,648
     - n/a

The engine passes every check that ran. At the top, sign-off's slack and
electrical checks fail (slew up to 0.456 ns against 0.32 on the change's
spare gates), and the others that ran pass. The top's change is correct: the
four-state reset and standby simulations on its routed netlist hold the
64-cycle wake in every engine (``make eco3-reset-sim eco3-standby-sim``), and
scan shift passes through every chain. Its timing is far from closed. The
patched RTL's synthesis restructured ``doa_power``'s next-state logic, so the
plan copies 21 gates, which became 42 spares in six groups along the spine,
13 levels deep on x1 cells with 40 to 80 um between groups. The flow's final
report (``build/eco3/top/final.paths.rpt``) shows the worst path::

  Startpoint: u_power.wake_count[1]$_SDFF_PP0_
  Endpoint: u_power.seen_low$_SDFFE_PP1P_
   170.20 1013.60 ^ spare_g09_inv1/Y (INVx1_ASAP7_75t_R)
   235.30 2010.36 ^ spare_g10_mux/Y (AO22x1_ASAP7_75t_R)
   301.74 2312.09 v spare_g05_nor2/Y (NOR2x1_ASAP7_75t_R)
         -1120.28   slack (VIOLATED)

Flat timing of ``eco3`` fails the same way (-1,120.3 ps at SS in ``func``
and ``standby``). The next step is to plan the top's change for timing: take
the 17 start cells that it frees inside ``doa_power`` as spares for the
change itself, keep its cells within one or two groups, and map the changed
cone from the patched RTL's difference rather than from its synthesis.

Second plan
-----------

The plan then ran twice (commit 4c0da56): the second plan may take the
start cells that the first frees as candidates, since they lie where the
changed logic was. The engine now uses 7 spares and 3 freed start cells
and reroutes 36 nets; it passes every check that ran again (setup
+24.648 ps, hold +11.736 ps), with the
base layers and the layers above M6 unchanged. The top uses 27 spares, 9
freed cells of ``doa_power`` and 2 spare flops, and reroutes 89 nets, none
outside the change. Its setup rose from -1,068 to -615 ps at SS (30
endpoints, -6.43 ns in all; -45 ps at FF), its worst slew fell to 0.412 ns,
and clocks now pass. The worst path still crosses the spine, from
``pwr_req`` through a spare buffer, a freed AO221 and three spares in
groups g10, g05 and g08, 100 to 290 ps a stage. Flat timing gives -636.7 ps
at SS. Scan shift and the four-state reset and standby simulations pass on
the new routed netlist as before.

Sign-off's ``[frozen]`` of the top passes (12 of 12 with ``placement``
kept and the two spare names listed under ``except``), but its figures
count the two renamed flops as 2 cells added and 2 removed, against the
goals of 0, although ``base_layers`` finds every cell in its place. These
two goals stand in ``signoff/pending`` with a ``tool:`` reason.

What was not run
----------------

No whole sign-off of ``eco2`` or ``eco3`` was run, so bench, gate-level
simulation, mutants, coverage, power, IR, DRC and LVS of the revisions are
unchecked, and so are the ECO goals on sign-off reports, the hand-off of the
revisions and the release script. The top's setup goal of ``eco2`` and every
timing figure of ``eco3``'s top miss, and they stand in ``signoff/pending``.
