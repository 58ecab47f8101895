.. ===================================================================
.. README.rst  Table of the layout and sign-off runs
.. ===================================================================

==========================
Rognac-SCE Runs
==========================

1 Run Table
===========

Every run that decided something is listed below, with its record.
Slack is setup at SS and hold at FF. Figures marked S come from the
sign-off command, the others from the flow's own reports.

===  ========  =======  ========  ========  ========  =========  ===  ============  =========================
Run  Level     Commit   Reached   WNS (ps)  TNS (ps)  Hold (ps)  DRC  Overflow      Area (um2, cells/core)
===  ========  =======  ========  ========  ========  =========  ===  ============  =========================
c00  sce_core  5e461a9  synth     n/a       n/a       n/a        n/a  n/a           29,088 cells at 16
c01  sce_core  171601c  route     +45.3     0         +13.4      0    1 M3 edge     6,046 / 26,368
c02  sce_core  171601c  sign-off  +46.5 S   0 S       +12.6 S    0    none          6,046 / 26,368
c03  sce_core  636651f  sign-off  +57.8 S   0 S       +12.0 S    0    none          5,965 / 26,291
c04  sce_core  0b935a2  sign-off  +57.8 S   0 S       +12.0 S    0    none          5,965 / 26,291
t01  top       2350de4  route     -9.2 S    -32.9 S   -1.8 S     0    986 tracks    8,456 / 105,310
t02  top       ff31074  eco       +11.9 S   0 S       +4.5 S     0    none          8,424 / 105,310
t03  top       6783f9a  sign-off  +11.9 S   0 S       +4.5 S     0    none          8,424 / 105,310
t04  top       1df2a53  sign-off  +6.5 S    0 S       +0.7 S     0    none          8,297 / 105,020
t05  top       c99a0c4  eco       +0.45     0         +2.76      0    none          see record
r01  sce_core  54665b9  sign-off  +57.8 S   0 S       +12.0 S    0    none          clean build of 4d1af6d
r02  both      64af4e8  release   +0.45 S   0 S       +1.69 S    0    none          clean; handoff stopped
r03  both      f838f0f  release   +0.45 S   0 S       +1.69 S    0    none          release 1.0, clean
r04  both      8694ba4  release   +0.45 S   0 S       +1.69 S    0    none          release 1.1, clean
k00  both      c1a6d3a  figures   +0.45     0         +1.69      n/a  n/a           release 1.1 layout
k01  both      4cbf9a8  grt       n/a       n/a       n/a        n/a  7,188 tracks  stopped in detailed route
k02  top       30aca8d  grt       n/a       n/a       n/a        n/a  6,568 tracks  stopped in detailed route
k03  top       3b21081  grt       n/a       n/a       n/a        n/a  6,647 tracks  stopped in detailed route
k04  both      55fa30c  eco       -27.7     -79.7     +8.5       0    41 tracks     51,549 top cells
k05  top       2b9a587  eco       -6.9      n/a       +8.5       0    41 tracks     ECO's own figures
k06  top       b68a9aa  eco       +2.8      n/a       -12.5      0    12 tracks     ECO's own figures
k07  top       dca403c  eco       +3.62     0         +7.50      0    4 tracks      50,712 top cells
r05  both      460c2c9  release   +3.62 S   0 S       +7.50 S    0    none          release 1.2; build lost
r06  both      460c2c9  release   +3.62 S   0 S       +7.50 S    0    none          release 1.2, hand-off
e01  top ECO   none     eco       -287.3    -2404.8   +7.16      0    none          766 added, 584 removed
e02  top ECO   none     eco       +3.66     0         +7.60      0    none          778 added, 583 removed
p01  top ECO   none     partial   +3.66 S   0 S       +6.00 S    n/a  n/a           frozen failed (fillers)
e03  top ECO   98eb325  eco       +3.66     0         +7.60      0    none          766 added, 583 removed
r07  core+ECO  8c07d24  release   +3.80 S   0 S       +7.48 S    0    none          release 1.3, hand-off
t06  top       7fa26dd  final     -65.87    -157.0    +1.33      n/a  n/a           hold pass mended
t07  top       none     final     -2.19     -2.19     +1.27      n/a  n/a           buffer chains removed
t08  top       none     final     +4.39     0         -0.49      n/a  n/a           costly buffers undone
t09  top       none     slack     +2.0 S    0 S       +4.6 S     n/a  n/a           buffers paid by swaps
t10  top       331c364  slack     +4.4 S    0 S       +3.5 S     n/a  n/a           swaps to 6 ps of setup
r08  both      15f5dc8  release   +4.43 S   0 S       +3.49 S    0    none          release 1.4, hand-off
===  ========  =======  ========  ========  ========  =========  ===  ============  =========================

The records are:

* c00: ``core-00-sizing.rst`` (trial synthesis at ``DENSE_CH`` 8, 16, 32)
* c01: ``core-01-first-route.rst``
* c02: ``core-02-first-signoff.rst``
* c03: ``core-03-signoff.rst`` (SIGNOFF PASS)
* c04: the same layout on the extended bench of commit 0b935a2, SIGNOFF
  PASS (``excerpts/sce_core-signoff.txt``)
