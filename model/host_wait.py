# Residual FIFO limit and host bank access waits

import argparse
import bisect
import copy
import functools
import math
import random
import sys
from multiprocessing import Pool
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.schedule import (CORE_NS, HOST_LEVEL_LIMIT, PAIR_FIFO_DEPTH, PUSH_EARLY, PUSH_SPREAD, EngineSchedule,
                            paced_arrivals, pair_period, port_cycles, regular_arrivals, run_accesses, run_program)

PERIOD = pair_period()
LANE_CYCLES = 4069.0 / (CORE_NS * 1000)
INTERVALS = (2, 3, 4, 5, 6, 8, 16, 0)
SHORTEST_GAP = 40
RESET_GAP = 20


@functools.lru_cache(maxsize=None)
def window_count(width, period=PERIOD):
    """Most pairs of an even sequence that fall into width consecutive cycles."""
    if width <= 0:
        return 0
    count = 1
    while math.floor(count * period) <= width - 1:
        count += 1
    return count


def swap_period(sweeps, taps=2):
    """Cycles from one automatic swap to the next with the FIFO never empty."""
    return 2 * taps * max(sweeps, 2) * 6 + 8 * taps + 4 if sweeps else 0


def saturated(sweeps, write, take, horizon, taps=2):
    """Engine whose FIFO never runs dry, with an access requested at cycle take."""
    schedule = saturated_run(sweeps, "write" if write else "read", take, take + horizon, taps)
    starts = [cycle for cycle in schedule.starts if cycle >= take]
    ack = [cycle for cycle, kind, _ in schedule.events if kind == "ack" and cycle > take][0]
    return starts, ack


def saturated_run(sweeps, kind, take, end, taps=2, merge=True):
    """Saturated engine with a request of kind (read, write or command) admitted at cycle take.

    With merge, a swap that starts serves a pending command, as in release 1.1.
    """
    schedule = EngineSchedule(taps=taps, limit=None, swap_sweeps=sweeps, merge=merge)
    for cycle in range(end):
        admit(schedule, kind if cycle == take else None)
    return schedule


def take_phases(sweeps, taps=2):
    warm = 200 + swap_period(sweeps, taps)
    return range(warm, warm + max(140, swap_period(sweeps, taps) + 30))


def level_bound(take, starts, cycle, spread=PUSH_SPREAD, early=0):
    """Most the level can exceed its value at the take by in a cycle after it.

    Pushes before the take are counted as late as the spread allows and pushes after
    it as early as early allows, and the engine pops only as fast as its schedule
    lets it. starts holds the pair starts from the take on.
    """
    popped = bisect.bisect_left(starts, cycle)
    return window_count(cycle - take + spread + early + 1) - popped


def level_rise(sweeps, write, horizon=800, early=0, taps=2):
    """Largest rise of the FIFO level after a take, over every take phase."""
    worst = (-1, None)
    for take in take_phases(sweeps, taps):
        starts, _ = saturated(sweeps, write, take, horizon, taps)
        for cycle in range(take, take + horizon):
            rise = level_bound(take, starts, cycle, early=early)
            if rise > worst[0]:
                worst = (rise, (cycle - take, [start - take for start in starts[:4]]))
    return worst


def admit(schedule, kind):
    """Step a saturated schedule once, admitting a request of kind (read, write, command or None)."""
    while schedule.level < 4:
        schedule.fifo.append(False)
    return schedule.step(host_req=kind in ("read", "write"), host_write=kind == "write",
                         swap_command=kind == "command")


def pair_delays(limit=120):
    return list(range(0, 61)) + list(range(64, limit + 1, 4))


def sequence_rise(sweeps, first, second, delays=None, early=PUSH_EARLY, taps=2, horizon=400, merge=True):
    """Largest rise after two requests admitted one after the other, over every phase and delay.

    The delay runs from the first request's acknowledge for an access and from its
    admission for a command, since the port sends nothing while an access is open.
    Both admissions find the level at most the limit, so after the second one the
    level is bounded by the smaller of the counts from either admission.
    """
    delays = pair_delays() if delays is None else delays
    worst = (-1, None)
    for take in take_phases(sweeps, taps):
        warm = EngineSchedule(taps=taps, limit=None, swap_sweeps=sweeps, merge=merge)
        for _ in range(take):
            admit(warm, None)
        for delay in delays:
            schedule = copy.deepcopy(warm)
            schedule.starts = []
            second_at = take + delay if first == "command" else None
            for cycle in range(take, take + horizon):
                kinds = [kind for kind, at in ((first, take), (second, second_at)) if kind and at == cycle]
                if len(kinds) == 2:
                    while schedule.level < 4:
                        schedule.fifo.append(False)
                    schedule.step(host_req=True, host_write="write" in kinds, swap_command=True)
                elif admit(schedule, kinds[0] if kinds else None) and second_at is None:
                    second_at = cycle + 1 + delay
            starts = schedule.starts
            second_starts = [start for start in starts if start >= second_at]
            for cycle in range(take, take + horizon):
                rise = level_bound(take, starts, cycle, early=early)
                if cycle >= second_at:
                    rise = min(rise, level_bound(second_at, second_starts, cycle, early=early))
                if rise > worst[0]:
                    worst = (rise, (take, second_at - take, cycle - take, [start - take for start in starts[:5]]))
    return worst


