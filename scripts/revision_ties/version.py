import argparse
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
ID_PREFIX = 0x5046
PARALLEL = 0x08
INSTANCE = re.compile(r"\brevision_id\s*#\s*\(\s*\.VERSION\s*\(\s*([^()]*?)\s*\)\s*\)\s*u_revision\b")
LITERAL = re.compile(r"^8'([hdb])([0-9a-fA-F_]+)$")
BASES = {"h": 16, "d": 10, "b": 2}


class VersionError(Exception):
    pass


def find_literal(text, path):
    """Text and span of the VERSION value given to u_revision, comments left out."""
    text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", lambda match: " " * len(match.group(0)), text)
    matches = list(INSTANCE.finditer(text))
    if len(matches) != 1:
        raise VersionError(f"{path}: {len(matches)} revision_id instances with a VERSION, expected 1")
    return matches[0].group(1), matches[0].span(1)


def parse_literal(literal, path):
    match = LITERAL.match(literal.replace(" ", ""))
    if not match:
        raise VersionError(f"{path}: VERSION {literal} is no 8-bit literal")
    base, digits = match.groups()
    try:
        value = int(digits.replace("_", ""), BASES[base])
    except ValueError:
        raise VersionError(f"{path}: VERSION {literal} is no 8-bit literal") from None
    if value > 0xFF:
        raise VersionError(f"{path}: VERSION {literal} is wider than 8 bits")
    return value


def read_version(path):
    if not os.path.isfile(path):
        raise VersionError(f"no RTL at {path}")
    with open(path) as handle:
        text = handle.read()
    literal, _ = find_literal(text, path)
    return parse_literal(literal, path)


def with_version(text, version, path):
    """The RTL text with another VERSION, for self-tests."""
    _, (start, end) = find_literal(text, path)
    return f"{text[:start]}8'h{version:02x}{text[end:]}"


def expected_id(version):
    return ID_PREFIX << 16 | version << 8 | PARALLEL


def design_rtl(design_path):
    """The configuration engine among a design description's files, as a path from the project's root."""
    if not os.path.isfile(design_path):
        raise VersionError(f"no design description at {design_path}")
    try:
        with open(design_path) as handle:
            files = json.load(handle)["files"]
    except (ValueError, KeyError, TypeError) as error:
        raise VersionError(f"{design_path}: no file list ({error})") from None
    engines = [path for path in files if os.path.basename(path) == "config_engine.sv"]
    if len(engines) != 1:
        raise VersionError(f"{design_path}: {len(engines)} config_engine.sv files, expected 1")
    return engines[0]


def main():
    parser = argparse.ArgumentParser(description="Prints the ID register value that the RTL's VERSION gives.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", help="config_engine.sv of the design")
    source.add_argument("--design", help="design description whose files hold config_engine.sv")
    arguments = parser.parse_args()
    try:
        path = arguments.rtl or design_rtl(os.path.join(ROOT, arguments.design))
        version = read_version(os.path.join(ROOT, path))
    except (VersionError, OSError) as error:
        print(f"revision version: FAIL: {error}", file=sys.stderr)
        return 1
    print(f"{expected_id(version):08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
