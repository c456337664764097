#!/usr/bin/env python3
"""Effects of a steady phase slope on the variance estimate, for the interface note (Variance and row).

Saturation. The spacing-7 differences of s7 saturate at -2048 and 2047 (1/4096 turn). With a steady slope m per
pilot spacing such a difference is normal with mean 7 m and variance 7 w + 2 n, where w is the walk variance of one
spacing and n the angle noise of one pilot, both from the coefficient generator's noise model. Saturation takes
E[x^2] - E[sat(x)^2] off VARIANCE, which reads 6 w without it. For each row's walk, the script finds the largest
whole m at which the mean loss is at most LOSS_SHARE of 6 w for both +m and -m.

Rounding of F. F = floor(64 E / 2^(B + 1)) drops a fraction of 1/64 LSB that averages (1 - 2^(5 - B)) / 2 where
the block's phase change spreads over many steps of 2^(B - 5), and Q = floor(3 F^2 / 256) moves by 6 F / 256 = 1.5 m
for each unit of F. So a slope m shifts VARIANCE on average by 0.75 m (1 - 2^(5 - B)), up for a rising phase and down
for a falling one. The script gives that shift at the reset BLOCK_LOG2 for each row's slope range, and its share of
6 w.

Smoothed phase. A slope m offsets the smoothed phase by m times the taps' centre of mass,
sum over i of TAP[row][i] (i - 3) / 256.

Usage: python3 scripts/slope_range.py   (prints the figures that the interface note quotes under Variance and row)
"""
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import cpe_coefficients as coefficients  # noqa: E402

LOSS_SHARE = 0.01
UPPER = 2047.5          # the upper saturation edge, halfway to the first value that saturates (2048)
LOWER = -2048.5         # the lower edge, halfway to the first value that saturates (-2049)
RESET_BLOCK_LOG2 = 10   # BLOCK_LOG2 of the reset value of CONTROL
SYMBOL_RATE = 31e9
SPACINGS = (18, 16)     # symbols per pilot spacing, H = LANES/2 at 36 and 32 lanes


def normal_moments(edge, mean, sigma):
    """P(x > edge) and E[x^2; x > edge] for x normal."""
    z = (edge - mean) / sigma
    tail = 0.5 * math.erfc(z / math.sqrt(2.0))
    density = math.exp(-z * z / 2.0) / math.sqrt(2.0 * math.pi)
    return tail, (mean * mean + sigma * sigma) * tail + sigma * (edge + mean) * density


def saturation_loss(mean, sigma):
    """E[x^2] - E[sat(x)^2] for x normal, saturated at LOWER and UPPER."""
    upper_tail, upper_square = normal_moments(UPPER, mean, sigma)
    lower_tail, lower_square = normal_moments(-LOWER, -mean, sigma)    # x < LOWER is -x > -LOWER
    return upper_square - UPPER * UPPER * upper_tail + lower_square - LOWER * LOWER * lower_tail


def largest_slope(walk, noise):
    sigma = math.sqrt(7.0 * walk + 2.0 * noise)
    limit = LOSS_SHARE * 6.0 * walk
    slope = 0
    while max(saturation_loss(7.0 * sign * (slope + 1), sigma) for sign in (1, -1)) <= limit:
        slope += 1
    return slope


def rounding_shift(slope, block_log2):
    """Mean shift of VARIANCE from rounding F down: positive for a rising phase."""
    return 0.75 * slope * (1.0 - 2.0 ** (5 - block_log2)) if block_log2 > 5 else 0.0


def main():
    noise = coefficients.angle_noise_variance()
    taps = coefficients.default_taps()
    print(f"angle noise {noise:.1f} (1/4096 turn)^2 per pilot; saturation loss at most {LOSS_SHARE:.0%} of 6 w "
          f"for either sign")
    print(f"rounding of F: shift 0.75 m (1 - 2^(5 - B)) = {rounding_shift(1, RESET_BLOCK_LOG2):.4f} m at the reset "
          f"BLOCK_LOG2 ({RESET_BLOCK_LOG2}), up for a rising phase, down for a falling one")
    for row, width in enumerate(coefficients.LINEWIDTH_SUMS):
        walk = coefficients.walk_variance(width)
        slope = largest_slope(walk, noise)
        shift = rounding_shift(slope, RESET_BLOCK_LOG2)
        offset = sum(tap * (index + coefficients.TAP_FIRST_OFFSET) for index, tap in enumerate(taps[row])) / 256.0
        hertz = ", ".join(f"{slope / 4096.0 * SYMBOL_RATE / spacing / 1e6:.0f} MHz at H = {spacing}"
                          for spacing in SPACINGS)
        print(f"row {row}: walk {walk:.1f}, 6 w {6 * walk:,.0f}, slope up to +-{slope} per spacing ({hertz}), "
              f"rounding shift there {shift:.1f} ({shift / (6 * walk):.2%} of 6 w), centre of mass {offset:.4f}")


if __name__ == "__main__":
    main()
