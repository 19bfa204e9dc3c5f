#!/usr/bin/env python3
import argparse
import hashlib
import hmac
import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pae_model as m  # noqa: E402

ALL_PORTS = 0xFF

REG_ID = 0x000
REG_CMD = 0x008
REG_DATA0_LO = 0x010
REG_DATA0_HI = 0x014
REG_DATA1_LO = 0x018
REG_DATA1_HI = 0x01C
REG_RDATA_LO = 0x020
REG_RDATA_HI = 0x024
REG_KEY0 = 0x040
ID_VALUE = 0x50414501

KEY_A = bytes(range(0x10, 0x30))
KEY_B = bytes((0xA5 ^ i * 29) & 0xFF for i in range(64))
KEY_C = b"rombowline-pae key C"
ID_A = 0x0011
ID_B = 0x0022
ID_C = 0x0033
SLOT_A = 0
SLOT_B = 1
SLOT_C = 2

SA_TX = 1
SA_RX = 2

ENCAPSULATIONS = ["l2", "l2_vlan", "l2_two_vlans", "ipv4", "ipv4_options", "ipv6"]
KINDS = ["Sync", "Delay_Req", "Follow_Up", "Delay_Resp", "Announce", "Signaling"]


def encapsulate(message, encapsulation, padding=b""):
    if encapsulation == "l2":
        return m.l2_frame(message, padding=padding)
    if encapsulation == "l2_vlan":
        return m.l2_frame(message, vlans=[(0x8100, 0x0064)], padding=padding)
    if encapsulation == "l2_two_vlans":
        return m.l2_frame(message, vlans=[(0x88A8, 0x0010), (0x8100, 0x0064)], padding=padding)
    if encapsulation == "ipv4":
        return m.ipv4_frame(message, padding=padding)
    if encapsulation == "ipv4_options":
        return m.ipv4_frame(message, options=bytes([0x94, 0x04, 0, 0]) + bytes(36), port=320, padding=padding)
    if encapsulation == "ipv4_zero_checksum":
        return m.ipv4_frame(message, checksum=False, padding=padding)
    if encapsulation == "ipv6":
        return m.ipv6_frame(message, padding=padding)
    raise ValueError(encapsulation)


