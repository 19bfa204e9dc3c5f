#!/usr/bin/env python3
import hashlib
import hmac
import random
import struct
import sys

PORTS = 8
ASSOCIATIONS = 128
KEY_SLOTS = 64
MAX_BEATS = 32

PASS = 0
NOT_PTP = 1
MALFORMED = 2
NO_AUTH = 3
NO_SEQ = 4
BAD_TLV = 5
UNKNOWN_SA = 6
UNKNOWN_KEY = 7
ICV_FAIL = 8
REPLAY = 9

OUTCOME_NAMES = ["PASS", "NOT_PTP", "MALFORMED", "NO_AUTH", "NO_SEQ", "BAD_TLV",
                 "UNKNOWN_SA", "UNKNOWN_KEY", "ICV_FAIL", "REPLAY"]

OP_KEY_WRITE = 1
OP_SA_WRITE = 2
OP_SA_RESET = 3
OP_READ_SA = 4
OP_READ_SEQ = 5
OP_READ_STAT = 6
OP_START = 7
OP_STOP = 8

ETH_PTP = 0x88F7
ETH_IPV4 = 0x0800
ETH_IPV6 = 0x86DD
VLAN_TYPES = (0x8100, 0x88A8)
PTP_PORTS = (319, 320)
AUTH_TLV = 0x8009
TLV_BYTES = 30

MASK32 = 0xFFFFFFFF


# SHA-256 compression

SHA_K = [
    0x428a2f98, 0x71374491, 0xb5c0fbcf, 0xe9b5dba5, 0x3956c25b, 0x59f111f1, 0x923f82a4, 0xab1c5ed5,
    0xd807aa98, 0x12835b01, 0x243185be, 0x550c7dc3, 0x72be5d74, 0x80deb1fe, 0x9bdc06a7, 0xc19bf174,
    0xe49b69c1, 0xefbe4786, 0x0fc19dc6, 0x240ca1cc, 0x2de92c6f, 0x4a7484aa, 0x5cb0a9dc, 0x76f988da,
    0x983e5152, 0xa831c66d, 0xb00327c8, 0xbf597fc7, 0xc6e00bf3, 0xd5a79147, 0x06ca6351, 0x14292967,
    0x27b70a85, 0x2e1b2138, 0x4d2c6dfc, 0x53380d13, 0x650a7354, 0x766a0abb, 0x81c2c92e, 0x92722c85,
    0xa2bfe8a1, 0xa81a664b, 0xc24b8b70, 0xc76c51a3, 0xd192e819, 0xd6990624, 0xf40e3585, 0x106aa070,
    0x19a4c116, 0x1e376c08, 0x2748774c, 0x34b0bcb5, 0x391c0cb3, 0x4ed8aa4a, 0x5b9cca4f, 0x682e6ff3,
    0x748f82ee, 0x78a5636f, 0x84c87814, 0x8cc70208, 0x90befffa, 0xa4506ceb, 0xbef9a3f7, 0xc67178f2,
]

SHA_IV = (0x6a09e667, 0xbb67ae85, 0x3c6ef372, 0xa54ff53a,
          0x510e527f, 0x9b05688c, 0x1f83d9ab, 0x5be0cd19)


def _rotr(x, n):
    return ((x >> n) | (x << (32 - n))) & MASK32


def sha256_compress(state, block):
    assert len(block) == 64
    w = list(struct.unpack(">16I", block))
    for t in range(16, 64):
        s0 = _rotr(w[t - 15], 7) ^ _rotr(w[t - 15], 18) ^ (w[t - 15] >> 3)
        s1 = _rotr(w[t - 2], 17) ^ _rotr(w[t - 2], 19) ^ (w[t - 2] >> 10)
        w.append((w[t - 16] + s0 + w[t - 7] + s1) & MASK32)

    a, b, c, d, e, f, g, h = state
    for t in range(64):
        s1 = _rotr(e, 6) ^ _rotr(e, 11) ^ _rotr(e, 25)
        choose = (e & f) ^ (~e & g)
        t1 = (h + s1 + choose + SHA_K[t] + w[t]) & MASK32
        s0 = _rotr(a, 2) ^ _rotr(a, 13) ^ _rotr(a, 22)
        majority = (a & b) ^ (a & c) ^ (b & c)
        t2 = (s0 + majority) & MASK32
        h, g, f, e, d, c, b, a = g, f, e, (d + t1) & MASK32, c, b, a, (t1 + t2) & MASK32

    return tuple((x + y) & MASK32 for x, y in zip(state, (a, b, c, d, e, f, g, h)))


