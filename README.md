# pnc: PTRS phase-noise corrector and subarray combiner

`pnc` removes the phase noise of four RF subarrays in the DFT-s-OFDM
uplink of a 28/39 GHz small cell and combines them into one stream for
the demapper. Each subarray's samples are written into a ring buffer,
a phase ramp is fitted to the symbol's PTRS groups, every sample is
rotated by its subarray's ramp, and the four streams are summed with
real weights. It is a flat ASAP7 block at 1.125 GHz with eight
`fakeram7_256x256` SRAMs, four rotation lanes and an AXI4-Lite register
block on a 562.5 MHz clock.

![Routed layout](runs/pnc_layout.png)

The picture is the r07 layout of release 1.1, as `make final` drew it
(`build/flow/final/pnc.png`) in the 1.1 release run.

## Release 1.1

Release 1.1 ships 1.0's function, with unchanged RTL, on a layout with
spare cells: 40 clusters of 13 spares in the base layers, so that a late
fix can be made in metal only, and a scripted metal-only ECO stage
(`make eco`). The whole sign-off run of the r07 layout, `make
signoff-record` on the tree of commit `d8004a6`, gave `SIGNOFF PASS` at
the one level, `pnc` (30 checks passed; frozen, antenna, levels and
record had nothing to judge), and all twelve of the project's own
checks passed on the same layout (`runs/r07_spares.rst`). A drill, a
small fix of the input stage written as a patch under `tests/cases/`,
went through the ECO stage on 6 spares with 15 nets rerouted, and its
own sign-off (`signoff/pnc_eco.toml`, base layers, pins and outline
frozen) gave `SIGNOFF PASS pnc-eco` with setup +12.9 ps and hold +7.8 ps
(`runs/r08_eco_drill.rst`). The drill is not part of the release. A
change made too large on purpose stops the stage with no layout, on "16
SDFHx1 on clk needed within 60 um ..., 10 free there". The release
run, `make release` on a clean checkout of `2505f41` with `build/` and
`HOME` empty, rebuilt the r07 layout and gave `SIGNOFF PASS pnc: 31
passed` with sign-off's release bars: the five views equal, all 19
recorded figures within their bounds, all 23 planted faults caught
(`runs/release.rst`, section Release 1.1). Nothing is pending in
`signoff/pending`. The release notes are in `doc/release_notes.rst`,
and the SoC's side of the hand-off, metal-only fixes included, in
`doc/integration.rst`.

Release 1.0 (layout r06, without spares) stays buildable from commit
`1e862a5`, where `make release` gave `SIGNOFF PASS` on a clean checkout
of `90cd2c2` (`runs/release.rst`).

The outline was fixed at the RTL freeze (run r04) and is held by the
flow's settings: a core of 277.99 by 213.84 um, 54% utilization at
1.3:1. The RTL is unchanged since r05.

## Targets and results

Figures come from the r07 layout: sign-off's whole run on the tree of
commit `d8004a6` (`runs/r07_spares.rst`), the project's own checks on
the same layout, and the testbench in that run.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps | >= 0 | +13.7 ps (`dm_ready` into the output register) | sign-off `slack` |
| hold at SS and FF, 8 ps | >= 0 | +25.7 ps at SS, +7.8 ps at FF (a scan input) | sign-off `slack` |
| ramp accumulators, worst setup slack at SS | >= 0 | into theta and slope: 211.9, 265.3, 213.0, 243.9 ps; out: 178.5, 177.1, 164.2, 198.9 ps (ramps 0 to 3) | `make check-exit-slack` |
| demapper link, worst setup slack at SS | >= 0 | `dm_ready` in 16.3 ps, `dm_*` out 111.7 ps | `make check-exit-slack` |
| first output after last input | <= 96 cycles | 60 cycles | testbench `FIGURE latency_cycles` |
| drain of a 3,072-sample symbol | <= 10,045 cycles, and x 4 lanes <= 12,288 | 3,072 cycles, 12,288 | testbench `FIGURE drain_cycles` |
| port budgets (sa 400 ps, dm 578 ps, AXI 800 ps) | as locked | met | sign-off `sdc`, `slack` |
| SLVT share | <= 32% of cells | 4.7% | `make check-slvt` |
| utilization at the floorplan | 54% | 54.2% (55.6% routed) | `make check-utilization` |
| outline | 1.3:1, frozen core, die <= 61,600 um2 | 277.99 x 213.84 um core, 61,589 um2 die | `make check-utilization`, sign-off `goals` |
| static IR drop, 3 mW an SRAM | <= 2% a rail | 0.95% (6.7 mV at 65.0 mW) | sign-off `ir` |
| clock skew among registers | < 30 ps | 19.2 ps `clk`, 3.1 ps `axi_clk` (SS) | `make check-clock-trees` |
| clock insertion | < 300 ps | 261 ps `clk`, 254 ps `axi_clk` (SS) | `make check-clock-trees` |
| scan | 12 chains balanced to one flop | 12 chains of 1,285 to 1,286, all flushed | `make check-scan` |
| control outputs after reset | never unknown | none, after both resets and after each alone, RTL and netlist | `make check-fourstate` |
| registers that nothing reads | none | none of 15,354 | `make check-unread-registers` |
| abstract against the layout | equal | equal, supply on M8 and M9 | `make check-abstract` |
| timing models against flat timing | within 5 ps | within 0.5 ps | `make check-timing-models` |
| spare cells | every register within 40 um of a cluster | 34.7 um; 520 spares in 40 clusters | `make check-spares` |
| cells | about 52,000 | 51,684 at synthesis, 60,698 routed (520 spares) | synthesis, sign-off `size` |
| DRC, LVS | as a stock block | pass | sign-off `drc`, `lvs` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; three draws in `runs/mutants.rst` | sign-off `mutants` |
| coverage | 90% of lines and branches | 99.9% of lines, 99.8% of branches | sign-off `coverage` |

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
synthesized netlist; and sign-off's early check on the placed DEF.

