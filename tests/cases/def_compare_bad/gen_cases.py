#!/usr/bin/env python3
"""Generator of the DEF inputs in this folder, for the DEF comparison test."""

import os
import sys

BASE = r"""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24000 18900 ) ;
ROW ROW_0 CoreSite 2880 3780 N DO 38 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2880 7560 FS DO 38 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 2880 11340 N DO 38 BY 1 STEP 480 0 ;
TRACKS X 480 DO 50 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 45 STEP 420 LAYER Metal1 ;
VIAS 1 ;
    - via4_5_2000_440_1_4_480_480 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 185 110 50 5  + ROWCOL 1 4  ;
END VIAS
COMPONENTS 11 ;
    - u_core.held\[0\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 2880 3780 ) N ;
    - u_core._12_ sg13g2_nand2_1 + PLACED ( 12480 3780 ) N ;
    - FILLER_0_22 sg13g2_fill_4 + SOURCE DIST + PLACED ( 13440 3780 ) N ;
    - FILLER_0_26 sg13g2_fill_2 + SOURCE DIST + PLACED ( 15360 3780 ) N ;
    - DECAP_0_28 sg13g2_decap_4 + SOURCE DIST + PLACED ( 16320 3780 ) N ;
    - u_core._13_ sg13g2_inv_1 + PLACED ( 2880 7560 ) FS ;
    - u_core._14_ sg13g2_buf_2 + SOURCE TIMING + PLACED ( 4800 7560 ) FS ;
    - u_core.data_q\[3\]$_DFF_P_ sg13g2_dfrbpq_1
      + SOURCE NETLIST
      + PLACED ( 8640 7560 ) FS ;
    - u_ring.u_sync sg13g2_dfrbpq_1 + FIXED ( 2880 11340 ) N ;
    - FILLER_2_20 sg13g2_fill_8 + SOURCE DIST + PLACED ( 12480 11340 ) N ;
    - u_core.u_cover sg13g2_tiehi + COVER ( 17280 11340 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -1000 -9000 ) ( 1000 9000 )
        + PLACED ( 6000 9450 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal5 ( -1000 -9000 ) ( 1000 9000 )
        + PLACED ( 18000 9450 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 4800 360 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 9600 360 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 23640 9450 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 2880 7560 ) ( 21120 7560 )
      NEW Metal5 2000 + SHAPE STRIPE ( 6000 450 ) ( 6000 18450 )
      NEW Metal4 0 + SHAPE STRIPE ( 6000 7560 ) via4_5_2000_440_1_4_480_480
      NEW Metal1 0 + SHAPE STRIPE ( 6000 7560 ) Via1_YY DO 1 BY 4 STEP 0 480 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 2880 3780 ) ( 21120 3780 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 2880 11340 ) ( 21120 11340 )
      NEW Metal5 2000 + SHAPE STRIPE ( 18000 450 ) ( 18000 18450 )
      NEW Metal4 0 + SHAPE STRIPE ( 18000 3780 ) via4_5_2000_440_1_4_480_480
      + RECT Metal2 ( 17000 0 ) ( 19000 400 ) ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ( u_core.held\[0\]$_DFF_P_ CLK ) ( u_core.data_q\[3\]$_DFF_P_ CLK )
      ( u_ring.u_sync CLK ) + USE CLOCK
      + ROUTED Metal2 ( 4800 720 ) ( * 4200 )
      NEW Metal2 ( 4800 4200 ) ( 3360 * )
      NEW Metal2 ( 4800 4200 ) ( * 8400 ) ( 9120 * )
      NEW Metal2 ( 4800 8400 ) ( * 11760 ) ( 3360 * )
      NEW Metal1 ( 3360 4200 ) Via1_YY
      NEW Metal1 ( 9120 8400 ) Via1_XY
      NEW Metal1 ( 3360 11760 ) Via1_YY ;
    - din ( PIN din ) ( u_core._12_ A ) + USE SIGNAL
      + ROUTED Metal3 ( 9600 720 ) ( * 2520 ) MASK 1 ( 12720 * )
      NEW Metal2 ( 12720 2520 ) Via2_YX
      NEW Metal2 ( 12720 2520 ) ( * 4200 )
      NEW Metal1 ( 12720 4200 ) Via1_YY ;
    - n_12 ( u_core._12_ Y ) ( u_core._13_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 13200 4620 ) ( * 6300 )
      NEW Metal3 ( 3360 6300 ) ( 13200 * )
      NEW Metal2 ( 13200 6300 ) Via2_VH
      NEW Metal2 ( 3360 6300 ) Via2_VH
      NEW Metal2 ( 3360 6300 ) ( * 8400 )
      NEW Metal1 ( 13200 4620 ) Via1_YY
      NEW Metal1 ( 3360 8400 ) Via1_YY ;
    - n_13 ( u_core._13_ Y ) ( u_core._14_ A ) + USE SIGNAL
      + ROUTED Metal1 ( 3840 8400 ) ( 5280 * ) ;
    - n_14 ( u_core._14_ X ) ( PIN dout ) + USE SIGNAL
      + ROUTED Metal2 ( 5760 8400 ) ( * 9450 0 )
      NEW Metal3 ( 5760 9450 0 ) ( 23640 * )
      NEW Metal2 ( 5760 9450 ) Via2_YX
      NEW Metal2 ( 5760 8400 ) RECT ( -100 45 100 565 )
      NEW Metal1 ( 5760 8400 ) Via1_YY ;
    - held_q ( u_core.held\[0\]$_DFF_P_ Q ) ( u_core.data_q\[3\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED Metal2 ( 7200 4620 0 ) ( * 7980 ) VIRTUAL ( 9120 7980 )
      NEW Metal1 ( 7200 4620 ) Via1_XY ;
END NETS
END DESIGN
"""

