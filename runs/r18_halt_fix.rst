r18: the overflow halt in metal on r13 and r14
==============================================

Release 1.5 adds ``HALT_ON_OVERFLOW`` (CTRL bit 1), which drops every
symbol start from a ring overflow until software clears ``OVERFLOW``
(Specification, section Overflow halt). The change is
``eco/halt_on_overflow.patch``, with its specification, interface,
model and bench, and went onto the released layouts r13 (landscape) and
r14 (portrait) through the metal-only ECO stage of
``runs/r16_eco_stage.rst``. The design review of the change is in the
Design review, section Overflow halt. No stage of either released flow
ran again.

::

   make eco ECO_PATCH=eco/halt_on_overflow.patch LAYOUT_THREADS=4 SYNTH_THREADS=4
   make eco-held ECO_PATCH=eco/halt_on_overflow.patch
   make eco-views ECO_PATCH=eco/halt_on_overflow.patch
   make eco-checks ECO_PATCH=eco/halt_on_overflow.patch
   make eco-signoff ECO_PATCH=eco/halt_on_overflow.patch SIGNOFF_ARGS="--record -j 6"

and the same with ``OUTLINE=portrait``.

The change with the bit held
----------------------------

``make eco-held`` takes the new register out of the patched synthesis,
ties its loads to its reset value and proves the result against the
released synthesis with every register paired by name. With the bit
held at 0 no point differs, on both outlines' synthesis. Held at 1, 46
points differ and the target fails, as it must:

::

   eco-held: 0 points differ, 0 undecided, 0 not listed
   eco-held: 46 points differ, 0 undecided, 0 not listed      (ECO_HOLD_VALUE=1)

With the bit clear the patched design is therefore release 1.4, cycle
for cycle. The bench's eleven earlier runs also pass on the patched RTL.
Only the errors run's CTRL read-back was changed, since it wrote ones
to bit 1, which is now a field.

Where the fix enters
--------------------

The stage moved two input pins of base cells onto patch nets and took
13 logic spares and one ``axi_clk`` spare flop on each layout:

* the admission pin of the OR5 that ``admit`` reads (``_085252_ D`` on
  r13, where the released ``number_valid`` output had the most slack,
  and ``_085252_ E``, ``enable``, on r14), now driven by the released
  net ORed with the halt term,
* the CTRL read-back pin ``_058097_ C`` of the read data's bit 1,
* the new register on a spare flop of a register-block cluster, whose
  clock, scan input and scan enable stay on their released nets, so
  that it stays on its chain.

Spares taken, with the distance from their group's anchor:

==========  ==================================  ==================================
group       r13 (landscape)                     r14 (portrait)
==========  ==================================  ==================================
register    ``spare_30_flop_1`` 21.2 um,        ``spare_09_flop_1`` 16.5 um,
and its D   AO22 30 25.8, NAND2 30 23.4 and     AO22 09 13.0, NAND2 09 14.2 and
            24.3, NAND2 25 35.8, INV 30 24.2    14.2, NAND2 07 25.4, INV 09 13.5
            and 25.0, INV 25 35.3               and 13.8, INV 07 26.7
halt        INV 25 8.8                          INV 13 9.4
output
admission   AOI21 26 8.4, OAI21 26 8.1,         AOI21 18 19.1, OAI21 18 18.8,
            AOI21 32 26.7, INV 32 9.4           AOI21 03 38.0, INV 07 9.9
read-back   AOI21 31 19.7                       AOI21 07 9.6
==========  ==================================  ==================================

Route
-----

=============================  ==============================  ==============================
figure                         r13                             r14
=============================  ==============================  ==============================
pins moved                     2                               2
spares taken                   13 logic, 1 flop                13 logic, 1 flop
nets rerouted, untouched       31, 0                           32, 0
new wire, M2 to M7 (um)        27.4, 91.0, 181.2, 261.7,       21.9, 74.4, 235.7, 246.7,
                               205.9, 234.1 (1,001)            485.7, 327.6 (1,392)
