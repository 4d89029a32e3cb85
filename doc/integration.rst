Integration notes
=================

``doa_top`` is a hard block with two supplies. Its logic runs on VDD and is
always on, and its eight engines run on VDD_AE, which your regulator turns
off in standby. Every port of ``doa_top`` is on VDD, so you need no
isolation at chip level. The floorplan, clocking and sizes are given in the
`specification <specification.html>`_, and the packet formats and power
states in the `interface <interface.html>`_ document.

Ports
-----

The budgets are shares of the 943 ps period, for inputs and outputs alike,
in functional use and in standby. During scan shift every port has half of
the 10 ns period.

=======================================  ============  ==========================================
ports                                    budget        connect to
=======================================  ============  ==========================================
``clk``                                                core clock, 943 ps, 10 ns in scan shift
``rst_n``                                asynchronous  chip reset
``s_axis_*``                             613 ps        range-Doppler processor, west edge
``m_axis_*``                             424 ps        tracking DSP, east edge
``pwr_req``, ``pwr_ack``                 377 ps        power controller
``pwr_good``                             asynchronous  regulator power-good of VDD_AE
``scan_en``, ``scan_in``, ``scan_out``   5 ns          tester, ``scan_en`` low in functional use
=======================================  ============  ==========================================

A budget is the time that your side of the interface may use. An input
budget of 613 ps means that the block's sign-off assumed the data to arrive
613 ps after the clock edge at the block's registers, and an output budget
means that the block delivers its data that long before the next edge at
your registers. Both count from the mean clock arrival at the block's
registers (R in `Clock`_). Hold is checked with a minimum delay of 0 on
every port.

The block was timed with every input driven by ``BUFx4_ASAP7_75t_R`` and
every output loaded with 10 fF. ``rst_n`` and ``pwr_good`` are taken
straight to their synchronizers, with at most one period from the pin to the
first stage.

Clock
-----

``clk`` is the only clock. Its tree in the top is built of LVT buffers from
a ``BUFx24`` root at the pin, through ``BUFx12f`` levels along the spine, to
leaf buffers at the top's registers and to eight clock gates
(``u_clock_gate0`` to ``u_clock_gate7``), one at each engine's clock pin.
Each engine has its own LVT tree of about 200 ps at SS and 117 ps at FF,
and the top's tree is balanced against it, so that the engines' port
registers and the stations' registers see the same clock.

.. list-table:: Clock arrival after the edge at ``clk``, design of the specification (R from run 024, mean arrivals from the layouts of run 018)
   :header-rows: 1
   :widths: 50 15 15 15

   * - figure
     - SS
     - TT
     - FF
   * - reference arrival R of the port budgets (hand-off SDC)
     - 528 ps
     - 395 ps
     - 320 ps
   * - mean arrival at the top's registers, flat design
     - 558 ps
     -
     - 336 ps
   * - mean arrival at the engines' registers, flat design
     - 557 ps
     -
     - 346 ps

The port budgets count from R, the mean clock arrival at the top's own
registers as the top's sign-off computes it with the engines as timing
views. Each hand-off SDC states R in its header, and the budget views carry
it in every arc (see `Timing views`_). To use the budgets as they stand,
clock the registers that talk to the block R after the edge at ``clk``, or
time your side against the budget views. Sign-off measured 38 ps of skew at
the top's registers and 23 ps inside an engine, and at most 44 ps of clock
slew at the typical corner.

Power handshake
---------------

``pwr_req`` is a level. High asks for the engines to run, and low asks for
standby. ``pwr_ack`` follows it once the transition is complete. Your power
controller must follow these steps.

To wake the engines:

1. Turn VDD_AE on and raise ``pwr_req``, in either order.
2. Wait for ``pwr_ack`` to rise. The block starts only after it has seen
   ``pwr_good`` high.
3. Write the channel table, and then send snapshots.

To put the engines in standby:

1. Lower ``pwr_req``. The block stops taking snapshots, finishes the cells
   that it holds and sends their targets.
2. Wait for ``pwr_ack`` to fall.
3. Turn VDD_AE off and wait until the rail-off is complete, with
   ``pwr_good`` low.

