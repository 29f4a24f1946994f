# ============================================================================
# test_model.py : checks of the reference model and its case files
# ============================================================================

import math
import os
import random
import sys

import numpy
import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, 'model'))

import gen_cases
import rim_model as model

CASE_FOLDER = os.path.join(REPOSITORY, 'tests', 'cases')

# Measured on the committed cases, the largest difference from a float FFT is
# 40 output LSBs in one part and 8 LSBs RMS, at E = 0 in the orthogonal case,
# where the floor of every twiddle product adds up unscaled.
FFT_PEAK_TOLERANCE = 64
FFT_RMS_TOLERANCE  = 12

CANCEL_MINIMUM_DB  = 20.0

# ============================================================================
# Helpers
# ============================================================================


def beats_of(chirps):
    return [model.pack_beat(chirp) for chirp in chirps]


def case_rows():
    rows = []
    with open(os.path.join(CASE_FOLDER, 'cases.txt')) as handle:
        for line in handle:
            if line.startswith('//') or not line.strip():
                continue
            fields = line.split()
            assert len(fields) == 9, 'unparsed line in cases.txt: %r' % line
            rows.append(dict(zip(gen_cases.CASE_COLUMNS, fields)))
    return rows


def row_settings(row):
    settings = {'threshold': int(row['threshold'], 16), 'cancel_enable': int(row['cancel_enable'])}
    if row['flip'] != '-':
        settings['flip'] = model.parse_flip(row['flip'])
    return settings


def input_path(row):
    return os.path.join(CASE_FOLDER, row['file'].split('.')[0] + '.in.hex')


def case_bins(name):
    beats = model.read_hex(os.path.join(CASE_FOLDER, name + '.in.hex'), model.INPUT_DIGITS)
    return [beats[start:start + model.CHIRPS] for start in range(0, len(beats), model.CHIRPS)]


def complex_array(values):
    return numpy.array([complex(re, im) for re, im in values])


# ============================================================================
# SEC-DED
# ============================================================================


def secded_failures(encode, decode, seed=1, words=60, doubles=3000):
    rng = random.Random(seed)
    failures = []

    for _ in range(words):
        data = rng.getrandbits(56)
        word = encode(data)
        if word >> 63 or decode(word) != (data, 'ok'):
            failures.append('clean word %014x' % data)
        for bit in range(64):
            decoded, status = decode(word ^ (1 << bit))
            expected = 'ok' if bit == 63 else 'corrected'
            if decoded != data or status != expected:
                failures.append('bit %d of %014x gave %s' % (bit, data, status))

    for _ in range(doubles):
        data = rng.getrandbits(56)
        first, second = rng.sample(range(63), 2)
        _, status = decode(encode(data) ^ (1 << first) ^ (1 << second))
        if status != 'double':
            failures.append('bits %d and %d of %014x gave %s' % (first, second, data, status))

    return failures


def test_secded():
    assert secded_failures(model.secded_encode, model.secded_decode) == []


def test_secded_check_catches_bad_decoders():
    def no_parity(word):
        data, status = model.secded_decode(word & ~(1 << 62))
        return data, status

    def no_correction(word):
        data, status = model.secded_decode(word)
        return word & model.DATA_MASK, status

    assert secded_failures(model.secded_encode, no_parity, words=5, doubles=50)
    assert secded_failures(model.secded_encode, no_correction, words=5, doubles=50)


def test_secded_layout():
    assert model.HAMMING_POSITIONS[0] == 3
    assert model.HAMMING_POSITIONS[55] == 62
    word = model.secded_encode(model.pack_word((-8192, 8191), (1, -1)))
    assert model.unpack_word(word & model.DATA_MASK) == ((-8192, 8191), (1, -1))
    assert bin(word & ((1 << 63) - 1)).count('1') % 2 == 0


# ============================================================================
# Vector normalization
# ============================================================================


def norm_failures(norm, seed=2, vectors=3000):
    rng = random.Random(seed)
    failures = []
    for number in range(vectors):
        width = rng.randint(1, 40)
        u = [(rng.randint(-(1 << (width - 1)), (1 << (width - 1)) - 1),
              rng.randint(-(1 << (width - 1)), (1 << (width - 1)) - 1)) for _ in range(4)]
        if number % 7 == 0:
            u[rng.randrange(4)] = (-(1 << (width - 1)), 0)
        v = norm(u)
        parts = [part for value in v for part in value]
        if any(not -32768 <= part <= 32767 for part in parts):
            failures.append('%s overflows to %s' % (u, v))
        elif any(p for value in u for p in value) and max(abs(part) for part in parts) < 1 << 14:
            failures.append('%s normalizes to %s' % (u, v))
    return failures


