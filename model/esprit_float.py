# ----------------------------------------------------------------------------
# esprit_float.py : floating-point reference of the ESPRIT sequence
# ----------------------------------------------------------------------------
"""Double-precision model of the block's detection sequence, in its own order of operations."""

import dataclasses
import itertools
import math

import numpy as np

# ----------------------------------------------------------------------------
# Sizes and fixed settings
# ----------------------------------------------------------------------------
ARRAY_ROWS          = 8
ARRAY_COLUMNS       = 8
SUBARRAY_SIZE       = 4
SUBARRAY_ORIGINS    = 5
ORDER               = SUBARRAY_SIZE * SUBARRAY_SIZE
HOUSEHOLDER_STEPS   = ORDER - 2
MAX_SOURCES         = 4
SWEEP_LIMIT         = 40
QR_RELATIVE_TOL     = 2.0 ** -17
QR_ABSOLUTE_TOL     = 2.0 ** -20
PAIRING_WEIGHT      = complex(0.375, 0.25)
PAIRING_ITERATIONS  = 12
PAIRING_TOL         = 2.0 ** -17
THRESHOLD_DEFAULT   = 0x0200
SOURCE_LIMIT_RESET  = 4
CODE_SCALE          = 32768.0 / math.pi


# ----------------------------------------------------------------------------
# Snapshot and covariance
# ----------------------------------------------------------------------------
def subarray_channel(subarray, element):
    """Channel number of element k of subarray s."""
    row = subarray // SUBARRAY_ORIGINS + element // SUBARRAY_SIZE
    column = subarray % SUBARRAY_ORIGINS + element % SUBARRAY_SIZE
    return row * ARRAY_COLUMNS + column


def covariance(snapshot):
    """Forward-backward smoothed covariance, sum over 25 subarrays (unscaled).

    snapshot holds the 64 channels as complex numbers in channel order.
    The result is sum_s x_s x_s^H + J conj(x_s) x_s^T J, the block's sum of
    50 outer products; no division is made, since the scale cancels.
    """
    channels = np.asarray(snapshot, dtype=complex).reshape(-1)
    matrix = np.zeros((ORDER, ORDER), dtype=complex)
    for subarray in range(SUBARRAY_ORIGINS * SUBARRAY_ORIGINS):
        vector = np.array([channels[subarray_channel(subarray, k)] for k in range(ORDER)])
        backward = np.conj(vector[::-1])
        matrix += np.outer(vector, np.conj(vector))
        matrix += np.outer(backward, np.conj(backward))
    return matrix


# ----------------------------------------------------------------------------
# Householder tridiagonalisation
# ----------------------------------------------------------------------------
@dataclasses.dataclass
class Reflector:
    vector: np.ndarray    # v over rows k+1..15
    tau: float            # H = I - tau v v^H


def unit_phase(value):
    """value/|value|, with 1 for zero."""
    magnitude = abs(value)
    if magnitude == 0.0:
        return 1.0 + 0.0j
    return value / magnitude


