# Tessellation reference model

import math
import struct

ONE = 1 << 23
OUT_ONE = 1 << 15
RESEND_DISTANCE = 112
WINDOW = 256

TRIANGLE, QUAD, ISOLINE, RESERVED = 0, 1, 2, 3
INTEGER, POW2, FRAC_ODD, FRAC_EVEN = 0, 1, 2, 3


# Factor decode

def fixed8(bits):
    """Return round(f * 256) of a finite positive FP32 value, saturated at 0x7fff."""
    exponent = (bits >> 23) & 0xff
    mantissa = bits & 0x7fffff
    if exponent == 0:
        return 0
    significand = mantissa | (1 << 23)
    shift = 150 - 8 - exponent
    if shift <= 0:
        return 0x7fff
    if shift > 30:
        return 0
    value = (significand + (1 << (shift - 1))) >> shift
    return min(value, 0x7fff)


def is_nan(bits):
    return ((bits >> 23) & 0xff) == 0xff and (bits & 0x7fffff) != 0


def is_positive(bits):
    """True for a value above zero: positive denormals, normals and +infinity."""
    if is_nan(bits):
        return False
    if bits >> 31:
        return False
    return (bits & 0x7fffffff) != 0


def mode_range(mode, max_factor):
    max_factor = min(max(max_factor, 1), 64)
    if mode == FRAC_ODD:
        low, high = 1, 63
    elif mode == FRAC_EVEN:
        low, high = 2, 64
    else:
        low, high = 1, 64
    high = min(high, max_factor)
    if mode == POW2:
        high = 1 << (high.bit_length() - 1)
    return low, max(low, high)


def segment_count(fx, mode):
    count = (fx + 255) >> 8
    if mode == POW2:
        return 1 << (count - 1).bit_length()
    if mode == FRAC_ODD and count % 2 == 0:
        return count + 1
    if mode == FRAC_EVEN and count % 2 == 1:
        return count + 1
    return count


