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

The proof of the changed netlist against the released one found 41
differing points and left 271 undecided. The stage takes no patch from
an incomplete list, so it stopped before it could name the missing
spares. Why the proof decided every point on r07's netlist and not on
r09's was not traced.
