#!/usr/bin/env python3
"""Hit steering and road collection reference model"""

import argparse
import pathlib
import random
import sys

HIT, RESERVED, HEADER, TRAILER = 0, 1, 2, 3
LANES = 4
SECTORS = 16
TAG_SPAN = 1 << 14
COUNT_MAX = 4095
ID_VALUE = 0x48535201
NONE = 0xFFFFFFFF

REGISTERS = {
    "ID": 0x00, "ENABLE_MASK": 0x01, "ROAD_LIMIT": 0x02, "TABLE_ADDR": 0x03,
    "TABLE_DATA_HI": 0x04, "TABLE_DATA_LO": 0x05, "TABLE_CMD": 0x06,
    "READ_HI": 0x07, "READ_LO": 0x08, "SNAPSHOT": 0x09, "CONTROL": 0x0A,
    "EVENTS": 0x10, "HITS_IN": 0x11, "HITS_WRITTEN": 0x12, "DROP_REGION": 0x13,
    "DROP_TABLE": 0x14, "DISCARD_WORDS": 0x15, "DISCARD_EVENTS": 0x16,
    "STALL_CYCLES": 0x17, "ROADS": 0x18, "TRUNCATED": 0x19, "ROADS_DROPPED": 0x1A,
}
COUNTERS = ["EVENTS", "HITS_IN", "HITS_WRITTEN", "DROP_REGION", "DROP_TABLE",
            "DISCARD_WORDS", "DISCARD_EVENTS", "STALL_CYCLES", "ROADS", "TRUNCATED",
            "ROADS_DROPPED"]

# flags of an expected sector word
MEASURE, GROUP, EITHER = 1, 2, 4

# register check kinds
EXACT, DROPPED, NONZERO = 0, 1, 2

# register check points
AT_START, AT_END = 0, 1

# bench parameters shared by every run, in the order of params.hex
COMMON_PARAMS = ["ENABLE_MASK", "ROAD_LIMIT", "READY_LOW", "BANK_GAP", "BANK_DELAY",
                 "EPOCHS", "FINAL_EVENTS", "MAX_CYCLES", "HOLD0", "HOLD1", "HOLD2",
                 "HOLD3", "CONTROL", "CONTROL_DELAY", "SPARE14", "SPARE15"]

# CONTROL bits
CONFIGURED = 1


# Word and entry formats

def hit(layer, module, coordinate):
    return (layer & 1) << 29 | (module & 0x1FF) << 20 | coordinate & 0xFFFFF


def header(tag, region):
    return HEADER << 30 | (tag % TAG_SPAN) << 16 | region & 0xFFFF


def trailer(tag):
    return TRAILER << 30 | (tag % TAG_SPAN) << 16


def reserved(payload):
    return RESERVED << 30 | payload & 0x3FFFFFFF


def entry(mask, base, shift, spare=0):
    return (mask & 0xFFFF) << 48 | (base & 0xFFFF) << 32 | (shift & 0xF) << 28 | spare & 0xFFFFFFF


def lookup(value, coordinate):
    """Sector mask and superstrip of a hit, or None for a table error."""
    superstrip = (value >> 32 & 0xFFFF) + (coordinate >> (value >> 28 & 0xF))
    if superstrip > 0xFFFF:
        return None
    return value >> 48 & 0xFFFF, superstrip


def older(a, b):
    return 1 <= (b - a) % TAG_SPAN <= TAG_SPAN // 2


def trailer_word(tag, total, limit):
    truncated = limit != 0 and total >= limit
    count = limit if truncated else min(total, COUNT_MAX)
    return TRAILER << 30 | (tag % TAG_SPAN) << 16 | truncated << 15 | count, truncated


# Lane framing and the event barriers

class LaneEvent:
    def __init__(self, tag, region):
        self.tag = tag
        self.region = region
        self.hits = []
        self.closed = False


def parse_lane(words, counts):
    """Lane events of one lane from the words that it takes after a core reset."""
    events = []
    current = None
    for index, word in words:
        kind = word >> 30
        if kind == RESERVED:
            counts["DISCARD_WORDS"] += 1
        elif kind == HEADER:
            if current:
                counts["DISCARD_WORDS"] += 1
                current.closed = True
            current = LaneEvent(word >> 16 & 0x3FFF, word & 0xFFFF)
            events.append(current)
        elif kind == HIT and current:
            current.hits.append((index, word))
            counts["HITS_IN"] += 1
        elif kind == TRAILER and current:
            current.closed = True
            current = None
        else:
            counts["DISCARD_WORDS"] += 1
    return events


def barrier(lane_events, counts):
    """Admitted events, each a list of four lane events, in admission order."""
    heads = [0] * LANES
    admitted = []
    while all(heads[lane] < len(lane_events[lane]) for lane in range(LANES)):
        current = [lane_events[lane][heads[lane]] for lane in range(LANES)]
        tags = [event.tag for event in current]
        if len(set(tags)) == 1:
            admitted.append(current)
            heads = [head + 1 for head in heads]
            if not all(event.closed for event in current):
                break
            continue
        for lane in range(LANES):
            if any(older(tags[lane], other) for other in tags):
                counts["DISCARD_EVENTS"] += 1
                heads[lane] += 1
    return admitted


# Scenario: stimulus, configuration and the expected outputs of one bench run

