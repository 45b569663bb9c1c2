"""Ethernet, ARP, IPv4 and UDP frames of the register protocol and the DAQ datagram.

A frame is held as bytes from the destination MAC through the FCS, without
preamble and start delimiter.
"""

from __future__ import annotations

import struct
import zlib
from dataclasses import dataclass

from .model import RECORD_BYTES

NODE_MAC = bytes.fromhex("024c31000007")
NODE_IP = bytes([10, 0, 0, 7])
BROADCAST = b"\xff" * 6

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_ARP = 0x0806
REGISTER_PORT = 0x4C31
DAQ_PORT = 0x4C32
PROTOCOL = 0x4C31

OPEN, ACCESS, STATUS, DAQ = 1, 2, 3, 4
RESPONSE = 0x80
MAX_ACCESSES = 64

OK, BAD_ADDRESS, IN_RESET, SET_IN_USE, TIMEOUT = range(5)

MIN_FRAME = 64
MAX_FRAME = 1522
TTL = 64


def fcs(data: bytes) -> bytes:
    """Frame check sequence as sent, least significant byte first."""
    return struct.pack("<I", zlib.crc32(data))


def fcs_ok(frame: bytes) -> bool:
    return len(frame) >= 4 and fcs(frame[:-4]) == frame[-4:]


def ethernet_frame(destination: bytes, source: bytes, ethertype: int, payload: bytes,
                   pad: bool = True) -> bytes:
    body = destination + source + struct.pack(">H", ethertype) + payload
    if pad and len(body) < MIN_FRAME - 4:
        body += bytes(MIN_FRAME - 4 - len(body))
    return body + fcs(body)


