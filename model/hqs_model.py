import math
from collections import deque
from dataclasses import dataclass, field

TIME_BITS = 24
TIME_MASK = (1 << TIME_BITS) - 1
AGE_PERIOD = 1 << 22
DEBT_LIMIT = (1 << 23) - 1
SLOTS = 64
MAX_LAP = 15
QUEUES = 4
SUBSCRIBERS = 256
FRAME = 3
CORE_HZ = 893e6
GRANT_BUFFER = 4
CREDIT_UNIT = 256


# PROFILE WORD

@dataclass
class Profile:
    increment: int = 0      # cycles per byte, 1/256 units
    peak_shift: int = 0
    tau_exp: int = 0
    overhead: int = 0
    atm: bool = False

    def word(self):
        return (self.increment & 0xFFFFF) | (self.peak_shift << 20) | (self.tau_exp << 22) \
            | (self.overhead << 26) | (int(self.atm) << 31)

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xFFFFF, (word >> 20) & 3, (word >> 22) & 15, (word >> 26) & 31, bool(word >> 31 & 1))

    @property
    def tau(self):
        if self.tau_exp == 0:
            return 0
        return min(1 << (self.tau_exp + 7), 1 << 22)


def increment_for_rate(bits_per_second, clock_hz=CORE_HZ):
    # Rounded up, so that the subscriber never runs above the asked rate.
    return math.ceil(clock_hz * 8 * 256 / bits_per_second)


# HEAD CHARGE