class Scenario:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.table = {}
        self.lanes = [[] for _ in range(LANES)]
        self.epoch_starts = [[0] * LANES]
        self.enable = lambda epoch, seq: 0xFFFF
        self.limit = lambda epoch, seq: 0
        self.roads = {}
        self.params = {name: 0 for name in COMMON_PARAMS}
        self.params.update(ENABLE_MASK=0xFFFF, MAX_CYCLES=200000, HOLD0=NONE, HOLD1=NONE,
                           HOLD2=NONE, HOLD3=NONE, CONTROL=CONFIGURED)
        self.control_at_end = CONFIGURED
        self.extra = []
        self.checks = []
        self.switches = {}
        self.writes = []
        self.flags = {}
        self.stall = None
        self.checkpoints = []

    # stimulus helpers

    def put(self, lane, word, gap=0):
        self.lanes[lane].append((gap, word))
        return len(self.lanes[lane]) - 1

    def put_all(self, word_of_lane, gap=0):
        return [self.put(lane, word_of_lane(lane), gap) for lane in range(LANES)]

    def here(self, lane):
        return len(self.lanes[lane])

    def param(self, name, value):
        if name in self.params:
            self.params[name] = value
        else:
            self.extra.append((name, value))

    def check(self, point, register, value, kind=EXACT, mask=0xFFFFFFFF):
        self.checks.append((kind, point, REGISTERS[register], value & 0xFFFFFFFF, mask))

    def set_roads(self, epoch, seq, sector, roads):
        self.roads.setdefault((epoch, seq), {})[sector] = list(roads)

    def random_roads(self, epoch, seq, counts):
        for sector, count in enumerate(counts):
            self.set_roads(epoch, seq, sector, [self.rng.randrange(1 << 24) for _ in range(count)])

    def table_value(self, epoch, seq, lane, module):
        """Entry and its alternative for a hit of an event, from the writes made during the run."""
        value = self.table[(lane, module)]
        for (write_epoch, first_seq), write_lane, write_module, new in self.writes:
            if (write_lane, write_module) == (lane, module) and (epoch, seq) >= (write_epoch, first_seq):
                value = new
        switch = self.switches.get((lane, module))
        if switch and (epoch, seq) == switch[0]:
            return value, switch[1]
        if switch and (epoch, seq) > switch[0]:
            return switch[1], None
        return value, None

    # model

    def run_epoch(self, epoch, starts, stops, record):
        """Counters of the words that the lanes take from starts to stops after a core reset."""
        counts = {name: 0 for name in COUNTERS}
        lane_events = [parse_lane([(index, self.lanes[lane][index][1]) for index in range(starts[lane], stops[lane])], counts)
                       for lane in range(LANES)]
        admitted = barrier(lane_events, counts)
        expected = self.expected
        self.expected = expected if record else []
        closed = 0
        for seq, event in enumerate(admitted):
            counts["EVENTS"] += 1
            enable = self.enable(epoch, seq)
            for lane, lane_event in enumerate(event):
                for index, word in lane_event.hits:
                    self.model_hit(epoch, seq, lane, index, word, lane_event.region & enable, counts)
            if all(lane_event.closed for lane_event in event):
                sectors = self.roads.get((epoch, seq), {})
                total = sum(len(roads) for roads in sectors.values())
                word, truncated = trailer_word(event[0].tag, total, self.limit(epoch, seq))
                counts["ROADS"] += word & 0xFFF if truncated else total
                counts["TRUNCATED"] += truncated
                closed += 1
                if record:
                    self.events.append((epoch, seq, total, word))
        self.expected = expected
        if record:
            for epoch_seq, sectors in self.roads.items():
                if epoch_seq[0] == epoch and epoch_seq[1] >= closed and any(sectors.values()):
                    raise ValueError(f"{self.name}: roads for an event that never ends {epoch_seq}")
        return counts

    def check_counters(self, point, counts):
        for name in COUNTERS:
            if name == "ROADS_DROPPED":
                self.check(point, name, 0, DROPPED)
            elif name == "STALL_CYCLES":
                if self.stall == 0:
                    self.check(point, name, 0)
                elif self.stall:
                    self.check(point, name, 0, NONZERO)
            else:
                self.check(point, name, counts[name])

    def evaluate(self):
        self.expected = []
        self.events = []
        self.epoch_counts = []
        bounds = self.epoch_starts + [[len(words) for words in self.lanes]]
        for epoch in range(len(self.epoch_starts)):
            self.epoch_counts.append(self.run_epoch(epoch, bounds[epoch], bounds[epoch + 1], True))
        for point, epoch, stops in self.checkpoints:
            self.check_counters(point, self.run_epoch(epoch, bounds[epoch], stops, False))
        final = len(self.epoch_starts) - 1
        self.params["EPOCHS"] = len(self.epoch_starts)
        self.params["FINAL_EVENTS"] = sum(1 for item in self.events if item[0] == final)
        self.check_counters(AT_END, self.epoch_counts[final])
        self.check(AT_END, "CONTROL", self.control_at_end)

    def model_hit(self, epoch, seq, lane, index, word, accepted, counts):
        module = word >> 20 & 0x1FF
        coordinate = word & 0xFFFFF
        layer = lane << 1 | word >> 29 & 1
        value, alternative = self.table_value(epoch, seq, lane, module)
        result = lookup(value, coordinate)
        flags = self.flags.get((lane, index), 0)
        alt_superstrip = 0
        if alternative is not None:
            other = lookup(alternative, coordinate)
            if (result is None) != (other is None) or (result and result[0] != other[0]):
                raise ValueError(f"{self.name}: a table switch must keep the table error and the sector mask")
            if result:
                flags |= EITHER
                alt_superstrip = other[1]
        if result is None:
            counts["DROP_TABLE"] += 1
            return
        copies = result[0] & accepted
        if not copies:
            counts["DROP_REGION"] += 1
            return
        counts["HITS_WRITTEN"] += 1
        for sector in range(SECTORS):
            if copies >> sector & 1:
                self.expected.append((sector, lane, flags, epoch, seq, index, layer, result[1], alt_superstrip))

    # vector files

    def write(self, folder):
        folder = folder / self.name
        folder.mkdir(parents=True, exist_ok=True)
        stamp = "// generated by model/hsr_model.py; do not edit"

        def save(name, width, rows, notes=None):
            lines = [stamp, f"{len(rows):0{width}x}"]
            for number, row in enumerate(rows):
                note = f" // {notes[number]}" if notes else ""
                lines.append(f"{row:0{width}x}{note}")
            (folder / name).write_text("\n".join(lines) + "\n")

        lanes = [lane << 44 | gap << 32 | word for lane in range(LANES) for gap, word in self.lanes[lane]]
        save("lanes.hex", 12, lanes)
        save("table.hex", 20, [lane << 76 | module << 64 | value for (lane, module), value in self.table.items()])
        roads = []
        for (epoch, seq), sectors in sorted(self.roads.items()):
            for sector, ids in sorted(sectors.items()):
                roads += [sector << 44 | epoch << 40 | seq << 28 | road for road in ids]
        save("roads.hex", 12, roads)
        save("hits.hex", 20, [sector << 76 | lane << 72 | flags << 68 | epoch << 64 | seq << 52 | index << 36
                              | layer << 32 | superstrip << 16 | alt
                              for sector, lane, flags, epoch, seq, index, layer, superstrip, alt in self.expected])
        save("events.hex", 16, [epoch << 60 | seq << 48 | total << 32 | word for epoch, seq, total, word in self.events])
        save("regs.hex", 20, [kind << 76 | point << 72 | address << 64 | value << 32 | mask
                              for kind, point, address, value, mask in self.checks])
        names = COMMON_PARAMS + [name for name, _ in self.extra]
        values = [self.params[name] for name in COMMON_PARAMS] + [value for _, value in self.extra]
        save("params.hex", 8, [value & 0xFFFFFFFF for value in values],
             [f"{number} {name}" for number, name in enumerate(names)])
        return folder

    def summary(self):
        hits = sum(1 for words in self.lanes for _, word in words if word >> 30 == HIT)
        return (f"{self.name}: {sum(map(len, self.lanes))} lane words, {hits} hits, "
                f"{len(self.expected)} sector words, {len(self.events)} events, "
                f"{sum(len(ids) for sectors in self.roads.values() for ids in sectors.values())} roads")


# Helpers for building runs

