Mutants at three draws
======================

We ran the sign-off mutant check on three draws: the default one,
``--seed 2`` and ``--seed 3``, each as
``signoff run signoff/pnc.toml --only mutants [--seed N] -j 4`` with its
own folder under ``build/signoff/``. Each draw takes 30 mutants over all
modules and 20 more in control logic, against bars of 26 and 14. The
first pass used the bench as committed. The second pass, after one new
case in ``+test=errors``, ran on the working tree after ``ba96675``.
The RTL was the same in both.

Results
-------

The counts are mutants caught by some run. Mutants that sign-off
proved equivalent itself are replaced by new draws and are not counted.

==============  ===========  ==========  ==============  =============
draw            all before   all after   control before  control after
==============  ===========  ==========  ==============  =============
default         30 of 30     30 of 30    19 of 20        19 of 20
``--seed 2``    30 of 30     30 of 30    20 of 20        20 of 20
``--seed 3``    30 of 30     30 of 30    17 of 20        18 of 20
bar             26 of 30     26 of 30    14 of 20        14 of 20
==============  ===========  ==========  ==============  =============

Lines from the second pass::

   default   control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
             note: survivor 104 (control): rtl/pnc_ring_ctrl.sv:73: u_ring_ctrl.head stuck at 0
             as the condition of 'queued[head]', in the logic of u_input.admit_bank
   --seed 2  control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
             19,all,caught,test=errors,"rtl/pnc_ring_ctrl.sv:78: u_ring_ctrl.busy[1] stuck at 0 ..."
   --seed 3  control 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
             109,control,caught,test=errors,"rtl/pnc_input.sv:587: 'e_bank == open_bank' stuck at 0 ..."

Survivors
---------

=======  ======  ===========================================  ==========================================
draw     number  mutant                                       status
=======  ======  ===========================================  ==========================================
default  104     ``pnc_ring_ctrl.sv:73``, ``queued[head]``    proved equivalent at the ring controller's
                 read as ``queued[0]`` in the admission       boundary, under its two input rules
                 logic (``admit_bank``, ``admit_ready``)      (``tests/proofs/ring_ctrl_admit_head``)
seed 2   19      ``pnc_ring_ctrl.sv:78``, ``busy[1]`` stuck   caught by the bank-busy window case of
                 at 0 in ``admit_ready``                      ``+test=errors``, in both passes
seed 3   109     ``pnc_input.sv:587``, ``e_bank ==            caught by the new case "ends after 86
                 open_bank`` stuck at 0 in ``squash_f``       samples" of ``+test=errors``
seed 3   91      ``pnc_divider.sv:52``, bit 3 of the next     proved equivalent
                 ``step`` of ``u_divider_last`` inverted      (``tests/proofs/divider_step_bit3``)
seed 3   92      ``pnc_phase_table.sv:151``, ``table_write``  open: proved only for runs without a core
                 stuck at 1 in the enable of entry bank 0,    reset in the cycle that the angle unit
                 group 7, subarray 3                          loads its table port
=======  ======  ===========================================  ==========================================

**109 (real).** When an early ``sa_start`` drops a symbol, the input
stage clears the valid bits of that symbol's samples in the decode
pipeline. The mutant no longer clears the sample in the sign stage, so
the last PTRS sample of the dropped symbol reaches the correlators and
leaves a stray estimate in the bank that the next symbol takes over.
The existing case ended the dropped symbol after 85 and 87 samples,
which puts its last PTRS sample (sample 84) in the delay stage or
already in the angle unit. The new length of 86 puts it in the sign
stage. On a copy of the RTL with the mutation applied, ``+test=errors``
fails with 20 errors, the first being::

   BENCH ERROR errors cycle 29567: after the end at 86 (M 96, 2x4, slot 11 symbol 8)
   sample 0 of 96: got 5519 5784, expected -8468 -8479

The other ten runs pass on that copy, and all runs pass on the real RTL
(``--only bench``: 15 of 15 items, 48 s). The same copy method shows
mutant 19 of ``--seed 2`` failing ``+test=errors`` in the case "issued
in the window".

**104 (equivalent).** ``queued[head]`` and ``queued[0]`` differ only
with ``head`` = 1. Both branches of the admission logic then give the
same outputs, because a queued bank is always busy and the head always
leads the queue. The miter holds the original and the patched
controller on shared inputs and feeds ``release_valid`` through 13
stages from the lane registers, as ``pnc.sv`` wires the rotation
lanes. Two of the controller's own properties become assumptions
(``admit_takes_free_bank`` and ``drop_needs_open``). These are checked
in every bench run but not proved at the top. ``bank_done`` and the
write side stay free. SymbiYosys proves it by k-induction of depth 20,
from a start of zeros as sign-off's own proofs use, with the
controller's ``head_leads_queue`` and seven invariants of the miter: a
queued bank is busy, a flushed bank is not queued, the drain is the
head's, the open symbol is the newest and not complete, and at most one
release is owed for each bank, by a bank that is busy and not queued.
Two cover points show that the window where the reads differ is
reached (steps 1 and 18). The same miter on the ``busy[1]`` mutant of
``--seed 2`` fails in 3 steps.

