# Pair and host access schedule of one LMS engine

import math
from collections import deque
from fractions import Fraction

CORE_MHZ = Fraction(10625, 10)
WORD_MSPS = Fraction(12288, 100)
CFG_NS = 8
CORE_NS = 1000 / CORE_MHZ
PAIR_FIFO_DEPTH = 8

# Host bank accesses and commanded swaps are admitted while the band's residual FIFO holds at most this many pairs
HOST_LEVEL_LIMIT = 1

# Spread of a pair's push cycle about an even sequence: lane edge, core edge and synchronizer
PUSH_SPREAD = 6

# A word may come one lane cycle (4.32 core cycles) early, which moves its push up to five core edges
PUSH_EARLY = 5

INIT, RUN, HOST, SWAP = "INIT", "RUN", "HOST", "SWAP"
AGE_LIMIT = 31
DRAIN_AGE = 19


def pair_period(ppm=100):
    """Core cycles per pair with the residual words running ppm fast against core_clk."""
    return CORE_MHZ / (WORD_MSPS * (1 + Fraction(ppm, 10 ** 6)))


def access_taken(level, limit=HOST_LEVEL_LIMIT):
    """A waiting host bank access or swap command is admitted in a cycle in which the FIFO holds level pairs."""
    if limit is None:
        return True
    return level <= limit


def regular_arrivals(count, period, phase=0.0, start=0):
    """Push cycles of pairs at a steady period."""
    return [start + math.floor(phase + k * period) for k in range(count)]


def paced_arrivals(count, period, lanes, phase=0.0, start=0, sync=2):
    """Push cycles of pairs whose words wait for the next edge of their lane clock.

    lanes holds (lane clock period, first edge) of each lane in core cycles. Each
    lane takes a word at its first edge at or after the word's due time, and the
    pair enters the FIFO at the core edge after the last lane's edge plus the
    synchronizer stages.
    """
    cycles = []
    for k in range(count):
        due = phase + k * period
        last = max(math.ceil((due - edge) / lane) * lane + edge for lane, edge in lanes)
        cycles.append(start + math.ceil(last) + sync)
    return cycles


