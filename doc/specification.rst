.. ===================================================================
.. specification.rst  Cluster specification, floorplan and clocking
.. ===================================================================

====================================
Rognac-SCE Cluster Specification
====================================

1 Design
========

Rognac-SCE is one cluster of a vision inference accelerator, which
carries 16 of them. The cluster runs 3x3 and 1x1 convolution, stride 1
or 2, on INT8 activations against INT8 weights that were pruned 2:4
offline. The input channels were also permuted offline, and each core
undoes the permutation on the fly with a byte crossbar. The cluster is
six identical hardened core partitions (``sce_core``) under one top
(``rognac_sce``).

The block is closed on ASAP7 at 1.41 GHz (709 ps) at the SS corner
(0.63 V, 100 C), on the yield-approved subset of the kit's cells. The
size was planned at 6 x 42,000 + 32,000 = 284,000 cells; the routed
levels place 6 x 36,815 + 56,205 = 277,095 standard cells (tap, filler
and decap cells excluded), since the core needs fewer cells than
estimated at ``DENSE_CH`` = 16 and the top more (hold buffers at the NoC
ports and scan muxes). There are 6 x 11 = 66 SRAM macros. The ports, packets and registers are specified in the
Rognac-SCE Interface Specification.

2 Hierarchy
===========

Two levels are hardened. The units of each level are listed below.

=====  ==================  ======================================================================
Level  Module              Function
=====  ==================  ======================================================================
core   sce_core_wr         6-entry write queue, dispatch of the head entry, credit return
core   sce_linebuf         eight 256x64 banks, write and read arbitration, 512-bit staged read
core   sce_permtab         two 64-entry permutation tables, one-hot select of 16 entries
core   sce_xbar            64-to-16 byte crossbar
core   sce_wbank           two 256x128 weight banks and one 256x64 metadata bank
core   sce_mac_col         metadata muxes, eight multipliers, adder tree, INT32 accumulator (x4)
core   sce_seq             job sequencer: rows, groups, pixels, taps, cycles
core   sce_core_res        credit-based result port
top    sce_noc_rx          NoC input register, 8-entry input queue, credit return
top    sce_distrib         packet decode, core-mask broadcast, per-core credits and registers
top    sce_collect         result buffers, round robin, four requantization lanes, packers
top    sce_noc_tx          4-flit out-flit queue, output register, out-credit counter
top    sce_axil_regs       AXI4-Lite slave, registers, 64-entry scale table, interrupt
both   wrappers            sce_sram_256x64, sce_sram_256x128, sce_clock_gate, sce_sync,
                           sce_reset_sync, sce_clock_div2
=====  ==================  ======================================================================

The sizing parameter ``DENSE_CH`` (dense channels per MAC column per
cycle) is a constant of ``sce_pkg``: planned 16, accepted 8, 16 or 32.
At 16 each column takes 8 nonzeros per cycle, a core retires 32 nonzero
MACs per cycle, and the weight read is 4 x 8 x 8 = 256 bits per cycle
with 4 x 8 x 2 = 64 bits of metadata. At 8 the banks become 256x64 and
256x32, and at 32 they become 256x256 and 256x128, so every setting
keeps 11 macros per core.

``DENSE_CH`` is set to 16. Trial synthesis of the core at each accepted
value gave the cell counts below (core run 00). The placed count at 16
includes scan, the clock tree and repair, and those at 8 and 32 are
scaled by the same growth of 27%.

========  ==================  ================  ======================
DENSE_CH  Synthesized cells   Placed cells      Nonzero MACs per cycle
========  ==================  ================  ======================
8         18,830              about 23,800      16
16        29,088              36,815            32
32        49,071 (estimate)   about 62,100      64
========  ==================  ================  ======================

16 is the value nearest to the estimated 42,000 cells per core, and the
only one that gives the required 32 nonzero MACs per cycle. The RTL is
written for 16 only at the weight banks (the SRAM wrappers and the
WEIGHT and META flit layouts of the Interface Specification, section
4.3) and at the write queue's group limit, which is 6 bits wide and
cannot hold the 1x1 limit of 64 groups at 32.

3 Core Data Flow
================

3.1 Operation
-------------

