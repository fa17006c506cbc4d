import math

import klayout.db as db
import klayout.lay as lay

FONT = 2                                 # stroke font, the only one that rotates
CHAR_WIDTH = 0.88                        # advance of that font, in text heights


class Canvas:
    def __init__(self, cell, scale, text_size):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell(cell)
        self.scale = scale
        self.px = 1.0 / scale
        self.text_size = text_size
        self.styles = []

    def layer(self, color, fill=None, dither=0, width=1, line_style=0):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((f"{len(self.styles) + 1}/0", color, color if fill is None else fill, dither, width,
                            line_style))
        return self.top.shapes(index)

    # The renderer marks the origin of a text with a dot, so the origin is put
    # on a line end or frame and the string is padded on that side.
    def label(self, shapes, string, point, rotate=False, halign=db.HAlign.HAlignCenter,
              valign=db.VAlign.VAlignCenter, size=1.0):
        if halign == db.HAlign.HAlignLeft:
            string = " " + string
        elif halign == db.HAlign.HAlignRight:
            string = string + " "
        text = db.DText(string, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, point.to_v()),
                        size * self.text_size, FONT)
        text.halign = halign
        text.valign = valign
        shapes.insert(text)

    # A name goes across a block, along it where the block is too narrow, or
    # else in its short form under the block.
    def block_label(self, shapes, name, box, short, size):
        length = (len(name) + 1) * CHAR_WIDTH * self.text_size
        if length < box.width():
            self.label(shapes, name, box.center())
        elif length < box.height():
            self.label(shapes, name, box.center(), rotate=True)
        else:
            self.label(shapes, short, db.DPoint(box.center().x, box.bottom), valign=db.VAlign.VAlignTop, size=size)

    def scale_bar(self, shapes, corner, span):
        magnitude = 10 ** math.floor(math.log10(span))
        length = max(value * magnitude for value in (1, 2, 5) if value * magnitude <= span)
        shapes.insert(db.DBox(corner, corner + db.DVector(length, 3 * self.px)))
        self.label(shapes, f"{length:g} um", corner + db.DVector(length, 1.5 * self.px), halign=db.HAlign.HAlignLeft)

    def save(self, path, picture, oversampling):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-lazy-rendering", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for source, frame, fill, dither, width, line_style in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = source
            properties.frame_color = frame
            properties.fill_color = fill
            properties.dither_pattern = dither
            properties.width = width
            properties.line_style = line_style
            view.insert_layer(view.end_layers(), properties)
        width = round(picture.width() * self.scale)
        height = round(picture.height() * self.scale)
        view.save_image_with_options(path, width, height, 0, oversampling, 0, picture, False)
        return width, height
