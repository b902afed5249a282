"""Bit-exact reference model of the bme joint motion search."""

ITERATIONS = 6
WINDOW_SIZE = 32
BLOCK_SIZE = 16
WINDOW_MARGIN = 8
MAX_OFFSET = 8
INVALID_COST = 65535

# candidate offsets, in candidate order
NEIGHBOURS = (
    (0, 0),
    (-1, -1), (0, -1), (1, -1),
    (-1, 0), (1, 0),
    (-1, 1), (0, 1), (1, 1),
)

KIND_HEAD = 0
KIND_PREDICTORS = 1
KIND_CONFIGURATION = 2
KIND_RESERVED = 3

RESET_LAMBDA = 0
RESET_LIMIT = 8


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value & (1 << (bits - 1)):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def golomb_length(value):
    code = 2 * value - 1 if value > 0 else -2 * value
    return 2 * ((code + 1).bit_length() - 1) + 1


def candidate_valid(vector, hlimit, vlimit):
    x, y = vector
    if abs(x) > MAX_OFFSET or abs(y) > MAX_OFFSET:
        return False
    return abs(x) <= min(hlimit, 8) and abs(y) <= min(vlimit, 8)


def rate_bits(vectors, predictors):
    (l0, l1) = vectors
    return (golomb_length(l0[0] - predictors[0])
            + golomb_length(l0[1] - predictors[1])
            + golomb_length(l1[0] - predictors[2])
            + golomb_length(l1[1] - predictors[3]))


def phase_sad(held_window, tested_window, current, held, tested, phase):
    total = 0
    for r in range(BLOCK_SIZE):
        held_row = held_window[WINDOW_MARGIN + held[1] + r]
        tested_row = tested_window[WINDOW_MARGIN + tested[1] + r]
        current_row = current[r]
        for c in range((r + phase) % 2, BLOCK_SIZE, 2):
            a = held_row[WINDOW_MARGIN + held[0] + c]
            b = tested_row[WINDOW_MARGIN + tested[0] + c]
            q = (a + b + 1) >> 1
            total += abs(current_row[c] - q)
    return total


class Iteration:
    def __init__(self, index, tested_list, costs, winner, vectors):
        self.index = index
        self.tested_list = tested_list
        self.costs = costs
        self.winner = winner
        self.vectors = vectors

    @property
    def tied(self):
        best = self.costs[self.winner]
        return self.costs.count(best) > 1


def search(windows, current, predictors, lam, hlimit, vlimit, start=((0, 0), (0, 0))):
    """Refine the vector pair of one block.

    windows is (L0 window, L1 window), each 32 rows of 32 pixels, current is
    16 rows of 16 pixels and predictors is (l0x, l0y, l1x, l1y) relative to
    the start vectors. start is (0, 0) for both lists in every job; other
    values are only for checking the window edge. Returns the final vectors,
    the cost of the last winner and the iterations.
    """
    vectors = [tuple(start[0]), tuple(start[1])]
    iterations = []
    cost = None
    for i in range(ITERATIONS):
        phase = i % 2
        tested_list = 1 if i % 2 == 0 else 0
        held_list = 1 - tested_list
        held = vectors[held_list]
        tested = vectors[tested_list]
        costs = []
        for k, (nx, ny) in enumerate(NEIGHBOURS):
            candidate = (tested[0] + nx, tested[1] + ny)
            if k != 0 and not candidate_valid(candidate, hlimit, vlimit):
                costs.append(INVALID_COST)
                continue
            sad = phase_sad(windows[held_list], windows[tested_list], current,
                            held, candidate, phase)
            trial = list(vectors)
            trial[tested_list] = candidate
            bits = rate_bits(trial, predictors)
            costs.append(sad + ((lam * bits) >> 4))
        winner = min(range(len(costs)), key=lambda k: (costs[k], k))
        nx, ny = NEIGHBOURS[winner]
        vectors[tested_list] = (tested[0] + nx, tested[1] + ny)
        cost = costs[winner]
        iterations.append(Iteration(i, tested_list, costs, winner, tuple(vectors)))
    return tuple(vectors[0]), tuple(vectors[1]), cost, iterations


