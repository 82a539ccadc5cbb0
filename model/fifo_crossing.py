"""Lane FIFO crossing model"""

import math
import random

PERIOD_PS = 892.857
FAST_PERIOD_PS = 833.3
PIPELINE_BEFORE_FIFO = 11
PIPELINE_AFTER_READ = 3
MAX_DRIFT_PS = 3.5
MAX_JITTER_PS = 10.0
MAX_DUTY_ERROR_PS = 26.8
FIRST_WRITE = 4

# Drift and duty limits as shares of the period, which give the figures above at the base grade
MAX_DRIFT_PPM = 3920
MAX_DUTY_ERROR_SHARE = 0.03

STALL, READ, DROP = "stall", "read", "drop"


# Read rule

def read_action(fill, late):
    """Action at a read edge from the rising-edge fill and the late bit"""
    if fill == 0:
        return STALL
    if fill == 1 or (fill == 2 and late):
        return READ
    return DROP


def half_fill(fill, late):
    """Fill in half entries, the sum of the rising and the falling sample's fills"""
    return 2 * fill - int(late)


# Limits of a speed grade

def max_drift_ps(period_ps=PERIOD_PS):
    """Largest phase drift per core cycle"""
    return period_ps * MAX_DRIFT_PPM / 1e6


def max_duty_error_ps(period_ps=PERIOD_PS):
    """Largest shift of a falling seg_clk edge from half the period"""
    return period_ps * MAX_DUTY_ERROR_SHARE


# Timing

class Lane:
    """One lane's crossing in continuous time.

    Entry n is written at the core_clk edge (n + FIRST_WRITE) * period_ps, and its pointer
    change reaches the synchronizers skew_ps later than seg_clk does. drift is a function of
    the seg_clk edge count that gives the period change of that cycle in ps. Each sample sees
    its own random jitter of up to jitter_ps either way. duty is the high phase of seg_clk as a
    fraction of its period, so a duty below 0.5 moves every falling edge earlier. period_ps is
    the core period of the speed grade, which seg_clk shares.
    """

    def __init__(self, phase_ps, skew_ps, drift=None, jitter_ps=0.0, seed=1, duty=0.5, period_ps=PERIOD_PS):
        self.period = period_ps
        self.phase = phase_ps
        self.skew = skew_ps
        self.drift = drift or (lambda edge: 0.0)
        self.jitter = jitter_ps
        self.random = random.Random(seed)
        self.duty = duty

    def edges(self, count):
        rises = []
        time = self.phase
        for edge in range(count):
            period = self.period + self.drift(edge)
            rises.append((time, time + period * self.duty))
            time += period
        return rises

    def written(self, time):
        """Write pointer that a sample at this time sees"""
        shift = self.skew + self.random.uniform(-self.jitter, self.jitter)
        return max(0, math.floor((time - shift) / self.period - 1e-9) + 1 - FIRST_WRITE)

    def run(self, count):
        """Reads as (edge, entry, latency) and slips as (edge, kind)"""
        rises = self.edges(count + PIPELINE_AFTER_READ + 3)
        reads = []
        slips = []
        read_pointer = 0
        started = False
        for edge in range(3, count):
            rise_sample = self.written(rises[edge - 2][0])
            fall_sample = self.written(rises[edge - 3][1])
            fill = rise_sample - read_pointer
            late = rise_sample != fall_sample
            action = read_action(fill, late)
            if action == STALL:
                if started:
                    slips.append((edge, STALL))
                continue
            if action == DROP:
                slips.append((edge, DROP))
                read_pointer += 1
            started = True
            launch = rises[edge + PIPELINE_AFTER_READ][0]
            capture = (read_pointer + FIRST_WRITE - PIPELINE_BEFORE_FIFO) * self.period
            latency = math.ceil((launch - capture) / self.period - 1e-9)
            reads.append((edge, read_pointer, latency))
            read_pointer += 1
        return reads, slips


def latency_by_entry(reads):
    return {entry: latency for _, entry, latency in reads}


def ramp_drift(rate_ps, reverse_every=None):
    """Constant drift of rate_ps per cycle, reversed every reverse_every cycles"""
    def drift(edge):
        if reverse_every and (edge // reverse_every) % 2:
            return -rate_ps
        return rate_ps
    return drift
