#!/usr/bin/env python3
"""Reference model of the SRv6 encapsulation table, slice and install engine."""

import argparse
import ipaddress
import sys
from collections import namedtuple

# Sizes
SLICES = 8
LISTS = 512
BUCKETS = 64
WAYS = 4
SLAB_WORDS = 4
MAX_USIDS = 16
LANES = 4
CONTAINER_BITS = 128

# Install bus commands
OP_PROBE = 1
OP_DICT_WRITE = 2
OP_STAGE_HEADER = 3
OP_STAGE_SLAB = 4
OP_COMMIT = 5

# Flavors
FLAVOR_NEXT = 0
FLAVOR_REPLACE = 1

# Engine commands
COMMAND_INSTALL = 0
COMMAND_REMOVE = 1
COMMAND_FREE = 2
COMMAND_NONE = 3

# Register offsets
ADDRESS_INFO = 0x000
ADDRESS_STATUS = 0x004
ADDRESS_COMMAND = 0x008
ADDRESS_CLEAR = 0x00C
ADDRESS_TARGET = 0x010
ADDRESS_BLOCK_LOW = 0x014
ADDRESS_BLOCK_HIGH = 0x018
ADDRESS_LIST = 0x01C
ADDRESS_FREE = 0x020
ADDRESS_USID = 0x040
ADDRESS_COUNTERS = 0x100
INFO_IDENTIFIER = 0x5EC6

RESP_OKAY = 0
RESP_SLVERR = 2

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1

Beat = namedtuple("Beat", "valid last count tag data")
Header = namedtuple("Header", "valid bucket way count flavor")
Entry = namedtuple("Entry", "valid length block")
ProbeResult = namedtuple("ProbeResult", "hit way free free_way length")


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# List header word

def header_word(valid, bucket, way, count, flavor):
    return ((valid & 1) << 31) | ((bucket & 0x3F) << 25) | ((way & 3) << 23) \
        | ((count & 0x1F) << 18) | ((flavor & 3) << 16)


def header_fields(word):
    return Header(field(word, 31, 31), field(word, 30, 25), field(word, 24, 23),
                  field(word, 22, 18), field(word, 17, 16))


def header_usable(word):
    header = header_fields(word)
    return header.valid == 1 and header.count <= MAX_USIDS \
        and header.flavor in (FLAVOR_NEXT, FLAVOR_REPLACE)


# Dictionary entry and row

def entry_word(valid, length, block):
    return ((valid & 1) << 63) | ((length & 1) << 62) | (block & MASK48)


def entry_fields(word):
    return Entry(field(word, 63, 63), field(word, 62, 62), field(word, 47, 0))


def block_bits(length):
    return 48 if length else 32


def block_value(entry):
    """The block as it reaches a container: its B most significant field bits."""
    fields = entry_fields(entry)
    return fields.block >> (48 - block_bits(fields.length))


def row_entries(row):
    return [(row >> (64 * way)) & MASK64 for way in range(WAYS)]


def row_word(entries):
    row = 0
    for way, entry in enumerate(entries):
        row |= (entry & MASK64) << (64 * way)
    return row


# Bucket hash

def bucket_key(block, length):
    """The 48-bit key with the bits beyond the block's length taken as zero."""
    if length:
        return block & MASK48
    return block & (MASK48 ^ 0xFFFF)


def bucket_hash(block, length):
    key = bucket_key(block, length)
    bucket = 0
    for part in range(8):
        bucket ^= (key >> (6 * part)) & 0x3F
    return bucket


# Slab words

def slab_words(usids):
    usids = list(usids) + [0] * (MAX_USIDS - len(usids))
    words = []
    for j in range(SLAB_WORDS):
        word = 0
        for i in range(4):
            word |= (usids[4 * j + i] & 0xFFFF) << (16 * i)
        words.append(word)
    return words


