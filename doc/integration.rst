Integration notes
=================

``pnc`` is a flat hard block of 282.312 by 218.160 um (die) for the
uplink of the small-cell SoC, one copy per 400 MHz carrier. These notes
give what the SoC must provide and what it receives. Ports and
registers are specified in the Interface document and the function in
the Specification. The block comes in two speed grades from one
layout, each signed off with its own configuration:

=========  =========================  ===========  ============  =========================================
grade      configuration              ``clk``      ``axi_clk``   budgets outside the block
=========  =========================  ===========  ============  =========================================
1.125 GHz  ``signoff/pnc.toml``       888.9 ps     1,777.8 ps    ``sa_*`` and core ports 400 ps, demapper
                                                                 link 578 ps, AXI4-Lite 800 ps
1.25 GHz   ``signoff/pnc_1250.toml``  800 ps       1,600 ps      360 ps, 520 ps and 720 ps
=========  =========================  ===========  ============  =========================================

Figures come from the signed-off layout r11 of release 1.3 (the whole
sign-off runs of both grades on the tree of commit ``f749281`` and the
project's own checks and reports on the same layout, recorded in
``runs/r11_speed_grade.rst``). Where a figure depends on the grade, both
are given. Release 1.2's figures, on the layout r09, are in
``runs/r09_power_recovery.rst``, 1.1's, on r07, in
``runs/r07_spares.rst``, and 1.0's, on r06, in ``runs/r06_closure.rst``.

What the SoC receives
---------------------

The block's views are committed in ``views/``, each made by ``make
views`` from the final layout and held by sign-off to the one just
built from the committed sources (``[[rebuilt]]`` in each grade's
configuration). The netlist, the parasitics and the GDS are too
large for the repository, or are netlists, and are built by ``make
final views`` from a clean checkout into ``build/flow/``.

================================  ==============================  =============================================
view                              file                            made by
================================  ==============================  =============================================
LEF abstract                      ``views/pnc.lef``               ``flow/views.tcl``, at SS
timing model, SS, 1.125 GHz       ``views/pnc_ss.lib``            ``flow/views.tcl``, a session of its own
timing model, FF, 1.125 GHz       ``views/pnc_ff.lib``            ``flow/views.tcl``, a session of its own
constraints, 1.125 GHz            ``views/pnc.sdc``               the functional SDC as timed on the layout
timing model, SS, 1.25 GHz        ``views/pnc_1250_ss.lib``       ``flow/views.tcl``, a session of its own
timing model, FF, 1.25 GHz        ``views/pnc_1250_ff.lib``       ``flow/views.tcl``, a session of its own
constraints, 1.25 GHz             ``views/pnc_1250.sdc``          the functional SDC of that grade
pin table                         ``views/pnc_pins.txt``          ``flow/pin_table.py`` from the final DEF
pin order (as written)            ``flow/pin_order.txt``          read by the floorplan
netlist                           ``build/flow/views/pnc.v``      ``make views``, fill and taps removed
parasitics                        ``build/flow/views/pnc.spef``   ``make views``, OpenROAD's extraction
layout                            ``build/flow/final/pnc.gds``    ``make final``
================================  ==============================  =============================================

The timing models are written from the functional SDC without its
driving cells, from the same extraction that sign-off reads, with a
gate's inputs timed one by one as sign-off times them. An own check
(``make check-timing-models``) times a wrapper through each model with
the locked port budgets and compares every port group's worst setup
and hold slack with flat timing at the same corner, at each grade. The
extraction gives each via the kit's resistance, as sign-off's timing
does; the views of releases 1.0 to 1.2 were written from one without it,
which put clock arrivals at FF up to 12 ps early. On r11 the largest
difference was 0.5 ps at both grades, against a
tolerance of 5 ps, which stays under the 8 ps hold uncertainty. The
two grades' models differ only in their names, because a model's arcs
do not depend on the period; the SDC views differ in the periods and
the port budgets. A second check (``make check-abstract``)
holds the abstract to the final DEF: its size, and every pin's
direction, edge, layer and position within 1 nm.

The GDS holds the eight SRAMs as empty cells, because the kit ships no
layout for ``fakeram7_256x256``. The SoC's stream-out must merge the
memory layout from the memory's provider.

Clocks
------

