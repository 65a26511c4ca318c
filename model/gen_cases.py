import argparse
import json
import os
import random
import sys

if __package__:
    from .lce_model import symbols as sy
    from .lce_model.receiver import AFC_CYCLES, VERDICT_CYCLES, Ambiguous
    from .lce_model.scenario import Scenario
else:
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from lce_model import symbols as sy
    from lce_model.receiver import AFC_CYCLES, VERDICT_CYCLES, Ambiguous
    from lce_model.scenario import Scenario

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")
DESIGN = os.path.join(ROOT, "design.json")

RATE_B = 3430
RATE_A = 4006
CTRL_RUN = 0x13
CTRL_SOFT_DN = 0x17


class Sender:
    """Frame sequence numbers of one direction, per traffic class."""

    def __init__(self, direction):
        self.direction = direction
        self.next = [0, 0]
        self.sent = {}

    def frame(self, tc, payload, **options):
        fsn = self.next[tc]
        self.next[tc] = (fsn + 1) % 32
        self.sent[(tc, fsn)] = payload
        return fsn, sy.data_frame(tc, fsn, payload, **options)

    def send(self, tc, payload, **options):
        fsn, symbols = self.frame(tc, payload, **options)
        self.direction.send(symbols)
        return fsn

    def last(self, tc):
        return (self.next[tc] - 1) % 32

    def skip(self, tc):
        self.next[tc] = (self.next[tc] + 1) % 32

    def replay(self, tc, fsn, payload=None, **options):
        """Send an earlier frame again with its own sequence number."""
        data = self.sent[(tc, fsn)] if payload is None else payload
        self.direction.send(sy.data_frame(tc, fsn, data, **options))
        self.next[tc] = (fsn + 1) % 32


def overdrive(sc):
    """Word period in ps of one symbol pair a core cycle, a whole number of core cycles as the bench
    plays them, so that every word meets core_clk at the same phase."""
    return 2 * round(1000 * sc.core_period)


def message(cport, body, eom=1, dest=0x01):
    return sy.headers(cport, eom, dest) + body


def raw(length, seed):
    return bytes([0x10]) + sy.pattern(length - 1, seed)


def before_eof(payload):
    return (len(payload) + 1) // 2


def crc_low_byte(sender, tc, low, length):
    """The next frame of a TC whose CRC symbol ends in the given byte, from the first payload seed
    that gives it."""
    for seed in range(1024):
        payload = raw(length, seed)
        if sy.data_frame(tc, sender.next[tc], payload)[-1].data & 0xFF == low:
            fsn, _ = sender.frame(tc, payload)
            return fsn, payload
    raise ValueError("no payload gives a CRC ending in 0x%02X" % low)


def pass_until(sc, time):
    while sc.time < time:
        sc.ring_read(0x00)


def pass_time(sc, ns):
    """Ring reads of the ID register while queued traffic plays."""
    for _ in range(max(1, int(round(ns / 95.0)))):
        sc.ring_read(0x00)


# SMOKE
def case_smoke(core_period):
    sc = Scenario("smoke", core_period_ns=core_period)
    sc.dn.set_period(RATE_B)
    sc.up.set_period(RATE_B)
    sc.dn.lane_shape(offsets=(0, 1))
    sc.up.lane_shape(offsets=(14, 5))
    dn = Sender(sc.dn)
    up = Sender(sc.up)

    sc.dn.burst()
    sc.up.burst()
    dn.send(0, message(1, sy.command_upiu(tag=1, opcode=0x28)))
    sc.dn.idle(20)
    dn.send(0, raw(20, 1))
    sc.dn.idle(20)
    dn.send(0, message(2, sy.pattern(5, 2)))
    sc.up.idle(60)
    up.send(0, message(1, sy.response_upiu(tag=1)))
    sc.up.idle(20)
    up.send(0, raw(40, 3))
    sc.sync(80)
    sc.up.send(sy.afc_frame(0, 2))
    sc.dn.send(sy.afc_frame(0, 1))
    sc.sync(20)
    up.send(0, message(3, sy.pattern(9, 4)))
    sc.dn.end_burst()
    sc.up.end_burst()
    sc.wait(200)

    sc.ring_read(0x00)
    sc.ring_read(0x10)
    sc.ring_read(0x18)
    return sc



# WORKLOAD
def case_workload(core_period):
    sc = Scenario("workload", core_period_ns=core_period)
    sc.dn.set_period(RATE_B)
    sc.up.set_period(RATE_B)
    sc.dn.lane_shape(offsets=(0, 13))
    sc.up.lane_shape(offsets=(27, 0), skews=(0, 1))
    dn = Sender(sc.dn)
    up = Sender(sc.up)
    sc.ready_low(1070.0, cycles=250)
    sc.figure("capture_pct", 100)

    sc.dn.burst()
    sc.up.burst()
    tag = 0
    for round_index in range(6):
        acked_up = up.last(0)
        acked_dn = dn.last(0)

        # commands on one CPort, back to back
        for _ in range(6):
            dn.send(0, message(0, sy.command_upiu(tag, 0x2A if tag % 2 else 0x28, length=8192)))
            tag += 1

        # data out, TC1 preempting next to the EOF
        dn.send(0, message(4, sy.pattern(198, tag), eom=0))
        _, urgent = dn.frame(1, message(8, sy.pattern(14, tag + 1)))
        second = message(4, sy.pattern(150, tag + 2), eom=1)
        dn.send(0, second, inserts={before_eof(second): urgent})

        # AFCs, alone and inside a data frame
        if round_index:
            sc.dn.send(sy.afc_frame(0, acked_up))
        body = raw(100, tag + 3)
        dn.send(0, body, inserts={20: sy.afc_frame(1, up.last(1)) if round_index else sy.afc_frame(0, acked_up)})

        # responses, data in and a TC1 frame with an AFC inside
        for index in range(6):
            up.send(0, message(0, sy.response_upiu(tag - 6 + index)))
        up.send(0, message(5, sy.pattern(250, tag + 4)))
        if round_index:
            up.send(1, message(9, sy.pattern(40, tag + 5)), inserts={6: sy.afc_frame(0, acked_dn)})
            up.send(0, raw(120, tag + 6), inserts={before_eof(raw(120, tag + 6)): sy.afc_frame(1, dn.last(1) - 1)})
        else:
            up.send(1, message(9, sy.pattern(40, tag + 5)))
            up.send(0, raw(120, tag + 6))
        sc.sync(40)

    sc.dn.end_burst()
    sc.up.end_burst()
    sc.wait(300)
    sc.ring_read(0x16)
    sc.ring_read(0x1E)
    sc.ring_read(0x17)
    return sc


# OVERDRIVE
def case_overdrive(core_period):
    sc = Scenario("overdrive", core_period_ns=core_period)
    sc.dn.set_period(overdrive(sc))
    sc.up.set_period(overdrive(sc))
    sc.fire_lines = True
    sc.dropcheck = True
    sc.losses = (1, None)
    sc.optional_windows.append((0.0, float("inf"), ("frame",)))
    frames = 1100

    # count every accepted dn frame in one stage
    accepted = 1 | 1 << 18
    sc.write_stage(0, accepted, 0xF | 1 << 4 | 1 << 18, frames, 1)
    sc.ring_write(0x03, 0x100)
    sc.wait(100)

    dn = Sender(sc.dn)
    up = Sender(sc.up)
    sc.dn.burst()
    sc.up.burst()
    for index in range(frames):
        dn.send(0, raw(2 if index % 2 else 4, index))
        up.send(0, raw(4 if index % 3 else 2, index + 7))
    sc.dn.end_burst()
    sc.up.end_burst()
    sc.wait(3000)

    sc.ring_read(0x10)
    sc.ring_read(0x18)
    sc.ring_read(0x11)
    sc.ring_read(0x19)
    sc.ring_read(0x02, mask=0x000F0000)
    return sc


