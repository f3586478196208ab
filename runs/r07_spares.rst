r07: spare cells in the base layers, signed off again
======================================================

Release 1.1 adds spare cells to the layout, so that a fix found after
the base masks can be made in metal only. The RTL is r05's. The
specification (section Spare cells) derives the mix, the number and the
placement rule. This record gives what the spares cost and what had to
change in the flow to keep the targets.

What changed
------------

* **Spares.** ``flow/spares.tcl`` runs after global placement and
  places 40 clusters of 13 spares (two NAND2, two NOR2, two INV, AOI21,
  OAI21, AO22, XOR2, BUF, two scan flops) and a tie cell each: 520
  spares, 1.0% of the 51,684 cells of synthesis. Every register is
  within 34.7 um of a cluster along the axes (the check's limit is
  40 um). Five clusters among register-block flops carry one spare flop
  on ``axi_clk``.
* **SRAM clock taps.** The first layout with spares missed the skew
  target: 32.3 ps at the clock stage and 33.6 ps routed. The SRAM taps
  added 16 ps of it, because two SRAM buffers stood at their SRAM pins
  and hung 100 um of wire on tree nets that fed whole branches (the
  latest registers, behind the input stage's clock gate, went from
  283.5 to 299.3 ps). Each SRAM buffer now stands beside the driver of
  the net that it taps, and the long wire hangs on the buffer. The
  reach of a tap is 200 um, and distance weighs 0.05 ps/um in the
  choice.
* **Scan-enable nets.** A whole run on that layout failed one item of
  ``electrical``: ``u_input.u_data_gate.u_icg/SE`` at 337 ps of slew
  against 320 ps. The tree builder had moved that clock gate 180 um
  west to its registers, and the scan-enable net that placement had
  buffered for it stayed where it was. Both modes hold ``scan_en``
  constant, so repair saw no slew on those nets. They are now repaired
  once more after the tree, in a scene of the functional constraints
  without that case. The spare flops' scan enable also comes from the
  nearest register's branch of the tree: at first all 80 sat on one net
  across the die.
* **Clock tree.** From one placement to the next the core clock's
  latest insertion moved between 270 and 307 ps with the tree builder's
  own cell spacing. Four variants were built on the same placement
  (insertion at the clock stage): a strong root buffer (298.8 ps), 40
  sinks a cluster (293.3 ps), a 45 ps limit at the registers
  (287.9 ps), 150 um between cells (268.0 ps), and the last two
  together (266.8 ps, 10.2 ps of skew in the tree), which the flow now
  uses.
* Design repair at placement keeps a tenth of each slew limit in hand.

Whole sign-off
--------------

``make signoff-record`` on the tree of commit ``d8004a6``:

::

   SIGNOFF PASS pnc: 30 passed; not applicable: frozen, antenna, levels, record
   setup/func/SS 0.013721 ns (at least 0), dm_ready to u_output.dm_valid$_DFFE_PP_/D
   hold/func/FF 0.007782 ns (at least 0), u_input.correlator_q[12]$_DFF_P_/QN to u_input.middle_q[15]$_DFF_P_/SI
   drop/VSS 0.95243 % (at most 2), 6.67 mV at clkbuf_leaf_7_clk (144.774, 154.98)
   total 64.96 mW on the run test=workload, mode func, corner TT
   CHECK spares: 520 spare cells in 40 clusters, every register within 34.7 um of one (...), vs 40 um, 0 faults: PASS
   CHECK clock_trees: clk ss skew 19.2 insertion 260.8 ps (15243 registers), ...: PASS
   CHECK exit_slack: worst 16.3 ps (... dm_ready_in 16.3, dm_out 111.7) vs not negative: PASS

All twelve own checks passed on the same layout. The views were
written again; the abstract is unchanged, and the timing models and
the SDC differ by the new clock arrivals.

Cost
----

Before is r06 (release 1.0, sign-off of ``c7d8279``), after is r07.

==================================  ==============  ==============
figure                              r06 (1.0)       r07 (1.1)
==================================  ==============  ==============
placed cells                        58,184          60,698
standard-cell area                  10,242 um2      10,497 um2
utilization, final                  55.2%           55.6%
hold buffers (flow)                 2,388           4,327
scan chains                         1,278 to 1,279  1,285 to 1,286
setup slack, SS                     +32.1 ps        +13.7 ps
hold slack, worst corner            +4.7 ps         +7.8 ps
``dm_ready`` into the block         48.4 ps         16.3 ps
clock skew / insertion, SS          24.2 / 269.7    19.2 / 260.8
power (TT, workload)                64.46 mW        64.97 mW
static drop, worst rail             0.87%           0.95%
SLVT share                          6.4%            4.7%
==================================  ==============  ==============

The spares and their tie cells take 560 cells and 72.9 um2 (1.82 um2 a
cluster, from the cells' LEF sizes). Most of the rise in cells is hold
buffers, 1,939 more. On an earlier trial of this layout, sorted by the
pin that each chain of hold buffers ends at, the added ones went onto
scan inputs and onto the inverters in front of the SRAM write data; the
final layout was not sorted so. Setup at SS fell to 13.7 ps on
``dm_ready`` into the output register, whose budget counts from the
mean clock arrival, and stays met.

Unchecked and open
------------------

* The SRAM clocks lead their read registers by 50 to 89 ps after
  routing, where the plan asks for about 50 ps. The taps are chosen on
  the clock stage's estimates, which read the long buffer-to-SRAM wires
  slower than extraction does. Every SRAM path meets timing.
* The hold buffer count nearly doubled. Traced after this record was
  written, with ``make report-hold-buffers`` (``scripts/hold_buffers.py``,
  which follows each chain of hold buffers, and any buffers and
  inverters after it, to the pins that it ends at) on the r07 final
  netlist and on the r06 one rebuilt from commit ``1e862a5``:

  ============  =======  =======
  chain ends    r06      r07
  ============  =======  =======
  SRAM input    667      2,403
  scan input    1,164    1,329
  data input    556      594
  other         1        1
  all           2,388    4,327
  ============  =======  =======

  1,736 of the 1,939 added buffers feed SRAM inputs, now 246 to 377 for
  each SRAM where r06 had 3 to 208. At the clock stage each SRAM clock
  led its read registers by 46 to 53 ps (the clock stage's log), as
  planned; why hold repair then needed more buffers at the SRAM inputs
  than on r06, whose SRAM clock buffers stood at the SRAM pins, was not
  traced further. The buffers cost area and power (both counted in the
  table above), not timing.
