#!/usr/bin/env python3
"""Random rays through every case scene: the short-stack traversal must equal brute force.

python3 model/check_traversal.py [--rays N] [--seed S]
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32  # noqa: E402
import bvh  # noqa: E402
import rtu  # noqa: E402
import directed  # noqa: E402
import workload  # noqa: E402


def random_component(rng):
    roll = rng.random()
    if roll < 0.08:
        return fp32.POS_ZERO
    if roll < 0.1:
        return rng.choice((0x00000001, 0x80400000, 0x007FFFFF))
    if roll < 0.15:
        return fp32.from_float(rng.choice((-1.0, 1.0, 0.5, -0.25)))
    return fp32.from_float(rng.uniform(-1, 1))


def random_rays(rng, triangles, count):
    lo = [min(fp32.to_float(p[a]) for t in triangles for p in t[1:]) for a in range(3)]
    hi = [max(fp32.to_float(p[a]) for t in triangles for p in t[1:]) for a in range(3)]
    rays = []
    while len(rays) < count:
        span = [max(hi[a] - lo[a], 1.0) for a in range(3)]
        if rng.random() < 0.5:
            # aimed at a vertex or an edge point of a random triangle
            _, p, q, _ = rng.choice(triangles)
            s = rng.choice((0.0, 0.5, rng.random()))
            target = [fp32.to_float(p[a]) * (1 - s) + fp32.to_float(q[a]) * s for a in range(3)]
            origin = [target[a] + rng.uniform(-0.6, 0.6) * span[a] for a in range(3)]
            direction = [fp32.from_float(target[a] - origin[a]) for a in range(3)]
            if rng.random() < 0.2:
                axis = rng.randrange(3)
                direction = [fp32.POS_ZERO] * 3
                direction[axis] = fp32.from_float(rng.choice((-1.0, 1.0)))
                origin = list(target)
                origin[axis] = target[axis] - fp32.to_float(direction[axis]) * 2 * span[axis]
        else:
            origin = [rng.uniform(lo[a] - 0.2 * span[a], hi[a] + 0.2 * span[a]) for a in range(3)]
            direction = [random_component(rng) for _ in range(3)]
        origin = [fp32.from_float(x) for x in origin]
        tmin = fp32.from_float(rng.choice((0.0, 0.0, -1.0, 0.5)))
        tmax = fp32.POS_INF if rng.random() < 0.7 else fp32.from_float(rng.uniform(0, 3) * max(span))
        try:
            ray = rtu.Ray(origin, direction, tmin, tmax, len(rays))
        except rtu.UndefinedArithmetic:
            continue
        rays.append(ray)
    return rays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rays", type=int, default=300)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    failures = 0
    for case in [workload.make_case()] + directed.make_cases():
        image, nodes, blocks = bvh.layout(case.tree, case.base, case.first_id)
        triangles = []
        for block in blocks:
            triangles.extend(bvh.decode_block(image, block.address)[0])
        rays = random_rays(rng, triangles, args.rays)
        candidates = rtu.candidate_filter(rays, triangles) if len(triangles) > 64 else [None] * len(rays)
        hits = 0
        restarts = 0
        for index, ray in enumerate(rays):
            expected = rtu.brute_force(ray, triangles, candidates[index])
            got, stats = rtu.traverse(ray, image, case.tree.address)
            restarts += stats.restarts
            hits += expected[1] != rtu.MISS_ID
            if got != expected:
                failures += 1
                print(f"MISMATCH {case.name} ray {index}: origin {[hex(x) for x in ray.origin]} "
                      f"direction {[hex(x) for x in ray.direction]} brute force {expected} traversal {got}")
        print(f"{case.name:18s} random rays {len(rays)} hits {hits} restarts {restarts}")
    print(f"traversal check: {failures} mismatches")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
