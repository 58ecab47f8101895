.. ===================================================================
.. integration.rst  Notes for chip integration of the cluster
.. ===================================================================

==================================
Rognac-SCE Integration Notes
==================================

1 Deliverables
==============

The cluster is delivered as one hard macro, ``rognac_sce``, together
with the views of its core partition, of which it holds six instances.
Every view is rebuilt by ``make handoff`` from a clean checkout and is
not committed. The run is named by its commit, and ``manifest.tsv``
lists every file with the make target that made it, the commit and a
checksum. The views in build/handoff/ are listed below.

==============================  =========================================  ==================================
View                            File                                       Use
==============================  =========================================  ==================================
GDS, cores merged in            rognac_sce/rognac_sce.gds                  merge at chip level
Abstract                        rognac_sce/rognac_sce.lef                  chip floorplan and routing
Liberty (SS, TT, FF)            rognac_sce/rognac_sce_CORNER.lib           chip timing with the macro
Netlists                        rognac_sce/rognac_sce.v, sce_core.v        chip netlist, gate simulation
Parasitics                      rognac_sce/rognac_sce.spef                 flat chip timing, every corner
Constraints                     rognac_sce/rognac_sce_func.sdc, _shift     modes func and shift
Core GDS, LEF, netlist, SPEF    sce_core/                                  the six core instances
Core Liberty (SS, TT, FF)       sce_core/sce_core_CORNER.lib               flat timing with core models
Approved cell list              cells/                                     chip-level cell checks
Checks of the hand-off          reports/                                   SDC check, clock insertion
==============================  =========================================  ==================================

Each Liberty model is written in a session of its own corner from the
functional constraints without their port drivers, with the clock
source latency at 0. The cluster's models leave out the exceptions to
the scan outputs, so their arcs to ``scan_out`` can be tighter than
the constraints. ASAP7 has one RC set, so each level has one SPEF,
which serves SS, TT and FF. The fakeram Liberty has a typical corner
only, so every Liberty model of either level times the SRAMs at TT. The
manifest marks those files as estimates, as is the SRAM power in
section 3.3.

The hand-off constraints stand alone. The project's constraints take
their port budget reference from the SDC procedures of the sign-off
command (section 4.2). In the hand-off copies, that reference is
replaced by its measured arrival and the shared constraints are
inlined, so no file is sourced.

2 Physical Interface
====================

2.1 Outline
-----------

The cluster and its core have the following outlines. The routed DEF
gives the same values.

===========  =====================  ============  ============================
Macro        Width x height         Area          Notes
===========  =====================  ============  ============================
rognac_sce   469.584 x 409.05 um    192,083 um2   cores in two rows of three
sce_core     147.312 x 178.47 um    26,291 um2    every instance in R0
===========  =====================  ============  ============================

2.2 Pins
--------

The pins are placed by side as listed below, as the routed DEF of the
release runs (releases 1.0 and 1.1, commits f838f0f and 8694ba4, whose
layouts are the same) give them. Every signal pin is
0.024 um wide and reaches 0.084 um into the die on the layer given, and
neighbouring pins stand at least 0.096 um apart.

======  =====  =============================================  ============================
Side    Layer  Ports                                          Extent
======  =====  =============================================  ============================
north   M5     clk, rst_n, noc_in_*, noc_out_* (394 pins)     x = 117.8 to 443.3 um
west    M4     s_axi_*, axi_rst_n, irq, axi_clk_phase (109)   y = 371.1 to 407.7 um (band)
south   M5     scan_in, scan_out, scan_en, test_mode (106)    x = 0.8 to 459.6 um
======  =====  =============================================  ============================

``clk`` is at the centre of the north edge (x = 234.78 um), a
0.024 x 0.6 um pin on M5. The east edge has no pins.

2.3 Routing over the Cluster
----------------------------

The cluster uses every routing layer. Signals run on M1 to M7, and M7
also carries supply straps. M8 and M9 carry only the supplies, as a
grid over the whole die (section 3.1). The abstract keeps the cluster's
own shapes on M1 to M9 as obstructions, so the gaps between them belong
to no track plan of the chip. The chip must route no signal across the
outline, and connects only to the pins and to the M9 straps.

3 Power
=======

3.1 Supply Pins and Straps
--------------------------

VDD and VSS are brought out as M9 straps over the whole die. The top
straps are listed below. Each net has one strap every 10.8 um on each
layer, and the two nets alternate 5.4 um apart.

=====  ==========  ========  ========  =========  =================================
Layer  Direction   Width     Pitch     Offset     Notes
=====  ==========  ========  ========  =========  =================================
M7     vertical    0.544 um  10.8 um   3.228 um   under M9, onto the cores' M6 pins
M8     horizontal  1.6 um    10.8 um   2.7 um     across the cores as a mesh
M9     vertical    1.6 um    10.8 um   2.7 um     supply pins of the macro
=====  ==========  ========  ========  =========  =================================

The offsets count from the lower left corner of the core area, which
is 2.16 um in from the die corner. The M9 straps of VDD are therefore
centred at x = 4.86 + 10.8n um and those of VSS at x = 10.26 + 10.8n um,
and run from y = 2.151 to 406.899 um. The abstract has 43 M9 straps of
each net as its supply pins.

