# ----------------------------------------------------------------------------
# forwarding.py : same-pixel depth tests one to three quads apart
# ----------------------------------------------------------------------------
from cases import Camera, Case
from crux_model import TILES, TILE_WIDTH

SEED = 1313

CAMERA = Camera(yaw=1.0, pitch=-1.0, roll=0.0, trans=(0.0, 0.0, 0.1), band=(192, 224))

# A record is walked from its top-left quad, and the left column and top row
# of a box are never covered. At a tile's left edge on the band's top row the
# box is clipped instead, so the first quad of a record there can be covered
# in all four banks. That quad is Q below.
LEAD_DEPTH    = 2.05
DEPTH_STEP    = 0.15
BIT_15        = 0x8000
BACKLOG_QUADS = 48

CENTRES       = [c / 2 for c in range(-4, 5)]
ABOVE         = [-c / 2 for c in range(2, 9)]
RADII         = [c / 2 for c in range(5, 13)]


def quads(record, tile):
    left = max(record["x_lo"], TILE_WIDTH * tile)
    right = min(record["x_hi"], TILE_WIDTH * tile + TILE_WIDTH - 1)
    rows = (record["y_hi"] >> 1) - (record["y_lo"] >> 1) + 1
    return rows * ((right >> 1) - (left >> 1) + 1) if left <= right else 0


def backlog(case, tile):
    """A large splat in the lower half of the tile alone. The two records sent
    after it wait in the tile's queue, so their quads follow its last quad and
    each other without a gap."""
    x = TILE_WIDTH * tile + 16.0
    for radius in (7.0, 8.0, 9.0, 10.0):
        record, _, mask, _ = CAMERA.record(CAMERA.surfel(x, 22.0, 3.0, radius))
        if record is not None and mask == 1 << tile and quads(record, tile) >= BACKLOG_QUADS:
            return case.drawn(CAMERA, case.make(CAMERA, x, 22.0, 3.0, radius), mask=1 << tile)
    raise AssertionError("no backlog splat in tile %d" % tile)


def leader(tile, last_quad, depth):
    """A splat above the band whose part in the tile is the top row of quads
    up to last_quad, and which covers the two pixels of Q in banks 1 and 2
    when it reaches that far."""
    edge = TILE_WIDTH * tile
    for radius in RADII:
        for dy in ABOVE:
            for dx in CENTRES:
                surfel = CAMERA.surfel(edge + dx - 2.0 * (2 - last_quad), dy, depth, radius)
                record = CAMERA.record(surfel)[0]
                if record is None or record["x_lo"] >= edge or record["y_hi"] > 1:
                    continue
                if (record["x_hi"] - edge) >> 1 != last_quad:
                    continue
                depths = CAMERA.depths(surfel)
                if last_quad == 2 and not {(edge, 1), (edge + 1, 0)} <= depths.keys():
                    continue
                if last_quad == 2 and depths[(edge, 1)] & BIT_15:
                    continue
                return surfel
    raise AssertionError("no leader ending at quad %d of tile %d" % (last_quad, tile))


def follower(tile, depth):
    """A splat that starts at Q and covers all four of its pixels."""
    edge = TILE_WIDTH * tile
    quad = {(edge, 0), (edge + 1, 0), (edge, 1), (edge + 1, 1)}
    for radius in RADII:
        for dy in CENTRES:
            for dx in CENTRES:
                surfel = CAMERA.surfel(edge + dx, 1.0 + dy, depth, radius)
                record = CAMERA.record(surfel)[0]
                if record is None or record["x_lo"] >= edge or record["y_lo"] != 0:
                    continue
                if quad <= CAMERA.depths(surfel).keys():
                    return surfel
    raise AssertionError("no follower at the left edge of tile %d" % tile)


def site(case, tile, distance, behind):
    """Q's pixels tested by one record and again by the next record in the
    tile, distance quads later, with the second behind the first or in front.
    Three quads apart, the second is behind by less than bit 15 of the depth,
    which the first leaves clear, so that bit of the forwarded depth decides."""
    backlog(case, tile)
    first = leader(tile, distance - 1, LEAD_DEPTH)
    second = follower(tile, LEAD_DEPTH + DEPTH_STEP if behind else LEAD_DEPTH - DEPTH_STEP)

    edge = TILE_WIDTH * tile
    if distance == 3 and behind:
        near = CAMERA.depths(first)[(edge, 1)]
        far = CAMERA.depths(second)[(edge, 1)]
        if not near < far < near + BIT_15:
            raise AssertionError("tile %d: depths %06x and %06x are not within bit 15" % (tile, near, far))

    for surfel in (first, second):
        case.drawn(CAMERA, case.twin(surfel))


def build():
    case = Case(SEED)
    case.configure(CAMERA)
    case.commit()

    # band 0, the second record behind the first
    for tile in range(1, TILES):
        site(case, tile, 3 - tile % 3, behind=True)
    case.end_band(CAMERA)

    # band 1, the second record in front
    case.wait_commit()
    case.configure(CAMERA)
    case.commit()
    for tile in range(1, TILES):
        site(case, tile, 1 + tile % 3, behind=False)
    case.end_band(CAMERA)
    return case