* ``clk`` and ``axi_clk`` (1.125 GHz and 562.5 MHz, or 1.25 GHz and
  625 MHz) must come from one source with their rising edges aligned.
  The block times the crossing single-cycle in both directions and has
  no synchronizer.
* Skew between the two clock pins adds directly to the crossing paths.
  On r11 sign-off reads the ``axi_clk`` to ``clk`` crossing's hold at
  FF as 7.4 ps beyond the 8 ps uncertainty, the least hold slack of the
  block, so ``clk`` may reach its pin at most 7 ps after ``axi_clk``.
  The project's own report (``make report-unit-paths``, at 800 ps)
  reads the same 7.4 ps there, at least 118 ps of setup at SS on either
  crossing, and hold at FF of 47.1 ps from ``clk`` to ``axi_clk``, so
  ``axi_clk`` may reach its pin at most 47 ps after ``clk``.
* Insertion from the clock pins to the registers, the same at both
  grades:

  ===========  ===========  ===========
  clock        SS           FF
  ===========  ===========  ===========
  ``clk``      289 ps       188 ps
  ``axi_clk``  265 ps       176 ps
  ===========  ===========  ===========

  Skew among the block's registers is 23 ps for ``clk`` and 3 ps for
  ``axi_clk`` at SS. The Liberty models carry the insertion in their
  port arcs.

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (register bus) are synchronous and
active low. Each must be held low for at least 4 ``clk`` cycles
(``rst_n``) or 2 ``axi_clk`` cycles (``axi_rst_n``) and released
synchronously to its clock. Either may be applied alone, in any order
and at any time, with the outcomes that the Specification gives
(section Resets). No port accepts a transfer while the logic behind it
is in reset.

Arrival envelope
----------------

The 96-cycle latency bound holds only when the subarray streams arrive
inside the envelope of the Specification (section Arrival envelope):
symbol starts at least 10,034 ``clk`` cycles apart, and each symbol's
last sample at least ``M + 64`` cycles after the previous symbol's last
sample. A full-rate burst after each ``sa_start`` meets it with about
780 cycles to spare. Outside it the output stays correct but late, and
a symbol that finds both table banks busy is dropped and flagged. The
testbench measured 60 cycles from last input to first output, and a
3,072-sample symbol drains in 3,072 cycles.

Demapper link
-------------

The link is valid/ready. The block keeps 311 ps of the period inside
for ``dm_*`` and for ``dm_ready`` at 1.125 GHz (280 ps at 1.25 GHz),
and leaves 578 ps outside in each direction (520 ps), counted from the
mean clock arrival at its registers. Its
output registers drive the ``dm_*`` pins through one buffer, and
``dm_ready`` reaches the output registers and the FIFO read pointer
through a buffer tree with no register in between. The demapper sits
across the die and its first stage is unregistered, so the route to
it, that stage's logic and its setup must fit in the 578 ps (520 ps)
on ``dm_*``, and its ``dm_ready`` must leave its register, cross the
route and arrive within that budget as well. On r11 ``dm_ready`` keeps
59.9 ps (29.0 ps at 1.25 GHz) of setup at SS inside the block, the
block's worst setup path at both grades, and the ``dm_*`` outputs
108.8 ps (77.9 ps) (``make check-exit-slack``). ``dm_ready`` may
stay low for any time. The block stops reading its ring when its
22-entry FIFO is full, and input goes on into the ring until the ring
overflows, which the block flags.

Software sequence
-----------------

1. Write the shadow set (ALLOC, PTRS, SCRAM, SYMMAP, WEIGHT0 to 3).
2. Write COMMIT = 1, and wait for PENDING to read 0 before the next
   set is written. Writes to the shadow set or COMMIT while PENDING is
   set get ``SLVERR`` and change nothing.
3. Write SYMNUM with the slot and symbol of the next symbol to arrive,
   and read it back after that symbol to confirm which symbol it took.
4. Write CTRL.ENABLE = 1.
5. Read STATUS now and then, and write ones to clear what was seen.

After ``rst_n`` alone, step 3 must be repeated and a set committed
again. After ``axi_rst_n`` alone, every step must be repeated.

Scan
----

