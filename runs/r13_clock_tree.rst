r13: the landscape clock tree again
===================================

Release 1.4 changes the shared clock stage, so the landscape layout of
release 1.3 (r11) was built again as r13 from the same netlist and
placement, and signed off at both grades. This record traces the two
clock items carried from r11 and gives the fixes and their figures.
The portrait derivative built with the same stage is r14
(``runs/r14_portrait.rst``).

SRAM clock lead
---------------

On r11 the SRAM of subarray 1, odd words, was tapped at 72.8 ps at FF
and led its read registers by 77.9 ps on the final layout (the check's
extraction, with via resistance), 2.9 ps over the 40 to 75 ps window.
We followed it through the stages:

=====================================================  ============  ======
step                                                   lead at FF    change
=====================================================  ============  ======
tap chosen (clock stage log)                           72.8 ps
lead with the tap in place (the log used the read      73.2 ps       +0.4
registers' mean from before the tap)
later taps load the tree above its read registers      73.8 ps       +0.6
legalizing the tap buffers, which had been timed on    75.3 ps       +1.5
top of their drivers
repair at the clock stage and at routing               75.8 ps       +0.5
extraction without, then with via resistance           77.9 ps       +2.1
=====================================================  ============  ======

The SRAM's clock pin stayed at 99.5 ps. Nearly all of the movement was
in the read registers' mean, and the choice itself accepted any lead up
to exactly 75 ps, so nothing was left for what followed. Each tap try is
now legalized before it is timed, judged against the registers' mean
with the tap in place, and chosen a second time once all taps stand.
The choice keeps 8 ps below the window's top. A first rebuild aimed at
50 ps left one SRAM at 41.4 ps, since leads still moved by -5.7 to
+6.1 ps after the choice, so the aim is now 55 ps (Specification, SRAM
clocks). The clock-tree check judges every SRAM's lead at FF on the
final layout, and it failed on r11::

   SRAM clock lead at ff:  77.9 ps ahead of 256 read registers, outside the window, g_sub[1].u_ring.u_sram_odd.u_ram
   CHECK clock_trees 1250 MHz: ... SRAM leads ff 43.9 to 77.9 ps (8 SRAMs) ...: FAIL

On r13 the leads at FF are 43.2 to 60.6 ps, and on r14 42.2 to
59.4 ps. Where the tree's levels leave no net between a lead under
50 ps and one over 67 ps, the lower is taken, which is why both
layouts still have leads of 42 to 44 ps.

Core clock skew and insertion of r11
------------------------------------

On r11 ``clk`` skew at SS rose from r09's 12.5 to 22.6 ps and insertion
from 271.2 to 289.1 ps (``make check-clock-trees``). The rise was in
place when the tree builder finished: its report gave 262.5 to
272.2 ps on r09 and 268.6 to 290.5 ps on r11, the stage reports then
moved by under 2 ps, and no clock cell was resized or added after the
tree. The clock stage's scripts and settings were the same in both
builds, only the period differed.

=========================================  ================  ================
figure                                     r09 (888.9 ps)    r11 (800 ps)
=========================================  ================  ================
skew, insertion at SS (check)              12.5, 271.2 ps    22.6, 289.1 ps
tree builder latency                       262.5 to 272.2    268.6 to 290.5
root                                       BUFx8, splits in  three buffers in
                                           two at 48.9 ps    a row, first
                                                             split at 99.8 ps
nodes fanning out at about 135 ps          7                 3
split point to clock gate                  173 um, 47.8 ps   296 um, 59.6 ps
registers by cells from the port           8: 13,644         9: 12,487,
                                                             10: 1,884
mean arrival, gated and free               265.0, 265.6 ps   280.6, 278.6 ps
=========================================  ================  ================

On the r11 placement the builder put a chain of three buffers at the
root and split into three branches where r09 had seven. The branches
ran longer wires to the clock gates and most registers sat one level
deeper, which added about 15 ps to every arrival and 18 ps to the
latest. The skew came from one free western subtree (96 registers of
the input stage, the angle unit, spares and correlators under one
BUFx6f) that arrived 7 to 10 ps ahead of the rest. The ramps' registers,
which the 1.3 RTL change moved, lay inside the bulk. Why the builder
chose that root was not separated from the placement and the period.

The clock stage now sizes the root's chain down to the first split
for the earliest arrival, which moves every register alike, and
resizes each leaf whose registers lie more than 8 ps from the mean at
SS or FF. On the portrait placement the builder again put two BUFx4 in
a row at the root, for 320 ps of latency, and the sizing took the
tree to 283.5 ps at the clock stage.

=========================================  ============  ============  ============
``make check-clock-trees``, 1125 MHz       r11           r13           r14
=========================================  ============  ============  ============
``clk`` skew, insertion at SS              22.6, 289.1   18.0, 287.0   17.8, 284.4
``clk`` skew, insertion at FF              17.4, 188.0   17.0, 192.2   20.0, 186.5
``axi_clk`` skew, insertion at SS          2.5, 265.4    2.6, 271.6    4.0, 277.4
SRAM leads at FF                           43.9 to 77.9  43.2 to 60.6  42.2 to 59.4
=========================================  ============  ============  ============
