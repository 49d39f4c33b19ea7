from fractions import Fraction

import fp32

NODE_BYTES = 64
LEAF_BYTES = 96
BEAT_BYTES = 32
MAX_LEVEL = 24

EMPTY = 0
INNER = 1
LEAF = 2

OFFSET_MIN = -32768
OFFSET_MAX = 32767


class Block:
    """Up to eight vertices (binary32 bit triples) and up to eight index triples."""

    def __init__(self, vertices, triangles, exponent=None, anchor=None, offsets=None):
        assert 1 <= len(vertices) <= 8
        assert 1 <= len(triangles) <= 8
        self.vertices = [tuple(v) for v in vertices]
        self.triangles = [tuple(t) for t in triangles]
        self.base_id = 0
        self.fixed_id = None
        self.address = None
        if offsets is None:
            self.anchor, self.exponent, self.offsets = encode_vertices(self.vertices)
        else:
            self.anchor, self.exponent, self.offsets = anchor, exponent, offsets
        self.decoded = [decode_vertex(self.anchor, self.exponent, off) for off in self.offsets]

    def box(self):
        return box_of(self.decoded)


def encoded_block(anchor, exponent, offsets, triangles):
    """A block given by its stored fields; its vertices are whatever decompression gives."""
    decoded = [decode_vertex(anchor, exponent, off) for off in offsets]
    return Block(decoded, triangles, exponent=exponent, anchor=tuple(anchor), offsets=[tuple(o) for o in offsets])


class Node:
    def __init__(self, children):
        assert 1 <= len(children) <= 4
        self.children = list(children)
        self.address = None


# VERTEX ENCODING

def trailing_exponent(value):
    """Largest e such that value is an integer multiple of 2^e (value a nonzero Fraction)."""
    num, den = abs(value.numerator), value.denominator
    return (num & -num).bit_length() - 1 - (den.bit_length() - 1)


def decode_offset(offset, exponent):
    if offset == 0:
        return fp32.POS_ZERO
    return fp32.round_pack(1 if offset < 0 else 0, abs(offset), exponent)


def decode_vertex(anchor, exponent, offset):
    return tuple(fp32.fadd(anchor[a], decode_offset(offset[a], exponent)) for a in range(3))


def encode_vertices(vertices):
    """Anchor, exponent and int16 offsets that reproduce every vertex exactly."""
    anchor = []
    for a in range(3):
        values = sorted(set(fp32.to_fraction(v[a]) for v in vertices))
        middle = (values[0] + values[-1]) / 2
        best = min(values, key=lambda x: (abs(x - middle), x))
        anchor.append(fp32.round_fraction(best) if best != 0 else fp32.POS_ZERO)
    anchor_values = [fp32.to_fraction(x) for x in anchor]
    allowed = 127
    largest = Fraction(0)
    for v in vertices:
        for a in range(3):
            difference = fp32.to_fraction(v[a]) - anchor_values[a]
            if difference != 0:
                allowed = min(allowed, trailing_exponent(difference))
                largest = max(largest, abs(difference))
    exponent = allowed
    if largest != 0 and largest / Fraction(2) ** exponent > OFFSET_MAX:
        raise ValueError("block vertices cannot be encoded exactly; snap the scene to a coarser grid")
    exponent = max(exponent, -128)
    offsets = []
    for v in vertices:
        offset = []
        for a in range(3):
            difference = fp32.to_fraction(v[a]) - anchor_values[a]
            q = difference / Fraction(2) ** exponent
            assert q.denominator == 1 and OFFSET_MIN <= q <= OFFSET_MAX
            offset.append(int(q))
        offsets.append(tuple(offset))
    for v, off in zip(vertices, offsets):
        assert decode_vertex(anchor, exponent, off) == tuple(v), "vertex not reproduced"
    return tuple(anchor), exponent, offsets


def box_of(points):
    lo = [min((p[a] for p in points), key=fp32.value_key) for a in range(3)]
    hi = [max((p[a] for p in points), key=fp32.value_key) for a in range(3)]
    return lo, hi


def union_box(boxes):
    lo = [min((b[0][a] for b in boxes), key=fp32.value_key) for a in range(3)]
    hi = [max((b[1][a] for b in boxes), key=fp32.value_key) for a in range(3)]
    return lo, hi


# NODE QUANTIZATION

