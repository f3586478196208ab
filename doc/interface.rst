Interface
=========

This document gives what is seen at the ports and registers of ``pnc``.
The function behind them is in the Specification, whose section names
are used below.

Ports
-----

========================  ====  =====  ===========  ====  ====================================
port                      dir   width  clock        edge  meaning
========================  ====  =====  ===========  ====  ====================================
``clk``                   in    1                   N     core clock, 1.125 GHz
``axi_clk``               in    1                   N     register clock, 562.5 MHz, rising
                                                          edges aligned with ``clk``
``rst_n``                 in    1      ``clk``      N     core reset, active low, synchronous
``axi_rst_n``             in    1      ``axi_clk``  S     register reset, active low,
                                                          synchronous
``sa_valid``              in    1      ``clk``      W     one sample of all four subarrays
``sa_start``              in    1      ``clk``      W     sample 0 of a symbol, with ``sa_valid``
``sa_i``                  in    64     ``clk``      W     I of subarray ``s`` in bits
                                                          ``16s+15:16s``, signed
``sa_q``                  in    64     ``clk``      W     Q, laid out as ``sa_i``
``dm_valid``              out   1      ``clk``      E     combined sample valid
``dm_start``              out   1      ``clk``      E     sample 0 of a symbol, with ``dm_valid``
``dm_i``, ``dm_q``        out   16     ``clk``      E     combined sample, signed
``dm_ready``              in    1      ``clk``      E     demapper accepts
``s_axi_aw*``             -     -      ``axi_clk``  S     write address: ``valid``, ``ready``,
                                                          ``addr[11:0]``, ``prot[2:0]``
``s_axi_w*``              -     -      ``axi_clk``  S     write data: ``valid``, ``ready``,
                                                          ``data[31:0]``, ``strb[3:0]``
``s_axi_b*``              -     -      ``axi_clk``  S     write response: ``valid``, ``ready``,
                                                          ``resp[1:0]``
``s_axi_ar*``             -     -      ``axi_clk``  S     read address: ``valid``, ``ready``,
                                                          ``addr[11:0]``, ``prot[2:0]``
``s_axi_r*``              -     -      ``axi_clk``  S     read data: ``valid``, ``ready``,
                                                          ``data[31:0]``, ``resp[1:0]``
``scan_en``               in    1                   N     0 in function, 1 in scan shift
``scan_in``               in    12                  N     chain inputs
``scan_out``              out   12                  N     chain outputs
========================  ====  =====  ===========  ====  ====================================

Subarray input
~~~~~~~~~~~~~~

A sample is taken in every ``clk`` cycle in which ``sa_valid`` is high.
``sa_valid`` is high at most every other cycle, and there is no
backpressure. ``sa_start`` marks sample 0 of a symbol and is read only
with ``sa_valid``. The outcome of every input error is in the
Specification, section Errors and drops.

Demapper link
~~~~~~~~~~~~~

A sample moves in every ``clk`` cycle in which ``dm_valid`` and
``dm_ready`` are both high. While ``dm_valid`` is high and ``dm_ready``
is low, ``dm_valid``, ``dm_start``, ``dm_i`` and ``dm_q`` hold. The
block never drops ``dm_valid`` without a transfer. ``dm_ready`` may be
low for any number of cycles. The block then stops taking new samples
from its ring only when the output FIFO is full, and input goes on
being written until the ring overflows.

Register bus
~~~~~~~~~~~~

The bus is AXI4-Lite with a 12-bit byte address and 32-bit data.
``awprot`` and ``arprot`` are accepted and ignored. Address bits 1:0
are ignored. The block serves one access at a time. When a read and a
write are both waiting, the write goes first. Write strobes act on
whole bytes, and a byte whose strobe is low keeps its value.

A write waits when both its address and its data are valid. An address
without its data does not hold back a read. A write takes about four
``axi_clk`` cycles from ``awvalid`` and ``wvalid`` to ``bvalid``, and a
read about as long, so the bus serves at most one access every four
cycles.

``bready`` and ``rready`` are the only inputs without a port register.
Each reaches its valid flop through one gate, because ``bvalid`` and
``rvalid`` must fall in the cycle of the handshake. Their paths have
the whole 978 ps left inside the block.

A response is ``OKAY`` (0) or ``SLVERR`` (2). ``SLVERR`` is returned
for an address that holds no register, for a write to a read-only
register, for a write that the commit rule refuses, and for a write to
``SYMNUM`` or ``STATUS`` while the core is in reset. A refused write
changes nothing. A read of an address that holds no register returns
zero.

Registers
---------

