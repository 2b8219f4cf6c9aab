import sys
import tempfile
from dataclasses import replace
from pathlib import Path

import numpy as np

from .hoarfrost_model import (
    CONTROL, CONTROL_HOLD, CURSOR, CURSOR_SHAPE, DEFAULT_CONFIG, DRAG_GROUP, Block, INTER, INTRA, LEFT_GROUP,
    MEMORY_BYTES, OFFSETS, POSITIONS, REGISTER_DEFAULTS, SEARCH, STATUS_CORE_IN_RESET, STATUS_FRAMING_ERROR,
    STATUS_SHAPE_PENDING, STATUS_SHAPE_REFUSED, STATUS_TRUNCATED, UNCHANGED, UPPER_GROUP, VX_MAX, VX_MIN,
    VY_MAX, VY_MIN, Config, Estimator, FrameEndRecord, MacroblockRecord, Rectangle, ReferenceMemory,
    RegisterFile, osd_a, picture_beats, read_positions)


class Failure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise Failure(message)


def run_frame(model, config, picture, count=None):
    records = []
    beats = [beat for block in picture_beats(picture, config.columns, config.rows) for beat in block]
    for data, last, user in beats[:None if count is None else 32 * count]:
        records += model.beat(data, last, user, config if user else None)
    return records


