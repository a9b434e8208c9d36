SCUTUM-ATTN interface
=====================

SCUTUM-ATTN talks to its neighbours through three valid/ready ports on
``core_clk`` and a byte-wide configuration ring on ``ring_clk``. This document
gives what you see at those ports and in the ring registers, fully enough to
verify the block from. Formats and arithmetic are in the SCUTUM-ATTN
specification.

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
in the same cycle. On every port a valid that is high stays high, with its
data unchanged, until the transfer. The neighbours keep to this rule on the
north and west ports, and the block keeps to it on the east port.

North port
----------

You send each block as a descriptor beat, six header beats and the payload
beats, key block before its value block, as the SCUTUM-ATTN specification
gives in section North stream. Every beat that the block takes is used, and
you may leave cycles without a beat anywhere, also inside a block.

A descriptor beat takes a place in the descriptor queue of its kind, which
holds eight. Every other beat takes an entry of the 64-entry ingress pool until
its unpacker has read it. ``kv_ready`` is computed one cycle ahead from the
free entries and the free descriptor places, by the rule in the SCUTUM-ATTN
specification, section Ingress buffer. It is also low while ``CONTROL`` bit 0
(engine enable) is 0 and while the core is in reset.

With neither side stalling, and a key block and its value block that together
take at most 128 beats (126 beats at an average residual width of 7 bits), the
block takes a key block and its value block every 256 ``core_clk`` cycles at 8
lanes (every 128 at 16).

West port
---------

A query load is one descriptor word and 32 element words, as the SCUTUM-ATTN
specification gives in section Query load. The block takes the words in order.

Each of the eight query slots is empty, ready or in use. A slot becomes ready
with the last word of its load, in use with the first key block of its head,
and empty again when the score array has finished the head's last block.
After a descriptor word whose slot is not empty, ``query_ready`` stays low
until the slot is empty. A load that waits for its slot therefore holds back
every later west word. The first key block of a head waits in the same way
until its slot is ready.

``query_ready`` is also low while ``CONTROL`` bit 0 is 0 and while the core is
in reset. ``query_ready`` is low in the cycle after each descriptor word, and
the element stream's fixed read slot delays a load by at most one cycle in
eight at 8 lanes (one in four at 16), whether or not blocks run.

East port
---------

Each head leaves as 32 beats, as the SCUTUM-ATTN specification gives in
section Output, and the heads leave in the order of their blocks on the north
stream. ``out_ready`` acts on the output register and the output FIFO in the
same cycle, so you can drop it in any cycle without a beat being lost or sent
twice.

The output FIFO holds eight beats. When it holds six or more, the global stall
holds the pipeline from the next cycle on. A long stop on the east port
therefore ends with ``kv_ready`` low once the pool or a descriptor queue has
filled.

Shared resources
----------------

Inside the block, requests from different units can meet in one cycle on one
SRAM, slot or accumulator half. The table gives the outcome of each such case.
None of them loses, repeats or reorders data at the ports.

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - ingress pool
     - a beat is written and an entry is read in the same cycle
     - Both are served, at different entries. The design never reads and
       writes one address of a 1R1W macro in one cycle.
   * - ingress pool
     - an entry is freed by its read while a beat needs an entry
     - The beat takes another entry. ``kv_ready`` counts no entry as free
       before it has been read.
   * - ingress pool and descriptor queues
     - fewer than three entries, or fewer than three places in a descriptor
       queue, are free
     - ``kv_ready`` is low in the next cycle. This covers the beats still in
       flight, so a beat that has been taken always finds room.
   * - ingress read port
     - reads of headers and payload requested by both unpackers in one cycle
     - The request whose need is earliest is served, and the others wait.
   * - query SRAM
     - a loader write and an element read in one cycle
     - The fixed read slot, one cycle in eight at 8 lanes (four at 16),
       belongs to the element stream.
       In the other cycles the loader writes, and the element stream reads
       only when the loader does not. A load never delays a block.
   * - query slot
     - a load to a slot that is ready or in use
     - The load waits with ``query_ready`` low until the slot is empty. A new
       load never overwrites a query that a head has not finished with.
   * - value SRAMs
     - the value unpacker's writes and the weighted sum's reads of one SRAM
     - They never overlap. Block b is written into SRAM b mod 2 only after the
       weighted sum has read channel 127 of block b-2 from it, and is read
       only after its channel 127 has been written.
   * - value SRAMs
     - the handover from reads to writes and back
     - At full rate the handover takes no idle cycle. With T(b) as in the
       SCUTUM-ATTN specification, section Pipeline and timing per block, the
       last read of block b-2 is in cycle T(b)+63 and the first write of
       block b in T(b)+64, and the last write of block b is in T(b)+191 and
       its first read in T(b)+192.
   * - accumulator read port
     - a weighted-sum read and a drain read
     - The weighted sum reads in the cycles of phase 0 and the drain, always
       in the other half, in the cycles of phase 1. The phase toggles only
       while the stall is low.
   * - accumulator word
     - a weighted-sum write and a read of the same word
     - They never fall in one cycle. The weighted sum writes one half-word a
       cycle through the write mask.
   * - accumulator half
     - the first block of a head in a half whose previous head still waits
       for its drain to start
     - The weighted sum waits until that drain has started. The drain then
       reads channel c before the new head writes it. The drain keeps the
       running sum *l* that it captured at the handover.
   * - SRAM read-data buffers
     - the stall rises after reads in back-to-back cycles
     - Both words stay in the reader's two-word buffer and are taken in order
       after the stall. No SRAM read is issued while the stall is high.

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
arrives (a byte sampled at edge n leaves the output register at edge n+2), with ``ring_out_valid`` following ``ring_in_valid``. A write or read
whose hop count is not zero leaves with the hop count less one. A write or
read whose hop count is zero is served here and leaves as a reply with hop
count 0 (byte 0 is 0xC0). A write updates the register and leaves with its
data unchanged, and a read leaves with the register's value as its data.
Replies and passes leave unchanged.

