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
source latency at 0. The cluster's models time func mode only and carry
no hold check at ``scan_in``. They leave out the exceptions to the scan
outputs, so their arcs to ``scan_out`` can be tighter than the
constraints. Shift mode is timed flat, with the netlists, SPEF and the
shift constraints. ASAP7 has one RC set, so each level has one SPEF,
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
release runs (releases 1.0 to 1.4) give them; the pins are the same in
all of them (sections 9.1, 10.2 and 11.2). Every signal pin is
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
sce_core       1.5%          0.85% (5.96 mV), VDD; VSS 0.78%
rognac_sce     1.5%          1.22% (8.56 mV), VDD; VSS 0.85%
cluster        3.0%          2.07%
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
top logic and tree     26.5 mW
cluster                640.2 mW    3.33 W/mm2        over the die, estimate
=====================  ==========  ================  =========================================

The densities are taken over the routed outlines of section 2.1
(102.3 mW / 26,291 um2 and 640.2 mW / 192,083 um2), from the sign-off
run of release 1.4 (run r08, commit 15f5dc8); its IR readings are those
of section 3.2. The figures of earlier releases are given in sections
9.5, 10.4 and 11.6. The
cores draw 96% of the power on 82% of the die, so the bumps over the
two core rows carry most of the current.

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
SS       clk       cores        43,236     431.7     463.1     499.3
SS       clk       top           8,837     442.9     455.2     531.6
SS       clk_axi   top           1,473     451.8     457.2     462.1
TT       clk       cores        43,236     313.6     350.1     390.8
TT       clk       top           8,837     322.2     333.7     410.2
TT       clk_axi   top           1,473     329.3     333.4     337.3
FF       clk       cores        43,236     245.3     285.8     329.1
FF       clk       top           8,837     254.2     265.9     339.8
FF       clk_axi   top           1,473     261.1     264.6     267.9
=======  ========  ========  =========  ========  ========  ========

The values in ps come from the hand-off of release 1.4 (run r08,
commit 15f5dc8b7bff2629f107f509e0cdffe3f246c74b). They are taken on the top's
own extraction and the core's SPEF. ``make handoff-clock`` rewrites
``reports/clock_insertion.txt``, whose ``INSERTION`` lines hold exactly
these columns. Over all 52,073 register clock pins of ``clk`` the
insertion delay is 431.7 to 531.6 ps (mean 461.8) at SS, 313.6 to
410.2 ps (347.3) at TT and 245.3 to 339.8 ps (282.4) at FF. The
figures of earlier releases are given in sections 9 and 11.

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
clk      SS        ``u_distrib.wr_data[715]$_DFF_P_/CLK``                               425.7     484.6
clk      FF        ``u_collect.gen_buffer[3].u_buffer.entry[65]$_DFFE_PP_/CLK``         249.1     282.7
clk_axi  SS        ``u_regs.gen_scale[18].value[20]$_DFFE_PP_/CLK``                     425.0     489.3
clk_axi  FF        ``u_regs.gen_scale[44].value[18]$_DFFE_PP_/CLK``                     246.1     283.0
=======  ========  ================================================================  ========  ========

The timer adds the late arrival to -max budgets and the early arrival
to -min budgets. The hand-off constraints therefore carry the SS late
arrival in every -max value and the FF early arrival in every -min
value, added to input delays and subtracted from output delays. The
budgets of ``clk_axi`` are marked ``-source_latency_included``, since
the arrival already holds the path from ``clk`` to the divider's gate.
Its outputs also take the spread of the arrival at the gate (39.1 ps at
SS, 22.4 ps at FF; release 1.3: 36.8 and 21.9 ps), because the timer credits the outputs of a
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

