# pnc: PTRS phase-noise corrector and subarray combiner

`pnc` removes the phase noise of four RF subarrays in the DFT-s-OFDM
uplink of a 28/39 GHz small cell and combines them into one stream for
the demapper. Each subarray's samples are written into a ring buffer,
a phase ramp is fitted to the symbol's PTRS groups, every sample is
rotated by its subarray's ramp, and the four streams are summed with
real weights. It is a flat ASAP7 block with eight `fakeram7_256x256`
SRAMs, four rotation lanes and an AXI4-Lite register block, signed off
at two speed grades from one layout: the specification's 1.125 GHz
(register clock 562.5 MHz) and 1.25 GHz (625 MHz).

![Routed layout](runs/pnc_layout.png)

The picture is the landscape layout r13, as `make final` drew it
(`build/flow/final/pnc.png`).

## Release 1.4, in progress

Release 1.4 adds a portrait derivative for an SoC column slot beside
the landscape outline: the same RTL, netlist, constraints, SRAMs,
layers, spare cells and targets, with subarray inputs on the south,
the demapper link on the north, AXI4-Lite on the west and clocks,
resets and scan on the east (Specification, Portrait floorplan). It
builds with `OUTLINE=portrait` in `build/portrait`, and its sign-off
configuration is `signoff/pnc_portrait.toml` at 1.125 GHz, with its
own views (`views/pnc_portrait.lef`, `pnc_portrait_ss.lib`,
`pnc_portrait_ff.lib`, `pnc_portrait.sdc`, `pnc_portrait_pins.txt`).
`make signoff` now judges `pnc`, `pnc_1250` and `pnc_portrait`.

![Portrait layout](runs/pnc_portrait_layout.png)

The shared clock stage changed: SRAM taps are legalized and chosen
twice with an aim of 55 ps, the root's chain is sized, and leaves far
from the mean arrival are resized. The landscape layout was therefore
built again as r13 and signed off at both grades. On the tree of
commit `0e7b032`, `make signoff-record` gave `SIGNOFF PASS pnc: 30
passed`, `SIGNOFF PASS pnc_1250: 29 passed` (r13) and `SIGNOFF PASS
pnc_portrait: 29 passed` (r14), with every own check passing on both
layouts:

| figure, 1.125 GHz | r13 landscape | r14 portrait |
|---|---|---|
| setup at SS | +45.2 ps (+14.3 ps at 1.25 GHz) | +50.9 ps |
| hold at FF, SS | +7.7, +24.9 ps | +6.9, +24.7 ps |
| power on the workload | 38.09 mW (39.52 mW at 1.25 GHz) | 37.70 mW |
| cells routed, hold buffers | 56,276, 714 | 56,217, 788 |
| `clk` skew, insertion at SS | 18.0, 287.0 ps | 17.8, 284.4 ps |
| SRAM leads at FF (40 to 75 ps) | 43.2 to 60.6 ps | 42.2 to 59.4 ps |
| static IR drop | 0.81% | 1.02% |
| die | 282.31 x 218.16 um | 218.16 x 282.15 um, 61,554 um2 |

The records are `runs/r13_clock_tree.rst` and `runs/r14_portrait.rst`.
Not yet done: the release run of 1.4 from a clean checkout, and the
release notes and integration notes for the portrait. r13 has 15 ps
less setup than r11 on the `dm_ready` path, untraced. Until the 1.4
release run, release 1.3 (layout r11) is the released block, buildable
from commit `436d443`.

## Release 1.3

Release 1.3 keeps 1.2's function, outline, pins, layers, SRAMs, spare
cells and targets, and adds a faster speed grade. Each grade has its
own sign-off configuration with its locked limits:

| grade | configuration | `clk` | `axi_clk` | budgets outside (sa and core ports, demapper link, AXI) | views |
|---|---|---|---|---|---|
| 1.125 GHz | `signoff/pnc.toml` | 888.9 ps | 1,777.8 ps | 400, 578, 800 ps | `views/pnc_ss.lib`, `pnc_ff.lib`, `pnc.sdc` |
| 1.25 GHz | `signoff/pnc_1250.toml` | 800 ps | 1,600 ps | 360, 520, 720 ps | `views/pnc_1250_ss.lib`, `pnc_1250_ff.lib`, `pnc_1250.sdc` |

