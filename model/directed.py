import math
from fractions import Fraction

import fp32
import bvh
import rtu
import scene

INF = float("inf")


# HELPERS

def bits(value):
    """Binary32 bits of a number that must be exact."""
    if isinstance(value, Raw):
        return value.bits
    result = fp32.from_float(float(value))
    if value == value and abs(value) != INF and fp32.is_finite(result):
        assert fp32.to_fraction(result) == Fraction(value), f"{value} is not exact in binary32"
    return result


def rounded(value):
    """Binary32 bits of a number rounded to nearest."""
    if isinstance(value, Raw):
        return value.bits
    return fp32.from_float(float(value))


class Raw:
    def __init__(self, value):
        self.bits = value


def point(p):
    """Vertex bits: exact values stay, others are snapped to a grid of 2^-12 so blocks encode exactly."""
    result = []
    for x in p:
        if isinstance(x, Raw):
            result.append(x.bits)
            continue
        exact = fp32.from_float(float(x))
        if fp32.to_fraction(exact) == Fraction(x):
            result.append(exact)
        else:
            result.append(scene.snap(x, -12))
    return tuple(result)


def block(triangles, first_id=None):
    """A leaf block from world-space triangles, vertices in order of first use."""
    vertices = []
    for tri in triangles:
        for p in tri:
            q = point(p)
            if q not in vertices:
                vertices.append(q)
    index = {v: j for j, v in enumerate(vertices)}
    result = bvh.Block(vertices, [tuple(index[point(p)] for p in tri) for tri in triangles])
    result.fixed_id = first_id
    return result


def node(*children):
    return bvh.Node(list(children))


def ray(origin, direction, tag, tmin=0.0, tmax=INF):
    return rtu.Ray([rounded(x) for x in origin], [rounded(x) for x in direction], rounded(tmin), rounded(tmax), tag)


def quad(x0, x1, y0, y1, z, flip=False):
    """Two triangles of an axis-aligned rectangle at constant z, diagonal from (x0,y0) to (x1,y1)."""
    a, b, c, d = (x0, y0, z), (x1, y0, z), (x1, y1, z), (x0, y1, z)
    if flip:
        return [(a, b, d), (b, c, d)]
    return [(a, b, c), (a, c, d)]


def slab_pair(z0, z1):
    """Two triangles off the z axis that give a leaf a box over [-1, 1]^2 x [z0, z1] but leave the
    inside of [-0.875, 1]^2 clear."""
    return [((-1, -1, z0), (1, -1, z0), (1, -0.875, z1)), ((-1, -1, z0), (-1, 1, z1), (-0.875, 1, z0))]


class Tags:
    def __init__(self, salt):
        self.salt = salt
        self.count = 0

    def __call__(self):
        tag = scene.ray_tag(self.count, self.salt)
        self.count += 1
        return tag


# R1: SHARED EDGES ON LEAF-BOX BOUNDARIES

def r1_shared_edge():
    # wall at z = 7: leaf A over x in [-3, -1], leaf B over [-1, 1], leaf C over [-1, 1] x [1, 2],
    # leaf D over [1, 3]; every leaf box is flat at z = 7
    wall_a = quad(-3, -1, -1, 0, 7) + quad(-3, -1, 0, 1, 7, flip=True)
    wall_b = quad(-1, 1, -1, 0, 7, flip=True) + quad(-1, 1, 0, 1, 7)
    wall_c = quad(-1, 1, 1, 2, 7, flip=True)
    wall_d = quad(1, 3, -1, 0, 7) + quad(1, 3, 0, 1, 7, flip=True)
    tree = node(node(block(wall_a), block(wall_b)), node(block(wall_c), block(wall_d)))

    tags = Tags(0x1100)
    rays = []
    expect = {}

    def aim(origin, target, scale=None):
        direction = [target[a] - origin[a] for a in range(3)]
        if scale is None:
            scale = direction[2]
        expect[len(rays)] = "hit"
        rays.append(ray(origin, [x / scale for x in direction], tags()))

    # aimed at (-1, 0.07, 7) and other points of the shared edge x = -1
    for y in (0.07, 0.5, -0.3, 0.93, -0.999, 0.0, 1.0 / 3.0):
        aim((0, 0, 0), (-1, y, 7))
    # the shared edge x = 1 between B and D, and y = 1 between B and C
    for y in (0.25, -0.6, 0.0):
        aim((0, 0, 0), (1, y, 7))
    for x in (-0.5, 0.3, 0.0):
        aim((0, 0, 0), (x, 1, 7))
    # corners of the wall's outline, which may miss
    for x in (-1.0, 1.0):
        aim((0, 0, 0), (x, 1, 7))
        del expect[len(rays) - 1]
    # diagonals inside a leaf, from an offset origin
    for target in ((-2, -0.5, 7), (0, 0.5, 7), (-0.5, 1.5, 7), (2, 0, 7), (-1.5, 0.25, 7)):
        aim((0.3, -0.2, -1), target)
    # oblique rays from the side, direction not scaled to unit z
    for target in ((-1, 0.4, 7), (1, -0.2, 7), (0.25, 1, 7)):
        aim((2.5, 1.5, 3), target, scale=4)
    # a ray from behind the wall
    expect[len(rays)] = "hit"
    rays.append(ray((-1, 0.2, 12), (0, 0, -1), tags()))
    return scene.Case("r1_shared_edge", tree, rays, base=0x2000, first_id=0x100, expect_ids=expect)


# R1: COPLANAR TRIANGLES WITH EQUAL T

def r1_coplanar():
    # each pair overlaps in the plane z = 5 (or the tilted plane z = 5 + x / 4), one triangle per leaf;
    # in the first and third pairs the larger id sits in child 0
    pair_0 = [((-2, -1, 5), (0, -1, 5), (-1, 1, 5))], [((-2, 1, 5), (-1, -1, 5), (0, 1, 5))]
    pair_1 = [((1, -1, 5), (3, -1, 5), (2, 1, 5))], [((1, 1, 5), (2, -1, 5), (3, 1, 5))]
    tilt = lambda x, y: (x, y, 5 + x / 4)
    pair_2 = [(tilt(-1, 2), tilt(1, 2), tilt(0, 4))], [(tilt(-1, 4), tilt(0, 2), tilt(1, 4))]
    a0 = block(pair_0[0], first_id=0x31)
    b0 = block(pair_0[1], first_id=0x30)
    a1 = block(pair_1[0], first_id=0x40)
    b1 = block(pair_1[1], first_id=0x41)
    a2 = block(pair_2[0], first_id=0x52)
    b2 = block(pair_2[1], first_id=0x50)
    # an exact duplicate of the first pair's triangle in the same leaf as another copy
    dup = block(pair_0[0] + pair_0[0], first_id=0x60)
    tree = node(node(a0, b0), node(b1, a1), node(a2, b2), dup)

    tags = Tags(0x1200)
    rays = []
    for target in ((-1, 0, 5), (-1.25, 0.5, 5), (-0.75, -0.25, 5), (2, 0, 5), (1.5, 0.5, 5), (2.5, -0.5, 5)):
        rays.append(ray((target[0], target[1], 0), (0, 0, 1), tags()))
        rays.append(ray((0.5, 0.25, -2), [target[a] - (0.5, 0.25, -2)[a] for a in range(3)], tags()))
    for x, y in ((0, 3), (-0.25, 3.5), (0.25, 2.5)):
        rays.append(ray((x, y, 0), (0, 0, 1), tags()))
        rays.append(ray((x, y, 10), (0, 0, -1), tags()))
    expect = {i: "hit" for i in range(len(rays))}
    return scene.Case("r1_coplanar", tree, rays, base=0x3000, expect_ids=expect)


