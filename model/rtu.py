from fractions import Fraction

import fp32
import bvh
from fp32 import fadd, fsub, fmul, rcp, exact_dpp

MISS_ID = 0xFFFFFFFF
WIDEN = Fraction(1, 1 << 16)


class UndefinedArithmetic(Exception):
    """A valid ray reached an infinity or NaN inside the triangle or node test."""


# RAY SETUP

class Ray:
    def __init__(self, origin, direction, tmin, tmax, tag):
        self.origin_raw = tuple(origin)
        self.direction_raw = tuple(direction)
        self.tmin_raw = tmin
        self.tmax_raw = tmax
        self.tag = tag & 0xFFFF
        self.setup()

    def setup(self):
        fields = self.origin_raw + self.direction_raw + (self.tmin_raw, self.tmax_raw)
        self.origin = tuple(fp32.flush(x) for x in self.origin_raw)
        self.direction = tuple(fp32.flush(x) for x in self.direction_raw)
        self.tmin = fp32.flush(self.tmin_raw)
        self.tmax = fp32.flush(self.tmax_raw)
        self.invalid = (
            any(fp32.is_nan(x) for x in fields)
            or any(fp32.is_inf(x) for x in self.origin + self.direction + (self.tmin,))
            or all(fp32.is_zero(x) for x in self.direction)
        )
        if self.invalid:
            return
        d = self.direction
        kz = 0
        for a in range(3):
            if fp32.fabs_key(d[a]) >= fp32.fabs_key(d[kz]):
                kz = a
        kx = (kz + 1) % 3
        ky = (kx + 1) % 3
        if fp32.sign_of(d[kz]):
            kx, ky = ky, kx
        self.kx, self.ky, self.kz = kx, ky, kz
        self.inv = tuple(rcp(x) for x in d)
        self.sz = self.inv[kz]
        self.sx = fmul(d[kx], self.sz)
        self.sy = fmul(d[ky], self.sz)
        self.zero = tuple(fp32.is_zero(x) for x in d)
        for a in range(3):
            if not self.zero[a] and fp32.is_zero(self.inv[a]):
                raise UndefinedArithmetic("direction component too large for 1/d")
        self.origin_value = [fp32.to_fraction(x) for x in self.origin]
        self.inv_value = [None if self.zero[a] else fp32.to_fraction(self.inv[a]) for a in range(3)]
        self.tmin_value = fp32.value_key(self.tmin)

    def ray_data(self):
        words = self.origin_raw + self.direction_raw + (self.tmin_raw, self.tmax_raw)
        data = 0
        for i, w in enumerate(words):
            data |= w << (32 * i)
        return data

    def tile_data(self, root):
        """The 378-bit ray_in_data word."""
        data = 0
        data |= (root & 0xFFFFFFFF) << 320
        data |= self.tag << 352
        if self.invalid:
            return data | (1 << 377)
        for a in range(3):
            data |= self.origin[a] << (32 * a)
            data |= self.inv[a] << (96 + 32 * a)
        data |= self.sx << 192
        data |= self.sy << 224
        data |= self.tmin << 256
        data |= self.tmax << 288
        data |= self.kx << 368
        data |= self.ky << 370
        data |= self.kz << 372
        for a in range(3):
            data |= int(self.zero[a]) << (374 + a)
        return data


# TRIANGLE TEST

def shear(ray, vertex):
    a = [fsub(vertex[i], ray.origin[i]) for i in range(3)]
    z = fmul(ray.sz, a[ray.kz])
    x = fsub(a[ray.kx], fmul(ray.sx, a[ray.kz]))
    y = fsub(a[ray.ky], fmul(ray.sy, a[ray.kz]))
    if not (fp32.is_finite(x) and fp32.is_finite(y) and fp32.is_finite(z)):
        raise UndefinedArithmetic("sheared vertex not finite")
    return x, y, z


def compare(p, q):
    """Sign of q - p from exact compares."""
    if fp32.flt(p, q):
        return 1
    if fp32.flt(q, p):
        return -1
    return 0


def edge_inside(e, p, q, s):
    if not fp32.is_zero(e):
        return fp32.fsign(e) == s
    dx = compare(p[0], q[0])
    dy = compare(p[1], q[1])
    if s < 0:
        dx, dy = -dx, -dy
    return dy > 0 or (dy == 0 and dx < 0)