Two findings wait for a release that may change the pinout (design
review, cases 67 and 68). Release 1.4 builds every layer of the top,
but keeps the pins of release 1.1 and adds no cells beyond the flow's. The NoC flit buses keep the pin order
of release 1.1, in which 135 of the 255 neighbouring pairs of
``noc_in_flit`` and 62 of the 127 of ``noc_out_flit`` step down in bit
index along the north edge, so a router channel that arrives in bit
order must cross its own wires. The layout carries no spare cells, so
a later functional change needs every layer again.

9 Changes from Release 1.1
==========================

Release 1.2 (commit 460c2c9) changes the top's clock tree and the
timing repair around it; nothing else that an integrator takes over.
The figures below compare the hand-off of release 1.2 (run r06) with
that of release 1.1, which was built again from a fresh clone of
commit 8694ba4 for this comparison and gave the same clock insertion
report as release run r04.

9.1 What Did Not Change
-----------------------

* The outline (469.584 x 409.05 um) and every pin: the PIN statements
  of the two abstracts, supply straps included, are identical, since
  the top's ports are placed at their release 1.1 locations.
* The core partition: its LEF, Liberty models, netlist and SPEF are
  identical files, and its GDS differs only in the date stamps of its
  structures.
* The RTL, function, registers, resets, scan chains (section 7), the
  constraints and the port budgets of section 4.3.

9.2 Clock Insertion Delay
-------------------------

The top's tree is built from the cores' own buffers, LVT BUFx12 and
BUFx8, where release 1.1 used RVT ones; the ECO's balance then took
part of the band's tree to SLVT. The mean insertion delay from the
``clk`` pin, in ps, is listed below.

=======  ========  ===============  ===============  ========
Corner   Clock     Level            Release 1.1      Release 1.2
=======  ========  ===============  ===============  ========
SS       clk       cores            449.3            437.0
SS       clk       top              456.3            434.0
SS       clk_axi   top              452.3            438.3
TT       clk       cores            330.7            326.4
TT       clk       top              325.0            322.5
TT       clk_axi   top              317.4            325.2
FF       clk       cores            262.9            263.7
FF       clk       top              250.6            260.7
FF       clk_axi   top              242.6            262.2
=======  ========  ===============  ===============  ========

A chip tree balanced to release 1.1 reaches the cluster's registers
22 ps late at SS and 10 ps early at FF (18 and 20 ps for ``clk_axi``),
and must be balanced again to the figures of section 4.1.

9.3 Port Timing
---------------

The port budgets are unchanged, but they count from the reference
register's arrival (section 4.2), which moved with the tree, so every
delay of the hand-off constraints changed, as listed below in ps.

==========================  =====================  ===========  ===========
Ports                       Hand-off constraint    Release 1.1  Release 1.2
==========================  =====================  ===========  ===========
noc inputs                  input delay -max       951.649      923.704
noc inputs                  input delay -min       233.417      244.690
noc outputs                 output delay -max      -29.649      -1.704
noc outputs                 output delay -min      -233.417     -244.690
s_axi inputs                input delay -max       1127.607     1106.563
s_axi inputs                input delay -min       222.885      244.108
s_axi outputs               output delay -max      191.595      206.236
s_axi outputs               output delay -min      -245.171     -266.030
irq, axi_clk_phase          output delay -max      -170.649     -142.704
irq, axi_clk_phase          output delay -min      -233.417     -244.690
scan_in, scan_out (shift)   delay -max, +/-        490.649      462.704
scan_in, scan_out (shift)   delay -min, +/-        233.417      244.690
==========================  =====================  ===========  ===========

The worst slack at the ports, as sign-off reads it, rose from +0.45 to
+3.62 ps of setup at the NoC inputs (func, SS) and from +1.69 to
+7.50 ps of hold (worst of both modes, FF; shift FF +7.64 ps).

9.4 Liberty Arcs
----------------

