#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

LINE_BYTES = 64
SLOT_BYTES = 2048
MAGIC = 0xA75B
LINE_ADDR_BITS = 34
MASK64 = (1 << 64) - 1

# CRC-32C

CRC_POLY_REFLECTED = 0x82F63B78


def _crc_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ (CRC_POLY_REFLECTED if value & 1 else 0)
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32c(data, crc=0):
    """Standard CRC-32C. Pass the previous result to continue over more bytes."""
    state = crc ^ 0xFFFFFFFF
    for byte in data:
        state = (state >> 8) ^ CRC_TABLE[(state ^ byte) & 0xFF]
    return state ^ 0xFFFFFFFF


def crc32c_raw(data):
    """Remainder with init 0 and no final XOR, as the line CRC memory holds it."""
    state = 0
    for byte in data:
        state = (state >> 8) ^ CRC_TABLE[(state ^ byte) & 0xFF]
    return state

# DATA PATTERNS


def splitmix64(value):
    value = (value + 0x9E3779B97F4A7C15) & MASK64
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    return value ^ (value >> 31)


def pattern_line(key):
    """64 bytes from eight splitmix64 words of key * 8 + j, word 0 lowest."""
    return b"".join(splitmix64((key * 8 + j) & MASK64).to_bytes(8, "little") for j in range(8))


def initial_line(byte_address):
    """Host memory that nothing has written yet."""
    return pattern_line((byte_address >> 6) ^ 0x5A5A_0000_0000)


def payload_line(seed, index):
    return pattern_line((seed << 8) | index)


def line_to_int(line):
    return int.from_bytes(line, "little")


def int_to_line(value):
    return value.to_bytes(LINE_BYTES, "little")

# HEADER


class Header:
    def __init__(self, q, home=0, count=0, tag=0, log_k=7, wmark=0, write_crc=0):
        self.q = q
        self.home = home
        self.count = count
        self.tag = tag
        self.log_k = log_k
        self.wmark = wmark
        self.write_crc = write_crc

    def words(self):
        w0 = (self.q & ((1 << 48) - 1)) | (MAGIC << 48)
        w1 = (self.home & ((1 << 34) - 1)) | ((self.count & 0x1F) << 36) | ((self.tag & 0xFF) << 48) | ((self.log_k & 0x1F) << 56)
        w2 = self.wmark & ((1 << 48) - 1)
        w3 = self.write_crc & 0xFFFFFFFF
        return [w0, w1, w2, w3, 0, 0, 0]

    def encode(self):
        body = b"".join(word.to_bytes(8, "little") for word in self.words())
        return body + crc32c(body).to_bytes(4, "little") + bytes(4)

    def __eq__(self, other):
        return isinstance(other, Header) and vars(self) == vars(other)

    def __repr__(self):
        return "Header(" + ", ".join(f"{key}={value:#x}" for key, value in vars(self).items()) + ")"


def decode_header(line):
    """Return the Header of a beat, or None when its magic or header CRC is wrong."""
    words = [int.from_bytes(line[8 * i:8 * i + 8], "little") for i in range(8)]
    if words[0] >> 48 != MAGIC:
        return None
    if crc32c(line[:56]) != words[7] & 0xFFFFFFFF:
        return None
    return Header(
        q=words[0] & ((1 << 48) - 1),
        home=words[1] & ((1 << 34) - 1),
        count=(words[1] >> 36) & 0x1F,
        tag=(words[1] >> 48) & 0xFF,
        log_k=(words[1] >> 56) & 0x1F,
        wmark=words[2] & ((1 << 48) - 1),
        write_crc=words[3] & 0xFFFFFFFF,
    )

# HOST MEMORY AND LOG RING


class HostMemory:
    """Sparse byte-addressed memory of 64-byte lines, keyed by line address."""

    def __init__(self):
        self.lines = {}

    def read(self, byte_address):
        return self.lines.get(byte_address >> 6, initial_line(byte_address))

    def write(self, byte_address, line):
        assert len(line) == LINE_BYTES
        self.lines[byte_address >> 6] = bytes(line)


def slot_address(log_base, log_k, q):
    return log_base + (q % (1 << log_k)) * SLOT_BYTES


def write_record(memory, log_base, header, lines):
    address = slot_address(log_base, header.log_k, header.q)
    memory.write(address, header.encode())
    for index, line in enumerate(lines):
        memory.write(address + LINE_BYTES * (index + 1), line)


def watermark(complete):
    """Highest q such that every record 1..q is complete."""
    q = 0
    while q + 1 in complete:
        q += 1
    return q

# REPLAY


class ReplayResult:
    def __init__(self):
        self.error = False
        self.wstar = 0
        self.qstar = 0
        self.applied = []
        self.end_header = None
        self.seq_next = 0
        self.wmark = 0


