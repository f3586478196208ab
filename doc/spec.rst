PTRS phase-noise corrector and subarray combiner
================================================

The ``pnc`` block removes the phase noise of four RF subarrays in the
DFT-s-OFDM uplink and combines them into one stream for the demapper.
Each subarray runs from its own LO, so each one gets its own phase ramp.
The ramp is fitted to the PTRS groups of the symbol, every sample is
rotated by it, and the four rotated streams are summed with real
weights. The SoC has two copies, one per 400 MHz carrier.

The block is hardened flat in ASAP7 at 1.125 GHz, and the same layout
is also signed off as a faster speed grade at 1.25 GHz. It holds eight
``fakeram7_256x256`` SRAMs. The first synthesis gave 52,917 cells,
within 2% of the planned 52,000, and the routed block of release 1.3
holds 56,322 (run r11).

Phase noise can only be removed once the last PTRS group of a symbol
has arrived. Every symbol is therefore written into a ring buffer and
read back after its estimates are complete. The ring, the estimate
chain and the read pipeline are the three parts of the design.

The ports and registers are specified in the Interface document. This
document specifies the function bit for bit, the outcomes of every
error, the resets, the timing budgets and the floorplan.

Data flow
---------

.. code-block:: text

   sa_* -> input stage -+-> ring buffers (8 SRAMs) --------------+
                        |                                        |
                        +-> correlators -> angle and slope ->    |
                            phase table (two banks) -> ramps -> rotation lanes
                                                                 |
                              combiner -> output FIFO -> dm_*  <-+

We use these symbols throughout.

=============  ===========================================================
symbol         meaning
=============  ===========================================================
``M``          allocation size in samples, a multiple of 12, 12 to 3,072
``G``          PTRS groups per symbol (2, 4 or 8)
``N``          samples per PTRS group (2 or 4)
``s``          subarray, 0 to 3
``n``          sample index within the symbol, 0 to ``M`` - 1
``g``          group index, 0 to ``G`` - 1, in order of position
``p_g``        position of the first sample of group ``g``
``m'``         PTRS sample index, ``N * g + k'``, with ``k'`` in 0 to ``N`` - 1
=============  ===========================================================

All arithmetic below is two's complement. ``>>>`` is an arithmetic
shift right (floor division by a power of two). A binary angle of ``b``
bits counts a full turn as ``2^b`` and wraps modulo ``2^b``.

Function
--------

This section is the reference model's definition. The model in
``model/pnc_model_pkg.sv`` implements it, and the testbench compares
every output sample with it.

PTRS positions
~~~~~~~~~~~~~~

The positions follow the PTRS symbol mapping for transform precoding in
TS 38.211, clause 6.4.1.2.2.2. Only the five combinations of that
clause are accepted.

======  ======  ============================================================
``G``   ``N``   ``p_g`` for ``g`` = 0 to ``G`` - 1
======  ======  ============================================================
2       2       ``(2g+1) * floor(M/4) - 1``
2       4       ``0`` and ``M - 4``
4       2       ``(2g+1) * floor(M/8) - 1``
4       4       ``0``; ``g * floor(M/4) + floor(M/8) - 2`` for ``g`` = 1, 2;
                ``4 * floor(M/4) - 4`` for ``g`` = 3
8       4       ``0``; ``g * floor(M/8) + floor(M/16) - 2`` for ``g`` = 1 to 6;
                ``8 * floor(M/8) - 4`` for ``g`` = 7
======  ======  ============================================================

Group ``g`` covers samples ``p_g`` to ``p_g + N - 1``. A pattern is
legal for ``M`` only if every group lies inside the allocation and no
two groups overlap. Because ``M`` is a multiple of 12, that gives a
minimum ``M`` for each pattern.

======  ======  =============  ==========================================
``G``   ``N``   minimum ``M``  first failure below it
======  ======  =============  ==========================================
2       2       12             none
2       4       12             none
4       2       12             none
4       4       24             ``M`` = 12: group 1 overlaps group 0
8       4       36             ``M`` = 24: group 1 overlaps group 0
======  ======  =============  ==========================================

The distance from group ``g`` to group ``g+1`` is
``D_g = p_{g+1} - p_g``. It is at least 2 for every legal set.

Reference sequence
~~~~~~~~~~~~~~~~~~

The reference is the pi/2-BPSK PTRS of TS 38.211, clause 6.4.1.2.1.2,
for transform precoding:

``r(m') = w(k') * j^(m' mod 2) * (1 - 2c(m')) * (1 + j) / sqrt(2)``

``c`` is the length-31 Gold sequence of TS 38.211, clause 5.2.1, with
``Nc`` = 1600, initialized with

``c_init = (2^17 * (14 * n_slot + l + 1) * (2 * N_ID + 1) + 2 * N_ID) mod 2^31``

where ``n_slot`` is the slot within the frame (0 to 79 at 120 kHz
subcarrier spacing), ``l`` the symbol within the slot (0 to 13) and
``N_ID`` the scrambling identity (10 bits). The cover ``w(k')`` comes
from the cover index ``q``, which software sets to ``n_RNTI mod 4``
(``n_RNTI mod 2`` for ``N`` = 2 uses bit 0 of ``q``).

=====  ==================  ==================
``q``  ``N`` = 2           ``N`` = 4
=====  ==================  ==================
0      +1 +1               +1 +1 +1 +1
1      +1 -1               +1 -1 +1 -1
2      +1 +1               +1 +1 -1 -1
3      +1 -1               +1 -1 -1 +1
=====  ==================  ==================

Correlation
~~~~~~~~~~~

For each subarray and group, the correlator sums the samples times the
conjugate reference without the constant ``(1 - j) / sqrt(2)``, which is
removed as an angle offset below. With ``x = (I, Q)`` the sample at
``n = p_g + k'`` and ``m' = N * g + k'``:

1. If ``m'`` is odd, ``x`` is multiplied by ``-j``: ``(I, Q)`` becomes
   ``(Q, -I)``.
2. If ``w(k') * (1 - 2c(m'))`` is -1, both parts are negated.
3. The results are summed over the ``N`` samples of the group into
   ``S_g = (X, Y)``, 19-bit signed each (no overflow is possible).

