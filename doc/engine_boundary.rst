Engine partition boundary
=========================

``doa_engine`` is hardened once and placed eight times. Every output of the
engine is ANDed in the top with the engine's clamp enable, so an engine that
is off reads as all zeros. Its inputs need no clamp.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - port
     - dir
     - function
   * - ``clk``
     - in
     - gated core clock from the top's clock gate for this engine
   * - ``rst``
     - in
     - synchronous reset, active high, from the power sequencer
   * - ``load_valid``
     - in
     - a load beat for this engine
   * - ``load_first``
     - in
     - header beat of a packet
   * - ``load_last``
     - in
     - last beat of a packet
   * - ``load_error``
     - in
     - with ``load_last``: the packet was malformed
   * - ``load_data[127:0]``
     - in
     - header or data beat
   * - ``result_ready``
     - in
     - the station can take a result beat
   * - ``result_valid``
     - out
     - a result beat
   * - ``result_last``
     - out
     - last beat of a cell's burst
   * - ``result_data[63:0]``
     - out
     - result beat, engine field zero (the station fills it in)
   * - ``busy``
     - out
     - a cell is held, in process or waiting to leave, or a fill runs
   * - ``half_free``
     - out
     - one-cycle pulse: a ping-pong half has become free
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``scan_in[3:0]``
     - in
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - scan chain outputs, tied low in the RTL and driven by the chains after scan stitching

Release 1.2 changes neither these ports nor the engine's LEF pins. Its new
register reaches the engine in header bits that were zero before (see `Load
beats`_).

Release 1.3, which is deferred, does not change them either. Its empty beat
carries the elevation, azimuth and level of the cell's peak in ``result_data``
bits 23 to 0, which the engines of release 1.2.1 and of the derivative
``compact`` leave zero. The loop controller writes the peak's fields into the
target buffer at every decide that writes a beat, where earlier releases wrote
them only for a target, so the buffer and the level coding are unchanged.

Load beats
----------

The distributor sends an engine at most one beat every four cycles, so that
the snapshot SRAM can write one channel a cycle. A packet's beats are never
interleaved with another packet's. Only snapshot (kind 1) and channel-table
(kind 3) packets reach an engine.

The header of a forwarded snapshot carries the committed configuration:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - content
   * - kind
     - 3:0
     - 1
   * - ``max_targets``
     - 7:4
     - committed value, as written
   * - ``dynamic_range``
     - 11:8
     - committed value (release 1.2), zero in releases 1.0 and 1.1 and in the
       derivative ``compact``
   * - tag
     - 63:32
     - cell tag
   * - ``threshold``
     - 95:64
     - committed value

The engine loads the header's ``threshold``, ``max_targets``,
``dynamic_range`` and tag into the shadow set of the ping-pong half that the
snapshot fills, and the cell that runs from a half uses that half's set. The
engines of releases 1.0 and 1.1 and of the derivative do not read bits 11
to 8.

The loop controller applies the dynamic-range stop in its decide cycle,
beside the threshold compare. The bound that it tests is registered from the
cell's first target, so the accept term gains one gate and the loop gains no
cycle (see the specification, Loop controller).

The header of a forwarded table packet carries kind 3 in bits 3 to 0 and the
committed ``psf_scale`` in bits 31 to 16. Other header bits are zero.

A malformed packet ends with ``load_last`` and ``load_error`` both high on
its last forwarded beat. For a long packet that is data beat 47 (snapshot)
or 63 (table), and the rest is not forwarded.

Credits
-------

The distributor keeps two credits for each engine, one for each ping-pong
half. It takes one when it starts a snapshot to the engine and the engine
returns it with ``half_free`` once it no longer needs that half: after the
matched filter has read it, or once a refused cell's beat has been written to
the target buffer. An engine is idle when it holds both credits and ``busy``
is low. ``busy`` rises in the cycle in which a snapshot header arrives and,
when a half is released, is already high while the cell goes on.

Clock and reset
---------------

The top gates each engine's clock with ``clock_gate``, enabled while the
sequencer runs the engine and whenever ``scan_en`` is high. ``rst`` is held
for a wake of 64 cycles with the clock running before the clamps open, so
the engine sees 64 rising edges in reset.
