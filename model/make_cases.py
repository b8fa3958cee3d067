#!/usr/bin/env python3
# Scene files for the slice testbench

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rop_model as model

# Every scene is a list of 264-bit records, one per line in hex, read with $readmemh.
# The record kind is in bits [263:256].
#
#   kind  name    payload
#   01    STATE   [2:0] entry, [63:32] control, [95:64] constant, [127:96] control read back,
#                 [159:128] constant read back
#   02    TOKEN   [31:0] order_data, [47:32] idle cycles before it is offered,
#                 [63:48] quad ordinal + 1 that must be accepted first (0: none)
#   03    QUAD    [183:0] quad_data, [199:184] token index (FFFF: no token),
#                 [215:200] cycles after its token is accepted (0: the run's advance), [216] exact
#   04    RUN     [7:0] flags, [31:16] first and [47:32] last accepted quad of the throughput
#                 window, [55:48] probe kind, [71:56] least throughput of the window in
#                 thousandths of a sample per lane per cycle
#   05    FLUSH   [0] offer the next batch's tokens while the flush runs
#   06    BIST    [20:0] expected BIST_RESULT, [32] offer the next batch's tokens while it runs,
#                 [33] the start must be refused because the cache holds a line
#   07    INIT    [21:0] line, then eight DATA records (beats 0 to 7)
#   08    DATA    [255:0] beat
#   09    FILL    [21:0] line, [47:32] epoch: the next fill request of that epoch
#   0A    VICTIM  [21:0] line, [47:32] epoch, then eight DATA records
#   0B    FINAL   [21:0] line, then eight DATA records: L2 content at the end
#   0C    MARK    [223:0] label in ASCII, printed as progress
#   0D    CONFIG  [15:0] L2 latency, [23:16] request ready %, [31:24] response valid %,
#                 [47:32] advance, [63:48] jitter, [71:64] lanes of the slice
#   0E    RESET   [7:0] kind, armed for the next RUN
#   0F    READ    [7:0] address, [63:32] expected value, [95:64] compare mask
#   10    WRITE   [7:0] address, [63:32] value
#   11    SWEEP   [7:0] address, [63:32] old value, [95:64] new value, [127:96] value after a
#                 core reset, [135:128] reset kind, [143:136] ring edge offset,
#                 [144] read (the reset hits a read fetch instead of a write)
#   12    LOOSE   [0] 1: from here the order of fills and the data of write-backs are not
#                 predicted, 0: predicted again (after a flush)
#   13    RING    ring reset alone, which leaves the core and its cache as they are
#   14    RACE    BIST start with the next batch's token offered [15:0] tenths of a ns after
#                 the header is taken, [16] last of a sweep, [52:32] expected BIST_RESULT.
#                 The outcome is checked against the edges of the interface, not predicted.
#   15    FLUSH RACE  flush command with the next batch's single token offered [15:0] tenths of a
#                 ns after the header is taken, [16] last of a sweep. The outcome is checked
#                 against the edges of the interface, not predicted.
#   20    RESET AT  core reset for the next RUN, rst_n first sampled low [31:16] - 256 edges
#                 after the acceptance of [63:32], a token if [8] is set, else a quad
#
# Fields of the scoreboard review runs: TOKEN [64] alias, order_ready must stay low from the
# seventh edge after its acceptance until its quad arrives; QUAD [232:217] quad ordinal + 1
# that must be accepted first, [248:233] least cycles after that quad's acceptance; RUN flag
# 32 same-sample spacing probe, [79:72] younger quad's acceptance - 128 relative to the
# blocker's retirement, [80] blocker killed; flag 64 credit count, [95:88] 1 at distinct
# positions, 2 at one position; flag 128 core reset with both links offered, [79:72] phase of
# rst_n in percent of a period. RUN [96] killed quad of a waiting token: the batch's first
# quad pins the set, the second is killed, and its line [118:97] must not be filled if the
# kill comes by the replay's read edge. RUN [135:128] chain of parked quads: the batch's first
# [135:128] tokens share a position and a sample, the rest of its first 64 fill the table, and
# the same number again wait for the chain to retire. RUN [143:136] chains and [151:144] quads
# a chain: several such chains, whose tokens come first by rank, and others up to 64 tokens.
# RUN [159:152] refused pick: the third token's acceptance edge relative to a (the edge that
# takes the batch's second quad) + 8, [167:160] the edge of its quad relative to a.
#   FF    END
#
# RUN flags: 1 release-to-write probe, 2 throughput window, 4 first token in the first cycle
# after the reset that ends the previous RUN, 8 flush and BIST commands must be refused
# while the batch's tokens are live, 16 the window must reach the least throughput.

STATE, TOKEN, QUAD, RUN, FLUSH, BIST, INIT, DATA, FILL, VICTIM, FINAL, MARK, CONFIG, RESET, \
    READ, WRITE, SWEEP, LOOSE, RING, RACE, FLUSH_RACE = range(1, 22)
END = 0xFF

RUN_PROBE = 1
RUN_WINDOW = 2
RUN_FIRST_CYCLE = 4
RUN_REFUSE = 8
RUN_FLOOR = 16

PROBE_SINGLE = 1
PROBE_MSAA = 2
PROBE_PARKED = 3

RESET_MID_FILL = 1
RESET_MID_EVICT = 2
RESET_RING = 3
RESET_BOTH = 4
RESET_AT = 5
RESET_LINKS = 6

SWEEP_CORE = 1
SWEEP_RING = 2
SWEEP_BOTH = 3

NO_TOKEN = 0xFFFF
LANES = 2
HOLD_SLOTS = 32

SRC_OVER = model.make_control(6, 7, 0, 1, 7, 0, 1, 0xF)
OVERWRITE = model.make_control(1, 0, 0, 1, 0, 0, 0, 0xF)
ADDITIVE = model.make_control(1, 1, 0, 1, 1, 0, 1, 0xF)
MULTIPLY = model.make_control(4, 0, 0, 8, 0, 0, 1, 0xF)
PREMULTIPLIED = model.make_control(1, 7, 0, 1, 7, 0, 1, 0xF)
DARKEN = model.make_control(0, 0, 3, 0, 0, 3, 1, 0xF)
SUBTRACT = model.make_control(1, 1, 2, 1, 1, 1, 1, 0x7)
CONSTANT_MIX = model.make_control(10, 11, 0, 12, 13, 0, 1, 0xF)

COMMON_STATES = [SRC_OVER, OVERWRITE, ADDITIVE, MULTIPLY, PREMULTIPLIED, DARKEN, SUBTRACT,
                 CONSTANT_MIX]
ORDERED_STATES = [SRC_OVER, OVERWRITE, SUBTRACT, CONSTANT_MIX,
                  model.make_control(1, 1, 1, 1, 1, 2, 1, 0xF),
                  model.make_control(5, 2, 0, 9, 6, 0, 1, 0xB),
                  model.make_control(14, 3, 0, 14, 4, 0, 1, 0xF),
                  model.make_control(8, 6, 4, 2, 1, 3, 1, 0xE)]


def record(kind, payload=0):
    return (kind << 256) | payload


def encode_token(qx, qy, seq):
    return (qx & 0xFFF) | ((qy & 0xFFF) << 12) | ((seq & 0xFF) << 24)


def encode_quad(qx, qy, seq, colors, coverage, state):
    data = 0
    for pixel in range(4):
        data |= (colors[pixel] & 0xFFFF_FFFF) << (32 * pixel)
    data |= (coverage & 0xFFFF) << 128
    data |= (qx & 0xFFF) << 144
    data |= (qy & 0xFFF) << 156
    data |= (seq & 0x1FFF) << 168
    data |= (state & 7) << 181
    return data