def sha256_padding(total_bytes):
    fill = (55 - total_bytes) % 64
    return b"\x80" + bytes(fill) + struct.pack(">Q", total_bytes * 8)


def sha256_from_state(state, data, absorbed):
    """Continue a hash from a state that has already absorbed whole blocks."""
    assert absorbed % 64 == 0
    stream = data + sha256_padding(absorbed + len(data))
    for offset in range(0, len(stream), 64):
        state = sha256_compress(state, stream[offset:offset + 64])
    return struct.pack(">8I", *state)


def inner_block_count(hashed_bytes):
    return (hashed_bytes + 9 + 63) // 64


# HMAC from midstates

def key_block(key):
    if len(key) > 64:
        raise ValueError("keys longer than 64 bytes are not supported")
    return key + bytes(64 - len(key))


def midstates(key):
    block = key_block(key)
    inner = sha256_compress(SHA_IV, bytes(b ^ 0x36 for b in block))
    outer = sha256_compress(SHA_IV, bytes(b ^ 0x5C for b in block))
    return inner, outer


def hmac_from_midstates(inner, outer, message):
    inner_digest = sha256_from_state(inner, message, 64)
    return sha256_from_state(outer, inner_digest, 64)


# one's complement checksums

def ones_sum(data, start=0):
    """One's complement sum of data placed at byte offset start of a word stream."""
    if start % 2:
        data = b"\x00" + data
    if len(data) % 2:
        data = data + b"\x00"
    total = 0
    for (word,) in struct.iter_unpack(">H", data):
        total += word
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ones_add(a, b):
    total = a + b
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def udp_checksum_full(frame, info):
    """Checksum of the UDP datagram as a sender computes it, 0x0000 sent as 0xFFFF."""
    udp = info["udp"]
    length = struct.unpack_from(">H", frame, udp + 4)[0]
    datagram = bytearray(frame[udp:udp + length])
    datagram[6:8] = b"\x00\x00"
    if info["ip_version"] == 4:
        ip = info["ip"]
        pseudo = frame[ip + 12:ip + 20] + struct.pack(">BBH", 0, 17, length)
    else:
        ip = info["ip"]
        pseudo = frame[ip + 8:ip + 40] + struct.pack(">IxxxB", length, 17)
    value = 0xFFFF ^ ones_add(ones_sum(pseudo), ones_sum(bytes(datagram)))
    return 0xFFFF if value == 0 else value


def udp_checksum_update(old_checksum, old_bytes, new_bytes, offset_in_udp):
    """RFC 1624 eqn. 3 over changed bytes at a byte offset within the datagram."""
    total = ones_add(0xFFFF ^ old_checksum, 0xFFFF ^ ones_sum(old_bytes, offset_in_udp))
    total = ones_add(total, ones_sum(new_bytes, offset_in_udp))
    value = 0xFFFF ^ total
    return 0xFFFF if value == 0 else value


# parsing

