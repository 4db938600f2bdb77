#!/usr/bin/env python3
# Ivinghoe-TCU reference model

import argparse
import os
import random
import sys

MASK64 = (1 << 64) - 1
NONE24 = 0xFFFFFF
STAGING_SLOTS = 1024
REJECT_MARK = 0xEE
FATAL_MARK = 0xFA

# Register offsets
REG_ID = 0x000
REG_STATUS = 0x004
REG_RTN_LATENCY = 0x008
REG_FLIP_GAP = 0x00C
REG_IRQ_STATUS = 0x010
REG_IRQ_ENABLE = 0x014
REG_COMMITTED = 0x020
REG_REJECTED = 0x024
REG_PROTOCOL_ERRORS = 0x028
REG_ENTRIES = 0x02C
REG_FLIPS = 0x030
REG_ROLLBACKS = 0x034
REG_ERROR_LOG = 0x040
REG_OUTCOME_SELECT = 0x050
ID_VALUE = 0x54435501
COUNTER_REGS = (REG_COMMITTED, REG_REJECTED, REG_PROTOCOL_ERRORS, REG_ENTRIES, REG_FLIPS, REG_ROLLBACKS)

RESP_OKAY = 0
RESP_SLVERR = 2

# Bench command opcodes
CMD_HEADER = 0x00
CMD_STREAM = 0x01
CMD_WAIT_ACCEPTED = 0x02
CMD_WAIT_IDLE = 0x03
CMD_AXI_WRITE = 0x04
CMD_AXI_READ = 0x05
CMD_RESET_CORE = 0x06
CMD_RESET_AXI = 0x07
CMD_CHECK_IMAGE = 0x08
CMD_OUTCOME = 0x09
CMD_RATE = 0x0A
CMD_WAIT_CYCLES = 0x0B
CMD_CHECK_FLIPS = 0x0C
CMD_READ_RACE = 0x0D
CMD_EXPECT_IRQ = 0x0E
CMD_EXPECT_FATAL = 0x0F
CMD_EXPECT_EVENT = 0x10
CMD_CHECK_STATUS = 0x11
CMD_MARK = 0x12
CMD_END = 0x13
CMD_CHECK_COUNTERS = 0x14
CMD_WAIT_RESTORE = 0x15
CMD_AXI_PRESSURE = 0x16
CMD_CHECK_GAP = 0x17
CMD_WATCH_STALLS = 0x18

# AXI write flags
WRITE_WHILE_BUSY = 1
WRITE_ANY_RESPONSE = 2

# Flags of CMD_CHECK_COUNTERS: the model's figure is exact, else a lower bound
ENTRIES_EXACT = 1
ROLLBACKS_EXACT = 2

# Events counted by the bench
EVENT_COPY = 1
EVENT_REISSUE = 2
EVENT_FATAL_FLIP = 3
EVENT_WRITER_PASSED = 4
EVENT_INGEST_HELD = 5

# Transaction outcome classes
COMMITTED = 1
REJECTED = 2
DISCARDED = 3
INDETERMINATE = 4
LOST = 5

# Protocol error causes
CAUSE_RESERVED = 1
CAUSE_TAG_MISMATCH = 2
CAUSE_TOO_LONG = 3


def splitmix64(value):
    value = (value + 0x9E3779B97F4A7C15) & MASK64
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    return value ^ (value >> 31)


def make_key(group, table, index):
    return (group << 18) | (table << 15) | index


# Set and filter hashes of the dependency checker (tcu_checker.sv), so that a run can place a key in a given
# last-writer set or on a given filter position
POSITION0_MASKS = (0x083C53, 0x1AB644, 0x0A9768, 0x1706A4, 0x026857, 0x1C7304, 0x129748, 0x06751B)


def checker_set(key):
    return (key ^ (key >> 7) ^ (key >> 14)) & 0x7F


def filter_position0(key):
    return sum((bin(key & mask).count("1") & 1) << bit for bit, mask in enumerate(POSITION0_MASKS))


def is_fatal_key(key):
    return ((key >> 15) & 7) == 7 and (key & 0x7FFF) >= 0x7F00


def initial_value(key):
    # Entries start from a pattern so that a RESTORE of the wrong entry shows
    value = (splitmix64(key + (1 << 32)) << 64) | splitmix64(key)
    top = value >> 120
    if is_fatal_key(key):
        top = FATAL_MARK
    elif top in (REJECT_MARK, FATAL_MARK):
        top = 0
    return (value & ((1 << 120) - 1)) | (top << 120)


def expand_mask(mask):
    bits = 0
    for byte in range(16):
        if (mask >> byte) & 1:
            bits |= 0xFF << (8 * byte)
    return bits


def merge(base, data, mask):
    bits = expand_mask(mask)
    return (base & ~bits) | (data & bits)


def attribution_hash(key, mask, data):
    masked = data & expand_mask(mask)
    low = masked & MASK64
    high = masked >> 64
    rotated = ((high << 17) | (high >> 47)) & MASK64
    return low ^ rotated ^ (key << 43) ^ (mask << 27)


def pack_fields(fields):
    word = 0
    for position, value in enumerate(fields):
        word |= (value & 0xFFFFFFFF) << (32 * position)
    return word


def text_fields(text, count):
    raw = text.encode("ascii")[: 4 * count].ljust(4 * count, b"\0")
    return [int.from_bytes(raw[4 * i : 4 * i + 4], "big") for i in range(count)]


class Record:
    __slots__ = ("group", "table", "index", "mask", "data", "tag", "last", "reserved", "gap", "transaction",
                 "previous_same_key", "walk_next", "walk_head")

    def __init__(self, group, table, index, mask, data, tag, last, reserved=0, gap=0):
        self.group = group
        self.table = table
        self.index = index
        self.mask = mask
        self.data = data
        self.tag = tag
        self.last = last
        self.reserved = reserved
        self.gap = gap
        self.transaction = None
        self.previous_same_key = None
        self.walk_next = None
        self.walk_head = False

    @property
    def key(self):
        return make_key(self.group, self.table, self.index)

    @property
    def marked(self):
        return (self.mask >> 15) & 1 and (self.data >> 120) == REJECT_MARK

    def upd_data(self):
        return (self.data | (self.mask << 128) | (self.index << 144) | (self.table << 159) | (self.group << 162)
                | (self.tag << 165) | (int(self.last) << 171) | (self.reserved << 172))

    def word(self):
        flags = int(self.walk_head) | (int(bool(self.marked)) << 1)
        transaction = NONE24 if self.transaction is None else self.transaction
        previous = NONE24 if self.previous_same_key is None else self.previous_same_key
        walk_next = NONE24 if self.walk_next is None else self.walk_next
        return (self.upd_data() | (self.gap << 256) | (transaction << 264) | (previous << 288)
                | (walk_next << 312) | (flags << 336))