def sector_mask(*sectors):
    return sum(1 << sector % SECTORS for sector in sectors)


def fitting_base(rng, shift):
    return rng.randrange(0, 0x10000 - (0xFFFFF >> shift))


def safe_entry(rng, mask, shift=None):
    shift = rng.randint(5, 9) if shift is None else shift
    return entry(mask, fitting_base(rng, shift), shift)


def stream(scenario, tag, region, hits_of_lane, gap_of=lambda lane, number: 0, trailer_gap=0, header_gap=0):
    """One event on every lane: header, the hits that hits_of_lane gives, trailer."""
    firsts = scenario.put_all(lambda lane: header(tag, region), header_gap)
    for lane in range(LANES):
        for number, word in enumerate(hits_of_lane(lane)):
            scenario.put(lane, word, gap_of(lane, number))
    scenario.put_all(lambda lane: trailer(tag), trailer_gap)
    return firsts


def group_table(scenario, base_module=0x20):
    """Per lane, modules that see one, two or three sectors of each group of four."""
    rng = scenario.rng
    modules = {}
    for lane in range(LANES):
        for group in range(4):
            for pattern, (offset, width) in enumerate([(0, 3), (3, 3), (2, 2)]):
                number = group * 3 + pattern
                module = (0x100 if number % 2 else 0) | (base_module + 5 * number + lane)
                mask = sector_mask(*(4 * group + (offset + i) % 4 for i in range(width)))
                scenario.table[(lane, module)] = safe_entry(rng, mask)
                modules[(lane, group, pattern)] = module
    return modules


def spread_hits(scenario, modules, lane, count, phase=0):
    """Hits that put at most one copy a cycle into any FIFO when the lanes run in step."""
    rng = scenario.rng
    return [hit(rng.randrange(2), modules[(lane, (number + lane + phase) % 4, rng.randrange(3))],
                rng.randrange(1 << 20)) for number in range(count)]


def small_table(scenario, lane_masks):
    """Per lane, one module in each table bank for each mask given."""
    rng = scenario.rng
    modules = {}
    for lane in range(LANES):
        for number, mask in enumerate(lane_masks(lane)):
            module = (0x100 if number % 2 else 0) | (0x40 + 8 * number + lane)
            scenario.table[(lane, module)] = safe_entry(rng, mask)
            modules[(lane, number)] = module
    return modules


def own_group(lane):
    return [sector_mask(4 * lane + k) for k in range(4)] + [sector_mask(4 * lane, 4 * lane + 1)]


# Runs

def workload():
    s = Scenario("workload", 101)
    modules = group_table(s)
    for number, count in enumerate([2300, 2300, 200]):
        stream(s, 1000 + number, 0xFFFF, lambda lane: spread_hits(s, modules, lane, count, number))
    for seq, count in enumerate([80, 80, 10]):
        s.random_roads(0, seq, [count] * SECTORS)
    s.param("ROAD_WINDOW_EVENT", 0)
    s.param("ROAD_WINDOW_SKIP", 64)
    s.param("ROAD_WINDOW", 1024)
    s.param("HIT_WINDOW_INDEX", 101)
    s.param("HIT_WINDOW", 2048)
    return s


def latency():
    s = Scenario("latency", 102)
    rng = s.rng
    masks = lambda lane: [sector_mask(4 * lane, 4 * lane + 1), sector_mask(4 * lane + 1, 4 * lane + 2, 4 * lane + 3),
                          sector_mask(4 * lane + 3), sector_mask(9)]
    modules = small_table(s, masks)

    # sparse hits, every lane in step, each lane on its own sectors
    s.put_all(lambda lane: header(10, 0xFFFF))
    for number in range(40):
        gap = 30 if number == 0 else 7
        for lane in range(LANES):
            index = s.put(lane, hit(rng.randrange(2), modules[(lane, number % 3)], rng.randrange(1 << 20)), gap)
            s.flags[(lane, index)] = MEASURE
        if number == 20:
            for lane in range(LANES):
                index = s.put(lane, hit(lane & 1, modules[(lane, 3)], rng.randrange(1 << 20)), 10)
                s.flags[(lane, index)] = GROUP
    s.put_all(lambda lane: trailer(10), 10)
    s.put_all(lambda lane: header(11, 0xFFFF), 10)
    s.put_all(lambda lane: trailer(11))
    stream(s, 12, 0x0F0F, lambda lane: [hit(rng.randrange(2), modules[(lane, number % 3)], rng.randrange(1 << 20))
                                        for number in range(12)], lambda lane, number: 7, 10, 10)
    s.random_roads(0, 0, [2] * SECTORS)
    s.set_roads(0, 2, 3, [0x000001])
    s.stall = 0
    for name, value in [("ID", ID_VALUE), ("ENABLE_MASK", 0xFFFF), ("ROAD_LIMIT", 0), ("TABLE_CMD", 0),
                        ("READ_HI", 0), ("READ_LO", 0), ("SNAPSHOT", 0), ("CONTROL", 0)] + [(name, 0) for name in COUNTERS]:
        s.check(AT_START, name, value)
    return s


def one_sector():
    s = Scenario("one_sector", 103)
    modules = small_table(s, own_group)
    rng = s.rng
    for number, count in enumerate([16, 8]):
        stream(s, 20 + number, 0xFFFF, lambda lane: [hit(rng.randrange(2), modules[(lane, k % 5)], rng.randrange(1 << 20))
                                                     for k in range(count)], lambda lane, k: 1)
    s.set_roads(0, 0, 5, [rng.randrange(1 << 24) for _ in range(4100)])
    s.set_roads(0, 1, 11, [rng.randrange(1 << 24) for _ in range(30)])
    s.set_roads(0, 1, 0, [rng.randrange(1 << 24) for _ in range(2)])
    s.param("ROAD_WINDOW_EVENT", 0)
    s.param("ROAD_WINDOW_SKIP", 64)
    s.param("ROAD_WINDOW", 1024)
    s.stall = 0
    return s


