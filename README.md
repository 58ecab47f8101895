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
from the routed top of release run r06 (commit 460c2c9, release 1.2).

## Status: release 1.2, signed off

**Release 1.2 is commit 460c2c9, and it is signed off.** From a clean
checkout with an empty build folder, `make signoff` built both levels to
GDS and gave **SIGNOFF PASS for `sce_core` (28 checks) and for
`rognac_sce` (29 checks)**, recorded, with the die-area goals in; then
`signoff run --release` gave SIGNOFF PASS at both levels (29 and 30
checks), and `make handoff` built the 22 hand-off files. signoff/pending
is empty.

This was done twice on the same commit, by runs r05 and r06
(runs/release-1.2.rst), with the same verdicts and recorded figures.
Run r05's build folder was lost with its machine while `make handoff`
ran, so run r06 repeated all three steps from a fresh clone; the
hand-off views, the clock insertion report, the picture and the figures
below come from r06 (verdict lines in runs/excerpts/). The own checks
passed in r05 (scripts/check_flow.py --strict 8 of 8,
scripts/check_targets.py 14 of 14). In r06 check_flow passed 8 of 8 and
check_targets 13 of 14: the scan shift check of the top stopped before
simulating, because the two levels' scan checks, run side by side,
wrote one temporary cell model file and one moved the other's away.
That race is fixed in the check (commit d3fa2bc, which changes no
design or layout file), and check_targets of that commit then passed
14 of 14 on r06's build.

Release 1.2 is a recovery release of release 1.1 (commit 8694ba4, run
r04, runs/release-1.1.rst) for its thin margins at the cluster's ports.
The RTL, function, outline, pins, scan chains, testbench and the core's
layout are unchanged (the core's routed DEF is byte-identical to 1.1's).
The top changed in three ways (run k07, runs/clock-07-lvt.rst;
specification, section 5.1):

- the top's clock tree is built from the cores' own buffers, LVT BUFx12
  and BUFx8, so that band and cores scale alike between SS and FF;
- the flow's hold margin at the top is 12 ps instead of 25 ps, which had
  padded scan inputs between band registers with hold buffers;
- the ECO's clock balance counts each core by its registers' measured
  mean latency, which the core's view step now writes per corner, and can
  slow early cores; a buffer goes beside a core output pin that drives a
  long net on a path short of setup.

Since 460c2c9 the following has landed, none of it changing the design
or the layout: the records of runs r05 and r06 and of the clock work,
the release 1.2 design review cases, the integration notes for 1.2
(doc/integration.rst, section 9 lists what changed for an integrator),
the fix of the scan shift check's race, two reporting scripts
(scripts/liberty_arcs.py compares the Liberty port arcs of two
releases; scripts/eco_extraction_probe.tcl re-reads the ECO's result on
a given extraction), and a within-core figure in the flat timing report.

Release 1.3, which makes requantization round a tie away from zero as an
ECO on release 1.2's routed top (doc/specification.rst, section 11), is
in progress: the specification change, the patches in eco/, the ECO flow
(flow/rognac_sce_eco/), its sign-off configuration
(signoff/rognac_sce_eco.toml) and the trial runs e01 to e03
(runs/eco-01-rounding.rst) have landed. Until its release run passes,
release 1.2 is the signed-off state. `.ci/run` passed on 8c07d24 in
37 minutes (runs/excerpts/ci-8c07d24.txt), from a fresh clone with an
empty HOME, beside the release run of that commit; it checks release
1.2's locked top RTL and bench as the lock only.

The targets of the specification against the release run's figures
(r06, commit 460c2c9) are given below, with release 1.1's top figures
(r04) where they changed.

