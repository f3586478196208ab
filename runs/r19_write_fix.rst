r19 and r20: the write fix on both outlines
============================================

r19 (landscape) and r20 (portrait) are new layouts of both outlines,
built from the released tree with ``eco/halt_on_overflow.patch`` and
``eco/write_handshake.patch`` applied in ``build/source``. Release 1.5
carried the overflow halt as a fix in metal only on r13 and r14. These
layouts carry it in their base layers together with the write fix, so
no metal-only stage runs on them.

Two faults in the register block
---------------------------------

The register block decoded a write from its port registers one
``axi_clk`` cycle before ``awready`` and ``wready`` could complete the
handshake, and acted on it in that same cycle: ``ENABLE``,
``HALT_ON_OVERFLOW``, ``PENDING``, the shadow set, the SYMNUM load and
the status clear. When ``axi_rst_n`` took hold at the edge that raised
``awready``, an AXI master in reset dropped its valid, the write never
handshook, and it had acted anyway. A STATUS write of 0x1F cut in this
way cleared DROPPED and REFUSED, a CTRL write of 0x1 admitted the
starts of the next two core cycles, and a cut COMMIT with an illegal
shadow set made the next start copy it and be refused.

The second fault was in one-byte SYMNUM writes. The register block
filled the byte whose strobe was low from the core's number at decode.
A start four or three core cycles before the handshake advanced the
core's number after that copy was taken, and the load then put the
number from before the advance back. Every later symbol carried a slot
one behind the air, with no status bit.

Fix
---

* A write now acts one ``axi_clk`` cycle after its handshake, when the
  port registers show that ``awvalid`` and ``wvalid`` were still high
  at the edge that met ``awready`` and the registered reset is low.
  The refusal (commit rule, core in reset) is still decided at decode
  and held in ``write_error``, so the response and the action agree.
* A core reset at any ``axi_clk`` edge between decode and action drops
  a SYMNUM or STATUS write. Without this, a write answered with OKAY
  just before a minimum-length ``rst_n`` loaded its number after the
  reset had ended, which the bench's ``rst_n`` sweep showed as a step
  of 0, 1, 0, 1 instead of one step.
* The register block passes the written SYMNUM bytes and their
  strobes. The core fills a byte whose strobe is low from its own
  number in the cycle of the load, the advanced number where an
  advance is due, and a load in the cycle of a start waits one cycle
  so that it lands over that start's advance.

Every offset between a write's handshake and a start or an event moved
by 4 ``clk`` cycles, and the Specification and Interface state the new
ones (status clear, CTRL, OVERFLOW clear, and an overflow during a
clear).

Tests
-----

The bench changes are in the same patch. The AXI master now drops its
valid under ``axi_rst_n`` and abandons an access that has not
handshaken. The crossing run adds two sweeps after its own: writes to
STATUS, SYMNUM, CTRL and COMMIT cut by ``axi_rst_n`` at decode and at
the handshake edge, with a master that drops valid with the reset and
one that drops it an edge later, and a control with the reset one edge
after the handshake, each with a start at every offset from -6 to +8;
and one-byte SYMNUM writes, each byte, against a start at every offset
from -8 to +8, under two symbol maps. Sign-off's design check allows
twelve bench runs, so the sweeps are part of the crossing run.

============================  ======================  ======================
bench run                     release 1.5 design      this design
============================  ======================  ======================
errors                        fails (clear step at    passes
                              -3, expected +1)
crossing, own sweeps          fails (cut SYMNUM and   passes
                              status writes act)
crossing, cut writes          fails (all four         passes
                              registers)
crossing, one-byte writes     fails (stale byte for   passes
                              starts at -4 to -2)
halt                          fails (CTRL, OVERFLOW   passes
                              clear sweeps)
the other seven runs          pass                    pass
============================  ======================  ======================

Hold on the first route
-----------------------

The first route of r19 kept the routed repair's aim of 7 ps, raised to
8 ps for this run. The router's own timing then read +8.3 ps as the
worst hold end at FF, and sign-off read +6.7 ps::

   hold/func/FF: 0.006663 ns (at least 0), u_angle.g_delay[0].stage_slope[6]$_DFF_P_/QN
   to u_angle.g_delay[1].stage_slope[6]$_DFF_P_/D

The path is a flop to flop through one inverter between two gated
branches of the core clock. Sign-off puts the launch clock at 169.8 ps
and the capture clock at 205.3 ps, where the router's timing had 167.6
and 202.4 ps, and the data 0.9 ps faster. The project's own extraction
and timing gave sign-off's figure to 0.01 ps, and no other end was
under 7.9 ps. Setting the kit's via resistances in the router's
database did not move its figure. The routed repair now aims at 10 ps,
3 ps past the target, which added 15 hold buffers on r19 and 3 on the
first portrait layout.

Portrait clock stage
--------------------

The portrait layout took three runs. r20a passed sign-off (``SIGNOFF
PASS pnc_portrait: 29 passed``) but failed ``make check-clock-trees``
twice:

* ``axi_clk`` insertion 304.6 ps at SS, over 300 ps. The core clock's
  crossing registers arrived at 290.4 ps after the tree, 12 ps later
  than on r14, and the crossing balance added a sixth buffer of about
  20.5 ps at the root of ``axi_clk``, taking its crossing registers
  from 278.4 to 298.9 ps. The clock stage now takes back a last balance
  buffer that takes the later tree's last register past 295 ps (300 ps
  less 5 ps for routing). On r20b and r20 it took back the sixth at
  301.6 ps and left ``axi_clk`` 12.1 ps ahead of ``clk`` at the
  crossing.
