SCUTUM-ATTN specification
=========================

SCUTUM-ATTN is one of the 64 decode attention engines of the inference die.
It takes one query head, streams that head's compressed key and value blocks
past it with an online softmax, and returns the 128 attention outputs of the
head in BF16. The block is implemented flat on ASAP7 for 1,176 ps (850 MHz)
at SS, 0.63 V, 100 C.

The ports, the ring registers and the outcome of every transfer are given in
the SCUTUM-ATTN interface document.

Overview
--------

You load a query head of 128 INT8 elements into one of eight slots through the
west port. The north stream then carries the head's key and value cache as
blocks of 16 tokens, each block as a key block followed by its value block.
For every key block the engine computes 16 scores, updates the head's running
maximum, running sum and 128 FP32 accumulators, and after the head's last block
it divides each accumulator by the running sum and sends the 128 results as
32 beats of four BF16 values on the east port.

The block is built with ``LANES = 8``. Every unit that works at the block
rate handles one step of eight tokens a cycle, so a channel takes two cycles
and a block of 16 tokens is processed every 256 cycles. A key block at an
average residual width of 7 bits is 63 beats with its descriptor and headers,
so the key and value blocks of one block need 126 north beats in those 256
cycles, and the north port runs at about half its rate.

``LANES = 16`` is also supported, with one step of 16 tokens a cycle and a
block every 128 cycles. The top level rejects any other value at elaboration.
The ports, formats, memories, arithmetic and outputs are the same at both
values. The section Lanes and steps gives the rule that every unit follows,
and the section Size explains the choice of 8.

Data formats
------------

Query load
~~~~~~~~~~

A query load is 33 words on the west port.

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0
     - descriptor, with the slot number in bits 2:0 and the other bits ignored
   * - 1 to 32
     - word *i* carries elements 4(i-1) to 4(i-1)+3, element 4(i-1) in bits 7:0

Elements are INT8 in two's complement.

North stream
~~~~~~~~~~~~

Each block on the north stream is one descriptor beat, six header beats and
*P* payload beats, in that order. Blocks follow each other with no gap in the
framing. The ingress frames blocks by the descriptor's payload count alone, so
a bad header never moves a later block.

.. list-table:: Descriptor beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - kind
     - 0 key block, 1 value block
   * - 3:1
     - slot
     - query slot of the head (key blocks)
   * - 4
     - first
     - first block of the head (key blocks)
   * - 5
     - last
     - last block of the head (key blocks)
   * - 10:6
     - tokens
     - valid tokens, 1 to 16 (key blocks)
   * - 17:11
     - beats
     - payload beats *P*, 0 to 120
   * - 63:32
     - scale
     - FP32 scale of the block
   * - others
     - zero
     - ignored

Slot, first, last and tokens are read from key blocks only. A value block's
own copies of these fields are ignored. The b-th value block on the stream
pairs with the b-th key block.

A tokens field outside 1 to 16 is used as 16 and sets the descriptor error
bit. A beats field above 120 sets the descriptor error bit and still frames
the block. A scale whose exponent field is 255 (infinity or NaN) is used as
+0 and sets the scale error bit. A scale whose exponent field is 0 is flushed
to zero with its sign.

The six header beats carry 128 channel headers of 12 bits. Header *c* is bits
12c+11 to 12c of the 1,536-bit word formed by the six beats, header beat 0 in
the low bits.

.. list-table:: Channel header
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - base, INT8
   * - 11:8
     - residual width *w*, 0 to 15

The payload is a bit string formed by the *P* payload beats, beat 0 in the
low bits. Let *S(c)* be the sum of the widths of channels 0 to c-1, as sent.
Channel *c* occupies 16 *w(c)* bits starting at bit 16 *S(c)*, and the residual
of token *t* is the unsigned field of *w(c)* bits starting at bit
16 *S(c)* + t *w(c)*. Bits at and above 256 *P* read as zero.

The decoded element of token *t* in channel *c* is:

* base + residual, saturated to -128 to 127, for a width of 0 to 8
* base alone, for a width of 9 to 15, which sets the width error bit

A width of 9 to 15 still advances *S* by its own value. The payload count
that the widths call for is ceil(16 S(128) / 256) = ceil(S(128) / 16). A
descriptor count *P* that differs from it sets the count error bit. A block
whose widths are all zero has no payload beat.

Output
~~~~~~

The output of a head is 32 beats on the east port, in head order. Beat *i*
carries the BF16 results of channels 4i to 4i+3, channel 4i in bits 15:0 and
channel 4i+3 in bits 63:48.

Arithmetic
----------

Number rules
~~~~~~~~~~~~

Every FP32 operation below computes the exact result and rounds it once to a
24-bit significand, round to nearest, ties to even, with an unbounded
exponent. Then:

* a rounded magnitude below 2^-126 is flushed to zero with the sign of the
  exact result
* a rounded magnitude above the largest finite FP32 value (2^128 - 2^104)
  saturates to that value with its sign

Inputs are flushed too, and an FP32 operand whose exponent field is 0 is taken
as zero with its sign. No infinity or NaN is ever produced inside the block, and
the only FP32 inputs from outside are the descriptor scales, which the ingress
cleans as stated above.

An exact zero sum is +0, unless both operands are -0. A product of zero has
the exclusive OR of the operands' signs. Conversions of integers to FP32 are
exact, because every integer converted here is below 2^24 in magnitude.

The BF16 result of the final divide is rounded to an 8-bit significand with
the same rules: nearest even, flush to zero below 2^-126 and saturation to the
largest finite BF16 value (which the divide cannot reach, since the running
sum is at least 255).

In the formulas, mul(a, b) and add(a, b) are the FP32 operations above.

Block sequence
~~~~~~~~~~~~~~

For block *b* with key scale *k* and value scale *v*, valid tokens *n*, and the
running state of the head (maximum *m*, sum *l*, accumulators *acc*):

1. Lane *t* accumulates the INT23 score sum over c of q[c] key[t][c], for the
   128 channels. The extreme of every element at -128 gives 2^21, which fits.
2. s[t] = mul(fp32(score[t]), k). The block maximum *M* is the largest s[t]
   over the valid tokens t < n, with +0 and -0 equal.
