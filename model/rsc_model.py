"""Reference model of rsc_top"""

from dataclasses import dataclass, field, replace

ENTRIES = 12

# Gyro stream limits
# A sender offers beats at most GYRO_BEAT_CYCLES apart. A pose that no beat
# covers falls back to the last rates only once the FIFO has been empty on
# the core side for GYRO_TIMEOUT_CYCLES, so a sender within the limit never
# causes a fallback.
GYRO_BEAT_CYCLES = 10000
GYRO_TIMEOUT_CYCLES = 16384

# Lag bound
# A pose that the next row waits for while the input is held, or between
# frames, falls back at most LAG_BOUND_CYCLES after the latest of these
# cycles, however the beats come: the last one before that wait in which the
# FIFO held a beat, the wait's first such cycle, each cycle in which the
# integrator takes a beat of a backlog whose time runs ahead of the rows,
# and a gyro restart while the lag rules hold the count (in a lag wait that
# saw a beat, or after a lag fallback until the beat after the covering one). A
# backlog queues while the integrator can take no beat (between frames and
# at the group limit). Such a beat comes QUEUED_TAKE_CYCLES after the beat
# before it, and that beat's delta over those cycles is more than a row time
# over SHORTEST_ROW_CYCLES, so a sender within the limits never reaches the
# bound while the integrator empties its queue. The pose is written at most FORMING_CYCLES
# later: up to five cycles to close a beat taken just before the flag rose,
# one in CHECK, nine in COMPUTE and the write. A lagging stream's beats that
# wait in the FIFO meanwhile are taken for later groups. After a lag
# fallback every pose that a row waits for falls back at once, until a beat
# covers its group or a gyro reset restarts gyro time. After that restart
# the new stream's rows wait for its beats as after any gyro reset, also
# where the reset came between the covering beat and the next beat.
LAG_BOUND_CYCLES = GYRO_TIMEOUT_CYCLES + 2
FORMING_CYCLES = 15
QUEUED_TAKE_CYCLES = 6
SHORTEST_ROW_CYCLES = 128


def runs_ahead(delta, row_time):
    """A queued beat of this delta carries gyro time faster than any row."""
    return delta * SHORTEST_ROW_CYCLES > QUEUED_TAKE_CYCLES * row_time


# A sender's beat spans more than 1/SENDER_BEAT_SHARE of a row time, so that
# the integrator takes its queue faster than the rows arrive, the forming of
# poses included
SENDER_BEAT_SHARE = 16


def within_beat_rule(delta, row_time):
    """A beat of this delta meets the sender's rule on beat length."""
    return delta * SENDER_BEAT_SHARE > row_time


MASK32 = 0xFFFFFFFF


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, 16)


def clamp(value, low, high):
    return max(low, min(high, value))


# Configuration

@dataclass(frozen=True)
class Config:
    width: int = 1024
    height: int = 768
    cx: int = 0x2000
    cy: int = 0x1800
    focal: int = 0x1000
    inv_focal: int = 0x4000
    row_time: int = 0
    frame_start: int = 0
    frame_period: int = 0

    def packet(self):
        data = b"".join(
            (value & 0xFFFF).to_bytes(2, "little")
            for value in (self.width, self.height, self.cx, self.cy,
                          self.focal, self.inv_focal, self.row_time))
        data += (self.frame_start & MASK32).to_bytes(4, "little")
        return list(data + (self.frame_period & MASK32).to_bytes(4, "little"))

    @staticmethod
    def from_packet(data):
        words = [data[2 * i] | data[2 * i + 1] << 8 for i in range(7)]
        start = int.from_bytes(bytes(data[14:18]), "little")
        period = int.from_bytes(bytes(data[18:22]), "little")
        return Config(words[0], words[1], signed(words[2], 16),
                      signed(words[3], 16), words[4], words[5], words[6],
                      start, period)

    def next_frame(self):
        return replace(self, frame_start=(self.frame_start
                                          + self.frame_period) & MASK32)

    def supported(self):
        return (self.width % 16 == 0 and 128 <= self.width <= 1024
                and 32 <= self.height <= 768)