def test_norm_property():
    assert norm_failures(model.vector_norm) == []
    assert model.vector_norm([(0, 0)] * 4) == [(0, 0)] * 4
    assert model.vector_norm([(-1, 0), (0, 0), (0, 0), (0, 0)])[0] == (-32768, 0)
    assert model.vector_norm([(-16384, 16383), (0, 0), (0, 0), (0, 0)])[0] == (-32768, 32766)


def test_norm_check_catches_bad_norms():
    def one_short(u):
        return [(re >> 1, im >> 1) for re, im in model.vector_norm(u)]

    def one_over(u):
        return [(re << 1, im << 1) for re, im in model.vector_norm(u)]

    assert norm_failures(one_short, vectors=200)
    assert norm_failures(one_over, vectors=200)


# ============================================================================
# FFT
# ============================================================================


def independent_fft(values):
    # Stage-blocked DIF on NumPy arrays, written apart from the model's
    # butterfly indexing.
    points = numpy.array(values, dtype=numpy.int64)
    angles = 2 * numpy.pi * numpy.arange(128) / 256
    twiddles = numpy.stack([numpy.floor(16384 * numpy.cos(angles) + 0.5),
                            numpy.floor(-16384 * numpy.sin(angles) + 0.5)], axis=-1).astype(numpy.int64)
    exponent = 0
    for stage in range(8):
        largest = numpy.max(points)
        smallest = numpy.min(points)
        shift = 2 if largest > 16383 or smallest < -16384 else 1 if largest > 8191 or smallest < -8192 else 0
        exponent += shift
        points = points >> shift

        span = 128 >> stage
        blocks = points.reshape(1 << stage, 2, span, 2)
        top = blocks[:, 0]
        bottom = blocks[:, 1]
        weights = twiddles[numpy.arange(span) << stage]
        difference = top - bottom
        real = difference[..., 0] * weights[:, 0] - difference[..., 1] * weights[:, 1]
        imag = difference[..., 0] * weights[:, 1] + difference[..., 1] * weights[:, 0]
        bottom_out = numpy.stack([real >> 14, imag >> 14], axis=-1)
        points = numpy.stack([top + bottom, bottom_out], axis=1).reshape(256, 2)
        points = numpy.clip(points, -32768, 32767)

    order = [model.bit_reverse(k) for k in range(256)]
    return [tuple(int(part) for part in points[p]) for p in order], exponent


def fft_failures(values, result):
    spectrum, exponent = result
    failures = []
    reference = numpy.fft.fft(complex_array(values)) / 2.0 ** exponent
    measured = complex_array(spectrum)
    difference = measured - reference
    peak = max(numpy.max(numpy.abs(difference.real)), numpy.max(numpy.abs(difference.imag)))
    rms = math.sqrt(numpy.mean(numpy.abs(difference) ** 2))
    if peak > FFT_PEAK_TOLERANCE or rms > FFT_RMS_TOLERANCE:
        failures.append('peak %.1f, RMS %.1f output LSBs' % (peak, rms))
    if exponent > 15:
        failures.append('exponent %d' % exponent)
    return failures


def fft_inputs():
    inputs = []
    for name in ('cancel', 'nocancel', 'orthogonal', 'extremes', 'workload'):
        for beats in case_bins(name)[:4]:
            y = model.process_bin(beats)['debug']['y']
            inputs.extend([chirp[c] for chirp in y] for c in range(model.CHANNELS))
    return inputs


def test_fft_against_numpy():
    for values in fft_inputs():
        result = model.spectrum(values)
        assert fft_failures(values, result) == []
        assert result == independent_fft(values)


def test_fft_check_catches_bad_spectra():
    values = fft_inputs()[0]
    spectrum, exponent = model.spectrum(values)
    corrupted = list(spectrum)
    corrupted[17] = (corrupted[17][0] + 2 * FFT_PEAK_TOLERANCE, corrupted[17][1])
    assert fft_failures(values, (corrupted, exponent))
    assert fft_failures(values, (spectrum, exponent + 1))

    conjugated = [(re, -im) for re, im in model.TWIDDLES]
    saved = list(model.TWIDDLES)
    model.TWIDDLES[:] = conjugated
    try:
        assert model.spectrum(values) != independent_fft(values)
    finally:
        model.TWIDDLES[:] = saved


