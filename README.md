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

The picture is made by `make eco-readme-picture` (flow/rognac_sce/picture.tcl)
from the ECO'd top of release run r07 (commit 8c07d24, release 1.3).

## Status: release 1.3, signed off

**Release 1.3 is commit 8c07d24, and it is signed off.** From a clean
checkout with an empty build folder (run r07, runs/release-1.3.rst),
`make signoff` built release 1.2's two levels again, whose routed DEFs
equal release 1.2's byte for byte, made the rounding ECO on the routed
top, and gave **SIGNOFF PASS for `sce_core` (28 checks) and for the
ECO's configuration `rognac_sce_eco` (31 checks)**, recorded. The
project's own checks then passed on the ECO'd top: check_flow.py
--strict 12 of 12, the frozen table equal to the build's, the patched
copy's bench (12 of 12 runs in the four-state simulator), reference
model, 15 of 15 mutants of the new logic, the lane testbench, and
check_targets.py 14 of 14 (flat timing, scan shift, four-state reset,
latency, floorplan, cells). `signoff run --release` then gave SIGNOFF
PASS for both (29 and 32 checks), and `make handoff` built the 22
hand-off files, 6 marked as estimates, from the ECO'd top, under the
clean commit. The frozen start's own sign-off
is release 1.2's (runs r05 and r06) and was not run again.
signoff/pending is empty.

Release 1.3 makes the output collector round an INT8 tie away from zero,
as the product's software reference does, and the ID register read
0x5CE0_0101 (doc/interface.rst, sections 6.3 and 7.2). It is an ECO on
release 1.2's routed top (doc/specification.rst, section 11):

- The RTL, reference model and testbench changes are patches in eco/,
  which make applies to a copy under the build folder; rtl/, tb/ and
  model/ stay those of release 1.2, and so do the scripts and
  constraints that build release 1.2's databases.
- The patched RTL is synthesized with the top's script, and the fan-in
  cones of the 33 changed registers (the lanes' INT8 results and bit 0
  of the AXI read data) are compared with the routed netlist cell by
  cell. The unmatched part, 766 cells, is placed with every start cell
  locked, routed incrementally and repaired on new cells and nets only;
  583 cells that lost every load are removed, and 2,354 nets are routed
  again (flow/rognac_sce_eco/).
- Sign-off's frozen check holds ports, pins, pin order, outline,
  placement (the removed cells listed with their reason in
  signoff/rognac_sce_eco.frozen.toml) and the clock tree. The core is
  not touched. The ECO'd netlist is proved equal to the patched RTL.
- A fault that restores the old rounding in the patched copy fails the
  bench's `requant` run, as sign-off's faults check requires.

Release 1.2 is still built: `make` rebuilds its databases unchanged
(the ECO starts from them), and `make signoff-1.2` signs it off with its
own configuration, signoff/rognac_sce.toml. `.ci/run` passed on
8c07d24 in 37 minutes from a fresh clone with an empty HOME, beside
the release run; it runs release 1.2's locked top RTL and bench as the
lock only, and the patched copy's bench, coverage and mutants.

Since 8c07d24 only records, documents and one make target have landed:
the run record, excerpts, the recorded figures of the ECO's configuration
in runs/signoff.csv, the integration notes for 1.3, the interface
specification's note that no job can make a tie at a shift of 39 or
more, review cases 77 to 79, this README and its picture, and
`make eco-readme-picture`, which draws it. None changes the design, the
layout or a check.

The targets of the specification against the release run's figures
(r07, commit 8c07d24) are given below, with release 1.2's top figures
(r06) in brackets where they changed. The core is unchanged, and its
figures in r07 equal release 1.2's.