def parse(frame):
    """Find the PTP message and its AUTHENTICATION TLV. Returns a dict with outcome."""
    info = {"outcome": NOT_PTP, "udp": None, "ip": None, "ip_version": None}
    length = len(frame)

    # EtherType behind at most two VLAN tags
    offset = 12
    if length < offset + 2:
        return info
    ethertype = struct.unpack_from(">H", frame, offset)[0]
    tags = 0
    while ethertype in VLAN_TYPES and tags < 2:
        offset += 4
        tags += 1
        if length < offset + 2:
            return info
        ethertype = struct.unpack_from(">H", frame, offset)[0]
    payload = offset + 2

    if ethertype == ETH_PTP:
        ptp = payload
    elif ethertype == ETH_IPV4:
        if length < payload + 20:
            return info
        version_ihl = frame[payload]
        header = (version_ihl & 0x0F) * 4
        if version_ihl >> 4 != 4 or header < 20:
            return info
        if length < payload + header + 8:
            return info
        flags_fragment = struct.unpack_from(">H", frame, payload + 6)[0]
        if frame[payload + 9] != 17 or flags_fragment & 0x3FFF:
            return info
        udp = payload + header
        info["ip_version"] = 4
        info["ip"] = payload
        info["udp"] = udp
        ptp = udp + 8
    elif ethertype == ETH_IPV6:
        if length < payload + 48:
            return info
        if frame[payload] >> 4 != 6 or frame[payload + 6] != 17:
            return info
        udp = payload + 40
        info["ip_version"] = 6
        info["ip"] = payload
        info["udp"] = udp
        ptp = udp + 8
    else:
        return info

    if info["udp"] is not None:
        port = struct.unpack_from(">H", frame, info["udp"] + 2)[0]
        if port not in PTP_PORTS:
            info["udp"] = None
            return info

    # PTP header
    info["ptp"] = ptp
    info["outcome"] = MALFORMED
    if length < ptp + 4:
        return info
    message_length = struct.unpack_from(">H", frame, ptp + 2)[0]
    info["message_length"] = message_length
    if frame[ptp + 1] & 0x0F != 2 or message_length > length - ptp:
        return info

    # AUTHENTICATION TLV at messageLength - 30, or the short form at - 26
    info["outcome"] = NO_AUTH
    if message_length < 64:
        return info
    tlv = ptp + message_length - TLV_BYTES
    short = ptp + message_length - 26
    tlv_type = struct.unpack_from(">H", frame, tlv)[0]
    short_type, short_length = struct.unpack_from(">HH", frame, short)
    short_form = short_type == AUTH_TLV and short_length == 22 and not frame[short + 5] & 0x02
    if tlv_type != AUTH_TLV and not short_form:
        return info
    info["outcome"] = NO_SEQ
    if short_form:
        return info

    info["outcome"] = BAD_TLV
    tlv_length = struct.unpack_from(">H", frame, tlv + 2)[0]
    indicator = frame[tlv + 5]
    if tlv_length != 26 or indicator & 0x05 or not indicator & 0x02:
        return info

    info["outcome"] = PASS
    info["tlv"] = tlv
    info["spp"] = frame[tlv + 4]
    info["key_id"], info["sequence"] = struct.unpack_from(">II", frame, tlv + 6)
    info["icv"] = bytes(frame[tlv + 14:tlv + 30])
    return info


def hashed_bytes(frame, info):
    """The PTP message up to the ICV with correctionField taken as zero."""
    ptp = info["ptp"]
    message = bytearray(frame[ptp:info["tlv"] + 14])
    message[8:16] = bytes(8)
    return bytes(message)


# memory words

def sa_word(valid, transmit, ref0=None, ref1=None):
    """Association word. A reference is (key ID, slot) or None for an invalid one."""
    word = (valid << 63) | (transmit << 62)
    for shift, reference in ((0, ref0), (24, ref1)):
        if reference is not None:
            key_id, slot = reference
            word |= ((1 << 23) | (slot << 16) | key_id) << shift
    return word


def sa_fields(word):
    references = []
    for shift in (0, 24):
        field = word >> shift
        references.append({"valid": bool(field >> 23 & 1), "slot": field >> 16 & 0x3F,
                           "key_id": field & 0xFFFF})
    return {"valid": bool(word >> 63 & 1), "transmit": bool(word >> 62 & 1),
            "references": references}


def receive_word(high=0, window=0, started=False):
    return (int(started) << 63) | ((window & 0x7FFFFFFF) << 32) | (high & MASK32)


