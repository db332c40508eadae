#!/usr/bin/env python3

import argparse
import os
import random
import sys
from collections import deque

ADDR_MASK = (1 << 56) - 1
TIME_BITS = 24
TIME_MASK = (1 << TIME_BITS) - 1
HALF_RANGE = 1 << (TIME_BITS - 1)
QUARTER = 1 << (TIME_BITS - 2)
SLOT_UNITS = 4096
SLOTS = 256
PARK_DISTANCE = 255
MAX_GET = 4096
FLOWS = 256
PEERS = 1024
CONTEXTS = 512
SKID_DEPTH = 6
CREDIT_MAX = (1 << 32) - 1
COMPLETION_MAX = (1 << 22) - 1
ID_VALUE = 0x52505301

# frames of two cycles from a pick until its transfer can be picked again
REPICK_FRAMES = 3

# gets by which a flow at the one-in-three limit may differ from its share of a window
CAPPED_SLACK = 2

# lag behind virtual time that a flow keeps: one slot when it goes idle, and two gets'
# advance more while it stays backlogged
LAG_SLOTS = 1
LAG_ADVANCES = 2

# V can move by about the advance of the flows picked while a transfer is away, so a
# linked flow also keeps the larger of the slots that V moved meanwhile and the reach. Each
# pick sets the reach to the slots that V moved while its transfer was away when that is
# more than the reach less those slots.

OKAY = 0
ERROR = 1


def slice_of(flow):
    return (flow ^ (flow >> 2) ^ (flow >> 4) ^ (flow >> 6) ^ (flow >> 8)) & 3


def local_flow(flow):
    return (flow >> 2) & 0xFF


def flow_of(slice_index, local):
    low = slice_index ^ local ^ (local >> 2) ^ (local >> 4) ^ (local >> 6)
    return ((local & 0xFF) << 2) | (low & 3)


def split(address, length):
    gets = []
    offset = 0
    while offset < length:
        size = min(MAX_GET, length - offset)
        gets.append(((address + offset) & ADDR_MASK, size, offset + size == length))
        offset += size
    return gets


def slot_distance(a, b):
    """signed distance in slots from the slot of b to the slot of a, over the 12-bit lap and slot"""
    distance = ((a >> 12) - (b >> 12)) & 0xFFF
    return distance - 0x1000 if distance & 0x800 else distance


def serial_ahead(a, b):
    """a lies after b in wrap-around arithmetic over 2^24"""
    distance = (a - b) & TIME_MASK
    return 0 < distance < HALF_RANGE


def frame_shares(weights):
    """Fraction of frames each backlogged flow takes.

    Frames go in proportion to 1/w, but no flow takes more than one frame in
    REPICK_FRAMES. The frames that a limited flow leaves are shared by the others
    in the same way, until no share exceeds the limit.
    """
    limit = 1 / REPICK_FRAMES
    shares = [0.0] * len(weights)
    capped = [False] * len(weights)
    left = 1.0
    while True:
        open_flows = [i for i in range(len(weights)) if not capped[i]]
        if not open_flows:
            break
        inverse = sum(1 / weights[i] for i in open_flows)
        over = [i for i in open_flows if left / weights[i] / inverse > limit + 1e-12]
        if not over:
            for i in open_flows:
                shares[i] = left / weights[i] / inverse
            break
        for i in over:
            capped[i] = True
            shares[i] = limit
            left -= limit
    return shares, capped


def share_tolerance(weight_a, weight_b):
    """Largest lead in finish-time service of one backlogged flow over another.

    Each flow keeps within one slot and three gets' advance of a common service
    (the lag it may keep and the get in flight), so two flows differ by at most
    the sum of their two allowances.
    """
    return 2 * SLOT_UNITS + (LAG_ADVANCES + 1) * MAX_GET * (weight_a + weight_b)


def pack_descriptor(address, length, peer, flow):
    return (address & ADDR_MASK) | ((length & 0xFFFFFFFF) << 56) | ((peer & 0x3FF) << 88) | ((flow & 0x3FF) << 98)


def unpack_descriptor(word):
    return (word & ADDR_MASK, (word >> 56) & 0xFFFFFFFF, (word >> 88) & 0x3FF, (word >> 98) & 0x3FF)


def pack_get(address, length, peer, slice_index, context, last):
    return ((address & ADDR_MASK) | ((length & 0x1FFF) << 56) | ((peer & 0x3FF) << 69)
            | ((slice_index & 3) << 79) | ((context & 0x3FF) << 81) | (int(last) << 91))


class Transfer:
    def __init__(self, tid, flow, address, length, peer, context):
        self.tid = tid
        self.flow = flow
        self.address = address
        self.remaining = length
        self.peer = peer
        self.context = context
        self.joined = False


class Get:
    def __init__(self, frame, slice_index, flow, local, address, length, peer, context, last, tid):
        self.frame = frame
        self.slice = slice_index
        self.flow = flow
        self.local = local
        self.address = address
        self.length = length
        self.peer = peer
        self.context = context
        self.last = last
        self.tid = tid

    def word(self):
        return pack_get(self.address, self.length, self.peer, self.slice, self.context, self.last)


