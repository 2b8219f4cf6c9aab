import argparse
import copy
import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE_FILE = REPOSITORY / "rtl" / "hoarfrost_pkg.sv"


def read_positions(path=PACKAGE_FILE):
    text = Path(path).read_text()
    found = re.search(r"localparam\s+int\s+POSITIONS\s*=\s*(\d+)\s*;", text)
    if found is None:
        raise ValueError(f"{path} does not define POSITIONS")
    return int(found.group(1))


POSITIONS = read_positions()

# VECTOR RANGE
VX_MIN = -256
VX_MAX = 255
VY_MIN = -128
VY_MAX = 127
CENTER_Y_MIN = -127
CENTER_Y_MAX = 126

# FABRIC MEMORY
MEMORY_BYTES = 1 << 20
BEAT_BYTES = 16

# MACROBLOCK MODES
INTER = 0
UNCHANGED = 1
INTRA = 2
MODE_NAMES = {INTER: "inter", UNCHANGED: "unchanged", INTRA: "intra"}

# GROUP NUMBERS
ZERO_GROUP = 0
DRAG_GROUP = 1
UPPER_GROUP = 4
LEFT_GROUP = 7
OFFSETS = (-1, 0, 1)

# REGISTER ADDRESSES
ID = 0x00
FRAME_SIZE = 0x01
REF_BASE = 0x02
REF_STRIDE = 0x03
SEARCH = 0x04
CURSOR = 0x05
CURSOR_SHAPE = 0x06
CONTROL = 0x07
STATUS = 0x10
ID_VALUE = 0x48460001
CONTROL_HOLD = 1


def osd_a(index):
    return 0x08 + 2 * index


def osd_b(index):
    return 0x09 + 2 * index


# Writable bits of each read-write register. Reads return the stored value, so
# unlisted bits read 0.
WRITE_MASKS = {
    FRAME_SIZE: 0x07FF07F0,
    REF_BASE: 0xFFFFFFF0,
    REF_STRIDE: 0x0000FFF0,
    SEARCH: 0xFFFF000F,
    CURSOR: 0x87FF07FF,
    CONTROL: CONTROL_HOLD,
}
for _index in range(4):
    WRITE_MASKS[osd_a(_index)] = 0x87FF07FF
    WRITE_MASKS[osd_b(_index)] = 0x07FF07FF

# STATUS BITS
STATUS_FABRIC_ERROR = 1 << 16
STATUS_FRAMING_ERROR = 1 << 17
STATUS_TRUNCATED = 1 << 18
STATUS_SHAPE_PENDING = 1 << 19
STATUS_SHAPE_REFUSED = 1 << 20
STATUS_CORE_IN_RESET = 1 << 21


# CONFIGURATION

@dataclass(frozen=True)
class Rectangle:
    x0: int = 0
    y0: int = 0
    x1: int = 0
    y1: int = 0
    enable: bool = False


NO_OSD = (Rectangle(),) * 4


