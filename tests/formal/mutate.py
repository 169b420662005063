#!/usr/bin/env python3
"""Write tile_context and its parse-state mutants as modules of their own, each with its limit register on a probe output."""
import pathlib
import sys

ANCHOR = """        truncated <= truncated | fill_overflow;
      end
    end
"""

# Tile 107: bit 0 of lookups inverted on the hold path of the parse-state register
HOLD_FLIP = """        truncated <= truncated | fill_overflow;
      end
    end else begin
      lookups[0] <= ~lookups[0];
    end
"""

# Tile 108: the fill register takes the result's fill as if a result were held
FILL_TAKEN = """        truncated <= truncated | fill_overflow;
      end
    end else begin
      if (result_hit) begin
        fill <= next_fill;
      end
    end
"""

# Tile 13: truncated inverted on the hold path
TRUNCATED_FLIP = """        truncated <= truncated | fill_overflow;
      end
    end else begin
      truncated <= ~truncated;
    end
"""

# Top 106: truncated takes the result's overflow as if a result were held
TRUNCATED_TAKEN = """        truncated <= truncated | fill_overflow;
      end
    end else begin
      if (result_hit) begin
        truncated <= truncated | fill_overflow;
      end
    end
"""

# The limit register is read only inside the context, so the proof needs it as an output
PORT_END = "  output logic         done              // ended, with the vector final\n);\n"
PROBE = ("  output logic         done,             // ended, with the vector final\n"
         "  output logic [3:0]   limit_probe\n);\n")

# A change that acts outside reset, which the proof must reject
LOAD_START = "      lookups <= 4'd0;\n"
LOAD_ONE = "      lookups <= 4'd1;\n"

source, folder = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
text = source.read_text()
for anchor in (ANCHOR, PORT_END, LOAD_START):
    if text.count(anchor) != 1:
        sys.exit(f"{source}: '{anchor.strip()}' is not where this script expects it")
for name, old, new in (("design", ANCHOR, ANCHOR), ("lookups_hold", ANCHOR, HOLD_FLIP),
                       ("fill_taken", ANCHOR, FILL_TAKEN), ("truncated_hold", ANCHOR, TRUNCATED_FLIP),
                       ("truncated_taken", ANCHOR, TRUNCATED_TAKEN), ("planted", LOAD_START, LOAD_ONE)):
    copy = text.replace(old, new).replace(PORT_END, PROBE).replace("module tile_context", f"module tile_context_{name}")
    copy = copy.replace("\nendmodule", "\n  assign limit_probe = limit;\n\nendmodule")
    (folder / f"tile_context_{name}.sv").write_text(copy)
