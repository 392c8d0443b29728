#!/usr/bin/env python3

import argparse
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import xec_model as m
from case_format import (END, HEADER, PROG, Case, copy_edge, first_core_edge_after, last_ring_edge_before,
                         lane_result, make_config, ring_time, word, xbar, encode, P)

TILES = m.TILES
OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def start(case):
    # both resets at their minimum length from power-up
    first_op = case.core_reset(0, 8)
    first_ring = case.ring_reset(0, 4)
    return first_op, first_op + 256, first_ring


def random_config(rng, lanes, corrupt=None, exports=None):
    return make_config(
        corrupt=rng.getrandbits(16) if corrupt is None else corrupt,
        rule_default=rng.getrandbits(16),
        rule_override=rng.getrandbits(16),
        luts=[rng.getrandbits(16) for _ in range(4)],
        exports=exports if exports is not None else rng.sample(range(lanes), 4),
        remotes=[rng.randrange(32) for _ in range(16)])


def random_word(rng, lanes, domains=range(15), state_share=0.8, dest_share=0.3):
    fn = rng.randrange(16)
    sources = []
    for _ in range(4):
        pick = rng.random()
        if pick < state_share:
            sources.append(rng.randrange(32))
        elif pick < state_share + (1 - state_share) / 2:
            sources.append(lane_result(rng.randrange(lanes)))
        else:
            sources.append(xbar(rng.randrange(16)))
    if fn < 12:
        sources[3] = rng.randrange(32) if rng.random() < dest_share else 63
    return word(fn, *sources, domain=rng.choice(list(domains)))


def random_request(rng, words, lanes):
    pick = rng.random()
    bank = rng.randrange(4)
    addr = rng.choice(words)
    if pick < 0.65:
        return dict(bank=bank, addr=addr, quarter=rng.randrange(4), tile=rng.randrange(TILES),
                    lane=rng.randrange(lanes), half=rng.randrange(2))
    wx = 0
    for byte in range(8):
        if rng.random() < 0.1:
            wx |= rng.getrandbits(8) << (8 * byte)
    if pick < 0.9:
        return dict(write=1, bank=bank, addr=addr, wx=wx)
    return dict(write=1, bank=bank, addr=addr, wx=wx, wmask=rng.randrange(1, 255))


