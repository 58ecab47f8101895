.. ===================================================================
.. interface.rst  Ports, packets and registers of the cluster
.. ===================================================================

======================================
Rognac-SCE Interface Specification
======================================

1 Overview
==========

Rognac-SCE is one sparse convolution cluster. It receives 256-bit flits
from the NoC, writes them into the line buffers, weight banks and
permutation tables of six cores, runs 3x3 or 1x1 convolution jobs, and
returns the results as 128-bit flits, either requantized to INT8 or as
INT32 partial sums. Configuration, the per-channel scale table, status
and the interrupt use AXI4-Lite.

The figures below hold for the planned sizing ``DENSE_CH`` = 16 (dense
channels per MAC column per cycle). All multi-bit fields are little
endian: bit 0 of a field is its least significant bit, and byte ``j`` of
a flit is ``flit[8j+7:8j]``.

2 Clocks and Resets
===================

2.1 Clocks
----------

The following clocks are used.

=========  ================================  ==========  ===========================================
Clock      Source                            Period      Function
=========  ================================  ==========  ===========================================
clk        port ``clk``                      709 ps      cores, NoC port, distributor, collector
clk_axi    ``clk`` gated every other cycle   1,418 ps    AXI4-Lite slave and register file
=========  ================================  ==========  ===========================================

``clk_axi`` is ``clk`` passed by a clock gate on every other cycle, so
both clocks come from one root. Its phase is given at the port
``axi_clk_phase``, which is high in every ``clk`` cycle that ends with a
rising edge of ``clk_axi``. An AXI master can therefore run on ``clk``
and sample or change its signals only at the end of cycles in which
``axi_clk_phase`` is high. The divider is cleared by ``rst_n`` only, so
a reset of ``rst_n`` stops ``clk_axi`` and holds ``axi_clk_phase`` low
with the timing given in section 2.3. In scan shift mode the gate is
held open and ``clk`` reaches the AXI registers directly.

2.2 Resets
----------

Each clock domain has its own reset. Both are active low and are
sampled on ``clk``, which must run while either is asserted.

===========  ========  ==========================================  ==============
Reset        Domain    Handling inside the block                   Minimum length
===========  ========  ==========================================  ==============
rst_n        clk       two-stage synchronizer, then synchronous;   8 clk cycles
                       one more register stage to each core
axi_rst_n    clk_axi   synchronized to clk by two stages, blocks   8 clk cycles
                       writes whose handshake is after the second
                       clk edge that samples it low, clears the
                       AXI registers at the fourth
===========  ========  ==========================================  ==============

A reset of ``rst_n`` alone has the following effect:

* Every running job is aborted, and the write queues, result buffers,
  credits, packers, out-flit queue, job counters, error flags and
  interrupt status are cleared.
* ``clk_axi`` and ``axi_clk_phase`` stop, so the AXI master stops with
  them. The AXI registers, the scale table and the interrupt enable keep
  their values.
* The reset-seen flag (STATUS bit 8) reads 1 for a read whose handshake
  is at E0+5 or later (section 2.3). A read whose ``s_axi_arready`` was
  already high when ``clk_axi`` stopped has its handshake at E0+3. It
  returns the reset-seen flag from before the reset, and the
  ``clk``-domain fields as ``rst_n`` has cleared them.
* The line buffer, weight banks, metadata bank and permutation tables
  keep their contents, but the line buffer fill state is cleared, so rows
  must be sent again.

A reset of ``axi_rst_n`` alone resets the AXI slave, IRQ_ENABLE and the
reset-seen flag. The scale table keeps its values. ``clk_axi`` keeps
running, and jobs and NoC traffic go on. The interrupt output is gated
by IRQ_ENABLE, so ``irq`` falls while ``axi_rst_n`` is asserted.

``axi_rst_n`` reaches the AXI registers only through four register
stages on ``clk``, and the last stage drives their asynchronous reset.
Both edges of the pin pass the same stages. The second stage sets a
write block, which is released together with the reset, so no write
can be under way while the AXI registers clear. Let S be the first
rising edge of ``clk`` at which ``axi_rst_n`` is sampled low. In phase A
S is a ``clk_axi`` edge, and in phase B S+1 is. The reset acts at the
following edges in both phases.