class Transaction:
    def __init__(self, number, tag, epoch):
        self.number = number
        self.tag = tag
        self.epoch = epoch
        self.records = []
        self.outcome = None
        self.cause = 0
        self.closed = False
        self.error_record = None
        self.maybe_visible = False

    def rejected_group(self, records):
        groups = [records[r].group for r in self.records if records[r].marked]
        return min(groups) if groups else 0

    def accepted_before_rejection(self, records):
        # Writes ahead of the first rejected one in walk order are always issued and accepted
        count = 0
        for r in sorted(self.records, key=lambda r: (records[r].group, r)):
            if records[r].marked:
                break
            count += 1
        return count

    def word(self, records):
        group = self.rejected_group(records) if self.outcome == REJECTED else 0
        error_record = NONE24 if self.error_record is None else self.error_record
        return (self.records[0] | (len(self.records) << 24) | (self.outcome << 40) | (self.cause << 44)
                | (group << 46) | (self.group_mask_of(records) << 49) | (self.tag << 57) | (self.epoch << 64)
                | (error_record << 72))

    def group_mask_of(self, records):
        mask = 0
        for r in self.records:
            mask |= 1 << records[r].group
        return mask


class Case:
    """Builds a run: the record stream and the script of bench steps around it."""

    def __init__(self, name, seed, cycle_limit):
        self.name = name
        self.rng = random.Random(seed)
        self.cycle_limit = cycle_limit
        self.records = []
        self.script = []
        self.streamed = 0
        self.next_tag = 0
        self.used_keys = set()
        self.used_hashes = set()
        self.tag_limit = 64

    # Keys and data
    def fresh_key(self, group=None, table=None):
        while True:
            g = self.rng.randrange(8) if group is None else group
            t = self.rng.randrange(8) if table is None else table
            i = self.rng.randrange(0x7F00)
            key = make_key(g, t, i)
            if key not in self.used_keys:
                self.used_keys.add(key)
                return key

    def key_where(self, group, test):
        while True:
            key = self.fresh_key(group)
            if test(key):
                return key
            self.used_keys.discard(key)

    def fatal_key(self, group):
        key = make_key(group, 7, 0x7F00 + self.rng.randrange(0x100))
        self.used_keys.add(key)
        return key

    def partial_mask(self, min_bytes=4):
        while True:
            mask = self.rng.randrange(1, 0xFFFF)
            if bin(mask).count("1") >= min_bytes:
                return mask

    def make_data(self, key, mask, marked):
        while True:
            data = self.rng.getrandbits(128)
            top = data >> 120
            if marked:
                top = REJECT_MARK
            elif top in (REJECT_MARK, FATAL_MARK):
                continue
            data = (data & ((1 << 120) - 1)) | (top << 120)
            signature = attribution_hash(key, mask, data)
            if signature not in self.used_hashes:
                self.used_hashes.add(signature)
                return data

    def take_tag(self):
        tag = self.next_tag % self.tag_limit
        self.next_tag = (tag + 1) % self.tag_limit
        return tag

    # Records and transactions
    def record(self, key, mask=0xFFFF, tag=0, last=False, marked=False, reserved=0, gap=0):
        if marked:
            mask |= 0x8000
        data = self.make_data(key, mask, marked)
        record = Record(key >> 18, (key >> 15) & 7, key & 0x7FFF, mask, data, tag, last, reserved, gap)
        self.records.append(record)
        return len(self.records) - 1

    def transaction(self, writes, tag=None, gap=0, inner_gap=0):
        """writes: (key, mask, marked) in arrival order. Returns the first record number."""
        tag = self.take_tag() if tag is None else tag
        first = len(self.records)
        for position, (key, mask, marked) in enumerate(writes):
            self.record(key, mask, tag, position == len(writes) - 1, marked,
                        gap=gap if position == 0 else inner_gap)
        return first

    def simple(self, count, group=None, tag=None, gap=0):
        return self.transaction([(self.fresh_key(group), 0xFFFF, False) for _ in range(count)], tag, gap)

    def background(self, records, recent=None, max_size=6):
        """Small random transactions, some of them rewriting recent keys."""
        recent = [] if recent is None else recent
        first = len(self.records)
        while len(self.records) - first < records:
            writes = []
            for _ in range(self.rng.randint(1, max_size)):
                if recent and self.rng.random() < 0.2:
                    key = self.rng.choice(recent)
                else:
                    key = self.fresh_key()
                    recent.append(key)
                mask = 0xFFFF if self.rng.random() < 0.7 else self.partial_mask()
                writes.append((key, mask, False))
            self.transaction(writes)
            del recent[:-128]
        return first

    # Script steps
    def stream(self):
        if self.streamed < len(self.records):
            self.script.append(("stream", self.streamed, len(self.records) - self.streamed))
            self.streamed = len(self.records)

    def wait_accepted(self):
        self.stream()
        self.script.append(("wait_accepted", self.streamed))

    def wait_idle(self):
        self.stream()
        self.script.append(("wait_idle",))

    def axi_write(self, address, data, busy=False, any_response=False):
        self.script.append(("axi_write", address, data, busy, any_response))

    def axi_read(self, address, expected, mask=0xFFFFFFFF, response=RESP_OKAY):
        self.script.append(("axi_read", address, expected, mask, response))

    def reset_core(self, cycles, build_after):
        """Core reset after everything streamed so far; build_after() adds the records offered at release."""
        self.stream()
        first = len(self.records)
        build_after()
        self.script.append(("reset_core", cycles, first, len(self.records) - first))
        self.streamed = len(self.records)

    def reset_axi(self, cycles, read_address, poison_address, poison_data):
        self.script.append(("reset_axi", cycles, read_address, poison_address, poison_data))

    def axi_pressure(self, percent):
        self.script.append(("axi_pressure", percent))

    def outcome(self, tag, decoy=None, delay=0):
        """Fetch the outcome of tag, after a fetch of the decoy tag started delay cycles earlier."""
        self.stream()
        self.script.append(("outcome", tag, decoy, delay))

    def mark(self, text):
        assert len(text) <= 28, "phase names are at most 28 characters"
        self.stream()
        self.script.append(("mark", text))

    def check_gap(self, first_record, count, lag):
        """Idle ports while the count transactions from first_record were ready; the one before them wrote."""
        self.script.append(("check_gap", first_record, count, lag))

    def watch_stalls(self, first_record, count):
        """Count the cycles in which one of these records waits for upd_ready."""
        self.script.append(("watch_stalls", first_record, count))

    def rate(self, label, first_record, last_record, figure=False):
        self.script.append(("rate", label, first_record, last_record, figure))

    def finish(self):
        self.wait_idle()
        self.script.append(("check_image",))
        self.script.append(("check_counters",))
        self.script.append(("check_status", False))
        self.script.append(("check_outcomes", None))
        self.script.append(("end",))