Twelve chains run from ``scan_in[c]`` to ``scan_out[c]``, with 1,286
flops in chains 0 to 5 and 1,285 in chains 6 to 11, the 80 spare flops
included, in an order that follows the clock tree's leaves. They shift
at 100 MHz with ``scan_en`` = 1. Every flop passes the inverse of its
scan input, because the kit's scan flop has only an inverted output,
so chains 6 to 11, with an odd number of flops, invert the data that
passes through them, and chains 0 to 5 do not. Chains 9, 10 and 11
each pass between the two clocks once, through a lockup latch. In shift
mode every SRAM chip enable is held low. Each chain was flushed with
256 bits in a zero-delay simulation of the final netlist.

Power
-----

* ``VDD`` and ``VSS`` are pins on both M8 and M9 straps, 1.6 um wide at
  a 21.6 um pitch. M5 and M6 straps at 5.4 um feed the rails.
* The static drop inside the block was 0.85% (5.96 mV) at 38.08 mW at
  1.125 GHz and 0.94% (6.55 mV) at 39.50 mW at 1.25 GHz (TT, the
  sign-off workload, 3 mW for each SRAM), with ideal supplies at the M9
  pins, both on VSS. The SoC's own drop to those pins adds to it, so
  the SoC may spend the rest of the 2% for each rail that the
  specification allows, about 1.0% of each rail at the faster grade.
  The worst point is a clock driver at a rail end 4.7 um from the first
  VSS via stack, where most of the drop falls along that rail end.
* Signals use M2 to M7, and the block's power mesh takes M8 and M9.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check runs the testbench's sustained workload on the
final netlist with its extracted parasitics at TT, at each grade's
period. The workload is four symbols in 30,753 ``clk`` cycles (27.3 us
at 1.125 GHz, 24.6 us at 1.25 GHz): ``sa_valid`` and ``dm_valid`` are
high 30.0% of the time, the SRAM chip enables 3.75%, and the register
bus is nearly idle (write valid under 0.5%). Note that ``power_mw``
counts the specification's assumed 3 mW for each SRAM, 24 mW in all,
on top of the SRAMs' own Liberty power, because the kit's SRAM view is
typical only. The SoC's budget should therefore take the SRAMs from the
memory's real views where it has them. On r11 (``make
report-power-parts``):

=====================  ==========  ===============  ===============
part                   cells       1.125 GHz (mW)   1.25 GHz (mW)
=====================  ==========  ===============  ===============
SRAMs, Liberty         8           1.96             2.07
SRAMs, assumed         8           24.00            24.00
registers              15,429      5.45             6.05
clock tree             1,979       3.69             4.09
data logic             38,209      2.78             3.08
hold buffers           705         0.19             0.21
all                                38.08            39.50
of which leakage                   1.13             1.13
=====================  ==========  ===============  ===============

The SRAMs' Liberty power is 1.03 mW of leakage and the rest clock and
access energy. The register, clock tree and logic figures include their
share of the 1.13 mW of leakage, of which the 4,816 SLVT cells take
0.08 mW. By clock:

=====================  ===============  ===============
clock                  1.125 GHz (mW)   1.25 GHz (mW)
=====================  ===============  ===============
``clk``                37.89            39.30, the SRAMs included
``axi_clk``            0.17             0.19
logic between them     0.01             0.01
=====================  ===============  ===============

The 520 spare cells are tied off and draw no dynamic power.

Pins
----

Subarray inputs are on the west edge, the demapper link on the east,
AXI4-Lite and ``axi_rst_n`` on the south, and the clocks, ``rst_n`` and
scan on the north, in the order of ``flow/pin_order.txt``. Vertical
edges carry their pins on M4 and horizontal edges on M5.
``views/pnc_pins.txt`` gives each pin's edge, layer and position in the
final layout.

SRAMs
-----

The SRAM has one typical timing view. Every timing figure that touches
an SRAM is therefore an estimate: its arcs and its setup requirement
carry a 10% derate, and its hold requirement 30%. On r11 the SRAM
paths keep far larger margins than those derates cover, except input
hold at FF, which the 30% derate is there for: the worst SRAM input
keeps 17.4 ps beyond the 8 ps uncertainty at FF, and at 800 ps the
write and address paths keep 254 ps of setup at SS and the read paths
532 ps (the project's timing session on sign-off's extraction of r11). On
r06 one input kept 4.7 ps of hold. Each SRAM's
clock comes through a clock gate in its wrapper, open only in cycles
with an access and always in shift. Power and IR drop take 3 mW for each
SRAM. The GDS has no SRAM layout, so DRC and LVS took the SRAMs as
their LEF pins.

