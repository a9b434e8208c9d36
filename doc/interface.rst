SCUTUM-ATTN interface
=====================

This document gives what you see at the ports and ring registers of
SCUTUM-ATTN, fully enough to verify the block from. Formats and arithmetic are
in the SCUTUM-ATTN specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.176 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 8 ``core_clk`` cycles
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low, at least 4 ``ring_clk`` cycles
   * - ``kv_valid``
     - in
     - 1
     - core
     - a north beat is offered
   * - ``kv_ready``
     - out
     - 1
     - core
     - the block takes the beat at this edge if ``kv_valid`` is high
   * - ``kv_data``
     - in
     - 256
     - core
     - north beat
   * - ``query_valid``
     - in
     - 1
     - core
     - a west word is offered
   * - ``query_ready``
     - out
     - 1
     - core
     - the block takes the word at this edge if ``query_valid`` is high
   * - ``query_data``
     - in
     - 32
     - core
     - west word
   * - ``out_valid``
     - out
     - 1
     - core
     - an output beat is offered
   * - ``out_ready``
     - in
     - 1
     - core
     - the receiver takes the beat at this edge if ``out_valid`` is high
   * - ``out_data``
     - out
     - 64
     - core
     - four BF16 results
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - a ring byte arrives
   * - ``ring_in_data``
     - in
     - 8
     - ring
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - a ring byte leaves
   * - ``ring_out_data``
     - out
     - 8
     - ring
     - ring byte
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - both
     - chain inputs, chain 15 in the ring domain
   * - ``scan_out``
     - out
     - 16
     - both
     - chain outputs

A transfer on the north, west or east port happens at a rising edge of
``core_clk`` at which valid and ready are both high. ``kv_ready`` and
``query_ready`` come straight from flip-flops. ``out_valid`` and ``out_data``
come from flip-flops, and ``out_ready`` acts on the output register and FIFO
in the same cycle. A valid that is high stays high, with its data unchanged,
until the transfer; the block keeps to this on the east port.

Ring
----

The ring carries packets of three bytes on consecutive ``ring_clk`` cycles
with ``ring_in_valid`` high. A byte counter restarts at zero in every cycle in
which ``ring_in_valid`` is low, so packets may follow each other directly or
with gaps between them, but not inside them.

.. list-table:: Ring packet
   :header-rows: 1

   * - byte
     - bits
     - field
   * - 0
     - 7:6
     - operation: 01 write, 10 read, 11 reply, 00 pass
   * - 0
     - 5:0
     - hop count
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - data

Every byte is forwarded to ``ring_out`` two ``ring_clk`` cycles after it
arrives, with ``ring_out_valid`` following ``ring_in_valid``. A write or read
whose hop count is not zero leaves with the hop count less one. A write or
read whose hop count is zero is served here and leaves as a reply: a write
updates the register and leaves with its data unchanged, and a read leaves
with the register's value as its data. Replies, passes and the bytes of a run
that is not a whole packet leave unchanged.

.. list-table:: Ring registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - R
     - 0x5A
     - block identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x01
     - bit 0 engine enable, bit 1 status clear, bits 7:2 read as 0
   * - 0x02
     - ``SNAPSHOT``
     - RW
     - 0x00
     - a write requests a snapshot; bit 0 reads 1 while one is pending
   * - 0x03
     - ``STATUS``
     - R
     - 0x00
     - snapshot of the sticky status: bit 0 count error, bit 1 width error,
       bit 2 scale error, bit 3 descriptor error
   * - 0x04, 0x05
     - ``BLOCKS``
     - R
     - 0x00
     - snapshot of the blocks finished by the weighted sum, low and high byte
   * - 0x06, 0x07
     - ``HEADS``
     - R
     - 0x00
     - snapshot of the heads drained into the output FIFO
   * - 0x08, 0x09
     - ``STALLS``
     - R
     - 0x00
     - snapshot of the cycles with the global stall high
   * - 0x0A
     - ``SCRATCH``
     - RW
     - 0x00
     - free for software
   * - others
     -
     - R
     - 0x00
     - read as 0, writes ignored

The counters are 16 bits wide and wrap. A write to ``SNAPSHOT`` while a
snapshot is pending is ignored. A snapshot copies the status bits and all
three counters in one core cycle, so the bytes of one snapshot always belong
together.
