025 Hand-off views of release 1.1, both products
=================================================

``make -j2 THREADS=8 handoff HANDOFF_RUN=025`` and the same with
``VARIANT=compact`` ran in the checkout of run 024 at commit daec3b2, each
followed by ``make handoff-broken``, from run 024's databases and sign-off
reports. The default build's views had first been built at commit 5f70534
right after its release run; at daec3b2, whose hand-off scripts are the
same, make found them up to date, checked the stamps again and wrote the
manifests (177 s, and 231 s for the failing cases). The derivative's took
1,037 s. Every read-back passed, and every failing case failed as it must.

.. code-block:: text

   stamps: PASS, 16 stages, 71 committed inputs as committed at commit daec3b2969b1, 19 built inputs unchanged
   doa_engine upf: PASS, all 6 names of doa_engine.upf found in doa_engine.v
   doa_top upf: PASS, all 32 names of doa_top.upf found in doa_top.v
   doa_engine upf: PASS, all 10 names of doa_engine.upf found in doa_engine.physical.v
   doa_top upf: PASS, all 38 names of doa_top.upf found in doa_top.physical.v
   doa_top func budget view: PASS, the view gives exactly the port budgets at every corner
   doa_top shift budget view: PASS, the view gives exactly the port budgets at every corner
   doa_engine-compact: PASS, every item within 1 ps of sign-off
   doa_top-compact: PASS, every item within 1 ps of sign-off
   doa_engine netlist: PASS, the physical netlist links and matches the DEF
   doa_top: PASS, outline and 215 pins agree between build/compact/handoff/doa_top/doa_top.lef and ... doa_top.gds
   build/compact/handoff/doa_top/manifest.tsv: 35 files, derivative compact, sign-off doa_top-compact,
     run 025, commit daec3b2969b1, stamped inputs 71 committed files, as committed, tree clean

The lines above are the derivative's; the default build's are the same
with its own names, and its manifests say ``design of the specification``,
``sign-off doa_top`` and a clean tree at daec3b2.

Timing read-back
----------------

Each level was timed from its hand-off netlist, SPEF and SDC alone, the top
with the engine's hand-off Liberty views, in every mode at SS, TT and FF:
36 items a level. The largest difference from sign-off is 0.033 ps (engine)
and 0.039 ps (top) in the default build, and 0.046 ps and 0.027 ps in the
derivative.

Layout models at the port budgets
---------------------------------

Worst slack in ps of the top's layout models (``doa_top_layout_*.lib``) in a
wrapper at exactly the port budgets of each mode:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - product, mode, corner
     - input setup
     - input hold
     - output setup
     - output hold
   * - default, func, SS
     - 72.5
     - 63.5
     - 37.5
     - 84.7
   * - default, func, FF
     - 174.2
     - 25.1
     - 142.9
     - 48.9
   * - compact, func, SS
     - 53.0
     - 55.1
     - 50.9
     - 107.4
   * - compact, func, FF
     - 160.6
     - 29.6
     - 146.9
     - 48.1
   * - default, shift, SS
     - 1,121.8
     - 63.5
     - 4,559.7
     - 84.7
   * - compact, shift, SS
     - 1,234.6
     - 55.1
     - 4,622.0
     - 107.4

Failing cases
-------------

Each product's ``make handoff-broken`` damaged one copy of each kind of
view and showed its read-back failing: constraints, abstract, database,
physical netlist, both budget views, the layout model at the budgets, a UPF
naming a pin that the netlist does not hold, a UPF naming another engine's
clamp enable, the stamps of a copied build folder, and the stamps of a
folder whose stage output changed after the next stage read it.

Not run or not checked
----------------------

* A power-aware simulation or check of either UPF in a tool other than
  OpenROAD's ``read_upf``.
* The final engine database and DEF and the top's GDS are hashed by no
  stamp; the sign-off reports hash the GDS files as sign-off read them.
