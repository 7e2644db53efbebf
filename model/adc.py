import math

import numpy as np

CHANNELS = 16
SHAPE_LENGTH = 32
BUFFER_LENGTH = 64
EVENT_PULSE = 0
EVENT_NOISE = 1
END_OF_EVENTS = (1 << 28) - 1
MASK64 = (1 << 64) - 1


def pulse_shape(centre_mhz=1.0, width=5.0):
    """Gaussian tone burst, Q1.10, centred on entry 15.5."""
    rate = 15.625
    shape = []
    for j in range(SHAPE_LENGTH):
        t = j - 15.5
        value = 1023 * math.exp(-(t / width) ** 2 / 2) * math.cos(2 * math.pi * centre_mhz / rate * t)
        shape.append(int(round(value)))
    return shape


def xorshift64(state):
    state ^= (state << 13) & MASK64
    state ^= state >> 7
    state ^= (state << 17) & MASK64
    return state


class AdcStream:
    """Sample stream of the ADC model: pulses and noise per conversion.

    Conversion m holds every channel's sample m. With the pair counter at 7
    before the first clock edge, conversion m, pair k is driven in cycle
    8m + k and held in the capture register in cycle 8m + k + 1.
    """

    def __init__(self, seed=0x9E3779B97F4A7C15, shape=None):
        self.seed = seed & MASK64 or 1
        self.shape = list(shape) if shape else pulse_shape()
        self.events = []

    def pulse(self, conversion, channel, amplitude):
        amplitude = max(-2048, min(2047, int(amplitude)))
        self.events.append((conversion, channel, EVENT_PULSE, amplitude & 0xFFF))

    def noise(self, conversion, level):
        self.events.append((conversion, 0, EVENT_NOISE, level & 0xF))

    def sorted_events(self):
        return sorted(self.events, key=lambda event: (event[0], event[1], event[2]))

    def samples(self, count):
        """Samples of conversions 0 to count - 1: (count x 16) int array."""
        out = np.zeros((count, CHANNELS), dtype=np.int64)
        future = np.zeros((CHANNELS, BUFFER_LENGTH), dtype=np.int64)
        shape = np.array(self.shape, dtype=np.int64)
        slots = np.arange(SHAPE_LENGTH)
        events = self.sorted_events()
        pointer = 0
        level = 0
        state = self.seed
        for m in range(count):
            state = xorshift64(state)
            while pointer < len(events) and events[pointer][0] == m:
                _, channel, kind, value = events[pointer]
                if kind == EVENT_PULSE:
                    amplitude = value - 0x1000 if value & 0x800 else value
                    future[channel, (m + slots) % BUFFER_LENGTH] += (amplitude * shape) >> 10
                else:
                    level = value
                pointer += 1
            if pointer < len(events) and events[pointer][0] < m:
                raise ValueError("events out of order")
            slot = m % BUFFER_LENGTH
            nibble = np.array([(state >> (4 * channel)) & 0xF for channel in range(CHANNELS)], dtype=np.int64)
            nibble = np.where(nibble >= 8, nibble - 16, nibble)
            out[m] = np.clip(future[:, slot] + level * nibble, -2048, 2047)
            future[:, slot] = 0
        return out

    def lines(self):
        """Contents of the ADC model's data file, one 48-bit word a line."""
        words = [value & 0xFFFF for value in self.shape]
        words.append(self.seed)
        for conversion, channel, kind, value in self.sorted_events():
            words.append((conversion << 20) | (channel << 16) | (kind << 14) | value)
        words.append(END_OF_EVENTS << 20)
        return ["%016x" % word for word in words]