The functional constraints take the grade from `SPEED_GRADE`, and the
layout is built for the 1.25 GHz grade, whose every budget is the
tighter one. r09 timed at 800 ps missed by 55.7 ps on 399 endpoints,
because it had been synthesized and repaired for 888.9 ps, and its ramp
loop launched behind the ramp's load gate 42.5 ps after it captured
behind the step gate. The slope and phase registers of each ramp now
share one clock gate, and the block is built for 800 ps. No pipeline
register, no skid stage and no change to the ready or stall paths was
needed (`runs/r11_speed_grade.rst`). `make signoff-record` on the tree
of `f749281` gave `SIGNOFF PASS pnc: 30 passed` and `SIGNOFF PASS
pnc_1250: 29 passed`, with every own check passing at both grades:

| figure (r11) | 1.125 GHz | 1.25 GHz | r09 (1.2), 1.125 GHz |
|---|---|---|---|
| setup at SS | +60.6 ps | +29.7 ps | +33.2 ps |
| hold at FF, SS | +7.4, +25.6 ps | +7.4, +25.6 ps | +7.6, +30.0 ps |
| ramp loop, worst | +195.0 ps | +106.1 ps | +67.4 ps |
| `dm_ready` in, `dm_*` out | +59.9, +108.8 ps | +29.0, +77.9 ps | +50.6, +115.3 ps |
| power on the workload (goal) | 38.08 mW (<= 42) | 39.50 mW (<= 44) | 37.97 mW |
| cells routed (goal <= 58,500) | 56,322 | 56,322 | 54,245 |
| hold buffers (goal <= 1,500) | 705 | 705 | 802 |
| static IR drop | 0.85% | 0.94% | 1.06% |

The ramp and demapper figures are the project's own checks, on an
extraction that since 1.3 gives the vias their resistance, for r09 too.
`power_mw` counts the specification's 3 mW for each SRAM (24 mW in all)
on top of the SRAMs' Liberty power. The release run, `make release` on
a clean checkout of `b33d2b1` with `build/` and `HOME` empty, rebuilt
the r11 layout in 61 minutes and gave `SIGNOFF PASS pnc: 31 passed` and
`SIGNOFF PASS pnc_1250: 31 passed` with sign-off's release bars: the
views of each grade equal, all 19 recorded figures of each grade within
their bounds, all 26 planted faults caught (`runs/release.rst`, section
Release 1.3). Nothing is pending in `signoff/pending`. A metal-only ECO
drill on r11 passed its own sign-off at 1.125 GHz
(`runs/r12_eco_drill.rst`); it is not part of the release. The release
notes are in `doc/release_notes.rst`, and the SoC's side of the
hand-off, both grades' clocks, budgets, views and power included, in
`doc/integration.rst`.

Release 1.2 (layout r09, SRAM and register clock gates) stays
buildable from commit `ce725db`, where `make release` gave `SIGNOFF
PASS pnc: 31 passed` on a clean checkout of `a41934e`. Release 1.1
(layout r07, spare cells and the metal-only ECO stage) stays buildable
from commit `e195b24`, where `make release` gave `SIGNOFF PASS` on a
clean checkout of `2505f41`, and release 1.0 (layout r06, without
spares) from commit `1e862a5`, where it did on a clean checkout of
`90cd2c2` (`runs/release.rst`).

The outline was fixed at the RTL freeze (run r04) and is held by the
flow's settings: a core of 277.99 by 213.84 um, 54% utilization at
1.3:1. The RTL's function is unchanged since r05; releases 1.2 and 1.3
add only clock gates and move the ramps' slope registers to their step
gate.

## Targets and results

Figures come from the r11 layout: sign-off's whole runs of both grades
on the tree of commit `f749281` (`runs/r11_speed_grade.rst`), the
project's own checks and reports on the same layout, and the testbench
in those runs. Where a figure depends on the grade, the 1.125 GHz one
comes first.

