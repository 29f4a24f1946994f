#!/usr/bin/env python3
# ============================================================================
# rim_model.py : bit-accurate reference model of the RIM datapath
# ============================================================================

import argparse
import math
import sys

# ============================================================================
# Constants
# ============================================================================

CHANNELS          = 4
CHIRPS            = 256
POINTS            = 256
STAGES            = 8
ITERATIONS        = 8
SAMPLE_BITS       = 14
ACCUMULATOR_BITS  = 37
MATRIX_LIMIT      = 16383
MAX_MATRIX_SHIFT  = 22
WORDS_PER_BIN     = 2 * CHIRPS
DEFAULT_THRESHOLD = 0xC000

INPUT_DIGITS      = 28
OUTPUT_DIGITS     = 37

# ============================================================================
# Integer helpers
# ============================================================================


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def signed_width(value):
    if value < 0:
        return (~value).bit_length() + 1
    return value.bit_length() + 1


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conjugate_multiply(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def bit_reverse(index, bits=STAGES):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


# ============================================================================
# Chirp buffer code
# ============================================================================

HAMMING_POSITIONS = [p for p in range(3, 64) if p & (p - 1)][:56]
POSITION_TO_BIT   = {p: i for i, p in enumerate(HAMMING_POSITIONS)}
CHECK_MASKS       = [sum(1 << i for i, p in enumerate(HAMMING_POSITIONS) if p >> j & 1)
                     for j in range(6)]
DATA_MASK         = (1 << 56) - 1


def parity(value):
    return value.bit_count() & 1


def secded_check_bits(data56):
    bits = 0
    for j, mask in enumerate(CHECK_MASKS):
        bits |= parity(data56 & mask) << j
    return bits


def secded_encode(data56):
    word = (data56 & DATA_MASK) | (secded_check_bits(data56) << 56)
    return word | (parity(word) << 62)


def secded_decode(word64):
    data = word64 & DATA_MASK
    syndrome = ((word64 >> 56) & 0x3F) ^ secded_check_bits(data)
    overall = parity(word64 & ((1 << 63) - 1))

    if overall == 0 and syndrome == 0:
        return data, 'ok'
    if overall == 0:
        return data, 'double'
    if syndrome & (syndrome - 1) == 0:
        return data, 'corrected'
    if syndrome in POSITION_TO_BIT:
        return data ^ (1 << POSITION_TO_BIT[syndrome]), 'corrected'
    return data, 'double'


# ============================================================================
# Sample, word and beat packing
# ============================================================================


def pack_sample(sample):
    i_part, q_part = sample
    return ((i_part & 0x3FFF) << 14) | (q_part & 0x3FFF)


def unpack_sample(field):
    return (to_signed(field >> 14, 14), to_signed(field, 14))


def pack_word(sample_a, sample_b):
    return pack_sample(sample_a) | (pack_sample(sample_b) << 28)


def unpack_word(data56):
    return (unpack_sample(data56 & 0xFFFFFFF), unpack_sample((data56 >> 28) & 0xFFFFFFF))


def pack_beat(chirp):
    return pack_word(chirp[0], chirp[1]) | (pack_word(chirp[2], chirp[3]) << 56)


def unpack_beat(tdata):
    return list(unpack_word(tdata & DATA_MASK) + unpack_word((tdata >> 56) & DATA_MASK))


def pack_output(points, exponents, cancel):
    tdata = 0
    for c, (i_part, q_part) in enumerate(points):
        tdata |= (((i_part & 0xFFFF) << 16) | (q_part & 0xFFFF)) << (32 * c)
    tuser = (int(cancel) << 16) | sum(e << (4 * c) for c, e in enumerate(exponents))
    return tdata, tuser


# ============================================================================
# Covariance
# ============================================================================

PAIRS = [(i, j) for i in range(CHANNELS) for j in range(i + 1, CHANNELS)]


def covariance(chirps, width=ACCUMULATOR_BITS):
    diagonal = [0] * CHANNELS
    real = {pair: 0 for pair in PAIRS}
    imag = {pair: 0 for pair in PAIRS}

    for chirp in chirps:
        for i in range(CHANNELS):
            i_part, q_part = chirp[i]
            diagonal[i] = to_signed(diagonal[i] + i_part * i_part + q_part * q_part, width)
        for i, j in PAIRS:
            real[i, j] = to_signed(real[i, j] + chirp[i][0] * chirp[j][0]
                                   + chirp[i][1] * chirp[j][1], width)
            imag[i, j] = to_signed(imag[i, j] + chirp[i][1] * chirp[j][0]
                                   - chirp[i][0] * chirp[j][1], width)

    return {'D': diagonal, 'C': real, 'S': imag}


def accumulator_values(acc):
    return list(acc['D']) + [acc['C'][p] for p in PAIRS] + [acc['S'][p] for p in PAIRS]


# ============================================================================
# Normalized matrix
# ============================================================================


def normalize_matrix(acc):
    values = accumulator_values(acc)
    shift = 0
    while any(not -MATRIX_LIMIT - 1 <= (a >> shift) <= MATRIX_LIMIT for a in values):
        shift += 1
    if shift > MAX_MATRIX_SHIFT:
        raise ValueError('accumulator out of range for a shift of %d' % MAX_MATRIX_SHIFT)

    matrix = [[(0, 0)] * CHANNELS for _ in range(CHANNELS)]
    for i in range(CHANNELS):
        matrix[i][i] = (acc['D'][i] >> shift, 0)
    for i, j in PAIRS:
        real = acc['C'][i, j] >> shift
        imag = acc['S'][i, j] >> shift
        matrix[i][j] = (real, imag)
        matrix[j][i] = (real, -imag)
    return matrix, shift


# ============================================================================
# Vector normalization
# ============================================================================


def vector_norm(u):
    parts = [part for value in u for part in value]
    if not any(parts):
        return [(0, 0)] * len(u)

    shift = max(signed_width(part) for part in parts) - 16
    if shift >= 0:
        return [(re >> shift, im >> shift) for re, im in u]
    return [(re << -shift, im << -shift) for re, im in u]


# ============================================================================
# Power iteration and decision
# ============================================================================


def matrix_vector(matrix, v):
    result = []
    for row in matrix:
        re = 0
        im = 0
        for a, x in zip(row, v):
            product = complex_multiply(a, x)
            re += product[0]
            im += product[1]
        result.append((re, im))
    return result


def energy(v):
    return sum(re * re + im * im for re, im in v)


def start_column(matrix):
    diagonal = [matrix[i][i][0] for i in range(CHANNELS)]
    return diagonal.index(max(diagonal))


def cancel_decision(num, n7, trace, cancel_enable, threshold):
    return bool(cancel_enable) and num > 0 and (num << 16) > threshold * n7 * trace


def power_iteration(matrix, cancel_enable=1, threshold=DEFAULT_THRESHOLD, start=None):
    # A fixed start vector is accepted only to show why the specification
    # starts from a column of A instead.
    column = start_column(matrix)
    if start is None:
        vectors = [vector_norm([matrix[i][column] for i in range(CHANNELS)])]
    else:
        vectors = [vector_norm(start)]

    products = [None]
    for _ in range(ITERATIONS):
        products.append(matrix_vector(matrix, vectors[-1]))
        vectors.append(vector_norm(products[-1]))

    v7 = vectors[7]
    u8 = products[8]
    num = sum(conjugate_multiply(a, b)[0] for a, b in zip(v7, u8))
    n7 = energy(v7)
    trace = sum(matrix[i][i][0] for i in range(CHANNELS))
    cancel = cancel_decision(num, n7, trace, cancel_enable, threshold)

    v = vectors[8]
    n8 = energy(v)
    gain = (1 << 46) // n8 if n8 else 0
    w = [(sat16((re * gain) >> 17), sat16((im * gain) >> 17)) for re, im in v]

    result = {'k': column, 'num': num, 'N7': n7, 'tr': trace, 'cancel': cancel,
              'N8': n8, 'G': gain, 'v': v, 'w': w}
    for t, vector in enumerate(vectors):
        result['v%d' % t] = vector
    for t in range(1, ITERATIONS + 1):
        result['u%d' % t] = products[t]
    return result


def threshold_boundary(num, n7, trace):
    """Largest THRESHOLD that still cancels, or -1 if none does."""
    if num <= 0:
        return -1
    if n7 * trace == 0:
        return 0xFFFF
    return min(0xFFFF, ((num << 16) - 1) // (n7 * trace))


# ============================================================================
# Projection
# ============================================================================


def project(decoded_chirps, v, w, cancel):
    if not cancel:
        return [list(chirp) for chirp in decoded_chirps]

    result = []
    for chirp in decoded_chirps:
        p_re = 0
        p_im = 0
        for weight, x in zip(w, chirp):
            product = conjugate_multiply(weight, x)
            p_re += product[0]
            p_im += product[1]
        t = (sat16(p_re >> 15), sat16(p_im >> 15))

        outputs = []
        for vector_part, x in zip(v, chirp):
            product = complex_multiply(vector_part, t)
            outputs.append((sat16(x[0] - (product[0] >> 14)), sat16(x[1] - (product[1] >> 14))))
        result.append(outputs)
    return result


# ============================================================================
# FFT
# ============================================================================

TWIDDLES = [(math.floor(16384 * math.cos(2 * math.pi * k / POINTS) + 0.5),
             math.floor(-16384 * math.sin(2 * math.pi * k / POINTS) + 0.5))
            for k in range(POINTS // 2)]


def block_shift(values):
    parts = [part for value in values for part in value]
    if any(not -16384 <= part <= 16383 for part in parts):
        return 2
    if any(not -8192 <= part <= 8191 for part in parts):
        return 1
    return 0


def fft_channel(values):
    points = [tuple(value) for value in values]
    shifts = []

    for stage in range(STAGES):
        shift = block_shift(points)
        shifts.append(shift)
        points = [(re >> shift, im >> shift) for re, im in points]

        span = 128 >> stage
        low_bits = 7 - stage
        for butterfly in range(POINTS // 2):
            top = ((butterfly >> low_bits) << (low_bits + 1)) | (butterfly & ((1 << low_bits) - 1))
            bottom = top + span
            twiddle = TWIDDLES[(top % span) << stage]
            a = points[top]
            b = points[bottom]
            difference = (a[0] - b[0], a[1] - b[1])
            product = complex_multiply(difference, twiddle)
            points[top] = (sat16(a[0] + b[0]), sat16(a[1] + b[1]))
            points[bottom] = (sat16(product[0] >> 14), sat16(product[1] >> 14))

    return points, sum(shifts), shifts


def spectrum(values):
    points, exponent, _ = fft_channel(values)
    return [points[bit_reverse(k)] for k in range(POINTS)], exponent


# ============================================================================
# Bin processing
# ============================================================================


def read_chirp_buffer(chirps, revision='A', flip=None):
    decoded = []
    single = 0
    double = 0

    for n, chirp in enumerate(chirps):
        samples = []
        for half in range(2):
            address = 2 * n + half
            word = secded_encode(pack_word(chirp[2 * half], chirp[2 * half + 1]))
            if flip is not None and flip[0] == address:
                word ^= flip[1]

            data, status = secded_decode(word)
            pair = list(unpack_word(data))
            if status == 'corrected':
                single += 1
            elif status == 'double':
                double += 1
                if revision == 'B':
                    pair = [(0, 0), (0, 0)]
            samples.extend(pair)
        decoded.append(samples)

    return decoded, single, double


def check_settings(cancel_enable, threshold, revision, flip):
    if cancel_enable not in (0, 1):
        raise ValueError('cancel_enable must be 0 or 1')
    if not 0 <= threshold <= 0xFFFF:
        raise ValueError('threshold must be a 16-bit unsigned value')
    if revision not in ('A', 'B'):
        raise ValueError('revision must be A or B')
    if flip is not None:
        address, mask = flip
        if not 0 <= address < WORDS_PER_BIN or not 0 <= mask < 1 << 64:
            raise ValueError('flip address must be 0 to 511 and mask 64 bits')


def output_beats(y, cancel):
    channel_points = []
    exponents = []
    shifts = []
    for c in range(CHANNELS):
        points, exponent, channel_shifts = fft_channel([chirp[c] for chirp in y])
        channel_points.append(points)
        exponents.append(exponent)
        shifts.append(channel_shifts)

    beats = []
    for k in range(POINTS):
        point = bit_reverse(k)
        beats.append(pack_output([channel_points[c][point] for c in range(CHANNELS)], exponents, cancel))
    return beats, exponents, shifts


def process_bin(beats, cancel_enable=1, threshold=DEFAULT_THRESHOLD, revision='A', flip=None):
    check_settings(cancel_enable, threshold, revision, flip)
    if len(beats) != CHIRPS:
        raise ValueError('a bin has %d beats, not %d' % (CHIRPS, len(beats)))

    chirps = [unpack_beat(beat) for beat in beats]
    acc = covariance(chirps)
    matrix, matrix_shift = normalize_matrix(acc)
    iteration = power_iteration(matrix, cancel_enable, threshold)

    decoded, single, double = read_chirp_buffer(chirps, revision, flip)
    y = project(decoded, iteration['v'], iteration['w'], iteration['cancel'])
    out_beats, exponents, shifts = output_beats(y, iteration['cancel'])

    debug = {'acc': acc, 'A': matrix, 'e': matrix_shift, 'iteration': iteration,
             'decoded': decoded, 'y': y, 'exponents': exponents, 'shifts': shifts}
    return {'out_beats': out_beats, 'ecc_single': single, 'ecc_double': double,
            'cancel': iteration['cancel'], 'debug': debug}


def process_stream(beats, **settings):
    if len(beats) % CHIRPS:
        raise ValueError('%d beats is not a whole number of bins' % len(beats))
    return [process_bin(beats[start:start + CHIRPS], **settings)
            for start in range(0, len(beats), CHIRPS)]


# ============================================================================
# Hex files
# ============================================================================


def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith('//'):
                continue
            if len(text) != digits or any(ch not in '0123456789abcdefABCDEF' for ch in text):
                raise ValueError('%s:%d: expected %d hex digits, got %r' % (path, number, digits, text))
            values.append(int(text, 16))
    return values


def write_hex(path, values, digits, header):
    with open(path, 'w') as handle:
        handle.write('// %s\n' % header)
        for value in values:
            handle.write('%0*x\n' % (digits, value))


def output_words(results):
    return [(tuser << 128) | tdata for result in results for tdata, tuser in result['out_beats']]


# ============================================================================
# Command line
# ============================================================================


def parse_flip(text):
    address, mask = text.split(':')
    return int(address, 0), int(mask, 16)


def main(argv=None):
    parser = argparse.ArgumentParser(description='RIM reference model')
    parser.add_argument('--in', dest='input', required=True)
    parser.add_argument('--out', dest='output', required=True)
    parser.add_argument('--threshold', type=lambda text: int(text, 16), default=DEFAULT_THRESHOLD)
    parser.add_argument('--cancel-enable', type=int, choices=(0, 1), default=1)
    parser.add_argument('--revision', choices=('A', 'B'), default='A')
    parser.add_argument('--flip', type=parse_flip, default=None)
    args = parser.parse_args(argv)

    beats = read_hex(args.input, INPUT_DIGITS)
    results = process_stream(beats, cancel_enable=args.cancel_enable, threshold=args.threshold,
                             revision=args.revision, flip=args.flip)
    write_hex(args.output, output_words(results), OUTPUT_DIGITS,
              'generated by model/rim_model.py from %s' % args.input)

    print('%-4s %-6s %-3s %-2s %-12s %-10s %-10s' % ('bin', 'cancel', 'e', 'k', 'E0..E3',
                                                   'ecc_single', 'ecc_double'))
    for number, result in enumerate(results):
        debug = result['debug']
        print('%-4d %-6d %-3d %-2d %-12s %-10d %-10d' % (
            number, result['cancel'], debug['e'], debug['iteration']['k'],
            ','.join(str(e) for e in debug['exponents']), result['ecc_single'], result['ecc_double']))
    return 0


if __name__ == '__main__':
    sys.exit(main())