class Scene:
    def __init__(self, name, seed, title):
        self.name = name
        self.title = title
        self.rng = random.Random(seed)
        self.slice = model.Slice()
        self.records = []
        self.initial = {}
        self.tokens = 0
        self.quads = 0
        self.epoch = 0
        self.touched = set()
        self.armed = None
        self.sequence = 0
        self.loose = False
        self.quad_records = {}
        self.mark(title)

    # Scene records

    def mark(self, text):
        label = text.encode("ascii")[:28]
        self.records.append(record(MARK, int.from_bytes(label, "little")))

    def config(self, latency=20, request_ready=100, response_valid=100, advance=40, jitter=0):
        payload = latency | (request_ready << 16) | (response_valid << 24) | (advance << 32) \
            | (jitter << 48) | (LANES << 64)
        self.records.append(record(CONFIG, payload))

    def state(self, entry, control, constant):
        self.slice.registers.write(model.BLEND_CTRL + entry, control)
        self.slice.registers.write(model.BLEND_CONST + entry, constant)
        control_read = self.slice.registers.read(model.BLEND_CTRL + entry)
        constant_read = self.slice.registers.read(model.BLEND_CONST + entry)
        payload = entry | (control << 32) | (constant << 64) | (control_read << 96) \
            | (constant_read << 128)
        self.records.append(record(STATE, payload))

    def states(self, controls):
        for entry, control in enumerate(controls):
            self.state(entry, control, self.rng.getrandbits(32))

    def read(self, address, expected=None, mask=0xFFFF_FFFF):
        if expected is None:
            expected = self.slice.registers.read(address)
        self.records.append(record(READ, address | (expected << 32) | (mask << 64)))

    def status(self):
        """Reads STATUS at idle: busy bits clear, done and sticky bits as the model has them."""
        self.read(model.STATUS, self.slice.status(), 0x33F)

    def write(self, address, value):
        self.slice.registers.write(address, value)
        if address == model.ERROR_CLEAR:
            self.slice.clear_errors(value)
        self.records.append(record(WRITE, address | (value << 32)))

    def ensure_line(self, line):
        if line in self.initial:
            return
        content = bytes(self.rng.getrandbits(8) for _ in range(model.LINE_BYTES))
        self.initial[line] = content
        self.slice.add_line(line, content)

    def next_sequence(self, step=1):
        self.sequence = (self.sequence + step) & 0x1FFF
        return self.sequence

    def color(self):
        values = []
        for _ in range(4):
            if self.rng.random() < 0.25:
                values.append(self.rng.choice([0, 1, 127, 128, 254, 255]))
            else:
                values.append(self.rng.getrandbits(8))
        return model.pack(values)

    def item(self, qx, qy, coverage, state, seq=None, colors=None, gap=0, after_quad=None,
             delay=0, exact=False):
        """Adds a token and its quad; returns the quad's ordinal."""
        if seq is None:
            seq = self.sequence
        if colors is None:
            colors = [self.color() for _ in range(4)]
        line = model.line_address(qx, qy)
        self.ensure_line(line)
        self.touched.add(line)
        victims_before = len(self.slice.victims)
        if self.slice.token(qx, qy) == "miss" and not self.loose:
            self.records.append(record(FILL, line | (self.epoch << 32)))
        for victim, content in self.slice.victims[victims_before:]:
            if not self.loose:
                self.add_line_records(VICTIM, victim, content, self.epoch)
        self.slice.quad(qx, qy, colors, coverage, state)
        after = 0 if after_quad is None else after_quad + 1
        token_payload = encode_token(qx, qy, seq) | (gap << 32) | (after << 48)
        self.records.append(record(TOKEN, token_payload))
        quad_payload = encode_quad(qx, qy, seq, colors, coverage, state) \
            | (self.tokens << 184) | (delay << 200) | (int(exact) << 216)
        self.records.append(record(QUAD, quad_payload))
        self.tokens += 1
        self.quads += 1
        return self.quads - 1

    def orphan(self, qx, qy, coverage, state):
        self.slice.no_token = True
        colors = [self.color() for _ in range(4)]
        quad_payload = encode_quad(qx, qy, self.sequence, colors, coverage, state) \
            | (NO_TOKEN << 184)
        self.records.append(record(QUAD, quad_payload))
        self.quads += 1

    def add_line_records(self, kind, line, content, epoch=0):
        self.records.append(record(kind, line | (epoch << 32)))
        for beat in model.beats_of(content):
            self.records.append(record(DATA, beat))

    def run(self, flags=0, window=None, probe=0, floor=0):
        if flags & RUN_REFUSE:
            self.slice.refused = True
        first, last = window if window else (0, 0)
        payload = flags | (first << 16) | (last << 32) | (probe << 48) | (floor << 56)
        self.records.append(record(RUN, payload))
        if self.armed in (RESET_MID_FILL, RESET_MID_EVICT, RESET_BOTH, RESET_AT, RESET_LINKS):
            self.slice.core_reset(self.touched)
            self.touched = set()
            self.epoch += 1
        self.armed = None

    def arm_reset(self, kind):
        self.armed = kind
        self.records.append(record(RESET, kind))

    def bist_race(self, delay_tenths, last, qx, qy):
        """BIST start on an empty cache against one token. BIST_RESULT and STATUS bit 1 come
        out the same whichever way the start goes, since BIST has already run and passed."""
        assert self.slice.bist_done and self.slice.empty()
        payload = delay_tenths | (int(last) << 16) | (model.BIST_ALL_PASS << 32)
        self.records.append(record(RACE, payload))
        self.item(qx, qy, 0xFFFF, self.rng.randrange(8), seq=self.next_sequence())
        self.run()
        self.write(model.ERROR_CLEAR, 0x200)
        self.flush()

    def flush_race(self, delay_tenths, last, qx, qy, quad_delay):
        """Flush command on an empty cache against one token at a cold line, whose quad comes
        quad_delay cycles after the token. Whichever way the command goes, the line is written
        back once, with the quad blended: by this flush if the token is served before it, else
        by the flush that ends the step."""
        assert self.slice.empty() and not self.slice.resident(qx, qy)
        self.records.append(record(FLUSH_RACE, delay_tenths | (int(last) << 16)))
        self.item(qx, qy, 0xFFFF, self.rng.randrange(8), seq=self.next_sequence(),
                  delay=quad_delay)
        self.run()
        self.write(model.ERROR_CLEAR, 0x200)
        self.flush()

    def ring_reset(self):
        self.records.append(record(RING))

    def set_loose(self, loose):
        self.loose = loose
        self.records.append(record(LOOSE, int(loose)))

    def flush(self, overlap=False):
        written = self.slice.flush()
        for line, content in written:
            if not self.loose:
                self.add_line_records(VICTIM, line, content, self.epoch)
        self.records.append(record(FLUSH, int(overlap)))
        self.touched = set()

    def bist(self, overlap=False, result=model.BIST_ALL_PASS):
        """A start on a cache that holds a line is expected to be refused."""
        refused = not self.slice.bist()
        self.records.append(record(BIST, result | (int(overlap) << 32) | (int(refused) << 33)))

    def sweep(self, address, old, new, kind, offset, read=False):
        after_reset = model.Registers().read(address)
        payload = address | (old << 32) | (new << 64) | (after_reset << 96) \
            | (kind << 128) | (offset << 136) | (int(read) << 144)
        self.records.append(record(SWEEP, payload))
        if kind != SWEEP_RING:
            self.slice.core_reset(self.touched)
            self.touched = set()
            self.epoch += 1

    def save(self, folder):
        lines = []
        for line in sorted(self.initial):
            content = self.initial[line]
            lines.append(record(INIT, line))
            lines.extend(record(DATA, beat) for beat in model.beats_of(content))
        for line in sorted(self.initial):
            if line in self.slice.unknown:
                continue
            assert self.slice.tags[model.line_set(line)] != line, "scene must end flushed"
            lines.append(record(FINAL, line))
            lines.extend(record(DATA, beat) for beat in model.beats_of(self.slice.l2[line]))
        lines.extend(self.records)
        lines.append(record(END))
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by model/make_cases.py from the reference model; do not edit\n")
            handle.write("// %s\n" % self.title)
            for value in lines:
                handle.write("%066x\n" % value)
        print("make_cases: %s, %d records, %d tokens, %d lines" %
              (path, len(lines), self.tokens, len(self.initial)))

    # Common patterns

    def region_positions(self, qx0, qy0, width=16, height=16):
        return [(qx0 + x, qy0 + y) for y in range(height) for x in range(width)]

    def warm(self, positions, state=0):
        """Touches each position once with a fully covered quad, then runs the batch."""
        for qx, qy in positions:
            self.item(qx, qy, 0xFFFF, state, seq=self.next_sequence())
        self.run()

    def probe(self, kind, qx0, qy0):
        """A batch that fills the token table with hits, then sends one quad (or a blocked pair).

        Every token is at its own resident position, so none needs a hold slot and the table
        alone closes order_ready. The measured quads are the batch's first quads.
        """
        positions = self.region_positions(qx0, qy0)
        for qx, qy in positions:
            assert self.slice.resident(qx, qy), "probe needs a resident region"
        self.rng.shuffle(positions)
        count = 80
        measured = []
        if kind == PROBE_PARKED:
            qx, qy = positions.pop()
            first = self.item(qx, qy, 0x1111, 1, seq=self.next_sequence(), exact=True)
            second = self.item(qx, qy, 0x1111, 0, seq=self.next_sequence(), exact=True)
            measured = [first, second]
            count -= 2
        else:
            qx, qy = positions.pop()
            coverage = 0xFFFF if kind == PROBE_MSAA else 0x1111
            measured = [self.item(qx, qy, coverage, 1, seq=self.next_sequence(), exact=True)]
            count -= 1
        for qx, qy in positions[:count]:
            self.item(qx, qy, 0x1111 << self.rng.randrange(4), self.rng.randrange(8),
                      seq=self.next_sequence())
        self.run(RUN_PROBE, probe=kind)
        return measured


# Scenes

def permutation_passes(rng, positions, passes, spacing):
    """Concatenated permutations in which a position recurs no sooner than spacing quads."""
    order = []
    for _ in range(passes):
        candidate = positions[:]
        rng.shuffle(candidate)
        recent = set(order[-spacing:])
        early = [position for position in candidate if position not in recent]
        rest = early[spacing:] + [position for position in candidate if position in recent]
        rng.shuffle(rest)
        order.extend(early[:spacing] + rest)
    return order


def workload_coverage(rng):
    """LANES pairs per quad, so that one quad per cycle fills every lane."""
    if LANES > 4:
        return 0xFFFF
    sample = rng.randrange(4)
    coverage = 0
    for pixel in rng.sample(range(4), LANES):
        coverage |= 1 << (4 * pixel + sample)
    return coverage


def workload(folder):
    scene = Scene("workload", 101, "sustained workload")
    scene.config(latency=24, request_ready=85, response_valid=85, advance=40, jitter=0)
    scene.states(COMMON_STATES)
    qx0, qy0 = 64, 32
    positions = scene.region_positions(qx0, qy0)
    order = permutation_passes(scene.rng, positions, 16, 48)
    count = len(order)
    primitive_left = 0
    for qx, qy in order:
        if primitive_left == 0:
            scene.next_sequence()
            primitive_left = scene.rng.randint(1, 8)
        primitive_left -= 1
        scene.item(qx, qy, workload_coverage(scene.rng), scene.rng.randrange(8))
    scene.mark("steady window")
    scene.run(RUN_WINDOW, window=(3 * 256, count - 64))
    scene.mark("release-to-write probe")
    scene.probe(PROBE_SINGLE, qx0, qy0)
    scene.probe(PROBE_MSAA, qx0, qy0)
    scene.mark("flush")
    scene.flush()
    scene.save(folder)


def blend_controls(rng):
    """Every factor with every equation, as source and as destination, in both channels."""
    controls = []
    for index in range(128):
        color_equation = index >> 4
        color_src = index & 15
        color_dst = (index * 5 + 3) & 15
        alpha_equation = (color_equation + 3) & 7
        alpha_src = (index * 3 + 7) & 15
        alpha_dst = (index * 7 + 1) & 15
        mask = 0xF if rng.random() < 0.75 else rng.randrange(16)
        upper = rng.randrange(32)
        controls.append(model.make_control(color_src, color_dst, color_equation, alpha_src,
                                           alpha_dst, alpha_equation, 1, mask, upper))
    for index in range(16):
        control = rng.getrandbits(32)
        if index < 8:
            control &= ~(1 << 22)
        controls.append(control)
    return controls