class Case:
    """Configuration words, input beats and expected output beats of one case."""

    def __init__(self, name):
        self.name = name
        self.engine = m.Engine()
        self.config = []
        self.inputs = {}
        self.outputs = {}
        self.numbers = {}
        self.keys = {}
        self.word(2, REG_ID, ID_VALUE, 0xFFFFFFFF)

    # configuration
    def word(self, kind, address=0, data=0, low=0):
        self.config.append(kind << 76 | address << 64 | data << 32 | low)

    def write(self, address, data):
        self.word(1, address, data)

    def command(self, op, ports=ALL_PORTS, address=0):
        self.write(REG_CMD, op | ports << 8 | address << 16)
        self.word(3)

    def data(self, data0, data1=None):
        self.write(REG_DATA0_LO, data0 & m.MASK32)
        self.write(REG_DATA0_HI, data0 >> 32)
        if data1 is not None:
            self.write(REG_DATA1_LO, data1 & m.MASK32)
            self.write(REG_DATA1_HI, data1 >> 32)

    def key_write(self, slot, key, key_id=None, ports=ALL_PORTS):
        block = m.key_block(key)
        for index in range(16):
            self.write(REG_KEY0 + 4 * index, struct.unpack_from(">I", block, 4 * index)[0])
        self.command(m.OP_KEY_WRITE, ports, slot)
        self.engine.key_write(ports, slot, key)
        self.keys[slot] = key

    def sa_write(self, spp, word, ports=ALL_PORTS):
        self.data(word)
        self.command(m.OP_SA_WRITE, ports, spp)
        self.engine.sa_write(ports, spp, word)

    def sa_reset(self, spp, word, sequence, ports=ALL_PORTS):
        self.data(word, sequence)
        self.command(m.OP_SA_RESET, ports, spp)
        self.engine.sa_reset(ports, spp, word, sequence)

    def read_compare(self, op, address, ports=ALL_PORTS):
        self.command(op, ports, address)
        value = self.engine.read(op, ports, address)
        self.word(2, REG_RDATA_LO, value & m.MASK32, 0xFFFFFFFF)
        self.word(2, REG_RDATA_HI, value >> 32, 0xFFFFFFFF)

    def start(self, phase):
        self.data(phase)
        self.command(m.OP_START)
        self.engine.start(phase)

    def standard(self, phase=0, transmit_next=0x100, rx_state=None):
        self.key_write(SLOT_A, KEY_A)
        self.key_write(SLOT_B, KEY_B)
        self.sa_reset(SA_TX, m.sa_word(1, 1, (ID_A, SLOT_A), (ID_B, SLOT_B)), transmit_next)
        self.sa_reset(SA_RX, m.sa_word(1, 0, (ID_A, SLOT_A), (ID_B, SLOT_B)),
                      m.receive_word() if rx_state is None else rx_state)

    # traffic
    def _number(self, port, stream):
        number = self.numbers.get((port, stream), 0)
        self.numbers[(port, stream)] = (number + 1) & 0xFF
        return number

    def raw(self, port, stream, beats):
        """Input beats that do not form one frame. Every group the bench forms takes a number."""
        number = None
        for sop, eop, empty, data in beats:
            if sop or number is None:
                number = self._number(port, stream)
            self.inputs.setdefault((port, stream), []).append((sop, eop, empty, number, data))

    def _emit(self, port, stream, outcome, frame, number, alternative=0):
        for sop, eop, empty, data in m.frame_beats(frame):
            self.outputs.setdefault((port, stream), []).append(
                (sop, eop, empty, outcome, alternative, number, data))

    def transmit(self, port, frame, both_phases=False, expect=None):
        number = self._number(port, 0)
        for sop, eop, empty, data in m.frame_beats(frame):
            self.inputs.setdefault((port, 0), []).append((sop, eop, empty, number, data))
        if both_phases:
            partition = self.engine.ports[port]
            saved = list(partition.sequences)
            results = []
            for phase in (0, 1):
                partition.sequences = list(saved)
                results.append(partition._transmit(bytes(frame), phase))
            for phase, (outcome, sent) in enumerate(results):
                self._verify_tag(port, outcome, sent)
                self._emit(port, 0, outcome, sent, number, phase)
            outcome = results[0][0]
        else:
            outcome, sent = self.engine.transmit(port, frame)
            self._verify_tag(port, outcome, sent)
            self._emit(port, 0, outcome, sent, number)
        if expect is not None and outcome != expect:
            raise AssertionError(f"{self.name}: transmit on port {port} gave {m.OUTCOME_NAMES[outcome]}, "
                                 f"meant {m.OUTCOME_NAMES[expect]}")
        return outcome

    def receive(self, port, frame, expect=None):
        number = self._number(port, 1)
        for sop, eop, empty, data in m.frame_beats(frame):
            self.inputs.setdefault((port, 1), []).append((sop, eop, empty, number, data))
        outcome, _ = self.engine.receive(port, frame)
        self._emit(port, 1, outcome, frame, number)
        if expect is not None and outcome != expect:
            raise AssertionError(f"{self.name}: receive on port {port} gave {m.OUTCOME_NAMES[outcome]}, "
                                 f"meant {m.OUTCOME_NAMES[expect]}")
        return outcome

    def dropped(self, port, stream, beats):
        """Beats that the input drops whole, so nothing leaves for them."""
        assert all(frame is None for frame in m.assemble(beats))
        self.raw(port, stream, beats)

    def _verify_tag(self, port, outcome, sent):
        if outcome != m.PASS:
            return
        info = m.parse(sent)
        association = self.engine.ports[port].association(info["spp"])
        slot = [r["slot"] for r in association["references"] if r["valid"] and r["key_id"] == info["key_id"]][0]
        expected = hmac.new(self.keys[slot], m.hashed_bytes(sent, info), hashlib.sha256).digest()[:16]
        assert expected == info["icv"], f"{self.name}: tagged frame does not verify"

    # files
    def write_files(self, directory):
        self.word(15)
        with open(os.path.join(directory, f"{self.name}.cfg.mem"), "w") as handle:
            for word in self.config:
                handle.write(f"{word:020x}\n")
        self._write_stream(os.path.join(directory, f"{self.name}.in.mem"), self.inputs, False)
        self._write_stream(os.path.join(directory, f"{self.name}.out.mem"), self.outputs, True)

    @staticmethod
    def _write_stream(path, streams, expected):
        # whole frames of the streams round robin: an input frame is a run of one number, an
        # expected frame starts at sop
        frames = {}
        for key, beats in streams.items():
            groups = []
            for beat in beats:
                starts = beat[0] if expected else not groups or beat[3] != groups[-1][-1][3]
                if starts:
                    groups.append([])
                groups[-1].append(beat)
            frames[key] = groups
        lines = []
        position = 0
        remaining = True
        while remaining:
            remaining = False
            for key in sorted(frames):
                if position < len(frames[key]):
                    remaining = True
                    port, stream = key
                    for beat in frames[key][position]:
                        if expected:
                            sop, eop, empty, outcome, alternative, number, data = beat
                        else:
                            sop, eop, empty, number, data = beat
                            outcome, alternative = 0, 0
                        word = (port << 156 | stream << 155 | int(sop) << 154 | int(eop) << 153 | empty << 149
                                | outcome << 145 | alternative << 144 | number << 136
                                | int.from_bytes(data, "big"))
                        lines.append(f"{word:040x}\n")
            position += 1
        lines.append(f"{0xF << 156:040x}\n")
        with open(path, "w") as handle:
            handle.writelines(lines)