Angle
~~~~~

``S_g`` is turned into a 16-bit binary angle ``phi_g`` by a vectoring
CORDIC with a 20-bit datapath and a 20-bit angle ``z``.

1. ``X`` and ``Y`` are sign-extended to 20 bits. ``z = -2^17`` (minus
   45 degrees, which removes the ``(1 + j)`` of the reference).
2. Quadrant step. If ``X < 0`` and ``Y >= 0``: ``(X, Y) = (Y, -X)``,
   ``z = z + 2^18``. If ``X < 0`` and ``Y < 0``: ``(X, Y) = (-Y, X)``,
   ``z = z - 2^18``.
3. Iterations ``i`` = 0 to 15, each using the values before it.
   If ``Y >= 0``: ``X = X + (Y >>> i)``, ``Y = Y - (X >>> i)``,
   ``z = z + A_i``. Otherwise ``X = X - (Y >>> i)``,
   ``Y = Y + (X >>> i)``, ``z = z - A_i``.
4. ``phi_g = ((z + 8) >>> 4) mod 2^16``.

``A_i = round(atan(2^-i) * 2^20 / (2 * pi))``, rounded half up:

.. code-block:: text

   A_0..A_7   131072 77376 40884 20753 10417 5213 2607 1304
   A_8..A_15     652   326   163    81    41   20   10    5

The magnitude stays below 2^19 at every step, so 20 bits never
overflow.

Slope and start phase
~~~~~~~~~~~~~~~~~~~~~

For ``g`` = 0 to ``G`` - 2:

* ``d_g = (phi_{g+1} - phi_g) mod 2^16``, read as 16-bit signed. This is
  the unwrap: the phase step between neighbouring groups is taken as the
  shortest one.
* ``R_g = floor((2^21 + D_g) / (2 * D_g))``, the reciprocal of the
  distance, rounded half up, 20 bits unsigned.
* ``slope_g = (d_g * R_g + 2^11) >>> 12``, a 24-bit signed slope in
  24-bit binary-angle units per sample.

The last group takes the last slope: ``slope_{G-1} = slope_{G-2}``.
The 24-bit phase of group ``g`` is ``U_g = phi_g * 2^8``.

The ramp of each subarray starts at

``theta_0 = (U_0 - ((slope_0 * (2 * p_0 + N - 1)) >>> 1)) mod 2^24``

which extrapolates the first segment back from the centre of group 0,
``p_0 + (N - 1) / 2``, to sample 0. The product is taken at full
precision before the shift.

Ramp
~~~~

Each subarray's ramp is a 24-bit binary-angle accumulator. The segment
of group ``g`` starts at ``r_g = p_g + N / 2``, half a sample after the
group's centre. Its reload value is
``L_g = (U_g + (slope_g >>> 1)) mod 2^24``.

* ``theta(0) = theta_0``, and the slope in use is ``slope_0``.
* For ``n`` >= 1: if ``n = r_g`` for some ``g``, then
  ``theta(n) = L_g`` and the slope in use becomes ``slope_g``.
  Otherwise ``theta(n) = (theta(n-1) + slope in use) mod 2^24``.

``r_0`` is at least 1 for every legal set, so sample 0 always takes
``theta_0``. In hardware the accumulator adds, reloads or holds in one
cycle, and it moves only when its own subarray's sample issues.

Rotation
~~~~~~~~

Sample ``x = (I, Q)`` of subarray ``s`` is rotated by
``alpha = -theta(n) mod 2^24`` with a 12-iteration CORDIC on a 20-bit
datapath.

1. ``X = I * 4``, ``Y = Q * 4`` (two fraction bits), sign-extended to
   20 bits.
2. Quadrant step. ``t = (alpha + 2^21) mod 2^24`` and ``a = t >> 22``
   (the quadrant, 0 to 3). The residual angle is
   ``z = (t mod 2^22) - 2^21``, between -45 and +45 degrees. ``(X, Y)`` is
   rotated by ``a`` quarter turns: ``a`` = 1 gives ``(-Y, X)``, 2 gives
   ``(-X, -Y)``, 3 gives ``(Y, -X)``.
3. Iterations ``i`` = 0 to 11, each using the values before it.
   If ``z >= 0``: ``X = X - (Y >>> i)``, ``Y = Y + (X >>> i)``,
   ``z = z - B_i``. Otherwise ``X = X + (Y >>> i)``,
   ``Y = Y - (X >>> i)``, ``z = z + B_i``.

``B_i = round(atan(2^-i) * 2^24 / (2 * pi))``, rounded half up:

.. code-block:: text

   B_0..B_5    2097152 1238021 654136 332050 166669 83416
   B_6..B_11     41718   20860  10430   5215   2608  1304

The CORDIC gain (about 1.6468) is not corrected here. The weights carry
it.

Combining and rounding
~~~~~~~~~~~~~~~~~~~~~~

Each subarray has a 12-bit unsigned weight ``W_s``, read as
``W_s / 4096``. For each of the I and Q parts, with ``X_s`` the lane
output:

``sum = X_0 * W_0 + X_1 * W_1 + X_2 * W_2 + X_3 * W_3`` (34-bit signed)

``out = saturate16((sum + 2^13) >>> 14)``

The shift removes the two fraction bits of the lanes and the twelve of
the weights, and the added ``2^13`` rounds half up. Saturation clips to
-32,768 and 32,767 and sets the sticky output-saturation status. A
weight of 622 on each subarray cancels the CORDIC gain and averages the
four subarrays.

Symbols
-------

Numbering
~~~~~~~~~

