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

3 Mutants
=========

The first passing run left three mutants alive, within the bar: one in
the odd-row discard of 1x1 stride-2 jobs, one in a slot release pointer
bit, and one in the release pointers' reset. The bench then gained rows
streamed behind a 3x3 job with a bound on the pause between input
credits (one freed pixel per 36-cycle result), 1x1 stride-2 jobs whose
skipped rows arrive before and after the job reaches them, an ``rst_n``
in a partly released row, and a 20-row job that checks result rows past
16. The repeated whole run (still SIGNOFF PASS, same recorded figures)
caught every drawn mutant, and coverage reached 100% of lines and
branches.