PACKET_BEATS = 22


# Input parsing

@dataclass
class Frame:
    config: Config
    pixels: list = field(default_factory=list)


def parse_input(beats):
    """Split input beats (data, user, last) into frames.

    A frame without a new packet before it repeats the previous frame's
    fields one frame period later. A discarded packet does not count as new.
    """
    pending = None
    previous = None
    packet = []
    frames = []
    current = None
    for data, user, last in beats:
        if user & 2:
            packet.append(data)
            if last:
                if len(packet) == PACKET_BEATS:
                    candidate = Config.from_packet(packet)
                    if candidate.supported():
                        pending = candidate
                packet = []
            continue

        # Drop pixels until a start of frame, which also drops a packet in progress
        if current is None:
            if not user & 1:
                continue
            packet = []
            if pending is not None:
                config = pending
            elif previous is not None:
                config = previous.next_frame()
            else:
                config = Config()
            pending = None
            previous = config
            current = Frame(config)
        current.pixels.append(data)
        if len(current.pixels) == current.config.width * current.config.height:
            frames.append(current)
            current = None
    return frames, current


# Gyro integration

class Integrator:
    """Beat-by-beat integrator; beats after `available` never arrive.

    A time before the current beat's start takes that start, since the beats
    before it are gone. A time past the last beat extrapolates its rates and
    leaves the integrator's state as it was, so a beat that arrives later
    still counts once. `available` is the number of beats that had reached
    the block when the gyro timeout ran out, which a case sets for each frame
    through run(arrivals=...).
    """

    def __init__(self, beats, available=None):
        self.beats = beats
        self.available = len(beats) if available is None else available
        self.index = 0
        self.start_time = 0
        self.end_time = 0
        self.start_angle = [0, 0, 0]
        self.end_angle = [0, 0, 0]
        self.rates = [0, 0, 0]
        self.fallbacks = 0
        self.exact_ends = 0
        self.held_frames = 0
        self.lag_fallbacks = 0

    def restart(self, beats, old_frames=0):
        """Gyro reset: time starts again at 0 with rates 0.

        The angles at the start of the current beat are kept, so its rotation
        is dropped. The next `old_frames` frames, counting the one in progress,
        started on the old time base and take the kept angles for every group
        that is left.
        """
        self.beats = beats
        self.available = len(beats)
        self.index = 0
        self.start_time = 0
        self.end_time = 0
        self.end_angle = list(self.start_angle)
        self.rates = [0, 0, 0]
        self.held_frames = old_frames

    def _next_beat(self):
        if self.index < self.available:
            beat = self.beats[self.index]
        else:
            return False
        self.index += 1
        rate_x, rate_y, rate_z, delta = beat
        self.rates = [rate_x, rate_y, rate_z]
        self.start_time = self.end_time
        self.start_angle = list(self.end_angle)
        self.end_time = (self.start_time + delta) & MASK32
        self.end_angle = [(a + r * delta) & MASK32
                          for a, r in zip(self.start_angle, self.rates)]
        return True

    def lag_angle(self, time, taken):
        """Angle of a lag fallback after `taken` beats of the stream.

        The beats that have arrived beyond `taken` wait in the FIFO, so the
        pose is extrapolated from the current beat, as at a stop.
        """
        arrived = self.available
        self.available = min(arrived, taken)
        fallbacks = self.fallbacks
        angle = self.angle(time)
        if self.fallbacks == fallbacks:
            raise ValueError(f"beat {self.index} covers time {time}, no lag fallback")
        self.lag_fallbacks += 1
        self.available = arrived
        return angle

    def angle(self, time):
        if self.held_frames:
            return list(self.start_angle)
        while signed(self.end_time - time, 32) < 0:
            if not self._next_beat():
                self.fallbacks += 1
                break
        if self.end_time == time & MASK32:
            self.exact_ends += 1
        span = clamp(signed(time - self.start_time, 32), 0, 65535)
        return [(a + r * span) & MASK32
                for a, r in zip(self.start_angle, self.rates)]