def judge_sequence(word, number):
    """Judge a receive number against a sequence word. Returns (accepted, new word)."""
    high = word & MASK32
    window = word >> 32 & 0x7FFFFFFF
    started = word >> 63 & 1
    if not started:
        return True, receive_word(number, 0, True)
    d = (number - high) & MASK32
    if d == 0:
        return False, word
    if d < 1 << 31:
        if d <= 31:
            window = ((window << d) | (1 << (d - 1))) & 0x7FFFFFFF
        else:
            window = 0
        return True, receive_word(number, window, True)
    age = (high - number) & MASK32
    if age <= 31 and not window >> (age - 1) & 1:
        return True, receive_word(high, window | 1 << (age - 1), True)
    return False, word


# partition and engine

class Partition:
    """One pae_port: key slots, association table, sequence words, counters."""

    COUNTERS = ["tx_frames", "tx_tagged", "rx_frames", "rx_passed", "rx_icv_fail", "rx_replay",
                "frames_dropped", "errors"]

    def __init__(self):
        self.slots = [None] * KEY_SLOTS
        self.associations = [None] * ASSOCIATIONS
        self.sequences = [None] * ASSOCIATIONS
        self.counters = dict.fromkeys(self.COUNTERS, 0)

    def key_write(self, slot, key):
        self.slots[slot] = midstates(key)

    def association(self, spp):
        word = self.associations[spp]
        if word is None:
            raise ValueError(f"association {spp} is used but was never written")
        return sa_fields(word)

    def sequence(self, spp):
        word = self.sequences[spp]
        if word is None:
            raise ValueError(f"sequence state of association {spp} is used but was never written")
        return word

    def midstates(self, slot):
        if self.slots[slot] is None:
            raise ValueError(f"key slot {slot} is used but was never written")
        return self.slots[slot]

    def _count_outcome(self, outcome):
        if MALFORMED <= outcome <= UNKNOWN_KEY:
            self.counters["errors"] += 1

    def transmit(self, frame, phase):
        """Tag a transmit frame. Returns (outcome, frame as sent)."""
        frame = bytes(frame)
        outcome, sent = self._transmit(frame, phase)
        self.counters["tx_frames"] += 1
        if outcome == PASS:
            self.counters["tx_tagged"] += 1
        self._count_outcome(outcome)
        return outcome, sent

    def _transmit(self, frame, phase):
        info = parse(frame)
        if info["outcome"] != PASS:
            return info["outcome"], frame
        if info["spp"] >= ASSOCIATIONS:
            return UNKNOWN_SA, frame
        association = self.association(info["spp"])
        if not association["valid"] or not association["transmit"]:
            return UNKNOWN_SA, frame
        reference = association["references"][phase]
        if not reference["valid"]:
            return UNKNOWN_KEY, frame

        number = self.sequence(info["spp"]) & MASK32
        self.sequences[info["spp"]] = (self.sequences[info["spp"]] & ~MASK32) | ((number + 1) & MASK32)
        inner, outer = self.midstates(reference["slot"])
        return PASS, tag(frame, info, inner, outer, reference["key_id"], number)

    def receive(self, frame):
        """Verify a receive frame. Returns (verdict, frame), the frame unchanged."""
        frame = bytes(frame)
        outcome = self._receive(frame)
        self.counters["rx_frames"] += 1
        if outcome == PASS:
            self.counters["rx_passed"] += 1
        elif outcome == ICV_FAIL:
            self.counters["rx_icv_fail"] += 1
        elif outcome == REPLAY:
            self.counters["rx_replay"] += 1
        self._count_outcome(outcome)
        return outcome, frame

    def _receive(self, frame):
        info = parse(frame)
        if info["outcome"] != PASS:
            return info["outcome"]
        if info["spp"] >= ASSOCIATIONS:
            return UNKNOWN_SA
        association = self.association(info["spp"])
        if not association["valid"] or association["transmit"]:
            return UNKNOWN_SA
        if info["key_id"] >= 1 << 16:
            return UNKNOWN_KEY
        chosen = None
        for reference in association["references"]:
            if reference["valid"] and reference["key_id"] == info["key_id"]:
                chosen = reference
                break
        if chosen is None:
            return UNKNOWN_KEY

        inner, outer = self.midstates(chosen["slot"])
        icv = hmac_from_midstates(inner, outer, hashed_bytes(frame, info))[:16]
        if icv != info["icv"]:
            return ICV_FAIL
        accepted, word = judge_sequence(self.sequence(info["spp"]), info["sequence"])
        if not accepted:
            return REPLAY
        self.sequences[info["spp"]] = word
        return PASS