3. On the first block of a head, m_new = M and alpha is not used. Otherwise
   m_new = max(m, M) and alpha = E(add(m, -m_new)).
4. p[t] = P(add(s[t], -m_new)) for t < n, and p[t] = 0 for t >= n.
5. On the first block, l = fp32(sum p[t]). Otherwise
   l = add(mul(l, alpha), fp32(sum p[t])).
6. For each channel *c*, d = sum over t of p[t] value[t][c], an integer below
   2^20 in magnitude, and w = mul(fp32(d), v). On the first block acc[c] = w,
   and the old accumulator is not read into the result. Otherwise
   acc[c] = add(mul(acc[c], alpha), w).
7. After the last block, out[c] = bf16(acc[c] / l), the exact quotient
   rounded once to BF16.

Here add(x, -y) is the FP32 subtraction x - y, and max keeps the first operand
on equal values. Since m_new is the maximum, the arguments of E and P are never
above zero.

exp2 table
~~~~~~~~~~

E(x) and P(x) use one table of 65 entries with linear interpolation. For an
FP32 value x <= 0, let y = -x.

* If y >= 64, E(x) = 0 and P(x) = 0.
* Otherwise Y = floor(y 2^16), an integer below 2^22, i = Y >> 16 (0 to 63),
  f = Y mod 2^16, j = f >> 10 (0 to 63) and r = f mod 2^10.
* T[j] = round(2^(23 - j/64)) for j = 0 to 64, so T[0] = 2^23 and
  T[64] = 2^22. The table is rounded to nearest, and no entry is a tie.
* mant = T[j] - floor((T[j] - T[j+1]) r / 2^10), an integer in
  (2^22, 2^23].
* E(x) = mant 2^(-23-i), which is exact in FP32 and always normal.
* P(x) = min(255, round(mant / 2^(15+i))), rounded to nearest, ties to even,
  which is round(256 E(x)).

The 65 table values are listed in the reference model. A P of 256 occurs only
when y is below about 2^-9 and is clipped to 255.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``kv_ingress``
     - north registers, descriptor parsing and queues, 64-entry buffer in four
       64x64 1R1W SRAMs with its free list and index queues, read arbiter
   * - ``key_unpack``
     - read-ahead, header window, running sum of widths, field shifter of
       8 x ``LANES`` bits, ``LANES`` residual extractors, base add and
       saturation
   * - ``value_unpack``
     - the same for values, writing one 128-bit channel word a channel into
       the filling value SRAM
   * - ``query_store``
     - west registers, slot table, 256x32 query SRAM, element stream
   * - ``score_array``
     - ``LANES`` INT8 multipliers, each with one INT23 accumulator a step
   * - ``softmax``
     - FP32 scale, block and running maximum, exp2 table and interpolation,
       probabilities, running sum, alpha
   * - ``weighted_sum``
     - two 256x128 value SRAMs, dot product of ``LANES`` terms a cycle, FP32
       rescale-and-add, 128x64 accumulator SRAM
   * - ``output_stage``
     - drain of a head, FP32 by FP32 divide to BF16, one a cycle, output FIFO
       and east registers
   * - ``engine_control``
     - block credits, global stall, status bits and counters
   * - ``config_ring``
     - ring hop, ring registers, clock-domain crossings

Lanes and steps
---------------

A block has 128 channels of 16 tokens. Each unit that works at the block rate
splits a channel into S = 16 / ``LANES`` steps (two at 8 lanes, one at 16) and
handles one step a cycle, so a block takes B = 128 x S cycles (256 at 8
lanes). Step s of channel c covers tokens 8s to 8s + 7 at 8 lanes, and lane
l works on token ``LANES`` x s + l.

.. list-table::
   :header-rows: 1

   * - unit
     - work in one step
   * - key and value unpackers
     - ``LANES`` residuals of one channel, from a field of 8 x ``LANES`` bits
   * - score array
     - ``LANES`` INT8 products, each added into the accumulator of its token
   * - value unpacker, write side
     - one 128-bit channel word written into the value SRAM at the channel's
       last step
   * - weighted sum
     - a dot product of ``LANES`` terms; at 8 lanes one FP32 multiplier
       forms acc[c] x alpha at step 0 and fp32(dot) x v_b at step 1, and the
       FP32 adder runs at step 1
   * - query element stream
     - the channel's element, held for its S steps

The unpackers count their running sum of widths in units of ``LANES`` bits.
Step s of channel c starts at unit S x W(c) + s x w(c), where W(c) is the sum
of the widths of channels 0 to c-1 and w(c) the channel's width as sent, so
the sum advances by w(c) at every step. A beat is 256 / ``LANES`` units (32
at 8 lanes), and the field shifter selects one of those positions one-hot from
a register. The header of a channel is taken at its last step.

Pipeline and timing per block
-----------------------------

Times below are in cycles of ``core_clk`` for block *b* whose key unpacker
issues the first step of channel 0 at cycle T(b). With enough input data and
no stall, T(b+1) = T(b) + B, where B is 256 at 8 lanes and 128 at 16 lanes.

.. list-table::
   :header-rows: 1

   * - unit
     - work on block b
     - cycles
   * - key unpacker
     - issues step s of channel c with its query element
     - T(b) + S c + s
   * - score array
     - accumulates each step, hands the 16 scores over after the last step
       of channel 127
     - about T(b) + B + 6
   * - softmax
     - probabilities and alpha of block b ready
     - at most 56 cycles after the scores
   * - value unpacker
     - writes channel c into value SRAM b mod 2
     - T(b) + L + S c
   * - weighted sum
     - reads channel c from value SRAM b mod 2 at its step 0, accumulates it
     - T(b) + B + max(62, L) + S c
   * - output stage
     - drains the head after the last block's last write, one channel a cycle
     - 128 cycles a head

The value unpacker starts block b as soon as the weighted sum has read
channel 127 of block b-2 from the same SRAM, so its lead L over the key
unpacker is not fixed. It follows L(b+2) = max(L(b), 62), where 62 cycles
are the score hand-over and the softmax's latency, and stays where the first
blocks after a reset or an idle stop set it, between about 62 and 128 cycles
at 8 lanes. The weighted sum starts block b as soon as the value unpacker
has written channel 127 of block b and the probabilities of block b are
ready. A
value SRAM has one port, so its reads and writes never overlap. At 8 lanes
each SRAM is used in every second cycle of its block. The value unpacker fills
its pipeline before the SRAM is free and holds it there (priming), so that
the first write follows the last read with no bubble.

