Register gating: clock gates on the correlators and the angle unit
===================================================================

The correlators and the angle unit run only on PTRS groups, a few cycles
in every thousand, yet their registers sat on the free ``clk`` behind
hold multiplexers and were clocked every cycle. We found them with a new
report, ``make report-register-gating``, and gave each pipeline stage
its own clock gate. The RTL change is a pure clock gating, so the
function is the same bit for bit.

The report
----------

``scripts/register_gating.py`` reads the final netlist and the activity
that sign-off's ``power`` check writes
(``build/so_power/activity/activity.tcl``, one entry for each port and
cell pin). A group is one RTL register, the instance name without its
bit index and synthesis suffix. For every group it gives:

* the flop count,
* the clock gate that drives the group, found by following the clock
  pins back through buffers and inverters, or ``none`` with the clock
  port,
* the duty. For a gated group this is the gated clock's transitions
  divided by those of the clock port behind the gate (``clk`` or
  ``axi_clk``). For an ungated group with hold
  multiplexers it is the static probability of the enable, which is
  found by evaluating the D-side cone of each flop with the kit's
  Liberty functions. The enable is the one net of the cone at whose one
  level D is the flop's own state and at whose other level D does not
  depend on it. That level sets the polarity, and the report prints it
  (for example ``loads while low`` on the QN pin of a valid bit).
* the idle flops, that is flops times one minus the duty for an
  ungated group, and zero behind a gate.

Where no single enable net can be found (counters with a reset term,
or enables that are an OR of two valid bits with no net of their own),
the report prints ``unknown`` for the duty and the idle count, and
names the flop that it could not resolve. The groups are sorted by idle
flops, with the unknown ones first, and a total line closes the list.

The report fails on a missing or cut input. With line 1000 of the
activity file cut to 40 characters it stops with exit 1:

::

   FAIL build/activity_one_line_cut.tcl line 1000 is not an activity entry: 'set "::so::activity(_055928_.Y)" {2.1019'

A file cut short at its end fails the same way, and one that lacks the
loop that applies the entries fails with "ends before the loop that
applies its entries". A missing netlist or a netlist without
``endmodule`` also fails.

Before
------

On the r07 layout, rebuilt from ``e195b24`` with ``make final`` and
the power check run on it, the report gave 2,469 idle flops a cycle.
Of these, 444 were in the correlators and 1,608 in the angle unit:

::

   u_angle.table_slope                         24 none (clk) unknown unknown  enable not found for u_angle.table_slope[8]$_DFFE_PP_
   u_angle.phase_kept                         128 none (clk)  0.0003   128.0  8 enables, mean of their load duties, polarity from the hold cells
   u_angle.start_theta                         24 none (clk)  0.0005    24.0  enable at u_angle.product_valid$_DFF_P_.QN, loads while low by the hold cells
   u_angle.theta_low                           24 none (clk)  0.0005    24.0  enable at remap3766.Y, loads while low by the hold cells
   u_angle.cordic_x[0]                         20 none (clk)  0.0021    20.0  enable at _084433_.Y, loads while low by the hold cells
   u_angle.cordic_x[5]                         20 none (clk)  0.0021    20.0  enable at u_angle.cordic_valid[4]$_DFF_P_.QN, loads while low by the hold cells
   u_angle.cordic_z[5]                         20 none (clk)  0.0021    20.0  enable at u_angle.cordic_valid[4]$_DFF_P_.QN, loads while low by the hold cells
   g_correlator[0].u_correlator.sum_x          19 none (clk)  0.0005    19.0  enable at g_correlator[0].u_correlator.closing[0]$_DFF_P_.QN, loads while low by the hold cells
   g_correlator[0].u_correlator.accumulator_x  19 none (clk)  0.0017    19.0  enable at g_correlator[0].u_correlator.term_valid$_DFF_P_.QN, loads while low by the hold cells
   g_correlator[0].u_correlator.term_x         17 none (clk)  0.0017    17.0  enable at u_input.correlator_valid$_DFF_P_.QN, loads while low by the hold cells
   total 803 groups, 15426 flops, 12252 behind a clock gate, 2469.4 flops clocked without a load each cycle, 196 flops of unknown duty

The change
----------

* Each correlator has three gates, for the term, accumulator and sum
  stages, enabled by ``sample_valid``, ``term_valid`` and
  ``closing[0]``.