# ERRORS
def case_errors(core_period):
    sc = Scenario("errors", core_period_ns=core_period)
    sc.dn.set_period(RATE_B)
    sc.up.set_period(RATE_A)
    sc.dn.lane_shape(offsets=(9, 36))
    sc.up.lane_shape(offsets=(33, 22))
    dn = Sender(sc.dn)
    up = Sender(sc.up)
    sc.dn.burst()
    sc.up.burst()

    # good frames and their acknowledgement
    for index in range(4):
        dn.send(0, raw(24, index))
    up.send(0, raw(16, 50))
    sc.sync(100)
    sc.up.send(sy.afc_frame(0, dn.last(0)))
    sc.dn.send(sy.afc_frame(0, up.last(0)))
    sc.sync(100)

    # bit error seen by the analyzer only, then the receiver's AFC
    dn.send(0, raw(24, 4), corrupt=(5, 0x10))
    dn.send(0, raw(24, 5))
    sc.sync(100)
    sc.up.send(sy.afc_frame(0, dn.last(0)))
    sc.sync(100)
    dn.send(0, raw(24, 6))
    sc.sync(100)

    # code violation seen by both, NAC inside an up TC0 frame, replays
    dn.send(0, raw(30, 7), violation=9)
    sc.sync(100)
    up.send(0, raw(20, 51), inserts={4: sy.nac_frame()})
    sc.sync(100)
    dn.replay(0, 6)
    dn.replay(0, 7)
    dn.send(0, raw(18, 8))
    sc.sync(100)
    sc.up.send(sy.afc_frame(0, dn.last(0)))
    sc.sync(100)

    # NAC in mid-message with two frames in flight
    bodies = [sy.pattern(30, 20 + index) for index in range(4)]
    first = dn.send(0, message(3, bodies[0], eom=0))
    dn.send(0, message(3, bodies[1], eom=0), corrupt=(12, 0x01))
    dn.send(0, message(3, bodies[2], eom=0))
    sc.sync(100)
    sc.up.send(sy.nac_frame())
    sc.sync(100)
    dn.replay(0, first, message(3, sy.pattern(30, 99), eom=0))
    dn.replay(0, (first + 1) % 32)
    dn.replay(0, (first + 2) % 32)
    dn.send(0, message(3, bodies[3], eom=1))
    sc.sync(100)

    # AFCs inside TC1 frames of both directions
    up.send(1, raw(30, 52), inserts={3: sy.afc_frame(0, dn.last(0))})
    dn.send(1, raw(30, 53), inserts={5: sy.afc_frame(0, up.last(0))})
    sc.sync(100)

    # corrupted AFC is ignored
    dn.send(0, raw(24, 30), corrupt=(2, 0x80))
    dn.send(0, raw(24, 31))
    sc.sync(100)
    sc.up.send(sy.afc_frame(0, dn.last(0), bad_crc=True))
    sc.sync(100)
    dn.send(0, raw(24, 32))
    sc.sync(100)
    sc.up.send(sy.afc_frame(0, dn.last(0)))
    sc.sync(100)
    dn.send(0, raw(24, 33))

    # sequence gap in TC1
    dn.skip(1)
    dn.send(1, raw(26, 34))
    sc.sync(100)
    sc.up.send(sy.afc_frame(1, dn.last(1)))
    sc.sync(100)
    dn.send(1, raw(26, 35))

    # code violation in the up direction, NAC from dn
    coded = up.send(0, message(6, sy.pattern(20, 60)), violation=7)
    sc.sync(100)
    sc.dn.send(sy.nac_frame())
    sc.sync(100)
    up.replay(0, coded)
    sc.sync(100)

    sc.dn.end_burst()
    sc.up.end_burst()
    sc.wait(200)
    for address in range(0x10, 0x20):
        sc.ring_read(address, mask=0 if address in (0x14, 0x1C) else 0xFFFFFFFF)

    # DISPARITY PER SUB-BLOCK
    # The second byte of a CRC has two unbalanced sub-blocks, which cancel, and arrives in the other
    # column's form. That is one disparity error, after which the running disparity is the one of the
    # bits received. The sender's clean retransmission follows without a filler, from the disparity
    # of the bits sent, and must be accepted. D.0.0 from negative disparity first, then D.31.4 from
    # positive disparity, after one more filler on each lane.
    sc.note("dn CRC byte with cancelling sub-blocks in the other column, then its clean retransmission")
    sc.ring_write(0x15, 0)
    sc.dn.burst()
    for low, fillers in ((0x00, 0), (0x9F, 2)):
        sc.dn.send([sy.filler() for _ in range(fillers)])
        fsn, payload = crc_low_byte(dn, 0, low, 12)
        damaged = sy.data_frame(0, fsn, payload)
        damaged[-1].disparity = 1
        sc.dn.send(damaged + sy.data_frame(0, fsn, payload))
        sc.dn.idle(60)

    # D.7.1 (0x27) in the other column after the neutral D.3.1 (0x23). From positive disparity that
    # is 111000 1001, one disparity error that leaves the disparity negative, and the sender goes on
    # from there. Every such symbol turns the disparity, so each lane gets two of them, a neutral
    # symbol and two more, which puts the 111000 case on both symbol slots of a lane word.
    sc.note("dn D.7.1 in the other column from both disparities, on both symbol slots of each lane")
    turned = [0x2327] * 4 + [0x2323] * 2 + [0x2327] * 4
    fsn, symbols = dn.frame(0, b"".join(value.to_bytes(2, "big") for value in turned))
    for symbol in symbols[1:1 + len(turned)]:
        if symbol.data == 0x2327:
            symbol.disparity = 1
    sc.dn.send(symbols)
    sc.dn.idle(60)
    sc.dn.end_burst()
    sc.wait(200)
    sc.ring_read(0x10)
    sc.ring_read(0x11)
    sc.ring_read(0x15)
    return sc


