#!/usr/bin/env python3
# ============================================================================
# generate_cases.py : stimulus and expected records for the testbench
# ============================================================================
"""Write tests/cases/<test>_stimulus.hex and <test>_expected.hex.

Run from the repository root:  python3 tests/cases/generate_cases.py
With --ways 4 the cases of balkhash_tmu_4way go to tests/cases/4way/.
"""

import argparse
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import balkhash_model as bm  # noqa: E402

# Ways of the table and the folder of the cases, set by main
WAYS = bm.WAYS
CASES = HERE

# ----------------------------------------------------------------------------
# Stimulus operations, shared with tb/tb_balkhash_tmu.sv
# ----------------------------------------------------------------------------

OP_BEAT = 0x01
OP_AHB = 0x02
OP_WAIT_STATUS = 0x03
OP_IDLE = 0x04
OP_RESET = 0x05
OP_WAIT_RECORDS = 0x06
OP_HEADER = 0xFE
OP_END = 0xFF

EXPECT_IMMEDIATE = 0x01
EXPECT_END = 0x02
EXPECT_FULL_BUCKET = 0x04
EXPECT_LOST = 0x08
EXPECT_HEADER = 0xFE

HTRANS_IDLE = 0
HTRANS_BUSY = 1
HTRANS_NONSEQ = 2
HTRANS_SEQ = 3

STATUS_UPDATE = 0x1
STATUS_SNAPSHOT = 0x2
STATUS_MEMORY_TEST = bm.STATUS_MEMORY_TEST

ADDRESS = {
    "IDENT": 0x000, "STATUS": 0x004, "CUT_CURV": 0x010, "CUT_SLOPE": 0x014,
    "HASH_SHIFT": 0x018, "Z0_WINDOW": 0x01C, "SNAPSHOT": 0x020,
    "CNT_SEGMENTS": 0x040, "CNT_MERGED": 0x044, "CNT_LOOPERS": 0x048,
    "CNT_FLUSHED": 0x04C, "CNT_OVERFLOW": 0x050, "CNT_EVENTS": 0x054,
    "CNT_PROTOCOL": 0x058, "MBIST_CONTROL": 0x024, "MBIST_RESULT": 0x028,
}
ADDRESS.update(("MBIST_MACRO_%d" % index, 0x060 + 4 * index)
               for index in range(bm.MBIST_MACRO_WORDS))
CONFIG_ADDRESSES = (0x010, 0x014, 0x018, 0x01C)
COUNTER_ADDRESSES = tuple(range(0x040, 0x05C, 4))

# Every result word and the unlisted word above them
MEMORY_RESULT_ADDRESSES = (0x028,) + tuple(range(0x060, 0x084, 4))


# ----------------------------------------------------------------------------
# Scenario: stimulus operations with the model alongside
# ----------------------------------------------------------------------------

class Scenario:
    def __init__(self, name, watchdog_us):
        self.name = name
        self.watchdog_us = watchdog_us
        self.tmu = bm.Tmu(WAYS)
        self.stimulus = []
        self.expected = []
        self.snapshot = [0] * 7
        self.config_dirty = False
        self.snapshot_pending = False
        self.next_id = 0

    def op(self, code, arg=0, data=0):
        self.stimulus.append((code, arg & 0xFFFFFF, data & ((1 << 128) - 1)))

    def _take(self, records):
        for record in records:
            flags = 0
            if record.immediate:
                flags |= EXPECT_IMMEDIATE
            if record.end:
                flags |= EXPECT_END
            if record.full_bucket:
                flags |= EXPECT_FULL_BUCKET
            self.expected.append((flags, record.segment_beat, record.data))

    # stream
    def beat(self, data, last=False, gap=0, jitter=False):
        if self.config_dirty and not self.tmu.in_event:
            self.wait_status(STATUS_UPDATE)
            self.config_dirty = False
        second = self.tmu.held_beat is not None
        self._take(self.tmu.push_beat(data, last))
        self.op(OP_BEAT, gap | int(last) << 16 | int(second) << 17
                | int(jitter) << 18, data)

    def segment(self, fields, last=False, gap=0, gap_second=0, jitter=False,
                reserved=0):
        beat0, beat1 = pack_segment(fields, self.take_id(), reserved)
        self.beat(beat0, gap=gap, jitter=jitter)
        self.beat(beat1, last=last, gap=gap_second, jitter=jitter)

    def take_id(self):
        segment_id = self.next_id
        self.next_id = (self.next_id + 1) & 0x7FF
        return segment_id

    def event(self, segments, gap=0, jitter=False, wait=True):
        for index, fields in enumerate(segments):
            self.segment(fields, last=index == len(segments) - 1, gap=gap,
                         jitter=jitter)
        if wait:
            self.wait_records()

    def wait_records(self):
        self.op(OP_WAIT_RECORDS, len(self.expected))

    def idle(self, cycles, fabric=False):
        self.op(OP_IDLE, cycles | int(fabric) << 16)

    def config(self):
        return bm.Config.from_registers(self.tmu.registers)

    # bus
    def ahb(self, address, write, value=0, mask=0xFFFFFFFF, hsize=2,
            htrans=HTRANS_NONSEQ, hsel=1, stall=False, chain=False,
            background=False, alternative=None, expect=None):
        takes_effect = hsel and htrans in (HTRANS_NONSEQ, HTRANS_SEQ)
        if not write and expect is not None:
            pass
        elif not write and address & 0xFFC == ADDRESS["STATUS"]:
            if self.config_dirty or self.tmu.in_event:
                mask &= ~STATUS_UPDATE
            if self.snapshot_pending:
                mask &= ~STATUS_SNAPSHOT
            if self.tmu.memory_test_running:
                mask &= ~STATUS_MEMORY_TEST
        if write and takes_effect:
            self._register_write(address, value)
        if not write and expect is not None:
            value = expect
        elif not write and takes_effect:
            value = self.tmu.read_register(address, self.snapshot)
        elif not write:
            mask = 0
        arg = (address & 0xFFF | (hsize & 7) << 12 | int(write) << 15
               | (htrans & 3) << 16 | int(hsel) << 18 | int(stall) << 19
               | int(chain) << 20 | int(background) << 21)
        data = (value & 0xFFFFFFFF) | (mask & 0xFFFFFFFF) << 32
        if alternative is not None:
            data |= (alternative & 0xFFFFFFFF) << 64 | 1 << 96
        self.op(OP_AHB, arg, data)

    def _register_write(self, address, value):
        address &= 0xFFC
        if address in CONFIG_ADDRESSES:
            self.tmu.write_register(address, value)
            if not self.tmu.in_event:
                self.config_dirty = True
        elif address == ADDRESS["MBIST_CONTROL"]:
            self.tmu.write_register(address, value)
        elif address == ADDRESS["SNAPSHOT"]:
            self.snapshot = self.tmu.counter_values()
            self.snapshot_pending = True

    def write(self, name_or_address, value, **options):
        self.ahb(resolve(name_or_address), True, value, **options)

    def read(self, name_or_address, mask=0xFFFFFFFF, **options):
        self.ahb(resolve(name_or_address), False, mask=mask, **options)

    def read_either(self, address, first, second):
        self.ahb(address, False, alternative=second)
        self.stimulus[-1] = self.stimulus[-1][:2] + (
            (self.stimulus[-1][2] & ~0xFFFFFFFF) | first,)

    def wait_status(self, mask):
        self.op(OP_WAIT_STATUS, 0, mask)
        if mask & STATUS_UPDATE:
            self.config_dirty = False
        if mask & STATUS_SNAPSHOT:
            self.snapshot_pending = False
        if mask & STATUS_MEMORY_TEST:
            self.tmu.end_memory_test()

    def set_config(self, cut_curv=None, cut_slope=None, hash_shift=None,
                   z0_window=None, wait=True):
        for name, value in (("CUT_CURV", cut_curv), ("CUT_SLOPE", cut_slope),
                            ("HASH_SHIFT", hash_shift),
                            ("Z0_WINDOW", z0_window)):
            if value is not None:
                self.write(name, value)
        if wait and not self.tmu.in_event:
            self.wait_status(STATUS_UPDATE)
            self.config_dirty = False

    # memory test
    def start_memory_test(self, control=0x1):
        """Write a start and read STATUS bit 2 in the next cycle."""
        self.write("MBIST_CONTROL", control, chain=True)
        self.ahb(ADDRESS["STATUS"], False, mask=STATUS_MEMORY_TEST,
                 expect=STATUS_MEMORY_TEST)

    def read_memory_results(self):
        for address in MEMORY_RESULT_ADDRESSES:
            self.read(address)
        return [self.stimulus[-index][2] & 0xFFFFFFFF
                for index in range(len(MEMORY_RESULT_ADDRESSES), 0, -1)]

    def take_snapshot(self, check=True):
        self.wait_records()
        self.write("SNAPSHOT", 1)
        self.wait_status(STATUS_SNAPSHOT)
        if check:
            for address in COUNTER_ADDRESSES:
                self.read(address)

    # resets
    def reset(self, compute=False, fabric=False, compute_cycles=8,
              fabric_cycles=4, lost=None, check_quiet=True,
              background=False):
        if compute:
            if lost is None:
                lost = self.tmu.in_event
            if lost:
                self.expected.append((EXPECT_LOST, 0, 0))
            self.tmu.compute_reset()
            self.config_dirty = False
        if fabric:
            self.tmu.fabric_reset()
            self.snapshot = [0] * 7
            if not self.tmu.in_event:
                self.config_dirty = True
        arg = (int(compute) | int(fabric) << 1 | int(bool(lost)) << 2
               | (compute_cycles & 0xFF) << 3 | (fabric_cycles & 0xFF) << 11
               | int(check_quiet) << 19 | int(background) << 20)
        self.op(OP_RESET, arg)

    # output
    def write_files(self):
        self.op(OP_END)
        stimulus_path = os.path.join(CASES, self.name + "_stimulus.hex")
        expected_path = os.path.join(CASES, self.name + "_expected.hex")
        options = "" if WAYS == bm.WAYS else " --ways %d" % WAYS
        banner = ("// Generated by tests/cases/generate_cases.py%s from the "
                  "reference model, do not edit\n" % options)
        with open(stimulus_path, "w") as out:
            out.write(banner)
            out.write("// test %s: op(8) arg(24) data(128)\n" % self.name)
            header = (OP_HEADER, self.watchdog_us, len(self.stimulus) + 1)
            for code, arg, data in [header] + self.stimulus:
                out.write("%02x%06x%032x\n" % (code, arg, data))
        with open(expected_path, "w") as out:
            out.write(banner)
            out.write("// test %s: flags(8) beat(24) record(128)\n"
                      % self.name)
            out.write("%02x%06x%032x\n" % (EXPECT_HEADER, 0,
                                             len(self.expected)))
            for flags, beat, data in self.expected:
                out.write("%02x%06x%032x\n" % (flags, beat & 0xFFFFFF, data))
        return len(self.stimulus), len(self.expected)