| Target | Limit | Core `sce_core` | ECO'd top `rognac_sce` (1.2 in brackets) | Source |
|---|---|---|---|---|
| Setup, every mode and corner | >= 0 | +57.8 ps | +3.80 ps (+3.62) | sign-off `slack`, r07 |
| Hold, every mode and corner | >= 0 | +12.0 ps | +7.48 ps (+7.50) | sign-off `slack`, r07 |
| Static IR drop per rail | 1.5% per level | 0.85% | 1.20% (VDD) / 0.86% (VSS) | sign-off `ir`, r07 |
| Die area | core <= 27,000, top <= 193,000 um2 | 26,291 um2 | 192,083 um2 | sign-off `goals`, r07 |
| DRC | 0 | 0 (54 of 270 windows drawn) | 0 (386 of 1,927 windows drawn) | sign-off `drc`, r07 |
| Mutants caught | 85%, control 70% | 100%, 100% | 96.7%, 100%; the new logic 15 of 15 | sign-off `mutants`, scripts/eco_mutants.py, r07 |
| Lines and branches covered | 90% | 100% / 100% | 100% / 100% | sign-off `coverage`, r07 |
| Flat setup and hold across the hierarchy, func and shift, SS and FF | >= 0 | within the cores +57.7 / +13.7 ps | +3.8 ps setup (+3.6), +7.5 ps hold | scripts/flat_timing.tcl, r07 |
| Flow's own final report | >= 0 | +51.1 / +13.4 ps | +3.8 / +7.5 ps (+3.6 / +7.5) | scripts/check_flow.py --strict, r07 |
| Every instance on the approved list | 0 off the list | 0 | 0 | scripts/check_cells.py, r07 |
| SLVT share of standard cells | <= 35% | 14.8% | 14.6% (14.7%) | scripts/check_cells.py, r07 |
| Throughput, workload run | >= 30.4 MACs/cycle | 31.99 | 31.99 | sign-off `bench`, r07 |
| Flit at north pins to line buffer | <= 6 cycles | 6 (E1+5) | | scripts/latency_check.sh, r07 |
| Channels between cores | <= 12 um | | 11.664 and 11.88 um | scripts/check_floorplan.py, r07 |
| Scan chains | 8 per core, 4 at the top | 8 x 900 | 52 in all | scripts/scan_shift_sim.py, r07 |
| Clock insertion, mean, SS / FF | | 230 / 138 ps (core's own) | top 434.1 / 260.7 ps, cores 437.0 / 263.7 ps (within 0.2 ps of 1.2) | make handoff-clock, r07 |
| Workload power, TT | | 102.3 mW | 640.4 mW (cluster, 3.33 W/mm2, estimate) | sign-off `power`, r07 |
| Placed standard cells | 42,000 / 32,000 estimated | 36,815 | 50,895 (50,712) | sign-off `placement`, r07 |

The cluster places 6 x 36,815 + 50,895 = 271,785 standard cells (tap,
filler and decap cells excluded) against the 284,000 that the
specification estimated. The core needs fewer cells than the estimate
(29,088 synthesized, 36,815 after scan, tree and repair), and the top
more (35,712 synthesized, 50,895 placed); no logic was added to reach a
size. Trial synthesis at the other accepted sizes
(runs/core-00-sizing.rst) gave 18,830 cells at `DENSE_CH` = 8 and about
49,000 at 32, so 16 stays, the only size with 32 MACs per cycle.

## Release 1.3 aims against release 1.2

The aims of the ECO are not sign-off limits. They are read on sign-off's
figures of runs r06 and r07, in ps unless marked.

| Aim | Release 1.2 (r06) | Release 1.3 (r07) | State |
|---|---|---|---|
| Top setup no lower, every mode and corner | +3.62 (func, SS) | +3.80 (func, SS) | met |
| Top hold no lower, every mode and corner | +7.50 (func, FF), +7.64 (shift, FF) | +7.48 (func, FF), +7.64 (shift, FF) | **missed by 0.03 ps** in func mode: no port path changed, but the register that sign-off takes as the port reference, the one nearest the mean clock arrival, moved with 0.07 ps of clock change (design review, case 77) |
| Flat setup and hold no lower | +3.6 / +7.5 | +3.8 / +7.5 | met |
| SLVT share within 1% | 14.7% | 14.6% | met |
| Static IR drop within 1% | 1.199% / 0.863% | 1.199% / 0.863% | met |
| Workload power within 1% | 640.40 mW | 640.42 mW | met |
| ECO targets (specification, section 11.5) | | 766 added (<= 1,000), 583 removed (<= 800), 0 moved, 2,354 nets rerouted (<= 3,000) | met |

The lanes' result registers keep +24.6 ps of setup at SS (release 1.2:
+90.4 ps), because synthesis rebuilds the lanes' last stage rather than
adding one gate. New loads on start nets slow 1,077 other endpoints by
more than 2 ps of setup, the worst by 65 ps on `s_axi_rdata[21]` with
+318 ps left (runs/excerpts/r07-endpoint_changes.txt).

Release 1.2's aims against release 1.1, and how they were reached, are
in runs/release-1.2.rst and runs/clock-07-lvt.rst: the top's setup aim
of +10 ps and a shorter FF insertion were missed there, and still are.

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

None of these stops sign-off; each is a weakness to know of.

- The NoC flit buses keep the pin order of release 1.1, in which about
  half of the neighbouring pins step down in bit index, and the layout
  has no spare cells, so the next functional change needs every layer
  again (design review, cases 67 and 68). Both wait for the next
  base-layer release, because release 1.3's ECO keeps every pin and
  placed cell.
- Sign-off's worst hold at the ports depends on which register it takes
  as the port reference, which can move by a 0.07 ps change of the clock
  arrivals; release 1.3 reads 0.03 ps less func-mode hold than release
  1.2 for that reason alone (design review, case 77).
