r06: closure of the hand-off review, and the whole sign-off again
=================================================================

A reading of r05 as a block owner would read it before the hand-off
found seven points. This run closes them on the same RTL, and the
whole sign-off passes again on the new layout. The five worst paths,
the hold tables, the placement figures and the own checks below are
all from this layout.

What changed
------------

* **Outline.** ``CORE_AREA`` in ``flow/settings.tcl`` now holds the
  core frozen at r04 (277.99 by 213.84 um). The floorplan stops with a
  message if the netlist takes more than 55% of it: with a core 10 um
  narrower it stopped at 55.8%. The utilization check also holds both
  the floorplan and the final core to the frozen outline. The
  floorplan built from r05's netlist was unchanged.
* **Registers that nothing reads.** A new check
  (``make check-unread-registers``) walks back from the output ports
  and SRAM inputs through every cell input and lists each register
  that is never reached. It found none of the 15,354 registers of the
  synthesized netlist. The 117 tag flops of lanes 1 to 3 that r05's
  notes listed were never in any netlist: synthesis removes a register
  whose output goes nowhere, and only lane 0 carries its tag (39
  flops, all read by the combiner and the bank release). The notes of
  r05 were wrong, and no RTL change was needed. With one lane-1 tag
  flop put back into a copy of the netlist, the check fails on it.
* **SRAM input hold.** See the hold section below.
* **Hold margin.** Flat timing at a top has read hold inside a block 4
  to 6 ps worse than the block alone (sign-off's notes on closing,
  section "asap7, at 20,000 cells and more"; not measured on this
  block, which has no top here), so hold is now repaired to 10 ps
  before routing and 7 ps after (5 and 2 before). The extra hold
  buffers took the flow's setup at SS to 14 ps, so setup repair now
  keeps a 15 ps margin.
* **Supply pins** on M8 as well as M9, which the abstract lacked.
* **Views.** The timing models and the parasitics view now come from
  OpenROAD's extraction, which sign-off reads, and are written with a
  gate's inputs timed one by one, as sign-off times them. The new
  model check failed 15 of 28 port groups on r05's views (worst
  12.9 ps), then one group (``dm_ready`` SS setup, -5.8 ps) with the
  extraction fixed, and passes on r06 within 1.5 ps.
* **Testbench.** Two new cases in ``+test=errors`` (see
  ``runs/mutants.rst`` and the design review table): a dropped symbol
  that ends after 86 samples, and the status-clear sweep pinned to its
  cycle.

The flow's own final report, r05 and r06::

   r05  cells 56609, SLVT 8.4%, hold buffers 937,  ss setup 33.4, ff hold 3.6 ps
   r06  cells 58184, SLVT 6.4%, hold buffers 2388, ss setup 26.4, ff hold 7.4 ps

Whole sign-off
--------------

``make signoff-record`` on commit ``c7d8279`` ran the own checks and
then the whole sign-off with ``--record``::

   PASS  slack        36 of 36 items passed
   PASS  rebuilt      5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       14 of 14 items passed
           note: 8 faults are planted only at a release
   SIGNOFF PASS pnc: 30 passed; not applicable: frozen, antenna, levels, record

The five worst setup paths at SS in sign-off's report
(``timing/func/SS/setup.rpt``)::

   +32.1 ps  g_sub[0].u_rotator.g_iteration[11].tag[0] -> u_combiner.high_x[3][23]   lane 0 to combiner
   +36.0 ps  u_divider_middle.remainder[0] -> u_divider_middle.remainder[2]         slope divider
   +36.2 ps  g_sub[0].u_rotator.g_iteration[11].tag[0] -> u_combiner.high_x[1][23]   lane 0 to combiner
   +36.7 ps  u_divider_middle.remainder[0] -> u_divider_middle.remainder[6]         slope divider
   +37.1 ps  g_sub[0].u_rotator.g_iteration[11].y[11] -> u_combiner.high_y[0][25]   lane 0 to combiner

The lane 0 paths start at its last stage's tag (the sample's bank),
which selects the weights of all four products in the combiner.