# Changes of the good ECO: a buffer on dout in a free site where a fill_4 was, the gap filled again,
# n_14 reconnected and rerouted, and eco_dout added.
GOOD = [
    ("    - FILLER_0_22 sg13g2_fill_4 + SOURCE DIST + PLACED ( 13440 3780 ) N ;\n",
     "    - u_eco.dout_buf sg13g2_buf_1 + PLACED ( 13440 3780 ) N ;\n"
     "    - FILLER_0_25 sg13g2_fill_1 + SOURCE DIST + PLACED ( 14880 3780 ) N ;\n"),
    ("COMPONENTS 11 ;", "COMPONENTS 12 ;"),
    ("    - VDD ( PIN VDD ) ( * VDD ) + USE POWER", "    - VDD ( PIN VDD ) ( * VDD ) ( u_eco.dout_buf VDD ) + USE POWER"),
    ("NETS 6 ;", "NETS 7 ;"),
    ("""    - n_14 ( u_core._14_ X ) ( PIN dout ) + USE SIGNAL
      + ROUTED Metal2 ( 5760 8400 ) ( * 9450 0 )
      NEW Metal3 ( 5760 9450 0 ) ( 23640 * )
      NEW Metal2 ( 5760 9450 ) Via2_YX
      NEW Metal2 ( 5760 8400 ) RECT ( -100 45 100 565 )
      NEW Metal1 ( 5760 8400 ) Via1_YY ;
""", """    - n_14 ( u_core._14_ X ) ( u_eco.dout_buf A ) + USE SIGNAL
      + ROUTED Metal2 ( 5760 8400 ) ( * 9450 0 )
      NEW Metal3 ( 5760 9450 0 ) ( 13920 * )
      NEW Metal2 ( 5760 9450 ) Via2_YX
      NEW Metal2 ( 13920 9450 ) Via2_YX
      NEW Metal2 ( 13920 4620 ) ( * 9450 )
      NEW Metal1 ( 13920 4620 ) Via1_YY
      NEW Metal2 ( 5760 8400 ) RECT ( -100 45 100 565 )
      NEW Metal1 ( 5760 8400 ) Via1_YY ;
    - eco_dout ( u_eco.dout_buf X ) ( PIN dout ) + USE SIGNAL
      + ROUTED Metal2 ( 14400 4200 ) ( * 9030 )
      NEW Metal3 ( 14400 9030 ) ( 23640 * ) ( * 9450 )
      NEW Metal2 ( 14400 9030 ) Via2_YX
      NEW Metal1 ( 14400 4200 ) Via1_YY ;
"""),
    # Write the untouched clk in another order, reversed and split, as a DEF writer may
    ("""      + ROUTED Metal2 ( 4800 720 ) ( * 4200 )
      NEW Metal2 ( 4800 4200 ) ( 3360 * )
      NEW Metal2 ( 4800 4200 ) ( * 8400 ) ( 9120 * )
      NEW Metal2 ( 4800 8400 ) ( * 11760 ) ( 3360 * )
      NEW Metal1 ( 3360 4200 ) Via1_YY
""", """      + ROUTED Metal1 ( 3360 4200 ) Via1_YY
      NEW Metal2 ( 3360 11760 ) ( 4800 * )
      NEW Metal2 ( 4800 8400 ) ( 9120 * )
      NEW Metal2 ( 4800 4200 ) ( 3360 * )
      NEW Metal2 ( 4800 11760 ) ( * 8400 )
      NEW Metal2 ( 4800 4200 ) ( * 720 )
      NEW Metal2 ( 4800 4200 ) ( * 8400 )
"""),
    # Write VDD's statements in another order
    ("""      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 2880 7560 ) ( 21120 7560 )
      NEW Metal5 2000 + SHAPE STRIPE ( 6000 450 ) ( 6000 18450 )
""", """      + ROUTED Metal5 2000 + SHAPE STRIPE ( 6000 450 ) ( 6000 18450 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 21120 7560 ) ( 2880 7560 )
"""),
]

