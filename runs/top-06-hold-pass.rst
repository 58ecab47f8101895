.. ===================================================================
.. top-06-hold-pass.rst  Top built from release 1.3's RTL, runs t06 to t10
.. ===================================================================

==============================================
Runs t06 to t10: Top Layout of Release 1.4
==============================================

1 Cause
=======

The hold pass of the top's timing ECO (flow/rognac_sce/eco.tcl) picked
a cell's new flavour from ``{SL R R L L ""}``, which maps SLVT to RVT,
RVT to LVT and LVT to nothing. LVT is faster than RVT, so every RVT cell
on a hold-short path became faster, and the delay buffers at the end of
the stage bought the hold back at setup's expense (design review, case
80). The pass now takes ``{SL L L R R ""}``: SLVT to LVT, LVT to RVT.
The setup pass, the slew step and the clock balance were read and take
the right order.

The mend changes the routed top, which is also the frozen start of
release 1.3's rounding ECO, so the top was built anew from release
1.3's RTL, which rtl/ now holds. The core was not touched.

2 Runs
======

Each run built the top from synthesis to the final report in the
working build (4 threads), with the core's views of release 1.2. The
figures are the flow's final report in func mode (OpenROAD, one corner
a session, full extraction), which reads as sign-off does. Runs t07 to
t09 were trials of uncommitted versions of eco.tcl; t10 is commit
331c364 with its log lines before their last edit.

===  =======  ===========================  ============================  ============================
Run  Commit   Change                       Setup, SS (worst)             Hold, FF (worst)
===  =======  ===========================  ============================  ============================
t06  7fa26dd  hold pass mended             -65.87 ``scan_out[11]``       +1.33 ``input_flit[239]``
t07  none     buffer chains removed        -2.19 ``input_flit[180]``     +1.27 ``input_flit[239]``
t08  none     costly delay buffers undone  +4.39 ``wr_addr[37]``         -0.49 ``input_flit[179]``
t09  none     buffers paid by swaps, 3 ps  +2.00 ``input_flit[159]``     +5.27 ``credit_in``
t10  331c364  swaps until setup has 6 ps   +4.43 ``wr_addr[37]``         +5.27 ``credit_in``
===  =======  ===========================  ============================  ============================

t06. Three core scan outputs missed their 709 ps budget by up to 66 ps,
and four NoC inputs missed setup by up to 5 ps. The scan outputs leave
cores 1 and 4 through chains of seven to nine BUFx2 that repair had put
in the row channel, and that the legalizer had spread back and forth
along it (case 81):

.. code-block:: text

   gen_core[1].u_core/scan_out[3]  412.8  core pin
   load_slew14697 ... rebuffer15865       nine buffers at x = 187, 159, 116, 149, 174, 166, 187, 207, 223 um
   scan_out[11] (out)              774.9  required 709.0, slack -65.9

The ECO's port buffer did not act, since the core's own net carried
5.7 fF, under its 20 fF. ``noc_in_flit[49]`` took a delay buffer that
cost 34 ps of setup at SS where the stage counted 22 ps (case 82).

t07. The stage removes such a chain and puts its BUFx6f beside the
core's pin: the three ports keep +11 ps and more. One of the three
buffers found no free site near its pin and was placed 179 um away; its
port still keeps its margin. A delay buffer that takes setup under 6 ps
was to be removed again, but ``insert_buffer`` had given it another name
than the one asked for, so the removal matched nothing.

t08. Removed by the name of the driver that it actually inserted, the
buffers leave their ends short of hold instead: ``input_flit[179]``
-0.49 ps. The NoC inputs' setup and hold share a window of 10.3 to
15 ps (its sum at every input of t07), while a BUFx2 is a step of about
23 ps at SS for 12 ps at FF.

t09. A buffer that takes setup under 6 ps is paid back by the path's
other cells, one flavour faster each from the port on, while the hold
of every path through them keeps 3 ps; one that still leaves setup
under 3 ps goes again. 114 buffers stand, 25 cells took a faster
flavour. Sign-off (slack and electrical only) read +2.0 ps of setup in
func mode at SS, +5.3 ps of hold in func mode and +4.6 ps in shift mode
at FF.

t10. The swaps go on until setup has its 6 ps again, as far as hold
allows: 114 buffers, 39 cells one flavour faster, +4.43 / +5.27 ps.
Sign-off (slack and electrical only) read +4.4 ps of setup in func mode
at SS, +5.3 ps of hold in func mode and +3.5 ps in shift mode at FF. The
shift-mode figure fell by 1.1 ps from t09 at ends that no step of t10
touched (``noc_out_credit``, ``noc_in_flit[166]``), so it moved with the
port reference register (design review, case 77).

3 Hold Pass Against Release 1.3
===============================

The swaps below are counted from the ECO's log. Release 1.3's top is
release 1.2's routed top, rebuilt from commit 8c07d24 (its routed DEF
equal to release 1.2's, sha256 b482d836...), under the old pass.

============================================  ===============  ===============
ECO step                                      Release 1.3 top  Run t10
============================================  ===============  ===============
hold pass, slower: SLVT to LVT                0                403
hold pass, slower: LVT to RVT                 0                264
hold pass, slower: SLVT to RVT                186              0
hold pass, faster: RVT to LVT                 233              0
hold pass swaps undone for setup              0                7
setup pass, to SLVT                           11               259
delay buffers (BUFx2 LVT)                     55               114
cells one flavour faster to pay for them      none             39
ends left unbuffered to keep setup            0                0
buffer chains removed (buffers)               none             3 (24)
============================================  ===============  ===============

The new layout needs more of every kind. Its tree reaches cores 4 and 5
late (core pins at 259 and 278 ps at SS, cores 0 to 3 at 225 to
247 ps), since the tree builder put the lower row's branch buffer 47 um
west of where release 1.2's tree had it; the balance, which swaps
flavours only, leaves core 5 30 ps after the band at SS (case 83). The
late cores move the mean arrival and the port reference later, and the
NoC inputs, clocked early near the root, lose setup and window.

4 Not Checked
=============

* Runs t07 to t09 ran uncommitted versions of eco.tcl, kept only as the
  differences described above.
* The trials were judged on the flow's final report, and t09 and t10 on
  sign-off's slack and electrical checks only. The release run of this
  layout is r08 (runs/release-1.4.rst).
* The late branch to cores 4 and 5 was not mended (case 83).