def pose(config, reference, angle, stats=None):
    raw = [signed(a - b, 32) >> 14 for a, b in zip(angle, reference)]
    ax, ay, az = (sat16(value) for value in raw)
    if stats is not None and [ax, ay, az] != raw:
        stats["angle_saturations"] += 1
    h00 = 16384
    h01 = sat16(-az)
    h02 = sat16((config.focal * ay) >> 12)
    h10 = az
    h11 = 16384
    h12 = sat16((-(config.focal * ax)) >> 12)
    h20 = sat16((-(config.inv_focal * ay)) >> 14)
    h21 = sat16((config.inv_focal * ax) >> 14)
    return (h00, h01, h02, h10, h11, h12, h20, h21)


def frame_poses(config, integrator, stats=None, restart=None, arrivals=None,
                lags=None):
    """Poses of one frame's groups.

    `restart` is (group, beats, old_frames) for a gyro reset that restarts
    the integrator ahead of that group. `arrivals` maps a group to the beats
    that had arrived when it was formed, counted after any restart. `lags`
    maps a group that falls back under the lag bound to the beats taken
    before its fallback. The beats after them stay for later groups.
    """
    groups = (config.height + 1) // 2
    poses = []
    reference = None
    for g in range(groups):
        if restart and g == restart[0]:
            integrator.restart(restart[1], restart[2])
        if arrivals and g in arrivals:
            integrator.available = arrivals[g]
        time = (config.frame_start + 2 * g * config.row_time) & MASK32
        if lags and g in lags:
            angle = integrator.lag_angle(time, lags[g])
        else:
            angle = integrator.angle(time)
        if reference is None:
            reference = angle
        poses.append(pose(config, reference, angle, stats))
    if integrator.held_frames:
        integrator.held_frames -= 1
    return poses


# Reciprocal

RECIPROCAL_TABLE = {i: (2 ** 24 + 2 * i + 1) // (2 * (2 * i + 1))
                    for i in range(32, 128)}


def reciprocal(denominator):
    scaled = clamp(denominator >> 11, 2 ** 15, 2 ** 17 - 1)
    seed = RECIPROCAL_TABLE[scaled >> 10]
    error = (scaled * seed) >> 16
    return (seed * (2 ** 17 - error)) >> 16


# Row-time solver and column mapper

H00, H01, H02, H10, H11, H12, H20, H21 = range(8)


def interpolate(poses, config, position, indices):
    group = position >> 5
    fraction = position & 31
    upper = min(group + 1, (config.height - 1) >> 1)
    first = poses[group]
    second = poses[upper]
    return [first[i] + (((second[i] - first[i]) * fraction) >> 5)
            for i in indices]


def project(numerator, denominator, centre, stats=None):
    scaled = numerator >> 11
    if stats is not None:
        if not 2 ** 15 <= denominator >> 11 < 2 ** 17:
            stats["reciprocal_clamps"] += 1
        if saturate(scaled, 20) != scaled:
            stats["numerator_saturations"] += 1
    value = ((saturate(scaled, 20) * reciprocal(denominator) + 2 ** 18) >> 19)
    value += centre
    if stats is not None and sat16(value) != value:
        stats["position_saturations"] += 1
    return sat16(value)


def window(config, row, entries=ENTRIES):
    half = entries - 2
    return max(0, row - half), min(config.height - 1, row + half - 1)


def solve_anchor(config, poses, u, v, entries=ENTRIES, stats=None):
    x = sat16(16 * u - config.cx)
    y = sat16(16 * v - config.cy)
    low, high = window(config, v, entries)
    r = 16 * v
    for _ in range(4):
        if stats is not None:
            if r < 16 * low:
                stats["row_top_clamps"] += 1
            if r > 16 * high:
                stats["row_bottom_clamps"] += 1
        r = clamp(r, 16 * low, 16 * high)
        h10, h11, h12, h20, h21 = interpolate(
            poses, config, r, (H10, H11, H12, H20, H21))
        numerator = h10 * x + h11 * y + (h12 << 13)
        denominator = h20 * x + h21 * y + 2 ** 27
        r = project(numerator, denominator, config.cy, stats)
    r = clamp(r, 16 * low, 16 * high)

    h00, h01, h02, h20, h21 = interpolate(
        poses, config, r, (H00, H01, H02, H20, H21))
    numerator = h00 * x + h01 * y + (h02 << 13)
    denominator = h20 * x + h21 * y + 2 ** 27
    xs = project(numerator, denominator, config.cx, stats)
    return xs, r


