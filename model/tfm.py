import math

import numpy as np

# SIZES
ELEMENTS = 16
PARTITIONS = 4
BANDS = 4
PIXELS = 1024
COLUMNS = 32
SAMPLES = 256
TERMS = 16 * PIXELS

# FILTER POLES, Q1.10
POLE_RE = (930, 901, 863, 817)
POLE_IM = (239, 331, 420, 504)

# CORDIC
ATAN = (4096, 2418, 1278, 649, 326, 163, 81, 41, 20, 10, 5, 3)
INV_GAIN = 2487
OUT_OF_RANGE_DELAY = 511

# INVERSE ROOT, Q1.12
ISQ_EVEN = tuple(int(math.floor(4096 / math.sqrt(1 + j / 16) + 0.5)) for j in range(16))
ISQ_ODD = tuple(int(math.floor(4096 / math.sqrt(2 * (1 + j / 16)) + 0.5)) for j in range(16))

# REGISTER MAP
ADDR_ID = 0x000
ADDR_CTRL = 0x001
ADDR_STATUS = 0x002
ADDR_DROP_COUNT = 0x003
ADDR_GATE = 0x004
ADDR_PROBE_OFFSET = 0x005
ADDR_ELEM_X0 = 0x006
ADDR_ELEM_PITCH = 0x007
ADDR_PIX_X0 = 0x008
ADDR_PIX_DX = 0x009
ADDR_PIX_Z0 = 0x00A
ADDR_PIX_DZ = 0x00B
ADDR_DIR = 0x040
ADDR_TRANS = 0x080
ADDR_GAIN = 0x0C0
BLOCK_ID = 0x7F4D0001


