Release notes, pnc
==================

Release 1.6
-----------

Release 1.6 mends two faults of the register block, carries release
1.5's overflow halt in its base layers, and keeps at least 7 ps of
hold at FF beyond the uncertainty. It has new layouts of both outlines,
r19 (landscape) and r20 (portrait), built from the released tree with
``eco/halt_on_overflow.patch`` and ``eco/write_handshake.patch``
applied by ``make source``. ``rtl/``, ``model/`` and ``tb/`` stay as
released, and the Specification and Interface of this release are the
patched ones in ``build/source/doc/``. Release 1.5 stays buildable from
commit ``15b1df9``, whose ``make signoff`` also runs its metal-only
fixes.

==========  =========  =====================================  ======  ========================
outline     grade      configuration                          layout  sign-off (``--record``)
==========  =========  =====================================  ======  ========================
landscape   1.125 GHz  ``signoff/pnc.toml``                   r19     SIGNOFF PASS, 30
landscape   1.25 GHz   ``signoff/pnc_1250.toml``              r19     SIGNOFF PASS, 29
portrait    1.125 GHz  ``signoff/pnc_portrait.toml``          r20     SIGNOFF PASS, 29
==========  =========  =====================================  ======  ========================

``make release`` on a clean checkout of ``7d6b6c9`` rebuilt both layouts with
the record build's DEFs byte for byte in 101 minutes and gave ``SIGNOFF
PASS pnc_portrait: 31 passed``; ``pnc`` and ``pnc_1250`` failed only on two
planted faults of the own checks that no longer fitted r19. With them
fitted (``38549b2``), both ran again with the release bars on the release
build, ``pnc`` a third time once that build's ``build/source`` matched the
newer documents: ``SIGNOFF PASS pnc: 31 passed`` and ``SIGNOFF PASS pnc_1250: 31 passed`` (``runs/release.rst``, section Release 1.6).

What changes from 1.5
~~~~~~~~~~~~~~~~~~~~~

* **Register writes.** A write acts one ``axi_clk`` cycle after its
  handshake, and only when the handshake completed at an edge with
  ``axi_rst_n`` high. A write cut by ``axi_rst_n`` changes nothing. The
  refusal of a write is still decided at its decode, so response and
  action agree, and a SYMNUM or STATUS write that ``rst_n`` meets
  between decode and action is dropped. Every offset from a write's
  handshake to a start or an event is 4 ``clk`` cycles later than in
  1.5: a status clear keeps the flags of starts from +1, a CTRL write
  is seen by starts from +2, an OVERFLOW clear admits starts from +3,
  and an overflow from -1 keeps the bit.
* **SYMNUM.** A one-byte write keeps the other byte of the core's
  number as it stands when the load reaches the core, advanced by any
  start before it, also for a load in the cycle of a start.
* **Hold.** The routed repair aims at 10 ps beyond the uncertainty,
  because the router's timing read a hold end 1.6 ps better than
  sign-off. Sign-off reads +8.2 ps (r19) and +8.4 ps (r20) at FF.
* **Clock stage.** A crossing balance buffer that takes the later tree
  past 300 ps of insertion, less 5 ps for routing, is taken back. On
  r20 ``axi_clk``'s crossing registers lead ``clk``'s by 12.1 ps at the
  clock stage. An SRAM whose clock lead would stay under 40 ps takes the
  tree level above through two buffers, which one SRAM of r20 does.
* **Views.** The timing models and constraints are new. The abstracts
  and pin tables are unchanged. ``views/eco/`` holds 1.5's fixes and is
  not part of 1.6.

Figures
~~~~~~~

=================================  ====================  ====================
figure (sign-off, 1.125 GHz)       r19 (landscape)       r20 (portrait)
=================================  ====================  ====================
setup at SS                        +45.1 ps              +56.5 ps
setup at SS, 1.25 GHz              +14.2 ps              not judged
hold at FF                         +8.2 ps               +8.4 ps
power on the workload              38.54 mW              38.05 mW
static drop, worst rail            0.58%                 0.97% (6.76 mV)
cells routed                       57,224                56,890
=================================  ====================  ====================

Nothing is pending in ``signoff/pending``.

Release 1.5
-----------

