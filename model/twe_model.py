"""Reference model of Haar-TWE at the level of doc/interface.rst.

Each shard is kept as its node store (doubly linked lists with heads), and
every operation computes its writes from one snapshot of the words it reads,
as the link pipeline does. Time is counted in ticks and operations, not in
clock cycles.
"""

from collections import deque
from dataclasses import dataclass, replace

HANDLE_BITS = 13
HANDLE_MASK = (1 << HANDLE_BITS) - 1
SHARDS = 8
NODES = 1024
FINE_SLOTS = 256
COARSE_SLOTS = 64
WHEEL = 1 << 14
PENDING_MAX = 255
TIMEOUT_MAX = 16383
QUEUE_DEPTH = 8
EXP_CREDITS = 4
WAITING_ENTRIES = 2
HOLD_TAIL = 11
INGRESS_DEPTH = 2
OUTPUT_BUFFER = 2
DIVIDER_RESET = 156249

CMD_INSERT, CMD_REFRESH, CMD_DELETE, CMD_CONFIG = 1, 2, 3, 4
REQ_INSERT, REQ_REFRESH, REQ_DELETE = 0, 1, 2
REASON_TIMEOUT, REASON_DELETE = 0, 1
FINE, COARSE = 0, 1
NIL = None


# Handle hash

def _rotl5(value):
    return ((value << 5) | (value >> 8)) & HANDLE_MASK


def _rotr5(value):
    return ((value >> 5) | (value << 8)) & HANDLE_MASK


def twe_hash(handle):
    mixed = handle ^ (handle >> 7)
    turned = _rotl5(mixed)
    return (turned ^ (turned << 4)) & HANDLE_MASK


def twe_unhash(hashed):
    turned = (hashed ^ (hashed << 4) ^ (hashed << 8) ^ (hashed << 12)) & HANDLE_MASK
    mixed = _rotr5(turned)
    return mixed ^ (mixed >> 7)


# Formats

def command_word(opcode, handle=0, timeout=0, record=0):
    return (opcode << 61) | (handle << 48) | (timeout << 34) | record


def config_word(register, value):
    return (CMD_CONFIG << 61) | (register << 48) | (value & 0xFFFFFFFF)


def delete_word(reason, handle, record):
    return (reason << 47) | (handle << 34) | record


def split_delete_word(word):
    return (word >> 47) & 1, (word >> 34) & HANDLE_MASK, word & ((1 << 34) - 1)


# Deadline placement

@dataclass(frozen=True)
class Placement:
    deadline: int
    level: int
    slot: int
    residual: int
    shortened: int


def reach(wheel_time, cascading):
    if cascading:
        return 16383
    return 16639 - (wheel_time & 0xFF)


def place(wheel_time, pending, timeout, cascading):
    timeout = max(timeout, 1)
    span = min(pending + timeout, reach(wheel_time, cascading))
    deadline = (wheel_time + span) % WHEEL
    shortened = pending + timeout - span
    if (wheel_time & 0xFF) + span < FINE_SLOTS:
        return Placement(deadline, FINE, deadline & 0xFF, 0, shortened)
    return Placement(deadline, COARSE, deadline >> 8, deadline & 0xFF, shortened)


def due_offset(wheel_time, pending, timeout, cascading):
    """Ticks after admission at which the flow is due."""
    span = min(pending + max(timeout, 1), reach(wheel_time, cascading))
    return span - pending


def due_window(timeout, pending_max=PENDING_MAX):
    """Earliest and latest due tick over every wheel position and backlog."""
    offsets = [due_offset(position, pending, timeout, cascading)
               for cascading in (False, True)
               for position in ((0,) if cascading else range(FINE_SLOTS))
               for pending in range(pending_max + 1)]
    return min(offsets), max(offsets)


# Shard

@dataclass(frozen=True)
class Node:
    live: bool = False
    next: object = NIL
    prev: object = NIL
    level: int = FINE
    slot: int = 0
    residual: int = 0
    record: int = 0
    deleted: bool = False


@dataclass
class Expiry:
    reason: int
    index: int
    record: int
    tick: int


