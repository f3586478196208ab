r14: portrait derivative at 1.125 GHz
=====================================

r14 is the portrait outline of the block for a column slot, built with
``OUTLINE=portrait`` from the netlist of r11 and r13 (Specification,
Portrait floorplan; design review in the Design review, Portrait
floorplan). ``make signoff-record OUTLINES=portrait`` on the tree of
commit ``0e7b032`` gave ``SIGNOFF PASS pnc_portrait: 29 passed``, and
``make signoff-record OUTLINES=landscape`` on the same tree
``SIGNOFF PASS pnc: 30 passed`` and ``SIGNOFF PASS pnc_1250: 29
passed`` for the landscape layout r13 (``runs/r13_clock_tree.rst``).
Every own check passed on both layouts. Both are built for the 800 ps
constraints, as r11 was.

Floorplan judged before routing
-------------------------------

The first portrait placement, with both clocks in the gap between the
east tiers, timed +9.3 ps at the clock stage (800 ps) but its register
clock reached the north-west register block at 285 ps and held the
core clock's crossing registers back, for 313 ps of insertion.
``axi_clk`` and ``axi_rst_n`` were moved above the east column. Global
route then had no overflow, 465,181 um of wire against r11's
476,562 um, and +19.9 ps of setup at 800 ps against r11's +20.7 ps
(``make global-route``). The flipped SRAMs first put their M4 pins
half a track off the grid (DRT-0073); they stand 0.024 um higher since.

Figures at 1.125 GHz
--------------------

=================================  ====================  ====================  ====================
figure                             r11 (1.3, landscape)  r13 (1.4, landscape)  r14 (1.4, portrait)
=================================  ====================  ====================  ====================
setup at SS (sign-off)             +60.6 ps              +45.2 ps              +50.9 ps
hold at FF, SS (sign-off)          +7.4, +25.6 ps        +7.7, +24.9 ps        +6.9, +24.7 ps
ramp loop, worst (own)             +195.0 ps             +174.9 ps             +198.9 ps
``dm_ready`` in, ``dm_*`` out        +59.9, +108.8 ps      +46.0, +130.7 ps      +49.6, +120.0 ps
SRAM read to lane, worst           +200.1 ps (ring 0)    +153.1 ps (ring 1)    +262.3 ps (ring 2)
lane to combiner, worst            +122.6 ps             +117.9 ps             +112.4 ps
crossing hold at FF (own)          7.4 ps                10.1 ps               16.4 ps
wire, routed                       353,826 um            352,812 um            341,420 um
cells routed (goal 58,500)         56,322                56,276                56,217
hold buffers (goal 1,500)          705                   714                   788
  SRAM, scan, data, other          0, 172, 531, 2        0, 168, 540, 6        0, 214, 545, 29
clock gates                        267                   267                   267
standard-cell area                 10,138 um2            10,131 um2            10,114 um2
utilization, final                 55.0%                 55.0%                 55.0%
``clk`` skew, insertion SS          22.6, 289.1 ps        18.0, 287.0 ps        17.8, 284.4 ps
``clk`` skew, insertion FF          17.4, 188.0 ps        17.0, 192.2 ps        20.0, 186.5 ps
SRAM leads at FF                   43.9 to 77.9 ps       43.2 to 60.6 ps       42.2 to 59.4 ps
SLVT share                         8.6%                  7.3%                  7.2%
static drop, worst rail            0.85%                 0.81%                 1.02% (7.12 mV)
power on the workload (goal 42)    38.08 mW              38.09 mW              37.70 mW
latency, drain                     60, 3,072 cycles      60, 3,072             60, 3,072
spares, farthest register          32.9 um               32.9 um               33.1 um
timing models vs flat              0.5 ps                0.6 ps                1.0 ps
DRC windows drawn, violations      270 of 638, 0         128 of 638, 0         296 of 638, 0
=================================  ====================  ====================  ====================

