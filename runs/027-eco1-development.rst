Run 027: the dynamic-range ECO, first applied to run 024's layout
=================================================================

The ECO revision ``eco1`` was developed on the routed databases of release
run 024 (the design of the specification at commit 5f70534), which a rebuild
of the frozen design reproduces. The patched RTL was synthesized on its own
(``make eco-synth``): 44,293 engine cells with 6,015 registers against the
frozen synthesis's 5,931, and 5,349 top cells with 2,005 registers against
1,997.

The plan
--------

``flow/eco/plan.py`` reads the frozen level's routed netlist and the patched
netlist, simulates both from the same random values of every register,
port and macro output, and compares every register's data where its clock
gate lets it load, every clock gate's enable, every macro input and every
output port. Logic of the patched netlist that no frozen net carries is
copied; everything else is taken from the frozen netlist. The plan then
applies itself in memory and checks the result on fresh vectors, and
repeats until no endpoint differs.

.. list-table::
   :header-rows: 1

   * - level
     - endpoints changed
     - new registers
     - cells added by the plan
     - cells swept
     - rounds
   * - engine
     - 163
     - 84
     - 512 (84 flops, 136 hold multiplexer cells, 292 gates)
     - 155
     - 2
   * - top
     - 4 (``u_dispatch.load_data[11:8]``)
     - 8
     - 41 (8 flops, 33 gates)
     - 4
     - 4

The changed engine endpoints are the decide cycle's loads: the loop state,
the pass counters and addresses, 41 clock-gate enables (the held peak's
amplitude, the staged target) and the target buffer's staging registers.
The 64 bound flops and the armed flag load on an enable that no frozen gate
has, so each takes a hold multiplexer on the free clock instead of a new
clock gate. The other new flops hang on the gate of the registers that load
with them (``threshold`` and the header shadows). Each free-clock leaf takes
three new sinks at most: with the nearest leaf taking 53 bound flops, that
leaf's arrival moved 15 ps and three lane paths missed hold by up to 2.1 ps.
The new flops are spread over the chains, which stay at 1,504, 1,504, 1,504
and 1,503 flops in the engine and 502, 501, 501 and 501 in the top.

The stage
---------

``flow/eco/engine.tcl`` and ``flow/eco/top.tcl`` take the fill out, start the
incremental global route, apply the patch, place the new cells with every
start cell locked, repair the new logic with every start cell and untouched
net held, route the touched nets and mend the router's markers. Repair still
sized three to six start cells beside the new logic; the stage sets them
back and checks that no start cell moved or changed. The engine stage takes
about two minutes and the top's about three.

The first bound took the first target's exponent, subtracted 2D and wrote
the mask in one cycle; that path came out at -372 ps after placement, with
the copied gates at their synthesis sizes. The RTL now holds the exponent
first and writes the mask a cycle later (the next decide is a subtraction
pass away), and repair aims 30 ps past the setup target on the new logic.

Findings of the first sign-off runs
-----------------------------------

The engine's first whole sign-off of the revision failed four checks, each
mended before the release run:

.. list-table::
   :header-rows: 1

   * - check
     - what failed
     - cause and fix
   * - parasitics
     - 286 nets with no or partial parasitics
     - The new flops were named without the bracket escapes that the
       database keeps, so their pins did not match in the extraction. They
       now take the escapes.
   * - equiv
     - ``u_loop_control.pass_bin[6]``'s next state differed
     - A patched net had matched a frozen net on every random vector, since
       they differ only when the carry into bit 6 meets a cell that the rule
       ends. The check rounds now draw vectors from lanes where the two
       netlists differ, which found it; the second round copies its cone.
   * - slack
     - hold -6.5 ps at FF, ``dynamic_range[2]/QN`` to ``twiddle_i[12]/SI``
     - A new flop's output reached the next scan input on a short wire.
       Repair of the new logic now aims at 20 ps of hold.
   * - electrical
     - ``rst`` met logic ahead of its input buffer
     - The plan took an input port's value from the port. It now takes it
       from behind the port buffer.

The flow's own reports on the mended revision (extracted, both corners):

.. list-table::
   :header-rows: 1

   * - level
     - frozen setup / hold (ps)
     - revision setup / hold (ps)
   * - engine
     - +17.1 / +12.3
     - +17.0 / +12.3
   * - top
     - +38.5 / +2.7
     - +38.7 / +1.8

These are the flow's figures, not sign-off's. The revision's sign-off
figures are those of the release run.
