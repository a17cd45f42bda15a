"""Count the wire codes of every signal net in one or more OpenROAD databases.

Usage: openroad -python -exit scripts/wire_codes.py DB.odb [--extract RULES]

It prints the number of path starts, patch rectangles, rule entries, vias and
pin connections over all signal nets. With --extract RULES it extracts the wires after the first
count and counts them again, which shows what extract_parasitics does to the wires (the ECO stage's
record in runs/eco_stage.rst was made so).
"""
import collections
import sys

import odb
from openroad import Design, Tech

NAMES = {
    odb.dbWireDecoder.PATH: "path starts",
    odb.dbWireDecoder.RECT: "patch rectangles",
    odb.dbWireDecoder.RULE: "rule entries",
    odb.dbWireDecoder.TECH_VIA: "tech vias",
    odb.dbWireDecoder.VIA: "block vias",
    odb.dbWireDecoder.ITERM: "pin connections",
    odb.dbWireDecoder.BTERM: "port connections",
    odb.dbWireDecoder.JUNCTION: "junctions",
}


def count(block):
    codes = collections.Counter()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            codes["nets without wires"] += 1
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            code = decoder.next()
            if code == odb.dbWireDecoder.END_DECODE:
                break
            codes[NAMES.get(code, "other")] += 1
    return codes


def show(label, codes):
    print(label)
    for name in list(NAMES.values()) + ["other", "nets without wires"]:
        print(f"  {name:20s} {codes.get(name, 0)}")


def main(args):
    rules = None
    if "--extract" in args:
        at = args.index("--extract")
        rules = args[at + 1]
        del args[at:at + 2]
    if len(args) != 1:
        raise SystemExit("usage: wire_codes.py DB.odb [--extract RULES]")
    path = args[0]
    # one database a session: the Tech object must outlive the design that reads into it
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    show(f"{path}:", count(block))
    if rules:
        design.evalTclString("define_process_corner -ext_model_index 0 X")
        design.evalTclString(f"extract_parasitics -ext_model_file {rules}")
        show(f"{path} after extract_parasitics:", count(block))


main(sys.argv[1:])