The core keeps the slot and symbol number of the next symbol and a
valid bit. A write of the number (``SYMNUM`` in the Interface document)
loads it and sets the valid bit. ``rst_n`` clears the valid bit. The
running number is not part of the committed set, so a commit never
changes it.

At every ``sa_start`` while the number is valid, the symbol takes the
current number, and the number then advances to the next symbol whose
bit is set in the 14-bit symbol map of the active set. After the last
set bit of a slot, the slot becomes ``(slot + 1) mod 80`` and the
symbol becomes the lowest set bit. The number advances whether the
symbol is admitted or dropped, because the symbols pass on the air in
any case. With an all-zero map, which is illegal, the number stays as
it is. A written slot above 79 is used as written for that symbol's
reference and then advances by the same rule.

If a write of the number reaches the core in the same cycle as an
``sa_start``, the symbol takes the old number and the written number
then replaces the advanced one. Software can read the number back to
see which symbol it applies to.

Admission
~~~~~~~~~

A symbol starts with ``sa_valid`` and ``sa_start`` high together. At
that sample the core copies the committed register set if a commit is
pending, and the symbol is admitted only if all of these hold:

* the block is enabled,
* the symbol number is valid,
* one of the two table banks is free,
* the active set is legal: ``M`` a multiple of 12 from 12 to 3,072, a
  pattern of the table above with ``M`` at least its minimum, and a
  symbol map that is not zero.

An admitted symbol takes a bank, and every value that its drain reads
is kept there: ``M``, the pattern, the group positions and distances,
the reciprocals, the weights, the phases and slopes. Each issued sample
carries its bank bit down the lanes to the combiner, so the weights
change exactly at ``dm_start``.

Errors and drops
~~~~~~~~~~~~~~~~

A dropped symbol is never output, and its bank and ring words are
freed. Every status bit below is sticky until software clears it.

=============================================  ===========================  ===================
case                                           outcome                      status bit
=============================================  ===========================  ===================
block disabled at ``sa_start``                 symbol dropped               ``DROPPED``
symbol number not valid                        symbol dropped               ``DROPPED``
no free table bank                             symbol dropped               ``DROPPED``
active set illegal                             symbol dropped               ``DROPPED``, ``REFUSED``
ring full: a write would reach the oldest      rest of the symbol dropped   ``OVERFLOW``, ``DROPPED``
unread word
``sa_start`` before ``M`` samples              previous symbol dropped      ``LENGTH``, ``DROPPED``
samples past ``M`` before the next start       ignored                      ``LENGTH``
``sa_valid`` in two consecutive cycles         second sample ignored,       ``LENGTH``, ``DROPPED``
                                               symbol dropped
combined sample clipped                        saturated value output       ``SATURATED``
=============================================  ===========================  ===================

A symbol that an early ``sa_start`` drops gives its bank to the new
symbol at that start, unless its last group has already reached the
angle unit. The bank then stays busy until the angle unit has finished
with it, and the new symbol needs the other bank. Ring overflow is
judged when a word takes its first sample.

``sa_start`` without ``sa_valid`` is ignored. Samples that arrive while
no symbol is open are ignored without a flag. A symbol dropped at
admission never opens, so its samples raise no ``LENGTH``. ``REFUSED``
is set whenever the active set is illegal at an ``sa_start``, whatever
other reason also drops the symbol. A sample in the cycle after a valid
cycle is ignored together with its ``sa_start``, so a symbol cannot
start there.

Order, rate and latency
~~~~~~~~~~~~~~~~~~~~~~~

Every sample of an admitted symbol leaves in input order, PTRS
positions included, with ``dm_start`` on sample 0. Symbols leave in the
order they arrived. Symbol ``k`` starts to drain when all its samples
are in the ring, all its groups are in its bank, and symbol ``k - 1``
has issued its last sample. The four lanes emit one combined sample a
cycle, so a 3,072-sample symbol drains in 3,072 cycles while
``dm_ready`` stays high.

The first sample of a symbol leaves at most 96 cycles after its last
input sample, when the symbol arrives inside the envelope below and
``dm_ready`` stays high. Both counts are taken at the ports: from the
cycle in which the last ``sa_valid`` of the symbol is high to the first
cycle in which ``dm_valid`` and ``dm_start`` are high for it.

Arrival envelope
~~~~~~~~~~~~~~~~

Output keeps symbol order, so the bound can only hold when the previous
symbol has drained. The SoC guarantees this envelope, and the latency
bound holds inside it only. With ``S_k`` the cycle of symbol ``k``'s
start and ``E_k`` the cycle of its last sample:

* ``S_{k+1} - S_k >= 10,034`` (the shortest 120 kHz symbol, against the
  10,045-cycle average),
* ``E_k - E_{k-1} >= M_{k-1} + 64``.

A full-rate burst, with ``E_k = S_k + 2M_k - 2``, lies inside it with at
least 778 cycles to spare, since
``E_k - E_{k-1} >= 10,034 + 24 - 6,144 = 3,914`` against at most
3,136. A 3,072-sample symbol spread at one sample every three cycles
and followed by a 12-sample symbol one symbol time later lies outside:
that symbol's output is late but correct. Outside the envelope a
symbol that finds both banks busy is dropped and flagged.

Inside the envelope two banks are enough: when symbol ``k + 1`` starts,
symbol ``k - 1`` drained at least ``S_{k+1} - E_k`` cycles ago.

Clocks, resets and modes
------------------------

================  ========================  ========================  ====================================
clock             period, 1.125 GHz grade   period, 1.25 GHz grade    domain
================  ========================  ========================  ====================================
``clk``           888.9 ps (1.125 GHz)      800 ps (1.25 GHz)         every unit but the register block
``axi_clk``       1,777.8 ps (562.5 MHz)    1,600 ps (625 MHz)        register block; divided outside
                                                                      from the source of ``clk``, rising
                                                                      edges aligned
