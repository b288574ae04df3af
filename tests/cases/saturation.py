# ----------------------------------------------------------------------------
# saturation.py : counts, offsets, depths and setup values at their limits
# ----------------------------------------------------------------------------
from cases import Camera, Case
import crux_model as model

SEED = 1515

# A negative x translation lets the first accumulate of Xc pass -32768.
LIMITS = Camera(trans=(-0.1, 0.0, 0.0), band=(192, 224))

# Near and steep, far off axis: the depth plane crosses zero inside the box.
STEEP  = Camera(focal=(128, 128), centre=(24, 30), band=(192, 224))

STACK_AT      = (100.5, 16.5)
STACK_DEPTH   = 3.0
STACK_STEP    = 0.01
STACK_SPLATS  = model.COUNT_MAX + 3
FULL_FLAGS    = model.COUNT_MAX << 1 | 1

TINY_AT       = [(40.0 + 24.0 * slot, 6.0 + 20.0 * (slot % 2)) for slot in range(4)]
TINY_RADII    = (0.08, 0.1, 0.15, 0.2, 0.3)
SUB_PIXEL     = [step / 8 for step in range(8)]
OFFSET_LIMITS = {"above": lambda value: value > 32767, "below": lambda value: value < -32768}

# Found by a search of the setup program: rounding takes u11 below zero for
# this surfel, which is then culled.
NEGATIVE_U    = {"px": 24573, "py": 3222, "pz": -11385, "r": 1000, "ou": 0, "ov": 396}

rs = model.program.round_shift


def raw_offsets(record, x, y):
    ex = rs((16 * x + 8 - record["sxb"]) * record["ikx"], 11 - record["ekx"])
    ey = rs((16 * y + 8 - record["syb"]) * record["iky"], 11 - record["eky"])
    return ex, ey


def raw_depth(record, x, y):
    ex, ey = (model.program.sat16(value) for value in raw_offsets(record, x, y))
    return record["z0"] + rs(record["zx"] * ex + record["zy"] * ey, 9)


def box(record):
    return [(x, y) for y in range(record["y_lo"], record["y_hi"] + 1)
            for x in range(record["x_lo"], record["x_hi"] + 1)]


def quads(record):
    """Pixels of the quads the walker issues, the box rounded out to even
    edges. The tile evaluates all four pixels of a quad, in the box or not."""
    return [(x, y) for y in range(record["y_lo"] & ~1, (record["y_hi"] | 1) + 1)
            for x in range(record["x_lo"] & ~1, (record["x_hi"] | 1) + 1)]


def stack(case):
    """Splats over one pixel, each nearer than the last, so that its count
    reaches 127 and stays there."""
    x, y = STACK_AT
    pixel = (int(x), int(y))
    band = model.Band()
    for number in range(STACK_SPLATS):
        surfel = case.make(LIMITS, x, y, STACK_DEPTH - STACK_STEP * number, 1.5)
        band.draw(LIMITS.record(surfel)[0])
        case.drawn(LIMITS, surfel)
    if band.flags[pixel[1]][pixel[0]] != FULL_FLAGS:
        raise AssertionError("count at %s is %d" % (pixel, band.flags[pixel[1]][pixel[0]] >> 1))


def tiny(case, at, axis, limit):
    """A splat of a fraction of a pixel with a quad pixel whose ex or ey is
    past the 16-bit range. A box pixel right of or below the centre stays in
    range, so the positive limit is met in the quad's other column or row."""
    for radius in TINY_RADII:
        for dx in SUB_PIXEL:
            for dy in SUB_PIXEL:
                surfel = LIMITS.surfel(at[0] + dx, at[1] + dy, 2.0, radius)
                record = LIMITS.record(surfel)[0]
                if record is None:
                    continue
                if any(OFFSET_LIMITS[limit](raw_offsets(record, x, y)[axis]) for x, y in quads(record)):
                    return case.drawn(LIMITS, case.twin(surfel))
    raise AssertionError("no tiny splat with %s %s the range at %s" % ("ey" if axis else "ex", limit, at))


def setup_limits(case):
    """Culled surfels that take setup values to their limits: Zc at -32768,
    Xc past -32768 by its accumulate, xn past +2, and a negative u11."""
    base = LIMITS.surfel(40.0, 16.0, 2.0, 3.0)
    case.culled(LIMITS, case.twin(dict(base, pz=-32768)), "near")
    case.culled(LIMITS, case.twin(dict(base, px=-32768)), "mask")
    case.culled(LIMITS, case.twin(dict(base, px=32767, pz=1024)), "mask")

    surfel = dict(base, **NEGATIVE_U)
    values = model.setup(surfel, LIMITS.parameters()[0])
    if values["u11"] >= 0 and values["u22"] >= 0:
        raise AssertionError("u11 %d and u22 %d are not negative" % (values["u11"], values["u22"]))
    case.culled(LIMITS, case.twin(surfel), "near")


def below_zero(case):
    """A splat whose depth plane passes zero at a pixel of its box."""
    for tilt in (76.0, 80.0, 84.0):
        for spin in range(0, 360, 30):
            surfel = STEEP.surfel(60.0, 16.0, 0.25, 24.0, tilt=tilt, spin=spin)
            record = STEEP.record(surfel)[0]
            if record is not None and min(raw_depth(record, x, y) for x, y in box(record)) < 0:
                return case.drawn(STEEP, case.twin(surfel))
    raise AssertionError("no splat with a depth below zero")


def build():
    case = Case(SEED)

    # band 0, count, offsets and setup
    case.configure(LIMITS)
    case.commit()
    stack(case)
    slots = iter(TINY_AT)
    for axis in range(2):
        for limit in OFFSET_LIMITS:
            tiny(case, next(slots), axis, limit)
    setup_limits(case)
    case.end_band(LIMITS)

    # band 1, depth below zero
    case.wait_commit()
    case.configure(STEEP)
    case.commit()
    below_zero(case)
    case.end_band(STEEP)
    return case