Release 1.5 is release 1.4's base layers, r13 (landscape) and r14
(portrait), with one functional fix in metal only: CTRL bit 1,
``HALT_ON_OVERFLOW``. While it is set, a ring overflow stops admission
until software clears ``OVERFLOW``, so that the SoC's firmware, which
re-times its demapper after an overflow, receives no symbol that
started after the overflowing one (Specification, section Overflow
halt; Interface, section Overflow halt). With the bit clear the block
is release 1.4, cycle for cycle. The change is
``eco/halt_on_overflow.patch``, which ``make eco`` applies to a copy of
the released tree. ``rtl/``, ``model/``, ``tb/``, the constraints and
the flow stay as released, so that ``make`` still builds 1.4's
databases. Release 1.4 stays buildable from commit ``72404d8``.

The release run, ``make release`` on a clean checkout of commit
``1601fca``, rebuilt all four layouts byte for byte (DEF) in 203
minutes and gave ``SIGNOFF PASS`` for all six configurations with
sign-off's release bars, 31 passed each. It exited with 2 on the
project's DRC check over the fixes, whose named draws it could not
take by digest from the record build, since a GDS carries its write
dates, and whose own draws were stopped for time; with ``2be3d91`` the
check took them on the release build and gave 36 of 36 rerouted
windows drawn on r13 and, with seed 248's draw added, 72 of 72 on r14
(``runs/release.rst``, section Release 1.5).

==========  =========  =======================================  ===========  ======================
outline     grade      configuration                            layout       sign-off
==========  =========  =======================================  ===========  ======================
landscape   1.125 GHz  ``signoff/pnc_eco.toml`` (pnc-eco)       r13 fix      SIGNOFF PASS, 31
landscape   1.25 GHz   ``signoff/pnc_1250_eco.toml``            r13 fix      SIGNOFF PASS, 31
                       (pnc_1250-eco)
portrait    1.125 GHz  ``signoff/pnc_portrait_eco.toml``        r14 fix      SIGNOFF PASS, 31
                       (pnc_portrait-eco)
==========  =========  =======================================  ===========  ======================

What changes from 1.4
~~~~~~~~~~~~~~~~~~~~~

* **Register.** CTRL bit 1 is ``HALT_ON_OVERFLOW``, reset by
  ``axi_rst_n`` and read back. Every CTRL write with ``wstrb[0]`` high
  writes both bits, so the bring-up ends with CTRL = 0x3 where the halt
  is wanted (Integration notes, Software sequence). Software that wrote
  ones to unused CTRL bits must now write 0 to bit 1.
* **Admission.** A start that arrives while the bit is set and an
  overflow has been seen is dropped as a disabled block drops it, with
  ``DROPPED``. The halt counts the overflow from the cycle in which it
  drops the open symbol, two cycles before ``OVERFLOW`` can be read, so
  the start in the next valid cycle is halted too.
* **Layouts.** On each layout the fix moves two input pins of base
  cells onto patch nets and takes 13 logic spares and one ``axi_clk``
  spare flop of a register-block cluster, which stays on its scan
  chain. No base cell is added, removed, moved or resized, and 31
  (r13) and 32 (r14) nets are rerouted (``runs/r18_halt_fix.rst``).
* **Views.** The abstracts and pin tables do not change. The timing
  models and constraints of the fixed layouts are in ``views/eco/``,
  and the netlist, parasitics and GDS are built into each fix's folder.
* **ECO stage.** The stage rewires base-cell pins where a change
  enters, counts every spare type before the proof, simulates the
  edited layout netlist at every compare point before the route, and
  stops on a negative slack after it. A clock gate's enable can now be
  changed. The budgets' origin shift seen on the drills is traced
  (``runs/r16_eco_stage.rst``, ``runs/r17_budget_origin.rst``).

Figures
~~~~~~~

=================================  ====================  ====================
figure (sign-off, 1.125 GHz)       r13 fix               r14 fix
=================================  ====================  ====================
setup at SS                        +44.4 ps              +52.2 ps
setup at SS, 1.25 GHz              +13.5 ps              not judged
hold at FF                         +7.7 ps               +5.3 ps
power on the workload              38.09 mW              37.71 mW
static drop, worst rail            0.81%                 1.02%
fix's worst path (stage timing)    +53.2 ps at 800 ps    +89.2 ps at 888.9 ps
new wire                           1,001 um              1,392 um
=================================  ====================  ====================

The verdicts above are the release run's on ``1601fca``. The figures
come from the sign-off runs with ``--record`` on the tree of commit
``3f080dd``, which the release run matched, and the stage's own timing
(``runs/r18_halt_fix.rst``). Every own check passed on both fixes.