class Slice:
    """One slice's calendar at frame granularity.

    A picked transfer leaves the calendar for REPICK_FRAMES frames, as in the
    pick pipeline, so the picks that start meanwhile may take later slots, and V
    follows them. A returning transfer whose finish time V has passed is linked
    into slot V. A flow that stays backlogged keeps up to LAG_ADVANCES of its
    last get's advance and the larger of the slots that V moved while its
    transfer was away and the reach, and a flow that goes idle keeps LAG_SLOTS
    slots. A finish time further behind is raised to that limit.
    """

    def __init__(self, index):
        self.index = index
        self.reset()

    def reset(self):
        self.weight = [1] * FLOWS
        self.finish = [0] * FLOWS
        self.age = [0] * FLOWS
        self.transfers = [deque() for _ in range(FLOWS)]
        self.calendar = [deque() for _ in range(SLOTS)]
        self.vtime = 0
        self.slots_advanced = 0
        self.frame = 0
        self.in_flight = []
        self.reach = 0
        self.latest = [0] * FLOWS
        self.dropped = 0
        self.free_contexts = deque(range(CONTEXTS))
        self.reserve = [None] * FLOWS
        self.picks = 0
        self.placements = 0
        self.flow_picks = [0] * FLOWS
        self.gets = []

    # time and slots
    def vslot(self):
        return (self.vtime >> 12) & 0xFF

    def slot_time(self, slot):
        return (self.vtime + ((slot - self.vslot()) % SLOTS) * SLOT_UNITS) & TIME_MASK

    def target_slot(self, finish):
        if not serial_ahead(finish, self.vtime):
            return self.vslot()
        distance = ((finish - self.vtime) & TIME_MASK) >> 12
        return (self.vslot() + min(distance, PARK_DISTANCE)) % SLOTS

    def advance(self, slot):
        distance = (slot - self.vslot()) % SLOTS
        if distance == 0:
            return
        before = self.vtime
        self.vtime = (self.vtime + distance * SLOT_UNITS) & TIME_MASK
        self.slots_advanced += distance
        crossings = ((before & (QUARTER - 1)) + distance * SLOT_UNITS) // QUARTER
        for _ in range(crossings):
            self.age = [min(3, a + 1) for a in self.age]

    def lagging(self, flow):
        return self.age[flow] >= 2

    # descriptors
    def can_accept(self, local):
        need = 1 if self.transfers[local] else 2
        return len(self.free_contexts) >= need

    def descriptor(self, local, address, length, peer, tid=None):
        if length == 0:
            self.dropped = (self.dropped + 1) & 0xFFFFFFFF
            return None
        if not self.can_accept(local):
            raise RuntimeError("no free context")
        idle = not self.transfers[local]
        if idle:
            context = self.free_contexts.popleft()
        else:
            context = self.reserve[local]
        self.reserve[local] = self.free_contexts.popleft()
        transfer = Transfer(tid, local, address, length, peer, context)
        self.transfers[local].append(transfer)
        if idle:
            transfer.joined = True
            self.calendar[self.search_start()].appendleft(local)
        return context

    # picks
    def search_start(self):
        return self.vslot()

    def earliest_occupied(self, start):
        for step in range(SLOTS):
            slot = (start + step) % SLOTS
            if self.calendar[slot]:
                return slot
        return None

    def land(self):
        """Flow write and link of the picks that reach P5, against V as it stands then."""
        keep = []
        for entry in self.in_flight:
            ready, local, order, finish, linked, advance, slot = entry
            if ready > self.frame:
                keep.append(entry)
                continue
            moved = (self.vslot() - slot) % SLOTS
            if linked:
                limit = LAG_ADVANCES * advance + max(moved, self.reach) * SLOT_UNITS
                if (self.vtime - finish) & TIME_MASK in range(limit + 1, HALF_RANGE):
                    finish = (self.vtime - limit) & TIME_MASK
            elif slot_distance(finish, self.vtime) < -LAG_SLOTS:
                finish = (self.vtime - LAG_SLOTS * SLOT_UNITS) & TIME_MASK
            self.reach = max(moved, self.reach - moved, 0)

            # a flow that went idle and was picked again since has written a newer finish time
            if self.latest[local] == order:
                self.finish[local] = finish
                self.age[local] = 0
            if linked:
                self.calendar[self.target_slot(finish)].appendleft(local)
        self.in_flight = keep

    def step(self):
        """One frame: land picks at P5, move V to the earliest occupied slot and pick there."""
        self.land()
        slot = self.earliest_occupied(self.vslot())
        result = None
        if slot is not None:
            self.advance(slot)
            result = self.pick(slot)
        self.frame += 1
        return result

    def pick(self, slot):
        local = self.calendar[slot].popleft()
        self.picks += 1
        self.flow_picks[local] += 1
        self.latest[local] = self.picks
        base_time = self.slot_time(slot)
        finish = self.finish[local]
        transfer = self.transfers[local][0]
        joined = transfer.joined
        transfer.joined = False
        if not self.lagging(local) and serial_ahead(finish, base_time + SLOT_UNITS - 1):
            self.placements += 1
            self.in_flight.append((self.frame + REPICK_FRAMES, local, self.picks, finish, True, 0, slot))
            return "placement"
        charge = min(transfer.remaining, MAX_GET)
        advance = charge * self.weight[local]
        # a joined transfer's first charge counts from F while F lags the pick's slot by no
        # more than LAG_SLOTS, and every later charge of a backlogged flow counts from F
        if self.lagging(local) or (joined and slot_distance(finish, base_time) < -LAG_SLOTS):
            finish = base_time
        finish = (finish + advance) & TIME_MASK
        self.finish[local] = finish
        self.age[local] = 0
        last = charge == transfer.remaining
        get = Get(self.frame, self.index, flow_of(self.index, local), local, transfer.address, charge,
                  transfer.peer, transfer.context, last, transfer.tid)
        transfer.address = (transfer.address + charge) & ADDR_MASK
        transfer.remaining -= charge
        if last:
            self.transfers[local].popleft()
            self.free_contexts.append(transfer.context)
            if not self.transfers[local]:
                self.free_contexts.append(self.reserve[local])
                self.reserve[local] = None
        self.in_flight.append((self.frame + REPICK_FRAMES, local, self.picks, finish, bool(self.transfers[local]), advance,
                               slot))
        self.gets.append(get)
        return get

    def busy(self):
        return any(self.transfers)


class Credit:
    def __init__(self):
        self.balance = [0] * PEERS

    def reset(self):
        self.balance = [0] * PEERS

    def debit(self, peer, length):
        if self.balance[peer] < length:
            return False
        self.balance[peer] -= length
        return True

    def complete(self, word):
        peer = word & 0x3FF
        credit = (word >> 10) & COMPLETION_MAX
        self.balance[peer] = min(self.balance[peer] + credit, CREDIT_MAX)

    def write(self, peer, value):
        self.balance[peer] = value & CREDIT_MAX


