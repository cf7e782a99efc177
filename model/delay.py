"""Delay and apodization generation"""

import numpy as np

from model.geometry import CHANNELS, STORE_SAMPLES, TABLE_ENTRIES, column_positions

DIGITS = 6
ROOT_DIGITS = 18
EXCLUDED = -1


class DigitOverflow(ValueError):
    pass


def issue_index(column, row, rows):
    return ((column // 8) * rows + row) * 8 + column % 8


def to_issue_order(by_row):
    rows, cols = by_row.shape[:2]
    rest = by_row.shape[2:]
    grouped = by_row.reshape((rows, cols // 8, 8) + rest)
    grouped = np.swapaxes(grouped, 0, 1)
    return grouped.reshape((rows * cols,) + rest)


def pixels_in_issue_order(cols, rows):
    for group in range(cols // 8):
        for row in range(rows):
            for offset in range(8):
                yield group * 8 + offset, row


# Column starts

def is_curved(image):
    return image.get("geometry", "linear") == "curved"


def table_arrays(image, largest):
    table = image["table"]
    if largest >= len(table["r0"]):
        raise ValueError(f"a lane reads start entry {largest}, but the table holds "
                         f"{len(table['r0'])} entries")
    return {name: np.asarray(values, dtype=np.int64) for name, values in table.items()}


def last_entry(image):
    last = image["last"]
    if not 0 <= last < TABLE_ENTRIES:
        raise ValueError(f"GEOM_LAST {last} must lie between 0 and {TABLE_ENTRIES - 1}")
    return last


def column_starts(image, event):
    """Start values of every column: receive per (column, lane), transmit per column.

    The aperture offset is |x_c - XE| in linear mode and R0 in curved mode,
    and EXCLUDED for a lane that the curved rules give weight 0.
    """
    dz = image["dz"]
    xe = np.asarray(event["xe"], dtype=np.int64)
    xv, zv = event["xv"], event["zv"]
    x = column_positions(image)
    offset = np.abs(x[:, None] - xe[None, :])
    offset_v = np.abs(x - xv)

    if not is_curved(image):
        return {
            "radius": offset.copy(),
            "remainder": np.zeros_like(offset),
            "step": np.zeros_like(offset),
            "aperture": offset,
            "square_v": offset_v ** 2 + zv ** 2,
            "step_v": np.zeros_like(offset_v),
        }

    # Read the receive entry at the low 9 bits of m
    rho = image["rho"]
    rho_v = rho - zv
    last = last_entry(image)
    index = offset & (TABLE_ENTRIES - 1)

    # Form a far transmit start (b = w = 0) past ML or beyond the centre
    near_v = (offset_v <= last) & (zv <= rho)
    index_v = np.where(near_v, offset_v, 0)
    table = table_arrays(image, int(max(index.max(), index_v.max())))
    b_v = np.where(near_v, table["b"][index_v], 0)
    w_v = np.where(near_v, table["w"][index_v], 0)

    weighted = (offset <= last) & near_v[:, None]
    return {
        "radius": table["r0"][index],
        "remainder": table["e0"][index],
        "step": (dz * (table["b"][index] >> 4) + 8) >> 4,
        "aperture": np.where(weighted, table["r0"][index], EXCLUDED),
        "square_v": zv ** 2 + ((rho_v * b_v + 128) >> 8),
        "step_v": (2 * dz * rho_v * w_v + 32768) >> 16,
    }


def overflow_message(kind, column, lane, row):
    where = f"column {column}" + ("" if lane is None else f" lane {lane}")
    return f"{kind} distance of {where} grows by more than 63 after row {row}"


# Scalar recurrences, step by step as the hardware does them

def isqrt_restoring(value, digits=ROOT_DIGITS):
    if not 0 <= value < 1 << (2 * digits):
        raise ValueError(f"{value} is outside the {digits}-digit square root")
    root = 0
    remainder = value
    for k in range(digits - 1, -1, -1):
        trial = (root << (k + 1)) + (1 << (2 * k))
        if trial <= remainder:
            remainder -= trial
            root += 1 << k
    return root, remainder


def digit_step(radius, remainder, kappa):
    width = 2 * radius
    delta = 0
    phase = 0
    for k in range(DIGITS - 1, -1, -1):
        trial = (width << k) + (1 << (2 * k))
        if trial <= remainder:
            remainder -= trial
            width += 2 << k
            delta += 1 << k
            phase += kappa << k
    return radius + delta, remainder, phase


def lane_fields(path, kappa):
    sample = path >> 5
    fraction = (path & 31) >> 2
    phase = (path * kappa) & 0xFFFF
    rotation = ((phase + 128) >> 8) & 255
    return sample, fraction, phase, rotation


def delays_issue_order(image, event, enable=0xFFFFFFFF):
    cols, rows, dz = image["cols"], image["rows"], image["dz"]
    kappa, fn4 = image["kappa"], image["fn4"]
    zv = event["zv"]
    starts = column_starts(image, event)
    pixels = cols * rows

    path = np.zeros((pixels, CHANNELS), dtype=np.int64)
    carried = np.zeros((pixels, CHANNELS), dtype=np.int64)
    weight = np.zeros((pixels, CHANNELS), dtype=np.int64)

    receive = {}
    transmit = {}
    index = 0
    for column, row in pixels_in_issue_order(cols, rows):
        z = row * dz

        # Start a column at the face
        if row == 0:
            radius_v, remainder_v = isqrt_restoring(int(starts["square_v"][column]))
            step_v = int(starts["step_v"][column])
            transmit[column] = [radius_v, remainder_v, (2 * zv + dz) * dz + step_v,
                                (radius_v * kappa) & 0xFFFF]
            receive[column] = []
            for lane in range(CHANNELS):
                radius = int(starts["radius"][column, lane])
                remainder = int(starts["remainder"][column, lane])
                step = dz * dz + int(starts["step"][column, lane])
                receive[column].append([radius, remainder, step, (radius * kappa) & 0xFFFF])

        radius_v, remainder_v, step_v, phase_v = transmit[column]
        for lane in range(CHANNELS):
            radius, remainder, step, phase_r = receive[column][lane]
            aperture = int(starts["aperture"][column, lane])
            total = radius_v - zv + radius
            sample = total >> 5
            active = (aperture != EXCLUDED
                      and fn4 * aperture <= 2 * z
                      and sample + 1 <= STORE_SAMPLES - 1
                      and total >= 0
                      and (enable >> lane) & 1)
            path[index, lane] = total
            carried[index, lane] = (phase_v - zv * kappa + phase_r) & 0xFFFF
            weight[index, lane] = int(active)

            # Close the receive recurrence for the next row
            radius, remainder, phase = digit_step(radius, remainder + step, kappa)
            if remainder > 2 * radius and row + 1 < rows:
                raise DigitOverflow(overflow_message("receive", column, lane, row))
            receive[column][lane] = [radius, remainder, step + 2 * dz * dz,
                                     (phase_r + phase) & 0xFFFF]

        # Close the transmit recurrence for the next row
        radius_v, remainder_v, phase = digit_step(radius_v, remainder_v + step_v, kappa)
        if remainder_v > 2 * radius_v and row + 1 < rows:
            raise DigitOverflow(overflow_message("transmit", column, None, row))
        transmit[column] = [radius_v, remainder_v, step_v + 2 * dz * dz,
                            (phase_v + phase) & 0xFFFF]
        index += 1

    sample, fraction, phase, rotation = lane_fields(path, kappa)
    return {
        "path": path,
        "sample": sample,
        "fraction": fraction,
        "phase": phase,
        "carried_phase": carried,
        "rotation": rotation,
        "weight": weight,
    }


# Vector recurrences over every column and lane at once

def isqrt_restoring_array(value, digits=ROOT_DIGITS):
    if value.min() < 0 or value.max() >= 1 << (2 * digits):
        raise ValueError(f"a value is outside the {digits}-digit square root")
    root = np.zeros_like(value)
    remainder = value.copy()
    for k in range(digits - 1, -1, -1):
        trial = (root << (k + 1)) + (1 << (2 * k))
        accept = trial <= remainder
        remainder = np.where(accept, remainder - trial, remainder)
        root = np.where(accept, root + (1 << k), root)
    return root, remainder


def digit_step_array(radius, remainder):
    width = 2 * radius
    for k in range(DIGITS - 1, -1, -1):
        trial = (width << k) + (1 << (2 * k))
        accept = trial <= remainder
        remainder = np.where(accept, remainder - trial, remainder)
        width = np.where(accept, width + (2 << k), width)
    return width >> 1, remainder


def distances_by_row(image, event):
    """Transmit paths (rows, cols), receive distances (rows, cols, lanes) and aperture offsets."""
    rows, dz = image["rows"], image["dz"]
    zv = event["zv"]
    starts = column_starts(image, event)

    radius = starts["radius"].copy()
    remainder = starts["remainder"].copy()
    radius_v, remainder_v = isqrt_restoring_array(starts["square_v"])

    transmit = np.empty((rows,) + radius_v.shape, dtype=np.int64)
    receive = np.empty((rows,) + radius.shape, dtype=np.int64)
    for row in range(rows):
        transmit[row] = radius_v - zv
        receive[row] = radius
        if row + 1 == rows:
            break
        step = (2 * row + 1) * dz * dz + starts["step"]
        step_v = (2 * (row * dz + zv) + dz) * dz + starts["step_v"]
        radius, remainder = digit_step_array(radius, remainder + step)
        radius_v, remainder_v = digit_step_array(radius_v, remainder_v + step_v)

        # A remainder above 2 R means a seventh digit was needed
        grown = np.argwhere(remainder > 2 * radius)
        if len(grown):
            column, lane = (int(v) for v in grown[0])
            raise DigitOverflow(overflow_message("receive", column, lane, row))
        grown_v = np.flatnonzero(remainder_v > 2 * radius_v)
        if len(grown_v):
            raise DigitOverflow(overflow_message("transmit", int(grown_v[0]), None, row))
    return transmit, receive, starts["aperture"]


def paths_by_row(image, event):
    transmit, receive, offset = distances_by_row(image, event)
    return transmit[:, :, None] + receive, offset


def deepest_aperture_sample(image, events):
    """Largest n + 1 among the aperture lanes of the last row, over all events."""
    last = image["rows"] - 1
    deepest = 0
    for event in events:
        path, offset = paths_by_row(image, event)
        inside = (offset != EXCLUDED) & (image["fn4"] * offset <= 2 * image["dz"] * last)
        deepest = max(deepest, int(((path[last] >> 5) + 1)[inside].max(initial=0)))
    return deepest


def weights_by_row(image, path, offset, enable=0xFFFFFFFF):
    depth = image["dz"] * np.arange(image["rows"], dtype=np.int64)[:, None, None]
    lanes = np.array([(enable >> lane) & 1 for lane in range(CHANNELS)], dtype=bool)
    active = (offset[None, :, :] != EXCLUDED) & (image["fn4"] * offset[None, :, :] <= 2 * depth)
    active &= (path >> 5) + 1 <= STORE_SAMPLES - 1
    active &= path >= 0
    active &= lanes[None, None, :]
    return active.astype(np.int64)


def delays(image, event, enable=0xFFFFFFFF):
    path, offset = paths_by_row(image, event)
    weight = weights_by_row(image, path, offset, enable)
    path = to_issue_order(path)
    sample, fraction, phase, rotation = lane_fields(path, image["kappa"])
    return {
        "path": path,
        "sample": sample,
        "fraction": fraction,
        "phase": phase,
        "rotation": rotation,
        "weight": to_issue_order(weight),
    }


# Closed form, for checks only

def isqrt_array(value):
    root = np.floor(np.sqrt(value.astype(np.float64))).astype(np.int64)
    root = np.where(root * root > value, root - 1, root)
    root = np.where((root + 1) * (root + 1) <= value, root + 1, root)
    return root


def distances_closed_form(image, event):
    if is_curved(image):
        return curved_closed_form(image, event)
    rows, dz = image["rows"], image["dz"]
    xe = np.asarray(event["xe"], dtype=np.int64)
    xv, zv = event["xv"], event["zv"]
    x = column_positions(image)
    z = dz * np.arange(rows, dtype=np.int64)
    receive = isqrt_array((x[None, :, None] - xe[None, None, :]) ** 2 + z[:, None, None] ** 2)
    transmit = isqrt_array((x[None, :] - xv) ** 2 + (z[:, None] + zv) ** 2) - zv
    return transmit, receive


def curved_closed_form(image, event):
    # D_r = D0 + r^2 DZ^2 + r B and Dv_r = Dv_0 + r^2 DZ^2 + 2 r ZV DZ + r Bv
    rows, dz, zv = image["rows"], image["dz"], event["zv"]
    starts = column_starts(image, event)
    r = np.arange(rows, dtype=np.int64)
    square = starts["radius"] ** 2 + starts["remainder"]
    receive = isqrt_array(square[None, :, :] + (r * r * dz * dz)[:, None, None]
                          + r[:, None, None] * starts["step"][None, :, :])
    transmit = isqrt_array(starts["square_v"][None, :] + (r * r * dz * dz + 2 * r * zv * dz)[:, None]
                           + r[:, None] * starts["step_v"][None, :]) - zv
    return transmit, receive


def paths_float(image, event):
    rows, dz = image["rows"], image["dz"]
    xe = np.asarray(event["xe"], dtype=np.float64)
    xv, zv = event["xv"], event["zv"]
    x = column_positions(image).astype(np.float64)
    z = dz * np.arange(rows, dtype=np.float64)[:, None, None]
    receive = np.sqrt((x[None, :, None] - xe[None, None, :]) ** 2 + z ** 2)
    transmit = np.sqrt((x[None, :, None] - xv) ** 2 + (z + zv) ** 2) - zv
    return transmit + receive