The key unpacker may start a block only while fewer than three blocks have
been started by it and not yet finished by the weighted sum (block credits).
The three cover the block in the score array, the one in the softmax or its
output register, and the one that the weighted sum is reading.

Read bandwidth of the ingress buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer has one read port of one beat a cycle, shared by the two
unpackers. A channel of width 8 is 128 bits. At 8 lanes it takes two cycles,
so an unpacker on 8-bit channels needs a quarter of a beat a cycle, and both
together need half the port. Headers add six beats a block for each
unpacker. Widths that average 7 bits can still place long stretches of 8-bit
channels in both unpackers at once. In the worst such case (112 channels of
width 8 and 16 of width 0 in every block, the zero-width channels at the
start of one block and at the end of the next), both unpackers need 160
payload beats and 15 header beats in 320 cycles, so the port is busy in 175
of them and never falls behind.

The read-ahead therefore only has to cover the time from a request to the
window. A request returns its word in the next cycle and the word can enter
the window one cycle later. Under earliest-need arbitration a payload request
can lose to at most eight grants of the other three requesters (two header
beats, four payload beats and two header beats again), so a beat arrives at
most ten cycles after a place frees. Four payload beats ahead cover 16
cycles at a beat every four cycles, so PAYLOAD_AHEAD is 4 at 8 lanes. At 16
lanes the same worst case needs 160 payload beats and 15 header beats (160
channels of 12-bit headers for each unpacker) in 160 cycles, so the
unpackers must enter the stretch with 15 beats read ahead, and PAYLOAD_AHEAD
is 8. The arbiter serves the request whose need
is earliest, counted in cycles at 2 S cycles a payload beat.

Stall and flow control
----------------------

The global stall is one registered signal. Its next state is asserted when
the output FIFO holds six or more of its eight beats. The stall is registered
separately in every unit (replicated registers, kept through synthesis), all
loaded from the same next-state signal, and in the next cycle it holds every
pipeline register and every pipeline clock-gate enable. One beat can still
enter the FIFO in the cycle in which the next state rises, and none after,
so the FIFO never overflows.

Every stalled unit asserts in simulation that its stage registers keep
their values in the cycle after its stall register is high, and
``make check-stall`` confirms on the final netlist that every pipeline
clock-gate enable lies in the one-cycle fan-out of its unit's stall
register. The gates that this section and the section SRAM reads leave
running are listed by the check.

At 8 lanes the stall can rise between the two steps of a channel. The steps
then wait in their stages, and the channel resumes with its second step in
the cycle after the stall falls. A unit never restarts a channel.

The following are not stalled: the ingress buffer write side with its free
list and ``kv_ready``, the query loader with ``query_ready``, the output FIFO
read side with the east registers, the status counters, the stall and reset
registers and the ring. ``kv_ready`` is a flip-flop that depends on the free
entries and free descriptor slots alone.

Missing input data and a busy resource (a value SRAM still being read, an
accumulator half still waiting to drain, a full probability buffer, no block
credit, a query slot not yet loaded) give bubbles and waits between units,
never the global stall.

SRAM reads
~~~~~~~~~~

No SRAM read is issued while the stall is high. Each reader of an SRAM has its
own two-word read-data buffer. A returning word is written into the buffer in
the cycle after its read, whatever the stall, and stays until its stage has
taken it. A reader issues a read only if the buffer has room for it, counting
the words held, the reads in flight and the word taken in this cycle. One word
of storage is not enough, because a stall that rises after reads in
back-to-back cycles leaves the first word untaken while the second returns.

The readers are the two unpackers (of the ingress buffer, with their deeper
read-ahead as buffer), the query element stream, the weighted sum (of the
value SRAMs and of the accumulator) and the output stage's drain (of the
accumulator).

Ingress buffer
~~~~~~~~~~~~~~

The buffer is a pool of 64 entries of 256 bits, one entry across the four
64x64 SRAMs. Descriptor beats are parsed as they arrive, queued by kind and
not stored. Every other beat takes a free entry, and its index joins one of
four index queues: key headers, key payload, value headers, value payload.
An entry is freed when an unpacker reads it.

The descriptor queues hold eight descriptors of each kind. A block waiting in
a queue has its descriptor there and, once it has arrived, its six header
beats in the pool, so at most ten whole blocks and the descriptor of an
eleventh wait at once. On a stream that alternates key and value blocks that
is at most six of one kind. ``kv_ready`` also requires three free places in each
descriptor queue, so a stream that does not alternate cannot overflow them
either.

``kv_ready`` is registered. The input register captures a beat at the edge
where ``kv_valid`` and ``kv_ready`` are both high and writes it into the pool
in the next cycle. When ``kv_ready`` for cycle n+1 is computed in cycle n, two
beats can still need an entry that the free count F(n) does not yet show: the
beat in the input register, written at the end of cycle n, and a beat
accepted at the end of cycle n. A beat accepted at the end of cycle n+1 needs
a third. So ``kv_ready`` for cycle n+1 is high when F(n) is at least 3, and
likewise for the descriptor queues. Freed entries are not counted in advance.

The key unpacker leads the value unpacker by L cycles (section Pipeline and
timing per block), and the stream sends all of value block b before key block
b+1. At a 7-bit average each unpacker frees a 63-beat block over 256 cycles,
about a quarter of a beat a cycle, so with the pool full new beats arrive at
about half a beat a cycle. At L = 128, when the value unpacker starts block
b, about 32 beats of key block b are still in the pool, and value block b has
arrived in full some 68 cycles later. Key block b+1 then has about 60 cycles
to arrive, about 30 beats, before the key unpacker needs it at a quarter of a
beat a cycle. Worked the same way, the 64 entries keep both unpackers fed for
any L from 62 to about 195 cycles at 8-bit widths and to about 223 at 7-bit
widths.

Query store
~~~~~~~~~~~