def replay(memory, log_base, log_k):
    """Apply replay to memory in place and return what the registers show after it."""
    result = ReplayResult()
    slots = 1 << log_k
    headers = {}
    for slot in range(slots):
        header = decode_header(memory.read(log_base + slot * SLOT_BYTES))
        if header is None:
            continue
        if header.log_k != log_k:
            result.error = True
            return result
        headers[slot] = header
    result.wstar = max((header.wmark for header in headers.values()), default=0)
    result.qstar = max((header.q for header in headers.values()), default=0)

    # Pass 2 stops at the first record that is missing or torn.
    q = result.wstar + 1
    while q <= result.qstar:
        base = slot_address(log_base, log_k, q)
        header = decode_header(memory.read(base))
        if header is None or header.q != q:
            break
        lines = [memory.read(base + LINE_BYTES * (index + 1)) for index in range(header.count)]
        if crc32c(b"".join(lines)) != header.write_crc:
            break
        for index, line in enumerate(lines):
            memory.write((header.home + index) << 6, line)
        result.applied.append(q)
        q += 1

    result.end_header = Header(q=result.qstar + 1, count=0, log_k=log_k, wmark=result.qstar)
    memory.write(slot_address(log_base, log_k, result.qstar + 1), result.end_header.encode())
    result.seq_next = result.qstar + 2
    result.wmark = result.qstar + 1
    return result

# SCRIPTED WRITES


class Write:
    def __init__(self, home, count, tag, seed, crc_error=False):
        self.home = home
        self.count = count
        self.tag = tag
        self.seed = seed
        self.crc_error = crc_error

    def lines(self):
        return [payload_line(self.seed, index) for index in range(self.count + 1)]

    def header_crc(self):
        good = crc32c(b"".join(self.lines()))
        return good ^ 0x00010000 if self.crc_error else good

    def overflows(self):
        return self.home + self.count > (1 << LINE_ADDR_BITS) - 1


def run_script(writes):
    """Statuses in arrival order and home memory after the drain, with no fault."""
    statuses = []
    home = {}
    for write in writes:
        nak = write.crc_error or write.overflows()
        statuses.append((write.tag, nak))
        if nak:
            continue
        for index, line in enumerate(write.lines()):
            home[write.home + index] = line
    return statuses, home

# CASE FILES

ENTRY_END = 0x00
ENTRY_PRELOAD = 0x01
ENTRY_EXPECT = 0x02
ENTRY_CONFIG = 0x03
ENTRY_WRITE = 0x04
ENTRY_BEAT = 0x05
ENTRY_STATUS = 0x06


def entry(kind, address, data):
    value = (kind << 552) | ((address & ((1 << 40) - 1)) << 512) | (data & ((1 << 512) - 1))
    return f"{value:0140x}"


def config_entry(log_base, log_k, error, result):
    data = log_base & ((1 << 40) - 1)
    data |= (log_k & 0x1F) << 64
    data |= (1 if error else 0) << 128
    data |= (result.wmark & ((1 << 48) - 1)) << 192
    data |= (result.seq_next & ((1 << 48) - 1)) << 256
    data |= (len(result.applied) & 0xFFFF) << 320
    data |= (result.wstar & ((1 << 48) - 1)) << 384
    return entry(ENTRY_CONFIG, 0, data)


class ReplayCase:
    """A log ring image, the lines to compare afterwards, and what replay must give."""

    def __init__(self, name, log_base, log_k, note):
        self.name = name
        self.log_base = log_base
        self.log_k = log_k
        self.note = note
        self.memory = HostMemory()
        self.watched = set()

    def record(self, q, home, count, seed, wmark, log_k=None, tag=None, torn=False):
        lines = [payload_line(seed, index) for index in range(count)]
        header = Header(q=q, home=home, count=count, tag=q & 0xFF if tag is None else tag,
                        log_k=self.log_k if log_k is None else log_k, wmark=wmark,
                        write_crc=crc32c(b"".join(lines)))
        if torn:
            lines[-1] = payload_line(seed ^ 0xFFFF, count - 1)
        write_record(self.memory, self.log_base, header, lines)
        for index in range(count):
            self.watch(home + index, seed ^ 0x7777)

    def watch(self, home_line, old_seed):
        """Give a home line an old value so that a change or its absence shows."""
        address = home_line << 6
        if address >> 6 not in self.memory.lines:
            self.memory.write(address, payload_line(old_seed, 0xEE))
        self.watched.add(home_line)

    def render(self):
        preload = dict(self.memory.lines)
        after = HostMemory()
        after.lines = dict(preload)
        result = replay(after, self.log_base, self.log_k)
        rows = [f"// {self.name}: {self.note}"]
        rows.append(config_entry(self.log_base, self.log_k, result.error, result))
        for line_address in sorted(preload):
            rows.append(entry(ENTRY_PRELOAD, line_address << 6, line_to_int(preload[line_address])))
        if not result.error:
            for home_line in sorted(self.watched):
                rows.append(entry(ENTRY_EXPECT, home_line << 6, line_to_int(after.read(home_line << 6))))
        rows.append(entry(ENTRY_END, 0, 0))
        return rows, result


