.. ===================================================================
.. design_review.rst  Review findings on the plan and their tests
.. ===================================================================

==========================
Rognac-SCE Design Review
==========================

1 Findings
==========

The plan was reviewed against the requirements before any design work,
by working concrete cases through it. Every finding below was fixed in
the plan, and each is covered by the test or run named. Bench runs are
named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 01
     - Rows streamed at full rate overwrite slot 0 (row 4 into row 0) from
       about output pixel 5 of the first row, because writes waited only
       for bank conflicts.
     - serious
     - Fill state per slot. Rows are read only when complete, and a write
       into a slot in use waits in the core write queue, holding back the
       distributor by credits.
     - bench ``linebuf``: a many-row 3x3 job streamed at the full credit
       rate, every pixel checked
   * - 02
     - A job started by a register write runs on the previous job's
       weights and table, whose flits can still be queued.
     - serious
     - Job descriptors are NoC packets behind the job's data in the same
       ordered stream.
     - bench ``ordering``
   * - 03
     - Weight banks are read every job cycle, so weights for the next pass
       wait for the whole pass or land in words in use.
     - serious
     - Banks split into two halves. A write into the other half stalls the
       sequencer one cycle.
     - bench ``dbuf``
   * - 04
     - At 1x1 six cores make 1.5 results per cycle against the collector's
       one, with no stall, so results are lost.
     - serious
     - The result port back-pressures the sequencer and R0 to R6. The rate
       is stated in the specification.
     - bench ``pointwise``
   * - 05
     - Credits at reset are lost or duplicated.
     - serious
     - The router's link resets with ``rst_n``. In-credits are returned
       from a stated edge, out-credits only after the first in-credit.
     - bench ``credits``
   * - 06
     - A reset of one domain alone breaks running jobs.
     - serious
     - Descriptors and the scale table are untouched by ``axi_rst_n``.
       ``rst_n`` aborts jobs and sets a reset-seen flag.
     - bench ``resets``
   * - 07
     - A one-cycle ``clk`` pulse into ``clk_axi`` is missed on every other
       parity, and a ``clk_axi`` strobe is seen twice.
     - serious
     - Events into ``clk_axi`` stay set until acknowledged. Strobes into
       ``clk`` are qualified with the phase.
     - bench ``parity``
   * - 08
     - The divider was reset by ``axi_rst_n``, so a write pending before
       that reset was accepted after it.
     - serious
     - The divider is reset by ``rst_n`` alone.
     - bench ``resets``
   * - 09
     - R4 and R5 with carry-propagate adders and FAx1 miss 709 ps by 150 to
       185 ps.
     - serious
     - Carry-save outputs in R4 and R5, a 3:2 row ahead of the prefix adder
       in R6, XOR2 and MAJ compressors.
     - synthesis of ``sce_core`` and placed timing (runs/)
   * - 10
     - A 24 um band lacks horizontal tracks at the cut beside the west
       column.
     - serious (estimate)
     - Band 36 um high, results merged per column, scale table beside the
       lanes.
     - global route of the top (runs/)
   * - 11
     - Requantization had no rounding term at shift 0, and a 48-bit sum
       wraps for shifts of 48 or more.
     - minor
     - r = 0 at shift 0, sum formed in 64 bits.
     - bench ``requant``
   * - 12
     - The 19-bit column sum overflows at ``DENSE_CH`` = 32.
     - minor
     - Width 16 + log2(``DENSE_CH``/2).
     - bench ``requant`` (all operands -128)
   * - 13
     - The table swap can reach the last group of the previous pass.
     - minor
     - The table-select bit travels with each operation from R0.
     - bench ``dbuf``
   * - 14
     - One ``clk_axi`` definition is wrong in ``shift``.
     - minor
     - No ``clk_axi`` in ``shift``.
     - sign-off timing in ``shift``
   * - 15
     - Stride 2 needs two rows per output row, and whole-row release
       stalls each row.
     - minor
     - Pixels are released as the computation passes them.
     - bench ``stride2``
   * - 16
     - The packer leaves results behind at job end, and done could rise
       before the last out-flit leaves.
     - minor
     - Partial flit at the row end, done after the out-flit queue drains.
     - bench ``stride2`` (3-row job)
   * - 17
     - The throughput figure counted the start-up rows.
     - minor
     - Six cores, broadcast input, at least four rows, window from first
       to last result.
     - bench ``workload``
   * - 18
     - The channels had no tap rows, and the lower cores' clock had 75 ps
       of slew.
     - minor
     - Taps placed by script, a clock buffer per lower core in the middle
       channel.
     - early sign-off of the placed top, clock slew (runs/)
   * - 19
     - The core outline figures did not add up, and 168 um columns left
       no room for halos.
     - minor
     - Outline from the measured cell area, abutted macros, end halos of
       2 um or less.
     - floorplan check (scripts/check_floorplan.py)
   * - 20
     - The core write queue's four-cycle credit loop with four entries
       loses rate on any added register.
     - minor
     - Six entries.
     - bench ``stream`` and the latency check

