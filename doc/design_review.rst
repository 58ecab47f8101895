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
     - Open. The assertion is still asynchronous. Synchronizing it to
       ``clk`` and blocking table writes and strobes before the AXI
       registers clear is the planned fix.
     - none yet (zero-delay simulation cannot show it)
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