def slab_usids(words):
    return [(words[index // 4] >> (16 * (index % 4))) & 0xFFFF for index in range(MAX_USIDS)]


# Containers

def container_count(count, flavor, length):
    if flavor == FLAVOR_NEXT:
        per_container = (CONTAINER_BITS - block_bits(length)) // 16
        return max(1, -(-count // per_container))
    if count <= 1:
        return 1
    return 1 + -(-(count - 1) // 8)


def containers(entry, count, flavor, usids):
    """Containers of a usable header; uSID slots past the count hold zero."""
    length = entry_fields(entry).length
    bits = block_bits(length)
    block = block_value(entry) << (CONTAINER_BITS - bits)
    carried = [usids[index] if index < count else 0 for index in range(MAX_USIDS)] + [0] * 8
    result = []
    for k in range(container_count(count, flavor, length)):
        if flavor == FLAVOR_NEXT:
            per_container = (CONTAINER_BITS - bits) // 16
            value = block
            for slot in range(per_container):
                value |= carried[k * per_container + slot] << (CONTAINER_BITS - bits - 16 - 16 * slot)
        elif k == 0:
            value = block | (carried[0] << (CONTAINER_BITS - bits - 16))
        else:
            # An SRH container is read from its low end (Compressed SRv6
            # Segment List Encoding, section 4.2.1)
            value = 0
            for slot in range(8):
                value |= carried[8 * k - 7 + slot] << (16 * slot)
        result.append(value)
    return result


def beat_data(container_list):
    data = 0
    for index, value in enumerate(container_list):
        data |= value << (CONTAINER_BITS * index)
    return data


def expand(header, entry, slab, tag=0):
    """The beat of one lookup from the header word, the dictionary entry and the slab words."""
    if not header_usable(header):
        return Beat(1, 1, 0, tag, 0)
    fields = header_fields(header)
    if fields.count > 0 and slab is None:
        raise ValueError("lookup of a usable header whose slab words are unknown")
    usids = slab_usids(slab) if slab is not None else [0] * MAX_USIDS
    built = containers(entry, fields.count, fields.flavor, usids)
    return Beat(1, 1, len(built), tag, beat_data(built))


# Slice

class Slice:
    """Tables of one slice as lookups see them once a command has completed.

    Slab words and staged words are None where the specification leaves them
    unknown: after a core reset, or before they are first written.
    """

    def __init__(self, eco=False):
        self.eco = eco
        self.reset()

    def reset(self):
        self.headers = [0] * LISTS
        self.rows = [0] * BUCKETS
        self.slabs = [None] * LISTS
        self.staged_header = None
        self.staged_slab = [None] * SLAB_WORDS
        self.probe_result = None

    def entry(self, bucket, way):
        return row_entries(self.rows[bucket])[way]

    def lookup(self, list_index, tag=0):
        header = self.headers[list_index]
        fields = header_fields(header)
        return expand(header, self.entry(fields.bucket, fields.way), self.slabs[list_index], tag)

    def way_matches(self, entry, key):
        if not entry >> 63:
            return False
        if not self.eco:
            return entry == key
        if field(entry, 62, 62) != field(key, 62, 62):
            return False
        length = field(entry, 62, 62)
        return bucket_key(entry, length) == bucket_key(key, length)

    def probe(self, bucket, key):
        entries = row_entries(self.rows[bucket])
        hits = [way for way in range(WAYS) if self.way_matches(entries[way], key)]
        frees = [way for way in range(WAYS) if not entries[way] >> 63]
        length = field(entries[hits[0]], 62, 62) if hits and self.eco else 0
        result = ProbeResult(int(bool(hits)), hits[0] if hits else 0,
                             int(bool(frees)), frees[0] if frees else 0, length)
        self.probe_result = result
        return result

    def command(self, op, index=0, way=0, data=0):
        """One install bus command; returns the probe result for PROBE, else None."""
        if op == OP_PROBE:
            return self.probe(index & 0x3F, data & MASK64)
        if op == OP_DICT_WRITE:
            entries = row_entries(self.rows[index & 0x3F])
            entries[way & 3] = data & MASK64
            self.rows[index & 0x3F] = row_word(entries)
        elif op == OP_STAGE_HEADER:
            self.staged_header = data & MASK32
        elif op == OP_STAGE_SLAB:
            self.staged_slab[way & 3] = data & MASK64
        elif op == OP_COMMIT:
            if self.staged_header is None:
                raise ValueError("commit with no staged header word")
            self.headers[index & 0x1FF] = self.staged_header
            if None in self.staged_slab:
                self.slabs[index & 0x1FF] = None
            else:
                self.slabs[index & 0x1FF] = list(self.staged_slab)
        return None


# Install engine and registers

SliceCommand = namedtuple("SliceCommand", "port op index way data probe")


class Engine:
    """Install engine, its registers and the per-port counters, one command at a time.

    start() copies the registers as an accepted start does, complete() runs
    the command to its result, and run() does both. Every slice command sent
    is appended to trace, with None as the port of a broadcast.
    """

    def __init__(self, slices=SLICES, eco=False):
        self.slices = [Slice(eco) for _ in range(slices)]
        self.trace = []
        self.control_reset()
        self.core_reset()

    def control_reset(self):
        self.registers = {"port": 0, "list": 0, "block": 0, "length": 0, "count": 0,
                          "flavor": 0, "free_bucket": 0, "free_way": 0,
                          "usids": [0] * MAX_USIDS}
        self.status_error = 0

    def core_reset(self):
        for slice_model in self.slices:
            slice_model.reset()
        self.busy = False
        self.running = None
        self.result = 0
        self.emptied = 1
        self.counters = [[0, 0, 0] for _ in self.slices]
        self.snapshot = 0

    # Status

    def status(self):
        return int(self.busy) | (self.status_error << 4) | (self.emptied << 5) | self.result

    @staticmethod
    def result_word(command, done=1, hit=0, full=0, bucket=0, way=0, port=0, list_index=0, length=0):
        return (done << 1) | (hit << 2) | (full << 3) | ((command & 3) << 6) | ((bucket & 0x3F) << 8) \
            | ((way & 3) << 14) | ((port & 7) << 16) | ((list_index & 0x1FF) << 19) | ((length & 1) << 28)

    # Commands

    def start(self, command):
        """A write to COMMAND with wstrb[0] at 1; returns True when the start is accepted."""
        command &= 3
        refused = self.busy or command == COMMAND_NONE \
            or (command == COMMAND_INSTALL and self.registers["count"] > MAX_USIDS)
        if refused:
            self.status_error = 1
            return False
        self.running = dict(self.registers, usids=list(self.registers["usids"]), command=command)
        self.busy = True
        self.result = 0
        return True

    def send(self, port, op, index=0, way=0, data=0):
        targets = range(len(self.slices)) if port is None else [port]
        probe = None
        for target in targets:
            probe = self.slices[target].command(op, index, way, data)
        self.trace.append(SliceCommand(port, op, index, way, data, probe))
        return probe

    def commit_list(self, port, list_index, header, slab):
        self.send(port, OP_STAGE_HEADER, 0, 0, header)
        for j, word in enumerate(slab):
            self.send(port, OP_STAGE_SLAB, 0, j, word)
        self.send(port, OP_COMMIT, list_index, 0, 0)

    def complete(self):
        command = self.running
        port = command["port"]
        list_index = command["list"]
        if command["command"] == COMMAND_INSTALL:
            block = command["block"]
            length = command["length"]
            bucket = bucket_hash(block, length)
            entry = entry_word(1, length, block)
            probe = self.send(port, OP_PROBE, bucket, 0, entry)
            if probe.hit:
                way = probe.way
            elif probe.free:
                way = probe.free_way
                self.send(None, OP_DICT_WRITE, bucket, way, entry)
            else:
                self.result = self.result_word(COMMAND_INSTALL, full=1, bucket=bucket, port=port,
                                               list_index=list_index)
                self.busy = False
                return
            header = header_word(1, bucket, way, command["count"], command["flavor"])
            self.commit_list(port, list_index, header, slab_words(command["usids"]))
            self.result = self.result_word(COMMAND_INSTALL, hit=probe.hit, bucket=bucket, way=way,
                                           port=port, list_index=list_index, length=probe.length)
        elif command["command"] == COMMAND_REMOVE:
            self.commit_list(port, list_index, 0, slab_words([]))
            self.result = self.result_word(COMMAND_REMOVE, port=port, list_index=list_index)
        else:
            self.send(None, OP_DICT_WRITE, command["free_bucket"], command["free_way"], 0)
            self.result = self.result_word(COMMAND_FREE, bucket=command["free_bucket"],
                                           way=command["free_way"])
        self.busy = False

    def run(self, command):
        if self.start(command):
            self.complete()
            return True
        return False

    def install(self, port, list_index, block, length, usids, flavor=FLAVOR_NEXT, count=None):
        self.registers.update(port=port, list=list_index, block=block & MASK48, length=length,
                              count=len(usids) if count is None else count, flavor=flavor,
                              usids=(list(usids) + [0] * MAX_USIDS)[:MAX_USIDS])
        return self.run(COMMAND_INSTALL)

    def remove(self, port, list_index):
        self.registers.update(port=port, list=list_index)
        return self.run(COMMAND_REMOVE)

    def free(self, bucket, way):
        self.registers.update(free_bucket=bucket, free_way=way)
        return self.run(COMMAND_FREE)

    # Lookups and counters

    def lookup(self, port, list_index, tag=0):
        beat = self.slices[port].lookup(list_index, tag)
        counters = self.counters[port]
        counters[0] = (counters[0] + 1) & MASK64
        counters[1] = (counters[1] + (beat.count == 0)) & MASK64
        counters[2] = (counters[2] + beat.count) & MASK64
        return beat

    # Registers

    def write_register(self, address, data, strobe=0xF):
        """An accepted AXI write; returns the response code."""
        offset = address & 0xFFC
        registers = self.registers

        def merged(old):
            mask = 0
            for lane in range(4):
                if strobe >> lane & 1:
                    mask |= 0xFF << (8 * lane)
            return (old & ~mask | data & mask) & MASK32

        if offset == ADDRESS_COMMAND:
            if strobe & 1:
                self.start(data & 3)
        elif offset == ADDRESS_CLEAR:
            if strobe & 1 and data >> 4 & 1:
                self.status_error = 0
            if strobe & 1 and data >> 5 & 1:
                self.emptied = 0
        elif offset == ADDRESS_TARGET:
            word = merged(registers["port"] | registers["list"] << 16)
            registers["port"] = word & 7
            registers["list"] = word >> 16 & 0x1FF
        elif offset == ADDRESS_BLOCK_LOW:
            registers["block"] = registers["block"] & ~MASK32 | merged(registers["block"] & MASK32)
        elif offset == ADDRESS_BLOCK_HIGH:
            word = merged(registers["block"] >> 32 | registers["length"] << 16)
            registers["block"] = registers["block"] & MASK32 | (word & 0xFFFF) << 32
            registers["length"] = word >> 16 & 1
        elif offset == ADDRESS_LIST:
            word = merged(registers["count"] | registers["flavor"] << 8)
            registers["count"] = word & 0x1F
            registers["flavor"] = word >> 8 & 3
        elif offset == ADDRESS_FREE:
            word = merged(registers["free_bucket"] | registers["free_way"] << 8)
            registers["free_bucket"] = word & 0x3F
            registers["free_way"] = word >> 8 & 3
        elif ADDRESS_USID <= offset < ADDRESS_USID + 32:
            pair = (offset - ADDRESS_USID) // 4
            usids = registers["usids"]
            word = merged(usids[2 * pair] | usids[2 * pair + 1] << 16)
            usids[2 * pair] = word & 0xFFFF
            usids[2 * pair + 1] = word >> 16
        elif offset in (ADDRESS_INFO, ADDRESS_STATUS) or ADDRESS_COUNTERS <= offset < 0x200:
            pass
        else:
            return RESP_SLVERR
        return RESP_OKAY

    def read_register(self, address):
        """An accepted AXI read; returns (data, response code)."""
        offset = address & 0xFFC
        registers = self.registers
        if offset == ADDRESS_INFO:
            return INFO_IDENTIFIER << 16 | len(self.slices) << 8 | LANES, RESP_OKAY
        if offset == ADDRESS_STATUS:
            return self.status(), RESP_OKAY
        if offset in (ADDRESS_COMMAND, ADDRESS_CLEAR):
            return 0, RESP_OKAY
        if offset == ADDRESS_TARGET:
            return registers["port"] | registers["list"] << 16, RESP_OKAY
        if offset == ADDRESS_BLOCK_LOW:
            return registers["block"] & MASK32, RESP_OKAY
        if offset == ADDRESS_BLOCK_HIGH:
            return registers["block"] >> 32 | registers["length"] << 16, RESP_OKAY
        if offset == ADDRESS_LIST:
            return registers["count"] | registers["flavor"] << 8, RESP_OKAY
        if offset == ADDRESS_FREE:
            return registers["free_bucket"] | registers["free_way"] << 8, RESP_OKAY
        if ADDRESS_USID <= offset < ADDRESS_USID + 32:
            pair = (offset - ADDRESS_USID) // 4
            return registers["usids"][2 * pair] | registers["usids"][2 * pair + 1] << 16, RESP_OKAY
        if ADDRESS_COUNTERS <= offset < 0x200:
            port = (offset - ADDRESS_COUNTERS) // 0x20
            word = (offset - ADDRESS_COUNTERS) % 0x20 // 4
            if port >= len(self.slices) or word >= 6:
                return 0, RESP_OKAY
            if word % 2 == 0:
                count = self.counters[port][word // 2]
                self.snapshot = count >> 32
                return count & MASK32, RESP_OKAY
            return self.snapshot, RESP_OKAY
        return 0, RESP_SLVERR


# Self-test

def address(text):
    return int(ipaddress.IPv6Address(text))


class SelfTest:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, seen, expected):
        if seen == expected:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {name}: got {seen!r}, expected {expected!r}")

    def beat(self, name, beat, expected_addresses):
        expected = [address(text) for text in expected_addresses]
        self.check(name + " count", beat.count, len(expected))
        self.check(name + " data", hex(beat.data), hex(beat_data(expected)))


def lookup_of(length, block, flavor, usids, count=None, slab=None, valid=1):
    count = len(usids) if count is None else count
    entry = entry_word(1, length, block)
    header = header_word(valid, 5, 1, count, flavor)
    return expand(header, entry, slab_words(usids) if slab is None else slab)


def self_test():
    test = SelfTest()
    example = list(range(0x0100, 0x0107))
    block32 = 0x20010DB8 << 16
    block48 = 0xFC0000010002

    # Worked example of the containers section
    test.beat("example", lookup_of(0, block32, FLAVOR_NEXT, example),
              ["2001:db8:100:101:102:103:104:105", "2001:db8:106::"])

    # Slab uSIDs past the count and block bits past the length stay out
    stale = slab_words(example + [0xAAAA] * 9)
    test.beat("stale usids", lookup_of(0, block32 | 0xFFFF, FLAVOR_NEXT, example, 7, stale),
              ["2001:db8:100:101:102:103:104:105", "2001:db8:106::"])

    # No uSIDs
    test.beat("next 32 count 0", lookup_of(0, block32, FLAVOR_NEXT, [], slab=stale), ["2001:db8::"])
    test.beat("next 48 count 0", lookup_of(1, block48, FLAVOR_NEXT, [], slab=stale), ["fc00:1:2::"])
    test.beat("replace 32 count 0", lookup_of(0, block32, FLAVOR_REPLACE, [], slab=stale), ["2001:db8::"])
    test.beat("replace 48 count 0", lookup_of(1, block48, FLAVOR_REPLACE, [], slab=stale), ["fc00:1:2::"])

    # Sixteen uSIDs with NEXT-C-SID
    sixteen = list(range(1, 17))
    test.beat("next 32 count 16", lookup_of(0, 0xFC000000 << 16, FLAVOR_NEXT, sixteen),
              ["fc00:0:1:2:3:4:5:6", "fc00:0:7:8:9:a:b:c", "fc00:0:d:e:f:10::"])
    test.beat("next 48 count 16", lookup_of(1, block48, FLAVOR_NEXT, sixteen),
              ["fc00:1:2:1:2:3:4:5", "fc00:1:2:6:7:8:9:a", "fc00:1:2:b:c:d:e:f", "fc00:1:2:10::"])

    # REPLACE-C-SID
    replace = list(range(0xE000, 0xE010))
    test.beat("replace count 1", lookup_of(0, block32, FLAVOR_REPLACE, replace[:1]), ["2001:db8:e000::"])
    test.beat("replace count 2", lookup_of(0, block32, FLAVOR_REPLACE, replace[:2]),
              ["2001:db8:e000::", "::e001"])
    test.beat("replace count 9", lookup_of(0, block32, FLAVOR_REPLACE, replace[:9]),
              ["2001:db8:e000::", "e008:e007:e006:e005:e004:e003:e002:e001"])
    test.beat("replace count 10", lookup_of(0, block32, FLAVOR_REPLACE, replace[:10]),
              ["2001:db8:e000::", "e008:e007:e006:e005:e004:e003:e002:e001", "::e009"])
    test.beat("replace 48 count 16", lookup_of(1, block48, FLAVOR_REPLACE, replace),
              ["fc00:1:2:e000::", "e008:e007:e006:e005:e004:e003:e002:e001",
               "0:e00f:e00e:e00d:e00c:e00b:e00a:e009"])

    # Headers that are not usable
    for flavor in (2, 3):
        test.check(f"flavor {flavor}", lookup_of(0, block32, flavor, example), Beat(1, 1, 0, 0, 0))
    test.check("count 17", lookup_of(1, block48, FLAVOR_NEXT, sixteen, 17), Beat(1, 1, 0, 0, 0))
    test.check("count 31", lookup_of(0, block32, FLAVOR_REPLACE, sixteen, 31), Beat(1, 1, 0, 0, 0))
    test.check("valid 0", lookup_of(0, block32, FLAVOR_NEXT, example, valid=0), Beat(1, 1, 0, 0, 0))

    # Bucket hash
    test.check("hash 32", bucket_hash(0x20010DB8 << 16, 0), 47)
    test.check("hash 32 past length", bucket_hash(0x20010DB8FFFF, 0), 47)
    test.check("hash 48", bucket_hash(0x20010DB8FFFF, 1), 32)
    test.check("hash 48 fold", bucket_hash(0xFC0000000000 + 3 * 65, 1), 63)

    # Engine: allocate, dedup, full, free, reuse, remove
    engine = Engine()
    colliding = [0xFC0000000000 + k * 65 for k in range(5)]
    engine.install(0, 10, colliding[0], 1, example)
    test.check("install miss", engine.status(), 0x20 | 0x2 | 63 << 8 | 0 << 14 | 10 << 19)
    engine.install(0, 11, colliding[0], 1, sixteen, FLAVOR_REPLACE)
    test.check("install hit", engine.status(), 0x20 | 0x2 | 0x4 | 63 << 8 | 11 << 19)
    for way in (1, 2, 3):
        engine.install(0, 11 + way, colliding[way], 1, [way])
        test.check(f"install way {way}", engine.status() >> 14 & 3, way)
    engine.install(2, 20, colliding[4], 1, example)
    test.check("install full", engine.status(), 0x20 | 0x2 | 0x8 | 63 << 8 | 2 << 16 | 20 << 19)
    test.check("full writes no header", engine.slices[2].headers[20], 0)
    test.check("broadcast", engine.slices[7].entry(63, 3), entry_word(1, 1, colliding[3]))
    engine.free(63, 2)
    test.check("free way", engine.status(), 0x20 | 0x2 | 2 << 6 | 63 << 8 | 2 << 14)
    engine.install(0, 20, colliding[4], 1, [0x0001])
    test.check("reuse freed way", engine.status() >> 14 & 3, 2)
    engine.install(0, 20, colliding[4], 1, [0x0002])
    test.check("changed usid", engine.slices[0].lookup(20).data >> 64 & 0xFFFF, 0x0002)
    test.beat("lookup of list 11", engine.lookup(0, 11),
              ["fc00:0:0:1::", "9:8:7:6:5:4:3:2", "0:10:f:e:d:c:b:a"])
    engine.remove(0, 11)
    test.check("remove", engine.status(), 0x20 | 0x2 | 1 << 6 | 11 << 19)
    test.check("lookup after remove", engine.lookup(0, 11), Beat(1, 1, 0, 0, 0))

    # Refused starts
    test.check("count 17 refused", engine.install(0, 30, colliding[0], 1, sixteen, count=17), False)
    test.check("error set", engine.status() >> 4 & 1, 1)
    test.check("command 3 refused", engine.run(COMMAND_NONE), False)
    engine.write_register(ADDRESS_CLEAR, 0x30)
    engine.start(COMMAND_REMOVE)
    test.check("start while busy refused", engine.start(COMMAND_REMOVE), False)
    test.check("busy and error", engine.status() & 0x31, 0x11)
    engine.complete()

    # Registers and counters
    test.check("info", engine.read_register(ADDRESS_INFO), (0x5EC60804, RESP_OKAY))
    test.check("unmapped", engine.read_register(0x024), (0, RESP_SLVERR))
    test.check("headers low", engine.read_register(ADDRESS_COUNTERS), (2, RESP_OKAY))
    test.check("misses low", engine.read_register(ADDRESS_COUNTERS + 0x08), (1, RESP_OKAY))
    test.check("containers low", engine.read_register(ADDRESS_COUNTERS + 0x10), (3, RESP_OKAY))
    engine.core_reset()
    test.check("core reset keeps error", engine.status(), 0x30)

    print(f"{test.passed} passed, {test.failed} failed")
    return test.failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="check the model against hand-derived cases")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