def test_exponent_bound_on_full_scale_input():
    rng = random.Random(4)
    for _ in range(50):
        values = [(rng.choice((-32768, 32767)), rng.randint(-32768, 32767)) for _ in range(256)]
        _, exponent, shifts = model.fft_channel(values)
        assert exponent <= 15 and shifts[7] <= 1


# ============================================================================
# Covariance width
# ============================================================================


def overflow_failures(chirps, width):
    exact = model.covariance(chirps, width=80)
    narrow = model.covariance(chirps, width=width)
    return [name for name in ('D', 'C', 'S') if exact[name] != narrow[name]]


def test_full_scale_negative_covariance():
    for beats in case_bins('fullscale_neg'):
        chirps = [model.unpack_beat(beat) for beat in beats]
        assert all(sample == (-8192, -8192) for chirp in chirps for sample in chirp)
        acc = model.covariance(chirps)
        assert acc['C'][0, 1] == 1 << 35
        assert acc['D'][0] == 1 << 35
        assert overflow_failures(chirps, model.ACCUMULATOR_BITS) == []
        assert overflow_failures(chirps, model.ACCUMULATOR_BITS - 1) == ['D', 'C']


# ============================================================================
# Cancellation
# ============================================================================


def interferer_drop(chirps, steering, result):
    direction = numpy.array(steering).conj() / 2
    before = numpy.array([[complex(*s) for s in chirp] for chirp in chirps]) @ direction
    after = numpy.array([[complex(*s) for s in chirp] for chirp in result['debug']['y']]) @ direction
    return 10 * math.log10(numpy.sum(numpy.abs(before) ** 2) / numpy.sum(numpy.abs(after) ** 2))


def test_cancel_case_removes_interferer():
    for chirps, steering in gen_cases.cancel_bins():
        result = model.process_bin(beats_of(chirps))
        assert result['cancel']
        assert interferer_drop(chirps, steering, result) > CANCEL_MINIMUM_DB


def test_cancel_check_catches_bypass():
    chirps, steering = gen_cases.cancel_bins()[0]
    result = model.process_bin(beats_of(chirps), cancel_enable=0)
    assert not result['cancel']
    assert interferer_drop(chirps, steering, result) < CANCEL_MINIMUM_DB


def test_orthogonal_case_cancels():
    noiseless = model.normalize_matrix(model.covariance(gen_cases.constant_bin(gen_cases.ORTHOGONAL_PATTERN)))
    for beats in case_bins('orthogonal'):
        chirps = [model.unpack_beat(beat) for beat in beats]
        matrix, shift = model.normalize_matrix(model.covariance(chirps))
        assert (matrix, shift) == noiseless

        specified = model.power_iteration(matrix)
        assert specified['cancel']

        fixed = model.power_iteration(matrix, start=[(16384, 0)] * 4)
        assert fixed['u1'] == [(0, 0)] * 4
        assert not fixed['cancel']


# ============================================================================
# Case files
# ============================================================================


def output_mismatches(expected, measured):
    if len(expected) != len(measured):
        return ['%d lines, expected %d' % (len(measured), len(expected))]
    return ['line %d' % n for n, (a, b) in enumerate(zip(expected, measured)) if a != b]


def test_case_files_match_model():
    rows = case_rows()
    assert len(rows) == 13
    for row in rows:
        beats = model.read_hex(input_path(row), model.INPUT_DIGITS)
        expected = model.read_hex(os.path.join(CASE_FOLDER, row['file']), model.OUTPUT_DIGITS)
        for revision in row['revision']:
            results = model.process_stream(beats, revision=revision, **row_settings(row))
            assert output_mismatches(expected, model.output_words(results)) == [], row['file']
            assert len(results) == int(row['bins'])
            assert row['cancel'] == ''.join(str(int(r['cancel'])) for r in results)
            assert row['ecc_single'] == ','.join(str(r['ecc_single']) for r in results)
            assert row['ecc_double'] == ','.join(str(r['ecc_double']) for r in results)
            assert exponent_failures(results) == []


def exponent_failures(results):
    return ['bin %d' % n for n, r in enumerate(results) if max(r['debug']['exponents']) > 15]


def test_case_file_check_catches_corruption():
    expected = model.read_hex(os.path.join(CASE_FOLDER, 'extremes.out.hex'), model.OUTPUT_DIGITS)
    corrupted = list(expected)
    corrupted[300] ^= 1 << 140
    assert output_mismatches(expected, corrupted) == ['line 300']
    assert output_mismatches(expected, expected[:-1])

    results = model.process_stream(case_bins('extremes')[1])
    results[0]['debug']['exponents'][2] = 16
    assert exponent_failures(results) == ['bin 0']