vias, VIA12 to VIA67           183, 168, 168, 121, 52, 39      196, 170, 167, 140, 84, 58
route violations, faults       0, 0                            0, 0
simulation before the route    18,084 of 18,084 points agree   18,084 of 18,084 points agree
=============================  ==============================  ==============================

The wire is long because the register block and the input stage lie
far apart: on r13 the halt register stands at (235.4, 4.6) um, beside
the AXI pins in the south-east, and the admission gates near the OR5 at
(198.6, 88.3) um. The pictures show the fix's nets over the placed
cells, with the edited cells marked: ``runs/r18_halt_fix_landscape.png``
and ``runs/r18_halt_fix_portrait.png`` (``make eco-picture``).

Paths of the fix
----------------

The stage's own timing, at 800 ps on r13 and 888.9 ps on r14:

::

   r13  spare_30_flop_1 D   ss max   666.3  u_regs.axi_rst -> spare_30_flop_1/D
   r13  spare_30_flop_1 D   ff min    53.4  u_regs.write_data[1] -> spare_30_flop_1/D
   r13  spare_30_flop_1 QN  ss max    53.2  spare_30_flop_1/QN -> u_input.write_index[1]/D
   r13  spare_30_flop_1 QN  ff min    57.4  spare_30_flop_1/QN -> u_regs.write_strobe[1]/SI
   r13  spare_26_aoi21_0 A2 ss max   220.6  u_status.status[0] -> u_input.write_index[1]/D
   r13  spare_32_aoi21_0 A2 ss max   168.6  u_ring_ctrl.overflow -> u_input.write_index[1]/D
   r13  spare_32_aoi21_0 B  ss max   167.8  u_input.event_overflow -> u_input.write_index[1]/D
   r14  spare_09_flop_1 D   ss max   796.0  u_regs.axi_rst -> spare_09_flop_1/D
   r14  spare_09_flop_1 D   ff min    77.9  u_regs.write_data[1] -> spare_09_flop_1/D
   r14  spare_09_flop_1 QN  ss max    89.2  spare_09_flop_1/QN -> u_input.write_last/D
   r14  spare_09_flop_1 QN  ff min    65.0  spare_09_flop_1/QN -> u_regs.write_data[14]/SI
   r14  spare_18_aoi21_0 B  ss max   269.7  u_regs.enable -> u_input.write_last/D

The new register's setup has hundreds of picoseconds, and its hold at
FF 53.4 ps (r13) and 77.9 ps (r14). The path that sets the fix's margin
runs from the halt register over the long wire into the admission
logic and on into the input stage's registers, +53.2 ps at 800 ps on
r13 and +89.2 ps at 888.9 ps on r14. The stage's worst slack stayed
at 15.8 ps (SS setup, 800 ps) and 7.9 ps (FF hold) on r13, and moved
from 47.6 to 47.0 ps and from 8.0 to 7.9 ps on r14.

Sign-off
--------

