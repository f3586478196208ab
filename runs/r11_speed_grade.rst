r11: one layout signed off at 1.125 and 1.25 GHz
================================================

Release 1.3 adds a 1.25 GHz speed grade of the same block: ``clk`` at
800 ps and ``axi_clk`` at 1,600 ps, with the port budgets at the
specification's shares of the period (360 ps at the subarray and core
ports, 520 ps on the demapper link, 720 ps on the register bus). The
functional constraints take the grade from ``SPEED_GRADE``, each
sign-off configuration sets it in its own modes (``signoff/pnc.toml``
at 1125, ``signoff/pnc_1250.toml`` at 1250), and the layout is built
for the 1250 grade, whose every budget is the tighter one.

r09 timed at 800 ps
-------------------

Before any change we timed the r09 layout of release 1.2 with the new
grade's constraints (``signoff run signoff/pnc_1250.toml --only timing``
and ``make report-unit-paths`` with ``SPEED_GRADE=1250``):

::

   fail setup/func/SS: -0.055658 ns (at least 0), g_sub[0].u_rotator.g_iteration[11].tag[0]$_DFF_P_/QN
        to u_combiner.low_y[0][24]$_DFF_P_/D; 399 of 33145 endpoints miss, by 8.492 ns in all

The 1.125 GHz figures of the same run with the rewritten constraints
equal r09's sign-off (+33.2 ps setup, +7.6 ps hold). By endpoint group
(the project's own extraction with via resistance, section Extraction
below, which gives the same worst path and the same 399 misses as
sign-off):

==========================  =========  ======  ========  ===============================================
endpoints in                endpoints  miss    worst     worst path
==========================  =========  ======  ========  ===============================================
``u_combiner``              1,779      222     -55.7     lane 0 tag into the combiner weights
``u_angle``                 3,397      64      -45.8     reciprocal into a partial product
``g_sub[0..3].u_rotator``   6,236      90      -50.4     CORDIC iteration to iteration
``g_sub[0..3].u_ramp``      392        5       -21.5     the ramp loop, ramp 2
``u_gold``                  224        5       -44.3     reference product
``u_input``                 1,951      4       -26.8     allocation check
``u_divider_*``             384        7       -12.8     divider remainder
``u_phase_table``           7,019      2       -23.7     ramp load
every other group           12,060     0       +2.8      inside correlator 2
==========================  =========  ======  ========  ===============================================

Slack histogram, 25 ps bins: 10 endpoints from -75 to -50 ps, 140 from
-50 to -25, 249 from -25 to 0, 349 from 0 to 25, 496 from 25 to 50 and
the rest above. ``make check-exit-slack SPEED_GRADE=1250`` on r09 gave
ramps 0 to 3 at -2.8, -4.3, -21.5 and +2.5 ps, ``dm_ready`` in +19.7 ps
and ``dm_*`` out +84.4 ps, near what the arithmetic on r09's figures
expected (-21, +21 and +86).

The ramp loop of ramp 2 at SS, cell by cell (``-fields {input_pins
slew cap}``):

::

   285.7 ^ g_sub[2].u_ramp.slope[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)   behind u_load_gate
    97.6  383.3 v slope[0]/QN (SDFHx1_ASAP7_75t_R)
    35.1  418.5 ^ NOR2x1_ASAP7_75t_R
    42.3  460.9 v FAx1_ASAP7_75t_R /CON
    53.6  514.5 ^ FAx1_ASAP7_75t_R /CON
    57.9  572.5 v FAx1_ASAP7_75t_R /CON
    61.7  634.4 v OA33x2_ASAP7_75t_L
    36.2  672.0 ^ OAI22x1_ASAP7_75t_R
    46.1  718.5 v FAx1_ASAP7_75t_R /CON
    72.4  790.9 v OA331x1_ASAP7_75t_R
    36.9  828.1 ^ FAx1_ASAP7_75t_R /CON
    20.5  848.6 v INVx1_ASAP7_75t_L
    45.7  894.3 ^ FAx1_ASAP7_75t_R /CON
    45.9  940.3 v FAx1_ASAP7_75t_R /CON
    54.7  995.1 v XOR2x2_ASAP7_75t_R
    18.6 1013.8 ^ OAI22x1_ASAP7_75t_R -> theta[23]/D
   243.3 capture clock of theta[23], behind u_step_gate; 19.1 ps of reconvergence credit
   -21.5 slack

