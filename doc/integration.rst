Integration notes
=================

``pnc`` is a flat hard block for the uplink of the small-cell SoC, one
copy per 400 MHz carrier. These notes give what the SoC must provide
and what it receives. Ports and registers are specified in the
Interface document and the function in the Specification. The block
comes in two outlines built from one netlist, and each outline's
layout is signed off with its own configurations:

==========  =========  ===================================  ===========  ============  ======================  ======
outline     grade      configuration                        ``clk``      ``axi_clk``   die                     layout
==========  =========  ===================================  ===========  ============  ======================  ======
landscape   1.125 GHz  ``signoff/pnc.toml``                 888.9 ps     1,777.8 ps    282.312 x 218.160 um    r19
landscape   1.25 GHz   ``signoff/pnc_1250.toml``            800 ps       1,600 ps      282.312 x 218.160 um    r19
portrait    1.125 GHz  ``signoff/pnc_portrait.toml``        888.9 ps     1,777.8 ps    218.160 x 282.150 um    r20
==========  =========  ===================================  ===========  ============  ======================  ======

The landscape outline is the Specification's, for a row slot. The
portrait one is for a column slot with the equalizer and IDFT below the
block and the demapper above it (Specification, section Portrait
floorplan). Both carry the same ports, function, SRAMs, spare cells and
scan chains. The budgets outside the block are those of the grade: the
``sa_*`` and core ports 400 ps, the demapper link 578 ps and AXI4-Lite
800 ps at 1.125 GHz, and 360, 520 and 720 ps at 1.25 GHz.

Figures come from the layouts of release 1.6: r19 (landscape) and r20
(portrait), from the whole sign-off runs of all three configurations
(``pnc`` and ``pnc_1250`` on the tree of commit ``91887ce``,
``pnc_portrait`` on ``7d6b6c9``) and the project's own checks and
reports on the same layouts, recorded in ``runs/r19_write_fix.rst``.
Where a figure depends on the grade, both are given for the landscape
outline. The figures of release 1.4 and its metal-only fixes of 1.5,
on r13 and r14, are in ``runs/r13_clock_tree.rst``,
``runs/r14_portrait.rst`` and ``runs/r18_halt_fix.rst``, release 1.3's,
on r11, in ``runs/r11_speed_grade.rst``, 1.2's, on r09, in
``runs/r09_power_recovery.rst``, 1.1's, on r07, in
``runs/r07_spares.rst``, and 1.0's, on r06, in ``runs/r06_closure.rst``.

What the SoC receives
---------------------

The block's views are committed in ``views/``, each made by ``make
views`` from the final layout and held by sign-off to the one just
built from the committed sources (``[[rebuilt]]`` in each
configuration). The netlist, the parasitics and the GDS are too large
for the repository, or are netlists, and are built by ``make final
views`` from a clean checkout, into ``build/flow/`` for the landscape
outline and, with ``OUTLINE=portrait``, into ``build/portrait/flow/``.

================================  ======================================  =====================================
view                              landscape                               portrait
================================  ======================================  =====================================
LEF abstract                      ``views/pnc.lef``                       ``views/pnc_portrait.lef``
timing model, SS, 1.125 GHz       ``views/pnc_ss.lib``                    ``views/pnc_portrait_ss.lib``
timing model, FF, 1.125 GHz       ``views/pnc_ff.lib``                    ``views/pnc_portrait_ff.lib``
constraints, 1.125 GHz            ``views/pnc.sdc``                       ``views/pnc_portrait.sdc``
timing model, SS, 1.25 GHz        ``views/pnc_1250_ss.lib``               none, not signed off at 1.25 GHz
timing model, FF, 1.25 GHz        ``views/pnc_1250_ff.lib``               none
constraints, 1.25 GHz             ``views/pnc_1250.sdc``                  none
pin table                         ``views/pnc_pins.txt``                  ``views/pnc_portrait_pins.txt``
pin order (as written)            ``flow/pin_order.txt``                  ``flow/pin_order_portrait.txt``
netlist                           ``build/flow/views/pnc.v``              ``build/portrait/flow/views/pnc.v``
parasitics                        ``build/flow/views/pnc.spef``           ``build/portrait/flow/views/pnc.spef``
layout                            ``build/flow/final/pnc.gds``            ``build/portrait/flow/final/pnc.gds``
================================  ======================================  =====================================