The query SRAM has one port. A word holds four elements, and each element
serves S steps, so the element stream needs one word in 4 S cycles. It reads
one word in every eighth cycle at 8 lanes (every fourth at 16), in a fixed
read slot counted by a phase that advances only while the stall is low, and
in any other cycle in which the loader does not write.
The loader writes only outside the fixed read slot, except while the stall is
high, when no read is issued and the loader may use every cycle. It has a
one-word holding register, because ``query_ready`` is registered. A query load therefore never
delays a block. The fixed read slot delays a load by at most one cycle in
4 S, whether or not blocks run, and ``query_ready`` is also low in the cycle
after each descriptor word.

Each slot is empty, ready or in use. A load waits (``query_ready`` low after
its descriptor word) until its slot is empty, writes the 32 words and makes
the slot ready. The first block of a head waits until its slot is ready and
makes it in use. The score array frees the slot after the last channel of the
head's last block. A head thus uses exactly one load, and a new load of a slot
never overwrites a query that a head has not finished with.

Query loads must arrive in the order of the heads that use them. A load
waiting for its slot holds back every later west word, so a load sent ahead of
an earlier head's load can deadlock the block.

The key unpacker holds the next block's descriptor in a register of its own
while it works on the current block, and takes it from the queue as soon as
that register is free. It announces each key block's slot and first flag to
the query store as soon as it takes the block's descriptor, and the query store prefetches
the elements of the announced blocks in order into a buffer of four words.

Accumulator and drain
~~~~~~~~~~~~~~~~~~~~~

The accumulator SRAM holds two heads. A word is {acc[2k+1], acc[2k]} of one
head at address {half, k}, and head h of the stream uses half h mod 2. The
weighted sum reads word k once, in a cycle of phase 0 while channel 2k is in
its read stage, and writes one half-word per channel through the write mask.
The drain reads the other half in cycles of phase 1. The phase toggles only
while the stall is low. At 8 lanes channel 2k spends two cycles in the read
stage, exactly one of them in phase 0; at 16 lanes the channel pair 2k, 2k+1
does.

When the weighted sum has written the last channel of a head's last block, it
hands the head to the output stage with the head's running sum *l*. The drain
captures *l* at that point, because a head of one block updates the other
half's *l* before the drain ends. The weighted sum starts the first block of a
head in a half only when no head of that half is still waiting for its drain
to start. The drain reads one channel a cycle on average, at least as fast
as the weighted sum writes (one channel in S cycles), and it starts first, so
the drain of channel c always comes before the next head writes channel c.

Unit interfaces
---------------

Every core unit has the inputs ``clk`` (``core_clk``), ``reset_in`` (the
synchronized core reset, active high), ``stall_next`` and ``scan_en``. It
registers ``reset_in`` and ``stall_next`` into its own ``reset`` and ``stall``
registers, marked to be kept, and uses those. All signals between units are
driven from registers except these, which are combinational within the
cycle: the read requests, urgencies and grants of the ingress buffer,
``read_data``, ``element_take``, ``value_write``, ``drain_read`` with
``drain_address``, ``accumulator_data`` and ``stall_next``. A pulse is high
for one cycle. Multi-bit lane data put token t in bits 8t+7 to 8t.

.. list-table:: ``kv_ingress`` to the unpackers (prefix ``key_`` or ``value_``)
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``*_descriptor_valid``
     - out
     - a descriptor of this kind waits at the queue head
   * - ``*_descriptor_take``
     - in
     - the unpacker takes the queue head (pulse)
   * - ``*_descriptor_slot``, ``_first``, ``_last``, ``_tokens[4:0]``,
       ``_beats[6:0]``, ``_scale[31:0]``
     - out
     - the queue head, cleaned as the data formats state
   * - ``*_header_available``, ``*_payload_available``
     - out
     - the index queue holds at least one beat
   * - ``*_header_request``, ``*_payload_request``
     - in
     - read the next beat of that queue in this cycle (combinational)
   * - ``*_header_urgency[3:0]``, ``*_payload_urgency[3:0]``
     - in
     - cycles until the unpacker runs out, capped at 15 (combinational)
   * - ``*_header_grant``, ``*_payload_grant``
     - out
     - the request was served and the read issued (combinational)
   * - ``read_data[255:0]``
     - out
     - the word read in the previous cycle, straight from the SRAMs
   * - ``read_target[1:0]``, ``read_returning``
     - out
     - which queue the returning word belongs to (registered), 0 key header,
       1 key payload, 2 value header, 3 value payload

.. list-table:: ``key_unpack`` to ``score_array``
   :header-rows: 1

   * - signal
     - meaning
   * - ``key_valid``
     - one step this cycle
   * - ``key_step``
     - the step number s (always 0 at 16 lanes)
   * - ``key_elements[8*LANES-1:0]``
     - decoded elements of tokens ``LANES`` x s to ``LANES`` x s +
       ``LANES`` - 1, lane l in bits 8l+7 to 8l
   * - ``key_query[7:0]``
     - the query element of the channel, the same at every step
   * - ``key_first_channel``, ``key_last_channel``
     - channel 0, channel 127, at every step of the channel
   * - ``key_block_scale[31:0]``, ``key_block_tokens[4:0]``,
       ``key_block_first``, ``key_block_last``, ``key_block_slot[2:0]``
     - the block's descriptor, steady from channel 0 to channel 127

.. list-table:: ``key_unpack`` and ``query_store``
   :header-rows: 1

   * - signal
     - direction (from ``query_store``)
     - meaning
   * - ``announce_ready``
     - out
     - the query store can take another block announcement
   * - ``announce``, ``announce_slot[2:0]``, ``announce_first``
     - in
     - a key block of this slot comes next (pulse)
   * - ``element_valid``, ``element[7:0]``
     - out
     - the next query element of the announced blocks, in order
   * - ``element_take``
     - in
     - the key unpacker issues the last step of the channel of this element
       (combinational)
   * - ``release_valid``, ``release_slot[2:0]`` (from ``score_array``)
     - in
     - the head on this slot has finished its last block (pulse)

.. list-table:: ``score_array`` to ``softmax``
   :header-rows: 1

   * - signal
     - meaning
   * - ``score_valid``
     - the block's scores are complete (pulse)
   * - ``scores[367:0]``
     - INT23 score of token t in bits 23t+22 to 23t
   * - ``score_scale[31:0]``, ``score_tokens[4:0]``, ``score_first``,
       ``score_last``
     - the block's descriptor

