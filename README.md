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
from the routed top of release run r08 (commit 15f5dc8, release 1.4).

## Status: release 1.4, signed off

**Release 1.4 is commit 15f5dc8, and it is signed off.** From a clean
checkout with an empty build folder (run r08, runs/release-1.4.rst),
`make signoff` built both levels, whose core DEF equals release 1.2's
byte for byte, and gave **SIGNOFF PASS for `sce_core` (28 checks) and
for `rognac_sce` (30 checks)**, recorded; the top's configuration plants
the old tie rounding as a fault, which the bench catches. The project's
own checks then passed: check_flow.py --strict 8 of 8, the lane
testbench, and check_targets.py 14 of 14 (flat timing, scan shift,
four-state reset, latency, floorplan, cells). `signoff run --release`
then gave SIGNOFF PASS for both (29 and 31 checks), and `make handoff`
built the 22 hand-off files, 6 marked as estimates, under the clean
commit. signoff/pending is empty.

Release 1.4 builds the top anew from release 1.3's RTL, testbench and
reference model, which rtl/, tb/ and model/ hold: an INT8 tie rounds
away from zero and the ID register reads 0x5CE0_0101 (doc/interface.rst,
sections 6.3 and 7.2). The hold pass of the top's timing ECO now gives a
cell on a hold-short path the next slower flavour (SLVT to LVT, LVT to
RVT); it took a faster one before, so its swaps cost hold and the delay
buffers after it bought the hold back with setup (design review, case
80). On the new layout the ECO also removes repair buffer chains that
the legalizer had spread along the row channel between a core output
and an output port, and pays for each delay buffer that takes setup
under its margin with faster flavours on the same path (cases 81 and
82, doc/specification.rst, section 12). The outline, the pins and their
order, the floorplan, the constraints and the power grid are those of
release 1.3, and the core partition is not touched: its routed DEF and
views equal release 1.2's.

Release 1.3 (commit 8c07d24) was an ECO on release 1.2's routed top.
Its make include (flow/rognac_sce_eco/), patches (eco/), sign-off
configurations (signoff/rognac_sce_eco.toml and its frozen table),
fault (tests/faults/eco_ties_upward.patch), mutant script
(scripts/eco_mutants.py), and its equivalence target and repair hook in
tools/ stay in the tree, outside the build and CI; they run at commit
8c07d24, where rtl/ holds release 1.2's RTL. Release 1.2 is commit
460c2c9.

The targets of the specification against the release run's figures
(r08, commit 15f5dc8) are given below, with release 1.3's top figures
(r07) in brackets where they changed. The core is unchanged, and its
figures equal release 1.3's.

