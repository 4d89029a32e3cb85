014 Whole sign-off of both levels
=================================

The engine's layout of run 012 went through two whole sign-off runs. The
first (013, with ``--record``) passed every check and wrote the record, but
its verdict was FAIL, because the pending row that waited for the record
no longer covered a failure. With the row removed, the second (014) passed.
The top of run 013 then went through its whole run with ``--record``, after
the engine's report that gives its power and its verdict was in place.

Engine
------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 416 s
   PASS  drc          3 of 3 items passed, 1875 s
   PASS  mutants      2 of 2 items passed, 4159 s
   PASS  gatesim      20 of 20 items passed, 4395 s
   PASS  power        3 of 3 items passed, 4834 s
   PASS  ir           2 of 2 items passed, 4990 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cell_cycles=25572 bench_sustained_cycles=25540 synth_cells=44718
   die_area_um2=18984 core_area_um2=18683 cell_area_um2=7529.1 power_mw=86.543
   period_ns=0.943 setup_slack_ns=0.025069 hold_slack_ns=0.011768
   SIGNOFF PASS doa_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table:: Engine, run 008 against run 014
   :header-rows: 1

   * - figure
     - run 008
     - run 014
   * - setup, SS
     - +26.9 ps
     - +25.1 ps
   * - hold, FF
     - +12.9 ps
     - +11.8 ps
   * - router shorts
     - 1
     - 0
   * - power at the workload
     - 70 mW
     - 86.5 mW, 60.7 mW of it in the SRAMs
   * - IR drop, engine share 0.4%
     - 0.27%
     - 0.30% (2.1 mV)
   * - verdict
     - FAIL
     - PASS

The power rose because the SRAMs now count 1.5 mW each on top of their
Liberty power in the power check as well as in IR. The run took 83 minutes
with the top's DRC and the CI checks running beside it.

What the engine's pass leaves out, as its notes say:

* The equivalence check compares with ``scan_en`` at 0 and leaves the scan
  outputs out, and 2,232 of 18,872 compare points (the magnitude squarers'
  partial products) rest on 20,000 random cycles, not a proof.
* Two mutants survive the bench. One finishes a load packet only when its
  remaining count is 0 in place of at most 1 (``rtl/engine/doa_load.sv``
  line 155, ``finish_now``), which delays the end of a packet by at most a
  cycle. The other inverts a constant in the reset branch of lane 2's read
  enable for its first spectrum row (``rtl/engine/doa_lane.sv`` line 202,
  ``spectrum_read_enable``), so that the row may be read while reset is
  held, when nothing takes the data. Both are believed unobservable at
  the ports, which is argued, not proved, and no bench run yet tells them
  apart from the design.
* The SRAMs have only typical timing views and a power given by their
  Liberty and 1.5 mW each, so power and IR drop are estimates.
* DRC ran on 41 of the die's 204 windows, and 26,400 markers in 11 rules
  that stock blocks also break are not judged.

Top
---

.. code-block:: text

   PASS  slack        51 of 51 items passed, 721 s
   PASS  power        3 of 3 items passed, 751 s
   PASS  mutants      2 of 2 items passed, 954 s
   PASS  lvs          7 of 7 items passed, 1320 s
   PASS  ir           3 of 3 items passed, 1411 s
   PASS  drc          3 of 3 items passed, 3272 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_cell_cycles=25572 die_area_um2=1.9893e+05 power_mw=696.2
   period_ns=0.943 setup_slack_ns=0.018881 hold_slack_ns=0.007663
   SIGNOFF PASS doa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top, run 012 against run 014
   :header-rows: 1

   * - figure
     - run 012
     - run 014
   * - setup, SS
     - +12.2 ps
     - +18.9 ps
   * - hold, FF
     - -3.5 ps
     - +7.7 ps
   * - pins over the slew limit
     - 37
     - 0
   * - power at the workload, engines included
     - not judged
     - 696 mW
   * - IR drop, top share 2.0%
     - not judged (0.92% estimated)
     - VDD 0.40%, VDD_AE 1.42%, VSS 1.13%
   * - verdict
     - FAIL
     - PASS

With the engine's own 0.30%, VDD_AE drops 1.72% at the workload's load,
against the 2.4% that the 3% limit at 1.25 times the load allows. The maps
of both rails at both levels are in ``doc/pictures/ir_*.png``, drawn by
``make ir-maps`` from the runs' voltage files. The engines' supply pins are
one solver point each at the top, so the top's maps show an engine as one
colour.

What the top's pass leaves out, as its notes say:

* The engines are timed by their Liberty views, not flat. Flat timing with
  every engine's netlist and parasitics is the project's own check and
  passes (run 013).
* LVS traces the GDS's metal to the cells' and the engines' pins, with no
  device extraction, and does not look inside the engines, which passed
  their own run.
* DRC ran on 412 of the die's 2,059 windows, and 868,507 markers in 14
  rules that stock blocks also break are not judged.
* Three mutants survive the top's bench: an engine clock enable stuck at 1
  (``u_clock_gate2``), the configuration's reset stuck at 0, and the
  ingress's header condition stuck at 0 in the logic of
  ``register_packet``. The first changes only power; the other two are
  believed unobservable at the ports, which is argued, not proved.
* The record was written by this run, not compared.
