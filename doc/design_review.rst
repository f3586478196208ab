Design review
=============

The plan was reviewed twice before the RTL, by readers who had only
the requirements and the plan, and the SRAM clock gate of release 1.2
was reviewed before its RTL, by a reader who had only the
specification and the change. They worked concrete cases through it
and reported faults that they could show. The table keeps each case,
what we changed and what covers it. Test names are the testbench runs
(``+test=NAME``) and the run records under ``runs/``.

The overflow halt of release 1.5 was reviewed before its first metal
fix, by a reader who had only the patched specification, the patched
interface and the patch of RTL and documents.

Release 1.3 had no review of its own. Its one RTL change puts each
ramp's slope register behind the step gate that already clocks the
phase register, with the same load condition, and it changes no
pipeline's depth and no ready or stall path. No register stage or skid
stage was added for the faster grade (``runs/r11_speed_grade.rst``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - With two lanes, a full-rate 3,072-sample symbol drains until
       about cycle 12,300, so a 12-sample symbol that starts one symbol
       time later leaves about 2,270 cycles after its last sample.
       Three lanes miss by about 200 cycles.
     - high
     - Four lanes. The RTL refuses any other value at elaboration and
       says why.
     - ``+test=envelope`` (latency figure within 96); the elaboration
       failure for ``LANES`` = 2 is shown in the run record of the
       first synthesis.
   * - 2
     - A 3,072-sample symbol at one sample every three cycles drains
       past the next symbol's end, and no design that keeps symbol
       order meets the bound for the short symbol after it. Three short
       symbols back to back use up two table banks.
     - medium
     - The Specification states the arrival envelope (section Arrival
       envelope). Outside it the output is late but correct, or a
       symbol is dropped and flagged.
     - ``+test=envelope``: both edges of the envelope and one case
       outside it.
   * - 3
     - A full symbol still drains when the next ``sa_start`` comes. With
       one latched configuration its last samples would take the next
       symbol's weights, size and positions.
     - high
     - Everything that the drain reads is kept in the symbol's table
       bank, and the bank bit travels with each sample.
     - ``+test=configs``: consecutive symbols with different sizes,
       patterns and weights, checked bit-exact.
   * - 4
     - A multi-register update can straddle a symbol start, so a
       symbol takes half of the old weights and half of the new.
     - medium
     - Shadow set and commit. The core copies the whole set at the
       first ``sa_start`` after the commit.
     - ``+test=commit``: ``sa_start`` swept from 4 cycles before to 4
       after the commit's arrival, at both ``axi_clk`` phases.
   * - 5
     - A synchronous reset never reaches a register behind a clock
       gate that stays closed, for example the output register with
       ``dm_ready`` low, so a random sample leaves after reset.
     - high
     - Clock gates in front of registers with a reset value are forced
       on during reset. The demapper port registers use a hold
       multiplexer, not a gate.
     - ``+test=resets`` with ``dm_ready`` low through reset; the
       sign-off gate simulations start from random and all-ones states.
   * - 6
     - ``rst_n`` alone across a symbol start leaves the core with a
       wrong slot and symbol number, and every later reference is
       wrong without a flag.
     - high
     - A core-side valid bit, cleared by ``rst_n`` and set by a write
       of the number. Symbols are dropped and flagged until then.
     - ``+test=resets``: ``rst_n`` alone over 0, 1 and 3 symbol starts.
   * - 7
     - With ``M`` = 12, eight groups of four put group 1 at sample -1,
       and four groups of four overlap.
     - medium
     - A pattern is legal only inside the allocation without overlap.
       The Specification tabulates each pattern's minimum ``M``.
     - ``+test=patterns``: every pattern at ``M`` = 12, at its minimum
       and one step below.
   * - 8
     - With two lanes the four ramps would each step twice a sample.
     - medium
     - A ramp steps only when its own subarray's sample issues. With
       four lanes this is the only mode.
     - Every bit-exact run.
   * - 9
     - Two vectoring iterations a stage take about 900 ps at SS, over
       the 888.9 ps period.
     - medium
     - One iteration a stage. The latency table grows by 8 cycles and
       stays under 64.
     - Placed timing at SS on the angle unit; the latency figure.
   * - 10
     - The SRAM inputs need 50 ps of hold on about 2,100 pins. Buffer
       chains on each would add thousands of cells.
     - medium
     - The SRAM clock pins are tapped about 50 ps ahead of their
       registers' leaves.
     - Hold at FF after the clock tree, and the count of hold buffers
       in that run's record.
   * - -
     - Proposed: demapper output registers on an early clock branch,
       so that insertion delay does not eat the 311 ps.
     - none
     - Not changed. Port budgets count from the mean clock arrival at
       the registers, so insertion cancels, and an early branch would
       break the skew window at port registers.
     - Sign-off ``clocks`` and ``slack`` checks.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A commit copies the shadow symbol number too, so a weight change
       sets the running number back and every later reference is
       wrong.
     - high
     - The running number is kept out of the committed set. It is
       loaded only by its own write and can be read back.
     - ``+test=commit``: a weight change mid-stream, output bit-exact
       and the number read back.
   * - 2
     - The next ``sa_start`` restarts the divider while the previous
       symbol's last slope is still being computed, so that slope takes
       a foreign reciprocal.
     - high
     - The reciprocals are kept in the symbol's bank, and the bank bit
       travels with each group through the correlators and the angle
       unit.
     - ``+test=configs``: a symbol with a new size and pattern starts
       right after the previous symbol's last sample, while its last
       slope is still being computed. The planted fault that shares the
       reciprocals between banks fails this run. The envelope run's case
       waits for the set to load and does not reach the hazard.
   * - 3
     - A status event in the first cycle of the two-cycle clear is
       cleared in the second, and software never sees it.
     - medium
     - The core acts on the clear in its first cycle only, and an
       event in that cycle wins.
     - ``+test=errors``: an event placed in each cycle of the clear,
       with the cleared-to-kept step pinned where the Specification,
       section Status clear, puts it. The planted fault that acts on
       both clear cycles fails this run.
   * - 4
     - Shadow writes after a commit and before its ``sa_start`` leak
       into the committed set.
     - medium
     - While PENDING is set, writes to the shadow set and to COMMIT get
       ``SLVERR`` and change nothing.
     - ``+test=commit``: shadow writes while pending, responses and
       read-back checked.

SRAM clock gate
---------------

The change put a clock gate in front of each SRAM and set the SRAM
clock's lead at FF. The reader worked the gate's enable against the
early clock, shift, each reset alone and both together, the first
access after each reset, and hold at the SRAM inputs and read
registers. Two faults were shown. The cases that worked are listed
after the table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A lead of 50 ps at FF is about 1.5 times as large at SS, where
       the read registers' hold bounds it. The macro's data leaves
       196 ps after its clock at the earliest, so the read register
       hold at SS falls to the 7 ps repair margin at a lead of about
       83 ps at FF. A rule measured at FF alone does not watch that
       bound.
     - low
     - The lead has a window at FF, 40 to 75 ps, derived in the
       Specification (section Clock trees). The flow aims at 50 ps and
       takes a lead up to 75 ps before one under 45 ps. The clock stage
       and the final report give every SRAM's lead at both corners.
     - The SRAM lead lines of the clock stage and final reports, and
       sign-off hold at SS and FF (read registers and SRAM inputs), in
       run r09.
   * - 2
     - With the clock gated, the macro keeps its last read data instead
       of going unknown after a cycle without an access. A read register
       that loads one cycle late then still takes the right word, and
       the fault shows only when another access of the same macro
       follows the read at once. A mutant that delays the capture can
       survive.
     - low
     - The ring controller asserts ``capture_follows_read``: each read
       register loads in the cycle after a read of its own macro, unless
       a drop flushed that read, and in no other cycle. Synthesis ignores
       the assertion and gives the same netlist, byte for byte.
     - Sign-off fault ``review_late_capture``, in which the odd read
       registers load one cycle late behind an extra stage. The
       assertion fails every bench run. Without it, ``+test=workload``,
       ``commit`` and ``crossing`` pass, and the other eight fail on
       data. In each of those eight an odd macro is written in the
       cycle after a read at least once, and in the three that pass
       never.
       Sign-off's mutants are simulated without assertions, so that
       check gains nothing from it.

The cases that showed no fault, with the reader's figures: the gate's
enable setup at SS (306 ps of slack) and hold at FF (64 ps), since the
enable changes only while the gate's latch is closed; no access added
or lost and no stage added, so the latency stays at 60 cycles; SRAM
input hold at FF (48.6 ps at a 50 ps lead, 20.1 ps with the launching
register 30 ps early); write and read setup at SS (548 and 668 ps);
read register hold at FF (115 ps); shift with the gate open (2.15 mW at
100 MHz, the macro idle); leaving shift; power-up, which behaves as with
the free-running clock; ``rst_n`` alone, after which no macro edge
arrives from the fourth edge of the reset, inside the 4-cycle minimum;
``axi_rst_n`` alone, which touches no SRAM; both together; and the first
access after each reset. The reader put the saving at 23.3 mW on the
eight macros at the workload's 3.75% access duty.

Portrait floorplan
------------------

The plan of the portrait outline (Specification, Portrait floorplan)
was reviewed before its first layout by a reader who had only the
specification and the plan. The reader worked the six cases that the
plan must carry: the longest SRAM-to-lane path, the demapper link and
the stall through the credit count, the clock from the east pins, the
worst point of the grid, scan and the spare distance. Three findings
were to be fixed before the layout, and we fixed them first.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The plan said each channel rail is fed from both ends. With the
       landscape's M5 strap offset, the two columns' channels lie 3.7 um
       apart in the 5.4 um pitch, and a rail end in the east channel is
       5.35 um from a strap of its net, against 4.7 um at r11's worst
       point.
     - must fix
     - The portrait's M5 offset is 2.124 um, which leaves at most
       4.57 um in both channels, the best that one offset gives. Straps
       at each channel's row ends were not added.
     - Sign-off ``ir`` on r14; the worst point is in the run record.
   * - 2
     - The core clock pins at 0.39 to 0.41 of the east edge faced the
       SRAMs' M4-blocked backs outside the 2.4 um gap between the
       tiers, and the plan gave that gap as 3.2 um.
     - must fix
     - The group is narrowed to 0.3975 to 0.4025, inside the gap, and
       the text corrected. The root buffers were left to the tree
       builder, since the first rows are in the east channel.
     - ``make check-floorplan OUTLINE=portrait`` (pin shares); the
       router's pin access on r14.
   * - 3
     - With horizontal bands and all scan ports on the east, the
       northern heads are 460 to 480 um from ``scan_in``, about 5.5 mm
       of port wiring in all, much of it over SRAMs.
     - must fix
     - Vertical bands in the portrait, heads at the south next to
       ``scan_in`` and tails at the north next to ``scan_out``: head
       wires 44 to 186 um and 41,160 um of chain wire at the clock
       stage, against 67 to 335 um and 43,214 um in horizontal bands.
     - ``make check-scan OUTLINE=portrait`` (12 chains flushed).
   * - 4
     - Ring 0's or ring 2's read registers to their lanes: about 185
       to 245 um, 92 to 168 ps of slack on r11's gradient; nothing
       keeps lane 0 west of the combiner.
     - judge at placement
     - The SRAMs are flipped north to south (R180 and MX), so the read
       data pins face the lanes. Lanes were judged in the placement
       picture and the unit-edge report.
     - ``make report-unit-paths`` on r14 (run record).
   * - 5
     - Clock insertion from the east: 260 to 289 ps estimated, and the
       register clock's tree, reaching the north-west register block,
       sets the crossing balance.
     - judge at the clock stage
     - On the first placement the register clock reached the block at
       285 ps and held the core clock's crossing registers back, for
       313 ps of insertion. ``axi_clk`` and ``axi_rst_n`` now enter at
       0.715 to 0.725 of the east edge, above the column. The root's
       chain is sized by the flow, and leaves outside 8 ps of the mean
       are resized.
     - ``make check-clock-trees OUTLINE=portrait`` on r14.
   * - 6
     - Spare clusters: the south strip needs about 4 of 40, which the
       k-means may not give it.
     - judge at placement
     - None before the layout.
     - ``make check-spares OUTLINE=portrait`` on r14.
   * - 7
     - Congestion at the west channel's north mouth beside the register
       block and the AXI pins.
     - judge at global route
     - None needed: global route of the first portrait placement had
       no overflow, and 465,181 um of wire against r11's 476,562 um.
     - ``make global-route OUTLINE=portrait``.
   * - 8
     - The east column's origin is 2,469.26 sites from the core's edge,
       and rounding outwards would push an SRAM past the core.
     - note
     - The east column is snapped inwards.
     - ``make check-floorplan OUTLINE=portrait``.
   * - 9
     - The portrait departs from the landscape outline of the
       specification.
     - note
     - It has its own sign-off configuration, limits and build folder,
       and the floorplan and utilization checks take the outline.
     - Sign-off faults in which each outline's checks fail on the other
       outline's layout.

The cases that held, with the reader's figures: the demapper pins over
the output stage keep r11's geometry; the stall reaches the ring
control in one registered hop of up to about 250 um, with 350 ps or
more to spare; the ramps at the band's north end lie between the phase
table and the lanes; correlators and input registers are no farther
apart than in r11; the register block to the input stage's crossing
registers keeps about 250 ps; the regions hold their units at 40 to
46% in the central band; and the pin pitches are 0.7 to 1.7 um.

Overflow halt
-------------

The change of release 1.5 adds ``HALT_ON_OVERFLOW`` (CTRL bit 1) and
gates admission with it, and goes onto both released layouts in metal
only (Specification, section Overflow halt). The reader worked the
overflow against a start, the status clear and a CTRL write in each
cycle around a start, each reset alone and both, the bit with
``ENABLE`` low, commit, numbering and the flags, and the firmware's
need. No fault put wrong logic into the design. Every finding was a
fault of the documents, and all were fixed there before the bench was
finished. The bench then found one more, listed last.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - ``dm_ready`` low, symbol A of 3,072 samples held in the ring and
       symbol B overflowing behind it. A still leaves after the
       overflow, so the demapper receives samples between the overflow
       and its handling, which the purpose as first written forbade.
     - medium
     - None in the design: the one older symbol holds the oldest unread
       word at every overflow and runs on, as the bit acts at
       admission only. The documents now say that the demapper
       receives the rest of exactly that symbol and nothing that
       started after the overflowing one.
     - ``+test=halt``: the held symbol drains bit-exact and nothing
       else leaves until the clear.
   * - 2
     - The bring-up of the Integration notes ends with CTRL = 0x1, and
       every CTRL write rewrites bit 1. A separate later write of 0x3
       leaves a window in which symbols are admitted after an overflow.
     - medium
     - The software sequence now ends the bring-up with one write of
       0x3 and says that every later CTRL write must keep bit 1 set.
       The Integration notes give 0x3.
     - ``+test=halt``: after ``axi_rst_n``, a single write of 0x3 halts
       every start from the stated offset, and with 0x1 then 0x3 the
       starts between are admitted.
   * - 3
     - The Interface's ``axi_rst_n`` row said that starts are admitted
       once ENABLE is set again, while one write of 0x3 after the reset
       halts them.
     - low
     - Both documents now give the outcome by the write: admitted if
       it sets ENABLE alone, halted if it sets both bits.
     - ``+test=halt``, ``axi_rst_n`` cases.
   * - 4
     - The oldest unread word was not defined at the ports, so a bench
       could not find the overflowing sample. It lies at sample 1,032,
       1,040, 1,048 or 1,056 of B in the case of finding 1, depending
       on when a word is freed. The clear against an overflow was
       given in core cycles.
     - medium
     - The Specification now says that a word stays unread until its
       eighth sample has issued, gives the case of finding 1 as an
       example (sample 1,040 overflows), and gives the pipeline and
       the clear against an overflow in port cycles.
     - ``+test=halt``: the search finds sample 1,040, and the sweeps
       of a start against the overflowing sample and of an overflow
       against a clear.
   * - 5
     - An overflow by the last sample of a symbol was said to be
       impossible, but a symbol that an early start ends can end on
       the first sample of a word. The reader's example (M = 96,
       sample 8 overflowing) can't occur, since behind one held
       symbol the ring has room for 130 words.
     - low
     - The sentence is limited to a symbol with all ``M`` samples, and
       the early-ended case is described.
     - ``+test=halt``: B of the worked example cut after sample 1,040
       and a start in the next valid cycle, halted with ``OVERFLOW``,
       ``LENGTH`` and ``DROPPED``, nothing output.
   * - 6
     - The table and the Interface summary gave the halt condition
       without the two core cycles before OVERFLOW can be read, and
       named only the clear as its end. A halted start was said to
       free its bank and ring words, which it never holds.
     - low
     - The table points to the section, and the section names every
       end of the halt and says that a halted start never opens.
     - ``+test=halt``: starts one, two and three valid cycles after the
       overflowing sample.
   * - 7
     - CTRL bit 1 ignored writes in release 1.4. Software that writes
       CTRL = 0xFFFFFFFF now sets the halt.
     - low
     - The Interface says so. The errors run's CTRL read-back, which
       wrote ones to bit 1, now leaves it clear.
     - ``+test=halt``, CTRL = 0xFFFFFFFF with an overflow;
       ``+test=errors``.
   * - 8
     - ``rst_n`` clears an OVERFLOW that software has not read.
     - low
     - The Interface tells software to handle every ``rst_n`` as an
       overflow.
     - ``+test=halt``, ``rst_n`` case.
   * - 9
     - The bench's first run: a CTRL write acted on a start taken two
       cycles before its handshake, and the Specification said three.
       The three was derived by hand and was one cycle off.
     - low
     - The Specification gives the offset that the design has
       (section Overflow halt).
     - ``+test=halt``, the four CTRL sweeps.

The cases that held, with the reader's reasoning: with the bit clear
``admission_enable`` is ``enable`` and the read-back bit reads zero, so
the design is release 1.4 (also proved by ``make eco-held``); a start
one, two or three valid cycles after the overflowing sample is caught
by the drop, the status event and the flag in turn; the offsets of the
clear and of the Status clear section agree; the clear meeting an
overflow leaves no gap in the halt; commit, numbering, ``REFUSED`` and
``LENGTH`` are untouched, since only the admission term changed; both
resets clear the two CTRL bits in one edge. The reader could not judge
the timing of the new paths, which the fix's runs give.