| Target | Limit | Core `sce_core` | Top `rognac_sce` (1.3 in brackets) | Source |
|---|---|---|---|---|
| Setup, every mode and corner | >= 0 | +57.8 ps | +4.43 ps (+3.80) | sign-off `slack`, r08 |
| Hold, every mode and corner | >= 0 | +12.0 ps | +3.49 ps, shift at FF; func +5.27 ps (+7.48) | sign-off `slack`, r08 |
| Static IR drop per rail | 1.5% per level | 0.85% | 1.22% (VDD) / 0.85% (VSS) (1.20% / 0.86%) | sign-off `ir`, r08 |
| Die area | core <= 27,000, top <= 193,000 um2 | 26,291 um2 | 192,083 um2 | sign-off `goals`, r08 |
| DRC | 0 | 0 (54 of 270 windows drawn) | 0 (386 of 1,927 windows drawn) | sign-off `drc`, r08 |
| Mutants caught | 85%, control 70% | 100%, 100% | 96.7%, 100% | sign-off `mutants`, r08 |
| Lines and branches covered | 90% | 100% / 100% | 100% / 100% | sign-off `coverage`, r08 |
| Flat setup and hold across the hierarchy, func and shift, SS and FF | >= 0 | within the cores +57.7 / +13.7 ps | +4.5 ps setup (+3.8), +5.2 ps hold (+7.5) | scripts/flat_timing.tcl, r08 |
| Flow's own final report | >= 0 | +51.1 / +13.4 ps | +4.4 / +5.3 ps (+3.8 / +7.5) | scripts/check_flow.py --strict, r08 |
| Every instance on the approved list | 0 off the list | 0 | 0 | scripts/check_cells.py, r08 |
| SLVT share of standard cells | <= 35% | 14.8% | 10.7% (14.6%) | scripts/check_cells.py, r08 |
| Throughput, workload run | >= 30.4 MACs/cycle | 31.99 | 31.99 | sign-off `bench`, r08 |
| Flit at north pins to line buffer | <= 6 cycles | 6 (E1+5) | | scripts/latency_check.sh, r08 |
| Channels between cores | <= 12 um | | 11.664 and 11.88 um | scripts/check_floorplan.py, r08 |
| Scan chains | 8 per core, 4 at the top | 8 x 900 | 52 in all | scripts/scan_shift_sim.py, r08 |
| Clock insertion, mean, SS / FF | | 230 / 138 ps (core's own) | top 455.2 / 265.9 ps, cores 463.1 / 285.8 ps (434.1 / 260.7, 437.0 / 263.7) | make handoff-clock, r08 |
| Workload power, TT | | 102.3 mW | 640.2 mW (cluster, 3.33 W/mm2, estimate; 640.4) | sign-off `power`, r08 |
| Placed standard cells | 42,000 / 32,000 estimated | 36,815 | 50,747 (50,895) | sign-off `placement`, r08 |

The cluster places 6 x 36,815 + 50,747 = 271,637 standard cells (tap,
filler and decap cells excluded) against the 284,000 that the
specification estimated. The core needs fewer cells than the estimate
(29,088 synthesized, 36,815 after scan, tree and repair), and the top
more (35,712 synthesized, 50,747 placed); no logic was added to reach a
size. Trial synthesis at the other accepted sizes
(runs/core-00-sizing.rst) gave 18,830 cells at `DENSE_CH` = 8 and about
49,000 at 32, so 16 stays, the only size with 32 MACs per cycle.

## Release 1.4 against release 1.3

The figures below are sign-off's unless the row names another source,
from runs r08 and r07, in ps unless marked. Release 1.3's top is
release 1.2's routed top with the rounding ECO, and its timing ECO ran
the old hold pass; the ECO-log rows of release 1.3 are counted on
release 1.2's routed top rebuilt from commit 8c07d24, whose routed DEF
equals r07's start. The release has no aims beyond sign-off.

| Figure | Release 1.3 (r07) | Release 1.4 (r08) |
|---|---|---|
| Top setup, func, SS / TT / FF | +3.80 / +72.24 / +105.30 | +4.43 / +73.63 / +110.35 |
| Top hold, func, FF / SS | +7.48 / +11.79 | +5.27 / +15.99 |
| Top hold, shift, FF / SS | +7.64 / +11.79 | +3.49 / +16.45 |
| NoC inputs, worst setup (func, SS) | +3.80 | +5.15 (`noc_in_flit[162]`) |
| NoC inputs, worst hold (func / shift, FF) | +7.48 / +7.64 | +5.27 / +3.49 (`noc_in_flit[166]`) |
| Flat setup / hold, worst (own check) | +3.8 / +7.5 | +4.5 / +5.2 |
| Hold pass, slower swaps (ECO log) | 186 (SLVT to RVT) | 667 (403 SLVT to LVT, 264 LVT to RVT) |
| Hold pass, faster swaps (ECO log) | 233 (RVT to LVT) | none |
| Delay buffers added by the ECO | 55 | 114, paid for by 39 faster cells |
| Placed cells (top) | 50,895 | 50,747 |
| SLVT share (top, own check) | 14.6% | 10.7% |
| Static IR drop, VDD / VSS | 1.20% / 0.86% | 1.22% / 0.85% |
| Workload power, cluster | 640.42 mW | 640.16 mW |
| Clock network power (top) | 7.205 mW | 7.301 mW |
| Wire length (top) | 847,210 um | 867,189 um |

The new layout needs more swaps and buffers than release 1.2's, because
its tree reaches cores 4 and 5 late: their clock pins at 259 and 278 ps
at SS against 225 to 247 ps for cores 0 to 3, where release 1.2's tree
reached all six within 11 ps. The tree builder placed the lower row's
branch buffer 47 um west of where release 1.2's tree had it, and the
balance, which swaps flavours only, leaves core 5 30 ps after the band
at SS (design review, case 83). The late cores move the mean arrival
and with it the port reference later, and the NoC inputs, clocked early
near the root, lose setup. Runs t06 to t10 (runs/top-06-hold-pass.rst)
show how the layout was closed.

## RTL freeze

The RTL was frozen at commit 6783f9a (rtl/). Commit 3492add changed it
afterwards for review case 21 and the cases of the second review
(doc/design_review.rst, section 3): `axi_rst_n` now passes four `clk`
stages with a write block ahead of the AXI register reset, a write needs
its valids, W1C clears spare events from the write edge on, and STATUS
busy is registered. Commit 338d6b3 brought release 1.3's rounding and ID
change into rtl/ (specification, section 11). The routed outlines are
147.312 x 178.47 um for the core (26,291 um2) and 469.584 x 409.05 um
for the top (192,083 um2), with column channels of 11.664 um, a row
channel of 11.88 um and a 35.91 um band, as the routed DEFs give them.

## Open items

None of these stops sign-off; each is a weakness to know of.

- The NoC flit buses keep the pin order of release 1.1, in which about
  half of the neighbouring pins step down in bit index, and the layout
  has no spare cells, so the next functional change needs every layer
  again (design review, cases 67 and 68). Release 1.4 builds every
  layer of the top, but its scope kept the pins and added no cells
  beyond the flow's, so both wait for the next release that may change
  the pinout.
- The top's tree reaches cores 4 and 5 late, and core 5 lies 30 ps
  after the band at SS after the balance (design review, case 83).
  The cores' balance aim of 5 ps (cases 55 and 56) is further off than
  in release 1.2.
- The top's setup margin is +4.43 ps (func, SS) and its hold
  margin +3.49 ps, against release 1.2's aim of +10 ps of setup,
  which was never met. The NoC inputs' setup and hold share windows of
  10 to 15 ps, so a chip tree or a metal ECO in the band can reopen
  them.
- Sign-off's worst hold at the ports depends on which register it takes
  as the port reference; shift-mode hold moved by 1.1 ps between runs
  t09 and t10 at ends that no change touched (design review, case 77).
- A SCALE write and a result that enter the lanes at the same edge are
  specified but not aimed at by the bench (case 74), and ties at shifts
  of 39 and more, which no job can make, are tested at the lane only
  (case 78, `make lane-test`).
- Design review cases still open: 55 and 56 (the balance's corners and
  the slew at the core pin), 57 (no FF check after the band's flavour
  swaps), 59 (the flat check reuses the top's port reference), 62 (a
  comment in the top's layout settings says flat hold reads a few ps
  worse than against the core's views) and 63 (the balance swaps
  without the approved-cell check; sign-off's placement check and
  scripts/check_cells.py found no cell off the list). Case 71 (new
  loads of release 1.3's ECO on start nets) applies to release 1.3
  only.
- One top mutant (the collector's side-buffer valid reset) survives.
  No legal reset can show it: the proof is in doc/specification.rst,
  section 5.2, and doc/design_review.rst, case 28, gives the bench test
  `reset_hold` and a probe with shortened resets.
- DRC ran on the windows that the sign-off command draws, 54 of 270 at
  the core and 386 of 1,927 at the top. Further draws with other seeds
  on the release 1.1 layouts passed too, 129 core windows over five
  draws and 568 top windows over two (runs/release-1.1.rst, section 4);
  the core's layout is unchanged. The other windows of release 1.4's
  top were not checked.
  Markers of the rules that the kit's stock blocks break are counted but
  not judged.
- The SRAM macros have typical-only timing views; paths through them and
  every view that times them are estimates, and their power is the
  placeholder figure plus the specification's per-macro power.
- The bench's Verilator build compiles for 20 to 30 minutes on this
  machine (one very long trigger function), so `make test` runs the
  four-state simulator only; the Verilator runs are sign-off's bench
  check, which builds them its own way in about a minute. Built at
  `-O0`, the bench compiled in under 3 minutes, but its twelve runs
  then took 92 s against the script's budget of 40 s.

## Build and test

The project needs the installed tools listed in tools/README.rst (synthesis,
place and route, the four-state simulator, the equivalence checker,
OpenROAD, Verilator, KLayout, the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`) and the sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: the bench, the reference model and lane checks, sign-off's function checks at both levels (bench, coverage, mutants), both flows to routing, early constraint checks, floorplan and cell checks, equivalence of the core and the top |
| `make test` | the bench in the four-state simulator, the reference model check and the lane testbench (`make lane-test`) |
| `make` | every result from the committed files: both levels to GDS, with figures and pictures |
| `make signoff` | `make`, then the sign-off command on the core and the top (recorded), then the project's own checks, all of which must pass |
| `make handoff` | the hand-off views of the core and the top into build/handoff, with a manifest (doc/integration.rst, section 1) |
| `python3 scripts/check_targets.py` | the project's own checks: flat timing in both modes at both corners, scan shift, four-state reset, latency, floorplan, cells |

`build/` should be a link to a folder outside the checkout, such as
`/var/cache/rognac/build`; CI starts with an empty one. `.ci/run`
(which calls `make ci`) passed on commit 15f5dc8 in 1,507 s (25 minutes),
from a fresh clone with an empty build folder and an empty HOME, beside
release run r08 (runs/excerpts/ci-15f5dc8.txt); the commits after it
change only records and documents.

## Hand-off

`make handoff` builds, for the core and the top of release 1.4,
the GDS (cores merged into the top), LEF abstracts, Liberty at SS, TT and FF (each in a session of its
own, without port drivers), routed netlists, SPEF, the stand-alone SDC
of each mode with the port budget reference resolved to numbers, the
approved cell list with its script, and a report of the clock insertion
delay. The views that rest on the SRAMs' typical-only timing are marked
as estimates in the manifest. doc/integration.rst tells an integrator
how to use them, and its section 11 what changed from release 1.3.

## Documents

- doc/specification.rst: the cluster specification with its floorplan and clocking
- doc/interface.rst: ports, packets, registers and resets
- doc/design_review.rst: review findings and their tests, and the changes after RTL freeze
- doc/integration.rst: notes for chip integration
- model/README.rst: the bit-exact reference model of the cluster
- runs/: the run table and the record of each decisive run
- tools/README.rst: the tools, their versions and the step each runs