def blend(folder):
    scene = Scene("blend", 202, "blend factors and equations")
    scene.config(latency=16, request_ready=70, response_valid=70, advance=24, jitter=12)
    controls = blend_controls(scene.rng)
    qx0, qy0 = 0, 0
    position = 0
    for start in range(0, len(controls), 8):
        scene.mark("blend states %d to %d" % (start, start + 7))
        for entry in range(8):
            constant = scene.color()
            scene.state(entry, controls[start + entry], constant)
        for entry in range(8):
            for _ in range(4):
                qx = qx0 + (position % 32)
                qy = qy0 + (position // 32)
                position += 1
                coverage = 0xFFFF if scene.rng.random() < 0.8 else scene.rng.getrandbits(16)
                scene.item(qx, qy, coverage, entry, seq=scene.next_sequence())
        scene.run()
    scene.mark("release-to-write probe")
    region = (64, 64)
    scene.warm(scene.region_positions(*region)[:128], state=1)
    scene.warm(scene.region_positions(*region)[128:], state=2)
    scene.probe(PROBE_MSAA, *region)
    scene.mark("flush")
    scene.flush()
    scene.save(folder)


def order(folder):
    scene = Scene("order", 303, "per-sample ordering")
    scene.config(latency=20, request_ready=80, response_valid=80, advance=20, jitter=24)
    for entry, control in enumerate(ORDERED_STATES):
        scene.state(entry, control, scene.color())

    # alias tokens 256 primitives apart
    alias_cases = [(0x010, 0x110, "after"), (0x210, 0x310, "waiting"), (0x1F10, 0x0010, "wrap"),
                   (0x0A5, 0x1A5, "waiting")]
    for index, (older, newer, arrival) in enumerate(alias_cases):
        scene.mark("alias %03x %03x %s" % (older, newer, arrival))
        qx, qy = 200 + 2 * index, 100
        first = scene.item(qx, qy, 0xFFFF, 0, seq=older, exact=True,
                           delay=60 if arrival != "after" else 4)
        if arrival == "after":
            scene.item(qx, qy, 0xFFFF, 1, seq=newer, after_quad=first)
        else:
            # the younger quad may arrive first if the slice accepts its token
            scene.item(qx, qy, 0x0F0F, 2, seq=newer)
        scene.item(qx + 1, qy, 0xFFFF, 0, seq=(newer + 1) & 0x1FFF)
        scene.sequence = (newer + 1) & 0x1FFF
        scene.run()

    # The older quad of an alias pair arrives first and parks under the younger token's entry.
    # The younger quad then moves that record to the older token, and it covers one sample of
    # the older quad, so it must wait for it. One pair for each sample bit.
    scene.mark("alias older quad first")
    for bit in range(16):
        qx, qy = 208 + bit % 8, 100 + bit // 8
        older = scene.next_sequence()
        scene.item(qx, qy, 0xFFFF, 1, seq=older, delay=8, exact=True)
        scene.item(qx, qy, 1 << bit, 0, seq=(older + 256) & 0x1FFF, delay=40, exact=True)
        scene.run()
    scene.sequence = (scene.sequence + 256) & 0x1FFF

    # Three live tokens with one position and sequence bits, their quads in token order. The
    # tokens are back to back, so all three are accepted before order_ready falls. The table
    # is filled in acceptance order. With one more token after each triple, sixteen triples
    # start at every fourth entry, and two extra tokens shift the next sixteen by two entries,
    # so that each pair of entries 2i and 2i + 1 once holds two tokens of a triple.
    scene.mark("three tokens one sequence")

    # the triples and the other tokens lie in lines of their own sets
    def filler(index):
        scene.item(224 + index % 8, 100 + index // 8, 0x1111 << (index % 4), 4,
                   seq=scene.next_sequence())

    fillers = 0
    if scene.tokens % 2 != 0:
        filler(fillers)
        fillers += 1
    for index in range(32):
        if index == 16:
            filler(fillers)
            filler(fillers + 1)
            fillers += 2
        qx, qy = 216 + index % 8, 100 + index // 8
        first = scene.next_sequence()
        for step in range(3):
            scene.item(qx, qy, 0xFFFF, step, seq=(first + 256 * step) & 0x1FFF, delay=24,
                       exact=True)
        filler(fillers)
        fillers += 1
    scene.sequence = (scene.sequence + 512) & 0x1FFF
    scene.run()

    # overlapping quads out of order
    scene.mark("overlap out of order")
    positions = scene.region_positions(32, 32, 4, 4)
    for _ in range(400):
        qx, qy = scene.rng.choice(positions)
        if scene.rng.random() < 0.3:
            coverage = 0xFFFF
        else:
            coverage = scene.rng.getrandbits(16) | (1 << scene.rng.randrange(16))
        scene.item(qx, qy, coverage, scene.rng.randrange(8), seq=scene.next_sequence())
    scene.run()

    # two quads on different samples of one pixel, close together
    scene.mark("one pixel two samples")
    qx, qy = 40, 40
    for gap in range(0, 14):
        for first_sample, second_sample in [(0, 1), (1, 0), (2, 3), (0, 2), (3, 1)]:
            pixel = scene.rng.randrange(4)
            delay = 30
            scene.item(qx, qy, 1 << (4 * pixel + first_sample), 1, seq=scene.next_sequence(),
                       delay=delay, exact=True)
            scene.item(qx, qy, 1 << (4 * pixel + second_sample), 2, seq=scene.next_sequence(),
                       delay=delay + gap, exact=True, gap=0)
            qx += 1
            if qx == 56:
                qx = 40
                qy += 1
        scene.run()

    # A younger quad that arrives first waits for the older token at its position. The older
    # token stands 1 to 7 entries below it, and over 64 pairs the younger token takes every
    # entry of the table, so that each group and column of eight holds the matched entry.
    scene.mark("younger first at every entry")
    pair_positions = scene.region_positions(64, 32, 16, 4)
    filler_positions = scene.region_positions(64, 36, 16, 1)
    scene.warm(pair_positions + filler_positions)
    for distance in range(1, 8):
        between = distance - 1
        after = distance % 2
        for index, (qx, qy) in enumerate(pair_positions):
            older = ordered_item(scene, qx, qy, 0xFFFF, OLDER_STATE, seq=scene.next_sequence(),
                                 delay=1, exact=True)
            filler_items(scene, filler_positions, between, delay=6)
            coverage = scene.rng.getrandbits(16) | (1 << scene.rng.randrange(16))
            younger = scene.item(qx, qy, coverage, YOUNGER_STATE, seq=scene.next_sequence(),
                                 delay=4, exact=True)
            follow(scene, older, younger, 2 + index % 6)
            filler_items(scene, filler_positions, after, delay=6)
        scene.run()

    # The same sweep with three tokens of one sequence in place of the younger token. The
    # first of their quads goes to the oldest of the three, which must then wait for the
    # older token below it.
    scene.mark("three tokens behind an older")
    for distance in range(1, 8):
        between = distance - 1
        after = distance % 2
        for index, (qx, qy) in enumerate(pair_positions):
            older = ordered_item(scene, qx, qy, 0xFFFF, OLDER_STATE, seq=scene.next_sequence(),
                                 delay=1, exact=True)
            filler_items(scene, filler_positions, between, delay=6)
            first = scene.next_sequence()
            triple = []
            for step in range(3):
                coverage = scene.rng.getrandbits(16) | (1 << scene.rng.randrange(16))
                triple.append(ordered_item(scene, qx, qy, coverage, step,
                                           seq=(first + 256 * step) & 0x1FFF, delay=12,
                                           exact=True))
            follow(scene, triple[1], triple[0])
            follow(scene, triple[2], triple[1])
            follow(scene, older, triple[0], 2 + index % 6)
            filler_items(scene, filler_positions, after, delay=6)
        scene.run()
    scene.sequence = (scene.sequence + 512) & 0x1FFF

    # An alias pair arrives older primitive first, so its record moves to the older token. A
    # token taken between the two covers one sample of the moved quad, and its quad, which
    # arrives after the pair, must wait for the moved quad. One case for each sample bit.
    scene.mark("moved record, one sample")
    spots = scene.region_positions(64, 40, 16, 1)
    scene.warm(spots)
    for bit in range(16):
        qx, qy = spots[bit]
        older = scene.next_sequence()
        first = ordered_item(scene, qx, qy, 0xFFFF, OLDER_STATE, seq=older, delay=4, exact=True)
        between = ordered_item(scene, qx, qy, 1 << bit, 2, seq=scene.next_sequence(), delay=1,
                               exact=True)
        second = ordered_item(scene, qx, qy, 0xFFFF & ~(1 << bit), YOUNGER_STATE,
                              seq=(older + 256) & 0x1FFF, delay=1, exact=True)
        follow(scene, second, first, 3)
        follow(scene, between, second, 2)
        scene.run()
    scene.sequence = (scene.sequence + 256) & 0x1FFF

    # The younger token of an alias pair waits in the order skid behind one to four
    # allocations, and its quad arrives first, one to six cycles after the token. Every miss
    # evicts the line of the case before, so that each one allocates.
    scene.mark("alias behind allocations")
    spots = scene.region_positions(80, 40, 16, 2)
    scene.warm(spots)
    miss_lines = [cold_positions(96, 48, 4), cold_positions(112, 48, 4)]
    case = 0
    for misses in range(1, 5):
        for advance in range(1, 7):
            qx, qy = spots[case]
            older = scene.next_sequence()
            first = ordered_item(scene, qx, qy, 0xFFFF, OLDER_STATE, seq=older, delay=1,
                                 exact=True)
            for miss_x, miss_y in miss_lines[case % 2][:misses]:
                scene.item(miss_x, miss_y, 0x0001, 1, seq=scene.next_sequence(), delay=30,
                           exact=True)
            second = ordered_item(scene, qx, qy, 0x1248, YOUNGER_STATE,
                                  seq=(older + 256) & 0x1FFF, delay=advance, exact=True)
            follow(scene, first, second, 6)
            scene.run()
            case += 1
    scene.sequence = (scene.sequence + 256) & 0x1FFF

    # An older token's quad of one slot is written while an alias pair behind it is paired.
    # The older primitive's quad of the pair parks first, and the younger one arrives 4 to 16
    # cycles after the older token's quad, so that the retirement wakes the parked quad in
    # each cycle of the pairing.
    scene.mark("pairing against a retirement")
    spots = scene.region_positions(80, 42, 16, 1)
    scene.warm(spots)
    for index, offset in enumerate(range(4, 17)):
        qx, qy = spots[index]
        blocker = ordered_item(scene, qx, qy, 0x0011, 5, seq=scene.next_sequence(), delay=1,
                               exact=True)
        older = scene.next_sequence()
        first = ordered_item(scene, qx, qy, 0xFFFF, OLDER_STATE, seq=older, delay=4, exact=True)
        second = ordered_item(scene, qx, qy, 0x1248, YOUNGER_STATE, seq=(older + 256) & 0x1FFF,
                              delay=1, exact=True)
        follow(scene, blocker, first, 2)
        follow(scene, second, blocker, offset)
        scene.run()
    scene.sequence = (scene.sequence + 256) & 0x1FFF

    # An alias pair on a line that misses. The first quad parks for the fill, and the second
    # arrives 10 to 49 cycles after it, so that the last fill beat wakes the parked quad in
    # each cycle of the pairing, with either quad first.
    scene.mark("pairing against a fill")
    cold = cold_positions(160, 160, 40)
    for first in ("older", "younger"):
        for index, gap in enumerate(range(10, 50)):
            qx, qy = cold[index]
            qx += 16 * (first == "younger")
            alias_pair(scene, qx, qy, first, gap, lead=4)
            scene.run()
    scene.sequence = (scene.sequence + 256) & 0x1FFF

    scene.mark("release-to-write probe")
    region = (96, 96)
    scene.warm(scene.region_positions(*region), state=1)
    scene.probe(PROBE_PARKED, *region)
    scene.probe(PROBE_SINGLE, *region)
    scene.mark("flush")
    scene.flush()
    scene.save(folder)


def msaa(folder):
    scene = Scene("msaa", 404, "MSAA and killed quads")
    scene.config(latency=20, request_ready=80, response_valid=80, advance=16, jitter=8)
    for entry, control in enumerate(ORDERED_STATES):
        scene.state(entry, control, scene.color())
    positions = scene.region_positions(16, 16, 8, 4)
    patterns = [0xFFFF, 0x1111, 0x8888, 0x000F, 0xF000, 0x3333, 0xCCCC, 0x0660, 0x8421]

    def coverage():
        if scene.rng.random() < 0.5:
            return scene.rng.choice(patterns)
        return scene.rng.getrandbits(16)

    scene.mark("MSAA with killed quads")
    for _ in range(200):
        qx, qy = scene.rng.choice(positions)
        killed = scene.rng.random() < 0.2
        scene.item(qx, qy, 0 if killed else coverage(), scene.rng.randrange(8),
                   seq=scene.next_sequence())
    scene.mark("eighty killed quads in a row")
    for _ in range(80):
        qx, qy = scene.rng.choice(positions)
        scene.item(qx, qy, 0, scene.rng.randrange(8), seq=scene.next_sequence())
    for _ in range(150):
        qx, qy = scene.rng.choice(positions)
        killed = scene.rng.random() < 0.3
        scene.item(qx, qy, 0 if killed else coverage(), scene.rng.randrange(8),
                   seq=scene.next_sequence())
    scene.run()

    scene.mark("release-to-write probe")
    region = (128, 0)
    scene.warm(scene.region_positions(*region), state=1)
    scene.probe(PROBE_MSAA, *region)
    scene.probe(PROBE_PARKED, *region)
    scene.mark("flush")
    scene.flush()
    scene.save(folder)


def cache(folder):
    scene = Scene("cache", 505, "misses, evictions and flush")
    scene.config(latency=60, request_ready=50, response_valid=50, advance=6, jitter=6)
    for entry, control in enumerate(ORDERED_STATES):
        scene.state(entry, control, scene.color())

    # cold start and streaming: four quads per line, then on to the next line
    scene.mark("cold start streaming")
    lines = [(2 * x, 2 * y) for y in range(16) for x in range(16)]
    for line_qx, line_qy in lines[:160]:
        for quad in range(4):
            qx = line_qx + (quad & 1)
            qy = line_qy + (quad >> 1)
            scene.item(qx, qy, scene.rng.choice([0xFFFF, 0x1111, scene.rng.getrandbits(16)]),
                       scene.rng.randrange(8), seq=scene.next_sequence())
    scene.run()

    # revisit evicted lines, so that fills return written-back data
    scene.mark("revisit evicted lines")
    for line_qx, line_qy in lines[:64]:
        qx = line_qx + scene.rng.randrange(2)
        qy = line_qy + scene.rng.randrange(2)
        scene.item(qx, qy, 0xFFFF, scene.rng.randrange(8), seq=scene.next_sequence())
    scene.run()

    # set pinned by another line: the older quad arrives late. While an allocation waits,
    # the order of later allocations to that set is not fixed, so only the outcome is checked.
    scene.mark("set pinned by another line")
    scene.set_loose(True)
    for index in range(6):
        qx, qy = 300 + 2 * index, 300
        pinned = scene.item(qx, qy, 0xFFFF, 1, seq=scene.next_sequence(), delay=150, exact=True)
        scene.item(qx + 16, qy, 0xFFFF, 2, seq=scene.next_sequence())
        scene.item(qx + 32, qy, 0x00FF, 3, seq=scene.next_sequence())
        scene.item(qx + 1, qy, 0xFFFF, 0, seq=scene.next_sequence())
    scene.run()
    scene.flush()
    scene.set_loose(False)

    # fills slower than the quads
    scene.mark("fills slower than quads")
    for line_qx, line_qy in lines[160:256]:
        for quad in range(4):
            scene.item(line_qx + (quad & 1), line_qy + (quad >> 1), 0x1111 << (quad & 3),
                       scene.rng.randrange(8), seq=scene.next_sequence())
    scene.run()

    scene.mark("flush under back-pressure")
    scene.flush()

    write_backs_under_traffic(scene)
    scene.flush()
    waiting_allocations(scene)
    scene.flush()
    killed_waiting(scene)
    scene.save(folder)


def killed_waiting(scene):
    """A token waits for its set, which an older token's line pins, and its quad is killed.

    The killed quad is taken 1 to 24 cycles after the pinning quad, which has one slot. A kill
    decided by the read edge of the replay that follows the pinning token's retirement cancels
    that replay, and the bench checks that the killed token's line is then not filled. A later
    kill may find the line allocated, so fills and write-backs are left free, and only the
    final image is compared.
    """
    scene.config(latency=20, request_ready=100, response_valid=100, advance=10, jitter=0)
    scene.mark("killed quad, waiting token")
    pinning_positions = cold_positions(400, 400, 24)
    scene.warm(pinning_positions)
    scene.set_loose(True)
    for gap, (qx, qy) in enumerate(pinning_positions, start=1):
        pinning = ordered_item(scene, qx, qy, 0x0011, 1, seq=scene.next_sequence(), delay=20,
                               exact=True)
        killed = ordered_item(scene, qx + 16, qy, 0, 2, seq=scene.next_sequence(), delay=1,
                              exact=True)
        follow(scene, killed, pinning, gap)
        run_with(scene, 0, (1 << 96) | (model.line_address(qx + 16, qy) << 97))
    scene.flush()
    scene.set_loose(False)


def waiting_allocations(scene):
    """Two tokens wait for one set that a third line pins, and the older must allocate first.

    Table entries are taken in acceptance order from 0 after the reset, so the scene places the
    older waiting token in entry 63 and the younger in entry 4 of the next lap. A replay pick
    that starts at entry 4 instead of above the last pick would let the younger allocate first,
    and its fill would reach L2 ahead of the older token's.
    """
    scene.config(latency=20, request_ready=100, response_valid=100, advance=10, jitter=0)
    scene.mark("waiting allocations in order")

    # lines C, A and B in set 63, hits elsewhere
    qx, qy = 526, 270
    hits = [(576 + x, 256 + y) for y in range(16) for x in range(8)]
    scene.item(qx, qy, 0xFFFF, 0, seq=scene.next_sequence())
    for hit_qx, hit_qy in hits:
        scene.item(hit_qx, hit_qy, 0xFFFF, scene.rng.randrange(8), seq=scene.next_sequence())
    scene.run()

    # pad the table so that the pinning token lands in entry 58
    padding = (58 - scene.tokens) % 64
    for index in range(padding):
        hit_qx, hit_qy = hits[index]
        scene.item(hit_qx, hit_qy, 0x1111, scene.rng.randrange(8), seq=scene.next_sequence())

    # hold the pinning token until its padding retires, and the later hits until the end
    scene.item(qx, qy, 0xFFFF, 1, seq=scene.next_sequence(), gap=60, delay=60, exact=True)
    for index in range(4):
        hit_qx, hit_qy = hits[100 + index]
        scene.item(hit_qx, hit_qy, 0x2222, 2, seq=scene.next_sequence(), delay=250, exact=True)
    assert scene.tokens % 64 == 63
    scene.item(qx + 16, qy, 0xFFFF, 3, seq=scene.next_sequence())
    for index in range(4):
        hit_qx, hit_qy = hits[110 + index]
        scene.item(hit_qx, hit_qy, 0x4444, 4, seq=scene.next_sequence(), delay=250, exact=True)
    assert scene.tokens % 64 == 4
    scene.item(qx + 32, qy, 0xFFFF, 5, seq=scene.next_sequence())
    scene.run()


def write_backs_under_traffic(scene):
    """Slots at full rate while killed quads of missing tokens evict a dirty line every 16 quads.

    Every hit lies in the bank half 0 and covers one sample of pixels 0 and 1 and another of
    pixels 2 and 3, so its two slots use the two bank pairs of that half in turn. Each bank
    pair is then free at least every other cycle, a victim read or fill beat never waits two
    cycles, and no slot is held for one. The slots keep the lanes busy, so the window must
    reach one sample per lane per cycle, less one percent for its edges.
    """
    scene.config(latency=20, request_ready=100, response_valid=100, advance=40, jitter=0)
    scene.mark("write-backs under full traffic")

    # hit region in the sets of rows 0 to 3, victims in the sets of rows 4 to 7
    region = scene.region_positions(64, 64, 16, 8)
    hits = [position for position in region if (position[0] ^ position[1]) & 1 == 0]
    victims = [(64 + 2 * (index % 8), 72 + 2 * (index // 8)) for index in range(32)]
    for qx, qy in region + victims:
        scene.item(qx, qy, 0xFFFF, scene.rng.randrange(8), seq=scene.next_sequence())
    scene.run()

    quads = 1024
    every = 16
    scene.rng.shuffle(hits)
    pairs = []
    misses = 0
    for index in range(quads):
        if index % every == every - 1:
            qx, qy = victims[misses % 32]
            qx += 16 * (1 + misses // 32)
            scene.item(qx, qy, 0, 0, seq=scene.next_sequence())
            pairs.append(0)
            misses += 1
            continue
        qx, qy = hits[(index - misses) % len(hits)]
        low, high = sorted(scene.rng.sample(range(4), 2))
        coverage = sum(1 << (4 * pixel + (low if pixel < 2 else high)) for pixel in range(4))
        scene.item(qx, qy, coverage, scene.rng.randrange(8), seq=scene.next_sequence())
        pairs.append(4)
    first, last = 64, quads - 32
    samples = sum(pairs[first:last])
    slot_cycles = sum((count + LANES - 1) // LANES for count in pairs[first:last])
    least = 0.99 * samples / (LANES * slot_cycles)
    scene.run(RUN_WINDOW | RUN_FLOOR, window=(first, last), floor=int(least * 1000))


def hold(folder):
    scene = Scene("hold", 606, "hold slots and waiting quads")
    scene.config(latency=30, request_ready=90, response_valid=90, advance=30, jitter=30)
    for entry, control in enumerate(ORDERED_STATES):
        scene.state(entry, control, scene.color())
    qx, qy = 8, 8
    scene.warm([(qx, qy)])

    scene.mark("same position back to back")
    for _ in range(48):
        sample = scene.rng.randrange(4)
        coverage = scene.rng.choice([0xFFFF, 0x1111 << sample, 1 << scene.rng.randrange(16)])
        scene.item(qx, qy, coverage, scene.rng.randrange(8), seq=scene.next_sequence())
    scene.run()

    scene.mark("two positions back to back")
    for index in range(80):
        position = (qx + (index & 1), qy)
        scene.item(position[0], position[1], 0x1111 << (index % 4), scene.rng.randrange(8),
                   seq=scene.next_sequence())
    scene.run()

    # latency 100 and advance 40: quads wait for their fills
    scene.config(latency=100, request_ready=90, response_valid=90, advance=40, jitter=8)
    scene.mark("quads waiting for fills")
    lines = [(64 + 2 * x, 2 * y) for y in range(16) for x in range(16)]
    for line_qx, line_qy in lines[:200]:
        for quad in range(2):
            scene.item(line_qx + quad, line_qy + scene.rng.randrange(2), 0xFFFF,
                       scene.rng.randrange(8), seq=scene.next_sequence())
    scene.run()

    # A younger quad of one sample parks, and the older quad, of the same sample and one
    # slot, arrives behind it, followed at once by the quad of a middle token on another
    # sample. Both arrivals wake the parked quad while the older quad is live, so it must
    # park again each time. For each sample the older token takes every table entry, and the
    # units arrive one at a time.
    scene.config(latency=30, request_ready=90, response_valid=90, advance=30, jitter=0)
    scene.mark("one-sample quad re-decided")
    spots = scene.region_positions(160, 0, 16, 4)
    scene.warm(spots)
    for bit in range(16):
        previous = None
        for qx, qy in spots:
            older = ordered_item(scene, qx, qy, 1 << bit, OLDER_STATE, seq=scene.next_sequence(),
                                 delay=1, exact=True)
            middle = ordered_item(scene, qx, qy, 1 << ((bit + 8) % 16), 2,
                                  seq=scene.next_sequence(), delay=1, exact=True)
            younger = ordered_item(scene, qx, qy, 1 << bit, YOUNGER_STATE,
                                   seq=scene.next_sequence(), delay=1, exact=True)
            follow(scene, older, younger, 3)
            follow(scene, middle, older, 1)
            if previous is not None:
                follow(scene, younger, previous, 14)
            previous = older
        scene.run()

    # Quads behind one token at a position hold 26 to 30 reservations. Then an alias pair
    # arrives older primitive first, and its older token has no reservation, so the pair
    # parks two quads against one reservation. With 30 the last quad takes the slot that the
    # credit keeps out, and every hold slot holds a quad.
    blocked = (100, 100)
    pairs = [(120 + 2 * index, 100) for index in range(5)]
    scene.warm([blocked] + pairs)
    for (qx, qy), count in zip(pairs, range(26, 31)):
        scene.mark("alias pair behind %d parked" % count)
        head = ordered_item(scene, *blocked, 0xFFFF, 0, seq=scene.next_sequence(), delay=1,
                            exact=True)
        waiting = [ordered_item(scene, *blocked, 0x000F << (4 * (index % 4)), 1,
                                seq=scene.next_sequence(), delay=5, exact=True)
                   for index in range(count)]
        older = scene.next_sequence()
        first = ordered_item(scene, qx, qy, 0xFFFF, OLDER_STATE, seq=older, delay=1, exact=True)
        second = ordered_item(scene, qx, qy, 0x1248, YOUNGER_STATE, seq=(older + 256) & 0x1FFF,
                              delay=1, exact=True)
        follow(scene, first, waiting[-1], 4)
        follow(scene, second, first, 3)
        follow(scene, head, second, 40)
        scene.run()
    scene.sequence = (scene.sequence + 256) & 0x1FFF

    # A chain of parked quads at one sample, with the token table full, drains at the rate of
    # the same-sample loop, and the quads of other positions that follow its oldest quad are
    # decided as they arrive.
    scene.config(latency=20, advance=20)
    scene.warm(line_positions(0, 32, 64, width=8))
    chain_batch(scene, scene.region_positions(0, 32, 16, 16), 16)

    scene.mark("flush")
    scene.flush()
    scene.save(folder)


def control(folder):
    scene = Scene("control", 707, "ring and registers")
    scene.config(latency=20, request_ready=80, response_valid=80, advance=20, jitter=4)

    scene.mark("reset values")
    for address in range(16):
        scene.read(address)

    scene.mark("register map")
    for address in range(16):
        scene.write(address, scene.rng.getrandbits(32))
        scene.read(address)
    for address in [0x10, 0x13, 0x14, 0x1F, 0x20, 0x7F, 0x80, 0xFF]:
        if address not in (0x10, 0x13):
            scene.write(address, scene.rng.getrandbits(32))
        scene.read(address, 0)
    for address in range(16):
        scene.read(address)
    scene.status()

    scene.mark("quad without a token")
    scene.orphan(10, 10, 0xFFFF, 0)
    scene.run()
    scene.status()
    scene.write(model.ERROR_CLEAR, 0x100)
    scene.status()

    scene.mark("commands refused while busy")
    for entry, control in enumerate(ORDERED_STATES):
        scene.state(entry, control, scene.color())
    for index in range(4):
        scene.item(4 + index, 4, 0xFFFF, index, seq=scene.next_sequence())
    scene.run(RUN_REFUSE)
    scene.status()
    scene.write(model.ERROR_CLEAR, 0x200)
    scene.status()

    scene.mark("tokens during flush")
    for index in range(64):
        scene.item(16 + (index % 16), 4 + index // 16, 0x1111 << (index % 4), index % 8,
                   seq=scene.next_sequence())
    scene.run()
    scene.flush(overlap=True)
    for index in range(64):
        scene.item(16 + (index % 16), 4 + index // 16, 0xFFFF, index % 8,
                   seq=scene.next_sequence())
    scene.run()
    scene.status()

    scene.mark("flush")
    scene.flush()

    # a token offered at 0.5 ns steps around the edge on which the core takes a flush command,
    # its quad 600 cycles later
    scene.mark("token against flush command")
    delays = list(range(95, 165, 5))
    for step, delay in enumerate(delays):
        scene.flush_race(delay, step == len(delays) - 1, 40 + 3 * step, 20 + step % 4, 600)
    scene.status()
    scene.save(folder)


def bist(folder):
    scene = Scene("bist", 808, "memory BIST")
    scene.config(latency=20, request_ready=80, response_valid=80, advance=20, jitter=4)
    for entry, control in enumerate(ORDERED_STATES):
        scene.state(entry, control, scene.color())
    positions = scene.region_positions(0, 0)
    scene.mark("traffic before BIST")
    for qx, qy in positions:
        scene.item(qx, qy, 0xFFFF, scene.rng.randrange(8), seq=scene.next_sequence())
    scene.run()
    scene.mark("BIST refused while busy")
    for index in range(4):
        scene.item(index, 0, 0x1111, index, seq=scene.next_sequence())
    scene.run(RUN_REFUSE)
    scene.status()
    scene.write(model.ERROR_CLEAR, 0x200)
    scene.flush()
    scene.mark("BIST with tokens waiting")
    scene.bist(overlap=True)
    for qx, qy in positions[:96]:
        scene.item(qx, qy, 0x1111 << scene.rng.randrange(4), scene.rng.randrange(8),
                   seq=scene.next_sequence())
    scene.run()
    scene.read(model.BIST_RESULT, model.BIST_ALL_PASS)
    scene.status()
    scene.flush()
    scene.mark("second BIST")
    scene.bist()
    scene.read(model.BIST_RESULT, model.BIST_ALL_PASS)
    for entry in range(8):
        scene.read(model.BLEND_CTRL + entry)
        scene.read(model.BLEND_CONST + entry)
    scene.mark("traffic after BIST")
    for qx, qy in positions[96:]:
        scene.item(qx, qy, 0xFFFF, scene.rng.randrange(8), seq=scene.next_sequence())
    scene.run()

    # BIST on dirty lines is refused, and the flush that follows writes every one of them back
    scene.mark("BIST refused, dirty lines")
    scene.status()
    scene.bist()
    scene.status()
    scene.write(model.ERROR_CLEAR, 0x200)
    scene.flush()
    scene.status()

    # a token between the flush and the start allocates a line, so the start is refused again
    scene.mark("token after flush, then BIST")
    lines_touched = []
    for qx, qy in [(40, 8), (41, 8), (40, 9), (56, 24)]:
        scene.item(qx, qy, 0xFFFF, scene.rng.randrange(8), seq=scene.next_sequence())
        lines_touched.append((qx, qy))
    scene.run()
    scene.bist()
    scene.status()
    scene.write(model.ERROR_CLEAR, 0x200)
    scene.flush()
    scene.bist()
    scene.read(model.BIST_RESULT, model.BIST_ALL_PASS)
    scene.status()

    # the written-back pixels come back from L2 and are blended further
    scene.mark("same lines after BIST")
    for qx, qy in lines_touched:
        scene.item(qx, qy, 0x5A5A, scene.rng.randrange(8), seq=scene.next_sequence())
    scene.run()
    scene.flush()

    # a token offered at 0.5 ns steps around the edge on which the core takes the start
    scene.mark("token against BIST start")
    delays = list(range(95, 165, 5))
    for step, delay in enumerate(delays):
        scene.bist_race(delay, step == len(delays) - 1, 48 + 2 * (step % 8), 16)
    scene.status()
    scene.save(folder)


# Faults that the faults run plants in the macro models through its plusargs (see the run list
# of design.json): a stuck bit in data macro 11 (bank 5 high), an address fault in hold macro 2
# and a stuck bit in the tag macro.
FAULTY_MACROS = [11, 18, 20]


def faults(folder):
    scene = Scene("faults", 1111, "BIST with planted faults")
    scene.config(latency=20, request_ready=80, response_valid=80, advance=20, jitter=4)
    expected = model.BIST_ALL_PASS
    for macro in FAULTY_MACROS:
        expected &= ~(1 << macro)
    scene.mark("BIST with planted faults")
    scene.bist(result=expected)
    scene.read(model.BIST_RESULT, expected)
    scene.status()
    scene.save(folder)


def reset(folder):
    scene = Scene("reset", 909, "resets in traffic")
    scene.config(latency=40, request_ready=60, response_valid=60, advance=12, jitter=6)
    for entry, control in enumerate(ORDERED_STATES):
        scene.state(entry, control, scene.color())
    lines = [(2 * x, 2 * y) for y in range(32) for x in range(32)]
    cursor = [0]

    def stream(count, state_range=8):
        for _ in range(count):
            line_qx, line_qy = lines[cursor[0]]
            cursor[0] += 1
            for quad in range(4):
                scene.item(line_qx + (quad & 1), line_qy + (quad >> 1), 0xFFFF,
                           scene.rng.randrange(state_range), seq=scene.next_sequence())

    def after_core_reset(label):
        # first token in the first cycle after reset; blend state holds its reset values
        scene.mark("first token after " + label)
        stream(8, state_range=1)
        scene.run(RUN_FIRST_CYCLE)
        for entry in range(8):
            scene.read(model.BLEND_CTRL + entry)
            scene.read(model.BLEND_CONST + entry)
        for entry, control in enumerate(ORDERED_STATES):
            scene.state(entry, control, scene.color())
        stream(16)
        scene.run()
        scene.flush()

    scene.mark("rst_n during a fill")
    scene.arm_reset(RESET_MID_FILL)
    stream(24)
    scene.run()
    after_core_reset("fill")

    scene.mark("rst_n during a write-back")
    scene.arm_reset(RESET_MID_EVICT)
    cursor[0] = 512
    stream(96)
    scene.run()
    cursor[0] = 200
    after_core_reset("write-back")

    scene.mark("ring_rst_n alone in traffic")
    scene.arm_reset(RESET_RING)
    stream(24)
    scene.run()
    for entry in range(8):
        scene.read(model.BLEND_CTRL + entry)
    scene.flush()

    scene.mark("both resets in traffic")
    scene.arm_reset(RESET_BOTH)
    stream(24)
    scene.run()
    after_core_reset("both")

    scene.mark("flush")
    scene.flush()
    scene.save(folder)


def handshake(folder):
    scene = Scene("handshake", 1010, "resets in handshake cycles")
    scene.config(latency=20, request_ready=80, response_valid=80, advance=10, jitter=2)

    # The run may start with the core reset alone, so the first batch needs no ring and uses
    # the blend state's reset values. The ring reset alone follows it.
    scene.mark("traffic before ring reset")
    for qx, qy in scene.region_positions(32, 0, 4, 4):
        scene.item(qx, qy, 0xFFFF, scene.rng.randrange(8), seq=scene.next_sequence())
    scene.run()
    scene.ring_reset()
    scene.flush()

    for read in (False, True):
        for kind in (SWEEP_CORE, SWEEP_RING, SWEEP_BOTH):
            for offset in range(0, 12):
                address = scene.rng.randrange(16)
                old = scene.rng.getrandbits(32)
                new = scene.rng.getrandbits(32)
                if address < 8:
                    old &= model.CONTROL_READ_MASK
                    new &= model.CONTROL_READ_MASK
                scene.sweep(address, old, new, kind, offset, read)
    for entry, control in enumerate(ORDERED_STATES):
        scene.state(entry, control, scene.color())
    scene.mark("traffic after the sweep")
    for qx, qy in scene.region_positions(0, 0, 8, 8):
        scene.item(qx, qy, 0xFFFF, scene.rng.randrange(8), seq=scene.next_sequence())
    scene.run()
    scene.flush()
    scene.save(folder)


def alias(folder):
    """Alias pairs that arrive younger quad first while other tokens hold most hold slots.

    Position P has a token whose quad arrives last and behind it N tokens whose quads park, each
    with a reservation. Then two tokens at position Q share sequence bits [7:0], and the quad of
    the younger primitive arrives first. The pair must still be blended in token order, for any
    N that the credit allows. Each N has its own Q, in a line of its own.
    """
    scene = Scene("alias", 1212, "alias pairs, hold slots taken")
    scene.config(latency=20, request_ready=100, response_valid=100, advance=10, jitter=0)
    scene.state(0, OVERWRITE, 0)
    scene.state(1, SRC_OVER, 0)
    px, py = 100, 100
    pairs = [(120 + 2 * index, 100) for index in range(5)]
    scene.warm([(px, py)] + pairs)
    for (qx, qy), blockers in zip(pairs, range(26, 31)):
        scene.mark("pair after %d reservations" % (blockers + 1))
        scene.item(px, py, 0xFFFF, 0, seq=scene.next_sequence(), delay=300, exact=True)
        for index in range(blockers):
            scene.item(px, py, 0x000F << (4 * (index % 4)), 1, seq=scene.next_sequence(),
                       delay=5, exact=True)
        older = scene.next_sequence()
        scene.item(qx, qy, 0xFFFF, 0, seq=older, delay=60, exact=True)
        scene.item(qx, qy, 0xFFFF, 0, seq=(older + 256) & 0x1FFF, delay=10, exact=True)
        scene.run()
    scene.flush()
    scene.save(folder)


SCENES = {
    "alias": alias,
    "workload": workload,
    "blend": blend,
    "order": order,
    "msaa": msaa,
    "cache": cache,
    "hold": hold,
    "control": control,
    "bist": bist,
    "reset": reset,
    "handshake": handshake,
    "faults": faults,
}


# Scoreboard review scenes

RUN_SPACING = 32
RUN_CREDIT = 64
RUN_RESET_EDGE = 128
RESET_AT_RECORD = 0x20
CREDIT_TABLE = 1
CREDIT_POSITION = 2
OLDER_STATE = 3
YOUNGER_STATE = 0
TOKEN_TABLE = 64
RESETS_IN_TRAFFIC = 48
CHAIN_SHAPES = [(1, 12), (4, 8), (8, 4)]


def review_scene(name, seed, title, **settings):
    scene = Scene(name, seed, title)
    scene.config(**settings)
    for entry, control in enumerate(ORDERED_STATES):
        scene.state(entry, control, scene.color())
    return scene


def ordered_item(scene, qx, qy, coverage, state, alias=False, follows=None, gap_after=1,
                 **options):
    """An item whose token may be an alias and whose quad may follow another quad."""
    quad = scene.item(qx, qy, coverage, state, **options)
    scene.quad_records[quad] = len(scene.records) - 1
    if alias:
        scene.records[-2] |= 1 << 64
    if follows is not None:
        follow(scene, quad, follows, gap_after)
    return quad


def follow(scene, quad, leader, gap=1):
    """Lets a quad arrive no sooner than gap cycles after the leader."""
    index = scene.quad_records[quad]
    scene.records[index] &= ~(((1 << 32) - 1) << 217)
    scene.records[index] |= ((leader + 1) << 217) | (gap << 233)


def run_with(scene, flags, fields):
    scene.run(flags)
    scene.records[-1] |= fields


def arm_reset_at(scene, ordinal, offset, token=False):
    scene.armed = RESET_AT
    scene.records.append(record(RESET_AT_RECORD, (int(token) << 8) | ((offset + 256) << 16)
                                | (ordinal << 32)))


def line_positions(qx0, qy0, count, width=16):
    """One position in each of count lines, row by row."""
    return [(qx0 + 2 * (index % width), qy0 + 2 * (index // width)) for index in range(count)]


def cold_positions(qx0, qy0, count):
    """One position in each of count lines of distinct sets."""
    return [(qx0 + 2 * (index % 8), qy0 + 2 * (index // 8)) for index in range(count)]


def filler_items(scene, positions, count, delay=4):
    for _ in range(count):
        qx, qy = positions.pop(0)
        positions.append((qx, qy))
        scene.item(qx, qy, 0x1111, 4, seq=scene.next_sequence(), delay=delay, exact=True)


def credit_batch(scene, positions, kind):
    """Tokens with their quads held until the credit closes the order port, then released."""
    if kind == CREDIT_TABLE:
        for qx, qy in positions[:80]:
            scene.item(qx, qy, 0x1111 << scene.rng.randrange(4), scene.rng.randrange(8),
                       seq=scene.next_sequence())
    else:
        qx, qy = positions[0]
        for _ in range(40):
            scene.item(qx, qy, 1 << scene.rng.randrange(16), scene.rng.randrange(8),
                       seq=scene.next_sequence())
    run_with(scene, RUN_CREDIT, kind << 88)


def alias_pair(scene, qx, qy, first, gap, older_coverage=0xFFFF, younger_coverage=0x1248,
               lead=8, closes=False):
    """Tokens of primitives 256 apart; first names the quad that arrives first. With closes,
    the bench checks that the younger token keeps the order port closed until its quad."""
    older = scene.next_sequence()
    quads = {}
    quads["older"] = ordered_item(scene, qx, qy, older_coverage, OLDER_STATE, seq=older,
                                  delay=lead if first == "older" else 1, exact=True)
    quads["younger"] = ordered_item(scene, qx, qy, younger_coverage, YOUNGER_STATE,
                                    seq=(older + 256) & 0x1FFF, alias=closes,
                                    delay=lead if first == "younger" else 1, exact=True)
    second = "younger" if first == "older" else "older"
    follow(scene, quads[second], quads[first], gap)
    return quads


def alias_order(folder):
    scene = review_scene("alias_order", 1301, "alias pairs in token order", latency=20,
                         advance=20)
    spots = scene.region_positions(0, 0, 16, 8)
    scene.warm(spots)
    fillers = scene.region_positions(0, 8, 16, 2)
    scene.warm(fillers)

    scene.mark("older quad first")
    for gap in [20, 1, 2, 3, 4, 5, 6, 8, 12]:
        qx, qy = spots.pop(0)
        alias_pair(scene, qx, qy, "older", gap)
        filler_items(scene, fillers, 8)
        scene.run()

    # an older token's quad wakes the parked first quad, and the second one meets that
    # re-decision
    scene.mark("second quad on a re-decision")
    for gap in range(1, 10):
        qx, qy = spots.pop(0)
        blocker = ordered_item(scene, qx, qy, 0x0011, 5, seq=scene.next_sequence(), delay=1,
                               exact=True)
        quads = alias_pair(scene, qx, qy, "older", 300)
        follow(scene, blocker, quads["older"], 10)
        follow(scene, quads["younger"], blocker, gap)
        filler_items(scene, fillers, 8)
        scene.run()

    # the first quad parks on a line whose fill is in flight
    scene.mark("second quad around a fill")
    for index, gap in enumerate(range(14, 42, 2)):
        qx, qy = cold_positions(0, 10, 24)[index]
        alias_pair(scene, qx, qy, "older", gap, lead=4)
        filler_items(scene, fillers, 8)
        scene.run()

    scene.mark("younger quad first")
    for gap in [1, 2, 3, 5, 8, 20]:
        qx, qy = spots.pop(0)
        alias_pair(scene, qx, qy, "younger", gap)
        filler_items(scene, fillers, 8)
        scene.run()
    scene.flush()
    scene.save(folder)


def alias_early(folder):
    scene = review_scene("alias_early", 1302, "younger alias quad before its token is in",
                         latency=20, advance=20)
    spots = scene.region_positions(0, 0, 16, 4)
    scene.warm(spots)
    fillers = scene.region_positions(0, 4, 16, 2)
    scene.warm(fillers)
    cold = cold_positions(0, 10, 24)
    for allocation in (False, True):
        scene.mark("advance 1 to 12%s" % (" behind a miss" if allocation else ""))
        for advance in range(1, 13):
            qx, qy = spots.pop(0)
            older = scene.next_sequence()
            first = ordered_item(scene, qx, qy, 0xFFFF, OLDER_STATE, seq=older, delay=1,
                                 exact=True)
            if allocation:
                miss_x, miss_y = cold.pop(0)
                scene.item(miss_x, miss_y, 0x0001, 1, seq=scene.next_sequence(), gap=10,
                           delay=30, exact=True)
            second = ordered_item(scene, qx, qy, 0x1248, YOUNGER_STATE,
                                  seq=(older + 256) & 0x1FFF, gap=0 if allocation else 10,
                                  delay=advance, exact=True)
            follow(scene, first, second, 6)
            filler_items(scene, fillers, 8)
            scene.run()
    scene.flush()
    scene.save(folder)


def alias_slots(folder):
    scene = review_scene("alias_slots", 1303, "two alias pairs at the hold credit limit",
                         latency=20, advance=20)
    spots = scene.region_positions(0, 0, 16, 1)
    scene.warm(spots)
    blocked, pair_a, pair_b = spots[0], spots[1], spots[2]
    wide = spots[3:5]
    fillers = spots[5:9]
    for with_wide in (True, False):
        for gap in [1, 2, 3, 4, 6]:
            scene.mark("two alias pairs, gap %d%s" % (gap, ", wide quads" if with_wide else ""))
            waiting = [ordered_item(scene, blocked[0], blocked[1], 1 << scene.rng.randrange(16),
                                    scene.rng.randrange(8), seq=scene.next_sequence(),
                                    delay=1, exact=True) for _ in range(30)]
            wide_quads = [ordered_item(scene, qx, qy, 0xFFFF, 6, seq=scene.next_sequence(),
                                       delay=1, exact=True) for qx, qy in wide]
            first_a = scene.next_sequence()
            first_b = scene.next_sequence()
            q1 = ordered_item(scene, *pair_a, 0xFFFF, OLDER_STATE, seq=first_a, delay=1,
                              exact=True)
            q3 = ordered_item(scene, *pair_b, 0xFFFF, OLDER_STATE, seq=first_b, delay=1,
                              exact=True)
            q2 = ordered_item(scene, *pair_a, 0x1248, YOUNGER_STATE,
                              seq=(first_a + 256) & 0x1FFF, delay=1, exact=True)
            q4 = ordered_item(scene, *pair_b, 0x8421, YOUNGER_STATE,
                              seq=(first_b + 256) & 0x1FFF, delay=1, exact=True)
            rest = [ordered_item(scene, qx, qy, 0x1111, 4, seq=scene.next_sequence(), delay=1,
                                 exact=True) for qx, qy in fillers]

            # U30 to U2 park behind U1, then Q1 and Q3, the wide quads, Q2, Q4 and U1
            chain = list(reversed(waiting[1:])) + [q1, q3]
            if with_wide:
                chain += wide_quads
            chain += [q2]
            for leader, quad in zip(chain, chain[1:]):
                follow(scene, quad, leader)
            follow(scene, q4, q2, gap)
            follow(scene, waiting[0], q4)

            # the fillers' tokens wait for free reservations, so their quads follow U1
            for quad in rest:
                follow(scene, quad, waiting[0])
            if not with_wide:
                for quad in wide_quads:
                    follow(scene, quad, waiting[0])
            scene.run()

    # Random rounds: up to six alias pairs accepted back to back near the hold credit limit.
    # An alias token may wait for a reservation that only U1's release frees, so U1 arrives
    # 40 cycles after U2 whether or not the alias quads before it have come.
    pair_spots = spots[9:16]
    for round_index in range(12):
        count = scene.rng.randrange(24, 30)
        pairs = scene.rng.randrange(2, 7)
        scene.mark("round %d: %d waiting %d pairs" % (round_index, count, pairs))
        waiting = [ordered_item(scene, blocked[0], blocked[1], 1 << scene.rng.randrange(16),
                                scene.rng.randrange(8), seq=scene.next_sequence(), delay=1,
                                exact=True) for _ in range(count)]
        wide_quads = [ordered_item(scene, qx, qy, 0xFFFF, 6, seq=scene.next_sequence(),
                                   delay=1, exact=True) for qx, qy in wide]
        olders = [scene.next_sequence() for _ in range(pairs)]
        older_quads = [ordered_item(scene, *pair_spots[index], 0xFFFF, OLDER_STATE,
                                    seq=olders[index], delay=1, exact=True)
                       for index in range(pairs)]
        younger_quads = [ordered_item(scene, *pair_spots[index], 0x1248 << (index % 4),
                                      YOUNGER_STATE, seq=(olders[index] + 256) & 0x1FFF,
                                      delay=1, exact=True) for index in range(pairs)]
        firsts = []
        seconds = []
        for older_quad, younger_quad in zip(older_quads, younger_quads):
            if scene.rng.random() < 0.5:
                firsts.append(older_quad)
                seconds.append(younger_quad)
            else:
                firsts.append(younger_quad)
                seconds.append(older_quad)
        chain = list(reversed(waiting[1:]))
        for leader, quad in zip(chain, chain[1:]):
            follow(scene, quad, leader)

        # no quad waits for another whose token may still wait for a reservation
        late = firsts + wide_quads
        scene.rng.shuffle(late)
        for step, quad in enumerate(late):
            follow(scene, quad, waiting[1], 1 + step)
        for first, second in zip(older_quads + younger_quads, younger_quads + older_quads):
            if second in seconds:
                follow(scene, second, first, scene.rng.randrange(1, 20))
        follow(scene, waiting[0], waiting[1], 40)
        scene.run()
    scene.flush()
    scene.save(folder)


def fill_wake(folder):
    scene = review_scene("fill_wake", 1304, "quad parking as its fill completes", latency=20,
                         request_ready=100, response_valid=100, advance=20)
    for index, delay in enumerate(range(12, 44)):
        if index % 8 == 0:
            scene.mark("advance %d to %d" % (delay, delay + 7))
        qx, qy = cold_positions(0, 0, 64)[index]
        scene.item(qx, qy, 1 << scene.rng.randrange(16), scene.rng.randrange(8),
                   seq=scene.next_sequence(), delay=delay, exact=True)
        scene.run()
    scene.flush()
    scene.save(folder)


def token_entry(folder):
    scene = review_scene("token_entry", 1305, "one token in flight", latency=20, advance=20)
    spots = scene.region_positions(0, 0, 16, 1)
    scene.warm(spots)
    cold = cold_positions(0, 2, 12)
    for miss in (False, True):
        scene.mark("advance 1 to 12, %s" % ("miss" if miss else "hit"))
        for advance in range(1, 13):
            qx, qy = cold.pop(0) if miss else spots.pop(0)
            scene.item(qx, qy, 1 << scene.rng.randrange(16), scene.rng.randrange(8),
                       seq=scene.next_sequence(), delay=advance, exact=True)
            scene.run()
    scene.flush()
    scene.save(folder)


def spacing(folder):
    scene = review_scene("spacing", 1306, "same-sample spacing", latency=20, advance=20)
    region = scene.region_positions(32, 0, 16, 8)
    scene.warm(region)
    cases = [(False, offset) for offset in range(-6, 3)] \
        + [(True, offset) for offset in [-5, -4, -3, -1, 0, 1, 2, 3]]
    for killed, offset in cases:
        scene.mark("%s blocker, younger on w %+d" % ("killed" if killed else "written", offset))
        positions = region[:]
        scene.rng.shuffle(positions)
        qx, qy = positions.pop()
        scene.item(qx, qy, 0 if killed else 0x0001, OLDER_STATE, seq=scene.next_sequence())
        scene.item(qx, qy, 0x0001, YOUNGER_STATE, seq=scene.next_sequence())
        for other_x, other_y in positions[:78]:
            scene.item(other_x, other_y, 0x1111 << scene.rng.randrange(4), scene.rng.randrange(8),
                       seq=scene.next_sequence())
        run_with(scene, RUN_SPACING, ((offset + 128) << 72) | (int(killed) << 80))
    scene.flush()
    scene.save(folder)


def alias_state(folder):
    scene = review_scene("alias_state", 1308, "alias pairs with a third token", latency=20,
                         advance=20)
    spots = scene.region_positions(0, 0, 16, 4)
    scene.warm(spots)
    fillers = scene.region_positions(0, 4, 16, 2)
    scene.warm(fillers)

    # T3 is younger, with other sequence bits, and shares only the second quad's sample
    for arrival in ["older third younger", "younger third older", "older younger third",
                    "third older younger"]:
        scene.mark("arrival " + arrival)
        qx, qy = spots.pop(0)
        older = scene.next_sequence()
        order = arrival.split()
        lead = {name: 8 if name == order[0] else 1 for name in order}
        quads = {}
        quads["older"] = ordered_item(scene, qx, qy, 0x0001, OLDER_STATE, seq=older,
                                      delay=lead["older"], exact=True)
        quads["younger"] = ordered_item(scene, qx, qy, 0x0002, 5, seq=(older + 256) & 0x1FFF,
                                        alias=True, delay=lead["younger"], exact=True)
        quads["third"] = ordered_item(scene, qx, qy, 0x0002, YOUNGER_STATE,
                                      seq=scene.next_sequence(), delay=lead["third"], exact=True)
        for leader, quad in zip(order, order[1:]):
            follow(scene, quads[quad], quads[leader], 10)
        filler_items(scene, fillers, 8)
        scene.run()

    # a killed second quad in token order, with a younger T3 on the first quad's samples
    for gap, third_between in [(1, False), (5, False), (20, False), (5, True)]:
        scene.mark("killed second quad, gap %d%s" % (gap, ", T3 between" if third_between else ""))
        qx, qy = spots.pop(0)
        older = scene.next_sequence()
        first = ordered_item(scene, qx, qy, 0xFFFF, OLDER_STATE, seq=older, delay=8,
                             exact=True)
        second = ordered_item(scene, qx, qy, 0, 5, seq=(older + 256) & 0x1FFF, alias=True,
                              delay=1, exact=True)
        third = ordered_item(scene, qx, qy, 0x000F, YOUNGER_STATE, seq=scene.next_sequence(),
                             delay=1, exact=True)
        if third_between:
            follow(scene, third, first, gap)
            follow(scene, second, third, 3)
        else:
            follow(scene, second, first, gap)
            follow(scene, third, second, 3)
        filler_items(scene, fillers, 8)
        scene.run()

    # the first quad is decided again before the second arrives
    scene.mark("re-decision before the pairing")
    for gap in [2, 6, 12]:
        qx, qy = spots.pop(0)
        blocker = ordered_item(scene, qx, qy, 0x0011, 5, seq=scene.next_sequence(), delay=1,
                               exact=True)
        quads = alias_pair(scene, qx, qy, "older", 300, closes=True)
        follow(scene, blocker, quads["older"], gap)
        follow(scene, quads["younger"], blocker, 20)
        filler_items(scene, fillers, 8)
        scene.run()
    scene.mark("fill before the pairing")
    for index, gap in enumerate([40, 60, 80]):
        qx, qy = cold_positions(0, 10, 8)[index]
        alias_pair(scene, qx, qy, "older", gap, lead=4, closes=True)
        filler_items(scene, fillers, 8)
        scene.run()
    scene.flush()
    scene.save(folder)


def fill_lookup(folder):
    scene = review_scene("fill_lookup", 1309, "tokens looked up as their fill completes",
                         latency=20, request_ready=100, response_valid=100, advance=20)
    cold = cold_positions(0, 0, 64)
    scene.mark("hit on a filling line")
    for gap in range(8, 40):
        qx, qy = cold.pop(0)
        scene.item(qx, qy, 0x0001, OLDER_STATE, seq=scene.next_sequence(), delay=60, exact=True)
        scene.item(qx + 1, qy, 0x0010, YOUNGER_STATE, seq=scene.next_sequence(), gap=gap,
                   delay=6, exact=True)
        scene.run()

    # the line's allocation waits for a pinned set, and a replay lookup makes it
    scene.mark("hit after a replayed allocation")
    olds = cold[:16]
    scene.warm(olds)
    for index, gap in enumerate(range(0, 64, 4)):
        qx, qy = olds[index]
        scene.item(qx, qy, 0x0001, OLDER_STATE, seq=scene.next_sequence(), delay=40, exact=True)
        scene.item(qx + 16, qy, 0x0001, YOUNGER_STATE, seq=scene.next_sequence(), delay=10,
                   exact=True)
        scene.item(qx + 17, qy, 0x0010, 5, seq=scene.next_sequence(), gap=gap, delay=6,
                   exact=True)
        scene.run()
    scene.flush()
    scene.save(folder)


def pinning(folder):
    scene = review_scene("pinning", 1310, "sets pinned by tokens in lookup and younger tokens",
                         latency=20, advance=20)
    lines = cold_positions(0, 0, 16)
    scene.warm(lines)
    scene.mark("miss behind a hit in lookup")
    for index, gap in enumerate([0, 1, 2, 3, 0, 1, 2, 3]):
        qx, qy = lines[index]
        scene.item(qx, qy, 0xFFFF, OLDER_STATE, seq=scene.next_sequence(), delay=30, exact=True)
        scene.item(qx + 16, qy, 0xFFFF, YOUNGER_STATE, seq=scene.next_sequence(), gap=gap,
                   delay=5, exact=True)
        scene.run()

    # A younger hit on the pinned line is accepted before the port closes, so the waiting
    # allocation and the later lookups of that set are free in order.
    scene.mark("younger hit on a pinned line")
    scene.set_loose(True)
    for index, gap in enumerate([0, 1, 2, 3, 6, 10, 0, 1]):
        qx, qy = lines[8 + index]
        scene.item(qx, qy, 0xFFFF, OLDER_STATE, seq=scene.next_sequence(), delay=80, exact=True)
        scene.item(qx + 16, qy, 0xFFFF, 5, seq=scene.next_sequence(), delay=10, exact=True)
        scene.item(qx + 1, qy, 0xFFFF, YOUNGER_STATE, seq=scene.next_sequence(), gap=gap,
                   delay=100, exact=True)
        scene.run()
    scene.flush()
    scene.set_loose(False)
    scene.save(folder)


def reuse(folder):
    scene = review_scene("reuse", 1312, "token table reused", latency=20, advance=12,
                         jitter=12)
    region = scene.region_positions(0, 0, 16, 8)
    scene.warm(region)
    aliases = scene.region_positions(0, 8, 4, 1)
    scene.warm(aliases)
    credit_batch(scene, region, CREDIT_TABLE)
    scene.mark("released, parked, killed and alias tokens")
    cursor = 0
    for index in range(90):
        kind = scene.rng.choice(["direct", "direct", "park", "killed", "alias"])
        if kind == "alias":
            qx, qy = aliases[index % len(aliases)]
            alias_pair(scene, qx, qy, scene.rng.choice(["older", "younger"]),
                       scene.rng.randrange(1, 20))
            continue
        qx, qy = region[cursor % len(region)]
        cursor += 1
        if kind == "park":
            coverage = 1 << scene.rng.randrange(16)
            scene.item(qx, qy, coverage | 0x1000, OLDER_STATE, seq=scene.next_sequence(),
                       delay=30, exact=True)
            scene.item(qx, qy, coverage, YOUNGER_STATE, seq=scene.next_sequence(), delay=8,
                       exact=True)
        else:
            coverage = 0 if kind == "killed" else scene.rng.getrandbits(16) | 1
            scene.item(qx, qy, coverage, scene.rng.randrange(8), seq=scene.next_sequence())
    scene.run()
    scene.mark("table counted again")
    credit_batch(scene, region, CREDIT_TABLE)
    scene.flush()
    scene.save(folder)


def head_pass(folder):
    scene = review_scene("head_pass", 1313, "a token entering as the head passes", latency=20,
                         advance=20)
    region = scene.region_positions(0, 0, 16, 8)
    scene.warm(region)
    credit_batch(scene, region, CREDIT_TABLE)
    for killed in (False, True):
        advance = 6 if killed else 4
        retire = 2 if killed else 12
        for step in range(-3, 4):
            # the token enters four edges after acceptance, on the pass edge w + 1 + step
            gap = advance + retire + 1 + step - 4 - 1
            scene.mark("%s head, entry on pass %+d" % ("killed" if killed else "written", step))
            qx, qy = region[0]
            scene.item(qx, qy, 0 if killed else 0x0001, OLDER_STATE, seq=scene.next_sequence(),
                       delay=advance, exact=True)
            qx, qy = region[1]
            scene.item(qx, qy, 0x0002, YOUNGER_STATE, seq=scene.next_sequence(), gap=gap,
                       delay=4, exact=True)
            for qx, qy in region[2:4]:
                scene.item(qx, qy, 0x0004, 5, seq=scene.next_sequence(), delay=4, exact=True)
            scene.run()
    scene.mark("table counted again")
    credit_batch(scene, region, CREDIT_TABLE)
    scene.flush()
    scene.save(folder)


def credits(folder):
    scene = review_scene("credits", 1314, "credits at the table and hold limits", latency=20,
                         advance=10, jitter=10)
    region = scene.region_positions(0, 0, 16, 8)
    scene.warm(region)
    credit_batch(scene, region, CREDIT_TABLE)
    credit_batch(scene, region[100:], CREDIT_POSITION)
    for round_index in range(3):
        scene.mark("full table and hold buffer, round %d" % round_index)
        qx, qy = region[round_index]
        others = region[8:]
        scene.rng.shuffle(others)
        for index in range(32):
            scene.item(qx, qy, 1 << scene.rng.randrange(16), scene.rng.randrange(8),
                       seq=scene.next_sequence(), delay=90 - 2 * index, exact=True)
            other_x, other_y = others[2 * index]
            scene.item(other_x, other_y, 0, 0, seq=scene.next_sequence(),
                       delay=scene.rng.randrange(3, 12), exact=True)
            other_x, other_y = others[2 * index + 1]
            scene.item(other_x, other_y, 0x1111 << scene.rng.randrange(4),
                       scene.rng.randrange(8), seq=scene.next_sequence())
        scene.run()
    scene.mark("credits counted again")
    credit_batch(scene, region, CREDIT_TABLE)
    credit_batch(scene, region[100:], CREDIT_POSITION)
    scene.flush()
    scene.save(folder)


def redecision(folder):
    scene = review_scene("redecision", 1315, "aborted re-decisions", latency=20, advance=20)
    region = scene.region_positions(0, 0, 16, 4)
    scene.warm(region)
    spots = region[:16]
    others = region[16:]

    # a new quad waits in stage 1 for its token when the parked quad is picked
    for step in range(-4, 4):
        scene.mark("new quad on w %+d" % step)
        qx, qy = spots.pop(0)
        blocker = ordered_item(scene, qx, qy, 0x0001, OLDER_STATE, seq=scene.next_sequence(),
                               delay=1, exact=True)
        parked = ordered_item(scene, qx, qy, 0x0001, YOUNGER_STATE, seq=scene.next_sequence(),
                              delay=4, exact=True)
        follow(scene, blocker, parked, 10)
        other_x, other_y = others[step % len(others)]
        scene.item(other_x, other_y, 0x0010, 5, seq=scene.next_sequence(), after_quad=blocker,
                   gap=10 + step, delay=1, exact=True)
        scene.run()

    # wide quads fill the release register when the parked quad is decided again
    for lead in range(4, 12):
        scene.mark("wide quads %d after the blocker" % lead)
        qx, qy = spots.pop(0) if spots else region[lead]
        wide = [ordered_item(scene, other_x, other_y, 0xFFFF, 6, seq=scene.next_sequence(),
                             delay=1, exact=True) for other_x, other_y in others[lead:lead + 3]]
        blocker = ordered_item(scene, qx, qy, 0x0001, OLDER_STATE, seq=scene.next_sequence(),
                               delay=1, exact=True)
        parked = ordered_item(scene, qx, qy, 0x0001, YOUNGER_STATE, seq=scene.next_sequence(),
                              delay=4, exact=True)
        follow(scene, blocker, parked, 10)
        follow(scene, wide[0], blocker, lead)
        follow(scene, wide[1], wide[0])
        follow(scene, wide[2], wide[1])
        scene.run()
    scene.flush()
    scene.save(folder)


def stale_quad(folder):
    scene = review_scene("stale_quad", 1317, "quad of a token from before a core reset",
                         latency=20, advance=20)
    fresh = line_positions(0, 0, 64)
    for delay in (0, 30):
        scene.mark("stale quad %d cycles after the batch starts" % delay)
        for _ in range(4):
            qx, qy = fresh.pop(0)
            scene.item(qx, qy, 0xFFFF, scene.rng.randrange(8), seq=scene.next_sequence())
        qx, qy = fresh.pop(0)
        sequence = scene.next_sequence()
        colors = [scene.color() for _ in range(4)]
        scene.item(qx, qy, 0xFFFF, OLDER_STATE, seq=sequence, colors=colors, delay=3000,
                   exact=True)
        arm_reset_at(scene, scene.tokens - 1, 10, token=True)
        scene.run()

        # the quad arrives after the reset, with no token
        scene.slice.no_token = True
        scene.records.append(record(QUAD, encode_quad(qx, qy, sequence, colors, 0xFFFF,
                                                      OLDER_STATE)
                                    | (NO_TOKEN << 184) | (delay << 200)))
        scene.quads += 1
        for _ in range(6):
            qx, qy = fresh.pop(0)
            scene.item(qx, qy, 0xFFFF, scene.rng.randrange(8), seq=scene.next_sequence())
        scene.run()
        scene.status()
        scene.write(model.ERROR_CLEAR, 0x100)
        scene.status()
        for entry, control in enumerate(ORDERED_STATES):
            scene.state(entry, control, scene.color())
        scene.flush()
    scene.save(folder)


def reset_edge(folder):
    scene = review_scene("reset_edge", 1318, "core reset with both links offered", latency=20,
                         advance=2)
    fresh = line_positions(0, 0, 128)
    for phase in (5, 20, 35, 50, 65, 80, 95):
        scene.mark("rst_n at %d%% of a period" % phase)

        # tokens at distinct positions, so that neither credit closes the order port
        for _ in range(10):
            line_x, line_y = fresh.pop(0)
            for quad in range(4):
                scene.item(line_x + (quad & 1), line_y + (quad >> 1), 1 << scene.rng.randrange(16),
                           scene.rng.randrange(8), seq=scene.next_sequence())
        run_with(scene, RUN_RESET_EDGE, phase << 72)
        scene.slice.core_reset(scene.touched)
        scene.touched = set()
        scene.epoch += 1
        scene.status()
        for _ in range(8):
            qx, qy = fresh.pop(0)
            scene.item(qx, qy, 0xFFFF, scene.rng.randrange(8), seq=scene.next_sequence())
        scene.run()
        scene.flush()
    scene.save(folder)


def parked_chain(folder):
    """Chains of parked quads at one sample, with the token table full.

    The chain's quads arrive youngest first and the oldest last, so every younger quad is parked
    when the oldest is released on arrival. Each retirement at the chain's position then frees
    the table's head entry, and one waiting token is taken per retirement while the chain drains.
    Sixteen quads of other tokens follow the oldest quad three edges later.
    """
    scene = review_scene("parked_chain", 1321, "parked chains at one sample",
                         latency=20, advance=20)
    region = scene.region_positions(0, 0, 16, 16)
    scene.warm(line_positions(0, 0, 64, width=8))
    for length in (4, 16, 30):
        chain_batch(scene, region, length)
    scene.flush()
    scene.save(folder)


def chain_batch(scene, region, length):
    """One chain of parked quads at one sample, with the token table full.

    Every position of the region must be resident, and the region must hold at least 64 + length
    positions.
    """
    scene.mark("chain of %d at one sample" % length)
    positions = region[:]
    scene.rng.shuffle(positions)
    qx, qy = positions.pop()
    sample_bit = 1 << scene.rng.randrange(16)
    chain = [ordered_item(scene, qx, qy, sample_bit, scene.rng.randrange(8),
                          seq=scene.next_sequence(), delay=1, exact=True)
             for _ in range(length)]
    others = [ordered_item(scene, other_x, other_y, 1 << scene.rng.randrange(16),
                           scene.rng.randrange(8), seq=scene.next_sequence(), delay=1,
                           exact=True)
              for other_x, other_y in positions[:TOKEN_TABLE - length]]
    for index in range(length - 1):
        follow(scene, chain[index], chain[index + 1])
    follow(scene, others[0], chain[0], 3)
    for index in range(1, len(others)):
        follow(scene, others[index], others[index - 1])
    for waiting_x, waiting_y in positions[TOKEN_TABLE - length:TOKEN_TABLE]:
        scene.item(waiting_x, waiting_y, 1 << scene.rng.randrange(16), scene.rng.randrange(8),
                   seq=scene.next_sequence(), delay=20, exact=True)
    run_with(scene, 0, length << 128)


def chain_traffic(folder):
    """Several chains of parked quads, each at one sample of its own line, with other quads behind.

    The chains' tokens come first, by rank (the oldest token of every chain, then the second of
    every chain), and the tokens of other resident positions fill the table. The chains' quads
    arrive one an edge, youngest first and the positions in turn, so the oldest quads come last
    and the last is taken on edge a. The other quads follow from a + 11, one an edge. As many
    tokens again wait at the order port, one for each table entry that a chain's retirement
    frees, and their quads follow them closely.
    """
    scene = review_scene("chain_traffic", 1323, "chains of parked quads and traffic",
                         latency=20, advance=20)
    region = scene.region_positions(0, 0, 16, 16)
    scene.warm(line_positions(0, 0, 64, width=8))
    for chains, depth in CHAIN_SHAPES:
        scene.mark("%d chains of %d quads" % (chains, depth))
        positions = region[:]
        scene.rng.shuffle(positions)

        # one chain position in each of its own lines
        heads = []
        for qx, qy in positions:
            if model.line_address(qx, qy) not in [model.line_address(x, y) for x, y in heads]:
                heads.append((qx, qy))
            if len(heads) == chains:
                break
        for head in heads:
            positions.remove(head)
        samples = [1 << scene.rng.randrange(16) for _ in heads]

        # chain tokens by rank, then the others up to a full table
        chain = [[None] * depth for _ in heads]
        for rank in range(depth):
            for index, (qx, qy) in enumerate(heads):
                chain[index][rank] = ordered_item(scene, qx, qy, samples[index],
                                                  scene.rng.randrange(8),
                                                  seq=scene.next_sequence(), delay=1, exact=True)
        other_count = TOKEN_TABLE - chains * depth
        others = [ordered_item(scene, other_x, other_y, 1 << scene.rng.randrange(16),
                               scene.rng.randrange(8), seq=scene.next_sequence(), delay=1,
                               exact=True)
                  for other_x, other_y in positions[:other_count]]

        # chain quads youngest first, positions in turn, then the others from a + 11
        arrival = [chain[index][rank] for rank in reversed(range(depth))
                   for index in range(chains)]
        for earlier, later in zip(arrival, arrival[1:]):
            follow(scene, later, earlier)
        follow(scene, others[0], arrival[-1], 11)
        for earlier, later in zip(others, others[1:]):
            follow(scene, later, earlier)

        for waiting_x, waiting_y in positions[other_count:other_count + chains * depth]:
            scene.item(waiting_x, waiting_y, 1 << scene.rng.randrange(16), scene.rng.randrange(8),
                       seq=scene.next_sequence(), delay=4, exact=True)
        run_with(scene, 0, (chains << 136) | (depth << 144))
    scene.flush()
    scene.save(folder)


REFUSED_CASES = [(-1, 2), (0, 2), (0, 3)]
REFUSED_OTHERS = 16
REFUSED_OTHERS_START = 5
REFUSED_TOKEN_GAP = 24


def refused_pick(folder):
    """A killed quad retires the blocker of a younger quad at its position while a third quad
    waits in stage 2 for its token, beside quads at other positions.

    T1 and T2 share a position, T2 one primitive younger, and 16 tokens of other resident
    positions follow them into the table. T3, at another resident position, is taken on a - 1
    or a. The quad of T2, which covers one sample, is taken on a, the quad of T1, with no
    covered sample, on a + 1 and the quad of T3 on a + 2 or a + 3. The other quads are offered
    one an edge from a + 5.
    """
    scene = review_scene("refused_pick", 1324, "refused pick, candidate gone",
                         latency=20, advance=20)
    region = scene.region_positions(0, 0, 16, 16)
    scene.warm(line_positions(0, 0, 64, width=8))
    for token_edge, quad_edge in REFUSED_CASES:
        scene.mark("T3 on a %s %d, Q3 on a + %d" % ("-" if token_edge < 0 else "+",
                                                     abs(token_edge), quad_edge))
        positions = region[:]
        scene.rng.shuffle(positions)
        qx, qy = positions.pop()
        killed = ordered_item(scene, qx, qy, 0, scene.rng.randrange(8),
                              seq=scene.next_sequence(), delay=1, exact=True)
        parked = ordered_item(scene, qx, qy, 1 << scene.rng.randrange(16), scene.rng.randrange(8),
                              seq=scene.next_sequence(), delay=1, exact=True)
        others = [ordered_item(scene, other_x, other_y, 1 << scene.rng.randrange(16),
                               scene.rng.randrange(8), seq=scene.next_sequence(), delay=1,
                               exact=True)
                  for other_x, other_y in positions[:REFUSED_OTHERS]]
        third_x, third_y = positions[REFUSED_OTHERS]
        third = ordered_item(scene, third_x, third_y, 1 << scene.rng.randrange(16),
                             scene.rng.randrange(8), seq=scene.next_sequence(),
                             gap=REFUSED_TOKEN_GAP, delay=1, exact=True)

        # the bench releases the quad of T2 on a, and the rest follow it
        follow(scene, killed, parked)
        follow(scene, third, killed, quad_edge - 1)
        follow(scene, others[0], third, REFUSED_OTHERS_START - quad_edge)
        for earlier, later in zip(others, others[1:]):
            follow(scene, later, earlier)
        run_with(scene, 0, ((token_edge + 8) << 152) | (quad_edge << 160))
    scene.flush()
    scene.save(folder)


def reset_links(folder):
    """Core resets at random edges of streaming traffic, with fills and write-backs in flight.

    Each batch streams fresh lines through eight sets, eight quads a line, so that fills start at
    once and write-backs of dirty victims from the ninth line on. The bench resets the core while
    every sender keeps offering, at a random phase of an edge that it places in turn at a count of
    accepted quads, inside a fill response, at a count again and inside a write-back.
    """
    scene = review_scene("reset_links", 1322, "core resets, every link busy", latency=16,
                         request_ready=90, response_valid=90, advance=16)
    line_count = [0]

    def fresh_line():
        index = line_count[0]
        line_count[0] += 1
        tag = index // 8
        return 2 * (index % 8) + 16 * (tag % 64), 16 * (tag // 64)

    for index in range(RESETS_IN_TRAFFIC + 1):
        if index < RESETS_IN_TRAFFIC:
            scene.arm_reset(RESET_LINKS)
        for _ in range(16):
            line_x, line_y = fresh_line()
            for quad in range(8):
                scene.item(line_x + (quad & 1), line_y + ((quad >> 1) & 1),
                           workload_coverage(scene.rng), scene.rng.randrange(8),
                           seq=scene.next_sequence())
        scene.run()
        scene.status()
    scene.flush()
    scene.save(folder)


def reset_redecision(folder):
    scene = review_scene("reset_redecision", 1319, "core reset in a re-decision", latency=20,
                         advance=20)
    fresh = line_positions(0, 0, 128)

    def after_reset():
        scene.mark("first token after the reset")
        for _ in range(4):
            qx, qy = fresh.pop(0)
            scene.item(qx, qy, 0xFFFF, scene.rng.randrange(8), seq=scene.next_sequence())
        scene.run(RUN_FIRST_CYCLE)
        scene.status()
        for entry, control in enumerate(ORDERED_STATES):
            scene.state(entry, control, scene.color())
        scene.flush()

    for offset in range(11, 20):
        scene.mark("reset on w %+d of a re-decision" % (offset - 12))
        qx, qy = fresh.pop(0)
        scene.warm([(qx, qy)])
        blocker = ordered_item(scene, qx, qy, 0x0001, OLDER_STATE, seq=scene.next_sequence(),
                               delay=1, exact=True)
        parked = ordered_item(scene, qx, qy, 0x0001, YOUNGER_STATE, seq=scene.next_sequence(),
                              delay=4, exact=True)
        follow(scene, blocker, parked, 10)
        arm_reset_at(scene, blocker, offset)
        scene.run()
        after_reset()

    for offset in range(1, 10):
        scene.mark("reset %d edges after the second alias quad" % offset)
        qx, qy = fresh.pop(0)
        scene.warm([(qx, qy)])
        quads = alias_pair(scene, qx, qy, "older", 10)
        arm_reset_at(scene, quads["younger"], offset)
        scene.run()
        after_reset()
    scene.save(folder)


def alias_ready(folder):
    scene = review_scene("alias_ready", 1320, "alias of a token whose quad has arrived",
                         latency=20, advance=20)
    spots = scene.region_positions(0, 0, 16, 2)
    scene.warm(spots)
    fillers = scene.region_positions(0, 2, 16, 2)
    scene.warm(fillers)
    for gap, advance in [(2, 20), (6, 20), (2, 60), (6, 60), (2, 120)]:
        scene.mark("alias %d after, its quad after %d" % (gap, advance))
        qx, qy = spots.pop(0)
        older = scene.next_sequence()
        scene.item(qx, qy, 0x0001, OLDER_STATE, seq=older, delay=1, exact=True)
        ordered_item(scene, qx, qy, 0x0002, YOUNGER_STATE, seq=(older + 256) & 0x1FFF,
                     alias=True, gap=gap, delay=advance, exact=True)
        filler_items(scene, fillers, 10)
        scene.run()
    scene.flush()
    scene.save(folder)


SCENES.update({
    "alias_order": alias_order,
    "alias_early": alias_early,
    "alias_slots": alias_slots,
    "fill_wake": fill_wake,
    "token_entry": token_entry,
    "spacing": spacing,
    "alias_state": alias_state,
    "fill_lookup": fill_lookup,
    "pinning": pinning,
    "reuse": reuse,
    "head_pass": head_pass,
    "credits": credits,
    "redecision": redecision,
    "stale_quad": stale_quad,
    "reset_edge": reset_edge,
    "parked_chain": parked_chain,
    "chain_traffic": chain_traffic,
    "refused_pick": refused_pick,
    "reset_links": reset_links,
    "reset_redecision": reset_redecision,
    "alias_ready": alias_ready,
})


def main():
    global LANES
    parser = argparse.ArgumentParser(description="write the testbench scene files")
    parser.add_argument("--out", default=os.path.normpath(
        os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")))
    parser.add_argument("--lanes", type=int, default=LANES,
                        help="LANES of the slice top (its default parameter)")
    parser.add_argument("scenes", nargs="*", default=sorted(SCENES))
    arguments = parser.parse_args()
    LANES = arguments.lanes
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.scenes:
        SCENES[name](arguments.out)


if __name__ == "__main__":
    main()
