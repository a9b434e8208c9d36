# SCUTUM-ATTN reference model

import math
from collections import deque
from dataclasses import dataclass, field
from fractions import Fraction

CHANNELS = 128
TOKENS = 16
SLOTS = 8
HEADER_BEATS = 6
BEAT_BITS = 256
MAX_PAYLOAD_BEATS = 120
QUERY_WORDS = 32
OUTPUT_BEATS = 32

KEY = 0
VALUE = 1

STATUS_COUNT = 0x1
STATUS_WIDTH = 0x2
STATUS_SCALE = 0x4
STATUS_DESCRIPTOR = 0x8

FP32_SIGN = 0x80000000
FP32_MAX = 0x7F7FFFFF
FP32_ONE = 0x3F800000

# exp2 table, round(2^(23 - j/64)) for j = 0 to 64
EXP2_TABLE = [
    8388608, 8298246, 8208857, 8120432, 8032959, 7946428, 7860829, 7776152,
    7692387, 7609525, 7527555, 7446469, 7366255, 7286906, 7208412, 7130763,
    7053950, 6977965, 6902799, 6828442, 6754886, 6682122, 6610143, 6538938,
    6468501, 6398822, 6329894, 6261709, 6194258, 6127533, 6061528, 5996233,
    5931642, 5867746, 5804539, 5742012, 5680159, 5618973, 5558445, 5498570,
    5439339, 5380747, 5322786, 5265449, 5208729, 5152621, 5097117, 5042211,
    4987896, 4934167, 4881016, 4828438, 4776426, 4724974, 4674077, 4623728,
    4573921, 4524651, 4475911, 4427697, 4380002, 4332820, 4286147, 4239977,
    4194304,
]


# Rounding to FP32 and BF16

def round_half_even(value):
    quotient, remainder = divmod(value.numerator, value.denominator)
    twice = 2 * remainder
    if twice > value.denominator or (twice == value.denominator and quotient & 1):
        quotient += 1
    return quotient


def round_float(negative, magnitude, precision):
    """Bit pattern of an exact magnitude rounded to a format with an 8-bit
    exponent and the given significand width (24 for FP32, 8 for BF16)."""
    fraction_bits = precision - 1
    sign = int(negative) << (fraction_bits + 8)
    if magnitude == 0:
        return sign

    # Find the exponent of the leading bit
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1

    # Round the significand once, with an unbounded exponent
    significand = round_half_even(magnitude / Fraction(2) ** (exponent - fraction_bits))
    if significand == 1 << precision:
        significand >>= 1
        exponent += 1

    # Flush below the smallest normal, saturate above the largest finite
    if exponent < -126:
        return sign
    if exponent > 127:
        return sign | (254 << fraction_bits) | ((1 << fraction_bits) - 1)
    return sign | ((exponent + 127) << fraction_bits) | (significand - (1 << fraction_bits))


# FP32 operations

def fp32_split(bits):
    negative = bool(bits & FP32_SIGN)
    exponent = (bits >> 23) & 0xFF
    if exponent == 255:
        raise ValueError(f"FP32 infinity or NaN inside the block: {bits:08x}")
    if exponent == 0:
        return negative, Fraction(0)
    magnitude = Fraction((1 << 23) | (bits & 0x7FFFFF)) * Fraction(2) ** (exponent - 150)
    return negative, magnitude


def fp32_value(bits):
    negative, magnitude = fp32_split(bits)
    return -magnitude if negative else magnitude


def fp32_from_int(number):
    if abs(number) >= 1 << 24:
        raise ValueError(f"integer {number} is not exact in FP32")
    return round_float(number < 0, Fraction(abs(number)), 24)


def fp32_negate(bits):
    return bits ^ FP32_SIGN


def fp32_mul(a, b):
    negative_a, magnitude_a = fp32_split(a)
    negative_b, magnitude_b = fp32_split(b)
    return round_float(negative_a != negative_b, magnitude_a * magnitude_b, 24)


def fp32_add(a, b):
    negative_a, magnitude_a = fp32_split(a)
    negative_b, magnitude_b = fp32_split(b)
    exact = (-magnitude_a if negative_a else magnitude_a) + (-magnitude_b if negative_b else magnitude_b)
    if exact == 0:
        return FP32_SIGN if negative_a and negative_b else 0
    return round_float(exact < 0, abs(exact), 24)


def fp32_greater(a, b):
    return fp32_value(a) > fp32_value(b)


def bf16_divide(numerator, denominator):
    negative_n, magnitude_n = fp32_split(numerator)
    negative_d, magnitude_d = fp32_split(denominator)
    if magnitude_d == 0:
        raise ValueError("division by zero")
    return round_float(negative_n != negative_d, magnitude_n / magnitude_d, 8)