def householder(matrix):
    """Reduce a Hermitian matrix to Hermitian tridiagonal form.

    Step k takes x = A[k+1:, k], v = x + phase(x0) |x| e1, tau = 1/(|x|(|x|+|x0|)),
    p = tau A22 v, K = tau/2 v^H p, q = p - K v, A22 -= v q^H + q v^H.
    A zero column gives tau = 0 (identity reflector).
    Returns the real diagonal, the subdiagonal b_k = T[k+1][k] and the reflectors.
    """
    work = np.array(matrix, dtype=complex)
    reflectors = []
    subdiagonal = np.zeros(ORDER - 1, dtype=complex)
    for step in range(HOUSEHOLDER_STEPS):
        column = work[step + 1:, step].copy()
        norm_squared = float(np.real(np.vdot(column, column)))
        head = column[0]
        if norm_squared == 0.0:
            reflectors.append(Reflector(np.zeros_like(column), 0.0))
            subdiagonal[step] = 0.0
            continue
        norm = math.sqrt(norm_squared)
        phase = unit_phase(head)
        vector = column.copy()
        vector[0] = phase * (abs(head) + norm)
        tau = 1.0 / (norm * (norm + abs(head)))
        trailing = work[step + 1:, step + 1:]
        product = tau * (trailing @ vector)
        correction = 0.5 * tau * np.real(np.vdot(vector, product))
        update = product - correction * vector
        trailing -= np.outer(vector, np.conj(update)) + np.outer(update, np.conj(vector))
        work[step + 1:, step + 1:] = trailing
        subdiagonal[step] = -phase * norm
        work[step + 1:, step] = 0.0
        work[step, step + 1:] = 0.0
        work[step + 1, step] = subdiagonal[step]
        work[step, step + 1] = np.conj(subdiagonal[step])
        reflectors.append(Reflector(vector, tau))
    subdiagonal[ORDER - 2] = work[ORDER - 1, ORDER - 2]
    diagonal = np.real(np.diag(work)).copy()
    return diagonal, subdiagonal, reflectors


def phase_scaling(subdiagonal):
    """Diagonal D with D^H T D real: returns D and the real off-diagonal |b_k|."""
    scale = np.ones(ORDER, dtype=complex)
    offdiagonal = np.zeros(ORDER - 1)
    for index, value in enumerate(subdiagonal):
        offdiagonal[index] = abs(value)
        scale[index + 1] = scale[index] * unit_phase(value)
    return scale, offdiagonal


# ----------------------------------------------------------------------------
# Implicit QR on the real tridiagonal
# ----------------------------------------------------------------------------
def wilkinson_shift(upper, lower, coupling):
    """Eigenvalue of [[upper, coupling], [coupling, lower]] nearer to lower."""
    delta = 0.5 * (upper - lower)
    if coupling == 0.0:
        return lower
    root = math.sqrt(delta * delta + coupling * coupling)
    sign = 1.0 if delta >= 0.0 else -1.0
    return lower - coupling * coupling / (delta + sign * root)


def givens(first, second):
    """c, s with c = a/r, s = b/r, r = hypot(a, b); identity for a zero pair."""
    radius = math.hypot(first, second)
    if radius == 0.0:
        return 1.0, 0.0, 0.0
    return first / radius, second / radius, radius


@dataclasses.dataclass
class QrResult:
    eigenvalues: np.ndarray
    vectors: np.ndarray     # W: row j is the eigenvector of eigenvalue j
    sweeps: int
    rotations: int
    sweep_limit: bool
    sweep_sizes: list


def negligible(diagonal, offdiagonal, index, scale, relative_tol, absolute_tol):
    bound = relative_tol * (abs(diagonal[index]) + abs(diagonal[index + 1]))
    return abs(offdiagonal[index]) <= max(bound, absolute_tol * scale)


