#!/usr/bin/env python3
# Bad input for the outline check: a small block written as LEF, DEF and GDS,
# once clean (outline_clean.*) and once with the north pin moved 9 nm past
# the north edge (outline_moved.*). Usage: outline_pin_moved.py FOLDER
import os
import sys

import klayout.db as db

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)

# Block of 10.08 x 5.4 um. The DEF is written at 2000 units per um and the GDS
# at a 0.25 nm grid, so that both conversions are exercised.
width, height = 10080, 5400
shift = 9
north_pin = (4992, 5330, 5016, 5400)


def lef(moved):
    left, bottom, right, top = north_pin
    if moved:
        bottom, top = bottom + shift, top + shift
    um = lambda value: f"{value / 1000:g}"
    return f"""VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO outline_case
  FOREIGN outline_case 0 0 ;
  CLASS BLOCK ;
  SIZE {um(width)} BY {um(height)} ;
  PIN west_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.2 0.07 1.224 ;
    END
  END west_in
  PIN north_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  {um(left)} {um(bottom)} {um(right)} {um(top)} ;
    END
  END north_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 2.684 10.08 2.716 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  1.08 1.08 9 4.32 ;
    LAYER M2 ;
     WIDTH 0.018 ;
     PATH  1.08 4.5 9 4.5 ;
  END
END outline_case

END LIBRARY
"""


def def_text(moved):
    left, bottom, right, top = (2 * value for value in north_pin)
    if moved:
        bottom, top = bottom + 2 * shift, top + 2 * shift
    centre_x, centre_y = (left + right) // 2, (bottom + top) // 2
    return f"""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline_case ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( {2 * width} {2 * height} ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 30 BY 1 STEP 108 0 ;
VIAS 2 ;
    - via5_6_generated + VIARULE M6_M5 + CUTSIZE 48 64 + LAYERS M5 V5 M6
      + CUTSPACING 68 68 + ENCLOSURE 0 0 22 0 + ROWCOL 1 2 ;
    - VIA45_fixed + RECT M4 ( -104 -24 ) ( 104 24 ) + RECT M5 ( -24 -104 ) ( 24 104 ) + RECT V4 ( -24 -24 ) ( 24 24 ) ;
END VIAS
COMPONENTS 2 ;
    - inverter INVx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - buffer BUFx2_ASAP7_75t_R + PLACED ( 4320 2700 ) FS ;
END COMPONENTS
PINS 3 ;
    - west_in + NET west_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -24 ) ( 70 24 )
        + FIXED ( 70 2424 ) N ;
    - north_out + NET north_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( {-(top - bottom) // 2} {-(right - left) // 2} ) ( {(top - bottom) // 2} {(right - left) // 2} )
        + FIXED ( {centre_x} {centre_y} ) E ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -10080 -32 ) ( 10080 32 )
        + FIXED ( 10080 5400 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M6 64 + SHAPE STRIPE ( 0 5400 ) ( 20160 5400 )
      NEW M6 0 + SHAPE STRIPE ( 9984 5400 ) via5_6_generated
      NEW M5 48 + SHAPE STRIPE ( 9984 5400 ) ( * 4000 ) VIA45_fixed ;
END SPECIALNETS
NETS 2 ;
    - west_in ( PIN west_in ) ( inverter A ) + USE SIGNAL
      + ROUTED M4 ( 70 2424 ) ( 2300 * ) VIA34
      NEW M3 ( 2300 2424 ) ( * 2600 ) VIA23
      NEW M2 ( 2300 2600 ) RECT ( -40 -18 40 18 ) ;
    - north_out ( PIN north_out ) ( buffer Y ) + USE SIGNAL
      + ROUTED M5 ( {centre_x} 8000 ) ( * 10000 0 ) VIA45 ;
END NETS
END DESIGN
"""


def gds(path, moved):
    layout = db.Layout()
    layout.dbu = 0.00025
    grid = 4
    top = layout.create_cell("outline_case")
    cell = layout.create_cell("outline_cell")
    metal1, metal4, metal5, metal6, die = (layout.layer(number, 0) for number in (19, 40, 50, 60, 235))
    cell.shapes(metal1).insert(db.Box(0, 0, 216 * grid, 270 * grid))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Trans.M0, db.Vector(1080 * grid, 2160 * grid))))
    left, bottom, right, tip = north_pin
    if moved:
        bottom, tip = bottom + shift, tip + shift
    top.shapes(metal5).insert(db.Box(left * grid, bottom * grid, right * grid, tip * grid))
    top.shapes(metal4).insert(db.Box(0, 1200 * grid, 70 * grid, 1224 * grid))
    top.shapes(metal6).insert(db.Box(0, 2684 * grid, width * grid, 2716 * grid))
    top.shapes(die).insert(db.Box(0, 0, width * grid, height * grid))
    layout.write(path)


for name, moved in (("outline_clean", False), ("outline_moved", True)):
    with open(os.path.join(folder, f"{name}.lef"), "w") as handle:
        handle.write(lef(moved))
    with open(os.path.join(folder, f"{name}.def"), "w") as handle:
        handle.write(def_text(moved))
    gds(os.path.join(folder, f"{name}.gds"), moved)
print(f"wrote outline_clean and outline_moved LEF, DEF and GDS in {folder}")
