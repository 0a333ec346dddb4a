#!/usr/bin/env python3
# ============================================================================
# allocator_model.py : cycle model of allocator, crossbar and output buffers
# ============================================================================

import argparse
import random
import sys
from collections import deque
from concurrent.futures import ProcessPoolExecutor

# ============================================================================
# sizes and latencies
# ============================================================================

NUM_PORTS = 8
NUM_LOCAL = 6
NUM_VCS = 4
QUEUE_SLOTS = 32
CREDITS = 32
LANES = 2
EGRESS_DEPTH = 64
TAG_W = 6

# a head is visible to stage 1 two edges after IR, through the route stage
# bypass; a global head also waits for the Gray write pointer
VISIBLE_LOCAL = 2
VISIBLE_GLOBAL = 5

# grant at SA, RD, RR, then the crossbar writes the output buffer
GRANT_TO_BUFFER = 3

# far end returns: tx pins to the counter add, upstream read to its counter
CREDIT_ROUND_TRIP = 8
UPSTREAM_ROUND_TRIP = 6
EGRESS_SYNC = 4

# clk_gl is 937.5 MHz, so a global port moves 15 flits in 16 clk_core cycles
GLOBAL_SLOTS = 15
GLOBAL_FRAME = 16

# a re-read head passes RD, RR and the route logic before its tag is written
REFILL_LATENCY = 3

WHEEL = 64


# ============================================================================
# packets and input VCs
# ============================================================================

class Packet:
    __slots__ = ("port", "out_vc", "length", "arrived", "granted", "tag_ready")

    def __init__(self, port, out_vc, length):
        self.port = port
        self.out_vc = out_vc
        self.length = length
        self.arrived = 0
        self.granted = 0
        self.tag_ready = None


class InputVc:
    __slots__ = ("packets", "fifo_count", "untagged", "refill_ready")

    def __init__(self):
        self.packets = deque()
        self.fifo_count = 0
        self.untagged = 0
        self.refill_ready = None


# ============================================================================
# model
# ============================================================================

