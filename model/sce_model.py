# ===================================================================
# sce_model.py  Bit-exact reference model of the cluster
# ===================================================================

# ===================================================================
# Sizes and codes
# ===================================================================
DENSE_CH     = 16
NUM_CORES    = 6
NUM_COLUMNS  = 4
NUM_CHANNELS = 64
NUM_SLOTS    = 4
NUM_PIXELS   = 64
ROW_FLITS    = 2 * NUM_PIXELS
BANK_WORDS   = 256
HALF_WORDS   = 128
TABLE_SIZE   = 64
CYCLES       = NUM_CHANNELS // DENSE_CH
NONZEROS     = DENSE_CH // 2

LINE, WEIGHT, META, PERM, JOB = range(5)
TYPE_NAMES = ("LINE", "WEIGHT", "META", "PERM", "JOB")

REG_ID         = 0x000
REG_CONFIG     = 0x004
REG_IRQ_STATUS = 0x010
REG_IRQ_ENABLE = 0x014
REG_ERROR      = 0x018
REG_STATUS     = 0x020
REG_JOB_COUNT  = 0x040
REG_SCALE      = 0x100

ID_VALUE     = 0x5CE00101
CONFIG_VALUE = (NUM_CORES << 8) | DENSE_CH

ERROR_DESCRIPTOR = 1 << 0
ERROR_PACKET     = 1 << 1


class UndefinedStimulus(Exception):
    """The stimulus leaves the cluster's output undefined or stalled."""


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed8(value):
    return value - 256 if value & 0x80 else value


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def requantize(acc, scale, shift):
    product = acc * scale
    if shift == 0:
        value = product
    elif shift >= 48:
        value = 0
    else:
        # A tie rounds away from zero
        magnitude = (abs(product) + (1 << (shift - 1))) >> shift
        value = -magnitude if product < 0 else magnitude
    return min(127, max(-128, value))


# ===================================================================
# Job descriptor
# ===================================================================
class Descriptor:

    def __init__(self, flit):
        self.flit    = flit
        self.mask    = field(flit, 8, 6)
        self.kernel3 = field(flit, 16, 1)
        self.stride2 = field(flit, 17, 1)
        self.whalf   = field(flit, 18, 1)
        self.table   = field(flit, 19, 1)
        self.int32   = field(flit, 20, 1)
        self.rows    = field(flit, 24, 8)
        self.groups  = field(flit, 32, 5)
        self.cbase   = field(flit, 40, 4)

    @staticmethod
    def encode(mask, kernel3, stride2, rows, groups, cbase=0, whalf=0, table=0, int32=0):
        return (JOB | (mask << 8) | (kernel3 << 16) | (stride2 << 17) | (whalf << 18)
                | (table << 19) | (int32 << 20) | (rows << 24) | (groups << 32)
                | (cbase << 40))

    @property
    def taps(self):
        return 9 if self.kernel3 else 1

    @property
    def stride(self):
        return 2 if self.stride2 else 1

    @property
    def width(self):
        if self.kernel3:
            return 31 if self.stride2 else 62
        return 32 if self.stride2 else 64

    @property
    def rows_read(self):
        return (self.rows - 1) * self.stride + (3 if self.kernel3 else 1)

    def valid(self):
        if self.rows == 0 or self.groups == 0 or self.groups > 16:
            return False
        if self.cbase + self.groups > 16:
            return False
        return self.groups * self.taps * 4 <= HALF_WORDS

    def __str__(self):
        kernel = "3x3" if self.kernel3 else "1x1"
        mode = "INT32" if self.int32 else "INT8"
        return (f"{kernel} s{self.stride} rows {self.rows} groups {self.groups} "
                f"cbase {self.cbase} whalf {self.whalf} table {self.table} {mode}")


# ===================================================================
# Out-flits
# ===================================================================
class OutFlit:
    """One expected out-flit with the result it belongs to, for reports."""

    __slots__ = ("head", "tail", "flit", "core", "job", "row", "group", "x")

    def __init__(self, head, tail, flit, core, job, row, group, x):
        self.head  = head
        self.tail  = tail
        self.flit  = flit
        self.core  = core
        self.job   = job
        self.row   = row
        self.group = group
        self.x     = x

    def where(self):
        kind = "head" if self.head else "data"
        return (f"core {self.core} job {self.job} row {self.row} group {self.group} "
                f"x {self.x} {kind} flit")


def head_flit(core, int32, group, row, x, count, row_end, job_end):
    return (core | (int32 << 3) | (group << 4) | (row << 8) | (x << 16) | (count << 24)
            | (row_end << 28) | (job_end << 29))


