r16: the metal-only ECO stage on a real change
==============================================

The change adds ``halt_on_overflow``, bit 1 of ``CTRL`` on ``axi_clk``,
and drops a symbol start while it is set and an overflow is seen. With
the bit at 0 the design is the released one. Its RTL part was run
through ``make eco`` on the released landscape layout r13 and on the
portrait layout r14, with the patch kept outside the repository. No
flow stage ran again: every stage stamp of both outlines matched its
inputs before the runs.

::

   make eco ECO_PATCH=halt_rtl.patch LAYOUT_THREADS=4 SYNTH_THREADS=4
   make eco OUTLINE=portrait ECO_PATCH=halt_rtl.patch LAYOUT_THREADS=4 SYNTH_THREADS=4
   make eco ECO_PATCH=tests/cases/eco_gate_drill.patch LAYOUT_THREADS=4 SYNTH_THREADS=4
   make eco ECO_PATCH=tests/cases/eco_too_large.patch LAYOUT_THREADS=4 SYNTH_THREADS=4

A patch per changed point
-------------------------

On the stage as it stood, the proof named 47 points: the new register,
``u_regs.read_bits[1]`` and 45 registers of the input stage that read
``admit`` (``state``, ``sample_index``, ``write_index``,
``symbol_length``, ``symbol_bank``, ``write_valid``, ``event_dropped``
and more). The cut built each of them again from taps, and the
assignment refused it:

::

   eco: taps: 144, 38 of them found by simulation and proved on all input values
   eco: mapped patch: 146 spare cells (51 AO22x1, 16 AOI21x1, 38 INVx1, 16 NAND2x1, 20 NOR2x1, 5 OAI21x1)
   eco: stop: the change needs more spares than are free: in the whole layout 51 AO22x1 for 40 free; ...

The cause is that the change enters at one net and the cut patched every
register behind it. We now move input pins of existing cells instead:

* Replacing the released net ``_049208_`` (``!admit``) by the new
  netlist's ``_049273_`` at its readers made 45 of the 46 changed points
  right in a simulation of the released netlist, and the read-back bit
  needs one more net. The cut therefore first tries whole released nets.
  Candidates are the changed nets that a walk of both netlists side by
  side meets, and every released net whose function equals a new net's
  with the new registers' outputs held. Each round takes the one that
  puts the most points right and none wrong. A net qualifies only if
  every compare point behind it changes and every reader is kept in the
  layout netlist with the same function and input nets.
* Points that are left get the pins that the walk found, where the two
  drivers part, and else a patch at their own pin, as before.
* A new cell that reads a new register on one pin is written, where it
  holds on the cut's draws and on a second set of 8,192, as the released
  net it replaces (a tap) joined with that pin and at most one other
  input. The admission patch is then ``!admit`` of the layout ORed with
  the halt term, instead of the whole admission cone built again.
* A new register's output, and the output of a patch cell that reads
  it, end a patch group. The admission logic takes spares near the
  input stage, and the register and the read-back take spares near the
  register block.
* Before the route, ``eco_check`` simulates the layout netlist with the
  edit list applied against the new netlist at every compare point, on
  8,192 draws with ``scan_en`` at 0 and the scan outputs left out, and
  stops on any difference. It stopped one run while the released form
  above was still checked on 2,048 draws only: ``the edited layout
  differs from the new netlist at 1 compare points:
  u_regs.halt_on_overflow$_DFFE_PP_/D``. With a connect line removed
  from the gate drill's edit list it stopped on ``u_regs.u_read_gate.u_icg/ENA``.

Landscape result
~~~~~~~~~~~~~~~~