Bank b of the line buffer holds channels 8b to 8b+7 of four rows of a
64-pixel strip, at bank address {slot, pixel}. One read of all eight
banks (the staged read) gives the 64 channels of one pixel, and serves
the four cycles of one tap. In cycle g the permutation table gives 16
source indices (entries 16g to 16g+15), and the crossbar selects those
16 bytes. Each MAC column picks 8 of the 16 bytes with its 2-bit
metadata, one in each pair of nonzeros per group of four, multiplies
them by its 8 weights and accumulates. A 3x3 output pixel over 64 input
channels and four output channels therefore takes 9 x 4 = 36 cycles,
and a 1x1 pixel takes 4.

Rows stream into the four slots in order. A slot has a fill count, and
the sequencer reads a row only once it is complete. The pixels of a row
in its last use are released as the computation passes them, so the
next row fills behind the computation, which a stride-2 job needs
because it consumes two new rows per output row. The weight and
metadata banks are split into two halves of 128 words, so the next pass
loads while the current one runs. Job descriptors travel on the NoC
behind the job's weights and table, so a job can never start on stale
data.

3.2 Pipeline
------------

Every stage below is one cycle of 709 ps.

=====  ====================================================  =========================================================
Stage  Registers at its end                                  Logic in the stage
=====  ====================================================  =========================================================
R0     bank address and enables (at the SRAM pins)           address generation, read and write arbitration
R1     staged read, 512 bits                                 SRAM read (218 ps clock-to-output)
R2     crossbar output 16 bytes, weights 256, metadata 64    AND-OR select from one-hot indices, weight SRAM read
R3     multiplier operands, 4 x 8 pairs                      metadata 4-to-1 byte muxes
R4     products as carry-save pairs                          radix-4 Booth partial products and their compression
R5     column sums as carry-save pairs, 4 x 2 x 19 bits      sixteen rows reduced to two by 3:2 compressors
R6     accumulators, 4 x INT32                               one 3:2 row and a 32-bit prefix adder, one-cycle loop
=====  ====================================================  =========================================================

No stage before R6 holds a carry-propagate adder. The column sum width is
16 + log2(``DENSE_CH``/2), which is 19 bits at 16 and 20 at 32, so eight
products of -128 x -128 (2^14 each) sum without overflow. The kit's half
adder exists only below x1 and is not approved, and its full adder FAx1
costs about 106 ps a level at SS in LVT. The compressor rows are
therefore written as XOR2 and majority functions, which map to XOR2x1
and MAJx2 at about 80 ps a level.

4 Top Data Flow
===============

A data flit is sampled at the north pins and written into a core's line
buffer six edges later when no bank conflict holds it. The edges and
the places of their registers are given below.

====  =========================================  ===============================
Edge  Register                                   Place
====  =========================================  ===============================
1     NoC input register                         band, under the north pins
2     input queue head and packet decode         band, centre
3     per-core output register (distributor)     band, above the core's column
4     core write queue head                      core, at its north pins
5     bank write staging                         core, at the bank pins
6     SRAM write                                 bank
====  =========================================  ===============================

The input queue holds 8 flits, which is the router's credit pool. Each
core's write queue holds 6 entries, two more than its four-cycle credit
loop, so one core can take one flit per cycle. Results leave a core
through a credit port into a two-entry buffer in the collector, which
serves the cores round robin, requantizes in four lanes over three
stages and packs four INT8 results of one core, row and group per flit.

5 Clocks, Resets and Modes
==========================

5.1 Clocks
----------

``clk`` enters at the centre of the north edge and clocks the cores,
the NoC port, the distributor and the collector. ``clk_axi`` is ``clk``
passed by a clock gate on every other cycle, with a toggle register as
the enable. It is defined at the gate's output as a generated clock with
edges 1, 2 and 5 of ``clk``, so both clocks share one root and one tree,
and every path between them is a timed synchronous path. The toggle
register also drives ``axi_clk_phase``. An event passed from ``clk`` to
``clk_axi`` stays set until the AXI side acknowledges it, and a strobe
passed the other way is qualified with the phase so that it acts in one
``clk`` cycle, the one right after the ``clk_axi`` edge that set it. In
``shift`` the gate is held open by ``test_mode`` and no ``clk_axi`` is
defined.

