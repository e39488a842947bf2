# =============================================================================
# tce_model.py : bit-exact reference model of the engine
# =============================================================================
"""Reference model of the transposed-convolution engine.

Activations are indexed act[ci][y][x] and weights k[ci][co][ky][kx], both
signed INT8. The result frame is out[co][row][column] over the full
(2H+2) x (2W+2) scatter frame, in 32-bit two's complement.
"""

import numpy as np

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------
OUTPUT_CHANNELS = 16
KERNEL = 4
STRIDE = 2
ACTIVATIONS_PER_BEAT = 8
TAPS = KERNEL * KERNEL
MAX_ROWS = 15
MAX_COLUMNS = 15
MAX_CHANNELS = 64

# Bank pacing of the sparse figure
CYCLES_PER_EXPORT = 4
CYCLES_PER_LAST_ROW_EXPORT = 8

# Layer counters, release 1.1
NONZERO_BITS = 14
CYCLE_BITS = 32
CYCLES_SATURATED = (1 << CYCLE_BITS) - 1
FLUSH_RESULT_BEATS = 16


def check_shape(rows, columns, channels):
    if not (1 <= rows <= MAX_ROWS and 1 <= columns <= MAX_COLUMNS and 1 <= channels <= MAX_CHANNELS):
        raise ValueError(f"shape {rows}x{columns}x{channels} is outside the engine's limits")


def wrap32(values):
    values = np.asarray(values, dtype=np.int64) & 0xFFFFFFFF
    return np.where(values >= 1 << 31, values - (1 << 32), values).astype(np.int64)