class Gateway:
    def __init__(self, depth, tags, fifo_depth, iterations, seed):
        self.depth = depth
        self.tags = tags
        self.fifo_depth = fifo_depth
        self.iterations = iterations
        self.random = random.Random(seed)
        self.now = 0

        # input side
        self.vcs = [[InputVc() for _ in range(NUM_VCS)] for _ in range(NUM_PORTS)]
        self.source_packet = [[None] * NUM_VCS for _ in range(NUM_PORTS)]
        self.source_sent = [[0] * NUM_VCS for _ in range(NUM_PORTS)]
        self.source_credits = [[CREDITS] * NUM_VCS for _ in range(NUM_PORTS)]
        self.source_pointer = [0] * NUM_PORTS
        self.arrivals = [[] for _ in range(WHEEL)]
        self.upstream_returns = [[] for _ in range(WHEEL)]

        # allocator
        self.owner = [[None] * NUM_VCS for _ in range(NUM_PORTS)]
        self.credits = [[CREDITS] * NUM_VCS for _ in range(NUM_PORTS)]
        self.reserve = [0] * NUM_PORTS
        self.match = []
        self.input_pointer = [0] * NUM_PORTS
        self.out_vc_pointer = [[0] * NUM_VCS for _ in range(NUM_PORTS)]
        self.lane_pointer = [0] * NUM_PORTS
        self.credit_returns = [[] for _ in range(WHEEL)]

        # output side
        self.to_buffer = [[] for _ in range(WHEEL)]
        self.buffer = [deque() for _ in range(NUM_PORTS)]
        self.egress = [deque() for _ in range(NUM_PORTS)]
        self.egress_charged = [0] * NUM_PORTS
        self.egress_sent = [0] * NUM_PORTS
        self.egress_seen = [deque([0] * EGRESS_SYNC) for _ in range(NUM_PORTS)]
        self.delivered = [0] * NUM_PORTS
        self.refills = 0
        self.max_buffer = 0

    # ------------------------------------------------------------------
    # common checks
    # ------------------------------------------------------------------

    def global_slot(self):
        return (self.now % GLOBAL_FRAME) < GLOBAL_SLOTS

    def new_packet(self, port, vc):
        out = self.random.randrange(NUM_PORTS - 1)
        if out >= port:
            out += 1
        length = 1 if self.random.random() < 0.5 else 5
        level = 1 if port >= NUM_LOCAL else (vc & 1)
        out_vc = (vc & 2) | level
        return Packet(out, out_vc, length)

    def room(self, out):
        base = self.reserve[out] - 1 if self.reserve[out] > 0 else 0
        room = min(LANES, self.depth - base)
        if out >= NUM_LOCAL:
            seen = self.egress_seen[out][0]
            room = min(room, EGRESS_DEPTH - (self.egress_charged[out] - seen))
        return room

    def ready(self, port, vc):
        # request of the VC's next ungranted flit, or None
        input_vc = self.vcs[port][vc]
        if not input_vc.packets:
            return None
        packet = input_vc.packets[0]
        if packet.tag_ready is None or packet.tag_ready > self.now:
            return None
        if packet.granted >= packet.arrived:
            return None
        owner = self.owner[packet.port][packet.out_vc]
        if packet.granted == 0:
            if owner is not None:
                return None
        elif owner != (port, vc):
            return None
        return packet

    # ------------------------------------------------------------------
    # source and input queues
    # ------------------------------------------------------------------

    def send_upstream(self):
        for port in range(NUM_PORTS):
            if port >= NUM_LOCAL and not self.global_slot():
                continue
            credits = self.source_credits[port]
            start = self.source_pointer[port]
            for k in range(NUM_VCS):
                vc = (start + k) % NUM_VCS
                if credits[vc] > 0:
                    break
            else:
                continue
            self.source_pointer[port] = (vc + 1) % NUM_VCS
            credits[vc] -= 1
            packet = self.source_packet[port][vc]
            if packet is None:
                packet = self.new_packet(port, vc)
                self.source_packet[port][vc] = packet
                self.source_sent[port][vc] = 0
            index = self.source_sent[port][vc]
            self.source_sent[port][vc] = index + 1
            if index + 1 == packet.length:
                self.source_packet[port][vc] = None
            delay = VISIBLE_GLOBAL if port >= NUM_LOCAL else VISIBLE_LOCAL
            self.arrivals[(self.now + delay) % WHEEL].append((port, vc, packet, index))

    def take_arrivals(self):
        slot = self.arrivals[self.now % WHEEL]
        for port, vc, packet, index in slot:
            input_vc = self.vcs[port][vc]
            if index == 0:
                input_vc.packets.append(packet)
                if self.tags == "slot" or port >= NUM_LOCAL:
                    packet.tag_ready = self.now
                elif input_vc.untagged == 0 and input_vc.fifo_count < self.fifo_depth:
                    packet.tag_ready = self.now
                    input_vc.fifo_count += 1
                else:
                    input_vc.untagged += 1
            packet.arrived += 1
        slot.clear()

        returns = self.upstream_returns[self.now % WHEEL]
        for port, vc in returns:
            self.source_credits[port][vc] += 1
        returns.clear()

        returns = self.credit_returns[self.now % WHEEL]
        for out, out_vc in returns:
            self.credits[out][out_vc] += 1
            assert self.credits[out][out_vc] <= CREDITS
        returns.clear()

    def finish_refills(self):
        if self.tags == "slot":
            return
        for port in range(NUM_LOCAL):
            for input_vc in self.vcs[port]:
                if input_vc.refill_ready == self.now:
                    input_vc.packets[input_vc.fifo_count].tag_ready = self.now
                    input_vc.fifo_count += 1
                    input_vc.untagged -= 1
                    input_vc.refill_ready = None

    def refill_wanted(self, port):
        # VC whose next untagged head can be re-read, starving ones first
        if self.tags == "slot" or port >= NUM_LOCAL:
            return None, False
        best = None
        for vc in range(NUM_VCS):
            input_vc = self.vcs[port][vc]
            if input_vc.untagged == 0 or input_vc.refill_ready is not None:
                continue
            if input_vc.fifo_count >= self.fifo_depth:
                continue
            if input_vc.fifo_count == 0:
                return vc, True
            if best is None:
                best = vc
        return best, False

    def start_refill(self, port, vc):
        self.vcs[port][vc].refill_ready = self.now + REFILL_LATENCY
        self.refills += 1

    # ------------------------------------------------------------------
    # allocation
    # ------------------------------------------------------------------

    def grant(self, port, vc, packet):
        out = packet.port
        out_vc = packet.out_vc
        self.credits[out][out_vc] -= 1
        assert self.credits[out][out_vc] >= 0
        packet.granted += 1
        if packet.granted == packet.length:
            self.owner[out][out_vc] = None
            input_vc = self.vcs[port][vc]
            input_vc.packets.popleft()
            if self.tags != "slot" and port < NUM_LOCAL:
                input_vc.fifo_count -= 1
        else:
            self.owner[out][out_vc] = (port, vc)
        self.to_buffer[(self.now + GRANT_TO_BUFFER) % WHEEL].append((out, out_vc))
        self.upstream_returns[(self.now + 1 + UPSTREAM_ROUND_TRIP) % WHEEL].append((port, vc))
        if out >= NUM_LOCAL:
            self.egress_charged[out] += 1

    def stage_two(self):
        room = [self.room(out) for out in range(NUM_PORTS)]
        busy_out_vc = set()
        taken = [False] * NUM_PORTS
        count = [0] * NUM_PORTS

        # a starving refill takes the read slot ahead of any grant
        refill = [None] * NUM_PORTS
        for port in range(NUM_LOCAL):
            vc, starving = self.refill_wanted(port)
            if starving:
                refill[port] = vc
                taken[port] = True

        # stage-1 matches, checked again against the current state
        by_output = [[] for _ in range(NUM_PORTS)]
        for port, vc, out, out_vc in self.match:
            if taken[port]:
                continue
            packet = self.ready(port, vc)
            if packet is None or packet.port != out or packet.out_vc != out_vc:
                continue
            if self.credits[out][out_vc] <= 0:
                continue
            by_output[out].append((port, vc, packet))
        for out in range(NUM_PORTS):
            matches = by_output[out]
            if len(matches) > room[out]:
                start = self.lane_pointer[out]
                matches.sort(key=lambda m: (m[2].out_vc - start) % NUM_VCS)
                matches = matches[:max(room[out], 0)]
            for port, vc, packet in matches:
                busy_out_vc.add((out, packet.out_vc))
                self.grant(port, vc, packet)
                taken[port] = True
                count[out] += 1
                self.lane_pointer[out] = (packet.out_vc + 1) % NUM_VCS

        # second iteration over the inputs and output VCs left free
        if self.iterations == 2:
            nominations = {}
            for port in range(NUM_PORTS):
                if taken[port]:
                    continue
                start = self.input_pointer[port]
                for k in range(NUM_VCS):
                    vc = (start + k) % NUM_VCS
                    packet = self.ready(port, vc)
                    if packet is None:
                        continue
                    key = (packet.port, packet.out_vc)
                    if key in busy_out_vc or self.credits[key[0]][key[1]] <= 0:
                        continue
                    if count[packet.port] >= room[packet.port]:
                        continue
                    nominations.setdefault(key, []).append((port, vc, packet))
                    break
            for port, vc, packet in self.output_arbitration(nominations, room, count):
                self.grant(port, vc, packet)
                taken[port] = True
                self.input_pointer[port] = (vc + 1) % NUM_VCS

        # idle read slots go to refills
        for port in range(NUM_LOCAL):
            if refill[port] is not None:
                self.start_refill(port, refill[port])
            elif not taken[port]:
                vc, _ = self.refill_wanted(port)
                if vc is not None:
                    self.start_refill(port, vc)

        # predicted occupancy when this edge's grants reach the buffer
        for out in range(NUM_PORTS):
            base = self.reserve[out] - 1 if self.reserve[out] > 0 else 0
            self.reserve[out] = base + count[out]

    def output_arbitration(self, nominations, room, count):
        # one input per output VC, then up to the room of each output
        accepted = []
        per_output = [[] for _ in range(NUM_PORTS)]
        for (out, out_vc), candidates in nominations.items():
            start = self.out_vc_pointer[out][out_vc]
            candidates.sort(key=lambda c: (c[0] - start) % NUM_PORTS)
            per_output[out].append(candidates[0])
        for out in range(NUM_PORTS):
            choices = per_output[out]
            if not choices:
                continue
            start = self.lane_pointer[out]
            choices.sort(key=lambda c: (c[2].out_vc - start) % NUM_VCS)
            for port, vc, packet in choices:
                if count[out] >= room[out]:
                    break
                accepted.append((port, vc, packet))
                count[out] += 1
                self.out_vc_pointer[out][packet.out_vc] = (port + 1) % NUM_PORTS
                self.lane_pointer[out] = (packet.out_vc + 1) % NUM_VCS
        return accepted

    def stage_one(self):
        # VC allocation and first iteration on the state before this edge,
        # assuming that the match now in stage 2 is granted
        pending = {(port, vc) for port, vc, _, _ in self.match}
        nominations = {}
        for port in range(NUM_PORTS):
            start = self.input_pointer[port]
            for k in range(NUM_VCS):
                vc = (start + k) % NUM_VCS
                input_vc = self.vcs[port][vc]
                if not input_vc.packets:
                    continue
                packet = input_vc.packets[0]
                skip = 1 if (port, vc) in pending else 0
                if packet.granted + skip >= packet.length:
                    if len(input_vc.packets) < 2:
                        continue
                    packet = input_vc.packets[1]
                    position = 0
                else:
                    position = packet.granted + skip
                if packet.tag_ready is None or packet.tag_ready > self.now:
                    continue
                if position >= packet.arrived:
                    continue
                owner = self.owner[packet.port][packet.out_vc]
                if owner is not None and owner != (port, vc):
                    continue
                if self.credits[packet.port][packet.out_vc] <= 0:
                    continue
                nominations.setdefault((packet.port, packet.out_vc), []).append((port, vc, packet))
                break
        matches = []
        per_output = [[] for _ in range(NUM_PORTS)]
        for (out, out_vc), candidates in nominations.items():
            start = self.out_vc_pointer[out][out_vc]
            candidates.sort(key=lambda c: (c[0] - start) % NUM_PORTS)
            per_output[out].append(candidates[0])
        for out in range(NUM_PORTS):
            choices = per_output[out]
            start = self.lane_pointer[out]
            choices.sort(key=lambda c: (c[2].out_vc - start) % NUM_VCS)
            for port, vc, packet in choices[:LANES]:
                matches.append((port, vc, out, packet.out_vc))
                self.out_vc_pointer[out][packet.out_vc] = (port + 1) % NUM_PORTS
                self.input_pointer[port] = (vc + 1) % NUM_VCS
        return matches

    # ------------------------------------------------------------------
    # output side
    # ------------------------------------------------------------------

    def drain(self):
        for out in range(NUM_PORTS):
            buffer = self.buffer[out]
            if buffer:
                out_vc = buffer.popleft()
                if out < NUM_LOCAL:
                    self.delivered[out] += 1
                    self.credit_returns[(self.now + CREDIT_ROUND_TRIP) % WHEEL].append((out, out_vc))
                else:
                    self.egress[out].append(out_vc)
                    assert len(self.egress[out]) <= EGRESS_DEPTH
        slot = self.to_buffer[self.now % WHEEL]
        for out, out_vc in slot:
            self.buffer[out].append(out_vc)
        slot.clear()
        for out in range(NUM_PORTS):
            size = len(self.buffer[out])
            assert size <= self.depth, "output buffer overflow"
            if size > self.max_buffer:
                self.max_buffer = size

        # egress FIFO read side on clk_gl
        for out in range(NUM_LOCAL, NUM_PORTS):
            if self.global_slot() and self.egress[out]:
                out_vc = self.egress[out].popleft()
                self.delivered[out] += 1
                self.egress_sent[out] += 1
                delay = CREDIT_ROUND_TRIP + EGRESS_SYNC
                self.credit_returns[(self.now + delay) % WHEEL].append((out, out_vc))
            seen = self.egress_seen[out]
            seen.append(self.egress_sent[out])
            seen.popleft()

    # ------------------------------------------------------------------
    # one clk_core edge
    # ------------------------------------------------------------------

    def step(self):
        self.take_arrivals()
        self.finish_refills()
        next_match = self.stage_one()
        self.stage_two()
        self.match = next_match
        self.drain()
        self.send_upstream()
        self.now += 1