class Factor:
    """Segment count n, full step and the two short steps of one factor."""

    def __init__(self, n, full, short_a, short_b):
        self.n = n
        self.full = full
        self.short_a = short_a
        self.short_b = short_b

    @classmethod
    def uniform(cls, n):
        return cls.from_fixed(n * 256, INTEGER)

    @classmethod
    def from_fixed(cls, fx, mode):
        n = segment_count(fx, mode)
        effective = fx if mode in (FRAC_ODD, FRAC_EVEN) else n * 256
        full = (1 << 31) // effective
        if n == 1:
            return cls(1, ONE, ONE, ONE)
        remainder = ONE - (n - 2) * full
        short_a = remainder >> 1
        short_b = remainder - short_a
        return cls(n, full, short_a, short_b)

    def short_slots(self):
        n = self.n
        if n < 2:
            return (-1, -1)
        if n % 2 == 0:
            return (n // 2 - 1, n // 2)
        return ((n - 3) // 2, (n + 1) // 2)

    def positions(self):
        a, b = self.short_slots()
        points = [0]
        for k in range(self.n):
            if self.n == 1:
                step = ONE
            elif k == a:
                step = self.short_a
            elif k == b:
                step = self.short_b
            else:
                step = self.full
            points.append(points[-1] + step)
        assert points[-1] == ONE
        return points


def decode_factor(bits, mode, max_factor, edge):
    """Return (culled, Factor). An edge factor that is NaN or not above zero culls the patch."""
    low, high = mode_range(mode, max_factor)
    if edge and not is_positive(bits):
        return True, Factor.from_fixed(low * 256, mode)
    if is_nan(bits) or not is_positive(bits):
        fx = low * 256
    else:
        fx = min(max(fixed8(bits), low * 256), high * 256)
    return False, Factor.from_fixed(fx, mode)


class Record:
    def __init__(self, edges, insides, domain, mode, handle):
        self.edges = list(edges)
        self.insides = list(insides)
        self.domain = domain
        self.mode = mode
        self.handle = handle

    @staticmethod
    def float_bits(value):
        return struct.unpack('<I', struct.pack('<f', value))[0]

    @classmethod
    def from_floats(cls, edges, insides, domain, mode, handle=0):
        return cls([cls.float_bits(x) for x in edges], [cls.float_bits(x) for x in insides],
                   domain, mode, handle)

    def to_int(self):
        word = 0
        for i, bits in enumerate(self.edges + self.insides):
            word |= (bits & 0xffffffff) << (32 * i)
        word |= (self.domain & 3) << 192
        word |= (self.mode & 3) << 194
        word |= (self.handle & 0xffffffff) << 224
        return word

    @classmethod
    def from_int(cls, word):
        fields = [(word >> (32 * i)) & 0xffffffff for i in range(6)]
        return cls(fields[:4], fields[4:], (word >> 192) & 3, (word >> 194) & 3, (word >> 224) & 0xffffffff)


class Descriptor:
    """What the factor unit hands to the sequencer."""

    def __init__(self, record, max_factor=64):
        self.domain = record.domain
        self.mode = record.mode
        self.handle = record.handle
        self.culled = record.domain == RESERVED
        used = {TRIANGLE: 3, QUAD: 4, ISOLINE: 2, RESERVED: 0}[record.domain]
        self.factors = []
        for i in range(4):
            mode = INTEGER if (record.domain == ISOLINE and i == 0) else record.mode
            culled, factor = decode_factor(record.edges[i], mode, max_factor, edge=True)
            if i < used and culled:
                self.culled = True
            self.factors.append(factor)
        for i in range(2):
            _, factor = decode_factor(record.insides[i], record.mode, max_factor, edge=False)
            self.factors.append(factor)
        if record.domain == QUAD:
            if any(f.n > 1 for f in self.factors[:6]):
                for i in (4, 5):
                    if self.factors[i].n < 2:
                        self.factors[i] = Factor.uniform(2)
        if record.domain == TRIANGLE:
            if any(f.n > 1 for f in self.factors[:3]) or self.factors[4].n > 1:
                if self.factors[4].n < 2:
                    self.factors[4] = Factor.uniform(2)


# Output coordinates

def out16(value):
    value = max(value, 0)
    return min((value + 128) >> 8, OUT_ONE)


class Row:
    """Points t = table[first + k], k = 0..alpha, mapped by u = au + su * t, v = av + sv * t."""

    def __init__(self, table, first, alpha, au, su, av, sv):
        self.table = table
        self.first = first
        self.alpha = alpha
        self.map = (au, su, av, sv)

    def point(self, k):
        t = self.table[self.first + k]
        au, su, av, sv = self.map
        return (out16(au + su * t), out16(av + sv * t))


class Patch:
    """The vertex and primitive streams of one patch."""

    def __init__(self, descriptor):
        self.d = descriptor
        self.vertices = []
        self.primitives = []
        self.lines = descriptor.domain == ISOLINE
        self.resends = 0
        self.corner = {}
        self.commands = []
        if descriptor.culled:
            return
        if descriptor.domain == ISOLINE:
            self.walk_isoline()
        else:
            self.walk_rings()

    # Stream helpers

    def emit(self, point, resend=False):
        self.vertices.append(point)
        if resend:
            self.resends += 1
        return len(self.vertices) - 1

    def emit_row(self, row, ks, resend=False):
        return [self.emit(row.point(k), resend) for k in ks]

    # Isoline

    def walk_isoline(self):
        density = self.d.factors[0]
        detail = self.d.factors[1]
        lines_v = density.positions()
        detail_t = detail.positions()
        for line in range(density.n):
            row = Row(detail_t, 0, detail.n, 0, 1, lines_v[line], 0)
            positions = self.emit_row(row, range(detail.n + 1))
            self.commands.append(('line', positions, []))
            for k in range(detail.n):
                self.primitives.append((positions[k], positions[k + 1]))

    # Rings of the triangle and quad domains

    def walk_rings(self):
        d = self.d
        quad = d.domain == QUAD
        self.wedges = 4 if quad else 3
        edge = [d.factors[e] for e in range(self.wedges)]
        edge_t = [f.positions() for f in edge]
        if quad:
            nu, nv = d.factors[4].n, d.factors[5].n
            pu, pv = d.factors[4].positions(), d.factors[5].positions()
            self.last_ring = min(nu, nv) // 2
            self.fill = min(nu, nv) % 2 == 1
        else:
            n = d.factors[4].n
            p = d.factors[4].positions()
            self.last_ring = n // 2
            self.fill = n % 2 == 1
        self.quad = quad
        if quad:
            self.nu, self.nv = nu, nv
            self.horizontal = nu > nv
        rings = self.last_ring

        def row_of(e, r):
            if quad:
                if r == 0:
                    t = edge_t[e]
                    maps = [(0, 1, 0, 0), (ONE, 0, 0, 1), (ONE, -1, ONE, 0), (0, 0, ONE, -1)]
                    return Row(t, 0, edge[e].n, *maps[e])
                if e in (0, 2):
                    alpha = nu - 2 * r
                    table = pu
                else:
                    alpha = nv - 2 * r
                    table = pv
                if e == 0:
                    return Row(pu, r, alpha, 0, 1, pv[r], 0)
                if e == 1:
                    return Row(pv, r, alpha, pu[nu - r], 0, 0, 1)
                if e == 2:
                    return Row(pu, r, alpha, pu[nu - r] + pu[r], -1, pv[nv - r], 0)
                return Row(pv, r, alpha, pu[r], 0, pv[nv - r] + pv[r], -1)
            if r == 0:
                t = edge_t[e]
                maps = [(0, 1, 0, 0), (ONE, -1, 0, 1), (0, 0, ONE, -1)]
                return Row(t, 0, edge[e].n, *maps[e])
            alpha = n - 2 * r
            dr = (2 * p[r]) // 3
            cr = p[r] - dr
            if e == 0:
                return Row(p, r, alpha, -cr, 1, dr, 0)
            if e == 1:
                return Row(p, r, alpha, p[n - r] + p[r] - cr, -1, -cr, 1)
            return Row(p, r, alpha, dr, 0, dr + p[n - r], -1)

        self.row_of = row_of
        self.row_start = {}
        self.full_row = {}
        for e in range(self.wedges):
            for r in range(rings + 1):
                if r < rings:
                    self.strip_resends(e, r)
                if self.fill and r == rings and e == self.fill_wedge():
                    self.fill_resends(e, r)
                b_row = self.emit_wedge_row(e, r)
                if r >= 1:
                    self.zipper(self.full_row[(e, r - 1)], b_row)
            if self.fill and e == self.fill_wedge():
                self.stitch_fill()
    def fill_wedge(self):
        if not self.quad:
            return self.wedges - 1
        return 2 if self.nu >= self.nv else 3

    def canonical(self, c, r):
        """Corners of the innermost ring that coincide share one entry."""
        c %= self.wedges
        if r != self.last_ring or self.fill:
            return (c, r)
        if not self.quad:
            return (0, r)
        if self.nu == self.nv:
            return (0, r)
        if self.horizontal:
            return (1 if c in (1, 2) else 0, r)
        return (0 if c in (0, 1) else 2, r)

    def degenerate_substitute(self, e, r):
        """The second long side of a degenerate innermost line reuses the first."""
        if not self.quad or self.fill or r != self.last_ring or self.nu == self.nv:
            return False
        return (self.horizontal and e == 2) or (not self.horizontal and e == 3)

    def set_corner(self, c, r, position):
        self.corner[self.canonical(c, r)] = position

    def corner_position(self, c, r):
        return self.corner[self.canonical(c, r)]

    def check_corners(self, corners):
        """Resend each corner that lies too far behind the next position."""
        start = len(self.vertices)
        seen = []
        for c, r in corners:
            key = self.canonical(c, r)
            if key in seen:
                continue
            seen.append(key)
            if start - self.corner[key] > RESEND_DISTANCE:
                point = self.vertices[self.corner[key]]
                self.corner[key] = self.emit(point, resend=True)

    def strip_resends(self, e, r):
        if e == 0:
            return
        last = e == self.wedges - 1
        corners = [(e, r)]
        substitute = self.degenerate_substitute(e, r + 1)
        if not substitute:
            corners.append((e, r + 1))
        if last:
            corners.append((0, r))
            if not substitute:
                corners.append((0, r + 1))
        self.check_corners(corners)

    def fill_resends(self, e, r):
        if not self.quad:
            return
        corners = [(e, r)]
        if e == self.wedges - 1:
            corners.append((0, r))
        self.check_corners(corners)

    def emit_wedge_row(self, e, r):
        """Emit row (e, r); return its positions a_0 .. a_alpha, corners included."""
        if self.degenerate_substitute(e, r):
            return self.reuse_side(r)
        row = self.row_of(e, r)
        alpha = row.alpha
        last = e == self.wedges - 1
        if e == 0:
            positions = self.emit_row(row, range(alpha + 1))
            self.row_start[(e, r)] = positions[0]
            self.set_corner(0, r, positions[0])
            self.set_corner(1, r, positions[-1])
            full = positions
        elif last:
            body = self.emit_row(row, range(1, alpha))
            full = [self.corner_position(e, r)] + body
            if alpha >= 1:
                full.append(self.corner_position(0, r))
            if body:
                self.row_start[(e, r)] = body[0]
        else:
            body = self.emit_row(row, range(1, alpha + 1))
            if body:
                self.row_start[(e, r)] = body[0]
                self.set_corner(e + 1, r, body[-1])
            full = [self.corner_position(e, r)] + body
        self.full_row[(e, r)] = full
        return full

    def reuse_side(self, r):
        """The first long side of ring r reversed, walked again when its oldest point is too far back.

        The bound is the corners' one, so that two strips that meet in one group of the
        connectivity unit never name positions more than 255 apart.
        """
        start_now = len(self.vertices)
        if self.horizontal or self.nu >= self.nv:
            source = self.row_of(0, r)
            oldest = self.row_start[(0, r)]
            if start_now - oldest <= RESEND_DISTANCE:
                forward = list(range(oldest, oldest + source.alpha + 1))
            else:
                forward = self.emit_row(source, range(source.alpha + 1), resend=True)
                self.set_corner(0, r, forward[0])
                self.set_corner(1, r, forward[-1])
            return forward[::-1]
        source = self.row_of(1, r)
        oldest = self.corner_position(1, r)
        if start_now - oldest <= RESEND_DISTANCE:
            start = self.row_start[(1, r)]
            forward = [oldest] + list(range(start, start + source.alpha))
        else:
            forward = self.emit_row(source, range(source.alpha + 1), resend=True)
            self.set_corner(1, r, forward[0])
            self.set_corner(2, r, forward[-1])
        return forward[::-1]

    def zipper(self, a, b):
        self.commands.append(('strip', list(a), list(b)))
        alpha, beta = len(a) - 1, len(b) - 1
        excess = alpha - beta
        total = alpha + beta
        i = j = 0
        for t in range(total):
            if excess >= 0:
                pre = excess // 2
                a_step = t < pre or t >= pre + 2 * beta or (t - pre) % 2 == 1
            else:
                pre = (-excess) // 2
                a_step = not (t < pre or t >= pre + 2 * alpha or (t - pre) % 2 == 1)
            if a_step:
                self.primitives.append((a[i], a[i + 1], b[j]))
                i += 1
            else:
                self.primitives.append((a[i], b[j + 1], b[j]))
                j += 1
        assert i == alpha and j == beta

    def stitch_fill(self):
        r = self.last_ring
        if not self.quad:
            self.check_corners([(0, r), (1, r), (2, r)])
            self.zipper([self.corner_position(0, r), self.corner_position(1, r)],
                        [self.corner_position(2, r)])
            return
        e = self.fill_wedge()
        self.zipper(self.full_row[(e, r)], self.reuse_side(r))


# Streams at the batch port

def patch_streams(record, max_factor=64):
    """Vertex words ({v, u}) and indices of one patch, in stream order."""
    patch = Patch(Descriptor(record, max_factor))
    words = [(v << 16) | u for (u, v) in patch.vertices]
    indices = [position & 0xff for primitive in patch.primitives for position in primitive]
    return patch, words, indices


def largest_back_reference(patch):
    if not patch.primitives:
        return 0
    return max(max(p) - min(p) for p in patch.primitives)


def signed_area(patch, primitive):
    points = [patch.vertices[i] for i in primitive]
    (x0, y0), (x1, y1), (x2, y2) = points
    return ((x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)) / 2.0


def run_form(positions):
    """Split a position list into head, run (start, length, descending) and tail, as the sequencer sends it."""
    n = len(positions)
    best = None
    for head in (0, 1):
        for tail in (0, 1):
            body = positions[head:n - tail]
            if head + tail > n:
                continue
            if len(body) >= 2:
                step = body[1] - body[0]
                if step not in (1, -1) or any(body[k + 1] - body[k] != step for k in range(len(body) - 1)):
                    continue
                descending = step == -1
            else:
                descending = False
            form = {'head': positions[0] if head else None, 'tail': positions[-1] if tail else None,
                    'start': body[0] if body else 0, 'length': len(body), 'descending': descending}
            if best is None or (head + tail) < best[0]:
                best = (head + tail, form)
    assert best is not None, positions
    return best[1]