============================================  =====
Event                                         Edge
============================================  =====
write block set                               S+1
last write handshake that takes effect        S+1
AXI registers and handshake outputs cleared   S+3
``irq`` falls                                 S+4
============================================  =====

A write takes effect only at a ``clk_axi`` edge at which
``s_axi_awvalid``, ``s_axi_wvalid`` and ``s_axi_awready`` are all high,
which is its handshake. A write whose handshake is at S+1 or earlier
takes full effect, so a scale entry holds either its old or its new
value in the bytes its strobes select, and no other entry changes. A
write whose handshake is after S+1 is dropped. It writes no register or
scale entry, clears no W1C flag and gets no response.

The handshake outputs work as in operation until they are cleared at
S+3. The ready outputs can still rise at the ``clk_axi`` edges before
S+3, which are S and S+2 in phase A and S+1 in phase B. A handshake at
S+2 in phase A or at S+3 in phase B is therefore still completed on the
wire. No handshake after S+1 gets a response, because ``s_axi_bvalid``
rises at S+1 at the latest and an ``s_axi_rvalid`` raised after S+1 is
cleared before the next ``clk_axi`` edge. A response whose handshake is
not complete at S+3 is lost. The handshake outputs stay low after S+3
until the slave starts again (section 2.3).

2.3 Reset Timing
----------------

Let F be the first rising edge of ``clk`` at which ``rst_n`` is sampled
low. The synchronizer output falls after F+1, the top's registers are
reset at F+2 and the cores at F+3. The outputs then behave as given in
the assertion timing below, and hold their reset values while ``rst_n``
stays low.

==============================================  ==============================
Output                                          Assertion timing
==============================================  ==============================
noc_in_credit, noc_out_valid, noc_out_head,     as in operation up to F+1,
noc_out_tail, noc_out_flit, irq,                low from F+2
axi_clk_phase
clk_axi                                         last rising edge at F+2 at the
                                                latest, none after
==============================================  ==============================

Let E0 be the first rising edge of ``clk`` at which ``rst_n`` is sampled
high. The cluster then behaves as follows.

==============================  ========================================
Event                           Edge
==============================  ========================================
first credit on noc_in_credit   high after E0+2, seen by the router at E0+3
eighth initial credit           high after E0+9, seen by the router at E0+10
first rising edge of clk_axi    E0+3
first flit accepted             any edge at which the router holds a credit
==============================  ========================================

Let R be the first rising edge of ``clk`` at which ``axi_rst_n`` is
sampled high. The AXI registers and the write block are released after
R+3. Let A be the first ``clk_axi`` edge after ``clk`` edge R+3. The
slave is enabled at A, its ready outputs can first rise at the next
``clk_axi`` edge after A, and the first handshake can be at the
``clk_axi`` edge after that. The edges are listed below, with the phases
named for R as for S.

=======================================  =====  ===========  ===============
Case                                     A      Ready rises  First handshake
=======================================  =====  ===========  ===============
phase A                                  R+4    R+6          R+8
phase B                                  R+5    R+7          R+9
R+3 before E0+3, ``clk_axi`` stopped     E0+3   E0+5         E0+7
=======================================  =====  ===========  ===============

An R from E0 to E0+2 falls within the ``clk_axi`` stop, and its phase
is taken from the ``clk_axi`` edges that follow at E0+3, E0+5 and so on.
R at E0+1 is therefore phase A, and R at E0 or E0+2 is phase B.

The last case of the table arises at power-up when ``axi_rst_n`` rises
before ``rst_n``. ``clk_axi`` has no edges from F+3 to E0+2, so a pulse of
``axi_rst_n`` that lies within that window is seen by no master on
``clk_axi``, while the slave still resets and drops any response that
it holds. When ``axi_rst_n`` overlaps ``rst_n``, it must therefore be
sampled low at two ``clk_axi`` edges or more. A pulse that starts after
F+2 must last until E0+5 or later, so that R is E0+6 or later.

3 Top-Level Ports
=================