# R2: A DEEPER NODE PUSHES FARTHER CHILDREN

def r2_far_deep():
    # root children P (2), Q (10), S (20); P's children P1 (2), P2 (30), P3 (40), P4 (50) with the
    # big triangle at z = 55; S also holds a small triangle at z = 21 around (0, 0.75)
    p1 = block(slab_pair(2, 3))
    p2 = block(slab_pair(30, 31))
    p3 = block(slab_pair(40, 41))
    p4 = block(slab_pair(50, 51) + [((-1, -1, 55), (3, -1, 55), (-1, 3, 55))])
    q = block(slab_pair(10, 11) + [((0.5, -0.5, 10.5), (0.9, -0.5, 10.5), (0.7, -0.9, 10.5))])
    s = block(slab_pair(20, 21) + [((-0.2, 0.6, 21), (0.2, 0.6, 21), (0, 0.9, 21))])
    tree = node(node(p1, p2, p3, p4), q, s)

    tags = Tags(0x1300)
    rays = [
        ray((0, 0, 0), (0, 0, 1), tags()),
        ray((0, 0.75, 0), (0, 0, 1), tags()),
        ray((0.7, -0.7, 0), (0, 0, 1), tags()),
        ray((0, -0.3, -1), (0, 0, 1), tags()),
        ray((0.01, 0.02, -0.5), (0.0001, -0.0002, 1), tags()),
        ray((0, 0.7, 0), (0, 0.001, 1), tags()),
        ray((0, 0, 0), (0, 0, 1), tags(), tmax=54),
        ray((0, 0, 0), (0, 0, 1), tags(), tmax=55),
    ]
    expect = {0: "hit", 1: "hit", 2: "hit", 6: "miss", 7: "hit"}
    return scene.Case("r2_far_deep", tree, rays, base=0x4000, first_id=0x200, expect_ids=expect)


# R4: FIRST TRIANGLE'S VERTICES AT THE END OF THE BLOCK

def r4_late_vertices():
    grid = [(x, y, 4 + 0.125 * x - 0.0625 * y) for y in (0, 1) for x in (0, 1, 2, 3)]
    strip = [(grid[0], grid[5], grid[4]), (grid[0], grid[1], grid[5]), (grid[1], grid[6], grid[5]),
             (grid[1], grid[2], grid[6]), (grid[2], grid[7], grid[6]), (grid[2], grid[3], grid[7])]

    def arranged(triangles, first, z_shift, x_shift):
        moved = [tuple((p[0] + x_shift, p[1], p[2] + z_shift) for p in tri) for tri in triangles]
        vertices = []
        for tri in moved:
            for p in tri:
                if point(p) not in vertices:
                    vertices.append(point(p))
        first_vertices = [point(p) for p in moved[0]]
        others = [v for v in vertices if v not in first_vertices]
        order_list = [None] * len(vertices)
        for slot, v in zip(first, first_vertices):
            order_list[slot] = v
        rest = iter(others)
        order_list = [v if v is not None else next(rest) for v in order_list]
        index = {v: j for j, v in enumerate(order_list)}
        return bvh.Block(order_list, [tuple(index[point(p)] for p in tri) for tri in moved])

    first = arranged(strip, (0, 6, 7), 0, 0)
    second = arranged(strip, (7, 6, 5), 0.5, 4)
    third = arranged(list(reversed(strip)), (5, 7, 3), 1, -4)
    tree = node(first, second, third)

    tags = Tags(0x1400)
    rays = []
    for x_shift in (0, 4, -4):
        for x, y in ((0.6, 0.8), (1.5, 0.5), (2.2, 0.3), (0.2, 0.1)):
            rays.append(ray((x + x_shift, y, 0), (0, 0, 1), tags()))
        rays.append(ray((x_shift - 1.0, -0.5, 0), (0.5, 0.25, 1), tags()))
    expect = {i: "hit" for i in range(len(rays))}
    return scene.Case("r4_late_vertices", tree, rays, base=0x5000, first_id=0x400, expect_ids=expect)


# R5: AXIS RAYS AND ZERO DIRECTION COMPONENTS

def cube(lo, size=1):
    x0, y0, z0 = lo
    x1, y1, z1 = x0 + size, y0 + size, z0 + size
    c = [(x, y, z) for z in (z0, z1) for y in (y0, y1) for x in (x0, x1)]
    faces = [(0, 2, 3, 1), (4, 5, 7, 6), (0, 1, 5, 4), (2, 6, 7, 3), (0, 4, 6, 2), (1, 3, 7, 5)]
    triangles = []
    for a, b, cc, d in faces:
        triangles.append((c[a], c[b], c[cc]))
        triangles.append((c[a], c[cc], c[d]))
    return [block(triangles[:6]), block(triangles[6:])]