# ===================================================================
# Core
# ===================================================================
class Job:

    def __init__(self, core, number, desc, first_row, weights, meta, perm):
        self.core      = core
        self.number    = number
        self.desc      = desc
        self.first_row = first_row
        self.weights   = weights
        self.meta      = meta
        self.perm      = perm


class Core:

    def __init__(self, index):
        self.index      = index
        self.weights    = [None] * BANK_WORDS
        self.meta       = [None] * BANK_WORDS
        self.perm       = [[None] * TABLE_SIZE, [None] * TABLE_SIZE]
        self.jobs_begun = 0
        self.reset()

    # rst_n clears the fill state, so every row must be sent again and the
    # stored rows are dropped. Weights, metadata and tables stay.
    def reset(self):
        self.fill_row   = list(range(NUM_SLOTS))
        self.fill_flits = [dict() for _ in range(NUM_SLOTS)]
        self.rows       = {}
        self.row_count  = 0
        self.running    = None
        self.pending    = []

    # ---------------------------------------------------------------
    # Write queue entries, in order
    # ---------------------------------------------------------------
    def write_line(self, address, data):
        slot  = field(address, 7, 2)
        pixel = field(address, 1, 6)
        half  = field(address, 0, 1)
        row   = self.fill_row[slot]
        if row - NUM_SLOTS >= self.row_count:
            raise UndefinedStimulus(
                f"core {self.index}: LINE flit for row {row} waits on slot {slot}, "
                f"whose row {row - NUM_SLOTS} no started job reads, so the queue stalls")
        flits = self.fill_flits[slot]
        if (pixel, half) in flits:
            raise UndefinedStimulus(
                f"core {self.index}: row {row} pixel {pixel} half {half} written twice")
        flits[(pixel, half)] = data
        if len(flits) == ROW_FLITS:
            self.rows[row] = self.unpack_row(flits)
            self.fill_row[slot] = row + NUM_SLOTS
            self.fill_flits[slot] = {}

    @staticmethod
    def unpack_row(flits):
        pixels = []
        for pixel in range(NUM_PIXELS):
            raw = (flits[(pixel, 0)].to_bytes(32, "little")
                   + flits[(pixel, 1)].to_bytes(32, "little"))
            pixels.append([signed8(byte) for byte in raw])
        return pixels

    def check_free(self, kind, what):
        job = self.running
        if job is None:
            return
        if kind == PERM and what == job.desc.table:
            raise UndefinedStimulus(
                f"core {self.index}: PERM write into table {what} read by running job {job.number}")
        if kind in (WEIGHT, META) and what == job.desc.whalf:
            raise UndefinedStimulus(
                f"core {self.index}: {TYPE_NAMES[kind]} write into half {what} read by "
                f"running job {job.number}")

    def write_weight(self, address, data):
        word = address % BANK_WORDS
        self.check_free(WEIGHT, word // HALF_WORDS)
        self.weights[word] = data

    def write_meta(self, address, data):
        word = address % BANK_WORDS
        self.check_free(META, word // HALF_WORDS)
        self.meta[word] = field(data, 0, 64)

    def write_perm(self, address, data):
        table = field(address, 1, 1)
        part  = field(address, 0, 1)
        self.check_free(PERM, table)
        raw = data.to_bytes(32, "little")
        for j in range(32):
            self.perm[table][32 * part + j] = raw[j] & 0x3F

    # A later JOB entry waits for the last result of the one before, so
    # the previous job counts as running until the next valid JOB entry.
    def begin_job(self, desc):
        base = HALF_WORDS * desc.whalf
        job = Job(self.index, self.jobs_begun, desc, self.row_count,
                  self.weights[base:base + HALF_WORDS], self.meta[base:base + HALF_WORDS],
                  list(self.perm[desc.table]))
        self.jobs_begun += 1
        self.row_count += desc.rows_read
        self.running = job
        self.pending.append(job)
        return job


# ===================================================================
# Convolution
# ===================================================================
def job_taps(job):
    """Per tap and column, the (channel, weight) pairs of the four cycles."""
    desc = job.desc
    taps = []
    for o in range(desc.groups):
        for t in range(desc.taps):
            # Weights that meet the same channel are added first, which keeps the sum exact
            columns = [dict() for _ in range(NUM_COLUMNS)]
            for g in range(CYCLES):
                index = o * desc.taps * CYCLES + t * CYCLES + g
                weights = job.weights[index]
                meta = job.meta[index]
                if weights is None or meta is None or any(p is None for p in job.perm):
                    raise UndefinedStimulus(
                        f"core {job.core} job {job.number} reads weight word "
                        f"{HALF_WORDS * desc.whalf + index} or table {desc.table} unwritten")
                for c in range(NUM_COLUMNS):
                    for i in range(NONZEROS):
                        position = field(meta, 16 * c + 2 * i, 2)
                        channel = job.perm[DENSE_CH * g + 4 * (i // 2) + position]
                        weight = signed8(field(weights, 64 * c + 8 * i, 8))
                        columns[c][channel] = columns[c].get(channel, 0) + weight
            taps.append([list(col.items()) for col in columns])
    return taps


def job_results(job, rows):
    """Accumulators in the order row, group, pixel, as (y, o, x, [acc] * 4)."""
    desc = job.desc
    taps = job_taps(job)
    s = desc.stride
    needed = range(job.first_row, job.first_row + desc.rows_read)
    for row in needed:
        if row not in rows:
            raise UndefinedStimulus(
                f"core {job.core} job {job.number} reads input row {row}, never completed")
    for y in range(desc.rows):
        for o in range(desc.groups):
            for x in range(desc.width):
                acc = [0] * NUM_COLUMNS
                for t in range(desc.taps):
                    ky, kx = (t // 3, t % 3) if desc.kernel3 else (0, 0)
                    pixel = rows[job.first_row + y * s + ky][x * s + kx]
                    pairs = taps[o * desc.taps + t]
                    for c in range(NUM_COLUMNS):
                        acc[c] += sum(pixel[ch] * w for ch, w in pairs[c])
                yield y, o, x, [wrap32(a) for a in acc]


# ===================================================================
# Cluster
# ===================================================================
class Cluster:

    def __init__(self):
        self.cores       = [Core(k) for k in range(NUM_CORES)]
        self.scale       = [0] * NUM_CHANNELS
        self.scale_known = [0] * NUM_CHANNELS
        self.out         = [[] for _ in range(NUM_CORES)]
        self.irq_enable  = 0
        self.reset_seen  = 1
        self.corrupt     = None
        self.quiet       = True
        self.reset_core()

    # ---------------------------------------------------------------
    # Resets
    # ---------------------------------------------------------------
    def reset_core(self):
        if not self.quiet:
            raise UndefinedStimulus("rst_n pulse while traffic is in flight")
        for core in self.cores:
            core.reset()
        self.in_packet  = False
        self.kind       = 0
        self.mask       = 0
        self.address    = 0
        self.irq_status = 0
        self.error      = 0
        self.job_count  = [0] * NUM_CORES
        self.reset_seen = 1

    # ---------------------------------------------------------------
    # NoC input
    # ---------------------------------------------------------------
    def flit(self, head, tail, data):
        self.quiet = False
        if head:
            self.in_packet = False
            kind = field(data, 0, 3)
            mask = field(data, 8, 6)
            if kind > JOB or mask == 0:
                self.error |= ERROR_PACKET
                return
            if kind == JOB:
                self.job(Descriptor(data))
                return
            self.kind      = kind
            self.mask      = mask
            self.address   = field(data, 16, 9)
            self.in_packet = not tail
            return

        if not self.in_packet:
            self.error |= ERROR_PACKET
            return
        for core in self.cores:
            if self.mask >> core.index & 1:
                if self.kind == LINE:
                    core.write_line(self.address, data)
                elif self.kind == WEIGHT:
                    core.write_weight(self.address, data)
                elif self.kind == META:
                    core.write_meta(self.address, data)
                else:
                    core.write_perm(self.address, data)
        self.address = (self.address + 1) % (512 if self.kind == LINE else BANK_WORDS)
        if tail:
            self.in_packet = False

    def job(self, desc):
        for core in self.cores:
            if not desc.mask >> core.index & 1:
                continue
            if not desc.valid():
                self.error |= ERROR_DESCRIPTOR
                continue
            core.begin_job(desc)

    # ---------------------------------------------------------------
    # Results
    # ---------------------------------------------------------------
    # Every started job sends its results before the barrier passes, so
    # the scale table read here is the one the lanes see.
    def barrier(self):
        for core in self.cores:
            for job in core.pending:
                self.emit(job, core.rows)
                self.job_count[core.index] = (self.job_count[core.index] + 1) & 0xFFFF
                self.irq_status |= 1 << core.index
            core.pending = []
            core.running = None
        self.quiet = True

    def scale_entry(self, channel, job):
        if self.scale_known[channel] != 0x3FFFFF:
            raise UndefinedStimulus(
                f"core {job.core} job {job.number} requantizes channel {channel}, "
                f"whose SCALE entry was never fully written")
        entry = self.scale[channel]
        return field(entry, 0, 16), field(entry, 16, 6)

    def emit(self, job, rows):
        desc = job.desc
        out = self.out[job.core]
        last = desc.width - 1
        pack = []

        def put(head, data, y, o, x):
            group = desc.cbase + o
            out.append(OutFlit(1, 0, head, job.core, job.number, y, group, x))
            out.append(OutFlit(0, 1, data, job.core, job.number, y, group, x))

        for y, o, x, acc in job_results(job, rows):
            group = desc.cbase + o
            row_end = x == last
            job_end = row_end and y == desc.rows - 1 and o == desc.groups - 1
            if desc.int32:
                data = 0
                for c in range(NUM_COLUMNS):
                    data |= (acc[c] & 0xFFFFFFFF) << (32 * c)
                head = head_flit(job.core, 1, group, y, x, 1, row_end, job_end)
                put(head, data, y, o, x)
                continue
            word = 0
            for c in range(NUM_COLUMNS):
                scale, shift = self.scale_entry(4 * group + c, job)
                word |= (requantize(acc[c], scale, shift) & 0xFF) << (8 * c)
            pack.append(word)
            if len(pack) == 4 or row_end:
                first = x - len(pack) + 1
                data = 0
                for k, value in enumerate(pack):
                    data |= value << (32 * k)
                head = head_flit(job.core, 0, group, y, first, len(pack), row_end, job_end)
                put(head, data, y, o, first)
                pack = []

        if self.corrupt is not None and self.corrupt[0] == job.core:
            self.flip(job.core, self.corrupt[1])

    # Fault injection for the self-test: flip one data bit of a core
    def flip(self, core, index):
        data = [f for f in self.out[core] if f.tail]
        if index < len(data):
            data[index].flit ^= 1
            self.corrupt = None

    # ---------------------------------------------------------------
    # AXI4-Lite registers
    # ---------------------------------------------------------------
    # Writes that race with results or flags must follow a barrier
    def axi_write(self, address, data, strobe):
        word = address & 0xFFC
        if not self.quiet and word in (REG_IRQ_STATUS, REG_ERROR, REG_STATUS):
            raise UndefinedStimulus(f"W1C write to {address:03x} while traffic is in flight")
        mask = 0
        for b in range(4):
            if strobe >> b & 1:
                mask |= 0xFF << (8 * b)
        if word == REG_IRQ_STATUS:
            self.irq_status &= ~(data & mask & 0x3F)
        elif word == REG_IRQ_ENABLE:
            self.irq_enable = (self.irq_enable & ~mask & 0x7F) | (data & mask & 0x7F)
        elif word == REG_ERROR:
            self.error &= ~(data & mask & 0x7)
        elif word == REG_STATUS:
            if data & mask & 0x100:
                self.reset_seen = 0
        elif REG_SCALE <= word < REG_SCALE + 4 * NUM_CHANNELS:
            if not self.quiet:
                raise UndefinedStimulus(
                    f"SCALE write to {address:03x} while jobs may still send results")
            channel = (word - REG_SCALE) >> 2
            mask &= 0x3FFFFF
            self.scale[channel] = (self.scale[channel] & ~mask) | (data & mask)
            self.scale_known[channel] |= mask

    def axi_read(self, address):
        word = address & 0xFFC
        if not self.quiet:
            raise UndefinedStimulus(f"register read of {address:03x} while traffic is in flight")
        if word == REG_ID:
            return ID_VALUE
        if word == REG_CONFIG:
            return CONFIG_VALUE
        if word == REG_IRQ_STATUS:
            return self.irq_status | ((self.error != 0) << 6)
        if word == REG_IRQ_ENABLE:
            return self.irq_enable
        if word == REG_ERROR:
            return self.error
        if word == REG_STATUS:
            return self.reset_seen << 8
        if REG_JOB_COUNT <= word < REG_JOB_COUNT + 4 * NUM_CORES:
            return self.job_count[(word - REG_JOB_COUNT) >> 2]
        if REG_SCALE <= word < REG_SCALE + 4 * NUM_CHANNELS:
            channel = (word - REG_SCALE) >> 2
            if self.scale_known[channel] != 0x3FFFFF:
                return None
            return self.scale[channel]
        return 0

    def flit_count(self):
        return sum(len(out) for out in self.out)
