"""Layout picture of a placed database."""

import argparse
import fnmatch
import subprocess
import tempfile

import klayout.db as db
import klayout.lay as lay

DUMP = r"""
read_db {database}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set points [[$block getDieAreaPolygon] getPoints]
set outline {{}}
for {{ set i 0 }} {{ $i < [$points size] }} {{ incr i }} {{
  lappend outline [[$points get $i] getX] [[$points get $i] getY]
}}
puts "die $outline"
foreach inst [$block getInsts] {{
  set box [$inst getBBox]
  set kind [expr {{ [[$inst getMaster] isBlock] ? "macro" : "cell" }}]
  puts "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
foreach bterm [$block getBTerms] {{
  if {{ [$bterm getSigType] != "SIGNAL" }} {{
    continue
  }}
  foreach bpin [$bterm getBPins] {{
    foreach box [$bpin getBoxes] {{
      puts "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
"""

# Unit groups by the first level of the instance path, with their colours
GROUPS = [
    ("u_channel0", 0x3070E0),
    ("u_channel1", 0xE07030),
    ("u_ingress", 0x40A040),
    ("u_lane", 0xC040C0),
    ("u_fill", 0x20B0B0),
    ("u_ahb", 0xC0A020),
    ("u_cdc", 0xC0A020),
    ("", 0x808080),
]


def group_of(name):
    for prefix, _ in GROUPS:
        if name.startswith(prefix):
            return prefix
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--highlight", nargs="*", default=[], help="instance name patterns drawn in black")
    parser.add_argument("--window", nargs=4, type=float, help="x0 y0 x1 y1 in um to zoom to")
    args = parser.parse_args()

    # Dump the outline, instances and pins
    print(f"Reading {args.database}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(DUMP.format(database=args.database))
        script.flush()
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, check=True)

    # Draw each group on a layer of its own
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {prefix: layout.layer(index, 0) for index, (prefix, _) in enumerate(GROUPS)}
    die_layer = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    pin_layer = layout.layer(102, 0)
    highlight_layer = layout.layer(103, 0)
    for line in result.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "die":
            coordinates = [int(value) for value in fields[1:]]
            points = [db.Point(x, y) for x, y in zip(coordinates[0::2], coordinates[1::2])]
            top.shapes(die_layer).insert(db.Polygon(points))
        elif fields[0] in ("cell", "macro", "pin") and len(fields) == 6:
            box = db.Box(*[int(value) for value in fields[2:6]])
            if fields[0] == "macro":
                top.shapes(macro_layer).insert(box)
            elif fields[0] == "pin":
                top.shapes(pin_layer).insert(box.enlarged(300, 300))
            elif any(fnmatch.fnmatchcase(fields[1].replace("\\", ""), pattern) for pattern in args.highlight):
                top.shapes(highlight_layer).insert(box)
            else:
                top.shapes(layers[group_of(fields[1])]).insert(box)

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (_, colour) in enumerate(GROUPS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    for source, colour, pattern in (("100/0", 0x000000, 1), ("101/0", 0x404040, 5), ("102/0", 0xD00000, 0),
                                    ("103/0", 0x000000, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = 2
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    if args.window:
        view.zoom_box(db.DBox(*args.window))
        height = int(args.width * (args.window[3] - args.window[1]) / (args.window[2] - args.window[0]))
    else:
        view.zoom_fit()
        height = int(args.width * 0.55)
    view.save_image(args.image, args.width, height)
    print(f"Wrote {args.image}")


if __name__ == "__main__":
    main()