The trees are built as in release 1.2. The core's tree is that of
release 1.1: six levels of LVT BUFx12 and BUFx8 over 20 um leaves, 223 ps at SS
and 134 ps at FF from its clock pin to the mean register (229.5 and
137.2 ps with the port driver of the core's constraints, as the run
records give the core's own insertion).

The top's tree is built by the tree builder from the same two buffers,
LVT BUFx12 and BUFx8, so that the band's tree and the cores' trees scale
alike between the corners. In release 1.1 the tree builder chose RVT
buffers for the band, whose tree scaled by 1.82 from FF to SS against
the core's 1.66, and the cores' registers lay 12 ps after the band's at
FF while the two were balanced at SS. The tree reaches the core clock
pins after 225 to 278 ps at SS (late arrival), cores 4 and 5 the latest
(design review, case 83), and clocks the band with the cores' registers
through the core's timing view.

On the routed top, the ECO balances band and cores at SS by flavour
swaps, which keep footprint and routing:

* While the band's registers lie later than the cores' mean by more
  than 2 ps, whole levels of the band's own buffers take one flavour
  faster, from the root down; a level that would take the band more
  than 2 ps under the cores' mean is set back. In run k07 this took
  levels 3 to 7 of the band's tree, 27 buffers, to SLVT.
* Each buffer that clocks cores alone then takes one flavour faster
  where all its cores lie more than 2 ps after the band, or one flavour
  slower where all lie more than 2 ps before it, nearest the cores
  first, and is set back where a core would pass the band by more than
  2 ps.

A core's registers count as its clock pin's arrival, midway between
early and late, plus the core's mean register latency, which the core's
view step writes beside each timing view (``sce_core_CORNER.latency``,
222.9 ps at SS and 134.2 ps at FF). The view's clock tree paths give
only the earliest and latest register, and their midpoint (237.8 ps at
SS, 141.6 ps at FF) lies 14.9 and 7.4 ps above that mean. The mean is
taken with an ideal edge at the core's clock pin, while the top gives
the pin 13 to 22 ps of slew at SS, so the balance counts each core 3 to
6 ps earlier at SS (2 to 3 ps at FF) than flat timing does; the balance
judges SS only, and stops where a branch has no flavour left. Both
leave cores outside its 2 ps tolerance (design review, cases 55 and
56).

The flow's hold margin at the top is 12 ps. Release 1.1 used 25 ps,
set for the paths across the core boundary, and 5,381 of its 6,854 hold
buffers after the tree padded scan inputs between band registers; flat
timing across the boundary reads within 1 ps of the flow's final hold
there (clock run k00).

The figures of release 1.2 are listed below, in ps, with release 1.1's,
from the routed layouts (clock runs k00 and k07; the release run's are
in its record). Insertion is the mean register arrival, midway between
its early and late value, from the ``clk`` pin at the top and from the
core's clock pin in the core. The port budgets' reference register gets
no reconvergence credit, so a NoC input pays 5% derate on the reference
and 5% on its own register, 10% of the insertion in all, at setup as at
hold.

==================================================  =========  =========  =========  =========
Figure                                              1.1 SS     1.1 FF     1.2 SS     1.2 FF
==================================================  =========  =========  =========  =========
Core's own insertion, mean register (same core)     223        134        223        134
Core clock pins, late arrival                       227-244    121-147    215-226    129-144
Cores' registers, flat                              449        263        437        264
Band's registers                                    456        251        434        261
Cores' mean less the band's                         -7         +12        +3         +3
Derate on a NoC input (10% of the insertion)        46         25         43         26
==================================================  =========  =========  =========  =========

The cores' means per core, less the band's, are listed below in ps
(run k07, flat).

=======  ======  ======  ======  ======  ======  ======
Corner   Core 0  Core 1  Core 2  Core 3  Core 4  Core 5
=======  ======  ======  ======  ======  ======  ======
SS       +4.2    +0.8    +4.1    +4.9    -3.7    +7.4
FF       +1.9    -2.8    +3.7    +4.6    -2.2    +12.9
=======  ======  ======  ======  ======  ======  ======

After the tree, the LVT band stood at 454.1 ps at SS and 266.6 ps at
FF, 2 ps earlier and 16 ps later than release 1.1's band. The ECO's
faster levels (LVT to SLVT) then moved it 20.1 ps at SS but only 5.9 ps
at FF, so most of the band's 22 ps at SS comes from those swaps, and the
band's tree is no longer of one flavour: 30 of the top's clock buffers
end SLVT and one RVT.

The NoC inputs' setup and hold share one window. At SS, the period less
the budget (461 ps), the setup uncertainty (21 ps) and the derate
(43 ps) leaves 184 ps for the path and the register's setup time; at
FF, hold needs the uncertainty (8 ps), the derate (26 ps) and the hold
time. Hold repair moves margin from setup to hold within it.

=========================================  ======================  ======================
NoC inputs, run k07                        Setup, SS               Hold, FF
=========================================  ======================  ======================
worst slack                                +3.6 ps                 +7.5 ps
worst input                                ``noc_in_flit[162]``    ``noc_in_flit[123]``
hold buffers that the ECO added            none                    55 at 36 inputs
=========================================  ======================  ======================

Measured margins of the release are given in its run record and the
README.

The plan below was drawn up first to shorten the insertion delay, was
reviewed (design review, cases 44 to 54) and was tried in runs k01 to
k06. It was not adopted: the layouts built by it shortened the
insertion by up to 100 ps at SS, but none closed the top's timing, so
release 1.2 keeps the core's tree and changes only the top's buffers
and balance, as described above.

In the plan, both levels build their trees from the SLVT buffers BUFx8
to BUFx24, so that the band's tree and the cores' trees scale alike
between SS and FF. The clock gates stay LVT, since SLVT clock gates are not approved
(section 6), and the trunk's end buffers start LVT (below). In release
1.1 the core's LVT tree scaled by 1.66 from FF to SS and the band's RVT
tree by 1.82, which left the cores 12 to 13 ps later than the band at
FF with the two balanced at SS.

The core's tree starts at its clock pin with a BUFx24 root, drives
leaves of 20 um over the registers, and runs on M5 and M6. Each SRAM
gets a buffer of its own beside the nearest leaf buffer of the deepest
level, fed from the same net, so that it is clocked with the registers
around it and not ahead of them.

The top's tree has two parts. The cores' clock pins hang on a trunk
that is built ahead of the tree: a BUFx24 beside the ``clk`` pin, a
BUFx24 in the band above each side column and a BUFx8 above the centre
column, and an end buffer at each core pin, a BUFx8 in the band for the
upper row and a BUFx16f in the row channel for the lower row. The
trunk's cells are fixed on the nearest rows before the rest is
legalized. The lower row's clock crosses the upper core on M7, 186 um
with no rows under it, so the trunk's nets take a rule of five times
the width and 0.08 um spacing, which cuts their resistance to a fifth.
The band's tree is built by the tree builder from the ``clk`` port
beside the trunk, so the two share no buffer, and it is balanced to the
cores' registers. After the tree and again on the routed top, every
trunk buffer takes the R, L or SL flavour that brings its cores nearest
the band's mean arrival at both corners, and whole levels of the band's
tree can move one flavour either way.

The ports stay where release 1.1 placed them (section 7.2), so that the
pinout that chip integration holds does not move with the netlist.

The planned figures are listed below, in ps, with release 1.1 for
comparison. Insertion is the mean register arrival, midway between its
early and late value, from the ``clk`` pin at the top and from the
core's clock pin in the core. The port budgets' reference register gets
no reconvergence credit, so a NoC input pays 5% derate on the reference
and 5% on its own register, 10% of the insertion in all, at setup as at
hold. At the outputs the launch register and the reference are derated
alike, so a shorter tree gains nothing there.

==================================================  =========  =========  =========  =========
Figure                                              1.1 SS     1.1 FF     Plan SS    Plan FF
==================================================  =========  =========  =========  =========
Core's own insertion                                230        137        190        115
Trunk to the core clock pins                        220        125        150        90
Cores' registers, flat                              449        263        340        205
Band's registers                                    456        251        340        205
Cores' mean less the band's                         -7         +12        within 5   within 5
Derate on a NoC input (10% of the insertion)        46         25         34         21
Band to core, derate on the uncommon part (10%)     45         25         34         21
==================================================  =========  =========  =========  =========

At the NoC inputs, whose minimum input delay is 0 against the port
budget's reference register, the shorter insertion lowers the hold
requirement at FF by about 4 ps, so about 7 ps less of hold buffering
is needed at SS on each input, and the setup derate falls by about
12 ps. Together this is expected to give the NoC input registers about
19 ps more setup margin than release 1.1's +0.45 ps, as long as they
stay near the reference register's arrival. The SLVT clock buffers add
about 400 cells per core and 500 at the top, near 1% of each level's
cells, against the 35% limit. The figures measured on the routed
layout, the clock power among them, are given in the run records and
the README.


5.2 Resets
----------

``rst_n`` passes a two-stage synchronizer and is then used
synchronously, with one more register to each core. ``axi_rst_n``
reaches the AXI registers only through four register stages on
``clk``, and the last stage drives their asynchronous reset, a recovery
and removal path timed from ``clk``. Both edges of the pin pass the same
stages, so the AXI registers stay in reset for as many ``clk`` edges as
the pin is sampled low. The second stage sets a write block that gates
the write accept, and with it every register write, W1C clear and scale
table clock gate. The block is released with the reset, so no write is
under way while the registers clear, and ``irq``, which samples
IRQ_ENABLE on ``clk``, sees a synchronous clear.

Both resets have a minimum length of 8 ``clk`` cycles. ``rst_n`` needs
two synchronizer stages, the core register and one active edge in the
cores (4 cycles). ``axi_rst_n`` must cover one full ``clk_axi`` cycle of
the AXI master's own reset after the stages, which takes up to 7 cycles
as listed below.

=================================================  ==========
Part                                               clk cycles
=================================================  ==========
pin falling to the first edge that samples it      1
stages up to the clear of the AXI registers        3
phase of the divider to the next ``clk_axi`` edge  1
one full ``clk_axi`` cycle                         2
total                                              7
=================================================  ==========

The collector's pipeline is empty after four edges of its reset, even
where a valid bit has no reset of its own. At the first edge, the
out-flit queue, the result buffers and the pick and stage 0 valid bits
clear. From then on the queue is not full, so the pipeline advances in
every cycle and stage 0 shifts zeros into the three side-buffer valid
bits, which are empty after the fourth edge. A stale side-buffer valid
bit has no effect outside the collector in the meantime. The out-flit
queue takes no packet while it is in reset, and the packer slots and
queue entries that such a bit writes are written again before they are
read, because each core's slot count restarts at zero and the slots of
a flit are filled in order. An ``rst_n`` of the minimum length gives the
collector eight reset edges (F+2 to F+9, with F as defined in the
Rognac-SCE Interface Specification, section 2.3), so the reset of the
side-buffer valid bits changes no output for any legal reset. A
mutation that removes it cannot be detected by a legal test, which is
why sign-off's mutant of that reset survives.

The effect of each reset alone and its timing at the ports are given
in the Rognac-SCE Interface Specification, sections 2.2 and 2.3.

5.3 Modes
---------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1, every clock gate is open through its test-enable
pin, ``clk`` runs at 100 MHz, and the asynchronous reset is held off by
``test_mode``. Scan is full scan with clock gating: eight chains per
core and four at the top, 52 in all. ASAP7 has no scan flop with an
asynchronous reset, so the AXI domain's resettable registers get a scan
mux in front of an asynchronous-reset flop, and every other register is
a plain or synchronously reset scan flop.

6 Approved Cells
================

The foundry's yield qualification approves only part of the kit. The
list is derived from the installed kit at build time, by removal only,
in every Vt (R, L, SL and SRAM). It removes every cell below x1 (names
with ``xp``), every AOI or OAI cell with a three-input term, and every
SLVT flop, latch and clock gate. Tap, filler and decap cells stay.
Because HB1xp67 to HB4xp67 are removed, hold repair uses BUFx2 and
larger. SLVT cells may make up at most 35% of the standard cells of each
level.

7 Floorplan
===========

7.1 Core
--------

The core is sized at 56% utilization, counted as standard cells, taps
and macros over the core area. The first estimate was 42,000 cells at
about 0.157 um2 each with scan, tree and repair (6,600 um2), plus
9,129 um2 of macros, which gives 28,100 um2, or about 158 x 178 um. The
figure per cell is replaced by the measured one after synthesis (section
7.3).

The fakeram macros have all their pins on one vertical edge on M4 and
block M1 to M4, so they stand in columns with their pins toward the
logic, and M5 and M6 cross them. Each column is 168 um of abutted
macros. The columns are listed below.

======  ===============  =====================================  ========================================
Column  Position         Macros (pins facing)                   Logic beside it
======  ===============  =====================================  ========================================
A       west edge        line buffer banks 0 to 3 (east)        L1: staging, crossbar, permutation table
B       after L1         line buffer banks 4 to 7 (west)        L1
C       back to back     weight banks 0 and 1 (east)            L2: metadata muxes, MAC columns,
        with B                                                  sequencer, result port
D       east edge        metadata bank (west)                   L2
======  ===============  =====================================  ========================================

The activation path thus sits between the eight line buffer banks, and
the 128-bit crossbar output crosses columns B and C on M6 into the MAC
array, which faces the weight and metadata banks. The write and result
ports are on the north edge on M5, the scan ports on the south edge,
and the clock pin is at the centre of the north edge. The core's grid
runs on M1 to M6 with its supply pins on M6 and no ring.

7.2 Top
-------

The top outline is landscape, about 502 x 406 um. The cores stand in
two rows of three, all in R0, with plain 12 um channels between them and
a band about 36 um high along the north edge for the top logic. The band
carries all horizontal top wiring except the lower row's, because M6
cannot cross the cores and M8 carries power. The buses of the lower row
run straight down on M7 over the upper core of the same column to the
lower core's north pins in the middle channel. The channels hold
routing, power, repeaters and clock buffers only, and their rows get
taps placed by script. A BUFx24 driving 175 um of M7 gives about 75 ps
of slew at TT against the 60 ps limit, so each lower core's clock gets a
buffer in the middle channel.

The NoC pins and the clock are on the north edge, the scan pins on the
south edge, and AXI, ``axi_rst_n``, ``irq`` and ``axi_clk_phase`` on the
band's part of the west edge. Every port but ``clk`` is placed at the
location that release 1.1 gave it, from flow/rognac_sce/pin_placement.tcl,
so that a changed netlist does not move the pinout. The top routes
signals up to M7 and
crosses the cores on M7 only. Its grid has one VDD and one VSS strap
every 10.8 um on M7 (0.544 um, under the M9 straps), M8 and M9 (1.6 um)
across the whole die, with V6 from the M7 straps onto the cores' M6
pins, and its supply pins on M9.

7.3 Measured Sizes
------------------

The sizes measured on the layouts are recorded in the run records
(runs/) and the README, together with the run that produced them.

8 Timing Budget
===============

Setup is timed at SS with maximum RC, hold at FF with minimum RC, with
5% OCV on cells and nets, 21 ps setup and 8 ps hold uncertainty. A
register-to-register stage has 709 - 21 = 688 ps before OCV. Placement
is judged at 5% of the period, so a placed stage must show at least
-35 ps with scan flops, clock gates, derates and uncertainty in. The
budgets inside the block are given below.

===================================  ==========================================================
Path                                 Budget inside the block
===================================  ==========================================================
NoC input to its register            709 - 461 - 21 = 227 ps, less setup and the input buffer
NoC register to output               227 ps, less clock-to-output and the output buffer
AXI4-Lite, both ways                 1,418 - 638 - 21 = 759 ps
Interrupt and phase outputs          709 - 320 - 21 = 368 ps
SRAM read into the staged register   218 ps x 1.10 = 240 ps, leaving about 400 ps of wire and setup
===================================  ==========================================================

The NoC registers therefore sit within about 30 um of their pins, and
the band's tree keeps them within 30 ps of their mean arrival. SRAM hold
needs about 55 ps at FF, which is met with delay buffers at the macro
pins. The core's port budgets follow from the top's stage plan: each
write-port input comes from a band register through one M7 wire of up
to 210 um, and each result output goes to a band register over the same
distance.

9 Power and IR Drop
===================

For IR analysis each 256x64 macro draws 3 mW and each 256x128 macro
5 mW, added to the fakeram Liberty's own placeholder energy (about
3.9 mW per macro at 1.41 GHz), so the reported drop is conservative. The
3% static drop limit is shared as 1.5% within the core and 1.5% within
the top, since the drops of the two levels add.

