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

| landscape (r19) | portrait (r20) |
|---|---|
| ![Landscape layout](runs/pnc_layout.png) | ![Portrait layout](runs/pnc_portrait_layout.png) |

The pictures are the final layouts as `make final` drew them
(`build/flow/final/pnc.png` and `build/portrait/flow/final/pnc.png`).

## Release 1.6

Release 1.6 mends two faults of the register block and carries the
overflow halt of release 1.5 in new layouts of both outlines, r19
(landscape) and r20 (portrait):

- A register write acts one `axi_clk` cycle after its handshake, and
  only when the handshake completed at an edge with `axi_rst_n` high.
  A write that `axi_rst_n` cuts before its handshake changes nothing,
  where it used to set `ENABLE`, `PENDING`, the shadow set, a SYMNUM
  load or a status clear. Every offset between a write's handshake and
  a start or an event moved by 4 `clk` cycles (Specification, sections
  Status clear and Overflow halt; Interface, sections Overflow halt and
  Where requests meet).
- A one-byte SYMNUM write keeps the other byte of the core's number as
  it stands when the load reaches the core, advanced by any start
  before it. It used to put back the number from before the advance of
  a start three or four cycles before the handshake (Specification,
  section Numbering).
- Hold at FF keeps at least 7 ps beyond the 8 ps uncertainty on both
  layouts (+8.2 ps on r19, +8.4 ps on r20, where release 1.5's portrait
  fix kept +5.3 ps), since the routed repair now aims at 10 ps.

The changes are patches in `eco/`: `halt_on_overflow.patch` (release
1.5) and `write_handshake.patch`, each with its specification,
interface, RTL, model and testbench parts. `rtl/`, `model/` and `tb/`
stay as release 1.4 left them, since `tb/` is locked. `make source`
applies the patches in order to a copy in `build/source/`, which the
flow, the project's checks and the three sign-off configurations read.
The Specification and Interface that hold for this release are
therefore `build/source/doc/spec.rst` and `build/source/doc/interface.rst`.

Sign-off with `--record` gave, on the tree of commit `91887ce` for the
landscape layout and of `7d6b6c9` for the portrait one:

| configuration | layout | verdict | setup at SS | hold at FF | power on the workload |
|---|---|---|---|---|---|
| `signoff/pnc.toml` | r19, 1.125 GHz | SIGNOFF PASS, 30 passed | +45.1 ps | +8.2 ps | 38.54 mW |
| `signoff/pnc_1250.toml` | r19, 1.25 GHz | SIGNOFF PASS, 29 passed | +14.2 ps | +8.2 ps | 40.02 mW |
| `signoff/pnc_portrait.toml` | r20, 1.125 GHz | SIGNOFF PASS, 29 passed | +56.5 ps | +8.4 ps | 38.05 mW |

The two changes to the clock stage between those commits leave r19's
final DEF the same byte for byte. Every own check passes on both
layouts, and `signoff/pending` is empty. The record is
`runs/r19_write_fix.rst`. The bench runs that fail on release 1.5's
design and pass on this one are listed there.

Release 1.5's fix in metal only, on r13 and r14, is not needed by these
layouts. Its stage and configurations (`make eco`, `make eco-signoff`,
`signoff/*_eco.toml`, `views/eco/`) stay in the tree outside the build
and CI, and run as they did at commit `15b1df9`, where `make signoff`
rebuilds release 1.5.