The arcs of the cluster's Liberty models move with the top's
insertion. The worst arc of each port group is listed below, in ps,
evaluated at a clock transition of 20 ps, an input transition of 20 ps
and a load of 10 fF, as ``scripts/liberty_arcs.py`` reads the two
releases' models (``setup`` and ``hold`` are the largest constraints,
``c2q`` the clock-to-output delays, ``tree`` the clock pin's shortest
and longest clock tree path). A larger setup or hold constraint asks
more of the chip.

.. table generated by scripts/liberty_arcs.py (rognac_sce_slow.lib and rognac_sce_fast.lib, release 1.1 against release 1.2)

==========================  ========  ==========  ==========  ==========  ==========
Ports                       Arc       SS, 1.1     SS, 1.2     FF, 1.1     FF, 1.2
==========================  ========  ==========  ==========  ==========  ==========
noc inputs                  setup     -243.2      -220.0      -141.1      -146.5
noc inputs                  hold      373.9       344.4       213.2       222.7
noc outputs                 c2q max   592.7       582.7       324.1       344.3
noc outputs                 c2q min   533.4       514.6       297.1       310.1
s_axi inputs                setup     74.2        74.4        13.3        -3.3
s_axi inputs                hold      329.8       331.6       183.9       211.9
s_axi outputs               c2q max   723.6       699.0       375.1       392.4
s_axi outputs               c2q min   570.7       562.4       302.5       326.5
irq, axi_clk_phase          c2q max   628.0       612.7       320.2       350.6
irq, axi_clk_phase          c2q min   580.4       581.2       304.8       337.3
scan_in                     setup     145.5       96.3        85.6        68.8
scan_out                    c2q max   871.8       815.2       499.4       482.7
scan_out                    c2q min   596.6       574.9       327.7       344.5
clk                         tree min  400.0       376.4       223.9       239.4
clk                         tree max  469.9       452.2       289.8       287.8
==========================  ========  ==========  ==========  ==========  ==========

At SS the band is clocked earlier, so the NoC inputs need their data
23 ps earlier for setup and may drop it 30 ps sooner, and the outputs
come up to 25 ps sooner (the AXI inputs stay within 2 ps). At FF the
band is clocked later, so the NoC inputs must hold their data 9.5 ps
longer and the AXI inputs 28 ps longer, and the outputs come 13 to
33 ps later. The changes of the typical models lie between those at SS
and FF. A chip that timed release 1.1 with its models must
read the release 1.2 models again; the chip's hold at the NoC and AXI
inputs at FF is the figure most likely to need repair.

9.5 Power and IR Drop
---------------------

The cluster draws 640.4 mW at the workload (1.1: 641.1 mW), of which
the top 26.7 mW (27.5 mW), and the top's static drop is 1.20% on VDD
and 0.86% on VSS (1.29% and 0.91%). The bumps assumed by the analysis
are unchanged (section 3.1).


10 Changes from Release 1.2
===========================

Release 1.3 changes the INT8 rounding of the output collector and the
ID value, as an ECO on the routed top of release 1.2 (specification,
section 11). The figures below compare the hand-off of release 1.3
(run r07) with that of release 1.2 (run r06).

10.1 Function
-------------

* In INT8 mode a tie rounds away from zero (interface specification,
  section 6.3). A negative product whose quotient is a tie of -127.5 or
  more now gives one less than in release 1.2, for example -1 for
  -0.5 and -128 for -127.5. Every other result is unchanged.
* The ID register reads 0x5CE0_0101 (release 1.2: 0x5CE0_0100), so
  software can tell which rule the cluster applies. CONFIG, every other
  register, the packets, INT32 mode, the resets and the scan chains are
  unchanged.

10.2 What Did Not Change
------------------------

* The outline (469.584 x 409.05 um) and every pin: the 611 PIN
  statements of the two abstracts are identical. The pins keep the order
  of release 1.1 (section 8).
* The core partition: its LEF, Liberty models, netlist and SPEF are
  identical files.