The ports of ``rognac_sce`` are listed below. Every input is sampled and
every output is launched on the rising edge of the clock named.

===================  =====  =====  ========  =================================================
Port                 Dir    Width  Clock     Function
===================  =====  =====  ========  =================================================
clk                  in     1                core clock, 1.41 GHz
rst_n                in     1                core reset, active low
noc_in_valid         in     1      clk       input flit valid
noc_in_head          in     1      clk       first flit of a packet
noc_in_tail          in     1      clk       last flit of a packet
noc_in_flit          in     256    clk       input flit
noc_in_credit        out    1      clk       one input credit returned per high cycle
noc_out_valid        out    1      clk       output flit valid
noc_out_head         out    1      clk       first flit of a packet
noc_out_tail         out    1      clk       last flit of a packet
noc_out_flit         out    128    clk       output flit
noc_out_credit       in     1      clk       one output credit given per high cycle
axi_rst_n            in     1                AXI reset, active low
s_axi_awvalid        in     1      clk_axi   write address valid
s_axi_awready        out    1      clk_axi   write address ready
s_axi_awaddr         in     12     clk_axi   write byte address
s_axi_wvalid         in     1      clk_axi   write data valid
s_axi_wready         out    1      clk_axi   write data ready
s_axi_wdata          in     32     clk_axi   write data
s_axi_wstrb          in     4      clk_axi   write byte strobes
s_axi_bvalid         out    1      clk_axi   write response valid
s_axi_bready         in     1      clk_axi   write response ready
s_axi_bresp          out    2      clk_axi   write response, always OKAY (0)
s_axi_arvalid        in     1      clk_axi   read address valid
s_axi_arready        out    1      clk_axi   read address ready
s_axi_araddr         in     12     clk_axi   read byte address
s_axi_rvalid         out    1      clk_axi   read data valid
s_axi_rready         in     1      clk_axi   read data ready
s_axi_rdata          out    32     clk_axi   read data
s_axi_rresp          out    2      clk_axi   read response, always OKAY (0)
irq                  out    1      clk       interrupt, active high, level
axi_clk_phase        out    1      clk       high in each cycle that ends with a clk_axi edge
scan_in              in     52     clk       scan chain inputs (shift mode)
scan_out             out    52     clk       scan chain outputs (shift mode)
scan_en              in     1      clk       scan shift enable
test_mode            in     1                test mode, holds the AXI reset off
===================  =====  =====  ========  =================================================

In functional mode ``scan_en`` and ``test_mode`` are 0 and ``scan_in``
is ignored. Chains 8k to 8k+7 run through core k, and chains 48 to 51
through the top logic.

4 NoC Input
===========

4.1 Link Protocol
-----------------

The input link is credit based. The router may send one flit in each
cycle in which it holds a credit, with ``noc_in_valid`` high, and it
starts with none. The cluster returns 8 credits after reset (section
2.3), then one for each flit that leaves its input queue, at most one per
cycle, and never more than 8 in total beyond the flits received. A flit
that arrives while the input queue is full is dropped and sets ERROR bit
2. The input register, the 8-entry input queue and the decode stage keep
flits strictly in order.

A packet is one head flit, with ``noc_in_head`` high, followed by zero
or more data flits. The flit with ``noc_in_tail`` high ends the packet,
and may be the head flit itself.

4.2 Head Flit
-------------

The head flit carries the packet type, the core mask and a start
address.

==========  ========  =====================================================
Bits        Field     Meaning
==========  ========  =====================================================
[2:0]       type      0 LINE, 1 WEIGHT, 2 META, 3 PERM, 4 JOB
[13:8]      mask      target cores, bit k for core k
[24:16]     start     address of the first data flit (LINE, WEIGHT, META,
                      PERM)
==========  ========  =====================================================

Other bits are ignored, apart from the descriptor fields of a JOB head
flit (section 4.4).

Data flit ``i`` of a packet (counting from 0) is written at address
``start + i``, modulo 512 for LINE and modulo 256 for the others. A flit
goes to every core in the mask in the same cycle, and waits until every
one of those cores has a free write queue entry. A JOB packet is its head
flit alone, which carries the job descriptor (section 4.4).

