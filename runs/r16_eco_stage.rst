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

Unchecked
---------

* No sign-off ran on either result. The landscape fix misses setup in
  the stage's own timing.
* The portrait run stopped in the cut.
* The too-large drill stops on a group without a pin.
* ``eco_check`` is a simulation on 8,192 draws, not a proof.