Ramps and the demapper link (``make check-exit-slack``, setup at SS)::

   ramp 0  into theta and slope 241.8 ps, out of them 161.9 ps
   ramp 1  into theta and slope 234.9 ps, out of them 122.0 ps
   ramp 2  into theta and slope 248.4 ps, out of them 193.7 ps
   ramp 3  into theta and slope 230.2 ps, out of them 184.1 ps
   dm_ready to its registers     48.4 ps   dm_ready -> u_output.dm_start
   output registers to dm_*     107.6 ps

Hold by class
-------------

``make report-hold`` lists the 20 worst hold paths at each corner over
both modes, one to an endpoint, with the project's extraction. At FF,
19 end on SRAM data inputs and one on a scan input; at SS, all 20 are
scan paths (the SI pins of functional registers, some timed in both
modes). No clock-crossing path and no other functional path is among
them::

   corner mode  slack  class       path
   ff  func     6.8  SRAM input  g_sub[3].u_ring.g_slot[7].slot_sample[24]$_DFF_P_/QN -> g_sub[3].u_ring.u_sram_odd.u_ram/wd_in[248]
   ff  func     7.1  SRAM input  g_sub[2].u_ring.g_slot[6].slot_sample[29]$_DFF_P_/QN -> g_sub[2].u_ring.u_sram_odd.u_ram/wd_in[221]
   ff  func     7.1  scan        g_sub[1].u_ring.g_slot[6].slot_sample[25]$_DFF_P_/QN -> g_sub[1].u_ring.g_slot[7].slot_sample[24]$_DFF_P_/SI
   ff  func     7.2  SRAM input  g_sub[2].u_ring.g_slot[6].slot_sample[28]$_DFF_P_/QN -> g_sub[2].u_ring.u_sram_odd.u_ram/wd_in[220]
   ff  func     7.3  SRAM input  g_sub[2].u_ring.g_slot[5].slot_sample[22]$_DFF_P_/QN -> g_sub[2].u_ring.u_sram_odd.u_ram/wd_in[182]
   ff  func     7.4  SRAM input  g_sub[2].u_ring.g_slot[3].slot_sample[19]$_DFF_P_/QN -> g_sub[2].u_ring.u_sram_odd.u_ram/wd_in[115]
   ff  func     7.4  SRAM input  g_sub[2].u_ring.g_slot[5].slot_sample[0]$_DFF_P_/QN -> g_sub[2].u_ring.u_sram_odd.u_ram/wd_in[160]
   ff  func     7.4  SRAM input  g_sub[2].u_ring.g_slot[5].slot_sample[4]$_DFF_P_/QN -> g_sub[2].u_ring.u_sram_odd.u_ram/wd_in[164]
   ff  func     7.5  SRAM input  g_sub[2].u_ring.g_slot[6].slot_sample[10]$_DFF_P_/QN -> g_sub[2].u_ring.u_sram_odd.u_ram/wd_in[202]
   ff  func     7.5  SRAM input  g_sub[2].u_ring.g_slot[6].slot_sample[8]$_DFF_P_/QN -> g_sub[2].u_ring.u_sram_odd.u_ram/wd_in[200]
   ff  func     7.6  SRAM input  g_sub[0].u_ring.g_slot[3].slot_sample[29]$_DFF_P_/QN -> g_sub[0].u_ring.u_sram_odd.u_ram/wd_in[125]
   ff  func     7.6  SRAM input  g_sub[2].u_ring.g_slot[3].slot_sample[11]$_DFF_P_/QN -> g_sub[2].u_ring.u_sram_odd.u_ram/wd_in[107]
   ff  func     7.6  SRAM input  g_sub[2].u_ring.g_slot[5].slot_sample[15]$_DFF_P_/QN -> g_sub[2].u_ring.u_sram_odd.u_ram/wd_in[175]
   ff  func     7.6  SRAM input  g_sub[2].u_ring.g_slot[5].slot_sample[30]$_DFF_P_/QN -> g_sub[2].u_ring.u_sram_odd.u_ram/wd_in[190]
   ff  func     7.6  SRAM input  g_sub[2].u_ring.g_slot[5].slot_sample[9]$_DFF_P_/QN -> g_sub[2].u_ring.u_sram_odd.u_ram/wd_in[169]
   ff  func     7.6  SRAM input  g_sub[2].u_ring.g_slot[6].slot_sample[18]$_DFF_P_/QN -> g_sub[2].u_ring.u_sram_odd.u_ram/wd_in[210]
   ff  func     7.6  SRAM input  g_sub[3].u_ring.g_slot[7].slot_sample[18]$_DFF_P_/QN -> g_sub[3].u_ring.u_sram_odd.u_ram/wd_in[242]
   ff  func     7.7  SRAM input  g_sub[2].u_ring.g_slot[3].slot_sample[28]$_DFF_P_/QN -> g_sub[2].u_ring.u_sram_odd.u_ram/wd_in[124]
   ff  func     7.7  SRAM input  g_sub[2].u_ring.g_slot[6].slot_sample[14]$_DFF_P_/QN -> g_sub[2].u_ring.u_sram_odd.u_ram/wd_in[206]
   ff  func     7.7  SRAM input  g_sub[2].u_ring.g_slot[6].slot_sample[16]$_DFF_P_/QN -> g_sub[2].u_ring.u_sram_odd.u_ram/wd_in[208]
   ss  func    21.8  scan        u_angle.unwrap_step[7]$_DFFE_PP_/QN -> u_phase_table.g_bank[1].g_group[5].g_sub[0].entry_phase[3]$_DFF_P_/SI
   ss  func    23.4  scan        u_angle.unwrap_step[2]$_DFFE_PP_/QN -> g_sub[0].u_rotator.quadrant_z[1]$_DFF_P_/SI
   ss  func    24.6  scan        g_sub[1].u_rotator.g_iteration[9].g_angle.z[21]$_DFF_P_/QN -> g_sub[1].u_rotator.g_iteration[10].y[4]$_DFF_P_/SI
   ss  func    25.7  scan        u_angle.cordic_z[12][3]$_DFFE_PP_/QN -> u_angle.cordic_z[13][1]$_DFFE_PP_/SI
   ss  shift   25.7  scan        u_angle.cordic_z[12][3]$_DFFE_PP_/QN -> u_angle.cordic_z[13][1]$_DFFE_PP_/SI
   ss  func    26.0  scan        u_divider_last.remainder[0]$_DFFE_PP_/QN -> u_divider_last.busy$_DFFE_PP_/SI
   ss  shift   26.0  scan        u_divider_last.remainder[0]$_DFFE_PP_/QN -> u_divider_last.busy$_DFFE_PP_/SI
   ss  func    26.2  scan        u_angle.cordic_tag[16][0]$_DFFE_PP_/QN -> u_angle.phase_kept[8]$_DFFE_PP_/SI
   ss  shift   26.2  scan        u_angle.cordic_tag[16][0]$_DFFE_PP_/QN -> u_angle.phase_kept[8]$_DFFE_PP_/SI
   ss  func    26.7  scan        g_sub[1].u_rotator.g_iteration[1].x[2]$_DFF_P_/QN -> g_sub[1].u_rotator.g_iteration[2].x[0]$_DFF_P_/SI
   ss  func    26.8  scan        u_divider_first.remainder[2]$_DFFE_PP_/QN -> u_divider_first.divisor_held[1]$_DFFE_PP_/SI
   ss  shift   26.8  scan        u_divider_first.remainder[2]$_DFFE_PP_/QN -> u_divider_first.divisor_held[1]$_DFFE_PP_/SI
   ss  func    27.3  scan        u_angle.partial_product[1][4]$_DFFE_PP_/QN -> u_angle.partial_product[1][6]$_DFFE_PP_/SI
   ss  shift   27.3  scan        u_angle.partial_product[1][4]$_DFFE_PP_/QN -> u_angle.partial_product[1][6]$_DFFE_PP_/SI
   ss  func    27.8  scan        g_sub[1].u_rotator.g_iteration[3].g_angle.z[21]$_DFF_P_/QN -> g_sub[1].u_rotator.g_iteration[4].x[18]$_DFF_P_/SI
   ss  func    28.2  scan        g_sub[1].u_rotator.g_iteration[2].x[3]$_DFF_P_/QN -> g_sub[1].u_rotator.g_iteration[2].y[3]$_DFF_P_/SI
   ss  func    28.5  scan        g_sub[1].u_rotator.g_iteration[7].g_angle.z[21]$_DFF_P_/QN -> g_sub[1].u_rotator.g_iteration[7].x[16]$_DFF_P_/SI
   ss  func    29.1  scan        g_sub[2].u_rotator.g_iteration[7].x[9]$_DFF_P_/QN -> g_sub[2].u_rotator.g_iteration[7].x[8]$_DFF_P_/SI
   ss  func    30.1  scan        g_sub[1].u_rotator.g_iteration[9].x[11]$_DFF_P_/QN -> g_sub[1].u_rotator.g_iteration[10].y[0]$_DFF_P_/SI
   ss  func    30.5  scan        g_sub[0].u_rotator.g_iteration[3].g_angle.z[21]$_DFF_P_/QN -> g_sub[0].u_rotator.g_iteration[3].x[6]$_DFF_P_/SI

