#!/usr/bin/env python3
"""Range of a steady phase slope that the variance estimate removes, for the interface note.

The spacing-7 differences of s7 saturate at -2048 and 2047 (1/4096 turn). With a steady slope m per pilot spacing
such a difference is normal with mean 7 m and variance 7 w + 2 n, where w is the walk variance of one spacing and n
the angle noise of one pilot, both from the coefficient generator's noise model. Saturation takes
E[x^2] - E[sat(x)^2] off VARIANCE, which reads 6 w without it. For each row's walk, the script finds the largest
whole m at which the mean loss is at most LOSS_SHARE of 6 w, and gives the taps' centre of mass, the phase offset
per unit of slope: sum over i of TAP[row][i] (i - 3) / 256.

Usage: python3 scripts/slope_range.py   (prints the figures that the interface note quotes under Variance and row)
"""
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import cpe_coefficients as coefficients  # noqa: E402

LOSS_SHARE = 0.01
UPPER = 2047.5          # the saturation edge, halfway to the first value that saturates
SYMBOL_RATE = 31e9
SPACINGS = (18, 16)     # symbols per pilot spacing, H = LANES/2 at 36 and 32 lanes


def upper_tail_loss(mean, sigma):
    """E[x^2] - E[sat(x)^2] for x normal, where only the upper edge matters (mean >= 0)."""
    z = (UPPER - mean) / sigma
    tail = 0.5 * math.erfc(z / math.sqrt(2.0))
    density = math.exp(-z * z / 2.0) / math.sqrt(2.0 * math.pi)
    square_above = (mean * mean + sigma * sigma) * tail + sigma * (UPPER + mean) * density
    return square_above - UPPER * UPPER * tail


def largest_slope(walk, noise):
    sigma = math.sqrt(7.0 * walk + 2.0 * noise)
    slope = 0
    while upper_tail_loss(7.0 * (slope + 1), sigma) <= LOSS_SHARE * 6.0 * walk:
        slope += 1
    return slope


def main():
    noise = coefficients.angle_noise_variance()
    taps = coefficients.default_taps()
    print(f"angle noise {noise:.1f} (1/4096 turn)^2 per pilot; loss at most {LOSS_SHARE:.0%} of 6 w")
    for row, width in enumerate(coefficients.LINEWIDTH_SUMS):
        walk = coefficients.walk_variance(width)
        slope = largest_slope(walk, noise)
        offset = sum(tap * (index + coefficients.TAP_FIRST_OFFSET) for index, tap in enumerate(taps[row])) / 256.0
        hertz = ", ".join(f"{slope / 4096.0 * SYMBOL_RATE / spacing / 1e6:.0f} MHz at H = {spacing}"
                          for spacing in SPACINGS)
        print(f"row {row}: walk {walk:.1f}, slope up to {slope} per spacing ({hertz}), centre of mass {offset:.4f}")


if __name__ == "__main__":
    main()
