r09: power and area recovery at 1.125 GHz, signed off
======================================================

Release 1.2 keeps 1.1's function, outline, pins, spares and targets and
takes out power and cells that the function does not need. Three
changes did it, each traced to its cause on the r07 layout (release
1.1, rebuilt here from ``e195b24`` with the same figures):

* a clock gate in front of each SRAM, reviewed before its RTL (design
  review, section SRAM clock gate), with the SRAM clock's lead now set
  at FF,
* clock gates on the correlators and the angle unit, which the new
  report ``make report-register-gating`` showed clocked every cycle for
  loads a few cycles in a thousand (``runs/register_gating.rst``),
* the scan chains stitched again by clock leaf after the tree
  (``runs/scan_reorder.rst``).

Power on the workload
---------------------

The SRAM view charges 1.345 pJ on each clock edge, access or not, and
the chip enable is high in 3.75% of the workload. ``make
report-power-parts`` splits sign-off's ``power/instances.tsv``; the
parts add up to ``power_mw``.

=====================  ==========  ==========
part                   r07 (mW)    r09 (mW)
=====================  ==========  ==========
SRAM, Liberty          25.31       1.96
SRAM, assumed          24.00       24.00
registers              8.03        5.33
clock tree             4.78        3.84
data logic             2.58        2.64
hold buffers           0.27        0.19
all (``power_mw``)     64.96       37.97
of which leakage       1.11        1.11
=====================  ==========  ==========

The 24 mW assumed for the SRAMs is the specification's 3 mW each, which
sign-off adds on top of their Liberty power for IR drop. Of the SRAMs'
1.96 mW, 1.03 mW is leakage. By clock, ``clk`` takes 37.82 mW (64.80 on
r07), ``axi_clk`` 0.14 mW (0.16) and the logic between them 0.01 mW.
The register report counts 2,469 flops a cycle clocked without a load
on r07 and 426 on r09 (150 flops of undecided duty, printed as
unknown).

SRAM input hold: cause and fix
------------------------------

On r07, 2,403 of the 4,327 hold buffer chains ended at SRAM inputs,
against 667 on r06. Almost all were added by hold repair at the clock
stage, which works to 10 ps beyond the 8 ps uncertainty at FF on
placement estimates (4,146 of them on r07, 2,294 on r06). We rebuilt
r06 from ``1e862a5`` and stopped both clock stages just before repair
to read each SRAM's lead over its read registers and the number of its
266 input pins under the repair's margin at FF:

=============  =============  =============  ============  ==============  =============
SRAM           r06 lead SS    r06 lead FF    r06 pins      r07 lead SS     r07 lead FF
                                             under 10 ps   / FF, pins
=============  =============  =============  ============  ==============  =============
0 even         58.6           29.5           130           58.7 / 10.7     253
0 odd          49.4           28.7           11            47.6 / 8.3      253
1 even         60.5           29.4           8             53.9 / 5.3      254
1 odd          61.1           29.7           6             50.0 / 1.4      254
2 even         56.9           32.5           0             50.1 / 24.2     246
2 odd          45.6           29.7           0             52.2 / 25.8     95
3 even         48.7           27.5           33            45.9 / 26.7     16
3 odd          47.7           24.6           211           51.5 / 22.9     250
=============  =============  =============  ============  ==============  =============

Both layouts set the lead to about 50 ps at SS, as the plan asked. At
FF it fell to 25 to 33 ps on r06 and to 1 to 27 ps on r07, and the
worst input slack before repair was the FF lead less 18 to 30 ps. The
cause is the branch to the SRAM. On r07 each SRAM's clock buffer stood
beside the driver of the tapped net, so the long wire to the macro hung
between that buffer and the macro pin. On the extracted r07 layout that
wire took 49.4 ps at SS and 46.8 ps at FF with 106 to 114 ps of slew at
the macro pin (SRAM 0 even). Wire delay does not shrink at FF as the
register tree's cells do, so the lead did. On r06 the buffer stood at
the pin and the wire hung on a strong tree buffer. The hold requirement
itself is the view's 50 ps with the constraints' 30% derate, 65 ps, on
both layouts. Against it, repair at the clock stage padded every input
that its placement estimate put under 10 ps. Sign-off then reads the
extracted layout: there SRAM 0 even's clock led the write-data register
of its worst hold path at FF by 21.5 ps, and the path kept 43.0 ps of
slack. The clock stage's estimate of that same pair was not read, so how
much of the padding came from the estimate's pessimism was not
measured.