Every view is made by ``flow/views.tcl``, each timing model in a
session of its own, the pin table by ``flow/pin_table.py`` from the
final DEF, and the netlist with fill and taps removed. Both outlines'
cell is named ``pnc``, so one SoC netlist can take either.

The timing models are written from the functional SDC without its
driving cells, from the same extraction that sign-off reads, with a
gate's inputs timed one by one as sign-off times them. An own check
(``make check-timing-models``) times a wrapper through each model with
the locked port budgets and compares every port group's worst setup
and hold slack with flat timing at the same corner. The largest
difference was 1.1 ps on r19 at both grades and 1.2 ps on r20, against
a tolerance of 5 ps, which stays under the 8 ps hold uncertainty. The
two landscape grades' models differ only in their names, because a
model's arcs do not depend on the period, and the SDC views differ in
the periods and the port budgets. A second check (``make
check-abstract``) holds each abstract to its final DEF: its size, and
every pin's direction, edge, layer and position within 1 nm.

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
  The project's own report (``make report-unit-paths``) reads the
  crossings' least hold slack at FF beyond the 8 ps uncertainty and
  least setup slack at SS as follows, so the SoC must keep the two pins'
  arrivals within these bounds:

  =====================================  ===============  ===============
  crossing                               r19 (landscape)  r20 (portrait)
  =====================================  ===============  ===============
  ``axi_clk`` to ``clk``, hold at FF     11.0 ps          13.5 ps
  ``clk`` to ``axi_clk``, hold at FF     54.8 ps          45.0 ps
  either, setup at SS                    at least 194 ps  at least 183 ps
  =====================================  ===============  ===============

  ``clk`` may therefore reach its pin at most 11 ps (landscape) or
  13 ps (portrait) after ``axi_clk``, and ``axi_clk`` at most 54 ps or
  45 ps after ``clk``.
* Insertion from the clock pins to the registers, the same at both
  grades (``make check-clock-trees``):

  ===========  ==================  ==================
  clock        r19, SS / FF        r20, SS / FF
  ===========  ==================  ==================
  ``clk``      288 / 194 ps        298 / 191 ps
  ``axi_clk``  272 / 178 ps        281 / 184 ps
  ===========  ==================  ==================

  Skew among the block's registers at SS is 17.0 ps for ``clk`` and
  3.5 ps for ``axi_clk`` on r19, and 19.2 ps and 3.6 ps on r20. The
  Liberty models carry the insertion in their port arcs.

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (register bus) are synchronous and
active low. Each must be held low for at least 4 ``clk`` cycles
(``rst_n``) or 2 ``axi_clk`` cycles (``axi_rst_n``) and released
synchronously to its clock. Either may be applied alone, in any order
and at any time, with the outcomes that the Specification gives
(section Resets). No port accepts a transfer while the logic behind it
is in reset. A register write acts one ``axi_clk`` cycle after its
handshake and only if ``axi_rst_n`` was high at the handshake edge, so
a write that the bus reset cuts has no effect.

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
mean clock arrival at its registers. Its output registers drive the
``dm_*`` pins through one buffer, and ``dm_ready`` reaches the output
registers and the FIFO read pointer through a buffer tree with no
register in between. The demapper's first stage is unregistered, so
the route to it, that stage's logic and its setup must fit in the
578 ps (520 ps) on ``dm_*``, and its ``dm_ready`` must leave its
register, cross the route and arrive within that budget as well. In
the portrait outline the link's pins are on the north edge, facing the
demapper above the slot, and the route across the SoC is short. The
worst setup slack inside the block at SS (``make check-exit-slack``):

=================  ========================  ==================
path               r19 (landscape)           r20 (portrait)
=================  ========================  ==================
``dm_ready`` in    45.2 ps (14.3 at 1.25)    55.5 ps
``dm_*`` out       145.5 ps (114.6 at 1.25)  113.1 ps
=================  ========================  ==================

