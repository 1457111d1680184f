"""Gain of the 2-bit CP correlation detector against the true phase.

    python3 scripts/cp_gain.py [CP_THRESH]

A complex Gaussian signal at the AGC's reset power (16384 rms magnitude) is
correlated with a copy turned by phi, each component quantized as the CP
buffer does, at three SNRs. The gain is the measured angle over phi.
"""

import sys

import numpy

threshold = int(sys.argv[1], 0) if len(sys.argv) > 1 else 0x400
count = 400000
sigma = 16384 / numpy.sqrt(2)
generator = numpy.random.default_rng(1)


def quantize(values):
    sign = numpy.where(values < 0, -1, 1)
    return sign * numpy.where(numpy.abs(values) >= threshold, 3, 1)


print("snr_db  phase_turns  angle_turns  gain")
for snr_db in (30, 10, 0):
    noise_sigma = sigma * 10 ** (-snr_db / 20)
    signal = generator.normal(scale=sigma, size=count) + 1j * generator.normal(scale=sigma, size=count)
    for phase in (0.002, 0.01, 0.05, 0.125, 0.2, 0.3, 0.45):
        turned = signal * numpy.exp(2j * numpy.pi * phase)
        turned += generator.normal(scale=noise_sigma, size=count) + 1j * generator.normal(scale=noise_sigma, size=count)
        plain = signal + generator.normal(scale=noise_sigma, size=count) + 1j * generator.normal(scale=noise_sigma, size=count)
        late = quantize(turned.real) + 1j * quantize(turned.imag)
        early = quantize(plain.real) + 1j * quantize(plain.imag)
        angle = numpy.angle(numpy.sum(late * numpy.conj(early))) / (2 * numpy.pi)
        print(f"{snr_db:6d}  {phase:11.3f}  {angle:11.5f}  {angle / phase:5.3f}")