def tridiagonal_qr(diagonal, offdiagonal, sweep_limit=SWEEP_LIMIT,
                   relative_tol=QR_RELATIVE_TOL, absolute_tol=QR_ABSOLUTE_TOL):
    """Wilkinson-shifted implicit QR with deflation from the bottom.

    A sweep chases one bulge through the lowest unreduced block [low, high].
    Each rotation G acts on rows k, k+1 of T (T <- G T G^T) and of W.
    """
    d = np.array(diagonal, dtype=float)
    e = np.array(offdiagonal, dtype=float)
    size = len(d)
    vectors = np.eye(size)
    scale = max(np.max(np.abs(d)), np.max(np.abs(e)) if size > 1 else 0.0)
    sweeps = 0
    rotations = 0
    limit_hit = False
    sizes = []
    high = size - 1
    while high > 0:
        for index in range(high):
            if e[index] != 0.0 and negligible(d, e, index, scale, relative_tol, absolute_tol):
                e[index] = 0.0
        if e[high - 1] == 0.0:
            high -= 1
            continue
        low = high - 1
        while low > 0 and e[low - 1] != 0.0:
            low -= 1
        if sweeps == sweep_limit:
            limit_hit = True
            break
        shift = wilkinson_shift(d[high - 1], d[high], e[high - 1])

        # bulge chase
        first = d[low] - shift
        second = e[low]
        bulge = 0.0
        for k in range(low, high):
            c, s, radius = givens(first, second)
            if k > low:
                e[k - 1] = radius
            dk, dn, ek = d[k], d[k + 1], e[k]
            d[k] = c * c * dk + 2.0 * c * s * ek + s * s * dn
            d[k + 1] = s * s * dk - 2.0 * c * s * ek + c * c * dn
            e[k] = c * s * (dn - dk) + (c * c - s * s) * ek
            if k + 1 < high:
                bulge = s * e[k + 1]
                e[k + 1] = c * e[k + 1]
                first = e[k]
                second = bulge
            row_k = vectors[k].copy()
            row_n = vectors[k + 1].copy()
            vectors[k] = c * row_k + s * row_n
            vectors[k + 1] = -s * row_k + c * row_n
            rotations += 1
        sweeps += 1
        sizes.append(high - low + 1)
    return QrResult(d, vectors, sweeps, rotations, limit_hit, sizes)


# ----------------------------------------------------------------------------
# Source count and back-transform
# ----------------------------------------------------------------------------
def source_count(eigenvalues, threshold, limit):
    """Count of lambda_k >= lambda_max * T / 65536 and lambda_k > 0, at most the limit."""
    limit = min(limit, MAX_SOURCES)
    values = np.asarray(eigenvalues)
    largest = float(np.max(values))
    if largest <= 0.0 or limit == 0:
        return 0
    bound = largest * threshold / 65536.0
    count = int(np.sum((values >= bound) & (values > 0.0)))
    return min(count, limit)


def signal_order(eigenvalues, count):
    """Indices of the largest eigenvalues, descending, ties to the lower index."""
    order = sorted(range(len(eigenvalues)), key=lambda index: (-eigenvalues[index], index))
    return order[:count]


def back_transform(vector, scale, reflectors):
    """Q D z for one real eigenvector z of the phase-scaled tridiagonal."""
    result = np.asarray(scale) * np.asarray(vector, dtype=complex)
    for step in reversed(range(len(reflectors))):
        reflector = reflectors[step]
        if reflector.tau == 0.0:
            continue
        part = result[step + 1:]
        inner = np.vdot(reflector.vector, part)
        result[step + 1:] = part - reflector.tau * inner * reflector.vector
    return result


# ----------------------------------------------------------------------------
# Least-squares rotation per axis
# ----------------------------------------------------------------------------
def axis_rows(axis):
    """Subarray elements of the first and shifted selections along one axis.

    Azimuth runs along array columns (element column k%4), elevation along
    rows (element row k/4).
    """
    first = []
    second = []
    for element in range(ORDER):
        row = element // SUBARRAY_SIZE
        column = element % SUBARRAY_SIZE
        position = column if axis == "azimuth" else row
        if position < SUBARRAY_SIZE - 1:
            first.append(element)
            if axis == "azimuth":
                second.append(element + 1)
            else:
                second.append(element + SUBARRAY_SIZE)
    return first, second


def gauss_jordan(left, right):
    """Solve left X = right by Gauss-Jordan steps without pivoting.

    left is Hermitian positive definite here, so no pivot is needed. A zero
    pivot gives a zero reciprocal, as the rotation unit does.
    """
    left = np.array(left, dtype=complex)
    right = np.array(right, dtype=complex)
    size = left.shape[0]
    for pivot in range(size):
        value = left[pivot, pivot]
        inverse = 0.0 if value == 0 else 1.0 / value
        left[pivot] *= inverse
        right[pivot] *= inverse
        for row in range(size):
            if row == pivot:
                continue
            factor = left[row, pivot]
            left[row] -= factor * left[pivot]
            right[row] -= factor * right[pivot]
    return right


