# ============================================================================
# constants.py : sizes, symbols, tags and register map
# ============================================================================

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
NUM_LANES = 16
NUM_GROUPS = 4
LANES_PER_GROUP = 4

BLOCK_BITS = 130
WORDS_PER_BLOCK = 4

PATTERN_MIN = 128
PATTERN_MAX = 512
ALIGN_WINDOW = 32
ALIGN_THRESHOLD = 16
ALIGN_UNIQUE_BITS = 48
STARVE_CYCLES = 32
JOIN_MAX_FILL = 4
EB_FILL_LIMIT = 124
EB_DEPTH = 512

# ----------------------------------------------------------------------------
# Clocks (femtoseconds)
# ----------------------------------------------------------------------------
FS_PER_NS = 1_000_000
FS_PER_US = 1_000_000_000
# 1/600 MHz is 5e9/3 fs, so slot arithmetic is done on 3 x UI to stay exact.
UI_NOMINAL_X3_FS = 5_000_000
REF_CLK_PERIOD_FS = 40_000_000
USB_CLK_PERIOD_FS = 10_000_000

CLOCK_LOST_NS = 2560

# ----------------------------------------------------------------------------
# Block lock
# ----------------------------------------------------------------------------
HUNT_CANDIDATES = 8
HUNT_VALID_NEEDED = 8
HUNT_INVALID_REJECT = 2
VERIFY_VALID_NEEDED = 32
LOCKED_WINDOW = 64
LOCKED_INVALID_DROP = 8

# ----------------------------------------------------------------------------
# Sync headers and symbols ({h1, h0}, h0 first on the wire)
# ----------------------------------------------------------------------------
HDR_DATA = 0b10
HDR_OS = 0b01
SYM_SKP = 0xAA
SYM_SKP_END = 0xE1
WORD_SKP = 0xAAAAAAAA
SKP_LENGTHS = (8, 12, 16, 20, 24)
SKP_NOMINAL = 16

# ----------------------------------------------------------------------------
# Lane word tags
# ----------------------------------------------------------------------------
TAG_BLOCK_START = 1 << 32
TAG_OS = 1 << 33
TAG_SKP = 1 << 34
TAG_HDR_ERR = 1 << 35
DATA_MASK = 0xFFFFFFFF
WORD36_MASK = (1 << 36) - 1

# ----------------------------------------------------------------------------
# Lane states
# ----------------------------------------------------------------------------
STATE_DISABLED = 0
STATE_NO_CLOCK = 1
STATE_HUNT = 2
STATE_WAIT_JOIN = 3
STATE_SEARCH = 4
STATE_FILL = 5
STATE_IN_SYNC = 6
STATE_NAMES = ("DISABLED", "NO_CLOCK", "HUNT", "WAIT_JOIN", "SEARCH", "FILL",
               "IN_SYNC", "RESERVED")

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
REG_ID = 0x0000
REG_VERSION = 0x0001
REG_CONTROL = 0x0002
REG_LANE_ENABLE = 0x0003
REG_PATTERN_LENGTH = 0x0004
REG_SOFT_RESET = 0x0005
REG_LANE_IN_SYNC = 0x0006
REG_LANE_LOCKED = 0x0007
REG_GROUP_STATUS = 0x0008
REG_ERROR_FLAGS = 0x0009
REG_HANDSHAKE = 0x000A
REG_WARNING_LEVEL = 0x000B
REG_CYCLES_LO = 0x000C
REG_CYCLES_HI = 0x000D
REG_ALIGN_STATUS = 0x000E
REG_PATTERN_SELECT = 0x0010
REG_PATTERN_DATA = 0x0011
REG_PATTERN_TAGS = 0x0012
REG_TRACE_CONTROL = 0x0020
REG_TRIGGER_ENABLE = 0x0021
REG_TRIGGER_LANES = 0x0022
REG_PRE_TRIGGER = 0x0023
REG_POST_TRIGGER = 0x0024
REG_RAW_EVERY = 0x0025
REG_OS_MATCH_VALUE = 0x0026
REG_OS_MATCH_MASK = 0x0027
REG_TRIGGER_NUMBER = 0x0028
REG_TRIGGERS_REJ = 0x0029
REG_RECORDS_BUILT = 0x002A
REG_RECORDS_READ = 0x002B
REG_SLOTS_IN_USE = 0x002C
REG_RECORDS_DROP = 0x002D
REG_TRACE_STATUS = 0x002E
REG_SKP_LANES = 0x002F
REG_PAIR_DELAY = 0x0040
REG_LANE_BASE = 0x0100

LREG_STATE = 0
LREG_BIT_ERRORS = 1
LREG_WORD_ERRORS = 2
LREG_BLOCK_ERRORS = 3
LREG_COMPARED_LO = 4
LREG_COMPARED_HI = 5
LREG_HEADER_ERRORS = 6
LREG_SKP_DELETED = 7
LREG_ALIGN_MISSES = 8
LREG_SYNC_LOSSES = 9
LREG_EB_MAX_FILL = 10
LANE_REG_COUNT = 11

CONTROL_RUN = 1 << 0
CONTROL_CLEAR = 1 << 1
CONTROL_SNAPSHOT = 1 << 2

TRACE_ARM = 1 << 0
TRACE_STREAM = 1 << 1
TRACE_TRIGGER = 1 << 2
TRIGGER_SOURCES = ("external", "register", "mismatch", "out_of_sync", "os_match",
                   "skp_length")
TRIGGER_LANES_RESET = 0xFFFF
SKP_LANES_RESET = 0xFFFF
PRE_TRIGGER_RESET = 64
POST_TRIGGER_RESET = 64

SOFT_RESET_CORE = 1 << 0
SOFT_RESET_SDRAM = 1 << 1
SOFT_RESET_HOST = 1 << 2
SOFT_RESET_GROUP0 = 1 << 4

ID_VALUE = 0x4D414E52
VERSION_VALUE = 0x00010001
PATTERN_LENGTH_RESET = 128
WARNING_LEVEL_RESET = 384

ERROR_REFUSED = 1 << 0
ERROR_OVERFLOW = 1 << 1
ERROR_UNMAPPED = 1 << 2
ERROR_FRAMING = 1 << 3
ERROR_RECORDS_DROPPED = 1 << 4

HANDSHAKE_READY = (0b1000, 0)
HANDSHAKE_WARNING = (0b0001, 1)
HANDSHAKE_BUSY = (0b0100, 2)
HANDSHAKE_OUT_OF_SYNC = (0b0010, 3)
HANDSHAKE_ERROR = (0b1100, 4)


def lane_register(lane, index):
    return REG_LANE_BASE + 16 * lane + index


def group_of(lane):
    return lane // LANES_PER_GROUP
