.. ===================================================================
.. eco-01-rounding.rst  Trials of the rounding ECO on release 1.2
.. ===================================================================

==========================================
Runs e01 to e03: Rounding ECO Trials
==========================================

1 Start
=======

Every trial starts from release 1.2's routed top, rebuilt by ``make``
from the committed scripts. The rebuilt routed DEFs of both levels
equal release 1.2's (run r06) byte for byte:

.. code-block:: text

   b482d836e45da757b9797f9187a294562d3290d58a8b079ed6ff66c718769e38  rognac_sce/stages/6_final.def
   665c2a71ed0883c6a542fc53797524a110d4a91190f4a5192e11efb0038b477c  sce_core/reports/6_final.def

The GDS files differ only in their time stamps. The patched RTL
synthesizes to 35,712 cells (release 1.2: 35,475), and its 33 changed
registers are the lanes' ``result[7:0]`` and ``s_axi_rdata[0]``.

2 Run e01: Repair Without the Approved List
===========================================

The first trial (scripts not yet committed) placed each new cell at the
mean location of its connections and repaired with the whole library.
It routed clean, but the final report read -287.3 ps of setup at
``gen_lane[0].result[0]``:

.. code-block:: text

   469.1  sum_2[0]/CLK          40.6 ps slew
   660.1  sum_2[0]/QN           18.5 fF, 225 ps slew, fanout 6
   811.5  eco__45590_/Y         INVxp33_ASAP7_75t_R
   ...
  1367.4  result[0]/D           -287.3 ps slack

Repair had sized new cells down to sub-x1 drives, which the approved
list bars, and a new gate pulled by a far control register sat 47 um
from its cone. The ECO session had not read the list of barred cells.
The next trial reads it, places each new cell at the median of its
connections, and adds the router's repair round on the routed and
extracted wires.

3 Run e02: Closed, with Side Effects
====================================

With the approved list, median placement and the routed repair, the
top closed at +3.66 ps of setup (func, SS) and +7.60 ps of hold (func,
FF), and the lanes at +20.5 ps. The review of the ECO (design review,
cases 69 to 77) found its side effects: new gates tapped the source
nets of buffer trees, repair rebuilt start nets and put hold buffers on
start registers' scan inputs, and 851 other endpoints lost more than
2 ps of setup. Sign-off's frozen check failed on the 706 fillers of the
table (probe p01 below).

4 Run e03: Nearest Copies, Repair on New Nets
=============================================

Each input of a new gate now takes the copy of its net whose driver is
nearest the changed registers, and repair may change only new cells and
the nets between them. The ECO at commit 98eb325 adds 766 cells,
removes 583 and routes 1,523 nets again, with no router violation and
no antenna violation. The figures below come from ``make eco-figures``,
which reads the start and the ECO'd top the same way (full extraction,
one corner a session).

=================================================  ===========  =========
Figure                                             Release 1.2  Run e03
=================================================  ===========  =========
top setup, func, SS                                +3.62 ps     +3.66 ps
top hold, func, FF                                 +7.50 ps     +7.60 ps
lanes' result[7:0], worst setup, SS                +90.36 ps    +24.61 ps
lanes' result[7:0], worst hold, FF                 +35.42 ps    +40.79 ps
``s_axi_rdata[0]``, setup, SS                      +237.23 ps   +189.71 ps
other endpoints losing over 2 ps of setup          n/a          1,077
other endpoints losing over 10 ps of setup         n/a          64
other endpoints losing over 2 ps of hold           n/a          25
=================================================  ===========  =========

The worst loss is 65 ps at ``s_axi_rdata[21]`` on ``clk_axi``, which
keeps +318 ps: the new read data decode loads the address decode of the
other bits. The ECO'd netlist was proved equal to the patched RTL in two
steps (RTL to its netlist 8 s, that netlist to the ECO'd one 12 s).

5 Probe p01: First Sign-off of the ECO
======================================

A partial sign-off of the e02 layout (frozen, goals, placement, size,
structure, slack, electrical) gave:

.. code-block:: text

   FAIL  frozen   6 of 7 items passed
         fail listed: 706 frozen.except names that match no change: FILLER_100_6683, ...
   PASS  slack    42 of 42 items passed
   figures: cells_added 778, cells_removed 583, cells_moved 0, nets_rerouted 2405

Sign-off counts no filler as a placed cell, so the fillers left the
table, and the bounds of the ECO's targets were set from these counts.
Its shift-mode hold at FF read +6.0 ps against +7.64 ps on release 1.2.
A probe with sign-off's reference helper on both layouts found the
reason: the register clocks move by about 0.07 ps with the new wires
around them, and the port reference, the register nearest the mean
arrival, moves to one that the clock reaches 1.7 ps earlier (design
review, case 77).
