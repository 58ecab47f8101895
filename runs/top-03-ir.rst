.. ===================================================================
.. top-03-ir.rst  Static IR drop of the top grid
.. ===================================================================

=====================================
Top Run 03: IR Drop
=====================================

1 Result
========

The static IR drop of the top, with each core drawing its own sign-off
power (102.3 mW) and the top 640 mW in all, is over its 1.5% share. The
lines below are from the sign-off report.

.. code-block:: text

   PASS  power   640 mW
   FAIL  ir      VDD 5.88% at gen_core[5], VSS 5.28% at gen_core[3]

2 Diagnosis
===========

The worst points are the core centres. The die draws about 3.3 W/mm2,
twice the density at which a mesh up to M9 is known to stay under 2% on
this kit. The M8 and M9 straps are 1.6 um wide every 10.8 um per net,
and each 16 um bump lands on one or two M9 straps depending on how its
50 um pitch falls on the strap pitch.

3 Attempts
==========

Four grid variants were compared with the flow's own drop check, whose
scale differs from sign-off's, so only the comparison between them
counts. The results are listed below.

==================================  ============  ===============================================
Variant                             VDD / VSS     Outcome
==================================  ============  ===============================================
M8 and M9 straps 4.0 um             none          over the 2.0 um maximum width of those layers
M8 and M9 2.0 um every 5.4 um       none          the dense M8 cut the band's rails off the grid
M9 2.0 um every 5.4 um              6.6 / 7.8%    global route overflowed on the M7 via stacks
as above, plus band M6 every 4.3 um 5.9 / 4.4%    global route failed on congestion
M8 and M9 2.0 um every 10.8 um      12.5 / 9.2%   worse
==================================  ============  ===============================================

Feeding every M9 strap every 12.5 um still gave 6.6% in the flow's
check, so the drop lies in the grid between M9 and the cores' M6 pins
rather than in the bump pitch. The target stays open with its best
figure. Closing it needs M7 power straps over the cores, which takes
signal tracks from the lower cores' buses, or a denser bump array with
feed points on every strap.
