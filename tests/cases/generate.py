#!/usr/bin/env python3
import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import tfm                                   # noqa: E402
from model.adc import AdcStream, SHAPE_LENGTH           # noqa: E402
from model.block import Block, window_open, WINDOW_CYCLES, STORE_GAP, RELEASE_EXTRA, REGISTER_LATENCY  # noqa: E402

# BENCH COMMANDS
OP_HEADER = 1
OP_WRITE = 2
OP_READ = 3
OP_FIRE = 4
OP_READY = 5
OP_RESET = 6
OP_MEASURE = 7
OP_DEADLINE = 8
OP_VALID = 9
OP_END = 10
NO_ACK = 0xFFFFFFFF

RUNS = ("workload", "backpressure", "reset_acquire", "reset_compute", "reset_readout", "registers",
        "early", "gate", "saturate", "geometry", "stall")

FILTER_DELAY = 20          # pulse start to the peak of the band outputs, in samples
POWER_ON_RELEASE = 16      # first cycle after the power-on reset
NOISE_LEVEL = 2
SPACING = REGISTER_LATENCY + 1   # back-to-back transfer starts


def package_lanes():
    package = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "rtl", "tfm_pkg.sv")
    for line in open(package):
        words = line.replace(";", " ").split()
        if words[:4] == ["parameter", "int", "LANES", "="]:
            return int(words[4])
    raise SystemExit("LANES not found in " + package)


def command(operation, cycle, flags=0, address=0, aux=0, data=0, mask=0):
    word = operation
    word = (word << 8) | flags
    word = (word << 16) | address
    word = (word << 32) | (cycle & 0xFFFFFFFF)
    word = (word << 32) | (aux & 0xFFFFFFFF)
    word = (word << 32) | (data & 0xFFFFFFFF)
    word = (word << 32) | (mask & 0xFFFFFFFF)
    return word


# SCENES

def directivity_table():
    table = []
    for index in range(64):
        angle = (index - 32 + 0.5) / 32 * math.pi / 2
        table.append(int(round(64 + 191 * max(0.0, math.cos(angle)) ** 0.5)))
    return table


def transmission_table():
    table = []
    for index in range(64):
        angle = (index - 32 + 0.5) / 32 * math.pi / 2
        table.append(int(round(96 + 159 * math.cos(angle) ** 2)))
    return table