==========  =======  =======  =======  ===================================================
offset      name     access   set      fields
==========  =======  =======  =======  ===================================================
``0x000``   CTRL     RW       direct   ``[0]`` ENABLE
``0x004``   COMMIT   RW       direct   write ``[0]`` = 1: commit the shadow set; read
                                       ``[0]``: PENDING
``0x008``   ALLOC    RW       shadow   ``[11:0]`` M
``0x00C``   PTRS     RW       shadow   ``[1:0]`` GROUPS (0: 2, 1: 4, 2: 8, 3: illegal),
                                       ``[4]`` SAMPLES (0: 2, 1: 4)
``0x010``   SCRAM    RW       shadow   ``[9:0]`` NID, ``[17:16]`` COVER (``n_RNTI mod 4``)
``0x014``   SYMMAP   RW       shadow   ``[13:0]`` MAP, bit ``l`` for symbol ``l``
``0x018``   SYMNUM   RW       core     ``[3:0]`` SYMBOL, ``[14:8]`` SLOT, ``[31]`` VALID
                                       (read only)
``0x020``   WEIGHT0  RW       shadow   ``[11:0]`` weight of subarray 0
``0x024``   WEIGHT1  RW       shadow   ``[11:0]`` weight of subarray 1
``0x028``   WEIGHT2  RW       shadow   ``[11:0]`` weight of subarray 2
``0x02C``   WEIGHT3  RW       shadow   ``[11:0]`` weight of subarray 3
``0x030``   STATUS   R/W1C    core     ``[0]`` OVERFLOW, ``[1]`` DROPPED, ``[2]`` REFUSED,
                                       ``[3]`` SATURATED, ``[4]`` LENGTH
==========  =======  =======  =======  ===================================================

Unlisted bits read as zero and ignore writes. A byte whose strobe is
low keeps its value, with these consequences: a SYMNUM write that
strobes neither byte 0 nor byte 1 loads nothing and leaves VALID alone;
a STATUS write with ``wstrb[0]`` low clears nothing; a COMMIT write with
``wstrb[0]`` low commits nothing, and still gets ``SLVERR`` while
PENDING is set. Every register resets to
zero. Shadow registers read back the value that software wrote, not
the active set.

Shadow set and commit
~~~~~~~~~~~~~~~~~~~~~

A write of 1 to COMMIT bit 0 sets PENDING. The core copies the whole
shadow set at the first ``sa_start`` after that, and PENDING then
clears. A write of 0 to COMMIT bit 0 does nothing.

While PENDING is set, a write to a shadow register or to COMMIT gets
``SLVERR`` and changes nothing. Software waits for PENDING to clear
before it writes the next set.

Symbol number
~~~~~~~~~~~~~

A write to SYMNUM loads the number of the next symbol into the core and
sets VALID. A read returns the core's number of the next symbol and
VALID. SLOT runs from 0 to 79 and SYMBOL from 0 to 13. A written SLOT
above 79 or SYMBOL above 13 is taken modulo 128 and 16 as written, and
the number then advances from it as the Specification, section
Numbering, says.

Status
~~~~~~

A status bit is set by its event and stays set until software writes
one to it. Writing zero to a bit leaves it alone. The Specification,
section Status clear, says why an event is never lost.

Where requests meet
-------------------

============================================  =================================================
requests                                      outcome
============================================  =================================================
commit and ``sa_start`` in nearby cycles      the symbol uses the old set or the new one,
                                              never a mix; PENDING clears only once the new set
                                              is taken
shadow write while PENDING                    ``SLVERR``, nothing changes
SYMNUM write and ``sa_start`` in the same     the symbol takes the old number, and the written
core cycle                                    number replaces the advanced one
status event and write-one-to-clear           the event wins in the clear's first core cycle,
                                              and sets the bit again in its second
read and write waiting in the same cycle      the write is served first
``dm_ready`` low with a full FIFO             issue stops; ring writes go on
access in the first ``axi_clk`` cycle after   served normally; ``axi_rst_n`` high at a rising
``axi_rst_n`` rises                           edge of ``axi_clk`` ends the reset at that edge
access while ``rst_n`` holds the core         served by the register block; SYMNUM and STATUS
                                              read zero, and writes to them get ``SLVERR``
``sa_valid`` in the first cycle after         taken normally
``rst_n`` rises
pending commit and ``axi_rst_n``              withdrawn, unless an ``sa_start`` reached the core
                                              before PENDING cleared
commit taken just before ``rst_n``            still pending or lost; PENDING tells which
``SYMNUM`` or STATUS write and ``axi_rst_n``  reaches the core exactly when its handshake
                                              completed
============================================  =================================================