@dataclass(frozen=True)
class Config:
    width: int = 1920
    height: int = 1080
    ref_base: int = 0
    ref_stride: int = 1920
    lam: int = 4
    intra_bias: int = 1024
    cursor_x: int = 0
    cursor_y: int = 0
    cursor_enable: bool = False
    osd: tuple = NO_OSD

    @property
    def columns(self):
        return self.width // 16

    @property
    def rows(self):
        return (self.height + 15) // 16

    @property
    def padded_height(self):
        return 16 * self.rows

    @property
    def macroblocks(self):
        return self.columns * self.rows

    @classmethod
    def from_registers(cls, values):
        cursor = values[CURSOR]
        rectangles = []
        for index in range(4):
            first = values[osd_a(index)]
            second = values[osd_b(index)]
            rectangles.append(Rectangle(
                x0=first & 0x7FF,
                y0=(first >> 16) & 0x7FF,
                x1=second & 0x7FF,
                y1=(second >> 16) & 0x7FF,
                enable=bool(first >> 31),
            ))
        return cls(
            width=16 * ((values[FRAME_SIZE] >> 4) & 0x7F),
            height=(values[FRAME_SIZE] >> 16) & 0x7FF,
            ref_base=values[REF_BASE] & 0xFFFFFFF0,
            ref_stride=values[REF_STRIDE] & 0xFFF0,
            lam=values[SEARCH] & 0xF,
            intra_bias=(values[SEARCH] >> 16) & 0xFFFF,
            cursor_x=cursor & 0x7FF,
            cursor_y=(cursor >> 16) & 0x7FF,
            cursor_enable=bool(cursor >> 31),
            osd=tuple(rectangles),
        )

    def registers(self):
        values = {
            FRAME_SIZE: (self.height << 16) | self.width,
            REF_BASE: self.ref_base,
            REF_STRIDE: self.ref_stride,
            SEARCH: (self.intra_bias << 16) | self.lam,
            CURSOR: (int(self.cursor_enable) << 31) | (self.cursor_y << 16) | self.cursor_x,
        }
        for index, rectangle in enumerate(self.osd):
            values[osd_a(index)] = (int(rectangle.enable) << 31) | (rectangle.y0 << 16) | rectangle.x0
            values[osd_b(index)] = (rectangle.y1 << 16) | rectangle.x1
        for address, value in values.items():
            if value & ~WRITE_MASKS[address]:
                raise ValueError(f"register {address:#04x} cannot hold {value:#x}")
        if Config.from_registers(values) != self:
            raise ValueError(f"configuration does not fit the registers: {self}")
        return values

    def check_limits(self):
        if self.width % 16 or not 64 <= self.width <= 1920:
            raise ValueError(f"width {self.width} out of the frame limits")
        if not 32 <= self.height <= 1200:
            raise ValueError(f"height {self.height} out of the frame limits")
        if self.ref_stride < self.width:
            raise ValueError(f"stride {self.ref_stride} below width {self.width}")


DEFAULT_CONFIG = Config()
REGISTER_DEFAULTS = {**DEFAULT_CONFIG.registers(), CONTROL: 0}


class RegisterFile:
    def __init__(self):
        self.core_in_reset = False              # as bit 21 reads it
        self.reset()

    def reset(self):
        self.values = dict(REGISTER_DEFAULTS)
        self.held = None                        # holding registers, None until loaded after the reset
        self.shape_word = None
        self.shape_refused = False

    @property
    def shape_pending(self):
        return self.shape_word is not None

    def refuses(self, address):
        return address == CURSOR_SHAPE and (self.shape_pending or self.core_in_reset)

    # Returns False for a refused write, which changes nothing but bit 20. An
    # accepted CURSOR_SHAPE write stays pending until shape_crossed, which the
    # caller calls once it has waited long enough, because that is ring timing.
    def write(self, address, value):
        if self.refuses(address):
            self.shape_refused = True
            return False
        if address == CURSOR_SHAPE:
            self.shape_word = ((value >> 16) & 0xFF, value & 0xFFFF)
        elif address in WRITE_MASKS:
            self.values[address] = value & WRITE_MASKS[address]
        return True

    # The (word address, bits) that the core writes into the cursor shape.
    def shape_crossed(self):
        word, self.shape_word = self.shape_word, None
        return word

    # Bits 19 to 21 of STATUS; the core's bits come from CoreStatus.
    def ring_status(self):
        return (STATUS_SHAPE_PENDING * self.shape_pending
                | STATUS_SHAPE_REFUSED * self.shape_refused
                | STATUS_CORE_IN_RESET * self.core_in_reset)

    def read(self, address):
        if address == ID:
            return ID_VALUE
        return self.values.get(address, 0)

    def snapshot(self):
        return Config.from_registers(self.values)

    # FRAME START
    # With HOLD set the holding registers keep the last loaded set, but only
    # once a set has been loaded since the ring reset.
    def frame_config(self):
        if self.values[CONTROL] & CONTROL_HOLD and self.held is not None:
            return self.held
        return self.snapshot()

    def load(self):
        self.held = self.frame_config()
        return self.held


# FABRIC MEMORY

