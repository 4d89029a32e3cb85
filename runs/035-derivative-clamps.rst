Run 035: the derivative's clamp enables kept as nets, and its top laid out again
===============================================================================

Run 033 laid the derivative's top out anew from a new synthesis of release
1.1's RTL with the wake's patch. That synthesis no longer built each
engine's clamp enable as one net: the clamp gates of engine 0 took 140
different nets. Every isolation strategy of ``power/doa_top.upf`` names a
net of release 1.1's synthesis, so the project's UPF check failed on the
derivative's routed top for every engine, and the derivative's hand-off was
not run. Checked again at the start of this run on run 033's routed top:

.. code-block:: text

   upf check: FAIL, set_isolation iso_engine0: 69 of 69 outputs of u_engine0 drive no gate that _03377_ reaches
   upf check: FAIL, set_isolation iso_engine0: _03377_ is on no clamp gate of u_engine0, whose clamp gates take _02503_ and _02502_ and ...
   ...
   doa_top upf: FAIL, 19 problems in doa_top.upf against final.v

The mend
--------

A UPF that names the nets as that synthesis built them would have eight
strategies of up to 140 signals each, whose names the next synthesis
changes again, and an integrator's tool would see no one isolation control
per engine. The derivative's sources instead keep the wire ``open`` of
each ``doa_clamp`` (``enable | scan_en``) as one net through synthesis, with
a ``keep`` attribute that ``power/clamp.patch`` adds to the derivative's
source copy only (``build/compact/wake/src``, beside the wake's patches).
``rtl/`` and the product of record are untouched. After flattening, the
net is ``u_clamp0.open`` to ``u_clamp7.open``, driven by one NAND2 each and
loading the clamp gates and the result merge's select gates.
``power/doa_top-compact.upf`` names these eight nets, one strategy an
engine; its domains, supplies and states are ``doa_top.upf``'s. The
derivative's hand-off copies it as ``doa_top.upf``.

The kept net costs nothing at synthesis: 5,305 cells against 5,313 before,
and an estimated slack of +73.6 ps against +69.7 ps. The UPF check passed on
the synthesized netlist (32 names) before the layout started.

The derivative's own checks now hold its hand-off but for the manifests
(``handoff-upf``, ``handoff-upf-other``, ``handoff-timing``,
``handoff-budgets``, ``handoff-layout`` and ``handoff-broken``), and the new
``make handoff-upf-other VARIANT=compact`` checks that the derivative's top
fails the UPF of the design of the specification.

Layout
------

``make final-top VARIANT=compact THREADS=8`` at commit f896854 laid the top
out again from the new synthesis, on the derivative's engine of release
1.1, whose database is unchanged. Every stage ran (about a minute in all);
the router ended with 0 violations and 0 antenna violations. The flow's own
final report read setup +28.4 ps at SS and hold +0.8 ps at FF.

.. image:: ../doc/pictures/compact/top_routed.png
   :width: 480
   :alt: the derivative's routed top

Sign-off
--------

Both derivative levels had their whole sign-off in all three modes, the
engine with five jobs from 12:48 (commit f896854 with the design files'
clamp paths), the top with six jobs from 14:36, after its ``record`` rows
were written from this layout by partial runs with ``--record``
(``size,placement,routing,slack``, then ``power`` once the engine's run had
ended): the top's setup moved from +45.5 to +26.3 ps, hold from +7.1 to
+3.7 ps, cell area from 1,431.4 to 1,468.8 um2 and wire from 207,741 to
210,326 um.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ps)
     - notes
   * - ``doa_engine-compact``
     - SIGNOFF OPEN (size)
     - +28.463 / +12.020
     - equal to runs 024 and 033; 44,659 cells against 39,000; IR 0.30%,
       86.1 mW; mutants 30 of 30 (control 19 of 20), lines 98.3%; record
       16 of 16; 28 checks passed, in 2,898 s
   * - ``doa_top-compact``
     - SIGNOFF OPEN (levels)
     - +26.283 / +3.688
     - new layout; goals 3 of 3 (die 168,123 um2); 5,304 cells; VDD_AE
       1.30%, VSS 1.16%, VDD 0.42%; 692.8 mW; mutants 28 of 30 (control
       18 of 20), lines 98.7%; DRC 0 on the judged rules; record 17 of 17;
       29 checks passed, in 2,491 s

The top's worst paths are at the ingress ports: setup from
``s_axis_tdata[127]`` into ``u_ingress.entry_data[1][127]`` at SS, hold
from ``s_axis_tvalid`` into ``u_ingress.write_pointer`` at FF. Run 033's
layout of the same top had +45.5 / +7.1 ps on the same kind of paths; the
new synthesis differs in the kept nets and in the cells' order, and the
new layout has 9,884 placed cells in the top against 9,465, with a larger
SLVT share (24.3% against 16.4%). Both slacks pass; no margin was sought.

Own checks
----------

``make recheck VARIANT=compact THREADS=8`` (three lanes) found every
sign-off input of both runs unchanged in the checkout (45 of 45 for the
engine, 52 of 52 for the top) and passed all 27 own checks in 1,473 s:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - flat timing at SS and FF
     - setup +15.1 ps (``func``, ``s_axis_tvalid`` into ``u_ingress.space``),
       hold +0.5 ps (``standby`` at FF, ``s_axis_tvalid`` into
       ``u_ingress.write_pointer``)
   * - four-state reset and standby simulations of the routed top
     - pass: 16 whole wakes of 64 edges over 8 engines, a loss of
       ``pwr_good`` in the wake giving one fault beat with ``pwr_ack`` low,
       744 port checks (reset); 1,999 always-on flops and 210 clock gates
       checked at every edge with each engine forced unknown while off
       (standby)
   * - scan shift through every chain of both levels' routed netlists
     - pass: top chains of 12,355 (inverting), 12,364, 12,364 and 12,364
       flops (not inverting), at least 200 bits through each; the failing
       cases fail
   * - SLVT share, channels, scan segments, power sources, floorplan rules,
       stamps, IR maps
     - pass: 14.4% (top 24.3%), 10.368 um, 4 segments of 499 to 500 flops
       with ``scan_en`` on every enable, the committed sources, each with
       its failing case
   * - patched bench and its failing case
     - pass: every run with the probes, 64 reset edges in every whole wake;
       the 16-cycle wake fails
   * - hand-off but for the manifests
     - pass: ``doa_top.upf`` (the derivative's) found whole in both top
       netlists, 32 names in ``doa_top.v`` and 38 in ``doa_top.physical.v``;
       both levels' views within 1 ps of sign-off in every mode at SS, TT
       and FF; budget views at exactly the budgets; databases, physical
       netlists and abstracts read back
   * - ``handoff-upf-other``
     - the derivative's top fails ``power/doa_top.upf`` with 19 problems,
       as it must
   * - ``handoff-broken``
     - every damaged copy fails, the three UPF cases on the derivative's
       own net names included

What was not run
----------------

* Nothing of the product of record: its UPF, netlists, layouts and hand-off
  (run 034) are unchanged.
* ``make release`` for the derivative, whose release bars fail while the
  engine's size miss is open.
* The checks beyond CI (``make checks-more``).
