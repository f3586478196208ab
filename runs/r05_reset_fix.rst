r05: legality after a core reset, and the whole sign-off again
==============================================================

The new crossing run of the testbench starts each reset alone in every
cycle of a commit, a SYMNUM write and a status clear. On the frozen RTL
of r04 it failed at one offset::

   commit and rst_n, offset 2: STATUS 00110, expected 00010

A start in the first ``clk`` cycle after ``rst_n`` rose, with a legal
commit pending, was flagged ``REFUSED`` as well as ``DROPPED``. Cause:
the registered legality check of the shadow set was cleared by the
core reset and recomputed only one cycle later, although the shadow
set itself outlives a core reset. Fix: both legality registers are now
plain registered functions of their sets, with no reset. The active
set is reset to an illegal one, so its check still reads illegal after
a reset of the minimum length. The bench then passed with the strict
expectation.

The change moved synthesis: 51,692 cells in place of 52,917, and the
placed design missed by 117.7 ps (TNS -581 ps) in the first stage of
rotation lane 2, whose inputs come from the ring read registers in the
south-west SRAM channel::

   g_sub[2].u_rotator.quadrant_q[13]$_DFF_P_/D  required 828.3  arrival 946.0  slack -117.7

Repair after the clock tree closed it (+10.8 ps at SS), and after
routing and repair on extracted wires setup stood at +33.4 ps, with the
SLVT share at 8.4%. No setting was changed.

Whole sign-off with ``--record``::

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
           100 % (at least 85), 30 of 30 caught
           95 % (at least 70), 19 of 20 caught
   PASS  coverage     3 of 3 items passed
           99.905 % of lines, 99.771 % of branches; not rtl/pnc_regs.sv:238
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS pnc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks on the same layout (``make checks``)::

   CHECK utilization: floorplan 54.2% (final 55.0%), outline 277.99 x 213.84 um, aspect 1.300: PASS
   CHECK slvt_share: 8.4% (4776 of 56609 standard cells, 8 SRAMs left out): PASS
   CHECK clock_trees: clk ss skew 22.1 insertion 264.4 ps, clk ff skew 16.8 insertion 167.7 ps,
         axi_clk ss skew 5.2 insertion 257.4 ps, axi_clk ff skew 7.3 insertion 170.1 ps: PASS
   CHECK exit_slack: worst 38.7 ps (ramp0 160.7, ramp1 182.1, ramp2 181.7, ramp3 184.4,
         dm_ready_in 38.7, dm_out 103.9): PASS
   CHECK scan_chains: 12 chains of 1278 to 1279 flops traced from scan_in to scan_out: PASS
   CHECK scan_flush: 12 of 12 chains pass (256 bits each): PASS
   CHECK fourstate_rtl: 0 cycles with an unknown control output after both resets,
         rst_n alone and axi_rst_n alone: PASS
   CHECK fourstate_netlist: the same on the final netlist: PASS

================================  ===================  ===================
figure                            r04                  r05
================================  ===================  ===================
setup slack, func, SS             +14.9 ps             +36.8 ps
hold slack, func, SS / FF         +19.1 / +3.6 ps      +13.7 / +2.4 ps
clock skew (sign-off)             20.9 ps              23.3 ps
SLVT share                        3.4%                 8.4%
static drop                       0.82%                1.19%
power, workload                   64.3 mW              64.5 mW
cells, routed                     56,996               56,609
standard-cell area                10,180 um2           10,139 um2
================================  ===================  ===================

The hold margin at FF is the smallest figure: 2.4 ps against the 8 ps
uncertainty that it already includes. What was not checked is as in
r04.