The sequencer counts these cycles of ``clk``:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - cycles
   * - ``pwr_good`` through its synchronizer
     - 2
   * - ``pwr_good`` rising, with ``pwr_req`` already high, to the wake
     - the wake starts at the third rising edge
   * - ``pwr_req`` sampled high, with ``pwr_good`` seen, to ``pwr_ack`` high
     - 64, the wake, with the engine clock running and ``rst`` held
       throughout (64 engine clock edges in reset)
   * - ``pwr_good`` rising, with ``pwr_req`` already high, to ``pwr_ack``
       high
     - 3 + 64 = 67 rising edges
   * - clamps open and ``rst`` released
     - at the edge at which ``pwr_ack`` rises
   * - ``pwr_req`` sampled low to ``pwr_ack`` low
     - the drain, up to two cells of about 25,600 cycles in each engine
   * - clamps closed, engine clock stopped and ``rst`` asserted
     - at the edge at which ``pwr_ack`` falls
   * - ``pwr_good`` low before a loss is confirmed
     - two synchronized samples in a row, so at least 3 cycles
   * - ``pwr_good`` falling to the fault, with the clamps closed and
       ``pwr_ack`` low
     - at the fourth rising edge

Hold ``pwr_req`` low until ``pwr_ack`` has fallen and the rail-off is
complete. After a chip reset, also hold it low until any rail-off that was in
progress is complete. ``pwr_good`` must stay low long enough to give two
synchronized low samples in a row, since the block ignores a shorter low.

If you lower ``pwr_req`` during a wake, the wake still runs to its end and
``pwr_ack`` stays low. Keep VDD_AE up until the wake has ended, 64 cycles
after the edge that took ``pwr_req``, because the block takes a rail-off
inside the wake as a loss of ``pwr_good`` and sends a fault beat.

If ``pwr_good`` is lost while the engines are on, the block closes the
clamps, drops every cell that the engines hold, closes any burst that was cut
and sends one fault beat. ``pwr_ack`` falls with the fault. To recover, lower
``pwr_req``, complete the rail-off and then wake the engines as above. The
interface document states which target beats before a fault cannot be
trusted.

Standby
-------

In standby the top keeps running on ``clk``. Register writes still land,
because the configuration logic is always on. The block takes the header of
a snapshot or table packet and the beat after it, and then holds
``s_axis_tready`` low until the engines run again, so the packet holds back
every packet behind it. To keep the input stream moving, stop sending
snapshots before you lower ``pwr_req``.

Reset
-----

``rst_n`` is synchronized in the block and takes effect at the second rising
edge of ``clk`` after it falls. Every flop has a synchronous reset, so
``clk`` must run while ``rst_n`` is low. Hold ``rst_n`` low for at least two
rising edges of ``clk``. The reset clears the whole top and returns the
engines to off, and packets and results in flight are lost. No port makes a
transfer while the logic behind it is in reset, and ``s_axis_tready`` can be
high in the first cycle after the release.

You can reset the chip with the rail on. If ``pwr_req`` is still high, the
block accepts the rail as it is and wakes the engines again at once, and you
must then write the channel table again.

Clamps and power intent
-----------------------

Every engine output is ANDed in the top with that engine's clamp enable, so
an engine that is off reads as all zeros. The clamps are ordinary gates
(``u_clamp0`` to ``u_clamp7`` in the RTL), because the library has no
isolation cells. ``doa_top.upf`` describes the two domains (``PD_TOP`` on VDD
and ``PD_ENGINE`` on VDD_AE), the supply states and the chip states ``RUN``
and ``STANDBY``, and describes each clamp as an isolation strategy on the
existing gates, so no cell is to be inserted for it. ``doa_engine.upf``
gives the engine's single domain. ``scan_en`` also opens the clamps, so scan
must be applied with VDD_AE on.

Both files name objects of the hand-off netlists. A clamp opens on its
enable register or on ``scan_en``. Synthesis flattens the clamps, builds that
OR as a NAND2 of the register's QN pin and the inverted ``scan_en``, and
merges the clamps on the result outputs into the select logic of the result
merge, so no clamp instance or net keeps its RTL name. Each strategy
therefore names the output net of that NAND2 as synthesis names it. The net
is low while the engine's outputs are forced to 0. Synthesis made three
copies of engine 7's NAND2, so its first three scan outputs have strategies
of their own:

.. list-table::
   :header-rows: 1
   :widths: 22 40 20 18

   * - strategy
     - elements
     - isolation signal
     - sense
   * - ``iso_engine0`` to ``iso_engine6``
     - ``u_engine0`` to ``u_engine6``
     - ``_03377_``, ``_03235_``, ``_03088_``, ``_02941_``, ``_03224_``,
       ``_03077_``, ``_02802_``
     - low
   * - ``iso_engine7``
     - ``u_engine7``, but for the pins below
     - ``_02787_``
     - low
   * - ``iso_engine7_scan0``
     - ``u_engine7/scan_out[0]``
     - ``_02785_``
     - low
   * - ``iso_engine7_scan1``
     - ``u_engine7/scan_out[1]``, ``u_engine7/scan_out[2]``
     - ``_02786_``
     - low

These names hold for release 1.1's synthesis of the top, whose routed
database ``eco1`` keeps. A new synthesis can rename them, and the hand-off
check then fails until the UPF follows. For a power-aware simulation of the
RTL, name ``u_clampN/open`` (sense low) in place of the net.

The derivative ``compact`` has a top power intent of its own,
``power/doa_top-compact.upf``, which its hand-off delivers as
``doa_top.upf``. Its sources keep the wire ``open`` of each clamp as one
net through synthesis (``power/clamp.patch``), so each of its eight
strategies, ``iso_engine0`` to ``iso_engine7`` on ``u_engine0`` to
``u_engine7``, names the net ``u_clamp0.open`` to ``u_clamp7.open`` (sense
low), under that name in the derivative's netlists. Domains, supplies and
states are those of ``doa_top.upf`` above. Take each product's UPF from its
own hand-off: the derivative's top fails the UPF of the design of the
specification (``make handoff-upf-other VARIANT=compact``).

The hand-off reads each level's UPF against that level's netlist
(``LEVEL.v``) and against its netlist with supplies (``LEVEL.physical.v``),
and fails on any name that it cannot find:

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - object
     - example
     - must exist
   * - domain element
     - ``u_engine0``
     - as an instance in both netlists
   * - isolation signal
     - ``_03377_``
     - as a net or an output pin in both netlists
   * - port attribute
     - ``result_data``
     - as a port of ``doa_engine``
   * - supply port
     - ``VDD``, ``VDD_AE``, ``VSS``
     - as a port of ``LEVEL.physical.v``
   * - supply net
     - ``VDD_AE``
     - as a net of ``LEVEL.physical.v``
   * - engine supply pin
     - ``u_engine0/VDD``
     - as a supply pin of the engine in both netlists, and on the named net
       in ``LEVEL.physical.v``
   * - supply set, domain, state
     - ``SS_ENGINE``, ``PD_ENGINE``, ``ON``
     - declared in the UPF before its first use

The routed DEF gives VDD_AE no pin, because it enters through the bumps
alone, so the hand-off adds a ``VDD_AE`` port to ``doa_top.physical.v`` to
match the LEF's bump pins and the UPF. The check also follows each isolation
signal forward through buffers and inverters and through at most four gates
of more inputs, and requires every output of the strategy's engine that
drives anything to reach a gate in that cone. A strategy that names another
engine's enable fails there. The signal must also sit, past repair's
buffers, on an input of the gates that the engine's outputs drive, so a
strategy that names the enable register ahead of the NAND2 fails as well. In run 021 each engine had 69 such outputs, all
reached, and 3 outputs that nothing reads (``result_data[29]`` to
``result_data[31]``).

Channel table
-------------

The engine SRAMs lose their contents when VDD_AE is off, and the table is
not valid after every wake, including the wake after a fault or a chip
reset. You must write the channel table after every wake and before any
snapshot. A snapshot that meets a table that is not valid is answered with a
refused beat, so the stream does not stall, but its targets are lost.

Scan
----

Scan shifts at 10 ns (100 MHz) with ``scan_en`` high. ``scan_en`` opens
every clock gate, including the engine clock gates, and the clamps. The
block has four chains, from ``scan_in[i]`` to ``scan_out[i]``. Each runs
through one chain of every engine, in the order ``u_engine0``,
``u_engine4``, ``u_engine1``, ``u_engine5`` and so on to ``u_engine7``, and
then through a share of the top's own flops.

