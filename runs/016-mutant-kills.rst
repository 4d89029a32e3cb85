016 Mutant kills
================

Run 015 left six mutants that survive the bench, each with an argument. Each
was worked again, this time to a test that fails or to a proof.

Top mutant 91, argued equivalent in 015, is not. The matched filter's issue
counters (``issue_channel``, ``issue_group``, ``issue_bin`` in
``doa_loop_control.sv``) have no reset. A chip reset or a power fault that
stops an engine clock on the last bin of a filter leaves them at channel 191
of bin 127, because the first edge of the next wake still steps them while
``rst`` clears ``issue_valid``. The idle control that the stage pipeline then
carries has ``last_channel`` and ``last_bin`` set. In the design its valid
bit is low and nothing happens. With the valid bit stuck at 1 the peak search
takes it as the last bin of a pass and sets ``peak_ready``, which stays set
through the next fill. The engine's next cell then decides at once on a stale
peak, so its first target is wrong. The new ``cutoff`` run makes that case:
its eight cells start their filters together when the fill ends, and
``rst_n`` falls so that every engine's last clock edge leaves its filter two
channels short of the end (``CUTOFF_CYCLES`` in ``tb/doa_tb.sv``).

The power mutants (top 21, engine 91, top 105) change only the pins of a
clock gate or an SRAM macro, which no port shows. Sign-off's design check
refuses a bench that reaches inside the design, even through ``bind`` on the
SRAM models:

.. code-block:: text

   fail bench/inside: 4 places where the bench reaches inside the design:
   tb/doa_tb_memory.sv:65 bind fakeram7_256x32, ...

So the power probes (``tb/doa_tb_probes.sv``) are built by ``make bench``
alone, and sign-off's mutant check still counts these three as survivors.
None of them can be proved equal at the ports either, because the checker
compares macros at their pins.

.. list-table::
   :header-rows: 1
   :widths: 10 28 36 26

   * - mutant
     - change
     - test that kills it, or proof
     - outcome
   * - top 91
     - lane 0's control valid stuck at 1 in engine 4
     - ``cutoff`` run
     - killed by sign-off's mutant check (see below)
   * - top 24
     - the credit counters lose their ``reset`` term
     - ``make proof-mutant-24``: proof on the distributor and power
       sequencer unit, mode ``reset``
     - proved equal
   * - top 90
     - a register header with ``tlast`` does not commit
     - ``make proof-mutant-90``: proof on the ingress and configuration
       unit, mode ``reset``
     - proved equal
   * - top 21
     - engine 2's clock gate enable stuck at 1
     - power probe: no engine clock edge while the engine is off
     - killed in ``make bench``, survives sign-off
   * - engine 91
     - lane 2's spectrum read enable is 1 during ``rst``
     - power probe: no SRAM enabled in reset after its first edge
     - killed in ``make bench``, survives sign-off
   * - top 105
     - the last-channel term dropped from lane 2's fill write in engine 6
     - power probe: no response word written on two edges in a row
     - killed in ``make bench``, survives sign-off

Mutant 91 was planted in a scratch copy of the RTL (``control_r`` of
``doa_stage_control`` driven with its valid bit at 1, in every engine) and
the ``cutoff`` run failed on it:

.. code-block:: text

   MISMATCH seg1 burst tag d0c10004 at cycle 75349: beat 0 expected
   d0c10004002bc85c (... el 0 az 87 level 485c), got d0c1000480d4c908
   (... engine 4 ... el 3 az 41 level 4908)

All twelve runs pass on the unchanged RTL, in the project's simulator with
the probes (``make bench``, 1 minute 50 seconds at three jobs) and in
Verilator as sign-off builds the bench. The run adds 95 us of simulated time.

The probes were each seen to fail on their mutant planted by hand in a
scratch copy of the RTL, in every engine: top 21 in ``standby``, ``fault``
and ``sequence``, engine 91 in ``standby``, ``fault``, ``reset`` and
``sequence``, and top 105 in ``table``, ``pacing`` and ``workload``. A
checker bound to the four SRAM models, which is not kept, caught the same
three, so the rules could be checked on netlists too if sign-off admitted
such a checker. The three rules are stated in the specification (Clocks,
Resets and Response fill).

The proofs for 24 and 90 were first tried on the whole top with the engines
as black boxes, which ran out of its 900 s budget with no answer. On the two
units of ``tests/mutants/``, which hold every register that each mutant
reaches and meet the rest of the top only at their ports, the checker proves
both in seconds. Mutant 24 is planted as its effect in the flattened model
that sign-off mutates, where the net ``u_config.reset`` resets only the
credit counters (run 015). ``make proof-mutants`` and ``make
proof-mutants-broken`` took 2 minutes 37 seconds together at commit 07fceb5:

.. code-block:: text

   mutant 24: the mutant against the design: proved
   mutant 90: the mutant against the design: proved
   mutant 24-broken: the mutant against the design: not proved (exit 1)
   mutant 90-broken: the mutant against the design: not proved (exit 1)

A proof of top 91 on the whole engine failed instead, with a difference at
``wen_in`` of lane 0's spectrum SRAM in frame 20 after reset, which is the
case above reached from the unset counters.

Function runs
-------------

Both runs used the bench with ``cutoff``, one after the other, on the
branch that became commit c5b7d8a. Sign-off builds the bench without the
probes.

.. code-block:: text

   make function-top     mutants pass, 822 s: 28 of 30 in all, 18 of 20 in control;
                         survivors 21, 24, 90, 105; rtl_simulation_s 30.7
   make function-engine  mutants pass, 517 s: 30 of 30 in all, 19 of 20 in control;
                         survivor 91; rtl_simulation_s 21.6

Against run 015 the top gains mutant 91 in control (17 to 18 of 20). The
other survivors are the two proved mutants and the three power mutants, which
sign-off cannot see. The bench's simulated time stays near its former 30.5 to
32.6 s, although ``cutoff`` adds 95 us of simulated time (1.8 s of Verilator
on an idle core). Both runs shared the machine with other sign-off runs.

Not run: the gate-level runs of the bench with ``cutoff`` (``gatesim``),
which only a whole sign-off run makes. The offset of ``cutoff`` rests on the
RTL's present latency from the table packet to the filters, so a change there
must be followed by a new ``CUTOFF_CYCLES``, or the run passes without
reaching the case.