================  ========================  ========================  ====================================

The 1.125 GHz grade is the specification's. The 1.25 GHz grade keeps
the function, the outline, the pins and every target, with the port
budgets at the same shares of its period. One layout is built for the
faster grade, whose every budget is the tighter one, and signed off at
both.

The crossing between the two clocks is synchronous 2:1 and is timed
single-cycle in both directions. It has no synchronizer and no
multicycle path. A signal from ``clk`` to ``axi_clk`` is a level held
for at least two ``clk`` cycles, because a one-cycle pulse can fall
between two ``axi_clk`` edges. A request from ``axi_clk`` to ``clk``
lasts two ``clk`` cycles, and the core acts on its first cycle only.

Modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1,
both clocks at 100 MHz). In ``shift`` every SRAM chip enable is held
low. Clock gates have their test enable tied to ``scan_en``.

Resets
~~~~~~

Both resets are synchronous and active low. Each is registered once at
its port and then fanned out. Every clock gate in front of a register
with a reset value is forced on while its domain's registered reset is
asserted. Registers that only hold data behind a valid bit have no
reset.

==============  ==================  ===================================================
reset           minimum length      clears
==============  ==================  ===================================================
``rst_n``       4 ``clk`` cycles    input stage, ring pointers, table banks, ramps, lane
                                    and combiner valid bits, FIFO, output registers,
                                    status, the symbol number (to zero, not valid),
                                    the active set (to an illegal, all-zero set)
``axi_rst_n``   2 ``axi_clk``       AXI channel state, shadow registers, ``ENABLE``,
                cycles              the commit request
==============  ==================  ===================================================

The minimum covers the port register, the reset fan-out register and
the clock gate latch, with one cycle of margin.

A reset of one domain alone:

* ``rst_n`` alone: ``dm_valid`` is low from the second ``clk`` edge of
  the reset on, and ``sa_*`` is ignored until the first ``clk`` edge
  after ``rst_n`` rises. Symbols in flight are lost without a flag. The
  register block goes on answering. While the core is in reset, reads
  of ``STATUS`` and ``SYMNUM`` return zero, and writes to ``SYMNUM``
  and ``STATUS`` get ``SLVERR`` and have no effect. Shadow registers
  and ``ENABLE`` keep their values. A commit that is pending stays
  pending and is taken at the first ``sa_start`` after the reset. After
  the reset every ``sa_start`` is dropped and flagged until software
  writes ``SYMNUM``, and until a set is committed the active set is
  illegal, so symbols are also flagged ``REFUSED``. A set that the core
  copied in the last cycles before the reset is either still pending
  (PENDING reads 1, and the next start takes it again) or lost with the
  active set (PENDING reads 0). A ``SYMNUM`` or ``STATUS`` write answered
  just before the reset leaves no trace, because the reset clears the
  number's valid bit and the status anyway.
* ``axi_rst_n`` alone: the AXI ports accept nothing while it is held.
  Every ready and valid output is low from the second ``axi_clk`` edge
  of the reset on, because the reset is registered once. A ``SYMNUM`` load or status
  clear reaches the core exactly when its write handshake completed
  before the reset took hold. A pending commit is withdrawn when the
  reset clears PENDING, unless an ``sa_start`` reached the core before
  that, in which case the symbol takes the new set. ``ENABLE`` and the commit
  request clear, so later symbols are dropped and flagged until
  software enables the block again. Symbols already admitted drain
  normally with the set they hold.

Configuration commit
~~~~~~~~~~~~~~~~~~~~

Software writes the shadow set (allocation, pattern, scrambling
identity and cover, symbol map, weights) and then sets the commit bit.
The pending bit stays set until the core copies the whole set at the
first ``sa_start`` after the commit. A symbol therefore uses the old
set or the new one and never a mix. While the commit is pending,
writes to the shadow set and to the commit bit are refused with
``SLVERR`` and change nothing, so a second set cannot leak into the
first.

Status clear
~~~~~~~~~~~~

Status bits live in the ``clk`` domain. A write of one to a status bit
reaches the core as a two-cycle level, and the core clears the bit only
in the first cycle of it. An event in that same cycle wins over the
clear, and an event in the second cycle sets the bit again after it was
cleared. A status event is therefore never lost.

Counted at the ports, a write of one to a status bit clears a flag
raised by an ``sa_start`` taken four or more ``clk`` cycles before the
write handshake, and a flag raised by an ``sa_start`` taken three
cycles before it, or later, stays set. The handshake is the ``clk``
edge at which the later of the address and data handshakes completes,
and an ``sa_start`` is counted in the cycle in which ``sa_valid`` and
``sa_start`` are high. These offsets were read from the design's
outputs and then fixed here, so that the testbench holds them.

Units
-----

=================  ===================  ======  ===========================================
unit               module               copies  contents
=================  ===================  ======  ===========================================
input stage        ``pnc_input``        1       port registers, sample index, PTRS position
                                                match, symbol checks, admission, numbering
reference          ``pnc_gold``         1       ``c(0)`` to ``c(31)`` and the cover for the
                                                admitted symbol
correlator         ``pnc_correlator``   4       sign changes and adds over each group
angle and slope    ``pnc_angle``        1       shared vectoring CORDIC, unwrap, slope by
                                                reciprocal multiply, start phase
reciprocal         ``pnc_divider``      3       iterative divider for the group distances
phase table        ``pnc_phase_table``  1       two banks of 8 groups by 4 subarrays, with
                                                each symbol's descriptor
ring buffer        ``pnc_ring``         4       write assembly register, two SRAMs, read
                                                registers at the SRAM outputs, sample select
SRAM wrapper       ``pnc_sram``         8       one ``fakeram7_256x256`` behind its own
                                                clock gate
