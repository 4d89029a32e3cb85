020 Hold buffers on the ingress inputs
======================================

Run 018 left the top's worst setup path at SS (+18.9 ps) on the ingress
input ``s_axis_tdata[20]``, whose four hold buffers ahead of the port buffer
took 120 ps at SS. This run started from commit d33263f, with the routed
copy of both levels that this commit builds. It asked which hold check
called for those buffers, and changed the top's hold repair so that the
ingress data inputs get their hold delay in buffers that setup repair can
no longer swap for slower cells.

Cause
-----

Each ``s_axis_tdata`` bit and ``s_axis_tlast`` drive exactly two registers,
the two entries of the ingress skid buffer (``u_ingress.entry_data[0][b]``
and ``[1][b]``, ``entry_last[0]`` and ``[1]``). Both entries sit in the
ingress fence. For 120 of the 129 inputs they are clocked within 1 ps of
each other, and for the rest within 9 ps, so the two ends of an input need
nearly the same hold delay, and a trunk ahead of the fork is the right place
for it.

The hold check is real. The specification's limits hold the input's
minimum delay at 0% of the period, counted from the mean clock arrival, and
a port path shares no clock path with its register, so the 5% derates act
on the whole latency of about 320 ps at FF. Without their hold buffers the
258 data ends would miss hold at FF by 26.3 ps on average in sign-off's own
session (20 to 31 ps). The check is the same in ``func``, ``shift`` and
``standby``. FF sets the delay, because an SLVT buffer gives 1.6 times its
FF delay at SS.

The delay was bought more than once. For ``s_axis_tdata[20]`` the clock
tree stage inserted ``hold2821`` to ``hold2823`` (33.8 ps at FF) where both
ends missed by 23.7 ps, and the repair landed at +10.1 ps, since it aims
about 10 ps past its margin. The global route stage then added ``hold5174``
under its 10 ps margin, and its setup repair, which sizes every cell for
slack and area, swapped ``hold2821`` from a BUFx2 SLVT to a BUFx4 RVT
(50.6 ps at SS). In sign-off's session the bit ended with 55.8 ps of hold
buffers at FF against a need of 24.2 ps. Of the 601 hold buffers on these
inputs, 19 had become RVT.

Fix
---

``repair_hold_fast_buffers`` in ``flow/top/setup.tcl`` now repairs hold
twice. The first pass repairs every other end to the stage's margin while a
hold false path from the ingress data inputs hides their ends. The second
pass repairs to the ingress margin (``ingress_hold_margin``, 4 ps). The
buffers on the ingress trunks are then marked do-not-touch, so setup repair
can no longer swap them for slower cells. ``flow/top/route.tcl`` leaves the
ingress inputs out of the repair on extracted wires in the same way, reads
the constraints again on the extracted tree and repairs to the ingress
margin only if an end misses hold. The 4 ps layout needed no such repair.
No constraint changed.

The first try set the ingress margin just under zero (-0.1 ps), which kept
the repair from padding ends that already met hold. It gave the best setup
(+28.9 ps) but left the ingress ends at +3.2 ps of hold at FF in sign-off
and +1.5 ps in flat timing in standby, too little for the few ps by which
sign-off's extraction can differ from the flow's. With the margin at 4 ps
the repair pads ends that meet hold narrowly again (284 ends in the second
round at global route), so the ingress ends carry about as much hold delay
as before. Nearly all of it stays in SLVT buffers, and setup at SS still
gains 9 ps. The margin of 4 ps is the one taken.

Lines from sign-off on the fix (``signoff run signoff/doa_top.toml --only
slack,electrical,clocks``)::

   PASS  electrical   19 of 19 items passed, 373 s
   PASS  slack        51 of 51 items passed, 374 s
   PASS  clocks       15 of 15 items passed, 497 s
   figures: period_ns=0.943 setup_slack_ns=0.027846 hold_slack_ns=0.010617

The worst setup path at SS runs through the ``s_axis_tvalid`` logic, which
has no trunk buffers. The worst hold path at FF is now a scan path in
``u_station0``. The worst ingress data end at FF is shown from sign-off's
FF session:

