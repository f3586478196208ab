r03: mutants on the RTL as read for mutation
============================================

The first ``--only mutants`` run stopped before drawing a mutant::

   ERROR mutants      0 of 1 items passed
         error run: with no mutant on, run test=workload of pnc_tb does not pass on the
         RTL as Yosys reads it: ... BENCH ERROR axi: read data changed before rready

Diagnosis from a waveform of the same build: ``rready`` fell at the
handshake edge, and the netlist form of the register block kept
``rvalid`` high one ``axi_clk`` longer, because the simulator let a flop
see an input that the bench assigned at that same clock edge either at
that edge or one edge late. The RTL read it in time, so only the
netlist form failed. The RTL was not at fault.

Fix in the testbench: every input is now driven 0.1 ns after each
``clk`` edge, and every output judged there, so the bench behaves alike
on any legal scheduling. New cases then killed the survivors: illegal
sets both as pending commit and as active set, ``M`` = 40, early starts
85 and 87 samples into a 4x2 symbol (the flushed-bank path), and byte
strobes on PTRS, SCRAM and SYMNUM.

===========================  =========  ==========
draw                         all        control
===========================  =========  ==========
bench fix only               30 of 30   16 of 20
final bench                  30 of 30   19 of 20
bar                          26 of 30   14 of 20
===========================  =========  ==========

The one survivor (``pnc_ring_ctrl``, ``queued[head]`` read as
``queued[0]``) is argued equivalent, not proved: a queued bank is
always busy, and the assertion ``head_leads_queue`` never fired. With
``--seed 2`` a mutant of ``busy[1]`` in ``admit_ready`` survived; it
shows only when both banks are busy and none is queued, a window of
about 14 to 30 cycles that no test targets yet.
