#!/usr/bin/env python3
import argparse
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent))
sys.path.insert(0, str(HERE))

from model.hoarfrost_model import (  # noqa: E402
    CENTER_Y_MAX, CENTER_Y_MIN, CONTROL, CONTROL_HOLD, CURSOR_SHAPE, DEFAULT_CONFIG, FRAME_SIZE, ID, ID_VALUE,
    INTER, INTRA, MEMORY_BYTES, NO_OSD, POSITIONS, REF_BASE, REF_STRIDE, REGISTER_DEFAULTS, SEARCH, STATUS,
    STATUS_CORE_IN_RESET, STATUS_FABRIC_ERROR, STATUS_FRAMING_ERROR, STATUS_SHAPE_PENDING,
    STATUS_SHAPE_REFUSED, STATUS_TRUNCATED, UNCHANGED, VX_MAX, VX_MIN, Config, Estimator, FrameEndRecord,
    MacroblockRecord, OFFSETS, Rectangle, ReferenceMemory, RegisterFile, osd_a, osd_b, picture_beats)
from desktop import Desktop  # noqa: E402

# SCRIPT OPERATIONS
# A script word is {op[7:0], a[23:0], b[31:0], data[63:0]}, run in order. A
# started read goes on beside the script, which continues as soon as the
# packet's first word is on ring_in (at once with a[8] set), so a core reset can
# assert while the packet is in the ring. The next ring access, WAIT_RING_READ
# or END waits for the read, and its value must match b or data[63:32] under
# the mask data[31:0].
# The refused bit of every returned header is checked. A write with a[9] set
# must come back refused. A RING_WRITE to CURSOR_SHAPE, or one in a RING_BURST
# with a[0], is sent again while it comes back refused, and every other packet
# must come back with the bit clear.
BEAT = 0x01                          # cap_tdata data, cap_tlast a[0], cap_tuser a[1]
RING_WRITE = 0x02                    # register a[7:0] = b, waits for the packet
RING_READ = 0x03                     # register a[7:0] must read b under mask data[31:0]
WAIT_RING = 0x04                     # a ring_clk cycles
WAIT_RECORDS = 0x05                  # until a records have passed
CORE_RESET = 0x06                    # held a core_clk cycles, checking goes on at records line b,
                                     # the script goes on at once with data[0]
RING_RESET = 0x07                    # held b ring_clk cycles, waits for the release when a[0]
RING_RESET_AT_SNAPSHOT = 0x08        # b ring_clk cycles, a core_clk cycles after the next cap_tuser beat
CHECK_READY_EDGE = 0x09              # cap_tready rose with the third core_clk edge after the reset
RING_READ_START = 0x0A               # RING_READ started in the background
WAIT_RING_READ = 0x0B                # until the started read has returned
RING_QUEUE = 0x0C                    # packet for the next burst: a write of b to register a[7:0] with a[8],
                                     # else a read that must give b under mask data[31:0]
RING_BURST = 0x0D                    # the queued packets back to back, two ring cycles apart; with a[0]
                                     # a refused shape write goes again after the packets that are not
                                     # shape writes and wait before the next shape write
END = 0x0F                           # all records in, none extra
PHASED_CORE_RESET = 0x10             # core reset data[31:0] ps after ring edge data[39:32] from now, held
                                     # a core_clk cycles, checking goes on at records line b; the script
                                     # goes on at once
CORE_RESET_SHAPE = 0x11              # shape write of b whose header is sampled at ring edge a[23:16] after
                                     # a core reset falls (0: the edge before), refused unless 0; the reset
                                     # is held a[15:0] core_clk cycles, records go on at line data[31:0]
SHAPE_RING_RESET = 0x12              # shape write of b at once, and a ring reset of data[15:0] ring cycles
                                     # a[7:0] core_clk cycles after its request reaches the core, or with
                                     # a[8] one core_clk cycle after its data word, while it still crosses
TIMED_WRITE = 0x13                   # register a[15:8] = b, its data word sampled at ring edge 1 + a[7:0]
                                     # after the ring edge that the next cap_tuser beat is offered 1 ns
                                     # after; the frame's alternatives: 0 in time for the load, 1 too late
FLAG_WRITE = 1 << 8                  # RING_QUEUE
FLAG_REFUSED = 1 << 9                # RING_WRITE and RING_QUEUE

# RECORD LINE KINDS
# A block holds one alternative per way a frame may run, each ending with its
# frame-end record, and the frame must match one of them exactly.
RECORD = 0x00                        # records.hex word {kind[6:0], tlast, data[63:0]}
BLOCK = 0x01
OR = 0x02
BLOCK_END = 0x03
TIMED_BLOCK = 0x04                   # a block whose matched alternative the bench compares across frames

# COST ESTIMATE
CYCLES_PER_MACROBLOCK = 240
CORE_CYCLES_PER_RING_CYCLE = 40.0 / 7.518
RING_CYCLES_PER_ACCESS = 6