def compute_cycles(lanes):
    return -(-TERMS // lanes)


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def usat(value, bits):
    return np.clip(value, 0, (1 << bits) - 1)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# REGISTERS

class Registers:
    """Register file contents as the geometry engine and readout see them."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.ctrl = 0x1
        self.gate = 0
        self.probe_offset = 0
        self.elem_x0 = 0
        self.elem_pitch = 0x10
        self.pix_x0 = 0
        self.pix_dx = 0x10
        self.pix_z0 = 0
        self.pix_dz = 0x10
        self.directivity = [0xFF] * 64
        self.transmission = [0xFF] * 64
        self.gain = [0x10101010] * 32

    def copy(self):
        other = Registers()
        other.__dict__.update(self.__dict__)
        other.directivity = list(self.directivity)
        other.transmission = list(self.transmission)
        other.gain = list(self.gain)
        return other

    def write(self, address, data):
        """Apply a write to a static register; returns False for the live status registers."""
        data &= 0xFFFFFFFF
        if address == ADDR_CTRL:
            self.ctrl = data & 0x1
        elif address == ADDR_GATE:
            self.gate = data & 0xFF
        elif address == ADDR_PROBE_OFFSET:
            self.probe_offset = data & 0xFF
        elif address == ADDR_ELEM_X0:
            self.elem_x0 = data & 0xFFFF
        elif address == ADDR_ELEM_PITCH:
            self.elem_pitch = data & 0xFFFF
        elif address == ADDR_PIX_X0:
            self.pix_x0 = data & 0xFFFF
        elif address == ADDR_PIX_DX:
            self.pix_dx = data & 0xFFFF
        elif address == ADDR_PIX_Z0:
            self.pix_z0 = data & 0xFFFF
        elif address == ADDR_PIX_DZ:
            self.pix_dz = data & 0xFFFF
        elif ADDR_DIR <= address < ADDR_DIR + 64:
            self.directivity[address - ADDR_DIR] = data & 0xFF
        elif ADDR_TRANS <= address < ADDR_TRANS + 64:
            self.transmission[address - ADDR_TRANS] = data & 0xFF
        elif ADDR_GAIN <= address < ADDR_GAIN + 32:
            self.gain[address - ADDR_GAIN] = data
        else:
            return False
        return True

    def read(self, address):
        """Read value of a static register, or None for ID, STATUS and DROP_COUNT."""
        if address == ADDR_CTRL:
            return self.ctrl
        if address == ADDR_GATE:
            return self.gate
        if address == ADDR_PROBE_OFFSET:
            return self.probe_offset
        if address == ADDR_ELEM_X0:
            return self.elem_x0
        if address == ADDR_ELEM_PITCH:
            return self.elem_pitch
        if address == ADDR_PIX_X0:
            return self.pix_x0
        if address == ADDR_PIX_DX:
            return self.pix_dx
        if address == ADDR_PIX_Z0:
            return self.pix_z0
        if address == ADDR_PIX_DZ:
            return self.pix_dz
        if ADDR_DIR <= address < ADDR_DIR + 64:
            return self.directivity[address - ADDR_DIR]
        if ADDR_TRANS <= address < ADDR_TRANS + 64:
            return self.transmission[address - ADDR_TRANS]
        if ADDR_GAIN <= address < ADDR_GAIN + 32:
            return self.gain[address - ADDR_GAIN]
        if address in (ADDR_ID, ADDR_STATUS, ADDR_DROP_COUNT):
            return None
        return 0

    def band_gains(self):
        """GAIN[iz][b] as a 32 x 4 array."""
        return np.array([[(word >> (8 * band)) & 0xFF for band in range(BANDS)] for word in self.gain],
                        dtype=np.int64)


# FILTER BANK

def filter_step(state_i, state_q, sample, band):
    """One step of the band filter; returns the new state and the 8-bit outputs."""
    t_i = POLE_RE[band] * state_i - POLE_IM[band] * state_q
    t_q = POLE_IM[band] * state_i + POLE_RE[band] * state_q
    new_i = sat((t_i >> 10) + sample, 18)
    new_q = sat(t_q >> 10, 18)
    return new_i, new_q, sat(new_i >> 8, 8), sat(new_q >> 8, 8)


def filter_stream(samples, in_reset=None):
    """Run the 64 filters over a (conversions x 16) sample array.

    Returns an int8 array (conversions x 16 channels x 4 bands x 2), the
    outputs after each sample. Rows flagged in in_reset hold the state at
    zero.
    """
    count = samples.shape[0]
    pole_re = np.array(POLE_RE, dtype=np.int64)[None, :]
    pole_im = np.array(POLE_IM, dtype=np.int64)[None, :]
    state_i = np.zeros((ELEMENTS, BANDS), dtype=np.int64)
    state_q = np.zeros((ELEMENTS, BANDS), dtype=np.int64)
    out = np.zeros((count, ELEMENTS, BANDS, 2), dtype=np.int8)
    column = samples.astype(np.int64)
    for m in range(count):
        if in_reset is not None and in_reset[m]:
            state_i[:] = 0
            state_q[:] = 0
        t_i = pole_re * state_i - pole_im * state_q
        t_q = pole_im * state_i + pole_re * state_q
        state_i = np.clip((t_i >> 10) + column[m][:, None], -131072, 131071)
        state_q = np.clip(t_q >> 10, -131072, 131071)
        out[m, :, :, 0] = np.clip(state_i >> 8, -128, 127)
        out[m, :, :, 1] = np.clip(state_q >> 8, -128, 127)
    return out


# GEOMETRY

def cordic(x0, y0):
    """CORDIC vectoring over integer arrays; returns X12 and A12."""
    x = np.asarray(x0, dtype=np.int64).copy()
    y = np.asarray(y0, dtype=np.int64).copy()
    a = np.zeros_like(x)
    for step, angle in enumerate(ATAN):
        up = y >= 0
        x_next = np.where(up, x + (y >> step), x - (y >> step))
        y_next = np.where(up, y - (x >> step), y + (x >> step))
        a = np.where(up, a + angle, a - angle)
        x, y = x_next, y_next
    return x, a


def inverse_root(rr):
    rr = np.asarray(rr, dtype=np.int64)
    exponent = np.zeros_like(rr)
    for bit in range(1, 16):
        exponent = np.where(rr >= (1 << bit), bit, exponent)
    shifted = (rr << 4) >> exponent
    fraction = shifted & 0xF
    even = np.array(ISQ_EVEN, dtype=np.int64)[fraction]
    odd = np.array(ISQ_ODD, dtype=np.int64)[fraction]
    table = np.where(exponent & 1, odd, even)
    return table >> (exponent >> 1)


def delay_weight(dx, z, directivity, transmission):
    """One-way delay (half samples) and weight for integer Q.4 arrays dx and z."""
    dx = np.asarray(dx, dtype=np.int64)
    z = np.asarray(z, dtype=np.int64)
    in_range = (np.abs(dx) < 4096) & (z < 4096)
    x12, a12 = cordic(np.where(in_range, z, 0) << 2, np.where(in_range, dx, 0) << 2)
    r6 = (x12 * INV_GAIN) >> 12
    d = (r6 + 16) >> 5
    index = np.clip((a12 + 8192) >> 8, 0, 63)
    in_range &= d <= 510
    short = d < 4
    index = np.where(short, 32, index)
    rr = np.where(short, 2, d >> 1)
    rr = np.where(in_range, rr, 2)
    isq = inverse_root(rr)
    dir_table = np.array(directivity, dtype=np.int64)
    trans_table = np.array(transmission, dtype=np.int64)
    w = (dir_table[index] * trans_table[index] * isq) >> 18
    delay = np.where(in_range, d, OUT_OF_RANGE_DELAY)
    weight = np.where(in_range, w, 0)
    return delay, weight, index


def geometry(registers):
    """Delay and weight of every pixel and element: two (1024 x 16) arrays."""
    pixel = np.arange(PIXELS)
    ix = pixel % COLUMNS
    iz = pixel // COLUMNS
    x_pix = signed16(registers.pix_x0) + ix * signed16(registers.pix_dx)
    z_pix = registers.pix_z0 + iz * registers.pix_dz
    element = np.arange(ELEMENTS)
    x_e = signed16(registers.elem_x0) + element * signed16(registers.elem_pitch)
    dx = x_pix[:, None] - x_e[None, :]
    z = np.broadcast_to(z_pix[:, None], dx.shape)
    delay, weight, _ = delay_weight(dx, z, registers.directivity, registers.transmission)
    return delay, weight


# PIXEL TERMS

def pixel_terms(delay, weight, transmitter, gate, probe_offset):
    """Partition-side address and pair weight of every pixel and element.

    Returns (tx_delay, address, pair_weight), the last two as (1024 x 16).
    Address is 0 where the term is out of the window.
    """
    tx_delay = sat(delay[:, transmitter] - 2 * (gate + probe_offset), 10)
    tx_weight = weight[:, transmitter]
    address = (tx_delay[:, None] + delay + 1) >> 1
    pair_weight = (tx_weight[:, None] * weight) >> 10
    outside = (address < 0) | (address > 255)
    pair_weight = np.where(outside, 0, pair_weight)
    address = np.where(outside, 0, address)
    return tx_delay, address, pair_weight


def lane_products(window, address, pair_weight):
    """Products pI, pQ of every pixel, element and band: (1024 x 16 x 4 x 2).

    window is the element SRAM contents (16 elements x 256 samples x 4 bands x 2).
    """
    element = np.arange(ELEMENTS)[None, :]
    words = window[element, address].astype(np.int64)
    return (words * pair_weight[:, :, None, None]) >> 2


# TERMS AND LANES

def lane_windows(products, lanes):
    """Band sums of every lane window of every partition.

    products: (1024 x 16 x 4 x 2). Returns valid (partitions x windows x 4)
    and sums (partitions x windows x 4 x 2), with term t = 16P + 4b + i.
    """
    windows = compute_cycles(lanes)
    valid = np.zeros((PARTITIONS, windows, BANDS), dtype=bool)
    sums = np.zeros((PARTITIONS, windows, BANDS, 2), dtype=np.int64)
    term = np.arange(TERMS)
    pixel = term // 16
    band = (term // 4) % 4
    lane_element = term % 4
    window_of = term // lanes
    for part in range(PARTITIONS):
        values = products[pixel, 4 * part + lane_element, band]
        np.add.at(sums[part], (window_of, band), values)
        valid[part, window_of, band] = True
    return valid, sums


def accumulate_windows(valid, sums, lanes):
    """Credit every band sum to its pixel, as the top does; returns c (1024 x 4 x 2)."""
    windows = valid.shape[1]
    total = sums.sum(axis=0)
    contribution = np.zeros((PIXELS, BANDS, 2), dtype=np.int64)
    for k in range(windows):
        first_term = k * lanes
        last_term = min(first_term + lanes, TERMS) - 1
        for band in range(BANDS):
            if not valid[0, k, band]:
                continue
            owners = set()
            for t in range(first_term, last_term + 1):
                if (t // 4) % 4 == band:
                    owners.add(t // 16)
            if len(owners) != 1:
                raise AssertionError("window %d holds band %d of two pixels" % (k, band))
            contribution[owners.pop(), band] += total[k, band]
    return contribution >> 5


def firing_contribution(products):
    """c = (sum over the 16 elements of the products) >>> 5: (1024 x 4 x 2)."""
    return products.sum(axis=1) >> 5


# ACCUMULATE

def accumulate(image, contribution, first):
    if first:
        return contribution.copy()
    return sat(image + contribution, 16)


# READOUT

def readout(image, gains):
    """Beats of a frame: a list of 1024 64-bit integers."""
    magnitude = np.abs(image)
    larger = magnitude.max(axis=2)
    smaller = magnitude.min(axis=2)
    envelope = larger + (smaller >> 2) + (smaller >> 3)
    row = np.arange(PIXELS) // COLUMNS
    amplitude = usat((envelope * gains[row]) >> 4, 16)
    beats = []
    for pixel in range(PIXELS):
        word = 0
        for band in range(BANDS):
            word |= int(amplitude[pixel, band]) << (16 * band)
        beats.append(word)
    return beats


def image_words(image):
    """Image SRAM words per band: (4 x 512) 64-bit integers, as the accumulator stores them."""
    words = np.zeros((BANDS, PIXELS // 2), dtype=object)
    for band in range(BANDS):
        for word in range(PIXELS // 2):
            value = 0
            for half in range(2):
                pixel = 2 * word + half
                value |= (int(image[pixel, band, 0]) & 0xFFFF) << (32 * half)
                value |= (int(image[pixel, band, 1]) & 0xFFFF) << (32 * half + 16)
            words[band, word] = value
    return words
