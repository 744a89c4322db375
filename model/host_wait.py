# Residual FIFO limit and host bank access waits

import argparse
import bisect
import functools
import math
import random
import sys
from multiprocessing import Pool
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.schedule import (CORE_NS, HOST_LEVEL_LIMIT, PAIR_FIFO_DEPTH, PUSH_SPREAD, EngineSchedule,
                            paced_arrivals, pair_period, port_cycles, regular_arrivals, run_accesses)

PERIOD = pair_period()
LANE_CYCLES = 4069.0 / (CORE_NS * 1000)
INTERVALS = (2, 3, 4, 5, 6, 8, 16, 0)
SHORTEST_GAP = 40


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


def saturated(sweeps, write, take, horizon):
    """Engine whose FIFO never runs dry, with an access requested at cycle take."""
    schedule = EngineSchedule(limit=None, swap_sweeps=sweeps)
    for cycle in range(take + horizon):
        while schedule.level < 4:
            schedule.fifo.append(False)
        schedule.step(host_req=cycle == take, host_write=write)
    starts = [cycle for cycle in schedule.starts if cycle >= take]
    ack = [cycle for cycle, kind, _ in schedule.events if kind == "ack" and cycle > take][0]
    return starts, ack


def take_phases(sweeps):
    warm = 200 + swap_period(sweeps)
    return range(warm, warm + max(140, swap_period(sweeps) + 30))


def level_bound(take, starts, cycle, spread=PUSH_SPREAD):
    """Most the level can exceed its value at the take by in a cycle after it.

    Pushes before the take are counted as late as the spread allows and pushes after
    it as early, and the engine pops only as fast as its schedule lets it.
    """
    popped = bisect.bisect_left(starts, cycle)
    return window_count(cycle - take + spread + 1) - popped


def level_rise(sweeps, write, horizon=800):
    """Largest rise of the FIFO level after a take, over every take phase."""
    worst = (-1, None)
    for take in take_phases(sweeps):
        starts, _ = saturated(sweeps, write, take, horizon)
        for cycle in range(take, take + horizon):
            rise = level_bound(take, starts, cycle)
            if rise > worst[0]:
                worst = (rise, (cycle - take, [start - take for start in starts[:4]]))
    return worst


def wait_bound(sweeps, write, limit=HOST_LEVEL_LIMIT, horizon=4000):
    """Longest engine wait of an access requested at least SHORTEST_GAP cycles after the previous acknowledge.

    The previous access was taken at a level of at most limit. The next one is
    taken at the latest in the first cycle in which the level cannot exceed limit,
    and then needs at most the longest time from a take to its acknowledge.
    """
    longest = (0, None)
    serve = 0
    gaps = range(SHORTEST_GAP, SHORTEST_GAP + swap_period(sweeps) + 200, 2)
    for take in take_phases(sweeps):
        starts, ack = saturated(sweeps, write, take, horizon)
        serve = max(serve, ack - take)
        room = [level_bound(take, starts, cycle) <= 0 for cycle in range(take, take + horizon)]
        for gap in gaps:
            request = ack + gap
            cycle = request
            while not room[cycle - take]:
                cycle += 1
                if cycle >= take + horizon - 1:
                    raise RuntimeError(f"no room within {horizon} cycles at interval {sweeps}")
            if cycle - request > longest[0]:
                longest = (cycle - request, (take, gap))
    return longest[0] + serve, longest[0], serve


def rise_job(case):
    return case, (level_rise(*case), wait_bound(*case))


def derived_limit(threads=4):
    cases = [(sweeps, write) for sweeps in INTERVALS for write in (False, True)]
    with Pool(threads) as pool:
        rises = dict(pool.map(rise_job, cases))
    rise = max(value[0][0] for value in rises.values())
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
    lanes = [(LANE_CYCLES * (1 + generator.choice((-1e-4, 1e-4))), generator.random() * LANE_CYCLES)
             for _ in range(4)]
    return paced_arrivals(count, float(PERIOD), lanes, phase, 20)


def wait_run(job):
    sweeps, write, kind, seed, gap, cycles, limit = job
    generator = random.Random(seed * 7919 + gap)
    schedule = EngineSchedule(limit=limit, swap_sweeps=sweeps)
    waits = run_accesses(schedule, arrivals(kind, seed, cycles), [generator.randint(200, 900)], cycles,
                         write=write, gap=gap)
    longest = max((ack - request, request) for request, ack in waits) if waits else (0, 0)
    return (sweeps, write, kind, seed, gap, longest, len(waits), schedule.level_peak, len(schedule.overflows))


def search(seeds, gaps, cycles, limit=HOST_LEVEL_LIMIT, threads=4):
    jobs = [(sweeps, write, kind, seed, gap, cycles * (3 if sweeps == 2 else 1), limit)
            for sweeps in INTERVALS for write in (False, True) for kind in ("even", "spread", "paced")
            for seed in range(seeds) for gap in gaps]
    with Pool(threads) as pool:
        return pool.map(wait_run, jobs, chunksize=4)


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


def interval_name(sweeps):
    return "off" if sweeps == 0 else str(sweeps)


def main():
    parser = argparse.ArgumentParser(description="Derive the FIFO limit of host bank accesses and their waits.")
    parser.add_argument("--seeds", type=int, default=16)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=int, default=HOST_LEVEL_LIMIT, help="FIFO limit to simulate")
    args = parser.parse_args()

    print(f"host_wait: pair period {float(PERIOD):.5f} core cycles ({PERIOD}), spread {PUSH_SPREAD} cycles")
    limit, rises = derived_limit(args.threads)
    for (sweeps, write), ((rise, pattern), bound) in rises.items():
        kind = "write" if write else "read"
        print(f"host_wait: interval {interval_name(sweeps)}, {kind}: level rises by {rise} "
              f"(at take + {pattern[0]}, starts at take + {pattern[1]}), "
              f"wait at most {bound[0]} ({bound[1]} to the take, {bound[2]} to the acknowledge), "
              f"{port_cycles(bound[0])} cfg_clk cycles")
    print(f"host_wait: derived limit {limit}, model limit {HOST_LEVEL_LIMIT}, simulated limit {args.limit}")

    gaps = (SHORTEST_GAP, 56, 75, 110, 160)
    print(f"host_wait: searching {args.seeds} seeds x {len(gaps)} gaps x 3 arrival kinds per case")
    results = search(args.seeds, gaps, args.cycles, args.limit, args.threads)

    print()
    print("interval  access  longest wait (core)  reg_ack (cfg)  peak level  dropped  pattern")
    failed = False
    for sweeps in INTERVALS:
        for write in (False, True):
            rows = [row for row in results if row[0] == sweeps and row[1] == write]
            worst = max(rows, key=lambda row: row[5][0])
            peak = max(row[7] for row in rows)
            dropped = sum(row[8] for row in rows)
            failed |= dropped > 0
            wait = worst[5][0]
            print(f"{interval_name(sweeps):>8}  {'write' if write else 'read':>6}  {wait:>19}  "
                  f"{port_cycles(wait):>13}  {peak:>10}  {dropped:>7}  "
                  f"{worst[2]} arrivals, seed {worst[3]}, gap {worst[4]}, request at {worst[5][1]}")
    for case in ("disabled", "frozen", "link down"):
        for write in (False, True):
            wait = stopped_wait(case, write)
            print(f"{case:>8}  {'write' if write else 'read':>6}  {wait:>19}  {port_cycles(wait):>13}")
    if failed:
        print("host_wait: pairs were dropped")
        return 1
    print("host_wait: no pair dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
