# ===========================================================================
# shrink_image.py    layout picture scaled down for the repository
# ===========================================================================

# Run as: klayout -zz -r flow/shrink_image.py -rd input=IN.png -rd output=OUT.png -rd width=1000
# The layout viewer draws standard cells only when they span a few pixels,
# so the picture is drawn large and scaled down here.

import pya

image = pya.QImage(input)
if image.isNull():
    raise RuntimeError(f'cannot read {input}')
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(output, 'PNG', 9):
    raise RuntimeError(f'cannot write {output}')