class ReferenceMemory:
    def __init__(self):
        self.data = np.zeros(MEMORY_BYTES, np.uint8)
        self.error_beats = set()

    def store(self, address, values):
        values = np.asarray(values, np.uint8).ravel()
        if address < 0 or address + values.size > MEMORY_BYTES:
            raise ValueError(f"store of {values.size} bytes at {address:#x} leaves the memory")
        self.data[address:address + values.size] = values

    def store_picture(self, picture, base, stride):
        height, width = picture.shape
        for line in range(height):
            self.store(base + line * stride, picture[line])

    def add_error_beat(self, address):
        if address % BEAT_BYTES or not 0 <= address < 1 << 32:
            raise ValueError(f"error beat {address:#x} is not a 16-byte aligned address")
        self.error_beats.add(address)

    # Reads at or above 1 MiB return DECERR with zero data.
    def read(self, addresses):
        addresses = np.asarray(addresses, np.int64)
        inside = addresses < MEMORY_BYTES
        values = self.data[np.where(inside, addresses, 0)]
        return np.where(inside, values, 0).astype(np.int32)

    def area_has_error(self, config, first_line, last_line, first_column, last_column):
        if first_line > last_line or first_column > last_column:
            return False
        last_start = config.ref_base + last_line * config.ref_stride
        if last_start + last_column >= MEMORY_BYTES:
            return True
        for address in self.error_beats:
            offset = address - config.ref_base
            if offset < 0:
                continue
            line, column = divmod(offset, config.ref_stride)
            if first_line <= line <= last_line and column <= last_column and column + BEAT_BYTES - 1 >= first_column:
                return True
        return False


# RECORDS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass(frozen=True)
class MacroblockRecord:
    vx: int
    vy: int
    mode: int
    sad: int
    x: int
    y: int
    groups: int
    drag: bool
    frame: int
    framing: bool
    last = False

    def pack(self):
        if not (VX_MIN <= self.vx <= VX_MAX and VY_MIN <= self.vy <= VY_MAX):
            raise ValueError(f"vector ({self.vx},{self.vy}) outside the range")
        if not (0 <= self.sad < 1 << 16 and 1 <= self.groups <= 10 and self.mode in MODE_NAMES):
            raise ValueError(f"record fields out of range: {self}")
        return ((self.vx & 0x1FF)
                | (self.vy & 0xFF) << 9
                | self.mode << 17
                | self.sad << 19
                | self.x << 35
                | self.y << 42
                | self.groups << 49
                | int(self.drag) << 53
                | (self.frame & 0xFF) << 54
                | int(self.framing) << 62)

    @classmethod
    def unpack(cls, word):
        return cls(
            vx=signed(word, 9),
            vy=signed(word >> 9, 8),
            mode=(word >> 17) & 0x3,
            sad=(word >> 19) & 0xFFFF,
            x=(word >> 35) & 0x7F,
            y=(word >> 42) & 0x7F,
            groups=(word >> 49) & 0xF,
            drag=bool((word >> 53) & 1),
            frame=(word >> 54) & 0xFF,
            framing=bool((word >> 62) & 1),
        )

    def describe(self):
        flags = " drag" if self.drag else ""
        flags += " framing" if self.framing else ""
        return (f"frame {self.frame} mb ({self.x},{self.y}) {MODE_NAMES.get(self.mode, self.mode)} "
                f"({self.vx},{self.vy}) sad {self.sad} groups {self.groups}{flags}")


@dataclass(frozen=True)
class FrameEndRecord:
    count: int
    frame: int
    fabric_error: bool
    framing_error: bool
    truncated: bool
    drag_usable: bool
    fabric_error_either: bool = False           # a truncated frame whose bit 22 may be 0 or 1
    last = True

    def pack(self):
        return (self.count
                | (self.frame & 0xFF) << 14
                | int(self.fabric_error) << 22
                | int(self.framing_error) << 23
                | int(self.truncated) << 24
                | int(self.drag_usable) << 25
                | 1 << 63)

    @classmethod
    def unpack(cls, word):
        return cls(
            count=word & 0x3FFF,
            frame=(word >> 14) & 0xFF,
            fabric_error=bool((word >> 22) & 1),
            framing_error=bool((word >> 23) & 1),
            truncated=bool((word >> 24) & 1),
            drag_usable=bool((word >> 25) & 1),
        )

    def describe(self):
        flags = [name for name, value in (("fabric_error", self.fabric_error),
                                          ("fabric_error_either", self.fabric_error_either),
                                          ("framing_error", self.framing_error),
                                          ("truncated", self.truncated),
                                          ("drag_usable", self.drag_usable)) if value]
        return f"frame {self.frame} end, {self.count} records " + " ".join(flags)


def unpack_record(last, word):
    return FrameEndRecord.unpack(word) if last else MacroblockRecord.unpack(word)


