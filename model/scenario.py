import numpy as np

from sic_model import Stimulus

SAMPLE_RATE = 1.1e9
SINC_HALF = 32
SINC_BETA = 9.0


def root_raised_cosine(t, rolloff):
    t = np.asarray(t, dtype=float)
    out = np.empty_like(t)
    eps = 1e-9
    centre = np.abs(t) < eps
    edge = np.abs(np.abs(4 * rolloff * t) - 1) < 1e-7
    rest = ~(centre | edge)
    out[centre] = 1 - rolloff + 4 * rolloff / np.pi
    out[edge] = rolloff / np.sqrt(2) * ((1 + 2 / np.pi) * np.sin(np.pi / (4 * rolloff))
                                        + (1 - 2 / np.pi) * np.cos(np.pi / (4 * rolloff)))
    tr = t[rest]
    out[rest] = (np.sin(np.pi * tr * (1 - rolloff)) + 4 * rolloff * tr * np.cos(np.pi * tr * (1 + rolloff))) \
        / (np.pi * tr * (1 - (4 * rolloff * tr) ** 2))
    return out


def qam_carrier(rng, length, baud, order=4, rolloff=0.25, span=10, offset_hz=0.0):
    """Complex RRC-shaped QPSK or 16QAM at unit power, sampled at the block's rate."""
    per_axis = int(round(np.sqrt(order)))
    levels = 2 * np.arange(per_axis) - (per_axis - 1)
    sps = SAMPLE_RATE / baud
    symbols_needed = int(length / sps) + 2 * span + 2
    symbols = rng.choice(levels, symbols_needed) + 1j * rng.choice(levels, symbols_needed)
    t = np.arange(length) / sps + span
    first = np.floor(t).astype(int)
    signal = np.zeros(length, dtype=complex)
    for m in range(-span, span + 1):
        index = first + m
        signal += symbols[index] * root_raised_cosine(t - index, rolloff)
    signal /= np.sqrt(np.mean(np.abs(signal) ** 2))
    if offset_hz:
        signal *= np.exp(2j * np.pi * offset_hz / SAMPLE_RATE * np.arange(length))
    return signal


def to_transmit_samples(signal, rms):
    scaled = signal * rms / np.sqrt(2)
    tx_i = np.clip(np.round(scaled.real), -128, 127).astype(np.int64)
    tx_q = np.clip(np.round(scaled.imag), -128, 127).astype(np.int64)
    return tx_i, tx_q


def delayed(samples, delays):
    """Windowed-sinc reading of samples at position n - delays[n]; samples are 0 outside."""
    length = len(delays)
    positions = np.arange(length) - np.asarray(delays, dtype=float)
    first = np.floor(positions).astype(int)
    frac = positions - first
    taps = np.arange(-SINC_HALF + 1, SINC_HALF + 1)
    index = first[:, None] + taps[None, :]
    distance = frac[:, None] - taps[None, :]
    window = np.i0(SINC_BETA * np.sqrt(np.clip(1 - (distance / SINC_HALF) ** 2, 0, None))) / np.i0(SINC_BETA)
    weight = np.sinc(distance) * window
    padded = np.concatenate([np.zeros(1, dtype=complex), samples])
    valid = (index >= 0) & (index < len(samples))
    gathered = np.where(valid, padded[np.where(valid, index + 1, 0)], 0)
    return np.sum(gathered * weight, axis=1)


def noise(rng, length, power):
    return np.sqrt(power / 2) * (rng.standard_normal(length) + 1j * rng.standard_normal(length))


def receive_samples(total):
    rx_i = np.clip(np.round(total.real), -2048, 2047).astype(np.int64)
    rx_q = np.clip(np.round(total.imag), -2048, 2047).astype(np.int64)
    return rx_i, rx_q


def make_stimulus(tx_i, tx_q, tx_valid, rx_i, rx_q, rx_valid, out_ready=None):
    return Stimulus(np.asarray(tx_valid, dtype=np.int64), tx_i * tx_valid, tx_q * tx_valid,
                    np.asarray(rx_valid, dtype=np.int64), rx_i, rx_q, out_ready)


def echo_scene(rng, lines, origin, delay, gain, doppler_word=0.0, tx_valid=None, echo_on=None,
               baud=400e6, order=4, tx_rms=40.0, white=False, wanted_db=-20.0, noise_db=-35.0,
               rx_valid=None):
    """Transmit lines and a receive signal holding the echo, a wanted carrier and noise.

    delay is in samples (scalar or per line), gain a complex echo gain on the 8-bit transmit scale,
    doppler_word the echo frequency in NCO steps, powers relative to the echo.
    """
    if white:
        tx_i = rng.integers(-127, 128, lines)
        tx_q = rng.integers(-127, 128, lines)
    else:
        tx_i, tx_q = to_transmit_samples(qam_carrier(rng, lines, baud, order), tx_rms)
    if tx_valid is None:
        tx_valid = np.ones(lines, dtype=np.int64)
    tx_valid = np.asarray(tx_valid, dtype=np.int64)
    transmit = (tx_i + 1j * tx_q) * tx_valid
    delays = np.broadcast_to(np.asarray(delay, dtype=float), (lines,))
    index = np.arange(lines) - origin
    echo = gain * delayed(transmit, delays) * np.exp(2j * np.pi * doppler_word / 2 ** 24 * index)
    if echo_on is not None:
        echo = echo * echo_on
    echo_power = abs(gain) ** 2 * np.mean(np.abs(transmit) ** 2)
    wanted = qam_carrier(rng, lines, 250e6, 4, offset_hz=80e6) * np.sqrt(echo_power * 10 ** (wanted_db / 10))
    total = echo + wanted + noise(rng, lines, echo_power * 10 ** (noise_db / 10))
    rx_i, rx_q = receive_samples(total)
    if rx_valid is None:
        rx_valid = (index >= 0).astype(np.int64)
    stimulus = make_stimulus(tx_i, tx_q, tx_valid, rx_i, rx_q, rx_valid)
    return stimulus, echo, echo_power
