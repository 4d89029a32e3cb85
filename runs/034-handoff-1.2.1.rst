Run 034: hand-off views of release 1.2.1, ECO revision eco1
==========================================================

``make THREADS=8 handoff REVISION=eco1 HANDOFF_RUN=034`` ran in run 033's
build at commit 4c63f47, from run 033's ECO databases and sign-off reports,
into ``build/handoff-eco1``. It took about 24 minutes. Every read-back
passed.

.. code-block:: text

   stamps: PASS, 24 stages, 93 committed inputs as committed at commit 4c63f47be240, 83 built inputs unchanged
   doa_engine upf: PASS, all 6 names of doa_engine.upf found in doa_engine.v
   doa_top upf: PASS, all 34 names of doa_top.upf found in doa_top.v
   doa_top upf: PASS, all 40 names of doa_top.upf found in doa_top.physical.v
   doa_engine-eco1: PASS, every item within 1 ps of sign-off
   doa_top-eco1: PASS, every item within 1 ps of sign-off
   doa_top func budget view: PASS, the view gives exactly the port budgets at every corner
   doa_top shift budget view: PASS, the view gives exactly the port budgets at every corner
   doa_top: PASS, outline and 215 pins agree between build/handoff-eco1/doa_top/doa_top.lef and build/handoff-eco1/doa_top/doa_top.gds
   build/handoff-eco1/doa_top/manifest.tsv: 35 files, design of the specification, ECO revision eco1,
     sign-off doa_top-eco1, revision eco1 from build/top/final.odb, run 034, commit 4c63f47be240,
     stamped inputs 93 committed files, as committed, tree clean

The manifests name the revision's five patches with their hashes
(``eco/model.patch``, ``eco/rtl.patch``, ``eco/tb.patch``,
``eco/wake/rtl.patch`` and ``eco/wake/tb.patch``) and the frozen level's
database that the ECO started from. The UPF of release 1.1 holds for the
revision, since its ECO keeps every clamp gate and its enable net.

The stamp check first stopped at once with ``stamps.plan names no stamp``.
Since commit 1c3ac4c each make writes a new stamp under a name of its own
and renames it, and the check still read the older form of the stamp
command, so no hand-off could run after run 030. The check now reads both
forms (commit 4c63f47), and it found every stage of the chain with its
committed inputs as committed and its built inputs unchanged, which also
shows that the frozen levels that run 033 remade with four threads and
restamped match what the next stages read.

Failing cases
-------------

``make handoff-broken REVISION=eco1`` damaged one copy of each kind of the
revision's views and showed its read-back failing, the stamps of a copied
build folder whose ECO stage script differs from the checkout among them:

.. code-block:: text

   FAIL build/handoff-eco1/broken/build/eco1/engine_be/eco.stamp: flow/eco/engine.tcl: the checked-out file differs from the one that built the layout (stamp 000000000000, now 29625d82cc40)
   stamps: FAIL, 1 differences between the layout's stamps and the checkout; no manifest is written
   handoff-broken: every read-back failed on its damaged copy, as it must

The derivative's hand-off was not run, since its UPF does not describe its
new top (run 033).