def wire_length(length, profile):
    extended = length + profile.overhead
    if profile.atm:
        extended = 53 * -(-extended // 48)
    return min(extended, 2047)


def charge(wire, profile):
    return (wire * profile.increment) >> 8


def stored_charge(cycles):
    for exponent in range(16):
        mantissa = (cycles + (1 << exponent) - 1) >> exponent
        if mantissa < 512:
            return mantissa, exponent
    return 511, 15


def charge_value(mantissa, exponent):
    return mantissa << exponent


def head_charge(length, profile):
    wire = wire_length(length, profile)
    mantissa, exponent = stored_charge(charge(wire, profile))
    return wire, mantissa, exponent


def deficit_charge(deficits, queue, old_wire, quanta):
    """Signed deficits of a subscriber's four queues after the head update of one of them."""
    deficits = list(deficits)
    deficits[queue] = max(deficits[queue] - -(-old_wire // 16), -128)
    if deficits[queue] < 0:
        deficits = [min(d + quanta[i], 127) for i, d in enumerate(deficits)]
    return deficits


def queue_choice(requesting, priority_bits, deficits):
    candidates = [q for q in range(QUEUES) if requesting[q]]
    if not candidates:
        return None
    return min(candidates, key=lambda q: (not priority_bits[q], -deficits[q], q))


def wrr_sequence(lengths, profile, quanta, priority_mask=0):
    """Queue order of one subscriber whose requesting queues are always refilled in time."""
    position = [0] * QUEUES
    deficit = [0] * QUEUES
    order = []
    while True:
        requesting = [position[q] < len(lengths[q]) for q in range(QUEUES)]
        chosen = queue_choice(requesting, [priority_mask >> q & 1 for q in range(QUEUES)], deficit)
        if chosen is None:
            return order
        order.append(chosen)
        old_wire = wire_length(lengths[chosen][position[chosen]], profile)
        position[chosen] += 1
        if position[chosen] < len(lengths[chosen]):
            deficit = deficit_charge(deficit, chosen, old_wire, quanta)


# SUBSCRIBER SHAPER

def signed24(value):
    value &= TIME_MASK
    return value - (1 << TIME_BITS) if value >> (TIME_BITS - 1) else value


def aged(stored, now, age):
    if age <= 1:
        return stored
    if age == 2 and ((stored - now) & TIME_MASK) < AGE_PERIOD:
        return stored
    return now & TIME_MASK


@dataclass
class Buckets:
    tat_s: int = 0
    tat_p: int = 0
    age: int = 0

    def restart(self, now):
        self.tat_s = now & TIME_MASK
        self.tat_p = now & TIME_MASK
        self.age = 0

    def tick(self, now):
        self.age = min(3, self.age + 1)

    def decide(self, now, cycles, profile):
        """Returns (granted, eligibility time or None), both times unwrapped relative to now."""
        tat_s = aged(self.tat_s, now, self.age)
        tat_p = aged(self.tat_p, now, self.age)
        ahead_s = signed24(tat_s - now)
        ahead_p = signed24(tat_p - now)
        tau = profile.tau
        if ahead_s - tau > 0 or ahead_p > 0:
            return False, now + max(ahead_s - tau, ahead_p)
        ahead_s = min(max(ahead_s, 0) + cycles, DEBT_LIMIT)
        ahead_p = min(max(ahead_p, 0) + (cycles >> profile.peak_shift), DEBT_LIMIT)
        self.tat_s = (now + ahead_s) & TIME_MASK
        self.tat_p = (now + ahead_p) & TIME_MASK
        self.age = 0
        if ahead_s - tau > 0 or ahead_p > 0:
            return True, now + max(ahead_s - tau, ahead_p)
        return True, None


# CALENDAR

class Calendar:
    def __init__(self, slot_exp=12):
        self.slot_exp = slot_exp
        self.next_service = 0
        self.slots = [dict() for _ in range(SLOTS)]

    @property
    def period(self):
        return 1 << self.slot_exp

    def due(self):
        return self.next_service * self.period

    def insert(self, subscriber, eligible_at):
        next_due = self.due()
        distance = 0 if eligible_at <= next_due else -(-(eligible_at - next_due) // self.period)
        slot = (self.next_service + distance) % SLOTS
        self.slots[slot][subscriber] = min(distance >> 6, MAX_LAP)
        return slot, distance

    def service(self):
        slot = self.slots[self.next_service % SLOTS]
        released = sorted(s for s, lap in slot.items() if lap == 0)
        for subscriber in released:
            del slot[subscriber]
        for subscriber in slot:
            slot[subscriber] -= 1
        self.next_service += 1
        return released


def release_due(eligible_at, next_due, period):
    """Due time of the service that releases an insertion made while next_due is the next service."""
    if eligible_at <= next_due:
        return next_due
    distance = -(-(eligible_at - next_due) // period)
    if distance >> 6 > MAX_LAP:
        distance = (distance & 63) + SLOTS * MAX_LAP
    return next_due + distance * period


def slot_read_now(due):
    """now of the C2 cycle whose closing edge reads the slot of a service due at that time."""
    return due + (2 - due) % FRAME


# GROUP AND PORT SHAPERS

@dataclass
class CreditShaper:
    rate: int = 0xFFFF
    burst: int = 0x800
    credit: int = None      # full after reset

    def __post_init__(self):
        if self.credit is None:
            self.credit = self.burst * CREDIT_UNIT

    def cycle(self):
        self.credit = min(self.credit + self.rate, self.burst * CREDIT_UNIT)

    def eligible(self):
        return self.credit >= 0

    def charge(self, wire):
        self.credit -= wire * CREDIT_UNIT


# SLICE

@dataclass
class Head:
    length: int
    wire: int
    mantissa: int
    exponent: int
    tag: object = None


@dataclass
class SubscriberState:
    profile: int = 0
    priority_mask: int = 0
    buckets: Buckets = field(default_factory=Buckets)
    eligible: bool = True
    backlog: list = field(default_factory=lambda: [False] * QUEUES)
    priority: list = field(default_factory=lambda: [False] * QUEUES)
    deficit: list = field(default_factory=lambda: [0] * QUEUES)
    head: list = field(default_factory=lambda: [None] * QUEUES)
    last_wire: list = field(default_factory=lambda: [0] * QUEUES)


class Slice:
    """Frame-level slice: one decision, one head update and at most one slot service per frame.

    State changes are visible to the next frame's selection, which is the best case that the
    specification allows, so counts from this model are upper bounds on what the RTL can do."""

    def __init__(self, groups=16):
        self.groups = groups
        self.now = 0
        self.slot_exp = 12
        self.quantum = [0x10] * QUEUES
        self.profiles = [Profile() for _ in range(SUBSCRIBERS)]
        self.subs = [SubscriberState() for _ in range(SUBSCRIBERS)]
        self.calendar = Calendar(self.slot_exp)
        self.port = CreditShaper()
        self.group = [CreditShaper() for _ in range(groups)]
        self.grant_credits = GRANT_BUFFER
        self.last_group = groups - 1
        self.last_in_group = [(g + 1) * (SUBSCRIBERS // groups) - 1 for g in range(groups)]
        self.head_updates = deque()
        self.config_writes = deque()
        self.insertions = []
        self.xoff = 0
        self.xoff_force = 0
        self.sequence = 0
        self.spent_frames = 0

    def group_of(self, subscriber):
        return subscriber // (SUBSCRIBERS // self.groups)

    def set_burst(self, burst):
        for shaper in [self.port] + self.group:
            shaper.burst = burst
            shaper.credit = min(shaper.credit, burst * CREDIT_UNIT)

    def configure_subscriber(self, subscriber, profile, priority_mask):
        state = self.subs[subscriber]
        state.profile = profile
        state.priority_mask = priority_mask
        state.buckets.restart(self.now)

    def write_subscriber(self, subscriber, profile, priority_mask):
        """SUB[s] write over the configuration bus, taken by the next frame."""
        self.config_writes.append((subscriber, profile, priority_mask))

    def enqueue(self, subscriber, queue, length, tag=None):
        self.head_updates.append((subscriber, queue, length, tag))

    def requesting_queues(self, subscriber):
        state = self.subs[subscriber]
        stopped = self.xoff | self.xoff_force
        return [state.backlog[q] and not (stopped >> q & 1) for q in range(QUEUES)]

    def subscriber_rank(self, subscriber):
        state = self.subs[subscriber]
        if not state.eligible:
            return None
        requesting = self.requesting_queues(subscriber)
        if not any(requesting):
            return None
        return 1 if any(r and p for r, p in zip(requesting, state.priority)) else 0

    def select(self):
        size = SUBSCRIBERS // self.groups
        best_group = None
        for offset in range(1, self.groups + 1):
            g = (self.last_group + offset) % self.groups
            if not self.group[g].eligible():
                continue
            ranks = [self.subscriber_rank(s) for s in range(g * size, (g + 1) * size)]
            top = max((r for r in ranks if r is not None), default=None)
            if top is None:
                continue
            if best_group is None or top > best_group[1]:
                best_group = (g, top)
        if best_group is None:
            return None
        g, top = best_group
        for offset in range(1, size + 1):
            s = g * size + (self.last_in_group[g] - g * size + offset) % size
            if self.subscriber_rank(s) == top:
                return s
        return None

    def decision(self, grants, write=None):
        """One decision at the now of its C0 cycle, with the frame's SUB[s] write, if any."""
        if self.grant_credits == 0 or not self.port.eligible():
            return None
        subscriber = self.select()
        if subscriber is None:
            return None
        state = self.subs[subscriber]
        g = self.group_of(subscriber)
        self.last_group = g
        queue = queue_choice(self.requesting_queues(subscriber), state.priority, state.deficit)
        head = state.head[queue]
        profile = self.profiles[state.profile]
        granted, eligible_at = state.buckets.decide(self.now, charge_value(head.mantissa, head.exponent), profile)
        if not granted:
            self.spent_frames += 1
            state.eligible = False
            self.insertions.append((subscriber, eligible_at))
            return None
        merged = write is not None and write[0] == subscriber
        if merged:
            # The write replaces the decision's bucket update, so the grant charges only group and port.
            self.configure_subscriber(*write)
            eligible_at = None
        self.last_in_group[g] = subscriber
        state.backlog[queue] = False
        self.port.charge(head.wire)
        self.group[g].charge(head.wire)
        self.grant_credits -= 1
        grants.append((self.now, subscriber, queue, head.wire, self.sequence, head.tag))
        self.sequence = (self.sequence + 1) % 2048
        if eligible_at is not None:
            state.eligible = False
            self.insertions.append((subscriber, eligible_at))
        return subscriber if merged else None

    def head_update(self):
        if not self.head_updates:
            return
        subscriber, queue, length, tag = self.head_updates.popleft()
        state = self.subs[subscriber]
        wire, mantissa, exponent = head_charge(length, self.profiles[state.profile])
        state.deficit = deficit_charge(state.deficit, queue, state.last_wire[queue], self.quantum)
        state.last_wire[queue] = wire
        state.head[queue] = Head(length, wire, mantissa, exponent, tag)
        state.backlog[queue] = True
        state.priority[queue] = bool(state.priority_mask >> queue & 1)

    def frame(self):
        """Runs cycles C0, C1 and C2 and returns the grants decided in the frame."""
        grants = []
        # Insertions are written at E2 of the frame after their decision, ahead of its slot read.
        for subscriber, eligible_at in self.insertions:
            self.calendar.insert(subscriber, eligible_at)
        self.insertions = []
        write = self.config_writes.popleft() if self.config_writes else None
        merged = self.decision(grants, write)
        if write is not None and merged is None:
            self.configure_subscriber(*write)
        self.head_update()
        for _ in range(FRAME):
            if self.now & (AGE_PERIOD - 1) == 0:
                for state in self.subs:
                    state.buckets.tick(self.now)
            if self.now % FRAME == 2 and self.now >= self.calendar.due():
                for subscriber in self.calendar.service():
                    self.subs[subscriber].eligible = True
            for shaper in [self.port] + self.group:
                shaper.cycle()
            self.now += 1
        return grants


# TOP: GRANT PORT

class GrantPort:
    """Four-entry west-edge buffer whose credits the slice holds."""

    def __init__(self):
        self.entries = deque()

    def push(self, grant):
        assert len(self.entries) < GRANT_BUFFER, "grant decided without a credit"
        self.entries.append(grant)

    def pop(self, ready):
        if ready and self.entries:
            return self.entries.popleft()
        return None


# TOP: ENQUEUE DISPATCH

class Dispatcher:
    """Three input buffers forwarding to per-slice FIFOs on credit, in order for each slice."""

    def __init__(self, buffer_depth=4, fifo_depth=8, slices=8):
        self.buffers = [deque() for _ in range(3)]
        self.buffer_depth = buffer_depth
        self.credits = [fifo_depth] * slices
        self.fifos = [deque() for _ in range(slices)]

    def ready(self, port):
        return len(self.buffers[port]) < self.buffer_depth

    def accept(self, port, message):
        assert self.ready(port)
        self.buffers[port].append(message)

    def cycle(self):
        for port in range(3):
            blocked = set()
            kept = deque()
            for message in self.buffers[port]:
                target = message_port(message)
                if target not in blocked and self.credits[target] > 0:
                    self.credits[target] -= 1
                    self.fifos[target].append(message)
                else:
                    blocked.add(target)
                    kept.append(message)
            self.buffers[port] = kept

    def take(self, slice_index):
        if self.fifos[slice_index]:
            self.credits[slice_index] += 1
            return self.fifos[slice_index].popleft()
        return None


def message(port, subscriber, queue, length):
    return (port << 21) | (subscriber << 13) | (queue << 11) | length


def message_port(word):
    return word >> 21 & 7


def grant_word(subscriber, queue, wire, sequence):
    return (subscriber << 24) | (queue << 22) | (wire << 11) | sequence