def rotation_matrix(signal, axis):
    """Psi = (E1^H E1)^-1 E1^H E2 for one axis."""
    first, second = axis_rows(axis)
    lower = signal[first, :]
    upper = signal[second, :]
    gram = np.conj(lower.T) @ lower
    cross = np.conj(lower.T) @ upper
    return gauss_jordan(gram, cross)


# ----------------------------------------------------------------------------
# Pairing eigen step
# ----------------------------------------------------------------------------
def complex_givens(first, second):
    """Real c and complex s with [[c, s], [-conj(s), c]] [a; b] = [r phase(a); 0]."""
    size_first = abs(first)
    radius = math.hypot(size_first, abs(second))
    if radius == 0.0:
        return 1.0, 0.0j
    if size_first == 0.0:
        return 0.0, 1.0 + 0.0j
    c = size_first / radius
    s = (first / size_first) * np.conj(second) / radius
    return c, s


def rotate_rows(matrix, top, c, s):
    row_top = matrix[top].copy()
    row_next = matrix[top + 1].copy()
    matrix[top] = c * row_top + s * row_next
    matrix[top + 1] = -np.conj(s) * row_top + c * row_next


def rotate_columns(matrix, left, c, s):
    """Right multiplication by G^H for the rotation G of rotate_rows."""
    column_left = matrix[:, left].copy()
    column_next = matrix[:, left + 1].copy()
    matrix[:, left] = c * column_left + np.conj(s) * column_next
    matrix[:, left + 1] = -s * column_left + c * column_next


def complex_wilkinson_shift(matrix, last):
    """Eigenvalue of the trailing 2x2 block nearer to its last diagonal entry."""
    a = matrix[last - 1, last - 1]
    b = matrix[last - 1, last]
    c = matrix[last, last - 1]
    d = matrix[last, last]
    half = 0.5 * (a - d)
    root = np.sqrt(half * half + b * c)
    if abs(half + root) >= abs(half - root):
        denominator = half + root
    else:
        denominator = half - root
    if denominator == 0:
        return d
    return d - b * c / denominator


@dataclasses.dataclass
class PairingResult:
    azimuth: np.ndarray
    elevation: np.ndarray
    iterations: int
    schur: np.ndarray


def pairing(azimuth_rotation, elevation_rotation, weight=PAIRING_WEIGHT,
            iterations_limit=PAIRING_ITERATIONS, tol=PAIRING_TOL):
    """Schur form of Psi_az + w Psi_el, applied to both rotation matrices.

    Complex Givens rotations (real c, complex s) reduce M = Psi_az + w Psi_el to
    Hessenberg form, then shifted QR makes it triangular; every rotation is
    applied as a similarity to Psi_az and Psi_el themselves, so that M stays
    their weighted sum. The azimuth and elevation values are the diagonals of
    Q^H Psi_az Q and Q^H Psi_el Q, in the order of the Schur form.
    """
    size = azimuth_rotation.shape[0]
    first = np.array(azimuth_rotation, dtype=complex)
    second = np.array(elevation_rotation, dtype=complex)

    def weighted(row, column):
        return first[row, column] + weight * second[row, column]

    def similarity(top, c, s):
        for matrix in (first, second):
            rotate_rows(matrix, top, c, s)
            rotate_columns(matrix, top, c, s)

    # Hessenberg form
    for column in range(size - 2):
        for row in range(size - 1, column + 1, -1):
            c, s = complex_givens(weighted(row - 1, column), weighted(row, column))
            similarity(row - 1, c, s)

    # shifted QR with deflation at the bottom
    iterations = 0
    last = size - 1
    while last > 0:
        bound = tol * (abs(weighted(last, last)) + abs(weighted(last - 1, last - 1)))
        if abs(weighted(last, last - 1)) <= bound:
            last -= 1
            continue
        if iterations == iterations_limit:
            break
        shift = complex_wilkinson_shift(first + weight * second, last)
        for index in range(last + 1):
            first[index, index] -= shift
        rotations = []
        for k in range(last):
            c, s = complex_givens(weighted(k, k), weighted(k + 1, k))
            rotate_rows(first, k, c, s)
            rotate_rows(second, k, c, s)
            rotations.append((c, s))
        for k, (c, s) in enumerate(rotations):
            rotate_columns(first, k, c, s)
            rotate_columns(second, k, c, s)
        for index in range(last + 1):
            first[index, index] += shift
        iterations += 1
    return PairingResult(np.diag(first).copy(), np.diag(second).copy(), iterations,
                         first + weight * second)