# CAPTURE STREAM

def picture_beats(picture, columns, rows):
    picture = np.asarray(picture, np.uint8)
    if picture.shape[0] < 16 * rows or picture.shape[1] < 16 * columns:
        raise ValueError(f"picture {picture.shape} smaller than {columns}x{rows} macroblocks")
    blocks = []
    for y in range(rows):
        for x in range(columns):
            beats = []
            for row in range(16):
                line = picture[16 * y + row, 16 * x:16 * x + 16]
                for half in range(2):
                    data = int.from_bytes(line[8 * half:8 * half + 8].tobytes(), "little")
                    beats.append((data, False, False))
            beats[-1] = (beats[-1][0], True, False)
            blocks.append(beats)
    if blocks:
        blocks[0][0] = (blocks[0][0][0], blocks[0][0][1], True)
    return blocks


@dataclass
class Block:
    pixels: np.ndarray
    present: np.ndarray
    framing: bool


class BlockAssembler:
    def __init__(self):
        self.beats = []
        self.dropping = False

    # A long macroblock ends at beat 31, and its extra beats are dropped up to
    # and including the next one with cap_tlast.
    def push(self, data, last):
        if self.dropping:
            if last:
                self.dropping = False
            return None
        self.beats.append(data)
        if not last and len(self.beats) < 32:
            return None
        pixels = np.zeros((16, 16), np.uint8)
        present = np.zeros((16, 16), bool)
        for index, word in enumerate(self.beats):
            row, half = divmod(index, 2)
            pixels[row, 8 * half:8 * half + 8] = np.frombuffer(word.to_bytes(8, "little"), np.uint8)
            present[row, 8 * half:8 * half + 8] = True
        framing = len(self.beats) < 32 or not last
        self.dropping = len(self.beats) == 32 and not last
        self.beats = []
        return Block(pixels, present, framing)


# SEARCH AND DECISION TRACE

@dataclass
class CenterTrace:
    name: str
    raw: tuple
    clamped: tuple
    searched: tuple                             # offsets of the groups searched

    # No group searched, so the area is not fetched.
    @property
    def skipped(self):
        return not self.searched


@dataclass
class GroupTrace:
    number: int
    center: tuple
    dy: int
    sads: list
    best_index: int
    vector: tuple
    sad: int
    total: int


@dataclass
class MacroblockTrace:
    frame: int
    x: int
    y: int
    activity: int
    masked: int
    centers: list
    groups: list
    zero_sad: int
    best_group: int
    record: MacroblockRecord

    def describe(self):
        lines = [self.record.describe(),
                 f"  activity {self.activity}, masked pixels {self.masked}, zero-vector SAD {self.zero_sad}"]
        for center in self.centers:
            if center.skipped:
                note = " skipped"
            else:
                note = " searched dy " + " ".join(f"{dy:+d}" for dy in center.searched)
            lines.append(f"  center {center.name}: raw {center.raw} clamped {center.clamped}{note}")
        for group in self.groups:
            mark = " <- best" if group.number == self.best_group else ""
            lines.append(f"  group {group.number} center {group.center} dy {group.dy:+d}: "
                         f"sads {group.sads} best k={group.best_index} {group.vector} "
                         f"sad {group.sad} total {group.total}{mark}")
        return "\n".join(lines)


@dataclass
class CoreStatus:
    frames_done: int = 0
    fabric_error: bool = False
    framing_error: bool = False
    truncated: bool = False
    fabric_error_either: bool = False           # bit 16 may have been set by a truncated frame

    # Bits whose value the model cannot predict.
    def uncertain(self):
        return STATUS_FABRIC_ERROR * (self.fabric_error_either and not self.fabric_error)

    def value(self):
        return ((self.frames_done & 0xFFFF)
                | STATUS_FABRIC_ERROR * self.fabric_error
                | STATUS_FRAMING_ERROR * self.framing_error
                | STATUS_TRUNCATED * self.truncated)


@dataclass
class FrameState:
    number: int
    config: Config
    usable: bool
    drag_votes: dict
    votes: dict = field(default_factory=dict)
    vectors: dict = field(default_factory=dict)
    zero_centers: list = field(default_factory=list)
    areas: list = field(default_factory=list)   # per decided macroblock, the areas of its searched centers
    assembler: BlockAssembler = field(default_factory=BlockAssembler)
    decided: int = 0
    framing: bool = False