| Target | Limit | Core `sce_core` | Top `rognac_sce` (1.1 in brackets) | Source |
|---|---|---|---|---|
| Setup, every mode and corner | >= 0 | +57.8 ps | +3.62 ps (+0.45) | sign-off `slack`, r06 |
| Hold, every mode and corner | >= 0 | +12.0 ps | +7.50 ps (+1.69) | sign-off `slack`, r06 |
| Static IR drop per rail | 1.5% per level | 0.85% | 1.20% (VDD) / 0.86% (VSS) (1.29 / 0.91) | sign-off `ir`, r06 |
| Die area | core <= 27,000, top <= 193,000 um2 | 26,291 um2 | 192,083 um2 | sign-off `goals`, r06 |
| DRC | 0 | 0 (54 of 270 windows drawn) | 0 (386 of 1,927 windows drawn) | sign-off `drc`, r06 |
| Mutants caught | 85%, control 70% | 100%, 100% | 96.7%, 100% | sign-off `mutants`, r06 |
| Lines and branches covered | 90% | 100% / 100% | 100% / 100% | sign-off `coverage`, r06 |
| Flat setup and hold across the hierarchy, func and shift, SS and FF | >= 0 | within the cores +57.7 / +13.7 ps on sign-off's extraction, +51.1 / +13.4 ps on the flow's (1.1: +51.1 / +13.4 on the flow's) | +3.6 ps setup, +7.5 ps hold, worst (+0.4 / +2.7) | scripts/flat_timing.tcl, r06 |
| Flow's own final report | >= 0 | +51.1 / +13.4 ps | +3.6 / +7.5 ps (+0.5 / +2.8) | scripts/check_flow.py --strict, r06 |
| Every instance on the approved list | 0 off the list | 0 | 0 | scripts/check_cells.py, r06 |
| SLVT share of standard cells | <= 35% | 14.8% | 14.7% (12.7%) | scripts/check_cells.py, r06 |
| Throughput, workload run | >= 30.4 MACs/cycle | 31.99 | 31.99 | sign-off `bench`, r06 |
| Flit at north pins to line buffer | <= 6 cycles | 6 (E1+5) | | scripts/latency_check.sh, r06 |
| Channels between cores | <= 12 um | | 11.664 and 11.88 um | scripts/check_floorplan.py, r06 |
| Scan chains | 8 per core, 4 at the top | 8 x 900 | 52 in all | scripts/scan_shift_sim.py, r06 |
| Clock insertion, mean, SS / FF | | 230 / 138 ps (core's own) | top 434 / 261 ps (456 / 251), cores 437 / 264 ps (449 / 263) | make handoff-clock, r06 |
| Workload power, TT | | 102.3 mW | 640.4 mW (641.1) (cluster, 3.33 W/mm2, estimate) | sign-off `power`, r06 |
| Placed standard cells | 42,000 / 32,000 estimated | 36,815 | 50,712 (56,205) | sign-off `placement`, r06 |

The cluster places 6 x 36,815 + 50,712 = 271,602 standard cells (tap,
filler and decap cells excluded) against the 284,000 that the
specification estimated (277,095 in release 1.1). The core needs fewer
cells than the estimate (29,088 synthesized, 36,815 after scan, tree and
repair), and the top more (35,475 synthesized, 50,712 placed, of them
4,119 hold buffers against 9,538 in 1.1); no logic was added to reach a
size. Trial synthesis at the other accepted sizes
(runs/core-00-sizing.rst) gave 18,830 cells at `DENSE_CH` = 8 and about
49,000 at 32, so 16 stays, the only size with 32 MACs per cycle. The RTL
supports only 16 at the weight banks and the write queue's group limit.

## Release 1.2 aims against release 1.1

The aims of release 1.2 are not sign-off limits and are not in the
sign-off configuration. Seven attempts were built and routed (runs k01
to k07, each with a record in runs/ naming its branch, figures and
cause); k07 was adopted. Figures are from scripts/closure_figures.py on
the release 1.1 layout (run k00) and on the release run's build (r06),
in ps unless marked.

| Aim | Release 1.1 (k00, r04) | Release 1.2 (r06) | State, and what limits it |
|---|---|---|---|
| Top setup >= +10 ps, both modes, SS and FF | +0.45 (func, SS) | +3.62 (func, SS, `noc_in_flit[162]`) | **missed** after seven attempts; best +3.62 (k07 = r06). The NoC inputs' setup and hold share one window of about 11 ps, set by the port budgets and 10% derate on the band's insertion; hold repair at the ports sets its split. The shorter trees of k04 to k06 lost setup between band and cores instead (-27.6 to +2.8 ps). |
| Top hold >= +5 ps, both modes, SS and FF | +1.69 (shift, FF) | +7.50 (func, FF), +7.64 (shift, FF) | met |
| Flat setup >= +10 ps, hold >= +5 ps | +0.4 / +2.7 | +3.6 / +7.5 | setup **missed** (the NoC inputs, as above), hold met |
| Core setup >= +10 ps, hold >= +5 ps, flat included | +57.8 / +12.0 (sign-off); flat within the cores +51.1 / +13.4 | +57.8 / +12.0 (the core is unchanged); flat within the cores +51.1 / +13.4 on the same extraction as 1.1, +57.7 / +13.7 on sign-off's | met |
| Insertion shorter at both levels, SS | cores 449.3, band 456.3 | cores 437.0, band 434.0 | met |
| Insertion shorter at both levels, FF | cores 262.9, band 250.6 | cores 263.7, band 260.7 | **missed**: the band's LVT tree scales less between the corners than 1.1's RVT tree did (1.66 against 1.82), so the band is 10.1 ps later at FF. k04's trunk was shorter at FF (236.5 / 234.5) but did not close. |
| Cores' mean within 5 ps of the band's, SS and FF | -7.0 / +12.3 | +3.0 / +3.0 | met for the cores' mean. Per core, core 5 is outside: +7.4 at SS and +12.9 at FF (the others -3.7 to +4.9 at SS, -2.8 to +4.6 at FF). The balance judges SS only and moves a branch by whole flavour steps (design review, cases 55 and 56). |
| Top placed cells, hold buffers no higher | 56,205, 9,538 | 50,712, 4,119 | met |
| Cluster logic power at the workload no higher | 158.2 mW | 157.5 mW | met (top 26.7 mW against 27.5; clock network 7.2 mW against 7.8) |
| Every target and locked limit held as in 1.1 | held | held | met (table above) |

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

- The top's setup margin is +3.6 ps at the NoC input registers (func,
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
  r06's build); how far the two draws overlap was not counted. The other
  windows were not checked.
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
| `make handoff` | the hand-off views into build/handoff, with a manifest (doc/integration.rst, section 1) |
| `python3 scripts/check_targets.py` | the project's own checks: flat timing in both modes at both corners, scan shift, four-state reset, latency, floorplan, cells |

`build/` should be a link to a folder outside the checkout, such as
`/var/cache/rognac/build`; CI starts with an empty one. `.ci/run`
(which calls `make ci`) passed on commit 355b563 in 27 minutes, from a
fresh clone with an empty build folder and an empty HOME; the commits
after it change only records and documents. It had passed on 497cc24
in 28 minutes, beside release run r06.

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
