r02: first routed layout and whole sign-off
===========================================

Scan (12 chains of 1,280 to 1,281 flops, three lockup latches), clock
trees with the SRAM clock pins tapped ahead of their registers, global
and detailed routing on M2 to M7, fill, GDS. The whole sign-off ran
once on it, alone on the machine, in 957 s.

Before the grid fix, the DRC deck found 199 M7 maximum-width markers
and about 12,000 V6 spacing markers in its 128 sampled windows. Cause:
full-length via arrays between the M6 and M8 straps. Fix: the M6 to M9
stacks only at the M9 crossings, with a cut pitch of 0.34 by 0.114 um
and at most two columns. DRC then passed.

Before the RC fix, routing raised the core clock's skew from 21 to
33 ps. Cause: the flow estimated wires with the platform's values and
not the extraction rules. Reading the extraction rules first made the
routed skew match the tree's.

Sign-off verdict on the routed layout::

   FAIL  structure    3 of 6 items passed
         fail latch: 3 latches not listed ... scan_lockup_10_1, scan_lockup_11_2, scan_lockup_9_0
         fail constant_output: 16 constant outputs not listed ... s_axi_bresp[0], s_axi_rdata[15] ...
         fail unread_input: 26 unread inputs not listed ... s_axi_araddr[0], s_axi_araddr[1] ...
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for pnc
   SIGNOFF FAIL pnc (not signed off): 27 passed; failed: structure, record

Fix: each of the three kinds is listed under ``[[allow]]`` with its
reason from the interface, and ``--only structure`` then passed. The
record needs a run with ``--record``, which r04 is.

================  ======  =====
figure            r01     r02
================  ======  =====
setup WNS (ps)    +20.8   +14.9
hold WNS (ps)     -       +3.6
cells             52,917  56,996
hold buffers      -       1,447
SLVT share        0%      3.4%
clk skew, SS      -       20.9
IR drop           -       0.82%
================  ======  =====