* The angle unit has a gate on the quadrant step (``feed_valid``), one
  on each of the sixteen vectoring iterations (``cordic_valid[i]``),
  one each on the unwrap, partial product, half, table output, theta,
  product and start stages and on the three delay stages, all enabled
  by the valid bit or load condition that the stage already had, and
  one on each of the eight kept phases (the entry's write).
* The registers of a gated stage are declared inside its generate block
  and assigned into the stage arrays, so that no array is written from
  two clocks.
* Only the valid bits have a reset value, and they stay on the free
  clock, so no new gate needs the reset term.

That is 47 new gates (216 to 263). Both modules take ``scan_en`` for
the gates' test enable, which ``pnc.sv`` connects.

After
-----

The same report on the new layout and its own power run:

::

   u_angle.start_theta                             24 u_angle.u_start_gate.u_icg                             0.0005 0.0  gated clock at u_angle.u_start_gate.u_icg.GCLK
   u_angle.table_slope                             24 u_angle.u_table_gate.u_icg                             0.0021 0.0  gated clock at u_angle.u_table_gate.u_icg.GCLK
   u_angle.theta_low                               24 u_angle.u_theta_gate.u_icg                             0.0005 0.0  gated clock at u_angle.u_theta_gate.u_icg.GCLK
   u_angle.g_iteration[4].g_later.stage_z          20 u_angle.g_iteration[4].u_gate.u_icg                    0.0021 0.0  gated clock at u_angle.g_iteration[4].u_gate.u_icg.GCLK
   u_angle.g_iteration[4].g_vector.stage_x         20 u_angle.g_iteration[4].u_gate.u_icg                    0.0021 0.0  gated clock at u_angle.g_iteration[4].u_gate.u_icg.GCLK
   u_angle.quadrant_x                              20 u_angle.u_quadrant_gate.u_icg                          0.0021 0.0  gated clock at u_angle.u_quadrant_gate.u_icg.GCLK
   g_correlator[0].u_correlator.accumulator_x      19 g_correlator[0].u_correlator.u_accumulator_gate.u_icg  0.0017 0.0  gated clock at g_correlator[0].u_correlator.u_accumulator_gate.u_icg.GCLK
   g_correlator[0].u_correlator.sum_x              19 g_correlator[0].u_correlator.u_sum_gate.u_icg          0.0005 0.0  gated clock at g_correlator[0].u_correlator.u_sum_gate.u_icg.GCLK
   g_correlator[0].u_correlator.term_x             17 g_correlator[0].u_correlator.u_term_gate.u_icg         0.0017 0.0  gated clock at g_correlator[0].u_correlator.u_term_gate.u_icg.GCLK
   u_angle.g_kept_bank[0].g_kept_subarray[0].entry 16 u_angle.g_kept_bank[0].g_kept_subarray[0].u_gate.u_icg 0.0003 0.0  gated clock at u_angle.g_kept_bank[0].g_kept_subarray[0].u_gate.u_icg.GCLK
   total 810 groups, 15426 flops, 14344 behind a clock gate, 389.6 flops clocked without a load each cycle, 187 flops of unknown duty

The gated duties agree with the enable duties that the report found
before, which is a check of its polarity. In the angle unit only the
serializer (``serial_count``, ``serial_busy``, ``serial_tag``, 8 flops)
and the valid bits are left on the free clock. The idle count of the
other units fell from 421 to 390 because synthesis changed the enable
logic of some of their groups, and ``u_divider_middle.reciprocal`` (20
flops) is now among the unknown ones.

=========================================  ===========  ===========
figure                                     r07          gated
=========================================  ===========  ===========
cells at synthesis                         51,692       49,687
standard cell area at synthesis (um2)      30,542.6     30,309.6
registers                                  15,346       15,346
cells routed                               60,698       59,437
clock gates                                216          263
hold buffers                               4,327        4,835
SLVT share of cells                        4.7%         8.7%
utilization, routed                        55.6%        55.3%
setup WNS at placement, SS (ps)            -67.3        +1.1
setup WNS, final, SS (ps)                  +16.5        +25.1
hold WNS, final, FF (ps)                   +8.3         +7.5
flops behind a clock gate                  12,252       14,344
idle flops a cycle, correlators            444.0        0.0
idle flops a cycle, angle unit             1,608.0      0.0
idle flops a cycle, all                    2,469.4      389.6
power, workload, TT (mW)                   64.965       61.33
=========================================  ===========  ===========

The hold multiplexers that went saved about 2,000 cells at synthesis.
Power fell by 3.6 mW (5.6%). Both figures still include the SRAMs at
their Liberty power, which another change gates. Timing figures are the
flow's own, not sign-off's. The hold buffers grew by 508 and the SLVT
share by 4 points. We did not trace the cause, and the SLVT share stays
far under its 32% limit.
``make check-clock-trees`` passed on the new layout with 20.6 ps of
skew and 271.5 ps of insertion on ``clk`` at SS.

Checks
------

* ``signoff lock`` passed.
* ``signoff run signoff/pnc.toml --only lock,design,bench -j 4``:
  ``lock``, ``design`` and ``bench`` passed (15 of 15 bench items), with
  ``latency_cycles`` 60 and ``drain_cycles`` 3,072 as before.
* ``make equivalence`` (the flow through placement, then the
  equivalence checker on the placed netlist against the RTL):
  ``EQUIVALENT (exit 0)``.
* ``signoff run signoff/pnc.toml --only mutants -j 4``: 30 of 30 caught
  in the draw over all modules (one more, ``u_angle.serial_tag[0]``
  stuck at 0, proved equivalent), and 19 of 20 in control logic. The
  survivor is number 104, ``rtl/pnc_ring_ctrl.sv:73``,
  ``u_ring_ctrl.head`` stuck at 0 as the condition of ``queued[head]``,
  outside the changed modules. Six mutants fell in the correlators and
  the angle unit. The bench caught five, and the sixth is the
  equivalent one.
* The power check passed on both layouts.
* On the new layout ``make check-clock-trees``, ``check-fourstate``
  (RTL and final netlist, no unknown control output after either reset)
  and ``check-scan`` (12 chains of 1,285 to 1,286 flops, all flushed)
  passed.

We did not run the whole sign-off on the new layout, nor ``gatesim``,
``rtl``, ``coverage``, ``slack``, ``electrical`` or the project's other
checks. The committed views in ``views/``
are still r07's, so sign-off's ``rebuilt`` check would fail on this
layout until ``make update-views`` is run on a signed-off one.
