#!/usr/bin/env python3
import tile_netlist

NETLIST = "build/prs_tile/final.v"
ROOT = "\\u_root_gate.u_icg"
WINDOW = "\\g_context[0].u_context.u_window.u_window_gate.u_icg"

# The window gate's output is left open and its clock net is driven from the
# root gate, so context 0's window runs on the tile's clock alone.
text = tile_netlist.read(NETLIST)
root_clock = tile_netlist.pins(tile_netlist.instance(text, ROOT))["GCLK"]
text, window_clock = tile_netlist.connect(text, WINDOW, "GCLK", "")
if text.count("\nendmodule") != 1:
    tile_netlist.stop(f"{NETLIST} does not hold exactly one module")
text = text.replace("\nendmodule", f"\n assign {window_clock} = {root_clock};\nendmodule")
tile_netlist.write(NETLIST, text)
print(f"window gate of context 0 taken out, {window_clock} driven from {root_clock}")
