"""Decision state, missing set, ack/NAK port and release order"""

from collections import deque
from dataclasses import dataclass, field

SEQUENCE_MODULUS = 1024
WINDOW = 128
OLD_FROM = 512
SLOTS = 128
UNDECIDED_MAX = 4
LIMIT = SLOTS - UNDECIDED_MAX
RENAK_TIMEOUT_RESET = 0x0100

MESSAGE_ACK = 0
MESSAGE_NAK = 1

COUNTER_ADDRESSES = {
    "FLITS_ACCEPTED": 0x10,
    "FLITS_CORRECTED": 0x11,
    "FEC_FAILS": 0x12,
    "CRC_FAILS": 0x13,
    "DUPLICATES": 0x14,
    "CAP_DISCARDS": 0x15,
    "NAKS_SENT": 0x16,
    "FRAMING_ERRORS": 0x18,
    "UNNUMBERED": 0x19,
}


def message(kind, number):
    return (kind << 14) | (number % SEQUENCE_MODULUS)


def message_fields(word):
    return word >> 14, word & 0x3FF


@dataclass
class FlitInput:
    """What the decision sees of one checked flit."""
    passed: bool
    command: int = 0
    sequence: int = 0
    data: bytes = b""
    fec_fail: bool = False
    crc_fail: bool = False
    framing_fail: bool = False
    corrected: bool = False

    @classmethod
    def from_check(cls, result):
        return cls(result.passed, result.command, result.sequence, result.data,
                   result.fec_fail, result.crc_fail, result.framing_fail, result.corrected)


@dataclass
class Decision:
    outcome: str
    reason: str
    number: object = None
    marked: list = field(default_factory=list)


@dataclass
class Step:
    taken: object
    decision: object
    presented: object
    released: object