def core_reset():
    s = Scenario("core_reset", 104)
    rng = s.rng
    modules = small_table(s, lambda lane: [sector_mask(4 * lane, 4 * lane + 1), sector_mask(4 * lane + 2, 4 * lane + 3, 4 * lane + 4),
                                           sector_mask(4 * lane + 1, 4 * lane + 5), sector_mask(*range(16))])
    written = 0x1A5
    s.table[(2, written)] = entry(sector_mask(2, 3), 0x0100, 4)
    new_entry = entry(sector_mask(8, 9, 12), 0x4400, 5)
    garbage_hi = 0xDEAD0BAD
    new_mask, new_limit = 0x7FBE, 12

    def hits(lane, count, extra=()):
        words = [hit(rng.randrange(2), modules[(lane, rng.randrange(4))], rng.randrange(1 << 20)) for _ in range(count)]
        for position, word in extra:
            words[position] = word
        return words

    gap = lambda lane, number: rng.randrange(3)
    written_hit = lambda: hit(1, written, rng.randrange(1 << 20))
    for number in range(4):
        stream(s, 200 + number, 0xFFFF, lambda lane: hits(lane, 40, [(7, written_hit())] if lane == 2 else []), gap)

    # skew: lane 0 inside event 205, lane 1 at the header of 205, lane 2 at the trailer of 204, lane 3 inside 204,
    # where it sends hits to every sector, so that the reset meets a hit on every sector bus
    hold = [0] * LANES
    s.put_all(lambda lane: header(204, 0xFFFF))
    for number in range(30):
        for lane in range(LANES):
            word = hit(1, modules[(3, 3)], rng.randrange(1 << 20)) if lane == 3 and 12 <= number < 20 else hits(lane, 1)[0]
            index = s.put(lane, word, gap(lane, number))
            if lane == 3 and number == 12:
                s.param("HOLD3", index)
            if lane == 3 and number == 20:
                hold[3] = index
    hold[2] = s.put(2, trailer(204))
    for lane in (0, 1, 3):
        s.put(lane, trailer(204))
    hold[1] = s.put(1, header(205, 0xFFFF))
    for lane in (0, 2, 3):
        s.put(lane, header(205, 0xFFFF))
    s.param("LANE0_INSIDE", s.here(0))
    for number in range(30):
        for lane in range(LANES):
            index = s.put(lane, hits(lane, 1)[0], gap(lane, number))
            if lane == 0 and number == 2:
                hold[0] = index
    s.put_all(lambda lane: trailer(205))
    s.epoch_starts.append(hold)
    for number in range(6, 10):
        first = stream(s, 200 + number, 0xFFFF, lambda lane: hits(lane, 60, [(9, written_hit())] if lane == 2 and number >= 8 else []), gap)
        if number == 8:
            s.param("LANE2_HOLD", first[2])

    # an empty event, whose end-of-event meets the second reset on every sector at once
    checkpoint = stream(s, 210, 0xFFFF, lambda lane: [])
    s.checkpoints.append((3, 1, checkpoint))
    # an empty event without roads, whose last words return every credit at once for the third reset
    second = stream(s, 211, 0xFFFF, lambda lane: [])
    s.epoch_starts.append(second)
    third = stream(s, 212, 0xFFFF, lambda lane: hits(lane, 40), gap)
    s.epoch_starts.append(third)
    stream(s, 213, 0xFFFF, lambda lane: hits(lane, 20), gap)
    for name, value in zip(["HOLD0", "HOLD1", "HOLD2"], hold):
        s.param(name, value)
    s.param("LANE3_BUSY", hold[3])
    for lane in range(LANES):
        s.param(f"CHECK_HOLD{lane}", checkpoint[lane])
    for lane in range(LANES):
        s.param(f"NEXT_HOLD{lane}", second[lane])
    for lane in range(LANES):
        s.param(f"THIRD_HOLD{lane}", third[lane])
    s.enable = lambda epoch, seq: new_mask if epoch >= 1 else 0xFFFF
    s.limit = lambda epoch, seq: new_limit if epoch >= 1 else 0
    s.writes.append(((1, 2), 2, written, new_entry))
    for seq in range(4):
        s.random_roads(0, seq, [rng.randrange(6) for _ in range(SECTORS)])
    for seq, per_sector in enumerate([3, 0, 2, 0]):
        s.random_roads(1, seq, [per_sector] * SECTORS)
    s.set_roads(1, 1, 6, [0x060001, 0x060002, 0x060003, 0x060004, 0x060005])
    s.random_roads(3, 0, [1] * SECTORS)
    s.set_roads(3, 1, 2, [0x020001, 0x020002])
    s.params.update(READY_LOW=96, BANK_GAP=64, BANK_DELAY=10)
    s.param("NEW_MASK", new_mask)
    s.param("NEW_LIMIT", new_limit)
    s.param("TABLE_ADDRESS", 2 << 9 | written)
    s.param("TABLE_HI", new_entry >> 32)
    s.param("TABLE_LO", new_entry & 0xFFFFFFFF)
    s.param("GARBAGE_HI", garbage_hi)
    s.param("JUNK_SECTOR", 3)
    s.param("CLOSED_CYCLES", 30)
    s.check(2, "SNAPSHOT", 2 << 8, mask=0xFF01)
    s.check(2, "READ_HI", new_entry >> 32)
    s.check(2, "READ_LO", new_entry & 0xFFFFFFFF)
    s.check(2, "ENABLE_MASK", new_mask)
    s.check(2, "ROAD_LIMIT", new_limit)
    return s


def ring_reset():
    s = Scenario("ring_reset", 105)
    rng = s.rng
    modules = small_table(s, lambda lane: [sector_mask(4 * lane, 4 * lane + 1, 4 * lane + 2),
                                           sector_mask(*range(4 * lane, 4 * lane + 4)), sector_mask(4 * lane + 3),
                                           0xFFFF])
    hits = lambda lane, count: [hit(rng.randrange(2), modules[(lane, rng.randrange(4))], rng.randrange(1 << 20))
                                for _ in range(count)]
    gap = lambda lane, number: 1

    # events 300 and 301 before the ring reset, 302 and 303 after it, 304 and 305 after CONFIGURED is set again
    stream(s, 300, 0xFFFF, lambda lane: hits(lane, 40), gap)
    stream(s, 301, 0xFFFF, lambda lane: hits(lane, 700), gap)
    holds = [stream(s, tag, 0xFFFF, lambda lane: hits(lane, 40), gap) for tag in range(302, 306)]
    for lane in range(LANES):
        s.param(f"HOLD{lane}", holds[0][lane])

    # the core keeps its mask and limit through the ring reset and while CONFIGURED is 0
    kept_mask, kept_limit = 0x00FF, 40
    new_mask, new_limit = 0xFF00, 10
    s.params["ENABLE_MASK"] = kept_mask
    s.params["ROAD_LIMIT"] = kept_limit
    s.params["CONTROL_DELAY"] = 60
    s.enable = lambda epoch, seq: kept_mask if seq < 4 else new_mask
    s.limit = lambda epoch, seq: kept_limit if seq < 4 else new_limit

    # sector 5 holds most roads of event 300 until the ring reset, so that roads come out during it
    s.random_roads(0, 0, [60 if sector == 5 else 1 for sector in range(SECTORS)])
    for seq in range(1, 4):
        s.random_roads(0, seq, [3] * SECTORS)
    for seq in range(4, 6):
        s.random_roads(0, seq, [1] * SECTORS)
    s.params.update(BANK_GAP=200)
    s.param("NODE_REGISTER", 5)
    s.param("NODE_VALUE", 0xCAFEF00D)
    s.param("CUT_MASK", 0x00001234)
    s.param("LATE_MASK", 0x000055AA)
    s.param("HELD_SECTOR", 5)
    s.param("NEW_MASK", new_mask)
    s.param("NEW_LIMIT", new_limit)
    s.param("STOPPED_MASK", 0x0F0F)
    for number, firsts in enumerate(holds[1:]):
        for lane in range(LANES):
            s.param(f"HOLD{lane}_{number + 1}", firsts[lane])
    s.stall = 0
    for name, value in [("ID", ID_VALUE), ("ENABLE_MASK", 0xFFFF), ("ROAD_LIMIT", 0), ("TABLE_CMD", 0),
                        ("READ_HI", 0), ("READ_LO", 0), ("SNAPSHOT", 0), ("CONTROL", 0)] + [(name, 0) for name in COUNTERS]:
        s.check(2, name, value)
    s.check(AT_END, "ROAD_LIMIT", 0)
    s.control_at_end = 0
    return s


