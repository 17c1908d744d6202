#!/usr/bin/env python3
"""Cycle model of the pack phase: nodes in flight, lane read ports and stack depth."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import make_cases

ROUND_TRIP = 5
CHILD_SLOTS = 4


class Entry:
    def __init__(self, index, cached):
        self.index = index
        self.cached = cached


class Slot:
    def __init__(self, entry, order, ready=0):
        self.index = entry.index
        self.order = order
        self.ready = ready
        self.known = set()
        self.requested = set()
        self.queue = []
        if entry.cached:
            self.known.add(("node", entry.index))


def lane_of(reference):
    return reference[1] >> 9


def collapse_step(nodes, slot):
    """Run the collapse as far as the records at hand allow.

    Return (children, missing): missing is empty once the node can be assembled.
    """
    root = ("node", slot.index)
    if root not in slot.known:
        return None, [root]
    node = nodes[slot.index]
    children = [node.left, node.right]
    while True:
        internal = [r for r in children if r[0] == "node"]
        missing = [r for r in children if r not in slot.known]
        if len(children) == CHILD_SLOTS or not internal:
            return children, missing
        if any(r not in slot.known for r in internal):
            return children, missing
        best = max(range(len(children)), key=lambda k: (
            children[k][0] == "node" and nodes[children[k][1]].size_class, -k))
        expanded = nodes[children[best][1]]
        children[best:best + 1] = [expanded.left, expanded.right]


def simulate(build, in_flight, work_lists, cached=0, capacity=None, push_delay=0, start_delay=0):
    """Return (pack cycles, maximum stack depth, node reads, leaf reads, output nodes).

    The top `cached` stack entries keep the child references read by the parent, so their pop
    needs no read of the node's own record. With a capacity, a pop waits until the stack has room
    for four pushes from every node in flight, but is always allowed when none is in flight.
    A pushed child can be popped `push_delay` cycles after its parent finishes, and a popped node
    presents its first read `start_delay` cycles later than without the delay.
    """
    nodes = build.nodes
    lists = [[] for _ in range(work_lists)]

    def list_of(index):
        return (index >> 9) % work_lists

    lists[list_of(build.root[1])].append(Entry(build.root[1], False))
    slots = []
    pushes = []
    writes = []
    responses = {}
    cycle = 0
    pops = 0
    written = 0
    last_write = 0
    deepest = 1
    reads = {"node": 0, "leaf": 0}

    while True:
        for slot, reference in responses.pop(cycle, []):
            slot.known.add(reference)

        # collapse progress, one finished node a cycle
        finished = None
        for slot in slots:
            children, missing = collapse_step(nodes, slot)
            for reference in missing:
                if reference not in slot.requested:
                    slot.requested.add(reference)
                    slot.queue.append(reference)
            if not missing and finished is None:
                finished = (slot, children)
        if finished is not None:
            slot, children = finished
            slots.remove(slot)
            internal = [r[1] for r in children if r[0] == "node"]
            internal.sort(key=lambda index: -nodes[index].size_class)
            for index in internal:
                pushes.append((cycle + push_delay, index))
            writes.append(cycle + 1)

        # pushes that have passed the assembler and list registers
        while pushes and pushes[0][0] <= cycle:
            index = pushes.pop(0)[1]
            lists[list_of(index)].append(Entry(index, True))

        # entries below the register top lose their references
        for entries in lists:
            for entry in entries[:max(0, len(entries) - cached)]:
                entry.cached = False

        # one pop a cycle, from the list with the fewest nodes in flight
        candidates = [k for k in range(work_lists) if lists[k]]
        depth = sum(len(entries) for entries in lists)
        room = capacity is None or not slots or depth - 1 + 4 * (len(slots) + 1) <= capacity
        if len(slots) < in_flight and candidates and room:
            busy = [0] * work_lists
            for slot in slots:
                busy[list_of(slot.index)] += 1
            chosen = min(candidates, key=lambda k: (busy[k], k))
            slots.append(Slot(lists[chosen].pop(), pops, cycle + 1 + start_delay))
            pops += 1
        deepest = max(deepest, sum(len(entries) for entries in lists))

        # one node read and one leaf read a lane a cycle, oldest node first
        taken = set()
        for slot in sorted(slots, key=lambda s: s.order):
            if slot.ready > cycle:
                continue
            remaining = []
            for reference in slot.queue:
                port = (lane_of(reference), reference[0])
                if port in taken:
                    remaining.append(reference)
                    continue
                taken.add(port)
                reads[reference[0]] += 1
                responses.setdefault(cycle + ROUND_TRIP, []).append((slot, reference))
            slot.queue = remaining

        # one l2 write a cycle
        if writes and writes[0] <= cycle:
            writes.pop(0)
            written += 1
            last_write = cycle

        if not slots and not any(lists) and not pushes and not writes and not responses:
            break
        cycle += 1
    if written != len(build.output):
        raise AssertionError("model wrote %d of %d nodes" % (written, len(build.output)))
    return last_write + 1, deepest, reads["node"], reads["leaf"], written


def trees(names):
    named = dict(make_cases.CASES)
    named.update(make_cases.EXTRA_TREES)
    for name in names:
        yield name, make_cases.build_case(named[name])[1]


def main(argv=None):
    parser = argparse.ArgumentParser(description="cycle model of the pack phase")
    parser.add_argument("--trees", nargs="+", default=["random_2048_a", "equal_2048", "chain_2046"])
    parser.add_argument("--in-flight", type=int, nargs="+", default=[1, 4, 8, 16, 24])
    parser.add_argument("--lists", type=int, nargs="+", default=[1, 4])
    parser.add_argument("--cached", type=int, nargs="+", default=[0], help="register entries with child references")
    parser.add_argument("--capacity", type=int, default=0, help="stack entries kept free for pushes, 0 for none")
    parser.add_argument("--push-delay", type=int, nargs="+", default=[0], help="cycles from a finish to the pop of its children")
    parser.add_argument("--start-delay", type=int, nargs="+", default=[0], help="extra cycles from a pop to the first read")
    args = parser.parse_args(argv)

    print("%-14s %5s %3s %5s %6s %5s %5s %6s %6s %6s %6s" % (
        "tree", "nodes", "K", "lists", "cached", "push", "start", "cycles", "stack", "nreads", "lreads"))
    for name, build in trees(args.trees):
        for lists in args.lists:
            for cached in args.cached:
                for push in args.push_delay:
                    for start in args.start_delay:
                        for in_flight in args.in_flight:
                            cycles, depth, node_reads, leaf_reads, written = simulate(
                                build, in_flight, lists, cached, args.capacity or None, push, start)
                            print("%-14s %5d %3d %5d %6d %5d %5d %6d %6d %6d %6d" % (
                                name, written, in_flight, lists, cached, push, start, cycles, depth,
                                node_reads, leaf_reads))
    return 0


if __name__ == "__main__":
    sys.exit(main())
