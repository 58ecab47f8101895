.. ===================================================================
.. release-1.0.rst  Clean-checkout sign-off and release run
.. ===================================================================

==========================================
Runs r02 and r03: Sign-off and Release 1.0
==========================================

1 Runs
======

Both runs started from a fresh clone with an empty build folder, and
built both levels from the committed files. Each ran ``make signoff``
(both flows to GDS, the recorded sign-off of the core and then of the
top, then scripts/check_flow.py --strict and scripts/check_targets.py),
then ``signoff run --release`` of each level, then ``make handoff``.
Thread counts: flows 4, recorded sign-off 6, release runs 4 (core) and
5 (top).

===  =======  ===============================================================
Run  Commit   Result
===  =======  ===============================================================
r02  64af4e8  SIGNOFF PASS at both levels, recorded and with --release; own
              checks 8 of 8 and 14 of 14 pass. ``make handoff`` stopped: the
              hand-off SDC writer read no port budget from the aligned
              constraints. Fixed in f838f0f (scripts/handoff_sdc.py only).
r03  f838f0f  Release 1.0. SIGNOFF PASS at both levels, recorded and with
              --release; own checks 8 of 8 and 14 of 14 pass;
              ``make handoff`` built 22 files, 6 marked as estimates.
===  =======  ===============================================================

r03 took 15:18 to 16:48 UTC on 2026-12-23: flows and the core's
sign-off 31 minutes, the top's recorded sign-off 58 minutes (DRC 57 of
them), the top's release run 66 minutes beside it. The layouts of both
runs are the same as those of runs t05 and r01, since the flow is
deterministic and the design files did not change (the routed figures
below equal theirs).

2 Verdicts (r03)
================

.. code-block:: text

   SIGNOFF PASS sce_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sce_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (--release)
   SIGNOFF PASS rognac_sce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rognac_sce: 30 passed; not applicable: frozen, antenna, rebuilt, faults            (--release)
   check_flow.py --strict: 8 passed, 0 failed
   check_targets.py: 14 passed, 0 failed
   manifest build/handoff/manifest.tsv: 22 files, 6 estimates, run f838f0fc73c6fd62358d96277bdf401a51b3f853

Every check line of each level is in ``excerpts/sce_core-signoff.txt``
and ``excerpts/rognac_sce-signoff.txt``.

3 Figures (r03)
===============

==========================================  ===============  ===============
Figure                                      sce_core         rognac_sce
==========================================  ===============  ===============
setup slack, func SS (sign-off)             +57.8 ps         +0.45 ps
hold slack, worst of SS/TT/FF and modes     +12.0 ps (FF)    +1.69 ps (shift FF)
hold slack, func FF                         +12.0 ps         +2.76 ps
static IR drop, VDD / VSS                   0.85%            1.29% / 0.91%
die area                                    26,291 um2       192,083 um2
placed standard cells                       36,815           56,205
synthesized cells                           29,088           35,475
workload power (TT)                         102.3 mW         641.1 mW (cluster)
clock insertion, mean, SS (sign-off)        229.8 ps         456.3 ps
mutants caught                              100%             96.7% (1 survivor)
lines / branches covered                    100% / 100%      100% / 99.4%
DRC violations (windows drawn)              0                0 (386 of 1,927)
flat setup / hold, worst (own check)                         +0.4 ps / +2.7 ps
==========================================  ===============  ===============

4 Not Done or Open
==================

* The top's DRC deck ran on the 386 windows that the sign-off command
  draws, not the whole die.
* The SRAM views are typical-only; every view that times an SRAM is an
  estimate, as the manifest marks.
* The top's margins are thin: setup +0.45 ps at the NoC inputs and hold
  +1.69 ps (README, open items).
