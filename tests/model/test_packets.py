from model import packets


def test_command_header_fields():
    word = packets.command("CAPTURE_READ", address=2040, entries=8)
    assert word == 0x6070_07F8
    assert packets.parse(word) == packets.Header(6, 7, 0, 2040)


def test_response_echoes_header_with_status():
    word = packets.command("TRIAL_WRITE", address=4, entries=2)
    assert packets.response(word, "BUSY") == 0x3013_0004


def test_trial_write_sends_low_half_first():
    assert packets.trial_write(0, [0x1122334455667788]) == [0x3000_0000, 0x55667788, 0x11223344]


def test_id_register():
    assert packets.id_register(8) == 0x5046_0308


def test_status_register():
    assert packets.status_register(done=True, results_current=True) == 0x0000_0240
    assert packets.status_register(lane=7, pending=True, best=3, trial=9) == 0x0903_011C


def test_header_checks():
    assert packets.status(0x9000_0000) == "BAD_HEADER"
    assert packets.status(packets.command("REG_READ") | 1 << 16) == "BAD_HEADER"
    assert packets.status(packets.command("REG_READ", entries=2)) == "BAD_HEADER"
    assert packets.status(packets.command("CAPTURE_ARM", address=8)) == "BAD_HEADER"
    assert packets.status(packets.command("REG_READ", address=3)) == "BAD_RANGE"
    assert packets.status(packets.command("TRIAL_READ", address=255, entries=2)) == "BAD_RANGE"
    assert packets.status(packets.command("CAPTURE_READ", address=2047, entries=1)) == "OK"
    assert packets.status(packets.command("CAPTURE_READ", address=2047, entries=2)) == "BAD_RANGE"


def test_interlocks():
    start = packets.command("SEARCH_START", entries=16)
    assert packets.status(start) == "NO_CAPTURE"
    assert packets.status(start, capture_complete=True) == "OK"
    assert packets.status(start, capture_complete=True, setting_pending=True) == "BUSY"
    assert packets.status(packets.command("CAPTURE_ARM", address=3), search_busy=True) == "BUSY"
    assert packets.status(packets.command("CAPTURE_READ"), capture_pending=True) == "BUSY"
    assert packets.status(packets.command("TRIAL_WRITE"), search_busy=True) == "OK"


def test_lengths():
    write = packets.command("TRIAL_WRITE", address=250, entries=10)
    assert packets.payload_length(write, "BAD_RANGE") == 20
    assert packets.payload_length(write, "BAD_HEADER") == 0
    assert packets.read_length(packets.command("RESULT_READ", entries=3), "OK") == 6
    assert packets.read_length(packets.command("REG_READ", address=1), "OK") == 1
    assert packets.read_length(packets.command("REG_READ", address=1), "BUSY") == 0
