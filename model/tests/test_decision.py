"""Decision table, ack/NAK port and release order"""

from frx.decision import (LIMIT, MESSAGE_ACK, MESSAGE_NAK, FlitInput, Receiver, message)


def good(n):
    return FlitInput(True, 0, n, bytes([n & 0xFF, n >> 8]))


def implied(command=1, field=0x3FF):
    return FlitInput(True, command, field, b"implied")


def bad():
    return FlitInput(False, fec_fail=True)


ACK = lambda n: message(MESSAGE_ACK, n)
NAK = lambda n: message(MESSAGE_NAK, n)


class Run:
    def __init__(self, **options):
        self.receiver = Receiver(**options)
        self.taken = []
        self.released = []
        self.steps = []

    def call(self, flit=None, ready=True):
        step = self.receiver.step(flit, ready)
        self.steps.append(step)
        if step.taken is not None:
            self.taken.append(step.taken)
        if step.released is not None:
            self.released.append(step.released[0])
        return step

    def idle(self, count, ready=True):
        for _ in range(count):
            self.call(None, ready)


def test_in_order_acks_and_release():
    run = Run()
    run.call(good(0))
    for command in (1, 2, 3, 1):
        run.call(implied(command, 0x155))
    run.idle(2)
    assert run.taken == [ACK(0), ACK(1), ACK(2), ACK(3), ACK(4)]
    assert run.released == [0, 1, 2, 3, 4]
    assert run.receiver.read_register(0x10) == 5
    assert run.receiver.occupancy == 0


def test_acks_coalesce_while_port_stalls():
    run = Run()
    run.call(good(0), ready=False)
    for n in range(1, 4):
        run.call(implied(), ready=False)
    run.call(implied(), ready=True)
    run.idle(2)
    assert run.taken == [ACK(0), ACK(4)]


def test_failed_flit_nak_at_own_decision_then_unnumbered():
    run = Run()
    run.call(good(0))
    run.call(implied())
    step = run.call(bad())
    assert step.decision.reason == "fail" and step.decision.marked == [2]
    assert step.presented == NAK(2)
    for _ in range(3):
        assert run.call(implied()).decision.reason == "unnumbered"
    step = run.call(good(6))
    assert step.decision.outcome == "accept" and step.decision.marked == [3, 4, 5]
    run.call(good(2))
    run.call(implied())
    run.call(implied())
    run.call(good(5))
    run.idle(8)
    assert run.taken == [ACK(0), ACK(1), NAK(2), NAK(3), NAK(4), NAK(5), ACK(4), ACK(6)]
    assert run.released == list(range(7))
    assert run.receiver.read_register(0x19) == 3
    assert run.receiver.read_register(0x12) == 1


def test_fail_while_unknown_marks_nothing():
    run = Run()
    run.call(good(0))
    assert run.call(bad()).decision.marked == [1]
    assert run.call(bad()).decision.marked == []
    assert run.receiver.missing() == [1]


def test_gap_marking_nak_order_and_priority():
    run = Run()
    run.call(good(0), ready=False)
    run.call(implied(), ready=False)
    step = run.call(good(5), ready=False)
    assert step.decision.marked == [2, 3, 4]
    run.idle(6)
    assert run.taken == [ACK(0), NAK(2), NAK(3), NAK(4), ACK(1)]


def test_due_nak_dropped_once_accepted_and_presented_nak_still_taken():
    run = Run()
    run.call(good(0), ready=False)
    run.call(good(3), ready=False)
    run.call(good(1), ready=False)
    step = run.call(None, ready=True)
    assert step.taken == ACK(0) and step.presented == NAK(2)
    step = run.call(good(2), ready=True)
    assert step.taken == NAK(2) and step.decision.outcome == "accept"
    assert run.call(good(2)).decision.reason == "old"
    run.idle(6)
    assert NAK(1) not in run.taken
    assert run.released == [0, 1, 2, 3]


