.. ===================================================================
.. release-1.4.rst  Clean-checkout sign-off and release run of release 1.4
.. ===================================================================

==========================================
Run r08: Release 1.4
==========================================

1 Run
=====

Release 1.4 is commit 15f5dc8. rtl/, tb/ and model/ hold release 1.3's
rounding change and ID value, and the top is built anew from them with
the top's timing ECO mended and extended (runs/top-06-hold-pass.rst,
specification section 12). The core's flow is unchanged.

The run started from a fresh clone of 15f5dc8 with an empty build folder
at 13:22 UTC on 2026-12-25 and ran ``make signoff``: both levels to GDS
with figures and pictures, the recorded sign-off of ``sce_core`` and
then of ``rognac_sce``, then scripts/check_flow.py --strict, the lane
testbench and scripts/check_targets.py. ``signoff run --release`` of the
core ran beside the top's recorded run, and that of the top after it.
Thread counts: flows 4, recorded sign-off 6, release runs 4 (core) and
8 (top). ``.ci/run`` ran on the same commit beside it from another
fresh clone.

==========================  ==============================================================================
Step                        Result
==========================  ==============================================================================
core's routed DEF           byte-identical to release 1.2's and 1.3's
``sce_core``, recorded      SIGNOFF PASS, 28 checks
``rognac_sce``, recorded    SIGNOFF PASS, 30 checks (frozen, antenna, rebuilt and record not applicable)
check_flow.py --strict      8 of 8 (core and top)
lane testbench              129,011 vectors pass
check_targets.py            14 of 14
fault ``ties_upward``       caught by the bench (sign-off's faults check)
``.ci/run``                 passed in 1,507 s
==========================  ==============================================================================

``make signoff`` ran from 13:22 to 15:21: the flows (about 7 minutes),
the core's sign-off (13:30 to 13:57), the top's (13:57 to 15:19, DRC
74 minutes of it, beside CI and the core's release run) and the own
checks. The release runs and the hand-off are in section 3.

2 Release 1.4 against Release 1.3
=================================

The figures below are sign-off's, from run r08 and release 1.3's run
r07, unless the row names another source. Release 1.3's swaps are
counted on release 1.2's routed top rebuilt from commit 8c07d24, whose
routed DEF equals release 1.2's.

====================================  ==============  ==============  =======
Figure                                Release 1.3     Release 1.4     Change
====================================  ==============  ==============  =======
setup, func, SS                       +3.801 ps       +4.431 ps       +0.63
setup, func, TT                       +72.24 ps       +73.63 ps       +1.39
setup, func, FF                       +105.30 ps      +110.35 ps      +5.05
setup, shift, SS                      +4397.1 ps      +4386.4 ps      -10.7
hold, func, FF                        +7.478 ps       +5.274 ps       -2.20
hold, func, SS                        +11.79 ps       +15.99 ps       +4.20
hold, shift, FF                       +7.639 ps       +3.488 ps       -4.15
hold, shift, SS                       +11.79 ps       +16.45 ps       +4.66
NoC inputs, setup, func, SS           +3.801 ps       +5.15 ps        +1.35
NoC inputs, hold, func / shift, FF    +7.48 / +7.64   +5.27 / +3.49
flat setup, worst (own check)         +3.8 ps         +4.5 ps
flat hold, worst (own check)          +7.5 ps         +5.2 ps
flat within the cores, SS / FF (ps)   +57.7/+13.7     +57.7/+13.7
hold pass, slower swaps (ECO log)     186             667
hold pass, faster swaps (ECO log)     233             0
setup pass swaps (ECO log)            11              259
delay buffers (ECO log)               55              114
cells faster to pay for them          none            39
buffer chains removed (ECO log)       none            3 (24 buffers)
synthesized cells (top)               35,712          35,712          0
placed cells (top)                    50,895          50,747          -148
SLVT share (top, own check)           14.6%           10.7%           -3.9
static IR drop, VDD / VSS (%)         1.199/0.863     1.223/0.854
workload power, cluster               640.42 mW       640.16 mW       -0.04%
clock network power (top)             7.205 mW        7.301 mW        +1.3%
wire length (top)                     847,210 um      867,189 um      +2.4%
mutants caught, all / control (%)     96.7/100        96.7/100
====================================  ==============  ==============  =======

Every sign-off limit holds, and top setup rose by 0.63 ps. Hold fell by
2.2 ps in func mode and 4.2 ps in shift mode, both at the NoC inputs,
whose window between setup and hold is 10 to 15 ps on the new layout
against about 11 ps on release 1.2's. The shift-mode figure moves by
about 1 ps with the port reference register alone (runs t09 and t10,
design review case 77).

The hold pass now only slows cells: 403 SLVT cells took LVT and 264 LVT
cells RVT, 7 swaps were undone for setup, and none went faster. The SLVT
share of the top fell from 14.6% to 10.7%, most of it from those 403
swaps. The new layout still needed twice the delay buffers of release
1.2's, because its tree reaches cores 4 and 5 late (design review, case
83): the mean arrival, and with it the port reference, moved later, and
the NoC inputs, clocked early near the root, lost setup and window. Of
the 114 buffers, 39 were paid for by a faster flavour on the same path.

The routed DEFs (sha256) are:

.. code-block:: text

   993bc425405c755f108cc861844b731da4abb2bab46f140cc233ee091bf8aa99  rognac_sce/stages/6_final.def
   665c2a71ed0883c6a542fc53797524a110d4a91190f4a5192e11efb0038b477c  sce_core/reports/6_final.def

The core's equals release 1.2's and 1.3's. The top's equals the one of
run t10 on the working build, which the README's picture and the
integration notes' hand-off figures were taken from.

3 Release Runs and Hand-off
===========================

``signoff run --release`` of the core ran from about 14:04 to 14:41,
beside the top's recorded run: SIGNOFF PASS for ``sce_core`` (29
checks). That of the top ran from 15:21 to 16:40, after the recorded
run had written the top's figures: SIGNOFF PASS for ``rognac_sce`` (31
checks, record 23 of 23, DRC 67 minutes, fault ``ties_upward`` caught)
(runs/excerpts/r08-release.txt). ``runs/signoff.csv`` was then restored
to the commit's copy, and ``make handoff`` built the 22 hand-off
files from 16:41 to 17:00, 6 marked as estimates, under the
clean commit ``15f5dc8``. Its clock insertion report
(runs/excerpts/r08-clock_insertion.txt), Liberty models, abstract,
netlist and hand-off check equal those of the earlier hand-off on the
working build, from which the integration notes took their figures; its
constraints and SPEF differ from them only in the commit and date
lines. The recorded figures were
committed on their own (d43bc14).

4 Not Checked
=============

* DRC ran on the windows that sign-off draws by default (54 of 270 at the core and 386 of 1,927 at the top).
  The other windows of the new top were not checked.
* The late branch of the top's tree to cores 4 and 5 (design review,
  case 83) was left as the tree builder made it.
* The SRAMs' timing views remain typical-only.
* A negative tie at a shift of 39 or more cannot be made by a job; the
  lane testbench covers those shifts, the cluster's bench does not.
