Nizwa-DOA interface
===================

Nizwa-DOA takes snapshots of detected range-Doppler cells on one 128-bit
AXI4-Stream input and returns up to eight targets per cell on one 64-bit
AXI4-Stream output. Configuration packets share the input stream. This page
gives everything that is seen at the ports and in the registers, and the
arithmetic that decides every output bit. The reference model in ``model/``
follows it bit for bit.

Ports
-----

All signals are synchronous to ``clk`` except ``rst_n`` and ``pwr_good``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - function
   * - ``clk``
     - in
     - core clock, 943 ps (10 ns during scan shift)
   * - ``rst_n``
     - in
     - chip reset, asynchronous, active low
   * - ``s_axis_tdata[127:0]``
     - in
     - ingress beat
   * - ``s_axis_tvalid``
     - in
     - ingress beat valid
   * - ``s_axis_tlast``
     - in
     - last beat of a packet
   * - ``s_axis_tready``
     - out
     - ingress can take a beat
   * - ``m_axis_tdata[63:0]``
     - out
     - result beat
   * - ``m_axis_tvalid``
     - out
     - result beat valid
   * - ``m_axis_tlast``
     - out
     - last beat of a cell's result burst
   * - ``m_axis_tready``
     - in
     - the tracking DSP can take a beat
   * - ``pwr_req``
     - in
     - high asks for the engines to run, low asks for standby
   * - ``pwr_ack``
     - out
     - follows ``pwr_req`` once the transition is complete
   * - ``pwr_good``
     - in
     - regulator power-good for VDD_AE, asynchronous
   * - ``scan_en``
     - in
     - scan shift enable, low in functional use
   * - ``scan_in[3:0]``
     - in
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - scan chain outputs

A transfer takes place at a rising edge of ``clk`` at which both ``tvalid``
and ``tready`` are high. ``s_axis_tready``, ``m_axis_tvalid`` and
``pwr_ack`` are forced low while the synchronized chip reset is asserted, so
no transfer is made at any edge at which the logic behind the port is in reset.

Input packets
-------------

Every packet starts with a header beat. Bits 3 to 0 of the header give the
packet kind. The other header bits are listed below and every bit that is
not listed is reserved and ignored. Bits of a data beat that are not listed
are ignored too.

.. list-table::
   :header-rows: 1
   :widths: 10 22 18 50

   * - kind
     - packet
     - beats after header
     - header fields
   * - 1
     - snapshot
     - 48
     - cell tag in bits 63 to 32
   * - 2
     - register write
     - any, including none
     - none
   * - 3
     - channel-table write
     - 64
     - none
   * - 4
     - clear to defaults
     - none
     - none

Kinds 0 and 5 to 15 are unknown. An unknown packet is dropped up to and
including its ``tlast`` beat and has no other effect.

Snapshot
~~~~~~~~

The 48 data beats carry channels 0 to 191 in order, four channels a beat.
Channel ``4*b + k`` of data beat ``b`` lies in bits ``32*k+31`` to ``32*k``,
with the in-phase sample I in the low 16 bits and the quadrature sample Q in
the high 16 bits. Both are signed two's complement integers.

A snapshot whose ``tlast`` is not on data beat 47 is malformed. A short
snapshot ends at its ``tlast``. A long one ends after data beat 47 and the
beats that follow it are dropped up to and including the ``tlast``. A
malformed snapshot is still handed to an engine and answered with one refused
beat (reason 1), so every snapshot header receives exactly one answer.

Register write
~~~~~~~~~~~~~~

Each data beat writes one staging register: the address is in bits 7 to 0
and the value in bits 63 to 32. The ``tlast`` beat of a register packet,
header or data, commits the whole staging set after its own write, so a
header with ``tlast`` set commits the staging set unchanged. A write to an
address that is not in the table below is ignored.

.. list-table:: Configuration registers
   :header-rows: 1
   :widths: 10 18 10 16 46

   * - address
     - name
     - bits
     - default
     - use
   * - 0x00
     - ``threshold``
     - 31:0
     - 0x0000_0400
     - a peak is a target when its magnitude is at least ``threshold * 2**16``
   * - 0x01
     - ``max_targets``
     - 3:0
     - 8
     - targets per cell; 0 and values above 8 mean 8
   * - 0x02
     - ``psf_scale``
     - 15:0
     - 0x00AB
     - calibration coefficient of the response fill, signed Q1.15 (171 is 1/192)
   * - 0x03
     - ``dynamic_range``
     - 3:0
     - 0
     - stop relative to the cell's first target (see `Target extraction`_),
       release 1.2 only
   * - 0xFF
     - clear
     - none
     - none
     - restores every staging register to its default