def junk_tlv_fields(generator, spp):
    """An AUTHENTICATION TLV whose keyID, sequenceNo and ICV are stale, as a transmit frame may carry."""
    return m.auth_tlv(spp, generator.randrange(1 << 32), generator.randrange(1 << 32),
                      bytes(generator.randrange(256) for _ in range(16)))


def message(generator, kind, sequence_id, spp, extra=b"", body=None, correction=None):
    if correction is None:
        correction = generator.randrange(1 << 48) << 16
    return m.ptp_message(kind, sequence_id, spp, tlv=junk_tlv_fields(generator, spp), extra=extra,
                         body=body, correction=correction)


def peer(frame, key, key_id, number):
    return m.peer_tag(frame, key, key_id, number)


# cases

def case_basic(generator):
    case = Case("basic")
    case.standard(phase=0, transmit_next=0x100)
    case.start(0)
    combination = 0
    peer_numbers = [1] * m.PORTS
    for encapsulation in ENCAPSULATIONS:
        for kind in KINDS:
            port = combination % m.PORTS
            padding = bytes(5) if combination % 7 == 3 else b""
            frame = encapsulate(message(generator, kind, combination, SA_TX), encapsulation, padding)
            case.transmit(port, frame, expect=m.PASS)

            rx_port = (combination + 3) % m.PORTS
            frame = encapsulate(message(generator, kind, combination, SA_RX), encapsulation, padding)
            frame = peer(frame, KEY_A, ID_A, peer_numbers[rx_port])
            peer_numbers[rx_port] += 1
            case.receive(rx_port, frame, expect=m.PASS)
            combination += 1
    return case


