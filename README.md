# Rognac-SCE

Rognac-SCE is one channel-permuted 2:4 sparse convolution cluster of a
vision inference accelerator, implemented on ASAP7 at 1.41 GHz (709 ps,
SS, 0.63 V, 100 C) under the product's yield-approved cell list. Six
hardened `sce_core` partitions, each with 11 SRAM macros, stand under the
`rognac_sce` top, which holds the NoC port, the distributor, the
requantizing output collector and the AXI4-Lite registers. Each core
undoes the offline channel permutation with a 64-to-16 byte crossbar and
retires 32 nonzero INT8 MACs per cycle.

![Routed top: six cores in two rows of three under the north band](doc/images/rognac_sce.png)

The picture is made by `make readme-picture` (flow/rognac_sce/picture.tcl)
from the routed top of run t05 (flow of commit c99a0c4), the layout of run r01.

## Status

**Not signed off at this commit.** `make signoff` was run from a clean
checkout (layouts built with an empty build folder at commit 4d1af6d;
sign-off and the own checks rerun at commit 54665b9 on those layouts,
after a bench-only change). It gave **SIGNOFF PASS for `sce_core`** (27
checks, the die-area goal in) and every project check passed (14 of 14
targets, 8 of 8 flow checks, strict). The top level was not signed off
in that run: `make signoff` listed only the core in `SIGNOFF_LEVELS`,
an error fixed in the commit after it. The top's routed layout of that
run was read by sign-off's `slack`, `electrical` and `clocks` checks
only (`--only`, layout of commit c99a0c4, same flow): setup +0.45 ps,
hold +1.69 ps, all pass. Its whole sign-off run is the first open item.
The last whole top sign-off (SIGNOFF PASS, run t04) was on the RTL
before the reset change.

The targets of the specification against the measured results are given
below. Core figures come from the clean-checkout sign-off run (r01, commit
54665b9). Top figures are from the final report of run t05 (flow of
commit c99a0c4, timed as sign-off times it) and sign-off `--only` where
marked; the IR, DRC and mutant figures of the top are still those of
run t04, on the RTL before the reset change.

| Target | Limit | Core `sce_core` | Top `rognac_sce` | Source |
|---|---|---|---|---|
| Setup, every mode and corner | >= 0 | +57.8 ps (sign-off r01) | +0.45 ps (sign-off `slack`, --only) | sign-off |
| Hold, every mode and corner | >= 0 | +12.0 ps (sign-off r01) | +1.69 ps (sign-off `slack`, --only) | sign-off |
| Static IR drop per rail | 1.5% per level | 0.85% | 1.09% / 0.81% (t04, old RTL) | sign-off `ir` |
| Die area | core <= 27,000, top <= 193,000 um2 | 26,291 um2 | 192,083 um2 (routed DEF) | sign-off `goals` |
| Flat setup and hold across the hierarchy, func and shift, SS and FF | >= 0 | | +0.4 ps setup, +2.7 ps hold (worst) | scripts/flat_timing.tcl, r01 |
| Flow's own final report of the top | >= 0 | +51.1 / +13.4 ps | +0.5 / +2.8 ps | scripts/check_flow.py --strict, r01 |
| Every instance on the approved list | 0 off the list | 0 | 0 | scripts/check_cells.py, r01 |
| SLVT share of standard cells | <= 35% | 14.8% | 12.7% | scripts/check_cells.py, r01 |
| Throughput, workload run | >= 30.4 MACs/cycle | 31.99 | 31.99 | bench, r01 |
| Flit at north pins to line buffer | <= 6 cycles | 6 (E1+5) | | scripts/latency_check.sh, r01 |
| Channels between cores | <= 12 um | | 11.664 and 11.88 um | scripts/check_floorplan.py, r01 |
| Scan chains | 8 per core, 4 at the top | 8 x 900 | 52 in all | scripts/scan_shift_sim.py, r01 |
| Clock insertion, mean, SS / FF | | 230 / 138 ps (core's own) | band 456 / 251 ps, cores 440 to 460 / 251 to 276 ps | flat_timing.tcl, t05 |
| Placed standard cells | 42,000 / 32,000 estimated | 36,815 | 56,205 | scripts/check_cells.py |

The cluster places 6 x 36,815 + 56,205 = 277,095 standard cells (tap,
filler and decap cells excluded) against the 284,000 that the
specification estimated. The core needs fewer cells than the estimate
(29,088 synthesized, 36,815 after scan, tree and repair), and the top
more (35,398 synthesized, 56,205 placed, most of the difference hold
buffers at the NoC ports and scan muxes); no logic was added to reach a
size. Trial synthesis at the other accepted sizes (runs/core-00-sizing.rst)
gave 18,830 cells at `DENSE_CH` = 8 and about 49,000 at 32, so 16 stays,
the only size with 32 MACs per cycle. The RTL supports only 16 at the
weight banks and the write queue's group limit.

## RTL freeze

The RTL was frozen at commit 6783f9a (rtl/). Commit 3492add changed it
afterwards for review case 21 and the cases of the second review
(doc/design_review.rst, section 3): `axi_rst_n` now passes four `clk`
stages with a write block ahead of the AXI register reset, a write needs
its valids, W1C clears spare events from the write edge on, and STATUS
busy is registered. The routed outlines are 147.312 x 178.47 um for the
core (26,291 um2) and 469.584 x 409.05 um for the top (192,083 um2), with
column channels of 11.664 um, a row channel of 11.88 um and a 35.91 um
band, as the routed DEFs give them.

## Open items

- The top's whole sign-off run on the new RTL and layout (r01 signed off
  the core only, see Status). Until it passes, the top is not signed off.
