# ============================================================================
# picture_view.py
# KLayout view set-up shared by the picture scripts
# ============================================================================

"""One view for layout_picture.py, clock_tree_picture.py and
clock_layer_picture.py: a layout built in memory, shown on a white ground
without a grid, layer styles in drawing order, and a PNG written or the
script stopped."""

import sys

import pya


def fail(script, message):
    print("%s: %s" % (script, message), file=sys.stderr)
    sys.exit(1)


def open_view(layout, text_size=None):
    """View of the layout's top cell; returns the view and its cell view
    index. With a text size, labels are drawn in KLayout's first font."""
    view = pya.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    if text_size is not None:
        view.set_config("text-font", "0")
        view.set_config("default-text-size", str(text_size))
    return view, index


def add_styles(view, index, styles):
    """Layer n/0 (n from 1, in list order) drawn as (name, colour, dither,
    frame width) gives it."""
    for number, (name, colour, dither, frame) in enumerate(styles, 1):
        properties = pya.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (number, index + 1)
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        properties.width = frame
        properties.transparent = False
        view.insert_layer(view.end_layers(), properties)


def save(view, script, png_file, width, height, box=None):
    """The whole hierarchy, zoomed to box (the full view without one),
    written to png_file at width x height pixels."""
    view.max_hier()
    if box is None:
        view.zoom_fit()
    else:
        view.zoom_box(box)
    if not view.save_image(png_file, width, height):
        fail(script, "could not write %s" % png_file)
