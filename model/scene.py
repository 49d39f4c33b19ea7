import math
import random
from fractions import Fraction

import fp32
import bvh


def snap(value, grid_exponent):
    """Nearest multiple of 2^grid_exponent as binary32 bits (exact for the scenes used here)."""
    step = Fraction(2) ** grid_exponent
    q = round(Fraction(value) / step)
    bits = fp32.round_fraction(q * step) if q else fp32.POS_ZERO
    assert fp32.to_fraction(bits) == q * step
    return bits


class Mesh:
    def __init__(self):
        self.vertices = []
        self.triangles = []
        self.index = {}

    def vertex(self, bits):
        bits = tuple(fp32.POS_ZERO if fp32.is_zero(b) else b for b in bits)
        if bits not in self.index:
            self.index[bits] = len(self.vertices)
            self.vertices.append(bits)
        return self.index[bits]

    def triangle(self, p0, p1, p2):
        self.triangles.append((self.vertex(p0), self.vertex(p1), self.vertex(p2)))


# TERRAIN

def terrain(quads_x, quads_z, size, seed, grid_exponent=-10, waves=None, alternate=False):
    """Displaced height field on a regular grid, windings and diagonals varied by seed."""
    rng = random.Random(seed)
    if waves is None:
        waves = [(0.15, 0.6, 0.4, 1.6, 6)]
    waves = [(rng.uniform(f0, f1) * rng.choice((-1, 1)), rng.uniform(f0, f1), rng.uniform(0, 2 * math.pi), rng.uniform(a0, a1))
             for f0, f1, a0, a1, n in waves for _ in range(n)]
    mesh = Mesh()
    points = {}
    for i in range(quads_x + 1):
        for k in range(quads_z + 1):
            x = -size + 2 * size * i / quads_x
            z = -size + 2 * size * k / quads_z
            y = sum(amplitude * math.sin(fx * x + fz * z + phase) for fx, fz, phase, amplitude in waves)
            points[(i, k)] = (snap(x, grid_exponent), snap(y, grid_exponent), snap(z, grid_exponent))
    for i in range(quads_x):
        for k in range(quads_z):
            p00, p10, p01, p11 = points[(i, k)], points[(i + 1, k)], points[(i, k + 1)], points[(i + 1, k + 1)]
            if (rng.random() < 0.5) if not alternate else ((i + k) % 2 == 0):
                pair = [(p00, p01, p11), (p00, p11, p10)]
            else:
                pair = [(p00, p01, p10), (p10, p01, p11)]
            for tri in pair:
                # varied winding and first vertex
                if rng.random() < 0.25:
                    tri = (tri[0], tri[2], tri[1])
                turn = rng.randrange(3)
                tri = tri[turn:] + tri[:turn]
                mesh.triangle(*tri)
    return mesh


# LEAF CLUSTERING

def centroid(mesh, t):
    return [sum(fp32.to_float(mesh.vertices[v][a]) for v in mesh.triangles[t]) / 3 for a in range(3)]


def morton_key(point, lo, hi):
    key = 0
    cells = [min(1023, max(0, int(1023 * (point[a] - lo[a]) / max(hi[a] - lo[a], 1e-30)))) for a in range(3)]
    for bit in range(9, -1, -1):
        for a in range(3):
            key = (key << 1) | ((cells[a] >> bit) & 1)
    return key


