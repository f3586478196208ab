r15: the ECO drill on the portrait layout
=========================================

The drill of ``runs/r08_eco_drill.rst`` (``tests/cases/eco_drill.patch``,
a change of the input stage's DROPPED and REFUSED flags with its model,
specification and bench) was run through the metal-only ECO stage on
r14, the portrait layout of release 1.4, with the stage taking the
outline as commit ``428ccd2`` leaves it:

::

   make eco OUTLINE=portrait LAYOUT_THREADS=4 SYNTH_THREADS=4
   make eco-signoff OUTLINE=portrait SIGNOFF_ARGS="-j 4"
   signoff run signoff/pnc_portrait_eco.toml -D eco=build/portrait/eco/eco_drill --record -j 4 \
       --out build/signoff/portrait_eco_eco_drill

The last line is what ``make eco-signoff-record OUTLINE=portrait``
runs, with ``-j 4`` added. The layout was r14's databases as signed off, and the stage's input
stamps on the tree of ``428ccd2`` matched every one of them, so no
stage of the portrait flow ran again. It is not released.

The stage
---------

The patch's synthesis ran at the layout's 1250 MHz grade, as on r11.
The early count read ``the change adds no register, so it needs no
spare flop``, and the proof found the same two changed flop inputs as
on the landscape layouts, with nothing undecided:

::

   2 points differ, 0 undecided, 0 not listed
   eco: taps: 5, 3 of them found by simulation and proved on all input values
   eco: released nets whose layout driver computes another function, not taken: 0
   eco: mapped patch: 6 spare cells (1 AOI21x1, 3 INVx1, 1 NAND2x1, 1 NOR2x1)
   touched nets 15
   touched nets rerouted 15
   untouched nets changed 0
   layers used M2 9.9 M3 51.1 M4 45.1 M5 132.3 M6 94.8 M7 253.5
   detailed route violations 0
   wiring faults 0

Both changed points form one patch group, anchored at (80.58, 164.26) um,
the mean of its flop and tap pins. Distances are Manhattan, from that
anchor:

=========  =======  =====================  ========
type       cluster  spare                  distance
=========  =======  =====================  ========
AOI21x1    18       ``spare_18_aoi21_0``   24.92 um
INVx1      18       ``spare_18_inv_0``     23.92 um
INVx1      18       ``spare_18_inv_1``     24.24 um
NAND2x1    18       ``spare_18_nand2_0``   23.19 um
NOR2x1     18       ``spare_18_nor2_0``    23.68 um
INVx1      12       ``spare_12_inv_1``     29.89 um
=========  =======  =====================  ========

The 15 touched nets are the five taps (``_018816_``, ``_019146_``,
``_049207_``, ``_049208_``, ``_056155_``), the flops' old input nets
``_056156_`` and ``_056157_``, which keep their old drivers but lose
their wire and their load, the six new
nets ``eco_eco_drill_0`` to ``_5``, and the tie nets of clusters 12
and 18.

The fix took 587 um of new wire, against 298 um on r11, 254 um of it on
M7. The two changed flops stand far apart in the portrait placement,
``u_input.event_dropped`` at (84.0, 118.0) um and
``u_input.event_refused`` at (75.1, 223.6) um, 114 um apart, with their
taps near each of them. The anchor falls between them, so each tap net
runs 40 to 56 um north or south to cluster 18. On the
landscape layout r13 the same two flops stand 27 um apart (read from
its final DEF). The worst slack through the touched nets in the stage's
own timing, at the flow's 800 ps constraints, was +186.7 ps for setup
at SS and +91.4 ps for hold at FF, and the block's worst slack stayed
+16.7 ps (setup, SS) and +8.0 ps (hold, FF) before and after the edits.

Sign-off of the drill
---------------------

``signoff/pnc_portrait_eco.toml`` holds the portrait outline's locked
limits at 1.125 GHz and the ``[frozen]`` table of the r14 layout. The
first run, without ``--record``, passed every check that judged
something except the record, because ``runs/signoff.csv`` had no
figures under ``pnc_portrait-eco`` yet. The run with ``--record`` on
the same drill passed and wrote the 17 figures, equal to the first
run's:

::

   PASS  frozen       5 of 5 items passed, 180 s
   PASS  lvs          7 of 7 items passed, 309 s
   PASS  equiv        6 of 6 items passed, 580 s
   PASS  gatesim      22 of 22 items passed, 1638 s
   PASS  ir           2 of 2 items passed, 1639 s
   PASS  drc          3 of 3 items passed, 2494 s
   PASS  mutants      2 of 2 items passed, 2557 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=37.704 period_ns=0.8889 setup_slack_ns=0.052143 hold_slack_ns=0.006217 ...
   SIGNOFF PASS pnc_portrait-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found 0 changes in the ports, base layers, pins, pin order
and outline against ``build/portrait/flow/final/pnc.def``, and the goals
of 0 cells added, removed, moved or resized held.

=========================  ==================  ==================
figure (sign-off, 1.125)   r14                 r15 (drill on r14)
=========================  ==================  ==================
setup at SS                +50.9 ps            +52.1 ps
hold at FF                 +6.9 ps             +6.2 ps
power on the workload      37.70 mW            37.70 mW
wire                       341,420 um          341,851 um
cells added, moved         none                0, 0
verdict                    SIGNOFF PASS        SIGNOFF PASS
=========================  ==================  ==================

Slack against r14
~~~~~~~~~~~~~~~~~

Both slack changes come from the origin of the port budgets, not from
the paths. The worst hold path is still ``sa_q[13]`` into
``u_input.port_q[13]``, and its four cells have the same delays as on
r14. The budgets count from the register that ``at_mean_arrival`` gives
as ``-reference_pin`` at each corner, and the mean ``clk`` arrival at FF
moved from 174.414 to 174.420 ps, with no clock net touched. In the
sign-off's constraints at FF the reference changed from
``g_sub[0].u_ring.g_read[0].read_word[101]`` (161.3 ps on the hold
path's launch) to ``u_output.g_entry[4].entry_data[1]`` (160.6 ps), so
the data left 0.7 ps earlier. At SS it changed from
``u_divider_last.reciprocal[11]`` (297.9 ps) to
``u_input.correlator_q[45]`` (296.7 ps), so ``dm_ready`` arrived
1.2 ps earlier and its setup path gained as much. A shift of the same kind,
0.8 ps of the origin, was seen on r09 (``runs/r10_eco_drill.rst``).

Wall times
----------

``make eco`` took 2 min 13 s, with synthesis 24 s, the proof 5 s, the
cut 16 s, the route 23 s and the GDS 36 s. The sign-off took 2,347 s
(39 minutes) with ``-j 4``, beside a release sign-off and DRC runs on
the same 15-core machine (load average about 18 at its end), and the
run with ``--record`` 43 minutes beside the 1.4 release run and a CI
run.

Unchecked
---------

* The drill was judged at 1.125 GHz only, the portrait layout's grade.
* ``synth_cells`` of the patched synthesis is 52,126, against 51,064
  for the released one, as on r11. The difference was not traced.
* The sign-off's lock check passed this configuration, and also passed
  a copy of it that included the landscape limits. That the portrait
  ECO takes the portrait limits rests on the configuration's include
  line, which no check holds.
* DRC checked the default draw of 128 of the die's 638 windows.
