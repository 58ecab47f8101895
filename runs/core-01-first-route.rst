.. ===================================================================
.. core-01-first-route.rst  First routed core and its placement fixes
.. ===================================================================

=====================================
Core Run 01: First Route
=====================================

1 Result
========

The first full-size ``sce_core`` (29,623 synthesized cells, 11 SRAMs) was
placed at 56% utilization in a 147.7 x 178.5 um outline and routed with
no router violation. The layout is from commit 171601c.

The figures per stage are given below (setup at SS, hold at FF, flow
extraction).

=========  ======  =====  ==============  ===========  ============
Stage      Cells   Util.  WNS / TNS (ps)  Hold (ps)    Other
=========  ======  =====  ==============  ===========  ============
place      32,337  55.9%  +16.3 / 0       -7.6 (ideal  clocks)
cts        37,181  57.6%  +17.5 / 0       +15.0
grt        38,365  58.2%  +26.3 / 0       +15.0        1 M3 edge over
route      38,365  58.2%  +45.3 / 0       +13.4        0 DRC
=========  ======  =====  ==============  ===========  ============

2 Causes and Fixes
==================

Abutted SRAMs broke M4 spacing seven times, because each macro's M4
obstruction reaches its outline. The banks now stand 0.096 um apart,
with column bases on a 2.16 um grid so that every SRAM pin lands on an
M4 track.

The placed WNS moved between -26 and -144 ps from run to run before a
setup repair was added after the placement buffering step. With it the
placed stage met the -35 ps aim with margin.

The core inputs were first budgeted at 40% of the period outside. The
path from ``wr_valid`` through the write queue's head select then missed
by 87 ps at placement. The inputs were set to 30% (213 ps inside the
top for one M7 wire and a repeater). A later RTL change (run 03) took
the input off the entry select chain.

3 Not Checked Here
==================

DRC, LVS, IR drop, power, gate-level simulation and equivalence were not
run on this layout.