def random_frame(rng, memory, width, height, base, stride):
    reference = rng.integers(0, 256, (height, width), np.uint8)
    memory.store_picture(reference, base, stride)
    current = np.roll(reference, (int(rng.integers(-2, 3)), int(rng.integers(-5, 6))), axis=(0, 1))
    current[rng.random(current.shape) < 0.2] = rng.integers(0, 256)
    padded = rng.integers(0, 256, (-(-height // 16) * 16, width), np.uint8)
    padded[:height] = current
    return padded


# BRUTE FORCE

def masked_pixel(config, shape, px, py, present):
    if not present or py >= config.height:
        return True
    for rectangle in config.osd:
        if rectangle.enable and rectangle.x0 <= px < rectangle.x1 and rectangle.y0 <= py < rectangle.y1:
            return True
    dx, dy = px - config.cursor_x, py - config.cursor_y
    return config.cursor_enable and 0 <= dx < 64 and 0 <= dy < 64 and bool(shape[dy][dx])


def brute_force_sad(memory, config, shape, picture, x0, y0, vx, vy):
    total = 0
    for r in range(16):
        for i in range(16):
            if masked_pixel(config, shape, x0 + i, y0 + r, True):
                continue
            line = min(y0 + r + vy, config.height - 1)
            address = config.ref_base + line * config.ref_stride + x0 + i + vx
            value = int(memory.data[address]) if address < MEMORY_BYTES else 0
            total += abs(int(picture[y0 + r][x0 + i]) - value)
    return total


def brute_force_activity(config, shape, picture, x0, y0):
    total = 0
    for r in range(16):
        for i in range(15):
            if not (masked_pixel(config, shape, x0 + i, y0 + r, True)
                    or masked_pixel(config, shape, x0 + i + 1, y0 + r, True)):
                total += abs(int(picture[y0 + r][x0 + i + 1]) - int(picture[y0 + r][x0 + i]))
    return total


# TESTS

def test_sad_against_brute_force():
    rng = np.random.default_rng(1)
    memory = ReferenceMemory()
    width, height, stride = 80, 45, 96
    shape = rng.random((64, 64)) < 0.3
    osd = (Rectangle(5, 3, 30, 12, True), Rectangle(60, 30, 200, 90, True), Rectangle(0, 0, 80, 48, False),
           Rectangle())
    checked = 0
    macroblocks = 0

    # Lines below H hold data that the line clamp must never read, and the second
    # reference reaches above 1 MiB, where reads return zero.
    for base, stored in ((0x2000, 48), (MEMORY_BYTES - stride * 40, 40)):
        picture = random_frame(rng, memory, width, stored, base, stride)
        config = Config(width=width, height=height, ref_base=base, ref_stride=stride, lam=3, intra_bias=500,
                        cursor_x=50, cursor_y=20, cursor_enable=True, osd=osd)
        model = Estimator(memory)
        model.cursor_shape = shape.copy()
        run_frame(model, config, picture)
        for trace in model.traces:
            x0, y0 = 16 * trace.x, 16 * trace.y
            expect(trace.activity == brute_force_activity(config, shape, picture, x0, y0),
                   f"activity of macroblock ({trace.x},{trace.y})")
            for group in trace.groups:
                for k, sad in enumerate(group.sads):
                    vx = group.center[0] + k - POSITIONS // 2
                    vy = group.center[1] + group.dy
                    wanted = brute_force_sad(memory, config, shape, picture, x0, y0, vx, vy)
                    expect(sad == wanted,
                           f"SAD of ({trace.x},{trace.y}) at ({vx},{vy}): {sad}, brute force {wanted}")
                    checked += 1
            wanted = brute_force_sad(memory, config, shape, picture, x0, y0, 0, 0)
            expect(trace.zero_sad == wanted, f"zero-vector SAD of ({trace.x},{trace.y})")

            # centers at the clamps
            block = Block(picture[y0:y0 + 16, x0:x0 + 16], np.ones((16, 16), bool), False)
            current = block.pixels.astype(np.int32)
            valid = ~model.mask(config, x0, y0, block)
            for raw in ((0, VY_MAX), (VX_MAX, 7), (VX_MIN, -9), (int(rng.integers(-30, 30)), 20)):
                center = (model.clamp_x(raw[0], x0, width), model.clamp_y(raw[1], y0, config.padded_height))
                for dy in OFFSETS:
                    sads = model.group_sads(config, x0, y0, current, valid, center, dy)
                    for k, sad in enumerate(sads):
                        vx, vy = center[0] + k - POSITIONS // 2, center[1] + dy
                        wanted = brute_force_sad(memory, config, shape, picture, x0, y0, vx, vy)
                        expect(sad == wanted,
                               f"SAD of ({trace.x},{trace.y}) at ({vx},{vy}): {sad}, brute force {wanted}")
                        checked += 1
        macroblocks += len(model.traces)
    return f"{checked} SADs of {macroblocks} macroblocks"


def test_decision_rules():
    rng = np.random.default_rng(2)
    memory = ReferenceMemory()
    picture = random_frame(rng, memory, 64, 64, 0, 64)
    config = Config(width=64, height=64, ref_base=0, ref_stride=64, lam=5, intra_bias=300)
    model = Estimator(memory)
    run_frame(model, config, picture)
    half = POSITIONS // 2
    for trace in model.traces:
        for group in trace.groups:
            order = sorted(range(POSITIONS), key=lambda k: (group.sads[k], abs(k - half), k))
            expect(group.best_index == order[0], f"tie rule in group {group.number}")
        totals = {group.number: group.sad + config.lam * (abs(group.vector[0]) + abs(group.vector[1]))
                  for group in trace.groups}
        best = min(totals, key=lambda number: (totals[number], number))
        expect(trace.best_group == best, f"best group of ({trace.x},{trace.y})")
        chosen = next(group for group in trace.groups if group.number == best)
        record = trace.record
        if trace.zero_sad == 0:
            expect((record.mode, record.vx, record.vy, record.sad) == (UNCHANGED, 0, 0, 0), "unchanged record")
        elif chosen.sad > trace.activity + config.intra_bias:
            expect(record.mode == INTRA and (record.vx, record.vy) == chosen.vector, "intra record")
        else:
            expect(record.mode == INTER and record.sad == chosen.sad, "inter record")
        numbers = [group.number for group in trace.groups]
        expect(numbers == sorted(numbers) and record.groups == len(numbers), "group order and count")
    return f"{len(model.traces)} macroblocks"


def test_clamping():
    rng = np.random.default_rng(3)
    checked = 0
    for positions in range(4, 9):
        model = Estimator(ReferenceMemory(), positions=positions)
        half = positions // 2
        for _ in range(3000):
            width = 16 * int(rng.integers(4, 121))
            height = int(rng.integers(32, 1201))
            padded = -(-height // 16) * 16
            x0 = 16 * int(rng.choice([0, 1, width // 16 - 1, rng.integers(0, width // 16)]))
            y0 = 16 * int(rng.choice([0, 1, padded // 16 - 1, rng.integers(0, padded // 16)]))
            raw_x = int(rng.choice([0, VX_MIN, VX_MAX, rng.integers(-600, 600)]))
            raw_y = int(rng.choice([0, VY_MIN, VY_MAX, rng.integers(-300, 300)]))
            cx = model.clamp_x(raw_x, x0, width)
            cy = model.clamp_y(raw_y, y0, padded)
            expect(model.clamp_x(cx, x0, width) == cx and model.clamp_y(cy, y0, padded) == cy, "clamp idempotent")
            for offsets, center_y in (((0,), 0), (OFFSETS, cy)):
                for dy in offsets:
                    for k in range(positions):
                        vx, vy = cx + k - half, center_y + dy
                        expect(VX_MIN <= vx <= VX_MAX and VY_MIN <= vy <= VY_MAX,
                               f"P={positions}: vector ({vx},{vy}) out of range")
                        expect(0 <= x0 + vx and x0 + vx + 15 <= width - 1,
                               f"P={positions}: columns of ({vx},{vy}) leave a {width}-wide frame at x0={x0}")
                        expect(0 <= y0 + vy and y0 + vy + 15 <= padded - 1,
                               f"P={positions}: lines of ({vx},{vy}) leave {padded} lines at y0={y0}")
                        checked += 1
            if positions == 8:
                expect(-252 <= cx <= 251 and -127 <= cy <= 126, f"P=8 center ({cx},{cy})")
            zero = model.clamp_x(0, x0, width)
            expect(0 <= half - zero < positions, "zero vector inside the zero group")
    return f"{checked} positions"


def test_record_packing():
    rng = np.random.default_rng(4)
    for _ in range(2000):
        record = MacroblockRecord(
            vx=int(rng.integers(VX_MIN, VX_MAX + 1)), vy=int(rng.integers(VY_MIN, VY_MAX + 1)),
            mode=int(rng.integers(0, 3)), sad=int(rng.integers(0, 1 << 16)), x=int(rng.integers(0, 120)),
            y=int(rng.integers(0, 75)), groups=int(rng.integers(1, 11)), drag=bool(rng.integers(0, 2)),
            frame=int(rng.integers(0, 256)), framing=bool(rng.integers(0, 2)))
        word = record.pack()
        expect(MacroblockRecord.unpack(word) == record and word >> 63 == 0, f"round trip of {record}")
        end = FrameEndRecord(count=int(rng.integers(0, 1 << 14)), frame=int(rng.integers(0, 256)),
                             fabric_error=bool(rng.integers(0, 2)), framing_error=bool(rng.integers(0, 2)),
                             truncated=bool(rng.integers(0, 2)), drag_usable=bool(rng.integers(0, 2)))
        word = end.pack()
        expect(FrameEndRecord.unpack(word) == end and word >> 63 == 1 and not (word >> 26) & ((1 << 37) - 1),
               f"round trip of {end}")
    # field table as (low bit, width, value)
    table = [(0, 9, -1), (9, 8, -128), (17, 2, INTRA), (19, 16, 0xFFFF), (35, 7, 119), (42, 7, 74),
             (49, 4, 10), (53, 1, 1), (54, 8, 255), (62, 1, 1)]
    wanted = 0
    for low, width, value in table:
        for bit in range(width):
            wanted |= ((value >> bit) & 1) << (low + bit)
    fixed = MacroblockRecord(vx=-1, vy=-128, mode=INTRA, sad=0xFFFF, x=119, y=74, groups=10, drag=True,
                             frame=255, framing=True).pack()
    expect(fixed == wanted, f"field positions: {fixed:016x}, table {wanted:016x}")
    return "4000 records"


def test_one_pixel_scroll_and_solid():
    memory = ReferenceMemory()
    rng = np.random.default_rng(5)
    text = np.where(rng.random((32, 100)) < 0.3, 20, 230).astype(np.uint8)
    reference = np.full((32, 64), 140, np.uint8)
    reference[:16, 32:] = text[:16, 10:42]
    current = reference.copy()
    current[:16, 32:] = text[:16, 9:41]
    memory.store_picture(reference, 0, 64)
    config = Config(width=64, height=32, ref_base=0, ref_stride=64)
    records = run_frame(Estimator(memory), config, current)
    by_place = {(record.x, record.y): record for record in records if isinstance(record, MacroblockRecord)}
    expect(by_place[(0, 0)].mode == UNCHANGED, "solid block not unchanged")
    scrolled = by_place[(3, 0)]
    expect((scrolled.mode, scrolled.vx, scrolled.vy, scrolled.sad) == (INTER, -1, 0, 0),
           f"text moved right by one pixel gave {scrolled.describe()}")
    return "unchanged and (-1,0)"


def test_votes_and_drag_rule():
    memory = ReferenceMemory()
    rng = np.random.default_rng(6)
    scene = rng.integers(0, 256, (80, 200), np.uint8)
    reference = scene[8:40, 8:136]
    current = scene[8:40, 10:138]
    memory.store_picture(reference, 0, 128)
    config = Config(width=128, height=32, ref_base=0, ref_stride=128, intra_bias=0xFFFF)
    model = Estimator(memory)
    first = run_frame(model, config, current)
    votes = model.previous.votes
    expect(votes[0][0] == (2, 0), f"majority vote {votes[0]}")
    second = run_frame(model, config, current)
    expect(second[-1].drag_usable and not first[-1].drag_usable, "drag usable only from the second frame")
    expect(all(record.drag for record in second[:-1]), "drag center missing in the second frame")
    expect(any(1 <= group.number <= 3 for trace in model.traces[16:] for group in trace.groups),
           "no drag group searched")
    expect(all((record.vx, record.vy, record.sad) == (2, 0, 0) for record in second[:-1] if record.x < 7),
           "moved content not found at (2,0)")

    # votes by hand
    expected = ((0, 0), 0)
    for record in first[:-1]:
        vector = (record.vx, record.vy)
        if (record.x, record.y) == (0, 0):
            expected = ((0, 0), 0) if record.mode == INTRA else (vector, 1)
        elif record.mode != INTRA:
            candidate, count = expected
            expected = (vector, 1) if count == 0 else (candidate, count + 1 if candidate == vector else count - 1)
    expect(votes[0] == expected, f"vote word {votes[0]}, by hand {expected}")

    resized = replace(config, height=48)
    memory.store_picture(scene[:48, :128], 8192, 128)
    third = run_frame(model, replace(resized, ref_base=8192), np.zeros((48, 128), np.uint8))
    expect(not third[-1].drag_usable, "drag usable after a size change")
    run_frame(model, config, current, count=3)
    cut = model.interrupt()
    expect(cut[0].truncated and cut[0].count == 3, "truncated frame end")
    after_cut = run_frame(model, config, current)
    expect(not after_cut[-1].drag_usable, "drag usable after a truncated frame")
    model.core_reset()
    after_reset = run_frame(model, config, current)
    expect(after_reset[-1].frame == 0 and not after_reset[-1].drag_usable, "first frame after a core reset")
    return "votes, drag usable rule"


def test_capture_framing():
    memory = ReferenceMemory()
    config = Config(width=64, height=32, ref_base=0, ref_stride=64)
    model = Estimator(memory)
    picture = np.arange(64 * 32, dtype=np.uint32).reshape(32, 64).astype(np.uint8)
    blocks = picture_beats(picture, 4, 2)
    records = model.beat(1, True, False)
    expect(records == [] and model.status.framing_error, "beat before the first frame")
    model.core_reset()
    blocks[1] = blocks[1][:7]
    blocks[1][-1] = (blocks[1][-1][0], True, False)
    blocks[2][-1] = (blocks[2][-1][0], False, False)
    blocks[2] += [(5, False, False), (6, True, False)]
    records = []
    for block in blocks:
        for data, last, user in block:
            records += model.beat(data, last, user, config if user else None)
    framing = [record.framing for record in records[:-1]]
    expect(framing == [False, True, True, False, False, False, False, False], f"framing bits {framing}")
    expect(records[-1].framing_error and records[-1].count == 8, "frame end of a framing error")
    trace = model.traces[1]
    expect(trace.masked == 256 - 7 * 8, f"short macroblock masks {trace.masked} pixels")
    records = []
    for data, last, user in blocks[0]:
        records += model.beat(data, last, user, config if user else None)
    records += model.beat(*blocks[0][0][:2], True, DEFAULT_CONFIG)
    expect(records[-1].truncated and records[-1].count == 1, "early cap_tuser")
    status = model.status.value()
    expect(status & STATUS_TRUNCATED and status & STATUS_FRAMING_ERROR and status & 0xFFFF == 2, "status")
    return "short, long, stray, truncated"


def test_shape_refusal():
    registers = RegisterFile()
    expect(registers.ring_status() == 0, "shape bits after a ring reset")
    expect(registers.write(CURSOR_SHAPE, 0xFF12_A5C3), "first shape write refused")
    expect(registers.ring_status() == STATUS_SHAPE_PENDING, "pending after a shape write")
    expect(not registers.write(CURSOR_SHAPE, 0x0013_FFFF), "shape write accepted while one is pending")
    expect(registers.ring_status() == STATUS_SHAPE_PENDING | STATUS_SHAPE_REFUSED, "refusal while pending")
    expect(registers.write(SEARCH, 0x00200003) and registers.read(SEARCH) == 0x00200003,
           "other write refused while a shape write is pending")
    first = registers.shape_crossed()
    expect(first == (0x12, 0xA5C3), f"word {first} crossed, the refused one must not")
    expect(registers.ring_status() == STATUS_SHAPE_REFUSED, "refused bit cleared once the write has crossed")
    expect(registers.write(CURSOR_SHAPE, 0x0014_0001), "shape write refused after the crossing")
    expect(registers.shape_crossed() == (0x14, 0x0001), "second accepted word")

    # core in reset
    registers.reset()
    registers.core_in_reset = True
    expect(registers.ring_status() == STATUS_CORE_IN_RESET, "status while the core is in reset")
    expect(not registers.write(CURSOR_SHAPE, 0x0015_0F0F), "shape write accepted while the core is in reset")
    expect(registers.ring_status() == STATUS_CORE_IN_RESET | STATUS_SHAPE_REFUSED,
           "refusal in core reset, nothing pending")
    expect(registers.write(CURSOR, 0x80100020) and registers.read(CURSOR) == 0x80100020,
           "CURSOR write refused while the core is in reset")
    registers.reset()
    expect(registers.ring_status() == STATUS_CORE_IN_RESET, "a ring reset clears bit 20 only")
    registers.core_in_reset = False
    expect(registers.write(CURSOR_SHAPE, 0x0015_0F0F) and registers.shape_crossed() == (0x15, 0x0F0F),
           "shape write after the core reset")
    registers.write(SEARCH, 0x12340007)
    registers.reset()
    expect(registers.ring_status() == 0 and registers.values == REGISTER_DEFAULTS, "ring reset")

    model = Estimator(ReferenceMemory())
    model.write_cursor_shape(*first)
    row = [int(model.cursor_shape[4, column]) for column in range(32, 48)]
    expect(row == [(0xA5C3 >> bit) & 1 for bit in range(16)], "shape word 0x12 lands at row 4, columns 32 to 47")
    return "pending, core reset, bit 20, crossing, ring reset"


def test_control_hold():
    registers = RegisterFile()
    expect(registers.read(CONTROL) == 0, "CONTROL default")
    registers.write(CONTROL, 0xFFFFFFFF)
    expect(registers.read(CONTROL) == 1, f"CONTROL reads {registers.read(CONTROL):#x} after writing all ones")

    # HOLD before the first load since the ring reset
    first = Config(width=64, height=32, ref_stride=64, lam=2)
    for address, value in first.registers().items():
        registers.write(address, value)
    expect(registers.load() == first, "HOLD kept a set from before any load")

    # two writes for one frame
    moved = (Rectangle(8, 4, 40, 20, True),) + first.osd[1:]
    second = Config(width=64, height=32, ref_stride=64, lam=2, osd=moved)
    registers.write(osd_a(0), second.registers()[osd_a(0)])
    expect(registers.load() == first, "frame start under HOLD took a new register")
    registers.write(0x09, second.registers()[0x09])
    expect(registers.load() == first, "second frame start under HOLD")
    registers.write(CONTROL, 0)
    expect(registers.frame_config() == second and registers.load() == second, "HOLD cleared, new set not taken")
    expect(registers.load() == second, "set after the clear")

    # A ring reset forgets the holding registers.
    registers.write(CONTROL, CONTROL_HOLD)
    registers.reset()
    expect(registers.read(CONTROL) == 0 and registers.held is None, "ring reset")
    registers.write(CONTROL, CONTROL_HOLD)
    expect(registers.load() == DEFAULT_CONFIG, "first load after a ring reset under HOLD")
    registers.write(SEARCH, 0x00100007)
    expect(registers.load() == DEFAULT_CONFIG, "HOLD after the first load since the ring reset")
    return "read back, before the first load, held set, clear, ring reset"


# GROUP SKIP RULE
# Written from the plan's sentence, group by group, so that it does not share
# the model's bookkeeping.
def groups_by_rule(trace):
    zero_x = trace.centers[0].clamped[0]
    first_numbers = {"drag": DRAG_GROUP, "upper": UPPER_GROUP, "left": LEFT_GROUP}
    numbers = [0]
    earlier = []
    for center in trace.centers[1:]:
        cx, cy = center.clamped
        for index, dy in enumerate(OFFSETS):
            covered = (cx, cy + dy) == (zero_x, 0)
            for other_x, other_y in earlier:
                for other_dy in OFFSETS:
                    covered |= (cx, cy + dy) == (other_x, other_y + other_dy)
            if not covered:
                numbers.append(first_numbers[center.name] + index)
        earlier.append(center.clamped)
    return numbers


# Blocks move by (0, dy) with dy from -1 to 2, so that neighbouring centers
# share a column and overlap by one or two groups.
def staircase_frames(rng, width, height):
    reference = rng.integers(0, 256, (height + 8, width), np.uint8)
    current = np.empty((height, width), np.uint8)
    for top in range(0, height, 16):
        for left in range(0, width, 16):
            dy = int(rng.choice([-1, 0, 0, 1, 2]))
            lines = np.clip(np.arange(top, top + 16) + dy, 0, height - 1)
            current[top:top + 16, left:left + 16] = reference[lines][:, left:left + 16]
    return reference[:height], current


def test_group_skip():
    rng = np.random.default_rng(7)
    seen = {"equal to zero": 0, "partly covered": 0, "fully covered": 0, "skipped groups": 0}
    checked = 0
    for trial in range(6):
        memory = ReferenceMemory()
        width, height = 128, 64
        reference, current = staircase_frames(rng, width, height)
        memory.store_picture(reference, 0, width)
        config = Config(width=width, height=height, ref_base=0, ref_stride=width, lam=int(rng.integers(0, 6)),
                        intra_bias=0xFFFF)
        model = Estimator(memory)
        for _ in range(2):
            run_frame(model, config, current)
        for trace in model.traces:
            numbers = [group.number for group in trace.groups]
            wanted = groups_by_rule(trace)
            expect(numbers == wanted, f"groups of ({trace.x},{trace.y}) frame {trace.frame}: {numbers}, rule {wanted}")
            expect(trace.record.groups == len(wanted), "groups searched in the record")
            zero_x = trace.centers[0].clamped[0]
            for center in trace.centers[1:]:
                if center.clamped == (zero_x, 0):
                    seen["equal to zero"] += 1
                    expect(0 not in center.searched, "group equal to the zero group searched")
                elif 0 < len(center.searched) < 3:
                    seen["partly covered"] += 1
                elif not center.searched:
                    seen["fully covered"] += 1

            # Every skipped group has an equal searched group with a lower
            # number, so searching it could not change the decision.
            x0, y0 = 16 * trace.x, 16 * trace.y
            block = Block(current[y0:y0 + 16, x0:x0 + 16], np.ones((16, 16), bool), False)
            valid = ~model.mask(config, x0, y0, block)
            best = next(group for group in trace.groups if group.number == trace.best_group)
            for center in trace.centers[1:]:
                for dy in OFFSETS:
                    if dy in center.searched:
                        continue
                    sads = model.group_sads(config, x0, y0, block.pixels.astype(np.int32), valid, center.clamped, dy)
                    k = model.best_position(sads)
                    vector = (center.clamped[0] + k - POSITIONS // 2, center.clamped[1] + dy)
                    total = sads[k] + config.lam * (abs(vector[0]) + abs(vector[1]))
                    expect(total >= best.total, f"skipped group at {vector} of ({trace.x},{trace.y}) beats the best")
                    expect(any(group.vector == vector and group.total == total for group in trace.groups),
                           f"skipped group at {vector} of ({trace.x},{trace.y}) has no equal searched group")
                    seen["skipped groups"] += 1
            checked += 1
    for name, count in seen.items():
        expect(count > 0, f"no macroblock with a center {name}")
    return f"{checked} macroblocks, " + ", ".join(f"{count} {name}" for name, count in seen.items())


# A still desktop has every neighbour vector at (0, 0), so only the groups at
# dy -1 and +1 of the drag or upper center can find a scroll by one line.
def test_still_scroll():
    rng = np.random.default_rng(8)
    width, height = 96, 64
    table = np.full((height + 4, width), 235, np.uint8)
    table[::6, :] = 40
    cells = rng.random(table.shape) < 0.25
    cells[::6, :] = False
    table[cells] = 60
    still = table[:height]
    memory = ReferenceMemory()
    memory.store_picture(still, 0, width)
    config = Config(width=width, height=height, ref_base=0, ref_stride=width)
    model = Estimator(memory)
    for _ in range(2):
        records = run_frame(model, config, still)
        expect(all(record.mode == UNCHANGED for record in records[:-1]), "still frame not unchanged")
    scrolled = table[1:height + 1].copy()
    scrolled[:, :16] = still[:, :16]
    records = run_frame(model, config, scrolled)
    inside = [record for record in records[:-1] if record.x >= 1 and record.y < height // 16 - 1]
    found = [record for record in inside if (record.mode, record.vx, record.vy, record.sad) == (INTER, 0, 1, 0)]
    expect(len(found) == len(inside), f"scroll by one line found in {len(found)} of {len(inside)} macroblocks")
    still_groups = {record.groups for record in records[:-1] if record.x == 0 and record.y > 0}
    expect(still_groups == {3}, f"still macroblocks with a drag center searched {still_groups} groups, not 3")
    return f"{len(found)} macroblocks at (0,+1)"


# TRUNCATED FRAME FABRIC ERROR
# The interface notes' rule, with the areas written out by hand from the plan:
# the zero group of macroblock (x0, y0) reads lines y0 to y0+15 and columns
# x0+zx-h to x0+zx-h+P+14, and a three-group center (cx, cy) lines y0+cy-1 to
# y0+cy+16 and the same columns around cx. A frame 128x48 of flat content is
# cut after 10 macroblocks, so every vector is (0, 0), the zero center of
# macroblock (x, y) is h at x = 0 and 0 elsewhere, and the upper and left
# centers equal the zero one, which leaves their dy -1 and +1 groups, 18 lines.
def test_truncated_fabric_error():
    half = POSITIONS // 2
    width, height, stride, cut = 128, 48, 128, 10
    config = Config(width=width, height=height, ref_base=0x4000, ref_stride=stride, intra_bias=0xFFFF)

    def zero_columns(x):
        first = 16 * x + (0 if x else half) - half
        return first, first + POSITIONS + 14

    def outcome(line, column):
        memory = ReferenceMemory()
        picture = np.full((height, width), 90, np.uint8)
        memory.store_picture(picture, config.ref_base, stride)
        memory.add_error_beat(config.ref_base + line * stride + column)
        model = Estimator(memory)
        run_frame(model, config, picture, count=cut)
        end = model.interrupt()[0]
        expect(end.truncated and end.count == cut, "truncated frame end")
        return "set" if end.fabric_error else "either" if end.fabric_error_either else "clear"

    # zero area of recorded macroblock (3, 0): must be set
    first, _ = zero_columns(3)
    cases = [((5, first - first % 16), "set")]
    # below the cut, lines 40 to 47, far from rows 0 and 1 and their 18-line
    # areas (up to line 32): must be clear
    cases.append(((44, 96), "clear"))
    # zero area of macroblock 10, (2, 1), the dropped one, in a beat that no
    # recorded zero area reaches: either
    _, last_recorded = zero_columns(1)
    beat = (last_recorded // 16 + 1) * 16
    first, last = zero_columns(2)
    expect(first <= beat + 15 and beat <= last, "beat inside the dropped macroblock's zero area")
    cases.append(((20, beat), "either"))
    # line 32, read only by the 18-line upper and left areas of macroblocks
    # in row 1, lines 15 to 32: either; line 33 by none: clear
    cases.append(((32, 0), "either"))
    cases.append(((33, 0), "clear"))
    # macroblock 11, (3, 1), is the second after the cut, outside the rule, in a
    # beat that macroblock 10 does not reach: clear
    beat = zero_columns(3)[1] // 16 * 16
    expect(beat > zero_columns(2)[1], "beat only in macroblock 11's zero area")
    cases.append(((20, beat), "clear"))
    for (line, column), wanted in cases:
        got = outcome(line, column)
        expect(got == wanted, f"error beat at line {line}, column {column}: {got}, rule says {wanted}")

    # a complete frame: set exactly when the beat lies in the picture area
    for column, wanted in ((112, True), (128, False)):
        memory = ReferenceMemory()
        memory.add_error_beat(config.ref_base + 47 * stride + column)
        records = run_frame(Estimator(memory), config, np.zeros((height, width), np.uint8))
        expect(records[-1].fabric_error == wanted and not records[-1].fabric_error_either,
               f"complete frame with an error beat at column {column}")
    return f"{len(cases)} truncated and 2 complete frames"


def test_positions_source():
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "package.sv"
        path.write_text("package p;\n  localparam int POSITIONS = 6;   // comment\nendpackage\n")
        expect(read_positions(path) == 6, "POSITIONS parsed from a package")
    expect(4 <= POSITIONS <= 8, f"POSITIONS = {POSITIONS}")
    return f"POSITIONS = {POSITIONS}"


TESTS = [
    test_sad_against_brute_force,
    test_decision_rules,
    test_clamping,
    test_record_packing,
    test_one_pixel_scroll_and_solid,
    test_votes_and_drag_rule,
    test_capture_framing,
    test_group_skip,
    test_still_scroll,
    test_shape_refusal,
    test_control_hold,
    test_truncated_fabric_error,
    test_positions_source,
]


def main():
    failures = 0
    for test in TESTS:
        try:
            detail = test()
            print(f"ok    {test.__name__}: {detail}")
        except Failure as failure:
            failures += 1
            print(f"FAIL  {test.__name__}: {failure}")
    print("SELFTEST PASS" if failures == 0 else f"SELFTEST FAIL ({failures} of {len(TESTS)})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
