"""Hazard table of one slice, edge by edge."""

from dataclasses import dataclass, field

ENTRIES = 16
FORWARD_SLOTS = 4
REPLY_LATENCY = 4
READ_DELAY = 4

REPLY_CLEAR = 0
REPLY_HOLD = 1
REPLY_FORWARD = 2

SOURCE_READ = "rd"
SOURCE_WRITE = "wr"
SOURCE_VICTIM = "vic"
SOURCES = (SOURCE_READ, SOURCE_WRITE, SOURCE_VICTIM)

STATUS_OK = 0
STATUS_KEY_INVALID = 2


class HazardError(Exception):
    """An event that the hazard rules forbid at this edge."""


@dataclass
class Entry:
    index: int
    address: int
    key: int
    tag: int
    allocated: int
    order: int
    key_epoch: int
    predecessor: "Entry" = None
    successor: "Entry" = None
    read_issued: bool = False
    data_taken: bool = False
    status: int = None
    merged: bool = False
    plaintext: object = None
    written_back: bool = False
    successor_served: bool = False
    completion_sent: bool = False
    forwards_pending: int = 0
    last_match: int = None

    @property
    def failed(self):
        return self.status is not None and self.status != STATUS_OK

    @property
    def open(self):
        # neither written back nor failed, so lookups still see it
        return not self.written_back and not self.failed


@dataclass
class Lookup:
    source: str
    address: int
    key: int = None
    tag: int = None


@dataclass
class Reply:
    source: str
    reply: int
    sampled: int
    tag: int = None
    entry: int = None


@dataclass
class Forward:
    tag: int
    entry: int
    plaintext: object


@dataclass
class EdgeResult:
    replies: list = field(default_factory=list)
    freed: list = field(default_factory=list)
    allocated: int = None
    chained_to: int = None
    data_taken: list = field(default_factory=list)
    data_dropped: list = field(default_factory=list)


