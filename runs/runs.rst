Runs
====

One row for each run that decided something. Slack is in ps at SS
(setup) and at the worse of SS and FF (hold), with 5% OCV and the
specification's uncertainty. Area is the placed standard-cell area
without the SRAMs. Each run has its record below the table.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - r01
     - first full RTL, trial floorplan
     - detailed placement, ideal clocks
     - +20.8
     - 0
     - not timed
     - not routed
     - not run
     - 52,917 (synthesis)
     - 9,764
   * - r02
     - scan, trees and routing added
     - GDS, whole sign-off
     - +14.9
     - 0
     - +3.6
     - 0
     - 0 judged
     - 56,996
     - 10,180
   * - r03
     - bench port timing fixed
     - mutants, coverage
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - r04
     - RTL freeze
     - GDS, whole sign-off with record
     - +14.9
     - 0
     - +3.6
     - 0
     - 0 judged
     - 56,996
     - 10,180

   * - r05
     - legality fix after a core reset
     - GDS, whole sign-off with record
     - +36.8
     - 0
     - +2.4
     - 0
     - 0 judged
     - 56,609
     - 10,139
   * - r06
     - review closure: SRAM hold derate, hold margin, views
     - GDS, whole sign-off with record, release
     - +32.1
     - 0
     - +4.7
     - 0
     - 0 judged, ten draws
     - 58,184
     - 10,242
   * - r07
     - spare cells, SRAM taps, scan-enable repair, tree spacing
     - GDS, whole sign-off with record
     - +13.7
     - 0
     - +7.8
     - 0
     - 0 judged
     - 60,698
     - 10,497
   * - r08
     - ECO drill on r07 (not released): 6 spares, 15 nets rerouted
     - GDS, the drill's own whole sign-off with record
     - +12.9
     - 0
     - +7.8
     - 0
     - 0 judged
     - 60,698
     - 10,497
   * - gating
     - trial on r07: clock gates on the correlators and angle unit
     - GDS, power check (flow's own timing)
     - +25.1
     - 0
     - +7.5
     - 0
     - not judged
     - 59,437
     - not read
   * - leaves
     - trial on r07: scan chains stitched by clock leaf after the tree
     - GDS, sign-off slack and electrical
     - +13.8
     - 0
     - +8.4
     - 0
     - not judged
     - 59,616
     - not read
   * - r09
     - release 1.2: SRAM and register clock gates, SRAM lead at FF, scan by leaf
     - GDS, whole sign-off with record
     - +33.2
     - 0
     - +7.6
     - 0
     - 0 judged
     - 54,245
     - 9,954
   * - r10
     - ECO drill on r09 (not released): 6 spares, 15 nets rerouted, tap check
     - GDS, the drill's own whole sign-off with record
     - +33.2
     - 0
     - +7.6
     - 0
     - 0 judged
     - 54,245
     - 9,954
   * - r09 at 800 ps
     - r09 timed with the 1.25 GHz grade's constraints, no change
     - timing and power runs of sign-off
     - -55.7
     - -8,492
     - +7.6
     - 0
     - not run
     - 54,245
     - 9,954
   * - trial a
     - r09's RTL rebuilt for the 1.25 GHz grade
     - GDS, sign-off's timing at 800 ps
     - +15.4
     - 0
     - +7.3
     - 0
     - not run
     - 57,251
     - not measured
   * - r11
     - release 1.3: both grades; ramp loop behind one clock gate, built for 800 ps
     - GDS, whole sign-off of both grades with record
     - +29.7 at 800 ps, +60.6 at 888.9 ps
     - 0
     - +7.4
     - 0
     - 0 judged
     - 56,322
     - 10,138
   * - r12
     - ECO drill on r11 (not released): 6 spares, 15 nets rerouted
     - GDS, the drill's own whole sign-off at 1.125 GHz with record
     - +60.9 at 888.9 ps
     - 0
     - +7.4
     - 0
     - 0 judged
     - 56,322
     - 10,138
   * - r13
     - release 1.4, landscape: SRAM taps legalized and chosen twice, root chain sized, leaves trimmed
     - GDS, whole sign-off of both grades with record
     - +14.3 at 800 ps, +45.2 at 888.9 ps
     - 0
     - +7.7
     - 0
     - 0 judged
     - 56,276
     - 10,131
   * - r14
     - release 1.4, portrait derivative of r13's netlist for a column slot
     - GDS, whole sign-off at 1.125 GHz with record
     - +50.9 at 888.9 ps
     - 0
     - +6.9
     - 0
     - 0 judged
     - 56,217
     - 10,114
   * - r15
     - ECO drill on the portrait layout r14 (not released): 6 spares, 15 nets rerouted
     - GDS, the drill's own whole sign-off at 1.125 GHz with record
     - +52.1 at 888.9 ps
     - 0
     - +6.2
     - 0
     - 0 judged
     - 56,217
     - 10,114
   * - r16
     - ECO stage on the overflow halt: pins rewired where a change enters, spare count before the proof, timing gate; drills again
     - GDS of the fix on r13 and r14 (stage only)
     - +15.8 at 800 ps (r13), +47.0 at 888.9 ps (r14), stage timing
     - 0
     - +7.9
     - 0
     - 0 router violations
     - 56,276 / 56,217
     - 10,131 / 10,114
   * - r17
     - budget origin traced on the drills of r13 and r14
     - sign-off slack only
     - +52.1 (r14 drill)
     - 0
     - +6.2
     - 0
     - not run
     - 56,217
     - 10,114
   * - r18
     - release 1.5 fix (overflow halt) on r13 and r14: 2 pins, 13 spares and one flop each, 31 and 32 nets
     - GDS, whole sign-off of pnc-eco, pnc_1250-eco and pnc_portrait-eco with record
     - +44.4 / +13.5 (r13), +52.2 (r14)
     - 0
     - +7.7 (r13), +5.3 (r14)
     - 0
     - 0 in every draw; rerouted windows drawn 36 of 36 (r13), 72 of 72 (r14)
     - 56,276 / 56,217
     - 10,131 / 10,114
   * - r19
     - release 1.6, landscape: write fix and overflow halt in the RTL (eco/ patches), routed hold aim 10 ps
     - GDS, whole sign-off of pnc and pnc_1250 with record
     - +45.1 / +14.2
     - 0
     - +8.2
     - 0
     - 0 (default draw)
     - 57,224
     - 10,218
   * - r20a
     - release 1.6, portrait, first layout
     - GDS, whole sign-off of pnc_portrait with record (pass); own clock-tree check failed (axi_clk insertion 304.6 ps, one SRAM lead 39.2 ps)
     - +56.3
     - 0
     - +8.1
     - 0
     - 0 (default draw)
     - 56,995
     - 10,204
   * - r20b
     - release 1.6, portrait: crossing balance held under 300 ps of insertion
     - GDS, whole sign-off of pnc_portrait with record (pass); own clock-tree check failed on one SRAM lead (36.2 ps)
     - +52.8
     - 0
     - +7.2
     - 0
     - 0 (default draw)
     - 56,943
     - 10,240
   * - r20
     - release 1.6, portrait: an SRAM lead under 40 ps tapped from the level above through two buffers
     - GDS, whole sign-off of pnc_portrait with record; every own check passes
     - +56.5
     - 0
     - +8.4
     - 0
     - 0 (default draw)
     - 56,890
     - 10,180

Records: ``r01_trial_placement.rst``, ``r02_first_signoff.rst``,
``r03_mutant_bench.rst``, ``r04_rtl_freeze.rst``,
``r05_reset_fix.rst``, ``r06_closure.rst``, ``r07_spares.rst``,
``r08_eco_drill.rst``, ``r09_power_recovery.rst``, ``r10_eco_drill.rst``,
``r11_speed_grade.rst`` (with r09 at 800 ps and trial a), ``r12_eco_drill.rst``,
``r13_clock_tree.rst`` (landscape, release 1.4), ``r14_portrait.rst`` (portrait, release 1.4),
``r15_portrait_eco_drill.rst``, ``r16_eco_stage.rst``,
``r17_budget_origin.rst``, ``r18_halt_fix.rst`` (release 1.5),
``r19_write_fix.rst`` (release 1.6: r19, r20a, r20b and r20),
with ``register_gating.rst`` and ``scan_reorder.rst`` (the two trials),
``r06_drc_windows.rst``, ``r07_drc_windows.rst``,
``r09_drc_windows.rst``, ``r11_drc_windows.rst`` and ``r13_drc_windows.rst`` (DRC draws),
``mutants.rst`` (mutant draws),
``exit_criteria.rst`` and ``release.rst``.