2 Second Review
===============

A second reading of the plan raised the cases below. Each was checked on
the design as built.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Test or run
   * - 21
     - The asynchronous assertion of ``axi_rst_n`` can fall just before
       the ``clk_axi`` edge that writes a scale entry, so the address,
       data and enable registers clear at different times while the
       table is still clocked, and a running job can requantize with a
       mixed entry. Strobes into ``clk`` share the hazard.
     - serious
     - Fixed after RTL freeze, see section 3.
     - see section 3
   * - 22
     - The top's IR analysis sees no current for the six cores.
     - serious
     - Handled. The top's analysis counts each core at its own sign-off
       power (102.3 mW, SRAM power of the specification included).
     - sign-off ``power`` of the top (640 mW)
   * - 23
     - Result flits carry no identity, and a header per result breaks
       the stated 1x1 rate.
     - serious
     - Handled. Each out packet is a head flit (core, mode, group, row,
       first pixel, count, row and job end) and a data flit. The
       specification states two thirds of the core rate at 1x1 in INT8
       mode and one result every two cycles in INT32 mode.
     - bench ``pointwise`` (1.002 and 0.500 results per cycle)
   * - 24
     - Partial flits stay open whenever the output group changes.
     - minor
     - Handled. The loop order is row, group, pixel, and a partial flit
       is sent at the end of each group's row, so one open flit per core
       suffices.
     - bench ``stride2`` (3-row job), ``workload``

3 Changes after RTL Freeze
==========================

The changes below were made after RTL freeze, each for the reason
given, and the reset change, which alters the architecture, was given a
design review of its own by a reviewer with no part in it, working from
the requirements and the changed sections of the specifications
(cases 29 to 40).