Each configuration ran with ``--record`` on the tree of commit
``3f080dd`` (the fix's views committed), one log each, opened by the
limits file that the configuration includes:

::

   limits: signoff/pnc.limits.toml
   SIGNOFF PASS pnc-eco: 30 passed; not applicable: antenna, levels, faults, record
   limits: signoff/pnc_1250.limits.toml
   SIGNOFF PASS pnc_1250-eco: 30 passed; not applicable: antenna, levels, faults, record
   limits: signoff/pnc_portrait.limits.toml
   SIGNOFF PASS pnc_portrait-eco: 30 passed; not applicable: antenna, levels, faults, record

The first runs of ``pnc_1250-eco`` and ``pnc_portrait-eco`` stopped
with tracebacks in the rtl and mutants checks, when the disk filled
with DRC windows cut for planning beside them (below). They were run
again after the space was freed, and passed. In each passing run
``frozen`` found 0 changes in ports, base layers, pins, pin order and
outline, the goals held 0 cells added, removed, moved or resized,
``equiv`` proved the fix's layout netlist equal to the patched RTL's
synthesis (75 outputs, 15,400 registers' next states), ``rtl`` and
``gatesim`` ran the patched bench, the twelve runs with ``+test=halt``,
and ``rebuilt`` held the fix's timing models and constraints in
``views/eco`` and the released abstract and pin table, unchanged.

=================================  ==================  ==================  ==================  ==================
figure (sign-off)                  r13                 r13 fix             r14                 r14 fix
=================================  ==================  ==================  ==================  ==================
setup at SS, 1.125 GHz             +45.2 ps            +44.4 ps            +50.9 ps            +52.2 ps
setup at SS, 1.25 GHz              +14.3 ps            +13.5 ps            not judged          not judged
hold at FF, SS                     +7.7, +24.9 ps      +7.7, +24.9 ps      +6.9, +24.7 ps      +5.3, +24.7 ps
power on the workload              38.09 mW            38.09 mW            37.70 mW            37.71 mW
power at 1.25 GHz                  39.52 mW            39.52 mW            not judged          not judged
static drop, worst rail            0.81%               0.81%               1.02%               1.02%
wire, routed                       352,812 um          353,599 um          341,420 um          342,350 um
cells, standard-cell area          56,276, 10,131 um2  the same            56,217, 10,114 um2  the same
timed endpoints                    66,416              66,418              66,416              66,418
synthesis cells (patched RTL)      51,064              51,105              51,064              51,105
DRC windows drawn, violations      128 of 638, 0       128 of 638, 0       296 (6 draws), 0    128 of 638, 0
=================================  ==================  ==================  ==================  ==================

The worst setup path at SS is ``dm_ready`` into the output stage on
every layout, and the fix touches none of its nets. Its slack moved by
-0.8 ps on r13 and +1.3 ps on r14, and the worst hold at FF on r14
moved from ``sa_q[13]`` (+6.9 ps) to ``dm_ready`` into
``u_output.read_pointer[2]`` (+5.3 ps, against +7.0 ps on r14). In
each case the register that ``at_mean_arrival`` names as the port
budgets' origin changed between the released layout and the fix
(on r14 at FF from ``g_sub[0].u_ring.g_read[0].read_word[101]`` to
``u_angle.product_subarray[0]``, read from sign-off's
``effective.sdc``), the cause traced in ``runs/r17_budget_origin.rst``.
Where the two more timed endpoints come from was not traced.

Own checks
----------

``make eco-checks`` ran every check of ``make checks`` on each fix's
layout, at each grade of its outline, and all passed (15 on r13, 12 on
r14): utilization, SLVT share, scan chains traced and flushed (12 of
12, the taken flop on its chain), four-state after both resets and each
alone, on RTL and netlist, unread registers (0 of 15,355), abstract,
spares, clock trees, exit slack and timing models.

======================================  ==========================  ==========================
own check on the fix's layout           r13 fix                     r14 fix
======================================  ==========================  ==========================
exit slack, 1.125 GHz (worst)           +44.7 ps (``dm_ready``)     +49.6 ps (``dm_ready``)
exit slack, 1.25 GHz (worst)            +13.8 ps (``dm_ready``)     not signed off there
ramp loops, worst, 1.125 GHz            +174.9 ps                   +198.9 ps
``clk`` skew, insertion at SS           18.0, 287.0 ps              16.5, 284.4 ps
``clk`` skew, insertion at FF           17.0, 192.2 ps              21.3, 187.8 ps
SRAM leads at FF                        43.2 to 60.6 ps             42.2 to 59.4 ps
timing models against flat timing       -0.6 ps (both grades)       -1.0 ps
spares                                  14 taken, 0 faults          14 taken, 0 faults
======================================  ==========================  ==========================

The spare check failed on its first run on both fixes, with four faults
on the taken flop (``spare_30_flop_1 CLK is on clknet_leaf_4_axi_clk,
the fix gives spare_30_tie_lo``, and the same for QN, SE and SI). It
expected every pin of a taken spare that the edits leave alone on the
tie net, which holds for a logic spare but not for a flop's clock, scan
and output pins, and no earlier fix had taken a flop. A taken flop now
keeps its released nets there, and only its D input defaults to the
tie net. The check still fails when the D edit is left out of the edit
list (``spare_30_flop_1 D is on eco_halt_on_overflow_7``).

DRC over the fix
----------------

Sign-off's DRC runs the deck on 128 of the die's 638 windows, drawn
with a bias toward windows with more wire. ``make eco-drc-windows``
lists the windows that the fix's rerouted nets cross and holds them to
the draws of passing drc runs on the fix's own GDS (its SHA-256 in the
run's report, or one that differs from it only in header dates),
drawing again with the seeds that it names. The seeds were chosen by
cutting the windows of many seeds without running the deck
(``signoff run ... --only drc --seed N``, stopped once the windows
were written; the seeds are listed under Unchecked): first, one after
the other, the seed that added the most windows that the default draw
left out, then each seed that alone drew a window still left out.

=================================  ====================  ====================
figure                             r13 fix               r14 fix
=================================  ====================  ====================
windows the rerouted nets cross    36                    72
in the default draws               14                    15
further draws run to the end       seeds 14, 10, 20,     seeds 11, 14, 28,
                                   5, 8, 40, 44, 168     19, 7, 20, 23, 17,
                                                         26, 3, 30, 31, 8,
                                                         42, 55, 62, 75,
                                                         129, 140, 248
windows drawn, violations          36 of 36, 0           72 of 72, 0
never drawn                        none                  none
=================================  ====================  ====================

Every draw passed with no violation outside the 13 or 14 rules that
stock blocks break too (``make eco-drc-windows`` on this tree, with
the draws in ``build/signoff``): ``CHECK eco_drc_windows: 36 of 36
windows ... PASS`` on r13 and ``72 of 72 ... PASS`` on r14. The last
window, r14's (7, 17) beside the west SRAM column, crossed by the
fix's net 0 only, was in none of the cut draws up to seed 247 and in
seed 248's (the seeds cut are listed under Unchecked). The windows
that took the longest to draw were few in wire: counted from each
fix's DEF (``python3 scripts/drc_windows.py wire DEF 638 WINDOW...``),
r14's (5, 17), (6, 13) and (7, 17), first drawn by seeds 140, 129 and
248, hold 23, 49 and 109 um of signal wire, ranks 472, 421 and 356 of
638, against a median window's 175 um, which fits the draw's bias.
r13's (24, 2), first drawn by seed 168, holds 399 um, rank 261,
against a median of 206 um, so wire alone does not explain its rarity;
this was not traced further.

The check takes a draw only where sign-off's drc passed on this fix's
GDS: given the ECO drill's sign-off folder as an earlier draw, it
refused it (``not taken: build/signoff/eco_eco_drill, whose drc did
not pass on this GDS``), and with only the default draws and seed 14
it failed at 25 of 36.

Unchecked
---------

* ``make release`` on a clean checkout of ``1601fca`` gave ``SIGNOFF
  PASS`` for all six configurations but exited with 2 on this DRC
  check, whose named draws it could not take by digest and which were
  stopped for time (``runs/release.rst``, section Release 1.5).
* The seeds' draws were cut without the deck for seeds 1 to 32 and 36
  to 248 on r14 (245 draws) and 1 to 33, 36 to 95 and the even seeds
  96 to 194 on r13 (143 draws); other seeds were not looked at. The
  search gives no bound on how many seeds a later fix's windows need.
* ``eco_check`` before the route is a simulation; the proof of each
  fix's layout against the patched RTL is sign-off's ``equiv``.
* The bench mutant that removes the halt's ``event_overflow`` term
  survives, because a start in that one cycle finds no free bank and
  is dropped anyway, so the term can't be seen at the ports.
