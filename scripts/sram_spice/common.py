"""Paths, corners and the kit's macro netlists, shared by the SRAM characterization scripts."""
import os
import re

HERE = os.path.dirname(os.path.abspath(__file__))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
MACRO_DIR = f"{PDK}/sky130A/libs.ref/sky130_sram_macros/spice"

# corner: supply (V), temperature (C)
CORNERS = {
    "tt": (1.80, 25.0),
    "ss": (1.60, 100.0),
    "ff": (1.95, -40.0),
}


def read_macro(macro):
    """The kit's netlist of a macro and the pins of its top cell"""
    text = open(f"{MACRO_DIR}/{macro}.spice").read()
    top = re.search(rf"^\.SUBCKT {macro} (.*)$", text, re.M)
    return text, top.group(1).split()