The bench tests named below run inside the bench's twelve runs, the
most that sign-off allows: ``reset_hold`` follows ``resets`` in the run
``test=resets,reset_hold``, and ``w1c``, ``axi_reset`` and ``axi_edges``
follow ``registers`` in the run ``test=registers,w1c,axi_reset,axi_edges``.
Each test of a joined run starts from its own power-up of both resets.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Test or run
   * - 21
     - The asynchronous assertion of ``axi_rst_n`` could leave a scale
       entry mixed (section 2).
     - serious
     - Fixed. ``axi_rst_n`` is synchronized to ``clk``, and a write block
       is set two cycles ahead of the AXI register reset and released
       with it.
     - bench ``axi_reset``
   * - 25
     - A W1C write cleared the events that came at W and W+1, so a job
       done or error flag was lost.
     - serious
     - Fixed. The clear acts at W+1 and spares the bits set at W.
     - bench ``w1c`` (events from W-1 to W+2, on both ``clk`` phases)
   * - 26
     - ``job_busy`` reached ``s_axi_rdata`` unregistered, through OR and
       case logic, on a one-period path from ``clk`` to ``clk_axi`` over
       about 365 um, against the 210 um on which the core's output budget
       is based.
     - serious
     - Fixed. The busy bits are registered per core in the register
       unit, so a busy bit follows ``job_busy`` one ``clk`` cycle later.
       The old expression also dropped the busy bit for one cycle before
       the draining bit rose, on 140 of the 180 job starts of bench run
       ``resets``, and the new one never does.
     - bench ``workload`` (all six busy bits during the job) and the idle
       STATUS check of every run
   * - 27
     - ``rst_n`` acts three to four edges after it falls, which the
       interface did not state.
     - minor
     - Assertion timing specified in section 2.3 of the interface
       specification. No RTL change.
     - every ``rst_n`` assertion of every bench run checks the outputs
       from F+2
   * - 28
     - The mutant without the reset of the collector's side-buffer valid
       bits survives the bench.
     - minor
     - Kept listed, because no legal reset can show it. The proof is in
       the specification, section 5.2. Without that reset the
       collector's pipeline is still empty after four reset edges, and
       an ``rst_n`` of 8 cycles gives it eight (F+2 to F+9). What a
       stale valid bit writes in the meantime is written again before
       it is read.
     - bench ``reset_hold`` (16 resets of minimum length with the output
       credits withheld, the side buffer holding a result at 14 to 16 of
       them). A probe ran the test on a scratch copy with the reset
       removed and the resets shortened. The mutant passed as the design
       did at 3, 4 and 5 cycles (seeds 1 to 3), and at 2 cycles both
       fail.
   * - 29
     - The AXI handshake outputs were said to be low during and right
       after ``axi_rst_n``, but they clear only at S+3. The readies can
       still rise before that, and a write handshake at S+2 (phase A) or
       S+3 (phase B) completes on the wire and is dropped.
     - serious
     - Fixed in the document. The window is stated exactly, and a
       handshake after S+1 gets no response (interface specification,
       section 2.2).
     - AXI master monitor of every run (outputs low after S+3), bench
       ``axi_reset`` (handshakes from S-3 to S+4) and ``axi_edges``. The
       latter raises a write and a read so that both readies rise at
       S-2, S and S+2 in phase A and at S-1 and S+1 in phase B, and
       checks each rise, handshake and response at its edge. The
       handshakes at S and S+1 get a response two edges later, those at
       S+2 and S+3 none, and the ready that rises at S+2 is cleared
       before a handshake.
   * - 30
     - A write was taken on ``s_axi_awready`` alone. A master whose
       reset acts at the pin drops its valids while ``s_axi_awready`` is
       still high at S (phase A) or S+1 (phase B), and the write was
       still performed with whatever was on the bus.
     - serious
     - Fixed in RTL. A write takes effect only at an edge where
       ``s_axi_awvalid``, ``s_axi_wvalid`` and ``s_axi_awready`` are all
       high (interface specification, sections 2.2 and 7.1).
     - bench ``axi_reset``, master drops its valids while
       ``s_axi_awready`` is high
   * - 31
     - The first request after release was bounded at the fourth
       ``clk_axi`` edge after R or later. At power-up with ``axi_rst_n``
       rising before ``rst_n`` the first handshake comes at the third,
       and elsewhere the bound is inexact.
     - minor
     - Fixed in the document. The first ready and handshake edges are
       given from the edge A, for both phases and for a stopped
       ``clk_axi`` (interface specification, section 2.3).
     - bench ``axi_edges``, with a write and a read standing from R. The
       first ready and handshake come at R+6 and R+8 in phase A, at R+7
       and R+9 in phase B, at E0+5 and E0+7 with R at E0-1 or E0-4, and
       at E0+7 and E0+9 with R at E0 or E0+1, and at E0+9 and E0+11
       with R at E0+2. The phase of an R within the ``clk_axi`` stop is
       now stated (interface specification, section 2.3). The AXI
       master monitor of every run checks the rule from A.
   * - 32
     - A pulse of ``axi_rst_n`` that lies entirely within the ``clk_axi``
       stop of an ``rst_n`` is seen by no master on ``clk_axi``, while the
       slave resets anyway and loses a response that it holds.
     - minor
     - Fixed in the document. An ``axi_rst_n`` that overlaps ``rst_n``
       must be sampled low at two ``clk_axi`` edges or more (interface
       specification, section 2.3).
     - bench ``axi_edges``. A write and a read response held across an
       ``rst_n`` of 8 cycles come out at E0+3. A pulse with S at F+3 and
       R at E0-1 or E0+3 is sampled low at no ``clk_axi`` edge, one with
       S at F+4 and R at E0+5 at one, and one with R at E0+6 at two.
       Each of these pulses, and one with S at F and R at E0-4, drops
       both held responses and clears IRQ_ENABLE, and the first ready
       after it comes at the edge of case 31.
   * - 33
     - The 8-cycle minimum of ``axi_rst_n`` could not be rechecked from
       its derivation.
     - minor
     - Fixed in the document. The sum is written out (specification,
       section 5.2).
     - none, derivation only
   * - 34
     - The W1C race rule was stated against an internal event pulse.
     - minor
     - Fixed in the document. The event edge of each flag is related to
       the ports, and the packet and descriptor errors are stated to have
       no fixed latency (interface specification, section 7.1).
     - bench ``w1c`` checks the rule against the internal event. Its
       relation to the ports is stated from simulation.
   * - 35
     - Older text contradicted the change. The integration notes gave
       the third ``clk_axi`` edge and named the ``rst_n`` assertion edge
       S, case 21 was still open, and comments said third.
     - minor
     - Fixed in the integration notes, whose reset section now refers to
       the interface specification, and in case 21. The register unit's
       comment was corrected with the change. The bench's AXI master
       monitor now follows section 2.3 of the interface specification
       in its comment and its check, and the README's open items no
       longer list cases 31, 32 and 40.
     - AXI master monitor of every run. No ready or response may come up
       to the ``clk_axi`` edge after A, and a request standing at that
       edge must get its ready there, so the first handshake is exactly
       at the second ``clk_axi`` edge after A.
   * - 36
     - The statement that ``axi_rst_n`` is never applied asynchronously
       was ambiguous and contradicted by the asynchronous reset that the
       fourth stage drives.
     - editorial
     - Fixed in the documents. ``axi_rst_n`` reaches the AXI registers
       only through four register stages on ``clk``, and the last stage
       drives their asynchronous reset.
     - none, text only
   * - 37
     - The reset table said writes are blocked from the second ``clk``
       edge that samples ``axi_rst_n`` low, which reads as blocking a
       write at S+1, although that write takes effect.
     - editorial
     - Fixed in the document. Writes whose handshake is after that edge
       are blocked (interface specification, section 2.2).
     - bench ``axi_reset`` (a handshake at S+1 takes effect)
   * - 38
     - A dropped write's response was not stated, "never a mix" ignored
       partial-strobe writes, and "the cleared value" and "exactly as
       long as the pin is low" were inexact.
     - editorial
     - Fixed in the documents (interface specification, sections 2.2 and
       7.1, specification, section 5.2).
     - none, text only
   * - 39
     - The clock section said ``clk_axi`` has no edges and
       ``axi_clk_phase`` is low while ``rst_n`` is asserted, but a
       ``clk_axi`` edge can come up to F+2 and the phase is low only from
       F+2. The release edge of ``axi_rst_n`` had no name.
     - editorial
     - Fixed in the document. Section 2.1 refers to the timing of section
       2.3, and the release edge is named R.
     - every ``rst_n`` assertion of every bench run (``clk_axi`` edges
       and phase from F+2)
   * - 40
     - The reset-seen flag was said to read 1 once ``clk_axi`` runs
       again, but a read whose handshake is at E0+3, with
       ``s_axi_arready`` high across the stop, returns the flag from
       before the reset.
     - minor
     - Fixed in the document. The flag reads 1 for a read whose
       handshake is at E0+5 or later (interface specification, section
       2.2).
     - bench ``axi_edges``, with F on and between ``clk_axi`` edges. A
       STATUS read whose ``s_axi_arready`` rises at the last ``clk_axi``
       edge before the stop (F+2 or F+1) has its handshake at E0+3 and
       returns 0. One raised during the stop has its handshake at E0+5
       and returns bit 8 set. A later read returns 1 in both cases, as
       does the idle STATUS check of every run.