def resolve(name_or_address):
    if isinstance(name_or_address, str):
        return ADDRESS[name_or_address]
    return name_or_address


def pack_segment(fields, segment_id, reserved=0):
    beat0 = bm.pack_beat0(fields["x"], fields["y"], fields["sin"],
                          fields["cos"], fields["r"], fields["k"],
                          fields["s"], fields["z0"])
    beat1 = bm.pack_beat1(fields["vk"], fields["vs"], segment_id, reserved)
    return beat0, beat1


# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

def clip16(value):
    return max(-32768, min(32767, int(round(value))))


class TrackMaker:
    """Segments on helices from the vertex, with measurement noise."""

    def __init__(self, rng):
        self.rng = rng

    def segment_on_circle(self, xc, yc, radius, q, theta, k, s, z0, vk, vs,
                          noise=True):
        gauss = self.rng.gauss if noise else (lambda mean, sigma: mean)
        x = xc + radius * math.cos(theta) + gauss(0, 1.5)
        y = yc + radius * math.sin(theta) + gauss(0, 1.5)
        phi_sin = q * math.cos(theta)
        phi_cos = -q * math.sin(theta)
        turn = gauss(0, 0.0002)
        sin_noisy = phi_sin * math.cos(turn) + phi_cos * math.sin(turn)
        cos_noisy = phi_cos * math.cos(turn) - phi_sin * math.sin(turn)
        return {
            "x": clip16(x), "y": clip16(y),
            "sin": clip16(16384 * sin_noisy), "cos": clip16(16384 * cos_noisy),
            "r": clip16(radius + gauss(0, 3)),
            "k": clip16(k + gauss(0, 16 * math.sqrt(vk))),
            "s": clip16(s + gauss(0, 16 * math.sqrt(vs))),
            "z0": clip16(z0 + gauss(0, 15)),
            "vk": vk, "vs": vs,
        }

    def track(self, looper=False):
        rng = self.rng
        radius = rng.uniform(4600, 8000) if looper else rng.uniform(4600, 15000)
        q = rng.choice((1, -1))
        alpha = rng.uniform(-math.pi, math.pi)
        xc, yc = radius * math.cos(alpha), radius * math.sin(alpha)
        k = q * (2 ** 23) / radius
        s = 8192 * math.tan(rng.uniform(-0.8, 0.8))
        z0 = rng.uniform(-2000, 2000)
        to_vertex = math.atan2(-yc, -xc)
        reach = min(24000, 2 * radius - 200)
        count = rng.choice((1, 2, 2, 3, 3, 4))
        arms = [(z0, 1)]
        if looper:
            arms.append((z0 + rng.choice((1, -1)) * rng.uniform(400, 3000), -1))
        segments = []
        for arm_z0, direction in arms:
            for _ in range(count):
                distance = rng.uniform(8500, reach)
                beta = 2 * math.asin(min(1.0, distance / (2 * radius)))
                if direction < 0:
                    beta = 2 * math.pi - beta
                theta = to_vertex + q * beta
                vk = rng.randint(20, 250)
                vs = rng.randint(20, 250)
                segments.append(self.segment_on_circle(
                    xc, yc, radius, q, theta, k, s, arm_z0, vk, vs))
        return segments

    def event(self, tracks, looper_share=0.15, noise_hits=5):
        segments = []
        for _ in range(tracks):
            segments += self.track(looper=self.rng.random() < looper_share)
        for _ in range(noise_hits):
            segments += self.track()[:1]
        self.rng.shuffle(segments)
        return segments

    def random_segment(self):
        rng = self.rng
        return {
            "x": rng.randint(-25000, 25000), "y": rng.randint(-25000, 25000),
            "sin": rng.randint(-16384, 16384), "cos": rng.randint(-16384, 16384),
            "r": rng.randint(4600, 15000), "k": rng.randint(-4000, 4000),
            "s": rng.randint(-8000, 8000), "z0": rng.randint(-2000, 2000),
            "vk": rng.randint(20, 250), "vs": rng.randint(20, 250),
        }


# ----------------------------------------------------------------------------
# Segments placed in a chosen bucket
# ----------------------------------------------------------------------------

def placed_segment(config, qx, qy, qr, rng, k=None, s=None, z0=None, vk=None,
                   vs=None):
    """A segment whose center and radius quantize to (qx, qy, qr) exactly."""
    sc, sr = config.shift_center, config.shift_radius
    radius = (qr << sr) + (1 << sr) // 2
    xc = (qx << sc) + (1 << sc) // 2
    yc = (qy << sc) + (1 << sc) // 2
    k = k if k is not None else rng.choice((1, -1)) * rng.randint(600, 1800)
    q = 1 if k >= 0 else -1
    for _ in range(200):
        theta = rng.uniform(-math.pi, math.pi)
        phi_sin, phi_cos = q * math.cos(theta), -q * math.sin(theta)
        sin_value, cos_value = clip16(16384 * phi_sin), clip16(16384 * phi_cos)
        a = bm.product_s16(radius, sin_value, 14)
        b = bm.product_s16(radius, cos_value, 14)
        x, y = xc + q * a, yc - q * b
        if -32768 <= x <= 32767 and -32768 <= y <= 32767:
            break
    fields = {
        "x": x, "y": y, "sin": sin_value, "cos": cos_value, "r": radius,
        "k": k, "s": s if s is not None else rng.randint(-6000, 6000),
        "z0": z0 if z0 is not None else rng.randint(-1500, 1500),
        "vk": vk if vk is not None else rng.randint(40, 200),
        "vs": vs if vs is not None else rng.randint(40, 200),
    }
    segment = bm.Segment(*pack_segment(fields, 0))
    bucket, tag = bm.hash_segment(segment, config)
    assert tag == ((qx & 0xFF) << 8 | (qy & 0xFF)), (qx, qy, qr)
    return fields


