.. ===================================================================
.. top-01-first-route.rst  First routed top with six core abstracts
.. ===================================================================

=====================================
Top Run 01: First Route
=====================================

1 Result
========

The first top (35,149 synthesized cells of its own, six ``sce_core``
abstracts) reached detailed routing with no router violation. The die is
470.9 x 409.1 um, derived from the measured core outline (147.7 x
178.5 um), with channels of 11.66 um between core columns and 11.88 um
between the rows, and a 35.9 um band. It was judged by the sign-off
command on its timing and layout checks only. The lines below are from
that report.

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.009243 ns, gen_core[5].u_core/res_data[15]
                 to u_collect.gen_buffer[5].u_buffer.entry[191]; 11 endpoints
                 hold/func/FF: -0.001805 ns, noc_out_credit to u_noc_tx.credit_in
   FAIL  electrical  slew/func/SS: load_slew21715/A 0.3515 ns (at most 0.32)
   PASS  clocks, placement, grid, routing, parasitics, macros, sdc,
         constrained, exceptions, corners

2 Causes and Fixes
==================

The core abstract's M5 obstruction enclosed every pin and reached 23 nm
past the outline, so no top wire could reach a core pin. The flow copies
the abstract and cuts a gap around each pin, and the core columns stand
on a 0.432 um grid so that the pins land on the top's M5 tracks.

Repair buffers placed in the vertical channels pulled the lower cores'
buses into them and overflowed them. The vertical channels carry no
standard-cell rows, and repeaters and clock buffers stand in the band
and the middle channel only.

The flow's own timing after routing read -34.8 ps on the NoC output
flits, with two hold buffers on each path from the clock tree step. The
sign-off command read the same layout at -9.2 ps, with the worst path on
a core's result port (run 02).

3 Not Checked Here
==================

DRC, LVS, power, IR drop, gate-level simulation and equivalence were not
run on this layout.