# MODES
def case_modes(core_period):
    sc = Scenario("modes", core_period_ns=core_period)
    sc.dn.set_period(RATE_B)
    sc.up.set_period(RATE_B)
    sc.dn.lane_shape(offsets=(0, 4))
    sc.up.lane_shape(skews=(0, 1))
    dn = Sender(sc.dn)
    up = Sender(sc.up)

    # START-OF-BURST MARKER EARLY IN THE VALID WORDS
    # Lock is high and valid low for 16 word-clock edges before the first valid word. Lane 0 carries
    # fillers at bits 0, 20, 40 and 60 of its valid words and the marker at bit 80, lane 1 the same
    # 4 bits later, and a TC0 frame of 4 bytes follows. Then both markers at bit 40, and the first
    # burst again on ls_clk. A lane must align in its first valid word and decode that word from the
    # comma on, and the deskew must enter the burst on the markers.
    sc.note("dn bursts with the start-of-burst marker in the second and third valid word, HS and on ls_clk")
    dn.next[0] = 7
    for ls_mode, offsets, lead_in in ((0, (0, 4), 2), (0, (0, 0), 1), (1, (0, 4), 2)):
        if ls_mode:
            sc.dn.set_ls_mode(1)
        if sc.dn.words:
            sc.dn.realign(offsets)
        sc.dn.burst(lead_in=lead_in, hold=16, marker_first=True)
        dn.send(0, raw(4, 200 + lead_in))
        sc.dn.idle(30)
        sc.dn.end_burst(release_lock=True)
        sc.wait(100)
    sc.dn.set_ls_mode(0)
    sc.dn.realign((0, 0))
    sc.ring_read(0x10)
    sc.ring_read(0x15)
    sc.ring_write(0x10, 0)

    to_slow = sy.pacp_param(sy.SLOW, 1, sy.SLOW, 1, 0)
    to_fast = sy.pacp_param(sy.FAST, 4, sy.FAST, 4, 0)
    granted = sy.pacp_param(sy.FAST, 3, sy.FAST, 3, 0)

    # HS at Rate B, then the request for PWM-G1
    sc.dn.burst()
    sc.up.burst()
    dn.send(0, message(1, sy.command_upiu(1, 0x12)))
    up.send(0, raw(40, 1))
    sc.sync(100)
    sc.dn.send(sy.pacp_frame(sy.PACP_PWR_REQ, to_slow))
    sc.sync(100)
    sc.up.send(sy.pacp_frame(sy.PACP_PWR_CNF, to_slow))
    sc.sync(100)
    sc.dn.end_burst()
    sc.up.end_burst()
    sc.wait(100)
    sc.ring_read(0x02, mask=0x000FFFFF)

    # PWM bursts on ls_clk, then the request for HS-G4A, of which the device grants G3
    sc.dn.set_ls_mode(1)
    sc.up.set_ls_mode(1)
    sc.dn.burst()
    sc.up.burst()
    dn.send(0, message(1, sy.pattern(12, 2)))
    up.send(0, message(1, sy.response_upiu(1)))
    dn.send(1, raw(10, 3))
    sc.sync(100)
    sc.dn.send(sy.pacp_frame(sy.PACP_PWR_REQ, to_fast))
    sc.sync(100)
    sc.up.send(sy.pacp_frame(sy.PACP_PWR_CNF, granted))
    sc.sync(100)
    sc.dn.end_burst()
    sc.up.end_burst()
    sc.wait(100)
    sc.ring_read(0x02, mask=0x000FFFFF)
    sc.dn.set_ls_mode(0)
    sc.up.set_ls_mode(0)
    sc.dn.set_period(RATE_A)
    sc.up.set_period(RATE_A)

    # Rate A bursts from a stopped clock, the shortest lead-in
    sc.dn.burst(lead_in=16)
    sc.up.burst(lead_in=16)
    dn.send(0, raw(64, 4))
    up.send(0, raw(48, 5))
    dn.send(0, message(2, sy.pattern(30, 6)))
    sc.sync(40)
    sc.dn.end_burst()
    sc.up.end_burst()

    # restart right after the switch has left the word clock
    sc.dn.stop(64)
    sc.up.stop(64)
    sc.dn.burst(lead_in=16)
    sc.up.burst(lead_in=16)
    dn.send(0, raw(36, 7))
    up.send(0, message(2, sy.pattern(22, 8)))
    sc.sync(40)

    # a request that is never confirmed leaves the status alone
    sc.dn.send(sy.pacp_frame(sy.PACP_PWR_REQ, to_slow))
    sc.sync(100)
    sc.dn.end_burst()
    sc.up.end_burst()
    sc.wait(100)
    sc.ring_read(0x02, mask=0x000FFFFF)
    sc.ring_read(0x10)
    sc.ring_read(0x18)

    # VALID GAPS INSIDE A BURST
    # Valid low on both lanes only pauses them. The lanes are at offset 0 without skew, the marker is
    # in word 4 and a TC0 frame of 30 bytes takes lane words 17 to 21, with valid low for one word
    # before word 20. Then the same burst on ls_clk, and a burst on ls_clk with valid in about half
    # of the words, the marker and the frames among them.
    sc.note("dn bursts with valid low inside a frame, HS and on ls_clk, and valid in half the words on ls_clk")
    sc.dn.set_period(RATE_B)
    for ls_mode in (0, 1):
        if ls_mode:
            sc.dn.set_ls_mode(1)
        sc.dn.burst(lead_in=4, hold=12)
        sc.dn.send([sy.filler() for _ in range(4 * 12)])
        _, symbols = dn.frame(0, raw(30, 210 + ls_mode))
        sc.dn.send(symbols[:12])
        sc.dn.pause(1)
        sc.dn.send(symbols[12:])
        sc.dn.idle(40)
        sc.dn.end_burst(release_lock=True)
        sc.wait(100)
    gaps = random.Random(11)
    sc.dn.valid_gaps(lambda: gaps.choice((0, 1, 1, 2)))
    sc.dn.burst(lead_in=4, hold=12)
    for index in range(4):
        dn.send(0, message(8, sy.pattern(30, 220 + index), eom=1 if index == 3 else 0))
        sc.dn.idle(10)
    sc.dn.end_burst()
    sc.dn.valid_gaps(None)
    sc.wait(100)
    sc.dn.set_ls_mode(0)
    sc.ring_read(0x10)
    sc.ring_read(0x11)
    sc.ring_read(0x15)

    # MARKER PAIRS UNDER HELD LOCK
    # Two bursts on ls_clk with valid low and lock high between them are one burst to the front end,
    # which pairs the lanes again from the second pair of markers. In the second burst one lane's
    # marker comes 2, 3 or 4 symbols after the other's, up to the two words of skew that the PHY may
    # give, and the first frame starts on lane 0 or on lane 1. Each pair of bursts must give its two
    # frames, both accepted, and one burst start and end, with crc_err dn unchanged.
    sc.dn.set_ls_mode(1)
    pairs = (
        ((0, 2), 30, 0, 66), ((0, 3), 30, 0, 299), ((0, 2), 2, 0, 150), ((0, 3), 2, 0, 66),
        ((2, 0), 30, 0, 299), ((3, 0), 30, 0, 150), ((2, 0), 2, 0, 66), ((3, 0), 2, 0, 299),
        ((0, 2), 30, 1, 150), ((3, 0), 30, 1, 66), ((0, 3), 2, 1, 299),
        ((0, 4), 30, 0, 66), ((4, 0), 2, 1, 150), ((0, 4), 2, 1, 299), ((4, 0), 30, 0, 66),
    )
    for number, (lags, length, first_lane, gap_ns) in enumerate(pairs):
        late = 1 if lags[1] else 0
        sc.note("dn burst pair %d on ls_clk with lock held: valid low for %d ns, then lane %d's marker %d "
                "symbols after lane %d's, %d-byte frames, the second frame's SOF on lane %d"
                % (number, gap_ns, late, max(lags), 1 - late, length, first_lane))
        sc.dn.burst(lead_in=2, hold=16, marker_first=True)
        dn.send(0, raw(length, 230 + 2 * number))
        sc.dn.send([sy.filler() for _ in range(8)])
        sc.dn.next_burst(gap_ns, lead_in=2, lags=lags)
        sc.dn.send([sy.filler() for _ in range(first_lane)])
        dn.send(0, raw(length, 231 + 2 * number))
        sc.dn.send([sy.filler() for _ in range(8)])
        sc.dn.end_burst(release_lock=True)
        sc.wait(100)
        sc.dn.realign((0, 0))
    sc.dn.set_ls_mode(0)
    sc.ring_read(0x10)
    sc.ring_read(0x11)
    sc.ring_read(0x15)

    # MARKER PAIRS CLOSE TOGETHER
    # One lane stays 3 or 4 symbols behind the other from the first marker on, and the next marker
    # pair follows within four symbols, so the leading lane's next marker comes before the other
    # lane's last one, with no valid gap. Case A has two marker pairs at the start of the burst, and
    # case B one there and two more among the fillers after the first frame. Each burst carries four
    # 20-byte TC0 frames with eight fillers after each, which must all be accepted whole, with one
    # burst start and end and the direction's crc_err unchanged. The up word clock is still at Rate A,
    # and the up lanes still hold the word of skew of their lane shape, which lags_for counts in.
    def fillers(count):
        return [sy.filler() for _ in range(count)]

    def close_markers(direction, sender, case, behind, seed):
        clock = "ls_clk" if direction.ls_mode else "the word clock"
        late = 1 if behind > 0 else 0
        sc.note("%s case %s on %s: lane %d %d symbols behind lane %d, four 20-byte frames"
                % (direction.name, case, clock, late, abs(behind), 1 - late))
        lags = direction.lags_for(behind)
        direction.burst(lead_in=2 if direction.ls_mode else 16, marker_first=True, lags=lags)
        if case == "A":
            direction.send(fillers(4))
            direction.marker_pair()
        for index in range(4):
            sender.send(0, raw(20, seed + index))
            if case == "B" and index == 0:
                # A 20-byte frame is 13 symbols, so three fillers bring the markers to a lane 0 slot.
                direction.send(fillers(3))
                direction.marker_pair()
                direction.send(fillers(4))
                direction.marker_pair()
                direction.send(fillers(1))
            else:
                direction.send(fillers(8))
        direction.end_burst(release_lock=True)
        sc.wait(100)
        direction.realign((0, 0))

    seed = 240
    for direction, sender, counters in ((sc.dn, dn, (0x10, 0x11, 0x15)), (sc.up, up, (0x18, 0x19, 0x1D))):
        for ls_mode in (0, 1):
            if ls_mode:
                direction.set_ls_mode(1)
            for case in ("A", "B"):
                for behind in (3, -3, 4, -4):
                    close_markers(direction, sender, case, behind, seed)
                    seed += 4
            for address in counters:
                sc.ring_read(address)
        direction.set_ls_mode(0)
    return sc


