# pnc: PTRS phase-noise corrector and subarray combiner

`pnc` removes the phase noise of four RF subarrays in the DFT-s-OFDM
uplink of a 28/39 GHz small cell and combines them into one stream for
the demapper. Each subarray's samples are written into a ring buffer,
a phase ramp is fitted to the symbol's PTRS groups, every sample is
rotated by its subarray's ramp, and the four streams are summed with
real weights. It is a flat ASAP7 block with eight `fakeram7_256x256`
SRAMs, four rotation lanes and an AXI4-Lite register block. It comes
in two outlines from one netlist: the specification's landscape
outline, signed off at 1.125 GHz (register clock 562.5 MHz) and at a
faster 1.25 GHz grade (625 MHz), and a portrait derivative for an SoC
column slot, signed off at 1.125 GHz.

| landscape (r13) | portrait (r14) |
|---|---|
| ![Landscape layout](runs/pnc_layout.png) | ![Portrait layout](runs/pnc_portrait_layout.png) |

The pictures are the final layouts as `make final` drew them
(`build/flow/final/pnc.png` and `build/portrait/flow/final/pnc.png`).

## Release 1.5

Release 1.5 is release 1.4's base layers with one functional fix in
metal only on both layouts: CTRL bit 1, `HALT_ON_OVERFLOW`. While it
is set, a ring overflow stops admission until software clears
`OVERFLOW`, so that the SoC's firmware receives no symbol that started
after the overflowing one (Specification and Interface, sections
Overflow halt). With the bit clear the block is release 1.4, cycle for
cycle, which `make eco-held` proves on the synthesized netlists. The
change is the patch `eco/halt_on_overflow.patch` (specification,
interface, RTL, model and bench, reviewed before its first metal fix;
Design review, section Overflow halt), and `make eco` puts it onto the
released databases with spare cells only. `rtl/`, `model/`, `tb/`, the
constraints and the flow stay as released, and `make` rebuilds 1.4's
layouts.

On each layout the fix moves two input pins of base cells onto patch
nets and takes 13 logic spares and one `axi_clk` spare flop of a
register-block cluster; no base cell is added, removed, moved or
resized, and only the fix's 31 (r13) and 32 (r14) nets are rerouted.
Sign-off with `--record` on the tree of commit `3f080dd` gave:

| configuration | layout | limits | verdict | setup at SS | hold at FF | power |
|---|---|---|---|---|---|---|
| `signoff/pnc_eco.toml` (pnc-eco) | r13 fix, 1.125 GHz | `pnc.limits.toml` | SIGNOFF PASS, 30 passed | +44.4 ps | +7.7 ps | 38.09 mW |
| `signoff/pnc_1250_eco.toml` (pnc_1250-eco) | r13 fix, 1.25 GHz | `pnc_1250.limits.toml` | SIGNOFF PASS, 30 passed | +13.5 ps | +7.7 ps | 39.52 mW |
| `signoff/pnc_portrait_eco.toml` (pnc_portrait-eco) | r14 fix, 1.125 GHz | `pnc_portrait.limits.toml` | SIGNOFF PASS, 30 passed | +52.2 ps | +5.3 ps | 37.71 mW |

