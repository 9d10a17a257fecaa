"""Draws the clock sinks of the final layout coloured by latency against the clk_core mean."""
import sys

import klayout.db as db
import klayout.lay as lay

# Bins of latency minus the mean of the unscheduled clk_core sinks, in ns
BINS = [
    (-9.0, -0.30, 0x2040ff, "earlier than -0.30 ns"),
    (-0.30, -0.10, 0x00c0ff, "-0.30 to -0.10 ns"),
    (-0.10, 0.10, 0x30c030, "-0.10 to +0.10 ns"),
    (0.10, 0.30, 0xffb000, "+0.10 to +0.30 ns"),
    (0.30, 9.0, 0xff2020, "later than +0.30 ns"),
]
SINK_UM = 6.0


def main(sinks_path, image_path):
    header = None
    macros, sinks = [], []
    with open(sinks_path) as handle:
        for line in handle:
            fields = line.strip().split(",")
            if line.startswith("#"):
                words = line.split()
                header = {"width": float(words[2]), "height": float(words[3]), "mean": float(words[5])}
            elif fields[0] == "macro":
                macros.append([float(value) for value in fields[1:5]])
            elif len(fields) == 4:
                sinks.append((float(fields[1]), float(fields[2]), float(fields[3])))
            elif line.strip():
                raise SystemExit(f"unread line in {sinks_path}: {line.strip()}")
    if header is None or not sinks:
        raise SystemExit(f"no die or no sinks in {sinks_path}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clock_sinks")
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    bin_layers = [layout.layer(10 + index, 0) for index in range(len(BINS))]
    top.shapes(die_layer).insert(db.DBox(0, 0, header["width"], header["height"]))
    for x0, y0, x1, y1 in macros:
        top.shapes(macro_layer).insert(db.DBox(x0, y0, x1, y1))
    counts = [0] * len(BINS)
    half = SINK_UM / 2
    for x, y, latency in sinks:
        offset = latency - header["mean"]
        for index, (low, high, _, _) in enumerate(BINS):
            if low <= offset < high:
                top.shapes(bin_layers[index]).insert(db.DBox(x - half, y - half, x + half, y + half))
                counts[index] += 1
                break

    # LEGEND
    for index, (_, _, _, label) in enumerate(BINS):
        y = header["height"] - 60 - 70 * index
        top.shapes(bin_layers[index]).insert(db.DBox(header["width"] + 40, y, header["width"] + 80, y + 40))
        top.shapes(die_layer).insert(db.DText(f"{label}: {counts[index]}", header["width"] + 100, y))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "40")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [(die_layer, 0x000000, 1), (macro_layer, 0x3050a0, 0)] + [
        (layer, colour, 0) for layer, (_, _, colour, _) in zip(bin_layers, BINS)
    ]
    for layer, colour, pattern in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(-20, -20, header["width"] + 1000, header["height"] + 20))
    view.save_image(image_path, 760, 700)
    print(f"{len(sinks)} sinks drawn: " + ", ".join(f"{label} {count}" for (_, _, _, label), count in zip(BINS, counts)))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
