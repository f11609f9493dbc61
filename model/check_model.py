import sys

import numpy as np

from dnp import Config, bilateral, normals, recip, rsqrt, vertices
from seed_table import seed_table

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL", message)


def main():
    seeds = np.array(seed_table(), dtype=np.int64)
    rng = np.random.default_rng(7)

    # reciprocal over every weight sum the filter can make
    x = np.arange(1, 25 * 255 * 255 + 1, dtype=np.int64)
    y, e = recip(x, seeds)
    error = np.abs(y * np.exp2(-16.0 - e) * x - 1)
    check(error.max() < 2.0 ** -12, f"recip relative error {error.max():.2e}")

    # rsqrt over the range of squared normal lengths
    x = np.concatenate([np.arange(1, 1 << 16), rng.integers(1, 1 << 62, 200000)]).astype(np.uint64)
    y, e = rsqrt(x, seeds)
    error = np.abs(y * np.exp2(-16.0 - (e >> 1)) * np.sqrt(x.astype(float)) - 1)
    check(error.max() < 2.0 ** -12, f"rsqrt relative error {error.max():.2e}")

    # a flat wall stays flat and its normals have unit length
    cfg = Config()
    cfg.inv_fx = cfg.inv_fy = round((1 << 24) / 300)
    cfg.cx, cfg.cy = 64 * 8, 16 * 8
    cfg.ws = [64, 40, 25, 16, 10, 4]
    cfg.rk = [max(0, 255 - 8 * k) for k in range(32)]
    u = np.arange(64)[None, :]
    v = np.arange(16)[:, None]
    wall = (2000 + 4 * u + 3 * v).astype(np.int64)
    filtered = bilateral(wall, cfg, seeds)
    inner = (filtered - wall)[2:-2, 2:-2]
    check(np.abs(inner).max() <= 1, f"filtered plane moved by {np.abs(inner).max()} mm")

    vertex, valid = vertices(filtered, 0, cfg)
    normal, ok = normals(vertex, valid, seeds)
    length = np.sqrt((normal[:, ok].astype(float) ** 2).sum(axis=0))
    check(ok.sum() == 63 * 15, f"{ok.sum()} valid normals of 945")
    check(np.abs(length - 16384).max() < 8, f"normal length off by {np.abs(length - 16384).max():.1f}")

    if failures:
        print(f"model check: {len(failures)} failed")
        sys.exit(1)
    print("model check: recip, rsqrt, filter and normals within bounds")


if __name__ == "__main__":
    main()