def test_case_inputs_are_current():
    for name, bins, _ in gen_cases.build_cases():
        committed = model.read_hex(os.path.join(CASE_FOLDER, name + '.in.hex'), model.INPUT_DIGITS)
        assert committed == [beat for chirps in bins for beat in beats_of(chirps)], name


def test_case_decisions():
    rows = {row['file']: row for row in case_rows()}
    assert rows['cancel.out.hex']['cancel'] == '1111'
    assert rows['nocancel.out.hex']['cancel'] == '0000'
    assert rows['fullscale_neg.out.hex']['cancel'] == '11'
    assert rows['orthogonal.out.hex']['cancel'] == '11'
    assert rows['extremes.out.hex']['cancel'] == '1001'
    assert '0' in rows['workload.out.hex']['cancel'] and '1' in rows['workload.out.hex']['cancel']

    below = rows['thresh_edge.below.out.hex']
    above = rows['thresh_edge.above.out.hex']
    assert (below['cancel'], above['cancel']) == ('1', '0')
    assert int(above['threshold'], 16) == int(below['threshold'], 16) + 1
    assert abs(int(below['threshold'], 16) - model.DEFAULT_THRESHOLD) < 0x200


# ============================================================================
# Revisions
# ============================================================================

# The bench runs the first two bins of each double-error file, one cancelled
# and one not.
BENCH_DOUBLE_BINS = 2


def double_error_flip():
    rows = {row['file']: row for row in case_rows()}
    flip = row_settings(rows['ecc.double.revb.out.hex'])['flip']
    assert row_settings(rows['ecc.double.out.hex'])['flip'] == flip
    return flip


def as_read(pair, mask):
    word = model.secded_encode(model.pack_word(*pair)) ^ mask
    return list(model.unpack_word(word & model.DATA_MASK))


def zeroing_failures(clean, revision_a, revision_b, flip):
    """Revision A passes the uncorrectable word as read, revision B zeroes
    both of its samples, and every other sample is the clean one in both."""
    address, mask = flip
    chirp, half = divmod(address, 2)
    failures = []
    for n, samples in enumerate(clean):
        for pair in range(2):
            channels = slice(2 * pair, 2 * pair + 2)
            if (n, pair) == (chirp, half):
                expected_a = as_read(samples[channels], mask)
                expected_b = [(0, 0), (0, 0)]
            else:
                expected_a = expected_b = samples[channels]
            if revision_a[n][channels] != expected_a:
                failures.append('revision A, chirp %d, word %d' % (n, 2 * n + pair))
            if revision_b[n][channels] != expected_b:
                failures.append('revision B, chirp %d, word %d' % (n, 2 * n + pair))
    return failures


def test_revisions_differ_on_double_error_word_only():
    flip = double_error_flip()
    chirp, half = divmod(flip[0], 2)
    for beats in case_bins('ecc'):
        clean = model.process_bin(beats)
        revision_a = model.process_bin(beats, flip=flip)
        revision_b = model.process_bin(beats, flip=flip, revision='B')
        decoded = clean['debug']['decoded']
        assert as_read(decoded[chirp][2 * half:2 * half + 2], flip[1]) != decoded[chirp][2 * half:2 * half + 2]
        assert zeroing_failures(decoded, revision_a['debug']['decoded'],
                                revision_b['debug']['decoded'], flip) == []
        assert revision_a['out_beats'] != revision_b['out_beats']
        for result in (revision_a, revision_b):
            assert (result['ecc_single'], result['ecc_double']) == (0, 1)
            assert result['cancel'] == clean['cancel']

        for other in (None, (255, 1 << 54), (256, 1 << 59)):
            same_a = model.process_bin(beats, flip=other)
            same_b = model.process_bin(beats, flip=other, revision='B')
            assert same_a['debug']['decoded'] == same_b['debug']['decoded']
            assert same_a['out_beats'] == same_b['out_beats']


def test_zeroing_check_catches_bad_revisions():
    flip = double_error_flip()
    beats = case_bins('ecc')[0]
    clean = model.process_bin(beats)['debug']['decoded']
    revision_a = model.process_bin(beats, flip=flip)['debug']['decoded']
    revision_b = model.process_bin(beats, flip=flip, revision='B')['debug']['decoded']

    neighbour = zeroed(revision_b, [flip[0] - 1])
    one_channel = zeroed(revision_a, [flip[0]], (1,))

    assert zeroing_failures(clean, revision_a, neighbour, flip) == ['revision B, chirp 128, word 256']
    assert zeroing_failures(clean, revision_a, one_channel, flip) == ['revision B, chirp 128, word 257']
    assert zeroing_failures(clean, clean, revision_b, flip) == ['revision A, chirp 128, word 257']


