#!/usr/bin/env python3
import argparse
import re
import sys

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYER = "M8"
OPEN_LAYERS = ["M8", "M9"]

MACRO = re.compile(r"^MACRO (\S+)\n(.*?)^END \1", re.M | re.S)
SIZE = re.compile(r"^\s*SIZE (\S+) BY (\S+) ;", re.M)
PIN = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\n", re.M | re.S)
OBS = re.compile(r"^  OBS\n(.*?)^  END\n", re.M | re.S)
DEF_UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;", re.M)
DEF_SPECIAL = re.compile(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", re.M | re.S)
DEF_WIRE = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")


class Fault(Exception):
    pass


def layer_rects(text):
    """{layer: [rect]} from the LAYER and RECT lines of a PIN or OBS body."""
    found = {}
    layer = None
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] in {"DIRECTION", "USE", "SHAPE", "PORT", "END"}:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            found.setdefault(layer, [])
        elif words[0] == "RECT" and layer and len(words) == 6 and words[5] == ";":
            found[layer].append(tuple(round(float(value), 3) for value in words[1:5]))
        else:
            raise Fault(f"unread line in the abstract: {line.strip()}")
    return found


def read_lef(path):
    text = open(path).read()
    macro = MACRO.search(text)
    if not macro:
        raise Fault(f"{path} holds no macro")
    size = SIZE.search(macro.group(2))
    if not size:
        raise Fault(f"{path} gives the macro no size")
    pins = {name: layer_rects(body) for name, body in PIN.findall(macro.group(2))}
    obstruction = OBS.search(macro.group(2))
    if not obstruction:
        raise Fault(f"{path} has no obstructions")
    return (float(size.group(1)), float(size.group(2))), pins, layer_rects(obstruction.group(1))


def read_straps(path, layer):
    """Rectangles of the supply wires on one layer, in microns."""
    text = open(path).read()
    units = DEF_UNITS.search(text)
    special = DEF_SPECIAL.search(text)
    if not units or not special:
        raise Fault(f"{path} has no units or no special nets")
    scale = float(units.group(1))
    rects = []
    for name, width, x1, y1, x2, y2 in DEF_WIRE.findall(special.group(1)):
        if name != layer:
            continue
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        half = int(width) // 2
        if y1 == y2:
            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        elif x1 == x2:
            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        else:
            raise Fault(f"{path}: a {layer} wire is neither horizontal nor vertical")
        rects.append(tuple(round(value / scale, 3) for value in box))
    if not rects:
        raise Fault(f"{path} has no supply wires on {layer}")
    return rects


def check(lef, def_path):
    (width, height), pins, obstructions = read_lef(lef)
    faults = []
    whole = (0.0, 0.0, round(width, 3), round(height, 3))

    # SIGNAL LAYERS CLOSED
    for layer in SIGNAL_LAYERS:
        if whole not in obstructions.get(layer, []):
            faults.append(f"{layer} is not closed over the whole block")

    # M8 AND M9 OPEN BUT FOR THE STRAPS
    for layer in OPEN_LAYERS:
        if obstructions.get(layer):
            faults.append(f"{layer} has {len(obstructions[layer])} obstructions")
    signal_pins = [name for name, shapes in pins.items() if name not in {"VDD", "VSS"} and set(shapes) & set(OPEN_LAYERS)]
    if signal_pins:
        faults.append(f"signal pins on {OPEN_LAYERS}: {signal_pins[:5]}")
    supply = sorted(rect for name in ("VDD", "VSS") for rect in pins.get(name, {}).get(SUPPLY_LAYER, []))
    straps = sorted(read_straps(def_path, SUPPLY_LAYER))
    if supply != straps:
        extra = [rect for rect in supply if rect not in straps]
        missing = [rect for rect in straps if rect not in supply]
        faults.append(f"{SUPPLY_LAYER} supply pins differ from the straps: extra {extra[:3]}, missing {missing[:3]}")
    print(f"abstract: {len(SIGNAL_LAYERS)} signal layers closed, {len(supply)} {SUPPLY_LAYER} supply pins, "
          f"{len(straps)} straps in the layout")
    return faults


SELF_TEST_DEF = """UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M8 1600 + SHAPE STRIPE ( 1000 3000 ) ( 19000 3000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M8 1600 + SHAPE STRIPE ( 1000 7000 ) ( 19000 7000 ) ;
END SPECIALNETS
"""


def self_test_lef(m8_obstruction, strap_y=2.2):
    layers = "".join(f"    LAYER M{index} ;\n     RECT  0 0 20 10 ;\n" for index in range(1, 8))
    if m8_obstruction:
        layers += "    LAYER M8 ;\n     RECT  0 0 20 10 ;\n"
    return f"""MACRO selftest
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  1 {strap_y} 19 {strap_y + 1.6:.1f} ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  1 6.2 19 7.8 ;
    END
  END VSS
  OBS
{layers}  END
END selftest
"""


def self_test():
    import os
    import tempfile
    cases = [("straps only", self_test_lef(False), True),
             ("M8 closed", self_test_lef(True), False),
             ("pin off its strap", self_test_lef(False, strap_y=2.0), False)]
    failed = []
    with tempfile.TemporaryDirectory() as folder:
        def_path = os.path.join(folder, "selftest.def")
        open(def_path, "w").write(SELF_TEST_DEF)
        for name, text, good in cases:
            lef = os.path.join(folder, "selftest.lef")
            open(lef, "w").write(text)
            faults = check(lef, def_path)
            if (not faults) != good:
                failed.append(name)
            print(f"self-test {name}: {'passes' if not faults else 'fails: ' + '; '.join(faults)}")
        try:
            check(os.path.join(folder, "missing.lef"), def_path)
            failed.append("missing file")
        except (OSError, Fault) as error:
            print(f"self-test missing file: fails: {error}")
    print(f"self-test: {len(cases) + 1 - len(failed)} passed, {len(failed)} failed {failed if failed else ''}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.lef or not arguments.def_path:
        parser.error("name --lef and --def, or give --self-test")
    try:
        faults = check(arguments.lef, arguments.def_path)
    except (OSError, Fault) as error:
        print(f"abstract: FAIL, {error}")
        return 1
    for fault in faults:
        print(f"abstract: {fault}")
    print("abstract: FAIL" if faults else "abstract: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