A data flit that arrives outside a packet is dropped and sets ERROR
bit 1. A packet is dropped, and ERROR bit 1 set, when its type is 5, 6
or 7 or its mask is 0. Its data flits are dropped as flits outside a
packet. A head flit that arrives inside a packet closes the old
packet and opens a new one. A JOB head flit without ``noc_in_tail``
opens no packet for data.

4.3 Data Flits
--------------

The address and data layout of each packet type are as follows.

======  ==================================  ===========================================
Type    Address (9 or 8 bits)               Data
======  ==================================  ===========================================
LINE    {slot[1:0], pixel[5:0], half}       byte j: channel 32*half + j of the pixel
WEIGHT  word[7:0], bit 7 is the bank half   weight i of column c at flit[64c+8i+7:64c+8i]
META    word[7:0], bit 7 is the bank half   position of nonzero i of column c at
                                            flit[16c+2i+1:16c+2i]; flit[255:64] unused
PERM    {table, part}; other bits ignored   byte j: entry 32*part + j of table ``table``,
                                            low 6 bits used
======  ==================================  ===========================================

Weights and activations are signed INT8. Line buffer bank b holds
channels 8b to 8b+7, so a LINE flit writes banks 4*half to 4*half+3 at
bank address {slot, pixel}. Weight word w lives in both 256x128 banks at
address w (columns 0 and 1 in bank 0, columns 2 and 3 in bank 1); its
metadata word w is in the 256x64 metadata bank at address w.

4.4 Job Descriptor
------------------

A JOB head flit holds the following fields.

==========  ==========  ==============================================================
Bits        Field       Meaning
==========  ==========  ==============================================================
[2:0]       type        4
[13:8]      mask        cores that run the job
[16]        kernel      0: 1x1, 1: 3x3
[17]        stride      0: 1, 1: 2
[18]        whalf       weight and metadata bank half (words 128*whalf to 128*whalf+127)
[19]        table       permutation table read by the job
[20]        mode        0: requantized INT8 out, 1: INT32 partial sums out
[31:24]     rows        output rows, 1 to 255
[36:32]     groups      output channel groups of four, 1 to 16
[43:40]     cbase       first output channel group, 0 to 15
==========  ==========  ==============================================================

Other bits are ignored.

A descriptor is rejected when ``rows`` is 0, ``groups`` is 0 or over
16, ``cbase + groups`` is over 16, or ``groups * taps * 4`` is over 128,
where ``taps`` is 9 for 3x3 and 1 for 1x1. A rejected descriptor pulses
the core's job error, sets ERROR bit 0, runs nothing and changes no fill
state.

5 Core Operation
================

5.1 Job Start and Order
-----------------------

Each core's write queue holds 6 entries and is served strictly in order.
A JOB entry at the head of the queue waits until the core's previous job
has sent its last result, then starts the job. LINE, WEIGHT, META and
PERM entries behind it wait for it to start. A sender must therefore send
all rows of a job before the descriptor of the next job.

Because a slot of the line buffer (section 5.2) is freed only by the
job that reads its row, a sender must also send the descriptor of the
job that reads row n-4, and every flit of rows up to n-2, before the
first flit of row n. A flit sent earlier can wait for ever at the head
of the write queue and stop the input for every core until the next
``rst_n``. Flits of two consecutive rows can therefore be interleaved.

A WEIGHT or META write takes the bank port for one cycle and stalls a
running job for that cycle. A write into the half that a running job
reads is carried out, and the results of that job are then undefined.
A PERM write into the table that a running job reads is likewise
allowed and makes its results undefined.

5.2 Line Buffer Rows
--------------------

The line buffer holds four rows of a 64-pixel strip in slots 0 to 3.
Input row n, counted over all jobs since the last ``rst_n``, belongs in
slot n mod 4. A row is complete at the 128th LINE write into its slot,
so each of its 128 pixel halves (64 pixels, two halves each) must be
written exactly once. A job reads a row only once it is complete.

