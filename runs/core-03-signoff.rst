.. ===================================================================
.. core-03-signoff.rst  Core sign-off after the bench and write-queue fixes
.. ===================================================================

=====================================
Core Run 03: Sign-off
=====================================

1 Result
========

The whole sign-off run of ``sce_core`` on the layout of commit 636651f
passed every check but ``record``, which needs the run's figures in
runs/signoff.csv. A run with ``--record`` followed. The main figures are
given below.

==========================  ==============
Figure                      Value
==========================  ==============
synthesized cells           29,088
placed cells                36,815
core area                   26,291 um2
setup slack (SS)            +57.8 ps
hold slack (FF)             +12.0 ps
power (TT, workload)        102.3 mW
bench MACs per cycle        31.99
==========================  ==============

2 Causes and Fixes
==================

The double-buffering run reported a 1,232-cycle input stall and then a
hang. Probes showed that weight writes went in at one per cycle, and
that the stall figure counted from the last credit before the load. The
hang came from the bench sending the next job's descriptor ahead of the
current job's last rows, which the ordering rule forbids. Both were bench
faults. With them corrected all twelve runs pass.

The write queue's head select now takes the stored entry by the next
read pointer and joins the incoming entry at one final multiplexer. The
``wr_valid`` to head-type path went from +73 to +161 ps of slack.

3 Open
======

Three mutants survived the drawn set, within the bar (one in the odd-row
discard of 1x1 stride-2 jobs, one in a slot release pointer bit, one in
the release pointers' reset). Better tests for them are listed in the
README until they land.