Known weaknesses of 1.5
~~~~~~~~~~~~~~~~~~~~~~~

* Sign-off's DRC draws on each fix, all passing, cover all 36 windows
  that r13's rerouted nets cross and all 72 of r14's, but only with 8
  and 20 further seeds' draws, found by cutting up to 248 seeds.
* ``make release`` on ``1601fca`` exited with 2 on that check, which
  took the draws only in runs after it (``runs/release.rst``).
* The halt term ``event_overflow`` can't be seen at the ports, because
  a start in its one cycle finds no free bank and is dropped anyway. A
  bench mutant that removes it survives.

Release 1.4
-----------

Release 1.4 ships 1.3's function in two outlines: the specification's
landscape outline, at 1.125 and 1.25 GHz, and a portrait derivative for
an SoC column slot, at 1.125 GHz (Specification, section Portrait
floorplan). Both layouts come from the same RTL, netlist, constraints,
SRAMs, layers, spare cells and targets. The landscape layout is r13 and
the portrait one r14. Sign-off passed all three configurations in
whole runs (``make signoff-record`` on the tree of commit ``0e7b032``,
``runs/r13_clock_tree.rst`` and ``runs/r14_portrait.rst``).
The release run, ``make release`` on a clean checkout of commit
``edb5be7``, rebuilt both layouts and gave ``SIGNOFF PASS`` for all
three configurations with sign-off's release bars in 85 minutes
(``runs/release.rst``, section Release 1.4).

==========  =========  ==================================  ===========  ============================  ======
outline     grade      configuration                       ``clk``      die                           layout
==========  =========  ==================================  ===========  ============================  ======
landscape   1.125 GHz  ``signoff/pnc.toml``                888.9 ps     282.312 x 218.160 um          r13
landscape   1.25 GHz   ``signoff/pnc_1250.toml``           800 ps       282.312 x 218.160 um          r13
portrait    1.125 GHz  ``signoff/pnc_portrait.toml``       888.9 ps     218.160 x 282.150 um          r14
==========  =========  ==================================  ===========  ============================  ======

What changes from 1.3
~~~~~~~~~~~~~~~~~~~~~

* **Portrait outline.** ``OUTLINE=portrait`` builds the derivative in
  ``build/portrait/`` from the same scripts, beside the landscape
  layout in ``build/flow/``. Its core is the frozen core turned to
  213.84 by 277.83 um (3,960 sites by 1,029 rows), 54.1% utilized. The
  SRAMs stand in two columns on the west and east edges, flipped
  north to south so that their read data face the lanes in the central
  band. Subarray inputs enter on the south, the demapper link leaves on
  the north, AXI4-Lite is on the west, and the clocks, resets and scan
  are on the east. The plan was derived from r11's unit-edge report and
  reviewed before the first layout (design review, section Portrait
  floorplan), and the floorplan was judged at placement and global
  route before routing.
* **SRAM clock lead.** On r11 one SRAM led its read registers by
  77.9 ps at FF, outside the window of 40 to 75 ps, although its tap
  had been chosen at 72.8 ps. The read registers' mean arrival moved
  after the choice, mostly when the tap buffers were legalized. Each
  tap try is now legalized before it is timed and the taps are chosen
  twice, aiming at 55 ps. The clock-tree check judges every SRAM's lead
  on the final layout and fails on r11. The leads are 43.2 to 60.6 ps
  on r13 and 42.2 to 59.4 ps on r14.
* **Clock tree.** The clock stage sizes the root's buffer chain down to
  the first split for the earliest arrival and resizes each leaf whose
  registers arrive more than 8 ps from the mean at SS or FF. ``clk``
  skew at SS fell from 22.6 ps (r11) to 18.0 ps (r13), and 17.8 ps on
  r14 (``runs/r13_clock_tree.rst``, which also traces r11's rise
  against r09).
* **Landscape layout again.** The clock stage is shared, so the
  landscape layout was built again as r13 from the same netlist and
  signed off at both grades. Its views were written again, and its
  abstract and pin table did not change.
* **Views of the portrait.** ``views/pnc_portrait.lef``,
  ``pnc_portrait_ss.lib``, ``pnc_portrait_ff.lib``,
  ``pnc_portrait.sdc`` and ``pnc_portrait_pins.txt``, held by
  ``[[rebuilt]]`` in ``signoff/pnc_portrait.toml``.
