import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
OUTPUT = ROOT / "formal" / "mutants"

# MUTANT COPIES
# Each copy is an RTL file with its module renamed and a few lines replaced. A line is
# given with its number and its text, so that a change to the RTL stops the script
# instead of moving the mutation to another line.
COPIES = [
    {
        "source": "rtl/arith/attnbwd_group_round.sv",
        "module": "attnbwd_group_round_zeros_20",
        "summary": "The group rounding with bit 4 cleared in the trailing-zero count of the bits above bit 20.",
        "edits": [
            (21, "if (bits[bit_index]) begin",
             ["if (bit_index == 20) count[4] = 1'b0;", "if (bits[bit_index]) begin"]),
        ],
    },
    {
        "source": "rtl/top/attnbwd_stream_in.sv",
        "module": "attnbwd_stream_in_odd_beats_clear",
        "summary": "Stream input port in which every beat of an odd block clears buffer 1's free flag (top mutant 0).",
        "edits": [
            (236, "end else if (pin_valid && position.section == SECTION_HEADER && position.block[0] == buffer[0]) begin",
             ["end else if (pin_valid && (position.section == SECTION_HEADER || buffer[0]) && position.block[0] == buffer[0]) begin"]),
        ],
    },
    {
        "source": "rtl/sram/attnbwd_sram_64x256.sv",
        "module": "attnbwd_sram_64x256_idle_replay",
        "summary": "The 64x256 SRAM wrapper repeating its last scheduler read whatever advance is (top mutant 10).",
        "edits": [
            (37, "assign replay_access = ~advance & replay;",
             ["assign replay_access = replay;"]),
        ],
    },
    {
        "source": "rtl/sram/attnbwd_sram_256x128.sv",
        "module": "attnbwd_sram_256x128_write_always",
        "summary": "The 256x128 SRAM wrapper with the macro's write enable tied high (top mutant 26).",
        "edits": [
            (74, ".we_in(macro_write),",
             [".we_in(1'b1),"]),
        ],
    },
    {
        "source": "rtl/tile/attnbwd_tile.sv",
        "module": "attnbwd_tile_stage_19_dv",
        "summary": "Lane tile whose dS op flag at stage 19 looks for a DV op instead of a DP op (top mutant 7).",
        "edits": [
            (141, "assign ds_op[stage] = tag_valid[stage] && tag_last[stage] && (tag_kind[stage] == OP_DP[1:0]);",
             ["assign ds_op[stage] = tag_valid[stage] && tag_last[stage]",
              "  && (tag_kind[stage] == (stage == 19 ? OP_DV[1:0] : OP_DP[1:0]));"]),
        ],
    },
]


def build(copy):
    source = ROOT / copy["source"]
    lines = source.read_text().splitlines()
    original = re.search(r"^module\s+(\w+)", source.read_text(), re.MULTILINE).group(1)

    for number, expected, replacement in sorted(copy["edits"], reverse=True):
        line = lines[number - 1]
        if line.strip() != expected:
            sys.exit(f"{copy['source']}:{number}: expected '{expected}', found '{line.strip()}'")
        indent = line[: len(line) - len(line.lstrip())]
        lines[number - 1 : number] = [indent + text for text in replacement]

    if lines[0].startswith("//"):
        lines[0] = "// " + copy["summary"]
    text = "\n".join(lines) + "\n"
    text = re.sub(rf"^module\s+{original}\b", f"module {copy['module']}", text, count=1, flags=re.MULTILINE)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="fail if a kept copy differs from the RTL")
    arguments = parser.parse_args()

    stale = []
    for copy in COPIES:
        path = OUTPUT / f"{copy['module']}.sv"
        text = build(copy)
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(str(path.relative_to(ROOT)))
        else:
            OUTPUT.mkdir(parents=True, exist_ok=True)
            path.write_text(text)

    if stale:
        sys.exit("stale mutant copies, run python3 formal/mutate.py: " + " ".join(stale))


if __name__ == "__main__":
    main()