def case_errors(generator):
    case = Case("errors")
    case.standard(phase=0, transmit_next=0x2000)
    case.sa_write(3, m.sa_word(0, 0, (ID_A, SLOT_A), (ID_B, SLOT_B)))
    case.sa_reset(4, m.sa_word(1, 1, None, (ID_B, SLOT_B)), 0x40)
    case.start(0)

    def tx(spp=SA_TX):
        return message(generator, "Sync", generator.randrange(1 << 16), spp)

    def rx(number, key=KEY_A, key_id=ID_A, spp=SA_RX, encapsulation="l2"):
        frame = encapsulate(message(generator, "Sync", number & 0xFFFF, spp), encapsulation)
        return peer(frame, key, key_id, number)

    def set_field(frame, offset, value, width=2):
        frame = bytearray(frame)
        frame[offset:offset + width] = value.to_bytes(width, "big")
        return bytes(frame)

    good = tx()
    l2 = m.l2_frame(good)
    ptp = 14
    short_tlv = m.auth_tlv(SA_TX, 0, 0, bytes(16), length=22, indicator=0x00)[:10] + bytes(16)
    frames = []

    # NOT_PTP
    frames.append(("NOT_PTP", m.MAC_PTP + m.MAC_SOURCE + b"\x08\x06" + bytes(46)))
    frames.append(("NOT_PTP", m.l2_frame(good)[:13]))
    frames.append(("NOT_PTP", m.l2_frame(good, vlans=[(0x8100, 1), (0x8100, 2), (0x8100, 3)])))
    frames.append(("NOT_PTP", m.ipv4_frame(good, port=1234)))
    frames.append(("NOT_PTP", m.ipv4_frame(good, protocol=6)))
    frames.append(("NOT_PTP", m.ipv4_frame(good, fragment=0x2000)))
    frames.append(("NOT_PTP", m.ipv4_frame(good, fragment=0x0010)))
    frames.append(("NOT_PTP", m.ipv4_frame(good, version=6)))
    frames.append(("NOT_PTP", m.ipv6_frame(good, next_header=6)))
    frames.append(("NOT_PTP", m.ipv6_frame(good, port=9)))
    frames.append(("NOT_PTP", m.ipv4_frame(good)[:14 + 20 + 3]))

    # MALFORMED
    frames.append(("MALFORMED", l2[:ptp + 3]))
    frames.append(("MALFORMED", set_field(l2, ptp + 1, 0x01, 1)))
    frames.append(("MALFORMED", set_field(l2, ptp + 2, len(good) + 1)))

    # NO_AUTH
    frames.append(("NO_AUTH", m.l2_frame(m.ptp_message("Sync", 1, 0, tlv=b""))))
    frames.append(("NO_AUTH", m.l2_frame(m.ptp_message("Signaling", 2, 0, tlv=bytes(19)))))
    frames.append(("NO_AUTH", m.l2_frame(m.ptp_message("Sync", 3, 0, tlv=m.auth_tlv(SA_TX, 0, 0, tlv_type=0x0003)))))

    # NO_SEQ
    frames.append(("NO_SEQ", m.l2_frame(m.ptp_message("Sync", 4, 0, tlv=short_tlv))))

    # BAD_TLV
    frames.append(("BAD_TLV", m.l2_frame(m.ptp_message("Sync", 5, 0, tlv=m.auth_tlv(SA_TX, 0, 0, length=28)))))
    frames.append(("BAD_TLV", m.l2_frame(m.ptp_message("Sync", 6, 0, tlv=m.auth_tlv(SA_TX, 0, 0, indicator=0x03)))))
    frames.append(("BAD_TLV", m.l2_frame(m.ptp_message("Sync", 7, 0, tlv=m.auth_tlv(SA_TX, 0, 0, indicator=0x06)))))
    frames.append(("BAD_TLV", m.l2_frame(m.ptp_message("Sync", 8, 0, tlv=m.auth_tlv(SA_TX, 0, 0, indicator=0x00)))))

    # transmit and receive alike up to BAD_TLV, spread over the ports and streams
    for index, (name, frame) in enumerate(frames):
        port = index % m.PORTS
        expect = m.OUTCOME_NAMES.index(name)
        case.transmit(port, frame, expect=expect)
        case.receive((port + 4) % m.PORTS, frame, expect=expect)

    for port in range(m.PORTS):
        # UNKNOWN_SA: out of range, invalid, other direction
        case.transmit(port, m.l2_frame(tx(spp=200)), expect=m.UNKNOWN_SA)
        case.transmit(port, m.l2_frame(tx(spp=3)), expect=m.UNKNOWN_SA)
        case.transmit(port, m.l2_frame(tx(spp=SA_RX)), expect=m.UNKNOWN_SA)
        case.receive(port, rx(10, spp=200), expect=m.UNKNOWN_SA)
        case.receive(port, rx(11, spp=3), expect=m.UNKNOWN_SA)
        case.receive(port, rx(12, spp=SA_TX), expect=m.UNKNOWN_SA)

        # UNKNOWN_KEY: phase 0 selects an invalid reference, keyID unknown or too wide
        case.transmit(port, m.l2_frame(tx(spp=4)), expect=m.UNKNOWN_KEY)
        case.receive(port, rx(13, key=KEY_C, key_id=ID_C), expect=m.UNKNOWN_KEY)
        case.receive(port, rx(14, key_id=0x10000 | ID_A), expect=m.UNKNOWN_KEY)

        # ICV_FAIL: wrong key, then a flipped ICV bit, then the same frame intact
        case.receive(port, rx(15, key=KEY_B, key_id=ID_A), expect=m.ICV_FAIL)
        genuine = rx(16 + port, encapsulation=ENCAPSULATIONS[port % 6])
        flipped = bytearray(genuine)
        flipped[m.parse(genuine)["tlv"] + 14 + port] ^= 0x80
        case.receive(port, bytes(flipped), expect=m.ICV_FAIL)
        case.receive(port, genuine, expect=m.PASS)

        # REPLAY: the same frame again
        case.receive(port, genuine, expect=m.REPLAY)

        # a frame after the TLV error still passes on transmit
        case.transmit(port, m.l2_frame(tx()), expect=m.PASS)

    # drop rules on ports 2 and 5, both streams
    for port in (2, 5):
        for stream in (0, 1):
            send = case.transmit if stream == 0 else case.receive
            largest = m.l2_frame(tx(), padding=bytes(512 - 14 - len(good)))
            if stream == 1:
                largest = peer(m.l2_frame(tx(spp=SA_RX), padding=bytes(512 - 14 - len(good))), KEY_A, ID_A, 100)
            assert len(largest) == 512
            oversize = m.frame_beats(largest + bytes(16))
            case.dropped(port, stream, oversize)
            send(port, largest, expect=m.PASS)

            cut = m.frame_beats(m.l2_frame(tx()))[:3]
            case.dropped(port, stream, cut)
            follower = m.l2_frame(tx())
            if stream == 1:
                follower = rx(101)
            send(port, follower, expect=m.PASS)

            stray = [(False, False, 0, bytes(range(16))), (False, True, 4, bytes(16))]
            case.dropped(port, stream, stray)
            follower = m.l2_frame(tx())
            if stream == 1:
                follower = rx(102)
            send(port, follower, expect=m.PASS)
    return case


