"""Bit-exact reference model of the Mocoa-FIE frame interpolation.

We follow the hardware's order on purpose: the frame is cut into 16 x 16
regions, band by band, and each region sees its 32 x 32 window of both source
frames in raster order, two records per frame per cycle, with one depth store
per source. The output frame is the same as a plain per-pixel formulation
would give, but a mismatch against the design can be traced to a region, a
read cycle and a store entry.
"""

REGION = 16
WINDOW = 32
MAX_MOVE = 8
HOLE = 0x8000_0000


def signed9(value):
    value &= 0x1FF
    return value - 0x200 if value & 0x100 else value


def unpack(record):
    """Return (motion_y, motion_x, depth, color) of a 64-bit record."""
    motion_y = signed9(record >> 55)
    motion_x = signed9(record >> 46)
    depth = (record >> 30) & 0xFFFF
    color = record & 0x3FFF_FFFF
    return motion_y, motion_x, depth, color


def pack(motion_y, motion_x, depth, color):
    return ((motion_y & 0x1FF) << 55) | ((motion_x & 0x1FF) << 46) \
        | ((depth & 0xFFFF) << 30) | (color & 0x3FFF_FFFF)


def move(motion, scale):
    """Quarter-pixel motion scaled by scale/256, nearest pixel, ties up."""
    # Python's >> floors, which is the arithmetic shift of the hardware.
    step = (motion * scale + 512) >> 10
    return max(-MAX_MOVE, min(MAX_MOVE, step))


def channels(color):
    return (color >> 20) & 0x3FF, (color >> 10) & 0x3FF, color & 0x3FF


def blend(color_a, color_b, phase):
    weight_a = 256 - phase
    weight_b = phase
    result = 0
    for channel_a, channel_b in zip(channels(color_a), channels(color_b)):
        result = (result << 10) | ((weight_a * channel_a + weight_b * channel_b + 128) >> 8)
    return result


def resolve(entry_a, entry_b, phase, threshold):
    """Output pixel from the kept splat of each source (None when empty)."""
    if entry_a is None and entry_b is None:
        return HOLE
    if entry_b is None:
        return entry_a[1]
    if entry_a is None:
        return entry_b[1]
    depth_a, color_a = entry_a
    depth_b, color_b = entry_b
    if abs(depth_a - depth_b) <= threshold:
        return blend(color_a, color_b, phase)
    return color_a if depth_a < depth_b else color_b


def broadcast(frame, columns, rows, band, column):
    """Yield (cycle, row, pair, even, odd) for one source over a region's window.

    even and odd are the records of columns 2*pair and 2*pair + 1 of window
    row row, or None where the source position lies outside the frame.
    """
    width = columns * REGION
    height = rows * REGION
    origin_x = column * REGION - MAX_MOVE
    origin_y = band * REGION - MAX_MOVE
    for cycle in range(WINDOW * WINDOW // 2):
        row, pair = divmod(cycle, WINDOW // 2)
        y = origin_y + row
        records = []
        for x in (origin_x + 2 * pair, origin_x + 2 * pair + 1):
            inside = 0 <= x < width and 0 <= y < height
            records.append(frame[y * width + x] if inside else None)
        yield cycle, row, pair, records[0], records[1]


def splat_region(frame, columns, rows, band, column, scale):
    """Depth store of one source after a region's broadcast: 256 entries,
    each None or (depth, color), indexed by region pixel y * 16 + x."""
    store = [None] * (REGION * REGION)
    for _cycle, row, pair, even, odd in broadcast(frame, columns, rows, band, column):
        # Even column first: on equal depth the earlier splat stays.
        for offset, record in ((0, even), (1, odd)):
            if record is None:
                continue
            motion_y, motion_x, depth, color = unpack(record)
            x = 2 * pair + offset - MAX_MOVE + move(motion_x, scale)
            y = row - MAX_MOVE + move(motion_y, scale)
            if not (0 <= x < REGION and 0 <= y < REGION):
                continue
            kept = store[y * REGION + x]
            if kept is None or depth < kept[0]:
                store[y * REGION + x] = (depth, color)
    return store


def interpolate(frame_a, frame_b, columns, rows, phase, threshold):
    """Output frame, 32-bit pixels in raster order, for frames A and B of
    columns x rows regions (records in raster order, no padding)."""
    width = columns * REGION
    output = [None] * (width * rows * REGION)
    for band in range(rows):
        for column in range(columns):
            store_a = splat_region(frame_a, columns, rows, band, column, phase)
            store_b = splat_region(frame_b, columns, rows, band, column, 256 - phase)
            for index in range(REGION * REGION):
                y, x = divmod(index, REGION)
                pixel = resolve(store_a[index], store_b[index], phase, threshold)
                output[(band * REGION + y) * width + column * REGION + x] = pixel
    return output
