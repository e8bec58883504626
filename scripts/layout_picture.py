# Layout picture from a GDS

import sys

import klayout.lay as lay

# Kit layers of the plan view: Activ, TopMetal1 and TopMetal2
PLAN_LAYERS = {(1, 0): '#9090a0', (126, 0): '#e0a040', (134, 0): '#c03030'}
FILL_DATATYPE = 22

# Read the arguments
arguments = [argument for argument in sys.argv[1:] if argument != '--plan']
plan = '--plan' in sys.argv[1:]
if len(arguments) != 3:
    sys.exit('usage: layout_picture.py [--plan] DESIGN.gds OUT.png WIDTH_PIXELS')
gds_path, png_path, width = arguments[0], arguments[1], int(arguments[2])

# Load the layout with every level shown
print('reading', gds_path)
view = lay.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'false')
view.set_config('drop-small-cells', 'false')
cell_view = view.load_layout(gds_path, True)
view.max_hier()
view.add_missing_layers()

# Show only the plan layers without fill, so that SRAM rows, cell bands, straps and pads stand out
if plan:
    shown = 0
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        key = (properties.source_layer, properties.source_datatype)
        properties.visible = key in PLAN_LAYERS
        if properties.visible:
            properties.fill_color = int(PLAN_LAYERS[key][1:], 16)
            properties.frame_color = properties.fill_color
            properties.dither_pattern = 1
            shown += 1
        view.set_layer_properties(layer, properties)
        layer.next()
    if shown != len(PLAN_LAYERS):
        sys.exit(f'found {shown} of the {len(PLAN_LAYERS)} plan layers')
    print('showing', shown, 'plan layers, fill hidden')
view.zoom_fit()

# Write the picture
layout = view.cellview(cell_view).layout()
box = layout.top_cell().bbox()
height = max(1, int(width * box.height() / max(1, box.width())))
print('writing', png_path, width, 'x', height)
view.save_image(png_path, width, height)