class EngineSchedule:
    """Control of dpd_lms for one band, cycle by cycle, with its residual FIFO.

    Each call of step() is one core cycle. The inputs are the FIFO push of the
    cycle, a one-cycle host request pulse and a one-cycle swap command. limit is
    the FIFO level at which a waiting host access or swap command is admitted
    (None for release 1.0, which admits every request at once). With merge, any
    swap that starts serves a pending command, as in release 1.1, while release
    1.0 ran a commanded swap after a due automatic one. merge follows limit
    unless it is given.
    """

    def __init__(self, taps=2, limit=HOST_LEVEL_LIMIT, swap_sweeps=0, enable=True, ready=True, merge=None):
        self.taps = taps
        self.limit = limit
        self.merge = limit is not None if merge is None else merge
        self.swap_sweeps = swap_sweeps
        self.enable = enable
        self.frozen = False
        self.reset(ready)

    def reset(self, ready=False):
        self.cycle = 0
        self.state = RUN if ready else INIT
        self.bank_ready = ready
        self.init_address = 0
        self.frame_age = AGE_LIMIT
        self.position = 0
        self.sweep_end = False
        self.sweeps_since_swap = 0
        self.swap_commanded = False
        self.command_waiting = False
        self.swap_due = False
        self.host_waiting = False
        self.host_pending = False
        self.host_write = False
        self.host_ack = False
        self.host_step = 0
        self.swap_step = 0
        self.read_pipe = [False, False, False]
        self.fifo = deque()
        self.events = []
        self.starts = []
        self.swaps = []
        self.overflows = []
        self.level_peak = 0

    @property
    def positions(self):
        return 2 * self.taps

    @property
    def last_step(self):
        return 8 * self.taps + 3

    @property
    def overlap_step(self):
        return 8 * self.taps - 10

    @property
    def level(self):
        return len(self.fifo)

    def step(self, push=False, push_frozen=False, host_req=False, host_write=False, swap_command=False):
        level = self.level
        pair_valid = level > 0
        pair_frozen = pair_valid and self.fifo[0]

        # Decide the pair intake
        discard = not self.bank_ready or not self.enable or pair_frozen
        spacing_ok = self.frame_age == 6 or self.frame_age >= 12
        drained = self.frame_age >= DRAIN_AGE
        due_ready = self.swap_due and (self.position == 0 or not self.enable or self.frozen)
        swap_ready = self.swap_commanded or due_ready
        hold_frames = self.host_pending or swap_ready or self.sweep_end
        accepting = self.state == RUN or (self.state == SWAP and self.swap_step >= self.overlap_step)
        start = accepting and pair_valid and not discard and spacing_ok and not hold_frames
        pop = start or (pair_valid and discard and (self.state == INIT or (accepting and not hold_frames)))
        host_start = self.state == RUN and drained and not start and self.host_pending
        swap_start = self.state == RUN and drained and not start and not self.host_pending and swap_ready

        # Take a waiting host request only with room in the FIFO
        requested = host_req or self.host_waiting
        taken = requested and access_taken(level, self.limit)
        if host_req:
            self.host_write = host_write
        host_pending = self.host_pending or taken
        host_ack = False
        read_valid = self.read_pipe[2]
        if self.state == HOST and not self.host_ack and (self.host_step == 1 if self.host_write else read_valid):
            host_ack = True
            host_pending = False
        if taken:
            self.events.append((self.cycle, "taken", level))
        if host_ack:
            self.events.append((self.cycle + 1, "ack", level))

        # Admit a waiting swap command only with room in the FIFO
        commands = swap_command or self.command_waiting
        command_admitted = commands and access_taken(level, self.limit)
        if command_admitted:
            self.events.append((self.cycle, "command", level))

        # Count sweeps and keep the swap requests; a swap becomes due only in the cycle that ends a sweep
        sweeps_done = self.sweeps_since_swap + int(self.sweep_end)
        swap_due_now = (self.sweep_end and self.swap_sweeps != 0 and sweeps_done >= self.swap_sweeps
                        and sweeps_done >= 2)
        if self.merge:
            swap_commanded = command_admitted or (self.swap_commanded and not swap_start)
        else:
            swap_commanded = command_admitted or (self.swap_commanded and not (swap_start and not due_ready))
        swap_due = self.state != SWAP and not (swap_start and due_ready) and (self.swap_due or swap_due_now)
        sweep_end = start and self.position == self.positions - 1
        if swap_start:
            sweeps_since_swap = 0
        elif self.sweep_end and self.sweeps_since_swap != 255:
            sweeps_since_swap = self.sweeps_since_swap + 1
        else:
            sweeps_since_swap = self.sweeps_since_swap
        if swap_start:
            position = 0
        elif start:
            position = 0 if self.position == self.positions - 1 else self.position + 1
        else:
            position = self.position

        # Step the engine sequence
        state = self.state
        host_step = self.host_step
        swap_step = self.swap_step
        if self.state == INIT:
            self.init_address += 1
            if self.init_address == 128:
                state = RUN
                self.bank_ready = True
        elif self.state == RUN:
            if host_start:
                state = HOST
                host_step = 0
                self.events.append((self.cycle, "host", level))
            elif swap_start:
                state = SWAP
                swap_step = 0
                self.swaps.append(self.cycle)
                self.events.append((self.cycle, "swap", level))
        elif self.state == HOST:
            host_step = min(7, self.host_step + 1)
            if self.host_ack:
                state = RUN
        elif self.state == SWAP:
            swap_step = self.swap_step + 1
            if self.swap_step == self.last_step:
                state = RUN

        # Track a host read through the macro and the read register
        swap_reading = self.state == SWAP and self.swap_step < 8 * self.taps
        host_read = self.state == HOST and self.host_step == 0 and not self.host_write
        self.read_pipe = [host_read or swap_reading, self.read_pipe[0], self.read_pipe[1]]

        # Push and pop, with full judged before this cycle's pop
        if push:
            if level == PAIR_FIFO_DEPTH:
                self.overflows.append(self.cycle)
            else:
                self.fifo.append(push_frozen)
        if pop:
            self.fifo.popleft()
        if start:
            self.starts.append(self.cycle)
        self.level_peak = max(self.level_peak, self.level)

        # Load the registers
        self.frame_age = 1 if start else min(AGE_LIMIT, self.frame_age + 1)
        self.position = position
        self.sweep_end = sweep_end
        self.sweeps_since_swap = sweeps_since_swap
        self.swap_commanded = swap_commanded
        self.command_waiting = commands and not command_admitted
        self.swap_due = swap_due
        self.host_waiting = requested and not taken and self.limit is not None
        self.host_pending = host_pending
        self.host_ack = host_ack
        self.state = state
        self.host_step = host_step
        self.swap_step = swap_step
        self.cycle += 1
        return host_ack


