r08: metal-only ECO stage, the drill and the release run of 1.1
================================================================

The drill
---------

``tests/cases/eco_drill.patch`` changes the input stage so that a
symbol start that finds the block disabled no longer raises DROPPED or
REFUSED; the patch holds the RTL, the reference model, the
specification and the testbench. Its bench passes all 11 runs on the
patched tree, and 3 of them fail with the patched bench on the old RTL.
``make eco`` ran it on the r07 layout (commit ``ac016aa``), in 1.8
minutes:

::

   compare points: u_input.event_dropped$_DFF_P_/D, u_input.event_refused$_DFF_P_/D
   mapped patch: 6 cells (2 NAND2x1, 3 INVx1, 1 AOI21x1), 5 taps on existing nets
   spares: clusters 32 (five cells, 13.5 to 15.0 um) and 27 (one INV, 26.4 um)
   touched nets 15, touched nets rerouted 15, untouched nets changed 0
   layers used M2 15.3 M3 30.2 M4 91.8 M5 63.7 M6 114.3 M7 8.3 (um)
   detailed route violations 0, wiring faults 0

No spare flop was needed. The stage was run again after the cut's
exhaustive truth tables were made faster (below); it wrote the same
patch, edits and DEF, byte for byte.

Sign-off of the drill
~~~~~~~~~~~~~~~~~~~~~

``make eco-signoff-record ECO_NAME=eco_drill`` judged the changed layout
with ``signoff/pnc_eco.toml`` (the locked limits, the block's design
file with the patched RTL, model, specification and bench, and a
``[frozen]`` table whose start is the r07 final DEF) and wrote its
figures into ``runs/signoff.csv`` under ``pnc-eco``. It ran for
14 minutes on 2026-12-23:

::

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  bench        15 of 15 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS pnc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other checks (lock, size, placement, structure, grid, macros,
crossings, parasitics, electrical, corners, design, coverage, mutants,
routing, exceptions, constrained, clocks, sdc, gatesim, power, rtl)
passed with all their items. Record was not applicable because this run
wrote the figures; rebuilt and faults list nothing for the fix.

* **frozen**: ports, base layers, pins, pin order and outline: 0
  changes against the r07 DEF. Goals: cells added, removed, moved and
  resized all 0.
* **equiv**: the ECO netlist against the patched RTL's synthesis: 75
  of 75 outputs, 15,416 of 15,416 registers' next states, every clock,
  reset and 2,136 macro inputs proved equal (with ``scan_en`` = 0; the
  12 scan outputs not compared).
* **bench**: the patched bench on the ECO netlist; with coverage and
  mutants on the patched RTL.
* **DRC**: 0 judged markers on the default draw of 128 windows; LVS: 0
  shorts, 0 of 66,638 nets open.

Before (r07, sign-off of ``d8004a6``) and after (the drill):

==============================  ==============  ==============
figure                          r07             drill
==============================  ==============  ==============
setup slack, func, SS           +13.7 ps        +12.9 ps
hold slack, func, FF            +7.8 ps         +7.8 ps
hold slack, func, SS            +25.7 ps        +25.7 ps
static drop, VSS / VDD          0.95%           0.95% / 0.76%
power, TT, workload             64.96 mW        64.96 mW
wire length                     354,334 um      354,493 um
cell area                       10,496.5 um2    10,496.5 um2
==============================  ==============  ==============

The worst setup path is the same in both, ``dm_ready`` into
``u_output.dm_valid``, and its data delay is equal to 0.1 ps. The 0.8 ps
comes from the origin of the port's budget, which counts from the
mean clock arrival at the registers: 277.8 ps on the changed layout
against 277.0 ps on r07, read at the register that sign-off's report
takes for it. Why it moved, with no clock net touched, was not
traced.

A change made too large on purpose
----------------------------------

``tests/cases/eco_too_large.patch`` adds a 16-bit count of dropped
symbols, readable over AXI. Its first run (commit ``ac016aa``) stopped
before any layout, but on ``output s_axi_rdata[15] has no port buffer
in the layout to rewire``, before it counted spares, and its cut took
41 minutes. Since then an output whose port net has no buffer (a
constant output) is rewired at the port net itself, and the cut's
exhaustive truth tables are built by doubling instead of row by row
(the profile of the old cut spent 385 of 420 seconds there). Run again
on 2026-12-23 on the r07 layout, the whole stage took 65 seconds, the
cut 15, and it stopped on the spare count, with no ``final/`` folder
written:

::

   eco: taps: 119, 20 of them found by simulation and proved on all input values
   eco: mapped patch: 183 spare cells (47 AO22x1, 19 AOI21x1, 31 INVx1, 31 NAND2x1, 43 NOR2x1, 11 OAI21x1, 1 XOR2x1)
   eco: stop: 16 SDFHx1 on clk needed within 60 um of (240.7, 60.2) um for u_regs.read_bits[0]$_DFF_P_/D,
        u_regs.read_bits[10]$_DFF_P_/D and 31 more points, 10 free there

The 16 count flops join the register block's read logic in one group,
anchored at the mean of its pins in the south-east, where ten spare
flops on ``clk`` are free within 60 um. The 47 AO22 cells alone exceed
the 40 of the whole die. The drill ran again with both changes
and wrote the same patch, edits and DEF, byte for byte.

The DEF comparison
~~~~~~~~~~~~~~~~~~

``flow/eco_compare.py`` fails the stage when anything but the touched
nets differs from the start. It was run by hand on two bad inputs made
from the drill: with one touched net left out of the list it printed
``FAIL 1 untouched nets changed``, and with one unused spare moved by
one site (54 nm) ``FAIL COMPONENTS differ: 1 statements lost, 1
gained``; both exited with 1.

Release run
-----------

``make release`` on a clean checkout of ``213195b`` (build empty, HOME
empty) took 25 minutes and gave ``SIGNOFF FAIL`` on one item of
``faults``:

::

   fail slvt_share_exceeded: the command exited with 0 and did not print 'vs at most 32%: FAIL'
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL pnc (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

With the spares layout's SLVT share at 4.7%, swapping every scan flop
gave 30%, under the limit. The fault now swaps the buffers too, which
gives 39.2% and fails the check. The release run was repeated on
``2505f41`` and passed (``runs/release.rst``, section Release 1.1).
