r17: the port budgets' origin on the ECO drill
==============================================

The port budgets of ``constraints/pnc_func.sdc`` count from the register
that ``at_mean_arrival`` names as ``-reference_pin`` at each corner. On
the drill of ``runs/r15_portrait_eco_drill.rst`` that register changed
at SS and at FF, and the port slacks moved by up to 1.2 ps, although the
stage touched no clock net. We traced the shift on both layouts. The
drill was run again on r14 (portrait) and r13 (landscape), with no stage
of either flow run again, and sign-off's slack check was run on each
released layout and each drill layout:

::

   make eco OUTLINE=portrait LAYOUT_THREADS=4 SYNTH_THREADS=4
   make eco LAYOUT_THREADS=4 SYNTH_THREADS=4
   signoff run signoff/pnc_portrait.toml --only slack -j 4 --out build/signoff/origin_base
   signoff run signoff/pnc_portrait_eco.toml -D eco=build/portrait/eco/eco_drill --only slack -j 4 \
       --out build/signoff/origin_eco
   signoff run signoff/pnc.toml --only slack -j 4 --out build/signoff/origin_land_base
   signoff run signoff/pnc_eco.toml -D eco=build/eco/eco_drill --only slack -j 4 \
       --out build/signoff/origin_land_eco

Both drills mapped the patch onto six spares and rerouted the same 15
nets as in r15 and r10. Each slack check passed (36 of 36 items). The
arrivals below come from our own timing sessions outside the repository,
on the DEF and SPEF that sign-off wrote into each run folder and the
same constraints, measured the way ``at_mean_arrival`` measures them.
These sessions named the same reference pins as sign-off's constraints.

What moved
----------

The portrait drill's constraints, as sign-off read them:

::

   origin_base SS  382 -reference_pin [get_pins {u_divider_last.reciprocal[11]$_DFFE_PP_/CLK}]
   origin_eco  SS  382 -reference_pin [get_pins {u_input.correlator_q[45]$_DFF_P_/CLK}]
   origin_base FF  382 -reference_pin [get_pins {g_sub[0].u_ring.g_read[0].read_word[101]$_DFF_P_/CLK}]
   origin_eco  FF  382 -reference_pin [get_pins {u_output.g_entry[4].entry_data[1]$_DFF_P_/CLK}]

Every one of the 15,247 ``clk`` registers counted in the mean changed
its arrival, but only by a little. At SS 539 of them moved by more than
0.1 ps and none by more than 0.226 ps. The largest moves were the four
16-register leaves under the clock gate ``_017425_`` (the
``u_phase_table.g_descriptor[0]`` bank registers). The mean moved by
+10.8 fs at SS and +6.0 fs at FF. The 182 ``axi_clk`` registers moved
by less than 2 fs, and their reference stayed the same.

The origin is not the mean. It is the chosen register's own arrival,
and that moved by about a picosecond. The budgets take its
late arrival for ``-max`` and its early arrival for ``-min``, while the
choice ranks registers by the midpoint of the two. With 5% derates the
two ends lie about 20 to 24 ps either side of the midpoint at SS, and
the distance differs from branch to branch. Many registers
lie almost on the mean, and their early and late arrivals spread over
several picoseconds:

=====================================  ==================  ==================
portrait, released layout              SS                  FF
=====================================  ==================  ==================
chosen register's distance from mean   0.10 fs             0.15 fs
registers within 1 fs of the mean      6                   2
registers within 10 fs of the mean     57                  25
their late arrivals                    295.80 - 299.85 ps  187.15 - 188.48 ps
their early arrivals                   250.94 - 254.99 ps  160.34 - 161.67 ps
rank of the drill's choice             47                  9
=====================================  ==================  ==================

A move of the mean by 10 fs is enough to pick another register from
this set, and the new one can sit a picosecond or more away at its late
or early end. With the released arrivals and the drill's mean, the
choice at SS goes to ``u_combiner.pair_low_x[9]``. With the drill's
arrivals and the released mean, it goes to
``g_sub[1].u_rotator.g_iteration[6].g_angle.z[8]``. Each pick is a
different register again.

Cause
-----

The arrivals moved because extraction of the rerouted nets changed the
capacitance of clock nets whose wiring is the same. Only the 15 touched
nets differ between the two DEFs, and the components are identical. No
net marked ``USE CLOCK`` (1,899 on the portrait layout) changed. A
second extraction of the released DEF with sign-off's own script gave
a SPEF identical to the first one, apart from its date. In the drill's
SPEF, 1,347 nets changed their capacitance. Of these, 98 were clock
nets and 14 changed by more than 0.01 fF. The largest:

::

   clknet_0__017425_   17.8027 -> 18.0460 fF   coupling to _049207_ 0.577 fF removed, ground +0.821 fF
   clknet_leaf_19_clk  10.4315 -> 10.6468 fF   ground +0.216 fF
   clknet_0__017481_    3.2140 ->  3.3014 fF   ground +0.087 fF
   clknet_3_3__f_clk   15.2866 -> 15.3308 fF   coupling to _018816_ +0.052 fF (new)
   clknet_leaf_57_clk   2.7112 ->  2.7455 fF   coupling to _019146_ +0.107 fF (new)
   clknet_0__017427_    1.4793 ->  1.5019 fF   coupling to eco_eco_drill_4 +0.095 fF (new)

The timer reads a coupling capacitance as load to ground, because it
has no crosstalk analysis, so the extra load slows each of these nets.
The root buffer's net ``clknet_1_0_0_clk``, which every ``clk``
register's path passes through, gained 0.005 fF. Because of that,
registers far from the drill also moved by a few femtoseconds.

To prove the cause, we copied the SPEFs outside the repository and
swapped the sections of all 1,899 clock nets between them:

* The drill's SPEF with the released clock nets gave every register the
  released arrival at SS and FF, with a difference of 0 at 1e-6 ps. It
  gave the released mean and the released reference pins.
* The released SPEF with the drill's clock nets gave the drill's
  arrivals, mean and reference pins, also exactly.
* Swapping only the six nets above gave 5.0 of the 10.8 fs at SS and
  2.5 of the 6.0 fs at FF. It picked a third pair of references
  (``u_phase_table.g_bank[0].g_group[7].g_sub[2].entry_phase[10]`` at
  SS, ``u_combiner.low_x[2][20]`` at FF).

The reference pin's own arrival is the whole of the slack change. We
named the released references in a copy of the constraints, instead of
``at_mean_arrival clk``. That copy gave the released figures on the
released layout, and we then timed the drill's layout with it. The
``dm_ready`` setup at SS then read 50.93 ps and the ``sa_q[13]`` hold at
FF read 6.94 ps, the released figures to 0.01 ps. On the drill's layout
the released references moved by only +3.1 fs (late, SS) and +1.6 fs
(early, FF).

Before and after
----------------

=========================  ===============================  ===============================
figure                     portrait, r14 -> drill           landscape, r13 -> drill
=========================  ===============================  ===============================
clock nets changed         98 of 1,899                      54 of 1,974
mean ``clk`` arrival, SS   275.4045 -> 275.4153 ps          279.0941 -> 279.1013 ps
mean ``clk`` arrival, FF   174.4138 -> 174.4198 ps          181.1845 -> 181.1885 ps
late origin at SS          297.942 -> 296.730 ps (-1.212)   301.232 -> 301.455 ps (+0.223)
early origin at FF         161.311 -> 160.588 ps (-0.723)   167.635 -> 167.458 ps (-0.177)
``dm_ready`` setup, SS     +50.926 -> +52.143 ps            +45.214 -> +45.024 ps
``sa_q[13]`` hold, FF      +6.942 -> +6.217 ps              +13.582 -> +13.405 ps
swap of the clock nets     restores both ways, exactly      restores both ways, exactly
=========================  ===============================  ===============================

The reference pins of ``clk``, released and on the drill:

* portrait, SS: ``u_divider_last.reciprocal[11]`` and
  ``u_input.correlator_q[45]``
* portrait, FF: ``g_sub[0].u_ring.g_read[0].read_word[101]`` and
  ``u_output.g_entry[4].entry_data[1]``
* landscape, SS: ``u_divider_last.divisor_triple[7]`` and
  ``g_sub[1].u_ring.g_read[0].read_word[109]``
* landscape, FF: ``u_angle.g_iteration[9].g_later.stage_z[12]`` and
  ``u_phase_table.g_bank[0].g_group[6].g_sub[1].entry_phase[9]``

The landscape layout shows the same cause on a smaller scale. Only the
15 touched nets differ there too, and 838 nets changed their
capacitance, 54 of them clock nets. The largest change was
``clknet_leaf_8_clk``, 16.4955 -> 16.5994 fF, with +0.257 fF of new
coupling to ``_049207_``. Fewer registers moved (4,230 by more than
1 fs at SS, against 15,209 on the portrait layout), because no net near
the root changed. The mean moved by +7.2 fs at SS and +4.0 fs at FF. At
FF the drill's arrivals with the released mean still pick the released
register, so there the shift of the mean alone made the switch. The
clock-net swap restores the released and the drill's arrivals exactly
there as well. On this layout the ``dm_ready`` setup at SS lost 0.19 ps
and the worst hold at FF (+7.682 ps, a scan path) did not change.

Unchecked
---------

* The 0.8 ps seen on r09 was not traced, because r09 was not rebuilt.
  On r13 the drill moved the origin by 0.22 ps at SS and 0.18 ps at FF.
* TT was not examined. Sign-off's constraints show that its ``clk``
  reference changed too, on both drills.
* The extraction was not examined below the SPEF. It is not known why
  ``clknet_leaf_19_clk`` gained 0.216 fF of ground capacitance with no
  named coupling changed.
* The fix with named reference pins was timed only on the paths above,
  by our own session, and sign-off did not judge such constraints.
