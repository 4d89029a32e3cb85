023 First whole sign-off of the derivative, with its record
============================================================

The derivative's engine and top, built in ``build/compact`` at 2,500 engine
sites (run 022), were each signed off by one whole run with ``--record``,
which wrote the rows ``doa_engine-compact`` and ``doa_top-compact`` of
``runs/signoff.csv``:

.. code-block:: text

   make signoff-engine VARIANT=compact SIGNOFF_FLAGS=--record THREADS=8
   make signoff-top VARIANT=compact SIGNOFF_FLAGS=--record THREADS=8

The engine's run took 51 minutes, with the engine inputs of commit
13720a6. The top's took 47, at commit fac2161, with the ingress hold
repair of run 020 in the top's flow.

Engine
------

.. code-block:: text

   PASS  slack        54 of 54 items passed, 427 s
   PASS  rtl          7 of 7 items passed, 1097 s
   PASS  drc          3 of 3 items passed, 1927 s
   PASS  mutants      2 of 2 items passed, 2789 s
   PASS  gatesim      22 of 22 items passed, 2860 s
   PASS  power        3 of 3 items passed, 2873 s
   PASS  ir           2 of 2 items passed, 3061 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS doa_engine-compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +28.5 ps and hold at FF +12.0 ps in every mode. The drop is
0.30% on both rails, as in release 1.0, because the engine draws the same
current (86.1 mW) and its horizontal M6 straps only get shorter. The goals
are the specification's frozen outline (18,984 um²) and the derivative's
own (16,500 um²), both met at 15,799 um². Mutants: 30 of 30 and 19 of 20,
with the same survivor as release 1.0. 2,240 compare points of the RTL
check rest on random cycles (2,232 in run 018), while other jobs loaded the
machine.

Top
---

.. code-block:: text

   PASS  slack        51 of 51 items passed, 611 s
   FAIL  electrical   18 of 19 items passed, 606 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: pwr_good
   PASS  ir           3 of 3 items passed, 1156 s
   PASS  drc          3 of 3 items passed, 2711 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL doa_top-compact (not signed off): 28 passed; failed: electrical

Every other check passed: setup +27.5 ps at SS, hold +8.3 ps at FF, drop
1.30% on VDD_AE, 1.16% on VSS and 0.40% on VDD, 693 mW, and a die of
168,123 um² against the goal of 175,000. The top reads the derivative's
engine through its own sign-off run (``levels``).

The failure is the power-good input. Placement repair had buffered
``pwr_good`` before the step that adds port buffers, which leaves a port
alone when only buffers load it, and a later repair took that buffer out,
so the port met the synchronizer's first stage directly. In the design of
the specification the same buffer survived by chance. Placement now keeps
repair's buffers on an input port from later repair, as it keeps its own
port buffers (commit 792bf5b). The rebuilt top passed sign-off's electrical,
slack and clocks groups (``--only``), with setup +19.6 ps at SS and hold
+11.1 ps at FF, and flat timing at +14.8 ps of setup (an ingress data
input) and +11.9 ps of hold. Its figures lie within the record's tolerance
of this run's, and the release run compares them.

Not covered
-----------

* The record's top rows come from the layout before the port-buffer fix.
  The release run signs off the fixed layout and compares it with them.
* DRC ran on a sample of windows, as in every run.