def group_count(channels, group):
    return -(-channels // group)


# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------
def transposed_convolution(activations, weights):
    """Return out[co][row][column] of the full frame as int64 values in INT32 range."""
    activations = np.asarray(activations, dtype=np.int64)
    weights = np.asarray(weights, dtype=np.int64)
    channels, rows, columns = activations.shape
    check_shape(rows, columns, channels)
    if weights.shape != (channels, OUTPUT_CHANNELS, KERNEL, KERNEL):
        raise ValueError(f"weights have shape {weights.shape}, expected {(channels, OUTPUT_CHANNELS, KERNEL, KERNEL)}")

    frame = np.zeros((OUTPUT_CHANNELS, STRIDE * rows + 2, STRIDE * columns + 2), dtype=np.int64)
    for y in range(rows):
        for x in range(columns):
            # contribution[co][ky][kx] = sum over ci of act * k
            contribution = np.einsum("i,iokl->okl", activations[:, y, x], weights)
            frame[:, STRIDE * y:STRIDE * y + KERNEL, STRIDE * x:STRIDE * x + KERNEL] += contribution
    return wrap32(frame)


def run_layer(rows, columns, channels, activations, weights):
    """Return the frame out[co][row][column] and the frame positions in result beat order."""
    activations = np.asarray(activations, dtype=np.int64)
    if activations.shape != (channels, rows, columns):
        raise ValueError(f"activations have shape {activations.shape}, expected {(channels, rows, columns)}")
    return transposed_convolution(activations, weights), result_order(rows, columns)


# -----------------------------------------------------------------------------
# Result stream
# -----------------------------------------------------------------------------
def block_order(rows, columns):
    """Output blocks (by, bx) in the order the last group completes them."""
    order = []
    for y in range(rows):
        for bx in range(columns + 1):
            order.append((y, bx))
            if y == rows - 1:
                order.append((rows, bx))
    return order


def result_order(rows, columns):
    """Frame positions (row, column) in result beat order, lanes 0..3 within a block."""
    return [(2 * by + lane // 2, 2 * bx + lane % 2)
            for by, bx in block_order(rows, columns) for lane in range(4)]


def result_beats(frame):
    """One list of 16 signed sums per result beat, in result order."""
    _, height, width = frame.shape
    rows, columns = (height - 2) // STRIDE, (width - 2) // STRIDE
    return [[int(frame[co, row, column]) for co in range(OUTPUT_CHANNELS)]
            for row, column in result_order(rows, columns)]


def pack_result(beat):
    """res_tdata of one beat: channel co at bits [32co+31:32co]."""
    return sum((value & 0xFFFFFFFF) << (32 * co) for co, value in enumerate(beat))


# -----------------------------------------------------------------------------
# Input streams
# -----------------------------------------------------------------------------
def activation_stream(activations, group):
    """Activations in stream order: group, row, column, channel within the group."""
    activations = np.asarray(activations, dtype=np.int64)
    channels, rows, columns = activations.shape
    stream = []
    for g in range(group_count(channels, group)):
        first, last = g * group, min(channels, (g + 1) * group)
        for y in range(rows):
            for x in range(columns):
                stream.extend(int(value) for value in activations[first:last, y, x])
    return stream


def activation_beats(activations, group):
    """act_tdata words; bytes past the last activation are zero."""
    stream = activation_stream(activations, group)
    beats = []
    for start in range(0, len(stream), ACTIVATIONS_PER_BEAT):
        chunk = stream[start:start + ACTIVATIONS_PER_BEAT]
        beats.append(sum((value & 0xFF) << (8 * n) for n, value in enumerate(chunk)))
    return beats


def weight_words(weights):
    """wgt_tdata words: word ci*16+co holds tap (ky, kx) at bits [8t+7:8t], t = 4ky+kx."""
    weights = np.asarray(weights, dtype=np.int64)
    words = []
    for ci in range(weights.shape[0]):
        for co in range(OUTPUT_CHANNELS):
            taps = weights[ci, co].reshape(TAPS)
            words.append(sum((int(value) & 0xFF) << (8 * t) for t, value in enumerate(taps)))
    return words


# -----------------------------------------------------------------------------
# Throughput plan
# -----------------------------------------------------------------------------
def planned_cycles(activations, group):
    """Planned cycles of the sparse figure.

    Each pixel of each group costs the larger of its nonzero count and the bank
    rate of one export, and each row adds one for its second export. The last
    group's last row has W+1 exports, which each stream eight result beats, so
    there every pixel costs at least 8 and the flush's second export 8.
    """
    activations = np.asarray(activations, dtype=np.int64)
    channels, rows, columns = activations.shape
    groups = group_count(channels, group)
    total = 0
    for g in range(groups):
        nonzero = np.count_nonzero(activations[g * group:(g + 1) * group], axis=0)
        for y in range(rows):
            floor = CYCLES_PER_LAST_ROW_EXPORT if (g == groups - 1 and y == rows - 1) else CYCLES_PER_EXPORT
            total += sum(max(int(count), floor) for count in nonzero[y]) + floor
    return total


def token_count(activations, group):
    """Tokens on the activation bus: one per nonzero, one per all-zero pixel, and the flush."""
    activations = np.asarray(activations, dtype=np.int64)
    channels, rows, columns = activations.shape
    total = 1
    for g in range(group_count(channels, group)):
        nonzero = np.count_nonzero(activations[g * group:(g + 1) * group], axis=0)
        total += int(np.maximum(nonzero, 1).sum())
    return total


# -----------------------------------------------------------------------------
# Layer counters
# -----------------------------------------------------------------------------
def nonzero_count(activations):
    """NONZERO of a layer: its nonzero activations, each counted once over all groups."""
    return int(np.count_nonzero(np.asarray(activations, dtype=np.int64)))


def cycles_lower_bound(activations, group):
    """Least value that CYCLES can read for a layer, under any back-pressure.

    The model does not run the engine cycle by cycle, and CYCLES also
    contains the feeder's start, the first weight-set load, the credit waits
    at row changes and every stall of either stream, so no exact figure is
    given. NONZERO, in contrast, is exact.
    The bound is the larger of two:

    - one cycle per token, since the feeder sends at most one a cycle, and
      the 16 result beats of the flush's two exports, which follow it;
    - the bank rate, four cycles per export and eight per export of the last
      group's last row, over NG x H x (W+1) exports.

    The planned cycles of the sparse figure are no bound: they count each
    row's second export apart, which dense pixels hide.
    """
    activations = np.asarray(activations, dtype=np.int64)
    channels, rows, columns = activations.shape
    tokens = token_count(activations, group) + FLUSH_RESULT_BEATS
    exports = group_count(channels, group) * rows * (columns + 1)
    last_row = (columns + 1) * (CYCLES_PER_LAST_ROW_EXPORT - CYCLES_PER_EXPORT)
    return max(tokens, CYCLES_PER_EXPORT * exports + last_row)


def cycles_register(cycles):
    """CYCLES as read for a layer of the given length: it stops at all ones."""
    return min(int(cycles), CYCLES_SATURATED)


# -----------------------------------------------------------------------------
# Framing check, release 1.4
# -----------------------------------------------------------------------------
def beat_count(rows, columns, channels):
    """Activation beats of a layer, B = ceil(H x W x C / 8)."""
    check_shape(rows, columns, channels)
    return -(-(rows * columns * channels) // ACTIVATIONS_PER_BEAT)


def framing_error(rows, columns, channels, tlast):
    """FRAMING of a layer, from act_tlast on each beat that it took, in order.

    Beat B - 1 is the layer's last and must carry act_tlast, and no other beat
    may. Beats that were not taken carry no flag. A layer cut by the core
    reset took fewer than B beats, and only those are judged.
    """
    beats = beat_count(rows, columns, channels)
    flags = [bool(flag) for flag in tlast]
    if len(flags) > beats:
        raise ValueError(f"{len(flags)} beats taken by a layer of {beats}")
    return any(flag != (beat == beats - 1) for beat, flag in enumerate(flags))


def stream_framing(shapes, tlast):
    """FRAMING of each layer of a stream of taken beats, shared out B beats to each layer in turn."""
    flags = [bool(flag) for flag in tlast]
    errors = []
    for rows, columns, channels in shapes:
        beats = beat_count(rows, columns, channels)
        if len(flags) < beats:
            raise ValueError(f"the stream ends within a layer of {beats} beats")
        errors.append(framing_error(rows, columns, channels, flags[:beats]))
        flags = flags[beats:]
    if flags:
        raise ValueError(f"{len(flags)} beats left over after the last layer")
    return errors