# ----------------------------------------------------------------------------
# Angle codes and the detection
# ----------------------------------------------------------------------------
def angle_code(value):
    """Phase in units of pi/32768 as a 16-bit two's complement code."""
    phase = math.atan2(value.imag, value.real)
    code = int(round(phase * CODE_SCALE))
    return ((code + 32768) % 65536) - 32768


def code_to_phase(code):
    return code / CODE_SCALE


@dataclasses.dataclass
class DetectionResult:
    count: int
    azimuth_codes: list
    elevation_codes: list
    azimuth_values: list
    elevation_values: list
    eigenvalues: np.ndarray
    sweeps: int
    rotations: int
    sweep_limit: bool
    pairing_iterations: int


def run_detection(snapshot, threshold=THRESHOLD_DEFAULT, limit=SOURCE_LIMIT_RESET,
                  sweep_limit=SWEEP_LIMIT):
    """The whole sequence for one 64-channel snapshot (complex, channel order)."""
    matrix = covariance(snapshot)
    diagonal, subdiagonal, reflectors = householder(matrix)
    scale, offdiagonal = phase_scaling(subdiagonal)
    qr = tridiagonal_qr(diagonal, offdiagonal, sweep_limit=sweep_limit)
    count = source_count(qr.eigenvalues, threshold, limit)
    if count == 0:
        return DetectionResult(0, [], [], [], [], qr.eigenvalues, qr.sweeps,
                               qr.rotations, qr.sweep_limit, 0)
    order = signal_order(qr.eigenvalues, count)
    signal = np.stack([back_transform(qr.vectors[index], scale, reflectors) for index in order],
                      axis=1)
    azimuth_rotation = rotation_matrix(signal, "azimuth")
    elevation_rotation = rotation_matrix(signal, "elevation")
    paired = pairing(azimuth_rotation, elevation_rotation)
    return DetectionResult(count,
                           [angle_code(value) for value in paired.azimuth],
                           [angle_code(value) for value in paired.elevation],
                           list(paired.azimuth), list(paired.elevation),
                           qr.eigenvalues, qr.sweeps, qr.rotations, qr.sweep_limit,
                           paired.iterations)


# ----------------------------------------------------------------------------
# Matching of source lists
# ----------------------------------------------------------------------------
def code_distance(first, second):
    """Smallest distance between two 16-bit angle codes, modulo 2 pi."""
    difference = (first - second) % 65536
    return min(difference, 65536 - difference)


def match_sources(found, expected):
    """Best pairing of (az, el) code lists; returns the worst code error.

    found and expected are lists of (azimuth, elevation) pairs. Only
    min(len) sources are matched.
    """
    if not found or not expected:
        return 0
    best = None
    size = min(len(found), len(expected))
    for chosen in itertools.permutations(range(len(found)), size):
        worst = 0
        for index, position in enumerate(chosen):
            az_found, el_found = found[position]
            az_expected, el_expected = expected[index]
            worst = max(worst, code_distance(az_found, az_expected),
                        code_distance(el_found, el_expected))
        if best is None or worst < best:
            best = worst
    return best
