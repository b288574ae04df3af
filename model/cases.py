# ----------------------------------------------------------------------------
# cases.py : cameras, surfel placement and case command streams
# ----------------------------------------------------------------------------
import math
import random

import crux_model as model


def quantize(value, scale, width=16):
    limit = 1 << (width - 1)
    return max(-limit, min(limit - 1, round(value * scale)))


def octahedral(normal):
    x, y, z = normal
    norm = abs(x) + abs(y) + abs(z)
    u, v = x / norm, y / norm
    if z < 0:
        u, v = (1 - abs(v)) * math.copysign(1, u), (1 - abs(u)) * math.copysign(1, v)
    return quantize(u, 512, 10), quantize(v, 512, 10)


def normalize(vector):
    length = math.sqrt(sum(c * c for c in vector))
    return [c / length for c in vector]


def cross(a, b):
    return [a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0]]


def matmul(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(3)) for j in range(3)] for i in range(3)]


# -- Camera ------------------------------------------------------------------

class Camera:
    """A pose, intrinsics and band origin, held as register values."""

    def __init__(self, yaw=0.0, pitch=0.0, roll=0.0, trans=(0.0, 0.0, 0.0),
                 focal=(512, 512), centre=(320, 240), band=(192, 224)):
        cy, sy = math.cos(math.radians(yaw)), math.sin(math.radians(yaw))
        cp, sp = math.cos(math.radians(pitch)), math.sin(math.radians(pitch))
        cr, sr = math.cos(math.radians(roll)), math.sin(math.radians(roll))
        yaw_matrix   = [[cy, 0, sy], [0, 1, 0], [-sy, 0, cy]]
        pitch_matrix = [[1, 0, 0], [0, cp, -sp], [0, sp, cp]]
        roll_matrix  = [[cr, -sr, 0], [sr, cr, 0], [0, 0, 1]]
        rotation = matmul(roll_matrix, matmul(pitch_matrix, yaw_matrix))

        self.rot = [[quantize(v, 16384) for v in row] for row in rotation]
        self.trans = [quantize(v, 1024) for v in trans]
        self.focal = [quantize(v, 16) for v in focal]
        self.centre = [quantize(v, 16) for v in centre]
        self.band = tuple(band)

    def registers(self):
        values = [v for row in self.rot for v in row] + self.trans + self.focal + self.centre
        words = [v & 0xFFFF for v in values]
        words.append((self.band[1] & 0xFFF) << 16 | (self.band[0] & 0xFFF))
        return words

    def parameters(self):
        return model.parameters(self.registers())

    def unrotate(self, vector):
        rotation = [[v / 16384 for v in row] for row in self.rot]
        return [sum(rotation[j][i] * vector[j] for j in range(3)) for i in range(3)]

    def world(self, camera_point):
        return self.unrotate([camera_point[i] - self.trans[i] / 1024 for i in range(3)])

    def surfel(self, x, y, depth, radius, tilt=0.0, spin=0.0, color=0, index=0,
               skip=False, band_end=False, back=False):
        """A surfel centred on band position (x, y) in pixels, at camera depth
        depth in metres, spanning radius pixels, its normal tilt degrees away
        from the line of sight. With back set the normal points away from the
        camera, which draws the same disk seen from behind."""
        fx, fy = self.focal[0] / 16, self.focal[1] / 16
        image_x = self.band[0] + x - self.centre[0] / 16
        image_y = self.band[1] + y - self.centre[1] / 16
        point = [image_x * depth / fx, image_y * depth / fy, depth]

        sight = normalize(point)
        side = normalize(cross(sight, [0.0, 1.0, 0.0]))
        up = cross(sight, side)
        t, s = math.radians(tilt), math.radians(spin)
        normal = [-math.cos(t) * sight[i]
                  + math.sin(t) * (math.cos(s) * side[i] + math.sin(s) * up[i])
                  for i in range(3)]
        if back:
            normal = [-c for c in normal]

        position = self.world(point)
        ou, ov = octahedral(self.unrotate(normal))
        return {
            "px": quantize(position[0], 1024), "py": quantize(position[1], 1024),
            "pz": quantize(position[2], 1024),
            "r": min(round(radius * abs(depth) / fx * 16384), 32767),
            "ou": ou, "ov": ov, "color": color, "index": index,
            "skip": int(skip), "band_end": int(band_end),
        }

    def record(self, surfel):
        params, band_x, band_y = self.parameters()
        return model.make_record(surfel, params, band_x, band_y)

    def footprint(self, surfel):
        """Band pixels the surfel covers when drawn alone."""
        record = self.record(surfel)[0]
        if record is None:
            return set()
        band = model.Band()
        band.draw(record)
        return {(x, y) for x, y, _ in band.written()}

    def depths(self, surfel):
        """Depth of each band pixel the surfel covers when drawn alone."""
        record = self.record(surfel)[0]
        if record is None:
            return {}
        band = model.Band()
        band.draw(record)
        return {(x, y): band.depth[y][x] for x, y, _ in band.written()}



