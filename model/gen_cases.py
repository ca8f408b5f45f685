#!/usr/bin/env python3
# Test script generator for the top-level testbench

import os
import sys

import trch_model as model
from trch_model import CONVOLUTIONAL_HALF, CONVOLUTIONAL_THIRD, TURBO, DTX

CASE_DIRECTORY = os.environ.get("CASE_DIR") or os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

END, SEND, WAIT, IDLE, REQ, WORD, FLAGS, START, STOP, RESET, LATER, JOIN = range(12)

CRC_CODES = {0: 0, 8: 1, 12: 2, 16: 3, 24: 4}
TTI_CODES = {1: 0, 2: 1, 4: 2, 8: 3}


class Random:
    """xorshift32, so the scripts do not depend on the Python version."""

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF or 1

    def next(self):
        state = self.state
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        self.state = state
        return state

    def bits(self, count):
        return [self.next() >> 7 & 1 for _ in range(count)]


def downlink_parameters(coding, coded, target):
    """Rate-matching parameters of TS 25.212 4.2.7.2 for coded bits to target bits."""
    delta = target - coded
    if coding == TURBO and delta < 0:
        per_stream = coded // 3
        first = delta // 2
        second = -((-delta) // 2)
        return 1, [(per_stream, per_stream, 0),
                   (per_stream, 2 * per_stream, 2 * abs(first)),
                   (per_stream, per_stream, abs(second))]
    return int(delta < 0), [(1, 2 * coded, 2 * abs(delta)), (0, 0, 0), (0, 0, 0)]


class Trch:
    def __init__(self, number, cell, order, frames, coding, crc, buffer, base, allocation):
        self.number = number
        self.cell = cell
        self.order = order
        self.frames = frames
        self.coding = coding
        self.crc = crc
        self.buffer = buffer
        self.base = base
        self.allocation = allocation

    def entries(self, enable=1, **changes):
        fields = dict(enable=enable, cell=self.cell, order=self.order, tti=TTI_CODES[self.frames],
                      coding=self.coding, crc=CRC_CODES[self.crc], buffer=self.buffer,
                      base=self.base, allocation=self.allocation)
        fields.update(changes)
        return model.trch_entries(**fields)


class Script:
    def __init__(self, name, seed, description):
        self.name = name
        self.description = description
        self.random = Random(seed)
        self.block = model.TrchModel()
        self.records = []
        self.trchs = {}
        self.cycles = 0
        self.lane_work = []
        self.burst_bits = None
        self.counts = {}
        self.later = None

    # records

    def record(self, op, value=0):
        self.records.append(op << 120 | value)
        self.counts[op] = self.counts.get(op, 0) + 1

    def send(self, words, idle=0, last_on=None):
        self.settle_builds()
        for index, word in enumerate(words):
            last = int(index == len(words) - 1) if last_on is None else int(index == last_on)
            gap = idle if index == 0 else 0
            self.record(SEND, (gap & 0xFF) << 40 | last << 32 | (word & 0xFFFFFFFF))
            self.block.send(word, last, gap)
            self.cycles += 1 + gap

    def send_later(self, word, last):
        """Present one word and go on with the next records while it waits. The
        model takes it at the JOIN record, once every frame build has finished."""
        self.record(LATER, last << 32 | (word & 0xFFFFFFFF))
        self.later = (word, last)

    def join(self):
        self.record(JOIN)
        word, last = self.later
        self.later = None
        self.block.wait(max(0, self.block.build_free_at - self.block.now))
        self.block.send(word, last)
        self.cycles += 1

    def wait(self, cycles):
        if cycles <= 0:
            return
        self.record(WAIT, cycles)
        self.block.wait(cycles)
        self.cycles += cycles

    def settle_builds(self):
        self.wait(self.block.build_free_at - self.block.now)

    def settle_ingress(self, cycles):
        self.wait(cycles - self.block.since_send)

    def idle(self):
        self.record(IDLE)
        self.block.idle()
        self.cycles += 300 + self.lane_estimate()

    def lane_estimate(self):
        work = self.lane_work
        self.lane_work = []
        if not work:
            return 0
        return int(max(max(work) * 0.5, sum(work) * 0.5 / model.LANES))

    def request(self, cell, slot, cfn, expect_build_overrun=False):
        cfn %= 256
        frame = self.block.frames[cfn % 2][cell]
        if frame is not None and frame.cfn == cfn:
            self.wait(frame.ready_at - self.block.now)
        if slot == 0 and not expect_build_overrun:
            self.wait(self.block.build_done[cell] - self.block.now)
            self.settle_ingress(self.block.SETTLE_CYCLES)
        words = self.block.request(cell, slot, cfn, expect_build_overrun)
        self.record(REQ, len(words) << 16 | cfn << 8 | (slot & 15) << 4 | cell)
        for data, tfci, error, first, last in words:
            self.record(WORD, last << 66 | first << 65 | error << 64 | tfci << 32 | data)
        self.cycles += 10 + len(words)

    def flags(self, *names, mask=model.FLAG_MASK):
        self.settle_builds()
        self.settle_ingress(self.block.FLAG_SETTLE_CYCLES)
        expected = sum(1 << model.FLAG_BIT[name] for name in names)
        value = self.block.read_flags()
        if value & mask != expected & mask:
            raise model.ModelError("%s: flags %s, scenario expects %s" % (
                self.name, self.block.flag_names(value), list(names)))
        self.record(FLAGS, (expected & mask) << 16 | mask)
        self.cycles += 300

    def start(self, coded_bits):
        self.record(START, coded_bits)
        self.burst_bits = coded_bits

    def stop(self):
        self.record(STOP)
        self.block.idle()
        self.cycles += 300 + self.lane_estimate()

    def reset(self, cycles):
        self.record(RESET, cycles)
        self.block.reset(cycles)
        self.cycles += cycles + 10

    # configuration

    def cell(self, cell, frame_bits, base, tfci, activation, enable=1):
        self.send(model.cell_write_packet(cell, enable, frame_bits, base, tfci, activation))

    def trch(self, number, cell, order, frames, coding, crc, buffer, base, allocation):
        trch = Trch(number, cell, order, frames, coding, crc, buffer, base, allocation)
        self.trchs[number] = trch
        self.send(model.trch_write_packet(number, *trch.entries()))
        return trch

    # transport blocks

    def tti(self, number, cfn, count, size, target=None, parameters=None, puncture=None,
            send=None, blocks=None):
        """Send a TTI; return the packets not sent when send limits them."""
        trch = self.trchs[number]
        coded = model.coded_length(size, count, trch.crc, trch.coding)
        if parameters is None:
            puncture, parameters = downlink_parameters(
                trch.coding, coded, trch.allocation if target is None else target)
        if blocks is None:
            blocks = [self.random.bits(size) for _ in range(count)]
        header = model.tti_header_words(cfn % 256, count, size, puncture, parameters)
        packets = [model.transport_block_packet(number, 1, blocks[0] if count else [], header)]
        packets += [model.transport_block_packet(number, 0, block) for block in blocks[1:]]
        limit = len(packets) if send is None else send
        for packet in packets[:limit]:
            self.send(packet)
        accepted = self.block.ttis[number]
        if count and limit and accepted is not None and accepted.cfn == cfn % 256 \
                and accepted.state == "writing":
            self.lane_work.append(coded)
        return packets[limit:]

    def last_bit_one(self, number, size):
        """A block of a one-block TTI whose last coded bit is 1."""
        trch = self.trchs[number]
        while True:
            block = self.random.bits(size)
            concatenated = model.attach_crc(block, trch.crc)
            if model.encode_blocks(model.segment(concatenated, trch.coding), trch.coding)[-1] == 1:
                return block

    def coded(self, number, count, size):
        trch = self.trchs[number]
        return model.coded_length(size, count, trch.crc, trch.coding)

    # frames

    def frames(self, cells, first, last, plan=None, offsets=None, hooks=None, bootstrap=True):
        """Request every slot of frames first to last of each cell, slot requests of the
        cells interleaved by their offsets. plan(cell, cfn) sends the TTIs that start at
        frame cfn just before the request that starts its build."""
        offsets = offsets or {cell: 0 for cell in cells}
        hooks = hooks or {}
        count = (last - first) % 256 + 1

        def prepare(cell, cfn):
            if plan is None or (cfn - first) % 256 >= count:
                return
            before = len(self.records)
            plan(cell, cfn % 256)
            if len(self.records) != before or self.lane_work:
                self.idle()

        if bootstrap:
            for cell in cells:
                prepare(cell, first)
                self.request(cell, 0, first - 1)
        span = max(offsets.values()) + 15 * count
        for time in range(span):
            for cell in cells:
                step = time - offsets[cell]
                if step < 0 or step >= 15 * count:
                    continue
                cfn = (first + step // 15) % 256
                slot = step % 15
                hook = hooks.get((cell, cfn, slot))
                if hook:
                    hook()
                if slot == 0:
                    prepare(cell, cfn + 1)
                self.request(cell, slot, cfn)

    # output

    def write(self):
        self.record(END)
        path = os.path.join(CASE_DIRECTORY, self.name + ".hex")
        lines = ["// %s.hex generated by model/gen_cases.py, do not edit: %s"
                 % (self.name, self.description)]
        lines += ["%032x" % value for value in self.records]
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return path


# smoke

def smoke():
    script = Script("smoke", 1, "one conv TrCH on one cell, two frames")
    script.cell(0, 150, 0, 5, 0)
    script.trch(0, 0, 0, 1, CONVOLUTIONAL_HALF, 16, 0, 0, 120)
    script.flags()

    def plan(cell, cfn):
        if cfn in (0, 1):
            script.tti(0, cfn, 1, 30 + 10 * cfn)

    script.frames([0], 0, 1, plan, hooks={(0, 1, 0): lambda: script.flags("eg_unbuilt")})
    script.flags("tti_missing")
    return script


# convolutional coding

def conv():
    script = Script("conv", 2, "convolutional TrCHs, block sizes, CRC, TTI lengths, rate matching, DTX fill at word edges")
    script.cell(0, 3960, 0, 0x2A5, 0)
    script.trch(0, 0, 0, 1, CONVOLUTIONAL_HALF, 8, 0, 0, 1200)
    script.trch(1, 0, 1, 2, CONVOLUTIONAL_THIRD, 12, 0, 40, 1600)
    script.trch(2, 0, 2, 4, CONVOLUTIONAL_HALF, 16, 1, 7, 2400)
    script.trch(3, 0, 3, 8, CONVOLUTIONAL_THIRD, 24, 1, 90, 4000)
    script.trch(4, 0, 4, 1, CONVOLUTIONAL_THIRD, 0, 2, 500, 300)
    script.trch(5, 0, 5, 2, CONVOLUTIONAL_HALF, 8, 3, 200, 1000)
    script.flags()

    zero_puncture = (1, [(6, 12, 6), (0, 0, 0), (0, 0, 0)])
    zero_repeat = (0, [(6, 12, 6), (0, 0, 0), (0, 0, 0)])
    zero_repeat_small = (0, [(2, 4, 2), (0, 0, 0), (0, 0, 0)])
    schedule = {
        0: [(0, 1, 242, None, None), (1, 2, 100, None, None), (2, 1, 1000, None, None),
            (3, 2, 600, None, None), (4, 1, 40, None, None), (5, 1, 450, None, None)],
        1: [(0, 1, 32, 1000, None), (4, 1, 1, None, None)],
        2: [(0, 2, 300, None, None), (1, 1, 500, None, None), (4, 1, 92, None, None),
            (5, 1, 497, None, None)],
        3: [(0, 3, 200, 1150, None), (4, 2, 60, None, None)],
        4: [(0, 1, 100, None, zero_puncture), (1, 2, 300, None, None), (2, 2, 700, None, None),
            (4, 0, 0, None, None), (5, 3, 100, 900, None)],
        5: [(0, 1, 100, None, zero_repeat), (4, 1, 70, 290, None)],
        6: [(0, 0, 0, None, None), (1, 5, 28, None, zero_repeat_small), (4, 1, 50, None, zero_puncture),
            (5, 2, 250, None, None)],
        7: [(0, 4, 150, None, None), (4, 3, 30, None, None)],
        # rate-matched lengths at a multiple of 32 with DTX after them, at alloc,
        # and one bit short of a multiple of 32, over regions full of older data
        8: [(0, 1, 400, 992, None), (1, 2, 300, 1536, None), (2, 2, 700, None, None),
            (3, 2, 600, 3968, None), (4, 1, 40, 288, None), (5, 1, 450, 1000, None)],
        9: [(0, 1, 200, 1023, None), (4, 1, 70, 256, None)],
        10: [(0, 1, 480, None, None), (1, 1, 500, 1599, None), (4, 1, 92, 300, None),
             (5, 1, 200, 960, None)],
        11: [(0, 1, 488, 1024, None), (4, 1, 24, 160, None)],
    }

    def plan(cell, cfn):
        for number, count, size, target, custom in schedule.get(cfn, []):
            if custom:
                script.tti(number, cfn, count, size, puncture=custom[0], parameters=custom[1])
            else:
                script.tti(number, cfn, count, size, target)

    script.frames([0], 0, 11, plan, hooks={(0, 0, 1): lambda: script.flags("eg_unbuilt")})
    script.flags("tti_missing")
    return script


# turbo coding

def turbo():
    script = Script("turbo", 3, "turbo TrCHs, interleaver sizes, three-stream puncturing, repetition")
    script.cell(0, 12105, 0, 0x0F3, 0)
    script.trch(0, 0, 0, 1, TURBO, 16, 0, 0, 1600)
    script.trch(1, 0, 1, 2, TURBO, 24, 0, 50, 3200)
    script.trch(2, 0, 2, 8, TURBO, 12, 1, 0, 16000)
    script.trch(3, 0, 3, 1, TURBO, 8, 0, 150, 800)
    script.trch(4, 0, 4, 4, TURBO, 0, 2, 0, 10000)
    script.trch(5, 0, 5, 2, TURBO, 16, 3, 0, 7200)
    script.flags()

    special = (1, [(204, 204, 0), (204, 408, 40), (10, 10, 5)])

    def first_frame():
        # hold every lane but one with open TTIs so that the short blocks after
        # the 5114-bit block go to the lane that coded it
        rest_4 = script.tti(4, 0, 2, 1600, send=1)
        rest_5 = script.tti(5, 0, 2, 1224, send=1)
        script.tti(2, 0, 2, 2545)
        script.tti(3, 0, 1, 32, target=400)
        script.tti(0, 0, 2, 84)
        for packet in rest_4 + rest_5:
            script.send(packet)
        script.tti(1, 0, 2, 136)

    schedule = {
        1: [(0, 1, 123, 600, None), (3, 1, 8, None, None)],
        2: [(0, 1, 129, None, None), (1, 1, 976, None, None), (3, 1, 192, None, special),
            (5, 1, 2465, None, None)],
        3: [(0, 1, 134, None, None), (3, 2, 60, None, None)],
        4: [(0, 1, 143, None, None), (1, 2, 506, None, None), (3, 1, 137, None, None),
            (4, 3, 1734, None, None), (5, 1, 3145, None, None)],
        5: [(0, 1, 8, 1000, None), (3, 1, 192, 700, None)],
        6: [(0, 1, 160, None, None), (1, 1, 1056, None, None), (3, 0, 0, None, None),
            (5, 1, 3195, None, None)],
        7: [(0, 1, 484, 1400, None), (3, 1, 40, None, None)],
    }

    def plan(cell, cfn):
        if cfn == 0:
            first_frame()
            return
        for number, count, size, target, custom in schedule.get(cfn, []):
            if custom:
                script.tti(number, cfn, count, size, puncture=custom[0], parameters=custom[1])
            else:
                script.tti(number, cfn, count, size, target)

    script.frames([0], 0, 7, plan, hooks={(0, 0, 1): lambda: script.flags("eg_unbuilt")})
    script.flags("tti_missing")
    return script


# cells at different frame offsets

def cells():
    script = Script("cells", 4, "four cells at different offsets, CFN wrap, empty TTIs, TFCI and frame size change, heavy repetition during builds")
    script.cell(0, 600, 0, 0x001, 251)
    script.cell(1, 1200, 20, 0x0C5, 251)
    script.cell(2, 2400, 70, 0x3FF, 251)
    script.cell(3, 900, 150, 0x155, 251)
    script.trch(0, 0, 0, 1, CONVOLUTIONAL_HALF, 16, 0, 0, 240)
    script.trch(1, 0, 1, 2, TURBO, 24, 0, 8, 300)
    script.trch(2, 1, 0, 2, CONVOLUTIONAL_THIRD, 12, 0, 20, 800)
    script.trch(3, 1, 1, 1, TURBO, 8, 1, 0, 600)
    script.trch(4, 2, 0, 4, TURBO, 16, 1, 19, 4000)
    script.trch(5, 2, 1, 1, CONVOLUTIONAL_HALF, 0, 2, 0, 800)
    script.trch(6, 2, 2, 2, CONVOLUTIONAL_THIRD, 24, 2, 25, 400)
    script.trch(7, 3, 0, 2, TURBO, 16, 3, 0, 600)
    script.trch(8, 3, 1, 4, CONVOLUTIONAL_HALF, 8, 3, 19, 1600)
    script.flags()

    empty = {(0, 254), (3, 0), (7, 254), (2, 0)}
    sizes = {0: (1, 100), 1: (1, 40), 2: (2, 90), 3: (1, 150), 4: (2, 400),
             5: (1, 200), 6: (1, 40), 7: (1, 60), 8: (3, 120)}

    def plan(cell, cfn):
        for number, trch in sorted(script.trchs.items()):
            if trch.cell != cell or cfn % trch.frames:
                continue
            count, size = (0, 0) if (number, cfn) in empty else sizes[number]
            if count and (cfn + number) % 3 == 0:
                size += 7
            script.tti(number, cfn, count, size)

    def changes():
        script.cell(1, 1500, 20, 0x2D3, 0)
        script.cell(2, 2400, 70, 0x0AA, 255)
        script.flags("eg_unbuilt")

    offsets = {0: 0, 1: 4, 2: 8, 3: 11}
    script.frames([0, 1, 2, 3], 252, 2, plan, offsets, hooks={(0, 252, 0): changes})
    script.flags("tti_missing")

    # ten copies a bit and more on every lane into TTI buffer 0 while the builds of
    # cells 0 and 1 read it
    script.cell(3, 2700, 150, 0x0F0, 4)
    script.trch(12, 3, 2, 4, CONVOLUTIONAL_THIRD, 16, 0, 50, 2400)
    script.trch(13, 3, 3, 4, TURBO, 16, 0, 150, 2400)
    script.trch(14, 3, 4, 4, CONVOLUTIONAL_HALF, 8, 0, 250, 2400)
    script.flags()
    for number, count, size in ((0, 1, 100), (1, 1, 40), (2, 2, 90), (3, 1, 150), (7, 1, 60), (8, 3, 120)):
        script.tti(number, 4, count, size)
    script.idle()
    # the last coded bit of each is 1, so that a bit lost at the end shows
    for number, size in ((12, 40), (13, 40), (14, 100)):
        script.tti(number, 4, 1, size, blocks=[script.last_bit_one(number, size)])
    script.request(0, 0, 3)
    script.request(1, 0, 3)
    script.idle()
    script.flags()

    # the frames built meanwhile, then every frame of the repeated TTIs
    script.frames([0, 1], 4, 4, offsets={0: 0, 1: 4}, bootstrap=False)
    script.frames([3], 4, 7, lambda cell, cfn: script.tti(7, 6, 1, 60) if cfn == 6 else None)
    script.flags("tti_missing")
    return script


# errors

def errors():
    script = Script("errors", 5, "rejections, window, lanes, length and header errors, missing TTIs, TrCH table writes")
    a = script.trch(0, 0, 0, 1, CONVOLUTIONAL_HALF, 16, 0, 0, 300)
    b = script.trch(1, 0, 1, 2, CONVOLUTIONAL_THIRD, 12, 0, 10, 400)
    script.trch(2, 0, 2, 1, TURBO, 16, 1, 0, 400)
    script.trch(3, 0, 3, 1, CONVOLUTIONAL_HALF, 8, 1, 13, 200)
    script.trch(4, 0, 4, 1, CONVOLUTIONAL_HALF, 0, 2, 0, 100)
    script.cell(0, 1500, 0, 0x155, 0)
    script.cell(1, 600, 48, 0x000, 0)
    for number in range(8, 12):
        script.trch(number, 1, number - 8, 1, CONVOLUTIONAL_HALF, 16, 3, 4 * (number - 8), 100)
    script.flags()

    # cell over the budget, cell overlapping another cell
    script.cell(2, 16380, 80, 0, 0)
    script.flags("cfg_reject")
    script.cell(2, 600, 40, 0, 0)
    script.flags("cfg_reject")
    script.cell(2, 610, 100, 0, 0)
    script.flags("cfg_reject")

    # invalid TrCH writes, each would change TrCH 0 or 1 if it were applied
    invalid = [
        (0, a.entries(coding=3)),
        (0, a.entries(crc=5)),
        (1, b.entries(allocation=401)),
        (0, a.entries(allocation=16392)),
        (0, a.entries(base=505)),
        (0, a.entries(base=12)),
        (1, b.entries(order=0)),
    ]
    for number, entries in invalid:
        script.send(model.trch_write_packet(number, *entries))
        script.flags("cfg_reject")

    # bad headers: sync, parity, type 3, each followed by its payload
    payload = model.trch_write_packet(0, *a.entries(allocation=200))
    script.send([payload[0] ^ 0x40000001] + payload[1:])
    script.send([payload[0] ^ 0x2] + payload[1:])
    script.send([model.header_word(3, payload[0])] + payload[1:])
    script.flags("hdr_error")

    # length errors on configuration packets: early and late tlast
    script.send(payload[:4])
    script.flags("len_error")
    script.send(model.cell_write_packet(0, 1, 1800, 0, 0x100, 0) + [0])
    script.flags("len_error")

    # transport blocks refused by the packet checks
    script.trchs[20] = Trch(20, 0, 7, 1, CONVOLUTIONAL_HALF, 16, 2, 100, 100)
    script.tti(20, 0, 1, 20)
    script.flags("tb_reject")
    script.tti(1, 1, 1, 20)
    script.flags("tb_reject")
    script.tti(1, 0, 63, 600, parameters=[(1, 2, 0)] * 3, puncture=0,
               blocks=[[0] * 600] * 63, send=1)
    script.flags("tb_reject")
    script.send(model.transport_block_packet(2, 0, [1] * 40))
    script.flags("tb_reject")

    # frame 0: TrCH 4 missing
    def frame0():
        for number, count, size in ((0, 1, 60), (1, 1, 80), (2, 1, 100), (3, 1, 40)):
            script.tti(number, 0, count, size)

    # frame 1 is built by the request for frame 0 slot 0 and finds only TrCH 1
    script.frames([0], 0, 0, lambda cell, cfn: frame0() if cfn == 0 else None)
    script.flags("eg_unbuilt", "tti_missing")

    # late TTI (its frame build has started) and an early TTI
    script.tti(0, 1, 1, 60)
    script.flags("tti_late")
    script.tti(3, 4, 1, 40)
    script.flags("tti_early")

    # one TTI more than lanes open at once, the last finds no lane
    rests = []
    for number in (0, 2, 3, 4)[:model.LANES]:
        rests.append(script.tti(number, 2, 2, 50, send=1))
    script.tti(1, 2, 2, 50, send=1)
    script.flags("no_lane")
    for rest in rests:
        for packet in rest:
            script.send(packet)
    for number in (0, 2, 3, 4)[model.LANES:] + (1,):
        script.tti(number, 2, 2, 50)
    script.idle()
    script.flags()

    # the region of TrCH 1 still holds its TTI, and a write to it is refused
    script.tti(1, 4, 1, 50)
    script.flags("tti_early")
    script.send(model.trch_write_packet(1, *b.entries(allocation=200)))
    script.flags("cfg_reject")

    # frame 1 out, frame 2 built
    script.frames([0], 1, 1, bootstrap=False)
    script.flags()

    # a second block lost to a bad header, then the TTI sent again
    for number in (0, 2, 3, 4):
        rest = script.tti(number, 3, 2, 50, send=1)
        bad = rest[0]
        script.send([bad[0] ^ 1] + bad[1:])
        script.tti(number, 3, 1, 50)
    script.idle()
    script.flags("hdr_error", "tti_closed")
    rests = [script.tti(number, 3, 2, 30, send=1) for number in range(8, 8 + model.LANES)]
    script.flags()
    for rest in rests:
        for packet in rest:
            script.send(packet)
    script.idle()

    # frame 2 out, frame 3 built (TTIs 3 sent again, TrCH 1 frame 1 of its TTI)
    script.frames([0], 2, 2, bootstrap=False)
    script.flags()

    # frame 4: TrCH 2 still writing at its build, TrCH 0 overflowing its allocation,
    # and a smaller frame from CFN 5 on so that the TrCHs overflow the frame
    script.tti(0, 4, 1, 200, target=400)
    script.tti(1, 4, 1, 70)
    script.tti(3, 4, 1, 30)
    script.tti(4, 4, 1, 20)
    script.cell(0, 1050, 0, 0x3C3, 5)
    script.idle()
    script.flags("rm_overflow")
    pending = script.tti(2, 4, 2, 100, send=1)

    script.frames([0], 3, 3, bootstrap=False)
    script.flags("tti_late")
    for packet in pending:
        script.send(packet)
    script.flags("tb_reject")

    # frame 5: early and late tlast on transport blocks
    rest = script.tti(3, 5, 2, 60, send=1)
    script.send(rest[0][:-1])
    packet = model.transport_block_packet(4, 1, script.random.bits(40),
                                          model.tti_header_words(5, 1, 40, 0, [(1, 2, 0)] * 3))
    script.send(packet + [0x12345678])
    script.tti(0, 5, 1, 80)
    script.tti(2, 5, 1, 40)
    script.idle()
    script.flags("len_error")

    # frame 4 out, a repeated slot-0 request while its build runs, frame 5 out
    overrun = {(0, 4, 1): lambda: script.request(0, 0, 4, expect_build_overrun=True)}
    script.frames([0], 4, 4, bootstrap=False, hooks=overrun)
    script.flags("frame_overflow", "build_overrun")
    script.request(0, 15, 5)
    script.request(0, 3, 2)
    script.flags("eg_unbuilt")
    script.frames([0], 5, 5, bootstrap=False)
    script.flags("frame_overflow", "tti_missing")

    # TrCH writes against the table; no TTI is in flight after frame 6
    def write(trch, *flags):
        script.send(model.trch_write_packet(trch.number, *trch.entries()))
        script.flags(*flags)
        if not flags:
            script.trchs[trch.number] = trch

    # TrCH 3 disabled, so TrCH 4 moves up
    script.send(model.trch_write_packet(3, *script.trchs[3].entries(enable=0)))
    script.flags()
    del script.trchs[3]

    # refused: a region over TrCH 1 in buffer 0, the cell and order of TrCH 2,
    # and TrCH 4 moved over TrCH 2 in buffer 1 or onto the order of TrCH 1
    write(Trch(21, 0, 5, 1, CONVOLUTIONAL_HALF, 8, 0, 20, 100), "cfg_reject")
    write(Trch(21, 0, 2, 1, CONVOLUTIONAL_HALF, 8, 3, 100, 64), "cfg_reject")
    write(Trch(4, 0, 4, 1, CONVOLUTIONAL_HALF, 0, 1, 5, 100), "cfg_reject")
    write(Trch(4, 0, 1, 1, CONVOLUTIONAL_HALF, 0, 2, 0, 100), "cfg_reject")

    # taken: the order and region of the disabled TrCH 3, the words of TrCH 1 in
    # another buffer, and TrCH 4 over its own old region with a new CRC
    write(Trch(21, 0, 3, 1, CONVOLUTIONAL_THIRD, 12, 1, 13, 200))
    write(Trch(22, 0, 5, 1, CONVOLUTIONAL_HALF, 8, 2, 10, 160))
    write(Trch(4, 0, 4, 1, CONVOLUTIONAL_HALF, 16, 2, 2, 96))

    # TrCH 0 enabled again with every field changed, then its old order taken
    write(Trch(0, 0, 6, 2, CONVOLUTIONAL_THIRD, 24, 0, 100, 240))
    write(Trch(23, 0, 0, 1, CONVOLUTIONAL_HALF, 16, 3, 100, 64))
    script.cell(0, 1500, 0, 0x2E1, 8)
    script.flags()

    # frames 8 and 9 with the new table
    table = {
        8: [(23, 1, 20), (1, 1, 60), (2, 1, 80), (21, 1, 40), (4, 1, 24), (22, 2, 30), (0, 1, 40)],
        9: [(23, 1, 30), (2, 1, 100), (21, 0, 0), (4, 1, 10), (22, 1, 50)],
    }

    def plan(cell, cfn):
        for number, count, size in table.get(cfn, []):
            script.tti(number, cfn, count, size)

    script.frames([0], 8, 9, plan)
    script.flags("eg_unbuilt", "tti_missing")
    return script


# peak workload

def workload():
    script = Script("workload", 6, "peak workload: every lane repeating, full TTI buffers, busy frame buffers")
    for cell in range(4):
        script.cell(cell, 2160, 68 * cell, 0x101 * (cell + 1) & 0x3FF, 0)
        for pair in range(2):
            number = 4 * cell + 2 * pair
            script.trch(number, cell, 2 * pair, 8, TURBO, 16, cell, 256 * pair, 5120)
            script.trch(number + 1, cell, 2 * pair + 1, 8, CONVOLUTIONAL_THIRD, 16, cell, 256 * pair + 160, 3072)
    script.flags()

    # turbo and convolutional TTIs alternate, sixteen of them filling the TTI buffers
    ttis = []
    for number in range(16):
        ttis.append((number, 4, 336) if number % 2 == 0 else (number, 2, 400))
    burst = sum(script.coded(number, count, size) for number, count, size in ttis)
    script.start(burst)

    # keep LANES TTIs open, one block from each in turn, and open the next as one closes
    waiting = list(ttis)
    open_ttis = []

    def open_next():
        while waiting and len(open_ttis) < model.LANES:
            number, count, size = waiting.pop(0)
            rest = script.tti(number, 0, count, size, send=1)
            if rest:
                open_ttis.append(rest)

    open_next()
    while open_ttis:
        for rest in list(open_ttis):
            script.send(rest.pop(0))
            if not rest:
                open_ttis.remove(rest)
                open_next()
    script.stop()
    script.flags()

    offsets = {0: 0, 1: 3, 2: 7, 3: 11}
    script.frames([0, 1, 2, 3], 0, 7, offsets=offsets,
                  hooks={(0, 0, 1): lambda: script.flags("eg_unbuilt")})
    script.flags("tti_missing")
    return script


# lanes

def lanes():
    script = Script("lanes", 7, "four single-block turbo TTIs back to back, each of the first on an idle lane, then TTIs dropped beside open ones and between two on one lane")
    script.cell(0, 11595, 0, 0x077, 0)
    for number in range(4):
        script.trch(number, 0, number, 4, TURBO, 16, number, 0, 11584)
    script.flags()

    burst = 4 * script.coded(0, 1, 3840)
    script.start(burst)
    for number in range(4):
        script.tti(number, 0, 1, 3840)
    script.stop()
    script.flags()
    script.frames([0], 0, 3, hooks={(0, 0, 1): lambda: script.flags("eg_unbuilt")})
    script.flags("tti_missing")
    drops(script)
    compaction(script)
    return script


def drops(script):
    """TTIs dropped while other TrCHs' TTIs are open, on every lane and on TrCH 16."""
    for number in range(4):
        script.send(model.trch_write_packet(number, *script.trchs[number].entries(enable=0)))
        del script.trchs[number]
    script.cell(1, 600, 400, 0x0F0, 0)
    for number in range(8, 11):
        script.trch(number, 1, number - 8, 1, TURBO, 16, number - 8, 0, 9088)
    for number in range(11, 14):
        script.trch(number, 1, number - 8, 1, CONVOLUTIONAL_HALF, 16, 3, 20 * (number - 11), 640)
    script.trch(16, 1, 6, 1, CONVOLUTIONAL_HALF, 16, 3, 60, 320)
    script.flags()

    # fill every lane with a long turbo block, open a TTI on each of them, then
    # disable the three coding TrCHs so that each lane drops a TTI
    for number in range(8, 11):
        script.tti(number, 0, 1, 3000)
    rests = [script.tti(number, 0, 2, 100, send=1) for number in range(11, 14)]
    for number in range(8, 11):
        script.send(model.trch_write_packet(number, *script.trchs[number].entries(enable=0)))
        del script.trchs[number]
    for rest in rests:
        for packet in rest:
            script.send(packet)
    script.idle()
    script.flags()

    # TrCH 16: a second block lost to a bad header, then the TTI sent again
    rest = script.tti(16, 0, 2, 50, send=1)
    script.send([rest[0][0] ^ 1] + rest[0][1:])
    script.tti(16, 0, 1, 50)
    script.idle()
    script.flags("hdr_error", "tti_closed")


def compaction(script):
    """A TTI dropped between two others on lane 0, so that its records close up
    over three entries, and the blocks behind it must land in the eighths that it
    freed and not on a block that still waits to be coded."""
    # lane 0 takes a long turbo block (eighths 0 to 3), lanes 1 and 2 one each,
    # then lane 0, the lowest free lane, a TTI of three code blocks (eighths 4 to
    # 6, records 1 to 3) and the first of four one-block transport blocks
    # (eighth 7, record 4). Dropping the middle TTI moves record 4 to entry 1.
    script.trch(20, 0, 0, 4, TURBO, 16, 0, 0, 11584)
    script.trch(21, 0, 1, 4, TURBO, 16, 1, 0, 11584)
    script.trch(22, 0, 2, 4, TURBO, 16, 2, 0, 11584)
    script.trch(23, 0, 3, 2, CONVOLUTIONAL_HALF, 16, 3, 100, 2600)
    script.trch(24, 0, 4, 2, CONVOLUTIONAL_HALF, 16, 3, 200, 3400)
    script.flags()
    for number in range(20, 23):
        script.tti(number, 8, 1, 3000)
    script.tti(23, 8, 2, 600)
    script.wait(300)
    rest = script.tti(24, 8, 4, 400, send=1)
    script.wait(200)
    script.send(model.trch_write_packet(23, *script.trchs[23].entries(enable=0)))
    del script.trchs[23]
    for packet in rest:
        script.send(packet)
    script.idle()
    script.flags()

    # the three blocks behind the dropped TTI fill eighths 4 to 6, and every
    # coded bit of the last TTI reaches the frames
    script.frames([0], 8, 11, hooks={(0, 8, 1): lambda: script.flags("eg_unbuilt")})
    script.flags("tti_missing")


# reset

def reset():
    script = Script("reset", 8, "clock-domain reset in mid-traffic and recovery")
    script.cell(0, 300, 0, 0x011, 0)
    script.trch(0, 0, 0, 1, CONVOLUTIONAL_THIRD, 12, 0, 0, 240)
    script.tti(0, 0, 1, 40)
    script.idle()
    script.frames([0], 0, 1, lambda cell, cfn: script.tti(0, 1, 1, 48) if cfn == 1 else None)
    script.flags("eg_unbuilt", "tti_missing")

    # reset in the middle of a packet, then stray payload words
    packet = script.tti(0, 3, 1, 60, send=0)[0]
    script.send(packet[:5], last_on=99)
    script.reset(20)
    script.request(0, 1, 1)
    script.send([0x00C0FFEE, 0x12345678], last_on=1)
    # hdr_error is left unchecked: the words dropped after a reset need not set it
    script.flags("eg_unbuilt", mask=model.FLAG_MASK & ~(1 << model.FLAG_BIT["hdr_error"]))

    # configuration again, then a frame
    script.cell(0, 300, 0, 0x022, 3)
    script.trch(0, 0, 0, 1, CONVOLUTIONAL_THIRD, 12, 0, 0, 240)
    script.tti(0, 3, 1, 40)
    script.idle()
    script.frames([0], 3, 3)
    script.flags("eg_unbuilt", "tti_missing")
    return script


# peak workload with frames going out

# blocks and block size of each TTI, about 5% of the bits repeated
PEAK_TURBO = (4, 389)
PEAK_CONVOLUTIONAL = (2, 464)


def peak():
    script = Script("peak", 9, "peak workload with frames going out: every lane repeating while frame builds and slot reads of all four cells run")
    for cell in range(4):
        script.cell(cell, 2160, 68 * cell, 0x101 * (cell + 1) & 0x3FF, 0)
        for pair in range(2):
            number = 4 * cell + 2 * pair
            script.trch(number, cell, 2 * pair, 8, TURBO, 16, cell, 256 * pair, 5120)
            script.trch(number + 1, cell, 2 * pair + 1, 8, CONVOLUTIONAL_THIRD, 16, cell, 256 * pair + 160, 3072)
    script.flags()

    def cell_ttis(cell):
        return [(number,) + (PEAK_TURBO if number % 2 == 0 else PEAK_CONVOLUTIONAL)
                for number in range(4 * cell, 4 * cell + 4)]

    # keep LANES TTIs open, one block from each in turn, and open the next as one closes
    def send_ttis(ttis, cfn):
        waiting = list(ttis)
        open_ttis = []

        def open_next():
            while waiting and len(open_ttis) < model.LANES:
                number, count, size = waiting.pop(0)
                rest = script.tti(number, cfn, count, size, send=1)
                if rest:
                    open_ttis.append(rest)

        open_next()
        while open_ttis:
            for rest in list(open_ttis):
                script.send(rest.pop(0))
                if not rest:
                    open_ttis.remove(rest)
                    open_next()

    # send and code the TTIs of CFN 0 before the window
    first = [tti for cell in range(4) for tti in cell_ttis(cell)]
    send_ttis(first, 0)
    script.idle()

    # Build frames 5 and 6 of cells 0 to 2, and 6 and 7 of cell 3, which frees the
    # regions of cell 3. The first request of each cell is unbuilt.
    for cell in range(3):
        script.request(cell, 0, 4)
        script.request(cell, 0, 5)
    script.request(3, 0, 5)
    script.request(3, 0, 6)
    script.flags("eg_unbuilt")

    # read frame 5, and queue the later slot reads in spreader order
    for slot in range(1, 15):
        for cell in range(3):
            script.request(cell, slot, 5)
    queues = {cell: [(6, slot) for slot in range(15)] for cell in range(3)}
    queues[3] = [(6, slot) for slot in range(1, 15)] + [(7, slot) for slot in range(15)]

    def read(cell):
        cfn, slot = queues[cell].pop(0)
        script.request(cell, slot, cfn)

    # Read the slots of every cell in turn while a build runs. The next cell to
    # build reads to the end of its frame, so that its slot-0 request can follow
    # the next TTIs at once.
    def read_round(next_cell, count):
        reads = {cell: 0 for cell in range(4)}
        while True:
            done = True
            for cell in range(4):
                queue = queues[cell]
                if not queue or queue[0][1] == 0:
                    continue
                if cell == next_cell or reads[cell] < count:
                    read(cell)
                    reads[cell] += 1
                    done = False
            if done:
                return

    # Send the TTIs of CFN 8 one cell at a time. The build of a cell's frame 7
    # frees its regions, and runs while the lanes code the cell before it.
    second = {cell: cell_ttis(cell) for cell in range(4)}
    burst = sum(script.coded(number, count, size) for cell in range(4) for number, count, size in second[cell])
    script.start(burst)
    send_ttis(second[3], 8)
    for cell in range(4):
        # slot 0 starts the build
        read(cell)
        read_round(cell + 1, 4)
        # Frame 8 of cell 3 reads the TTIs sent first, which the model takes as
        # written only once the lanes are seen idle. The lanes are idle by the end
        # of the build, so one STATUS read does.
        if cell == 2:
            script.settle_builds()
            script.idle()
        if cell < 3:
            send_ttis(second[cell], 8)
    script.stop()
    script.flags()

    # read the rest of frames 6 and 7, then frame 8 of every cell
    for cell in range(3):
        queues[cell] += [(7, slot) for slot in range(15)]
    for cell in range(4):
        queues[cell] += [(8, slot) for slot in range(15)]
    while any(queues.values()):
        for cell in range(4):
            if queues[cell]:
                read(cell)
    script.flags()
    return script


CASES = [smoke, conv, turbo, cells, errors, workload, lanes, reset, peak]


def main(names):
    os.makedirs(CASE_DIRECTORY, exist_ok=True)
    selected = [case for case in CASES if not names or case.__name__ in names]
    for case in selected:
        print("generating %s" % case.__name__, flush=True)
        script = case()
        path = script.write()
        counts = script.counts
        summary = "%d records, %d SEND, %d REQ, %d WORD, about %d cycles" % (
            len(script.records), counts.get(SEND, 0), counts.get(REQ, 0),
            counts.get(WORD, 0), script.cycles)
        if script.burst_bits:
            summary += ", burst of %d coded bits" % script.burst_bits
        print("  %s: %s" % (os.path.relpath(path), summary), flush=True)


if __name__ == "__main__":
    main(sys.argv[1:])
