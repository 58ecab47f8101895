.. ===================================================================
.. core-02-first-signoff.rst  First whole sign-off run of the core
.. ===================================================================

=====================================
Core Run 02: First Sign-off
=====================================

1 Result
========

The first whole sign-off run of ``sce_core`` (layout of commit 171601c)
failed four checks. The lines below are from its report.

.. code-block:: text

   FAIL  structure    unread_input: test_mode
   FAIL  parasitics   SS: 16 of 40598 loaded nets have no or partial
                      parasitics: scan_out[0], scan_out[1], ...
   FAIL  clocks       slew/func/TT: 77.692 ps (at most 60),
                      u_xbar.xbar_bytes[47]$_DFFE_PP_/CLK; 75 of 7206 pins over
   FAIL  bench        0 of 12 items passed

2 Causes and Fixes
==================

The scan stitch named each port buffer after the port bit
(``scan_out[2]_scan_buffer``). The brackets inside the name did not
survive the SPEF round trip, so those nets lost their parasitics. The
buffers are now named ``scan_out_2_scan_buffer``.

The clock tree's leaves ran to far SRAM clock pins. Each SRAM now gets
its own clock buffer beside the register leaves, and the leaves use
stronger buffers, which brought every clock pin under 60 ps at TT.

``test_mode`` has no load inside the core, since its clock gates open on
``scan_en`` and it has no asynchronous reset. The port is listed as an
allowed unread input with that reason.

The testbench failed on a misreading of the release edges and on the
expected packet of the first result, both corrected in the bench. The
double-buffering run later failed on two bench faults (run 03).

3 Figures Before and After
==========================

The figures of this run and of run 03 are compared below.

==================  ==========  ==========
Figure              Run 02      Run 03
==================  ==========  ==========
failed checks       4           0 (record)
clock slew TT       77.7 ps     under 60
setup slack         +46.5 ps    +57.8 ps
hold slack          +12.6 ps    +12.0 ps
==================  ==========  ==========