::

   eco: released net _049208_ replaced by new _049273_ at its 14 pins; 45 of 46 points right
   eco: released net _019171_ replaced by new _019241_ at its 1 pins; 46 of 46 points right
   eco: rewired pins: 15 base-cell pins onto 2 patch nets; 0 points patched at their own pin
   eco: mapped patch: 17 spare cells (2 AO22x1, 3 AOI21x1, 6 INVx1, 3 NAND2x1, 2 NOR2x1, 1 OAI21x1)
   eco: edited layout netlist (121 edits) against the new netlist on 8192 draws: 18084 of 18084 compare points agree
   touched nets 40, touched nets rerouted 40, untouched nets changed 0
   layers used M2 37.1 M3 70.1 M4 164.3 M5 310.4 M6 206.1 M7 315.6
   detailed route violations 0, wiring faults 0

The new register took ``spare_30_flop_1`` on ``axi_clk``, 21.2 um from
its group's anchor, with its scan pins untouched. The logic spares came
from clusters 31 (9.1 to 11.9 um), 30 (23.4 to 25.8 um), 20 (16.3 to
17.0 um), 26 (28.1 um) and 25 (35.3 um). The 1,104 um of new wire
are mostly on M5 to M7.

The stage's own timing, at the flow's 800 ps constraints, fails:

::

   scene      setup WNS  setup TNS   hold WNS   hold TNS (ps)
   before  ss      15.8        0.0       25.2        0.0
   after   ss     -87.4    -1982.8       25.2        0.0
   ss       max        -87.4  u_input.write_index[1]$_DFFE_PP_/D

The admission net now runs from its released driver through spare
cells of the smallest size to 14 loads spread over the input stage.
The path was not traced further, and no sign-off was run.

Portrait result
~~~~~~~~~~~~~~~

The same patch stopped in the cut on r14, with no layout written:

::

   eco: released net _055233_ replaced by new _055255_ at its 15 pins; 16 of 46 points right
   eco: released net _049209_ replaced by the complement of new _049273_ at its 28 pins; 35 of 46 points right
   eco: rewired pins: 65 base-cell pins onto 14 patch nets; 0 points patched at their own pin
   eco: stop: no net of the layout carries box u_input.last_group_sent$_DFFE_PP_ QN

``_049208_`` was not taken on r14, so the rounds chose other nets, and
a tap at a flop output found no layout net. Neither cause was traced.

Clock gate names
----------------

``tests/cases/eco_gate_drill.patch`` adds ``axi_rst`` to the enable of
``u_read_gate``, so that the read registers load during reset and RDATA
shows no register value from before it. No value at a handshake changes.
Before the fix:

::

   eco: stop: the proof names u_regs.u_read_gate.u_icg:data, which is no compare point of the new netlist

The proof names a clock gate's enable side ``INSTANCE:data``, as it
does a register's data, and the cut expected ``INSTANCE:input``. The cut
now takes the proof's name. After the fix the drill passes the stage:

::

   eco: changed clock gate u_regs.u_read_gate.u_icg/ENA
   eco: mapped patch: 2 spare cells (1 INVx1, 1 NAND2x1)
   eco: edited layout netlist (10 edits) against the new netlist on 8192 draws: 18083 of 18083 compare points agree
   touched nets 5, touched nets rerouted 5, untouched nets changed 0
   layers used M2 6.5 M3 8.6 M4 11.9 M5 1.1
   detailed route violations 0, wiring faults 0

The two spares are ``spare_30_nand2_0`` (3.2 um) and ``spare_30_inv_0``
(4.4 um). The worst setup slack through the touched nets was +656.2 ps
at SS.

Spare count before routing
--------------------------

The too-large drill stopped at the assignment before the changes above,
with every logic type and the flops on ``clk`` named, in the layout
and round the group's anchor:

::

   eco: stop: the change needs more spares than are free: in the whole layout 52 AO22x1 for 40 free,
        42 AOI21x1 for 40 free; within 60 um of (236.7, 56.5) um for u_regs.read_bits[0]$_DFF_P_/D, ...:
        16 SDFHx1 on clk for 9 free, 51 AO22x1 for 5 free, 42 AOI21x1 for 6 free, 28 INVx1 for 9 free, ...

After the changes above the same drill stops at the assignment for
another reason, before any spare is counted:

::

   eco: mapped patch: 106 spare cells (8 AO22x1, 8 AOI21x1, 23 INVx1, 25 NAND2x1, 31 NOR2x1, 11 OAI21x1)
   eco: stop: patch group of _093_ touches no pin of the layout

A mapped cell that reads only new registers now ends its group, and
such a group has no pin of the layout to anchor it. This is a fault of
the new group boundary, and it is not fixed. No logic estimate was
moved ahead of the proof, and the early count still judges the spare
flops alone.

==============================  ====================  ====================
figure (landscape r13)          before                after
==============================  ====================  ====================
halt change, patch              146 spare cells       17 cells and 1 flop
halt change, stage ends at      assignment, short     GDS written
base-cell pins moved            none                  15
nets rerouted                   none                  40
setup WNS at SS, stage timing   15.8 ps (released)    -87.4 ps
gate drill                      stop on its name      GDS written
too-large drill stops at        assignment, spares    assignment, group
                                short                 without a pin
==============================  ====================  ====================

Where the change enters
-----------------------

The second pass used the whole halt branch as the patch (RTL, documents,
model and bench), whose RTL part is the one above. No flow stage ran
again, and every stage stamp of both outlines matched its inputs before
and after the runs.

::

   make eco ECO_PATCH=halt.patch LAYOUT_THREADS=4 SYNTH_THREADS=4
   make eco OUTLINE=portrait ECO_PATCH=halt.patch LAYOUT_THREADS=4 SYNTH_THREADS=4
   make eco ECO_PATCH=tests/cases/eco_too_large.patch LAYOUT_THREADS=4 SYNTH_THREADS=4
   make eco ECO_PATCH=tests/cases/eco_gate_drill.patch LAYOUT_THREADS=4 SYNTH_THREADS=4
   make eco ECO_PATCH=tests/cases/eco_drill.patch LAYOUT_THREADS=4 SYNTH_THREADS=4

The RTL ANDs the new term into ``enable`` where ``admit`` reads it, and
every input of the term comes from registers. The cut replaced a late net
instead because it could only replace a released net at all of its
readers, and the released ``enable`` also feeds the ``CTRL[0]``
read-back, which does not change. The new netlist has no net for the new
``admission_enable`` either, since synthesis folded it into the AO221
that drives the new ``!admit``. We changed the search as follows:

* A released net can now be replaced at a subset of its readers, those
  whose cones reach changed points only. The other readers keep the
  released net.
* Besides the nets of the new netlist, a replacement can be the released
  net itself ORed or ANDed with a new register's output, alone or ANDed
  or ORed with another input of a gate that reads that register. For the
  halt this gives ``!enable | (halt & overflow_seen)`` with
  ``overflow_seen`` taken from the new AO221.
* Each round takes the candidates that put the most points right and
  none wrong, and among them the released net with the most setup slack
  at SS in the released layout, then the least logic depth. A new step
  before the cut writes the slack of every output pin of the released
  layout (61,858 pins in about a second once the timer is loaded).
* A candidate must also agree on a second set of 32,768 biased draws. The
  first run of the new search moved ``_085252_ D`` onto
  ``!number_valid | (halt & _049269_)``, which agreed on the 2,048 draws
  and differed on 8 of 8,192 fresh ones. Its read-back form then passed
  the confirmation on uniform draws and failed ``eco_check`` on 2 draws
  (``u_regs.read_bits[1]$_DFF_P_/D``), because the read address decode is
  a rare value of uniform bits. Both the confirmation and ``eco_check``
  now use draws whose leaves are, in each of eight runs, uniform or
  mostly 0 or mostly 1.

The group boundary at new registers, added in the first pass, also left
the inverter of the halt register's output in a group of its own with no
layout pin, which stopped the landscape run with ``patch group of _11_
touches no pin of the layout``. Such a group is now anchored midway
between the groups that it reads and those that read it. This also
mends the too-large drill's stop below.

Both outlines now take 2 moved pins and 13 logic spares:

==============  ==========================================  ==========================================
outline         landscape r13                               portrait r14
==============  ==========================================  ==========================================
admission pin   ``_085252_ D`` (OR5 at 198.6, 88.3 um)      ``_085252_ E`` (OR5 at 84.7, 129.9 um)
released net    ``_015220_`` (number_valid QN,              ``_015218_`` (enable QN,
                296.2 ps slack)                             255.2 ps slack)
read-back pin   ``_058097_ C`` (OR3 at 236.7, 63.7 um)      ``_058097_ C`` (OR3 at 71.2, 234.1 um)
read-back net   ``_019169_``, 911.5 ps slack                ``_019169_``, 930.7 ps slack
new register    ``spare_30_flop_1``, 21.2 um                ``spare_09_flop_1``, 16.5 um
logic spares    1 AO22x1, 3 AOI21x1, 5 INVx1,               the same types
                3 NAND2x1, 1 OAI21x1
==============  ==========================================  ==========================================

On the landscape layout ``number_valid``'s output had 19.5 ps more slack
than ``enable``'s (276.7 ps, from a probe of the released layout), so
the search took it. Both are terms of the same AND, and ``eco_check``
agreed at 18,084 of 18,084 compare points on both outlines. On the
portrait layout the search took ``enable`` itself.