* **Checks by outline.** The floorplan and utilization checks take the
  outline. New planted faults run each outline's checks on the other
  outline's layout, and both fail there.
* **Metal-only ECO for both outlines.** ``make eco`` and ``make
  eco-signoff`` take ``OUTLINE=portrait``, work in
  ``build/portrait/eco/NAME/`` and judge the fix with
  ``signoff/pnc_portrait_eco.toml``, which freezes the portrait layout
  (``runs/r15_portrait_eco_drill.rst``).
* **Release faults.** The planted fault of the clock-tree check expects
  the verdict line that the check prints since it judges the SRAM
  leads. The first 1.4 release run caught the fault but failed on the
  old text.
* **Flow targets.** ``make signoff`` builds both outlines and judges
  all three configurations (``OUTLINES=portrait`` limits it to one
  outline), and ``make global-route`` stops the router after global
  routing. CI places both outlines and runs sign-off's early check on
  each.

Figures, 1.3 against 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

All at 1.125 GHz. Sign-off figures come from the whole runs on the
trees of ``f749281`` (r11) and ``0e7b032`` (r13, r14), the others from
the project's own checks and reports on the same layouts with
``SPEED_GRADE=1125``.

=====================================  ====================  ====================  ====================
figure                                 r11 (1.3, landscape)  r13 (1.4, landscape)  r14 (1.4, portrait)
=====================================  ====================  ====================  ====================
power, sign-off workload at TT         38.08 mW              38.09 mW              37.70 mW
setup slack at SS, 5% OCV, 27 ps       +60.6 ps              +45.2 ps              +50.9 ps
hold slack at FF / SS, 8 ps            +7.4 / +25.6 ps       +7.7 / +24.9 ps       +6.9 / +24.7 ps
demapper link, ``dm_ready`` in         59.9 ps               46.0 ps               49.6 ps
demapper link, ``dm_*`` out            108.8 ps              130.7 ps              120.0 ps
ramp accumulators, worst setup slack   195.0 ps              174.9 ps              198.9 ps
static drop, worst rail                0.85%                 0.81%                 1.02%
SLVT share                             8.6%                  7.3%                  7.2%
``clk`` skew / insertion at SS         22.6 / 289 ps         18.0 / 287 ps         17.8 / 284 ps
SRAM leads at FF                       43.9 to 77.9 ps       43.2 to 60.6 ps       42.2 to 59.4 ps
wire, routed                           353,826 um            352,812 um            341,420 um
cells, routed                          56,322                56,276                56,217
standard-cell area                     10,138 um2            10,131 um2            10,114 um2
hold buffers                           705                   714                   788
utilization, final                     55.0%                 55.0%                 55.0%
latency / drain of 3,072 samples       60 / 3,072 cycles     60 / 3,072 cycles     60 / 3,072 cycles
=====================================  ====================  ====================  ====================

At 1.25 GHz r13 keeps +14.3 ps of setup (r11 +29.7 ps), ``dm_ready``
15.1 ps (29.0 ps), and 39.52 mW of power (39.50 mW).

Known weaknesses of 1.4
~~~~~~~~~~~~~~~~~~~~~~~

Those of 1.3 and earlier below stand, with these changes and additions:

* The SRAM lead outside its window and the untraced skew rise of 1.3
  are fixed and traced. Leads of 42 to 44 ps remain on both layouts
  where the tree has no net between 50 and 67 ps.
* r13 keeps 13.9 ps less setup than r11 on ``dm_ready`` (46.0 against
  59.9 ps, and 15.1 against 29.0 ps at 1.25 GHz). About 1 ps is the
  clock stage's change, and the rest is the routing stage's repair,
  which on r11 kept a pass that sized the link's input cone up past
  its margin and on r13 stopped at the margin
  (``runs/r14_portrait.rst``, section ``dm_ready`` on r13).
* The least hold slack of r14 at FF, 6.9 ps beyond the 8 ps
  uncertainty, is on a subarray input (``sa_q[13]`` into its port
  register), timed with the locked input budget.
* The portrait's static drop, 1.02% on VDD, is higher than the
  landscape's 0.81%. Its worst point is a clock leaf buffer at the west
  edge of the central band, 3.2 um along the rail from its via stack.
  The M5 straps at the channel ends that the design review proposed
  were not added.
