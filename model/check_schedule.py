import argparse
import sys

from schedule import rate, run_rate
from tiles import RULES

LIMIT = 2500                # cycles per kilopixel at 13 taps
PARTIAL_WIDTHS = (80, 112, 144, 176)
PARTIAL_HEIGHTS = (12, 20, 28, 36, 44)

# Extra cycles of three frames over one in the partial-tile formats of the
# long regression, measured on release 1.2's RTL (fixed tile halves).
RELEASE_1_2 = {
    13: {
        (80, 12): 4800, (112, 12): 6720, (144, 12): 8650, (176, 12): 10560,
        (80, 20): 8000, (112, 20): 11210, (144, 20): 14400, (176, 20): 17600,
        (80, 28): 11200, (112, 28): 15680, (144, 28): 20160, (176, 28): 24640,
        (80, 36): 14400, (112, 36): 20160, (144, 36): 25920, (176, 36): 31690,
        (80, 44): 17600, (112, 44): 24640, (144, 44): 31690, (176, 44): 38720,
    },
}

# At 9 taps each of them took exactly six cycles a pair.
RELEASE_1_2[9] = {(width, height): 6 * width * height for width, height in RELEASE_1_2[13]}

# Workload figures of release 1.2, cycles per kilopixel
WORKLOAD = {13: 2461, 9: 2997}

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL", message)


def main():
    parser = argparse.ArgumentParser(description="schedule and tile model against release 1.2 and the rate limit")
    parser.add_argument("--limit-tiles", choices=RULES, default="ring",
                        help="tile rule that must meet the rate limit at 13 taps")
    args = parser.parse_args()

    # WORKLOAD
    for taps, figure in WORKLOAD.items():
        result = rate(taps, 256, 64, 3, tiles="halves")
        check(result["cycles_per_kilopixel"] == figure,
              f"workload at {taps} taps: model {result['cycles_per_kilopixel']}, release 1.2 {figure}")

    # PARTIAL LAST TILES
    print(f"{'taps':>4} {'format':>9} {'release 1.2':>12} {'halves':>8} {'ring':>8}  cycles/kpixel")
    for taps in (13, 9):
        for height in PARTIAL_HEIGHTS:
            for width in PARTIAL_WIDTHS:
                pixels = 2 * width * height
                measured = RELEASE_1_2[taps][(width, height)]
                figures = {}
                for tiles in RULES:
                    figures[tiles], extra = run_rate(taps, width, height, 1, 3, tiles=tiles)
                    if tiles == "halves":
                        check(extra == measured,
                              f"{taps} taps, {width} x {height}: halves model {extra} extra cycles,"
                              f" release 1.2 {measured}")
                    if taps == 13 and tiles == args.limit_tiles:
                        check(1000 * extra <= LIMIT * pixels,
                              f"{width} x {height}: {tiles} model {figures[tiles]:.1f} cycles per"
                              f" kilopixel, over {LIMIT}")
                print(f"{taps:>4} {width:>4} x {height:<3} {1000 * measured / pixels:>12.1f}"
                      f" {figures['halves']:>8.1f} {figures['ring']:>8.1f}")

    if failures:
        print(f"schedule check: {len(failures)} failed")
        sys.exit(1)
    print(f"schedule check: release 1.2 reproduced at both tap counts, {args.limit_tiles} tiles"
          f" within {LIMIT} at 13 taps")


if __name__ == "__main__":
    main()