def triangle_test(a, b, c):
    """Sheared vertices in; (hit, t, u, v) out, bit patterns."""
    u_edge = exact_dpp(c[0], b[1], c[1], b[0])
    v_edge = exact_dpp(a[0], c[1], a[1], c[0])
    w_edge = exact_dpp(b[0], a[1], b[1], a[0])
    det = fadd(fadd(u_edge, v_edge), w_edge)
    if fp32.is_nan(det) or fp32.is_inf(det):
        raise UndefinedArithmetic("determinant not finite")
    if fp32.is_zero(det):
        return False, None, None, None
    s = fp32.fsign(det)
    inside = (
        edge_inside(u_edge, b, c, s)
        and edge_inside(v_edge, c, a, s)
        and edge_inside(w_edge, a, b, s)
    )
    if not inside:
        return False, None, None, None
    big_t = fadd(fadd(fmul(u_edge, a[2]), fmul(v_edge, b[2])), fmul(w_edge, c[2]))
    r = rcp(det)
    t = fmul(big_t, r)
    u = fmul(v_edge, r)
    v = fmul(w_edge, r)
    if not fp32.is_finite(t):
        return False, None, None, None
    return True, t, u, v


class Closest:
    def __init__(self, ray):
        self.ray = ray
        self.t = ray.tmax
        self.id = MISS_ID
        self.u = 0
        self.v = 0

    def offer(self, t, triangle_id, u, v):
        if not fp32.fle(self.ray.tmin, t):
            return False
        if fp32.flt(t, self.t) or (fp32.feq(t, self.t) and triangle_id < self.id):
            self.t, self.id, self.u, self.v = t, triangle_id, u, v
            return True
        return False

    def result(self):
        if self.id == MISS_ID:
            return fp32.POS_INF, MISS_ID, 0, 0
        return self.t, self.id, self.u, self.v


def test_triangles(ray, triangles, closest, shear_cache):
    for triangle_id, p0, p1, p2 in triangles:
        sheared = []
        for p in (p0, p1, p2):
            if p not in shear_cache:
                shear_cache[p] = shear(ray, p)
            sheared.append(shear_cache[p])
        hit, t, u, v = triangle_test(*sheared)
        if hit:
            closest.offer(t, triangle_id, u, v)


# BRUTE FORCE

def brute_force(ray, triangles, candidates=None):
    """Closest hit over every triangle (or a conservative candidate subset)."""
    closest = Closest(ray)
    if ray.invalid:
        return closest.result()
    chosen = triangles if candidates is None else [triangles[i] for i in candidates]
    test_triangles(ray, chosen, closest, {})
    return closest.result()


def candidate_filter(rays, triangles):
    """Per ray, the triangles whose padded box the ray line meets (float64, generous padding)."""
    import numpy as np

    boxes_lo = np.array([[min(fp32.to_float(p[a]) for p in tri[1:]) for a in range(3)] for tri in triangles])
    boxes_hi = np.array([[max(fp32.to_float(p[a]) for p in tri[1:]) for a in range(3)] for tri in triangles])
    result = []
    for ray in rays:
        if ray.invalid:
            result.append([])
            continue
        o = np.array([fp32.to_float(x) for x in ray.origin])
        d = np.array([fp32.to_float(x) for x in ray.direction])
        scale = np.abs(boxes_lo).max(axis=1) + np.abs(boxes_hi).max(axis=1) + np.abs(o).max() + 1.0
        pad = (1e-3 * scale)[:, None] + 1e-3 * (boxes_hi - boxes_lo)
        lo = boxes_lo - pad
        hi = boxes_hi + pad
        enter = np.full(len(triangles), -np.inf)
        leave = np.full(len(triangles), np.inf)
        keep = np.ones(len(triangles), dtype=bool)
        for a in range(3):
            if d[a] == 0.0:
                keep &= (lo[:, a] <= o[a]) & (o[a] <= hi[:, a])
                continue
            t0 = (lo[:, a] - o[a]) / d[a]
            t1 = (hi[:, a] - o[a]) / d[a]
            enter = np.maximum(enter, np.minimum(t0, t1))
            leave = np.minimum(leave, np.maximum(t0, t1))
        slack = 1e-6 * (np.abs(enter) + np.abs(leave) + 1.0)
        keep &= enter <= leave + np.nan_to_num(slack, posinf=np.inf)
        result.append(list(np.nonzero(keep)[0]))
    return result


# NODE TEST

def plane(origin, exponent, q):
    return origin + q * Fraction(2) ** exponent