The IR analysis assumes a bump every 50 um in both directions for each
rail, the first VDD bump at (12.5, 12.5) um and the first VSS bump at
(37.5, 37.5) um, so the two rails are offset by half a pitch. Each bump
pad is 16 um wide and lands on every M9 strap of its net that it covers,
along the whole 16 um of overlap. A chip grid with coarser bumps or
narrower pads must redo the drop analysis.

3.2 IR Drop Budget
------------------

The static drop within the cluster is limited to 3% of the 0.7 V
supply, shared between the levels as listed below, since their drops
add. The chip's own drop comes on top of it.

=============  ============  ==========================
Level          Share         Sign-off reading
=============  ============  ==========================
sce_core       1.5%          0.85% (5.96 mV), VDD
rognac_sce     1.5%          1.29% (9.03 mV), VDD; VSS 0.91%
cluster        3.0%          2.14%
=============  ============  ==========================

3.3 Workload Power
------------------

Sign-off reports the power at the workload of the testbench (7,444 ns
at 709 ps) as listed below. The SRAM figures rest on the fakeram
Liberty's placeholder energy and on a fixed draw added for the IR
analysis (3 mW for each 256x64 macro and 5 mW for each 256x128 macro),
so every figure that contains them is an estimate.

=====================  ==========  ================  =========================================
Part                   Power       Density           Notes
=====================  ==========  ================  =========================================
one core               102.3 mW    3.89 W/mm2        80.5 mW of it SRAM, estimate
six cores              613.7 mW                      estimate
top logic and tree     27.5 mW
cluster                641.1 mW    3.34 W/mm2        over the die, estimate
=====================  ==========  ================  =========================================

The densities are taken over the routed outlines of section 2.1
(102.3 mW / 26,291 um2 and 641.1 mW / 192,083 um2), from the sign-off
runs of releases 1.0 and 1.1 (commits f838f0f and 8694ba4), which read
the same figures. The cores draw 96%
of the power on 82% of the die, so the bumps over the two core rows
carry most of the current.

4 Clocks and Timing
===================

4.1 Clock Pin and Insertion Delay
---------------------------------

The cluster has one clock pin, ``clk``, and generates ``clk_axi`` from
it (section 5). The chip tree must balance ``clk`` against the
insertion delay of the cluster, which is listed below, measured flat
from the pin to every register clock pin, midway between its early and
late arrival. The SRAMs and clock gates are not counted.

.. table generated by scripts/clock_insertion.tcl (make handoff-clock)

=======  ========  ========  =========  ========  ========  ========
Corner   Clock     Level     Registers  Minimum   Mean      Maximum
=======  ========  ========  =========  ========  ========  ========
SS       clk       cores        43,236     430.8     449.3     470.3
SS       clk       top           8,837     432.4     456.3     472.8
SS       clk_axi   top           1,473     446.4     452.3     459.4
TT       clk       cores        43,236     311.0     330.7     350.4
TT       clk       top           8,837     310.2     325.0     344.0
TT       clk_axi   top           1,473     311.8     317.4     323.1
FF       clk       cores        43,236     242.0     262.9     283.4
FF       clk       top           8,837     236.6     250.6     269.5
FF       clk_axi   top           1,473     237.1     242.6     247.8
=======  ========  ========  =========  ========  ========  ========

The values in ps come from run
f838f0fc73c6fd62358d96277bdf401a51b3f853 (release 1.0), and run
8694ba4c58d8b5087e959bc5dca35b4e71e9f1f2 (release 1.1) gave the same
report apart from its run line. They are taken on the top's own
extraction and the core's SPEF. ``make handoff-clock`` rewrites
``reports/clock_insertion.txt``, whose ``INSERTION`` lines hold exactly
these columns. Over all 52,073 register clock pins of ``clk`` the
insertion delay is 430.8 to 472.8 ps (mean 450.5) at SS, 310.2 to
350.4 ps (329.7) at TT and 236.6 to 283.4 ps (260.8) at FF.

4.2 Port Budget Reference
-------------------------

The port budgets of the constraints count from the clock arrival at a
reference register of the top. Of the register clock pins that the
budget's clock reaches with a rising, uninverted edge, it is the one
whose arrival, midway between early and late, is nearest the mean
arrival of all register clock pins of that clock in the top. The cores,
the SRAMs, clock gates and the divider are not counted. The register is
picked in each timing session, at that session's corner, from the
routed top, so a chip session with another extraction can pick another
one. The registers and arrivals of the run named above are listed
below, in ps.

=======  ========  ================================================================  ========  ========
Clock    Corner    Reference register clock pin                                         Early      Late
=======  ========  ================================================================  ========  ========
clk      SS        ``u_collect.gen_lane[2].u_lane.sum_1[44]$_DFF_P_/CLK``               422.0     490.6
clk      FF        ``u_noc_tx.queue_data[0][46]$_DFFE_PP_/CLK``                         233.4     267.8
clk_axi  SS        ``u_regs.gen_scale[24].value[6]$_DFFE_PP_/CLK``                      414.9     489.6
clk_axi  FF        ``u_regs.gen_scale[15].value[0]$_DFFE_PP_/CLK``                      222.9     262.4
=======  ========  ================================================================  ========  ========