The data delay is 728.1 ps, of which 97.6 ps is the flop's clock to
output and 3.0 ps is wire (the loop's cells stand together). Fifteen
cells follow the flop, all of drive 1 or 2 and twelve of them RVT, with
the carry through eight full adders. The launch clock arrives 42.4 ps
after the capture clock, 23.3 ps of it left after the reconvergence
credit, because the slope register sits behind the ramp's load gate and
the phase register behind its step gate, on two subtrees that the tree
builder does not balance against each other. With a balanced clock the
r09 loop would leave about +2 ps at 800 ps.

Causes and fixes
----------------

* **Synthesis and repair for 888.9 ps.** Nothing in r09 was built for
  800 ps, so every path that it had left within 89 ps of the period
  missed. A trial that rebuilt the unchanged RTL for the 1250 grade
  (trial a) passed sign-off's timing at 800 ps with +15.4 ps of setup and
  +7.3 ps of hold. Synthesis gave 52,030 cells against 48,982, and the
  ramp loop's data delay fell from 728.1 to 612.9 ps.
* **Ramp loop.** In trial a the loop still launched 37 ps after it
  captured. The slope register now takes the step gate as well and
  holds through its own multiplexer outside the loop
  (``rtl/pnc_ramp.sv``), so that launch and capture share one gate and
  one subtree. On r11 the clocks of the loop's two registers differ by
  4.2 ps after the reconvergence credit, and the loop keeps +106.1 ps at
  800 ps (ramp 0, 623.2 ps of data delay) and +195.0 ps at 1.125 GHz.
* **Between units.** Rebuilt for 800 ps, every edge that the unit
  report measures meets with margin: the lane-to-combiner edges keep
  +33.7 to +42.5 ps and the ring-to-lane edges +111.2 ps or more
  (table below). No pipeline register was needed, so the latency stays
  60 cycles and no pipeline's depth changed.
* **Demapper link.** ``dm_ready`` keeps +29.0 ps at 800 ps inside its
  280 ps and is the block's worst setup path at both grades. It needs
  no register and no skid stage, so the ready and stall paths are
  unchanged.
* **SRAM clock lead.** The window was derived again at 800 ps
  (Specification, section Clock trees): only the two setup bounds move,
  and the window stays 40 to 75 ps at FF. The flow set every tap inside
  it at the clock stage (45.5 to 72.8 ps). After repair and routing one
  SRAM (subarray 1, odd words) leads by 77.2 ps at FF and 109.3 ps at
  SS, 2.2 ps over the window. The bound that the window's top stands
  for, read register hold at SS, keeps 42.1 ps there.
* **Threshold voltage.** Repair took SLVT where the paths needed it:
  8.6% of the cells (4.1% on r09), within the 32% limit.

Unit paths on r11 at 800 ps (``make report-unit-paths``,
``SPEED_GRADE=1250``), no endpoint misses:

=================================  ===========  ===========
edge                               r09, 800 ps  r11, 800 ps
=================================  ===========  ===========
ring read to lane, worst of four   -3.5         +111.2
lane to combiner, worst of four    -55.7        +33.7
correlators to angle unit          +10.6        +95.9
angle unit to phase table          +234.7       +278.7
phase table to ramps               +249.4       +129.8
input registers to correlators     +15.8        +90.4
=================================  ===========  ===========

Sign-off
--------

``make signoff-record`` on the tree of ``f749281`` (with the views of
``173758d``) ran the project's checks at both grades and then both
configurations, 46 minutes in all:

::

   SIGNOFF PASS pnc: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS pnc_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record

The 1250 configuration's two planted faults are marked for the release
bars and ran only in the release run. Sign-off's figures do not depend
on the project's extraction, which was mended after this run (section
Extraction below), so they stand; the project's timing checks were run
again on the mended extraction, in the checks of the 1.3 release run
(``runs/release.rst``):