The softmax's input register is free whenever ``score_valid`` can occur,
because of the block credits and the softmax's latency of at most 56 cycles.

.. list-table:: ``softmax`` to ``weighted_sum``
   :header-rows: 1

   * - signal
     - meaning
   * - ``prob_valid``
     - the results of one block are offered
   * - ``prob_ready``
     - from ``weighted_sum``: it takes them in this cycle if ``prob_valid``
   * - ``probs[127:0]``
     - p[t], unsigned, masked tokens zero
   * - ``prob_alpha[31:0]``, ``prob_sum[31:0]``
     - alpha and the running sum *l* after this block
   * - ``prob_first``, ``prob_last``
     - first and last block of the head

.. list-table:: ``value_unpack`` and ``weighted_sum``
   :header-rows: 1

   * - signal
     - direction (from ``value_unpack``)
     - meaning
   * - ``value_write``
     - out
     - write this channel word into the filling value SRAM in this cycle,
       once per channel at its last step
   * - ``value_write_channel[6:0]``, ``value_write_data[127:0]``
     - out
     - channel and its 16 decoded elements
   * - ``value_write_scale[31:0]``
     - out
     - the block's value scale, valid with channel 127
   * - ``value_buffer_empty[1:0]``
     - in
     - value SRAM x may be filled, and block b uses SRAM b mod 2

A write is issued only while the stall is low. ``value_write`` is not a
register output. It is the write stage's valid bit gated by
``value_buffer_empty`` and the stall, so that the write of channel 0 follows
the weighted sum's last read of the SRAM with no bubble.
``value_buffer_empty[x]`` is a register that rises in the cycle after the read
of channel 127 from SRAM x and falls after the write of channel 127 into it.

.. list-table:: ``weighted_sum`` and ``output_stage``
   :header-rows: 1

   * - signal
     - direction (from ``weighted_sum``)
     - meaning
   * - ``head_done``, ``head_half``, ``head_sum[31:0]``
     - out
     - a head's last write is done, with its half and *l* (pulse)
   * - ``drain_pending[1:0]``
     - in
     - a head of half x waits for its drain to start
   * - ``accumulator_phase``
     - out
     - 1 in the drain's read cycles
   * - ``drain_read``, ``drain_address[6:0]``
     - in
     - read the accumulator in this cycle, in phase 1 only (combinational)
   * - ``accumulator_data[63:0]``
     - out
     - the word read in the previous cycle, straight from the SRAM

.. list-table:: ``engine_control``
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``fifo_count[3:0]``
     - in, from ``output_stage``
     - beats held in the output FIFO
   * - ``stall_next``
     - out, to every unit
     - fifo_count >= 6, low in reset
   * - ``block_start``
     - in, from ``key_unpack``
     - channel 0 of a block issued (pulse)
   * - ``block_done``
     - in, from ``weighted_sum``
     - channel 127 of a block read (pulse)
   * - ``block_credit``
     - out, to ``key_unpack``
     - fewer than three blocks started and not done
   * - ``head_drained``
     - in, from ``output_stage``
     - the last beat of a head entered the FIFO (pulse)
   * - ``error_descriptor``, ``error_scale``
     - in, from ``kv_ingress``
     - a descriptor had that error (pulse)
   * - ``error_width``, ``error_count``
     - in, from the unpackers (one pair each)
     - a block had that error (pulse)
   * - ``status[3:0]``, ``block_count[15:0]``, ``head_count[15:0]``,
       ``stall_count[15:0]``
     - out, to ``config_ring``
     - sticky status and counters

.. list-table:: ``config_ring`` to the core
   :header-rows: 1

   * - signal
     - meaning
   * - ``engine_enable``
     - control bit 0, synchronized into the core, which holds ``kv_ready``
       and ``query_ready`` low while it is 0
   * - ``status_clear``
     - control bit 1, synchronized into the core, which holds the status
       bits clear while it is 1

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - size (um)
     - wrapper
     - use
   * - ingress buffer, 4x
     - ``fakeregfile_64x64`` (1R1W)
     - 8.36 x 28.0
     - ``sram_ingress``
     - one 256-bit entry across the four
   * - query store
     - ``fakeram7_256x32`` (1RW)
     - 8.36 x 42.0
     - ``sram_query``
     - eight slots of 32 words at address {slot, word}
   * - value buffer, 2x
     - ``fakeram_256x128`` (1RW)
     - 16.72 x 84.0
     - ``sram_value``
     - one decoded block each, channel c at address c
   * - accumulator
     - ``fakeregfile_128x64`` (1R1W)
     - 8.36 x 33.6
     - ``sram_accumulator``
     - two heads of 128 FP32 values

The macros have a typical timing view only, so every timing figure that rests
on them is an estimate and they carry a 10% derate. Their power is the one
that their own Liberty views give.

A read returns its word after the clock edge that takes the address. The
behavioural models return the old word when a 1R1W macro is read and written
at one address in the same cycle. The design never does that.

Clocks, resets and crossings
----------------------------

``core_clk`` (1.176 ns) clocks everything but the ring. ``ring_clk`` (10 ns,
asynchronous) clocks the ring hop, the ring registers and the ring side of
the crossings.

Each reset pin passes a two-flip-flop synchronizer in its own domain. In the
core, every unit registers the synchronized reset once more (one register per
unit, kept through synthesis) and uses it as a synchronous reset. The internal
core reset therefore follows ``core_rst_n`` by three ``core_clk`` cycles in
both directions. The ring side uses its synchronized reset directly, two
``ring_clk`` cycles after the pin.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - reset
     - minimum low time
     - why
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - 2 synchronizer cycles, 1 distribution cycle, 1 cycle of asserted reset
       to clear every pipeline valid bit, FIFO pointer and state register, and
       margin for the core side of the snapshot handshake
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - 2 synchronizer cycles, 1 cycle of asserted reset, 1 of margin