* t01: ``top-01-first-route.rst``
* t02: ``top-02-eco.rst``
* t03: ``top-03-ir.rst`` (whole run: 24 pass, drc, ir open)
* t04: ``top-04-grid.rst`` (grid rebuilt; whole run at commit d4b9ee7:
  SIGNOFF PASS)
* r01: ``make signoff`` from a clean checkout (layouts built empty at
  4d1af6d, sign-off and own checks at 54665b9): SIGNOFF PASS for
  sce_core (``excerpts/sce_core-signoff.txt``), all own checks pass; the
  top was left out by SIGNOFF_LEVELS and is not signed off in this run
* r02, r03: ``release-1.0.rst`` (``make signoff``, ``signoff run
  --release`` at both levels and ``make handoff`` from a clean checkout;
  r03 is release 1.0: SIGNOFF PASS at both levels in both runs, every own
  check passes; slack in the row is the top's, the core's is +57.8 /
  +12.0 ps)
* r04: ``release-1.1.rst`` (the same steps on release 1.1, whose bench
  checks the AXI reset timing at its exact edges; SIGNOFF PASS at both
  levels, recorded and with --release, every own check passes, and the
  routed DEFs equal r03's)
* t05: ``top-05-closure.rst`` (RTL of the reset and W1C changes, clock
  balance, final report as sign-off times it, placement by wire length;
  slack from the final report, which reads as sign-off does)
* k00: ``clock-00-start.rst`` (the starting point of the clock insertion
  work, the release 1.1 layout measured by scripts/closure_figures.py;
  slack from the script's sessions of the routed top, which read as
  sign-off does)
* k01: ``clock-01-slvt.rst`` (SLVT trees at both levels; the core's own
  tree 181 ps, the top's tree overflowed global routing)
* k02: ``clock-02-trunk.rst`` (a trunk to the core clock pins; the
  trunk's first wide rule and placement)
* k03: ``clock-03-balance.rst`` (legal wide rule, fixed trunk cells,
  balance at both corners, hold margin 12 ps; the moved ports found)
* k04: ``clock-04-ports.rst`` (ports at the released locations; the
  shorter trees routed clean, insertion 352 ps at SS, setup short
  between band and cores)
* k05: ``clock-05-eco.rst`` (the ECO sizes up late cells, in two
  rounds; setup still short)
* k06: ``clock-06-core-kept.rst`` (the core's tree kept, the top's
  changes alone; hold short)
* k07: ``clock-07-lvt.rst`` (the core kept; the top's tree from the
  cores' LVT buffers, hold margin 12 ps, balance on the core's measured
  mean latency, a buffer at a long core output; cores and band within
  3 ps at SS and FF; merged into main)

* r05, r06: ``release-1.2.rst`` (``make signoff``, ``signoff run
  --release`` at both levels and ``make handoff`` on release 1.2 from a
  clean checkout; SIGNOFF PASS at both levels in both runs, recorded and
  with --release. r05's build folder was lost before its hand-off was
  kept, so r06 repeated the steps; in r06 the top's scan shift check
  stopped on a race in the check itself, fixed in d3fa2bc and then
  passing on r06's build. The before-and-after table against release
  1.1 is in the record)

* e01 to e03, p01: ``eco-01-rounding.rst`` (the rounding ECO on release
  1.2's routed top. e01 repaired with the whole library and missed the
  lanes by 287 ps; e02 closed with the approved list, median placement
  and repair on routed wires; p01, a partial sign-off of e02, failed
  frozen on the fillers of the table; e03 takes the nearest copy of
  each net and repairs new nets only. Hold in e01 to e03 is the flow's
  func reading, in p01 sign-off's worst, shift at FF)

* r07: ``release-1.3.rst`` (``make signoff``, ``signoff run
  --release`` of the core and of the ECO's configuration and ``make
  handoff`` on release 1.3 from a clean checkout; SIGNOFF PASS for both,
  every own check passes on the ECO'd top, the start equal to release
  1.2 byte for byte, and the before-and-after table against release 1.2)
* t06 to t10: ``top-06-hold-pass.rst`` (the top built from release
  1.3's RTL with the hold pass mended, then the ECO's buffer chains and
  delay buffers; slack of t06 to t08 from the flow's final report in
  func mode, of t09 and t10 from sign-off's slack and electrical checks,
  hold the worst of both modes)
* r08: ``release-1.4.rst`` (``make signoff``, ``signoff run --release``
  at both levels and ``make handoff`` on release 1.4 from a clean
  checkout; the top built from release 1.3's RTL, the before-and-after
  table against release 1.3)

The flows of runs k01 to k06 stand on the branches clock-a1, clock-a2,
clock-a3, clock-a5, clock-a7 and clock-a12 of this repository, as their
records name them, and were not merged into main.

``signoff.csv`` holds the figures that the sign-off command recorded
for each level and for the ECO's configuration, and ``excerpts/`` the
verdict lines of the latest whole runs (r06 for release 1.2, r07 for
release 1.3, r08 for release 1.4).