``dm_ready`` is the block's worst setup path in every configuration
(sign-off ``slack``: 45.1 ps, 14.2 ps and 56.5 ps). It may stay low
for any time. The block stops reading its ring when its 22-entry FIFO
is full, and input goes on into the ring until the ring overflows,
which the block flags.

Software sequence
-----------------

1. Write the shadow set (ALLOC, PTRS, SCRAM, SYMMAP, WEIGHT0 to 3).
2. Write COMMIT = 1, and wait for PENDING to read 0 before the next
   set is written. Writes to the shadow set or COMMIT while PENDING is
   set get ``SLVERR`` and change nothing.
3. Write SYMNUM with the slot and symbol of the next symbol to arrive,
   and read it back after that symbol to confirm which symbol it took.
4. Write CTRL = 0x3, which sets ENABLE and HALT_ON_OVERFLOW in one
   write, or CTRL = 0x1 to run without the halt. Every later CTRL write
   must keep bit 1 as chosen here, because each CTRL write sets both
   bits.
5. Read STATUS now and then, and write ones to clear what was seen.
   With the halt set, a ring overflow stops admission until OVERFLOW is
   cleared. The demapper then receives the rest of the one symbol that
   was waiting ahead of the overflowing one and nothing that started
   after it (Interface, section Overflow halt).

After ``rst_n`` alone, step 3 must be repeated and a set committed
again, and an OVERFLOW that software had not yet read is lost with the
status, so software must treat the reset as an overflow. After
``axi_rst_n`` alone, every step must be repeated.

Scan
----

Twelve chains run from ``scan_in[c]`` to ``scan_out[c]``, with 1,286
flops in each, the 80 spare flops included, in an order that follows
the clock tree's leaves. The order
differs between the outlines, which stitch their chains on their own
layouts, and ``scan_chains.txt`` beside each final layout lists it.
They shift at 100 MHz with ``scan_en`` = 1. Every flop passes the
inverse of its scan input, because the kit's scan flop has only an
inverted output, so with an even number of flops no chain inverts the
data that passes through it.
In both outlines chains 9, 10 and 11 each pass between the two clocks
once, through a lockup latch. In shift mode every SRAM chip enable is
held low. Each chain was flushed with 256 bits in a zero-delay
simulation of each final netlist.

Power
-----

* ``VDD`` and ``VSS`` are pins on both M8 and M9 straps, 1.6 um wide at
  a 21.6 um pitch, in both outlines. M5 and M6 straps at 5.4 um feed
  the rails. The portrait grid's M5 straps are offset by 2.124 um from
  the core's corner (1.35 um in the landscape outline), so that no rail
  end in an SRAM channel is more than 4.57 um from a strap.
* The static drop inside the block (TT, the sign-off workload, 3 mW for
  each SRAM, ideal supplies at the M9 pins) is, on the worst rail:

  ===========================  ====================  =====================
  layout                       drop                  worst point
  ===========================  ====================  =====================
  r19 landscape, 1.125 GHz     0.58% (4.08 mV) VDD   clock leaf buffer
                                                     at (192.2, 26.7) um
  r19 landscape, 1.25 GHz      0.64% (4.48 mV) VDD   the same
  r20 portrait, 1.125 GHz      0.97% (6.76 mV) VDD   clock trunk buffer
                                                     at (84.3, 131.0) um
  ===========================  ====================  =====================

  The SoC's own drop to the M9 pins adds to it, so the SoC may spend
  the rest of the 2% for each rail that the specification allows, about
  1.0% of each rail for the portrait and 1.3% for the landscape outline
  at the faster grade.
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
memory's real views where it has them. On r19 and r20 (``make report-power-parts``):

=====================  ===============  ===============  ===============
part                   r19, 1.125 GHz   r19, 1.25 GHz    r20, 1.125 GHz
=====================  ===============  ===============  ===============
SRAMs, Liberty         1.96 mW          2.07 mW          1.96 mW
SRAMs, assumed         24.00 mW         24.00 mW         24.00 mW
registers              5.45 mW          6.05 mW          5.44 mW
clock tree             4.12 mW          4.57 mW          3.74 mW
data logic             2.81 mW          3.11 mW          2.74 mW
hold buffers           0.19 mW          0.21 mW          0.17 mW
all                    38.54 mW         40.02 mW         38.05 mW
of which leakage       1.13 mW          1.13 mW          1.12 mW
=====================  ===============  ===============  ===============