# RESETS
def case_resets(core_period):
    sc = Scenario("resets", core_period_ns=core_period)
    sc.dn.set_period(RATE_B)
    sc.up.set_period(RATE_B)
    dn = Sender(sc.dn)
    up = Sender(sc.up)

    def traffic(count, seed, dn_on=True, up_on=True):
        for index in range(count):
            if dn_on:
                dn.send(0, message(1 + index % 3, sy.pattern(30 + 10 * (index % 4), seed + index)))
            if up_on:
                up.send(index % 2, raw(40 + 8 * (index % 3), seed + 50 + index))

    # core reset in mid-traffic
    sc.dn.burst()
    sc.up.burst()
    traffic(28, 0)
    sc.dn.end_burst()
    sc.up.end_burst()
    pass_time(sc, 600)
    sc.reset("core", 100)
    sc.ring_read_either(0x00)
    sc.ring_read(0x01)
    sc.wait(100)
    sc.dn.burst()
    sc.up.burst()
    traffic(4, 100)
    sc.dn.end_burst()
    sc.up.end_burst()
    sc.wait(100)
    sc.ring_read(0x10)
    sc.ring_read(0x18)

    # ring reset in mid-traffic
    sc.dn.burst()
    sc.up.burst()
    traffic(16, 200)
    sc.dn.end_burst()
    sc.up.end_burst()
    pass_time(sc, 300)
    sc.reset("ring", 100)
    sc.ring_read(0x00)
    sc.wait(100)

    # front-end soft reset of one direction, the other keeps running
    for victim, count in ((sc.dn, 5), (sc.up, 2), (sc.dn, 9)):
        other = sc.up if victim is sc.dn else sc.dn
        sc.dn.burst()
        sc.up.burst()
        traffic(count, 300 + count, dn_on=True, up_on=True)
        sc.sync(0)
        quiet = victim.queue_end
        victim.idle(900)
        for _ in range(24):
            if other is sc.up:
                up.send(0, raw(48, 400 + count))
            else:
                dn.send(0, message(2, sy.pattern(44, 400 + count)))
        victim.end_burst()
        other.end_burst()
        pass_until(sc, quiet + 60)
        bit = 0x04 if victim is sc.dn else 0x08
        sc.ring_write(0x01, 0x13 | bit)
        sc.ring_write(0x01, 0x13)
        sc.ring_read(0x01)
        sc.wait(100)
        sc.dn.burst()
        sc.up.burst()
        traffic(3, 500 + count)
        sc.dn.end_burst()
        sc.up.end_burst()
        sc.wait(100)
    sc.ring_read(0x10)
    sc.ring_read(0x18)

    # SOFT RESET AT CHOSEN WRITE POINTERS
    # After a core reset both write pointers are 0, and every word that carries a frame symbol writes
    # one elastic buffer entry. The victim sends that many one-word frames and then idles, so its
    # pointer at the soft reset is odd, even, at the last value before the wrap, and wrapped to 0.
    for victim, entries in ((sc.dn, 5), (sc.up, 6), (sc.dn, 15), (sc.up, 16)):
        other = sc.up if victim is sc.dn else sc.dn
        sender = dn if victim is sc.dn else up
        sc.note("soft reset of %s with its write pointer at %d" % (victim.name, entries % 16))
        sc.reset("core", 50)
        sc.wait(100)
        sc.dn.burst()
        sc.up.burst()
        for index in range(entries):
            sender.send(0, raw(2, 600 + index))
        sc.sync(0)
        quiet = victim.queue_end
        victim.idle(900)
        for index in range(24):
            if other is sc.up:
                up.send(0, raw(48, 650 + index))
            else:
                dn.send(0, message(2, sy.pattern(44, 650 + index)))
        victim.end_burst()
        other.end_burst()
        pass_until(sc, quiet + 60)
        bit = 0x04 if victim is sc.dn else 0x08
        sc.ring_write(0x01, 0x13 | bit)
        sc.ring_write(0x01, 0x13)
        sc.ring_read(0x01)
        sc.wait(100)
        sc.dn.burst()
        sc.up.burst()
        traffic(3, 700 + entries)
        sc.dn.end_burst()
        sc.up.end_burst()
        sc.wait(100)
        sc.ring_read(0x10)
        sc.ring_read(0x18)

    # RING RESET AFTER A SINGLE WRITE
    # The first access after each ring reset comes in the first ring cycle in which the node serves.
    # A read of another register shows no stale answer, and a write that follows a written value
    # shows that the earlier write was not repeated.
    sc.note("ring reset after a single write, then a read and then a write as the first access")
    sc.ring_write(0x50, 0x13572468)
    sc.reset("ring", 100)
    sc.ring_read(0x51)
    sc.ring_read(0x50)
    sc.ring_write(0x52, 0x0A0B0C0D)
    sc.reset("ring", 100)
    sc.ring_write(0x52, 0x11223344)
    sc.ring_read(0x52)
    sc.ring_read(0x50)

    # SHORT RESET PULSES AFTER AN ODD NUMBER OF REQUESTS
    # Three requests after a ring reset leave the handshake toggle set. A ring_rst_n or rst_n pulse
    # shorter than a ring cycle, from 0.5 ns after a ring_clk edge, must leave both ends idle, so no
    # request is performed again: frames_ok dn keeps its 3 frames, and CTRL is back at its reset value.
    for width in (0.3, 1, 3, 5):
        sc.note("ring_rst_n pulse of %g ns after a write that clears frames_ok dn" % width)
        sc.reset("ring", 100)
        sc.ring_read(0x01)
        sc.ring_read(0x01)
        sc.ring_write(0x10, 0)
        sc.dn.burst()
        for index in range(3):
            dn.send(0, raw(12, 800 + index))
        sc.dn.idle(60)
        sc.dn.end_burst()
        sc.wait(100)
        sc.pulse("ring", width, 0.5)
        sc.wait(80)
        sc.ring_read(0x10)
    for width in (0.3, 1, 3, 5):
        sc.note("rst_n pulse of %g ns after a write of CTRL" % width)
        sc.reset("ring", 100)
        sc.ring_read(0x01)
        sc.ring_read(0x01)
        sc.ring_write(0x01, 0x17)
        sc.pulse("core", width, 0.5)
        sc.wait(80)
        sc.ring_read(0x01)
    return sc


# RING
def case_ring(core_period):
    sc = Scenario("ring", core_period_ns=core_period)
    sc.dn.set_period(RATE_B)
    sc.up.set_period(RATE_B)
    dn = Sender(sc.dn)
    up = Sender(sc.up)
    sc.dn.burst()
    sc.up.burst()
    for index in range(3):
        dn.send(0, raw(20, index))
    up.send(0, raw(20, 10))
    up.send(0, raw(20, 11), violation=4)
    up.send(0, raw(20, 12))
    sc.dn.end_burst()
    sc.up.end_burst()
    sc.wait(200)

    # identification and control
    sc.ring_read(0x00)
    sc.ring_write(0x00, 0x12345678)
    sc.ring_read(0x00)
    sc.ring_read(0x01)
    sc.ring_write(0x01, 0x03)
    sc.ring_read(0x01)
    sc.ring_write(0x01, 0x13)
    sc.ring_read(0x01)
    sc.ring_read(0x02)
    sc.ring_write(0x03, 0x101)
    sc.ring_read(0x03)
    sc.ring_write(0x03, 0x000)
    sc.ring_read(0x03)

    # counters clear on write
    sc.ring_read(0x10)
    sc.ring_write(0x10, 0xFFFFFFFF)
    sc.ring_read(0x10)
    sc.ring_read(0x18)
    sc.ring_read(0x19)
    sc.ring_read(0x1A)
    sc.ring_read(0x1D)
    sc.ring_write(0x1D, 0)
    sc.ring_read(0x1D)
    sc.ring_read(0x20)
    sc.ring_write(0x20, 1)
    sc.ring_read(0x20)

    # trigger stage registers, every value and mask word
    for stage in range(2):
        base = 0x40 + 16 * stage
        for word in range(8):
            sc.ring_write(base + word, (0xA5000000 if word < 4 else 0x5A000000) | stage << 8 | word)
        sc.ring_write(base + 8, 0x12340 | stage)
        sc.ring_write(base + 9, 0x5)
        for word in range(10):
            sc.ring_read(base + word)
        sc.ring_write(base + 9, 0x0)

    # each stage keeps its values through the writes to the others
    for stage in range(2):
        base = 0x40 + 16 * stage
        for word in range(9):
            sc.ring_read(base + word)

    # unmapped addresses
    sc.ring_read(0x05)
    sc.ring_write(0x30, 0xAABBCCDD)
    sc.ring_read(0x30)
    sc.ring_read(0x4C)
    sc.ring_read(0xF7)

    # first ring cycles after a core reset, then served
    sc.reset("core", 50)
    sc.ring_read_either(0x00)
    sc.ring_read(0x18)
    sc.reset("core", 50)
    sc.ring_write_either(0x01, 0x13)
    sc.ring_read(0x01)
    sc.ring_read(0x43)
    sc.reset("core", 50)
    sc.wait(40)
    sc.ring_write(0x01, 0x03)
    sc.ring_read(0x01)
    sc.ring_write(0x01, 0x13)

    # REQUESTS ACROSS A RING RESET RELEASE
    # A write to node 2 whose header arrives in ring cycle 1 or 2 after ring_rst_n rises, with a read of
    # ID right behind its data words. The write is dropped whole, since its header came before the node
    # serves, and the read is served. A data word of 0x5801 taken as a header would write CTRL.
    for cycle, high, low in ((1, 0x0000, 0x0000), (2, 0x0000, 0x0000), (1, 0x0000, 0x5801), (2, 0x5801, 0x0000)):
        sc.ring_after_reset(100, cycle, (0x2801, high, low), "R", 0x00)
        sc.ring_read(0x01)
    return sc


