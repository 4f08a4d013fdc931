# =============================================================================
# antenna_candidates.py : nets that could come near the antenna limit
# =============================================================================
#
# Run by eco_antenna.tcl as: openroad -python antenna_candidates.py, with
# CANDIDATE_DB (a routed database), CANDIDATE_RATIO (the ratio that a net
# must be able to reach), CANDIDATE_LIST (the file that it writes) and
# LEF_ANTENNA_MACROS (the macros' abstracts) in the environment. The file
# has a line "net NAME" for each candidate net and a line "macro MASTER PIN
# RATIO" for each macro pin with a gate: the pin's own metal over its gate.
#
# A net's cumulative area ratio on any layer is at most all its metal, with
# the wire inside the macros that it joins, over its smallest gate. Only the
# nets whose bound reaches the ratio are worth the antenna checker's time.

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb  # noqa: E402
from lef_antennas import fail, gate_area, macro_metal, macro_paths, wire_areas  # noqa: E402


def main():
    for key in ("CANDIDATE_DB", "CANDIDATE_RATIO", "CANDIDATE_LIST"):
        if key not in os.environ:
            fail(f"{key} is not set")
    ratio = float(os.environ["CANDIDATE_RATIO"])
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["CANDIDATE_DB"])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    macros = macro_metal(macro_paths())
    names = []
    nets = 0
    for net in block.getNets():
        if net.getSigType() != "SIGNAL" or net.getWire() is None:
            continue
        nets += 1
        metal = sum(wire_areas(net, dbu).values())
        gates = []
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            metal += sum(macros.get((mterm.getMaster().getName(), mterm.getName()), {}).values())
            if iterm.isInputSignal() and gate_area(mterm) > 0:
                gates.append(gate_area(mterm))
        if gates and metal / min(gates) > ratio:
            names.append(net.getName())
    # Each macro pin's own ratio, which check_antennas leaves out
    lines = [f"net {name}" for name in names]
    for (master, pin), areas in sorted(macros.items()):
        found = db.findMaster(master)
        mterm = found.findMTerm(pin) if found else None
        if mterm is not None and gate_area(mterm) > 0:
            lines.append(f"macro {master} {pin} {sum(areas.values()) / gate_area(mterm):.4f}")
    with open(os.environ["CANDIDATE_LIST"], "w") as file:
        file.write("".join(line + "\n" for line in lines))
    print(f"antenna candidates: {len(names)} of {nets} routed signal nets could pass ratio {ratio:g}")


if __name__ == "__main__":
    main()