Metal-only fixes
----------------

The layout carries 40 clusters of spare cells (Specification, section
Spare cells), so that a late fix can be made in metal only, on the
base masks already made. The SoC team asks for such a fix with the
change in RTL terms, and we return it as a patch and a new layout:

1. The change is written as one patch against the released tree, RTL
   together with the reference model, the specification and the
   testbench, so that the bench judges the changed design. A real fix
   goes into ``eco/``, and a drill into ``tests/cases/``.
2. ``make eco ECO_PATCH=FILE`` applies it to a copy of the tree in
   ``build/eco/NAME/``, synthesizes the copy, proves the new netlist
   against the released one to find the registers and outputs whose
   input logic changed, maps that logic onto the nearest free spares
   within 60 um, and routes only the touched nets on the released
   database. Every base-layer cell, fill included, and the pins and
   outline stay. Right after synthesis the new registers are counted
   against the free spare flops, and a change that needs more flops on
   a clock than any place of the layout has free within reach stops
   there. If a needed cell type has no free spare within reach of its
   patch group, the stage stops with a message that names every type
   short, with the counts needed and free, and writes no layout. It also
   stops, with no layout, where the proof leaves a point undecided
   (``runs/r10_eco_drill.rst``).
3. ``make eco-signoff ECO_NAME=NAME`` judges the result with
   ``signoff/pnc_eco.toml``: the same locked limits, a ``[frozen]``
   table that holds the ports, base layers, pins, pin order and outline
   of the released layout, equivalence of the new netlist with the
   changed RTL's synthesis, and timing, DRC, LVS, IR drop and the bench
   on the changed design. It times the 1.125 GHz grade only; a fix for
   the 1.25 GHz grade must also be timed with that grade's constraints.

The SoC receives the new GDS and netlist from ``build/eco/NAME/final/``
and replaces only the metal and via masks. The pin table and abstract
stay valid. The stage writes no new timing models: a fix whose ports'
timing moves must have them made again from its layout. A spare flop that a fix takes
into use stays on its scan chain, so the chain order in ``Scan`` above
does not change.

Known weaknesses
----------------

================================================  ==============================================
weakness                                          effect on the SoC
================================================  ==============================================
No SRAM layout in the kit; the GDS holds empty    The SoC must merge the memory layout and run
cells, and DRC and LVS took the SRAMs as pins.    its own DRC and LVS over the SRAMs.
SRAM timing and power rest on a typical view      Figures near the SRAMs are estimates; input
with derates.                                     hold at FF keeps more than 17.4 ps beyond 8 ps.
Sign-off's DRC checks sampled windows: four       Windows never drawn (mostly over the SRAMs and
draws on r11 covered 270 of the die's 638.        in empty corners) were not checked.
Sign-off's RTL check rests 476 of 48,301 compare  Those registers are compared on random cycles
points on 20,000 random cycles.                   only; the placed netlist is proved equal to
                                                  the RTL by the equivalence check.
One control mutant (phase table entry enable)     None seen; a reset in one cycle is argued, not
is proved equivalent only without a core reset    proved, never to change an entry that a drain
in the cycle of a table load.                     reads.
The commit and SYMNUM sweeps of the testbench     A change of the exact cycle at which those
check one step, not its position; the status      requests reach the core would go unseen by the
clear's position was read from the design.        bench.
The scan flush is a zero-delay simulation.        Shift timing rests on sign-off's shift mode.
The flow repairs hold to 7 ps beyond the          The Liberty models carry no internal path. A
uncertainty; sign-off read the worst hold at FF   top that times the block flat, with its own
(the ``axi_clk`` to ``clk`` crossing) as 7.4 ps   extraction and derates, has 7.4 ps at FF in
beyond it on r11.                                 hand before a path inside the block misses.
One SRAM clock leads its read registers by        None at the block's corners: the read
77.2 ps at FF on r11, 2.2 ps over the window      register hold that bounds the window keeps
of the Specification (section Clock trees).       42.1 ps at SS.
================================================  ==============================================
