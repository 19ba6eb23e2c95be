import collections
import os
import sys

import pya

# The kit's technology file maps the LEF's pin shapes and labels onto the stream's layers, so the two views can be
# compared layer by layer.
technology = pya.Technology()
technology.load(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
passed = failed = 0


def judge(good, text):
    global passed, failed
    print(("pass: " if good else "FAIL: ") + text)
    if good:
        passed += 1
    else:
        failed += 1


def pins(layout, cell):
    """Pin shape counts and label names of a cell's own shapes, by stream layer."""
    shapes = collections.Counter()
    labels = collections.defaultdict(set)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            if info.datatype == 251 and not shape.is_text():
                shapes[info.layer] += 1
            elif info.datatype == 2 and shape.is_text():
                labels[info.layer].add(shape.text_string)
    return shapes, labels


abstract = pya.Layout()
abstract.read(lef, technology.load_layout_options)
stream = pya.Layout()
stream.read(gds)
tolerance = 0.001

# outline
macro = abstract.cell(design)
top = stream.cell(design)
if macro is None or top is None:
    judge(False, "%s: no cell %s in %s" % (design, design, lef if macro is None else gds))
    sys.exit(1)
outline = macro.dbbox()
extent = top.dbbox()
worst = max(abs(a - b) for a, b in zip((outline.left, outline.bottom, outline.right, outline.top),
                                       (extent.left, extent.bottom, extent.right, extent.top)))
judge(worst <= tolerance, "%s: outline %.3f x %.3f um in the LEF, %.3f x %.3f um in the stream, edges %.4f um apart, at most %g" % (
    design, outline.width(), outline.height(), extent.width(), extent.height(), worst, tolerance))

# pins
abstract_shapes, abstract_labels = pins(abstract, macro)
stream_shapes, stream_labels = pins(stream, top)
names = set().union(*abstract_labels.values()) if abstract_labels else set()
stream_names = set().union(*stream_labels.values()) if stream_labels else set()
judge(names == stream_names, "%s: %d pins in the LEF, %d in the stream, %d only in the LEF, %d only in the stream" % (
    design, len(names), len(stream_names), len(names - stream_names), len(stream_names - names)))
for layer in sorted(set(abstract_shapes) | set(stream_shapes)):
    judge(abstract_shapes[layer] == stream_shapes[layer] and abstract_labels[layer] == stream_labels[layer],
          "%s: layer %d holds %d pin shapes and %d labels in the LEF, %d and %d in the stream" % (
              design, layer, abstract_shapes[layer], len(abstract_labels[layer]), stream_shapes[layer],
              len(stream_labels[layer])))

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