`make release` on a clean checkout of `7d6b6c9` rebuilt both layouts with
the record build's DEFs byte for byte in 101 minutes and gave `SIGNOFF
PASS pnc_portrait: 31 passed`; `pnc` and `pnc_1250` failed only on two
planted faults of the own checks that no longer fitted r19. With them
fitted (`38549b2`), both ran again with the release bars on the release
build, `pnc` a third time once that build's `build/source` matched the
newer documents: `SIGNOFF PASS pnc: 31 passed` and `SIGNOFF PASS pnc_1250: 31 passed` (`runs/release.rst`, section Release 1.6).

## Earlier releases

Release 1.5 (commit `15b1df9`) put the overflow halt onto release 1.4's
base layers in metal only: 2 pins rewired, 13 logic spares and one
`axi_clk` spare flop on each layout. `make release` on a clean checkout
of `1601fca` gave `SIGNOFF PASS` for all six configurations (the three
layouts' and the fixes') in 203 minutes, and the DRC draws over the
fixes' rerouted windows were completed afterwards
(`runs/r18_halt_fix.rst`, `runs/release.rst`, section Release 1.5).

Release 1.4 (commit `72404d8`) added the portrait outline beside the
landscape one: the same RTL, netlist, constraints, SRAMs, layers, spare
cells and targets, with subarray inputs on the south, the demapper link
on the north, AXI4-Lite on the west and clocks, resets and scan on the
east (Specification, section Portrait floorplan). The portrait builds
with `OUTLINE=portrait` in `build/portrait/`. Its release run rebuilt
both layouts byte for byte in 85 minutes and gave `SIGNOFF PASS` with
sign-off's release bars for all three configurations
(`runs/r13_clock_tree.rst`, `runs/r14_portrait.rst`).

| outline | grade | configuration | `clk` | die | views |
|---|---|---|---|---|---|
| landscape | 1.125 GHz | `signoff/pnc.toml` | 888.9 ps | 282.31 x 218.16 um | `views/pnc.lef`, `pnc_ss.lib`, `pnc_ff.lib`, `pnc.sdc`, `pnc_pins.txt` |
| landscape | 1.25 GHz | `signoff/pnc_1250.toml` | 800 ps | the same | `views/pnc_1250_ss.lib`, `pnc_1250_ff.lib`, `pnc_1250.sdc` |
| portrait | 1.125 GHz | `signoff/pnc_portrait.toml` | 888.9 ps | 218.16 x 282.15 um (61,554 um2) | `views/pnc_portrait.lef`, `pnc_portrait_ss.lib`, `pnc_portrait_ff.lib`, `pnc_portrait.sdc`, `pnc_portrait_pins.txt` |

Release 1.3 (layout r11, one outline at two grades) stays buildable
from commit `436d443`, 1.2 (r09, SRAM and register clock gates) from
`ce725db`, 1.1 (r07, spare cells and the metal-only ECO stage) from
`e195b24`, and 1.0 (r06) from `1e862a5`; each gave `SIGNOFF PASS` in
its release run (`runs/release.rst`).

The landscape outline was fixed at the RTL freeze (run r04) and is held
by the flow's settings: a core of 277.99 by 213.84 um, 54% utilization
at 1.3:1. The portrait core is the same area turned, 213.84 by
277.83 um in whole sites and rows.

## Targets and results

Figures come from the layouts of release 1.6: sign-off's whole runs of
all three configurations (`pnc` and `pnc_1250` on the tree of commit
`91887ce`, `pnc_portrait` on `7d6b6c9`), the project's own checks and
reports on the same layouts, and the testbench in those runs. The
landscape column gives the 1.125 GHz figure first and the 1.25 GHz one
after the slash.

| target | limit | landscape r19, 1.125 / 1.25 GHz | portrait r20, 1.125 GHz | source |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps | >= 0 | +45.1 / +14.2 ps (`dm_ready` into the output registers) | +56.5 ps (`dm_ready` into the output registers) | sign-off `slack` |
| hold at SS and FF, 8 ps | >= 0, repaired to 7 ps at FF | +28.5 ps at SS, +8.2 ps at FF (a scan input), both grades | +27.7 ps at SS, +8.4 ps at FF (`scan_in[1]` into a spare flop's scan input) | sign-off `slack` |
| ramp accumulators, worst setup slack at SS | >= 0 | 185.2 / 96.3 ps | 190.2 ps | `make check-exit-slack` |
| demapper link, worst setup slack at SS | >= 0 | `dm_ready` in 45.2 / 14.3 ps, `dm_*` out 145.5 / 114.6 ps | 55.5 ps, 113.1 ps | `make check-exit-slack` |
| first output after last input | <= 96 cycles | 60 cycles | 60 cycles | testbench `FIGURE latency_cycles` |
| drain of a 3,072-sample symbol | <= 10,045 cycles, and x 4 lanes <= 12,288 | 3,072 cycles, 12,288 | the same | testbench `FIGURE drain_cycles` |
| port budgets | as locked for each configuration | met | met | sign-off `sdc`, `slack` |
| power on the workload at TT | <= 42 / <= 44 mW (project goals) | 38.54 / 40.02 mW | 38.05 mW | sign-off `power`, `goals` |
| cells routed | <= 58,500 (project goal) | 57,224 | 56,890 | sign-off `goals` |
| hold buffers | <= 1,500 (project goal) | 833, none at an SRAM input | 694, none at an SRAM input | `make report-hold-buffers` |
| SLVT share | <= 32% of cells | 7.9% | 6.8% | `make check-slvt` |
| utilization at the floorplan | 54% | 54.2% (55.1% routed) | 54.2% (55.1% routed) | `make check-utilization` |
| outline | frozen core at 1.3:1, die <= 61,600 um2 | 277.99 x 213.84 um core, 61,589 um2 die | 213.84 x 277.83 um core, 61,554 um2 die | `make check-utilization`, sign-off `goals` |
| static IR drop, 3 mW an SRAM | <= 2% a rail | 0.58% (4.08 mV) / 0.64% (4.48 mV) | 0.97% (6.76 mV) | sign-off `ir` |
| clock skew among registers | < 30 ps | 17.0 ps `clk`, 3.5 ps `axi_clk` (SS) | 19.2 ps, 3.6 ps | `make check-clock-trees` |
| clock insertion | < 300 ps | 288.4 ps `clk`, 272.2 ps `axi_clk` (SS) | 297.8 ps, 281.2 ps | `make check-clock-trees` |
| SRAM clock lead at FF | 40 to 75 ps | 49.5 to 70.6 ps | 48.8 to 65.7 ps | `make check-clock-trees` |
| scan | 12 chains balanced to one flop | 12 chains of 1,286, all flushed | the same | `make check-scan` |
| control outputs after reset | never unknown | none, after both resets and after each alone, RTL and netlist | the same | `make check-fourstate` |
| registers that nothing reads | none | none of 15,360 | none of 15,360 | `make check-unread-registers` |
| abstract against the layout | equal | equal, supply on M8 and M9 | equal | `make check-abstract` |
| timing models against flat timing | within 5 ps | within 1.1 ps at both grades | within 1.2 ps | `make check-timing-models` |
| spare cells | every register within 40 um of a cluster | 35.9 um; 520 spares in 40 clusters | 33.6 um | `make check-spares` |
| cells | about 52,000 | 51,858 at synthesis, 57,224 routed (520 spares) | 51,858, 56,890 | synthesis, sign-off `size` |
| DRC, LVS | as a stock block | pass | pass | sign-off `drc`, `lvs` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | the same | sign-off `mutants` |
| coverage | 90% of lines and branches | 99.9% of lines, 99.76% of branches | the same | sign-off `coverage` |

Figures that touch the SRAMs rest on the kit's typical-only SRAM view,
derated by 10% (arcs, setup) and 30% (hold), and are estimates.

## Test command

```
make ci
```

CI runs it from `.ci/run` on a clean checkout. It applies the changes
of `eco/` to a copy of the tree (`make source`) and runs the reference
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

From a clean checkout with `build/` empty, this applies the changes of
`eco/` to a copy of the released tree (`make source`), builds every
stage that sign-off reads (synthesis to GDS and the hand-off views) in
both outlines, runs the project's own checks on each layout, at both
grades for the landscape one, and then the whole sign-off of `pnc`,
`pnc_1250` and `pnc_portrait`, one after the other, and fails if any
fails. `OUTLINES=portrait` or `OUTLINES=landscape` limits it to one
outline. `make signoff-record` also writes `runs/signoff.csv`, and
`make release` applies sign-off's release bars. On a 15-core machine
with 47 GiB both flows took about 8 minutes side by side, and each
sign-off run 25 to 40 minutes (`runs/r19_write_fix.rst`). The 1.4
release run took 85 minutes and the 1.5 one, with the metal-only fixes
and their own checks, 203 minutes (`runs/release.rst`).

## Building

| command | result |
|---|---|
| `make source` | `build/source/`: `design.json`, `rtl/`, `model/`, `tb/` and `doc/` with the patches of `eco/` applied in order, remade when a released file or a patch changes |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | each stage's database in `build/flow/STAGE/`, rerun when its inputs' content changes |
| `make ... OUTLINE=portrait` | any target for the portrait outline, in `build/portrait/` (`flow/`, `checks/`) |
| `make global-route` | the router stopped after global routing, with its congestion report in `build/flow/groute/` |
| `make views` | LEF, Liberty at SS and FF and SDC for each grade, netlist, SPEF and pin table for integration, in `build/flow/views/` |
| `make update-views` | copies the views that are committed into `views/` |
| `make checks` | the project's own checks of the targets above, the landscape's timing checks at both grades |
| `make check-exit-slack SPEED_GRADE=1250` | one timing check at one grade (1125 or 1250); the flow's stages default to 1250 |
| `make eco ECO_PATCH=FILE` | a metal-only fix on the released layout (release 1.5's ran at `15b1df9`), in `build/eco/NAME/`, or with `OUTLINE=portrait` on the portrait one in `build/portrait/eco/NAME/` (integration notes, metal-only fixes) |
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
| `doc/` | specification, interface, design review table, integration notes, release notes; this release's specification and interface are these with `eco/` applied, in `build/source/doc/` |
| `eco/` | the changes of releases 1.5 and 1.6, as patches to the released tree, which `make source` applies |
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
  from the estimate. The design has 51,858 at synthesis, so nothing
  depends on it. Since nothing fails under it, it cannot stand as a
  pending row.
- The kit has no layout for `fakeram7_256x256`. The GDS holds empty
  SRAM cells, and DRC and LVS take them as their LEF pins.
- Sign-off's DRC checks 128 of the die's 638 windows a run. On r19 and
  r20 only the default draw was run, and it found nothing. Earlier
  layouts had more draws: 296 windows on r14 and 270 on r13, all clean.
- Sign-off's RTL check proved all but 475 (r19) and 474 (r20) of about
  48,320 compare points, which rest on 20,000 random cycles.
- Of the mutants that survived, one real one now fails a test, three
  are proved equivalent (one under two of the ring controller's own
  properties, checked in every bench run but assumed in the proof), and
  one, in the phase table's entry enable, is proved only for runs
  without a core reset in the cycle of a table load
  (`runs/mutants.rst`). The survivor of r19's draw, the held value of
  SYMNUM's slot bit 4 in the register block, is read by nothing after
  the one `axi_clk` cycle of its load: it is proved equivalent at the register block's boundary (`runs/mutants.rst`), and the core's side is argued from the RTL.
- The testbench checks the commit and SYMNUM sweeps for one step of the
  outcome, not the cycle at which it falls. On this design a commit is
  taken by a start 2 `clk` cycles after the write handshake or later,
  and a written number by one 3 cycles after it or later. The status
  clear, CTRL and OVERFLOW steps are pinned, but their offsets were read
  from the design's behaviour and then written into the specification.
- A write whose handshake edge is the reset's first edge does not act,
  and its `bvalid` stands for the one `axi_clk` cycle before the
  reset's second edge, while an AXI master is itself in reset. The
  Specification states it (section Resets).
- The scan flush is a zero-delay simulation, and shift timing rests on
  sign-off's `shift` mode.
- The router's own timing read the worst hold end of r19's first route
  1.6 ps better than sign-off (8.3 against 6.7 ps, in the arrivals of
  two gated clock branches), so its routed repair aims 3 ps past the
  7 ps target. Sign-off read +8.2 ps at FF on r19 (a scan input) and
  +8.4 ps on r20 beyond the 8 ps uncertainty. SRAM input hold rests on
  a 30% derate of the typical hold requirement.
- On r20 the crossing balance left `axi_clk`'s crossing registers
  12.1 ps ahead of `clk`'s at the clock stage, because a further
  balance buffer would have taken `axi_clk` past 300 ps of insertion.
  The crossings' margins in the integration notes are those of this
  layout. The core clock's insertion on r20 is 297.8 ps at SS, 2.2 ps
  under the plan's 300 ps, and one SRAM of r20 takes its clock from the
  tree's root net through two buffers, since no net near it lay at the
  level that its lead needs (`runs/r19_write_fix.rst`).
- `dm_ready` into the output registers is the worst setup path of every
  configuration: +14.2 ps at 1.25 GHz on r19.
- The portrait's static drop, 0.97% (6.76 mV) at a clock trunk buffer, is higher
  than the landscape's 0.58%. The M5 straps at the SRAM channels' ends
  that the design review proposed for it were not added (Design
  review, section Portrait floorplan).
- Until release 1.3 the project's extraction, which the views and the
  own timing checks read, gave the vias no resistance. The views of
  releases 1.0 to 1.2 were written from it (`runs/r11_speed_grade.rst`,
  section Extraction).
- The metal-only ECO stage, which 1.6 does not use, maps only onto the
  spare types of a cluster, within 60 um, and puts no spare buffer on a
  new register's long output wire. Its check before the route is a
  simulation on biased draws; sign-off's equivalence check is the proof
  (`runs/r16_eco_stage.rst`). A metal fix moves the port budgets'
  origin by up to about 1.7 ps (`runs/r17_budget_origin.rst`), and its
  rerouted windows needed long seed searches for DRC draws
  (`runs/r18_halt_fix.rst`). The stage copies the released tree, so a
  fix on r19 or r20 must carry both patches of `eco/` in its own.
- The overflow halt's `event_overflow` term can't be seen at the ports:
  a start in its one cycle finds no free bank and is dropped anyway. A
  bench mutant that removes it survives.
- The layout tool times a gate's inputs that carry one signal as
  switching together. Sign-off does not, and the timing models are
  written as sign-off times, so they agree with sign-off rather than
  with that more pessimistic estimate.
