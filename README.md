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

The picture is the r09 layout of release 1.2, as `make final` drew it
(`build/flow/final/pnc.png`).

## Release 1.2

Release 1.2 keeps 1.1's function, outline, pins, spare cells and
targets, and takes out power and cells that the function does not
need. Each SRAM now has a clock gate in front of its clock, enabled by
its chip enable, because the SRAM view charges its clock pin on every
edge (design review, section SRAM clock gate). The correlators and the
angle unit, which a new report (`make report-register-gating`) showed
clocked every cycle for loads a few cycles in a thousand, have a clock
gate on each stage. The SRAM clock's lead over its read registers is
now set at FF, where it serves hold, and the scan chains are stitched
again by clock leaf once the tree stands, so that hold repair no longer
pads SRAM inputs and scan links. The whole sign-off run of the r09
layout, `make signoff-record` on the tree of commit `a07764f`, gave
`SIGNOFF PASS pnc: 30 passed` with the project's new goals of
`power_mw` at most 42 mW and `placed_cells` at most 58,500, and all
twelve own checks passed (`runs/r09_power_recovery.rst`):

| figure | r07 (1.1) | r09 (1.2) |
|---|---|---|
| power on the workload at TT | 64.96 mW | 37.97 mW |
| cells routed | 60,698 | 54,245 |
| hold buffers | 4,327 | 802 |
| setup / hold slack (SS / FF) | +13.7 / +7.8 ps | +33.2 / +7.6 ps |