::

   CHECK clock_trees 1250 MHz: clk ss skew 22.6 insertion 289.1 ps (15245 registers), clk ff skew 17.4 insertion 188.0 ps, ...: PASS
   CHECK exit_slack 1125 MHz: worst 59.9 ps (ramp0_in 195.0, ..., dm_ready_in 59.9, dm_out 108.8) vs not negative: PASS
   CHECK exit_slack 1250 MHz: worst 29.0 ps (ramp0_in 106.1, ..., dm_ready_in 29.0, dm_out 77.9) vs not negative: PASS
   CHECK timing_models 1250 MHz: worst difference -0.5 ps (axi_outputs ss setup) vs model slack within 5 ps of flat at SS and FF: PASS

Every other own check passed as well (utilization, SLVT share, scan,
four-state reset, unread registers, abstract, spares at 32.9 um, and
clock trees and timing models at both grades).

Figures
-------

r09 at 1.125 GHz is release 1.2's sign-off, r09 at 800 ps the timing
and power runs above on the same layout, and r11 the run above. Slack
is sign-off's, in ps. The ramp, demapper and clock tree figures are the
project's checks on the mended extraction, for r09 too, so they differ
by up to 7 ps from those that release 1.2 published.

===============================  ====================  ====================  ====================  ====================
figure                           r09, 1.125 GHz        r09, 800 ps           r11, 1.125 GHz        r11, 1.25 GHz
===============================  ====================  ====================  ====================  ====================
setup at SS                      +33.2, lane tag to    -55.7, lane tag to    +60.6, ``dm_ready``   +29.7, ``dm_ready``
                                 combiner              combiner              to ``dm_start``       to ``dm_start``
hold at FF / SS                  +7.6 / +30.0, inside  +7.6 / +30.0          +7.4 / +25.6,         +7.4 / +25.6
                                 the angle unit                              ``axi_clk`` to
                                                                             ``clk`` crossing
ramp loop, worst of four         +67.4                 -21.5                 +195.0                +106.1
``dm_ready`` in / ``dm_*`` out   +50.6 / +115.3        +19.7 / +84.4         +59.9 / +108.8        +29.0 / +77.9
cells routed                     54,245                54,245                56,322                56,322
cells at synthesis               48,982                48,982                51,064                51,064
hold buffers (SRAM, scan,        802 (0, 209, 592, 1)  802                   705 (0, 172, 531, 2)  705
data, other)
clock gates                      271                   271                   267                   267
standard-cell area               9,954 um2             9,954 um2             10,138 um2            10,138 um2
utilization, routed              54.7%                 54.7%                 55.0%                 55.0%
``clk`` skew / insertion, SS     12.5 / 271.2          12.5 / 271.2          22.6 / 289.1          22.6 / 289.1
``clk`` skew / insertion, FF     16.0 / 179.7          16.0 / 179.7          17.4 / 188.0          17.4 / 188.0
SLVT share                       4.1%                  4.1%                  8.6%                  8.6%
static drop                      1.06% (7.40 mV)       not run               0.85% (5.96 mV)       0.94% (6.55 mV)
power on the workload (mW)       37.97                 39.39                 38.08                 39.50
of it: SRAM Liberty / assumed    1.96 / 24.00          2.07 / 24.00          1.96 / 24.00          2.07 / 24.00
registers / clock tree           5.33 / 3.84           5.92 / 4.25           5.45 / 3.69           6.05 / 4.09
data logic / hold buffers        2.64 / 0.19           2.93 / 0.22           2.78 / 0.19           3.08 / 0.21
leakage, at TT                   1.107                 1.107                 1.128                 1.128
latency, drain of 3,072          60, 3,072 cycles      60, 3,072 cycles      60, 3,072 cycles      60, 3,072 cycles
===============================  ====================  ====================  ====================  ====================