| target | limit | measured, 1.125 GHz / 1.25 GHz | source |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps | >= 0 | +60.6 / +29.7 ps (`dm_ready` into the output registers) | sign-off `slack` |
| hold at SS and FF, 8 ps | >= 0 | +25.6 ps at SS, +7.4 ps at FF (the `axi_clk` to `clk` crossing), both grades | sign-off `slack` |
| ramp accumulators, worst setup slack at SS | >= 0 | 195.0 to 220.5 / 106.1 to 131.6 ps into and out of ramps 0 to 3 | `make check-exit-slack` |
| demapper link, worst setup slack at SS | >= 0 | `dm_ready` in 59.9 / 29.0 ps, `dm_*` out 108.8 / 77.9 ps | `make check-exit-slack` |
| first output after last input | <= 96 cycles | 60 cycles | testbench `FIGURE latency_cycles` |
| drain of a 3,072-sample symbol | <= 10,045 cycles, and x 4 lanes <= 12,288 | 3,072 cycles, 12,288 | testbench `FIGURE drain_cycles` |
| port budgets | as locked for each grade | met | sign-off `sdc`, `slack` |
| power on the workload at TT | <= 42 / <= 44 mW (project goals) | 38.08 / 39.50 mW, 24 mW of it the SRAMs' assumed 3 mW each | sign-off `power`, `goals` |
| cells routed | <= 58,500 (project goal) | 56,322 | sign-off `goals` |
| hold buffers | <= 1,500 (project goal) | 705, none at an SRAM input | `make report-hold-buffers` |
| SLVT share | <= 32% of cells | 8.6% | `make check-slvt` |
| utilization at the floorplan | 54% | 54.0% (55.0% routed) | `make check-utilization` |
| outline | 1.3:1, frozen core, die <= 61,600 um2 | 277.99 x 213.84 um core, 61,589 um2 die | `make check-utilization`, sign-off `goals` |
| static IR drop, 3 mW an SRAM | <= 2% a rail | 0.85% (5.96 mV) / 0.94% (6.55 mV) | sign-off `ir` |
| clock skew among registers | < 30 ps | 22.6 ps `clk`, 2.5 ps `axi_clk` (SS) | `make check-clock-trees` |
| clock insertion | < 300 ps | 289 ps `clk`, 265 ps `axi_clk` (SS) | `make check-clock-trees` |
| scan | 12 chains balanced to one flop | 12 chains of 1,285 to 1,286, all flushed | `make check-scan` |
| control outputs after reset | never unknown | none, after both resets and after each alone, RTL and netlist | `make check-fourstate` |
| registers that nothing reads | none | none of 15,354 | `make check-unread-registers` |
| abstract against the layout | equal | equal, supply on M8 and M9 | `make check-abstract` |
| timing models against flat timing | within 5 ps | within 0.5 ps at both grades | `make check-timing-models` |
| spare cells | every register within 40 um of a cluster | 32.9 um; 520 spares in 40 clusters | `make check-spares` |
| cells | about 52,000 | 51,064 at synthesis, 56,322 routed (520 spares) | synthesis, sign-off `size` |
| DRC, LVS | as a stock block | pass | sign-off `drc`, `lvs` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; three earlier draws in `runs/mutants.rst` | sign-off `mutants` |
| coverage | 90% of lines and branches | 99.9% of lines, 99.75% of branches | sign-off `coverage` |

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
sign-off reads (synthesis to GDS and the hand-off views), runs the
project's own checks at both grades and then the whole sign-off of
each grade, one after the other, and fails if any fails. Since release
1.3 it runs two whole sign-offs: `make signoff-record` on the r11 layout
took 46 minutes on a 15-core machine with 47 GiB, with the layout
already built (`runs/r11_speed_grade.rst`), and the 1.3 release run
61 minutes from a clean checkout (`runs/release.rst`). With one
grade, a whole run from a clean checkout took between 27 and 53
minutes of wall time: 30 for the 1.0 release run on a 15-core machine
with 48 GiB (`runs/release.rst`), 40 for `make signoff` on a clean clone
of `1e862a5` on another machine, 31 minutes for the 1.1 release run
on the 15-core machine, 27 minutes for the 1.2 release run on a
15-core machine with 47 GiB (`runs/release.rst`), and 53 minutes for
`make signoff` on a clean clone of `e195b24` on a 15-core machine with
47 GiB, `HOME` empty. `make
signoff-record` also writes `runs/signoff.csv`, and `make release`
applies sign-off's release bars.

## Building