`power_mw` counts the specification's 3 mW for each SRAM (24 mW in
all) on top of the SRAMs' Liberty power. The release run, `make
release` on a clean checkout of `a41934e` with `build/` and `HOME`
empty, rebuilt the r09 layout in 27 minutes and gave `SIGNOFF PASS pnc:
31 passed` with sign-off's release bars: the five views equal, all 19
recorded figures within their bounds, all 23 planted faults caught
(`runs/release.rst`, section Release 1.2). Nothing is pending in
`signoff/pending`. A metal-only ECO drill on r09 passed its own sign-off
after a fix of the ECO stage (`runs/r10_eco_drill.rst`); it is not part
of the release. The
release notes are in `doc/release_notes.rst`, and the SoC's side of
the hand-off, power by clock and by part and metal-only fixes included,
in `doc/integration.rst`.

Release 1.1 (layout r07, spare cells and the metal-only ECO stage)
stays buildable from commit `e195b24`, where `make release` gave
`SIGNOFF PASS` on a clean checkout of `2505f41`, and release 1.0
(layout r06, without spares) from commit `1e862a5`, where it did on a
clean checkout of `90cd2c2` (`runs/release.rst`).

The outline was fixed at the RTL freeze (run r04) and is held by the
flow's settings: a core of 277.99 by 213.84 um, 54% utilization at
1.3:1. The RTL's function is unchanged since r05; release 1.2 adds
only clock gates.

## Targets and results

Figures come from the r09 layout: sign-off's whole run on the tree of
commit `a07764f` (`runs/r09_power_recovery.rst`), the project's own
checks and reports on the same layout, and the testbench in that run.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps | >= 0 | +33.2 ps (a lane's tag into the combiner) | sign-off `slack` |
| hold at SS and FF, 8 ps | >= 0 | +30.0 ps at SS, +7.6 ps at FF (inside the angle unit) | sign-off `slack` |
| ramp accumulators, worst setup slack at SS | >= 0 | 86.7, 85.6, 68.1, 93.7 ps into and out of ramps 0 to 3 | `make check-exit-slack` |
| demapper link, worst setup slack at SS | >= 0 | `dm_ready` in 52.1 ps, `dm_*` out 116.5 ps | `make check-exit-slack` |
| first output after last input | <= 96 cycles | 60 cycles | testbench `FIGURE latency_cycles` |
| drain of a 3,072-sample symbol | <= 10,045 cycles, and x 4 lanes <= 12,288 | 3,072 cycles, 12,288 | testbench `FIGURE drain_cycles` |
| port budgets (sa 400 ps, dm 578 ps, AXI 800 ps) | as locked | met | sign-off `sdc`, `slack` |
| power on the workload at TT (release 1.2) | <= 42 mW | 37.97 mW, 24 mW of it the SRAMs' assumed 3 mW each | sign-off `power`, `goals` |
| cells routed (release 1.2) | <= 58,500 | 54,245 | sign-off `goals` |
| hold buffers (release 1.2) | <= 1,500 | 802, none at an SRAM input | `make report-hold-buffers` |
| SLVT share | <= 32% of cells | 4.1% | `make check-slvt` |
| utilization at the floorplan | 54% | 53.7% (54.7% routed) | `make check-utilization` |
| outline | 1.3:1, frozen core, die <= 61,600 um2 | 277.99 x 213.84 um core, 61,589 um2 die | `make check-utilization`, sign-off `goals` |
| static IR drop, 3 mW an SRAM | <= 2% a rail | 1.06% (7.4 mV at 37.97 mW) | sign-off `ir` |
| clock skew among registers | < 30 ps | 12.0 ps `clk`, 4.1 ps `axi_clk` (SS) | `make check-clock-trees` |
| clock insertion | < 300 ps | 264 ps `clk`, 269 ps `axi_clk` (SS) | `make check-clock-trees` |
| scan | 12 chains balanced to one flop | 12 chains of 1,285 to 1,286, all flushed | `make check-scan` |
| control outputs after reset | never unknown | none, after both resets and after each alone, RTL and netlist | `make check-fourstate` |
| registers that nothing reads | none | none of 15,354 | `make check-unread-registers` |
| abstract against the layout | equal | equal, supply on M8 and M9 | `make check-abstract` |
| timing models against flat timing | within 5 ps | within 0.8 ps | `make check-timing-models` |
| spare cells | every register within 40 um of a cluster | 31.7 um; 520 spares in 40 clusters | `make check-spares` |
| cells | about 52,000 | 48,982 at synthesis, 54,245 routed (520 spares) | synthesis, sign-off `size` |
| DRC, LVS | as a stock block | pass | sign-off `drc`, `lvs` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20; three earlier draws in `runs/mutants.rst` | sign-off `mutants` |
| coverage | 90% of lines and branches | 99.9% of lines, 99.7% of branches | sign-off `coverage` |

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
| `make views` | LEF, Liberty at SS and FF, netlist, SPEF, SDC and pin table for integration, in `build/flow/views/` |
| `make update-views` | copies the views that are committed into `views/` |
| `make checks` | the project's own checks of the targets above |
| `make eco ECO_PATCH=FILE` | a metal-only fix on the released layout, in `build/eco/NAME/` (integration notes, metal-only fixes) |
| `make eco-signoff ECO_NAME=NAME` | that fix judged with `signoff/pnc_eco.toml`; `make eco-signoff-record` also writes its figures under `pnc-eco` |
| `make report-hold`, `report-unit-paths`, `report-hold-buffers` | the hold, unit-path and hold-buffer reports that the run records quote |
| `make report-register-gating`, `report-power-parts` | every register group with its clock gate and load duty, and the power by part and by clock, from a sign-off run's activity and power |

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
  on the r09 layout (release 1.2) covered 336 and found nothing; 302
  windows, most of them over the SRAMs and in the empty north-east and
  south-east corners, were never drawn (`runs/r09_drc_windows.rst`).
  On r07 ten draws covered 337 (`runs/r07_drc_windows.rst`) and on r06
  341 (`runs/r06_drc_windows.rst`).
- Sign-off's RTL check proved all but 480 of 48,302 compare points (r09),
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
- The least hold margin at FF is 7.6 ps beyond the 8 ps uncertainty,
  inside the angle unit (r09). SRAM input hold rests on a 30% derate of
  the typical hold requirement; no SRAM input is among the 20 worst
  hold paths at FF on r09 (`make report-hold`).
- The SRAM clocks lead their read registers by 46 to 72 ps at FF and 64
  to 86 ps at SS after routing on r09 (the flow's own extraction),
  inside the window of 40 to 75 ps at FF that the specification
  derives (section Clock trees). Two of them lead by about 70 ps at FF,
  where the tree offered no tap nearer the aim of 50 ps.
- From r07 to r09 the ramps' worst setup slack fell from 164.2 to
  68.1 ps, because the ramp loop now launches from a register whose
  gated clock arrives 42 ps after its capturing register's
  (`runs/r09_power_recovery.rst`), and the static drop rose from 0.95%
  to 1.06% at lower power, which was not traced. Both meet their
  targets.
- The metal-only ECO stage maps only onto the spare types of a
  cluster, within 60 um, and writes no new timing models. On the drill
  the port budgets' origin, the mean clock arrival, read 0.8 ps later
  with no clock net touched; the cause was not traced.
- The layout tool times a gate's inputs that carry one signal as
  switching together. Sign-off does not, and the timing models are
  written as sign-off times, so they agree with sign-off rather than
  with that more pessimistic estimate.
