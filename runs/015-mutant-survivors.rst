015 Surviving mutants
=====================

Whole runs 014 passed the mutant checks at both levels with five mutants
surviving the bench, and the top's draw after the change below showed two
more. Each was worked against what the documents promise at the ports.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - mutant
     - change
     - outcome
   * - engine 16
     - ``finish_now`` in ``rtl/engine/doa_load.sv`` waits for a remaining
       count of 0 in place of 1
     - caught by the new ``pacing`` run. The finish comes a cycle late, and a
       snapshot header alone with ``tlast`` in the very next load slot of the
       same engine then overwrites it, so that engine's half is never
       marked full and the engine stalls. The run sends 16 snapshots while
       the response fill runs, so that the last cell and a header alone
       behind it both go to the engine of the first snapshot, and fails
       unless all three were answered by one engine.
   * - engine 91
     - lane 2's spectrum read enable is 1 during ``rst``
     - argued equivalent. A read leaves the SRAM as it is, its data is used
       only by a subtraction that has its own read two cycles earlier, and
       the reset control pipeline starts no subtraction within two cycles
       of ``rst`` falling. It costs only power.
   * - top 21
     - engine 2's clock gate enable stuck at 1
     - argued equivalent at the ports. The engine's clock then runs while it
       is off with ``rst`` high and its outputs clamped. Every wake runs the
       clock with ``rst`` high for 16 cycles either way, and every flop
       without a reset and every SRAM word is written before a cell reads it.
   * - top 24
     - ``u_config.reset`` stuck at 0, which in the netlist resets only the
       distributor's credit counters
     - argued equivalent. The credits are also reset while no engine runs,
       which holds for at least 16 cycles of wake, and the values in between
       feed only selections that are recomputed each cycle and held off by
       the dispatch enable.
   * - top 90
     - a register header with ``tlast`` no longer commits
     - argued equivalent. At a packet boundary the staging set always equals
       the committed set, so the lost commit would write the values already
       committed.
   * - top 91
     - lane 0's control valid stuck at 1 in engine 4
     - argued equivalent: extra spectrum reads whose data no valid stage
       takes.
   * - top 105
     - the last-channel term dropped from lane 2's fill write in engine 6
     - argued equivalent: extra fill writes of stale data, each overwritten
       by the bin's correct write at its last channel.

Each mutant was planted by hand in a scratch copy of the RTL to see the
``pacing`` run fail on mutant 16 (the stall watchdog, with two tags missing)
and pass without it. The function groups then ran on the bench with
``pacing``:

.. code-block:: text

   make function-top     mutants pass, 906 s: 28 of 30 in all, 17 of 20 in control;
                         survivors 21, 24, 90, 91, 105
   make function-engine  mutants pass, 628 s: 30 of 30 in all, 19 of 20 in control;
                         survivor 91

The arguments for the six survivors are not proofs. Two of them (21 and the
engine's 91) break only power properties, which the bench cannot observe
because it may use only the ports. The ``pacing`` run relies on round robin
starting at engine 0 after a chip reset to place its pair in ``u_engine0``,
which the engine-level mutants are drawn in. It adds about 2 s of simulated
bench time, 30.5 to 32.6 s in all against sign-off's 40 s.

The whole runs of 014 used the bench without ``pacing``. The RTL, the
layouts and the workload figures are unchanged by it.