By clock on r11, ``clk`` takes 37.89 mW at 1.125 GHz and 39.30 mW at
1.25 GHz (the SRAMs' assumed 24 mW included), ``axi_clk`` 0.17 and
0.19 mW, and the logic between them 0.01 mW. The SLVT cells (4,816)
leak 0.083 mW at TT, against 0.061 mW for r09's 2,208, and take 3.90 mW
at 1.125 GHz, most of it in the clock tree's SLVT buffers. As RVT the
same cells would leak under 0.001 mW. Leakage at SS is about seven
times that at TT.

The clock skew among ``clk`` registers rose from 12.5 to 22.6 ps at SS,
inside the 30 ps limit, and the latest insertion from 271.2 to
289.1 ps, 10.9 ps under its 300 ps limit. Neither was traced.

Static drop
-----------

On r09 the worst point of the drop was a single clock leaf buffer
(BUFx24, 51.2 uA) at the west end of the rows in the channel between
subarray 1's two SRAMs, 4.1 um along the M1 and M2 rails from the first
VSS via stack at x = 149.18 um. That short stretch of rail carried 80%
of the worst drop, and the grid's own share had fallen with the power
(``runs/r09_power_recovery.rst``). On r11 the same place is the worst
point, ``make report-ir-map`` on the 1.125 GHz sign-off:

::

   VSS worst points, 0.851% of the supply, fill and taps left out
      5.96 mV  (144.477, 163.080)  g_sub[0].u_ring.u_sram_even.u_ram_clock_buffer, clock tree, 18.4 uA
         stack at x 149.18, 4.70 um along the rail, carrying 40.2 uA, with 1.46 mV beside it

Three SRAM clock buffers stand there now (18.4, 15.8 and 11.4 uA) in
place of the one large leaf buffer, so the drop at the cell fell to
5.96 mV, 4.50 mV of it along the rail end. VDD's first stack is 2.4 um
in, and its worst point is 4.07 mV (0.58%). The drop's cause is the
placement of clock drivers at rail ends 4 to 5 um from the first VSS
stack, not the grid or the total power. Neither a stack nearer the
channel's edge nor a keep-out for tree buffers there was tried, since
the drop stays under half the 2% limit.

Extraction without via resistance
---------------------------------

Sign-off read the least hold slack at FF on the ``axi_clk`` to ``clk``
crossing as +7.4 ps, where the project's own timing session read
14.1 ps on the same path. The same session on sign-off's parasitics
read 7.4 ps, so the difference was in the project's extraction
(``checks/extract.tcl``), which the views and the own timing checks
read: the technology LEF gives the cuts no resistance, and the
extraction took every via as a short. The capture clock arrived
11.6 ps early at FF:

::

   own extraction          159.8 ^ u_regs.symnum_write$_DFF_P_/CLK    186.0 ^ u_input.symnum_previous$_DFF_P_/CLK   14.1 slack
   sign-off's parasitics   165.0 ^ u_regs.symnum_write$_DFF_P_/CLK    197.6 ^ u_input.symnum_previous$_DFF_P_/CLK    7.4 slack

The extraction now sets each cut's resistance from the kit's
``setRC.tcl`` before it runs, and the same path reads 7.4 ps. The views
of both grades were written again from it, and the record was made
again (below). The layout did not change. Releases 1.0 to 1.2 wrote
their views and own timing figures from the extraction without via
resistance.

Metal-only ECO drill on r11
---------------------------

``make eco`` with the drill patch (``tests/cases/eco_drill.patch``) on
r11 changed two register inputs of the input stage, tapped five nets,
used six spares within 23 um and rerouted 15 nets with no other net
changed, no route violation and no wiring fault. The too-large change
(``tests/cases/eco_too_large.patch``) was refused before any layout:

::

   eco: stop: the change needs more spares than are free: in the whole layout 52 AO22x1 for 40 free,
   42 AOI21x1 for 40 free; within 60 um of (236.7, 56.5) um for u_regs.read_bits[0]$_DFF_P_/D,
   u_regs.read_bits[10]$_DFF_P_/D and 31 more points: 16 SDFHx1 on clk for 9 free, ...

The drill's own sign-off (``make eco-signoff``, ``signoff/pnc_eco.toml``,
the 1.125 GHz limits with its ``[frozen]`` table) is recorded in
``runs/r12_eco_drill.rst``. The drill is not part of the release.

Unchecked and open
------------------

* One SRAM clock leads by 77.2 ps at FF after routing, 2.2 ps over the
  window, though its tap was chosen at 72.8 ps. The read register hold
  that bounds the window keeps 42.1 ps.
* The clock skew rise from 12.5 to 22.6 ps and the insertion's rise
  from 271.2 to 289.1 ps at SS were not traced.
* The ECO stage's early flop count does not refuse the too-large change
  at 60 um, since 16 of the spare flops could sit near one point, and
  the cut's name table expects a clock gate's compare point as
  ``:input`` where the proof names it ``:data``, so a change to a clock
  gate's enable would stop rather than pass (``runs/r10_eco_drill.rst``).
* Sign-off's RTL check left 476 of 48,301 compare points on random
  simulation alone.