The top draws about 640 mW at the workload, 3.3 W/mm2 over the die,
from bumps every 50 um per rail. Each bump pad (16 um) lands on the M9
straps of its net that it covers. The M9 straps alone are too thin to
spread that current (0.4 ohm a square), so M8 crosses the cores as a
mesh and every M7 strap lands on each core M6 pin that it crosses, six
V6 cuts at each crossing. Sign-off reads a drop of 1.22% (VDD) and
0.85% (VSS) at the top of release 1.4 (run r08), with each core drawing
its own 102.3 mW, and 0.85% inside the core.

10 Verification and Sign-off
============================

The self-checking testbench of ``rognac_sce`` is written from the
interface specification, against a reference model. Its workload run
keeps all six cores busy on one 3x3 stride-1 job of at least four
output rows with broadcast input, and measures the nonzero MACs retired
per core per cycle from each core's first result to its last. The goal
is 95% of 2 x ``DENSE_CH``, which is 30.4 at 16.

Each level is signed off by the sign-off command with its own
configuration in signoff/, the core first and then the top with six
core macros and their LEF, GDS and Liberty. The project's own scripts
measure what the command does not: the approved cell list and that
every instance is on it, the SLVT share of each level, core utilization
and channel widths, pin sides and macro orientation, a scan shift
simulation through all 52 chains, a four-state reset check, the
flit-to-line-buffer latency and flat timing across the hierarchy.