def replay_cases():
    cases = []

    case = ReplayCase("replay_basic", 0x20_0000_0000, 7, "records 1..6, watermark 2, so 3..6 are applied")
    for q in range(1, 7):
        case.record(q, home=0x1000 + 16 * q, count=q % 4 + 1, seed=100 + q, wmark=min(q - 1, 2))
    cases.append(case)

    case = ReplayCase("replay_gap", 0x20_0000_0000, 7, "record 5 lost while 6 is durable, so only 3 and 4 are applied")
    for q in range(1, 7):
        if q != 5:
            case.record(q, home=0x2000 + 16 * q, count=2, seed=200 + q, wmark=min(q - 1, 2))
    case.watch(0x2000 + 16 * 5, 0x55)
    cases.append(case)

    case = ReplayCase("replay_torn", 0x20_0000_0000, 7, "record 4 has a bad data line, so 4 and 5 are skipped")
    for q in range(1, 6):
        case.record(q, home=0x3000 + 16 * q, count=3, seed=300 + q, wmark=min(q - 1, 2), torn=(q == 4))
    cases.append(case)

    case = ReplayCase("replay_k64", 0x3_4567_8000, 6, "K = 64 at a high base, records wrap the ring")
    for q in range(60, 75):
        case.record(q, home=0x4000 + 16 * (q % 8), count=1 + q % 3, seed=400 + q, wmark=min(q - 1, 66))
    cases.append(case)

    case = ReplayCase("replay_kmismatch", 0x20_0000_0000, 8, "headers written with LOG_K 7 while the register holds 8")
    for q in range(1, 4):
        case.record(q, home=0x5000 + 16 * q, count=1, seed=500 + q, wmark=0, log_k=7)
    cases.append(case)

    case = ReplayCase("replay_zero", 0x20_0000_0000, 7, "a count-zero rewrite at q 3 between applied records")
    case.record(1, home=0x6000, count=1, seed=601, wmark=0)
    case.record(2, home=0x6010, count=2, seed=602, wmark=0)
    case.record(3, home=0, count=0, seed=603, wmark=1, tag=0)
    case.record(4, home=0x6020, count=16, seed=604, wmark=1)
    case.record(5, home=0x6010, count=1, seed=605, wmark=1)
    cases.append(case)

    case = ReplayCase("replay_empty", 0x20_0000_0000, 7, "no valid header anywhere")
    case.watch(0x7000, 0x70)
    cases.append(case)

    return cases


def naks_script():
    top = (1 << LINE_ADDR_BITS) - 1
    writes = [
        Write(home=0x8000, count=15, tag=0x01, seed=801),
        Write(home=0x8100, count=3, tag=0x02, seed=802, crc_error=True),
        Write(home=top - 15, count=15, tag=0x03, seed=803),
        Write(home=top - 14, count=15, tag=0x04, seed=804),
        Write(home=top, count=0, tag=0x05, seed=805),
        Write(home=top, count=1, tag=0x06, seed=806),
        Write(home=0x8000, count=0, tag=0x07, seed=807, crc_error=True),
        Write(home=0x8002, count=1, tag=0x08, seed=808),
        Write(home=0x8200, count=7, tag=0x09, seed=809, crc_error=True),
        Write(home=0x8200, count=7, tag=0x0A, seed=810),
    ]
    statuses, home = run_script(writes)
    rows = ["// naks: CRC errors and writes at the top of the line address space, in arrival order"]
    for write in writes:
        data = write.home | (write.count << 64) | (write.tag << 128) | (write.header_crc() << 192)
        rows.append(entry(ENTRY_WRITE, 0, data))
        for line in write.lines():
            rows.append(entry(ENTRY_BEAT, 0, line_to_int(line)))
    for tag, nak in statuses:
        rows.append(entry(ENTRY_STATUS, 0, tag | (int(nak) << 8)))
    for home_line in sorted(home):
        rows.append(entry(ENTRY_EXPECT, home_line << 6, line_to_int(home[home_line])))
    rows.append(entry(ENTRY_END, 0, 0))
    return rows