# ============================================================================
# runs
# ============================================================================

def tag_flops(tags, fifo_depth):
    # per input port: tags of every slot, or a FIFO per VC with its pointers,
    # untagged packet count, refill head address and refill busy bit
    if tags == "slot":
        return NUM_VCS * QUEUE_SLOTS * TAG_W
    pointer = max(1, (fifo_depth - 1).bit_length())
    per_vc = fifo_depth * (TAG_W - 1) + 2 * pointer + (pointer + 1) + 6 + 5 + 1
    return NUM_VCS * per_vc


def run(config):
    depth, tags, fifo_depth, iterations, cycles, warmup, seed = config
    gateway = Gateway(depth, tags, fifo_depth, iterations, seed)
    for _ in range(warmup):
        gateway.step()
    start = list(gateway.delivered)
    refills = gateway.refills
    for _ in range(cycles):
        gateway.step()
    rates = []
    for out in range(NUM_PORTS):
        flits = gateway.delivered[out] - start[out]
        own_cycles = cycles * GLOBAL_SLOTS / GLOBAL_FRAME if out >= NUM_LOCAL else cycles
        rates.append(flits / own_cycles)
    local_mean = sum(rates[:NUM_LOCAL]) / NUM_LOCAL
    global_mean = sum(rates[NUM_LOCAL:]) / (NUM_PORTS - NUM_LOCAL)
    mean = sum(rates) / NUM_PORTS
    refill_rate = (gateway.refills - refills) / cycles / NUM_LOCAL
    return config, mean, local_mean, global_mean, refill_rate, gateway.max_buffer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--warmup", type=int, default=5000)
    parser.add_argument("--seeds", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    plan = []
    for depth in (1, 2, 3):
        plan.append((depth, "slot", 0, 2))
    for fifo_depth in (2, 4, 8, 16):
        for depth in (2, 3):
            plan.append((depth, "fifo", fifo_depth, 2))
    for depth in (1, 2, 3):
        plan.append((depth, "slot", 0, 1))
    configs = [p + (args.cycles, args.warmup, seed)
               for p in plan for seed in range(1, args.seeds + 1)]

    with ProcessPoolExecutor(max_workers=min(args.jobs, 4)) as pool:
        results = list(pool.map(run, configs))

    print(f"{'iterations':>10} {'tags':>7} {'depth':>5} {'mean':>7} {'lowest':>7}"
          f" {'local':>7} {'global':>7} {'refills':>7} {'tag flops':>9}")
    for k, entry in enumerate(plan):
        group = results[k * args.seeds:(k + 1) * args.seeds]
        means = [r[1] for r in group]
        local_mean = sum(r[2] for r in group) / len(group)
        global_mean = sum(r[3] for r in group) / len(group)
        refill_rate = sum(r[4] for r in group) / len(group)
        depth, tags, fifo_depth, iterations = entry
        name = "slot" if tags == "slot" else f"fifo{fifo_depth}"
        print(f"{iterations:>10} {name:>7} {depth:>5} {sum(means) / len(means):7.3f}"
              f" {min(means):7.3f} {local_mean:7.3f} {global_mean:7.3f} {refill_rate:7.3f}"
              f" {NUM_LOCAL * tag_flops(tags, fifo_depth):>9}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
