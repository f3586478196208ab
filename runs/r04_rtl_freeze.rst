r04: RTL freeze and the whole sign-off
======================================

The RTL of r02 with the assertions held off until the registered reset
is known (no function change), the bench of r03, and the structure
entries of r02. The flow rebuilt every stage from the new RTL, and the
whole sign-off ran once with ``--record``, alone on the machine, in
about 15 minutes. Its figures are in ``runs/signoff.csv``, recorded on
the commit that adds that file.

Verdict::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD pass 0.80586 % (at most 2)
           drop/VSS pass 0.82143 % (at most 2)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 128 of the die's 638 windows; --seed draws others
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 475 of 48252 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed
           note: survivor 104 (control): rtl/pnc_ring_ctrl.sv:73
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS pnc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout (``make checks``)::

   CHECK utilization: floorplan 54.2% (final 55.1%), outline 277.99 x 213.84 um, aspect 1.300: PASS
   CHECK slvt_share: 3.4% (1942 of 56996 standard cells, 8 SRAMs left out): PASS
   CHECK clock_trees: clk ss skew 20.9 insertion 246.1 ps, clk ff skew 15.9 insertion 160.0 ps,
         axi_clk ss skew 3.0 insertion 241.6 ps, axi_clk ff skew 7.5 insertion 157.2 ps: PASS
   CHECK exit_slack: worst 18.0 ps (ramp0 89.2, ramp1 44.4, ramp2 157.6, ramp3 80.2,
         dm_ready_in 18.0, dm_out 123.8): PASS
   CHECK scan_chains: 12 chains of 1278 to 1279 flops traced from scan_in to scan_out: PASS
   CHECK scan_flush: 12 of 12 chains pass (256 bits each): PASS
   CHECK fourstate_rtl: 0 of 64 cycles after reset with an unknown control output: PASS
   CHECK fourstate_netlist: 0 of 64 cycles after reset with an unknown control output: PASS

================================  =========
figure                            r04
================================  =========
setup slack, func, SS             +14.9 ps
hold slack, func, SS / TT / FF    +19.1 / +9.7 / +3.6 ps
clock skew, port skew             20.9 ps, 7.4 ps
clock slew at TT                  43.2 ps
power, workload                   64.3 mW (49.3 mW SRAMs)
static drop                       0.82%
cells (synthesis, routed)         51,615 by sign-off's count, 56,996
core area                         59,446 um2
================================  =========

What was not checked: DRC outside the 128 sampled windows, and
antennas, for which the kit has no rules. The SRAMs have no layout in
the kit and are taken as their LEF pins by DRC and LVS. Timing and
power that involve the SRAMs rest on their typical-only view.

RTL freeze is declared with this run. The outline stays at the core of
277.99 by 213.84 um that the specification derives.