A reset of one domain alone leaves the other domain running. A core reset
clears every head in progress, the running maximum, sum and accumulators, the
query slots and the output FIFO. After it, the north stream must start again
with the first key block of a head, the west port with the descriptor word of
a query load, and every query must be loaded again. The crossings
recover by themselves, as stated in the interface document.

The control bits of the ring cross into the core through two-flip-flop
synchronizers. The status bits and counters cross into the ring as a snapshot,
described in the next section.

The core also follows the ring reset pin. ``ring_rst_n`` passes a second
two-flip-flop synchronizer, in the core domain (``u_ring_reset_core_sync`` in
``u_config_ring``, with no reset of its own), and while its output is low the
core uses the reset value of ``CONTROL`` (engine enable 1, status clear 0) in
place of the synchronized bits. ``CONTROL`` has no known value until the ring
reset has acted, two ``ring_clk`` cycles after the pin falls, and it is reset
from the third ``ring_clk`` edge on. At the minimum length the pin rises after
the fourth edge, at least one ``ring_clk`` cycle (8 ``core_clk`` cycles) after
``CONTROL`` became known, while the control synchronizers need only two. When
the core sees the pin high, two or three ``core_clk`` cycles after it rose, the
synchronized bits therefore already hold the reset value, or a later write, and
the switch causes no change. Either reset may be released first, provided
both are low at power-up before ``core_rst_n`` rises.

.. list-table:: Release order at power-up, both resets at their minimum length
   :header-rows: 1

   * - order
     - outcome in the core
   * - ``ring_rst_n`` first
     - The core leaves reset with the synchronized ``CONTROL``, which holds its
       reset value or a later write.
   * - ``core_rst_n`` first
     - The core leaves reset with engine enable 1 and status clear 0, so
       ``kv_ready`` and ``query_ready`` can rise while the ring is still in
       reset. It follows the synchronized ``CONTROL`` from two or three
       ``core_clk`` cycles after ``ring_rst_n`` rises.
   * - both at one time
     - Either of the above, as the synchronizers resolve.

In each order the core's outputs are known from the fourth ``core_clk`` edge
after ``core_rst_n`` falls: the new synchronizer samples a known pin from its
first edge, ahead of the internal core reset. A ring reset alone now moves
engine enable to 1 and status clear to 0 two or three ``core_clk`` cycles
after the pin falls, where the reset value used to arrive through the ring and
the control synchronizers some three ``ring_clk`` cycles later. The engine
keeps running through it and takes every transfer.

The synchronizer's two flip-flops stand side by side and are clocked from
the nearest leaf of the core clock tree that no clock gate stops, so that a
stall cannot freeze them (R20) and the link between them has no skew. They
are scan flip-flops, linked first stage ahead of the second between the
nearest two flops of a ``core_clk`` chain below the same branch point
(R19), so that in functional mode the first stage feeds only the second.
Release 1.2 adds them and the select to the routed block of release 1.1 as
an ECO.

Clock tree
~~~~~~~~~~

The ``core_clk`` pin is on the south edge, at the middle of the die. A
``BUFx16f`` root buffer stands next to it and drives the first level of the
tree directly. The tree builder's own root buffer, which it puts 40 um behind
the pin, is removed.

Every ``core_clk`` register hangs below exactly one branch point, so that
every register sees the same kind of path: trunk, branch point, subtree.

* Each of the 95 clock gates is moved to the centroid of its registers and
  sized to ``ICGx3``. An ``ICGx1`` there took 53 ps at SS to drive the first
  buffer of its subtree.
* The 1,222 registers without a clock gate are split by location into 16
  groups, and each group has a ``BUFx4`` register stage at its centroid, which
  stands where a clock gate would.
* The tree builder builds a subtree below each branch point and the trunk to
  the branch points. Its delay buffers are removed, since in release 1.0 it
  chained six of them in front of the ungated registers to match its own
  estimate of the gated subtrees.

The branches are then balanced by measurement, at SS with the placement
estimate. A branch that lies more than 15 ps above the median branch is moved
one level up the trunk, for up to three passes. Each early branch then gets at
most two balance cells in front of its branch point, chosen from ``BUFx2``,
``BUFx3``, ``BUFx4`` and ``HB1xp67`` to ``HB4xp67`` to meet one target
latency. No path through the tree passes more than two balance cells in
series.

Each SRAM clock pin has a ``BUFx12f`` of its own beside the macro, hung on the
trunk net that clocks the macro 35 ps ahead of the registers' target. The
macros' Liberty view asks for 50 ps of hold on every input, and that offset
meets most of it without delay cells. The paths into the macros (address,
write data and enables) lose the same 35 ps of setup, and the paths out of
them gain it.

.. list-table:: Clock tree targets, on the extracted final block
   :header-rows: 1

   * - figure
     - target
   * - ``core_clk`` insertion delay at SS
     - at most 300 ps
   * - ``core_clk`` register skew at SS
     - at most 45 ps
   * - port registers from the mean arrival, at SS, TT and FF
     - within 58.8 ps
   * - register clock pin slew at TT
     - at most 60 ps
   * - balance cells or delay buffers in series
     - at most 2

Status bits and counters
------------------------

``engine_control`` keeps four sticky status bits and three counters in the
core. You read them through the ring as a snapshot, in the registers
``STATUS``, ``BLOCKS``, ``HEADS`` and ``STALLS`` of the SCUTUM-ATTN interface
document.

.. list-table::
   :header-rows: 1

   * - bit or counter
     - set or counted when
   * - status bit 0, count error
     - a block's descriptor count *P* differs from the count that its widths
       call for
   * - status bit 1, width error
     - a block has a channel of width 9 to 15
   * - status bit 2, scale error
     - a descriptor's scale has the exponent field 255
   * - status bit 3, descriptor error
     - a key block's tokens field is outside 1 to 16, or a descriptor's beats
       field is above 120
   * - ``block_count``
     - the weighted sum reads channel 127 of a block
   * - ``head_count``
     - the last beat of a head enters the output FIFO
   * - ``stall_count``
     - a cycle has the global stall high

A status bit stays set until you clear it with ``CONTROL`` bit 1 (status
clear). While that bit is 1 the status bits are held clear, and errors in that
time are not recorded. Status clear leaves the counters alone. A core reset clears the status bits
and the counters, and a ring reset clears only the ring's snapshot copy.

