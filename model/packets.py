from collections import namedtuple

from model.capture import SLICES

OPCODES = {
    "REG_READ": 0x2,
    "TRIAL_WRITE": 0x3,
    "TRIAL_READ": 0x4,
    "RESULT_READ": 0x5,
    "CAPTURE_READ": 0x6,
    "CAPTURE_ARM": 0x7,
    "SEARCH_START": 0x8,
}
STATUSES = {"OK": 0x0, "BAD_HEADER": 0x1, "BAD_RANGE": 0x2, "BUSY": 0x3, "NO_CAPTURE": 0x4}
REGISTERS = {"ID": 0x0000, "STATUS": 0x0001, "SEARCH_CYCLES": 0x0002}
TABLE_ENTRIES = 256
LANES = 8
COUNTED = ("TRIAL_WRITE", "TRIAL_READ", "RESULT_READ", "CAPTURE_READ", "SEARCH_START")

Header = namedtuple("Header", "opcode count reserved address")


def command(name, address=0, entries=1):
    return OPCODES[name] << 28 | (entries - 1) << 20 | address


def parse(word):
    return Header(word >> 28 & 0xF, word >> 20 & 0xFF, word >> 16 & 0xF, word & 0xFFFF)


def response(command_word, status):
    return command_word & 0xFFF0FFFF | STATUSES[status] << 16


def split(value):
    return [value & 0xFFFFFFFF, value >> 32 & 0xFFFFFFFF]


def join(low, high):
    return high << 32 | low


def trial_write(address, trial_words):
    words = [command("TRIAL_WRITE", address, len(trial_words))]
    for word in trial_words:
        words += split(word)
    return words


def id_register(parallel=8):
    return 0x5046 << 16 | 3 << 8 | parallel


def status_register(armed=False, complete=False, lane=0, busy=False, done=False,
                    no_clean=False, pending=False, results_current=False, best=0, trial=0):
    return (armed | complete << 1 | lane << 2 | busy << 5 | done << 6 | no_clean << 7
            | pending << 8 | results_current << 9 | best << 16 | trial << 24)


def name_of(header):
    return {code: name for name, code in OPCODES.items()}.get(header.opcode)


def status(word, search_busy=False, capture_pending=False, capture_complete=False,
           setting_pending=False):
    """Status of a command header.

    The interface gives no order between causes, so we take them in the order
    of the status table (header, range, interlock, capture).
    """
    header = parse(word)
    name = name_of(header)
    entries = header.count + 1
    if name is None or header.reserved:
        return "BAD_HEADER"
    if name not in COUNTED and header.count:
        return "BAD_HEADER"
    if name == "CAPTURE_ARM" and header.address >= LANES:
        return "BAD_HEADER"
    if name == "REG_READ" and header.address not in REGISTERS.values():
        return "BAD_RANGE"
    if name in ("TRIAL_WRITE", "TRIAL_READ", "RESULT_READ") and header.address + entries > TABLE_ENTRIES:
        return "BAD_RANGE"
    if name == "CAPTURE_READ" and header.address + entries > SLICES:
        return "BAD_RANGE"
    if name == "CAPTURE_ARM" and search_busy:
        return "BUSY"
    if name == "CAPTURE_READ" and capture_pending:
        return "BUSY"
    if name == "SEARCH_START" and (search_busy or setting_pending):
        return "BUSY"
    if name == "SEARCH_START" and not capture_complete:
        return "NO_CAPTURE"
    return "OK"


def payload_length(word, command_status):
    header = parse(word)
    if command_status == "BAD_HEADER" or name_of(header) != "TRIAL_WRITE":
        return 0
    return 2 * (header.count + 1)


def read_length(word, command_status):
    """Words of read data after the response header."""
    header = parse(word)
    name = name_of(header)
    if command_status != "OK":
        return 0
    if name == "REG_READ":
        return 1
    if name in ("TRIAL_READ", "RESULT_READ", "CAPTURE_READ"):
        return 2 * (header.count + 1)
    return 0