# exp2 table and interpolation

def exp2_mantissa(bits):
    """Table step of E and P for x <= 0: None below the range, else (i, mant)."""
    negative, magnitude = fp32_split(bits)
    if magnitude and not negative:
        raise ValueError(f"exp2 argument above zero: {bits:08x}")
    if magnitude >= 64:
        return None

    # Split floor(y 2^16) into i, j and r
    fixed = math.floor(magnitude * (1 << 16))
    whole = fixed >> 16
    step = (fixed >> 10) & 0x3F
    rest = fixed & 0x3FF

    # Interpolate between two table entries
    upper = EXP2_TABLE[step]
    lower = EXP2_TABLE[step + 1]
    mantissa = upper - (((upper - lower) * rest) >> 10)
    return whole, mantissa


def exp2_e(bits):
    found = exp2_mantissa(bits)
    if found is None:
        return 0
    whole, mantissa = found
    return round_float(False, Fraction(mantissa, 1 << (23 + whole)), 24)


def exp2_p(bits):
    found = exp2_mantissa(bits)
    if found is None:
        return 0
    whole, mantissa = found
    return min(255, round_half_even(Fraction(mantissa, 1 << (15 + whole))))


# Stream decode

@dataclass
class Descriptor:
    kind: int
    slot: int
    first: bool
    last: bool
    tokens: int
    beats: int
    scale: int
    status: int


@dataclass
class Block:
    descriptor: Descriptor
    bases: list
    widths: list
    elements: list
    status: int


def saturate_int8(number):
    return max(-128, min(127, number))


def signed_int8(byte):
    return byte - 256 if byte & 0x80 else byte


def decode_descriptor(beat):
    kind = beat & 1
    slot = (beat >> 1) & 0x7
    first = bool((beat >> 4) & 1)
    last = bool((beat >> 5) & 1)
    tokens = (beat >> 6) & 0x1F
    beats = (beat >> 11) & 0x7F
    scale = (beat >> 32) & 0xFFFFFFFF
    status = 0

    # Clean the key block fields
    if kind == KEY and not 1 <= tokens <= TOKENS:
        tokens = TOKENS
        status |= STATUS_DESCRIPTOR
    if beats > MAX_PAYLOAD_BEATS:
        status |= STATUS_DESCRIPTOR

    # Clean the scale
    exponent = (scale >> 23) & 0xFF
    if exponent == 255:
        scale = 0
        status |= STATUS_SCALE
    elif exponent == 0:
        scale &= FP32_SIGN

    return Descriptor(kind, slot, first, last, tokens, beats, scale, status)


def decode_headers(header_beats):
    word = 0
    for index, beat in enumerate(header_beats):
        word |= beat << (BEAT_BITS * index)
    bases = []
    widths = []
    for channel in range(CHANNELS):
        header = (word >> (12 * channel)) & 0xFFF
        bases.append(signed_int8(header & 0xFF))
        widths.append(header >> 8)
    return bases, widths