| command | result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | each stage's database in `build/flow/STAGE/`, rerun when its inputs' content changes |
| `make views` | LEF, Liberty at SS and FF and SDC for each grade, netlist, SPEF and pin table for integration, in `build/flow/views/` |
| `make update-views` | copies the views that are committed into `views/` |
| `make checks` | the project's own checks of the targets above, the timing checks at both grades |
| `make check-exit-slack SPEED_GRADE=1250` | one timing check at one grade (1125 or 1250); the flow's stages default to 1250 |
| `make eco ECO_PATCH=FILE` | a metal-only fix on the released layout, in `build/eco/NAME/` (integration notes, metal-only fixes) |
| `make eco-signoff ECO_NAME=NAME` | that fix judged with `signoff/pnc_eco.toml`; `make eco-signoff-record` also writes its figures under `pnc-eco` |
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
| `flow/` | the layout stages, settings and pin order |
| `views/` | the committed hand-off views |
| `tools/` | everything that names the tools |
| `checks/`, `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits and faults |
| `runs/` | the table of runs, their records and the layout picture |

## Open points and known weaknesses

- The locked limits plan 104,000 cells, twice the estimate of about
  52,000 that the requirements give. Sign-off's size check therefore
  allows up to 156,000 synthesized cells, where 78,000 would follow
  from the estimate. The design has 51,064 at synthesis, so nothing
  depends on it. Since nothing fails under it, it cannot stand as a
  pending row.
- The kit has no layout for `fakeram7_256x256`. The GDS holds empty
  SRAM cells, and DRC and LVS take them as their LEF pins.
- Sign-off's DRC checks 128 of the die's 638 windows a run. On the r11
  layout (release 1.3) the default draw and three more covered 270 and
  found nothing; 368 windows were never drawn
  (`runs/r11_drc_windows.rst`). Ten draws on the r09 layout (release
  1.2) covered 336; 302
  windows, most of them over the SRAMs and in the empty north-east and
  south-east corners, were never drawn (`runs/r09_drc_windows.rst`).
  On r07 ten draws covered 337 (`runs/r07_drc_windows.rst`) and on r06
  341 (`runs/r06_drc_windows.rst`).
- Sign-off's RTL check proved all but 476 of 48,301 compare points (r11),
  which rest on 20,000 random cycles.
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
- The least hold margin at FF is 7.4 ps beyond the 8 ps uncertainty,
  on the `axi_clk` to `clk` crossing (r11). SRAM input hold rests on a 30%
  derate of the typical hold requirement (`make report-hold`).
- The flow chose every SRAM clock's tap inside the window of 40 to
  75 ps at FF that the specification derives (section Clock trees), but
  after repair and routing one SRAM (subarray 1, odd words) leads by
  77.2 ps at FF and 109.3 ps at SS, 2.2 ps over the window. The others
  lead by 44 to 68 ps at FF. The bound that the window's top stands
  for, read register hold at SS, keeps 42.1 ps (r11).
- The clock skew among `clk` registers rose from 12.5 ps (r09) to
  22.6 ps at SS (r11), inside the 30 ps limit, and the latest insertion
  from 271 to 289 ps, 11 ps under its 300 ps limit. Neither was traced.
- Until release 1.3 the project's extraction, which the views and the
  own timing checks read, gave the vias no resistance. The views of
  releases 1.0 to 1.2 were written from it; on r11 it put a clock
  arrival at FF 11.6 ps early against sign-off
  (`runs/r11_speed_grade.rst`, section Extraction).
- The static drop's worst point on r09 and r11 is a clock driver at
  the west end of the rows in the channel between subarray 1's SRAMs,
  4 to 5 um along the rail from the first VSS via stack, where most of
  the drop is in that rail end (`runs/r11_speed_grade.rst`, section
  Static drop). No fix was tried, since the drop is under half the
  limit.
- The metal-only ECO stage maps only onto the spare types of a
  cluster, within 60 um, and writes no new timing models. On the drill
  the port budgets' origin, the mean clock arrival, read 0.8 ps later
  with no clock net touched; the cause was not traced. Its early count
  of new flops refuses a change only where the flops alone rule it out
  (the too-large drill is refused later, at the spares' count), and the
  cut expects a clock gate's compare point under another name than the
  proof gives, so a change to a gate's enable would stop the stage
  rather than pass (`runs/r10_eco_drill.rst`).
- The layout tool times a gate's inputs that carry one signal as
  switching together. Sign-off does not, and the timing models are
  written as sign-off times, so they agree with sign-off rather than
  with that more pessimistic estimate.