class Model:
    """Transaction-level behaviour of the unit as seen at its ports and registers."""

    def __init__(self, case):
        self.case = case
        self.records = case.records
        self.transactions = []
        self.commands = []
        self.epoch = 0
        self.open = None
        self.discarding = False
        self.unsettled = []
        self.reset_registers()
        self.reset_counters()

    def reset_registers(self):
        self.rtn_latency = 4
        self.flip_gap = 0
        self.irq_enable = 0
        self.irq_status = 0
        self.error_log = 0
        self.fatal = False
        self.settled_irq_status = 0

    def reset_counters(self):
        self.counters = {address: 0 for address in COUNTER_REGS}
        self.entries_exact = True
        self.rollbacks_exact = True

    def emit(self, opcode, *fields):
        self.commands.append(pack_fields([opcode] + list(fields)))

    # Ingest
    def arrive(self, number):
        record = self.records[number]
        if self.discarding:
            if record.last:
                self.discarding = False
            return
        cause = 0
        if record.reserved:
            cause = CAUSE_RESERVED
        elif self.open is not None and record.tag != self.open.tag:
            cause = CAUSE_TAG_MISMATCH
        elif self.open is not None and len(self.open.records) == STAGING_SLOTS:
            cause = CAUSE_TOO_LONG
        if cause:
            self.counters[REG_PROTOCOL_ERRORS] += 1
            self.error_log = 0x80000000 | (cause << 8) | record.tag
            self.irq_status |= 4
            if self.open is not None:
                self.open.outcome = DISCARDED
                self.open.cause = cause
                self.open.closed = True
                self.open.error_record = number
                self.open = None
            self.discarding = not record.last
            return
        if self.open is None:
            self.open = Transaction(len(self.transactions), record.tag, self.epoch)
            self.transactions.append(self.open)
            self.unsettled.append(self.open)
        self.open.records.append(number)
        record.transaction = self.open.number
        if record.last:
            transaction = self.open
            transaction.closed = True
            if any(self.records[r].marked for r in transaction.records):
                # ENTRIES also counts writes issued behind it and undone, which depends on timing
                transaction.outcome = REJECTED
                self.counters[REG_REJECTED] += 1
                self.counters[REG_ROLLBACKS] += 1
                self.counters[REG_ENTRIES] += transaction.accepted_before_rejection(self.records)
                self.entries_exact = False
                self.irq_status |= 2
            else:
                transaction.outcome = COMMITTED
                self.counters[REG_COMMITTED] += 1
                self.counters[REG_ENTRIES] += len(transaction.records)
            self.open = None

    def unsettle(self, fatal):
        """Transactions since the last idle point lose their determinate outcome and never count."""
        for transaction in self.unsettled:
            if not transaction.closed:
                transaction.outcome = LOST
                transaction.closed = True
            elif transaction.outcome == COMMITTED:
                self.counters[REG_COMMITTED] -= 1
                self.counters[REG_ENTRIES] -= len(transaction.records)
                transaction.outcome = LOST if fatal else INDETERMINATE
                transaction.maybe_visible = fatal
            elif transaction.outcome == REJECTED:
                self.counters[REG_REJECTED] -= 1
                self.counters[REG_ROLLBACKS] -= 1
                self.counters[REG_ENTRIES] -= transaction.accepted_before_rejection(self.records)
                self.irq_status = (self.irq_status & ~2) | (self.settled_irq_status & 2)
                transaction.outcome = LOST
        if fatal:
            # The rejected RESTORE belonged to a rollback that was started; writes answered before the halt count
            self.counters[REG_ROLLBACKS] += 1
            self.rollbacks_exact = False
            self.entries_exact = False
        self.unsettled = []

    # Script
    def run(self):
        for step in self.case.script:
            getattr(self, "step_" + step[0])(*step[1:])
        self.finish_records()

    def step_stream(self, first, count):
        for number in range(first, first + count):
            self.arrive(number)
        self.emit(CMD_STREAM, first, count)

    def step_wait_accepted(self, total):
        self.emit(CMD_WAIT_ACCEPTED, total)

    def step_wait_idle(self):
        assert self.open is None and not self.discarding, "idle point inside a transaction"
        self.unsettled = []
        self.settled_irq_status = self.irq_status
        self.emit(CMD_WAIT_IDLE)

    def step_axi_write(self, address, data, busy, any_response):
        response = RESP_OKAY
        if address == REG_RTN_LATENCY:
            if busy or not 2 <= data <= 15:
                response = RESP_SLVERR
            else:
                self.rtn_latency = data
        elif address == REG_FLIP_GAP:
            self.flip_gap = data & 0xFFFF
        elif address == REG_IRQ_STATUS:
            self.irq_status &= ~(data & 6)
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = data & 6
        elif address in COUNTER_REGS:
            # Only FLIPS may be cleared mid-traffic: the bench bounds it from the ports
            assert not busy or address == REG_FLIPS, "no exact expectation for a counter cleared mid-traffic"
            self.counters[address] = 0
            if address == REG_ENTRIES:
                self.entries_exact = True
            elif address == REG_ROLLBACKS:
                self.rollbacks_exact = True
        flags = (WRITE_WHILE_BUSY if busy else 0) | (WRITE_ANY_RESPONSE if any_response else 0)
        self.emit(CMD_AXI_WRITE, address, data, response, flags)

    def step_axi_read(self, address, expected, mask, response):
        self.emit(CMD_AXI_READ, address, expected, mask, response)

    def step_reset_core(self, cycles, first, count):
        self.unsettle(self.fatal)
        self.open = None
        self.discarding = False
        self.epoch += 1
        self.reset_registers()
        self.reset_counters()
        self.emit(CMD_RESET_CORE, cycles, first, count)
        for number in range(first, first + count):
            self.arrive(number)

    def step_reset_axi(self, cycles, read_address, poison_address, poison_data):
        expected = {REG_FLIP_GAP: self.flip_gap, REG_IRQ_ENABLE: self.irq_enable,
                    REG_RTN_LATENCY: self.rtn_latency, REG_ID: ID_VALUE}[read_address]
        self.emit(CMD_RESET_AXI, cycles, read_address, expected, 0xFFFFFFFF, poison_address, poison_data)

    def step_mark(self, text):
        self.emit(CMD_MARK, *text_fields(text, 7))

    def step_rate(self, label, first_record, last_record, figure):
        first = self.records[first_record].transaction
        last = self.records[last_record].transaction
        self.emit(CMD_RATE, first, last, int(figure), *text_fields(label, 4))

    def step_check_gap(self, first_record, count, lag):
        first = self.records[first_record].transaction
        self.emit(CMD_CHECK_GAP, first - 1, first, count, lag)

    def step_watch_stalls(self, first_record, count):
        self.emit(CMD_WATCH_STALLS, first_record, count)

    def step_wait_restore(self, cycles):
        self.emit(CMD_WAIT_RESTORE, cycles)

    def step_wait_cycles(self, cycles):
        self.emit(CMD_WAIT_CYCLES, cycles)

    def step_check_image(self):
        self.emit(CMD_CHECK_IMAGE)

    def step_check_counters(self):
        flags = (ENTRIES_EXACT if self.entries_exact else 0) | (ROLLBACKS_EXACT if self.rollbacks_exact else 0)
        self.emit(CMD_CHECK_COUNTERS, self.counters[REG_COMMITTED], self.counters[REG_REJECTED],
                  self.counters[REG_PROTOCOL_ERRORS], self.counters[REG_ENTRIES], self.counters[REG_ROLLBACKS],
                  flags)
        self.emit(CMD_CHECK_FLIPS)
        if self.error_log:
            self.emit(CMD_AXI_READ, REG_ERROR_LOG, self.error_log, 0x8000033F, RESP_OKAY)
        else:
            self.emit(CMD_AXI_READ, REG_ERROR_LOG, 0, 0x80000000, RESP_OKAY)
        status = self.irq_status | int(self.fatal)
        self.emit(CMD_AXI_READ, REG_IRQ_STATUS, status, 0x5 if self.fatal else 0x7, RESP_OKAY)
        self.emit(CMD_AXI_READ, REG_IRQ_ENABLE, self.irq_enable, 0x6, RESP_OKAY)
        self.emit(CMD_EXPECT_IRQ, int(self.fatal or (self.irq_status & self.irq_enable) != 0))

    def step_check_flips_only(self):
        self.emit(CMD_CHECK_FLIPS)

    def step_check_status(self, fatal):
        self.emit(CMD_CHECK_STATUS, int(fatal))

    def outcome_command(self, transaction, decoy=None, delay=0):
        # Outcome, cause and group of B; the bench checks the batch field from the version changes it saw
        count = len(transaction.records)
        b_mask = 0xFE00000
        if transaction.outcome == DISCARDED:
            a_value, a_mask = (count - 1) << 8, 0x3FF00
            b_value = (DISCARDED << 26) | (transaction.cause << 24)
        else:
            a_value, a_mask = ((count - 1) << 8) | transaction.group_mask_of(self.records), 0x3FFFF
            b_value = transaction.outcome << 26
            if transaction.outcome == REJECTED:
                b_value |= transaction.rejected_group(self.records) << 21
        decoy_field = 0 if decoy is None else (decoy + 1) | (delay << 8)
        self.emit(CMD_OUTCOME, transaction.tag, a_value, a_mask, b_value, b_mask, transaction.number, decoy_field)

    def latest_closed(self):
        latest = {}
        for transaction in self.transactions:
            if transaction.epoch == self.epoch and transaction.closed:
                latest[transaction.tag] = transaction
        return latest

    def step_check_outcomes(self, tags):
        latest = self.latest_closed()
        for tag in sorted(latest if tags is None else tags):
            transaction = latest.get(tag)
            if transaction is None or transaction.outcome in (INDETERMINATE, LOST):
                continue
            self.outcome_command(transaction)

    def step_outcome(self, tag, decoy, delay):
        transaction = self.latest_closed()[tag]
        assert transaction.outcome in (COMMITTED, REJECTED, DISCARDED), "outcome fetch of an unsettled tag"
        self.outcome_command(transaction, decoy, delay)

    def step_axi_pressure(self, percent):
        self.emit(CMD_AXI_PRESSURE, percent)

    def step_expect_irq(self, level):
        self.emit(CMD_EXPECT_IRQ, level)

    def step_expect_fatal(self, cycles):
        self.fatal = True
        self.unsettle(True)
        self.emit(CMD_EXPECT_FATAL, cycles)

    def step_expect_event(self, kind, minimum):
        self.emit(CMD_EXPECT_EVENT, kind, minimum)

    def step_read_race(self, reads):
        self.emit(CMD_READ_RACE, reads, self.counters[REG_COMMITTED])

    def step_end(self):
        self.emit(CMD_END)

    # Derived record fields and final state
    def finish_records(self):
        last_writer = {}
        for number, record in enumerate(self.records):
            if record.transaction is None:
                continue
            record.previous_same_key = last_writer.get(record.key)
            last_writer[record.key] = number
        for transaction in self.transactions:
            order = sorted(transaction.records, key=lambda r: (self.records[r].group, r))
            self.records[order[0]].walk_head = True
            for here, there in zip(order, order[1:]):
                self.records[here].walk_next = there

    def final_image(self):
        image = {}
        known = {}
        for record in self.records:
            image.setdefault(record.key, initial_value(record.key))
            known.setdefault(record.key, True)
        for transaction in self.transactions:
            for number in transaction.records:
                record = self.records[number]
                if transaction.outcome == COMMITTED:
                    image[record.key] = merge(image[record.key], record.data, record.mask)
                    if record.mask == 0xFFFF:
                        known[record.key] = True
                elif transaction.outcome == INDETERMINATE or transaction.maybe_visible:
                    known[record.key] = False
        return [(key, known[key], image[key]) for key in sorted(image)]

    def outcome_summary(self):
        summary = {}
        for transaction in self.transactions:
            summary[transaction.outcome] = summary.get(transaction.outcome, 0) + 1
        return summary