def r5_axis_rays():
    c0 = cube((0, 0, 0))
    c1 = cube((2, 0, 0))
    c2 = cube((0, 2, 0))
    c3 = cube((0, 0, -3))
    tree = node(node(*c0), node(*c1), node(*c2), node(*c3))

    tags = Tags(0x1500)
    rays = []
    units = [(1, 0, 0), (-1, 0, 0), (0, 1, 0), (0, -1, 0), (0, 0, 1), (0, 0, -1)]
    # inside the first cube, outside on each axis, and exactly on box planes
    for d in units:
        rays.append(ray((0.5, 0.5, 0.5), d, tags()))
    for d in units:
        start = tuple(0.5 - 6 * d[a] for a in range(3))
        rays.append(ray(start, d, tags()))
    for axis, d in enumerate(units):
        start = [0.5 - 6 * d[a] for a in range(3)]
        start[(axis // 2 + 1) % 3] = 1.0
        rays.append(ray(start, d, tags()))
    on_planes = [((0, 0.5, -6), (0, 0, 1)), ((1, 0.5, -6), (0, 0, 1)), ((0, 0, -6), (0, 0, 1)),
                 ((1, 1, 6), (0, 0, -1)), ((1.5, 0.5, 0.5), (1, 0, 0)), ((2, 0.5, -6), (0, 0, 1)),
                 ((0.5, 2, -6), (0, 0, 1)), ((0.5, 1.5, 0), (0, 0, 1)), ((0.5, 0.5, -2), (0, 0, -1)),
                 ((0.5, 0.5, -2), (0, 0, 1)), ((0.5, 0.25, -0.5), (0, 0, 1)), ((-6, 0, 0), (1, 0, 0))]
    for origin, d in on_planes:
        rays.append(ray(origin, d, tags()))
    # subnormal and flushed direction components
    sub = Raw(0x00000001)
    nsub = Raw(0x80400000)
    big_sub = Raw(0x007FFFFF)
    rays.append(ray((0.5, 0.5, -6), (sub, nsub, 1), tags()))
    rays.append(ray((0.5, -6, 0.5), (big_sub, 1, Raw(0x80000000)), tags()))
    rays.append(ray((-6, 0.5, 0.5), (1, sub, sub), tags()))
    rays.append(ray((0.5, 0.5, 6), (nsub, big_sub, -1), tags()))
    rays.append(ray((2.5, 0.5, 6), (Raw(0x00800000), 0, -1), tags()))
    rays.append(ray((0.5, 0.5, -6), (0.25, 0.125, 1), tags()))
    return scene.Case("r5_axis_rays", tree, rays, base=0x6000, first_id=0x500)


# INFINITE EXTENT

def inf_tmax():
    wall = block(quad(-2, 2, -2, 2, 5))
    side = block([((3, -1, 4), (5, -1, 4), (4, 1, 6))])
    tree = node(wall, side)
    tags = Tags(0x1600)
    rays = [
        ray((0, 0, 0), (0, 0, 1), tags()),
        ray((0.5, -0.5, 0), (0, 0, 1), tags()),
        ray((0, 0, 0), (0.125, 0.25, 1), tags()),
        ray((0, 0, 0), (0, 0, 2), tags()),
        ray((0, 0, 0), (0, 0, -1), tags()),
        ray((10, 10, 0), (0, 0, 1), tags()),
        ray((0, 0, 0), (0, 0, 1), tags(), tmin=5),
        ray((0, 0, 0), (0, 0, 1), tags(), tmin=5.000001),
        ray((0, 0, 0), (0, 0, 1), tags(), tmax=5),
        ray((0, 0, 0), (0, 0, 1), tags(), tmax=4.999999),
        ray((0, 0, 0), (0, 0, 1), tags(), tmin=-INF),
        ray((4, 0, 0), (0, 0, 1), tags()),
        ray((0, 0, 10), (0, 0, -1), tags(), tmin=-100),
    ]
    expect = {0: "hit", 1: "hit", 2: "hit", 3: "hit", 4: "miss", 5: "miss", 6: "hit", 7: "miss", 8: "hit",
              9: "miss", 10: "miss", 11: "hit", 12: "hit"}
    return scene.Case("inf_tmax", tree, rays, base=0x7000, first_id=0x600, expect_ids=expect)


# INVALID RAYS

def invalid_rays():
    wall = block(quad(-2, 2, -2, 2, 5))
    tree = node(wall)
    tags = Tags(0x1700)
    nan = Raw(0x7FC00000)
    snan = Raw(0xFF800001)
    pinf = Raw(0x7F800000)
    ninf = Raw(0xFF800000)
    good_o = [0, 0, 0]
    good_d = [0, 0, 1]
    rays = []
    expect = {}

    def add(origin, direction, tmin=0.0, tmax=INF, wanted="miss"):
        expect[len(rays)] = wanted
        rays.append(ray(origin, direction, tags(), tmin=tmin, tmax=tmax))

    add(good_o, good_d, wanted="hit")
    for field in range(8):
        for value in (nan, snan):
            o = list(good_o)
            d = list(good_d)
            tmin, tmax = 0.0, INF
            if field < 3:
                o[field] = value
            elif field < 6:
                d[field - 3] = value
            elif field == 6:
                tmin = value
            else:
                tmax = value
            add(o, d, tmin, tmax)
    for a in range(3):
        for value in (pinf, ninf):
            o = list(good_o)
            o[a] = value
            add(o, good_d)
            d = list(good_d)
            d[a] = value
            add(good_o, d)
    add(good_o, good_d, tmin=pinf)
    add(good_o, good_d, tmin=ninf)
    add(good_o, [0, 0, 0])
    add(good_o, [Raw(0x80000000), Raw(0x80000000), Raw(0x80000000)])
    add(good_o, [Raw(0x00000001), Raw(0x807FFFFF), Raw(0x00400000)])
    add([Raw(0x00000005), 0, 0], good_d, wanted="hit")
    add(good_o, good_d, tmax=ninf)
    add(good_o, good_d, tmin=6, tmax=4)
    add(good_o, good_d, wanted="hit")
    return scene.Case("invalid_rays", tree, rays, base=0x8000, first_id=0x700, expect_ids=expect)


# LARGE FLOOR BESIDE A NEAR TRIANGLE

def floor_large():
    floor = block([((-1000, 0, -1000), (1000, 0, -1000), (0, 0, 1000))])
    z = Raw(fp32.from_float(0.99998))
    near = block([((-0.5, -0.5, z), (0.5, -0.5, z), (0, 0.5, z))])
    other = block([((-0.5, -0.5, z), (0, 0.5, z), (0.5, -0.5, z))])
    tree = node(floor, node(near), node(node(other)))
    tags = Tags(0x1800)
    rays = [
        ray((0, 0.001, 0), (0, -0.001, 1), tags()),
        ray((0, 0.001, 0), (0, -0.0009, 1), tags()),
        ray((0, 0.0001, 0), (0, -0.0001, 1), tags()),
        ray((0.1, 0.001, 0), (0, -0.001, 1), tags()),
        ray((0, 0.001, 0), (0, -0.002, 1), tags()),
        ray((0, 0.001, 0), (0.001, -0.001, 1), tags()),
        ray((300, 5, -200), (0, -1, 0), tags()),
        ray((0, 0.001, 0), (0, -1, 0), tags()),
        ray((0, 0.001, 2), (0, -0.001, -1), tags()),
    ]
    expect = {i: "hit" for i in range(len(rays))}
    return scene.Case("floor_large", tree, rays, base=0x9000, first_id=0x800, expect_ids=expect)


# SHARED VERTICES OF A FAN

def tie_vertex():
    center = (0.5, 0.25, 6)
    ring = [(2.5, 0.25, 6), (1.5, 2.25, 6.5), (-0.5, 2.25, 6), (-1.5, 0.25, 5.5), (-0.5, -1.75, 6),
            (1.5, -1.75, 6.25)]
    fan = [(center, ring[i], ring[(i + 1) % 6]) for i in range(6)]
    # half of the fan in each leaf, one leaf with the opposite winding
    left = block(fan[:3])
    right = block([(t[0], t[2], t[1]) for t in fan[3:]])
    tree = node(left, right)
    tags = Tags(0x1900)
    rays = []
    expect = {}
    # the last ones have their largest component on x or y, so the fan is seen at a steep angle
    directions = [(0, 0, 1), (0.25, -0.375, 1), (-0.5, 0.125, 1), (0.0625, 0.5, 0.5), (-1, -1, 2),
                  (1, 0.25, 0.75), (-1, 0.5, 0.875), (0.5, 1, 0.75), (-0.25, -1, 0.625), (1, -0.5, -0.75)]
    for d in directions:
        origin = tuple(center[a] - 4 * d[a] for a in range(3))
        expect[len(rays)] = "hit"
        rays.append(ray(origin, d, tags()))
    for r in ring[:3]:
        origin = (r[0] - 1, r[1] - 0.5, r[2] - 4)
        rays.append(ray(origin, (1 / 4, 0.5 / 4, 1), tags()))
    for d in ((0.25, 0.25, 1), (-0.125, 0.375, 1)):
        for r in ring[3:]:
            origin = tuple(r[a] - 2 * d[a] for a in range(3))
            rays.append(ray(origin, d, tags()))
    # the center from behind
    expect[len(rays)] = "hit"
    rays.append(ray((0.5, 0.25, 9), (0, 0, -1), tags()))
    return scene.Case("tie_vertex", tree, rays, base=0xA000, first_id=0x900, expect_ids=expect)


# RESTARTS IN A DEEP CHAIN

def deep_restart(levels=24):
    # a chain of inner nodes from level 0 to level 23; the next node is always the nearest child,
    # and the levels listed here add three farther leaves, so the stack overflows near the root and
    # again near the bottom, and the far leaves are found by restarts
    pushing = (0, 1, 2, 11, 20, 21, 22, 23)
    hits = {(0, 0): 0.0, (0, 2): 0.0, (1, 1): -0.7, (21, 2): 0.7, (11, 0): -0.35}
    subtree = block(slab_pair(1, 2))
    for level in range(levels - 1, -1, -1):
        children = [subtree]
        if level in pushing:
            for i in range(3):
                z0 = 100 + 40 * (levels - level) + 10 * i
                triangles = slab_pair(z0, z0 + 1)
                if (level, i) in hits:
                    y = hits[(level, i)]
                    triangles = triangles + [((-0.15, y - 0.1, z0 + 0.5), (0.15, y - 0.1, z0 + 0.5),
                                              (0, y + 0.2, z0 + 0.5))]
                children.append(block(triangles))
        subtree = node(*children)
    tree = subtree
    tags = Tags(0x1A00)
    rays = [
        ray((0, 0, 0), (0, 0, 1), tags()),
        ray((0, -0.7, 0), (0, 0, 1), tags()),
        ray((0, 0.7, 0), (0, 0, 1), tags()),
        ray((0, 0.3, 0), (0, 0, 1), tags()),
        ray((0.01, -0.35, 0), (0.00001, 0, 1), tags()),
        ray((0, 0, 0), (0, 0, 1), tags(), tmax=200),
    ]
    expect = {0: "hit", 1: "hit", 2: "hit", 3: "miss", 4: "hit", 5: "miss"}
    return scene.Case("deep_restart", tree, rays, base=0xB000, first_id=0xA00, expect_ids=expect)


# LATENCY: ROOT TO LEAF AND ROOT TO INNER TO LEAF

def lat_node_tri():
    near = block([((-1, -1, 4), (1, -1, 4), (0, 1, 4))])
    # the far leaf's only triangle uses vertices 0, 6 and 7 of a full block
    corners = [(5, -1, 8), (7, -1, 8), (6, 1, 8)]
    spare = [(5.25, 0, 8.5), (6.75, 0, 8.5), (6, 0.5, 9), (5.5, -0.5, 9), (6.5, -0.5, 9)]
    far = bvh.Block([point(p) for p in corners[:1] + spare + corners[1:]], [(0, 6, 7)])
    tree = node(near, node(far))
    tags = Tags(0x1B00)
    rays = [
        ray((0, 0, 0), (0, 0, 1), tags()),
        ray((6, 0, 0), (0, 0, 1), tags()),
        ray((0, -0.5, 0), (0, 0, 1), tags()),
        ray((6, -0.5, 0), (0, 0, 1), tags()),
    ]
    expect = {i: "hit" for i in range(len(rays))}
    return scene.Case("lat_node_tri", tree, rays, base=0xC000, first_id=0xB00, expect_ids=expect)


# DECOMPRESSION WITH ROUNDING

def leaf_rounding():
    # offsets that do not land on the anchor's grid, so decompression rounds (ties included), a
    # positive exponent, a repeated index and a collinear triangle (det = 0)
    big = bvh.encoded_block(
        (bits(1048576.0), rounded(0.1), rounded(-0.7)), -4,
        [(1, -16, -16), (3, 16, -16), (-5, 0, 16), (7, 17, 17), (-1, -17, 15), (0, 0, 0), (2, 5, -3),
         (4, 10, -6)],
        [(0, 1, 2), (1, 3, 2), (0, 2, 4), (5, 5, 6), (5, 6, 7), (4, 3, 0)])
    coarse = bvh.encoded_block(
        (bits(-3.0), bits(2.0), rounded(40.3)), 3,
        [(-1, -1, 0), (3, -1, 1), (-1, 3, -1), (1, 1, 5)],
        [(0, 1, 2), (1, 3, 2)])
    tree = node(big, node(coarse))
    tags = Tags(0x1C00)
    start = 1048576.0 - 8
    rays = [
        ray((start, -0.4, -0.5), (1, 0, 0), tags()),
        ray((start, 0.3, -0.2), (1, 0, 0), tags()),
        ray((start, 0.55, 0.4), (1, 0.01, -0.02), tags()),
        ray((start, -0.9, -0.6), (1, 0, 0), tags()),
        ray((start, 0.1, -0.7), (1, 0, 0), tags()),
        ray((start, 0.4125, -0.8875), (1, 0, 0), tags()),
        ray((start, -0.2, 0.75), (1, -0.03, 0), tags()),
        ray((0, 0, 0), (0, 0, 1), tags()),
        ray((-5, 1, 0), (0, 0, 1), tags()),
        ray((-10, -2, 10), (0.25, 0.125, 1), tags()),
    ]
    return scene.Case("leaf_rounding", tree, rays, base=0xD000, first_id=0xFFFFFF00)


# RESTARTS AT EVERY MIDDLE LEVEL

def deep_middle(levels=24, copies=4):
    # the chain of deep_restart with far leaves pushed at levels 4 to 13, so that every level from 5 to
    # 14 holds dropped entries that only a restart reaches; each ray is sent four times, so that
    # every slot runs it
    pushing = tuple(range(4, 14))
    hits = {(4, 1): -0.75, (6, 2): -0.6, (7, 0): -0.45, (7, 2): -0.3, (8, 1): -0.15, (8, 2): 0.0, (9, 0): 0.15,
            (10, 2): 0.3, (12, 1): 0.45, (13, 0): 0.6}
    subtree = block(slab_pair(1, 2))
    for level in range(levels - 1, -1, -1):
        children = [subtree]
        if level in pushing:
            for i in range(3):
                z0 = 100 + 40 * (levels - level) + 10 * i
                triangles = slab_pair(z0, z0 + 1)
                if (level, i) in hits:
                    y = hits[(level, i)]
                    triangles = triangles + [((-0.15, y - 0.05, z0 + 0.5), (0.15, y - 0.05, z0 + 0.5),
                                              (0, y + 0.1, z0 + 0.5))]
                children.append(block(triangles))
        subtree = node(*children)
    tags = Tags(0x1E00)
    rays = []
    for y in sorted(hits.values()):
        for _ in range(copies):
            rays.append(ray((0, y, 0), (0, 0, 1), tags()))
    expect = {i: "hit" for i in range(len(rays))}
    return scene.Case("deep_middle", subtree, rays, base=0x20000, first_id=0xC00, expect_ids=expect)


# RAYS GRAZING CHILD BOX FACES

def box_graze(copies=4):
    # four walls in planes of constant x, stacked in z; with the node's z step of 0.5 the tops of
    # children 1 and 3 and the bottom of child 2 lie inside odd quantization steps, so rays parallel
    # to the x axis cross those children only in their outermost step
    spans = [(0.0, 30.25), (31.0, 60.25), (61.75, 90.5), (91.5, 100.25)]
    walls = []
    for c, (bottom, top) in enumerate(spans):
        x = 0.5 + 0.25 * c
        walls.append(block([((x, -1, bottom), (x, 1, bottom), (x, 1, top)),
                            ((x, -1, bottom), (x, 1, top), (x, -1, top))]))
    tree = node(*walls)
    tags = Tags(0x1F00)
    rays = []
    for bottom, top in spans:
        # inside the outermost steps, on both faces of each wall, and just above the top
        for z in (top - 0.125, bottom + 0.125, top, bottom, top + 0.0625):
            for _ in range(copies):
                rays.append(ray((-3, 0.25, z), (1, 0, 0), tags()))
            rays.append(ray((4, -0.5, z), (-1, 0, 0), tags()))
            rays.append(ray((-3, 0.25, z - 3 * 2 ** -12), (1, 0.03125, 2 ** -12), tags()))
    return scene.Case("box_graze", tree, rays, base=0x24000, first_id=0xD00)


# EDGE FUNCTIONS NEAR ZERO

def edge_cancel(per_edge=8):
    # pairs of triangles sharing the edge a-b, rotated so that the shared edge is W, V and U in turn;
    # the rays pass through points of that edge, so one edge function of the hit triangle is a few
    # units of the last place of its products
    a, b, c, d = (-1, -0.5, 5), (1.25, 0.75, 5.5), (0.25, 2, 6), (0.5, -2, 4.5)
    leaves = []
    edges = []
    for turn in range(3):
        shift = (4 * turn - 4, 0.5 * turn, 0.25 * turn)
        p = [tuple(v[i] + shift[i] for i in range(3)) for v in (a, b, c, d)]
        first = (p[0], p[1], p[2])
        second = (p[1], p[0], p[3])
        leaves.append(block([first[turn:] + first[:turn], second[turn:] + second[:turn]]))
        edges.append((p[0], p[1]))
    tree = node(*leaves)
    tags = Tags(0x2000)
    rays = []
    tilted = (0.1015625 * math.pi / 3, -0.0703125 * math.e / 2.5, 1.0)
    for start, end in edges:
        for k in range(per_edge):
            s = (k + 0.5 + 0.1 * math.sqrt(k + 2)) / (per_edge + 1)
            target = [start[i] + s * (end[i] - start[i]) for i in range(3)]
            rays.append(ray((target[0], target[1], 0), (0, 0, 1), tags()))
            rays.append(ray([target[i] - 5 * tilted[i] for i in range(3)], tilted, tags()))
    expect = {i: "hit" for i in range(len(rays))}
    return scene.Case("edge_cancel", tree, rays, base=0x28000, first_id=0xE00, expect_ids=expect)


# RECIPROCAL ROUNDING

def rcp_round():
    # right triangles with legs p and q units of 2^-11 seen along z, so that det is exactly -p q 2^-22;
    # for these p q the radix-4 recurrence of the reciprocal ends with a carry-save residual whose
    # sum and carry bits differ in every place from 14 to 25, so the rounding rests on the carry
    # from the low bits of the residual
    pairs = [(2057, 6139), (2079, 4042), (2100, 4388), (2163, 3918), (2200, 7491), (2265, 6802), (2276, 5318),
             (2301, 3848)]
    leaves = []
    rays = []
    tags = Tags(0x2100)
    for k, (p, q) in enumerate(pairs):
        x0 = -2.0 + 6 * (k % 4)
        y0 = -2.0 + 6 * (k // 4)
        anchor = (bits(x0), bits(y0), bits(4.0 + k))
        leaves.append(bvh.encoded_block(anchor, -11, [(0, 0, 0), (p, 0, 0), (0, q, 0)], [(0, 1, 2)]))
        for inset_x, inset_y in ((1, 1), (3, 2)):
            rays.append(ray((x0 + inset_x / 2048, y0 + inset_y / 2048, 0), (0, 0, 1), tags()))
    tree = node(node(*leaves[:4]), node(*leaves[4:]))
    expect = {i: "hit" for i in range(len(rays))}
    return scene.Case("rcp_round", tree, rays, base=0x2C000, first_id=0x1000, expect_ids=expect)


# LEAF EXPONENTS AT THE ENDS OF THEIR RANGE

def leaf_range():
    # exponent -128: offsets below 4 flush and the others vanish beside the anchor, so the block
    # collapses to its anchor and its triangles are degenerate
    collapsed = bvh.encoded_block(
        (bits(0.5), bits(0.25), bits(3.0)), -128,
        [(0, 0, 0), (1, 0, 0), (0, 1, 0), (0, 0, 1), (-1, -1, -1), (2, 3, -2), (32767, -32768, 4), (1, 1, 1)],
        [(0, 1, 2), (1, 3, 2), (4, 5, 6), (0, 6, 3), (7, 1, 3)])
    # exponent -127 on a zero anchor: vertices near 2^-126, whose edge products flush
    flushed = bvh.encoded_block(
        (fp32.POS_ZERO, fp32.POS_ZERO, bits(5.0)), -127,
        [(0, 0, 0), (2, 0, 0), (0, 2, 0), (3, -5, 0), (-4, 4, 0)],
        [(0, 1, 2), (1, 3, 2), (4, 0, 2)])
    # small and large exponents that still give finite edge functions, and the extreme offsets
    small = bvh.encoded_block(
        (fp32.POS_ZERO, fp32.POS_ZERO, bits(2.0)), -60,
        [(-30000, -30000, 0), (30000, -30000, 0), (0, 30000, 0)],
        [(0, 1, 2)])
    large = bvh.encoded_block(
        (bits(2.0 ** 56), fp32.POS_ZERO, bits(1.0)), 40,
        [(-30000, -30000, 0), (30000, -30000, 0), (0, 30000, 0)],
        [(0, 1, 2)])
    extreme = bvh.encoded_block(
        (bits(-3.0), bits(-3.0), bits(7.0)), -20,
        [(-32768, -32768, 0), (32767, -32768, -32768), (0, 32767, 32767)],
        [(0, 1, 2)])
    wall = block(quad(-4, 4, -4, 4, 9))
    tree = node(node(collapsed, flushed, small), node(large), node(extreme, wall))
    tags = Tags(0x2200)
    rays = [
        ray((0.5, 0.25, 0), (0, 0, 1), tags()),
        ray((-2, 0.25, 3), (1, 0, 0), tags()),
        ray((0.5, 0.25, 6), (0, 0, -1), tags()),
        ray((0, 0, 0), (0, 0, 1), tags()),
        ray((2.0 ** -47, -(2.0 ** -48), 0), (0, 0, 1), tags()),
        ray((2.0 ** 56 + 7 * 2.0 ** 40, 5 * 2.0 ** 40, 0), (0, 0, 1), tags()),
        ray((-3, -3, 0), (0, 0, 1), tags()),
        ray((-3 + 2 ** -8, -3 - 2 ** -9, 0), (0, 0, 1), tags()),
    ]
    expect = {0: "hit", 1: "miss", 2: "miss", 3: "hit", 4: "hit", 5: "hit", 6: "hit", 7: "hit"}
    return scene.Case("leaf_range", tree, rays, base=0x30000, first_id=0x1100, expect_ids=expect)


# NEGATIVE TMIN AND EMPTY EXTENTS

def tmin_edges():
    # a floor behind the origin at z = -3, a wall at z = 5 and, beside them, a triangle through the
    # origin of its rays
    behind = block(quad(-1, 1, -1, 1, -3))
    wall = block(quad(-2, 2, -2, 2, 5))
    through = block([((3, -1, 0), (5, -1, 0), (4, 1, 0))])
    tree = node(behind, wall, through)
    tags = Tags(0x2300)
    rays = []
    expect = {}

    def add(origin, direction, tmin, tmax, wanted):
        expect[len(rays)] = wanted
        rays.append(ray(origin, direction, tags(), tmin=tmin, tmax=tmax))

    up = (0, 0, 1)
    down = (0, 0, -1)
    middle = (0.25, 0.125, 0)
    add(middle, up, -10, INF, "hit")
    add(middle, up, -3, INF, "hit")
    add(middle, up, -2.999, INF, "hit")
    add(middle, up, 5, 5, "hit")
    add(middle, up, -3, -3, "hit")
    add(middle, up, 4, 4, "miss")
    add(middle, up, 5, 4, "miss")
    add(middle, up, -1, -0.0, "miss")
    add(middle, up, -5, -0.0, "hit")
    add(middle, up, -10, -3, "hit")
    add(middle, up, -10, -3.001, "miss")
    add(middle, down, -10, INF, "hit")
    add(middle, down, -5, -5, "hit")
    add(middle, (0.0625, -0.03125, 1), -4, INF, "hit")
    on_plane = (4, 0, 0)
    add(on_plane, up, 0.0, INF, "hit")
    add(on_plane, up, -0.0, INF, "hit")
    add(on_plane, down, 0.0, INF, "hit")
    add(on_plane, up, 2 ** -20, INF, "miss")
    add(on_plane, up, -(2 ** -20), 0.0, "hit")
    add(on_plane, (0.125, 0.0625, 1), 0.0, 0.0, "hit")
    return scene.Case("tmin_edges", tree, rays, base=0x34000, first_id=0x1200, expect_ids=expect)


# A RESTART AFTER A LATE LEAF HIT

def late_hit_restart(copies=8):
    # The root holds leaf Y near the origin, node X behind it and leaf Z off the ray, which makes the
    # root's z step 4, so X's box starts at 4.5 while its children start at 6. Y's last triangle hits
    # at 4.75, after X and X's first child have been tested, and X's first child pushes three leaves,
    # which drops two of X's children. The restart then reaches X with its recorded child index beyond
    # every child that the shortened extent leaves, and X is finished without a child.
    a, b, c, d, e = (-1, -1, 0.5), (1, -1, 0.5), (1, -0.875, 1.5), (-1, 1, 1.5), (-0.875, 1, 0.5)
    h1, h2, h3 = (-0.15, -0.1, 4.75), (0.15, -0.1, 4.75), (0, 0.2, 4.75)
    near = block([(a, b, c), (a, d, e), (a, b, h1), (a, b, h2), (b, c, h2), (a, d, h1), (d, e, h3), (h1, h2, h3)])
    first = node(*[block(slab_pair(6 + i, 6.5 + i)) for i in range(4)])
    behind = node(first, *[block(slab_pair(10 + i, 10.5 + i)) for i in range(3)])
    aside = block([((9, -1, 1000), (11, -1, 1000), (9, 1, 1001))])
    tree = node(near, behind, aside)
    tags = Tags(0x2400)
    rays = [ray((0, 0, 0), (0, 0, 1), tags()) for _ in range(copies)]
    expect = {i: "hit" for i in range(len(rays))}
    return scene.Case("late_hit_restart", tree, rays, base=0x38000, first_id=0x1300, expect_ids=expect)


# A POPPED NODE AT AN ODD LEVEL

def odd_level_pop(copies=8):
    # The root's nearest child is a leaf, so node N at level 1 is popped and not descended into. N's
    # first child pushes three leaves and drops N's two farther children, and the hit in the second of
    # them is found only by the restart that N's record at level 1 and its child's at level 2 give.
    near = block(slab_pair(1, 2))
    first = node(*[block(slab_pair(3 + i, 3.5 + i)) for i in range(4)])
    hit = [((-0.15, -0.1, 8.25), (0.15, -0.1, 8.25), (0, 0.2, 8.25))]
    popped = node(first, block(slab_pair(7, 7.5)), block(slab_pair(8, 8.5) + hit), block(slab_pair(9, 9.5)))
    tree = node(near, popped, block(slab_pair(12, 12.5)))
    tags = Tags(0x2500)
    rays = [ray((0, 0, 0), (0, 0, 1), tags()) for _ in range(copies)]
    expect = {i: "hit" for i in range(len(rays))}
    return scene.Case("odd_level_pop", tree, rays, base=0x3C000, first_id=0x1400, expect_ids=expect)


# A RAY THAT ENDS ON A LEAF AFTER A RESTART

def restart_leaf_end(copies=8):
    # The root's nearest child A pushes four leaves, which drops the root's farthest child L2. Leaf L1 is
    # popped last and is still tested when the restart reaches L2, which L1's hit then culls. The ray
    # ends with L1's last result, although node fetches of the restart follow L1's own.
    first = node(*[block(slab_pair(1 + i, 1.5 + i)) for i in range(4)])
    hit = [((-0.15, -0.1, 6), (0.15, -0.1, 6), (0, 0.2, 6))]
    tree = node(first, block(slab_pair(5, 5.5) + hit), block(slab_pair(10, 10.5)))
    tags = Tags(0x2600)
    rays = [ray((0, 0, 0), (0, 0, 1), tags()) for _ in range(copies)]
    expect = {i: "hit" for i in range(len(rays))}
    return scene.Case("restart_leaf_end", tree, rays, base=0x40000, first_id=0x1500, expect_ids=expect)


# A FAR CHILD KEPT BY ITS SHORT ENTRY

def short_entry_keep(groups=4):
    # Each pair node holds leaf A, entered first with its triangle at the far end of its box, and leaf B,
    # entered later and popped after A's hit, whose triangle is closer. B is tested only if its entry,
    # kept in BF16 on the stack, is at most A's hit distance, so an entry that comes out two binades high
    # culls B and the ray ends on A. The pairs differ in depth and size, which moves the leading one of
    # B's entry through the bit positions of the node scale.
    def moved(triangles, dx):
        return [tuple((p[0] + dx, p[1], p[2]) for p in tri) for tri in triangles]

    def small(z):
        return [((-0.25, -0.125, z), (0.25, -0.125, z), (0, 0.25, z))]

    depths = [0, 0.5, 2, 6, 13, 27, 60, 120, 0.25, 3, 9, 40, 1, 18, 80, 250]
    sizes = [1, 0.5, 0.25, 2, 1.5, 0.75, 3, 1.25, 0.125, 0.375, 4, 2.5, 0.0625, 6, 1.75, 8]
    pairs = []
    rays = []
    tags = Tags(0x2700)
    for k, (d, s) in enumerate(zip(depths, sizes)):
        dx = 3 * k
        first = block(moved(slab_pair(d + s, d + 6 * s) + small(d + 5.5 * s), dx))
        second = block(moved(slab_pair(d + 4 * s, d + 5 * s) + small(d + 4.5 * s), dx))
        pairs.append(node(first, second))
        rays.append(ray((dx, 0, 0), (0, 0, 1), tags()))
    tree = node(*[node(*pairs[4 * g:4 * g + 4]) for g in range(groups)])
    expect = {i: "hit" for i in range(len(rays))}
    return scene.Case("short_entry_keep", tree, rays, base=0x44000, first_id=0x1600, expect_ids=expect)


# A SMALL ENTRY UNDER A LARGE NODE SCALE

def short_entry_far(groups=4):
    # As in short_entry_keep, but each pair node also holds leaf C far along the ray and beside it, which
    # makes the node's scale 2^5.5 to 2^13 times B's entry. B's entry then has its leading one low in the
    # fixed-point word, where the BF16 conversion counts many leading zeros.
    def moved(triangles, dx):
        return [tuple((p[0] + dx, p[1], p[2]) for p in tri) for tri in triangles]

    def small(z):
        return [((-0.25, -0.125, z), (0.25, -0.125, z), (0, 0.25, z))]

    pairs = []
    rays = []
    tags = Tags(0x2800)
    for k in range(16):
        far = round(4 * 2 ** (5.5 + k / 2))
        dx = 3 * k
        first = block(moved(slab_pair(1, 6) + small(5.5), dx))
        second = block(moved(slab_pair(4, 5) + small(4.5), dx))
        beside = block(moved([((0.5, 0.5, far), (0.75, 0.5, far), (0.5, 0.75, far))], dx))
        pairs.append(node(first, second, beside))
        rays.append(ray((dx, 0, 0), (0, 0, 1), tags()))
    tree = node(*[node(*pairs[4 * g:4 * g + 4]) for g in range(groups)])
    expect = {i: "hit" for i in range(len(rays))}
    return scene.Case("short_entry_far", tree, rays, base=0x48000, first_id=0x1700, expect_ids=expect)


# LEAVES OF RAYS WITH DIFFERENT SHEAR BACK TO BACK

def sheared_z_with(ray, vertex, sz):
    """A vertex sheared into the ray's space with sz in place of the ray's own Sz."""
    a = [fp32.fsub(vertex[i], ray.origin[i]) for i in range(3)]
    x = fp32.fsub(a[ray.kx], fp32.fmul(ray.sx, a[ray.kz]))
    y = fp32.fsub(a[ray.ky], fp32.fmul(ray.sy, a[ray.kz]))
    return x, y, fp32.fmul(sz, a[ray.kz])


def shear_switch(copies=8):
    # Four kinds of ray with pairwise different Sz, two on kz = z (Sz 1 and 1/2.5), one on x and one on
    # -y, each with its own leaf under the root, sent in turn so that their leaves start back to back in
    # different slots. Each leaf's last triangle is the ray's closest hit, on the near face of a box
    # whose far face is also hit. Its t comes from the z terms, which read the ray's Sz at t = 6 of
    # that triangle. The case is built so that every ray's t changes if its last triangle took the Sz
    # of any other kind.
    kinds = [
        ((0, 0, 0), (0.125, -0.0625, 1), (0, 1)),
        ((20, 0, 0), (-0.1875, 0.125, 2.5), (0, 1)),
        ((0, 20, 0), (1.5, 0.25, -0.125), (1, 2)),
        ((0, 0, 30), (0.0625, -3, 0.375), (2, 0)),
    ]
    spots = [(0.3, -0.45), (0.5, -0.1), (0.7, -0.8), (0.1, -0.3), (0.85, 0.6), (-0.5, -0.75), (0.2, -0.9),
             (0.6, 0.25)]
    leaves = []
    for k, (origin, direction, (p, q)) in enumerate(kinds):
        near = 4.375 + 0.5 * k
        far = near + 1.125

        def corner(s, dp, dq):
            v = [origin[a] + s * direction[a] for a in range(3)]
            v[p] += dp
            v[q] += dq
            return tuple(v)
        n = {c: corner(near, *c) for c in ((-1, -1), (1, -1), (1, 1), (-1, 1))}
        f = {c: corner(far, *c) for c in ((-1, -1), (1, -1), (1, 1), (-1, 1))}
        # far face, two side faces, near face; the last triangle holds every ray of its kind
        triangles = [(f[-1, -1], f[1, 1], f[-1, 1]), (f[-1, -1], f[1, -1], f[1, 1]),
                     (n[-1, 1], f[-1, 1], f[1, 1]), (n[-1, 1], f[1, 1], n[1, 1]),
                     (n[-1, -1], f[-1, -1], f[-1, 1]), (n[-1, -1], f[-1, 1], n[-1, 1]),
                     (n[-1, -1], n[1, 1], n[-1, 1]), (n[-1, -1], n[1, -1], n[1, 1])]
        leaves.append(block(triangles, first_id=0x1800 + 8 * k))
    tree = node(*leaves)

    tags = Tags(0x2900)
    rays = []
    expect = {}
    for j in range(copies):
        for k, (origin, direction, (p, q)) in enumerate(kinds):
            start = list(origin)
            start[p] += spots[j][0]
            start[q] += spots[j][1]
            expect[len(rays)] = 0x1800 + 8 * k + 7
            rays.append(ray(start, direction, tags()))

    sz = [rays[k].sz for k in range(len(kinds))]
    assert len(set(sz)) == len(kinds), "Sz must differ between kinds"
    for i, r in enumerate(rays):
        leaf = leaves[i % len(kinds)]
        last = [leaf.decoded[j] for j in leaf.triangles[7]]
        _, t, _, _ = rtu.triangle_test(*[sheared_z_with(r, v, r.sz) for v in last])
        for other in sz:
            if other != r.sz:
                hit, wrong, _, _ = rtu.triangle_test(*[sheared_z_with(r, v, other) for v in last])
                assert not hit or wrong != t, f"ray {i}: t does not depend on Sz"
    return scene.Case("shear_switch", tree, rays, base=0x4C000, expect_ids=expect)


# T AT THE TOP OF THE FINITE RANGE

def far_t_value(ray, vertices):
    """T of a triangle for a ray, from the model's own steps."""
    a, b, c = [rtu.shear(ray, v) for v in vertices]
    u_edge = fp32.exact_dpp(c[0], b[1], c[1], b[0])
    v_edge = fp32.exact_dpp(a[0], c[1], a[1], c[0])
    w_edge = fp32.exact_dpp(b[0], a[1], b[1], a[0])
    return fp32.fadd(fp32.fadd(fp32.fmul(u_edge, a[2]), fp32.fmul(v_edge, b[2])), fp32.fmul(w_edge, c[2]))


def far_t():
    # Each ray meets one triangle far along it, whose T = fadd(fadd(U Az, V Bz), W Cz) lands in the top
    # binade of FP32 (biased exponent 254): at 2^127, at 1.5 x 2^127 and at the largest finite value,
    # on rays along each axis in both directions and on a sheared ray. t = fmul(T, rcp(det)) is then
    # finite and the hit is kept. One triangle has T in the binade below, and two rays end at t itself
    # or just before it.
    kinds = [
        # origin, direction, distance s, half width, T's biased exponent and fraction
        ((0, 0, 0), (0, 0, 1), 2.0 ** 65, 2.0 ** 30, (254, 0)),
        ((2.0 ** 34, 0, 0), (0, 0, 1), 1.5 * 2.0 ** 65, 2.0 ** 30, (254, 0x400000)),
        ((-(2.0 ** 34), 0, 0), (0, 0, 1), (2 - 2.0 ** -23) * 2.0 ** 65, 2.0 ** 30, (254, 0x7FFFFF)),
        ((0, 2.0 ** 34, 0), (1, 0, 0), 2.0 ** 65, 2.0 ** 30, (254, 0)),
        ((0, 0, 2.0 ** 34), (0, -1, 0), 1.25 * 2.0 ** 65, 2.0 ** 30, (254, 0x200000)),
        ((0, -(2.0 ** 34), 0), (0, 0, -1), 1.75 * 2.0 ** 65, 2.0 ** 30, (254, 0x600000)),
        ((2.0 ** 34, 2.0 ** 34, 0), (0.25, -0.125, 1), 2.0 ** 55, 2.0 ** 35, (254, 0)),
        ((-(2.0 ** 34), -(2.0 ** 34), 0), (0, 0, 1), 2.0 ** 64, 2.0 ** 30, (253, 0)),
    ]
    leaves = []
    geometry = []
    for k, (origin, direction, s, half, _) in enumerate(kinds):
        axis = max(range(3), key=lambda a: (abs(direction[a]), a))
        p, q = [a for a in range(3) if a != axis]

        def corner(dp, dq):
            v = [origin[a] + s * direction[a] for a in range(3)]
            v[p] += dp
            v[q] += dq
            return tuple(v)
        triangle = (corner(-half, -half), corner(half, -half), corner(0, half))
        leaves.append(block([triangle], first_id=0x1900 + k))
        geometry.append(triangle)
    tree = node(node(*leaves[:4]), node(*leaves[4:]))

    tags = Tags(0x2A00)
    rays = []
    expect = {}
    for k, (origin, direction, s, _, (exponent, fraction)) in enumerate(kinds):
        expect[len(rays)] = 0x1900 + k
        rays.append(ray(origin, direction, tags()))
        big_t = far_t_value(rays[-1], [point(v) for v in geometry[k]])
        assert (big_t >> 23) & 0xFF == exponent and big_t & 0x7FFFFF == fraction, f"kind {k}: T {big_t:08x}"
    # t = 2^65 on the first triangle against tmax: equal is a hit, the next value down a miss
    expect[len(rays)] = 0x1900
    rays.append(ray(kinds[0][0], kinds[0][1], tags(), tmax=2.0 ** 65))
    expect[len(rays)] = "miss"
    rays.append(ray(kinds[0][0], kinds[0][1], tags(), tmax=Raw(0x5FFFFFFF)))
    return scene.Case("far_t", tree, rays, base=0x50000, expect_ids=expect)


def make_cases():
    return [r1_shared_edge(), r1_coplanar(), r2_far_deep(), r4_late_vertices(), r5_axis_rays(), inf_tmax(),
            invalid_rays(), floor_large(), tie_vertex(), deep_restart(), leaf_rounding(), lat_node_tri(),
            deep_middle(), box_graze(), edge_cancel(), rcp_round(), leaf_range(), tmin_edges(), late_hit_restart(),
            odd_level_pop(), restart_leaf_end(), short_entry_keep(), short_entry_far(), shear_switch(),
            far_t()]
