Integration notes
=================

``pnc`` is a flat hard block of 282.3 by 218.2 um (die) for the uplink
of the small-cell SoC, one copy per 400 MHz carrier. These notes give
what the SoC must provide and what it receives. Ports and registers are
specified in the Interface document, and the function in the
Specification.

Views
-----

``make final views`` builds the hand-off views from a clean checkout
into ``build/flow/``:

====================================  =============================================
view                                  file
====================================  =============================================
layout                                ``final/pnc.gds``
abstract                              ``views/pnc.lef``
timing model, SS and FF               ``views/pnc_ss.lib``, ``views/pnc_ff.lib``
netlist                               ``views/pnc.v``
parasitics                            ``views/pnc.spef``
constraints                           ``views/pnc.sdc``
====================================  =============================================

Each Liberty corner is written in a session of its own, from the
functional SDC without its driving cells, so that the fast view keeps
the fast clock-to-output times.

The GDS holds the SRAMs as empty cells, because the kit ships no layout
for ``fakeram7_256x256``. The SoC's stream-out must merge the memory
layout from the memory provider.

Clocks and resets
-----------------

* ``clk`` (1.125 GHz) and ``axi_clk`` (562.5 MHz) must come from one
  source with their rising edges aligned. The block times the crossing
  single-cycle in both directions and has no synchronizer, so the skew
  between the two at the block's pins adds directly to those paths.
  Inside the block the two trees are balanced at the crossing
  registers (within 1 ps at SS in the final layout).
* The block's clock insertion is about 260 ps at SS and 170 ps at FF
  for both clocks. Port timing in the Liberty views already counts it.
* ``rst_n`` and ``axi_rst_n`` are synchronous and active low. They must
  be deasserted synchronously to their clocks and held for at least 4
  ``clk`` and 2 ``axi_clk`` cycles. Either may be applied alone, with
  the outcomes that the Specification gives.

Arrival envelope
----------------

The 96-cycle latency bound holds only when the subarray streams arrive
inside the envelope of the Specification (section Arrival envelope):
symbol starts at least 10,034 ``clk`` cycles apart, and each symbol's
last sample at least ``M + 64`` cycles after the previous symbol's last
sample. A full-rate burst after each ``sa_start`` meets it with about
780 cycles to spare. Outside it the output stays correct but late, and
a symbol that finds both table banks busy is dropped and flagged.

Demapper link
-------------

The link is valid/ready. The block expects the demapper to take
``dm_*`` with 578 ps of the period spent outside the block, and it
allows 578 ps outside for ``dm_ready``. ``dm_ready`` may stay low for
any time. The block stops reading its ring when its 22-entry FIFO is
full, and input goes on into the ring until the ring overflows, which
the block flags.

Software sequence
-----------------

1. Write the shadow set (ALLOC, PTRS, SCRAM, SYMMAP, WEIGHT0 to 3).
2. Write COMMIT = 1, and wait for PENDING to read 0 before the next
   set is written.
3. Write SYMNUM with the slot and symbol of the next symbol to arrive,
   and read it back after that symbol to confirm which symbol it took.
4. Write CTRL.ENABLE = 1.
5. Read STATUS now and then, and write ones to clear what was seen.

After ``rst_n`` alone, step 3 must be repeated and a set committed
again. After ``axi_rst_n`` alone, every step must be repeated.

Power and pins
--------------

* Supply pins ``VDD`` and ``VSS`` are on M9 straps at a 21.6 um pitch.
  The static drop inside the block was 1.19% at 64.5 mW in the
  sign-off run that the README names, with ideal supplies at the M9 pins. The
  SoC's own drop to those pins adds to it, within the 2% for each rail
  that the specification allows in total.
* Signals use M2 to M7, and the block's power mesh takes M8 and M9.
* Pins: subarray inputs on the west, the demapper link on the east,
  AXI4-Lite and ``axi_rst_n`` on the south, clocks, ``rst_n`` and scan
  on the north, in the order of ``flow/pin_order.txt``.

Scan
----

Twelve chains run from ``scan_in[c]`` to ``scan_out[c]``, 1,278 or 1,279
flops each, shifted at 100 MHz with ``scan_en`` = 1. Chains 0 to 9
invert the data that passes through them and chains 10 and 11 do not,
because the kit's scan flop has only an inverted output. In shift
mode every SRAM chip enable is held low.
