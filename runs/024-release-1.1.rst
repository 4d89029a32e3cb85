024 Release 1.1 sign-off of both products from a clean checkout
=================================================================

Both products were built and signed off in one fresh clone of commit
5f70534 with an empty build folder, at ``THREADS=8``:

.. code-block:: text

   make release THREADS=8                   6,163 s, 20 of 20 steps passed
   make route-engine final-top VARIANT=compact THREADS=8     493 s, beside the above
   make release VARIANT=compact THREADS=8    5,588 s, 19 of 20 steps passed

No earlier run's sign-off was taken: the build folders of runs 018 and 023
were gone, so both levels of both products were rebuilt to GDS and signed
off anew, each whole sign-off run alone on the machine. The derivative's
layout ran while the default build's engine was being signed off, and the
derivative's release run then found it up to date.

Every sign-off run says SIGNOFF PASS under ``--release``. The derivative's
run failed one step of the project's own, ``scan-segments-top``: placement
repair had put a buffer between ``u_engine7/scan_out[1]`` and its clamp, and
the segment tracer looked for the clamp on the engine's own net only, while
the scan shift simulation of the same routed netlist passed through every
chain. The tracer now follows buffers and inverters ahead of the clamp, and
a new step, ``scan-segments-top-broken``, shows it failing on a copy whose
clamp input is cut (commit 1390ef9). ``make recheck`` then ran at commit
daec3b2 in the same clone: it compared every input that each level's
sign-off run read with the checkout, and ran every own check of both
products again.

.. code-block:: text

   make recheck VARIANT=compact THREADS=8   233 s
     SIGN-OFF INPUTS SAME: 45 of 45     (doa_engine-compact)
     SIGN-OFF INPUTS SAME: 52 of 52     (doa_top-compact)
     18 passed, 0 failed
   make recheck THREADS=8                   277 s
     SIGN-OFF INPUTS SAME: 45 of 45     (doa_engine)
     SIGN-OFF INPUTS SAME: 52 of 52     (doa_top)
     18 passed, 0 failed

The commits between 5f70534 and daec3b2 change the segment tracer, the
Makefile's own-check list and committed pictures, none of which a sign-off
run reads. The rechecks rewrote the IR map pictures byte for byte as
committed, so the tree stayed clean.

Sign-off
--------

.. code-block:: text

   doa_engine            SIGNOFF PASS: 28 passed; n/a lock, frozen, antenna, rebuilt, levels, faults    2,538 s
   doa_top               SIGNOFF PASS: 29 passed; n/a lock, frozen, antenna, rebuilt, faults            2,924 s
   doa_engine-compact    SIGNOFF PASS: 28 passed; n/a lock, frozen, antenna, rebuilt, levels, faults    2,593 s
   doa_top-compact       SIGNOFF PASS: 29 passed; n/a lock, frozen, antenna, rebuilt, faults            2,721 s

   record: doa_engine 16 of 16, doa_top 17 of 17, doa_engine-compact 16 of 16, doa_top-compact 17 of 17
   goals:  doa_engine-compact die 15,799 um² (at most 16,500 and 18,984)
           doa_top-compact    die 168,123 um² (at most 175,000 and 198,930), cell_cycles 25,572 (at most 25,700)

Lock is not applicable in a clone that stands alone. The default engine's
figures equal release 1.0's (run 018) exactly, every one of its 14 recorded
figures. The default top differs from release 1.0 by the ingress hold repair
of run 020: setup +36.7 ps against +18.9, hold +6.0 against +7.7, 9,978
cells against 10,033. Its record check passed with setup 17.8 ps from the
recorded value against a band of 18.9 ps, so the top rows were recorded
again after this run (run 026). The derivative's top differs from its
record (run 023) by the port buffer kept on ``pwr_good`` (commit 792bf5b):
setup +19.6 against +27.5 ps, hold +11.1 against +8.3 ps.

The derivative against release 1.0
----------------------------------

