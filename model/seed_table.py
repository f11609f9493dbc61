import argparse
from fractions import Fraction
from math import isqrt


def _round_sqrt(square):
    # round(sqrt(square)) with halves away from zero, exact for a rational square
    return (isqrt(int(4 * square)) + 1) // 2


def _round(value):
    return int((2 * value + 1) // 2)


def seed_entry(index):
    if index < 128:
        mm = 1 + Fraction(2 * index + 1, 256)
        y0 = min(_round(Fraction(65536) / mm), 65535)
        return (y0 * y0 >> 16) << 16 | y0
    b, j = divmod(index - 128, 64)
    mm = (1 + Fraction(2 * j + 1, 128)) * (1 + b)
    y0 = min(_round_sqrt(Fraction(65536 * 65536) / mm), 65535)
    return (y0 ** 3 >> 33) << 16 | y0


def seed_table():
    return [seed_entry(i) for i in range(256)]


def seed_words(table=None):
    table = seed_table() if table is None else table
    return [table[2 * i] | table[2 * i + 1] << 32 for i in range(128)]


def main():
    parser = argparse.ArgumentParser(description="print the seed table, one entry a line")
    parser.add_argument("--words", action="store_true", help="print the 128 packet words instead")
    args = parser.parse_args()
    if args.words:
        for word in seed_words():
            print(f"{word:016x}")
    else:
        for index, entry in enumerate(seed_table()):
            print(f"{index:3d} {entry:08x} y0={entry & 0xffff:5d} p={entry >> 16:5d}")


if __name__ == "__main__":
    main()