The SRAMs' Liberty power is 1.03 mW of leakage and the rest clock and
access energy. The register, clock tree and logic figures include
their share of the leakage, of which the SLVT cells (4,493 on r19,
3,861 on r20) take 0.08 mW. ``clk`` takes all but 0.2 mW of
the power in each case, and ``axi_clk`` 0.14 to 0.20 mW. The 520 spare
cells are tied off and draw no dynamic power.

Pins
----

Vertical edges carry their pins on M4 and horizontal edges on M5, in
the order of each outline's pin order file. ``views/pnc_pins.txt`` and
``views/pnc_portrait_pins.txt`` give each pin's edge, layer and
position in the final layout. Positions are in um from the die's
south-west corner:

==========================  ==========================  ==========================
ports                       landscape (r19)             portrait (r20)
==========================  ==========================  ==========================
``sa_*`` (130)              west, y 13.7 to 204.4       south, x 9.4 to 208.8
``dm_*`` (35)               east, y 79.4 to 138.7       north, x 79.4 to 138.7
``s_axi_*`` (112)           south, x 204.3 to 276.3     west, y 203.5 to 276.2
``axi_rst_n``               south, x 203.6              east, y 203.9
``axi_clk``                 north, x 215.2              east, y 202.4
``clk``, ``rst_n``,         north, x 211.0, 219.5,      east, y 112.4, 112.9,
``scan_en``                 223.7                       113.3
``scan_in`` (12)            north, x 6.3 to 21.9        east, y 6.4 to 24.6
``scan_out`` (12)           north, x 233.1 to 269.4     east, y 211.4 to 268.3
==========================  ==========================  ==========================

The portrait's core clock pins stand in the 2.4 um gap between the
east SRAM column's two tiers, where M4 can leave the edge, and the
register clock above that column, near the register block in the
north-west corner of the core.

SRAMs
-----

The SRAM has one typical timing view. Every timing figure that touches
an SRAM is therefore an estimate: its arcs and its setup requirement
carry a 10% derate, and its hold requirement 30%. The worst SRAM input
keeps 28.3 ps (r19) and 18.6 ps (r20) of hold beyond the 8 ps
uncertainty at FF (the project's timing session on its own extraction,
which gives each via its resistance). Each SRAM's clock comes through
a clock gate in its wrapper, open only in cycles with an access and
always in shift, and leads its read registers by 49.5 to 70.6 ps (r19)
and 48.8 to 65.7 ps (r20) at FF, inside the window of 40 to 75 ps
(Specification, section Clock trees). One SRAM of r20, ``g_sub[2]``'s
odd one, takes its clock through two buffers from the tree's root net,
since no net near it lay at the right level. In the portrait outline the SRAMs
are flipped north to south (R180 and MX), which the LEF abstract
shows as their blockages. Power and IR drop take 3 mW for each SRAM.
The GDS has no SRAM layout, so DRC and LVS took the SRAMs as their LEF
pins.

Metal-only fixes
----------------

Both layouts carry the same 40 clusters of spare cells (Specification,
section Spare cells), so that a late fix can be made in metal only, on
the base masks already made. The SoC team asks for such a fix with the
change in RTL terms and the outline it takes, and we return it as a
patch, a new layout and its views:

1. The change is written as one patch against the released tree, RTL
   together with the reference model, the specification, the interface
   and the testbench, so that the bench judges the changed design. A
   real fix goes into ``eco/``, and a drill into ``tests/cases/``. One
   patch serves both outlines, since they share the netlist.
2. ``make eco ECO_PATCH=FILE`` applies it to a copy of the tree in the
   outline's folder and synthesizes the copy. A dry run then counts
   every spare type that the change needs, flops by clock, against the
   free spares in the layout and within 60 um of each patch group, and
   refuses a change that they can't take, naming each type short. The
   new netlist is proved against the released one to find the changed
   registers and outputs. The stage moves input pins of existing cells
   where the change enters onto patch nets, choosing the released net
   with the most slack, maps the patch logic onto the nearest free
   spares, simulates the edited layout netlist against the new netlist
   at every compare point, and routes only the touched nets. It stops,
   with no layout, on a spare shortage, an undecided proof point, a
   difference in that simulation, or a negative slack after the route
   at the outline's fastest sign-off grade. Every base-layer cell, fill
   included, and the pins and outline stay (``runs/r16_eco_stage.rst``).
