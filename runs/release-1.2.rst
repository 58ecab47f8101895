.. ===================================================================
.. release-1.2.rst  Clean-checkout sign-off and release run of release 1.2
.. ===================================================================

==========================================
Runs r05 and r06: Release 1.2
==========================================

1 Runs
======

Release 1.2 is commit 460c2c9. It differs from release 1.1 (8694ba4)
in the top's clock tree, hold margin and ECO balance (run k07,
``clock-07-lvt.rst``), the core's view step, which now writes the mean
clock latency of the core's registers per corner, and the frozen port
locations (``make top-freeze-pins``). The RTL, constraints, bench,
outline, pins and scan chains are unchanged, and the core's routed DEF
is byte-identical to release 1.1's.

Both runs started from a fresh clone of 460c2c9 with an empty build
folder, and each ran ``make signoff`` (both flows to GDS, the recorded
sign-off of the core and then of the top, then
scripts/check_flow.py --strict and scripts/check_targets.py), then
``signoff run --release`` of each level, then ``make handoff``. Thread
counts: flows 4, recorded sign-off 6, release runs 4 (core) and 5
(top).

===  =======  ===============================================================
Run  Commit   Result
===  =======  ===============================================================
r05  460c2c9  SIGNOFF PASS at both levels, recorded and with --release; own
              checks 8 of 8 and 14 of 14 pass. The build folder was lost
              with the machine while ``make handoff`` ran, so its hand-off
              views and its power reports were not kept. Its verdict lines
              and recorded figures were committed (497cc24).
r06  460c2c9  The same steps again: SIGNOFF PASS at both levels, recorded
              and with --release, with the verdicts and recorded figures
              of r05. check_flow.py passed 8 of 8, check_targets.py 13 of
              14: the top's scan shift check stopped before simulating
              (a race in the check, below). ``make handoff`` built 22
              files, 6 marked as estimates.
===  =======  ===============================================================

Run r06 took 14:43 to 17:48 UTC on 2026-12-24: the flows 8 minutes, the
core's recorded sign-off to 15:20, the top's to 16:29 (DRC 66 minutes
of it), then both release runs side by side (core 31 minutes, top 78)
with ``make handoff`` beside them (20 minutes). The routed DEF of the
core equals release 1.1's, and that of the top equals run k07's.

The top's scan shift check (scripts/scan_shift_sim.py) stopped with a
FileNotFoundError before simulating: the checks of both levels run side
by side, and with no cell model cached yet both wrote the model to one
temporary name, so that one check moved the other's file away. In r05
the two happened not to overlap. The check now writes a temporary file
per process (commit d3fa2bc, which changes no design, constraint or
layout file), and scripts/check_targets.py of that commit, run on r06's
build, passed 14 of 14, the top's scan shift included (52 chains,
53,546 registers). The failing line stands in the excerpts.

The first ``make handoff`` named its run ``460c2c9...-dirty``, because
the recorded sign-off had written release 1.2's figures into
runs/signoff.csv of the checkout (the same figures that commit 497cc24
holds). With that file restored, ``make handoff`` was run once more on
the same build, and its manifest names the clean commit
(section 2). Its Liberty models, abstract, netlist and clock insertion
report equal those of the first, apart from the report's run line.

2 Verdicts (r06)
================

.. code-block:: text

   SIGNOFF PASS sce_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sce_core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (--release)
   SIGNOFF PASS rognac_sce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rognac_sce: 30 passed; not applicable: frozen, antenna, rebuilt, faults            (--release)
   check_flow.py --strict: 8 passed, 0 failed
   check_targets.py: 13 passed, 1 failed (scan_shift_rognac_sce: no verdict, exit 1)
   check_targets.py of d3fa2bc on the same build: 14 passed, 0 failed
   manifest build/handoff/manifest.tsv: 22 files, 6 estimates, run 460c2c9904b53e0e9d32584af041615d94630671

Every check line of each level is in ``excerpts/sce_core-signoff.txt``
and ``excerpts/rognac_sce-signoff.txt``. The recorded figures (``signoff.csv``) equal those of run r05 file for
file, and the check lines of both record runs equal r05's apart from
their times.

3 Before and After
==================

The table compares release 1.2 (run r06) with release 1.1, in ps
unless marked. Sign-off slack is the worst of each mode and corner, as
the sign-off command's ``slack`` check reports it. Release 1.1's slack
comes from that check alone (``signoff run --only slack``) on release
1.1 rebuilt from a fresh clone of 8694ba4, whose hand-off clock report
equalled run r04's line for line; its other figures are those of runs
r04 and k00. Insertion is the mean register arrival from the ``clk``
pin, midway between early and late, SRAMs and clock gates aside; the
band is the top's registers. The other release 1.2 figures come from
scripts/closure_figures.py on the build of run r06 and the sign-off
reports of r06.

