#!/usr/bin/env python3
import argparse
import random
import sys

POLY = 0x82F63B78
LINE_BYTES = 64


def crc_register(data, state):
    for byte in data:
        state ^= byte
        for _ in range(8):
            state = (state >> 1) ^ POLY if state & 1 else state >> 1
    return state


def crc32c(data):
    return crc_register(data, 0xFFFFFFFF) ^ 0xFFFFFFFF


def advance_zero_line(state):
    for _ in range(8 * LINE_BYTES):
        state = (state >> 1) ^ POLY if state & 1 else state >> 1
    return state


def make_writes(rng, count):
    writes = [
        [bytes(LINE_BYTES)],
        [bytes([0xFF] * LINE_BYTES)],
        [b"123456789".ljust(LINE_BYTES, b"\0")],
    ]
    for _ in range(count):
        lines = rng.randint(1, 16)
        writes.append([bytes(rng.getrandbits(8) for _ in range(LINE_BYTES)) for _ in range(lines)])
    return writes


def vector_rows(writes):
    rows = []
    for lines in writes:
        state = 0xFFFFFFFF
        payload = b""
        for index, line in enumerate(lines):
            raw = crc_register(line, 0)
            state = advance_zero_line(state) ^ raw
            payload += line
            running = state ^ 0xFFFFFFFF
            if running != crc32c(payload):
                raise SystemExit("crc_check: line composition disagrees with the direct CRC")
            flags = 4 | (2 if index == len(lines) - 1 else 0) | (1 if index == 0 else 0)
            rows.append((flags, int.from_bytes(line, "little"), raw, running))
    return rows


def main():
    parser = argparse.ArgumentParser(description="CRC-32C vectors for the line and running CRC units")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--writes", type=int, default=200)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected running CRC, for a run that must fail")
    args = parser.parse_args()

    check = crc32c(b"123456789")
    if check != 0xE3069283:
        print(f"crc_check: check value {check:08X}, expected E3069283")
        return 1

    rng = random.Random(args.seed)
    rows = vector_rows(make_writes(rng, args.writes))
    if args.corrupt:
        victim = rng.randrange(len(rows))
        flags, data, raw, running = rows[victim]
        rows[victim] = (flags, data, raw, running ^ 0x00010000)

    # One hex word a line: flags (bit 2 valid, bit 1 last, bit 0 first), the
    # line with byte i in bits 8i+7:8i, its raw remainder, the write CRC so far.
    with open(args.out, "w") as handle:
        for flags, data, raw, running in rows:
            handle.write(f"{flags:01x}{data:0128x}{raw:08x}{running:08x}\n")
    print(f"crc_check: check value E3069283 ok, {len(rows)} lines written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