A slot whose row is still needed accepts no writes, except that the
pixels of a row in its last use are released as the job passes them:
input pixel p becomes writable once every output pixel that reads it in
the current output row and group has been computed in the last group.
A LINE flit into a slot that is not writable waits at the head of the
core's write queue. A LINE flit also waits one cycle when the job reads
the same banks in that cycle.

A job with ``rows`` = R, stride s and kernel k reads input rows n0 to
n0 + (R-1)*s + k - 1, where n0 is the row count at its start, and
afterwards the row count is n0 + (R-1)*s + k. Rows of that range that no
output row reads (the odd rows of a 1x1 stride-2 job) are released as
soon as they are complete.

5.3 Computation
---------------

An output row has W pixels: 64 for 1x1 stride 1, 32 for 1x1 stride 2,
62 for 3x3 stride 1 and 31 for 3x3 stride 2. There is no padding. For
output row y, group o and pixel x the core computes, for each column c,

.. code-block:: text

   acc[c] = sum over taps t = (ky, kx) and cycles g = 0..3 and nonzeros i = 0..7 of
            act(row y*s+ky, pixel x*s+kx, channel P[16g + 4*(i/2) + M[c][i]]) * Wt[c][i]

with weight and metadata word ``128*whalf + o*taps*4 + t*4 + g``, where
t = 3*ky + kx for 3x3 and 0 for 1x1, P is the job's permutation table,
Wt the word's weights and M its metadata. The accumulator is 32 bits and
wraps. Results are produced in the order row y, group o, pixel x.

A core retires 32 nonzero MACs per cycle: a 3x3 result takes 36
cycles and a 1x1 result 4.

5.4 Results
-----------

Each result carries four INT32 values for output channels
4*(cbase+o) to 4*(cbase+o)+3. The collector takes at most one result per
cycle from the six cores, round robin. With all six cores on 1x1 jobs in
INT8 mode, the cluster therefore runs at two thirds of the core rate. In
INT32 mode every result needs a two-flit packet, so the output link
limits the cluster to one result every two cycles.

A job's done is signalled once its last out-flit has left the out-flit
queue: IRQ_STATUS bit k is set and JOB_COUNT k is incremented.

6 NoC Output
============

6.1 Link Protocol
-----------------

The cluster sends one flit in each cycle in which it holds a credit. Its
credit count is 0 after ``rst_n`` and rises by one in each cycle with
``noc_out_credit`` high. The router returns credits only after it has
seen the first ``noc_in_credit``, and gives at most 255 credits beyond
the flits it has received. A flit that waits for a credit sampled at
``clk`` edge e is sampled by the router at e+3. Each output packet is
two flits: a head flit and a data flit, sent back to back when two
credits are held or separated otherwise. The out-flit queue holds 4
flits.

6.2 Output Packet
-----------------

The head flit (``noc_out_head`` high) carries these fields; all other
bits are 0.

==========  ==========  =========================================================
Bits        Field       Meaning
==========  ==========  =========================================================
[2:0]       core        core index, 0 to 5
[3]         mode        0 INT8, 1 INT32
[7:4]       group       output channel group (output channels 4*group to 4*group+3)
[15:8]      row         output row within the job
[21:16]     x           pixel of the first result in the data flit
[26:24]     count       results in the data flit, 1 to 4
[28]        row_end     the data flit holds the last pixel of the row for this group
[29]        job_end     the data flit holds the last result of the job
==========  ==========  =========================================================

The data flit (``noc_out_tail`` high) holds the results. In INT8 mode,
result k (pixel x+k) occupies bits [32k+31:32k], with channel 4*group+c
in byte 4k+c, and unused results are 0. Results of one core, row and
group are packed four to a flit in pixel order, and the row's last flit
holds W mod 4 results when W is not a multiple of 4. In INT32 mode each
data flit holds one result, channel 4*group+c at bits [32c+31:32c].

6.3 Requantization
------------------

In INT8 mode each channel ch is requantized with the scale table entry
SCALE[ch] (16-bit unsigned scale, 6-bit shift). A tie rounds away from
zero:

.. code-block:: text

   p   = acc * scale                                 -- 48-bit signed
   v   = p                                           -- shift 0
   v   = sign(p) * ((|p| + 2**(shift-1)) >> shift)   -- shift 1 to 47
   v   = 0                                           -- shift 48 to 63
   out = min(127, max(-128, v))