=======================================  ===========================  ===========================
Figure                                   Release 1.1                  Release 1.2 (r06)
=======================================  ===========================  ===========================
Insertion, cores, SS, min / mean / max   430.8 / 449.3 / 470.3        421.1 / 437.0 / 451.6
Insertion, band (top), SS                432.4 / 456.3 / 472.8        400.8 / 434.0 / 449.1
Insertion, cores, FF                     242.0 / 262.9 / 283.4        250.2 / 263.7 / 282.3
Insertion, band (top), FF                236.6 / 250.6 / 269.5        248.3 / 260.7 / 273.1
Core's own insertion, SS                 220.3 / 229.5 / 239.7        220.3 / 229.5 / 239.7
Core's own insertion, FF                 129.5 / 137.2 / 145.8        129.5 / 137.2 / 145.8
Cores' mean less the band's, SS / FF     -7.0 / +12.3                 +3.0 / +3.0
Single cores less the band, SS           n/a                          -3.7 to +7.4 (core 5)
Single cores less the band, FF           n/a                          -2.8 to +12.9 (core 5)
Top setup, func, SS / TT / FF            +0.45 / +71.22 / +107.06     +3.62 / +72.28 / +105.37
Top hold, func, SS / TT / FF             +17.88 / +11.44 / +2.76      +11.76 / +15.54 / +7.50
Top setup, shift, SS / TT / FF           +4323.4 / +4503.5 / +4616.2  +4397.2 / +4537.2 / +4623.0
Top hold, shift, SS / TT / FF            +18.63 / +10.57 / +1.69      +11.76 / +15.18 / +7.64
Core setup, func, SS / TT / FF           +57.77 / +232.10 / +285.67   the same
Core hold, func, SS / TT / FF            +24.91 / +20.16 / +12.00     the same
Core setup, shift, SS / TT / FF          +5747.7 / +5826.6 / +5871.9  the same
Core hold, shift, SS / TT / FF           +24.91 / +20.16 / +12.00     the same
Flat setup, worst, SS                    +0.4                         +3.6
Flat hold, worst of modes and corners    +2.7                         +7.5
Flat within the cores, setup SS / hold   +51.1 / +13.4                +51.1 / +13.4
Hold buffers, rognac_sce / sce_core      9,538 / 4,752                4,119 / 4,752
Clock tree buffers, rognac_sce           574                          481
Cells added after synthesis, rognac_sce  20,839                       15,369
Placed standard cells, rognac_sce        56,205                       50,712
Placed standard cells, sce_core          36,815                       36,815
Placed standard cells, cluster           277,095                      271,602
Logic power, rognac_sce / sce_core, mW   27.5 / 21.8                  26.7 / 21.8
Logic power, cluster, mW                 158.2                        157.5
Clock network power, rognac_sce, mW      7.84                         7.20
Total power, cluster, mW (estimate)      641.1                        640.4
SLVT share, rognac_sce / sce_core        12.7% / 14.8%                14.7% / 14.8%
IR drop, rognac_sce, VDD / VSS           1.29% / 0.91%                1.20% / 0.86%
IR drop, sce_core, VDD                   0.85%                        0.85%
Cell area, rognac_sce, um2               8,626.8                      8,163.4
Wire length, rognac_sce, um              834,325                      842,259
=======================================  ===========================  ===========================

Core slack is the sign-off command's on the core's own layout in run
r06. That layout is the same file in both releases, and run r04
recorded the same worst setup and hold (+57.77 / +12.00 ps); the
core's other mode and corner figures were not read again on release
1.1. The flat figures within the cores are
read on the flow's extraction, as release 1.1's were; on sign-off's
extraction release 1.2 reads +57.7 ps of setup and +13.7 ps of hold
there (scripts/check_targets.py of d3fa2bc on r06's build). The cores'
offsets are their registers' flat mean arrival less the band's. Power is
at the workload of the testbench at TT; the SRAM share of it is an
estimate.

4 What the Release Aimed At
===========================

The aims of the release are not sign-off limits; the README lists each
against release 1.1 with what limits it. In short: top and flat hold
over +5 ps is met (+7.50 ps), top and flat setup over +10 ps is missed
(+3.62 ps), the core meets both; insertion is shorter at SS at both
levels and not at FF; the cores' mean lies 3.0 ps after the band's at
both corners, but core 5 lies 7.4 ps (SS) and 12.9 ps (FF) after it;
placed cells, hold buffers and logic power are lower than release
1.1's; every target and locked limit holds.

5 Not Done or Open
==================

* The DRC deck ran on the windows that the sign-off command draws: 54 of
  270 at the core and 386 of 1,927 at the top. The DRC check alone was
  run once more on r06's top with seed 2 (``signoff run ... --only drc
  --seed 2``, 4 threads, 74 minutes): PASS, 386 windows. How far the two
  draws overlap was not counted, and the other windows were not
  checked. Markers of the rules that the
  kit's stock blocks break are counted but not judged.
* The SRAM views are typical-only. Every view that times an SRAM is an
  estimate, as the manifest marks.
* The top's setup margin at the NoC inputs is +3.62 ps (README, open
  items).
