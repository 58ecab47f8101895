.. ===================================================================
.. top-02-eco.rst  Scripted ECO on the routed top
.. ===================================================================

=====================================
Top Run 02: Routed ECO
=====================================

1 Result
========

A scripted ECO stage (``flow/rognac_sce/eco.tcl``, run by ``make top``
between routing and the final stage) closed setup, hold and slew on the
routed top, as the sign-off command reads them. The figures before and
after are given below.

=====================  ==================  ==================
Check (sign-off)       Run 01              Run 02
=====================  ==================  ==================
setup, func SS         -9.2 ps (11 ends)   +11.9 ps
hold, worst            -1.8 ps (FF)        +4.5 ps (shift FF)
electrical             1 slew violation    13 of 13 pass
clocks                 pass                pass, slew 37 ps
=====================  ==================  ==================

2 Causes and Fixes
==================

The worst setup path ran from core 5's result port to the collector over
about 190 um, where one small buffer took 151 ps on a long wire and two
hold buffers added 60 ps more. The NoC input paths carried eight hold
buffers each. Their budget counts from the mean clock arrival, so the
5% early and late derates on about 440 ps of clock latency count in full
against them, and a register on the reference leaf still needs about
50 ps of data delay at FF.

The ECO swaps cells on late paths to the SL flavour when hold through
the cell keeps 6 ps, swaps cells on early paths to slower flavours where
setup allows, gives the driver of each slow transition a faster flavour,
and adds delay buffers ahead of the registers still short of hold. It
made 439 swaps and added 9 buffers, and the incremental route reported
no violation.

3 Open
======

The flow's own report after the ECO reads -4.2 ps setup and -3.1 ps hold,
because it extracts without coupling and holds both corners in one
session. The sign-off command reads the same layout as met. The placed
stage read -55 ps by the flow's estimate, short of the -35 ps aim.