* Sign-off's DRC checks sampled windows: the default draw and five more
  on r14 covered 296 of the 638 and found nothing
  (``runs/r14_portrait.rst``), and four draws on r13 covered 270, as
  on r11 (``runs/r13_drc_windows.rst``).

Release 1.3
-----------

Release 1.3 stays buildable from commit ``436d443``.

Release 1.3 ships 1.2's function on the same outline, pins, layers,
SRAMs and spare cells, at two speed grades from one layout: the
specification's 1.125 GHz and a faster 1.25 GHz grade. It is built
from the layout of run r11, which sign-off passed at both grades in
whole runs (``make signoff-record`` on the tree of commit ``f749281``,
``runs/r11_speed_grade.rst``). The release run, ``make release`` on a
clean checkout of commit ``b33d2b1``, rebuilt the same layout and gave
``SIGNOFF PASS`` at both grades with sign-off's release bars
(``runs/release.rst``, section Release 1.3).

=========  =========================  ===========  ============  ===================================
grade      configuration              ``clk``      ``axi_clk``   budgets outside: subarray and core
                                                                 ports, demapper link, AXI4-Lite
=========  =========================  ===========  ============  ===================================
1.125 GHz  ``signoff/pnc.toml``       888.9 ps     1,777.8 ps    400, 578, 800 ps
1.25 GHz   ``signoff/pnc_1250.toml``  800 ps       1,600 ps      360, 520, 720 ps
=========  =========================  ===========  ============  ===================================

What changes from 1.2
~~~~~~~~~~~~~~~~~~~~~

* **Speed grades.** The functional constraints take the grade from
  ``SPEED_GRADE`` (1125 or 1250), and each sign-off configuration sets
  it in its own modes. The layout is built for the 1.25 GHz grade,
  whose every budget is the tighter one. ``make signoff`` runs the
  project's timing checks at both grades and both whole sign-offs.
* **Ramps.** Each ramp's slope register now sits behind the ramp's
  step gate with the phase register, holding through a multiplexer
  outside the loop, so that the loop launches and captures on one clock
  branch. On r09 the slope register's load gate made the loop launch
  42.5 ps after it captured. Four clock gates fewer (267).
* **Views by grade.** Timing models and constraints for each grade
  (``views/pnc_ss.lib``, ``pnc_ff.lib``, ``pnc.sdc`` and
  ``pnc_1250_ss.lib``, ``pnc_1250_ff.lib``, ``pnc_1250.sdc``), each
  corner written in a session of its own. The abstract and pin table
  are unchanged. The two grades' models differ only in their names,
  since a model's arcs do not depend on the period.
* **Read register assertion.** The ring controller asserts that each
  read register loads exactly in the cycle after an unflushed read of
  its own macro (design review, section SRAM clock gate, finding 2). A
  planted late capture fails every bench run with it, and eight of the
  eleven without it. Synthesis ignores it.
* **ECO stage.** The change proof decides every compare point on its
  own, new registers are counted against the spare flops before the
  proof, and a refusal names every cell type that the spares cannot
  give (``runs/r10_eco_drill.rst``).
* **Extraction.** The project's extraction, which the views and the own
  timing checks read, now gives each via the kit's resistance. Without
  it a clock arrival at FF read 11.6 ps early against sign-off on r11,
  and the views of 1.0 to 1.2 were written that way.
* **Reports.** ``make report-ir-map`` gives the static drop's worst
  points with their distance to the rail's via stack, and ``make
  report-power-parts`` splits the cells by threshold flavour.

Figures, 1.2 against 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

r09 is sign-off's whole run of release 1.2, r11 the runs on the tree of
``f749281``. The ramp, demapper and clock tree figures are the own
checks on the mended extraction, for both layouts, so r09's differ by
up to 7 ps from those published with 1.2.

