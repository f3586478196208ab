import re
import sys

SLVT_LIMIT = 32.0
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
MACROS = {"fakeram7_256x256"}


def main():
    netlist = sys.argv[1]
    with open(netlist) as source:
        text = re.sub(r"//[^\n]*", "", source.read())

    # CELL COUNT
    # Every statement is a declaration or a cell instance, and anything else stops the check.
    cells = 0
    slvt = 0
    macros = 0
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        if words[0] in MACROS:
            macros += 1
            continue
        match = CELL.match(words[0])
        if not match or len(words) < 3 or not words[2].startswith("("):
            sys.exit(f"{netlist}: cannot read statement '{' '.join(words[:3])}'")
        cells += 1
        if match.group(1) == "SL":
            slvt += 1
    if cells == 0:
        sys.exit(f"{netlist}: no cells")

    share = 100.0 * slvt / cells
    passed = share <= SLVT_LIMIT
    print(f"CHECK slvt_share: {share:.1f}% ({slvt} of {cells} standard cells, {macros} SRAMs left out) "
          f"vs at most {SLVT_LIMIT:.0f}%: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