def case_replay(generator):
    case = Case("replay")
    case.standard(phase=0, transmit_next=0xFFFFFFFD)
    wrap_state = m.receive_word(0xFFFFFFF0, 0, True)
    case.sa_reset(5, m.sa_word(1, 0, (ID_A, SLOT_A), None), wrap_state)
    case.start(0)
    kinds = ["Sync", "Follow_Up", "Announce", "Delay_Resp"]

    for port in range(m.PORTS):
        base = 1000 * (port + 1)
        encapsulation = ENCAPSULATIONS[port % 6]

        def rx(number, spp=SA_RX, kind=None, sequence_id=None):
            kind = kinds[number % 4] if kind is None else kind
            sequence_id = number // 2 if sequence_id is None else sequence_id
            frame = encapsulate(message(generator, kind, sequence_id & 0xFFFF, spp), encapsulation)
            return peer(frame, KEY_A, ID_A, number)

        # one counter for every message type, with Sync and Follow_Up sharing a sequenceId
        sent = {}
        for offset, kind in enumerate(["Sync", "Follow_Up", "Announce", "Delay_Resp", "Sync", "Follow_Up"]):
            number = base + offset
            sent[number] = rx(number, kind=kind, sequence_id=7)
            case.receive(port, sent[number], expect=m.PASS)
        case.receive(port, sent[base + 1], expect=m.REPLAY)
        case.receive(port, sent[base], expect=m.REPLAY)

        # out of order inside the window, then the window edges
        high = base + 40
        case.receive(port, rx(high), expect=m.PASS)
        case.receive(port, rx(high - 20), expect=m.PASS)
        case.receive(port, rx(high - 20), expect=m.REPLAY)
        case.receive(port, rx(high - 31), expect=m.PASS)
        case.receive(port, rx(high - 32), expect=m.REPLAY)
        case.receive(port, rx(high - 33), expect=m.REPLAY)
        case.receive(port, rx(high), expect=m.REPLAY)

        # a jump of 31 keeps the old highest number at the window's far end
        case.receive(port, rx(high + 31), expect=m.PASS)
        case.receive(port, rx(high), expect=m.REPLAY)
        case.receive(port, rx(high + 1), expect=m.PASS)

        # half the number space ahead counts as old
        top = high + 31
        case.receive(port, rx((top + (1 << 31)) & m.MASK32), expect=m.REPLAY)
        case.receive(port, rx((top + (1 << 31) - 1) & m.MASK32), expect=m.PASS)

        # wrap at 2^32 on association 5
        case.receive(port, rx(0xFFFFFFFF, spp=5), expect=m.PASS)
        case.receive(port, rx(0x00000002, spp=5), expect=m.PASS)
        case.receive(port, rx(0xFFFFFFFE, spp=5), expect=m.PASS)
        case.receive(port, rx(0x00000000, spp=5), expect=m.PASS)
        case.receive(port, rx(0xFFFFFFFF, spp=5), expect=m.REPLAY)
        case.receive(port, rx(0xFFFFFFE3, spp=5), expect=m.PASS)
        case.receive(port, rx(0xFFFFFFE2, spp=5), expect=m.REPLAY)

        # transmit numbers cross 2^32
        for index in range(5):
            frame = encapsulate(message(generator, kinds[index % 4], index, SA_TX), encapsulation)
            case.transmit(port, frame, expect=m.PASS)
    return case


def case_keys(generator):
    case = Case("keys")
    case.key_write(SLOT_A, KEY_A)
    case.key_write(SLOT_B, KEY_B)
    case.key_write(SLOT_C, KEY_C)
    case.sa_reset(SA_TX, m.sa_word(1, 1, (ID_A, SLOT_A), (ID_B, SLOT_B)), 0x500)
    case.sa_reset(7, m.sa_word(1, 1, (ID_A, SLOT_A), None), 0x700)
    case.sa_reset(SA_RX, m.sa_word(1, 0, (ID_A, SLOT_A), (ID_B, SLOT_B)), m.receive_word())
    invalid_b = m.sa_word(1, 0, (ID_A, SLOT_A), None) | (ID_B | SLOT_B << 16) << 24
    case.sa_reset(8, invalid_b, m.receive_word())
    case.sa_reset(9, m.sa_word(1, 0, (0x0044, SLOT_C), (0x0044, SLOT_A)), m.receive_word())
    case.read_compare(m.OP_READ_SA, 8)
    case.start(1)

    for port in range(m.PORTS):
        encapsulation = ENCAPSULATIONS[(port + 2) % 6]

        def rx(number, key, key_id, spp=SA_RX):
            frame = encapsulate(message(generator, KINDS[number % 6], number, spp), encapsulation)
            return peer(frame, key, key_id, number)

        # phase 1 selects reference 1, whatever keyID and sequenceNo the frame brings
        for index in range(3):
            frame = encapsulate(message(generator, KINDS[index], index, SA_TX), encapsulation)
            case.transmit(port, frame, expect=m.PASS)
        frame = encapsulate(m.ptp_message("Sync", 9, SA_TX, key_id=ID_A, sequence=0x500), encapsulation)
        case.transmit(port, frame, expect=m.PASS)
        frame = encapsulate(message(generator, "Sync", 10, 7), encapsulation)
        case.transmit(port, frame, expect=m.UNKNOWN_KEY)

        # both references of a receive association verify
        case.receive(port, rx(1, KEY_A, ID_A), expect=m.PASS)
        case.receive(port, rx(2, KEY_B, ID_B), expect=m.PASS)
        case.receive(port, rx(3, KEY_A, ID_A), expect=m.PASS)
        case.receive(port, rx(4, KEY_C, ID_C), expect=m.UNKNOWN_KEY)
        case.receive(port, rx(5, KEY_A, 0x10000 | ID_A), expect=m.UNKNOWN_KEY)
        case.receive(port, rx(6, KEY_A, 0xFFFF0000 | ID_B), expect=m.UNKNOWN_KEY)

        # an invalid reference matches nothing, even with its key ID and slot in place
        case.receive(port, rx(1, KEY_A, ID_A, spp=8), expect=m.PASS)
        case.receive(port, rx(2, KEY_B, ID_B, spp=8), expect=m.UNKNOWN_KEY)

        # two references with one key ID: reference 0 is used
        case.receive(port, rx(1, KEY_C, 0x0044, spp=9), expect=m.PASS)
        case.receive(port, rx(2, KEY_A, 0x0044, spp=9), expect=m.ICV_FAIL)
    return case


