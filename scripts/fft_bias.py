#!/usr/bin/env python3
# ============================================================================
# fft_bias.py : mean FFT output error against a floating-point DFT
# ============================================================================

import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'model'))
import rim_model  # noqa: E402

CASES = 100


def mean_error(amplitude, exponent, seed=1):
    rng = random.Random(seed)
    errors = []
    while len(errors) < CASES:
        values = [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
                  for _ in range(rim_model.POINTS)]
        points, block_exponent = rim_model.spectrum(values)
        if block_exponent != exponent:
            continue
        reference = np.fft.fft([complex(re, im) for re, im in values]) / 2 ** exponent
        errors.append(np.array([complex(re, im) for re, im in points]) - reference)
    return np.mean(errors, axis=0)


# Input amplitudes that give block exponents of 0 and 2
for amplitude, exponent in ((20, 0), (1000, 2)):
    error = mean_error(amplitude, exponent)
    worst = int(np.argmax(np.abs(error)))
    print(f"E = {exponent}: largest mean error at Doppler bin {worst}, "
          f"{error[worst].real:.1f} {error[worst].imag:+.1f}j, magnitude {abs(error[worst]):.1f} LSBs")