def cluster(mesh, seed, max_vertices=8, max_triangles=8):
    """Greedy shared-vertex clusters grown vertex by vertex, each step taking the vertex (or pair of
    vertices) that closes the most unassigned triangles per added vertex."""
    rng = random.Random(seed)
    centers = [centroid(mesh, t) for t in range(len(mesh.triangles))]
    lo = [min(c[a] for c in centers) for a in range(3)]
    hi = [max(c[a] for c in centers) for a in range(3)]
    order = sorted(range(len(mesh.triangles)), key=lambda t: (morton_key(centers[t], lo, hi), t))
    points = [[fp32.to_float(x) for x in v] for v in mesh.vertices]
    by_vertex = {}
    for t, tri in enumerate(mesh.triangles):
        for v in tri:
            by_vertex.setdefault(v, []).append(t)
    assigned = [False] * len(mesh.triangles)
    blocks = []

    def closed(used, members):
        found = set()
        for v in used:
            for t in by_vertex[v]:
                if not assigned[t] and t not in members and all(w in used for w in mesh.triangles[t]):
                    found.add(t)
        return found

    for start in order:
        if assigned[start]:
            continue
        members = {start}
        used = set(mesh.triangles[start])
        while len(members) < max_triangles and len(used) < max_vertices:
            middle = [sum(points[v][a] for v in used) / len(used) for a in range(3)]
            neighbours = set()
            for v in used:
                for t in by_vertex[v]:
                    if not assigned[t] and t not in members:
                        neighbours |= set(mesh.triangles[t]) - used
            if not neighbours:
                break

            def distance(vs):
                return sum(sum((points[v][a] - middle[a]) ** 2 for a in range(3)) for v in vs)

            best = None
            for v in sorted(neighbours):
                gain = min(len(closed(used | {v}, members)), max_triangles - len(members))
                key = (-gain, distance([v]), (v,))
                if best is None or key < best:
                    best = key
            if best[0] == 0 and len(used) + 2 <= max_vertices:
                ordered = sorted(neighbours)
                for i, v in enumerate(ordered):
                    for w in ordered[i + 1:]:
                        gain = min(len(closed(used | {v, w}, members)), max_triangles - len(members))
                        key = (-gain / 2, distance([v, w]) / 2, (v, w))
                        if gain and key < best:
                            best = key
            if best[0] == 0:
                break
            used |= set(best[2])
            gained = sorted(closed(used, members))
            members |= set(gained[:max_triangles - len(members)])
        members = sorted(members)
        for t in members:
            assigned[t] = True
        # block vertex order shuffled so the first triangle's vertices are anywhere in the block
        used = {v for t in members for v in mesh.triangles[t]}
        local = sorted(used)
        rng.shuffle(local)
        position = {v: j for j, v in enumerate(local)}
        triangles = [tuple(position[v] for v in mesh.triangles[t]) for t in members]
        blocks.append(bvh.Block([mesh.vertices[v] for v in local], triangles))
    return blocks


# FOUR-WIDE SAH BUILD

def float_box(box):
    return [fp32.to_float(x) for x in box[0]], [fp32.to_float(x) for x in box[1]]


def area(lo, hi):
    e = [max(0.0, hi[a] - lo[a]) for a in range(3)]
    return 2 * (e[0] * e[1] + e[1] * e[2] + e[2] * e[0])


def merge(boxes):
    lo = [min(b[0][a] for b in boxes) for a in range(3)]
    hi = [max(b[1][a] for b in boxes) for a in range(3)]
    return lo, hi


def split_sah(items, boxes):
    """Binary split of item indices by a full SAH sweep over sorted centroids on each axis."""
    best = None
    for a in range(3):
        ranked = sorted(items, key=lambda i: (boxes[i][0][a] + boxes[i][1][a], i))
        prefix = []
        box = None
        for i in ranked:
            box = boxes[i] if box is None else merge([box, boxes[i]])
            prefix.append(area(*box))
        box = None
        for cut in range(len(ranked) - 1, 0, -1):
            i = ranked[cut]
            box = boxes[i] if box is None else merge([box, boxes[i]])
            cost = prefix[cut - 1] * cut + area(*box) * (len(ranked) - cut)
            if best is None or cost < best[0] or (cost == best[0] and (a, cut) < best[3]):
                best = (cost, ranked[:cut], ranked[cut:], (a, cut))
    return [best[1], best[2]]


def build_tree(blocks):
    """Top-down SAH build: split the costliest group until the node has four children."""
    boxes = [float_box(b.box()) for b in blocks]

    def cost(group):
        return area(*merge([boxes[i] for i in group])) * len(group)

    def build(items):
        if len(items) <= 4:
            return bvh.Node([blocks[i] for i in sorted(items)])
        groups = [items]
        while len(groups) < 4:
            widest = max((g for g in groups if len(g) > 1), key=lambda g: (cost(g), len(g), min(g)))
            groups.remove(widest)
            groups.extend(split_sah(widest, boxes))
        groups.sort(key=min)
        children = []
        for group in groups:
            if len(group) == 1:
                children.append(blocks[group[0]])
            else:
                children.append(build(group))
        return bvh.Node(children)

    return build(list(range(len(blocks))))


def tree_depth(item):
    if isinstance(item, bvh.Block):
        return 0
    return 1 + max(tree_depth(c) for c in item.children)


class Case:
    def __init__(self, name, tree, rays, base=0x1000, first_id=0, mesh=None, expect_ids=None):
        self.name = name
        self.tree = tree
        self.rays = rays
        self.base = base
        self.first_id = first_id
        self.mesh = mesh
        self.expect_ids = expect_ids or {}


def ray_tag(index, salt):
    return (index * 40503 + salt) & 0xFFFF