def mask_change():
    s = Scenario("mask_change", 106)
    rng = s.rng
    modules = small_table(s, lambda lane: [0x1111 << k for k in range(4)] + [0xFFFF, sector_mask(lane, lane + 8)])
    hits = lambda lane, count: [hit(rng.randrange(2), modules[(lane, rng.randrange(6))], rng.randrange(1 << 20))
                                for _ in range(count)]
    gap = lambda lane, number: rng.randrange(2)
    mask_a, mask_b = 0x3C3C, 0xF00F
    stream(s, 400, 0xFFFF, lambda lane: hits(lane, 30), gap)
    first = stream(s, 401, 0xFFFF, lambda lane: hits(lane, 60), gap)
    s.param("HOLD3", first[3] + 21)
    stream(s, 402, 0xFFFF, lambda lane: hits(lane, 40), gap)
    first = stream(s, 403, 0xEFFF, lambda lane: hits(lane, 60), gap)
    s.param("HOLD0", first[0] + 26)
    stream(s, 404, 0xFFFF, lambda lane: hits(lane, 40), gap)
    s.enable = lambda epoch, seq: 0xFFFF if seq < 2 else mask_a if seq < 4 else mask_b
    for seq in range(5):
        s.random_roads(0, seq, [rng.randrange(4) for _ in range(SECTORS)])
    s.param("MASK_A", mask_a)
    s.param("MASK_B", mask_b)
    s.check(AT_END, "ENABLE_MASK", mask_b)
    return s