# BACKPRESSURE
def case_backpressure(core_period):
    sc = Scenario("backpressure", core_period_ns=core_period)
    sc.dn.set_period(RATE_B)
    sc.up.set_period(RATE_B)
    sc.ready_low(970.0, 2770.0)
    sc.ready_may_drop = True
    sc.recovery_ns = 1500.0
    sc.dropcheck = True
    sc.recordcheck = True
    sc.losses = (1, None)
    dn = Sender(sc.dn)
    up = Sender(sc.up)
    sc.dn.burst()
    sc.up.burst()

    # A run of power-mode requests late in the stall overflows the line-state hold while the queue is
    # full. Each has other fields, so that a lost one is told from its neighbours.
    requests = 0
    for index in range(84):
        dn.send(1 if index % 5 == 4 else 0, raw(64 + 48 * (index % 5), index))
        if index < 66:
            up.send(1 if index % 4 == 3 else 0, raw(96 + 32 * (index % 4), index + 100))
        while requests < 36 and sc.up.queue_end > 1900.0:
            mode = (sy.FAST, sy.SLOW, sy.FASTAUTO, sy.SLOWAUTO)[requests // 7 % 4]
            parameter = sy.pacp_param(mode, 1 + requests % 7, mode, 1 + requests % 7, requests // 28 % 2)
            sc.up.idle(20)
            sc.up.send(sy.pacp_frame(sy.PACP_PWR_REQ, parameter))
            requests += 1
    sc.up.idle(20)
    sc.dn.end_burst()
    sc.up.end_burst()
    sc.wait(2500)
    sc.ring_read(0x10)
    sc.ring_read(0x18)
    sc.ring_read(0x16, mask=0)
    return sc


# SLOTS
def case_slots(core_period):
    sc = Scenario("slots", core_period_ns=core_period)
    sc.dn.set_period(RATE_B)
    sc.up.set_period(RATE_B)
    dn = Sender(sc.dn)
    up = Sender(sc.up)
    sc.dn.burst()
    sc.up.burst()
    for sender in (dn, up):
        sender.send(0, raw(12, 1))
    sc.sync(100)

    # broken message starts, rejected by CRC or by sequence
    for index in range(10):
        for sender, peer in ((dn, sc.up), (up, sc.dn)):
            cport = 1 + index
            body = message(cport, sy.command_upiu(index, 0x28), eom=0)
            if index % 2:
                sender.skip(0)
                sender.send(0, body)
            else:
                sender.send(0, body, corrupt=(6, 0x20))
        sc.sync(100)
        sc.up.send(sy.afc_frame(0, dn.last(0)))
        sc.dn.send(sy.afc_frame(0, up.last(0)))
        sc.sync(100)

    # a good message still gets a slot
    for sender in (dn, up):
        sender.send(0, message(11, sy.pattern(40, 3), eom=0))
        sender.send(0, message(11, sy.pattern(30, 4), eom=1))
    sc.sync(300)

    # eight open messages hold every slot, a ninth is lost, and the eight are cut at 128 bytes
    for cport in range(12, 20):
        dn.send(0, message(cport, sy.pattern(130, cport), eom=0))
    sc.sync(40)
    dn.send(0, message(20, sy.pattern(16, 20), eom=1))
    sc.sync(40)
    for cport in range(12, 20):
        dn.send(0, message(cport, sy.pattern(20, cport + 40), eom=1))
    sc.sync(300)
    dn.send(0, message(21, sy.pattern(24, 21), eom=1))
    up.send(0, message(21, sy.pattern(24, 22), eom=1))
    sc.sync(40)

    sc.dn.end_burst()
    sc.up.end_burst()
    sc.wait(200)
    sc.ring_read(0x17)
    sc.ring_read(0x1F)
    sc.ring_read(0x10)

    # SHORT FRAMES AT THE LINK RATE
    # 120 dn frames back to back, one word each: SOF, the short headers of a message without message
    # bytes, EOF and CRC, with the TCs in turn. Each gives a frame header, its payload record and a
    # command packet record, 0.76 records a cycle at Rate B, and every frame must keep its payload.
    # up acknowledges each TC once every 8 frames, leaving out the frames of the last 8.
    sc.note("120 one-word frames back to back with trace_ready high")
    sc.ring_write(0x16, 0)
    sc.ring_write(0x17, 0)
    sc.ring_write(0x20, 0)
    sc.wait(50)
    sc.dn.burst()
    sc.up.burst()
    start = sc.dn.queue_end
    acked = [dn.last(0), dn.last(1)]
    for index in range(120):
        dn.send(index % 2, message(index % 32, b""))
        if index % 8 == 7:
            sc.up.idle_until(sc.dn.queue_end)
            for tc in (0, 1):
                sc.up.send(sy.afc_frame(tc, acked[tc]))
            acked = [dn.last(0), dn.last(1)]
    sc.slots_kept.append((start, sc.dn.queue_end + 100))
    sc.sync(100)
    sc.dn.end_burst()
    sc.up.end_burst()
    sc.wait(300)
    for address in (0x10, 0x11, 0x16, 0x17, 0x1E, 0x20):
        sc.ring_read(address)
    return sc


# TRIGGER
def case_trigger(core_period):
    sc = Scenario("trigger", core_period_ns=core_period)
    sc.dn.set_period(RATE_B)
    sc.up.set_period(RATE_A)
    sc.fire_lines = True
    dn = Sender(sc.dn)
    up = Sender(sc.up)
    kind_frame = 1
    kind_line = 2
    dir_bit = 1 << 4
    accepted = 1 << 18
    first = 1 << 19
    short = 1 << 42
    upiu0 = 0xFF << 104
    cdb0 = 0xFF << 112

    # first round: up burst start, then three accepted dn TC0 frames
    first_round = ((kind_line | dir_bit, 0xF | dir_bit | 0x7 << 5, 1, 4),
                   (kind_frame | accepted, 0xF | dir_bit | 1 << 5 | accepted, 3, 1))

    # second round: a SYNCHRONIZE CACHE(10), then the response
    opcode = 0x35
    second_round = ((kind_frame | first | short | 0x01 << 104 | opcode << 112, 0xF | first | short | upiu0 | cdb0, 1, 1),
                    (kind_frame | dir_bit | first | short | 0x21 << 104, 0xF | dir_bit | first | short | upiu0, 1, 2))

    for round_index, settings in enumerate((first_round, second_round)):
        tag = 8 * round_index
        for stage, setting in enumerate(settings):
            sc.write_stage(stage, *setting, every=round_index > 0)
        sc.ring_write(0x03, 0x101)
        sc.wait(100)
        sc.dn.burst()
        dn.send(0, raw(20, tag))
        dn.send(0, raw(20, tag + 1))
        mark = sc.dn.queue_end + 150
        sc.dn.idle_until(mark + 200)
        sc.up.burst(lead_in=max(20, int((mark - sc.time) / RATE_A * 1000)))
        up.send(0, raw(24, tag + 2))
        sc.sync(150)

        dn.send(1, raw(20, tag + 3))
        dn.send(0, message(1, sy.command_upiu(tag, 0x28)))
        dn.send(1, raw(20, tag + 4))
        dn.send(0, raw(20, tag + 5))
        sc.dn.idle(30)
        dn.send(0, raw(20, tag + 6), corrupt=(3, 0x02))
        sc.sync(100)
        sc.up.send(sy.afc_frame(0, dn.last(0)))
        sc.sync(150)
        dn.send(0, message(2, sy.pattern(40, tag + 7)))
        sc.sync(150)

        dn.send(0, message(1, sy.command_upiu(tag + 1, 0x28)))
        sc.dn.idle(60)
        dn.send(0, message(1, sy.command_upiu(tag + 2, 0x2A if round_index == 0 else opcode)))
        sc.sync(150)
        up.send(0, message(1, sy.response_upiu(tag + 1)))
        sc.up.idle(60)
        up.send(0, message(1, sy.response_upiu(tag + 2)))
        sc.sync(150)
        sc.dn.end_burst()
        sc.up.end_burst()
        sc.wait(150)
        sc.ring_read(0x02, mask=0x000F0000)
        sc.ring_write(0x03, 0x101)
        sc.ring_read(0x02, mask=0x000F0000)
        sc.wait(100)

    # REJECTED FRAMES WITH SHORT HEADERS
    # Stage 0 alone matches dn frames reassembled on CPort 9. A replay of the last accepted frame, a
    # CRC error and a sequence gap on that CPort are not reassembled, so none may match. The trigger
    # is re-armed after each, so that every wrong fire shows, and the accepted frame at the end fires.
    body = message(9, sy.pattern(20, 90), dest=5)
    sc.dn.burst()
    original = dn.send(0, body)
    sc.sync(100)
    sc.dn.end_burst()
    sc.wait(100)
    cport = 9 << 21
    sc.write_stage(0, kind_frame | short | cport, 0xF | dir_bit | short | 0x1F << 21, 1, 1, every=True)
    sc.ring_write(0x03, 0x100)
    sc.wait(100)
    rejected = (lambda: dn.replay(0, original),
                lambda: dn.send(0, body, bad_crc=True),
                lambda: dn.send(0, body),
                lambda: dn.replay(0, (original + 1) % 32))
    for index, play in enumerate(rejected):
        sc.dn.burst()
        play()
        sc.sync(100)
        sc.dn.end_burst()
        sc.wait(100)
        if index < len(rejected) - 1:
            sc.ring_write(0x03, 0x100)
    sc.ring_read(0x02, mask=0x000F0000)
    sc.ring_read(0x11)
    sc.ring_read(0x12)
    sc.ring_read(0x13)
    return sc


# REPLAYS
def case_replays(core_period):
    sc = Scenario("replays", core_period_ns=core_period)
    fast = overdrive(sc)
    sc.dn.set_period(RATE_B)
    sc.up.set_period(RATE_B)

    def frame(fsn, seed, fault=None):
        payload = raw(2, seed)
        if fault == "crc":
            return sy.data_frame(0, fsn, payload, corrupt=(1, 0x01))
        if fault == "eof":
            return sy.data_frame(0, fsn, payload, bad_eof=True)
        return sy.data_frame(0, fsn, payload)

    def steps(*sequence):
        # Only a change of direction needs the margin between a verdict and a peer AFC or NAC.
        for number, step in enumerate(sequence):
            if step[0] == "NAC":
                sc.up.send(sy.nac_frame())
            elif step[0] == "AFC":
                sc.up.send(sy.afc_frame(0, step[1]))
            else:
                sc.dn.send(frame(*step))
            following = sequence[number + 1] if number + 1 < len(sequence) else None
            if following is None or isinstance(following[0], str) != isinstance(step[0], str):
                sc.sync(70)

    def back_to_back(*frames):
        for fsn, seed in frames:
            sc.dn.send(frame(fsn, seed))
        sc.sync(70)

    def phase(note, body, period=RATE_B, up_period=RATE_B, reads=(0x11, 0x13)):
        sc.note(note)
        sc.reset("core", 50)
        sc.wait(50)
        for direction, wanted in ((sc.dn, period), (sc.up, up_period)):
            if direction.period != wanted / 1000.0:
                direction.set_period(wanted)
        sc.dn.burst()
        sc.up.burst()
        body()
        sc.dn.end_burst()
        sc.up.end_burst()
        sc.wait(100)
        for address in reads:
            sc.ring_read(address)

    # FSN OF A CRC-FAILED FRAME
    phase("failed copy of F31 after a NAC, then F0 is new",
          lambda: steps((31, 31), ("NAC",), (31, 31, "crc"), (0, 0)))
    phase("failed F0 with a corrupted EOF updates nothing",
          lambda: steps((31, 31), (0, 0, "eof"), ("NAC",), (0, 0)))

    # RETRANSMISSION FLAG AND WINDOW
    phase("retransmitted F0 is the frame at E",
          lambda: steps((31, 31), (0, 0, "crc"), ("NAC",), (31, 31, "eof"), (0, 0)))
    phase("AFC moves E but the window stays open",
          lambda: steps((31, 31), (0, 0, "crc"), (1, 1, "crc"), ("NAC",), ("AFC", 0), (1, 1)))

    # NO-REFERENCE AND VALID ENTRIES
    phase("replay checked against a failed frame's entry is unchecked",
          lambda: steps((31, 31), (0, 0, "crc"), ("AFC", 0), (31, 31, "crc"), (0, 0)))
    phase("NAC marks only entries written since the reset, entry 0 is stale",
          lambda: steps((31, 31), ("NAC",), (0, 0)))

    # VERDICT AGAINST A NAC
    phase("NAC well before the verdict of F5",
          lambda: steps((4, 4), ("NAC",), (5, 5), (5, 5), (4, 4)))
    phase("NAC well after the verdict of F5",
          lambda: steps((4, 4), (5, 5), ("NAC",), (5, 5)))

    # HISTORY BYPASS AT ONE PAIR A CYCLE
    # Entry 5 holds another copy of F5 from before each reset, so a stale read reports a mismatch.
    phase("F5 and its replay, EOF pairs two cycles apart",
          lambda: back_to_back((5, 55), (5, 55)), period=fast)
    phase("F5, F6 and the replay of F5, EOF pairs four cycles apart",
          lambda: back_to_back((5, 56), (6, 6), (5, 56)), period=fast)

    # FRAMES WITHOUT PAYLOAD AT ONE PAIR A CYCLE
    # SOF, EOF and CRC fill 1.5 pairs, so such frames back to back end one and two cycles apart in
    # turn. Every replay here has two payload bytes more or fewer than its first copy, so each must be
    # flagged replay_mismatch. Only a frame without payload can end one cycle after another frame, so
    # the replays that land there replay frames that had payload.
    def bare(direction, tc, fsn, **options):
        direction.send(sy.data_frame(tc, fsn % 32, b"", **options))

    def filled(direction, tc, fsn):
        direction.send(sy.data_frame(tc, fsn % 32, raw(2, 40 + 32 * tc + fsn % 32)))

    def among_new(direction, new_frames, tc, replays):
        """Groups of six frames without payload in nine pairs: five new frames, and a replay of TC tc
        as the third, which ends one cycle after the second."""
        for fsn in replays:
            for position in range(6):
                if position == 2:
                    bare(direction, tc, fsn)
                else:
                    new_tc, new_fsn, options = next(new_frames)
                    bare(direction, new_tc, new_fsn, **options)

    def in_turn(body):
        def run():
            body(sc.dn)
            body(sc.up)
        return run

    # LONG RUN
    # The other TC sends eight frames with payload. Then 56 frames without payload back to back:
    # 8 new ones, then 40 new ones with the other TC's replays among them. Replays of the last 16 new
    # frames, with payload, follow without a gap.
    def long_run(direction):
        fresh = [0, 0]
        for tc in (0, 1):
            other = 1 - tc
            originals = range(fresh[other], fresh[other] + 8)
            for fsn in originals:
                filled(direction, other, fsn)
            fresh[other] += 8
            sc.sync(100)
            for fsn in range(fresh[tc], fresh[tc] + 8):
                bare(direction, tc, fsn)
            new_frames = ((tc, fsn, {}) for fsn in range(fresh[tc] + 8, fresh[tc] + 48))
            among_new(direction, new_frames, other, originals)
            fresh[tc] += 48
            for fsn in range(fresh[tc] - 16, fresh[tc]):
                filled(direction, tc, fsn)
            sc.sync(150)

    # TWO FRAME ENDS ON CONSECUTIVE CYCLES
    # F0 and F1 end one cycle apart, and F1 is replayed later with payload. F2 with payload and its
    # replay without payload end one cycle apart, so the replay reads before F2's verdict writes the
    # entry. Then a new frame and a replay of TC1 end one cycle apart after 0 to 7 new frames.
    def two_ends(direction):
        for fsn in range(8):
            filled(direction, 1, fsn)
        sc.sync(60)
        direction.send([sy.filler()])
        bare(direction, 0, 0)
        bare(direction, 0, 1)
        sc.sync(60)
        filled(direction, 0, 1)
        sc.sync(60)
        filled(direction, 0, 2)
        bare(direction, 0, 2)
        sc.sync(60)
        fresh = 3
        for count in range(8):
            direction.send([sy.filler() for _ in range((count + 1) % 2)])
            for _ in range(count + 1):
                bare(direction, 0, fresh)
                fresh += 1
            bare(direction, 1, count)
            sc.sync(60)

    # FAILED COPIES IN BETWEEN
    # Each new TC0 frame comes with a bad CRC and then good, so its entry is written without a
    # reference and then from the good copy. TC1 replays stand among them as in the long run, and
    # replays of the last eight good frames, with payload, follow.
    def failed_between(direction):
        for fsn in range(8):
            filled(direction, 1, fsn)
        sc.sync(100)
        new_frames = ((0, fsn, {"bad_crc": bad}) for fsn in range(20) for bad in (True, False))
        among_new(direction, new_frames, 1, range(8))
        for fsn in range(12, 20):
            filled(direction, 0, fsn)
        sc.sync(150)

    # NEW FRAMES, THEN REPLAYS WITHOUT PAYLOAD
    # Eight frames with payload and eight new ones without, then at once the replays of the first
    # eight without payload, as a transmitter goes back after an error. The replays' reads meet the
    # verdict writes of the new frames on the history port.
    def new_then_replays(direction):
        for tc in (0, 1):
            for fsn in range(8):
                filled(direction, tc, fsn)
            for fsn in range(8, 16):
                bare(direction, tc, fsn)
            for fsn in range(8):
                bare(direction, tc, fsn)
            sc.sync(150)

    counters = (0x11, 0x13, 0x19, 0x1B)
    phase("long runs of frames without payload in each TC, dn and then up", in_turn(long_run),
          period=fast, up_period=fast, reads=counters)
    phase("frame ends on consecutive cycles, dn and then up", in_turn(two_ends),
          period=fast, up_period=fast, reads=counters)
    phase("frames without payload and their failed copies, dn and then up", in_turn(failed_between),
          period=fast, up_period=fast, reads=counters)
    phase("new frames, then replays without payload of frames with payload, dn and then up",
          in_turn(new_then_replays), period=fast, up_period=fast, reads=counters)

    # PEER AFC BETWEEN AN EOF AND ITS VERDICT
    # F3 fails CRC at the analyzer only, so F4 is judged ahead and its entry written with its CRC and
    # length. F3' and F4' follow at one pair a cycle, and the receiver's AFC(4) comes in the other
    # direction. F4' is ahead at its EOF, and an AFC applied before its verdict makes it a replay,
    # which is compared only if it read its entry at the EOF. The AFC is aimed at the middle cycle of
    # the window in which it can be applied, so a cycle either way keeps the order. The race expects
    # either order, so each phase gives a replay or, with the AFC after the verdict, an accepted F4'.
    # Each phase takes other FSNs, so that a wrong record cannot match the next phase's.
    def afc_race(direction, other, failed, spacing, changed, after=False):
        ahead = (failed + 1) % 32
        length = 4 * spacing - 6
        direction.send(frame(failed - 1, failed - 1))
        direction.send(frame(failed, failed, "crc"))
        direction.send(sy.data_frame(0, ahead, raw(length, ahead)))
        sc.sync(70)
        first = sy.data_frame(0, failed, raw(2, failed))
        second = sy.data_frame(0, ahead, raw(length, ahead + 40 if changed else ahead))
        eofs = (len(first) - 2, len(first) + len(second) - 2)
        if [eof // 2 for eof in eofs] != [1, 1 + spacing] or direction.pending or other.pending:
            raise ValueError("AFC race: frame ends are not %d pairs apart" % spacing)
        # An EOF that ends a word waits a cycle for the CRC's word, which the count of pairs leaves out.
        if any(eof % 2 for eof in eofs):
            raise ValueError("AFC race: each CRC must share its EOF's pair")
        verdict = eofs[1] // 2 + VERDICT_CYCLES
        if after:
            low, high = verdict, verdict + 2
        else:
            low, high = max(eofs[1] // 2, eofs[0] // 2 + VERDICT_CYCLES), verdict - 1
        if high - low < 2:
            raise ValueError("AFC race: no cycle with a margin on both sides")
        crc_pair = (low + high) // 2 - AFC_CYCLES
        start = direction.queue_end
        direction.send(first + second)
        other.send([sy.filler() for _ in range(2 * crc_pair - 2)] + sy.afc_frame(0, ahead))
        sc.sync(40)
        sc.race(start, direction.queue_end)
        sc.sync(70)

    def afc_phase(note, **options):
        phase(note + ", dn", lambda: afc_race(sc.dn, sc.up, **options), period=fast, up_period=fast,
              reads=(0x11,))
        phase(note + ", up", lambda: afc_race(sc.up, sc.dn, **options), period=fast, up_period=fast,
              reads=(0x19,))

    afc_phase("AFC before the verdict of a changed F4', EOFs 3 cycles apart", failed=3, spacing=3,
              changed=True)
    afc_phase("AFC before the verdict of an unchanged F9', EOFs 3 cycles apart", failed=8, spacing=3,
              changed=False)
    afc_phase("AFC before the verdict of a changed F14' whose EOF meets a buffered write, EOFs 4 cycles apart",
              failed=13, spacing=4, changed=True)
    afc_phase("AFC after the verdict of a changed F19', EOFs 3 cycles apart", failed=18, spacing=3,
              changed=True, after=True)
    return sc


# DIRECTED
# trace_ready low episodes with one AFC for 16 frames: core cycles low, ns from the start of the
# episode's bursts, and the capture they must keep
EPISODES = ((10, 600, None), (40, 800, None), (250, 400, 60))
FULL_COUNT_LOW = 35000


def case_directed(core_period):
    sc = Scenario("directed", core_period_ns=core_period)
    sc.dropcheck = True
    sc.losses = (1, None)
    sc.dn.set_period(RATE_B)
    sc.up.set_period(RATE_B)
    sc.up.lane_shape(offsets=(7, 26))
    dn = Sender(sc.dn)
    up = Sender(sc.up)

    # MESSAGES ACROSS BURSTS
    # Segments 1 and 2 of a dn message come in one HS burst, whose end lowers lock, and segment 3 in
    # the next burst. A burst boundary is no link restart, so the three make one packet of 6 bytes.
    sc.note("a dn message whose last segment comes in the next burst, with lock low between the bursts")
    dn.next[0] = 5
    sc.dn.burst()
    dn.send(0, message(4, sy.pattern(2, 60), eom=0))
    dn.send(0, message(4, sy.pattern(2, 61), eom=0))
    sc.dn.idle(60)
    sc.dn.end_burst(release_lock=True)
    sc.dn.stop(100)
    sc.dn.burst()
    dn.send(0, message(4, sy.pattern(2, 62), eom=1))
    sc.dn.idle(60)
    sc.dn.end_burst()
    sc.wait(100)

    # LINK RESTART
    # The dn front-end soft reset between two segments of a message restarts the link, while lock
    # stays high: the open message is freed without a record, and its last segment opens a message of
    # its own.
    sc.note("dn front-end soft reset between two segments of a message")
    sc.dn.burst()
    dn.send(0, message(6, sy.pattern(20, 63), eom=0))
    sc.dn.idle(60)
    sc.dn.end_burst()
    sc.wait(100)
    sc.ring_write(0x01, CTRL_SOFT_DN)
    sc.ring_write(0x01, CTRL_RUN)
    sc.wait(100)

    # A lane that loses lock in mid-message ends the burst, and capture resumes at the next marker.
    # The message goes on across it. The data symbols of the lead-in after lock returns hold no comma,
    # so the lane must not align before the lead-in's one filler.
    sc.note("loss of lock on each lane between two segments of a message")
    sc.dn.burst()
    sc.up.burst()
    dn.send(0, message(6, sy.pattern(12, 64), eom=1))
    sc.dn.idle(60)
    lanes = ((sc.up, up, 1), (sc.up, up, 0), (sc.dn, dn, 0), (sc.dn, dn, 1))
    for number, (direction, sender, lane) in enumerate(lanes):
        cport = 3 + number
        sender.send(0, message(cport, sy.pattern(40, 70 + number), eom=0))
        direction.idle(100)
        direction.drop_lock(lane, 6)
        direction.relock(comma_slot=lane + 4)
        direction.idle(60)
        sender.send(0, message(cport, sy.pattern(24, 80 + number), eom=1))
        sc.sync(100)

    # COMMA ON EVERY BIT POSITION
    # Each relock finds a lead-in with a single comma. The lane's bit phase moves by one bit at every
    # other relock, so over 40 relocks the comma takes every position of the search window.
    sc.note("relocks of each up lane on a lead-in with one comma, at every bit position")
    for lane in (0, 1):
        for step in range(40):
            sc.up.drop_lock(lane, 3, slip_bits=step % 2)
            sc.up.relock(comma_slot=lane + 2 * (step % 2), lead_words=4, tail_words=2)
            sc.up.idle(30)
            up.send(0, raw(2, 90 + step))
            sc.up.idle(40)
        sc.sync(60)

    # SLOTS FREED BY A SEQUENCE GAP
    # Eight open messages of dn TC0 hold every slot. A frame lost at the analyzer alone and the
    # receiver's AFC move the expected number, so the next accepted frame is not the last + 1: it
    # frees the eight, and it is dropped itself because it continues one of them.
    sc.note("every dn slot freed by a sequence gap, then taken again")
    for cport in range(12, 20):
        dn.send(0, message(cport, sy.pattern(30, cport), eom=0))
    sc.sync(100)
    dn.send(0, raw(24, 40), corrupt=(5, 0x10))
    dn.send(0, raw(24, 41))
    sc.sync(100)
    sc.up.send(sy.afc_frame(0, dn.last(0)))
    sc.sync(100)
    dn.send(0, message(12, sy.pattern(20, 42), eom=1))
    sc.sync(100)
    for cport in range(20, 28):
        dn.send(0, message(cport, sy.pattern(20, cport), eom=0))
    sc.sync(40)
    for cport in range(20, 28):
        dn.send(0, message(cport, sy.pattern(12, cport + 40), eom=1))
    sc.sync(300)

    # TRUNCATED MESSAGES ENDED BY A HEADER-ONLY SEGMENT
    # The last segment adds no bytes, so only the slot's own mark can carry the truncation.
    sc.note("eight truncated messages in each direction, each ended by a segment without message bytes")
    for sender in (dn, up):
        for cport in range(12, 20):
            sender.send(0, message(cport, sy.pattern(130, cport + 60), eom=0))
        sc.sync(40)
        for cport in range(12, 20):
            sender.send(0, message(cport, b"", eom=1))
        sc.sync(300)

    # FRAME STARTS AND LENGTH LIMIT
    # Frames of both TCs start on each symbol of a word, and frames around the 288-byte limit end on
    # either symbol of a pair, one of them preempted by TC1 next to its limit.
    sc.note("dn frames starting on each symbol of a word, and frames around 288 bytes")
    for tc in (0, 1):
        for lead in range(4):
            sc.dn.send([sy.filler() for _ in range(lead)])
            dn.send(tc, raw(12 + lead, 100 + lead))
            sc.dn.idle(30)
        for length in (285, 286, 287, 288, 289, 290, 291):
            sc.dn.send([sy.filler() for _ in range(length % 2)])
            dn.send(tc, raw(length, length))
            sc.dn.idle(60)
    _, urgent = dn.frame(1, raw(20, 120))
    dn.send(0, raw(292, 121), inserts={143: urgent})
    sc.sync(300)

    # FILLER BETWEEN EOF AND CRC
    # A filler that shares a pair with another symbol is ignored, also where the CRC is due, so the
    # CRC can come one pair or one word after the EOF. Each frame is then sent again as a replay,
    # which is checked against its history entry as read at the EOF.
    sc.note("frames and their replays with a filler between the EOF and the CRC, the EOF on each symbol")

    def filler_before_crc(symbols, lead):
        return [sy.filler() for _ in range(lead)] + symbols[:-1] + [sy.filler()] + symbols[-1:]

    for sender, direction in ((dn, sc.dn), (up, sc.up)):
        for lead in range(4):
            fsn, symbols = sender.frame(0, raw(6, 130 + lead))
            direction.send(filler_before_crc(symbols, lead))
            direction.idle(40)
            direction.send(filler_before_crc(symbols, lead))
            direction.idle(40)
            sender.next[0] = (fsn + 1) % 32
    sc.sync(100)

    # With the EOF last in a word and one filler before the CRC, the held EOF pair, the CRC pair and
    # the next frame's first pair leave on three consecutive cycles. The CRC must be taken from the
    # middle pair, while the pair behind it already holds other data.
    sc.note("a filler between the EOF and the CRC, and the next frame right behind the CRC")
    for sender, direction in ((dn, sc.dn), (up, sc.up)):
        for lead in range(4):
            _, first = sender.frame(0, raw(6, 170 + lead))
            _, second = sender.frame(0, raw(4, 175 + lead))
            direction.send([sy.filler() for _ in range(lead)] + first[:-1] + [sy.filler()] + first[-1:] + second)
            direction.idle(40)
    sc.sync(100)

    # ADMISSION AT 27 AND 28 QUEUED DESCRIPTORS
    # trace_ready stays low while 15 full-size up frames fill the trace queue and its four output
    # registers. The dn frames that follow, far apart, then only queue descriptors: the frame that
    # finds 27 queued is admitted, the one that finds 28 gives its header alone, and so do the rest
    # up to the 32 entries of the queue. The last two give no record.
    sc.note("dn frames admitted at SOF with 27 descriptors queued and refused with 28")
    start = sc.dn.queue_end
    for index in range(15):
        up.send(0, raw(288, 140 + index))
    sc.sync(100)
    first = sc.dn.queue_end
    for index in range(34):
        dn.send(0, raw(8, 160 + index))
        sc.dn.idle(60)
    sc.sync(100)
    sc.ready_low(start, sc.dn.queue_end + 100)
    sc.admission(sc.dn, first, sc.dn.queue_end + 100, admitted=28)
    sc.dn.idle(2500)
    sc.sync(0)
    sc.dn.end_burst()
    sc.up.end_burst()
    sc.wait(200)
    sc.ring_read(0x16)
    sc.ring_read(0x1E)
    sc.ring_read(0x17)
    sc.ring_read(0x1F)

    # BACK-PRESSURE WITH ONE AFC FOR 16 FRAMES
    # 32-byte command UPIUs and responses, one a frame, in both directions at Rate B, each direction
    # acknowledged by one AFC for every 16 frames, with trace_ready low for the length given. Frames of
    # the episode may lose their payload, which the loss records must count, and the capture of each
    # window is printed. Which messages find no free command slot is not predicted, so their packets
    # may be missing or come as lost records. The CPort changes from frame to frame, so that a missing
    # packet cannot shift the ones after it.
    sc.lost_packets = True
    tag = 0
    for low, offset, minimum in EPISODES:
        sc.measure("afc16_capture_pct_%d" % low, minimum)
        sc.dn.burst()
        sc.up.burst()
        start = sc.dn.queue_end
        for index in range(96):
            dn.send(0, message(index % 32, sy.command_upiu(tag & 0xFF, 0x2A, length=4096)))
            up.send(0, message(index % 32, sy.response_upiu(tag & 0xFF)))
            tag += 1
            # The AFC leaves out the frame just sent, so that it never races that frame's verdict.
            if index % 16 == 15:
                sc.sync(0)
                sc.up.send(sy.afc_frame(0, (dn.last(0) - 1) % 32))
                sc.dn.send(sy.afc_frame(0, (up.last(0) - 1) % 32))
        sc.sync(100)
        sc.dn.end_burst()
        sc.up.end_burst()
        episode = start + offset
        sc.ready_low(episode, cycles=low)
        sc.optional_windows.append((episode - 300, sc.dn.queue_end + 100, ("frame",)))
        sc.optional_windows.append((episode - 300, sc.dn.queue_end + 1500, ("cmd",)))
        sc.slots_unknown.append((start, sc.dn.queue_end + 100))
        sc.wait(1500)
    sc.measure("END")

    # LONE WORD-CLOCK EDGE
    # The switch takes the word clock only after two edges within 16 core cycles, so a single edge
    # inside a PWM burst or between two changes nothing, and the PWM traffic around it is captured.
    sc.note("one up word-clock edge inside a PWM burst and one between bursts")
    sc.up.set_ls_mode(1)
    sc.up.burst()
    up.send(0, raw(12, 95))
    sc.up.idle(8)
    sc.up.edge()
    up.send(0, message(7, sy.pattern(30, 97)))
    sc.up.idle(40)
    sc.up.end_burst()
    sc.up.stop(200)
    sc.up.edge()
    sc.up.stop(200)
    sc.wait(100)
    sc.up.burst()
    up.send(0, message(7, sy.pattern(14, 96)))
    sc.up.idle(40)
    sc.up.end_burst()
    sc.wait(100)
    sc.ring_read(0x02, mask=0x0000000F)
    sc.up.set_ls_mode(0)

    # NAC AROUND A VERDICT
    # F5 comes back good after a CRC-failed copy with a clean EOF, and a NAC of the up direction is
    # swept across its verdict in steps of one symbol. A NAC before the verdict opens the replay
    # window first, so F5 is flagged a NAKed replay. A NAC in the verdict's cycle or later marks
    # F5's new entry, so its next copy is flagged NAKed. Both words run at one pair a cycle.
    sc.dn.set_period(overdrive(sc))
    sc.up.set_period(overdrive(sc))

    # DAMAGED FILLER BEHIND AN EOF
    # The EOF and a filler make the last pair of a word, and the CRC opens the next word. A clean
    # filler holds the EOF pair until the CRC's word is visible. A filler with a code violation is no
    # filler, so the EOF pair leaves at once and the CRC pair one cycle earlier than when held, and
    # the trigger comes one cycle earlier. The words run at one pair a cycle, which keeps every word
    # at the same phase of core_clk, and the trigger fires on every dn TC0 frame.
    sc.note("EOF with a clean and with a damaged filler behind it as the last pair of a word")
    sc.fire_lines = True
    sc.wait(100)
    sc.write_stage(0, 1, 0xF | 1 << 4 | 1 << 5, 1, 1)
    sc.dn.burst()
    damaged = sy.Symbol(True, sy.K28_5 << 8 | sy.FILLER_CODE, violation=1)
    for number, behind in enumerate((sy.filler(), damaged, sy.filler(), damaged)):
        sc.sync(600)
        pass_until(sc, sc.dn.queue_end - 400)
        sc.ring_write(0x03, 0x100)
        sc.sync(200)
        fsn, symbols = dn.frame(0, raw(2 + number, 180 + number))
        lead = (2 - (len(symbols) - 2)) % 4
        sc.dn.send([sy.filler() for _ in range(lead)] + symbols[:-1] + [behind] + symbols[-1:])
        sc.sync(200)
        if behind is damaged:
            # CRC failed: the next frame is its replay
            dn.next[0] = fsn
    # No trigger fires earlier in this case, so these are rises 1 to 4.
    sc.emit("TRIGSTEP 1 2 -1")
    sc.emit("TRIGSTEP 1 3 0")
    sc.emit("TRIGSTEP 3 4 -1")
    sc.dn.end_burst()
    sc.wait(100)

    for step in range(48):
        sc.reset("core", 50)
        sc.wait(50)
        sc.dn.burst()
        sc.up.burst()
        sc.dn.send(sy.data_frame(0, 4, raw(2, 4)))
        sc.dn.send(sy.data_frame(0, 5, raw(2, 5), corrupt=(1, 0x01)))
        sc.sync(70)
        start = sc.dn.queue_end
        sc.dn.idle(18)
        sc.dn.send(sy.data_frame(0, 5, raw(2, 5)))
        sc.up.send([sy.filler() for _ in range(step)] + sy.nac_frame())
        sc.sync(40)
        sc.race(start, sc.dn.queue_end)
        sc.sync(70)
        sc.dn.send(sy.data_frame(0, 5, raw(2, 5)))
        sc.sync(70)
        sc.dn.end_burst()
        sc.up.end_burst()
        sc.wait(100)

    # LOSS RECORD AT A FULL COUNT
    # One-word frames in both directions at one pair a cycle, with trace_ready low for 35,000 cycles,
    # lose about one frame a cycle once the queues are full. The frames-dropped count passes 0x8000
    # while the port is stalled, and its loss record must come soon after trace_ready returns, while
    # the losses go on, not after 64 quiet cycles.
    sc.note("frames dropped past 0x8000 under sustained overload")
    sc.wait(1000)
    sc.reset("core", 50)
    sc.wait(50)
    sc.full_count = True
    sc.unlisted("ON")
    sc.dn.burst()
    sc.up.burst()
    start = sc.dn.queue_end

    # Two rounds of the 32 FSNs, because every code group keeps or flips the running disparity
    # whatever it starts from, so a block played twice ends on the disparity it began with.
    def block():
        for fsn in list(range(32)) * 2:
            sc.dn.send(sy.data_frame(0, fsn, raw(2, fsn)))
            sc.up.send(sy.data_frame(0, fsn, raw(2, fsn + 32)))

    # A first round leaves the lanes' spare bits as the block itself leaves them.
    block()
    sc.repeat(299, block)
    sc.sync(40)
    sc.dn.end_burst()
    sc.up.end_burst()
    sc.ready_low(start, cycles=FULL_COUNT_LOW)
    sc.wait(0)
    sc.unlisted("QUIET")
    sc.wait(3000)
    sc.unlisted("OFF")
    return sc


CASES = [case_smoke, case_workload, case_overdrive, case_errors, case_modes, case_resets, case_ring,
         case_backpressure, case_slots, case_trigger, case_replays, case_directed]


def design_core_period():
    with open(DESIGN) as handle:
        clocks = json.load(handle)["clocks"]
    return next(clock["period_ns"] for clock in clocks if clock["port"] == "core_clk")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASES_DIR)
    parser.add_argument("--core-period-ns", type=float, default=None,
                        help="core_clk period of the bench runs (default: core_clk's period_ns in design.json)")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    period = arguments.core_period_ns or design_core_period()
    os.makedirs(arguments.out, exist_ok=True)
    names = arguments.names
    print("core_clk %.4f ns" % period)
    for build in CASES:
        name = build.__name__[len("case_"):]
        if names and name not in names:
            continue
        try:
            scenario = build(period)
            lines = scenario.finish()
        except (ValueError, Ambiguous) as error:
            sys.exit("gen_cases: case %s: %s" % (name, error))
        lines.insert(2, "# For core_clk at %g ns, which the bench plays as %.3f ns." % (period, scenario.core_period))
        with open(os.path.join(arguments.out, name + ".txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        words = sum(1 for line in lines if line.startswith("W "))
        summary = ", ".join("%s %d+%d" % (key, *value) for key, value in sorted(scenario.summary().items()))
        print("%-12s %6.0f ns  %5d words  trig %d  %s" % (name, scenario.time, words, len(scenario.fires), summary))


if __name__ == "__main__":
    main()