def tag(frame, info, inner, outer, key_id, number):
    """Write keyID, sequenceNo and the ICV into a parsed frame, and fix the UDP checksum."""
    out = bytearray(frame)
    tlv = info["tlv"]
    old = bytes(out[tlv + 6:tlv + 30])
    struct.pack_into(">II", out, tlv + 6, key_id, number)
    icv = hmac_from_midstates(inner, outer, hashed_bytes(bytes(out), info))[:16]
    out[tlv + 14:tlv + 30] = icv
    new = bytes(out[tlv + 6:tlv + 30])

    udp = info["udp"]
    if udp is not None:
        checksum = struct.unpack_from(">H", out, udp + 6)[0]
        if not (info["ip_version"] == 4 and checksum == 0):
            checksum = udp_checksum_update(checksum, old, new, tlv + 6 - udp)
            struct.pack_into(">H", out, udp + 6, checksum)
    return bytes(out)


class Engine:
    """pae_top with its eight partitions, driven by commands as the register block runs them."""

    def __init__(self):
        self.ports = [Partition() for _ in range(PORTS)]
        self.phase = 0
        self.running = False

    def selected(self, ports):
        return [self.ports[p] for p in range(PORTS) if ports >> p & 1]

    def key_write(self, ports, slot, key):
        for partition in self.selected(ports):
            partition.key_write(slot, key)

    def sa_write(self, ports, spp, word):
        for partition in self.selected(ports):
            partition.associations[spp] = word

    def sa_reset(self, ports, spp, word, sequence):
        for partition in self.selected(ports):
            partition.associations[spp] = word
            partition.sequences[spp] = sequence

    def read(self, op, ports, address):
        chosen = [p for p in range(PORTS) if ports >> p & 1]
        if not chosen:
            return 0
        partition = self.ports[chosen[0]]
        if op == OP_READ_SA:
            return partition.associations[address]
        if op == OP_READ_SEQ:
            return partition.sequences[address]
        if op == OP_READ_STAT:
            if address < len(Partition.COUNTERS):
                return partition.counters[Partition.COUNTERS[address]] & MASK32
            if address == 9:
                return int(self.running) | self.phase << 1
            raise ValueError(f"status word {address} is not modelled")
        raise ValueError(f"op {op} is not a read")

    def start(self, phase):
        self.phase = phase & 1
        self.running = True

    def switch(self):
        self.phase ^= 1

    def transmit(self, port, frame, phase=None):
        return self.ports[port].transmit(frame, self.phase if phase is None else phase)

    def receive(self, port, frame):
        return self.ports[port].receive(frame)


# input streams and the drop rules

def frame_beats(frame):
    """Split a frame into (sop, eop, empty, 16 data bytes) beats."""
    beats = []
    for offset in range(0, len(frame), 16):
        chunk = frame[offset:offset + 16]
        last = offset + 16 >= len(frame)
        beats.append((offset == 0, last, 16 - len(chunk) if last else 0, chunk + bytes(16 - len(chunk))))
    return beats