.. code-block:: text

   setup, func, SS (sign-off)
   Startpoint: s_axis_tvalid (input port clocked by clk)
   Endpoint: u_ingress.write_pointer$_SDFF_PP0_
                                           0.0278   slack (MET)
   hold, func, FF (sign-off)
   Startpoint: u_station0.tag[28]$_SDFFE_PP0P_
   Endpoint: u_station0.entry_data[1][34]$_DFFE_PP_
                                           0.0106   slack (MET)
   hold, func, FF (sign-off's session, ingress data ends)
   Startpoint: s_axis_tdata[94] (input port clocked by clk)
   Endpoint: u_ingress.entry_data[0][94]$_DFFE_PP_
      19.80  324.30 v port_buffer_s_axis_tdata_94_/Y (BUFx4_ASAP7_75t_R)
       9.05  333.55 v hold2755/Y (BUFx2_ASAP7_75t_SL)
       8.45  342.05 v hold2756/Y (BUFx2_ASAP7_75t_SL)
      11.60  353.70 v hold4790/Y (BUFx2_ASAP7_75t_R)
      12.72  366.51 v hold2757/Y (BUFx4_ASAP7_75t_SL)
             366.59   data arrival time
             353.60   data required time
              12.99   slack (MET)

Before and after
----------------

Sign-off figures are from the slack, electrical and clocks groups, which
passed every time. The before figures come from the copied layout of
d33263f. The flow of d33263f was also run again from placement into a
separate folder, and it gave the same netlist, so the flat figures before
come from that copy. Ends are the 258 data ends of ``s_axis_tdata`` and
``s_axis_tlast``, timed in sign-off's own sessions. Hold buffers are counted
on the routed database and SLVT cells on the routed netlist.

.. list-table::
   :header-rows: 1
   :widths: 43 19 19 19

   * - figure
     - before (d33263f)
     - first try (-0.1 ps)
     - fix (4 ps)
   * - setup at SS, func and standby (sign-off)
     - +18.9 ps
     - +28.9 ps
     - +27.8 ps
   * - setup at SS, shift (sign-off)
     - +673.0 ps
     - +624.8 ps
     - +622.7 ps
   * - hold at FF, every mode (sign-off)
     - +7.7 ps
     - +3.2 ps
     - +10.6 ps
   * - hold at SS and TT, every mode (sign-off)
     - +34.3, +20.2 ps
     - +22.7, +11.7 ps
     - +34.6, +20.3 ps
   * - ingress data ends, setup at SS, worst and mean
     - +18.9, +40.2 ps
     - +40.0, +64.0 ps
     - +28.6, +42.3 ps
   * - ingress data ends, hold at FF, worst, mean and best
     - +16.5, +24.1, +32.1 ps
     - +3.2, +10.2, +21.6 ps
     - +13.0, +22.4, +28.5 ps
   * - hold buffers on the ingress data inputs
     - 601 (19 RVT)
     - 429 (all SLVT)
     - 659 (8 RVT)
   * - of these, ahead of the port buffer
     - 372
     - 298
     - 427
   * - of these, on one end only
     - 90
     - 53
     - 97
   * - hold buffers at the top, all ends
     - 1,061
     - 901
     - 1,152
   * - top cells, SLVT share
     - 10,033, 17.7%
     - 9,748, 18.3%
     - 10,029, 19.2%
   * - flat timing, setup at SS (func, standby)
     - +17.1, +26.0 ps
     - +17.1, +35.4 ps
     - +17.1, +30.3 ps
   * - flat timing, hold at SS (func and shift, standby)
     - +23.0, +33.1 ps
     - +15.1, +22.5 ps
     - +23.0, +31.6 ps
   * - flat timing, hold at FF (func and shift, standby)
     - +9.3, +9.3 ps
     - +7.9, +1.5 ps
     - +8.7, +8.7 ps

Flat timing passes in every mode at both corners. Its worst hold at FF is
the ``u_station0`` scan path above in every mode, and the ingress ends are
not among the three worst in standby. The worst flat setup at SS in ``func``
is inside the engines (``u_magnitude``) and did not move. The top was
rebuilt from the floorplan with ``THREADS=8``, and every file of the
engine's build kept its checksum.

The fix is in the top's flow, which both products build: the design of
the specification and the derivative ``compact``. Both tops are signed off
again with it in the release run of release 1.1.

Not checked
-----------

* Only the slack, electrical and clocks groups of sign-off ran on the fix.
  Routing, DRC, LVS, equivalence, the gate-level simulations and the scan
  shift simulation were not run, and the hand-off views were not rebuilt.
* Eight hold buffers on the ingress inputs are RVT (``hold4783`` to
  ``hold4790``, one on each of eight bits such as ``s_axis_tdata[94]``),
  although the hold repair excludes RVT buffers. They were added at global
  route and are already RVT and do-not-touch in its database. Whether the
  hold repair or the following setup repair chose the RVT cells was not
  traced.
* Only two ingress margins were tried (-0.1 and 4 ps). The router's aim of
  about 10 ps past its margin, and its padding of narrowly met ends, are its
  own behaviour. Its options could set both, but they belong in a hook under
  ``tools/``, which this run left as it was.
* The README's table of results has not been brought up to date, and
  ``runs/README.rst`` has no row for this run yet.