* The clock tree of the top, whose cells and sinks the ECO keeps. The
  mean insertion delay moves by at most 0.2 ps in the clock insertion
  report (clk at SS 434.1 ps for the top's registers, 437.0 ps for the
  cores').
* The constraints and port budgets. The hand-off constraints change by
  less than 0.4 ps, because sign-off's port reference register, the one
  nearest the mean arrival, is another register than in release 1.2.

10.3 Liberty Arcs
-----------------

The arcs of the cluster's Liberty models are listed below where they
changed by more than 0.5 ps, in ps, as ``scripts/liberty_arcs.py``
reads the two releases' models at a clock transition of 20 ps, an
input transition of 20 ps and a load of 10 fF. Every other port
group's arcs are within 0.5 ps.

.. table generated by scripts/liberty_arcs.py (rognac_sce_slow.lib and rognac_sce_fast.lib, release 1.2 against release 1.3)

==========================  ========  ==========  ==========  ==========  ==========
Ports                       Arc       SS, 1.2     SS, 1.3     FF, 1.2     FF, 1.3
==========================  ========  ==========  ==========  ==========  ==========
s_axi inputs                setup     74.4        77.1        -3.3        -1.7
s_axi outputs               c2q max   699.0       700.9       392.4       393.2
==========================  ========  ==========  ==========  ==========  ==========

The new read data decode loads the AXI register paths, so an AXI input
must arrive up to 2.7 ps earlier and the read data comes up to 1.9 ps
later. Both stay far inside the AXI budget of 638 ps.

10.4 Timing, Power and IR Drop
------------------------------

Sign-off reads +3.80 ps of setup at the NoC inputs (func, SS; release
1.2: +3.62 ps) and +7.48 ps of hold (func, FF; +7.50 ps), with
+7.64 ps in shift mode at FF as before. The port paths did not change;
the difference comes from the reference register of section 4.2 (design
review, case 77). The cluster draws 640.4 mW at the workload, as in
release 1.2, and the top's static drop is 1.20% on VDD and 0.86% on
VSS, unchanged.

11 Changes from Release 1.3
===========================

Release 1.4 builds the top's layout anew from release 1.3's RTL, with
the top's timing ECO mended (specification, section 12). The function
and every view of the core partition are unchanged. The figures below
compare the hand-off of release 1.4 (run r08) with that of release 1.3,
which was built again from a fresh clone of commit 8c07d24 for this
comparison and gave the same clock insertion report as release run
r07.

11.1 Function
-------------

Nothing changed: the rounding, the ID value 0x5CE0_0101, the
registers, packets, resets and scan chains are release 1.3's.

11.2 What Did Not Change
------------------------

* The outline (469.584 x 409.05 um) and every pin: the 611 PIN
  statements of the two abstracts are identical.
* The core partition: its LEF, Liberty models, netlist and SPEF are
  identical files.
* The constraints and the port budgets of section 4.3.

11.3 Clock Insertion Delay
--------------------------

The top's tree is a new one, built by the same steps as release 1.2's.
It reaches the clock pins of cores 4 and 5 later than the others (design
review, case 83), so the cores' mean moved later, most of all at FF.
The mean insertion delay from the ``clk`` pin, in ps, is listed below.

=======  ========  ===============  ===============  ===============
Corner   Clock     Level            Release 1.3      Release 1.4
=======  ========  ===============  ===============  ===============
SS       clk       cores            437.0            463.1
SS       clk       top              434.1            455.2
SS       clk_axi   top              438.5            457.2
TT       clk       cores            326.4            350.1
TT       clk       top              322.5            333.7
TT       clk_axi   top              325.3            333.4
FF       clk       cores            263.7            285.8
FF       clk       top              260.7            265.9
FF       clk_axi   top              262.3            264.6
=======  ========  ===============  ===============  ===============

A chip tree balanced to release 1.3 reaches the cluster's registers
about 25 ps early at SS and 19 ps early at FF, and must be balanced
again to the figures of section 4.1. The spread over all registers of
``clk`` grew from 51 to 100 ps at SS and from 34 to 95 ps at FF.

11.4 Port Timing
----------------

The port budgets are unchanged, but they count from the reference
register's arrival (section 4.2), which moved with the tree, so every
delay of the hand-off constraints changed, as listed below in ps.

==========================  =====================  ===========  ===========
Ports                       Hand-off constraint    Release 1.3  Release 1.4
==========================  =====================  ===========  ===========
noc inputs                  input delay -max       923.509      945.595
noc inputs                  input delay -min       244.653      249.149
noc outputs                 output delay -max      -1.509       -23.595
noc outputs                 output delay -min      -244.653     -249.149
s_axi inputs                input delay -max       1108.252     1127.349
s_axi inputs                input delay -min       244.186      246.122
s_axi outputs               output delay -max      204.545      187.794
s_axi outputs               output delay -min      -266.107     -268.552
irq, axi_clk_phase          output delay -max      -142.509     -164.595
irq, axi_clk_phase          output delay -min      -244.653     -249.149
scan_in, scan_out (shift)   delay -max, +/-        461.855      484.683
scan_in, scan_out (shift)   delay -min, +/-        244.928      249.481
==========================  =====================  ===========  ===========

11.5 Liberty Arcs
-----------------

The worst arc of each port group is listed below where it changed by
more than 0.5 ps, in ps, as ``scripts/liberty_arcs.py`` reads the two
releases' models at a clock transition of 20 ps, an input transition of
20 ps and a load of 10 fF.

.. table generated by scripts/liberty_arcs.py (rognac_sce_slow.lib and rognac_sce_fast.lib, release 1.3 against release 1.4)

==========================  ========  ==========  ==========  ==========  ==========
Ports                       Arc       SS, 1.3     SS, 1.4     FF, 1.3     FF, 1.4
==========================  ========  ==========  ==========  ==========  ==========
noc inputs                  setup     -219.9      -243.3      -146.5      -157.7
noc inputs                  hold      344.4       409.0       222.7       236.5
noc outputs                 c2q max   582.7       608.9       344.2       347.7
noc outputs                 c2q min   514.6       544.1       310.2       322.2
s_axi inputs                setup     77.1        100.2       -1.7        6.1
s_axi inputs                hold      331.6       337.0       212.2       207.5
s_axi outputs               c2q max   700.9       707.8       393.2       378.0
s_axi outputs               c2q min   562.6       580.7       326.6       328.5
irq, axi_clk_phase          c2q max   612.9       645.0       350.7       356.3
irq, axi_clk_phase          c2q min   581.4       610.6       337.4       341.8
scan_in                     setup     96.3        101.7       68.8        -1.2
scan_out                    c2q max   815.2       841.5       482.7       534.6
scan_out                    c2q min   574.9       583.5       344.5       338.9
other inputs                setup     -311.6      -310.4      -200.6      -192.1
clk                         tree min  376.4       404.2       239.4       234.2
clk                         tree max  452.2       513.6       287.8       335.5
==========================  ========  ==========  ==========  ==========  ==========

The NoC inputs must now hold their data 13.8 ps longer at FF (65 ps at
SS) and may arrive 11 to 23 ps later for setup, and the outputs come up
to 32 ps later at SS. The AXI inputs need their data 23 ps earlier at
SS. A chip that timed release 1.3 with its models must read the release
1.4 models again; the chip's hold at the NoC inputs at FF is the figure
most likely to need repair.

11.6 Timing, Power and IR Drop
------------------------------

Sign-off reads +4.43 ps of setup (func, SS; release 1.3: +3.80 ps at
the NoC inputs) and +5.27 ps of hold in func mode and +3.49 ps in shift
mode at FF (+7.48 and +7.64 ps), both at the NoC inputs. The cluster
draws 640.2 mW at the workload (640.4 mW), and the top's static drop is
1.22% on VDD and 0.85% on VSS (1.20% and 0.86%).