A write to ``SNAPSHOT`` starts a toggle request and acknowledge handshake. The
core copies the status bits and all three counters into a holding register in
one cycle, and the ring copies the holding register only after it has seen the
acknowledge through its own synchronizer. A ring read therefore returns the
last complete snapshot, never a mix of two.

Clock gating
------------

Every pipeline stage group has one ASAP7 ICG (``ICGx1_ASAP7_75t_L``) behind the
wrapper ``clock_gate``, with its test enable on ``scan_en``. Each enable
includes the inverted stall register of its unit.

Scan
----

The block has full scan. Its flip-flops are ASAP7 scan flip-flops (SDFH, with
an inverted output) in sixteen chains. Chains 0 to 14 hold the ``core_clk``
flip-flops and chain 15 the ``ring_clk`` flip-flops, so no chain crosses
clocks. In the mode ``shift`` both clocks run at 10 ns, with ``scan_en`` high
in the shift cycles and low in each capture cycle. The mode's constraints
leave ``scan_en`` free, so its paths to every ``SE`` pin and every clock
gate's test enable are timed against its budget at setup and hold. Because
``scan_en`` is also the test enable of every clock gate, every flip-flop
shifts whatever the stall and the stage enables.

The RTL has the scan ports with ``scan_out`` tied low. The chains are stitched
after placement in strips of the core, 874 or 875 flops in each core chain and
109 in the ring chain, and once the clock tree is built each chain is linked
again leaf net by leaf net, so that most links join two flops on one clock
leaf. A link inverts wherever it leaves a
flop's inverted output, so each chain inverts its data an odd or even number
of times. The flow writes the list of every chain's flops and inversions to
``build/flow/reports/scan_chains.txt``, and the scan shift simulation reads
it.

Floorplan
---------

The floorplan follows the data flow from the north stream to the east output.

::

    north: kv pins over the west half
   +---------------------------------------------------------------------------+
   | kv registers (full-width rows)        | VA     | dot     | VB     |  | AC    |
   |  [IB0|IB1]   [IB2|IB3]                | 256x128| product | 256x128|FP| 128x64|
   |  key_unpack     value_unpack -------> | MY     | >=18 um | R0     |32| pins W|
   | QS                                    | pins E |         | pins W |  +-------+
   |256x32  score_array (8 lanes)          +--------+         +--------+ divider  |
   | pins E  softmax      engine_control        (rows only below the     out FIFO | east:
   |                                             value SRAMs)                     | out pins
   +---------------------------------------------------------------------------+
    south: ring, scan, clocks and resets

The outline is a 3:2 rectangle sized for 54% utilization, counted as the
synthesized cells with scan flip-flops plus the macros over the core area.
The size derived from the first synthesis is in the section Outline below.

Size
~~~~

``LANES`` was set from a trial synthesis of both values with the same script
and settings. The whole RTL gave 89,832 cells at 16 lanes and 72,786 at 8
lanes, so the block is built at 8 lanes, the value nearer the requirements'
figure of about 50,000 cells. The planned size of the block is therefore
72,786 synthesized cells (9,850.6 um2 before scan). The units that do not
scale with the lanes (ingress, softmax, output stage) hold about 27,800
cells at both values, about twice the plan's estimate for them. The count of every
unit at both values is in the run record synth-2.

Outline
~~~~~~~

With every flip-flop swapped for its SDFH scan flop the 8-lane cells take
10,814.4 um2, and the eight macros take 4,377.3 um2. At 54% the core must
hold 15,191.7 / 0.54 = 28,132.8 um2. A 3:2 die with a margin of 1.08 um on
every side (a whole number of rows and sites, so both edges stay on the
grid) then gives the outline below.

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 208.170
     - 138.780
     - 28,889.8
   * - core
     - 206.010
     - 136.620
     - 28,145.1

The starting utilization is 53.98%. A value SRAM (84 um) with its halos
leaves about 50 um of rows below it, and the accumulator stands east of VB
at the north edge, as in the plan.

Spare cells
~~~~~~~~~~~

The block carries spare cells in clusters spread over the core, so that a
later functional fix can be made by changing metal and vias alone, with the
base layers of the released block kept.

**Content.** Every cluster holds the same 17 LVT cells in two stacked rows,
79 sites (4.266 um) and 78 sites long. Each input is tied to the state of least leakage
at TT, taken from the kit's state-dependent leakage tables (averaged over the
stored bit for the flip-flop). The one exception is the flip-flop's ``SE``,
which is tied low so that the flip-flop is in functional mode and a fix
reconnects only ``D`` and ``CLK`` (11 pW more than ``SE`` high). The
cluster's own ``TIELOx1`` and ``TIEHIx1`` drive the ties, and every output
stays open.

.. list-table::
   :header-rows: 1

   * - class
     - cell
     - row
     - inputs tied to
     - leakage at TT (pW)
   * - tie low, tie high
     - ``TIELOx1``, ``TIEHIx1``
     - A
     - (drive the ties)
     - 2, 1
   * - scan flip-flop (2)
     - ``SDFHx1``, the block's own
     - A
     - ``CLK`` 1, ``D`` 0, ``SE`` 0, ``SI`` 0
     - about 2,265 each
   * - clock gate
     - ``ICGx3``, the size of the block's branch gates
     - A
     - ``CLK`` 0, ``ENA`` 0, ``SE`` 0
     - 1,869
   * - inverter, two drives
     - ``INVx1`` (row A), ``INVx4`` (row B)
     - A, B
     - ``A`` 1
     - 243, 971
   * - buffer, two drives
     - ``BUFx2``, ``BUFx4``
     - B
     - ``A`` 0
     - 659, 1,145
   * - NAND, NOR
     - ``NAND2x1``, ``NOR2x1``
     - B
     - both 0, both 1
     - 189, 143
   * - AND, OR
     - ``AND2x2``, ``OR2x2``
     - B
     - both 0, both 1
     - 580, 592
   * - XOR
     - ``XOR2x1``
     - B
     - both 1
     - 985
   * - AOI, OAI
     - ``AOI21x1``, ``OAI21x1``
     - B
     - all 1, all 0
     - 225, 276
   * - 2:1 multiplexer
     - ``AO22x1``, with the cluster's ``INVx1`` on the select
     - B
     - all 1
     - 357