def decode_payload(bases, widths, payload_beats):
    """Elements [token][channel] and the block's width and count status."""
    payload = 0
    for index, beat in enumerate(payload_beats):
        payload |= beat << (BEAT_BITS * index)
    elements = [[0] * CHANNELS for _ in range(TOKENS)]
    status = 0
    offset = 0
    for channel in range(CHANNELS):
        width = widths[channel]
        base = bases[channel]
        if width > 8:
            status |= STATUS_WIDTH
        for token in range(TOKENS):
            if width > 8:
                elements[token][channel] = base
            else:
                residual = (payload >> (offset + token * width)) & ((1 << width) - 1)
                elements[token][channel] = saturate_int8(base + residual)
        offset += TOKENS * width

    # Compare the count with the widths as sent
    if len(payload_beats) != -(-offset // BEAT_BITS):
        status |= STATUS_COUNT
    return elements, status


def split_blocks(kv_beats):
    position = 0
    blocks = []
    while position < len(kv_beats):
        descriptor = decode_descriptor(kv_beats[position])
        end = position + 1 + HEADER_BEATS + descriptor.beats
        if end > len(kv_beats):
            raise ValueError(f"stream ends inside the block at beat {position}")
        bases, widths = decode_headers(kv_beats[position + 1:position + 1 + HEADER_BEATS])
        elements, status = decode_payload(bases, widths, kv_beats[position + 1 + HEADER_BEATS:end])
        blocks.append(Block(descriptor, bases, widths, elements, descriptor.status | status))
        position = end
    return blocks


def split_query_loads(query_words):
    load_words = 1 + QUERY_WORDS
    if len(query_words) % load_words:
        raise ValueError("query stream is not a whole number of loads")
    loads = []
    for start in range(0, len(query_words), load_words):
        slot = query_words[start] & 0x7
        elements = []
        for word in query_words[start + 1:start + load_words]:
            for lane in range(4):
                elements.append(signed_int8((word >> (8 * lane)) & 0xFF))
        loads.append((slot, elements))
    return loads


# Block sequence

@dataclass
class HeadState:
    query: list
    maximum: int = 0
    total: int = 0
    accumulators: list = field(default_factory=lambda: [0] * CHANNELS)
    blocks: int = 0


@dataclass
class BlockTrace:
    scores: list
    scaled: list
    maximum: int
    alpha: object
    probabilities: list
    total: int


def attend_block(head, keys, values, key_scale, value_scale, tokens, first):
    query = head.query

    # Score and scale every token
    scores = [sum(query[channel] * keys[token][channel] for channel in range(CHANNELS)) for token in range(TOKENS)]
    for score in scores:
        if not -(1 << 22) <= score < 1 << 22:
            raise ValueError(f"score {score} exceeds INT23")
    scaled = [fp32_mul(fp32_from_int(score), key_scale) for score in scores]

    # Take the block maximum over the valid tokens
    block_maximum = scaled[0]
    for token in range(1, tokens):
        if fp32_greater(scaled[token], block_maximum):
            block_maximum = scaled[token]

    # Update the running maximum
    if first:
        maximum = block_maximum
        alpha = None
    else:
        maximum = block_maximum if fp32_greater(block_maximum, head.maximum) else head.maximum
        alpha = exp2_e(fp32_add(head.maximum, fp32_negate(maximum)))

    # Form the probabilities and the running sum
    probabilities = [exp2_p(fp32_add(scaled[token], fp32_negate(maximum))) if token < tokens else 0
                     for token in range(TOKENS)]
    block_total = fp32_from_int(sum(probabilities))
    if first:
        head.total = block_total
    else:
        head.total = fp32_add(fp32_mul(head.total, alpha), block_total)

    # Rescale and add the weighted values
    for channel in range(CHANNELS):
        dot = sum(probabilities[token] * values[token][channel] for token in range(TOKENS))
        weighted = fp32_mul(fp32_from_int(dot), value_scale)
        if first:
            head.accumulators[channel] = weighted
        else:
            head.accumulators[channel] = fp32_add(fp32_mul(head.accumulators[channel], alpha), weighted)

    head.maximum = maximum
    head.blocks += 1
    return BlockTrace(scores, scaled, maximum, alpha, probabilities, head.total)


def finish_head(head):
    results = [bf16_divide(accumulator, head.total) for accumulator in head.accumulators]
    beats = []
    for beat in range(OUTPUT_BEATS):
        word = 0
        for lane in range(4):
            word |= results[4 * beat + lane] << (16 * lane)
        beats.append(word)
    return beats


# Whole stream

@dataclass
class Result:
    output_beats: list
    status: int
    blocks: int
    head_blocks: list
    traces: list


def run_stream(kv_beats, query_words):
    """Expected east beats and sticky status for a north and a west stream."""
    stream = split_blocks(kv_beats)
    keys = [block for block in stream if block.descriptor.kind == KEY]
    values = [block for block in stream if block.descriptor.kind == VALUE]
    if len(keys) != len(values):
        raise ValueError("key and value blocks do not pair up")

    status = 0
    for block in stream:
        status |= block.status

    # Queue the query loads by slot
    pending = {slot: deque() for slot in range(SLOTS)}
    for slot, elements in split_query_loads(query_words):
        pending[slot].append(elements)

    head = None
    output_beats = []
    head_blocks = []
    traces = []
    for key, value in zip(keys, values):
        descriptor = key.descriptor

        # Start a head on its first block
        if descriptor.first:
            if head is not None:
                raise ValueError("first block inside an open head")
            if not pending[descriptor.slot]:
                raise ValueError(f"no query load for slot {descriptor.slot}")
            head = HeadState(pending[descriptor.slot].popleft())
            head_slot = descriptor.slot
        elif head is None:
            raise ValueError("block outside a head")
        elif descriptor.slot != head_slot:
            raise ValueError("slot changes inside a head")

        traces.append(attend_block(head, key.elements, value.elements, descriptor.scale,
                                   value.descriptor.scale, descriptor.tokens, descriptor.first))

        # Divide and send after the last block
        if descriptor.last:
            output_beats.extend(finish_head(head))
            head_blocks.append(head.blocks)
            head = None

    if head is not None:
        raise ValueError("stream ends inside a head")
    if any(pending.values()):
        raise ValueError("query loads left unused")
    return Result(output_beats, status, len(keys), head_blocks, traces)
