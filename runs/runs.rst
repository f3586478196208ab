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

Records: ``r01_trial_placement.rst``, ``r02_first_signoff.rst``,
``r03_mutant_bench.rst``, ``r04_rtl_freeze.rst``,
``r05_reset_fix.rst``, ``r06_closure.rst``, ``r07_spares.rst``,
``r08_eco_drill.rst``, with
``r06_drc_windows.rst`` and ``r07_drc_windows.rst`` (DRC draws),
``mutants.rst`` (mutant draws),
``exit_criteria.rst`` and ``release.rst``.