def gain_table(slope=1):
    words = []
    for row in range(32):
        word = 0
        for band in range(4):
            gain = min(255, 16 + (row * (band + 1) * slope) // 4)
            word |= gain << (8 * band)
        words.append(word)
    return words


def setup_writes(grid, gate=0, offset=0, tables=True, gains=None):
    """Register writes for a scene: grid is (ELEM_X0, ELEM_PITCH, PIX_X0, PIX_DX, PIX_Z0, PIX_DZ) in Q.4."""
    pairs = []
    for position, value in enumerate(grid):
        pairs.append((tfm.ADDR_ELEM_X0 + position, value & 0xFFFF))
    if tables:
        for index, value in enumerate(directivity_table()):
            pairs.append((tfm.ADDR_DIR + index, value))
        for index, value in enumerate(transmission_table()):
            pairs.append((tfm.ADDR_TRANS + index, value))
    for row, word in enumerate(gains if gains is not None else gain_table()):
        pairs.append((tfm.ADDR_GAIN + row, word))
    pairs.append((tfm.ADDR_GATE, gate))
    pairs.append((tfm.ADDR_PROBE_OFFSET, offset))
    return pairs


def element_positions(registers):
    first = tfm.signed16(registers.elem_x0)
    pitch = tfm.signed16(registers.elem_pitch)
    return [(first + element * pitch) / 16 for element in range(tfm.ELEMENTS)]


def pixel_position(registers, column, row):
    x = (tfm.signed16(registers.pix_x0) + column * tfm.signed16(registers.pix_dx)) / 16
    z = (registers.pix_z0 + row * registers.pix_dz) / 16
    return x, z


class Case:
    """One bench run: the model's block, its stimulus and what the bench must see."""

    def __init__(self, name, lanes, seed):
        self.name = name
        self.lanes = lanes
        self.block = Block(lanes, release=POWER_ON_RELEASE, stream=AdcStream(seed=seed))
        self.compute = self.block.compute
        self.reflectors = []
        self.tones = []
        self.measures = []
        self.valid_checks = []
        self.lines = []
        self.extra_checks = []

    # timeline helpers

    def setup(self, cycle, pairs):
        return self.block.write_burst(cycle, pairs)

    def fire(self, cycle):
        strobe = self.block.fire(cycle)
        return strobe

    def fire_earliest(self, delay=0):
        cycle = self.block.earliest_strobe() + delay
        strobe = self.block.fire(cycle)
        if delay >= 0 and not strobe.accepted:
            raise AssertionError("%s: strobe at %d not accepted" % (self.name, cycle))
        return strobe

    def frame_earliest(self, count=16, first_delay=0):
        strobes = []
        for position in range(count):
            strobes.append(self.fire_earliest(first_delay if position == 0 else 0))
        return strobes

    def reflector(self, x, z, amplitude, firings=None):
        self.reflectors.append((x, z, amplitude, firings))

    def tone(self, first, last, amplitude, period=8):
        """Pulses of alternating sign on every channel, window samples first to last, in every firing."""
        self.tones.append((first, last, amplitude, period))

    def note(self, text):
        self.lines.append(text)

    # stimulus

    def place_echoes(self):
        block = self.block
        stream = block.stream
        pulses = []
        for strobe in block.strobes:
            registers = block.registers_at(strobe.cycle + 1)
            gate, offset = registers.gate, registers.probe_offset
            first = (window_open(strobe.cycle + 1 + 8 * gate) - 1) // 8
            elements = element_positions(registers)
            source = elements[strobe.index]
            for x, z, amplitude, firings in self.reflectors:
                if firings is not None and strobe.index not in firings:
                    continue
                for element in range(tfm.ELEMENTS):
                    path = math.hypot(x - source, z) + math.hypot(x - elements[element], z)
                    target = first + int(round(path)) - gate - offset
                    pulses.append((target - FILTER_DELAY, element, amplitude))
            for low, high, amplitude, period in self.tones:
                for count, target in enumerate(range(low, high + 1, period)):
                    sign = -1 if count % 2 else 1
                    for element in range(tfm.ELEMENTS):
                        pulses.append((first + target - FILTER_DELAY, element, sign * amplitude))
        count = block.conversions_needed()
        quiet = block.quiet_conversions(count + 64)
        for start, element, amplitude in pulses:
            if start < 0 or start + SHAPE_LENGTH >= count:
                continue
            if np.any(quiet[start:start + SHAPE_LENGTH]):
                continue
            stream.pulse(start, element, amplitude)
        for assert_cycle, release in block.resets:
            stop = max(0, (assert_cycle - 1) // 8 - 1)
            if stop > 0:
                stream.noise(stop, 0)
            stream.noise((release - 1) // 8 + 9, NOISE_LEVEL)

    # output

    def build(self):
        self.place_echoes()
        frames = self.block.run()
        for check in self.extra_checks:
            check(self)
        return frames

    def write(self, folder):
        block = self.block
        frames = block.frames
        words = []

        def add(cycle, *args, **kwargs):
            words.append((cycle, len(words), command(*args, cycle=cycle, **kwargs)))

        for assert_cycle, release in block.resets:
            skip = 0xFFFFFFFF
            if assert_cycle > 0:
                kept = [frame for frame in frames if frame.end_strobe is not None and frame.end_strobe < assert_cycle]
                skip = tfm.PIXELS * len(kept)
            add(assert_cycle, OP_RESET, aux=release, data=skip)
        for transfer in block.transfers:
            ack = NO_ACK if transfer.ack is None else transfer.ack
            if transfer.write:
                add(transfer.request, OP_WRITE, address=transfer.address, aux=ack, data=transfer.data)
            else:
                add(transfer.request, OP_READ, address=transfer.address, aux=ack, data=transfer.data,
                    mask=transfer.mask)
        for strobe in block.strobes:
            add(strobe.cycle, OP_FIRE, flags=int(strobe.accepted), address=strobe.index)
        for cycle in block.ignored:
            add(cycle, OP_FIRE, flags=0, address=0xFFFF)
        for cycle, mode, seed, percent in block.ready[1:]:
            add(cycle, OP_READY, flags=mode, data=seed, mask=percent)
        for frame, figure in self.measures:
            least = block.readout_end(frame).lo - frame.first_strobe + 1
            add(frame.first_strobe, OP_MEASURE, flags=int(figure), aux=least, data=frame.beat_base + tfm.PIXELS)
        deadlines = []
        for frame in frames:
            if frame.abandoned:
                continue
            end = block.readout_end(frame)
            deadlines.append(end.hi)
            add(end.hi, OP_DEADLINE, flags=int(frame.assumed), data=frame.beat_base + tfm.PIXELS)
        for cycle, value in self.valid_checks:
            add(cycle, OP_VALID, flags=value)
        last = max(item[0] for item in words)
        watchdog = max([last] + deadlines) + 4000
        add(last + 1, OP_END, aux=watchdog)
        words.sort(key=lambda item: (item[0], item[1]))
        header = command(OP_HEADER, len(words) + 1, aux=self.lanes, data=tfm.PIXELS * len(frames),
                         mask=block.frame_limit())
        beats = []
        for frame in frames:
            beats.extend(frame.beats)
        tag = "generated by tests/cases/generate.py from the reference model, LANES %d" % self.lanes
        with open(os.path.join(folder, self.name + ".cmd.hex"), "w") as handle:
            handle.write("// %s\n" % tag)
            handle.write("%040x\n" % header)
            for _, _, word in words:
                handle.write("%040x\n" % word)
        with open(os.path.join(folder, self.name + ".beats.hex"), "w") as handle:
            handle.write("// %s\n" % tag)
            for beat in beats:
                handle.write("%016x\n" % beat)
        with open(os.path.join(folder, self.name + ".adc.hex"), "w") as handle:
            handle.write("// %s\n" % tag)
            for line in block.stream.lines():
                handle.write(line + "\n")
        with open(os.path.join(folder, self.name + ".txt"), "w") as handle:
            handle.write(self.summary(tag))
        return last

    def summary(self, tag):
        block = self.block
        text = ["# %s" % tag, "run %s" % self.name, ""]
        text.extend(self.lines)
        text.append("")
        text.append("resets (assert cycle, first cycle after reset): %s" % block.resets)
        text.append("strobes: cycle firing accepted reason")
        for strobe in block.strobes:
            text.append("  %8d %2d %d %s" % (strobe.cycle, strobe.index, strobe.accepted, strobe.reason))
        text.append("firings: strobe firing gate offset window compute_start release first")
        for frame in block.frames:
            for firing in frame.firings:
                text.append("  %8d %2d %3d %3d %8d %s %s %d" % (
                    firing.strobe, firing.index, firing.gate, firing.offset, firing.window,
                    firing.compute_start, firing.release, firing.first))
        text.append("frames: number first_strobe end_strobe firings readout_end assumed abandoned")
        for frame in block.frames:
            text.append("  %d %s %s %s %s %d %d" % (
                frame.number, frame.first_strobe, frame.end_strobe, [f.index for f in frame.firings],
                block.readout_end(frame), frame.assumed, frame.abandoned))
        text.append("")
        return "\n".join(text)


# RUNS

WORKLOAD_GRID = (-300, 0x28, -496, 0x20, 320, 0x30)


def workload_scene(case):
    case.reflector(-11.0, 47.0, 1500)
    case.reflector(5.0, 74.0, 1500)
    case.reflector(19.0, 98.0, 1200)
    case.reflector(-25.0, 104.0, 900)


def run_workload(case):
    block = case.block
    start = block.first_cycle_after_reset()
    case.fire(start)
    case.setup(start, setup_writes(WORKLOAD_GRID))
    case.frame_earliest(15)
    case.measures.append((block.frames[0], True))
    case.frame_earliest(16)
    case.measures.append((block.frames[1], True))
    workload_scene(case)
    case.note("Two frames with img_ready high and every strobe at its earliest accepted cycle.")
    case.note("The first strobe is in the first cycle after reset; the registers are written during its window.")


def run_backpressure(case):
    block = case.block
    start = block.first_cycle_after_reset()
    block.plan_ready(start, 2, seed=0x1234567, percent=50)
    end = case.setup(start, setup_writes(WORKLOAD_GRID, gate=2, offset=1))
    case.fire(end + 5)
    case.frame_earliest(15)
    first = block.frames[0]
    release = first.firings[-1].compute_start.hi + case.compute + 1500
    block.plan_ready(release, 1)
    case.fire_earliest()
    case.frame_earliest(15)
    second = block.frames[1]
    block.plan_ready(second.firings[-1].compute_start.lo, 2, seed=0x2345678, percent=35)
    block.plan_ready(second.firings[-1].compute_start.hi + case.compute + 1500, 1)
    case.reflector(0.0, 60.0, 1600)
    case.reflector(-20.0, 90.0, 1400)
    case.note("img_ready random (50%, then 35%) while each frame's readout runs, high between.")
    case.note("The second frame's strobes after its first wait for the bound on the first frame's readout,")
    case.note("so back-pressure cannot change acceptance.")


def reset_and_restart(case, assert_cycle, length, held, scene_grid, gate):
    """Reset in cycle assert_cycle, then a register access and a strobe in the first cycle after reset."""
    block = case.block
    release = assert_cycle + length
    block.reset(assert_cycle, release)
    if held:
        block.write(release - 3, tfm.ADDR_PIX_Z0, scene_grid[4])
        block.fire(release - 2)
        block.fire(release - 1)
    else:
        block.write(release, tfm.ADDR_PIX_Z0, scene_grid[4])
    block.fire(release)
    pairs = [pair for pair in setup_writes(scene_grid, gate=0) if pair[0] != tfm.ADDR_PIX_Z0]
    end = case.setup(release + SPACING, pairs)
    block.read(end, tfm.ADDR_DROP_COUNT)
    block.read(end + SPACING, tfm.ADDR_STATUS)
    block.read(end + 2 * SPACING, tfm.ADDR_GATE)
    block.write(end + 3 * SPACING, tfm.ADDR_GATE, gate)
    case.frame_earliest(15)
    return release


def run_reset_acquire(case):
    block = case.block
    start = block.first_cycle_after_reset()
    end = case.setup(start, setup_writes(WORKLOAD_GRID, gate=5))
    case.fire(end + 3)
    case.frame_earliest(2)
    firing = block.firings[-1]
    case.fire(firing.window + 300)
    block.read(firing.window + 400, tfm.ADDR_DROP_COUNT)
    assert_cycle = firing.window + 1000
    block.write(assert_cycle - 1, tfm.ADDR_GATE, 7)
    reset_and_restart(case, assert_cycle, 9, True, WORKLOAD_GRID, 5)
    workload_scene(case)
    case.note("Reset in the middle of firing 2's window, with a write in flight and a dropped strobe before it.")
    case.note("fire and a write are held from inside reset into the first cycle after reset.")


def run_reset_compute(case):
    block = case.block
    start = block.first_cycle_after_reset()
    end = case.setup(start, setup_writes(WORKLOAD_GRID, gate=3))
    case.fire(end + 3)
    case.frame_earliest(3)
    firing = block.firings[-1]
    assert_cycle = firing.compute_start.hi + case.compute // 2
    block.read(assert_cycle - 20, tfm.ADDR_STATUS)
    reset_and_restart(case, assert_cycle, 4, False, WORKLOAD_GRID, 3)
    workload_scene(case)
    case.note("Reset in the middle of firing 3's compute; the shortest reset pulse that the bench drives.")


def run_reset_readout(case):
    block = case.block
    start = block.first_cycle_after_reset()
    end = case.setup(start, setup_writes(WORKLOAD_GRID, gate=1))
    case.fire(end + 3)
    case.frame_earliest(15)
    last = block.firings[-1]
    stall = last.compute_start.hi + case.compute // 2
    assert_cycle = last.release.hi + 100
    block.plan_ready(stall, 0)
    block.plan_ready(assert_cycle + 12, 1)
    case.valid_checks.append((assert_cycle - 1, 1))
    block.read(assert_cycle - 40, tfm.ADDR_STATUS)
    reset_and_restart(case, assert_cycle, 12, False, WORKLOAD_GRID, 1)
    workload_scene(case)
    case.note("img_ready falls in the middle of firing 15's compute, and reset comes after that compute,")
    case.note("while the readout waits: the frame's remaining beats are abandoned.")


def run_registers(case):
    block = case.block
    cycle = block.first_cycle_after_reset()
    static = ([tfm.ADDR_ID, tfm.ADDR_CTRL, tfm.ADDR_STATUS, tfm.ADDR_DROP_COUNT]
              + list(range(tfm.ADDR_GATE, tfm.ADDR_PIX_DZ + 1))
              + list(range(tfm.ADDR_DIR, tfm.ADDR_DIR + 64))
              + list(range(tfm.ADDR_TRANS, tfm.ADDR_TRANS + 64))
              + list(range(tfm.ADDR_GAIN, tfm.ADDR_GAIN + 32)))
    unmapped = [0x00C, 0x01F, 0x03F, 0x0E0, 0x0FF, 0x100, 0x2C0, 0x440, 0x800, 0xFFF]

    # reset values
    for address in static + unmapped:
        cycle = block.read(cycle, address).ack + 1

    # write and read back
    patterns = [0xFFFFFFFF, 0x00000000, 0xA5C3_5A3C]
    writable = [address for address in static if address not in (tfm.ADDR_ID, tfm.ADDR_CTRL, tfm.ADDR_STATUS,
                                                                   tfm.ADDR_DROP_COUNT)]
    for pattern in patterns:
        for position, address in enumerate(writable + unmapped + [tfm.ADDR_ID]):
            value = pattern ^ (position * 0x01010101 if pattern == 0xA5C3_5A3C else 0)
            cycle = block.write(cycle, address, value).ack + 1
        for address in writable + unmapped + [tfm.ADDR_ID]:
            cycle = block.read(cycle, address).ack + 1
    for address in writable:
        cycle = block.write(cycle, address, address * 0x01000193).ack + 1
        cycle = block.read(cycle, address).ack + 1

    # drops, the sticky flag and the counter
    cycle += 10
    case.fire(cycle)
    case.fire(cycle + 1)
    for offset in range(5):
        case.fire(cycle + 10 + 2 * offset)
    cycle += 30
    cycle = block.read(cycle, tfm.ADDR_STATUS).ack + 1
    cycle = block.read(cycle, tfm.ADDR_DROP_COUNT).ack + 1
    cycle = block.write(cycle, tfm.ADDR_STATUS, 0xFFFFFFFE).ack + 1
    cycle = block.read(cycle, tfm.ADDR_STATUS).ack + 1
    cycle = block.write(cycle, tfm.ADDR_STATUS, 0x1).ack + 1
    cycle = block.read(cycle, tfm.ADDR_STATUS).ack + 1
    cycle = block.write(cycle, tfm.ADDR_DROP_COUNT, 0x12345678).ack + 1
    cycle = block.read(cycle, tfm.ADDR_DROP_COUNT).ack + 1
    firing = block.firings[-1]
    block.read(firing.window + 1000, tfm.ADDR_STATUS)
    block.read(firing.compute_start.hi + 100, tfm.ADDR_STATUS)
    cycle = block.read(firing.release.hi + 300, tfm.ADDR_STATUS).ack + 1
    case.fire(cycle + 5)
    cycle = block.read(cycle + 40, tfm.ADDR_STATUS).ack + 1
    cycle = block.read(cycle, tfm.ADDR_DROP_COUNT).ack + 1

    # a STATUS clear acknowledged in the cycle after a dropped strobe, which the drop wins
    strobe = cycle + 10
    block.write(strobe + 1 - REGISTER_LATENCY, tfm.ADDR_STATUS, 1)
    assert not case.fire(strobe).accepted
    cycle = block.read(strobe + 8, tfm.ADDR_STATUS).ack + 1

    # ADC control last, because it moves the pair counter
    for value in (0x0, 0xFFFFFFFC, 0x1, 0x3):
        cycle = block.write(cycle, tfm.ADDR_CTRL, value).ack + 1
        cycle = block.read(cycle, tfm.ADDR_CTRL).ack + 1
    block.read(cycle + 50, tfm.ADDR_ID)
    case.note("Every register: reset value, three patterns written and read back, then a distinct value each.")
    case.note("Unmapped addresses read zero. STATUS and DROP_COUNT with drops, W1C and clear, and a STATUS clear")
    case.note("acknowledged in the cycle after a dropped strobe.")
    case.note("All transfers back to back, one every %d cycles." % SPACING)


def run_early(case):
    block = case.block
    start = block.first_cycle_after_reset()
    end = case.setup(start, setup_writes(WORKLOAD_GRID, gate=3))

    # frame A: a strobe inside firing 4's window, then the 8 pair phases
    case.fire(end + 3)
    case.frame_earliest(4)
    firing = block.firings[-1]
    dropped = case.fire(firing.window + 700)
    assert dropped.index == 5 and not dropped.accepted
    block.read(firing.window + 800, tfm.ADDR_STATUS)
    block.read(firing.window + 800 + SPACING, tfm.ADDR_DROP_COUNT)
    block.write(firing.window + 800 + 2 * SPACING, tfm.ADDR_STATUS, 1)
    block.read(firing.window + 800 + 3 * SPACING, tfm.ADDR_STATUS)
    phases = set()
    for phase in range(8):
        strobe = case.fire_earliest(phase)
        phases.add(strobe.cycle % 8)
    assert len(phases) == 8
    case.frame_earliest(2)

    # frame B: firing 5 one cycle early, firing 15 one cycle early
    case.frame_earliest(5)
    early = case.fire(block.earliest_strobe() - 1)
    assert early.index == 5 and not early.accepted
    on_time = case.fire(early.cycle + 1)
    assert on_time.accepted
    case.frame_earliest(2)
    firing = block.firings[-1]
    waiting = case.fire(firing.window + WINDOW_CYCLES + STORE_GAP - 2)
    assert waiting.index == 9 and not waiting.accepted and waiting.reason == "busy"
    gated = case.fire_earliest()
    counting = case.fire(gated.cycle + 10)
    assert counting.index == 11 and not counting.accepted
    case.frame_earliest(3)
    early = case.fire(block.earliest_strobe() - 1)
    assert early.index == 15 and not early.accepted
    block.read(early.cycle + 20, tfm.ADDR_STATUS)
    block.read(early.cycle + 20 + SPACING, tfm.ADDR_DROP_COUNT)
    workload_scene(case)
    case.note("Frame A: firing 5's strobe inside firing 4's window (dropped), firings 6 to 13 at the earliest")
    case.note("accepted cycle plus 0 to 7 cycles, so at every pair phase.")
    case.note("Frame B: the strobes of firings 5 and 15 one cycle before their earliest accepted cycle, firing 6")
    case.note("in the next cycle, firing 9 in the last cycle before firing 8's compute starts, and firing 11")
    case.note("during firing 10's gate count. Firing 15 dropped: a readout-only pass streams the other 11 firings.")


DEEP_GRID = (-240, 0x20, -240, 0x10, 0, 0x90)


def run_gate(case):
    block = case.block
    largest = block.largest_gate()
    start = block.first_cycle_after_reset()
    end = case.setup(start, setup_writes(WORKLOAD_GRID, gate=largest))
    case.fire(end + 3)
    case.frame_earliest(15)
    case.measures.append((block.frames[0], False))
    last = block.firings[-1]
    block.write(last.strobe + 100, tfm.ADDR_GATE, 200)
    block.write(last.strobe + 100 + SPACING, tfm.ADDR_PROBE_OFFSET, 30)
    case.fire_earliest()
    readout = block.readout_end(block.frames[0])
    pairs = [pair for pair in setup_writes(DEEP_GRID, gate=200, offset=30, tables=False)
             if pair[0] not in (tfm.ADDR_GATE, tfm.ADDR_PROBE_OFFSET)]
    case.setup(max(readout.hi, last.release.hi) + 80, pairs)
    case.frame_earliest(15)
    case.reflector(-4.0, 150.0, 1500)
    case.reflector(6.0, 200.0, 1800)
    case.reflector(0.0, 100.0, 1500)

    def check(case):
        registers = block.frames[1].firings[0].registers
        delay, weight = tfm.geometry(registers)
        tx = delay[:, 0] - 2 * (200 + 30)
        wraps = np.sum((tx < -256) & (delay[:, 0] < 511))
        if wraps == 0:
            raise AssertionError("gate run: no transmit delay below -256")
        case.note("Second frame: %d pixels whose transmit delay less gate and offset is below -256." % wraps)

    case.extra_checks.append(check)
    case.note("Frame A at gate %d, the largest that keeps the frame limit in the worst case." % largest)
    case.note("Frame B at gate 200 and probe offset 30 on a deep grid.")


SATURATE_GRID = (-30, 0x04, -32, 0x04, 16, 0x08)


def run_saturate(case):
    block = case.block
    start = block.first_cycle_after_reset()
    end = case.setup(start, setup_writes(SATURATE_GRID, tables=False))
    case.fire(end + 3)
    case.frame_earliest(15)
    case.tone(-96, 48, 2047)

    def check(case):
        registers = block.frames[0].firings[0].registers
        total = np.zeros((tfm.PIXELS, tfm.BANDS, 2), dtype=np.int64)
        for firing in block.frames[0].firings:
            total += block.firing_contribution(firing, registers)
        clipped = int(np.sum((total > 32767) | (total < -32768)))
        if clipped == 0:
            raise AssertionError("saturate run: no pixel saturates")
        case.note("%d pixel values go past the 16-bit range before saturation; largest sum %d."
                  % (clipped, int(np.abs(total).max())))

    case.extra_checks.append(check)
    case.note("A full-scale echo train under the elements, in all 16 firings.")


def run_geometry(case):
    block = case.block
    start = block.first_cycle_after_reset()
    end = case.setup(start, setup_writes(DEEP_GRID, gate=20, offset=5))
    case.fire(end + 3)
    case.frame_earliest(15)
    case.reflector(-1.0, 45.0, 1600, firings={0, 1})
    case.reflector(0.0, 45.0, -1600, firings={0, 1})
    case.reflector(-9.0, 81.0, 1400)
    case.reflector(10.0, 108.0, 1400)
    case.reflector(3.0, 126.0, 1800)

    def check(case):
        registers = block.frames[0].firings[0].registers
        delay, weight = tfm.geometry(registers)
        face = int(np.sum(delay < 4))
        inside = delay < 511
        pairs = (delay[:, :, None] + delay[:, None, :] + 1) // 2 - 25
        beyond = int(np.sum(inside[:, :, None] & inside[:, None, :] & (pairs > 255)))
        outside = int(np.sum(delay == 511))
        if face == 0 or beyond == 0 or outside == 0:
            raise AssertionError("geometry run: missing face, deep or out-of-range terms")
        case.note("%d element terms within 2 samples, %d pairs past the window, %d out-of-range terms."
                  % (face, beyond, outside))

    case.extra_checks.append(check)
    case.note("Gate 20, probe offset 5. Row 0 lies at the elements' faces and rows from 29 beyond 256 samples.")
    case.note("Two reflectors of opposite sign in neighbouring columns echo in firings 0 and 1 only.")


def run_stall(case):
    block = case.block
    start = block.first_cycle_after_reset()
    end = case.setup(start, setup_writes(WORKLOAD_GRID, gate=4))
    case.fire(end + 3)
    case.frame_earliest(15)
    last = block.firings[-1]
    stall = last.compute_start.lo + case.compute - 100
    block.plan_ready(stall, 0)
    block.plan_ready(stall + 4000, 1)
    case.valid_checks.append((stall + 3000, 1))
    case.fire_earliest()
    firing = block.firings[-1]
    nominal = window_open(firing.window + WINDOW_CYCLES + STORE_GAP + case.compute + RELEASE_EXTRA) - 8 * 4 - 8
    dropped = case.fire(nominal)
    assert dropped.index == 1 and not dropped.accepted
    case.frame_earliest(14)
    workload_scene(case)
    case.note("img_ready low for 4,000 cycles from cycle %d, before the first frame's last beat." % stall)
    case.note("Firing 1 of the next frame comes where it would be earliest without the stall, and is dropped.")


def run_single_frame(case):
    block = case.block
    start = block.first_cycle_after_reset()
    case.fire(start)
    case.setup(start, setup_writes(WORKLOAD_GRID))
    case.frame_earliest(15)
    case.measures.append((block.frames[0], True))
    workload_scene(case)
    case.note("One frame of the workload scene, for the comparison at every LANES.")


BUILDERS = {
    "workload": run_workload,
    "backpressure": run_backpressure,
    "reset_acquire": run_reset_acquire,
    "reset_compute": run_reset_compute,
    "reset_readout": run_reset_readout,
    "registers": run_registers,
    "early": run_early,
    "gate": run_gate,
    "saturate": run_saturate,
    "geometry": run_geometry,
    "stall": run_stall,
    "single_frame": run_single_frame,
}


def main():
    parser = argparse.ArgumentParser(description="Write the bench's case files from the reference model.")
    parser.add_argument("--lanes", type=int, default=package_lanes())
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for position, name in enumerate(arguments.runs):
        case = Case(name, arguments.lanes, seed=0x5EED0000 + list(BUILDERS).index(name))
        BUILDERS[name](case)
        case.build()
        last = case.write(arguments.out)
        print("%-14s %7d cycles %2d frames" % (name, last, len(case.block.frames)))


if __name__ == "__main__":
    main()
