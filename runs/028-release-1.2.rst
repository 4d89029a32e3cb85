Run 028: release 1.2, the frozen design and its ECO revision in one build
=========================================================================

A clean clone of commit c72185d, with an empty build folder, ran ``make
release-eco THREADS=8``. It built the frozen design (release 1.1's design of
the specification), signed off its engine under ``--release``, and laid out
its top and the ECO engine beside that sign-off. While the frozen engine's
sign-off ran, the clone was moved to later commits that change only the ECO
scripts, the revision's bench folding, its sign-off bounds, the release
script and documents (up to 6413beb, then fd5724d for the bench folding); no
input of the frozen design changed. ``make eco-source`` was run once in the
clone after the move, so that no two steps would copy the patched sources
at once.

The first form of the release script would have run two whole sign-offs
with every job at once. One engine sign-off, with layouts beside it, had
reached 28 GB, so the script was stopped after the frozen engine's
sign-off, and its committed form (``flow/eco/release.sh``) went on in the
same build: the frozen top's sign-off beside the ECO engine's, four jobs
each, then the ECO top's, with the own checks of both beside them.

Progress when the run ended
---------------------------

The session's stop ended the run while the ECO engine's sign-off was in
its mutants and DRC. Run 029 repeated the whole release from a new clean
clone, and is release 1.2's release run.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - frozen engine, layout
     - built (16 minutes)
   * - frozen engine, sign-off
     - SIGNOFF PASS, setup +25.1 ps, hold +11.8 ps (4,429 s with the
       layouts beside it)
   * - frozen top and ECO engine, layout
     - built (8 and 13 minutes)
   * - ECO top, layout
     - built (4 minutes)
   * - frozen top, sign-off
     - SIGNOFF PASS, setup +36.7 ps, hold +6.0 ps, record 17 of 17 (8,824 s
       beside the ECO engine's sign-off, DRC most of it)
   * - ECO engine, sign-off
     - ended by the stop in its mutants and DRC; every check that had ended
       had passed, ``[frozen]``, equivalence, slack, routing, LVS, bench and
       coverage among them
   * - ECO top, sign-off; own checks; ``eco-goals``
     - not run

Both frozen levels reproduced run 024 exactly (engine setup +25.069 ps and
hold +11.768 ps, top setup +36.687 ps and hold +6.035 ps), so the frozen
levels of this run are the released ones. The revision's ECO engine database equals the one of run
027 byte for byte (the same plan and the same DEF).

What failed or went unchecked
-----------------------------

* The revision was not signed off in this run, and its hand-off views were
  not built.
* The record rows of the revision were made on run 027's build; the top's
  rows lack ``power_mw``.