class Shard:
    """One shard: wheel state, node store, heads, queue and expiry credits."""

    def __init__(self, placement=place, same_list_rule=True):
        self.placement = placement
        self.same_list_rule = same_list_rule
        self.reset()

    def reset(self):
        self.wheel_time = 0
        self.pending = 0
        self.cascading = False
        self.nodes = [Node() for _ in range(NODES)]
        self.heads = {(FINE, slot): NIL for slot in range(FINE_SLOTS)}
        self.heads.update({(COARSE, slot): NIL for slot in range(COARSE_SLOTS)})
        self.queue = deque()
        self.credits = EXP_CREDITS
        self.sent = []
        self.ticks_received = 0
        self.ticks_lost = 0
        self.admitted_at = {}
        self.parked = 0
        self.waiting = {}
        self.hold_tail = 0

    # ticks

    def tick(self):
        self.ticks_received += 1
        if self.pending == PENDING_MAX:
            self.ticks_lost += 1
        else:
            self.pending += 1

    # node store access, each operation writes whole words built from its reads

    def _write(self, writes):
        for key, value in writes:
            if key[0] == 'node':
                self.nodes[key[1]] = value
            else:
                self.heads[key[1]] = value

    def _unlink_writes(self, index, word, lists_read):
        writes = []
        if word.prev is NIL:
            writes.append((('head', (word.level, word.slot)), word.next))
        else:
            writes.append((('node', word.prev), replace(lists_read[word.prev], next=word.next)))
        if word.next is not NIL:
            writes.append((('node', word.next), replace(lists_read[word.next], prev=word.prev)))
        return writes

    def _move(self, index, word, target, record=None, deleted=False):
        level, slot, residual = target
        new_list = (level, slot)
        old_list = (word.level, word.slot)
        if word.live and old_list == new_list and self.same_list_rule:
            fields = {'residual': residual, 'deleted': deleted}
            if record is not None:
                fields['record'] = record
            self._write([(('node', index), replace(word, **fields))])
            return
        head = self.heads[new_list]
        reads = {n: self.nodes[n] for n in (word.prev, word.next, head) if n is not NIL}
        writes = self._unlink_writes(index, word, reads) if word.live else []
        if head is not NIL:
            writes.append((('node', head), replace(reads[head], prev=index)))
        moved = replace(word, live=True, next=head, prev=NIL, level=level, slot=slot,
                        residual=residual, record=word.record if record is None else record,
                        deleted=deleted)
        writes.append((('node', index), moved))
        writes.append((('head', new_list), index))
        self._write(writes)

    def _free(self, index, word):
        if word.deleted:
            self.parked -= 1
        reads = {n: self.nodes[n] for n in (word.prev, word.next) if n is not NIL}
        writes = self._unlink_writes(index, word, reads)
        writes.append((('node', index), Node(record=word.record)))
        self._write(writes)

    def _emit(self, reason, index, record):
        self.credits -= 1
        self.sent.append(Expiry(reason, index, record, self.ticks_received))

    # commands

    def request(self, op, index, timeout=1, record=0):
        if not self.has_room():
            raise OverflowError('request without a credit')
        self.queue.append((op, index, max(timeout, 1), record))

    def has_room(self):
        """The queue's eight entries and the command register."""
        return len(self.queue) < QUEUE_DEPTH + 1

    def held(self):
        """Whether the command at the head is held in the command register."""
        if not self.queue:
            return False
        op, index = self.queue[0][:2]
        if op == REQ_DELETE:
            return index in self.waiting
        if op == REQ_INSERT:
            return index not in self.waiting and len(self.waiting) >= WAITING_ENTRIES
        return False

    def holding(self):
        """Whether the popper may not advance T."""
        return self.held() or self.hold_tail > 0

    def admit_command(self):
        """Admit the oldest queued command; False if none or it is held."""
        if not self.queue:
            return False
        # After a hold, T stays until eleven commands have left the register
        # (every command of the shard accepted during the hold) or none is left.
        if self.held():
            self.hold_tail = HOLD_TAIL
            return False
        op, index, timeout, record = self.queue.popleft()
        if self.hold_tail:
            self.hold_tail -= 1
        if not self.queue:
            self.hold_tail = 0
        word = self.nodes[index]

        # Waiting insert: a refresh or insert of its handle updates the entry
        if index in self.waiting and op in (REQ_INSERT, REQ_REFRESH):
            spot = self.placement(self.wheel_time, self.pending, timeout, self.cascading)
            kept = self.waiting[index][1]
            self.waiting[index] = (spot, record if op == REQ_INSERT else kept)
            self.admitted_at[index] = (self.ticks_received, spot)
            return True

        live = word.live and not word.deleted
        if op in (REQ_INSERT, REQ_REFRESH):
            if op == REQ_REFRESH and not live:
                return True
            spot = self.placement(self.wheel_time, self.pending, timeout, self.cascading)
            self.admitted_at[index] = (self.ticks_received, spot)
            if op == REQ_INSERT and word.deleted:
                if len(self.waiting) >= WAITING_ENTRIES:
                    raise OverflowError('no free waiting-insert entry')
                self.waiting[index] = (spot, record)
                return True
            self._move(index, word, (spot.level, spot.slot, spot.residual),
                       record if op == REQ_INSERT else None)
        elif op == REQ_DELETE and live and self.credits:
            self._emit(REASON_DELETE, index, word.record)
            self._free(index, word)
        elif op == REQ_DELETE and live:
            self._park(index, word)
        return True

    def _park(self, index, word):
        """A delete without a credit: the flow goes to the head of slot T, marked deleted."""
        self.parked += 1
        self._move(index, word, (FINE, self.wheel_time & 0xFF, 0), deleted=True)

    # popper

    def popper_step(self):
        """One popper action: a cascade move, a pop or an advance of T."""
        if self.cascading:
            coarse = (COARSE, self.wheel_time >> 8)
            index = self.heads[coarse]
            if index is NIL:
                self.cascading = False
                return True
            word = self.nodes[index]
            self._move(index, word, (FINE, word.residual, 0))
            if self.heads[coarse] is NIL:
                self.cascading = False
            return True
        index = self.heads[(FINE, self.wheel_time & 0xFF)]
        if index is not NIL:
            if self.credits == 0:
                return False
            word = self.nodes[index]
            if word.deleted and index in self.waiting:
                self._complete(index, word)
                return True
            self._emit(REASON_DELETE if word.deleted else REASON_TIMEOUT, index, word.record)
            self._free(index, word)
            return True
        if self.pending == 0 or self.holding():
            return False
        self.wheel_time = (self.wheel_time + 1) % WHEEL
        self.pending -= 1
        if self.wheel_time & 0xFF == 0:
            self.cascading = self.heads[(COARSE, self.wheel_time >> 8)] is not NIL
        return True

    def _complete(self, index, word):
        """Pop of a parked flow with a waiting insert: old record out, flow linked live."""
        spot, record = self.waiting.pop(index)
        self._emit(REASON_DELETE, index, word.record)
        self.parked -= 1
        self._move(index, word, (spot.level, spot.slot, spot.residual), record)

    def settle(self, limit=1_000_000):
        """Admit every queued command, then run the popper until it stops."""
        for _ in range(limit):
            if not (self.admit_command() or self.popper_step()):
                return
        raise RuntimeError('shard did not settle')

    def return_credit(self):
        self.credits += 1

    # checks

    def check_lists(self):
        """Every live node is on exactly the list its word names, once."""
        seen = set()
        for (level, slot), head in self.heads.items():
            previous, index, steps = NIL, head, 0
            while index is not NIL:
                word = self.nodes[index]
                assert word.live, f'free node {index} on list {(level, slot)}'
                assert (word.level, word.slot) == (level, slot), f'node {index} on wrong list'
                assert word.prev == previous, f'node {index} has a stale prev'
                assert index not in seen, f'node {index} seen twice'
                seen.add(index)
                previous, index, steps = index, word.next, steps + 1
                assert steps <= NODES, f'loop on list {(level, slot)}'
        live = {i for i, word in enumerate(self.nodes) if word.live}
        assert live == seen, f'live nodes off every list: {sorted(live - seen)[:8]}'
        deleted = [i for i in live if self.nodes[i].deleted]
        assert len(deleted) == self.parked, 'parked count differs from the marked flows'
        for index in deleted:
            word = self.nodes[index]
            assert (word.level, word.slot) == (FINE, self.wheel_time & 0xFF), \
                f'deleted flow {index} off the draining slot'
        assert set(self.waiting) <= set(deleted), 'waiting insert of a flow not parked'
        assert len(self.waiting) <= WAITING_ENTRIES