==============  ========================  ===============================
chain           flops                     polarity from input to output
==============  ========================  ===============================
0               12,355 (8 x 1,482 + 499)  inverting
1, 2            12,363 (8 x 1,483 + 499)  inverting
3               12,364 (8 x 1,483 + 500)  not inverting
==============  ========================  ===============================

The chains use ``SDFHx1`` flops, whose only output is inverted, so the
polarity of each chain is given by the project's chain tracer
(``tests/scan/scan_chains.py``), which also feeds the shift simulation of
``make scan-sim-top``. Keep ``scan_en`` low in functional use.

Supply and IR drop
------------------

Supply enters through a 50 um array of 70 bumps with 16 um pads on M9:
35 on VSS, 28 on VDD_AE over the engines and 7 on VDD over the spine. M8
and M9 carry both rails, and the bump map in the hand-off folder gives each
bump's site, net and rail. Static drop at the workload's load, from the
sign-off runs:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - rail
     - drop
     - limit
     - run
   * - VDD_AE, bumps to engine pins
     - 1.42%
     - 2.0%
     - 024, top
   * - VDD_AE, inside an engine
     - 0.30%
     - 0.4%
     - 024, engine
   * - VDD
     - 0.39%
     - 2.0%
     - 024, top
   * - VSS
     - 1.13%
     - 2.0%
     - 024, top

The block draws 696 mW at the workload's load, 86.5 mW in each engine of
which 60.7 mW is in its SRAMs. Static drop is linear in current, so at 1.25
times the load VDD_AE drops 1.25 x (1.42% + 0.30%) = 2.1% against the 3%
target. The IR maps in the hand-off folder show each rail at that factor.

Hand-off views
--------------

``make handoff HANDOFF_RUN=NAME`` builds the views below from the routed
databases and the sign-off runs, one folder a level under
``build/handoff/``, and reads every view back. It first checks that the
layout was built from the checked-out inputs (see `Stamps and manifests`_),
and fails if a view is missing or a read-back does not agree. ``make
handoff-broken`` damages a copy of each kind of view, of each UPF and of the
layout's stamps, and shows that each check fails on it.