def assemble(beats):
    """Apply the input stream rules to beats. Returns a list of (frame bytes or None if dropped)."""
    frames = []
    current = None
    discarding = False
    for sop, eop, empty, data in beats:
        if sop:
            if current is not None and not discarding:
                frames.append(None)
            current = []
            discarding = False
        elif current is None:
            continue
        if discarding:
            if eop:
                current = None
                discarding = False
            continue
        current.append(data[:16 - empty] if eop else data)
        if len(current) > MAX_BEATS:
            frames.append(None)
            discarding = not eop
            if eop:
                current = None
            continue
        if eop:
            frames.append(b"".join(current))
            current = None
    if current is not None and not discarding:
        frames.append(None)
    return frames


# frame construction, for the generator and the self-test

MESSAGE_TYPES = {"Sync": 0x0, "Delay_Req": 0x1, "Follow_Up": 0x8, "Delay_Resp": 0x9,
                 "Announce": 0xB, "Signaling": 0xC}

BODY_BYTES = {"Sync": 10, "Delay_Req": 10, "Follow_Up": 10, "Delay_Resp": 20,
              "Announce": 30, "Signaling": 10}

MAC_SOURCE = bytes.fromhex("02aa55000001")
MAC_PTP = bytes.fromhex("011b19000000")
MAC_IPV4 = bytes.fromhex("01005e000181")
MAC_IPV6 = bytes.fromhex("333300000181")


def auth_tlv(spp, key_id, sequence, icv=bytes(16), length=26, indicator=0x02, tlv_type=AUTH_TLV):
    return struct.pack(">HHBBII", tlv_type, length, spp, indicator, key_id, sequence) + icv


def ptp_message(kind, sequence_id, spp, key_id=0, sequence=0, icv=bytes(16), extra=b"",
                correction=0, body=None, tlv=None, version=0x02, length=None, domain=0):
    """A PTP message with the AUTHENTICATION TLV last. extra is TLV bytes placed before it."""
    if body is None:
        body = bytes((sequence_id * 7 + i) & 0xFF for i in range(BODY_BYTES[kind]))
    if tlv is None:
        tlv = auth_tlv(spp, key_id, sequence, icv)
    total = 34 + len(body) + len(extra) + len(tlv)
    header = struct.pack(">BBHBBHQI", MESSAGE_TYPES[kind], version, total if length is None else length,
                         domain, 0, 0x0200, correction, 0)
    header += bytes.fromhex("0011223344556677") + struct.pack(">HHBb", 1, sequence_id, 0, 0)
    return header + body + extra + tlv


def l2_frame(message, vlans=(), padding=b""):
    tags = b"".join(struct.pack(">HH", tpid, tci) for tpid, tci in vlans)
    return MAC_PTP + MAC_SOURCE + tags + struct.pack(">H", ETH_PTP) + message + padding


def ipv4_frame(message, vlans=(), options=b"", port=319, checksum=True, fragment=0, protocol=17,
               version=4, padding=b""):
    tags = b"".join(struct.pack(">HH", tpid, tci) for tpid, tci in vlans)
    header_length = 20 + len(options)
    assert header_length % 4 == 0
    udp = struct.pack(">HHHH", 319, port, 8 + len(message), 0) + message
    ip = struct.pack(">BBHHHBBH4s4s", version << 4 | header_length // 4, 0, header_length + len(udp), 0x1234,
                     fragment, 1, protocol, 0, bytes([192, 168, 1, 2]), bytes([224, 0, 1, 129])) + options
    ip_checksum = 0xFFFF ^ ones_sum(ip)
    ip = ip[:10] + struct.pack(">H", ip_checksum) + ip[12:]
    frame = bytearray(MAC_IPV4 + MAC_SOURCE + tags + struct.pack(">H", ETH_IPV4) + ip + udp + padding)
    if checksum:
        info = {"udp": 14 + len(tags) + header_length, "ip": 14 + len(tags), "ip_version": 4}
        struct.pack_into(">H", frame, info["udp"] + 6, udp_checksum_full(bytes(frame), info))
    return bytes(frame)