## Repeating the sign-off

```
make signoff
```

From a clean checkout with `build/` empty, this builds every stage that
sign-off reads (synthesis to GDS and the hand-off views), runs the
project's own checks and then the whole sign-off, and fails if either
fails. A whole run from a clean checkout took between 30 and 53
minutes of wall time: 30 for the 1.0 release run on a 15-core machine
with 48 GiB (`runs/release.rst`), 40 for `make signoff` on a clean clone
of `1e862a5` on another machine, 31 minutes for the 1.1 release run
on the 15-core machine (`runs/release.rst`), and 53 minutes for
`make signoff` on a clean clone of `e195b24` on a 15-core machine with
47 GiB, `HOME` empty. `make
signoff-record` also writes `runs/signoff.csv`, and `make release`
applies sign-off's release bars.

## Building

| command | result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | each stage's database in `build/flow/STAGE/`, rerun when its inputs' content changes |
| `make views` | LEF, Liberty at SS and FF, netlist, SPEF, SDC and pin table for integration, in `build/flow/views/` |
| `make update-views` | copies the views that are committed into `views/` |
| `make checks` | the project's own checks of the targets above |
| `make eco ECO_PATCH=FILE` | a metal-only fix on the released layout, in `build/eco/NAME/` (integration notes, metal-only fixes) |
| `make eco-signoff ECO_NAME=NAME` | that fix judged with `signoff/pnc_eco.toml`; `make eco-signoff-record` also writes its figures under `pnc-eco` |
| `make report-hold`, `report-unit-paths`, `report-hold-buffers` | the hold, unit-path and hold-buffer reports that the run records quote |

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
| `constraints/` | SDC by mode (`func`, `shift`) |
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
  from the estimate. The design has 51,684 at synthesis, so nothing
  depends on it. Since nothing fails under it, it cannot stand as a
  pending row.
- The kit has no layout for `fakeram7_256x256`. The GDS holds empty
  SRAM cells, and DRC and LVS take them as their LEF pins.
- Sign-off's DRC checks 128 of the die's 638 windows a run. Ten draws
  on the r07 layout (release 1.1) covered 337 and found nothing; 301
  windows, most of them over the SRAMs and in the empty north-east and
  south-east corners, were never drawn (`runs/r07_drc_windows.rst`).
  On r06 (release 1.0) ten draws covered 341 (`runs/r06_drc_windows.rst`).
- Sign-off's RTL check proved all but 474 of 48,319 compare points (r07),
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
- The least hold margin at FF is 7.8 ps beyond the 8 ps uncertainty,
  on a scan input in the functional mode (r07). SRAM input hold, which
  kept the least margin on r06 (4.7 ps), rests on a 30% derate of the
  typical hold requirement; no SRAM input is among the 20 worst hold
  paths at FF on r07 (`make report-hold`).
- The SRAM clocks lead their read registers by 50 to 89 ps after
  routing on r07, where the plan asks for about 50 ps. Every SRAM path
  meets timing.
- The metal-only ECO stage maps only onto the spare types of a
  cluster, within 60 um, and writes no new timing models. On the drill
  the port budgets' origin, the mean clock arrival, read 0.8 ps later
  with no clock net touched; the cause was not traced.
- The layout tool times a gate's inputs that carry one signal as
  switching together. Sign-off does not, and the timing models are
  written as sign-off times, so they agree with sign-off rather than
  with that more pessimistic estimate.