=====================================  ====================  ====================  ====================
figure                                 r09 (1.2), 1.125 GHz  r11, 1.125 GHz        r11, 1.25 GHz
=====================================  ====================  ====================  ====================
power, sign-off workload at TT         37.97 mW              38.08 mW              39.50 mW
of which SRAMs' assumed 3 mW each      24.00 mW              24.00 mW              24.00 mW
setup slack at SS, 5% OCV, 27 ps       +33.2 ps              +60.6 ps              +29.7 ps
hold slack at SS / FF, 8 ps            +30.0 / +7.6 ps       +25.6 / +7.4 ps       +25.6 / +7.4 ps
demapper link, worst setup slack       50.6 ps               59.9 ps               29.0 ps
ramp accumulators, worst setup slack   67.4 ps               195.0 ps              106.1 ps
static drop, worst rail                1.06%                 0.85%                 0.94%
SLVT share                             4.1%                  8.6%                  8.6%
clock skew / insertion, ``clk`` at SS  12.5 / 271 ps         22.6 / 289 ps         22.6 / 289 ps
utilization, floorplan / final         53.7 / 54.7%          54.0 / 55.0%          54.0 / 55.0%
cells, synthesis / routed              48,982 / 54,245       51,064 / 56,322       51,064 / 56,322
standard-cell area                     9,954 um2             10,138 um2            10,138 um2
hold buffers                           802                   705                   705
clock gates                            271                   267                   267
latency / drain of 3,072 samples       60 / 3,072 cycles     60 / 3,072 cycles     60 / 3,072 cycles
=====================================  ====================  ====================  ====================

Known weaknesses of 1.3
~~~~~~~~~~~~~~~~~~~~~~~

Those of 1.2, 1.1 and 1.0 below stand, with these changes and additions:

* The late capture of a read register is now caught by an assertion in
  every bench run.
* The static drop's rise in 1.2 is traced to a clock driver at a rail
  end, 4 to 5 um from the first VSS via stack, which carries most of the
  worst drop on r09 and r11 (``runs/r11_speed_grade.rst``).
* One SRAM clock leads by 77.2 ps at FF after routing, 2.2 ps over the
  window of 40 to 75 ps, though its tap was chosen at 72.8 ps. The read
  register hold that the window's top stands for keeps 42.1 ps.
* The least hold slack, 7.4 ps at FF, is on the ``axi_clk`` to ``clk``
  crossing, so ``clk`` may reach its pin at most 7 ps after ``axi_clk``
  (1.2's integration notes gave 15 ps, from the extraction without via
  resistance).
* ``clk`` skew among the registers rose from 12.5 to 22.6 ps at SS,
  inside the 30 ps limit, and the latest insertion from 271 to 289 ps,
  11 ps under its limit. Neither was traced.
* Sign-off's DRC checks sampled windows: four draws on r11 covered 270
  of the 638 and found nothing (``runs/r11_drc_windows.rst``).

Release 1.2
-----------

Release 1.2 stays buildable from commit ``ce725db``.

Release 1.2 ships 1.1's function on the same outline, pins and spare
cells, with the power and cells that the function did not need taken
out at the same clock. It is built from the layout of run r09, which
sign-off passed in a whole run (``make signoff-record`` on the tree of
commit ``a07764f``, ``runs/r09_power_recovery.rst``). The release run,
``make release`` on a clean checkout of commit ``a41934e``, rebuilt the
same layout and gave ``SIGNOFF PASS`` with sign-off's release bars
(``runs/release.rst``, section Release 1.2).

What changes from 1.1
~~~~~~~~~~~~~~~~~~~~~

* **SRAM clock gates.** Each SRAM wrapper holds a clock gate, enabled
  by the macro's chip enable, because the SRAM view charges its clock
  pin on every edge. In shift the gate is open and the chip enable
  keeps the macro idle. The change was reviewed before its RTL (design
  review, section SRAM clock gate). The SRAMs' Liberty power on the
  workload fell from 25.31 to 1.96 mW.
* **Register clock gates.** The four correlators and the angle unit
  have a clock gate on each stage, in place of hold multiplexers,
  enabled by the stage's existing valid bit or load condition (271
  clock gates in all, 216 in 1.1). ``make report-register-gating``
  lists every register group with its gate and load duty; the flops
  clocked without a load each cycle fell from 2,469 to 426
  (``runs/register_gating.rst``).
* **SRAM clock lead at FF.** The lead of each SRAM's clock over its read
  registers is chosen at FF, within a window of 40 to 75 ps
  (Specification, section Clock trees). In 1.1 it was set at SS and
  fell to 1 to 27 ps at FF, which cost 2,403 hold buffer chains at SRAM
  inputs; in 1.2 there are none.
* **Scan chains by clock leaf.** The chains are stitched again after
  the clock tree, leaf by leaf, with the same ends, bands, balance and
  lockup latches (``runs/scan_reorder.rst``). Hold buffers at scan
  inputs fell from 1,329 to 209. The chain order changed.