def wait_bound(sweeps, write, limit=HOST_LEVEL_LIMIT, horizon=4000, early=0, previous=None, gap=SHORTEST_GAP,
               merge=True):
    """Longest engine wait of an access requested at least gap cycles after the previous request ended at the port.

    The previous request (an access of the same kind unless previous names one) was
    admitted at a level of at most limit. It ends at the port with its acknowledge,
    or for a command at its admission. The next access is admitted at the latest in
    the first cycle in which the level cannot exceed limit, and then needs at most
    the longest time from an admission to its acknowledge.
    """
    kind = "write" if write else "read"
    previous = previous or kind
    room_wait = room_delay(sweeps, previous, horizon, early, gap, merge)
    serve = max(saturated(sweeps, write, take, 100)[1] - take for take in take_phases(sweeps))
    return room_wait[0] + serve, room_wait[0], serve


def room_delay(sweeps, previous, horizon=4000, early=0, gap=SHORTEST_GAP, merge=True):
    """Longest time from a request to the first cycle with room, after a previous request of kind previous."""
    longest = (0, None)
    gaps = range(gap, gap + swap_period(sweeps) + 200, 2)
    for take in take_phases(sweeps):
        schedule = saturated_run(sweeps, previous, take, take + horizon, merge=merge)
        starts = [cycle for cycle in schedule.starts if cycle >= take]
        acks = [cycle for cycle, kind, _ in schedule.events if kind == "ack" and cycle > take]
        done = take if previous == "command" else acks[0]
        room = [level_bound(take, starts, cycle, early=early) <= 0 for cycle in range(take, take + horizon)]
        for spacing in gaps:
            request = done + spacing
            cycle = request
            while not room[cycle - take]:
                cycle += 1
                if cycle >= take + horizon - 1:
                    raise RuntimeError(f"no room within {horizon} cycles at interval {sweeps}")
            if cycle - request > longest[0]:
                longest = (cycle - request, (take, spacing))
    return longest


def command_delay(sweeps, early=PUSH_EARLY, gap=SHORTEST_GAP, horizon=4000, merge=True):
    """Longest time from a COMMAND swap reaching the engine after an access to the start of its swap."""
    room_wait = max(room_delay(sweeps, kind, horizon, early, gap)[0] for kind in ("read", "write"))
    start = 0
    for take in take_phases(sweeps):
        schedule = EngineSchedule(limit=None, swap_sweeps=sweeps, merge=merge)
        for cycle in range(take + 200):
            swaps = len(schedule.swaps)
            admit(schedule, "command" if cycle == take else None)
            if cycle >= take and len(schedule.swaps) > swaps and not schedule.swap_commanded:
                start = max(start, cycle - take)
                break
    return room_wait + start, room_wait, start


def rise_job(case):
    return case, (level_rise(*case), wait_bound(*case))


def derived_limit(threads=4):
    """Limit of release 1.1's draft, with every push within the late spread alone."""
    cases = [(sweeps, write) for sweeps in INTERVALS for write in (False, True)]
    with Pool(threads) as pool:
        rises = dict(pool.map(rise_job, cases))
    rise = max(value[0][0] for value in rises.values())
    return PAIR_FIFO_DEPTH - rise, rises


SEQUENCES = (("read", None), ("write", None), ("command", None), ("read", "command"), ("command", "read"))


def sequence_job(case, merge=True):
    sweeps, first, second, taps = case
    if first != "command" and second is None:
        return case, level_rise(sweeps, first == "write", early=PUSH_EARLY, taps=taps)
    return case, sequence_rise(sweeps, first, second, delays=None if second else [0], taps=taps, merge=merge)


def unmerged_job(case):
    return sequence_job(case, merge=False)


