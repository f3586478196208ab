Scan chains stitched again by clock leaf
========================================

The block's 15,429 scan flops, the 80 spare flops among them, sit on 12
chains of 1,285 to 1,286 flops. Placement stitched them by location
after the first global placement, before the clock tree existed. The
tree builder then put them on 1,088 leaf nets of 2 to 41 flops (11 in
the middle), and on the tree database 8,111 of the flop-to-flop links
joined two different leaves. A link from QN to SI has no logic in it,
so wherever the capturing flop's clock arrives later than the launching
flop's, hold repair at FF pads the link. On the r07 layout, rebuilt
here from ``e195b24``, that came to 1,329 of the 4,327 hold buffers.

Cause and fix
-------------

The clock stage now stitches the chains again right after the trees
are built (``flow/scan_reorder.tcl``, sourced from ``flow/cts.tcl``),
before the SRAM clock taps and before the spare flops are marked
dont-touch. odb refuses to move a pin of a dont-touch instance, and the
spare flops are on the chains.

* Every scan input and the first buffer of each scan output's port run
  come off their nets, and the lockup latches are removed. Buffers left
  driving nothing go too. These were the three leaf buffers that the
  tree builder had given to the old latches alone. The nets behind the
  ``scan_in`` port buffers are kept.
* The flops are grouped by the net on their CLK pin. The leaves fill
  the chains from north to south by the y of their centres, and a leaf
  that overfills a chain gives its southern flops to the next one, so
  the chains stay balanced to one flop.
* In each band the leaves are taken from west to east and the order is
  shortened by reversing stretches of it, with the chain's ``scan_in``
  and ``scan_out`` pins as fixed ends. Inside a leaf the walk starts at
  the flop nearest to where the walk stands and ends at the flop
  nearest to the next leaf, and is shortened in the same way.
* The flops of each clock stay together in a chain, and a ``DLLx1`` on
  the launching flop's leaf joins the two clocks. The order goes to
  ``build/flow/cts/scan_chains.txt``, which ``make final`` copies for
  the checks.

Chain N still runs from ``scan_in[N]`` to ``scan_out[N]``, every flop
still inverts, and each output's port buffer takes the chain's last
net. The links that change leaf fall to 1,087, so that every leaf is
entered once, apart from the 11 leaves that are split between two
chains.

Results
-------

Both layouts were built with ``make final`` in the same clone, with
placement unchanged. Hold buffers are from ``make report-hold-buffers``
and slack from the final stage report (``build/flow/final/report.txt``).
Routed wire was summed over the final DEF. The nets that reach scan
inputs include the nets of hold buffers in front of them and the
functional loads of each QN net.

===============================================  ====================  ===================
                                                 before (``e195b24``)  after (``1bb936a``)
===============================================  ====================  ===================
hold buffers, all                                4,327                 3,297
hold buffers at SRAM inputs                      2,403                 2,561
hold buffers at scan inputs                      1,329                 166
hold buffers at data inputs                      594                   569
hold buffers at logic inputs                     1                     1
chain lengths (flops)                            1,285 to 1,286        1,285 to 1,286
lockup latches                                   3 (chains 9 to 11)    3 (chains 9 to 11)
links between different leaves                   8,111                 1,087
scan links at the clock stage, estimated (um)    30,092                31,316
routed wire of nets that reach scan inputs (um)  99,664                101,693
routed wire of all nets (um)                     354,806               356,717
cells                                            60,698                59,616
SLVT share                                       4.7%                  4.9%
setup WNS at SS / FF (ps)                        +16.5 / +142.6        +15.6 / +139.5
hold WNS at SS / FF (ps)                         +25.5 / +8.3          +11.6 / +9.2
hold WNS in shift at SS / FF (ps)                +25.5 / +8.3          +11.6 / +9.2
===============================================  ====================  ===================

The least hold slack at SS is now on ``scan_in[11]`` into the first
flop of chain 11 (``u_input.write_i[61]``), a port path that repair
brought to its 10 ps margin. At FF it is ``rst$_DFF_P_/D`` and three
scan inputs at 9.2 to 9.5 ps.

Of the 166 buffers that still end at scan inputs, 143 are on 141 links
between leaves, 19 on the ten links from a ``scan_in`` port buffer into
the first flop, and 3 on links inside a leaf. The skew estimated at the
clock stage is within 2 ps either way at three quarters of the leaf
changes, and it does not pick out the links that repair pads. On the
first version, 26 of the 409 links whose capturing leaf was estimated
0 to 2 ps early were padded all the same. On the tree
database we tried charging a link into a later leaf up to 16 um of
length a picosecond in the leaf order. It took the estimated changes
into a later leaf only from about 550 to 520 and lengthened the links
by 4%, so it was not kept.

