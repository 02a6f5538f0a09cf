"""Cycle model of the enqueue path and the grant-credit hold under a saturated workload."""
import argparse
import collections
import random

SLICES = 8
PORTS = 3
QUEUES_PER_SLICE = 192
WINDOW = 3000
GRANT_CREDITS = 4
GRANT_LOOP = 9
HELD_MAX = 2


def choose_port(policy, rng, slice_index, token):
    subscriber, queue = divmod(token, 4)
    if policy == "random":
        return rng.randrange(PORTS)
    if policy == "hash":
        return (slice_index + subscriber + queue) % PORTS
    return slice_index % PORTS


def run(policy, fifo_depth, buffer_slots, reserve, cycles, seed, backlog_marks, burst):
    rng = random.Random(seed)
    manager = [collections.deque() for _ in range(PORTS)]
    buffers = [[] for _ in range(PORTS)]
    ready = [True] * PORTS
    credits = [fifo_depth] * SLICES
    fifos = [collections.deque() for _ in range(SLICES)]
    installed = [collections.deque() for _ in range(SLICES)]
    events = collections.defaultdict(list)
    grants = [[0] * (cycles // WINDOW) for _ in range(SLICES)]
    grant_credits = [GRANT_CREDITS] * SLICES
    held = [0] * SLICES
    backlog = [False] * SLICES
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
            elif kind == "grant credit":
                if backlog[s] and held[s] < HELD_MAX:
                    held[s] += 1
                else:
                    grant_credits[s] += 1
            else:
                fifos[s].append(token)

        # CREDIT HOLD
        # A backlogged FIFO keeps up to two grant credits at the top, until it drains to its low mark.
        for s in range(SLICES):
            if backlog_marks:
                high, low = backlog_marks
                if len(fifos[s]) >= high:
                    backlog[s] = True
                elif len(fifos[s]) <= low:
                    backlog[s] = False
            if held[s] and not backlog[s]:
                held[s] -= 1
                grant_credits[s] += 1

        # BURST
        # New heads for queues of slice 0 that had none, all at once.
        if burst and cycle == 2 * WINDOW:
            for token in range(QUEUES_PER_SLICE, QUEUES_PER_SLICE + burst):
                manager[choose_port(policy, rng, 0, token)].append((0, token))

        # SLICES
        # One pop and one decision a frame. A head is grantable two frames after its install, and the
        # traffic manager sends the queue's next head one cycle after it takes the grant.
        if cycle % 3 == 0:
            for s in range(SLICES):
                if fifos[s]:
                    installed[s].append((cycle + 6, fifos[s].popleft()))
                    events[cycle + 4].append(("credit", s, None))
                for index, (visible, token) in enumerate(installed[s]):
                    if visible <= cycle and grant_credits[s]:
                        del installed[s][index]
                        grant_credits[s] -= 1
                        events[cycle + GRANT_LOOP].append(("grant credit", s, None))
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
    return grants, [len(heads) for heads in installed]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--policy", choices=["random", "hash", "slice"], default="random")
    parser.add_argument("--fifo-depth", type=int, default=12)
    parser.add_argument("--buffer-slots", type=int, default=4)
    parser.add_argument("--reserve", type=int, default=QUEUES_PER_SLICE)
    parser.add_argument("--cycles", type=int, default=27000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--backlog", type=int, nargs=2, default=[10, 4], metavar=("HIGH", "LOW"),
                        help="FIFO fill that raises and clears the credit hold")
    parser.add_argument("--no-hold", action="store_true", help="model the path without the credit hold")
    parser.add_argument("--burst", type=int, default=0, help="new heads for slice 0 at cycle 6,000")
    args = parser.parse_args()
    marks = None if args.no_hold else args.backlog
    grants, reserves = run(args.policy, args.fifo_depth, args.buffer_slots, args.reserve, args.cycles, args.seed,
                           marks, args.burst)

    # The first window holds the start, so the figures are taken from the second window on.
    measured = [row[1:] for row in grants]
    worst = min(min(row) for row in measured)
    share = sum(map(sum, measured)) / (SLICES * len(measured[0]) * WINDOW / 3)
    last = min(row[-1] for row in grants)
    print(f"policy {args.policy} fifo {args.fifo_depth} slots {args.buffer_slots} reserve {args.reserve} "
          f"burst {args.burst} hold {'off' if marks is None else marks}, seed {args.seed}: worst window {worst} "
          f"of {WINDOW // 3}, last window {last}, {share:.3f} of a grant a frame, installed heads at the end "
          f"{min(reserves)} to {max(reserves)}")


if __name__ == "__main__":
    main()