The timer adds the late arrival to -max budgets and the early arrival
to -min budgets. The hand-off constraints therefore carry the SS late
arrival in every -max value and the FF early arrival in every -min
value, added to input delays and subtracted from output delays. The
budgets of ``clk_axi`` are marked ``-source_latency_included``, since
the arrival already holds the path from ``clk`` to the divider's gate.
Its outputs also take the spread of the arrival at the gate (43.2 ps at
SS, 22.3 ps at FF), because the timer credits the outputs of a
generated clock with that much clock reconvergence pessimism, which
the reference pin never got. The hand-off constraints reproduce the
slack of the project's constraints for setup at SS and hold at FF
within 0.001 ps (reports/sdc_check.txt). At any other corner the ports are
off by the difference of the arrivals, so a chip run of hold at SS or
TT, or of setup at FF, must use the project's constraints with the
sign-off procedures instead.

4.3 Timing Conditions and Budgets
---------------------------------

The cluster is timed at SS (0.63 V, 100 C) for setup and at FF for
hold, with 5% OCV and 21 ps setup and 8 ps hold uncertainty. The port
budgets, which give the time spent outside the cluster, are listed
below.

===========================  =========  ==================  =========================
Ports                        Clock      Input / output      Meaning
===========================  =========  ==================  =========================
noc_*                        clk        461 / 461 ps        65% of the period outside
s_axi_*                      clk_axi    638 / 638 ps        of the 1,418 ps clk_axi period
irq, axi_clk_phase           clk        output 320 ps
every port in shift          clk        5 / 5 ns            100 MHz shift
===========================  =========  ==================  =========================

The budgets assume that
each input is driven by a cell at least as strong as
BUFx4_ASAP7_75t_R, and that each output drives 10 fF or less. A weaker
driver slows the input edges beyond those the budgets were met with.
The models carry no driver, so the chip adds its own.

5 AXI4-Lite Port
================

``clk_axi`` is ``clk`` divided by two inside the cluster, by a clock gate
that passes every other ``clk`` pulse. Its rising edges coincide with
``clk`` rising edges, and ``axi_clk_phase`` is high in every ``clk`` cycle
that ends with a rising edge of ``clk_axi``. The master of the port
runs on ``clk`` and changes or samples the AXI signals only at the end
of cycles in which ``axi_clk_phase`` is high. It therefore has two
``clk`` periods for each transfer, which is what the 638 ps budgets of
section 4.3 assume.

A chip timer does not know this and times a path between ``clk`` and
``clk_axi`` in one ``clk`` period. The chip constraints must hold the
exceptions listed below for the paths between the master's registers
and the ``s_axi_*`` ports. They are valid only while the master uses
``axi_clk_phase`` as above.

================================  ======================  ======================
Path                              Setup                   Hold
================================  ======================  ======================
master (clk) to s_axi_* inputs    multicycle 2, -start    multicycle 1, -start
s_axi_* outputs to master (clk)   multicycle 2, -end      multicycle 1, -end
================================  ======================  ======================

The setup multicycle moves the check to the ``clk_axi`` edge two
``clk`` periods on, and the hold multicycle moves the hold check back to
the launching edge. Because both clocks share one root, the chip tree
must reach the master's registers with the insertion delay of
section 4.1, like the NoC registers.

6 Resets
========

Both resets are active low, are sampled on ``clk`` and need ``clk`` to
run while they are asserted. Their minimum lengths, their effects and
their timing at the ports are given in the Rognac-SCE Interface
Specification, sections 2.2 and 2.3. The NoC router's link must be
reset with ``rst_n``, because the cluster returns its initial input
credits after each ``rst_n``. A reset of ``rst_n`` stops ``clk_axi``, so
the AXI master stops with it, and an ``axi_rst_n`` that overlaps it must
last as section 2.3 of that specification requires.

7 Scan
======

In scan shift ``scan_en`` and ``test_mode`` are 1 and ``clk`` runs at
100 MHz. ``test_mode`` holds both resets off. The 52 chains are mapped
to the ports as listed below, with their lengths in flops. Every ASAP7
scan flop has only an inverted output, so each chain inverts once per
flop.

=================  ====================================  ===================
Ports (index)      Chain                                 Length
=================  ====================================  ===================
8k, 8k+4           core k (0 to 5), chains 0 and 4       900
8k+1 to 8k+3       core k, chains 1 to 3                 901
8k+5 to 8k+7       core k, chains 5 to 7                 901
48, 49, 50         top                                   2,573
51                 top                                   2,574
=================  ====================================  ===================

The order of the flops in each chain is given in build/sce_core/ and
build/rognac_sce/, in ``scan_chains.tsv``.

8 Open Items
============

The items that were not met or not checked at hand-off are listed in
the README and in signoff/pending. The SRAM timing and power of
sections 1 and 3.3 remain estimates until the SRAM views have their own
corners.