* **ECO stage.** A tap of the patch logic is now taken only where the
  layout's net computes the released function, checked by simulating
  the placed netlist: on the r09 layout the first drill tapped a net
  whose driver kept its name and cell while repair had rebuilt its
  input, and sign-off's equivalence check failed.
* **Reports and goals.** ``make report-power-parts`` splits a sign-off
  run's power by part and by clock. The project's sign-off
  configuration adds goals of ``power_mw`` at most 42 mW and
  ``placed_cells`` at most 58,500.
* **Views.** The abstract and pin table are unchanged. The timing models
  and the SDC were written again from the r09 layout.

Figures, 1.1 against 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

r07 is sign-off's whole run on the tree of ``d8004a6`` (release 1.1),
r09 the one on the tree of ``a07764f``; the own-check and report
figures are from the same layouts.

=====================================  ====================  ====================
figure                                 r07 (1.1)             r09 (1.2)
=====================================  ====================  ====================
power, sign-off workload at TT         64.96 mW              37.97 mW
of which SRAMs' assumed 3 mW each      24.00 mW              24.00 mW
setup slack at SS, 5% OCV, 27 ps       +13.7 ps              +33.2 ps
hold slack at SS / FF, 8 ps            +25.7 / +7.8 ps       +30.0 / +7.6 ps
demapper link, worst setup slack       16.3 ps               52.1 ps
ramp accumulators, worst setup slack   164.2 ps              68.1 ps
static drop, worst rail                0.95%                 1.06%
SLVT share                             4.7%                  4.1%
clock skew / insertion, ``clk`` at SS  19.2 / 261 ps         12.0 / 264 ps
utilization, floorplan / final         54.2 / 55.6%          53.7 / 54.7%
cells, synthesis / routed              51,684 / 60,698       48,982 / 54,245
standard-cell area                     10,497 um2            9,954 um2
hold buffers                           4,327                 802
clock gates                            216                   271
die                                    282.312 x 218.160 um  282.312 x 218.160 um
latency / drain of 3,072 samples       60 / 3,072 cycles     60 / 3,072 cycles
=====================================  ====================  ====================

Known weaknesses of 1.2
~~~~~~~~~~~~~~~~~~~~~~~

Those of 1.1 and 1.0 below stand, with these changes and additions:

* The hold buffers at SRAM inputs are explained and gone, and the SRAM
  clocks lead by 46 to 72 ps at FF after routing, inside their window.
* With the SRAM clock gated, a read register that captured one cycle
  late would still take the right word unless another access of the
  same macro followed at once (design review, section SRAM clock gate).
  The testbench is held for this release, so the assertion that would
  catch it waits for the next functional change.
* The ramps' worst setup slack fell from 164.2 to 68.1 ps, since the
  ramp loop launches from a register whose gated clock arrives 42 ps
  after its capturing register's, and the static drop rose from 0.95%
  to 1.06%, which was not traced. Both meet their targets.
* Sign-off's DRC checks sampled windows: ten draws on r09 covered 336
  of the 638 and found nothing (``runs/r09_drc_windows.rst``).

Release 1.1
-----------

Release 1.1 stays buildable from commit ``e195b24``.

Release 1.1 ships 1.0's function, unchanged RTL, on a layout with spare
cells, so that a fix found after the base masks are made can be made in
metal only. It is built from the layout of run r07, which sign-off
passed in a whole run (``make signoff-record`` on the tree of commit
``d8004a6``, ``runs/r07_spares.rst``). The release run, ``make
release`` on a clean checkout of commit ``2505f41``, rebuilt the same
layout and gave ``SIGNOFF PASS`` with sign-off's release bars
(``runs/release.rst``, section Release 1.1).

What changes from 1.0
~~~~~~~~~~~~~~~~~~~~~

* **Spare cells.** 40 clusters of 13 spares (two NAND2, two NOR2, two
  INV, AOI21, OAI21, AO22 as the 2:1 multiplexer, XOR2, BUF and two
  scan flops), each with a tie-low cell: 520 spares, 1.0% of the 51,684
  cells of synthesis (Specification, section Spare cells). Every
  register has a cluster within 40 um (34.7 um on r07,
  ``make check-spares``). The spare flops sit on the ungated ``clk``
  tree, five of them on ``axi_clk`` among the register block's flops,
  and on the scan chains.
