030 Hand-off views of release 1.2, ECO revision eco1
====================================================

``make THREADS=8 handoff REVISION=eco1 HANDOFF_RUN=030`` ran in the
checkout of run 029, moved to commit 1584b12 (which adds records and the
release script's stamp fix, none of them a stamped input), from run 029's
ECO databases and sign-off reports, into ``build/handoff-eco1``. It took
2,060 s, one job at a time. Every read-back passed.

.. code-block:: text

   stamps: PASS, 24 stages, 91 committed inputs as committed at commit 1584b12173ee, 83 built inputs unchanged
   doa_engine upf: PASS, all 6 names of doa_engine.upf found in doa_engine.v
   doa_engine upf: PASS, all 10 names of doa_engine.upf found in doa_engine.physical.v
   doa_top upf: PASS, all 34 names of doa_top.upf found in doa_top.v
   doa_top upf: PASS, all 40 names of doa_top.upf found in doa_top.physical.v
   doa_engine-eco1: PASS, every item within 1 ps of sign-off
   doa_top-eco1: PASS, every item within 1 ps of sign-off
   doa_top func budget view: PASS, the view gives exactly the port budgets at every corner
   doa_top shift budget view: PASS, the view gives exactly the port budgets at every corner
   doa_top-eco1: PASS, every item at least 0 ns
   doa_top-eco1: PASS, every item at least 0 ns
   doa_engine database: PASS, the database and the DEF agree
   doa_top database: PASS, the database and the DEF agree
   doa_engine netlist: PASS, the physical netlist links and matches the DEF
   doa_top netlist: PASS, the physical netlist links and matches the DEF
   doa_engine: PASS,
     outline and 214 pins agree between build/handoff-eco1/doa_engine/doa_engine.lef and build/handoff-eco1/doa_engine/doa_engine.gds
   doa_top: PASS,
     outline and 215 pins agree between build/handoff-eco1/doa_top/doa_top.lef and build/handoff-eco1/doa_top/doa_top.gds
   build/handoff-eco1/doa_engine/manifest.tsv: 22 files, design of the specification, ECO revision eco1,
     sign-off doa_engine-eco1, revision eco1 from build/engine_be/final.odb, run 030,
     commit 1584b12173ee, stamped inputs 91 committed files, as committed, tree clean
   build/handoff-eco1/doa_top/manifest.tsv: 35 files, design of the specification, ECO revision eco1,
     sign-off doa_top-eco1, revision eco1 from build/top/final.odb, run 030, commit 1584b12173ee,
     stamped inputs 91 committed files, as committed, tree clean

The stamp check found every stage of the chain, the frozen design's and
the ECO's, with its committed inputs as committed and its built inputs
unchanged. Each UPF check also found every isolation strategy's signal on
the clamp gates of its engine in the revision's netlists (``iso_engine0``:
``_03377_`` on 10 clamp gates of ``u_engine0``, and so on, with engine 7's
clamps under three strategies), since the ECO touched no clamp.

The manifests name the product (``design of the specification, ECO
revision eco1``), the commit, the revision's three patches with their
hashes and the frozen level's database that the ECO started from.

Failing cases
-------------

``make handoff-broken REVISION=eco1`` (245 s) damaged one copy of each
kind of the revision's views and showed its read-back failing: constraints,
abstract, database, physical netlist, both budget views, the layout model
at the budgets, a UPF naming a pin that the netlist does not hold, a UPF
naming another engine's clamp net, a UPF naming the clamp enable register
in place of the net on the clamp gates (``register.upf``), the stamps of a
copied build folder whose ECO stage script differs from the checkout, and
the stamps of a folder whose stage output changed after the next stage read
it. Its last line: ``handoff-broken: every read-back failed on its damaged
copy, as it must``.

Not run or not checked
----------------------

* A power-aware simulation or check of either UPF in a tool other than
  OpenROAD's ``read_upf``, as in release 1.1.
* The final engine database and DEF and the top's GDS are hashed by no
  stamp; the sign-off reports hash the GDS files as sign-off read them.
