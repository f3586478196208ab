Release notes, pnc 1.0
======================

Release 1.0 is the first hand-off of ``pnc``, the PTRS phase-noise
corrector and subarray combiner, as a flat ASAP7 hard block at
1.125 GHz with four rotation lanes and eight ``fakeram7_256x256``
SRAMs. It is built from the layout of run r06, which sign-off passed
in a whole run. The release run, ``make release`` from a clean
checkout of commit ``90cd2c2``, rebuilt the same layout and gave
``SIGNOFF PASS`` with sign-off's release bars (``runs/release.rst``).

Contents
--------

* RTL (``rtl/``, 17 modules), frozen since run r04 with one later
  change in r05, and the bit-exact reference model (``model/``).
* The self-checking testbench (``tb/``, 11 runs) and the model's
  self-test.
* Constraints for the functional and scan-shift modes
  (``constraints/``).
* The flow from synthesis to GDS and the hand-off views (``flow/``,
  ``tools/``, ``Makefile``), the project's own checks and reports
  (``checks/``, ``scripts/``), and the sign-off configuration with its
  locked limits and planted faults (``signoff/``).
* The specification, interface, design review table and integration
  notes (``doc/``), and the run records (``runs/``).

Views
-----

==========================  ========================================
view                        where
==========================  ========================================
LEF abstract                ``views/pnc.lef``
Liberty, SS and FF          ``views/pnc_ss.lib``, ``views/pnc_ff.lib``
constraints                 ``views/pnc.sdc``
pin table                   ``views/pnc_pins.txt``
pin order                   ``flow/pin_order.txt``
netlist, parasitics, GDS    built by ``make final views``
==========================  ========================================

The integration notes give what each view is made from and what the
SoC must provide.

Figures
-------

All from the r06 layout: sign-off's whole run on commit ``c7d8279``,
recorded in ``cd1ca84``, and the own checks on the same layout.

==========================================  ================================
figure                                      r06
==========================================  ================================
setup slack at SS, 5% OCV, 27 ps            +32.1 ps
hold slack at SS / FF, 8 ps                 +22.0 / +4.7 ps
ramp accumulators, worst setup slack        122.0 ps (ramp 1, out)
demapper link, worst setup slack            48.4 ps (``dm_ready`` in)
latency, last input to first output         60 cycles (bound 96)
drain of a 3,072-sample symbol              3,072 cycles
static drop                                 0.87% (bound 2%)
power, sign-off workload at TT              64.5 mW
SLVT share                                  6.4% (bound 32%)
clock skew / insertion, ``clk`` at SS       24.2 / 270 ps
utilization at the floorplan                54.2%
die                                         282.312 x 218.160 um
cells, synthesis / routed                   51,684 / 58,184
mutants caught, all / control               30 of 30 / 19 of 20
coverage, lines / branches                  99.9% / 99.8%
==========================================  ================================

Changes since the first full pass (r05)
---------------------------------------

* The outline is held by the flow's settings, and the floorplan stops
  if the netlist no longer fits it.
* The SRAM's hold requirement carries a 30% derate, and hold is
  repaired to 7 ps beyond the uncertainty.
* Supply pins on M8 and M9.
* The timing models come from sign-off's extraction and agree with
  flat timing within 1.5 ps at every port group.
* New own checks: registers that nothing reads, the abstract against
  the layout, and the timing models against flat timing. Every own
  check and every design-review fix that an RTL patch can break has a
  planted fault that sign-off runs.
* Two testbench cases, found by the mutant draws and the planted
  faults.

Known weaknesses
----------------

* The kit has no SRAM layout: the GDS holds empty SRAM cells, and DRC
  and LVS took them as their LEF pins.
* SRAM timing and power rest on a typical view with derates and are
  estimates.
* Sign-off's DRC checks sampled windows. Ten draws covered 341 of 638
  and found nothing.
* Sign-off's RTL check rests 474 of 48,252 compare points on random
  cycles.
* One mutant in the phase table's entry enable is proved equivalent
  only without a core reset in the cycle of a table load.
* The testbench does not pin the cycle at which a commit or a SYMNUM
  write reaches the core, and the status clear's offsets were read
  from the design.
* The scan flush is a zero-delay simulation.
* The locked limits plan 104,000 cells, twice the requirements'
  estimate, so sign-off's size check is looser than the estimate
  would make it.