Release 1.0 is run 018; "default" is the design of the specification as
rebuilt in this run, with the ingress repair of run 020. Placed figures are
from the flow's own reports (``build/engine/placed.log``, the engine's global
routing log and the floorplan rules); the rest from sign-off and the own
checks of this run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.0 (018)
     - default (024)
     - compact (024)
   * - engine die, core (um²)
     - 18,984, 18,683
     - 18,984, 18,683
     - 15,799, 15,528
   * - top die, core (um²)
     - 198,930, 26,983
     - 198,930, 26,983
     - 168,123, 22,683
   * - engine density at placement (floorplan rules), routed
     - 57.6%, 60.2%
     - 57.6%, 60.2%
     - 69.2%, 71.9%
   * - global route overflow, engine and top
     - none, none
     - none, none
     - none, none
   * - engine setup at SS, hold at FF
     - +25.1, +11.8 ps
     - +25.1, +11.8 ps
     - +28.5, +12.0 ps
   * - top setup at SS, hold at FF
     - +18.9, +7.7 ps
     - +36.7, +6.0 ps
     - +19.6, +11.1 ps
   * - flat setup at SS, hold at FF (worst mode)
     - +17.1, +9.3 ps
     - +17.1, +4.2 ps (standby)
     - +14.8, +11.9 ps
   * - IR drop, engine VDD and VSS
     - 0.30%, 0.30%
     - 0.30%, 0.30%
     - 0.30%, 0.30%
   * - IR drop, top VDD_AE, VSS, VDD
     - 1.42%, 1.13%, 0.40%
     - 1.42%, 1.13%, 0.39%
     - 1.30%, 1.16%, 0.40%
   * - VDD_AE at 1.25 times the load, both levels
     - 2.14%
     - 2.14%
     - 1.99%
   * - SLVT share (engine, top)
     - 13.1% (13.0%, 17.7%)
     - 13.1% (13.0%, 18.1%)
     - 14.4% (14.2%, 21.3%)
   * - power, engine and top
     - 86.5, 696.2 mW
     - 86.5, 696.2 mW
     - 86.1, 693.0 mW
   * - placed cells, engine and top
     - 51,801, 10,033
     - 51,801, 9,978
     - 51,064, 10,093
   * - cell area, engine and top (um²)
     - 7,529.1, 1,487.5
     - 7,529.1, 1,476.8
     - 7,462.3, 1,483.3
   * - wire length, engine and top (um)
     - 312,078, 231,708
     - 312,078, 231,769
     - 297,706, 208,496
   * - channels between engines
     - 10.152 um
     - 10.152 um
     - 10.368 um
   * - clock reference arrival R at SS, TT, FF
     - 527, 395, 321 ps (019)
     - 527.7, 394.9, 319.6 ps
     - 448.2, 337.2, 274.9 ps

The derivative's engine keeps its timing: the same synthesis, and shorter
wires (4.6% less wire) offset the denser rows. Its top loses 17 ps of setup
against the default build: its worst path is the ingress broadcast again,
``s_axis_tdata[50]`` through six hold buffers (131 ps) ahead of its port
buffer into ``u_ingress.entry_data[1][50]``, the hold repair that run 020
kept on the trunk that both entries share; in the default build only one
of them stands ahead of the port buffer. Why the derivative's repair put
six there was not traced. The narrower die moves the clock reference
80 ps earlier at SS. Flat setup is 2.3 ps tighter than the default
build's, and flat hold 7.7 ps better.

Own checks
----------

.. code-block:: text

   flat timing        default  func SS setup +17.1, FF hold +8.1; standby FF hold +4.2 ps
                      compact  func SS setup +14.8, FF hold +11.9 ps (every mode)
   floorplan rules    default  54% start utilization, placed 57.6%; compact 2,500 sites, placed 69.2%
   SLVT               default  13.1% of 424,386 cells; compact 14.4% of 418,605
   channels           default  10.152 um; compact 10.368 um (12 um at most)
   scan segments      both: 4 segments of 499 to 500 top flops, scan_en to every enable
   feed points        both: committed power.sources equal the bump map's
   standby, reset     both: PASS on the routed top netlist
   scan shift         both: 4 chains, at least 200 bits through each, engine and top
   IR maps            both: every rail; the broken voltage file fails

Not run or not checked here
---------------------------

* The earlier-run comparison of ``make release EARLIER_RUN=...`` was not
  used, since run 018's build folder no longer existed.
* Sign-off's DRC ran on a sample of windows at each level (default engine
  41 of 204, top 412 of 2,059; compact engine 36 of 168, top 348 of 1,740).
* The RTL check leaves 2,232 (default) and 2,240 (compact) engine compare
  points on random cycles, as in runs 018 and 023.
* Mutants: engine 30 of 30 and 19 of 20, top 28 of 30 and 18 of 20 in both
  products, with the survivors of release 1.0.
