Release runs
============

Release 1.6
-----------

What was run
~~~~~~~~~~~~

``make release`` on a clean clone of commit ``7d6b6c9``, with
``build/`` an empty folder and ``HOME`` an empty folder, on a 15-core
machine with 47 GiB, on 2026-12-25 from 17:50 to 19:31 UTC: 101.3
minutes of wall time. It applied the changes of ``eco/`` in
``build/source``, built both outlines with their views, ran the own
checks on both layouts and ran the three configurations with the
release bars, one after the other. By the files' times: the landscape
flow to 18:00, the portrait flow and views to 18:15, the own checks to
about 18:38, ``pnc`` to 18:56, ``pnc_1250`` to 19:15 and
``pnc_portrait`` to 19:31. The record build's last portrait sign-off
and a CI run shared the machine until about 19:08.

Both final DEFs have the SHA-256 of the record build's (r19
``490ff76f...``, r20 ``56faa605...``).

Results
~~~~~~~

::

   SIGNOFF FAIL pnc (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels
   SIGNOFF FAIL pnc_1250 (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels
   SIGNOFF PASS pnc_portrait: 31 passed; not applicable: frozen, antenna, levels
   make release exit 2

Every check but ``faults`` passed in all three, ``rebuilt`` and
``record`` included. Two planted faults of the own checks, planted only
at a release, no longer caught anything on r19, in both landscape
configurations::

   error view_model_driver_in_arcs: the command prints 'dm_outputs ff setup' without the fault too
   fail ramp_net_capacitance: the command exited with 0 and did not print 'CHECK exit_slack 1125 MHz: worst -'

r19's clean timing-model check has ``dm_outputs ff setup`` as its worst
group, and its ramp loop keeps more slack than r13's, so that 50 fF at
one ramp register left 95 ps. Commit ``38549b2`` makes the first fault
expect the text of a group outside the tolerance and the second add
200 fF (-104.9 ps at 1.125 GHz, -193.8 ps at 1.25 GHz). Sign-off
refuses ``--only`` with ``--release``, so ``pnc`` and ``pnc_1250`` were
run again whole with the release bars on the release build, in the
clone brought to ``38549b2``. Side by side, ``pnc`` was killed (exit
137) by the machine's memory, and it ran again after ``pnc_1250``:

::

   SIGNOFF PASS pnc_1250: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF FAIL pnc (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels
           fail output_valid_without_reset: the command exited with 0 and did not print
           'axi_rst_n alone vs none: FAIL'

The pull brought later documents into ``doc/``, so the release build's
``build/source`` no longer matched the released tree, and the copy in
which sign-off planted that fault made ``build/source`` again before
its check and lost the fault (``source: build/source from the released
tree`` in the fault's log). After ``make source`` in the clone,
``pnc`` ran a third time::

   SIGNOFF PASS pnc: 31 passed; not applicable: frozen, antenna, levels

All 27 own checks passed on both layouts in the release run (their
logs in the release build). The run's log also holds lines of an
earlier release run on a clone that was stopped and removed at 17:42,
one of whose processes went on in the removed folder; its lines end in
errors on the folder and judge nothing.

With the two faults fitted, all three configurations pass with the
release bars on the release build: every view equal to the committed
one, every recorded figure within bounds and every planted fault
caught.

Release 1.5
-----------

What was run
~~~~~~~~~~~~

``make release ECO_DRC_EARLIER=/var/cache/pnc/build/signoff`` on a
clean clone of commit ``1601fca``, with ``build/`` an empty folder and
``HOME`` an empty folder, on a 15-core machine with 47 GiB, on
2026-12-25 from 03:18 to 06:41 UTC: 203.4 minutes of wall time. It
built both outlines, put the release fix (``eco/halt_on_overflow.patch``)
onto each layout with its views, ran the own checks on the four
layouts, and ran the six configurations with the release bars, one
after the other. ``ECO_DRC_EARLIER`` named the record build's
sign-off folder, from which the DRC check over each fix was to take
the named seeds' draws by the GDS's digest. By the logs' times: both
flows, both fixes and their views 03:18 to 03:51; the own checks
03:51 to 04:31; ``pnc`` 04:31 to 04:52, ``pnc_1250`` to 05:26,
``pnc_portrait`` to 05:42, ``pnc-eco`` to 05:57, ``pnc_1250-eco`` to
06:12, the DRC check over the r13 fix to 06:25 (below) and
``pnc_portrait-eco`` to 06:39 and the DRC check over the r14 fix to
06:41. Further DRC draws and a CI run shared the machine from 03:18 to
about 03:40 and from 04:53 to 05:38.

The records that the release bars compare against are those in
``runs/signoff.csv``: the ``pnc``, ``pnc_1250`` and ``pnc_portrait``
rows written by ``make signoff-record`` on the tree of ``0e7b032``
(release 1.4), and the ``pnc-eco``, ``pnc_1250-eco`` and
``pnc_portrait-eco`` rows written with ``--record`` on the tree of
``3f080dd``. Between those trees and ``1601fca`` the RTL, the patch,
the constraints, the layout stages and the ECO stage did not change;
the commits added run records, documentation, the DRC check's named
seeds and its ``ECO_DRC_EARLIER``.

Verdict
~~~~~~~

::

   SIGNOFF PASS pnc: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS pnc_1250: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS pnc_portrait: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS pnc-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pnc_1250-eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pnc_portrait-eco: 31 passed; not applicable: antenna, levels, faults

``make release`` exited with 2: every configuration passed, and the
project's DRC check over each fix failed. The clean checkout built the
four layouts (r13, r14 and their fixes) with final DEFs byte for byte
those of the record build. Their GDS files differ from the record
build's only in the dates that the GDS writer puts into the library's
and each cell's header (245 records on r13's fix, 244 on the others),
so the check took none of the record build's draws by digest and
started the first named seed's draw itself. At 12 to 20 minutes for
each of 7 (r13) and 17 (r14) seeds, one after the other, the draws
would not have ended within the session, so each outline's first draw
was stopped soon after it began, and the check failed on it:
``FAULT build/signoff/release/eco_halt_on_overflow_drc_seed14 has no
report``, 14 of 36 windows drawn by the two configurations' own draws,
and ``FAULT ..._drc_seed11 has no report``, 15 of 72. The
configurations' own drc passed on each fix's default draw.

Commit ``2be3d91`` lets the check take an earlier build's draw where
the GDS that the draw judged is still in that build, has the digest
that the draw's report holds, and differs from the fix's GDS only in
those dates. On the release build afterwards, with the two stopped
draws' folders deleted, the check ran twice. The first run was made
at ``1601fca``, whose check does not take such draws: it drew seed 14
on r13's release GDS to the end (drc passed, 19 crossed windows) before it was stopped in
seed 10's draw, whose folder was deleted. The second, at ``2be3d91``
(``make eco-drc-windows ECO_SIGNOFF_DIR=build/signoff/release
ECO_DRC_EARLIER=/var/cache/pnc/build/signoff``, once for each
outline), took the other named draws from the record build so (7 on
r13, 19 on r14) and drew nothing new::

   CHECK eco_drc_windows: 36 of 36 windows that the rerouted nets cross were drawn by 10 passing draws, 0 not drawn, 0 faults: PASS
   CHECK eco_drc_windows: 71 of 72 windows that the rerouted nets cross were drawn by 20 passing draws, 1 not drawn, 0 faults: FAIL

r14's window (7, 17) was then undrawn as on the record build. Seed
248's draw, found later by cutting more seeds and drawn on the record
build (drc passed), was named in ``da8c817``; the check at that
commit on the release build took it so too and gave::

   CHECK eco_drc_windows: 72 of 72 windows that the rerouted nets cross were drawn by 21 passing draws, 0 not drawn, 0 faults: PASS

(``runs/r18_halt_fix.rst``, section DRC over the fix).

``rebuilt`` found the five views of each configuration, as the commit
holds them, equal to the ones just built (the fixes' timing models and
constraints in ``views/eco/``, and the released abstract and pin table
for the fixes). ``record`` found all 19 recorded figures of each
configuration within their bounds: setup 0.045214, 0.014314, 0.050926,
0.044439, 0.013539 and 0.052217 ns, hold 0.007682, 0.007682, 0.006942,
0.007682, 0.007682 and 0.005292 ns, power 38.092, 39.518, 37.704,
38.093, 39.519 and 37.705 mW. All 30 planted faults of the released
configurations were caught (26 for ``pnc``, two for each other). The
ECO configurations plant none. ``frozen`` found no change of ports,
base layers, pins, pin order or outline on either fix, and the goals
held 0 cells added, removed, moved or resized. All 54 own checks
passed on the four layouts.

Excerpts of the report
~~~~~~~~~~~~~~~~~~~~~~

From ``build/signoff/release/pnc.log`` and the logs beside it, times
left out::

   pnc                    pnc_1250               pnc_portrait
   PASS  lock     3 of 3  PASS  lock     3 of 3  PASS  lock     3 of 3
   PASS  rebuilt  5 of 5  PASS  rebuilt  5 of 5  PASS  rebuilt  5 of 5
   PASS  slack   36 of 36 PASS  slack   36 of 36 PASS  slack   36 of 36
   PASS  equiv    6 of 6  PASS  equiv    6 of 6  PASS  equiv    6 of 6
   PASS  drc      3 of 3  PASS  drc      3 of 3  PASS  drc      3 of 3
   PASS  goals    6 of 6  PASS  goals    6 of 6  PASS  goals    6 of 6
   PASS  faults  26 of 26 PASS  faults   2 of 2  PASS  faults   2 of 2
   PASS  record  19 of 19 PASS  record  19 of 19 PASS  record  19 of 19

   pnc-eco                pnc_1250-eco           pnc_portrait-eco
   PASS  lock     2 of 2  PASS  lock     2 of 2  PASS  lock     2 of 2
   PASS  rebuilt  5 of 5  PASS  rebuilt  5 of 5  PASS  rebuilt  5 of 5
   PASS  slack   36 of 36 PASS  slack   36 of 36 PASS  slack   36 of 36
   PASS  frozen   5 of 5  PASS  frozen   5 of 5  PASS  frozen   5 of 5
   PASS  equiv    6 of 6  PASS  equiv    6 of 6  PASS  equiv    6 of 6
   PASS  drc      3 of 3  PASS  drc      3 of 3  PASS  drc      3 of 3
   PASS  goals    8 of 8  PASS  goals    8 of 8  PASS  goals    8 of 8
   PASS  record  19 of 19 PASS  record  19 of 19 PASS  record  19 of 19

Each log's first line names the limits file that its configuration
includes: ``signoff/pnc.limits.toml`` for ``pnc`` and ``pnc-eco``,
``signoff/pnc_1250.limits.toml`` for ``pnc_1250`` and
``pnc_1250-eco``, ``signoff/pnc_portrait.limits.toml`` for
``pnc_portrait`` and ``pnc_portrait-eco``.

Release 1.4
-----------

What was run
~~~~~~~~~~~~

``make release`` on a clean clone of commit ``edb5be7``, with ``build/``
an empty folder and ``HOME`` an empty folder, on a 15-core machine with
47 GiB, on 2026-12-24 from 17:59 to 19:25 UTC: 85.1 minutes of wall time.
It built both outlines and ran the three configurations with the
release bars, one after the other: 14 minutes for both flows, 19 for
the own checks and 52 for the three sign-offs.

The record that the release bars compare against is the one in
``runs/signoff.csv`` written by ``make signoff-record`` on the tree of
``0e7b032``: the ``pnc`` and ``pnc_1250`` rows for the landscape
layout r13 and the ``pnc_portrait`` rows for the portrait layout r14.
Between ``0e7b032`` and ``edb5be7`` the RTL, constraints and layout
stages did not change. The commits added run records and
documentation, the ECO stage's outline (``make eco`` and ``make
eco-signoff``, which the release does not run), and the two fault
texts below.

Two earlier release runs failed on a planted fault's expected text,
not on the design:

* On a clean clone of ``c04bc1d`` the ``pnc`` run gave ``SIGNOFF FAIL
  pnc (not signed off): 29 passed; failed: faults``. The fault
  ``clock_leaf_via_resistance`` was caught (the clock-tree check read
  75.9 ps of skew and 344.9 ps of insertion at SS and failed), but the
  check's verdict line has ended with the SRAM lead window since 1.4,
  and the fault still expected it to end at the insertion limit. The
  clone also stood where sign-off's lock check found no locked limits
  to compare, so it reported ``lock`` as not applicable. The run was
  stopped after ``pnc``, and ``35fb4a9`` changed the text.
* On a clean clone of ``35fb4a9`` beside the locked limits, ``pnc``
  and ``pnc_1250`` gave ``SIGNOFF PASS`` (31 passed each), and
  ``pnc_portrait`` gave ``SIGNOFF FAIL (not signed off): 30 passed;
  failed: faults`` in 90.4 minutes. The fault
  ``floorplan_landscape_layout`` was caught (16 SRAM faults and 306 port
  faults, FAIL), but it expected the west column's south SRAM at
  2.160 28.080 um, its place before the flipped SRAMs were raised by
  0.024 um to put their pins on the M4 tracks, and the check now prints
  28.104. ``edb5be7`` makes the fault expect the SRAM's orientation
  fault instead, which was seen in the check's output on a copy of the
  two placed DEFs before the run.

Sign-off plants the release-only faults in a release run alone, and
these two had not run since the checks' output changed.

Verdict
~~~~~~~

::

   SIGNOFF PASS pnc: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS pnc_1250: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS pnc_portrait: 31 passed; not applicable: frozen, antenna, levels

``make release`` exited with 0. The clean checkout built the r13 and
r14 layouts: both final DEFs are byte for byte those of the record run,
and both layout pictures equal pixel for pixel to
``runs/pnc_layout.png`` and ``runs/pnc_portrait_layout.png``.
``rebuilt`` found the five views of each configuration, as the commit
holds them, equal to the ones just built, and ``record`` found all 19
recorded figures of each within their bounds: setup 0.045214,
0.014314 and 0.050926 ns, hold 0.007682, 0.007682 and 0.006942 ns, and
38.092, 39.518 and 37.704 mW as recorded. All 30 planted faults were
caught (26 for ``pnc``, two for each other configuration). Every own
check passed on both layouts.

Excerpts of the report
~~~~~~~~~~~~~~~~~~~~~~

From ``build/signoff/release/pnc.log``, ``pnc_1250.log`` and
``pnc_portrait.log``, times left out::

   pnc                              pnc_1250                         pnc_portrait
   PASS  lock     3 of 3            PASS  lock     3 of 3            PASS  lock     3 of 3
   PASS  rebuilt  5 of 5            PASS  rebuilt  5 of 5            PASS  rebuilt  5 of 5
   PASS  slack    36 of 36          PASS  slack    36 of 36          PASS  slack    36 of 36
   PASS  power    4 of 4            PASS  power    4 of 4            PASS  power    4 of 4
   PASS  ir       2 of 2            PASS  ir       2 of 2            PASS  ir       2 of 2
   PASS  drc      3 of 3            PASS  drc      3 of 3            PASS  drc      3 of 3
   PASS  goals    6 of 6            PASS  goals    6 of 6            PASS  goals    6 of 6
   PASS  faults   26 of 26          PASS  faults   2 of 2            PASS  faults   2 of 2
   PASS  record   19 of 19          PASS  record   19 of 19          PASS  record   19 of 19

Release 1.3
-----------

What was run
~~~~~~~~~~~~

``make release`` on a clean clone of commit ``b33d2b1``, with ``build/``
an empty folder and ``HOME`` an empty folder, on a 15-core machine with
47 GiB, on 2026-12-24 from 05:40 to 06:41 UTC: 61.4 minutes of wall
time. It ran both configurations with the release bars, one after the
other. The flow's stages, synthesis to the views, took 4.6 minutes by
their own logs; the own checks at both grades ran to about 06:01, the
1.125 GHz sign-off to 06:22 and the 1.25 GHz one to 06:41.

The record that the release bars compare against is the r11 one in
``runs/signoff.csv`` (``pnc`` and ``pnc_1250`` rows, written by ``make
signoff-record`` on the tree of ``f749281``). Between ``f749281`` and
``b33d2b1`` the RTL, constraints and layout stages did not change. The
commits added a power report's flavour table, the ECO stage's proof,
flop count and refusal, the via resistances in the project's own
extraction and the views written again from it. Sign-off's figures do
not read that extraction.

An earlier release run of both grades, on a clean clone of ``6ef59e2``
before the extraction was mended, also gave ``SIGNOFF PASS`` at both
grades (31 passed each) in 68.0 minutes, with the ECO drill's sign-off
and a CI run sharing the machine. Its views are the ones that
``b33d2b1`` replaced, so the run above is the release run.

Verdict
~~~~~~~

::

   SIGNOFF PASS pnc: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS pnc_1250: 31 passed; not applicable: frozen, antenna, levels

``make release`` exited with 0. The clean checkout built the r11
layout: ``rebuilt`` found the five views of each grade, as ``b33d2b1``
commits them, equal to the ones just built, and ``record`` found all 19 recorded figures of each
grade within their bounds, setup 0.060557 and 0.029657 ns, hold
0.007377 ns, and 38.076 and 39.5 mW as recorded. The final DEF is byte
for byte the one of the r11 run, and the layout picture equal pixel for
pixel to ``runs/pnc_layout.png``. Every own check passed at both grades,
the spares' distance at 32.9 um.

Excerpts of the report
~~~~~~~~~~~~~~~~~~~~~~

From ``build/signoff/release/pnc.log`` and ``pnc_1250.log``, in the
order that sign-off printed them, times left out::

   pnc                                         pnc_1250
   PASS  rebuilt      5 of 5 items passed      PASS  rebuilt      5 of 5 items passed
   PASS  slack        36 of 36 items passed    PASS  slack        36 of 36 items passed
   PASS  rtl          7 of 7 items passed      PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed      PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed      PASS  drc          3 of 3 items passed
   PASS  drc          3 of 3 items passed      PASS  ir           2 of 2 items passed
   PASS  goals        6 of 6 items passed      PASS  goals        6 of 6 items passed
   PASS  faults       24 of 24 items passed    PASS  faults       2 of 2 items passed
   PASS  record       19 of 19 items passed    PASS  record       19 of 19 items passed
   power_mw=38.076 setup_slack_ns=0.060557     power_mw=39.5 setup_slack_ns=0.029657
   hold_slack_ns=0.007377                      hold_slack_ns=0.007377

Release 1.2
-----------

What was run
~~~~~~~~~~~~

``make release`` on a clean clone of commit ``a41934e``, with ``build/``
an empty folder and ``HOME`` an empty folder, on a 15-core machine with
47 GiB, on 2026-12-24 from 00:22 to 00:49 UTC: 26.7 minutes of wall
time. The flow's stages, synthesis to the views, took 3.9 minutes by
their own logs; the own checks ran to about 00:32, and the sign-off run
took the rest.

The record that the release bars compare against is the r09 one in
``runs/signoff.csv`` (``pnc`` rows, written by ``make signoff-record``
on the tree of ``a07764f``). Between ``a07764f`` and ``a41934e`` the
RTL, constraints and layout stages did not change. The commits changed
the ECO stage's cut (a tap check), a reason text in
``signoff/pnc.design.toml``, the drill's figures under ``pnc-eco``, and
documents and run records.

Verdict
~~~~~~~

::

   SIGNOFF PASS pnc: 31 passed; not applicable: frozen, antenna, levels

``make release`` exited with 0. The clean checkout built the r09
layout: ``rebuilt`` found the five committed views equal to the ones
just built, and ``record`` found all 19 recorded figures within their
bounds, setup 0.033242 ns, hold 0.007627 ns and 37.972 mW as recorded.
The final DEF is byte for byte the one of the r09 run, and the layout
picture equal pixel for pixel to ``runs/pnc_layout.png``. All twelve
own checks passed, the spares' distance at 31.7 um.

Excerpts of the report
~~~~~~~~~~~~~~~~~~~~~~

From ``build/signoff/release.log``, in the order that sign-off printed
them, times left out::

   PASS  rebuilt      5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 480 of 48302 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed
           note: the deck ran on 128 of the die's 638 windows; --seed draws others
   PASS  goals        6 of 6 items passed
   PASS  faults       23 of 23 items passed
   PASS  record       19 of 19 items passed
   figures: power_mw=37.972 setup_slack_ns=0.033242 hold_slack_ns=0.007627 cell_area_um2=9954.3 synth_cells=48982

Release 1.1
-----------

What was run
~~~~~~~~~~~~

``make release`` on a clean clone of commit ``2505f41``, with ``build/``
an empty folder and ``HOME`` an empty folder, on a 15-core machine with
48 GiB, on 2026-12-23 from 18:27 to 18:58 UTC: 31 minutes of wall time.
The flow's stages, synthesis to the views, took 4.3 minutes by their
own logs; the own checks ran to 18:39, and the sign-off run took
18.9 minutes, to judge by the times of the files in its folder.

The record that the release bars compare against is the r07 one in
``runs/signoff.csv`` (``pnc`` rows, written by ``make signoff-record``
on the tree of ``d8004a6``). Between ``d8004a6`` and ``2505f41`` the
RTL, constraints and layout stages did not change. The commits moved
the scan flush onto the simulator's Verilator-compatible build and the
unread-register check onto the layout tool, added the ECO stage, its
sign-off configuration (the block's design part split out of
``signoff/pnc.toml`` into ``signoff/pnc.design.toml``) and the drill's
figures under ``pnc-eco``, made the planted SLVT fault swap buffers
too, and changed documents.

The commits after ``2505f41`` change documents, run records and the
layout picture, and add a report target (``make report-hold-buffers``)
that no check or stage reads.

An earlier release run, on ``213195b``, failed on that planted fault
(``runs/r08_eco_drill.rst``, section Release run).

Verdict
~~~~~~~

::

   SIGNOFF PASS pnc: 31 passed; not applicable: frozen, antenna, levels

``make release`` exited with 0. The clean checkout built the r07
layout: ``rebuilt`` found the five committed views equal to the ones
just built, and ``record`` found all 19 recorded figures within their
bounds: setup 0.013721 ns and hold 0.007782 ns as recorded, 64.965 mW,
and 3.5433e+05 um of wire against 354,334 recorded. The SLVT check
counted 60,698 standard cells, as on r07.

Excerpts of the report
~~~~~~~~~~~~~~~~~~~~~~

From ``build/signoff/release.log``, in the order that sign-off printed
them, times left out::

   PASS  rebuilt      5 of 5 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 474 of 48319 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed
           note: the deck ran on 128 of the die's 638 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       23 of 23 items passed
   PASS  record       19 of 19 items passed

The other checks (lock, placement, size, structure, design, grid,
macros, bench, crossings, coverage, parasitics, electrical, corners,
routing, gatesim, exceptions, constrained, clocks, sdc, mutants, power)
passed with all their items. The 23 faults are 1.0's 22 and the new
spares fault; each was caught, for instance::

   slvt_share_exceeded            the command exited with 2 and printed 'vs at most 32%: FAIL'
   register_block_spares_removed  the command exited with 2 and printed 'faults: FAIL'
   scan_enable_tied_low           the command exited with 2 and printed 'CHECK scan_flush: 11 of 12 chains pass'
   view_model_driver_in_arcs      the command exited with 2 and printed 'dm_outputs ff setup'

Own checks in the same run
~~~~~~~~~~~~~~~~~~~~~~~~~~

All thirteen lines that ``make -k checks`` printed end in PASS
(shortened here with ``...``)::

   CHECK utilization: floorplan 54.2% (final 55.6%), outline 277.99 x 213.84 um, ..., frozen core 277.99 x 213.84 um kept: PASS
   CHECK slvt_share: 4.7% (2846 of 60698 standard cells, 8 SRAMs left out) vs at most 32%: PASS
   CHECK clock_trees: clk ss skew 19.2 insertion 260.8 ps (15243 registers), clk ff skew 15.0 insertion 169.2 ps, ...: PASS
   CHECK exit_slack: worst 16.3 ps (..., ramp2_out 164.2, ..., dm_ready_in 16.3, dm_out 111.7) vs not negative: PASS
   CHECK scan_chains: 12 chains of 1285 to 1286 flops traced from scan_in to scan_out, ...: PASS
   CHECK scan_flush: 12 of 12 chains pass (1285 to 1286 flops, 256 bits each) vs all 12: PASS
   CHECK fourstate_rtl: 0 cycles with an unknown control output after both resets, ... vs none: PASS
   CHECK fourstate_netlist: 0 cycles with an unknown control output after both resets, ... vs none: PASS
   CHECK unread_registers: 0 of 15354 registers reach no register, port or SRAM: PASS
   CHECK abstract: 306 signal pins, size 282.312 x 218.160 um, no differences ..., VDD and VSS on M8 and M9: PASS
   CHECK timing_models: worst difference -0.5 ps (axi_outputs ss setup) vs model slack within 5 ps of flat at SS and FF: PASS
   CHECK spares: 520 spare cells in 40 clusters, every register within 34.7 um of one (...), vs 40 um, 0 faults: PASS

The four-state check prints one line for the RTL and one for the
netlist, so the twelve checks print thirteen lines.

Not run here
~~~~~~~~~~~~

- DRC ran on one draw of 128 of the 638 windows, the default seed.
  Seeds 2 to 10 ran after it, each as a DRC-only run of its own, on a
  build of the same layout (``runs/r07_drc_windows.rst``), not as part
  of the release run.
- The mutant draws at seeds 2 and 3 were not repeated; this run drew
  the default seed only.
- The ECO drill is not part of the release and was not run here; its
  own sign-off is in ``runs/r08_eco_drill.rst``.

Release 1.0
-----------

What was run
~~~~~~~~~~~~

``make release`` on a clean clone of commit ``90cd2c2``, with ``build/``
an empty folder and ``HOME`` an empty temporary folder, on a 15-core
machine with 48 GiB. The target builds every stage from synthesis to
GDS and the hand-off views, runs the project's own checks (``make -k
checks``), and then ``signoff run signoff/pnc.toml --release --out
build/signoff/release``. The whole target took 30 minutes of wall time
(05:44 to 06:14 UTC on 2026-12-23): the flow's stages, synthesis to the
views, 3.7 minutes by their own logs; the own checks up to 05:56; and
the sign-off run 18.5 minutes, to judge by the times of the files in
its folder.

The release bars of sign-off require that nothing is open and that
every figure equals the one recorded in ``runs/signoff.csv`` (recorded
in ``cd1ca84`` from the r06 layout on commit ``c7d8279``). The RTL,
constraints, flow, settings and sign-off configuration of ``90cd2c2``
are those of ``c7d8279``; the commits in between changed the documents
and run records, the unit-path report's output, and the message that
the four-state check prints on a miss.

Verdict
~~~~~~~

::

   SIGNOFF PASS pnc: 31 passed; not applicable: frozen, antenna, levels

``make release`` exited with 0. The layout that the clean checkout
built is the r06 layout: sign-off's ``rebuilt`` check found the five
committed views equal to the ones just built, and its ``record`` check
found all 19 recorded figures equal to the new ones.

Excerpts of the report
~~~~~~~~~~~~~~~~~~~~~~

From ``build/signoff/release.log``, in the order that sign-off printed
them, with the figures line wrapped and the rtl note's list of points
left out::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  size         2 of 2 items passed, 38 s
           note: the design has 51479 of the 104000 cells planned
   PASS  crossings    2 of 2 items passed, 124 s
   PASS  slack        36 of 36 items passed, 171 s
           note: paths that touch fakeram7_256x256 are estimates: the timing views are typical only
   PASS  equiv        6 of 6 items passed, 268 s
   PASS  lvs          7 of 7 items passed, 300 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  gatesim      22 of 22 items passed, 492 s
   PASS  mutants      2 of 2 items passed, 580 s
           note: survivor 104 (control): rtl/pnc_ring_ctrl.sv:73: u_ring_ctrl.head stuck at 0 as the condition of 'queued[head]', in the logic of u_input.admit_bank
   PASS  rtl          7 of 7 items passed, 581 s
           note: not a full proof: 474 of 48252 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 727 s
           note: the deck ran on 128 of the die's 638 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 763 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       22 of 22 items passed, 349 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_drain_cycles=3072 bench_lanes=4 bench_latency_cycles=60 bench_cycles=30753
            synth_cells=51684 die_area_um2=61589 core_area_um2=59446 cell_area_um2=10242
            wire_length_um=3.4643e+05 power_mw=64.458 period_ns=0.8889 setup_slack_ns=0.032069
            hold_slack_ns=0.004666 timed_endpoints=66170 exceptions=2 excepted_endpoints=0
            drain_cycles_times_lanes=12288

The other checks (lock, placement, structure, design, grid, bench,
macros, coverage, parasitics, electrical, corners, exceptions,
constrained, clocks, sdc, routing, power) passed with all their items.

The 22 faults are the 14 that every whole run plants (12 design-review
fixes broken by an RTL patch, and the own checks that need no layout)
and the eight marked for release (the own checks and view checks that
read the layout). Each was caught, for instance::

   unread_tag_flop            the command exited with 2 and printed 'reach no register, port or SRAM: FAIL'
   view_abstract_pin_moved    the command exited with 2 and printed 'dm_valid: no shape on M4'
   view_model_driver_in_arcs  the command exited with 2 and printed 'dm_outputs ff setup'
   ramp_net_capacitance       the command exited with 2 and printed 'CHECK exit_slack: worst -'
   review_clear_both_cycles   caught by bench:run/test=errors: BENCH FAIL errors: 1 errors

Own checks in the same run
~~~~~~~~~~~~~~~~~~~~~~~~~~

All twelve lines that ``make -k checks`` printed end in PASS (shortened
here with ``...``)::

   CHECK utilization: floorplan 54.2% (final 55.2%), outline 277.99 x 213.84 um, ..., frozen core 277.99 x 213.84 um kept: PASS
   CHECK slvt_share: 6.4% (3705 of 58184 standard cells, 8 SRAMs left out) vs at most 32%: PASS
   CHECK clock_trees: clk ss skew 24.2 insertion 269.7 ps (15168 registers), clk ff skew 21.8 insertion 179.1 ps, axi_clk ss skew 5.1 insertion 252.9 ps, ...: PASS
   CHECK exit_slack: worst 48.4 ps (..., ramp1_out 122.0, ..., dm_ready_in 48.4, dm_out 107.6) vs not negative: PASS
   CHECK scan_chains: 12 chains of 1278 to 1279 flops traced from scan_in to scan_out, ...: PASS
   CHECK scan_flush: 12 of 12 chains pass (1278 to 1279 flops, 256 bits each) vs all 12: PASS
   CHECK fourstate_rtl: 0 cycles with an unknown control output after both resets, rst_n alone and axi_rst_n alone vs none: PASS
   CHECK fourstate_netlist: 0 cycles with an unknown control output after both resets, rst_n alone and axi_rst_n alone vs none: PASS
   CHECK unread_registers: 0 of 15354 registers reach no register, port or SRAM: PASS
   CHECK abstract: 306 signal pins, size 282.312 x 218.160 um, no differences ..., VDD and VSS on M8 and M9: PASS
   CHECK timing_models: worst difference -1.5 ps (sa_inputs ff setup) vs model slack within 5 ps of flat at SS and FF: PASS

The four-state check prints one line for the RTL and one for the
netlist, so the eleven checks print twelve lines.

Not run here
~~~~~~~~~~~~

- DRC ran on one draw of 128 of the 638 windows, the default seed.
  Seeds 2 to 10 ran after it, on the layout that this run built, each
  as a DRC-only run of its own (``runs/r06_drc_windows.rst``), not as
  part of the release run.
- The mutant draws at seeds 2 and 3 (``runs/mutants.rst``) were not
  repeated; this run drew the default seed only.