def split_output(beats, product_chirps, sample_chirps):
    """Output of a bin whose product reads and sample reads see different
    words. The subtraction never saturates, so y is the projection of the
    product reads moved by the difference of the two reads."""
    iteration = model.process_bin(beats)['debug']['iteration']
    projected = model.project(product_chirps, iteration['v'], iteration['w'], iteration['cancel'])
    y = [[(p[0] + s[0] - r[0], p[1] + s[1] - r[1]) for p, s, r in zip(out, sample, product)]
         for out, sample, product in zip(projected, sample_chirps, product_chirps)]
    return model.output_words([{'out_beats': model.output_beats(y, iteration['cancel'])[0]}])


def zeroed(chirps, words, channels=(0, 1)):
    result = [list(samples) for samples in chirps]
    for word in words:
        chirp, half = divmod(word, 2)
        for channel in channels:
            result[chirp][2 * half + channel] = (0, 0)
    return result


def test_double_error_files_tell_the_revisions_apart():
    flip = double_error_flip()
    word = flip[0]
    expected_a = model.read_hex(os.path.join(CASE_FOLDER, 'ecc.double.out.hex'), model.OUTPUT_DIGITS)
    expected_b = model.read_hex(os.path.join(CASE_FOLDER, 'ecc.double.revb.out.hex'), model.OUTPUT_DIGITS)
    bins = case_bins('ecc')[:BENCH_DOUBLE_BINS]
    assert [model.process_bin(beats)['cancel'] for beats in bins] == [True, False]

    # Product-read words, sample-read words and channels zeroed
    wrong = {'not zeroed':          ([], [], (0, 1)),
             'first channel only':  ([word], [word], (0,)),
             'second channel only': ([word], [word], (1,)),
             'previous word too':   ([word - 1, word], [word - 1, word], (0, 1)),
             'next word too':       ([word, word + 1], [word, word + 1], (0, 1)),
             'product read only':   ([word], [], (0, 1)),
             'sample read only':    ([], [word], (0, 1))}

    caught = set()
    for number, beats in enumerate(bins):
        lines = slice(number * model.CHIRPS, (number + 1) * model.CHIRPS)
        assert expected_a[lines] != expected_b[lines]

        revision_a = model.process_bin(beats, flip=flip)['debug']['decoded']
        right = zeroed(revision_a, [word])
        assert split_output(beats, right, right) == expected_b[lines]
        for name, (product_words, sample_words, channels) in wrong.items():
            product = zeroed(revision_a, product_words, channels)
            sample = zeroed(revision_a, sample_words, channels)
            if split_output(beats, product, sample) != expected_b[lines]:
                caught.add(name)

    assert caught == set(wrong)


def test_generator_needs_a_variant_for_each_revision():
    beats = case_bins('ecc')[0]
    _, revisions = gen_cases.variant_revision(beats, {'flip': (255, 1 << 54)})
    assert revisions == 'AB'
    with pytest.raises(ValueError):
        gen_cases.variant_revision(beats, {'flip': double_error_flip()})


# ============================================================================
# Command line
# ============================================================================


def test_command_line(tmp_path):
    output = tmp_path / 'edge.out.hex'
    rows = {row['file']: row for row in case_rows()}
    threshold = rows['thresh_edge.below.out.hex']['threshold']
    assert model.main(['--in', os.path.join(CASE_FOLDER, 'thresh_edge.in.hex'),
                       '--out', str(output), '--threshold', threshold]) == 0
    expected = model.read_hex(os.path.join(CASE_FOLDER, 'thresh_edge.below.out.hex'), model.OUTPUT_DIGITS)
    assert model.read_hex(str(output), model.OUTPUT_DIGITS) == expected


def test_command_line_rejects_bad_input(tmp_path):
    short = tmp_path / 'short.in.hex'
    short.write_text('// one beat short of a bin\n' + '0' * 28 + '\n')
    with pytest.raises(ValueError):
        model.main(['--in', str(short), '--out', str(tmp_path / 'short.out.hex')])

    malformed = tmp_path / 'malformed.in.hex'
    malformed.write_text('0' * 27 + '\n')
    with pytest.raises(ValueError):
        model.main(['--in', str(malformed), '--out', str(tmp_path / 'malformed.out.hex')])
