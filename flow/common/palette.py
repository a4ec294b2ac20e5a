# Rewrite a PNG with an 8-bit palette, which keeps layout pictures small.
# usage: klayout -zz -rd source=IN.png -rd target=OUT.png -r flow/common/palette.py

import pya

image = pya.QImage(source)
if image.isNull():
    raise RuntimeError(f"cannot read {source}")
if not image.convertToFormat(pya.QImage.Format_Indexed8).save(target, "PNG", -1):
    raise RuntimeError(f"cannot write {target}")
