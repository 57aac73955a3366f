# DP-16QAM transmitter and channel

import numpy as np

LEVELS = np.array([-48, -16, 16, 48])


class Channel:
    """Dual-polarization 16QAM source and optical channel at two samples per symbol.

    Time runs in valid symbols, because the derotator advances its phase only on
    valid input. Angles are in radians, the offset in Hz and the Doppler ramp in
    Hz per second at the given symbol rate. The IQ skew is a delay of both Q rails
    in T/2 samples (0 to 1), applied by linear interpolation.
    """

    def __init__(self, seed, symbol_rate=1.0e9, offset_hz=0.0, ramp_hz_per_s=0.0,
                 phase=0.0, mix_angle=0.0, mix_phase=0.0, skew=0.0, noise=0.0):
        self.random = np.random.default_rng(seed)
        self.symbol_rate = symbol_rate
        self.offset_hz = offset_hz
        self.ramp_hz_per_s = ramp_hz_per_s
        self.phase = phase
        self.mix_angle = mix_angle
        self.mix_phase = mix_phase
        self.skew = skew
        self.noise = noise
        self.phase_steps = []
        self.symbol_index = 0
        self.previous_q = np.zeros(2)

    def add_phase_step(self, symbol_index, step):
        self.phase_steps.append((symbol_index, step))

    def random_symbols(self, count):
        rails = self.random.integers(0, 4, size=(count, 4))
        levels = LEVELS[rails]
        return levels[:, 0::2] + 1j * levels[:, 1::2]

    def jones(self):
        cos_a = np.cos(self.mix_angle)
        sin_a = np.sin(self.mix_angle)
        return np.array([[cos_a, -sin_a * np.exp(-1j * self.mix_phase)],
                         [sin_a * np.exp(1j * self.mix_phase), cos_a]])

    def carrier_phase(self, sample_index):
        time = sample_index / (2.0 * self.symbol_rate)
        phase = self.phase + 2.0 * np.pi * (self.offset_hz * time
                                            + 0.5 * self.ramp_hz_per_s * time * time)
        symbol = sample_index // 2
        for start, step in self.phase_steps:
            phase = phase + np.where(symbol >= start, step, 0.0)
        return phase

    def offset_at(self, symbol_index):
        """Carrier offset in cycles per symbol at a symbol index."""
        time = symbol_index / self.symbol_rate
        return (self.offset_hz + self.ramp_hz_per_s * time) / self.symbol_rate

    def receive(self, symbols):
        """Return the rail samples (count, 2 samples, 4 rails) for consecutive symbols."""
        count = len(symbols)
        mixed = symbols @ self.jones().T

        # apply carrier at both sample instants
        samples = np.arange(2 * count) + 2 * self.symbol_index
        rotation = np.exp(1j * self.carrier_phase(samples)).reshape(count, 2)
        field = mixed[:, None, :] * rotation[:, :, None]

        # delay Q rails by the skew
        in_phase = field.real.reshape(2 * count, 2)
        quadrature = field.imag.reshape(2 * count, 2)
        earlier = np.vstack([self.previous_q[None, :], quadrature[:-1]])
        skewed = (1.0 - self.skew) * quadrature + self.skew * earlier
        self.previous_q = quadrature[-1].copy()

        # interleave rails XI, XQ, YI, YQ
        rails = np.empty((2 * count, 4))
        rails[:, 0] = in_phase[:, 0]
        rails[:, 1] = skewed[:, 0]
        rails[:, 2] = in_phase[:, 1]
        rails[:, 3] = skewed[:, 1]

        # add noise and quantize
        rails = rails + self.noise * self.random.standard_normal(rails.shape)
        quantized = np.clip(np.rint(rails), -128, 127).astype(np.int64)
        self.symbol_index += count
        return quantized.reshape(count, 2, 4)


def pack(sample):
    """Pack (2 samples, 4 rails) into in_data, even sample in the low half."""
    word = 0
    for s in range(2):
        for r in range(4):
            word |= (int(sample[s][r]) & 0xFF) << (8 * (4 * s + r))
    return word


def slice_level(value):
    if value < -64:
        return -96
    if value < 0:
        return -32
    if value < 64:
        return 32
    return 96


def unpack_output(word):
    """Split out_data into XI, XQ, YI, YQ."""
    rails = []
    for r in range(4):
        value = (word >> (8 * r)) & 0xFF
        rails.append(value - 256 if value >= 128 else value)
    return rails