ring control       ``pnc_ring_ctrl``    1       pointers, SRAM arbitration, issue, credits
ramp               ``pnc_ramp``         4       24-bit accumulator and its reload schedule
rotation lane      ``pnc_rotator``      4       quadrant step and 12 CORDIC iterations
combiner           ``pnc_combiner``     1       weight multiply, adder tree, rounding,
                                                saturation
output stage       ``pnc_output``       1       credit FIFO and demapper port registers
register block     ``pnc_regs``         1       AXI4-Lite on ``axi_clk``, shadow set, commit
clock gate         ``pnc_clock_gate``   many    ICG wrapper
=================  ===================  ======  ===========================================

Number of lanes
~~~~~~~~~~~~~~~

``LANES`` sets the rotation lanes, and lane ``s`` serves subarray ``s``
every cycle. The block emits ``LANES / 4`` samples a cycle, so a
3,072-sample symbol drains in ``12,288 / LANES`` cycles against a
symbol time of 10,045. Take a full-rate 3,072-sample symbol (last
sample at cycle 6,142, first issue about 30 cycles later) followed one
symbol time later by a 12-sample symbol. With 4 lanes the first drain
ends near cycle 9,250, before the second symbol starts. With 2 lanes it
ends near 12,320, and the second symbol's first output comes about
2,270 cycles after its last sample. With 3 lanes it misses by about
200 cycles. Only 4 meets the bound, and the RTL refuses any other value
at elaboration.

Ring, issue and stall
~~~~~~~~~~~~~~~~~~~~~

* Sample ``a`` of a subarray lives in word ``a[11:3]``, slot
  ``a[2:0]``, 32 bits a sample (Q in the upper half). Even words are in
  one SRAM of the pair and odd words in the other, so reads and writes
  alternate between them. Each symbol starts on a new word, and a
  partial last word is written when the symbol ends. A symbol that
  follows a dropped one starts on the dropped symbol's first word.
* A full assembly register is written in the next cycle. A write has
  priority over a read, and a read then waits a cycle. Each SRAM's read
  register is refilled two cycles ahead of use, so a one-cycle wait
  never empties a lane.
* A sample issues when its word is in a read register, its symbol may
  drain and a credit is free. The four subarrays issue together. After
  issue the pipeline never stalls, and each stage moves with a valid
  bit that gates its clock.
* The output FIFO has ``D`` entries, where ``D`` is the issue-to-FIFO
  latency plus the credit return plus one. A pop returns a credit. The
  late ``dm_ready`` therefore reaches only the output stage, and the
  stall that it causes reaches the ramps, lanes and ring reads through
  the registered credit count.

Latency
~~~~~~~

The chain that sets the 96-cycle bound starts at the last input
sample, because with two groups the last group can end there. The word
holding sample 0 is read ahead and waits in its read register.

================================================  ======
step                                              cycles
================================================  ======
port register                                     1
PTRS decode and sign, to the correlator input     5
last product and group sum                        2
angle unit: four subarrays through the vectoring  29
CORDIC, unwrap, slope and start phase
read register primed, issue                       2
ring output register and ramp load                1
quadrant step and 12 iterations                   13
weight multiply, adder tree, round and saturate   5
FIFO and output register                          2
total, port to port                               60
================================================  ======

The decode takes five cycles because the Gold sequence of the new
symbol is ready four cycles after its start, and sample 0 can be a
PTRS sample.

The total is the testbench's ``FIGURE latency_cycles`` in the workload
run, worst over its symbols, and the steps were measured in a
simulation of a 3,072-sample symbol with four groups of four. The bound
leaves 36 cycles for timing fixes that add stages.

Output FIFO
~~~~~~~~~~~

Issue to FIFO is 19 cycles (ramp load, 13 lane stages and 5 combiner
stages). A pop returns its credit two cycles later, through a register
in the output stage. The FIFO therefore has ``D = 19 + 2 + 1 = 22``
entries. With fewer, a ``dm_ready`` that falls for one cycle would cost
more than one cycle of output, and the drain would no longer reach one
sample a cycle. The output register holds one issued sample beyond the
FIFO's 22 entries, because a pop moves the head of the FIFO into it
whenever ``dm_valid`` is low.

Timing budgets
--------------

The corners are the kit's SS (0.63 V, 100 C) for setup and SS and FF
for hold. Setup carries 5% OCV and 27 ps of uncertainty, hold 8 ps. The
SRAM view is typical only, so its arcs and its setup requirement carry
a 10% derate, and figures that rest on it are estimates. Its hold
requirement carries 30%, the spread of the kit's flop timing from TT to
FF, because SRAM input hold at FF is the only SRAM path without a
margin many times that large. Hold is repaired to 7 ps beyond the
uncertainty, since flat timing at the top reads hold inside a block 4
to 6 ps worse than the block alone.

================================  ==========  ==========  ==========================================
path                              inside,     inside,     how it is met
                                  1.125 GHz   1.25 GHz
================================  ==========  ==========  ==========================================
``sa_*`` to port registers        489 ps      440 ps      registers at the west edge
port registers to ``dm_*``        311 ps      280 ps      registers at the east edge, one buffer
``dm_ready`` to output register   311 ps      280 ps      fewer than 45 loads, no clock gate, next
and FIFO read pointer                                     entry prefetched
``s_axi_*``                       978 ps      880 ps      registers at the south edge
ramp loop                         888.9 ps    800 ps      24-bit add with reload and hold, inputs
                                                          from registers behind one clock gate
SRAM clock to read register       one cycle   one cycle   read register beside the SRAM pins
``clk`` and ``axi_clk`` crossing  one         one         the two trees balanced at the crossing
                                  ``clk``     ``clk``     registers
                                  period      period
================================  ==========  ==========  ==========================================

The port budgets are the specification's percentages of the period
(45% outside for the subarray and register ports, 65% for the demapper
link), counted from the mean clock arrival at the block's registers.
Insertion delay therefore cancels, and the port registers stay on the
ordinary tree within 30 ps of that mean.

