r10: the ECO drill on the 1.2 layout
====================================

The drill of ``runs/r08_eco_drill.rst`` (``tests/cases/eco_drill.patch``,
a change of the input stage's DROPPED and REFUSED flags with its model,
specification and bench) was run again through ``make eco`` and ``make
eco-signoff-record ECO_NAME=eco_drill`` on r09, the layout of release
1.2. It is not released.

First run: a tap with another function
--------------------------------------

The stage mapped the patch onto six spares and rerouted its 15 nets
with every other net held, but sign-off failed it:

::

   FAIL  equiv   2 of 15399 registers' next states differ from the synthesised netlist: u_input.event_dropped, u_input.event_refused
   FAIL  rtl     2 of 15399 registers' next states differ from the RTL: u_input.event_dropped, u_input.event_refused
   FAIL  gatesim final/test=workload: STATUS 00010, expected 00000
   SIGNOFF FAIL pnc-eco (not signed off): 24 passed; failed: gatesim, equiv, rtl, power, ir

The cut finds the patch logic's inputs as nets of the released
synthesized netlist and takes the layout's net at the same driver, if
the driver keeps its name and its cell's function. One of the five
taps, ``_018797_``, passed that test while the layout's repair had
rebuilt the logic in front of its driver, so the net carried another
function. On r07 no tap happened to fall on such a net. The power and
IR checks failed behind the bench.

Fix
---

The cut now reads the released layout's netlist too and simulates it
on the same 2,048 draws as the released synthesized netlist, with the
registers, SRAMs and ports, which keep their names through the layout,
as leaves. A tap is taken only where the two agree. On r09 the check
rejects ``_018797_`` and no other net, and the cut takes ``_018796_``,
inverted, in its place:

::

   taps: 5, 3 of them found by simulation and proved on all input values
   released nets whose layout driver computes another function, not taken: 1
   mapped patch: 6 spare cells (1 AOI21x1, 3 INVx1, 1 NAND2x1, 1 NOR2x1)
   touched nets 15, touched nets rerouted 15, untouched nets changed 0
   layers used M2 14.5 M3 27.4 M4 90.1 M5 89.4 M6 75.9 M7 6.1 (um)
   detailed route violations 0, wiring faults 0

The spares come from cluster 26 (five cells, 13.7 to 14.3 um from the
changed flops) and cluster 31 (one INV, 19.1 um).

Sign-off of the drill
---------------------

::

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS pnc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found 0 changes in the ports, base layers, pins, pin order
and outline against the r09 final DEF, and the goals of 0 cells added,
removed, moved or resized held. Setup at SS read +33.2 ps and hold at
FF +7.6 ps, as on r09, and the drill's figures are in
``runs/signoff.csv`` under ``pnc-eco``.

=========================  ==================  ==================
figure                     r08 (on r07)        r10 (on r09)
=========================  ==================  ==================
spares used                6                   6
nets rerouted              15                  15
untouched nets changed     0                   0
setup at SS                +12.9 ps            +33.2 ps
hold at FF                 +7.8 ps             +7.6 ps
verdict                    SIGNOFF PASS        SIGNOFF PASS, after the fix
=========================  ==================  ==================

Unchecked
---------

* The new tap check is a simulation on 2,048 draws, not a proof. The
  sign-off's equivalence check proves the patched layout against the
  changed RTL's synthesis, and it passed.

The change made too large on purpose
------------------------------------

``make eco ECO_PATCH=tests/cases/eco_too_large.patch`` on r09 stopped
after one minute and wrote no layout, as it must, but at the cut and
not, as on r07, at the count of spare flops:

::

   eco: stop: build/eco/eco_too_large/proof/report.json: the list of differing points is incomplete

The proof of the changed netlist against the released one had found 41
differing points and left 271 undecided.

Cause
~~~~~

The proof's default search ends at the first difference and leaves the
other points to a diagnosis, and how many of them that leaves undecided
changes from run to run. We ran it again and again on the same two
netlists, r09's synthesis and the patched one. At four threads it left
0 in 10 of 12 runs and 98 and 122 in the other two, and at one thread
573 to 33,721 in 7 runs. Every run found 41 differences: 4 outputs, the
data of the 16 count bits, the 18 read bits and the read error flag,
and the data and clock of the new read bit. The 271 of the first run
was one such draw. It equals r09's count of clock gates, but a count
that moves between 0 and 33,721 on the same input is not tied to them.
The drill's proof left none undecided in five runs, and r07 was not run
again. The stage was right to stop on an undecided point, so the fault
was in the proof, not in the size of the change.