class Top:
    """Ports and registers of rps_top at transaction level."""

    def __init__(self):
        self.slices = [Slice(i) for i in range(4)]
        self.credit = Credit()
        self.packet_ready = True
        self.next_tid = 0
        self.skid = [deque() for _ in range(4)]
        self.merge_next = 0
        self.port = []

    def pkt_reset(self):
        for s in self.slices:
            s.reset()
        self.credit.reset()
        self.skid = [deque() for _ in range(4)]
        self.packet_ready = False

    def sweep_done(self):
        self.packet_ready = True

    def fab_reset(self):
        pass

    def descriptor(self, word):
        if not self.packet_ready:
            raise RuntimeError("descriptor taken during reset")
        address, length, peer, flow = unpack_descriptor(word)
        tid = self.next_tid
        self.next_tid += 1
        self.slices[slice_of(flow)].descriptor(local_flow(flow), address, length, peer, tid)
        return tid

    def completion(self, word):
        self.credit.complete(word)

    def ahb(self, write, address, size=2, wdata=0):
        address &= 0x3FFF
        if size != 2 or address & 3:
            return ERROR, 0
        if address == 0x0000:
            return (ERROR, 0) if write else (OKAY, ID_VALUE)
        if address == 0x0004:
            return (ERROR, 0) if write else (OKAY, int(self.packet_ready))
        if 0x0010 <= address < 0x0020:
            if write or not self.packet_ready:
                return ERROR, 0
            return OKAY, self.slices[(address - 0x10) >> 2].dropped
        if 0x1000 <= address < 0x2000:
            if not self.packet_ready:
                return ERROR, 0
            flow = (address - 0x1000) >> 2
            s = self.slices[slice_of(flow)]
            if write:
                weight = wdata & 0xFF
                s.weight[local_flow(flow)] = weight if weight else 1
                return OKAY, 0
            return OKAY, s.weight[local_flow(flow)]
        if 0x2000 <= address < 0x3000:
            if not self.packet_ready:
                return ERROR, 0
            peer = (address - 0x2000) >> 2
            if write:
                self.credit.write(peer, wdata)
                return OKAY, 0
            return OKAY, self.credit.balance[peer]
        return ERROR, 0

    def frame(self):
        """Every slice starts at most one pick; the port takes gets whose peer has credit."""
        for index, s in enumerate(self.slices):
            if len(self.skid[index]) < SKID_DEPTH:
                result = s.step()
                if isinstance(result, Get):
                    self.skid[index].append(result)
            else:
                s.frame += 1
        for _ in range(2):
            for turn in range(4):
                index = (self.merge_next + turn) % 4
                queue = self.skid[index]
                if queue and self.credit.debit(queue[0].peer, queue[0].length):
                    self.port.append(queue.popleft())
                    self.merge_next = (index + 1) % 4
                    break


# scenarios shared by the self-test and the case generator

def run_share_case(weights, window_gets, warmup_gets=0, length=1 << 26):
    """Backlogged flows of one slice.

    Returns bytes per flow over a window of gets, the frames that the window
    spans, and the largest lead of one flow's finish-time service over another's
    beyond share_tolerance, taken among the flows below the one-in-three limit.
    """
    _, capped = frame_shares(weights)
    s = Slice(0)
    for local, weight in enumerate(weights):
        s.weight[local] = weight
        s.descriptor(local, local << 32, length, local)
    served = [0] * len(weights)
    service = [0] * len(weights)
    excess = float("-inf")
    counted = 0
    first_frame = None
    last_frame = None
    while counted < warmup_gets + window_gets:
        result = s.step()
        if not isinstance(result, Get):
            continue
        counted += 1
        if counted <= warmup_gets:
            continue
        if first_frame is None:
            first_frame = result.frame
        last_frame = result.frame
        served[result.local] += result.length
        service[result.local] += result.length * weights[result.local]
        for a, weight_a in enumerate(weights):
            for b, weight_b in enumerate(weights):
                if capped[a] or capped[b]:
                    continue
                excess = max(excess, service[a] - service[b] - share_tolerance(weight_a, weight_b))
    return served, last_frame - first_frame + 1, excess


def run_join_case(weights, starts, warmup_frames, window_frames):
    """Backlogged flows of one slice that start in the frames given.

    Returns gets per flow over a window of frames after the warm-up and the
    largest excess of two flows' difference in finish-time service over
    share_tolerance, taken over every interval of the window, among the flows
    below the one-in-three limit.
    """
    _, capped = frame_shares(weights)
    s = Slice(0)
    for local, weight in enumerate(weights):
        s.weight[local] = weight
    served = [0] * len(weights)
    service = [0] * len(weights)
    lowest = {}
    highest = {}
    for frame in range(warmup_frames + window_frames):
        for local, start in enumerate(starts):
            if start == frame:
                s.descriptor(local, local << 32, 1 << 26, local)
        result = s.step()
        if not isinstance(result, Get) or frame < warmup_frames:
            continue
        served[result.local] += 1
        service[result.local] += result.length * weights[result.local]
        for a in range(len(weights)):
            for b in range(a + 1, len(weights)):
                difference = service[a] - service[b]
                lowest[a, b] = min(lowest.get((a, b), 0), difference)
                highest[a, b] = max(highest.get((a, b), 0), difference)
    excess = float("-inf")
    for (a, b), high in highest.items():
        if not capped[a] and not capped[b]:
            excess = max(excess, high - lowest[a, b] - share_tolerance(weights[a], weights[b]))
    return served, excess