def admission_limit(threads=4, taps=2, intervals=INTERVALS, sequences=SEQUENCES, merge=True):
    """Limit for requests admitted one at a time or one after another, with words up to PUSH_EARLY early."""
    cases = [(sweeps, first, second, taps) for sweeps in intervals for first, second in sequences]
    with Pool(threads) as pool:
        rises = dict(pool.map(sequence_job if merge else unmerged_job, cases))
    rise = max(value[0] for value in rises.values())
    return PAIR_FIFO_DEPTH - rise, rises


def arrivals(kind, seed, cycles):
    generator = random.Random(seed)
    phase = generator.random() * float(PERIOD)
    count = int(cycles / PERIOD) + 8
    if kind == "even":
        return regular_arrivals(count, float(PERIOD), phase, 20)
    if kind == "spread":
        pushes = regular_arrivals(count, float(PERIOD), phase, 20)
        return sorted(set(cycle + generator.randint(0, PUSH_SPREAD) for cycle in pushes))
    if kind == "early":
        pushes = []
        for cycle in regular_arrivals(count, float(PERIOD), phase, 20):
            cycle += generator.randint(-PUSH_EARLY, PUSH_SPREAD)
            pushes.append(max(cycle, pushes[-1] + 1) if pushes else cycle)
        return pushes
    lanes = [(LANE_CYCLES * (1 + generator.choice((-1e-4, 1e-4))), generator.random() * LANE_CYCLES)
             for _ in range(4)]
    return paced_arrivals(count, float(PERIOD), lanes, phase, 20)


PROGRAMS = (("read",), ("write",), ("read", "command"))
KINDS = ("even", "spread", "paced", "early")


def program_run(job):
    sweeps, program, kind, seed, gap, cycles, limit = job
    generator = random.Random(seed * 7919 + gap)
    schedule = EngineSchedule(limit=limit, swap_sweeps=sweeps)
    waits, delays = run_program(schedule, arrivals(kind, seed, cycles), generator.randint(200, 900), program,
                                cycles, gap)
    longest = max((ack - request, request) for request, ack in waits) if waits else (0, 0)
    swap = max((start - request for request, start in delays), default=0)
    return (sweeps, program, kind, seed, gap, longest, swap, schedule.level_peak, len(schedule.overflows))


def search(seeds, gaps, cycles, limit=HOST_LEVEL_LIMIT, threads=4):
    jobs = [(sweeps, program, kind, seed, gap, cycles * (3 if sweeps == 2 else 1), limit)
            for sweeps in INTERVALS for program in PROGRAMS for kind in KINDS
            for seed in range(seeds) for gap in gaps]
    with Pool(threads) as pool:
        return pool.map(program_run, jobs, chunksize=4)


def stopped_wait(case, write):
    """Wait of an access while the engine cannot take pairs: disabled, frozen or without a link."""
    schedule = EngineSchedule(enable=case != "disabled", swap_sweeps=2)
    pushes = set() if case == "link down" else set(regular_arrivals(60, float(PERIOD), 0.3, 5))
    waits = []
    for request in range(40, 400, 7):
        schedule.reset(ready=True)
        for cycle in range(request + 60):
            acked = schedule.step(push=cycle in pushes, push_frozen=case == "frozen",
                                  host_req=cycle == request, host_write=write)
            if acked:
                waits.append(cycle + 1 - request)
    return max(waits)


def backlog_wait(case, write, limit=HOST_LEVEL_LIMIT, sweeps=2):
    """Longest wait of an access that meets a full FIFO as a marker-check freeze or a stopped link begins.

    From cycle 0 a slip freeze tags every new pair, or the PHY sends no more words.
    The pairs already in the FIFO are processed as usual.
    """
    longest = 0
    for phase in take_phases(sweeps):
        warm = EngineSchedule(limit=None, swap_sweeps=sweeps, merge=True)
        for _ in range(phase):
            admit(warm, None)
        pushes = set() if case == "link down" else set(regular_arrivals(40, float(PERIOD), 0.3, 1))
        for request in range(0, 40, 3):
            schedule = copy.deepcopy(warm)
            schedule.limit = limit
            schedule.fifo = type(warm.fifo)([False] * PAIR_FIFO_DEPTH)
            schedule.events = []
            for cycle in range(400):
                if schedule.step(push=cycle in pushes, push_frozen=True, host_req=cycle == request,
                                 host_write=write):
                    longest = max(longest, cycle + 1 - request)
                    break
    return longest


def interval_name(sweeps):
    return "off" if sweeps == 0 else str(sweeps)


