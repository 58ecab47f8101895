.. ===================================================================
.. release-1.3.rst  Clean-checkout sign-off and release run of release 1.3
.. ===================================================================

==========================================
Run r07: Release 1.3
==========================================

1 Run
=====

Release 1.3 is commit 8c07d24. It adds to release 1.2 (460c2c9) the
rounding change as patches in eco/ (RTL, reference model, testbench),
the ECO flow in flow/rognac_sce_eco/, its sign-off configuration
signoff/rognac_sce_eco.toml and the own checks of the patched copy.
rtl/, tb/ and model/ and every script and constraint that builds release
1.2's databases are those of release 1.2.

The run started from a fresh clone of 8c07d24 with an empty build folder
at 01:01 UTC on 2026-12-25 and ran ``make signoff``: release 1.2's two
levels to GDS, the patched copy, its synthesis, the ECO on the routed top
and its GDS and figures, the recorded sign-off of ``sce_core`` and then of
``rognac_sce_eco``, then scripts/check_flow.py --strict, the frozen
table against the build's, ``make eco-test`` and the own checks on the
ECO'd top. The frozen start's own sign-off is release 1.2's (runs r05
and r06) and was not run again. ``signoff run --release`` of both
configurations followed, side by side. Thread counts: flows 4, recorded
sign-off 6, release runs 4 (core) and 5 (ECO). ``.ci/run`` ran on the
same commit beside it from another fresh clone.

=========================================  ======================================================
Step                                       Result
=========================================  ======================================================
start equal to release 1.2                 routed DEFs of both levels byte-identical to r06
``sce_core``, recorded                     SIGNOFF PASS, 28 checks
``rognac_sce_eco``, recorded               SIGNOFF PASS, 31 checks (antenna, rebuilt and record
                                           not applicable)
check_flow.py --strict                     12 of 12 (core, released top, ECO'd top)
frozen table                               equal to the one that the build gives
patched copy's bench, four-state           12 of 12 runs, reference model on 3 seeds and 5 bad
                                           inputs rejected
mutants of the new logic                   15 of 15 caught
lane testbench                             129,011 vectors pass
check_targets.py on the ECO'd top          14 of 14
fault ``eco_ties_upward``                  caught by the bench's ``requant`` run
``.ci/run``                                passed in 2,233 s
=========================================  ======================================================

``make signoff`` ended at 03:07, after the flows (about 6 minutes), the
core's sign-off (about 37 minutes) and the ECO's (about 77, DRC 72 of
them, beside CI). The release runs and the hand-off are in section 4.

2 Start and Frozen Items
========================

The routed DEFs that ``make`` rebuilt from the committed files equal
release 1.2's:

.. code-block:: text

   b482d836e45da757b9797f9187a294562d3290d58a8b079ed6ff66c718769e38  rognac_sce/stages/6_final.def
   665c2a71ed0883c6a542fc53797524a110d4a91190f4a5192e11efb0038b477c  sce_core/reports/6_final.def

Sign-off's frozen check compared the ECO'd top with that start and found
ports, pins, pin order, outline, placement and clock tree unchanged, the
583 removed cells of the table aside. The ECO's targets (specification,
section 11.5) were met:

=============  =====  =======
Figure         Bound  Run r07
=============  =====  =======
cells_added    1,000  766
cells_removed  800    583
cells_moved    0      0
nets_rerouted  3,000  2,354
=============  =====  =======

The ECO'd netlist was proved equal to the patched RTL by sign-off's
equiv and rtl checks, and by the equivalence checker in CI in two steps.

3 Release 1.3 against Release 1.2
=================================

The figures below are sign-off's, from run r07 and release 1.2's run
r06, unless the row names another source.

