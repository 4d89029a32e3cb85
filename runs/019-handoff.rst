019 Hand-off views of release 1.0
=================================

``make -j3 THREADS=4 handoff HANDOFF_RUN=018`` ran in the checkout of run 018
after it had moved to commit d74e781, which adds the hand-off scripts and
changes nothing that the layouts or sign-off read. It wrote both levels'
folders under ``build/handoff/`` from run 018's databases and sign-off
reports in 12 minutes 41 seconds, and every read-back passed. Each manifest
names run 018, commit d74e781 and a clean tree, and the files were checked
against their manifests afterwards.

.. code-block:: text

   doa_top budget view: PASS, the view gives exactly the port budgets at every corner
   doa_top: PASS, every item at least 0 ns
   doa_engine: PASS, every item within 1 ps of sign-off
   doa_top: PASS, every item within 1 ps of sign-off
   doa_engine database: PASS, the database and the DEF agree
   doa_top database: PASS, the database and the DEF agree
   doa_engine netlist: PASS, the physical netlist links and matches the DEF
   doa_top netlist: PASS, the physical netlist links and matches the DEF
   doa_engine: PASS, outline and 214 pins agree between ... doa_engine.lef and ... doa_engine.gds
   doa_top: PASS, outline and 215 pins agree between ... doa_top.lef and ... doa_top.gds
   build/handoff/doa_top/manifest.tsv: 33 files, run 018, commit d74e7812a029, tree clean

Timing read-back
----------------

Each level was timed from its hand-off netlist, SPEF and SDC alone, the top
with the engine's hand-off Liberty views, in every mode at SS, TT and FF.
The 36 items of each level lie within 0.034 ps of sign-off's, the largest
being sign-off's own rounding. Some of the top's:

.. code-block:: text

   item                          sign-off ns  hand-off ns  diff ps  result
   setup/func/SS                    0.018881     0.018881    0.000  ok
   hold/func/FF                     0.007663     0.007663    0.000  ok
   output_setup/func/SS             0.094146     0.094146    0.000  ok
   setup/shift/SS                   0.673030     0.673029   -0.001  ok
   output_setup/shift/SS            4.588100     4.588134    0.034  ok
   hold/standby/FF                  0.007663     0.007663    0.000  ok

Budget views of the top
-----------------------

The top's Liberty views hold its port budgets, read from each corner's
hand-off SDC. In a chip-side wrapper at exactly the budgets, all 420 port
checks of each corner come back at 0 within 0.001 ps. The layout models
(``doa_top_layout_*.lib``) meet the same budgets with slack to spare:

.. list-table:: Layout models at the port budgets, worst slack (ps)
   :header-rows: 1

   * - corner
     - input setup
     - input hold
     - output setup
     - output hold
   * - SS
     - 52.6
     - 83.1
     - 57.3
     - 51.1
   * - TT
     - 129.0
     - 52.1
     - 119.6
     - 35.2
   * - FF
     - 166.3
     - 37.1
     - 155.1
     - 26.6

The layout models read input setup 33.7 ps better than sign-off at SS,
because a timing model carries no on-chip variation and the wrapper counts
from the midpoint of the reference register's early and late arrival.

Failing on damaged views
------------------------

``make THREADS=4 handoff-broken`` then ran on the same views and passed,
which means that every read-back failed on its damaged copy:

.. code-block:: text

   setup/func/SS                    0.025069     0.013069  -12.000  FAIL
   FAIL load_data[0]: no label load_data[0] on its shapes in the GDS
   FAIL outline: the GDS has ['(0,0;654048,464400)'] on DIEAREA, the LEF (0,0;654264,464400)
   FAIL VDD_AE: M9 (96.536,33.21;98.136,49.21) lies off the straps of VDD_AE in the DEF
   doa_engine DIEAREA      DEF 0 0 164512 116100              database 0 0 163512 116100              FAIL
   doa_engine netlist: FAIL, FILLER_ASAP7_75t_R has 113232 instances in the netlist and 113233 in the DEF
   FAIL setup s_axis_tdata[20] SS: slack -49.999 ps
   setup/func/SS                    0.018881    -0.239944 -258.825  FAIL

Open
----

* The UPF names each clamp's enable by its RTL pin (``u_clamp0/open`` and
  so on), which the flat netlists do not hold, so it is not read back
  against them. Every other name in it resolves in the synthesized netlist.
* The SDC is written for each mode and corner, since the budgets' reference
  register differs between corners, and it relies on session settings that
  its header states (clock gate views and check settings).
* The timing read-back uses the same kit views and SDC procedures as sign-off,
  so it shows that the hand-off files are complete and consistent, not that
  the timing is right.
* The budget views have no shift-mode budgets, and the output arcs assume
  the SDC's 10 fF load.
* The ODB is the place-and-route tool's own format, and the DEF is the
  portable copy.