Sign-off reads the worst SRAM input 2 ps lower (+4.7 ps at FF, on
``g_sub[0].u_ring.u_sram_even``). Its report lists only the first
paths of each clock, so it does not show the worst end of another
kind under ``clk``; under ``axi_clk`` that is ``s_axi_rready`` at
+9.7 ps. The message of commit ``cd1ca84`` calls 9.7 ps the worst of
all other ends, which the report does not show: on the project's
extraction a scan input keeps 7.1 ps.

In r05 the worst FF hold ends were SRAM inputs at +4.7 ps on the
project's extraction. The SRAM view is typical only. We measured
every other SRAM path on r05 at SS and FF: input setup kept 299 ps,
the read paths 608 ps of setup and 133 ps of hold, and input hold at
SS 80 ps. The kit's flop clock-to-output moves 29% from TT to FF and
52% to SS, so only input hold at FF lies within the spread that the
typical view leaves out. We therefore raised the SRAM's hold
requirement by 30% (50 to 65 ps) in both modes' constraints, which
sign-off also reads, and let the flow repair to it. A 52% rise at SS
would still leave the SS input hold over 50 ps. The SRAM ends now keep
4.7 ps beyond the uncertainty on the 65 ps requirement, that is
14.7 ps on the 55 ps that the 10% derate of r05 gave. This cost about 750 hold buffers.

