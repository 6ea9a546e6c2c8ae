#!/usr/bin/env python3
# Mutated RTL copies for the equivalence proofs

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

# Each entry edits one RTL file: the old text must start on the given line and appear exactly once. The
# mutant replaces the survivor's change, and the fault is a change that does reach an output, so that the
# proof is seen to fail. Modules of the edited file take the suffix _mutant.
MUTATIONS = {
    "write_previous": {
        "file": "rtl/fp32.sv",
        "line": 306,
        "old": """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_previous <= 1'b0;
    end else begin
      write_previous <= bus_wr;
    end
  end
""",
        "mutant": """  always_ff @(posedge clk) begin
    write_previous <= bus_wr;
  end
""",
        "fault": """  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_previous <= 1'b0;
    end else begin
      write_previous <= 1'b0;
    end
  end
""",
    },
    "class_base": {
        "file": "rtl/fp32.sv",
        "line": 348,
        "old": """            state <= CONVERT_READ;
          end
        end

        CONVERT_READ: begin
""",
        "mutant": """            state <= CONVERT_READ;
          end else begin
            class_base[4] <= 1'b0;
          end
        end

        CONVERT_READ: begin
""",
        "fault": """            state <= CONVERT_READ;
          end
        end

        CONVERT_READ: begin
          class_base[4] <= 1'b0;
""",
    },
    "special_infinite": {
        "file": "rtl/fp32_divsqrt.sv",
        "line": 57,
        "old": "      special_infinite = a_infinite || b_zero;\n",
        "mutant": "      special_infinite = a_infinite;\n",
        "fault": "      special_infinite = b_zero;\n",
    },
    "fill_kept": {
        "file": "rtl/axis_out.sv",
        "line": 35,
        "old": "      fill_kept[i] = push && free == 3'(Depth - i);\n",
        "mutant": "      fill_kept[i] = push && (i == Depth - 1 || free == 3'(Depth - i));\n",
        "fault": "      fill_kept[i] = push && (i == Depth - 2 || free == 3'(Depth - i));\n",
    },
    "first_of_tile": {
        "file": "rtl/sequencer.sv",
        "line": 237,
        "old": "  assign first_of_tile = tile_start || first_pass;\n",
        "mutant": "  assign first_of_tile = first_pass;\n",
        "fault": "  assign first_of_tile = tile_start;\n",
    },
}


def rename_modules(text, path):
    names = re.findall(r"^module\s+(\w+)", text, flags=re.MULTILINE)
    if not names:
        sys.exit(f"mutate: no module in {path}")
    for name in names:
        text = re.sub(rf"^module\s+{name}\b", f"module {name}_mutant", text, flags=re.MULTILINE)
    return text, names


def edit(text, path, line, old, new):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutate: the text to change appears {count} times in {path}, expected once")
    found = text[: text.index(old)].count("\n") + 1
    if found != line:
        sys.exit(f"mutate: the text to change starts on line {found} of {path}, expected {line}")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description="Write a mutated copy of an RTL file")
    parser.add_argument("name", choices=sorted(MUTATIONS))
    parser.add_argument("folder", help="output folder, outside the repository's sources")
    parser.add_argument("--fault", action="store_true", help="write the change that reaches an output instead")
    arguments = parser.parse_args()

    mutation = MUTATIONS[arguments.name]
    os.makedirs(arguments.folder, exist_ok=True)

    # Edit the mutated file
    path = os.path.join(ROOT, mutation["file"])
    with open(path) as source:
        text = source.read()
    change = mutation["fault"] if arguments.fault else mutation["mutant"]
    text = edit(text, mutation["file"], mutation["line"], mutation["old"], change)
    text, names = rename_modules(text, mutation["file"])
    written = os.path.join(arguments.folder, os.path.basename(path))
    with open(written, "w") as output:
        output.write(text)

    kind = "fault" if arguments.fault else "mutant"
    print(f"mutate: {arguments.name} {kind}: {written} (modules {', '.join(n + '_mutant' for n in names)})")


if __name__ == "__main__":
    main()