11 Release 1.3: Rounding ECO
============================

11.1 Change
-----------

Release 1.3 changes the INT8 rounding of the output collector: a tie
rounds away from zero (interface specification, section 6.3), so that
the cluster agrees with the product's software reference, and the ID
register reads 0x5CE0_0101. Positive ties, every value that is not a
tie, shift 0, shifts of 48 or more, INT32 mode, the scale table and its
timing, CONFIG and every other behaviour stay as in release 1.2.

In release 1.3 (commit 8c07d24), release 1.2 (commit 460c2c9) is the
frozen design. Its RTL, testbench, model, constraints and scripts stay
as released, and make rebuilds its databases from them. The change is
kept as patches in eco/ (RTL, reference model, testbench), which make
applies to a copy under the build folder, and is made as an ECO on
release 1.2's routed top. The core partition is not touched, and the
top keeps the core's release 1.2 views. Since release 1.4, rtl/, tb/
and model/ hold the change, and the top is built from them (section
12); the ECO's scripts, patches and configuration run at commit 8c07d24
only.

11.2 Lane Stage 3
-----------------

Only stage 3 of each of the four requantization lanes changes. Stage 3
shifts the 49-bit sum right by the shift in a coarse step of whole
bytes and a fine step of 0 to 7 bits. The window keeps the eight result
bits over the round bit, bit ``shift-1`` of the sum. Release 1.2 adds
the round bit to the truncated value.