def case_three_block(generator):
    case = Case("three_block")
    case.standard(phase=0, transmit_next=0x3000)
    case.start(0)
    # an Announce with a path trace of n bytes hashes 82 + n bytes
    sizes = [(37, 2), (38, 3), (52, 3), (101, 3), (102, 4)]
    for port in range(m.PORTS):
        encapsulation = ENCAPSULATIONS[port % 6]
        for index, (trace, blocks) in enumerate(sizes):
            path = struct.pack(">HH", 0x0008, trace) + bytes(generator.randrange(256) for _ in range(trace))
            hashed = 64 + len(path) + 14
            assert m.inner_block_count(hashed) == blocks, (hashed, blocks)
            frame = encapsulate(message(generator, "Announce", index, SA_TX, extra=path), encapsulation)
            case.transmit(port, frame, expect=m.PASS)
            frame = encapsulate(message(generator, "Announce", index, SA_RX, extra=path), encapsulation)
            case.receive(port, peer(frame, KEY_B, ID_B, 50 + index), expect=m.PASS)
    return case


def case_workload(generator, per_stream):
    case = Case("workload")
    case.standard(phase=0, transmit_next=0x10000)
    case.start(0)
    for port in range(m.PORTS):
        encapsulation = ["l2", "ipv4", "ipv6", "l2_vlan"][port % 4]
        for index in range(per_stream):
            pattern = 0x55 if index % 2 == 0 else 0xAA
            body = bytes([pattern]) * 30
            correction = int.from_bytes(bytes([pattern]) * 6, "big") << 16
            frame = encapsulate(message(generator, "Announce", index, SA_TX, body=body, correction=correction),
                                encapsulation)
            case.transmit(port, frame, both_phases=True, expect=m.PASS)

            frame = encapsulate(message(generator, "Announce", index, SA_RX, body=body, correction=correction),
                                encapsulation)
            key, key_id = (KEY_A, ID_A) if index < per_stream // 2 else (KEY_B, ID_B)
            case.receive(port, peer(frame, key, key_id, 0x20000 + index), expect=m.PASS)
    return case


def case_model_verdict_order(generator):
    case = Case("model_verdict_order")
    case.standard(phase=0, transmit_next=0x4000)
    case.start(0)
    for port in range(m.PORTS):
        encapsulation = ENCAPSULATIONS[port % 6]
        for round_number in range(3):
            number = 600 + 10 * round_number
            path = struct.pack(">HH", 0x0008, 120) + bytes(120)
            long_frame = encapsulate(message(generator, "Announce", round_number, SA_RX, extra=path), encapsulation)
            short_frame = encapsulate(message(generator, "Signaling", round_number, SA_RX, body=b""), encapsulation)
            assert m.inner_block_count(len(m.hashed_bytes(long_frame, m.parse(long_frame)))) == 4
            assert m.inner_block_count(len(m.hashed_bytes(short_frame, m.parse(short_frame)))) == 1
            case.receive(port, peer(long_frame, KEY_A, ID_A, number), expect=m.PASS)
            case.receive(port, peer(short_frame, KEY_A, ID_A, number), expect=m.REPLAY)
            case.receive(port, peer(short_frame, KEY_B, ID_B, number + 1), expect=m.PASS)

            long_frame = encapsulate(message(generator, "Announce", round_number, SA_TX, extra=path), encapsulation)
            short_frame = encapsulate(message(generator, "Signaling", round_number, SA_TX, body=b""), encapsulation)
            case.transmit(port, long_frame, expect=m.PASS)
            case.transmit(port, short_frame, expect=m.PASS)
    return case


def case_model_back_to_back(generator):
    case = Case("model_back_to_back")
    case.standard(phase=0, transmit_next=0x7FFFFFFE)
    case.sa_reset(11, m.sa_word(1, 1, (ID_B, SLOT_B), (ID_A, SLOT_A)), 0xFFFFFFFF)
    case.start(0)
    for port in range(m.PORTS):
        for index in range(12):
            spp = SA_TX if index % 3 != 2 else 11
            frame = m.l2_frame(message(generator, "Signaling", index, spp, body=b""))
            case.transmit(port, frame, expect=m.PASS)
            frame = m.l2_frame(message(generator, "Signaling", index, SA_RX, body=b""))
            case.receive(port, peer(frame, KEY_B, ID_B, 90 + index), expect=m.PASS)
    return case


