r12: the ECO drill on the 1.3 layout
====================================

The drill of ``runs/r08_eco_drill.rst`` (``tests/cases/eco_drill.patch``,
a change of the input stage's DROPPED and REFUSED flags with its model,
specification and bench) was run again through ``make eco`` and ``make
eco-signoff`` on r11, the layout of release 1.3, with the ECO stage as
``runs/r10_eco_drill.rst`` leaves it. It is not released.

The stage
---------

The patch's synthesis ran at the layout's 1250 MHz grade. The proof
found the two changed flop inputs and nothing undecided, and the cut
took five taps:

::

   Changed points
     register   u_input.event_dropped$_DFF_P_/D
     register   u_input.event_refused$_DFF_P_/D
   touched nets 15, touched nets rerouted 15, untouched nets changed 0
   layers used M2 9.3 M3 34.7 M4 67.6 M5 126.2 M6 55.8 M7 4.0
   detailed route violations 0, wiring faults 0

Six spares were used (one AOI21x1, three INVx1, one NAND2x1, one
NOR2x1), five of them from cluster 26 at 11.7 to 13.4 um from the
changed flops and one INV from cluster 20 at 23.0 um.

Sign-off of the drill
---------------------

``signoff/pnc_eco.toml`` holds the 1.125 GHz limits and the
``[frozen]`` table of the released layout. The first run failed only
its record, because ``runs/signoff.csv`` still held the drill's figures
on r09:

::

   FAIL  record       16 of 19 items passed
           fail setup_slack_ns: 0.060855, recorded as 0.033242 (within 0.0178)
           fail synth_cells: 52126, recorded as 49104 (within 982)
           fail wire_length_um: 3.5398e+05, recorded as 3.4198e+05 (within 6.84e+03)
   SIGNOFF FAIL pnc-eco (not signed off): 29 passed; failed: record

``make eco-signoff-record`` then wrote the r11 drill's figures under
``pnc-eco``:

::

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   figures: power_mw=38.076 setup_slack_ns=0.060855 hold_slack_ns=0.007368 cell_area_um2=10138
   SIGNOFF PASS pnc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

No cell was added, removed, moved or resized. Setup moved from +60.6 to
+60.9 ps and hold from +7.4 to +7.4 ps (0.007377 to 0.007368 ns) at
1.125 GHz.

Unchecked
---------

* The drill was judged at the 1.125 GHz grade only, since the ECO
  configuration holds that grade's limits. Its timing at 800 ps was not
  run.
* ``synth_cells`` of the patched synthesis is 52,126, against 51,064
  for the released one. The layout keeps its cells, so only the size
  and equivalence checks read that netlist; the difference was not
  traced.