Release 1.3 adds a sticky bit, the OR of all sum bits below the round
bit. It is formed from the whole bytes below the coarse step and from
the low bits of the coarse-shifted byte below the fine step, so it
reuses the shifter's own selects and adds no register. The increment
becomes ``round & (~negative | sticky)``: a negative tie keeps the
truncated value, which is the tie rounded away from zero. Saturation is
unchanged, because the new rule only drops increments and the truncated
value of a window that is not saturated lies within INT8.

The ID constant changes bit 0 of the AXI read data for address 0x000.
The registers whose next state changes are therefore the 32 INT8 result
bits (``result[7:0]`` of each lane) and bit 0 of ``s_axi_rdata``. No
register is added, removed or renamed.

11.3 Patch
----------

The patched RTL is synthesized with the script and settings of the top.
The fan-in cones of the 33 changed registers are compared, cell by cell
from the registers and ports back, with the routed top's netlist. A
cell whose function and inputs match a routed cell, through buffers,
inverters and swapped like pins, is taken as that cell, and only the
rest of each cone is added. Each input of a new cell takes the copy of
its net (the source net, or a buffered or inverted copy) whose driver
lies nearest the changed registers that the cell serves. Hold buffer
chains are never tapped. The old cells that are left without a load are
removed. The register with an asynchronous reset (``s_axi_rdata[0]``)
takes its data through its scan multiplexer, whose functional input is
the endpoint, and the sweep stops with an error if it reaches a cell
that scan insertion added.