def node_test(ray, node, extent):
    """Hit children sorted by widened entry, ties by child index: (entry, index, kind, address)."""
    origin_bits, exponents, children = node
    origin = [fp32.to_fraction(x) for x in origin_bits]
    base = [None] * 3
    step = [None] * 3
    widening = Fraction(0)
    for a in range(3):
        if ray.zero[a]:
            continue
        base[a] = (origin[a] - ray.origin_value[a]) * ray.inv_value[a]
        step[a] = Fraction(2) ** exponents[a] * ray.inv_value[a]
        widening = max(widening, abs(base[a]) + 255 * abs(step[a]))
    widening *= WIDEN
    extent_value = fp32.value_key(extent) if not fp32.is_nan(extent) else None
    hits = []
    for index, (kind, address, q) in enumerate(children):
        if kind == bvh.EMPTY:
            continue
        entry = None
        leave = None
        culled = False
        for a in range(3):
            if ray.zero[a]:
                slack = WIDEN * (abs(origin[a]) + 255 * Fraction(2) ** exponents[a] + abs(ray.origin_value[a]))
                lo = plane(origin[a], exponents[a], q[a][0]) - slack
                hi = plane(origin[a], exponents[a], q[a][1]) + slack
                if not (lo <= ray.origin_value[a] <= hi):
                    culled = True
                continue
            t_lo = base[a] + q[a][0] * step[a]
            t_hi = base[a] + q[a][1] * step[a]
            near, far = (t_lo, t_hi) if ray.inv_value[a] >= 0 else (t_hi, t_lo)
            entry = near if entry is None else max(entry, near)
            leave = far if leave is None else min(leave, far)
        if culled:
            continue
        entry -= widening
        leave += widening
        if entry <= leave and leave >= ray.tmin_value and extent_value is not None and entry <= extent_value:
            hits.append((entry, index, kind, address))
    hits.sort(key=lambda h: (h[0], h[1]))
    return hits


# TRAVERSAL

class Stats:
    def __init__(self):
        self.nodes = 0
        self.leaves = 0
        self.triangle_tests = 0
        self.restarts = 0
        self.drops = 0
        self.pushes = 0

    def add(self, other):
        for key in vars(self):
            setattr(self, key, getattr(self, key) + getattr(other, key))

    def beats(self):
        return 2 * self.nodes + 3 * self.leaves


def traverse(ray, image, root, stack_size=4, trace=None):
    """Short stack with a restart trail; returns (result, stats)."""
    stats = Stats()
    closest = Closest(ray)
    if ray.invalid:
        return closest.result(), stats
    shear_cache = {}
    stack = []
    trail = [[0, False] for _ in range(bvh.MAX_LEVEL + 2)]
    revisit = 0
    depth = 0
    current = (bvh.INNER, root, 0)
    guard = 0

    def pop():
        nonlocal depth, revisit
        while True:
            if stack:
                entry, index, last, kind, address, level = stack.pop()
                trail[level] = [index, last]
                depth = level
                revisit = min(revisit, level)
                if fp32.value_key(closest.t) < entry:
                    continue
                return (kind, address, level)
            level = depth
            while level >= 1 and trail[level][1]:
                level -= 1
            if level < 1:
                return None
            trail[level] = [trail[level][0] + 1, False]
            revisit = level
            stats.restarts += 1
            if trace is not None:
                trace.append(("restart", level, [tuple(t) for t in trail[1:level + 1]]))
            return (bvh.INNER, root, 0)

    while current is not None:
        guard += 1
        assert guard < 100000, "traversal does not terminate"
        kind, address, level = current
        if kind == bvh.LEAF:
            stats.leaves += 1
            triangles, _, count = bvh.decode_block(image, address)
            stats.triangle_tests += count
            if trace is not None:
                trace.append(("leaf", address, level))
            test_triangles(ray, triangles, closest, shear_cache)
            current = pop()
            continue
        stats.nodes += 1
        node = bvh.decode_node(image, address)
        hits = node_test(ray, node, closest.t)
        if trace is not None:
            trace.append(("node", address, level, [(float(h[0]), h[1]) for h in hits]))
        k = len(hits)
        j = trail[level + 1][0] if level + 1 <= revisit else 0
        if j >= k:
            if level + 1 <= revisit:
                trail[level + 1] = [j, True]
                depth = level + 1
            current = pop()
            continue
        assert level + 1 <= bvh.MAX_LEVEL
        trail[level + 1] = [j, j == k - 1]
        depth = level + 1
        for i in range(k - 1, j, -1):
            entry, _, child_kind, child_address = hits[i]
            if len(stack) == stack_size:
                stack.pop(0)
                stats.drops += 1
            stack.append((entry, i, i == k - 1, child_kind, child_address, level + 1))
            stats.pushes += 1
        _, _, child_kind, child_address = hits[j]
        current = (child_kind, child_address, level + 1)
    return closest.result(), stats