def ceil_div_pow2(value, exponent):
    q = value / Fraction(2) ** exponent
    return -((-q.numerator) // q.denominator)


def floor_div_pow2(value, exponent):
    q = value / Fraction(2) ** exponent
    return q.numerator // q.denominator


def quantize_node(child_boxes):
    """Origin bits, exponents and per-child (lo, hi) q triples, rounded outward."""
    lo, hi = union_box(child_boxes)
    origin = [fp32.flush(x) if not fp32.is_zero(x) else fp32.POS_ZERO for x in lo]
    exponents = []
    for a in range(3):
        span = fp32.to_fraction(hi[a]) - fp32.to_fraction(origin[a])
        if span == 0:
            biased = (origin[a] >> 23) & 0xFF
            e = max(biased - 150, -100) if biased else -100
        else:
            e = -128
            while span > 255 * Fraction(2) ** e:
                e += 1
        assert -128 <= e <= 127
        exponents.append(e)
    planes = []
    for box in child_boxes:
        q = []
        for a in range(3):
            base = fp32.to_fraction(origin[a])
            q_lo = floor_div_pow2(fp32.to_fraction(box[0][a]) - base, exponents[a])
            q_hi = ceil_div_pow2(fp32.to_fraction(box[1][a]) - base, exponents[a])
            assert 0 <= q_lo <= q_hi <= 255
            q.append((q_lo, q_hi))
        planes.append(q)
    return origin, exponents, planes


# LAYOUT AND IMAGE

def subtree_box(item, cache):
    key = id(item)
    if key not in cache:
        if isinstance(item, Block):
            cache[key] = item.box()
        else:
            cache[key] = union_box([subtree_box(c, cache) for c in item.children])
    return cache[key]


def collect(root):
    """Nodes breadth first with their levels, blocks in depth-first order."""
    nodes = []
    blocks = []
    queue = [(root, 0)]
    while queue:
        node, level = queue.pop(0)
        assert level < MAX_LEVEL, "tree deeper than the trail"
        nodes.append((node, level))
        for c in node.children:
            if isinstance(c, Node):
                queue.append((c, level + 1))

    def walk(item):
        if isinstance(item, Block):
            blocks.append(item)
        else:
            for c in item.children:
                walk(c)

    walk(root)
    return nodes, blocks


class Image:
    def __init__(self):
        self.beats = {}

    def write(self, address, data, beats):
        assert address % BEAT_BYTES == 0
        for k in range(beats):
            index = address // BEAT_BYTES + k
            assert index not in self.beats, "overlapping objects in the image"
            self.beats[index] = (data >> (256 * k)) & ((1 << 256) - 1)

    def read(self, address, beats):
        data = 0
        for k in range(beats):
            data |= self.beats[address // BEAT_BYTES + k] << (256 * k)
        return data


def encode_node(node, boxes_cache):
    child_boxes = [subtree_box(c, boxes_cache) for c in node.children]
    origin, exponents, planes = quantize_node(child_boxes)
    beat0 = origin[0] | (origin[1] << 32) | (origin[2] << 64)
    for a in range(3):
        beat0 |= (exponents[a] & 0xFF) << (96 + 8 * a)
    beat1 = 0
    for c in range(4):
        if c < len(node.children):
            child = node.children[c]
            kind = LEAF if isinstance(child, Block) else INNER
            word = (child.address & ~0x1F) | kind
            q = planes[c]
            field = 0
            for a in range(3):
                field |= q[a][0] << (16 * a)
                field |= q[a][1] << (16 * a + 8)
        else:
            word = 0
            field = 0
        beat0 |= word << (128 + 32 * c)
        beat1 |= field << (48 * c)
    return beat0 | (beat1 << 256)


def encode_block(block):
    data = block.anchor[0] | (block.anchor[1] << 32) | (block.anchor[2] << 64)
    data |= (block.exponent & 0xFF) << 96
    data |= len(block.vertices) << 104
    data |= len(block.triangles) << 108
    data |= (block.base_id & 0xFFFFFFFF) << 112
    for i, (i0, i1, i2) in enumerate(block.triangles):
        data |= (i0 | (i1 << 3) | (i2 << 6)) << (144 + 9 * i)
    for j, off in enumerate(block.offsets):
        for a in range(3):
            data |= (off[a] & 0xFFFF) << (256 + 48 * j + 16 * a)
    return data


def layout(root, base_address, first_id=0, leaf_gap=0):
    """Assign addresses (nodes breadth first, then leaves) and triangle ids; return the image."""
    nodes, blocks = collect(root)
    address = base_address
    for node, _ in nodes:
        node.address = address
        address += NODE_BYTES
    address += leaf_gap
    next_id = first_id
    for block in blocks:
        block.address = address
        address += LEAF_BYTES
        if block.fixed_id is not None:
            block.base_id = block.fixed_id
        else:
            block.base_id = next_id & 0xFFFFFFFF
            next_id += len(block.triangles)
    image = Image()
    cache = {}
    for node, _ in nodes:
        image.write(node.address, encode_node(node, cache), 2)
    for block in blocks:
        image.write(block.address, encode_block(block), 3)
    return image, nodes, blocks


# DECODING (what the tile sees)

def signed(value, bits):
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


def decode_node(image, address):
    data = image.read(address, 2)
    beat0 = data & ((1 << 256) - 1)
    beat1 = data >> 256
    origin = [(beat0 >> (32 * a)) & 0xFFFFFFFF for a in range(3)]
    exponents = [signed((beat0 >> (96 + 8 * a)) & 0xFF, 8) for a in range(3)]
    children = []
    for c in range(4):
        word = (beat0 >> (128 + 32 * c)) & 0xFFFFFFFF
        kind = word & 3
        if kind == 3:
            kind = EMPTY
        field = (beat1 >> (48 * c)) & ((1 << 48) - 1)
        q = [((field >> (16 * a)) & 0xFF, (field >> (16 * a + 8)) & 0xFF) for a in range(3)]
        children.append((kind, word & ~0x1F, q))
    return origin, exponents, children


def decode_block(image, address):
    data = image.read(address, 3)
    anchor = tuple((data >> (32 * a)) & 0xFFFFFFFF for a in range(3))
    exponent = signed((data >> 96) & 0xFF, 8)
    vertex_count = (data >> 104) & 0xF
    triangle_count = (data >> 108) & 0xF
    base_id = (data >> 112) & 0xFFFFFFFF
    triangles = []
    for i in range(triangle_count):
        triple = (data >> (144 + 9 * i)) & 0x1FF
        triangles.append((triple & 7, (triple >> 3) & 7, (triple >> 6) & 7))
    vertices = []
    for j in range(8):
        off = tuple(signed((data >> (256 + 48 * j + 16 * a)) & 0xFFFF, 16) for a in range(3))
        vertices.append(decode_vertex(anchor, exponent, off))
    result = []
    for i, (i0, i1, i2) in enumerate(triangles):
        result.append(((base_id + i) & 0xFFFFFFFF, vertices[i0], vertices[i1], vertices[i2]))
    return result, vertex_count, triangle_count
