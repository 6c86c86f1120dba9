#!/usr/bin/env python3

import argparse
import sys
from dataclasses import dataclass, field

# CODES
QUEUE_EXCEPTION = 15
SETS = 512
WAYS = 4
MSLOTS = 4
STAGE_WORDS = 16                      # staging words of the scheduler
OUTPUT_BEATS = 2                      # output register and skid buffer

REASON_NONE = 0
REASON_CRC = 1
REASON_UNKNOWN = 2
REASON_MISS = 3
REASON_FULL = 4
REASON_RETIRED = 5

# When several reasons apply, this order decides.
REASON_ORDER = (REASON_CRC, REASON_UNKNOWN, REASON_RETIRED, REASON_MISS, REASON_FULL)

TYPE_FCP = 0x08
RCTL_FCP_DATA = 0x01
RCTL_FCP_XFER_RDY = 0x05
RCTL_FCP_CMND = 0x06
RCTL_FCP_RSP = 0x07
STEERED_RCTL = (RCTL_FCP_CMND, RCTL_FCP_DATA, RCTL_FCP_XFER_RDY, RCTL_FCP_RSP)

FW_INSTALL = 1
FW_MIGRATE = 2
FW_RETIRE = 3
FW_READ = 4

STATE_ACTIVE = 0
STATE_MIGRATING = 1
STATE_INSTALLING = 2
STATE_RETIRING = 3

EVENTS = [
    "EV_RX_FRAME0", "EV_RX_FRAME1", "EV_DROP_SOF0", "EV_DROP_SOF1",
    "EV_ABORT_RING0", "EV_ABORT_RING1", "EV_ABORT_OPEN0", "EV_ABORT_OPEN1",
    "EV_CRC_ERROR0", "EV_CRC_ERROR1", "EV_PARK_DROP0", "EV_PARK_DROP1",
    "EV_UNKNOWN", "EV_MISS", "EV_SET_FULL", "EV_ALLOCATE", "EV_RETIRE",
    "EV_TX_FRAME", "EV_TX_EXCEPTION", "EV_TX_MARKER", "EV_TX_ABORTED",
    "EV_ACK_REFUSED", "EV_MIGRATE", "EV_SPLICE",
]


def make_key(s_id, ox_id):
    return ((s_id & 0xFFFFFF) << 16) | (ox_id & 0xFFFF)


def set_of(key):
    fold = (key & 0x1FF) ^ ((key >> 9) & 0x1FF) ^ ((key >> 18) & 0x1FF) ^ ((key >> 27) & 0x1FF)
    return fold ^ ((key >> 36) & 0xF)


def is_steered(r_ctl, fc_type):
    return fc_type == TYPE_FCP and r_ctl in STEERED_RCTL


# RECORDS
@dataclass
class Frame:
    number: int                       # arrival order over both ports
    port: int
    key: int
    r_ctl: int
    fc_type: int
    length: int                       # bytes, 24 to 1,068
    crc_ok: bool
    reasons: set = field(default_factory=set)
    markers: set = field(default_factory=set)    # slots whose markers follow this frame


@dataclass
class Entry:
    key: int
    state: int = STATE_ACTIVE
    owner: int = 0
    target: int = 0
    mslot: int = 0
    pending: int = 0


@dataclass
class Slot:
    kind: int                         # FW_MIGRATE, FW_INSTALL or FW_RETIRE
    key: int
    marker_left: bool = False


@dataclass
class Output:
    kind: str                         # "frame" or "marker"
    queue: int
    key: int
    error: int = 0
    slot: int = 0
    number: int = -1                  # arrival number of a frame
    position: int = 0                 # index among the fabric items of its key


class List:
    def __init__(self):
        self.items = []
        self.head_markers = set()

    def place_marker(self, slot):
        if self.items:
            self.items[-1].markers.add(slot)
        else:
            self.head_markers.add(slot)