Placement and data flow
-----------------------

Cell density over the final layout, 10 um bins, north at the top
(``scripts/density_map.py``; S is a bin mostly under SRAMs)::

       210  000SSS00SS0SSS00SSS0000000000
       200  010SSS2SSSSSSS20SSS0000000000
       190  000SSS3SSSSSSS30SSS0000000000
       180  000SSS3SSSSSSS30SSS0000000000
       170  000SSS3SSSSSSS20SSS0000000000
       160  000SSS5SSSSSSS22SSS0000000000
       150  000SSS5SSSSSSS33SSS2665400000
       140  000SSS4SSSSSSS33SSS3334550000
       130  000SSS41SSSSSS22SSS5300033130
       120  02666655366655524666665656550
       110  01634563015667655556654656460
       100  02544454136665554656336445560
        90  01566421001666645566256556440
        80  000SSS00SS0SSS11SSS4564455200
        70  000SSS2SSSSSSS20SSS0133456300
        60  000SSS3SSSSSSS40SSS2115644000
        50  000SSS3SSSSSSS42SSS3455342000
        40  000SSS2SSSSSSS33SSS5563550000
        30  000SSS4SSSSSSS33SSS2465520000
        20  000SSS5SSSSSSS33SSS3431000000
        10  000SSS5SSSSSSS33SSS0000000000
         0  000SSS20SSSSSS20SSS0000110000

Mean register positions at global placement
(``scripts/unit_places.py``; x in um from the west edge)::

   correlators 0 to 3          x 58 to 70, y 110 to 122   beside ring 0 and 2 channels
   rings 0 and 2 (west pair)   x 66                       SRAM channel
   rings 1 and 3 (east pair)   x 148                      SRAM channel
   phase table (3,548 flops)   x 120 to 205, y 93 to 123  central band
   angle unit                  x 23 to 204                central band
   ramps                       x 136 to 196
   lanes 0 to 3                x 96 to 249                east of the SRAMs
   combiner                    x 239 to 262
   output stage                x 266 to 278               east edge