class HazardTable:
    """Hazard rules of one slice.

    Call the event methods for one clock edge, then clock(). Events of one edge
    take effect in this order: frees decided at the previous edge, datapath
    events, key write, allocation, lookups. A lookup is decided on the table as
    it stands after the allocation of its own edge, and its reply is due
    REPLY_LATENCY edges later.
    """

    def __init__(self, entries=ENTRIES, forward_slots=FORWARD_SLOTS):
        self.size = entries
        self.forward_slots = forward_slots
        self.edge = 0
        self.reset()

    def reset(self):
        """Core reset: drop entries, queues, lookups in flight and this edge's events."""
        self.slots = [None] * self.size
        self.allocations = 0
        self.key_epoch = 0
        self.key_write_waiting = False
        self.forward_queue = []
        self.in_flight = []
        self.to_free = []
        self._pending = []
        self._allocation = None
        self._lookups = []

    # queries
    def live(self):
        return [e for e in self.slots if e is not None]

    def entry(self, index):
        found = self.slots[index]
        if found is None:
            raise HazardError("entry %d is not live" % index)
        return found

    def line_entries(self, address):
        return sorted((e for e in self.live() if e.address == address), key=lambda e: e.order)

    def request_ready(self):
        return not self.key_write_waiting and any(e is None for e in self.slots)

    def forward_slot_free(self):
        return len(self.forward_queue) < self.forward_slots

    def read_allowed(self, index):
        entry = self.entry(index)
        if entry.predecessor is not None or entry.read_issued:
            return False
        if self.edge < entry.allocated + READ_DELAY:
            return False
        older = [e for e in self.line_entries(entry.address) if e.order < entry.order]
        return all(e.written_back or e.failed for e in older)

    # events of the current edge
    def allocate(self, address, key, tag, index=None):
        if self._allocation is not None:
            raise HazardError("two allocations at one edge")
        self._allocation = (address, key, tag, index)

    def issue_read(self, index):
        self._pending.append(("read", index))

    def return_data(self, index):
        """Old-line data for entry index, taken only if the entry waits for it."""
        self._pending.append(("data", index))

    def check(self, index, status):
        self._pending.append(("check", index, status))

    def merge(self, index, plaintext=None):
        self._pending.append(("merge", index, plaintext))

    def take_from_predecessor(self, index):
        self._pending.append(("take", index))

    def accept_writeback(self, index):
        self._pending.append(("writeback", index))

    def send_completion(self, index):
        self._pending.append(("completion", index))

    def send_forward(self):
        self._pending.append(("forward",))

    def accept_key_write(self):
        self._pending.append(("key_accept",))

    def apply_key_write(self):
        self._pending.append(("key_apply",))

    def lookup(self, source, address, key=None, tag=None):
        if source not in SOURCES:
            raise HazardError("unknown lookup source %r" % source)
        if any(pending.source == source for pending in self._lookups):
            raise HazardError("two %s lookups at one edge" % source)
        self._lookups.append(Lookup(source, address, key, tag))

    # edge processing
    def clock(self):
        result = EdgeResult()

        # free what was decided at the previous edge
        for index in self.to_free:
            self.slots[index] = None
            result.freed.append(index)
        self.to_free = []

        for event in self._pending:
            self._apply(event, result)
        self._pending = []

        if self._allocation is not None:
            self._allocate(result, *self._allocation)
            self._allocation = None

        for request in self._lookups:
            self.in_flight.append((self.edge + REPLY_LATENCY, self._decide(request)))
        self._lookups = []

        due = [reply for when, reply in self.in_flight if when == self.edge]
        self.in_flight = [(when, reply) for when, reply in self.in_flight if when > self.edge]
        result.replies = due

        self.to_free = [e.index for e in self.live() if self._freeable(e)]
        self.edge += 1
        return result

    def _apply(self, event, result):
        kind = event[0]
        if kind == "read":
            if not self.read_allowed(event[1]):
                raise HazardError("old-line read of entry %d not allowed at edge %d"
                                  % (event[1], self.edge))
            self.entry(event[1]).read_issued = True
        elif kind == "data":
            entry = self.slots[event[1]]
            waiting = entry is not None and entry.read_issued and not entry.data_taken
            if waiting:
                entry.data_taken = True
                result.data_taken.append(event[1])
            else:
                result.data_dropped.append(event[1])
        elif kind == "check":
            entry = self.entry(event[1])
            if entry.predecessor is not None or entry.status is not None:
                raise HazardError("entry %d cannot be checked" % entry.index)
            if not entry.data_taken and event[2] != STATUS_KEY_INVALID:
                raise HazardError("entry %d checked without its old line" % entry.index)
            entry.status = event[2]
        elif kind == "merge":
            entry = self.entry(event[1])
            if entry.status != STATUS_OK:
                raise HazardError("entry %d merged without a passed check" % entry.index)
            entry.merged = True
            entry.plaintext = event[2]
        elif kind == "take":
            self._take(self.entry(event[1]))
        elif kind == "writeback":
            self._writeback(self.entry(event[1]))
        elif kind == "completion":
            entry = self.entry(event[1])
            if not (entry.written_back or entry.failed) or entry.completion_sent:
                raise HazardError("completion of entry %d before its write-back" % entry.index)
            entry.completion_sent = True
        elif kind == "forward":
            if not self.forward_queue:
                raise HazardError("forward sent with an empty forward queue")
            sent = self.forward_queue.pop(0)
            self.slots[sent.entry].forwards_pending -= 1
        elif kind == "key_accept":
            if self.key_write_waiting:
                raise HazardError("second key write while one waits")
            self.key_write_waiting = True
        elif kind == "key_apply":
            if not self.key_write_waiting or self.live():
                raise HazardError("key write applied with entries live")
            self.key_write_waiting = False
            self.key_epoch += 1

    def _take(self, entry):
        older = entry.predecessor
        if older is None or older.successor_served:
            raise HazardError("entry %d has nothing to take" % entry.index)
        if older.failed:
            entry.status = older.status
        elif older.merged:
            entry.status = STATUS_OK
        else:
            raise HazardError("entry %d took before its predecessor merged" % entry.index)
        older.successor_served = True

    def _writeback(self, entry):
        if not entry.merged or entry.written_back:
            raise HazardError("write-back of entry %d before its merge" % entry.index)
        for other in self.line_entries(entry.address):
            if other.order < entry.order and other.open:
                raise HazardError("write-back of entry %d overtakes entry %d"
                                  % (entry.index, other.index))
        entry.written_back = True

    def _allocate(self, result, address, key, tag, index):
        if not self.request_ready():
            raise HazardError("allocation while the table is full or a key write waits")
        if index is None:
            index = self.slots.index(None)
        elif self.slots[index] is not None:
            raise HazardError("entry %d is live" % index)

        entry = Entry(index, address, key, tag, self.edge, self.allocations, self.key_epoch)
        self.allocations += 1

        # chain only to an open youngest entry with the same key and no key write since
        line = self.line_entries(address)
        if line:
            youngest = line[-1]
            if youngest.open and youngest.key == key and youngest.key_epoch == self.key_epoch:
                entry.predecessor = youngest
                youngest.successor = entry
                result.chained_to = youngest.index

        self.slots[index] = entry
        result.allocated = index

    def _decide(self, request):
        line = self.line_entries(request.address)
        for entry in line:
            entry.last_match = self.edge
        open_entries = [e for e in line if e.open]
        reply = Reply(request.source, REPLY_CLEAR, self.edge, request.tag)
        if not open_entries:
            return reply

        reply.reply = REPLY_HOLD
        if request.source != SOURCE_READ:
            return reply

        youngest = open_entries[-1]
        reply.entry = youngest.index
        if youngest.merged and youngest.key == request.key and self.forward_slot_free():
            reply.reply = REPLY_FORWARD
            youngest.forwards_pending += 1
            self.forward_queue.append(Forward(request.tag, youngest.index, youngest.plaintext))
        return reply

    def _freeable(self, entry):
        if not entry.completion_sent or entry.forwards_pending:
            return False
        if entry.successor is not None and not entry.successor_served:
            return False

        # a lookup that matched the entry holds it until its reply has been given
        return entry.last_match is None or self.edge >= entry.last_match + REPLY_LATENCY - 1


def replay(trace, table=None, extra_edges=REPLY_LATENCY):
    """Run (edge, method, *args) events edge by edge and collect every result."""
    table = table or HazardTable()
    by_edge = {}
    for edge, name, *args in trace:
        by_edge.setdefault(edge, []).append((name, args))
    last_edge = max(by_edge) if by_edge else 0

    results = []
    while table.edge <= last_edge + extra_edges:
        for name, args in by_edge.get(table.edge, []):
            getattr(table, name)(*args)
        results.append(table.clock())
    return table, results
