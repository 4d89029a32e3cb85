Nizwa-DOA specification
=======================

Nizwa-DOA is the angle-of-arrival engine of a 4D imaging radar processor.
Four cascaded transceivers form a 192-channel sparse virtual array on a
half-wavelength lattice. For each detected range-Doppler cell the block
calibrates the snapshot, forms a matched-filter spectrum of 128 azimuth by 4
elevation bins, and then takes the strongest bin as a target and subtracts
that target's array response from the spectrum. It repeats this until it
holds eight targets, the cell's maximum target count, or a peak below the
threshold.

Eight identical engines do the work, and an always-on top parses the input
stream, hands each snapshot to an engine, merges the targets and sequences
the engine rail. The block is built in ASAP7 at 1.06 GHz as two levels: the
hardened partition ``doa_engine``, placed eight times, and the top
``doa_top``. Each engine has 44,729 cells at synthesis and 51,801 placed,
the top 5,275 and 10,033, and the whole design 424,441 placed cells with 88
SRAM macros, all of them in the engines (see `Size`_).

What you see at the ports and registers, the packet formats and the
arithmetic that decides every output bit are given in the `interface
<interface.html>`_ document, and the engine's own ports in the `engine
partition boundary <engine_boundary.html>`_ document. This specification does
not repeat them.

Names
-----

The sign-off limits and every script use these names.

===================  ==========================================================
item                 name
===================  ==========================================================
levels               ``doa_engine``, ``doa_top``
engine instances     ``u_engine0`` to ``u_engine3`` (north row, west to east),
                     ``u_engine4`` to ``u_engine7`` (south row, west to east)
stations             ``u_station0`` to ``u_station3``, one under each column
clock                ``clk`` at both levels
modes                ``func``, ``shift`` and ``standby`` at both levels
resets               ``rst_n`` (chip, asynchronous), ``rst`` (engine)
lanes                ``LANES`` in the engine package, 4 planned, 2 to 4 accepted
throughput figure    ``FIGURE cell_cycles N`` from the ``workload`` run
===================  ==========================================================

Data flow
---------

Snapshots and configuration packets arrive on one 128-bit AXI4-Stream input
at the west edge, and targets leave on one 64-bit AXI4-Stream output at the
east edge. Between them the top's logic runs along a horizontal spine with
four engines on each side.

Top units
~~~~~~~~~

The top runs on VDD and is always on.

Ingress (``doa_ingress``)
   Registers ``s_axis`` in a two-entry skid buffer at the west edge and
   sorts each packet by the kind in its header beat. ``s_axis_tready`` comes
   from a flop through one AND gate with the synchronized reset.

Configuration (``doa_config``)
   Holds the staging and committed register sets. Register writes land in
   the staging set and the last beat of a register packet commits it.
   Release 1.2 adds ``dynamic_range`` to both sets, and the distributor
   stamps its committed value into header bits 11 to 8. Releases 1.0 and 1.1
   and the derivative ``compact`` do not have the register. Their
   configuration leaves the staging set unchanged on a write to 0x03, as on
   any unknown address.

Distributor (``doa_dispatch``)
   Chooses an engine for each snapshot, stamps the committed set into the
   snapshot's header and paces the beats to one every four cycles for each
   engine. It keeps two credits for each engine, one for each ping-pong
   half. The beats are broadcast east along the spine through four pipeline
   stations, ``u_station0`` to ``u_station3``, each of which feeds the north
   and south engine of its column. A channel-table packet waits at its
   header until every engine is idle and is then sent to all eight.

Merge (``doa_merge``)
   Each station merges the result bursts of its two engines into a chain
   that runs east to the output register. A granted burst keeps the output
   until its ``tlast``, so cells never interleave. The station fills in the
   engine number, and it closes a burst that a fault cuts short.

Power sequencer (``doa_power``) and clamps (``doa_clamp``)
   The sequencer switches the engines between off and run as described
   under `Power`_. There is one clamp for each engine, next to the engine's
   pins.

Engine units
~~~~~~~~~~~~

Each engine runs on VDD_AE and processes one cell at a time in these steps.

Snapshot load
   Up to 192 words are written into the free half of the snapshot
   ping-pong pair while the other half is processed. The header's
   configuration goes into that half's shadow set.

Matched filter
   Each cycle one channel is read from the snapshot and the channel table.
   The calibration multiplier forms the calibrated sample for all lanes, and the
   twiddle for azimuth bin m comes from a 128-entry table. Lane e owns
   elevation row e, turns the twiddle by its quarter turns and multiplies and
   accumulates. After the 192 channels every lane writes bin m of its row
   into its own spectrum SRAM and offers the bin's magnitude to the peak
   search. With fewer than four lanes each lane takes several rows in turn.

Peak search
   A four-input compare feeds the running maximum, which compares one
   magnitude with the held peak and captures the magnitude, the complex
   value and the bin in one cycle. This register is not pipelined, because
   the next pass starts from the bin that it holds.

Subtraction passes
   For every bin, lane e reads its spectrum bin and the response at the
   offset from the peak, forms the difference with its own multipliers,
   writes it back and offers its magnitude to the peak search. The peak bin
   itself is written as zero. Every lane multiplier is at most 32 by 16 bits
   and serves both the matched filter and the subtraction.

Loop controller
   Counts targets against the cell's shadow ``max_targets`` and compares each
   peak with its shadow ``threshold``. It writes the targets into an
   eight-entry target buffer as they are found and releases the cell as one
   burst when it ends.

   In release 1.2 it also applies the dynamic-range stop of the interface
   document, with the cell's ``dynamic_range`` D held beside its threshold.
   Evaluating ``e(M*)`` in the decide cycle would put a 64-bit leading-one
   encoder, an adder and a compare behind the held peak, on a one-cycle path
   with no spare cycle. The bound is therefore taken off the loop. When the
   target buffer stages the cell's first target, the exponent of the level
   that it already forms for the result beat is held, and in the next cycle
   ``k = e(M1) - 2*D`` gives a registered 64-bit mask of the bits at and
   above k and a flag that is set when D is not 0 and ``k >= 1``. Since ``e`` is the
   position of the most significant one and ``e(0) = 0``, the rule fires
   exactly when ``k >= 1`` and ``M* < 2**k``, that is when the flag is set
   and ``M*`` AND the mask is zero. The first
   subtraction pass lies between the first target and the next decide, so the
   bound is ready at least 128 cycles early.

   The decide cycle tests the registered bound in parallel with the
   threshold compare, so the accept term gains one gate. A cell that the rule
   ends is closed as one that the threshold ends. Each flop of the held peak
   gains one load, so the running-maximum path must be timed again at the
   ECO's placement (see `Release 1.2 ECO`_).

   In release 1.3 an empty cell's beat carries the elevation, azimuth and
   level of the cell's peak, which lies below the threshold. The decide
   cycle already drives the peak's bin and magnitude towards the target
   buffer, which forms the level for every beat that it stages, so only the
   condition under which those fields are written widens, from an accepted
   peak to every decide. This is a few gates and no register.

Response fill
   After every channel-table packet the engine runs an all-ones snapshot,
   scaled by the committed ``psf_scale`` in place of the calibration,
   through the matched filter into the response SRAMs. The result is the
   normalized response, with T(0,0) close to 1, so no divider sits in the
   loop. The calibration multiplier's coefficient input is 16 bits wide and
   the table's calibration values and ``psf_scale`` share its binary point.
   The fill writes each response word once, after the bin's last channel.

Configuration
~~~~~~~~~~~~~

The configuration scheme follows "Versat, a minimal Coarse-Grain
Reconfigurable Array", section 2.2 (Configuration Module). As there, every
configuration field is addressed on its own, so you can change one field
without writing the others, and a configuration register set is written
while the datapath runs on a shadow copy that is loaded only at a defined
point. Here the staging set plays the part of the configuration register
file and the commit at a register packet's ``tlast`` plays the part of the
update signal. The shadow copies are the committed set in the top and one
set for each ping-pong half in the engine, so a cell always runs with the set
that was committed before its header in stream order. As in the cited
scheme, one special address restores every field to its default. The
defaults here are not zero, so the clear loads the default values rather
than clearing the bits. The cited scheme's configuration memory, which saves
and reloads whole configurations, is not used.

Engine boundary
~~~~~~~~~~~~~~~

The engine's ports, the header that the distributor stamps, the credits and
the meaning of ``busy`` and ``half_free`` are given in the engine partition
boundary document. Every engine input and output is registered in a band of
flops along the engine's spine edge, and every engine output passes through
its clamp in the top.

Cycle budget
------------

At 4 lanes an engine must finish an eight-target cell in at most 25,700
cycles, counted as ``cell_cycles`` (see `Verification`_). The budget below
holds only at 4 lanes.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - cycles
   * - matched filter, 128 bins x 192 channels
     - 24,576
   * - pipeline fill and first peak
     - about 16
   * - 7 subtraction passes x (128 + gap of at most 8)
     - 952
   * - port latency, output burst and merge
     - about 20, and up to 64 more when all eight engines release a cell
       together
   * - total
     - about 25,564, at worst about 25,628

This leaves 136 cycles of margin, or 72 at worst. The first target comes
from the matched-filter spectrum, so the other seven need seven passes.

The loop from the response read address to the held peak has nine stages:
address, SRAM read register, row rotate, multiply 1, multiply 2, subtract and
write, magnitude 1, magnitude 2, and the compare with the running maximum.

The last bin of a pass reaches the running maximum eight cycles after its
address is issued, and the next pass needs the new peak's bin for its first
response address. The gap between passes is therefore at most 8 cycles, and
more pipelining cannot shorten it.

The magnitude is the exact ``I*I + Q*Q`` of the interface document. It takes
two stages, and the threshold is compared in the same units.

The dynamic-range stop of release 1.2 adds no cycle to the gap, and its test
sits in the decide cycle that the threshold compare already uses. The budget
and ``FIGURE cell_cycles`` are therefore unchanged at D = 0. At D > 0 they
can only fall, because the rule only ends a cell sooner.

Size
----

The plan estimated about 26,000 cells in each engine and 12,000 in the top,
about 220,000 in all. That estimate left out the exact magnitude: the
``I*I + Q*Q`` of each lane needs two 32-bit squarers, which take 11,071 cells
in each engine. The lanes themselves, each with its complex multiplier of at
most 32 x 16 bits that serves both the matched filter and the subtraction,
take a further 26,259. ``LANES`` stays at 4, since it is the only count that
meets the 25,700-cycle limit (see `Cycle budget`_). Neither level is padded
or cut to approach the estimate.

Sign-off's size check fails a level whose synthesized cells exceed 1.5 times
the specification's limit, which is 26,000 cells for the engine and 12,000
for the top. The engine, with 44,718 cells (44,282 in ``eco1``, runs 024 and
029), misses it against 39,000 because of the squarers and lanes above, and
the miss is listed in ``signoff/pending``.

.. list-table:: Engine cells at synthesis, by unit
   :header-rows: 1
   :widths: 50 20

   * - unit
     - cells
   * - lanes 0 to 3 (multiply-accumulate, subtraction, row rotate)
     - 6,445, 6,443, 6,503 and 6,868
   * - magnitude squarers, four lanes
     - 11,071
   * - calibration multiplier
     - 2,555
   * - twiddle generator
     - 413
   * - snapshot load
     - 756
   * - peak search
     - 1,126
   * - loop and stage control
     - 707
   * - target buffer
     - 1,081
   * - port registers and other
     - 761
   * - total
     - 44,729

.. list-table:: Top cells at synthesis, by unit
   :header-rows: 1
   :widths: 50 20

   * - unit
     - cells
   * - stations, four
     - 2,588
   * - dispatch
     - 692
   * - gates into the engines (broadcast and clamps)
     - 592
   * - merge
     - 355
   * - ingress parser
     - 323
   * - configuration registers
     - 291
   * - clock gates and their enables
     - 264
   * - power sequencer and synchronizers
     - 97
   * - other
     - 73
   * - total
     - 5,275

Each gate is counted with the first register or macro whose input cone takes
it in (``make synth-engine`` and ``make synth-top`` print these tables).
Sign-off counts 44,718 and 5,267 cells, since it leaves out a few cells that
drive constants.

.. list-table:: Placed cells, without fill, tap cells and macros
   :header-rows: 1
   :widths: 40 20 40

   * - level
     - placed cells
     - of which added in layout
   * - ``doa_engine``
     - 51,801
     - 3,014 hold buffers, 3,253 repair buffers, 294 remapped gates, 562
       clock buffers and 211 port buffers
   * - ``doa_top``
     - 10,033
     - 1,061 hold buffers, 3,350 repair and slew buffers, 211 clock
       buffers and 137 port buffers
   * - whole design, eight engines and the top
     - 424,441
     -

The placed counts come from the final layouts of the sign-off runs in the run
table (``placed_cells``).

Memories
--------

All 88 macros are in the engines, 11 in each, and every one is used through
a wrapper.

=====================  =====  ======================  ============  ====================
use                    count  macro                   size (um)     word
=====================  =====  ======================  ============  ====================
snapshot ping-pong     2      ``fakeram7_256x32``     8.36 x 42.0   I 16, Q 16
channel table          1      ``fakeram7_256x34``     8.93 x 42.0   cal I 12, cal Q 12,
                                                                    pos_x 7, pos_y 3
spectrum, one a row    4      ``fakeregfile_128x64``  8.36 x 33.6   I 32, Q 32
response, one a row    4      ``fakeram7_128x64``     16.72 x 21.6  I 32, Q 32
=====================  =====  ======================  ============  ====================

The spectrum macros have separate read and write clocks, both tied to
``clk``. Every macro has all its pins on one vertical edge, on M4. The
macros have a typical timing view only (218 ps clock to output, 50 ps setup
and hold), so they are timed with a 10% derate and every figure that rests
on them is an estimate. The project writes its own simulation models for
``fakeram7_128x64`` and ``fakeregfile_128x64``.

After power-up every engine SRAM holds unknowns. The engine therefore marks
its channel table not valid until the table is written again, and answers a
cell that arrives before then with a refused beat, so that the stream cannot
deadlock.

Floorplan
---------

The floorplan follows the data flow. Ingress is on the west edge, targets
leave on the east edge, and the stations sit under the engine columns that
they feed.

Engine
~~~~~~

Because the macro pins are all on one vertical edge, the macros stand
upright (R0 or MY) with that edge facing the lane logic, and none is turned
by 90 degrees. Each lane's spectrum and response SRAMs stand in one column
beside that lane's logic, and the pair is 33.6 + 21.6 = 55.2 um high. The
columns are arranged as follows, from west to east.

====================  ===============================================  ==========================
column                macros                                           height (um)
====================  ===============================================  ==========================
west                  lane 0 pair and channel table                    33.6 + 21.6 + 42.0 = 97.2
middle, back to back  lanes 1 and 2, each pair with one snapshot SRAM  55.2 + 42.0 = 97.2 each
east                  lane 3 pair                                      55.2
====================  ===============================================  ==========================

The widest macro (16.72 um) sets each column's width, so the four columns
take 4 x 16.72 = 66.9 um of the width. The lane logic lies between them,
lanes 0 and 1 west of the middle pair and lanes 2 and 3 east of it.

The 11 macros cover 3,645 um². The plan was an engine of about 120 x 115 um
for 26,000 cells. The first synthesis (run 001 in ``runs/``) gave 44,729
cells with 6,441 um² of standard-cell area, mainly because the exact
magnitude needs two 32-bit squarers in each lane. At 54% utilization of cells
and macros this sets the core to 162.4 x 115.0 um (18,683 um²), with the
height kept at 426 rows so that the 97.2 um columns, the gaps between stacked
macros and a band of 13 um for the port registers along the spine edge fit.
The die adds 0.54 um on each side, so that only the M6 straps reach its edge,
and is 163.5 x 116.1 um. After placement the utilization is 58.3% (run 003).

Each macro's bottom edge lies on a multiple of 2.16 um, which puts its M4
pins on the M4 tracks, and stacked macros are at least one row apart,
because abutting macros left router shorts between them.

The pins are on the spine edge. The south-row engines are the same
partition mirrored about the x axis (MX). Signals route up to M6, and the
engine's M6 straps are its supply pins.

Die
~~~

Two rows of four engines sit on either side of the spine. With the engine's
die of 163.5 x 116.1 um and channels of at most 12 um, a row is about
4 x 163.5 + 3 x 10.4 = 685 um wide, and the two rows and a spine of about
40 um are about 2 x 116.1 + 40.5 = 273 um high. The top's floorplan script
derives the exact die from the engine's abstract and stops if a channel
exceeds 12 um. The die is then about 700 x 280 um, against about 530 x 280 um
in the plan, because the engine is wider than planned.

.. list-table:: Outlines that 54% engine utilization gives (run 009)
   :header-rows: 1

   * - level
     - core (um)
     - die (um)
     - die_area_um2
   * - ``doa_engine``
     - 162.432 x 115.020
     - 163.512 x 116.100
     - 18,984
   * - ``doa_top``
     - spine 40.5 um high
     - 704.376 x 282.420
     - 198,930

The top's die is 4 x 163.512 + 3 x 10.152 = 684.5 um of engines and channels,
with 9.9 um of margin at the west and east edges, and 2 x 116.1 + 40.5 =
272.7 um of rows and spine, with 4.9 um at the north and south edges.

::

              +-------------+-------------+-------------+-------------+
              |  u_engine0  |  u_engine1  |  u_engine2  |  u_engine3  |
              +-------------+-------------+-------------+-------------+
    s_axis -> | ingress                sequencer                merge | -> m_axis
              |  u_station0    u_station1    u_station2    u_station3 |
              +-------------+-------------+-------------+-------------+
              |  u_engine4  |  u_engine5  |  u_engine6  |  u_engine7  |
              +-------------+-------------+-------------+-------------+

The spine holds the ingress at its west end, one station under each engine
column, the sequencer in the middle, and the merge chain and output register
at its east end. The ``s_axis`` pins are on the west edge and the ``m_axis``
pins on the east edge, both within the spine's height. The top routes
signals up to M7 and routes none over the engines.

Derivative compact
~~~~~~~~~~~~~~~~~~

The derivative ``compact`` is a second product from the same RTL, testbench
and constraints, with a narrower engine and the wake's patches of `Wake
length`_. You build it with
``VARIANT=compact``, and it is signed off as ``doa_engine-compact`` and
``doa_top-compact``. Only the engine's width changes. The height stays at
426 rows, the four macro columns keep their order, orientation and pin edges,
the middle pair stays on the centre line and the east column on the east
edge, so the whole cut comes out of the two lane gaps. The pins stay on the
spine edge.

The outline is stated as a count of sites, because both levels round up (an
even site count in the engine, a 0.432 um column pitch in the top) and a
width computed from a percentage can land just over a goal. The derivative's
own goals are an engine of at most 16,500 um² and a top of at most
175,000 um².

.. list-table:: Outlines of the derivative (run 022)
   :header-rows: 1

   * - level
     - core (um)
     - die (um)
     - die_area_um2
     - goal
   * - ``doa_engine-compact``
     - 135.000 x 115.020 (2,500 sites)
     - 136.080 x 116.100
     - 15,799
     - 16,500
   * - ``doa_top-compact``
     - spine 40.5 um high
     - 595.296 x 282.420
     - 168,124
     - 175,000

With 6,441 um² of cells and 3,645 um² of macros in 135.0 x 115.02 um, the
derivative starts at 65.0% utilization, against the 54% of the design of
this specification. The top's column pitch is 136.08 + 10 um rounded up to
339 x 0.432 = 146.448 um, so the channels are 10.368 um and the die is
2 x 9.936 + 3 x 146.448 + 136.08 = 595.296 um wide. The bump array keeps 12
columns of 5 bumps at 50 um (30 VSS, 24 VDD_AE, 6 VDD), with 3 VDD_AE bumps
over each engine.

The count of 2,500 sites is the narrowest that placement, global routing and
flat timing supported. Of the three outlines tried (2,608, 2,500 and 2,400
sites), all routed globally without overflow, and 2,400 sites failed flat
hold at FF by 2.8 ps and placed the engine at 72.1% utilization, over the
floorplan rule's 70%.

Power grid
~~~~~~~~~~

M8 and M9 carry a split grid of VSS with VDD_AE over the engines and VDD
over the spine and channels. It is fed from a 50 um bump array that
alternates VSS with the local rail. M8 and M9 carry no signals, so their
straps can be as wide as the IR limit needs. Over the engines M7 carries
VDD_AE and VSS down to the engines' M6 straps. Over the spine the via stacks
from M8 to the rails cross the top's M7 signal tracks, so they are placed at
fixed pitches that leave M7 tracks free over the stations. Each bump is fed
over its pad's footprint.

An engine covers 13,800 / 2,500 = 5.5 bump sites, so about 2.8 VDD_AE bumps
feed it. The grid is sized by an early IR run on the first floorplan.

Clocks
------

=======================  =======  =================  ================  ====================
modes                    period   setup uncertainty  hold uncertainty  derate
=======================  =======  =================  ================  ====================
``func``, ``standby``    943 ps   28 ps              8 ps              5% OCV, 10% on SRAMs
``shift``                10 ns    28 ps              8 ps              5% OCV, 10% on SRAMs
=======================  =======  =================  ================  ====================

``clk`` is the only clock. Each engine's clock pin is driven by a clock gate
in the top, which is enabled while the sequencer runs the engine and whenever
``scan_en`` is high, and closed at all other times, so an engine's clock
stands still while its rail is off. The top's clock tree must
balance the engines' own insertion delay, so that the engine's port
registers and the stations' registers see the same clock. Flat timing across
the hierarchy checks this. The engine's timing view gives its insertion delay
as 156 to 205 ps at SS. The top's tree is built of LVT buffers, as the
engine's is, so that both levels' registers track each other across corners.
Over the flat design the top's registers then arrive at 558 ps on average
against the engines' 557 ps at SS, and at 336 ps against 346 ps at FF
(run 013).

Clock gates and synchronizers are used only through the wrappers
``clock_gate`` and ``sync_2ff``.

Resets
------

Every flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - behaviour
   * - ``rst_n``
     - Synchronized in the top by ``sync_2ff``. It takes effect at the second
       rising edge of ``clk`` after it falls and resets the whole top. The
       engines return to off through the sequencer. ``s_axis_tready``,
       ``m_axis_tvalid`` and ``pwr_ack`` are ANDed with the inverted
       synchronized reset, so no transfer is made at an edge at which the
       logic behind the port is in reset.
   * - ``rst``
     - Driven only by the sequencer. It is held for a wake of 64 cycles
       with the engine clock running before the clamps open (see
       `Wake length`_). It clears the engine's control state and its
       table-valid flag, and leaves the SRAMs as they are: from the first
       clock edge in reset on, no SRAM of the engine is enabled.

The chip reset presets the sequencer's flag that records a low
``pwr_good``, so a rail that is already up after a reset is accepted. The
effect of each reset on the ports is given in the interface document.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - mode
     - level
     - what is timed
   * - ``func``
     - both
     - normal operation at 943 ps with the engines running
   * - ``shift``
     - both
     - scan shift at 10 ns with ``scan_en`` high, every clock gate open and
       the clamps open
   * - ``standby``
     - top
     - the engine rail off, the clamps closed and only the top running,
       with register writes still landing
   * - ``standby``
     - engine
     - the engine as it is at both ends of the standby sequence while its
       rail is up: clock running at 943 ps, ``rst`` held high and outputs
       clamped in the top

While the rail is off nothing in the engine is timed. That state is covered
by the top's ``standby`` mode and by the four-state simulation of the final
netlist.

Power
-----

The engines run on VDD_AE, which the chip's regulator turns off during
parked monitoring. The top stays on VDD. Every engine output is ANDed in the
top with that engine's clamp enable by ordinary gates, because the library
has no isolation cells, so an engine that is off reads as all zeros. The
clamps are also opened by ``scan_en``. The engine inputs need no clamp. The
UPF in ``power/`` describes both domains and the clamps.

The sequencer's states, the ``pwr_req`` rules and the fault on a loss of
``pwr_good`` are given in the interface document. After ``pwr_good`` the
sequencer holds the engines in reset with the clock running before it opens
the clamps. On a confirmed loss of ``pwr_good`` it closes the clamps at once,
each station closes a burst that was cut with a generated beat, and the
engines are reset before any restart.

Wake length
~~~~~~~~~~~

The wake is as long as the rail needs. After the regulator raises
power-good, the rail at the engines farthest from the regulator settles up to
40 ns later, which is 43 cycles at 943 ps. An engine needs at least 16 rising
edges in reset on a settled rail to clear its control state. The sequencer
therefore holds the engines in wake (clock running, ``rst`` held, clamped)
for 64 cycles, in release 1.2.1 and in the derivative alike. When
``pwr_req`` is already high, the wake starts at the third rising edge after
power-good rises, behind the synchronizer, so at least 24 of the 64 reset
edges fall on a settled rail. Even a wake that started at the edge at which
power-good rises would leave 64 - 43 = 21.

The six-bit ``wake_count`` counts from 0 in the wake's first cycle, so the
terminal count is 63. Both exits of the wake, to run and to off when
``pwr_req`` has fallen, are taken at that count. A confirmed loss of
``pwr_good`` leaves the wake for fault at once, whatever the count. The wake
costs 64 cycles at every power-up and none in a cell, so the cycle budget
and ``FIGURE cell_cycles`` do not depend on it.

IR budget
~~~~~~~~~

The limit is a static drop of 3% on VDD and VDD_AE at 1.25 times the
heaviest load, which is all eight engines in matched-filter passes on the
dense-scene workload. Sign-off measures the drop at the workload's own load,
and static drop is linear in current, so the limit there is 3 / 1.25 = 2.4%.
The drops of the two levels add, so the 2.4% is shared out as follows.

================================================  =====  ========  ==============
part                                              share  at 0.7 V  sign-off limit
================================================  =====  ========  ==============
engine, from its M6 pins                          0.4%   2.8 mV    ``doa_engine``
top, from the bumps to the engine pins, and VDD   2.0%   14.0 mV   ``doa_top``
total at the workload's load                      2.4%   16.8 mV
================================================  =====  ========  ==============

Each SRAM counts as 1.5 mW, so the 11 macros of an engine draw 16.5 mW at
the workload's load and 20.6 mW at 1.25 times, about 7.4 mW for each
VDD_AE bump before any logic power. The split may be moved after the first
IR runs at both levels, with the same total.

On the workload's activity an engine draws 86.5 mW, 60.7 mW of it in the
SRAMs, and the eight engines load VDD_AE with 692 mW (run 014). The drops
measured there are 0.30% inside the engine and 1.42% from the bumps to the
engine pins, 1.72% in all against 2.4%, and 0.40% on VDD.

Port budgets
------------

The budgets are shares of the 943 ps period and hold in ``func`` and
``standby``. In ``shift`` every port has 50% of the 10 ns period.

===========================  ===========  ===========  ===========================
ports                        budget       left inside  other end
===========================  ===========  ===========  ===========================
``s_axis_*``                 65%, 613 ps  330 ps       range-Doppler processor,
                                                       across the die
``m_axis_*``                 45%, 424 ps  519 ps       tracking DSP, adjacent
``pwr_req``, ``pwr_ack``     40%, 377 ps  566 ps       power controller
===========================  ===========  ===========  ===========================

``rst_n`` and ``pwr_good`` are asynchronous and enter through synchronizers.
Every top input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives
10 fF.

The ingress port is the tight one, because the 128-bit snapshot fans out from
the west edge to all eight engines. The skid buffer answers this. Every
``s_axis`` input lands in a flop at the west edge, and ``s_axis_tready``
comes from a flop through a single AND gate, so neither side of the port sees
the broadcast. The broadcast
starts from those flops and crosses the spine through the stations, one
cycle at a time.

Test
----

Each engine has four scan chains and the top has its own chains. The chains
are balanced and stitched by location. Each of the top's four scan ports
runs through one chain of every engine and a share of the top's own flops,
in order along the spine. The engine's scan ports are in its RTL.

``scan_en`` holds every clock gate open, including the engine clock gates in
the top, and opens the clamps so that the engine chains shift out. No chain
ends on the first stage of a synchronizer. Scan is applied with the engine
rail up.

Verification
------------

A bit-exact reference model of the engine and the top, in ``model/``, comes
before the RTL. The self-checking testbench of ``doa_top`` is written from
this specification and the interface document by someone other than the
RTL's author. It compares every result beat with the model, matching cells by
tag, and checks that every burst carries one cell tag.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it checks
   * - ``workload``
     - all eight engines in matched-filter passes on a dense scene. It prints
       ``FIGURE cell_cycles`` and the sustained rate and gives the activity
       for power.
   * - ``config``
     - a commit between two snapshots queued for one busy engine, a commit in
       the cycle after a snapshot's last beat, and clear packets
   * - ``table``
     - table reload at a cell boundary, the response fill, a malformed table
       and a snapshot that meets a table that is not valid
   * - ``malformed``
     - short and long snapshots, unknown kinds and unknown addresses
   * - ``early``
     - stops on threshold and on ``max_targets``, empty cells, targets with
       negative real part or non-zero phase, a 40 dB spread, close
       magnitudes and ties
   * - ``standby``
     - standby entry and exit in mid-traffic, packets that wait at their
       header, register writes in standby, and ``pwr_req`` rising before
       ``pwr_good`` has fallen
   * - ``reset``
     - ``rst_n`` in mid-traffic with ``s_axis_tvalid`` held across it,
       an access in the first cycle after it ends, and ``rst_n`` while the
       rail is on
   * - ``backpressure``
     - ``m_axis_tready`` held low and toggled while engines release cells
   * - ``fault``
     - loss of ``pwr_good`` in mid-traffic and during a burst, and a
       one-sample glitch that must drop nothing
   * - ``sequence``
     - ``pwr_req`` raised near the end of a shutdown, ``pwr_req`` high
       across a chip reset, and the table written again after every wake
   * - ``pacing``
     - a snapshot header alone with ``tlast`` in the load slot right after a
       cell's last beat, in the same engine

``cell_cycles`` is the longest time, in cycles, from the last beat of an
eight-target cell's snapshot at ``s_axis`` to its last target at
``m_axis``, taken over the cells whose snapshot arrived while an engine was
idle, so that no queueing in a ping-pong half is counted. The run also
prints the sustained rate in steady state, as eight times the cycles between
completed cells.

CI runs the bench on the RTL at every landing. Mutants are run from the first
landing at which the testbench passes, and coverage from RTL freeze on.

The testbench is locked as released, so its wake checks are a patch,
``eco/wake/tb.patch``, that make applies to a copy beside the sequencer's
patch (see `Wake length`_). The derivative's design files read that copy,
and both patches are among ``eco1``'s, so sign-off's bench of both products
runs the wake checks. ``make wake-bench`` runs the patched testbench with
its probes on the patched RTL. In every run the patched testbench checks at
every wake that ``pwr_ack`` rises only after a whole wake of 64 cycles.

The power probes reach inside the RTL, so they run only in ``make bench``
and ``make wake-bench``. In the patched testbench they count each engine's
rising clock edges with ``rst`` high. Each wake must give exactly 64,
whether it ends in run or in off, unless a loss of ``pwr_good`` or a chip
reset cuts it, and an engine may leave reset only after at least 16 such
edges that come 43 cycles or more after ``pwr_good`` rose. The ``fault``,
``sequence`` and ``standby`` runs contain a wake that starts when
``pwr_good`` rises with ``pwr_req`` high, and a recovery from a fault with
``pwr_req`` held high, and each of these wakes gives 24 reset edges on a
settled rail. ``make wake-bench-broken`` builds the testbench with a wake of
16 cycles and must fail.

The project's own scripts cover what the sign-off command does not measure.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - script
     - passes when
   * - scan shift simulation
     - a pattern shifts through every chain of both levels
   * - four-state standby simulation
     - with every engine output unknown in standby, no top output or
       always-on flop is unknown, and the targets are correct after power-up
   * - four-state reset simulation
     - no control output is unknown after reset
   * - both four-state simulations
     - every whole wake holds each engine's ``rst`` high, with its clamps
       closed, for exactly 64 edges of its clock, and in the reset
       simulation a loss of ``pwr_good`` in wake cycle 60 ends the wake in
       fault, with one fault beat and ``pwr_ack`` low
   * - flat timing
     - setup and hold close across the hierarchy with the engines' own
       clock trees
   * - SLVT share
     - at most 28% of the cells are SLVT
   * - channel widths
     - no channel between engines is wider than 12 um
   * - floorplan and scan rules
     - utilization, keep-outs, pin sides, macro orientation, chains and
       routing layers match this specification

The floorplan and scan rules script runs in CI on the placed design.

Sign-off
--------

Sign-off is the installed ``signoff`` command, configured in ``signoff/``
with one configuration for each level (``doa_engine`` and ``doa_top``). The
specification's limits stand in ``signoff/doa_engine.limits.toml`` and
``signoff/doa_top.limits.toml``, and no limit is relaxed. Every timing
exception has a written reason.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - target
     - limit
     - checked by
   * - setup and hold at SS, 0.63 V, 100 C, with OCV
     - no negative slack, every mode
     - sign-off
   * - hold at FF
     - no negative slack, every mode
     - sign-off
   * - static IR drop on VDD and VDD_AE
     - as under `IR budget`_
     - sign-off
   * - eight-target cell at 4 lanes
     - as under `Cycle budget`_
     - ``workload`` run
   * - SLVT share, channel widths, standby
     - as in the scripts above
     - own scripts

CI holds each level's constraints to its limits with the command's early run
on the placed database or the synthesized netlist, and runs the flow through
global placement of the engine followed by an equivalence check against the
RTL. It fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply.

A full sign-off rebuilds both levels from a clean checkout to GDS and runs
the command and the scripts. The design is signed off when one such run
passes at both levels in all three modes and the scripts pass. Until then
each miss stands in ``signoff/pending`` with its figure.

Each figure in this document names the run that made it, and ``runs/``
holds the records.

RTL freeze
----------

The RTL under ``rtl/`` is frozen as release 1.1's, so that ``make`` rebuilds
the ECO's start exactly. An RTL change needs a reason from a report, a
design review finding or a failing test, named in its commit message and
recorded in ``runs/``, and is carried as a patch that ``make`` applies to a
copy. The 64-cycle wake of `Wake length`_ is the patch ``eco/wake/rtl.patch``,
which both delivered products carry: ``eco1`` among its patches (see
`Release 1.2 ECO`_), and the derivative, whose design files read a patched
copy under ``build/compact/wake/``. Release 1.3, whose changes are a second
patch set, is deferred (see `Release 1.3 change request`_).

The outlines that 54% engine utilization gives are under `Die`_: a die of
18,984 um² for ``doa_engine`` and 198,930 um² for ``doa_top``, as
``die_area_um2`` for the limits.

Release 1.2 ECO
---------------

Release 1.2 adds the dynamic-range stop to the design of the specification
as an ECO on the frozen layout of release 1.1. The derivative ``compact`` is
not changed by the ECO and has no dynamic-range stop. The ECO revision
``eco1``, which also carries the 64-cycle wake, is release 1.2.1, the
product of record.

The frozen design is release 1.1's default build. Its RTL, testbench,
constraints and flow scripts stay as they are, so ``make`` rebuilds its
routed databases exactly, and those databases are the ECO's start. Every change to the RTL, the reference model or
the testbench is a patch in ``eco/``, which ``make`` applies to a copy under
``build/eco1/``. The patched RTL is synthesized separately, as the reference
for equivalence checking (``files.synth`` of the ECO configurations) and as
the source of the new logic. The RTL adds 8 flops to the top (the staging and
committed ``dynamic_range``) and 84 to each engine (two 4-bit shadows, the
cell's held copy, the held exponent, a pending flag, the armed flag and the
64-bit bound).

The ECO is a scripted stage on each routed database, the engine first and
then the top with the ECO engine's views. It is separate from the routing
ECO step of the frozen flow, which only mends router markers. The stage adds
the new cells, places them on free sites near the logic that they read, and
leaves the start's cells where they are. The released layout has no spare
cells, so this is an all-layer ECO, with new cells in the base layers as
well as new metal. Routing stays within each level's layers, M1 to M6 in
the engine and up to M7 in the top, with no signal over the engines. Only
nets whose pins changed are rerouted, repair touches only new and resized
cells, and fill, GDS and the views follow. The engine's LEF pins and the
top's ports do not change.

New flops are scan flops, so full scan holds. They are spread over the
chains of their level, so that the chains stay as balanced as the floorplan
and scan rules require, and the chain lengths that the scan checks read are
those of the ECO revision. The new flops hang on existing leaf clock nets,
behind the same clock gate as their neighbours where the enable allows.

Each level has its own sign-off configuration for the ECO revision,
``doa_engine-eco1`` and ``doa_top-eco1``, with the same locked limits. Its
``[frozen]`` table names the release 1.1 database as the start and keeps
ports, pins, pin order, outline and placement, and each exception to the
keep list is listed with its reason. Its goals are these:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - goal
     - limit
   * - cells added and nets rerouted (``cells_added``, ``nets_rerouted``)
     - as set in the level's configuration
   * - start cells moved (``cells_moved``)
     - none, since placement is kept
   * - setup at SS and hold at FF of each level
     - within 5 ps of the frozen level
   * - flat setup and hold across the hierarchy (own script)
     - within 5 ps of the frozen design

``make signoff`` builds the frozen design, applies the ECO and signs off
both the frozen design and the ECO revision at both levels, with the
project's own checks, in one run from a clean checkout. The ``[frozen]``
start and the 5 ps baselines are the frozen levels of that same run. The
derivative's top is laid out from its patched sequencer in a run of its own,
and its engine is release 1.1's.

Release 1.3 change request
--------------------------

Release 1.3 is deferred. Its patches, scripts, sign-off configurations and
cases stay in the tree outside the build and CI, and they run at commit
22516ae, which this section and `Release 1.3 spare cells`_ describe. At that
commit release 1.2's patches held a wake of 16 cycles, so release 1.3's
patches add the wake hold on top of them. Every delivered product now
carries the wake hold (see `Wake length`_), so the empty-cell peak is the
one change of function that release 1.3 would bring to release 1.2.1.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - item
     - level
     - change
   * - wake hold
     - top, ``doa_power``
     - the engines stay in wake (clock running, ``rst`` held, clamped) for
       64 cycles in place of 16 (see `Wake length`_)
   * - empty-cell peak
     - engine, ``doa_loop_control``
     - the empty beat (kind 1) carries the elevation, azimuth and level of
       the cell's peak, so that the tracking DSP can estimate each cell's
       noise floor. Every other beat is unchanged.

The interface document gives both at the ports. The changes are built as a
metal-only ECO on spare cells (see `Release 1.3 spare cells`_), so the RTL
change is kept to what those cells can hold. The top gains exactly two flops
(``wake_count[5:4]``), the two incrementer bits that feed them and a new
terminal count. The engine gains no flop, and only the select of the peak's
fields in the loop controller changes. No register is renamed and nothing
else is restructured.

The RTL, model and testbench changes are a second set of patches in
``eco/eco3/``, which ``make eco3-source`` applies on top of release 1.2's
patches to a copy in ``build/eco3/src``. ``make eco3-synth`` synthesizes both
levels of the copy into ``build/eco3/synth``, as the reference for
equivalence (``files.synth`` of ``doa_engine-eco3`` and ``doa_top-eco3``). The
model writes the peak into an empty beat and holds the sequencer edge by
edge, and its tests derive the wake's exits and the last cycle of the wake
in which a loss of ``pwr_good`` is still taken in wake (cycle 61).

The patched testbench gives release 1.2's results except for the two items.
Three of its twelve runs fold in cases of release 1.3: ``sequence`` runs the
wake cases of ``tests/cases/wake`` (a snapshot that waits at its header
through the wake, losses of ``pwr_good`` in wake cycles 1, 17, 60 and 63 and
in the first cycle of run, ``pwr_req`` falling in a wake, and a chip reset in
a wake), ``early`` runs the empty cells of ``tests/cases/peak`` at both edge
azimuths and every elevation, with and without the dynamic-range stop, and
``config`` and ``early`` compare the released streams with release 1.3's
results in ``tests/cases/peak_results``. Every run checks that ``pwr_ack``
rises only after a whole wake of 64 cycles, and the four-state reset and
standby simulations of release 1.3 (``make eco3-reset-sim`` and
``eco3-standby-sim``) count the engine's edges in reset and time ``pwr_ack``
to the edge.

Release 1.3 spare cells
-----------------------

Release 1.2 added its cells in the base layers, because the released layout
held no spare cells. Release 1.3 is therefore built in two steps on release
1.2's routed databases of the same build. Revision ``eco2`` places spare
cells on free sites of both levels and changes no function (``make eco2``).
Revision ``eco3`` then makes the change request with connections alone, on
those spares (``make eco3``). Release 1.3 as a whole still changes every mask
against release 1.2, and only the step from ``eco2`` to ``eco3`` is
metal-only.

``flow/eco/spares.py`` plans each level's groups from its routed DEF and
netlist and writes ``spares.tcl`` and ``spares.json`` into the level's folder
under ``build/eco2``. ``flow/eco/spares_engine.tcl`` and ``spares_top.tcl``
then place the groups, tie them, clock and stitch the spare flops, and route
the touched nets.

Group
~~~~~

Every group holds the same 21 cells, all RVT, so the spares add nothing to
the SLVT share. Each instance is named after its group and its role, for
example ``spare_g07_xor2``. The masters below carry the suffix
``_ASAP7_75t_R``.

.. list-table:: Cells of one spare group
   :header-rows: 1
   :widths: 22 28 8 42

   * - role
     - master
     - cells
     - use
   * - ``inv0``, ``inv1``
     - ``INVx1``
     - 2
     - inverter, and with the gates below AO21, OA21, OR2 and OR3
   * - ``buf``
     - ``BUFx2``
     - 1
     - buffer
   * - ``strong``
     - ``BUFx4``
     - 1
     - buffer that drives across the group's reach
   * - ``nand2``, ``nor2``, ``and2``
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``
     - 3
     - two-input gates
   * - ``and3``, ``nor3``
     - ``AND3x1``, ``NOR3x1``
     - 2
     - three-input terms, such as a terminal count
   * - ``aoi21``, ``oai21``
     - ``AOI21x1``, ``OAI21x1``
     - 2
     - AND-OR and OR-AND terms
   * - ``mux``
     - ``AO22x1``
     - 1
     - 2:1 multiplexer, with an inverter on the select
   * - ``xor2``, ``xnor2``
     - ``XOR2x1``, ``XNOR2x1``
     - 2
     - increment and compare bits
   * - ``delay0``, ``delay1``
     - ``HB1xp67``, ``HB3xp67``
     - 2
     - hold delay
   * - ``flop0``, ``flop1``
     - ``SDFHx1``
     - 2
     - scan flop, clocked and in a chain
   * - ``tie``
     - ``TIELOx1``
     - 1
     - drives every spare input of the group (net ``spare_g<NN>_low``)
   * - ``free_low``, ``free_high``
     - ``TIELOx1``, ``TIEHIx1``
     - 2
     - output open, for a later fix

A group takes 9.23 um of row (2.49 um²).

The mix follows release 1.2's ECO, the one fix of this design so far. Its
cells were counted by master from the ECO cell lists and routed DEFs of
``eco1`` in the release 1.3 build, whose cells by unit are exactly those of
run 029 (``flow/eco/units.py``).

.. list-table:: Release 1.2's added cells by function, against one group
   :header-rows: 1
   :widths: 40 20 20 20

   * - function
     - engine
     - top
     - group
   * - inverter
     - 106
     - 9
     - 2
   * - buffer
     - 80
     - 4
     - 2
   * - AND2
     - 86
     - 0
     - 1, and a NAND2
   * - AO22
     - 70
     - 4
     - 1
   * - AO21
     - 56
     - 1
     - 1 AOI21, 1 OAI21
   * - other functions (23 in the engine, led by OA22 17, OA331 13 and
       NOR2 12)
     - 124
     - 19
     - NOR2, AND3, NOR3, XOR2, XNOR2
   * - scan flop (SDFH)
     - 84
     - 8
     - 2
   * - hold delay
     - 0
     - 0
     - 2
   * - total
     - 606
     - 45
     - 18, and 3 tie cells

Release 1.2 added about six gates for each flop (522 gates for 84 flops in
the engine, 37 for 8 in the top), and a group holds 14 gates for two flops.
Inverters and buffers were about a third of the gates, so a group has two of
each, one buffer strong. AND2, AO22 and AO21 came next. Each has its spare,
the AO21 as AOI21 and OAI21, which give AO21 and OA21 with a spare inverter
and serve the inverting forms as they are. The rarer functions (OA22, OA331
and the others) have no spare of their own and must be built from two levels
of the gates above. Release 1.2 used only five XOR2, but a counter or compare
change needs them, so a group has an XOR2 and an XNOR2. A metal-only change
cannot add a cell, so the hold repair that follows it must find delay cells
among the spares, two in every group.

Size and reach
~~~~~~~~~~~~~~

A later fix is planned at about 30 gates and 4 flops at each level, which is
two groups. In release 1.2 the new nets held 90% of the engine's wire growth,
and those longer than 50 um half of that, because the new logic joined
registers that lie far apart (run 029). The groups are therefore placed by
reach. Every register of the engine has a full group within 20 um, and every
unit of the spine within 40 um.

The wake hold as release 1.3's patches make it at commit 22516ae fits one
group. It widens ``wake_count`` from 4 to 6 bits and needs the two flops of
``wake_count[5:4]``, an XOR2 and an XNOR2 for their increments, an AND2 for
the carry into bit 5, an AND3 for the terminal count of 63 and a gate for
each new bit that clears it outside the wake and in reset. That is eight of
the group's 16 flops and gates, and the rest of the group can build the count
of 15 if the start's netlist carries no net for it.

In the engine the planner covers every register with groups that reach 19 um,
1 um less than the target, as a margin for the spread of its cells about its
centre. A reach of r covers rows best in a hexagonal pattern, with bands 1.5r
= 28.5 um apart and groups r√3 = 33 um apart within a band. The 115 um core
height takes about four bands and the 162 um width five or six groups in
each, so about 20 to 24 groups. The macro columns break the pattern, since
the registers lie in the lane gaps and along the spine edge. The planner
takes, one at a time, the usable centre that reaches most registers not yet
covered, and then drops any group whose registers all have another group
within 20 um. In the release 1.3 build it places 23 groups, with the farthest
of the 6,015 registers 19.3 um from its group (the planner's output,
``build/eco2/engine_be/spares.json``). That is 483 cells, 0.9% of the
engine's 52,252 placed cells (run 029), and 46 flops and 322 gates, about ten
times the planned fix, so in the engine the reach and not the fix sets the
count.

In the top the rows lie only in the spine, 684.5 um long and 39.4 um high.
The groups stand on the spine's middle line at a pitch of at most 40 um, so
there are 684.5 / 40 = 17.1, rounded up to 18, groups, 38.0 um apart. Every
point of the spine then has a group within 27.4 um, and every point but the
last 19 um at either end a second within 42.8 um, so two groups' worth of
spares lies within about 40 um of every unit. The release 1.3 build's planner
places these 18 groups, with the farthest of the 2,005 registers 22.3 um from
its group (``build/eco2/top/spares.json``). That is 378 cells, 3.8% of the
top's 10,019 placed cells (run 029). A share of the cells would have given
seven or eight groups, one every 90 um (design review, row S-6).

Placement
~~~~~~~~~

A group's centre must be at least 4 um from every macro, and in the top from
every engine, and a window 10 um wide and 6 rows high around it must have
free sites for the group three times over, with gaps wide enough for its two
flops twice over. This keeps groups out of the macro halos (2.16 um beside a
macro, 1.08 um above and below it), which hold the room for the hold buffers
of the macro inputs, and out of the narrow rows between stacked macros. The
top has no rows in the channels between engines, so no group stands there,
and the channels keep their width. The groups are legalized on free sites
with every start cell locked, and the stage fails if a cell lands more than 6
um from its group's centre.

Every spare input, the flops' ``D`` included, is tied to its group's ``tie``
cell, and every spare output is left open, except the flops' ``QN``, which is
a link of the scan chain. Every spare cell is marked do-not-touch, so that no
repair removes or resizes it. Each group keeps one tie-low and one tie-high
cell with open outputs, because a metal-only fix cannot add a tie cell.

Spare flops
~~~~~~~~~~~

The spare flops are clocked and stitched at insertion, so that a metal-only
fix changes only a flop's ``D`` and the loads of its ``QN``, and keeps full
scan, the clock tree's sinks and every chain's length. A spare flop on a leaf
adds a pin and a short stub to that leaf, which moves the arrival at its
other sinks, and each new chain link is a shift hold path that no repair has
seen. The flat hold in ``standby`` (+3.4 ps in run 029) is tighter than
either level's own, so the flops are kept off the leaves that matter:

* A flop is spliced into a chain between two consecutive flops that share
  one leaf near it, and hangs on that leaf. Its ``SI`` takes the link that
  fed the later flop, its ``QN`` feeds that flop's ``SI``, and its ``SE`` is
  the later flop's.
* A leaf is not used if any of its sinks is a register at either end of the
  flat worst hold path of a mode, taken from ``eco1``'s flat timing at FF, or
  a register whose hold path to or from the level's boundary has less than
  25 ps. In the release 1.3 build the top's plan avoids
  ``u_ingress.write_pointer`` and three registers of ``u_station1``, and the
  engine's worst flat hold paths touch none of its registers.
* A leaf drives register clock pins only. A net that also drives a clock
  buffer or a clock gate is not used, because a stub on it would move every
  leaf below.
* A leaf is used only if every sink has at least 15 ps of hold slack at
  ``D`` and ``SI``, and only if no clock gate drives it. A spare behind a
  clock gate holds its state while the gate is off, so equivalence could
  not show that its next state is its tied input. A flop with no such leaf
  within its reach looks twice as far.
* The flop's pin may move the leaf's earliest arrival (the fast corner's),
  the largest at any sink, from placement-estimated wires, by
  under 1 ps. Where no leaf near the flop meets that, the leaf that moves
  least is taken if it is under 4 ps, and the stage's report lists it.
* The spares are divided among the chains so that the chains end within
  one flop of each other, a longer chain taking fewer, and no chain flop
  takes two spares. A group's two flops may share a leaf, and may go one
  after the other before one chain flop. The registers near the spine's
  east end are all behind clock gates, so the nearest ungated leaves lie 45
  to 85 um from the last two groups, and the top's limit is 9 ps, which
  still leaves 6 ps of hold at every sink. Each used leaf's change with all
  its spares is measured again, at every sink, and must stay under the
  limit.
* In ``shift``, a spare's ``SI`` or the next flop's ``SI`` with less than
  10 ps of hold gets an ``HB1xp67`` delay cell, named ``spare_hold<N>``. A
  level may use at most 8. Hold repair touches nothing else.

.. list-table:: Spare stage settings
   :header-rows: 1
   :widths: 52 24 24

   * - setting
     - engine
     - top
   * - register to its nearest group
     - 20 um
     - 40 um, groups at a pitch of at most 40 um
   * - group centre to a macro or engine
     - at least 4 um
     - at least 4 um
   * - group cell to its group's centre
     - at most 6 um
     - at most 6 um
   * - chain link searched for a spare flop
     - within 20 um
     - within 80 um
   * - hold slack at every sink of the flop's leaf
     - at least 15 ps
     - at least 15 ps
   * - boundary registers whose leaves are avoided
     - hold under 25 ps to a port
     - hold under 25 ps to an engine pin
   * - arrival change at the leaf
     - under 1 ps, at most 4 ps
     - under 1 ps, at most 9 ps
   * - delay cells on the spares' scan links
     - at most 8, at 10 ps
     - at most 8, at 10 ps

Each level's configuration of ``eco2`` (``doa_engine-eco2`` and
``doa_top-eco2``) keeps ports, pins, pin order, outline and placement against
``eco1`` of the same build. Its cells added are the groups and the delay
cells (at most 491 in the engine and 386 in the top), and no start cell is
removed, resized or moved. Each level's setup and hold and the flat slacks of
``eco2`` must stay within 2 ps of ``eco1``'s in the same run, and those of
``eco3`` within 5 ps, so that the two steps cannot add up to 10 ps.

``eco3`` uses the spares without moving any cell. A used spare leaves its
tie net and is wired to the logic, and a used spare flop is renamed to the
name of its register in the patched netlist, with the same master and place.
A start cell that the change leaves without loads has its inputs tied to the
nearest group's ``spare_g<NN>_low`` and becomes a spare itself. The change
is planned twice, and the second plan may use the start cells that the
first frees, since they lie where the changed logic was. The hand-off
of ``eco3`` lists every spare of each level with its function, group, place
and whether ``eco3`` used it (``make handoff REVISION=eco3``). The counts
above are the planner's in the release 1.3 build, and no layout of ``eco2``
or ``eco3`` has been signed off.

Metal-only route
~~~~~~~~~~~~~~~~

In ``eco3`` only the nets whose pins changed are rerouted, and every other
wire of the level (signal, clock and supply) keeps its exact shapes. The
router left to itself moves neighbouring wires and clock trunks to make
room, whatever their wire type or do-not-touch flag, so the stage routes the
touched nets in a separate session in which no other net can move:

#. The main session connects the spares, drops the touched nets' wires,
   gives them a rule of double spacing (``eco_spacing``) and writes the
   patched design (``patched.odb``, ``patched.def``) with the list of
   touched nets (``metal.nets.txt``).
#. ``flow/eco/special_nets.py hold`` writes ``hold.def``, in which every
   other net is a special net whose wiring is the exact rectangles and vias
   of its routed wires, with their extensions, rule widths and patches.
#. ``flow/eco/hold_route.tcl`` reads that DEF in a new session and routes
   the touched nets globally and in detail, within M2 to M6 in the engine
   and M2 to M7 in the top, with M7 closed over the engines. The stage
   stops if any router marker is left.
#. ``special_nets.py check`` compares every held net's shapes, layer by
   layer, and its vias between the patched design and the routed one.
#. ``flow/eco/splice_wires.py`` writes the touched nets' wires as a script,
   and ``flow/eco/metal_splice.tcl`` encodes them into ``patched.odb``,
   counts the rule markers of the whole layout, which must be zero, and
   writes the result.
#. ``flow/eco/wire_compare.py`` compares the result's DEF with the start's
   net by net and fails if any net outside the touched list changed, or if a
   touched net differs from the held route.

The result is then renamed to ``eco.odb`` in the engine and ``route.odb``
in the top, which the finishing steps read as before. ``make
metal-hold-broken`` shows each check failing on a small bad case in
``tests/cases/metal_hold``, and ``make metal-hold-eco3-broken`` shows the
wiring compare failing on the engine's own result with one neighbour moved,
and the splice refusing to write a layout in which a touched net lies over
a neighbour.

The double spacing makes up for the neighbours that the route can no longer
push aside. Without it a long touched net runs beside them and picks up
coupling, which cost the worst setup path of ``eco3``'s engine about 100 ps
(run 031).

The held nets lose their nondefault rule in the routing session, so a
touched net can pass a clock trunk at the layer's own spacing rather than
the rule's double spacing. The rule check does not count that spacing, and
the start's own routing does not keep it either: in ``eco2``'s engine, 159
signal nets already lie closer than the double spacing to the trunks, which
widening the trunks by blockages in the held route showed.