======================================  ============  ============  =========
Figure                                  Release 1.2   Release 1.3   Change
======================================  ============  ============  =========
setup, func, SS                         +3.619 ps     +3.801 ps     +0.18
setup, func, TT                         +72.28 ps     +72.24 ps     -0.04
setup, func, FF                         +105.37 ps    +105.30 ps    -0.07
setup, shift, SS                        +4397.2 ps    +4397.1 ps    -0.2
hold, func, FF                          +7.504 ps     +7.478 ps     -0.026
hold, func, SS                          +11.76 ps     +11.79 ps     +0.03
hold, shift, FF                         +7.637 ps     +7.639 ps     +0.002
hold, shift, SS                         +11.76 ps     +11.79 ps     +0.03
flat setup, worst (own check)           +3.6 ps       +3.8 ps
flat hold, worst (own check)            +7.5 ps       +7.5 ps
flat within the cores, SS / FF (ps)     +57.7/+13.7   +57.7/+13.7
lanes' result[7:0] setup, SS (flow)     +90.36 ps     +24.61 ps     -65.75
lanes' result[7:0] hold, FF (flow)      +35.42 ps     +40.79 ps     +5.37
synthesized cells (top)                 35,475        35,712        +237
placed cells (top)                      50,712        50,895        +183
SLVT share (top, own check)             14.7%         14.6%         -0.1
static IR drop, VDD / VSS (%)           1.199/0.863   1.199/0.863   0
workload power, cluster                 640.40 mW     640.42 mW     +0.004%
clock network power (top)               7.201 mW      7.205 mW      +0.06%
wire length (top)                       842,259 um    847,210 um    +0.6%
mutants caught, all / control (%)       96.7/100      96.7/100
======================================  ============  ============  =========

The aims of the change against release 1.2 were setup and hold no lower
at the top and flat, and SLVT share, IR drop and power within 1%. All
hold but one: func-mode hold at FF reads +7.478 ps against +7.504 ps,
0.026 ps lower. No cell or wire of the port paths changed. The register
clocks move by about 0.07 ps with the new wires around them, and with
them the register that sign-off takes as the port reference (design
review, case 77); shift mode reads +7.639 ps, as in release 1.2.

Every endpoint of the ECO'd top was read against the start by ``make
eco-figures`` (runs/excerpts/r07-endpoint_changes.txt): 1,077 endpoints
other than the changed ones lose more than 2 ps of setup and 64 more
than 10 ps, the worst 65 ps at ``s_axi_rdata[21]`` on ``clk_axi`` with
+318 ps left, and 25 lose more than 2 ps of hold, none more than 10 ps.
The mutant that survives is release 1.2's (the collector's side buffer
reset, proved unreachable in the specification, section 5.2).

4 Release Runs and Hand-off
===========================

``signoff run --release`` of both configurations ran side by side from
03:07 to 04:32: SIGNOFF PASS for ``sce_core`` (29 checks) and for
``rognac_sce_eco`` (32 checks, record 23 of 23 against the figures that
the recorded run wrote; DRC 79 minutes). ``runs/signoff.csv`` was then
restored to the commit's copy, and ``make handoff`` built the 22
hand-off files from the ECO'd top from 04:32 to 04:48, 6 marked as
estimates, under the clean commit ``8c07d24``. Its clock insertion
report (runs/excerpts/r07-clock_insertion.txt) and Liberty models
equal those of an earlier hand-off of the same commit on the working
build. The recorded figures of the ECO's configuration were committed
after the run.

At 03:10, while the release runs were starting, ``make handoff`` was
started from a second clean clone of 8c07d24 whose build folder was a
link to the same folder, to win time. The stage stamps hash their
inputs under their absolute paths, so that make took the core's stages
for changed and rebuilt its synthesis, floorplan, placement and clock
tree in the shared folder between 03:10:25 and 03:11:09 before it was
stopped. Every file that it wrote was compared with the same file of
another build of the same commit and is byte-identical (the core's
netlist and register list, the stage databases up to the clock tree),
and the routed stages and views were not touched. The four stamps were
written again from the run's own clone, after which all 24 stage checks
of ``make`` found nothing to redo.

5 Not Checked
=============

* The figures of the ECO's configuration in ``runs/signoff.csv`` were
  first written by this run, so the release commit itself holds none;
  the record check of the release run compared with the ones that the
  recorded run had just written.
* DRC ran on the 386 windows of 1,927 that sign-off draws by default,
  as in release 1.2. The ECO's cells lie in the band, where the default
  draw has windows, but how many windows hold new cells was not counted.
* A negative tie at a shift of 39 or more cannot be made by a job (design
  review, case 78); the lane testbench covers those shifts, the
  cluster's bench does not.
* The SRAMs' timing views remain typical-only, as in release 1.2.
