#!/usr/bin/env python3
"""Masks of the DVB-S2 scrambler's shifted Gold sequence.

Bit k of a register holds x(i+k) or y(i+k). The printed masks give
x(i+131072) and y(i+131072) as parities of the present register bits, and are
the constants GOLD_X_MASK and GOLD_Y_MASK of rtl/beam/psc_scrambler.sv and of
the reference model.
"""

SHIFT = 131072


def mask_after(shift, taps):
    masks = [1 << k for k in range(18)]
    for m in range(18, shift + 1):
        value = 0
        for tap in taps:
            value ^= masks[m - 18 + tap]
        masks.append(value)
    return masks[shift]


x_mask = mask_after(SHIFT, [0, 7])
y_mask = mask_after(SHIFT, [0, 5, 7, 10])
print(f"GOLD_X_MASK 18'h{x_mask:05x} bits {[k for k in range(18) if x_mask >> k & 1]}")
print(f"GOLD_Y_MASK 18'h{y_mask:05x} bits {[k for k in range(18) if y_mask >> k & 1]}")
