.. ===================================================================
.. release-1.1.rst  Clean-checkout sign-off of release 1.1
.. ===================================================================

==============================
Run r04: Release 1.1
==============================

1 Run
=====

Release 1.1 is commit 8694ba4. It differs from release 1.0 (f838f0f)
in the bench and the documents only. The bench gained the test
``axi_edges``, which checks the AXI reset timing of the interface
specification at its exact edges (design review cases 29, 31, 32, 35
and 40), and the specification gained the proof for the surviving
mutant (section 5.2). The RTL, constraints and flow are unchanged.

The run started from a fresh clone with an empty build folder. It ran
``make signoff`` (both flows to GDS, the recorded sign-off of the core
and then of the top, then scripts/check_flow.py --strict and
scripts/check_targets.py), ``signoff run --release`` of each level and
``make handoff``. Thread counts were 4 for the flows, 6 for the recorded
sign-off, 4 for the core's release run and 5 for the top's. It took
19:46 to 21:49 UTC on 2026-12-23. The flows and the core's sign-off
took 34 minutes, and the top's recorded sign-off and release run, side
by side, 74 and 90 minutes.

The routed DEFs of both levels are byte-identical to those of run r03,
so every layout figure below equals release 1.0's.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS sce_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sce_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (--release)
   SIGNOFF PASS rognac_sce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rognac_sce: 30 passed; not applicable: frozen, antenna, rebuilt, faults            (--release)
   check_flow.py --strict: 8 passed, 0 failed
   check_targets.py: 14 passed, 0 failed
   manifest build/handoff/manifest.tsv: 22 files, 6 estimates, run 8694ba4c58d8b5087e959bc5dca35b4e71e9f1f2

Every check line of each level is in ``excerpts/sce_core-signoff.txt``
and ``excerpts/rognac_sce-signoff.txt``. The recorded figures equal
those of ``signoff.csv``, so the record run left the file unchanged.

3 Figures
=========

The table below compares the figures that changed, or that the new
bench could have changed, with release 1.0.

==========================================  ===============  ===============
Figure (rognac_sce)                         r03 (1.0)        r04 (1.1)
==========================================  ===============  ===============
bench runs                                  12               12
branches covered                            99.4%            100%
lines covered                               100%             100%
mutants caught, all / control               96.7% / 100%     96.7% / 100%
setup slack, func SS                        +0.45 ps         +0.45 ps
hold slack, shift FF                        +1.69 ps         +1.69 ps
throughput, workload run                    31.99 MACs/cyc   31.99 MACs/cyc
==========================================  ===============  ===============

The survivor is the same mutant of the collector's side-buffer valid
reset, which no legal reset can show (specification, section 5.2).

4 Further DRC Draws
===================

The sign-off command checks a fifth of a die's 10 um windows, drawn by
its seed. The DRC check alone was run again on the r04 layouts with
other seeds (``signoff run ... --only drc --seed N``, 4 threads). The
windows of each draw were counted from the centres of their M2 shapes.

==========  ========  ==============  ================  =========
Level       Seeds     Windows a draw  Distinct windows  Result
==========  ========  ==============  ================  =========
sce_core    1 to 5    54 of 270       129 of 270        PASS each
rognac_sce  1 and 2   386 of 1,927    568 of 1,927      PASS each
==========  ========  ==============  ================  =========

One or two windows of each top draw share a rounded centre with
another, so the distinct counts are lower bounds. The top's second draw
took 73 minutes.

5 Not Done or Open
==================

* The DRC deck ran on the windows that the sign-off command draws: 54 of
  270 at the core in the release run (129 over five draws) and 386 of
  1,927 at the top (568 over two draws). The other windows were not
  checked. Markers of the rules that the kit's stock blocks break are
  counted but not judged.
* The SRAM views are typical-only. Every view that times an SRAM is an
  estimate, as the manifest marks.
* The top's margins are thin: setup +0.45 ps at the NoC inputs and hold
  +1.69 ps (README, open items).