def keys_for_bucket(bucket, rng, count, sc_range=(-60, 60)):
    """Distinct (qx, qy, qr) keys, all folding to one bucket."""
    keys = []
    while len(keys) < count:
        qy = rng.randint(*sc_range)
        qr = rng.randint(300, 900)
        qy_swapped = ((qy & 0xF) << 4) | ((qy >> 4) & 0xF)
        qx_low = bucket ^ qy_swapped ^ (qr & 0xFF)
        qx = qx_low - 256 * rng.randint(0, 1)
        key = (qx, qy, qr)
        if all((k[0] & 0xFF, k[1] & 0xFF) != (qx & 0xFF, qy & 0xFF)
               for k in keys):
            keys.append(key)
    return keys


def partner(fields, rng, dk=None, ds=None, dz=None):
    """A second measurement of the same track, kept within the cuts."""
    other = dict(fields)
    other["k"] = clip16(fields["k"] + (dk if dk is not None
                                       else rng.randint(-60, 60)))
    other["s"] = clip16(fields["s"] + (ds if ds is not None
                                       else rng.randint(-60, 60)))
    other["z0"] = clip16(fields["z0"] + (dz if dz is not None
                                         else rng.randint(-30, 30)))
    other["vk"] = rng.randint(40, 200)
    other["vs"] = rng.randint(40, 200)
    return other


class Filler:
    """Unrelated segments that stay out of a set of buckets."""

    def __init__(self, config, rng, avoid):
        self.config = config
        self.rng = rng
        self.avoid = set(avoid)

    def __call__(self):
        while True:
            bucket = self.rng.randrange(256)
            if bucket not in self.avoid:
                break
        key = keys_for_bucket(bucket, self.rng, 1)[0]
        return placed_segment(self.config, *key, self.rng)


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

def start(scenario, compute_cycles=8, fabric_cycles=4):
    scenario.reset(compute=True, fabric=True, compute_cycles=compute_cycles,
                   fabric_cycles=fabric_cycles, lost=False)


def test_workload():
    rng = random.Random(101)
    scenario = Scenario("workload", 300)
    tracks = TrackMaker(rng)
    start(scenario)
    for index in range(8):
        segments = tracks.event(rng.randint(40, 70))
        scenario.event(segments, wait=False)
    scenario.take_snapshot()
    return scenario


def test_hazard():
    rng = random.Random(202)
    scenario = Scenario("hazard", 300)
    start(scenario)
    config = scenario.config()

    # directed spacings, one to four slots
    hazard_buckets = [17, 18, 130]
    keys = {bucket: keys_for_bucket(bucket, rng, 6) for bucket in hazard_buckets}
    filler = Filler(config, rng, hazard_buckets)
    segments = []
    for spacing in (1, 2, 3, 4):
        bucket = hazard_buckets[spacing % 3]
        placed = [placed_segment(config, *keys[bucket][index], rng)
                  for index in range(max(5, WAYS + 2))]
        a, b, c, d, e = placed[:5]
        stored, spill, refill = placed[:WAYS], placed[WAYS], placed[WAYS + 1]

        def spaced(items):
            for item in items:
                segments.append(item)
                segments.extend(filler() for _ in range(spacing - 1))

        # insert then merge, merge frees the way for the next insert
        spaced([a, partner(a, rng), b, partner(b, rng, dz=900)])
        # fill to overflow, then consume and refill
        spaced(stored + [spill, partner(b, rng), refill, partner(a, rng),
                         partner(c, rng, dz=-700), partner(refill, rng)]
               + [partner(item, rng) for item in stored[3:]])
        # same tag, cut failure inserts beside the stored segment
        spaced([a, partner(a, rng, dk=3000), partner(a, rng), partner(a, rng)])
        # tag mismatch in a full bucket
        spaced([b, c, d, e, partner(e, rng)])
        segments.extend(filler() for _ in range(4))
    scenario.event(segments)

    # idle slots in place of the unrelated segments
    segments = []
    for spacing in (1, 2, 3, 4):
        bucket = hazard_buckets[spacing % 3]
        a = placed_segment(config, *keys[bucket][0], rng)
        b = placed_segment(config, *keys[bucket][1], rng)
        c = placed_segment(config, *keys[bucket][2], rng)
        d = placed_segment(config, *keys[bucket][3], rng)
        more = [placed_segment(config, *keys[bucket][index], rng)
                for index in range(4, WAYS + 1)]
        for index, fields in enumerate([a, b, partner(a, rng), c, d] + more
                                       + [partner(d, rng, dz=800),
                                          partner(b, rng), d]):
            scenario.segment(fields, gap=2 * (spacing - 1) if index else 0)
    scenario.segment(filler(), last=True)
    scenario.wait_records()

    # random sequences over three buckets
    for round_index in range(6):
        pool = []
        for bucket in hazard_buckets:
            for key in keys[bucket][:WAYS + 1]:
                pool.append(placed_segment(config, *key, rng))
        segments = []
        for _ in range(120):
            choice = rng.random()
            if choice < 0.25:
                segments.append(filler())
            elif choice < 0.55:
                segments.append(rng.choice(pool))
            else:
                base = rng.choice(pool)
                segments.append(partner(base, rng,
                                        dz=rng.choice((0, 0, 0, 600)),
                                        dk=rng.choice((None, None, 2500))))
        scenario.event(segments)
    return scenario


def test_drain():
    rng = random.Random(303)
    scenario = Scenario("drain", 300)
    start(scenario)
    config = scenario.config()
    low = {bucket: keys_for_bucket(bucket, rng, WAYS + 1)
           for bucket in range(8)}
    high = keys_for_bucket(201, rng, 2)
    filler = Filler(config, rng, list(range(8)) + [201])

    def low_fill(ways):
        stored = []
        for bucket in range(8):
            for way in range(ways):
                stored.append(placed_segment(config, *low[bucket][way], rng))
        return stored

    # last segment merges, looper, overflows or inserts, low buckets occupied
    for last_kind in ("merge_high", "merge_low", "looper", "overflow",
                      "insert"):
        stored = low_fill(WAYS if last_kind == "overflow" else 2)
        target_high = placed_segment(config, *high[0], rng)
        segments = stored + [filler() for _ in range(6)] + [target_high]
        if last_kind == "merge_high":
            last = partner(target_high, rng)
        elif last_kind == "merge_low":
            last = partner(stored[0], rng)
        elif last_kind == "looper":
            last = partner(stored[2], rng, dz=1200)
        elif last_kind == "overflow":
            last = placed_segment(config, *low[1][WAYS], rng)
        else:
            last = placed_segment(config, *low[0][3], rng)
        scenario.event(segments + [last])

    # last segment into bucket 0 after 20 idle cycles
    for last_kind in ("insert", "merge", "second_beat_late"):
        stored = low_fill(1)
        first = stored[0]
        if last_kind == "merge":
            last = partner(first, rng)
        else:
            last = placed_segment(config, *low[0][2], rng)
        for fields in stored + [filler() for _ in range(5)]:
            scenario.segment(fields)
        if last_kind == "second_beat_late":
            scenario.segment(last, last=True, gap_second=20)
        else:
            scenario.segment(last, last=True, gap=20)
        scenario.wait_records()

    # single-segment and empty-table events
    scenario.event([placed_segment(config, *low[0][0], rng)])
    scenario.event([filler() for _ in range(3)])
    return scenario


