#!/usr/bin/env python3
import argparse
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import raycast_model as model

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
CYCLE_LIMIT = 30000

PARTITIONS = 4
CONTEXTS = 6
BANKS = 4
INPUT_DEPTH = 2
RESULT_DEPTH = 2
PORT_DEPTH = 2
SCORER_LATENCY = 5
WEIGHT_LATENCY = 2

# Two ring writes fall inside the window (arm the pose load, start the scan). Each is a seven-byte
# frame at 25 MHz, answered ten ring cycles after it arrives, about 17 ring cycles or 80 core cycles,
# and we allow 150 core cycles each for synchronizers and the host's turnaround.
RING_COMMANDS = 2
RING_COMMAND_CYCLES = 150

# setting word to the partitions, four cycles before a job may follow it, and the dispatcher's reads
START_CYCLES = 10


# WORKLOAD

def load_workload(folder):
    clearance = model.clearance_from_words(model.read_hex(os.path.join(folder, "map.hex")))
    directions = model.read_hex(os.path.join(folder, "directions.hex"))
    poses = [model.unpack_pose(word) for word in model.read_hex(os.path.join(folder, "workload_poses.hex"))]
    range_words = model.read_hex(os.path.join(folder, "workload_ranges.hex"))
    particles, beams, beam_angle, max_range, steps, jobs, _ = model.read_hex(os.path.join(folder, "workload_params.hex"))
    ranges = []
    for word in range_words:
        ranges += [model.field(word, 0, 16), model.field(word, 16, 16)]

    paths = []
    for particle in range(particles):
        for beam in range(beams):
            job = model.beam_job(poses[particle], beam, beam_angle, directions, ranges[beam], particle)
            cells = []
            model.trace(job, clearance, max_range, cells)
            paths.append([model.word_address(cell_x, cell_y) for cell_x, cell_y in cells])

    counted = sum(len(path) for path in paths)
    if counted != steps or len(paths) != jobs:
        raise SystemExit("workload_params.hex disagrees with the model: %d steps, %d jobs" % (counted, len(paths)))
    return paths, len(range_words), particles


def bank_of_word(address):
    return (address >> 4 & 1) << 1 | (address & 1)


# PARTITION

class Context:
    __slots__ = ("path", "step", "granted", "finished")

    def __init__(self, path):
        self.path = path
        self.step = 0
        self.granted = False
        self.finished = False


class Partition:

    def __init__(self, lanes):
        self.lanes = lanes
        self.contexts = [[None] * CONTEXTS for _ in range(lanes)]
        self.inputs = deque()
        self.results = [deque() for _ in range(lanes)]
        self.port = deque()
        self.bank_pointer = [0] * BANKS
        self.lane_pointer = 0
        self.requests = 0
        self.denied = 0
        self.full_turns = 0
        self.steps = 0

    def ready(self):
        return len(self.inputs) < INPUT_DEPTH

    def cycle(self, now, port_count):
        result_counts = [len(queue) for queue in self.results]

        # stage 6: advance granted steps and queue results
        slot = (now - 5) % CONTEXTS
        for lane in range(self.lanes):
            context = self.contexts[lane][slot]
            if context is None:
                continue
            if context.granted:
                context.granted = False
                context.step += 1
                self.steps += 1
                context.finished = context.step == len(context.path)
            if context.finished:
                if result_counts[lane] < RESULT_DEPTH:
                    self.results[lane].append(context)
                    self.contexts[lane][slot] = None
                else:
                    self.full_turns += 1

        # stage 2: bank arbitration with merging of equal words
        slot = (now - 1) % CONTEXTS
        requests = [[] for _ in range(BANKS)]
        for lane in range(self.lanes):
            context = self.contexts[lane][slot]
            if context is not None and not context.finished:
                word = context.path[context.step]
                requests[bank_of_word(word)].append((lane, word, context))
        for bank, pending in enumerate(requests):
            if not pending:
                continue
            self.requests += len(pending)
            pointer = self.bank_pointer[bank]
            winner = min(pending, key=lambda request: (request[0] - pointer) % self.lanes)
            for lane, word, context in pending:
                if word == winner[1]:
                    context.granted = True
                else:
                    self.denied += 1
            self.bank_pointer[bank] = (winner[0] + 1) % self.lanes

        # stage 1: a new job into the lowest free lane
        slot = now % CONTEXTS
        if self.inputs:
            for lane in range(self.lanes):
                if self.contexts[lane][slot] is None:
                    self.contexts[lane][slot] = Context(self.inputs.popleft())
                    break

        # result port, rotating over lanes
        if port_count < PORT_DEPTH:
            for offset in range(self.lanes):
                lane = (self.lane_pointer + offset) % self.lanes
                if result_counts[lane]:
                    self.port.append(self.results[lane].popleft())
                    self.lane_pointer = (lane + 1) % self.lanes
                    break