Synthesis rebuilds stage 3 of each lane from its registers, so the
unmatched part is far larger than the sticky logic itself. On release
1.2's routed top the patch adds 766 cells (135 to 186 a lane, the rest
in the read data decode) and removes 583 old ones, the old cones' gates
with their repair and hold buffers. The new cells are placed next to
the cells that they connect to, with every start cell locked, and the
fillers that they cover are removed. Timing repair, on the placement
and again on the routed and extracted wires, may change only the new
cells and the nets between them. Start nets keep their trees, so no
start register's scan input gets a buffer.

11.4 Timing
-----------

On release 1.2, sign-off reads +90.4 ps of setup at SS and +35.4 ps of
hold at FF at the lanes' result registers. The rebuilt stage 3 is
longer than the old one, and its cells sit in the free sites around
the lanes. The ECO's own final report (run e03, runs/eco-03-nearest.rst)
gives the figures below, with every endpoint read the same way before
and after the ECO.

===============================================  ===========  ==========
Endpoints                                        Release 1.2  ECO
===============================================  ===========  ==========
lanes' result[7:0], worst setup at SS            +90.4 ps     +24.6 ps
lanes' result[7:0], worst hold at FF             +35.4 ps     +40.8 ps
``s_axi_rdata[0]``, setup at SS (``clk_axi``)    +237.2 ps    +189.7 ps
top, worst setup at SS                           +3.6 ps      +3.7 ps
top, worst hold at FF                            +7.5 ps      +7.6 ps
===============================================  ===========  ==========