# MODEL
# Frames and commands are taken in lookup order. Nothing is scheduled until
# send(). The scheduler takes list heads into its output stage whatever
# fab_ready is, and only the stage waits for fab_ready.
class Fcrx:

    def __init__(self, queues=8):
        assert 4 <= queues <= 12
        self.queues = queues
        self.table = [[None] * WAYS for _ in range(SETS)]
        self.slots = [None] * MSLOTS
        self.lists = {q: List() for q in list(range(queues)) + [QUEUE_EXCEPTION]}
        self.park = [List() for _ in range(MSLOTS)]
        self.rotation = 0
        self.auto_retires = []
        self.counters = dict.fromkeys(EVENTS, 0)
        self.queue_frames = dict.fromkeys(list(range(queues)) + [QUEUE_EXCEPTION], 0)
        self.stage = []
        self.output = []
        self.key_items = {}
        self.frames = 0
        self.last_result = 0
        self.ready = True

    # TABLE
    def find(self, key):
        ways = self.table[set_of(key)]
        for way, entry in enumerate(ways):
            if entry is not None and entry.key == key:
                return way, entry
        return None, None

    def free_way(self, key):
        ways = self.table[set_of(key)]
        for way, entry in enumerate(ways):
            if entry is None:
                return way
        return None

    def free_slot(self):
        for slot, busy in enumerate(self.slots):
            if busy is None:
                return slot
        return None

    def least_loaded(self):
        def rank(q):
            return (len(self.lists[q].items), (q - self.rotation) % self.queues)
        choice = min(range(self.queues), key=rank)
        self.rotation = (self.rotation + 1) % self.queues
        return choice

    def result(self, key, refused, way=None, entry=None):
        value = int(refused) << 1
        if entry is not None:
            value |= 1 if self.last_hit else 0
            value |= way << 2
            value |= entry.state << 6
            value |= entry.owner << 8
            value |= entry.pending << 16
            if entry.state != STATE_ACTIVE:
                value |= entry.mslot << 4
                value |= entry.target << 12
        self.last_result = value
        return value

    # FRAMES
    def frame(self, port, s_id, ox_id, r_ctl, fc_type, length=24, crc_ok=True):
        key = make_key(s_id, ox_id)
        frame = Frame(self.frames, port, key, r_ctl, fc_type, length, crc_ok)
        self.frames += 1
        self.counters[f"EV_RX_FRAME{port}"] += 1
        if not crc_ok:
            self.counters[f"EV_CRC_ERROR{port}"] += 1
            frame.reasons.add(REASON_CRC)
        steered = is_steered(r_ctl, fc_type)
        if not steered:
            self.counters["EV_UNKNOWN"] += 1
            frame.reasons.add(REASON_UNKNOWN)
        cmnd = r_ctl == RCTL_FCP_CMND and fc_type == TYPE_FCP

        way, entry = self.find(key)
        if entry is not None and entry.state == STATE_ACTIVE:
            self.lists[entry.owner].items.append(frame)
        elif entry is not None:
            self.park[entry.mslot].items.append(frame)
            entry.pending += 1
        elif cmnd and not (length == 24 and not crc_ok):
            way = self.free_way(key)
            if way is None:
                self.counters["EV_SET_FULL"] += 1
                frame.reasons.add(REASON_FULL)
                self.lists[QUEUE_EXCEPTION].items.append(frame)
            else:
                owner = self.least_loaded()
                self.table[set_of(key)][way] = Entry(key, STATE_ACTIVE, owner)
                self.counters["EV_ALLOCATE"] += 1
                self.lists[owner].items.append(frame)
                if not crc_ok:
                    self.auto_retires.append(key)
        else:
            self.counters["EV_MISS"] += 1
            frame.reasons.add(REASON_MISS)
            self.lists[QUEUE_EXCEPTION].items.append(frame)

        self.run_auto_retires()
        return frame.number

    # FIRMWARE COMMANDS
    # A command returns reg_error and CMD_RESULT.
    def command(self, op, s_id, ox_id, argument=0):
        key = make_key(s_id, ox_id)
        if op not in (FW_INSTALL, FW_MIGRATE, FW_RETIRE, FW_READ):
            return True, self.last_result
        if op in (FW_INSTALL, FW_MIGRATE) and argument >= self.queues:
            self.last_result = 2
            return True, 2

        way, entry = self.find(key)
        self.last_hit = entry is not None
        if op == FW_READ:
            return False, self.result(key, False, way, entry)

        slot = self.free_slot()
        if op == FW_INSTALL:
            way = self.free_way(key)
            if entry is not None or way is None or slot is None:
                return True, self.result(key, True, *self.find(key))
            entry = Entry(key, STATE_INSTALLING, QUEUE_EXCEPTION, argument, slot, 0)
            self.table[set_of(key)][way] = entry
            self.start_move(entry, slot, FW_INSTALL)
            return False, self.result(key, False, way, entry)

        if entry is None or entry.state != STATE_ACTIVE or slot is None:
            return True, self.result(key, True, way, entry)
        if op == FW_MIGRATE:
            entry.state = STATE_MIGRATING
            entry.target = argument
            self.counters["EV_MIGRATE"] += 1
        else:
            entry.state = STATE_RETIRING
            entry.target = QUEUE_EXCEPTION
            self.counters["EV_RETIRE"] += 1
        entry.mslot = slot
        entry.pending = 0
        self.start_move(entry, slot, op)
        return False, self.result(key, False, way, entry)

    def install(self, s_id, ox_id, owner):
        return self.command(FW_INSTALL, s_id, ox_id, owner)

    def migrate(self, s_id, ox_id, target):
        return self.command(FW_MIGRATE, s_id, ox_id, target)

    def retire(self, s_id, ox_id):
        return self.command(FW_RETIRE, s_id, ox_id)

    def read(self, s_id, ox_id):
        return self.command(FW_READ, s_id, ox_id)

    def start_move(self, entry, slot, kind):
        self.slots[slot] = Slot(kind, entry.key)
        self.lists[entry.owner].place_marker(slot)

    def drain_ack(self, slot):
        state = self.slots[slot] if 0 <= slot < MSLOTS else None
        if state is None or state.kind != FW_MIGRATE or not state.marker_left:
            self.counters["EV_ACK_REFUSED"] += 1
            return True
        self.splice(slot)
        return False

    # An automatic retire waits for an active entry and a free slot, and is
    # dropped once its entry has gone.
    def run_auto_retires(self):
        waiting = []
        for key in self.auto_retires:
            way, entry = self.find(key)
            if entry is None:
                continue
            slot = self.free_slot()
            if entry.state != STATE_ACTIVE or slot is None:
                waiting.append(key)
                continue
            entry.state = STATE_RETIRING
            entry.target = QUEUE_EXCEPTION
            entry.mslot = slot
            entry.pending = 0
            self.counters["EV_RETIRE"] += 1
            self.start_move(entry, slot, FW_RETIRE)
        self.auto_retires = waiting

    # SPLICE
    def splice(self, slot):
        state = self.slots[slot]
        way, entry = self.find(state.key)
        assert entry is not None and entry.state != STATE_ACTIVE and entry.mslot == slot
        park = self.park[slot]
        assert entry.pending == len(park.items) and not park.head_markers
        destination = entry.target
        if state.kind == FW_RETIRE:
            for frame in park.items:
                frame.reasons.add(REASON_RETIRED)
            self.table[set_of(state.key)][way] = None
            self.auto_retires = [k for k in self.auto_retires if k != state.key]
        else:
            entry.state = STATE_ACTIVE
            entry.owner = destination
            entry.pending = 0
        self.lists[destination].items.extend(park.items)
        park.items = []
        self.slots[slot] = None
        self.counters["EV_SPLICE"] += 1
        self.run_auto_retires()

    # SCHEDULER
    # An internal marker needs no beat, so it is reported, and its park list
    # spliced, as soon as it is taken from the head of its list.
    def emit(self, item):
        item.position = self.key_items.get(item.key, 0)
        self.key_items[item.key] = item.position + 1
        self.output.append(item)

    def take_marker(self, number, slot):
        state = self.slots[slot]
        assert state is not None and not state.marker_left
        if state.kind == FW_MIGRATE:
            self.stage.append((number, slot, None))
        else:
            state.marker_left = True
            self.splice(slot)

    def send_marker(self, number, slot):
        state = self.slots[slot]
        state.marker_left = True
        self.counters["EV_TX_MARKER"] += 1
        self.emit(Output("marker", number, state.key, 0, slot))

    def send_frame(self, number, frame):
        reason = next((r for r in REASON_ORDER if r in frame.reasons), REASON_NONE)
        queue = QUEUE_EXCEPTION if reason != REASON_NONE or number == QUEUE_EXCEPTION else number
        self.counters["EV_TX_FRAME"] += 1
        self.queue_frames[queue] += 1
        if queue == QUEUE_EXCEPTION:
            self.counters["EV_TX_EXCEPTION"] += 1
        self.emit(Output("frame", queue, frame.key, reason, 0, frame.number))

    def schedule(self):
        moved = True
        while moved:
            moved = False
            for number, queue in self.lists.items():
                if queue.head_markers:
                    slot = min(queue.head_markers)
                    queue.head_markers.discard(slot)
                    self.take_marker(number, slot)
                    moved = True
                elif queue.items:
                    frame = queue.items.pop(0)
                    queue.head_markers = set(frame.markers)
                    self.stage.append((number, None, frame))
                    moved = True

    def send(self):
        self.schedule()
        if not self.ready:
            return
        for number, slot, frame in self.stage:
            if frame is None:
                self.send_marker(number, slot)
            else:
                self.send_frame(number, frame)
        self.stage = []

    def set_ready(self, ready):
        self.ready = ready
        self.send()

    # Staging words taken by the items that wait behind the output register
    # and the skid buffer.
    def stage_words(self):
        beats = []
        for _, _, frame in self.stage:
            if frame is None:
                beats.append(2)
            else:
                words = (frame.length + 7) // 8
                beats.extend([2] * (words // 2) + [1] * (words % 2))
        return sum(beats[OUTPUT_BEATS:])

    def counter_values(self):
        return [self.counters[name] & 0xFFFFFFFF for name in EVENTS]


# SELF-TEST
def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def frames_of(model, key):
    return [item for item in model.output if item.key == key]


def check_allocation_and_order(queue_of_first=0):
    model = Fcrx()
    first = model.frame(0, 0x010203, 0x0001, RCTL_FCP_CMND, TYPE_FCP)
    model.frame(1, 0x010203, 0x0001, RCTL_FCP_DATA, TYPE_FCP, 256)
    model.frame(0, 0x010203, 0x0001, 0x22, 0x01)
    model.frame(1, 0x0A0B0C, 0x0002, RCTL_FCP_DATA, TYPE_FCP)
    model.frame(1, 0x0A0B0C, 0x0003, RCTL_FCP_CMND, TYPE_FCP)
    model.send()
    items = frames_of(model, make_key(0x010203, 0x0001))
    expect([i.queue for i in items] == [queue_of_first, queue_of_first, 15], "owner tags")
    expect([i.error for i in items] == [0, 0, REASON_UNKNOWN], "unknown type keeps its place")
    expect(items[0].number == first, "arrival order")
    miss = frames_of(model, make_key(0x0A0B0C, 0x0002))
    expect(miss[0].queue == 15 and miss[0].error == REASON_MISS, "miss")
    second = frames_of(model, make_key(0x0A0B0C, 0x0003))
    expect(second[0].queue == 1, "ranks rotate with every allocation")
    expect(model.counters["EV_ALLOCATE"] == 2 and model.counters["EV_MISS"] == 1, "counters")


def check_set_full():
    model = Fcrx()
    keys = []
    ox_id = 0
    while len(keys) < WAYS + 1:
        if set_of(make_key(0x000100, ox_id)) == set_of(make_key(0x000100, 0)):
            keys.append(ox_id)
        ox_id += 1
    for ox in keys:
        model.frame(0, 0x000100, ox, RCTL_FCP_CMND, TYPE_FCP)
    model.send()
    last = frames_of(model, make_key(0x000100, keys[-1]))[0]
    expect(last.queue == 15 and last.error == REASON_FULL, "fifth FCP_CMND of a set")
    expect(model.counters["EV_SET_FULL"] == 1, "set full counted")


def check_markers():
    model = Fcrx()
    model.frame(0, 0x1, 0x1, RCTL_FCP_CMND, TYPE_FCP)
    model.frame(0, 0x2, 0x2, RCTL_FCP_CMND, TYPE_FCP)
    model.send()
    model.frame(0, 0x1, 0x1, RCTL_FCP_DATA, TYPE_FCP)
    error, result = model.migrate(0x1, 0x1, 3)
    expect(not error and (result >> 4) & 3 == 0, "first migration takes slot 0")
    error, _ = model.migrate(0x1, 0x1, 2)
    expect(error, "second migration of a moving exchange refused")
    expect(model.drain_ack(0), "acknowledge before the marker refused")
    model.frame(1, 0x1, 0x1, RCTL_FCP_RSP, TYPE_FCP)
    model.send()
    items = frames_of(model, make_key(0x1, 0x1))
    expect([i.kind for i in items] == ["frame", "frame", "marker"], "parked frame waits")
    expect(not model.drain_ack(0), "acknowledge after the marker")
    model.send()
    items = frames_of(model, make_key(0x1, 0x1))
    expect([(i.kind, i.queue) for i in items][-1] == ("frame", 3), "parked frame on the new owner")
    expect(model.counters["EV_ACK_REFUSED"] == 1, "refused acknowledge counted")

    # Two markers on an empty queue, one beat each.
    model.migrate(0x2, 0x2, 0)
    _, result = model.read(0x2, 0x2)
    expect((result >> 6) & 3 == STATE_MIGRATING, "read shows migrating")
    model.send()
    markers = [i for i in model.output if i.kind == "marker"]
    expect([m.slot for m in markers] == [0, 0], "slot 0 reused after the splice")


def check_install_and_retire():
    model = Fcrx()
    model.set_ready(False)
    model.frame(0, 0x5, 0x5, RCTL_FCP_DATA, TYPE_FCP)
    error, _ = model.install(0x5, 0x5, 2)
    expect(not error, "install")
    model.frame(1, 0x5, 0x5, RCTL_FCP_DATA, TYPE_FCP)
    model.set_ready(True)
    items = frames_of(model, make_key(0x5, 0x5))
    expect([(i.queue, i.error) for i in items] == [(15, REASON_MISS), (2, 0)], "install keeps order")
    expect(model.counters["EV_TX_MARKER"] == 0, "internal marker sends no beat")

    model.set_ready(False)
    model.frame(0, 0x5, 0x5, RCTL_FCP_DATA, TYPE_FCP)
    error, _ = model.retire(0x5, 0x5)
    expect(not error, "retire")
    model.frame(0, 0x5, 0x5, RCTL_FCP_DATA, TYPE_FCP)
    model.set_ready(True)
    model.frame(0, 0x5, 0x5, RCTL_FCP_DATA, TYPE_FCP)
    model.send()
    items = frames_of(model, make_key(0x5, 0x5))[2:]
    expect([(i.queue, i.error) for i in items] == [(2, 0), (15, REASON_RETIRED), (15, REASON_MISS)],
           "retire keeps order")


def check_internal_marker_without_ready():
    model = Fcrx()
    model.set_ready(False)
    model.frame(0, 0x6, 0x6, RCTL_FCP_DATA, TYPE_FCP)
    model.send()
    error, _ = model.install(0x6, 0x6, 4)
    model.send()
    expect(not error, "install")
    _, result = model.read(0x6, 0x6)
    expect((result >> 6) & 3 == STATE_ACTIVE and (result >> 8) & 15 == 4, "install spliced with fab_ready low")
    error, _ = model.migrate(0x6, 0x6, 5)
    model.send()
    expect(not error, "migrate of the installed entry")
    expect(model.drain_ack(0), "acknowledge while the marker beat waits for fab_ready")
    model.frame(1, 0x6, 0x6, RCTL_FCP_DATA, TYPE_FCP)
    model.set_ready(True)
    expect(not model.drain_ack(0), "acknowledge after the marker beat")
    model.send()
    items = frames_of(model, make_key(0x6, 0x6))
    expect([(i.kind, i.queue) for i in items] == [("frame", 15), ("marker", 4), ("frame", 5)],
           "order across the install and the migration")


def check_automatic_retire():
    model = Fcrx()
    model.frame(0, 0x7, 0x7, RCTL_FCP_CMND, TYPE_FCP, 64, crc_ok=False)
    model.send()
    model.frame(0, 0x7, 0x7, RCTL_FCP_DATA, TYPE_FCP)
    model.send()
    items = frames_of(model, make_key(0x7, 0x7))
    expect([(i.queue, i.error) for i in items] == [(15, REASON_CRC), (15, REASON_MISS)], "automatic retire")
    expect(model.counters["EV_RETIRE"] == 1 and model.counters["EV_SPLICE"] == 1, "retire counted")
    model.frame(0, 0x8, 0x8, RCTL_FCP_CMND, TYPE_FCP, 24, crc_ok=False)
    expect(model.counters["EV_ALLOCATE"] == 1, "header-only FCP_CMND with CRC error does not allocate")


def selftest():
    checks = [check_allocation_and_order, check_set_full, check_markers,
              check_install_and_retire, check_internal_marker_without_ready, check_automatic_retire]
    for check in checks:
        check()
        print(f"pass {check.__name__}")

    # A wrong expectation must be seen to fail.
    try:
        check_allocation_and_order(queue_of_first=1)
    except AssertionError as error:
        print(f"pass wrong owner rejected ({error})")
    else:
        print("FAIL wrong owner accepted")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="Reference model of the receive frame classifier")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
