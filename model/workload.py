import math

import fp32
import rtu
import scene

QUADS = 40
SIZE = 20.0
SEED = 20240611
IMAGE_WIDTH = 24
IMAGE_HEIGHT = 16
EYE = (1.5, 13.0, -31.0)
TARGET = (0.0, -3.0, 3.0)
FIELD_OF_VIEW = 44.0
ALTERNATE = True
WAVES = [(0.15, 0.6, 0.4, 1.6, 6)]


def normalize(v):
    length = math.sqrt(sum(x * x for x in v))
    return [x / length for x in v]


def cross(a, b):
    return [a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0]]


def camera_rays():
    forward = normalize([TARGET[a] - EYE[a] for a in range(3)])
    right = normalize(cross([0.0, 1.0, 0.0], forward))
    up = cross(forward, right)
    half = math.tan(math.radians(FIELD_OF_VIEW) / 2)
    rays = []
    for row in range(IMAGE_HEIGHT):
        for column in range(IMAGE_WIDTH):
            sx = (2 * (column + 0.5) / IMAGE_WIDTH - 1) * half
            sy = (1 - 2 * (row + 0.5) / IMAGE_HEIGHT) * half
            direction = [forward[a] + sx * right[a] + sy * up[a] for a in range(3)]
            index = len(rays)
            tmax = fp32.POS_INF if index % 5 else fp32.from_float(45.0)
            rays.append(rtu.Ray([fp32.from_float(x) for x in EYE], [fp32.from_float(x) for x in direction],
                                fp32.POS_ZERO, tmax, scene.ray_tag(index, 0x0100)))
    return rays


def make_case():
    mesh = scene.terrain(QUADS, QUADS, SIZE, SEED, waves=WAVES, alternate=ALTERNATE)
    blocks = scene.cluster(mesh, SEED)
    tree = scene.build_tree(blocks)
    return scene.Case("workload", tree, camera_rays(), base=0x10000, first_id=0, mesh=mesh)