def case_model_rewrite(generator):
    case = Case("model_rewrite")
    case.key_write(SLOT_A, KEY_A)
    case.key_write(SLOT_B, KEY_B)
    window = 1 << 0 | 1 << 9
    state = m.receive_word(5000, window, True)
    case.sa_reset(10, m.sa_word(1, 0, (ID_A, SLOT_A), None), state)
    case.sa_write(10, m.sa_word(1, 0, (ID_A, SLOT_A), (ID_B, SLOT_B)))
    case.read_compare(m.OP_READ_SEQ, 10)
    case.read_compare(m.OP_READ_SA, 10)
    case.start(0)
    for port in range(m.PORTS):
        def rx(number, key, key_id):
            frame = m.ipv4_frame(message(generator, KINDS[number % 6], number & 0xFFFF, 10))
            return peer(frame, key, key_id, number)

        case.receive(port, rx(5000, KEY_A, ID_A), expect=m.REPLAY)
        case.receive(port, rx(4999, KEY_B, ID_B), expect=m.REPLAY)
        case.receive(port, rx(4990, KEY_A, ID_A), expect=m.REPLAY)
        case.receive(port, rx(4998, KEY_B, ID_B), expect=m.PASS)
        case.receive(port, rx(5001, KEY_B, ID_B), expect=m.PASS)
        case.receive(port, rx(5001, KEY_A, ID_A), expect=m.REPLAY)
        case.receive(port, rx(5002, KEY_A, ID_A), expect=m.PASS)
    return case


def case_model_restart(generator):
    case = Case("model_restart")
    case.key_write(SLOT_A, KEY_A)
    case.key_write(SLOT_C, KEY_C)
    case.sa_reset(12, m.sa_word(1, 0, (ID_C, SLOT_C), None), m.receive_word())
    case.sa_reset(13, m.sa_word(1, 0, (ID_A, SLOT_A), None), m.receive_word())
    case.start(0)
    for port in range(m.PORTS):
        def rx(spp, number, key, key_id):
            frame = m.ipv6_frame(message(generator, "Sync", number & 0xFFFF, spp))
            return peer(frame, key, key_id, number)

        # restarted with a new key: the old peer's copy finds no key
        case.receive(port, rx(12, 7000, KEY_A, ID_A), expect=m.UNKNOWN_KEY)
        case.receive(port, rx(12, 1, KEY_C, ID_C), expect=m.PASS)
        case.receive(port, rx(12, 2, KEY_C, ID_C), expect=m.PASS)
        case.receive(port, rx(12, 1, KEY_C, ID_C), expect=m.REPLAY)

        # restarted under the old key: the copy is taken and the new peer is locked out
        case.receive(port, rx(13, 7000, KEY_A, ID_A), expect=m.PASS)
        case.receive(port, rx(13, 1, KEY_A, ID_A), expect=m.REPLAY)
        case.receive(port, rx(13, 2, KEY_A, ID_A), expect=m.REPLAY)
    return case


# read back

def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def beat_fields(word):
    return {"port": word >> 156 & 0xF, "stream": word >> 155 & 1, "sop": bool(word >> 154 & 1),
            "eop": bool(word >> 153 & 1), "empty": word >> 149 & 0xF, "outcome": word >> 145 & 0xF,
            "alternative": word >> 144 & 1, "number": word >> 136 & 0xFF,
            "data": (word & (1 << 128) - 1).to_bytes(16, "big")}