Every own check passed on both fixes (`make eco-checks`), and the
fixes' timing models and constraints are in `views/eco/`, within 1 ps
of flat timing; the abstracts and pin tables are unchanged. The
records are `runs/r18_halt_fix.rst` (the fixes, with pictures of their
regions), `runs/r16_eco_stage.rst` (the stage's faults and their fixes)
and `runs/r17_budget_origin.rst` (the budgets' origin shift on a fix).

The release run, `make release` on a clean checkout of commit
`1601fca` with `build/` and `HOME` empty, took 203 minutes. It rebuilt
all four layouts with DEFs byte for byte those of the record build,
and gave `SIGNOFF PASS` with sign-off's release bars for all six
configurations: `pnc`, `pnc_1250` and `pnc_portrait` (31 passed each,
all 30 planted faults caught) and `pnc-eco`, `pnc_1250-eco` and
`pnc_portrait-eco` (31 passed each), every view equal to the committed
one and every recorded figure within bounds. It exited with 2 on the
project's DRC check over the fixes: the release's GDS differs from the
record build's in its header dates, so the check took none of the
record build's DRC draws by digest, and its own draws were stopped for
time. With `2be3d91`, which lets it take a draw of a GDS that differs
only in those dates, it found on the release build 36 of 36 rerouted
windows drawn on r13 and 71 of 72 on r14, all draws passing. The last
r14 window, (7, 17) beside the west SRAM column, was first held by the
cut draw of seed 248; its draw passed, and the check then gave 72 of 72
on the release build too (`runs/release.rst`, section Release 1.5).
Nothing is pending in `signoff/pending`. Release 1.4 stays buildable
from commit `72404d8`.

## Release 1.4

Release 1.4 adds the portrait derivative beside the landscape outline
of release 1.3: the same RTL, netlist, constraints, SRAMs, layers,
spare cells and targets, with subarray inputs on the south, the
demapper link on the north, AXI4-Lite on the west and clocks, resets
and scan on the east (Specification, section Portrait floorplan). The
portrait builds with `OUTLINE=portrait` in `build/portrait/`, beside
the landscape layout in `build/flow/`. The landscape outline keeps its
edges: subarray inputs on the west, the demapper link on the east,
AXI4-Lite on the south, and clocks, `rst_n` and scan on the north.
Each outline's pin table gives every pin's edge, layer and position,
and the integration notes compare both (section Pins). Each
configuration has its own locked limits and views:

| outline | grade | configuration | `clk` | die | views |
|---|---|---|---|---|---|
| landscape | 1.125 GHz | `signoff/pnc.toml` | 888.9 ps | 282.31 x 218.16 um | `views/pnc.lef`, `pnc_ss.lib`, `pnc_ff.lib`, `pnc.sdc`, `pnc_pins.txt` |
| landscape | 1.25 GHz | `signoff/pnc_1250.toml` | 800 ps | the same | `views/pnc_1250_ss.lib`, `pnc_1250_ff.lib`, `pnc_1250.sdc` |
| portrait | 1.125 GHz | `signoff/pnc_portrait.toml` | 888.9 ps | 218.16 x 282.15 um (61,554 um2) | `views/pnc_portrait.lef`, `pnc_portrait_ss.lib`, `pnc_portrait_ff.lib`, `pnc_portrait.sdc`, `pnc_portrait_pins.txt` |

The shared clock stage changed for 1.4. SRAM taps are legalized before
they are timed and chosen twice with an aim of 55 ps, which keeps every
SRAM's lead inside its window on the final layout, and the root's
chain is sized and leaves far from the mean arrival are resized. The
landscape layout was therefore built again as r13 and signed off at
both grades. `make signoff-record` on the tree of commit `0e7b032`
gave `SIGNOFF PASS pnc: 30 passed`, `SIGNOFF PASS pnc_1250: 29 passed`
(r13) and `SIGNOFF PASS pnc_portrait: 29 passed` (r14), with every own
check passing on both layouts. The release run, `make release` on a
clean checkout of `edb5be7` with `build/` and `HOME` empty, rebuilt
both layouts byte for byte in 85 minutes and gave `SIGNOFF PASS pnc:
31 passed`, `SIGNOFF PASS pnc_1250: 31 passed` and `SIGNOFF PASS
pnc_portrait: 31 passed` with sign-off's release bars: every view
equal, all 19 recorded figures of each configuration within bounds,
all 30 planted faults caught (`runs/release.rst`, section Release
1.4). Two earlier release runs failed on the expected text of two
planted faults, which the checks caught. Nothing is pending in
`signoff/pending`.

| figure, 1.125 GHz | r11 (1.3, landscape) | r13 (1.4, landscape) | r14 (1.4, portrait) |
|---|---|---|---|
| setup at SS | +60.6 ps (+29.7 at 1.25 GHz) | +45.2 ps (+14.3 at 1.25 GHz) | +50.9 ps |
| hold at FF, SS | +7.4, +25.6 ps | +7.7, +24.9 ps | +6.9, +24.7 ps |
| `dm_ready` in, `dm_*` out | +59.9, +108.8 ps | +46.0, +130.7 ps | +49.6, +120.0 ps |
| power on the workload (goal 42 mW) | 38.08 mW | 38.09 mW (39.52 at 1.25 GHz) | 37.70 mW |
| cells routed, hold buffers | 56,322, 705 | 56,276, 714 | 56,217, 788 |
| `clk` skew, insertion at SS | 22.6, 289.1 ps | 18.0, 287.0 ps | 17.8, 284.4 ps |
| SRAM leads at FF (40 to 75 ps) | 43.9 to 77.9 ps | 43.2 to 60.6 ps | 42.2 to 59.4 ps |
| static IR drop, worst rail | 0.85% | 0.81% (0.89% at 1.25 GHz) | 1.02% |
| wire, routed | 353,826 um | 352,812 um | 341,420 um |

The records are `runs/r13_clock_tree.rst` (the SRAM lead and r11's
skew traced, and the clock stage's fixes) and `runs/r14_portrait.rst`
(the portrait's floorplan judged before routing, and every figure
beside r11's). The release notes are in `doc/release_notes.rst`, and
the SoC's side of the hand-off, both outlines' pins, clocks, budgets,
views and power included, in `doc/integration.rst`.

Release 1.3 (layout r11, one outline at two grades) stays buildable
from commit `436d443`, where `make release` gave `SIGNOFF PASS pnc: 31
passed` and `SIGNOFF PASS pnc_1250: 31 passed` on a clean checkout of
`b33d2b1` in 61 minutes. Release 1.2 (layout r09, SRAM and register
clock gates) stays buildable from commit `ce725db`, where `make
release` gave `SIGNOFF PASS pnc: 31 passed` on a clean checkout of
`a41934e`. Release 1.1 (layout r07, spare cells and the metal-only ECO
stage) stays buildable from commit `e195b24`, where `make release`
gave `SIGNOFF PASS` on a clean checkout of `2505f41`, and release 1.0
(layout r06, without spares) from commit `1e862a5`, where it did on a
clean checkout of `90cd2c2` (`runs/release.rst`).

The landscape outline was fixed at the RTL freeze (run r04) and is
held by the flow's settings: a core of 277.99 by 213.84 um, 54%
utilization at 1.3:1. The portrait core is the same area turned,
213.84 by 277.83 um in whole sites and rows. The RTL's function is
unchanged since r05; releases 1.2 and 1.3 added only clock gates and
moved the ramps' slope registers to their step gate, and 1.4 changed
no RTL.

## Targets and results

Figures come from the layouts of release 1.4: sign-off's whole runs of
all three configurations on the tree of commit `0e7b032`, the
project's own checks and reports on the same layouts, and the
testbench in those runs. The landscape column gives the 1.125 GHz
figure first and the 1.25 GHz one after the slash.

| target | limit | landscape r13, 1.125 / 1.25 GHz | portrait r14, 1.125 GHz | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps | >= 0 | +45.2 / +14.3 ps (`dm_ready` into the output registers) | +50.9 ps (`dm_ready`) | sign-off `slack` |
| hold at SS and FF, 8 ps | >= 0 | +24.9 ps at SS, +7.7 ps at FF (a scan input), both grades | +24.7 ps at SS, +6.9 ps at FF (`sa_q[13]` into its port register) | sign-off `slack` |
| ramp accumulators, worst setup slack at SS | >= 0 | 174.9 / 86.0 ps | 198.9 ps | `make check-exit-slack` |
| demapper link, worst setup slack at SS | >= 0 | `dm_ready` in 46.0 / 15.1 ps, `dm_*` out 130.7 / 99.8 ps | 49.6 ps, 120.0 ps | `make check-exit-slack` |
| first output after last input | <= 96 cycles | 60 cycles | 60 cycles | testbench `FIGURE latency_cycles` |
| drain of a 3,072-sample symbol | <= 10,045 cycles, and x 4 lanes <= 12,288 | 3,072 cycles, 12,288 | the same | testbench `FIGURE drain_cycles` |
| port budgets | as locked for each configuration | met | met | sign-off `sdc`, `slack` |
| power on the workload at TT | <= 42 / <= 44 mW (project goals) | 38.09 / 39.52 mW | 37.70 mW | sign-off `power`, `goals` |
| cells routed | <= 58,500 (project goal) | 56,276 | 56,217 | sign-off `goals` |
| hold buffers | <= 1,500 (project goal) | 714, none at an SRAM input | 788, none at an SRAM input | `make report-hold-buffers` |
| SLVT share | <= 32% of cells | 7.3% | 7.2% | `make check-slvt` |
| utilization at the floorplan | 54% | 54.0% (55.0% routed) | 54.1% (55.0% routed) | `make check-utilization` |
| outline | frozen core at 1.3:1, die <= 61,600 um2 | 277.99 x 213.84 um core, 61,589 um2 die | 213.84 x 277.83 um core, 61,554 um2 die | `make check-utilization`, sign-off `goals` |
| static IR drop, 3 mW an SRAM | <= 2% a rail | 0.81% (5.69 mV) / 0.89% (6.23 mV) | 1.02% (7.12 mV) | sign-off `ir` |
| clock skew among registers | < 30 ps | 18.0 ps `clk`, 2.6 ps `axi_clk` (SS) | 17.8 ps, 4.0 ps | `make check-clock-trees` |
| clock insertion | < 300 ps | 287.0 ps `clk`, 271.6 ps `axi_clk` (SS) | 284.4 ps, 277.4 ps | `make check-clock-trees` |
| SRAM clock lead at FF | 40 to 75 ps | 43.2 to 60.6 ps | 42.2 to 59.4 ps | `make check-clock-trees` |
| scan | 12 chains balanced to one flop | 12 chains of 1,285 to 1,286, all flushed | the same | `make check-scan` |
| control outputs after reset | never unknown | none, after both resets and after each alone, RTL and netlist | the same | `make check-fourstate` |
| registers that nothing reads | none | none of 15,354 | none of 15,354 | `make check-unread-registers` |
| abstract against the layout | equal | equal, supply on M8 and M9 | equal | `make check-abstract` |
| timing models against flat timing | within 5 ps | within 0.6 ps at both grades | within 1.0 ps | `make check-timing-models` |
| spare cells | every register within 40 um of a cluster | 32.9 um; 520 spares in 40 clusters | 33.1 um | `make check-spares` |
| cells | about 52,000 | 51,064 at synthesis, 56,276 routed (520 spares) | 51,064, 56,217 | synthesis, sign-off `size` |
| DRC, LVS | as a stock block | pass | pass | sign-off `drc`, `lvs` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | the same | sign-off `mutants` |
| coverage | 90% of lines and branches | 99.9% of lines, 99.75% of branches | the same | sign-off `coverage` |

Figures that touch the SRAMs rest on the kit's typical-only SRAM view,
derated by 10% (arcs, setup) and 30% (hold), and are estimates.

## Test command

```
make ci
```

CI runs it from `.ci/run` on a clean checkout. It runs the reference
model's self-test; sign-off's `lock`, `design`, `bench`, `coverage` and
`mutants` checks; synthesis, floorplan and placement with their
constraint, macro, supply, floorplan and scan checks; equivalence of the
placed netlist with the RTL; the unread-register check of the
synthesized netlist; and sign-off's early check on the placed DEF at
both grades. It then places the portrait outline and runs the same
flow checks and sign-off's early check of `pnc_portrait` on it.

## Repeating the sign-off

```
make signoff
```

From a clean checkout with `build/` empty, this builds every stage that
sign-off reads (synthesis to GDS and the hand-off views) in both
outlines, puts the release fix (`RELEASE_ECO_PATCH`, the overflow
halt) onto each layout with its views, runs the project's own checks on
each layout and each fix, at both grades for the landscape one, and
then the whole sign-off of `pnc`, `pnc_1250` and `pnc_portrait` and of
the fixes' `pnc-eco`, `pnc_1250-eco` and `pnc_portrait-eco`, one after
the other, and fails if any fails. `OUTLINES=portrait` or `OUTLINES=landscape` limits it to one
outline. `make signoff-record` also writes `runs/signoff.csv`, and
`make release` applies sign-off's release bars. The 1.5 release run
took 203 minutes from a clean checkout, six configurations and the
fixes' own checks included (`runs/release.rst`). The 1.4 release run
took 85 minutes from a clean checkout on a 15-core machine with
47 GiB: 14 minutes for both flows, 19 for the own checks and 52 for the
three sign-offs.
Earlier release runs, with fewer configurations, took 27 to 61 minutes
(`runs/release.rst`).

## Building

| command | result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | each stage's database in `build/flow/STAGE/`, rerun when its inputs' content changes |
| `make ... OUTLINE=portrait` | any target for the portrait outline, in `build/portrait/` (`flow/`, `checks/`) |
| `make global-route` | the router stopped after global routing, with its congestion report in `build/flow/groute/` |
| `make views` | LEF, Liberty at SS and FF and SDC for each grade, netlist, SPEF and pin table for integration, in `build/flow/views/` |
| `make update-views` | copies the views that are committed into `views/` |
| `make checks` | the project's own checks of the targets above, the landscape's timing checks at both grades |
| `make check-exit-slack SPEED_GRADE=1250` | one timing check at one grade (1125 or 1250); the flow's stages default to 1250 |
| `make eco ECO_PATCH=FILE` | a metal-only fix on the released layout, in `build/eco/NAME/`, or with `OUTLINE=portrait` on the portrait one in `build/portrait/eco/NAME/` (integration notes, metal-only fixes) |
| `make eco-held`, `eco-views`, `eco-checks`, `eco-picture` (same `ECO_PATCH`) | the fix with its new register held at reset proved equal to the released synthesis; the fix's views; the own checks on its layout; a picture of its region |
| `make eco-signoff ECO_PATCH=FILE` | that fix judged with `signoff/pnc_eco.toml` and `signoff/pnc_1250_eco.toml`, or `signoff/pnc_portrait_eco.toml`, then `make eco-drc-windows`; `make eco-signoff-record` also writes the figures under `pnc-eco`, `pnc_1250-eco` or `pnc_portrait-eco` |
| `make eco-drc-windows ECO_PATCH=FILE [ECO_DRC_EARLIER=DIR]` | the windows that the fix's rerouted nets cross held to passing DRC draws, drawing the named seeds that are missing; `ECO_DRC_EARLIER` takes them from another build's sign-off folder where that draw judged the same GDS, header dates aside |
| `make report-hold`, `report-unit-paths`, `report-hold-buffers` | the hold, unit-path and hold-buffer reports that the run records quote |
| `make report-register-gating`, `report-power-parts` | every register group with its clock gate and load duty, and the power by part, by threshold flavour and by clock, from a sign-off run's activity and power |
| `make report-ir-map SIGNOFF_OUT=FOLDER` | the static drop's worst points beside their rail's via stack, and the current by class, SRAM and tile, from a sign-off run |

The flow needs the `signoff` command, which is the project's sign-off,
and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with their versions and steps, plus OpenROAD,
Yosys, SymbiYosys, Verilator, KLayout and Python 3. `build/` may be a
link to a cache folder.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes, release notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | the bit-exact reference model |
| `tb/`, `tests/` | the top-level testbench, the model's self-test, planted faults and mutant proofs |
| `constraints/` | SDC by mode (`func`, `shift`), the functional one for either grade |
| `flow/` | the layout stages, settings and both outlines' pin order |
| `views/` | the committed hand-off views |
| `tools/` | everything that names the tools |
| `checks/`, `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits and faults |
| `runs/` | the table of runs, their records and the layout pictures |

## Open points and known weaknesses

- The locked limits plan 104,000 cells, twice the estimate of about
  52,000 that the requirements give. Sign-off's size check therefore
  allows up to 156,000 synthesized cells, where 78,000 would follow
  from the estimate. The design has 51,064 at synthesis, so nothing
  depends on it. Since nothing fails under it, it cannot stand as a
  pending row.
- The kit has no layout for `fakeram7_256x256`. The GDS holds empty
  SRAM cells, and DRC and LVS take them as their LEF pins.
- Sign-off's DRC checks 128 of the die's 638 windows a run. On the
  portrait layout r14 the default draw and five more covered 296 and
  found nothing; 342 windows, mostly over the SRAM columns and in the
  empty north-east and north-west corners, were never drawn
  (`runs/r14_portrait.rst`). On the landscape layout r13 four draws
  covered 270 and found nothing (`runs/r13_drc_windows.rst`), as on
  r11. Earlier, ten draws covered 336 on r09, 337 on r07 and 341 on
  r06.
- Sign-off's RTL check proved all but 477 (r13) and 479 (r14) of about
  48,300 compare points, which rest on 20,000 random cycles.
- Of the mutants that survived three draws, one real one now fails a
  new test, two are proved equivalent (one of them under two of the
  ring controller's own properties, checked in every bench run but
  assumed in the proof), and one, in the phase table's entry enable,
  is proved only for runs without a core reset in the cycle of a table
  load (`runs/mutants.rst`).
- The testbench checks the commit and SYMNUM sweeps for one step of the
  outcome, not the cycle at which it falls. The status clear's step is
  pinned, but its offsets were read from the design's behaviour and
  then written into the specification.
- The scan flush is a zero-delay simulation, and shift timing rests on
  sign-off's `shift` mode.
- The least hold margin at FF is 7.7 ps beyond the 8 ps uncertainty on
  r13 (a scan input) and 6.9 ps on r14 (`sa_q[13]` into its port
  register, with the locked input budget). SRAM input hold rests on a
  30% derate of the typical hold requirement.
- r13 keeps 13.9 ps less setup than r11 on `dm_ready` (46.0 against
  59.9 ps at 1.125 GHz, 15.1 against 29.0 ps at 1.25 GHz). About 1 ps
  of it is the clock stage's change. The rest is in the data path that
  the routing stage's repair left: on r11 its pass that sizes all
  cells together was kept and moved the link's input cone to SLVT with
  larger output registers, and on r13 it was taken back and the repair
  buffered up to its 15 ps margin at 800 ps. r11's extra margin was an
  overshoot of that pass. A repair target of the link's own was not
  tried (`runs/r14_portrait.rst`, section `dm_ready` on r13).
- SRAM clock leads of 42 to 44 ps remain on both layouts, inside the
  window of 40 to 75 ps, where the tree's levels leave no net between
  50 and 67 ps (`runs/r13_clock_tree.rst`).
- The portrait's static drop, 1.02% on VDD at a clock leaf buffer at
  the west edge of the central band, is higher than the landscape's
  0.81%. The M5 straps at the SRAM channels' ends that the design
  review proposed for it were not added (Design review, section
  Portrait floorplan).
- Until release 1.3 the project's extraction, which the views and the
  own timing checks read, gave the vias no resistance. The views of
  releases 1.0 to 1.2 were written from it (`runs/r11_speed_grade.rst`,
  section Extraction).
- The metal-only ECO stage maps only onto the spare types of a
  cluster, within 60 um, and puts no spare buffer on a new register's
  long output wire: the portrait fix would miss the 800 ps constraints
  by 3.2 ps, which its grade does not ask for. Its check before the
  route is a simulation on biased draws; sign-off's equivalence check
  is the proof (`runs/r16_eco_stage.rst`). A metal fix moves the port
  budgets' origin by up to about 1.7 ps with no clock net touched,
  because the extracted load of clock nets beside the rerouted nets
  changes and the register nearest the mean arrival is a near-tie
  (`runs/r17_budget_origin.rst`). That the portrait's ECO
  configurations take the portrait limits rests on their include line,
  which each run's log shows but no check holds.
- DRC over the 1.5 fixes: the rerouted nets cross 36 windows on r13 and
  72 on r14, of which sign-off's default draws held 14 and 15. The
  named seeds of `make eco-drc-windows` (8 on r13, 20 on r14) bring
  them to 36 of 36 and 72 of 72, all passing; the last windows were
  found only by cutting up to 248 seeds' draws (`runs/r18_halt_fix.rst`).
  A later fix would need such a search again. A clean build's GDS differs from
  another's in its header dates, so `ECO_DRC_EARLIER` takes a draw of
  another build only where that build still holds the GDS that the
  draw judged and the two differ in those dates alone.
- The overflow halt's `event_overflow` term can't be seen at the ports:
  a start in its one cycle finds no free bank and is dropped anyway. A
  bench mutant that removes it survives.
- The layout tool times a gate's inputs that carry one signal as
  switching together. Sign-off does not, and the timing models are
  written as sign-off times, so they agree with sign-off rather than
  with that more pessimistic estimate.