Value bits above a register's width are ignored. The committed set is what
the engines use. Register writes never wait for the engines, and the
configuration logic is always on, so they also land in standby.

``dynamic_range`` was added in release 1.2 and is staged and committed like
the other registers, in standby too. The clear (address 0xFF or a packet of
kind 4) and the chip reset restore it to 0. Releases 1.0 and 1.1 and the
derivative ``compact`` do not have it. There a write to 0x03 is ignored, as
a write to any address not in the table is. The staging set keeps its
values, and the packet's ``tlast`` still commits the set.

The distributor copies ``threshold``, ``max_targets`` and ``dynamic_range``
from the committed set into every snapshot that it forwards.
``dynamic_range`` travels in bits 11 to 8 of the forwarded header, which are
zero in releases 1.0 and 1.1 and in the derivative. A cell therefore runs with the set that was
committed before its header in stream order, whichever engine takes it and
whenever it starts. The engine holds one shadow copy of the set for each
ping-pong half, loaded with that half's snapshot.

Clear to defaults
~~~~~~~~~~~~~~~~~

A clear packet is a single header beat with ``tlast`` set. It restores every
staging register to its default and commits the set. If ``tlast`` is low on
its header, the beats that follow are dropped up to and including the
``tlast``, and the clear and commit take place at that ``tlast``.

Channel-table write
~~~~~~~~~~~~~~~~~~~

The 64 data beats carry the entries of channels 0 to 191, three a beat.
Entry ``3*b + k`` of data beat ``b`` lies in bits ``40*k+33`` to ``40*k``.

.. list-table:: Channel entry
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - format
   * - ``cal_i``
     - 11:0
     - calibration, real part, signed Q1.11
   * - ``cal_q``
     - 23:12
     - calibration, imaginary part, signed Q1.11
   * - ``pos_x``
     - 30:24
     - azimuth lattice position, 0 to 127, in half wavelengths
   * - ``pos_y``
     - 33:31
     - elevation lattice position, 0 to 7, in half wavelengths

The distributor holds a table packet at its header until every engine is
idle, which means that no snapshot is held or in flight and no cell is being
processed or waiting to leave its engine. It then broadcasts the packet to
all eight engines, and the committed ``psf_scale`` travels with it. At the
packet's end every engine computes its response table (the response fill)
and marks its table valid. A table packet whose ``tlast`` is not on data
beat 63 marks the table not valid in every engine and starts no fill. New
calibration and positions therefore always take effect at a cell boundary.

The table is not valid after the engines are powered up or reset. A snapshot
that reaches an engine whose table is not valid is answered with one refused
beat (reason 0), so the stream cannot deadlock.

Standby
~~~~~~~

While the engines are off or shutting down, a snapshot or table packet waits
at its header. Its header and the beat after it are taken, and
``s_axis_tready`` then stays low until the engines run again. Packets ahead
of it in the stream are not affected.

Output beats
------------

Each cell leaves as one burst of beats with ``tlast`` on its last beat.
Bursts never interleave.

.. list-table:: Result beat
   :header-rows: 1
   :widths: 18 12 70

   * - field
     - bits
     - content
   * - ``tag``
     - 63:32
     - cell tag of the snapshot
   * - ``engine``
     - 31:29
     - engine that processed the cell, 0 to 7
   * - ``kind``
     - 28:27
     - 0 target, 1 empty cell, 2 refused cell, 3 fault
   * - ``index``
     - 26:24
     - target number within the cell; for a refused cell the reason
   * - ``elevation``
     - 23:22
     - elevation bin of the target, or of an empty cell's peak (release 1.3),
       0 to 3
   * - ``azimuth``
     - 21:15
     - azimuth bin of the target, or of an empty cell's peak (release 1.3),
       0 to 127
   * - ``level``
     - 14:0
     - magnitude of the target, or of an empty cell's peak (release 1.3), as
       exponent (14:9) and mantissa (8:0)

Fields that the table does not fill for a kind are zero.

* A target beat (kind 0) is sent for each target, in the order found, with
  ``index`` counting from 0.
* A cell whose first peak is below the threshold leaves as one empty beat
  (kind 1). In release 1.3 the empty beat carries the elevation, azimuth and
  level of that peak, which is the strongest bin of the cell's spectrum, so
  that you can follow the noise floor cell by cell. Release 1.3 is deferred,
  and release 1.2.1 and the derivative ``compact`` leave these fields zero.
  A spectrum of zeros still gives bin (0, 0) and level 0, by the tie rule.
* A refused cell leaves as one beat of kind 2, with reason 0 for a table that
  is not valid and 1 for a malformed snapshot. A malformed snapshot gets
  reason 1 even when the table is not valid.
