from dataclasses import dataclass, field

import numpy as np

from . import tfm
from .adc import AdcStream

# ACQUISITION TIMING
WINDOW_CYCLES = 2048
STORE_GAP = 16
RELEASE_EXTRA = 40
START_SLACK = 30           # c0 - cs
RETURN_DELAY = 6
READOUT_TAIL = 40          # last beat after the last window, img_ready high
REGISTER_LATENCY = 3       # transfer start to reg_ack
READ_SAMPLE = 1            # transfer start to the cycle whose value a read returns

# BENCH ASSUMPTIONS
# The specification gives no readout rate once img_ready returns after a
# stall, nor for a readout-only pass. The schedule assumes the last beat
# within DRAIN cycles of that point, and the bench checks it.
DRAIN = 2 * tfm.PIXELS + 64
QUIET_CONVERSIONS = 8      # zero samples after a reset, so that the first filtered sample does not matter
LIVE_GUARD = 64            # no write to a live register this close to a compute or readout


def window_open(cycle):
    """First cycle at or after cycle in which the capture register holds pair 0."""
    return cycle + ((1 - cycle) % 8)


def cap_pair(cycle):
    return (cycle - 1) % 8


@dataclass
class Interval:
    lo: int
    hi: int

    def __add__(self, value):
        return Interval(self.lo + value, self.hi + value)


@dataclass
class Firing:
    strobe: int
    index: int
    gate: int
    offset: int
    window: int
    compute_start: Interval
    release: Interval
    first: bool = False
    registers: object = None


@dataclass
class Frame:
    number: int
    first_strobe: int = None
    firings: list = field(default_factory=list)
    end_strobe: int = None
    readout_start: Interval = None
    readout_end: Interval = None
    assumed: bool = False
    abandoned: bool = False
    abandoned_at: int = None
    beat_base: int = 0
    gains: object = None


@dataclass
class Strobe:
    cycle: int
    index: int
    accepted: bool
    reason: str


@dataclass
class Transfer:
    start: int
    ack: int
    write: bool
    address: int
    data: int
    mask: int = 0xFFFFFFFF
    request: int = None


class Ambiguous(Exception):
    pass