Floorplan
---------

Outline
~~~~~~~

The outline is set by 54% utilization at 1.3:1, long side horizontal,
where utilization counts standard cells, taps and SRAMs against the core
area. The first synthesis gave 9,764 um2 of standard cells with scan
flops, and the SRAMs take 8 x 33.25 x 84 = 22,344 um2. The core is
therefore (9,764 + 22,344) / 0.54 = 59,459 um2, that is 278.0 by
213.8 um. The RTL freeze fixed it, and the flow's settings hold it
(``CORE_AREA``). The floorplan stops if the cells and SRAMs take more
than 55% of it.

Placement of units
~~~~~~~~~~~~~~~~~~

* Each subarray's two SRAMs face each other across a 14 um channel,
  the left one mirrored (MY) so that both pin edges open onto it. The
  channel holds the ring's assembly register, read registers and sample
  select.
* Subarrays 0 and 1 form a row flush with the north core edge, 2 and 3
  a row flush with the south edge, from x = 25 um eastwards.
* The west strip takes the input registers, correlators and the Gold
  generator. The band between the SRAM rows takes the angle unit,
  phase table and ring control. The east region takes the ramps, lanes,
  combiner and output stage, with the output registers on the east
  edge. The register block sits in the south-east, below the AXI pins.

Pins
~~~~

Pins are placed by script from the pin order file
(``flow/pin_order.txt``): subarray inputs on the west, the demapper link
on the east, AXI4-Lite and ``axi_rst_n`` on the south, and clocks,
``rst_n`` and scan on the north. Vertical edges take their pins on M4
and horizontal edges on M5.

Power grid
~~~~~~~~~~

M1 and M2 carry the follow-pin rails. M5 and M6 straps at a 5.4 um
pitch join the rails to an M8 and M9 mesh at a 21.6 um pitch, and the
block's supply pins are on both M8 and M9. M7 is left to signals. Each SRAM's M4
supply pins are joined on M5. The static drop is judged at 3 mW for
each SRAM and must stay under 2% on each rail.

Signals route on M2 to M7, with clock trunks on M6 and M7.

Clock trees
~~~~~~~~~~~

Each clock has one tree from its north pin, built for skew under 30 ps
among registers and insertion under 300 ps. The two trees are balanced
at the registers that cross between them, with buffers of about 20 ps
at the root of the earlier tree. A buffer that would take that tree
past the insertion target, less 5 ps for routing, is left out, so the
crossing registers can then differ by up to one buffer.

SRAM clocks
^^^^^^^^^^^

The SRAM view charges 1.345 pJ on every edge of its clock, whether the
macro is accessed or not. Each SRAM wrapper therefore holds a clock gate
in front of the macro, enabled by the macro's chip enable (``sram_enable``
of its parity, a register in the ring control). The gate passes an edge
exactly in the cycles in which the chip enable is sampled high, so the
function is unchanged and no stage is added. Its test enable is tied to
``scan_en`` like that of every gate. In ``shift`` the macro is therefore
clocked at 100 MHz, and its chip enable, held low by ``scan_en``, keeps
it idle. Holding the clock off in shift would save about 2 mW in that
mode only and would need a gate whose test enable is not ``scan_en``.
The gate is not forced on during reset, because the macro holds nothing
with a reset value and ``sram_enable`` is reset to 0. The read data
registers keep their own gate, opened one cycle after each read.

The gate's clock input is taken off before the tree is built and then
hung on the register tree, so that the macro's clock pin arrives a
planned lead ahead of the mean arrival at its 256 read registers. The
gate stands beside the macro's clock pin, with a buffer that drives the
pin. A buffer beside the driver of the tapped tree net drives the long
wire to the gate. Another SRAM's clock net is never tapped.

The lead is set at FF, because it serves SRAM input hold, which is
closest at FF. It must be set there because the branch to the SRAM has a
long wire, whose delay does not shrink at FF as the register tree's cell
delays do. On the 1.1 layout the SRAM clocks led by 46 to 53 ps at SS
and by only 1 to 27 ps at FF, so that hold repair padded nearly every
SRAM input. The window for the lead ``L`` comes from the SRAM paths with
the view's derated figures (access 196 ps early and 240 ps late, setup
55 ps, hold 65 ps):

======================  ======  ========================================  ================
path                    corner  figures                                   bound
======================  ======  ========================================  ================
SRAM input hold         FF      worst input slack before repair is the    ``L`` >= 40 ps
                                FF lead less 18 to 30 ps on the 1.0 and
                                1.1 layouts, and repair at the clock
                                stage works to 10 ps
read register hold      SS      196 ps access less the read register's    ``L`` <= 83 ps
                                hold and uncertainty, with the lead
                                about 1.5 times larger at SS than at FF
SRAM input setup        SS      write and address paths of at most        ``L`` <= 500 ps,
                                250 ps, 55 ps setup, 27 ps uncertainty,   450 ps at
                                5% OCV                                    1.25 GHz
gate enable setup       SS      ``sram_enable`` straight from its         no bound in
                                register                                  practice
read path setup         SS      240 ps access, one cycle                  none, the lead
                                                                          helps
======================  ======  ========================================  ================

At 800 ps only the two setup bounds move, by the 89 ps that the period
loses, and both stay far above the hold bounds, which do not depend on
the period. The window is therefore 40 to 75 ps at FF at both grades.
On the layout of run r11, timed at 800 ps, the worst write or address
path into an SRAM keeps 254 ps of setup slack at SS and the worst read
path 532 ps, and read register hold at SS keeps 42.1 ps behind the
largest lead (77 ps at FF, 109 ps at SS).

