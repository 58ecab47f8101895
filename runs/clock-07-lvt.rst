.. ===================================================================
.. clock-07-lvt.rst  Seventh attempt: the cores' buffers for the top
.. ===================================================================

==============================================
Clock Run 07: The Cores' Buffers for the Top
==============================================

1 Cause
=======

The run's flow is commits 6410cb6 and dca403c (branch clock-a13, merged
into main), built from the floorplan on in a copy of the release 1.1
build folder; the core's layout is that of release 1.1 and rebuilt to
the same DEF.

Runs k01 to k06 replaced the trees and lost the paths between band and
cores. This run keeps the core and the tree builder's topology of
release 1.1 and changes the three things that run k00 named as causes:

* The band's tree was RVT (1.82 from FF to SS) against the cores' LVT
  trees (1.66), so the cores lay 12 ps after the band at FF while the
  two were balanced at SS.
* The flow's hold margin of 25 ps, set for the paths across the core
  boundary, padded 5,381 scan inputs between band registers after the
  tree.
* The ECO's balance counted a core's registers by the midpoint of the
  core view's shortest and longest clock tree path (237.8 ps at SS),
  8 ps above their mean, and could only speed cores up.

2 Change
========

* The top's tree takes the cores' buffers, LVT BUFx12 and BUFx8
  (``CTS_BUF_LIST``), so that band and cores scale alike.
* The top's flow hold margin is 12 ps.
* The core's view step writes its registers' mean clock latency per
  corner beside each timing view (222.9 ps at SS, 134.2 ps at FF,
  7,206 registers, SRAMs aside), and the ECO's balance counts a core by
  its pin's arrival plus that mean. A buffer that clocks early cores
  alone can now take a slower flavour.
* A first build of this run left one setup miss, -16.0 ps on
  ``scan_out[34]`` (a path of one period from core 4's ``scan_out[2]``,
  whose pin drove 38 fF of wire with 232 ps of slew at the far end).
  The ECO now puts a BUFx6f (SLVT) beside a core output pin whose net
  carries more than 20 fF on a path short of setup; here one buffer,
  and the path reads +18.6 ps.

3 Result
========

The tree took 481 buffers (1.1: 574) and repair after it placed 1,721
hold buffers (1.1: 6,854). Global routing ended with 4 tracks of
overflow on 4 gcell edges (1.1: 7), and detailed routing ended with no
violation. The
ECO's balance took levels 3 to 7 of the band's tree, 27 buffers, one
flavour faster (to SLVT) and moved four core branch buffers. The flow's
final report read +3.62 ps of setup and +7.50 ps of hold.
scripts/check_flow.py --strict passed 8 of 8 and scripts/check_targets.py
14 of 14 on this build (flat timing +3.6 ps setup, +7.5 ps hold).

The figures of scripts/closure_figures.py on this build are listed below
with release 1.1's (run k00), in ps unless marked. Power was not
measured in this run: the sign-off power check runs in the release run.

===============================================  =====================  =====================
Figure                                           release 1.1 (k00)      k07
===============================================  =====================  =====================
Insertion, cores, SS                             430.8 / 449.3 / 470.3  421.1 / 437.0 / 451.6
Insertion, top, SS                               432.4 / 456.3 / 472.8  400.8 / 434.0 / 449.1
Insertion, cores, FF                             242.0 / 262.9 / 283.4  250.2 / 263.7 / 282.3
Insertion, top, FF                               236.6 / 250.6 / 269.5  248.3 / 260.7 / 273.1
Cores' mean less the band's, SS / FF             -7.0 / +12.3           +3.0 / +3.0
Top setup WNS, func, SS                          +0.45                  +3.62
Top hold WNS, func, FF                           +2.76                  +7.50
Top hold WNS, shift, FF                          +1.69                  +7.64
Flat setup, worst, SS                            +0.4                   +3.6
Flat hold, worst                                 +2.7                   +7.5
Hold buffers, rognac_sce                         9,538                  4,119
Clock tree buffers, rognac_sce                   574                    481
Repeaters and rebuffers, rognac_sce              9,930                  10,014
Cells added after synthesis, rognac_sce          20,839                 15,369
Placed standard cells, rognac_sce                56,205                 50,712
Placed standard cells, cluster                   277,095                271,602
SLVT share, rognac_sce                           12.7%                  14.7%
===============================================  =====================  =====================

The cores' means, flat, were as follows, in ps.

=======  ======  ======  ======  ======  ======  ======  ======
Corner   Band    Core 0  Core 1  Core 2  Core 3  Core 4  Core 5
=======  ======  ======  ======  ======  ======  ======  ======
SS       434.0   438.2   434.8   438.1   438.9   430.3   441.4
FF       260.7   262.6   257.9   264.4   265.3   258.5   273.6
=======  ======  ======  ======  ======  ======  ======  ======

The worst paths of each kind moved as follows (setup at SS, hold at
FF, func): NoC inputs +0.45 to +3.62 and +2.76 to +7.50, band to core
+62.8 to +66.7 and +33.6 to +45.6, core to band +16.8 to +19.9 and
+56.8 to +43.0, scan ports +6.7 to +18.6.

The insertion is shorter at SS at both levels (cores by 12 ps, band by
22 ps) but not at FF, where the band's mean is 10 ps later than in
release 1.1 and the cores' 1 ps later: the LVT tree scales less between
the corners than the RVT tree did. The aims of +10 ps setup at the top
and flat are missed (+3.6 ps); the NoC inputs' setup and hold share one
window of about 11 ps, and hold repair set its split. Core 5 stays
10 ps after the band at FF and core 4 4 ps before it at SS, since the
balance judges SS only and moves a branch by whole flavour steps.

4 Commands
==========

``make core-views top top-figures top-pictures``, then
``scripts/check_flow.py --strict``, ``scripts/closure_figures.py build
--jobs 3 --label k07`` and ``scripts/check_targets.py``, flows at 4
threads. The top's stamps from routing on were removed first, so that
the ECO ran once on a fresh route.
