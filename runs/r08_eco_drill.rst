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

No spare flop was needed. The drill's own sign-off
(``make eco-signoff``, ``signoff/pnc_eco.toml``) was not run before
this record was written, so its setup and hold after the change, and
its equiv, frozen, DRC, LVS and IR verdicts, are open.

A change made too large on purpose
----------------------------------

``tests/cases/eco_too_large.patch`` adds a 16-bit count of dropped
symbols, readable over AXI. The stage stopped before any layout:

::

   eco: mapped patch: 183 cells (47 AO22x1, 19 AOI21x1, 31 INVx1, 31 NAND2x1, 43 NOR2x1, 11 OAI21x1, 1 XOR2x1)
   eco: stop: output s_axi_rdata[15] has no port buffer in the layout to rewire

It stopped on the new read-data bit, an output with no buffer to
rewire, before it counted spares; a stop on a spare type that runs out
within reach was not seen on this change. The cut of its patch logic
took 41 minutes, against 22 seconds for the drill.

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
gives 39.2% and fails the check; the release run was not repeated, so
1.1 is signed off (r07) but not released.