def ipv6_frame(message, vlans=(), port=320, next_header=17, padding=b""):
    tags = b"".join(struct.pack(">HH", tpid, tci) for tpid, tci in vlans)
    udp = struct.pack(">HHHH", 320, port, 8 + len(message), 0) + message
    source = bytes.fromhex("fe800000000000000000000000000001")
    destination = bytes.fromhex("ff0e0000000000000000000000000181")
    ip = struct.pack(">IHBB", 0x60000000, len(udp), next_header, 1) + source + destination
    frame = bytearray(MAC_IPV6 + MAC_SOURCE + tags + struct.pack(">H", ETH_IPV6) + ip + udp + padding)
    info = {"udp": 14 + len(tags) + 40, "ip": 14 + len(tags), "ip_version": 6}
    struct.pack_into(">H", frame, info["udp"] + 6, udp_checksum_full(bytes(frame), info))
    return bytes(frame)


def peer_tag(frame, key, key_id, sequence):
    """Tag a frame as a peer sender would, for receive traffic."""
    info = parse(frame)
    if info["outcome"] != PASS:
        raise ValueError("peer_tag needs a frame with an AUTHENTICATION TLV")
    inner, outer = midstates(key)
    return tag(frame, info, inner, outer, key_id, sequence)


# self-test

def _check(condition, what, failures):
    if not condition:
        failures.append(what)