The new cells load start nets that also feed unchanged logic. Of the
other endpoints, 1,077 lose more than 2 ps of setup and 64 more than
10 ps, the worst 65 ps at ``s_axi_rdata[21]`` on ``clk_axi``, which
keeps +318 ps. Hold loses more than 2 ps at 25 endpoints and more than
10 ps at none. No endpoint comes near the top's worst.

11.5 Frozen Items and Targets
-----------------------------

The ECO keeps the following items of release 1.2's routed top, as its
sign-off configuration checks against the start database.

============  ==================================================================
Item          Kept
============  ==================================================================
ports         every port, its direction and width
pins          every pin shape
pin_order     the order of the pins on each edge
outline       die and core
placement     every start cell in place, but the removed cells listed with reasons
clock_tree    every clock cell, its place and its sinks
============  ==================================================================

The core's views, the power grid and the pin placement script are those
of release 1.2. The ECO's own targets are listed below, from the trial
with margin.

=============  ======  =========================================================
Figure         Bound   Reason
=============  ======  =========================================================
cells_added    1,000   the unmatched cone cells and repair buffers
cells_removed  800     the old cones' gates and buffers left without a load
cells_moved    0       only new cells are placed
nets_rerouted  3,000   nets of new and removed cells, and neighbours that the
                       router moves to make room
=============  ======  =========================================================

Fillers are not counted as placed cells. Those under new cells are
removed, and every other filler stays under its name and in its place.

Beside these bounds the ECO aims, against release 1.2, at top and flat
setup and hold no lower than +3.6 and +7.5 ps, and at an SLVT share, IR
drop and power within 1%. The NoC pin order (design review case 67) and
spare cells (case 68) wait for the next base-layer release, because this
ECO freezes pins and placement.

12 Release 1.4: Top Layout
==========================

12.1 Scope
----------

Release 1.4 builds the top anew from release 1.3's RTL, testbench and
reference model, with the hold pass of the top's timing ECO mended
(design review, case 80). The function and the ID value (0x5CE0_0101)
are release 1.3's. The outline, the pins and their order, the floorplan,
the constraints and the power grid are unchanged, and the core partition
keeps its layout and views. The NoC pin order and spare cells (design
review, cases 67 and 68) are not part of this release.

12.2 Timing ECO on the Routed Top
---------------------------------

The ECO works on the routed and extracted top with both corners loaded
and the port budget references of each corner's own session. It swaps
flavours where it can, since a swap keeps footprint and wires, and
places and routes only the cells that it adds. Its steps are:

1. The clock balance of section 5.1.
2. Setup at SS: cells on late paths take SLVT, kept where every hold
   path through the cell keeps 6 ps.
3. Hold at FF: cells on early paths take the next slower flavour (SLVT
   to LVT, LVT to RVT), kept where every setup path through the cell
   keeps 6 ps.
4. Slew at SS: drivers of slow transitions take SLVT, then a larger
   buffer.
5. Core outputs: where a path that misses setup leaves a core output on
   a net of more than 20 fF, or reaches an output port through a chain
   of repair buffers, the chain is removed and a BUFx6f beside the
   core's pin drives the net.
6. Delay buffers: an endpoint still short of 6 ps of hold gets a BUFx2
   ahead of its register. Where the buffer takes setup under 6 ps, the
   path's other cells take one flavour faster each, from the port on,
   as long as hold keeps 3 ps. A buffer that leaves setup under 3 ps is
   removed again.

The NoC inputs' setup and hold share one window (section 5.1), 10 to
15 ps wide on the layout of release 1.4, while a delay buffer is a step
of about 23 ps at SS for 12 ps at FF. The flavour swaps of step 6 are
the finer steps within that window.