def crc_vectors():
    """Lines with their CRC-32C and raw remainder, to check the testbench's own CRC."""
    rows = ["// crc_vectors: data[511:0] of a line, its CRC-32C in addr[31:0]"]
    for key in range(8):
        line = pattern_line(0xC0C0 + key)
        rows.append(entry(ENTRY_EXPECT, crc32c(line), line_to_int(line)))
    header = Header(q=0x123456789A, home=0x3_0000_0001, count=16, tag=0xA5, log_k=7, wmark=0x1234, write_crc=0xDEADBEEF)
    rows.append(entry(ENTRY_PRELOAD, 0, line_to_int(header.encode())))
    rows.append(entry(ENTRY_PRELOAD, 0, line_to_int(initial_line(0x20_0000_0800))))
    rows.append(entry(ENTRY_END, 0, 0))
    return rows


GENERATED_NOTE = "// Generated by model/awsb_ref.py --write-cases; do not edit."


def write_cases(directory):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    outputs = {"naks.hex": naks_script(), "crc_vectors.hex": crc_vectors()}
    for case in replay_cases():
        rows, _ = case.render()
        outputs[case.name + ".hex"] = rows
    for name, rows in outputs.items():
        (directory / name).write_text(GENERATED_NOTE + "\n" + "\n".join(rows) + "\n")
    return sorted(outputs)

# SELF-TEST


def self_test(check_value):
    failures = []

    def expect(condition, text):
        if not condition:
            failures.append(text)

    value = crc32c(b"123456789")
    expect(value == check_value, f"CRC-32C of 123456789 is {value:#010x}, expected {check_value:#010x}")
    expect(crc32c(b"56789", crc32c(b"1234")) == value, "CRC-32C does not continue across calls")
    expect(crc32c(b"") == 0, "CRC-32C of nothing is not 0")

    # A line's standard CRC from its raw remainder: the init term of 0xFFFFFFFF passes 512 zero bits.
    line = pattern_line(42)
    init_term = crc32c_raw(b"\xff\xff\xff\xff" + bytes(60))
    expect(crc32c(line) == crc32c_raw(line) ^ init_term ^ 0xFFFFFFFF, "raw and standard line CRC disagree")

    samples = [
        Header(q=1, home=0x1000, count=16, tag=0x5A, log_k=7, wmark=0, write_crc=0x12345678),
        Header(q=(1 << 48) - 1, home=(1 << 34) - 1, count=1, tag=0xFF, log_k=20, wmark=(1 << 48) - 2, write_crc=0xFFFFFFFF),
        Header(q=129, count=0, log_k=6, wmark=128),
    ]
    for header in samples:
        encoded = header.encode()
        expect(len(encoded) == LINE_BYTES, "header is not one line")
        expect(decode_header(encoded) == header, f"round trip fails for {header}")
        for bit in (0, 100, 447):
            damaged = bytearray(encoded)
            damaged[bit // 8] ^= 1 << (bit % 8)
            expect(decode_header(bytes(damaged)) is None, f"bit {bit} flipped still decodes for {header}")
    expect(decode_header(initial_line(0x20_0000_0000)) is None, "an unwritten slot decodes as a header")

    expect(watermark({1, 2, 3, 5}) == 3, "watermark skips a gap")
    expect(watermark(set()) == 0, "watermark of nothing is not 0")

    memory = HostMemory()
    log_base = 0x10_0000_0000
    for q in (1, 2, 4):
        lines = [payload_line(q, 0)]
        header = Header(q=q, home=0x100 + q, count=1, log_k=6, wmark=0, write_crc=crc32c(lines[0]))
        write_record(memory, log_base, header, lines)
    result = replay(memory, log_base, 6)
    expect(result.applied == [1, 2], f"replay past a gap applied {result.applied}")
    expect(memory.read((0x100 + 4) << 6) == initial_line((0x100 + 4) << 6), "record after the gap was applied")
    expect(result.seq_next == 6 and result.wmark == 5, "sequence after replay is wrong")
    expect(replay(memory, log_base, 7).error, "a K mismatch does not stop replay")

    statuses, _ = run_script([Write(home=(1 << 34) - 2, count=1, tag=1, seed=1), Write(home=(1 << 34) - 2, count=2, tag=2, seed=2)])
    expect(statuses == [(1, False), (2, True)], f"address overflow statuses are {statuses}")

    for text in failures:
        print("FAIL " + text)
    print("self-test " + ("failed" if failures else "passed"))
    return not failures


def main():
    parser = argparse.ArgumentParser(description="AWSB reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--check-value", type=lambda text: int(text, 0), default=0xE3069283,
                        help="expected CRC-32C of 123456789 in the self-test")
    parser.add_argument("--write-cases", metavar="DIR")
    arguments = parser.parse_args()
    if not arguments.self_test and not arguments.write_cases:
        parser.error("nothing to do")
    if arguments.self_test and not self_test(arguments.check_value):
        return 1
    if arguments.write_cases:
        for name in write_cases(arguments.write_cases):
            print("wrote " + name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