Release 1.2 and earlier (ID 0x5CE0_0100) compute
``v = (p + 2**(shift-1)) >> shift`` with an arithmetic shift for shift 1
to 47, which rounds a tie upwards, and the same results as above at
shift 0 and from 48 on. The two rules differ only for a negative ``p``
whose low ``shift`` bits are exactly ``2**(shift-1)`` and whose quotient
is -127.5 or more. There release 1.2 gives one more than the rule
above. Ties at -128.5 and below saturate to -128 under both rules, and
positive ties and every value that is not a tie give the same result
under both.

A core's accumulator stays within 288 products of INT8 values, so
``|p|`` stays below about 2**38.2 and no tie can occur at a shift of 39
or more. The rule still holds there for any ``acc`` and ``scale``. The
cases below show the rule and its edges. The quotient column is
``p / 2**shift``.

============================  =====  ==========  ===========  ===========
p                             shift  Quotient    out          out (1.2)
============================  =====  ==========  ===========  ===========
-1                            1      -0.5        -1           0
-3                            1      -1.5        -2           -1
-2                            2      -0.5        -1           0
-3                            2      -0.75       -1           -1
-1                            2      -0.25       0            0
1                             1      0.5         1            1
3                             1      1.5         2            2
-3 * 2**15                    16     -1.5        -2           -1
-(2**46)                      47     -0.5        -1           0
-257                          1      -128.5      -128         -128
-255                          1      -127.5      -128         -127
255                           1      127.5       127          127
-3                            0      -3          -3           -3
any                           48     any         0            0
============================  =====  ==========  ===========  ===========

In INT32 mode results pass unchanged, as before. The table entry is read
when the result enters the lanes, so a write to SCALE during a job
applies to the results that enter afterwards. A result that enters the
lanes at the ``clk`` edge at which the write takes effect is
requantized with the old entry.

7 Registers
===========

7.1 Access Rules
----------------

The AXI4-Lite slave handles one write and one read at a time.
``s_axi_awready`` and ``s_axi_wready`` rise together for one cycle at
the first ``clk_axi`` edge that samples both ``s_axi_awvalid`` and
``s_axi_wvalid`` high while no write response is pending.
``s_axi_arready`` rises for one cycle at the first ``clk_axi`` edge that
samples ``s_axi_arvalid`` high while no read response is pending. The
handshake is at the next ``clk_axi`` edge, and ``s_axi_bvalid`` or
``s_axi_rvalid`` rises at the handshake edge. A write takes effect only
at a ``clk_axi`` edge at which ``s_axi_awvalid``, ``s_axi_wvalid`` and
``s_axi_awready`` are all high.

Byte strobes apply to RW fields only. A W1C write clears the flags whose
data bits are 1, whatever its strobes. Addresses are word aligned (bits
[1:0] are ignored). A read of an unmapped address returns 0, and a write
to it or to a read-only field has no effect. Every response is OKAY.

The W1C flags of IRQ_STATUS and ERROR live in the ``clk`` domain. An
event at ``clk`` edge E is a one-cycle pulse that is high in the ``clk``
cycle ending at E, and it sets its flag at E. The event edges relate to
the ports as listed below.

=========================  ===================================================
Flag                       Event edge E
=========================  ===================================================
IRQ_STATUS bit k           the edge at which the router samples the last data
                           flit of core k's job, at which JOB_COUNT k counts
                           up and busy bit k falls unless the core has
                           started its next job
ERROR bit 2                one edge after the dropped flit is sampled at the
                           NoC input
ERROR bits 0 and 1         no fixed latency, because the flit waits in the
                           input queue and the rejected descriptor also in the
                           core's write queue
=========================  ===================================================

Let W be the ``clk_axi`` edge of the handshake of a write that clears a
flag. The clear takes effect at the ``clk`` edge W+1 and removes the
flag only if it was set at W-1 or earlier. A flag whose event comes at
W, W+1 or later stays set.