# Changes of a metal-only ECO: u_core._14_ takes n_12 instead of n_13, and both nets are routed again
METAL = [
    ("""    - n_12 ( u_core._12_ Y ) ( u_core._13_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 13200 4620 ) ( * 6300 )""", """    - n_12 ( u_core._12_ Y ) ( u_core._13_ A ) ( u_core._14_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 13200 4620 ) ( * 6300 )
      NEW Metal2 ( 5280 6300 ) ( * 8400 )
      NEW Metal2 ( 5280 6300 ) Via2_VH
      NEW Metal1 ( 5280 8400 ) Via1_YY"""),
    ("""    - n_13 ( u_core._13_ Y ) ( u_core._14_ A ) + USE SIGNAL
      + ROUTED Metal1 ( 3840 8400 ) ( 5280 * ) ;""", """    - n_13 ( u_core._13_ Y ) + USE SIGNAL ;"""),
]

# Each bad metal-only case is the metal-only ECO with one more change
METAL_CASES = {
    "metal_resized.def": [("    - u_core._13_ sg13g2_inv_1 + PLACED", "    - u_core._13_ sg13g2_inv_2 + PLACED")],
    "metal_fill_moved.def": [("    - FILLER_2_20 sg13g2_fill_8 + SOURCE DIST + PLACED ( 12480 11340 ) N ;",
                              "    - FILLER_2_20 sg13g2_fill_8 + SOURCE DIST + PLACED ( 12960 11340 ) N ;")],
}

# Each bad case is the good ECO with one more change
CASES = {
    "moved.def": [("    - u_core._13_ sg13g2_inv_1 + PLACED ( 2880 7560 ) FS ;",
                   "    - u_core._13_ sg13g2_inv_1 + PLACED ( 3360 7560 ) FS ;")],
    "removed.def": [("""    - u_core.data_q\\[3\\]$_DFF_P_ sg13g2_dfrbpq_1
      + SOURCE NETLIST
      + PLACED ( 8640 7560 ) FS ;
""", ""),
                    ("COMPONENTS 12 ;", "COMPONENTS 11 ;"),
                    (" ( u_core.data_q\\[3\\]$_DFF_P_ CLK )", ""),
                    (" ( u_core.data_q\\[3\\]$_DFF_P_ D )", "")],
    "rerouted.def": [("      + ROUTED Metal3 ( 9600 720 ) ( * 2520 ) MASK 1 ( 12720 * )",
                      "      + ROUTED Metal3 ( 9600 720 ) ( * 2940 ) MASK 1 ( 12720 * )"),
                     ("      NEW Metal2 ( 12720 2520 ) Via2_YX\n      NEW Metal2 ( 12720 2520 ) ( * 4200 )",
                      "      NEW Metal2 ( 12720 2940 ) Via2_YX\n      NEW Metal2 ( 12720 2940 ) ( * 4200 )")],
    "extension.def": [("( 7200 4620 0 )", "( 7200 4620 120 )")],
    "special.def": [("      NEW Metal5 2000 + SHAPE STRIPE ( 18000 450 ) ( 18000 18450 )",
                     "      NEW Metal5 2000 + SHAPE STRIPE ( 18000 450 ) ( 18000 18000 )")],
    "pin_moved.def": [("        + PLACED ( 23640 9450 ) N ;", "        + PLACED ( 23640 9870 ) N ;")],
    "die_area.def": [("DIEAREA ( 0 0 ) ( 24000 18900 ) ;", "DIEAREA ( 0 0 ) ( 24480 18900 ) ;")],
    "unparsed_net.def": [("      NEW Metal2 ( 12720 2520 ) ( * 4200 )", "      NEW Metal2 ( 12720 2520 ( * 4200 )")],
    "count.def": [("NETS 7 ;", "NETS 8 ;")],
    "unparsed_number.def": [("      NEW Metal2 ( 12720 2520 ) ( * 4200 )", "      NEW Metal2 ( 12720 2520 ) ( * 42O0 )")],
    "unparsed_component.def": [("    - u_ring.u_sync sg13g2_dfrbpq_1 + FIXED ( 2880 11340 ) N ;",
                                "    u_ring.u_sync sg13g2_dfrbpq_1 + FIXED ( 2880 11340 ) N ;")],
}


def edit(text, changes, name):
    for old, new in changes:
        if text.count(old) != 1:
            sys.exit(f"gen_cases: {name}: the text to change is not found once: {old.splitlines()[0]}")
        text = text.replace(old, new)
    return text


def write(folder, name, text):
    with open(os.path.join(folder, name), "w") as out:
        out.write(f"# Generated by gen_cases.py in this folder\n{text}")
    print(f"gen_cases: wrote {name}")


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))
    good = edit(BASE, GOOD, "good.def")
    write(folder, "base.def", BASE)
    write(folder, "good.def", good)
    for name, changes in CASES.items():
        write(folder, name, edit(good, changes, name))
    metal = edit(BASE, METAL, "metal.def")
    write(folder, "metal.def", metal)
    for name, changes in METAL_CASES.items():
        write(folder, name, edit(metal, changes, name))

    # Drop the special nets, and cut the good ECO inside its nets as an interrupted write leaves it
    write(folder, "no_specialnets.def", good[:good.index("SPECIALNETS 2 ;")] + good[good.index("NETS 7 ;"):])
    write(folder, "truncated.def", good[:good.index("    - n_13 ")])


if __name__ == "__main__":
    main()
