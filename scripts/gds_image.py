# GDS picture

import argparse
import sys

# the cells (M1), the lower routing (M2, M3) that shows each block's logic, and the top's M9
# straps over all of it; the middle layers are left out, since at this scale they cover the rest
DEFAULT_LAYERS = [
    "19/0=#b0b0b0",       # M1
    "20/0=#3f6fd8",       # M2
    "30/0=#2e9e4f",       # M3
    "90/0=#202020:dim",   # M9
]


def parse_layer(text):
    spec, _, colour = text.partition("=")
    colour, _, flag = colour.partition(":")
    layer, _, datatype = spec.partition("/")
    if not colour.startswith("#") or len(colour) != 7 or flag not in ("", "dim"):
        raise ValueError(f"cannot read the layer entry {text!r}")
    return int(layer), int(datatype or 0), int(colour[1:], 16), flag == "dim"


def main():
    parser = argparse.ArgumentParser(description="Draw a small picture of a merged GDS, every cell's layout included")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--draw", nargs="*", default=DEFAULT_LAYERS,
                        help="LAYER/DATATYPE=#RRGGBB[:dim], drawn in the order given; :dim stipples the layer")
    arguments = parser.parse_args()

    try:
        import klayout.lay as lay
    except ImportError:
        sys.exit("gds_image: the klayout Python module is missing")
    try:
        layers = [parse_layer(text) for text in arguments.draw]
    except ValueError as error:
        sys.exit(f"gds_image: {error}")

    view = lay.LayoutView()
    view.load_layout(arguments.gds, False)
    view.max_hier()
    cellview = view.active_cellview()
    layout = cellview.layout()
    box = cellview.cell.dbbox()
    if box.empty():
        sys.exit(f"gds_image: {arguments.gds} has an empty top cell")

    held = {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    view.clear_layers()
    for layer, datatype, colour, dim in layers:
        if (layer, datatype) not in held:
            sys.exit(f"gds_image: {arguments.gds} holds no layer {layer}/{datatype}")
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 5 if dim else 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)

    height = max(1, int(arguments.width * box.height() / box.width()))
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_box(box)
    view.save_image(arguments.out, arguments.width, height)
    print(f"gds_image: {arguments.out} ({arguments.width} x {height} px, {box.width():.1f} x {box.height():.1f} um, {len(layers)} layers)")


if __name__ == "__main__":
    main()