def run_idle_case(heavy_weight, arrivals, burst_gets, idle_flows):
    """An idle flow restarts at once after virtual time ran far; returns, per flow, gets of the heavy flow before it ends."""
    s = Slice(0)
    heavy = 0
    s.weight[heavy] = heavy_weight
    for local in idle_flows:
        s.descriptor(local, local << 32, MAX_GET, 0)
    while s.busy():
        s.step()
    s.descriptor(heavy, 0, MAX_GET * 64, 0)
    heavy_gets = 0
    waits = []
    pending = list(zip(arrivals, idle_flows))
    watching = {}
    slots_moved = []
    start_slots = s.slots_advanced
    while pending or watching:
        result = s.step()
        if isinstance(result, Get):
            if result.local == heavy:
                heavy_gets += 1
                for local in watching:
                    watching[local] += 1
                if pending and heavy_gets == pending[0][0]:
                    local = pending.pop(0)[1]
                    s.descriptor(local, (local << 32) | 0x100000, MAX_GET * burst_gets, 0)
                    watching[local] = 0
                    slots_moved.append(s.slots_advanced - start_slots)
            elif result.local in watching and result.last:
                waits.append(watching.pop(result.local))
    return waits, slots_moved


def run_order_case(far_weight, lone_gets, far_flows):
    """A lone transfer beside flows whose finish slots lie far ahead.

    Returns the largest gap in frames between the lone transfer's gets after its
    first slot, the gets of the far flows meanwhile, the frames from the lone
    transfer's second get to its last, and each far flow's picks (placements
    included) in those frames.
    """
    s = Slice(0)
    lone = 0
    for local in range(1, far_flows + 1):
        s.weight[local] = far_weight
        s.descriptor(local, local << 32, MAX_GET * 24, 0)
    s.descriptor(lone, 0, MAX_GET * lone_gets, 0)
    last = None
    first = None
    gap = 0
    far_gets = 0
    lone_count = 0
    far_picks = None
    while s.transfers[lone]:
        result = s.step()
        if not isinstance(result, Get):
            continue
        if result.local == lone:
            lone_count += 1
            if lone_count == 2:
                first = result.frame
                far_picks = [s.flow_picks[local] for local in range(1, far_flows + 1)]
            # the first slot is shared with the far flows
            if lone_count > 2:
                gap = max(gap, result.frame - last)
            last = result.frame
        else:
            far_gets += 1
    far_picks = [s.flow_picks[local] - far_picks[local - 1] for local in range(1, far_flows + 1)]
    return gap, far_gets, last - first + 1, far_picks


def run_rate_case(flows, transfers, lengths, first, last):
    """Gets per 1,000 cycles of one busy slice between two of its gets, at one frame per two cycles."""
    s = Slice(0)
    for k in range(transfers):
        for local in range(flows):
            s.descriptor(local, (k * flows + local) << 32, lengths(k, local), 0)
    frames = []
    while s.busy():
        result = s.step()
        if isinstance(result, Get):
            frames.append(s.frame)
    return (last - first) * 500 // (frames[last] - frames[first])


# self-test

class Check:
    def __init__(self, wrong):
        self.failures = 0
        self.count = 0
        self.wrong = wrong

    def equal(self, name, got, expected):
        self.count += 1
        if got != expected:
            self.failures += 1
            print(f"FAIL {name}: got {got!r}, expected {expected!r}")

    def true(self, name, condition, detail=""):
        self.count += 1
        if not condition:
            self.failures += 1
            print(f"FAIL {name} {detail}")


