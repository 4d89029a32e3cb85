Run 033: release 1.2.1, the 64-cycle wake in both products
==========================================================

Releases 1.0 to 1.2 and the derivative held the engines in reset for 16
cycles after power-good (terminal count 15 on a four-bit ``wake_count`` in
``doa_power``). With ``pwr_req`` already high, the wake started three edges
after ``pwr_good`` rose and ended 16 edges later, about 18 ns after
power-good, while the rail at the farthest engines settles up to 40 ns (43
cycles) after it. No reset edge fell on a settled rail, where an engine
needs 16 to clear its control state. The mend holds the wake for 64 cycles
(terminal count 63 on six bits), which leaves 24 reset edges on a settled
rail in that case.

This run built both products in this checkout, signed off both levels of
each without ``--release`` (the engine's size miss is open, and the release
bars allow nothing open), and ran their own checks. The figures of the
README's release 1.2.1 come from it.

Where the mend went
-------------------

The first build put the mend into ``rtl/`` (commit 9c6eb25). That changed
the design of the specification, which is the ECO's frozen start, so its
top was laid out anew, and the new top missed hold in sign-off's timing
checks:

.. code-block:: text

   fail hold/func/FF: -0.001928 ns (at least 0), s_axis_tvalid to u_ingress.space$_SDFF_PP1_/D
   figures: period_ns=0.943 setup_slack_ns=0.012278 hold_slack_ns=-0.001928

The new clock tree put ``u_ingress.space`` 62 ps after the register nearest
the mean arrival at FF, against which the port budgets count, and the
ingress data inputs lost setup to +12.3 ps (+36.7 ps in release 1.1). The
derivative's top, laid out anew from the same RTL, passed at +45.5 / +7.1
ps. The mend was therefore moved to a patch, ``eco/wake/rtl.patch``
(commit 792d1ec): ``rtl/`` stays release 1.1's, ``make`` rebuilds the frozen
top exactly (+36.687 / +6.035 ps, as in runs 024 and 029), ``eco1`` takes the
patch among its own, and the derivative's design files read a patched copy.
The derivative's netlist from that copy equals the one that its new top was
laid out from, so that layout was kept.

The testbench is locked, so its wake checks are a second patch,
``eco/wake/tb.patch``. Before the mend they fail in the first wake of the
``fault`` run (``make wake-bench-broken``):

.. code-block:: text

   MISMATCH pwr_ack rose at cycle 43, 23 cycles after pwr_good and 16 after pwr_req; the wake holds rst for 64
   MISMATCH probe: engine 0 left reset at cycle 44 after 0 reset edges on a settled rail, expected 16
   MISMATCH probe: engine 0's wake ended at cycle 44 after 16 reset edges, expected 64

With the mend, the probes report every wake of engine 0. In the ``sequence``
run the recovery from a loss of ``pwr_good`` with ``pwr_req`` held high
gives 64 reset edges, 24 of them on a settled rail, and a wake that
``pwr_req`` left ends in off after 64 edges:

.. code-block:: text

   probe: engine 0's wake ended at cycle 50996, 64 reset edges, 24 on a settled rail
   probe: engine 0's wake ended at cycle 103392, 64 reset edges, 43 on a settled rail, clock stopped
   probe: engine 0's wake ended at cycle 103586, 8 reset edges, 0 on a settled rail, clock stopped

The last line is a loss of ``pwr_good`` in the wake, which the sequencer
takes to fault at once. The ``standby`` run's request before the rail went
down gives the wake on ``pwr_good``'s rise with ``pwr_req`` high (24 settled
edges at cycle 152068), and the ``fault`` run's restart gives the recovery
with ``pwr_req`` held high (24 at cycle 101364).

The ECO of the top
------------------

``eco1``'s top plan now compares release 1.1's routed top with the netlist of
both patches. It adds 63 cells (the 8 flops of ``dynamic_range``, the 2 of
``wake_count[5:4]`` and 53 gates) and sweeps 26, against 41 and 4 for the
dynamic-range stop alone, because synthesis builds the patched sequencer's
next-state logic anew. Repair of the new logic adds 30 buffers. Sign-off's
``[frozen]`` reads 93 cells added, 26 removed, none moved or resized, and
211 nets rerouted, and the bounds in ``doa_top-eco1`` were set again from
these counts (120, 30 and 300). The engine's ECO is release 1.2's, with its
inputs unchanged.