# Block

class Block:
    """The top: ingress decode, hash, configuration, ticks and the merge."""

    def __init__(self, **shard_options):
        self.shards = [Shard(**shard_options) for _ in range(SHARDS)]
        self.reset()

    def reset(self):
        for shard in self.shards:
            shard.reset()
        self.divider = DIVIDER_RESET
        self.enable = 1
        self.steps = 0
        self.buffers = [deque() for _ in range(SHARDS)]
        self.output = deque()
        self.records = []
        self.pointer = 0
        self.del_ready = True
        self.ingress = deque()

    def accept(self, word):
        """Take a command at the port; the port stays closed while the ingress is full."""
        if len(self.ingress) >= INGRESS_DEPTH:
            self.settle()
            if len(self.ingress) >= INGRESS_DEPTH:
                raise RuntimeError('command port stays closed')
        opcode = (word >> 61) & 7
        if opcode in (CMD_INSERT, CMD_REFRESH, CMD_DELETE, CMD_CONFIG):
            self.ingress.append(word)
        self._dispatch()

    def _target(self, word):
        """Shard of a flow command, None for a configure command."""
        if (word >> 61) & 7 == CMD_CONFIG:
            return None
        return twe_hash((word >> 48) & HANDLE_MASK) >> 10

    def _send(self, word):
        opcode = (word >> 61) & 7
        if opcode == CMD_CONFIG:
            register = (word >> 48) & 0x1F
            if register == 0:
                self.divider = word & 0xFFFFFF
                self.steps = 0
            elif register == 1:
                self.enable = word & 1
            return
        hashed = twe_hash((word >> 48) & HANDLE_MASK)
        timeout = max((word >> 34) & TIMEOUT_MAX, 1)
        op = {CMD_INSERT: REQ_INSERT, CMD_REFRESH: REQ_REFRESH, CMD_DELETE: REQ_DELETE}[opcode]
        self.shards[hashed >> 10].request(op, hashed & 0x3FF, timeout, word & ((1 << 34) - 1))

    def _ready(self, word):
        target = self._target(word)
        return target is None or self.shards[target].has_room()

    def _dispatch(self):
        """Ingress: the head leaves with a credit, and a second command for another
        shard with a credit passes a head that waits."""
        moved = False
        while self.ingress:
            head = self.ingress[0]
            if self._ready(head):
                self._send(self.ingress.popleft())
                moved = True
                continue
            if len(self.ingress) > 1:
                second = self.ingress[1]
                target = self._target(second)
                if target is not None and target != self._target(head) and self._ready(second):
                    del self.ingress[1]
                    self._send(second)
                    moved = True
                    continue
            return moved
        return moved

    def timebase_step(self, count=1):
        for _ in range(count):
            if not self.enable:
                continue
            self.steps += 1
            if self.steps == self.divider + 1:
                self.steps = 0
                self.tick()

    def tick(self):
        for shard in self.shards:
            shard.tick()

    def _merge(self):
        moved = False
        for number, shard in enumerate(self.shards):
            while shard.sent:
                self.buffers[number].append(shard.sent.pop(0))
        while True:
            if self.del_ready and self.output:
                self.records.append(self.output.popleft())
                moved = True
                continue
            if len(self.output) >= OUTPUT_BUFFER:
                return moved
            for offset in range(SHARDS):
                number = (self.pointer + offset) % SHARDS
                if self.buffers[number]:
                    break
            else:
                return moved
            expiry = self.buffers[number].popleft()
            self.shards[number].return_credit()
            handle = twe_unhash((number << 10) | expiry.index)
            self.output.append(delete_word(expiry.reason, handle, expiry.record))
            self.pointer = (number + 1) % SHARDS
            moved = True

    def settle(self, limit=100_000):
        # One shard action at a time, so that credits come back between them
        for _ in range(limit):
            moved = self._dispatch()
            for shard in self.shards:
                moved = shard.admit_command() or shard.popper_step() or moved
                moved = self._merge() or moved
            if not moved:
                return
        raise RuntimeError('block did not settle')

    def take_records(self):
        records, self.records = self.records, []
        return records