The core is 55% full, but the SRAMs take 38% of it, so the standard
cells fill only about 28% of the area the SRAMs leave. At the placer's
target density of 0.60 half of that area stays empty, and the placer
leaves it where nothing pulls: the north-east and south-east corners
and the west strip. The west strip was planned for the input registers
and correlators, but each input sample goes both to the ring assembly
registers in the two SRAM channels (x 66 and 148) and to the
correlators, which feed the angle unit in the central band. The
correlators therefore sit at the west channel's mouth and the input
registers spread along the band. Only the port registers stay at the
west edge. The lanes sit east of the SRAMs, pulled by the combiner,
which takes all four lanes, and by the output pins.

r05's placed miss was lane 2's first stage (-117.7 ps), fed from the
south-west channel. On r06 the placed miss is the same path at
-69.3 ps, and repair after the tree closes it. After routing
(``make report-unit-paths``, setup at SS)::

   ring 0 read to lane 0  273.4 ps    lane 0 to combiner  41.6 ps
   ring 1 read to lane 1  192.5 ps    lane 1 to combiner  71.4 ps
   ring 2 read to lane 2  194.3 ps    lane 2 to combiner  45.3 ps
   ring 3 read to lane 3  176.4 ps    lane 3 to combiner  62.2 ps
   input registers to correlators  151.4 ps
   correlators to angle unit       144.0 ps
   angle unit to phase table       277.7 ps
   phase table to ramps            300.7 ps

The ring-read-to-lane paths keep over 176 ps, and the lanes' other end
is the tightest of these groups. A region guide that moved a lane
toward its ring would shorten the first and lengthen the last, because
the distance from an SRAM channel to the combiner is set by the
floorplan and the lane's 13 stages only divide it. The estimate chain
keeps over 144 ps at every step. The present placement therefore
stands, and no guide was added.

Own checks
----------

On the same layout, from ``make signoff-record``::

   CHECK utilization: floorplan 54.2% (final 55.2%), outline 277.99 x 213.84 um, aspect 1.300,
         frozen core 277.99 x 213.84 um kept: PASS
   CHECK slvt_share: 6.4% (3705 of 58184 standard cells, 8 SRAMs left out): PASS
   CHECK clock_trees: clk ss skew 24.2 insertion 269.7 ps, clk ff skew 21.8 insertion 179.1 ps,
         axi_clk ss skew 5.1 insertion 252.9 ps, axi_clk ff skew 6.9 insertion 163.4 ps: PASS
   CHECK exit_slack: worst 48.4 ps (dm_ready_in): PASS
   CHECK scan_chains: 12 chains of 1278 to 1279 flops traced from scan_in to scan_out: PASS
   CHECK scan_flush: 12 of 12 chains pass (256 bits each): PASS
   CHECK fourstate_rtl: 0 cycles with an unknown control output after both resets,
         rst_n alone and axi_rst_n alone: PASS
   CHECK fourstate_netlist: the same on the final netlist: PASS
   CHECK unread_registers: 0 of 15354 registers reach no register, port or SRAM: PASS
   CHECK abstract: 306 signal pins, no differences, VDD and VSS on M8 and M9: PASS
   CHECK timing_models: worst difference -1.5 ps (sa_inputs ff setup), within 5 ps: PASS

Each new check was seen to fail on a planted bad input, and sign-off's
faults check plants them at a release.

================================  ===================  ===================
figure                            r05                  r06
================================  ===================  ===================
setup slack, func, SS             +36.8 ps             +32.1 ps
hold slack, func, SS / FF         +13.7 / +2.4 ps      +22.0 / +4.7 ps
SRAM hold requirement             55 ps                65 ps
clock skew (sign-off)             23.3 ps              25.0 ps
SLVT share                        8.4%                 6.4%
static drop                       1.19%                0.87%
power, workload                   64.5 mW              64.5 mW
cells, routed                     56,609               58,184
standard-cell area                10,139 um2           10,242 um2
================================  ===================  ===================

DRC on ten draws of windows is in ``r06_drc_windows.rst``, and the
mutant draws in ``mutants.rst``. What was not checked: the windows
that no draw reached, the SRAMs' own layout and timing beyond the
typical view, and the 474 compare points of sign-off's RTL check that
rest on random cycles.