* One SRAM clock lead of 39.2 ps at FF, under the window of 40 to
  75 ps: ``g_sub[2]``'s odd SRAM. Of the tree's nets within 200 um of
  its clock gate, ``clknet_2_1__f_clk`` gave 38.8 ps at the clock stage
  and the root net 83 to 98 ps with every weaker buffer.

r20b (the layout that commit ``33d0189`` calls r20) had the balance
fix and passed sign-off too (``SIGNOFF PASS pnc_portrait: 29 passed``),
with the SRAM lead at 36.2 ps. Three tries were made at that lead:

==========================================  =======================================  ========
try                                         lead at the clock stage                  kept
==========================================  =======================================  ========
nets 200 to 300 um away, the eight nearest  all late, the best at -2.5 ps            no
in arrival
stronger tap buffers (BUFx16f, BUFx24) on   37.2 and 34.4 ps, the larger buffer's    no
``clknet_2_1__f_clk``                       own delay outweighing its drive
the root net through a delay buffer and     63.8 to 76.1 ps over nine size pairs,    yes
the tap buffer, R flavour                   64.0 ps kept (BUFx4 then BUFx2)
==========================================  =======================================  ========

The first two also changed the landscape layout, since they ran for
leads under the flow's aim window of 50 to 67 ps. The third runs only
for a lead under the Specification's 40 ps, in the second pass, and a
rebuild of r19 with it gave the same final DEF. On the final portrait
layout, r20, the lead is 65.7 ps and every SRAM's lies between 48.8
and 65.7 ps at FF.

Sign-off and figures
--------------------

``signoff run CONFIG --record`` for each configuration, ``pnc`` and
``pnc_1250`` on the tree of commit ``91887ce`` and ``pnc_portrait`` on
``7d6b6c9`` (the landscape DEF is the same byte for byte under both)::

   SIGNOFF PASS pnc: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS pnc_1250: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS pnc_portrait: 29 passed; not applicable: frozen, antenna, levels, faults, record

``pnc``'s run planted all 15 of its faults and each was caught. The
first ``pnc_portrait`` run on r20a was killed (exit 137) while ``pnc``
and a CI run shared the machine, and was run again. ``make checks``
passes every own check on r19 at both grades and on r20.

=================================  ====================  ====================  ====================  ====================
figure, 1.125 GHz                  r13 (1.4, landscape)  r19 (1.6, landscape)  r14 (1.4, portrait)   r20 (1.6, portrait)
=================================  ====================  ====================  ====================  ====================
setup at SS (sign-off)             +45.2 ps              +45.1 ps              +50.9 ps              +56.5 ps
setup at SS, 1.25 GHz              +14.3 ps              +14.2 ps              not judged            not judged
hold at FF, SS (sign-off)          +7.7, +24.9 ps        +8.2, +28.5 ps        +6.9, +24.7 ps        +8.4, +27.7 ps
worst hold end at FF               a scan input          a scan input          ``sa_q[13]``          ``scan_in[1]``
ramp loop, worst (own)             +174.9 ps             +185.2 ps             +198.9 ps             +190.2 ps
``dm_ready`` in, ``dm_*`` out        +46.0, +130.7 ps      +45.2, +145.5 ps      +49.6, +120.0 ps      +55.5, +113.1 ps
crossing hold at FF, worst (own)   10.1 ps               11.0 ps               16.4 ps               13.5 ps
cells at synthesis                 51,064                51,858                51,064                51,858
cells routed (goal 58,500)         56,276                57,224                56,217                56,890
hold buffers (goal 1,500)          714                   833                   788                   694
wire, routed                       352,812 um            355,018 um            341,420 um            344,965 um
``clk`` skew, insertion SS          18.0, 287.0 ps        17.0, 288.4 ps        17.8, 284.4 ps        19.2, 297.8 ps
``axi_clk`` skew, insertion SS      2.6, 271.6 ps         3.5, 272.2 ps         4.0, 277.4 ps         3.6, 281.2 ps
SRAM leads at FF (40 to 75 ps)     43.2 to 60.6 ps       49.5 to 70.6 ps       42.2 to 59.4 ps       48.8 to 65.7 ps
SLVT share                         7.3%                  7.9%                  7.2%                  6.8%
static drop, worst rail            0.81%                 0.58%                 1.02%                 0.97%
power on the workload (goal 42)    38.09 mW              38.54 mW              37.70 mW              38.05 mW
power at 1.25 GHz (goal 44)        39.52 mW              40.02 mW              not judged            not judged
timing models vs flat              0.6 ps                1.1 ps                1.0 ps                1.2 ps
spares, farthest register          32.9 um               35.9 um               33.1 um               33.6 um
RTL check, points on random runs   477                   475                   479                   474
latency, drain                     60, 3,072 cycles      60, 3,072             60, 3,072             60, 3,072
=================================  ====================  ====================  ====================  ====================

Synthesis gives 51,858 cells, 786 more than a synthesis of the
release 1.5 tree with the same script at four threads (51,072), for 6
more registers (15,352 against 15,346). The difference lies in logic
that the synthesis restructured, and was not traced further. r20b's
repair took SLVT to 16.6% of its cells, against 7.4% on r20a and 6.8%
on r20; where it used them was not traced.

Not checked
-----------

* Only the default DRC draw (128 of 638 windows) ran on each layout.
* The offsets at which a commit and a SYMNUM load reach a start (+2
  and +3 ``clk`` cycles from the handshake on this design) are not
  pinned by the bench, which checks one step only.
