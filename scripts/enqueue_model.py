"""Cycle model of the enqueue path under a saturated workload, for sizing the head-update FIFOs."""
import argparse
import collections
import random

SLICES = 8
PORTS = 3
QUEUES_PER_SLICE = 192
WINDOW = 3000


def choose_port(policy, rng, slice_index, token):
    subscriber, queue = divmod(token, 4)
    if policy == "random":
        return rng.randrange(PORTS)
    if policy == "hash":
        return (slice_index + subscriber + queue) % PORTS
    return slice_index % PORTS


def run(policy, fifo_depth, buffer_slots, reserve, cycles, seed):
    rng = random.Random(seed)
    manager = [collections.deque() for _ in range(PORTS)]
    buffers = [[] for _ in range(PORTS)]
    ready = [True] * PORTS
    credits = [fifo_depth] * SLICES
    fifos = [collections.deque() for _ in range(SLICES)]
    installed = [collections.deque() for _ in range(SLICES)]
    events = collections.defaultdict(list)
    grants = [[0] * (cycles // WINDOW) for _ in range(SLICES)]
    age = 0

    # RESERVE
    # Heads beyond the reserve wait at the traffic manager, as after an XOFF hold that ended early.
    for s in range(SLICES):
        for token in range(QUEUES_PER_SLICE):
            if token < reserve:
                installed[s].append((0, token))
            else:
                manager[choose_port(policy, rng, s, token)].append((s, token))

    for cycle in range(cycles):
        for kind, s, token in events.pop(cycle, []):
            if kind == "message":
                manager[choose_port(policy, rng, s, token)].append((s, token))
            elif kind == "credit":
                credits[s] += 1
            else:
                fifos[s].append(token)

        # SLICES
        # One pop and one decision a frame. A head is grantable two frames after its install, and the
        # traffic manager sends the queue's next head one cycle after it takes the grant.
        if cycle % 3 == 0:
            for s in range(SLICES):
                if fifos[s]:
                    installed[s].append((cycle + 6, fifos[s].popleft()))
                    events[cycle + 4].append(("credit", s, None))
                for index, (visible, token) in enumerate(installed[s]):
                    if visible <= cycle:
                        del installed[s][index]
                        if cycle // WINDOW < len(grants[s]):
                            grants[s][cycle // WINDOW] += 1
                        events[cycle + 7].append(("message", s, token))
                        break

        # DISPATCHER
        # Only the oldest waiting message of a slice may leave, one a buffer each cycle, with a credit.
        oldest = {}
        for entry in sorted(e + (p,) for p in range(PORTS) for e in buffers[p]):
            oldest.setdefault(entry[1], entry)
        for p in range(PORTS):
            eligible = [e for e in oldest.values() if e[3] == p and credits[e[1]] > 0]
            if eligible:
                entry = min(eligible)
                credits[entry[1]] -= 1
                events[cycle + 3].append(("fifo", entry[1], entry[2]))
                buffers[p].remove(entry[:3])

        # PORTS
        for p in range(PORTS):
            if ready[p] and manager[p]:
                s, token = manager[p].popleft()
                buffers[p].append((age, s, token))
                age += 1
            ready[p] = len(buffers[p]) < buffer_slots
    return grants


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--policy", choices=["random", "hash", "slice"], default="random")
    parser.add_argument("--fifo-depth", type=int, default=12)
    parser.add_argument("--buffer-slots", type=int, default=4)
    parser.add_argument("--reserve", type=int, default=QUEUES_PER_SLICE)
    parser.add_argument("--cycles", type=int, default=27000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    grants = run(args.policy, args.fifo_depth, args.buffer_slots, args.reserve, args.cycles, args.seed)

    # The first window holds the start, so the figures are taken from the second window on.
    measured = [row[1:] for row in grants]
    worst = min(min(row) for row in measured)
    share = sum(map(sum, measured)) / (SLICES * len(measured[0]) * WINDOW / 3)
    print(f"policy {args.policy} fifo {args.fifo_depth} slots {args.buffer_slots} reserve {args.reserve} "
          f"seed {args.seed}: worst window {worst} of {WINDOW // 3}, {share:.3f} of a grant a frame")


if __name__ == "__main__":
    main()