# command and result words

def head_word(tag, slot, block, release_slot, release_block):
    return ((KIND_HEAD << 62) | (int(release_block) << 16) | (int(release_slot) << 15)
            | (block << 11) | (slot << 8) | tag)


def predictor_word(l0x, l0y, l1x, l1y):
    return ((KIND_PREDICTORS << 62)
            | (to_unsigned(l1y, 10) << 30) | (to_unsigned(l1x, 10) << 20)
            | (to_unsigned(l0y, 10) << 10) | to_unsigned(l0x, 10))


def configuration_word(lam, hlimit, vlimit):
    return (KIND_CONFIGURATION << 62) | (vlimit << 16) | (hlimit << 12) | lam


def result_word(tag, l0, l1, cost):
    return ((cost << 28)
            | (to_unsigned(l1[1], 5) << 23) | (to_unsigned(l1[0], 5) << 18)
            | (to_unsigned(l0[1], 5) << 13) | (to_unsigned(l0[0], 5) << 8)
            | tag)


def decode_result(word):
    return {
        "tag": word & 0xFF,
        "l0": (to_signed(word >> 8, 5), to_signed(word >> 13, 5)),
        "l1": (to_signed(word >> 18, 5), to_signed(word >> 23, 5)),
        "cost": (word >> 28) & 0xFFFF,
        "upper": word >> 44,
    }


class Job:
    def __init__(self, tag, slot, block, release_slot, release_block, predictors,
                 lam, hlimit, vlimit):
        self.tag = tag
        self.slot = slot
        self.block = block
        self.release_slot = release_slot
        self.release_block = release_block
        self.predictors = predictors
        self.lam = lam
        self.hlimit = hlimit
        self.vlimit = vlimit


class CommandDecoder:
    """Turns accepted command words into jobs, in order."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.lam = RESET_LAMBDA
        self.hlimit = RESET_LIMIT
        self.vlimit = RESET_LIMIT
        self.head = None

    def accept(self, word):
        kind = (word >> 62) & 3
        previous = self.head
        self.head = None
        if kind == KIND_HEAD:
            self.head = {
                "tag": word & 0xFF,
                "slot": (word >> 8) & 7,
                "block": (word >> 11) & 15,
                "release_slot": bool((word >> 15) & 1),
                "release_block": bool((word >> 16) & 1),
                "lam": self.lam,
                "hlimit": self.hlimit,
                "vlimit": self.vlimit,
            }
            return None
        if kind == KIND_CONFIGURATION:
            self.lam = word & 0xFFF
            self.hlimit = min((word >> 12) & 15, 8)
            self.vlimit = min((word >> 16) & 15, 8)
            return None
        if kind == KIND_PREDICTORS and previous is not None:
            predictors = tuple(to_signed(word >> shift, 10) for shift in (0, 10, 20, 30))
            return Job(previous["tag"], previous["slot"], previous["block"],
                       previous["release_slot"], previous["release_block"], predictors,
                       previous["lam"], previous["hlimit"], previous["vlimit"])
        return None


def run_job(job, windows, current):
    l0, l1, cost, iterations = search(windows, current, job.predictors, job.lam,
                                      job.hlimit, job.vlimit)
    return result_word(job.tag, l0, l1, cost), iterations


# fill rows

def pack_row(pixels):
    word = 0
    for c, value in enumerate(pixels):
        word |= (value & 0xFF) << (8 * c)
    return word


def unpack_row(word, count):
    return [(word >> (8 * c)) & 0xFF for c in range(count)]


def reference_address(slot, list_index, row):
    return (slot << 6) | (list_index << 5) | row


def ctu_address(block, row):
    return (block << 4) | row


class CtuPairing:
    """Row pairing of the CTU loader: completed pairs leave in order."""

    def __init__(self):
        self.held = None

    def accept(self, block, row, data):
        if row % 2 == 0:
            self.held = (block, row, data)
            return None
        if self.held is not None and self.held[0] == block and self.held[1] == row - 1:
            even = self.held
            self.held = None
            return (block, row - 1, even[2], data)
        return None