3. ``make eco-views``, ``make eco-checks`` and ``make eco-signoff``
   write the fix's views, run the project's own checks on its layout,
   and judge it with the outline's ECO configurations: the outline's
   locked limits, a ``[frozen]`` table that holds the ports, base
   layers, pins, pin order and outline of its released layout, goals of
   no cell added, removed, moved or resized, and the rebuilt views.
   ``make eco-drc-windows`` then holds the DRC draws to every window
   that the fix's rerouted nets cross.

``OUTLINE=portrait`` on each command selects the portrait layout. Each
configuration freezes the final DEF of its outline's released layout
and records its figures under its own name:

==========  =========  ===================================  ======================  ==============================
outline     grade      configuration                        record name             folder
==========  =========  ===================================  ======================  ==============================
landscape   1.125 GHz  ``signoff/pnc_eco.toml``             ``pnc-eco``             ``build/eco/NAME/``
landscape   1.25 GHz   ``signoff/pnc_1250_eco.toml``        ``pnc_1250-eco``        ``build/eco/NAME/``
portrait    1.125 GHz  ``signoff/pnc_portrait_eco.toml``    ``pnc_portrait-eco``    ``build/portrait/eco/NAME/``
==========  =========  ===================================  ======================  ==============================

Release 1.5's overflow halt was such a fix on r13 and r14
(``eco/halt_on_overflow.patch``, ``runs/r18_halt_fix.rst``). It moved
two pins of base cells and took 13 logic spares and one ``axi_clk``
spare flop of a register-block cluster on each layout. Release 1.6
carries it in the base layers of r19 and r20, so the fixes of 1.5, their
configurations and their views in ``views/eco/`` are not part of it.
They run as they did at commit ``15b1df9``. ``make eco`` copies the
released tree, so a fix on r19 or r20 must carry both patches of
``eco/`` in its own. A spare flop that a fix takes into use stays on
its scan chain, so the chain order in ``Scan`` above does not change.

Known weaknesses
----------------

================================================  ==============================================
weakness                                          effect on the SoC
================================================  ==============================================
No SRAM layout in the kit; the GDS holds empty    The SoC must merge the memory layout and run
cells, and DRC and LVS took the SRAMs as pins.    its own DRC and LVS over the SRAMs.
SRAM timing and power rest on a typical view      Figures near the SRAMs are estimates; input
with derates.                                     hold at FF keeps more than 18 ps beyond 8 ps.
Sign-off's DRC checks sampled windows: only the   Windows never drawn (mostly over the SRAMs and
default draw of 128 of 638 windows was run on     in empty corners) were not checked on these
r19 and r20.                                      layouts.
Sign-off's RTL check rests 475 (r19) and 474       Those registers are compared on random cycles
(r20) of about 48,320 compare points on 20,000    only; the placed netlist is proved equal to
random cycles.                                    the RTL by the equivalence check.
One control mutant (phase table entry enable)     None seen; a reset in one cycle is argued, not
is proved equivalent only without a core reset    proved, never to change an entry that a drain
in the cycle of a table load.                     reads.
The commit and SYMNUM sweeps of the testbench     A change of the exact cycle at which those
check one step, not its position; the status      requests reach the core would go unseen by the
clear, CTRL and OVERFLOW positions were read      bench.
from the design.
The scan flush is a zero-delay simulation.        Shift timing rests on sign-off's shift mode.
The flow repairs hold to 10 ps beyond the         The Liberty models carry no internal path. A
uncertainty, because its own timing read hold     top that times the block flat, with its own
up to 1.6 ps better than sign-off; sign-off       extraction and derates, has at least 7 ps at
read the worst hold at FF as 8.2 ps beyond it     FF in hand before a path inside the block
on r19 (a scan input) and 8.4 ps on r20.          misses.
================================================  ==============================================
