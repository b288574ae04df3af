# ----------------------------------------------------------------------------
# booth_edges.py : edge pixels that turn on one Booth row's 2x term
# ----------------------------------------------------------------------------
from cases import Camera, Case
import crux_model as model

SEED = 1414

# The tile forms each product of the coverage sum as radix-4 Booth rows. In
# a row whose multiplier digit is +2 or -2, bit i of the row is bit i - 1 of
# the other operand. The splats below put one pixel so close to the coverage
# limit that this single bit decides it, for the rows that ordinary splats
# almost never reach.

# Cross terms near the top of c12 need |c12| around 2, which only a short
# focal length far off axis gives. xn saturates at 2 right of band column 88
# with this camera, so the cross-term slots stay left of it.
CROSS  = Camera(focal=(128, 128), centre=(24, 30), band=(192, 224))
SQUARE = Camera(band=(192, 224))

CROSS_ROW     = 6
CROSS_BIT     = 7
SQUARE_ROWS   = (2, 3)
SQUARE_BIT    = 0
ROUND_BIAS    = 4096
ROUND_SHIFT   = 13

CROSS_SLOTS   = [(16.0, 8.0), (56.0, 8.0), (16.0, 24.0), (56.0, 24.0)]
SQUARE_SLOTS  = [(32.0 + 64.0 * slot, 16.0) for slot in range(4)]

rs = model.program.round_shift
sat16 = model.program.sat16


def booth_digit(value, row):
    code = (value & 0xFFFF) << 1
    return (0, 1, 1, 2, -2, -1, -1, 0)[code >> 2 * row & 7]


def offsets(record, x, y):
    ex = sat16(rs((16 * x + 8 - record["sxb"]) * record["ikx"], 11 - record["ekx"]))
    ey = sat16(rs((16 * y + 8 - record["syb"]) * record["iky"], 11 - record["eky"]))
    return ex, ey


def margin(record, ex, ey):
    conic = (record["c11"] * rs(ex * ex, 13) - 2 * record["c12"] * rs(ex * ey, 13)
             + record["c22"] * rs(ey * ey, 13))
    return (record["cd"] << 15) - conic


def crosses(value, change):
    return (value >= 0) != (value + change >= 0)


def cross_pixels(record):
    """Pixels of the box, by bank, whose coverage flips when the c12 product
    loses bit CROSS_BIT of exy in row CROSS_ROW."""
    digit = booth_digit(record["c12"], CROSS_ROW)
    if abs(digit) != 2:
        return {}
    weight = 1 << (CROSS_BIT + 1 + 2 * CROSS_ROW)
    found = {}
    for y in range(record["y_lo"], record["y_hi"] + 1):
        for x in range(record["x_lo"], record["x_hi"] + 1):
            ex, ey = offsets(record, x, y)
            exy = rs(ex * ey, 13)
            if exy >> CROSS_BIT & 1 and crosses(margin(record, ex, ey), -2 * (digit // 2) * weight):
                found.setdefault(x % 2 + 2 * (y % 2), (x, y))
    return found


def square_columns(record, row, parity):
    """Columns of the parity, with the step in exx, where the ex x ex product
    loses bit SQUARE_BIT of ex in the given row and exx moves."""
    found = []
    for x in range(record["x_lo"] + (record["x_lo"] + parity) % 2, record["x_hi"] + 1, 2):
        ex, _ = offsets(record, x, record["y_lo"])
        digit = booth_digit(ex, row)
        if not ex >> SQUARE_BIT & 1 or abs(digit) != 2:
            continue
        square = ex * ex + ROUND_BIAS
        lost = (digit // 2) * (1 << (SQUARE_BIT + 1 + 2 * row))
        step = ((square - lost) >> ROUND_SHIFT) - (square >> ROUND_SHIFT)
        if step != 0:
            found.append((x, step))
    return found


def square_pixel(record, row, parity):
    """A pixel whose coverage flips with that loss, or None."""
    for x, step in square_columns(record, row, parity):
        for y in range(record["y_lo"], record["y_hi"] + 1):
            ex, ey = offsets(record, x, y)
            if crosses(margin(record, ex, ey), -record["c11"] * step):
                return x, y
    return None


def cross_splat(slot, bank):
    """A splat at the slot with a flipping pixel in the bank."""
    x, y = slot
    for radius in (4.0, 5.0, 6.0):
        for tilt in range(20, 70, 5):
            for spin in range(0, 360, 15):
                surfel = CROSS.surfel(x, y, 2.0, radius, tilt=tilt, spin=spin)
                record = CROSS.record(surfel)[0]
                if record is not None and bank in cross_pixels(record):
                    return surfel
    raise AssertionError("no cross-term edge pixel in bank %d at %s" % (bank, slot))


def square_splat(slot, parity, row):
    """A splat near the slot with a flipping pixel in a column of the parity.
    Only a few values of ex in 4096 reach the low rows, so the raw fields are
    stepped: the radius until such a value is on the grid of ex, the position
    across until a column lands on it, and the position down until a pixel of
    that column sits at the limit."""
    base = SQUARE.surfel(slot[0], slot[1], 3.0, 10.0, tilt=20.0, spin=30.0)
    for r in range(base["r"], base["r"] + 200):
        for px in range(base["px"] - 40, base["px"] + 40):
            across = dict(base, r=r, px=px)
            record = SQUARE.record(across)[0]
            if record is None or not square_columns(record, row, parity):
                continue
            for py in range(base["py"] - 60, base["py"] + 60):
                surfel = dict(across, py=py)
                record = SQUARE.record(surfel)[0]
                if record is not None and square_pixel(record, row, parity):
                    return surfel
    raise AssertionError("no square-term edge pixel in row %d at %s" % (row, slot))


def apart(camera, surfels):
    """The splats' boxes do not meet, so each edge pixel keeps its own result."""
    boxes = []
    for surfel in surfels:
        record = camera.record(surfel)[0]
        box = (record["x_lo"], record["x_hi"], record["y_lo"], record["y_hi"])
        for other in boxes:
            if box[0] <= other[1] and other[0] <= box[1] and box[2] <= other[3] and other[2] <= box[3]:
                raise AssertionError("boxes %s and %s meet" % (box, other))
        boxes.append(box)
    return surfels


def build():
    case = Case(SEED)

    # band 0, cross term, one slot per bank
    case.configure(CROSS)
    case.commit()
    cross = [cross_splat(slot, bank) for bank, slot in enumerate(CROSS_SLOTS)]
    for surfel in apart(CROSS, cross):
        case.drawn(CROSS, case.twin(surfel))
    case.end_band(CROSS)

    # band 1, square term, one slot per row and column parity
    case.wait_commit()
    case.configure(SQUARE)
    case.commit()
    slots = iter(SQUARE_SLOTS)
    square = [square_splat(next(slots), parity, row) for row in SQUARE_ROWS for parity in range(2)]
    for surfel in apart(SQUARE, square):
        case.drawn(SQUARE, case.twin(surfel))
    case.end_band(SQUARE)
    return case