def main():
    parser = argparse.ArgumentParser(description="Derive the FIFO limit of host bank accesses and their waits.")
    parser.add_argument("--seeds", type=int, default=16)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=int, default=HOST_LEVEL_LIMIT, help="FIFO limit to simulate")
    args = parser.parse_args()
    failed = False

    # Derive the limit from every single and paired admission
    print(f"host_wait: pair period {float(PERIOD):.5f} core cycles ({PERIOD}), "
          f"pushes {PUSH_EARLY} cycles early to {PUSH_SPREAD} late", flush=True)
    limit, rises = admission_limit(args.threads)
    for (sweeps, first, second, _), (rise, pattern) in rises.items():
        name = f"{first} then {second}" if second else first
        print(f"host_wait: interval {interval_name(sweeps)}, {name}: level rises by {rise} (pattern {pattern})")
    print(f"host_wait: derived limit {limit}, model limit {HOST_LEVEL_LIMIT}, simulated limit {args.limit}",
          flush=True)
    if limit < HOST_LEVEL_LIMIT:
        print(f"host_wait: the model limit exceeds the derived limit")
        failed = True

    # Repeat the command cases with release 1.0's swap rule, which ran a command after a due swap
    unmerged, unmerged_rises = admission_limit(args.threads, intervals=(2, 0), merge=False,
                                               sequences=(("command", None), ("command", "read")))
    for (sweeps, first, second, _), (rise, _) in unmerged_rises.items():
        name = f"{first} then {second}" if second else first
        print(f"host_wait: without the merge, interval {interval_name(sweeps)}, {name}: level rises by {rise}")
    print(f"host_wait: without the merge the derived limit would be {unmerged}", flush=True)

    # Derive the limit at the other tap counts, at the shortest swap interval
    for taps in (3, 4):
        wide, wide_rises = admission_limit(args.threads, taps, intervals=(2,))
        single = PAIR_FIFO_DEPTH - max(rise for (_, _, second, _), (rise, _) in wide_rises.items() if not second)
        print(f"host_wait: TAPS = {taps}, interval 2: limit {single} for single requests, {wide} with pairs",
              flush=True)

    # Bound the waits after an access, after a command and after a register port reset
    print()
    print("interval  read  write  read after command  command to swap  read (cfg)  write (cfg)  read, gap 20")
    for sweeps in INTERVALS:
        read = wait_bound(sweeps, False, early=PUSH_EARLY)[0]
        write = wait_bound(sweeps, True, early=PUSH_EARLY)[0]
        after = wait_bound(sweeps, False, early=PUSH_EARLY, previous="command")[0]
        command = command_delay(sweeps)[0]
        reset = wait_bound(sweeps, False, early=PUSH_EARLY, gap=RESET_GAP)[0]
        print(f"{interval_name(sweeps):>8}  {read:>4}  {write:>5}  {after:>17}  {command:>15}  "
              f"{port_cycles(max(read, after)):>10}  {port_cycles(write):>11}  {reset:>5} "
              f"({port_cycles(reset)} cfg)", flush=True)
    for case in ("disabled", "frozen", "link down"):
        for write in (False, True):
            steady = stopped_wait(case, write)
            backlog = backlog_wait(case, write) if case != "disabled" else steady
            print(f"host_wait: {case}, {'write' if write else 'read'}: {steady} core cycles with at most "
                  f"{HOST_LEVEL_LIMIT} pair, {backlog} from a full FIFO ({port_cycles(backlog)} cfg_clk cycles)")

    # Search back-to-back programs by simulation
    gaps = (SHORTEST_GAP, 56, 75, 110, 160)
    print(f"host_wait: searching {args.seeds} seeds x {len(gaps)} gaps x {len(KINDS)} arrival kinds per case",
          flush=True)
    results = search(args.seeds, gaps, args.cycles, args.limit, args.threads)
    print()
    print("interval  program         longest wait (core)  command to swap  peak level  dropped  pattern")
    for sweeps in INTERVALS:
        for program in PROGRAMS:
            rows = [row for row in results if row[0] == sweeps and row[1] == program]
            worst = max(rows, key=lambda row: row[5][0])
            dropped = sum(row[8] for row in rows)
            failed |= dropped > 0
            print(f"{interval_name(sweeps):>8}  {', '.join(program):<14}  {worst[5][0]:>19}  "
                  f"{max(row[6] for row in rows):>15}  {max(row[7] for row in rows):>10}  {dropped:>7}  "
                  f"{worst[2]} arrivals, seed {worst[3]}, gap {worst[4]}, request at {worst[5][1]}")
            for row in rows:
                if row[8]:
                    print(f"host_wait: dropped {row[8]} pairs: {row[2]} arrivals, seed {row[3]}, gap {row[4]}")
                    break
    if failed:
        print("host_wait: pairs can be dropped")
        return 1
    print("host_wait: no pair dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
