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
RECOVERY_QUIET = 128
LOW_MARK = 64          # heads below which a slice's reserve runs low
LOW_MARK_MOVED = 136   # the same while the traffic manager moves queues between ports
SHORT_MARK = 32        # heads below which a slice's reserve is short
SUNK_MARGIN = 8        # heads below its highest count at which a slice that misses an install is starving
STARVE_SPAN = 255      # cycles for which a missed install counts
PROBE_LIMIT = 4095     # cycles that a followed queue may take to send its next message
PROBE_HISTORY = 8      # queues followed, of which two that moved raise the mark


def choose_port(policy, rng, slice_index, token):
    subscriber, queue = divmod(token, 4)
    if policy == "random":
        return rng.randrange(PORTS)
    if policy == "hash":
        return (slice_index + subscriber + queue) % PORTS
    if policy == "subscriber":
        return (7 * slice_index + 13 * subscriber) % PORTS
    if policy == "free":
        return None
    return slice_index % PORTS


def run(policy, fifo_depth, buffer_slots, reserve, cycles, seed, backlog_marks, burst, fill_only, jitter, queues,
        install_hold, slice_queues=None, burst_packets=0, burst_slices=(0,)):
    slice_queues = slice_queues or {}
    counts = [slice_queues.get(s, queues) for s in range(SLICES)]
    rng = random.Random(seed)
    manager = [collections.deque() for _ in range(PORTS)]
    shared = collections.deque()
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
    armed = [False] * SLICES
    heads = [0] * SLICES
    # Until the block has been quiet once after a core reset, a backed-up slice with a short reserve starts a
    # recovery that holds every backed-up FIFO. The model's start without a reserve stands for that reset.
    recovery = False
    refill = reserve == 0
    refilled = False
    peak = [0] * SLICES
    starved_at = [-STARVE_SPAN - 1] * SLICES
    quiet = 0
    probe = None          # (slice, token, port, cycle taken) of the queue followed
    moves = collections.deque([False] * PROBE_HISTORY, maxlen=PROBE_HISTORY)
    single = set()
    age = 0

    def send(s, token):
        port = choose_port(policy, rng, s, token)
        if port is None:
            shared.append((s, token))
        else:
            manager[port].append((s, token))

    # RESERVE
    # Heads beyond the reserve wait at the traffic manager, as after an XOFF hold that ended early.
    for s in range(SLICES):
        for token in range(counts[s]):
            if token < reserve:
                installed[s].append((0, token))
                heads[s] += 1
            else:
                send(s, token)

    for cycle in range(cycles):
        for kind, s, token in events.pop(cycle, []):
            if kind == "message":
                send(s, token)
            elif kind == "credit":
                credits[s] += 1
            elif kind == "grant credit":
                if armed[s] and held[s] < HELD_MAX:
                    held[s] += 1
                else:
                    grant_credits[s] += 1
            else:
                fifos[s].append(token)

        # CREDIT HOLD
        # A slice is pressed while its reserve runs low and its FIFO is backed up, or it has missed an install
        # within 255 cycles while it still held heads, 8 fewer than it has held (it is starving). A full buffer stalls its
        # port for a pressed slice while the traffic manager offers it a message for that slice, or while no
        # port can take one and another slice is pressed; a slice whose messages sit in such a buffer blocks.
        # A slice with a short reserve whose messages sit in a full buffer while every port is full clogs the
        # ports. A backed-up slice that blocks or clogs is held, and starts a recovery, in which every
        # backed-up slice whose messages sit in a full buffer or whose reserve runs low is held, until no FIFO
        # has been backed up for 128 cycles. The mark is raised while the queues followed change ports. With
        # the fill alone, every backed-up FIFO is held.
        if backlog_marks:
            high, low = backlog_marks
            for s in range(SLICES):
                if len(fifos[s]) >= high:
                    backlog[s] = True
                elif len(fifos[s]) <= low:
                    backlog[s] = False
            mark = LOW_MARK_MOVED if sum(moves) >= 2 else LOW_MARK
            reserve_low = [heads[s] < mark for s in range(SLICES)]
            pressed = [reserve_low[s] and (backlog[s] or cycle - starved_at[s] <= STARVE_SPAN) for s in range(SLICES)]
            offered = [manager[p][0][0] if not ready[p] and manager[p] else None for p in range(PORTS)]
            stalled = [any(not ready[p] and any(e[1] == s for e in buffers[p]) for p in range(PORTS))
                       for s in range(SLICES)]
            blocking = [any(not ready[p] and any(e[1] == s for e in buffers[p])
                            and ((offered[p] is not None and offered[p] != s and pressed[offered[p]])
                                 or (not any(ready) and any(pressed[t] for t in range(SLICES) if t != s)))
                            for p in range(PORTS))
                        for s in range(SLICES)]
            clogging = [stalled[s] and not any(ready) and heads[s] < SHORT_MARK for s in range(SLICES)]
            quiet = 0 if any(backlog) else quiet + 1
            refilled = refilled or age > 0
            if not fill_only and any(backlog[s] and (blocking[s] or clogging[s] or (refill and heads[s] < SHORT_MARK))
                                     for s in range(SLICES)):
                recovery = True
            elif quiet >= RECOVERY_QUIET:
                recovery = False
            if quiet >= RECOVERY_QUIET and refilled:
                refill = False
            for s in range(SLICES):
                if not backlog[s]:
                    armed[s] = False
                elif (fill_only or blocking[s] or clogging[s]
                      or (recovery and (refill or stalled[s] or reserve_low[s]))):
                    armed[s] = True
                if held[s] and not armed[s]:
                    held[s] -= 1
                    grant_credits[s] += 1

        # BURST
        # New heads for queues of slice 0 that had none, all at once.
        if burst and cycle == 2 * WINDOW:
            for b in burst_slices:
                for token in range(counts[b], counts[b] + burst):
                    send(b, token)
                    if burst_packets:
                        single.add((b, token))

        # SLICES
        # One pop and one decision a frame. A head is grantable two frames after its install, and the
        # traffic manager sends the queue's next head one cycle after it takes the grant.
        if cycle % 3 == 0:
            for s in range(SLICES):
                skip = install_hold and s == 0 and (cycle // 3) % install_hold == 0
                if fifos[s] and not skip:
                    installed[s].append((cycle + 6, fifos[s].popleft()))
                    heads[s] += 1
                    events[cycle + 4].append(("credit", s, None))
                elif not skip and heads[s] and heads[s] + SUNK_MARGIN <= peak[s]:
                    starved_at[s] = cycle
                peak[s] = max(peak[s], heads[s])
                for index, (visible, token) in enumerate(installed[s]):
                    if visible <= cycle and grant_credits[s]:
                        del installed[s][index]
                        heads[s] -= 1
                        grant_credits[s] -= 1
                        events[cycle + GRANT_LOOP].append(("grant credit", s, None))
                        if cycle // WINDOW < len(grants[s]):
                            grants[s][cycle // WINDOW] += 1
                        delay = 7 + (rng.randrange(2) if jitter else 0)
                        if (s, token) not in single:
                            events[cycle + delay].append(("message", s, token))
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
        # A message waits in order at its port, or with the free choice in one queue for the first port
        # that can take it.
        # A queue followed that sends its next message on another port counts as a move.
        if probe and cycle - probe[3] > PROBE_LIMIT:
            probe = None
        for p in range(PORTS):
            waiting = manager[p] or shared
            if ready[p] and waiting:
                s, token = waiting.popleft()
                buffers[p].append((age, s, token))
                age += 1
                if probe is None:
                    probe = (s, token, p, cycle)
                elif probe[:2] == (s, token) and probe[3] != cycle:
                    moves.append(p != probe[2])
                    probe = None
            ready[p] = len(buffers[p]) < buffer_slots
    return grants, [len(heads) for heads in installed]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--policy", choices=["random", "hash", "subscriber", "free", "slice"], default="random")
    parser.add_argument("--fifo-depth", type=int, default=12)
    parser.add_argument("--buffer-slots", type=int, default=4)
    parser.add_argument("--reserve", type=int, default=QUEUES_PER_SLICE, help="heads installed at the start")
    parser.add_argument("--cycles", type=int, default=27000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--backlog", type=int, nargs=2, default=[10, 4], metavar=("HIGH", "LOW"),
                        help="FIFO fill that raises and clears the credit hold")
    parser.add_argument("--no-hold", action="store_true", help="model the path without the credit hold")
    parser.add_argument("--fill-only", action="store_true", help="arm the hold on the FIFO's fill alone")
    parser.add_argument("--jitter", action="store_true", help="send each next head one or two cycles after its grant")
    parser.add_argument("--queues", type=int, default=QUEUES_PER_SLICE, help="backlogged queues a slice")
    parser.add_argument("--install-hold", type=int, default=0, metavar="FRAMES",
                        help="slice 0 skips one install every so many frames, as for configuration")
    parser.add_argument("--burst", type=int, default=0, help="new heads for slice 0 at cycle 6,000")
    parser.add_argument("--burst-slices", default="0", help="slices that get the burst, comma-separated")
    parser.add_argument("--burst-packets", type=int, choices=[0, 1], default=0,
                        help="1: each new queue of the burst holds one packet; 0: it stays backlogged")
    parser.add_argument("--slice-queues", nargs="*", default=[], metavar="SLICE:QUEUES",
                        help="backlogged queues of single slices")
    parser.add_argument("--judge", default="0-7", metavar="FIRST-LAST", help="slices that the figures count")
    parser.add_argument("--show", action="store_true", help="print every window of every slice")
    args = parser.parse_args()
    slice_queues = {int(a): int(b) for a, b in (item.split(":") for item in args.slice_queues)}
    low, high = (int(x) for x in args.judge.split("-"))
    marks = None if args.no_hold else args.backlog
    grants, reserves = run(args.policy, args.fifo_depth, args.buffer_slots, args.reserve, args.cycles, args.seed,
                           marks, args.burst, args.fill_only, args.jitter, args.queues, args.install_hold,
                           slice_queues, args.burst_packets, tuple(int(b) for b in args.burst_slices.split(",")))
    if args.show:
        for s, row in enumerate(grants):
            print(f"slice {s}: " + " ".join(str(count) for count in row))
    grants = grants[low:high + 1]
    reserves = reserves[low:high + 1]

    # The first window holds the start, so the figures are taken from the second window on, and the first
    # is given apart.
    first = min(row[0] for row in grants)
    measured = [row[1:] for row in grants]
    worst = min(min(row) for row in measured)
    share = sum(map(sum, measured)) / (len(measured) * len(measured[0]) * WINDOW / 3)
    last = min(row[-1] for row in grants)
    short = [w + 1 for w in range(1, len(grants[0])) if min(row[w] for row in grants) < WINDOW // 3]
    settled = f"last short window ends at cycle {short[-1] * WINDOW}" if short else "no short window"
    hold = "off" if marks is None else f"{marks} {'fill only' if args.fill_only else 'by the ports'}"
    extra = " ".join(f"slice {k} queues {v}" for k, v in slice_queues.items())
    if extra or args.burst_packets or args.judge != "0-7":
        hold += f" ({extra}{' burst of single packets' if args.burst_packets else ''} slices {args.judge})"
    lost = len(measured) * len(measured[0]) * WINDOW // 3 - sum(map(sum, measured))
    print(f"policy {args.policy} queues {args.queues} fifo {args.fifo_depth} slots {args.buffer_slots} reserve {args.reserve} "
          f"burst {args.burst}{f' install hold {args.install_hold}' if args.install_hold else ''} hold {hold}, "
          f"seed {args.seed}: first window {first}, frames lost {lost}, worst window {worst} "
          f"of {WINDOW // 3}, last window {last}, {share:.3f} of a grant a frame, {settled}, installed heads at "
          f"the end {min(reserves)} to {max(reserves)}")


if __name__ == "__main__":
    main()