Spares taken (cluster, distance from the group's anchor):

==========  ===============================  ===============================
group       landscape                        portrait
==========  ===============================  ===============================
halt        flop 30 (21.2), AO22 30 (25.8),  flop 09 (16.5), AO22 09 (13.0),
register    NAND2 30 (23.4, 24.3),           NAND2 09 (14.2, 14.2),
            NAND2 25 (35.8), INV 30 (24.2,   NAND2 07 (25.4), INV 09 (13.5,
            25.0), INV 25 (35.3)             13.8), INV 07 (26.7)
halt        INV 25 (8.8)                     INV 13 (9.4)
inverter
admission   AOI21 26 (8.4), OAI21 26 (8.1),  AOI21 18 (19.1), OAI21 18 (18.8),
            AOI21 32 (26.7)                  AOI21 03 (38.0)
read-back   AOI21 31 (19.7), INV 32 (9.4)    AOI21 07 (9.6), INV 07 (9.9)
==========  ===============================  ===============================

Route and timing
----------------

After the route the stage now judges timing at the flow's 800 ps
constraints. It stops, and writes no layout, when the setup or hold WNS
at SS or FF is negative or when a path through the touched nets is.
It also reports the fix's own paths: the new register's data logic and
the paths that it starts, and every path that enters the patch at a tap,
at SS for setup and at FF for hold.

::

   landscape                              portrait
   touched nets 31, rerouted 31           touched nets 32, rerouted 32
   untouched nets changed 0               untouched nets changed 0
   layers used M2 27.4 M3 91.0 M4 181.2   layers used M2 24.3 M3 69.1 M4 216.3
     M5 261.7 M6 205.9 M7 234.1             M5 181.5 M6 502.0 M7 397.1
   detailed route violations 0            detailed route violations 0
   wiring faults 0                        wiring faults 0

=========================  ===================  ===================
WNS (ps)                   landscape            portrait
=========================  ===================  ===================
setup SS before / after    15.8 / 15.8          16.7 / -3.2
hold SS before / after     25.2 / 25.2          24.9 / 24.9
setup FF before / after    126.8 / 126.8        120.8 / 120.2
hold FF before / after     7.9 / 7.9            8.0 / 7.9
timing gate                passed, GDS written  failed, no layout
=========================  ===================  ===================

Paths of the fix on the landscape layout:

::

   spare_30_flop_1 D      ss  max     666.3  u_regs.axi_rst$_DFF_P_/QN -> spare_30_flop_1/D
   spare_30_flop_1 D      ff  min      53.4  u_regs.write_data[1]$_DFF_P_/QN -> spare_30_flop_1/D
   spare_30_flop_1 QN     ss  max      53.2  spare_30_flop_1/QN -> u_input.write_index[1]$_DFFE_PP_/D
   spare_30_flop_1 QN     ff  min      57.4  spare_30_flop_1/QN -> u_regs.write_strobe[1]$_DFF_P_/SI
   spare_26_aoi21_0 B     ss  max     227.6  u_input.number_valid$_DFFE_PP_/QN -> u_input.write_index[1]$_DFFE_PP_/D
   spare_26_aoi21_0 A2    ss  max     220.6  u_status.status[0]$_DFF_P_/QN -> u_input.write_index[1]$_DFFE_PP_/D
   spare_32_aoi21_0 A2    ss  max     168.6  u_ring_ctrl.overflow$_DFF_P_/QN -> u_input.write_index[1]$_DFFE_PP_/D
   spare_32_aoi21_0 B     ss  max     167.8  u_input.event_overflow$_DFF_P_/QN -> u_input.write_index[1]$_DFFE_PP_/D
   spare_32_aoi21_0 A1    ss  max     125.6  u_input.state[1]$_DFFE_PP_/QN -> u_input.write_index[1]$_DFFE_PP_/D
   spare_26_aoi21_0 B     ff  min     100.4  u_input.number_valid$_DFFE_PP_/QN -> u_input.symbol_length[5]$_DFFE_PP_/D
   spare_32_aoi21_0 B     ff  min     147.3  u_input.event_overflow$_DFF_P_/QN -> u_input.symbol_length[3]$_DFFE_PP_/D

The worst new path runs from the halt register in the register block
(235.4, 4.6 um) to the admission gates near the OR5, about 120 um away,
and on into the input stage with 53.2 ps to spare. On the portrait layout
the same path, about 135 um, misses:

::

   spare_09_flop_1 QN     ss  max      -3.2  spare_09_flop_1/QN -> u_input.write_last$_DFFE_PP_/D
   spare_03_aoi21_0 A1    ss  max      32.1  u_input.state[1]$_DFFE_PP_/QN -> u_input.write_index[6]$_DFFE_PP_/D
   spare_18_aoi21_0 B     ss  max     179.0  u_regs.enable$_DFFE_PP_/QN -> u_input.write_last$_DFFE_PP_/D
   timing gate failed
     a max path at ss through the touched nets has -3.2 ps
     max WNS at ss is -3.2 ps
   Error: the ECO misses timing at the flow's constraints: ...; no layout written

This run is also the gate seen to fail. The halt register's output is
driven by the spare flop's own output over the whole distance. A free
BUFx2 near the admission gates would split that wire, and this is not
done yet.

Spare count before the proof
----------------------------

The early count of new flops is replaced by a dry run right after
synthesis. It takes the points that differ in a simulation of both
netlists with registers paired (8,192 biased draws, where 2,048 uniform
ones had missed one of the 46 points and made the dry run's search
replace late nets), cuts and maps them as the stage does, and counts
every spare type, flops by clock, against the free spares in the layout
and within ``ECO_REACH`` of each group's anchor. The too-large drill is
now refused there, before the proof:

::

   eco: mapped patch: 98 spare cells (11 AO22x1, 14 AOI21x1, 24 INVx1, 27 NAND2x1, 18 NOR2x1, 4 OAI21x1)
   eco: needs 16 SDFHx1 on clk, 77 free in the layout
   eco: stop: the change needs more spares than are free: within 60 um of (207.9, 87.3) um for
        u_status.drop_count[0]$_DFFE_PP_, u_status.drop_count[10]$_DFFE_PP_ and 14 more points:
        16 SDFHx1 on clk for 13 free, 10 AO22x1 for 6 free, 14 AOI21x1 for 8 free, 9 INVx1 for 2 free,
        20 NAND2x1 for 10 free, 11 NOR2x1 for 10 free

The halt change passes the same count on both outlines, with the 13
logic spares and one ``axi_clk`` flop that the stage then takes. The portrait run of
the too-large drill was not made.

==============================  ====================  ====================
figure                          first pass            second pass
==============================  ====================  ====================
halt, landscape, moved pins     15                    2
halt, landscape, patch          17 cells and 1 flop   13 cells and 1 flop
halt, landscape, setup WNS SS   -87.4 ps              15.8 ps (unchanged)
halt, landscape, stage ends at  GDS written           GDS written
halt, portrait, stage ends at   cut, no tap net       timing gate, -3.2 ps
too-large drill stops at        assignment, group     count before the
                                without a pin         proof, 6 types short
==============================  ====================  ====================

Final stage runs
----------------

The stage then times a fix at the fastest grade that its outline is
signed off at, passed to the slack step and the route only, so that no
flow stage sees another grade: 1.25 GHz on the landscape layout and
1.125 GHz on the portrait one, which was built with the 1.25 GHz
constraints and is signed off at 1.125 GHz alone. The release patch
``eco/halt_on_overflow.patch`` (the same RTL as above, with its
documents, model and bench) then went through the stage on both
outlines, and the three drills were run again on the same code:

::

   make eco ECO_PATCH=eco/halt_on_overflow.patch LAYOUT_THREADS=4 SYNTH_THREADS=4
   make eco OUTLINE=portrait ECO_PATCH=eco/halt_on_overflow.patch LAYOUT_THREADS=4 SYNTH_THREADS=4
   make eco ECO_PATCH=tests/cases/NAME.patch LAYOUT_THREADS=4 SYNTH_THREADS=4

=============================  =============================  =============================
figure                         landscape r13, 800 ps          portrait r14, 888.9 ps
=============================  =============================  =============================
early count                    every type free within 60 um   every type free within 60 um
admission pin                  ``_085252_ D`` (number_valid)  ``_085252_ E`` (enable)
read-back pin                  ``_058097_ C``                 ``_058097_ C``
spares                         13 logic, ``spare_30_flop_1``  13 logic, ``spare_09_flop_1``
eco_check                      18,084 of 18,084 agree         18,084 of 18,084 agree
nets rerouted, untouched       31, 0                          32, 0
wire (um)                      M2 27.4 M3 91.0 M4 181.2       M2 21.9 M3 74.4 M4 235.7
                               M5 261.7 M6 205.9 M7 234.1     M5 246.7 M6 485.7 M7 327.6
route violations, faults       0, 0                           0, 0
setup WNS SS before, after     15.8, 15.8 ps                  47.6, 47.0 ps
hold WNS FF before, after      7.9, 7.9 ps                    8.0, 7.9 ps
new register output, SS        +53.2 ps (to write_index[1])   +89.2 ps (to write_last)
timing gate                    passed, GDS written            passed, GDS written
=============================  =============================  =============================

The plain drill took its 6 spares and rerouted 15 nets, and the gate
drill its 2 spares and 5 nets, both through the timing gate. The
too-large drill was refused by the count before the proof on both
outlines, on the landscape layout with the six short types above and on
the portrait one with ``16 SDFHx1 on clk for 15 free, 10 AO22x1 for 7
free, 14 AOI21x1 for 7 free, 9 INVx1 for 3 free, 20 NAND2x1 for 13
free`` within 60 um of (85.1, 132.0) um. The whole stage took about
5 minutes on each outline, most of it in the cut (69 s), the dry run
(66 s) and the GDS (41 s). The fixes' sign-off is in
``runs/r18_halt_fix.rst``.

Unchecked
---------

* No spare buffer is put on a new register's long output wire. The
  portrait fix would miss the 800 ps constraints by 3.2 ps, which its
  grade does not ask for.
* ``eco_check`` and the cut's confirmation are simulations on biased
  draws, not a proof. The first form that the new search took shows how
  a rare input can hide a difference. Sign-off's equivalence check
  proves each fix's layout against the patched RTL.
* The early count ranks its candidate nets by logic depth only, since
  the slack step runs after it.