The SRAM inputs gained 158 buffers. Most of them are one more buffer on
the write data from the slot registers of subarray 0 (99 pins of
``g_sub[0].u_ring.u_sram_even.u_ram`` went from two buffers to three).
Those registers' QN nets, which carry the SRAM input and the next scan
input, now average 3.2 um of routed wire against 5.7 um, so the write
data leaves them earlier. The buffers are not shared with scan inputs
in either layout.

The routed wire is not a steady figure. The layout of commit
``307cbc5``, which differs from the final one only in the three leaf
buffers, had 100,761 and 352,201 um, so the 2,000 um between the two
columns is within what a small change moves. We read the wire as
unchanged. A first version
that walked each band as a serpentine of sub-rows (``f180d3e``) gave
33,140 um of estimated links, 165 buffers at scan inputs and 3,285 in
all.

Checks
------

``make check-scan`` and ``make checks`` on the layout after the change,
against the same targets on the layout before it:

=========================  ================================  ======================================
check                      before                            after
=========================  ================================  ======================================
``scan_chains``            PASS, 1,285 to 1,286 flops        PASS, 1,285 to 1,286 flops
``scan_flush``             PASS, 12 of 12 chains             PASS, 12 of 12 chains
``utilization``            PASS, 55.6% routed                PASS, 55.5% routed
``slvt_share``             PASS, 4.7%                        PASS, 4.9%
``clock_trees``            PASS, clk skew 19.2 ps at SS      PASS, clk skew 18.9 ps at SS
``exit_slack``             PASS, worst 16.3 ps (dm_ready)    PASS, worst 14.6 ps (dm_ready)
``fourstate_rtl``          PASS                              PASS
``fourstate_netlist``      PASS                              PASS
``unread_registers``       PASS                              PASS
``abstract``               PASS                              PASS
``timing_models``          PASS, within 0.5 ps               FAIL against ``views/``, PASS within
                                                             1.7 ps against views of this layout
``spares``                 PASS, 34.7 um                     PASS, 34.7 um
=========================  ================================  ======================================

::

   CHECK scan_chains: 12 chains of 1285 to 1286 flops traced from scan_in to scan_out, each as build/flow/final/scan_chains.txt lists it vs 12 chains balanced to one flop: PASS
   CHECK scan_flush: 12 of 12 chains pass (1285 to 1286 flops, 256 bits each) vs all 12: PASS
   CHECK timing_models: worst difference +30.8 ps (rst_n ss hold), 8 of 28 outside (...) vs model slack within 5 ps of flat at SS and FF: FAIL
   CHECK timing_models: worst difference -1.7 ps (sa_inputs ff setup) vs model slack within 5 ps of flat at SS and FF: PASS

The first ``timing_models`` line compares the committed views, which
were made from the r07 layout, with the new layout. The second is
``make views`` followed by ``make check-timing-models
CHECKS_VIEWS=build/flow/views/handoff``. ``make checks`` stops at the
failing check, so ``make check-spares`` was run on its own.

Sign-off
--------

``signoff run signoff/pnc.toml --only slack,electrical -j 4`` on the
final layout after the change (r07 read +13.7 ps of setup and +7.8 ps
of hold in its whole run):

::

   PASS  electrical   13 of 13 items passed, 264 s
   PASS  slack        36 of 36 items passed, 265 s
   figures: period_ns=0.8889 setup_slack_ns=0.013795 hold_slack_ns=0.008392
   SIGNOFF PARTIAL pnc (not signed off): 2 passed; not run: lock, design, bench, ...

Not done
--------

* The committed views were not renewed. They belong to the signed-off
  r07 layout, and ``make update-views`` waits for a sign-off of this
  one.
* The specification (section Scan) and the reason of sign-off's
  ``[[inserted]]`` entry still say that the chains are stitched after
  the first global placement.
* The planted faults were not run. Their positions in the new order
  (chains 3 and 4 at position 600, chain 5 at 700) are flops.
* Equivalence was not run again. It proves the placed netlist, which
  this change does not touch. The scan flush is a zero-delay
  simulation.
* The whole sign-off was not run. Only its ``slack`` and
  ``electrical`` checks were, above.
