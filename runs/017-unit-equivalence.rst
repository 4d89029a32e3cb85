017 Equivalence of the arithmetic units
=======================================

Sign-off's RTL check of the engine pairs its 5,931 registers by name and
leaves 2,232 of them to 20,000 random cycles (run 014). They are 736
registers in the four magnitude units, 1,326 in the four complex
multipliers, 115 in the matched filter and 55 in the held peak. Run 014's
record called all of them the squarers' partial products, which holds only
for the first group.

The project's own proof of the engine (``make equivalence-engine``) was
found to compare 1,079 of 1,079 points (68 output bits and 1,011 SRAM input
pins) with none open and no simulation. It runs with free registers, so a
register is a compare point only through what the outputs and SRAM pins
see, and it does not settle sign-off's points one by one.

``make equivalence-magnitude`` and ``make equivalence-multiplier`` now cut
each lane's unit out of the synthesized engine netlist at its registers,
bring every register out as a port on both sides, and prove the pair. With
the netlist free to power up in any state, each register's next state must
equal the RTL's for every value of the registers that it reads.

.. list-table::
   :header-rows: 1
   :widths: 22 28 18 32

   * - unit
     - compare points in each lane
     - checker time
     - result
   * - magnitude
     - 256 (64 sum, 192 partial products)
     - 4 to 6 s
     - proved in lanes 0 to 3
   * - complex multiplier
     - 410 (94 products, 316 partial products)
     - 5 to 8 s
     - proved in lanes 0 to 3

.. code-block:: text

   compare points: 256 of 256 compared, 256 port bits, 0 open, 0 broken, UNSAT
   equivalence of doa_magnitude: proved

The failing twins (``make equivalence-magnitude-broken`` and ``make
equivalence-multiplier-broken``) run lane 0 against RTL copies that are wrong
for one operand value in 65,536 or more, and end not equivalent. A netlist
with one OA222 turned into an AO222 in the high square also failed, at
``i_high_high[11]``.

Together the two jobs prove the 2,062 random points in these units. Still
not proved one by one are the other 170: the matched filter's products and
twiddle index, which read the snapshot SRAMs through a multiplexer in the
load unit and cannot be cut at registers alone, and the held peak, whose cut
was not tried. The proofs read the synthesized netlist, which sign-off's
netlist check ties to the routed one, and take the input registers to hold
their RTL values, which sign-off's RTL check proves. Both jobs run in CI at
commit 0856a56, about four minutes in all.