class Receiver:
    """Flit-level model of the decision logic, one clk_dec cycle a call.

    A call takes the message presented since the previous call if ready is
    high, decides the flit if one is given, runs the re-NAK timer, loads the
    port if it is free, and releases at most one flit. The decision sees the
    occupancy as it stood at the start of the call, and only a flit accepted
    in an earlier call can be released, as with registered state. The timer
    counts the calls that start with a non-empty missing set and holds at
    RENAK_TIMEOUT until the call starts with no NAK due and with no ack
    waiting that has not been loaded since the last timeout. A number marked
    in call c is therefore NAKed again in call c + RENAK_TIMEOUT when the
    port keeps up, and later when it does not.

    An old duplicate schedules a fresh ack of E - 1, as the specification
    requires, which recovers an ack lost on its way to the partner.
    ack_on_duplicate=False turns this off, to show the livelock without it.
    """

    def __init__(self, renak_timeout=RENAK_TIMEOUT_RESET, ack_on_duplicate=True):
        self.ack_on_duplicate = ack_on_duplicate
        self.accepted_any = False
        self.renak_register = renak_timeout & 0xFFFF
        self.renak_timeout = max(self.renak_register, 1)
        self.expected = 0
        self.implied = 0
        self.known = True
        self.status = {}
        self.due = set()
        self.occupancy = 0
        self.ack_pending = False
        self.ack_served = False
        self.timer = 0
        self.port = None
        self.held = {}
        self.in_order = deque()
        self.counters = dict.fromkeys(COUNTER_ADDRESSES, 0)

    # window arithmetic
    def distance(self, number):
        return (number - self.expected) % SEQUENCE_MODULUS

    def missing(self):
        return sorted((n for n, s in self.status.items() if s == "missing"), key=self.distance)

    def _mark(self, last):
        """Numbers E to last with status none become missing and due."""
        marked = []
        for k in range(self.distance(last) + 1):
            n = (self.expected + k) % SEQUENCE_MODULUS
            if n not in self.status:
                self.status[n] = "missing"
                self.due.add(n)
                marked.append(n)
        return marked

    def _advance(self):
        while self.status.get(self.expected) == "held":
            del self.status[self.expected]
            self.in_order.append((self.expected, self.held.pop(self.expected)))
            self.expected = (self.expected + 1) % SEQUENCE_MODULUS
            self.ack_pending = True

    # decision table
    def _decide(self, flit):
        if flit.corrected:
            self.counters["FLITS_CORRECTED"] += 1
        if not flit.passed:
            self.counters["FEC_FAILS"] += flit.fec_fail
            self.counters["CRC_FAILS"] += flit.crc_fail
            self.counters["FRAMING_ERRORS"] += flit.framing_fail
            marked = []
            if self.known and self.distance(self.implied) < WINDOW:
                marked = self._mark(self.implied)
            if self.known:
                self.implied = (self.implied + 1) % SEQUENCE_MODULUS
            self.known = False
            return Decision("discard", "fail", None, marked), False

        explicit = flit.command == 0
        if not explicit and not self.known:
            self.counters["UNNUMBERED"] += 1
            return Decision("discard", "unnumbered"), False

        n = flit.sequence if explicit else self.implied
        self.implied = (n + 1) % SEQUENCE_MODULUS
        if explicit:
            self.known = True
        d = self.distance(n)

        if d >= OLD_FROM:
            self.counters["DUPLICATES"] += 1
            # repeat the ack on request
            if self.ack_on_duplicate and self.accepted_any:
                self.ack_pending = True
            return Decision("discard", "old", n), False
        if d >= WINDOW:
            self.counters["CAP_DISCARDS"] += 1
            return Decision("discard", "beyond", n), False
        if self.status.get(n) == "held":
            self.counters["DUPLICATES"] += 1
            return Decision("discard", "held", n), False
        if (self.occupancy >= LIMIT - 1 and d > 0) or (self.occupancy >= LIMIT and d == 0):
            self.counters["CAP_DISCARDS"] += 1
            marked = self._mark((n - 1) % SEQUENCE_MODULUS) if d > 0 else []
            if n not in self.status:
                marked.append(n)
            self.status[n] = "missing"
            self.due.discard(n)
            return Decision("discard", "cap", n, marked), False

        was_missing = self.status.get(n) == "missing"
        marked = self._mark((n - 1) % SEQUENCE_MODULUS) if d > 0 else []
        self.status[n] = "held"
        self.due.discard(n)
        self.held[n] = flit.data
        self.occupancy += 1
        self.counters["FLITS_ACCEPTED"] += 1
        self.accepted_any = True
        if d == 0:
            self._advance()
        return Decision("accept", "accept", n, marked), was_missing

    # one clk_dec cycle
    def step(self, flit=None, ready=False):
        taken = None
        if self.port is not None and ready:
            taken = self.port
            self.port = None
            if taken >> 14 == MESSAGE_NAK:
                self.counters["NAKS_SENT"] += 1

        releasable = bool(self.in_order)
        had_missing = "missing" in self.status.values()
        round_done = not self.due and (self.ack_served or not self.ack_pending)
        decision = None
        missing_accepted = False
        if flit is not None:
            decision, missing_accepted = self._decide(flit)

        # re-NAK timer
        missing = self.missing()
        if not missing or missing_accepted:
            self.timer = 0
        elif had_missing:
            if self.timer + 1 < self.renak_timeout:
                self.timer += 1
            elif round_done:
                self.due = set(missing)
                self.timer = 0
                self.ack_served = False

        # port choice, NAK before ack
        if self.port is None:
            if self.due:
                oldest = min(self.due, key=self.distance)
                self.due.remove(oldest)
                self.port = message(MESSAGE_NAK, oldest)
            elif self.ack_pending:
                self.ack_pending = False
                self.ack_served = True
                self.port = message(MESSAGE_ACK, self.expected - 1)

        released = None
        if releasable:
            released = self.in_order.popleft()
            self.occupancy -= 1
        return Step(taken, decision, self.port, released)

    # registers
    def read_register(self, address):
        if address == 0x03:
            return self.expected | (self.known << 10) | (bool(self.missing()) << 11)
        if address == 0x05:
            return self.occupancy & 0xFF
        if address == 0x01:
            return self.renak_register
        for name, counter_address in COUNTER_ADDRESSES.items():
            if counter_address == address:
                return self.counters[name] & 0xFFFF
        return 0