# Resampler

def bilinear(p00, p01, p10, p11, fx, fy):
    top = p00 * (16 - fx) + p01 * fx
    bottom = p10 * (16 - fx) + p11 * fx
    return (top * (16 - fy) + bottom * fy + 128) >> 8


def correct_frame(frame, poses, entries=ENTRIES, stats=None, rows=None):
    """Output pixels of the frame, or of the given output rows only."""
    config = frame.config
    width, height = config.width, config.height
    source = frame.pixels
    output = []
    for v in range(height) if rows is None else rows:
        low, high = window(config, v, entries)
        anchors = [solve_anchor(config, poses, 16 * a, v, entries, stats)
                   for a in range(width // 16 + 1)]
        for u in range(width):
            a, j = divmod(u, 16)
            (x0, y0), (x1, y1) = anchors[a], anchors[a + 1]
            x = x0 + (((x1 - x0) * j) >> 4)
            y = y0 + (((y1 - y0) * j) >> 4)
            if stats is not None:
                if x < 0:
                    stats["left_clamps"] += 1
                if (0 <= x <= 16 * (width - 1)
                        and (x0 == -32768 or (x1 == -32768 and j))):
                    stats["left_saturations_shown"] += 1
                if x > 16 * (width - 1):
                    stats["right_clamps"] += 1
            x = clamp(x, 0, 16 * (width - 1))
            y = clamp(y, 16 * low, 16 * high)
            xi, fx = x >> 4, x & 15
            yi, fy = y >> 4, y & 15
            xn = min(xi + 1, width - 1)
            yn = min(yi + 1, high)
            output.append(bilinear(
                source[yi * width + xi], source[yi * width + xn],
                source[yn * width + xi], source[yn * width + xn], fx, fy))
    return output


# Whole block

def output_beats(config, pixels):
    width = config.width
    for index, value in enumerate(pixels):
        user = 1 if index == 0 else 0
        last = 1 if index % width == width - 1 else 0
        yield value, user, last


def run(beats, integrator, entries=ENTRIES, stats=None, restarts=None,
        arrivals=None, lags=None):
    """Return (config, output pixels) for each complete input frame.

    `restarts` maps a frame index to the gyro stream that a gyro reset starts
    before the first group of that frame, when no frame is left on the old
    time base. For a reset inside a frame, or with frames of the old base
    still to come, it maps the frame index to (group, stream, old_frames).
    `arrivals` maps a frame index to the number of beats that had arrived
    when that frame's poses were formed, for a stream that stops and starts
    again. A key (frame, group) sets the number from that group of the
    frame on, for a stream that restarts in mid-frame. `lags` maps
    (frame, group) to the beats taken before that group falls back under
    the lag bound, for a stream whose beats keep coming but lag the rows.
    """
    frames, _ = parse_input(beats)
    results = []
    for index, frame in enumerate(frames):
        restart = None
        if restarts and index in restarts:
            restart = restarts[index]
            if not isinstance(restart, tuple):
                restart = (0, restart, 0)
        if arrivals and index in arrivals:
            integrator.available = arrivals[index]
        groups = {key[1]: count for key, count in (arrivals or {}).items()
                  if isinstance(key, tuple) and key[0] == index}
        lagging = {key[1]: taken for key, taken in (lags or {}).items()
                   if key[0] == index}
        poses = frame_poses(frame.config, integrator, stats, restart, groups,
                            lagging)
        results.append((frame.config,
                        correct_frame(frame, poses, entries, stats)))
    return results