Sign-off figures come from each configuration's report; own figures
from ``make checks``, ``make report-unit-paths`` and ``make
report-hold-buffers`` with ``SPEED_GRADE=1125`` on each layout. r11's
row of unit edges is from the r11 layout with the extraction that gives
vias their resistance. At 1.25 GHz r13 keeps +14.3 ps of setup and
``dm_ready`` +15.1 ps, against r11's +29.7 and +29.0 ps.

Power of r14 by part: SRAMs 1.97 mW of Liberty power and 24 mW
assumed, registers 5.40, clock tree 3.44, data logic 2.71, hold
buffers 0.19 mW, leakage 1.12 mW (``make report-power-parts``).

The worst static drop of r14 is 7.12 mV on VDD at a clock leaf buffer
(``clkbuf_leaf_4_clk``, 60.6 uA) at (84.7, 67.8) um, at the west edge
of the central band, 3.2 um along the rail from its stack, with 1.61 mV
beside the stack. r11's worst was a rail end in a channel, 4.7 um
from its stack (``make report-ir-map``).

``dm_ready`` on r13
-------------------

r13 keeps 13.9 ps less setup than r11 on ``dm_ready`` (46.0 against
59.9 ps at 1.125 GHz, 15.1 against 29.0 ps at 1.25 GHz). We traced it
on both layouts with ``make check-exit-slack`` in clean clones of
``b33d2b1`` (r11) and ``c04bc1d`` (r13), each reading a copy of its
final layout, and timing sessions on the same extraction that listed
all 41 registers that ``dm_ready`` reaches (``dm_valid``, ``dm_start``,
``dm_i``, ``dm_q``, the FIFO read pointer and ``popped``, all in the
output stage). It has no path to the ramps, rotation pipelines or ring
reads, which see the stall one cycle later through the issue credits.

The clock side costs every endpoint 0.9 to 1.2 ps. Trunk sizing made
the capture clocks 3.0 ps earlier, and the port budget's reference,
the register at the mean arrival, 2.0 ps earlier. The 41 registers'
three leaf buffers were not resized by the skew trim. The data side
costs 0 to 22.6 ps, 11.8 ps on average, and holds the loss:

================================  ======================  ======================
``dm_ready`` to ``popped``, SS    r11                     r13
================================  ======================  ======================
input buffer                      BUFx3_SL, 16.4 ps       BUFx2_L, 21.3 ps
driver of D                       BUFx6f_SL, 21.0 ps      BUFx2_R, 54.8 ps
flop, setup                       SDFHx3, 32.3 ps         SDFHx1, 44.2 ps
slack                             +69.8 ps                +46.0 ps
================================  ======================  ======================

On both builds the link's input cone was among the worst paths at
800 ps when the routing stage's repair began. On r11 the repair's
pass that sizes all cells together was kept: it changed 5,505 cells,
moved the cone to SLVT and left 33 of the 41 registers at SDFHx2 or
x3. On r13 the repair began with 10 endpoints at 4.9 ps, took that
pass back, buffered instead (116 cells changed), and stopped at its
15 ps margin. r11's extra 14 ps was therefore an overshoot of one
repair pass, not a margin that the clock stage's change removed. A
repair target of the link's own (a tighter input budget for the
flow's repairs only, or a size floor on the 41 registers and the
input buffer) would be the fix at the cause. It was not tried for 1.4,
because both layouts meet the link's budget at every grade with the
locked margins.

What fell and what was not done
-------------------------------

* SRAM leads of 42 to 44 ps remain on both layouts where the tree
  has no net between 50 and 67 ps.
* DRC: on r14 the default draw and seeds 2 to 6 (``signoff run
  signoff/pnc_portrait.toml --only drc --seed N``) covered 296 of the
  638 windows with no violation, against 270 for r11's four draws. The
  342 windows never drawn lie mostly over the SRAM columns and in the
  empty north-east and north-west corners. On r13 four draws covered
  270 windows with no violation (``runs/r13_drc_windows.rst``).
* The channel straps of the review's first finding were not added.
* The release run of 1.4 has not been made.