**91 (equivalent).** The mutant counts 8, 1, 10, 3, 12, 5, 14, 7, 0, 9
where the divider counts 0 to 9, so ``busy`` falls after the same ten
steps and the quotient is the same. While idle, the count toggles bit 3
but is not read. Two proofs pass: the equivalence check with registers
free from one cycle of ``start``, and the miter by k-induction with
the step mapping as invariant.

**92 (open).** The mutant reloads entry (0, 7, 3) whenever the angle
unit's table port points at it, with or without ``table_write``. The
angle unit loads the port registers and raises ``table_write`` for
them in the next cycle, so the port holds the written values while it
points there, and the reload changes nothing. The miter assumes this
rule of the port and passes by k-induction, with the latch clock gates
of the bench's cell model run at both clock phases (2 minutes).
Without the rule it fails in one step. The rule is broken when a core
reset falls in the cycle of a load: ``table_write`` is cleared and the
entry takes a value that the original does not. We argue, without
proof, that this is never seen. Group 7 is read only for a symbol of 8
groups, whose last table write (group 7, subarray 3) is followed by
``bank_done``, so the entry is rewritten before any drain reads it.

Proofs
------

``tools/prove_mutant.sh NAME RESET`` applies ``tests/proofs/NAME.patch``
to a copy of ``build/source/rtl/`` in ``build/mutants_work/NAME``, runs the
equivalence check on the module with registers paired and then with
registers free from one cycle of the named reset, and then runs
``tests/proofs/NAME.sby`` on the miter in ``tests/proofs/NAME.sv``.

=========================================  ===================  ====================  =========
proof                                      registers paired     registers free        induction
=========================================  ===================  ====================  =========
``ring_ctrl_admit_head rst=1``             not equivalent       not equivalent        passes
``divider_step_bit3 start=1``              no answer            equivalent            passes
``phase_table_entry_enable rst=1``         no answer            not equivalent        passes,
                                                                                      with the
                                                                                      port rule
``regs_symnum_slot_hold axi_rst_n=0``      refused (clock)      refused (clock)       passes
=========================================  ===================  ====================  =========

The equivalence check takes no assumption on inputs. For 104 and 92 it
finds a difference within 8 and 26 cycles of reset, with inputs that
break the rules that the miters assume, so it cannot serve there. A try
on the whole block, with registers free, gave no answer within its 600 s
budget. The registers-paired check cannot pass for any of the
three: 91 and 92 change a register's next value, and 104 differs only
in states that the design never reaches.

The write fix's survivor
------------------------

Sign-off's mutant check on r19 (``signoff run signoff/pnc.toml
--record``, default draw, RTL of ``build/source``) caught 29 of 30
mutants over all modules and 19 of 20 in control logic. The control
survivor is 104 above. The new survivor is in the write fix's code::

   survivor 1 (all): build/source/rtl/pnc_regs.sv:300: u_regs.symnum_slot[4] stuck at 0
   in 'if (write_done & write_word == WORD_SYMNUM) begin', in the logic of
   u_regs.symnum_slot (Yosys's $mux, pin A, bit 4 of 7)

The mutant clears slot bit 4 one ``axi_clk`` cycle after a SYMNUM write
instead of holding it. The register is loaded at the edge at which
``symnum_write`` rises, ``symnum_write`` lasts one ``axi_clk`` cycle,
and the core reads the slot only in the two ``clk`` cycles of that
level (the load, or the load that waits one cycle for a start), so the
held value is never read. ``tools/prove_mutant.sh regs_symnum_slot_hold
axi_rst_n=0`` proves the register block's miter
(``tests/proofs/regs_symnum_slot_hold``) by k-induction in about 5 s,
with no assumption on the bus inputs. It claims every output equal at
every cycle but the slot, and the slot equal whenever ``symnum_write``
is high, and it proves that ``symnum_write`` is never high in two
cycles in a row. Two cover points reach a write of bit 4 and the cycle
after it, where the mutant has cleared it. The same miter with the slot
claimed equal at every cycle fails (in 9 steps at depth 12). The
equivalence check of the script gave no answer for this module, whose
clock is ``axi_clk`` where the script names ``clk``.

The core side of the argument is read from the RTL, not proved. It
holds for every ``rst_n`` of the specified minimum of 4 ``clk`` cycles.
A core reset of one ``clk`` cycle in the first cycle of the level would
fire the load again in the second and, with a start there, let the
waiting load read the cleared bit one cycle after the level.

Not checked
-----------

- Mutant 92 after a core reset that cuts a table load.
- The two input rules of the ring controller, outside simulation.
- The release path of the 104 miter is a model of the lane stages, not
  the rotators themselves.
- The core's use of the SYMNUM slot only within its load's level, for
  the write fix's survivor, and a core reset shorter than its minimum.
