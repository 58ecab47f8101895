.. ===================================================================
.. top-05-closure.rst  Top clock balance, flow timing and placement
.. ===================================================================

=====================================================
Top Run 05: Clock Balance, Flow Timing and Placement
=====================================================

1 Cause
=======

Run t04 passed sign-off, but two of the project's own figures missed at
the NoC input registers. The flow's post-ECO report read -4.9 ps where
sign-off read +6.5 ps, and flat timing across the hierarchy read
-5.2 ps. Flat, the mean clock arrival that the port budgets count from
took in the cores' registers, which the tree builder had clocked up to
20 ps after the band's (table below, t04). The RTL changes of the same
period (design review cases 21 and 25 to 40) changed the top's netlist,
and with it the placement and the tree.

The flow's own report differed from sign-off for two reasons, both
found by timing the routed t04 top in each way.

* It read the constraints before the parasitics. The port budget
  reference, the register nearest the mean arrival, was then picked on
  unannotated timing and lay 7 ps late (431.1 ps against the mean of
  424.6 ps). Read afterwards, the report gave +3.9 ps.
* The router's timing extraction leaves out coupling, about 3 ps on
  the worst path. Timed in OpenROAD with a full extraction at the
  platform's via resistances, one corner a session, the report gave
  +6.49 ps, as sign-off.

The ECO loads both corners in one session, where the helper takes one
reference register for both corners, and on the new netlist its timing
extraction read up to 9 ps more slack on the long nets into the lower
cores. Its own result of +3.7 ps became -4.5 ps in the final report.

2 Fix
=====

* Stage reports read the constraints after the parasitics. The final
  report of the top (flow/rognac_sce/final_timing.tcl) runs in OpenROAD,
  one corner a session, and prints the reference register of each
  clock.
* The ECO reads that extraction of the routed top and takes, through
  PORT_REFERENCE_SLOW and PORT_REFERENCE_FAST, the reference that each
  corner's own session picked: the slow one for the late budgets and
  the fast one for the early budgets.
* The ECO balances the clock at the slow corner
  (flow/rognac_sce/core_clock.tcl). Buffers that clock cores alone take
  faster flavours, leaf first, while their cores' registers (pin arrival
  plus the core's mean latency from its view) lie later than the band's
  mean. Where the band lies later, whole levels of the band's own tree
  take a faster flavour, so that its skew stays. The swaps keep
  footprint and pins.
* The floorplan step's early timing repair had no barred cells in the
  top's flow, as it had in the core's. On the new netlist it found 71
  failing ends and used 4,760 cells off the approved list, and 81 SLVT
  flops that have no scan twin. The top now bars them there too.
* Timing-driven placement pulled the NoC port registers up to 95 um
  along the band toward their loads, away from the pins that the first
  placement had given them, and their inputs missed setup by 12.4 ps.
  Three other fixes were tried before placement by wire length, as the
  table below gives.
* A BUFx3 driving 189 um of M7 from the row channel into the band broke
  the 320 ps slew limit at SS (365 ps). A slew miss whose driver is a
  buffer already of the fastest flavour now takes a larger size, which
  is placed and routed again with the hold buffers.

The placement attempts on the new netlist are listed below. Slack is
from the final report, timed as sign-off times it.

=================================================  ==============  ===========
Attempt                                            Setup (ps)      Hold (ps)
=================================================  ==============  ===========
timing-driven placement, as before                 -12.4           +6.6
port registers moved to their pins' columns, top   global route overflowed (35,500 tracks)
port registers moved along their rows              global route overflowed (35,400 tracks)
pins placed again after global placement           -3.4            -4.3
placement by wire length                           +0.56           +2.60
=================================================  ==============  ===========

A clock tree of large buffers only (BUFx12f, BUFx16f, BUFx24) was also
tried on the old netlist, since its delay stages of small buffers scale
more between the corners than the core's tree. It left -26.8 ps of
setup into core 5 and -7.4 ps of hold, and was dropped. A hand-built
branch to each core pin, with buffers at the port, along the band and
in the row channel, reached the far cores after 268 ps in the placement
estimate, against about 200 ps for the tree builder's own macro tree,
and was dropped too.

3 Result
========

The clock arrivals below are the register clock pins' arrival midway
between early and late, from scripts/flat_timing.tcl (FLAT ... clock
lines), flat across the hierarchy with every net annotated. The t05
figures come from the layout of commit d081755; the slew fix of the
next commit changes one buffer.

=======================  =====================  =====================
Registers                t04 SS / FF (ps)       t05 SS / FF (ps)
=======================  =====================  =====================
top, mean                424.6 / 233.7          456.4 / 250.6
top, min to max          415.1-441.2            432.3-473.0 / 236.6-269.5
cores 0 to 5, means      419.8-445.1 /          440.3-460.3 /
                         244.0-269.7            250.7-275.8
all registers, mean      434.2 / 254.7          450.7 / 261.6
NoC port registers       415.7-440.5            432.4-462.1 / 237.1-254.9
=======================  =====================  =====================

At the slow corner the cores' mean now lies 6.8 ps before the band's,
and the flat mean 5.7 ps before it (t04: 9.6 ps after). At the fast
corner the cores stay later, 13.3 ps on average (t04: 21 ps), because
the core's own tree scales by 1.66 between the corners and the band's
by 1.82. One flavour swap moves both corners by the same share, so the
balance is made at the slow corner, where the port budgets bind.

The insertion delay grew from 425 to 456 ps at SS with the new netlist
and placement. The cores' own tree takes 230 ps at SS, and the far
cores' pins are reached after about 215 ps, so a band near 440 ps is
the least that this structure allows.

The project's own checks on the layout of commit d081755 all pass
(scripts/check_targets.py, 14 of 14, and scripts/check_flow.py
--strict, 8 of 8). The lines below are from those runs.

.. code-block:: text

   PASS flat_func_slow     FLAT slow setup worst 0.5 ps total 0.0 ps; FLAT slow hold worst 21.4 ps
   PASS flat_func_fast     FLAT fast setup worst 96.9 ps total 0.0 ps; FLAT fast hold worst 2.6 ps
   PASS flat_shift_slow    FLAT slow setup worst 4329.4 ps total 0.0 ps; FLAT slow hold worst 13.0 ps
   PASS flat_shift_fast    FLAT fast setup worst 4604.7 ps total 0.0 ps; FLAT fast hold worst 7.7 ps
   PASS cells_rognac_sce   slvt cells 7121 (12.7%, limit 35.0%); not approved 0 instances of 0 masters
   PASS  flow_setup_rognac_sce        +0.6 ps
   PASS  flow_hold_rognac_sce         +2.6 ps

4 Not Checked Here
==================

The margins at the NoC input registers are thin (+0.56 ps setup,
+2.60 ps hold), because their window is set by the port budgets and
5% of derate on about 450 ps of insertion on both sides. Sign-off of
this layout is recorded in the clean-checkout run (runs/README.rst).
