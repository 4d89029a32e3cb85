021 Hand-off checks of release 1.1
==================================

This run closed four gaps in ``make handoff``: the UPF named pins that the
netlists do not hold, nothing tied the layout to the checkout, some scripts
assumed the design of the specification, and the top had no budget views for
scan shift. It ran on the routed databases and sign-off runs of the design of
the specification in ``build/``, at commit 4ee5b53 with the changes below not
yet committed. No stamped input of the layout was among them.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - command
     - time
     - result
   * - ``make -j3 handoff HANDOFF_RUN=021 THREADS=8``
     - 14 min 57 s
     - pass, both manifests written
   * - ``make handoff HANDOFF_RUN=021 THREADS=8``, twice more after changes
       to the UPF check alone
     - 2 min 59 s, 4 min 38 s
     - pass, the four UPF checks, the read-back comparisons and both
       manifests redone
   * - ``make handoff-broken THREADS=8``, after each of those
     - 3 min 51 s, 4 min 21 s
     - pass, every check failed on its damaged copy
   * - ``make handoff VARIANT=compact HANDOFF_RUN=021 THREADS=8``
     - 2 s
     - stops at the stamp check, because the compact product has no layout

.. code-block:: text

   stamps: PASS, 16 stages, 71 committed inputs as committed at commit 4ee5b5386155, 19 built inputs unchanged
   doa_engine upf: PASS, all 6 names of doa_engine.upf found in doa_engine.v
   doa_engine upf: PASS, all 10 names of doa_engine.upf found in doa_engine.physical.v
   doa_top upf: PASS, all 32 names of doa_top.upf found in doa_top.v
   doa_top upf: PASS, all 38 names of doa_top.upf found in doa_top.physical.v
   doa_engine: PASS, every item within 1 ps of sign-off
   doa_top: PASS, every item within 1 ps of sign-off
   doa_top func budget view: PASS, the view gives exactly the port budgets at every corner
   doa_top shift budget view: PASS, the view gives exactly the port budgets at every corner
   doa_top: PASS, outline and 215 pins agree between ... doa_top.lef and ... doa_top.gds
   build/handoff/doa_top/manifest.tsv: 35 files, design of the specification, sign-off doa_top, run 021,
     commit 4ee5b5386155, stamped inputs 71 committed files, as committed, tree modified (15 paths differ from the commit)

UPF names
---------

Synthesis merges each engine's clamp into the select logic of the result
merge, so ``u_clamp0/open`` to ``u_clamp7/open`` exist only in the RTL. In
the routed top, engine 4's ``result_data[0]`` meets its enable in an AO32
gate, four gates after the clamp enable register (a NAND with ``scan_en``,
an AND with the merge's grant, an OA21 with the fault state). No name on that
path is stable. The strategies now name the QN pin of the register that
synthesis keeps by name, ``u_power.clamp_enable\[N\]$_SDFF_PP0_/QN``, with
sense high. The UPF check reads each level's UPF against its netlist and its
netlist with supplies and fails on any name that it cannot find. The
netlist with supplies held VDD_AE as a wire, because the routed DEF has no
VDD_AE pin, so the export now adds a port for every supply net without one.

The check also traces each isolation signal forward through buffers,
inverters and at most four gates of more inputs, and needs every loaded
engine output to reach a gate in that cone. Each engine has 69 loaded
outputs, and ``result_data[29]`` to ``result_data[31]`` drive nothing.
With two gates, 61 or 62 outputs of each engine were not reached, with three
26, and with four, five or six none. With four, a strategy that names the
next engine's enable misses all 69.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top UPF against ``doa_top.v``
     - before
     - after
   * - isolation signals found
     - 0 of 8
     - 8 of 8
   * - VDD_AE a port of ``doa_top.physical.v``
     - no, a wire
     - yes
   * - check result
     - ``doa_top upf: FAIL, 8 problems``
     - PASS

Stamps and products
-------------------

The stamp check takes each stamp command from ``make -n`` of the top's GDS,
so it sees the same 16 stages and input lists that make would stamp now.
It passed here in 3 s. A copy of the build folder, made of links with the
stamps rewritten to its own path, also passes it apart from the one change
that each failing case makes.

Every hand-off script was read for names of the design of the specification.
Only the timing read-back named levels (``--level doa_engine``), which now
take ``ENGINE_NAME`` and ``TOP_NAME`` and must equal the ``name`` in each
``report.json``. A dry run (``make -n VARIANT=compact BUILD=...`` over a
scratch folder of empty files named as the compact layout's, with
``CHECK_STAMPS=true``) showed every command on that product's folders, with ``--level doa_engine-compact``,
``--report .../signoff/doa_top-compact/report.json`` and ``--product
'derivative compact'``.

Shift budgets
-------------

The shift views are made from each corner's ``shift`` SDC by the same script
as the functional ones. At SS the reference arrival is 526.7 ps, and an input
must arrive by 4,445.3 ps (10,000 - 28 - 526.7 - 5,000) and an output is
driven by 5,498.7 ps. All 420 port checks of each corner come back at 0
within 0.001 ps. The layout models meet the shift budgets with at least
26.6 ps at every corner, the same output hold as in func, since the budgets
use the same minimum delays.

Failing cases
-------------

.. code-block:: text

   FAIL setup scan_in[2] SS: slack -50.000 ps
   upf check: FAIL, set_isolation iso_engine3: no net or pin u_clamp3/open in doa_top.v
   upf check: FAIL, set_isolation iso_engine1: 69 of 69 outputs of u_engine1 drive no gate that
     u_power.clamp_enable\[2\]$_SDFF_PP0_/QN reaches
   FAIL build/handoff/broken/build/engine_be/route.stamp: flow/engine/route.tcl: the checked-out file
     differs from the one that built the layout (stamp 000000000000, now f97ce812cc09)
   FAIL build/handoff/broken/build/engine/global.stamp: build/handoff/broken/build/engine/floorplan.def:
     the built file differs from the one that the stage read (stamp 638567372edb, now f2303ad4f6dc)
   stamps: FAIL, 1 differences between the layout's stamps and the checkout; no manifest is written

Both stamp cases run the whole ``make handoff`` over the copied folder, which
stops at the check with no view and no manifest written. The compact hand-off
stopped the same way, with 16 lines such as ``FAIL
build/compact/synth/top.stamp: missing, so the stage was not built by this
flow``.

Not run or not checked
----------------------

* The compact hand-off beyond the stamp check, because it has no layout.
* A power-aware simulation or check of either UPF in a tool other than
  OpenROAD's ``read_upf``, which stores only the domains and strategies.
* The final engine database and DEF and the top's GDS are not hashed by any
  stamp.
* The sign-off reports record other hashes than the checkout for both GDS
  files, ``design.json``, ``designs/doa_engine.json`` and ``tb/doa_tb.sv``.
  The GDS files were written again after sign-off, and the others changed
  in later commits. None is a layout input, so the stamp check does not see
  them, and the timing read-back still agrees with sign-off.
