# Pairing base and marker check

from .fixed import MASK32, signed

# Marker arrival offset that still counts as a match, in transmit samples
ARRIVAL_TOLERANCE = 2


def pairing_base(count, marker_phase, period):
    return (count - ((count - marker_phase) % (2 * period))) & MASK32


# MARKER_LOG2 clamp: P must exceed the 17 words a lane holds and the 12-word wait limit, each plus 6 words of skew
MARKER_LOG2_MIN = 5
MARKER_LOG2_MAX = 12


def marker_log2_field(data):
    return max(MARKER_LOG2_MIN, min(MARKER_LOG2_MAX, data & 0xF))


def marker_period(marker_log2):
    return 1 << marker_log2


class Deskew:
    """Release, residual index and marker check; one call per pop of all four lanes."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.marker_log2 = 10
        self.marker_phase = 0
        self.aligned = False
        self.period = marker_period(self.marker_log2)
        self.phase = 0
        self.s_base = 0
        self.offset = 0
        self.index = 0
        self.mismatches = 0
        self.frozen = False
        self.slip = False
        self.lost = False
        self.releases = 0

    def restart(self):
        self.aligned = False
        self.frozen = False

    def expected_count(self):
        """Transmit count expected at the pop of residual index r when r is a marker."""
        return (self.s_base + self.offset + 2 * self.index) & MASK32

    def pop(self, count, marker):
        """Return (pair base s_base + 2r, frozen) for the popped words, or None when they are dropped."""
        if not self.aligned:
            if not marker:
                return None
            self.period = marker_period(self.marker_log2)
            self.phase = self.marker_phase
            self.s_base = pairing_base(count, self.phase, self.period)
            self.offset = (count - self.s_base) & MASK32
            self.index = 0
            self.mismatches = 0
            self.frozen = False
            self.aligned = True
            self.releases += 1
            return self.s_base, False

        # Check marker position
        self.index += 1
        on_marker = self.index % self.period == 0
        if marker != on_marker:
            self.aligned = False
            self.lost = True
            return None

        # Compare marker arrival with the expected count
        if marker:
            if abs(signed(count - self.expected_count(), 32)) <= ARRIVAL_TOLERANCE:
                self.mismatches = 0
                self.frozen = False
            else:
                self.slip = True
                self.mismatches += 1
                if self.mismatches >= 2:
                    self.s_base = (count - self.offset) & MASK32
                    self.index = 0
                    self.mismatches = 0
                    self.frozen = False
                else:
                    self.frozen = True
        return (self.s_base + 2 * self.index) & MASK32, self.frozen
