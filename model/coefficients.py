"""Fixed and default filter coefficients of the RXFE datapath."""

import numpy as np

COEFF_BITS = 16
COEFF_SCALE = 1 << 15


def kaiser_lowpass(taps, cutoff, beta):
    n = np.arange(taps) - (taps - 1) / 2
    return 2 * cutoff * np.sinc(2 * cutoff * n) * np.kaiser(taps, beta)


def quantize_unity(h):
    """Round to Q15 and move the rounding error onto the largest tap so that DC gain is exactly one."""
    q = np.round(h / h.sum() * COEFF_SCALE).astype(int)
    q[np.argmax(q)] += COEFF_SCALE - q.sum()
    return [int(v) for v in q]


def halfband(taps, beta):
    h = kaiser_lowpass(taps, 0.25, beta)
    n = np.arange(taps) - (taps - 1) / 2
    h[(n % 2 == 0) & (n != 0)] = 0
    q = np.round(h / h.sum() * COEFF_SCALE).astype(int)
    q[(n % 2 == 0) & (n != 0)] = 0
    centre = (taps - 1) // 2
    q[centre] = COEFF_SCALE // 2
    side = q.copy()
    side[centre] = 0
    error = COEFF_SCALE // 2 - side.sum()
    # keep symmetry: split the error over the two taps next to the centre
    q[centre - 1] += error // 2
    q[centre + 1] += error - error // 2
    return [int(v) for v in q]


HB1_TAPS = 11
HB1_BETA = 4.0
HBN_TAPS = 31
HBN_BETA = 4.5
CHSEL_TAPS = 32
CHSEL_CUTOFF = 10.0 / 160.0
CHSEL_BETA = 3.4

HB1 = halfband(HB1_TAPS, HB1_BETA)
HBN = halfband(HBN_TAPS, HBN_BETA)


def chsel_default(taps=CHSEL_TAPS):
    return quantize_unity(kaiser_lowpass(taps, CHSEL_CUTOFF, CHSEL_BETA))


def response_db(h, freqs):
    n = np.arange(len(h))
    gain = np.abs(np.exp(-2j * np.pi * np.outer(freqs, n)) @ (np.array(h) / COEFF_SCALE))
    return 20 * np.log10(np.maximum(gain, 1e-12))


if __name__ == "__main__":
    for name, h, passband, stopband in (
        ("HB1", HB1, 0.125, 0.375),
        ("HB2-HB5", HBN, 0.2, 0.3),
        ("CHSEL", chsel_default(), 4 / 160, 16 / 160),
    ):
        ripple = np.max(np.abs(response_db(h, np.linspace(0, passband, 200))))
        reject = -np.max(response_db(h, np.linspace(stopband, 0.5, 800)))
        print(f"{name}: taps {len(h)} sum {sum(h)} ripple {ripple:.3f} dB rejection {reject:.1f} dB")
        print("  ", h)