The fix sets the lead where it serves. The tap is chosen on the FF
lead, within a window of 40 to 75 ps (Specification, section Clock
trees). The SRAM's clock gate stands at the macro pin, with a buffer
that drives the pin, so the long wire from the tap's buffer ends on the
gate's small input. No margin of the constraints or of repair changed.

* First try, with the gate alone driving the macro: 223 ps of delay and
  381 ps of slew at SS into the macro's 25 fF, leads of -62 to +5 ps at
  SS and 3,503 hold buffers at the clock stage. The buffer at the pin
  followed.
* Second: leads of 45 to 60 ps at FF, but four SRAMs tapped other
  SRAMs' clock nets, which can move those SRAMs after their taps were
  set. Those nets are no longer candidates.
* Third: SRAM 1's two macros then found only taps at 31 to 35 and 75 to
  79 ps, because the tree's levels lie 35 to 40 ps apart at FF. Weaker tap buffers
  (BUFx8 down to BUFx3) on the net above the target, and the window's
  preference for a lead above it, closed that.

At r09's clock stage, before repair, every SRAM leads by 44 to 69 ps at
FF and 61 to 82 ps at SS, and no SRAM input pin is under the repair's
margin. Routed and extracted, the leads are 46 to 72 ps at FF and 64 to
86 ps at SS (``build/flow/final/report.txt``), and no hold buffer chain
ends at an SRAM input.

Whole sign-off
--------------

``make signoff-record`` on the tree of commit ``a07764f``:

::

   SIGNOFF PASS pnc: 30 passed; not applicable: frozen, antenna, levels, record
   setup/func/SS 0.033242 ns (at least 0), g_sub[0].u_rotator.g_iteration[11].tag[0]$_DFF_P_/QN to u_combiner.low_y[0][24]$_DFF_P_/D
   hold/func/FF 0.007627 ns (at least 0), u_angle.g_delay[2].stage_slope[12]$_DFF_P_/QN to u_angle.table_slope[12]$_DFF_P_/D
   hold/func/SS 0.030029 ns (at least 0), rst_n to rst$_DFF_P_/D
   goals: power_mw 37.97 (at most 42), placed_cells 54,245 (at most 58,500)
   mutants 30 of 30, control 19 of 20

All twelve of the project's own checks passed on the same layout,
``check-spares`` with every register within 31.7 um of a cluster. The
views were written again. The abstract and the pin table are unchanged,
and the timing models and the SDC differ by the new clock arrivals.

Before and after
----------------

=====================================  ==================  ==================
figure                                 r07 (1.1)           r09 (1.2)
=====================================  ==================  ==================
power, workload at TT                  64.96 mW            37.97 mW
cells, synthesis / routed              51,684 / 60,698     48,982 / 54,245
hold buffers                           4,327               802
at SRAM inputs                         2,403               0
at scan inputs                         1,329               209
at data inputs                         594                 592
elsewhere                              1                   1
clock gates                            216                 271
standard-cell area                     10,497 um2          9,954 um2
utilization, final                     55.6%               54.7%
setup slack at SS                      +13.7 ps            +33.2 ps
hold slack at SS / FF                  +25.7 / +7.8 ps     +30.0 / +7.6 ps
``clk`` skew / insertion, SS           19.2 / 260.8 ps     12.0 / 264.3 ps
``clk`` skew / insertion, FF           not recorded        13.6 / 171.0 ps
static drop, worst rail                0.95% (6.7 mV)      1.06% (7.4 mV)
SLVT share                             4.7%                4.1%
``dm_ready`` into the block            16.3 ps             52.1 ps
ramp accumulators, worst               164.2 ps            68.1 ps
wire                                   354,334 um          341,844 um
=====================================  ==================  ==================

