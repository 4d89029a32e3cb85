013 Top timing closure and flat balance
=======================================

Run 012 left three misses at the top: hold at FF on the ingress inputs, slew
on the scan-enable tree and the missing buffer on ``rst_n``. Each had one
cause in the flow.

* The functional constraints hold ``scan_en`` at 0, and repair leaves a net
  under case analysis with all its loads. The tree that sign-off found was
  built by setup repair, not by the slew repair, and one BUFx2 drove 36
  scan-enable pins. The top's stages now repair slew, load and wire length
  with ``scan_en`` freed for that step, with 15% slew and 10% load margin.
* Timing repair at global route removed the input buffer on ``rst_n``,
  whose only load is the reset synchronizer. The port buffers are now
  marked do-not-touch when they are placed.
* The ingress inputs leave a few picoseconds between setup at SS and hold
  at FF. An RVT buffer's delay grows 1.9 times from FF to SS, an SLVT
  buffer's 1.6 to 1.7 times (the kit's Liberty, at 1 fF). Hold is now
  repaired with SLVT buffers only, aiming at 3 ps on extracted wires.

The first layout with these changes passed sign-off's timing groups at the
top, but flat timing with every engine's netlist failed (SS setup -9.6 ps,
SS hold -19.8 ps, FF hold -3.6 ps on the ingress). Over the flat design the
mean clock arrival is the engines' registers', and the top's registers came
late against it by a different amount at each corner:

.. list-table:: Mean clock arrival, late, over the flat design
   :header-rows: 1

   * - top tree
     - corner
     - top registers (ps)
     - engine registers (ps)
   * - RVT buffers
     - SS
     - 653.4
     - 618.7
   * - RVT buffers
     - FF
     - 372.9
     - 369.4
   * - LVT buffers
     - SS
     - 558.3
     - 557.4
   * - LVT buffers
     - FF
     - 336.1
     - 346.2

The engine's tree is LVT, whose delay grows less from FF to SS than the RVT
buffers that the top's tree builder chose by default. With the top's tree
built of LVT buffers as well, both levels' registers meet at both corners,
and the top's registers are clocked 95 ps earlier at SS. Sign-off's mean
clock arrival at the top is now 0.527 ns at SS.

.. list-table:: Top, before and after
   :header-rows: 1

   * - figure
     - run 012
     - run 013
   * - setup, SS, sign-off
     - +12.2 ps
     - +18.9 ps
   * - hold, FF, sign-off
     - -3.5 ps, 17 ends
     - +7.7 ps
   * - pins over the slew limit, sign-off
     - 37 (0.369 ns)
     - 0
   * - input ports without a buffer
     - ``rst_n``
     - none
   * - flat timing, setup at SS
     - -3.3 ps
     - +17.1 ps
   * - flat timing, hold at SS and FF
     - -2.5 ps (FF)
     - +23.0 ps (SS), +9.3 ps (FF)
   * - SLVT share, routed top
     - not measured
     - 17.7% (whole design 13.1%)

Lines from ``signoff run signoff/doa_top.toml --only slack,electrical,clocks``
on this layout (commit 1f85323)::

   PASS  electrical   19 of 19 items passed, 372 s
   PASS  slack        51 of 51 items passed, 373 s
   PASS  clocks       15 of 15 items passed, 489 s
   figures: period_ns=0.943 setup_slack_ns=0.018881 hold_slack_ns=0.007663

Flat timing (``make flat-timing``) passes in every mode at both corners.

Scan shift simulation now runs on the routed netlists of both levels
(``make scan-sim-engine scan-sim-top``). The engine's four chains hold 1,482
and 3 x 1,483 flops. Each of the top's four chains runs from ``scan_in``
through one chain of every engine, in the order u_engine0, 4, 1, 5, 2, 6, 3,
7, and then through about 500 of the top's flops to ``scan_out``, 12,355 to
12,364 flops in all. Both levels pass with 200 bits past the longest chain,
and a copy with one scan input tied low fails on exactly that chain
(``make scan-sim-engine-broken scan-sim-top-broken``). The simulation has no
delays and only shifts: capture and the switching of ``scan_en`` are left to
timing analysis in the ``shift`` mode.

The routed layout picture of the top in ``doc/pictures/top_routed.png`` is
from this run (``flow/top/image.tcl`` with ``IMAGE_STAGE=final``,
``IMAGE_RESOLUTION=0.927`` and the layers M2 to M7).