A read whose address handshake is at ``clk_axi`` edge H returns the
registers as they stand after ``clk`` edge H-1, before any write whose
handshake is also at H. ``irq`` follows IRQ_STATUS, ERROR and
IRQ_ENABLE one ``clk`` edge after they change. It rises at E+1 for a
flag set at E, and falls at W+2 after a clear if no other enabled flag
is set.

The reset-seen flag (STATUS bit 8) is set and cleared in the
``clk_axi`` domain. When it is set at the same edge as the handshake of
a write that clears it, it stays set.

7.2 Register Map
----------------

The registers are listed below. Bits outside the fields read 0.

=======  ==============  ======  ================================================================
Offset   Name            Access  Fields
=======  ==============  ======  ================================================================
0x000    ID              RO      0x5CE0_0101 (release 1.2 and earlier: 0x5CE0_0100)
0x004    CONFIG          RO      [7:0] DENSE_CH, [11:8] cores (6)
0x010    IRQ_STATUS      W1C     [5:0] job done per core; [6] reads 1 while ERROR is not 0 (RO)
0x014    IRQ_ENABLE      RW      [6:0], 0 after axi_rst_n
0x018    ERROR           W1C     [0] rejected descriptor, [1] NoC packet error, [2] NoC overflow
0x020    STATUS          mixed   [5:0] core busy (RO); [8] reset seen (W1C)
0x040    JOB_COUNT0      RO      [15:0] jobs done by core 0; core k at 0x040 + 4k
0x100    SCALE0          RW      [15:0] scale, [21:16] shift of channel 0; channel ch at 0x100 + 4ch
=======  ==============  ======  ================================================================

The ID value tells software which rounding rule of section 6.3 the
cluster applies: 0x5CE0_0101 rounds a tie away from zero, and
0x5CE0_0100 rounds it upwards.

``irq`` is high while any bit of IRQ_STATUS[6:0] is set together with
the same bit of IRQ_ENABLE. IRQ_STATUS, ERROR, JOB_COUNT and the core
busy bits live in the ``clk`` domain and are cleared by ``rst_n``. A
core busy bit follows the core's ``job_busy`` one ``clk`` cycle later,
and stays set after the core's last result until the job's done is
signalled (section 5.4). IRQ_ENABLE and the reset-seen flag are cleared
by ``axi_rst_n``. SCALE is not reset, and reads back an unknown value
until written. The reset-seen flag is set by every ``rst_n`` and by
power-up, when both resets are asserted. It is also set when
``axi_rst_n`` ends after ``rst_n``.

8 Core Partition Ports
======================

The ports of ``sce_core`` are listed below. All are on ``clk``.

=============  =====  =====  ================================================================
Port           Dir    Width  Function
=============  =====  =====  ================================================================
clk            in     1      core clock
rst_n          in     1      synchronous reset, active low, registered in the top
wr_valid       in     1      write entry valid
wr_target      in     3      packet type (0 LINE to 4 JOB)
wr_addr        in     9      address of the data flit (LINE 9 bits, others 8)
wr_data        in     256    data flit, or the JOB head flit
wr_credit      out    1      one write queue entry freed per high cycle
job_busy       out    1      a job has started and has not sent its last result
job_done       out    1      one-cycle pulse when a job's last result is sent
job_error      out    1      one-cycle pulse when a descriptor is rejected
res_valid      out    1      result valid, sent only with a credit
res_data       out    128    four INT32 values, column c at [32c+31:32c]
res_group      out    4      output channel group, cbase + o
res_row        out    8      output row within the job
res_x          out    6      output pixel within the row
res_mode       out    1      descriptor mode
res_row_end    out    1      last pixel of the row for this group
res_job_end    out    1      last result of the job
res_credit     in     1      one result credit returned per high cycle
scan_in        in     8      scan chain inputs
scan_out       out    8      scan chain outputs
scan_en        in     1      scan shift enable
test_mode      in     1      test mode
=============  =====  =====  ================================================================

The distributor grants each core 6 write credits after reset, and each
core starts with 2 result credits. A result leaves a core only while it
holds a result credit; without one the core's sequencer and its whole
pipeline hold, so no result is lost.
