#!/usr/bin/env python3
# Hilbert coefficient design

import sys

import numpy as np
from scipy.signal import remez

TAPS = 15
BAND = (0.06, 0.44)
FRACTION_BITS = 15
SPECIFIED = {1: 20491, 3: 5902, 5: 2590, 7: 1240}
LIMIT = 0.028
SAMPLE_RATES_MHZ = (120, 130)


def design():
    taps = remez(TAPS, BAND, [1.0], type="hilbert", fs=1.0)
    centre = TAPS // 2

    # Keep the odd offsets only. The band is symmetric about a quarter of the
    # sample rate, so the even taps are zero in exact arithmetic, and the
    # exchange leaves residues near 2^-15 that must not round to one LSB.
    scale = 1 << FRACTION_BITS
    return {k: int(np.floor(taps[centre - k] * scale + 0.5)) for k in range(1, centre + 1, 2)}


def worst_deviation(coefficients, points=200001):
    frequency = np.linspace(BAND[0], BAND[1], points)
    scale = 1 << FRACTION_BITS
    magnitude = np.zeros_like(frequency)
    for k, value in coefficients.items():
        magnitude += 2.0 * value / scale * np.sin(2.0 * np.pi * frequency * k)
    deviation = np.abs(np.abs(magnitude) - 1.0)
    worst = int(np.argmax(deviation))
    return float(deviation[worst]), float(frequency[worst])


def main():
    coefficients = design()

    # Print the quantized set
    print("offset  integer   value")
    for k, value in coefficients.items():
        print(f"{k:6d}  {value:7d}  {value / (1 << FRACTION_BITS):.6f}")

    # Measure the pass band
    deviation, frequency = worst_deviation(coefficients)
    print(f"worst magnitude deviation {100 * deviation:.3f}% at {frequency:.4f} of the sample rate "
          f"over {BAND[0]} to {BAND[1]}")
    for rate in SAMPLE_RATES_MHZ:
        print(f"pass band at {rate} Msample/s: {BAND[0] * rate:.1f} to {BAND[1] * rate:.1f} MHz")

    # Compare with the specified table
    failed = False
    if coefficients != SPECIFIED:
        print(f"FAIL: designed set {coefficients} differs from the specified set {SPECIFIED}")
        failed = True
    if deviation > LIMIT:
        print(f"FAIL: deviation above {100 * LIMIT:.1f}%")
        failed = True
    if failed:
        return 1
    print("PASS: coefficients match the specified set")
    return 0


if __name__ == "__main__":
    sys.exit(main())
