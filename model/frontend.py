"""Front-end signals and serializer"""

import math

import numpy as np

from model.geometry import ADC_RATE, ADC_SAMPLES, CHANNELS, PATH_UNIT, SOUND_SPEED

WORD_BITS = 12
PULSE_HALF_WIDTH = 20


def pulse_sigma(centre, bandwidth):
    spread = bandwidth * centre / (2 * math.sqrt(2 * math.log(2)))
    return 1 / (2 * math.pi * spread)


def echo_times(scatterers, event):
    """Arrival times (scatterers, channels) in seconds from the event's time zero."""
    x, z = scatterers["x"], scatterers["z"]
    if "source_xz" in event:
        return curved_echo_times(scatterers, event)
    xv = event["xv"] * PATH_UNIT
    zv = event["zv"] * PATH_UNIT
    xe = np.asarray(event["xe"], dtype=np.float64) * PATH_UNIT
    transmit = np.sqrt((x - xv) ** 2 + (z + zv) ** 2) - zv
    receive = np.sqrt((x[:, None] - xe[None, :]) ** 2 + z[:, None] ** 2)
    return (transmit[:, None] + receive) / SOUND_SPEED


def curved_echo_times(scatterers, event):
    # The wave leaves the source at -ZV, so it passes the face on the source's line at t = 0
    x, z = scatterers["x"], scatterers["z"]
    source_x, source_z = (value * PATH_UNIT for value in event["source_xz"])
    element = np.asarray(event["element_xz"], dtype=np.float64) * PATH_UNIT
    transmit = np.hypot(x - source_x, z - source_z) - event["zv"] * PATH_UNIT
    receive = np.hypot(x[:, None] - element[None, :, 0], z[:, None] - element[None, :, 1])
    return (transmit[:, None] + receive) / SOUND_SPEED


def echoes(scatterers, event, pulse, window_delay=0, chunk=2048):
    centre = pulse["centre"]
    sigma = pulse_sigma(centre, pulse["bandwidth"])
    signal = np.zeros(CHANNELS * ADC_SAMPLES)
    offsets = np.arange(-PULSE_HALF_WIDTH, PULSE_HALF_WIDTH + 1)

    for start in range(0, len(scatterers["x"]), chunk):
        part = {key: value[start:start + chunk] for key, value in scatterers.items()}
        delay = echo_times(part, event)
        phase = part["phase"][:, None] + np.where(part["locked"][:, None],
                                                   2 * math.pi * centre * delay, 0.0)

        # Place each pulse on the window samples around its arrival
        nearest = np.floor(delay * ADC_RATE).astype(np.int64) - window_delay
        sample = nearest[:, :, None] + offsets[None, None, :]
        since = (sample + window_delay) / ADC_RATE - delay[:, :, None]
        value = (part["amplitude"][:, None, None]
                 * np.exp(-0.5 * (since / sigma) ** 2)
                 * np.cos(2 * math.pi * centre * since + phase[:, :, None]))
        inside = (sample >= 0) & (sample < ADC_SAMPLES)
        flat = np.arange(CHANNELS)[None, :, None] * ADC_SAMPLES + sample
        signal += np.bincount(flat[inside], weights=value[inside],
                              minlength=CHANNELS * ADC_SAMPLES)
    return signal.reshape(CHANNELS, ADC_SAMPLES)


def quantize(signal, rng, noise_rms, dc_offset):
    noise = rng.normal(0.0, noise_rms, signal.shape) if noise_rms > 0 else 0.0
    offset = rng.integers(-dc_offset, dc_offset + 1, size=(signal.shape[0], 1)) if dc_offset else 0
    return np.clip(np.floor(signal + noise + offset + 0.5), -2048, 2047).astype(np.int64)


# Serial stream

def serialize(words):
    """Slot 12 w + k carries bit 11 - k of word w; words are on the last axis."""
    words = np.asarray(words, dtype=np.int64) & 0xFFF
    bits = (words[..., :, None] >> np.arange(WORD_BITS - 1, -1, -1)) & 1
    return bits.reshape(words.shape[:-1] + (-1,))


def deserialize(bits, bitslip):
    bits = np.asarray(bits, dtype=np.int64)[..., bitslip:]
    count = bits.shape[-1] // WORD_BITS
    grouped = bits[..., :count * WORD_BITS].reshape(bits.shape[:-1] + (count, WORD_BITS))
    words = (grouped << np.arange(WORD_BITS - 1, -1, -1)).sum(axis=-1)
    return np.where(words >= 2048, words - 4096, words)


def training_ramp(count, start=0):
    words = (start + np.arange(count)) % 4096
    return np.where(words >= 2048, words - 4096, words)


def ramp_errors(words):
    words = np.asarray(words, dtype=np.int64) & 0xFFF
    return int(np.count_nonzero((words[..., 1:] - words[..., :-1]) % 4096 != 1))


def serial_lines(stream):
    """Pack (channels, slots) into one 64-bit value per bit-clock period, channel 31 on top."""
    pairs = (stream[:, 0::2] << 1) | stream[:, 1::2]
    lines = np.zeros(pairs.shape[1], dtype=np.uint64)
    for channel in range(stream.shape[0]):
        lines |= pairs[channel].astype(np.uint64) << np.uint64(2 * channel)
    return lines