# TOP

def simulate(paths, lanes):
    partitions = [Partition(lanes) for _ in range(PARTITIONS)]
    next_job = 0
    dispatch_pointer = 0
    scorer_pointer = 0
    scored = 0
    last_score = 0
    now = 0
    while scored < len(paths):
        ready = [partition.ready() for partition in partitions]
        port_counts = [len(partition.port) for partition in partitions]

        # scorer takes one result a cycle, rotating over partitions
        for offset in range(PARTITIONS):
            index = (scorer_pointer + offset) % PARTITIONS
            if port_counts[index]:
                partitions[index].port.popleft()
                scored += 1
                last_score = now
                scorer_pointer = (index + 1) % PARTITIONS
                break

        # dispatcher hands one job a cycle to the next ready partition
        target = None
        if next_job < len(paths):
            for offset in range(PARTITIONS):
                index = (dispatch_pointer + offset) % PARTITIONS
                if ready[index]:
                    target = index
                    dispatch_pointer = (index + 1) % PARTITIONS
                    break

        for partition, port_count in zip(partitions, port_counts):
            partition.cycle(now, port_count)
        if target is not None:
            partitions[target].inputs.append(paths[next_job])
            next_job += 1
        now += 1

    return partitions, last_score + 1


def report(paths, range_words, particles, lanes):
    partitions, scan_cycles = simulate(paths, lanes)
    requests = sum(partition.requests for partition in partitions)
    denied = sum(partition.denied for partition in partitions)
    full_turns = sum(partition.full_turns for partition in partitions)
    steps = sum(partition.steps for partition in partitions)
    loads = range_words + particles
    ring = RING_COMMANDS * RING_COMMAND_CYCLES
    drain = SCORER_LATENCY + WEIGHT_LATENCY + particles
    cycles = loads + ring + START_CYCLES + scan_cycles + drain

    print("LANES %d" % lanes)
    print("cycles %d" % cycles)
    print("  loads %d, ring commands %d, start %d, scan %d, scorer and weights %d"
          % (loads, ring, START_CYCLES, scan_cycles, drain))
    print("steps %d in %d jobs, %.2f a beam" % (steps, len(paths), steps / len(paths)))
    print("bank-conflict loss %.1f %% (%d of %d requests denied)" % (100.0 * denied / requests, denied, requests))
    print("lane step rate %.1f %% of %d lanes" % (100.0 * steps / (scan_cycles * lanes * PARTITIONS), lanes * PARTITIONS))
    print("scorer busy %.1f %% of scan cycles" % (100.0 * len(paths) / scan_cycles))
    print("lost turns to full result queues %d" % full_turns)
    if cycles > CYCLE_LIMIT:
        print("ABOVE the limit of %d cycles by %d" % (CYCLE_LIMIT, cycles - CYCLE_LIMIT))
    else:
        print("within the limit of %d cycles, margin %d" % (CYCLE_LIMIT, CYCLE_LIMIT - cycles))
    print()
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=CASES, help="folder of the workload files")
    parser.add_argument("--lanes", type=int, nargs="+", default=[4, 5])
    arguments = parser.parse_args()
    paths, range_words, particles = load_workload(arguments.cases)
    over = [lanes for lanes in arguments.lanes if report(paths, range_words, particles, lanes) > CYCLE_LIMIT]
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