4 Release 1.2: Clock Insertion
==============================

Release 1.1 was read as an integrator would take it: constraints,
floorplan and clock scripts, run records, report excerpts, the layout
picture and the integration notes. Its findings are cases 41 to 43. The
changed clock plan (specification, section 5.1) was then given a review
of its own by a reviewer with no part in it, working from the
requirements and the changed sections, with concrete cases worked
through it (cases 44 to 54). Runs are named as in runs/README.rst.
No layout built by the plan closed the top's timing (runs k01 to k06).
Release 1.2 keeps the core's tree and changes the top's buffers, hold
margin and balance (run k07, release runs r05 and r06). That changed section was
given one more review by a reviewer with no part in it, with the
measured figures of run k07 (cases 55 to 66). Each fix below names the
run that tried it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 41
     - The top closed with +0.45 ps of setup at the NoC input registers
       (func, SS) and +1.69 ps of hold (shift, FF). With 456 ps of
       insertion at SS, 5% derate on each side of every port and
       band-to-core path costs tens of ps, and the chip's own tree or a
       metal ECO in the band would reopen the margins.
     - serious for hand-off
     - Shorter insertion at both levels: SLVT trees, the core's tree on
       M5 and M6, and a trunk to the core clock pins. Tried, not
       adopted: the insertion fell to 352 ps at SS, but the paths
       between band and cores lost their margin. Release 1.2: the top's
       tree from the cores' LVT buffers and the balance on the routed
       top (specification, section 5.1): band 434 ps and cores 437 ps at
       SS, but 261 and 264 ps at FF, later than 1.1's band.
     - runs k00 (before), k01 to k06, k07 and r05: insertion per level
       at SS and FF, top setup and hold per mode and corner, flat
       timing. Margins widened (run k07: +3.6 ps setup, +7.5 ps hold);
       the aims of +10 ps setup and a shorter FF insertion are missed.
       Open.
   * - 42
     - At FF the cores' registers lay 12 to 13 ps later than the
       band's, because the core's LVT tree scales by 1.66 between the
       corners and the band's RVT tree by 1.82, and the balance was
       made at SS only.
     - minor
     - Both trees from the SLVT buffers; the balance on the routed top
       judges each core at both corners. Tried, not adopted: the routed
       trunk left the cores 31 ps early to 28 ps late at FF. Release
       1.2: both trees from LVT BUFx12 and BUFx8.
     - flat clock arrival by level at SS and FF, runs k00, k04, k06,
       k07 and r05. The cores' mean lies 3.0 ps after the band's at
       both corners (k07). Closed for the mean; single cores stay
       outside 5 ps (cases 55 and 56).
   * - 43
     - The top placed 56,205 cells against 35,475 synthesized, with no
       breakdown. Of the 9,538 hold buffers, most padded scan inputs
       between band registers, under a flow hold margin of 25 ps set
       for the paths across the core boundary.
     - minor
     - Cells added after synthesis reported by kind
       (scripts/closure_figures.py, run k00). A flow hold margin of
       12 ps at the top was tried with the shorter trees and halved the
       hold buffers (4,554 against 9,538); not adopted with them.
       Release 1.2 takes the 12 ps margin.
     - cells by kind, runs k00, k04, k07 and r05: 4,119 hold buffers
       and 50,712 placed cells at the top (k07). Closed.
   * - 44
     - The trunk's rule of four times the width is not in the width
       tables of M4 to M7 (0.024 or 0.032 um, then five times that),
       and wide wires need 0.072 um of spacing. Four times the width
       would also cut resistance to a quarter, not a half.
     - serious
     - Five times the width with 0.08 um spacing; the text states a
       fifth of the resistance.
     - runs k03 to k06, each routed with no violation from k04 on; not
       adopted, so no sign-off run
   * - 45
     - Wire and cell delays scale differently between SS and FF, so a
       trunk balanced at SS leaves the lower row and the side columns
       late at FF, and a swap from an all-SLVT trunk can only slow a
       core.
     - serious
     - The end buffers start LVT. The balance after the tree and on the
       routed top takes, for each trunk buffer, the flavour that brings
       its cores nearest the band at both corners, and it can slow the
       band as well as speed it.
     - core means at SS and FF after the balance, runs k03 to k06. The
       balance held the cores within 7 ps of the band on estimated
       wires, but the routed trunk spread them again (k04). Open.
   * - 46
     - The NoC input registers are bounded only to within 30 ps of
       their own mean, not against the port budgets' reference
       register, and an offset there outweighs the gain of a shorter
       tree.
     - serious
     - No placement or tree rule was added. The NoC input slack and the
       arrival of the NoC port registers against the band's mean are
       reported for each run.
     - five worst NoC input paths, runs k00 and k04 (+0.45 ps and
       +6.1 ps). Open.
   * - 47
     - The reference pin gets no reconvergence credit, so a NoC input
       pays 5% on each side, 10% in all, at setup as at hold. At the
       outputs launch and reference are derated alike, so a shorter tree
       gains nothing there.
     - minor
     - The plan's table and text corrected.
     - none, text only
   * - 48
     - An SRAM fed by a buffer from the deepest leaf net is clocked one
       buffer after the registers on that net, which would add about
       28 ps of hold at FF on every SRAM input.
     - minor
     - The SRAM's buffer is fed from the net that drives the nearest
       deepest leaf buffer, beside that leaf buffer, so it is clocked
       with the registers; the text now says so.
     - the core's SRAM clock arrival in run k01; the core's final
       report in run k04
   * - 49
     - The claim that clock power is no higher than release 1.1's was
       not backed: SLVT buffers leak far more and take more internal
       energy per edge.
     - minor
     - The claim was dropped from the plan.
     - not measured on the attempts, none of which was adopted
   * - 50
     - The derate on band-to-core paths depends on where the band's tree
       branches from the trunk, which the plan did not say.
     - minor
     - Stated: the band's tree and the trunk's root both hang from the
       ``clk`` port, so the two share no buffer.
     - none, text only
   * - 51
     - The LVT clock gates scale like the LVT buffers, not the SLVT
       ones, so registers behind gates arrive a few ps earlier at FF,
       against shift hold at FF.
     - minor
     - No change; shift hold at FF is reported for each run.
     - shift hold at FF, runs k00 and k04
   * - 52
     - The hand-off changes (insertion, port budget reference, divider
       spread) were not listed.
     - note
     - To be listed in the integration notes with a release that
       adopts the plan. Release 1.2 lists its changes: insertion, port
       budget references, the divider's spread, every hand-off
       constraint delay and the Liberty arcs (integration notes,
       sections 4.2 and 9).
     - run r06 against release 1.1 rebuilt. Closed.
   * - 53
     - The SLVT share was given only as an increment.
     - note
     - The run records give each level's share.
     - scripts/closure_figures.py, runs k00 and k04 (core 14.8% and
       6.5%, top 12.7% and 15.2%)
   * - 54
     - The column figures were taken from the planned 502 um width; the
       lower row's clock runs beside the lower row's buses for 190 um
       with no shielding stated.
     - note
     - The text takes the built 469.6 um; no shielding command exists in
       the flow, so none is used.
     - none, text only
   * - 55
     - The balance judges SS only and stops where a branch has no
       flavour left. Flat, against the band, the cores lie -3.7 to
       +7.4 ps at SS and -2.8 to +12.9 ps at FF (core 5); core 4 ends
       8.1 ps early and core 1 2.8 ps early by the balance's own
       measure, outside its 2 ps tolerance.
     - serious
     - The specification now gives the offsets per core at both
       corners and says that the balance can stop outside its
       tolerance. Proposed, not built for release 1.2: reject a swap
       that takes a core past a stated FF limit, and judge both
       corners. The paths still close: band to core hold at FF +45.6 ps,
       core to band setup at SS +19.9 ps.
     - flat means per core (closure figures ``flat.func.*.clock.clk.coreN``),
       runs k07 and r05. Open.
   * - 56
     - The core's mean latency is written with an ideal edge at its
       clock pin, while the top gives the pin 13 to 22 ps of slew at
       SS. The balance then counts each core 3.0 to 6.4 ps earlier than
       flat timing at SS (1.6 to 3.3 ps at FF), growing with the pin's
       slew, more than its 2 ps tolerance; it is the +3 ps left between
       cores and band.
     - serious
     - The specification states it. Proposed, not built for release
       1.2: write the latency at the slew that the top gives the pin,
       or balance on flat arrivals.
     - the ECO's ``balanced`` line against the flat means per core,
       within 1 ps; run k07. Open.
   * - 57
     - The section gave LVT scaling as the cause of the band's 22 ps
       at SS. After the tree the LVT band stood at 454.1 / 266.6 ps;
       the ECO's faster levels moved it 20.1 ps at SS and 5.9 ps at FF,
       and left 30 SLVT and one RVT buffer in the top's tree.
     - minor
     - The specification says so. An FF check after the band's swaps
       was not added.
     - ECO log of runs k07 and r05. Text done; FF check open.
   * - 58
     - The view's tree path midpoint was said to lie 8 ps above the
       mean: that holds against 229.5 ps at SS only. Against the
       222.9 / 134.2 ps that the balance uses it is 14.9 ps at SS and
       7.4 ps at FF.
     - minor
     - The specification gives both corners and the basis.
     - none, text only. Done.
   * - 59
     - The port budgets' reference is picked over the top's registers.
       The mean over all registers, cores included, lies 2.5 ps after
       the band's at both corners, and the flat sessions reuse the
       top's reference, so their agreement at the NoC inputs is built
       in. A reference at the flat mean would take about 2.6 ps of NoC
       setup (an estimate, not a run).
     - minor
     - None: sign-off picks the reference over the top's registers, as
       the integration notes (section 4.2) state.
     - none. Open as a weakness of the flat check.
   * - 60
     - The NoC window was given in words only.
     - minor
     - The specification gives the window's terms, the worst slacks and
       the 55 hold buffers at 36 inputs in a table.
     - run k07. Done.
   * - 61
     - The 1.1 column's core insertion of 223 / 134 ps has no source in
       the 1.1 record (229.5 / 137.2 ps, with the port driver), and the
       plan's table prints 230 / 137.
     - note
     - The row says it is the same core, measured by the view step;
       the text gives both bases.
     - none, text only. Done.
   * - 62
     - The top's layout settings still say that flat hold reads a few
       ps worse than against the core's views, where the section says
       within 1 ps (band to core hold 103.6 ps at SS top and flat, core
       to band 43.0 at FF). NoC hold at FF ends at +7.5 ps, under the
       flow's 12 ps margin and over the ECO's 6 ps.
     - minor
     - The settings' comment is left as it is in release 1.2, since it
       is one of the layout's inputs; to be mended with the next layout
       change.
     - run k07. Open.
   * - 63
     - The ECO's balance swaps flavours without the approved-cell check
       that the ECO's own swaps apply.
     - note
     - The placement check of sign-off and scripts/check_targets.py
       found no cell outside the approved list on the released layout.
     - runs k07 and r05 (cells check). Open in the script.
   * - 64
     - Clock power was not measured, and the band's buffers went from
       RVT to LVT, 30 of them SLVT, so leakage rises while the tree
       has 481 buffers against 574.
     - minor
     - Sign-off's power check at both levels in the release run.
     - runs r05 and r06 (sign-off power at both levels; the clock
       network from run r06's power report): the cluster draws
       640.4 mW (1.1: 641.1), the top's logic 26.7 mW (27.5) and its
       clock network 7.20 mW (7.84). Closed.
   * - 65
     - The ECO's log ends at -17.35 ps of setup where the final report
       reads +3.6 ps.
     - note
     - The ECO's closing report reads the extraction made before its
       edits, in which the new buffer and hold nets have no parasitics
       and the rerouted core output keeps its old 38 fF; the final
       report extracts the routed top anew. Confirmed: the ECO run
       again on the routed top of run r06 before its edits, in a
       scratch copy with a path report added, closes at -17.35 ps on
       ``scan_out[34]``, where core 4's ``scan_out[2]`` pin still
       carries 40.05 fF and 102.7 ps of slew after the buffer was put
       beside it. The edited top, read afresh by
       scripts/eco_extraction_probe.tcl, reads +7.62 ps with the
       extraction from before the edits (108 new nets without
       parasitics) and +7.63 ps with the final one, and ``scan_out[34]``
       is no longer among the worst paths (scan ports +18.5 ps). The
       probe keeps the port budget reference that the ECO took, so it
       reads the NoC ports otherwise than the final report (+3.62 ps),
       which picks the reference anew. The ECO's closing line is
       therefore not a figure of the layout; the final report and
       sign-off are.
     - ECO log and probe sessions on the build of run r06. Closed; the
       ECO's closing report itself is unchanged.
   * - 66
     - The uncertainties, port budgets, cell count and approved list
       hold; the SLVT share is 14.7% at the top and 14.8% in the core,
       against 35%.
     - note
     - none
     - runs k07 and r05. Checked.

5 Release 1.3: Rounding ECO
===========================

Two findings of the review of release 1.2 wait for the next base-layer
release, because the rounding ECO (specification, section 11) freezes
the pins and the placement of release 1.2. The ECO's specification and
plan were then given a review of their own by a reviewer with no part
in them, working from the requirements and the changed sections, with
concrete cases worked through them (cases 69 to 76). Case 77 was found
by a probe of the ECO's first sign-off run, and cases 78 and 79 while
the testbench change was written.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 67
     - The NoC flit buses keep the order that the pin placer chose for
       release 1.1, frozen since: along the north edge 135 of the 255
       neighbouring pairs of ``noc_in_flit`` and 62 of the 127 of
       ``noc_out_flit`` step down in bit index. A router channel that
       arrives in bit order must cross its own wires inside the 461 ps
       that the budget gives it.
     - minor (pinout contract)
     - At the next base-layer release, each bus is placed in bit order
       by query in the pin script, agreed with the router's pin order,
       and then kept frozen. Not possible in release 1.3, whose ECO
       keeps every pin.
     - The floorplan check holds each bus to its order on its edge.
       Open.
   * - 68
     - The layout carries no spare cells, so a functional change after
       the base layers are fixed needs every layer again. A metal-only
       ECO is not possible on release 1.x, on a block placed 16 times
       per chip.
     - moderate
     - At the next base-layer release, spare groups (flops, NAND, NOR,
       inverters, multiplexers, inputs tied, dont_touch) are spread
       over the band and the cores. Release 1.3's ECO changes the base
       layers.
     - Spare count and spread per region, and a metal-only ECO run
       against a frozen base-layer check. Open.
   * - 69
     - The ECO's frozen table listed the 706 fillers under new cells.
       Sign-off's placement item compares logic cells only, so every
       filler name matched no change and the frozen check failed.
     - serious
     - Fillers are left out of the table. Those under new cells are
       reported by the ECO, and every other filler keeps its name and
       place.
     - Sign-off's frozen check of the ECO's configuration (run e03,
       release run r07). Closed.
   * - 70
     - The specification expected the sticky bit to cost 20 to 30 ps at
       SS. Synthesis rebuilds stage 3 of each lane, and the trial lost
       61 to 111 ps at the lanes (release 1.2: +90.4 ps, trial +20.5
       ps), and closed only after the repair on routed wires.
     - moderate
     - Section 11.4 gives the measured figures, and the ECO's figures
       step reads every endpoint before and after the ECO.
     - ``make eco-figures`` (endpoint_changes.txt), runs e03 and r07.
       Closed.
   * - 71
     - New gates tapped the source net of a buffer tree (lane 0's
       ``mode_2`` from 98.6 um away beside its own five-buffer chain),
       and repair, free on every net that reached a new cell, built a
       second chain and put 9 hold buffers on scan inputs of start
       registers. 851 other endpoints lost more than 2 ps of setup, the
       worst 56.5 ps.
     - moderate
     - Each input takes the nearest copy of its net, hold chains are
       never tapped, and repair may change only nets between new
       cells. New loads on start nets remain: 1,077 endpoints lose more
       than 2 ps and 64 more than 10 ps, the worst 65 ps with +318 ps
       left. A pin-by-pin comparison of start connections was not
       written; sign-off's equivalence proof covers the function.
     - Run e03 (endpoint_changes.txt). Partly closed.
   * - 72
     - The targets of section 11.5 disagreed with sign-off's counts: 766
       cells added where sign-off counts 778 with repair cells, fillers
       in cells_removed, and 2,405 nets rerouted against a bound of
       2,500.
     - minor
     - The bounds are set from sign-off's own counts of the trial with
       margin, and the text says that fillers are not counted.
     - Sign-off's goals check of the ECO's configuration (run r07).
       Closed.
   * - 73
     - The interface specification said that release 1.2 gives one more
       wherever the rules differ, but its own row -128.5 gives -128
       under both.
     - minor
     - The text limits the difference to negative ties with a quotient
       of -127.5 or more, and says that ties at -128.5 and below
       saturate under both rules.
     - Bench ``requant`` (ties at -128.5, -127.5 and 127.5). Closed.
   * - 74
     - A SCALE write and a result that enters the lanes at the same
       ``clk`` edge were not described. The result takes the old entry,
       as in release 1.2.
     - note
     - The interface specification states it.
     - None beyond the bench's SCALE write during a job, which does not
       aim at that edge. Open as a test gap.
   * - 75
     - An earlier trial moved the data pin of ``s_axi_rdata[0]`` past
       its scan multiplexer, and the sweep removed the multiplexer,
       which broke the chain. The sweep has no guard against that.
     - note
     - The endpoint is the multiplexer's functional input, and the sweep
       stops with an error if it reaches a cell that scan insertion
       added.
     - Scan shift simulation on the ECO'd top (run r07). Closed.
   * - 76
     - The trial timed functional mode only. Shift mode, flat timing,
       IR drop and power were not run, so the 1% aims were unchecked.
     - note
     - The release run signs off both modes and runs flat timing, IR
       and power on the ECO'd top.
     - Run r07. Closed there.
   * - 77
     - Sign-off's worst hold at FF depends on which register is taken as
       the port reference, the one nearest the mean clock arrival. The
       new wires move register clocks by about 0.07 ps, and the pick
       moves with them, although no cell or wire of the port paths
       changed. On layout e02 shift-mode hold at the NoC inputs read
       +6.0 ps against +7.64 ps on release 1.2, because the reference
       moved from ``u_collect.gen_buffer[5].u_buffer.entry[275]`` to
       ``u_regs.gen_scale[40].value[8]``, which the clock reaches
       1.7 ps earlier. On layout e03 shift mode reads +7.64 ps again and
       func mode +7.48 ps against +7.50 ps.
     - minor
     - None in the ECO, whose frozen clock tree leaves nothing to move.
       The aim of hold no lower than release 1.2's is missed by
       0.03 ps in func mode by this reading.
     - Probe of both layouts with sign-off's reference helper (p01),
       sign-off of e03 and r07. Open.
   * - 78
     - A negative tie at shift 47 (``p = -2**46``, a row of the
       interface specification's table) cannot be produced by a job:
       the accumulator stays within 288 products of INT8 values, so
       ``|p|`` stays below about 2**38.2 and the highest reachable tie
       is at shift 38.
     - note
     - The interface specification says so. The bench covers ties up to
       shift 38 and the largest products at shifts 39 to 47; the lane is
       tested alone over every shift to 47.
     - Bench ``requant`` and tests/requant_lane_tb.sv (``make
       lane-test``). Closed.
   * - 79
     - The ports do not show when a result enters the lanes, so a SCALE
       write during a job can only be judged where no result is in
       flight; at any other moment a few results may take either entry.
     - note
     - The bench writes the table while a two-row job waits for its
       second row, and checks the rows against the old and the new
       entries.
     - Bench ``requant``. Closed for that point of a job.

6 Release 1.4: Top Layout
=========================

Release 1.4 builds the top anew from release 1.3's RTL (specification,
section 12). Case 80 was found by reading the top's timing ECO against
its own comments. Cases 81 to 83 came from the first layouts built with
the mended ECO (runs t06 to t10, runs/top-06-hold-pass.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 80
     - The hold pass of the top's timing ECO gave a cell on a hold-short
       path a faster flavour (SL to R, R to L, L none) where its comment
       asks for a slower one. A faster cell never costs setup, so the
       swap always stayed, the endpoint stayed short, and the delay
       buffers at the end paid its hold back with setup. On release
       1.2's routed top the pass made 233 cells faster (R to L) and 186
       slower (SL to R).
     - moderate
     - The pass takes the next slower flavour (SL to L, L to R, R none).
       The other flavour steps of the flow (setup, slew, the clock
       balance) were read and use the right order.
     - ECO log of runs t06 and r08: every swap of the hold pass is
       slower. Closed.
   * - 81
     - On the new layout, repair had driven three core scan outputs
       (``scan_out[11]``, ``[12]`` and ``[37]``) to the south pins
       through chains of seven to nine buffers, which the legalizer had
       scattered along the crowded row channel. One chain spanned
       107 um of channel for 36 um of distance, and the ports missed
       their 709 ps budget by up to 66 ps in func mode. The ECO's port
       buffer step did not act, because the core's own net was short.
     - serious
     - The ECO removes a buffer chain between a core output and an
       output port that misses setup, and the strong buffer beside the
       core's pin drives the port.
     - Run t07: the three ports keep +11 ps or more. Closed.
   * - 82
     - The ECO's delay buffers assumed 22 ps of setup cost at SS. On the
       NoC inputs a BUFx2 takes 23 to 34 ps, and ``noc_in_flit[49]``
       ended 5 ps short of setup. Undoing such buffers left hold at
       -0.5 ps, since the inputs' setup and hold share a window of 10
       to 15 ps and one buffer is a step of about 23 ps at SS for 12 ps
       at FF.
     - serious
     - A buffer that takes setup under the ECO's margin is paid back by
       the path's other cells, each one flavour faster, while hold keeps
       3 ps; where the cells can't pay, the buffer is removed again.
     - Runs t08 to t10, and sign-off of r08. Closed.
   * - 83
     - The new top's tree reaches the clock pins of cores 4 and 5 at 259
       and 278 ps at SS (cores 0 to 3: 225 to 247 ps), because the tree
       builder placed the lower row's branch buffer at x = 152 um, 47 um
       west of where release 1.2's tree had it. The balance, which swaps flavours only, leaves
       core 5 30 ps after the band at SS. The late cores move the mean
       arrival, and with it the port reference, later, which narrows
       the NoC inputs' window.
     - moderate
     - None in release 1.4, whose scope keeps the flow's tree. The
       balance could resize or move branch buffers.
     - ECO log of runs t06 and r08. Open.