def selftest(verbose=True):
    failures = []
    generator = random.Random(1588)

    # compression and midstates against hashlib and hmac
    for length in (0, 1, 55, 56, 63, 64, 65, 119, 120, 183, 200):
        data = bytes(generator.randrange(256) for _ in range(length))
        state = SHA_IV
        digest = sha256_from_state(state, data, 0)
        _check(digest == hashlib.sha256(data).digest(), f"sha256 of {length} bytes", failures)
    for key_length in (0, 16, 32, 48, 64):
        key = bytes(generator.randrange(256) for _ in range(key_length))
        inner, outer = midstates(key)
        for length in (0, 44, 58, 119, 120, 150):
            message = bytes(generator.randrange(256) for _ in range(length))
            expected = hmac.new(key, message, hashlib.sha256).digest()
            _check(hmac_from_midstates(inner, outer, message) == expected,
                   f"hmac from midstates, key {key_length} bytes, message {length} bytes", failures)

    # known answer: RFC 4231 test case 2
    known = hmac_from_midstates(*midstates(b"Jefe"), b"what do ya want for nothing?")
    _check(known.hex().startswith("5bdcc146bf60754e6a042426089575c7"), "RFC 4231 case 2", failures)

    # tagging, checksum update against a full recomputation, and the receive path
    key = bytes(range(1, 33))
    engine = Engine()
    engine.key_write(0xFF, 3, key)
    engine.sa_reset(0xFF, 5, sa_word(1, 1, (0x1234, 3), None), 0xFFFFFFFE)
    engine.sa_reset(0xFF, 6, sa_word(1, 0, (0x1234, 3), None), receive_word())
    builders = [
        lambda m: l2_frame(m),
        lambda m: l2_frame(m, vlans=[(0x8100, 5), (0x88A8, 7)]),
        lambda m: ipv4_frame(m),
        lambda m: ipv4_frame(m, options=bytes(8), vlans=[(0x8100, 9)]),
        lambda m: ipv4_frame(m, checksum=False),
        lambda m: ipv6_frame(m),
        lambda m: ipv6_frame(m, vlans=[(0x88A8, 1)], padding=bytes(3)),
    ]
    port0_numbers = []
    for index in range(60):
        kind = list(MESSAGE_TYPES)[index % 6]
        extra = bytes(generator.randrange(256) for _ in range(generator.choice((0, 1, 3, 20, 70))))
        message = ptp_message(kind, index, 5, key_id=0xDEAD0000 + index, sequence=index * 977,
                              icv=bytes(generator.randrange(256) for _ in range(16)), extra=extra,
                              correction=generator.randrange(1 << 64))
        frame = builders[index % len(builders)](message)
        outcome, sent = engine.transmit(index % 8, frame, 0)
        _check(outcome == PASS, f"transmit {index} outcome {OUTCOME_NAMES[outcome]}", failures)
        info = parse(sent)
        if index % 8 == 0:
            port0_numbers.append(info["sequence"])
        _check(info["key_id"] == 0x1234, f"transmit {index} keyID", failures)
        expected = hmac.new(key, hashed_bytes(sent, info), hashlib.sha256).digest()[:16]
        _check(info["icv"] == expected, f"transmit {index} ICV", failures)
        if info["udp"] is not None:
            carried = struct.unpack_from(">H", sent, info["udp"] + 6)[0]
            if not (info["ip_version"] == 4 and carried == 0):
                _check(carried == udp_checksum_full(sent, info), f"transmit {index} UDP checksum", failures)
        changed = [i for i in range(len(frame)) if frame[i] != sent[i]]
        allowed = set(range(info["tlv"] + 6, info["tlv"] + 30))
        if info["udp"] is not None:
            allowed |= {info["udp"] + 6, info["udp"] + 7}
        _check(set(changed) <= allowed, f"transmit {index} changed bytes outside the TLV", failures)

        # the same frame with a corrupted ICV must fail, the good one pass once
        rx = bytearray(sent)
        rx[info["tlv"] + 4] = 6
        rx = peer_tag(bytes(rx), key, 0x1234, 1000 + index)
        bad = bytearray(rx)
        bad[parse(rx)["tlv"] + 29] ^= 0x01
        _check(engine.receive(index % 8, bytes(bad))[0] == ICV_FAIL, f"receive {index} corrupted ICV", failures)
        _check(engine.receive(index % 8, rx)[0] == PASS, f"receive {index} genuine", failures)
        _check(engine.receive(index % 8, rx)[0] == REPLAY, f"receive {index} copy", failures)

    # transmit numbers of port 0 started at 0xFFFFFFFE and wrapped
    _check(port0_numbers[:4] == [0xFFFFFFFE, 0xFFFFFFFF, 0, 1], f"transmit numbers {port0_numbers[:4]}",
           failures)

    # replay window rules
    word = receive_word()
    trail = []
    for number in (1000, 1001, 1001, 999, 999, 1010, 1000, 980, 979, 978,
                   (1010 + (1 << 31)) & MASK32, (1010 + (1 << 31) - 1) & MASK32):
        accepted, word = judge_sequence(word, number)
        trail.append(accepted)
    _check(trail == [True, True, False, True, False, True, False, True, True, False, False, True],
           f"window rules {trail}", failures)

    # checksum update with odd alignment against a full sum
    for _ in range(200):
        data = bytearray(generator.randrange(256) for _ in range(generator.randrange(30, 90)))
        start = generator.randrange(0, len(data) - 24)
        old_checksum = 0xFFFF ^ ones_sum(bytes(data))
        new = bytes(generator.randrange(256) for _ in range(24))
        updated = udp_checksum_update(old_checksum, bytes(data[start:start + 24]), new, start)
        data[start:start + 24] = new
        full = 0xFFFF ^ ones_sum(bytes(data))
        _check(updated == (0xFFFF if full == 0 else full), "incremental checksum", failures)

    # drop rules
    good = bytes(range(40))
    beats = frame_beats(good)
    long_frame = frame_beats(bytes(33 * 16))
    stream = beats[1:2] + beats + long_frame + beats[:2] + beats
    _check(assemble(stream) == [good, None, None, good], "input drop rules", failures)

    if verbose:
        for failure in failures:
            print(f"selftest FAIL: {failure}")
        print(f"selftest: {len(failures)} failures")
    return failures


def main(argv):
    if argv[1:] == ["--selftest"]:
        return 1 if selftest() else 0
    if argv[1:] == ["--selftest-negative"]:
        # the self-test must fail when the hash is broken
        global SHA_K
        saved = SHA_K
        SHA_K = saved[:-1] + [saved[-1] ^ 1]
        failures = selftest(verbose=False)
        SHA_K = saved
        print(f"selftest with a broken compression: {len(failures)} failures")
        return 0 if failures else 1
    print("usage: pae_model.py --selftest | --selftest-negative", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