STATUS_SETTLE = 40                   # ring cycles for status bits to cross after the records
SHAPE_SPACING = 12                   # ring cycles after each shape write, so none is pending when the next arrives
SHAPE_SETTLE = 20                    # ring cycles between the last shape write and the next cap_tuser
SHAPE_RING_CYCLES = 8                # ring cycles a shape word costs in a burst with refusals
SNAPSHOT_SETTLE = 8                  # ring cycles after a cap_tuser beat before the next frame's writes
RESET_SETTLE = 6                     # ring cycles until bit 21 follows a core reset
CORE_BITS = 0xFFFF | STATUS_FABRIC_ERROR | STATUS_FRAMING_ERROR | STATUS_TRUNCATED
RING_BITS = STATUS_SHAPE_PENDING | STATUS_SHAPE_REFUSED
RING_STATUS_BITS = RING_BITS | STATUS_CORE_IN_RESET


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.memory = ReferenceMemory()
        self.registers = RegisterFile()
        self.model = Estimator(self.memory)
        self.script = []
        self.lines = []
        self.line_traces = []
        self.expected = 0
        self.uneven = False
        self.armed = False
        self.branches = None
        self.uncertain_status = 0
        self.ranges = []
        self.strides = {}
        self.memory_end = 0
        self.frame_log = []
        self.ring_cycles = 0
        self.core_cycles = 0
        self.notes = []
        self.owed = None                         # a refused shape write not yet sent again
        self.timed = None                        # (address, value) of a write timed at the next frame start
        self.block_kind = BLOCK

    # MEMORY

    def place(self, picture, stride=None, base=None, align=256):
        height, width = picture.shape
        stride = stride or width
        if base is None:
            base = -(-self.memory_end // align) * align
        end = base + (height - 1) * stride + width
        for start, stop in self.ranges:
            if base < stop and start < end:
                raise ValueError(f"{self.name}: picture at {base:#x} overlaps one at {start:#x}")
        self.ranges.append((base, end))
        self.strides[base] = stride
        self.memory.store_picture(picture, base, stride)
        self.memory_end = max(self.memory_end, end)
        return base

    def error_beat(self, address):
        self.memory.add_error_beat(address)

    # SCRIPT

    def op(self, code, a=0, b=0, data=0):
        self.script.append((code << 120) | (a << 96) | (b << 64) | data)

    # The sender repeats a refused shape write before it sends any later one.
    def sender_rule(self, address, value, refused):
        if address != CURSOR_SHAPE:
            return
        if self.owed is not None and value != self.owed:
            raise ValueError(f"{self.name}: shape write {value:#x} before the refused {self.owed:#x} is repeated")
        self.owed = value if refused else None

    def write(self, address, value, refused=False):
        if self.registers.refuses(address) != refused:
            raise ValueError(f"{self.name}: write to {address:#04x} "
                             f"{'not ' if refused else ''}refused in the model")
        self.sender_rule(address, value, refused)
        self.op(RING_WRITE, FLAG_REFUSED * refused | address, value)
        self.registers.write(address, value)
        self.ring_cycles += RING_CYCLES_PER_ACCESS

    # The caller has waited long enough for the pending shape word to land.
    def cross_shape(self):
        word = self.registers.shape_crossed()
        if word is not None:
            self.model.write_cursor_shape(*word)

    def configure(self, config):
        for address, value in config.registers().items():
            if self.registers.values[address] != value:
                self.write(address, value)

    def read(self, address, expect=0, mask=0xFFFFFFFF):
        self.op(RING_READ, address, expect & 0xFFFFFFFF, mask)
        self.ring_cycles += RING_CYCLES_PER_ACCESS

    def queue_write(self, address, value, refused=False):
        if self.registers.refuses(address) != refused:
            raise ValueError(f"{self.name}: queued write to {address:#04x} "
                             f"{'not ' if refused else ''}refused in the model")
        self.sender_rule(address, value, refused)
        self.op(RING_QUEUE, FLAG_WRITE | FLAG_REFUSED * refused | address, value)
        self.registers.write(address, value)
        self.ring_cycles += 2

    def queue_read(self, address, expect=0, mask=0xFFFFFFFF, other=None):
        other = expect if other is None else other
        self.op(RING_QUEUE, address, expect & 0xFFFFFFFF, ((other & 0xFFFFFFFF) << 32) | mask)
        self.ring_cycles += 2

    def burst(self, resend=False):
        self.op(RING_BURST, int(resend))
        self.ring_cycles += RING_CYCLES_PER_ACCESS

    def read_start(self, address, expect=0, mask=0xFFFFFFFF, other=None, at_once=False):
        other = expect if other is None else other
        self.op(RING_READ_START, (int(at_once) << 8) | address, expect & 0xFFFFFFFF,
                ((other & 0xFFFFFFFF) << 32) | mask)

    def wait_ring_read(self):
        self.op(WAIT_RING_READ)
        self.ring_cycles += RING_CYCLES_PER_ACCESS

    def wait_ring(self, cycles):
        self.op(WAIT_RING, cycles)
        self.ring_cycles += cycles

    def wait_records(self, count=None):
        if self.uneven:
            raise ValueError(f"{self.name}: record count unknown after an uneven either-or block")
        self.op(WAIT_RECORDS, self.expected if count is None else count)

    def read_status(self, mask=CORE_BITS):
        if self.model.frame is not None or self.branches is not None:
            raise ValueError(f"{self.name}: status read with a frame open")
        uncertain = self.uncertain_status | self.model.status.uncertain()
        if mask & uncertain:
            raise ValueError(f"{self.name}: status bits {mask & uncertain:#x} depend on an either-or frame")
        self.wait_records()
        self.wait_ring(STATUS_SETTLE)
        self.read(STATUS, self.model.status.value() | self.registers.ring_status(), mask)

    def core_reset(self, hold):
        if self.branches is not None or self.uneven:
            raise ValueError(f"{self.name}: core reset inside an either-or frame")
        self.op(CORE_RESET, hold, len(self.lines))
        self.model.core_reset()
        self.core_cycles += hold + 4

    # The script goes on during the reset, and bit 21 reads 1 from RESET_SETTLE
    # ring cycles on. The ring accesses in between must end well before the
    # release, so the estimate of their cycles may use only half the hold. The
    # wait after them covers the whole hold, because an access can take fewer
    # cycles than the estimate.
    def hold_core_reset(self, hold, during):
        if self.branches is not None or self.uneven or self.model.frame is not None:
            raise ValueError(f"{self.name}: held core reset with a frame open")
        self.op(CORE_RESET, hold, len(self.lines), 1)
        self.model.core_reset()
        start = self.ring_cycles
        self.wait_ring(RESET_SETTLE)
        self.registers.core_in_reset = True
        during()
        ring_hold = hold / CORE_CYCLES_PER_RING_CYCLE
        if 2 * (self.ring_cycles - start) > ring_hold:
            raise ValueError(f"{self.name}: {self.ring_cycles - start} ring cycles of accesses in a "
                             f"core reset of {ring_hold:.0f}")
        self.wait_ring(int(ring_hold) + 1 + RESET_SETTLE)
        self.registers.core_in_reset = False

    # The pulse falls phase_ps after the ring edge given, and the script goes
    # on at once, so the reads that follow see it. The phase is even, which
    # keeps the fall off every core_clk rising edge.
    def phased_core_reset(self, edges, phase_ps, hold):
        if self.branches is not None or self.uneven or self.model.frame is not None:
            raise ValueError(f"{self.name}: phased core reset with a frame open")
        if phase_ps % 2 or not 1000 <= phase_ps <= 39000:
            raise ValueError(f"{self.name}: core reset phase {phase_ps} ps")
        self.op(PHASED_CORE_RESET, hold, len(self.lines), (edges << 32) | phase_ps)
        self.model.core_reset()
        self.core_cycles += hold + 4

    # A shape write whose header is sampled at ring edge `edge` after a core
    # reset falls, refused, or at the edge before the fall, accepted and
    # written once the core leaves reset.
    def core_reset_shape(self, hold, edge, value):
        if self.branches is not None or self.uneven or self.model.frame is not None:
            raise ValueError(f"{self.name}: core reset with a frame open")
        if self.registers.shape_pending or self.registers.core_in_reset:
            raise ValueError(f"{self.name}: shape write at a core reset with another pending")
        refused = edge > 0
        self.sender_rule(CURSOR_SHAPE, value, refused)
        self.op(CORE_RESET_SHAPE, (edge << 16) | hold, value, len(self.lines))
        self.model.core_reset()
        if refused:
            self.registers.shape_refused = True
        else:
            self.registers.write(CURSOR_SHAPE, value)
            self.cross_shape()
        self.ring_cycles += 2 * RING_CYCLES_PER_ACCESS + int(hold / CORE_CYCLES_PER_RING_CYCLE)
        self.core_cycles += hold + 4

    # A shape write and a ring reset 2 to 6 core cycles after its request
    # reaches the core, which has then taken it, so it must land; or, with
    # crossing set, one while the request still crosses, which may be lost.
    # The caller makes the word's outcome invisible until it is known.
    def shape_ring_reset(self, delay, value, hold, crossing=False):
        if self.registers.refuses(CURSOR_SHAPE):
            raise ValueError(f"{self.name}: shape write before a ring reset would be refused")
        if not crossing and not 2 <= delay <= 6:
            raise ValueError(f"{self.name}: shape write taken by the core needs 2 to 6 cycles, not {delay}")
        self.sender_rule(CURSOR_SHAPE, value, False)
        self.op(SHAPE_RING_RESET, (int(crossing) << 8) | delay, value, hold)
        self.registers.write(CURSOR_SHAPE, value)
        if crossing:
            self.registers.shape_crossed()
        else:
            self.cross_shape()
        self.registers.reset()
        self.ring_cycles += RING_CYCLES_PER_ACCESS + hold + 3

    # A write whose data word is sampled `edge` ring edges after the next
    # frame start, which the bench offers right after a ring edge with the
    # core idle, so that the load falls on the same ring edge in every such
    # frame. The frame runs with the write when it is in time for the load, or
    # without it; for CONTROL.HOLD, with the set loaded before when HOLD is in
    # time, or with the registers as they are.
    def timed_write(self, edge, address, value):
        if self.registers.values[CONTROL] & CONTROL_HOLD or self.registers.held is None or self.armed:
            raise ValueError(f"{self.name}: timed write needs HOLD clear after a load")
        self.wait_records()
        self.op(TIMED_WRITE, (address << 8) | edge, value)
        self.timed = (address, value)
        self.ring_cycles += RING_CYCLES_PER_ACCESS

    def ring_reset(self, hold, wait):
        self.op(RING_RESET, int(wait), hold)
        self.registers.reset()
        self.ring_cycles += hold + 3

    def ring_reset_at_snapshot(self, delay, hold):
        self.op(RING_RESET_AT_SNAPSHOT, delay, hold)
        self.armed = True

    def check_ready_edge(self):
        self.op(CHECK_READY_EDGE)

    def cursor_shape(self, words):
        if self.model.frame is not None:
            raise ValueError(f"{self.name}: cursor shape written while a frame is captured")
        self.wait_ring(4)
        for address, bits in words:
            self.write(CURSOR_SHAPE, (address << 16) | bits)
            self.wait_ring(SHAPE_SPACING)
            self.cross_shape()
        self.wait_ring(SHAPE_SETTLE)

    # The second write reaches the node two ring cycles after the first, and
    # the STATUS read two after that. The first stays pending longer than
    # four: its acknowledge needs two ring_clk stages to come back before the
    # request can fall, and two more to go again before pending ends.
    def shape_refusal(self, first, second):
        if self.model.frame is not None or self.registers.shape_pending:
            raise ValueError(f"{self.name}: shape refusal with a frame open or a write pending")
        self.wait_ring(4)
        self.queue_write(CURSOR_SHAPE, first)
        self.queue_write(CURSOR_SHAPE, second, refused=True)
        self.queue_read(STATUS, self.registers.ring_status(), RING_BITS)
        self.burst()
        self.wait_ring(SHAPE_SPACING)
        self.cross_shape()
        self.read(STATUS, self.registers.ring_status(), RING_BITS)
        self.wait_ring(SHAPE_SETTLE)

    # Every word goes back to back, and the bench sends refused ones again,
    # each before any later shape write, so the words land in the order given,
    # and the model writes them in that order. The second packet always finds
    # the first one pending, so bit 20 is certain. With interleave, a packet
    # that is not a shape write follows every that many shape writes, and a
    # refused write's repeat waits behind those.
    def shape_burst(self, words, interleave=0):
        if self.model.frame is not None or self.registers.refuses(CURSOR_SHAPE) or self.owed is not None:
            raise ValueError(f"{self.name}: shape burst with a frame open or the first word refused")
        if len(words) < 2:
            raise ValueError(f"{self.name}: a shape burst needs two words to see a refusal")
        others = [lambda: self.queue_read(ID, ID_VALUE),
                  lambda: self.queue_read(FRAME_SIZE, self.registers.read(FRAME_SIZE)),
                  lambda: self.queue_write(0x3F, 0x5A5A0000 | len(self.script) & 0xFFFF),
                  lambda: self.queue_read(CONTROL, self.registers.read(CONTROL))]
        self.wait_ring(4)
        for index, (address, bits) in enumerate(words):
            self.op(RING_QUEUE, FLAG_WRITE | CURSOR_SHAPE, (address << 16) | bits)
            self.model.write_cursor_shape(address, bits)
            if interleave and index % interleave == interleave - 1:
                others[index // interleave % len(others)]()
        self.registers.shape_refused = True
        self.burst(resend=True)
        self.ring_cycles += SHAPE_RING_CYCLES * len(words)
        self.wait_ring(SHAPE_SETTLE)

    # RECORDS

    # A truncated frame whose fabric error bit may be either gives a block of
    # two frame-end records.
    def emit(self, records, model):
        for record in records:
            if record.last and record.fabric_error_either:
                self.add_line(BLOCK)
                self.add_line(RECORD, replace(record, fabric_error=False))
                self.add_line(OR)
                self.add_line(RECORD, replace(record, fabric_error=True))
                self.add_line(BLOCK_END)
            else:
                self.add_line(RECORD, record, model)
            self.expected += 1

    def add_line(self, kind, record=None, model=None):
        self.lines.append((kind, record))
        trace = model.traces[-1] if isinstance(record, MacroblockRecord) else None
        self.line_traces.append(trace)

    # CAPTURE

    def beat(self, data, last=False, user=False):
        self.op(BEAT, (int(user) << 1) | int(last), 0, data)
        if not user:
            if self.branches is None:
                self.emit(self.model.beat(data, last), self.model)
                return
            for index, branch in enumerate(self.branches):
                for record in branch.beat(data, last):
                    self.alternatives[index].append((record, branch.traces[-1] if not record.last else None))
            return

        if self.timed is not None:
            # The timed write lands before the load, or at or after it.
            address, value = self.timed
            late = self.registers.snapshot()
            self.registers.write(address, value)
            in_time = self.registers.held if address == CONTROL else self.registers.snapshot()
            self.registers.held = late
            choices = [in_time, late]
            written = late
        else:
            written = self.registers.load()
            choices = [written, DEFAULT_CONFIG] if self.armed else [written]
        if self.branches is not None:
            self.close_branches(choices)
        if not self.armed and self.timed is None:
            self.emit(self.model.beat(data, last, True, written), self.model)
            return

        # The armed ring reset lands next to this snapshot, so the frame may run
        # with the written registers or with the defaults.
        if self.timed is not None:
            self.timed = None
            self.block_kind = TIMED_BLOCK
        else:
            self.armed = False
            self.block_kind = BLOCK
            self.registers.reset()
        first = self.model
        second = first.clone()
        records = first.beat(data, last, True, choices[0])
        if records != second.beat(data, last, True, choices[1]):
            raise ValueError(f"{self.name}: records before an either-or frame differ")
        if any(record.last and record.fabric_error_either for record in records):
            raise ValueError(f"{self.name}: either-or fabric error bit before an either-or frame")
        self.emit(records, first)
        self.branches = [first, second]
        self.alternatives = [[], []]

    def close_branches(self, choices):
        first, second = self.branches
        for index, branch in enumerate(self.branches):
            for record in branch.interrupt():
                self.alternatives[index].append((record, None))
            if not self.alternatives[index] or not self.alternatives[index][-1][0].last:
                raise ValueError(f"{self.name}: either-or frame did not end")
        if first.frame_number != second.frame_number:
            raise ValueError(f"{self.name}: frame numbers of the alternatives differ")
        for config in choices:
            if first.drag_source(config) != second.drag_source(config):
                raise ValueError(f"{self.name}: the frame after an either-or frame depends on it")
        difference = first.status.value() ^ second.status.value()
        if difference & 0xFFFF:
            raise ValueError(f"{self.name}: frame counts of the alternatives differ")
        self.uncertain_status |= difference

        if [alternative for alternative in self.alternatives if any(
                record.last and record.fabric_error_either for record, _ in alternative)]:
            raise ValueError(f"{self.name}: either-or fabric error bit inside an either-or frame")
        if self.block_kind == TIMED_BLOCK and self.alternatives[0] == self.alternatives[1]:
            raise ValueError(f"{self.name}: the timed frame runs the same with either set")
        self.add_line(self.block_kind)
        for index, alternative in enumerate(self.alternatives):
            if index:
                self.add_line(OR)
            for record, trace in alternative:
                self.lines.append((RECORD, record))
                self.line_traces.append(trace)
        self.add_line(BLOCK_END)
        lengths = {len(alternative) for alternative in self.alternatives}
        self.uneven |= len(lengths) > 1
        self.expected += max(lengths)
        self.model = first
        self.branches = None

    def frame(self, config, picture, upcoming=None, truncate=None, short=None, long=None,
              after_first=None, at_beat=None):
        if self.registers.frame_config() != config:
            raise ValueError(f"{self.name}: registers do not give the frame's configuration")
        if self.strides.get(config.ref_base, config.ref_stride) != config.ref_stride:
            raise ValueError(f"{self.name}: reference at {config.ref_base:#x} stored with another stride")
        count = config.macroblocks if truncate is None else truncate
        rows = -(-count // config.columns)
        padded = self.rng.integers(0, 256, (16 * rows, config.width), np.uint8)
        height = min(config.height, 16 * rows, picture.shape[0])
        width = min(config.width, picture.shape[1])
        padded[:height, :width] = picture[:height, :width]
        blocks = picture_beats(padded, config.columns, rows)[:count]
        for index, length in (short or {}).items():
            blocks[index] = blocks[index][:length]
            blocks[index][-1] = (blocks[index][-1][0], True, blocks[index][-1][2])
        for index, extra in (long or {}).items():
            blocks[index][-1] = (blocks[index][-1][0], False, False)
            tail = [(int(self.rng.integers(0, 1 << 63)), False, False) for _ in range(extra)]
            tail[-1] = (tail[-1][0], True, False)
            blocks[index] = blocks[index] + tail
        beats = [beat for block in blocks for beat in block]
        self.frame_log.append((config, beats))

        # The snapshot is certain only 8 ring cycles after the first beat is
        # accepted, and an armed ring reset asserts within that time too.
        self.beat(*beats[0])
        self.wait_ring(SNAPSHOT_SETTLE)
        if after_first is not None:
            after_first()
        if upcoming is not None:
            self.configure(upcoming)
        for index, beat in enumerate(beats[1:], start=1):
            self.beat(*beat)
            if at_beat is not None and index in at_beat:
                at_beat[index]()
        self.core_cycles += CYCLES_PER_MACROBLOCK * len(blocks)

    def sequence(self, configs, pictures):
        self.configure(configs[0])
        for index, config in enumerate(configs):
            upcoming = configs[index + 1] if index + 1 < len(configs) else None
            self.frame(config, pictures[index], upcoming)

    def stray(self, count):
        for _ in range(count):
            self.beat(int(self.rng.integers(0, 1 << 63)), bool(self.rng.integers(0, 2)), False)

    # OUTPUT

    def finish(self, directory):
        if self.branches is not None:
            raise ValueError(f"{self.name}: ends inside an either-or frame")
        if self.timed is not None:
            raise ValueError(f"{self.name}: ends with a timed write armed")
        if self.model.frame is not None:
            raise ValueError(f"{self.name}: ends with frame {self.model.frame.number} incomplete")
        self.op(END)
        folder = directory / self.name
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / "script.hex", "w") as file:
            file.writelines(f"{word:032x}\n" for word in self.script)
        with open(folder / "records.hex", "w") as file:
            for kind, record in self.lines:
                word = (kind << 65) if record is None else (int(record.last) << 64) | record.pack()
                file.write(f"{word:018x}\n")
            file.write("f" * 18 + "\n")
        used = np.flatnonzero(self.memory.data)
        words = 0 if used.size == 0 else used[-1] // 16 + 1
        data = self.memory.data[:16 * words].reshape(-1, 16)[:, ::-1]
        with open(folder / "memory.hex", "w") as file:
            file.writelines(row.tobytes().hex() + "\n" for row in data)
        with open(folder / "errors.hex", "w") as file:
            file.writelines(f"{address:08x}\n" for address in sorted(self.memory.error_beats))
            file.write("ffffffff\n")
        return words

    # SUMMARY

    def records(self, alternatives=False):
        records = []
        skipping = False
        for kind, record in self.lines:
            if kind == OR:
                skipping = not alternatives
            elif kind == BLOCK_END:
                skipping = False
            elif kind == RECORD and not skipping:
                records.append(record)
        return records

    def traces(self):
        return [trace for trace in self.line_traces if trace is not None]

    def estimate(self):
        return int(self.core_cycles + self.ring_cycles * CORE_CYCLES_PER_RING_CYCLE)

    def note(self, text):
        self.notes.append(text)


# CONTENT

def draw_osd(picture, config, step, seed):
    rng = np.random.default_rng((seed, step + 1000))
    for rectangle in config.osd:
        if rectangle.enable:
            height = max(0, min(rectangle.y1, picture.shape[0]) - rectangle.y0)
            width = max(0, min(rectangle.x1, picture.shape[1]) - rectangle.x0)
            if height and width:
                menu = np.full((height, width), 36, np.uint8)
                menu[::6, :] = rng.integers(150, 250)
                menu[rng.integers(0, height), :] = 250
                picture[rectangle.y0:rectangle.y0 + height, rectangle.x0:rectangle.x0 + width] = menu
    return picture


def arrow_shape(rng):
    shape = np.zeros((64, 64), bool)
    fill = np.zeros((64, 64), bool)
    for row in range(36):
        shape[row, :min(row // 2 + 2, 24)] = True
        fill[row, 1:max(1, min(row // 2 + 1, 23))] = True
    shape[36:52, 8:16] = True
    fill[37:51, 9:15] = True
    shape[56:64, 40:64] = rng.random((8, 24)) < 0.5
    return shape, fill


def shape_words(shape):
    words = []
    for row in range(64):
        for quarter in range(4):
            bits = 0
            for bit in range(16):
                bits |= int(shape[row, 16 * quarter + bit]) << bit
            words.append((4 * row + quarter, bits))
    return words


def draw_cursor(picture, config, shape, fill):
    if not config.cursor_enable:
        return picture
    sprite = np.where(fill, 250, 8).astype(np.uint8)
    height = min(64, picture.shape[0] - config.cursor_y)
    width = min(64, picture.shape[1] - config.cursor_x)
    region = picture[config.cursor_y:config.cursor_y + height, config.cursor_x:config.cursor_x + width]
    region[shape[:height, :width]] = sprite[:height, :width][shape[:height, :width]]
    return picture


def workload_scene(seed, width, height):
    desktop = Desktop(seed)
    desktop.window(int(width * 0.8), height - 18, 4, 2, title=110,
                   scroll_area=(6, 16, int(width * 0.55), height - 40), scroll_speed=3)
    desktop.window(112, 72, width // 2 - 20, height // 3, motion=(5, 2), title=150, paper=236)
    desktop.noise(width - 36, 6, 28, 16)
    desktop.taskbar = 14
    return desktop


# Sides of the vector range at which a center was clamped, the three-group
# centers only, since the zero center never leaves the range.
def range_limits(center):
    half = POSITIONS // 2
    x, y = center.raw
    clamped_x, clamped_y = center.clamped
    sides = []
    if center.name != "zero":
        if x > VX_MAX - half and clamped_x == VX_MAX - half:
            sides.append("right")
        if x < VX_MIN + half and clamped_x == VX_MIN + half:
            sides.append("left")
        if y > CENTER_Y_MAX and clamped_y == CENTER_Y_MAX:
            sides.append("down")
        if y < CENTER_Y_MIN and clamped_y == CENTER_Y_MIN:
            sides.append("up")
    return sides


# CASES

def case_workload():
    case = Case("workload", 101)
    width, height = 256, 128
    scene = workload_scene(11, width, height)
    configs = []
    for step in range(4):
        reference = scene.render(step - 1, width, height)
        configs.append(Config(width=width, height=height, ref_base=case.place(reference), ref_stride=width))
    case.sequence(configs, [scene.render(step, width, height) for step in range(4)])
    case.read_status()
    return case


def case_frames():
    case = Case("frames", 102)
    scene = workload_scene(12, 192, 144)
    plan = [
        (96, 64, 96, NO_OSD),
        (96, 64, 112, (Rectangle(10, 20, 50, 40, True),) + NO_OSD[1:]),
        (80, 48, 128, (Rectangle(40, 4, 76, 30, True), Rectangle(0, 36, 24, 48, True)) + NO_OSD[2:]),
        (64, 32, 64, NO_OSD),
        (192, 144, 192, (Rectangle(150, 100, 200, 150, True),) + NO_OSD[1:]),
        (192, 144, 208, (Rectangle(150, 100, 200, 150, True),) + NO_OSD[1:]),
    ]
    configs = []
    pictures = []
    previous_osd = NO_OSD
    for step, (width, height, stride, osd) in enumerate(plan):
        config = Config(width=width, height=height, ref_stride=stride, osd=osd, lam=2 + step % 3)
        reference = draw_osd(scene.render(step - 1, width, height), replace(config, osd=previous_osd), step - 1, 7)
        config = replace(config, ref_base=case.place(reference, stride))
        configs.append(config)
        pictures.append(draw_osd(scene.render(step, width, height), config, step, 7))
        previous_osd = osd
    case.sequence(configs, pictures)
    case.read_status()
    return case


def edges_picture(step, width, height, text):
    picture = np.full((height, width), 96, np.uint8)
    picture[:32, 0:64] = 180
    offset = 4 if step % 2 else 3
    picture[:32, 64:256] = text[:, offset:offset + 192]
    picture[:32, 256:] = text[:, 200:200 + width - 256]
    picture[32:, :] = 150
    picture[33:36, ::5] = 60
    return picture


def case_edges():
    case = Case("edges", 103)
    rng = np.random.default_rng(13)
    text = np.full((32, 300), 230, np.uint8)
    glyphs = rng.random((32, 300)) < 0.3
    glyphs[::10, :] = False
    text[glyphs] = 25
    width, height = 320, 40
    configs = []
    pictures = []
    for step in range(2):
        reference = edges_picture(step - 1, width, height, text)
        base = case.place(reference, 1920, base=0 if step == 0 else None, align=16)
        configs.append(Config(width=width, height=height, ref_base=base, ref_stride=1920))
        pictures.append(edges_picture(step, width, height, text))

    crossings = 0
    for config in configs:
        for line in range(config.height):
            start = config.ref_base + line * config.ref_stride
            crossings += (start // 4096) != ((start + config.width - 1) // 4096)
    case.note(f"{crossings} reference lines cross a 4 KB boundary")

    # one line in the last row
    small = np.full((33, 64), 200, np.uint8)
    small[:32, :] = text[:, 20:84]
    small[32, :] = 77
    moved = np.full((33, 64), 200, np.uint8)
    moved[:31, :] = text[1:, 20:84]
    moved[31, :] = text[31, 20:84]
    moved[32, :] = 77
    configs.append(Config(width=64, height=33, ref_base=case.place(small, 64), ref_stride=64, lam=1))
    pictures.append(moved)

    # outermost zero-group position
    # Blocks move alternately to the zero group's last position and the other
    # way, so neither neighbour's groups reach the vector and only the zero
    # group, with the column fetched one beat ahead, finds it.
    step = POSITIONS - 1 - POSITIONS // 2
    for parity in range(2):
        noise = rng.integers(0, 256, (64, 256), np.uint8)
        checker = np.empty_like(noise)
        for top in range(0, 64, 16):
            for left in range(0, 256, 16):
                shift = step if (top + left) // 16 % 2 == parity else -step
                columns = np.clip(np.arange(left, left + 16) + shift, 0, 255)
                checker[top:top + 16, left:left + 16] = noise[top:top + 16][:, columns]
        configs.append(Config(width=256, height=64, ref_base=case.place(noise), ref_stride=256))
        pictures.append(checker)

    case.sequence(configs, pictures)
    case.read_status()

    records = case.records()
    first = [record for record in records if isinstance(record, MacroblockRecord) and record.frame == 0]
    second = [record for record in records if isinstance(record, MacroblockRecord) and record.frame == 1]
    third = [record for record in records if isinstance(record, MacroblockRecord) and record.frame == 2]
    if not all(record.mode == UNCHANGED for record in first + second if record.y == 2):
        raise AssertionError("edges: static bottom row not unchanged")
    if not all(record.mode == UNCHANGED for record in first if record.x < 4 and record.y < 2):
        raise AssertionError("edges: solid block not unchanged")
    scrolled_left = sum(1 for record in first if (record.vx, record.vy, record.mode) == (-1, 0, INTER))
    scrolled_right = sum(1 for record in second if (record.vx, record.vy, record.mode) == (1, 0, INTER))
    if not scrolled_left or not scrolled_right:
        raise AssertionError("edges: one-pixel scroll not found")
    if not all(record.mode == UNCHANGED for record in third if record.y == 2):
        raise AssertionError("edges: one-line bottom row not unchanged")
    outermost = sum(1 for record in records if isinstance(record, MacroblockRecord) and record.frame >= 3
                    and (record.vx, record.vy, record.sad) == (step, 0, 0))
    if not outermost:
        raise AssertionError("edges: no block found at the zero group's last position")
    case.note(f"{scrolled_left} macroblocks at (-1,0) and {scrolled_right} at (+1,0), "
              f"bottom rows unchanged, {outermost} at the zero group's last position")
    return case


# Each 16-pixel step of the reference adds one level across and takes one off
# down, so a block's SAD falls by 16 for every pixel its vector moves toward
# the true motion, and every group picks its outermost position.
def slope_picture(width, lines, shift_x=0, shift_y=0):
    columns = np.arange(width)[None, :] + shift_x
    rows = np.arange(lines)[:, None] + shift_y
    return (64 + columns // 16 - rows // 16).astype(np.uint8)


def case_limits():
    case = Case("limits", 104)

    # creep to the range limits
    # The true motion lies beyond the range, so the left and upper centers creep
    # toward it by the group's reach at every macroblock. A frame 1200 lines
    # high keeps the picture's own bounds away, and it is cut after the rows
    # the creep needs.
    width, rows = 1920, 12
    motion_x, motion_y = -400, 200
    reach = 16 * rows + CENTER_Y_MAX + 32
    reference = slope_picture(width, reach)
    current = slope_picture(width, 16 * rows, motion_x, motion_y)
    creep = Config(width=width, height=1200, ref_base=case.place(reference), ref_stride=width, intra_bias=0xFFFF)

    # drag windows below line 512
    # A narrow picture scrolled by two lines gives every region the same vote,
    # and the second frame's drag centers of rows 32 and 33 sit below line 512.
    # The bottom row cannot reach the scroll, so it is a third of its region.
    rng = np.random.default_rng(14)
    tall = []
    pictures = []
    for _ in range(2):
        noise = rng.integers(0, 256, (562, 64), np.uint8)
        tall.append(Config(width=64, height=560, ref_base=case.place(noise[:560]), ref_stride=64, lam=2))
        pictures.append(noise[2:])

    case.configure(creep)
    case.frame(creep, current, tall[0], truncate=width // 16 * rows)
    case.frame(tall[0], pictures[0], tall[1])
    case.frame(tall[1], pictures[1])
    case.read_status()

    sides = {}
    for trace in case.traces():
        for center in trace.centers:
            for side in range_limits(center):
                sides[side] = sides.get(side, 0) + 1
    clamped = sum(sides.values())
    deep = sum(1 for trace in case.traces()
               for center in trace.centers
               if center.name == "drag" and not center.skipped and 16 * trace.y + center.clamped[1] >= 512)
    case.note(f"{clamped} centers clamped at the vector range limits "
              f"({', '.join(f'{count} {side}' for side, count in sorted(sides.items()))}), "
              f"{deep} drag centers below line 512")
    if not clamped:
        raise AssertionError("limits: no center clamped at the vector range limits")
    if not any(side in sides for side in ("left", "right")) or not any(side in sides for side in ("up", "down")):
        raise AssertionError(f"limits: centers clamped only at {sorted(sides)}")
    if not deep:
        raise AssertionError("limits: no drag center below line 512")
    return case


def case_errors():
    case = Case("errors", 105)
    width, height, stride = 128, 48, 144
    scene = workload_scene(15, width, height)
    case.memory_end = 0x1000
    configs = []
    for step in range(5):
        reference = scene.render(step - 1, width, height)
        configs.append(Config(width=width, height=height, ref_base=case.place(reference, stride),
                              ref_stride=stride, lam=5, intra_bias=900))

    # The last reference straddles the top of memory, so its lower lines answer DECERR.
    top = MEMORY_BYTES - stride * (height // 2)
    configs.append(replace(configs[4], ref_base=top))
    case.error_beat(configs[0].ref_base + 5 * stride + width)
    case.error_beat(configs[0].ref_base - 16)
    case.error_beat(configs[1].ref_base + 20 * stride + 64)
    pictures = [scene.render(step, width, height) for step in range(6)]

    case.wait_ring(20)
    case.read(STATUS, 0, CORE_BITS)
    case.read(ID, ID_VALUE)
    case.stray(1)
    case.read_status()
    case.configure(configs[0])
    case.read(FRAME_SIZE, configs[0].registers()[FRAME_SIZE])

    case.frame(configs[0], pictures[0], configs[1])
    case.read_status()
    case.frame(configs[1], pictures[1], configs[2])
    case.read_status()
    case.frame(configs[2], pictures[2], configs[3], short={5: 20, 17: 1}, long={10: 3})
    case.frame(configs[3], pictures[3], configs[4], truncate=10)
    case.frame(configs[4], pictures[4], configs[5])

    # truncated frames and the fabric error bit
    # Each is cut after CUT macroblocks, with error beats in its own
    # reference: below the cut, which must leave the bit clear; in the search
    # area of the dropped macroblock, either; in the zero area of a recorded
    # macroblock, which must set it.
    cut = 10
    placed = []
    for step in range(3):
        reference = scene.render(5 + step, width, height)
        placed.append(Config(width=width, height=height, ref_base=case.place(reference, stride), ref_stride=stride,
                             lam=5, intra_bias=900))
    below = (40, 96)
    dropped = (24, 48)
    recorded = (5, 64)
    for config, spots in zip(placed, ([below], [dropped], [recorded, below])):
        for line, column in spots:
            case.error_beat(config.ref_base + line * stride + column)
    cut_frames = [configs[5]] + placed
    for index, config in enumerate(cut_frames):
        upcoming = cut_frames[index + 1] if index + 1 < len(cut_frames) else configs[0]
        case.frame(config, scene.render(6 + index, width, height), upcoming, truncate=cut if index else None)
    case.frame(configs[0], pictures[0])
    case.stray(2)
    case.read_status()

    ends = [record for record in case.records() if isinstance(record, FrameEndRecord)]
    flags = [(end.fabric_error, end.framing_error, end.truncated, end.drag_usable) for end in ends]
    wanted = [(False, False, False, False), (True, False, False, True), (False, True, False, True),
              (False, False, True, True), (False, False, False, False), (True, False, False, True),
              (False, False, True, True), (False, False, True, False), (True, False, True, False),
              (False, False, False, False)]
    if flags != wanted:
        raise AssertionError(f"errors: frame-end flags {flags}")
    either = [end.fabric_error_either for end in ends]
    if either != [False] * 7 + [True] + [False] * 2:
        raise AssertionError(f"errors: frame ends whose fabric error bit may be either: {either}")
    case.note("truncated frames: error beat below the cut gives bit 22 clear, in the dropped macroblock's "
              "area either, in a recorded zero area set")
    return case


def case_core_reset():
    case = Case("core_reset", 106)
    width, height = 128, 64
    scene = workload_scene(16, width, height)
    configs = []
    for step in range(7):
        reference = scene.render(step - 1, width, height)
        configs.append(Config(width=width, height=height, ref_base=case.place(reference), ref_stride=width))
    pictures = [scene.render(step, width, height) for step in range(7)]
    case.configure(configs[0])
    case.frame(configs[0], pictures[0], configs[1])
    case.frame(configs[1], pictures[1], configs[2])

    # reset in mid-frame
    # The status count moves with the records, so only the ring's own bits are compared.
    start = case.expected
    case.frame(configs[2], pictures[2], configs[3], truncate=12)
    case.wait_records(start + 7)
    case.read_start(STATUS, 0, RING_BITS)
    case.core_reset(5)
    case.frame(configs[3], pictures[3], configs[4], after_first=case.check_ready_edge)
    case.read_status()
    case.frame(configs[4], pictures[4], configs[5])

    # resets during status reads
    # The read returns the status from before the reset or the cleared one, and
    # the core-in-reset bit either way. The reset lands on the packet's first
    # word, one ring cycle later, or just before the packet for a long hold.
    case.read_status()
    for index, (at_once, delay, hold) in enumerate(((False, 0, 3), (False, 1, 12), (True, 0, 40))):
        case.read_start(STATUS, case.model.status.value(), CORE_BITS | RING_BITS, other=0, at_once=at_once)
        case.wait_ring(delay)
        case.core_reset(hold)
        if index < 2:
            case.frame(configs[5 + index], pictures[5 + index], configs[6] if index == 0 else None)
            case.read_status()
    case.wait_ring_read()
    case.read_status(CORE_BITS | STATUS_CORE_IN_RESET)

    numbers = [(end.frame, end.drag_usable) for end in case.records() if isinstance(end, FrameEndRecord)]
    if numbers != [(0, False), (1, True), (0, False), (1, True), (0, False), (0, False)]:
        raise AssertionError(f"core_reset: frame numbers {numbers}")

    # core resets swept across a ring_clk period
    # Each pulse falls at another phase after a ring edge, some shorter than a
    # ring cycle and some longer than the reads around them. Back-to-back
    # STATUS reads, one every two ring cycles, run from before the fall to
    # after the release, and each must give the status from before the reset
    # or zero, never a mix; the bench checks bit 21 and the zeros against the
    # pin's timing. A frame before each pulse, for some a truncated one too,
    # makes the status from before the reset non-zero.
    small_width, small_height = 64, 32
    small_scene = workload_scene(26, small_width, small_height)
    small = []
    for step in range(2):
        reference = small_scene.render(step - 1, small_width, small_height)
        small.append(Config(width=small_width, height=small_height, ref_base=case.place(reference),
                            ref_stride=small_width))
    pulses = [(2, 2346, 2), (3, 7562, 120), (2, 12778, 4), (3, 17994, 40), (2, 23210, 3), (3, 28426, 160),
              (2, 33642, 2), (3, 38858, 60)]
    reads = 10
    case.configure(small[0])
    for index, (edges, phase, hold) in enumerate(pulses):
        if index % 3 == 1:
            case.frame(small[0], small_scene.render(0, small_width, small_height), small[1], truncate=3)
        case.frame(small[index % 3 == 1], small_scene.render(1, small_width, small_height), small[0])
        case.read_status()
        before = case.model.status.value()
        if before & CORE_BITS == 0:
            raise AssertionError("core_reset: status before a swept pulse is zero")
        case.phased_core_reset(edges, phase, hold)
        for _ in range(2):
            for _ in range(reads):
                case.queue_read(STATUS, before, CORE_BITS | RING_BITS, other=0)
            case.burst()
            before = 0
        case.wait_ring(int(hold / CORE_CYCLES_PER_RING_CYCLE) + RESET_SETTLE)
        case.read_status(CORE_BITS | STATUS_CORE_IN_RESET)
    case.note(f"{len(pulses)} core resets swept across the ring_clk period, "
              f"{2 * reads} STATUS reads around each")
    return case


def case_ring_reset():
    case = Case("ring_reset", 107)
    scene = workload_scene(17, 96, 48)
    sizes = [(64, 32), (80, 32)]

    def config_for(step, size, base=None, stride=None):
        width, height = size
        reference = scene.render(step - 1, width, height)
        base = case.place(reference, stride, base=base)
        return Config(width=width, height=height, ref_base=base, ref_stride=stride or width, lam=3)

    first = config_for(0, sizes[0], base=0, stride=1920)
    case.memory_end = max(case.memory_end, 1920 * 32)
    case.configure(first)
    case.frame(first, scene.render(0, *sizes[0]))

    # ring reset held over a frame start
    default_frame = scene.render(1, 48, 16)
    after = config_for(2, sizes[1])
    case.ring_reset(300, wait=False)
    case.frame(DEFAULT_CONFIG, default_frame, truncate=3, after_first=lambda: case.configure(after))
    case.read(FRAME_SIZE, after.registers()[FRAME_SIZE])
    case.read(ID, ID_VALUE)
    case.frame(after, scene.render(2, *sizes[1]))

    # ring reset while records flow
    case.ring_reset(10, wait=True)
    case.read(FRAME_SIZE, REGISTER_DEFAULTS[FRAME_SIZE])
    case.read(REF_STRIDE, REGISTER_DEFAULTS[REF_STRIDE])
    case.read(SEARCH, REGISTER_DEFAULTS[SEARCH])

    # ring reset at the snapshot
    delays = [0, 2, 4, 6, 8, 12]
    configs = [config_for(3 + index, sizes[index % 2]) for index in range(len(delays) + 1)]
    case.configure(configs[0])
    for index, delay in enumerate(delays):
        case.ring_reset_at_snapshot(delay, 8)
        case.frame(configs[index], scene.render(3 + index, configs[index].width, configs[index].height),
                   configs[index + 1])
    case.frame(configs[-1], scene.render(3 + len(delays), configs[-1].width, configs[-1].height))
    case.read(ID, ID_VALUE)
    shape_cut_by_ring_reset(case)
    return case


# SHAPE WRITE CUT BY A RING RESET
# The cursor covers macroblock row 2 of a 128x48 frame, so only its rows 0 to
# 15 are read. In each trial frame the capture stops after the third beat of
# macroblock (2,2), which waits for the block's mask rows, so the mask is
# reading u_cursor for that block; a shape write goes out at once, and a ring
# reset follows 2 to 6 core cycles after its request reaches the
# core. The core has taken the write, so it must land. An OSD strip over the
# word's own pixels keeps the trial frame from depending on the macroblock
# that first sees it; later frames show the word. A last trial resets the
# ring while the request still crosses, which may lose it, and the word is
# written again before it shows.
def shape_cut_by_ring_reset(case):
    rng = np.random.default_rng(27)
    width, height = 128, 48
    cursor_x, cursor_y = 32, 32
    trigger = 32 * (2 * (width // 16) + 2) + 2
    delays = [2, 3, 4, 5, 6, None]
    words = [(4 * row + quarter, int(rng.integers(1, 0xFFFF))) for row in range(16) for quarter in range(4)]
    trial_words = [(4 * (2 + 2 * index) + index % 3, 0) for index in range(len(delays))]
    old = dict(words)
    trial_words = [(address, old[address] ^ int(rng.integers(1, 0xFFFF))) for address, _ in trial_words]

    def config_for(step, strip):
        reference = rng.integers(0, 256, (height, width), np.uint8)
        picture = pan_picture(reference, 3).astype(np.int32) + rng.integers(-24, 25, (height, width))
        osd = NO_OSD
        if strip is not None:
            row, quarter = divmod(strip, 4)
            left, line = cursor_x + 16 * quarter, cursor_y + row
            osd = (Rectangle(left, line, left + 16, line + 1, True),) + NO_OSD[1:]
        config = Config(width=width, height=height, ref_base=case.place(reference), ref_stride=width, lam=3,
                        cursor_enable=True, cursor_x=cursor_x, cursor_y=cursor_y, osd=osd)
        return config, np.clip(picture, 0, 255).astype(np.uint8)

    case.configure(replace(case.registers.snapshot(), cursor_enable=False))
    case.cursor_shape(words)
    plan = [config_for(index, address) for index, (address, _) in enumerate(trial_words)]
    final, final_picture = config_for(len(trial_words), None)
    case.configure(plan[0][0])
    for index, (delay, (address, bits)) in enumerate(zip(delays, trial_words)):
        config, picture = plan[index]
        value = (address << 16) | bits
        crossing = delay is None

        def cut(delay=delay, value=value, crossing=crossing):
            case.shape_ring_reset(1 if crossing else delay, value, 4, crossing=crossing)

        case.frame(config, picture, at_beat={trigger: cut})
        if crossing:
            case.write(CURSOR_SHAPE, value)
            case.wait_ring(SHAPE_SPACING)
            case.cross_shape()
        case.configure(plan[index + 1][0] if index + 1 < len(plan) else final)
    before = case.model.clone()
    case.frame(final, final_picture)
    case.read(STATUS, case.registers.ring_status(), RING_BITS)

    # Every trial word, had it been lost, changes a record of the last frame.
    check_every_word(case, before, final, case.frame_log[-1][1], trial_words, old)
    case.note(f"{len(delays) - 1} shape writes taken by the core before a ring reset, one cut while crossing")


# Shape words of the refusal, {address, bits}, in the top rows that frame 3
# draws solid, where either word changes its records.
REFUSAL_WORDS = ((4 * 1 + 2) << 16 | 0x0F0F, (4 * 2 + 1) << 16 | 0x0000)


def case_overlays():
    case = Case("overlays", 108)
    width, height = 128, 64
    scene = workload_scene(18, width, height)
    shape, fill = arrow_shape(np.random.default_rng(28))
    busy = shape.copy()
    busy[0:4, 0:64] = True
    busy_fill = fill.copy()
    busy_fill[0:4, 0:64] = False
    plan = [
        (False, 0, 0, (Rectangle(80, 4, 124, 30, True),) + NO_OSD[1:]),
        (True, 30, 20, (Rectangle(84, 6, 128, 32, True), Rectangle(112, 40, 140, 60, True)) + NO_OSD[2:]),
        (True, 100, 40, (Rectangle(84, 6, 128, 32, True), NO_OSD[1], Rectangle(0, 50, 40, 80, True), NO_OSD[3])),
        (True, 8, 44, (NO_OSD[0], NO_OSD[1], Rectangle(0, 50, 40, 80, True), Rectangle(60, 0, 70, 64, True))),
    ]
    shapes = [(shape, fill), (shape, fill), (shape, fill), (busy, busy_fill)]
    configs = []
    pictures = []
    previous = None
    for step, (enable, x, y, osd) in enumerate(plan):
        config = Config(width=width, height=height, ref_stride=width, cursor_enable=enable, cursor_x=x, cursor_y=y,
                        osd=osd)
        reference = scene.render(step - 1, width, height)
        if previous is not None:
            reference = draw_cursor(draw_osd(reference, previous, step - 1, 9), previous, *shapes[step - 1])
        config = replace(config, ref_base=case.place(reference))
        configs.append(config)
        picture = draw_cursor(draw_osd(scene.render(step, width, height), config, step, 9), config, *shapes[step])
        pictures.append(picture)
        previous = config

    # The cursor stays disabled until all 256 shape words are written.
    case.configure(configs[0])
    case.frame(configs[0], pictures[0], replace(configs[1], cursor_enable=False))
    case.cursor_shape(shape_words(shape))
    case.configure(configs[1])
    case.frame(configs[1], pictures[1], configs[2])
    case.frame(configs[2], pictures[2], configs[3])
    changed = [(address, bits) for address, bits in shape_words(busy) if address < 16]
    case.cursor_shape(changed)

    # shape write refused
    # Frame 3 shows cursor rows 0 to 19. The first word lands and the second is
    # refused, and a ring reset then clears the refused bit and the registers.
    before = case.model.clone()
    first, second = REFUSAL_WORDS
    case.shape_refusal(first, second)
    case.ring_reset(12, wait=True)
    case.read(STATUS, case.registers.ring_status(), RING_BITS)
    case.configure(configs[3])
    case.frame(configs[3], pictures[3])
    case.read_status()
    case.wait_ring(SHAPE_SETTLE)
    case.read(STATUS, case.registers.ring_status(), RING_BITS)

    # Frame 3 tells the surviving word from a refused word written as well,
    # written instead, or both lost.
    beats = case.frame_log[-1][1]

    def records_with(words):
        other = before.clone()
        for word in words:
            other.write_cursor_shape((word >> 16) & 0xFF, word & 0xFFFF)
        return frame_records(other, configs[3], beats)

    checked = case.records()[-configs[3].macroblocks - 1:]
    if records_with([first]) != checked:
        raise AssertionError("overlays: frame 3 does not run with the surviving shape word")
    for words in ([first, second], [second], []):
        if records_with(words) == checked:
            raise AssertionError(f"overlays: frame 3 cannot tell shape words {[hex(word) for word in words]}")

    # decisions without the mask
    memory = case.memory
    plain = Estimator(memory, keep_traces=False)
    plain.cursor_shape = case.model.cursor_shape
    unmasked = []
    for config, beats in case.frame_log:
        for data, last, user in beats:
            bare = replace(config, cursor_enable=False, osd=NO_OSD)
            unmasked += plain.beat(data, last, user, bare if user else None)
    masked = case.records()
    changed = sum(1 for one, other in zip(masked, unmasked)
                  if isinstance(one, MacroblockRecord) and (one.mode, one.vx, one.vy) != (other.mode, other.vx, other.vy))
    if not changed:
        raise AssertionError("overlays: the mask changes no decision")
    case.note(f"{changed} macroblocks decide differently without the overlay mask")
    return case


# MACROBLOCK REPLAY
# A frame is run again one macroblock at a time from the model's state before
# it, so that a change which first shows in one macroblock can be tried there
# alone. Every macroblock of such a frame has all 32 beats.
def replay_states(model, config, beats):
    states = []
    records = []
    current = model.clone()
    for start in range(0, len(beats), 32):
        states.append(current.clone())
        records.append(block_record(current, config, beats, start // 32))
    return states, records


def block_record(model, config, beats, index):
    return frame_records(model, config, beats[32 * index:32 * index + 32])[0]


def frame_records(model, config, beats):
    records = []
    for data, last, user in beats:
        records += model.beat(data, last, user, config if user else None)
    return records


def frame_of(case, number):
    return [record for record in case.records() if isinstance(record, MacroblockRecord) and record.frame == number]


def case_still_scroll():
    case = Case("still_scroll", 109)
    width, height = 128, 96
    desktop = Desktop(19)
    area = (2, 14, 116, 70)
    window = desktop.window(120, 88, 4, 2, title=100, scroll_area=area, scroll_speed=1, table_columns=4)
    left, top = window.position(0)
    area_x0, area_y0 = left + area[0], top + area[1]
    area_x1, area_y1 = area_x0 + area[2], area_y0 + area[3]

    # Three still frames, the table up by one line, then down again.
    offsets = [0, 0, 0, 1, 0]
    pictures = [desktop.render(offset, width, height) for offset in offsets]
    references = [pictures[0]] + pictures[:-1]
    configs = [Config(width=width, height=height, ref_base=case.place(reference), ref_stride=width)
               for reference in references]
    case.sequence(configs, pictures)
    case.read_status()

    still = frame_of(case, 2)
    if not all(record.mode == UNCHANGED and record.drag for record in still):
        raise AssertionError("still_scroll: the last still frame is not unchanged with drag centers everywhere")

    # The window's blocks must find the line in the direction it moved, with
    # the reference line they need inside the table too.
    found = {}
    for number, vy in ((3, 1), (4, -1)):
        inside = [record for record in frame_of(case, number)
                  if area_x0 <= 16 * record.x and 16 * record.x + 16 <= area_x1
                  and area_y0 <= 16 * record.y + min(vy, 0) and 16 * record.y + 16 + max(vy, 0) <= area_y1]
        wrong = [record.describe() for record in inside if (record.mode, record.vx, record.vy) != (INTER, 0, vy)]
        if not inside or wrong:
            raise AssertionError(f"still_scroll: frame {number} blocks without (0,{vy:+d}): {wrong}")
        found[vy] = len(inside)
    case.note(f"{found[1]} window blocks at (0,+1) after three still frames, {found[-1]} at (0,-1) after that")
    return case


def random_shape(rng):
    words = rng.integers(1, 0xFFFF, 256)
    shape = np.zeros((64, 64), bool)
    for address, bits in enumerate(words):
        row, quarter = divmod(address, 4)
        shape[row, 16 * quarter:16 * quarter + 16] = (int(bits) >> np.arange(16)) & 1 == 1
    return shape


# The one macroblock that a shape word's pixels fall in, with the cursor on a
# macroblock column.
def word_block(case, config, address):
    row, quarter = divmod(address, 4)
    left = config.cursor_x + 16 * quarter
    if left % 16 or left + 16 > config.width or config.cursor_y + row >= config.height:
        raise ValueError(f"{case.name}: shape word {address:#04x} is not on the frame in one macroblock")
    return (config.cursor_y + row) // 16 * config.columns + config.cursor_x // 16 + quarter


# Every shape word must change the records of the frame that follows if it
# kept its earlier bits, so a lost word cannot pass unseen.
def check_every_word(case, before, config, beats, words, earlier):
    states, records = replay_states(before, config, beats)
    for address, _ in words:
        index = word_block(case, config, address)
        other = states[index].clone()
        other.write_cursor_shape(address, earlier[address])
        if block_record(other, config, beats, index) == records[index]:
            raise AssertionError(f"{case.name}: losing shape word {address:#04x} changes no record")


# PANNED NOISE
# The left half pans by pan pixels and the right half by -2, both found by the
# search. A pan of 3 or more keeps the centers of the first column off the
# zero center, and -2 does the same at the last column.
def pan_picture(reference, pan):
    width = reference.shape[1]
    current = np.empty_like(reference)
    current[:, :width // 2] = reference[:, pan:width // 2 + pan]
    current[:, width // 2:] = reference[:, width // 2 - 2:width - 2]
    return current


# A case that tests something other than the group skip rule keeps to centers
# that are searched whole, or skipped whole for equalling an earlier center.
def check_whole_centers(case):
    for trace in case.traces():
        earlier = [trace.centers[0].clamped]
        for center in trace.centers[1:]:
            repeated = center.clamped in earlier
            if center.searched != (() if repeated else OFFSETS):
                raise AssertionError(f"{case.name}: center {center.name} of frame {trace.frame} "
                                     f"({trace.x},{trace.y}) searched dy {center.searched}")
            earlier.append(center.clamped)


def case_shape_burst():
    case = Case("shape_burst", 110)
    width, height = 256, 80
    rng = np.random.default_rng(20)
    first = random_shape(rng)
    second = ~first
    fill = rng.random((64, 64)) < 0.5
    third = first ^ (rng.random((64, 64)) < 0.25)
    shapes = [None, first, third, third]
    configs = []
    pictures = []
    for step, shape in enumerate(shapes):
        reference = rng.integers(0, 256, (height, width), np.uint8)
        config = Config(width=width, height=height, ref_base=case.place(reference), ref_stride=width, lam=3,
                        cursor_enable=shape is not None, cursor_x=32, cursor_y=8 + 4 * step)
        configs.append(config)
        picture = pan_picture(reference, 3)
        pictures.append(picture if shape is None else draw_cursor(picture, config, shape, fill))

    # whole shape back to back, then two shapes to the same words
    # Noise lies under the cursor, so every pixel that the mask lets in or
    # leaves out moves the SAD. Flat content can hide a lost word. The second
    # burst sends all 256 words of one shape and then all 256 of another, with
    # reads and an ignored write between them, so refused words are repeated
    # behind those packets; every word of the last shape must show, and not
    # the earlier shape's word that it follows.
    case.configure(configs[0])
    case.frame(configs[0], pictures[0])
    earlier = [0] * 256
    for step in (1, 2):
        words = shape_words(shapes[step])
        if step == 1:
            case.shape_burst(words)
        else:
            overtaken = shape_words(second)
            if any(bits == other for (_, bits), (_, other) in zip(words, overtaken)):
                raise AssertionError("shape_burst: a word of the last shape equals the one it follows")
            case.shape_burst(overtaken + words, interleave=3)
            earlier = [bits for _, bits in overtaken]
        case.read(STATUS, case.registers.ring_status(), RING_STATUS_BITS)
        case.configure(configs[step])
        before = case.model.clone()
        case.frame(configs[step], pictures[step])
        check_every_word(case, before, configs[step], case.frame_log[-1][1], words, earlier)
        earlier = [bits for _, bits in words]

    # shape write while the core is held in reset
    # A ring reset clears bit 20 first, so that the refusal alone sets it.
    case.wait_records()
    case.ring_reset(12, wait=True)
    case.wait_ring(4)
    case.read(STATUS, case.registers.ring_status(), RING_STATUS_BITS)
    case.configure(configs[3])
    address = 4 * 20 + 1
    refused_word = (address << 16) | (earlier[address] ^ 0xFFFF)

    def in_reset():
        case.read(STATUS, case.registers.ring_status(), RING_STATUS_BITS)
        case.write(CURSOR_SHAPE, refused_word, refused=True)
        case.read(STATUS, case.registers.ring_status(), RING_STATUS_BITS)

    case.hold_core_reset(1000, in_reset)
    case.read(STATUS, case.registers.ring_status(), RING_STATUS_BITS)
    before = case.model.clone()
    case.frame(configs[3], pictures[3])
    case.read_status(CORE_BITS | RING_STATUS_BITS)

    states, records = replay_states(before, configs[3], case.frame_log[-1][1])
    index = word_block(case, configs[3], address)
    other = states[index].clone()
    other.write_cursor_shape(address, refused_word & 0xFFFF)
    if block_record(other, configs[3], case.frame_log[-1][1], index) == records[index]:
        raise AssertionError("shape_burst: the word refused in the core reset would change no record")
    if case.records()[-1].frame != 0:
        raise AssertionError("shape_burst: the frame after the core reset is not frame 0")

    # shape writes at the edges of a core reset
    # The sender repeats the refused word first. Then one shape write is
    # sent with its header sampled at the first, second, third and fourth ring
    # edge after a core reset falls, one reset each: every send is refused, and
    # the word must not change. It is repeated once the core runs and lands.
    # Another write's header is sampled at the ring edge just before a fall: it
    # is accepted and must land once the core leaves reset.
    case.write(CURSOR_SHAPE, refused_word)
    case.wait_ring(SHAPE_SPACING)
    case.cross_shape()
    shape_now = case.model.cursor_shape
    kept_address, landed_address = 4 * 30 + 2, 4 * 40 + 1

    def word_value(address):
        row, quarter = divmod(address, 4)
        return sum(int(shape_now[row, 16 * quarter + bit]) << bit for bit in range(16))

    kept = (kept_address << 16) | (word_value(kept_address) ^ 0xFFFF)
    for edge in range(1, 5):
        case.core_reset_shape(30, edge, kept)
    case.wait_ring(RESET_SETTLE)
    case.read(STATUS, case.registers.ring_status(), RING_STATUS_BITS)
    before = case.model.clone()
    case.frame(configs[3], pictures[3])
    beats = case.frame_log[-1][1]
    states, records = replay_states(before, configs[3], beats)
    index = word_block(case, configs[3], kept_address)
    other = states[index].clone()
    other.write_cursor_shape(kept_address, kept & 0xFFFF)
    if block_record(other, configs[3], beats, index) == records[index]:
        raise AssertionError("shape_burst: the word refused at a core reset would change no record")

    case.write(CURSOR_SHAPE, kept)
    case.wait_ring(SHAPE_SPACING)
    case.cross_shape()
    old_landed = word_value(landed_address)
    landed = (landed_address << 16) | (old_landed ^ 0xFFFF)
    case.core_reset_shape(30, 0, landed)
    case.wait_ring(RESET_SETTLE + SHAPE_SPACING)
    case.read(STATUS, case.registers.ring_status(), RING_STATUS_BITS)
    before = case.model.clone()
    case.frame(configs[3], pictures[3])
    case.read_status(CORE_BITS | RING_STATUS_BITS)
    beats = case.frame_log[-1][1]
    states, records = replay_states(before, configs[3], beats)
    for address, earlier_bits in ((landed_address, old_landed), (kept_address, word_value(kept_address) ^ 0xFFFF)):
        index = word_block(case, configs[3], address)
        other = states[index].clone()
        other.write_cursor_shape(address, earlier_bits)
        if block_record(other, configs[3], beats, index) == records[index]:
            raise AssertionError(f"shape_burst: losing shape word {address:#04x} changes no record")
    case.note("a word refused at ring edges 1 to 4 after a core reset fell, one accepted at the edge before")
    check_whole_centers(case)
    return case


# No rectangle covers a whole macroblock, since a masked block is unchanged
# and its vector (0, 0) would put a later center on the zero center.
def case_hold_group():
    case = Case("hold_group", 111)
    width, height = 256, 64
    rng = np.random.default_rng(21)
    index = 1
    rectangles = [Rectangle(20, 10, 90, 30, True), Rectangle(50, 20, 120, 44, True), Rectangle(8, 34, 60, 50, True),
                  Rectangle(70, 2, 120, 14, True)]

    def with_rectangle(config, rectangle):
        return replace(config, osd=NO_OSD[:index] + (rectangle,) + NO_OSD[index + 1:])

    def config_for(rectangle):
        reference = rng.integers(0, 256, (height, width), np.uint8)
        config = Config(width=width, height=height, ref_base=case.place(reference), ref_stride=width, lam=2)
        return with_rectangle(config, rectangle), reference

    # Frames A and B share A's set, REF_BASE included, since HOLD keeps the
    # whole set. C and D have their own, and E runs with D's.
    held, held_reference = config_for(rectangles[0])
    moved, moved_reference = config_for(rectangles[1])
    fresh, fresh_reference = config_for(rectangles[2])
    last = with_rectangle(fresh, rectangles[3])
    plan = [(held, held_reference), (held, held_reference), (moved, moved_reference), (fresh, fresh_reference),
            (fresh, fresh_reference)]
    pictures = [draw_osd(pan_picture(reference, 3), config, step, 11) for step, (config, reference) in enumerate(plan)]

    def write_rectangle(config, half):
        address = (osd_a if half == 0 else osd_b)(index)
        case.write(address, config.registers()[address])

    # OSD rectangle moved under HOLD
    case.configure(held)
    case.frame(held, pictures[0])
    case.write(CONTROL, CONTROL_HOLD)
    write_rectangle(moved, 0)
    before_held = case.model.clone()

    def after_first():
        write_rectangle(moved, 1)
        case.write(REF_BASE, moved.ref_base)

    case.frame(held, pictures[1], after_first=after_first)
    case.wait_records()
    case.read(CONTROL, CONTROL_HOLD)
    case.write(CONTROL, 0)
    case.read(CONTROL, 0)
    before_moved = case.model.clone()
    case.frame(moved, pictures[2])

    # HOLD set before any load since the ring reset
    case.wait_records()
    case.ring_reset(12, wait=True)
    case.write(CONTROL, CONTROL_HOLD)
    case.configure(fresh)
    case.read(CONTROL, CONTROL_HOLD)
    before_fresh = case.model.clone()
    case.frame(fresh, pictures[3])
    write_rectangle(last, 0)
    write_rectangle(last, 1)
    before_kept = case.model.clone()
    case.frame(fresh, pictures[4])
    case.write(CONTROL, 0)
    case.read(CONTROL, 0)
    case.read_status()

    # Each frame must tell its set from the one a missing HOLD would give.
    mixed = with_rectangle(held, Rectangle(rectangles[1].x0, rectangles[1].y0, rectangles[0].x1, rectangles[0].y1,
                                           True))
    trials = [
        ("B under HOLD", before_held, held, mixed, 1),
        ("C after the clear", before_moved, moved, with_rectangle(moved, rectangles[0]), 2),
        ("D loaded under HOLD", before_fresh, fresh, moved, 3),
        ("E under HOLD", before_kept, fresh, last, 4),
    ]
    for name, before, wanted, other, number in trials:
        beats = case.frame_log[number][1]
        records = [record for record in case.records() if record.frame == number]
        if frame_records(before.clone(), wanted, beats) != records:
            raise AssertionError(f"hold_group: frame {name} did not run with the set it was meant to")
        if frame_records(before.clone(), other, beats) == records:
            raise AssertionError(f"hold_group: frame {name} runs the same with the set a missing HOLD gives")
    check_whole_centers(case)
    snapshot_write_sweep(case)
    return case


# WRITES AT THE SNAPSHOT LOAD
# Pairs of frames: P loads a set, and T starts with a write whose data word
# is sampled 1 to 5 ring edges after the ring edge that T's cap_tuser beat
# follows. A plain write enables an OSD rectangle: T runs with it when the
# write is in time for the load. A HOLD write follows a second set written
# without HOLD: T runs with P's set when HOLD is in time, and with the second
# set when it comes in the load's ring edge or later. HOLD is sampled like any
# register, so at each edge both go the same way, and the first edge at which
# the plain write misses the frame is the load's own: the HOLD write there
# must be too late. The bench compares the alternatives that the frames
# matched. Sizes alternate between pairs, so no frame after T takes T's votes.
def snapshot_write_sweep(case):
    rng = np.random.default_rng(23)
    sizes = [(64, 32), (80, 32)]
    trials = [(kind, edge) for kind in ("plain", "hold") for edge in range(5)]
    frames = []
    for index in range(len(trials) + 1):
        width, height = sizes[index % 2]
        reference = rng.integers(0, 256, (height, width), np.uint8)
        rectangle = Rectangle(4 + 2 * index, 3, 20 + 2 * index, 9, False)
        loaded = Config(width=width, height=height, ref_base=case.place(reference), ref_stride=width, lam=2,
                        osd=(rectangle,) + NO_OSD[1:])
        pictures = []
        for _ in range(2):
            picture = pan_picture(reference, 3).astype(np.int32) + rng.integers(-30, 31, (height, width))
            pictures.append(np.clip(picture, 0, 255).astype(np.uint8))
        frames.append((loaded, pictures))

    case.wait_records()
    case.configure(frames[0][0])
    for index, (kind, edge) in enumerate(trials):
        loaded, pictures = frames[index]
        shown = replace(loaded.osd[0], enable=True)
        if kind == "plain":
            case.frame(loaded, pictures[0], loaded)
            case.timed_write(edge, osd_a(0), (1 << 31) | (shown.y0 << 16) | shown.x0)
            config = loaded
        else:
            second = replace(loaded, lam=5, osd=(shown,) + NO_OSD[1:])
            case.frame(loaded, pictures[0], second)
            case.timed_write(edge, CONTROL, CONTROL_HOLD)
            config = second

        def after_first(kind=kind, upcoming=frames[index + 1][0]):
            if kind == "hold":
                case.write(CONTROL, 0)
            case.configure(upcoming)

        case.frame(config, pictures[1], after_first=after_first)
    case.frame(frames[-1][0], frames[-1][1][0])
    case.read_status()
    case.note(f"{len(trials)} writes timed 1 to 5 ring edges after a frame start, plain and HOLD")


# The left half pans by 3, 4, 5 and 6 pixels in turn, found first through the
# zero group and then through the drag center, which reaches one pixel past
# the previous vote. So frame f+1's first macroblock finds its vector only
# with frame f's votes.
def case_vote_swap():
    case = Case("vote_swap", 112)
    width, height = 256, 64
    rng = np.random.default_rng(22)
    pans = [3, 4, 5, 6]
    configs = []
    pictures = []
    for pan in pans:
        reference = rng.integers(0, 256, (height, width), np.uint8)
        configs.append(Config(width=width, height=height, ref_base=case.place(reference), ref_stride=width))
        pictures.append(pan_picture(reference, pan))

    # Frames go back to back, so the next frame's first block is captured
    # while the last ones of this frame are searched.
    case.configure(configs[0])
    votes = []
    starts = []
    for number, config in enumerate(configs):
        starts.append(case.model.clone())
        case.frame(config, pictures[number], configs[number + 1] if number + 1 < len(configs) else None)
        votes.append(case.model.previous.votes)
    case.read_status()

    for number in range(2, len(configs)):
        (kept, _), (stale, _) = votes[number - 1][0], votes[number - 2][0]
        if kept == stale:
            raise AssertionError(f"vote_swap: region 0 votes {kept} in frames {number - 2} and {number - 1}")
        model = starts[number]
        centers = [(model.clamp_x(vector[0], 0, width), model.clamp_y(vector[1], 0, configs[number].padded_height))
                   for vector in (kept, stale)]
        if centers[0] == centers[1]:
            raise AssertionError(f"vote_swap: both votes clamp to {centers[0]} at the first block of frame {number}")
        other = model.clone()
        other.previous = replace(other.previous, votes=votes[number - 2])
        beats = case.frame_log[number][1]
        if block_record(other, configs[number], beats, 0) == frame_of(case, number)[0]:
            raise AssertionError(f"vote_swap: frame {number}'s first block decides the same with the older votes")
    check_whole_centers(case)
    case.note(f"region 0 votes {[vote[0][0] for vote in votes]}")
    return case


CASES = {
    "workload": case_workload,
    "frames": case_frames,
    "edges": case_edges,
    "limits": case_limits,
    "errors": case_errors,
    "core_reset": case_core_reset,
    "ring_reset": case_ring_reset,
    "overlays": case_overlays,
    "still_scroll": case_still_scroll,
    "shape_burst": case_shape_burst,
    "hold_group": case_hold_group,
    "vote_swap": case_vote_swap,
}


def summary(case, words):
    records = case.records()
    blocks = [record for record in records if isinstance(record, MacroblockRecord)]
    ends = [record for record in records if isinstance(record, FrameEndRecord)]
    modes = [sum(1 for record in blocks if record.mode == mode) for mode in (INTER, UNCHANGED, INTRA)]
    drag = sum(1 for record in blocks if record.drag)
    either = sum(1 for kind, _ in case.lines if kind in (BLOCK, TIMED_BLOCK))
    text = (f"{case.name:<11} {len(ends):>3} frames {len(blocks):>5} mb  "
            f"inter/unchanged/intra {modes[0]}/{modes[1]}/{modes[2]}  drag {drag}  "
            f"either-or {either}  script {len(case.script)}  memory {words}  "
            f"~{case.estimate() / 1000:.0f}k cycles")
    for note in case.notes:
        text += f"\n{'':<12}{note}"
    return text, len(blocks), case.estimate()


def explain(case, line):
    trace = case.line_traces[line] if line < len(case.line_traces) else None
    kind, record = case.lines[line]
    if trace is not None:
        print(trace.describe())
    elif record is not None:
        print(record.describe())
    else:
        print(f"line {line} is an either-or marker (kind {kind})")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases under tests/cases.")
    parser.add_argument("names", nargs="*", help="cases to build (default: all)")
    parser.add_argument("--output", type=Path, default=HERE)
    parser.add_argument("--explain", type=int, metavar="LINE",
                        help="print the model's search for this records.hex line of the one named case")
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)

    total_blocks = 0
    total_cycles = 0
    for name in names:
        case = CASES[name]()
        if arguments.explain is not None:
            explain(case, arguments.explain)
            continue
        words = case.finish(arguments.output)
        text, blocks, cycles = summary(case, words)
        print(text)
        total_blocks += blocks
        total_cycles += cycles
    if arguments.explain is None:
        print(f"total {total_blocks} macroblocks, ~{total_cycles / 1000:.0f}k core cycles "
              f"(frames runs twice in the bench) at POSITIONS = {POSITIONS}")


if __name__ == "__main__":
    main()