# workload
def case_workload(lanes):
    case = Case("workload", 1, lanes)
    rng = case.rng
    first_op, first_mem, first_ring = start(case)

    # mostly exact rules, so that most nets stay known and toggle
    configs = []
    for tile in range(TILES):
        configs.append(make_config(corrupt=1 << 15, rule_default=1 << rng.randrange(16), rule_override=1 << 14,
                                   luts=[rng.getrandbits(16) for _ in range(4)],
                                   exports=rng.sample(range(lanes), 4),
                                   remotes=[rng.randrange(32) for _ in range(16)]))
    probes = [[m.export_select(configs[tile], slot) for slot in range(4)] for tile in range(TILES)]
    ring_end = case.ring_load(first_ring, configs)
    copy = case.ring_update(ring_end + 1)

    # each exported lane copies one of three workers, or folds all three every fourth step
    steps = 48
    program = []
    for step in range(steps):
        row = {}
        for tile in range(TILES):
            workers = [lane for lane in range(lanes) if lane not in probes[tile]]
            for index, lane in enumerate(probes[tile]):
                group = [workers[(3 * index + offset) % len(workers)] for offset in range(3)]
                if step % 4 == 3:
                    row[(tile, lane)] = word(10, *[lane_result(worker) for worker in group], 63)
                else:
                    row[(tile, lane)] = word(step % 2, lane_result(group[step % 3]), 0, 0, 63)
            for lane in workers:
                row[(tile, lane)] = random_word(rng, lanes)
        program.append(row)

    # the ring load runs with idle lanes; traffic starts before the copy and then is sustained
    busy = copy - 300
    end = copy + 3000
    for edge in range(busy, end + 1):
        for (tile, lane), value in program[(edge - busy) % steps].items():
            case.place(edge, tile, lane, value)

    words = rng.sample(range(256), 24)
    for edge in range(busy, end + 1):
        if edge < busy + 96:
            request = dict(write=1, bank=(edge - busy) % 4, addr=words[(edge - busy) // 4], wx=0)
        else:
            request = random_request(rng, words, lanes)
        case.request(edge, **request)
        if not request.get("write"):
            case.value_plane(edge + 2, rng.getrandbits(16))

    case.window = (busy, end + 1)
    case.core_edges = end
    return case


# operand entries that every lane holds after set_constants
ZERO, ONE, UNKNOWN = 0, 1, 2
VALUE_ENTRY = {0: ZERO, 1: ONE, m.X: UNKNOWN}


def set_constants(case, edge, tiles=range(TILES), lanes=None):
    # entries 0 and 1 take 0 and 1, entry 2 keeps its reset X
    lanes = range(case.lanes) if lanes is None else lanes
    for tile in tiles:
        for lane in lanes:
            case.place(edge, tile, lane, word(12, UNKNOWN, UNKNOWN, UNKNOWN, UNKNOWN))
            case.place(edge + 2, tile, lane, word(0, lane_result(lane), d=ZERO))
            case.place(edge + 3, tile, lane, word(1, lane_result(lane), d=ONE))
    return edge + 6


def operand_tests(fn, domain, rng):
    import itertools
    count = m.OPERAND_COUNT[fn]
    tests = []
    for values in itertools.product((0, 1, m.X), repeat=count):
        sources = [VALUE_ENTRY[value] for value in values] + [UNKNOWN] * (4 - count)
        if fn < 12:
            sources[3] = rng.choice([63, rng.randrange(8, 32)])
        tests.append(word(fn, *sources, domain=domain))
    return tests


def probe_harness(case, tile, first_edge, tests, exported, probe_domain=0):
    # workers evaluate a batch, then each exported lane copies its workers' results in turn
    workers = [lane for lane in range(case.lanes) if lane not in exported]
    per_probe = len(workers) // len(exported)
    edge = first_edge
    pending = list(tests)
    while pending:
        for lane in workers:
            if pending:
                case.place(edge, tile, lane, pending.pop(0))
        for index, probe in enumerate(exported):
            for step in range(per_probe):
                worker = workers[index * per_probe + step]
                case.place(edge + 2 + step, tile, probe, word(0, lane_result(worker), UNKNOWN, UNKNOWN, 63,
                                                              domain=probe_domain))
        edge += per_probe
    return edge + 2


def special_tables(rng):
    tables = [0x0000, 0xFFFF, 0x0001, 0x8000, 0x8888, 0x6996, 0xCACA, 0xFE00, 0x00FF, 0x5555, 0x0F0F, 0x3333]
    tables += [rng.getrandbits(16) for _ in range(32 - len(tables))]
    rng.shuffle(tables)
    return tables


# operators under both rules, with X operands, corruption and lookup tables
def case_operators(lanes):
    case = Case("operators", 2, lanes)
    rng = case.rng
    first_op, first_mem, first_ring = start(case)

    # under the reset configuration every rule is exact and every table is 0
    edge = set_constants(case, first_op)
    tests = []
    for fn in range(16):
        tests += operand_tests(fn, rng.randrange(16), rng)
    rng.shuffle(tests)
    share = (len(tests) + TILES - 1) // TILES
    phase_end = edge
    for tile in range(TILES):
        phase_end = max(phase_end, probe_harness(case, tile, edge, tests[tile * share:(tile + 1) * share], [0]))

    # new configuration: both rules through rule_default and the override of domain 1, corruption in domain 2
    tables = special_tables(rng)
    configs = []
    for tile in range(TILES):
        configs.append(make_config(
            corrupt=(rng.getrandbits(16) & ~0x3) | 0x4,
            rule_default=rng.getrandbits(16),
            rule_override=(rng.getrandbits(16) & ~0x1) | 0x2,
            luts=tables[4 * tile:4 * tile + 4],
            exports=(0, 1, 2, 3),
            remotes=[rng.randrange(32) for _ in range(16)]))
    ring_end = case.ring_load(first_ring, configs)
    copy = case.ring_update(ring_end + 2)
    if phase_end >= copy:
        raise ValueError("operators: first phase runs into the copy")

    edge = copy + 2
    last = edge
    for tile in range(TILES):
        tests = []
        for fn in range(16):
            for domain in (0, 1, 2):
                if fn >= 12 and domain == 2:
                    tests += operand_tests(fn, domain, rng)[::9]
                else:
                    tests += operand_tests(fn, domain, rng)
        rng.shuffle(tests)
        last = max(last, probe_harness(case, tile, edge, tests, [0, 1, 2, 3]))

    # a corrupted result reaches the destination entry as X
    edge = last + 2
    for tile in range(TILES):
        for lane in range(4, lanes):
            case.place(edge, tile, lane, word(0, ONE, d=20, domain=0))
            case.place(edge + 2, tile, lane, word(3, ZERO, ZERO, d=21 + lane % 4, domain=2))
            case.place(edge + 4, tile, lane, word(2, ONE, ONE, d=20, domain=2))
    last = edge + 6
    for tile in range(TILES):
        tests = [word(0, 20 + index % 6, domain=index % 2) for index in range(24)]
        last = max(last, probe_harness(case, tile, edge + 7, tests, [0, 1, 2, 3]))
    case.core_edges = last + 8
    return case


class Observer:
    # copies entries through lane 0, which the reset configuration exports

    def __init__(self, case):
        self.case = case
        self.free = [0] * TILES

    def entries(self, tile, lane, entries, not_before):
        edge = max(not_before, self.free[tile])
        while not all(self.case.free(edge + i, tile, lane) for i in range(len(entries))):
            edge += 1
        for index, entry in enumerate(entries):
            self.case.place(edge + index, tile, lane, word(0, entry, UNKNOWN, UNKNOWN, 63))
            self.case.place(edge + index + 2, tile, 0, word(0, lane_result(lane), UNKNOWN, UNKNOWN, 63))
        self.free[tile] = edge + len(entries)
        return edge

    def half(self, tile, lane, half, not_before):
        return self.entries(tile, lane, [16 * half + i for i in range(16)], not_before)


def prefill_half(case, edge, tile, lane, pattern, first=16):
    for index in range(first, 32):
        source = ONE if (pattern >> (index - 16)) & 1 else ZERO
        case.place(edge + index - first, tile, lane, word(0, source, UNKNOWN, UNKNOWN, index))
    return edge + 32 - first


# memory: full and masked writes, merge, unknown requests, busy bank, fill after reset
def case_memory(lanes):
    case = Case("memory", 3, lanes)
    rng = case.rng
    first_op, first_mem, first_ring = start(case)
    observer = Observer(case)
    edge = set_constants(case, first_op)
    for tile in range(TILES):
        for lane in range(1, lanes):
            prefill_half(case, edge, tile, lane, rng.getrandbits(16))
    loads = []

    def read(k, target, **fields):
        case.request(k, **fields)
        case.value_plane(k + 1, rng.getrandbits(16), padding=True)
        case.value_plane(k + 2, rng.getrandbits(16))
        case.value_plane(k + 3, rng.getrandbits(16), padding=True)
        loads.append((k, target))

    def write(k, **fields):
        case.request(k, write=1, **fields)

    # edge 260 after release is ignored, edge 261 is taken
    write(first_mem - 1, bank=0, addr=10, wx=0)
    write(first_mem, bank=0, addr=11, wx=0)
    k = first_mem + 1
    read(k, (1, 3, 1), bank=0, addr=11, quarter=1, tile=1, lane=3, half=1)
    read(k + 1, (2, 5, 1), bank=0, addr=10, quarter=0, tile=2, lane=5, half=1)

    # the load reaches the state at k+6: an operation at k+5 reads the old entry, at k+6 the new one
    k = first_mem + 3
    case.request(k, bank=0, addr=11, quarter=2, tile=3, lane=7, half=1)
    case.value_plane(k + 1, 0x0000, padding=True)
    case.value_plane(k + 2, 0xFFFF)
    case.value_plane(k + 3, 0x0000, padding=True)
    case.place(edge + 16, 3, 7, word(0, ZERO, d=16))
    case.place(k + 4, 3, 7, word(0, 16))
    case.place(k + 5, 3, 7, word(0, 16))
    case.place(k + 6, 3, 7, word(0, 16))
    for index in range(3):
        case.place(k + 6 + index, 3, 0, word(0, lane_result(7)))
    observer.free[3] = k + 8

    # masked write keeps the X of an unwritten byte, and holds the bank for one edge
    k = first_mem + 4
    write(k, bank=1, addr=20, wx=0xFF << 40)
    write(k + 1, bank=1, addr=20, wmask=0x01, wx=0)
    read(k + 2, (4, 2, 1), bank=1, addr=21, quarter=0, tile=4, lane=2, half=1)
    read(k + 3, (5, 4, 1), bank=1, addr=20, quarter=2, tile=5, lane=4, half=1)
    read(k + 4, (6, 6, 1), bank=1, addr=20, quarter=0, tile=6, lane=6, half=1)

    # a masked write holds only its own bank
    k = first_mem + 9
    write(k, bank=2, addr=30, wmask=0xF0, wx=rng.getrandbits(64))
    read(k + 1, (7, 8, 1), bank=3, addr=40, quarter=1, tile=7, lane=8, half=1)
    read(k + 2, (0, 9, 1), bank=2, addr=30, quarter=3, tile=0, lane=9, half=1)
    read(k + 3, (1, 7, 1), bank=2, addr=30, quarter=1, tile=1, lane=7, half=1)

    # unknown requests
    k = first_mem + 13
    read(k, (1, 10, 1), unknown=1, bank=0, addr=11, quarter=0, tile=1, lane=10, half=1)
    write(k + 1, unknown=1, bank=0, addr=11, wx=(1 << 64) - 1)
    read(k + 2, (2, 11, 1), bank=0, addr=11, quarter=3, tile=2, lane=11, half=1)
    write(k + 3, unknown=1, bank=1, addr=20, wmask=0x20, wx=0)
    read(k + 4, (3, 11, 1), bank=0, addr=11, quarter=2, tile=3, lane=11, half=1)
    read(k + 5, (4, 10, 1), bank=1, addr=20, quarter=2, tile=4, lane=10, half=1)

    # a read returns a write made at the edge before, and a later write does not reach an earlier read
    k = first_mem + 19
    write(k, bank=3, addr=50, wx=rng.getrandbits(64) & 0x00FF00FF0F0F0F0F)
    read(k + 1, (4, 9, 1), bank=3, addr=50, quarter=1, tile=4, lane=9, half=1)
    read(k + 2, (5, 10, 1), bank=3, addr=50, quarter=2, tile=5, lane=10, half=1)
    write(k + 3, bank=3, addr=50, wx=0)
    read(k + 4, (6, 9, 1), bank=3, addr=50, quarter=2, tile=6, lane=9, half=1)

    # back-to-back masked writes to one bank, the second taken two edges after the first
    k = first_mem + 24
    write(k, bank=0, addr=60, wmask=0x0F, wx=rng.getrandbits(64))
    read(k + 1, (6, 11, 1), bank=0, addr=11, quarter=0, tile=6, lane=11, half=1)
    write(k + 2, bank=0, addr=60, wmask=0xF0, wx=rng.getrandbits(64))
    read(k + 3, (7, 1, 1), bank=0, addr=11, quarter=0, tile=7, lane=1, half=1)
    read(k + 4, (0, 2, 1), bank=0, addr=60, quarter=1, tile=0, lane=2, half=1)
    read(k + 5, (1, 4, 1), bank=0, addr=60, quarter=3, tile=1, lane=4, half=1)
    write(k + 6, bank=2, addr=70, wx=rng.getrandbits(64) & 0x0F0F0F0F0F0F0F0F)
    read(k + 7, (2, 6, 1), bank=2, addr=70, quarter=0, tile=2, lane=6, half=1)

    # half 0, and a load on an entry that the lane's destination write takes at the same edge
    k = first_mem + 32
    read(k, (3, 9, 0), bank=2, addr=70, quarter=2, tile=3, lane=9, half=0)
    case.request(k + 1, bank=0, addr=11, quarter=0, tile=4, lane=5, half=1)
    case.value_plane(k + 2, 0x0000, padding=True)
    case.value_plane(k + 3, 0xFFF7)
    case.value_plane(k + 4, 0x0000, padding=True)
    case.place(k + 5, 4, 5, word(0, ONE, d=19))
    case.place(k + 6, 4, 5, word(0, ZERO, d=18))
    loads.append((k + 1, (4, 5, 1)))
    for index in range(12):
        target = (5 + index % 3, 1 + index % (lanes - 1), 1 - index % 2)
        read(k + 2 + index, target, bank=index % 4, addr=rng.choice([11, 20, 30, 50, 60, 70, 99]),
             quarter=rng.randrange(4), tile=target[0], lane=target[1], half=target[2])

    # a write with mask 00 leaves the word and holds the bank; loads to lanes past the last are dropped
    k = first_mem + 48
    write(k, bank=3, addr=50, wmask=0x00, wx=(1 << 64) - 1)
    read(k + 1, (7, 10, 1), bank=3, addr=50, quarter=0, tile=7, lane=10, half=1)
    read(k + 2, (7, 11, 1), bank=3, addr=50, quarter=0, tile=7, lane=11, half=1)
    dropped = []
    for index, lane in enumerate(range(lanes, 16)):
        tile = (2, 0, 3, 6)[index]
        case.request(k + 3 + index, bank=0, addr=11, quarter=index, tile=tile, lane=lane, half=1)
        case.value_plane(k + 5 + index, rng.getrandbits(16))
        dropped += [(tile, lane % 8, 1), (tile, lane & 7, 1), (tile, lane - lanes, 1)]

    # untouched neighbours of a load keep their entries
    for tile, lane, half in [(0, 3, 1), (1, 2, 1), (1, 3, 0), (5, 3, 1)]:
        observer.half(tile, lane, half, first_mem + 8)
    for target in sorted(set(dropped)):
        if target[1] != 0:
            observer.half(*target, first_mem + 60)
    seen = set()
    for k, target in loads:
        if target not in seen:
            seen.add(target)
            observer.half(*target, k + 6)

    # a core reset refills the X plane; requests are taken again from edge 261
    reset_at = max(observer.free) + 4
    first_op = case.core_reset(reset_at, 10)
    edge = set_constants(case, first_op)
    for tile in range(TILES):
        for lane in range(1, lanes):
            prefill_half(case, edge, tile, lane, rng.getrandbits(16))
    first_mem = first_op + 256
    write(first_mem - 1, bank=1, addr=90, wx=0)
    read(first_mem, (0, 3, 1), bank=0, addr=11, quarter=1, tile=0, lane=3, half=1)
    write(first_mem + 1, bank=2, addr=91, wx=0)
    read(first_mem + 2, (1, 3, 1), bank=2, addr=91, quarter=0, tile=1, lane=3, half=1)
    read(first_mem + 3, (2, 3, 1), bank=1, addr=90, quarter=0, tile=2, lane=3, half=1)
    read(first_mem + 4, (3, 3, 1), bank=3, addr=50, quarter=1, tile=3, lane=3, half=1)
    observer.free = [first_mem] * TILES
    for tile in range(4):
        observer.half(tile, 3, 1, first_mem + 10)
    case.core_edges = max(observer.free) + 8
    return case


def store_bits(case, tile, lane, first_edge, bits, domain=0):
    for index, bit in enumerate(bits):
        case.place(first_edge + index, tile, lane, word(0, ONE if bit else ZERO, UNKNOWN, UNKNOWN, 63, domain))


# local loop, destinations, STORE, invalid steps, the remote path and loads against destination writes
def case_loop(lanes):
    case = Case("loop", 4, lanes)
    rng = case.rng
    first_op, first_mem, first_ring = start(case)
    edge = set_constants(case, first_op)

    # two-step loop: the odd and even chains of one lane start from different values
    base = edge
    for tile in range(TILES):
        case.place(base, tile, 0, word(12, UNKNOWN, UNKNOWN, UNKNOWN, UNKNOWN))
        case.place(base + 1, tile, 0, word(1, ZERO))
        for step in range(2, 24):
            case.place(base + step, tile, 0, word(1, lane_result(0)))

    # a loop across lanes: lane 1 reads lane 2 of two steps back and the reverse, lane 0 watches lane 1
    base += 26
    for tile in range(TILES):
        case.place(base, tile, 1, word(0, ZERO))
        case.place(base, tile, 2, word(0, ONE))
        case.place(base + 1, tile, 1, word(0, ONE))
        case.place(base + 1, tile, 2, word(0, ONE))
        for step in range(2, 20):
            case.place(base + step, tile, 1, word(4, lane_result(2), ONE if step % 3 else ZERO))
            case.place(base + step, tile, 2, word(7, lane_result(1), ZERO if step % 5 else ONE))
            case.place(base + step, tile, 0, word(0, lane_result(1)))

    # destinations: written by operation k, read from operation k+2 on
    base += 24
    for tile in range(TILES):
        case.place(base, tile, 0, word(0, ONE, d=10))
        case.place(base + 4, tile, 0, word(1, ONE, d=10))
        for step in (5, 6, 7, 8, 11, 16):
            case.place(base + step, tile, 0, word(0, 10))
        for lane in range(3, lanes):
            case.place(base, tile, lane, word(0, ZERO if lane % 2 else ONE, d=11))
            case.place(base + 2, tile, lane, word(6, ZERO, ZERO, d=11))
            case.place(base + 3 + lane % 7, tile, lane, word(0, 11))

    # STORE holds a result, and invalid steps keep the result register and write nothing
    base += 20
    for tile in range(TILES):
        lane = 1 + tile % 3
        case.place(base, tile, lane, word(0, ONE, d=12))
        case.place(base + 1, tile, lane, word(0, ZERO, d=12))
        case.place(base + 2, tile, lane, word(0, lane_result(lane), UNKNOWN, UNKNOWN, 63))
        case.place(base + 3, tile, lane, word(1, ONE, UNKNOWN, UNKNOWN, 13))
        for step in range(4, 10):
            case.place(base + step, tile, lane, word(1, ONE, d=12), valid=0)
        case.place(base + 10, tile, lane, word(0, 12))
        case.place(base + 11, tile, lane, word(0, 13))
        for step in range(2, 16):
            case.place(base + step, tile, 0, word(0, lane_result(lane)))

    # remote path under the reset configuration: every remote net is bus net 0, lane 0 of tile 0
    base += 20
    bits = [rng.getrandbits(1) for _ in range(40)]
    store_bits(case, 0, 0, base, bits)
    for tile in range(1, TILES):
        for step in range(48):
            case.place(base + step, tile, 0, word(0, xbar(rng.randrange(16))))
    for step in range(48):
        case.place(base + step, 0, 1, word(0, xbar(step % 16)))

    # crossbar positions past the last lane read X
    base += 52
    for tile in range(TILES):
        for index, position in enumerate(range(16 + lanes, 32)):
            case.place(base + 4 * index, tile, 0, word(0, xbar(position)))
            case.place(base + 4 * index + 1, tile, 0, word(3, xbar(position), ONE))
            case.place(base + 4 * index + 2, tile, 0, word(2, xbar(position), ZERO))
            case.place(base + 4 * index + 3, tile, 0, word(2, ONE, xbar(position)))

    # loads against destination writes on one entry
    k = first_mem + 4
    case.request(k - 1, write=1, bank=1, addr=7, wx=0)
    for index in range(8):
        tile = index
        half = index % 2
        lane = 4 + index
        case.request(k + index, bank=1, addr=7, quarter=index % 4, tile=tile, lane=lane, half=half)
        case.value_plane(k + index + 2, rng.getrandbits(16))
        land = k + index + 6
        entry = 16 * half + 3 + index
        offset = [0, 0, -1, 1, 0, 0, -1, 1][index]
        source = ONE if index % 3 else ZERO
        case.place(land - 2 + offset, tile, lane, word(0, source, d=entry))
        if index in (4, 5):
            case.place(land - 2, tile, lane + 1, word(0, source, d=entry))
    observer = Observer(case)
    for index in range(8):
        for lane in (4 + index, 5 + index):
            if lane < lanes:
                observer.half(index, lane, index % 2, k + 16)
    if max(observer.free) + 20 >= copy_edge(first_ring + 1696 + 2):
        raise ValueError("loop: first part runs into the copy")

    # exchange under a ring configuration: exported producers and consumers in every tile
    configs = []
    roles = []
    for tile in range(TILES):
        exported = rng.sample(range(lanes), 4)
        exports = list(exported)
        if tile in (2, 5):
            exports[tile % 4] = lanes + tile
        remotes = [rng.randrange(32) for _ in range(16)]
        configs.append(make_config(rule_default=rng.getrandbits(16), rule_override=rng.getrandbits(16) & ~1,
                                   luts=[rng.getrandbits(16) for _ in range(4)], exports=exports, remotes=remotes))
        roles.append(exported)
    ring_end = case.ring_load(first_ring, configs)
    copy = case.ring_update(ring_end + 2)

    base = copy + 1
    for tile in range(TILES):
        producers, consumers = roles[tile][:2], roles[tile][2:]
        for lane in producers:
            store_bits(case, tile, lane, base, [rng.getrandbits(1) for _ in range(60)])
        for step in range(64):
            for lane in consumers:
                pick = rng.random()
                if pick < 0.6:
                    value = word(0, xbar(rng.randrange(16)))
                elif pick < 0.8:
                    value = word(3, xbar(rng.randrange(16)), xbar(rng.randrange(16)))
                else:
                    value = word(0, lane_result(rng.randrange(lanes)))
                case.place(base + step, tile, lane, value)
        for lane in range(lanes):
            if lane in roles[tile]:
                continue
            for step in range(64):
                case.place(base + step, tile, lane, random_word(rng, lanes))
    case.core_edges = base + 72
    return case


def known_word(rng, lanes, domains=range(16)):
    # mostly known operands, so that most results are 0 or 1
    fn = rng.randrange(12)
    sources = [rng.choice([ZERO, ONE, ZERO, ONE, UNKNOWN, lane_result(rng.randrange(lanes))]) for _ in range(3)]
    return word(fn, *sources, d=rng.choice([63, 63, rng.randrange(3, 32)]), domain=rng.choice(list(domains)))


def phase(ring_edge):
    return ring_time(ring_edge) % P


def update_edge_near(after, target, window=60):
    return min(range(after, after + window), key=lambda edge: (abs(phase(edge) - target), edge))


# ring load and update in mid-traffic, ring_out, and the copy edge at every phase of the two clocks
def case_ring(lanes):
    case = Case("ring", 5, lanes)
    rng = case.rng
    first_op, first_mem, first_ring = start(case)
    edge = set_constants(case, first_op)

    configs_a = [random_config(rng, lanes, corrupt=0) for _ in range(TILES)]
    ring_end = case.ring_load(first_ring, configs_a)
    copy_a = case.ring_update(ring_end + 2)

    # image B corrupts the even domains and leaves every field above bit 15 at 0
    configs_b = [make_config(corrupt=0x5555) for _ in range(TILES)]
    ring_end = case.ring_load(ring_end + 4, configs_b)
    update_b = ring_end + 1
    copy_b = case.ring_update(update_b, hold=2)

    for first, last in ((copy_a - 40, copy_a + 40), (copy_b - 40, copy_b + 40)):
        for busy in range(first, last):
            for tile in range(TILES):
                for lane in range(lanes):
                    case.place(busy, tile, lane, known_word(rng, lanes))

    # one-place shifts: corrupt[15] of every tile toggles at each copy
    step_edge = update_b + 4
    targets = [4, 1172, 588, 300, 900, 150, 1050, 450, 750, 1164, 12]
    copies = []
    phases = []
    for target in targets:
        case.ring_shift_bits(step_edge, [0])
        update = update_edge_near(step_edge + 1, target, 150 if target in (4, 1172) else 40)
        copies.append(case.ring_update(update))
        phases.append(phase(update))
        step_edge = update + 2
    first = copy_b + 41
    last = copies[-1] + 12
    for busy in range(first, last):
        for tile in range(TILES):
            for lane in range(lanes):
                bit = (busy + tile + lane) % 3 == 0
                case.place(busy, tile, lane, word(0, ONE if bit else ZERO, UNKNOWN, UNKNOWN, 63, domain=15))
    case.note("ring edges of the updates at %s ps into the core cycle" % phases)
    case.core_edges = last + 8
    return case


def busy(case, first, last, word_source=None, steps=24):
    # a short program repeated, so that the case file stays small
    rng = case.rng
    source = word_source or (lambda rng: known_word(rng, case.lanes))
    program = [{(tile, lane): source(rng) for tile in range(TILES) for lane in range(case.lanes)}
               for _ in range(steps)]
    for edge in range(first, last + 1):
        for slot, value in program[(edge - first) % steps].items():
            if case.free(edge, *slot):
                case.place(edge, slot[0], slot[1], value)


def memory_traffic(case, first, last, words):
    rng = case.rng
    for edge in range(first, last + 1):
        if edge in case.requests:
            continue
        request = random_request(rng, words, case.lanes)
        case.request(edge, **request)
        if not request.get("write"):
            case.value_plane(edge + 2, rng.getrandbits(16))


def ring_reset_at(case, time, length, release_offset=7504):
    cycle = last_ring_edge_before(time - 99)
    offset = time - ring_time(cycle)
    return cycle, case.ring_reset(cycle, length, offset, release_offset)


# core reset alone in mid-traffic: operations from edge 5, memory from edge 261, the ring keeps shifting
def case_reset_core(lanes):
    case = Case("reset_core", 6, lanes)
    rng = case.rng
    first_op, first_mem, first_ring = start(case)
    edge = set_constants(case, first_op)
    configs_a = [random_config(rng, lanes, corrupt=1 << 7) for _ in range(TILES)]
    ring_end = case.ring_load(first_ring, configs_a)
    copy_a = case.ring_update(ring_end + 2)

    configs_b = [random_config(rng, lanes, corrupt=1 << 9) for _ in range(TILES)]
    b_end = case.ring_load(ring_end + 4, configs_b)
    copy_b = case.ring_update(b_end + 2)

    # traffic, memory requests and a write of word 33 in bank 2 before the reset
    reset_at = copy_a + 200
    words = [33, 34, 35, 36]
    case.request(copy_a + 10, write=1, bank=2, addr=33, wx=0)
    memory_traffic(case, copy_a - 20, reset_at + 12, words)
    busy(case, copy_a - 20, reset_at + 12)
    first_op = case.core_reset(reset_at, 12)
    release = first_op - 5

    # operations at edges 1 to 4 after release are ignored, the one at edge 5 reads the reset state
    for offset in range(1, 5):
        for tile in range(TILES):
            case.place(release + offset, tile, 0, word(12, ZERO, ZERO, ZERO, ZERO))
            case.place(release + offset, tile, 2, word(0, lane_result(0), d=6))
    for tile in range(TILES):
        case.place(first_op, tile, 0, word(12, UNKNOWN, UNKNOWN, UNKNOWN, UNKNOWN, domain=7))
        case.place(first_op + 1, tile, 0, word(0, lane_result(0)))
        case.place(first_op + 2, tile, 0, word(1, xbar(tile)))
    observer = Observer(case)
    for tile in range(TILES):
        observer.entries(tile, 2, [6, 0, 1, 2, lane_result(3), xbar(5)], first_op + 1)
    edge = set_constants(case, max(observer.free) + 4)
    for tile in range(TILES):
        for lane in range(1, lanes):
            prefill_half(case, edge, tile, lane, rng.getrandbits(16))

    # requests up to edge 260 after release are ignored; 261 is taken
    first_mem = release + 261
    for edge in range(release + 1, first_mem):
        if edge >= first_mem - 6:
            case.request(edge, write=1, bank=1, addr=40 + first_mem - edge, wx=0)
        elif edge % 7 == 0:
            case.request(edge, bank=edge % 4, addr=33, quarter=0, tile=edge % 8, lane=1 + edge % 15, half=1)
    case.request(first_mem, write=1, bank=1, addr=50, wx=0)
    targets = [(1, 3, 1, 1, 50), (2, 3, 1, 1, 41), (3, 3, 1, 2, 33), (4, 3, 1, 1, 42), (5, 3, 1, 0, 200)]
    for index, (tile, lane, half, bank, addr) in enumerate(targets):
        case.request(first_mem + 1 + index, bank=bank, addr=addr, quarter=index % 4, tile=tile, lane=lane,
                     half=half)
        case.value_plane(first_mem + 3 + index, rng.getrandbits(16))
    observer.free = [first_mem] * TILES
    for tile, lane, half, bank, addr in targets:
        observer.half(tile, lane, half, first_mem + 12)

    # image B reaches every tile, so the segments kept their content and shifted through the reset
    busy(case, copy_b - 30, copy_b + 30)
    case.core_edges = copy_b + 40
    return case


# ring reset alone in mid-traffic: ring_out is 0, the segments keep their content, transfers from ring edge 3
def case_reset_ring(lanes):
    case = Case("reset_ring", 7, lanes)
    rng = case.rng
    first_op, first_mem, first_ring = start(case)
    edge = set_constants(case, first_op)
    configs_a = [random_config(rng, lanes, corrupt=1 << 7) for _ in range(TILES)]
    ring_end = case.ring_load(first_ring, configs_a)
    copy_a = case.ring_update(ring_end + 2)

    # the segments differ from the configuration by three places before the first reset
    ring = ring_end + 4
    ring = case.ring_shift_bits(ring, [1, 0, 1])
    first_taken = case.ring_reset(ring + 2, 6)
    release = first_taken - 3
    case.ring_update(release + 1, hold=3)
    traffic = [(copy_a - 20, copy_a + 20)]
    traffic.append((first_core_edge_after(ring_time(ring)) - 20, copy_edge(first_taken) + 40))

    # a minimum reset, with ring_shift high from the first edge after release
    ring = first_taken + 6
    first_taken = case.ring_reset(ring, 4)
    ring = case.ring_shift_bits(first_taken - 2, [rng.getrandbits(1) for _ in range(40)])
    traffic.append((first_core_edge_after(ring_time(first_taken - 8)), first_core_edge_after(ring_time(ring))))

    # a reset while the ring shifts leaves the segments unknown, and image B is loaded from ring edge 3
    configs_b = [random_config(rng, lanes, corrupt=1 << 9) for _ in range(TILES)]
    ring += 4
    case.ring_shift_bits(ring, m.image_bits(configs_b)[:150])
    first_taken = case.ring_reset(ring + 148, 4)
    b_end = case.ring_load(first_taken, configs_b)
    copy_b = case.ring_update(b_end + 2)
    traffic.append((first_core_edge_after(ring_time(ring + 140)), first_core_edge_after(ring_time(first_taken + 4))))
    traffic.append((copy_b - 20, copy_b + 20))
    for first, last in traffic:
        busy(case, first, last)
    case.core_edges = copy_b + 30
    return case


# resets at their minimum length, alone and together, from a random start state
def case_reset_min(lanes):
    case = Case("reset_min", 8, lanes)
    rng = case.rng
    first_op, first_mem, first_ring = start(case)
    edge = set_constants(case, first_op)
    configs = [random_config(rng, lanes) for _ in range(TILES)]
    ring_end = case.ring_load(first_ring, configs)
    copy = case.ring_update(ring_end + 2)
    words = rng.sample(range(256), 8)
    mixed = lambda rng: random_word(rng, lanes, range(16)) if rng.random() < 0.5 else known_word(rng, lanes)

    # core reset alone
    reset_at = copy + 150
    memory_traffic(case, copy - 100, reset_at + 300, words)
    busy(case, copy - 100, reset_at + 12, word_source=mixed)
    first_op = case.core_reset(reset_at, 8)
    after = set_constants(case, first_op + 4)
    busy(case, after, after + 100, word_source=mixed)

    # ring reset alone, with the ring idle, after the image is copied again
    update = last_ring_edge_before((reset_at + 320) * P) + 1
    copy = case.ring_update(update)
    ring = update + 3
    _, first_taken = ring_reset_at(case, (copy + 30) * P + 400, 4)
    ring = case.ring_shift_bits(first_taken + 1, [rng.getrandbits(1) for _ in range(20)])
    copy = case.ring_update(ring + 1)
    busy(case, copy - 60, copy + 40, word_source=mixed)

    # both resets together
    both_at = copy + 60
    memory_traffic(case, copy - 60, both_at + 300, words)
    busy(case, both_at - 20, both_at + 12, word_source=mixed)
    first_op = case.core_reset(both_at, 8)
    after = set_constants(case, first_op + 4)
    busy(case, after, after + 30, word_source=mixed)
    _, first_taken = ring_reset_at(case, both_at * P + 882 + 37, 4)
    ring = case.ring_shift_bits(first_taken, [rng.getrandbits(1) for _ in range(30)])
    copy = case.ring_update(ring + 1)
    busy(case, first_op + 240, first_op + 300, word_source=mixed)
    busy(case, copy - 30, copy + 30, word_source=mixed)
    case.core_edges = max(copy, first_op + 300) + 40
    return case


# a reset in each cycle of the ring-to-core transfer of an update
def case_reset_transfer(lanes):
    case = Case("reset_transfer", 9, lanes)
    rng = case.rng
    first_op, first_mem, first_ring = start(case)
    edge = set_constants(case, first_op)
    configs = [random_config(rng, lanes, corrupt=1 << 7 | 1 << 11) for _ in range(TILES)]
    ring_end = case.ring_load(first_ring, configs)
    update = ring_end + 2
    first = first_core_edge_after(ring_time(update)) - 40

    # core reset falling from the cycle before the update is registered to after the copy
    for cycle in range(-2, 8):
        copy = case.ring_update(update)
        reset_at = first_core_edge_after(ring_time(update)) + cycle
        first_op = case.core_reset(reset_at, 10)
        set_constants(case, first_op)
        case.note("core reset falls %d ps after the update's ring edge, copy at %d" % (
            reset_at * P + 882 - ring_time(update), copy))
        update = last_ring_edge_before((first_op + 20) * P) + 1

    # a control update with no reset
    copy = case.ring_update(update)
    clear = case.core_reset(copy + 12, 8)
    set_constants(case, clear)
    update = last_ring_edge_before((clear + 20) * P) + 1

    # ring reset falling from just before the update's ring edge to after the copy
    for index in range(8):
        edge_time = ring_time(update)
        if index < 2:
            fall = edge_time + (-200, 150)[index]
        else:
            fall = (first_core_edge_after(edge_time) + index - 2) * P + 588
        copy = case.ring_update(update)
        fall_cycle, first_taken = ring_reset_at(case, fall, 4)
        case.note("ring reset falls %d ps after the update's ring edge" % (fall - edge_time))
        clear = case.core_reset(max(copy, first_core_edge_after(ring_time(first_taken))) + 12, 8)
        set_constants(case, clear)
        update = max(first_taken + 1, last_ring_edge_before((clear + 20) * P) + 1)

    # both resets falling in one cycle of the transfer
    for step in (1, 3):
        copy = case.ring_update(update)
        reset_at = first_core_edge_after(ring_time(update)) + step
        first_op = case.core_reset(reset_at, 10)
        set_constants(case, first_op)
        fall_cycle, first_taken = ring_reset_at(case, reset_at * P + 882 + 60, 4)
        update = max(first_taken + 1, last_ring_edge_before((first_op + 20) * P) + 1)
    copy = case.ring_update(update)
    busy(case, first, copy + 20)
    case.core_edges = copy + 30
    return case


def self_chain(case, tile, lane, first, last, rng, dest=False):
    # results stay known: two table-0 lookups seed the chain, then every step reads only known results
    for edge in (first, first + 1):
        case.place(edge, tile, lane, word(12, UNKNOWN, UNKNOWN, UNKNOWN, UNKNOWN))
    for edge in range(first + 2, last + 1):
        sources = [lane_result(lane) if rng.random() < 0.5 else lane_result(rng.randrange(case.lanes))
                   for _ in range(3)] if dest else [lane_result(lane)] * 3
        target = rng.randrange(32) if dest and rng.random() < 0.3 else 63
        case.place(edge, tile, lane, word(rng.randrange(12), *sources, d=target))


def write_entries(case, tile, lane, edge, entries, values):
    # each destination takes the lane's own result of two steps back, copied or inverted
    for seed in (edge, edge + 1):
        case.place(seed, tile, lane, word(12, UNKNOWN, UNKNOWN, UNKNOWN, UNKNOWN))
    held = [0, 0]
    for index, (entry, value) in enumerate(zip(entries, values)):
        fn = 0 if value == held[index % 2] else 1
        case.place(edge + 2 + index, tile, lane, word(fn, lane_result(lane), d=entry))
        held[index % 2] = value
    return edge + 2 + len(entries)


def read_entries(case, tile, edge):
    # lane 0 shows its own entries, then copies each other lane's entries two steps after they are read
    for entry in range(32):
        case.place(edge + entry, tile, 0, word(0, entry))
    edge += 32
    for lane in range(1, case.lanes):
        for entry in range(32):
            case.place(edge, tile, lane, word(0, entry))
            case.place(edge + 2, tile, 0, word(0, lane_result(lane)))
            edge += 1
    return edge + 2


def differing(rng, *avoid):
    return rng.choice([value for value in (0, 1, m.X) if value not in avoid])


def load_pattern(rng, before):
    # every entry changes, and the two halves differ at every net, so that a load to the wrong half shows
    pattern = [None] * 32
    for net in range(16):
        pattern[net] = differing(rng, before[net])
        pattern[16 + net] = differing(rng, before[16 + net], pattern[net])
    return pattern


# destination writes to every entry, loads of both halves, and idle result registers after a core reset,
# in every lane of every tile
def case_state_file(lanes):
    case = Case("state_file", 10, lanes)
    rng = case.rng
    first_op, first_mem, first_ring = start(case)
    slots = [(tile, lane) for tile in range(TILES) for lane in range(lanes)]

    # ascending writes, then descending writes of the complement: an entry that every write also takes ends
    # with the value of entry 31 or of entry 0, which differ
    patterns = {}
    for slot in slots:
        bits = [rng.getrandbits(1) for _ in range(31)]
        patterns[slot] = bits + [1 - bits[0]]
    edge = first_op
    for descending in (0, 1):
        entries = list(range(31, -1, -1)) if descending else list(range(32))
        for tile, lane in slots:
            values = [patterns[(tile, lane)][entry] ^ descending for entry in entries]
            last = write_entries(case, tile, lane, edge, entries, values)
        # the read of an entry sees the writes of two steps back, so it waits one edge after the last write
        edge = max(read_entries(case, tile, last + 1) for tile in range(TILES))
    content = {slot: [1 - bit for bit in patterns[slot]] for slot in slots}

    # each round loads half 0 before half 1, or the reverse
    rounds = []
    for order in ((0, 1), (1, 0)):
        content = {slot: load_pattern(rng, content[slot]) for slot in slots}
        rounds.append([(tile, lane, half, content[(tile, lane)][16 * half:16 * half + 16])
                       for half in order for tile, lane in slots])

    # X planes of every load, one quarter each, written ahead of the loads
    planes = {}
    for number, (_, _, _, nets) in enumerate(load for loads in rounds for load in loads):
        word_index, quarter = divmod(number, 4)
        place = (word_index % 4, 100 + word_index // 4)
        plane = sum(1 << net for net in range(16) if nets[net] == m.X)
        planes[place] = planes.get(place, 0) | plane << (16 * quarter)
    for index, ((bank, addr), plane) in enumerate(planes.items()):
        case.request(first_mem + index, write=1, bank=bank, addr=addr, wx=plane)
    edge = max(edge, first_mem + len(planes) + 1)

    number = 0
    for loads in rounds:
        for tile, lane, half, nets in loads:
            word_index, quarter = divmod(number, 4)
            value = sum(1 << net for net in range(16) if nets[net] == 1 or nets[net] == m.X and rng.random() < 0.5)
            case.request(edge, bank=word_index % 4, addr=100 + word_index // 4, quarter=quarter, tile=tile,
                         lane=lane, half=half)
            case.value_plane(edge + 1, rng.getrandbits(16), padding=True)
            case.value_plane(edge + 2, value)
            case.value_plane(edge + 3, rng.getrandbits(16), padding=True)
            number += 1
            edge += 1
        edge = max(read_entries(case, tile, edge + 6) for tile in range(TILES))

    # core resets in mid-traffic: the idle lanes of each reset are read through the crossbar while the others run.
    # Idle lanes that stop a few steps before the reset hold a known result with an empty pipeline, the others
    # run into the reset.
    words = [100 + index for index in range(8)]
    for parity, stopped in ((0, True), (1, True), (0, False), (1, False)):
        idle = [lane for lane in range(lanes) if lane % 2 == parity]
        reset_at = edge + 12
        for tile, lane in slots:
            stop = reset_at - 3 - lane % 4 if stopped and lane in idle else reset_at + 12
            self_chain(case, tile, lane, edge, stop, rng, dest=True)
        memory_traffic(case, edge, reset_at + 2, words)
        first_op = case.core_reset(reset_at, 8)
        readers = [lane for lane in idle if lane != 0]
        read_at = first_op + (4 if 0 in idle else 0)
        last = read_at + len(readers) + 6
        for tile in range(TILES):
            for index, lane in enumerate(readers):
                case.place(read_at + index, tile, 0, word(0, lane_result(lane)))
                self_chain(case, tile, lane, read_at + index + 1, last, rng)
            self_chain(case, tile, 0, read_at + len(readers), last, rng)
            for lane in range(1, lanes):
                if lane not in idle:
                    self_chain(case, tile, lane, first_op, last, rng)
        edge = last + 1

    # the last reset left every entry X
    edge = max(read_entries(case, tile, edge) for tile in range(TILES))
    case.core_edges = edge + 8
    return case


# Scan shift: records of one step each, replayed in order by the bench. A clock step carries the word row of
# lane 0 of tile T in payload bits 2T+1:2T, and ring_in and ring_shift in bits 16 and 17 (bits 0 and 1 for a
# ring step). A level step sets rst_core_n, rst_ring_n, test_mode and scan_en from bits 0 to 3 with every clock
# parked low.
LEVELS = 0x30
CORE_STEP = 0x31
RING_STEP = 0x32
SCAN_STEP = 0x33
EXPECT_RES = 0x34
EXPECT_RING = 0x35
SCAN_PERIOD_PS = 1250

# the three words of lane 0 and their results: LUT0 of table 0, NOT of lane 1, STORE of entry 2
SYMBOL_VALUES = (0, 1, m.X)


def symbol_words():
    return (word(12, UNKNOWN, UNKNOWN, UNKNOWN, UNKNOWN),
            word(1, lane_result(1)),
            word(0, UNKNOWN))


class ScanModel:
    # Lane 1 of every tile runs LUT0 throughout, so its result is 0 and NOT of it is 1. Every slot exports
    # lane 0 under the reset configuration, so the four nets of a tile carry one value.

    def __init__(self):
        self.known = False
        self.op = [0] * TILES
        self.rd = [0] * TILES
        self.result = [0] * TILES
        self.export = [0] * TILES
        self.spine = [0] * TILES
        self.res_out = [0] * TILES
        self.segments = [[None] * m.SEGMENT_BITS for _ in range(TILES)]
        self.ring_in_reg = 0
        self.ring_shift_reg = 0
        self.ring_out_reg = None

    def feed(self, tile):
        # ring order n0, n1, n2, n3, s3, s2, s1, s0
        if tile == 0:
            return self.ring_in_reg
        if tile < 4:
            return self.segments[tile - 1][-1]
        if tile == 7:
            return self.segments[3][-1]
        return self.segments[tile + 1][-1]

    def edge(self, tiles, symbols, spine, east, west, rings, ring_in=0, ring_shift=0):
        # every register clocked by this edge takes what stood before it
        moving = rings if self.ring_shift_reg else ()
        feeds = {tile: self.feed(tile) for tile in moving}
        s0_out = self.segments[4][-1]
        if east:
            self.res_out = list(self.spine)
        if spine:
            self.spine = list(self.export)
        for tile in tiles:
            self.export[tile] = self.result[tile]
            self.result[tile] = self.rd[tile]
            self.rd[tile] = SYMBOL_VALUES[self.op[tile]]
            self.op[tile] = symbols[tile]
        for tile in moving:
            self.segments[tile] = [feeds[tile]] + self.segments[tile][:-1]
        if west:
            if self.ring_shift_reg:
                self.ring_out_reg = s0_out
            self.ring_in_reg = ring_in
            self.ring_shift_reg = ring_shift

    def scan_pulse(self, phase, symbols, ring_in, ring_shift):
        # column c and the top's registers of phase c: west end 0, spine 1, res_out 3
        column = (phase, phase + 4)
        self.edge(column, symbols, phase == 1, phase == 3, phase == 0, column, ring_in, ring_shift)

    def core_edge(self, symbols):
        self.edge(range(TILES), symbols, True, True, False, ())

    def ring_edge(self, ring_in, ring_shift):
        self.edge((), None, False, False, True, range(TILES), ring_in, ring_shift)

    def res_out_word(self):
        if not self.known:
            return None
        value = 0
        for net in range(32):
            value |= m.net_code(self.res_out[net // 4]) << (2 * net)
        return value


class ScanSteps:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.model = ScanModel()
        self.records = []
        self.res_expected = None
        self.ring_expected = None
        self.time_ps = 0
        self.count = 0
        self.sampled = [0] * TILES
        self.core_pin = 1
        self.ring_pin = 1
        self.test_mode = 0
        self.scan_en = 0

    # an expectation record precedes the step after which it holds, so the model moves first
    def step(self, kind, aux, payload, length_ps):
        res_out = self.model.res_out_word()
        ring_out = self.model.ring_out_reg
        if res_out != self.res_expected:
            care = 0 if res_out is None else 1
            self.records.append((self.count, EXPECT_RES, care, res_out or 0))
            self.res_expected = res_out
        if ring_out != self.ring_expected:
            care = 0 if ring_out is None else 1
            self.records.append((self.count, EXPECT_RING, care << 1 | (ring_out or 0), 0))
            self.ring_expected = ring_out
        self.records.append((self.count, kind, aux, payload))
        self.count += 1
        self.time_ps += length_ps

    def levels(self, **pins):
        for name, value in pins.items():
            setattr(self, name, value)
        payload = self.core_pin | self.ring_pin << 1 | self.test_mode << 2 | self.scan_en << 3
        self.step(LEVELS, 0, payload, 1000)

    def fresh(self, tile, exclude=()):
        choices = [symbol for symbol in range(3) if symbol != self.sampled[tile] and symbol not in exclude]
        return self.rng.choice(choices)

    def core(self, symbols=None):
        if symbols is None:
            symbols = [self.fresh(tile) for tile in range(TILES)]
            self.sampled = list(symbols)
        self.model.core_edge(symbols)
        self.step(CORE_STEP, 0, pack_symbols(symbols), P)

    def ring(self, ring_in, ring_shift, reset=False):
        if reset:
            self.model.ring_in_reg = 0
            self.model.ring_shift_reg = 0
            self.model.ring_out_reg = 0
        else:
            self.model.ring_edge(ring_in, ring_shift)
        self.step(RING_STEP, 0, ring_in | ring_shift << 1, m.RING_PERIOD_PS)

    def shift(self, number, pulses, ring_random):
        # A tile takes a new symbol at its phase and sees a third one at the other pulses of the round, so an
        # edge that is missing, extra or on another pulse changes what it exports.
        for pulse in range(pulses):
            phase = pulse % 4
            if phase == 0:
                round_symbols = [self.fresh(tile) for tile in range(TILES)]
            symbols = []
            for tile in range(TILES):
                if tile % 4 == phase:
                    symbols.append(round_symbols[tile])
                else:
                    symbols.append(self.fresh(tile, (round_symbols[tile],)))
            for tile in range(TILES):
                if tile % 4 == phase:
                    self.sampled[tile] = symbols[tile]
            ring_in = self.rng.getrandbits(1) if ring_random else 0
            self.model.scan_pulse(phase, symbols, ring_in, 1)
            self.step(SCAN_STEP, number << 20 | pulse, pack_symbols(symbols) | ring_in << 16 | 1 << 17,
                      SCAN_PERIOD_PS)


def pack_symbols(symbols):
    return sum(symbol << (2 * tile) for tile, symbol in enumerate(symbols))


def case_scan_shift(lanes):
    steps = ScanSteps(11)
    rng = steps.rng
    idle = [0] * TILES

    # both resets in functional mode, then lanes 0 and 1 settle at 0
    steps.levels(core_pin=0, ring_pin=0)
    for _ in range(10):
        steps.core(idle)
    for _ in range(5):
        steps.ring(0, 0, reset=True)
    steps.levels(core_pin=1, ring_pin=1)
    for edge in range(1, 31):
        if edge == 16:
            steps.model.known = True
        steps.core(idle)

    # The configuration registers are not checked in shift, where their content is not specified, so the
    # lanes are checked with a ring of zeros and the ring separately, with the lanes unchecked.
    for _ in range(3):
        steps.ring(0, 0)
    for _ in range(m.RING_BITS + 2):
        steps.ring(0, 1)
    if any(bit != 0 for segment in steps.model.segments for bit in segment):
        raise ValueError("scan_shift: ring not cleared")
    for _ in range(8):
        steps.core()

    # shift, capture, shift; each shift stops on phase 1, and the second must start at phase 0 again
    steps.levels(test_mode=1)
    steps.levels(scan_en=1)
    steps.shift(1, 4 * 64 + 2, False)
    steps.levels(scan_en=0)
    steps.core()
    steps.ring(0, 1)
    steps.core()
    steps.levels(scan_en=1)
    steps.shift(2, 4 * 64 + 2, False)
    steps.levels(scan_en=0)
    steps.levels(test_mode=0)
    for _ in range(8):
        steps.core()

    # a random image, shifted until it has left the ring, then the bits shifted in come out in func
    for _ in range(m.RING_BITS + 2):
        steps.ring(rng.getrandbits(1), 1)
    steps.model.known = False
    steps.levels(test_mode=1)
    steps.levels(scan_en=1)
    steps.shift(3, 4 * (m.RING_BITS + 4) + 2, True)
    steps.levels(scan_en=0)
    steps.levels(test_mode=0)
    for _ in range(m.RING_BITS + 4):
        steps.ring(rng.getrandbits(1), 1)
    steps.step(END, 0, 0, P)

    prog = []
    words = symbol_words()
    for row, value in enumerate(words):
        for tile in range(TILES):
            for lane in range(lanes):
                prog.append((row, PROG, tile * 16 + lane, 1 << 32 | (value if lane == 0 else words[0])))
    end = -(-steps.time_ps // P)
    header = (end, HEADER, lanes << 16 | P, len(prog) << 42 | len(steps.records) << 21)
    lines = ["// generated by model/gen_cases.py: scan_shift"]
    for cycle, kind, aux, payload in [header] + prog + steps.records:
        lines.append("%08x%02x%06x%016x" % (cycle, kind, aux, payload))
    return lines

CASES = {
    "workload": case_workload,
    "operators": case_operators,
    "memory": case_memory,
    "loop": case_loop,
    "ring": case_ring,
    "reset_core": case_reset_core,
    "reset_ring": case_reset_ring,
    "reset_min": case_reset_min,
    "reset_transfer": case_reset_transfer,
    "state_file": case_state_file,
}

STEPPED_CASES = {
    "scan_shift": case_scan_shift,
}


def build_stepped(name, lanes):
    begin = time.time()
    lines = STEPPED_CASES[name](lanes)
    with open(os.path.join(OUTPUT, name + ".hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%-16s %7d core cycles  %7d records  %.1f s" % (name, int(lines[1][:8], 16), len(lines) - 1,
                                                          time.time() - begin))


def build(name, lanes):
    if name in STEPPED_CASES:
        return build_stepped(name, lanes)
    case = CASES[name](lanes)
    begin = time.time()
    expected = m.simulate(case.stimulus(), lanes)
    lines = encode(case, expected)
    path = os.path.join(OUTPUT, name + ".hex")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    known = [value for value in expected["res_out"].values() if value is not None]
    unknown_nets = sum(sum(1 for net in range(32) if (value >> (2 * net + 1)) & 1) for value in known)
    for text in case.notes:
        print("  " + text)
    print("%-16s %7d core cycles  %5d rows  %7d records  %6.1f%% X nets  copies at %s  %.1f s" % (
        name, case.core_edges, case.rows, len(lines) - 1, 100.0 * unknown_nets / max(1, 32 * len(known)),
        expected["copy_edges"], time.time() - begin))
    return case, expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--lanes", type=int, default=16, help="LANES of xec_pkg that the cases are written for")
    args = parser.parse_args()
    os.makedirs(OUTPUT, exist_ok=True)
    for name in args.names or list(CASES) + list(STEPPED_CASES):
        build(name, args.lanes)


if __name__ == "__main__":
    main()