def selftest(wrong):
    check = Check(wrong)

    # hashing
    check.equal("slice of 0x000", slice_of(0x000), 0)
    check.equal("slice of 0x3ff", slice_of(0x3FF), 3)
    check.equal("slice of 0x004", slice_of(0x004), 1)
    check.equal("slice of 0x005", slice_of(0x005), 0)
    check.equal("slice of 0x2c6", slice_of(0x2C6), 2 ^ 1 ^ 0 ^ 3 ^ 2)
    pairs = {(slice_of(f), local_flow(f)) for f in range(1024)}
    check.equal("hash is a bijection", len(pairs), 1024)
    check.true("flow_of inverts the hash", all(flow_of(slice_of(f), local_flow(f)) == f for f in range(1024)))

    # splitting
    check.equal("split 10000 at 0x1000", split(0x1000, 10000),
                [(0x1000, 4096, False), (0x2000, 4096, False), (0x3000, 1808, True)])
    check.equal("split wraps at 2^56", split((1 << 56) - 100, 4196),
                [((1 << 56) - 100, 4096, False), (3996, 100, True)])
    check.equal("split of exactly 4096", split(0x10, 4096), [(0x10, 4096, True)])
    check.equal("split of 1", split(0x7, 1), [(0x7, 1, True)])

    # descriptor and get layouts
    word = pack_descriptor(0x12_3456_789A_BCDE, 0x8000_0001, 0x3A5, 0x1C3)
    check.equal("descriptor fields", unpack_descriptor(word), (0x12_3456_789A_BCDE, 0x8000_0001, 0x3A5, 0x1C3))
    check.equal("get layout", pack_get(0xABC, 4096, 5, 3, 0x201, True),
                0xABC | (4096 << 56) | (5 << 69) | (3 << 79) | (0x201 << 81) | (1 << 91))

    # credit
    credit = Credit()
    credit.complete(5 | (100 << 10))
    check.equal("debit above balance refused", credit.debit(5, 101), False)
    check.equal("debit of the whole balance", credit.debit(5, 100), True)
    check.equal("balance after debit", credit.balance[5], 0)
    credit.write(7, 0xFFFFF000)
    credit.complete(7 | (COMPLETION_MAX << 10))
    check.equal("completion saturates", credit.balance[7], CREDIT_MAX)

    # registers
    top = Top()
    check.equal("ID", top.ahb(False, 0x0000), (OKAY, ID_VALUE))
    check.equal("write of ID", top.ahb(True, 0x0000, wdata=1)[0], ERROR)
    check.equal("byte read", top.ahb(False, 0x0000, size=0)[0], ERROR)
    check.equal("misaligned read", top.ahb(False, 0x1002)[0], ERROR)
    check.equal("unmapped 0x0008", top.ahb(False, 0x0008)[0], ERROR)
    check.equal("unmapped 0x3000", top.ahb(False, 0x3000)[0], ERROR)
    check.equal("weight after reset", top.ahb(False, 0x1000 + 4 * 77), (OKAY, 1))
    top.ahb(True, 0x1000 + 4 * 77, wdata=0)
    check.equal("weight 0 stores 1", top.ahb(False, 0x1000 + 4 * 77), (OKAY, 1))
    top.ahb(True, 0x1000 + 4 * 77, wdata=0xFFFF_FF07)
    check.equal("weight keeps bits 7:0", top.ahb(False, 0x1000 + 4 * 77), (OKAY, 7))
    top.ahb(True, 0x2000 + 4 * 9, wdata=0xDEAD_BEEF)
    check.equal("credit read back", top.ahb(False, 0x2000 + 4 * 9), (OKAY, 0xDEAD_BEEF))

    # dropped descriptors
    top.descriptor(pack_descriptor(0x100, 0, 1, 0x005))
    top.descriptor(pack_descriptor(0x200, 0, 1, 0x005))
    top.descriptor(pack_descriptor(0x300, 0, 1, 0x3FF))
    expected_dropped = 3 if wrong else 2
    check.equal("DROPPED[0]", top.ahb(False, 0x0010), (OKAY, expected_dropped))
    check.equal("DROPPED[3]", top.ahb(False, 0x001C), (OKAY, 1))
    check.equal("DROPPED[1]", top.ahb(False, 0x0014), (OKAY, 0))

    # packet reset
    top.pkt_reset()
    check.equal("ID during reset", top.ahb(False, 0x0000), (OKAY, ID_VALUE))
    check.equal("STATUS during reset", top.ahb(False, 0x0004), (OKAY, 0))
    check.equal("weight during reset", top.ahb(False, 0x1000)[0], ERROR)
    top.sweep_done()
    check.equal("STATUS after sweep", top.ahb(False, 0x0004), (OKAY, 1))
    check.equal("weight after packet reset", top.ahb(False, 0x1000 + 4 * 77), (OKAY, 1))
    check.equal("credit after packet reset", top.ahb(False, 0x2000 + 4 * 9), (OKAY, 0))
    check.equal("DROPPED after packet reset", top.ahb(False, 0x0010), (OKAY, 0))
    top.ahb(True, 0x2000 + 4 * 9, wdata=5000)
    top.completion(9 | (300 << 10))
    check.equal("late completion adds to the new balance", top.ahb(False, 0x2000 + 4 * 9), (OKAY, 5300))

    # one flow: gets in order, repick every three frames
    s = Slice(1)
    s.descriptor(3, 0x5000, 3 * 4096 + 10, 9, tid=1)
    s.descriptor(3, 0x9000, 100, 9, tid=2)
    frames = []
    while s.busy():
        result = s.step()
        if isinstance(result, Get):
            frames.append(result.frame)
    check.equal("gets of one flow in order", [(g.tid, g.address, g.length, g.last) for g in s.gets],
                [(1, 0x5000, 4096, False), (1, 0x6000, 4096, False), (1, 0x7000, 4096, False),
                 (1, 0x8000, 10, True), (2, 0x9000, 100, True)])
    check.equal("lone transfer every three frames", frames, [0, 3, 6, 9, 12])

    # water-filling of frames under the one-in-three limit, worked by hand
    def close(got, expected):
        return all(abs(x - y) < 1e-9 for x, y in zip(got, expected))

    shares, capped = frame_shares([1, 2, 3, 5])
    check.true("shares of 1, 2, 3, 5", close(shares, [1 / 3, 20 / 62, 40 / 186, 8 / 62]) and capped == [True, False, False, False],
               f"{shares} {capped}")
    shares, capped = frame_shares([1, 2, 3, 5, 1, 2, 3, 5])
    check.true("shares of 1, 2, 3, 5 twice", close(shares, [15 / 61, 15 / 122, 5 / 61, 3 / 61] * 2) and not any(capped),
               f"{shares} {capped}")
    shares, capped = frame_shares([1, 40, 40, 40, 40])
    check.true("shares of 1 beside four of 40", close(shares, [1 / 3] + [1 / 6] * 4) and capped == [True] + [False] * 4,
               f"{shares} {capped}")
    shares, capped = frame_shares([1, 2])
    check.true("shares of two flows", close(shares, [1 / 3, 1 / 3]) and all(capped), f"{shares} {capped}")

    # weights 1 and 3 over 400 gets of 4 KB: service 3:1 by bytes
    served, frames, excess = run_share_case([1, 3, 1, 3, 1, 3], 400, warmup_gets=24)
    check.true("weights 1 and 3 share 3:1", abs(served[0] - 3 * served[1]) <= 4 * MAX_GET, str(served))
    check.true("service within tolerance", excess <= 0, f"{excess}")

    # four flows of weights 1, 2, 3, 5 over 600 gets: 295, 147, 98 and 59 gets by weight alone;
    # the weight-1 flow is limited to one frame in three, so it gets 200 and the other three
    # share the remaining 400 as 1/2 : 1/3 : 1/5, giving 193.5, 129 and 77.4
    served, frames, excess = run_share_case([1, 2, 3, 5], 600, warmup_gets=32)
    check.equal("four flows leave no frame empty", frames, 600)
    check.true("four flows, weights 1, 2, 3, 5", all(abs(served[i] - g * MAX_GET) <= CAPPED_SLACK * MAX_GET
                                                   for i, g in enumerate([200, 193.5, 129, 77.4])), str(served))
    check.true("four flows within tolerance below the limit", excess <= 0, f"{excess}")

    # eight flows of weights 1, 2, 3, 5 over 600 gets, none at the limit
    served, frames, excess = run_share_case([1, 2, 3, 5, 1, 2, 3, 5], 600, warmup_gets=32)
    ideal = [600 * MAX_GET * (1 / w) / (2 * (1 + 1 / 2 + 1 / 3 + 1 / 5)) for w in [1, 2, 3, 5]]
    check.true("weights 1, 2, 3, 5", all(abs(served[i] - ideal[i]) <= 2 * MAX_GET for i in range(4)),
               f"{served[:4]} against {[round(x) for x in ideal]}")
    check.true("eight flows within tolerance", excess <= 0, f"{excess}")

    # an idle flow restarts at once after virtual time ran 2048 slots and more
    waits, moved = run_idle_case(255, [4, 9, 13, 21], 8, [1, 2, 3, 4])
    # both flows are at the one-in-three limit and take turns, and the restarted flow is raised to
    # V after every heavy pick, so the heavy flow takes one get between two of its 8
    check.equal("heavy flow takes one get between two of the restarted flow", waits, [7, 7, 7, 7])
    check.true("virtual time ran past half the range", moved[2] > 2048, str(moved))

    # placement pick: a flow that was served ahead does not gain by restarting
    s = Slice(2)
    s.descriptor(0, 0x0, MAX_GET * 40, 0)
    s.descriptor(1, 0x1000000, MAX_GET * 4, 0)
    while s.transfers[1]:
        s.step()
    s.descriptor(1, 0x2000000, MAX_GET * 4, 0)
    placements = s.placements
    while s.busy():
        s.step()
    check.equal("returning flow takes a placement pick", s.placements - placements, 1)

    # a lone transfer beside flows whose gets advance 40 slots: it is limited to one frame in
    # three, and the far flows share the other two
    gap, far_gets, frames, far_picks = run_order_case(40, 32, 4)
    check.equal("lone transfer every three frames beside far flows", gap, REPICK_FRAMES)
    check.equal("lone transfer takes one frame in three", frames, REPICK_FRAMES * 30 + 1)
    check.true("far flows share the other frames", sum(far_picks) == frames - 31
               and all(abs(p - (frames - 31) / 4) <= CAPPED_SLACK for p in far_picks), str(far_picks))

    # flow 0 returns in frame 6 with its finish time in slot 2, after the flows of weight 8
    # moved V to slot 8, so it is linked into slot 8 and keeps its lag of six slots
    s = Slice(0)
    s.weight[1] = 8
    s.weight[2] = 8
    for local in (1, 2, 0):
        s.descriptor(local, local << 32, MAX_GET * 8, 0)
    trace = []
    for _ in range(6):
        result = s.step()
        trace.append((result.local, s.vslot()))
    s.land()
    check.equal("lagging finish time kept in slot V", (s.finish[0], list(s.calendar[8])), (2 * SLOT_UNITS, [0]))
    result = s.step()
    trace.append((result.local, s.vslot()))
    check.equal("V at the slot of each pick", trace, [(0, 0), (2, 0), (1, 0), (0, 1), (2, 8), (1, 8), (0, 8)])
    check.equal("lagging flow counts from its own finish time", s.finish[0], 3 * SLOT_UNITS)

    # a linked flow keeps two advances and the larger of the slots that V moved while its
    # transfer was away and the reach, and a finish time further behind is raised to that
    # distance behind V
    for moved, reach in [(5, 0), (0, 5), (5, 3), (2, 5)]:
        for lag_slots, kept in [(7, True), (8, False)]:
            s = Slice(0)
            s.vtime = 600 * SLOT_UNITS
            s.reach = reach
            s.transfers[0].append(Transfer(None, 0, 0, 2 * MAX_GET, 0, 0))
            finish = (600 - lag_slots) * SLOT_UNITS
            s.in_flight.append((0, 0, 0, finish, True, MAX_GET, (600 - moved) % SLOTS))
            s.land()
            expected = finish if kept else (600 - 7) * SLOT_UNITS
            check.equal(f"linked flow {lag_slots} slots behind V, V moved {moved}, reach {reach}",
                        (s.finish[0], list(s.calendar[600 % SLOTS])), (expected, [0]))

    # each pick sets the reach to the slots that V moved while its transfer was away when
    # that is more than the reach less those slots
    s = Slice(0)
    s.vtime = 300 * SLOT_UNITS
    reaches = []
    for moved in [6, 0, 0, 2, 3, 1, 0, 4, 9]:
        s.in_flight.append((0, 1, 0, s.vtime, False, MAX_GET, (300 - moved) % SLOTS))
        s.land()
        reaches.append(s.reach)
    check.equal("reach after each pick", reaches, [6, 6, 6, 4, 3, 2, 2, 4, 9])

    # single-get transfers of 1 byte at inverse weights near 240: every get advances its flow
    # by less than a slot while V moves a slot at a time, and the flow whose transfer is away
    # when V moves keeps that lag, so the pairs stay within the bound over 4,000 frames
    weights = [240, 242, 240, 223]
    s = Slice(0)
    for local, weight in enumerate(weights):
        s.weight[local] = weight
        for _ in range(12):
            s.descriptor(local, local << 32, 1, local)
    served = [0] * len(weights)
    service = [0] * len(weights)
    spread = {}
    for frame in range(300 + 4000):
        result = s.step()
        if not isinstance(result, Get):
            continue
        s.descriptor(result.local, result.local << 32, 1, result.local)
        if frame < 300:
            continue
        served[result.local] += 1
        service[result.local] += weights[result.local]
        for a in range(len(weights)):
            for b in range(a + 1, len(weights)):
                low, high = spread.get((a, b), (0, 0))
                difference = service[a] - service[b]
                spread[a, b] = (min(low, difference), max(high, difference))
    excess = max(high - low - (2 * SLOT_UNITS + (LAG_ADVANCES + 1) * (weights[a] + weights[b]))
                 for (a, b), (low, high) in spread.items())
    check.true("1-byte gets at inverse weights 240, 242, 240, 223: within the bound", excess <= 0,
               f"{served}, {excess}")

    # a flow at the limit beside flows at 4 and one at 255 keeps the lag of V's moves, not of
    # the far flow's advance, and takes its share once eighteen more flows at 4 join
    weights = [1, 4, 4, 255] + [4] * 18
    starts = [0] * 4 + [1500] * 18
    served, excess = run_join_case(weights, starts, 1552, 1500)
    shares, _ = frame_shares(weights)
    check.true("1 beside flows of 4 and one of 255, eighteen joining: water-filling shares",
               all(abs(served[i] - share * 1500) <= CAPPED_SLACK for i, share in enumerate(shares) if share > 0.01),
               str(served))
    check.true("1 beside flows of 4 and one of 255, eighteen joining: within tolerance", excess <= 0, f"{excess}")

    # a flow below the limit keeps its lag: inverse weight 1 beside seven flows of 3 takes 0.3 of
    # the frames, and beside five flows of 3 it is held to one frame in three
    for weights, expected in [([1] + [3] * 7, [180] + [60] * 7), ([1] + [3] * 5, [200] + [80] * 5)]:
        served, frames, excess = run_share_case(weights, 600, warmup_gets=48)
        check.true(f"weight 1 beside {len(weights) - 1} flows of 3", all(abs(served[i] - g * MAX_GET) <= CAPPED_SLACK * MAX_GET
                                                                        for i, g in enumerate(expected)), str(served))
        check.true(f"weight 1 beside {len(weights) - 1} flows of 3: within tolerance", excess <= 0, f"{excess}")

    # gets that advance a flow by more than one slot: the flow keeps the lag that it builds
    # while its transfer is away, so the shares are met below and at the limit
    # (the last four over 6,000 gets, since a round of their picks spans up to 56 frames)
    for weights, window in [([4] + [13] * 8, 1200), ([4] + [13] * 6, 1200), ([8] + [26] * 6, 1200),
                            ([2, 2, 4, 8, 16, 8], 1200), ([27, 2, 151, 120, 86, 120], 1200),
                            ([1] + [8] * 20, 6000), ([1] + [8] * 15, 6000), ([2] + [16] * 17, 6000),
                            ([1] + [16] * 40, 6000)]:
        served, frames, excess = run_share_case(weights, window, warmup_gets=300)
        shares, _ = frame_shares(weights)
        name = ", ".join(str(w) for w in weights)
        check.true(f"weights {name}: water-filling shares", all(abs(served[i] - share * frames * MAX_GET) <= CAPPED_SLACK * MAX_GET
                                                              for i, share in enumerate(shares)), str(served))
        check.true(f"weights {name}: within tolerance below the limit", excess <= 0, f"{excess}")

    # a flow held at the limit keeps no lag beyond its reach once other flows join: 1 with
    # two flows of 3 (all at one frame in three), five more flows of 3 after 1,500 frames,
    # then 0.3 of 3,000 frames; and 1 beside twenty of 8 and forty of 16 joining one by one
    for weights, starts, warmup, expected in [([1] + [3] * 7, [0, 0, 0] + [1500] * 5, 1800, [900] + [300] * 7),
                                              ([1] + [8] * 20, [0] + [14 * k for k in range(1, 21)], 580, None),
                                              ([1] + [16] * 40, [0] + [14 * k for k in range(1, 41)], 860, None)]:
        window = 3000 if expected else 6000
        served, excess = run_join_case(weights, starts, warmup, window)
        shares, _ = frame_shares(weights)
        name = f"{weights[0]} beside {len(weights) - 1} flows of {weights[1]} joining"
        expected = expected or [share * window for share in shares]
        check.true(f"{name}: water-filling shares", all(abs(served[i] - g) <= CAPPED_SLACK for i, g in enumerate(expected)),
                   str(served))
        check.true(f"{name}: within tolerance", excess <= 0, f"{excess}")

    # weights 1, 2, 4, 8 and 1, 1, 16, 16 over 600 gets: the first two flows are at the limit
    # (200 gets each) and the others share the remaining 200 as 2:1 and 1:1
    for weights, expected in [([1, 2, 4, 8], [200, 200, 400 / 3, 200 / 3]), ([1, 1, 16, 16], [200, 200, 100, 100])]:
        served, frames, excess = run_share_case(weights, 600, warmup_gets=32)
        name = ", ".join(str(w) for w in weights)
        check.equal(f"weights {name}: one get per frame", frames, 600)
        check.true(f"weights {name}: water-filling shares", all(abs(served[i] - g * MAX_GET) <= CAPPED_SLACK * MAX_GET
                                                              for i, g in enumerate(expected)), str(served))
        check.true(f"weights {name}: within tolerance below the limit", excess <= 0, f"{excess}")

    # two slices of four flows of weights 1, 2, 4, 8: one get every two cycles from each, two per
    # frame at the port. The window is 1,000 frames because flows that run ahead of a held V reach
    # V + 255 only after some 450 frames.
    top = Top()
    top.credit.balance = [CREDIT_MAX] * PEERS
    for slice_index in (0, 2):
        for local, weight in zip(range(4), [1, 2, 4, 8]):
            flow = flow_of(slice_index, local)
            top.ahb(True, 0x1000 + 4 * flow, wdata=weight)
            top.descriptor(pack_descriptor(flow << 36, 1 << 26, local, flow))
    for _ in range(40):
        top.frame()
    start = [sum(1 for g in top.port if g.slice == i) for i in range(4)]
    for _ in range(1000):
        top.frame()
    gets = [sum(1 for g in top.port if g.slice == i) - start[i] for i in range(4)]
    check.equal("two slices of weights 1, 2, 4, 8: gets per slice in 1,000 frames", gets, [1000, 0, 1000, 0])

    print(f"{check.count} checks, {check.failures} failed")
    return check.failures == 0