* A fault beat (kind 3) is described under power below. Its tag and engine
  fields are zero and ``index`` is 0. A burst cut short by a fault ends with
  a generated beat of kind 3, index 1, carrying the cell's tag and engine,
  with ``tlast`` set.

The ``level`` of a magnitude ``M`` is ``{e, f}``: ``e`` is the position of
the most significant one of ``M`` and ``f`` the nine bits below it, padded
with zeros on the right where ``e`` is less than 9. A magnitude of zero gives
a level of zero.

The order of beats within a cell is the order in which its targets were
found. The order between cells is free: cells processed by different engines
can leave in any order, and a DSP must match results to snapshots by tag.
Cells processed by one engine leave in the order of their snapshots.

Signal processing
-----------------

Every value below is an integer, and every shift is an arithmetic shift to
the right (rounding towards minus infinity). Complex products are formed as
``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)`` with exact integer products.

Calibration
~~~~~~~~~~~

For each channel ``n`` the coefficient is ``c = (cal_i << 4, cal_q << 4)``, a
16-bit Q1.15 value. The calibrated sample is ``x = (s * c) >> 15`` for each
part, where ``s`` is the snapshot sample.

Twiddle
~~~~~~~

The twiddle table holds ``W(k) = (round(32767 cos(2 pi k / 128)),
-round(32767 sin(2 pi k / 128)))`` for ``k`` from 0 to 127, where ``round``
rounds half away from zero. Azimuth bin ``m`` of elevation row ``e`` uses
``W((pos_x * m) mod 128)`` turned by ``(pos_y * e) mod 4`` quarter turns
clockwise, where one turn maps ``(I, Q)`` to ``(Q, -I)``.

Matched filter
~~~~~~~~~~~~~~

Bin ``(m, e)`` of the spectrum is ``S(m, e) = (sum over n of x(n) * w(n, m, e)) >> 15``
for each part, summed exactly over the 192 channels. Each part is stored as a
32-bit word. It cannot overflow, since ``|S|`` is below ``2**26``.

Magnitude and peak
~~~~~~~~~~~~~~~~~~

The magnitude of a bin is ``M = I*I + Q*Q``, exact, 64 bits unsigned. The
peak of a spectrum is the bin with the greatest magnitude. Of several equal
bins the one with the lowest azimuth wins, and of those the lowest
elevation.

Response fill
~~~~~~~~~~~~~

The response fill runs the matched filter with every sample equal to
``(32767, 0)`` and every coefficient equal to ``(psf_scale, 0)``, so
calibration is left out. Each part of the result is saturated to 16 bits
signed and stored as ``T(m, e)``. With the default scale ``T(0, 0)`` is
about 0.996 in Q1.15.

Target extraction
~~~~~~~~~~~~~~~~~

The engine repeats these steps, starting from the matched-filter spectrum:

1. Find the peak ``(m*, e*)`` with magnitude ``M*`` and complex value ``a``.
2. If ``M* < threshold * 2**16`` the cell ends. If no target has been found,
   the cell is empty. In release 1.2, once the cell holds a target and
   ``dynamic_range`` D is not 0, the cell also ends when
   ``e(M*) + 2*D < e(M1)``. Here ``M1`` is the magnitude of the cell's first
   target and ``e(M)`` is the exponent field of the level of ``M`` (bits 14
   to 9), so ``e(0) = 0``.
3. Record a target at ``(m*, e*)`` with level taken from ``M*``.
4. If the cell now holds ``max_targets`` targets, it ends.
5. Subtract. For every bin,
   ``S'(m, e) = S(m, e) - ((a * T((m - m*) mod 128, (e - e*) mod 4)) >> 15)``
   for each part, modulo ``2**32``, except that ``S'(m*, e*)`` is zero. Then
   go to step 1 with ``S'``.

The zero at the peak bin removes the residue that a ``T(0, 0)`` slightly
different from one would leave there.

The inequality of step 2 is the dynamic-range stop. Because the exponent is
a floor, for ``M* >= 1`` it never ends a cell where ``M1 / M*`` is at most
``4**D`` and always does where ``M1 / M*`` exceeds ``2 * 4**D``, which is
6.02D to 6.02D + 3.01 dB. It never fires where ``e(M1) <= 2*D``, even at
``M* = 0``. A cell that it ends leaves exactly as one ended by the threshold
(its targets, with ``tlast`` on the last of them). With D = 0 every result
equals release 1.1's bit for bit.

Power sequencing
----------------

The engines run on VDD_AE, which the chip's regulator turns off in standby.
``pwr_good`` is synchronized by two flops and is taken as low only when two
synchronized samples in a row are low. In the table below, "good" means the
synchronized ``pwr_good`` is high and the sequencer has seen it low since the
last time the engines were switched off. The chip reset sets that flag, so
a rail that is already up after reset is accepted.

