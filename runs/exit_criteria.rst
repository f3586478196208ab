Exit criteria of release 1.0
============================

The requirements end the job with three exit criteria. Each is shown
below from the r06 layout: sign-off's whole run on commit ``c7d8279``
(``make signoff-record``, recorded in ``cd1ca84``) and the project's own
checks on the same layout.

Ramps and the demapper link
---------------------------

Every ramp accumulator and both directions of the demapper link meet
setup at SS (0.63 V, 100 C) with 5% OCV and 27 ps of uncertainty.
``make check-exit-slack`` names the worst path of each group on
OpenROAD's extraction of the final DEF::

   group                          slack     start -> end
   ramp 0, into theta and slope   241.8 ps  g_sub[0].u_ramp.theta[5] -> g_sub[0].u_ramp.theta[14]
   ramp 0, out of theta and slope 161.9 ps  g_sub[0].u_ramp.theta[2] -> g_sub[0].u_rotator.quadrant_i[10]
   ramp 1, into theta and slope   234.9 ps  g_sub[1].u_ramp.theta[1] -> g_sub[1].u_ramp.theta[15]
   ramp 1, out of theta and slope 122.0 ps  g_sub[1].u_ramp.theta[2] -> g_sub[1].u_rotator.quadrant_i[16]
   ramp 2, into theta and slope   248.4 ps  g_sub[2].u_ramp.slope[0] -> g_sub[2].u_ramp.theta[14]
   ramp 2, out of theta and slope 193.7 ps  g_sub[2].u_ramp.theta[0] -> g_sub[2].u_rotator.quadrant_i[8]
   ramp 3, into theta and slope   230.2 ps  g_sub[3].u_ramp.slope[0] -> g_sub[3].u_ramp.theta[14]
   ramp 3, out of theta and slope 184.1 ps  g_sub[3].u_ramp.theta[0] -> g_sub[3].u_rotator.quadrant_i[16]
   dm_ready in                     48.4 ps  dm_ready -> u_output.dm_start
   dm_* out                       107.6 ps  u_output.dm_q[11] -> dm_q[11]

The port paths count from the mean clock arrival at the registers, with
578 ps outside the block in each direction. Sign-off's ``slack`` check
passed all 36 of its items on the same layout, with +32.1 ps as the
worst setup slack of the block.

Latency and drain
-----------------

The testbench measures both figures, and sign-off's ``bench`` check
read them from its runs::

   FIGURE latency_cycles 60      worst over every run, against at most 96
   FIGURE drain_cycles 3072      +test=workload, a 3,072-sample symbol at full rate
   FIGURE lanes 4                3,072 x 4 = 12,288, against at most 12,288

The latency is counted from a symbol's last input sample to its first
combined sample at ``dm_*``, over every symbol of every run (52 to 60
cycles). The drain of 3,072 cycles is under the symbol time of 10,045
cycles.

Views and pin order
-------------------

``make final views`` builds the views from a clean checkout. Those
that the repository keeps are in ``views/``, and sign-off's
``rebuilt`` check showed each equal to the one built from the layout
(5 of 5 items).

=====================  ===============================  ==============================
view                   file                             held by
=====================  ===============================  ==============================
abstract               ``views/pnc.lef``                ``rebuilt``, ``make check-abstract``
timing model, SS       ``views/pnc_ss.lib``             ``rebuilt``, ``make check-timing-models``
timing model, FF       ``views/pnc_ff.lib``             ``rebuilt``, ``make check-timing-models``
constraints            ``views/pnc.sdc``                ``rebuilt``
pin table              ``views/pnc_pins.txt``           ``rebuilt``
netlist                ``build/flow/views/pnc.v``       built only
parasitics             ``build/flow/views/pnc.spef``    built only
layout                 ``build/flow/final/pnc.gds``     sign-off ``drc``, ``lvs``
=====================  ===============================  ==============================

The pin order that we wrote is ``flow/pin_order.txt``: subarray inputs
on the west (``sa_q`` and ``sa_i`` of subarrays 3 and 2 south of
``sa_start`` and ``sa_valid``, subarrays 1 and 0 north of them), the
demapper link on the east with ``dm_ready`` in the middle, AXI4-Lite
and ``axi_rst_n`` on the south-east, and clocks, ``rst_n`` and scan on
the north. ``views/pnc_pins.txt`` gives each of the 306 signal pins'
edge, layer and position in the final layout, and
``make check-abstract`` showed the abstract's pins equal to the DEF's.