def port_cycles(engine_cycles):
    """Longest reg_ack latency in cfg_clk cycles for an access that waits engine_cycles in the core.

    One cfg_clk edge takes reg_req, the request level reaches the access pulse within
    five core cycles, the acknowledge leaves the core two core cycles after the
    engine's, and four cfg_clk edges take it back to reg_ack.
    """
    core_ns = (engine_cycles + 7) * CORE_NS
    return 1 + math.ceil(core_ns / CFG_NS) + 4


def run_accesses(schedule, arrivals, requests, cycles, write=False, gap=0, swaps=()):
    """Drive the schedule with push cycles and host requests; return each access's (request, ack) cycles.

    requests gives the cycles of the first requests. With gap, each acknowledge is
    followed by a new request gap cycles later, as a host that keeps the port busy.
    """
    pushes = set(arrivals)
    commanded = set(swaps)
    pending = sorted(requests)
    waits = []
    request_cycle = None
    for cycle in range(cycles):
        host_req = False
        if request_cycle is None and pending and pending[0] <= cycle:
            pending.pop(0)
            request_cycle = cycle
            host_req = True
        acked = schedule.step(push=cycle in pushes, host_req=host_req, host_write=write,
                              swap_command=cycle in commanded)
        if acked:
            waits.append((request_cycle, cycle + 1))
            request_cycle = None
            if gap:
                pending.insert(0, cycle + 1 + gap)
    return waits


def run_program(schedule, arrivals, first, program, cycles, gap, command_gap=None):
    """Drive the schedule with push cycles and a repeated program of host requests.

    program holds read, write and command steps. Each access is followed by the next
    request gap cycles after its acknowledge, and each COMMAND swap write, which the
    port acknowledges without the engine, command_gap cycles after it reaches the
    engine. Return each access's (request, ack) cycles and each command's (request,
    swap start) cycles.
    """
    pushes = set(arrivals)
    command_gap = gap if command_gap is None else command_gap
    waits, delays, commands = [], [], []
    next_request, step, request_cycle = first, 0, None
    for cycle in range(cycles):
        kind = None
        if request_cycle is None and cycle == next_request:
            kind = program[step % len(program)]
            step += 1
            if kind == "command":
                commands.append(cycle)
                next_request = cycle + command_gap
            else:
                request_cycle = cycle
        swaps = len(schedule.swaps)
        acked = schedule.step(push=cycle in pushes, host_req=kind in ("read", "write"), host_write=kind == "write",
                              swap_command=kind == "command")
        if len(schedule.swaps) > swaps and commands and not (schedule.swap_commanded or schedule.command_waiting):
            delays.extend((request, cycle) for request in commands)
            commands = []
        if acked:
            waits.append((request_cycle, cycle + 1))
            request_cycle = None
            next_request = cycle + 1 + gap
    return waits, delays