.. list-table:: Power states
   :header-rows: 1
   :widths: 14 40 46

   * - state
     - engines
     - leaves
   * - off
     - clamped, reset, clock stopped, ``pwr_ack`` low
     - to wake when ``pwr_req`` is high and good
   * - wake
     - clock running, ``rst`` held, clamped
     - to run after 64 cycles, or to off after 64 cycles if ``pwr_req`` has
       fallen
   * - run
     - running, clamps open, ``pwr_ack`` high
     - to drain when ``pwr_req`` falls; to fault on a confirmed loss of ``pwr_good``
   * - drain
     - dispatch stopped, engines finish their cells and their targets leave
     - to off when every engine is idle and every target has left the port; to fault as in run
   * - fault
     - clamped, reset, clock stopped
     - to off at the edge after the fault beat is taken

The wake lasts 64 cycles in both delivered products, release 1.2.1 and the
derivative ``compact``. It starts at the first rising edge at which the
sequencer takes ``pwr_req`` high on a good rail, and ``pwr_ack`` rises at the
edge that ends it, 64 edges later, when the clamps open and ``rst`` is
released. The engine sees 64 rising edges of its clock with ``rst`` high.
``pwr_req`` is read only at the last edge, so a wake that ``pwr_req`` has
left still runs its 64 cycles and then ends in off, with ``pwr_ack`` low
throughout.

The seen-low flag is cleared when drain or wake ends in off, and set again by
any confirmed low of ``pwr_good``. A fault therefore leaves it set, and the
engines wake again as soon as ``pwr_good`` returns while ``pwr_req`` is high.

``pwr_req`` is a level. Once it has fallen, the power controller must hold it
low until ``pwr_ack`` has fallen and the rail-off is complete, and it must
hold it low after chip reset until any rail-off in progress is complete.
A rise of ``pwr_req`` during drain is not acted on until the sequencer is back
in off. If ``pwr_req`` falls during a wake, the rail must stay up until the
wake has ended, because a rail-off inside the wake is a loss of ``pwr_good``.
The channel table is not valid after every wake, so you must write it again
before you send snapshots.

A confirmed loss of ``pwr_good`` in wake, run or drain is a fault. A loss in
the last three cycles of a wake is confirmed only after the wake has ended, so
it is taken in run: ``pwr_ack`` rises at the end of the wake and falls with
the fault. The clamps close, every cell held by an engine is dropped, every
burst that was cut is closed by its generated beat, and then one fault beat
leaves with ``tlast`` set. ``pwr_ack`` falls with the fault. A packet that is
being forwarded to an engine when the fault comes is consumed to its end and
gets no answer. A table packet that the distributor still holds at its header
waits and is broadcast after the next wake.

The clamps close at the fourth rising edge after ``pwr_good`` falls, so a beat
that a station takes from an engine at that edge or at one of the three before
it can come from a failing rail. Such a beat can leave the port before or
after the cut beats, and it is always among the last 14 beats before the fault
beat. From that beat on, no more engine beats reach the port than the result
path holds, which is ten (two in each of the four stations and two in the
output register), and each station adds at most one cut beat. Target beats
among the last 14 beats before the fault beat must therefore not be trusted.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_n``
     - Synchronized by two flops. It takes effect at the second rising edge of
       ``clk`` after it falls, and resets the whole top: ingress, staging and
       committed registers, distributor, merge and sequencer. Engines return to
       off through the sequencer. Packets and results in flight are lost.
       After release, ``s_axis_tready`` can be high in the first cycle.
   * - ``rst``
     - Engine reset, driven only by the sequencer, synchronous and active
       high. It clears the engine's control state and its table-valid flag.
       SRAM contents are not cleared.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - register write and a snapshot in the stream
     - the snapshot uses the set committed before its header
   * - write to ``dynamic_range`` between two snapshot headers
     - it takes effect from the next header that the distributor forwards
       after the commit, since each header carries the value committed when
       it is forwarded and the engine uses the value of the cell's own header
   * - two register writes to one address in one packet
     - the later beat wins
   * - table write while cells are held
     - the table packet waits until every engine is idle
   * - several engines with a free half
     - an idle engine first, else one with a free half. Among idle engines,
       and then among engines with a free half, the first after the last one
       chosen is taken.
   * - two engines' bursts at one station, or a station and the chain
     - round robin between packets; a granted burst keeps the output until its ``tlast``
   * - results of different engines
     - order free, matched by tag
   * - a peak tie
     - lowest azimuth, then lowest elevation
