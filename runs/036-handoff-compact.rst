Run 036: hand-off views of release 1.2.1, derivative compact
============================================================

``make THREADS=8 handoff VARIANT=compact HANDOFF_RUN=036`` ran in run 035's
build at commit d5485d4, from run 035's routed databases and sign-off
reports, into ``build/compact/handoff``. The views themselves had been
built and read back by the derivative's own checks of run 035 (``make
recheck VARIANT=compact``, 24.6 minutes with the rest of the own checks);
this run checked the stamps again and wrote the manifests, in 90 s. Every
read-back passed.

.. code-block:: text

   stamps: PASS, 17 stages, 82 committed inputs as committed at commit d5485d4a20d8, 22 built inputs unchanged
   doa_engine upf: PASS, all 6 names of doa_engine.upf found in doa_engine.v
   doa_top upf: PASS, all 32 names of doa_top.upf found in doa_top.v
   doa_top upf: PASS, all 38 names of doa_top.upf found in doa_top.physical.v
   doa_engine-compact: PASS, every item within 1 ps of sign-off
   doa_top-compact: PASS, every item within 1 ps of sign-off
   doa_top func budget view: PASS, the view gives exactly the port budgets at every corner
   doa_top shift budget view: PASS, the view gives exactly the port budgets at every corner
   doa_top: PASS, outline and 215 pins agree between build/compact/handoff/doa_top/doa_top.lef and build/compact/handoff/doa_top/doa_top.gds
   build/compact/handoff/doa_top/manifest.tsv: 35 files, derivative compact, sign-off doa_top-compact, run 036,
     commit d5485d4a20d8, stamped inputs 82 committed files, as committed, tree clean

The top folder's ``doa_top.upf`` is ``power/doa_top-compact.upf`` (sha256
3d9d2032aeb9...), whose isolation signals are ``u_clamp0.open`` to
``u_clamp7.open``. Each timing view was written in a session of its own
corner. The reference arrival R of the port budgets, the midpoint of the
reference register's early and late clock arrival in each functional SDC:

.. list-table::
   :header-rows: 1

   * - corner
     - reference register
     - early / late (ps)
     - R (ps)
   * - SS
     - ``u_station3.load_out_data[72]``
     - 418.091 / 483.672
     - 450.9
   * - TT
     - ``u_dispatch.credit[3][0]``
     - 322.661 / 371.200
     - 346.9
   * - FF
     - ``u_station3.load_out_data[89]``
     - 267.203 / 307.804
     - 287.5

Run 024's top of release 1.1 gave 448.2, 337.2 and 274.9 ps; the
integration notes now give these.

Failing cases
-------------

``handoff-broken`` ran among run 035's own checks on these views and every
damaged copy failed, among them the three UPF cases on the derivative's
own nets (``u_clamp3/open`` for ``u_clamp3.open``, engine 2's enable for
engine 1's, and the enable register for ``u_clamp0.open``), and
``handoff-upf-other`` failed the derivative's top against
``power/doa_top.upf`` (19 problems).

Not run
-------

* A power-aware simulation or implementation tool reading the UPF; only
  the project's UPF check in OpenROAD read it.