# Runs

def build_workload():
    case = Case("workload", 1, 60000)
    case.mark("sustained mixed traffic")
    recent = []
    while len(case.records) < 12000:
        draw = case.rng.random()
        if draw < 0.35:
            size = 1
        elif draw < 0.70:
            size = case.rng.randint(2, 8)
        elif draw < 0.92:
            size = case.rng.randint(9, 32)
        else:
            size = case.rng.randint(33, 64)
        writes = []
        for _ in range(size):
            if recent and case.rng.random() < 0.2:
                key = case.rng.choice(recent)
            else:
                key = case.fresh_key()
                recent.append(key)
            mask = 0xFFFF if case.rng.random() < 0.7 else case.partial_mask()
            writes.append((key, mask, False))
        case.transaction(writes)
        del recent[:-256]
    case.wait_idle()
    case.rate("workload", 1200, 10800, figure=True)
    case.finish()
    return case


def build_short_transactions():
    case = Case("short_transactions", 2, 40000)
    case.axi_write(REG_RTN_LATENCY, 15)
    case.axi_read(REG_RTN_LATENCY, 15)
    case.mark("one-record, RTN_LATENCY 15")
    first = len(case.records)
    for _ in range(2000):
        case.simple(1)
    case.wait_idle()
    case.rate("one_record_rtn15", first + 100, first + 1900)
    for latency, count in ((15, 1200), (2, 600), (4, 800)):
        case.axi_write(REG_RTN_LATENCY, latency)
        case.mark("dependent chain, latency %d" % latency)
        key = case.fresh_key()
        first = len(case.records)
        for _ in range(count):
            case.transaction([(key, case.partial_mask(), False)])
        case.wait_idle()
        case.rate("chain_rtn%d" % latency, first + 50, first + count - 50)
    case.finish()
    return case


def pattern_group(period, position, turn):
    if period > 8:
        group = (position % period) * 8 // period
    else:
        group = position % period
    return (group + turn) % 8


def build_record_patterns():
    case = Case("record_patterns", 3, 60000)
    windows = []
    for period in (1, 2, 3, 4, 8, 16):
        starts = []
        for turn in range(8):
            starts.append(case.transaction(
                [(case.fresh_key(pattern_group(period, i, turn)), 0xFFFF, False) for i in range(128)]))
        windows.append(("stride_%d" % period, starts[1], len(case.records) - 1))
    # Records 0, 5, 10 and 15 of every 16 in group 0
    starts = []
    for turn in range(8):
        writes = []
        other = 0
        for i in range(128):
            if i % 16 in (0, 5, 10, 15):
                group = 0
            else:
                group = 1 + other % 7
                other += 1
            writes.append((case.fresh_key(group), 0xFFFF, False))
        starts.append(case.transaction(writes))
    windows.append(("group0_0_5_10_15", starts[1], len(case.records) - 1))
    # 480-record transactions, each group taking every fourth record
    starts = []
    for turn in range(4):
        starts.append(case.transaction(
            [(case.fresh_key(i % 4 + 4 * (turn % 2)), 0xFFFF, False) for i in range(480)]))
    windows.append(("every_fourth_480", starts[1], len(case.records) - 1))
    case.mark("strided record patterns")
    case.wait_idle()
    for label, first, last in windows:
        case.rate(label, first, last)
    case.finish()
    return case