A cluster leaks about 12.7 nW at TT. The content, tie states and distance
rule are computed by ``flow/spare_plan.py`` from the kit's Liberty views and
the block's cell types, and kept in ``flow/spare_plan.json``.

**Flip-flops and clock gate.** The spare flip-flops' clock pins are tied, not
hung on the clock tree, and the flip-flops stay off the scan chains. A
clocked register costs the block about 0.36 uW of clock power at TT (release
1.2's 4.78 mW over its 13,222 registers, tree included), so 178 spare
flip-flops on the tree would add about 0.06 mW, over the clock power target,
and would load leaves that the balancing step has measured. Tied, they cost
no clock power and the tree is built as if they were absent. A tied clock
cannot shift, so the spares are not on the chains. The spare clock gate is
tied the same way.

A fix that uses spares follows these rules.

- A spare flip-flop in a pipeline takes its clock from the leaf of the
  register that captures its output, gated or not, so that it stalls with
  that register. Only a register that must run through a stall, such as a
  synchronizer, hangs on an ungated leaf ahead of every clock gate.
- ``SDFH`` has only ``QN``, so a spare flip-flop needs one of the cluster's
  inverters unless the inversion can be absorbed downstream.
- A used spare flip-flop joins the scan chain of its leaf in the same change:
  ``SE`` moves to the scan enable net and ``SI`` takes a link from the
  previous flip-flop's ``QN``. Until then it is outside scan test.
- A spare clock gate takes its ``CLK`` from the net that drives the leaf of
  the registers it will gate, one level above the leaf, so that the gate's
  own delay does not move those registers late; its ``SE`` moves to the scan
  enable net. It drives at most 24 registers, where its ``GCLK`` slew at TT
  stays within the 60 ps clock pin limit.
- Every leg of new wire is bounded by the distance rule below. A signal from
  farther away than the rule (a new term's source, say) is carried through
  the buffers of the clusters on the way.

**Number and spacing.** The distance rule bounds the wire that a metal-only
change adds to a ``core_clk`` path at SS without a repeater. Such a change
cuts a net and routes two legs, one to the nearest cluster and one back. The
first leg is driven by a cell of the block, any of the 70 logic cell types of
the placed netlist or a hold buffer, the second by a spare. A leg needs a
repeater where its end slew at SS passes 100 ps, beyond which the receiving
cell slows steeply. With the kit's signal wire RC (32.3 ohm and 0.173 fF a
micron), an input slew of 40 ps, the worst timing arc of each cell and the
Elmore delay of the wire, the legs end as follows.

.. list-table::
   :header-rows: 1

   * - leg (um)
     - end slew, first leg (ps)
     - end slew, second leg (ps)
     - delay added by both legs (ps)
   * - 4
     - 48.0 (``AOI221x1``)
     - 36.6
     - 15.0
   * - 8
     - 58.4
     - 44.0
     - 30.8
   * - 12
     - 69.7
     - 51.8
     - 47.7
   * - 16
     - 81.4
     - 60.2 (``SDFHx1``)
     - 63.9
   * - 20
     - 93.7 (``HB4xp67``)
     - 68.9
     - 79.9
   * - 21.9
     - 99.7
     - 73.1
     - 87.6

The added delay counts the drivers' extra delay, the wire and the slower
input slew at both receivers. Legs up to 21.9 um stay within the bound, so
the rule is: every standard-cell row site lies within 21 um (Manhattan, site
center to cluster center) of a cluster. The spare gate itself adds 20 to 46
ps at these slews. A fix at the full distance therefore needs about 135 ps of
setup slack at SS on the path it changes, and a fix on a tighter path uses a
nearer cluster (about 48 ps for two 12 um legs) or the load side of the net.

The clusters stand on a staggered lattice of pitch 26 um centered on the core:
center rows 13 um apart, a center every 26 um along a row, alternate rows
shifted by 13 um, so that every point of the plane lies within 13 um of a
lattice point. Each lattice point takes the nearest free window, and a window
closer than 6.5 um to one already taken is passed over, so that lattice
points over a macro do not pile clusters up along its edge. A cluster is then
added at the free window nearest to any row site that still lies farther
than the rule less 0.5 um, which covers the corners of the core. On the
release 2.0 floorplan this gives 88 clusters on the lattice and one added at
the south-east corner: 89 clusters of 1,513 cells and 205.0 um2, 1.90% of the
10,814.6 um2 of logic cells at the floorplan (tie cells aside), within the
share of 1% to 2%. The farthest row site lies 18.9 um from a cluster.

**Places.** A window is two stacked rows across 79 sites, centered on the site
grid in a stretch of both rows that is clear of

- the macros and their 2 um halos, where the rows are already cut;
- the tap and end cap cells;
- every M5 strap of the block and SRAM grids, widened by one site on each
  side, since the via stacks from the M2 rails to the straps stand under them;
- the port band: the rows within 2.16 um of a core edge, over the stretch of
  that edge within 3 um of any pin, where the port buffers go.

**Names and flow.** The cells are ``spare_<n>_<class>`` (``spare_12_nand2``,
``spare_12_flop0``) and the tie nets ``spare_<n>_low`` and ``spare_<n>_high``,
numbered in lattice order from the south-west, the added clusters last. The
flow stage ``4_spares`` (``flow/spares.tcl``) adds them after the macros,
taps and power grid and before global placement, fixed and marked
dont_touch, so that placement, the clock tree and repair work around them.
The same stage first splits the logic's tie cells, as global placement did
before. It writes each cell's planned place to ``reports/spare_plan.tsv`` and
stops if the share leaves 1% to 2% or a sampled row site lies beyond the
rule.

Power and IR drop
~~~~~~~~~~~~~~~~~

On the workload run at TT the block draws 48.55 mW, of which the SRAM macros
take 31.07 mW as their own Liberty views give it, and the clock network 4.47
mW (signoff-7). Fed at the top's M8 straps (SCUTUM-ATTN integration notes, section Power
grid and IR drop), the static drop is 1.60% on VDD and 1.56% on VSS, against
3% per rail. Both figures rest on the macros' uncharacterized views and are
estimates.