- The NoC input window is thin: +0.45 ps setup and +1.69 ps hold at
  sign-off, set by the port budgets and 5% derate on about 450 ps of
  insertion on both sides (runs/top-05-closure.rst).
- The insertion delay grew to 456 ps (SS) with the new netlist. The
  cores' mean is balanced to 6.8 ps of the band's at SS, but lies 13 ps
  later at FF, since the core's own tree scales less between corners.
- The release run (`signoff run --release` at both levels) and
  `make handoff` from the release commit were not run. The figures in
  doc/integration.rst (pin extents, clock insertion) come from the
  layout of run t04 and must be refreshed from the release run.
- Review findings R3, R4 and R12 are stated from simulation and have no
  bench check at their exact edges (doc/design_review.rst, section 3).
- One top mutant (the collector's side-buffer valid reset) stays listed;
  the argument why no legal reset shows it is in doc/design_review.rst,
  case 28, and bench `reset_hold` runs the minimum reset with the output
  held.
- The top's DRC ran on 386 of 1,927 windows, as the sign-off command
  draws them (t04).
- The SRAM macros have typical-only timing views; paths through them are
  estimates, and their power is the placeholder figure plus the
  specification's per-macro power.

## Build and test

The project needs the installed tools listed in tools/README.rst (synthesis,
place and route, the four-state simulator, the equivalence checker,
OpenROAD, Verilator, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`) and the sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, sign-off function checks, both flows to routing, early constraint checks, floorplan and cell checks, equivalence |
| `make test` | the bench in both simulators and the reference model check |
| `make` | every result from the committed files, both levels to GDS |
| `make signoff` | `make`, then the sign-off command on each level (core first, recorded), then the project's own checks, all of which must pass |
| `make handoff` | the hand-off views into build/handoff, with a manifest (doc/integration.rst, section 1) |
| `python3 scripts/check_targets.py` | the project's own checks: flat timing in both modes at both corners, scan shift, four-state reset, latency, floorplan, cells |

`build/` should be a link to a folder outside the checkout, such as
`/var/cache/rognac/build`; CI starts with an empty one.

## Hand-off

`make handoff` builds, for both levels, the GDS (cores merged into the
top), LEF abstracts, Liberty at SS, TT and FF (each in a session of its
own, without port drivers), routed netlists, SPEF, the stand-alone SDC
of each mode with the port budget reference resolved to numbers, the
approved cell list with its script, and a report of the clock insertion
delay. The views that rest on the SRAMs' typical-only timing are marked
as estimates in the manifest. doc/integration.rst tells an integrator
how to use them.

## Documents

- doc/specification.rst: the cluster specification with its floorplan and clocking
- doc/interface.rst: ports, packets, registers and resets
- doc/design_review.rst: review findings and their tests, and the changes after RTL freeze
- doc/integration.rst: notes for chip integration
- model/README.rst: the bit-exact reference model of the cluster
- runs/: the run table and the record of each decisive run
- tools/README.rst: the tools, their versions and the step each runs