def table():
    s = Scenario("table", 107)
    rng = s.rng
    modules = small_table(s, lambda lane: [sector_mask(4 * lane + 1), sector_mask(4 * lane + 3)])

    # edges of the superstrip sum on lane 0
    edges = {
        0x011: entry(sector_mask(0, 1), 0xFFE0, 15),
        0x111: entry(sector_mask(0, 1), 0xFFE1, 15),
        0x012: entry(sector_mask(2, 3), 0x0000, 0),
        0x013: entry(0, 0x0001, 4),
        0x1FF: entry(sector_mask(1, 2), 0x1000, 2, 0xABCDEF1),
        0x000: entry(sector_mask(15), 0x0000, 0),
    }
    for module, value in edges.items():
        s.table[(0, module)] = value
    edge_hits = [hit(0, 0x011, 0xFFFFF), hit(1, 0x011, 0x00000), hit(0, 0x111, 0xF7FFF), hit(1, 0x111, 0xF8000),
                 hit(0, 0x111, 0xFFFFF), hit(1, 0x012, 0x0FFFF), hit(0, 0x012, 0x10000), hit(1, 0x013, 0xFFFFF),
                 hit(0, 0x013, 0x00010), hit(1, 0x1FF, 0xFFFFF), hit(0, 0x1FF, 0x00003), hit(1, 0x000, 0x0FFFF),
                 hit(0, 0x000, 0xFFFFF)]

    switched = {1: 0x0A7, 2: 0x1C3}
    s.table[(1, 0x0A7)] = entry(sector_mask(6, 7), 0x2000, 6)
    s.table[(2, 0x1C3)] = entry(sector_mask(10), 0x3000, 5)
    s.table[(3, 0x044)] = entry(sector_mask(12, 13), 0x0500, 7)
    news = {1: entry(sector_mask(6, 7), 0x7000, 6), 2: entry(sector_mask(10), 0x5000, 5)}
    idle_new = entry(sector_mask(14, 15), 0x0A00, 6)
    s.switches[(1, 0x0A7)] = ((0, 1), news[1])
    s.switches[(2, 0x1C3)] = ((0, 1), news[2])
    s.writes.append(((0, 2), 3, 0x044, idle_new))

    normal = lambda lane, count: [hit(rng.randrange(2), modules[(lane, rng.randrange(2))], rng.randrange(1 << 20))
                                  for _ in range(count)]
    stream(s, 500, 0xFFFF, lambda lane: edge_hits if lane == 0 else normal(lane, 10), lambda lane, number: 1)

    # continuous lookups of the switched entries while the ring writes them
    busy = 1500
    event_hits = {0: lambda: [hit(1, 0x000, rng.randrange(1 << 16)) for _ in range(busy // 4)],
                  1: lambda: [hit(rng.randrange(2), 0x0A7, rng.randrange(1 << 20)) for _ in range(busy)],
                  2: lambda: [hit(rng.randrange(2), 0x1C3, rng.randrange(1 << 20)) for _ in range(busy)],
                  3: lambda: [hit(0, modules[(3, 0)], rng.randrange(1 << 20)) for _ in range(busy // 2)]}
    gaps = {0: 3, 1: 0, 2: 0, 3: 1}
    first = stream(s, 501, 0xFFFF, lambda lane: event_hits[lane](), lambda lane, number: gaps[lane])
    s.param("SWITCH_START1", first[1] + 100)
    s.param("SWITCH_LAST1", first[1] + busy - 100)
    s.param("SWITCH_LAST2", first[2] + busy - 100)
    later = stream(s, 502, 0xFFFF, lambda lane: [hit(rng.randrange(2), 0x0A7 if lane == 1 else 0x1C3 if lane == 2 else
                                                     0x044 if lane == 3 else 0x1FF, rng.randrange(1 << 20))
                                                 for _ in range(12)], lambda lane, number: 1)
    for lane in range(LANES):
        s.param(f"HOLD{lane}", later[lane])
    for lane in (1, 2):
        s.param(f"SWITCH_ADDRESS{lane}", lane << 9 | switched[lane])
        s.param(f"SWITCH_HI{lane}", news[lane] >> 32)
        s.param(f"SWITCH_LO{lane}", news[lane] & 0xFFFFFFFF)
    s.param("IDLE_ADDRESS", 3 << 9 | 0x044)
    s.param("IDLE_HI", idle_new >> 32)
    s.param("IDLE_LO", idle_new & 0xFFFFFFFF)
    s.param("SPARE_ADDRESS", 0 << 9 | 0x1FF)
    s.param("SPARE_HI", edges[0x1FF] >> 32)
    s.param("SPARE_LO", edges[0x1FF] & 0xFFFFFFFF)
    s.random_roads(0, 0, [1] * SECTORS)
    s.random_roads(0, 1, [2] * SECTORS)

    # entries at address 0 of every bank, where a write that a reset garbles is likely to land
    for lane in range(LANES):
        for module in (0x000, 0x100):
            s.table.setdefault((lane, module), safe_entry(rng, sector_mask(4 * lane + 2)))

    # a core reset during each write of a sweep, each at a later core clock edge, with every lane looking up
    sweeps, length, offset = 12, 64, 8
    swept = []
    for number in range(sweeps):
        lane = number % LANES
        module = (0x100 if number // LANES % 2 else 0) | (0x0E0 + number)
        s.table[(lane, module)] = safe_entry(rng, sector_mask(4 * lane + 2))
        swept.append((lane, module, safe_entry(rng, sector_mask(4 * lane, 4 * lane + 2))))
    looked_up = lambda lane: [modules[(lane, 0)], modules[(lane, 1)], 0x000, 0x100]
    firsts = []
    for number in range(sweeps):
        firsts.append(s.put_all(lambda lane: header(510 + number, 0xFFFF)))
        for lane in range(LANES):
            for _ in range(length - 1):
                s.put(lane, hit(rng.randrange(2), rng.choice(looked_up(lane)), rng.randrange(1 << 20)))
    s.epoch_starts += firsts[1:]

    # after the last reset, every entry looked up from every lane
    final_epoch = sweeps
    for lane, module, value in swept:
        s.writes.append(((final_epoch, 0), lane, module, value))
    entries = sorted(s.table)
    final = stream(s, 530, 0xFFFF, lambda lane: [hit(rng.randrange(2), module, rng.randrange(16))
                                                 for entry_lane, module in entries if entry_lane == lane for _ in range(2)],
                   lambda lane, number: 1)
    s.epoch_starts.append(final)
    s.random_roads(final_epoch, 0, [1] * SECTORS)
    s.param("SWEEPS", sweeps)
    s.param("SWEEP_LENGTH", length)
    s.param("SWEEP_OFFSET", offset)
    for lane in range(LANES):
        s.param(f"SWEEP_FIRST{lane}", firsts[0][lane])
    for lane in range(LANES):
        s.param(f"FINAL_FIRST{lane}", final[lane])
    for number, (lane, module, value) in enumerate(swept):
        s.param(f"SWEEP_ADDRESS{number}", lane << 9 | module)
        s.param(f"SWEEP_HI{number}", value >> 32)
        s.param(f"SWEEP_LO{number}", value & 0xFFFFFFFF)
    s.param("READ_BACKS", len(entries))
    for number, (lane, module) in enumerate(entries):
        value, _ = s.table_value(final_epoch, 0, lane, module)
        s.param(f"READ_BACK_ADDRESS{number}", lane << 9 | module)
        s.param(f"READ_BACK_HI{number}", value >> 32)
        s.param(f"READ_BACK_LO{number}", value & 0xFFFFFFFF)
    return s


def road_limit():
    s = Scenario("road_limit", 108)
    rng = s.rng
    modules = small_table(s, own_group)
    for number in range(6):
        stream(s, 700 + number, 0xFFFF, lambda lane: [hit(rng.randrange(2), modules[(lane, k % 5)], rng.randrange(1 << 20))
                                                      for k in range(6)], lambda lane, k: 1)
    ids = lambda count, sector: [sector << 16 | number for number in range(count)]

    # event 0: sector 0 sends one road and its last word, then moves on to event 1
    s.set_roads(0, 0, 0, ids(1, 0))
    for sector in range(1, SECTORS):
        s.set_roads(0, 0, sector, ids(3, sector))
    s.set_roads(0, 1, 0, [0x100000 | number for number in range(6)])
    s.set_roads(0, 2, 5, [0x200000 | number for number in range(40)])
    s.set_roads(0, 3, 9, [0x300000 | number for number in range(25)])
    s.set_roads(0, 4, 12, [0x400000 | number for number in range(7)])
    s.set_roads(0, 5, 4, [0x500000 | number for number in range(3)])
    limits = [10, 10, 10, 20, 7, 7]

    # the first event after a core reset with 150 roads, under a limit written before the reset and then during one
    before, during = 100, 120
    firsts = [stream(s, tag, 0xFFFF, lambda lane: [hit(rng.randrange(2), modules[(lane, k % 5)], rng.randrange(1 << 20))
                                                 for k in range(6)], lambda lane, k: 1) for tag in (710, 711)]
    s.epoch_starts += firsts
    for epoch in (1, 2):
        for sector in range(15):
            s.set_roads(epoch, 0, sector, [0x700000 | epoch << 16 | sector << 8 | number for number in range(10)])
    s.limit = lambda epoch, seq: limits[seq] if epoch == 0 else before if epoch == 1 else during
    s.checkpoints.append((2, 1, firsts[1]))
    s.check(2, "ROADS_DROPPED", 150 - before)
    s.check(AT_END, "ROADS_DROPPED", 150 - during)
    for lane in range(LANES):
        s.param(f"HOLD{lane}", firsts[0][lane])
    s.params["ROAD_LIMIT"] = 10
    s.param("SECOND_LIMIT", 20)
    s.param("THIRD_LIMIT", 7)
    s.param("HOLD_SECTOR", 3)
    s.param("LIMIT_BEFORE", before)
    s.param("LIMIT_DURING", during)
    for lane in range(LANES):
        s.param(f"SECOND_FIRST{lane}", firsts[1][lane])
    s.check(AT_END, "ROAD_LIMIT", during)
    return s


def backpressure():
    s = Scenario("backpressure", 109)
    rng = s.rng
    one = 0x077
    wide = [0x00FF, 0x0FF0, 0xFF00, 0xF00F]
    mixed = [0xFFFF, 0x00FF, 0xFF00, 0x0F0F, 0xF0F0, 0x3333, 0xCCCC, 0x8001, 0x0180]
    for lane in range(LANES):
        s.table[(lane, one)] = safe_entry(rng, sector_mask(7))
        s.table[(lane, 0x1B0 + lane)] = safe_entry(rng, wide[lane])
        for number, mask in enumerate(mixed):
            s.table[(lane, 0x0C0 + number)] = safe_entry(rng, mask)
    modules = small_table(s, own_group)

    # every lane on one FIFO, then overlapping wide masks, then every lane on every FIFO
    stream(s, 600, 0xFFFF, lambda lane: [hit(rng.randrange(2), one, rng.randrange(1 << 20)) for _ in range(300)])
    stream(s, 601, 0xFFFF, lambda lane: [hit(rng.randrange(2), 0x1B0 + lane, rng.randrange(1 << 20)) for _ in range(200)])
    stream(s, 602, 0xFFFF, lambda lane: [hit(rng.randrange(2), 0x0C0, rng.randrange(1 << 20)) for _ in range(120)])
    stream(s, 603, 0xFFFF, lambda lane: [hit(rng.randrange(2), 0x0C0 + rng.randrange(len(mixed)), rng.randrange(1 << 20))
                                         for _ in range(200)], lambda lane, number: rng.randrange(3) // 2)
    for number in range(4, 10):
        stream(s, 600 + number, 0xFFFF, lambda lane: [hit(rng.randrange(2), modules[(lane, rng.randrange(5))], rng.randrange(1 << 20))
                                                      for _ in range(50)])

    # all lanes on one FIFO at a time, through all sixteen, with gaps that vary how many lanes ask at once
    for sector in range(SECTORS):
        stream(s, 620 + sector, sector_mask(sector), lambda lane: [hit(rng.randrange(2), 0x0C0, rng.randrange(1 << 20))
                                                               for _ in range(8 if sector % 2 and lane == 3 else 32)],
               lambda lane, number: 0 if sector % 4 == 0 else int(rng.random() < 0.3))
    for seq in range(4):
        s.random_roads(0, seq, [1] * SECTORS)
    for seq in range(4, 10):
        s.random_roads(0, seq, [10] * SECTORS)
    s.param("FAIR_SECTOR", 7)
    s.param("FAIR_EVENT", 0)
    s.param("FAIR_SKIP", 32)
    s.param("FAIR_HITS", 1200 - 96)
    s.param("STOP_EVENT", 4)
    s.param("STOP_CYCLES", 3000)
    s.params.update(READY_LOW=64)
    s.stall = 1
    return s


def framing():
    s = Scenario("framing", 110)
    rng = s.rng
    modules = small_table(s, own_group)
    hits = lambda lane, count: [hit(rng.randrange(2), modules[(lane, number % 4)], rng.randrange(1 << 20))
                                for number in range(count)]
    gap = lambda lane, number: 1

    # words before the first header after reset
    for lane in range(LANES):
        s.put(lane, hits(lane, 1)[0])
        s.put(lane, trailer(99))
        s.put(lane, reserved(0x123456))
    stream(s, 100, 0xFFFF, lambda lane: hits(lane, 8), gap)
    stream(s, 101, 0xFFFF, lambda lane: [])

    # missing trailer on lane 1
    s.put_all(lambda lane: header(102, 0xFFFF))
    for lane in range(LANES):
        for word in hits(lane, 6):
            s.put(lane, word, 1)
    for lane in (0, 2, 3):
        s.put(lane, trailer(102))

    # missing header on lane 2: its hits and trailer lie outside an event, the other lanes lose event 103
    for lane in range(LANES):
        if lane != 2:
            s.put(lane, header(103, 0xFFFF))
        for word in hits(lane, 5):
            s.put(lane, word, 1)
        s.put(lane, trailer(103))
    stream(s, 104, 0xFFFF, lambda lane: hits(lane, 5), gap)

    # lane 0 skips event 105
    for lane in range(1, LANES):
        s.put(lane, header(105, 0xFFFF))
        for word in hits(lane, 4):
            s.put(lane, word, 1)
        s.put(lane, trailer(105))

    # reserved words inside and between events, hits outside events, a trailer with another tag
    s.put_all(lambda lane: header(106, 0xF0F0))
    for lane in range(LANES):
        for number, word in enumerate(hits(lane, 8)):
            s.put(lane, word, 1)
            if number == 3:
                s.put(lane, reserved(0x2AAAAAA))
        s.put(lane, trailer(106 if lane else 555))
        s.put(lane, hits(lane, 1)[0])
        s.put(lane, reserved(7))

    # tags across the wrap: lane 3 holds the older 16383
    s.put(3, header(16383, 0xFFFF))
    s.put(3, hits(3, 1)[0])
    s.put(3, trailer(16383))
    stream(s, 0, 0xFFFF, lambda lane: hits(lane, 4), gap)

    # tags 8192 apart: both halves discard
    for lane in range(LANES):
        tag = 200 if lane < 2 else 200 + 8192
        s.put(lane, header(tag, 0xFFFF))
        for word in hits(lane, 3):
            s.put(lane, word, 1)
        s.put(lane, trailer(tag))
    stream(s, 201, 0xFFFF, lambda lane: hits(lane, 4), gap)

    # three tags at once
    for lane, tags in enumerate([[300, 301, 302], [300, 301, 302], [301, 302], [302]]):
        for tag in tags:
            s.put(lane, header(tag, 0xFFFF))
            for word in hits(lane, 2):
                s.put(lane, word, 1)
            s.put(lane, trailer(tag))
    stream(s, 303, 0x00FF, lambda lane: hits(lane, 8), gap)

    # lane 0 loses trailer 5 while every lane is inside event 5: header 6 closes it, and events 5 and 6 both end
    lost_trailer = s.put_all(lambda lane: header(5, 0xFFFF))
    for lane in range(LANES):
        for word in hits(lane, 6):
            s.put(lane, word, 1)
        if lane:
            s.put(lane, trailer(5))
    stream(s, 6, 0xFFFF, lambda lane: hits(lane, 6), gap)

    # lane 0 loses header 7: its hits and trailer are discarded, and lanes 1 to 3 discard event 7 at header 8
    lost_header = [s.here(lane) for lane in range(LANES)]
    for lane in range(LANES):
        if lane:
            s.put(lane, header(7, 0xFFFF))
        for word in hits(lane, 5):
            s.put(lane, word, 1)
        s.put(lane, trailer(7))
    stream(s, 8, 0xFFFF, lambda lane: hits(lane, 5), gap)
    s.checkpoints.append((2, 0, lost_trailer))
    s.checkpoints.append((3, 0, lost_header))
    for seq in range(12):
        s.random_roads(0, seq, [rng.randrange(3) for _ in range(SECTORS)])
    for lane in range(LANES):
        s.param(f"HOLD{lane}", lost_trailer[lane])
    s.param("WRONG_MASK", 0x00000F0F)
    s.param("PASSING_HOP", 3)
    s.param("EVENTS_BEFORE", 9)
    s.param("EVENTS_AFTER", 11)
    for lane in range(LANES):
        s.param(f"LOST_HEADER{lane}", lost_header[lane])
    s.stall = 0
    s.check(AT_END, "ENABLE_MASK", 0xFFFF)
    s.check(AT_END, "ID", ID_VALUE)
    return s


def road_return():
    s = Scenario("road_return", 111)
    rng = s.rng
    modules = small_table(s, own_group)
    for number in range(8):
        stream(s, 800 + number, 0xFFFF, lambda lane: [hit(rng.randrange(2), modules[(lane, k % 5)], rng.randrange(1 << 20))
                                                      for k in range(4)], lambda lane, k: 1)
    ids = lambda seq, sector, count: [seq << 20 | sector << 12 | number for number in range(count)]

    # event 1: sector 9 brings the count to three short of the limit, then sectors 0 and 5 start together;
    # sector 0 sends its three roads and the last words of events 1, 2 and 3 on its six credits
    first, late, limiting, holding = 1, 0, 5, 15
    for sector in range(5):
        s.set_roads(0, 0, sector, ids(0, sector, 1))
    s.set_roads(0, first, 9, ids(first, 9, 3))
    s.set_roads(0, first, late, ids(first, late, 3))
    s.set_roads(0, first, limiting, ids(first, limiting, 8))
    s.set_roads(0, 2, 2, ids(2, 2, 1))
    s.set_roads(0, 2, 3, ids(2, 3, 1))
    s.set_roads(0, 3, 12, ids(3, 12, 1))

    # events 4 and 5, the first after the terminate that sector 0 ignores and the next with its number
    s.set_roads(0, 4, late, ids(4, late, 3))
    s.set_roads(0, 4, 7, ids(4, 7, 2))
    s.set_roads(0, 5, late, ids(5, late, 2))
    s.set_roads(0, 5, limiting, ids(5, limiting, 2))

    # events 6 and 7 at limit 2: sector 1 sends two roads and its last word back to back, one road later
    second, crossing = 6, 1
    s.set_roads(0, second, crossing, [0xA0000A, 0xB0000B])
    s.set_roads(0, second + 1, crossing, [0xC0000C])
    s.limit = lambda epoch, seq: 6 if seq < second else 2
    s.params["ROAD_LIMIT"] = 6
    for name, value in [("FIRST_EVENT", first), ("LATE_SECTOR", late), ("LIMIT_SECTOR", limiting),
                        ("HOLD_SECTOR", holding), ("SECOND_EVENT", second), ("CROSSING_SECTOR", crossing),
                        ("SECOND_LIMIT", 2), ("FIRST_COUNT", 3), ("SECOND_DELAY", 10)]:
        s.param(name, value)
    s.stall = 0
    s.check(AT_END, "ROAD_LIMIT", 2)
    return s


def hit_admission():
    s = Scenario("hit_admission", 112)
    rng = s.rng
    modules = small_table(s, own_group)
    s.table[(0, 0x055)] = safe_entry(rng, 0x0003)
    s.table[(3, 0x1A3)] = safe_entry(rng, 0x0003)
    hits = lambda lane, count: [hit(rng.randrange(2), modules[(lane, rng.randrange(5))], rng.randrange(1 << 20))
                                for _ in range(count)]

    # lost trailer right behind a hit: the hit keeps the region mask of its own header
    for lane, module, tag, regions in [(0, 0x055, 0, (0x0003, 0x0001)), (3, 0x1A3, 2, (0x0001, 0x0003))]:
        for other in range(LANES):
            if other == lane:
                s.put(lane, header(tag, regions[0]))
                s.put(lane, hit(1, module, rng.randrange(1 << 20)))
                s.put(lane, header(tag + 1, regions[1]))
                s.put(lane, hit(0, module, rng.randrange(1 << 20)))
                s.put(lane, trailer(tag + 1))
            else:
                for word in [header(tag, 0xFFFF), trailer(tag), header(tag + 1, 0xFFFF), trailer(tag + 1)]:
                    s.put(other, word)

    # core reset while lanes 1 to 3 hold header 10, trailer 10 and header 11, and lane 0 has sent nothing of them
    hold = [s.here(0)] + [0] * (LANES - 1)
    s.put(0, header(10, 0xFFFF))
    for word in hits(0, 3):
        s.put(0, word, 1)
    s.put(0, trailer(10))
    s.put(0, header(11, 0xFFFF))
    for lane in range(1, LANES):
        s.put(lane, header(10, 0xFFFF))
        s.put(lane, trailer(10))
        s.put(lane, header(11, 0xFFFF))
        hold[lane] = s.here(lane)
    for lane in range(LANES):
        for word in hits(lane, 3):
            s.put(lane, word, 1)
        s.put(lane, trailer(11))
    s.epoch_starts.append(hold)
    s.checkpoints.append((2, 0, hold))
    stream(s, 12, 0xFFFF, lambda lane: hits(lane, 6), lambda lane, number: 1)

    # a stale event on lane 1, older than event 13 by 6144, so that the tags differ by 0x2800 at the barrier
    stale = (13 + 0x2800) % TAG_SPAN
    s.put(1, header(stale, 0xFFFF))
    for word in hits(1, 2):
        s.put(1, word, 1)
    s.put(1, trailer(stale))
    stream(s, 13, 0x0FF0, lambda lane: hits(lane, 6), lambda lane, number: 1)
    stream(s, 14, 0xFFFF, lambda lane: hits(lane, 2), lambda lane, number: 1)

    # core reset with a mask and a limit written during it, and a header on every lane at the release
    second = stream(s, 20, 0xFFFF, lambda lane: hits(lane, 8), lambda lane, number: 1)
    stream(s, 21, 0xFFFF, lambda lane: hits(lane, 4), lambda lane, number: 1)
    s.epoch_starts.append(second)
    s.checkpoints.append((3, 1, second))
    new_mask, new_limit = 0x5AA5, 5
    s.enable = lambda epoch, seq: new_mask if epoch >= 2 else 0xFFFF
    s.limit = lambda epoch, seq: new_limit if epoch >= 2 else 0
    for seq in range(4):
        s.random_roads(0, seq, [rng.randrange(2) for _ in range(SECTORS)])
    for seq in range(3):
        s.random_roads(1, seq, [rng.randrange(3) for _ in range(SECTORS)])
    s.random_roads(2, 0, [1] * SECTORS)
    s.random_roads(2, 1, [1 if sector < 3 else 0 for sector in range(SECTORS)])
    for lane in range(LANES):
        s.param(f"HOLD{lane}", hold[lane])
    s.param("FIRST_EVENTS", 4)
    s.param("SECOND_EVENTS", 3)
    for lane in range(LANES):
        s.param(f"SECOND_HOLD{lane}", second[lane])
    s.param("NEW_MASK", new_mask)
    s.param("NEW_LIMIT", new_limit)
    s.check(AT_END, "ENABLE_MASK", new_mask)
    s.check(AT_END, "ROAD_LIMIT", new_limit)
    s.stall = 0
    return s


RUNS = [workload, latency, one_sector, core_reset, ring_reset, mask_change, table, road_limit, backpressure, framing,
        road_return, hit_admission]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases",
                        type=pathlib.Path, help="folder of the generated vectors")
    parser.add_argument("runs", nargs="*", help="runs to generate (default: all)")
    arguments = parser.parse_args()
    for build in RUNS:
        if arguments.runs and build.__name__ not in arguments.runs:
            continue
        scenario = build()
        scenario.evaluate()
        scenario.write(arguments.out)
        print(scenario.summary(), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