The flow aims at 55 ps within 5 ps and takes a lead up to 67 ps before
one under 50 ps, because a lead under the window costs hold buffers and
one over it costs nothing up to the read registers' bound. The 8 ps
kept below the window's top cover routing and extraction, which moved
the leads of r11 by -2.4 to +3.0 ps from the clock stage's estimates.
With the taps legalized and chosen twice, the leads still moved by -5.7
to +6.1 ps from their choice to the final layout, so an aim of 50 ps
left one SRAM at 41.4 ps, and the aim sits at the middle of the 48 to
67 ps that such a move keeps inside the window.
Where the tree's levels are too far apart for the aim, a weaker or
slower buffer on the tap takes up the rest. Where even that leaves a
lead under 40 ps, the tap takes the level above through two buffers in
series, still on the register tree. Each tap is legalized before
it is timed, and the taps are chosen a second time once all of them are
in place, because every tap loads the tree above other SRAMs' read
registers.

Spare cells
~~~~~~~~~~~

The base layers hold spare cells, so that a fix found after the base
masks are made can be done in metal only (Integration notes, metal-only
fixes). They are grouped in 40 clusters of the same mix:

==============  =====  ==================================================
cell            count  note
==============  =====  ==================================================
``NAND2x1``     2
``NOR2x1``      2
``INVx1``       2      one of them also serves as the multiplexer select
``AOI21x1``     1
``OAI21x1``     1
``AO22x1``      1      the 2:1 multiplexer, with an inverter on the
                       select, since the kit has no multiplexer cell
``XOR2x1``      1
``BUFx2``       1
``SDFHx1``      2      flops, on a clock tree and on a scan chain
``TIELOx1``     1      ties the inputs of the cluster
==============  =====  ==================================================

Every cell is of the regular threshold flavour, at the smallest size that
the flow admits (the ``xp`` sizes are barred everywhere). A late fix is
expected to be a few gates and at most two flops, which one or two
clusters serve. The usual start of about 1% of the standard cells gives
520 spares for the 51,684 cells of synthesis, that is 40 clusters of 13,
plus a tie cell each. Forty clusters also keep every register within
40 um of one, measured along the axes as a wire runs, which is the limit
that ``make check-spares`` holds.

The clusters go where the registers are. After global placement the
flow splits the placed registers into 40 groups by k-means, then pulls
the centres toward the registers that are farthest from all, and stands
each cluster on the register nearest its centre, so that none lands on
an SRAM. The clusters therefore follow the logic: the west strip (input
registers, correlators), the SRAM channels and the central band (ring,
angle unit, phase table, ring control), the east region (ramps, lanes,
combiner, output stage) and the register block in the south-east.
Detailed placement legalizes them with the rest.

Every input of a logic spare and the D input of each spare flop are on
the cluster's tie net, and the logic outputs are open. The logic spares
and the tie cell are marked dont-touch at insertion, so that repair
neither sizes, buffers nor removes them. The spare flops are scan flops
on the ungated tree of ``clk``, so that an ECO flop gets a balanced clock
without a change to the tree. The tree builder stops on a flop that is
marked dont-touch, so they are marked only once the tree is built. In
the five clusters with ten or more register-block flops nearest to them,
the second spare flop is on ``axi_clk``. The spare flops are on the scan
chains like every other flop. A spare flop that an ECO takes into use is
then tested like the rest, and the chain needs no new wiring, while the
unused ones are checked by every chain flush.

Scan
~~~~

Every flop is swapped for its scan twin after the floorplan. Twelve
chains, balanced to one flop, are first stitched by location after the
first global placement, with a lockup latch wherever a chain passes
from one clock to the other. The chains lie in horizontal bands from
north to south, chain 0 in the northern band. Each band is walked as a
serpentine of an odd number of sub-rows, from its head at the west,
near ``scan_in``, to its tail at the east, near ``scan_out``. The
portrait outline turns the bands upright, as described in its own
section. Once the clock tree stands, the chains are
taken apart and stitched again by clock leaf, in the same bands and
with the same ends: the flops of each leaf net follow one another, so
that a link from a flop's output to the next scan input crosses between
leaf nets only where a leaf's flops run out. Where the tree's skew lies
between the two ends of a link, hold repair would otherwise pad it. On
the 1.1 layout, stitched before the tree, 8,111 of the 15,429 links
changed leaf and 1,329 of them carried hold buffers. ``scan_en`` has
its own buffer tree, and every clock gate's test enable is tied to it.

Portrait floorplan
------------------

Release 1.4 adds a second outline of the same netlist for an SoC
column slot, with the equalizer and IDFT below the block and the
demapper above it. The RTL, function, constraints, SRAMs, layers,
spare cells, scan and every target of this specification stay as
written, at 1.125 GHz. Only the outline, the edges of the ports and
the placement of the SRAMs change. The flow builds it with
``OUTLINE=portrait`` in ``build/portrait``, from the same scripts.

Outline and edges
~~~~~~~~~~~~~~~~~

The core keeps the frozen core area at 1:1.3, long side vertical, in
whole sites and rows: 3,960 sites by 1,029 rows, 213.84 by 277.83 um
(59,411 um2, 0.06% under the landscape core). The die adds 2.16 um on
each side, 218.16 by 282.15 um or 61,554 um2 against the 61,600 um2
goal. The cells and SRAMs of r11's floorplan take 54.0% of it.

=========  ==========================================  =====  ==================
edge       ports, from the west or south end           layer  share of the edge
=========  ==========================================  =====  ==================
south      ``sa_*`` of subarrays 0 and 1, then          M5     0.04 to 0.96
           ``sa_valid``, ``sa_start``, then 2 and 3
north      ``dm_q``, ``dm_start``, ``dm_ready``,        M5     0.36 to 0.64
           ``dm_valid``, ``dm_i``
west       ``s_axi_*``                                  M4     0.72 to 0.98
east       ``scan_in``                                  M4     0.02 to 0.09
east       ``clk``, ``rst_n``, ``scan_en``             M4     0.3975 to 0.4025
east       ``axi_clk``, ``axi_rst_n``                   M4     0.715 to 0.725
east       ``scan_out``                                 M4     0.74 to 0.96
=========  ==========================================  =====  ==================

