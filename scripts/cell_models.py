#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

FLAVORS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(options.platform, "verilog/stdcell/asap7sc7p5t_*_RVT_*.v")))
    if len(sources) < 5:
        print(f"found {len(sources)} cell model files under {options.platform}")
        return 1

    # The kit models only the regular threshold. The other two flavors are the
    # same functions under their own names, and the primitives are kept once.
    primitives = {}
    modules = []
    for source in sources:
        text = open(source).read()
        for primitive in re.findall(r"^primitive .*?^endprimitive", text, flags=re.S | re.M):
            primitives.setdefault(primitive.split()[1], primitive)
        modules += re.findall(r"^`timescale[^\n]*\n`celldefine\nmodule .*?^endmodule\n`endcelldefine", text,
                              flags=re.S | re.M)
    names = set()
    with open(options.output, "w") as out:
        out.write("\n".join(primitives.values()) + "\n")
        for flavor in FLAVORS:
            for module in modules:
                renamed = module.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavor} ")
                names.add(re.search(r"module (\S+)", renamed).group(1))
                out.write(renamed + "\n")

        # Physical cells have no model and no signal pins
        for flavor in FLAVORS:
            for cell in ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2",
                         "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10"):
                name = f"{cell}_ASAP7_75t_{flavor}"
                if name not in names:
                    out.write(f"module {name};\nendmodule\n")
    print(f"{len(modules)} cell models in three flavors, {len(primitives)} primitives")
    return 0


if __name__ == "__main__":
    sys.exit(main())