Byte 0 of a write or read leaves changed only when bytes 1 and 2 follow it
directly, so a run cut short after byte 0 or byte 1 leaves unchanged and
changes no register. Framing starts again with the first byte after the ring
reset ends, even in the middle of a run, so keep ``ring_in_valid`` low in the
two ``ring_clk`` cycles after ``ring_rst_n`` rises.

A write to ``CONTROL`` changes the register at the second ``ring_clk`` edge
after the one that takes its byte 2. The new bits reach the core within three
``core_clk`` cycles after that, and ``kv_ready`` and ``query_ready`` follow in
the next cycle.

You can stop ``ring_clk`` between packets while the core runs. The core keeps
the last ``CONTROL``, and a pending snapshot completes once the clock runs
again.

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
     - a write of any value requests a snapshot, bit 0 reads 1 while one is
       pending, and bits 7:1 read as 0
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

The counters are 16 bits wide and wrap. The SCUTUM-ATTN specification gives
in section Status bits and counters what sets each status bit and what each
counter counts.

To read the status, write ``SNAPSHOT``, read it until bit 0 is clear, and then
read ``STATUS``, ``BLOCKS``, ``HEADS`` and ``STALLS``. The table gives the
outcome where ring requests meet each other or the snapshot copy.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a write and then a read of one register, in consecutive packets
     - The read returns the written value, because packets are served in the
       order in which they arrive.
   * - a write to a read-only register or an unused address
     - It changes nothing and leaves as a reply with its data unchanged.
   * - a write to ``SNAPSHOT`` while a snapshot is pending
     - The write is ignored.
   * - a read of ``STATUS``, ``BLOCKS``, ``HEADS`` or ``STALLS`` while a
       snapshot is pending
     - It returns the previous snapshot. Once a read of ``SNAPSHOT`` returns
       bit 0 clear, these registers hold the requested snapshot until the
       next request completes.
   * - status bits or counters that change while a snapshot is taken
     - The core copies the status bits and all three counters in one
       ``core_clk`` cycle, so the bytes of one snapshot always belong
       together. Each counter lies between its value when the request was
       written and its value when the snapshot completed.
   * - a write to ``CONTROL``
     - The new bits reach the core through two-flip-flop synchronizers, a few
       ``core_clk`` cycles after the write.

Resets
------

Both reset pins are asynchronous and are synchronized inside. The internal
core reset follows ``core_rst_n`` by three ``core_clk`` cycles in both
directions, and the internal ring reset follows ``ring_rst_n`` by two
``ring_clk`` cycles. You must hold each pin low for at least the minimum length
in the port table, with its clock running.

At power-up both pins must be low before ``core_rst_n`` is released, and
either pin may then be released first. While ``ring_rst_n`` is low, the core
uses the reset value of ``CONTROL`` (engine enable 1, status clear 0), so a core
that leaves reset ahead of the ring starts enabled and can take transfers while
the ring is still in reset. Two or three ``core_clk`` cycles after
``ring_rst_n`` rises, the core follows ``CONTROL`` again through its
synchronizers. Earlier releases required ``core_rst_n`` to be released no
earlier than ``ring_rst_n`` at power-up, and that order still works. Note that
``CONTROL`` has no known value until the ring has been reset once, so a
``ring_rst_n`` that is first asserted after the core has left reset leaves
``kv_ready`` and ``query_ready`` unknown until it falls.

No port takes a transfer while its domain is in reset. While the core is in
reset, ``kv_ready``, ``query_ready`` and ``out_valid`` are low. At power-up
they hold the registers' power-up values until the internal reset has acted,
three ``core_clk`` cycles after ``core_rst_n`` falls, so the neighbours must
ignore them until then. While the ring
is in reset, ``ring_out_valid`` is low and a byte that arrives is neither
served nor forwarded. Beats and words that the north and west ports take
between the fall of ``core_rst_n`` and the internal reset are discarded like
the rest of the work in flight. The first transfer after a reset, at the first edge with valid and
ready both high, is taken like any other.

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - core alone
     - Every partial block, query load and head in progress is discarded,
       including the rest of a head whose output is partly sent, and every
       query slot is empty, so the queries must be loaded again. The north
       stream restarts with a descriptor beat and the west port with a
       descriptor word, and the next east beat is the first beat of a head.
       The ring keeps running and the ring registers keep their values,
       including ``CONTROL`` and the last snapshot. The core follows
       ``CONTROL`` again through its synchronizers.
   * - ring alone
     - The ring registers return to their reset values. ``CONTROL`` returns
       to 0x01. In the core, engine enable returns to 1 two or three
       ``core_clk`` cycles after ``ring_rst_n`` falls, which releases
       ``kv_ready`` and ``query_ready`` if it was 0, and status clear returns
       to 0. The engine keeps running, and no transfer on the north, west or
       east port is lost. Ring bytes that arrive during the reset are lost,
       including those of packets for engines further down the ring.
   * - both
     - The core starts as after a core reset alone, and the ring registers
       return to their reset values.

A snapshot that is pending when the core is reset, or that is requested while
the core is in reset, completes or is dropped. Either way ``SNAPSHOT`` bit 0
returns to 0 by itself, and the next request is served.