Hold buffers by chain end come from ``make report-hold-buffers``, and
skew, insertion, SLVT share, ``dm_ready`` and the ramps from the own
checks. At data inputs most chains stand behind the subarray input
ports (455 on the ``u_input`` port registers), which the input budget's
minimum delay asks for.

Unchecked and open
------------------

* The ramps' worst slack fell from 164.2 to 68.1 ps. On r09 the worst
  ramp path is the loop itself, ``g_sub[2].u_ramp.slope[0]`` to
  ``theta[23]`` through eleven adder cells (727 ps at SS), launched
  from a register behind the ramp's load gate whose clock arrives at
  279 ps, 42 ps after the theta register's behind the step gate. The
  two gates' subtrees were not balanced against each other. It stays
  within its target.
* The static drop rose from 0.95% to 1.06% at lower power. We ran
  ``signoff run signoff/pnc.toml --only power,grid,ir`` on r09 and on
  r07 rebuilt from ``e195b24`` (37.97 and 64.96 mW again), then
  ``scripts/ir_map.py`` on each (``make report-ir-map`` on this tree).
  Both worst points are on VSS at the same place, the west end of the
  rows in the channel of subarray 1's ring (x = 144.2 um). There the
  followpin rails run 5.0 um to the first VSS strap stack at x = 149.18
  um, while VDD's first stack stands 2.4 um in. The grid and the channel
  are the same on both layouts. Each worst point is a clock tree buffer
  at that row end, and most of its drop lies on the 4 um of M1 and M2
  rail back to the stack:

  =====================  ======================  ======================
  VSS worst point        r07 (1.1)               r09 (1.2)
  =====================  ======================  ======================
  cell                   ``clkbuf_leaf_7_clk``   ``clkbuf_leaf_5_clk``
  size                   BUFx12f, SLVT           BUFx24, SLVT
  loads                  2 buffers, 3 gates      4 buffers, 6 gates
  place (um)             (144.77, 154.98)        (145.10, 148.50)
  current                35.0 uA                 51.2 uA
  rail to the stack      4.40 um                 4.08 um
  drop beside the stack  2.19 mV                 1.48 mV
  drop at the cell       6.67 mV (0.95%)         7.40 mV (1.06%)
  =====================  ======================  ======================

  The drop beside the stack fell with the power, as the average drop did
  (0.84 to 0.57 mV on VSS), and the worst VDD point fell from 5.32 to
  3.55 mV. The drop along the rail rose from 4.48 to 5.92 mV, about 120
  ohm times the one buffer's current. The r09 buffer drives twice the
  loads, one of them a gate of the angle unit that 1.2 added, and is
  twice the size. The SRAMs do not set the point. Sign-off counts each
  at its Liberty power plus the assumed 3 mW (4.64 mA on r09, 8.80 mA on
  r07), which enters at the macro's own grid. The SRAM clock drivers at
  the macro pins draw 1.3 uA each and see at most 1.69 mV. The 20 um
  tile of the worst point carries 150 uA of cell current on r09 (170 uA
  on r07), against 594 uA in the busiest tile. Nothing was changed. A
  VSS stack nearer the channel's west edge, or no tree buffer on the
  last 4 um of those rows, would take most of the drop along the rail
  away. Neither was tried.
* The design review's second finding stands: with the SRAM clock gated,
  a read register that captured one cycle late would still take the
  right word unless another access of the same macro followed at once.
  The testbench is held for this release, so the assertion that would
  catch it waits for the next functional change. The mutants check of
  this run drew no such mutant.
* The DRC deck ran on 128 of the die's 638 windows in this run. Ten
  draws covered 336 of them and found nothing
  (``runs/r09_drc_windows.rst``).