- The ECO's new cells load start nets that also feed unchanged logic:
  1,077 other endpoints lose more than 2 ps of setup, none below +24.6
  ps, and no pin-by-pin comparison of the start's connections was
  written; sign-off's equivalence proof covers the function (case 71).
  A SCALE write and a result that enter the lanes at the same edge are
  specified but not aimed at by the bench (case 74), and ties at shifts
  of 39 and more, which no job can make, are tested at the lane only
  (case 78).
- The top's setup margin is +3.8 ps at the NoC input registers (func,
  SS), against the release's aim of +10 ps (section above). The NoC
  inputs' setup and hold share one window of about 11 ps, set by the
  port budgets and 5% derate on each side of about 434 ps of insertion,
  so a chip tree or a metal ECO in the band can still reopen it.
- The insertion delay is no shorter at FF than in release 1.1 (band
  260.7 ps against 250.6), and core 5 lies 7.4 ps (SS) and 12.9 ps (FF)
  after the band, outside the 5 ps aim; the balance judges SS only
  (design review, cases 55 and 56).
- Design review cases still open: 55 and 56 (the balance's corners and
  the slew at the core pin), 57 (no FF check after the band's flavour
  swaps), 59 (the flat check reuses the top's port reference), 62 (a
  comment in the top's layout settings says flat hold reads a few ps
  worse than against the core's views; left unchanged in release 1.2
  since it is a layout input) and 63 (the ECO's balance swaps without
  the approved-cell check; sign-off's placement check and
  scripts/check_cells.py found no cell off the list).
- One top mutant (the collector's side-buffer valid reset) survives.
  No legal reset can show it: the proof is in doc/specification.rst,
  section 5.2, and doc/design_review.rst, case 28, gives the bench test
  `reset_hold` and a probe with shortened resets.
- DRC ran on the windows that the sign-off command draws, 54 of 270 at
  the core and 386 of 1,927 at the top. Further draws with other seeds
  on the release 1.1 layouts passed too, 129 core windows over five
  draws and 568 top windows over two (runs/release-1.1.rst, section 4);
  the core's layout is unchanged. The top's release 1.2 layout passed
  the default draw and a second one with seed 2 (386 windows each, run
  r06's build); how far the two draws overlap was not counted. The ECO'd
  top of release 1.3 passed the default draw (run r07), and how many of
  its windows hold new cells was not counted. The other windows were
  not checked.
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
| `make ci` | the test command: both benches (release 1.2's and the patched copy's), sign-off function checks (release 1.2's top as the lock only, the patched copy with bench, coverage and mutants), both flows to routing and the ECO, early constraint checks, floorplan, cell and frozen-table checks, equivalence of the core, the released top and the ECO'd top |
| `make test` | release 1.2's bench in the four-state simulator and the reference model check; `make eco-test` does the same on the patched copy |
| `make` | every result from the committed files: both levels of release 1.2 to GDS, then the rounding ECO on the routed top |
| `make signoff` | `make`, then the sign-off command on the core and on the ECO's configuration (recorded), then the project's own checks on the ECO'd top, all of which must pass |
| `make signoff-1.2` | release 1.2's own sign-off: the core and the released top, and the own checks on that top |
| `make handoff` | the hand-off views of the core and the ECO'd top into build/handoff, with a manifest (doc/integration.rst, section 1); `HANDOFF_SOURCE=release` takes release 1.2's routed top |
| `python3 scripts/check_targets.py` | the project's own checks: flat timing in both modes at both corners, scan shift, four-state reset, latency, floorplan, cells |

`build/` should be a link to a folder outside the checkout, such as
`/var/cache/rognac/build`; CI starts with an empty one. `.ci/run`
(which calls `make ci`) passed on commit 8c07d24 in 37 minutes, from a
fresh clone with an empty build folder and an empty HOME, beside release
run r07 (runs/excerpts/ci-8c07d24.txt); the commits after it change only
records and documents. CI runs release 1.2's locked top RTL and bench as
the lock only, since they are release 1.2's, which its own runs checked.

## Hand-off

`make handoff` builds, for the core and the ECO'd top of release 1.3,
the GDS (cores merged into the top), LEF abstracts, Liberty at SS, TT and FF (each in a session of its
own, without port drivers), routed netlists, SPEF, the stand-alone SDC
of each mode with the port budget reference resolved to numbers, the
approved cell list with its script, and a report of the clock insertion
delay. The views that rest on the SRAMs' typical-only timing are marked
as estimates in the manifest. doc/integration.rst tells an integrator
how to use them, and its section 10 what changed from release 1.2.

## Documents

- doc/specification.rst: the cluster specification with its floorplan and clocking
- doc/interface.rst: ports, packets, registers and resets
- doc/design_review.rst: review findings and their tests, and the changes after RTL freeze
- doc/integration.rst: notes for chip integration
- model/README.rst: the bit-exact reference model of the cluster
- runs/: the run table and the record of each decisive run
- tools/README.rst: the tools, their versions and the step each runs