Fix
~~~

* The proof now runs as a sweep that decides each compare point on its
  own, with registers paired by name as before. It left 0 points
  undecided in all ten runs on the same netlists, three of them at one
  thread, and found the same 41. It writes the points that differ, stay
  open or go unlisted into ``proof/points.json``, and the cut stops on
  any open or unlisted point.
* A new step, ``eco_flops``, counts the new registers against the free
  spare flops right after synthesis, before the proof. Registers whose
  data logic reads one another form one group, which the assignment
  must place within ``ECO_REACH`` of one anchor. The step refuses a
  change whose group needs more flops on a clock than the layout has
  free, or than any point of the layout has free within reach, since
  the assignment must then refuse it wherever the anchor falls.
* The assignment collects every shortfall before it stops, in the whole
  layout and round each group's anchor, so the refusal names each spare
  type that is short.

Runs after the fix
~~~~~~~~~~~~~~~~~~

On r09 the counter's 16 flops fit in one place: 25 free spare flops on
``clk`` lie within 60 um of a point near (225.0, 105.9) um, so the
early count passes on, and the size alone does not rule the change out.
With the complete proof the cut joins the count and the register
block's read logic in one group, anchored at (235.1, 53.9) um, and the
assignment refuses the change for its own reason:

::

   eco: mapped patch: 211 spare cells (55 AO22x1, 28 AOI21x1, 38 INVx1, 38 NAND2x1, 35 NOR2x1, 17 OAI21x1)
   eco: stop: the change needs more spares than are free: in the whole layout 55 AO22x1 for 40 free;
        within 60 um of (235.1, 53.9) um for s_axi_rdata[31], u_regs.read_bits[0]$_DFF_P_/D and 33 more
        points: 16 SDFHx1 on clk for 13 free, 55 AO22x1 for 8 free, 28 AOI21x1 for 8 free, 38 INVx1 for
        16 free, 38 NAND2x1 for 16 free, 35 NOR2x1 for 16 free, 17 OAI21x1 for 8 free

With ``ECO_REACH=20`` the early count refuses the same patch before the
proof:

::

   eco: stop: the change needs 16 flops on clk within 20 um of one point, for its new registers
        u_status.drop_count[0]$_DFFE_PP_ and 15 more, and no point of the layout has more than 6 free
        spare flops on clk within 20 um

An incomplete proof still stops the stage. A copy of the proof script
with a small search budget, run outside the repository on the same
netlists, left most points open, and the cut stopped on its list:

::

   eco: stop: build/exp_starved/points.json: the list of differing points is incomplete: 4758 points
        undecided, such as g_sub[0].u_ramp.theta[10]$_DFF_P_:data, 1606 not listed

The drill (``make eco``, default patch) went through end to end on
r09, with the early count reading ``the change adds no register, so it
needs no spare flop`` and the proof 2 points differing and 0 undecided.
It wrote ``build/eco/eco_drill/final/pnc.def`` and ``pnc.gds`` with the
same 5 taps, 6 spares, 15 rerouted nets, 0 untouched nets changed, 0
route violations and 0 wiring faults as the first part of this record.

=================================  ==========================  ==========================
figure                             before the fix              after the fix
=================================  ==========================  ==========================
too-large patch stops at           the cut, list incomplete    the assignment, spares short
points undecided, too-large patch  271 (first run), 0 to       0 in all ten runs
                                   33,721 when run again
drill                              GDS, 6 spares, 15 nets      GDS, 6 spares, 15 nets
=================================  ==========================  ==========================

The runs above used r09 rebuilt from ``861a3d1`` with
``SPEED_GRADE=1125`` (54,245 placed cells, as r09), because the speed
grade joined each stage's input stamp. With the Makefile's default of
1250, ``make eco`` first rebuilds the released layout at 1.25 GHz
(57,251 cells), which is not r09. On that rebuild the proof of the
too-large patch was complete before the fix and after it, and the fixed
stage refused the patch with 56 AO22x1 for 40 free in the layout and 16
flops on ``clk`` for 13 free within 60 um of (227.6, 56.2) um.
Proving r09's netlist against the patched RTL synthesized at 1.25 GHz
left 5 to 75 points undecided in the default search and none in the
sweep.

Unchecked
~~~~~~~~~

* The drill's sign-off was not run again after the fix. Its edits come
  from the same taps and spares.
* The early count knows only the new registers and the spare flops. It
  can refuse on logic cells or on the anchor's place only after the cut.
* No run had a point that stays undecided for a reason of its own, so
  the stop on such a point was seen only with the starved copy of the
  proof script.