def test_duplicates_old_and_held():
    run = Run()
    run.call(good(0))
    run.call(good(3))
    assert run.call(good(3)).decision.reason == "held"
    run.call(good(1))
    run.call(good(2))
    assert run.call(good(0)).decision.reason == "old"
    assert run.call(good(1023 - 400)).decision.reason == "old"
    assert run.receiver.read_register(0x14) == 3


def test_beyond_window():
    run = Run()
    run.call(good(0))
    step = run.call(good(129))
    assert step.decision.reason == "beyond" and step.decision.marked == []
    assert run.call(implied()).decision.reason == "beyond"
    assert run.receiver.missing() == []
    step = run.call(good(128))
    assert step.decision.outcome == "accept" and len(step.decision.marked) == 127
    assert run.receiver.read_register(0x15) == 2


def test_implied_numbering_follows_explicit():
    run = Run()
    run.call(good(700))
    assert run.receiver.expected == 0
    run = Run()
    run.call(good(0))
    run.call(good(1))
    run.call(good(4))
    steps = [run.call(implied(command, 0)) for command in (1, 2, 3)]
    assert [s.decision.number for s in steps] == [5, 6, 7]
    assert run.receiver.missing() == [2, 3]


def test_cap_with_delayed_replay():
    run = Run(renak_timeout=200)
    run.call(good(1))
    for n in range(2, LIMIT):
        assert run.call(implied()).decision.outcome == "accept"
    assert run.receiver.occupancy == LIMIT - 1
    step = run.call(implied())
    assert step.decision.reason == "cap" and step.decision.number == LIMIT
    assert LIMIT not in run.receiver.due and run.receiver.missing() == [0, LIMIT]

    # replay of 0 arrives late and still finds room
    step = run.call(good(0))
    assert step.decision.outcome == "accept"
    assert run.receiver.expected == LIMIT and run.receiver.occupancy == LIMIT
    step = run.call(good(LIMIT))
    assert step.decision.reason == "cap" and step.decision.number == LIMIT
    accepted_at = len(run.steps)

    # NAK of the capped number waits for the re-NAK timer
    presented = []
    for _ in range(250):
        step = run.call()
        if step.presented == NAK(LIMIT) and not presented:
            presented.append(len(run.steps))
    assert presented[0] - accepted_at == 200 - 1
    assert run.call(good(LIMIT)).decision.outcome == "accept"
    run.idle(4)
    assert run.released == list(range(LIMIT + 1))
    assert run.receiver.read_register(0x15) == 2
    assert run.receiver.occupancy == 0


def test_renak_after_timeout():
    run = Run(renak_timeout=10)
    run.call(good(0))
    run.call(good(2))
    presented_at = []
    for call in range(3, 40):
        step = run.call()
        if step.presented == NAK(1) and step.taken != NAK(1):
            presented_at.append(call)
    assert presented_at == [12, 22, 32]
    run.call(good(1))
    run.idle(30)
    assert run.taken.count(NAK(1)) == 4
    assert run.receiver.missing() == []


def test_no_ack_before_first_accept():
    run = Run()
    run.call(bad())
    run.call(good(300))
    run.idle(5)
    assert run.taken == [NAK(0)]



def test_short_renak_leaves_room_for_the_ack():
    run = Run(renak_timeout=1)
    run.call(good(0))
    run.call(good(2))
    run.idle(3)

    # duplicates of 0 keep asking for the ack while 1 stays missing
    for _ in range(12):
        run.call(good(0))
    acks = [m for m in run.taken if m == ACK(0)]
    naks = [m for m in run.taken if m == NAK(1)]
    assert len(acks) >= 4 and len(naks) >= 4


def test_every_missing_number_in_each_round():
    run = Run(renak_timeout=3)
    run.call(good(0))
    run.call(good(9))
    run.idle(40)
    naks = [m & 0x3FF for m in run.taken if m >> 14 == MESSAGE_NAK]
    assert naks[:8] == list(range(1, 9))
    assert naks[8:16] == list(range(1, 9))