# -- Case --------------------------------------------------------------------

class Case:
    """Collects one case's command stream in the order the host issues it."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.commands = []
        self.next_index = 1

    def write(self, address, data):
        self.commands.append(("write", address, data))

    def read(self, address):
        self.commands.append(("read", address))

    def wait_commit(self):
        self.commands.append(("wait_commit",))

    def configure(self, camera):
        for address, word in enumerate(camera.registers()):
            self.write(address, word)

    def commit(self):
        self.write(model.REG_COMMIT, 1)

    def beat(self, beat):
        self.commands.append(("beat", beat))

    def color(self):
        return self.random.randrange(1 << 24)

    def make(self, camera, x, y, depth, radius, **options):
        """Builds a surfel with the next index and a random color."""
        options.setdefault("color", self.color())
        surfel = camera.surfel(x, y, depth, radius, index=self.next_index, **options)
        self.next_index = (self.next_index + 1) % (1 << 20)
        return surfel

    def twin(self, surfel):
        """The same surfel with the next index and another color."""
        copy = dict(surfel, index=self.next_index, color=self.color())
        self.next_index = (self.next_index + 1) % (1 << 20)
        return copy

    def send(self, surfel):
        self.send_beats(*model.encode_surfel(surfel))
        return surfel

    def send_beats(self, first, second):
        self.commands.append(("surfel", first, second))

    def splat(self, camera, x, y, depth, radius, **options):
        return self.send(self.make(camera, x, y, depth, radius, **options))

    def drawn(self, camera, surfel, mask=None):
        """Sends a surfel that must be drawn, and with mask set, must reach
        exactly those tiles."""
        record, reasons, tiles, _ = camera.record(surfel)
        if record is None or (mask is not None and tiles != mask):
            raise AssertionError("surfel %d: culled %s, mask %02x" % (surfel["index"], reasons, tiles))
        return self.send(surfel)

    def culled(self, camera, surfel, reason):
        """Sends a surfel that must be culled, for reason among others."""
        record, reasons, _, _ = camera.record(surfel)
        if reason not in reasons:
            raise AssertionError("surfel %d: %s is not among %s" % (surfel["index"], reason, reasons))
        return self.send(surfel)

    def scatter(self, camera, count, radius, depth=(1.0, 6.0), tilt=(0.0, 60.0),
                area=(0.0, 256.0, 0.0, 32.0)):
        """Sends count random surfels centred in area, radius in pixels."""
        for _ in range(count):
            x = self.random.uniform(area[0], area[1])
            y = self.random.uniform(area[2], area[3])
            self.splat(camera, x, y, self.random.uniform(*depth),
                       self.random.uniform(*radius), tilt=self.random.uniform(*tilt),
                       spin=self.random.uniform(0.0, 360.0))

    def end_band(self, camera):
        """Closes the band with a skipped surfel."""
        self.splat(camera, 128.0, 16.0, 2.0, 4.0, skip=True, band_end=True)