def ones_complement_sum(data: bytes) -> int:
    if len(data) % 2:
        data += b"\0"
    total = sum(struct.unpack(f">{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ip_checksum(header: bytes) -> int:
    return ~ones_complement_sum(header) & 0xFFFF


def ipv4_header(source: bytes, destination: bytes, length: int, identification: int = 0,
                ttl: int = TTL, dont_fragment: bool = True, protocol: int = 17,
                version_ihl: int = 0x45, checksum: int | None = None, fragment: int = 0) -> bytes:
    """fragment holds the more-fragments flag (0x2000) and the offset."""
    flags = (0x4000 if dont_fragment else 0) | fragment
    header = struct.pack(">BBHHHBBH4s4s", version_ihl, 0, length, identification, flags, ttl,
                         protocol, 0, source, destination)
    value = ip_checksum(header) if checksum is None else checksum
    return header[:10] + struct.pack(">H", value) + header[12:]


@dataclass
class Endpoint:
    mac: bytes
    ip: bytes
    port: int


NODE = Endpoint(NODE_MAC, NODE_IP, REGISTER_PORT)


def udp_frame(source: Endpoint, destination: Endpoint, payload: bytes, identification: int = 0,
              ttl: int = TTL, udp_checksum: int = 0, **ip_options) -> bytes:
    """A UDP datagram in one Ethernet frame. ip_options go to ipv4_header."""
    udp = struct.pack(">HHHH", source.port, destination.port, 8 + len(payload), udp_checksum) + payload
    ip = ipv4_header(source.ip, destination.ip, 20 + len(udp), identification, ttl, **ip_options)
    return ethernet_frame(destination.mac, source.mac, ETHERTYPE_IPV4, ip + udp)


def arp_packet(operation: int, sender_mac: bytes, sender_ip: bytes, target_mac: bytes,
               target_ip: bytes) -> bytes:
    return struct.pack(">HHBBH6s4s6s4s", 1, ETHERTYPE_IPV4, 6, 4, operation,
                       sender_mac, sender_ip, target_mac, target_ip)


def arp_request(host: Endpoint, target_ip: bytes = NODE_IP, destination: bytes = BROADCAST) -> bytes:
    return ethernet_frame(destination, host.mac, ETHERTYPE_ARP,
                          arp_packet(1, host.mac, host.ip, bytes(6), target_ip))


def arp_reply(host: Endpoint, node: Endpoint = NODE) -> bytes:
    return ethernet_frame(host.mac, node.mac, ETHERTYPE_ARP,
                          arp_packet(2, node.mac, node.ip, host.mac, host.ip))


# register datagrams

@dataclass(frozen=True)
class Access:
    write: bool
    address: int
    data: int = 0


def header_words(command: int, count: int, session: int, sequence: int) -> bytes:
    return struct.pack(">HBBHH", PROTOCOL, command, count, session & 0xFFFF, sequence & 0xFFFF)


def open_request(session: int, sequence: int) -> bytes:
    return header_words(OPEN, 0, session, sequence)


def status_request(session: int = 0, sequence: int = 0) -> bytes:
    return header_words(STATUS, 0, session, sequence)


def access_request(session: int, sequence: int, accesses: list[Access]) -> bytes:
    if not 1 <= len(accesses) <= MAX_ACCESSES:
        raise ValueError(f"{len(accesses)} accesses, 1 to {MAX_ACCESSES} allowed")
    body = header_words(ACCESS, len(accesses), session, sequence)
    for access in accesses:
        body += struct.pack(">II", (int(access.write) << 31) | (access.address & 0xFFFFFF),
                            access.data & 0xFFFFFFFF if access.write else 0)
    return body


def open_response(session: int, sequence: int) -> bytes:
    return header_words(OPEN | RESPONSE, 0, session, sequence)


def status_response(session: int, sequence: int, current: int, last: int, is_open: bool) -> bytes:
    return (header_words(STATUS | RESPONSE, 0, session, sequence)
            + struct.pack(">II", (current << 16) | last, int(is_open)))


def access_response(session: int, sequence: int, results: list[tuple[int, int]]) -> bytes:
    body = header_words(ACCESS | RESPONSE, len(results), session, sequence)
    for status, data in results:
        body += struct.pack(">II", status, data if status == OK else 0)
    return body


def daq_payload(count: int, record: bytes) -> bytes:
    if len(record) != RECORD_BYTES:
        raise ValueError(f"a record has {RECORD_BYTES} bytes, got {len(record)}")
    return struct.pack(">HBBI", PROTOCOL, DAQ, 0, count & 0xFFFFFFFF) + record


# decoding

@dataclass
class Datagram:
    destination: Endpoint
    source: Endpoint
    identification: int
    ttl: int
    dont_fragment: bool
    udp_checksum: int
    payload: bytes


class FrameError(ValueError):
    pass


def decode_udp(frame: bytes) -> Datagram:
    """Checks the FCS, the IPv4 header and the lengths, and returns the datagram."""
    if len(frame) < MIN_FRAME:
        raise FrameError(f"frame of {len(frame)} bytes is a runt")
    if not fcs_ok(frame):
        raise FrameError("bad FCS")
    destination_mac, source_mac, ethertype = frame[0:6], frame[6:12], struct.unpack(">H", frame[12:14])[0]
    if ethertype != ETHERTYPE_IPV4:
        raise FrameError(f"EtherType {ethertype:04x}")
    ip = frame[14:34]
    version_ihl, _, length, identification, flags, ttl, protocol, _ = struct.unpack(">BBHHHBBH", ip[:12])
    if version_ihl != 0x45 or protocol != 17 or flags & 0x3FFF:
        raise FrameError("not an unfragmented IPv4 UDP header without options")
    if ones_complement_sum(ip) != 0xFFFF:
        raise FrameError("bad IPv4 header checksum")
    if 14 + length > len(frame) - 4:
        raise FrameError("IPv4 length beyond the frame")
    source_port, destination_port, udp_length, checksum = struct.unpack(">HHHH", frame[34:42])
    if udp_length != length - 20:
        raise FrameError("UDP length differs from the IPv4 length")
    if any(frame[14 + length:-4]):
        raise FrameError("padding is not zero")
    return Datagram(destination=Endpoint(destination_mac, ip[16:20], destination_port),
                    source=Endpoint(source_mac, ip[12:16], source_port),
                    identification=identification, ttl=ttl, dont_fragment=bool(flags & 0x4000),
                    udp_checksum=checksum, payload=frame[42:14 + length])