@dataclass(frozen=True)
class PreviousFrame:
    width: int
    height: int
    complete: bool
    votes: dict


# ESTIMATOR

class Estimator:
    def __init__(self, memory, positions=POSITIONS, keep_traces=True):
        self.memory = memory
        self.positions = positions
        self.half = positions // 2
        self.keep_traces = keep_traces
        self.traces = []
        self.cursor_shape = np.zeros((64, 64), bool)
        self.core_reset()

    def core_reset(self):
        self.frame_number = 0
        self.after_reset = True
        self.previous = None
        self.frame = None
        self.status = CoreStatus()

    def clone(self):
        other = copy.copy(self)
        other.frame = copy.deepcopy(self.frame)
        other.status = copy.copy(self.status)
        other.traces = []
        other.cursor_shape = self.cursor_shape.copy()
        return other

    def write_cursor_shape(self, word_address, bits):
        row, quarter = divmod(word_address & 0xFF, 4)
        for bit in range(16):
            self.cursor_shape[row, 16 * quarter + bit] = bool((bits >> bit) & 1)

    # CAPTURE

    def beat(self, data, last=False, user=False, config=None):
        records = []
        if user:
            if config is None:
                raise ValueError("a cap_tuser beat needs the snapshot configuration")
            records += self.interrupt()
            self.start_frame(config)
        elif self.frame is None:
            self.status.framing_error = True
            return records

        block = self.frame.assembler.push(data, last)
        if block is not None:
            records.append(self.decide(block))
            if self.frame.decided == self.frame.config.macroblocks:
                records.append(self.end_frame(truncated=False))
        return records

    def interrupt(self):
        if self.frame is None:
            return []
        return [self.end_frame(truncated=True)]

    def drag_source(self, config):
        previous = self.previous
        usable = (not self.after_reset
                  and previous is not None
                  and previous.complete
                  and (previous.width, previous.height) == (config.width, config.height))
        return usable, (previous.votes if usable else {})

    def start_frame(self, config):
        config.check_limits()
        usable, votes = self.drag_source(config)
        self.frame = FrameState(number=self.frame_number, config=config, usable=usable, drag_votes=votes)
        self.after_reset = False
        self.frame_number += 1

    def end_frame(self, truncated):
        frame = self.frame
        config = frame.config
        either = False
        if truncated:
            certain, possible = self.truncated_fabric_error(frame)
            fabric_error = certain
            either = possible and not certain
        else:
            fabric_error = self.memory.area_has_error(config, 0, config.height - 1, 0, config.width - 1)
        record = FrameEndRecord(
            count=frame.decided,
            frame=frame.number,
            fabric_error=fabric_error,
            framing_error=frame.framing,
            truncated=truncated,
            drag_usable=frame.usable,
            fabric_error_either=either,
        )
        self.status.frames_done += 1
        self.status.fabric_error |= fabric_error
        self.status.fabric_error_either |= either
        self.status.framing_error |= frame.framing
        self.status.truncated |= truncated
        self.previous = PreviousFrame(config.width, config.height, not truncated, frame.votes)
        self.frame = None
        return record

    # AREAS READ FOR A MACROBLOCK
    # An area is (first line, last line, first column, last column) of the
    # reference picture. Lines below H read line H-1 again, so they count as H-1.
    def zero_area(self, config, x0, y0, center_x):
        first_column = x0 + center_x - self.half
        return (y0, min(y0 + 15, config.height - 1), first_column, first_column + 15 + self.positions - 1)

    def center_area(self, config, x0, y0, center):
        first_column = x0 + center[0] - self.half
        return (min(y0 + center[1] - 1, config.height - 1), min(y0 + center[1] + 16, config.height - 1),
                first_column, first_column + 15 + self.positions - 1)

    def areas_of(self, config, x0, y0, centers):
        areas = []
        for center in centers:
            if center.name == "zero":
                areas.append(self.zero_area(config, x0, y0, center.clamped[0]))
            elif not center.skipped:
                areas.append(self.center_area(config, x0, y0, center.clamped))
        return areas

    # The interface notes' one-sided rule for a truncated frame: the bit must be
    # set when an error beat lies in the zero area of a recorded macroblock, and
    # may be set only when one lies in a search area of a recorded macroblock or
    # of the one after the last of them. That one has only the centers known at
    # the cut: the zero, drag and upper centers, and the left one when its left
    # neighbour was recorded. Returns (must be set, may be set).
    def truncated_fabric_error(self, frame):
        config = frame.config

        def has_error(area):
            return self.memory.area_has_error(config, *area)

        certain = False
        for index, center_x in enumerate(frame.zero_centers):
            x0 = 16 * (index % config.columns)
            y0 = 16 * (index // config.columns)
            certain |= has_error(self.zero_area(config, x0, y0, center_x))
        possible = certain or any(has_error(area) for areas in frame.areas for area in areas)
        for index in range(frame.decided, min(frame.decided + 1, config.macroblocks)):
            x, y = index % config.columns, index // config.columns
            centers, _ = self.plan_centers(frame, x, y)
            possible |= any(has_error(area) for area in self.areas_of(config, 16 * x, 16 * y, centers))
        return certain, possible

    # CENTERS
    # The centers of macroblock (x, y) in search order, clamped, with the
    # offsets of the groups searched. A group is skipped when an earlier center
    # has a group at the same (cx, cy + dy), searched or not. A neighbour not
    # decided yet gives no center.
    def plan_centers(self, frame, x, y):
        config = frame.config
        x0, y0 = 16 * x, 16 * y
        region = 16 * (y // 8) + x // 8
        drag = None
        if frame.usable:
            candidate, count = frame.drag_votes[region]
            if count > 0:
                drag = candidate
        proposals = [("zero", (0, 0), ZERO_GROUP, (0,))]
        if drag is not None:
            proposals.append(("drag", drag, DRAG_GROUP, OFFSETS))
        if y > 0 and (x, y - 1) in frame.vectors:
            proposals.append(("upper", frame.vectors[(x, y - 1)], UPPER_GROUP, OFFSETS))
        if x > 0 and (x - 1, y) in frame.vectors:
            proposals.append(("left", frame.vectors[(x - 1, y)], LEFT_GROUP, OFFSETS))

        centers = []
        numbers = []
        covered = set()
        for name, raw, first_group, offsets in proposals:
            center_x = self.clamp_x(raw[0], x0, config.width)
            if name == "zero":
                clamped = (center_x, 0)
            else:
                clamped = (center_x, self.clamp_y(raw[1], y0, config.padded_height))
            places = [(clamped[0], clamped[1] + dy) for dy in offsets]
            searched = tuple(dy for dy, place in zip(offsets, places) if place not in covered)
            covered.update(places)
            centers.append(CenterTrace(name, raw, clamped, searched))
            numbers.append((first_group, offsets))
        return centers, numbers

    # CLAMPING

    def clamp_x(self, value, x0, width):
        low = max(VX_MIN + self.half, self.half - x0)
        high = min(VX_MAX - self.half, width - x0 - 15 - self.positions + self.half)
        return min(max(value, low), high)

    def clamp_y(self, value, y0, padded_height):
        low = max(CENTER_Y_MIN, 1 - y0)
        high = min(CENTER_Y_MAX, padded_height - 17 - y0)
        return min(max(value, low), high)

    # MASK AND ACTIVITY

    def mask(self, config, x0, y0, block):
        lines = y0 + np.arange(16)[:, None]
        columns = x0 + np.arange(16)[None, :]
        masked = ~block.present | (lines >= config.height)
        for rectangle in config.osd:
            if rectangle.enable:
                masked |= ((columns >= rectangle.x0) & (columns < rectangle.x1)
                           & (lines >= rectangle.y0) & (lines < rectangle.y1))
        if config.cursor_enable:
            dx = columns - config.cursor_x
            dy = lines - config.cursor_y
            inside = (dx >= 0) & (dx < 64) & (dy >= 0) & (dy < 64)
            shape = self.cursor_shape[np.clip(dy, 0, 63), np.clip(dx, 0, 63)]
            masked |= inside & shape
        return masked

    @staticmethod
    def activity(current, valid):
        steps = np.abs(current[:, 1:] - current[:, :-1])
        pairs = valid[:, 1:] & valid[:, :-1]
        return int((steps * pairs).sum())

    # SAD

    def reference_window(self, config, x0, y0, center_x, vy):
        width = 16 + self.positions - 1
        lines = np.minimum(y0 + np.arange(16) + vy, config.height - 1)
        columns = x0 + center_x - self.half + np.arange(width)
        if lines.min() < 0 or columns.min() < 0 or columns.max() > config.width - 1:
            raise AssertionError(f"window at ({x0 + center_x},{y0 + vy}) leaves the reference frame")
        addresses = config.ref_base + lines[:, None] * config.ref_stride + columns[None, :]
        return self.memory.read(addresses)

    def group_sads(self, config, x0, y0, current, valid, center, dy):
        window = self.reference_window(config, x0, y0, center[0], center[1] + dy)
        shifted = np.lib.stride_tricks.sliding_window_view(window, 16, axis=1)
        differences = np.abs(current[:, None, :] - shifted) * valid[:, None, :]
        return [int(value) for value in differences.sum(axis=(0, 2))]

    # Ties go to the position nearest the center, then to the smaller index.
    def best_position(self, sads):
        return min(range(self.positions), key=lambda k: (sads[k], abs(k - self.half), k))

    # DECISION

    def decide(self, block):
        frame = self.frame
        config = frame.config
        index = frame.decided
        x, y = index % config.columns, index // config.columns
        x0, y0 = 16 * x, 16 * y
        current = block.pixels.astype(np.int32)
        masked = self.mask(config, x0, y0, block)
        valid = ~masked
        activity = self.activity(current, valid)

        # CENTERS
        region = 16 * (y // 8) + x // 8
        centers, numbers = self.plan_centers(frame, x, y)
        drag = next((center.raw for center in centers if center.name == "drag"), None)
        groups = []
        for center, (first_group, offsets) in zip(centers, numbers):
            for number, dy in enumerate(offsets, start=first_group):
                if dy not in center.searched:
                    continue
                sads = self.group_sads(config, x0, y0, current, valid, center.clamped, dy)
                k = self.best_position(sads)
                vector = (center.clamped[0] + k - self.half, center.clamped[1] + dy)
                total = sads[k] + config.lam * (abs(vector[0]) + abs(vector[1]))
                groups.append(GroupTrace(number, center.clamped, dy, sads, k, vector, sads[k], total))

        zero_center = centers[0].clamped[0]
        zero_sad = groups[0].sads[self.half - zero_center]
        best = min(groups, key=lambda group: (group.total, group.number))

        # MODE
        if zero_sad == 0:
            mode, vector, sad = UNCHANGED, (0, 0), 0
        elif best.sad > activity + config.intra_bias:
            mode, vector, sad = INTRA, best.vector, best.sad
        else:
            mode, vector, sad = INTER, best.vector, best.sad

        # VOTES
        if x % 8 == 0 and y % 8 == 0:
            frame.votes[region] = ((0, 0), 0) if mode == INTRA else (vector, 1)
        elif mode != INTRA:
            candidate, count = frame.votes[region]
            if count == 0:
                frame.votes[region] = (vector, 1)
            elif candidate == vector:
                frame.votes[region] = (candidate, count + 1)
            else:
                frame.votes[region] = (candidate, count - 1)

        frame.vectors[(x, y)] = vector
        frame.zero_centers.append(zero_center)
        frame.areas.append(self.areas_of(config, x0, y0, centers))
        frame.decided += 1
        frame.framing |= block.framing
        record = MacroblockRecord(
            vx=vector[0], vy=vector[1], mode=mode, sad=sad, x=x, y=y,
            groups=len(groups), drag=drag is not None, frame=frame.number, framing=block.framing)
        if self.keep_traces:
            self.traces.append(MacroblockTrace(
                frame.number, x, y, activity, int(masked.sum()), centers, groups, zero_sad,
                best.number, record))
        return record


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(description="Decode Hoarfrost-ME records.")
    parser.add_argument("words", nargs="+",
                        help="record words in hex; an 18-digit records.hex line or TLAST:DATA")
    arguments = parser.parse_args()
    for text in arguments.words:
        if ":" in text:
            last, data = text.split(":")
            last, word = int(last), int(data, 16)
        else:
            value = int(text, 16)
            if value >> 65:
                print(f"{text} either-or marker or terminator")
                continue
            last, word = (value >> 64) & 1, value & ((1 << 64) - 1)
        print(f"{word:016x} {unpack_record(last, word).describe()}")


if __name__ == "__main__":
    main()