def build_max_length():
    case = Case("max_length", 4, 40000)
    case.mark("1,024-record transactions")
    starts = [case.simple(1024) for _ in range(3)]
    case.wait_idle()
    case.rate("max_length_1024", starts[1], len(case.records) - 1)
    case.finish()
    return case


def build_rollback():
    case = Case("rollback", 5, 40000)
    case.mark("rollback and reissue")
    for turn, rejected_group in enumerate((7, 0, 3, 7, 5, 1)):
        case.background(8)
        keys = [case.fresh_key(g) for g in range(8) for _ in range(2)]
        writes = [(key, 0xFFFF, False) for key in keys]
        writes[2 * rejected_group + 1] = (keys[2 * rejected_group + 1], 0xFFFF, True)
        case.transaction(writes)
        case.transaction([(keys[2], case.partial_mask(), False)])
        case.transaction([(keys[2], case.partial_mask(), False), (case.fresh_key(4), 0xFFFF, False)])
        case.simple(2)
        if turn % 2 == 0:
            # A transaction behind the rejected one that is rejected again when reissued
            case.transaction([(keys[14], case.partial_mask(), False), (case.fresh_key(6), 0xFFFF, True)])
        case.transaction([(keys[15], 0x00FF, False)])
        case.simple(3)
    case.wait_idle()
    case.script.append(("expect_event", EVENT_REISSUE, 1))
    case.mark("rejection across two batches")
    for turn in range(24):
        case.simple(1 + (turn * 7) % 24)
        shared = case.fresh_key(2)
        # Half of the pairs start from an idle unit, where the batch closes right after the first
        case.transaction([(shared, 0x00FF, False), (case.fresh_key(6), 0xFFFF, True)], gap=60 if turn % 2 else 0)
        case.transaction([(shared, 0xFF00, False)], gap=turn % 12)
        case.background(6)
    case.wait_idle()
    case.script.append(("expect_event", EVENT_COPY, 1))
    case.mark("long rejected transactions")
    # Each holds more than 64 rows of every staging bank ahead of its rejected last write, so every undo
    # row of the transaction is read back by a RESTORE
    for turn, count in enumerate((300, 340, 380)):
        case.background(40 + 90 * turn)
        keys = [case.fresh_key(case.rng.randrange(7)) for _ in range(count - 1)]
        writes = [(key, 0xFFFF if case.rng.random() < 0.6 else case.partial_mask(), False) for key in keys]
        writes.append((case.fresh_key(7), 0xFFFF, True))
        case.transaction(writes)
        case.transaction([(keys[count // 2], case.partial_mask(), False)])
        case.background(20)
    case.wait_idle()
    case.finish()
    return case


def build_protocol_errors():
    case = Case("protocol_errors", 6, 60000)
    recent = []
    case.background(60, recent)

    case.mark("reserved bit in record 3")
    keys = [case.fresh_key(g % 8) for g in range(10)]
    for position, key in enumerate(keys):
        case.record(key, tag=7, last=position == 9, reserved=(1 << 28) if position == 3 else 0)
    case.background(60, recent)
    case.wait_idle()
    case.script.append(("check_outcomes", [7]))
    case.script.append(("check_counters",))
    case.background(20, recent)
    case.transaction([(key, case.partial_mask(), False) for key in keys], tag=7)
    case.background(20, recent)

    case.mark("reserved bit, first record")
    keys = [case.fresh_key() for _ in range(4)]
    for position, key in enumerate(keys):
        case.record(key, tag=40, last=position == 3, reserved=(1 << 83) if position == 0 else 0)
    case.background(40, recent)
    case.transaction([(key, 0xFFFF, False) for key in keys], tag=40)
    case.background(20, recent)

    case.mark("tag mismatch")
    keys = [case.fresh_key() for _ in range(5)]
    intruder = [case.fresh_key() for _ in range(3)]
    for key in keys:
        case.record(key, tag=21, last=False)
    for position, key in enumerate(intruder):
        case.record(key, tag=22, last=position == 2)
    case.background(60, recent)
    case.wait_idle()
    case.script.append(("check_outcomes", [21]))
    case.script.append(("check_counters",))
    case.background(20, recent)
    case.transaction([(key, case.partial_mask(), False) for key in keys], tag=21)
    case.transaction([(key, 0xFFFF, False) for key in intruder], tag=22)
    case.background(20, recent)

    case.mark("reserved bit, last record")
    keys = [case.fresh_key() for _ in range(6)]
    for position, key in enumerate(keys):
        case.record(key, tag=33, last=position == 5, reserved=(1 << 10) if position == 5 else 0)
    case.transaction([(case.fresh_key(), 0xFFFF, False) for _ in range(3)])
    case.background(40, recent)
    case.transaction([(key, case.partial_mask(), False) for key in keys], tag=33)
    case.background(20, recent)

    case.mark("1,025th record")
    keys = [case.fresh_key() for _ in range(1025)]
    for position, key in enumerate(keys):
        case.record(key, tag=50, last=position == 1024)
    case.background(60, recent)
    case.wait_idle()
    case.script.append(("check_outcomes", [50]))
    case.script.append(("check_counters",))
    case.background(20, recent)
    case.transaction([(key, case.partial_mask(), False) for key in keys[1000:1025:3]], tag=50)
    case.background(60, recent)
    case.finish()
    return case


def build_core_reset():
    case = Case("core_reset", 7, 40000)
    recent = []
    case.axi_pressure(30)
    case.axi_write(REG_RTN_LATENCY, 6)
    case.axi_write(REG_FLIP_GAP, 7)
    case.axi_write(REG_IRQ_ENABLE, 6)
    case.background(200, recent)
    case.wait_idle()
    case.mark("core reset in mid-traffic")
    case.background(600, recent)
    tag = case.take_tag()
    for position in range(5):
        case.record(case.fresh_key(position), tag=tag, last=False)
    old_keys = list(recent)

    def after_first():
        for key in old_keys[:40]:
            case.transaction([(key, 0xFFFF, False)])
        for key in old_keys[40:60]:
            case.transaction([(key, case.partial_mask(), False)])
        case.background(300, recent)

    case.wait_accepted()
    case.reset_core(24, after_first)
    case.wait_idle()
    case.axi_read(REG_RTN_LATENCY, 4)
    case.axi_read(REG_FLIP_GAP, 0, 0xFFFF)
    case.axi_read(REG_IRQ_ENABLE, 0, 0x6)
    case.script.append(("check_counters",))

    case.mark("core reset during a rollback")
    case.background(200, recent)
    keys = [case.fresh_key(g) for g in range(8)]
    case.transaction([(key, 0xFFFF, g == 6) for g, key in enumerate(keys)])
    for key in keys[:4]:
        case.transaction([(key, case.partial_mask(), False)])
    case.simple(4)
    old_keys = list(recent)

    def after_second():
        for key in keys + old_keys[:30]:
            case.transaction([(key, 0xFFFF, False)])
        case.background(300, recent)

    case.stream()
    case.script.append(("wait_restore", 2))
    case.reset_core(12, after_second)
    case.wait_idle()

    case.mark("core reset, west returns")
    # Responses stream in from groups 0 to 3 when rst_n falls; the first ones after release come from
    # groups 4 to 7 and include a rejection, so that any return left over from before the reset shows
    west = [case.fresh_key(position % 4) for position in range(160)]
    case.transaction([(key, 0xFFFF, False) for key in west])
    case.wait_accepted()
    case.script.append(("wait_cycles", 60))

    def after_third():
        east = [case.fresh_key(group) for group in (4, 5, 6, 7)]
        case.transaction([(key, 0xFFFF, group == 2) for group, key in enumerate(east)])
        case.transaction([(east[0], case.partial_mask(), False), (east[3], case.partial_mask(), False)])
        case.background(200, recent)

    case.reset_core(10, after_third)
    case.finish()
    return case


def build_axi_reset():
    case = Case("axi_reset", 8, 40000)
    case.axi_write(REG_FLIP_GAP, 5)
    case.axi_write(REG_IRQ_ENABLE, 4)
    case.mark("s_axi_aresetn mid-traffic")
    case.background(2400, max_size=8)
    case.stream()
    case.script.append(("wait_accepted", 400))
    case.reset_axi(6, REG_FLIP_GAP, REG_FLIP_GAP, 0x1234)
    case.axi_read(REG_IRQ_ENABLE, 4, 0x6)
    case.axi_read(REG_ID, ID_VALUE)
    case.script.append(("wait_accepted", 1400))
    case.reset_axi(3, REG_ID, REG_IRQ_ENABLE, 0x2)
    case.axi_read(REG_IRQ_ENABLE, 4, 0x6)
    case.axi_read(REG_FLIP_GAP, 5, 0xFFFF)
    case.finish()
    return case


def outcome_references(case, tags):
    """One settled transaction per tag, each with its own count, groups and outcome."""
    for position, tag in enumerate(tags):
        count = 2 + position
        keys = [case.fresh_key((position + i) % 8) for i in range(count)]
        if position % 3 == 2:
            # Reserved bit on the last record: discarded with what it staged
            for i, key in enumerate(keys):
                case.record(key, tag=tag, last=i == count - 1, reserved=(1 << 20) if i == count - 1 else 0)
        else:
            case.transaction([(key, 0xFFFF, position % 3 == 1 and i == count - 1) for i, key in enumerate(keys)],
                             tag=tag)
    case.wait_idle()


def build_registers():
    case = Case("registers", 9, 80000)
    case.axi_pressure(30)
    case.mark("register access")
    case.axi_read(REG_ID, ID_VALUE)
    case.script.append(("check_status", False))
    case.axi_read(REG_RTN_LATENCY, 4)
    case.axi_read(REG_FLIP_GAP, 0, 0xFFFF)
    case.script.append(("check_counters",))
    for value in (0, 1, 16, 0xFFFFFFFF):
        case.axi_write(REG_RTN_LATENCY, value)
    case.axi_read(REG_RTN_LATENCY, 4)
    for value in (2, 15, 4):
        case.axi_write(REG_RTN_LATENCY, value)
        case.axi_read(REG_RTN_LATENCY, value)
    case.axi_write(REG_FLIP_GAP, 0xABCD1234)
    case.axi_read(REG_FLIP_GAP, 0x1234, 0xFFFF)
    case.axi_write(REG_FLIP_GAP, 0)
    case.axi_write(REG_IRQ_ENABLE, 0xFFFFFFFF)
    case.axi_read(REG_IRQ_ENABLE, 0x6, 0x6)
    for address in (0x018, 0x044, 0x100, 0xFFC):
        case.axi_write(address, 0xFFFFFFFF)
        case.axi_read(address, 0)
    case.axi_write(REG_ID, 0, any_response=True)
    case.axi_read(REG_ID, ID_VALUE)
    case.axi_read(REG_OUTCOME_SELECT, 0)

    case.mark("rejection interrupt")
    case.background(100)
    case.transaction([(case.fresh_key(g), 0xFFFF, g == 4) for g in range(8)])
    case.background(40)
    case.wait_idle()
    case.script.append(("check_counters",))
    case.axi_write(REG_IRQ_STATUS, 2)
    case.script.append(("check_counters",))

    case.mark("protocol error interrupt")
    keys = [case.fresh_key() for _ in range(3)]
    for position, key in enumerate(keys):
        case.record(key, tag=9, last=position == 2, reserved=(1 << 40) if position == 1 else 0)
    case.background(40)
    case.wait_idle()
    case.script.append(("check_counters",))
    case.axi_write(REG_IRQ_ENABLE, 2)
    case.script.append(("check_counters",))
    case.axi_write(REG_IRQ_STATUS, 4)
    case.axi_write(REG_IRQ_ENABLE, 6)
    case.script.append(("check_counters",))

    case.mark("busy write, counter races")
    case.background(2500, max_size=4)
    case.stream()
    case.script.append(("wait_accepted", case.streamed - 2300))
    case.axi_write(REG_RTN_LATENCY, 9, busy=True)
    case.axi_read(REG_RTN_LATENCY, 4)
    case.axi_read(REG_STATUS, 1, 0x1)
    case.script.append(("read_race", 30))
    case.axi_write(REG_FLIPS, 0x77, busy=True)
    case.script.append(("read_race", 30))
    case.wait_idle()
    case.script.append(("check_flips_only",))

    case.mark("FLIP_GAP")
    case.axi_write(REG_FLIP_GAP, 40)
    case.background(600, max_size=3)
    case.wait_idle()
    case.axi_write(REG_FLIP_GAP, 0)

    case.mark("outcome window under traffic")
    references = list(range(48, 64))
    outcome_references(case, references)
    case.tag_limit = 48
    trial = 0
    # Bursts of one-record transactions keep descriptor A busy with closes, and B with retirements some
    # cycles later; fetches land before, inside and after the retirements, alone or behind another fetch.
    for burst in (24, 40, 64):
        for delay in (0, 6, 12, 18, 24, 30, 36, 44):
            for _ in range(burst):
                case.simple(1)
            tag = references[trial % 16]
            decoy = references[(trial + 5) % 16]
            case.outcome(tag, decoy, delay)
            case.wait_idle()
            trial += 1
        for wait in (0, 8, 16, 24, 32, 40, 52, 64):
            for _ in range(burst):
                case.simple(1)
            case.stream()
            case.script.append(("wait_cycles", wait))
            case.outcome(references[trial % 16])
            case.wait_idle()
            trial += 1

    case.tag_limit = 64

    case.mark("outcome of a reused tag")
    case.transaction([(case.fresh_key(g), 0xFFFF, False) for g in range(3)], tag=63)
    case.wait_idle()
    case.outcome(63)
    case.transaction([(case.fresh_key(g), 0xFFFF, g == 5) for g in range(2, 8)], tag=63)
    case.wait_idle()
    case.outcome(63, 62, 0)
    case.outcome(63, 63, 0)
    case.axi_read(REG_OUTCOME_SELECT, 63)
    case.outcome(62, 63, 0)
    case.axi_read(REG_OUTCOME_SELECT, 62)

    case.mark("counter clear")
    for address in COUNTER_REGS:
        case.axi_write(address, 0x5A5A5A5A)
        case.axi_read(address, 0)
    case.background(200)
    case.finish()
    return case


def build_exhaustion():
    case = Case("exhaustion", 10, 60000)
    case.mark("staging exhaustion")
    for _ in range(3):
        case.simple(600)
    case.background(100)
    case.mark("in-flight ID exhaustion")
    big = case.transaction([(case.fresh_key(), 0xFFFF, False) for _ in range(400)])
    big_keys = [case.records[big + i].key for i in range(400)]
    first = len(case.records)
    for _ in range(80):
        case.simple(1)
    for key in big_keys[::20]:
        case.transaction([(key, case.partial_mask(), False)])
    case.wait_idle()
    case.rate("after_long_walk", first, len(case.records) - 1)
    case.mark("tag exhaustion")
    case.axi_write(REG_FLIP_GAP, 250)
    for _ in range(100):
        case.simple(1)
    case.wait_idle()
    case.axi_write(REG_FLIP_GAP, 0)
    case.background(100)
    case.finish()
    return case


def build_fatal_restore():
    case = Case("fatal_restore", 11, 30000)
    case.background(200)
    case.wait_idle()
    case.mark("RESTORE rejected by a stage")
    first_fatal = case.fatal_key(0)
    case.transaction([(first_fatal, 0xFFFF, False), (case.fresh_key(2), 0xFFFF, False),
                      (case.fresh_key(5), 0xFFFF, True)])
    for _ in range(3):
        case.simple(1)
    case.stream()
    case.script.append(("expect_fatal", 300))
    case.script.append(("check_status", True))
    case.axi_write(REG_IRQ_STATUS, 7)
    case.script.append(("check_counters",))
    case.reset_core(16, lambda: case.background(300))
    case.wait_idle()

    case.mark("flip after rejected RESTORE")
    # The 24-record transaction closes its batch alone, and the next one, in the open batch, is rolled back.
    # FLIP_GAP after the first batch's flip holds the closed batch until the rollback has begun, and it then
    # flips once the last RESTORE is issued, which is the rejected one of the group 0 write. The version
    # change reaches the ports before or just after that RESTORE is answered. The gap is swept because the
    # window it must hit rests on the unit's timing.
    used = {first_fatal}
    for flip_gap in (48, 64, 80, 96, 112):
        case.axi_write(REG_FLIP_GAP, flip_gap)
        case.simple(2)
        case.transaction([(case.fresh_key(position % 8), 0xFFFF, False) for position in range(24)])
        fatal = case.fatal_key(0)
        assert fatal not in used, "each rejected RESTORE needs an entry of its own"
        used.add(fatal)
        writes = [(fatal, 0xFFFF, False)] + [(case.fresh_key(1 + position % 5), 0xFFFF, False) for position in range(10)]
        case.transaction(writes + [(case.fresh_key(6), 0xFFFF, True)])
        for _ in range(6):
            case.simple(2)
        case.stream()
        case.script.append(("expect_fatal", 300))
        case.script.append(("check_status", True))
        case.axi_write(REG_IRQ_STATUS, 7)
        case.script.append(("check_counters",))
        case.reset_core(16, lambda: case.background(40))
        case.wait_idle()
    case.script.append(("expect_event", EVENT_FATAL_FLIP, 1))
    case.finish()
    return case


# One-record transactions before the short walk, its length and the writer's gaps, with the blocked
# dependent's ID that each row reaches (N_INFLIGHT 16): 0 to 4 and 7; 3 and 7 to 9; 3 and 8 to 10; 3 to 6
# and 9; 3 to 6 and 10; 3 to 6 and 11; 3 to 6 and 12; 1, 2, 5, 6 and 13; 0 to 2, 4 and 14; 0 to 3 and 15
PENDING_WRITER_ROWS = ((1, 2, range(4, 9)), (4, 3, range(3, 7)), (5, 2, range(3, 6)), (6, 4, range(3, 8)),
                       (7, 3, range(3, 8)), (8, 2, range(3, 8)), (9, 2, range(6, 11)), (12, 2, range(15, 20)),
                       (12, 3, range(19, 23)), (13, 3, range(21, 25)))


def pending_writer_trial(case, length, gap, before):
    last_bank = [group % 4 for group in range(8)]

    def place(key):
        group = key >> 18
        last_bank[group] = (last_bank[group] + 1) % 4
        return last_bank[group]

    # Choose groups for the transactions between the aligner and the writer, three of them after the short one
    pattern = (0, 4, 1, 5, 0, 4, 2, 6, 0, 4, 1, 5, 3, 7, 2, 6)
    groups = [pattern[position % len(pattern)] for position in range(before + length + 3)]

    # Align every group on bank 3; the twelve group 7 records only lengthen the walk
    aligner = []
    for group in range(8):
        aligner += [case.fresh_key(group) for _ in range((3 - groups.count(group) - group % 4) % 4)]
    aligner += [case.fresh_key(7) for _ in range(12)]
    case.transaction([(key, 0xFFFF, False) for key in aligner])

    # Queue one-record transactions, a short one whose walk holds the pick, and three more
    between = [case.fresh_key(group) for group in groups]
    for key in between[:before]:
        case.transaction([(key, 0xFFFF, False)])
    case.transaction([(key, 0xFFFF, False) for key in between[before:before + length]])
    for key in between[before + length:]:
        case.transaction([(key, 0xFFFF, False)])
    for key in aligner + between:
        place(key)
    assert last_bank == [3] * 8

    # Write one record per group, all in bank 0, and let the third evict the first into the filter
    sets = {checker_set(key) for key in aligner + between}
    evicted = case.key_where(1, lambda key: filter_position0(key) == 174 and checker_set(key) not in sets)
    mates = [case.key_where(group, lambda key: checker_set(key) == checker_set(evicted)) for group in (3, 5)]
    keys = [evicted] + mates + [case.fresh_key(group) for group in (0, 2, 4, 6, 7)]
    case.transaction([(key, 0xFFFF, False) for key in keys], gap=gap)
    assert all(place(key) == 0 for key in keys)

    # Depend on the writer, first through the filter alone
    for key in keys[:6]:
        case.transaction([(key, case.partial_mask(), False)])


# Cycles from a transaction's last record to its first write in an idle unit
ISSUE_LAG = 15
GAP_TRIALS = (0, 4, 10, 14, 18, 22, 26, 30)


def disjoint_issue_trial(case, gap):
    """A writer whose tail headers share one bank, then one-record transactions that share no set with it."""
    last_bank = [group % 4 for group in range(8)]

    def place(key):
        group = key >> 18
        last_bank[group] = (last_bank[group] + 1) % 4
        return last_bank[group]

    # Align every group on bank 3 with one transaction
    aligner = []
    for group in range(8):
        aligner += [case.fresh_key(group) for _ in range(3 - group % 4)]
    case.transaction([(key, 0xFFFF, False) for key in aligner])
    for key in aligner:
        place(key)
    assert last_bank == [3] * 8

    # Write one record per group in bank 0, each key in a set of its own
    sets = {checker_set(key) for key in aligner}
    keys = []
    for group in range(8):
        keys.append(case.key_where(group, lambda key: checker_set(key) not in sets))
        sets.add(checker_set(keys[-1]))
    case.transaction([(key, 0xFFFF, False) for key in keys], gap=gap)
    assert all(place(key) == 0 for key in keys)

    # Follow with disjoint one-record transactions, which may pass the pending writer
    first = len(case.records)
    for group in (1, 2, 3, 5, 6, 7):
        key = case.key_where(group, lambda key: checker_set(key) not in sets)
        sets.add(checker_set(key))
        case.transaction([(key, 0xFFFF, False)])
    return first, len(case.records) - first


def pool_full_trial(case, gap):
    """Returns the first record and the count of the transaction that must find the header pool full."""
    # Bring every group's last bank to 0, from rst_n's bank g mod 4
    aligner = []
    for group in range(8):
        aligner += [case.fresh_key(group) for _ in range(-group % 4)]
    case.transaction([(key, 0xFFFF, False) for key in aligner])

    # Put three records of each group in banks 1 to 3, so that this walk never reads bank 0, after the
    # aligner's walk has ended
    case.transaction([(case.fresh_key(group), 0xFFFF, False) for _ in range(3) for group in range(8)], gap=40)

    # Put one record of each group in bank 0, whose walk then reads header bank 0 for eight cycles
    case.transaction([(case.fresh_key(group), 0xFFFF, False) for group in range(8)])

    # Close eight tails in bank 0 as that walk begins
    case.transaction([(case.fresh_key(group), 0xFFFF, False) for _ in range(4) for group in range(8)], gap=gap)

    # Replace the waiting tails and link two records of each group, which needs more than the six shared
    # entries while bank 0 is read
    first = len(case.records)
    case.transaction([(case.fresh_key(group), 0xFFFF, False) for group in range(8) for _ in range(2)])
    case.transaction([(case.fresh_key(group), 0xFFFF, False) for group in range(8)])
    return first, 16


def build_dependency_ordering():
    case = Case("dependency_ordering", 12, 100000)
    case.mark("32 records ending in group 7")
    for turn in range(6):
        writes = [(case.fresh_key(g), 0xFFFF, False) for g in range(7)]
        writes += [(case.fresh_key(7), 0xFFFF, False) for _ in range(25)]
        case.transaction(writes)
        case.transaction([(writes[turn][0], 0x0F0F, False)])
        case.transaction([(writes[31 - turn][0], 0xF0F0, False)])
    case.mark("eight groups and dependent")
    for turn in range(12):
        keys = [case.fresh_key(g) for g in range(8) for _ in range(2)]
        case.transaction([(key, 0xFFFF, False) for key in keys])
        dependent = [(keys[2 * (turn % 8) + turn % 2], 0xFFFF, False)]
        independent = [(case.fresh_key(), 0xFFFF, False)]
        if turn % 2:
            case.transaction(independent)
            case.transaction(dependent)
        else:
            case.transaction(dependent)
            case.transaction(independent)
    case.mark("writer issue at lookup")
    for gap in range(24):
        writer = case.simple(1 + gap % 6)
        key = case.records[len(case.records) - 1].key
        case.transaction([(key, case.partial_mask(), False)], gap=gap)
    case.mark("last-writer evictions")
    for _ in range(2):
        big = case.simple(300)
        keys = [case.records[big + i].key for i in range(300)]
        for key in keys[::15]:
            case.transaction([(key, case.partial_mask(), False)])
        for _ in range(100):
            case.simple(1)
        for key in keys[7::29]:
            case.transaction([(key, case.partial_mask(), False)])
    case.wait_idle()

    case.mark("pending writer after rst_n")
    # Each trial starts from rst_n, so that the banks, the free IDs and the active filter half are known.
    # The writer's eight records then share one bank, and its eight tail headers keep it pending for eight
    # cycles while its dependents become ready and a short walk holds the pick. The number of one-record
    # transactions queued before the short walk sets which IDs the dependents get, and each row of the
    # sweep moves the hold across the window for its IDs, so that every ID is held blocked in some trial.
    # The first dependent finds its writer only in filter half 0, on position 174 of the first bank, where
    # the mutation check's draw inverts a bit.
    for before, length, gaps in PENDING_WRITER_ROWS:
        for gap in gaps:
            case.reset_core(16, lambda: pending_writer_trial(case, length, gap, before))
            case.wait_idle()

    case.mark("header pool full after rst_n")
    # The gap before the closing transaction moves its close across the walk of bank 0. Ingest must stop
    # while the pool is full, which shows as records waiting for upd_ready, in some trial.
    for gap in range(6):
        trial = []
        case.reset_core(16, lambda: trial.append(pool_full_trial(case, gap)))
        case.watch_stalls(*trial[0])
        case.wait_idle()
    case.script.append(("expect_event", EVENT_INGEST_HELD, 1))

    case.mark("disjoint issue after rst_n")
    # From rst_n the last-writer table and the recency filter are empty, and no two keys of a trial share a
    # set, so no transaction can depend on another. The ports must then stay busy from the cycle in which a
    # follower is ready until it is issued, and a follower must pass the writer in some trial.
    for gap in GAP_TRIALS:
        trial = []
        case.reset_core(16, lambda: trial.append(disjoint_issue_trial(case, gap)))
        case.wait_idle()
        case.check_gap(trial[0][0], trial[0][1], ISSUE_LAG)
    case.script.append(("expect_event", EVENT_WRITER_PASSED, 1))
    case.finish()
    return case


BUILDERS = (build_workload, build_short_transactions, build_record_patterns, build_max_length, build_rollback,
            build_protocol_errors, build_core_reset, build_axi_reset, build_registers, build_exhaustion,
            build_fatal_restore, build_dependency_ordering)


def hex_lines(words, digits):
    return "".join("%0*x\n" % (digits, word) for word in words)


def write_case(case, directory):
    model = Model(case)
    model.run()
    records = [record.word() for record in case.records]
    transactions = [transaction.word(case.records) for transaction in model.transactions]
    image = [value | (key << 128) | (int(known) << 149) for key, known, value in model.final_image()]
    header = pack_fields([CMD_HEADER, len(records), len(transactions), len(image), case.cycle_limit,
                          len(model.commands) + 1])
    banner = "// Generated by model/tcu_ref.py --write-cases; do not edit.\n"
    files = (("commands", [header] + model.commands, 64), ("records", records, 88),
             ("transactions", transactions, 32), ("image", image, 40))
    for suffix, words, digits in files:
        with open(os.path.join(directory, "%s.%s.hex" % (case.name, suffix)), "w") as handle:
            handle.write(banner + hex_lines(words, digits))
    return model


def main():
    parser = argparse.ArgumentParser(description="Ivinghoe-TCU reference model and test case writer")
    parser.add_argument("--write-cases", action="store_true", help="write every run's files into tests/cases")
    parser.add_argument("--directory", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--only", help="write one run")
    arguments = parser.parse_args()
    if not arguments.write_cases:
        parser.print_help()
        return 1
    names = {0: "", COMMITTED: "committed", REJECTED: "rejected", DISCARDED: "discarded",
             INDETERMINATE: "indeterminate", LOST: "lost"}
    for builder in BUILDERS:
        case = builder()
        if arguments.only and case.name != arguments.only:
            continue
        model = write_case(case, arguments.directory)
        summary = ", ".join("%d %s" % (count, names[outcome])
                            for outcome, count in sorted(model.outcome_summary().items()))
        print("%-20s %6d records, %5d commands: %s" % (case.name, len(case.records), len(model.commands), summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