* **Metal-only ECO stage.** ``make eco ECO_PATCH=FILE`` maps a changed
  RTL onto free spares of the released layout and reroutes only the
  touched nets; ``make eco-signoff`` judges the result with a sign-off
  configuration of its own that holds the base layers, pins and
  outline (integration notes, section Metal-only fixes). A drill ran
  through both (``runs/r08_eco_drill.rst``); it is not part of the
  release.
* **Flow.** Each SRAM's clock buffer stands beside the driver of the
  tree net that it taps; the scan-enable nets are repaired once more
  after the clock tree; the tree builder spaces its cells 150 um apart
  with a 45 ps slew limit at the registers; design repair at placement
  keeps a tenth of each slew limit in hand.
* **Scan.** 12 chains of 1,285 to 1,286 flops (1,278 to 1,279 in 1.0),
  the 80 spare flops included; chains 6 to 11 now invert, 0 to 5 do
  not (integration notes, section Scan).
* **Views.** The abstract is unchanged. The timing models and the SDC
  were written again from the r07 layout and differ by the new clock
  arrivals.
* **Own checks.** A new check of the spares' placement (``make
  check-spares``), with a planted fault that removes the register
  block's clusters. The planted SLVT fault swaps the buffers as well as
  the scan flops, since the flops alone stay under the limit on r07.

Figures, 1.0 against 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

r06 is sign-off's whole run on commit ``c7d8279`` (release 1.0), r07
the one on the tree of ``d8004a6``; the own-check figures are from the
same layouts.

=====================================  ====================  ====================
figure                                 r06 (1.0)             r07 (1.1)
=====================================  ====================  ====================
setup slack at SS, 5% OCV, 27 ps       +32.1 ps              +13.7 ps
hold slack at SS / FF, 8 ps            +22.0 / +4.7 ps       +25.7 / +7.8 ps
demapper link, worst setup slack       48.4 ps               16.3 ps
ramp accumulators, worst setup slack   122.0 ps              164.2 ps
static drop, worst rail                0.87%                 0.95%
power, sign-off workload at TT         64.5 mW               65.0 mW
SLVT share                             6.4%                  4.7%
clock skew / insertion, ``clk`` at SS  24.2 / 270 ps         19.2 / 261 ps
utilization, floorplan / final         54.2 / 55.2%          54.2 / 55.6%
cells, synthesis / routed              51,684 / 58,184       51,684 / 60,698
standard-cell area                     10,242 um2            10,497 um2
hold buffers                           2,388                 4,327
spare cells                            none                  520 in 40 clusters
die                                    282.312 x 218.160 um  282.312 x 218.160 um
latency / drain of 3,072 samples       60 / 3,072 cycles     60 / 3,072 cycles
=====================================  ====================  ====================

Known weaknesses of 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Those of 1.0 below stand, with these changes and additions:

* The least hold margin at FF is now a scan input in the functional
  mode, 7.8 ps beyond the uncertainty; no SRAM input is among the 20
  worst hold paths at FF (``make report-hold`` on r07).
* The SRAM clocks lead their read registers by 50 to 89 ps after
  routing, where the plan asks for about 50 ps. Every SRAM path meets
  timing.
* Sign-off's DRC checks sampled windows: ten draws on r07 covered 337
  of the 638 and found nothing (``runs/r07_drc_windows.rst``).
* The hold buffers nearly doubled from 1.0: 1,736 of the 1,939 added
  ones feed SRAM inputs (``make report-hold-buffers``,
  ``runs/r07_spares.rst``). Why hold repair needed them there was not
  traced further; they cost area and power, not timing.
* The ECO stage maps only onto the spare types of a cluster, reaches
  60 um, and writes no new timing models; a fix whose ports' timing
  moves needs them made again.

Release 1.0
-----------

Release 1.0 stays buildable from commit ``1e862a5``.

Release 1.0 is the first hand-off of ``pnc``, the PTRS phase-noise
corrector and subarray combiner, as a flat ASAP7 hard block at
1.125 GHz with four rotation lanes and eight ``fakeram7_256x256``
SRAMs. It is built from the layout of run r06, which sign-off passed
in a whole run. The release run, ``make release`` from a clean
checkout of commit ``90cd2c2``, rebuilt the same layout and gave
``SIGNOFF PASS`` with sign-off's release bars (``runs/release.rst``).

Contents
~~~~~~~~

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
~~~~~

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
~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~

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
