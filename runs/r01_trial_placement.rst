r01: trial netlist placed
=========================

The first synthesis of the whole RTL at SS, with LVT and RVT cells and
every register kept, gave 52,917 cells, 15,362 of them registers, and
30,659 um2 with the SRAMs (22,015 um2 of SRAM Liberty area). That is
within 2% of the planned 52,000, so the planned size stands. With scan
flops the standard cells take 9,764 um2, and 54% utilization at 1.3:1
gives a core of 278.0 by 213.8 um.

Placed timing, SS, 5% OCV, 27 ps uncertainty, ideal clocks, worst
setup slack by class:

====================  =========
class                 slack (ps)
====================  =========
ramp loops            92.6
``dm_ready``          36.0
``dm_*`` outputs      167.8
``sa_*`` inputs       205.6
SRAM inputs           480.2
SRAM outputs          575.9
estimate chain        36.3
====================  =========

Worst overall +20.8 ps, so the placed design is inside 5% of the
period and the flow went on to the clock trees without an RTL change.
An earlier RTL revision had missed by 41 ps in the combiner, and a 5%
late margin in synthesis turned that into +22 ps.

What was not checked here: hold (no clock tree yet), and routing.
The west strip came out mostly empty, with placement denser in the
middle band and the east region. It routed later without overflow, so
it was left as it is.

The size parameter is refused at elaboration for any value but 4. With
``LANES`` = 2 Verilator's lint stops with::

   %Error-MODMISSING: rtl/pnc.sv:46:5: Cannot find file containing module:
   'pnc_lanes_must_be_4_for_the_96_cycle_bound'

and Yosys's elaboration of the same top fails alike.