Sign-off
--------

Each level ran whole, in the ``func``, ``shift`` and ``standby`` modes, with
five or six jobs, the engines side by side and then the tops. Every check
passed but the engine's size, which ``signoff/pending`` lists, so each
engine says SIGNOFF OPEN, and each top is open because its levels check
reads its engine's open run.

.. code-block:: text

   SIGNOFF OPEN doa_engine-eco1 (not signed off): 29 passed; open: size; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN doa_top-eco1 (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults
   SIGNOFF OPEN doa_engine-compact (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN doa_top-compact (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults
   fail cells: 44199 cells (at most 39000), buffers and ties aside; 26000 planned
   fail doa_engine: build/signoff/doa_engine-eco1/report.json says OPEN [open: listed at the block's level]

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ps)
     - notes
   * - ``doa_engine-eco1``
     - SIGNOFF OPEN (size)
     - +25.009 / +11.739
     - equal to run 029; 44,199 cells against 39,000; IR 0.30%, 86.7 mW;
       mutants 30 of 30 (control 19 of 20), lines 98.3%; record 16 of 16
   * - ``doa_top-eco1``
     - SIGNOFF OPEN (levels)
     - +37.159 / +6.036
     - ``[frozen]``: ports, pins, pin order, outline and placement kept;
       93 cells added, 26 removed, 0 moved, 0 resized, 211 nets rerouted;
       goals 9 of 9; 5,345 cells; VDD_AE 1.42%, VSS 1.13%, VDD 0.39%;
       697.6 mW; mutants 28 of 30 (control 18 of 20), lines 98.75%; DRC 0
       on the judged rules; record 17 of 17
   * - ``doa_engine-compact``
     - SIGNOFF OPEN (size)
     - +28.463 / +12.020
     - equal to run 024; 44,659 cells against 39,000; IR 0.30%, 86.1 mW;
       mutants 30 of 30 (control 19 of 20), lines 98.3%; record 16 of 16
   * - ``doa_top-compact``
     - SIGNOFF OPEN (levels)
     - +45.452 / +7.142
     - new layout; goals 3 of 3 (die 168,123 um2); 5,312 cells; VDD_AE
       1.30%, VSS 1.16%, VDD 0.37%; 692.6 mW; mutants 28 of 30 (control
       18 of 20), lines 98.7%; DRC 0 on the judged rules; record 17 of 17
       after its rows were written on this layout

The tops' ``record`` rows were written again from this run's layouts by
partial runs with ``--record`` before the whole runs read them: the
derivative's top moved by more than 2% (setup +19.6 to +45.5 ps, cell area
1,476.8 to 1,431.4 um2), and ``eco1``'s top by less.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 029)
     - release 1.2.1, ``eco1``
     - derivative, run 024
     - derivative, release 1.2.1
   * - wake (cycles)
     - 16
     - 64
     - 16
     - 64
   * - top setup / hold (ps)
     - +36.561 / +5.202
     - +37.159 / +6.036
     - +19.622 / +11.079
     - +45.452 / +7.142
   * - flat setup at SS / hold at FF (ps)
     - +16.9 / +3.4
     - +15.7 / +1.9
     - +14.8 / +11.9
     - +21.4 / +4.6
   * - top cells at synthesis (with buffers and ties)
     - 5,341
     - 5,346
     - 5,267
     - 5,313
   * - top power, engines included (mW)
     - 697.7
     - 697.6
     - 693.0
     - 692.6
   * - VDD_AE drop, top / at 1.25 times the load
     - 1.42% / 2.15%
     - 1.42% / 2.15%
     - 1.30% / 1.99%
     - 1.30% / 2.00%
   * - top wire length (um)
     - 232,320
     - 233,707
     - 207,865
     - 207,741


Own checks
----------

Each ran as committed, with eight threads, on this run's layouts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``eco1``: ``make eco-checks``
     - 14 of 14 pass: ``[frozen]`` exception lists, scan shift through
       every chain of both levels (top chains of 12,534, 12,534, 12,534 and
       12,525 flops), four-state standby and reset simulations of the
       routed top with 16 whole wakes of 64 edges each and a loss of
       ``pwr_good`` in wake cycle 60 that faults, the reset simulation
       failing the frozen top's 16-cycle wake (``eco-reset-sim-broken``),
       flat timing, SLVT share, the range proof and its failing bound, the
       range cases, the patched bench (12 runs with the probes) and its
       failing cases
   * - ``eco1``: flat timing at SS and FF
     - setup +15.7 ps (``func``, ``u_reset_sync`` to ``s_axis_tready``),
       hold +1.9 ps (``standby``, ``s_axis_tvalid`` into
       ``u_ingress.write_pointer``); frozen design +17.1 / +4.2 ps
   * - ``eco1``: ``make eco-goals``
     - pass: engine -0.1 / -0.0 ps, top +0.5 / +0.0 ps, flat -1.4 / -2.3 ps against the frozen design of this run, and the case with a 6 ps loss fails
   * - derivative: own checks (``make print-own-checks VARIANT=compact``)
     - 21 of 21 pass: flat timing, floorplan and scan rules with their failing cases, SLVT share (14.3%), channels (10.368 um), the top's scan segments, power sources, the four-state standby and reset simulations of the routed top with the 64-cycle wake, scan shift through every chain (top chains of 12,355, 12,364, 12,364 and 12,364 flops) with the failing cases, stamps, the patched bench (11 runs with the probes) and its failing case, the IR maps with their failing case, and the sign-off inputs' failing case
   * - derivative: flat timing at SS and FF
     - setup +21.4 ps (``func``), hold +4.6 ps (``standby``)
   * - CI (``.ci/run`` in a clean clone with an empty HOME)
     - 11 of 11 pass in 680 s at commit 58ae5c3 (1,808 s at 101e99f in two
       lanes beside the sign-offs)
   * - UPF check of the derivative's routed top (``power/check_upf.tcl``)
     - fails for every engine: the new synthesis no longer builds one
       clamp-enable net per engine (the clamp gates of engine 0 take 140
       different nets)

What went wrong in the run
--------------------------

* The engines' sign-offs started at 07:32 on the working tree that commit
  792d1ec then recorded, and the tops' at 08:52 and 08:59 at commit 6839014.
  Between the two, only ``eco1``'s top bounds and removed list (42146aa),
  which the tops read, and the wording of ``signoff/pending`` changed among
  the sign-off inputs.

* The first pair of engine sign-offs, started with every job that sign-off
  takes beside the top's layout, filled the machine's 47 GB, and the
  kernel stopped ``doa_engine-eco1`` at 07:03. Both engine sign-offs were
  started again with five and four jobs.
* A run of the own checks with ``THREADS=4`` remade the frozen engine, the
  frozen top and ``eco1``'s synthesis with four threads, because the thread
  count is part of each stage's stamp, and it was stopped while remaking
  ``eco1``'s engine ECO, before that stage wrote its database. The remade
  netlists equal the eight-thread ones, and every start cell of both frozen
  levels has the place that ``eco1``'s layouts keep, so the stamps were
  given the eight-thread line again and ``eco1``'s engine database, which
  its running sign-off read, was kept as built. The frozen engine's timing
  run, which had read the files as they were remade, was run again.
* ``eco-bench-broken`` built the patched testbench on release 1.1's RTL,
  whose 16-cycle wake the new wake checks fail as well, so it failed on
  more than the range folder. It now takes the sequencer from the wake's
  patched copy (commit 101e99f) and passes.

What was not run
----------------

* The release script ``make release-eco``, whose sign-offs run under the
  release bars, which allow no open item; nor a run from a clean clone.
* Whole sign-off of the frozen design; its timing groups ran (engine
  +25.069 / +11.768 ps, top +36.687 / +6.035 ps, equal to run 029) as the
  baseline of ``make eco-goals``.
* The hand-off views of both products, so the derivative's UPF was checked
  only by running the UPF check on its routed netlist.
* The checks beyond CI (``make checks-more``), whose RTL and cases are
  release 1.2's apart from the wake's patches, other than the wake bench
  runs above.
* A wake that ``pwr_req`` leaves is checked for its 64 edges by the RTL
  probes only, not in the gate-level simulations.