# case files for the bench

def write_hex(path, words, width):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def generate(directory):
    os.makedirs(directory, exist_ok=True)

    # hash table: {slice, local flow} for every flow
    write_hex(os.path.join(directory, "hash.hex"), [(slice_of(f) << 8) | local_flow(f) for f in range(1024)], 12)

    # split cases: descriptor, then {gets, last length, last address}
    split_cases = [
        (0x0000_0000_1000, 1),
        (0x0000_0000_1000, 4095),
        (0x0000_0000_1000, 4096),
        (0x0000_0000_1000, 4097),
        (0x0000_0000_0ffd, 12288),
        (0x0000_0000_0003, 20000),
        ((1 << 56) - 100, 4196),
        ((1 << 56) - 4096, 8192),
        ((1 << 56) - 1, 5000),
        (0x00AB_CDEF_0123, 65536 + 17),
    ]
    words = []
    for index, (address, length) in enumerate(split_cases):
        # distinct bits 39:36 keep every expected get address unique in the bench
        if address < (1 << 36):
            address |= (index + 1) << 36
        gets = split(address, length)
        words.append(pack_descriptor(address, length, 0, 0))
        words.append((len(gets) << 96) | (gets[-1][1] << 64) | gets[-1][0])
    write_hex(os.path.join(directory, "split.hex"), words, 128)

    # share cases: {flows, window gets, warm-up gets}, then per flow
    # {limited, weight, expected bytes, tolerance bytes}
    share_cases = [
        ([1, 2, 3, 5, 1, 2, 3, 5], 300, 48),
        ([1, 1, 1, 1, 1, 1, 1, 255], 300, 32),
        ([1, 1, 3, 3, 1, 1, 3, 3], 200, 32),
        ([1, 2, 3, 5], 300, 32),
    ]
    words = []
    for weights, window, warmup in share_cases:
        served, frames, excess = run_share_case(weights, window, warmup)
        if excess > 0:
            raise RuntimeError(f"share case {weights} exceeds the tolerance by {excess}")
        if frames != window:
            raise RuntimeError(f"share case {weights} leaves {frames - window} frames without a get")
        words.append((len(weights) << 64) | (window << 32) | warmup)
        shares, capped = frame_shares(weights)

        # every flow below the limit keeps within its allowance of a common service, and the
        # bytes left by the limited flows fix that value to within the mean allowance, widened
        # by the limited flows' own slack
        free_inverse = sum(1 / w for w, c in zip(weights, capped) if not c)
        allowance = [SLOT_UNITS + MAX_GET * w for w in weights]
        mean_allowance = 0.0
        if free_inverse:
            mean_allowance = sum(a / w for a, w, c in zip(allowance, weights, capped) if not c) / free_inverse
        capped_slack = CAPPED_SLACK * MAX_GET * sum(capped)
        for local, weight in enumerate(weights):
            ideal = frames * MAX_GET * shares[local]
            if capped[local]:
                tolerance = int(CAPPED_SLACK * MAX_GET + abs(served[local] - ideal)) + 1
            else:
                spread = (allowance[local] + mean_allowance + capped_slack / free_inverse) / weight
                tolerance = int(spread + abs(served[local] - ideal)) + 1
            words.append((int(capped[local]) << 96) | (weight << 64) | (served[local] << 32) | tolerance)
    write_hex(os.path.join(directory, "shares.hex"), words, 128)

    # idle case: heavy weight, gets per idle burst, then arrivals as heavy gets and expected waits
    arrivals = [4, 9, 13, 21]
    waits, moved = run_idle_case(255, arrivals, 8, [1, 2, 3, 4])
    words = [(255 << 32) | 8]
    for arrival, wait, slots in zip(arrivals, waits, moved):
        words.append((arrival << 64) | (wait << 32) | slots)
    write_hex(os.path.join(directory, "idle.hex"), words, 96)

    # order case: {far weight, lone gets, far flows}, then {largest gap in frames, far gets, frames from the lone transfer's second get}
    gap, far_gets, frames, far_picks = run_order_case(40, 32, 4)
    words = [(40 << 64) | (32 << 32) | 4, (gap << 64) | (far_gets << 32) | frames]
    write_hex(os.path.join(directory, "order.hex"), words, 96)

    # rates for the rate runs, in the order the bench prints them
    rng = random.Random(5)
    random_lengths = [[1 + rng.randrange(16384) for _ in range(12)] for _ in range(24)]
    rates = [
        run_rate_case(8, 3, lambda k, l: 40960, 24, 224),
        2 * run_rate_case(12, 24, lambda k, l: random_lengths[k][l], 100, 600),
        2 * run_rate_case(6, 15, lambda k, l: 16384, 50, 280),
        run_rate_case(16, 8, lambda k, l: 4096, 16, 112),
        run_rate_case(16, 8, lambda k, l: 6144, 16, 224),
    ]
    write_hex(os.path.join(directory, "rates.hex"), rates, 32)

    # random mix for all slices: descriptors, then the model's totals per slice
    rng = random.Random(20240611)
    top = Top()
    top.credit.balance = [CREDIT_MAX] * PEERS
    descriptors = []
    flows = [flow_of(s, l) for s in range(4) for l in rng.sample(range(FLOWS), 12)]
    for index in range(400):
        flow = rng.choice(flows)
        choice = rng.random()
        if choice < 0.05:
            length = 0
        elif choice < 0.5:
            length = rng.randint(1, 4096)
        elif choice < 0.9:
            length = rng.randint(4097, 20000)
        else:
            length = rng.choice([8192, 12288, 16384])
        peer = rng.randrange(PEERS)
        address = ((index + 1) << 32) | rng.randrange(1 << 20)
        # wrapping transfers differ modulo 4096, so their gets never share an address
        if index % 97 == 5:
            address = ((1 << 56) - 1 - 613 * (index // 97)) & ADDR_MASK
        if index % 11 == 3:
            address &= ~0xFFF
        word = pack_descriptor(address, length, peer, flow)
        descriptors.append(word)
        while not top.slices[slice_of(flow)].can_accept(local_flow(flow)):
            top.frame()
        top.descriptor(word)
    while any(s.busy() for s in top.slices) or any(top.skid):
        top.frame()
    write_hex(os.path.join(directory, "random.hex"), [len(descriptors)] + descriptors, 128)
    gets = [0] * 4
    data = [0] * 4
    for get in top.port:
        gets[get.slice] += 1
        data[get.slice] += get.length
    expect = [s.dropped for s in top.slices] + gets + data
    write_hex(os.path.join(directory, "random_expect.hex"), expect, 32)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--wrong", action="store_true", help="falsify one self-test expectation")
    parser.add_argument("--generate", action="store_true")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    args = parser.parse_args()
    if args.selftest:
        if not selftest(args.wrong):
            print("MODEL SELFTEST FAIL")
            return 1
        print("MODEL SELFTEST PASS")
    if args.generate:
        generate(os.path.normpath(args.out))
    if not (args.selftest or args.generate):
        parser.print_help()
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
