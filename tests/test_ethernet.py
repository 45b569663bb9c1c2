import struct

import pytest

from l1trig import cases, ethernet, model

HOST = ethernet.Endpoint(bytes.fromhex("020000000001"), bytes([10, 0, 0, 1]), 49152)


# checksums

def test_fcs_known_vector():
    # CRC-32 check value, sent least significant byte first
    assert ethernet.fcs(b"123456789") == bytes.fromhex("2639f4cb")


def test_fcs_residue_of_a_good_frame():
    frame = ethernet.ethernet_frame(ethernet.BROADCAST, HOST.mac, 0x0806, b"")
    assert ethernet.fcs_ok(frame)
    assert not ethernet.fcs_ok(frame[:-1] + bytes([frame[-1] ^ 0x80]))


def test_ip_checksum_known_header():
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    assert ethernet.ip_checksum(header) == 0xB861


# frames

def test_short_frames_are_padded_to_the_minimum():
    frame = ethernet.udp_frame(HOST, ethernet.NODE, ethernet.status_request())
    assert len(frame) == ethernet.MIN_FRAME
    assert frame[50:60] == bytes(10)


def test_udp_header_fields():
    frame = ethernet.udp_frame(HOST, ethernet.NODE, ethernet.open_request(7, 9), identification=3)
    assert frame[0:6] == ethernet.NODE_MAC and frame[6:12] == HOST.mac
    assert frame[12:14] == b"\x08\x00"
    assert frame[14] == 0x45 and struct.unpack(">H", frame[16:18])[0] == 36
    assert struct.unpack(">HHBB", frame[18:24]) == (3, 0x4000, 64, 17)
    assert frame[26:30] == HOST.ip and frame[30:34] == ethernet.NODE_IP
    assert struct.unpack(">HHHH", frame[34:42]) == (49152, 0x4C31, 16, 0)


def test_decode_round_trip_and_faults():
    frame = ethernet.udp_frame(ethernet.NODE, HOST, b"\x01\x02\x03", identification=17)
    datagram = ethernet.decode_udp(frame)
    assert datagram.payload == b"\x01\x02\x03"
    assert datagram.identification == 17 and datagram.ttl == 64 and datagram.dont_fragment
    assert datagram.destination == HOST and datagram.source.port == ethernet.REGISTER_PORT
    with pytest.raises(ethernet.FrameError, match="FCS"):
        ethernet.decode_udp(frame[:-1] + bytes([frame[-1] ^ 1]))
    with pytest.raises(ethernet.FrameError, match="checksum"):
        bad = ethernet.udp_frame(ethernet.NODE, HOST, b"", checksum=0)
        ethernet.decode_udp(bad)
    with pytest.raises(ethernet.FrameError, match="runt"):
        ethernet.decode_udp(cases.unpadded(frame))


def test_arp_reply_layout():
    reply = ethernet.arp_reply(HOST)
    assert len(reply) == ethernet.MIN_FRAME
    assert reply[12:22] == bytes.fromhex("08060001080006040002")
    assert reply[22:32] == ethernet.NODE_MAC + ethernet.NODE_IP
    assert reply[32:42] == HOST.mac + HOST.ip


# register and daq datagrams

def test_access_request_words():
    payload = ethernet.access_request(0x1234, 0xFFFF, [ethernet.Access(True, 0x123456, 0xCAFEF00D),
                                                       ethernet.Access(False, 0x000002, 0xFFFF)])
    words = struct.unpack(">6I", payload)
    assert words == (0x4C310202, 0x1234FFFF, 0x80123456, 0xCAFEF00D, 0x00000002, 0)


def test_longest_request_fits_520_bytes():
    payload = ethernet.access_request(1, 1, [ethernet.Access(False, 0)] * ethernet.MAX_ACCESSES)
    assert len(payload) == 520
    with pytest.raises(ValueError):
        ethernet.access_request(1, 1, [ethernet.Access(False, 0)] * 65)


def test_access_response_zeroes_failed_data():
    payload = ethernet.access_response(1, 2, [(ethernet.OK, 5), (ethernet.IN_RESET, 7)])
    assert struct.unpack(">6I", payload)[2:] == (0, 5, 2, 0)


def test_status_response_words():
    payload = ethernet.status_response(9, 10, 0x0100, 0x0011, True)
    assert struct.unpack(">4I", payload) == (0x4C318300, 0x0009000A, 0x01000011, 1)


def test_daq_frame_is_1398_bytes():
    payload = ethernet.daq_payload(5, bytes(model.RECORD_BYTES))
    assert len(payload) == 1352 and payload[:8] == bytes.fromhex("4c31040000000005")
    frame = ethernet.udp_frame(ethernet.Endpoint(ethernet.NODE_MAC, ethernet.NODE_IP, ethernet.DAQ_PORT),
                               ethernet.Endpoint(HOST.mac, HOST.ip, ethernet.DAQ_PORT), payload)
    assert len(frame) == 1398


# case scripts

def test_script_tracks_the_session():
    script = cases.Script()
    script.open(HOST, 0x0100, 0xFFFF)
    script.access(HOST, [cases.read(cases.REG_ID)], [(ethernet.OK, cases.NODE_ID)])
    assert script.last == 0
    assert script.lines[-1].endswith("4c318201" + "01000000" + "00000000" + "4c315447")
    script.status()
    assert script.lines[-1].endswith("4c31830053540001" + "01000000" + "00000001")


def test_status_frame_sizes():
    for size in (63, 64, 1522, 1523):
        frame = cases.status_frame(HOST, size)
        assert len(frame) == size and ethernet.fcs_ok(frame)
