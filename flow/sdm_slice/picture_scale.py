import pya

image = pya.QImage(source)
if image.isNull():
    raise RuntimeError(f"{source} is not a picture")

# Smooth scaling keeps the rows of small cells as grey, which the viewer leaves out when it
# draws at less than a pixel a row.
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_RGB32)
if not small.save(out):
    raise RuntimeError(f"cannot write {out}")
print(f"{out}: {small.width()} x {small.height()} px")