def config_sensitive_event(scenario, rng, count=24):
    """Pairs whose outcome moves with the cuts, shifts and window."""
    config = scenario.config()
    segments = []
    for _ in range(count // 2):
        bucket = rng.randrange(256)
        key = keys_for_bucket(bucket, rng, 1)[0]
        first = placed_segment(config, *key, rng)
        second = partner(first, rng, dk=rng.randint(-250, 250),
                         ds=rng.randint(-250, 250),
                         dz=rng.choice((10, 100, 200, 300, 600)))
        second["x"] += rng.randint(-12, 12)
        second["y"] += rng.randint(-12, 12)
        segments += [first, second]
    return segments


def timed_writes(scenario, name):
    """Single writes, each waited for, at every phase of the fabric guard."""
    scenario.reset(fabric=True, fabric_cycles=2)
    scenario.wait_status(STATUS_UPDATE)
    for offset in range(8):
        scenario.idle(5 + offset, fabric=True)
        scenario.write(name, 0x0040 + 3 * offset)
        scenario.wait_status(STATUS_UPDATE)


def test_config():
    rng = random.Random(404)
    scenario = Scenario("config", 400)
    tracks = TrackMaker(rng)
    start(scenario)

    base = config_sensitive_event(scenario, rng, 40)

    # default configuration
    scenario.event(base + tracks.event(15))

    # mid-event writes apply to the next event
    segments = base + tracks.event(15)
    half = len(segments) // 2
    for fields in segments[:half]:
        scenario.segment(fields)
    scenario.write("CUT_CURV", 0x0010)
    scenario.write("Z0_WINDOW", 0x0020)
    scenario.write("HASH_SHIFT", 0x0305)
    for index, fields in enumerate(segments[half:]):
        scenario.segment(fields, last=index == len(segments) - half - 1)
    scenario.event(base + tracks.event(10))

    # several writes in one event, last values win
    segments = base
    for index, fields in enumerate(segments):
        if index == 5:
            scenario.write("CUT_SLOPE", 0x0400)
        if index == 9:
            scenario.write("CUT_SLOPE", 0x0008)
            scenario.write("CUT_CURV", 0x0200)
        if index == 13:
            scenario.write("HASH_SHIFT", 0x0503)
        scenario.segment(fields, last=index == len(segments) - 1)
    scenario.event(base)

    # fabric reset in mid-event, the event keeps its configuration
    segments = base + tracks.event(10)
    for index, fields in enumerate(segments):
        if index == 20:
            scenario.reset(fabric=True, fabric_cycles=3)
            for address in CONFIG_ADDRESSES:
                scenario.read(address)
        scenario.segment(fields, last=index == len(segments) - 1)
    scenario.event(base)

    # written between events, applied after STATUS bit 0 clears
    scenario.wait_records()
    scenario.set_config(cut_curv=0x0100, cut_slope=0x0020, z0_window=0x0200,
                        hash_shift=0x0602)
    scenario.event(base + tracks.event(10))
    scenario.set_config(cut_curv=0x0008, z0_window=0x0000)
    scenario.event(base)
    scenario.set_config(cut_curv=0x0040, cut_slope=0x0040,
                        hash_shift=0x0404, z0_window=0x0100)
    scenario.event(base, jitter=True)

    # transfer times after a fabric reset and after a compute reset
    timed_writes(scenario, "CUT_SLOPE")
    scenario.event(base)
    scenario.reset(compute=True, compute_cycles=8)
    scenario.wait_status(STATUS_UPDATE)
    scenario.event(base)

    # update captured and made active during a memory test
    scenario.start_memory_test()
    scenario.set_config(cut_curv=0x0030, cut_slope=0x0060, z0_window=0x0180)
    scenario.ahb(ADDRESS["STATUS"], False, mask=STATUS_MEMORY_TEST,
                 expect=STATUS_MEMORY_TEST)
    scenario.wait_status(STATUS_MEMORY_TEST)
    scenario.read("MBIST_RESULT")
    scenario.event(base)
    scenario.take_snapshot()
    return scenario


def test_ahb():
    rng = random.Random(505)
    scenario = Scenario("ahb", 1000)
    tracks = TrackMaker(rng)

    # accesses in the first cycle after hresetn rises
    start(scenario)
    scenario.read("CUT_CURV")
    scenario.reset(fabric=True, fabric_cycles=2)
    scenario.write("CUT_SLOPE", 0x1234)
    scenario.read("CUT_SLOPE")
    scenario.reset(fabric=True, fabric_cycles=2)
    scenario.read("CUT_SLOPE")

    # every register, written then read
    for name in ADDRESS:
        scenario.read(name)
    for name, value in (("CUT_CURV", 0xFFFFFFFF), ("CUT_SLOPE", 0xA5A5C3C3),
                        ("HASH_SHIFT", 0xFFFFFFFF), ("Z0_WINDOW", 0x12345678)):
        scenario.write(name, value)
        scenario.read(name)
    for name in ("IDENT", "STATUS", "CNT_SEGMENTS", "CNT_PROTOCOL",
                 "MBIST_RESULT", "MBIST_MACRO_0", "MBIST_MACRO_7"):
        scenario.write(name, 0xFFFFFFFF)
        scenario.read(name)
    for address in (0x008, 0x00C, 0x02C, 0x03C, 0x05C, 0x080, 0x100, 0xFFC):
        scenario.write(address, 0xFFFFFFFF)
        scenario.read(address)
    scenario.read(0x011)
    scenario.read(0x413)

    # read in the cycle after a write to the same address
    for name in ("CUT_CURV", "CUT_SLOPE", "HASH_SHIFT", "Z0_WINDOW"):
        value = rng.getrandbits(32)
        scenario.write(name, value, chain=True)
        scenario.read(name, chain=True)
        scenario.write(name, value ^ 0xFFFF, chain=True)
        scenario.write(name, value ^ 0x00FF, chain=True)
        scenario.read(name)

    # STATUS is pending from the cycle after the write
    scenario.wait_status(STATUS_UPDATE)
    scenario.write("HASH_SHIFT", 0x0404, chain=True)
    scenario.ahb(ADDRESS["STATUS"], False, mask=STATUS_UPDATE,
                 expect=STATUS_UPDATE)
    scenario.wait_status(STATUS_UPDATE)
    scenario.read("STATUS")
    scenario.write("SNAPSHOT", 1, chain=True)
    scenario.ahb(ADDRESS["STATUS"], False, mask=STATUS_SNAPSHOT,
                 expect=STATUS_SNAPSHOT)
    scenario.wait_status(STATUS_SNAPSHOT)

    # transfer times after a fabric reset
    timed_writes(scenario, "Z0_WINDOW")

    # byte and halfword sizes still write the whole word
    scenario.write("CUT_CURV", 0x00007E55, hsize=0)
    scenario.read("CUT_CURV", hsize=0)
    scenario.write("Z0_WINDOW", 0x000011AA, hsize=1)
    scenario.read("Z0_WINDOW", hsize=1)

    # transfers that must not write, and a sequential one that must
    scenario.write("CUT_CURV", 0x0000BEEF, htrans=HTRANS_IDLE)
    scenario.write("CUT_CURV", 0x0000BEEF, hsel=0)
    scenario.write("CUT_CURV", 0x0000BEEF, htrans=HTRANS_BUSY)
    scenario.read("CUT_CURV")
    scenario.write("CUT_SLOPE", 0x00000321, chain=True)
    scenario.write("Z0_WINDOW", 0x00000654, htrans=HTRANS_SEQ, chain=True)
    scenario.read("CUT_SLOPE", chain=True)
    scenario.read("Z0_WINDOW", htrans=HTRANS_SEQ)
    scenario.write("CUT_SLOPE", 0x00000777, stall=True)
    scenario.read("CUT_SLOPE", stall=True)

    # back to defaults, then counters through snapshots
    scenario.set_config(cut_curv=0x40, cut_slope=0x40, hash_shift=0x0404,
                        z0_window=0x100)
    scenario.take_snapshot()
    for _ in range(3):
        scenario.event(tracks.event(20), jitter=True)
        scenario.take_snapshot()
    scenario.beat(0x55, last=True)
    scenario.wait_records()
    scenario.take_snapshot()
    scenario.write("SNAPSHOT", 1, chain=True)
    scenario.write("SNAPSHOT", 1)
    scenario.wait_status(STATUS_SNAPSHOT)
    for address in COUNTER_ADDRESSES:
        scenario.read(address, chain=True)
    scenario.read("STATUS")

    memory_test_cases(scenario, tracks)
    return scenario


def memory_test_cases(scenario, tracks):
    macros = 2 * WAYS
    passed = [0x1] + [0] * (len(MEMORY_RESULT_ADDRESSES) - 1)

    # Check the model's results here, so that a change of the model or the
    # stimulus cannot quietly turn a case into another.
    def results_are(values):
        assert scenario.read_memory_results() == values

    def read_is(value):
        assert scenario.stimulus[-1][2] & 0xFFFFFFFF == value

    # fault-free test, results held 0 while it runs
    scenario.read("IDENT")
    read_is(bm.ident(WAYS))
    scenario.start_memory_test()
    scenario.read("MBIST_RESULT", chain=True)
    scenario.read("MBIST_CONTROL")
    read_is(0)
    scenario.wait_status(STATUS_MEMORY_TEST)
    scenario.read("STATUS")
    results_are(passed)

    # Duration: a test takes 6,661 compute cycles, 2,931 hclk cycles at
    # 150 MHz and 3,140 at 140 MHz, so it is still running 2,700 hclk cycles
    # after its start and done 600 later at either rate.
    scenario.start_memory_test()
    scenario.idle(2700, fabric=True)
    scenario.ahb(ADDRESS["STATUS"], False, mask=STATUS_MEMORY_TEST,
                 expect=STATUS_MEMORY_TEST)
    scenario.idle(600, fabric=True)
    scenario.ahb(ADDRESS["STATUS"], False, mask=STATUS_MEMORY_TEST, expect=0)
    scenario.wait_status(STATUS_MEMORY_TEST)
    results_are(passed)

    # diagnostic address, every macro fails there in element 1
    address = 0xA6 if WAYS == 3 else 0x39
    scenario.write("MBIST_CONTROL", address << 8 | 0x3, chain=True)
    scenario.read("MBIST_CONTROL", chain=True)
    read_is(address << 8 | 0x2)
    scenario.ahb(ADDRESS["STATUS"], False, mask=STATUS_MEMORY_TEST,
                 expect=STATUS_MEMORY_TEST)

    # a second start and a plain write while it runs, both ignored
    scenario.write("MBIST_CONTROL", 0x3301, chain=True)
    scenario.read("MBIST_CONTROL", chain=True)
    scenario.ahb(ADDRESS["STATUS"], False, mask=STATUS_MEMORY_TEST,
                 expect=STATUS_MEMORY_TEST)
    scenario.write("MBIST_CONTROL", 0x0000)
    scenario.read("MBIST_CONTROL")
    read_is(address << 8 | 0x2)
    scenario.wait_status(STATUS_MEMORY_TEST)
    scenario.read("MBIST_CONTROL")
    read_is(address << 8 | 0x2)
    failed = 0x80000000 | 1 << 8 | address
    results_are([0x3 | ((1 << macros) - 1) << 8] + [failed] * macros
                + [0] * (len(MEMORY_RESULT_ADDRESSES) - 1 - macros))
    scenario.idle(20, fabric=True)
    scenario.read("STATUS")

    # the complement address, so that every address bit is seen both ways
    address ^= 0xFF
    scenario.write("MBIST_CONTROL", address << 8 | 0x3, chain=True)
    scenario.read("MBIST_CONTROL")
    read_is(address << 8 | 0x2)
    scenario.wait_status(STATUS_MEMORY_TEST)
    failed = 0x80000000 | 1 << 8 | address
    results_are([0x3 | ((1 << macros) - 1) << 8] + [failed] * macros
                + [0] * (len(MEMORY_RESULT_ADDRESSES) - 1 - macros))

    # start during an event, the test waits for its end
    segments = tracks.event(20)
    half = len(segments) // 2
    for fields in segments[:half]:
        scenario.segment(fields)
    scenario.start_memory_test()
    for index, fields in enumerate(segments[half:]):
        scenario.segment(fields, last=index == len(segments) - half - 1)
    scenario.wait_records()
    scenario.ahb(ADDRESS["STATUS"], False, mask=STATUS_MEMORY_TEST,
                 expect=STATUS_MEMORY_TEST)
    scenario.wait_status(STATUS_MEMORY_TEST)
    results_are(passed)

    # Beats offered at once may be taken before the start is captured, so
    # either order is right. After a pause the test certainly runs first.
    scenario.start_memory_test()
    scenario.event(tracks.event(15))
    scenario.read("STATUS")
    scenario.wait_status(STATUS_MEMORY_TEST)
    results_are(passed)
    scenario.start_memory_test()
    scenario.idle(12, fabric=True)
    scenario.event(tracks.event(15))
    scenario.ahb(ADDRESS["STATUS"], False, mask=STATUS_MEMORY_TEST, expect=0)
    scenario.wait_status(STATUS_MEMORY_TEST)
    results_are(passed)

    # table empty after the tests, which count nothing
    scenario.event(tracks.event(20))
    scenario.take_snapshot()


def test_protocol():
    rng = random.Random(606)
    scenario = Scenario("protocol", 300)
    tracks = TrackMaker(rng)
    start(scenario)

    # TLAST on a presumed first beat, in mid-event
    segments = tracks.event(20)
    for fields in segments:
        scenario.segment(fields, jitter=True)
    beat0, _ = pack_segment(tracks.random_segment(), 0)
    scenario.beat(beat0, last=True)
    scenario.event(tracks.event(10))

    # as the first beat of an event, then after an idle gap
    scenario.beat(beat0, last=True)
    scenario.beat(beat0 ^ 0xFFFF, last=True, gap=30)
    scenario.event(tracks.event(5))

    # compute reset between the beats of a segment, sender not reset
    segments = tracks.event(20)
    for fields in segments[:12]:
        scenario.segment(fields)
    beat0, beat1 = pack_segment(segments[12], scenario.take_id(),
                                reserved=rng.getrandbits(97))
    scenario.beat(beat0)
    scenario.wait_records()
    scenario.reset(compute=True, compute_cycles=6)
    scenario.beat(beat1)
    for index, fields in enumerate(segments[13:]):
        scenario.segment(fields, last=index == len(segments) - 14,
                         reserved=rng.getrandbits(97))
    scenario.wait_records()

    # aligned again
    scenario.event(tracks.event(15))
    scenario.take_snapshot()
    return scenario


def test_overflow(name="overflow"):
    rng = random.Random(707)
    scenario = Scenario(name, 300)
    start(scenario)
    config = scenario.config()

    # every way of every bucket, then overflow
    keys = {bucket: keys_for_bucket(bucket, rng, WAYS + 2)
            for bucket in range(256)}
    fill = [placed_segment(config, *keys[bucket][way], rng)
            for way in range(WAYS) for bucket in range(256)]
    spill = [placed_segment(config, *keys[bucket][WAYS + rng.randint(0, 1)],
                            rng)
             for bucket in rng.sample(range(256), 40)]
    scenario.event(fill + spill)

    # two in every bucket, drain at its tighter bound
    fill = [placed_segment(config, *keys[bucket][way], rng)
            for way in range(2) for bucket in range(256)]
    scenario.event(fill)

    # overflow while matches free ways in the same bucket
    segments = []
    for bucket in rng.sample(range(256), 30):
        stored = [placed_segment(config, *keys[bucket][way], rng)
                  for way in range(WAYS)]
        segments += stored
        segments.append(placed_segment(config, *keys[bucket][WAYS], rng))
        segments.append(partner(stored[1], rng))
        segments.append(placed_segment(config, *keys[bucket][WAYS + 1], rng))
        segments.append(placed_segment(config, *keys[bucket][WAYS], rng))
    scenario.event(segments)
    scenario.take_snapshot()
    return scenario


def test_overflow_flag():
    scenario = test_overflow("overflow_flag")
    rng = random.Random(717)
    config = scenario.config()
    buckets = rng.sample(range(256), 11)
    keys = {bucket: keys_for_bucket(bucket, rng, WAYS + 2)
            for bucket in buckets}
    filler = Filler(config, rng, buckets)

    def full(bucket, spills=0):
        segments = [placed_segment(config, *keys[bucket][way], rng)
                    for way in range(WAYS)]
        segments += [placed_segment(config, *keys[bucket][WAYS + index % 2],
                                    rng)
                     for index in range(spills)]
        return segments

    def others(count):
        return [filler() for _ in range(count)]

    # Check bit 65 of each case's end-of-event record here, so that a
    # change of the stimulus cannot quietly drop a case.
    def flag_is(value):
        record = scenario.expected[-1][2]
        assert record >> 125 == bm.TYPE_END and record >> 65 & 1 == value

    def read_is(value):
        assert scenario.stimulus[-1][2] == 0xFFFFFFFF << 32 | value

    # one overflow, on TLAST
    scenario.event(others(6) + full(buckets[0], 1))
    flag_is(1)

    # several overflows, then none
    scenario.event(full(buckets[1], 3) + others(4) + full(buckets[2], 2))
    flag_is(1)
    stored = others(6)
    scenario.event(stored + [partner(stored[0], rng),
                             partner(stored[1], rng, dz=1200)])
    flag_is(0)

    # full buckets, no overflow
    scenario.event(full(buckets[3]) + full(buckets[4]) + others(3))
    flag_is(0)

    # protocol errors after an overflow
    for fields in full(buckets[5], 1):
        scenario.segment(fields)
    beat0, _ = pack_segment(filler(), 0)
    scenario.beat(beat0, last=True)
    flag_is(1)
    scenario.beat(beat0 ^ 0xFFFF, last=True)
    flag_is(0)
    scenario.wait_records()

    # compute reset in mid-event, minimum length and longer
    for cycles in (4, 8):
        for fields in full(buckets[6], 2):
            scenario.segment(fields)
        scenario.wait_records()
        scenario.reset(compute=True, compute_cycles=cycles)
        scenario.event(others(6))
        flag_is(0)
    scenario.event(full(buckets[7], 1))
    flag_is(1)

    # compute reset during the drain, same lengths
    for cycles in (4, 8):
        scenario.event(others(4) + full(buckets[8], 1), wait=False)
        scenario.idle(150)
        scenario.reset(compute=True, compute_cycles=cycles, lost=True)
        scenario.event(others(6))
        flag_is(0)

    # fabric reset after an overflow, IDENT read at once
    for fields in full(buckets[9], 1):
        scenario.segment(fields)
    scenario.wait_records()
    scenario.reset(fabric=True, fabric_cycles=2)
    scenario.read("IDENT")
    read_is(bm.ident(WAYS))
    for address in CONFIG_ADDRESSES + COUNTER_ADDRESSES:
        scenario.read(address)

    # update captured before TLAST
    scenario.wait_status(STATUS_UPDATE)
    scenario.event(others(6))
    flag_is(1)

    # same, the sender going on through the reset
    for fields in full(buckets[10], 1):
        scenario.segment(fields)
    scenario.wait_records()
    scenario.reset(fabric=True, fabric_cycles=3, background=True)
    scenario.event(others(12))
    flag_is(1)
    for address in COUNTER_ADDRESSES + CONFIG_ADDRESSES:
        scenario.read(address)
    scenario.event(others(6))
    flag_is(0)

    scenario.take_snapshot()
    scenario.read("IDENT")
    return scenario


def newton_terms(vsum):
    lz = bm.leading_zeros_11(vsum)
    m = (vsum << lz) & 0x7FF
    y0 = 16384 + 64 * bm.SEED_TABLE[(m >> 2) & 0xFF]
    e = 65536 - bm.product_u16(m, y0, 10)
    return lz, y0, e


def y1_boundary_distance(vsum):
    """How far y0 * e lies below (negative) or above its rounding boundary."""
    _, y0, e = newton_terms(vsum)
    return (y0 * e) % 32768 - 16384


# y0 is a multiple of 64, so y0 * e never lies less than 64 below the boundary
# and bits 0 to 5 of the product never decide the rounding. Normalized sums
# within 256 of the boundary, on either side or on it.
Y1_BOUNDARY_SUMS = sorted(
    vsum for vsum in range(1024, 2047)
    if -256 <= y1_boundary_distance(vsum) <= 256)


def shifted_weights(va, vb, y1_offset):
    lz, y0, e = newton_terms(va + vb)
    y1 = bm.sat_u16(bm.round_half_up(y0 * e, 15) + y1_offset)
    return (bm.product_u16(vb << lz, y1, 10),
            bm.product_u16(va << lz, y1, 10))


def merge_moves_with_y1(first, second):
    """True when y1 one step off changes every merged field of the record."""
    true_k = bm.channel_weights(first["vk"], second["vk"])
    true_s = bm.channel_weights(first["vs"], second["vs"])
    for offset in (-1, 1):
        wk = shifted_weights(first["vk"], second["vk"], offset)
        ws = shifted_weights(first["vs"], second["vs"], offset)
        for name, weights, truth in (("k", wk, true_k), ("s", ws, true_s),
                                     ("z0", ws, true_s)):
            if (bm.merged_value(first[name], second[name], *weights)
                    == bm.merged_value(first[name], second[name], *truth)):
                return False
    return True


def rounding_pair(config, rng, sum_k, sum_s):
    """A merging pair whose variance sums are sum_k and sum_s."""
    key = keys_for_bucket(rng.randrange(256), rng, 1)[0]
    while True:
        vk = rng.randint(sum_k - 1023, 1023)
        vs = rng.randint(sum_s - 1023, 1023)
        values = {name: rng.choice((1, -1)) * rng.randint(20000, 32000)
                  for name in ("k", "s", "z0")}
        first = placed_segment(config, *key, rng, vk=vk, vs=vs, **values)
        second = dict(first, vk=sum_k - vk, vs=sum_s - vs)
        for name in ("k", "s", "z0"):
            second[name] = clip16(first[name] + rng.randint(-200, 200))
        if merge_moves_with_y1(first, second):
            return first, second


# ----------------------------------------------------------------------------
# Pairs at the edges of the cuts
# ----------------------------------------------------------------------------

def edge_sum(cut, magnitude, tight_inside, rng):
    """A variance sum whose limit makes magnitude the largest passing one."""
    inside = bm.square_difference(magnitude, 0)
    outside = bm.square_difference(magnitude + 1, 0)
    if outside == inside or outside >= 32767:
        return None
    limit = inside if tight_inside else outside - 1
    sums = [vsum for vsum in range(2047) if bm.cut_limit(cut, vsum, 0) == limit]
    return rng.choice(sums) if sums else None


def edge_difference(cut, band, sign, bit4, tight_inside, rng):
    while True:
        magnitude = rng.randint(*band)
        if (sign * magnitude >> 4) & 1 != bit4:
            continue
        vsum = edge_sum(cut, magnitude, tight_inside, rng)
        if vsum is not None:
            return magnitude, vsum


def edge_pair(config, key, channel, difference, vsum, rng):
    """A stored segment and a new one that differ by difference in channel."""
    other = "s" if channel == "k" else "k"
    stored_variance = rng.randint(max(0, vsum - 1023), min(1023, vsum))
    stored = placed_segment(config, *key, rng,
                            k=rng.choice((1, -1)) * rng.randint(3000, 12000),
                            **{"v" + channel: stored_variance})
    new = dict(stored)
    new[channel] = stored[channel] + difference
    new[other] = stored[other] + rng.randint(-11, 11)
    new["z0"] = stored["z0"] + rng.randint(-60, 60)
    new["v" + channel] = vsum - stored_variance
    new["v" + other] = rng.randint(0, 1023)
    return stored, new


def pair_passes(config, new, stored):
    segments = []
    for fields in (new, stored):
        segment = bm.Segment(*pack_segment(fields, 0))
        segment.bucket, segment.tag = bm.hash_segment(segment, config)
        segments.append(segment)
    assert segments[0].bucket == segments[1].bucket
    return bm.pair_test(segments[0], segments[1], config)[0]


def interleave(sequences):
    merged = []
    for index in range(max(len(items) for items in sequences)):
        merged += [items[index] for items in sequences if index < len(items)]
    return merged


def cut_edge_events(scenario):
    rng = random.Random(1212)

    # A small cut on one channel and a large one on the other, then the
    # reverse, so that each channel meets short and long differences.
    small_bands = ((12, 60), (60, 250), (250, 520), (520, 780))
    large_bands = ((200, 800), (800, 1500), (1500, 2200), (2200, 2880))
    seen = {}
    for cut_curv, cut_slope in ((0x0013, 0x0107), (0x0109, 0x0017)):
        scenario.set_config(cut_curv=cut_curv, cut_slope=cut_slope)
        config = scenario.config()
        cuts = {"k": cut_curv, "s": cut_slope}
        edges = [(lane, channel, sign, bit4)
                 for lane in range(WAYS) for channel in ("k", "s")
                 for sign in (1, -1) for bit4 in (0, 1)]
        buckets = rng.sample(range(256), len(edges))
        sequences = []
        for bucket, (lane, channel, sign, bit4) in zip(buckets, edges):
            index = 2 * (sign < 0) + bit4
            bands = small_bands if cuts[channel] < 0x0020 else large_bands
            magnitude, vsum = edge_difference(
                cuts[channel], bands[(index + lane) % 4], sign, bit4,
                (index + lane) % 2 == 0, rng)

            # Blockers of other tags fill the lower ways, so the stored
            # segment lands in way lane. The inside pair frees that way
            # again before the outside pair takes it.
            keys = keys_for_bucket(bucket, rng, lane + 1)
            sequence = [placed_segment(config, *key, rng)
                        for key in keys[:lane]]
            for step, passing in ((0, True), (1, False)):
                stored, new = edge_pair(config, keys[lane], channel,
                                        sign * (magnitude + step), vsum, rng)
                assert pair_passes(config, new, stored) == passing
                sequence += [stored, new]
                seen.setdefault((lane, channel), set()).add(
                    (sign * (magnitude + step)) & 0x1FFFF)
            sequences.append(sequence)
        scenario.event(interleave(sequences))

    # every lane sees bits 0 to 4 of both differences at 0 and at 1
    for values in seen.values():
        for bit in range(5):
            assert {value >> bit & 1 for value in values} == {0, 1}


def test_arith():
    rng = random.Random(808)
    scenario = Scenario("arith", 400)
    start(scenario)

    def pair_event(pairs, reserved=True):
        segments = []
        for first, second in pairs:
            segments += [first, second]
        for index, fields in enumerate(segments):
            scenario.segment(fields, last=index == len(segments) - 1,
                             reserved=rng.getrandbits(97) if reserved else 0)
        scenario.wait_records()

    # zero and full variances
    config = scenario.config()
    pairs = []
    for vk_pair, vs_pair in (((0, 0), (0, 0)), ((0, 0), (0, 300)),
                             ((0, 500), (0, 0)), ((700, 0), (0, 700)),
                             ((1023, 1023), (1023, 1023)), ((1, 0), (0, 1)),
                             ((0, 7), (7, 0)), ((1023, 0), (0, 1023)),
                             ((1, 1), (2, 1)), ((512, 511), (1, 2046 - 1023))):
        key = keys_for_bucket(rng.randrange(256), rng, 1)[0]
        first = placed_segment(config, *key, rng, vk=vk_pair[0], vs=vs_pair[0])
        second = dict(first, vk=vk_pair[1], vs=vs_pair[1])
        second["k"] += rng.randint(-11, 11)
        second["s"] += rng.randint(-11, 11)
        second["z0"] += rng.randint(-40, 40)
        pairs.append((first, second))
    pair_event(pairs)

    # saturating values under open cuts
    scenario.set_config(cut_curv=0xFFFF, cut_slope=0xFFFF, z0_window=0xFFFF)
    config = scenario.config()
    pairs = []
    for k_pair, s_pair, z_pair in (
            ((32767, 32767), (32767, 32767), (32767, 32767)),
            ((-32768, -32768), (-32768, -32768), (-32768, -32768)),
            ((32767, -32768), (-32768, 32767), (32767, -32768)),
            ((-32768, 32767), (100, -100), (-32768, 32767)),
            ((32767, 32000), (-32768, -32000), (0, 32767))):
        key = keys_for_bucket(rng.randrange(256), rng, 1)[0]
        for variances in ((1023, 1023), (0, 1023), (1023, 0), (8, 8)):
            first = placed_segment(config, *key, rng, k=k_pair[0],
                                   s=s_pair[0], z0=z_pair[0],
                                   vk=variances[0], vs=variances[1])
            second = dict(first, k=k_pair[1], s=s_pair[1], z0=z_pair[1],
                          vk=variances[1], vs=variances[0])
            pairs.append((first, second))
    pair_event(pairs)

    # weights above one half plus one half, and a weight above one
    pairs = []
    for values in ((32767, 32767), (-32768, -32768), (32767, 32700),
                   (-32768, -32700)):
        for variances in ((1019, 1019), (1021, 929), (0, 7), (7, 0)):
            key = keys_for_bucket(rng.randrange(256), rng, 1)[0]
            first = placed_segment(config, *key, rng, k=values[0],
                                   s=values[0], z0=values[0],
                                   vk=variances[0], vs=variances[0])
            second = dict(first, k=values[1], s=values[1], z0=values[1],
                          vk=variances[1], vs=variances[1])
            pairs.append((first, second))
    pair_event(pairs)

    # center products and sums at their limits
    segments = []
    for x, y, sin, cos, r in ((32767, 32767, 16384, 16384, 32767),
                              (-32768, -32768, -16384, -16384, 32767),
                              (32767, -32768, -32768, 32767, -32768),
                              (-32768, 32767, 32767, -32768, -32768),
                              (0, 0, -32768, -32768, -32768),
                              (100, -100, 32767, 32767, 32767)):
        for k in (32767, -32768, 0, -1):
            segments.append({"x": x, "y": y, "sin": sin, "cos": cos, "r": r,
                             "k": k, "s": rng.randint(-32768, 32767),
                             "z0": rng.randint(-32768, 32767),
                             "vk": rng.randint(0, 1023),
                             "vs": rng.randint(0, 1023)})
    scenario.event(segments)

    # hash shifts at their ends, z0 window closed
    for hash_shift, z0_window in ((0x0000, 0), (0x0F0F, 0), (0x000F, 1),
                                  (0x0F00, 0x8000)):
        scenario.set_config(hash_shift=hash_shift, z0_window=z0_window,
                            cut_curv=rng.choice((0, 1, 0x40, 0x8000)),
                            cut_slope=rng.choice((0, 1, 0x40, 0x8000)))
        segments = []
        for _ in range(40):
            first = TrackMaker(rng).random_segment()
            first["vk"] = rng.choice((0, 1, rng.randint(0, 1023)))
            first["vs"] = rng.choice((0, 1, rng.randint(0, 1023)))
            second = dict(first)
            second["k"] += rng.choice((0, 1, -1, rng.randint(-300, 300)))
            second["s"] += rng.choice((0, 1, -1, rng.randint(-300, 300)))
            second["z0"] += rng.choice((0, 1, -1))
            second["vk"] = rng.randint(0, 1023)
            segments += [first, second]
        scenario.event(segments)

    # random full-range pairs with random cuts
    for _ in range(4):
        scenario.set_config(cut_curv=rng.getrandbits(16),
                            cut_slope=rng.getrandbits(16),
                            z0_window=rng.getrandbits(16),
                            hash_shift=rng.randint(0, 15)
                            | rng.randint(0, 15) << 8)
        segments = []
        for _ in range(60):
            first = {name: rng.randint(-32768, 32767)
                     for name in ("x", "y", "sin", "cos", "r", "k", "s", "z0")}
            first["vk"] = rng.randint(0, 1023)
            first["vs"] = rng.randint(0, 1023)
            second = dict(first)
            for name in ("k", "s", "z0"):
                second[name] = clip16(first[name]
                                      + rng.randint(-2 ** rng.randint(0, 15),
                                                    2 ** rng.randint(0, 15)))
            second["vk"] = rng.randint(0, 1023)
            second["vs"] = rng.randint(0, 1023)
            segments += [first, second] if rng.random() < 0.8 else [first]
        scenario.event(segments)

    # y1 at its closest to the rounding boundary, both channels
    scenario.set_config(cut_curv=0xFFFF, cut_slope=0xFFFF, hash_shift=0x0404,
                        z0_window=0xFFFF)
    config = scenario.config()
    rng = random.Random(818)
    pairs = []
    for sum_k, sum_s in zip(Y1_BOUNDARY_SUMS,
                            Y1_BOUNDARY_SUMS[3:] + Y1_BOUNDARY_SUMS[:3]):
        pairs += [rounding_pair(config, rng, sum_k, sum_s),
                  rounding_pair(config, rng, sum_s, sum_k)]
    pair_event(pairs)

    cut_edge_events(scenario)
    scenario.take_snapshot()
    return scenario


def test_reset_compute():
    rng = random.Random(909)
    scenario = Scenario("reset_compute", 300)
    tracks = TrackMaker(rng)
    start(scenario)
    scenario.set_config(cut_curv=0x0020, z0_window=0x0080, hash_shift=0x0503)
    base = config_sensitive_event(scenario, rng, 30)
    scenario.event(base + tracks.event(10))
    scenario.take_snapshot()

    # in mid-traffic, then a segment and a bus access at once
    segments = base + tracks.event(30)
    for fields in segments[:70]:
        scenario.segment(fields)
    scenario.reset(compute=True, compute_cycles=10)
    scenario.read("CUT_CURV", background=True)
    scenario.segment(segments[0])
    for index, fields in enumerate(segments[1:60]):
        scenario.segment(fields, last=index == 58)
    scenario.take_snapshot()

    # during a drain
    segments = base + tracks.event(20)
    for index, fields in enumerate(segments):
        scenario.segment(fields, last=index == len(segments) - 1)
    scenario.idle(150)
    scenario.reset(compute=True, compute_cycles=5, lost=True)
    scenario.event(base)
    scenario.take_snapshot()

    # between events, and long
    scenario.idle(40)
    scenario.reset(compute=True, compute_cycles=60)
    scenario.event(base + tracks.event(10), jitter=True)

    # clearing reaches every bucket, no stale segment survives
    config = scenario.config()
    edge_keys = {bucket: keys_for_bucket(bucket, rng, WAYS)
                 for bucket in (0, 1, 127, 128, 254, 255)}
    stale = {bucket: [placed_segment(config, *key, rng) for key in keys]
             for bucket, keys in edge_keys.items()}
    for fields in [item for items in stale.values() for item in items]:
        scenario.segment(fields)
    scenario.idle(30)
    scenario.reset(compute=True, compute_cycles=4)
    segments = [partner(items[way], rng) for items in stale.values()
                for way in (0, WAYS - 1)]
    scenario.event(segments)

    # with the output busy with immediate records
    segments = base + tracks.event(20)
    for fields in segments[:40]:
        scenario.segment(fields)
    scenario.idle(9)
    scenario.reset(compute=True, compute_cycles=4)
    scenario.event(segments)
    scenario.take_snapshot()
    return scenario


def test_reset_fabric():
    rng = random.Random(1010)
    scenario = Scenario("reset_fabric", 300)
    tracks = TrackMaker(rng)
    start(scenario)
    scenario.set_config(cut_curv=0x0010, z0_window=0x0040, hash_shift=0x0305)
    base = config_sensitive_event(scenario, rng, 30)
    scenario.event(base + tracks.event(10))
    scenario.take_snapshot()

    # in mid-traffic, the sender keeps going
    segments = base + tracks.event(30)
    for index, fields in enumerate(segments):
        if index == 30:
            scenario.reset(fabric=True, fabric_cycles=3, background=True)
        scenario.segment(fields, last=index == len(segments) - 1)
    scenario.wait_records()
    for address in COUNTER_ADDRESSES + CONFIG_ADDRESSES:
        scenario.read(address)
    scenario.event(base)

    # a bus access and a segment in the first cycle after release
    scenario.write("CUT_CURV", 0x0100)
    scenario.wait_status(STATUS_UPDATE)
    segments = base + tracks.event(10)
    for fields in segments[:20]:
        scenario.segment(fields)
    scenario.reset(fabric=True, fabric_cycles=2)
    scenario.read("CUT_CURV", background=True)
    for index, fields in enumerate(segments[20:]):
        scenario.segment(fields, last=index == len(segments) - 21)
    scenario.event(base)

    scenario.reset(fabric=True, fabric_cycles=2)
    scenario.write("Z0_WINDOW", 0x0004)
    scenario.segment(base[0])
    for index, fields in enumerate(base[1:]):
        scenario.segment(fields, last=index == len(base) - 2)
    scenario.wait_records()
    scenario.take_snapshot()
    scenario.event(base)
    scenario.take_snapshot()
    return scenario


def test_reset_min():
    rng = random.Random(1111)
    scenario = Scenario("reset_min", 5000)

    # both at minimum length from the start state
    start(scenario, compute_cycles=4, fabric_cycles=2)
    small = config_sensitive_event(scenario, rng, 6)
    scenario.event(small)

    # each offset of a configuration transfer
    kinds = ((True, False), (False, True), (True, True))
    value = 0x0011
    for offset in range(0, 36):
        for compute, fabric in kinds:
            value = (value * 5 + 3) & 0x7F
            scenario.write("CUT_CURV", value)
            scenario.idle(offset)
            scenario.reset(compute=compute, fabric=fabric, compute_cycles=4,
                           fabric_cycles=2)
            scenario.read("CUT_CURV")
            scenario.event(small)

    # each offset of a snapshot transfer
    for offset in range(0, 36):
        for compute, fabric in kinds:
            scenario.write("SNAPSHOT", 1)
            before = scenario.snapshot
            scenario.idle(offset)
            scenario.reset(compute=compute, fabric=fabric, compute_cycles=4,
                           fabric_cycles=2)
            scenario.wait_status(STATUS_SNAPSHOT)

            # copies from before or after a compute reset, none after a fabric one
            for index, address in enumerate(COUNTER_ADDRESSES):
                if fabric:
                    scenario.read(address)
                else:
                    scenario.read_either(address, before[index], 0)
            scenario.event(small[:2])
            scenario.take_snapshot()
    return scenario


TESTS = {
    "workload": test_workload,
    "hazard": test_hazard,
    "drain": test_drain,
    "config": test_config,
    "ahb": test_ahb,
    "protocol": test_protocol,
    "overflow": test_overflow,
    "overflow_flag": test_overflow_flag,
    "arith": test_arith,
    "reset_compute": test_reset_compute,
    "reset_fabric": test_reset_fabric,
    "reset_min": test_reset_min,
}


def summarize(scenario):
    kinds = {}
    for flags, _, data in scenario.expected:
        if flags & EXPECT_LOST:
            name = "lost"
        else:
            record = data >> 125
            name = {1: "merged", 2: "looper", 3: "single", 4: "end"}[record]
            if record == 3 and data >> 116 & 1:
                name = "overflow"
        kinds[name] = kinds.get(name, 0) + 1
    return " ".join("%s=%d" % item for item in sorted(kinds.items()))


def main():
    global WAYS, CASES
    parser = argparse.ArgumentParser()
    parser.add_argument("--ways", type=int, default=bm.WAYS, choices=(3, 4))
    parser.add_argument("tests", nargs="*")
    arguments = parser.parse_args()
    WAYS = arguments.ways
    if WAYS != bm.WAYS:
        CASES = os.path.join(HERE, "%dway" % WAYS)
        os.makedirs(CASES, exist_ok=True)

    for name in arguments.tests or TESTS:
        scenario = TESTS[name]()
        operations, records = scenario.write_files()
        print("%-14s %6d operations %6d records  %s"
              % (name, operations, records, summarize(scenario)))


if __name__ == "__main__":
    main()