def check_case(directory, name):
    """Replay a written case through a fresh model, decoding the register writes. Returns problems."""
    problems = []
    engine = m.Engine()
    registers = {}
    keys = {}
    for word in read_words(os.path.join(directory, f"{name}.cfg.mem")):
        kind = word >> 76
        address = word >> 64 & 0xFFF
        data = word >> 32 & m.MASK32
        if kind == 0xF:
            break
        if kind != 1:
            continue
        registers[address] = data
        if address != REG_CMD:
            continue
        op = data & 0xF
        ports = data >> 8 & 0xFF
        target = data >> 16 & 0xFF
        data0 = registers.get(REG_DATA0_HI, 0) << 32 | registers.get(REG_DATA0_LO, 0)
        data1 = registers.get(REG_DATA1_HI, 0) << 32 | registers.get(REG_DATA1_LO, 0)
        if op == m.OP_KEY_WRITE:
            key = b"".join(struct.pack(">I", registers[REG_KEY0 + 4 * i]) for i in range(16))
            engine.key_write(ports, target & 0x3F, key)
            keys[target & 0x3F] = key
        elif op == m.OP_SA_WRITE:
            engine.sa_write(ports, target & 0x7F, data0)
        elif op == m.OP_SA_RESET:
            engine.sa_reset(ports, target & 0x7F, data0, data1)
        elif op == m.OP_START:
            engine.start(data0 & 1)

    # inputs per stream, through the drop rules
    beats = {}
    for word in read_words(os.path.join(directory, f"{name}.in.mem")):
        if word >> 156 == 0xF:
            break
        beat = beat_fields(word)
        beats.setdefault((beat["port"], beat["stream"]), []).append(beat)
    expected = {}
    for word in read_words(os.path.join(directory, f"{name}.out.mem")):
        if word >> 156 == 0xF:
            break
        beat = beat_fields(word)
        frames = expected.setdefault((beat["port"], beat["stream"]), [])
        if beat["sop"]:
            frames.append({"number": beat["number"], "outcome": beat["outcome"],
                           "alternative": beat["alternative"], "data": b""})
        frames[-1]["data"] += beat["data"][:16 - beat["empty"]] if beat["eop"] else beat["data"]

    for key in sorted(set(beats) | set(expected)):
        port, stream = key
        stream_beats = beats.get(key, [])
        frames = m.assemble([(b["sop"], b["eop"], b["empty"], b["data"]) for b in stream_beats])
        # a numbered group that starts without sop is a stray beat run, which forms no frame
        numbers = []
        last = None
        for b in stream_beats:
            if b["sop"] or b["number"] != last:
                if b["sop"]:
                    numbers.append(b["number"])
                last = b["number"]
        if len(numbers) != len(frames):
            problems.append(f"port {port} stream {stream}: {len(numbers)} numbered groups, {len(frames)} frames")
            continue
        outputs = list(expected.get(key, []))
        for number, frame in zip(numbers, frames):
            if frame is None:
                continue
            if not outputs:
                problems.append(f"port {port} stream {stream} frame {number}: no expected output")
                break
            version = outputs.pop(0)
            versions = [version]
            if outputs and outputs[0]["alternative"] == 1:
                versions.append(outputs.pop(0))
            if stream == 1:
                results = [engine.receive(port, frame)]
            elif len(versions) == 1:
                results = [engine.transmit(port, frame)]
            else:
                partition = engine.ports[port]
                saved = list(partition.sequences)
                results = []
                for phase in (0, 1):
                    partition.sequences = list(saved)
                    results.append(partition._transmit(frame, phase))
            for phase, (version, (outcome, sent)) in enumerate(zip(versions, results)):
                if version["number"] != number or version["alternative"] != (phase if len(versions) == 2 else 0):
                    problems.append(f"port {port} stream {stream} frame {number}: numbering of the expected output")
                if version["outcome"] != outcome:
                    problems.append(f"port {port} stream {stream} frame {number} phase {phase}: "
                                    f"expected {m.OUTCOME_NAMES[version['outcome']]}, model "
                                    f"{m.OUTCOME_NAMES[outcome]}")
                elif version["data"] != sent:
                    problems.append(f"port {port} stream {stream} frame {number} phase {phase}: bytes differ")
                if stream == 0 and outcome == m.PASS:
                    info = m.parse(sent)
                    association = engine.ports[port].association(info["spp"])
                    slot = association["references"][phase if len(versions) == 2 else engine.phase]["slot"]
                    icv = hmac.new(keys[slot], m.hashed_bytes(sent, info), hashlib.sha256).digest()[:16]
                    if icv != info["icv"]:
                        problems.append(f"port {port} frame {number}: ICV does not verify with hmac")
        if outputs:
            problems.append(f"port {port} stream {stream}: {len(outputs)} expected frames left over")
    return problems


def build(per_stream):
    generator = random.Random(0x1588)
    return [
        case_basic(generator),
        case_errors(generator),
        case_replay(generator),
        case_keys(generator),
        case_three_block(generator),
        case_workload(generator, per_stream),
        case_model_verdict_order(generator),
        case_model_back_to_back(generator),
        case_model_rewrite(generator),
        case_model_restart(generator),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--workload-messages", type=int, default=28)
    parser.add_argument("--check", action="store_true", help="replay the written files through the model")
    arguments = parser.parse_args()

    if arguments.check:
        failed = 0
        names = sorted(f[:-len(".cfg.mem")] for f in os.listdir(arguments.out) if f.endswith(".cfg.mem"))
        for name in names:
            problems = check_case(arguments.out, name)
            for problem in problems[:10]:
                print(f"{name}: {problem}")
            print(f"{name}: {'FAIL' if problems else 'ok'}")
            failed += bool(problems)
        print(f"{len(names) - failed} passed, {failed} failed")
        return 1 if failed or not names else 0

    os.makedirs(arguments.out, exist_ok=True)
    for case in build(arguments.workload_messages):
        case.write_files(arguments.out)
        beats = sum(len(b) for b in case.inputs.values())
        frames = sum(1 for b in case.outputs.values() for beat in b if beat[0])
        print(f"{case.name}: {len(case.config)} configuration words, {beats} input beats, {frames} output frames")
    return 0


if __name__ == "__main__":
    sys.exit(main())