The supply pins are on the M8 and M9 mesh, as in the landscape
outline, so the top can join either layer.

What r11 says about the edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan starts from the worst setup slack between units on the r11
layout at 1.125 GHz (``make report-unit-paths`` with
``SPEED_GRADE=1125``):

=================================  =============  ==================================
edge                               slack at SS    r11 distance, about
=================================  =============  ==================================
``dm_ready`` to output registers   59.9 ps        pins over the output stage
lane to combiner                   122.6 to       lanes beside the combiner
                                   131.4 ps
phase table to ramps               218.7 ps       both in the central band
SRAM read register to lane         200.1 to       160 um (ring 0) to 90 um (ring 1)
                                   289.3 ps
input registers to correlators     179.3 ps       west strip
correlators to angle unit          184.8 ps       west strip to central band
angle unit to phase table          367.6 ps       central band
``axi_clk`` to ``clk`` crossing    7.4 ps hold    set by tree balance, not distance
                                   at FF
=================================  =============  ==================================

Three rules follow. The output stage stays under the demapper pins,
and the combiner and the four lanes stay next to it, because these
edges have the least slack. The rings may stand farther from the
lanes than in r11, since ring 0 kept 200 ps across about 160 um. The
phase table, the largest register group (7,019 endpoints), stays
between the angle unit and the ramps.

SRAMs
~~~~~

The SRAMs are not turned. Their pins are on M4, which runs
horizontally, along one long side, so a macro turned by 90 degrees
would put them on an edge that M4 cannot leave. Each ring's pair still
faces across a 14 um channel. Along the pin edge the read data pins
take the lowest 37 um of the macro, the write data the next 37 um, and
address, enables and clock the top. The portrait SRAMs are therefore
flipped north to south as well, the even SRAM in R180 and the odd one
in MX, so that the read data face the lanes in the north and the write
data the input stage in the south:

* Subarrays 0 and 1 form a column flush with the west core edge, 2 and
  3 one flush with the east core edge. Each column is 80.5 um wide, and
  the east column's origin is snapped to the site grid inwards.
* The even subarray of each column (0, 2) is in the south tier, 25.92
  um above the south core edge. The odd one (1, 3) stands 86.4 um
  higher, so the keep-outs of the tiers are 0.24 um apart and the
  channels of a column line up. Both offsets are multiples of 2.16 um,
  which keeps rows and the SRAMs' M4 pins on grid.
* Each channel is a strip of rows 11.8 um wide and 172.6 um long,
  between the halos of 1.08 um.

Units from south to north
~~~~~~~~~~~~~~~~~~~~~~~~~

* The south strip (y from 2.2 to 27.0 um, the full width) takes the
  input registers below their ``sa_*`` pins, the correlators and the
  Gold generator.
* Each channel takes its ring's assembly register, read registers and
  sample select, as in the landscape outline.
* The central band between the columns (x from 83.7 to 134.4 um, y from
  27.0 to 199.6 um, 8,740 um2) takes the angle unit, the dividers, the
  ring control and the phase table, with the ramps at its north end.
* The north region (y from 199.6 to 280.0 um, the full width, 17,200
  um2) takes the four lanes, the combiner, the output stage under the
  ``dm_*`` pins and the register block in the north-west at the AXI
  pins. Lanes 0 and 1 are expected west of the combiner, above the west
  channel's mouth, and lanes 2 and 3 east of it. The worst read path is
  then ring 0's or ring 2's, from read data pins 75 to 112 um above the
  south edge to the north region, about 150 to 200 um against ring 0's
  160 um in r11.

As in the landscape outline there are no fences. The pins and SRAMs
lead the placer to these regions, and the floorplan is judged at
placement against them, beside r11. The landscape's east region for
lanes, combiner and output was 18,750 um2, and its central band
7,600 um2.

Clock trees
~~~~~~~~~~~

Both trees start at the east edge, in the 2.4 um gap between the
east column's tiers, about 113 um from the south edge, where the pins
leave on M4. From there the farthest register corner is 383 um away
along the axes, against 426 um from r11's north pins. The root wires
run over the east column on the trunk layers, and the first rows that
can take a root buffer are in the east channel, 37 um from the pins. The SRAM taps, the lead window of 40 to 75 ps at
FF, the balance of the crossing registers and the targets of under
30 ps of skew and 300 ps of insertion are those of the landscape
outline.

Power grid, spares and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is the landscape's, laid from the core's corner: M1 and M2
rails, M5 and M6 straps at 5.4 um, the M8 and M9 mesh at 21.6 um, and
M5 straps over each SRAM. r11's worst point was a rail end in a
channel, 4.7 um from the nearest strap of its net. The two portrait
columns' channels lie 3.7 um apart in the strap pitch, so one offset
cannot serve both equally: with the landscape's M5 offset of 1.35 um a
rail end in the east channel is 5.35 um from its strap. An offset of
2.124 um gives at most 4.57 um in both channels, and is used. The 40 spare clusters are
placed by the same rule after global placement, so they follow the
registers into the south strip, the channels, the central band and the
north region.

Every scan port is on the east edge, so the scan chains lie in
vertical bands from east to west, chain 0 in the eastern band. Each
band is walked from its head at the south, near ``scan_in``, to its
tail at the north, near ``scan_out``. The flow selects this with
``SCAN_BANDS`` and runs the landscape walk on coordinates with x and y
swapped, with sub-rows that run the height of the die. On the
placement of ``make place OUTLINE=portrait``, the wires from port to
first or last flop measured 42 to 185 um at the heads and 91 to 249 um
at the tails, along the axes. Horizontal bands on the same floorplan
needed up to 438 um at the heads, and the chains took 41,166 um of
wire against 34,164 um in vertical bands (43,214 against 41,160 um
once the chains are stitched again by clock leaf).