.. list-table::
   :header-rows: 1
   :widths: 12 26 30 32

   * - view
     - files
     - made from
     - read back
   * - database
     - ``LEVEL.odb``, ``LEVEL.def``
     - the routed database and its DEF
     - the database is read and its components, pins, nets, special nets
       and die equal the DEF
   * - GDS
     - ``LEVEL.gds``, the top with all eight engines merged
     - the flow's GDS
     - against the LEF, next row
   * - LEF
     - ``doa_engine.lef``, ``doa_top.lef``
     - the engine's abstract, and the top's abstract with every used layer
       blocked, the M8 and M9 supply pins and a pin shape at every bump site
     - in KLayout, the outline equals the GDS's, every signal pin shape
       equals a labelled GDS pin shape, and every supply shape lies on its
       own rail's metal
   * - Liberty
     - ``LEVEL_ss.lib``, ``_tt``, ``_ff``, the top's shift budget views
       ``doa_top_shift_ss.lib`` and so on, and its layout models
       ``doa_top_layout_ss.lib`` and so on
     - the engine's views and the top's layout models one corner a session,
       from the functional constraints without the port drivers, and the
       top's budget views from its functional and shift SDC (see `Timing
       views`_)
     - the engine's views serve the top's timing read-back, the top's
       budget views give every port a slack of 0 within 1 ps at exactly the
       budgets of their mode in a chip-side wrapper, and its layout models
       meet the budgets of both modes there
   * - netlist
     - ``LEVEL.v`` and ``LEVEL.physical.v`` (with fill, taps and supplies)
     - written from the DEF
     - the first in the timing read-back, the second linked and matched to
       the DEF master by master
   * - SPEF
     - ``LEVEL.ss.spef``, ``.tt``, ``.ff``
     - extracted with sign-off's RC rules, one set for every corner
     - in the timing read-back
   * - SDC
     - ``LEVEL.MODE.CORNER.sdc`` for ``func``, ``shift`` and ``standby``
     - the project's constraints resolved in a one-corner session, with
       clock, uncertainty, derates and port delays written as numbers
     - netlist, SPEF and SDC alone give sign-off's setup and hold slacks
       within 1 ps in every mode at SS, TT and FF
   * - UPF
     - ``LEVEL.upf``
     - ``power/doa_engine.upf`` and ``power/doa_top.upf``, and for the
       derivative's top ``power/doa_top-compact.upf``
     - every name resolved in both netlists of its level, and each clamp
       signal traced to its engine's outputs (see `Clamps and power
       intent`_)
   * - bump map
     - ``doa_top.bumps.tsv``
     - the top's bump script
     - the LEF's bump pins are built from it and checked on the straps
   * - IR maps
     - ``ir/ir_engine_*.png``, ``ir/ir_top_*.png``, ``ir/loads.txt``
     - the sign-off runs' voltage files, with each rail's load and factor
     - drawn by the project's IR map script, which fails on a short file

The SDC files are written for each corner, because the register whose clock
arrival is the budgets' reference differs between corners. Time them with
the same settings as sign-off, which their headers state: the clock gates'
views that pass every edge, and recovery, removal and clock-gating checks.
The ODB is the place-and-route tool's own format, and the DEF is the portable
copy.

Products
~~~~~~~~

The Makefile builds two products from one checkout. The design of the
specification builds in ``build/`` and is signed off as ``doa_engine`` and
``doa_top``. The derivative ``compact``, which has a narrower engine, builds
in ``build/compact/`` and is signed off as ``doa_engine-compact`` and
``doa_top-compact``. To hand it off, run::

   make handoff VARIANT=compact HANDOFF_RUN=NAME

This takes the layout from ``build/compact/`` and the sign-off reports from
``build/compact/signoff/doa_engine-compact`` and
``build/compact/signoff/doa_top-compact``, and writes the views to
``build/compact/handoff/``. The modules, and so the file names, are
``doa_engine`` and ``doa_top`` in both products, so the manifests name the
product and its sign-off runs, and the timing read-back fails on a sign-off
report of another product. Hand-off run 025 made and read back every view
of both products from the release run's layouts and sign-off reports.

Stamps and manifests
~~~~~~~~~~~~~~~~~~~~

Every stage of both levels leaves a stamp beside its output: the tool
versions and thread count, then the SHA-256 of each input. Before any view is
written, the hand-off asks make which inputs each stamp of the chain would
list now (synthesis of both levels, the engine from floorplan to final, and
the top from floorplan to GDS), and requires that:

* every stamp exists, lists those inputs and names the installed tools,
* every committed input hashes as it is checked out, and
* every built input (such as the floorplan DEF that global placement read)
  hashes as the next stage read it.

A difference stops the hand-off before any view or manifest is written, with
a line such as this one from ``make handoff-broken``:

.. code-block:: text

   FAIL build/handoff/broken/build/engine_be/route.stamp: flow/engine/route.tcl: the checked-out file differs from the one that built the layout (stamp 000000000000, now f97ce812cc09)

The check runs again just before the manifests are written. Each folder then
has a manifest (``manifest.tsv``) with these lines, followed by every file's
size and SHA-256:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - line
     - content
   * - ``design``
     - ``doa_engine`` or ``doa_top``
   * - ``product``
     - ``design of the specification`` or ``derivative compact``
   * - ``signoff``
     - the level's sign-off name and folder, and the SHA-256 of its
       ``report.json``
   * - ``run``
     - the run that made the views (``HANDOFF_RUN``)
   * - ``commit``
     - ``git rev-parse HEAD``, whose stamped inputs built the layout
   * - ``stamped inputs``
     - the number of committed files that the stamps name, and any of them
       with uncommitted changes
   * - ``stamps``
     - the stages checked and their built inputs
   * - ``tree``
     - whether any file of the checkout differs from the commit

The last outputs of the chain (the engine's final database and DEF, and the
top's GDS) are not hashed by any stamp, so the check does not see one that
was changed after its stage ran.

Timing views
------------

``doa_top_ss.lib``, ``doa_top_tt.lib`` and ``doa_top_ff.lib`` are budget
views. They hold the port budgets of the functional SDC of their corner, and
take only the pin loads and output slews from the layout, so your chip closes
against the block's contract and not against one layout. The layout models
(``doa_top_layout_ss.lib`` and so on) hold the routed layout's own timing,
and the hand-off run checks that each of them meets the budgets.

Every arc counts from the clock edge at ``clk``. A budget counts from the
reference arrival R, the midpoint of the early and late clock arrival at the
register that the SDC names in its ``reference_arrival`` line. With the
period T, the setup and hold uncertainties Us and Uh, and a port's delays
Dmax and Dmin, the views hold these arcs:

======  ==========================================  ===================
port    arc                                         value
======  ==========================================  ===================
input   ``setup_rising`` against ``clk``            T - Us - (R + Dmax)
input   ``hold_rising`` against ``clk``             R + Dmin - Uh
output  late ``rising_edge`` from ``clk``           T - Us + R - Dmax
output  early ``rising_edge`` from ``clk``          R - Dmin + Uh
======  ==========================================  ===================

Time the views with the SDC's clock uncertainty, which the values leave for
your tool to apply, and with a derate of 1.0 on the ``doa_top`` instance,
because the budgets already cover the block's variation. The arcs apply at
the pins, so your drivers and wires are part of your own paths.

One table holds one delay, so every output has two arcs from ``clk``. Setup
analysis takes the late arc and hold analysis the early one, which carries
``min_delay_flag : true`` and an ``sdf_cond`` that is always true, so that a
timer that merges identical arcs (OpenSTA does) keeps both. Each view
therefore serves both checks at its own corner: use the SS view for setup,
and the SS and FF views for hold.

``rst_n`` and ``pwr_good`` have no arcs. They are asynchronous, and the SDC
bounds only the block's own wire to the first synchronizer stage, which the
block's sign-off covers.

Scan shift has budget views of its own, ``doa_top_shift_ss.lib``,
``doa_top_shift_tt.lib`` and ``doa_top_shift_ff.lib``. They are made in the
same way from the ``shift`` SDC of their corner, with T = 10 ns and every
port at 5 ns, and they give every port a slack of 0 in the same chip-side
wrapper. Load them in place of the functional views in your chip's shift
analysis, with the shift mode's clock and uncertainty. The modes need
separate files because a Liberty cell holds one set of arcs for each pair of
pins. In the functional views the scan ports carry their functional budgets
with ``scan_en`` low.

Release 1.2
-----------

Release 1.2 adds one register to the design of the specification, with
which you can end a cell's extraction at a set distance below its first
target. The interface document gives the rule.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 12 44

   * - address
     - name
     - bits
     - default
     - where it reaches the engines
   * - 0x03
     - ``dynamic_range``
     - 3:0
     - 0
     - bits 11 to 8 of the forwarded snapshot header

At the default every result equals release 1.1's bit for bit, so software
that never writes 0x03 sees no change. The register is staged, committed and
cleared like the others, and the chip reset restores 0. Releases 1.0 and 1.1
do not have it. They ignore a write to 0x03 as they ignore a write to any
unknown address, and their header bits 11 to 8 are zero.

The ports, budgets, power sequence and clamps do not change, and neither do
the engine's ports and LEF pins. Release 1.2 is built as an ECO on the
layout of release 1.1 and signed off as ``doa_engine-eco1`` and
``doa_top-eco1``. The views of the ECO revision replace release 1.1's.
Do not mix views of the two releases, since the netlists, parasitics and GDS
differ even where the pins are the same. The ECO revision as delivered is
release 1.2.1, the product of record, with the wake of 64 cycles given under
`Power handshake`_.

The ECO adds scan flops to both levels and spreads them over the chains, so
the chain lengths and polarities of release 1.2.1 are those that the chain
tracer gives for the ECO revision. The chain table under `Scan`_, the clock
arrivals and the IR figures in the sections above are release 1.1's; those
of release 1.2.1 that differ are these (run 033):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.2.1
   * - engine scan chains 0 to 3 (flops)
     - 1,482, 1,483, 1,483 and 1,483
     - 1,504, 1,504, 1,504 and 1,503
   * - engine chain polarity
     - chain 0 not inverting, 1 to 3 inverting
     - chains 0 to 2 not inverting, 3 inverting
   * - top scan chains 0 to 3, engines included (flops)
     - 12,355, 12,363, 12,363 and 12,364
     - 12,534 (8 x 1,504 + 502) for chains 0 to 2, and 12,525
       (8 x 1,503 + 501)
   * - top chain polarity, input to output
     - chains 0 to 2 inverting, 3 not inverting
     - chains 0 to 2 not inverting, 3 inverting
   * - engine power (mW, workload)
     - 86.5
     - 86.7
   * - top power, engines included (mW)
     - 696.2
     - 697.6
   * - top static drop, VDD_AE / VSS / VDD
     - 1.42% / 1.13% / 0.39%
     - 1.42% / 1.13% / 0.39%
   * - engine setup / hold slack at sign-off (ps)
     - +25.1 / +11.8
     - +25.0 / +11.7
   * - top setup / hold slack at sign-off (ps)
     - +36.7 / +6.0
     - +37.2 / +6.0

The register adds no port. The engine's timing views of release 1.2.1 are
written from the ECO revision's routed database, one corner a session, as
release 1.1's were.

Release 1.3
-----------

Release 1.3 is deferred, and no product delivered from this checkout has
it. Its patches, scripts, sign-off configurations and cases stay in the tree
outside the build, and they run at commit 22516ae, whose build gave the
figures below. The change that software sees is in an empty cell's beat
(kind 1), which carries its cell's peak, below the threshold, so that you can
estimate each cell's noise floor:

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - field
     - bits
     - empty beat of release 1.3
   * - ``elevation``
     - 23:22
     - elevation bin of the cell's peak
   * - ``azimuth``
     - 21:15
     - azimuth bin of the cell's peak
   * - ``level``
     - 14:0
     - level of the peak's magnitude, coded as a target's level

Release 1.2.1 and the derivative leave these fields zero, so software that
ignores them sees no change. Every other beat is as in release 1.2.1. The
ports, budgets, power sequence, clamps and the engine's ports and LEF pins
do not change.

Spare cells
~~~~~~~~~~~

Release 1.3's layout holds spare cells in the base layers of both levels, so
that a later fix can be made in metal alone. They are placed by revision
``eco2`` on release 1.2's layout, and the change request above is then made
on them by ``eco3``, which is release 1.3. The specification derives their
number and contents and the rules by which they were placed.

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 30

   * - level
     - groups
     - where
     - instances
   * - ``doa_engine``
     - 23
     - over the rows that hold logic, so that every register has a group
       within 20 um, each centre at least 4 um from every macro
     - ``spare_g00_*`` to ``spare_g22_*`` in each engine, for example
       ``u_engine5/spare_g14_nand2`` in a flat view of the top
   * - ``doa_top``
     - 18
     - on the spine's middle line (y = 141.2 um), 38.0 um apart from
       x = 29.0 um to 675.4 um, so that every unit has a group within 40 um
     - ``spare_g00_*`` to ``spare_g17_*``, west to east, with no prefix

The group counts are the planner's in the release 1.3 build. Each group holds
21 cells, all RVT, named ``spare_g<NN>_<role>``. The roles are ``inv0``,
``inv1``, ``buf``, ``strong`` (``BUFx4``), ``nand2``, ``nor2``, ``and2``,
``and3``, ``nor3``, ``aoi21``, ``oai21``, ``mux`` (``AO22x1``), ``xor2``,
``xnor2``, ``delay0`` and ``delay1`` (hold cells), ``flop0`` and ``flop1``
(``SDFHx1``), ``tie``, ``free_low`` and ``free_high``. The other nets and
cells of the spare stage are named after their group as well:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - name
     - what it is
   * - ``spare_g<NN>_low``
     - the group's tie net, driven by ``spare_g<NN>_tie``, on every unused
       spare input of the group and the ``D`` of its unused flops
   * - ``spare_g<NN>_flop<K>_scan``
     - the spare flop's ``QN``, which feeds the next flop's ``SI`` in its
       chain
   * - ``spare_hold<N>``
     - a delay cell on a spare's scan link, at most 8 at each level

An unused spare has every input on its group's tie net and its output open,
and is marked do-not-touch. ``free_low`` and ``free_high`` are tie cells
with open outputs, for a fix that needs a constant. Every spare flop is
clocked from a leaf of the clock tree and is a link of a scan chain, so a fix
changes only its ``D`` and the loads of its ``QN`` (its only output, as for
every scan flop of the design). For this reason each chain of release 1.3 is
longer than release 1.2's by the spares spliced into it, and its polarity
flips with each one. The chain lengths and polarities of release 1.3 are
those that the chain tracer gives for ``eco3``.

To use the spares for a fix of your own, start from ``eco3``'s databases and
its spare-cell list from ``make handoff REVISION=eco3`` at commit 22516ae,
which gives every spare's name, function, group and place and whether ``eco3``
used it. Take the free spares of the group nearest the logic that the fix
reads. Disconnect each one's inputs from ``spare_g<NN>_low`` before you wire
them, and leave the cells where they are. A spare flop that becomes an RTL
register must be renamed to the register's name, so that equivalence pairs
them, and the rename must be listed as an exception of the revision's
``[frozen]`` table. Route only the nets whose pins change, on the level's own
layers, and mend hold with the spare delay cells. A start cell that a fix
leaves without loads can be tied to its nearest group's ``spare_g<NN>_low``
and becomes a spare in turn, which is what ``eco3`` does.

Derivative compact
------------------

The derivative ``compact`` as delivered (release 1.2.1, top of run 035,
hand-off views of run 036) is release 1.1's RTL with two patches: the wake
of 64 cycles, as ``eco1`` has (`Power handshake`_), and the clamp enables
kept as nets, which its own UPF names (`Clamps and power intent`_). It has
the ports, port budgets, clamps and scan ports of the design of the
specification. It does not have ``dynamic_range``; it ignores a write to
0x03 as it ignores any unknown address, and its empty beat carries no
peak. Its engine is release 1.1's compact engine: a core of 2,500 sites in
place of 3,008, with the pins on the spine edge in the same order. Its top
was laid out anew, so its netlists, clock tree, scan order and timing
views are its own: take every view from its hand-off folder
(``build/compact/handoff``), never from the product of record's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - design of the specification
     - derivative ``compact``
   * - engine die
     - 163.512 x 116.100 um
     - 136.080 x 116.100 um
   * - top die
     - 704.376 x 282.420 um
     - 595.296 x 282.420 um
   * - channels between engines
     - 10.152 um
     - 10.368 um
   * - bumps (VSS, VDD_AE, VDD)
     - 70 (35, 28, 7)
     - 60 (30, 24, 6), 3 VDD_AE over each engine
   * - wake (cycles)
     - 64 in ``eco1``
     - 64
   * - isolation signals in ``doa_top.upf``
     - release 1.1's nets (see `Clamps and power intent`_)
     - ``u_clamp0.open`` to ``u_clamp7.open``, sense low
   * - top scan chains 0 to 3, engines included (flops)
     - see `Scan`_ and `Release 1.2`_
     - 12,355 (8 x 1,482 + 499) for chain 0, and 12,364 (8 x 1,483 + 500)
       for chains 1 to 3
   * - top chain polarity, input to output
     - see `Scan`_ and `Release 1.2`_
     - chain 0 inverting, chains 1 to 3 not inverting
   * - reference arrival R at SS, TT, FF
     - 527.7, 394.9, 319.6 ps (run 024)
     - 450.9, 346.9, 287.5 ps (run 036)
   * - drop on VDD_AE, bumps to engine pins
     - 1.42% (run 024)
     - 1.30% (run 035)
   * - drop inside an engine
     - 0.30% (run 024)
     - 0.30% (run 035)
   * - drop on VDD and VSS
     - VDD 0.39%, VSS 1.13% (run 024)
     - VDD 0.42%, VSS 1.16% (run 035)
   * - power at the workload's load
     - 696.2 mW (run 024)
     - 692.8 mW (run 035)

The derivative's timing views are the engine's ``doa_engine_ss.lib``,
``_tt`` and ``_ff`` and the top's layout models and budget views, each
written in a session of its own corner, with SDC, SPEF and netlists that
give its sign-off's slacks within 1 ps (run 036). Its bumps sit elsewhere
on a narrower die, so take its bump map, LEF and IR maps from the same
folder. At 1.25 times the load its VDD_AE drops 1.25 x (1.30% + 0.30%) =
2.0% against the 3% target.

Estimates
---------

The SRAM macros have typical-only timing views, so sign-off derates them by
10% at every corner, and every path that touches an SRAM is an estimate at
SS and FF. Their power is their Liberty's plus 1.5 mW each, so the block's
power and IR figures are estimates too. Replace the views and repeat the
block's timing and IR runs when the memories' real views are available.