class Block:
    """Cycle model of bomet_tfm at the ports, on absolute cycle numbers.

    Cycle c starts at rising edge c of the bench clock. The ADC pair counter
    sits at 7 before edge 0, so cap_pair(c) = (c - 1) mod 8. Events are given
    in time order.
    """

    def __init__(self, lanes, release=16, stream=None):
        self.lanes = lanes
        self.compute = tfm.compute_cycles(lanes)
        self.stream = stream or AdcStream()
        self.registers = tfm.Registers()
        self.history = []          # (cycle, address, data) of writes that took effect
        self.resets = [(0, release)]
        self.transfers = []
        self.strobes = []
        self.firings = []
        self.frames = []
        self.ready = [(0, 1, 0, 0)]   # (cycle, mode, seed, percent); mode 0 low, 1 high, 2 random
        self.ignored = []
        self.port_free = release
        self.now = 0
        self.index = 0
        self.frame = Frame(0)
        self.last_firing = None

    # TIME

    def _advance(self, cycle):
        if cycle < self.now:
            raise ValueError("event at %d before %d" % (cycle, self.now))
        self.now = cycle

    def in_reset(self, cycle):
        assert_cycle, release = self.resets[-1]
        return assert_cycle <= cycle < release

    def first_cycle_after_reset(self):
        return self.resets[-1][1]

    # RESET

    def reset(self, assert_cycle, release):
        """rst_n falls in cycle assert_cycle; release is the first cycle after reset."""
        self._advance(assert_cycle)
        if release < assert_cycle + 3:
            raise ValueError("reset too short")
        # A request in the cycle in which rst_n falls is sampled in reset.
        for transfer in self.transfers:
            if transfer.ack is not None and transfer.start <= assert_cycle <= transfer.ack:
                transfer.ack = None
        self.history = [item for item in self.history if item[0] < assert_cycle]
        self.history.append((assert_cycle, None, None))
        for frame in self.frames:
            if frame.abandoned:
                continue
            end = self.readout_end(frame)
            if frame.readout_start.lo < assert_cycle <= end.hi:
                frame.abandoned = True
                frame.abandoned_at = assert_cycle
        self.frames = [frame for frame in self.frames
                       if frame.readout_start is None or frame.readout_start.lo < assert_cycle or frame.abandoned]
        self.resets.append((assert_cycle, release))
        self.registers = tfm.Registers()
        self.port_free = release
        self.index = 0
        self.frame = Frame(len(self.frames))
        self.last_firing = None
        self.firings = [firing for firing in self.firings if firing.strobe < assert_cycle]
        self.now = assert_cycle

    # REGISTER PORT

    def registers_at(self, cycle):
        registers = tfm.Registers()
        for when, address, data in self.history:
            if when > cycle:
                break
            if address is None:
                registers.reset()
            else:
                registers.write(address, data)
        return registers

    def _transfer(self, cycle, write, address, data, mask=0xFFFFFFFF):
        request = cycle
        assert_cycle, release = self.resets[-1]
        if assert_cycle <= cycle < release:
            start = release
        else:
            start = cycle
        if start < self.port_free:
            raise ValueError("transfer at %d while the port is busy until %d" % (start, self.port_free))
        self._advance(cycle)
        transfer = Transfer(start, start + REGISTER_LATENCY, write, address, data, mask, request)
        self.port_free = start + REGISTER_LATENCY + 1
        self.transfers.append(transfer)
        return transfer

    def write(self, cycle, address, data):
        transfer = self._transfer(cycle, True, address, data)
        self._apply_write(transfer.ack, address, data)
        return transfer

    def write_burst(self, cycle, pairs):
        """Back-to-back writes at the fastest rate, from cycle; returns the cycle after the last ack."""
        for address, data in pairs:
            transfer = self.write(cycle, address, data)
            cycle = transfer.ack + 1
        return cycle

    def _apply_write(self, ack, address, data):
        if address in (tfm.ADDR_GATE, tfm.ADDR_PROBE_OFFSET):
            for strobe in self.strobes:
                if abs(strobe.cycle + 1 - ack) <= 3:
                    raise ValueError("GATE or PROBE_OFFSET written at %d near strobe %d" % (ack, strobe.cycle))
        self.history.append((ack, address, data))
        self.registers.write(address, data)

    def read(self, cycle, address):
        transfer = self._transfer(cycle, False, address, 0)
        transfer.data, transfer.mask = self.expected_read(transfer.start, address)
        return transfer

    def expected_read(self, start, address):
        """Expected read data and the mask of bits that the model is sure of."""
        if address == tfm.ADDR_ID:
            return tfm.BLOCK_ID, 0xFFFFFFFF
        if address == tfm.ADDR_STATUS:
            return self.status(start)
        if address == tfm.ADDR_DROP_COUNT:
            return self.drop_count(start), 0xFFFFFFFF
        value = self.registers_at(start).read(address)
        return value, 0xFFFFFFFF

    def _last_reset_before(self, cycle):
        latest = self.resets[0]
        for item in self.resets:
            if item[0] <= cycle:
                latest = item
        return latest

    def _strobes_since_reset(self, cycle):
        assert_cycle, _ = self._last_reset_before(cycle)
        for strobe in self.strobes:
            if strobe.cycle < cycle and strobe.cycle >= assert_cycle and abs(strobe.cycle - cycle) <= 3:
                raise Ambiguous("read at %d too close to strobe %d" % (cycle, strobe.cycle))
        return [strobe for strobe in self.strobes if assert_cycle <= strobe.cycle < cycle]

    def _writes_since_reset(self, cycle, address):
        assert_cycle, _ = self._last_reset_before(cycle)
        return [transfer for transfer in self.transfers
                if transfer.write and transfer.address == address and transfer.ack is not None
                and assert_cycle <= transfer.ack <= cycle]

    def drop_count(self, cycle):
        clears = self._writes_since_reset(cycle, tfm.ADDR_DROP_COUNT)
        since = clears[-1].ack if clears else -1
        for transfer in clears:
            for strobe in self.strobes:
                if abs(strobe.cycle + 1 - transfer.ack) <= 2 and not strobe.accepted:
                    raise Ambiguous("DROP_COUNT cleared next to a drop")
        drops = [strobe for strobe in self._strobes_since_reset(cycle) if not strobe.accepted and strobe.cycle + 1 > since]
        return min(len(drops), 65535)

    def status(self, cycle):
        strobes = self._strobes_since_reset(cycle)
        index = len(strobes) % 16
        clears = [transfer for transfer in self._writes_since_reset(cycle, tfm.ADDR_STATUS) if transfer.data & 1]
        since = clears[-1].ack if clears else -1
        # A drop in cycle s + 1 wins over a clear acknowledged in that cycle or
        # before. The specification leaves a clear acknowledged in s + 2 open.
        drops = [strobe.cycle for strobe in strobes if not strobe.accepted]
        if since - 2 in drops:
            raise Ambiguous("STATUS cleared in the cycle after a drop")
        dropped = any(strobe + 1 >= since for strobe in drops)
        value = (index << 4) | int(dropped)
        mask = 0xFFFFFFFF
        for bit, (sure, possible) in zip((8, 9, 10), self._activity(cycle)):
            if sure:
                value |= 1 << bit
            elif possible:
                mask &= ~(1 << bit)
        return value, mask

    def _activity(self, cycle):
        """(sure, possible) of acquiring, computing and reading out, one cycle either side of the sampled cycle."""
        first, last = cycle + READ_SAMPLE - 1, cycle + READ_SAMPLE + 1
        assert_cycle, _ = self._last_reset_before(cycle)

        def covers(lo, hi):
            return lo <= first and last <= hi

        def touches(lo, hi):
            return lo <= last and first <= hi

        result = []
        acquiring = [(f.strobe + 1, f.window + WINDOW_CYCLES - 1) for f in self.firings if f.strobe >= assert_cycle]
        result.append((any(covers(lo + 2, hi - 2) for lo, hi in acquiring),
                       any(touches(lo - 2, hi + 2) for lo, hi in acquiring)))
        computing = [(f.compute_start, f.release) for f in self.firings if f.strobe >= assert_cycle]
        result.append((any(covers(cs.hi + 2, cs.lo + self.compute) for cs, _ in computing),
                       any(touches(cs.lo - 2, release.hi + 2) for cs, release in computing)))
        reading = [frame for frame in self.frames if frame.end_strobe is not None and frame.end_strobe >= assert_cycle]
        sure = False
        possible = False
        for frame in reading:
            end = self.readout_end(frame)
            if covers(frame.readout_start.hi + 64, end.lo - 8):
                sure = True
            if touches(frame.end_strobe - 2, end.hi + 2):
                possible = True
        result.append((sure, possible))
        return result

    # IMAGE STREAM

    def plan_ready(self, cycle, mode, seed=0, percent=50):
        """img_ready from cycle on: mode 0 low, 1 high, 2 random. May be given ahead of other events."""
        for frame in self.frames:
            if frame.readout_end is not None and frame.readout_start.lo <= cycle <= frame.readout_end.hi:
                raise ValueError("img_ready changed at %d inside a readout bound already used" % cycle)
        self.ready.append((cycle, mode, seed, percent))
        self.ready.sort(key=lambda item: item[0])

    def _ready_segments(self, start):
        segments = []
        for position, (cycle, mode, _, _) in enumerate(self.ready):
            end = self.ready[position + 1][0] if position + 1 < len(self.ready) else None
            if end is None or end > start:
                segments.append((max(cycle, start), end, mode))
        return segments

    def readout_end(self, frame):
        """Bounds of the cycle in which the frame's last beat transfers."""
        if frame.readout_end is not None:
            return frame.readout_end
        spec_lo, spec_hi, assumed = self._readout_nominal(frame)
        lo, hi = spec_lo, spec_hi
        for begin, end, mode in self._ready_segments(frame.readout_start.lo):
            if begin > hi:
                break
            if mode == 1:
                continue
            if end is None:
                raise ValueError("img_ready not high again after %d" % begin)
            assumed = True
            if lo >= begin:
                lo = max(lo, end)
            hi = max(hi, end + DRAIN)
        frame.readout_end = Interval(lo, hi)
        frame.assumed = assumed
        return frame.readout_end

    def _readout_nominal(self, frame):
        last = frame.firings[-1] if frame.firings else None
        if last is not None and last.index == 15 and last.strobe == frame.end_strobe:
            lo = last.compute_start.lo + self.compute + 5
            hi = last.compute_start.hi + START_SLACK + self.compute + 5 + READOUT_TAIL
            return lo, hi, False
        begin_lo = frame.end_strobe + 1
        begin_hi = frame.end_strobe + 1
        if last is not None:
            begin_lo = max(begin_lo, last.compute_start.lo + self.compute)
            begin_hi = max(begin_hi, last.release.hi)
        return begin_lo + tfm.PIXELS - 1, begin_hi + DRAIN, True

    # STROBES

    def window_for(self, strobe, gate):
        return window_open(strobe + 1 + 8 * gate)

    def earliest_strobe(self, gate=None):
        """Earliest strobe accepted whatever the uncertain readout times."""
        if gate is None:
            gate = self.registers.gate
        floor = max(self.now, self.first_cycle_after_reset())
        if self.last_firing is None:
            return floor
        previous = self.last_firing
        release = previous.release.hi
        strobe = window_open(release) - 8 * gate - 8
        strobe = max(strobe, previous.compute_start.hi - 1, floor)
        return strobe

    def fire(self, cycle):
        """A strobe in cycle; returns the Strobe record."""
        self._advance(cycle)
        if self.in_reset(cycle) or cycle < self.first_cycle_after_reset():
            self.ignored.append(cycle)
            return None
        index = self.index
        self.index = (self.index + 1) % 16
        registers = self.registers_at(cycle + 1)
        gate, offset = registers.gate, registers.probe_offset
        window = self.window_for(cycle, gate)
        accepted, reason = self._accept(cycle, window)
        strobe = Strobe(cycle, index, accepted, reason)
        self.strobes.append(strobe)
        if self.frame.first_strobe is None:
            self.frame.first_strobe = cycle
        if accepted:
            compute_start = self._compute_start(window)
            release = compute_start + (self.compute + RELEASE_EXTRA)
            firing = Firing(cycle, index, gate, offset, window, compute_start, release)
            firing.first = not self.frame.firings
            self.frame.firings.append(firing)
            self.firings.append(firing)
            self.last_firing = firing
        if index == 15:
            self._end_frame(cycle)
        return strobe

    def _accept(self, cycle, window):
        previous = self.last_firing
        if previous is None:
            return True, "idle"
        decide = cycle + 1
        if decide < previous.compute_start.lo:
            return False, "busy"
        busy_unsure = decide < previous.compute_start.hi
        if previous.release.lo > window:
            return False, "release"
        release_unsure = previous.release.hi > window
        if busy_unsure or release_unsure:
            raise Ambiguous("strobe at %d: acceptance depends on the readout time" % cycle)
        return True, "released"

    def _compute_start(self, window):
        nominal = window + WINDOW_CYCLES + STORE_GAP
        lo = hi = nominal
        for frame in self.frames:
            if frame.abandoned or frame.end_strobe is None:
                continue
            end = self.readout_end(frame)
            if end.hi >= nominal:
                lo = max(lo, end.lo + 1)
                hi = max(hi, end.hi + 1)
        return Interval(lo, hi)

    def _end_frame(self, cycle):
        frame = self.frame
        frame.end_strobe = cycle
        if frame.firings and frame.firings[-1].strobe == cycle:
            frame.readout_start = frame.firings[-1].compute_start
        else:
            begin = cycle + 1
            if frame.firings:
                begin = max(begin, frame.firings[-1].compute_start.lo + self.compute)
            frame.readout_start = Interval(begin, begin)
        frame.beat_base = tfm.PIXELS * len(self.frames)
        self.frames.append(frame)
        self.frame = Frame(len(self.frames))

    # DATA

    def conversions_needed(self):
        last = 0
        for firing in self.firings:
            last = max(last, (firing.window - 1) // 8 + tfm.SAMPLES)
        for frame in self.frames:
            for firing in frame.firings:
                last = max(last, (firing.window - 1) // 8 + tfm.SAMPLES)
        return last + 64

    def quiet_conversions(self, count):
        """Conversions that must carry zero samples: each reset and the start after it."""
        mask = np.zeros(count, dtype=bool)
        for assert_cycle, release in self.resets:
            first = max(0, (assert_cycle - 1) // 8 - 1)
            last = min(count, (release - 1) // 8 + QUIET_CONVERSIONS)
            mask[first:last] = True
        return mask

    def run(self, count=None):
        """Compute every frame's image and beats; returns the list of frames with beats."""
        count = count or self.conversions_needed()
        samples = self.stream.samples(count)
        quiet = self.quiet_conversions(count)
        if np.any(samples[quiet] != 0):
            bad = int(np.nonzero(quiet & np.any(samples != 0, axis=1))[0][0])
            raise ValueError("samples in conversion %d, which must be quiet around a reset" % bad)
        outputs = tfm.filter_stream(samples, quiet)
        self.samples = samples
        self.outputs = outputs
        image = np.zeros((tfm.PIXELS, tfm.BANDS, 2), dtype=np.int64)
        for frame in self.frames:
            self._check_live_writes(frame)
            for firing in frame.firings:
                registers = self.registers_at(firing.compute_start.lo)
                firing.registers = registers
                contribution = self.firing_contribution(firing, registers)
                image = tfm.accumulate(image, contribution, firing.first)
            if frame.firings:
                frame.image = image.copy()
            else:
                frame.image = np.zeros_like(image)
            frame.gains = self.registers_at(frame.readout_start.lo).band_gains()
            frame.beats = tfm.readout(frame.image, frame.gains)
        return self.frames

    def window(self, firing):
        first = (firing.window - 1) // 8
        data = self.outputs[first:first + tfm.SAMPLES]
        return np.transpose(data, (1, 0, 2, 3))

    def firing_terms(self, firing, registers):
        delay, weight = tfm.geometry(registers)
        tx_delay, address, pair_weight = tfm.pixel_terms(delay, weight, firing.index, firing.gate, firing.offset)
        return delay, weight, tx_delay, address, pair_weight

    def firing_contribution(self, firing, registers):
        _, _, _, address, pair_weight = self.firing_terms(firing, registers)
        products = tfm.lane_products(self.window(firing), address, pair_weight)
        valid, sums = tfm.lane_windows(products, self.lanes)
        contribution = tfm.accumulate_windows(valid, sums, self.lanes)
        return contribution

    def _check_live_writes(self, frame):
        """Geometry and tables stay still through every compute, and GAIN through readout."""
        for transfer in self.transfers:
            if not transfer.write or transfer.ack is None:
                continue
            address = transfer.address
            gain = tfm.ADDR_GAIN <= address < tfm.ADDR_GAIN + 32
            geometry = tfm.ADDR_ELEM_X0 <= address <= tfm.ADDR_PIX_DZ or tfm.ADDR_DIR <= address < tfm.ADDR_GAIN
            if geometry:
                for firing in frame.firings:
                    if firing.compute_start.lo - LIVE_GUARD <= transfer.ack <= firing.release.hi:
                        raise ValueError("register 0x%03x written at %d during the compute of firing %d"
                                         % (address, transfer.ack, firing.index))
            if gain:
                end = self.readout_end(frame).hi
                if frame.abandoned:
                    end = min(end, frame.abandoned_at)
                if frame.readout_start.lo - LIVE_GUARD <= transfer.ack <= end:
                    raise ValueError("GAIN written at %d during readout" % transfer.ack)

    # FIGURES

    def frame_limit(self):
        return 16 * (2150 + tfm.TERMS // self.lanes)

    def frame_bound(self, frame):
        """Latest last beat that the specification allows, as frame cycles."""
        end = self.readout_end(frame)
        return end.hi - frame.first_strobe + 1

    def largest_gate(self):
        """Largest gate at which a frame of earliest strobes meets the limit in the worst case."""
        spacing = 8 * (-(-(STORE_GAP + WINDOW_CYCLES + RELEASE_EXTRA + self.compute) // 8))
        tail = WINDOW_CYCLES + STORE_GAP + START_SLACK + self.compute + 5 + READOUT_TAIL
        for gate in range(255, -1, -1):
            first_window = 9 + 8 * gate
            if first_window + 15 * spacing + tail <= self.frame_limit():
                return gate
        return None
